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
lane-eco-12 of the release run, commit 91bea42) with KLayout, M1 to M6
drawn: the four column-buffer macros upright in the corners (the kit's
64x256 SRAM has no layout, so they are drawn as outlines from its LEF), the
M5 and M6 power straps over the whole block, the dispatch and result pins on
the west and east edges and the clock pin at the middle of the south edge.

![Top](runs/img/qev_cluster_final.png)

The second picture is rendered the same way from the GDS of the top
(`qev_cluster`, run cluster-eco-11 of the release run, commit 91bea42), M1
to M9 drawn: the four lanes in a 2 x 2 array, the staging and constant SRAMs
in the west strip, the result SRAM in the east strip, the AHB-Lite slave,
MBIST, TAP and clock entry in the south strip, and the M8 and M9 supply
straps over the whole die.

## Status

Release 1.0 is built from commit 91bea42 (`runs/2026-12-27-release.rst`).
A fresh clone with an empty build folder ran `make -j2 -k signoff`; it was
started at commit 3f63cfb, stopped during the lane's sign-off when the
lane's ECO left -0.7 ps of hold at FF, and continued on the same build
folder at 91bea42, which changes only the ECO's last pass. Since stages
rebuild on the content of their inputs, the lane's stages up to detailed
routing, whose inputs are equal at both commits, were kept, and the lane's
ECO and every later stage of both levels were built at 91bea42. No single
`make signoff` from an empty build folder has run at 91bea42 itself.

The lane is **signed off** (run lane-eco-12): its whole `signoff run` ends
in SIGNOFF PASS, 28 checks passed, and `signoff run --release` ends in
SIGNOFF PASS, 29 checks passed (with `record`); setup +16.9 ps at SS, hold
+8.4 ps at FF, every mode.

The top is **not signed off** (run cluster-eco-11): its whole `signoff run`
ends in SIGNOFF FAIL with 28 checks passed, among them `slack` in every mode
and corner (90 items, setup +64.1 ps, hold +1.5 ps), `electrical`, `ir`,
`drc`, `lvs`, `levels`, `equiv`, `gatesim`, `bench` and `mutants`, and one
failed: `clocks`, whose clock edge at TT reaches 61.3 ps at four `bus_rdata`
register clock pins against 60 ps. The tree builder's leaf buffer that
drives them also drives 16 registers 100 um away, and the ECO splits only
the port-register branches; the item is in `signoff/pending`. Its
`signoff run --release` ends in SIGNOFF FAIL on the same item, 29 checks
passed (`record` among them). The two items that failed the top in run
cluster-eco-9 are closed: the SRAM lead buffer now hangs on a net of the
tree builder (its edge passes), and VDD drops 1.55% against 1.8% with the
VDD bumps in the column nearest the lanes' centres (`ir` passes).

