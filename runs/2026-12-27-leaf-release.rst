========================================================================
Release 1.0 at commit abc1797: the stray clock leaf moved, one clean run
========================================================================

This record covers the fix of the top's last sign-off failure (the clock
edge at four ``bus_rdata`` registers, run cluster-eco-11), its trial on the
routed top of the earlier release run, and the release run: ``make -j2 -k
signoff`` in a fresh clone of commit abc1797 with an empty build folder, to
its end without a stop, then ``signoff run --release`` on each level.

1. Cause and fix
================

Sign-off of run cluster-eco-11 read a 61.272 ps clock edge at TT at
``bus_rdata[16]/CLK`` against the 60 ps that ``clocks`` allows at a
clock pin, on four of 4,553 clock pins. The tree builder had formed the leaf
``clkbuf_leaf_14_clock_tap_south_out`` (BUFx16f) from 16 ``u_collect.filled``
registers at x 180 to 193 um and the four ``bus_rdata`` registers 16, 19, 20
and 28 at x 79 to 81 um, and placed its buffer at their centre (x 165.4 um),
85 um from the four. The leaf was already so in the tree stage's database
(run cluster-cts-11), although the tree builder was given a cluster
diameter of 50 um. A leaf of the same tree, ``clkbuf_leaf_0``, stands 2.2 um
from those four registers.

The same extraction read the edge at all three corners, one corner a session
(the final database of run cluster-eco-11 and its parasitics, the flow's
constraints): the leaf's worst edge was 65.0 ps at SS, 61.3 ps at TT and
60.2 ps at FF; the next leaf at the top read 48.6 ps at SS (45.2 ps at TT),
and no leaf of the tree builder in the lane more than 30.9 ps at SS. The
lane's SRAM lead buffers (low threshold, one sink each) read up to 64.6 ps
at SS and 43.2 ps at TT, so a bound at SS holds only for the tree builder's
leaves, whose buffers are of the super-low flavour.

The ECO's first pass (``flow/eco.tcl``, ``rehome_stray_sinks``) now reads
the worst clock edge over SS and FF of every leaf that the tree builder
drove (a ``clkbuf_*`` cell that drives no buffer). A leaf above
``ECO_LEAF_EDGE_PS`` (50 ps at SS, which stands for about 47 ps at TT on a
wire-dominated leaf) has its sinks cut at the widest gap, as the
port-register branches are, until every part spreads over at most 60 um.
The largest part stays and the leaf's buffer moves to its centre; every
other part moves to the leaf of the same tree whose buffer is nearest the
part's centre, within 60 um, with an edge under the bound, since that leaf
is balanced with the rest of the tree; where there is none, the part would
get a new buffer of the leaf's size. The rule is judged on the edge and not
on spread alone: leaves of the lane spread over 60 um with a sound edge.
The ECO also notes the worst leaf edge before the change and after routing.

2. Trials in a scratch folder
=============================

The ECO of both levels ran in a scratch folder on the routed databases of
the earlier release run (runs lane-route-7 and cluster-route-10, the lane
views of run lane-eco-12), by the commands that ``make`` gives, at the
pinned thread counts (6 for the lane, 10 for the top), from the working
tree of commit abc1797 before two helper procedures were factored out
(``part_centre``, ``timer_pin``); the release run below repeats both to the
byte.

- Lane (run lane-eco-13, trial): worst leaf edge 34.1 ps at SS before the
  ECO, so no leaf moves; the first pass and the last pass repeat run
  lane-eco-12 line for line, and the ECO's database is byte-equal to that
  run's.
- Top (run cluster-eco-12, trial): ``clkbuf_leaf_14`` (65.0 ps) keeps its 16
  ``u_collect`` registers and moves to (186.7, 19.8) um; the four
  ``bus_rdata`` registers move to ``clknet_leaf_0_clock_tap_south_out``.
  The first pass inserted 7 hold buffers, as before; after its routing
  setup +64.7 ps at SS, hold +7.8 ps at FF and the worst leaf edge 48.6 ps
  at SS (``clkbuf_leaf_30_clock_tap_west_south_out``, not touched); the
  test-mode pass inserted 1 hold buffer and the last pass found nothing to
  repair. ``signoff run signoff/qev_cluster.toml --only
  clocks,slack,electrical`` (its own output folder, 14 cores) passed
  ``slack`` (90 of 90, setup +65.1 ps, hold +1.8 ps) and ``electrical``,
  and ``clocks`` passed every item but the pending row of the old failure,
  which sign-off then asks to remove. The row was removed in commit
  abc1797.

3. The release run
==================

