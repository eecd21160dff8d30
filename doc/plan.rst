========================
Sintra-TL1 specification
========================

Sintra-TL1 is the texture L1 cache of one GPU shader core. Four request ports
from the texture address unit read 128-bit quads of 64-byte lines (one 4x4
RGBA8 tile each). Four banks hold the lines, misses go to the L2 over a
valid/ready request port and come back as credit-based fill beats, and each
port gets its data back in its own request order on a return port to the
filter unit. A 288-bit load-return bus of the shader core passes through the
block, and a thermal and droop sensor from the analog team sits at its centre.
The block is built in ASAP7 at 1.125 GHz, RTL to GDS (Sintra-TL1 statement of
work, Scope).

Physically the block is one hardened partition, ``tl1_bank``, placed four
times, and a top, ``tl1_top``, whose own logic lies in a vertical strip
between the banks. We call that strip the spine. Ports, protocols, the
configuration registers and the outcome of every collision between requests
are given in the Sintra-TL1 interface specification.

Clock and budgets
=================

There is one clock, ``clk``, and one synchronous active-low reset, ``rst_n``.
The target of 1.125 GHz is a period of 888.9 ps, which we round down to
888 ps so that the constraint is never easier than the target. Mode ``func``
runs at 888 ps and mode ``shift`` (``scan_en`` = 1) at 10 ns. Setup
uncertainty is 25 ps, hold uncertainty 8 ps, and timing derates are 5%.
Setup is closed at SS (0.63 V, 100 C) and hold also at FF (Sintra-TL1
statement of work, Targets).

Every top input lands in a flip-flop and every top output comes from one, so
each port budget is a single segment between a pin and a register. The one
exception is ``l2_req_ready``, which drives the load enable of the L2 request
register directly. A registered ready would show an accepted request a second
time and the L2 would fetch the line twice.

.. list-table:: Port budgets in mode ``func`` (the time left inside is 888 ps less the outside budget and 25 ps)
   :header-rows: 1
   :widths: 34 14 52

   * - path
     - outside
     - left inside
   * - north inputs to the skid registers
     - 355 ps
     - 508 ps, less the register's setup
   * - ``reqP_ready`` register to pin
     - 355 ps
     - 508 ps, for clock-to-output and wire
   * - return registers to the south pins
     - 400 ps
     - 463 ps, for clock-to-output and wire
   * - west inputs to their registers
     - 485 ps
     - 378 ps
   * - ``l2_req_ready`` to the request register's enable
     - 485 ps
     - 378 ps, through the enable of 29 flops and the pending-flag clear
   * - L2 request register to the west pins
     - 485 ps
     - 378 ps
   * - pass-through pins to and from the two stages
     - 445 ps
     - 418 ps
   * - ``rst_n``, ``scan_en`` and ``scan_in`` to their registers
     - 355 ps
     - 508 ps
   * - every port in mode ``shift``
     - 5,000 ps
     - 4,975 ps

The clock tree is balanced, so every register sees about the same insertion
delay. That delay adds to the margin of every input segment and comes off
every output segment. The south returns, with 463 ps, are the tightest
outputs, and ``l2_req_ready`` is the tightest input because it fans out to a
whole register's enable.

Inside the block, the paths that set the pipeline are these. The SRAM figures
come from the kit's abstract SRAM Liberty, which has the same numbers at every
corner, so they are estimates.

.. list-table:: Internal budgets
   :header-rows: 1
   :widths: 46 54

   * - path
     - budget
   * - bank input register S1 to the SRAM address pins (mode-bit lookup, hash, index select)
     - 888 - 50 (SRAM setup) - 25 = 813 ps, including clock-to-output (estimate)
   * - SRAM read data to the bank output register (tag compare, way select)
     - 888 - 218 (SRAM read) - 25 = 645 ps, less setup (estimate)
   * - sensor ``alarm`` to the alarm register
     - 888 - 350 - 25 = 513 ps, less setup
   * - configuration registers to the sensor's ``trim`` and ``level`` pins
     - 888 - 120 - 25 = 743 ps
   * - SRAM hold at FF
     - 50 ps (SRAM) + 8 ps uncertainty (estimate, see Hold buffers)

Units
=====

Spine
-----

