.. 2026-12-30-fabric-release.rst : refused access after a fabric reset, lane rebuilt, top laid out again

====================================================================
Refused access after a fabric reset: RTL mended, layouts begun again
====================================================================

Commit bb34b0f mends a defect of commit 53bf2d6: an access refused after a
fabric reset took up to six ``hclk`` cycles, against the four of "QEV
Cluster Interface", Section 2.4. Commit f234217 completes the sign-off
crossing entry for the mend. The build folder was empty on this machine,
so the lane was built again from its first stage and the top was started
at the mended RTL.

1. Defect and mend
==================

The fabric side keeps two synchronized copies of core-side state: the core
state (``clu_resets``, ``u_core_state_sync``) and the bridge acknowledge
(``clu_bridge``, ``u_acknowledge_sync``). Commit 53bf2d6 cleared both with
``fabric_rst_n``, which releases two ``hclk`` cycles after ``hresetn``. A
cleared copy reads as an available core and an open acknowledge, so after
a fabric reset the slave, which leaves reset with ``fabric_rst_n``, waited
two more cycles for the copies' true levels. With the core in reset or held
by MBIST, an access sampled at the first ``hclk`` edge after the release
then completed with ERROR six cycles after its address phase.

Both copies are now cleared by the ``hresetn`` pin. It is the reset of the
``hclk`` domain, released synchronously to ``hclk`` as AHB-Lite requires,
so the rule that every synchronizer is cleared only by a reset of its own
clock's domain still holds. The copies take their true levels in the two
cycles in which ``fabric_rst_n`` is still low, so the slave finds them
when it leaves reset. An access in the first cycle after the release now
waits two cycles with ``hreadyout`` low (four before) and then crosses or
is refused. Interface Section 5.1 and specification Section 6.2 say so.

2. Test
=======

The cluster bench's ``test=resets`` (``rst_n`` low) and ``test=mbist`` (the
core held by MBIST after the run, MBIST_RUN still 1) apply ``hresetn``
alone for the minimum length from a random phase, release it 0.3 ns after
an ``hclk`` edge, and sample a read of ID and then a write of POINTS at
the first, second, third and fourth ``hclk`` edge after the release. Each
must complete with ERROR at most four cycles after its address-phase edge.
The "before" column ran the new bench on the RTL of commit 2b49ea1, with
``+max_errors=100`` so that every case is reported (the bench as first
written, whose reset pulse was then moved into the bench's own
``fabric_reset`` task, with the same stimulus); each cell gives the
cycles of both accesses in both tests, which were equal.

===================================  ================  ================
Address phase sampled at             Before (2b49ea1)  After (bb34b0f)
===================================  ================  ================
first ``hclk`` edge after release    6, FAIL           4, pass
second edge                          5, FAIL           3, pass
third edge                           4, pass           3, pass
fourth edge                          3, pass           3, pass
===================================  ================  ================

A read of ID served in the first cycle after the release
(``fabric_first_access``) took 9, 10 and 10 ``hclk`` cycles in the three
such reads of ``test=resets`` after the mend, and 11 in the one read that
ran before the bench stopped on the first failure at commit 2b49ea1.

On the mended RTL the unit benches (``tb/unit/run.sh``), the four-state
power-on check (``tb/reset_x``), the cluster bench's 12 runs with coverage
and mutants (``signoff run --only lock,design,bench,mutants,coverage``:
bench 17 of 17, mutants 2 of 2, coverage 3 of 3) and ``.ci/run`` on a clean
clone of commit bb34b0f (18 of 18 steps) pass.

3. Crossing entry
=================

``signoff run --only crossings`` on the top's placed database at commit
bb34b0f (a copy of the configuration in the build folder, pointing at
``5_detail_place.odb``) failed in func and mbist: ``hresetn`` reached
``u_resets.core_down_sync`` and ``u_bridge.released_sync``, the second
stages of the two synchronizers, which the check names by their output
nets, while the reset entry listed only the instance patterns. Commit
f234217 adds both names. The check then passed, 16 of 16 items, the reset
entry with 8 crossings (6 at commit 53bf2d6).

4. Runs
=======

The lane's RTL and flow did not change. ``make -j2 -k lane-views
lane-final`` ran from 15:49 at commit 2b49ea1 in an empty build folder
(runs lane-place-14 to lane-eco-23) and ended at 19:12. Its stage reports
equal those of runs lane-place-13 to lane-eco-22: setup +14.6 ps and hold
+8.8 ps after the tree, -0.2 ps and +14.1 ps at global route, +16.0 ps and
+3.7 ps after detailed routing, 1,789, 1,270, 110 and 18 hold buffers, the
ECO's router stop at ``u_colbuf.ram_rdata[869]/SE`` and its new session,
and the last pass's +15.2 ps at SS and +9.7 ps at FF.

