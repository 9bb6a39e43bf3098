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
lane-eco-22, commit 53bf2d6) with KLayout, M1 to M6
drawn: the four column-buffer macros upright in the corners (the kit's
64x256 SRAM has no layout, so they are drawn as outlines from its LEF), the
M5 and M6 power straps over the whole block, the dispatch and result pins on
the west and east edges and the clock pin at the middle of the south edge.

![Top](runs/img/qev_cluster_final.png)

The second picture is rendered the same way from the GDS of the top
(`qev_cluster`, run cluster-eco-24, commit 53bf2d6), M1
to M9 drawn: the four lanes in a 2 x 2 array, the staging and constant SRAMs
in the west strip, the result SRAM in the east strip, the AHB-Lite slave,
MBIST, TAP and clock entry in the south strip, and the M8 and M9 supply
straps over the whole die.

## Status

The current RTL is that of commit bb34b0f, which mends one more defect at
the ports: an access refused after a fabric reset took up to six `hclk`
cycles, against four (`runs/2026-12-30-fabric-release.rst`). Both levels
were laid out again from an empty build folder: the lane at commit 2b49ea1,
whose lane inputs are those of the current commit (runs lane-place-14 to
lane-eco-23), and the top at commit bb34b0f (runs cluster-place-17 to
cluster-eco-25).

The lane is **signed off and released** (run lane-eco-23): `signoff run
--release` ends in SIGNOFF PASS, 29 checks passed, `record` 15 of 15; setup
+15.4 ps at SS, hold +9.7 ps at FF, every mode. Every stage report, hold
buffer count and sign-off figure equals that of runs lane-eco-22 and
lane-eco-21 (release 1.2). Its hand-off views were written by `make
handoff` at commit 1658228 with a clean tree, and its 12 hand-off SDC
sessions pass.

The top is **signed off and released** (run cluster-eco-25, commit
bb34b0f): `signoff run --record` ends in SIGNOFF PASS, 29 checks passed,
and `signoff run --release` in SIGNOFF PASS, 30 checks passed, `record`
among them; setup +23.1 ps, hold +9.3 ps in every mode and corner
(`slack`), `crossings`, `electrical`, `ir` (VDD 1.55%, VSS 1.45%),
`clocks`, `drc`, `lvs`, `equiv`, `gatesim`, `bench` and `mutants` pass;
power 214.6 mW. Its hand-off views were written by `make handoff` at commit
a34524f with a clean tree, and `make check-handoff-sdc` passes 24 of 24
sessions (both levels, four modes, three corners).

Own checks of the final layouts: chains (4,621 to 4,626 flops, 0.11%, 40
boundary and 2 clock-tree lockups), scan shift of every chain (37,520 bits),
flat timing 48 of 48 items (setup +23.1 ps at SS in func and mbist, hold
+8.2 ps or more at FF), layout figures (SLVT 4.2%), MBIST exit (done 5,273
cycles after the start, none failing); insertion from `clk` 495.8 ps at SS
and 364.9 ps at FF, from `tck` 542.0 ps; skew 80.8 ps across the hierarchy
and 67.6 ps within a lane at SS. `make clock-insertion` fails only on the
lanes' SRAM lead at FF (20.2 to 30.8 ps, `u_colbuf.u_ram1` 0.8 ps over,
DR-14); the top's four SRAMs lead by 26.8 to 28.8 ps at SS and 20.3 to
27.4 ps at FF. Not run on this layout: `make exit-mbist-fault`, `exit-tap`
and `clock-slew` (time). No ECO script or patch is kept outside the flow:
every ECO step is part of the flow and ran in this layout.

Release 1.3 is commit a34524f with runs lane-eco-23 and cluster-eco-25.
Release 1.2 (commit 7ef36a1, runs lane-eco-21 and cluster-eco-23,
`runs/2026-12-29-release-1.2.rst`) is the one before.
Its RTL has the four port defects mended at commit 53bf2d6 and the slow
refusal mended at bb34b0f. The top of run cluster-eco-24 (commit 53bf2d6,
`runs/2026-12-30-port-defects.rst`) was signed off with `signoff run`
but not released.

Open, each listed in `signoff/pending` with its figure: the SRAM clock lead
(DR-14), 0.8 ps over the band at FF on one lane SRAM; the top's hold cells,
1,494 at commit bb34b0f (1,415 at 53bf2d6, 1,491 in release 1.2), against
the few hundred aimed at, mostly into the SRAMs' `wd_in` and on input ports;
and the lane bench at `WORD_BITS` = 16, which the sign-off bench cannot run
(a CI step stands in). The tree stage can write databases that differ from
the same inputs with the same log; the source was not found.

Release 1.0 (commit abc1797, runs lane-eco-14 and cluster-eco-13,
`runs/2026-12-27-leaf-release.rst`) missed the skew within a lane (82.6 ps
at SS); release 1.1 missed the SRAM lead at both levels.

