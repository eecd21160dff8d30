================================================
010 top routed, layout sign-off and flat timing
================================================

With the spine at 40 x 1.728 um (run 009) the top was placed, given its clock tree, routed and streamed to GDS with
the bank's GDS merged in, in 3 minutes on eight threads. Global routing finished without overflow, and detailed
routing reached zero violations in its fourth pass.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - note
   * - placement (ideal clock)
     - -86.9 ps
     - -
     - ``scan_en`` into the banks, which sign-off holds constant
   * - clock tree and repair
     - +33.0 ps
     - +15.0 ps (FF)
     - bank clock pins at 171 ps, spine registers at 373 ps mean (SS)
   * - routed, extracted
     - +40.4 ps
     - +13.1 ps (FF)
     - 4,207 hold buffers, 0 router violations

Sign-off of the layout (every layout and timing check, without the function checks and DRC) passed all but ir:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.2767 % (at most 2), 36.9 mV at u_bank3 (200.448, 58.206)
            fail drop/VSS: 5.2966 % (at most 2), 37.1 mV at u_bank1 (200.448, 182.046)

The solver reports each bank at the centre of its M6 straps, where it draws the bank's share of current. The
resistances that sign-off uses are 0.38 ohm a square on M6 and 0.401 on M7 to M9, with 6.3 to 8.2 ohm a cut on
V6 to V9, so the 1.6 um M8 and M9 straps every 25 um and the M7 straps every 10.8 um were far too thin for
199 mW. The segment currents show about 11 mV lost along the 0.288 um M6 straps between the bank's centre and
the nearest M7 via. Run 011 changes the grid.

Flat timing across both levels (the routed top with the routed bank in all four places, sign-off's SPEF of each
level, ``make flat-timing``) passed in both modes at both corners:

.. code-block:: text

    PASS all max: 44.6 ps, u_port_in0.head_bank_q[3]$_DFFE_PP_/QN -> u_bank3/u_miss.queue1[6]$_DFFE_PP_/D
    PASS sensor_alarm max: 425.9 ps, u_sensor/alarm -> u_alarm.alarm_q$_SDFF_PP0_/D
    PASS pass_out max: 76.5 ps, u_passthru.g_segment[0].stage2_q[10]$_DFF_P_/QN -> pt_out_data[10]
    PASS all min: 7.6 ps, u_bank0/u_data.resp_data[82]$_DFF_P_/QN -> u_bank0/u_conflict.count_q[166]$_SDFFE_PP0P_/SI
    clock all: 14999 registers, arrival 341.3 to 369.8 ps, mean 355.9 ps, spread 28.4 ps   (func, SS)
    clock all: 14999 registers, arrival 194.9 to 209.8 ps, mean 202.7 ps, spread 14.9 ps   (func, FF)

The closest hold end is inside a bank on a shift path, 1 ps better than the bank's own run gave. The bank's
registers sit 16 ps earlier than the spine's at SS, because the views carry the tree of a bank driven by an ideal
clock pin.

The scan shift passed all 22 chains of the routed top (12 bank chains of 644 flops, ten spine chains of 724 or
725), the reset from X left no control output unknown, and the alarm stalled new requests in 2 cycles on the
routed netlist. SLVT is 4.7% of the top's cells and 2.6% over the whole design; the sensor keep-out and its M1 to
M6 clearance hold.
