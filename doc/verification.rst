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
       stimulus, wait for the last output.
   * - ``expected.hex``
     - 40 bits: ``[33]`` start of frame, ``[32]`` last, ``[31:0]`` data
     - every output beat in order
   * - ``tiles.hex``
     - 64 bits
     - the trailer map from byte address ``TILE_BASE << 8`` upwards, one AXI
       word a line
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

The power events let a case switch the trailer domain. The model is told the
same events, assumes the AXI slave returns every tile before it is needed,
and so expects no underrun. A case whose ``expected.hex`` depends on the
slave's timing is not written.
