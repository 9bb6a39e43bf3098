.. 2026-12-28-release-1.1.rst : the lane's clock gates balanced in the tree stage; a release attempt that failed

=====================================================================
The lane's clock gates balanced in the tree stage, and a release attempt
at commit 62905b4 that failed in the lane's ECO
=====================================================================

This record covers the cause of the lane's skew, a fix in the tree stage,
a scratch trial of it, and a release attempt with it: ``make -j2 -k
signoff`` in a fresh clone of commit 62905b4 with an empty build folder.
The attempt failed in the lane's ECO stage (section 4), so there is no
release 1.1; the setting is off again at the commit that follows, and the
released state stays release 1.0 (commit abc1797) with the rebuilt top of
``runs/2026-12-28-top-hold.rst``.

1. Cause of the lane's skew
===========================

``make clock-insertion`` on release 1.0 (runs lane-eco-14 and
cluster-eco-13) read 82.6 ps of skew within each lane at SS, flat, against
80 ps. The latencies of ``u_lane0``'s 8,129 register clock pins at SS,
read flat on the release layouts, fall in two groups: the 2,048 registers
under the lane's seven clock gates (``u_seq.u_operand_gate``, 512
registers, and the six ``u_regfile.g_entry[i].u_gate``, 256 each) at 415 to
440 ps, and the 6,081 free registers at 445 to 499 ps (the latest the
column-buffer read registers). The earliest register and the latest are in
different groups, and the gap between the groups' means is about 38 ps.

The tree stage of release 1.0 (run lane-cts-10), read on its own database
with placement parasitics at SS, shows the same split: the gated registers
at 217.4 to 239.9 ps (mean 228.1 ps), the free ones at 239.5 to 278.6 ps
(mean 254.5 ps), 61.2 ps from the first register to the last. The tree
builder builds the tree under each gate as a tree of its own and balances
it against the free registers only through the gate's place in the parent
tree, which leaves the gated trees a buffer level short.

``clock_tree_synthesis -balance_levels`` is obsolete in this OpenROAD
(CTS-0132) and has no effect.

2. Fix
======

The tree stage (``flow/cts.tcl``, ``balance_gated_trees`` in
``flow/clock_taps.tcl``) now gives each clock gate whose registers' mean
arrival is more than 3 ps ahead of the mean of the free registers of its
tree a buffer of its own ahead of its clock pin (``clock_gate_N``, beside
the gate). The buffer's input is the gate's own net or one of the six
tree-builder nets (``clkbuf_*``) of the same tree nearest the gate within
25 um, and its size one of the nine SLVT buffers; each input is read with
a middle size and the two nearest with every size, and the pair that brings
the gate's registers' mean nearest the free registers' mean is kept. This
comes before the port registers' branches and the SRAM leads, whose targets
are read from the registers' arrivals. It is a level setting
(``GATE_BALANCE``), on for the lane at commit 62905b4 and off again after
the attempt below; the top's synthesized netlist holds no
clock gate, so its tree stage is unchanged.

3. Trial
========

The tree stage with the fix ran in a scratch folder on the placement of an
interrupted release attempt of commit e67e9f2 (its lane databases to
detailed placement are byte-equal to those of the release run below), by
the command that ``make`` gives, at six threads (trial run lane-cts-11).
Its database differs from the release attempt's tree stage (run
lane-cts-12) in 80 bytes, the order of a few connections; the two stages'
logs and reports are equal line for line. The gated registers' latencies were read on both tree-stage
databases with placement parasitics at SS:

=================================  ======================  ======================
Tree stage, SS, placement          e67e9f2 (no fix)        with the fix
=================================  ======================  ======================
Gated registers (2,048)            217.4 to 239.9 ps,      238.3 to 255.5 ps,
                                   mean 228.1 ps           mean 248.0 ps
Free registers (6,081)             239.5 to 278.6 ps,      the same
                                   mean 254.5 ps
First to last register             61.2 ps                 40.3 ps
Hold buffers of the tree stage     1,883                   1,789
Setup at SS, hold at FF            +14.6 ps, +8.8 ps       +14.6 ps, +8.8 ps
=================================  ======================  ======================

