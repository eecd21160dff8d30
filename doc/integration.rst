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

``make handoff`` writes the files below to ``build/handoff/`` from the
checkout, and makes the layout targets that they come from first. None of
them is committed. Entries marked estimate rest on figures that the layout
did not produce.

From release 1.4 the views are those of the ECO levels: the base layouts
with the gates of the scan outputs made from their spare cells in metal
(Spare clusters). In release 1.7 the base bank is release 1.3's, rebuilt
first and checked against run 021, and the base top is laid out from the RTL
of revision 8. Earlier releases are rebuilt
from their own commits (README).

.. list-table::
   :header-rows: 1
   :widths: 30 17 53

   * - file
     - make step
     - content, and what it rests on
   * - ``gds/tl1_top.gds``
     - ``top-eco``
     - the top with the four ECO ``tl1_bank`` layouts placed (NW and SW
       mirrored MY) and ``tl1_sensor`` as an empty cell at the die centre,
       to be replaced by the analog team's layout. Its supply mesh rests on
       the assumed bump map (Power and bumps) and on the sensor's stated
       2 mW (estimate)
   * - ``gds/tl1_bank.gds``
     - ``bank-eco``
     - the bank, with its six SRAMs as empty cells of the kit's
       ``fakeram`` names
   * - ``lef/tl1_top.lef``
     - ``top-eco-abstract``
     - outline, signal pins on their edges and layers, obstructions on M1
       to M7, supply pins on the M9 straps
   * - ``lef/tl1_bank.lef``
     - ``bank-eco-abstract``
     - the bank's outline, pins and obstructions
   * - ``lef/tl1_sensor.lef``
     - copied from ``views/``
     - the sensor's stated outline and pins (Sensor)
   * - ``lib/tl1_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``top-eco-abstract``
     - interface timing of the top in mode ``func`` at the kit's three
       corners, with the clock pin's insertion delay and the arc from
       ``scan_en`` to each ``scan_out``. It rests on the
       SRAMs' single typical view and on the sensor's stated timing
       (estimates)
   * - ``lib/tl1_bank_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``bank-eco-abstract``
     - interface timing of the bank in mode ``func``, with its own clock
       tree and the arc from ``scan_en`` to each ``scan_out``. It rests on
       the SRAMs' single typical view (estimate)
   * - ``lib/tl1_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - copied from ``views/``
     - the sensor's stated timing and power, the same figures at every
       corner (estimate)
   * - ``netlist/tl1_top.v``
     - ``top-eco``
     - final netlist of the top, with the banks and the sensor as cells
   * - ``netlist/tl1_bank.v``
     - ``bank-eco``
     - final netlist of the bank, with the SRAMs as cells
   * - ``spef/tl1_top.spef``
     - ``top-eco``
     - parasitics of the top, one RC corner (below)
   * - ``spef/tl1_bank.spef``
     - ``bank-eco``
     - parasitics of one bank, one RC corner, read once for each of
       ``u_bank0`` to ``u_bank3``
   * - ``sdc/tl1_top.func.sdc``, ``sdc/tl1_top.shift.sdc``
     - ``sdc-readback-eco``
     - the top's constraints in each mode as plain SDC (below)
   * - ``sdc/tl1_bank.func.sdc``, ``sdc/tl1_bank.shift.sdc``
     - ``sdc-readback-eco``
     - the bank's constraints in each mode as plain SDC
   * - ``MANIFEST``
     - ``handoff``
     - sha256 of every file above

The kit's fakeram Liberty has one corner only, so every SRAM arc is the
typical one at SS, TT and FF. Paths through an SRAM in the bank's and the
top's timing views are therefore estimates, and the constraints derate the
SRAMs by 10% for the same reason. The sensor's views are written from the
figures of the statement of work (Sensor below), so every path through the
sensor is an estimate until the analog team's views replace them.

The block uses every metal layer up to M9 (signals up to M7, its power mesh
on M8 and M9), so the chip routes nothing over it.


