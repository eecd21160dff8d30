==========================
Sintra-TL1 design review
==========================

The implementation plan was reviewed against the statement of work alone,
for faults in ordinary operation, in limits, errors and mode changes, and in
the budgets. Every row below is a case that fails under the plan as it was
first written, with its fix in the specification and the run or check that
covers it now (Design review of the implementation plan). Testbench runs
are named by their plusarg, and the protocol models by their fault switch.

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
       requires exactly 10 requests taken behind the miss, with the order of
       every return checked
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
       model's data changed at each packet), and ``UNDRAINED_INVALIDATE`` in
       both models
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
fixes are in the specification, and one case stays open.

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
     - None. The bank works in order with one miss at a time, so such a hit
       is contended by definition here. Open, and listed as a miss against the
       latency target of the statement of work.
     - ``+test=hit_behind_miss`` held by the sign-off goal ``bench_hit_behind_miss_cycles`` (open, 25 cycles)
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

Protocol model counterexamples
==============================

Each protocol model has a switch per fix, and with the switch set the model
must end in the counterexample below (``make model-faults``). Each trace is
also a case in the bench (DR3 in ``+test=random``, DR4 in ``+test=config``,
DR5 in ``+test=parity``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - model, switch
     - item
     - counterexample
   * - messages, ``REGISTERED_READY``
     - DR3
     - A bank misses and the request register loads while ready is low. Ready
       is then high for two edges. The L2 accepts at the first, the register
       sees the flopped ready only at the second, and the L2 accepts the same
       id again.
   * - messages, ``UNDRAINED_INVALIDATE``
     - DR4
     - A fetch has taken its first beat when the invalidate is applied, and
       the second beat carries the new version of the line.
   * - bank pipeline, ``UNDRAINED_INVALIDATE``
     - DR4
     - The invalidate reaches the bank at the edge where S2 misses. The fetch
       goes ahead, sets the valid bit after the clear, and the replayed
       request hits stale data.
   * - bank pipeline, ``EVICT_BAD_PARITY``
     - DR5
     - Line 0 is filled into way 0, and a parity error on the tag write of
       line 1 into way 1 of the same set turns that tag into line 0. The
       replayed request misses again, the bad way is moved to the victim
       buffer as line 0, and line 0 is then held twice.
