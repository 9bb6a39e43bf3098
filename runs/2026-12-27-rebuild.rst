=====================================================================
Rebuild from a clean checkout: runs lane-place-6 to lane-eco-10 and the top
=====================================================================

This record covers the rebuild of both levels from an empty build folder
on the committed constraints, after the fix of the port budgets' reference
register (commit 7b52ed9), the lane's clock-slew miss that its sign-off
found, the ECO that fixed it, and the top rebuilt on the fixed lane.

1. The reference register of the port budgets
=============================================

Sign-off of run lane-eco-8 failed hold at FF by 5.4 ps on 56 input-port
paths (``dsp_in_data[236]`` into ``dsp_out_data_reg[236]`` the worst),
which the ECO's own extraction read at +5.6 ps. Both sessions read the same
constraints, whose port budgets count from the register clock pin nearest
the mean clock arrival, and the constraints choose that pin when they are
read. The ECO read its constraints on placement estimates and only then the
extracted parasitics, so its reference pin was chosen on the estimated tree:
it arrived at 156.0 ps at FF on the extracted tree, against the 143.1 ps of
sign-off's pin, and every input's minimum delay counted 13 ps later. The
routed stages (detailed routing, ECO, views, hand-off) now read the
extracted parasitics before the constraints, and the extraction sets the
platform's via resistances on the cut layers, as sign-off does
(commit 7b52ed9). In run lane-eco-9 below, sign-off's ``slack`` check
passes in every mode and corner, hold at FF +7.2 ps in the functional mode,
equal to the ECO's own reading.

2. Lane from a clean checkout, runs lane-place-6 to lane-eco-9
==============================================================

``make -j2 -k signoff`` was started at commit 88762c8 in a fresh clone with
an empty build folder. The lane's stages are listed in the table below;
slack is the flow's own reading (SS setup, FF hold), sign-off's where so
marked.

===================  ==========================================================================
Run                  Result
===================  ==========================================================================
lane-place-6         scan stitched (8 chains), global and detailed placement, 7 minutes
lane-cts-7           1,883 hold buffers at a 10 ps margin; setup +14.6 ps, hold +8.8 ps; shift
                     hops reordered by leaf (4,575 to 984 leaf changes); SRAM leads 22.9 to
                     31.6 ps on placement parasitics; 18 port-register branches, 23 minutes
lane-grt-6           1,365 more hold buffers at its 15 ps margin, 236 repair buffers; setup
                     -1.0 ps, hold +14.6 ps; no antenna violation
lane-route-6         21,759 violations after the first iteration, 0 at the end; setup +12.5 ps,
                     hold +3.2 ps, 43 minutes
lane-eco-9           7 hold buffers; setup +19.1 ps, hold +7.2 ps after routing; SRAM leads 22.4
                     to 33.0 ps; 0 router violations
===================  ==========================================================================

Sign-off of run lane-eco-9 passed 27 checks, among them ``slack`` (72 of 72
items), ``drc``, ``lvs``, ``ir`` (0.54%), ``electrical``, ``gatesim``,
``equiv`` and ``mutants``, and failed ``clocks``: the clock edge at TT
reached 103.6 ps at ``dsp_out_lane_reg[0]/CLK`` against 60 ps, on 8 of
8,137 clock pins, all behind one port-register branch, ``clock_early_17``.
Its 16 registers lay 100 um apart: two at the east edge, eight at the south
edge (the MBIST port registers) and six in the middle. The tree stage forms
the groups by sorting each tree's late registers along the axis in which
they spread most, so the last group gathered what the others left. The
other 17 groups spread over at most 48 um along one axis, with edges of at
most 45 ps.

The lane's own checks on run lane-eco-9 passed where they ran (chain check,
scan-input proof, layout figures: utilization 52.4%, SLVT 4.1%, M1 to M6).

3. The ECO fix, run lane-eco-10
===============================

