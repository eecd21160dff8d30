====================================================================
023 release 1.4: scan outputs held at 0 in mode func, metal-only ECO
====================================================================

Release 1.4 holds every scan output at 0 while ``scan_en`` is 0, as a metal-only ECO on release 1.3's routed
databases of both levels that uses only the spare clusters placed in release 1.3 (Sintra-TL1 specification, ECO of
release 1.4). The RTL, the base scripts and release 1.3's databases are unchanged.

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit 000077e with an empty ``build/``. It rebuilt release
1.3's levels, checked them against run 021, ran both ECO stages, signed off all four configurations and ran every
own check with its bad cases. All 46 steps passed in 117 minutes on 15 cores, with DRC draws beside it
(``runs/excerpts/023_make_signoff_clean_clone.txt``):

.. code-block:: text

    PASS rebuild_check (15 s)
    PASS bank_eco (25 s)
    PASS top_eco (56 s)
    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tl1_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS tl1_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    PASS eco_report (631 s)
    PASS eco_cases (152 s)
    PASS handoff (7 s)
    make signoff: 46 passed, 0 failed

A first start of the same run on commit 0e1babc stopped when the disk filled: the clips of 28 DRC seeds that we cut
beside it to pick seeds (below) took 49 GB, and the top's sign-off failed on a write. We removed the clips and release
1.3's DRC draws of run 022 (whose window tables are committed), and ran again from an empty ``build/`` on commit
000077e, whose changes since 0e1babc are in the documents alone.

``signoff run --release`` then ran on both ECO levels in the same clone, one after the other, in 9 and 20
minutes (``023_tl1_bank_eco_release.txt``, ``023_tl1_top_eco_release.txt``):

.. code-block:: text

    PASS  faults       1 of 1 items passed, 66 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tl1_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       1 of 1 items passed, 61 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tl1_top_eco: 32 passed; not applicable: antenna, rebuilt

CI (``make ci`` through ``.ci/run``) passed all 13 steps in 15 minutes on another clean clone of commit 000077e with
an empty home folder, beside the release run.

The fault before
================

In release 1.3 each bit of ``scan_out`` follows its chain's last flop in mode ``func``. The patched testbench (the
patch in ``eco/``, which checks all 26 bits at every edge while ``scan_en`` is 0) fails on release 1.3's routed
bank with ``scan_out[0] is x with scan_en low at 0.440 ns, cycle 1`` and 23,833 edges with a 1 on bits 15 to 0, and
on release 1.3's top on all 26 bits (``make eco-bench-cases``). The reset run that counts ``scan_out`` among the
outputs that must be known fails on release 1.3's netlists, and the scan shift run that holds ``scan_out`` at 0
while ``scan_en`` is low fails on release 1.3's bank (``make eco-sim-cases``). Sign-off's ``chain_ungated`` fault,
which puts one chain end back on its buffer in each ECO layout, must fail equivalence, and it did at both levels.

The ECO
=======

The stage (``flow/eco/scan_gate.tcl``) reads release 1.3's routed database of each level, finds the chain ends, the
chain-end buffers, the ``scan_en`` tree and the free spare gates by query, counts the ANDs in reach of each chain
end, chooses, connects and routes the changed nets incrementally. Bank first, then the top on the ECO bank's views
and GDS. The edit and routing took 2 s in the bank and 9 s at the top, and the final report and GDS 6 s and 15 s
(``runs/excerpts/023_eco_report.txt``):

.. code-block:: text

    gates needed 4, free ANDs in reach 18 in 6 clusters
    use scan_out[0] spare_01_ao22
    use scan_out[1] spare_02_ao22
    use scan_out[2] spare_13_ao22
    use scan_out[3] spare_10_ao22
    gates needed 10, free ANDs in reach 12 in 4 clusters
    use scan_out[16] spare_14_ao22
    use scan_out[17] spare_14_nand2_0 spare_14_inv_0
    use scan_out[18] spare_14_nand2_1 spare_14_inv_1
    use scan_out[19] spare_01_nand2_1 spare_01_inv_1
    use scan_out[20] spare_01_ao22
    use scan_out[21] spare_01_nand2_0 spare_01_inv_0
    use scan_out[22] spare_24_ao22
    use scan_out[23] spare_24_nand2_0 spare_24_inv_0
    use scan_out[24] spare_08_nand2_0 spare_08_inv_0
    use scan_out[25] spare_08_ao22
    antenna violations: 0

