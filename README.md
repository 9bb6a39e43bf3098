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

The second picture is rendered the same way from the GDS of the top
(`qev_cluster`, run cluster-eco-9), M1 to M9 drawn: the four lanes in a
2 x 2 array, the staging and constant SRAMs in the west strip, the result
SRAM in the east strip, the AHB-Lite slave, MBIST, TAP and clock entry in
the south strip, and the M8 and M9 supply straps over the whole die.

## Status

The lane is **signed off**: the whole `signoff run` of run lane-eco-10
(commit f2fb422) ends in SIGNOFF PASS, 28 checks passed and none failed.
Its stages up to detailed routing (runs lane-place-6 to lane-route-6) were
built by `make -j2 -k signoff` from a clean checkout and an empty build
folder at commit 88762c8; its ECO, GDS and views (run lane-eco-10) at
f2fb422 (`runs/2026-12-27-rebuild.rst`). The run of that clean checkout,
lane-eco-9, failed sign-off on one check, `clocks`: one port-register clock
branch gathered registers 100 um apart and its edge reached 103.6 ps at TT
against 60 ps. The ECO now splits such a branch, and gives the SRAM lead
buffers a finer choice of sizes.

The top is **not signed off**. Its rebuild on the lane of run lane-eco-10
first failed at the tree stage (run cluster-cts-8): the port-register
branches were fed from the tree's root and the trunk's own nets, which
slowed the whole core tree until its registers spread over 389 ps. The
branches may now be fed only from nets that the tree builder drove, and
the test-mode balance settles a delay string that one buffer steps across
(commits 80556ad and df013f0). With both, the top was built to GDS (runs
cluster-cts-9 to cluster-eco-9); its tree stage was run by its own commands
and taken into the build folder, and its later stages by the commands that
`flow/route.mk` gives, since `make` would also have redone the lane's tree
stage, whose input changed. The lane's tree stage run again with the fix
gives the same instances, places and connections as run lane-cts-7 (two
branch buffers listed in another order), so its outputs were re-dated and
the lane of record stands.

The whole `signoff run` of the top (run cluster-eco-9) ends in SIGNOFF
FAIL: 27 checks pass, among them `slack` in every mode and corner (90
items), `drc`, `lvs`, `equiv`, `gatesim`, `levels`, `clocks`, `bench` and
`mutants`, and two fail, both listed in `signoff/pending`: `electrical`,
since the SRAM lead buffer of `u_stage.u_ram_lo`, which the tree stage fed
from the root net, sees a 0.603 ns edge at its input at SS against 0.32 ns,
and `ir`, VDD dropping 1.91% at `u_lane2` against the top's 1.8% share. The own checks of the final layouts pass but
one: flat timing in every mode at SS and FF (48 of 48, worst hold +0.7 ps
in scan capture at SS), the chain checks and the scan shift of all chains
of both levels (37,520 bits at the top), the scan-input proof, the layout
figures, the MBIST exit run (all 20 macros, done 5,273 cycles after the
start, none failing), the 20 planted faults and the TAP sequences.
`make clock-insertion` fails: insertion 599.1 ps from `clk` at SS against
595 ps, skew 112.8 ps across the hierarchy against 100 ps, 82.4 ps within
each lane against 80 ps, and SRAM leads of 18.2 to 24.3 ps in the lanes and
19.6 to 43.5 ps at the top against 20 to 30 ps.

Closed, with its check passing in CI:

- the specification, the interface and the review table (`doc/`)
- the reference model and its vectors, with the schedule executed by both the
  model and the RTL
- the RTL of both levels, hand-written, with `WORD_BITS` = 32
- the lane and cluster benches, with both throughput goals met, the mutant
  bars and the coverage bar of both levels (survivors and their tests in
  `runs/2026-12-27-benches.rst` and `runs/2026-12-27-rebuild.rst`)
- the four-state reset simulation
- the constraints of all four modes at both levels, held to the locked
  limits by `signoff run --early`
- the lane flow through detailed placement with scan chains stitched, its
  floorplan and scan check
