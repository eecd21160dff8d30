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

![Placed top level: four banks around the spine, the sensor at the centre](doc/layout_top_placed.png)

The picture is generated (`make top-place picture`) from the placed top of run 007.

## Targets and measured figures

| target | required | measured | run, commit |
|---|---|---|---|
| hit stream, bank-balanced | at least 3.8 quads per cycle | 4.0 | bench `+test=workload`, d885325 |
| hit latency, uncontended | at most 9 cycles | 6 | bench `+test=workload`, d885325 |
| alarm to no new request | at most 2 cycles | 2 | bench `+test=alarm`, d885325 |
| hit behind another port's miss in the same bank | at most 9 cycles | 25, not met (open) | bench `+test=hit_behind_miss`, d885325 |
| bank setup slack at SS, placed | WNS no worse than -44 ps (trial) | +35.4 ps | runs 006, b2289c2 |
| top setup slack at SS, placed | WNS no worse than -44 ps (trial) | +1.7 ps | runs 007, b2289c2 |
| bank outline | 1.3:1 at 53% | 86.4 x 112.32 um, 52.8% | run 006, b2289c2 |
| top die | channels at most 12 um | 224.64 x 238.95 um, 11.9 um channels | run 007, b2289c2 |
| bank cells | about 22,000 | 7,124 (32 victim entries) | run 005, d9250df |
| spine cells | about 13,000 | 22,454 | run 004, b2289c2 |
| bank routed: setup at SS, hold at FF | 0 | +52.4 ps, +6.6 ps | run 008, a9a8c88 |
| bank static IR drop | 0.5% (bank share) | 0.42% VDD, 0.31% VSS | run 008, a9a8c88 |
| bank DRC and router violations | 0 | 0 and 0 | run 008, a9a8c88 |
| top routing, flat timing, sensor keep-out and IR, full top sign-off | signed off | not yet run | - |

The design is **not signed off**. Sign-off is the machine's `signoff` command (configurations in `signoff/`); only its
SIGNOFF PASS counts. The bank partition has it (run 008); the top has had no full run yet.

## Open items

- The bank partition alone is signed off: its full sign-off gives SIGNOFF PASS on the routed layout (run 008,
  layout of commit a9a8c88, bench of commit d885325). The top's clock tree, routing, GDS, flat timing and full sign-off are the next milestone; the top's timing
  above is from placement with ideal clocks.
- A hit that arrives behind another port's miss in the same bank waits for the miss work, because a bank serves one
  miss at a time in order. The bench measures 25 cycles against the 9 of the requirements; the goal
  `bench_hit_behind_miss_cycles` is listed in `signoff/pending`. Hit-under-miss is not built.
- The bank holds 68% fewer cells than planned, and the spine 73% more (runs 001 and 005).
- Five bank mutants survive; each is argued to change no port-visible behaviour (they touch idle SRAM pins, a
  redundant term, or a state that a reset of the minimum length hides).
- The protocol models fix the order of events, not the RTL's exact miss-work cycles (`model/murphi/README.rst`).
- Figures that rest on the single typical SRAM timing view are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, macro models, reference model, Murphi protocol models (`model/murphi/`) |
| `constraints/` | SDC by level, for modes `func` and `shift` |
| `flow/` | floorplan, pin, grid, scan and placement scripts (OpenROAD commands and flow variables) |
| `tools/` | everything that names the tools themselves, with their versions (`tools/README.rst`) |
| `views/` | the sensor's LEF and Liberty |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | own checks (floorplan and scan) and the CI runner |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

Tools needed: the machine's synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`),
OpenROAD-flow-scripts with ASAP7, Verilator, Yosys, OpenROAD, and the `signoff` command. `rumur` (Debian) runs the
protocol models.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench and mutants checks on both levels, the bank through global placement, the
equivalence proof of the bank's synthesized netlist against the RTL, `signoff run --early` on both levels, and the
floorplan check with its bad cases. Other targets: `make bank-place`, `make top-place`, `make model`.