No cell was added, removed, resized or moved (sign-off's frozen check and goals). The router changed the wiring of
16 nets in the bank and 39 at the top, and each of them is one that gained or lost a pin: the chain-end nets, the
new nets, the ``scan_en`` nets that took a gate input and the tie nets that gave one up. It moved no neighbouring
wire in this ECO (``scripts/eco_nets.py`` compares every net of the two DEFs; sign-off's ``nets_rerouted`` agrees).

Margins before and after
========================

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure
     - release 1.3
     - release 1.4
     - read at
   * - bank setup / FF hold slack
     - +17.7 / +8.8 ps
     - +17.2 / +8.8 ps
     - sign-off
   * - top setup / FF hold slack
     - +60.9 / +12.9 ps
     - +60.9 / +12.9 ps
     - sign-off
   * - flat setup / FF hold slack
     - +30.2 / +8.8 ps
     - +30.1 / +8.8 ps
     - ``make flat-timing``
   * - top ``func`` setup slack at SS on ``scan_out[15:0]``
     - +142.8 ps
     - +89.4 ps
     - ``make eco-report``
   * - ``shift`` setup slack of the scan outputs at SS, bank / top
     - +4,827.5 / +4,609.8 ps
     - +4,774.8 / +4,556.4 ps
     - ``make eco-report``
   * - ``shift`` setup slack of the scan outputs at FF, bank / top
     - +4,890.6 / +4,767.6 ps
     - +4,867.6 / +4,740.6 ps
     - ``make eco-report``
   * - ``shift`` setup slack, sign-off, bank / top
     - +4,629.7 / +4,582.1 ps
     - +4,629.2 / +4,554.4 ps
     - sign-off
   * - static IR drop, bank / top
     - 0.41% / 1.81%
     - 0.41% / 1.81%
     - sign-off
   * - wire length, bank / top
     - 103,453 / 399,139 um
     - 103,567 / 399,515 um
     - sign-off
   * - power, bank / top
     - 44.8 / 200.3 mW
     - 44.8 / 200.3 mW
     - sign-off, workload activity

The top still times ``scan_out[15:0]`` in ``func`` through the bank's clock-to-``scan_out`` arc, since the bank's
Liberty view carries no function, and the gate and its detour cost those paths 53 ps. The spine's own scan outputs
are constant 0 in ``func`` and untimed. The worst ``shift`` path at the top now ends at a bank's scan output.

Every spare that drives a new connection was read at SS in both modes. The largest load is 5.07 fF (``spare_08_ao22``,
24.1 um of wire to ``scan_out_25_buffer``) with a transition of 39.8 ps, against the 12.6 fF and 100 ps that the
specification (Spare cells) sized the drives for. The new output nets are 12.4 to 15.3 um long in the bank and 0.7
to 28.9 um at the top. The delay from ``scan_en`` to ``scan_out`` at SS is 489 to 669 ps at the bank's pins and 463 to
963 ps at the top's ports, far inside the 10 ns shift cycle that the interface asks ``scan_en`` to lead the first
unload strobe by.

DRC windows drawn
=================

The window script names every 10 um window of sign-off's DRC grid that the ECO changed and matches each draw's clips
to the grid (``make eco-windows-bank``, ``make eco-windows-top``). Every draw ran on the same GDS files as run 023's,
byte for byte, and every draw passed with no judged marker.

- Bank: 12 windows changed, and all 12 were drawn by sign-off's own draw and seeds 2 to 4
  (``023_tl1_bank_eco_windows.txt``).
- Top: 81 windows changed, 17 by the top's own wiring (columns 9 to 16 of rows 0 to 2) and 64 by the bank's 12
  windows mapped through the four copies. Sign-off's draws are not steered to the bank's changes inside a copy, and
  reach one of those at a few percent a draw, so we cut the clips of seeds 101 to 128 and stopped each before its
  deck ran (``scripts/drc_screen.py``), then drew the seeds whose clips held the most windows still wanted. With
  sign-off's own draw and seeds 2, 103, 104, 107 and 114, 45 of the 81 were drawn: all 17 of the top's own and 28
  of the mapped ones (``023_tl1_top_eco_windows.txt``). The 36 left are named there; their content inside the bank
  was drawn at the bank level, but DRC at the top over them is unchecked.

Two draws of seeds 107 and 114 that ran while the disk was full were lost and run again.

Rebuild of release 1.3
======================

The first step after the layouts compares them with run 021 (``make rebuild-check``, ``023_rebuild_check.txt``):
the final DEF and netlist of each level byte for byte against the digests in ``runs/release_1_3.sha256``, each GDS
with its dates set to zero against the same file, and each GDS by KLayout's ``LayoutDiff`` against run 021's build,
which we kept on this machine. All six files were equal. The ECO stages then gave DEF, netlists and GDS byte for
byte equal to those of our own checkout, on which the DRC draws below ran: the ECO writes its GDS with the dates at
zero for that reason.

.. code-block:: text

    PASS build/tl1_bank/final/tl1_bank.gds: equal to the released file (dates aside)
    PASS build/tl1_bank/final/tl1_bank.gds: equal to /var/cache/tl1/rel13build/tl1_bank/final/tl1_bank.gds by LayoutDiff
    PASS build/tl1_top/final/tl1_top.def: equal to the released file (byte for byte)
    rebuild check: 6 of 6 files equal to the release, 0 failures

What went unchecked
===================

- DRC is sampled: 36 of the top's 81 changed windows, all of them bank windows mapped into a copy, were not drawn
  at the top, and the undrawn base windows stay as run 022 named them.
- The scan_out-is-0 check of the patched testbench bites only at gate level, and the scan shift run checks
  ``scan_out`` at 0 only around the capture edges (README, Open items).
- ``make model`` and ``make formal-mutants-deep`` were not run again.
