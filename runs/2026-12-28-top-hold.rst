=====================================================================
Top hold buffers at their causes: runs cluster-cts-13 to cluster-eco-15
=====================================================================

This record covers the top's hold buffers, class by class, on the release
top (run cluster-eco-13, 4,632 cells named ``hold<N>``), the two changes of
commit 1cee4c5 that remove most of them, two changes tried and not kept,
the rebuild of the top from its placement with that commit and its
sign-off, the clock-wire change of commit 94728a7 that the rebuild called
for, and the second rebuild with its sign-off. The lane is not changed: its hold repair already used the HB
delay cells, and its global-route stage, run again with the edited script
on the release lane's tree-stage database (six threads), wrote a database
byte-equal to run lane-grt-8.

1. Causes, read on the release top
==================================

``make hold-classes-qev_cluster`` on the databases of the release run, and
the resizer's logs of each stage:

=================================  =======  ==========================================
Stage (release run)                Added    What the repair met
=================================  =======  ==========================================
tree stage, functional             2,481    906 endpoints, worst -109.2 ps
tree stage, scan capture and shift   549    fabric and TAP strings, port inputs
global routing, 15 ps margin       1,535    1,583 endpoints under 15 ps; worst -3.2 ps,
                                            total -10.9 ps before the repair
ECO (first and test-mode passes)      67    single BUFx2 at 67 endpoints (33 on
                                            ``bus_rdata``, 11 on AHB inputs)
=================================  =======  ==========================================

- Input port to register data (1,656, of which ``col_data`` 1,630, into the
  256 ``stage_write_data`` registers). The port budgets count the minimum
  input delay, 0 ps, from a reference register near the clock's mean
  arrival. The timer takes that register's early clock arrival and the port
  register's late one, and removes no common-path pessimism between an
  input delay's reference pin and the capturing clock: on the final layout
  at FF (flat, functional constraints) ``col_data[5]`` counts from
  ``u_dispatch.remaining[6]/CLK`` at 312.2 ps while ``stage_write_data[5]``
  is clocked at 331.1 ps late, the two paths share the trunk to
  ``clkbuf_1_0_0_clock_tap_west_south_out`` (257.5 ps early, 295.7 ps
  late), and the report shows 0.0 ps of clock reconvergence pessimism. At
  the tree stage, before the repair, ``col_data[200]`` read -55.9 ps at FF
  and ``col_data[5]`` -17.2 ps. BUFx2, the only buffer that the top's repair
  could use, gives about 11 ps at FF, so each such bit took five to eight.
  The repair also overshot: right after it, ``col_data[5]``,
  ``col_data[77]`` and ``col_data[200]`` read +35.5, +35.3 and +32.2 ps at
  FF against its 10 ps margin.
- Register to SRAM ``wd_in`` (871, and 214 that also reach a scan input):
  the macros' Liberty holds ``wd_in`` for 50 ps after the clock. The clock
  lead of 20 to 30 ps and the wrapper register's clock-to-output (about
  33 ps at FF) leave 20 to 30 ps a bit to add.
- Register to scan input (1,403): the global-route stage repaired to 15 ps
  while the tree stage and the ECO repair to 10 ps. The scan hops that the
  tree stage had left between 10 and 15 ps, with no real miss, took a
  buffer each.
- Register to register data (423) and the rest (65).

2. Changes (commit 1cee4c5)
===========================

- The top's hold repair may use the HB delay cells, HB1xp67 to HB4xp67 in
  RVT, as the lane's has since run lane-eco-1 (``HOLD_CELLS_qev_cluster``;
  the platform bars every ``xp`` cell, and ``repair_hold`` in
  ``flow/settings.tcl`` frees them for hold repair alone). One HB4xp67
  gives 75.5 ps at SS where a BUFx2 gives about 25 ps.
