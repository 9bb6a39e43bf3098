.. 2026-12-30-port-defects.rst : four port defects mended, both levels laid out again from an empty folder

==========================================================================
Port defects: RTL mended and both levels laid out again at commit 53bf2d6
==========================================================================

Four defects were seen at the ports of release 1.2 (commit 7ef36a1). Commit
53bf2d6 mends them in the RTL, adds a test for each, and closes the
interface's open cases in the documents. Both levels were then built from
an empty build folder at that commit and signed off again.

1. Defects and fixes
====================

- ``hreadyout`` was low at the first ``hclk`` edge of a fabric reset,
  because it was derived from the address-phase register, which
  ``hresetn`` clears only on that edge. AHB-Lite requires a slave to drive
  HREADYOUT high in reset. ``clu_ahb`` now ORs the inverted ``hresetn``
  pin into ``hreadyout``, as ``col_ready`` and ``res_valid`` are forced by
  the ``rst_n`` pin.
- At ``WORD_BITS`` = 16 the lane computed no point: ``lane_seq`` fixed its
  step at 18 cycles (the 144-cycle slot of W = 32) and loaded a product
  every 144 cycles into a multiplier that takes 544. The sequencer now
  takes ``WORD_BITS`` from the lane and steps every (2s^2 + 2s) / 8 cycles
  with a wait counter of matching width. At W = 32 its logic is unchanged:
  the lane's netlist gave the same layout figures as release 1.2 at every
  stage (Section 3). ``model/schedule.py`` checks the one committed table
  and the RTL's constants at both widths.
- A fabric reset could hang the slave, and a core reset could end a read
  with a one-cycle ERROR or an OKAY with stale data. Each synchronizer was
  cleared by the reset pin of the domain that drove it, so its output
  changed between the edges of the clock it fed, and the flops behind it
  could split. Every ``cell_sync2`` is now cleared by the synchronized
  reset of its own clock's domain (``bist_rst_n`` in ``clk``,
  ``fabric_rst_n`` in ``hclk``, ``trst_n`` in ``tck``), in ``clu_bridge``,
  ``clu_resets``, ``clu_mbist`` and ``clu_tap``. The request, acknowledge
  and core state cross inverted, so a copy cleared by its own side's reset
  reads as a handshake still open and that side waits for the far side's
  true level. The sign-off crossing entry for the resets now covers only
  the two reset synchronizers.
- Clearing the MBIST run synchronizer with the core reset lengthened a
  release of the core, at the end of a core reset with MBIST_RUN at 1,
  from one to three ``clk`` cycles before MBIST took it again (one cycle
  before this change). ``core_rst_n`` is now released one cycle after the
  lane reset stages and is held by the MBIST request as well as the MBIST
  mode, so the core stays held.

2. Tests
========

Each defect has a test that failed on the RTL of commit 8bdf926 and passes
on commit 53bf2d6. The table below gives the results, from runs of the
benches on copies of the tree with the old files put back. The MBIST test
ran before on the new synchronizer clears without the ``core_rst_n``
change, since the old ``clu_resets`` has no MBIST request input. The
crossing runs read a netlist synthesized from the RTL and placed on stub
lane views, so the scan lockup entry matched nothing there and failed in
every run; the table gives the reset entry's result.

==========================================  =====================================  ==========================  ========
Test                                        Defect and stimulus                    Before                      After
==========================================  =====================================  ==========================  ========
Cluster ``test=resets`` and ``reset_min``,  ``hreadyout`` in a fabric reset:       FAIL, ``hreadyout`` 0 1 ps  PASS
port monitors                               ``hresetn`` 500 ps after an ``hclk``   after the fall
                                            edge while a STATUS read waits
``tb/reset_x``                              ``hreadyout`` at power-on, before the  FAIL, ``hreadyout`` X       PASS
                                            first ``hclk`` edge
``tb/lane/run_width.sh``, ``test=single``   lane at WORD_BITS = 16, one point      FAIL, product loaded while  PASS
                                                                                   the waiting buffer full
