Trial netlist and placement
===========================

The first synthesis of both levels at the slow corner set the window depth,
and the first placement showed whether the RTL was pipelined well enough for
10 ns. Both levels were synthesized with every register kept and placed on
their designed floorplans with scan flops swapped in, 5% OCV and 300 ps of
setup uncertainty, with ideal clocks.

Size
----

==========================  ==============  ===============
Netlist                     Logic cells     Registers
==========================  ==============  ===============
lane                        4,752           1,399
top, window depth 16        18,520          5,577
top, window depth 12        17,662          5,401
chip, depth 12              36,670
==========================  ==============  ===============

The chip missed the planned 32,000 cells by 17% at a depth of 16. The depth
was set to 12, the end of the accepted range nearest to 32,000, which left
the chip 15% over. The per-unit figures replaced the plan's in the
specification (section Size). The register block's 32 counters of 32 bits
and the merge's FIFO storage were the largest items over the plan. Clock gates
on the merge FIFO entries took the merge from 5,235 to 3,086 cells before
this count.

Placement
---------

The lane placed with +0.360 ns of setup slack. Its worst path is the pair of
restoring division steps in one cycle::

    u_position.front_s2[1] -> u_position.remainder_x_s3[12]  55 cells  arrival 8.954 ns  slack 0.360

The top placed with +1.606 ns on its internal paths. Only the output link
ports failed (-4.117 ns), because the forwarded clock had no latency before
the tree while the output pads took 4.31 ns of the path. They were judged
again after the clock tree. Hold at the lane's buffer input pins (-0.679 ns)
was likewise an ideal-clock figure, and the tree and hold repair closed it.

=================  ==========  ============  ==========
Level              Setup WNS   Hold          Utilization
=================  ==========  ============  ==========
lane               +0.360 ns   -0.679 ns     72.7%
top                -4.117 ns   +0.476 ns     52.5%
=================  ==========  ============  ==========

Not checked in this run: routing, parasitics, the fast corner and the
sign-off command's timing. Those runs are in the first-pass records.