The spine is planned at about 13,000 cells. Its flops and multiplexers alone
come to about 15,000 (Design review of the implementation plan, DR12), so the
first synthesis sets the figure. It contains:

- ``tl1_port_in``, one per port, is a two-entry skid buffer holding
  {addr, quad, tag, cfg}. Its ready output is a flop that is 1 when an entry
  is free at the start of the cycle. The head is offered to the request
  crossbar, or to ``tl1_cfg`` when it is a configuration packet (port 0 only).
- ``tl1_req_xbar`` has one round-robin arbiter per bank over the ports whose
  head addresses that bank. A head is dispatched when it is a read, its port
  has fewer than 8 reads outstanding, the bank's ``req_ready`` is 1, neither
  the alarm stall nor a configuration drain holds dispatch, and the bank's
  arbiter grants it. After a grant to port p the next priority order starts
  at p+1, and after reset at port 0. The request carries its port and reorder
  slot to the bank, and the slot records the tag and the bank number.
- ``tl1_ret_xbar`` holds an 8-entry reorder buffer per port. A slot is
  allocated at dispatch (slots 0 to 7 in turn), written at edge 5 by the bank
  chosen at dispatch when that bank's ``resp_valid`` is 1 with a matching port
  and slot, and drained in slot order into the port's return register, one
  return per port per cycle. Each entry's data register is clock-gated by its
  write enable through ``tl1_clock_gate``.
- ``tl1_l2_arb`` turns each bank's miss pulse into a pending flag with its
  address and loads the L2 request register from the pending banks in
  round-robin order (after bank b, start at b+1) whenever the register is
  empty or ``l2_req_ready`` is 1. Fill beats land in an input register and then
  in an 8-entry FIFO, one entry a beat. The FIFO head is offered to the bank
  named by its id (``fill_valid`` to that bank only, data to all four), pops
  when that bank's ``fill_ready`` is 1, and each pop sends a registered
  one-cycle ``l2_fill_credit`` pulse.
- ``tl1_cfg`` consumes configuration packets from the head of port 0, applies
  them at once or after a drain, and drives the configuration of the banks and
  the sensor (Sintra-TL1 interface specification, Configuration).
- ``tl1_alarm`` registers the sensor's alarm next to the sensor and drives the
  dispatch stall. It contains the assertion of the 2-cycle stall.
- ``tl1_passthru`` holds the two stages of the pass-through bus. Stage 1 data
  is loaded when ``pt_in_valid`` is 1 and stage 2 data when stage 1's valid is
  1, both through clock gates. The two valid flops have no enable and no
  reset.
- ``tl1_sensor`` is the black box of the sensor (``u_sensor``). Its RTL file
  declares the ports only.

Bank
----

Each bank holds about 22,000 cells (estimate) and six SRAMs:

- ``tl1_bank_index`` reads the set's mode bit, forms the XOR hash and selects
  the index in time for the SRAM address pins.
- ``tl1_bank_tags`` holds the two tag SRAMs, the valid and LRU bits in flops,
  and the tag compare with its parity check.
- ``tl1_bank_data`` holds the two data SRAMs, the way select and the bank's
  output register (data, port and slot).
- ``tl1_bank_victim`` holds the victim tags and valid bits in flops, the
  compare, the round-robin replacement pointer and the two victim data SRAMs.
- ``tl1_bank_conflict`` holds a 4-bit saturating counter and a mode bit for
  each of the 64 normal indices.
- ``tl1_bank_miss`` is the sequencer for misses, fills, evictions, swaps and
  set moves, and owns the replay queue.

The wrappers ``tl1_sram_256x128``, ``tl1_sram_64x28`` and ``tl1_sram_128x64``
hold the kit macros, and ``tl1_clock_gate`` holds the kit's ICG cell with its
test enable tied to ``scan_en``. There are no synchronizers because there is
one clock.

Addressing and memories
=======================

The bank is ``addr[1:0]``. The normal index n is ``addr[7:2]`` (64 sets), and
the alternate index is ``addr[7:2] ^ addr[13:8]``, used while the set's mode
bit ``mode[n]`` is 1. A tag word holds the full line address and two even
parity bits, {p1, p0, addr[25:0]} with p0 = ^addr[12:0] and p1 = ^addr[25:13].
Because the whole address is stored, a line is found under either mapping and
never matches another line's request. A way whose tag fails parity is a miss
for that way.

