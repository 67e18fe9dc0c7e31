Dinslaken-SVC verification
==========================

The reference model ``model/svc_model.py`` follows the specification bit for
bit at the ports. ``model/gen_cases.py`` writes each test case into
``tests/cases/NAME/``, and the self-checking testbench ``tb/svc_tb.sv``
drives the stimulus and compares the block's outputs with the expected
files. The model and the testbench are written from the specification alone.

Case files
----------

Every file is read with ``$readmemh``, one value a line, and ends with a
line of all ``f`` that marks its end.

.. list-table::
   :header-rows: 1

   * - File
     - Line format (hex)
     - Content
   * - ``stimulus.hex``
     - 64 bits: ``[63:48]`` gap, ``[47:40]`` kind, ``[39:36]`` flags,
       ``[31:0]`` data
     - one event a line. The testbench first waits ``gap`` cycles of
       ``clk_core`` after the previous event. Kind 0: a stream beat with
       ``flags[0]`` start of frame, ``flags[1]`` configuration,
       ``flags[2]`` last. Kind 1: set ``pwr_trl_req`` to ``data[0]``. Kind 2:
       set ``pwr_trl_good`` to ``data[0]``. Kind 3: wait until
       ``pwr_trl_ack`` equals ``data[0]`` (the gap counts from then). Kind 4:
       read STATUS through the TAP and compare with ``expect_status.hex``
       (next entry). Kind 5: run MBIST through the TAP and compare the
       result with ``expect_mbist.hex`` (next entry). Kind 6: end of
       stimulus, wait for the last output. Kind 7: hold ``core_rst_n`` low
       for ``data[15:0]`` cycles of ``clk_core``. Kind 8: hold
       ``fabric_rst_n`` low for ``data[15:0]`` cycles of ``clk_fabric``.
       Kind 9: hold ``trst_n`` low for ``data[15:0]`` cycles of ``tck``.
       Kind 10: hold all three resets low together for ``data[15:0]``
       cycles of their own clocks. Kind 11: set the AXI slave's first-beat
       latency to ``data[7:0]`` cycles of ``clk_fabric`` and make beat
       ``data[11:8]`` of burst number ``data[31:16]`` (counted from this
       event, 0 for none) answer SLVERR. Kind 12: hold ``core_rst_n`` low
       for ``data[15:0]`` cycles while STATUS is read twice through the TAP;
       neither read may show its ready bit. Kind 13: hold the slave's
       ``axi_arready`` low for ``data[15:0]`` cycles of ``clk_fabric``. With
       ``data[16]`` set, the next kind-7 core reset must begin while
       ``axi_arvalid`` is 1 and ``axi_arready`` is 0. Kind 14: the slave
       serves ``tiles2.hex`` instead of ``tiles.hex`` when ``data[0]`` is 1.
   * - ``expected.hex``
     - 40 bits: ``[33]`` start of frame, ``[32]`` last, ``[31:0]`` data
     - every output beat in order
   * - ``tiles.hex``
     - 64 bits
     - the trailer map from byte address ``TILE_BASE << 8`` upwards, one AXI
       word a line
   * - ``tiles2.hex``
     - 64 bits
     - a second trailer map at the same addresses, for kind 14 (optional)
   * - ``expect_status.hex``
     - 64 bits: the status word, and on the next line a 64-bit mask of the
       bits that are compared
     - one pair for each kind-4 event
   * - ``expect_mbist.hex``
     - 36 bits
     - one for each kind-5 event
   * - ``hitch.hex``
     - 32 bits: ``[24:14]`` ``phi8``, ``[13:0]`` peak score
     - every search result in order, for the record

Beats that a core reset cuts off (accepted before the reset and not yet
sent) are lost, and ``expected.hex`` leaves them out. The testbench drops its
own record of them too.

Cases
-----

