.. 2026-12-28-gate-rebuild.rst : the ECO's access-point stop handled in a new session; both levels rebuilt with the lane's clock gates balanced

=====================================================================
The ECO's access-point stop handled in a new session, and both levels
rebuilt at commit 6869b1e with the lane's clock gates balanced
=====================================================================

This record follows ``runs/2026-12-28-release-1.1.rst``, whose release
attempt with the lane's clock gates balanced (``GATE_BALANCE``) failed in
the lane's ECO. It gives the cause of that failure, the change to the ECO
stage, and a rebuild of both levels with the change and the setting on,
signed off at each level.

1. Cause
========

The ECO's first pass was run again on the routed lane of the attempt (run
lane-route-9), by the command that ``make`` gives, up to its detailed
routing, and its database was saved there. On that database:

- ``detailed_route`` in a new session stopped exactly as in the attempt:
  2,007 violations at 30% of the first iteration, then ``[ERROR DRT-1231]
  Pin u_colbuf.ram_rdata\[869\]/SE does not have access point`` at 60%.
  The stop repeats at a fixed thread count (six).
- ``detailed_route`` in a new session on the same database, with the wires
  of ``net888`` (the scan-enable net of that pin) destroyed first, routed to
  no violation: 5,834, 340, 171, 4 and 0 violations after its iterations
  (about 17 minutes at six threads).

In the attempt, the ECO had destroyed that net's wires and called
``detailed_route`` again in the same session: that second call began at the
3,277 violations that the stopped router had counted and ended its first
iteration at 9,112, and the router's last iteration left 3,277. The
stopped router's state carries into the next call in the same session; the
database does not need more than the one net routed again. The first
iteration's 2,007 violations are the usual count of an ECO's first
iteration (the top's first pass counted 1,443 on 498 nets in the same
attempt, and its later iterations cleared them).

2. Change (commit 6869b1e)
==========================

- ``flow/eco.tcl`` saves the pass's database before detailed routing
  (``8_eco_unrouted.odb`` and so on per pass). A stop on a pin without an
  access point lists that pin's net in a retry file and ends the session
  with status 3; the stage then runs the pass again in a new session
  (``ECO_RESUME``), which reads the saved database, destroys the wires of
  every listed net and routes. ``flow/route.mk`` allows four such sessions
  per pass; each has its own log (``8_eco_resume1.log`` and so on). Any
  other error of the router ends the stage as before.
- A pass whose router leaves more than ``ECO_MAX_VIOLATIONS`` (100)
  violations now fails instead of handing them to the last pass, which
  spread cells over the whole lane in the attempt. The check was seen to
  fail: a resumed session on the saved database of Section 1 with the bound
  set to -1 routed to no violation and ended with ``eco: the detailed
  router left 0 violations, over ECO_MAX_VIOLATIONS (-1)``.
- The repair half of the ECO (timing repair, the spreading around the
  router's violations, the wires destroyed and the global router's update)
  moved unchanged to ``flow/eco_repair.tcl``; a resumed session skips it.
- ``GATE_BALANCE`` is on for the lane again, ``flow/qev_lane/config.mk``
  byte-equal to its content at commit 62905b4.

3. The rebuild
==============

A fresh clone of commit 6869b1e ran ``make -j2 -k signoff`` from 15:28 to
the end, on a copy of the attempt's build folder. The attempt had built
every stage from an empty folder at commit 62905b4; at 6869b1e the inputs of
the lane's stages up to detailed routing and of the top's synthesis are
byte-equal to those of 62905b4, so ``make`` (which dates files by their
content) kept those databases (runs lane-place-9, lane-cts-12, lane-grt-10
and lane-route-9) and ran the lane's ECO and final stages, the lane's views,
every stage of the top from scan stitching on (on the new lane views), both
``signoff run`` and every own check of the final layouts. The flow repeats
exactly at its pinned thread counts, so a build from an empty folder at
6869b1e would run those kept stages to the same databases; that was not
run here, and this rebuild is not named a release.

Lane, run lane-eco-16 (``build/qev_lane/logs/8_eco*.log``):

- First pass: the same repair as the attempt (split of ``clock_early_17``,
  branch and lead sizes, 19 slew buffers, 117 hold buffers; 1,669 nets'
  wires destroyed). Its router stopped at ``u_colbuf.ram_rdata[869]/SE``;
  the pass went on in a new session with ``net888`` listed, which routed to
  no violation (5,834, 340, 171, 4, 0). After routing: setup +13.5 ps at
  SS, hold +4.3 ps at FF.
- Last pass: hold below 5 ps, so 22 hold buffers, 320 nets routed again to
  no violation (1,626, 82, 37, 0); setup +16.0 ps at SS, hold +10.1 ps
  at FF.

Top, runs cluster-place-12 to cluster-eco-16, on the views of run
lane-eco-16: the first pass repaired hold at 27 points and routed 413 nets
again to no violation, which left setup at -94.5 ps at SS on ``scan_en``
into the ``hrdata`` registers' scan enables (79 endpoints); the test-mode
pass added 21 hold buffers on 113 nets; the last pass repaired that setup
by resizing the first pass's delay cell on ``scan_en`` (``hold7346``,
HB4xp67 to BUFx4 of the super-low flavour; +55.5 ps at SS),
with no net to route again. No router stop at the top.

