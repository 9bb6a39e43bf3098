=====================================================================
Runs lane-place-5 to lane-eco-5 and the top's rebuild: hold at its causes
=====================================================================

Both levels were signed off on runs lane-eco-3 and cluster-eco-7 with
5,526 hold buffers in the lane (about 10% of its cells) and 13,036 at the
top (38% of its cells), the lane at 57.5% utilization against 54%, and the
SRAM clock lead outside 20 to 30 ps on the routed layouts. This record reads
the causes on those layouts, gives the fixes, and the rebuild from an empty
build folder (``build`` pointing at a new folder) that followed.

1. Causes
=========

Hold buffers by what they feed. Each hold buffer of the final databases was
traced back through hold buffers to its source and forward to its first
other load (a scratch script on the ODB). The classes that held more than
100 buffers are listed in the table below.

===========================================  ============  ==============
Source and load                              Lane, eco-3   Top, eco-7
===========================================  ============  ==============
a register to the scan input of the next     4,142         7,684
an input port to its register                578           1,485
other                                        806           3,867
total                                        5,526         13,036
===========================================  ============  ==============

In the lane the input-port class is mostly ``dsp_in_data`` (271) and
``res_in_data`` (261); at the top it is ``col_data`` (1,455).

Shift hops, not the ports, held most of them. With the hold buffers taken
out of the tree stage's database (run lane-cts-4), 3,850 of the lane's
8,129 scan inputs had under 15 ps of hold slack at FF, 536 of them below
zero. A hop between two flops of one leaf clock net has almost no skew and
about 16 ps of slack (31 ps clock-to-QN, 5 ps hold time, 10 ps
uncertainty), but the chains were stitched in placement order before the
tree existed, so 4,485 hops changed leaf and carried up to 36 ps of skew
(``u_regfile.entry[900]`` at 133.5 ps into ``u_mont.acc_word[31]`` at
170.0 ps, -19.9 ps). The tree stage repaired hold to 15 ps, so even the
hops within one leaf got a buffer. At the top the test-mode repair after
the tree used 30 ps, which buffered nearly every hop in scan shift.

Input ports. The lane's input paths had 0 ps of minimum input delay,
counted from the tree's mean arrival, against registers clocked up to
40 ps after that mean at FF (``u_link.west_data[77]`` at 181.8 ps against a
mean of 141.4 ps). The top's column inputs had the same 0 ps.

Scan modes at the top. In scan capture the fabric tree's registers had a
mean arrival of 249.0 ps and the TAP's 331.7 ps at SS, against 609.4 ps for
the core tree, so every crossing from them into the core was a tck-to-tck
hold path of several hundred ps (measured on the tree stage of run
cluster-cts-6).

SRAM clock lead. The tree stage chose each SRAM's tap by connecting it and
reading the arrival at once, but a net that has just been changed keeps its
old parasitics in the timer until it is estimated again. On the lane of
run lane-cts-4 a branch read 210.1 ps that way and 242.5 ps once estimated,
32 ps early. The leads of 24.3 to 26.2 ps that the tree stages reported were
therefore never there, and the 7 to 40 ps that routing seemed to take were
mostly this error.

Lane outline. The lane was sized with a cell growth of 1.10 from the scan
netlist. Run lane-eco-3 measured 1.17 (6,836 to 8,010 um2), 564 um2 of it in
hold buffers.

2. Fixes
========

- ``flow/scan_order.tcl``: once the tree is built, each chain segment
  between two non-flop elements keeps its flops and ends and is put in a
  new order, the nearest flop on the last one's leaf first. Lane: leaf
  changes 4,575 to 984, hop wiring 14,298 to 19,343 um, chain lengths and
  lockups unchanged (chain check passes).
- Hold margins: 10 ps after the tree and in the ECO at both levels, 10 ps in
  the test modes at the top (``flow/hold_test.tcl``, both ECO test passes),
  in place of 15 and 30 ps. Sign-off read the lane of run lane-eco-3 2.5 ps
  worse than the ECO's own extraction.
- Minimum input delays of 25 ps on the data inputs of both levels (the
  least clock-to-QN of an SDFHx1 at FF). Runs lane-place-5 to lane-eco-7 and
  the top's rebuild were built with them, but the sign-off limits of the
  ports hold every input's minimum at 0 ps or below (``signoff run --early``
  in CI: ``[0.025, 0.6] ns as written at SS (min at most 0, max at least
  0.6)`` on 555 lane inputs, and likewise on the top's column, AHB-Lite and
  ``res_ready`` inputs), so the constraints are back at 0 ps and the hold at
  the input registers is repaired against 0 ps again (run lane-eco-8).
