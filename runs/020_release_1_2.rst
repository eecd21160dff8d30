==========================================
020 release 1.2: the alarm hold as an ECO
==========================================

Revision 3 holds the dispatch stall for 16 edges after each fall of the alarm register, so that an alarm that
chatters around its level no longer stops and restarts all four banks every cycle or two (Sintra-TL1
specification, Alarm hold). The change is a change of function in ``tl1_alarm`` alone, and we made it as an ECO on
release 1.1's routed top, so that release 1.1's RTL, tests and scripts stay as they are and ``make`` still rebuilds
its database. The RTL, bench and assertion changes are ``eco/revision3.patch``; the layout stage is
``flow/top/eco.tcl`` with the cone data of ``scripts/eco_cone.py`` (Sintra-TL1 specification, ECO).

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit 6fcac48 with an empty ``build/``. It rebuilt
release 1.1's bank and top, signed both off, applied the ECO and signed it off as ``tl1_top_eco``, and ran the own
checks on both tops. Release 1.1's bank and top came out byte for byte equal (DEF and synthesized netlist) to a
rebuild of release 1.1's sources made at the start of this work, the ECO layout equal to the one drawn in run 019,
and ``runs/signoff.csv`` gained the ECO's 23 figures with the others unchanged. All 35 steps passed in 94 minutes on
15 cores, with a second run and a release run beside it for part of the time
(``runs/excerpts/020_make_signoff_clean_clone.txt``):

.. code-block:: text

    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tl1_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    make signoff: 35 passed, 0 failed

``signoff run --release`` then ran on the bank and on the ECO top in the same clone, side by side in 35 minutes
(``020_tl1_bank_release.txt``, ``020_tl1_top_eco_release.txt``):

.. code-block:: text

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tl1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tl1_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

An earlier run of the same command on a clean clone of commit 8da2475 passed 34 of the 35 steps, SIGNOFF PASS at
all three levels included. The bad case of the SDC read-back failed there for the wrong reason: the read-back rules,
now written for each build folder so that they serve the ECO's top too, had renamed the variable of the bank's
parasitics that the case reads, so the case stopped on a missing setting instead of its own message. Commit 6fcac48
mends the name, and this run is the one recorded.

What the ECO did
================

The resynthesized patched RTL has 6 registers in ``u_alarm`` that release 1.1 lacks (``hold_q[4:0]`` and
``stall_q``) and ``alarm_q`` with the same next-state cone. Their cones hold 20 gates and end on ``alarm_q``,
the sensor's ``alarm`` pin and the centre region's reset register. In release 1.1 ``alarm_q`` drove the 4 gates of
the crossbar's dispatch enables through one buffer; in revision 3 ``stall_q`` drives them, so the stage moved
``alarm_q`` to a new net and let ``stall_q`` drive the old one, with its buffer, sinks and the scan hop to the next
flop of chain 21. The reset input of the cones was taken from the leaf of the reset register's buffer tree nearest
the alarm region (``net16381``), not from the register's own pin.

The 59 fill and decap cells of the alarm region's 4 um square were removed, the 26 new cells were added to the
region's group and legalized in it with every other cell locked (largest move 1.8 um from the square's centre), no
gate was left without a load, and the 31 nets with a new or moved pin lost their wires and were routed again
incrementally. The router also moved two neighbouring nets (``_09160_``, ``_09162_``). Detailed routing ended
with 0 violations after three passes, antenna repair found nothing, and 60 fill cells (``eco_fill_*``) closed the
square again. The stage takes under a minute.

Sign-off's frozen check compared the ECO with release 1.1's routed top:

.. code-block:: text

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            note: clock_tree: frozen.except allows 6 changes
    figures: cells_added=26 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33