4. Results
==========

Before: the release run (runs lane-eco-14 and cluster-eco-13 at commit
abc1797) and, for the top, its rebuild at its hold causes (run
cluster-eco-15 at 94728a7, on the release lane). After: this rebuild (runs
lane-eco-16 and cluster-eco-16 at 6869b1e). Flat figures are those of ``make
clock-insertion`` and ``make flat-timing`` on the final layouts.

========================================  ==========================  ==========================
Figure                                    Before                      After
========================================  ==========================  ==========================
Lane, ``signoff run``                     SIGNOFF PASS, 28            SIGNOFF PASS, 28
Lane setup at SS, hold at FF (sign-off)   +16.9 ps, +8.4 ps           +15.4 ps, +10.1 ps
Lane hold buffers, tree stage and final   1,883 and 3,346             1,789 and 3,198
Lane utilization (project definition)     52.5%                       52.4%
Lane power, cell area (sign-off)          45.96 mW, 7,745.5 um2       45.98 mW, 7,730.4 um2
Skew within a lane, flat, SS and FF       82.6 ps, 74.5 ps            65.6 ps, 61.9 ps
Lanes' SRAM lead, flat, SS                18.5 to 24.4 ps             17.5 to 36.5 ps
Lanes' SRAM lead, flat, FF                15.1 to 28.3 ps             18.3 to 37.2 ps
Top, ``signoff run``                      SIGNOFF PASS, 29 (-15)      SIGNOFF PASS, 29
Top setup, hold (sign-off)                +50.8 ps, +9.2 ps (-15)     +55.7 ps, +9.0 ps
Top hold cells, tree stage and final      1,295 and 1,415 (-15)       1,326 and 1,404
Top's SRAM lead, flat, SS and FF          19.0 to 21.7, 12.8 to 22.3  18.9 to 22.1, 12.6 to 22.9
Insertion from clk, SS                    498.9 ps (-15)              499.3 ps
Insertion from tck, SS                    545.1 ps (-15)              549.1 ps
Skew across the hierarchy, SS and FF      93.5 ps, 84.0 ps (-15)      91.0 ps, 85.4 ps
Flat timing, 48 items                     setup +45.8 ps SS           setup +46.2 ps SS,
                                                                      hold +9.7 ps
========================================  ==========================  ==========================

(-15): run cluster-eco-15.

The lane's skew now meets its 80 ps at SS and FF in every mode (``make
clock-insertion``, ``lane_skew_ps`` 65.6 ps in each lane at SS), so it
leaves ``signoff/pending``. The clock gates' buffers took the gated
registers to the free registers' mean, as in the trial (run lane-cts-11).

The SRAM lead (DR-14) is still missed, and worse in the lanes than before:
``u_colbuf.u_ram1`` leads its 266 wrapper registers by 36.5 ps at SS,
where the ECO sized its lead buffer to 29.1 ps on its own extraction
(``clock_lead_1`` BUFx3 to BUFx5 of the low flavour, 269.9 ps mean); the
flat reading counts that wrapper's registers at a mean of 473.8 ps against
the lane's 460.8 ps. ``u_ram2`` and ``u_ram3`` lead by 17.5 and 17.8 ps.
The item stays in ``signoff/pending`` with these figures.

The top's hold cells stay near 1,400, against the aim of a few hundred:
register to SRAM ``wd_in`` 559 and 18 more that also reach a scan input,
input port to register data 519, register to scan input 153, register to
register data 130, the rest 25 (``make hold-classes-qev_cluster``). The
causes are those of ``runs/2026-12-28-top-hold.rst``; nothing was changed
for them here.

Sign-off of both levels ran in ``make signoff`` (``--record``, which
wrote ``runs/signoff.csv``). ``signoff run --release`` then ran on each
level in the clone, each with its own output folder: the lane ended in
SIGNOFF PASS with 29 checks passed, ``record`` among them (15 of 15
figures), and the top in SIGNOFF PASS with 30 checks passed (``record``
16 of 16). The top's IR drop reads VDD 1.55% and VSS 1.45%, its power
214.6 mW; the lane's IR drop VSS 0.55% and VDD 0.41%; the clock edge at a
clock pin 45.1 ps in the lane and 43.3 ps at the top, at TT.

The pictures in ``runs/img`` are rendered from the final GDS of runs
lane-eco-16 and cluster-eco-16 (``scripts/gds_image.py``).

5. Open
=======

- The SRAM lead (DR-14) and the top's hold cells, as above.
- The top's first ECO pass lost 148 ps of setup at SS on the ``scan_en``
  paths when it routed 413 nets again; the last pass repaired it with one
  cell, but the cause of the loss (the route of the ``scan_en`` nets after
  rerouting) was not read.
- This rebuild reused the attempt's databases up to the lane's detailed
  routing and the top's synthesis (Section 3); ``make signoff`` from an
  empty folder at 6869b1e was not run.
