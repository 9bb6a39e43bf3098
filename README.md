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

The picture is rendered from the GDS of the final lane (`qev_lane`, run
lane-eco-10, commit f2fb422) with KLayout, M1 to M6 drawn: the four
column-buffer macros upright in the corners (the kit's 64x256 SRAM has no
layout, so they are drawn as outlines from its LEF), the M5 and M6 power
straps over the whole block, the dispatch and result pins on the west and
east edges and the clock pin at the middle of the south edge.

![Top](runs/img/qev_cluster_final.png)

The second picture is the top (`qev_cluster`) of run cluster-eco-7, on the
earlier 146.61 um lane, drawn from its database: the four lanes in a 2 x 2
array, the staging and constant SRAMs in the west strip, the result SRAM in
the east strip, and the AHB-Lite slave, MBIST, TAP and clock entry in the
south strip. It is replaced once the top on the final lane is built.

## Status

The lane is **signed off**: the whole `signoff run` of run lane-eco-10
(commit f2fb422) ends in SIGNOFF PASS, 28 checks passed and none failed.
Its stages up to detailed routing (runs lane-place-6 to lane-route-6) were
built by `make -j2 -k signoff` from a clean checkout and an empty build
folder at commit 88762c8, whose stage inputs are those of f2fb422; its ECO,
GDS and views (run lane-eco-10) at f2fb422 (`runs/2026-12-27-rebuild.rst`).
The run of that clean checkout, lane-eco-9, failed sign-off on one check,
`clocks`: one port-register clock branch gathered registers 100 um apart and
its edge reached 103.6 ps at TT against 60 ps. The ECO now splits such a
branch, and gives the SRAM lead buffers a finer choice of sizes.

The top is **not signed off** at this commit. Its rebuild on the lane of
run lane-eco-10 failed at the tree stage (run cluster-cts-8): the
port-register branches were fed from the tree's root and the trunk's own
nets, which slowed the whole core tree until its registers spread over
389 ps and hold repair gave up at -204.4 ps. The branches may now be fed
only from the nets that the tree builder drove (`flow/clock_taps.tcl`,
`runs/2026-12-27-rebuild.rst`); that changes an input of both levels' tree
stages. The lane's tree stage run again with the fix gives the same
instances, places and connections as run lane-cts-7 (two branch buffers
listed in another order), so the lane of record stands, but a rebuild with
`make` redoes the lane from its tree stage and the top after it. The top's fixed tree stage (run cluster-cts-9) balanced
the branches within 21 ps of the core tree's mean, with setup +6.2 ps and
hold +9.5 ps, and 3,543 hold buffers in all modes; its routing and ECO
are under way at this commit. The SIGNOFF PASS of run cluster-eco-7 belongs to an earlier
outline and lane and no longer describes the design. The top's whole
sign-off run, flat timing, insertion and skew, chains, scan shift, exit
simulations and hand-off views are not run on a final layout.

Closed, with its check passing in CI:

- the specification, the interface and the review table (`doc/`)
- the reference model and its vectors, with the schedule executed by both the
  model and the RTL
- the RTL of both levels, hand-written, with `WORD_BITS` = 32
- the lane and cluster benches, with both throughput goals met, the mutant
  bars and the coverage bar of both levels (survivors and their tests in
  `runs/2026-12-27-benches.rst`)
- the four-state reset simulation
- the constraints of all four modes at both levels, held to the locked
  limits by `signoff run --early`
- the lane flow through detailed placement with scan chains stitched, its
  floorplan and scan check
- the project's own checks, each seen to fail on its bad inputs: chain
  balance and lockups, the scan-input proof behind the flow's and the
  functional modes' one timing exception, the TAP sequence files
- content-based rebuild of the stages (`tests/content_dates/run.sh`)

Checked outside CI on the final lane (run lane-eco-10, by `make signoff`):
the whole `signoff run` (SIGNOFF PASS), the layout figures (utilization
52.5%, SLVT 4.1% of cells, routing layers M1 to M6), the chain check (8
chains of 1,016 and 1,017 flops, a lockup latch at each end), the scan
shift simulation of all eight chains and the scan-input proof.

