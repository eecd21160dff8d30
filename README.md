# Sintra-TL1

Sintra-TL1 is the texture L1 cache of one GPU shader core, built RTL to GDS in ASAP7 at 1.125 GHz (888 ps). Four
valid/ready request ports read 128-bit quads of 64-byte lines from four banks. Each bank is two-way set-associative
with a 32-entry victim buffer, per-set conflict counters that move a thrashing set to a hashed index, and tag parity.
A bank keeps serving hits while it works on a miss: misses wait in a 16-entry miss queue, and the miss work takes
only the SRAM cycles that no lookup uses. Misses leave on an L2 request port and return as credit-based fill beats,
and every port gets its data back in its own request order through an 8-entry reorder buffer. A 288-bit
load-return bus passes through in two stages, and a thermal and droop sensor (a black box) at the die centre can
stall new requests within two cycles. From revision 3 on, the stall is held for 16 cycles after the alarm falls, so
that a chattering alarm restarts the banks at most once in 18 cycles; revision 3 is built as an ECO on release 1.1's
routed top.

Physically the bank `tl1_bank` is one hardened partition placed four times as mirrored pairs (NW and SW MY, NE and
SE R0) around a vertical spine that holds the crossbars, the L2 arbiter, configuration, the pass-through stages and
the sensor (`tl1_top`).

![Routed top level: four banks around the spine, the sensor at the centre, the L2 pins in the west channel](doc/layout_top.png)

The picture is generated (`make picture`) from the routed top of run 015, whose layout runs 018 and 020 rebuilt
unchanged. The ECO of revision 3 changes only the alarm region, a 4 um square beside the sensor.

## Targets and measured figures

Every figure below comes from run 020, `make signoff` on a clean clone of commit 6fcac48 with an empty
`build/`, unless the row says otherwise. The bank is release 1.1's, and the top is the ECO of revision 3 on release
1.1's routed top (`tl1_top_eco`), which is the hand-off; release 1.1's top was rebuilt and signed off in the same
run, and its figures are those of runs 015 and 018.

| target (statement of work) | required | measured |
|---|---|---|
| clock at SS (0.63 V, 100 C), setup uncertainty 25 ps | 888 ps, no negative slack | bank +21.2 ps, top +58.6 ps (release 1.1: +58.9 ps), flat +36.6 ps |
| hold at FF, uncertainty 8 ps | no negative slack | bank +7.0 ps, top +12.6 ps, flat +10.0 ps |
| scan shift at 100 MHz, full scan, clock gating | no negative slack | mode `shift`: bank +4,633 ps, top +4,546 ps, flat +4,546 ps setup; hold as in `func`; 26 of 26 chains shift, chain 21 with 737 flops |
| north request and configuration inputs | 355 ps outside | held by sign-off's sdc and slack checks at the top |
| south return outputs | 400 ps outside | as above |
| west L2 request and fill | 485 ps outside | as above |
| pass-through bus, in and out | 445 ps outside, exactly 2 cycles | flat slack +95.6 ps in, +232.5 ps out at SS; 2 cycles in `+test=passthru` |
| partition outline | 1.3:1 at 53% starting utilization | 88.128 x 114.624 um, 1.301, 52.3% |
| plain channels | at most 12 um | 11.904 um |
| layers | partition M1-M6, top M1-M7, M8 and M9 power | as required |
| SLVT share | at most 28% of cells | bank 0.3%, top 11.7%, whole design 6.1% |
| static IR drop | 2.5% a rail (bank 0.5%, top 2.0%) | bank 0.41%, top 1.81% |
| IR drop at the sensor pins | at most 1.0% | 0.71% VDD, 0.77% VSS |
| sensor keep-out, M1 to M6 clearance | 3 um, no wire | no cell within 3 um, no wire or via on M1 to M6 |
| alarm to no new request | at most 2 cycles | 2 (RTL and routed ECO netlist) |
| alarm hold after the alarm falls (revision 3) | exactly 16 cycles | 16 (RTL and routed ECO netlist) |
| hit latency | at most 9 cycles | 6 uncontended; every hit that the latency rule covers within 9 in every bench run |
| hit behind another port's miss in the same bank | at most 9 cycles | 9 (over hits of other ports in every phase of miss work) |
| sustained hit stream, bank-balanced | at least 3.8 quads per cycle | 4.0 |
| DRC, LVS | no class of error beyond a stock block's | none judged at either level (DRC on 107 of the bank's 108 windows and 327 of release 1.1's top's 650, run 017; on the ECO top sign-off's own draw and seeds 101 and 102, which hold all 7 windows that the ECO changed, run 019) |
| victim buffer | 16 entries, 8 to 32 accepted | 32 |
| bank cells | about 22,000 | 7,979 (not met, see Open items) |
| spine cells | about 13,000 | 22,906 (release 1.1: 22,882; not met, see Open items) |

