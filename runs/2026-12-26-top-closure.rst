=====================================================================
Runs cluster-place-7 to cluster-eco-7: the top's open sign-off items
=====================================================================

The top of run cluster-eco-4 had three sign-off items open (routing, lvs,
ir) and, among the project's own checks, the clock insertion of the scan
modes. Each cause was read on that layout first; the fixes went into one
rebuild of the top from its floorplan (commit b119d07, runs
cluster-place-7 to cluster-eco-5) with the lane of run lane-eco-3
unchanged.

1. Causes
=========

Routing and LVS. The six router violations and the LVS short belonged to
one net, ``row_dsp_lane[0]$_SDFFE_PP0P_.Q``: one inverter at (54.0, 94.4) um
drives ``dsp_in_lane[0]`` of lanes 0 and 2, M4 pins 158 um apart on the
lanes' west edges. The router ran it on M7 along x = 60.496 um, 16 nm
inside the lanes' edge, and dropped to each M4 pin through an M6 stub at
y = 80.976, 94.992 and 240.656 um. Those are the M6 tracks of the lanes'
M6 pins ``res_in_lane[0]``, ``res_in_data[72]`` and ``res_in_point[5]``,
whose own wires (from tie cells) already filled them: the lane's west pins
stand on M4 and M6 at the same heights, so a wire of the layer above that
runs along the edge can only reach an M4 pin through a neighbour's M6
track. The ECO's second routing of the net took the same path.

IR drop. Sign-off draws each lane's current from one point at the lane's
centre. The M9 straps run north to south. VDD had a bump column 2.5 um from
the centre of u_lane3 and read 1.37%; VSS, whose bump columns passed 22.5
and 27.5 um from it, read 2.08% against the top's 1.8% share. Three feed
arrangements were solved with sign-off's own IR script and resistances on
that layout (scratch runs, not recorded in ``runs/signoff.csv``):

=====================================================  ==========
VSS feed points                                        VSS drop
=====================================================  ==========
bumps as in run cluster-eco-4                          2.08%
every VSS M9 strap every 5 um (a bound, not a design)  0.88%
VSS columns 43.58 um past each 50 um, rows 6.5 um      1.62%
VSS columns 33.58 um past each 50 um, rows 6.5 um      1.54%
=====================================================  ==========

With the last, VDD moved to the strap 5 um east of each VSS column and
25 um north, read 1.37%. ``scripts/bump_sources.py`` now writes that
arrangement; the two rails' pads are 25.5 um apart centre to centre.

Scan-mode clock insertion. In scan shift and scan capture the core tree
carried tck 251 ps later than clk (792.9 ps from the tck pin against
541.9 ps from clk at SS). The tck pin fed the TAP's 63 clock loads and the
gate that selects tck for the core and fabric multiplexers on one net; the
tree builder balanced the multiplexer's branch against the TAP's registers
with nine BUFx16f delay buffers (``delaybuf_0_`` to ``delaybuf_8_``) ahead
of that gate, which then drove 131 um of wire to the core multiplexer.

Own clock checks. Two definitions in ``scripts/clock_insertion.tcl`` did
not match the plan:

- the SRAM clock lead was taken against the mean of every register of the
  lane or the top, where the plan (and the tree stage) takes it against the
  SRAM's own wrapper registers;
- insertion and skew were read at each sink's active edge, so the 40
  lockup latches, which open on the falling edge, entered the skew with the
  tree's rise and fall difference. Skew is now read on one edge, the clock's
  rising edge as it arrives at every sink, and the latches' falling-edge
  latency is printed apart.

On the layout of run cluster-eco-4, at SS in func, the new definitions
read insertion 515.7 ps (was 541.9), skew 67.9 ps (was 94.1) and 47.5 ps in
each lane (was 67.8 to 69.6), with the latches' falling edge at 489.4 to
541.9 ps; in scan shift, 751.4 ps from tck, skew 67.9 ps. The SRAM leads
over their own wrappers: lanes 9.8, -1.1, -15.4 and 14.4 ps, top 16.5,
-12.4, -6.4 and 12.4 ps. The SRAM lead check was seen to fail on a bad
input (``make checks-bad-sram-lead``: 200 fF on one SRAM clock net reads
-64.8 ps).

2. Changes (commit b119d07)
===========================

- ``flow/qev_cluster/floorplan.tcl``: ``place_edge_keepouts``, an M7
  obstruction 1 um to either side of each lane edge that has signal pins,
  from the lowest to the highest pin (8 keep-outs).
- ``flow/qev_cluster/clock_entry.tcl``: the core multiplexer gets a copy of
  the tck select gate beside it, fed from the tck pin by two BUFx12f
  repeaters; the TAP's 63 clock loads move to their own net under
  ``tck_tap_root``, so the tree builder no longer sees the multiplexer's
  branch.
- ``scripts/bump_sources.py`` and ``signoff/qev_cluster.toml``: the bump
  arrays above.
- ``scripts/clock_insertion.tcl``: the two definitions above.

3. Results of run cluster-eco-5
===============================

Placement and the tree met timing as before (setup +4.4 ps at SS after the
tree). Scan-capture hold before the test-mode repair improved from
-649.7 ps to -395.5 ps at SS, and that repair added 6,383 hold buffers
(7,192 before). The tree builder built the TAP's tree alone (``tck_tap``,
63 sinks) and inserted no delay buffer on the tck branch. Detailed routing
went from 8,851 violations after its first pass to 0 after the seventh,
and setup after routing was +72.6 ps at SS (+32.9 ps in run
cluster-route-5).