Open, each listed in `signoff/pending` with its figure: the top on the
final lane (its tree stage, then its whole sign-off run and own checks),
the top's SRAM clock lead, and the lane's skew (82.7 ps in sign-off's
figures against the specification's 80 ps). Release 1.0 is not made: the
top is not signed off, and `signoff run --release` fails while open items
remain. The lane of record was built at commit f2fb422; at later commits the
tree stage's branch choice has changed, so a rebuild from them redoes the
lane from its tree stage.

The table below gives the targets against the measured results. Each figure
names the run it comes from, and `runs/runs.csv` gives the commit of each run.
Figures of run cluster-eco-7 belong to the earlier top and lane.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass, 40 s together | lane and cluster, every run; cluster 21 to 26 s | `signoff run --only bench`, `runs/2026-12-27-benches.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 17 of 20 (run lane-eco-10), cluster 30 of 30 and 18 of 20 | `signoff run`, `runs/2026-12-27-benches.rst` |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 100% and 99.8% | `signoff run --only coverage` |
| Lane die area | at most 22,500 um2 | 22,455 um2 (149.85 um square) | run lane-eco-10 |
| Cluster die area | at most 148,000 um2 | 147,300 um2 (429.57 x 342.90 um) | run cluster-place-8 |
| Lane utilization, project definition | 54% (50 to 55%) | 52.5% final | figures script, run lane-eco-10 |
| Lane hold buffers | | 3,301 final, 1,883 of them after the tree (5,526 in run lane-eco-3) | `make hold-classes-qev_lane`, run lane-eco-10 |
| SLVT share | at most 28% | lane 4.1% (run lane-eco-10), top 2.4% (run cluster-eco-7) | figures script |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%, run lane-eco-10); cluster 4,621 to 4,626 (run cluster-eco-7) | chain check |
| Lane setup and hold slack, sign-off | 0 | setup +17.0 ps at SS, hold +5.9 ps at FF, every mode | run lane-eco-10 |
| Lane clock edge, sign-off | 60 ps | 44.7 ps | run lane-eco-10 |
| Lane static IR drop | 0.6% of the 2.4% at workload power | 0.54% | sign-off `ir`, run lane-eco-10 |
| Top setup and hold slack, sign-off | 0 | not run: the rebuilt top stopped at its tree stage (run cluster-cts-8) | |
| Clock insertion from the cluster pin | at most 595 ps | not read on the rebuilt top (508.8 ps from clk and 561.2 ps from tck at SS on run cluster-eco-7) | `make clock-insertion` |
| Skew within a lane | 80 ps | 82.7 ps in sign-off's figures (run lane-eco-10), over the limit (open) | sign-off `clocks` figures |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | lane 22.1 to 28.3 ps on the ECO's extraction (run lane-eco-10), not yet read flat; top not read on the rebuilt top | `flow/eco.tcl`, `make clock-insertion` |
| MBIST run length | at most 20,000 cycles | 5,273 on the final netlists of run cluster-eco-7; not run on the rebuilt top | `make exit-mbist` |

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
each mode, chain definitions, pin orders, TAP sequences and a manifest)
under `build/handoff/LEVEL/`. Only SIGNOFF PASS from the
`signoff` command is sign-off.

`make checks-bad` runs each measuring script of the final layouts (flat
timing, clock insertion, SRAM clock lead, clock slew, layout figures) on a
committed bad input and passes only if each of them fails there; it needs the
final lane, so it is not part of CI.

Single stages are built with `make lane-synth`, `make lane-place`,
`make lane-cts`, `make lane-route`, `make lane-final`, `make cluster-place`,
`make cluster-cts` and so on. Each stage saves its database under
`build/LEVEL/`.

A stage is rebuilt when the content of one of its inputs changes, not its
date. Each make first runs `scripts/content_dates.py`, which keeps the hash
and date of every tracked file in `build/.content_dates.json` and gives a
file whose content matches the record its recorded date back. A fresh
checkout over a kept build folder therefore rebuilds only the stages whose
inputs differ from the record, and a touched file no longer forces a stage
(use `make -B` or delete the output). A changed file dated before the last
make is dated now. Outputs under `build/` keep the dates their recipes gave
them, so an output rewritten with the same bytes still rebuilds its
dependants. The first make with a new build folder only starts the record.
`tests/content_dates/run.sh`, which `.ci/run` runs before `make ci`, checks
these cases on a toy flow, together with three mutants of the script that
must fail.
