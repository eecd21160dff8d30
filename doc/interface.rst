===================================
Sintra-TL1 interface specification
===================================

``tl1_top`` has one clock, ``clk``, and every port is timed to its rising
edge. Cycle t is the clock period that ends at edge t+1, and a signal's value
in cycle t is the value sampled at edge t+1. A valid/ready pair transfers at
edge t+1 when both were 1 in cycle t. Every input lands in a flip-flop except
``l2_req_ready``, and every output comes from a flip-flop, ``scan_out``
through a gate on ``scan_en`` (Scan). The module has no parameters.

Ports
=====

The budget is the time taken outside the block in mode ``func``, as input or
output delay against an 888 ps clock, referred to the clock at the block's
registers. In mode ``shift`` every port has 5 ns.
Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 5 fF, 10 fF on the
west ports. P is the port number 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 9 56

   * - name
     - width
     - dir
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - clock, 888 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - 1
     - in
     - 355 ps
     - synchronous reset, active low, at least 2 cycles
   * - ``scan_en``
     - 1
     - in
     - static
     - 1 in mode ``shift``, 0 in ``func``, constant in each mode
   * - ``scan_in``
     - 26
     - in
     - 355 ps
     - scan chain inputs
   * - ``scan_out``
     - 26
     - out
     - 355 ps
     - scan chain outputs, 0 while ``scan_en`` is 0 (Scan)
   * - ``reqP_valid``
     - 1
     - in
     - 355 ps
     - a request is offered
   * - ``reqP_addr``
     - 26
     - in
     - 355 ps
     - line address of 64-byte lines, bank ``addr[1:0]``
   * - ``reqP_quad``
     - 2
     - in
     - 355 ps
     - which 128-bit quad of the line
   * - ``reqP_tag``
     - 6
     - in
     - 355 ps
     - returned with the data
   * - ``req0_cfg``
     - 1
     - in
     - 355 ps
     - port 0 only: the request is a configuration packet
   * - ``reqP_ready``
     - 1
     - out
     - 355 ps
     - a request offered in this cycle is taken
   * - ``retP_valid``
     - 1
     - out
     - 400 ps
     - a return, one cycle each, no ready
   * - ``retP_data``
     - 128
     - out
     - 400 ps
     - the requested quad
   * - ``retP_tag``
     - 6
     - out
     - 400 ps
     - the request's tag
   * - ``l2_req_valid``
     - 1
     - out
     - 485 ps
     - a line request to the L2
   * - ``l2_req_addr``
     - 26
     - out
     - 485 ps
     - line address
   * - ``l2_req_id``
     - 2
     - out
     - 485 ps
     - the requesting bank, equal to ``l2_req_addr[1:0]``
   * - ``l2_req_ready``
     - 1
     - in
     - 485 ps
     - the L2 takes the request (used without a register)
   * - ``l2_fill_valid``
     - 1
     - in
     - 485 ps
     - a fill beat, no ready
   * - ``l2_fill_id``
     - 2
     - in
     - 485 ps
     - the bank the beat belongs to
   * - ``l2_fill_data``
     - 128
     - in
     - 485 ps
     - one quad of the line
   * - ``l2_fill_credit``
     - 1
     - out
     - 485 ps
     - one credit returned to the L2
   * - ``pt_in_valid``
     - 1
     - in
     - 445 ps
     - pass-through word valid
   * - ``pt_in_data``
     - 288
     - in
     - 445 ps
     - pass-through word
   * - ``pt_out_valid``
     - 1
     - out
     - 445 ps
     - ``pt_in_valid`` two cycles later
   * - ``pt_out_data``
     - 288
     - out
     - 445 ps
     - ``pt_in_data`` two cycles later

Requests
========

- In cycle t the requester drives ``reqP_valid`` = 1 with ``reqP_addr``,
  ``reqP_quad``, ``reqP_tag`` and, on port 0, ``req0_cfg``. If ``reqP_ready``
  is 1 in cycle t the request is taken at edge t+1.
