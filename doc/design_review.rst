==========================
Sintra-TL1 design review
==========================

The implementation plan was reviewed against the statement of work alone,
for faults in ordinary operation, in limits, errors and mode changes, and in
the budgets. Every row below is a case that fails under the plan as it was
first written, with its fix in the specification and the run or check that
covers it now (Design review of the implementation plan). Testbench runs
are named by their plusarg, and the protocol models by their fault switch.

Every testbench run and own check named below passed on the layout of
release 1.1 (run 018, commit 0567189), which is that of release 1.0, again in
run 020 (commit 6fcac48), which added the rows of revision 3 on its patched
copy and ECO layout, and in run 021 on the layouts of release 1.3, where
revision 3 is in the RTL. The rows of revision 5 name the checks of run 023
on the ECO layouts of release 1.4, and those of revision 7 the checks of run
025 on the layouts of release 1.6. Under
``make model`` on commit 5a7052b (run 015) every protocol model passed and
every fault switch gave its counterexample, and the models have not changed
since. Rows covered by a stated bound or a named run say so.

.. list-table:: Review of the implementation plan
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - serious
     - Return queues of depth 2 per bank and port hold an entry from dispatch
       (edge 2) to drain (edge 6), a 5-cycle loop. Port p streaming to bank p
       then gets 0.4 quads a cycle and the block 1.6, against 3.8.
     - An 8-entry reorder buffer per port. The slot is allocated at dispatch,
       carried through the bank and drained in order.
     - ``+test=workload`` (``FIGURE hit_quads_per_cycle``), ``+test=stream``
   * - DR2
     - serious
     - With deeper per-bank queues, a miss at port 0's head lets port 0
       dispatch more reads to other banks than its 8-deep order FIFO holds.
       Bank numbers are lost and returns leave out of order.
     - Removed with DR1. The reorder buffer bounds a port to 8 outstanding
       reads.
     - ``+test=random`` (``+seed=1`` to ``3``), whose head-miss phase
       requires exactly 9 requests taken behind the miss (10 before the take
       rule of revision 6), with the order of every return checked
   * - DR3
     - serious
     - With a registered ``l2_req_ready`` the L2 takes a request at edge e,
       the block sees it only after e and shows the same request at e+1. The
       line is requested twice and eight beats come back.
     - ``l2_req_ready`` drives the load of the request register directly.
     - ``+test=random`` (L2 ready at random and in stretches), with the
       check in every run that no id is requested again before its fill,
       and the message model's ``REGISTERED_READY``
   * - DR4
     - serious
     - Invalidate-all during a miss or a swap. The fill or swap sets a valid
       bit after the clear, and a later read hits data fetched before the
       invalidate.
     - Invalidate stops dispatch, waits for every bank idle and the fill
       buffer empty, then clears. The outcome is stated in the interface
       specification.
     - ``+test=config`` (invalidate during a miss and a swap, with the L2
       model's data changed at the end of each drain, and reads of every port
       around an invalidate), and ``UNDRAINED_INVALIDATE`` in both models
   * - DR5
     - serious
     - A tag parity error on the LRU way. The line is evicted into the victim
       buffer under the corrupted address, and a later read of that address
       returns the wrong line.
     - A way with bad parity becomes the replacement way and its line is
       dropped, never moved to the victim buffer.
     - ``+test=parity``, and the pipeline model's ``EVICT_BAD_PARITY``
   * - DR6
     - serious
     - Configuration registers, LRU bits and pointers had no reset. Trim and
       level could wake at values that raise the alarm, and the alarm lowered
       north ready, so no packet could clear it. An unknown LRU bit makes the
       way of the first fill unknown.
     - Every configuration register, LRU bit and pointer has a stated reset
       value, the alarm level its least sensitive one. The alarm stalls
       dispatch only, packets are consumed during an alarm, and a level that
       never clears is recovered by reset.
     - ``+test=reset`` (random inputs before the first reset),
       ``+test=alarm``, sign-off gate-level runs from random and all-ones
       start states
   * - DR7
     - serious
     - About 850 south pins on a 48 um spine exceed one layer's slots (504 on
       M5 at two-track spacing), and the 162 west pins exceed the 125 slots of
       M4 in the 12 um channel.
     - Two pin layers per edge: returns on M3 and M5, ``pt_out_*`` on M7, the
       west pins on M4 and M6. The slots of each edge are counted in the
       specification.
     - floorplan check in CI (pin sides and layers), pin slots of run 007
   * - DR8
     - serious
     - At about 2 W/mm2 the top drops about 1.6% with bumps 50 um apart, above
       a top share of 1.5%, and the sensor's 1% cannot be met from an
       arbitrary bump map.
     - Split of 0.5% for the bank and 2.0% for the top. Each bump is modelled
       as sources along its M9 straps, a VDD and a VSS bump sit over the
       sensor, and the bump map is stated in the integration notes.
     - sign-off ir at both levels
   * - DR9
     - minor
     - A bank-balanced stream read as random banks per port gives an
       input-queued switch about 0.655 of full rate, 2.6 quads a cycle.
     - The stream is defined as four different banks in every cycle (a
       rotating permutation).
     - ``+test=workload``
   * - DR10
     - minor
     - The platform's ``fakeram_256x128`` model ORs each write into the old
       row and drives X when idle, so fill-then-hit returns wrong data in RTL
       and netlist runs.
     - Our own behavioural models for all three SRAMs.
     - reads right after their fills in every run, sign-off gate-level runs
   * - DR11
     - minor
     - Gating the pass-through valid flops by the incoming valid repeats a
       word, and enabling stage 2 from the incoming valid loses one.
     - The valid flops have no enable. Stage 1 data is enabled by
       ``pt_in_valid`` and stage 2 data by stage 1's valid.
     - ``+test=passthru``, output equal to input two cycles later
   * - DR12
     - minor
     - The spine's flops and multiplexers come to about 15,000 cells before
       control, over the 13,000 planned, and about 2,500 hold buffers per bank
       on the SRAM inputs were not budgeted.
     - Cells are counted at the first synthesis and ``VICTIM_ENTRIES`` is set
       from the count. The hold-buffer area is reserved in the bank outline.
     - first synthesis records, runs 001, 002 and 005
   * - DR13
     - minor
     - A 96 um bank and a 48 um spine put the east copies and the mirrored
       copies off the M1, M3 and M5 tracks and the site grid.
     - Bank 86.4 um wide (50 x 1.728), spine 48.384 um, heights on 0.192 um.
       The mirrored copies are half a pitch off on M3, M5 and M7 only, under
       the bank's obstructions of M1 to M6.
     - floorplan check in CI, track offsets of run 007, sign-off drc and
       routing
   * - DR14
     - minor
     - The plan counted two spare latency cycles where there are three, and
       would have spent them on wire stages, while a four-way bank conflict
       already costs three.
     - No wire stages. The 9-cycle bound is for hits that meet no conflict
       and no older miss, and the latency under contention is stated in the
       interface specification.
     - the bench's 9-cycle check on every uncontended hit, ``+test=stream``
       (conflicts of two to four ports)

