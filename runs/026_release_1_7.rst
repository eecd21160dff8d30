========================================================
026 release 1.7: term 2 of the take rule per bank
========================================================

Release 1.7 brings revision 8 into the crossbar's RTL. In release 1.6 term 2 of the take rule (the valve) stopped
every port once any late read had been passed over for 8 cycles in a row, so a port that streamed to a bank of its
own lost 4 of every 14 cycles while another port's late read waited in another bank. Now the late read starves only
its own bank: while a bank is starved a port takes only if the read at its head after the edge is due and of a bank
that is not starved (Sintra-TL1 interface specification, Take rule). The bank's RTL is unchanged, so the bank is
release 1.3's, rebuilt equal to run 021, with the scan-output ECO of release 1.4. The top is laid out anew, and the
same ECO stage gates the spine's scan outputs on it.

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit 3fa821c with an empty ``build/``. All 46 steps
passed in 132 minutes on 15 cores, with CI beside it for the first 16 minutes
(``runs/excerpts/026_make_signoff_clean_clone.txt``):

.. code-block:: text

    PASS rebuild_check (1 s)
    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tl1_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS tl1_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    PASS bench_cases (28 s)
    PASS handoff (10 s)
    make signoff: 46 passed, 0 failed

``signoff run --release`` then ran on both ECO levels in the same clone, one after the other, in 13 and 28 minutes
(``026_tl1_bank_eco_release.txt``, ``026_tl1_top_eco_release.txt``):

.. code-block:: text

    PASS  faults       1 of 1 items passed, 54 s
    PASS  record       39 of 39 items passed, 0 s
    SIGNOFF PASS tl1_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       1 of 1 items passed, 88 s
    PASS  record       39 of 39 items passed, 0 s
    SIGNOFF PASS tl1_top_eco: 32 passed; not applicable: antenna, rebuilt

CI (``make ci`` through ``.ci/run``) passed all 13 steps in 16 minutes on another clean clone of commit 3fa821c with
an empty home folder.

The fault
=========

The input: lines A of bank 0 and C1 to C3 of bank 2 present; ports 0, 1 and 2 read A, C1 and C2 in every cycle;
port 3 reads a missing line M of bank 3 and then C3 in every cycle. Once M is parked, each of port 3's reads of C3
is late at its head, ports 1 and 2 pass it for 8 cycles, and in release 1.6 every ready then fell for four cycles,
port 0's among them, although bank 0 serves port 0 alone. The bench runs the input (``own_bank_valve``, also at the
end of ``+test=stream``), and a second part in which one read of port 3 in eight, at random, misses in bank 3.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.6 (dca0750)
     - release 1.7
   * - port 0 on bank 0 beside the starved bank 2, 300 reads
     - 0.926 quads a cycle
     - 1.000
   * - the same while port 3 misses one read in eight, 600 reads
     - 0.829
     - 1.000
   * - a read that turns late at its head behind three streams, over 36 starts and gaps (``late_bound``)
     - 16 cycles from its head, 13 from turning late
     - 16 and 13
   * - four ports on random banks, 20,000 cycles
     - 2.608
     - 2.608
   * - port 0 beside a parked miss, beside contention elsewhere
     - 1.000, 1.000
     - 1.000, 1.000
   * - two, three and four ports streaming to one bank
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - ``FIGURE hit_latency_max_cycles``, every run
     - 9
     - 9

The 300 reads of the first row include the cycles before M is parked and after it is filled; while M is parked
release 1.6 gave 10 reads in 14 cycles. The figures of release 1.6 come from ``make bench-cases`` (case
``release_1_6_own_bank_valve``), those of release 1.7 from sign-off's stream run of ``tl1_top``.

The change
==========

- **Term 2.** A late head that has been offered and passed over in each of the last 8 cycles starves its bank
  (``starved`` is now one bit a bank). ``next_bank`` is the bank of the read at the port's head after the edge: the
  entering read when the head leaves or is empty, the head's own read when it stays. A port takes while any bank is
  starved only if that read is due and its bank is not starved.
- **Bound.** From the first starved cycle on, each other port has at most one read of the starved bank ahead of the
  late read, except the port granted in that cycle, which can have two, so the late read is dispatched at most 16
  cycles after it reached its head and 13 after it turned late. The text of release 1.6 gave 13 from the head,
  which a read that reaches its head before its port's miss is seen, and turns late there, exceeds; the bound of
  the old valve was the same 16.
- **Review.** A review of the change ran the cycle model of revision 7's reviews, changed to the new crossbar, in
  lockstep with the RTL's skid buffers and crossbar and under stress (design review, RV8-0 to RV8-4). It found no
  hit over 9 cycles and no late read over 16 and 13, except after an alarm stall that let a port take a read into
  its second entry behind a head held by its limit: that read went ahead as a fifth, and the late read waited 14
  cycles after turning late (RV8-2, now stated in the interface).

