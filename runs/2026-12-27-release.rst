=====================================================================
Release 1.0: both levels from a clean checkout, runs lane-place-7 to cluster-eco-11
=====================================================================

This record covers the causes fixed after run cluster-eco-9, their trials in
a scratch folder, and the release run: ``make -j2 -k signoff`` in a fresh
clone with an empty build folder, then ``signoff run --release`` on each
level.

1. Causes fixed
===============

SRAM lead on the root net (commit d5c623c, ``flow/clock_taps.tcl``). The
tree stage chose each SRAM lead buffer's input among every net above the
nearest leaf, the tree's root included, and at the top of run cluster-cts-9
it hung the lead of ``u_stage.u_ram_lo`` on ``core_clk``. Its long wire on
the root net gave that buffer's input the 0.603 ns edge that sign-off's
``electrical`` check failed, and it slowed the whole core tree after the
trunk had been balanced: in the trial below, with the lead taken from a
``clknet_*`` net instead, the clock of the core reset synchronizer arrives
at 550.0 ps at SS after the tree stage, against 650.3 ps in run
cluster-cts-9, from the same balance of the trunk's branches (every line
of the balance report is equal). A lead may now be fed only from nets that
the tree builder drove (``clkbuf_*`` cells), as the port-register branches
already were.

VDD bump column (commit d5c623c, ``scripts/bump_sources.py``). The VDD
bumps stood on the VDD strap 5 um east of the VSS bumps, which put their
column 13.2 um from the centres of ``u_lane0`` and ``u_lane2`` and 2.5 um
from the others; sign-off of run cluster-eco-9 read VDD 1.91% at
``u_lane2``, 1.67% at ``u_lane0``, 1.33% at ``u_lane3`` and 1.10% at
``u_lane1``. The VDD column is now chosen as the VSS column is, among the
VDD straps, nearest every lane centre (38.58 um plus multiples of 50 um,
within 7.5 um of every centre), still 25 um north of the VSS row and now
5 um west of its column, so the pads of the two rails stay 25.5 um apart.

ECO hold after rerouting (commit 91bea42, ``flow/eco.tcl`` and
``flow/route.mk``). The ECO's first pass repairs on the parasitics it has
and then routes the touched nets again; in the release run's first attempt
(run lane-eco-11 below) the lane's hold at FF fell from +10.0 ps after
repair to -0.7 ps after routing 1,318 nets, on a shift hop into
``dsp_out_data_reg[71]``. The last pass (``ECO_PASS = check``), which only
the top ran, now runs at every level and also repairs hold where it is
below 5 ps at SS or FF on the extracted parasitics.

The top's sign-off in ``make signoff`` runs on 12 cores
(``SIGNOFF_JOBS_TOP``, commit 3f63cfb), since no stage runs beside it.

2. Trials in a scratch folder
=============================

The tree stages of both levels ran at commit d5c623c in a scratch folder on
the placed databases of runs lane-place-6 and cluster-place-9, by the
commands that ``make`` gives for them.

- Lane (run lane-cts-8): the SRAM leads take the same nets and sizes as in
  run lane-cts-7, and the stage's report is identical to that run's.
- Top (runs cluster-cts-10 to cluster-eco-10, on the lane views of run
  lane-eco-10): ``u_stage.u_ram_lo`` takes
  ``clknet_1_1_0_clock_tap_west_south_out`` (19.2 ps ahead on placement
  parasitics); 2,774 hold buffers in the tree stage's functional repair
  against 3,121 in run cluster-cts-9; setup +21.0 ps at SS and hold +9.5 ps
  at FF after the tree, -19.9 ps and +14.5 ps after global routing (1,616
  hold buffers), +31.5 ps and -4.8 ps after detailed routing, and +31.1 ps
  and +8.1 ps after the ECO, whose leads read 19.9 to 24.9 ps ahead of
  their registers' means of 471.8 to 507.9 ps on the extraction.
- IR drop with the new bump pattern, on the layout of run cluster-eco-9
  (``signoff run signoff/qev_cluster.toml --only ir``, its own output
  folder): VDD 1.55% (``u_lane3`` 1.55%, ``u_lane2`` 1.41%, ``u_lane1``
  1.31%, ``u_lane0`` 1.18%) and VSS 1.44%, both within 1.8%.

3. The release run
==================

A fresh clone of commit 3f63cfb with an empty build folder ran ``make -j2
-k signoff``. Its lane reproduced runs lane-place-6 to lane-grt-6 (equal
netlist and equal reports), but its detailed routing differed from run
lane-route-6: the database lists the branch buffers ``clock_early_2`` and
``clock_early_3`` in another order since the branch fix of commit df013f0,
which the earlier lane had not been built with. Its ECO (run lane-eco-11)
left hold at -0.7 ps at FF after routing, and the run was stopped during
the lane's sign-off, before any check had failed.