Four more cases were found by working the plan through after the review. The
fixes are in the specification. DR17 needed revision 2 of the bank.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR15
     - serious
     - Invalidate-all with a read in a bank input register. The bank's idle
       flag is registered and still shows idle, so the clear happens while the
       read is in the bank. The read then evicts a line it looked up before
       the clear, and a stale line is left in the victim buffer.
     - The drain counts the block as idle only when no dispatched read is
       anywhere (every allocated reorder slot written) and every bank's idle
       flag is set, from the second cycle after dispatch stopped.
     - ``+test=config`` (invalidate packets amid traffic of all four ports)
   * - DR16
     - serious
     - Victim buffer switched off and on. While it is off, a line whose old
       copy is still in the buffer is fetched again, and after it is switched
       on the new copy's eviction makes a second entry for the same address.
     - A ``VICTIM_EN`` change is applied only after a drain, and the victim
       valid bits are cleared and held clear while the buffer is off.
     - ``+test=config`` (victim buffer off and on in every bank)
   * - DR17
     - serious
     - A hit that waits behind another port's miss in the same bank takes
       more than 9 cycles.
     - Revision 1 worked one miss at a time in order, so such a hit waited
       25 cycles. Revision 2 serves hits under a miss (Review of revision 2).
     - ``+test=hit_behind_miss`` held by the sign-off goal ``bench_hit_behind_miss_cycles``: 9 cycles on revision 2
   * - DR18
     - serious
     - Pass-through words in the first two cycles after reset. With the valid
       flops in the reset, which reaches them two edges after the pin, words
       around the end of reset are dropped although the bus has no
       backpressure.
     - The two pass-through valid flops are left out of the reset and take
       known values from ``pt_in_valid`` within two clocks.
     - ``+test=passthru``, through and right after reset

The floorplan and supply grid changed after the first layouts of the top
(runs 009 to 011): a wider spine, a denser M8 and M9 mesh and M7 pairs over
the banks. That change was reviewed in the same way, against the statement of
work and the plan's floorplan, pin and grid sections.

.. list-table:: Review of the floorplan and grid change
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR19
     - serious
     - The only IR run on the changed grid left out the banks' power (20 mW
       of about 199). Sign-off takes a hardened block's power from the block's
       own run, and the bank's run then on disk had no report, so the run
       said nothing about the banks.
     - The top's recorded run follows a finished full run of the bank on the
       same layout, in that order in ``make signoff``. The run record checks
       that the power figure holds the banks' 179 mW.
     - run 012 (``power_mw``, ``ir``)
   * - DR20
     - moderate
     - The plan and the integration notes still described 1.6 um straps
       12.5 um apart on a 25 um pitch, one source a bump and an estimated
       1.9% drop, against a grid of 2 um straps every 4.167 um that had
       measured 5.28% before it was changed.
     - The grid paragraphs are rewritten with the built geometry, the
       measured power density and the drop of each step.
     - this review
   * - DR21
     - moderate
     - With 16 um pads the VSS and VDD bumps, 12.5 um apart in x and y,
       overlap by 3.5 um, so the assumed bump map cannot be built.
     - Square pads of at most 10.5 um. Sign-off's sources now spread each
       bump over a 10 um pad.
     - run 012 (``ir``)
   * - DR22
     - minor
     - The pin table gave 532 and 453 M7 slots north and south, counted
       before the M7 pairs became denser; the pin log gives 447 and 369.
     - Table updated from the pin log. The 289 pass-through pins still fit.
     - floorplan check (``pins``)
   * - DR23
     - minor
     - The grid script said that the core's M7 straps stop at the sensor's
       keep-out, but seven of them cross the sensor.
     - Allowed, since only M1 to M6 must keep clear of the sensor. The
       script's comment, the plan and the integration notes now say so.
     - sensor check (``sensor_clearance``)

Revision 2 of the bank (hits under a miss) changed how a bank orders its
work. The change was reviewed first against the plan's own rows HR1 to HR5,
and then by one reviewer with no part in it, who had only the statement of
work and the new specification and worked concrete cases through it edge by
edge (rows RV1 to RV10). Every fix is in the specification.