- ``reqP_ready`` is a register output, loaded at edge t+1 from the block's
  state and pins in cycle t by the take rule below. It never depends on
  ``reqP_valid`` in the same cycle and is not lowered by the alarm signal
  itself.
- While ``reqP_ready`` is 0 nothing is taken, and the requester may hold,
  change or withdraw its request.
- A request taken at edge t+1 into an empty buffer is dispatched to its bank
  at edge t+2 at the earliest.
- Each port has at most 8 reads outstanding, counted from dispatch until the
  edge that loads the read's return, so another read of the port can be
  dispatched at the end of the return cycle, and at most 4 in any one bank,
  counted from dispatch until the bank answers. A read at its port's head is
  offered to its bank only while its port is below both limits.

Take rule
---------

A read at a port's head is offered to its bank's arbiter in every cycle in
which its port is below both limits, until it is dispatched.

Arbiter. Each bank's arbiter grants its first offered read in this order:
reads that are not late before late reads, and within each group the older
read first. A read is older than another when it entered its head at an
earlier edge. Among reads that entered their heads at the same edge, the
order starts at the port whose number is ``tie`` in the cycle before that
edge and goes up modulo 4. A read enters its head at the edge at which it is
loaded into the head, from the request pins or from the second skid entry.
``tie`` is 0 in cycle c+L+2 after a reset (Reset) and counts up by one,
modulo 4, every cycle. A read at a head is late from the edge after a cycle
in which its port holds a parked read until it is dispatched (a read loaded
at that edge is late as well). A late read waits for an older miss of its own
port, so its hit is an exception of Latency in any case. It stays late after
that miss has returned, and a read that enters another head can pass it, so
a late read that stays at its head is never due, and its port takes nothing
until it leaves.

Due reads. In cycle t, a read that is at port P's head in cycle t+1 is *due*
when all of these hold, so that it is dispatched at edge t+2 whatever the
requesters do in cycle t+1, unless the alarm stall or a drain stops dispatch
in cycle t+1:

- its bank is not at risk in cycle t;
- it is offered in cycle t+1: its port is below both limits after edge t+1;
- if it enters the head at edge t+1: no read of its bank is at a head in
  cycle t, or exactly one is and that one is dispatched at edge t+1; and no
  other port has, as the read that would enter its head at edge t+1 (the
  read in its second entry, else the read it takes in cycle t), a read of
  that bank that would go before it in cycle t+1 (the class of both entering
  reads is that of their ports in cycle t, and the tie order is that of
  cycle t);
- if it is at the head in cycle t and is not dispatched at edge t+1: it is
  not late in cycle t+1; of the reads of its bank at the heads in cycle t, at
  most one goes before it in cycle t+1, and if one does, it is dispatched at
  edge t+1 (it is granted in cycle t, the bank's ``req_ready`` is 1 and
  dispatch is not stopped).

