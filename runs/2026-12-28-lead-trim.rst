.. 2026-12-28-lead-trim.rst : the SRAM lead trimmed in the ECO's last pass; a trial on the lane

=====================================================================
The SRAM lead trimmed in the ECO's last pass, and a trial on the lane
=====================================================================

This record gives the cause of the lanes' SRAM lead miss after run
lane-eco-16 (DR-14), the fourth attempt at the lead (commit 271497f), a
trial of it on copies of the final databases of runs lane-eco-16 and
cluster-eco-16, and the cause of the setup loss on ``scan_en`` in the top's
first ECO pass, which the record of that run left unread.

1. Cause of the lanes' miss
===========================

``make clock-insertion`` read ``u_colbuf.u_ram1`` 36.5 ps ahead of its 266
wrapper registers at SS in run lane-eco-16, where the ECO's first pass had
sized ``clock_lead_1`` (BUFx3 of the super-low flavour to BUFx5 of the low
flavour) for 29.1 ps. The same timer session as the ECO's, run on the
databases before and after that pass (late arrivals, SS):

==========================================  ===================  ===================
``clock_lead_1``                            Before the ECO       After the ECO
==========================================  ===================  ===================
Arrival at its input ``A``                  174.8 ps             164.9 ps
Arrival at its output ``Y``                 233.8 ps             222.6 ps
Wrapper registers' mean                     269.9 ps             267.4 ps
Lead, late arrivals                         33.1 ps (29.1 sized) 41.9 ps
==========================================  ===================  ===================

The sizing read the new master on the routed parasitics of the nets as they
were. The pass then destroys and routes again every net of a cell that it
resized or moved, so the buffer's input net, a trunk net
(``clknet_2_3_0_clk_regs``, six sinks), got a new route that arrives 9.9 ps
earlier. The other three leads came out within 1 ps of their sizing.

2. Change (commit 271497f)
==========================

The ECO's last pass (``ECO_PASS = check``) now reads each SRAM's lead on the
parasitics of the routing that the passes before it left, as the
clock-insertion check reads it: each clock pin's latency midway between its
early and late arrival, at SS and at FF, over the mean of the wrapper's
registers. Where the lead lies outside 20 to 30 ps at either corner, it
tries every lead master (the super-low flavour from BUFx2 to BUFx16f, the
low and regular flavours from BUFx2 to BUFx5) and keeps the one whose worse
corner is nearest 25 ps (``trim_sram_leads`` in ``flow/clock_taps.tcl``).
The repair of setup and hold that follows sees the new clock; the trimmed
buffers' nets are routed again with the rest. The pass's early exit now
also needs every lead within its band. The loop over masters is shared with
the first pass's branch sizing (``choose_master``); on the database of run
lane-route-9 the first pass's sizing chooses the same masters and reads the
same leads as in run lane-eco-16.

3. Trial
========

The last pass with the change ran on a copy of the final database of run
lane-eco-16 (``8_eco.odb`` and its extraction, four threads; run lane-eco-17), then the
final stage and ``signoff run`` on the lane, in a scratch folder:

.. code-block:: text

   eco: trim clock_lead_0     BUFx5_ASAP7_75t_L    kept  lead  24.3 ps at SS,  22.8 ps at FF
   eco: trim clock_lead_1     BUFx5_ASAP7_75t_L    -> BUFx2_ASAP7_75t_SL    lead  36.5 ->  19.0 ps at SS,  37.2 ->  29.0 ps at FF
   eco: trim clock_lead_2     BUFx4_ASAP7_75t_L    -> BUFx3_ASAP7_75t_SL    lead  17.5 ->  27.9 ps at SS,  21.2 ->  26.7 ps at FF
   eco: trim clock_lead_3     BUFx3_ASAP7_75t_SL   -> BUFx5_ASAP7_75t_SL    lead  17.8 ->  25.7 ps at SS,  18.3 ->  20.4 ps at FF
   eco: cells moved 0, resized 3; wires destroyed on 32 of 32 nets
   eco: router violations left: 0
   eco: after routing:  slow setup 16.1 ps hold 38.7 ps  fast setup 236.8 ps hold 9.9 ps

The scripts of ``make clock-insertion`` on the trial lane (lane alone, flat,
functional constraints):