Own targets and checks on the same layout:

| check | bound | measured |
|---|---|---|
| clock insertion and skew, flat, every register | at most 444 ps, within 88.8 ps | 399.1 ps, 22.5 ps (SS); 229.6 ps, 24.8 ps (FF) |
| bank port split, flat (Bank port budgets) | inputs by 500 ps, outputs by 250 ps after the bank's clock | at most 456.5 ps and 207.2 ps |
| reset from X | no unknown control output after a 2-cycle reset | 11 of 11 outputs, RTL and routed netlists |
| power from the workload's activity | estimate | bank 44.9 mW (40.3 mW in its six SRAMs), top 200.2 mW with the four banks and the sensor's 2 mW |
| ECO of revision 3 (sign-off's frozen check) | ports, pins, pin order, outline, placement and clock tree of release 1.1's routed top kept | 26 cells added (6 scan flops, 20 gates), none removed, resized or moved; 33 nets rerouted; the 6 flops are the only new clock sinks |

Power rests on the SRAMs' and the sensor's stated powers and the typical-only SRAM views, so it is an estimate.

The bank's figures come from sign-off's full run of `tl1_bank`, the top's from that of `tl1_top`, which times the
banks and the sensor by their Liberty views. Flat figures come from the project's own flat timing across both levels
with each copy's extracted parasitics (`make flat-timing`).

## Sign-off state

The design is **signed off**. Sign-off is the machine's `signoff` command, with its configurations in `signoff/`;
only its SIGNOFF PASS counts. In run 020 the bank, release 1.1's top and the ECO top of revision 3 each gave
SIGNOFF PASS, every own check passed, and `runs/signoff.csv` was recorded from that run:

    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tl1_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    make signoff: 35 passed, 0 failed

Release 1.2 is commit 6fcac48: `make signoff` ran on a clean clone of it on 2026-12-24 (run 020), followed by
`signoff run --release` on the bank and on the ECO top, which gave SIGNOFF PASS for `tl1_bank` (29 checks) and for
`tl1_top_eco` (31 checks). It adds revision 3, the alarm hold,
as an ECO on release 1.1's routed top; the hand-off (`make handoff`) is the ECO top with release 1.1's bank.

Release 1.1 is commit 0567189 (run 018, SIGNOFF PASS with `--release` at both levels). It holds the design of
release 1.0 unchanged and adds the testbench checks, mutant proofs and DRC draws that the design review lists (Open
items of release 1.0, runs 016 to 018); `make signoff` still rebuilds and signs off its top.

Release 1.0 is commit 5a7052b (run 015, SIGNOFF PASS with `--release` at both levels), and run 014, on commit
543eabc, closed revision 2. Short excerpts of the reports are in `runs/excerpts/`, and the run records in `runs/`.

## RTL freeze

The RTL is frozen as it stands since commit 9a15049 (revision 2, hits under a miss), the RTL of runs 013 to 018,
with the outlines below. A later change needs a reason from a report, a review or a failing test. Revision 3
changes `tl1_alarm` through `eco/revision3.patch`, which make applies to a copy in `build/eco/src`, and as an ECO
on the routed top, so the frozen RTL, tests and scripts of release 1.1 stay as they are.

| level | die (width x height, area) | core (width x height, area) | utilization |
|---|---|---|---|
| `tl1_bank` | 88.128 x 114.624 um, 10,101.6 um2 | 87.264 x 113.94 um, 9,942.9 um2 | 52.3% of the core at the start with the SRAMs; 54.5% routed with the SRAMs, 27.4% of the core less the SRAMs |
| `tl1_top` | 252.288 x 243.54 um, 61,442.2 um2 | 251.424 x 242.46 um, 60,960.3 um2 | routed 31.5% of the core less the banks and the sensor |

## Open items

- Cell counts differ from the plan of the statement of work: the bank has 7,979 cells against about 22,000, because
  its line data lives in the SRAMs, and the spine 22,906 (22,882 in release 1.1) against about 13,000, mostly the reorder buffers' write
  muxes (runs 001 and 005).
- Three mutants survive the bench, within sign-off's bars (bank 93.3% of all and 100% of control, top 100% and
  95%):
  - the bank's `mode_q` never captured (`tl1_bank_miss`) is proved equal to the original at every bank output
    under the bank's input rules (`make formal-mutants`, run 016);
  - the miss work's write of `lru` at L dropped (`tl1_bank_tags`) is proved likewise, and so is that write forced
    to the wrong way;
  - the fill-beat count `crossed_q` never advancing (`tl1_bank_miss`) does change an output: `fill_ready` stays 1 in
    the cycle after the fourth beat has crossed, which the rule of the plan (The fill register and `fill_ready`)
    forbids. The bank monitor of our own simulator runs catches it (`make bench-cases`), and so does the proofs'
    bad case, but sign-off's bench may not reach inside the design, so sign-off still counts it as a survivor.
