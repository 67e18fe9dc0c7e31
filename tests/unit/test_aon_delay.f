+define+FUNCTIONAL
--assert
-Itests/unit
-Wno-fatal
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/svc_sram_256x64.sv
rtl/svc_input.sv
rtl/svc_delay.sv
rtl/svc_compositor.sv
rtl/svc_output.sv
tests/unit/test_aon_delay.sv
--top-module test_aon_delay
