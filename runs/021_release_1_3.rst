======================================================
021 release 1.3: spare clusters, revision 3 in the RTL
======================================================

Release 1.3 lays both levels out anew with spare clusters for metal-only ECOs and with revision 3 (the alarm hold)
in the RTL, where release 1.2 carried it as an ECO on release 1.1's routed top (Sintra-TL1 specification, Spare
cells). The function, ports, pins, outlines, floorplans, grid, budgets and targets are those of release 1.2.

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit 6051f1f with an empty ``build/``. It rebuilt
both levels, signed both off and ran every own check with its bad cases. All 25 steps passed in 49 minutes on 15
cores, with DRC draws beside it
(``runs/excerpts/021_make_signoff_clean_clone.txt``):

.. code-block:: text

    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS spares (5 s)
    PASS spares_cases (8 s)
    PASS handoff (174 s)
    make signoff: 25 passed, 0 failed

``signoff run --release`` then ran on the bank and on the top in the same clone, one after the other, in 11 and 35
minutes (``021_tl1_bank_release.txt``, ``021_tl1_top_release.txt``):

.. code-block:: text

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tl1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``make ci`` through ``.ci/run``) then passed all 12 steps in 13 minutes on another clean clone of commit 6051f1f
with an empty home folder.

A first run of the same command on a clean clone of commit dcd35fb passed 23 of 25 steps, SIGNOFF PASS at both
levels included. The hand-off failed its read-back: the bank's ``func`` SDC, written by the router's own session,
gave 16.90 ps of setup slack in OpenSTA against 15.65 ps under the project's constraints, 1.24 ps apart (at most 1).
The port budgets hang on the register nearest the mean clock arrival, and the router's session chose
``u_victim.g_entry[29].tag_q[0]``, whose clock arrives 1.24 ps before that of ``u_victim.g_entry[1].tag_q[25]``, the
register that OpenSTA chooses. Its bad case with 5 ps more uncertainty then failed for the wrong reason (3.75 ps
apart, where it looks for 4 to 6). Commits ade596f and 883edf7 write the hand-off SDC in an OpenSTA session at SS,
the session type that reads it back, and the files now agree to 0.00 ps at both levels and modes, with the bad case
5.00 ps apart. This run is the one recorded.

The clone's layouts are the ones we had signed off and drawn beforehand in our own checkout: the final DEF and
netlist of each level and the top's synthesized netlist are byte for byte equal, and the GDS files are equal by
KLayout's ``LayoutDiff`` (they differ only in the date of the GDS header). The DRC draws of run 022 therefore count
for this layout.

What the spares cost
====================

The clusters were placed by ``flow/common/spares.tcl`` before global placement: 14 in the bank (196 cells, farthest
sample 18.97 um of the 20 um bound) and 30 at the top (420 cells, 24.00 um of 25 um). The margins that the plan
names were read at the stage that shows each (RV4-9). Release 1.2's bank figures at the flow's stages come from a
rebuild of commit 6fcac48 made for this comparison, whose sign-off figures are those of run 020.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - release 1.2
     - release 1.3
     - read at
   * - bank setup slack at SS
     - +18.3 ps
     - +11.5 ps
     - global route (flow report)
   * - bank setup slack at SS
     - +19.4 ps
     - +16.5 ps
     - routed (flow's final timing)
   * - bank setup slack at SS
     - +21.2 ps
     - +17.7 ps
     - sign-off
   * - bank hold slack at FF
     - +9.6 ps
     - +10.0 ps
     - after the clock tree (flow hook)
   * - bank hold slack at FF
     - +4.8 ps
     - +9.9 ps
     - routed (flow's final timing)
   * - bank hold slack at FF
     - +7.0 ps
     - +8.8 ps
     - sign-off
   * - top setup / hold slack
     - +58.6 / +12.6 ps
     - +60.9 / +12.9 ps
     - sign-off (release 1.2: the ECO top)
   * - flat setup / FF hold slack
     - +36.6 / +10.0 ps
     - +30.2 / +8.8 ps
     - ``make flat-timing``
   * - flat clock insertion and spread at SS
     - 399.1 / 22.5 ps
     - 413.3 / 34.0 ps
     - ``make flat-timing``
   * - top static IR drop (of 2.0%)
     - 1.81%
     - 1.81%
     - sign-off, routed database with the workload's activity
   * - bank IR drop (of 0.5%)
     - 0.41%
     - 0.41%
     - sign-off
   * - bank cell area
     - 1,654.6 um2
     - 1,692.1 um2
     - sign-off (spares 25.7 um2)
   * - top cell area
     - 6,255.7 um2
     - 6,378.1 um2
     - sign-off (spares 55.1 um2)
   * - bank / top power
     - 44.9 / 200.2 mW
     - 44.8 / 200.3 mW
     - sign-off, workload activity
   * - scan chains (bank, spine)
     - 599-600, 731-737 flops
     - 602-603, 734-735 flops
     - scan shift simulation

The bank lost 7 ps of setup at global route and 3.5 ps at sign-off. Its worst path runs from a tag SRAM's read data
into the miss queue's count; we did not trace how the clusters, which take 14 spots of the rows, moved it. Its FF
hold rose by 1.8 ps. The top's slack moved within 2.5 ps, and its static drop is unchanged. The flat setup slack fell by 6.4 ps, on
the same bank path, and the flat tree's spread at SS rose to 34.0 ps of the 88.8 ps bound. Timing closed again with
the same limits and no change to any budget.

What went unchecked
===================

- DRC is sampled: the windows that sign-off's own draws and the further seeds reached are named in run 022, and
  nothing beyond them is claimed.
- No metal-only ECO has used the spares, so their drives rest on the derivation alone.
- ``make model`` and ``make formal-mutants-deep`` were not run again. The protocol models do not model the alarm.
