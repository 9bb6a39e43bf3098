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
