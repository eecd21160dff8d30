========================================
022 DRC draws on the release 1.3 layouts
========================================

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
     - 78: sign-off's own and seeds 2 to 36, 39 to 73 and 77 to 83
     - 107 of 108 (99.1%)
     - 206 to 485 s
     - 13,545 to 15,539
   * - ``tl1_top``
     - 12: sign-off's own and seeds 2 to 12
     - 334 of 650 (51.4%)
     - 1,418 to 2,347 s
     - 173,851 to 195,149

Every draw passed, and sign-off judged no marker. The sign-off run of our own checkout counts as the default seed's
draw; its verdict reads FAIL only because that run preceded the recording of the new figures (its record check),
and run 021's sign-off draw of the same layout and seed passed.

Why the draws stop adding windows
=================================

As in run 017, the draws favour windows with many shapes. At the bank the 40 windows of 50,000 shapes or more were
each drawn 56.6 times on average in 78 draws, and the 45 windows of fewer than 5,000 shapes, which lie over the
SRAMs, 5.8 times. The last 10 draws added no window. The one window left, (2,11) at 19.584 105.072 29.376 114.624
um with 1,221 shapes, lies over the tag SRAMs in the north-west corner.

The top's 12 draws reached 334 windows, and the last 10 of them added 157. Of its 110 windows with fewer than 5,000
shapes, over the banks and the sensor, 34 were reached, at 0.3 draws each on average, so the 316 windows left would
take many more draws of 24 to 39 minutes each. The draws ran at four threads, two to four at a time beside the
release run and CI, and took longer the more they shared the machine. They stopped once both budgets were met.

Not done: the bank's window (2,11) and the top's 316 windows that ``022_tl1_top_windows.txt`` lists with no draw were
not drawn, so DRC on them is unchecked.
