Congestion at the cache column
==============================

Run 007's placement (commit ``4052da8``, placed again by ``make place`` at
this commit with the same summary) overflows the router's estimate by
14,007, 12,636 of it along x on Metal3 and Metal5. Four changes to the SRAM
rows and to global placement were tried with ``make place``, each judged at
the report's global route; none is kept. Two router-only trials ran on run
007's placement.

.. image:: 008-congestion.png

The picture shows run 007's overflow (yellow one track, red eight or more)
over the SRAMs (green), drawn by ``flow/congestion_map.py``.

Cause
-----

Most overflow lies in the row between cache[4] and cache[5] (y 527 to
597 um), the row that two facing SRAMs share, and at both of its ends. The
row is 68 um high, walled by the SRAMs above and below, so every wire into
it leaves sideways on Metal3 or Metal5. It holds 1,781 cells, 836 of them
remapper logic; the other three cache pair rows hold 36 remapper cells at
most. The placer puts the remapper's arithmetic into the one walled row
nearest the middle of the column, on top of the 692 pins of the two SRAMs.
The second area is between cache[0] and the delay SRAMs of the always-on
band, the third the row between the template SRAMs of the west stack.

=====================================  ========  ========  ==========
Cells in the row (run 007)             remapper  wrapper   all
=====================================  ========  ========  ==========
cache[4] and cache[5]                  836       370       1,781
cache[0] and cache[1]                  36        594       884
cache[2] and cache[3]                  36        569       818
cache[6] and cache[7]                  0         569       914
=====================================  ========  ========  ==========

Trials
------

=====================================================  ========  ===========  ===========
Trial, all at the report's global route                Overflow  Func. WNS    Func. TNS
=====================================================  ========  ===========  ===========
run 007, as placed                                     14,007    -0.112 ns    -0.27 ns
A: pair rows held to 40% in global placement           15,836    -0.192 ns    -1.38 ns
B: pair rows held to 20% in global placement           13,600    -0.765 ns    -41.3 ns
C: each cache SRAM alone over a row of its own         21,698    -0.431 ns    -9.23 ns
D: C, rows kept from the placer, wrapper flops placed  16,798    -1.723 ns    -157.5 ns
run 007, half the Metal5 stripes over the cache        13,679    not timed    not timed
run 007, Metal3 and Metal5 reserve 0.1, not 0.3        2,899     not timed    not timed
=====================================================  ========  ===========  ===========

- A and B put a partial blockage on every pair row during global placement
  only, since the legalizer treats it as a hard one and emptied the row. The
  remapper logic left the row of cache[4] and cache[5] (3 cells) and filled
  that of cache[2] and cache[3] instead (462 cells), and the wrapper cells
  were pushed out of their rows.
- C turned the cache column into eight SRAMs with pins down, each over a
  logic row of 14 rows (the column fills the trailer's height). The
  remapper filled the middle rows as before (546 to 681 cells each).
- D kept the placer out of C's rows with soft blockages and stood every
  wrapper flop on an SRAM pin in front of it (3,678 flops in up to eight
  lanes). The wrapper's other logic was placed outside the column, the SRAM
  read paths fell to +0.132 ns, and the floorplan check failed: blockages
  cover 0.81 of the strip in front of each cache SRAM's pins.
- Removing every second Metal5 stripe pair over the cache SRAMs gained 328,
  so the stripes are not the cause.
- A reserve of 0.1 on the horizontal layers cut the estimate to 2,899, but
  the router still counted 5% of the die over what detailed routing can
  fill, up to 200% at (2563, 605) um: the wires are there, only the
  reserve is smaller.

Decision
--------

The placement stays as in run 007 and ``make place`` gives its result. The
global route stage gives Metal3 and Metal5 a reserve of 0.2 and the
vertical layers 0.3 (run 009). The pair row needs a cure at the floorplan:
the two SRAMs' wires would need about twice the row's 68 um, or the remapper
logic must be kept out of the column while the wrapper logic stays in its
rows, which trial D did not reach.

Not checked
-----------

Lower global placement density and wider pair rows (the cache column has
96 um of the trailer's height to spare) were not tried. Trials A to D ran once each, on one
seed.
