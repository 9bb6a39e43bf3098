.. 2026-12-29-release-attempt.rst : release attempt at commit 22b50dc, the top's slew miss and its repair in the ECO's last pass

=====================================================================
Release attempt at commit 22b50dc: the top misses two slew limits
=====================================================================

This record covers a release attempt of commit 22b50dc (release 1.1 with
the lead trim of commit 271497f), from a fresh clone and an empty build
folder, the cause of its one sign-off failure at the top, the repair of
that class in the ECO's last pass (commit 7ef36a1) and a trial of it on a
copy of the attempt's top.

1. The attempt
==============

A fresh clone of commit 22b50dc with an empty build folder ran ``make -j2
-k signoff`` from 01:30 to about 06:10 (runs lane-place-11 to lane-eco-19
and cluster-place-14 to cluster-eco-18). The lane's databases up to
detailed routing are byte-equal to those of release 1.1 (runs lane-place-10
to lane-route-10, same MD5 of ``5_detail_place.odb``, ``7_cts.odb`` and
``8_route.odb``); its ECO differs by the trim. The top's databases differ
from release 1.1's from placement on, since they are built on the new
lane's views.

=====================================  ======================  ======================
Figure                                 release 1.1 (7690008)   attempt (22b50dc)
=====================================  ======================  ======================
Lane ``signoff run``                   SIGNOFF PASS, 28        SIGNOFF PASS, 28
Lane ``signoff run --release``         SIGNOFF PASS, 29        SIGNOFF PASS, 29
                                       (record 15 of 15)       (record 15 of 15)
Lane setup at SS, hold at FF           +16.1 ps, +9.8 ps       +15.4 ps, +9.7 ps
Lane cell area                         7,729.9 um2             7,729.8 um2
Lane hold buffers (tree, route, ECO)   3,188                   3,187 (1,789, 1,270,
                                                               110 + 18)
Lane SRAM leads, flat, SS              16.7 to 38.3 ps         20.6 to 29.4 ps
Lane SRAM leads, flat, FF              17.2 to 39.2 ps         20.2 to 30.8 ps
Top ``signoff run``                    SIGNOFF PASS, 29        SIGNOFF FAIL, 28 passed,
                                                               ``electrical`` 21 of 25
Top setup, hold (sign-off)             +54.8 ps, +8.2 ps       +54.5 ps, +10.0 ps
Top power                              214.67 mW               214.62 mW
Top hold cells (tree, test modes,      1,424                   1,490 (1,219, 154, 36,
route, ECO passes)                                             56, 25, 0)
Top SRAM leads, flat, SS               17.1 to 21.8 ps         16.1 to 28.1 ps
Top SRAM leads, flat, FF               11.9 to 22.5 ps         10.5 to 25.1 ps
Flat timing at the top                 +43.4 ps SS, +9.6 FF    +53.2 ps SS, +9.7 FF
Insertion from ``clk`` at SS           506.7 ps                498.4 ps
Skew across the hierarchy, SS          93.3 ps                 82.2 ps
Skew within a lane, SS                 67.5 ps                 67.6 ps
=====================================  ======================  ======================

The lane's first ECO pass stopped once on a pin without an access point
(DRT-1231 at ``u_colbuf.ram_rdata[869]/SE``) and went on in a new session
with that net's wires destroyed, to no router violation. The own checks
that ran on the final layouts passed but one: chains, scan shift (8,648
bits in the lane, 37,520 at the top), the scan-input proof, utilization
52.4%, SLVT 4.1% of the lane's cells, flat timing in every mode at SS and
FF, the MBIST exit run (done 5,273 cycles after the start, no macro
failing), the 20 planted faults (each raising its own macro's flag) and the
TAP sequences. ``make clock-insertion`` failed on the SRAM lead: the lanes
read 20.2 to 30.8 ps at FF (``u_colbuf.u_ram1`` 0.8 ps over) and the top
10.5 to 28.1 ps (``u_stage.u_ram_lo`` and ``u_ram_hi`` short). The top's
``--release`` run, ``make handoff`` and the hold classes were not run,
since the top's ``signoff run`` failed.

2. Cause of the top's failure
=============================

``electrical`` failed on slew in every mode at SS: two pins over 320 ps,
``_26169_/B`` at 338.3 ps and ``_26172_/B`` at 338.2 ps. Both are sinks of
``net3609``, driven by ``place3609`` (BUFx5, at x 194 um, y 28 um) to three
loads: one beside the driver (133 ps) and two AND4 cells 140 um to the west
and 39 um to the north (``report_net``: 45.0 fF of wire, 1.1 to 1.6 fF of
pins). The buffer's output reads 127 ps; the rest is the wire's own
resistance to the far sinks.

The ECO's reports give the net's history. The router's final report
before the ECO (``8_route.txt``) lists one other pin over the limit
(``_26167_/A``, 339.8 ps), and the first pass's slew repair (7 nets, 5
buffers) removed it. The first pass then rerouted the nets that it touched
and those of the cells around them; after that rerouting ``net3609`` reads
338.3 ps in the first pass's own closing report (``8_eco.txt``), and the
test-mode pass (``8_eco_test.txt``) and the last pass (``8_eco_check.txt``)
report the same two pins, since neither repaired slew: the test-mode pass
repairs only hold in the test modes, and the last pass only setup and hold
and the SRAM leads. The class, a slew made by the ECO's own rerouting,
passed unseen in release 1.1 because no rerouted net crossed the limit
there.