- Release 1.1's frozen RTL keeps `tl1_alarm`'s assertion `stall_follows_alarm`, which the simulator fails in
  `+test=alarm` at the release of a reset taken while the sensor's alarm stands (its `disable iff` reads the centre
  region's reset after the edge at which the reset ends), so release 1.1's monitor runs still leave that run out.
  Revision 3's patch replaces it with assertions on the alarm register and the hold count that read the reset as
  sampled, which hold in both simulators, and the alarm run is among the monitor runs of the patched copy (`make
  eco-bench-monitor`). Those assertions are off during reset, so only the bench checks that a reset clears the hold.
- The DRC deck samples windows. On the release layouts, 75 draws of the bank cover 107 of its 108 windows (99.1%)
  and 11 draws of the top 327 of its 650 (50.3%), every draw passing with no judged marker (run 017). The draws
  favour windows with many shapes, so sparse windows, such as those over the SRAMs, come at a few percent a draw:
  the bank's last 17 draws added none, and the top's last ones 12 to 17 each. No claim is made beyond the windows
  drawn. The 7 windows of the top that the ECO of revision 3 changed were each drawn on the ECO layout by seeds 101
  and 102, both passing, four of them only once (run 019); a change within about 0.7 um of such a window's edge also
  lies in the neighbouring window's clip, and those neighbours were not counted.
- Margins: the top's static drop of 1.81% leaves 0.19% to its 2.0%, and rests on the bump map that we assume
  (integration notes). The bank's FF hold is +7.0 ps alone, on shift and fill inputs with an input delay of 0 ps,
  and +10.0 ps in flat timing.
- Figures that rest on the single typical SRAM timing view, on the SRAMs' stated powers or on the sensor's stated
  figures are estimates.
- `make model` (outside CI) takes about 12 minutes, in runs of at most 4 minutes each. The protocol model takes a
  swap's data from the victim SRAM's held output, one edge a beat earlier than the specification's path through the
  fill register.
