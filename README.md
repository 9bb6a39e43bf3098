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

The picture shows the final lane (`qev_lane`, run lane-eco-8, see `runs/`):
the four column-buffer macros upright in the corners, the west pair mirrored
so that each pair's pins face across the lane, the dispatch and result pins
on the west and east edges and the clock pin at the middle of the south edge.

![Top](runs/img/qev_cluster_final.png)

The second picture is the top (`qev_cluster`) of run cluster-eco-7, on the
earlier 146.61 um lane: the four lanes in a 2 x 2 array, the staging and
constant SRAMs in the west strip, the result SRAM in the east strip, and the
AHB-Lite slave, MBIST, TAP and clock entry in the south strip.

## Status

Both levels were rebuilt from an empty build folder to take the hold repair
back to its causes, size the lane from its measured cell growth and meet
the SRAM clock lead (`runs/2026-12-27-closure.rst`): shift hops reordered by
clock leaf after the tree, 10 ps hold margins, 25 ps minimum input delays,
own clock branches for the SRAMs and the input-port registers sized again on
the routed parasitics, and at the top the fabric and TAP trees delayed to
the core tree in the scan modes.

The lane of run lane-eco-8 (commit 181945d) is 149.85 um square, 52.2%
utilized by the project definition, with 2,986 hold buffers (5,526 in run
lane-eco-3) and the SRAM clock lead at 22.6 to 26.4 ps. Its stages up to the routing
were built with minimum input delays of 25 ps, which sign-off's port limits
refuse, so the committed constraints are back at 0 ps and the ECO of run
lane-eco-8 repaired hold against them; a rebuild from the committed files
redoes those stages with 0 ps.

The top is **not signed off** at this commit. Its rebuild on the new lane
(429.57 x 342.90 um, runs cluster-place-8 to cluster-eco-8) used the refused
25 ps too, and was stopped in its ECO; its tree stage needed 2,988 hold
buffers in all modes against 10,317 in run cluster-cts-6. The SIGNOFF PASS
of run cluster-eco-7 belongs to the earlier outline and lane and no longer
describes the design.

The lane is **not signed off** at this commit either. A whole `signoff run`
on run lane-eco-8 was stopped after 19 of its checks: 18 passed (among them
lvs, routing, electrical, gatesim, equiv, crossings, power and bench), and
`slack` failed on hold at FF, -5.4 ps on 56 input-port paths such as
`dsp_in_data[236]` into `dsp_out_data_reg[236]`, which the ECO's own
extraction read at +5.6 ps or better. The lane of run lane-eco-3, signed off
before, belongs to the earlier outline.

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

Checked outside CI on the final lane (run lane-eco-8): the layout figures
(utilization 52.2%, SLVT 4.1% of cells, routing layers M1 to M6), the chain
check (8 chains of 1,016 and 1,017 flops, a lockup latch at each end), the
scan shift simulation of all eight chains (8,648 bits compared), the
scan-input proof, and the clock read flat at SS with the routed parasitics
(insertion 267.3 ps from the lane pin, SRAM lead 22.6 to 26.4 ps against 20
to 30 ps). The skew within the lane reads 83.3 ps against 80 ps and is open:
the port-register groups, whose buffers the ECO had to make BUFx12f for
sign-off's clock slew, now sit up to about 35 ps ahead of the mean, while
the result-input registers behind a gate, which got no branch, sit 45 ps
after it (`runs/2026-12-27-closure.rst`).

Open, each listed in `signoff/pending` with its figure: the top's rebuild on
the committed constraints and the final lane (its whole sign-off run, flat
timing, insertion and skew, chains, scan shift, exit simulations and
hand-off views on the new layout), the lane's hold at FF on its input
ports and its skew, and the release. The hand-off and exit targets of
`make handoff` and `make exit` were run on the layouts of runs lane-eco-3
and cluster-eco-7 (`doc/integration.rst`), not on the rebuilt ones. A stage
is still rebuilt by file date, not by content.

The table below gives the targets against the measured results. Each figure
names the run it comes from, and `runs/runs.csv` gives the commit of each run.
Figures of run cluster-eco-7 belong to the earlier top and lane.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass, 40 s together | lane and cluster, every run; cluster 21 to 26 s | `signoff run --only bench`, `runs/2026-12-27-benches.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 18 of 20, cluster 30 of 30 and 18 of 20 | `signoff run --only mutants`, `runs/2026-12-27-benches.rst` |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 100% and 99.8% | `signoff run --only coverage` |
| Lane die area | at most 22,500 um2 | 22,455 um2 (149.85 um square) | run lane-eco-8 |
| Cluster die area | at most 148,000 um2 | 147,300 um2 (429.57 x 342.90 um) | run cluster-place-8 |
| Lane utilization, project definition | 54% (50 to 55%) | 52.2% final | figures script, run lane-eco-8 |
| Lane hold buffers | | 2,986 final (5,526 in run lane-eco-3) | run lane-eco-8 |
| Top hold buffers after the tree | | 1,980 functional and 1,008 in the scan modes (3,934 and 6,383 in run cluster-cts-6), with the refused 25 ps minimum input delays | run cluster-cts-7 |
| SLVT share | at most 28% | lane 4.1% (run lane-eco-8), top 2.4% (run cluster-eco-7) | figures script |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%, run lane-eco-8); cluster 4,621 to 4,626 (run cluster-eco-7) | chain check |
| Lane setup and hold slack, sign-off | 0 | hold -5.4 ps at FF on 56 input-port paths (sign-off, stopped run); setup +35.7 ps at SS and hold +5.6 ps at FF on the ECO's extraction | run lane-eco-8 |
| Top setup and hold slack, sign-off | 0 | setup +42.5 ps at SS, hold +19.1 ps at FF (run cluster-eco-7); not run on the rebuilt top | run cluster-eco-7 |
| Clock insertion from the cluster pin | at most 595 ps | 508.8 ps from clk and 561.2 ps from tck at SS (run cluster-eco-7); not read on the rebuilt top | `make clock-insertion` |
| Skew within a lane | 80 ps | 83.3 ps, over the limit (open) at SS, the lane alone (run lane-eco-8) | `scripts/clock_insertion.tcl` |
| Skew across the hierarchy | 100 ps | 86.4 ps at SS (run cluster-eco-7); not read on the rebuilt top | `make clock-insertion` |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | lane 22.6 to 26.4 ps flat at SS with routed parasitics (run lane-eco-8); top 17.4 to 27.2 ps estimated by the ECO of run cluster-eco-8, not read flat | `scripts/clock_insertion.tcl`, `flow/eco.tcl` |
| Top channels | at most 12 um | 10.85 um between the lanes of a row, 11.43 um between the rows | floorplan of run cluster-place-8 |
| Static IR drop | 3% at 1.25 x workload power, shared 0.6% lane and 1.8% top | lane not read on run lane-eco-8 (0.618% VSS on run lane-eco-7, since moved out of the macro halo; 0.38% on run lane-eco-3); top 1.37% VDD and 1.54% VSS (run cluster-eco-7) | sign-off `ir` |
| MBIST run length | at most 20,000 cycles | 5,273 on the final netlists of run cluster-eco-7 | `make exit-mbist` |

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