3. Repair
=========

The ECO's last pass (``flow/eco_repair.tcl``, commit 7ef36a1) now counts
the pins over their slew limit and the drivers over their capacitance
limit on the extracted parasitics (``sta::max_slew_violation_count``,
``sta::max_capacitance_violation_count``); where any is over, it runs the
same ``repair_design`` as the first pass (10% margins) before setup and
hold, and judges setup and hold again after it. Since the last pass runs
twice (commit a69a40f), the second run repairs what the first run's
rerouting leaves.

4. Trial
========

A copy of the attempt's top (its final ``8_eco.odb`` and extraction, after
the one last pass of commit 22b50dc) ran the last pass twice with commit
7ef36a1's flow, ten threads, in a scratch folder (run cluster-eco-22;
``8_eco_check.log`` and ``8_eco_check2.log``). The first run also applied
the earlier input nets of commit a69a40f to the two ``u_stage`` lead
buffers:

- first run: slew over its limit at 2 pins, capacitance at none;
  ``repair_design`` repaired 4 nets with 1 buffer, and the count read 0
  pins after it; ``clock_lead_2`` (``u_ram_hi``) moved to
  ``clock_tap_west_north_out`` as BUFx3 (predicted 21.4 ps at SS, 23.3 ps
  at FF), ``clock_lead_3`` (``u_ram_lo``) to
  ``clknet_0_clock_tap_west_south_out`` as BUFx3_L (20.7 and 28.7 ps
  predicted); 22 nets routed again, no router violation; setup +54.5 ps at
  SS, hold +10.0 ps at FF before the rerouting.
- second run: no slew or capacitance over its limit; leads read on the
  first run's extraction: ``clock_lead_0`` 26.0 and 25.1 ps,
  ``clock_lead_1`` 28.1 and 22.0 ps, ``clock_lead_2`` 24.0 and 24.2 ps,
  ``clock_lead_3`` 16.6 and 22.9 ps, resized to BUFx5_L for 27.1 and
  26.0 ps (SS and FF); 13 nets routed again, no router violation.

The trial's final database (``finish.tcl``, the GDS by the flow's KLayout
command) then ran the top's whole ``signoff run`` in that scratch folder,
eight jobs, on the attempt's lane and its sign-off output: **SIGNOFF PASS,
30 checks passed** (``record`` 16 of 16 against the run table of commit
5032f4e), among them ``electrical`` 25 of 25, ``slack`` 90 of 90 (setup
+54.4 ps, hold +8.0 ps), ``clocks`` (clock edge 46.0 ps at TT), ``ir``
(VDD 1.55%, VSS 1.45%) and ``drc``; 214.6 mW, cell area 3,321.9 um2. The
script of ``make clock-insertion``, run by hand in func at SS and FF on
the trial's netlists and extraction, reads the top's four SRAM leads at
24.0 to 28.1 ps at SS and 22.0 to 26.0 ps at FF, in the band for the first
time at the top; the lanes' stay at 20.6 to 29.4 ps and 20.2 to 30.8 ps,
since the lane is the attempt's; insertion 498.4 ps, skew 82.2 ps across
the hierarchy and 67.6 ps within a lane at SS, as in the attempt. The
scan-mode sessions of that check, flat timing, the exit runs and
``--release`` were not run on the trial.

This is a trial on a copy, not a release: the top's first passes ran at
commit 22b50dc, and the last passes at commit 7ef36a1.

5. Open
=======

- These are a trial's figures. Release 1.2, both levels built from an
  empty folder at commit 7ef36a1, holds the change
  (``runs/2026-12-29-release-1.2.rst``).
- The lanes' ``u_colbuf.u_ram1`` lead reads 30.8 ps at FF, 0.8 ps over the
  band, and the trim finds no master of its buffer for both corners
  (20.8 ps at SS, 31.1 ps at FF with BUFx2_SL). It stays in
  ``signoff/pending``.
- A slew that the last pass's own rerouting makes is repaired by the second
  run of the last pass; one made by the second run's rerouting is not
  repaired in the flow, and sign-off would find it.