- Weaknesses of the bench:
  - `scan_out` is not checked in mode `func`, where it shows internal state (the scan shift simulation checks the
    chains);
  - once a bank's prediction has been given up (a `THRESHOLD` packet in the edges where the pins cannot tell when it
    applied), the bench takes the end of a drain from the first dispatch after it, so that cycle goes unchecked until
    the next reset;
  - random starts on the RTL cover `+test=random` and `+test=reset` at two seeds in CI (`make random-start`);
    outside CI, seeds 1 to 12 of every run but the alarm run passed from random starts with the bench of commit
    0c6203a, except `+test=random` at seeds 6 and 11 (next item), and after the fix `+test=random` and
    `+test=reset` passed at seeds 1 to 12 (`START_SEEDS`, `START_TESTS`); the other runs were not repeated;
  - the exact latencies of a collision (reads of several ports taken at one edge by an idle bank) now come from a
    replay of the round robin that includes each later read of that bank, which may be granted between the
    members. Before commit 541f485 the bench left those reads out, and `+test=random` failed at seeds 6 and 11.
    It now passes at seeds 1 to 40 in Verilator and in the simulator of `tools/`, and `+bad=collision_order`
    fails seed 6 (`make bench-cases`). Only 4 to 8 collisions in those 40 seeds had a later read granted between
    the members. A member whose grant hangs on a reorder slot freed in the cycle of a return is left to the
    latency rule, since the interface leaves that cycle open, and that case and a stall during a collision did not
    occur in the 40 seeds, so neither path has run. The replay leaves out the admission count (R = 4 for a port
    and bank) and the guard, on the reasoning, not tested, that neither can act before the last member is granted;
  - the bank monitor, which holds the bank's `fill_ready` rule at its ports, runs in our own simulator runs only;
  - revision 3: the resume check skips banks with miss work, parked reads or a prediction given up, where only the
    guard rule catches a late resume; the hold figure needs reads waiting at the resume edge (with none it reads high
    and fails); no collision is formed while the sensor's alarm stands at the edge the reads are taken; the bench's
    model of the reset edges is fixed to the top's two reset registers; random starts of the patched copy cover
    `+test=random` and `+test=reset` at seeds 1 to 4 (`make eco-random-start`).
- The ECO stage's report lists 31 rerouted nets, while sign-off's frozen check counts 33: the router also moved two
  neighbouring nets, `_09160_` and `_09162_` (run 019). The hand-off's top is the ECO's; release 1.1's top is still
  rebuilt and signed off by `make signoff`, and the picture above is of release 1.1's top.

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
| `scripts/` | own checks (floorplan, flat timing, scan chains, cells, sensor, IR at the sensor, SDC read-back, DRC windows) and the CI and sign-off runners |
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

It runs sign-off's lock, design, bench, coverage and mutants checks on both levels, the lock, design and bench
checks on the patched copy of revision 3 (`tl1_top_eco`), the RTL bench from random start states and with the bank monitor (`make random-start`, `make bench-monitor`, also on the bank's synthesized
netlist) with their bad cases, the bank through global placement, the equivalence proof of the bank's synthesized
and placed netlists against the RTL, `signoff run --early` on both levels, and the floorplan check with its bad
cases. With an empty home folder it passed all 14 steps in 13 minutes on a clean clone of commit 6fcac48, with a
sign-off run beside it.

    make signoff

rebuilds both levels from the checkout to GDS, runs the full sign-off of the bank and then of the top, and the own
checks with their bad cases; then it applies the ECO of revision 3 to the routed top (`make eco-layout`), runs its
full sign-off (`signoff/tl1_top_eco.toml`) and the same own checks on it and on the patched copy (`tools/eco.mk`).
The own checks are: flat timing (`make flat-timing`), the scan shift through every chain, the reset from X,
the alarm stall on the routed netlist, SLVT share, utilization, the sensor's keep-out, clearance and IR, and the
floorplan check. It ends with `make handoff`, which writes the bank's and the ECO top's GDS (the top's assembled),
LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode to `build/handoff/`, listed in the integration
notes (Views).
Each written SDC must first read back in OpenSTA with the worst setup slack of the project's constraints
(`make sdc-readback`, and its bad case `make sdc-readback-cases`). `SIGNOFF_RECORD=1` records the sign-off figures.
On a clean clone of commit 6fcac48 it passed all 35 steps in 94 minutes on 15 cores, with other runs beside it
(run 020).
Other targets: `make bank-final`, `make top-final`, `make picture`, `make model`, `make drc-draws`.

    make formal-mutants

proves the bank's surviving mutants equal to the original at every port and refutes its two bad cases, in about
1.5 minutes (outside CI, run 016). `make formal-mutants-deep` adds a bad case that only a trace of 58 cycles
refutes, in about 14 minutes.