The ECO (commit a251ab1) now splits every port-register branch whose sinks
spread over more than 60 um in either axis at its widest gap and gives
each stray part a buffer of its own from the same tree net; only
``clock_early_17`` qualified, and its two east-edge registers got
``clock_early_18``. It also offers the SRAM lead buffers the R and L
flavours of BUFx2 to BUFx5 besides the SL sizes, since the SL sizes step by
up to 18 ps at an SRAM clock pin: ``u_colbuf.u_ram2`` read 33.0 ps ahead at
BUFx3 in run lane-eco-9. Run lane-eco-10 starts from the routed database of
run lane-route-6, whose inputs are unchanged at commit a251ab1.

The ECO read the split branch on the parasitics that it had (the new
branch with none) until its extraction after routing, since estimating the
changed nets alone left a parasitics state that ``repair_design`` refused
(EST-0104, a first attempt). Its figures are listed in the table below,
beside those of run lane-eco-9 and of the earlier lanes.

==========================================  ==================  ==================  ==================  ==================
Figure                                      lane-eco-3          lane-eco-8          lane-eco-9          lane-eco-10
==========================================  ==================  ==================  ==================  ==================
Die                                         146.61 um square    149.85 um square    149.85 um square    149.85 um square
Hold buffers after the tree                 4,910               1,618 (25 ps min.)  1,883               1,883
Hold buffers, final                         5,526               2,986               3,255               3,301
Standard-cell area, project definition      8,009.7 um2         7,768.8 um2         7,797.1 um2         7,802.2 um2
Utilization, project definition             57.5%               52.2%               52.4%               52.5%
Setup at SS / hold at FF, ECO extraction    +57.5 / +7.5 ps     +35.7 / +5.6 ps     +19.1 / +7.2 ps     +12.5 / +6.8 ps
Setup at SS / hold at FF, sign-off          passed              hold -5.4 ps        +18.1 / +7.2 ps     +17.0 / +5.9 ps
SRAM clock lead, ECO extraction             not read            22.5 to 32.9 ps     22.4 to 33.0 ps     22.1 to 28.3 ps
Clock edge at TT, sign-off (limit 60 ps)    passed              not read            103.6 ps            44.7 ps
Clock skew over the registers, sign-off     not read            not read            82.5 ps             82.7 ps
Static IR drop, sign-off (share 0.6%)       0.38%               not read            0.54%               0.54%
SLVT share of cells                         4.0%                4.1%                4.1%                4.1%
Sign-off verdict                            PASS                stopped             FAIL (clocks)       PASS
==========================================  ==================  ==================  ==================  ==================

The SRAM lead buffers took BUFx5 L (``u_ram0``, 28.3 ps), BUFx2 SL
(``u_ram1``, 22.4 ps), BUFx4 L (``u_ram2``, 22.1 ps) and BUFx5 SL
(``u_ram3``, 25.9 ps). The ECO added 53 hold buffers, against 7 in run
lane-eco-9; 45 of the 46 more are on SRAM inputs, since ``u_ram2`` now
leads its registers by 11 ps less. Setup
at SS fell from +18.1 ps after repair to +12.5 ps once the 1,120 touched
nets were routed again; sign-off read +17.0 ps.

Sign-off of run lane-eco-10 (``make -j2 -k signoff`` at commit f2fb422)
ended in SIGNOFF PASS with 28 checks passed, among them ``clocks`` (edge
44.7 ps at TT, port skew 44.7 ps against 58.8 ps), ``slack`` (72 of 72),
``drc``, ``lvs``, ``ir``, ``gatesim``, ``equiv`` and ``mutants``. The mutant
draw of this netlist left four lane survivors: 30 (``u_mont.wait_b[212]``
stuck at 1), 92 (``u_mont.write_enable`` stuck at 1), 98 (bank 0
``seq_const`` stuck at 1) and 107 (``u_modadd.valid`` stuck at 1). The first
three are those of ``runs/2026-12-27-benches.rst``, Section 4, with the
reason that no test at the lane's ports can catch them; 107 was proved
equivalent at an earlier commit, since the stage registers are read only
while their valid bit is set, and is left with that reason, unproven in
this draw. The lane's own checks of the final layout (chain check, scan
shift of all eight chains, scan-input proof, layout figures) pass.

4. Top, runs cluster-place-9 to cluster-eco-9
=============================================

