Dinslaken-SVC interface
=======================

The block has three clocks, one AXI4-Stream input, one AXI4 read master,
one AXI4-Stream output without TREADY, an IEEE 1149.1 TAP, sixteen scan
chains and a power handshake. Timing of the function is in the
specification. This document lists what can be seen at the ports and in the
registers, and what happens when requests meet on one resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 155 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``clk_fabric``
     - in
     - 1
     -
     - west
     - AXI clock, 150 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - west
     - AXI side reset, active low
   * - ``in_tdata``
     - in
     - 32
     - clk_core
     - west
     - pixel pair or configuration write
   * - ``in_tvalid``
     - in
     - 1
     - clk_core
     - west
     -
   * - ``in_tready``
     - out
     - 1
     - clk_core
     - west
     - low only while the core logic is in reset
   * - ``in_tlast``
     - in
     - 1
     - clk_core
     - west
     - last beat of a row or a configuration packet
   * - ``in_tuser``
     - in
     - 2
     - clk_core
     - west
     - bit 0 start of frame, bit 1 configuration beat
   * - ``axi_araddr``
     - out
     - 32
     - clk_fabric
     - west
     - tile address, 64-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - clk_fabric
     - west
     - always 7
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - clk_fabric
     - west
     -
   * - ``axi_rdata``
     - in
     - 64
     - clk_fabric
     - west
     -
   * - ``axi_rresp``
     - in
     - 2
     - clk_fabric
     - west
     - anything but OKAY leaves the tile absent
   * - ``axi_rlast``, ``axi_rvalid``, ``axi_rready``
     - in, in, out
     - 1, 1, 1
     - clk_fabric
     - west
     -
   * - ``out_tdata``
     - out
     - 32
     - clk_core
     - east
     - composited pixel pair
   * - ``out_tvalid``, ``out_tlast``, ``out_tuser``
     - out
     - 1
     - clk_core
     - east
     - ``out_tuser`` is start of frame
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - tck
     - south
     - ``trst_n`` active low
   * - ``tdo``
     - out
     - 1
     - tck
     - south
     - changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift clocks
     - south
     - scan chains
   * - ``pwr_trl_req``, ``pwr_trl_good``
     - in
     - 1
     - async
     - south
     - trailer power request and supply good
   * - ``pwr_trl_ack``
     - out
     - 1
     - clk_core
     - south
     - trailer domain on and released

Configuration registers
-----------------------

A configuration beat writes ``in_tdata[23:0]`` to the register at
``in_tdata[31:24]``. Fields not listed read as written and have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Set
     - Fields
     - Reset
   * - 0x01
     - ``FRAME_WIDTH``
     - input
     - [9:0] beats per row, for the row length check
     - 320
   * - 0x02
     - ``HITCH_COLS``
     - input
     - [11:0] first beat column ``HX0``, [23:12] last ``HX1``
     - 0, 0
   * - 0x03
     - ``HITCH_ROWS``
     - input
     - [11:0] first row ``HY0``, [23:12] last ``HY1``
     - 0, 0
   * - 0x04
     - ``KINGPIN``
     - input
     - [11:0] ``kx`` pixel, [23:12] ``ky`` row
     - 0, 0
   * - 0x05
     - ``EDGE``
     - input
     - [10:0] threshold
     - 256
   * - 0x06
     - ``RADIUS``
     - input
     - [11:0] floor in pixels (below 128 taken as 128), [14:12] shift
     - 128, 1
   * - 0x07
     - ``CONTROL``
     - input
     - [0] search enable, [1] swap template at the next start of frame
       (self-clearing once done)
     - 0
   * - 0x10
     - ``OVERLAY_ROWS``
     - output
     - [11:0] first row ``OR0``, [23:12] last ``OR1``
     - 0, 0
   * - 0x11
     - ``OVERLAY_COLS``
     - output
     - [11:0] first beat column ``OC0``, [23:12] last ``OC1`` (at most 119
       beats after ``OC0``)
     - 0, 0
   * - 0x12
     - ``ROT_CENTER``
     - output
     - [11:0] ``cx`` pixel, [23:12] ``cy`` row
     - 0, 0
   * - 0x13
     - ``MAP_ORIGIN``
     - output
     - [11:0] ``ox``, [23:12] ``oy``, trailer-map pixel of the rotation
       center
     - 0, 0
   * - 0x14
     - ``BLEND``
     - output
     - [7:0] ``alpha`` (trailer weight of 256), [8] enable
     - 128, 0
   * - 0x15
     - ``TILE_BASE``
     - output
     - [23:0] trailer map base address bits 31:8
     - 0
   * - 0x16
     - ``TILE_MAP``
     - output
     - [11:0] width in tiles, [23:12] height in tiles
     - 0, 0
   * - 0x20
     - ``TPL_START``
     - template
     - starts a template packet, word index 0
     -
   * - 0x21
     - ``TPL_DATA0``
     - template
     - word bits 23:0
     -
   * - 0x22
     - ``TPL_DATA1``
     - template
     - word bits 47:24
     -
   * - 0x23
     - ``TPL_DATA2``
     - template
     - [15:0] word bits 63:48, then writes the word and advances the index
     -
   * - 0x30
     - ``STATUS_CLEAR``
     - immediate
     - [0] clears every sticky bit and ``underrun_count``. Events of beats
       accepted up to 8 cycles before it, and underruns shown up to 8 cycles
       after it, may fall on either side.
     -