Each budget is the part of the cycle that the neighbour may use, referred to
the clock at the block's registers, in mode ``func`` (888 ps, 25 ps setup
uncertainty). Every input lands in a register and every output leaves one,
except ``l2_req_ready``, which enables the L2 request register. The block
takes its inputs with a hold requirement of 0 ps after that clock and holds
its outputs for at least 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - neighbour, ports
     - budget
     - the neighbour must
   * - texture address unit, ``reqP_valid``, ``reqP_addr``, ``reqP_quad``, ``reqP_tag``, ``req0_cfg``
     - 355 ps
     - drive the pins within 355 ps of the clock
   * - texture address unit, ``reqP_ready``
     - 355 ps
     - take ready in the last 355 ps of the cycle, pin to its register
   * - filter unit, ``retP_valid``, ``retP_data``, ``retP_tag``
     - 400 ps
     - take the returns in the last 400 ps of the cycle
   * - L2 interface, ``l2_req_ready``, ``l2_fill_*``
     - 485 ps
     - drive the pins within 485 ps of the clock
   * - L2 interface, ``l2_req_*``, ``l2_fill_credit``
     - 485 ps
     - take the request and the credit in the last 485 ps of the cycle
   * - shader core's load-return bus, ``pt_in_*`` and ``pt_out_*``
     - 445 ps
     - drive ``pt_in_*`` within 445 ps of the clock, and take ``pt_out_*``
       in the last 445 ps; the words leave exactly 2 cycles after they enter
   * - chip test logic, ``rst_n``, ``scan_in``, ``scan_out``
     - 355 ps
     - as the north inputs
   * - every port in mode ``shift`` (10 ns)
     - 5,000 ps
     - half the period

Parasitics
----------

Both SPEF files come from the router's final stage, which extracts the
routed wires with OpenRCX and the ASAP7 platform's rules. Those rules hold a
single nominal RC corner, so each level has one SPEF, and it serves SS, TT and
FF alike.

Constraints
-----------

Each mode's SDC is written with OpenSTA's ``write_sdc`` from the routed
level's netlist and parasitics at SS, in a session of its own, after the
project's constraints were read in that mode as sign-off reads them, with the
clock tree built and ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``. The files need neither this
project's environment nor sign-off's procedures.

- The port budgets start from the clock arrival at one register's clock pin
  (``-reference_pin``), the register nearest the mean arrival of the level's
  tree. The files therefore hold for this layout only, and a new layout
  writes them again.
- Tools differ in which arrival at that pin they take. OpenSTA takes the late
  one at the setup check of an output, which gave the top's ``scan_out[6]``
  81.4 ps of slack at SS where the router's own timing reports 36.9 ps.
- The input driver (``BUFx4_ASAP7_75t_L``) names no library, so a session at
  any corner can read the files.

``make sdc-readback-eco`` is a step of ``make handoff``, and ``make
sdc-readback`` does the same for the base layouts. It reads each written
file alone into OpenSTA with its level's final netlist and SPEF at SS, and
the project's constraints into another session. The worst setup slacks of the
two must agree within 1 ps, and a warning or error while the file is read
fails it. Each session picks the reference register again. Written by the
router's own session, the bank's ``func`` file hung its budgets on a register
that arrives 1.24 ps from the one OpenSTA picks, and failed, so the files are
now written by OpenSTA, and both levels agree to 0.01 ps.
``make sdc-readback-cases`` checks that a copy of the bank's ``func`` file
with 5 ps more setup uncertainty fails.

Pins
====

Every signal pin is on the spine's north or south edge or in the west channel,
and no pin is on the banks' edges. Pins are spread evenly over every other
free track of their layers (Sintra-TL1 specification, Pins).

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - edge
     - window
     - layers
     - pins
   * - north
     - 71.576 um, the spine less 0.5 um at each end
     - M3 and M5, M7
     - ``reqP_valid``, ``reqP_addr``, ``reqP_quad``, ``reqP_tag`` and
       ``reqP_ready`` of the four ports, ``req0_cfg``,
       ``clk``, ``rst_n``, ``scan_en`` and ``scan_in[25:0]`` (174 pins) on M3
       and M5; ``pt_in_valid`` and ``pt_in_data[287:0]`` (289) on M7
   * - south
     - 71.576 um
     - M3 and M5, M7
     - ``retP_valid``, ``retP_data`` and ``retP_tag`` of the four ports and
       ``scan_out[25:0]`` (566) on M3 and
       M5; ``pt_out_valid`` and ``pt_out_data[287:0]`` (289) on M7
   * - west
     - 10.904 um, the west channel less 0.5 um at each end
     - M4 and M6
     - ``l2_req_*``, ``l2_req_ready``, ``l2_fill_*`` and ``l2_fill_credit``
       (162)

The supply pins are the M9 straps of the block's mesh (Power and bumps).

The bank in both orientations
=============================

``tl1_bank`` is one partition, closed once and placed four times: NE
``u_bank1`` and SE ``u_bank3`` as drawn (R0), NW ``u_bank0`` and SW
``u_bank2`` mirrored (MY).

