.. 2026-12-29-release-1.2.rst : release 1.2, both levels built from an empty folder at commit 7ef36a1

=====================================================================
Release 1.2: both levels built from an empty folder at commit 7ef36a1
=====================================================================

Release 1.2 is the state of commit 7ef36a1: release 1.1 with the SRAM lead
trim of commit 271497f, the earlier input net for a short lead of commit
a69a40f, and the slew and capacitance repair in the ECO's last pass of
commit 7ef36a1 (``runs/2026-12-28-lead-trim.rst``,
``runs/2026-12-29-lead-rewire.rst``,
``runs/2026-12-29-release-attempt.rst``), built from nothing.

1. Run
======

A fresh clone of commit 7ef36a1 with an empty build folder ran ``make -j2
-k signoff`` from 14:35: every stage of both levels (runs lane-place-12 to
lane-eco-21 and cluster-place-15 to cluster-eco-23), the ``signoff run`` of
each level with ``--record``, and the own checks of the final layouts.
``make`` ended at 19:10 with status 2 for one target, ``make
clock-insertion``, which fails on the pending SRAM lead (Section 3).
``runs/signoff.csv`` holds the figures that these runs recorded.
``signoff run --release`` ran on each level in the clone, each with its own
output folder: the lane's from 16:52, once ``make`` had signed the lane off,
and the top's from 18:05, once the top's GDS was written, beside ``make``'s
own checks and its top ``signoff run``. Then ``make handoff`` and ``make
check-handoff-sdc`` wrote and checked the hand-off views, with the run
table rows of this record copied into the clone so that the manifests name
runs lane-eco-21 and cluster-eco-23.

The lane's databases are byte-equal to those of the attempt at 22b50dc
(runs lane-place-11 to lane-eco-19) up to the ECO's final database
(``8_eco.odb``, same MD5); its first ECO pass stopped on the same pin
without an access point (``u_colbuf.ram_rdata[869]/SE``) and went on in a
new session to no router violation, and its last pass, run twice, found
nothing to repair the second time. The top's placement is byte-equal to
the attempt's; its tree stage wrote a database that differs from the
attempt's in 291,705 bytes of the same length with the same log and
report, after which global routing gave the same report and detailed
routing another course (setup +44.2 ps at SS against +48.3 ps, hold
-9.1 ps against -8.6 ps before the ECO).

The top's ECO (``build/qev_cluster/logs/8_eco*.log``):

- first pass: setup +44.2 ps at SS and hold -9.1 ps at FF before it; the
  lead buffers sized (``clock_lead_0`` to ``clock_lead_3``: 21.2 to
  24.7 ps on the route stage's extraction, ``u_stage``'s two at 18.1 and
  21.6 ps at their best size), slew repaired, 57 hold cells, +54.3 ps and
  +10.0 ps after the repair; 753 nets routed again, no router violation;
  after that rerouting setup read +38.5 ps and hold +9.2 ps, and
  the same two sinks as in the attempt at 22b50dc, ``_26169_/B`` and
  ``_26172_/B``, read 340.3 ps against 320 ps (``8_eco.txt``);
- test-mode pass: 25 hold cells in scan capture, none in scan shift, 203
  nets routed again, no router violation;
- last pass, first run: slew over its limit at 2 pins, repaired
  (``repair_design``: 4 nets, 1 buffer), none after; ``clock_lead_1`` and
  ``clock_lead_0`` resized (28.2 and 25.9 ps at SS), ``u_stage``'s
  ``clock_lead_2`` and ``clock_lead_3`` moved to earlier input nets; 41
  nets routed again, no router violation; setup +39.9 ps, hold +10.0 ps;
- last pass, second run: ``clock_lead_3`` sized again to BUFx5_L (16.6 to
  27.2 ps at SS, 22.9 to 26.0 ps at FF); no slew or capacitance over its
  limit; 13 nets routed again, no router violation; setup +39.9 ps at SS,
  hold +10.0 ps at FF on the ECO's extraction.

2. Sign-off
===========

- Lane, run lane-eco-21: ``signoff run`` SIGNOFF PASS, 28 checks passed;
  ``signoff run --release`` SIGNOFF PASS, 29 checks passed, ``record`` 15
  of 15. Setup +15.4 ps at SS, hold +9.7 ps at FF; cell area 7,729.8 um2;
  power 45.995 mW; IR drop VSS 0.55%, VDD 0.41%; clock edge 46.2 ps at TT.
  Mutants: survivors 30 (``u_mont.wait_b`` bit 212 stuck at 1), 92
  (``u_mont.write_enable`` stuck at 1) and 98 (``u_colbuf`` ``seq_const``
  of bank 0 stuck at 1), as in release 1.1.
- Top, run cluster-eco-23: ``signoff run`` SIGNOFF PASS, 29 checks passed;
  ``signoff run --release`` SIGNOFF PASS, 30 checks passed, ``record`` 16
  of 16. Setup +39.9 ps, hold +8.2 ps, every mode and corner; the worst
  slew at SS 293.8 ps (``place3647/Y``, at most 320 ps); cell area
  3,322.1 um2; power 214.6 mW; IR drop VDD 1.55%, VSS 1.45%; clock edge
  45.9 ps at TT. Mutants 30 of 30 and 18 of 20 (control); survivors 102 and
  103, as in release 1.1.

3. Own checks of the final layouts
==================================

All pass but the lanes' SRAM lead at FF in ``make clock-insertion``:

