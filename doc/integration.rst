============================
Sintra-TL1 integration notes
============================

Each shader core gets one ``tl1_top``, a hard block of 252.288 x 243.54 um in
ASAP7 with one clock at 888 ps. Its request pins and the pass-through input
are on the north edge of the spine, its returns, the pass-through output and
the scan outputs on the south edge, and the L2 pins on the west edge in the
channel between the west banks (Sintra-TL1 specification, Floorplan). The
ports and protocols are in the Sintra-TL1 interface specification.

Views
=====

The Makefile builds every view from the checkout, and none of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - ``tl1_top`` with the four ``tl1_bank`` layouts merged and the sensor
       as an empty ``tl1_sensor`` cell (outline and pins) at the die centre,
       to be replaced by the analog team's layout
   * - LEF
     - abstract of ``tl1_top``: outline, signal pins on their edges and
       layers, obstructions on M1 to M7, supply pins on the M9 straps
   * - Liberty SS, TT, FF
     - interface timing of ``tl1_top`` in mode ``func`` at the kit's three
       corners, with the clock pin's insertion delay
   * - netlist
     - final Verilog netlists of ``tl1_top`` and ``tl1_bank``, with the
       sensor as a black box
   * - SPEF
     - extracted parasitics of ``tl1_top`` and ``tl1_bank``
   * - SDC
     - ``constraints/tl1_top.sdc``, modes ``func`` and ``shift``, with the
       port budgets
   * - sensor views
     - ``views/tl1_sensor.lef`` and ``views/tl1_sensor_ss.lib``,
       ``_tt.lib`` and ``_ff.lib``

The block uses every metal layer up to M9 (signals up to M7, its power mesh
on M8 and M9), so the chip routes nothing over it.

Power and bumps
===============

The IR figures rest on a bump map that the chip team owns, and we assume:

- each rail's bumps on a 50 um grid over the block, 25 bumps per rail,
- the grid placed so that one VSS bump lies 6.25 um south-west and one VDD
  bump 6.25 um north-east of the sensor's centre (125.776, 121.744 um from the
  block's origin),
- square pads of 10 um over the M9 straps.

The block's M8 and M9 mesh alternates VSS and VDD straps 2 um wide about
4.167 um apart, so each rail repeats every 8.333 um and a bump lands on every
sixth strap of its rail. Each bump is modelled as five power sources spread
over its pad along the M9 strap of its net. The block holds 2.0% static drop
at the top and 0.5% inside each bank, 2.5% per rail in all, and 1.0% at the
sensor pins. A coarser map, larger pads that would touch (the VSS and VDD
bumps stand 12.5 um apart in x and y, so a square pad must stay within
10.5 um), or a map without the two bumps over the sensor, needs the IR
analysis run again before these figures hold. M7 power straps cross the
sensor's footprint, which only M1 to M6 must keep clear of.

Clock
=====

``clk`` enters at one pin on the north edge of the spine, and the block's tree
runs from there down the spine to a centre tap that feeds the banks and the
spine's clusters. The Liberty view carries the insertion delay from that pin,
and the chip's tree is balanced against it. There is no other clock and no
clock-domain crossing. Scan shift runs the same pin at 10 ns.

Reset
=====

- ``rst_n`` is synchronous and active low, and must be low for at least 2
  cycles.
- The block registers ``rst_n`` at the pin and once more in each region, so
  its logic enters and leaves reset two edges after the pin. Only
  ``reqP_ready`` and ``l2_fill_credit`` fall one cycle earlier. The texture
  address unit, the filter unit and the L2 interface should take ``rst_n``
  through two register stages too, so that both ends of every port drop their
  traffic at the same edge. A partner that takes ``rst_n`` straight from the
  pin needs it low for at least 3 cycles, because the block's returns and L2
  requests run on into the third cycle of the reset (Sintra-TL1 interface
  specification, Reset).
- The L2 must be reset with the block. It drops every request it has taken
  and not answered, and it starts with 8 credits.
- The pass-through bus is not reset and runs through the reset.
- After reset the victim buffer is on, the conflict threshold is 8, the sensor
  trim is 32 and the alarm level is 63, at which the alarm never acts. The
  chip's start-up sequence sets trim and level by configuration packets on
  port 0.

Sensor
======

The sensor is the analog team's, and the block carries it as the black box
``tl1_sensor`` (instance ``u_sensor``) at the die centre. We wrote its views
from these figures:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - figure
   * - size
     - 20 x 20 um
   * - pins
     - ``clk``, ``trim[5:0]``, ``level[5:0]`` and ``alarm``, with ``VDD``
       and ``VSS`` on M7
   * - clock
     - the core clock
   * - input setup
     - 120 ps before the clock pin
   * - ``alarm`` valid
     - 350 ps after the clock pin
   * - supply
     - 2 mW from the core VDD and VSS through its M7 pins
   * - keep-out
     - 3 um of no cells around it, and no wiring on M1 to M6 over it
   * - static drop at its pins
     - at most 1.0%
   * - alarm response
     - no new request reaches any bank from the second edge after the alarm
       rises

The analog team's layout must fit this outline and these pins. Its alarm
rises at a clock edge when its reading exceeds ``level``, with ``trim``
offsetting the reading (32 for none), which is the behaviour our model
assumes.

Scan
====

The block has 26 scan chains, four in each bank and ten in the spine, as
stitched after global placement. Bits 4b+3 to 4b of ``scan_in`` and
``scan_out`` belong to bank b, and bits 16 to 25 to the spine. In shift ``scan_en`` is 1,
``clk`` runs at 10 ns, every clock gate is open and every port has half the
period. In normal operation ``scan_en`` must be 0.
