.. ===========================================================================
.. 2026-12-26-rebuild.rst : both levels built again from an empty build folder
.. ===========================================================================

=================================================================
Runs lane-place-4 to lane-eco-3, cluster-place-5 to cluster-eco-4
=================================================================

Both levels were built again from an empty build folder on a new machine,
the lane at commit cb49829 and the top with the changes below. Every figure
here comes from these runs; ``runs/runs.csv`` gives each run's commit.

1. Lane
=======

The rebuilt lane did not repeat run lane-eco-1 exactly: its ECO stage
(run lane-eco-2) reached +0.1 ps of setup at SS in the flow's constraints,
-1.2 ps after routing the touched nets again, and sign-off read -8.1 ps on
52 endpoints, all from the input ``res_out_ready`` into the enables of the
result registers. The ECO stage now repairs setup to a margin of 15 ps
(``ECO_SETUP_MARGIN_PS``, ``flow/eco.tcl``, commit 2b83753); the same round
(run lane-eco-3) reached +57.5 ps after rerouting, with 12 cells resized.

The whole ``signoff run`` on the lane of run lane-eco-3 ends in SIGNOFF PASS
(28 checks; recorded in ``runs/signoff.csv``):

=========================  ==========================
Figure                     Value
=========================  ==========================
Setup slack at SS          +53.1 ps
Hold slack at FF           +7.5 ps
Power at the workload      45.5 mW
Cell area                  7,955.2 um2
Signal wire length         514,540 um
=========================  ==========================

The project's own lane checks on the same layout: the scan-input proof
passes for all eight scan inputs; the chain check passes (8 chains of 1,016
and 1,017 flops, spread 0.10%, a lockup latch at each of the 8 ends); the
scan shift simulation flushes 8,648 bits through all eight chains of the
final netlist; SLVT is 4.0% of cells and 6.2% of cell area; routing stays
on M1 to M6; utilization is 57.5% of the core less macros and halos,
against the band of 50 to 55% (open, ``lane_utilization``).

2. Top: changes
===============

Each change answers a failure of the top's sign-off in run cluster-eco-2.

- Test-mode hold. In scan shift and scan capture every tree carries tck,
  and the paths from the short test and fabric trees into the core tree
  missed hold by up to 593 ps. ``flow/hold_test.tcl`` runs after the tree:
  it reads the sign-off constraints of scan capture, then of scan shift,
  and repairs hold at SS and FF in each with a 30 ps margin. Run
  cluster-cts-4: hold -649.7 ps at SS before, +56.0 ps after, with 7,192
  hold buffers (3,915 more in the flow's own constraints).
- The ``test_mode`` net. Every flow mode holds it constant, so repair saw
  no slew on it (0.870 ns at SS). Global placement now repairs the nets
  behind ``CASE_FREE_PINS`` once more without their case analysis.
- Power grid. The M8 and M9 straps are 1.8 um wide every 10 um a rail (one
  1.6 um strap every 50 um before; the deck allows at most 2 um), and the
  bumps feed their M9 strap at five points along the 16 um of each pad
  (``scripts/bump_sources.py`` writes them into the configuration; each
  point was found on a strap of its rail in the floorplan).
- Lane edges. The core M6 straps in the channels ran up to the lanes' M6
  signal pins; the grid got a 2.16 um halo round each lane.
- ECO margin, as for the lane.
- The chains' hops into the lanes, after the whole run of section 3: the
  functional and MBIST constraints now carry the flow's setup exception
  through ``u_lane*/scan_in*``, whose proof is ``scripts/check_scan_inputs.py``
  on the lane's final netlist (a hop reaches only SI pins that the held-low
  scan enable deselects).

3. Top: results
===============

Global routing ended with no overflow (run cluster-grt-4). Detailed routing
left 6 violations after ten iterations (100 in cluster-route-3), all M6
shorts of one net, ``row_dsp_lane[0]``, at the west edges of lanes 0 and 2;
the ECO stage routed those nets again and left the same 6.

.. image:: img/qev_cluster_final.png
   :width: 300

The picture shows the final top of run cluster-eco-3: the four lanes in a
2 x 2 array, the staging and constant SRAMs in the west strip, the result
SRAM in the east strip, and the AHB-Lite, MBIST, TAP and clock entry in
the south strip.

The whole ``signoff run`` on it ends in SIGNOFF FAIL (figures in
``runs/signoff.csv``):

- pass: lock, size, structure, design, bench, coverage, crossings, equiv,
  gatesim, placement, rtl, mutants, grid, power (213.1 mW), parasitics,
  corners, macros, constrained, clocks, exceptions, sdc, levels, goals, and
  electrical, where ``test_mode`` no longer breaks the slew limit;