- the project's own checks, each seen to fail on its bad inputs: chain
  balance and lockups, the scan-input proof behind the flow's and the
  functional modes' one timing exception, the TAP sequence files
- content-based rebuild of the stages (`tests/content_dates/run.sh`)

Open, each listed in `signoff/pending` with its figure: the top's
`electrical` and `ir` items, clock insertion, skew across the hierarchy and within
the lane, the SRAM clock lead (DR-14), and release 1.0, which is not made:
no `make signoff` has run from a clean checkout at one commit to the end,
the top is not signed off, and `signoff run --release` fails while open
items remain. The hand-off views of both levels were written by `make
handoff` from runs lane-eco-10 and cluster-eco-9, and each level's four
SDC files read alone in a plain timer session at SS, TT and FF pass (24
sessions, `make check-handoff-sdc`; `doc/integration.rst`).

The table below gives the targets against the measured results. Each figure
names the run it comes from, and `runs/runs.csv` gives the commit of each run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass, 40 s together | lane and cluster, every run; cluster 21 to 26 s | `signoff run --only bench`, `runs/2026-12-27-benches.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 17 of 20 (run lane-eco-10), cluster 30 of 30 and 18 of 20 | `signoff run`, `runs/2026-12-27-benches.rst` |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 100% and 99.8% | `signoff run --only coverage` |
| Lane die area | at most 22,500 um2 | 22,455 um2 (149.85 um square) | run lane-eco-10 |
| Cluster die area | at most 148,000 um2 | 147,300 um2 (429.57 x 342.90 um) | run cluster-eco-9 |
| Lane utilization, project definition | 54% (50 to 55%) | 52.5% final | figures script, run lane-eco-10 |
| Lane hold buffers | | 3,301 final, 1,883 of them after the tree (5,526 in run lane-eco-3) | `make hold-classes-qev_lane`, run lane-eco-10 |
| Top hold buffers | | 5,539 final, 3,543 of them after the tree in all modes (13,036 in run cluster-eco-7) | `make hold-classes-qev_cluster`, run cluster-eco-9 |
| SLVT share | at most 28% | lane 4.1% (run lane-eco-10), top 3.4% (run cluster-eco-9) | figures script |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%, run lane-eco-10); cluster 4,621 to 4,626 (0.11%, run cluster-eco-9) | chain check |
| Lane setup and hold slack, sign-off | 0 | setup +17.0 ps at SS, hold +5.9 ps at FF, every mode | run lane-eco-10 |
| Top setup and hold slack | 0 | sign-off `slack` passes in every mode and corner; flat: setup +18.2 ps at SS, hold +0.7 ps (scan capture, SS) | run cluster-eco-9, `make flat-timing` |
| Clock edge, sign-off | 60 ps at a clock pin, 320 ps elsewhere | lane 44.7 ps; top 603 ps at the input of one SRAM lead buffer (open) | runs lane-eco-10 and cluster-eco-9 |
| Static IR drop | 0.6% lane and 1.8% top of the 2.4% at workload power | lane 0.54% (run lane-eco-10); top VDD 1.91% at u_lane2 (open), VSS within (run cluster-eco-9) | sign-off `ir` |
| Clock insertion from the cluster pin | at most 595 ps | 599.1 ps from clk at SS (open), 423.7 ps at FF | `make clock-insertion`, run cluster-eco-9 |
| Skew across the hierarchy | 100 ps | 112.8 ps at SS (open) | `make clock-insertion`, run cluster-eco-9 |
| Skew within a lane | 80 ps | 82.4 ps at SS, flat (open); 74.2 ps at FF | `make clock-insertion`, run cluster-eco-9 |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | lanes 18.2 to 24.3 ps, top 19.6 to 43.5 ps, flat at SS (open, DR-14) | `make clock-insertion`, run cluster-eco-9 |
| MBIST run length | at most 20,000 cycles | 5,273 on the final netlists, all 20 macros passing; each of 20 planted faults raises its own flag | `make exit-mbist exit-mbist-fault`, run cluster-eco-9 |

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
