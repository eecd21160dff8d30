=============================================================
025 release 1.6: the second take rule, the top laid out anew
=============================================================

Release 1.6 brings revision 7 into the crossbar's RTL: each bank's arbiter grants its oldest read, with the heads of
a port that holds a parked read last, and a port takes when its next read will enter its head at the following
edge (Sintra-TL1 specification, Taking requests). It answers a finding against release 1.5, whose take rule met the
9-cycle target but halved hit throughput on traffic that is not bank-balanced. The bank's RTL is unchanged, so the
bank is release 1.3's, rebuilt equal to run 021, with the scan-output ECO of release 1.4. The top is laid out anew,
with the timing repair aimed at 10 ps of setup slack, and the same ECO stage gates the spine's scan outputs on it.

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit dca0750 with an empty ``build/``. All 46 steps
passed in 101 minutes on 15 cores, with CI beside it (``runs/excerpts/025_make_signoff_clean_clone.txt``):

.. code-block:: text

    PASS rebuild_check (2 s)
    PASS top_eco (53 s)
    SIGNOFF PASS tl1_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tl1_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS tl1_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    PASS bench_cases (21 s)
    PASS handoff (7 s)
    make signoff: 46 passed, 0 failed

The lock check found no shared folder in the runs of ``tl1_bank`` and ``tl1_top``: the clone's link to it pointed at
itself, a slip in setting up the machine, which was mended while ``tl1_top`` ran. The two ECO levels, which include
the same locked limits, then passed it, as did the release runs below, and ``signoff run --only lock`` on the two
base configurations in the same clone afterwards passed 2 of 2 items each.

``signoff run --release`` then ran on both ECO levels in the same clone, one after the other, in 11 and 26 minutes
(``025_tl1_bank_eco_release.txt``, ``025_tl1_top_eco_release.txt``):

.. code-block:: text

    PASS  faults       1 of 1 items passed, 57 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS tl1_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       1 of 1 items passed, 96 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS tl1_top_eco: 32 passed; not applicable: antenna, rebuilt

CI (``make ci`` through ``.ci/run``) passed all 13 steps in 14 minutes on another clean clone of commit dca0750 with
an empty home folder, beside ``make signoff``. Its lock check had the same broken link and was not applicable.

The finding
===========

Release 1.5's rule let the ports take only when every read offered in the cycle before left and the new reads met in
no bank, so a collision anywhere held every port. The finding's three inputs and the contention input, run by the new
bench on release 1.5's RTL (``make bench-cases``, cases ``release_1_5_*``), and on release 1.6 (sign-off's stream and
workload runs of ``tl1_top``):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.5 (c1bc8d0)
     - release 1.6
   * - four ports on random banks, 20,000 cycles
     - 1.327 quads a cycle
     - 2.608
   * - the same, first 4,000 cycles (unchecked)
     - 1.337
     - 2.583
   * - port 0 on a bank of its own beside a parked miss
     - 0.752
     - 1.000
   * - port 0 on a bank of its own while ports 1 and 2 contend in another bank
     - 0.334
     - 1.000
   * - two, three and four ports streaming to one bank
     - 0.667, 0.750, 0.800
     - 1.000, 1.000, 1.000
   * - bank-balanced stream
     - 4.0
     - 4.0
   * - ``FIGURE hit_latency_max_cycles``, every run
     - 9
     - 9

The random-bank rate of four two-entry skid buffers feeding four banks is that of an input-queued switch, about 2.62
quads a cycle. Over 4,000 cycles the draw moves it by about 0.02 (release 1.4 gave 2.589 to 2.632 over nine draws of
the bench), so the bound of 2.6 is checked over 20,000 cycles, where the stream run reads 2.608 and the run alone
2.611; the first 4,000 cycles of the stream run read 2.583 and are printed unchecked.

The change
==========

- **Arbiters.** A 4 x 4 age matrix over the port heads: a head loaded at an edge is younger than every head that
  stays, heads loaded at one edge are ordered from a rotating pointer. Heads of a port that holds a parked read are
  late and go after all others until dispatched.
- **Take rule.** A port may take in cycle t+1 when its second entry is free and its head after edge t+1 is empty, a
  packet entering at port 0, or a due read: one certain to be dispatched at edge t+2 (its bank not at risk of a
  guard, the read offered, first of its bank by class and age; a late head that stays is never due). A taken read
  then meets at most one read of each other port that goes before it, and where a guard can fall the port that owns
  the miss work has late heads, so two reads and the guard fit in three cycles.
