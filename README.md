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

The picture shows the final lane (`qev_lane`, run lane-eco-1, see `runs/`):
the four column-buffer macros upright in the corners, the west pair mirrored
so that each pair's pins face across the lane, the dispatch and result pins
on the west and east edges and the clock pin at the middle of the south
edge.

## Status

The lane is **signed off**: its whole `signoff run` on the final layout
(run lane-eco-1, commit 1bf9f8c for the scripts, recorded in
`runs/signoff.csv`) ends in SIGNOFF PASS with 28 checks passing. The design
as a whole is **not signed off**, because the top is not. The top has been
taken on the current RTL through placement with its scan chains, its own clock trunk, routing,
the ECO stage and GDS (runs cluster-place-4 to cluster-eco-2, commit b04075b
for the scripts), and its whole `signoff run` is recorded in
`runs/signoff.csv`: it ends in SIGNOFF FAIL. Lock, size,
structure, design, coverage, equiv, gatesim, mutants, rtl, placement,
power, parasitics, corners, grid, macros, constrained, clocks, exceptions
and sdc pass; LVS (2 shorts) and slack (hold in the scan modes) fail under
their pending rows; crossings failed on
a configuration entry left without a crossing, since removed and passed by
a run of that check alone; drc (79 markers on M6 at the lane pins),
electrical (the `test_mode` net's slew) and ir (the top's static drop)
failed with no pending row, and now have one. No
whole run has yet confirmed the pending list as it stands, so the verdict
that it gives is not known.

What is closed and what is open is listed below. The records of this pass
are `runs/2026-12-26-lane-eco.rst` and `runs/2026-12-26-cluster-route.rst`.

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
  balance and lockups, the scan-input proof behind the flow's one timing
  exception, the TAP sequence files

Signed off and checked outside CI on the final lane (run lane-eco-1):

- the lane's whole `signoff run`: SIGNOFF PASS (setup +23.4 ps at SS, hold
  +8.3 ps at FF, no router violation, DRC and LVS clean, 45.5 mW)
- the scan-input proof, the chain check (8 chains of 1,016 and 1,017 flops,
  a lockup latch at each end) and the scan shift simulation of all eight
  chains on the final netlist
- the SLVT share (4.0% of cells), the routing layers (M1 to M6) and the
  SRAM clock pins 24.3 to 26.2 ps ahead of their wrapper registers (DR-14)

Built and checked outside CI on the final top (run cluster-eco-2):

- the top's own clock trunk from the south-west clock pin to the four lane
  pins and seven region taps, with no clock gate ahead of the lanes, and
  the SRAM clock pins 23.4 to 29.0 ps ahead of their wrapper registers
- the chain check (8 chains of 4,621 to 4,626 flops through the top segments
  and chain k of each lane, 40 boundary crossings and 2 clock-tree changes,
  each with a lockup latch) and the scan shift simulation of all eight
  chains on the final netlists of both levels
- flat timing of both levels' final netlists and parasitics in every mode
  at SS and FF, and the flat clock insertion from the cluster clock pin
  (573.6 ps at the latest register, against 595); their misses are open
  below

Open, each listed in `signoff/pending` with its figure:

- the top's routing: 101 router violations at the east edges of lanes 0
  and 2, where the lane-to-lane buses leave the lanes' M6 pins, and with
  them 2 LVS shorts and 79 DRC markers on M6
- hold in scan shift and scan capture on the paths between the clock trees,
  which all carry `tck` in test mode (-593 ps at SS from `mbist_run` into its
  synchronizer on the core tree), 105 ps of removal from `hresetn` in scan
  capture, and 44 ps of output hold at `hrdata[7]`
- the `test_mode` net into the four lanes, left unbuffered by every flow
  mode, at 0.870 ns of slew against 0.32
- static IR drop at the top, 2.98% on VDD and 4.47% on VSS against the top's
  1.8% share, worst over the north lanes