A bank holds a parked read in cycle t when a read that was dispatched to it
at edge t-3 or earlier (since the last reset) has not been answered by the
bank (``resp_valid`` with the read's port) in cycle t-1 or earlier. A port
holds a parked read when one of its reads is such a read. A bank is at risk
in cycle t when it holds a parked read and a read was dispatched to it at
each of edges t-2, t-1 and t.

Rule. Out of reset, ``reqP_ready`` is 1 in cycle t+1 exactly when, in cycle
t, both of these hold:

1. after edge t+1 port P's second skid entry is empty, and its head is empty,
   or holds a due read, or, at port 0, a configuration packet that enters it
   at edge t+1;
2. no bank is starved in cycle t, or port P's head after edge t+1 holds a due
   read of a bank that is not starved.

A bank is starved in cycle t when a read at a head of that bank has been late,
offered and passed over (offered and not dispatched) in each of the 8 cycles
t-8 to t-1.

In a cycle t+1 in which the alarm stall holds dispatch (Sintra-TL1
specification, Sensor and alarm), the rule does not apply, because a read
taken then is held by the stall in any case. ``reqP_ready`` is then 1 exactly
when port P's second skid entry is free after edge t+1, counting a read of
the port that is dispatched at that edge as staying (a configuration packet
consumed at that edge leaves), so port 0 can take the packet that clears the
alarm.

Why it bounds the wait. A read taken in cycle t+1 under term 1 enters its head
at edge t+2, since the read before it leaves at that edge or there is none.
Only the alarm stall or a drain in cycle t+1, or a configuration packet ahead
of it that needs a drain, keeps it in the second entry, and each of those
makes it an exception. If its port holds a parked read in cycle t+1 the read
is late and an exception too. Otherwise, from its head on, only reads that
go before it can be granted ahead of it: reads that are not late and entered
their heads before it, or at the same edge ahead of it in the tie order. A
read that enters a head later goes after it, and a late read stays late, so
at most one read of each other port, three in all, goes ahead of it. A guard
cycle can fall in its bank in cycles t+1 to t+5 only if the bank is at risk
in cycle t: the guard comes at the earliest eight edges after the miss edge
of a read that the bank still holds, and only after lookups in seven cycles
in a row at least (Sintra-TL1 specification, SRAM cycles and the guard). The
port of that read then holds a parked read from cycle t-2 until the guard,
so its head is late from edge t-1 on and cannot go ahead. At most two reads
go ahead and the guard cycle fits. So each read taken under the rule is
dispatched within three cycles of entering its head, and a hit returns within
9 cycles, outside the three exceptions of Latency.

Term 2 keeps late reads from starving. Once a late read has been passed over
in 8 cycles in a row its bank is starved, and a port takes only while the read
at its head after the edge is due and of a bank that is not starved. A port
streaming to another bank goes on taking. From the first starved cycle on,
each other port has at most one read of the starved bank ahead of the late
read (the one at its head or the first that enters it), except the port
granted in that cycle, which can have two, so at most four go ahead and the
late read is granted within five cycles. Before it turns late, the read is
passed over only by older reads, at most three. A late read whose port stays
below both limits is therefore dispatched at most 16 cycles after it reached
its head and 13 cycles after it turned late, plus one cycle for each guard
cycle of its bank in that time, unless the alarm stall or a drain stops
dispatch. A read that a port took while the alarm stall held dispatch can
still wait in its second entry after the stall, and each such read of the
starved bank can add one cycle more. Cycles in which the alarm stall or a
drain stops dispatch count as passed over too, so after a long drain the ports
take again once the late read has left.

What it costs. A port whose reads go to a bank that no other port uses,
offered without gaps, has a due read at its head in every cycle and takes a
request in every cycle, whatever the other ports do in other banks and
whatever is parked there. When k ports stream to one bank, each port takes
once its head read is next, so the bank answers a read in every cycle. On
random banks every port whose head leaves gets its next read at the same edge,
so the ports run at the rate of an input-queued switch (about 2.6 quads a
cycle). Reads of a bank at risk are not due, so a port that streams to such a
bank waits for the bank's free cycles. A port that holds a parked read gets
its hits through only where no other read is offered, and only term 2 holds
back the other ports, those whose next head is in its bank, empty or a packet.
A port whose head is empty takes nothing while a bank is starved, so a stream
that starts then waits until the late read has been dispatched.

Returns
=======

- Every read taken on port P gets exactly one return on ``retP_*``, and the
  returns of a port leave in the order in which its reads were taken.
- ``retP_valid`` is 1 for one cycle per return, with ``retP_tag`` equal to the
  read's tag and ``retP_data`` equal to quad ``reqP_quad`` of line
  ``reqP_addr``, as the L2 delivered it in beat ``reqP_quad`` of that line's
  fill. Returns may follow each other in consecutive cycles.
- While ``retP_valid`` is 0, ``retP_data`` and ``retP_tag`` keep the values of
  the port's last return. They are unknown until the port's first return
  after power-up, and a reset can change them once (see Reset).
- There is no ready. The filter unit takes every return.
- Configuration packets get no return.
- The block does not snoop the L2. A change of a line in the L2 is seen only
  after ``INVALIDATE_ALL``, or after the line has left both ways and the victim
  buffer.

L2 requests
===========

- In cycle t the block drives ``l2_req_valid`` = 1 with ``l2_req_addr`` and
  ``l2_req_id``. It holds all three stable until the L2 takes the request,
  which happens at the first edge t'+1 with ``l2_req_ready`` = 1 in cycle t'.
- A request for another id may follow in the cycle after a request is taken,
  so the port can carry one request a cycle. ``l2_req_ready`` may be 1 when no
  request is offered.
- ``l2_req_id`` is the bank, ``l2_req_addr[1:0]``. A bank has at most one
  line outstanding. The block requests id b again only after the L2 has sent
  all four beats for the previous request of id b, so at most four requests
  are outstanding.
- The L2 must answer every request it takes with exactly four beats.

Fills and credits
=================

- In cycle t the L2 drives ``l2_fill_valid`` = 1 with ``l2_fill_id`` and
  ``l2_fill_data``, and the block takes the beat at edge t+1.
- The L2 may send a beat only while it holds a credit. It holds 8 credits
  after reset, spends one per beat, and gains one for every cycle in which
  ``l2_fill_credit`` is 1, and may spend it in that cycle.
- The beats of one request arrive in order 0 to 3, and beat k is quad k of
  the line. Beats of different ids may interleave in any way.
- A beat for an id with no outstanding request is not allowed.
- ``l2_fill_credit`` is 1 for one cycle for each beat that leaves the block's
  8-beat fill buffer for its bank. A beat leaves when its bank can take it,
  which is after the bank has moved the replaced line to the victim buffer.
- While the block is in reset, beats are ignored and no credit is returned.

Pass-through
============

- ``pt_out_valid`` in cycle t+2 equals ``pt_in_valid`` in cycle t.
- When ``pt_in_valid`` is 1 in cycle t, ``pt_out_data`` in cycle t+2 equals
  ``pt_in_data`` in cycle t. While ``pt_out_valid`` is 0, ``pt_out_data``
  keeps the last word delivered.
- There is no backpressure. Reset, the alarm and configuration do not affect
  the bus, and the two stages are not reset.
- After power-up ``pt_out_valid`` is known from the second clock edge on, and
  ``pt_out_data`` is unknown until the first word has passed.

Configuration
=============

A configuration packet is a request on port 0 with ``req0_cfg`` = 1, taken by
the same handshake as a read and kept in port 0's order with its reads. It
takes no reorder slot, gets no return, and the registers cannot be read back.

.. list-table:: Packet fields
   :header-rows: 1
   :widths: 30 70

   * - field
     - bits
   * - register select
     - ``req0_addr[10:8]``
   * - value
     - ``req0_addr[5:0]``
   * - ignored
     - the other bits of ``req0_addr``, ``req0_quad``, ``req0_tag``

.. list-table:: Register map
   :header-rows: 1
   :widths: 7 24 14 10 45

   * - select
     - register
     - value bits
     - reset
     - effect
   * - 0
     - ``VICTIM_EN``
     - ``value[0]``
     - 1
     - applied after a drain
   * - 1
     - ``CONFLICT_THRESHOLD``
     - ``value[3:0]``
     - 8
     - applied at once (a set in normal mode moves at a missing read's victim
       hit after ``threshold`` swaps)
   * - 2
     - ``SENSOR_TRIM``
     - ``value[5:0]``
     - 32
     - applied at once to the sensor's ``trim`` pins, 32 for no offset
   * - 3
     - ``ALARM_LEVEL``
     - ``value[5:0]``
     - 63
     - applied at once to the sensor's ``level`` pins. The alarm is raised
       while the reading exceeds it, so 63 never alarms.
   * - 4
     - ``INVALIDATE_ALL``
     -
     -
     - after a drain, clears every valid bit of the ways and the victim
       buffers and keeps mode bits, counters and LRU bits
   * - 5 to 7
     -
     -
     -
     - consumed, no effect

A packet is handled when it reaches the head of port 0's skid buffer, so every
older read of port 0 has been dispatched by then. A packet that applies at
once is consumed at the end of the cycle in which it reaches the head.

A packet that needs a drain reaches the head in some cycle X, in which reads
of ports 1 to 3 may still be dispatched. Dispatch stops on every port from
cycle X+1. From cycle X+2 on, the block waits for a cycle D in which every
bank is idle, no miss is pending, in the L2 request register or waiting for
its beats, the fill input register and fill buffer are empty, and every
allocated reorder slot has been written. The bank idle flags are registered,
so X+2 is the earliest such cycle. The packet is applied and consumed at the
end of cycle D, and dispatch resumes in cycle D+2, once the banks hold the new
setting. A packet right behind it reaches the head in cycle D+1 but is handled
in cycle D+2, which is then its cycle X. Packets are consumed during an alarm
too.

Reset
=====

Let ``rst_n`` be 0 in cycles c to c+L-1, with L at least 2. The block
registers ``rst_n`` twice before it reaches the logic, so:

- In cycles c and c+1 the block runs as before the reset.
- From cycle c+2 ``reqP_ready`` and ``l2_fill_credit`` are 0. Returns and L2
  requests in cycle c+2 still run as before, and returns in cycles c to c+2
  are correct returns of earlier reads.
- At edges c+3 to c+L+2 all state is reset. Every read without a return by
  cycle c+2 gets none, the L2 request register is cleared, and fill beats
  sent in cycles c to c+L+1 are dropped without a credit.
- In cycles c+3 to c+L+2 ``retP_valid`` and ``l2_req_valid`` are 0.
  ``l2_fill_credit`` stays 0 until a beat sent after the reset has left the
  fill buffer.
- If a port's oldest read was due to return in cycle c+3, ``retP_data`` and
  ``retP_tag`` show its data and tag from cycle c+3 on, with ``retP_valid`` at
  0, and the read gets no return. Otherwise they keep their values.
- ``reqP_ready`` is 0 in cycles c+2 to c+L+1 and 1 again in cycle c+L+2, so
  the first request after reset is taken at edge c+L+3.
- SRAM contents are kept, but every valid bit of the ways and the victim
  buffers is cleared, so the first read of every line misses. Mode bits,
  counters, LRU bits, the victim pointer and the configuration registers take
  their reset values.
- The pass-through bus is not affected.

The L2 must be reset with the block. It drops every request it has taken and
not answered, and it starts with 8 credits. The partners are expected to take
``rst_n`` through two register stages as the block does, so that both ends
drop their traffic at the same edge (Sintra-TL1 integration notes, Reset).

Scan
====

Bits 4b+3 to 4b of ``scan_in`` and ``scan_out`` are the four chains of bank b
(bits 0 to 15), and bits 16 to 25 are the ten spine chains. In mode ``shift``
``scan_en`` is 1 and ``clk`` runs at 10 ns, and every clock gate is open.

From release 1.4 each bit of ``scan_out`` is ``scan_en`` AND the end of its
chain, so it is 0 whenever ``scan_en`` is 0. It is 0
throughout mode ``func``, as in the RTL, and also in the capture cycles of a
test. In releases 1.0 to 1.3 each bit followed the last flip-flop of its
chain in ``func`` and had to be ignored.

The path from ``scan_en`` to ``scan_out`` is combinational and is timed in
neither mode. Its delay at SS was measured on the layouts of release 1.4,
from a change of ``scan_en`` at the pin:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - scan outputs
     - delay from ``scan_en`` at SS
   * - ``scan_out[3:0]`` of ``tl1_bank``, at the bank's pins
     - 489 to 669 ps
   * - ``scan_out[25:0]`` of ``tl1_top``, at the top's ports
     - 463 to 963 ps (bits 16 to 25 at most 551 ps, bits 0 to 15 through the banks from 758 ps)

After a capture the first unload bit reaches ``scan_out`` only once
``scan_en`` has risen through the block. ``scan_en`` must therefore rise at
least one shift cycle (10 ns) before the first unload bit is strobed.

Latency
=======

Latency is counted from the cycle in which a read is taken at the north pins
to the cycle in which its return is on ``retP_*``. A read taken in cycle t
into an empty skid buffer is at its port's head in cycle t+1. From then on the
port offers it to its bank's arbiter in every cycle in which the port is below
its limits, until it is dispatched. A read dispatched at edge d that hits at
its lookup returns in cycle d+4, or in the cycle after its port's previous
return if that is later.

A hit taken in cycle t that is at its port's head in cycle t+1 and is not held
behind its port's previous return therefore returns in cycle t+6+c+g+s:

- c is the number of reads of other ports that the bank's arbiter grants ahead
  of it from cycle t+1 on.
- g is the number of cycles in that time in which its bank's ``req_ready`` is
  0 for the guard. The guard fires at most once in 9 cycles in one bank, so
  g is at most 1 while c + s is at most 7.
- s is the number of cycles in that time in which dispatch is stopped for the
  alarm or a configuration drain, or in which the read is not offered because
  its port has 8 reads outstanding, or 4 in that bank.

A read that enters the second skid entry is at its head one or more cycles
later, and the same count runs from the cycle in which it was taken. Miss
work, fill beats and replays of its bank, for any port, add nothing else to a
hit, because a dispatched read's lookup always goes first.

The latency rule: every hit returns within 9 cycles of the cycle in which it
was taken, except

- a hit taken while an older read of its own port that missed has not yet
  returned, since each port's order comes first (this includes every hit that
  waits because its port is at a limit),
