.. ===========================================================================
.. integration.rst : integration notes of the QEV cluster hard macro
.. ===========================================================================

===========================================
QEV Cluster Integration Notes
===========================================

The QEV cluster (``qev_cluster``) is delivered to chip integration as a
hardened block in ASAP7: one rectangular macro that holds four copies of the
hardened lane (``qev_lane``) and 20 SRAM macros, routed on M1 to M7 and fed on
M8 and M9 from bumps. This document gives what is needed to place, supply,
clock, constrain and test the block. Ports, registers and transfer rules are
specified in "QEV Cluster Interface" and are not repeated here.

Every figure below names the run it was measured on. The hand-off files
of both levels were written by ``make handoff`` from the final databases of
runs lane-eco-23 (lane views at commit 1658228) and cluster-eco-25 (top
views at commit a34524f), the layouts of the RTL of commit bb34b0f. The
outline and pins of Section 1, the clock loads and mean arrivals of Section
2 and the chain lengths of Section 6 are read from these files, and the exit
runs of Section 7.2 replay their TAP sequences on their netlists.

1. Outline and Pins
===================

1.1 Outline
-----------

The outline of each level is given in the table below, as read from the
hand-off LEF abstracts. The origin is the south-west corner of the die.

===============  ====================  ==============  ================  ==============
Level            Die (um)              Signal layers   Supply layers     Run
===============  ====================  ==============  ================  ==============
``qev_cluster``  429.570 x 342.900     M1 to M7        M8, M9 (bumps)    cluster-eco-25
``qev_lane``     149.850 x 149.850     M1 to M6        M6 straps         lane-eco-23
===============  ====================  ==============  ================  ==============

The four lanes stand in a 2 x 2 array in one orientation inside the top
(``u_lane0`` south-west, ``u_lane1`` south-east, ``u_lane2`` north-west,
``u_lane3`` north-east). The chip must not route over the cluster, because
M8 and M9 belong to the cluster's supply grid and the bumps land on its M9
straps (Section 5).

1.2 Pin sides
-------------

The pins lie on three edges, as the table below shows. Positions are pin
centres from the hand-off LEF of run cluster-eco-25. The order of the ports
along each edge is the team's own pin order, ``qev_cluster.pins`` in the
hand-off.

==========  =====  ==================================================  =========================
Edge        Layer  Ports                                               Position (um)
==========  =====  ==================================================  =========================
West        M4     ``col_valid``, ``col_last``, ``col_ready``,         y = 31.1 to 341.1
                   ``col_data[255:0]``
East        M4     ``res_valid``, ``res_last``, ``res_ready``,         y = 31.1 to 341.1
                   ``res_data[255:0]``
South       M5     ``clk``, ``hclk``, ``tck``                          x = 2.08, 3.08, 4.09
South       M5     ``rst_n``, ``hresetn``, ``trst_n``, ``tms``,        x = 9.7 to 168.4
                   ``tdi``, ``tdo``, ``scan_en``, ``scan_in[7:0]``,
                   ``scan_out[7:0]``
South       M5     AHB-Lite, ``hsel`` to ``hrdata[31:0]``              x = 173.2 to 425.4
North       none
==========  =====  ==================================================  =========================

2. Clocks
=========

2.1 Clock entry
---------------

The three clock pins sit together in the south-west corner of the cluster,
on M5 at the south edge, 2 to 4 um from the west edge. The chip's clock
spine must drop there, and each clock must reach its pin by the shortest
route from the drop point. The top's own trunk runs from these pins to the
four lane clock pins and the top's regions. It is balanced inside the block,
so the chip needs to balance only to the cluster's clock pins.

2.2 What the clock pins expect
------------------------------

The three clocks are asynchronous to one another. The table below gives
their periods and the load that each pin presents, from the hand-off
Liberty at SS. The sign-off timed every clock pin as driven by a
``BUFx4_ASAP7_75t_R``, so the spine must deliver an edge at each pin at least
as fast as that cell gives into the pin's load.

