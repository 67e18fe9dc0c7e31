#include "verilated.h"
#include "verilated_cov.h"

// A failed check ends the simulation before the coverage data would be
// written, so write it here and the lines that a failing test ran still count.
void vl_stop(const char* filename, int linenum, const char* hier) VL_MT_UNSAFE {
    VerilatedContext* const context = Verilated::threadContextp();
    if (context->gotFinish()) return;
    context->coveragep()->write();
    vl_fatal(filename, linenum, hier, "Verilog $stop");
}
