.. 2026-12-28-release.rst : release 1.1, both levels built from an empty folder at commit 7690008

=====================================================================
Release 1.1: both levels built from an empty folder at commit 7690008
=====================================================================

Release 1.1 is the state of commit 7690008 (the lane's clock gates
balanced, ``GATE_BALANCE``, and the ECO's access-point stop routed in a new
session; ``runs/2026-12-28-gate-rebuild.rst``), built from nothing. The
earlier record of this date (``runs/2026-12-28-release-1.1.rst``) covers a
failed attempt at commit 62905b4, which did not become a release.

1. Run
======

A fresh clone of commit 7690008 with an empty build folder ran ``make -j2
-k signoff`` from 19:57 to 00:02: every stage of both levels (runs
lane-place-10 to lane-eco-18 and cluster-place-13 to cluster-eco-17), the
``signoff run`` of each level with ``--record``, and the own checks of the
final layouts. ``make`` ended with status 2 for one target, ``make
clock-insertion``, which fails on the pending SRAM lead (Section 3). Then
``signoff run --release`` ran on each level in the clone, each with its own
output folder, and ``make handoff`` and ``make check-handoff-sdc`` wrote and
checked the hand-off views.

The ECO's first pass stopped once on a pin without an access point at each
level and went on in a new session, as the flow provides:

.. code-block:: text

   qev_lane:    detailed routing stopped without an access point at u_colbuf.ram_rdata\[869\]/SE; net net888 listed for a new session
                resume 1: detailed routing again in a new session, the wires of 1 nets destroyed: net888
                router violations left: 0
   qev_cluster: detailed routing stopped without an access point at u_collect.pre_data\[162\]/SI; net _02575_ listed for a new session
                resume 1: detailed routing again in a new session, the wires of 1 nets destroyed: _02575_
                router violations left: 0

The lane's tree stage wrote a database that differs from that of run
lane-cts-12 (the attempt at 62905b4, whose stages the rebuild at 6869b1e
kept) in 80 bytes, with the same log and a byte-equal DEF; detailed routing
then took a different course (35,333 against 35,411 vertical wires at track
assignment), so this release is not a byte repeat of runs lane-eco-16 and
cluster-eco-16. The tree stage run again in a scratch folder on this run's
placement, at six threads, wrote a database byte-equal to this run's. The
source of the 80 bytes was not found.

2. Sign-off
===========

- Lane, run lane-eco-18: ``signoff run`` SIGNOFF PASS, 28 checks passed;
  ``signoff run --release`` SIGNOFF PASS, 29 checks passed, ``record`` 15
  of 15. Setup +16.1 ps at SS, hold +9.8 ps at FF; cell area 7,729.9 um2;
  power 45.99 mW; IR drop VSS 0.55%, VDD 0.41%; clock edge 46.2 ps at TT.
  Mutants 29 of 30 and 18 of 20 (control); survivors 30 (``u_mont.wait_b``
  bit 212 stuck at 1), 92 (``u_mont.write_enable`` stuck at 1) and 98
  (``u_colbuf`` ``seq_const`` of bank 0 stuck at 1).
- Top, run cluster-eco-17: ``signoff run`` SIGNOFF PASS, 29 checks passed;
  ``signoff run --release`` SIGNOFF PASS, 30 checks passed, ``record`` 16
  of 16. Setup +54.8 ps, hold +8.2 ps,
  every mode and corner; cell area 3,313.9 um2; power 214.67 mW; IR drop
  VDD 1.55%, VSS 1.45%; clock edge 41.1 ps at TT. Mutants 30 of 30 and 18
  of 20 (control); survivors 102 and 103, the same as in release 1.0.

3. Own checks of the final layouts
==================================

All pass but the SRAM lead in ``make clock-insertion``:

- scan-input proof; chains of both levels (lane 1,016 to 1,017 flops, 0.10%;
  top 4,621 to 4,626, 0.11%); scan shift of every chain (8,648 bits in the
  lane, 37,520 at the top);
- flat timing in every mode at SS and FF, 48 of 48 items, setup +43.4 ps at
  SS, hold +9.6 ps at FF;
- layout figures: lane utilization 52.4%, SLVT 4.1% of the lane's cells and
  4.0% of the top's, channel 10.85 um;