- The global-route stage's hold margin is a level setting
  (``GRT_HOLD_MARGIN_PS``, 15 ps unless a level names one); the top repairs
  to 10 ps there, as its tree stage and its ECO do. The ECO, on the
  extracted parasitics, repairs what routing then takes below 10 ps.

Tried in the scratch folder and not kept:

- Port-register branches aimed 25 ps ahead of the tree's mean instead of
  8 ps (``EARLY_OFFSET_PS``): the branches' means moved to 512.6 to
  549.3 ps against 553.5 ps at SS, and the tree stage's database held 1,322
  hold cells against 1,295 without it: input port to register 473 instead
  of 536, but register to register 216 instead of 148, since the port
  registers then launch earlier into the next stage.
- A pass that removes the hold buffers a repair put beyond its margin,
  timed at SS and FF on each candidate: on the tree stage's functional
  database with the HB cells it removed 66 of 1,106, and the repair that
  followed put 15 back. With the delay cells the overshoot is mostly gone,
  so the pass was not kept.

3. The rebuild
==============

The top was rebuilt from the placement of the release run (run
cluster-place-11, views of run lane-eco-14) in a scratch folder that is a
copy of the release run's build folder, by the commands that ``make``
gives at commit 1cee4c5, ten threads: the tree stage with its test-mode
hold pass, global and detailed routing, the ECO's three passes, the final
database and the GDS. Nothing else of the build folder was rebuilt; the
lane is the release lane.

================  ==========================================================================
Run               Result
================  ==========================================================================
cluster-cts-13    1,106 hold cells in the functional repair, 189 in scan capture (fabric and
                  TAP strings of 24 and 18 delay buffers, as before); setup +11.7 ps at SS,
                  hold -2.0 ps at FF after the last detailed placement (+9.5 ps in run
                  cluster-cts-12), scan modes +13.7 ps at SS and +10.0 ps at FF
cluster-grt-12    23 hold cells at 10 ps (1,535 at 15 ps); setup +1.8 ps at SS, hold +9.7 ps
                  at FF
cluster-route-12  0 violations; setup +64.3 ps at SS, hold -1.8 ps at FF (+1.9 ps in run
                  cluster-route-11)
cluster-eco-14    the stray leaf moved as in the release run (64.8 ps at SS before); first pass
                  45 hold cells, 639 nets routed again, setup +64.4 ps, hold +7.7 ps at FF
                  after routing; test-mode pass 15 hold cells (hold -15.2 ps at FF before),
                  241 nets routed again; last pass nothing to repair; worst leaf edge 48.0 ps
================  ==========================================================================

The resizer's counts and the cells named ``hold<N>`` agree in this run (45
and 15 in the ECO, 60 new cells); the release run's difference (7 and 1
reported, 67 new cells) was not traced further.

Hold cells by class (``make hold-classes-qev_cluster``, structural):

==========================================  =================  =================
Class                                       cluster-eco-13     cluster-eco-14
==========================================  =================  =================
Input port to register data                 1,656              543
Register to SRAM ``wd_in``                  871                497
Register to register data                   423                152
Register to scan input                      1,403              142
Register to SRAM ``wd_in`` and scan input   214                18
The rest                                    65                 26
All                                         4,632              1,378
In the tree stage's database                3,030              1,295
==========================================  =================  =================

``signoff run signoff/qev_cluster.toml -j 12 --record`` in the scratch
folder (the lane's sign-off of the release run beside it) ended in SIGNOFF
PASS, 29 checks passed: setup +64.9 ps, hold +9.9 ps (+1.8 ps in run
cluster-eco-13), every mode and corner; cell area 3,311.9 um2 (3,508.9);
power 214.52 mW (214.72); IR drop VDD 1.55% and VSS 1.45%; clock slew
44.6 ps; wire length 335,826 um (338,417).

The project's own checks of the final layouts (``make -k own-checks`` in
the scratch folder, after ``make -t`` had marked the stages built) pass but
one: flat timing 48 of 48 (setup +45.8 ps at SS, hold +9.4 ps at FF), the
chain checks and the scan shift of every chain (37,520 bits at the top),
the layout figures (top SLVT 4.0% of 22,662 cells), the MBIST exit run, the
20 planted faults and the TAP runs. ``make clock-insertion`` fails on the
two pending items (lane skew, SRAM lead) and on two that passed in the
release run: skew across the hierarchy 103.4 ps at SS (98.7 ps; at most
100 ps) and insertion from ``tck`` in the scan modes 599.6 ps at SS
(572.2 ps; at most 595 ps); insertion from ``clk`` is 536.5 ps (524.8 ps).