``model/schedule.py --check``               sequencer step at WORD_BITS = 16       FAIL, STEP_CYCLES 18, not   PASS
                                                                                   68
``tb/unit/ctrl_ahb_tb``, request split      ``hresetn`` 1 ps after the ``clk``     FAIL, next access           PASS, 0
                                            edge that takes a read, 8 trials       unanswered after 1,000      splits
                                                                                   ``hclk`` cycles
``tb/unit/ctrl_ahb_tb``, answer split       ``rst_n`` 1 ps after the ``hclk``      FAIL, 16 of 16: 8 one-      PASS, 0
                                            edge that completes a read, 16 trials  cycle ERRORs, 8 OKAYs with  splits
                                                                                   stale data
``tb/unit/ctrl_mbist_tb``                   core reset with MBIST_RUN at 1, in a   FAIL, core released for 3   PASS
                                            run and after it                       cycles
Sign-off ``crossings``, reset entry         RTL netlist, entry narrowed to the     FAIL, 14 unlisted           none
narrowed                                    two reset synchronizers                crossings (synchronizer     unlisted
                                                                                   clears)
==========================================  =====================================  ==========================  ========

3. Run
======

An empty build folder ran ``make -j2 -k lane-views lane-final`` at the
RTL of commit 53bf2d6 from 01:57, and then ``make -j2 -k signoff`` from
04:45 to 08:22 (runs lane-place-13 to lane-eco-22 and cluster-place-16 to
cluster-eco-24). The top's ``signoff run --record`` was started by hand at
07:35, with the command of ``make signoff``, so that it ran beside the own
checks; ``make``'s own start of it then stopped on the busy output folder,
and ``make`` ended with status 2 for that target and for ``make
clock-insertion`` (Section 5). ``signoff run --release`` ran on the lane
with its own output folder; on the top it was started and stopped after
ten minutes to free the cores, so the top has no ``--release`` verdict.

The lane's stage reports, hold-buffer counts (1,789 in the tree stage,
1,270 in global routing, 110 and 18 in the ECO) and sign-off figures equal
those of release 1.2: ``signoff run --record`` left the lane's rows of
``runs/signoff.csv`` unchanged.

The top's stages (``build/qev_cluster/reports``):

========================  =================  ================
Stage                     Setup at SS        Hold at FF
========================  =================  ================
Clock tree                +0.6 ps            +2.2 ps
Global route              +1.1 ps            +10.0 ps
Detailed route            +67.3 ps           -15.3 ps
ECO, first pass           +67.3 ps           +7.2 ps
ECO, test-mode pass       +936.5 ps (scan)   +9.8 ps (scan)
ECO, last pass            +64.1 ps           +9.8 ps
========================  =================  ================

The first pass placed 40 hold cells and lost no setup in its rerouting
(+67.3 ps before and after), the test-mode pass 31. The last pass sized
two SRAM lead buffers and moved ``clock_lead_3`` to an earlier input net,
and its second run found nothing to change. After detailed routing the worst
hold at FF, -15.3 ps, was a scan input from a port (``scan_in[7]`` to
``u_collect.pre_valid``), and the first pass repaired every miss.

4. Sign-off
===========

- Lane, run lane-eco-22: ``signoff run`` SIGNOFF PASS, 28 checks passed;
  ``signoff run --release`` SIGNOFF PASS, 29 checks passed, ``record`` 15
  of 15. Setup +15.4 ps at SS, hold +9.7 ps at FF.
- Top, run cluster-eco-24: ``signoff run --record`` SIGNOFF PASS, 29 checks passed
  (``slack`` 90 of 90 items in every mode and corner, ``crossings`` 16 of
  16 with the narrowed reset entry, ``electrical``, ``ir``, ``clocks``,
  ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``bench`` 17 of 17,
  ``mutants``). Setup +66.0 ps, hold +8.6 ps; cell area 3,343.8 um2; power
  214.61 mW.

5. Own checks of the final layouts
==================================

