Hold cells and the global route
===============================

Run 009's tree stage without its hold repair, then its global route stage,
both run by hand into a build folder of their own on run 007's placement
(``flow/cts.tcl`` with the hold section left out, ``flow/global_route.tcl``
as committed). It tells how much of run 009's overflow the hold cells make.

.. image:: 010-global-route-no-hold.png

Results
-------

=====================================  ==============  ==============
Figure, at global route                Run 009         Without hold
=====================================  ==============  ==============
hold cells                             5,782           0
global route overflow, total           61,501          6,574
overflow on Metal2, 3, 4, 5            13,067 /        351 / 1,907 /
                                       12,153 /        1,086 / 3,230
                                       18,789 /
                                       17,492
share of the die over capacity         17.5%           2.5%
setup WNS, functional, slow            -0.390 ns       -0.449 ns
setup TNS, functional, slow            -43.4 ns        -26.1 ns
hold WNS, fast (SRAM inputs)           -0.536 ns       -0.669 ns
cells                                  126,173         120,419
cell area                              2,547,292 um2   2,456,596 um2
=====================================  ==============  ==============

After the trees alone, functional setup is -0.287 ns and hold -0.486 ns.

Reading
-------

The hold cells make nine tenths of run 009's overflow. Without them the
trees and setup repair route with less overflow than run 007's placement
did (6,574 against 14,007, with the horizontal layers' reserve now 0.2), and
what is left is run 008's cause: the row of cache[4] and cache[5], up to
205% of what detailed routing can fill near (2534, 605) um.

Hold at the SRAM inputs misses by 0.49 to 0.67 ns without repair. Buffering
every such input costs more wire than the rows can take, so the next step is
to clock the SRAMs earlier than the registers that feed them, which the read
paths can afford (+0.49 ns at placement), and repair what is left.

Not run
-------

Detailed routing. The build of this run is outside ``build/flow`` and no
stage of the Makefile gives it.