- slack: the hold misses of the scan modes are gone (hold +4.7 ps); one
  setup miss of 13.2 ps was left in the functional and MBIST modes, from
  the lockup latch ``scan_lockup_7_0`` into ``u_lane2/scan_in[7]``, which
  the flow's constraints time as false. With the exception of section 2
  in those modes, a run of slack, sdc, exceptions and constrained alone on
  the same layout passes all four (slack 90 of 90 items). The exception
  starts from clk: written without ``-from``, it also took the bound off a
  crossing from hclk through ``u_lane2/scan_in[2]``, which constrained
  failed;
- routing: the 6 router violations, and 4 shorts where a core VDD and a
  VSS M6 strap cross lanes 0 and 1 at y = 34 um through the lanes'
  obstruction;
- lvs: 2 shorts, VDD to VSS through the insides of lanes 0 and 1 from those
  straps, and ``row_dsp_lane[0]`` to three lane nets;
- drc: 10 M6.AUX.3 and 12 M6.S.1 markers in the 293 of 1,462 windows that
  the deck read, on the core M6 straps that cross lanes 0 and 1;
- ir: 9.71% on VDD at ``clock_trunk_u_lane0`` (134.4, 28.4 um) and 2.07% on
  VSS at the centre of ``u_lane3``, against the top's 1.8% share (4.47% on
  VSS before). The VDD figure is a hot spot: the 2.16 um halo removed the
  VDD rail of the row just south of the lanes, where the trunk buffers
  stand. At the lanes' own centres VDD dropped 8.6 to 10.1 mV (1.2 to 1.4%).

The floorplan was read again for the cause of the straps across the lanes:
the lanes are linked by their routing abstract, which has no M6
obstruction, and the top's own M6 obstruction over each lane was placed
after the grid, so pdngen drew core M6 straps across lanes 0 and 1 wherever
a lane has no M6 pin (36 core M6 shapes over each of those lanes). Commit
e4b4a5a places an M6 keep-out over each lane and 1.08 um round it while the
grid is drawn and cuts the rails only within 1.08 um; its floorplan has no
core M6 shape over a lane, no strap end within 1 um of a lane, and the same
729 M6-M7 vias into each lane's straps.

The project's own checks of the final netlists and parasitics (both levels
flat, ``make flat-timing clock-insertion``, and the chain, shift, figures
and exit targets):

==============================  ==========================================  ===========
Check                           Result                                      Limit
==============================  ==========================================  ===========
Flat timing, all modes, SS/FF   pass: setup +32.4 ps at SS, hold +7.5 ps    0
                                at FF in func
Clock insertion, func, SS       543.5 ps from the clk pin                   595 ps
Skew across the hierarchy       95.9 ps at SS, 81.7 ps at FF (func)         100 ps
Skew within each lane           67.8 to 69.7 ps at SS (func)                80 ps
Scan modes, from the tck pin    insertion 794.9 ps, skew 111.1 ps, lanes    as above
                                83.1 to 84.9 ps at SS (open)
SRAM clock lead, flat, SS       lanes -13.3 to 16.3 ps, top -25.4 to        20 to 30 ps
                                17.9 ps (open)
Chains                          8 of 4,621 to 4,626 flops, 40 lane          5%
                                crossings and 2 tree changes with lockups
Scan shift                      37,520 bits through all eight chains        all
SLVT share, top                 2.5% of cells                               28%
Channels                        10.64 um (lane rows), 11.79 um (columns)    12 um
Routing layers                  M1 to M7                                    M7
MBIST exit, final netlists      5,273 cycles, no failing macro; planted     20,000
                                faults found in u_lane2 and u_stage
TAP exit, final netlists        IDCODE 1051e001, BYPASS, scan-mode select   pass
==============================  ==========================================  ===========

The flat timing of this table ran with the scan-hop exception set in the
timing script itself; it now comes from the mode constraints.

4. Top on the grid kept off the lanes
=====================================

The top was built again at commit e4b4a5a (runs cluster-place-6 to
cluster-eco-4): placement, tree and test-mode hold repair came out as
before; detailed routing and the ECO left the same 6 violations of
``row_dsp_lane[0]``. Its whole ``signoff run`` (recorded in
``runs/signoff.csv``) passes 25 checks, among them slack (setup +32.9 ps,
hold +2.3 ps), electrical, drc, crossings, equiv, gatesim, clocks and power
(213.0 mW). Routing (the 6 violations and 3 shorts of that net), lvs
(1 short, the same net) and ir (2.08% on VSS at the centre of lane 3; VDD
passes) are open under their pending rows; drc passed under a pending row,
which made the verdict SIGNOFF FAIL, and the row is removed.

On its final netlists: flat timing passes in every mode at SS and FF
(setup +32.9 ps at SS, hold +7.5 ps at FF); from the clk pin in func at SS,
insertion 541.9 ps, skew 94.1 ps, 67.8 to 69.6 ps within the lanes; the
SRAM lead reads -13.3 to 16.3 ps in the lanes and -24.1 to 16.4 ps at the
top; the chain check, the scan shift of all eight chains (37,520 bits) and
the MBIST and TAP exit simulations pass as in section 3; the hand-off views
of both levels are written (``make all``).
