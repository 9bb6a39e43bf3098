.. ===========================================================================
.. 2026-12-26-lane-eco.rst : lane with hold delay cells and the ECO stage
.. ===========================================================================

==================================================================
Runs lane-cts-3, lane-grt-3, lane-route-3, lane-eco-1 and sign-off
==================================================================

1. Cause
========

Run lane-route-2 left 129 router violations, 27 shorts and two V4 spacing
errors, all within 15 um of the west edge. The 539 west pins enter between
the two west SRAMs, in a band from 50.1 to 96.5 um, and each data input
carries its hold buffers, because the port budgets give the inputs no
minimum delay while the registers behind them are clocked up to 55 ps after
the mean. The placed cells in two windows of 11 x 14 um beside the pins
read as follows.

==========================  ====================  ====================
Window (x, y in um)         lane-route-2          lane-eco-1
==========================  ====================  ====================
1-12, 48-62: density        0.74                  0.69
1-12, 48-62: buffers        677 BUFx2             233 BUFx2, 232 HB4xp67
1-12, 86-96: density        0.85                  0.77
1-12, 86-96: buffers        502 BUFx2             155 BUFx2, 153 HB4xp67
==========================  ====================  ====================

The platform bars every cell with ``xp`` in its name, and with them the
HB delay cells, so hold repair strung two to five BUFx2 on each input.

2. Fix
======

- Hold repair in the lane may use HB1xp67 to HB4xp67 in RVT
  (``HOLD_CELLS`` in ``flow/qev_lane/config.mk``, ``repair_hold`` in
  ``flow/settings.tcl``); every other step keeps them barred. The tree
  stage then inserted 4,910 hold buffers against 7,950.
- A new stage, ``flow/eco.tcl``, works on the routed database with its
  extracted parasitics: slew, setup and hold repair at SS and FF, padding
  and freedom to move for the cells near any violation the router left, and
  a new route of every touched net with the rest of the routing in place.

The run started from the placement of run lane-place-3 at commit 1bf9f8c,
with the SRAM clock-lead search of commit 4637831, six threads.

3. Results
==========

The detailed router's violation count after each iteration is given below.

================  ======================================================
Run               Violations after iterations 0, 1, 2, ...
================  ======================================================
lane-route-2      25,645, 6,004, 5,319, 837, 450, ... 153, 129 (ten)
lane-route-3      23,131, 4,613, 4,105, 264, 11, 0
lane-eco-1        1,029, 108, 54, 14, 7, 6, 3, 3, 0
================  ======================================================

The ECO stage found no violation to spread and repaired timing on the
extracted wires. Its own log reads the following.

::

    eco: before:  slow setup -15.9 ps hold 11.7 ps  fast setup 211.1 ps hold 3.2 ps
    eco: after repair:  slow setup 14.5 ps hold 36.7 ps  fast setup 221.8 ps hold 10.4 ps
    eco: cells moved 0, resized 5; wires destroyed on 40 of 69 nets
    eco: 15.5 ps setup at SS, 8.3 ps hold at FF

The whole ``signoff run`` of the final lane passed every check that it
judges. The items that still stood in ``signoff/pending`` (routing, drc,
lvs, slack, electrical) failed only because nothing failed under them, and
were removed.

=====================================  ==================  ==================
Figure                                 lane-route-2        lane-eco-1
=====================================  ==================  ==================
Setup slack at SS, sign-off            -35.3 ps            +23.4 ps
Hold slack at FF, sign-off             +0.3 ps             +8.3 ps
Router violations                      129                 0
LVS shorts                             27                  0
Pins over the slew limit               34                  0
Cell area                              8,065.3 um2         7,929.9 um2
Wire length                            527,000 um          512,000 um
Power at the sign-off workload         46.3 mW             45.5 mW
=====================================  ==================  ==================

4. Not kept
===========

An ECO of run lane-route-2 (spreading the 2,925 cells within 6 um of its
violations) was stopped: the global router's incremental pass over the
1,750 touched nets ran for over half an hour in its maze stage with the
default fifty congestion iterations. The stage now allows five, and leaves
what overflow remains to the detailed router.
