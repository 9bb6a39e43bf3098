# QEV cluster

The QEV cluster is the PLONK constraint and quotient evaluator of a proof
accelerator, one of eight clusters on the chip, built in ASAP7 for an 850 MHz
core clock at SS, 0.63 V, 100 C. Four hardened lanes (`qev_lane`) each take one
point of the extended coset domain at a time, evaluate the gate, permutation
and lookup constraints over the BLS12-381 scalar field with a word-serial CIOS
Montgomery multiplier, fold the terms by powers of alpha and the inverse
vanishing value, and return one quotient. The top (`qev_cluster`) stages the
column stream, dispatches points to the lanes, reorders the quotients, and
holds the AHB-Lite register slave, the MBIST controller and the TAP. The
cluster has 20 SRAM macros.

![Final lane](runs/img/qev_lane_final.png)

The picture shows the final lane (`qev_lane`, run lane-eco-3, see `runs/`):
the four column-buffer macros upright in the corners, the west pair mirrored
so that each pair's pins face across the lane, the dispatch and result pins
on the west and east edges and the clock pin at the middle of the south edge.

![Final top](runs/img/qev_cluster_final.png)

The second picture is the final top (`qev_cluster`, run cluster-eco-7): the
four lanes in a 2 x 2 array, the staging and constant SRAMs in the west
strip, the result SRAM in the east strip, and the AHB-Lite slave, MBIST,
TAP and clock entry in the south strip.

## Status

The lane was last built from an empty build folder in runs lane-place-4
to lane-eco-3 (`runs/2026-12-26-rebuild.rst`). The top was last built from
its floorplan in runs cluster-place-7 to cluster-eco-5 (commit b119d07), and
its ECO stage again in run cluster-eco-7 (commit 266c947, which changes no
earlier stage); `runs/2026-12-26-top-closure.rst` records both, and
`runs/runs.csv` gives each run's commit.

The lane is **signed off**: the whole `signoff run` on the final lane of
run lane-eco-3 (scripts of commit 2b83753) ends in SIGNOFF PASS with 28
checks passing, recorded in `runs/signoff.csv`.

The top is **signed off**: the whole `signoff run` on the final top of run
cluster-eco-7 (scripts of commit 266c947, with the lane of run lane-eco-3)
ends in SIGNOFF PASS with 29 checks passing, recorded in
`runs/signoff.csv`: setup +42.5 ps at SS, hold +19.1 ps at FF in every
mode, no router violation, DRC and LVS clean, static IR drop 1.37% on VDD
and 1.54% on VSS against the top's 1.8% share, 213.0 mW. Both levels are
therefore signed off by the `signoff` command.

What the project's own checks still find open is listed below; none of it is
among the checks of the `signoff` command.

Closed, with its check passing in CI:

- the specification, the interface and the review table (`doc/`)
- the reference model and its vectors, with the schedule executed by both the
  model and the RTL
- the RTL of both levels, hand-written, with `WORD_BITS` = 32
- the lane and cluster benches, with both throughput goals met, the mutant
  bars and the coverage bar of both levels
- the four-state reset simulation
- the constraints of all four modes at both levels, held to the locked
  limits by `signoff run --early`
- the lane flow through detailed placement with scan chains stitched, its
  floorplan and scan check
- the project's own checks, each seen to fail on its bad inputs: chain
  balance and lockups, the scan-input proof behind the flow's and the
  functional modes' one timing exception, the TAP sequence files

Signed off and checked outside CI on the final lane (run lane-eco-3):

- the lane's whole `signoff run`: SIGNOFF PASS (setup +53.1 ps at SS, hold
  +7.5 ps at FF, no router violation, DRC and LVS clean, 45.5 mW)
- the scan-input proof, the chain check (8 chains of 1,016 and 1,017 flops,
  a lockup latch at each end) and the scan shift simulation of all eight
  chains on the final netlist
- the SLVT share (4.0% of cells) and the routing layers (M1 to M6)

Signed off and checked outside CI on the final top (run cluster-eco-7):

- the top's whole `signoff run`: SIGNOFF PASS (figures above)

- the top's own clock trunk from the south-west clock pin to the four lane
  pins and seven region taps, with no clock gate ahead of the lanes; tck
  reaches the core multiplexer by its own repeaters and a copy of its
  select gate beside it, the TAP's registers on a tree of their own
