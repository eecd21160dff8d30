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
are given in the Sintra-TL1 interface specification. Figures marked with a run
number were measured, and the run records give the details.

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
     - 378 ps, through the enable of 29 flops, the round-robin start and the
       pending-flag clear
   * - L2 request register to the west pins
     - 485 ps
     - 378 ps
   * - pass-through pins to and from the two stages
     - 445 ps
     - 418 ps
   * - ``rst_n`` and ``scan_in`` to their registers, ``scan_out``
     - 355 ps
     - 508 ps
   * - every port in mode ``shift``
     - 5,000 ps
     - 4,975 ps

``scan_en`` is static in each mode. The constraints hold it at 0 in ``func``
and at 1 in ``shift``. The layout flow leaves it free with an input delay of 0,
so that the shift paths get hold repair as well.

Input and output delays are referred to the clock at the registers (the one
nearest the mean arrival of the tree), not to the clock pin, so the insertion
delay of the tree does not eat into them. The south returns, with 463 ps, are
the tightest outputs, and ``l2_req_ready`` is the tightest input because it
fans out to a whole register's enable.

Inside the block, the paths that set the pipeline are these. The kit has a
single typical Liberty view of each SRAM (setup and hold 50 ps, read 218 ps),
so the constraints add 10% to the SRAM delays and checks, and the figures
below include it.

.. list-table:: Internal budgets
   :header-rows: 1
   :widths: 46 54

   * - path
     - budget
   * - bank input register S1 to the SRAM address pins (mode-bit lookup, hash, index select)
     - 888 - 55 (SRAM setup) - 25 = 808 ps, including clock-to-output
   * - SRAM read data to the bank output register (tag compare, way select)
     - 888 - 240 (SRAM read) - 25 = 623 ps, less setup
   * - sensor ``alarm`` to the alarm register
     - 888 - 350 - 25 = 513 ps, less setup
   * - configuration registers to the sensor's ``trim`` and ``level`` pins
     - 888 - 120 - 25 = 743 ps
   * - SRAM hold at FF
     - 55 ps (SRAM) + 8 ps uncertainty (see Hold buffers)

Units
=====

Spine
-----

The spine was planned at about 13,000 cells. Its flops and multiplexers alone
came to about 15,000 (Design review of the implementation plan, DR12). The
first synthesis gave 22,066 cells (run 002), and the spine of revision 2
synthesizes to 22,911 cells with 7,310 flops (run 013), within the top's
limit of 45,000. It contains:

- ``tl1_port_in``, one per port, is a two-entry skid buffer holding
  {addr, quad, tag, cfg}. Its ready output is a flop loaded with the request
  crossbar's take rule (Taking requests). The head is offered to the request
  crossbar, or to ``tl1_cfg`` when it is a configuration packet (port 0 only).
- ``tl1_req_xbar`` has one arbiter per bank over the ports whose head
  addresses that bank. A head is offered when it is a read and its port has
  fewer than 8 reads outstanding and fewer than R = 4 in that bank (see
  Admission and the queue depth). It is dispatched when the bank's
  ``req_ready`` is 1, neither the alarm stall nor a configuration drain holds
  dispatch, and the bank's arbiter grants it. The arbiter grants heads of
  ports that wait for no miss before the others, and within each group the
  oldest offered head, by the edge at which it entered, and heads that
  entered at one edge in the order of a rotating pointer (revision 7;
  release 1.5 granted by class and round robin). The request carries its port and
  reorder slot to the bank, and the slot records the tag and the bank number.
  The crossbar also forms the take rule that loads the ports' ready flops.
- ``tl1_ret_xbar`` holds an 8-entry reorder buffer per port. A slot is
  allocated at dispatch (slots 0 to 7 in turn), written at edge 5 by the bank
  chosen at dispatch when that bank's ``resp_valid`` is 1 with a matching port
  and slot, and drained in slot order into the port's return register, one
  return per port per cycle.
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
  dispatch stall from a flop. From revision 3 on it also holds the stall for
  16 edges after each fall of the alarm (Alarm hold). It contains the
  assertions of the stall and the hold.
- ``tl1_passthru`` holds the two stages of the pass-through bus. Stage 1 data
  is loaded when ``pt_in_valid`` is 1 and stage 2 data when stage 1's valid is
  1, both through clock gates. The two valid flops have no enable and no
  reset.
- ``tl1_sensor`` is the black box of the sensor (``u_sensor``). Its RTL file
  declares the ports only.

Bank
----

The plan set a bank at about 22,000 cells. Revision 1 synthesized to 7,124
cells with 1,932 flops at 32 victim entries (run 005), and revision 2 to 7,990
cells with 2,397 flops (run 013), within the bank's limit of 18,000. Line
data lives in the six SRAMs, so the logic is the tag compare, the victim tags,
the conflict counters, the miss queue and the sequencer, and the hold buffers
on the SRAM inputs come only with repair after the clock tree. It contains:

- ``tl1_bank_index`` reads the set's mode bit, forms the XOR hash and selects
  the index in time for the SRAM address pins.
- ``tl1_bank_tags`` holds the two tag SRAMs, the valid and LRU bits in flops,
  and the tag compare with its parity check.
- ``tl1_bank_data`` holds the two data SRAMs, the fill register, the way
  select and the bank's output register (data, port and slot).
- ``tl1_bank_victim`` holds the victim tags and valid bits in flops, the
  compare, the round-robin replacement pointer and the two victim data SRAMs.
- ``tl1_bank_conflict`` holds a 4-bit counter and a mode bit for each of the
  64 normal indices.
- ``tl1_bank_miss`` is the sequencer for misses, fills, evictions, swaps and
  set moves, and owns the miss queue and the guard.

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

``VICTIM_ENTRIES`` is a parameter of ``tl1_bank`` from 8 to 32. It was set at
the first synthesis to the depth that comes nearest the planned 22,000 cells,
and its default is that depth, 32. The top overrides no parameter. At 32
entries the victim rows fill the 128 rows of the victim SRAMs.

.. list-table:: First synthesis of the bank by victim depth, before the scan swap, at SS (run 005)
   :header-rows: 1
   :widths: 16 16 16 20 32

   * - entries
     - cells
     - flops
     - cell area
     - short of 22,000
   * - 8
     - 5,018
     - 1,256
     - 620.7 um2
     - 77%
   * - 16
     - 5,643
     - 1,482
     - 730.7 um2
     - 74%
   * - 32
     - 7,124
     - 1,932
     - 962.5 um2
     - 68%

No logic is added to reach a size. Four banks of six SRAMs and the sensor make
the block's 25 macros.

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
       hash and index select of cycle 2, with the set's valid bits and the
       victim match vector, both looked up in cycle 2, into S2
     - bank
   * - 4
     - tag compare against the registered valid bits, way select, bank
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

Taking requests
---------------

