Equivalence with release 1.4
============================

Release 2.0 rebuilds Melanite-CP from the RTL that it shares with Melanite-CP
HR, with release 1.4's function folded in. Apart from ``ID``, which reads
revision 4, it must behave exactly as release 1.4. ``make release-1.4-equiv``
proves that for the synthesized netlists of both levels, with the chip top
synthesized at revision 3 for the proof.

How the proof runs
------------------

Release 1.4 is the RTL of commit 766ed78 (release 1.3) with release 1.4's
RTL change, which resets ``SYNC_GUARD`` to 240 and sets the revision to 3.
The ECO folder has left the main branch, so the target keeps that change as
``flow/equiv_release_1_4/release-1.4-rtl.patch``. It takes ``rtl/``,
``constraints/`` and both design descriptions of the commit from git into
``build/equiv/release-1.4``, applies the patch, and synthesizes release
1.4's lane and chip top with their own constraints as the golden netlists.
A checkout without that commit fails before any synthesis, because the proof
needs the full history.

The candidate lane is the lane netlist of the flow (``build/lane/synth/lane.v``).
The chip top is synthesized again from ``design.json`` with its parameter
``REVISION`` at 3. Both chip tops keep the four lanes as black boxes, whose
ports the checker takes from release 1.4's RTL, so a changed lane port fails
the chip level too. The equivalence checker then compares the two netlists
of each level. SRAMs, lanes and pads are compared at their pins, and the
registers may be paired freely. The chip job names all six clocks, so its
rule against glitches on clocks and resets is off. Only exit 0 passes a
level.

You run it with ``PART=cp``, the default. It needs no layout and takes a few
seconds.

Results
-------

The run used the RTL of commit 96eaa20 (checkout at 4e813cd, with ``rtl/``
and ``constraints/`` as committed), 4 threads.

========  ============  ================  ===============  ===================  ==============  ================  ======
Level     Golden cells  Golden registers  Candidate cells  Candidate registers  Compare points  Compared at pins  Result
========  ============  ================  ===============  ===================  ==============  ================  ======
lane      4,953         1,400             4,953            1,400                4,987           3 SRAMs           equal
chip top  18,677        5,479             18,677           5,479                17,850          4 lanes, 68 pads  equal
========  ============  ================  ===============  ===================  ==============  ================  ======

Each proof took under a second, and the whole target 7 s. The chip top's
candidate netlist is byte for byte the golden one, since the chip body moved
into the shared include with its names and function unchanged and
``REVISION`` at 3 gives release 1.4's tie readers. The lane netlist differs
in names (the map macro now stands under a generate block,
``u_lookup.u_map.g_macro.u_macro``) and was proved equal. The 20 supply pads
have no signal pins and are left out of the chip comparison in both
designs. The checker's own lines are in ``tools/release_1_4_equiv_excerpts.txt``.

Bad inputs
----------

Each of these runs failed, as it must.

=========================================  ===============================================  ==================================================
Input                                      Command                                          Result
=========================================  ===============================================  ==================================================
Chip top at revision 4, the part's own     ``make release-1.4-equiv``                       lane equal, chip top fails with exit 2 (no answer)
                                           ``RELEASE_1_4_EQUIV_REVISION=4``                 at bits 0 to 2 of the register read data
One ``sg13g2_and2_1`` of the lane netlist  ``make release-1.4-equiv-lane``                  fails with exit 1, a difference at ``st_busy``
made an ``sg13g2_or2_1``                   ``RELEASE_1_4_EQUIV_LANE=`` a copy with the
                                           change
Release 1.3's RTL as the candidate         the target in a copy of commit cd4b325,          lane equal, chip top fails with exit 1 at
                                           ``RELEASE_1_4_EQUIV_PARAMETERS=`` empty, since   ``SYNC_GUARD`` bits 4 and 5 and the guard count
                                           that commit has no ``REVISION``
No commit 766ed78 in the history           ``GIT_DIR`` naming no repository                 fails before synthesis, naming the missing commit
=========================================  ===============================================  ==================================================

The wrong revision ends with no answer rather than a counterexample. The
checker found the read data bits differing under a pairing of registers
that it had guessed, and gave no trace. Only exit 0 passes, so this still
fails the target.

What is not checked
-------------------

* The proof covers the synthesized netlists. The placed and final netlists
  are proved against the new RTL by the flow and sign-off, not against
  release 1.4.
* The comparison is one way: every power-up of the new netlist behaves as
  some power-up of release 1.4's.
* Glitches and clock crossings at the chip top are not checked, because the
  job has six clocks.
* The lanes' insides are checked at the lane level only, and the chip level
  sees their pins.
* Neither netlist holds scan chains, and the test inputs are free.
* Release 1.4's golden netlists are made by today's synthesis script, which
  differs from release 1.4's only in reading include folders, top parameters
  and black boxes. Release 1.4's own netlists are not rebuilt. With the lanes
  as black boxes, neither chip top reads the lane's timing view, so their
  timing estimates are not the flow's and serve nothing here.
* Release 1.4's testbench change, revision 4 itself and Melanite-CP HR are
  outside this proof.