- hold in scan shift and scan capture, repaired after the tree
  (`flow/hold_test.tcl`) and again on the routed layout (second ECO pass)
- the chain check (8 chains of 4,621 to 4,626 flops through the top segments
  and chain k of each lane, 40 boundary crossings and 2 clock-tree changes,
  each with a lockup latch) and the scan shift simulation of all eight
  chains on the final netlists of both levels
- flat timing of both levels' final netlists and parasitics in every mode
  at SS and FF (setup +34.3 ps at SS, hold +7.5 ps at FF; each lane timed flat
  inside the top)
- clock insertion and skew, flat, read on the rising edge of the clock at
  every sink: insertion 508.8 ps from the cluster clock pin in the
  functional modes and 561.2 ps from the tck pin in the scan modes at SS
  (limit 595), skew 86.4 ps across the hierarchy (limit 100) and 47.5 ps
  within each lane (limit 80); the 40 lockup latches, which open on the
  falling edge, are shown apart
- the MBIST and TAP exit simulations on the final netlists of both levels
  (`make exit`): a full MBIST run of all 20 macros in 5,273 cycles with no
  failing macro, a planted fault found in a lane macro and in a top macro,
  IDCODE, BYPASS and scan-mode select (run cluster-eco-7)
- the hand-off views of both levels (`make all`): GDS, LEF, Liberty at SS,
  TT and FF, netlist, parasitics and the SDC of each mode (runs lane-eco-3
  and cluster-eco-7)

Open, each listed in `signoff/pending` with its figure:

- the SRAM clock lead read flat with the routed parasitics, each SRAM
  against its own wrapper's registers: -15.4 to 14.4 ps in the lanes and
  -11.1 to 14.5 ps at the top at SS, against 20 to 30 ps (DR-14). The tree
  stages set 24.3 to 26.2 and 21.4 to 25.8 ps on placement parasitics, and
  routing moved the SRAM branches against the registers by up to 40 ps. A
  post-route re-selection of the taps was tried and is not in the flow
  (`runs/2026-12-26-top-closure.rst`, section 6). Hold at the SRAM inputs,
  which the lead is for, passes at FF in every mode at both levels.
- the lane's final utilization of 57.5% against 54%, and the top's outline:
  the lane is larger than planned (about 48,000 cells against 26,000), so
  the die is 422.87 x 336.69 um against 360 x 295 um (runs lane-eco-3 and
  cluster-eco-7)

The table below gives the targets against the measured results. Each figure
names the run it comes from, and `runs/runs.csv` gives the commit of each run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass | lane and cluster, every run | `signoff run --only bench` in CI |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 16 of 20, cluster 29 of 30 and 18 of 20 | `signoff run --only mutants` in CI |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 99.3% and 99.0% | `signoff run --only coverage` in CI |
| Lane cells | planned 26,000 (limit file 52,000 at synthesis) | 47,667 synthesized, 55,696 standard cells final | run lane-eco-3 |
| Lane utilization, project definition | 54% | 57.5% final | figures script, run lane-eco-3 |
| SLVT share | at most 28% | lane 4.0%, top 2.4% of cells | figures script, runs lane-eco-3 and cluster-eco-7 |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%); cluster 4,621 to 4,626 (0.11%) | chain check, runs lane-eco-3 and cluster-eco-7 |
| Lane setup and hold slack, sign-off | 0 | +53.1 ps setup at SS, +7.5 ps hold at FF | run lane-eco-3 |
| Lane router violations, DRC, LVS | 0 | 0, clean, clean | run lane-eco-3 |
| Lane power at the sign-off workload | | 45.5 mW | run lane-eco-3 |
| Top setup and hold slack, sign-off | 0 | setup +42.5 ps at SS, hold +19.1 ps at FF | run cluster-eco-7 |
| Top router violations, DRC, LVS | 0 | 0, clean, clean | run cluster-eco-7 |
| Top power at the sign-off workload | | 213.0 mW | run cluster-eco-7 |
| Clock insertion from the cluster pin | at most 595 ps | 508.8 ps at SS in the functional modes; 561.2 ps from the tck pin in the scan modes; flat, rising edge | `make clock-insertion`, run cluster-eco-7 |
| Skew across the hierarchy and within a lane | 100 ps, 80 ps | 86.4 ps and 47.5 ps at SS in every mode, flat, rising edge | `make clock-insertion`, run cluster-eco-7 |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | after the trees: lane 24.3 to 26.2 ps, top 21.4 to 25.8 ps; flat on the routed layouts: lanes -15.4 to 14.4 ps, top -11.1 to 14.5 ps (open) | runs lane-cts-4, cluster-cts-6, cluster-eco-7 |
| Top channels | at most 12 um | 10.64 um between the lanes of a row, 11.79 um between the rows | figures script, run cluster-eco-7 |
| Static IR drop | 3% at 1.25 x workload power, shared 0.6% lane and 1.8% top | lane 0.38% from its M6 pins (run lane-eco-3); top 1.37% VDD and 1.54% VSS from the bumps (run cluster-eco-7) | sign-off `ir` |
| MBIST run length | at most 20,000 cycles | 5,273 on the final netlists | `make exit-mbist`, run cluster-eco-7 |


