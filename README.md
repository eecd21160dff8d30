# Sintra-TL1

Sintra-TL1 is the texture L1 cache of one GPU shader core, built RTL to GDS in ASAP7 at 1.125 GHz (888 ps). Four
valid/ready request ports read 128-bit quads of 64-byte lines from four banks. Each bank is two-way set-associative
with a 32-entry victim buffer, per-set conflict counters that move a thrashing set to a hashed index, and tag parity.
A bank keeps serving hits while it works on a miss: misses wait in a 16-entry miss queue, and the miss work takes
only the SRAM cycles that no lookup uses. Misses leave on an L2 request port and return as credit-based fill beats,
and every port gets its data back in its own request order through an 8-entry reorder buffer. A 288-bit
load-return bus passes through in two stages, and a thermal and droop sensor (a black box) at the die centre can
stall new requests within two cycles. From revision 3 on, the stall is held for 16 cycles after the alarm falls, so
that a chattering alarm restarts the banks at most once in 18 cycles. From release 1.3 on, revision 3 is in the RTL,
and both levels carry spare clusters (gates, tie cells and a scan flop) for metal-only ECOs. Release 1.4 holds every
scan output at 0 while `scan_en` is 0 (revision 5), made from those spares as a metal-only ECO on the routed levels.
Release 1.5 puts a take rule on the north ready flops (revision 6), so that every hit returns within 9 cycles under
any contention between ports; its top is laid out anew from that RTL, and the same ECO makes the scan-output gates
on it. Release 1.6 replaces that rule (revision 7): each bank grants its oldest read, the heads of a port that waits
for a miss last, and a port takes when its next read will enter its head at the following edge, so the 9-cycle bound
holds at the rate of an input-queued switch. Release 1.7 (revision 8) lets a late read that has waited 8 cycles hold
back only the ports of its own bank, so a port streaming to another bank keeps its rate.

Physically the bank `tl1_bank` is one hardened partition placed four times as mirrored pairs (NW and SW MY, NE and
SE R0) around a vertical spine that holds the crossbars, the L2 arbiter, configuration, the pass-through stages and
the sensor (`tl1_top`).

![Routed top level: four banks around the spine, the sensor at the centre, the L2 pins in the west channel, the spare clusters framed, red where the ECO uses one](doc/layout_top.png)

The picture is generated (`make picture`) from release 1.7's routed ECO top, in the clean clone of run 026. Every spare cluster is framed, the top's 30 and each bank copy's 14 (the banks are drawn as their
abstracts, so the frames are placed from the bank's own layout): red where the scan-output ECO uses one of its gates
(4 at the top, 4 in each bank), yellow where all are free.

## Targets and measured figures

Every figure below comes from run 026, `make signoff` on a clean clone of commit 3fa821c with an empty `build/`,
unless the row says otherwise. The layouts are release 1.7's: release 1.3's bank, rebuilt equal to run 021's, and
the top laid out anew from revision 8, each with the scan-output gates made from spare cells by a metal-only ECO
(`tl1_bank_eco`, `tl1_top_eco`).