- **Valve.** Once a late head has been passed over 8 cycles in a row, no port takes until it is dispatched.
- **Flow.** The top's timing repair aims at 10 ps of setup slack (``SETUP_SLACK_MARGIN``).

Two reviews found two faults on the way, both mended before this run (design review, RV7-1 and RV7-2): a first form
that left one port out while a bank was at risk starved a port streaming to a bank of its own, and a staying late
head could be judged due while an entering read passed it, which gave a hit of 14 cycles in the reviewer's replay on
the RTL. The bench holds each with an input and a bad case (``late_valve``, ``late_head``, ``no_valve``,
``due_stay_late``).

Margins
=======

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - release 1.5
     - release 1.6
     - read at
   * - bank setup / FF hold slack
     - +17.2 / +8.8 ps
     - +17.2 / +8.8 ps
     - sign-off, ``tl1_bank_eco``
   * - top setup / FF hold slack
     - +32.8 / +13.3 ps
     - +15.4 / +11.3 ps
     - sign-off, ``tl1_top_eco``
   * - flat setup / FF hold slack
     - +30.1 / +8.8 ps
     - +20.0 / +8.8 ps
     - ``make flat-timing`` on the ECO levels
   * - ``shift`` setup slack, top / flat
     - +4,512.9 / +4,514.7 ps
     - +4,489.6 / +4,494.1 ps
     - sign-off, ``make flat-timing``
   * - top ``func`` setup slack at SS on ``scan_out[15:0]``
     - +95.4 ps
     - +86.6 ps
     - ``make eco-report``
   * - static IR drop, bank / top
     - 0.41% / 1.80%
     - 0.41% / 1.80%
     - sign-off
   * - IR drop at the sensor pins, VDD / VSS
     - 0.70% / 0.77%
     - 0.70% / 0.77%
     - ``make check-targets``
   * - SLVT share, top / whole design
     - 11.8% / 6.1%
     - 10.7% / 5.6%
     - ``make check-targets``
   * - spine function cells / scan flops
     - 23,226 / 7,368
     - 23,327 / 7,396
     - sign-off, scan trace
   * - power, bank / top
     - 44.7 / 196.3 mW
     - 44.7 / 196.7 mW
     - sign-off, workload activity

The worst flat setup path is now the spine's, from ``l2_req_ready`` into the L2 arbiter's in-flight count
(+20.0 ps); the bank's worst stays at +30.1 ps. In a first layout without the setup margin the take rule's paths
from the north pins to the ready flops were the top's worst at +11.5 ps.

The ECO chose the same four clusters as before with the bits split anew: ``spare_14`` bits 16 to 18, ``spare_01``
19 to 21, ``spare_24`` 22, ``spare_08`` 23 to 25 (4 AO22 and 6 NAND2 with their inverters). It rerouted 37 nets, 36
of them nets that gained or lost a pin. The largest spare load is 4.72 fF with a transition of 34.5 ps (the largest
transition 37.3 ps), and the delay from ``scan_en`` to the top's scan outputs is 453 to 992 ps at SS.

DRC windows drawn
=================

Every draw passed with no judged marker.

- Bank: the ECO bank's DEF and netlist are byte-equal to run 024's, so its 12 changed windows, all drawn in runs
  023 and 024, stand.
- Top, base layout: sign-off's draw reached 130 of the new top's 650 windows (``025_tl1_top_grid.txt``).
- Top, ECO layout: 80 windows changed, 16 by the top's own wiring and 64 by the bank's 12 mapped through the four
  copies. Sign-off's draw of the ``--release`` run and seeds 2 to 5, drawn in the same clone, reached 35 of them: all
  16 of the top's own and 19 of the mapped ones (``025_tl1_top_eco_windows.txt``). The 45 left are named there.

What went unchecked
===================

- DRC is sampled: see above; the base top has only sign-off's draw.
- The bench's weaknesses listed in the README stand, among them those of revision 7: late reads are left out of the
  three-grant check, the valve's bound is checked on one input, and the late-head input rests on an exact stagger.
- The proof that a guard needs a port with late heads rests on the bank's guard count as read from its RTL and on
  the reviews' models, not on a formal proof.
- A mutant of the bank's guard count (the head-wait term with ``req_valid`` stuck at 0) survives the bench in this
  run as in run 024, within sign-off's bars; no better test was written (README, Open items).
- KLayout's LayoutDiff against run 021's build was not run; the bank's files are held by their digests.
- ``make model`` and ``make formal-mutants-deep`` were not run again; the protocol models cover neither the alarm nor
  the take rule.