Timing before and after
=======================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``tl1_top``)
     - revision 3 (``tl1_top_eco``)
   * - top setup at SS, ``func`` (sign-off)
     - +58.9 ps
     - +58.6 ps
   * - top hold at FF, ``func`` and ``shift`` (sign-off)
     - +12.6 ps
     - +12.6 ps
   * - top setup at SS, ``shift`` (sign-off)
     - +4,547 ps
     - +4,546 ps
   * - flat setup at SS, hold at FF, ``func``
     - +36.6 ps, +10.0 ps
     - +36.6 ps, +10.0 ps
   * - flat setup at SS, ``shift``
     - +4,548 ps
     - +4,546 ps
   * - flat, sensor alarm to its register, setup at SS
     - +436.6 ps (to ``alarm_q``)
     - +349.3 ps (to ``stall_q``)
   * - clock insertion and skew, flat, SS and FF
     - 399.1 and 22.5 ps, 229.6 and 24.8 ps
     - the same
   * - static drop of the top, VDD and at the sensor's pins
     - 1.81%, 0.71% and 0.77%
     - the same
   * - power on the workload (estimate)
     - 200.2 mW
     - 200.2 mW

The new flops' cone is short and sits at the sensor's pin, so no path of the ECO comes near the worst ones, which
lie elsewhere in the spine and at the bank pins. The hold slack of the new scan hops in mode ``shift`` is within
the figures above, so no hold buffer was needed.

Function
========

The patched bench passed every run in both simulators, with ``FIGURE alarm_stall_cycles 2`` and
``FIGURE alarm_hold_cycles 16`` (sign-off's goals: at most 2 and exactly 16). Its four new parts run at the end of
``+test=alarm`` (sign-off takes at most twelve runs) and alone as ``+test=alarm_chatter``, ``alarm_raise``,
``alarm_reset`` and ``alarm_packets``. Sign-off's run of the ECO covered 99.6% of the lines and branches (``tl1_alarm`` wholly) and caught 100% of all
mutants (30 of 30) and 95% of the control ones; the survivor is the bank's fill-beat count held, as in release
1.1, which the bank monitor catches in our own runs. The alarm run passed on the routed ECO netlist with both
figures (``make eco-alarm-gatesim``), every run of the patched bench passed with the bank monitor, the alarm run
among them, and ``+test=random`` and ``+test=reset`` passed from random starts at seeds 1 to 4. The bad cases
failed as they must: the patched RTL with holds of 15 and 17, release 1.1's alarm unit, a collision replay that
ignores the hold, and logs whose hold figure is 15 or 17 (``make eco-bench-cases``).

A first sign-off of the ECO layout failed its parasitics check: the new registers' names carried bare brackets in
the database, while the netlist reader keeps a flattened register's brackets escaped, so the extracted parasitics
did not match the netlist's names. The stage now escapes them. A first scan trace failed as well, because the
first new flop was stitched to the stall's old net before the take-over moved it; the take-over now comes first.
A coverage run of the patched bench failed once on an exact resume edge for a read that competes with streaming
ports; the bench now allows the three edges of the round robin and leaves those cycles to its wait checks.

DRC
===

The 7 windows that the ECO changed were drawn by seeds 101 and 102 on the same layout, and both draws passed
(run 019). The ECO layout of this run is the same as the one drawn there: its DEF is byte for byte equal and
its GDS equal cell by cell and layer by layer. Sign-off's own draw of this run passed as well.

Not run or not checked
======================

- ``make model`` and ``make formal-mutants-deep`` were not run; the protocol models leave the alarm out, and
  ``make formal-mutants`` ran as a step.
- The bench weaknesses of revision 3 listed in the README: the resume check skips banks with miss work, parked
  reads or a given-up prediction; no collision is formed while the alarm stands at the edge its reads are taken;
  the bench's reset model is fixed to the top's two reset registers; the RTL's hold assertions are off during
  reset.
- Random starts of the patched copy ran for ``+test=random`` and ``+test=reset`` at seeds 1 to 4 only.
- The ECO's windows were drawn once or twice each (run 019). The windows of release 1.1's top that no draw
  reached and that the ECO did not change stay undrawn.
- The stage's report lists 31 rerouted nets; the router moved two more, which sign-off counts.
