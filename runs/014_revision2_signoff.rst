=================================================
014 revision 2 signed off from a clean checkout
=================================================

With revision 2's testbench written, its RTL and floorplan came back into the repository, and ``make signoff`` ran
once with ``SIGNOFF_RECORD=1`` on a clean clone of commit 543eabc with an empty ``build/``. It rebuilt both levels
to GDS, ran the full sign-off of the bank and then of the top, and every own check with its bad cases. All 15 steps
passed in 36 minutes on 15 cores, and both levels gave SIGNOFF PASS:

.. code-block:: text

    SIGNOFF PASS tl1_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: 15 passed, 0 failed

The top's goal ``bench_hit_behind_miss_cycles``, open since run 012 at 25 cycles, now reads 9 cycles, and its
pending row is gone. The layout is run 013's: the bank RTL, floorplan and flow are unchanged since then.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012 (revision 1)
     - run 014 (revision 2)
   * - hit behind another port's miss (goal at most 9)
     - 25 cycles
     - 9 cycles, over hits of ports 1 to 3 in every phase of miss work
   * - bank mutants, all and control
     - 28 of 30, 17 of 20
     - 93.3%, 100%
   * - top mutants, all and control
     - passed
     - 100%, 95%
   * - coverage, lines and branches, bank and top
     - 100%
     - 99.0% and 99.1%, 99.6% and 99.6%
   * - bank setup at SS, hold at FF (sign-off)
     - +52.4 ps, +6.6 ps
     - +21.2 ps, +7.0 ps
   * - top setup at SS, hold at FF (sign-off)
     - +39.9 ps, +11.8 ps
     - +75.2 ps, +11.7 ps
   * - flat setup at SS, hold at FF
     - +44.3 ps, +7.6 ps
     - +36.6 ps, +10.0 ps
   * - static drop, bank and top
     - 0.44%, 1.77%
     - 0.41%, 1.81%
   * - drop at the sensor pins, VDD and VSS
     - 0.75%, 0.77%
     - 0.70%, 0.77%
   * - SLVT share, bank, top, design
     - 0.2%, 6.1%, 3.3%
     - 0.3%, 7.7%, 4.1%
   * - scan chains
     - 22
     - 26 (599 or 600 flops a bank chain, 731 a spine chain)

The bank's worst FF hold paths are the same five in both modes:

.. code-block:: text

    mode func, corner FF: worst hold paths (sign-off's hold.rpt, first 5)
      Startpoint: scan_in[0] (input port clocked by clk) | Endpoint: u_data.resp_data[0]$_DFF_P_ | slack 0.0070 ns
      Startpoint: fill_data[39] (input port clocked by clk) | Endpoint: u_data.fill_q[39]$_DFF_P_ | slack 0.0096 ns
      Startpoint: fill_data[34] (input port clocked by clk) | Endpoint: u_data.fill_q[34]$_DFF_P_ | slack 0.0097 ns
      Startpoint: fill_data[110] (input port clocked by clk) | Endpoint: u_data.fill_q[110]$_DFF_P_ | slack 0.0098 ns
      Startpoint: fill_data[24] (input port clocked by clk) | Endpoint: u_data.fill_q[24]$_DFF_P_ | slack 0.0100 ns
    mode shift, corner FF: the same five paths and slacks

Each is an input with a minimum input delay of 0 ps straight into a register. In flat timing the spine's wire and
cells come before the pin, and the bank's worst FF hold there is +10.0 ps, inside the victim tags' scan chain.

After the run, flat timing was extended to report each port group's arrival at the bank pins against the split in
the bank's constraints. On this layout the spine reached the request inputs 594.6 ps, the fill inputs 618.3 ps and
``rst_n`` 518.6 ps after the bank's clock, against the 500 ps that the bank was closed to. Flat timing still passed,
because the late bits have short paths inside the bank, but the split did not hold. The top's constraints now check
the spine's side at the bank pins (run 015).

Sign-off drew 36 of the bank's 108 DRC windows and 130 of the top's 650. Five more draws of this bank layout ran afterwards (run 015).