- MBIST exit on the final netlists, done 5,273 cycles after the start with
  no macro failing, each of the 20 planted faults raising its own flag, and
  the TAP runs;
- insertion from ``clk`` 506.7 ps at SS and 373.6 ps at FF, from ``tck``
  546.3 ps at SS (at most 595 ps); skew across the hierarchy 93.3 ps at SS
  and 87.5 ps at FF (at most 100 ps); skew within a lane 67.5 ps at SS and
  64.0 ps at FF (at most 80 ps);
- SRAM lead (DR-14), missed: the lanes 16.7 to 38.3 ps at SS and 17.2 to
  39.2 ps at FF (``u_colbuf.u_ram1`` 38.3 ps, ``u_ram3`` 16.7 ps), the top
  17.1 to 21.8 ps at SS and 11.9 to 22.5 ps at FF (``u_stage.u_ram_lo``),
  against 20 to 30 ps. The cause in the lanes and the change that follows it
  are in ``runs/2026-12-28-lead-trim.rst``; that change is not in this
  release.

4. Figures against the rebuild at 6869b1e
=========================================

The table compares this release with the rebuild of the same flow on kept
databases (runs lane-eco-16 and cluster-eco-16).

========================================  ==========================  ==========================
Figure                                    Rebuild at 6869b1e          Release 1.1 at 7690008
========================================  ==========================  ==========================
Lane setup at SS, hold at FF (sign-off)   +15.4 ps, +10.1 ps          +16.1 ps, +9.8 ps
Lane hold buffers, tree stage and final   1,789 and 3,198             1,789 and 3,188
Lane utilization                          52.4%                       52.4%
Top setup, hold (sign-off)                +55.7 ps, +9.0 ps           +54.8 ps, +8.2 ps
Top hold cells, tree stage and final      1,326 and 1,404             1,295 and 1,424
Skew within a lane, SS and FF             65.6 ps, 61.9 ps            67.5 ps, 64.0 ps
Skew across the hierarchy, SS and FF      91.0 ps, 85.4 ps            93.3 ps, 87.5 ps
Insertion from clk and tck, SS            499.3 ps, 549.1 ps          506.7 ps, 546.3 ps
Lanes' SRAM lead, SS                      17.5 to 36.5 ps             16.7 to 38.3 ps
Top's SRAM lead, SS and FF                18.9 to 22.1, 12.6 to 22.9  17.1 to 21.8, 11.9 to 22.5
Flat timing, setup at SS, hold            +46.2 ps, +9.7 ps           +43.4 ps, +9.6 ps
========================================  ==========================  ==========================

The hold cells are counted from the stages' logs (``RSZ-0032``): the lane
1,789 in the tree stage, 1,270 in global routing, 110 and 19 in the ECO's
first and last passes; the top 1,155, 137 and 3 in the tree stage
(functional, then the test modes), 40 in global routing, 72 and 17 in the
ECO's first and test-mode passes. The top's first pass lost no setup on
``scan_en`` this time (+53.7 ps after its routing).

5. Hand-off
===========

``make handoff`` wrote the views of both levels from this run, and ``make
check-handoff-sdc`` read each level's four SDC files alone in a plain timer
session at SS, TT and FF: 24 sessions, each PASS. The manifests name run
cluster-eco-16 (and its lane), the newest ECO rows of the run table at
commit 7690008, since this run's rows were added after it; the views are
those of runs lane-eco-18 and cluster-eco-17. ``make hold-classes`` on the
final databases gives the hold cells by class: the lane 3,188 (register to
scan input 1,557, input port to register data 882, register to register
data 360, register to SRAM ``wd_in`` 312, the rest 77), the top 1,424
(register to SRAM ``wd_in`` 516, input port to register data 512, register
to register data 180, register to scan input 148, the rest 68).

6. Open
=======

- The SRAM lead (DR-14), as in Section 3; the trim of commit 271497f is
  tried on a copy (run lane-eco-17) and comes after this release.
- The top's hold cells, 1,424 against an aim of a few hundred; the classes
  and causes are those of ``runs/2026-12-28-top-hold.rst``.
- The 80 bytes by which the tree stage's database can differ between runs
  of the same inputs (Section 1).
