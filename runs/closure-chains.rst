Chip scan chains in the RTL's order
===================================

The chip's whole sign-off run ``melanite-final-1`` left the equivalence and
RTL checks open on the same eight pins::

    equiv macros fail 8 of 824 macro inputs differ from the synthesised netlist:
        u_lane3/scan_in[0], u_lane3/scan_in[1], u_lane2/scan_in[0], ...
    rtl registers error 8 of 5461 registers' next states are undecided, with differences
        elsewhere: u_out_link.words_rest[0], u_out_link.words_rest[1], ...
    rtl macros fail 8 of 824 macro inputs differ from the RTL: u_lane3/scan_in[0], ...

Cause
-----

The RTL connects each lane's ``scan_in`` to its link data pad and feeds the
output multiplexer ahead of the ``out_data`` pad flop from the lane's
``scan_out``. The placement script threaded every chain the other way: from
the pad through a segment of top flops into the lane's ``scan_in``, which it
cut from its RTL net. The final netlist then differed from the RTL at the
eight lane pins. The two pending rows that blamed the sign-off command for
this (their reasons began with ``tool:``) were wrong, because the command
compared the pins correctly.

Fix
---

``flow/melanite/place.tcl`` now stitches chain c in the order that the RTL
wires: the ``link{c/2}_data[c%2]`` pad straight into ``scan_in[c%2]`` of
lane c/2, the lane's half chain, its ``scan_out``, then a segment of the
top's scan flops in a serpentine from south to north, into the output
multiplexer's scan input, and the ``out_data[c]`` pad flop. The multiplexer
input is moved from the lane's ``scan_out`` to the segment's last flop,
which only test mode selects. The sign-off configuration's ``[[inserted]]``
entry now holds ``test_mode`` at 0 beside ``scan_en``, with that reason, so
equivalence is judged in the functional mode. A synchronizer's first stage
still travels with its second stage, so no chain ends on one.

Results
-------

Run ``closure-chains-1`` was ``signoff run signoff/melanite.toml --only
lock,design,equiv,rtl`` on the re-stitched layout::

    PASS  equiv        6 of 6 items passed, 10 s
            note: compared only with scan_en = 0, test_mode = 0
    FAIL  rtl          6 of 7 items passed, 18 s
            fail pending/registers: nothing fails under the pending row melanite:rtl:registers: remove the row

The RTL check's only failure was the pending row itself, so the rows
``melanite:equiv:macros``, ``melanite:rtl:macros`` and
``melanite:rtl:registers`` were removed. The CRC registers were undecided
only because of the differing pins: with them equal, all 5,461 registers
are proved.

======================================  ====================  =====================
Figure                                  ``melanite-final-1``  ``closure-chains-1``
======================================  ====================  =====================
macro inputs equal to the RTL           816 of 824            824 of 824
registers proved equal to the RTL       5,453 of 5,461        5,461 of 5,461
======================================  ====================  =====================

The top segments hold 681 to 682 flops. With the lane's half chains of 699
to 700 flops and the output flop, the chains are 1,382 to 1,383 flops long,
as the scan shift check traces them through the final netlists.

The new order moved scan paths between the pair FIFO's gated clock branches
next to each other, and the fast-corner hold check then failed on them.
That is recorded in ``runs/closure-timing.rst``.