- a hit that is taken, or waits to be dispatched, in a cycle in which the
  alarm stall stops dispatch (the onset and the hold of Sensor alarm), and
- a hit that is taken, or waits to be dispatched, in a cycle in which a
  configuration drain that port 0 asked for stops dispatch.

The take rule (Requests) is what bounds c + g: a read taken under it enters its
head at the edge after its take and meets there at most three reads of its
bank that go before it and no guard cycle, or at most two and one guard
cycle, so it is dispatched by the third cycle after it enters its head.

.. list-table:: Hit latency under sustained contention, every read a hit, in steady state
   :header-rows: 1
   :widths: 64 36

   * - traffic
     - latency of each read
   * - one port streams reads to one bank, one a cycle
     - 6 cycles, one quad a cycle
   * - k ports (k = 2 to 4) each stream reads to one bank without pause
     - 6 to 5 + k cycles (at most 9); each port takes once its head read is
       next, so the bank answers a read in every cycle
   * - as above while some bank holds a parked read
     - a guard cycle can fall among the reads, and the heads of the port
       that holds the parked read go last; at most 9 cycles
   * - four ports stream reads to random banks
     - at most 9 cycles, about 2.6 quads a cycle
   * - one port streams to a bank of its own beside other traffic
     - 6 cycles, one quad a cycle, whatever the other ports do in other banks
   * - the bank-balanced stream
     - 6 cycles, four quads a cycle, no guard

