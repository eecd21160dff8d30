# Sintra-TL1

Sintra-TL1 is the texture L1 cache of one GPU shader core, built RTL to GDS in ASAP7 at 1.125 GHz (888 ps). Four
valid/ready request ports read 128-bit quads of 64-byte lines from four banks. Each bank is two-way set-associative
with a 32-entry victim buffer, per-set conflict counters that move a thrashing set to a hashed index, and tag parity.
Misses leave on an L2 request port and return as credit-based fill beats; every port gets its data back in its own
request order through an 8-entry reorder buffer. A 288-bit load-return bus passes through in two stages, and a
thermal and droop sensor (a black box) at the die centre can stall new requests within two cycles.

Physically the bank `tl1_bank` is one hardened partition placed four times as mirrored pairs (NW and SW MY, NE and
SE R0) around a vertical spine that holds the crossbars, the L2 arbiter, configuration, the pass-through stages and
the sensor (`tl1_top`).

![Routed top level: four banks around the spine, the sensor at the centre, the L2 pins in the west channel](doc/layout_top.png)

The picture is generated (`make picture`) from the routed top of run 012.

## Targets and measured figures

| target | required | measured | run, commit |
|---|---|---|---|
| hit stream, bank-balanced | at least 3.8 quads per cycle | 4.0 | sign-off bench, run 012, bbd3493 |
| hit latency, uncontended | at most 9 cycles | 6 | sign-off bench, run 012, bbd3493 |
| alarm to no new request | at most 2 cycles | 2 (RTL), 2 (routed top netlist) | run 012, bbd3493 |
| hit behind another port's miss in the same bank | at most 9 cycles | **25, not met** (open) | run 012, bbd3493 |
| setup at SS, 888 ps, 25 ps uncertainty | no negative slack | bank +52.4 ps, top +39.9 ps, flat +44.3 ps | run 012, bbd3493 |
| hold at FF, 8 ps uncertainty | no negative slack | bank +6.6 ps, top +11.8 ps, flat +7.6 ps | run 012, bbd3493 |
| scan shift at 100 MHz | no negative slack | met in mode `shift` at both levels and flat | run 012, bbd3493 |
| port budgets (355, 400, 485, 445 ps) | as stated | held by sign-off's sdc and slack checks | run 012, bbd3493 |
| static IR drop | 2.5% a rail (bank 0.5%, top 2.0%) | bank 0.44%, top 1.77% | run 012, bbd3493 |
| IR drop at the sensor pins | at most 1.0% | 0.75% VDD, 0.77% VSS | run 012, bbd3493 |
| sensor keep-out, M1 to M6 clearance | 3 um, none | no cell within 3 um, no wire or via | run 012, bbd3493 |
| SLVT share | at most 28% of cells | bank 0.2%, top 6.1%, whole design 3.3% | run 012, bbd3493 |
| clock skew and insertion, flat | within 88.8 ps, at most 444 ps | 26.7 ps, 379 ps (SS) | run 012, bbd3493 |
| partition outline | 1.3:1 at 53% | 86.4 x 112.32 um, 1.300, 52.1% | run 012, bbd3493 |
| plain channels | at most 12 um | 11.904 um | run 012, bbd3493 |
| layers | bank M1-M6, top M1-M7, M8 and M9 power | as required | run 012, bbd3493 |
| DRC, LVS | no error class beyond a stock block's | none judged at either level | run 012, bbd3493 |
| scan chains, reset from X | every chain shifts, no unknown control output | 22 of 22 chains, 11 of 11 outputs | run 012, bbd3493 |
| bank cells | about 22,000 | 7,118 (32 victim entries) | run 012, bbd3493 |
| spine cells | about 13,000 | 22,480 | run 012, bbd3493 |

Flat figures come from the project's own flat timing across both levels (`make flat-timing`), the rest of the
timing and layout figures from sign-off's full runs of each level.

The design is **not signed off**. Sign-off is the machine's `signoff` command (configurations in `signoff/`);
only its SIGNOFF PASS counts. In run 012 the bank gives SIGNOFF PASS, and the top SIGNOFF OPEN: all 28 of its
checks pass, and its one open item is the goal of a hit behind another port's miss (25 cycles against 9), listed in
`signoff/pending`. Every own check passes on that layout.

## Revision 2: hits under a miss (in progress)

The open goal above is a defect of the microarchitecture, so revision 2 of the bank lets lookups go on while a bank
works on a miss: misses are parked in a 16-entry miss queue, miss work runs for the queue's head, its SRAM operations
take only the edges that no lookup uses, a guard drops `req_ready` for one cycle after 8 lookups in a row with miss
work waiting, and the request crossbar admits at most 4 reads a port and bank. Its state in the repository:

| item | state |
|---|---|
| specification and interface (`doc/plan.rst`, `doc/interface.rst`) | written for revision 2, reviewed (rows HR1 to HR5 and RV1 to RV10 in `doc/design_review.rst`) |
| protocol models (`make model`, outside CI, about 12 minutes) | redone for revision 2: no error on the specification, each of 11 fault variants fails as expected |
| RTL | written (commit 94931e2) and taken back out (commit 4e0899f), so the RTL here is revision 1's |
| layout | revision 2 laid out at both levels (floorplan in commit 85e4f4e, also taken back out): every layout, timing, logic and LVS check of sign-off passes at both levels, and DRC on its sampled windows (run 013); the revision 1 bench, adjusted, measures a hit behind another port's miss at 6 cycles |
| testbench | not finished: revision 1's bench, adjusted, passes its runs on revision 2 but lets 7 of 30 bank mutants live (76.7% against 85%) |

Revision 2 returns to the repository with its testbench. Until then the design here is revision 1 as signed off in
run 012, and the specification describes the revision that is being built.

