=====================================
012 full sign-off of both levels
=====================================

Both levels were rebuilt with the bank's 72 nm SRAM via pads and the top's M7 pairs over the banks (layout of
commit c2ced5d, sign-off sources of commit bbd3493), and run through the full sign-off with ``--record``, the bank
first (17 minutes) and then the top (39 minutes), each on eight threads. Their figures are in
``runs/signoff.csv``, and excerpts of the reports in ``runs/excerpts/`` (files starting 012).

.. code-block:: text

    SIGNOFF PASS tl1_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN tl1_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        3 of 4 items passed
            fail bench_hit_behind_miss_cycles: 25 (at most 9) [open: ...]

.. list-table::
   :header-rows: 1

   * - figure
     - ``tl1_bank``
     - ``tl1_top``
     - limit
   * - setup slack, SS
     - +52.4 ps
     - +39.9 ps
     - 0
   * - hold slack, FF
     - +6.6 ps
     - +11.8 ps
     - 0
   * - static IR drop, worst rail
     - 0.44%
     - 1.77% (VDD, bank centre), 1.73% (VSS)
     - 0.5% and 2.0%
   * - power on the workload
     - 44.7 mW
     - 199.2 mW, the four banks 179 mW of it
     -
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0
   * - clock latency and skew at the top's registers
     - 196 ps, 9.8 ps
     - 375 ps, 17.2 ps
     -

The top's power figure holds each bank's 44.74 mW from the bank's own run on the same GDS, so the IR result
includes the banks (DR19). The M7 pairs over the banks took the top from 1.93% to 1.77% even with the bumps'
sources spread over 10 um pads instead of 16 um (DR21). The sensor pins drop 0.75% (VDD) and 0.77% (VSS),
against 1.0%.

The deck ran on 120 of the top's 600 windows in the full run, and a second draw (``--seed 2``, 42 minutes on
five threads) passed as well (``runs/excerpts/012_tl1_top_drc_seed2.txt``). A third draw was stopped for time after
10 of its 120 windows, so at most 40% of the top's windows have been checked.

The single open item is the goal of a hit behind another port's miss, listed in ``signoff/pending``: a bank serves
one miss at a time, in order, and hit-under-miss is not built.

After these runs the bench gained two directed cases, resets aimed into the bank's miss work and a sensor trim
with bit 4 set. On the new bench sign-off's design, bench, coverage, mutants and gatesim checks pass at both levels
and the goals at the top keep their figures (quads 4.0, latency 6, alarm stall 2, hit behind a miss 25), and the
alarm stall on the routed netlist is still 2 cycles. The recorded full runs above used the bench before that
change.

``make signoff`` on a clean clone of commit a22ee89, with an empty environment and HOME, rebuilt both levels to
GDS, ran both full sign-offs (the bank SIGNOFF PASS, the top SIGNOFF OPEN on the same goal, both with their record
checks passing against ``runs/signoff.csv``), every own check and its bad cases, and the hand-off views: 15 steps
passed, none failed, in 65 minutes (``runs/excerpts/012_make_signoff_clean_clone.txt``). It ran on the bench before
the two directed cases.