.. list-table:: Memories of one bank
   :header-rows: 1
   :widths: 20 18 12 50

   * - wrapper
     - macro
     - rows x bits
     - use
   * - ``tl1_sram_256x128``
     - ``fakeram_256x128``
     - 256 x 128
     - data, one per way, row {index, quad}
   * - ``tl1_sram_64x28``
     - ``fakeram7_64x28``
     - 64 x 28
     - tags, one per way, row = index
   * - ``tl1_sram_128x64``
     - ``fakeram7_128x64``
     - 128 x 64
     - victim data, two side by side for 128 bits, row {entry[4:0], beat[1:0]}

The macros are single-port. With ``ce`` = 1 at a rising edge, a write
overwrites the row and leaves the read output as it was, and a read shows the
row 218 ps after that edge. With ``ce`` = 0 nothing changes and the output
holds. We use our own behavioural models of all three in simulation, because
the platform's model of ``fakeram_256x128`` ORs a write into the old row and
drives X when idle. The model of the 64x28 macro XORs
``tl1_sim_pkg::tag_flip_mask`` into every word it writes, which is how the
testbench injects tag errors.

``VICTIM_ENTRIES`` is a parameter of ``tl1_bank`` from 8 to 32, default 16. It
is set after the first synthesis to come nearest the planned cell count and
then stays at its default, and the top overrides no parameter. Four banks of
six SRAMs and the sensor make the block's 25 macros.

Hit pipeline
============

Edges are counted from a request at the north pins in cycle 0, so cycle t
ends at edge t+1.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - register loaded
     - place
   * - 1
     - north skid register (``tl1_port_in``)
     - spine, north
   * - 2
     - dispatch through the request crossbar into the bank input register S1
     - bank, at its pins
   * - 3
     - SRAM addresses of all four SRAMs of the set, after the mode-bit lookup,
       hash and index select of cycle 2, and the victim match vector,
       compared in cycle 2, into S2
     - bank
   * - 4
     - tag compare (valid bits read from flops in cycle 3), way select, bank
       output register ``resp_*``
     - bank, at its pins
   * - 5
     - reorder buffer entry
     - spine
   * - 6
     - return register ``retP_*``
     - spine, south

A hit presented in cycle 0 is on ``retP_*`` in cycle 6. The two tag SRAMs and
the two data SRAMs of the set are read in parallel, the data SRAMs at row
{index, quad}. We add no wire stages. The three cycles between 6 and the
9-cycle target are what contention may use, and a four-way conflict on one
bank takes exactly those three.

Misses, fills and the victim buffer
===================================

A bank works in order and has one miss at a time.

Replay
------

A request in S2 during cycle 3 that hits in neither way is a miss. At edge 4
the bank records the miss and moves three requests into its 3-entry replay
queue, oldest first: the missing request, the request in S1, and the request
that arrives at that edge (from the pins, or from the replay queue during a
replay). S1 and S2 are then empty and ``req_ready`` is 0. When the miss work
is done the queue is replayed through S1, one request a cycle.
``req_ready`` returns to 1 in the cycle in which the last held request enters
S1, so a new request can arrive in the next cycle. A replayed request that
misses again starts the same sequence.

The younger requests are held and replayed because they read the mode bits,
valid bits and LRU bits before the miss work changed them.

Hits and replacement
--------------------

Way w hits when ``valid[w][idx]`` is set, the stored address equals the
request's and the parity is good. Both ways never hit at once. A hit sets
``lru[idx]`` to the other way, so ``lru`` names the way to replace next.

The way to replace on a miss is the first invalid way (way 0 before way 1),
else the first way with bad parity, else ``lru[idx]``. Its line moves to the
victim buffer only if it is valid, has good parity and the victim buffer is
enabled. Otherwise it is dropped. A line with bad parity is never moved,
because its address cannot be trusted.

Victim buffer
-------------