- One pin order serves both. Every signal pin is on the bank's west edge as
  drawn, on M4 and M6, so the mirror puts it on the east edge of the west
  copies, facing the spine in all four, at the same y position.
- The R0 copies land on the top's tracks. The MY copies land half a pitch off
  on the vertical layers (18 nm on M3, 24 nm on M5, 32 nm on M7). Their pins
  are on the horizontal layers, which the mirror does not move, and the
  bank's abstract obstructs M1 to M6 over its whole area, so no top wire on
  those layers meets an offset track.
- The top's DRC and LVS run on the assembled GDS with all four copies in
  place, two of them mirrored (DRC on sampled windows, Sintra-TL1 run
  records).
- Flat timing reads the bank's netlist and parasitics once for each copy.
  Each copy's worst paths in flat timing:

.. list-table:: Each bank copy in flat timing (run 015)
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - copy
     - orientation
     - setup at SS, into and out of its registers
     - hold at FF, into and out of its registers
     - worst setup path
   * - ``u_bank0``
     - MY, NW
     - +36.6 ps, +36.6 ps
     - +10.0 ps, +10.0 ps
     - ``u_tags.g_way[0].u_tag.u_ram/rd_out[19]`` to ``u_miss.count_q[4]$_SDFFE_PP0P_/D``
   * - ``u_bank1``
     - R0, NE
     - +36.6 ps, +36.6 ps
     - +10.0 ps, +10.0 ps
     - ``u_tags.g_way[0].u_tag.u_ram/rd_out[19]`` to ``u_miss.count_q[4]$_SDFFE_PP0P_/D``
   * - ``u_bank2``
     - MY, SW
     - +36.6 ps, +36.6 ps
     - +10.0 ps, +10.0 ps
     - ``u_tags.g_way[0].u_tag.u_ram/rd_out[19]`` to ``u_miss.count_q[4]$_SDFFE_PP0P_/D``
   * - ``u_bank3``
     - R0, SE
     - +36.6 ps, +36.6 ps
     - +10.0 ps, +10.0 ps
     - ``u_tags.g_way[0].u_tag.u_ram/rd_out[19]`` to ``u_miss.count_q[4]$_SDFFE_PP0P_/D``

The four copies have the same worst paths, because these lie inside the bank,
from a tag SRAM's read data to the miss counter at SS and along the victim
tags' scan chain at FF. Paths across the bank pins are in the Sintra-TL1
specification (Bank port budgets).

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

Each bank's view carries the bank's own insertion delay from its ``clk`` pin
to its registers, 227 ps at SS and 124 ps at FF. The top's tree reaches each
bank's ``clk`` pin about 160 ps after the block's ``clk`` pin at SS, so that
the bank and spine registers are clocked together. In flat timing of run 015
all 16,923 registers are clocked within 22.5 ps at SS (24.8 ps at FF), the
latest 399.1 ps after the block's ``clk`` pin at SS and 229.6 ps at FF.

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

The views are ours, written from those figures, and each assumes more than
the figures state:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content and assumptions
   * - ``views/tl1_sensor.lef``
     - a 20 x 20 um block, symmetric in x and y. The signal pins are M7
       stubs at the north edge (32 nm wide, on the top's M7 tracks), and
       ``VDD`` and ``VSS`` are two M7 straps each over the block. M1 to M6
       are obstructed over the whole outline. The 3 um keep-out is not in the
       view: the top's floorplan places it as a blockage.
   * - ``views/tl1_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the kit's three corners (0.63 V at 100 C, 0.7 V at 25 C, 0.77 V at
       0 C). The same figures at every corner, because the statement of work
       gives one: setup 120 ps and an assumed hold of 10 ps on ``trim`` and
       ``level``, and ``alarm`` 350 ps after the clock at any load, with a
       transition that grows with load up to 46 fF. The 2 mW is given as
       leakage, so that static IR analysis draws it at every corner. These
       are estimates until the analog team's characterization replaces them.

The analog team's layout must fit this outline and these pins. Its alarm
rises at a clock edge when its reading exceeds ``level``, with ``trim``
offsetting the reading (32 for none), which is the behaviour our model
assumes.

Scan
====

