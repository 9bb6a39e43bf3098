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
lane-eco-16, commit 6869b1e) with KLayout, M1 to M6
drawn: the four column-buffer macros upright in the corners (the kit's
64x256 SRAM has no layout, so they are drawn as outlines from its LEF), the
M5 and M6 power straps over the whole block, the dispatch and result pins on
the west and east edges and the clock pin at the middle of the south edge.

![Top](runs/img/qev_cluster_final.png)

The second picture is rendered the same way from the GDS of the top
(`qev_cluster`, run cluster-eco-16, commit 6869b1e), M1
to M9 drawn: the four lanes in a 2 x 2 array, the staging and constant SRAMs
in the west strip, the result SRAM in the east strip, the AHB-Lite slave,
MBIST, TAP and clock entry in the south strip, and the M8 and M9 supply
straps over the whole die.

## Status

Release 1.0 is built from commit abc1797 (`runs/2026-12-27-leaf-release.rst`):
a fresh clone with an empty build folder ran `make -j2 -k signoff` to its
end without a stop, and then `signoff run --release` on each level. Every
stage of both levels ran at that commit. The lane's databases to the end,
and the top's up to detailed routing, are byte-equal to those of the earlier
release attempt (runs lane-eco-12 and cluster-route-10,
`runs/2026-12-27-release.rst`), so the flow repeats exactly at its pinned
thread counts.

The lane is **signed off** (run lane-eco-14): its whole `signoff run` ends
in SIGNOFF PASS, 28 checks passed, and `signoff run --release` ends in
SIGNOFF PASS, 29 checks passed (with `record`); setup +16.9 ps at SS, hold
+8.4 ps at FF, every mode.

The top is **signed off** (run cluster-eco-13): its whole `signoff run`
ends in SIGNOFF PASS, 29 checks passed, among them `slack` in every mode and
corner (90 items, setup +65.1 ps, hold +1.8 ps), `clocks` (32 items),
`electrical`, `ir`, `drc`, `lvs`, `levels`, `equiv`, `gatesim`, `bench` and
`mutants`, and `signoff run --release` ends in SIGNOFF PASS, 30 checks
passed (with `record`). The clock edge of 61.3 ps at four `bus_rdata`
registers that failed the earlier attempt is gone: the ECO now moves the
stray sinks of a tree-builder leaf whose edge at SS exceeds 50 ps to the
nearest leaf of the same tree (the four registers now hang on a leaf 2.2 um
away), and the worst leaf edge after routing is 48.6 ps at SS.

