=====================================================
005 to 007 victim depth, bank outline, top floorplan
=====================================================

The plan sets ``VICTIM_ENTRIES`` after the first synthesis to come nearest 22,000 cells per bank. Counts before
the scan swap, at SS, commit d9250df:

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - flops
     - standard-cell area
   * - 8
     - 5,018
     - 1,256
     - 620.7 um2
   * - 16
     - 5,643
     - 1,482
     - 730.7 um2
   * - 32
     - 7,124
     - 1,932
     - 962.5 um2

32 entries come nearest, and the bank still falls 14,876 cells (68%) short of 22,000, for the reasons in
:doc:`001_first_synthesis`. No logic is added to reach a size.

With 1,220 um2 of cells after the scan swap, 53 um2 of taps and 3,707 um2 of SRAM, 53% needs about 9,400 um2 of
core. At 1.3:1 the bank becomes 86.4 x 112.32 um (50 x 1.728 by 585 x 0.192 um), 52.8% used. The data and victim
SRAMs still stack in this height, so the tag SRAMs moved to the north-west corner, facing the request pins.

The top shrank around the new bank to 224.64 x 238.95 um with the 48.384 um spine and 11.904 um channels; every
pin group still fits its planned layers. With ``scan_en`` timed as a static input in the flow:

.. list-table::
   :header-rows: 1

   * - level
     - WNS before
     - WNS after
     - worst path after
   * - tl1_bank
     - +47.6 ps
     - +35.4 ps
     - ``scan_out[0]`` and ``resp_data`` outputs against the bank budget
   * - tl1_top
     - -31.4 ps
     - +1.7 ps
     - ``u_l2_arb.rd_q`` through the fill-buffer head multiplexer to ``u_bank3/fill_data``

The top's worst path is a buffered wire from the fill buffer at the west channel mouth to the far bank. It is
the first to watch once the clock tree is in. The south half of the spine is 55% full and may pass 60% after the
tree and hold repair. Hold is -5.7 ps with an ideal clock and is left to the clock-tree stage.