The same ``make -j2 -k signoff`` rebuilt the top on the views of run
lane-eco-10 (lane latency 218.2 ps at SS in the view). Synthesis,
floorplan and placement ran clean (run cluster-place-9). The tree stage
(run cluster-cts-8) balanced the trunk's branches to 544.5 to 560.5 ps
against a target of 549.8 ps, and then broke it while it built the
port-register branches: the core tree's registers spread from 484.3 to
873.3 ps at SS (389.0 ps of skew), hold repair gave up at -204.4 ps at SS
and -158.7 ps at FF with 2,793 endpoints failing (``RSZ-0064``), and the
test-mode hold step stopped, since the fabric tree could not be delayed to
a core tree whose mean had moved to 816 ps in scan capture. The stage
failed, so the top has no routed layout at this commit, and the own checks
that need it (flat timing, insertion and skew, the top's chains and scan
shift, the exit simulations) did not run.

Cause. The groups' means before their branches, in the tree stage's report,
rose from 555.6 to 564.4 ps (groups 0 to 5) to 655 to 678 ps (groups 7 to
9) and 748 to 846 ps (groups 10 to 16). Group 6 was fed from ``core_clk``,
the tree's root, and groups 7 to 9 and 16 from the trunk's own nets
(``clock_delay_12_out``, ``clock_delay_13_out``, ``clock_trunk_entry_out``);
each such branch hangs its wire on a net that the whole core tree or a
region hangs from, which slows every register below it, while the branch's
choice reads only its own group. Each later group then found its registers
later still and reached higher up the trunk. The earlier top rebuild (run
cluster-cts-7) happened to choose nets of the local trees, within -10 to
+2 ps of the mean.

Fix (commit after f2fb422, ``flow/clock_taps.tcl``, ``branch_candidates``):
a group's branch may be fed only from nets that the tree builder drove
(``clkbuf_*`` cells) above its leaf, never from the root or a net of the
level's trunk. It changes an input of both levels' tree stages. The lane's
tree stage was therefore run again with it in a scratch folder: its report
is identical to that of run lane-cts-7, and a dump of every instance with
its master, place, orientation and connections differs only in the order
in which the database lists two branch buffers (``clock_early_2`` and
``clock_early_3``). The lane of run lane-eco-10 therefore stands for the
fixed flow, with that one difference of order, which later stages may read
in another order; ``make`` would still redo the lane from its tree stage,
since an input's content changed.

The fixed tree stage (run cluster-cts-9, commits 80556ad and df013f0, run
by its own commands in a scratch folder and then taken into the build
folder, since ``make`` would also redo the lane's tree stage, whose input
changed) fed every group from a ``clknet_*`` net below its region tap: the
groups' means before their branches stayed at 555.6 to 576.5 ps and came
to 532.4 to 554.4 ps against the tree's mean of 552.9 ps. Setup after the
stage was +6.2 ps at SS and hold +9.5 ps at FF. The SRAM leads on placement
parasitics were 25.1 ps (``u_collect``), 23.5 ps (``u_const``), 20.1 ps
(``u_stage.u_ram_hi``) and 14.9 ps (``u_stage.u_ram_lo``, fed from
``core_clk`` through a BUFx12f, the strongest size).

Its test-mode step then stopped a second time: the TAP tree's delay string
swung between a state below the 10 ps window and 714.2 ps against the core
tree's 713.5 ps, one BUFx2 stepping over the whole window, until its 40
rounds ran out. The string now settles on the nearer of the two states,
within 10 ps of the core tree's mean (commit df013f0). Run again on the
stage's database, the fabric tree took 30 delay buffers (263.5 to
707.9 ps) and the TAP tree 25 (333.7 to 714.2 ps) against the core tree's
713.5 ps in scan capture; capture hold before repair was -147.5 ps at SS,
and after it +10.2 ps at SS and +3.3 ps at FF, shift +10.2 ps and +10.0 ps.

The stage's hold buffers by class are listed in the table below, against
the earlier top rebuilds.