The clone was then brought to commit 91bea42, which changes only
``flow/eco.tcl``, ``flow/route.mk`` and comments, and ``make -j2 -k
signoff`` was started again on the same build folder. Since stages rebuild
on the content of their inputs, the lane's stages up to detailed routing,
whose inputs are equal at both commits, were kept, and the lane's ECO and
every later stage of both levels ran again. The ECO's first pass repeated
run lane-eco-11 to the figure (hold -0.7 ps at FF after routing), so the
flow repeats a stage exactly on equal inputs at its pinned thread count.
No single ``make signoff`` from an empty build folder has run at commit
91bea42 itself; the stages it would run before the ECO are those of commit
3f63cfb, with equal inputs.

===================  ==========================================================================
Run                  Result
===================  ==========================================================================
lane-place-7         equal to run lane-place-6 (commit 3f63cfb)
lane-cts-9           report equal to run lane-cts-7: 1,883 hold buffers, setup +14.6 ps, hold
                     +8.8 ps
lane-grt-7           report equal to run lane-grt-6: 1,365 hold buffers, setup -1.0 ps, hold
                     +14.6 ps
lane-route-7         21,739 violations after the first iteration, 0 at the end; setup +13.8 ps,
                     hold +3.0 ps at FF
lane-eco-11          first pass: 76 hold buffers, branches split and sized as in run lane-eco-10;
                     after routing setup +15.9 ps, hold -0.7 ps at FF; not kept
lane-eco-12          commit 91bea42: first pass as lane-eco-11; last pass 22 hold buffers, 349
                     nets routed again; setup +15.5 ps, hold +8.4 ps at FF; router clean
===================  ==========================================================================

The lane's SRAM lead buffers took BUFx5 L (``u_ram0``, 28.3 ps), BUFx4 L
(``u_ram1``, 27.0 ps), BUFx4 L (``u_ram2``, 21.4 ps) and BUFx5 SL
(``u_ram3``, 25.1 ps) on the ECO's extraction. Its layout figures:
utilization 52.5% (7,806.9 um2 of cells), SLVT 4.1% of cells and 6.3% of
their area, M1 to M6. It has 3,346 hold buffers, 1,883 of them after the
tree (``make hold-classes-qev_lane``): register to scan input 1,542, input
port to register data 881, register to register data 500, register to SRAM
data or address 310, the rest 113.

Sign-off of run lane-eco-12 (in ``make signoff``, ``--record``) ended in
SIGNOFF PASS, 28 checks passed: setup +16.9 ps at SS and hold +8.4 ps at
FF, cell area 7,745.5 um2, power 45.96 mW.

4. Top, runs cluster-place-10 to cluster-eco-11
===============================================

The top was built at commit 91bea42 on the views of run lane-eco-12 (lane
latency 218.3 ps at SS), as listed in the table below.

===================  ==========================================================================
Run                  Result
===================  ==========================================================================
cluster-place-10     floorplan and placement as in run cluster-place-9 (die 429.57 x 342.90 um)
cluster-cts-11       trunk branches balanced to 549.6 ps; SRAM leads 24.7 (``u_collect``), 25.0
                     (``u_const``), 20.1 (``u_stage.u_ram_hi``) and 19.7 ps
                     (``u_stage.u_ram_lo``) on placement parasitics, every one fed from a
                     ``clknet_*`` net; 2,481 hold buffers in the flow's constraints, then fabric
                     and TAP strings of 24 and 18 buffers to the core tree's 614.6 ps in scan
                     capture and 549 hold buffers in the test modes; setup +11.6 ps, hold
                     +9.5 ps
cluster-grt-10       1,535 more hold buffers at its 15 ps margin; setup +2.3 ps, hold +13.7 ps
cluster-route-10     7,285 violations after the first iteration, 0 at the end; setup +64.0 ps,
                     hold +1.9 ps at FF
cluster-eco-11       first pass: 7 hold buffers, leads sized to 21.1 to 27.5 ps on the
                     extraction, setup +63.9 ps and hold +8.7 ps after routing; test-mode pass:
                     1 hold buffer, capture hold +4.1 ps at SS after routing; last pass:
                     nothing to repair
===================  ==========================================================================

The top has 4,628 hold buffers, 3,030 of them after the tree
(``make hold-classes-qev_cluster``), against 5,539 and 3,543 in run
cluster-eco-9; by class: input port to register data 1,656, register to
scan input 1,402, register to SRAM ``wd_in`` 871 (1,418 in run
cluster-eco-9) and 214 more that also reach a scan input, register to
register data 420 and the rest 65. The staging SRAMs' inputs took fewer since their lead no longer
hangs on the root. The specification's aim of a few hundred is not met:
the input ports count from 0 ps against registers clocked after the
reference in the test modes, and the global-route stage's 15 ps margin
adds about 1,500 shift-hop buffers.

