=====================================
017 DRC draws on the release layouts
=====================================

Sign-off's DRC runs the deck on a sample of the die's 10 um windows, 36 of the bank's 108 and 130 of the top's 650
in a run, and ``--seed`` draws others. Release 1.0 covered 68 of the bank's windows in six draws and 206 of the top's
in three (run 015). We ran more seeds on the layouts of run 018, which equal those of run 015, four threads a draw
(three in a second bank lane), beside the release run. A window is named by its clip's content, each layer's shape
count and bounding box, so a window drawn twice counts once (``scripts/drc_windows.py``, ``make drc-windows``).
The outputs are ``runs/excerpts/017_tl1_bank_windows.txt`` and ``017_tl1_top_windows.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows covered
     - time a draw
     - markers a draw, not judged
   * - ``tl1_bank``
     - 75: run 018's own and seeds 2 to 62 and 81 to 93
     - 107 of 108 (99.1%)
     - 210 to 459 s, 284 s on average
     - 13,425 to 15,708
   * - ``tl1_top``
     - 11: run 018's own and seeds 2 to 18 (even) and 3
     - 327 of 650 (50.3%)
     - 1,489 to 1,823 s, 1,630 s on average
     - 174,685 to 201,319

Every draw passed, and sign-off judged no marker. The markers lie only in rules that stock blocks break too: the
via-to-metal rules V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2 (at the top also V6.M7.AUX.2 and V7.M8.AUX.2),
M1.S.2, LIG.S.4-5, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1 and GATE.S.1.

Why the draws stop adding windows
=================================

The draws are not independent samples of equal weight. At the bank, the 24 windows of more than 100,000 shapes were
drawn in 63.5 of 75 draws on average, those of 20,000 to 100,000 shapes in about 23, and the 44 windows of fewer
than 20,000 shapes in 5.3 to 6.4. The sparsest windows, about 200 shapes each, lie by their estimated place over the
east data SRAM, whose
content the deck sees only as the macro's LEF shapes (sign-off notes the SRAMs as black boxes taken as their LEF
pins); each of them was drawn 1 to 5 times. The bank reached 107 windows with the draw of seed 58, and the 17 draws
after it added none. The one window left is taken to be another such window, drawn at a rate of a few percent a
draw, so it may need many more draws, and no claim is made for it.

The top shows the same bias at a larger scale: 33 windows were drawn in every one of its 11 draws and 115 in more
than half, while 140 were drawn only once. The first draw after sign-off's own added 47 windows and the later ones
12 to 29 each. Only 72 of the windows drawn have fewer than 100,000 shapes, and each of them was drawn 1.1 to 1.2
times on average, so the remaining 323 windows, among them the sparse ones over the banks' SRAMs, the sensor and
the channels, would take many more draws of about 27 minutes each. The top stopped at 50.3%, when the time set
aside for draws ran out.

The clips keep whole every shape that crosses a window's edge, so the place that ``drc_windows.py`` gives a window
is an estimate, and the undrawn windows cannot be listed by place. The command was not changed or worked round.

Not done: the bank's last window and the top's other 323 windows were not drawn, so DRC on them is unchecked.
