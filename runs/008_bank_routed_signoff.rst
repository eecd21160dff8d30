=================================
008 bank routed, first sign-off
=================================

The bank was carried from placement through the clock tree, routing, fill and GDS (RTL of commit d9250df,
flow of commit a9a8c88) and run through the full sign-off in every mode and corner, with six threads in 11
minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, SS (func)
     - +52.4 ps
     - 0
   * - hold slack, FF (func and shift)
     - +6.6 ps
     - 0
   * - clock skew, mean register arrival at SS
     - 9.8 ps, 196 ps
     - 
   * - router violations, judged DRC markers
     - 0, 0
     - 0
   * - static IR drop, VDD and VSS
     - 0.42%, 0.31%
     - 0.5%
   * - utilization after routing
     - 54.2%
     - 
   * - hold buffers added
     - 1,082
     - 
   * - power on the workload
     - 44.7 mW (40.3 mW of it the SRAMs' stated figures)
     - 

The first full run failed ir at 1.32% (VDD) and 1.38% (VSS), with the worst drop at the tag SRAMs, which the
M5/M6 straps of the grid crossed only at their edges. Straps at 1.35 um pitch over the tag and victim SRAMs,
added before global routing, brought the drop to the figures above. Re-hanging the SRAM clock pins on the
register tree after the tree put the SRAMs 25 to 117 ps after the registers and hold at -85 ps, so they stay on
the tree, where each SRAM gets its own leaf at the registers' depth (4 to 7 ps from their mean).

The report's lines that still failed::

    fail   gatesim   synth/test=workload fails from seed1, seed2, ones: Assertion failed in
                     tl1_tb.dut.u_cfg.drain_head_held
    error  mutants   run test=config does not pass on the RTL as Yosys reads it (the bench was being
                     edited during the run)
    error  record    runs/signoff.csv has no row for tl1_bank

Diagnosis: from a random start state, the spine's assertions are guarded by registered copies of the reset that
are themselves random for the first two edges, so they fire before reset acts. The bench now switches assertions
on only once the first reset has reached every register (commit d885325). The mutants error came from a bench
edited mid-run. The record row is left until a run passes. The FF hold margin of 6.6 ps is thin against the 4 to
6 ps that flat timing is known to lose.

A second full run on the same layout, after the bench fix, with ``--record`` (its figures are in
``runs/signoff.csv``) passed every check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  crossings    2 of 2 items passed, 76 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  slack        36 of 36 items passed, 90 s
    PASS  corners      11 of 11 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 97 s
    PASS  rtl          6 of 6 items passed, 134 s
    PASS  routing      6 of 6 items passed, 200 s
    PASS  exceptions   3 of 3 items passed, 385 s
    PASS  constrained  19 of 19 items passed, 386 s
    PASS  clocks       10 of 10 items passed, 386 s
    PASS  sdc          20 of 20 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 545 s
    PASS  power        3 of 3 items passed, 581 s
    PASS  bench        15 of 15 items passed, 594 s
    PASS  macros       15 of 15 items passed, 605 s
    PASS  ir           2 of 2 items passed, 631 s
    PASS  gatesim      24 of 24 items passed, 703 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 803 s
    SIGNOFF PASS tl1_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