The victim buffer has ``VICTIM_ENTRIES`` entries, fully associative, with the
26-bit address and a valid bit per entry in flops and the data in the two
128x64 SRAMs. New evictions take the entry named by a round-robin pointer,
which advances after each use and wraps at ``VICTIM_ENTRIES``. A line is
never in a way and in the victim buffer at once, and at most one entry
matches any address.

Miss work
---------

The state at edge 4 decides which of three kinds of miss work runs.

1. Set move. The request hit in the victim buffer, the buffer is enabled,
   ``mode[n]`` is 0 and ``counter[n]`` + 1 > threshold. The bank clears both
   valid bits of set idx, sets ``mode[n]``, clears ``counter[n]`` and moves
   no data. The replayed request then looks up at the alternate index, misses
   there, hits in the victim buffer and swaps. The other lines of the old set
   are dropped, which costs only refetches in a read-only cache.
2. Swap. The request hit victim entry e in any other case. For beats k = 0 to
   3 the bank reads the way's row {idx, k} and the victim rows {e, k} in one
   cycle and writes both in the next, crossed over, so the swap takes 8
   cycles. The way's tag SRAM gets the request's address with parity, the
   valid bit is set, ``lru[idx]`` is set to the other way, and entry e takes
   the evicted line's address if that line was valid with good parity, or is
   made invalid. ``counter[n]`` counts up, saturating at 15, while ``mode[n]``
   is 0. Then the queue is replayed.
3. Fetch. The request missed in the victim buffer, or the buffer is disabled.
   The bank sends a ``miss_valid`` pulse with the line address at once and
   clears ``valid[w][idx]``. If the way's line is to be kept, its four beats
   move to victim entry ``ptr`` (read beat k, write it in the next cycle),
   that entry's tag and valid bit are set and ``ptr`` advances.
   ``fill_ready`` is 1 only after this eviction and until four beats have
   been taken. Beat k, in order 0 to 3, is written to row {idx, k} of way w.
   After the fourth beat the tag SRAM of way w gets the address with parity,
   the valid bit is set, ``lru[idx]`` is set to the other way, and the queue
   is replayed.

A set therefore moves on its (threshold + 1)-th victim hit while in normal
mode. Counters count only while ``mode[n]`` is 0, and mode bits are cleared
only by reset.

Configuration in the bank
-------------------------

The bank registers ``cfg_victim_en``, ``cfg_threshold`` and
``cfg_invalidate`` at its pins. With victim enable at 0 there is no victim
compare and no eviction into the buffer, and all victim valid bits are cleared
and held clear. A ``cfg_invalidate`` pulse clears the valid bits of both ways
and of the victim buffer and keeps mode bits, counters and LRU bits. The
spine changes victim enable and pulses invalidate only while the whole block
is drained.

The registered ``idle`` output is 1 when S1, S2 and the replay queue are
empty, no miss work runs and the fill pin register is empty.

Ordering
========

Each port's returns leave in its request order. A port dispatches in its own
order into the slots of its reorder buffer, each bank answers in its own
acceptance order, and the slot travels with the request. The slot is
reserved before dispatch, so a bank never waits for space and the ports
cannot deadlock, and a port has at most 8 reads outstanding. The reorder
buffer covers the 5-cycle loop from dispatch (edge 2) to drain (edge 6), so
one port streaming to one bank also runs at one quad a cycle. Configuration
packets take no slot.

On a bank-balanced stream, defined as the four ports addressing four
different banks in every cycle (a rotating permutation), all hits, the block
returns four quads a cycle in steady state against the target of 3.8.

Sensor and alarm
================

``tl1_sensor`` is a 20 x 20 um black box at the die centre with pins
``clk``, ``trim[5:0]``, ``level[5:0]`` and ``alarm``, and ``VDD`` and ``VSS``
on M7. Its inputs set up 120 ps before its clock pin and ``alarm`` is valid
350 ps after it. It draws 2 mW, needs a 3 um placement keep-out, and no
wiring may run on M1 to M6 over it. We write its LEF
(``views/tl1_sensor.lef``), its Liberty for SS, TT and FF, and a simulation
model that raises ``alarm`` at a rising edge when its reading exceeds
``level``. The reading is ``tl1_sim_pkg::sensor_droop`` + ``trim`` - 32,
clamped to 0 to 63, and the testbench sets the droop through that package
variable.