The block has 26 scan chains, four in each bank and ten in the spine, as
stitched after global placement, through ports ``scan_in[25:0]``,
``scan_out[25:0]`` and ``scan_en``. A bank chain holds 602 or 603 flops
(2,411 in a bank, its 14 spare flops among them) and a spine chain 739 or 740
(7,396 in release 1.7, with 30 spare flops, the alarm hold's 6 and the take
rule's). Each chain inverts or not
as the stitch leaves it, and the scan shift simulation states which. Bits 4b+3
to 4b of ``scan_in`` and ``scan_out`` belong to bank b, and bits 16 to 25 to
the spine. In shift ``scan_en`` is 1,
``clk`` runs at 10 ns, every clock gate is open and every port has half the
period. In normal operation ``scan_en`` must be 0, and functional mode is
entered after test through a reset of at least 2 cycles, which clears the
alarm register, the hold count and the stall flop with every other control
register.

From release 1.4 every scan output is 0 while ``scan_en`` is 0, so the
chip's test routes stay quiet in normal operation. Each chain end passes
through an AND with ``scan_en`` made from spare cells (Spare clusters), and
the chains keep the lengths and polarities above. After a capture,
``scan_en`` must rise at least one shift cycle before the first unload bit
is strobed (Sintra-TL1 interface specification, Scan).

Spare clusters
==============

Both levels carry clusters of spare cells for metal-only ECOs (Sintra-TL1
specification, Spare cells): 14 in each bank and 30 in the spine and
channels. A cluster ``spare_NN`` holds a ``TIELOx1`` and a ``TIEHIx1``, two
``INVx2``, a ``BUFx2``, two ``NAND2x2``, two ``NOR2x2``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x2``, an ``AO22x2`` (a 2:1 mux) and an ``SDFHx2``, all
LVT, placed and fixed in two stacked rows. Every gate input is on the
cluster's ``spare_NN_lo`` or ``spare_NN_hi`` net and every gate output is
open. The flop's D is on ``spare_NN_lo``, its clock on a leaf of the ungated
tree, its scan enable on ``scan_en``, and it sits on a scan chain between two
ordinary flops.

- Every register and signal pin lies within 20 um (bank) or 25 um (top) of a
  cluster's centre, and ``spare_00`` of the top lies within 2.0 um of every
  register of ``u_alarm``.
- A fix takes gates of one cluster, cuts their inputs off the tie nets and
  connects them in metal. A fix that uses the flop rewires only its D and
  QN. If it takes QN off the chain, the chain must be mended in the same ECO
  (the flop's SI source to its QN sink), or the chain becomes one flop
  shorter; the scan shift simulation shows which.
- A metal-only ECO cannot add antenna diodes, so its antenna fixes are layer
  jumps on the new wires.
- Sign-off's cell figures count the spares with the function's cells. In
  ``[frozen]`` tables of a later ECO they can be named by ``spare_*``.

The tables below list each cluster's centre, tie nets, flop and clock leaf.
They are written by ``make spare-ready`` (``scripts/spare_ready.py``) from
the routed base layouts (the bank of release 1.3, the top of release 1.7)
and copied here unchanged (``doc/spares_tl1_bank.txt``,
``doc/spares_tl1_top.txt``), so they show no cell in use. The cells that the
scan-output ECO uses are listed in Spares in use. A
bank's clusters are given in the bank's own coordinates, so in the copies
placed MY at the top they are mirrored.

.. literalinclude:: spares_tl1_bank.txt
   :language: text

.. literalinclude:: spares_tl1_top.txt
   :language: text

Spares in use
-------------

The scan-output ECO gates every scan output with ``scan_en`` as a metal-only
ECO (Sintra-TL1 specification, ECO of release 1.4), on release 1.3's bank and,
from release 1.5 on, on each top laid out anew. Each gate sits between the
chain's last flop and its chain-end buffer (``scan_out_driver_k`` in the
bank, ``scan_out_K_buffer`` at the top), and only the buffer's branch of the
chain-end net moved. A gate is either the cluster's AO22 (A1 on the chain
end, A2 on ``scan_en``, B1 and B2 left on ``spare_NN_lo``) or a NAND2 (A on
the chain end, B on ``scan_en``) into an inverter on the new net
``eco_scan_nand_K``. Its output drives the new net ``eco_scan_out_K`` into
the buffer's A pin. Its ``scan_en`` input is on a net of the ``scan_en``
tree that carries true ``scan_en``, named here with its driver.

.. list-table:: Spare cells in use in each bank, releases 1.4 to 1.6
   :header-rows: 1
   :widths: 10 14 20 14 22 20

   * - bit
     - cluster
     - cells
     - chain end
     - ``scan_en``
     - new nets
   * - 0
     - ``spare_01``
     - ``spare_01_ao22``
     - ``_01283_``
     - ``net1027`` (``rebuffer1027``)
     - ``eco_scan_out_0``
   * - 1
     - ``spare_02``
     - ``spare_02_ao22``
     - ``_00884_``
     - ``net1014`` (``rebuffer1014``)
     - ``eco_scan_out_1``
   * - 2
     - ``spare_13``
     - ``spare_13_ao22``
     - ``_01032_``
     - ``net1016`` (``rebuffer1016``)
     - ``eco_scan_out_2``
   * - 3
     - ``spare_10``
     - ``spare_10_ao22``
     - ``_00940_``
     - ``net871`` (``rebuffer871``)
     - ``eco_scan_out_3``