=========  ==========  ==============  =======================================
Clock      Period      Pin load (SS)   Use
=========  ==========  ==============  =======================================
``clk``    1.176 ns    8.49 fF         core, lanes and MBIST, 850 MHz
``hclk``   2.000 ns    11.57 fF        AHB-Lite slave and bridge, 500 MHz
``tck``    20.000 ns   16.86 fF        TAP; in the scan modes every register
=========  ==========  ==============  =======================================

The arrivals inside the block are given in the table below. The mean
register arrival is the one that the hand-off SDC headers state and that the
port budgets count from. The latest insertion comes from ``make
clock-insertion``, read flat on the rising edge at every sink. Both are at
SS on run cluster-eco-25.

=========  ====================  ====================  ====================
Clock      Modes                 Mean arrival          Latest insertion
=========  ====================  ====================  ====================
``clk``    func, mbist           454.1 ps              495.8 ps
``hclk``   func, mbist           152.6 ps
``tck``    func, mbist (TAP)     403.6 ps
``tck``    scan_shift,           499.9 ps              542.0 ps
           scan_capture
=========  ====================  ====================  ====================

The specification limits the insertion to 595 ps. Skew is 80.8 ps across
the hierarchy and 67.6 ps within each lane at SS, against 100 ps and 80 ps
(run cluster-eco-25). In the
scan modes ``tck`` drives the core and fabric trees through the clock
multiplexers at the entry, so ``clk`` and ``hclk`` may stop while the chains
shift.

3. Resets and Power-on
======================

Every reset asserts asynchronously and is active low. The minimum lengths
at the rated clock frequencies and the release rules are given in the table
below. The lengths cover the synchronizers, the lane and core reset
pipeline and one bridge handshake, as derived in the specification, Section
6.3. Below the rated frequencies, "QEV Cluster Interface", Section 5.1 gives
them in clock cycles.

===========  ===========  ====================================================
Reset        Min. low     Release
===========  ===========  ====================================================
``rst_n``    100 ns       At any time. The block synchronizes the release to
                          ``clk``. An AHB-Lite access within 14 ns after the
                          release still completes with ERROR.
``hresetn``  100 ns       Synchronously to ``hclk``, as AHB-Lite requires. The
                          slave captures an address phase in the first
                          ``hclk`` cycle after the release.
``trst_n``   100 ns       With ``tms`` held high while ``trst_n`` rises. The
                          TAP then follows ``tms`` from the first rising edge
                          of ``tck`` after the release.
===========  ===========  ====================================================

At power-on all three resets must be asserted together, and ``trst_n`` must
come from the chip's power-on reset, so that SCAN_MODE and MBIST_RUN are 0
before the first functional clock edge. The clock multiplexers that
SCAN_MODE switches have no glitch protection. ``rst_n`` and ``hresetn`` must
therefore be asserted while SCAN_MODE changes, in either direction, and for
at least 100 ns after it. While the chains shift, every reset must be held
released.

4. Port Budgets
===============

Each budget is the delay outside the cluster, counted from the clock edge as
it arrives at the mean of the cluster's registers of that clock
(Section 2.2). The hand-off SDC writes each budget against a reference pin,
the register clock pin nearest that mean. The block drives every output into
10 fF and assumes a ``BUFx4_ASAP7_75t_R`` at every input. The budgets of the
functional and MBIST modes are listed in the table below.