- scan-input proof; chains of both levels (lane 1,016 to 1,017 flops, 0.10%;
  top 4,621 to 4,626, 0.11%, segments 557 to 558); scan shift of every chain
  (8,648 bits in the lane, 37,520 at the top);
- flat timing in every mode at SS and FF, 48 of 48 items, setup +39.9 ps at
  SS, hold +9.7 ps at FF;
- layout figures: lane utilization 52.4%, SLVT 4.1% of the lane's cells and
  4.2% of the top's, channels 10.85 and 11.43 um (at most 12 um), routing
  layers M1 to M6 in the lane and M1 to M7 at the top;
- MBIST exit on the final netlists, done 5,273 cycles after the start with
  no macro failing, each of the 20 planted faults raising its own flag, and
  the TAP runs (IDCODE 0x1051E001, BYPASS, scan-mode select and readback);
- insertion from ``clk`` 498.3 ps at SS and 367.1 ps at FF, from ``tck``
  540.9 ps at SS (at most 595 ps); skew across the hierarchy 82.2 ps at SS
  and 80.6 ps at FF (at most 100 ps); skew within a lane 67.6 ps at SS and
  64.1 ps at FF (at most 80 ps);
- SRAM lead (DR-14): the top 23.9 to 28.1 ps at SS and 22.0 to 26.0 ps at
  FF, in the band in every mode; the lanes 20.6 to 29.4 ps at SS, in the
  band, and 20.2 to 30.8 ps at FF, where ``u_colbuf.u_ram1`` is 0.8 ps over
  30 ps, which fails the check in all four modes at FF.

4. Figures against release 1.1
==============================

========================================  ==========================  ==========================
Figure                                    Release 1.1 at 7690008      Release 1.2 at 7ef36a1
========================================  ==========================  ==========================
Lane setup at SS, hold at FF (sign-off)   +16.1 ps, +9.8 ps           +15.4 ps, +9.7 ps
Lane hold buffers, tree stage and final   1,789 and 3,188             1,789 and 3,187
Lane utilization                          52.4%                       52.4%
Top setup, hold (sign-off)                +54.8 ps, +8.2 ps           +39.9 ps, +8.2 ps
Top hold cells, tree stage and final      1,295 and 1,424             1,373 and 1,491
Skew within a lane, SS and FF             67.5 ps, 64.0 ps            67.6 ps, 64.1 ps
Skew across the hierarchy, SS and FF      93.3 ps, 87.5 ps            82.2 ps, 80.6 ps
Insertion from clk and tck, SS            506.7 ps, 546.3 ps          498.3 ps, 540.9 ps
Lanes' SRAM lead, SS and FF               16.7 to 38.3, 17.2 to 39.2  20.6 to 29.4, 20.2 to 30.8
Top's SRAM lead, SS and FF                17.1 to 21.8, 11.9 to 22.5  23.9 to 28.1, 22.0 to 26.0
Flat timing, setup at SS, hold            +43.4 ps, +9.6 ps           +39.9 ps, +9.7 ps
Top IR drop, VDD and VSS                  1.55%, 1.45%                1.55%, 1.45%
========================================  ==========================  ==========================

The hold cells are counted from the stages' logs (``RSZ-0032``): the lane
1,789 in the tree stage, 1,270 in global routing, 110 and 18 in the ECO's
first and last passes; the top 1,219 and 154 in the tree stage
(functional, then the test modes), 36 in global routing, 57 and 25 in the
ECO's first and test-mode passes.

The top's setup fell from +54.8 ps to +39.9 ps. The first pass repaired
setup to +54.3 ps on the route stage's extraction and its rerouting of 753
nets left +38.5 ps; the last pass does not repair setup above its 15 ps
margin. The path that the rerouting slowed was not read.

5. Hand-off
===========

``make handoff`` wrote the views of both levels from this run, and ``make
check-handoff-sdc`` read each level's four SDC files alone in a plain timer
session at SS, TT and FF: 24 sessions, each PASS. The manifests name runs
lane-eco-21 and cluster-eco-23 at commit 7ef36a1 and mark the tree dirty:
``runs/signoff.csv`` (written by the ``signoff run`` of ``make signoff``)
and ``runs/runs.csv`` (this record's rows) differed from the commit. The
hand-off SDC headers give the mean register arrivals at SS that the port
budgets count from: ``clk`` 445.6 ps, ``hclk`` 130.2 ps, ``tck`` 399.6 ps
in the functional modes and 488.4 ps in the scan modes at the top, and
``clk`` 234.9 ps in the lane.

``make hold-classes`` on the final databases gives the hold cells by class:

- the lane 3,187 (register to scan input 1,557, input port to register
  data 882, register to register data 360, register to SRAM ``wd_in`` 311
  and 18 more that also reach a scan input, the rest 59);
- the top 1,491 (register to SRAM ``wd_in`` 582 and 23 more that also
  reach a scan input, input port to register data 528, register to
  register data 207, register to scan input 132, the rest 19), of which
  1,373 were placed by the tree stage.

6. Open
=======

- The SRAM lead (DR-14): ``u_colbuf.u_ram1`` in each lane, 30.8 ps at FF,
  0.8 ps over the band; no master of its lead buffer meets both corners.
- The top's hold cells, 1,491 against an aim of a few hundred; the classes
  and causes are those of ``runs/2026-12-28-top-hold.rst``.
- The tree stage's database can differ between runs of the same inputs
  with the same log (Section 1); the source was not found.
- The first ECO pass's loss of setup in its rerouting at the top (Section
  4), not read.