The first layout of the new top failed sign-off's electrical check on port buffers: the timing repair after the
clock tree had removed the buffer behind ``req0_valid`` (placement had left a rebuffer there), so the port drove an
AND2 of the spine directly. The top's clock-tree hook now marks as dont-touch every signal port net that ends on one
buffer. Marking every port net instead left hold misses of up to -63.7 ps at SS, since ``scan_in`` reaches the first
flop of a chain directly and needs hold buffers, so nets that do not end on a buffer stay open. With that hook the
top passed the electrical check (13 of 13 items) and reached +32.7 ps setup and +12.1 ps hold at sign-off's slack
check, before the ECO.

Margins
=======

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - release 1.6
     - release 1.7
     - read at
   * - bank setup / FF hold slack
     - +17.2 / +8.8 ps
     - +17.2 / +8.8 ps
     - sign-off, ``tl1_bank_eco``
   * - top setup / FF hold slack
     - +15.4 / +11.3 ps
     - +35.1 / +12.1 ps
     - sign-off, ``tl1_top_eco``
   * - flat setup / FF hold slack
     - +20.0 / +8.8 ps
     - +30.1 / +8.6 ps
     - ``make flat-timing`` on the ECO levels
   * - ``shift`` setup slack, top / flat
     - +4,489.6 / +4,494.1 ps
     - +4,502.1 / +4,504.5 ps
     - sign-off, ``make flat-timing``
   * - top ``func`` setup slack at SS on ``scan_out[15:0]``
     - +86.6 ps
     - +70.8 ps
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
     - 10.7% / 5.6%
     - 10.1% / 5.2%
     - ``make check-targets``
   * - spine function cells (buffers and tie cells left out) / scan flops
     - 23,316 / 7,396
     - 23,402 / 7,396
     - synthesis, scan trace
   * - power, bank / top
     - 44.7 / 196.7 mW
     - 44.7 / 196.4 mW
     - sign-off, workload activity

The worst flat setup path is the bank's again (+30.1 ps, a tag SRAM's output into the miss unit's count); the
spine's worst is now the take rule's path from ``req1_addr`` to port 1's ready flop (+37.5 ps), and
``l2_req_ready``, the worst in release 1.6 at +20.0 ps, is no longer the worst. The worst FF hold path in flat timing
is the spine's, from ``req0_addr[8]`` into port 0's second skid entry (+8.6 ps), where the bank's +8.8 ps was the
worst before.

The ECO chose the same four clusters as in release 1.6: ``spare_14`` bits 16 to 18, ``spare_01`` 19 to 21,
``spare_24`` 22, ``spare_08`` 23 to 25 (4 AO22 and 6 NAND2 with their inverters), and left both NAND2 of
``spare_24`` free. It rerouted 38 nets, 37 of them nets that gained or lost a pin. The largest spare load is 6.24
fF and the largest transition 43.9 ps, and the delay from ``scan_en`` to the top's scan outputs is 380 to 984 ps at
SS (``026_eco_report.txt``). The ECO bank's DEF and netlist are byte-equal to run 025's.

DRC windows drawn
=================

Every draw passed with no judged marker.

- Bank: the ECO bank's DEF and netlist are byte-equal to run 025's, and so to run 024's, so its 12 changed windows,
  all drawn in runs 023 and 024, stand.
- Top, base layout: sign-off's draw reached 130 of the new top's 650 windows (``026_tl1_top_grid.txt``).
- Top, ECO layout: 82 windows changed, 18 by the top's own wiring and 64 by the bank's 12 mapped through the four
  copies. Sign-off's draw of the ``--release`` run and seeds 2 to 5, drawn in the same clone, reached 37 of them:
  all 18 of the top's own and 19 of the mapped ones (``026_tl1_top_eco_windows.txt``). The 45 left are named there.

What went unchecked
===================

- DRC is sampled: see above; the base top has only sign-off's draw.
- No bench input builds the case of RV8-2 (a read taken during an alarm stall that goes ahead of a late read after
  the stall), and no bench run has shown a guard cycle adding to a late read's wait.
- The bench's weaknesses listed in the README stand, among them: late reads are left out of the three-grant check,
  ``late_bound`` gives 16 on release 1.6's crossbar too, and no input has a port change the bank of its head while
  another bank is starved.
- The late read's bound rests on the interface's argument and the review's model runs, not on a formal proof.
- The mutant of the bank's guard count (the head-wait term with ``req_valid`` stuck at 0) survives as in runs 024
  and 025, within sign-off's bars.
- ``make model`` and ``make formal-mutants-deep`` were not run again.