==========================================  ====================  ====================  ====================
Stage                                       cluster-cts-6         cluster-cts-7         cluster-cts-9
==========================================  ====================  ====================  ====================
minimum input delay                         0 ps                  25 ps                 0 ps
tree stage, flow constraints                3,934                 1,980                 3,121
tree stage, scan capture and scan shift     6,383                 960 and 48            308 and 114
total after the tree                        10,317                2,988                 3,543
==========================================  ====================  ====================  ====================

By start and end points (``make hold-classes-qev_cluster``, run
cluster-cts-9): input port to register data 1,552 (strings of up to six on
``col_data``), register to SRAM data or address 1,424 (mostly the staging
macros' ``wd_in``, behind the 14.9 ps lead of ``u_stage.u_ram_lo``),
register to register data 298, register to scan input 152 and the rest
117. The specification's aim of a few hundred is not met: the column
inputs count from 0 ps against registers that the test modes clock later
than the reference, and the staging macros' lead is short.

The top's later stages ran from that database by the commands that
``make`` gives for them (``flow/route.mk``), at 10 threads, as listed in the
table below.

===================  ==========================================================================
Run                  Result
===================  ==========================================================================
cluster-grt-8        1,863 more hold buffers at its 15 ps margin, 69 repair buffers; setup
                     -19.6 ps at SS (TNS -104.5 ps), hold +14.0 ps at SS and +14.2 ps at FF; no
                     antenna violation; 17 minutes
cluster-route-8      8,064 violations after the first iteration, 0 at the end; setup +18.3 ps,
                     hold -4.8 ps at FF; 28 minutes
cluster-eco-9        functional pass: 33 hold buffers, setup +18.2 ps and hold +9.2 ps after
                     routing; test-mode pass: capture hold -71.5 ps at SS before, 77 hold
                     buffers, +6.2 ps at SS and +8.7 ps at FF after routing; check pass: setup
                     +18.2 ps above its 15 ps margin, nothing changed; 5,539 hold buffers in all
===================  ==========================================================================

The ECO sized the SRAM lead buffers on the extracted parasitics to 27.8 ps
(``u_collect``, BUFx5), 25.1 ps (``u_const``, BUFx10) and 22.0 ps
(``u_stage.u_ram_hi``, BUFx12f). ``u_stage.u_ram_lo``, whose buffer the tree
stage had fed from ``core_clk``, read 202.6 ps ahead on the routed root net,
and its weakest offered size (BUFx2 R) still leads by 56.4 ps: the SRAM lead
choice can take the root too, the same cause as the branches' of run
cluster-cts-8, and is left for the next rebuild (DR-14).

Sign-off of run cluster-eco-9 (``signoff run signoff/qev_cluster.toml -j 10
--record``) passed ``slack`` (90 of 90 items), ``corners``, ``lvs``,
``equiv``, ``gatesim``, ``bench``, ``mutants``, ``crossings``, ``power``,
``grid``, ``placement`` and ``parasitics``, and failed ``electrical`` on one
pin in every mode and corner: the input of ``clock_lead_3`` sees a 0.603 ns
edge at SS (0.549 ns at TT, 0.522 ns at FF) against 0.32 ns, on the long
root wire that the tree stage chose for it. It also failed ``ir``: VDD drops
1.91% at ``u_lane2`` (135.4, 266.7 um), 13.4 mV, against the top's share of
1.8% at the workload power; VSS passes. It passed ``drc``, ``levels``,
``macros``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` too, and
ended in SIGNOFF FAIL with 27 checks passed and ``ir`` and ``electrical``
failed, both now listed in ``signoff/pending``.

The project's own checks of the final layouts (``make -k -j3 own-checks``)
passed but one target:

- flat timing, 48 of 48 items in four modes at SS and FF: setup +18.2 ps at
  SS in the functional mode, worst hold +0.7 ps in scan capture at SS;
- chain checks of both levels (cluster chains of 4,621 to 4,626 flops,
  0.11%, 40 boundary crossings and 3 clock-tree changes with a lockup latch
  each) and the scan shift of all chains (8,648 bits in the lane, 37,520 at
  the top);
- the scan-input proof and the layout figures (top SLVT 3.4%, channels 10.85
  and 11.43 um, M1 to M7);
- the MBIST exit run (done 5,273 cycles after the start, no macro failing),
  the 20 planted faults and the TAP runs (IDCODE 0x1051E001, BYPASS, scan
  mode);
- ``clock-insertion`` fails: 599.1 ps from ``clk`` at SS against 595 ps
  (latest at ``u_lane0/u_colbuf.ram_rdata[71]``, 642.0 ps), 632.5 ps from
  ``tck`` in scan capture, skew 112.8 ps across the hierarchy against
  100 ps, 82.4 ps within each lane against 80 ps (74.2 ps at FF), and SRAM
  leads of 18.2 to 24.3 ps in the lanes and 19.6 to 43.5 ps at the top
  against 20 to 30 ps.

The lane's SRAM leads read 3 to 4 ps lower flat than on the ECO's own
extraction (22.1 to 28.3 ps), so the ECO's target of 25 ps leaves too
little room below; the tree in the lane reaches the registers over 82 ps,
and with the top's trunk and its 100 ps budget, insertion and skew across
the hierarchy follow from it. These are the next rebuild's work.

5. Hold buffers by class
========================

``make hold-classes-LEVEL`` (``scripts/hold_classes.tcl``) counts each
string of hold buffers under its start and end points on the database
alone, a structural reading. The lane's classes are listed in the table
below.

===========================================  ============  ============  ============
Start and end points                         lane-cts-7    lane-eco-9    lane-eco-10
===========================================  ============  ============  ============
register to a scan input                     508           1,535         1,536
input port to register data                  872           872           872
register to register data                    232           494           494
register to SRAM data or address             226           264           309
the rest (mixed ends, scan enable)           45            90            90
total                                        1,883         3,255         3,301
===========================================  ============  ============  ============

Against run lane-eco-3 (4,142 on shift hops, 578 on input ports, 806 other)
the shift hops fell to 508 after the tree, since the chains are reordered by
leaf, but the global-route stage added 1,027 more on them: it repairs hold
to 15 ps, the shift hops' own slack on one leaf is about 16 ps, and the
routed wires take a few ps of it. The input-port class rose from 578 to
872, since the committed minimum input delays are 0 ps, which sign-off's
port limits require, and a register clocked 8 ps ahead of the tree's mean
still needs a buffer against the 10 ps of uncertainty and the 10 ps margin.
Both are causes left for the next rebuild: the global-route hold margin,
and branches that bring the port registers further ahead.

6. Not run, or left open
========================

- The top is not signed off: sign-off of run cluster-eco-9 fails ``ir``
  (VDD 1.91% at ``u_lane2`` against 1.8%) and ``electrical`` (one SRAM lead
  buffer's input at 0.603 ns), and ``make clock-insertion`` fails on
  insertion (599.1 ps), skew across the hierarchy (112.8 ps), skew within
  the lanes (82.4 ps) and the SRAM leads. Each is in ``signoff/pending``.
- The top's tree stage was run by its own commands and its later stages by
  the commands of ``flow/route.mk``, not by ``make``; the lane's outputs
  were re-dated after its tree stage, run again with the changed branch
  choice, gave the same design. No ``make signoff`` has run from a clean
  checkout at one commit to its end, so release 1.0 is not made, and
  ``signoff run --release`` was not run, since open items remain.
- ``make handoff`` wrote both levels' views from runs lane-eco-10 and
  cluster-eco-9, and each level's SDC files read alone at SS, TT and FF
  pass (24 sessions); the committed bad inputs fail as expected. The
  integration notes' figures of the top are still those of run
  cluster-eco-7 where so marked.
- Causes found and left for the next rebuild: the SRAM lead choice, which
  can still take the tree's root (``u_stage.u_ram_lo``); the top's VDD bump
  feed near ``u_lane2``; the global-route stage's 15 ps hold margin (1,027
  more shift-hop buffers in the lane, 1,863 more at the top); the 0 ps
  minimum input delays against 10 ps of uncertainty (872 input-port
  buffers in the lane, 1,635 at the top); and the lane tree's 82 ps spread,
  which with the top's trunk sets insertion and skew across the hierarchy.