==============  ================================================  =====  ========  ==========
Interface       Ports                                             Dir    Clock     Max delay
==============  ================================================  =====  ========  ==========
Column input    ``col_valid``, ``col_data``, ``col_last``         in     ``clk``   530 ps
Column input    ``col_ready``                                     out    ``clk``   530 ps
Result output   ``res_ready``                                     in     ``clk``   470 ps
Result output   ``res_valid``, ``res_data``, ``res_last``         out    ``clk``   470 ps
AHB-Lite        ``hsel``, ``haddr`` to ``hwdata``, ``hready``     in     ``hclk``  1,000 ps
AHB-Lite        ``hreadyout``, ``hresp``, ``hrdata``              out    ``hclk``  1,000 ps
TAP             ``tms``, ``tdi``                                  in     ``tck``   8,000 ps
TAP             ``tdo``                                           out    ``tck``   8,000 ps
Scan            ``scan_en``, ``scan_in``                          in     ``tck``   8,000 ps
Scan            ``scan_out``                                      out    ``tck``   8,000 ps
==============  ================================================  =====  ========  ==========

In the constraints of this hand-off every minimum delay is 0 ps, so the
chip's hold margin at the cluster's ports rests on its own shortest path
outside. The resets are bounded rather than timed. ``rst_n`` is held to
1,176 ps, ``hresetn`` to 2,000 ps and ``trst_n`` to 20,000 ps from the pin,
with no hold check. In the two scan modes every input and output counts
8,000 ps from ``tck``, resets included, since test mode hands the reset pins
straight to their domains.

5. Power
========

5.1 Bumps
---------

VDD has 48 bumps and VSS 56, at a 50 um pitch in both directions, on that
rail's M9 straps. The straps run north to south, 1.8 um wide, one of each
rail every 10 um. Bump pads are 16 um across. The positions in the table
below are pad centres from the die origin of the 429.57 x 342.90 um
cluster, as ``scripts/bump_sources.py`` writes them into the sign-off
configuration.

======  =========================================  ==========================================
Rail    x (um)                                     y (um)
======  =========================================  ==========================================
VDD     38.58 + 50 i, i = 0 to 7                   36.0 + 50 j, j = 0 to 5
VSS     43.58 + 50 i, i = 0 to 7                   11.0 + 50 j, j = 0 to 6
======  =========================================  ==========================================

The two arrays are offset by 5 um in x (VDD west of VSS) and 25 um in y, so
the pads of the two rails are 25.5 um apart centre to centre. The sign-off
draws each lane's current at its centre; the VSS bumps lie within 8.2 um of
every lane centre in x and 5.7 um in y, and the VDD bumps within 7.5 um in
x. With the VDD column 5 um east of VSS instead, 13.2 um from the centres of
``u_lane0`` and ``u_lane2``, VDD dropped 1.91% at ``u_lane2`` (run
cluster-eco-9).

5.2 Rail currents
-----------------

The currents below are the sign-off power at the sustained workload divided
by the supply of the typical corner (0.70 V), at which the power and IR-drop
checks run. The power counts 3 mW for each 64x256 macro and 2.5 mW for each
256x128 macro, as the specification sets, since the kit's SRAM models are
typical-only abstracts. The figures are therefore estimates.

==============================  ==========  ===============  =================  ==============
Level                           Power       Current a rail   At 1.25 x power    Run
==============================  ==========  ===============  =================  ==============
``qev_cluster``, lanes within   214.6 mW    307 mA           383 mA             cluster-eco-25
``qev_lane``, one copy          46.0 mW     66 mA            82 mA              lane-eco-23
==============================  ==========  ===============  =================  ==============

Spread over 48 bumps, the cluster draws about 6.4 mA a bump on average at
the workload.

5.3 IR drop
-----------

The specification allows 3% static drop on each rail at 1.25 times the
workload power, from the bumps to the cells, which is 2.4% at the workload
power. The drops of the two levels add, so the 2.4% is shared between them
as the table below shows.

======================  ==============  ============================  ==============
Level                   Share           Measured at workload power    Run
======================  ==============  ============================  ==============
``qev_lane``            0.6%            0.55%, from its M6 pins       lane-eco-23
``qev_cluster`` (top)   1.8%            1.55% VDD, 1.45% VSS          cluster-eco-25
Sum                     2.4%            2.10% (worst rail of each)    both
======================  ==============  ============================  ==============