Each case is one testbench run, selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``workload``
     - sustained full-rate stream with configuration packets between rows, a
       template load and swap, a hitch search and an overlay. Prints the
       figures ``latency_cycles``, ``hitch_cycles``, ``pairs_per_kcycle``,
       ``underrun_pixels``, ``search_start_ns`` and ``search_end_ns``.
   * - ``runs``
     - DR-6 to DR-8: configuration packets of 0 to 15 beats between
       back-to-back rows, back-to-back 511-beat rows, 1-beat and 3-beat rows,
       an odd row followed by a gap over 2,048 cycles, a missing TLAST before
       a 3,000-cycle blank, a 2,100-cycle gap inside a row, 200 one-beat rows
       (queue overflow) and an exact frame after them
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length with an access
       in the first cycle after it ends, all resets together
   * - ``power``
     - DR-1 and DR-3: power down and up in mid-traffic and with the stream
       idle, an unexpected loss of power-good with tile bursts outstanding
   * - ``mbist``
     - MBIST through the TAP on all 18 SRAMs with the trailer on, and with
       it off (trailer results read not run)
   * - ``template``
     - DR-4: template sent while off, straddling power up, cleared by MBIST,
       then a complete load that turns the overlay on
   * - ``frames``
     - DR-10: blanking under 2,056 cycles, window, alpha and tile address
       changed every frame
   * - ``polar``
     - DR-9: edges near the radius floor at full rate, a floor written below
       128
   * - ``axi``
     - DR-2: error responses, ``core_rst_n`` and ``fabric_rst_n`` alone with
       bursts outstanding, a miss right after release
   * - ``tap``
     - IDCODE, BYPASS and STATUS
   * - ``search``
     - peaks of some 3,000 that drive every step of the refinement ladder, a
       search at threshold 0 on a flat background
   * - ``overlay``
     - an exact underrun count with a slave too slow for the overlay, a map of
       32 by 16 tiles, the first overlay after a power cycle, two tile bases
       in a row and rows that the prefetch takes back to back
   * - ``power_owed``
     - DR-15: power-good lost with 8 bursts owed at a first-beat latency of
       255 cycles and restored 8 cycles later, so beats are still owed after
       power-up. Then two overlay frames at alpha 96 that must be exact and a
       power-down that must end. The slave checks that ``axi_arvalid`` stays
       0 and ``axi_rready`` 1 until the old bursts have drained.
   * - ``odd_rows``
     - DR-16: back-to-back rows of 101, 67, 69, 99 and 255 beats at full
       rate, about 11,400 words, every beat at latency 2,056
   * - ``reset_handshake``
     - DR-17: ``core_rst_n`` while an address waits on a held
       ``axi_arready`` (kind 13), then two exact overlay frames
   * - ``tile_refresh``
     - DR-18: a 128 by 48 pixel overlay at 0 degrees in two frames with the
       same ``TILE_BASE`` and the slave's image switched between them
       (kind 14), then MBIST, a new search and the picture again
   * - ``config_timing``
     - DR-19: a packet 580 cycles after a start of frame changes the
       kingpin, the hitch region, ``ROT_CENTER`` and the overlay window, and
       both sets first apply to the next frame
   * - ``polar_restart``
     - DR-20: hitch region rows 200 to 260, the source restarts at row 230
       with a new start of frame, and the next frame's search (trailer drawn
       at another angle) and status word must match the model

``short_rows`` (an overlay that begins 64 cycles after its start of frame
must count every drawn pixel as an underrun) and ``snapshot_reset`` (STATUS
read while the core is in reset) failed on earlier RTL and were listed as
open items until the remapper and the TAP were mended. They are in the
sign-off list now, with the six cases of DR-15 to DR-20.

The power events let a case switch the trailer domain. The model is told the
same events, assumes the AXI slave returns every tile before it is needed,
and so expects no underrun. It reads the tiles at output time, so it refuses
a case that switches the slave's image less than ``L`` cycles before an
overlay frame's output start of frame. A case whose ``expected.hex`` depends on the
slave's timing is not written.

Mutant survivors
----------------

We ran sign-off's mutant check alone (``signoff run
signoff/dinslaken_svc.toml --only mutants -j 3``) in the mutant run of
2026-12-23, commit ba03c68, which holds the delay line with the bank beat
registers. A second run from an empty folder on the same sources drew the
same mutants with the same verdicts.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Limit
   * - all modules
     - 29 of 30 (96.7%)
     - 85%
   * - control logic
     - 19 of 20 (95.0%)
     - 70%