All pass but the lanes' SRAM lead at FF in ``make clock-insertion``, as in
release 1.2:

- scan-input proof; chains of both levels (lane 1,016 to 1,017 flops, top
  4,621 to 4,626, 0.11%, segments 557 to 558, 40 boundary lockups and 2 at
  clock-tree changes); scan shift of every chain (8,648 bits in the lane,
  37,520 at the top);
- flat timing in every mode at SS and FF, 48 of 48 items: setup +53.2 ps
  at SS (func and mbist), +971.3 ps in scan capture and +974.9 ps in scan
  shift; hold +9.7 ps at FF in every mode;
- layout figures: SLVT 4.1% of the lane's cells and 4.2% of the top's,
  lane utilization 52.4%, channels 10.85 and 11.43 um, routing layers M1
  to M6 in the lane and M1 to M7 at the top;
- MBIST exit on the final netlists, done 5,273 cycles after the start with
  no macro failing, each of the 20 planted faults raising only its own
  flag, and the TAP runs (IDCODE 0x1051E001, BYPASS, scan-mode select and
  readback);
- insertion from ``clk`` 501.4 ps at SS and 368.9 ps at FF, from ``tck``
  545.9 ps at SS (at most 595 ps); skew across the hierarchy 85.1 ps at SS
  and 82.6 ps at FF (at most 100 ps); skew within a lane 67.6 ps at SS and
  64.1 ps at FF (at most 80 ps);
- SRAM lead (DR-14): the top 22.4 to 27.6 ps at SS and 20.8 to 25.9 ps at
  FF, in the band; the lanes 20.6 to 29.4 ps at SS and 20.2 to 30.8 ps at
  FF, ``u_colbuf.u_ram1`` 0.8 ps over 30 ps at FF, which fails the check in
  all four modes at FF.

6. Figures against release 1.2
==============================

The hold cells are counted by ``scripts/hold_classes.tcl`` on the tree
stage's and the final databases.

========================================  ==========================  ==========================
Figure                                    Release 1.2 at 7ef36a1      Commit 53bf2d6
========================================  ==========================  ==========================
Lane setup at SS, hold at FF (sign-off)   +15.4 ps, +9.7 ps           +15.4 ps, +9.7 ps
Top setup, hold (sign-off)                +39.9 ps, +8.2 ps           +66.0 ps, +8.6 ps
Top hold cells, tree stage and final      1,373 and 1,491             1,316 and 1,415
Top hold cells into SRAM ``wd_in``        582 and 23                  526 and 15
Top hold cells, port to register data     528                         532
Flat timing, setup at SS, hold at FF      +39.9 ps, +9.7 ps           +53.2 ps, +9.7 ps
Insertion from clk at SS                  498.3 ps                    501.4 ps
Skew across the hierarchy, SS and FF      82.2 ps, 80.6 ps            85.1 ps, 82.6 ps
Top's SRAM lead, SS and FF                23.9 to 28.1, 22.0 to 26.0  22.4 to 27.6, 20.8 to 25.9
Lanes' SRAM lead, SS and FF               20.6 to 29.4, 20.2 to 30.8  20.6 to 29.4, 20.2 to 30.8
========================================  ==========================  ==========================

The final top holds 1,415 hold cells: register to SRAM ``wd_in`` 526 and
15 more that also reach a scan input, input port to register data 532,
register to scan input 159, register to register data 157, the rest 26.

7. Open
=======

- The SRAM lead (DR-14): ``u_colbuf.u_ram1`` in each lane, 30.8 ps at FF,
  0.8 ps over the band, unchanged, since the lane's layout is that of
  release 1.2.
- The top's hold cells, 1,415 against an aim of a few hundred.
- The top has no ``--release`` verdict at this commit (Section 3).
- The lane bench at ``WORD_BITS`` = 16 is a CI step outside sign-off,
  whose bench rules allow no parameter override (``signoff/pending``).
- Not run on the new RTL: ``make handoff`` and ``make check-handoff-sdc``;
  the hand-off views of release 1.2 do not hold the mended RTL.