The shares take the whole of the specification's drop, so the top leaves no
part of it to the chip. The drop ahead of the bumps (package, bumps and the
chip's redistribution) is outside this budget and must be held within a
budget of the chip's own. On the layouts of the named runs 0.32% of the 2.4% is unused at the
workload power, which is 0.4% of the 3% at 1.25 times that power.

6. Scan
=======

6.1 Chains
----------

The cluster has eight scan chains. Chain k runs from ``scan_in[k]`` through
top segment k and then through chain k of each lane, in placement order, to
``scan_out[k]``. The table below gives the lengths in shift cycles, from the
chain check of the hand-off files (``LEVEL_chains_check.txt``). The top
chain lengths include the four lane chains.

=========  ==================  ===================  ====================  ==============
Level      Chain k from        to                   Length (flops)        Run
=========  ==================  ===================  ====================  ==============
Top        ``scan_in[k]``      ``scan_out[k]``      4,621 to 4,626        cluster-eco-25
Top        segment k alone                          557 or 558            cluster-eco-25
Lane       ``scan_in[k]``      ``scan_out[k]``      1,016 or 1,017        lane-eco-23
=========  ==================  ===================  ====================  ==============

Each top chain crosses five boundaries (into the first lane, between the
lanes and out of the last), so the eight chains hold 40 crossings, and
two changes of clock tree lie in the top segments. Every crossing and every change has a
lockup latch. The chain lengths are within 0.11% of one another.

``qev_cluster.chains`` lists every element of each top chain from scan in to
scan out: each flop with its cell, clock net and clock tree, whether it
inverts and the parity of its output against ``scan_in``, each lockup latch
the same way, and each lane as one line that stands for that lane's chain.
``qev_lane.chains`` lists the lane chains in the same form. The ASAP7 scan
flops have only an inverted output, so the chains invert, and the parity
column gives the value expected at ``scan_out``. The lockup latches are
``DLLx`` cells of the kit. The flops left out of the chains (the TAP, the
SCAN_MODE register and the synchronizer stages) are listed as ``left`` in
the top's file.

6.2 Test mode
-------------

Scan test runs on ``tck`` with the steps below.

1. Assert all three resets, release ``trst_n`` with ``tms`` high and replay
   ``scan_mode.seq``, which sets SCAN_MODE to 1 and reads it back. Hold
   ``rst_n`` and ``hresetn`` asserted throughout and for at least 100 ns
   after the update.
2. Release every reset. ``tck`` now clocks every register of the cluster.
3. Shift with ``scan_en`` high. ``scan_en`` also opens every clock gate.
4. Capture with ``scan_en`` low, one or more ``tck`` pulses.
5. To leave test mode, assert ``rst_n`` and ``hresetn`` and clear SCAN_MODE
   (``scan_mode_readback.seq`` clears it).

Outside the scan modes ``scan_in`` must be held low. ``scan_out`` stays low
while SCAN_MODE is 0. The scan shift simulation of all eight chains
(``make scan-shift-qev_lane scan-shift-qev_cluster``) passes on the final
netlists of runs lane-eco-23 and cluster-eco-25, 8,648 and 37,520 bits.

7. Test Sequences and Hand-off Files
====================================

7.1 TAP sequences
-----------------

Each TAP sequence file holds one ``tck`` cycle a line as ``TMS TDI TDO``.
TDO is the value expected before the rising edge of that cycle, and ``x``
is not compared. TMS and TDI change on the falling edge of ``tck``, and TDO
changes on the falling edge. Every file but ``scan_mode_readback.seq`` starts
from the TAP reset. Its first line is applied while ``trst_n`` rises with
TMS high, and is taken by the first rising edge of ``tck`` after the
release. ``scan_mode_readback.seq`` continues from Run-Test/Idle where
``scan_mode.seq`` ends. ``clk`` runs at 850 MHz and ``hclk`` at 500 MHz
throughout, and ``rst_n`` and ``hresetn`` are released after ``trst_n``,
except in the scan-mode sequence, which holds them asserted. The sequences
are listed in the table below.

============================  ======  ========  =================================================
File                          Cycles  Compared  Result expected
============================  ======  ========  =================================================
``idcode.seq``                159     132       IDCODE 0x1051E001 after reset, after the
                                                instruction and with a 32-bit register length
``bypass.seq``                99      60        one bit of delay for BYPASS and for the unlisted
                                                codes 0000 and 0110
``scan_mode.seq``             30      6         SCAN_MODE loaded with 1 and read back as 1
``scan_mode_readback.seq``    28      7         SCAN_MODE read back as 1, then cleared to 0
``mbist.seq``                 693     50        status 0 after reset, running after the start,
                                                done with every fail flag 0 at the last read
============================  ======  ========  =================================================

``mbist.seq`` sets MBIST_RUN, reads MBIST_STATUS 20 times back to back and
expects done with no fail flag at the last read, about 9,900 ``clk`` cycles
after the start. It then writes MBIST_RUN to 0, which releases the core. The
status register reads ``{running, done, fail[19:0]}``, and the fail flags are
indexed as in "QEV Cluster Interface", Section 2.6. After a run the macros
hold test patterns, so the host must reset the core and write the job
constants again.

7.2 MBIST and TAP results
-------------------------

The exit simulations replay these files on the final routed netlists of both
levels with zero-delay cell models (``make exit``), from random register
values. The results on the netlists of runs lane-eco-23 and cluster-eco-25
are given in the table below. They are the same on the netlists that the
flow writes (``9_final.v``) and on the hand-off netlists (``qev_lane.v`` and
``qev_cluster.v``, given as ``EXIT_LANE_NETLIST`` and ``EXIT_TOP_NETLIST``).

====================================  =====================================================
Run                                   Result
====================================  =====================================================
``exit-mbist``                        all 20 macros start within one cycle of one another
                                      (6 and 7 ``clk`` cycles after the start), each sees
                                      every March operation on every word (5,120 accesses
                                      for the 256-word macros, 1,280 for the 64-word), the
                                      last access is in cycle 5,125 and the first status
                                      read with done set comes 5,273 cycles after the start
                                      (limit 20,000), with no fail flag
``exit-mbist-fault``                  a stuck bit planted in each of the 20 macros in turn
                                      raises exactly that macro's fail flag (bit 0 for
                                      ``u_lane0.u_colbuf.u_ram0`` to bit 19 for
                                      ``u_collect.u_ram``), and no other, at each of the
                                      10 status reads with done set, the first 5,273
                                      cycles after the start