``signoff run signoff/qev_lane.toml --release`` on the rebuilt lane ended
in SIGNOFF PASS, 29 checks passed, ``record`` 15 of 15: setup +15.4 ps,
hold +9.7 ps, cell area 7,729.8 um2, 46.0 mW, each figure equal to the
lane's rows of ``runs/signoff.csv``. The lane's own checks of this run
pass: the scan-input proof (8 of 8 inputs), the chain check (lengths 1,016
and 1,017, 0.10%, 8 boundary lockups) and the scan shift of every chain
(8,648 bits).

``make handoff-qev_lane HANDOFF_RUN_qev_lane=lane-eco-23`` wrote the lane's
hand-off views at commit 1658228 with a clean tree, and its 12 SDC sessions
(four modes at SS, TT and FF) pass.

The top ran ``make -k cluster-final`` at commit bb34b0f from 19:13, on the
views of run lane-eco-23, and wrote its GDS at 21:44 (runs
cluster-place-17 to cluster-eco-25). Its stage reports
(``build/qev_cluster/reports``):

========================  =================  ================
Stage                     Setup at SS        Hold at FF
========================  =================  ================
Clock tree                +6.4 ps            +1.2 ps
Global route              -32.0 ps           +10.0 ps
Detailed route            +45.8 ps           -0.6 ps
ECO, first pass           -22.9 ps           +5.7 ps
ECO, test-mode pass       +953.6 ps (scan)   +10.2 ps (scan)
ECO, last pass            +23.1 ps           +6.0 ps
========================  =================  ================

At global route one endpoint was over, ``u_collect.u_ram.compare_odd`` to
``collect_error`` across the die; detailed routing met it. The first ECO
pass placed 35 hold buffers and, after its rerouting, read -22.9 ps at SS on
``scan_en`` to the scan-enable pins of ``u_collect.held_data``: the flow's
constraints leave ``scan_en`` free and time it against ``clk``, and the hold
buffers that the test modes need on it (two ``HB4xp67``, 337 ps) put it
over. Sign-off's func mode holds ``scan_en`` at 0, and its scan modes time
it against ``tck``. The last pass sized three SRAM lead buffers, moved ``clock_lead_2`` to an
earlier input net, repaired the slew at two pins and the setup to +23.6 ps
(+23.1 ps after its rerouting); its second run had nothing to repair. The flow inserted
1,484 hold buffers (1,237 in the tree stage, 134 in the test modes, 64 at
global route, 35 and 14 in the ECO); the final netlist holds 1,490 delay
cells.

Sign-off of run cluster-eco-25: ``signoff run --record`` SIGNOFF PASS, 29
checks passed; ``signoff run --release`` (own output folder, beside it)
SIGNOFF PASS, 30 checks passed, ``record`` among them. Setup +23.1 ps, hold
+9.3 ps, IR VDD 1.55% and VSS 1.45%, 214.6 mW, cell area 3,320.2 um2.
``make handoff`` wrote the top's views at commit a34524f (tree clean) and
``make check-handoff-sdc`` passed 24 of 24 sessions. Hold cells by class
(``make hold-classes-qev_cluster``): 1,371 after the tree, 1,494 final:
register to SRAM ``wd_in`` 580 and 26, port to register data 523, register
to register 184, register to scan input 145, the rest 36.

Own checks: chains and scan shift (37,520 bits) pass; flat timing 48 of 48
(setup +23.1 ps at SS, hold at least +8.2 ps at FF); layout figures pass;
MBIST exit done 5,273 cycles after the start, none failing; insertion
495.8 ps SS and 364.9 ps FF from ``clk``, 542.0 ps from ``tck``; skew
80.8 ps and 67.6 ps within a lane. ``make clock-insertion`` fails on the
lanes' SRAM lead at FF (20.2 to 30.8 ps, unchanged); the top's SRAMs read
26.8 to 28.8 ps at SS and 20.3 to 27.4 ps at FF. Not run: ``make
exit-mbist-fault``, ``exit-tap``, ``clock-slew``.

5. Open
=======

- The SRAM lead (DR-14), ``u_colbuf.u_ram1`` 0.8 ps over at FF in each lane.
- The top's hold cells, 1,494 against an aim of a few hundred.
- The lane bench at ``WORD_BITS`` = 16 stays a CI step (``signoff/pending``).
- The planted-fault and TAP exit runs and the clock-slew check were not run
  on this layout.