=====================  ==================  ==================  ==================  ==================
Lead                   Run lane-eco-16,    Run lane-eco-16,    Trial, SS           Trial, FF
                       SS                  FF
=====================  ==================  ==================  ==================  ==================
``u_colbuf.u_ram0``    24.3 ps             22.8 ps             24.3 ps             22.8 ps
``u_colbuf.u_ram1``    36.5 ps             37.2 ps             19.0 ps             29.0 ps
``u_colbuf.u_ram2``    17.5 ps             21.2 ps             28.1 ps             26.9 ps
``u_colbuf.u_ram3``    17.8 ps             18.3 ps             25.5 ps             20.3 ps
=====================  ==================  ==================  ==================  ==================

Each lead after rerouting is within 0.2 ps of what the trim read before it:
in this pass the trunk nets had already been routed again by the first pass,
and their second route arrived as their first. The trial lane's ``signoff
run`` ends in SIGNOFF PASS, 29 checks passed (setup +15.5 ps at SS, hold
+9.9 ps at FF, 7,730.4 um2); skew within the lane 65.8 ps at SS and
62.0 ps at FF.

The lead is still missed by 1.0 ps: for ``u_ram1`` no master meets the band
at both corners. BUFx2 of the super-low flavour gives 19.0 ps at SS and
29.0 ps at FF, the next masters 21.4 and 31.7 ps (BUFx5, regular), 26.5 and
32.2 ps (BUFx4, low) and 37.6 and 37.9 ps (BUFx3, super-low). The weak
buffers' delay into the macro's clock pin grows faster at SS than at FF.

At the top the trim changes nothing. On a copy of run cluster-eco-16's final
database it keeps ``u_collect`` and ``u_const`` (21.8 and 22.1 ps at SS,
22.9 and 21.4 ps at FF) and finds no better master for ``u_stage``'s two
SRAMs, 18.9 and 20.0 ps at SS and 12.6 and 13.2 ps at FF on BUFx12f. The
tree stage already took their branches from the first net of their clock
tap's tree (``clknet_0_clock_tap_west_north_out`` and
``clknet_1_1_0_clock_tap_west_south_out``) with the largest buffer that
helps; more lead needs a branch from the trunk ahead of the tap.

The change is in the flow from commit 271497f. It was not part of any
release run: both levels need the tree stage and every later stage built
again with it, since the lane's change reaches the top through its views.

4. The top's setup loss on ``scan_en``
======================================

In run cluster-eco-16 the first pass ended at -94.5 ps of setup at SS
after routing, from +53.8 ps after its repair. The worst path in its report:

.. code-block:: text

    0.0  478.2 ^ input external delay
    2.9  481.1 ^ scan_en (in)
   34.0  515.1 ^ fanout875/Y (BUFx10_ASAP7_75t_R)
  226.9  742.0 ^ hold7346/Y (HB4xp67_ASAP7_75t_R)
   96.3  838.3 ^ place4584/Y (BUFx3_ASAP7_75t_L)
   ...
    9.2 1548.9 ^ copy_data[235]/SE (SDFHx1_ASAP7_75t_L)

The first pass's hold repair put a delay cell (``hold7346``, HB4xp67) right
behind the port's first fanout buffer, ahead of the whole buffer tree that
carries ``scan_en`` to the top's scan enables, to meet the 0 ps minimum
input delay of ``scan_en``. Its repair judged setup on an estimate of the
new net; routed, the delay cell drives the tree's first wire in 226.9 ps at
SS. The last pass's setup repair resized ``hold7346`` to BUFx4 of the
super-low flavour (+55.5 ps at SS). The record of run cluster-eco-16 first
called that change a threshold-voltage swap, and is corrected. The hold that it was added for stays met at sign-off (+9.0 ps
worst at FF).

5. Not done
===========

- Neither level was built again with the change; the figures of Section 3
  are a trial on copies, not a sign-off of the flow at commit 271497f.
- The top's ``u_stage`` leads need a branch ahead of the clock tap; not
  tried.
- The ECO's last pass reads the router's report of the first pass
  (``8_eco_drc.rpt``) also at the top, where the test-mode pass ran in
  between and wrote its own (``8_eco_test_drc.rpt``). Both passes ended
  with no violation in every run so far, so nothing was missed; not changed.