The whole ``signoff run`` on it: 28 checks pass, among them routing (no
router violation), lvs, drc, ir, electrical, equiv, gatesim, crossings and
power (213.0 mW); slack fails on one item, removal in scan capture at FF:
rst_n into ``u_resets.u_core_sync.sync_stage1`` -9.3 ps and into
``u_bridge.u_request_sync.sync_stage1`` -8.8 ps. The tree stage's
test-mode repair had left 26.7 ps there before routing; the input delay of
rst_n counts from the mean clock arrival of the port registers, and the
synchronizers sit on a tap 62 ps later than that mean.

4. Test-mode hold on the routed layout (runs cluster-eco-6 and cluster-eco-7)
=============================================================================

The flow's constraints and the test modes' cannot share one timer session:
sign-off's port budgets refuse an input delay on a port that already has
one against another clock (a first attempt inside the ECO session stopped
on ``col_data[0]``). ``flow/eco.tcl`` therefore runs a second pass
(``ECO_PASS = test``) for a level that names test-mode constraints, on the
first pass's database, and repairs hold only.

Run cluster-eco-6 (commit f38fe84) read scan capture and scan shift
together before its repair: 15 hold buffers, hold at FF +11.4 to +20.3 ps
in the flow's view, and the whole ``signoff run`` still failed slack on the
same removal (-9.3 ps). Scan shift holds the resets high, and read on top of
capture it had taken capture's reset paths out of the timer's view. That
sign-off run was stopped after its slack check; its figures are not
recorded.

Run cluster-eco-7 (commit 266c947) repairs each mode in turn, capture
alone first and then shift read on top of it, as ``flow/hold_test.tcl``
does, to 30 ps, since sign-off read the removal path 17 ps worse than the
flow: capture alone read -0.1 ps at FF before the repair, 100 hold buffers
in capture and 50 in shift brought both modes to +30.0 ps, and after the
incremental routing (803 violations after the first pass, 0 after the
fourth) to +27.4 ps at FF in the flow's extraction.

5. Sign-off and own checks of the final top (run cluster-eco-7)
===============================================================

The whole ``signoff run`` on the final top of run cluster-eco-7 ends in
SIGNOFF PASS: 29 checks pass, and frozen, antenna, rebuilt, faults and
record are not applicable. Excerpt of its report (``build/signoff/qev_cluster``):

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Setup slack at SS          +42.5 ps, res_ready to u_collect.pre_data[51]
Hold slack at FF           +19.1 ps, removal in scan capture, trst_n to
                           u_mbist.u_run_sync.sync_stage1
Router violations          0
DRC, LVS                   pass, pass
Static IR drop             VDD 1.372% (9.6 mV at u_lane2), VSS 1.542%
                           (10.8 mV at u_lane3), limit 1.8%
Power at the workload      213.0 mW
Cell area                  4,119.9 um2 (34,226 placed cells)
Signal wire length         347,004 um
=========================  ==============================================

Setup at SS was +70.7 ps at sign-off of run cluster-eco-5; the test-mode
pass's hold buffers took 28 ps of it on the ``res_ready`` input path, which
scan capture also times, since that pass judges setup in the test modes'
constraints only.

The project's own checks on the same layout (``make clock-insertion
flat-timing clock-slew figures-qev_cluster figures-qev_lane
check-chains-qev_cluster scan-shift-qev_cluster exit-mbist exit-mbist-fault
exit-tap all``):

- clock insertion, flat, rising edge: 508.8 ps from clk in func and mbist
  and 561.2 ps from tck in the scan modes at SS (the late arrival with OCV
  603.3 ps), 368.8 and 400.7 ps at FF (limit 595); skew 86.4 ps at SS and
  68.9 ps at FF across the hierarchy (limit 100); 47.5 ps at SS within each
  lane (limit 80); lane clock pins within 18.1 ps at SS
- SRAM clock lead: lanes -15.4 to 14.4 ps, top -11.1 to 14.5 ps at SS,
  -11.0 to 13.1 and -8.2 to 20.3 ps at FF, against 20 to 30 ps: fails
- flat timing, every mode at SS and FF: setup +34.3 ps at SS (func), hold
  +7.5 ps at FF; the lanes are timed flat here, through their netlists
- clock slew: no constraint sets ``set_max_transition -clock_path``, so
  no limit applies (INFO)
- figures: top SLVT 2.4% of cells, channels 10.64 and 11.79 um, routing on
  M1 to M7; lane SLVT 4.0%, utilization 57.5% against 50 to 55% (fails),
  M1 to M6
- chain check: 8 chains of 4,621 to 4,626 flops, 40 boundary crossings and
  2 clock-tree changes with a lockup latch each; scan shift of all eight
  chains on the final netlists: 37,520 bits compared, pass
- exit simulations on the final netlists: MBIST of all 20 macros in 5,273
  cycles with no failing macro; planted faults found in
  ``u_lane2.u_colbuf.u_ram1`` and ``u_stage.u_ram_hi``; IDCODE 1051e001;
  BYPASS; scan-mode select
- hand-off views of the top written again (``make all``)

The lane's ECO stage and the views that the top reads were not run again: the ECO script's
functional pass is unchanged in content, and the test-mode pass applies
only to a level that names test-mode constraints, which the lane does not.

6. Tried and not kept
=====================

A post-route re-selection of each SRAM's clock tap was written and tried on
a copy of the lane: it read the routed lead, estimated each candidate tap
with placement parasitics and predicted the routed result as the routed
lead plus the estimated change. After rerouting, the leads came out 9.3,
-1.4, 9.7 and 28.2 ps against predictions of 16.1, 13.5, 23.0 and 18.4 ps;
the estimate of an unchanged tap moved by 6 to 19 ps with the order of the
trials, which points to routed and estimated parasitics mixed in one
timer. It is not in the flow, and the SRAM clock lead stays open.