If the sensor raises ``alarm`` at edge k, ``tl1_alarm`` holds it from edge
k+1 and no request is dispatched to any bank from edge k+2 until it falls.
Requests already dispatched complete. North ready is not gated by the alarm
and falls only when the skid buffers fill, and configuration packets are still
consumed. A level so sensitive that the alarm never clears can hold a read at
the head of port 0 ahead of the packet that would fix it, and that case is
recovered by reset.

Reset
=====

``rst_n`` is synchronous, because the kit's scan flops have no asynchronous
reset. It is registered at the pin and then once more per region: one
register inside each bank, and one for each of the three spine regions. The
north region holds ``tl1_port_in`` and ``tl1_cfg``, the centre the crossbars,
``tl1_l2_arb`` and ``tl1_alarm``, and the south the reorder buffers and return
registers. Every region therefore enters and leaves reset at the same edge,
two edges after the pin, and no region takes a transfer from one that is in
reset.

Reset clears all state except the SRAM contents and the pass-through stages:
valid bits, mode bits, counters, LRU bits (to way 0), victim valid bits and
the replacement pointer, queues, skid buffers, reorder buffers, the fill
buffer, the sequencers, the arbiters and the configuration registers. The
pass-through valid flops are left out on purpose. They take known values from
``pt_in_valid`` within two clocks, so the bus works through reset and right
after it.

The minimum length of ``rst_n`` at the pin is 2 cycles. Every register with
state sees as many reset edges as the pin was low, so one would clear the
flops, but the sensor has no reset and is clocked. Its ``alarm`` at an edge
follows the ``level`` it sampled at that edge. At the first reset edge the
configuration registers take their reset values (``level`` = 63, which never
alarms), at the second the sensor samples them, and the alarm register then
takes a cleared alarm at its first edge out of reset. With a single cycle the
alarm register could take an alarm computed from the old level and stall the
first requests after reset.

Scan and clock gating
=====================

The block has full scan. Flops are swapped for scan flops after the
floorplan and stitched by location after global placement, in each bank and
in the top. Chains are balanced and kept to about 800 flops or fewer.

- A bank has about 1,500 flops at 16 victim entries and about 1,900 at 32
  (estimates), so three chains (``scan_in[2:0]``, ``scan_out[2:0]``) stay
  under 800 at any depth. The bank's RTL ties ``scan_out`` to 0, and the
  chains are stitched in its layout.
- The spine has about 7,200 flops (estimate): 4,350 in the reorder buffers,
  1,040 in the fill buffer, 580 in the pass-through stages, 540 in the return
  registers and the rest in the skid buffers, request and fill registers and
  control. Ten chains of about 720 hold them.
- The top has 22 scan ports. Bits 3b+2 to 3b of ``scan_in`` and ``scan_out``
  belong to bank b (bits 0 to 11), and bits 12 to 21 are the spine chains.
  The top's RTL passes the bank chains through and ties the spine chain
  outputs to 0 until stitching.

Clock gates are instances of ``tl1_clock_gate`` on the reorder buffer entries
and on the pass-through data stages. Their test enable is ``scan_en``, so every
gated register shifts in mode ``shift``.

Floorplan
=========

The floorplan below refines the first cut in the Sintra-TL1 implementation
plan, Floorplan, with the sizes derived from the kit's macros and grids.

Bank outline
------------

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - item
     - figure
   * - 2 x ``fakeram_256x128`` (16.72 x 84.0 um)
     - 2,809.0 um2
   * - 2 x ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 722.3 um2
   * - 2 x ``fakeram7_64x28`` (14.63 x 6.0 um)
     - 175.6 um2
   * - SRAMs
     - 3,706.8 um2
   * - 22,000 cells, hold buffers included (estimate)
     - about 2,600 um2
   * - outline needed at 53% utilization
     - (3,707 + 2,600) / 0.53 = 11,900 um2
   * - width at height:width 1.3:1
     - (11,900 / 1.3)^0.5 = 95.7 um, nearest grid value 55 x 1.728 = 95.04 um
   * - height
     - 1.3 x 95.04 = 123.55 um, up to 644 x 0.192 = 123.648 um
   * - outline
     - 95.04 x 123.648 um = 11,751 um2, ratio 1.301

