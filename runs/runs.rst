====
Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS (hold at FF once a clock tree exists),
in ps, from the flow's own timing at the stage reached, with 5% derates and 25 ps setup uncertainty. Overflow is
global-route overflow and DRC the router's count; a dash means the stage did not produce the figure. Area is the
die area in um2.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 8 8 8 8 8 10 18

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 001
     - tl1_bank
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 11,751
     - :doc:`001_first_synthesis`
   * - 002
     - tl1_top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 63,228
     - :doc:`001_first_synthesis`
   * - 003
     - tl1_bank
     - global placement
     - +47.6
     - 0
     - -
     - -
     - -
     - 11,751
     - :doc:`003_first_placement`
   * - 004
     - tl1_top
     - detailed placement
     - -31.4
     - -62.4
     - -
     - -
     - -
     - 63,228
     - :doc:`003_first_placement`
   * - 005
     - tl1_bank
     - synthesis, 8/16/32 victim entries
     - -
     - -
     - -
     - -
     - -
     - 9,704
     - :doc:`005_victim_depth_and_outline`
   * - 006
     - tl1_bank
     - global placement
     - +35.4
     - 0
     - -
     - -
     - -
     - 9,704
     - :doc:`005_victim_depth_and_outline`
   * - 007
     - tl1_top
     - detailed placement
     - +1.7
     - 0
     - -5.7 (ideal clock)
     - -
     - -
     - 53,678
     - :doc:`005_victim_depth_and_outline`
   * - 008
     - tl1_bank
     - routed, GDS, SIGNOFF PASS
     - +52.4
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 9,704
     - :doc:`008_bank_routed_signoff`
   * - 009
     - tl1_top
     - clock tree, global route failed
     - +14.7
     - 0
     - +15.0 (FF)
     - 3,633
     - -
     - 53,678
     - :doc:`009_top_first_route`
   * - 010
     - tl1_top
     - routed, GDS, layout sign-off (ir failed)
     - +40.4
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 58,633
     - :doc:`010_top_routed`
   * - 011
     - tl1_top
     - full sign-off (drc failed), grid reworked
     - +31.7
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 58,633
     - :doc:`011_top_grid_and_full_signoff`
   * - 012
     - tl1_bank
     - routed, GDS, SIGNOFF PASS (recorded)
     - +33.4
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 9,704
     - :doc:`012_full_signoff_both_levels`
   * - 012
     - tl1_top
     - routed, GDS, SIGNOFF OPEN (goal pending, recorded)
     - +40.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 58,633
     - :doc:`012_full_signoff_both_levels`
   * - 013
     - tl1_bank
     - routed, GDS, layout and logic sign-off checks
     - +21.2
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`013_revision2_layout`
   * - 013
     - tl1_top
     - routed, GDS, layout and logic sign-off checks
     - +75.2
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`013_revision2_layout`
   * - 014
     - tl1_bank
     - full sign-off from a clean clone, SIGNOFF PASS
     - +21.2
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`014_revision2_signoff`
   * - 014
     - tl1_top
     - full sign-off from a clean clone, SIGNOFF PASS
     - +75.2
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`014_revision2_signoff`
   * - 015
     - tl1_bank
     - full sign-off from a clean clone, SIGNOFF PASS, release
     - +21.2
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`015_release_signoff`
   * - 015
     - tl1_top
     - full sign-off from a clean clone, SIGNOFF PASS, release
     - +58.9
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`015_release_signoff`
   * - 016
     - tl1_bank
     - RTL, two surviving mutants proved equal to the original
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`016_mutant_proofs`
   * - 017
     - tl1_bank
     - more sampled DRC draws on the release layout
     - -
     - -
     - -
     - -
     - -
     - 10,102
     - :doc:`017_drc_draws`
   * - 017
     - tl1_top
     - more sampled DRC draws on the release layout
     - -
     - -
     - -
     - -
     - -
     - 61,442
     - :doc:`017_drc_draws`
   * - 018
     - tl1_bank
     - full sign-off from a clean clone, SIGNOFF PASS, release 1.1
     - +21.2
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`018_release_1_1`
   * - 018
     - tl1_top
     - full sign-off from a clean clone, SIGNOFF PASS, release 1.1
     - +58.9
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`018_release_1_1`
   * - 019
     - tl1_top
     - sampled DRC draws on the revision 3 ECO layout, all 7 changed windows drawn
     - -
     - -
     - -
     - -
     - -
     - 61,442
     - :doc:`019_eco_drc_windows`
   * - 020
     - tl1_bank
     - full sign-off from a clean clone, SIGNOFF PASS, release 1.2
     - +21.2
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`020_release_1_2`
   * - 020
     - tl1_top
     - release 1.1's top rebuilt in the same run, SIGNOFF PASS
     - +58.9
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`020_release_1_2`
   * - 020
     - tl1_top_eco
     - ECO of revision 3 on release 1.1's routed top, SIGNOFF PASS, release 1.2 hand-off
     - +58.6
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`020_release_1_2`
   * - 021
     - tl1_bank
     - laid out anew with 14 spare clusters, full sign-off from a clean clone, SIGNOFF PASS, release 1.3
     - +17.7
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`021_release_1_3`
   * - 021
     - tl1_top
     - revision 3 in the RTL, laid out anew with 30 spare clusters, SIGNOFF PASS, release 1.3
     - +60.9
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`021_release_1_3`
   * - 022
     - both
     - sampled DRC draws on the release 1.3 layouts, windows named by the die's grid
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`022_drc_draws`
   * - 023
     - tl1_bank
     - release 1.4: the scan-output gates as a metal-only ECO on release 1.3's bank, clean clone, SIGNOFF PASS
     - +17.2
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`023_release_1_4`
   * - 023
     - tl1_top
     - release 1.4: the spine's scan-output gates as a metal-only ECO, on the ECO bank, SIGNOFF PASS
     - +60.9
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`023_release_1_4`
   * - 024
     - tl1_bank
     - release 1.5: release 1.3's bank rebuilt equal with the scan-output ECO, clean clone, SIGNOFF PASS
     - +17.2
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`024_release_1_5`
   * - 024
     - tl1_top
     - release 1.5: the take rule (revision 6), the top laid out anew with the scan-output ECO, SIGNOFF PASS
     - +32.8
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`024_release_1_5`
   * - 025
     - tl1_bank
     - release 1.6: release 1.3's bank rebuilt equal with the scan-output ECO, clean clone, SIGNOFF PASS
     - +17.2
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`025_release_1_6`
   * - 025
     - tl1_top
     - release 1.6: the second take rule (revision 7), the top laid out anew with the scan-output ECO, SIGNOFF PASS
     - +15.4
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`025_release_1_6`
   * - 026
     - tl1_bank
     - release 1.7: release 1.3's bank rebuilt equal with the scan-output ECO, clean clone, SIGNOFF PASS
     - +17.2
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,102
     - :doc:`026_release_1_7`
   * - 026
     - tl1_top
     - release 1.7: term 2 of the take rule per bank (revision 8), the top laid out anew with the scan-output ECO, SIGNOFF PASS
     - +35.1
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 61,442
     - :doc:`026_release_1_7`