`WORD_BITS` is 32. The lane synthesizes to about 48,000 cells, nearly twice
the 26,000 of the estimate, because Yosys maps the 256-bit datapaths to small
cells (0.13 um2 a cell against the estimated 0.16). `WORD_BITS` = 16 would
shrink only the word multiplier and would miss the 144-cycle throughput goal,
so 32 is kept.

## RTL freeze

The RTL was frozen at commit 96ca82d. One change has been made since, for a
failing test: the gate-level simulation of the routed top from a random
start state failed in every run, because the core and lane reset registers
of `clu_resets` kept their power-up value for up to two cycles while the
chip reset was already asserted, so a lane ran from a random state. They
are now cleared asynchronously by the synchronized core reset (commit
2045d51, `runs/2026-12-26-cluster-route.rst`). After the freeze an RTL
change needs a reason from a report, a review finding or a failing test, and
`runs/` records it.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review table (`design_review.rst`) |
| `model/` | reference model: field arithmetic, CIOS, constraint evaluation, schedule generator and executor, vector generator |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/` lane units, `cluster/` top units |
| `tb/` | lane and cluster testbenches, unit benches, behavioural macro models, four-state reset simulation, gate-level scan shift and exit benches, TAP sequence files (`tb/tap/`, hand-off) |
| `tests/` | vectors written by `model/gen_cases.py`, bad inputs of the project's own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD stage scripts, pin orders, per-level settings |
| `scripts/` | the project's own checks: floorplan, chain definitions and chain check, scan-input proof, flat timing, clock insertion and slew, layout figures and pictures, CI steps |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, the locked limits and the open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
record, together with Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with its standard library
and GNU make. The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`, and none of its files are copied here.

## Building and testing

The test command is

    make ci

which runs, through `scripts/ci.sh`, the lock, design, bench, mutant and
coverage checks of `signoff` on both levels, the generated-file checks of
the model and of the TAP sequences, the bad-input runs of the chain check and
of the scan-input proof, the four-state reset simulation, the lane flow
through placement with its scan stitching, floorplan and scan check, and
`signoff run --early` on both levels. It ends with a line
`N passed, M failed`.

`make signoff` builds both levels from a clean checkout to GDS, runs the
`signoff` command on the lane and then the top, and runs the project's own
checks of the final layouts: the scan-input proof, the chain checks, the
scan shift simulations, flat timing in every mode at SS and FF, insertion
and skew from the cluster clock pin, clock slew where the constraints limit
it, the layout figures (SLVT share, utilization, channels, routing layers)
and the MBIST and TAP exit simulations. `make` builds the hand-off views of
both levels (GDS, LEF, Liberty per corner, netlist, parasitics and the SDC of
each mode) under `build/LEVEL/handoff/`. Only SIGNOFF PASS from the
`signoff` command is sign-off.

`make checks-bad` runs each measuring script of the final layouts (flat
timing, clock insertion, SRAM clock lead, clock slew, layout figures) on a
committed bad input and passes only if each of them fails there; it needs the
final lane, so it is not part of CI.

Single stages are built with `make lane-synth`, `make lane-place`,
`make lane-cts`, `make lane-route`, `make lane-final`, `make cluster-place`,
`make cluster-cts` and so on. Each stage saves its database under
`build/LEVEL/`. Make rebuilds a stage when one of its inputs is newer, so a
fresh checkout redoes every stage.
