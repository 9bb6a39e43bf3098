.. ===========================================================================
.. 2026-12-26-cluster-route.rst : top global route over the hardened lanes
.. ===========================================================================

==========================================
Runs cluster-place-3 and cluster-grt-2
==========================================

1. Cause
========

Global routing of the top did not converge in run cluster-grt-1 (9,922
overflow after three iterations). The capacity that the router wrote into
the database's global-routing grid, read along the row at y = 100 um, shows
the cause. The figures are free tracks per global-routing cell, averaged
over the cells of each region, before any net is routed.

=========  ============  ============  ===============
Layer      West strip    Over lane 0   Middle channel
=========  ============  ============  ===============
M5         9.0           0.0           11.1
M6         8.7           0.0           6.0
M7         6.8           0.0           6.7
=========  ============  ============  ===============

M7 has no capacity over the lanes, although the lane's abstract obstructs
only M1 to M6 and the top has no obstruction or wire there apart from its
M7 straps. The design was read again from DEF with edited copies of the
lane abstract, with these results.

===================================  ==============  ===================  =======================
Lane abstract                        M7 over lane 0  Overflow, no rerun   Overflow, 50 iterations
===================================  ==============  ===================  =======================
Full (obstructions on M1 to M6)      0.0             13,516               not converging
Without the M6 obstruction           6.8             204                  not run
Without it, M6 obstructed at top     5.9             5,463                0 (33 s)
===================================  ==============  ===================  =======================

The router thus blocks the layer above a hardened block's top obstruction
layer as well. With the M6 obstruction moved from the abstract into the top
as an obstruction of the same size over each lane, M6 stays blocked and M7
is free. What overflow is left before the extra iterations is on the
horizontal layers, from nets with pins on both sides of a lane, and the
iterations take those round the lanes.

2. Fix
======

``flow/abstract.tcl`` writes a routing copy of each block's abstract without
the obstruction on the block's top layer, which the top links, and
``flow/macros.tcl`` (``place_block_obstructions``) places that obstruction
over each lane instance at the floorplan. The hand-off and sign-off views
keep the full abstract.

3. Results
==========

The top was placed again with the lane views of the routed lane (run
lane-route-2, mean register latency 218.5 ps at SS from its extracted
parasitics), at the same die of 422.87 x 336.69 um.

=====================================  ==================  ==================
Figure                                 cluster-grt-1       cluster-grt-2
=====================================  ==================  ==================
Setup WNS after placement (SS)         -19.7 ps            +109.9 ps
Setup WNS after the tree (SS)          -103.3 ps           +8.2 ps
Hold WNS after the tree (FF)           +14.3 ps            +13.9 ps
Global-route overflow                  9,922               0
Setup WNS after global route (SS)      not reached         +7.3 ps
Hold WNS after global route (FF)       not reached         +14.4 ps
=====================================  ==================  ==================

The setup figures of cluster-grt-1 include the half-cycle scan hops between
lanes, which the flow's constraints no longer time (run cluster-cts-1).

4. Detailed routing at the lane pins
====================================

Each lane has 266 data pins on M6 on each of its west and east edges, 0.4 um
deep inside the lane. The routing abstract without the M6 obstruction and
the obstruction placed at the top gave the detailed router three cases,
whose violation counts after ten iterations are given below.

=====================  =================================  ====================================================================
Run                    M6 obstruction while routing       Violations (ten iterations)
=====================  =================================  ====================================================================
cluster-route-1        top obstruction over the lane       116, of them 66 M6 shorts with the obstruction
cluster-route-2        top obstruction, each M6 pin cut    3,225, of them 3,149 M6 spacing to the cut edges
                       out with one spacing around it
cluster-route-3        back in the lane's abstract         100, of them 40 M6 shorts, 91 at the east edges of lanes 0 and 2
=====================  =================================  ====================================================================

In cluster-route-1 the router reached each M6 pin from M7 above it and
dropped to M6 beside the pin, inside the obstruction. The ECO stage
(cluster-eco-1) routed the 82 nets of the violations again and left 112.
In cluster-route-2 the router treated each cut edge as the side of a wide
obstruction and kept its wide-metal spacing. Its database was not kept.
Since cluster-route-3 the obstruction stays at the top for the global
router, and ``return_block_obstructions`` in ``flow/macros.tcl`` puts it
back into the lane's abstract before detailed routing (``flow/route_detail.tcl``
and ``flow/eco.tcl``), so that the detailed router sees the lane as the full
LEF draws it.