.. list-table:: Review of revision 2
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - HR1
     - serious
     - A guard that waits for a cycle with no read still lands on waiting
       reads, because ``req_ready`` is a flop. Port 0 streams hits to bank 0
       while a fill beat waits, the guard drops ready, and a four-hit
       collision after it takes 10 cycles.
     - A guard cycle counts as contention. It fires only after G = 8 lookups
       in a row with miss work waiting, at most once in 9 cycles. A hit with
       a guard cycle and nothing else takes 7, a four-hit collision without
       one at most 9.
     - model ``NO_GUARD``; RTL assertions ``head_bound`` and ``operation_bound``; ``+test=stream`` (hit streams of ports 1 to 3 with a fetch waiting in each bank, from revision 7 on: 9 guard cycles 10 to 12 cycles apart, hits at most 8 cycles) and ``+test=hit_behind_miss`` (a four-hit collision during miss work in each bank: no guard cycle, at most 8 cycles for ports 1 to 3)
   * - HR2
     - serious
     - With one fill register and ``fill_ready`` falling only at the fourth
       crossing, beat 1 crosses while a lookup holds the SRAMs and overwrites
       beat 0, so a row never gets its quad or the work never ends.
     - ``fill_ready`` is a flop that falls at a crossing exactly when S1 is
       valid in that cycle, so a beat that cannot be written at the next edge
       stays in the fill register and no beat follows it.
     - model ``FILL_READY_LATE``; RTL assertion ``fill_kept``; ``+test=victim`` (a hit at each crossing of four back-to-back beats, then the line read four times) and ``+test=hit_behind_miss`` (fill beats under a hit in every cycle, with several beats in the buffer); the bench checks the edge at which every beat crosses
   * - HR3
     - minor
     - The miss queue takes a bank from 1,932 to 2,397 flops, about 800 in
       each of three chains.
     - Four chains a bank (599 or 600 flops) and 26 top scan ports.
     - run 013 (scan shift simulation of all 26 chains of revision 2)
   * - HR4
     - minor
     - The in-order fill buffer lets a beat held by one bank under a hit
       stream block every other bank's beats and the L2's credits.
     - The longest hold is stated: about 70 cycles a line with an eviction,
       and only under a read in nearly every cycle of that bank.
     - stated bound. The bench checks every beat's crossing edge against the rule, and the whole hold of every line that it follows exactly against the plan's bound (``FIGURE fill_hold_cycles`` 67 against 68 in ``+test=hit_behind_miss``)
   * - HR5
     - minor
     - A read of the line being replaced hits old data or misses depending on
       its offset from the miss edge, and the reference model must know
       which.
     - Stated in the interface: an old-data hit when its SRAM read is at E+1
       or earlier, else parked, then swapped or fetched again.
     - model ``VALID_CLEAR=4``; ``+test=victim``: another port reads the line that a fetch, a swap and a set move take out of the set, at gaps 0 to 22 after the miss. It hits the old line at gaps 0 to 2 and is parked from gap 3 on, and the bench checks each outcome against the reference and the data and cycle of each return
   * - RV1
     - serious
     - The protocol models still checked revision 1, whose reads were held
       during miss work. A read at E+1 hits the old line in the RTL but misses
       in the model.
     - The bank pipeline model is redone for revision 2 with the queue,
       admission, command register, guard and fill register, with fault
       switches.
     - ``make model`` (Protocol model counterexamples)
   * - RV2
     - serious
     - The added flops were not carried into the outline, the chains or the
       pin counts.
     - The bank outline is derived again from the synthesized area (88.128 x
       114.624 um, 52.2% at the start), with four chains and 26 top scan
       ports.
     - run 013
   * - RV3
     - minor
     - The stated fill-buffer hold of 36 cycles a line left out the eviction:
       with a read every cycle, eviction reads wait 9 lookups each and the
       head is held about 67 cycles.
     - The bound includes the eviction (``fill_ready`` by E+42, beat 3 by
       E+73), and the interface lists it as a term of another bank's fetch.
     - stated bound; as HR4
   * - RV4
     - minor
     - If ``req_ready`` stays 0 while W is at or above G, guard cycles come in
       pairs and each latency figure grows by one.
     - ``req_ready`` is 0 only in the cycle that starts where W becomes 8. W
       counts on to 9 and is cleared at the next execution.
     - model ``NO_GUARD``; ``+test=stream``: guard cycles of a one-port stream 10 apart (12 before the first fill write), and every wait of a read at its port's head classified as a grant to another port, a stall or a single guard cycle
   * - RV5
     - minor
     - A swap write that waits 9 lookups relies on the victim SRAM holding its
       read output through a write and eight idle edges, which the kit's view
       does not promise.
     - The victim beat goes into the fill register at the edge after its read,
       and the swap write takes it from there. No SRAM output is used later
       than the edge after its read.
     - model ``VICTIM_WRITE_THROUGH``; ``+test=victim`` (swaps in every bank, with the SRAM operation of each edge checked and a swap's return in cycle 22) and ``+test=hit_behind_miss`` (swaps under a hit in every cycle, each operation waiting 9 lookups)
   * - RV6
     - minor
     - With two parked reads of one line the stated replay outcomes were wrong
       for the second read, and one sentence contradicted the safety rules.
     - A replay sees the state left by all work ahead of it, and the table
       gives outcomes for the first such read.
     - ``+test=config`` (three ports read the line of a fetch in flight across an invalidate, and are parked behind it) and ``+test=random``; the reference replays each parked read against the state left by the work ahead of it
   * - RV7
     - minor
     - "A set moves on its (threshold + 1)-th victim hit" fails when a parked
       read victim-hits and then hits after a swap ahead of it.
     - The counter counts swaps, and a set moves at the head's victim hit
       after ``threshold`` swaps.
     - ``+test=victim`` (thresholds 0, 1, 3, 8 and 15, and every set of every bank counted to 15 and moved); the reference counts swaps
   * - RV8
     - minor
     - When the replacement reads ``lru[idx]`` was not stated: a hit one cycle
       ahead in the same set changes the way chosen.
     - Replacement uses ``lru[idx]`` as it stands in the head's S2 cycle,
       including a hit's write at the edge that starts it.
     - ``+test=random`` and ``+test=victim``, where the reference chooses the way by this rule and the bench checks every L2 request and every return. No directed case puts a hit one cycle ahead in the same set
   * - RV9
     - minor
     - The testbench plan still expected 25 cycles behind a miss and asserted
       no bound on hits during miss work.
     - The bench asserts the latency rule on every covered hit, with the
       directed runs listed under Verification in the specification.
     - every run: the bench times every hit that the latency rule covers as 6 + c + g + s and fails one above 9; ``+test=hit_behind_miss`` prints ``FIGURE hit_behind_miss_cycles`` over hits of other ports in each phase of miss work
   * - RV10
     - minor
     - One port can get a newer version of a line for an older read and an
       older one for a younger read, and the interface did not say so.
     - The order of versions is stated to be free without
       ``INVALIDATE_ALL``. No change to the hardware.
     - interface specification (Versions of a line seen by one port)

Release 1.0 left four gaps open in its own list: DRC sampled on part of each
die, three surviving mutants argued but not shown, five weaknesses of the
testbench, and the outlines outside the locked limits. Each is a row below,
with what closed it and the run that covers it, and so is a fault of the
testbench that the random starts found. The outlines are now goals of
both levels' locked limits, which sign-off's goals check holds (run 018).

.. list-table:: Open items of release 1.0
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - gap
     - fix
     - covered by
   * - RG1
     - minor
     - The DRC deck checks a share of the die's 10 um windows in each draw,
       and release 1.0 drew 68 of the bank's 108 and 206 of the top's 650.
     - Further draws on the release layouts with their own seeds, each
       window named by its clip's content. The draws favour windows with many
       shapes, so the last windows come slowly. Every draw passed. The bank
       reached 107 of 108 windows in 75 draws and the top 327 of 650 in 11,
       and the other windows stay unchecked.
     - run 017 (``scripts/drc_windows.py`` on each level's draws)
   * - RG2
     - minor
     - Sign-off's bank mutant 14, ``mode_q`` never captured, survived.
     - Proved equal to the original at every bank output by k-induction
       under the bank's input rules.
     - run 016 (``make formal-mutants``, case ``mode_capture``)
   * - RG3
     - minor
     - Sign-off's bank mutant 29, the LRU write at L dropped, survived.
     - Proved equal likewise, and so is that write forced to the wrong way.
     - run 016 (cases ``lru_write`` and ``lru_wrong``)
   * - RG4
     - minor
     - The fill-beat count never advancing survived at the top:
       ``fill_ready`` stays 1 after the fourth beat of a line, which no
       top port shows while the L2 keeps its protocol.
     - A monitor on the ports of every bank holds the ``fill_ready`` rule in
       every cycle. Sign-off's bench may not reach inside the design, so the
       monitor runs in our own simulator runs, and sign-off still counts the
       mutant.
     - ``make bench-cases`` (the held count fails the monitor), the proofs'
       bad case ``crossed_stuck``
   * - RG5
     - minor
     - The L2 model changed its data when an invalidate was taken at the
       pins, so reads near it were allowed either content.
     - The L2 model and the reference change at the end of the drain, cycle
       D, and every read has one expected content.
     - ``+test=config`` (reads at -4 to 8 cycles from an invalidate in every
       bank), bad cases ``+bad=inval_at_accept`` and ``+bad=drain_early``
   * - RG6
     - minor
     - The RTL bench ran from zero state only.
     - Runs from random start states, every flop, latch and SRAM row drawn
       from a logged seed.
     - ``make random-start`` (CI and ``make signoff``), bad case
       ``make random-start-cases``
   * - RG7
     - minor
     - Return data and tag while ``retP_valid`` is low were unchecked.
     - The interface specification states that they hold the last return,
       except in cycle c+3 of a reset, and the bench checks every cycle.
     - every bench run, bad case ``+test=reset +bad=reset_hold``
   * - RG8
     - minor
     - The fill buffer's hold of a line was bounded per beat only.
     - The hold is measured over the whole line and checked against the
       bound of the plan (at most 68 cycles).
     - every bench run; ``+test=hit_behind_miss`` prints ``FIGURE
       fill_hold_cycles`` (67 before revision 6, 53 under the take rule); bad
       case ``+fill_hold_less=22`` (``+fill_hold_less=1`` before revision 6)
   * - RG9
     - minor
     - No directed case put a hit one cycle ahead of a miss in the same set.
     - A hit of the LRU way at offsets -2 to 2 from a miss in the same set in
       every bank, with the victim buffer on and off, checked against the LRU
       rule by later reads.
     - ``+test=hit_behind_miss``, bad case ``+bad=lru_race``
   * - RG10
     - minor
     - Random starts showed that the exact latencies of a collision on an
       idle bank left out reads of other ports taken an edge or two later,
       which the round robin may grant between the members (``+test=random``
       failed at seeds 6 and 11).
     - The bench replays the round robin over the members and every later
       read of that bank at each edge until the members have returned.
     - ``+test=random`` at seeds 1 to 40 in both simulators (run outside
       ``make signoff`` on commit 541f485), bad case ``+test=random +seed=6
       +bad=collision_order`` (``make bench-cases``) until revision 6, whose
       take rule leaves no read to be granted between the members

Revision 3 (the alarm hold) changes the function of ``tl1_alarm`` and is
built as an ECO on release 1.1's routed top in release 1.2, and is in the RTL
from release 1.3. It was worked through case by
case against the statement of work and the new rule (Sintra-TL1
specification, Alarm hold) before its RTL, and each row below names the test
or run that covers it (runs 019 and 020).

.. list-table:: Review of revision 3
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV3-1
     - serious
     - The hold may be counted from the register's fall or from the sensor's,
       which puts the resume one edge apart.
     - The rule is written on the alarm register: an alarm that falls at edge
       j resumes dispatch from edge j+18, provided that the register is 0
       again at j+17.
     - ``+test=alarm`` on the RTL and on the routed netlist (pulses of one
       and of many cycles, ``FIGURE alarm_hold_cycles`` 16, goal exactly 16,
       ``make alarm-gatesim``); ``make bench-cases``: holds of 15 and 17
       fail
   * - RV3-2
     - serious
     - A hold restarted by every raise would never end under a chattering
       alarm, and no read would pass.
     - A raise during a hold stops dispatch by the onset rule but does not
       restart the hold; only a fall with no hold running starts one.
     - ``+test=alarm_chatter`` (periods 2 to 20 and phases, dispatch
       checked at every edge, an ``ALARM_LEVEL`` packet behind a read at port
       0's head consumed after the first hold that ends low, an alarm high at
       the end of every hold recovered by reset); each part runs at the end
       of ``+test=alarm`` in sign-off's bench
   * - RV3-3
     - serious
     - A reset taken while the alarm stands, or inside a hold, could leave a
       count or an assertion running into the first cycles after reset.
     - The count resets with the alarm register, the sensor's alarm at reset
       edges is ignored, and the assertions are written on the register and
       the count and start at the first edge out of reset.
     - ``+test=alarm_reset`` (level 0 with droop 40, resets at offsets inside a
       hold) in both simulators with the bank monitor; ``make reset-xsim``
   * - RV3-4
     - serious
     - The ECO's windows lie beside the sensor, where sparse windows are
       seldom drawn by the sampled DRC.
     - The 10 um windows that hold a changed cell or a rerouted net are named,
       and further seeds are drawn until each is drawn.
     - run 019 (DRC draws of the ECO layout of release 1.2)
   * - RV3-5
     - minor
     - A raise soon after a fall meets the hold at every offset.
     - None needed beyond the rule.
     - ``+test=alarm_raise`` (a raise at every offset 1 to 17 edges after a
       fall, dispatch checked at every edge)
   * - RV3-6
     - minor
     - An invalidate drain and a hold both stop dispatch and may end in either
       order.
     - Each stops dispatch on its own.
     - ``+test=alarm_packets`` (an invalidate during a hold, both orders of
       ending)
   * - RV3-7
     - minor
     - ``stall_ends_with_alarm`` contradicts the hold, and the bench's resume
       check, stall lookback and collision replay assume release 1.1's stall.
     - The assertions are replaced, and the bench follows the hold state.
     - the bench in every run; ``make random-start`` (``+test=random``,
       ``+test=reset`` and ``+test=alarm`` from random starts)
   * - RV3-8
     - minor
     - Removed fill, antenna diodes, hold buffers for the new scan hops and
       the new clock sinks must each be allowed by the frozen check for a
       reason.
     - The new flops are the only changes that the frozen check counts (clock
       tree), and they are under ``except``; no diode or hold buffer was
       needed; the new cells join the alarm region's group.
     - sign-off's frozen check (run 020); from release 1.3 the new cells
       are placed with the rest
   * - RV3-9
     - minor
     - The alarm run was left out of the monitor runs because of an
       assertion that fails at reset release in the project's simulator.
     - ``stall_follows_alarm`` is replaced, and the alarm run joins the
       monitor runs.
     - ``make bench-monitor``
   * - RV3-10
     - minor
     - The new flops must shift in mode ``shift``, and chain lengths change.
     - They are stitched on the spine's chains like every other flop, and
       functional mode is entered through reset after test.
     - ``make scan-sim-top`` (every chain); integration notes (Scan)

Revision 4 adds spare clusters for metal-only ECOs to both levels and moves
revision 3 from the ECO patch into the RTL, so both levels are laid out again
(Sintra-TL1 specification, Spare cells). Each row below names the test or run
that covers it (runs 021 and 022).

.. list-table:: Review of revision 4
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV4-1
     - serious
     - A spare flop with its clock tied low is an unclocked register, which
       sign-off's constraint check reports in ``--early`` and in every full
       run, so no run could pass.
     - The spare flop's clock is on the ungated clock tree as an ordinary
       sink, and only its D input is tied.
     - ``signoff run --early`` in CI and the full runs at both levels with
       the spares in (run 021); ``make spare-ready`` (clock leaf of every
       spare flop)
   * - RV4-2
     - serious
     - The stitch scripts chain every scan flop by position, so a spare with a
       tied scan enable breaks its chain, and one left out fails the floorplan
       check's scan enable and chain counts.
     - Spare flops are stitched like every other flop, with scan enable on
       ``scan_en``, on the nearest chain.
     - scan shift simulation through every chain (``make scan-sim-bank``,
       ``make scan-sim-top``); the scan and floorplan checks with the spares
       counted; chain lengths in the integration notes (Scan)
   * - RV4-3
     - serious
     - At the south pin edge the nearest clock leaves are gated (reorder
       entries, return registers, pass-through stage), so a fix on a spare
       flop hung there updates only on that gate's enable, which scan shift
       hides and the ECO's equivalence check then rejects.
     - The spare flop's clock is taken from the clock port's net before the
       tree is built, so its leaf is ungated.
     - ``make spare-ready`` reports each spare flop's leaf, and its bad case
       with a flop moved onto a clock gate's output fails
       (``make spare-ready-cases``)
   * - RV4-4
     - serious
     - Removing the ECO targets would remove the only own checks of the hold:
       the routed-netlist hold figure, the alarm run among the monitor runs,
       random starts of the new RTL and the hold's bad cases.
     - Those checks move onto the main targets before the ECO targets go.
     - ``make alarm-gatesim`` (hold 16, stall at most 2 on the routed
       netlist), ``make bench-monitor`` with ``+test=alarm``,
       ``make random-start``, ``make bench-cases`` and ``make sim-cases``
       (holds of 15 and 17, release 1.1's unit, a replay that ignores the
       hold, the 15 and 17 logs)
   * - RV4-5
     - serious
     - "Draw until every window is drawn" has no end: 75 bank draws reached
       107 of 108 windows and the last 17 added none (run 017).
     - A draw budget per level, at least release 1.1's 75 bank and 11 top
       draws, with the windows reached and missed named by the grid matching
       of the window script.
     - ``make drc-windows`` on the draws of both new layouts (run 022)
   * - RV4-6
     - minor
     - Drives sized for 10 um of wire, while a fix runs out to a cluster up
       to 25 um away and back (40 to 50 um, about 8 fF).
     - Each kind takes the smallest drive that keeps the transition within
       100 ps at SS with 8 fF and four loads.
     - the derivation in the specification (``make spare-drives``); the
       metal-only ECO's timing
   * - RV4-7
     - minor
     - A spare wrapper in the RTL conflicts with "every cell serves the
       function" and would need exclusions from coverage and mutants.
     - The flow inserts the spares, not the RTL.
     - sign-off's equivalence, rtl, coverage and mutants checks with no spare
       exclusion (run 021)
   * - RV4-8
     - minor
     - Sign-off's cell figures cannot count spares apart, and a share of
       "about 2% of the sites" is wrong (about 2% of cells, far less of the
       sites).
     - Only the project's own figures split the spares out, and the share is
       given by cells.
     - README cell figures (``make spare-ready``)
   * - RV4-9
     - minor
     - FF hold and IR cannot be read at placement, and setup has moved 20 to
       45 ps between global route and the final run, more than the bank's
       margin of +21.2 ps.
     - Each margin is read at the stage that shows it: setup at global route
       and after routing, hold after the clock tree and after routing, IR on
       the routed database.
     - run 021, before and after
   * - RV4-10
     - minor
     - Tags made in a clone do not reach the repository, so the releases
       named by tag cannot be found.
     - Releases are named by their commits.
     - README release lines

Revision 5 holds every scan output at 0 while ``scan_en`` is 0, as a
metal-only ECO on the routed levels of release 1.3 that uses only its spare
cells (Sintra-TL1 specification, ECO of release 1.4). Two reviewers who had
no part in the revision read it against the statement of work, the design as
built and sign-off's notes, by reading alone. Each row below names the test
or run that covers it in run 023, the release run of 1.4.

.. list-table:: Review of revision 5
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV5-1
     - serious
     - The chain tracers of the scan chain check and the floorplan check
       follow only buffers, hold buffers and inverters, so every gated chain
       ends nowhere or breaks inside a bank, and both steps of ``make
       signoff`` fail before any simulation. A gate whose ``scan_en`` input
       sits on a tie net would pass every sign-off check, since all of them
       hold ``scan_en`` at 0.
     - The tracers pass a two-input gate only where its other input traces
       to true ``scan_en``, and count its inversion.
     - ``make scan-sim-bank`` and ``make scan-sim-top`` with
       ``SCAN_GATED=1`` on the ECO netlists, ``make check-floorplan-eco``;
       the gated bank with the side input on a tie net, on a functional net
       and on inverted ``scan_en`` fails (``make sim-cases``), and so do the
       first two in ``make check-floorplan-cases``
   * - RV5-2
     - serious
     - A gate at the pins, not a buffer, would drive each switching
       ``scan_out`` port, which sign-off's electrical check rejects at the 4
       bank ports and the 10 spine ports.
     - The gate goes between the last flop and the chain-end buffer that the
       stitching placed, and only the chain-end branch moves.
     - sign-off's electrical check of ``tl1_bank_eco`` and ``tl1_top_eco``
   * - RV5-3
     - serious
     - Too few gates lie within the bound of the pins. In the bank only
       ``spare_10`` is within 20 um of ``scan_out[3:0]`` (three ANDs for four
       outputs), and at the top only ``spare_01`` and ``spare_24`` are within
       25 um of the spine's scan outputs (six for ten). The other clusters
       lie 31 to 35 um away, beyond the drives' derivation, and a readiness
       bar over the free gates would then fail at both levels.
     - The gates go at the chain ends, spread over the clusters. The ANDs
       needed are counted against those in reach before any is chosen, and
       readiness keeps its bar over the clusters and gives, as a figure, each
       register and pin that lost its last free gate of a kind within the
       bound.
     - the gate choice in the ECO stage's report (4 needed, 18 in reach in
       the bank; 10 needed, 12 in reach at the top); ``make
       spare-ready-eco`` on both ECO layouts and its bad cases (``make
       spare-ready-eco-cases``)
   * - RV5-4
     - serious
     - The top's GDS merges release 1.3's bank by a fixed path, so the
       handed-off top would carry four unfixed banks while its netlist and the
       bank's sign-off show the fix. Merging the ECO bank instead stops the
       window script on a bank cell that differs, and the bank's changed
       windows in the four copies are never named.
     - The ECO bank is built in its own folder, and its GDS is named by a
       variable in the top ECO's merge, the window script and the top ECO
       configuration's views. The top's changed windows include the bank's,
       mapped through each instance's origin and orientation.
     - the top ECO's sign-off (lvs, drc, macros); ``make handoff-bank-check``
       (the handed-off top's bank cell against the ECO bank's GDS) and its bad
       case against release 1.3's bank; ``make eco-windows-top`` on draws of
       the top with the ECO bank merged, and its bad cases
       (``make eco-windows-level-cases``)
   * - RV5-5
     - serious
     - "The gate adds no timed path" is untrue at the top. The bank's Liberty
       arcs carry no function, so the top still times ``scan_out[15:0]`` in
       ``func`` through the bank's clock-to-``scan_out`` arc against 355 ps,
       now longer by the gate and its detour.
     - The claim is dropped, and the ECO report gives the top's ``func``
       slack at SS on ``scan_out[15:0]`` before and after.
     - sign-off's slack check of ``tl1_top_eco``; ``make eco-report``
   * - RV5-6
     - minor
     - An inverting form (a NOR2 on a QN chain end with inverted
       ``scan_en``) flips its chain, so which chains invert would hang on
       which gate was free.
     - Every chain keeps release 1.3's polarity, and an inverting form is
       used only where that holds. Release 1.4 uses none.
     - the polarity check of every chain in the scan shift simulation
       (``make scan-sim-bank``, ``make scan-sim-top``)
   * - RV5-7
     - minor
     - After a capture the first unload bit reaches ``scan_out`` only once
       ``scan_en`` has risen through its tree and the gate, a path that is
       untimed in both modes, and the scan shift simulation never captured.
     - The interface gives the delay from ``scan_en`` to ``scan_out`` at SS
       and the rule that ``scan_en`` rises at least one shift cycle before
       the first unload strobe.
     - the capture cycles of the scan shift simulation, which check the
       first unload bit of every chain; the interface's rule (Sintra-TL1
       interface specification, Scan)
   * - RV5-8
     - minor
     - Judging release 1.3's netlists once by hand shows the fault in one run
       only, and only in ``func``.
     - Each ECO configuration has a ``[[fault]]`` that leaves one chain
       ungated and must fail.
     - ``chain_ungated`` in every full run of ``tl1_bank_eco`` and
       ``tl1_top_eco``
   * - RV5-9
     - minor
     - The router also moves neighbouring wires (two in release 1.2's ECO),
       so "routes only the changed nets" is untrue.
     - The ECO report lists every rerouted net.
     - sign-off's ``nets_rerouted`` figure; ``make eco-report``
       (``scripts/eco_nets.py``)
   * - RV5-10
     - minor
     - Release 1.3's GDS files differ from run 021's in their header date, so
       "byte for byte" is untrue for them.
     - DEF and netlists are byte-equal, and the GDS is equal by KLayout's
       LayoutDiff.
     - ``make rebuild-check`` against the digests of run 021
       (``runs/release_1_3.sha256``, GDS with the dates aside), and KLayout's
       LayoutDiff against run 021's build in the release run (run 023)

Revision 6 puts a take rule on the north ready flops so that every hit returns
within 9 cycles under any contention (Sintra-TL1 specification, Taking
requests). In release 1.4, under same-bank
contention hits took 10 cycles with three ports, 12 with four and 13 with miss
work waiting, and the bench's latency figure left those hits out. One reviewer
who had no part in the revision read it against the statement of work, the
RTL and the specification, worked cases edge by edge, and ran throwaway
simulations outside the repository (48 random runs, 1.15 million hits, no hit
outside the three exceptions above 9 cycles). The rows name the fix and the
test that covers it.

.. list-table:: Review of revision 6
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV6-0
     - serious
     - Release 1.4: ports 0 to 2 stream reads of their own lines to one bank.
       Each two-entry skid buffer takes a new read while the read ahead still
       waits for the round robin, so every read returns 10 cycles after it was
       taken (12 with four ports, 13 with a guard cycle among them).
     - The take rule: the ports take only when every offered read leaves, no
       second entry stays in use and the entering reads lie in different
       banks; the arbiter grants by class; one port in turn is left out while
       a bank holds a parked read.
     - ``+test=workload`` (its last phase is the contention input),
       ``+test=contention``; both figures over every hit; bad cases
       ``release_1_4``, ``take_any_bank``, ``take_no_turn``
   * - RV6-1
     - serious
     - A read held at its head by the alarm stall lowered ready at all four
       ports, so port 0 could not take the ``ALARM_LEVEL`` packet that clears
       the alarm, and the block stopped until reset (droop 30 with level 10:
       no return in 2,900 cycles).
     - While the stall holds dispatch in the next cycle, each port's ready
       follows its own second entry, as before the revision.
     - ``+test=alarm`` (alarms cleared by level and trim packets during
       traffic); the bench's model of ``reqP_ready`` in stalled cycles
   * - RV6-2
     - serious
     - Throughput on traffic that is not bank-balanced falls: four ports
       reading random banks every cycle, all hits, get 1.32 quads a cycle
       against 2.68 in release 1.4, because the ports wait until a collision
       has fully drained.
     - Not fixed in revision 6. Revision 7 replaces the rule (RV7-0).
     - the review's throwaway bench only; ``+test=stream`` from revision 7
   * - RV6-3
     - minor
     - The RTL lets port 0 take when a configuration packet enters its head,
       which term 4 of the take rule did not allow.
     - The interface now allows it. An immediate packet leaves at the next
       edge and a drain packet stops dispatch, so no hit waits for it.
     - the bench's model of ``reqP_ready`` (port 0 compared in every cycle)
   * - RV6-4
     - minor
     - With a parked read and three ports taking together, a round lasts
       exactly four cycles and the turn, counting every cycle, leaves out the
       same port each round: 32 to 64 cycles without a take were seen.
     - The turn moves on only in cycles in which terms 1 to 3 hold.
     - the bench's model of ``reqP_ready`` (``turn``); a bound on the wait is
       argued, not proved
   * - RV6-5
     - minor
     - The text left open whether ready is 1 exactly when the terms hold,
       whether a once-unoffered read stays in the last class, when the round
       robin moves, in which cycle ``turn`` is read and where the parked
       count starts.
     - The interface states each (Requests, Take rule).
     - the bench's models of ready and of the grant order
   * - RV6-6
     - note
     - The rule's longest path, from a north pin's bank bits to another
       port's ready flop, is the worst path from a north input (+47 ps at SS
       in the first layout).
     - Stated in the specification (Taking requests); sign-off's slack check
       holds it.
     - sign-off's slack and the project's flat timing
   * - RV6-7
     - note
     - Evidence rows of earlier reviews still described the two-entry skid
       behaviour: 10 requests behind a head miss (DR2), guard cycles under a
       one-port stream (HR1).
     - Rows updated: 9 requests; the guard is made to fire by a stream that
       picks, each cycle, a port whose ready is 1.
     - ``+test=random``, ``+test=stream``