``exit-tap``                          IDCODE reads 0x1051E001 three times (132 bits
                                      compared, no error); BYPASS and the codes 0000 and
                                      0110 give one bit of delay (60 bits, no error);
                                      SCAN_MODE is loaded with 1, read back as 1 and
                                      cleared to 0 with ``rst_n`` and ``hresetn`` held;
                                      each sequence is taken from the first rising
                                      ``tck`` edge after ``trst_n`` rises
``exit-tap-mismatch``,                pass, because each check fails on its bad input: an
``exit-checks-bad``                   inverted IDCODE bit, a sequence one period late, a
                                      start spread bound of 0 cycles and a fault checked
                                      against the wrong flag
====================================  =====================================================

7.3 Hand-off files
------------------

``make handoff`` writes the files of each level under
``BUILD/handoff/LEVEL/`` (``build`` by default) from that level's final
database, listed in the table below. Each folder holds a ``manifest.txt`` with the SHA-256 checksum
and size of every file, the run that the database comes from (by default the
level's newest ECO run in ``runs/runs.csv``, or ``HANDOFF_RUN_LEVEL``), and
the commit at which the files were written, with whether the tree was clean.

============================  ===================================================  ========================
File                          Content                                              Level
============================  ===================================================  ========================
``LEVEL.gds``                 layout                                               both
``LEVEL.lef``                 abstract, with occupied layers as obstructions       both
``LEVEL.v``                   netlist, without taps, fillers and decaps            both
``LEVEL.spef``                parasitics of the final layout, for every corner     both
``LEVEL_slow.lib``,           timing model at SS, TT and FF                        both
``_typical.lib``,
``_fast.lib``
``LEVEL_MODE.sdc``            constraints of func, scan_shift, scan_capture and    both
                              mbist, resolved
``LEVEL.chains``              chain definitions                                    both
``LEVEL_chains_check.txt``    chain check of these definitions on this netlist     both
``LEVEL.pins``                the team's pin order                                 both
``*.seq``                     TAP sequences of Section 7.1                         ``qev_cluster``
============================  ===================================================  ========================

The kit has one set of RC extraction rules (``rcx_patterns.rules``), so one
extraction serves the slow, typical and fast corners, and the manifests say
so. The Liberty views were written one corner a session from the functional
constraints, with the clock tree propagated and no driver on the clock pins,
so that no arc counts the driver's delay. The 64x256 SRAM of the kit has no
layout, so its cells in the GDS are empty and must be treated as black boxes
by the chip's DRC and LVS.

Each hand-off SDC stands alone. It was read in the final session with the
hand-off SPEF and written out with ``write_sdc``, so every delay is a number
and every object is named, and it reads no file. Each file begins with the
mean register arrival of every clock at SS and the reference pin of its port
delays. It reads into a plain OpenSTA session after the kit's standard-cell
Liberty of one corner (AO, INVBUF, OA, SIMPLE and SEQ in LVT, RVT and SLVT),
the kit's ``fakeram7_64x256.lib`` and ``fakeram_256x128.lib``, the level's
netlist and, for the top, the lane's hand-off Liberty of that corner. The
port delays are right only with the hand-off SPEF read, because the reference
pins take their arrival from it. ``make check-handoff-sdc`` reads each SDC
in a fresh ``sta`` session at every corner in exactly that way and fails on
a ``source``, on a file read, on an object that matches nothing and on any
other message of the timer. ``make check-handoff-sdc-bad`` shows it failing
on the committed bad inputs in ``tests/cases/handoff/``.

8. Open Items
=============

Both levels of the hand-off end in SIGNOFF PASS in ``signoff run
--release``: the lane of run lane-eco-23 and the top of run cluster-eco-25.
``make check-handoff-sdc`` passes 24 of 24 sessions, and flat timing across
the hierarchy passes in every mode at SS and FF (run cluster-eco-25). The
items below remain open.

* The SRAM clock lead over the wrapper registers reads 20.6 to 29.4 ps in
  the lanes and 26.8 to 28.8 ps at the top at SS, 20.2 to 30.8 ps and 20.3
  to 27.4 ps at FF, flat (run cluster-eco-25), against 20 to 30 ps: each
  lane's ``u_colbuf.u_ram1`` is 0.8 ps over at FF. Hold at the SRAM inputs
  passes at FF in every mode.
* The top of the hand-off holds 1,494 hold cells (run cluster-eco-25),
  above the few hundred aimed at, mostly on the SRAMs' ``wd_in`` and on the
  input ports (``signoff/pending``).
* The SRAM timing and power rest on the kit's typical-only abstracts, so
  every figure that includes them is an estimate.
* The IDCODE is 0x1051E001. Its manufacturer field (bits 11:1) is a
  parameter of the top, so another value needs the top rebuilt.
* The hand-off SDC check reads each file alone but does not time it. No
  chip-level session has timed the hand-off SDC with the hand-off SPEF.