Reads that miss
---------------

A read that misses at its lookup (edge d+2, its miss edge) is parked in its
bank's miss queue and returns after its bank's miss work for it, and the
miss work of every read parked ahead of it, and its replay. The bank works on
one miss at a time, in the order in which the reads missed. A bank can answer
its reads out of order, and the reorder buffer restores each port's order.

.. list-table:: Miss work in a bank without lookups, from the miss edge E of the read at the queue's head
   :header-rows: 1
   :widths: 20 80

   * - kind
     - duration
   * - set move
     - one edge, then the read looks up again at E+2, misses at the alternate
       index and swaps
   * - swap
     - 8 SRAM operations over 12 edges, and the read looks up again at E+14,
       so an uncontended read served by a swap returns in cycle 22
   * - fetch
     - the terms below, then the read looks up again one edge after its
       last fill write

.. list-table:: Fetch terms, from the miss edge E (edge 4 for an uncontended read)
   :header-rows: 1
   :widths: 45 55

   * - term
     - cycles
   * - miss pulse to ``l2_req_valid`` at the pins
     - 2 (pending flag, then request register)
   * - until the L2 takes the request
     - while ``l2_req_ready`` is 0, and behind up to 3 other banks' pending
       misses in round-robin order
   * - L2 latency from the request to the first beat
     - the L2's own
   * - four beats at the pins
     - one a cycle at best, as the L2 sends them within its credits
   * - a beat from the pins to the bank
     - 3 edges (input register, fill buffer, bank), more while the buffer's
       head waits for a bank
   * - moving the replaced line to the victim buffer
     - the bank takes beats from cycle E+6 instead of E+1, in parallel with
       the L2 round trip
   * - a beat in the bank's fill register
     - written at the next free edge
   * - another bank's eviction and fill under a hit stream
     - up to about 70 cycles while that bank's beats hold the fill buffer's
       head (Sintra-TL1 specification, The fill register and fill_ready)