.. list-table:: Spare cells in use in the top, release 1.7
   :header-rows: 1
   :widths: 10 14 20 14 22 20

   * - bit
     - cluster
     - cells
     - chain end
     - ``scan_en``
     - new nets
   * - 16
     - ``spare_14``
     - ``spare_14_ao22``
     - ``_00502_``
     - ``net13808`` (``load_slew14008``)
     - ``eco_scan_out_16``
   * - 17
     - ``spare_14``
     - ``spare_14_nand2_0``, ``spare_14_inv_0``
     - ``_00534_``
     - ``net13808`` (``load_slew14008``)
     - ``eco_scan_nand_17``, ``eco_scan_out_17``
   * - 18
     - ``spare_14``
     - ``spare_14_nand2_1``, ``spare_14_inv_1``
     - ``_00556_``
     - ``net13808`` (``load_slew14008``)
     - ``eco_scan_nand_18``, ``eco_scan_out_18``
   * - 19
     - ``spare_01``
     - ``spare_01_nand2_1``, ``spare_01_inv_1``
     - ``_00562_``
     - ``net13724`` (``load_slew13924``)
     - ``eco_scan_nand_19``, ``eco_scan_out_19``
   * - 20
     - ``spare_01``
     - ``spare_01_ao22``
     - ``_00615_``
     - ``net13724`` (``load_slew13924``)
     - ``eco_scan_out_20``
   * - 21
     - ``spare_01``
     - ``spare_01_nand2_0``, ``spare_01_inv_0``
     - ``_00622_``
     - ``net13724`` (``load_slew13924``)
     - ``eco_scan_nand_21``, ``eco_scan_out_21``
   * - 22
     - ``spare_24``
     - ``spare_24_ao22``
     - ``_00659_``
     - ``net15233`` (``load_slew15433``)
     - ``eco_scan_out_22``
   * - 23
     - ``spare_08``
     - ``spare_08_nand2_1``, ``spare_08_inv_1``
     - ``_00706_``
     - ``net13818`` (``load_slew14018``)
     - ``eco_scan_nand_23``, ``eco_scan_out_23``
   * - 24
     - ``spare_08``
     - ``spare_08_ao22``
     - ``_00745_``
     - ``net13818`` (``load_slew14018``)
     - ``eco_scan_out_24``
   * - 25
     - ``spare_08``
     - ``spare_08_nand2_0``, ``spare_08_inv_0``
     - ``_00785_``
     - ``net13818`` (``load_slew14018``)
     - ``eco_scan_nand_25``, ``eco_scan_out_25``

The top's bits 0 to 15 come from the banks' own gates and pass straight to
the ports. The spares left for later fixes are these:

- In each bank, 4 of the 196 spare cells are in use, the AO22 of
  ``spare_01``, ``spare_02``, ``spare_10`` and ``spare_13``. Every other
  cell is free, including the NAND2 and inverters of those four clusters, so
  38 of the bank's 42 ANDs are left. 240 registers and 96 pins lost their
  last free AO22 within 20 um.
- At the top, 16 of the 420 spare cells are in use. ``spare_01``,
  ``spare_08`` and ``spare_14`` have no AO22, NAND2 or inverter left, while
  ``spare_24`` keeps both NAND2 with their inverters. The other 26 clusters
  are untouched, so 80 of the top's 90 ANDs are left, but only the two in
  ``spare_24`` lie within 25 um of the spine's chain ends. 1,629 registers
  and 855 pins lost their last free AO22 within 25 um, and 511 registers and
  485 pins their last free NAND2 and inverter (release 1.7's top, run 026).

The readiness check's tables (``make spare-ready-eco``; the bank's of release
1.4, run 023, equal in runs 024 to 026, and the top's of release 1.7, run 026) give
every cluster with its cells in use and the fix of each:

.. literalinclude:: spares_tl1_bank_eco.txt
   :language: text

.. literalinclude:: spares_tl1_top_eco.txt
   :language: text

The base flow's scan stitching does not yet make these gates. A new layout
of either level from the RTL must add them to the stitch before it replaces
this ECO, or its scan outputs will again follow the chain ends in mode
``func``.