The own checks of the final layouts (`make signoff`) pass but one: the
scan-input proof, the chain checks and the scan shift of all chains of both
levels (8,648 bits in the lane, 37,520 at the top), flat timing in every
mode at SS and FF (48 of 48 items), the layout figures, the MBIST exit run
(all 20 macros, done 5,273 cycles after the start, none failing), the 20
planted faults (each raises only its own macro's flag) and the TAP
sequences. `make clock-insertion` fails on two items, both in
`signoff/pending`: skew within each lane, 82.6 ps at SS against 80 ps
(74.5 ps at FF), and the SRAM clock lead (DR-14), 18.5 to 24.4 ps in the
lanes and 18.6 to 23.5 ps at the top at SS, 15.1 to 28.3 ps and 12.6 to
22.9 ps at FF, against 20 to 30 ps, after three attempts. Insertion from
`clk` is 524.9 ps at SS (at most 595 ps) and skew across the hierarchy
98.7 ps (at most 100 ps), both now within their limits.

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

Closed on the layouts of the release run, outside CI: the lane's sign-off
and release run, and every own check of the final layouts but the
clock-insertion check (above).

Open, each listed in `signoff/pending` with its figure: the top's clock
edge at four `bus_rdata` registers (`clocks`), skew within the lanes, the
SRAM clock lead (DR-14), and release 1.0 at the top, which is not signed
off. The hand-off views were written by `make handoff` from the release
run (runs lane-eco-12 and cluster-eco-11), and each level's four SDC files
read alone in a plain timer session at SS, TT and FF pass (24 sessions,
`make check-handoff-sdc`; `doc/integration.rst`).

The table below gives the targets against the measured results. Each figure
names the run it comes from; runs lane-eco-12 and cluster-eco-11 are the
release run at commit 91bea42, and `runs/runs.csv` gives the commit of each
run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass, 40 s together | lane and cluster, every run; cluster 21 to 26 s | `signoff run --only bench`, `runs/2026-12-27-benches.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 18 of 20 (run lane-eco-12); cluster 30 of 30 and 18 of 20, survivors 102 and 103 (run cluster-eco-11) | `signoff run` |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 100% and 99.8% | `signoff run --only coverage` |
| Lane die area | at most 22,500 um2 | 22,455 um2 (149.85 um square) | run lane-eco-12 |
| Cluster die area | at most 148,000 um2 | 147,300 um2 (429.57 x 342.90 um) | run cluster-eco-11 |
| Lane utilization, project definition | 54% (50 to 55%) | 52.5% final | figures script, run lane-eco-12 |
| Lane hold buffers | | 3,346 final, 1,883 of them after the tree (5,526 in run lane-eco-3) | `make hold-classes-qev_lane`, run lane-eco-12 |
| Top hold buffers | | 4,628 final, 3,030 of them after the tree in all modes (5,539 in run cluster-eco-9, 13,036 in run cluster-eco-7) | `make hold-classes-qev_cluster`, run cluster-eco-11 |
| SLVT share | at most 28% | lane 4.1% (run lane-eco-12), top 3.5% (run cluster-eco-11) | figures script |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%, run lane-eco-12); cluster 4,621 to 4,626 (0.11%, run cluster-eco-11) | chain check |
| Lane setup and hold slack, sign-off | 0 | setup +16.9 ps at SS, hold +8.4 ps at FF, every mode | run lane-eco-12 |
| Top setup and hold slack | 0 | sign-off: setup +64.1 ps, hold +1.5 ps, every mode and corner; flat: setup +45.8 ps at SS, hold +7.8 ps (scan modes, SS) | run cluster-eco-11, `make flat-timing` |
| Clock edge, sign-off | 60 ps at a clock pin, 320 ps elsewhere | lane 41.3 ps at TT; top 61.3 ps at four `bus_rdata` clock pins at TT (open) | runs lane-eco-12 and cluster-eco-11 |
| Static IR drop | 0.6% lane and 1.8% top of the 2.4% at workload power | lane 0.53% (run lane-eco-12); top VDD 1.55% at `u_lane3`, VSS 1.45% at `u_lane2` (run cluster-eco-11; VDD 1.91% in run cluster-eco-9) | sign-off `ir` |
| Clock insertion from the cluster pin | at most 595 ps | 524.9 ps from clk at SS, 389.2 ps at FF; 572.2 ps from tck in the scan modes at SS | `make clock-insertion`, run cluster-eco-11 |
| Skew across the hierarchy | 100 ps | 98.7 ps at SS, 94.5 ps at FF | `make clock-insertion`, run cluster-eco-11 |
| Skew within a lane | 80 ps | 82.6 ps at SS, flat (open); 74.5 ps at FF | `make clock-insertion`, run cluster-eco-11 |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | lanes 18.5 to 24.4 ps at SS and 15.1 to 28.3 ps at FF, top 18.6 to 23.5 ps and 12.6 to 22.9 ps, flat (open, DR-14) | `make clock-insertion`, run cluster-eco-11 |
| MBIST run length | at most 20,000 cycles | 5,273 on the final netlists, all 20 macros passing; each of 20 planted faults raises its own flag | `make exit-mbist exit-mbist-fault`, run cluster-eco-11 |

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
