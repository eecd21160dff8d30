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