## RTL freeze

The RTL is frozen as it stands since commit d9250df, the RTL of every run since run 005, with the outlines below. Later RTL changes need a reason from a report, a review or a failing test. The freeze is reopened for revision 2 alone, for the reason above. Revision 2's outlines (run 013) are 88.128 x 114.624 um (10,101.6 um2, core 87.264 x 114.084 um, 52.2% at the start) for the bank and 252.288 x 243.54 um (61,442 um2) for the top.

| level | die (width x height, area) | core (width x height, area) | utilization |
|---|---|---|---|
| `tl1_bank` | 86.4 x 112.32 um, 9,704.4 um2 | 85.536 x 111.78 um, 9,561.2 um2 | 52.1% of the core at the start with the SRAMs; routed 54.2% with the SRAMs, 25.3% of the core less the SRAMs |
| `tl1_top` | 245.376 x 238.95 um, 58,632.6 um2 | 244.512 x 237.87 um, 58,162.1 um2 | routed 32.5% of the core less the banks and the sensor |

## Open items

- A hit that arrives behind another port's miss in the same bank waits for the miss work (25 cycles against 9),
  because a bank of revision 1 serves one miss at a time in order. The goal `bench_hit_behind_miss_cycles`, now
  among the locked limits, is listed in `signoff/pending`. Revision 2 meets it (6 cycles) but is not in the
  repository until its testbench is finished (above).
- Revision 2's open work: the testbench (the latency rule on every covered hit and the directed runs listed under
  Verification in the specification), its mutants and coverage, then `make signoff` on both levels. The protocol
  model takes a swap's data from the victim SRAM's held output, one edge a beat earlier than the specification's
  path through the fill register (`model/murphi/README.rst`).
- The bank holds 68% fewer cells than planned, and the spine 73% more (runs 001 and 005).
- The top's static drop of 1.77% leaves 0.23% to its 2.0%, and rests on the bump map we assume (integration
  notes); the sensor's power is only its stated 2 mW, and the SRAMs' their stated figures, so both are estimates.
- The bank's FF hold margin is thin: +6.6 ps alone, +7.6 ps in flat timing, on a shift path inside the bank.
- The DRC deck runs on a sample of windows (36 of 108 in the bank, 120 of 600 in the top). The bank passed three
  draws and the top two, so at most 40% of the top's windows have been checked (`runs/excerpts/`).
- Mutants pass at both levels. Five bank mutants survive the bench. Each is argued to change nothing at the ports
  under legal inputs: idle SRAM pins, an unused read, a redundant term, and two states that a reset of the minimum
  length clears (one of them, the miss unit's `phase_start` without reset, shows only after a 1-cycle reset, which
  the specification forbids). The bench aims resets into the miss work, and catches a copy with all of the miss
  unit's phase registers left out of the reset.
- The fill buffer never holds more than 3 beats in the bench (toggle coverage, outside sign-off's line and branch
  figures, which are 100% at both levels).
- Figures that rest on the single typical SRAM timing view are estimates.
- Pass-through stage 2 is placed in the north half of the spine, not at the south pins.
- Weaknesses of the bench: the L2 model changes its data when an invalidate packet is accepted, not when it is
  consumed; the 9-cycle check on uncontended hits uses a cautious subset of the definition; hits are predicted
  exactly only where each bank is read by one port; runs start from zero state (random starts are judged in
  gate-level simulation); return data while `retP_valid` is low and `scan_out` are not checked by the bench (the
  scan shift simulation checks the chains).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, scan and reset benches, macro models, reference model, Murphi protocol models |
| `constraints/` | SDC by level, for modes `func` and `shift` |
| `flow/` | floorplan, pin, grid, scan, placement, clock-tree and routing scripts (OpenROAD commands and flow variables) |
| `tools/` | everything that names the tools themselves, with their versions (`tools/README.rst`) |
| `views/` | the sensor's LEF and Liberty |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | own checks (floorplan, flat timing, scan chains, cells, sensor, IR at the sensor) and the CI and sign-off runners |
| `tests/cases/` | bad inputs that each own check must reject |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | the run table, a record of each run that decided something, and short sign-off report excerpts |

## Building and testing

Tools needed: the machine's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`),
OpenROAD-flow-scripts with ASAP7, Verilator, Yosys, OpenROAD and OpenSTA, KLayout, ImageMagick (`convert`, for the
picture), and the `signoff` command, which is the project's sign-off. `rumur` (Debian) runs the protocol models.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on both levels, the bank through global
placement, the equivalence proof of the bank's synthesized and placed netlists against the RTL, `signoff run
--early` on both levels, and the floorplan check with its bad cases. It takes about 15 minutes.

    make signoff

rebuilds both levels from the checkout to GDS, runs the full sign-off of the bank and then of the top, and the own
checks with their bad cases: flat timing (`make flat-timing`), the scan shift through every chain, the reset from X,
the alarm stall on the routed netlist, SLVT share, utilization, the sensor's keep-out, clearance and IR, and the
floorplan check. It ends with `make handoff`, which writes each level's GDS (the top's assembled), LEF, Liberty at
SS, TT and FF, netlist, SPEF and the SDC of each mode to `build/handoff/`, listed in the integration notes (Views).
Each written SDC must first read back in OpenSTA with the worst setup slack of the project's constraints
(`make sdc-readback`, and its bad case `make sdc-readback-cases`). On a clean clone of commit a22ee89 it passed all
15 steps in 65 minutes on 15 cores, most of it in sign-off (`runs/excerpts/make_signoff_clean_clone.txt`).
Other targets: `make bank-final`, `make top-final`, `make picture`, `make model`.
