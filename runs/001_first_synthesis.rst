===========================
001 and 002 first synthesis
===========================

Both levels were synthesized at SS for 888 ps from the first complete RTL (commit f4c36b1), with registers kept
and scan not yet inserted. The counts are the first ones asked for by the plan.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - standard-cell area
     - planned cells
   * - tl1_bank (16 victim entries)
     - 5,563
     - 1,480
     - about 730 um2
     - 22,000
   * - tl1_top (spine, banks and sensor as black boxes)
     - 22,066
     - 7,242
     - 3,879 um2
     - 13,000

The bank is far below its plan. Line data lives in the six SRAMs, so the bank's logic is the tag compare, the
victim tags, the conflict counters and the sequencer. The plan's 22,000 also counted about 2,500 hold buffers on
the SRAM inputs, which only appear with repair after the clock tree.

The spine is far above its plan. Of its 7,242 flops, 4,972 are in the four reorder buffers (32 entries of 128
data bits with tag and bank), and the per-entry bank select of their write data alone is about 4,096 multiplexer
bits. The top's limit allows 26,000 planned cells and 1.5 times that in synthesis, so the count fits.

Unchecked here: hold buffers, clock tree cells and scan stitching, which later stages add.
