Dinslaken-SVC unit boundaries
=============================

The top ``dinslaken_svc`` holds the always-on units, the clamps and the
trailer domain ``u_trl`` (``svc_trailer``). These are the signals between
them. Every clock-domain crossing goes through ``svc_sync``,
``svc_reset_sync`` or an asynchronous FIFO of its own unit.

Clocks, resets and gates
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Made by
     - Use
   * - ``clk_aon``
     - ``u_cg_aon`` (enable 1) from ``clk_core``
     - every always-on ``clk_core`` unit
   * - ``clk_trl``
     - ``u_cg_trl`` (enable ``trl_clk_en``) from ``clk_core``
     - every trailer ``clk_core`` unit
   * - ``core_rst_sync_n``
     - ``u_core_reset_sync`` (``clk_aon``)
     - always-on reset
   * - ``trl_core_rst_n``
     - ``core_rst_sync_n & trl_rst_n`` (``test_mode``: ``core_rst_sync_n``)
     - trailer ``clk_core`` reset
   * - ``fabric_trl_rst_n``
     - ``u_fabric_reset_sync`` (``clk_fabric``) of ``fabric_rst_n``, and
       ``axi_closed`` outside test mode
     - AXI side of the tile port. It is not reset by ``core_rst_n``, so the
       port can drain owed beats while the core side is in reset (DR-2).
   * - ``clamp_en``
     - ``iso_hold | ~pwr_trl_good``
     - clamps of every trailer output but the AXI port
   * - ``clamp_axi``
     - ``lost_q | closed_q`` of ``u_port_guard`` (``clk_fabric``)
     - clamps of the AXI outputs. ``lost_q`` captures a fall of
       ``pwr_trl_good``, so the clamps change only just after a
       ``clk_fabric`` edge, and ``core_rst_n`` alone does not withdraw an
       address handshake.
   * - ``clamp_scan``
     - ``~test_mode``
     - clamps of every scan output, closed outside test mode

Always-on to trailer
--------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Timing
   * - input beats
     - ``edge_valid``, ``edge_data[31:0]``, ``edge_col[9:0]``,
       ``edge_row[11:0]``, ``edge_sof``, ``edge_last``
     - every accepted pixel beat with its position, registered
   * - input set
     - ``hitch_x0``, ``hitch_x1``, ``hitch_y0``, ``hitch_y1``,
       ``kingpin_x``, ``kingpin_y`` (12 bits each), ``edge_threshold[10:0]``,
       ``radius_floor[11:0]`` (already at least 128), ``radius_shift[2:0]``,
       ``search_enable``
     - active values. They change in the cycle in which the start-of-frame
       beat is on ``edge_*``, and that beat uses the new values.
   * - template
     - ``tpl_write``, ``tpl_index[7:0]``, ``tpl_data[63:0]``,
       ``tpl_active_sel`` (0 = ``u_tpl0`` active, writes go to the other),
       ``template_valid``
     - one word a write
   * - output timing
     - ``pre_valid``, ``pre_col[9:0]``, ``pre_row[11:0]``, ``pre_sof``
     - position of the beat that reaches the compositor's blend input
       exactly ``REMAP_LEAD = 32`` cycles later
   * - output set
     - ``next_output[144:0]`` (``OVERLAY_ROWS``, ``OVERLAY_COLS``,
       ``ROT_CENTER``, ``MAP_ORIGIN``, ``BLEND.enable``, ``TILE_BASE``,
       ``TILE_MAP``, from bit 144 down), ``next_early``, ``next_active``
     - the oldest queued set while the queue holds one and ``keep_active``
       is low, and the active set otherwise and in the cycle in which
       ``pre_sof`` is high. The remapper copies it at an early start or at
       ``pre_sof`` and reads only its copy for that frame. ``next_early`` is
       high while the set that the next output start of frame takes (the
       oldest queued one, or the active one with the queue empty or
       ``keep_active`` high) has ``BLEND.enable`` set and ``OR0`` below 4,
       and ``next_active`` while the queue is empty.
   * - control
     - ``stop_fetch``, ``mbist_start``, ``test_mode``
     -

Trailer to always-on (each through a clamp, idle value in brackets)
-------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Timing
   * - trailer pixels
     - ``trl_draw[1:0]`` (0), ``trl_y0[7:0]``, ``trl_y1[7:0]``,
       ``trl_u[7:0]``, ``trl_v[7:0]`` (0), ``trl_underrun[1:0]`` (0)
     - ``REMAP_LEAD`` cycles after the matching ``pre_*``. ``trl_draw[i]``
       means pixel ``i`` is drawn with the trailer values. ``trl_underrun[i]``
       means pixel ``i`` should have been drawn but its tiles were absent.
   * - search
     - ``hitch_done`` (0, one-cycle pulse), ``hitch_angle[10:0]`` (0),
       ``peak_score[13:0]`` (0), ``hitch_valid`` (0), ``hitch_cycles[10:0]``
       (0), ``search_busy`` (0)
     - ``hitch_angle``, ``peak_score`` and ``hitch_cycles`` hold from
       ``hitch_done`` to the next result
   * - events
     - ``polar_overflow`` (0), ``axi_error`` (0)
     - one-cycle pulses
   * - output set
     - ``keep_active`` (0)
     - level, from the sampling of the next output frame with the copy
       queue empty to that frame's output start of frame; the configuration
       unit then keeps the active set
   * - template in use
     - ``template_busy`` (0)
     - level, from the last beat of a hitch region with ``search_enable``
       set until its search releases the polar map, after its last template
       read, or until the edge drain ends without a search. A due swap waits
       while it is high.
   * - port
     - ``port_idle`` (1)
     - ``clk_fabric`` level: no beat owed and no request held
   * - BIST
     - ``mbist_result_trl[27:0]`` (0)
     - two bits a SRAM, 00 reads as not run
   * - AXI
     - ``axi_araddr[31:0]`` (0), ``axi_arlen[7:0]`` (0), ``axi_arvalid``
       (0), ``axi_rready`` (1)
     - clamped by ``clamp_axi``

SRAM BIST bus
-------------

Each unit that holds SRAMs takes the broadcast ``bist_en``, ``bist_req``,
``bist_we``, ``bist_addr[7:0]``, ``bist_pattern``, ``bist_check``,
``bist_expect``, ``bist_clear`` from its domain's ``svc_mbist`` and returns
``bist_fail[N-1:0]`` in this order:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``bist_fail`` bits
   * - ``svc_delay``
     - bank 0 to 3
   * - ``svc_edge``
     - line 0, line 1, polar 0, polar 1
   * - ``svc_correlator``
     - template 0, template 1
   * - ``svc_remap``
     - cache 0 to 7

Wrapper read latency is three edges (``svc_sram_256x64``).