- flat, the half-cycle hops from the top's lockup latches into the lanes'
  scan inputs miss setup by 107.4 ps in the functional and MBIST modes,
  the skew is 119.6 ps across the hierarchy (limit 100) and 82 to 84 ps in
  each lane (limit 80), and the SRAM clock pins lead their wrapper
  registers by -12.0 to 32.8 ps against 20 to 30 ps
- the lane's final utilization of 57.3% against 54%, and the top's outline:
  the lane is larger than planned (about 48,000 cells against 26,000), so
  the die is 422.87 x 336.69 um against 360 x 295 um
- the exit simulations (MBIST, planted fault, IDCODE, BYPASS, scan-mode
  select) on the final netlists and the top's hand-off views were not run
  in this pass; they pass on the synthesized netlists

The table below gives the targets against the measured results. Each figure
names the run it comes from, and `runs/runs.csv` gives the commit of each run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass | lane and cluster, every run | `signoff run --only bench` in CI |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 16 of 20, cluster 29 of 30 and 18 of 20 | `signoff run --only mutants` in CI |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 99.3% and 99.0% | `signoff run --only coverage` in CI |
| Lane cells | planned 26,000 (limit file 52,000 at synthesis) | 47,667 synthesized, 57,316 placed with the tree and repair | runs lane-synth-2 and lane-eco-1 |
| Lane utilization, project definition | 54% | 50.3% placed, 57.3% final | floorplan check and figures script, runs lane-place-3 and lane-eco-1 |
| Lane utilization, macros counted | | 68.1% final | figures script, run lane-eco-1 |
| SLVT share | at most 28% | lane 4.0% of cells | figures script, run lane-eco-1 |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%); cluster 4,621 to 4,626 (0.11%) | chain check, run lane-eco-1 and cluster-eco-2 |
| Lane setup and hold slack, sign-off | 0 | +23.4 ps setup at SS, +8.3 ps hold at FF | run lane-eco-1 |
| Lane router violations, DRC, LVS | 0 | 0, clean, clean | run lane-eco-1 |
| Lane power at the sign-off workload | | 45.5 mW | run lane-eco-1 |
| Lane clock insertion and skew, own pin | 285 ps budget, 80 ps | 198 to 260 ps, skew 62.2 ps at SS after the tree | run lane-cts-3 |
| SRAM clock lead | 20 to 30 ps | lane 24.3 to 26.2 ps, top 23.4 to 29.0 ps after the tree | runs lane-cts-3 and cluster-cts-3 |
| Top setup and hold slack, sign-off | 0 | functional and MBIST modes met; scan shift and capture hold -593 ps at SS | run cluster-eco-2 |
| Top router violations | 0 | 101 | run cluster-eco-2 |
| Clock insertion from the cluster pin | at most 595 ps | 573.6 ps at the latest register, flat at SS | `make clock-insertion`, run cluster-eco-2 |
| Skew across the hierarchy and within a lane | 100 ps, 80 ps | 119.6 ps and 82.2 to 84.3 ps, flat at SS | `make clock-insertion`, run cluster-eco-2 |
| Top channels | at most 12 um | 11.83 um | floorplan, run cluster-place-4 |
| Static IR drop | 3% at 1.25 x workload power, shared 0.6% lane and 1.8% top | lane 0.40% from its M6 pins (run lane-eco-1); top 2.98% on VDD and 4.47% on VSS against its 1.8% share (run cluster-eco-2) | sign-off `ir` |
| MBIST run length | at most 20,000 cycles | 5,273 on the synthesized netlists; not run on the final ones | exit simulation `make exit-mbist` |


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

Single stages are built with `make lane-synth`, `make lane-place`,
`make lane-cts`, `make lane-route`, `make lane-final`, `make cluster-place`,
`make cluster-cts` and so on. Each stage saves its database under
`build/LEVEL/`. Make rebuilds a stage when one of its inputs is newer, so a
fresh checkout redoes every stage.