A fresh clone of commit abc1797 with an empty build folder ran ``make -j2
-k signoff`` from 21:36 without a stop. Every stage of both levels ran.

The stages ran from 21:36 to 00:00 (the lane's GDS at 22:59, the top's at
00:00) and the sign-off and own checks to 00:53. Every database of the lane, and of the top up to detailed routing,
is byte-equal to the earlier attempt's (``cmp`` of the .odb files; the
GDS files differ only in their time stamps), and the top's ECO database is
byte-equal to the trial's.

===================  ==========================================================================
Run                  Result
===================  ==========================================================================
lane-place-8         netlist and databases equal to run lane-place-7
lane-cts-10          equal to run lane-cts-9: 1,883 hold buffers, setup +14.6 ps, hold +8.8 ps
lane-grt-8           equal to run lane-grt-7
lane-route-8         equal to run lane-route-7
lane-eco-14          worst leaf edge 34.1 ps, no leaf moved; equal to run lane-eco-12 (first
                     pass 76 hold buffers, last pass 22); setup +15.5 ps, hold +8.4 ps at FF
                     after routing
cluster-place-11     on the views of run lane-eco-14; equal to run cluster-place-10
cluster-cts-12       equal to run cluster-cts-11; the stray leaf is formed here again
cluster-grt-11       equal to run cluster-grt-10: 1,535 hold buffers at its 15 ps margin
cluster-route-11     equal to run cluster-route-10: setup +64.0 ps, hold +1.9 ps at FF
cluster-eco-13       equal to trial cluster-eco-12: the four ``bus_rdata`` registers moved to
                     ``clknet_leaf_0``; setup +64.7 ps, hold +7.8 ps at FF after routing;
                     test-mode pass and last pass as in the trial
===================  ==========================================================================

Sign-off in ``make signoff`` (``--record``):

- Lane (run lane-eco-14, 6 cores): SIGNOFF PASS, 28 checks passed; setup
  +16.9 ps at SS, hold +8.4 ps at FF, cell area 7,745.5 um2, power
  45.96 mW; the figures equal the record of run lane-eco-12.
- Top (run cluster-eco-13, 12 cores): SIGNOFF PASS, 29 checks passed, among
  them ``slack`` (90 of 90; setup +65.1 ps, hold +1.8 ps), ``clocks`` (32
  of 32), ``electrical`` (25 of 25), ``ir``, ``drc``, ``lvs``, ``levels``,
  ``routing``, ``equiv``, ``gatesim``, ``bench``, ``coverage`` and
  ``mutants`` (survivors 102 and 103, both control mutants in
  ``lane_mont``, as in run cluster-eco-11); cell area 3,508.9 um2, power
  214.72 mW.

The project's own checks of the final layouts (in ``make signoff``):

- flat timing, 48 of 48 items: setup +45.8 ps at SS in the functional and
  MBIST modes, worst hold +8.4 ps in the scan modes at SS and +8.7 ps at FF;
- chain checks (lane chains of 1,016 and 1,017 flops, cluster chains of
  4,621 to 4,626, 0.11%, 40 boundary crossings and 3 clock-tree changes
  each with a lockup latch) and the scan shift of every chain (8,648 bits
  in the lane, 37,520 at the top);
- layout figures: lane utilization 52.5%, SLVT 4.1% of cells; top SLVT 3.5%
  of cells, channels 10.85 and 11.43 um, M1 to M7;