Revision 7 replaces the take rule of revision 6, which met the 9-cycle
target but halved throughput on traffic that is not bank-balanced (RV6-2;
release 1.5 gave 1.31 quads a cycle on random banks
against 2.61 in release 1.4, and 0.75 and 0.33 for a port streaming to a
bank of its own beside a parked miss and beside contention elsewhere). It
orders each bank's reads by class and age and lets a port take only when
its read will enter its head at the next edge (Sintra-TL1 specification,
Taking requests). Two reviews, each by a reviewer who had no part in the
form it read, checked it against the RTL and the specification and ran a
cycle model of the crossbar, the skid buffers and a bank with its guard,
kept outside the repository; the second also replayed the model's inputs on
the RTL's skid buffers and crossbar in the simulator, with no difference in
15,000 cycles. The first read a first form, in which one port was left out
of the rule while a bank could see a guard; the second read the form that
is now in the RTL. The rows name the fix and the test that covers it.

.. list-table:: Review of revision 7
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV7-0
     - serious
     - Release 1.5: four ports on random banks get 1.31 quads a cycle, and a
       port that streams to a bank of its own gets 0.75 beside a parked miss
       and 0.33 beside two ports contending elsewhere.
     - Oldest-first arbiters with an age matrix, and a take rule that lets a
       port take when its head is empty or holds a due read.
     - ``+test=stream`` (its last phases are the three inputs), the own tests
       ``take_random``, ``beside_parked`` and ``beside_contention``; bad cases
       on release 1.5's RTL
   * - RV7-1
     - serious
     - First form: while a bank was at risk the port left out was often one
       that streamed to a bank of its own (the only port that could be left
       out), so it was starved for as long as the other ports kept a bank at
       risk: 14 requests in 6,000 cycles in the first reviewer's model.
     - The port whose parked read the guard protects has late heads, which
       go after all others, so no port needs to be left out. A valve stops
       taking once a late head has been passed over for 8 cycles.
     - ``+test=late_valve`` (also in ``+test=stream``) and the bad cases with
       the late class or the valve removed
   * - RV7-2
     - serious
     - Second form, found by the second review: a late head that stayed at
       its head was judged due when at most one read at the heads went before
       it, but a read that entered another head at the same edge passed it.
       The head stays late after its port's miss has returned, so the read
       its port took next was no exception and returned 14 cycles after its
       take (47 such hits in 80 runs of the review's model, and the sequence
       replayed on the RTL).
     - A late head that stays is never due, so its port takes nothing until
       it leaves.
     - ``+test=late_head`` (also in ``+test=stream``) and the bad case with
       the term removed, which fails the model of ``reqP_ready`` and gives a
       hit of 16 cycles
   * - RV7-3
     - minor
     - First form: any parked read counted as a possible guard, although the
       guard needs lookups in seven cycles in a row.
     - A bank is at risk only when it holds a parked read and took a read at
       each of the last three edges; only then are its reads not due.
     - the bench's model of ``reqP_ready``; ``guard_6`` bad case
   * - RV7-4
     - minor
     - The text said that a read taken under the rule enters its head at the
       next edge without naming a packet that needs a drain or a stall in
       that cycle, and the staying half of the due test read as if the bank
       had to be open for every read.
     - Both stated (Take rule, Due reads, Why it bounds the wait).
     - the bench's model of ``reqP_ready``
   * - RV7-5
     - minor
     - Comments and the specification said that only one multiplexer waits
       for the grant; the bank-ready and stall terms and the grant of the
       read ahead of a staying head reach further into the due test.
     - Text corrected; the top's timing repair aims at 10 ps of setup slack.
     - sign-off's slack check, flat timing
   * - RV7-6
     - minor
     - The alarm section, the latency table and the plan's verification text
       still described revision 6 (ports taking together once in k + 1
       cycles, a port left out, class and round robin).
     - Rewritten for the new rule: one read a cycle from a bank that k ports
       stream to.
     - ``+test=contention`` (k = 2 to 4 at one quad a cycle)
   * - RV7-7
     - note
     - ``tie`` and ``turn`` were one counter under two names; the valve also
       counts cycles in which a stall or drain stops dispatch.
     - Only ``tie`` is left; the valve's behaviour after a long drain is
       stated (Take rule).
     - the bench's arbiter model