4. The clock entry's wires (commit 94728a7)
===========================================

The two new misses came from the wires of the clock entry and trunk, not
from the tree: the cells of the entry and trunk stand where they stood, and
the flow's extraction of each database reads about the same ground
capacitance on their nets but about twice the coupling capacitance:

==========================  =====================  =====================
Net (coupling, total)       cluster-eco-13         cluster-eco-14
==========================  =====================  =====================
``test_clock_entry_1_out``  3.4 fF, 7.5 fF         15.5 fF, 17.7 fF
``clock_entry_1_out``       3.4 fF, 7.6 fF         7.9 fF, 11.9 fF
``clock_trunk_entry_out``   9.7 fF, 31.5 fF        17.5 fF, 37.5 fF
==========================  =====================  =====================

On the clock path to ``u_lane0/clk`` at SS the multiplexer after
``clock_entry_1`` took 6.4 ps more and the lanes' clock pins arrived 7.6 to
11.7 ps later; the tck path, with four times the coupling on its entry net,
27 ps later. Which signal wires run beside a trunk wire is left to the
router, and the new hold cells moved them. The top's flow now routes its
35 trunk nets (the ``clk`` and ``tck`` port wires, the entry repeaters'
outputs, the multiplexers' outputs, the trunk and the feeds to the region
taps) under a non-default rule of twice the minimum spacing on M4 to M7
(``flow/qev_cluster/clock_trunk.tcl``, ``create_ndr`` and ``assign_ndr``),
so that no signal wire runs on the next track.

The top was rebuilt once more from run cluster-place-11 in a second copy
of the release build folder, by the commands of ``make`` at the content of
commit 94728a7, ten threads:

================  ==========================================================================
Run               Result
================  ==========================================================================
cluster-cts-14    as cluster-cts-13 (1,106 and 189 hold cells, setup +11.7 ps, hold -2.0 ps
                  at FF), the trunk nets now under the rule
cluster-grt-13    28 hold cells; no overflow; setup -17.7 ps at SS on the router's estimate,
                  hold +9.7 ps at FF
cluster-route-13  7,489 violations after the first iteration, 0 at the end; setup -1.0 ps at
                  SS on a ``u_collect`` path through a long wire, hold +3.4 ps at FF
cluster-eco-15    first pass repaired setup to +41.5 ps and hold at 67 endpoints (17
                  insertion points), 666 nets routed again, then setup +47.7 ps, hold +7.6 ps
                  at FF; test-mode pass 32 endpoints (4 insertion points), 262 nets; last
                  pass nothing to repair (setup +50.8 ps at SS, hold +9.2 ps at FF); worst
                  leaf edge 44.3 ps at SS
================  ==========================================================================

The resizer's summary line counts insertion points, and a point may take
a string of cells: the ECO's database holds 92 more cells named
``hold<N>`` than the routed one (60 in run cluster-eco-14 for as many
points), 1,415 in all: input port to register data 553, register to SRAM
``wd_in`` 519, register to register data 154, register to scan input 143,
register to SRAM ``wd_in`` and scan input 18, the rest 28.