- ``flow/clock_taps.tcl``: every SRAM clock pin and every group of up to 16
  input-port registers gets a buffer of its own, fed from the tree net and
  sized to bring it to its target (SRAM 25 ps ahead of its wrapper's
  registers, port registers 8 ps ahead of the tree's mean). Changed nets are
  estimated again after every connection and size. The ECO sizes these
  buffers again on the extracted parasitics, so that one cell moves one
  branch.
- ``flow/qev_cluster/clock_test_balance.tcl``: in scan capture the fabric
  tree and the TAP's registers get a string of buffers on their tck input
  until their mean arrival is within 10 ps below the core tree's (on the
  tree stage of run cluster-cts-6: 24 buffers for the fabric tree, 18 for
  the TAP, means 600.8 and 603.8 ps against 609.4 ps).
- ``flow/eco.tcl``: a third pass at the top (ECO_PASS = check) reads the
  flow's constraints after the test-mode pass and repairs functional setup
  where it is below the 15 ps margin. The nets of every cell that abuts a
  moved or resized cell are routed again (see run lane-eco-4 below).
- Lane outline from the measured growth of 1.17: core 147.69 um square, die
  149.85 um (22,455 um2 against the goal of at most 22,500 um2).

3. Lane, runs lane-place-5 to lane-eco-5
========================================

The first tree runs (lane-cts-5) still chose the branches on stale
parasitics: SRAM leads -2.3 to 7.9 ps and port-register groups later than
before. With each change estimated again (lane-cts-6, commit c7d98be) the
tree stage reported SRAM leads of 23.8 to 33.4 ps and port-register groups
at 227.0 to 252.0 ps against a mean of 245.1 ps, and inserted 1,618 hold
buffers. Each branch choice takes about 40 s, 15 minutes for the lane.

Run lane-eco-4 resized 20 branch buffers; the detailed router then stopped
with ``[ERROR DRT-1231] Pin u_colbuf.ram_rdata\[168\]/SE does not have
access point``, beside a resized buffer, on a net that the ECO had not
touched. Routing again in the same session after destroying that net's
wires left 267 violations (shorts and end-of-line spacing at the west pins)
after ten iterations, so the database was not kept. Run lane-eco-5 routes
the nets of every abutting cell again too (603 nets) and ended with no
violation.

Sign-off of run lane-eco-5 failed only hold at SS, by 2.5 ps on
``dsp_in_index[6]`` into ``dsp_out_index_reg[6]``: the ECO had sized the
branch buffers after its hold repair, so the repair never saw their clock.
Run lane-eco-6 sizes them first (the same sizes) and missed by 2.0 ps on the
same path, read in sign-off's report::

    16   37.9260    0.1453    0.0663    0.2205 ^ clock_early_17/Y (BUFx3_ASAP7_75t_SL)
                    0.1651    0.0288    0.2493 ^ dsp_out_index_reg[6]/CLK (SDFHx1_ASAP7_75t_L)
                              0.0200    0.2793   library hold time
                                       -0.0020   slack (VIOLATED)

A BUFx3 drove 16 registers with a 145 ps edge, which raised their hold time
to 20 ps. Run lane-eco-7 sizes a group's buffer from BUFx4 up; seven groups
that the tree stage had given a BUFx2 now sit 23 to 29 ps ahead of the mean.

Sign-off of run lane-eco-7 then failed four checks: ``sdc`` (the 25 ps
minimum input delays, see Section 2), ``clocks`` (142.97 ps of clock slew at
TT at ``dsp_out_lane_reg[0]/CLK``, 20 pins over 60 ps, behind a BUFx4 group
buffer), ``ir`` (VSS 0.618% against 0.6% at ``clock_lead_3``, a lead buffer
legalized 1.9 um inside the macro halo of ``u_ram3``, where the rows have no
straps) and ``record``. Run lane-eco-8 takes the committed 0 ps constraints,
gives every group buffer BUFx12f or BUFx16f and moves each lead buffer the
shortest way out of its macro's halo. Its hold repair added the input-port
buffers back (2,986 in all); the groups now sit up to about 35 ps ahead of
the mean, and the skew over the lane's registers rose to 83.3 ps against
80 ps, an open item.

The figures before and after are listed in the table below.