The seven gate buffers (``7_cts.txt``, "Clock gates' branches at SS")::

    clock_gate_0   u_seq.u_operand_gate.u_cell   512 registers  mean  233.0 ->  250.4 ps  free mean  250.8 ps  from clknet_1_0__leaf_clk through BUFx16f
    clock_gate_1   u_regfile.g_entry\[5\].u_gate.u_cell  256 registers  mean  224.2 ->  248.0 ps  free mean  250.8 ps  from clknet_1_1__leaf_clk through BUFx4
    clock_gate_2   u_regfile.g_entry\[2\].u_gate.u_cell  256 registers  mean  225.6 ->  249.5 ps  free mean  250.8 ps  from clknet_1_1__leaf_clk through BUFx4
    clock_gate_3   u_regfile.g_entry\[1\].u_gate.u_cell  256 registers  mean  227.2 ->  251.1 ps  free mean  250.8 ps  from clknet_1_0__leaf_clk through BUFx4
    clock_gate_4   u_regfile.g_entry\[0\].u_gate.u_cell  256 registers  mean  225.9 ->  249.7 ps  free mean  250.8 ps  from clknet_1_1__leaf_clk through BUFx4
    clock_gate_5   u_regfile.g_entry\[4\].u_gate.u_cell  256 registers  mean  225.8 ->  249.5 ps  free mean  250.8 ps  from clknet_1_1__leaf_clk through BUFx4
    clock_gate_6   u_regfile.g_entry\[3\].u_gate.u_cell  256 registers  mean  223.7 ->  247.5 ps  free mean  250.8 ps  from clknet_1_1__leaf_clk through BUFx4

4. The release attempt
======================

A fresh clone of commit 62905b4 with an empty build folder ran ``make -j2
-k signoff`` from 08:18. The lane's databases to detailed placement are
byte-equal to those of the interrupted attempt of commit e67e9f2 (run
lane-place-9); its tree stage is run lane-cts-12 (above). The lane's stages
then ran as follows (``build/qev_lane/logs/8_eco.log`` and
``8_eco_check.log``):

- Global and detailed routing (runs lane-grt-10, lane-route-9) ended
  without a stop.
- The ECO's first pass (run lane-eco-15) read setup +18.7 ps at SS and hold
  +3.2 ps at FF before it, split ``clock_early_17`` (16 registers over more
  than 60 um), sized the branch and lead buffers (the port registers'
  branches read 19.4 ps behind to 21.5 ps ahead of the tree's mean of
  253.8 ps against a target 8 ps ahead; the four SRAM leads 20.6 to
  29.1 ps) and repaired hold to +10.0 ps at FF. Its detailed routing
  stopped on a pin without an access point (DRT-1231 at
  ``u_colbuf.ram_rdata[869]/SE``); the ECO's retry destroyed that net's
  wires and routed again, and the router ended with 3,277 violations
  (DRT-0199). The pass then read setup +13.3 ps at SS and hold +4.3 ps at
  FF.
- The ECO's last pass read the 3,277 violations on 1,944 nets, padded
  5,518 cells by two sites, freed 46,625 near the violations, moved 3,903
  cells and destroyed the wires of 16,723 of 16,767 nets. Its routing
  stopped twice more without an access point (``u_mont.u_wordmul.g_level
  [3].result[236]/D`` and ``add_a[152]/SI``), each retried, and ended with
  2,782 violations: setup -678.4 ps at SS and -179.0 ps at FF, hold
  -20.8 ps at FF.
- The stage wrote the final lane regardless, and the lane's ``signoff
  run`` ended in SIGNOFF FAIL: 25 checks passed, ``slack`` (56 of 72 items),
  ``clocks`` and ``electrical`` (1 of 25) failed. Its own checks that ran
  passed (utilization 52.4%, SLVT 4.1% of cells, chains 1,016 and 1,017,
  scan inputs).
- The top's stages then ran on that lane's views, and the top's ECO failed
  with setup -433.1 ps at SS, so ``make`` stopped there (13:15).

The first pass's routing, not the tree, failed here: the tree stage read
setup +14.6 ps at SS and hold +8.8 ps at FF, as in release 1.0 (run
lane-cts-10), and the routed lane +18.7 ps at SS before the ECO. The ECO's retry after
an access-point stop routes again and accepts what the router leaves,
and the last pass's padding and moves across the lane, taken on 3,277
violations, took setup with it. The skew of the attempt's final lane was
not read, since the layout is not usable.

5. Open
=======

- The fix of the skew is not proven on a routed lane. The setting
  ``GATE_BALANCE`` stays in the flow and is off for the lane, so the lane
  builds as in release 1.0; the lane's skew stays in ``signoff/pending``
  at 82.6 ps.
- The ECO's access-point retry, which let the router end with thousands
  of violations, and the last pass's response to them (a padding of the
  whole lane, after which setup fell by about 690 ps) are a weakness of the ECO stage that
  this attempt found; they were not changed here.
- The interrupted attempt at commit e67e9f2 (stopped by hand at the lane's
  detailed routing to start this one) and this attempt give no release
  figures. Release 1.0 stays the released state, and the top's rebuild of
  run cluster-eco-15 was not repeated from an empty folder.