Revision 8 changes only term 2 of the take rule: a late read passed over for
8 cycles starves its own bank instead of stopping every port. A review of the
change, separate from its RTL, ran the cycle model of revision 7's reviews,
changed term by term to the new crossbar, in lockstep with the RTL's skid
buffers and crossbar in the simulator (four inputs of 4,000 cycles with about
2,000 starved cycles, no difference; three wrong valves each caught), and
under stress (480 runs, about 515,000 late reads): no hit over 9 cycles
outside the exceptions, and late reads at most 16 cycles from their heads and
13 from turning late, except after an alarm stall (RV8-2).

.. list-table:: Review of revision 8
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV8-0
     - serious
     - Release 1.6: the valve stopped every port, so a port streaming to a
       bank of its own took 10 reads in 14 cycles while another port's late
       read waited in another bank, and 0.78 to 0.83 quads a cycle while that
       port missed one read in eight.
     - A late read starves its own bank; while a bank is starved a port takes
       only if its next head is a due read of a bank that is not starved.
     - ``+test=own_bank_valve`` (also in ``+test=stream``); bad case on
       release 1.6's crossbar and one on the head's bank before the edge
   * - RV8-1
     - minor
     - The stated bound of 13 cycles from the head was false: a read that
       reaches its head before its port's miss is seen turns late up to three
       cycles later, after older reads have passed it, and the port granted
       in the first starved cycle can bring a second read; a late read waited
       16 cycles.
     - Bound stated as 16 cycles from the head and 13 from turning late
       (Take rule).
     - ``+test=late_bound`` (also in ``+test=stream``), with its bad case at
       a bound of 15; ``late_valve`` at 16 and 13
   * - RV8-2
     - minor
     - A read that a port takes into its second entry during an alarm stall,
       behind a head that its limit keeps back, is still there when a bank
       starves after the stall, so five reads go ahead and the late read is
       dispatched 14 cycles after turning late (the review's model, replayed
       on the RTL).
     - The exception is stated (Take rule).
     - none; no bench input builds it
   * - RV8-3
     - minor
     - Wording: the starved bank's read must be late in all 8 cycles, term 2
       looks at the head after the edge, the ports held back include those
       whose next head is empty or a packet, and a port on a bank of its own
       takes in every cycle only while its stream has no gaps.
     - Text corrected (Take rule, What it costs).
     - the bench's model of ``reqP_ready``
   * - RV8-4
     - note
     - ``next_bank`` selects on ``dispatch``, so term 2 adds three or four
       gates after the grant on the way to the ready flops.
     - None; the layout meets timing with it (run 026).
     - sign-off's slack check, flat timing

