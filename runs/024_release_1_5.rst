=========================================================
024 release 1.5: the take rule, the top laid out anew
=========================================================

Release 1.5 brings revision 6 into the spine's RTL: a take rule on the north ready flops and arbitration by class
in the request crossbar, so that every hit returns within 9 cycles of the cycle in which it was taken under any
contention between ports (Sintra-TL1 specification, Taking requests). The bank's RTL is unchanged, so the bank is
release 1.3's, rebuilt equal to run 021, with the scan-output ECO of release 1.4 on it. The top is laid out anew
from the new RTL by the same scripts, and the same ECO stage gates the spine's scan outputs on it.

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit c1bc8d0 with an empty ``build/``. It built both
base levels, checked the bank against run 021, ran both ECO stages, signed off all four configurations and ran every
own check with its bad cases. All 46 steps passed in 106 minutes on 15 cores, with CI and DRC draws beside it
(``runs/excerpts/024_make_signoff_clean_clone.txt``):

.. code-block:: text

    PASS rebuild_check (1 s)
    PASS top_eco (58 s)
    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tl1_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS tl1_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    PASS bench_cases (10 s)
    PASS handoff (7 s)
    make signoff: 46 passed, 0 failed

``signoff run --release`` then ran on both ECO levels in the same clone, one after the other, in 10 and 25 minutes
(``024_tl1_bank_eco_release.txt``, ``024_tl1_top_eco_release.txt``):

.. code-block:: text

    PASS  faults       1 of 1 items passed, 46 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tl1_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tl1_top_eco: 32 passed; not applicable: antenna, rebuilt

CI (``make ci`` through ``.ci/run``) passed all 13 steps in 14 minutes on another clean clone of commit c1bc8d0 with
an empty home folder, beside the release run.

The fault before
================

Under same-bank contention each port's two-entry skid buffer took a new read while the read ahead of it still
waited for the bank's round robin, so a taken read waited for two grants of k cycles each: hits of three ports
streaming to one bank took 10 cycles, of four ports 12, and 13 with a guard cycle among them. The bench's latency
figure counted only hits with c + g + s of 3 or less, so the locked goal could not fail. The new bench, run on
release 1.4's RTL (commit 5c8f929) with the contention input, fails with ``FIGURE hit_latency_max_cycles 13``
(``make bench-cases``, case ``release_1_4``).

The change
==========

- **Take rule.** ``reqP_ready`` in cycle t+1 is 1 only when every read offered in cycle t is dispatched at edge
  t+1, no second skid entry stays in use, the reads that enter the heads lie in different banks and can be offered
  at once, and the port's own head is then empty or such a read. Every term is formed from registers and pins, not
  from the dispatch decision. A bank then meets at most four new reads at a time and grants them in four cycles.
- **Classes.** The arbiter grants a read that was offered and not granted in the cycle before first, then reads
  that entered at the last edge, last a read that waited unoffered (its port at a limit).
- **Guard.** The guard can fall only in a bank with a parked read. While any bank holds one, one port in turn is
  left out, so at most three reads meet and a guard cycle still fits in three. The turn moves on only in cycles in
  which the ports could take.
- **Alarm.** While the alarm stall holds dispatch in the next cycle, each port's ready follows its own second entry,
  so port 0 can take the packet that clears the alarm. Without that clause a stalled read anywhere kept port 0 out,
  which the review of the revision found (design review, RV6-1).

Latency before and after
========================

The contention input of the issue (four lines of one bank read once, then ports 0 to 2 and then all four ports
streaming 200 reads each of their own line to that bank, then the four streams with port 3 reading a missing line
about once in 20) runs at the end of ``+test=workload``, after its power window, and alone as ``+test=contention``.
Sign-off's workload run of ``tl1_top`` printed:

.. code-block:: text

    contention in bank 0, ports 0 to 2: 0.750 quads a cycle, hits in 6 to 8 cycles (cycles:count 6:200 7:200 8:200)
    contention in bank 0, ports 0 to 3: 0.800 quads a cycle, hits in 6 to 9 cycles (cycles:count 6:200 7:200 8:200 9:200)
    contention in bank 0, ports 0 to 3 with misses of port 3: 0.785 quads a cycle, hits in 6 to 9 cycles (cycles:count 6:192 7:196 8:194 9:140)

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.4 (RTL of 5c8f929)
     - release 1.5
   * - hit latency, three ports streaming to one bank
     - 10 cycles
     - 6 to 8 cycles
   * - hit latency, four ports
     - 12 cycles
     - 6 to 9 cycles
   * - hit latency, four ports with port 3's misses
     - up to 13 cycles
     - 6 to 9 cycles
   * - ``FIGURE hit_latency_max_cycles`` of the workload run (sign-off's goal)
     - 6 (contention hits not counted)
     - 9 (every hit but the three exceptions)
   * - bank-balanced stream
     - 4.0 quads a cycle
     - 4.0 quads a cycle
   * - four ports streaming to one bank
     - 1.0 quad a cycle
     - 0.8 quads a cycle

Release 1.4's figures are those of the new bench on release 1.4's RTL (``make bench-cases``, case ``release_1_4``),
which reads ``FIGURE hit_latency_max_cycles 13`` on the contention input.

Margins
=======

The bank is the same layout as in release 1.4, so its figures are unchanged. The top is a new layout, with 360 more
function cells in the spine (23,226).

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - release 1.4
     - release 1.5
     - read at
   * - bank setup / FF hold slack
     - +17.2 / +8.8 ps
     - +17.2 / +8.8 ps
     - sign-off, ``tl1_bank_eco``
   * - top setup / FF hold slack
     - +60.9 / +12.9 ps
     - +32.8 / +13.3 ps
     - sign-off, ``tl1_top_eco``
   * - flat setup / FF hold slack
     - +30.1 / +8.8 ps
     - +30.1 / +8.8 ps
     - ``make flat-timing`` on the ECO levels
   * - worst flat setup slack into the spine at SS
     - +65.3 ps
     - +34.6 ps (``l2_req_ready`` to the L2 arbiter)
     - ``make flat-timing``
   * - ``shift`` setup slack, sign-off, bank / top
     - +4,629.2 / +4,554.4 ps
     - +4,629.2 / +4,512.9 ps
     - sign-off
   * - top ``func`` setup slack at SS on ``scan_out[15:0]``
     - +89.4 ps
     - +95.4 ps
     - ``make eco-report``
   * - static IR drop, bank / top
     - 0.41% / 1.81%
     - 0.41% / 1.80%
     - sign-off
   * - IR drop at the sensor pins, VDD / VSS
     - 0.71% / 0.78%
     - 0.70% / 0.77%
     - ``make check-targets``
   * - SLVT share, top / whole design
     - 10.7% / 5.7%
     - 11.8% / 6.1%
     - ``make check-targets``
   * - wire length, top
     - 399,515 um
     - 400,215 um
     - sign-off
   * - power, bank / top
     - 44.8 / 200.3 mW
     - 44.7 / 196.3 mW
     - sign-off, workload activity

The worst setup path of the whole design is still in the bank (+30.1 ps from a tag SRAM's output in flat timing).
The take rule's longest path, from a north pin's bank bits to another port's ready flop, is the worst path in mode
``shift`` at SS in flat timing (+4,514.7 ps, ``req2_addr[1]`` to ``u_port_in3.ready_q``) and is not among the worst in
``func``.

The ECO on the new top chose the same four clusters as in release 1.4 (``spare_14``, ``spare_01``, ``spare_24``,
``spare_08``: 4 AO22 and 6 NAND2 with their inverters), with the gates spread differently over bits 19 to 25. It
rerouted 37 nets, each one that gained or lost a pin. The largest spare load is 4.75 fF (``spare_01_ao22``) with a
transition of 39.2 ps, and the delay from ``scan_en`` to the top's scan outputs is 428 to 990 ps at SS.

DRC windows drawn
=================

Every draw ran on the same GDS files as run 024's, byte for byte (our checkout's build gave the same DEF, netlists
and GDS), and every draw passed with no judged marker.

- Bank: the ECO bank is release 1.4's layout. Sign-off's draw of run 024 reached 9 of the 12 windows that the ECO
  changed, and with seeds 2 to 4, drawn again in our checkout, all 12 were reached (``024_tl1_bank_eco_windows.txt``).
- Top, base layout: sign-off's draw reached 130 of the new top's 650 windows (``024_tl1_top_grid.txt``).
- Top, ECO layout: 82 windows changed, 18 by the top's own wiring and 64 by the bank's 12 mapped through the four
  copies. Sign-off's draw of the ``--release`` run and seeds 2 to 5 reached 37 of them: all 18 of the top's own and
  19 of the mapped ones (``024_tl1_top_eco_windows.txt``). The 45 left are named there.

What went unchecked
===================

- DRC is sampled. The new top's changed windows of the ECO and the whole grid are only partly drawn (above), and
  the base windows of the new top have only sign-off's draws.
- The throughput cost of the take rule on traffic that is not bank-balanced (1.32 against 2.68 quads a cycle on
  random banks) was measured in the review of the revision with a bench outside the repository; no project run
  gives it (design review, RV6-2).
- The guard-spacing check fails on a bank whose guard fires after 6 waits, but no run showed two guard cycles
  exactly 9 apart.
- The bench's model of ``reqP_ready`` skips up to 218 cycles a run that it cannot follow, and its recovery of
  ``turn`` never ran.
- KLayout's LayoutDiff against run 021's build was not run: that build was no longer on the machine, so the bank's
  GDS is held by its digest with the dates aside.
- ``make model`` and ``make formal-mutants-deep`` were not run again; the protocol models cover neither the alarm nor
  the take rule.