At 53% this outline holds 2,521 um2 of cells beside the SRAMs, 3% under our
estimate. The first synthesis gives the real count, and ``VICTIM_ENTRIES`` is
then set to come nearest it.

The x grid of 1.728 um is the least common multiple of the 0.054 um site and
the pitches of the vertical layers M1 and M3 (0.036 um), M5 (0.048 um) and M7
(0.064 um). The y grid of 0.192 um is the least common multiple of the
pitches of the horizontal layers M4 (0.048 um) and M6 (0.064 um), which carry
the bank's pins. Every bank origin
lies on both grids.

The partition is drawn as the east copy (R0) with all signal pins on its west
edge. The west copies are placed MY, which keeps every pin's y position, so
one pin order serves both orientations. With the kit's track offsets of a
quarter pitch on M1, M3 and M5, the R0 copies land on the top's tracks and the
MY copies land half a pitch off. Their pins are on M4 and M6, which the
mirror does not move, so only spacing at the partition edge is at stake, and
we keep a one-pitch routing halo around every bank. Inside the bank the SRAM
pin edges face the logic, and the two data SRAMs face each other across the
way-select logic.

Top and spine
-------------

The banks sit NW ``u_bank0`` (MY), NE ``u_bank1`` (R0), SW ``u_bank2`` (MY)
and SE ``u_bank3`` (R0) around the vertical spine. A plain channel of at most
12 um runs between the north and south banks on each side, and the west one
carries the L2 pins to the spine centre.

The spine width is set by wiring past the sensor. The sensor and its keep-out
take 20 + 2 x 3 = 26 um, nothing below M7 may cross the sensor, and at its
height the spine must still carry north to south the pass-through bus between
its stages (289 wires), the north banks' responses to the reorder buffers
(2 x 134), the requests to the south banks (about 120) and clock, reset, scan
and configuration (about 30), about 710 wires. Two lanes of 11.192 um beside
the keep-out give 2 x (310 M3 + 233 M5) = 1,086 vertical tracks, and M7 over
the keep-out gives about 400 less the power straps, so the wires take about
half the tracks and leave the lanes room for the alarm register and the L2
arbiter (estimate). The spine is 26 + 2 x 11.192 = 48.384 um = 28 x 1.728 um
wide.

The die is about 240 x 262 um. The banks and the spine take
2 x 95.04 + 48.384 = 238.5 um across, and two bank rows and the channel
2 x 123.648 + 12 = 259.3 um down. The rest is edge margin, which the
floorplan script sets on the same grids.

The spine's north half holds the skid buffers and ``tl1_cfg``, the centre the
sensor, the alarm register, the crossbar arbiters, the L2 arbiter and fill
buffer (at the mouth of the west channel) and the clock tree's centre tap,
and the south half the reorder buffers and return registers. Pass-through
stage 1 sits at the north pins and stage 2 at the south pins, and the bus
between them runs on M7 over the sensor.

Pins
----

Slots are counted at two-track spacing: M3 every 0.072 um, M5 every 0.096 um
and M7 every 0.128 um on the north and south edges, M4 every 0.096 um and M6
every 0.128 um on the west edge and on the bank's edge.