The 9-cycle target holds for every hit, contention included, outside the
three exceptions of the statement of work (an older miss of the hit's own
port, the alarm's stall, a configuration drain). A taken read therefore may
wait at most three cycles for its bank, and the north ready flops are the
only place where that can be enforced: the bank of the next request is not
known when ready is set. Each ready flop is loaded with a take rule formed
from the registers and pins of the cycle before (Sintra-TL1 interface
specification, Requests, Take rule).

Revision 7 bounds the wait by order rather than by counting reads. Each
bank's arbiter grants its oldest offered read, by the edge at which the read
entered its head (after a class rule for ports that wait for a miss, below),
and the crossbar keeps that order in a 4 x 4 age matrix
over the port heads: a head loaded at an edge is younger than every head that
stays, and heads loaded at one edge are ordered from a rotating pointer
``tie``. A port may take in cycle t+1 when its read will enter its head at
edge t+2, that is, when its second entry is free and the head then holds
nothing or a read that is certain to be dispatched at that edge (a due read).
Once at the head, the read can be passed only by reads that are older, and
each other port has at most one of those, so it waits at most three cycles.
Nothing is assumed about the bank of the next request.

A read is due in cycle t when it is the first read of its bank in cycle t+1
and will be offered then. For a read that stays at the head this means at
most one read of its bank ahead of it, granted in cycle t. For a read that
enters at edge t+1 it means no read of its bank left at a head, and no other
port bringing a read of the same bank that goes first. The crossbar forms
both cases from counts and the order registers. The grant enters at the end
only: it selects between the port's head leaving and staying, and tells
whether the one read ahead of a staying head leaves.

The guard is the remaining hazard: its cycle cannot be seen coming. It can
fall only in a bank with a parked read, at the earliest eight edges after the
miss edge, and only after lookups in seven cycles in a row at least, since
its count restarts at any cycle in which no lookup keeps miss work waiting.
The crossbar sees a parked read as a read that the bank's admission counts
still hold three edges after its dispatch (the hit pipeline answers every hit
before then), and counts a bank at risk when it holds one and took a read at
each of the last three edges. A read of a bank at risk is never due.

The read whose miss work the guard protects belongs to a port that holds a
parked read from then until the guard. Every read behind it in that port waits
for the miss anyway, since the port returns in order, so the arbiter treats
the heads of such a port as late and grants them after all others. With that
port's head out of the way, at most two older reads meet a new read in a bank
at risk, and the guard cycle fits in three. Late heads could in turn wait for
ever behind other ports' streams. So once a late head has been passed over for
8 cycles in a row its bank is starved, and until it is dispatched a port takes
only while its head holds a due read of another bank. At most four reads then
go ahead of it, and it is dispatched within 16 cycles of reaching its head,
with the exceptions that the Sintra-TL1 interface specification gives (Take
rule). A port streaming to another bank is not held back.

The cost is small. A port whose reads go to a bank that no other port uses,
offered without gaps, has a due read in every cycle, so it streams at one quad
a cycle whatever the other ports do. Where k ports stream to one bank, each
takes when its head is next, so the bank answers a read in every cycle and
each hit takes 5 + k cycles. On random banks a port whose head leaves gets its
next read at the same edge, so four ports run at the rate of an input-queued
switch, about 2.6 quads a cycle. A port that streams to a bank at risk waits
for the bank's free cycles, since its reads there are not due.

Misses, fills and the victim buffer
===================================

Lookups go on while a bank works on a miss. A read that misses is parked in
the bank's miss queue, the reads behind it keep looking up, and the bank works
on one miss at a time, for the read at the head of the queue. When that work
ends the head looks up again (replays) and sees the new state. This is
revision 2 of the bank. Revision 1 held every later read of the bank until the
miss work and a replay were done, which cost a hit of another port 25 cycles.

Lookup, miss and the miss queue
-------------------------------

S1 is loaded at every edge, in this order of priority:

1. with the read dispatched to the bank in the cycle before (``req_valid``),
2. else with the queue head, when the head waits to replay (a replay),
3. else it is empty.

A read in S1 carries a replay flag. A read in S2 that hits in either way is a
hit. Its data goes to the bank output register at the end of that cycle, and
if it is a replay the head leaves the queue at that edge. A read in S2 that
hits in neither way is a miss, whether or not it hits in the victim buffer,
and the edge at the end of that cycle is its miss edge E.

- A miss that is not a replay is written to the queue's tail at E. If the
  queue was empty, it is the head and its miss work starts at E.
- A replay that misses stays at the head, and its miss work starts at E.

Miss work therefore runs only for the head, and only one at a time. A miss
work ends at its last edge L (below). The head waits to replay from cycle L,
the cycle that starts at L, and enters S1 at the first later edge at which no
read is dispatched. When
a replay hits and the head leaves, the next entry, if any, is the new head and
waits to replay from the cycle that starts at the edge at which the head
leaves, so it enters S1 one edge later at the earliest. A later read of a line that is being
fetched, swapped or evicted misses in the set and in the victim buffer, is
parked behind, and looks up again on its replay. A replay sees the state that
the miss work of every read ahead of it has left.

The queue is a FIFO of 16 entries, each holding a read's address, quad, port
and slot. Every read that reaches S2 other than a replay is written into the
tail entry, and only the tail pointer and the count wait for the hit result.
The tail entry is always free then, because of the admission limit below.

Admission and the queue depth
-----------------------------

The request crossbar counts, for each port and bank, the reads dispatched to
that bank and not yet answered by it (``resp_valid`` with the port's number),
parked reads included. A port's head is not offered to a bank where its count
is R = 4. A bank then holds at most 4R = 16 reads in S1, S2, the queue and its
output register together, so the 16-entry queue never overflows and no port's
misses can stop another port's hits.

R is the loop from dispatch to the freed count. A read dispatched at edge 2 is
answered at edge 4, the crossbar's count falls at edge 5, and the registered
free flag lets the next read go at edge 6. Reads dispatched at edges 2 to 5
are counted together, so R = 4 lets one port stream hits to one bank at one a
cycle, and R = 3 would cost one cycle in four.

SRAM cycles and the guard
-------------------------

A lookup reads all four SRAMs of the set at the edge that ends its S1 cycle.
Miss work needs the replaced way's data and tag SRAMs, and the victim SRAMs are
the sequencer's alone. The sequencer keeps its next SRAM operation in a
command register. The operation executes at the first edge that ends a cycle
in which S1 is empty (a free edge), and the register then takes the next
operation. At an edge that ends a cycle with S1 valid the lookup goes first
and the operation waits. So a new read's lookup goes first, and miss-work
operations and replays take the edges without one.

The operations are:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - operation
     - at a free edge A
   * - eviction read k
     - read row {idx, k} of way w. At A+1, whatever that edge carries, the
       data is written to victim row {ptr, k}.
   * - swap read k
     - read row {idx, k} of way w and victim row {e, k}. At A+1 the way's data
       is written to victim row {e, k}, and the victim data goes into the fill
       register, which a swap does not otherwise use.
   * - swap write k
     - write the fill register to row {idx, k} of way w. It is offered from
       A+2 of its read.
   * - fill write k
     - write the fill register to row {idx, k} of way w. It is offered from
       the edge after beat k crosses.

An SRAM's read output is used only at the edge after its read, so no output
has to hold across lookups. The last write (swap write 3 or fill write 3) also
writes the way's tag SRAM
with the line address and its parity. That edge is L.

So that miss work always ends, a guard drops ``req_ready``. A waiting count W
counts the consecutive edges at which an operation in the command register
found the edge taken by a lookup, or at which the waiting head found a read
dispatched in its place. W is cleared at an edge where the operation executes,
the head enters S1, or nothing waits. When W becomes G = 8 at edge g,
``req_ready`` is 0 in cycle g and only then. At g+1 W counts on to 9, which
does not fire the guard again, and it is cleared at g+1 or g+2. No read is dispatched at g+1, so a waiting head
enters S1 at g+1, and a waiting operation executes at g+2, since S1 is empty in
cycle g+1. Because ``req_ready`` is a flop, the guard cannot see a collision
coming, so a guard cycle counts as contention, like a collision. Its bounds:

- An operation waits through at most G + 1 = 9 lookups, and a head waits
  through at most G = 8 dispatches.
- The guard fires only after G lookups in a row in one bank with miss work
  waiting, so at most once in G + 1 = 9 cycles, and only in a bank that takes
  a read in nearly every cycle. Under the bank-balanced stream there is no
  miss work and it never fires.
- Miss work has at most 8 SRAM operations (a swap, or an eviction and a fill),
  so contention adds at most 8 x 10 = 80 cycles to its own work, and at most 10
  to the wait of each replay. The rest of a fetch is the L2's.

The fill register and ``fill_ready``
------------------------------------

A fill beat crosses at the edge f that ends a cycle in which ``fill_valid``
and ``fill_ready`` are both 1. The beat goes into the bank's fill register at
f, and its fill write is offered from f+1. While the register holds a beat
that is not yet written, the next beat must not cross. ``fill_ready`` is a
flop, and it is 1 in cycle t when all of these hold:

- the miss work is a fetch, past its eviction if it has one,
- fewer than four beats of the line have crossed,
- the fill register is empty after edge t, or S1 is empty in cycle t, so its
  beat is written at t+1.

So ``fill_ready`` falls at a crossing f exactly when S1 is valid in cycle f,
and beats cross back to back when the bank has free edges. A credit leaves as
before, the cycle after a beat leaves the L2 arbiter's fill buffer for its
bank. A beat waiting in a bank's fill register holds no buffer entry and no
credit.

The fill buffer is in order. While a bank's ``fill_ready`` is 0, its beat at
the buffer's head also holds the beats of other banks behind it. Under a read
in every cycle of that bank, each eviction read executes within 10 edges of
being offered, so ``fill_ready`` rises by E+42 at the latest, and each beat
then waits in the fill register for at most 9 lookups, so beat 3 crosses by
E+73. A bank can therefore hold the buffer's head for about 70 cycles a line
(about 30 without an eviction), and only while it takes a read in nearly every
cycle. The other banks' beats wait as long, and the L2 sees their credits
returned late. We accept this rather than a fill queue per bank, because the
hold needs a bank hammered by hits in the middle of its own fetch, and it ends
by itself.

We count a line's hold as the cycles in which one of its beats is at the
buffer's head, from the cycle h in which beat 0 reaches the head to the edge
at which beat 3 leaves, less any cycles in which a beat of another bank is at
the head in between. Beat 0 leaves at h+1 without an eviction, and with one
at h+1 or by E+43, whichever is later, and each later beat leaves within 10
edges of reaching the head. The hold is
therefore at most 31 cycles without an eviction, and at most E + 73 - h, or 31
if that is more, with one. Since h is E+5 at the earliest (pending flag,
request register, the L2 taking the request and sending beat 0 at once, input
register, buffer), no line holds the head for more than 68 cycles.

Safety of the lookups
---------------------

No lookup reads rows that miss work is writing:

- For a fetch and a swap alike, ``valid[w][idx]`` of the replaced way is cleared
  at E+1. The first write to way w is at E+3 or later. A read whose S1 cycle
  ends at E or E+1 takes the old valid bit and reads rows that are still
  unchanged, so it returns the old line if it hits. A read whose S1 cycle ends
  at E+2 or later misses in way w.
- The valid bit is set at L, with the last data write and the tag write. A
  lookup whose S1 cycle ends after L reads the new tag and data. No lookup's S1
  cycle ends at L, because L is a free edge.
- A victim entry that takes an evicted line gets its tag and valid bit with its
  last write (the victim write of eviction read 3, or L of a swap). Until then
  it keeps the tag of the line that it held, whose rows are being overwritten.
  A read that matches that entry is a victim hit, so it misses, is parked and
  looks up again. Victim data goes only to a swap, never to a return.
- A set move changes both valid bits of the set, ``mode[n]`` and
  ``counter[n]`` at E+1. A read that looked up the old state hits a line whose
  rows are unchanged, which is correct in a read-only cache, or misses and is
  parked.
- Only the head has miss work, so a set's second miss is worked only after the
  first ends, and a way is never chosen twice.

A hit writes ``lru[idx]`` at the edge that ends its S2 cycle, and the last
write of miss work writes ``lru[idx]`` of its set at L. When both fall on one
edge for different sets, both are written. For the same set the miss work's
value wins, so the line just written is the most recent.

Hits and replacement
--------------------

Way w hits when ``valid[w][idx]`` is set, the stored address equals the
request's and the parity is good. Both ways never hit at once. A hit sets
``lru[idx]`` to the other way, so ``lru`` names the way to replace next.

The way to replace is chosen from the head's lookup at E: the first invalid way
(way 0 before way 1), else the first way with bad parity, else ``lru[idx]``
as it stands in the head's S2 cycle, which includes the write of a hit at the
edge that starts that cycle.
Its line moves to the victim buffer only if it is valid, has good parity and
the victim buffer is enabled. Otherwise it is dropped. A line with bad parity
is never moved, because its address cannot be trusted.

Victim buffer
-------------

The victim buffer has ``VICTIM_ENTRIES`` entries, fully associative, with the
26-bit address and a valid bit per entry in flops and the data in the two
128x64 SRAMs. New evictions take the entry named by a round-robin pointer,
which advances after each use and wraps at ``VICTIM_ENTRIES``. A line is
never valid in a way and in the victim buffer at once, and at most one entry
matches any address.

Miss work
---------

The head's lookup at E decides which of three kinds of miss work runs.

1. Set move. The read hit in the victim buffer, the buffer is enabled,
   ``mode[n]`` is 0 and ``counter[n]`` + 1 > threshold. At E+1 the bank clears
   both valid bits of set idx, sets ``mode[n]`` and clears ``counter[n]``, and
   moves no data. L is E+1. The replay then looks up at the alternate index,
   misses there, hits in the victim buffer and swaps. The other lines of the
   old set are dropped, which costs only refetches in a read-only cache.
2. Swap. The read hit victim entry e in any other case. ``valid[w][idx]`` is
   cleared at E+1. For beats k = 0 to 3 in turn the bank runs swap read k and
   swap write k, through the fill register. At L the way's tag SRAM gets the read's address, the valid bit
   is set, ``lru[idx]`` is set to the other way, entry e takes the evicted
   line's address if that line was kept or is made invalid, and
   ``counter[n]`` counts up while ``mode[n]`` is 0.
3. Fetch. The read missed in the victim buffer, or the buffer is disabled.
   The bank sends a ``miss_valid`` pulse with the line address in cycle E and
   clears ``valid[w][idx]`` at E+1. If the way's line is kept, the
   bank runs eviction reads 0 to 3 into victim entry ``ptr``, and the victim
   write of beat 3 also writes that entry's tag and valid bit and advances
   ``ptr``. The fill writes of beats 0 to 3 follow, in order. At L the tag,
   the valid bit and ``lru[idx]`` (the other way) are written.

.. list-table:: Timing of the miss work from the miss edge E, in a bank without lookups
   :header-rows: 1
   :widths: 12 60 28

   * - kind
     - edges
     - head in S1 again
   * - set move
     - valid bits, ``mode[n]`` and ``counter[n]`` at E+1 = L
     - E+2
   * - swap
     - swap read k at E+2+3k, its victim write and the fill register at
       E+3+3k, swap write k at E+4+3k, L = E+13
     - E+14
   * - fetch
     - ``miss_valid`` in cycle E, ``valid[w][idx]`` cleared at E+1, eviction
       read k at E+2+k and its victim write at E+3+k, the entry's tag at E+6,
       ``fill_ready`` from cycle E+1 (nothing kept) or E+6, a beat crossing at
       f written at f+1, L at the write of beat 3
     - L+1

Each free edge that a lookup takes instead delays the operations behind it by
one edge. The counter counts swaps, not victim hits, since a parked read can
victim-hit and then hit on its replay after a swap ahead of it. A set in normal
mode therefore moves at the head's victim hit after ``threshold`` swaps. In
normal mode a swap happens only while ``counter[n]`` + 1 does not exceed the
threshold, so the counter never passes 15 and needs no
saturation. Counters count only while ``mode[n]`` is 0, and mode bits are
cleared only by reset.

Configuration in the bank
-------------------------

The bank registers ``cfg_victim_en``, ``cfg_threshold`` and
``cfg_invalidate`` at its pins. With victim enable at 0 there is no victim
compare and no eviction into the buffer, and all victim valid bits are cleared
and held clear. A ``cfg_invalidate`` pulse clears the valid bits of both ways
and of the victim buffer one edge after the pin register and keeps mode bits,
counters and LRU bits. In the cycle in between, the registered pulse masks the
valid lookup and the victim compare. The spine changes victim enable and
pulses invalidate only while the whole block is drained, parked reads
included.

The registered ``idle`` output is 1 when, in the cycle before, S1, S2 and the
miss queue were empty and no read arrived at the pins. Every edge that resets
the bank loads 0 into ``req_ready``, ``resp_valid``, ``miss_valid`` and
``fill_ready`` and 1 into ``idle``. Miss work always holds
at least its own read at the head of the queue, and a beat in the fill
register belongs to miss work, so both keep ``idle`` at 0.

Ordering
========

Each port's returns leave in its request order. A port dispatches in its own
order into the slots of its reorder buffer, and the slot travels with the
request. A bank may answer out of order, since a hit passes parked misses, and
the reorder buffer puts each port's returns back in order. The slot is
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
k+1 and no request is dispatched to any bank from edge k+2. Requests already
dispatched complete. While the stall holds dispatch, north ready falls only
when a port's skid buffer fills, and configuration packets are still consumed.
The ready flops take the stall of the next cycle from the alarm register's
input for that choice, since a read taken in a stalled cycle is held by the
stall whatever the take rule says. In
release 1.1 dispatch resumes two edges after the alarm falls, so an alarm that
chatters around its level stops and restarts all four banks every cycle or
two, and each restart is a current step at the sensor's supply. Revision 3
holds the stall after each fall.

Alarm hold
----------

Revision 3 changes ``tl1_alarm`` alone. Let s(e) be the sensor's ``alarm``
after edge e. The alarm register ``alarm_q`` takes r(e) = s(e-1), the hold
count ``hold_q`` (0 to 16) takes h(e), and the stall flop ``stall_q``, whose
output is ``alarm_stall``, takes st(e). At every edge at which the centre
region's reset is asserted, r, h and st are 0, so the sensor's alarm at those
edges is ignored. At every other edge:

- h(e) = h(e-1) - 1 if h(e-1) is not 0,
- h(e) = 16 if h(e-1) is 0, r(e-1) = 1 and r(e) = 0 (the register falls and
  no hold runs),
- h(e) = 0 otherwise,
- st(e) = 1 if r(e) = 1 or h(e) is not 0.

No read is dispatched to any bank at edge e if st(e-1) = 1, and the
configuration drain stops dispatch on its own as before. As the ports see it:

- The onset is unchanged. An alarm raised at edge k stops dispatch from edge
  k+2 (``FIGURE alarm_stall_cycles``, at most 2).
- An alarm that falls at edge j lets dispatch resume from edge j+18, where
  release 1.1 resumed at j+2, provided that the register is 0 again at j+17,
  that is s(j+16) = 0. The testbench prints ``FIGURE alarm_hold_cycles``, the
  resume edge less j+2, which must be exactly 16.
- A raise during a hold stops dispatch by the onset rule but does not restart
  the hold. A fall at an edge where the count is still not 0, the last edge of
  a hold included, starts no hold. If the register is 1 when the hold ends,
  dispatch waits for its fall, which starts the next hold.
- An alarm that is high at the end of every hold stops dispatch for good, and
  only reset recovers it. A level so sensitive that the alarm never clears can
  hold a read at the head of port 0 ahead of the packet that would fix it.
- Configuration packets at the head of port 0 are consumed during a hold, and
  the first dispatch after reset comes at the edge that the interface
  specification gives (Reset).

``alarm_stall`` stays a flop output with the same sinks, so no dispatch path
gains a logic level. The flops ``hold_q`` and ``stall_q`` are scan flops on
chain 21 behind ``alarm_q``. Ports, pins, the banks and the floorplan are
unchanged. Release 1.2 built revision 3 as an ECO on release 1.1's routed top
(ECO), and from release 1.3 it is in the RTL.

Reset
=====

``rst_n`` is synchronous, because the kit's scan flops have no asynchronous
reset. It is registered at the pin, and the pin register feeds one more
register per region: one inside each bank, and one for each of the three
spine regions. The north region holds ``tl1_port_in`` and ``tl1_cfg``, the
centre ``tl1_req_xbar``, ``tl1_l2_arb`` and ``tl1_alarm``, and the south
``tl1_ret_xbar``. Every region therefore enters and leaves reset at the same
edge, two edges after the pin.

Two kinds of flop take the pin register's output directly, one edge ahead of
their region: the ready flop of each skid buffer and the credit flop of the
fill buffer. Both are 0 in every cycle whose closing edge resets their region,
so no request is taken into a buffer that is being reset and no credit leaves
for a beat that the reset drops.

Reset clears every valid flag and control register: valid, mode, counter and
LRU bits (LRU to way 0), victim valid bits and pointer, the miss queue's
pointers and count, the sequencer with its command register, fill register
flag and waiting count, the admission counts, the skid buffer and reorder slot flags, the fill buffer
pointers, pending flags, arbiters and the configuration registers with their
copies in the banks. Data registers behind a cleared flag keep their contents,
and so do the SRAMs. The pass-through stages have no reset at all. Their valid
flops take known values from ``pt_in_valid`` within two clocks, so the bus
works through reset and right after it.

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

- A bank has 2,397 flops at 32 victim entries, 465 more than revision 1 for
  the miss queue and its control, in four chains of 599 or 600
  (``scan_in[3:0]``, ``scan_out[3:0]``, run 013). The bank's RTL ties
  ``scan_out`` to 0, and the chains are stitched in its layout.
- The spine has 7,310 flops, 64 more than revision 1 for the admission counts
  and their free flags, in ten chains of 731 (run 013).
- The top has 26 scan ports. Bits 4b+3 to 4b of ``scan_in`` and ``scan_out``
  belong to bank b (bits 0 to 15), and bits 16 to 25 are the spine chains.
  The top's RTL passes the bank chains through and ties the spine chain
  outputs to 0 until stitching.

The stitching ends each chain in a buffer beside its last flop, which drives
the scan output, so in releases 1.0 to 1.3 each bit of ``scan_out`` follows
its chain's last flop in mode ``func``. Revision 5 holds every scan output at
0 while ``scan_en`` is 0. Each scan output is ``scan_en`` AND its chain end,
and each chain keeps its length and polarity. Release 1.4 makes this as a
metal-only ECO with the spare cells of release 1.3 (ECO of release 1.4), and
the RTL is unchanged, since it already ties ``scan_out`` to 0. The delay from
``scan_en`` to ``scan_out`` and the rule that it sets for the tester are given
in the Sintra-TL1 interface specification (Scan).

Clock gates are instances of ``tl1_clock_gate``. They gate the reorder buffer
entries and return registers, the pass-through data stages (in four segments
of 72 bits), the second skid entry of each port, the fill input register and
fill buffer entries, and in each bank the fill register, the output register
and the victim tag registers. Their test enable is ``scan_en``, so every gated
register shifts in mode ``shift``.

Floorplan
=========

The floorplan below refines the first cut in the Sintra-TL1 implementation
plan, Floorplan, with the sizes derived from the kit's macros and grids and
the measured cell area.

Bank outline
------------

The first cut sized the bank for 22,000 cells, and the first placement of
that outline was only 41% full (run 003), against the 53% that a partition
starts at. We derived the outline from the measured area instead, and derived
it again for revision 2, whose miss queue adds 465 flops.

.. list-table:: Bank outline of revision 2 (synthesis and floorplan of run 013)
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
   * - standard cells after the scan swap and taps, 7,990 cells with 2,397
       flops at synthesis
     - 1,488 um2
   * - core needed at 53% utilization
     - (3,707 + 1,488) / 0.53 = 9,802 um2
   * - width at height:width 1.3:1, core 0.864 um narrower and 0.54 um lower
       than the outline
     - 87.4 um, rounded up to the grid, 51 x 1.728 = 88.128 um
   * - height
     - 1.3 x 88.128 = 114.566 um, to the grid 597 x 0.192 = 114.624 um
   * - outline
     - 88.128 x 114.624 um = 10,101.6 um2, ratio 1.301
   * - core
     - 8 sites and one row inside the outline, 87.264 x 114.084 um = 9,955.5 um2
   * - utilization at the start
     - 52.2% (run 013)

With 50 grid steps the bank would start at 54.3%, so 51 steps are the
nearest to 53% at the ratio of 1.3, and the height follows the ratio.

The x grid of 1.728 um is the least common multiple of the 0.054 um site and
the pitches of the vertical layers M1 and M3 (0.036 um), M5 (0.048 um) and M7
(0.064 um). The y grid of 0.192 um is the least common multiple of the
pitches of the horizontal layers M4 (0.048 um) and M6 (0.064 um), which carry
the bank's pins. Every bank origin lies on both grids.

The SRAMs are arranged as follows, from west to east:

- a 16 um strip of logic at the pins (14 um of rows and the 2 um row halo),
  because rows narrower than 14 um beside a macro get no tap cells,
- the two tag SRAMs, stacked 2 um apart in the north-west corner (R0) with
  their pins facing the request pins on the bank edge,
- the west data SRAM (MY) on the south edge of the core, with the west victim
  SRAM (MY) flush with the north edge above it,
- the way-select channel, 21.466 um wide,
- the east data SRAM (R0) and above it the east victim SRAM (R0), flush with
  the east edge of the core.

The data SRAMs face each other across the way-select channel, and each victim
SRAM faces the same channel as the data SRAM below it, so a swap or an
eviction runs from one pin edge to the one above. The 6.144 um gap between
them is a plain channel of rows from the west strip into the way-select
channel. Macro heights stay on the 0.048 um M4 grid, which puts the SRAM pins
on tracks.

The partition is drawn as the east copy (R0) with all signal pins on its west
edge. The west copies are placed MY, which keeps every pin's y position, so
one pin order serves both orientations. The R0 copies land on the top's
tracks, and the MY copies land half a pitch off on the vertical layers (18 nm
on M3, 24 nm on M5, 32 nm on M7, run 007). Their pins are on M4 and M6, which
the mirror does not move, and the bank's abstract obstructs M1 to M6 over its
whole area, so no top wire on those layers meets an offset track.

Top and spine
-------------

The banks sit NW ``u_bank0`` (MY), NE ``u_bank1`` (R0), SW ``u_bank2`` (MY)
and SE ``u_bank3`` (R0) around the vertical spine. A plain channel runs
between the north and south banks on each side, and the west one carries the
L2 pins to the spine centre.

The spine width is set by wiring past the sensor. The sensor and its keep-out
take 20 + 2 x 3 = 26 um, and nothing below M7 may cross the sensor. At its
height the spine carries north to south the pass-through bus between its
stages (289 wires), the north banks' responses to the reorder buffers
(2 x 134), the fills and requests to the south banks, and clock, reset, scan
and configuration. We first counted about 710 such wires and made the spine
28 x 1.728 = 48.384 um wide, with lanes of 10.8 and 11.6 um beside the
keep-out. The first global route of the top (run 009) found 1,585 nets that
had to cross the line at the sensor's south edge and overflowed at the
sensor's corners, because the fill broadcast, the crossbar's fan-out and the
clock taps add to our count and the lanes also hold cells.

The spine was then made 40 x 1.728 = 69.12 um wide, and with it the top
routed with no global overflow (run 010). For revision 2 it is 42 x 1.728 =
72.576 um. The wider bank alone would have put the east and west bank columns
91 x 1.728 um apart, which is not a multiple of the 5.184 um pitch of the
top's M7 pairs, so that the banks would meet different strap patterns. Two
more grid steps give 93 x 1.728 = 160.704 um = 31 x 5.184 um, and more room
for wiring. The sensor sits on the 1.728 um grid as near the centre as it can
(origin 115.776, 111.744 um), which leaves lanes of 22.92 um and 23.656 um
beside the keep-out. They give 636 + 657 tracks on M3 and 477 + 492 on M5,
2,262 vertical tracks in all, and M7 crosses the keep-out.

.. list-table:: Top outline (revision 2)
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - width
     - 1.728 + 88.128 + 72.576 + 88.128 + 1.728 = 252.288 um = 146 x 1.728 um
   * - height
     - 1.152 + 114.624 + 11.904 + 114.624 + 1.236 = 243.54 um = 902 rows of 0.27 um
   * - bank origins
     - x 1.728 and 162.432 um, y 1.152 and 127.68 um (on both grids)
   * - channels between the north and south banks
     - 11.904 um = 62 x 0.192 um
   * - edge margins
     - at least 1.08 um (four rows) north and south, one grid step east and west
   * - die
     - 252.288 x 243.54 um = 61,442 um2

The spine's north half holds the skid buffers and ``tl1_cfg``, the centre the
sensor, the alarm register, the crossbar, the L2 arbiter and fill buffer (at
the mouth of the west channel) and the clock tree's centre tap, and the south
half the reorder buffers and return registers. The alarm register is held to
a 4 um square outside the keep-out at the sensor's ``alarm`` pin, and the
crossbar registers to a 4 um band across the spine just north of it, midway
between the request pins of the north and south banks. The placer arranges the
rest, except the two pass-through stages, which are placed by design.

Each pin segment of the pass-through bus has 418 ps (Port budgets), and the
segment between the stages a whole cycle less uncertainty, 863 ps. The bus
runs the whole height of the die from its north pins to its south pins, about
240 um. We therefore put stage 1 at the north pins and stage 2 at the south
pins, so that each pin segment is a few microns of wire and the long run falls
in the cycle between the stages, where repeaters take about a third of it. Each
stage's 288 data registers are held in a band across the spine at its edge of
the core, sized for the registers at 30% density (5.13 um tall), which leaves
room for the repair buffers beside them. At half density the band was so full
that legalization after global routing failed (run 013). In run 007, with no
bands, both stages landed in the north half of the spine.

Pins
----

Slots are counted on every other free track: M3 every 0.072 um, M5 every
0.096 um and M7 every 0.128 um on the north and south edges, M4 every
0.096 um and M6 every 0.128 um on the west edge. A track under or within two
pitches of a supply strap of its layer that reaches within 5 um of the edge is
not free. The north and south windows are the spine less 0.5 um at each end,
and the west window is the channel less 0.5 um at each end. Pins go to the
layers of their group in proportion to the slots, spread evenly.

.. list-table:: Top pins (revision 2, from the pin step's log)
   :header-rows: 1
   :widths: 18 10 40 32

   * - edge, window
     - pins
     - layers
     - slots used
   * - north, 71.576 um
     - 463
     - requests, ready, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` (174)
       on M3 and M5, ``pt_in_*`` (289) on M7
     - 174 of 1,593 (M3 100 of 916, M5 74 of 677), 289 of 384
   * - south, 71.576 um
     - 855
     - returns and ``scan_out`` (566) on M3 and M5, ``pt_out_*`` (289) on M7
     - 566 of 1,593 (M3 325 of 916, M5 241 of 677), 289 of 384
   * - west, 10.904 um
     - 162
     - ``l2_*`` on M4 and M6
     - 162 of 183 (M4 100 of 113, M6 62 of 70)

The west edge (162 pins against 113 slots on M4) does not fit on one layer,
and it is 89% full, so the channel has little room to shrink. The south edge
(566 pins against 916 slots on M3) would fit on M3, and keeps two layers so
that its wires spread over both.

The bank has 342 signal pins on its west edge. They alternate between M4 and
M6, at least 0.192 um apart on a layer and clear of the M6 supply straps, and
run from south to north in the order of the data flow: responses beside the
data SRAMs' read ports, clock and reset, fills beside their write ports, then
requests next to the address pins and tag SRAMs, misses, configuration and
scan. The 112.32 um edge has 585 such places on each layer, less the M6
straps.

Hold buffers
------------

A bank has 494 SRAM input pins: 2 x 138 on the data SRAMs, 2 x 36 on the tag
SRAMs and 2 x 73 on the victim SRAMs. At FF each needs about 55 ps of hold
(the SRAM's 55 ps, 8 ps uncertainty and about 20 ps of skew, less about 28 ps
of clock-to-output of the driving flop). A hold buffer (``HB1xp67``) gives 10
to 12 ps at FF, so each pin takes about 5 buffers, about 2,500 a bank. At
0.058 um2 each they take about 146 um2, about 1.5 points of utilization above
the 52.8% start. The SRAM hold figure comes from the abstract Liberty, so this
is an estimate until the first bank with a clock tree.

Spare cells
-----------

From release 1.3 both levels carry clusters of spare cells, so that a fault
found after the base layers are fixed can be mended in metal and vias alone.
A cluster holds the cells that the usual fixes need: an inverted or gated
enable, a changed condition of two to four terms, a counter or state bit, or a
retimed signal.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 22 22 10 46

   * - cells
     - master
     - count
     - inputs
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 2
     - nets ``spare_NN_lo`` and ``spare_NN_hi``
   * - ``inv_0``, ``inv_1``
     - ``INVx2``
     - 2
     - low
   * - ``buf``
     - ``BUFx2``
     - 1
     - low
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x2``
     - 2
     - high
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x2``
     - 2
     - low
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 2
     - high
   * - ``xor2``
     - ``XOR2x2``
     - 1
     - low
   * - ``ao22`` (2:1 mux)
     - ``AO22x2``
     - 1
     - low
   * - ``flop``
     - ``SDFHx2``
     - 1
     - D low, clock, scan enable and chain as any flop

Every cell is LVT (``_ASAP7_75t_L``), the threshold of the design's flops.
Instances are named ``spare_NN_kind``. Gate outputs are left open, and each
gate input is tied to its own cluster's tie cells, so that a fix breaks only
nets of that cluster.

The spare flop is an ordinary clock and scan sink. Its clock pin is put on
the clock port's net before the tree is built, so the tree builder makes it a
leaf of the ungated tree. A gated leaf would update the flop only on that
gate's enable, which scan shift hides. Its scan enable is ``scan_en``, and the
stitching after global placement puts it on the nearest chain like any other
scan flop. Only its D input is tied, so a fix rewires D and QN and nothing
else.

**Drives.** A fix runs from the logic out to a cluster up to the distance
bound away and back, 40 to 50 um of wire, which is about 8 fF, and then
drives up to four inputs. With four ``INVx2`` inputs (1.15 fF each) the load
is 12.6 fF. Each kind takes the smallest drive whose output transition at SS,
from a 40 ps input, stays within 100 ps, under a third of the kit's 320 ps
limit, so that a fix leaves its sink's slew near that of an ordinary net.
``make spare-drives`` (``scripts/spare_drives.py``) reads the SS Liberty and
prints the table below.

.. list-table:: Spare drives at 12.6 fF, SS
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - kind
     - smallest drive
     - transition
     - chosen
     - transition
   * - inverter
     - ``INVx1``
     - 149.0 ps
     - ``INVx2``
     - 78.1 ps
   * - buffer
     - ``BUFx2``
     - 77.1 ps
     - ``BUFx2``
     - 77.1 ps
   * - NAND2, NOR2
     - ``x1``
     - 155.8, 146.9 ps
     - ``x2``
     - 85.4, 80.2 ps
   * - XOR2
     - ``XOR2x1``
     - 150.5 ps
     - ``XOR2x2``
     - 78.8 ps
   * - AO22
     - ``AO22x1``
     - 150.0 ps
     - ``AO22x2``
     - 78.8 ps
   * - AOI22, OAI22
     - ``x1`` (largest)
     - 154.1, 156.8 ps
     - ``x1``
     - 154.1, 156.8 ps
   * - scan flop
     - ``SDFHx1``
     - 154.8 ps
     - ``SDFHx2``
     - 90.1 ps

The kit has no AOI22 or OAI22 above ``x1``. Those two stay within the 320 ps
limit at the full load, and a fix that must drive the far end from one of
them adds the cluster's buffer.

**Where.** Clusters are placed and fixed after the macros, taps and pins and
before global placement (``flow/common/spares.tcl``, as the first step of the
placement stage). A cluster takes two stacked rows, at most 3.6 um long (2.0 um2 in
all). Its place is chosen from candidate spots every 2 um along every pair of
free rows, which already leave out the macros' halos and the sensor's 3 um
keep-out. Every fourth row is sampled each micron and every signal pin at its
centre, and clusters are chosen greedily, each time the spot that brings the
most samples within the bound less 1 um of its centre, until every sample is
(``flow/common/spare_cover.py``). The 1 um margin covers the rows and points
between samples. The bound is 20 um in the bank and 25 um at the top. A plain
square grid meets the same bound at a pitch of 19 x 1.414 = 26.9 um in the
bank, but the bank's rows are strips between the SRAMs, so many grid points
fall in a macro and the fill-in clusters beside them brought the count to 23,
against 14 from the cover. At the top a first cluster stands 6 um outside the
sensor at its ``alarm`` pin, inside the alarm region's 4 um square (3 to 7 um
out), whose group holds only the alarm registers and lets other cells in, within
10 um of every register of ``u_alarm``.

.. list-table:: Spare clusters of release 1.3 (``make spare-ready``)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``tl1_bank``
     - ``tl1_top``
   * - bound
     - 20 um
     - 25 um
   * - clusters
     - 14
     - 30
   * - spare cells (14 a cluster)
     - 196
     - 420
   * - farthest register
     - 18.18 um
     - 24.18 um
   * - farthest signal pin
     - 18.97 um
     - 24.00 um
   * - spare share of the synthesized cells
     - 2.5% of 7,979
     - 1.8% of 22,866
   * - spare share of the core area
     - 0.26%
     - 0.09%

At the top, ``spare_00`` lies within 2.0 um of all 7 registers of
``u_alarm``.

**Sign-off.** The spares lie outside every compared cone. Gate outputs are
open, and the flop's QN reaches only the next flop's SI, which scan enable
low leaves out, so sign-off's equivalence, rtl and coverage checks need no
statement for them, and the RTL has no spare wrapper that coverage or mutants
would need to leave out. Sign-off's cell figures count the spares with the
function's cells. Our own figures give them apart (``make spare-ready``).

**In use.** Release 1.4 takes 4 spare cells of each bank and 16 of the top
for the gates of its scan outputs (ECO of release 1.4). Every other spare
cell is as release 1.3 placed it.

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

- A bank uses M1 and M2 rails, M5 straps and M6 straps at a 5.4 um pitch, and
  its supply pins are its M6 straps. The SRAM supply pins are M4 bars across
  each macro, which the M5 straps cross.
- The top's M7 carries VSS and VDD straps 0.544 um wide. In the spine and
  the channels a pair repeats every 5.184 um. Over each bank the pairs repeat
  every 1.296 um, with a VSS and a VDD strap 0.324 um either side of the
  bank's centre line, and stop 2.4 um short of the bank's edges, so that the
  router still reaches the bank pins. The top routes no signal on M7 over a
  bank. M7 straps also cross the sensor, which only M1 to M6 must keep clear
  of, and its M7 supply pins join the M8 straps above it.
- M8 and M9 alternate VSS and VDD straps 2 um wide (the M8 maximum) about
  4.167 um apart, so each rail repeats every 8.333 um and six of its straps
  span the 50 um bump pitch. The first VSS strap is centred 6.25 um
  south-west of the sensor's centre. The banks route signals up to M6 and the
  top up to M7, and M8 and M9 carry power only.

The static drop limit of 2.5% per rail is divided between the levels because
their drops add. A bank takes 0.5% and the top 2.0%. A bank is fed over its
whole M6 area and drops little (0.42% in run 008), while the top carries
about 3.4 W/mm2: 199 mW over 0.0586 mm2 on the workload, of which the four
banks take 179 mW. The sensor pins must stay within 1.0%, with a VSS bump
6.25 um south-west and a VDD bump 6.25 um north-east of the sensor's centre.
For IR analysis a ``fakeram_256x128`` draws 6 mW, a ``fakeram7_128x64`` 3 mW,
a ``fakeram7_64x28`` 1.5 mW and the sensor 2 mW. We model each bump as five
sources over its 10 um pad along the M9 strap of its net, and the bump map we
assume is stated in the Sintra-TL1 integration notes.

Sign-off takes 0.4 ohm a square on M7 to M9 and 6.3 to 8.2 ohm a cut on V6 to
V9, and its solver draws a bank's current at the middle of each of the bank's
M6 straps (1.3 ohm/um). The first grid, with 1.6 um M8 and M9 straps every
25 um a rail and M7 every 10.8 um, dropped 5.3% at the banks' centres (run
010). Wider and denser M8 and M9 straps gave 2.8%, and M7 pairs beside each
bank's centre line 1.9% (run 011), which left too little margin, so the M7
over the banks became the dense pairs above.

Bank port budgets
=================

Every bank output comes from a flop. Every bank input is used only in the
cycle in which it arrives and ends in a register of the bank at the next edge
(``req_*`` in S1, ``fill_*`` in the fill register and the
sequencer, ``cfg_*`` and ``rst_n`` in plain registers). Each budget therefore
splits one cycle between the spine and the bank. The bank
constraints give every input an input delay of 500 ps and every output an
output delay of 613 ps, both referred to the clock at the bank's registers,
with minimum delays of 0. An input then has 888 - 500 - 25 = 363 ps inside
the bank, and an output must reach its pin within 888 - 613 - 25 = 250 ps of
the clock. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 10 fF,
the spine wire up to its first buffer.

.. list-table:: Bank ports in mode ``func``
   :header-rows: 1
   :widths: 38 8 27 27

   * - ports
     - dir
     - at the bank pin
     - left on the spine side
   * - ``req_valid``, ``req_addr[25:0]``, ``req_quad[1:0]``, ``req_port[1:0]``, ``req_slot[2:0]``
     - in
     - arrives 500 ps after the clock, 363 ps to S1
     - 500 ps from the spine's registers through arbitration and the request select
   * - ``req_ready``
     - out
     - valid 250 ps after the clock
     - 250 ps to the bank's request pins through the arbiter (see below)
   * - ``resp_valid``, ``resp_data[127:0]``, ``resp_port[1:0]``, ``resp_slot[2:0]``
     - out
     - valid 250 ps after the clock
     - 613 ps to the reorder buffer, less setup
   * - ``miss_valid``, ``miss_addr[25:0]``
     - out
     - valid 250 ps after the clock
     - 613 ps to the pending flags
   * - ``fill_valid``, ``fill_data[127:0]``
     - in
     - arrives 500 ps after the clock, 363 ps to the fill register and its clock gate
     - 500 ps from the fill buffer head
   * - ``fill_ready``
     - out
     - valid 250 ps after the clock
     - 613 ps to the fill buffer pop and the credit register
   * - ``cfg_victim_en``, ``cfg_threshold[3:0]``, ``cfg_invalidate``
     - in
     - arrives 500 ps after the clock, 363 ps
     - 500 ps
   * - ``idle``
     - out
     - valid 250 ps after the clock
     - 613 ps to the drain check
   * - ``rst_n``, ``scan_in[3:0]``
     - in
     - arrives 500 ps after the clock, 363 ps
     - 500 ps
   * - ``scan_out[3:0]``
     - out
     - valid 250 ps after the clock
     - 613 ps
   * - ``scan_en``
     - in
     - held at 0 in ``func`` and 1 in ``shift``
     - static

In mode ``shift`` every bank port has 5,000 ps. The tightest loop is
dispatch. ``req_ready`` leaves the bank at 250 ps, and the spine must grant,
select and drive the request back to the same bank's pins by 500 ps, so the
arbiter for each bank sits at that bank's pins. The 613 ps for outputs leaves
the spine time for the reorder buffer's write decode and the L2 arbiter in the
same cycle.

The top is timed with the bank's Liberty views, whose setup at each input pin
is that pin's own path inside the bank, not the budget. Closed that way, the
spine reached the request inputs 594.6 ps, the fill inputs 618.3 ps and
``rst_n`` 518.6 ps after the bank's clock (run 014), on bits whose paths inside
the bank are short, so flat timing passed while the split did not hold. The
top's constraints therefore give every bank input pin an output delay of
888 - 500 - 25 = 363 ps in mode ``func``, which holds the spine's side to
500 ps as well. The outputs need no such constraint: the bank's own sign-off
holds them to 250 ps, and the spine's side then has the flat slack of the
group less the part of the 250 ps that the bank did not use.

Flat timing checks the split on the final layout. For each group it reports
the worst path through the bank pins at SS and FF, and at SS the latest
arrival at the pins (at the first cells past each pin) less the mean clock
arrival at that copy's registers, which must be at most 500 ps for inputs and
250 ps for outputs.

.. list-table:: Bank port groups in flat timing (run 015)
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - group
     - setup at SS
     - hold at FF
     - latest arrival at the pins, SS
     - spine's side
   * - request inputs (``req_valid``, ``req_addr``, ``req_quad``, ``req_port``, ``req_slot``)
     - +181.4 ps
     - +83.8 ps
     - 444.2 ps (at most 500)
     - 55.8 ps to spare of 500
   * - fill inputs (``fill_valid``, ``fill_data``)
     - +148.7 ps
     - +88.4 ps
     - 456.5 ps (at most 500)
     - 43.5 ps to spare of 500
   * - configuration inputs (``cfg_*``)
     - +335.4 ps
     - +110.1 ps
     - 361.8 ps (at most 500)
     - 138.2 ps to spare of 500
   * - ``rst_n``
     - +286.1 ps
     - +115.2 ps
     - 393.3 ps (at most 500)
     - 106.7 ps to spare of 500
   * - request outputs (``req_ready``, ``resp_*``)
     - +86.9 ps
     - +38.5 ps
     - 200.4 ps (at most 250)
     - +37.3 ps (flat slack less 49.6 ps)
   * - miss outputs (``miss_*``, ``fill_ready``)
     - +112.5 ps
     - +44.7 ps
     - 207.2 ps (at most 250)
     - +69.7 ps (flat slack less 42.8 ps)
   * - ``idle``
     - +110.0 ps
     - +93.0 ps
     - 179.5 ps (at most 250)
     - +39.5 ps (flat slack less 70.5 ps)

ECO
===

ECO of release 1.2
------------------

Release 1.2 made revision 3 as a functional ECO on release 1.1's routed top,
so that release 1.1's RTL, tests and scripts stayed as they were. Its stage
copied the resynthesized cone of ``u_alarm``'s changed registers (6 new
registers and 20 gates) into release 1.1's database, placed it in the alarm
region with every other cell locked, stitched the new flops behind the alarm
register and rerouted incrementally. Its sources are in release 1.2's commit
6fcac48 (``eco/revision3.patch``, ``flow/top/eco.tcl``,
``scripts/eco_cone.py``, ``tools/eco.mk``).

From release 1.3 revision 3 is in the RTL and both levels are laid out anew
with spare cells (Spare cells), so the ECO stage, which applies only to
release 1.1's database, is no longer built. The window script
``scripts/eco_windows.py`` stayed: given the layout before and after, it names
the 10 um windows of sign-off's DRC grid that hold a changed cell or net, and
by the same grid it names the windows that the draws of a level have reached
(``make eco-windows``, ``make drc-windows``). Release 1.4 is the first ECO
that uses the spares (ECO of release 1.4).

The figures of release 1.2's ECO came from sign-off's frozen check and the
stage's own report (run 020).

.. list-table:: ECO of revision 3
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1
     - ECO
   * - cells added, removed, resized, moved
     -
     - 26, 0, 0, 0
   * - nets rerouted
     -
     - 33
   * - dead gates swept
     -
     - 0
   * - top setup slack at SS, ``func``
     - +58.9 ps
     - +58.6 ps
   * - top hold slack at FF, ``func``
     - +12.6 ps
     - +12.6 ps
   * - scan chain 21
     - 731 flops
     - 737 flops

ECO of release 1.4
------------------

The fault is in every layout up to release 1.3. In mode ``func`` each bit of
``scan_out`` follows the last flop of its chain, because the scan stitching
drives each scan output from its chain end, while the RTL ties ``scan_out``
to 0 and the interface told the user to ignore it. The routed netlists
therefore differ from the RTL on 26 outputs in the functional mode. Sign-off's
equivalence had to leave them out (``scan_out*`` among the inserted ports), no
check of the function covers these pins, and at the chip the block's test
routes toggle at the functional clock and carry internal state out of it.

The fix holds every scan output at 0 while ``scan_en`` is 0. Each scan output
becomes ``scan_en`` AND its chain end, made from spare cells alone as a
metal-only ECO on release 1.3's routed databases of both levels. Release 1.3's
RTL, base scripts and databases stay as they are, and ``make`` still rebuilds
release 1.3 before the ECO runs on it. Its DEF and netlists must be byte-equal
to those of run 021, and its GDS equal by KLayout's LayoutDiff, because the
GDS header carries a date.

- **Where the gate goes.** Each gate goes between the net that fed the
  chain-end buffer and that buffer's A pin (``scan_out_driver_k`` in the bank,
  ``scan_out_K_buffer`` at the top), so a buffer still drives every switching
  port and only the chain-end branch moves. The last flop's other loads stay
  on their net. Each bank gates its own four chains, so all four instances
  carry the fix, and the top passes bits 0 to 15 from the banks as before. The
  top gates its ten spine chains (bits 16 to 25).
- **Form.** An AND is either the cluster's AO22 with A1 on the chain end, A2 on
  ``scan_en`` and its second pair left on the cluster's tie-low net, or a
  NAND2 (A on the chain end, B on ``scan_en``) into an inverter over the new
  net ``eco_scan_nand_K``. Either drives the new net ``eco_scan_out_K`` into
  the buffer, where K is the port bit. Both forms are non-inverting, so
  every chain keeps release 1.3's polarity, and no inverting form is used. The
  ``scan_en`` input takes the nearest driver of the ``scan_en`` tree that
  carries true ``scan_en``, never a tie net or the port. The tree holds
  inverter pairs, so the stage traces the polarity of every driver.
- **The stage.** One stage per level runs on release 1.3's routed database,
  made by release 1.3's rules, and writes to its own build folder, so release
  1.3's databases and digests are untouched. It finds the chain ends, their
  buffers, the ``scan_en`` drivers and the free spare gates by query, takes the
  used gate inputs off their tie nets, connects them and routes the changed
  nets incrementally on the existing routing. It runs no placement,
  legalization, sizing, buffering or filler command. The bank's ECO runs
  first. The top's ECO reads the ECO bank's views and merges the ECO bank's
  GDS, named by a variable, and so do the window script and the top ECO's
  sign-off configuration.
- **Timing.** ``scan_en`` is a case constant in both modes. In the bank a
  gated output is a constant 0 in ``func``, and in ``shift`` the gate adds one
  stage to a path with more than 4.5 ns of slack. At the top the banks are timed
  by their Liberty views, whose clock-to-``scan_out`` arc carries no function,
  so the top still times ``scan_out[15:0]`` in ``func`` against 355 ps through
  that arc, now longer by the gate and its detour. The ECO report
  (``make eco-report``) gives before and after the top's ``func`` slack at SS
  on ``scan_out[15:0]``, the ``shift`` slack of every scan output at SS and
  FF, every rerouted net with its length, and the load and transition of each
  spare that drives a new connection, against the 12.6 fF and 100 ps of Spare
  cells. This is the first use of those drives. The path from ``scan_en`` to
  ``scan_out`` is combinational and untimed in both modes.

The stage counts, per level, the free ANDs within the distance bound of each
chain's last flop before it chooses any. A cluster offers three: its AO22,
and each of its two NAND2 with one of its inverters. The chain ends with the
fewest ANDs in reach then choose first, each from the nearest cluster that
has one left, the AO22 before a NAND2. The counts below are from the stage's
report on both levels and from ``make spare-ready-eco``.

.. list-table:: Gates of the scan outputs, release 1.4
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``tl1_bank``
     - ``tl1_top``
   * - chain ends to gate
     - 4 (bits 0 to 3)
     - 10 (bits 16 to 25)
   * - bound from the last flop
     - 20 um
     - 25 um
   * - clusters in reach of a chain end
     - 6 of 14
     - 4 of 30
   * - free ANDs in reach, before the choice
     - 18
     - 12
   * - ANDs used
     - 4 AO22
     - 4 AO22, 6 NAND2 with an inverter
   * - spare cells used
     - 4
     - 16
   * - clusters used
     - ``spare_01``, ``spare_02``, ``spare_10``, ``spare_13``
     - ``spare_01``, ``spare_08``, ``spare_14``, ``spare_24``
   * - free ANDs left in the clusters used
     - 2 in each
     - none in ``spare_01`` and ``spare_14``, 1 in ``spare_08`` and
       ``spare_24``
   * - free ANDs left in the level
     - 38 of 42
     - 80 of 90
   * - registers and pins that lost their last free gate of a kind within
       the bound
     - 240 registers and 96 pins (AO22)
     - 1,641 registers and 855 pins (AO22), 202 registers and 236 pins
       (NAND2 and inverter)

In the bank every chain end took the AO22 of its nearest cluster, 8.35 to
10.61 um from the last flop. At the top the ten chains end in stage 2 flops of
the pass-through bus along the south edge, within reach of only four
clusters. ``spare_14`` gave all three of its ANDs to bits 16 to 18 (2.25 to
12.33 um), ``spare_01`` all three to bits 19 to 21 (15.05 to 22.99 um), and
``spare_24`` and ``spare_08`` two each to bits 22 and 23 and bits 24 and 25
(18.07 to 20.26 um). Two ANDs are left within reach of the spine's chain ends,
one in ``spare_08`` and one in ``spare_24``, and ``spare_01`` and ``spare_14``
have no NAND2 or inverter left. The cells and nets of every gate are listed
in the Sintra-TL1 integration notes (Spare clusters).

- **Sign-off.** Each level has an ECO configuration with the same locked
  limits and a ``[frozen]`` table against release 1.3's routed database that
  keeps ports, pins, pin order, outline, placement, base layers and clock
  tree, with no exception. Its own goals are no cell added, removed, resized
  or moved. Its ``[[inserted]]`` table lists ``scan_in*`` only, so sign-off's
  equivalence and RTL checks compare ``scan_out`` with ``scan_en`` at 0
  against the RTL's 0. The testbench patch in ``eco/``, applied to a copy,
  checks in every run that all 26 bits of ``scan_out`` are 0 at every edge in
  ``func``, so the gate-level runs on the ECO netlists check it too. Release
  1.3's netlists still pass their own checks on main. Each ECO configuration
  has a ``[[fault]]``, ``chain_ungated``, that puts one chain end back on its
  buffer (bit 0 in the bank, bit 16 at the top) and must fail equivalence.
- **Own checks.** Every own check of release 1.3 runs on both ECO layouts
  (Verification), and every chain must keep release 1.3's length and
  polarity. Only
  the chain tracers and the scan shift simulation see mode ``shift``, because
  sign-off's equivalence and gate-level runs hold ``scan_en`` at 0.
- **DRC.** The windows that the ECO changed are named at each level and
  drawn. At the top these are the top's own changed windows and the bank's
  changed windows mapped through each instance's origin and orientation (two
  R0, two MY), drawn on the top with the ECO bank merged
  (``make eco-windows-bank``, ``make eco-windows-top``). The bank's 12 changed
  windows were all drawn. At the top, 81 windows changed (17 of the top's own,
  64 mapped from the bank), and sign-off's draws reach a window over a bank
  copy at a few percent a draw, so seeds were screened by their clips before
  their decks ran (``scripts/drc_screen.py``) and the best drawn; the windows
  left undrawn are named in run 023. The undrawn base windows stay as run 022
  named them.

The base flow's scan stitching does not yet make these gates, so the gates
exist only as this ECO stage, which runs on whatever base layout the flow
builds.

Release 1.5
-----------

Release 1.5 brings the take rule (Hit pipeline, Taking requests) into the
spine's RTL. The bank's RTL is unchanged, so the bank is release 1.3's,
rebuilt equal to run 021, with the ECO of release 1.4 on it. The top is laid
out anew from the new RTL by the same scripts, floorplan, pins, grid, budgets
and spare clusters, and the same ECO stage then gates the spine's ten scan
outputs with spare gates of the new layout. No script of an earlier ECO is
left unused: the scan-output stage is the only ECO, and it runs on both
levels as before.

On the new top the stage found the same four clusters in reach of the
spine's chain ends and split the bits as before: ``spare_14`` takes bits 16
to 18 (2.20 to 11.46 um), ``spare_01`` bits 19 to 21 (15.99 to 24.21 um),
``spare_24`` bits 22 and 23 and ``spare_08`` bits 24 and 25 (15.89 to 19.94
um), again leaving a NAND2 with its inverter in ``spare_24`` and
``spare_08`` (run 024). The top's setup slack at SS is +32.8 ps, and the
worst path of the whole design is the bank's (+30.1 ps in flat timing).


Release 1.6
-----------

Release 1.6 brings revision 7 (Taking requests) into the crossbar's RTL; the
rest of the RTL is release 1.5's. The bank is again release 1.3's, rebuilt
equal to run 021, with the ECO of release 1.4. The top is laid out anew by
the same scripts, with one flow change: its timing repair aims at 10 ps of
setup slack, to keep a margin on the rule's paths from the north pins to the
ready flops. The same ECO stage gates the spine's scan
outputs on the new layout, again from ``spare_14`` (bits 16 to 18),
``spare_01`` (19 to 21), ``spare_24`` (22) and ``spare_08`` (23 to 25), and
leaves both NAND2 of ``spare_24`` free (run 025). The spine has 23,316
function cells and 7,396 scan flops. The top's
setup slack at SS is +15.4 ps, and the worst flat path is now the spine's
(+20.0 ps, from ``l2_req_ready`` into the L2 arbiter), ahead of the bank's
+30.1 ps.

Release 1.7
-----------

Release 1.7 brings revision 8 into the crossbar's RTL: term 2 of the take
rule starves only the late read's bank (Taking requests). The rest of the RTL
is release 1.6's, the bank is again release 1.3's, rebuilt equal to run 021,
with the ECO of release 1.4, and the top is laid out anew by the same scripts
with one flow change: from the clock tree on, each signal port's net that
ends on one buffer is kept as it stands, so that timing repair cannot remove
the buffer behind the port. The same ECO stage gates the spine's scan
outputs from ``spare_14`` (bits 16 to 18), ``spare_01`` (19 to 21),
``spare_24`` (22) and ``spare_08`` (23 to 25), and leaves both NAND2 of
``spare_24`` free (run 026). The spine has 23,402 function cells (sign-off's
count, buffers and tie cells left out) and 7,396 scan flops. The top's setup
slack at SS is +35.1 ps, and the worst flat path is the bank's (+30.1 ps),
ahead of the spine's take rule paths from the north pins (+37.5 ps).

Verification
============

The reference model (``model/tl1_ref_pkg.sv``, SystemVerilog without DPI) and
this specification come before the RTL. The self-checking testbench
``tb/tl1_tb.sv`` is written from the specification. It drives the four ports,
an L2 model with random latency, ready and credit behaviour, the pass-through
bus and the sensor model, and the reference model predicts every return (data,
tag and port order) and the L2 traffic. A run ends with ``BENCH PASS`` or
``BENCH FAIL``.

Every run checks these:

- the data and tag of every return and each port's order, and in exact phases
  (each bank read by one port) the hit or miss of every read and the order of
  the L2 requests,
- on the L2 side, that an id is never requested again before its four beats
  have been taken, that a request stays stable until it is accepted, and that
  credits never pass 8 and are all back at the end,
- no return, L2 request or credit while the block holds its reset, and no
  request taken at an edge where the north region is in reset,
- reads of lines right after their fills, so an SRAM model that ORs writes
  or drives X fails,
- the bank at its SRAM pins: the SRAM models report every access, and the
  bench follows each bank edge by edge with the reference. It checks that a
  lookup reads all four SRAMs of one set, which read it is (the arbiter's
  choice among the offered heads by class, age and the tie order, or the queue's
  head replaying at the first free edge), and that each SRAM operation of miss work executes at the
  first free edge from its offer (eviction reads, their victim writes at the
  next edge, swap reads and writes through the fill register, fill writes,
  the tag write at L), and that every fill beat crosses at the edge that the
  ``fill_ready`` rule gives,
- the hold of the fill buffer's head by every line that it follows exactly,
  against the bound of The fill register and ``fill_ready``,
- ``reqP_ready`` of every port in every cycle out of reset against a model
  of the take rule (the due test, banks at risk, the valve on late reads and
  the clause for stalled cycles), with the cycles that the model cannot follow
  (after a drain it cannot place, and two cycles before a reset) counted and
  printed,
- every cycle that a read waits at its port's head: a grant to another port
  (c), a stall for the alarm, a drain or an admission count (s), or a guard
  cycle (g), which must follow 8 lookups in a row with miss work waiting and
  come at least 9 cycles after the last one,
- the latency rule on every hit, in every run: every hit returns within 9
  cycles of the cycle in which it was taken, but for the three exceptions of
  the interface (Latency), and each run prints how many hits each exception
  left out. A hit taken into an empty skid buffer and not held behind its
  port's previous return also takes exactly 6 + c + g + s cycles, at most one
  of them a guard cycle. ``FIGURE hit_latency_max_cycles`` and
  ``FIGURE hit_behind_miss_cycles`` are the worst of the hits that the rule
  does not except,
- the latency of every hit of a collision on an idle bank (reads of several
  ports taken at one edge with nothing else of the bank outstanding), from a
  replay of the arbiter over its reads by age and the tie order, with each
  reorder slot freed at the edge that loads its return,
- the return cycle of every read (three edges after the lookup that hit, or
  the cycle after its port's previous return), and a watchdog on progress,
- the end of every drain: the bench finds cycle D from the SRAM pins and the
  L2 side, holds dispatch stopped from cycle X+1 to D+1 and expects it again
  in D+2, and changes the L2 model's content and the reference at the end of
  cycle D, so every read near an invalidate has one expected content, that of
  the side of the drain on which it was dispatched,
- ``retP_data`` and ``retP_tag`` in every cycle in which ``retP_valid`` is 0,
  from the port's first return on: the values of its last return, or in cycle
  c+3 of a reset those of the read that the reset drops if it was due then.

The reference (``model/tl1_ref_pkg.sv``) follows revision 2: the miss queue
in miss order, the replaced way's valid bit cleared at E+1, the way chosen
with ``lru`` as it stands in the head's S2 cycle, the counter counting swaps,
and each replay against the state left by the work ahead of it. A bank's
prediction is given up, and its checks at the SRAM pins with it, only where a
``THRESHOLD`` packet lands in the window of edges in which the pins cannot
tell when it applied and the choice of a set move depends on it, until the
next reset. The reference also counts the L2's content, which advances when
an invalidate takes effect at the end of cycle D, and every read expects the
content in force when it was dispatched. While a bank's prediction is given up, the bench takes D from the
first dispatch after the stop instead.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 26 74

   * - run
     - content
   * - ``+test=workload``
     - rotating-permutation hit stream after warm-up, which prints
       ``FIGURE hit_quads_per_cycle``, fails below 3.8 quads a cycle or on any
       L2 request, and gives the activity for power (the window between
       ``FIGURE workload_from_ns`` and ``workload_to_ns``). After the window
       it runs the contention input of ``+test=contention``, so that its
       ``FIGURE hit_latency_max_cycles``, which sign-off's goal reads, covers
       hits under contention
   * - ``+test=contention``
     - four lines of one bank read once, then two, three and all four ports
       stream 200 reads each of their own line to that bank, a read offered
       every cycle, and then the four streams with port 3 reading a missing
       line of the bank about once in 20 reads. Without a parked read each hit
       takes 6 to 5 + k cycles and the bank answers one read a cycle in steady
       state (``FIGURE contention_k_ports_quads_per_cycle``, at least 0.99);
       every hit but those of the exceptions takes at most 9
   * - ``+test=stream``
     - one port streaming to one bank, and each port to its own bank in all
       four mappings, at one quad a cycle per port, then two-, three- and
       four-way conflicts on an idle bank with the latency of each port checked
       (6 to 9 cycles in the tie order). Then, in each bank, ports 1 to 3
       stream hits to the bank while an evicting fetch waits, so that the bank
       looks up in nearly every cycle and the guard fires, and each hit takes
       at most 9 cycles. Then four ports stream to one bank without pause
       while port 0 misses every 20 reads: the hits of ports 1 to 3 take at
       most 9 cycles and every miss is served. Last come the inputs of
       revision 7, each also a test of its own: four ports on random banks
       (``take_random``, at least 2.6 quads a cycle over 20,000 cycles, with
       the first 4,000 cycles printed unchecked, since on that window the
       draw moves the figure by about 0.02), port 0 streaming to a bank of its
       own beside a parked miss (``beside_parked``) and beside two ports
       contending in another bank (``beside_contention``), one quad a cycle
       each, and a late read of a port with a parked miss beside three
       streams to its bank (``late_valve``), which the valve must let through
       within 16 cycles of reaching its head, port 0 streaming to a bank of
       its own while port 3's late reads starve another bank
       (``own_bank_valve``, one quad a cycle, also while port 3 misses one
       read in eight), and reads that turn late at their heads behind three
       streams, over start cycles and gaps (``late_bound``, at most 16 cycles
       from the head and 13 from turning late)
   * - ``+test=random`` with ``+seed=1``, ``2`` and ``3``
     - four segments of exact and loose random traffic, each with a head-miss
       phase and ending in a reset. In the head-miss phase a miss waits at one
       port's head while the port streams hits to the other banks, and the
       port must take exactly 9 requests. The seed sets the L2, from ready in long stretches with short
       fill latency to ready at random 30% of the time with long latency
   * - ``+test=victim``
     - conflict sets thrashed through the victim buffer at thresholds 1, 0, 3,
       8 and 15, with set moves, held requests to the moving set, a spill that
       overruns the buffer and an invalidate between passes, then every set of
       every bank counted up to threshold 15 and moved, then the exact
       latencies of an evicting fetch (20 cycles), a set move with its swap
       (26) and a plain swap (22) at an L2 latency of one cycle. Then another
       port reads the line that a fetch, a swap or a set move takes out of its
       set, at gaps of 0 to 22 cycles after the miss; sixteen reads of four
       ports miss in one bank while the L2 takes no request; and a hit meets
       each crossing of four back-to-back fill beats
   * - ``+test=config``
     - configuration packets of every register amid traffic on all ports,
       invalidate-all during a miss and during a swap while the L2 model
       changes its data at the end of each drain, an invalidate 0 to 3 cycles
       behind a read that sits in a bank's input register, and in every bank
       reads of ports 1 to 3 at offsets of -4 to 8 cycles from an invalidate,
       each with the content of its own side of the drain. Then the victim
       buffer switched off and on in every bank, the LRU bit of every set, and
       invalidate-all, victim buffer off and victim buffer on, each while
       reads of three ports are parked behind a slow fetch
   * - ``+test=parity``
     - a tag bit (0, 3, 10, 20, 26 or 27) flipped on one tag write in every
       bank, then reads of the true address, a line of the same set and, for
       an address bit, the address that the corrupted tag names; then in each
       bank a tag error written by a fill with reads of three other ports
       parked on the same set
   * - ``+test=alarm``
     - the reset values held against full droop, three droop alarms during
       traffic cleared by level, trim and droop, configuration packets during
       the alarm, north ready during the stall, an alarm that only reset
       clears, and trim 48 with level 30 (no alarm at droop 14, an alarm at
       15), printing ``FIGURE alarm_stall_cycles``; in one episode, reads of
       port 0 are parked behind slow fetches while the alarm stands. In
       revision 3 it also measures the hold in each episode and after pulses
       of 1, 2, 3, 8 and 30 cycles, prints ``FIGURE alarm_hold_cycles`` and
       fails on any value but 16, and then runs the four parts below, which
       also run alone
   * - ``+test=alarm_chatter``
     - revision 3: alarms of periods 2 to 20 at up to four phases and two high
       times (135 cases, holds that end with the register low and high),
       dispatch checked at every edge; an ``ALARM_LEVEL`` packet behind a read
       at port 0's head, consumed after the first hold that ends low; an alarm
       high at the end of each of 8 holds, which lets no read through until a
       reset
   * - ``+test=alarm_raise``
     - revision 3: a raise of 1 or 4 cycles at every offset 1 to 17 edges
       after a fall, the first dispatch at j+18 or after the next hold, and a
       collision of four ports in one bank during a hold
   * - ``+test=alarm_reset``
     - revision 3: a reset with the alarm standing (level 0, droop 40) and
       resets 1, 2, 5, 15, 16, 17, 18 and 25 edges after a fall, each
       followed by the first request at the edge that the interface gives
   * - ``+test=alarm_packets``
     - revision 3: packets and a read behind them taken during a hold (the
       read at exactly j+18), and an invalidate during a hold whose drain
       ends inside the hold and, behind a slow fetch, after it
   * - ``+test=reset``
     - random inputs before the first reset, the reset values (a set move at
       threshold 8 through the victim buffer), and resets of 2 and 3 cycles in
       mid-traffic, with an invalidate or an alarm in flight in some, each
       followed by a request in the first cycle that ready allows, and resets
       of 2 cycles aimed 0 to 16 cycles after a miss into a fill, an evicting
       fetch and a victim swap, with reads of three other ports parked behind
       it, after which no L2 request comes without a read and every
       interrupted line is fetched again exactly once
   * - ``+test=passthru``
     - the pass-through bus at rates from 0 to 100%, checked every cycle
       through resets of 2 to 5 cycles and right after them, and words in the
       first three cycles after a reset of the minimum length
   * - ``+test=hit_behind_miss``
     - a hit on port 1 one cycle behind port 0's miss in the same bank, four
       times; then in every bank, with the victim buffer on and off, a hit of
       the way that ``lru`` names issued at offsets of -2 to 2 cycles from a
       miss in the same set (at 0 in either round-robin order), where the
       replaced way must follow the LRU rule: later reads of the kept line
       and of the missed one hit, and the replaced line misses; then port 0
       misses (an evicting fetch, a swap, a set move and
       its swap) while ports 1 to 3 send hits to the same bank in every cycle
       (the guard fires) or in three of four, with the L2 at 30 cycles and at
       2; then a single collision of four hits at each bank while its fetch
       waits for the L2 (at most 9 cycles, no guard cycle). It prints, for
       each phase of the miss work (eviction, L2 wait, fill beats, fill beats
       with several in the buffer, swap, set move, replay), the hits of other
       ports that the latency rule covers and their worst latency, fails a
       phase with none, and prints ``FIGURE hit_behind_miss_cycles`` over all
       of them (9 cycles); the sign-off goal holds it to at most 9. Last, in
       each bank, port 0's fetch evicts a line while ports 1 to 3 send hits to
       that bank in every cycle and a fetch of the next bank sends its beats in
       behind, and the run prints ``FIGURE fill_hold_cycles``, its worst hold
       of the fill buffer (67 cycles, each of these lines at its bound)

``tl1_alarm`` asserts the 2-cycle stall in RTL, and the bench measures it from
the return stream using the fixed dispatch-to-return latency. The top's limits
hold the three figures to at least 3.8, at most 9 and at most 2.

A bad case is a plusarg that corrupts the bench's stimulus or expectation on
purpose. Each must end in ``BENCH FAIL`` with the error given here, which shows
that the check behind it can fail.

.. list-table:: Testbench bad cases
   :header-rows: 1
   :widths: 36 64

   * - plusargs
     - expected failure
   * - ``+test=config +bad=inval_at_accept``
     - the L2 model changes its data when the invalidate is taken at the north
       pins, so a read before the drain that fetches after that returns the
       new content, and its data check fails
   * - ``+test=config +bad=drain_early``
     - the bench ends each drain one cycle early and expects a waiting read to
       be dispatched in cycle D+1, which the bench then reports as a wait with
       no grant, stall or guard
   * - ``+test=reset +bad=reset_hold``
     - the bench expects the return registers to hold through a reset, so a
       reset that lands on a due return shows changed data while
       ``retP_valid`` is low
   * - ``+test=hit_behind_miss +bad=lru_race``
     - the bench leaves out of the LRU rule a hit that looks up one edge ahead
       of the miss, so at offsets -1 and 0 it expects the wrong line kept,
       and that line's later read misses
   * - ``+test=alarm_raise +bad=replay_no_hold``
     - revision 3: the collision replay ignores the hold, so the collision
       during a hold returns later than the replay expects
   * - ``+test=stream +bad=no_age``
     - revision 7: the bench ignores the age of the offered reads, so it
       expects a newer read where the arbiter grants an older one

``make bench-cases`` also runs the bench on copies of the RTL with one change
each, which must fail: an arbiter that grants the youngest read, that orders
the reads of one edge by port number, or that has no late class (the grant
order); a due test that lets two reads of one bank enter at an edge, that
ignores an unoffered head of the bank, or that takes a grant for a dispatch
while the stall or the bank holds it (ready against the model); no valve (a
late read held for hundreds of cycles); release 1.5's RTL from the
repository's history on the three throughput inputs and on
``+test=contention`` (below the bounds); release 1.4's RTL on the contention
input (hits of 10 to 13 cycles); a guard after 6 waits on ``+test=stream``
(guard cycles 8 apart); a fill-beat count that never advances, holds of 15
and 17 edges and release 1.1's alarm unit.

The sign-off command runs the testbench on the RTL and on the synthesized and
final netlists (from three random start states and from all ones), checks
coverage and mutants, and checks equivalence, timing, layout and IR drop at
both levels. Mutant checks start with the first landing whose testbench
passes, and a surviving mutant gets a better test.

Our own simulator runs add what sign-off's bench cannot hold. They run
``+test=random`` and ``+test=reset`` on the RTL from random start states,
with every flop, latch and SRAM row drawn from a seed that the log prints.
They also load a monitor bound to the ports of every bank, which sign-off's
design check refuses because it reaches inside the design. The monitor
checks that ``fill_ready`` is 0 from the cycle after the fourth crossing of
a line until the bank's next miss request, that no beat crosses while no
fetch is pending and that no miss request comes while a fetch has beats to
take. It runs in every bench run on the RTL (``make bench-monitor``) and in
three on the bank's synthesized netlist.

Our own scripts cover the rest, each with bad inputs in ``tests/cases/`` that
it must reject:

.. list-table:: Own checks
   :header-rows: 1
   :widths: 28 72

   * - check
     - what passes
   * - floorplan (CI)
     - the placed design matches this floorplan: outline, utilization, macro
       places and orientation, channels, sensor keep-out and blockage, pin
       sides and layers, routing layers, scan flops and chains. A two-input
       gate on a chain passes only where its other input traces to true
       ``scan_en`` (release 1.4), and a gated bank with that input on a tie
       net or on a functional net fails
   * - flat timing
     - both levels' final netlists with each copy's extracted parasitics, in
       ``func`` and ``shift`` at SS and FF: no negative setup or hold slack,
       the sensor's arcs and the pass-through stages included
   * - clock skew and insertion
     - over every register of both levels, in the flat run: latest arrival at
       most half the period (444 ps) and all arrivals within a tenth of it
       (88.8 ps), the budget that the 25 ps setup and 8 ps hold uncertainty
       leave to the tree
   * - scan shift
     - a random pattern through every chain of the final netlists comes out
       after the traced length, with the traced inversion, and every scan
       flop is on exactly one chain. On the ECO netlists (``SCAN_GATED=1``)
       every bit of ``scan_out`` is also 0 while ``scan_en`` is 0, and after
       each of two captures (``scan_en`` low for one edge, then high for a
       whole cycle with no edge) the first unload bit is the state that the
       last flop captured. A gate whose other input is on a tie net, a
       functional net or inverted ``scan_en`` stops the trace, and a chain
       end left ungated fails
   * - reset from X
     - after a reset of 2 cycles from an unknown state, no ready, valid or
       credit output of the routed top is unknown, and on the ECO top no bit
       of ``scan_out`` either, which release 1.3's top fails
   * - alarm stall
     - the bench's alarm run on the routed top netlist measures at most 2
       cycles and a hold of exactly 16; the RTL with holds of 15 and 17,
       release 1.1's alarm unit and a replay that ignores the hold each fail
       the bench
   * - random start (CI)
     - ``+test=random``, ``+test=reset`` and ``+test=alarm`` pass from
       random start states of seeds 1 and 2 (1 to 12 in ``make signoff``); a
       run that expects 0 in SRAM rows read before their first write fails
       from one
   * - bank monitor (CI)
     - the bench's runs pass with the monitor on the RTL and on the bank's
       synthesized netlist; a copy of the bank's sequencer whose count of
       fill beats never advances fails, and so does a fill hold bound one
       cycle lower
   * - SLVT and utilization
     - SLVT at most 28% of the logic cells per level and over the design, the
       bank at 1.3:1 and 53% (51 to 55%) at the start, at most 70% of the
       core less macros after routing
   * - sensor
     - no cell within 3 um of the sensor and no wire or via on M1 to M6 over
       it in the routed top, and at most 1.0% static drop at its pins in the
       top's sign-off IR result
   * - spare readiness
     - every register and signal pin within 20 um (bank) or 25 um (top) of a
       spare cluster's centre, a cluster within 10 um of every register of
       ``u_alarm``, every cluster complete with its inputs on its own tie
       cells, and every spare flop's clock traced through buffers to the
       clock port with no clock gate on the way; a bank with a cluster
       removed, a spare flop on a clock gate's output and a cluster without
       one kind each fail. On the ECO layouts every spare gate in use must
       match a fix in the ECO stage's report, the DEF and netlist must agree
       on every spare net, and the registers and pins that lost their last
       free gate of a kind within the bound are given as a figure; a report
       with a use line dropped, with an unused or unknown cell listed, or
       missing, each fail
   * - rebuild of release 1.3
     - release 1.3's DEF and netlists byte-equal to the digests of run 021,
       its GDS equal with the dates aside, and in the release run each GDS
       equal to run 021's by KLayout's LayoutDiff; the ECO bank's GDS held
       against release 1.3's digest fails, and so does a digest file with a
       line it cannot read
   * - mutant proofs
     - each surviving mutant of the bank that is argued harmless is proved
       equal to the original at every bank output under the input rules of
       Mutant proofs, and the bad cases end in a counterexample

Protocol models
---------------

The in-order return across banks, the miss and fill sequence with credits,
and the replay rule were model-checked in Murphi before their RTL was written
(``model/murphi/``, run by ``make model`` outside CI), and both models were
redone for revision 2 before its RTL was integrated. The message model
follows two ports, two banks and the L2 without a clock, with hits that pass
a parked miss and R reads a port and bank. The bank pipeline model is one
bank edge by edge, with two ports, R = 2, a queue of four, G = 2, two sets,
two ways, four lines, one victim entry and two beats a line, and with S1 and
S2, the replay flag, the command register and its free edges, the victim
write after a read, the fill register rule, the guard, the valid clear and
set, the set move, the swap and the fetch. They check that no hit returns
rows under a write, that every read is answered once with its line, that the
queue and the fill register never overflow, that a line is held in one place
at most, bounded waits of G + 1 lookups and G dispatches, liveness (in a
smaller bank run) and deadlock.

.. list-table:: Protocol model results of revision 2 (4 threads)
   :header-rows: 1
   :widths: 30 18 18 34

   * - model
     - states
     - time
     - result
   * - messages
     - 7,383,264
     - 145 to 149 s
     - no error, liveness proved
   * - bank pipeline
     - 9,721,586
     - 143 to 203 s
     - no error
   * - bank pipeline, one set, drain
     - 1,184,316
     - 65 to 100 s
     - no error, liveness proved
   * - bank pipeline, invalidate and victim enable
     - 5,304,348
     - 83 to 91 s
     - no error
   * - bank pipeline, tag parity
     - 2,776,609
     - 45 to 51 s
     - no error

The models found no counterexample on this specification. With a fix
switched off, each ends in its counterexample (Sintra-TL1 design review,
Protocol model counterexamples). The valid clear of the replaced way has a
margin: it still passes at E+3, and fails at E+4, where the swap's first
write meets it. Where the specification was silent, the model writes the
queue's tail at the edge that ends S2, lets W count only an operation that
is offered, fires the guard only in the cycle in which W becomes G, and
chooses the way to replace from the valid bits registered into S2. The RTL
does the same.

The models leave out reset in mid-traffic, the alarm stall, threshold
changes, the north skid buffers, the pass-through bus, exact latency and
throughput beyond the bounds G and G + 1, starvation without the guard (which
needs more ports than the model has), more than one tag bit in error, and
the swap's path through the fill register (the model takes the swap data
from the victim SRAM's held output, as this specification stood before the
review row RV5, one edge earlier a beat). The testbench covers these.

Mutant proofs
-------------

A mutant that survives the testbench is either given a better test or shown
to change nothing at the bank's ports. For the second, ``make
formal-mutants`` (outside CI) places the original bank and one mutant side by
side in ``formal/tl1_bank_pair.sv``, on the same inputs, and proves by
k-induction that every bank output is equal in every cycle. The mutant's
copies of the changed modules are made at run time from ``rtl/``.

- Every register of the mutant is merged into its twin in the original,
  except the few that the mutation touches. An assertion then demands in
  every cycle that the mutant's next value of each merged register equals the
  original's, so the proof keeps the two copies equal register by register.
  The kept registers have relations of their own, proved with the rest.
- The two tag SRAMs are real memories, written and read through the
  original's pins, with the read behaviour of Addressing and memories. The
  data and victim SRAM outputs are free values, the same for both copies. The
  mutant's SRAM pins must equal the original's whenever they matter (``ce``,
  then address and ``we``, then write data).
- A clock gate's register is read as a register with an enable on ``clk``,
  ``scan_en`` is 0 (mode ``func``), and both copies start in one common,
  unknown state with reset in progress.
- Invariants of the original carry the proof: the reads held against the
  admission count, the queue head's states, the sequencer and its fill beats,
  the guard, and what S2 holds. They also prove the RTL's own checks of the
  sequencer. The four checks that need a line to be held in one place at most
  (``single_way``, ``invalid_when_written0`` and ``1``, ``single_match``) are
  left out.

The inputs follow these rules, and nothing else is assumed:

.. list-table:: Input rules of the mutant proofs
   :header-rows: 1
   :widths: 52 48

   * - rule
     - source
   * - ``rst_n`` is low in the first two cycles and, whenever it falls, for at
       least two
     - Sintra-TL1 interface specification, Reset
   * - a read only while ``req_ready`` is 1
     - Units, Spine (request crossbar)
   * - a read only while the bank holds fewer than 16 reads, counted from
       dispatch to ``resp_valid``; the spine's limit of 4 a port implies it
     - Admission and the queue depth
   * - ``fill_valid`` only while beats of the bank's line are due: four after
       each ``miss_valid``, one fewer for each beat taken
     - Sintra-TL1 interface specification, L2 requests, and Fills and credits
   * - ``cfg_victim_en`` changes and ``cfg_invalidate`` is 1 only while the
       bank holds no read and no beat is due, and no read is dispatched in
       that cycle
     - Configuration in the bank
   * - counts of the spine and the L2 cleared at the bank's reset edges
     - Reset

``cfg_threshold``, the request fields, fill data and ``scan_in`` are free.
The target also runs two bad cases, which it must refute with a
counterexample from reset (run 016).