Protocol model counterexamples
==============================

Each protocol model has a switch per fix, and with the switch set the model
must end in the counterexample below (``make model``, which fails if a
variant passes). The traces are written out as directed bench cases in
``model/murphi/README.rst`` (Bench cases), and the bench run that covers each
is named here.

.. list-table::
   :header-rows: 1
   :widths: 28 8 44 20

   * - model, switch
     - item
     - counterexample
     - bench
   * - messages, ``REGISTERED_READY``
     - DR3
     - A bank misses and the request register loads while ready is low. Ready
       is then high for two edges, and the L2 accepts the same id twice.
     - ``+test=random``
   * - messages and bank pipeline, ``UNDRAINED_INVALIDATE``
     - DR4
     - The invalidate lands during a fetch, the fetch sets the valid bit after
       the clear, and a later read hits stale data.
     - ``+test=config``
   * - bank pipeline, ``EVICT_BAD_PARITY``
     - DR5
     - A parity error turns one line's tag into another line, the bad way is
       moved to the victim buffer, and a line is held twice.
     - ``+test=parity``
   * - bank pipeline, ``VALID_CLEAR=4``
     - HR5
     - The replaced way's valid bit cleared at E+4: a read looking up at E+4
       still sees the way valid and returns a row that swap write 0 wrote.
     - ``+test=victim`` (replaced line at each offset, swap)
   * - bank pipeline, ``VALID_CLEAR_AFTER_WRITE``
     - HR5
     - The valid bit cleared after the first fill write: the evicted line is
       valid in its way while it also takes the victim entry.
     - ``+test=victim`` (replaced line at each offset, fetch)
   * - bank pipeline, ``QUEUE_SHORT``
     - RV2
     - A queue of one entry fewer than the admission limit allows: the last
       read to miss finds no free tail entry.
     - ``+test=victim`` (sixteen misses in one bank with the L2 held)
   * - bank pipeline, ``FILL_READY_LATE``
     - HR2
     - ``fill_ready`` falls only after the last beat: a lookup takes the edge
       after a crossing and the next beat overwrites the one not yet written.
     - ``+test=victim`` (a hit at each crossing), ``+test=hit_behind_miss``
   * - bank pipeline, ``FILL_READY_IN_EVICTION``
     - HR2
     - ``fill_ready`` also during the eviction: the free edge goes to an
       eviction read and the next beat overwrites the waiting one.
     - ``+test=hit_behind_miss`` (hits in every cycle during an eviction, L2 at 2 and 30 cycles)
   * - bank pipeline, ``NO_GUARD``
     - HR1
     - ``req_ready`` never dropped: a waiting head is passed over by more than
       G dispatches.
     - ``+test=stream`` (three hit streams with a fetch waiting)
   * - bank pipeline, ``VICTIM_WRITE_THROUGH``
     - RV5
     - A victim SRAM that shows written data on its output: the swap writes
       the evicted line's data back into the way.
     - ``+test=victim``, ``+test=hit_behind_miss`` (swaps)