Status word
-----------

Read through the TAP instruction STATUS.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 10:0
     - ``hitch_angle``
     - last hitch angle ``phi8``, signed, 1/8 degree
   * - 24:11
     - ``peak_score``
     - score of the last peak
   * - 40:25
     - ``underrun_count``
     - drawn pixels shown from the tractor map, saturating
   * - 41
     - ``hitch_valid``
     - a search has finished since the trailer domain came up
   * - 42
     - ``template_valid``
     - an active template is loaded
   * - 43
     - ``staged_complete``
     - a complete template waits for the swap
   * - 44
     - ``template_dropped``
     - sticky: template words arrived while the trailer domain was off
   * - 45
     - ``row_too_long``
     - sticky: a pixel beat at a column of ``FRAME_WIDTH`` or more
   * - 46
     - ``queue_overflow``
     - sticky: a run was dropped because the run queue was full
   * - 47
     - ``polar_overflow``
     - sticky: a polar map write was lost
   * - 48
     - ``axi_error``
     - sticky: a tile beat came back with an error response
   * - 49
     - ``power_lost``
     - sticky: power-good fell without a power-down request
   * - 52:50
     - ``power_state``
     - 0 off, 1 reset held, 2 on, 3 draining
   * - 63:53
     - ``hitch_cycles``
     - cycles from the hitch region's last beat to the last result, saturating at 2,047

Status bits that come from the trailer domain read 0 while it is clamped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - delay-line bank
     - read and write in one cycle
     - the read keeps its cycle, the write waits one cycle in a holding
       register
   * - polar bank
     - writes from both pixels of a beat, or a held write and a new one
     - equal words are merged, a second conflict is lost and counted
       (``polar_overflow``)
   * - template memories
     - template load and search
     - the load always goes to the staged memory, the search reads the
       active one, and a swap waits for the start of frame and then for the
       search of an ended region. ``TPL_START`` cancels a waiting swap.
   * - cache bank
     - interpolator read and tile fill
     - the read wins, the fill waits in the read FIFO
   * - polar map
     - clearing and edge writes
     - the clear wins, edge writes in that time are lost (see the
       specification's 256-cycle rule)
   * - tile port
     - ``core_rst_n`` or ``fabric_rst_n`` in mid-traffic
     - the whole port flushes, owed beats are drained and discarded
   * - trailer domain
     - power down during a search or a fetch
     - no new tile read is asked for, and up to four that the tile port
       already holds may still start on AXI. Owed beats drain, the search
       result is lost and ``hitch_valid`` clears.
   * - trailer domain
     - loss of power-good
     - clamps close at once, the AXI clamps at the first ``clk_fabric``
       edge that captures the fall; ``power_lost`` is set; an address still
       waiting after that edge is withdrawn
   * - configuration
     - output-set write near an output start of frame
     - within 64 cycles it may apply to either frame
   * - output-set queue
     - copy at an input start of frame and take at an output start of frame
       within 64 cycles of each other
     - either order