- MBIST exit run (done 5,273 cycles after the start, no macro failing), the
  20 planted faults (each raises only its own macro's flag) and the TAP runs
  (IDCODE 0x1051E001, BYPASS, scan mode);
- ``make clock-insertion`` fails, as in run cluster-eco-11, on skew within
  each lane (82.6 ps at SS against 80 ps; 74.5 ps at FF) and the SRAM lead
  (18.5 to 24.4 ps in the lanes and 18.6 to 23.4 ps at the top at SS, 15.1
  to 28.3 ps and 12.6 to 22.9 ps at FF, against 20 to 30 ps); insertion
  from ``clk`` is 524.8 ps at SS (at most 595 ps), 572.2 ps from ``tck`` in
  the scan modes, and skew across the hierarchy 98.7 ps (at most 100 ps).
  ``make -k signoff`` therefore ends with this one target failed.

``make hold-classes-qev_cluster`` counts 4,632 hold buffers at the top
(4,628 in run cluster-eco-11), 3,030 of them in the tree stage's database:
input port to register data 1,656, register to scan input 1,403, register
to SRAM ``wd_in`` 871 and 214 more that also reach a scan input, register
to register data 423, the rest 65. The ECO added 67 by name (63 in run
cluster-eco-11), although its log reports 7 and 1 hold buffers in both
runs; the log's count was not traced further. The lane has 3,346, as in
run lane-eco-12.

4. Release runs
===============

``signoff run signoff/qev_lane.toml -j 6 --release`` in the clone, after
the recorded run and while the top's stages ran, ended in SIGNOFF PASS with
29 checks passed, ``record`` among them (15 of 15 figures within 2% of the
record).

``signoff run signoff/qev_cluster.toml -j 12 --release`` in the clone, after
``make signoff`` had ended, ended in SIGNOFF PASS with 30 checks passed,
``record`` among them (16 of 16 figures within 2%): setup +65.1 ps, hold
+1.8 ps, worst clock edge at a clock pin 45.2 ps at TT, IR drop VDD 1.55%
and VSS 1.45%, power 214.72 mW. Both release
runs read commit abc1797 with ``runs/signoff.csv`` as the recorded runs of
``make signoff`` had written it (the top's cell area, slack, power and wire
length changed in it).

Release 1.0 is therefore signed off at both levels at commit abc1797.

The hand-off views were then written from the release run's databases in
the clone (``make handoff``; the manifests name runs lane-eco-14 and
cluster-eco-13 at commit abc1797, with ``runs/runs.csv`` and
``runs/signoff.csv`` changed in the tree), and the 24 hand-off SDC sessions
pass (``make check-handoff-sdc``). The pictures in the README were rendered
again from the release GDS.

5. Not run, or left open
========================

- ``make clock-insertion`` fails on skew within the lanes (82.6 ps at SS
  against 80 ps) and the SRAM clock lead (DR-14, a target that three
  attempts missed); both are in ``signoff/pending`` and were not worked on
  here, since either change rebuilds the lane.
- Hold buffers stay far above the aim of a few hundred at the top (4,632):
  0 ps minimum input delays against registers clocked after the reference
  in the test modes, and the global-route stage's 15 ps margin on the shift
  hops; now also a row of ``signoff/pending``.
- The tree builder formed the stray leaf although it was given a cluster
  diameter of 50 um; the fix moves the sinks after routing, in the ECO, and
  does not change how the tree is built. A leaf whose edge stays under the
  bound but whose sinks spread widely is left as it is.
- The 50 ps bound at SS rests on the ratio read on one wire-dominated leaf
  (65.0 ps at SS, 61.3 ps at TT); a leaf of another make-up could have a
  larger TT edge for its SS edge. The release run's ``clocks`` check reads
  every clock pin at TT and passes.
- The ECO's log reports 7 hold buffers in its first pass and 1 in its
  test-mode pass, while the database holds 67 more cells named ``hold<N>``
  after the ECO than before it (63 in run cluster-eco-11); the difference
  was not traced.

6. Report excerpts
==================

The top's ECO (``build/qev_cluster/logs/8_eco.log``, run cluster-eco-13), its
notes without the branch-sizing lines::

    eco: before:  slow setup 64.0 ps hold 5.1 ps  fast setup 240.9 ps hold 1.9 ps
    eco: router violations read: 0, on 0 nets
    eco: worst clock edge of the tree builder's leaves over SS and FF: 65.0 ps (clkbuf_leaf_14_clock_tap_south_out)
    eco: leaf clkbuf_leaf_14_clock_tap_south_out: edge 65.0 ps over 20 sinks; it keeps 16 and moves to (186.7, 19.8) um; 4 sinks at (80.1, 14.0) um to clknet_leaf_0_clock_tap_south_out (2.2 um from its buffer)
    eco: after the split:  slow setup 64.0 ps hold 5.1 ps  fast setup 240.9 ps hold 1.9 ps
    eco: after repair:  slow setup 63.8 ps hold 24.5 ps  fast setup 240.9 ps hold 10.1 ps
    eco: cells padded by 2 sites: 0; free to move near violations: 0
    eco: cells moved 2, resized 3; wires destroyed on 315 of 358 nets
    eco: after routing:  slow setup 64.7 ps hold 24.4 ps  fast setup 240.6 ps hold 7.8 ps
    eco: worst clock edge of the tree builder's leaves over SS and FF: 48.6 ps (clkbuf_leaf_30_clock_tap_west_south_out)
    eco: 64.7 ps setup at SS, 7.8 ps hold at FF

The last lines of the four sign-off runs (``make signoff`` and the
release runs)::

    SIGNOFF PASS qev_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qev_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS qev_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qev_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``clocks`` and ``slack`` lines in its release run::

    PASS  slack        90 of 90 items passed, 1273 s
    PASS  clocks       32 of 32 items passed, 1605 s