Lookups of other reads delay miss work by one edge for every edge that they
take, and the guard limits that. Every SRAM operation of miss work waits
through at most 9 lookups, and the head waits through at most 8 dispatches
before it looks up again, so a bank under any traffic adds at most 80 cycles
to a swap, at most 80 to an eviction and fill besides the L2's time and
another bank's hold of the fill buffer, and at
most 10 to each replay. A parked read waits for the work and replays of every
read parked ahead of it in its bank, at most 15.

Miss latency has no bound inside the block because it depends on the L2.

Where requests meet
===================

Two ports on one line
---------------------

A line always belongs to one bank. When two ports send reads of one line in
the same cycle, the bank's arbiter orders them by age and the tie order
(Take rule). Both get the
line's data, and each return leaves in its own port's order. If the line is
present both hit, one cycle apart. If it is missing, the first read fetches
it, the second misses, is parked behind it and hits on its replay, and the L2
sees one request for the line unless the line is replaced in between.

Hits while a bank works on a miss
---------------------------------

- A hit of any port in a bank that is working on a miss, or holds parked
  reads, returns by the latency rule. Miss work, fill beats and replays take
  only the edges that no lookup uses, and add a guard cycle at most once in 9
  cycles.
- A port's younger hits complete in their banks and are written into its
  reorder buffer, but they leave only after the port's older reads, in request
  order. Other ports are not held.