The own checks of the final layouts (`make signoff`) pass but one: the
scan-input proof, the chain checks and the scan shift of all chains of both
levels (8,648 bits in the lane, 37,520 at the top), flat timing in every
mode at SS and FF (48 of 48 items; setup +45.8 ps at SS, worst hold +8.4 ps
in the scan modes at SS), the layout figures, the MBIST exit run (all 20
macros, done 5,273 cycles after the start, none failing), the 20 planted
faults (each raises only its own macro's flag) and the TAP sequences.
`make clock-insertion` fails on two items, both in `signoff/pending`: skew
within each lane, 82.6 ps at SS against 80 ps (74.5 ps at FF), and the SRAM
clock lead (DR-14), 18.5 to 24.4 ps in the lanes and 18.6 to 23.4 ps at the
top at SS, 15.1 to 28.3 ps and 12.6 to 22.9 ps at FF, against 20 to 30 ps,
after three attempts. Insertion from `clk` is 524.8 ps at SS (at most
595 ps) and skew across the hierarchy 98.7 ps (at most 100 ps).

After the release, the top's hold repair was changed at its causes
(commits 1cee4c5 and 94728a7, `runs/2026-12-28-top-hold.rst`): the top's
hold repair may use the HB delay cells, as the lane's does; its
global-route stage repairs hold to 10 ps, as its tree stage and its ECO do
(15 ps before, which took 1,535 buffers on scan hops); and its 35 clock
entry and trunk nets are routed at twice the minimum spacing, because the
new hold cells had doubled the coupling on those wires and pushed insertion
from `tck` to 599.6 ps and skew across the hierarchy to 103.4 ps in the
first rebuild (run cluster-eco-14). The top was rebuilt from the release
placement (run cluster-place-11) on the release lane, in a copy of the
release build folder, by the commands that `make` gives at that content
(not by `make signoff` from an empty folder). The lane is unchanged: its
global-route stage, run again with the edited script, wrote a database
byte-equal to the release's.

The rebuilt top (run cluster-eco-15) is **signed off**: its whole `signoff
run` ends in SIGNOFF PASS, 29 checks passed (setup +50.8 ps, hold +9.2 ps,
every mode and corner; IR VDD 1.55%, VSS 1.45%; 214.48 mW), and `signoff
run --release` (in the scratch folder's checkout, its own output folder)
ends in SIGNOFF PASS, 30 checks passed with `record` (16 of 16). It holds 1,415 hold cells against 4,632 in
the release top (1,295 against 3,030 in the tree stage's database); cell
area 3,315.5 um2 against 3,508.9 um2. Its own checks pass but the two
pending items of `make clock-insertion`: flat timing 48 of 48 (setup
+45.8 ps at SS, hold +9.2 ps at FF), chains and scan shift (37,520 bits),
layout figures, MBIST exit (5,273 cycles), the 20 planted faults and the
TAP runs; insertion from `clk` 498.9 ps at SS, from `tck` 545.1 ps, skew
across the hierarchy 93.5 ps. The hand-off views were not written again,
so the hand-off stays that of release 1.0.

A further attempt at the lanes' skew gives each of the lane's seven clock
gates a buffer of its own ahead of its clock pin in the tree stage
(`GATE_BALANCE`, commit 62905b4, `runs/2026-12-28-release-1.1.rst`). Its
first release attempt from an empty build folder failed in the lane's ECO:
the router stopped on a pin without an access point, and a second
`detailed_route` in the same session began from the stopped router's state
and left 3,277 violations, over which the last pass spread cells until
setup was -678.4 ps (run lane-eco-15, SIGNOFF FAIL). Commit 6869b1e
(`runs/2026-12-28-gate-rebuild.rst`) saves each ECO pass's database before
detailed routing and, on such a stop, routes it again in a new session with
that pin's net's wires destroyed; on the failed lane's database that
routed to no violation. A pass whose router leaves more than 100
violations now fails.

**Current state: both levels rebuilt at commit 6869b1e and signed off**
(runs lane-eco-16 and cluster-eco-16). A fresh clone of 6869b1e ran `make
-j2 -k signoff` to its end on a copy of the failed attempt's build folder:
the lane's stages up to detailed routing and the top's synthesis, whose
inputs are byte-equal at both commits, were kept from that attempt (built
from an empty folder at 62905b4), and the lane's ECO and every later stage
of both levels ran at 6869b1e. `make signoff` from an empty folder at
6869b1e was not run, so this state is not named a release; release 1.0
stays the last release. The lane's `signoff run` ends in SIGNOFF PASS, 28
checks passed (setup +15.4 ps at SS, hold +10.1 ps at FF), and the top's
`signoff run` ends in SIGNOFF PASS, 29 checks passed (setup +55.7 ps,
hold +9.0 ps, every mode and corner; IR VDD 1.55%, VSS 1.45%; 214.6 mW).
`signoff run --release` in the clone (each level with its own output folder,
against `runs/signoff.csv` of this rebuild) ends in SIGNOFF PASS on both
levels: the lane 29 checks passed with `record` (15 of 15 figures), the top
30 with `record` (16 of 16). The lane's skew now meets its limit: 65.6 ps at
SS and 61.9 ps at FF within each lane, flat (82.6 ps in release 1.0). The
lane
holds 3,198 hold buffers (3,346 in release 1.0), 1,789 of them after the
tree stage (1,883); the top 1,404 (1,415 in run cluster-eco-15). The own
checks of the final layouts pass but the pending SRAM lead in `make
clock-insertion`: flat timing 48 of 48 (setup +46.2 ps at SS, hold
+9.7 ps), chains and scan shift of both levels, layout figures (lane
utilization 52.4%, SLVT 4.1% of the lane's cells and 4.1% of the top's),
MBIST exit (5,273 cycles, all 20 macros passing), the 20 planted faults and
the TAP runs; insertion 499.3 ps from `clk` and 549.1 ps from `tck` at SS
(at most 595 ps), skew across the hierarchy 91.0 ps at SS (at most 100 ps).

Closed on the layouts of runs lane-eco-16 and cluster-eco-16, outside CI:
the `signoff run` of both levels and every own check of the final layouts
but the SRAM lead (below). Release 1.0 (runs lane-eco-14 and
cluster-eco-13) remains signed off as recorded above.

Open, each listed in `signoff/pending` with its figure: the SRAM clock
lead (DR-14), 17.5 to 36.5 ps in the lanes and 18.9 to 22.1 ps at the top
at SS against 20 to 30 ps, after three attempts; and the top's hold cells,
1,404, still above the few hundred aimed at: 577 into the SRAMs' `wd_in`,
whose 50 ps hold the plan's 20 to 30 ps lead does not cover, and 519 on the
input ports, whose 0 ps minimum delay is read against a reference register
with no common-path credit. The hand-off views were written by `make
handoff` from the release run (runs lane-eco-14 and cluster-eco-13), and
each level's four SDC files read alone in a plain timer session at SS, TT
and FF pass (24 sessions, `make check-handoff-sdc`; `doc/integration.rst`);
they were not written again from runs lane-eco-16 and cluster-eco-16.

The table below gives the targets against the measured results. Each figure
names the run it comes from; runs lane-eco-16 and cluster-eco-16 are the
rebuild at commit 6869b1e, runs lane-eco-14 and cluster-eco-13 the release
run at commit abc1797 (the lane's database is byte-equal to that of run
lane-eco-12), run cluster-eco-15 the top rebuilt at commit 94728a7 on the
release lane, and `runs/runs.csv` gives the commit of each run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass, 40 s together | lane and cluster, every run; cluster 21 to 26 s | `signoff run --only bench`, `runs/2026-12-27-benches.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 18 of 20 (run lane-eco-14); cluster 30 of 30 and 18 of 20, survivors 102 and 103 (run cluster-eco-13) | `signoff run` |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 100% and 99.8% | `signoff run --only coverage` |
| Lane die area | at most 22,500 um2 | 22,455 um2 (149.85 um square) | runs lane-eco-14 and lane-eco-16 |
| Cluster die area | at most 148,000 um2 | 147,300 um2 (429.57 x 342.90 um) | run cluster-eco-13 |
| Lane utilization, project definition | 54% (50 to 55%) | 52.4% final (run lane-eco-16); 52.5% (run lane-eco-14) | figures script |
| Lane hold buffers | | 3,198 final, 1,789 of them after the tree (run lane-eco-16); 3,346 and 1,883 (runs lane-eco-14 and lane-eco-12); 5,526 in run lane-eco-3 | `make hold-classes-qev_lane` |
| Top hold buffers | | 1,404 final, 1,326 of them in the tree stage's database, in all modes (run cluster-eco-16); 1,415 and 1,295 (run cluster-eco-15); 4,632 and 3,030 in the release top (run cluster-eco-13), 13,036 in run cluster-eco-7; the aim of a few hundred is not met | `make hold-classes-qev_cluster` |
| SLVT share | at most 28% | lane 4.1% (runs lane-eco-14 and lane-eco-16), top 3.5% (run cluster-eco-13), 4.0% (run cluster-eco-15), 4.1% (run cluster-eco-16) | figures script |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%, runs lane-eco-14 and lane-eco-16); cluster 4,621 to 4,626 (0.11%, runs cluster-eco-13 and cluster-eco-16) | chain check |
| Lane setup and hold slack, sign-off | 0 | setup +15.4 ps at SS, hold +10.1 ps at FF, every mode (run lane-eco-16); +16.9 and +8.4 ps (run lane-eco-14) | sign-off |
| Top setup and hold slack | 0 | sign-off: setup +55.7 ps, hold +9.0 ps (run cluster-eco-16); +65.1 and +1.8 ps (run cluster-eco-13); +50.8 and +9.2 ps (run cluster-eco-15), every mode and corner; flat: setup +46.2 ps at SS, hold +9.7 ps (run cluster-eco-16) | sign-off, `make flat-timing` |
| Clock edge, sign-off | 60 ps at a clock pin, 320 ps elsewhere | lane 45.1 ps at TT (run lane-eco-16), 41.3 ps (run lane-eco-14); top 43.3 ps at TT (run cluster-eco-16), 45.2 ps (run cluster-eco-13) | sign-off `clocks` |
| Static IR drop | 0.6% lane and 1.8% top of the 2.4% at workload power | lane VSS 0.55%, VDD 0.41% (run lane-eco-16), 0.53% (run lane-eco-14); top VDD 1.55%, VSS 1.45% (runs cluster-eco-13, cluster-eco-15 and cluster-eco-16) | sign-off `ir` |
| Clock insertion from the cluster pin | at most 595 ps | 499.3 ps from clk at SS, 366.8 ps at FF, 549.1 ps from tck in the scan modes at SS (run cluster-eco-16); 524.8, 389.2 and 572.2 ps (run cluster-eco-13) | `make clock-insertion` |
| Skew across the hierarchy | 100 ps | 91.0 ps at SS, 85.4 ps at FF (run cluster-eco-16); 98.7 and 94.5 ps (run cluster-eco-13) | `make clock-insertion` |
| Skew within a lane | 80 ps | 65.6 ps at SS, 61.9 ps at FF, flat, in each lane and mode (run cluster-eco-16, lanes of run lane-eco-16); 82.6 ps at SS in release 1.0 (run cluster-eco-13) | `make clock-insertion` |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | lanes 17.5 to 36.5 ps at SS and 18.3 to 37.2 ps at FF, top 18.9 to 22.1 ps and 12.6 to 22.9 ps (run cluster-eco-16); lanes 18.5 to 24.4 ps at SS in release 1.0 (run cluster-eco-13); flat (open, DR-14) | `make clock-insertion` |
| MBIST run length | at most 20,000 cycles | 5,273 on the final netlists, all 20 macros passing; each of 20 planted faults raises its own flag (runs cluster-eco-13, cluster-eco-15 and cluster-eco-16) | `make exit-mbist exit-mbist-fault` |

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
