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
lane-eco-18, release 1.1, commit 7690008) with KLayout, M1 to M6
drawn: the four column-buffer macros upright in the corners (the kit's
64x256 SRAM has no layout, so they are drawn as outlines from its LEF), the
M5 and M6 power straps over the whole block, the dispatch and result pins on
the west and east edges and the clock pin at the middle of the south edge.

![Top](runs/img/qev_cluster_final.png)

The second picture is rendered the same way from the GDS of the top
(`qev_cluster`, run cluster-eco-17, release 1.1, commit 7690008), M1
to M9 drawn: the four lanes in a 2 x 2 array, the staging and constant SRAMs
in the west strip, the result SRAM in the east strip, the AHB-Lite slave,
MBIST, TAP and clock entry in the south strip, and the M8 and M9 supply
straps over the whole die.

## Status

Release 1.1 is built from commit 7690008 (`runs/2026-12-28-release.rst`):
a fresh clone with an empty build folder ran `make -j2 -k signoff` to its
end, and then `signoff run --release` on each level with its own output
folder. Every stage of both levels ran at that commit (runs lane-place-10 to
lane-eco-18 and cluster-place-13 to cluster-eco-17). The hand-off views were
written from this run by `make handoff`.

The lane is **signed off** (run lane-eco-18): its `signoff run` ends in
SIGNOFF PASS, 28 checks passed, and `signoff run --release` in SIGNOFF PASS,
29 checks passed with `record` (15 of 15); setup +16.1 ps at SS, hold
+9.8 ps at FF, every mode.

The top is **signed off** (run cluster-eco-17): its `signoff run` ends in
SIGNOFF PASS, 29 checks passed, among them `slack` in every mode and corner
(setup +54.8 ps, hold +8.2 ps), `clocks`, `electrical`, `ir` (VDD 1.55%,
VSS 1.45%), `drc`, `lvs`, `levels`, `equiv`, `gatesim`, `bench` and
`mutants`; `signoff run --release` ends in SIGNOFF PASS, 30 checks passed
with `record` (16 of 16).

The own checks of the final layouts pass but one: the scan-input proof, the
chain checks and the scan shift of every chain (8,648 bits in the lane,
37,520 at the top), flat timing in every mode at SS and FF (48 of 48 items,
setup +43.4 ps at SS, hold +9.6 ps at FF), the layout figures (lane
utilization 52.4%, SLVT 4.1% of the lane's cells and 4.0% of the top's),
the MBIST exit run (all 20 macros, done 5,273 cycles after the start, none
failing), the 20 planted faults and the TAP sequences; insertion from `clk`
506.7 ps at SS (at most 595 ps), skew across the hierarchy 93.3 ps and
within a lane 67.5 ps at SS. `make clock-insertion` fails on the SRAM clock
lead (DR-14, in `signoff/pending`): 16.7 to 38.3 ps in the lanes and 17.1 to
21.8 ps at the top at SS, 11.9 ps at the top at FF, against 20 to 30 ps.

After the release, commit 271497f sizes each SRAM lead buffer once more in
the ECO's last pass, on the parasitics of the first pass's rerouting
(`runs/2026-12-28-lead-trim.rst`): the first pass routes the buffer's input
trunk net again, which moved `u_colbuf.u_ram1`'s lead by 13 ps. Tried on a
copy of a final lane (run lane-eco-17), it brings the lanes' leads to 19.0
to 28.1 ps at SS and 20.3 to 29.0 ps at FF, and that lane signs off (29
checks). It leaves the top's `u_stage` leads, whose branches already hang
on the first net of their clock tap's tree.

A release attempt of commit 22b50dc (release 1.1 with that trim) from an
empty build folder (`runs/2026-12-29-release-attempt.rst`) signed off the
lane (run lane-eco-19: SIGNOFF PASS, 28 checks, and `--release` SIGNOFF
PASS, 29; setup +15.4 ps, hold +9.7 ps; SRAM leads 20.6 to 29.4 ps at SS
and 20.2 to 30.8 ps at FF) but not the top (run cluster-eco-18: SIGNOFF
FAIL, 28 passed, `electrical` failed on two pins at 338 ps against the
320 ps slew limit, on a net that the ECO's first pass routed again after
its own slew repair, and that no later pass repaired). Two changes since:
commit a69a40f gives an SRAM lead buffer whose lead stays short at every
size an earlier input net in its tree (`runs/2026-12-29-lead-rewire.rst`),
and commit 7ef36a1 repairs slew and capacitance again in the ECO's last
pass. Tried together on a copy of the attempt's top (run cluster-eco-22,
not a release), the top signs off (SIGNOFF PASS, 30 checks; setup +54.4 ps,
hold +8.0 ps, IR VDD 1.55% and VSS 1.45%) and its four SRAM leads read 24.0
to 28.1 ps at SS and 22.0 to 26.0 ps at FF, in the band. No release holds
these changes yet, so release 1.1 stays the signed-off state.

Open, each listed in `signoff/pending` with its figure: the SRAM clock lead
(DR-14), after five attempts, now 0.8 ps over the band at FF on one lane
SRAM (`u_colbuf.u_ram1`, run lane-eco-19); and the top's hold cells, 1,424 in release
1.1, against the few hundred aimed at, mostly into the SRAMs' `wd_in`, whose
50 ps hold the 20 to 30 ps lead does not cover, and on input ports, whose
0 ps minimum delay is read against a reference register with no
common-path credit. The lane's tree stage can write databases that differ
in 80 bytes from the same inputs (DEF equal), after which detailed routing
takes another course; a repeat at the same thread count was byte-equal, and
the source was not found.