Sign-off of run cluster-eco-11 (``make signoff``, 12 cores, ``--record``)
ended in SIGNOFF FAIL with 28 checks passed, among them ``slack`` (90 of 90
items; setup +64.1 ps, hold +1.5 ps), ``electrical``, ``ir``, ``drc``,
``lvs``, ``levels``, ``routing``, ``equiv``, ``gatesim``, ``bench``,
``coverage`` and ``mutants`` (survivors 102 and 103, both control mutants
in ``lane_mont``), and one failed: ``clocks``, whose edge at TT reaches
61.272 ps at ``bus_rdata[16]/CLK`` against 60 ps, on 4 of 4,553 clock pins,
in every mode. The leaf buffer ``clkbuf_leaf_14_clock_tap_south_out``
(BUFx16f, at x 165.4 um) drives 16 ``u_collect.filled`` registers at x 180
to 193 um and the four ``bus_rdata`` registers 16, 19, 20 and 28 at x 78
to 80 um, 100 um away. The tree builder formed that leaf; the ECO splits
branches that spread over 60 um, but only the port-register branches that
the flow builds itself. Extending the split to the tree builder's leaves
changes ``flow/eco.tcl``, and so the lane's ECO and every later stage of
both levels; it was not done in this run. A split by spread alone would
also take lane nets that pass: a read of the final databases (every net
driven by a ``clkbuf_*`` cell, sinks' pin positions) finds ten such nets
over 60 um in the lane, among them ``clknet_4_1_0_clk_regs`` with 19 sinks
over 103 um, whose edge passes, and six at the top. The split should be
judged on the clock edge at the sinks instead; the ECO times SS and FF
only, and the edge fails at TT, so the rule needs a bound at one of those
corners that stands for 60 ps at TT.

The project's own checks of the final layouts (in ``make signoff``):

- flat timing, 48 of 48 items: setup +45.8 ps at SS in the functional mode,
  worst hold +7.8 ps in the scan modes at SS;
- chain checks (cluster chains of 4,621 to 4,626 flops, 0.11%, 40 boundary
  crossings and 3 clock-tree changes each with a lockup latch) and the scan
  shift of every chain (8,648 bits in the lane, 37,520 at the top);
- layout figures: top SLVT 3.5% of cells, channels 10.85 and 11.43 um, M1
  to M7; lane utilization 52.5%, SLVT 4.1%;
- MBIST exit run (done 5,273 cycles after the start, no macro failing), the
  20 planted faults (each raises only its own macro's flag) and the TAP runs
  (IDCODE 0x1051E001, BYPASS, scan mode), each from the first tck edge after
  ``trst_n`` rises;
- ``make clock-insertion`` fails on two items: insertion from ``clk`` is
  524.9 ps at SS (599.1 ps in run cluster-eco-9; limit 595 ps) and 572.2 ps
  from ``tck`` in the scan modes, skew across the hierarchy 98.7 ps at SS
  (112.8 ps; limit 100 ps), but skew within each lane is 82.6 ps at SS
  (74.5 ps at FF) against 80 ps, and the SRAM leads are 18.5 to 24.4 ps in
  the lanes and 18.6 to 23.5 ps at the top at SS, 15.1 to 28.3 ps and 12.6
  to 22.9 ps at FF, against 20 to 30 ps.

The insertion fell by 74 ps because the lead buffer on ``core_clk`` had
slowed every register below the root after the trunk was balanced (Section
1). The SRAM lead is sized in the ECO to 25 ps at SS on its own extraction,
which reads 3 to 4 ps more than the flat reading, and the lead at FF is
shorter than at SS; with three attempts made (the tree stage on placement
parasitics, a post-route choice of taps, a buffer of its own sized on the
routed parasitics) it stays in ``signoff/pending`` with these figures.

5. Release runs
===============

``signoff run signoff/qev_lane.toml -j 6 --release`` in the clone, after
the recorded run, ended in SIGNOFF PASS with 29 checks passed, ``record``
among them (15 of 15 figures within 2% of the record).

``signoff run signoff/qev_cluster.toml -j 14 --release`` in the clone, on
the lane's release result, ended in SIGNOFF FAIL with 29 checks passed,
``record`` among them (16 of 16 figures within 2%), and ``clocks`` failed
on the same four pins (61.272 ps at TT). Both release runs read the commit
91bea42 with ``runs/signoff.csv`` as the recorded runs of ``make signoff``
had written it.

The hand-off views were then written from the release run's databases in
the clone (``make handoff``; the manifests name runs lane-eco-12 and
cluster-eco-11 at commit 91bea42, with ``runs/runs.csv`` and
``runs/signoff.csv`` changed in the tree), and the 24 hand-off SDC
sessions pass (``make check-handoff-sdc``).

6. Not run, or left open
========================

- The top is not signed off: its sign-off and its release run fail
  ``clocks`` on four clock pins (61.3 ps against 60 ps at TT), listed in
  ``signoff/pending``, so release 1.0 is not signed off at the top. The
  fix named in Section 4 (the ECO's split extended to the tree builder's
  leaves) rebuilds both levels from the lane's ECO and was not run.
- No single ``make signoff`` from an empty build folder ran at commit
  91bea42; the run began at 3f63cfb and continued at 91bea42 on the same
  folder (Section 3).
- ``make clock-insertion`` fails on skew within the lanes (82.6 ps) and the
  SRAM lead (DR-14); both are in ``signoff/pending``.
- Hold buffers stay far above the aim of a few hundred at the top (4,628):
  0 ps minimum input delays against 10 ps of uncertainty, and the global
  route stage's 15 ps margin on the shift hops.