| target (statement of work) | required | measured |
|---|---|---|
| clock at SS (0.63 V, 100 C), setup uncertainty 25 ps | 888 ps, no negative slack | bank +17.2 ps, top +35.1 ps, flat +30.1 ps |
| hold at FF, uncertainty 8 ps | no negative slack | bank +8.8 ps, top +12.1 ps, flat +8.6 ps |
| scan shift at 100 MHz, full scan, clock gating | no negative slack | mode `shift`: bank +4,629 ps, top +4,502 ps, flat +4,505 ps setup; hold as in `func`; 26 of 26 chains shift, with a capture cycle |
| north request and configuration inputs | 355 ps outside | held by sign-off's sdc and slack checks at the top |
| south return outputs | 400 ps outside | as above |
| west L2 request and fill | 485 ps outside | as above |
| pass-through bus, in and out | 445 ps outside, exactly 2 cycles | flat slack +144.7 ps in, +185.5 ps out at SS; 2 cycles in `+test=passthru` |
| partition outline | 1.3:1 at 53% starting utilization | 88.128 x 114.624 um, 1.301, 52.3% |
| plain channels | at most 12 um | 11.904 um |
| layers | partition M1-M6, top M1-M7, M8 and M9 power | as required |
| SLVT share | at most 28% of cells | bank 0.5%, top 10.1%, whole design 5.2% |
| static IR drop | 2.5% a rail (bank 0.5%, top 2.0%) | bank 0.41%, top 1.80% |
| IR drop at the sensor pins | at most 1.0% | 0.70% VDD, 0.77% VSS |
| sensor keep-out, M1 to M6 clearance | 3 um, no wire | no cell within 3 um, no wire or via on M1 to M6 |
| alarm to no new request | at most 2 cycles | 2 (RTL and routed netlist) |
| alarm hold after the alarm falls (revision 3) | exactly 16 cycles | 16 (RTL and routed netlist) |
| hit latency | at most 9 cycles | 6 uncontended, 6 to 5 + k with k ports in one bank; 9 over every hit of every bench run but the three exceptions of the interface (an older miss of the hit's own port, the alarm stall, a drain), contention included (`FIGURE hit_latency_max_cycles` 9 in the workload run, whose last phase is the contention input) |
| hit throughput off the bank-balanced stream | random banks at least 2.6 quads a cycle; a port on a bank of its own one a cycle beside a parked miss, beside contention elsewhere and beside a bank that a late read starves | 2.608 over 20,000 cycles (2.583 over the first 4,000, unchecked); 1.000, 1.000, and 1.000 beside the starved bank with and without misses on the late port (`+test=stream`); two to four ports on one bank one read a cycle |
| hit behind another port's miss in the same bank | at most 9 cycles | 8 over hits of other ports in every phase of miss work (`+test=hit_behind_miss`); 6 to 9 for the hits of four ports streaming to the bank of port 3's misses (the workload run's contention phase) |
| sustained hit stream, bank-balanced | at least 3.8 quads per cycle | 4.0 |
| DRC, LVS | no class of error beyond a stock block's | none judged at either level; every draw passed; DRC windows: see Open items |
| victim buffer | 16 entries, 8 to 32 accepted | 32 |
| bank cells | about 22,000 | 7,979 function cells and 196 spare cells (not met, see Open items) |
| spine cells | about 13,000 | 23,402 function cells and 420 spare cells (not met, see Open items) |

The scan-output ECO on the layouts of release 1.7 (specification, ECO of release 1.4, and Release 1.7); "before" is
the base layout of each level:

| figure | bound | bank | top |
|---|---|---|---|
| `scan_out` while `scan_en` is 0 | 0 at every edge, equal to the RTL | sign-off's equiv and rtl with `scan_out` compared, the patched testbench at gate level | as the bank |
| cells added, removed, resized, moved | none | 0, 0, 0, 0 | 0, 0, 0, 0 |
| spare cells used | from the clusters in reach | 4 AO22 in 4 clusters | 4 AO22 and 6 NAND2 with their inverters in 4 clusters |
| nets rerouted | listed | 16, each one that gained or lost a pin | 37, likewise |
| spare drives at SS | transition within 100 ps into 12.6 fF | at most 3.06 fF, 28.9 ps | at most 6.24 fF, 43.9 ps |
| routed length of a gate's output net | | 12.4 to 15.3 um | 0.7 to 29.4 um |
| `func` slack at SS on `scan_out[15:0]` (the bank's arc) | positive | untimed (0 in `func`) | +128.2 ps before, +70.8 ps after |
| `shift` setup slack of the scan outputs, SS and FF | positive | +4,827.5 and +4,890.6 ps before, +4,774.8 and +4,867.6 ps after | +4,595.2 and +4,774.1 ps before, +4,537.8 and +4,743.3 ps after |
| delay from `scan_en` to `scan_out` at SS | untimed, given in the interface | 489 to 669 ps at the bank pins | 380 to 984 ps at the ports |

Own targets and checks on the same layout:

| check | bound | measured |
|---|---|---|
| a late read's wait at its head (Sintra-TL1 interface specification, Take rule) | at most 16 cycles from its head, 13 from turning late | 13 beside three streams to its bank (`late_valve`); 16 and 13 at worst over 36 starts and gaps of a read that turns late at its head (`late_bound`) |
| clock insertion and skew, flat, every register | at most 444 ps, within 88.8 ps | 351.2 ps, 24.4 ps (SS) |
| bank port split, flat (Bank port budgets) | inputs by 500 ps, outputs by 250 ps after the bank's clock | at most 449.2 ps and 215.3 ps |
| reset from X | no unknown control output after a 2-cycle reset | 12 of 12 outputs, `scan_out` among them, on the ECO netlists; 11 of 11 on the RTL and the base netlists |
| scan chains | lengths and polarities of the base layouts | bank 602 and 603 flops, spine 739 and 740, every table equal to the base layout's |
| spare clusters (`make spare-ready-eco`) | every register and signal pin within 20 um (bank) or 25 um (top) of one, one within 10 um of `u_alarm` | bank 14 clusters, farthest register 18.18 um, pin 18.97 um; top 30 clusters, 24.26 um and 24.00 um, `u_alarm` 1.97 um; every spare flop on an ungated leaf; every gate in use matched to its fix |
| registers and pins that lost their last free gate of a kind within the bound | reported | bank 240 registers and 96 pins (AO22); top 1,629 registers and 855 pins (AO22), 511 and 485 (NAND2, inverter) |
| spare share, of placed cells less taps and fill | about 2% | bank 196 of 10,646 (1.8%), top 420 of 41,656 (1.0%); 0.26% and 0.09% of the core area |
| power from the workload's activity | estimate | bank 44.7 mW (40.2 mW in its six SRAMs), top 196.4 mW with the four banks and the sensor's 2 mW |

Power rests on the SRAMs' and the sensor's stated powers and the typical-only SRAM views, so it is an estimate.
Run 021's README gave the spare share of synthesized function cells (2.5% and 1.8%); the figures above are the
readiness check's own, of placed cells.

The bank's figures come from sign-off's full run of `tl1_bank_eco`, the top's from that of `tl1_top_eco`, which
times the banks and the sensor by the ECO bank's Liberty views. Flat figures come from the project's own flat
timing across both levels with each copy's extracted parasitics (`make flat-timing`). The ECO's figures come from
its report (`make eco-report`), which reads the sign-off runs of the base and the ECO layout of each level. Sign-off's
cell figures count the spares with the function's cells; the split above is our own.

## Sign-off state

The design is **signed off**. Sign-off is the machine's `signoff` command, with its configurations in `signoff/`;
only its SIGNOFF PASS counts. In run 026 all four configurations gave SIGNOFF PASS, every own check passed, and
`runs/signoff.csv` was recorded from that run:

    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tl1_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS tl1_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    make signoff: 46 passed, 0 failed

Release 1.7 is commit 3fa821c: `make signoff` ran on a clean clone of it on 2026-12-26 (run 026), followed by
`signoff run --release` on both ECO levels, which gave SIGNOFF PASS for `tl1_bank_eco` (31 checks) and for
`tl1_top_eco` (32 checks). It rebuilds release 1.3's bank equal to run 021's, lays the top out anew from revision
8, and makes the scan-output gates on both as a metal-only ECO; the hand-off (`make handoff`) is the ECO top with
the ECO bank. Later commits change only the run record, excerpts, `runs/signoff.csv`, the spare tables, the
picture, the README and the documents.

Earlier releases are named by their commits, and each is rebuilt by `make signoff` on a clean clone of its commit
(with `SIGNOFF_RECORD=1` to write its own figures):

| release | commit | content | run |
|---|---|---|---|
| 1.7 | 3fa821c | revision 8 (term 2 of the take rule per bank) in the RTL, the top laid out anew, the scan-output ECO on both levels | 026 |
| 1.6 | dca0750 | revision 7 (oldest-first arbiters and the take rule by due reads) in the RTL, the top laid out anew, the scan-output ECO on both levels | 025 |
| 1.5 | c1bc8d0 | revision 6 (the take rule: every hit within 9 cycles under contention) in the RTL, the top laid out anew, the scan-output ECO on both levels | 024 |
| 1.4 | 000077e | revision 5 (scan outputs 0 in `func`) as a metal-only ECO with the spare clusters of release 1.3 | 023 |
| 1.3 | 6051f1f | revision 3 in the RTL, spare clusters in both levels | 021 |
| 1.2 | 6fcac48 | revision 3 (alarm hold) as an ECO on release 1.1's routed top | 020 |
| 1.1 | 0567189 | release 1.0's design with the review's testbench checks, mutant proofs and DRC draws | 018 |
| 1.0 | 5a7052b | revision 2 (hits under a miss), first release | 015 |

Each gave SIGNOFF PASS with `--release` at both levels in its run (releases 1.4 to 1.7 at their two ECO levels).
Short excerpts of the reports are in `runs/excerpts/`, and the run records in `runs/`.

## RTL freeze

The RTL is frozen as it stands since commit eeab73b (revision 8, term 2 of the take rule per bank; the bank's RTL is
unchanged). Before it, the RTL was frozen since commit 3afc777 (revision 7, the oldest-first arbiters and the take
rule by due reads), since commit 12fb286 (revision 6, the first take rule), since commit 5a4399a (revision 3 in the sources,
release 1.3) and since commit 9a15049 (revision 2, hits under a miss). A later change
needs a reason from a report, a review or a failing test. The spare cells are added by the flow, not
the RTL. The outlines are unchanged:

| level | die (width x height, area) | core (width x height, area) | utilization |
|---|---|---|---|
| `tl1_bank` | 88.128 x 114.624 um, 10,101.6 um2 | 87.264 x 113.94 um, 9,942.9 um2 | 52.3% of the core at the start with the SRAMs; 54.8% routed with the SRAMs, 28.0% of the core less the SRAMs (run 026) |
| `tl1_top` | 252.288 x 243.54 um, 61,442.2 um2 | 251.424 x 242.46 um, 60,960.3 um2 | routed 31.4% of the core less the banks and the sensor (run 026) |

## Open items

- The take rule gives up throughput in a few places, each stated in the Sintra-TL1 interface specification (Take
  rule, What it costs): reads of a bank at risk of a guard are not due, so a port that streams to such a bank waits
  for its free cycles; a port that holds a parked read gets its hits through only where no other read is offered,
  until its late read starves the bank after 8 cycles and holds back the ports whose next heads are in that bank,
  empty or a packet; so a port that starts a stream while a bank is starved waits until the late read has left
  (the review's model gave 0.727 quads a cycle for a port on its own bank offering reads in 80% of the cycles beside
  such a bank); the valve also counts cycles in which the alarm stall or a drain stops dispatch, so after a long
  drain the ports take again only once the late read has left. The random-bank rate is that of an input-queued
  switch, about 2.62 quads a cycle; over 4,000 cycles the draw moves it by about 0.02, so the bound of 2.6 is
  checked over 20,000 cycles and the first 4,000 are printed unchecked.
- A late read's wait is bounded by 16 cycles from its head and 13 from turning late, plus one cycle per guard cycle
  of its bank, outside the alarm stall and drains; a read that a port took into its second entry during an earlier
  alarm stall can add one cycle per such read (design review, RV8-2: 14 cycles after turning late in the review's
  model). No bench input builds that case, and the guard cycle's addition has not been seen in a bench run.
- Cell counts differ from the plan of the statement of work: the bank has 7,979 function cells against about
  22,000, because its line data lives in the SRAMs, and the spine 23,402 against about 13,000, mostly the reorder
  buffers' write muxes (runs 001 and 005) and the take rule. Both are sign-off's counts, with buffers and tie cells
  left out. The spare cells (196 a bank, 420 at the top) come on top.
- Spare clusters: the cover that places them is greedy, and at the top it chose 30 clusters where the plan expected
  about 25, with no pruning or exchange pass. The readiness check measures straight lines from a cluster's centre,
  so a cluster across an SRAM counts as near. The scan-output ECO is the only use of the spares' drives so far, and
  only those of the AO22, the NAND2 and the inverter have been used (16 cells at the top, 4 in the bank); the other
  kinds' drives still rest on the derivation of the specification (Spare cells).
- The scan-output ECO (runs 023 to 026):
  - the spine's ten chain ends lie along the south edge within reach of only four clusters, and on release 1.7's top
    the ECO left two free ANDs there, both NAND2 with their inverters in `spare_24`; `spare_01`, `spare_08` and
    `spare_14` have no NAND2 or inverter left, and a later fix near them must reach a farther cluster;
  - the base flow's scan stitching does not make the gates, so they exist only as the ECO stage, which runs on each
    new top (releases 1.5 to 1.7) as on release 1.3's bank;
  - the gate choice is greedy (fewest ANDs in reach first, nearest cluster), not an optimum;
  - the patched testbench's check that `scan_out` is 0 bites only at gate level, since the RTL ties it to 0; the
    scan shift run checks `scan_out` at 0 only just before and after each capture edge, and reads the captured bit
    from the very flop that drives the chain end, so no bad netlist makes the first-unload check fail (only a
    tampered trace table does, by hand);
  - the chain tracers accept a gate whose side input sits on the `scan_en` port net itself, which the ECO's rule
    forbids (the ECO takes it from a buffer of the tree, and the report names each one);
  - the kit's cell models carry `timescale 1ns/10ps`, which the simulator applies to the testbench in the own
    gate-level runs, so their clock is 0.88 ns rather than 0.888 ns; sign-off's own runs are not affected.
- Four mutants survive the bench, within sign-off's bars (runs 024 to 026):
  - the bank's `mode_q` never captured (`tl1_bank_miss`) is proved equal to the original at every bank output
    under the bank's input rules (`make formal-mutants`, run 016);
  - the miss work's write of `lru` at L dropped (`tl1_bank_tags`) is proved likewise, and so is that write forced
    to the wrong way;
  - the fill-beat count `crossed_q` never advancing (`tl1_bank_miss`) does change an output: `fill_ready` stays 1 in
    the cycle after the fourth beat has crossed, which the rule of the plan (The fill register and `fill_ready`)
    forbids. The bank monitor of our own simulator runs catches it (`make bench-cases`), and so does the proofs'
    bad case, but sign-off's bench may not reach inside the design, so sign-off still counts it as a survivor.
  - the guard count's head-wait term with `req_valid` stuck at 0 (`tl1_bank_miss`, `head_wait_q & req_valid`): a
    head that waits to replay would then be passed by dispatches until a gap, with no guard. No better test has been
    written: under the take rules of revisions 6 to 8 a
    bank with a parked read soon stops getting new reads, so no bench input yet keeps a bank dispatching for more
    than 8 cycles in a row while its queue head waits to replay, which is what the mutant changes. This survivor is
    open, without a proof.
- The DRC deck samples windows. The bank's layout is release 1.4's: 78 draws of release 1.3's bank reached 107 of its
  108 windows (run 022; the window (2,11) over the tag SRAMs is undrawn, named in
  `runs/excerpts/022_tl1_bank_windows.txt`), and the ECO's 12 changed windows were all drawn in run 023 and again in
  run 024 (sign-off's draw and seeds 2 to 4, `runs/excerpts/024_tl1_bank_eco_windows.txt`); the ECO bank of run 026
  is byte-equal to run 024's in DEF and netlist. The top is new in release 1.7 and has had few draws: sign-off's draw
  of the base top reached 130 of its 650 windows (20%, `runs/excerpts/026_tl1_top_grid.txt`), and on the ECO top
  sign-off's draw and seeds 2 to 5 reached 37 of the 82 windows that the ECO changed, all 18 of the top's own and 19
  of the 64 mapped from the bank's changes (`runs/excerpts/026_tl1_top_eco_windows.txt`). Every draw passed with no
  judged marker. DRC on the windows not drawn is unchecked; how many of the ECO top's 650 windows the five draws
  reached together was not counted, because the window script counts a whole grid only for the base levels.
- Margins: the top's static drop of 1.80% leaves 0.20% to its 2.0%, and rests on the bump map that we assume
  (integration notes). The bank's setup slack is +17.2 ps alone and +30.1 ps in flat timing, and its FF hold +8.8
  ps alone and in flat timing. The top's setup slack is +35.1 ps and its FF hold +12.1 ps; in flat timing the
  worst setup path is the bank's (+30.1 ps), then the take rule's paths from the north pins to the ready flops
  (+37.5 ps), and the worst FF hold path runs from `req0_addr` into port 0's skid buffer (+8.6 ps). The top's timing
  repair aims at 10 ps of setup slack. Term 2 adds three or four gates after the grant on the way to the ready flops
  (design review, RV8-4).
- Figures that rest on the single typical SRAM timing view, on the SRAMs' stated powers or on the sensor's stated
  figures are estimates.
- `make model` (outside CI) takes about 12 minutes, in runs of at most 4 minutes each, and was not run again after
  release 1.2 (the models cover neither the alarm nor the take rule). `make formal-mutants-deep` was not run again
  either. The protocol model takes a swap's data from the victim SRAM's held output, one edge a beat earlier than
  the specification's path through the fill register.
- Weaknesses of the bench:
  - the guard-spacing check (at least 9 cycles) fails on a bank whose guard fires after 6 waits (`make
    bench-cases`), but no bench run has shown two guard cycles exactly 9 apart (the guard streams give 10 to 12);
  - the model of `reqP_ready` skips the cycles that it cannot follow (after a drain whose end it cannot place, and
    the two cycles before a reset), up to 218 in a run; the clause that lets port 0 take when a packet enters its
    head has not been seen to fail on a bad input;
  - revisions 7 and 8: late reads are left out of the check that a read waits through at most three grants to other
    ports; the late read's bound is checked on two inputs (`late_valve`, `late_bound`), each with one late port, and
    `late_bound` gives 16 on release 1.6's crossbar as well, since all its streams are in the late read's bank, so the
    per-bank valve rests on `own_bank_valve`; no input has a port change the bank of its head while another bank is
    starved, so the bad case that reads the head's bank before the edge fails the ready model in one cycle only,
    where port 0's stream ends; the bad case
    that takes a grant for a dispatch is caught only at the end of an alarm stall; the bad case that lets two reads
    of one bank enter at an edge is guarded by a text search that also matches a line of the original; no RTL case
    makes the arbiter plain round robin (youngest-first and tie-by-port stand in); the late-head input rests on an
    exact three-port stagger and fails loudly, not silently, if the rule's timing changes; grants where the bench
    cannot place an offered head's entry cycle are accepted unchecked and not counted; the random-bank draw comes
    from the port process, so `+seed` does not change it;
  - the alarm run's resume check asks for 45 returns in the 40 cycles after a hold with a read parked (48 seen), so
    it catches a stream that does not restart, not a slow one; the fill-hold bad case needs its bound lowered by 22
    cycles to fail, although the directed case now reaches its bound, 67 of 67;
  - in random runs most hits are excepted for an older miss of their port (1,154 of 1,320 at seed 1), so
    the rule's bound is held mainly by the directed runs there;
  - once a bank's prediction has been given up (a `THRESHOLD` packet in the edges where the pins cannot tell when it
    applied), the bench takes the end of a drain from the first dispatch after it, so that cycle goes unchecked until
    the next reset;
  - random starts on the RTL cover `+test=random`, `+test=reset` and `+test=alarm` at seeds 1 and 2 in CI and 1 to
    12 in `make signoff` (`make random-start`); the other runs were last run from random starts at seeds 1 to 12 on
    the bench of commit 0c6203a, before revision 3;
  - the replay of a collision on an idle bank follows the arbiter's age and tie order but ignores the limit of 4
    reads a bank, and its guard path has not run;
  - the bank monitor, which holds the bank's `fill_ready` rule at its ports, runs in our own simulator runs only;
  - revision 3: the resume check skips banks with miss work, parked reads or a prediction given up, where only the
    guard rule catches a late resume; the hold figure needs reads waiting at the resume edge (with none it reads high
    and fails); the bench's model of the reset edges is fixed to the top's two reset registers; the hold's
    assertions are off during reset, so only the bench checks that a reset clears the hold.
- Bad cases of `make bench-cases` read release 1.1's alarm unit (commit 6fcac48) and the RTL of releases 1.4 to 1.6
  (commits 5c8f929, c1bc8d0 and dca0750) from the repository's history, so they need a clone with those commits.
- The two reviews of revision 7 used a cycle model of the crossbar and a simplified bank (no set moves or victim hits
  in the bank model); the second replayed the model on the RTL's skid buffers and crossbar, but not after the fix it
  found, which the bench checks instead. The review of revision 8 ran the same model, changed to the new crossbar,
  in lockstep with the RTL's skid buffers and crossbar (configuration packets in the model only) and under stress;
  the late read's bound of 16 cycles rests on its argument (Sintra-TL1 interface specification, Take rule) and those runs, not on a proof.
  The proof that a guard needs a port whose heads are late rests on the bank's guard count restarting whenever no
  lookup keeps miss work waiting, read from the bank's RTL, not proved.
- The duplicates report lists in the crossbar the two adder trees that count parked reads by bank and by port, and
  a register shift that has the shape of one in the L2 arbiter, and in the testbench two seven-line setups of the
  revision 7 inputs (the valve and the late head), and a six-line report loop of the late-bound input shaped like the
  valve input's; they are left as they are, being short and indexed differently.
- No ECO script or patch became unused in releases 1.5 to 1.7: the scan-output ECO runs on each new top as on the
  bank. The digests of release 1.3's top in `runs/release_1_3.sha256` are no longer checked, since the top is laid out anew;
  `make rebuild-check` at commit 5c8f929 checks them.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, scan and reset benches, macro models, reference model, Murphi protocol models |
| `constraints/` | SDC by level, for modes `func` and `shift` |
| `flow/` | floorplan, pin, grid, scan, placement, clock-tree and routing scripts (OpenROAD commands and flow variables) |
| `tools/` | everything that names the tools themselves, with their versions (`tools/README.rst`) |
| `views/` | the sensor's LEF and Liberty |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | own checks (floorplan, flat timing, scan chains, cells, sensor, IR at the sensor, SDC read-back, DRC windows, spare readiness), the spare drive table and the CI and sign-off runners |
| `formal/` | the pair of the bank and a mutant for the mutant proofs, its model writer and the proof tasks |
| `tests/cases/` | bad inputs that each own check must reject |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | the run table, a record of each run that decided something, and short sign-off report excerpts |

## Building and testing

Tools needed: the machine's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`),
OpenROAD-flow-scripts with ASAP7, Verilator, Yosys, OpenROAD and OpenSTA, KLayout, ImageMagick (`convert`, for the
picture), and the `signoff` command, which is the project's sign-off. `rumur` (Debian) runs the protocol models,
and SymbiYosys with Yices and Z3 the mutant proofs.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on both levels, the RTL bench from random start
states and with the bank monitor (`make random-start`, `make bench-monitor`, also on the bank's synthesized netlist)
with their bad cases, the mutant proofs, the bank through global placement (spare clusters included), the
equivalence proof of the bank's synthesized and placed netlists against the RTL, `signoff run --early` on both
levels, the patched testbench of release 1.4 on the RTL (`make eco-bench`), and the floorplan check with its bad
cases. With an empty home folder it passed all 13 steps in 16 minutes on a clean clone of commit 3fa821c, with
`make signoff` beside it (run 026).

    make signoff

builds the base levels from the checkout to GDS, release 1.3's bank, checked against run 021 (`make
rebuild-check`), and the top of release 1.7, makes the scan-output ECO on them (`make bank-eco top-eco`), runs the
full sign-off of `tl1_bank`, `tl1_top`, `tl1_bank_eco` and `tl1_top_eco`, and the own checks with their bad cases: on
the base levels flat timing (`make flat-timing`), the scan shift through every chain, the reset from X, the alarm
stall and hold on the routed netlist, SLVT share, utilization, the sensor's keep-out, clearance and IR, the
floorplan check, the spare readiness check (`make spare-ready`), random starts at seeds 1 to 12, and the bank
monitor runs; on the ECO levels the ECO report (`make eco-report`), flat timing, the gated scan shift with its
capture cycles and the chain tables, the reset from X with `scan_out`, the alarm stall and hold, the patched
testbench, the target checks, the floorplan check, spare readiness (`make spare-ready-eco`), the SDC read-back and
the DRC windows that the ECO changed. It ends with `make handoff`, which writes the ECO levels' GDS (the top's
assembled with the ECO bank), LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode to
`build/handoff/`, listed in the integration notes (Views), and checks that the top GDS carries the ECO bank (`make
handoff-bank-check`). Each written SDC must first read back in OpenSTA with the worst setup slack of the project's
constraints (`make sdc-readback-eco`). `SIGNOFF_RECORD=1` records the sign-off figures. On a clean clone of commit
3fa821c it passed all 46 steps in 132 minutes on 15 cores, with CI beside it for its first 16 minutes (run 026).
Other targets: `make bank-final`, `make top-final`, `make picture`, `make model`, `make drc-draws`,
`make drc-windows` (the windows of the die's grid that the draws reached), `make spare-drives` (the spare cells'
drive table), `make eco-windows-bank` and `make eco-windows-top` (the windows that the ECO changed, and the draws
that reached them) and `scripts/drc_screen.py` (seeds picked by their clips before their decks run).

    make formal-mutants

proves the bank's surviving mutants equal to the original at every port and refutes its two bad cases, in about
1.5 minutes (outside CI, run 016). `make formal-mutants-deep` adds a bad case that only a trace of 58 cycles
refutes, in about 14 minutes.