``signoff run signoff/qev_cluster.toml -j 12 --record`` in the second
scratch folder ended in SIGNOFF PASS, 29 checks passed: setup +50.8 ps,
hold +9.2 ps, every mode and corner (``port_skew`` of the port registers
31.8 ps at SS against 58.8 ps); cell area 3,315.5 um2; power 214.48 mW; IR
drop VDD 1.55% and VSS 1.45%; clock slew 40.6 ps; mutants 30 of 30 and 18
of 20; wire length 335,801 um. ``signoff run signoff/qev_cluster.toml -j 12
--release`` then, with its own output folder, ended in SIGNOFF PASS, 30
checks passed, ``record`` among them (16 of 16 figures of that recorded
run).

The project's own checks of the final layouts there (``make -k
own-checks``, after ``make -t``) pass but the two pending items of ``make
clock-insertion``:

- flat timing 48 of 48: setup +45.8 ps at SS, hold +9.2 ps at FF in every
  mode;
- chain checks (cluster chains of 4,621 to 4,626 flops, 40 boundary
  crossings and 3 clock-tree changes each with a lockup latch) and the scan
  shift of every chain (37,520 bits);
- layout figures: top SLVT 4.0% of 22,698 cells, channels 10.85 and
  11.43 um, M1 to M7;
- MBIST exit run (done 5,273 cycles after the start), the 20 planted
  faults, the TAP runs;
- insertion from ``clk`` 498.9 ps at SS and 367.4 ps at FF, from ``tck``
  545.1 ps at SS; skew across the hierarchy 93.5 ps at SS and 84.0 ps at FF;
  the lane clock pins within 10.8 ps of each other (15.8 ps in run
  cluster-eco-13); lane skew 82.6 ps at SS (open, unchanged lane); SRAM lead
  at the top 19.0 to 21.7 ps at SS and 12.8 to 22.3 ps at FF (open).

=====================================  ==============  ==============  ==============
Figure                                 cluster-eco-13  cluster-eco-14  cluster-eco-15
=====================================  ==============  ==============  ==============
Hold cells, final                      4,632           1,378           1,415
Hold cells after the tree stage        3,030           1,295           1,295
Setup slack, sign-off                  +65.1 ps        +64.9 ps        +50.8 ps
Hold slack, sign-off                   +1.8 ps         +9.9 ps         +9.2 ps
Cell area, sign-off                    3,508.9 um2     3,311.9 um2     3,315.5 um2
Power, sign-off                        214.72 mW       214.52 mW       214.48 mW
Insertion from ``clk`` at SS           524.8 ps        536.5 ps        498.9 ps
Insertion from ``tck`` at SS           572.2 ps        599.6 ps        545.1 ps
Skew across the hierarchy at SS        98.7 ps         103.4 ps        93.5 ps
=====================================  ==============  ==============  ==============

5. Not done, or left open
=========================

- The aim of a few hundred hold cells at the top is not met: 1,415 remain.
  Two classes stand on causes that these changes leave: the input ports'
  0 ps minimum delay read against a reference register with no common-path
  credit (553), and the SRAMs' 50 ps hold on ``wd_in`` behind a lead that
  the plan holds to 20 to 30 ps (537 with those that also reach a scan
  input). Clocking the port registers 40 to 50 ps ahead of the mean would
  remove most of the first (sign-off allows port registers 58.8 ps from the
  mean), but the branch search reaches about 25 ps from the tree's nets,
  and the tried offset moved the buffers into the next stage.
- The rebuilds are not release runs: the top was rebuilt in copies of the
  release build folder by the commands of ``make``, not by ``make
  signoff`` from an empty folder, and the lane was not run again beyond its
  global-route stage. The hand-off views were not written again; the
  hand-off stays that of release 1.0 (run cluster-eco-13).
- The flow's setup on the routed top fell from +64.3 ps (run
  cluster-route-12) to -1.0 ps (run cluster-route-13) on a ``u_collect``
  path through a long wire, which the ECO repaired to +50.8 ps at
  sign-off; the cause of the longer wire was not read.
- The lane keeps its 15 ps global-route margin and its 3,346 hold cells;
  the lane's trunk nets were not given the spacing rule.
