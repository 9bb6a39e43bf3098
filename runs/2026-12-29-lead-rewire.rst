.. 2026-12-29-lead-rewire.rst : the top's short SRAM leads given an earlier input net

=====================================================================
The top's short SRAM leads given an earlier input net
=====================================================================

This record covers the cause of the top's short SRAM clock leads in
release 1.1 (``u_stage.u_ram_lo`` and ``u_stage.u_ram_hi``, DR-14), a fix
of the ECO's last pass (commit a69a40f) and its trials on copies of the
final databases of runs cluster-eco-17 and lane-eco-19. It is not a
release: a release attempt was built from commit 22b50dc, before this
change, and its top failed sign-off (``runs/2026-12-29-release-attempt.rst``).

1. Cause
========

The timer session of the ECO (both corners, the extraction of the final
layout, latency midway between early and late arrival as the clock
insertion check reads it) on the database of run cluster-eco-17:

=====================================  ====================  ====================
Point on the clock path                ``u_ram_lo`` SS, FF   ``u_ram_hi`` SS, FF
=====================================  ====================  ====================
Driver of the lead buffer's input net  394.0, 271.6 ps       397.0, 280.3 ps
Lead buffer input ``A``                418.6, 298.5 ps       405.2, 289.3 ps
SRAM clock pin                         452.2, 319.5 ps       434.6, 307.6 ps
Lead, BUFx12f                          17.1, 11.9 ps         20.2, 13.8 ps
=====================================  ====================  ====================

Both buffers already had the fastest size. ``u_ram_lo``'s buffer hangs at
the far end of ``clknet_1_1_0_clock_tap_west_south_out``, a net of 17 sinks
spread over 90 um, whose wire took 24.6 ps at SS and 26.9 ps at FF to the
buffer's input. A wire-dominated branch loses lead at FF against the
registers' cell-dominated paths, which is why both leads were shortest at
FF. A sweep of every size on the same database gave no size in the band
at either SRAM (``u_ram_lo`` -75.8 to 17.1 ps at SS, -26.4 to 11.9 ps at
FF). The slow sizes add far more delay at SS than at FF.

2. Trials
=========

Each trial ran the ECO's last pass twice on a copy of run cluster-eco-17's
final database, at eight threads, as ``make`` runs it at commit a69a40f.

================  ==================================================================  ==================
Run               Change of the first last pass                                       Leads after the
                                                                                      second, SS / FF
================  ==================================================================  ==================
cluster-eco-19    buffer moved beside its input net's driver; kept its size           ``u_ram_lo`` 10.2 /
                                                                                      5.0 ps,
                                                                                      ``u_ram_hi`` 19.1 /
                                                                                      12.2 ps
cluster-eco-20    earlier input net, predicted by the tree cells' delay between the   see below
                  nets: ``u_ram_lo`` to the region tap's net at BUFx3 (low
                  threshold), predicted 22.2 / 22.8 ps, read 51.6 / 50.2 ps;
                  ``u_ram_hi`` to the tap's net at BUFx8, predicted 27.7 / 18.9
                  ps, read 38.9 / 29.1 ps
cluster-eco-21    earlier input net, predicted from the driver's output to the        ``u_ram_lo`` 24.4 /
                  buffer's input as if the new wire took no time: ``u_ram_lo``        32.9 ps,
                  to ``clknet_0_clock_tap_west_south_out`` at BUFx5 (regular),        ``u_ram_hi`` 23.3 /
                  predicted 20.6 / 35.0 ps, read 25.3 / 33.5 ps; ``u_ram_hi`` to      23.6 ps
                  ``clock_tap_west_north_out`` at BUFx3, predicted 21.8 / 23.5
                  ps, read 23.3 / 23.6 ps
================  ==================================================================  ==================

Moved beside its driver, the buffer drove the same distance itself and the
leads fell, so that change was not kept. In run cluster-eco-20 the second
pass sized ``u_ram_lo`` to BUFx2 (low threshold) for 29.5 / 40.3 ps and
``u_ram_hi`` to BUFx5 (low threshold) for 24.7 / 24.0 ps; its routed result
was not read before the next trial replaced the database. In run
cluster-eco-21 the second pass sized ``u_ram_lo`` to BUFx2 (super-low
threshold), predicted 24.3 / 32.8 ps, and its routed extraction read 24.4 /
32.9 ps; ``u_ram_hi`` was kept. The other two leads did not change (20.4 /
22.5 and 21.8 / 21.5 ps).

The added input on ``clock_tap_west_north_out`` made that tap's output
1.4 ps later at SS (376.6 to 378.0 ps). Setup fell from +53.7 to +51.3 ps
at SS and hold stayed at +9.6 ps at FF on the ECO's extraction, with no
router violation after either pass. ``signoff`` and the flat checks were not
run on this trial.

On a copy of that attempt's lane (run lane-eco-19, four threads, run
lane-eco-20), the second last pass found every lead at its best size and no
short lead (20.6 to 29.4 ps at SS, 20.2 to 30.8 ps at FF on the ECO's
extraction) and changed nothing.

3. Open
=======

``u_ram_lo`` stays 2.9 ps over the band at FF on the ECO's reading, and no
net and size of its tree brings both corners in. A lead over the band costs
only setup on the SRAM's read path, which has over 700 ps to spare. The
change needs both levels built again from an empty folder before its
figures can stand in a release; the lane's stages would not change.
Release 1.2 (commit 7ef36a1, ``runs/2026-12-29-release-1.2.rst``) holds
the change: there the top's four leads read 23.9 to 28.1 ps at SS and 22.0
to 26.0 ps at FF, flat.
