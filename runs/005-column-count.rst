Correlator column count
=======================

The plan sized the correlator at 96 columns. The first full synthesis
(run 002) counted 111,037 cells without buffers at 96 columns, so the block
came out 11% over its planned 100,000 cells. We synthesized the whole design
again at several column counts with the flow's synthesis script and SDC
(8 threads, slow corner, ``make synth`` settings) and picked the count
nearest 100,000 cells without buffers.

.. list-table::
   :header-rows: 1

   * - ``CORR_COLUMNS``
     - Cells
     - Without buffers
     - Flip-flops
     - Cell area (um2)
   * - 96 (run 002)
     - 116,189
     - 111,037
     - 25,987
     - 2,134,549
   * - 76
     - 107,617
     - 103,057
     -
     - 1,940,002
   * - 75
     - 106,966
     - 102,614
     -
     - 1,929,946
   * - 71
     - 104,716
     - 100,238
     - 23,209
     - 1,890,010
   * - 70
     - 104,166
     - 99,902
     - 23,105
     - 1,880,427

``CORR_COLUMNS`` is now 70. The search then takes four passes,
``3 * 230 + 191 = 881`` cycles before overhead, well inside 1,500. The
correlator trial synthesis of run 003's record (0.97 mm2 at 96 columns)
scales to about 0.71 mm2 at 70, which fits the middle zone of 1.20 mm2 at
62% utilization (DR-12).

The figures between 96 and 70 come from the RTL after the registered
``in_tready`` and ``axi_rready`` and the rotation change, so run 002 and these
runs are not strictly alike. The count is set once here and kept.