Sign-off set mutants 23 and 25 aside by its rule and proved mutant 26
equivalent itself. Both survivors are equivalent at the ports of
``dinslaken_svc``, so no bench case can catch them, and we added no test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Verdict
   * - 1 (all)
     - ``svc_mbist`` line 64 (``u_mbist``, delay line MBIST):
       ``element_q[1]`` inverted on the hold input of the drain branch
     - equivalent, proved
   * - 95 (control)
     - ``svc_edge`` line 546: ``pixel_addr[0] != pixel_addr[1]`` stuck at 0
       in ``lost``
     - equivalent at the chip's ports, caught by the unit test
       ``test_search_edge``

Mutant 1 flips ``element_q[1]`` in every drain cycle, so a run leaves
``element_q`` at 4 instead of 6 until the next start loads 0. Outside a run
``element_q`` reaches only the BIST port registers, and of those only
``bist_addr`` and ``bist_expect`` change, because element 4 counts down and
expects ones. ``bist_req`` and ``bist_check`` are 0 in those cycles. The
wrapper registers the address beside the request and the macro uses it only
with ``A_BIST_MEN`` high, and the expected value travels beside the check
through equal three-stage pipes, so no compare sees it. We proved this with
a PDR engine (sby, 81 s) on a copy of ``svc_mbist`` with the mutation. The
harness compares both copies' outputs from reset with ``start`` and
``fail`` free, the address only under a request and the expected value only
under a check. Without those two conditions the proof fails at step 2,564,
in the drain after a whole March. Sign-off's rule for idle RAM pins does not
cover this mutant because ``bist_expect`` goes into the wrapper's compare.

Mutant 95 holds ``lost`` at 0. A lost write needs a held write in one polar
bank and both pixels of the next cycle in that bank at two other words, so
three words of one bank among four neighbouring pixels of one row. The two
pixels of a cycle are neighbours (region pixels ``4a-1`` and ``4a``, or
``4a+1`` and ``4a+2``), and a held write lasts one cycle. The first cycle of
each row's first block carries no pixel, so a held write never meets
another row. The configuration raises the radius floor to 128 (the
specification, section Edge unit). We computed the bin of every position
with ``X`` and ``Y`` from -4,095 to 4,095 by the specification's integer
CORDIC, to which ``test_search_cordic`` holds the RTL. Then we applied the
RTL's merge and hold rules to every four neighbouring pixels, with the held
word taken from either pixel of the first cycle and each pixel of the second
cycle present or not. None of the 291,731,332 cases loses a write. The same
program finds 23,044 when the pixels are taken three apart. So
``polar_overflow`` (STATUS bit 47) is always 0 in the chip, and the
specification's lost write cannot occur there. At the edge unit's own ports
the radius floor is free. Frame 6 of ``test_search_edge`` (floor 16) must
hold and lose writes, and on a copy of ``svc_edge`` with the mutation it
stops with ``P[221] = 0000108008823040, expected 0000108008821040``. It
passes on the RTL and runs under ``make ci-unit``, which sign-off's count
leaves out.

The mutant run of 2026-12-23 with ``--seed 2``, commit ba03c68, draws other
mutants. It caught 24 of 30 and 13 of 20 and failed both limits. The
surviving mutants lie in the TAP snapshot request and reset synchronizer,
the CORDIC's fold, the underrun sum, the template packet's open flag, the
tile tags, the remapper's row and frame clear, the fabric reset's power-good
term and the BIST fail flags of two SRAM wrappers. We did not answer these
survivors with tests. The two BIST fail flags show only with a faulty SRAM,
and ``tb_svc_mbist``, which injects stuck bits, fails on copies of the
wrappers with either mutation. The two mutants of the template packet's open
flag store words only outside a counted packet, and a swap needs a counted
packet, which rewrites words 0 to 159 after its ``TPL_START``. We expect
them to be equivalent but have not proved it.
