========================================
019 DRC draws on the revision 3 ECO
========================================

The revision 3 ECO edits release 1.1's routed top in a 4 um square beside the sensor. We named the 10 um windows
of sign-off's DRC check that hold a change and ran seeds of that check on the ECO layout until each of them had
been drawn. ``scripts/eco_windows.py`` compares the ECO DEF with release 1.1's, maps every change to a window, and
reports which of those windows the clips of each draw hold (``make eco-windows``). Its output is
``runs/excerpts/019_eco_windows.txt``.

What changed
============

The DEFs differ in 86 added cells (the 26 cells of the ECO and 60 new fill cells), 59 removed fill cells and 33
nets. No cell was moved. ``eco.rpt`` lists 31 of those nets as rerouted. The router also changed ``_09160_`` and
``_09162_``, which gained M4 jogs between x = 126.2 and 127.2 um near y = 136.5 um, and which the report does not
list. Nets are compared as merged wire and via shapes, so a wire split at a new branch point counts as unchanged.
``clknet_leaf_43_clk`` was rerouted beyond the square on M5 to M7 (x = 109 to 112 um), so column 11 holds changes
too.

We checked the result against the GDS that the deck reads. The top cells of the two GDS files differ in placed
cells or shapes in exactly the same 7 windows, and the cells below them are equal by name, shape count and
size.

The grid
========

Sign-off splits the 252.288 x 243.540 um die into 26 columns of 9.7034 um and 25 rows of 9.7416 um from its lower
left corner, which gives the report's 650 windows. Every clip of release 1.1's sign-off draw and of both ECO draws
(390 clips) holds the whole content of exactly one window of this grid, and of none of the eight around it
(``--grid-check``, ``runs/excerpts/019_release_grid.txt``, ``019_eco_grid_seed101.txt`` and
``019_eco_grid_seed102.txt``). In the median clip the cut shapes reach about 0.7 um past that window's edge. None of
the eight ECO clips of named windows that we tried holds a 10 um window of a grid from the die's origin.

.. code-block:: text

    release 1.1: 130 of 130 clips hold the whole of exactly one window (1 away from the estimate); their cut shapes reach 0.636 um past the window edge in the median clip and 11.258 um at most
    seed 101: 130 of 130 clips hold the whole of exactly one window (1 away from the estimate); their cut shapes reach 0.689 um past the window edge in the median clip and 11.258 um at most
    seed 102: 130 of 130 clips hold the whole of exactly one window (2 away from the estimate); their cut shapes reach 0.683 um past the window edge in the median clip and 11.258 um at most

A clip is taken as a named window when it holds every shape of the ECO GDS that lies wholly in that window, on
every layer that the clips carry. The placed ECO cells and the new wires inside the window are among those shapes.
Release 1.1's own clips of five of the windows fail this test against the ECO layout and pass it against release
1.1's layout, so the test tells the ECO's content from the old one. The place that a clip's bounding box gives was
off by one window for 1 to 2 clips a draw, and it is not used for the match.

Windows and draws
=================

.. list-table::
   :header-rows: 1

   * - window
     - box (um)
     - changes
     - drawn by
   * - (11,12)
     - 106.737 116.899 116.441 126.641
     - clock wires
     - seed 101, seed 102
   * - (11,13)
     - 106.737 126.641 116.441 136.382
     - clock wires
     - seed 101
   * - (11,14)
     - 106.737 136.382 116.441 146.124
     - clock wires
     - seed 101, seed 102
   * - (12,13)
     - 116.441 126.641 126.144 136.382
     - 6 ECO cells, fill, 9 nets
     - seed 102
   * - (12,14)
     - 116.441 136.382 126.144 146.124
     - 20 ECO cells, fill, 32 nets
     - seed 101, seed 102
   * - (13,13)
     - 126.144 126.641 135.847 136.382
     - 2 ECO cells, fill, 5 nets
     - seed 102
   * - (13,14)
     - 126.144 136.382 135.847 146.124
     - 9 ECO cells, fill, 23 nets
     - seed 102

.. list-table::
   :header-rows: 1

   * - seed
     - drc
     - time
     - judged markers
     - stock markers
   * - 101
     - PASS
     - 1,869 s
     - 0
     - 181,746
   * - 102
     - PASS
     - 1,853 s
     - 0
     - 191,662

The two draws ran side by side at four threads each and both passed, with the GDS held to the database. All 7
named windows were drawn, so seeds 103 and 104, started for a second round, were stopped within a minute and their
folders removed.

The same DEF on both sides, and a missing DEF, each fail the script (``make eco-windows-cases``):

.. code-block:: text

    FAIL build/eco/final/tl1_top.def and build/eco/final/tl1_top.def hold the same cells and nets
    FAIL build/eco/final/none.def: no such DEF

Not covered
===========

- Windows (11,13), (12,13), (13,13) and (13,14) were drawn once each.
- A change that lies within about 0.7 um of a named window's edge also appears in the neighbouring window's clip.
  Such neighbours are not counted as named windows.
- The DEF comparison does not read a net's non-default rule, so a change of wire width alone would show only in the
  GDS cross-check.
