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
lane-eco-23) with KLayout, M1 to M6
drawn: the four column-buffer macros upright in the corners (the kit's
64x256 SRAM has no layout, so they are drawn as outlines from its LEF), the
M5 and M6 power straps over the whole block, the dispatch and result pins on
the west and east edges and the clock pin at the middle of the south edge.

![Top](runs/img/qev_cluster_final.png)

The second picture is rendered the same way from the GDS of the top
(`qev_cluster`, run cluster-eco-25), M1
to M9 drawn: the four lanes in a 2 x 2 array, the staging and constant SRAMs
in the west strip, the result SRAM in the east strip, the AHB-Lite slave,
MBIST, TAP and clock entry in the south strip, and the M8 and M9 supply
straps over the whole die.

## Status

Release 1.3 is the layout of the RTL of commit bb34b0f: the lane of run
lane-eco-23 and the top of run cluster-eco-25, whose hand-off views `make
handoff` wrote at commit a34524f (lane views at 1658228), each with a clean
tree. `runs/runs.csv` gives the commit of every run, and
`runs/2026-12-30-fabric-release.rst` and `runs/2026-12-31-exit-runs.rst`
record the release. `signoff run --release` ends in **SIGNOFF PASS** on
the lane (29 checks) and on the top (30 checks, `record` among them), and
`make check-handoff-sdc` passes 24 of 24 sessions (both levels, four modes,
three corners). The project's own checks of these layouts pass, but for the
SRAM clock lead in the lanes at FF, so `make signoff` does not pass as a
whole and the design is released from these layouts but **not signed off**
until that item closes. `make clock-slew` measures nothing at either level,
because no SDC sets `set_max_transition -clock_path`; the clock edge is
judged by the sign-off's `clocks` check. No ECO script or patch is kept
outside the flow.

Open, each listed in `signoff/pending` with its figure:

- the SRAM clock lead (DR-14): `u_colbuf.u_ram1` leads its wrapper's
  registers by 30.8 ps at FF in each lane, 0.8 ps over the band;
- the top's hold cells, 1,494 against the few hundred aimed at, mostly into
  the SRAMs' `wd_in` and on input ports;
- the lane bench at `WORD_BITS` = 16, which the sign-off bench cannot run
  (a CI step stands in).

Also known: the tree stage can write databases that differ from the same
inputs with the same log, and the source was not found; the cluster bench's
12 runs took 42 s and 43 s in the two sign-off runs of cluster-eco-25, over
the 40 s that the command's bench rules ask for, which it notes and passes.
Four lane mutants and two cluster mutants survive (table below), each a
change that no test at the ports can see, with its reason in
`runs/2026-12-27-benches.rst`, Section 4 (the cluster's 101 and 102 are 102
and 103 there). Lane mutant 107, a stage-register enable of `lane_modadd`
stuck at 1, survives because its equivalence proof reached its frame limit
undecided; those registers are read only in the cycle after a load.

The table below gives the targets against the figures measured on the
released layouts, runs lane-eco-23 and cluster-eco-25, by `signoff run
--release` and by the project's own checks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per product, lane | at most 144 | 144 | lane bench `test=workload` |
| Cycles per point, cluster | at most 1,200 | 942 | cluster bench `test=workload` |
| Bench runs | all pass, under 40 s together | lane 12 runs pass in 18.5 s; cluster 12 runs pass in 42.6 s, over the 40 s | `signoff run`, `bench` |
| Mutants | 85% of all, 70% of control | lane 29 of 30 and 17 of 20, survivors 30, 92, 98 and 107; cluster 30 of 30 and 18 of 20, survivors 101 and 102 | `signoff run`, `mutants` |
| Line and branch coverage | 90% | lane 100% and 100%, cluster 100% and 99.8% | `signoff run`, `coverage` |
| Lane die area | at most 22,500 um2 | 22,455 um2 (149.85 um square) | `signoff run`, `goals` |
| Cluster die area | at most 148,000 um2 | 147,300 um2 (429.57 x 342.90 um) | `signoff run`, `goals` |
| Lane utilization, project definition | 54% (50 to 55%) | 52.4% | `make figures-qev_lane` |
| Lane hold buffers | | 3,187, 1,789 of them in the tree stage | stage logs |
| Top hold cells | a few hundred | 1,494, 1,371 of them after the tree stage; not met | `make hold-classes-qev_cluster` |
| SLVT share of cells | at most 28% | lane 4.1%, top 4.2% | `make figures-qev_lane figures-qev_cluster` |
| Scan chains | 8 a level, within 5% | lane 1,016 and 1,017 (0.10%), cluster 4,621 to 4,626 (0.11%); lockups at 8 lane and 40 top boundary crossings and 2 clock-tree changes | `make check-chains-qev_lane check-chains-qev_cluster` |
| Scan shift, every chain | passes | lane 8,648 bits, cluster 37,520 bits | `make scan-shift-qev_lane scan-shift-qev_cluster` |
| Lane setup and hold slack | 0 | setup +15.4 ps at SS, hold +9.7 ps at FF, every mode | `signoff run`, `slack` |
| Top setup and hold slack | 0 | setup +23.1 ps, hold +9.3 ps, every mode and corner; flat across the hierarchy: setup +23.1 ps at SS, hold +8.2 ps (scan_capture at SS) and +8.9 ps at FF | `signoff run`, `slack`; `make flat-timing` |
| Clock edge at a clock pin | 60 ps | lane 46.2 ps at TT, top 27.6 ps at TT | `signoff run`, `clocks` |
| Static IR drop | lane 0.6% and top 1.8% of the 2.4% at workload power | lane VSS 0.55%, VDD 0.41%; top VDD 1.55%, VSS 1.45% | `signoff run`, `ir` |
| Power at the workload, TT | | lane 46.0 mW, cluster 214.6 mW | `signoff run`, `power` |
| Clock insertion from the cluster pin | at most 595 ps | 495.8 ps from `clk` at SS, 364.9 ps at FF; 542.0 ps from `tck` in the scan modes at SS | `make clock-insertion` |
| Skew across the hierarchy | 100 ps | 80.8 ps at SS, 78.8 ps at FF | `make clock-insertion` |
| Skew within a lane | 80 ps | 67.6 ps at SS, 64.1 ps at FF, in each lane and mode | `make clock-insertion` |
| SRAM clock lead over its wrapper's registers | 20 to 30 ps | top 26.8 to 28.8 ps at SS, 20.3 to 27.4 ps at FF; lanes 20.6 to 29.4 ps at SS, 20.2 to 30.8 ps at FF, `u_colbuf.u_ram1` 0.8 ps over (open, DR-14) | `make clock-insertion` |
| MBIST run length | at most 20,000 cycles | done 5,273 cycles after the start, all 20 macros passing; each of 20 planted faults raises its own flag alone | `make exit-mbist exit-mbist-fault` |
| TAP sequences | pass | IDCODE 0x1051E001, BYPASS and SCAN_MODE select and readback pass | `make exit-tap` |

The exit runs replay the hand-off TAP sequences on the final netlists of
both levels, those that the flow writes and the hand-off netlists alike.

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