5. Sign-off of the first routed top
===================================

A whole ``signoff run`` of cluster-eco-1 (the RTL of the time, the lane of
run lane-eco-1) was read while it ran and stopped after its placement
check, to free the machine. Its findings and what followed are given below.

- structure: 28 AHB-Lite inputs are unread (``haddr[31:12]``, ``htrans[0]``,
  ``hburst``, ``hprot``), as the interface specifies. They are listed in
  ``signoff/qev_cluster.toml``.
- equiv and rtl: the 32 scan inputs of the lanes are driven by the chains in
  the layout and tied low in the synthesized netlist. They are listed as
  rewired under ``[[inserted]]``.
- gatesim: every run from the second random start failed at 1 ns with the
  lane sequencer's assertion "product loaded while the waiting buffer is
  full" in ``u_lane2``. The core and lane reset registers of ``clu_resets``
  had no clear, so they held their power-up value for up to two cycles
  while the chip reset was asserted, and a lane left reset with a random
  state. They are now cleared by the synchronized core reset (the one RTL
  change after freeze). The cluster bench passes on the changed RTL.
- crossings: the hops from the top's lockup latches into the lanes' scan
  inputs and from the lanes' scan outputs to the ``scan_out`` ports appeared
  in the functional and MBIST modes, and the reset bypass in scan capture.
  They are listed with scheme ``other`` for those modes.
- slack: the functional and MBIST modes timed the ``scan_in`` ports (input
  delay 8 ns on ``tck``) into the scan flops' SI pins under the one-period
  bound between ``tck`` and ``clk``, at -7.44 ns. Those modes now hold the
  scan inputs and the lanes' scan outputs low by case analysis. Scan shift
  and scan capture miss hold by up to 378 ps on the paths between trees,
  which in test mode all carry ``tck`` (``mbist_run`` from the TAP into its
  synchronizer on the core tree, the bridge fields from the fabric tree into
  the core tree), and by 60 ps of removal from ``hresetn`` and ``trst_n``.
  Scan shift now holds the resets released. A hold repair on the
  scan-capture constraints after routing inserted 263 buffers and left
  -439.8 ps at SS, so it was not kept; the paths between trees stay open.
- lvs: 18 shorts, from the router violations of section 4.

6. Final top
============

The top was built again on the changed RTL with the lane of run lane-eco-1
(runs cluster-place-4 to cluster-eco-2). The ECO stage repaired setup,
slew and hold on the extracted parasitics (setup +29.3 ps at SS, hold
+10.3 ps at FF in the flow's constraints) and routed the 56 nets of the
violations again, which left 101.

.. image:: img/qev_cluster_final.png
   :width: 300

The project's own checks of the final netlists read as follows.

==============================  ==========================================  ===========
Check                           Result                                      Limit
==============================  ==========================================  ===========
Chains (make check-chains)      8 chains of 4,621 to 4,626 flops, 0.11%     5%
Scan shift simulation           PASS, 8 chains, 37,520 bits compared
Flat setup, func and mbist, SS  -107.4 ps on the lockup hops into the       0
                                lanes' scan inputs
Flat hold, scan modes           -593.0 ps at SS, -399.3 ps at FF            0
Flat insertion from clk, SS     573.6 ps at the latest register             595 ps
Flat skew, SS                   119.6 ps, 82.2 to 84.3 ps in each lane      100, 80 ps
SRAM clock lead, flat, SS       -12.0 to 17.8 ps (lanes), -4.4 to 32.8      20 to 30 ps
                                ps (top)
==============================  ==========================================  ===========

The whole ``signoff run`` with ``--record`` read so far: lock, size,
structure, design, coverage, equiv, gatesim (24 of 24 runs), mutants, rtl,
placement, power, parasitics, corners and grid pass. Crossings failed on one
entry of the configuration that the new case analysis had left without a
crossing; the entry is removed, and a run of crossings alone passes 16 of
16. LVS finds 2 shorts and slack misses hold in the scan modes, both on the
pending list. Constrained, clocks, exceptions, sdc and macros pass. Drc found 53 M6.AUX.3
(M6 may not bend) and 26 M6.S.1 markers at the lane pins on the east edges
of lanes 0 and 2. Electrical failed on the slew of the ``test_mode`` net,
0.870 ns at SS, and ir on a static drop of 2.98% on VDD and 4.47% on VSS against
the top's share of 1.8%, worst over the north lanes; none of the three had
a pending row in that run, and each now has one.