.. list-table::
   :header-rows: 1
   :widths: 18 12 38 32

   * - edge, window
     - pins
     - layers
     - slots used
   * - top north, 48.384 um
     - 459
     - requests, ready, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` (170) on M3 and M5, ``pt_in_*`` (289) on M7
     - 170 of 1,176 and 289 of 378
   * - top south, 48.384 um
     - 851
     - returns and ``scan_out`` (562) on M3 and M5, ``pt_out_*`` (289) on M7
     - 562 of 1,176 and 289 of 378
   * - top west, channel of 12 um
     - 162
     - ``l2_*`` on M4 and M6
     - 162 of 218 (125 + 93)
   * - bank west, 123.648 um
     - 342
     - M4 and M6
     - 342 of 2,254 (1,288 + 966)

The south edge (851 pins against 672 slots on M3) and the west edge (162
against 125 on M4) do not fit on one layer. The M7 power straps stay out
of the north and south pin windows.

Hold buffers
------------

A bank has 494 SRAM input pins: 2 x 138 on the data SRAMs, 2 x 36 on the tag
SRAMs and 2 x 73 on the victim SRAMs. At FF each needs about 50 ps of hold
(the SRAM's 50 ps, 8 ps uncertainty and about 20 ps of skew, less about 28 ps
of clock-to-output of the driving flop). A hold buffer (``HB1xp67``) gives
10 to 12 ps at FF, so each pin takes 4 to 5 buffers, about 2,500 a bank, and
at 0.058 um2 each they take about 146 um2. They are counted in the 22,000
cells and the 2,600 um2 above. The SRAM hold figure comes from the abstract
Liberty, so this is an estimate until the first placed run.

Clock
=====

``clk`` enters at the north edge of the spine and runs down the spine to a
centre tap. Symmetric branches feed the four bank clock pins and the spine's
clusters (north skid buffers, centre, south reorder buffers). Each bank builds
its own tree from its clock pin, and the top tree is balanced against each
bank's insertion delay from its timing view, so that bank and spine registers
see the same arrival.

The SRAM clock pins hang on the register tree, not on a separate macro tree.
The SRAM captures its address one cycle after S1 and its read data goes to the
output register one cycle later, so setup and hold on both sides are measured
between the SRAM and registers of the same tree.

Power grid and IR drop
======================

- A bank uses M1 and M2 rails, M5 and M6 straps, and its supply pins are its
  M6 straps. The SRAM supply pins are M4 stripes, which the M5 straps reach
  over the macros.
- The top adds M7 straps and an M8 and M9 mesh, fed from bump sites given to
  the router as power sources. The sensor's M7 pins join the M8 straps above
  it. The banks route signals on M1 to M6 and the top on M1 to M7, and M8 and
  M9 carry power only.

The static drop limit of 2.5% per rail is divided between the levels because
their drops add. A bank takes 0.5% and the top 2.0%. A bank is fed over its
whole M6 area and drops little, while the top carries about 2 W/mm2
(estimate: four banks at 21 mW of SRAM each, the sensor at 2 mW and about
40 mW of logic over 0.063 mm2). With each rail's bumps 50 um apart we
estimate the top's drop at about 1.6%, inside its 2.0%. The sensor pins are
held to 1.0% by our own script, with a VDD and a VSS bump directly over the
sensor. For IR analysis a ``fakeram_256x128`` draws 6 mW, a
``fakeram7_128x64`` 3 mW, a ``fakeram7_64x28`` 1.5 mW and the sensor 2 mW.
We model each bump as sources along its M9 straps, and the bump map we assume
is stated in the Sintra-TL1 integration notes.

Bank port budgets
=================

Every bank input is registered at the bank's pins and every bank output comes
from a flop, so each budget splits one cycle between the spine and the bank.
The figures below are the starting values. ``constraints/tl1_bank.sdc`` holds
the values in force, and this table is kept equal to it.

.. list-table:: Bank ports (starting values, kept equal to the bank constraints)
   :header-rows: 1
   :widths: 38 8 27 27

   * - ports
     - dir
     - at the bank pin
     - left on the other side
   * - ``req_valid``, ``req_addr[25:0]``, ``req_quad[1:0]``, ``req_port[1:0]``, ``req_slot[2:0]``
     - in
     - arrives 500 ps after the clock, 363 ps inside to S1
     - 500 ps for the spine from its registers and ``req_ready``
   * - ``req_ready``
     - out
     - valid 250 ps after the clock
     - 613 ps
   * - ``resp_valid``, ``resp_data[127:0]``, ``resp_port[1:0]``, ``resp_slot[2:0]``
     - out
     - valid 250 ps after the clock
     - 613 ps to the reorder buffer
   * - ``miss_valid``, ``miss_addr[25:0]``
     - out
     - valid 250 ps after the clock
     - 613 ps to the pending flags
   * - ``fill_valid``, ``fill_data[127:0]``
     - in
     - arrives 500 ps after the clock, 363 ps inside
     - 500 ps from the fill buffer head
   * - ``fill_ready``
     - out
     - valid 250 ps after the clock
     - 613 ps to the fill buffer pop and the credit register
   * - ``cfg_victim_en``, ``cfg_threshold[3:0]``, ``cfg_invalidate``
     - in
     - arrives 500 ps after the clock, 363 ps inside
     - 500 ps
   * - ``idle``
     - out
     - valid 250 ps after the clock
     - 613 ps to the drain check
   * - ``rst_n``, ``scan_en``, ``scan_in[2:0]``
     - in
     - arrives 500 ps after the clock, 363 ps inside
     - 500 ps
   * - ``scan_out[2:0]``
     - out
     - valid 250 ps after the clock
     - 613 ps

The tightest loop is dispatch. ``req_ready`` leaves the bank at 250 ps, and the
spine must grant, select and drive the request back to the same bank's pins by
500 ps, so the arbiter for each bank sits at that bank's pins. In mode
``shift`` every bank port has 50% of 10 ns.

Verification
============

The reference model (``model/tl1_ref_pkg.sv``, SystemVerilog without DPI) and
this specification come before the RTL. The self-checking testbench
``tb/tl1_tb.sv`` is written from the specification by someone other than the
RTL's author. It drives the four ports, an L2 model with random latency,
ready and credit behaviour, the pass-through bus and the sensor model, and the
reference model predicts every return (data, tag and port order) and the L2
traffic. Every run also reads back a line right after its fill. A run ends
with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 26 74

   * - run
     - content
   * - ``+test=workload``
     - rotating-permutation hit stream after warm-up, which prints
       ``FIGURE hit_quads_per_cycle`` and ``FIGURE hit_latency_max_cycles``
       and gives the activity for power
   * - ``+test=stream``
     - each port streams to its own bank at one request a cycle
   * - ``+test=random``
     - random traffic, addresses, configuration and L2 behaviour, checked
       against the reference model
   * - ``+test=head_miss``
     - a miss at a port's head while that port streams hits to the other banks
   * - ``+test=conflict``
     - two-, three- and four-way conflicts on one bank, with the latency of
       each port checked against the interface specification
   * - ``+test=hit_under_miss``
     - a hit to a bank in which another port's miss is being served
   * - ``+test=l2_ready``
     - the L2 model holds ready high for long stretches and toggles it at
       random, and no id may be requested again before its fill
   * - ``+test=invalidate``
     - invalidate-all during a miss, a swap and with requests in the bank
       input registers, while the L2 model changes its data at the packet
   * - ``+test=victim_toggle``
     - victim enable switched off and on under traffic
   * - ``+test=set_move``
     - threshold crossings, with held requests to the moving set
   * - ``+test=parity``
     - a tag bit flipped through the tag model's hook, then reads of the true
       and the corrupted address
   * - ``+test=alarm``
     - droop alarms during traffic, with configuration packets during the
       alarm, printing ``FIGURE alarm_stall_cycles``
   * - ``+test=reset``
     - resets of the minimum length in mid-traffic, from a random start state,
       each followed by a request in the first cycle that ready allows
   * - ``+test=passthru``
     - the pass-through bus with random gaps, through and right after reset

The testbench asserts that every hit that meets no other request in its bank
and no older miss in its port returns within 9 cycles, and measures the alarm
stall from the return stream using the fixed dispatch-to-return latency.
``tl1_alarm`` asserts the 2-cycle stall in RTL. The top's limits hold the
three figures to at least 3.8, at most 9 and at most 2.

The sign-off command runs the testbench on the RTL and on the synthesized and
final netlists, checks coverage and mutants, and checks equivalence, timing,
layout and IR drop at both levels. Mutant checks start with the first landing
whose testbench passes, and a surviving mutant gets a better test. Our own
scripts cover the rest: a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, flat
timing across both levels with extracted parasitics (sensor arcs and
pass-through stages included), the SLVT share (at most 28% of cells),
utilization, clock skew and insertion delay, the sensor keep-out and its M1 to
M6 clearance, the drop at the sensor pins, and the alarm latency. A check of
the placed design against this floorplan (utilization, keep-outs, pin sides
and layers, macro orientation, chains, routing layers) runs in CI.

The in-order return across banks, the miss and fill sequence with credits,
and the replay rule are model-checked in Murphi before their RTL is written
(``model/murphi/``, run by ``make model`` outside CI). The models run at the
smallest size at which requests collide and check data, order and deadlock.
Each counterexample they give becomes a directed testbench case.