Release 1.0 (commit abc1797, runs lane-eco-14 and cluster-eco-13,
`runs/2026-12-27-leaf-release.rst`) missed the skew within a lane (82.6 ps
at SS); the changes since are recorded in `runs/2026-12-28-top-hold.rst`,
`runs/2026-12-28-release-1.1.rst` (a failed attempt) and
`runs/2026-12-28-gate-rebuild.rst`.

The table below gives the targets against the measured results. Each figure
names the run it comes from; runs lane-eco-18 and cluster-eco-17 are release
1.1 at commit 7690008, runs lane-eco-14 and cluster-eco-13 release 1.0 at
commit abc1797, and `runs/runs.csv` gives the commit of each run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass, 40 s together | lane and cluster, every run; cluster 21 to 26 s | `signoff run --only bench`, `runs/2026-12-27-benches.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 18 of 20, survivors 30, 92 and 98 (run lane-eco-18); cluster 30 of 30 and 18 of 20, survivors 102 and 103 (run cluster-eco-17) | `signoff run` |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 100% and 99.8% | `signoff run --only coverage` |
| Lane die area | at most 22,500 um2 | 22,455 um2 (149.85 um square) | runs lane-eco-14 and lane-eco-18 |
| Cluster die area | at most 148,000 um2 | 147,300 um2 (429.57 x 342.90 um) | runs cluster-eco-13 and cluster-eco-17 |
| Lane utilization, project definition | 54% (50 to 55%) | 52.4% final (run lane-eco-18); 52.5% (run lane-eco-14) | figures script |
| Lane hold buffers | | 3,188 final, 1,789 of them after the tree (run lane-eco-18); 3,346 and 1,883 (run lane-eco-14); 5,526 in run lane-eco-3 | stage logs, `make hold-classes-qev_lane` |
| Top hold buffers | | 1,424 final, 1,295 of them in the tree stage, in all modes (run cluster-eco-17); 4,632 and 3,030 (run cluster-eco-13), 13,036 in run cluster-eco-7; the aim of a few hundred is not met | stage logs, `make hold-classes-qev_cluster` |
| SLVT share | at most 28% | lane 4.1% (runs lane-eco-14 and lane-eco-18), top 4.0% (run cluster-eco-17), 3.5% (run cluster-eco-13) | figures script |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%), cluster 4,621 to 4,626 (0.11%), runs lane-eco-18 and cluster-eco-17 | chain check |
| Lane setup and hold slack, sign-off | 0 | setup +16.1 ps at SS, hold +9.8 ps at FF, every mode (run lane-eco-18); +16.9 and +8.4 ps (run lane-eco-14) | sign-off |
| Top setup and hold slack | 0 | sign-off: setup +54.8 ps, hold +8.2 ps, every mode and corner (run cluster-eco-17); +65.1 and +1.8 ps (run cluster-eco-13); flat: setup +43.4 ps at SS, hold +9.6 ps (run cluster-eco-17) | sign-off, `make flat-timing` |
| Clock edge, sign-off | 60 ps at a clock pin, 320 ps elsewhere | lane 46.2 ps at TT (run lane-eco-18); top 41.1 ps at TT (run cluster-eco-17) | sign-off `clocks` |
| Static IR drop | 0.6% lane and 1.8% top of the 2.4% at workload power | lane VSS 0.55%, VDD 0.41% (run lane-eco-18); top VDD 1.55%, VSS 1.45% (run cluster-eco-17) | sign-off `ir` |
| Clock insertion from the cluster pin | at most 595 ps | 506.7 ps from clk at SS, 373.6 ps at FF, 546.3 ps from tck in the scan modes at SS (run cluster-eco-17); 524.8, 389.2 and 572.2 ps (run cluster-eco-13) | `make clock-insertion` |
| Skew across the hierarchy | 100 ps | 93.3 ps at SS, 87.5 ps at FF (run cluster-eco-17); 98.7 and 94.5 ps (run cluster-eco-13) | `make clock-insertion` |
| Skew within a lane | 80 ps | 67.5 ps at SS, 64.0 ps at FF, flat, in each lane and mode (run cluster-eco-17); 82.6 ps at SS in release 1.0 (run cluster-eco-13) | `make clock-insertion` |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | lanes 16.7 to 38.3 ps at SS and 17.2 to 39.2 ps at FF, top 17.1 to 21.8 ps and 11.9 to 22.5 ps (run cluster-eco-17); lanes 20.6 to 29.4 ps at SS and 20.2 to 30.8 ps at FF in the release attempt at 22b50dc (run lane-eco-19); top 24.0 to 28.1 ps at SS and 22.0 to 26.0 ps at FF in the trial of the earlier input net (run cluster-eco-22, not a release); flat (open, DR-14) | `make clock-insertion` |
| MBIST run length | at most 20,000 cycles | 5,273 on the final netlists, all 20 macros passing; each of 20 planted faults raises its own flag (runs cluster-eco-13 and cluster-eco-17) | `make exit-mbist exit-mbist-fault` |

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