==========================================  ==================  ==================  ==================
Figure                                      lane-eco-3          lane-eco-5          lane-eco-8
==========================================  ==================  ==================  ==================
Die                                         146.61 um square    149.85 um square    149.85 um square
Minimum input delay                         0 ps                25 ps               0 ps
Hold buffers after the tree                 4,910               1,618               1,618
Hold buffers, final                         5,526               2,920               2,986
Standard-cell area, project definition      8,009.7 um2         7,760.2 um2         7,768.8 um2
Utilization, project definition             57.5%               52.2%               52.2%
Setup at SS / hold at FF, ECO extraction    +57.5 / +7.5 ps     +36.5 / +7.3 ps     +35.7 / +5.6 ps
SRAM clock lead, flat at SS                 -15.4 to 14.4 ps    22.4 to 26.5 ps     22.6 to 26.4 ps
Skew within the lane, flat at SS            47.5 ps             71.3 ps             83.3 ps
SLVT share of cells                         4.0%                4.1%                4.1%
==========================================  ==================  ==================  ==================

The lane's own checks on run lane-eco-8 pass but one: utilization 52.2%
(band 50 to 55%), routing layers M1 to M6, SLVT 4.1%, the chain check
(chains of 1,016 and 1,017 flops, a lockup latch at each end), the
scan-input proof and the SRAM lead pass; the skew within the lane (83.3 ps
against 80 ps) fails.
The SRAM clock lead was read with ``scripts/clock_insertion.tcl`` on the
lane alone (func, SS).

Weaknesses left. The input-port branches find registers through buffers
and inverters only, so the result-input registers behind one gate
(``u_link.west_data``, 256 of them) stay on their leaves, about 40 ps after
the mean at FF, and 256 hold buffers remain on ``res_in_data``. Of the 18
branches, the ECO could bring only three within 2 ps of their target; the
others sit 17 ps late to 21 ps early, since the sizes cover about 40 ps
from one tap. Skew within the lane rose from 47.5 to 71.3 ps and then, with the group
buffers at BUFx12f, to 83.3 ps (limit 80), its latest register being
``u_link.west_data[166]``. The tree stage chose each group's tap for a size
that the ECO may not keep, so its next version should choose among the
sizes that the ECO allows.

4. Top, runs cluster-place-8 to cluster-eco-8
=============================================

The top was rebuilt from synthesis on the lane views of run lane-eco-5
(429.57 x 342.90 um, 147,300 um2 against the goal of at most 148,000 um2,
channels 10.85 and 11.43 um). Its bump feed points were chosen again from
the lane centres: VSS columns 43.58 um past each 50 um, within 8.2 um of
every centre in x and 5.7 um in y. The hold buffers of its stages are
listed in the table below.

==========================================  ====================  ==================
Stage                                       cluster-cts-6, eco-7  this rebuild
==========================================  ====================  ==================
tree stage, flow constraints                3,934                 1,980
tree stage, scan capture and scan shift     6,383                 960 and 48
ECO, functional pass                        2,569 (the rest)      65
ECO, test-mode pass                         150                   50 and 16
total                                       13,036                3,119
==========================================  ====================  ==================

In scan capture the fabric tree took 24 delay buffers (mean 255.3 to
607.1 ps) and the TAP's registers 18 (332.5 to 604.5 ps), against the core
tree's 613.2 ps; capture hold before its repair rose from -410.6 to
-160.5 ps at SS. The chain segments were reordered as in the lane (leaf
changes 1,653 to 331, hop wiring 11,752 to 11,187 um). The col_data
registers' branches came within -10 to +2 ps of the core tree's mean. After
routing (0 violations after the fourth iteration) and the functional ECO
pass, setup was +15.8 ps at SS and hold +5.8 ps at FF on the flow's
extraction, and the ECO estimated the four SRAM leads at 17.4 to 27.2 ps
(``u_stage.u_ram_lo`` at 17.4 ps with its strongest buffer).

This rebuild used the 25 ps minimum input delays that sign-off's port
limits refuse, and the lane views of run lane-eco-5, so it was stopped after
the ECO's test-mode pass and is not the top of record. Its ECO check pass,
GDS, whole sign-off run and own checks were not run; the next rebuild of
the top starts from its floorplan on the lane of run lane-eco-8.

5. Not run, or left open
========================

- The top on the committed constraints and the final lane: not built.
- The hand-off views, the exit simulations and the flat timing of the
  hierarchy were not run on either rebuilt level.
- The scan shift simulation passes on the final lane (run lane-eco-8: 8
  chains, 8,648 bits compared).
- The whole sign-off run of run lane-eco-8 was stopped after 19 checks, 18
  passing; ``slack`` failed on hold at FF, -5.4 ps on 56 input-port paths
  (``dsp_in_data[236]`` into ``dsp_out_data_reg[236]``) that the ECO's
  extraction read at +5.6 ps or better. The cause is not yet read; one
  candidate is that the ECO's constraints take the mean arrival before it
  resizes the port registers' branch buffers.
- Content-based rebuild (a stage redone only when the content of its inputs
  changes) is not written; make still compares dates.