- A read that misses while its bank works on another miss is parked and waits.
  Its line is fetched, swapped or moved only when it reaches the head of the
  queue and misses again on its replay.

Reads of a line that miss work changes
--------------------------------------

Let E be the miss edge of the read at the queue's head, and let another read
look up in the same bank with the SRAM read at edge r (the edge that ends its
S1 cycle). The table gives the outcome for the first such read with no other
miss work between. A replay always looks up the state that the miss work of
every read parked ahead of it has left, so a second parked read of the same
line hits where the first fetched or swapped it, and work ahead of a read can
also evict or drop the line that it finds.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - the other read asks for
     - outcome
   * - the line being fetched or swapped in
     - a miss, parked behind the head, a hit on its replay
   * - the line being replaced in way w
     - a hit on the old data if r is E+1 or earlier. Otherwise a miss, parked,
       and on its replay a victim hit and a swap if the line was kept, or a
       fetch if it was dropped.
   * - the line that a victim entry held before it takes an evicted line, or
       the line that a swap takes out of an entry
     - a victim hit, so a miss, parked. On its replay the line is in a way
       (the swapped line), or gone from the bank and fetched (the line that an
       eviction overwrote).
   * - another line of the same set
     - a hit if it is valid in the other way, else a miss, parked and worked
       on after the head
   * - a line of a set that moves
     - a hit on unchanged rows if r is E+1 or earlier and the line was valid,
       else a miss, parked, and a lookup at the alternate index on its replay

In every case a hit returns rows that no miss work is writing.

Versions of a line seen by one port
-----------------------------------

