======================================================
011 top supply grid, first full sign-off of the top
======================================================

Run 010 left the top at 5.28% of static drop, all of it at the banks. Three grid changes followed, each judged by
sign-off's power and ir checks on a freshly routed top (about 13 minutes a try):

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop, VDD and VSS
     - sensor pins, VDD and VSS
   * - M8/M9 1.6 um every 25 um a rail, M7 0.544 um every 10.8 um (run 010)
     - 5.28%, 5.30%
     - -
   * - M8/M9 2 um every 8.33 um a rail (straps 4.17 um apart), M7 every 5.184 um
     - 2.84%, 2.74%
     - 0.58%, 0.69%
   * - the same, with M7 pairs 0.4 um either side of each bank's centre line
     - 1.89%, 1.93%
     - 0.57%, 0.66%

M8 takes at most 2 um, and six straps of a rail span the 50 um bump pitch, so the bumps still sit on their
straps (within 10 nm). The last step aims at the solver's view of a bank: it draws each M6 strap's share of
current at the strap's middle, and 1.3 ohm/um of M6 between there and the nearest M7 via cost about 11 mV.
The 0.07% left to the top's 2.0% was too little, so the M7 over each bank became pairs every 1.296 um (run 012).

The first full sign-off of the top (48 minutes on eight threads, layout of the second-last row) passed 27
checks, among them slack, equiv, rtl, crossings, lvs, ir, gatesim, mutants and levels:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 2891 s
            fail rule/M4.W.3: 786 of 'M4 vertical width may not be an even integer multiple of its minimum
            width' at (70.98, 111.84) in tl1_top, (71.20, 111.84) in tl1_top, (70.89, 112.22) in tl1_top and 783
            more; stock blocks have none
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_hit_behind_miss_cycles: 25 (at most 9) [open: ...]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tl1_top: run once with --record, and commit it
    SIGNOFF FAIL tl1_top (not signed off): 27 passed; failed: drc, record; open: goals

The markers lie inside the two south banks, on the vias from the bank's SRAM straps to the SRAMs' 96 nm M4
supply pins: pdngen fills the pin's height with the via's M4 enclosure, and a 96 nm pad breaks M4.W.3. The
deck checks a sample of windows (36 of 108 in the bank, 120 of 600 in the top), and the bank's own run had drawn
none of these. The bank's flow now cuts the enclosure to a 72 nm pad after pdngen; the bank's deck then passes
with two further window draws (``--seed 2`` and ``--seed 3``), and no M4 edge of an even multiple is left in the
bank's GDS.

The record error is expected of a first run; the recorded run is 012.
