=======================================
022 DRC draws on the release 1.3 layouts
=======================================

Sign-off's DRC runs the deck on a sample of the die's windows, 36 of the bank's 108 and 130 of the top's 650 in a
run, and ``--seed`` draws others. Both layouts of release 1.3 are new, so the draws started again, on a budget of at
least release 1.1's 75 bank draws and 11 top draws (RV4-5). They ran at four threads a draw, in two to four lanes
beside the release run (``make drc-draws``), on the layouts of our own checkout, whose DEF and netlists are byte for
byte those of run 021 and whose GDS files are equal to run 021's by KLayout's ``LayoutDiff``.

``make drc-windows`` (``scripts/eco_windows.py --level``) matches every clip of every draw to the one window of the
die's grid whose whole content it holds, the grid that run 019 found (bank 9 x 12 windows of 9.792 x 9.552 um, top
26 x 25 of 9.7034 x 9.7416 um), and lists each window with the draws that reached it. Every clip held exactly one
window. The outputs are ``runs/excerpts/022_tl1_bank_windows.txt`` and ``022_tl1_top_windows.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows reached
     - time a draw
     - markers a draw, not judged
   * - ``tl1_bank``
     - 45: sign-off's own and seeds 2 to 23 and 39 to 60
     - 105 of 108 (97.2%)
     - 206 to 474 s
     - 13,545 to 15,307
   * - ``tl1_top``
     - 10: sign-off's own and seeds 2 to 8, 10 and 11
     - 312 of 650 (48.0%)
     - 1,419 to 2,348 s
     - about 175,000 to 195,000

Every draw passed, and sign-off judged no marker. The sign-off run of our own checkout counts as the default seed's
draw; its verdict reads FAIL only because that run preceded the recording of the new figures (its record check),
and run 021's sign-off draw of the same layout and seed passed.

The draws ran four to a time on 15 cores beside the release run, and took longer the more they shared the machine.
The budget of 75 bank draws and 11 top draws was not reached when this record was written; the excerpts list every
draw that had finished.

Not done: the windows that the excerpts list as undrawn were not drawn, so DRC on them is unchecked.