A hit can pass a parked read of the same port, so without ``INVALIDATE_ALL``
the order of versions is free: if the L2 changes a line while a port's older
read of it is parked and the line is dropped before that read's replay, the
older read can return the newer version and a younger hit the older one. Each
return is data that the L2 delivered for that line, and after an
``INVALIDATE_ALL`` every read sees only data delivered after it.

Order among parked reads
------------------------

A bank parks its misses in the order of their miss edges and works on them in
that order, so reads of one port in one bank leave the queue in the order in
which they missed. The slot travels with each read, so order at the port does
not depend on it.

Invalidate against misses and swaps
-----------------------------------

``INVALIDATE_ALL`` drains first. Every miss, swap, eviction and fill in flight
completes, and every dispatched read has its data written into its reorder
slot, before the valid bits are cleared. Reads of port 0 older than the packet
see the contents before it. Reads of port 0 younger than the packet, and every
read dispatched after the drain on any port, find the ways and victim
buffers empty and see only data that the L2 delivered after the packet. For ports 1 to 3, which reads fall before the
packet depends on timing and is free, but each read falls wholly before or
wholly after it. A read of any port falls before the packet when it is
dispatched in cycle X or earlier, and after it otherwise.

At the L2 port the invalidate takes effect at the end of cycle D. By then the
L2 has taken every request of the reads before the packet and sent all four
beats of each, and the first request of a read after it comes later than cycle
D+2. A read before the packet returns data that the L2 sent before the end of
cycle D, and a read after it data sent after that. A line that the L2
changes while the block drains is therefore seen changed by the reads after
the packet and by none before it.

Configuration against reads
---------------------------

- ``CONFLICT_THRESHOLD``, ``SENSOR_TRIM`` and ``ALARM_LEVEL`` are applied
  without a drain. Reads in flight when the packet is consumed may see either
  the old or the new value. The threshold decides only when a set moves, and
  trim and level only when the alarm stalls dispatch, so the data and order of
  every return are the same either way.
- ``VICTIM_EN`` and ``INVALIDATE_ALL`` are applied after a drain, so every
  read dispatched before the packet sees the old setting and every read
  dispatched after it the new one. While the victim buffer is disabled its
  valid bits are held clear, so it starts empty when enabled again.

The alarm against traffic
-------------------------

If the sensor raises its alarm at edge k, no read is dispatched to any bank at
edge k+2 or later. Reads dispatched up to edge k+1 complete, with their
misses, L2 requests, fills and credits. While the stall holds dispatch, each
port's ``reqP_ready`` follows its own second skid entry (Requests, Take rule),
so a port keeps taking until its buffer is full. After the stall a port
takes again once its second entry is empty and its head read is due, so the
reads that the stall held leave first, oldest first. Configuration packets
at the head of port 0 are still consumed. The testbench measures the onset as
``FIGURE alarm_stall_cycles``, at most 2.

From revision 3 on, the stall is held after the alarm falls (Sintra-TL1
specification, Alarm hold, which gives the rule edge by edge). If the alarm
falls at edge j and is still low at edge j+16, dispatch resumes from edge
j+18; in release 1.1 it resumed from j+2. The testbench measures the
difference as ``FIGURE alarm_hold_cycles``, exactly 16. An alarm raised again
during a hold stops dispatch by the onset rule but does not restart the hold,
so a chattering alarm still lets reads through after each hold that ends with
the alarm low, and dispatch restarts at most once in 18 edges. Configuration
packets at the head of port 0 are consumed during a hold as well. An alarm
that is high at the end of every hold stops dispatch for good. A read at the
head of port 0 holds the packets behind it, so a level at which the alarm
never clears is recovered only by reset. After reset the first read is
dispatched at the edge that Reset gives, whatever the alarm did before.

Reset in mid-traffic
--------------------

Everything in flight is dropped as stated under Reset: reads without a return,
L2 requests, fill beats and credits. The SRAM contents stay, but all valid
bits clear, so no read after reset returns data fetched before it. The L2 must
be reset with the block.