The table below gives the targets against the measured results. Each figure
names the run it comes from; runs lane-eco-22 and cluster-eco-24 are the
layout of commit 53bf2d6, runs lane-eco-21 and cluster-eco-23 are release
1.2 at commit 7ef36a1, runs lane-eco-18 and cluster-eco-17 release 1.1 at
commit 7690008, and `runs/runs.csv` gives the commit of each run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass, 40 s together | lane and cluster, every run; cluster 21 to 26 s | `signoff run --only bench`, `runs/2026-12-27-benches.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 18 of 20, survivors 30, 92 and 98 (run lane-eco-21); cluster 30 of 30 and 18 of 20, survivors 102 and 103 (run cluster-eco-23) | `signoff run` |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 100% and 99.8% | `signoff run --only coverage` |
| Lane die area | at most 22,500 um2 | 22,455 um2 (149.85 um square) | runs lane-eco-18 and lane-eco-21 |
| Cluster die area | at most 148,000 um2 | 147,300 um2 (429.57 x 342.90 um) | runs cluster-eco-17 and cluster-eco-23 |
| Lane utilization, project definition | 54% (50 to 55%) | 52.4% final (runs lane-eco-18 and lane-eco-21) | figures script |
| Lane hold buffers | | 3,187 final, 1,789 of them after the tree (run lane-eco-21); 3,188 (run lane-eco-18); 5,526 in run lane-eco-3 | stage logs |
| Top hold buffers | | 1,415 final, 1,316 of them after the tree stage (run cluster-eco-24); 1,491 final, 1,373 in the tree stage (run cluster-eco-23); 1,424 (run cluster-eco-17), 4,632 (run cluster-eco-13), 13,036 in run cluster-eco-7; the aim of a few hundred is not met | stage logs, `make hold-classes-qev_cluster` |
| SLVT share | at most 28% | lane 4.1% (run lane-eco-21), top 4.2% (run cluster-eco-23) | figures script |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%), cluster 4,621 to 4,626 (0.11%), runs lane-eco-21 and cluster-eco-23 | chain check |
| Lane setup and hold slack, sign-off | 0 | setup +15.4 ps at SS, hold +9.7 ps at FF, every mode (run lane-eco-21); +16.1 and +9.8 ps (run lane-eco-18) | sign-off |
| Top setup and hold slack | 0 | sign-off: setup +66.0 ps, hold +8.6 ps, every mode and corner (run cluster-eco-24); flat: setup +53.2 ps at SS, hold +9.7 ps at FF (run cluster-eco-24); sign-off: setup +39.9 ps, hold +8.2 ps, every mode and corner (run cluster-eco-23); +54.8 and +8.2 ps (run cluster-eco-17); flat: setup +39.9 ps at SS, hold +9.7 ps at FF (run cluster-eco-23) | sign-off, `make flat-timing` |
| Clock edge, sign-off | 60 ps at a clock pin, 320 ps elsewhere | lane 46.2 ps at TT (run lane-eco-21); top 45.9 ps at TT (run cluster-eco-23) | sign-off `clocks` |
| Static IR drop | 0.6% lane and 1.8% top of the 2.4% at workload power | lane VSS 0.55%, VDD 0.41% (run lane-eco-21); top VDD 1.55%, VSS 1.45% (run cluster-eco-23) | sign-off `ir` |
| Clock insertion from the cluster pin | at most 595 ps | 501.4 ps from clk at SS, 368.9 ps at FF, 545.9 ps from tck in the scan modes at SS (run cluster-eco-24); 498.3, 367.1 and 540.9 ps (run cluster-eco-23); 506.7, 373.6 and 546.3 ps (run cluster-eco-17) | `make clock-insertion` |
| Skew across the hierarchy | 100 ps | 85.1 ps at SS, 82.6 ps at FF (run cluster-eco-24); 82.2 and 80.6 ps (run cluster-eco-23); 93.3 and 87.5 ps (run cluster-eco-17) | `make clock-insertion` |
| Skew within a lane | 80 ps | 67.6 ps at SS, 64.1 ps at FF, flat, in each lane and mode (runs cluster-eco-23 and cluster-eco-24); 82.6 ps at SS in release 1.0 (run cluster-eco-13) | `make clock-insertion` |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | top 22.4 to 27.6 ps at SS and 20.8 to 25.9 ps at FF; lanes 20.6 to 29.4 ps at SS and 20.2 to 30.8 ps at FF, `u_colbuf.u_ram1` 0.8 ps over at FF (run cluster-eco-24, flat; open, DR-14); release 1.2: top 23.9 to 28.1 and 22.0 to 26.0 ps (run cluster-eco-23); release 1.1: lanes 16.7 to 39.2 ps, top 11.9 to 22.5 ps (run cluster-eco-17) | `make clock-insertion` |
| MBIST run length | at most 20,000 cycles | 5,273 on the final netlists, all 20 macros passing; each of 20 planted faults raises its own flag (runs cluster-eco-17, cluster-eco-23 and cluster-eco-24) | `make exit-mbist exit-mbist-fault` |

## RTL freeze

The RTL was frozen at commit 96ca82d. One change has been made since, for a
failing test: the gate-level simulation of the routed top from a random
start state failed in every run, because the core and lane reset registers
of `clu_resets` kept their power-up value for up to two cycles while the
chip reset was already asserted, so a lane ran from a random state. They
are now cleared asynchronously by the synchronized core reset (commit
2045d51, `runs/2026-12-26-cluster-route.rst`). Commit 53bf2d6 mends four
defects seen at the ports, each with a test that failed before
(`runs/2026-12-30-port-defects.rst`): `hreadyout` is held high by the
`hresetn` pin in a fabric reset; the lane's sequencer follows `WORD_BITS`,
so a lane at 16 bits computes its points; every synchronizer is cleared by
the reset of the domain it is clocked in, so a reset crosses only through
its two stages; and the core stays held through a core reset that ends with
MBIST_RUN at 1. Commit bb34b0f clears the fabric side's copies of the core
state and of the bridge acknowledge with the `hresetn` pin in place of the
synchronized fabric reset, so an access refused after a fabric reset
completes within four `hclk` cycles again, with a test that failed before
(`runs/2026-12-30-fabric-release.rst`). After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, and `runs/` records it.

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
of the scan-input proof, the four-state reset simulation, the unit benches
(`tb/unit/run.sh`), the lane bench on a lane built with `WORD_BITS` = 16
(`tb/lane/run_width.sh`, which the sign-off bench cannot run because its
rules allow no parameter override; listed in `signoff/pending`), the lane flow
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
