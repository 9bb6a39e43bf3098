.. ===========================================================================
.. spec.rst : QEV cluster specification, floorplan and clocking
.. ===========================================================================

===========================================
QEV Cluster Specification
===========================================

1. Design
=========

1.1 Function
------------

The QEV cluster evaluates the PLONK quotient over the extended coset domain.
It is one of eight clusters in a proof accelerator and is built in ASAP7 for a
core clock of 850 MHz at SS, 0.63 V and 100 C. For each point it evaluates
the gate, permutation and lookup constraints over the BLS12-381 scalar field,
folds the five terms by powers of alpha, multiplies by the inverse vanishing
value and sends one 256-bit quotient, in point order.

The design has two levels, listed in the table below. The names are used
unchanged in the RTL, the constraints, the flow and the sign-off
configurations.

======  ===================  ==============================  ================  ===========================
Level   Module               Instances                       Size (estimate)   Macros
======  ===================  ==============================  ================  ===========================
Lane    ``qev_lane``         ``u_lane0`` (SW),               26,000 instances  4 x ``fakeram7_64x256``
                             ``u_lane1`` (SE),               each
                             ``u_lane2`` (NW),
                             ``u_lane3`` (NE)
Top     ``qev_cluster``      one                             14,000 instances  2 x ``fakeram_256x128``,
                                                                               2 x ``fakeram7_64x256``
======  ===================  ==============================  ================  ===========================

The lane is hardened once and placed four times. The cluster holds about
118,000 placed instances and 20 SRAM macros. The ports, the registers, the
value encodings and the outcome of every request that can meet another on one
resource are given in the document "QEV Cluster Interface". This
specification does not repeat them.

1.2 Normal operation
--------------------

The host first writes the job constants and the point count over AHB-Lite
and then sets START ("QEV Cluster Interface", Section 3). The cluster copies
the 64 constants into both banks of every lane and then accepts the column
stream. Each point arrives as up to 24 consecutive words. The staging buffer
takes them, and dispatch sends whole points to the lanes round-robin, lane 0
first. Each lane evaluates its point from its column buffer with a fixed
schedule of 26 Montgomery products and 28 modular additions and returns one
quotient. The collector puts the quotients back into point order and sends
them on the result stream. The job ends when the quotient of the last point
has been sent, and STATUS.DONE is then set.

With the planned 32-bit multiplier word a lane finishes one point every
3,744 cycles, so four lanes finish one point every 936 cycles on average. The
requirement is one point per 1,200 cycles on the testbench workload. With the
accepted 16-bit word a lane takes 14,144 cycles per point (Section 10.3).

2. Arithmetic
=============

2.1 Montgomery form
-------------------

The field modulus r is the 255-bit BLS12-381 scalar-field prime given in
"QEV Cluster Interface", Section 1.1. Every value is held as a 256-bit word
in Montgomery form with R = 2^256, that is ``v * R mod r``, and is fully
reduced (below r) at the inputs and outputs of every unit. The Montgomery
product of two such words, ``a * b * R^-1 mod r``, is again in Montgomery
form, and so are sums and differences. The form of one, R mod r, is built
into the modular adder as a selectable operand, because the constraint
``L1(x) (z(x) - 1)`` needs it and no column value or constant holds it.

Two bounds fix the structure of the adder and the multiplier:

* 2r < 2^256, so a sum of two reduced values fits in 256 bits and the adder
  needs no 257th bit.
* 4r > 2^256, so R > 4r, the condition under which a Montgomery product of
  operands below 2r stays below 2r, does not hold. Lazy reduction is not
  used, and every unit reduces fully.

2.2 CIOS multiplier
-------------------

The Montgomery multiplier (``lane_mont``) runs the coarsely integrated
operand scanning (CIOS) method word-serially on one W x W word multiplier,
where W is the parameter ``WORD_BITS`` and ``s = 256 / W`` is the number of
words. The word decomposition follows the digit-serial multiplier in the
paper "Throughput/area optimised pipelined architecture for elliptic curve
crypto processor", Section 3.3, applied to prime-field words. Squaring uses
the same multiplier with equal operands, as in the same section, so the lane
has no squarer.

Each of the s rounds adds ``a * b[i]`` into the running sum t and then adds
``m * r`` and drops the low word, where ``m = t[0] * n' mod 2^W`` and
``n' = -r^-1 mod 2^W``. Because r = 1 mod 2^32, r^-1 = 1 mod 2^W for W up
to 32, so n' = 2^W - 1 and m = -t[0] mod 2^W. The reduction factor is
therefore a negation of the low word and takes no word product. The low word
of r is 1, so the low word of ``t + m * r`` is zero in every round, which the
model checks.

With a, b < r the running sum stays below 2r after every round, because
``t + a * b[i] + m * r < 2r + (2^W - 1) r + (2^W - 1) r = 2r * 2^W`` before
the division by 2^W. That sum is below 2^(256 + W), so it needs s + 1 words and never the word s + 2 that CIOS
usually keeps. The final result is below 2r, and one conditional subtraction
of r reduces it fully.

The word multiplier is busy for 2s^2 cycles of a product (s^2 for ``a * b``
and s^2 for ``m * r``). The remaining 2s cycles cover the top carry word of
each pass and hide the multiplier pipeline and the final subtraction. The
table below gives the product period for both accepted word widths.

=========  ====  ==========  ==============  ===================  ===================
W          s     n'          Word products   Cycles per product   Cycles per point,
                                                                  one lane
=========  ====  ==========  ==============  ===================  ===================
32         8     0xFFFFFFFF  128             144                  3,744
16         16    0xFFFF      512             544                  14,144
=========  ====  ==========  ==============  ===================  ===================

Products start every 2s^2 + 2s cycles back to back. Operand loading and the
final subtraction of one product overlap its neighbours. The latency from the
start of a product to its result is a fixed number LAT, at most 2s^2 + 4s
(160 cycles at W = 32 and 576 at W = 16). The sequencer's slot and step
follow the same product period (Section 4.1).

The accumulate stage adds the carry-save word product, the running word
t[j] and the carry into 2W bits. At W = 32 this is a 64-bit addition that
closes in one cycle, and it is the only single-cycle loop of the multiplier.

2.3 Modular adder
-----------------

The modular adder (``lane_modadd``) takes one operation per cycle and gives
its registered result two cycles later. For a sum it forms ``a + b`` and
``a + b - r`` side by side and selects by the borrow of the second. For a
difference it forms ``a - b`` and ``a - b + r`` and selects by the borrow of
the first. Operand b can be replaced by R mod r.

3. Constraint Set
=================

3.1 Quotient
------------

The lane evaluates the quotient of "QEV Cluster Interface", Section 1.4, from
the 21 point values of Section 1.2 and the 44 job constants of Section 1.3 of
that document. The inverse vanishing value is folded into the alpha
constants by the host (``Z_H(x)^-1 * alpha^k`` for each residue j of the
point number modulo 8), so the five fold products are independent of one
another and the point ends with additions only.

3.2 Product count
-----------------

The product count sets the throughput. The table below breaks the 26
Montgomery products of one point down by term. ``model/constraints.py``
counts them on an evaluation and fails if the total is not 26.

============================  ===================================================================  ========
Term                          Products                                                             Count
============================  ===================================================================  ========
T0, gate                      q_M b, a (q_M b + q_L), q_R b, q_O c                                 4
T1, permutation               beta x, beta k1 x, beta k2 x, beta sigma1, beta sigma2,              12
                              beta sigma3, three for the z(x) chain, three for the z(wx) chain
T2, first Lagrange            L1(x) (z(x) - 1)                                                     1
T3 and T4, lookup             two for (phi(wx) - phi(x)) (beta + f) (beta + t), m (beta + f),      4
                              L1(x) phi(x)
Fold                          Tk times ``Z_H^-1 * alpha^k`` for k = 0 to 4                         5
Total                                                                                              26
============================  ===================================================================  ========

The same point needs 28 modular additions and subtractions (5 for T0, 13 for
T1, 1 for T2, 5 for T3 and 4 for the fold). The adder is therefore busy for
fewer than 1% of the cycles, and the multiplier sets the pace.

The constraint set may change, but never beyond 30 products per point. At 30
products a lane needs 4,320 cycles, and with at most 240 cycles of overhead
per point four lanes give 1,140 cycles per point, still under 1,200.

4. Schedule
===========

4.1 Table
---------

The sequencer (``lane_seq``) runs one fixed schedule per point from a table,
``lane_sched_rom``, which ``model/schedule.py`` generates from the constraint
expressions and which the RTL and the model's executor both run. The
schedule is ordered around read-after-write hazards in the way of the paper
"Throughput/area optimised pipelined architecture for elliptic curve crypto
processor", Section 3.4 and Table 1.

The table has one slot for each of the 26 products, one product period
long. Each slot has eight steps, an eighth of the period apart, and each step
holds at most one operation. Step 0 of every slot loads that slot's product
into the multiplier's waiting buffer. The other steps hold adder operations
(add, subtract, subtract one, pass) and spills from a register to a scratch
word. A step is requested at cycle ``P slot + (P / 8) step`` of the point
period, where P is the product period of Section 2.2. The column-buffer
reads of its operands are requested in that cycle, and the step is issued
three cycles later, when the read data arrive. Operand A is a register or a
point-value word, and operand B is a register, a constant, a fold constant
of the point's residue or R mod r.

The sequencer derives the step from ``WORD_BITS``, which the lane passes to
it. The table below gives the timing of the schedule at both accepted word
widths.

=========  ==================  ==================  ===================
W          Slot, P (cycles)    Step, P / 8         Point period, 26 P
=========  ==================  ==================  ===================
32         144                 18                  3,744
16         544                 68                  14,144
=========  ==================  ==================  ===================

The schedule wraps across points. The operations of a point are split into
its head, which reads the point's bank, and its tail, which runs during the
first slots of the next point and uses registers only. The multiplier
therefore never waits at a point boundary, and the lane is done reading a
bank once the head of its point has ended. Dispatch still sends a new point
to the bank only after the quotient of the old one has left the row
("QEV Cluster Interface", Section 4.2).

4.2 Hazard rules
----------------

The generator checks every operation against the rules below and fails on a
violation.

* A register is read only after it is written, which is the adder latency
  plus one cycle after an addition and the longest product latency plus one
  cycle after a product load. A product result appears LAT cycles after its
  start, later than the start of the next product one slot on, so no
  product takes the result of the product issued just before it.
* A destination register holds no live value from the issue of the
  operation that writes it, so a stall or an early product result never
  overwrites a value still to be read.
* Six registers (``lane_regfile``) hold the intermediates. Those that do not
  fit are spilled to scratch words 32 to 63 of the value macro of the active
  bank, which dispatch never writes.
* A column-buffer read requested in cycle n gives its data in cycle n + 3.
  The read latency is a parameter of the generator and of the model. A
  scratch word is read by a request after the cycle of its spill, because
  the macro returns the old word when a read and a write meet on one
  address.
* At most one point-value or scratch access and one constant read take
  place per cycle in the active bank, since they use the two macros of the
  bank.
* The quotient is written into a fixed register, from which the result port
  reads it. The first operation that writes that register again waits until
  the quotient has been taken.

The model's executor runs the table cycle by cycle on the vectors of
``tests/cases`` and compares each quotient with ``model/constraints.py``.
It runs the one table at both accepted word widths, with the slot, step and
product latencies of each. The generator gives the same table at both
widths, and it also checks the sequencer's step and the multiplier's period,
as the lane passes ``WORD_BITS`` to them, at both widths.

5. Units
========

5.1 Lane
--------

Every lane unit runs on the core clock. The units are listed in the table
below.

===================  ======  ======================================================================
Unit                 Clock   Function
===================  ======  ======================================================================
``qev_lane``         clk     lane top, port registers, clock gates of the wide registers
``lane_link``        clk     dispatch forwarding, lane-number filter, result merge with a
                             two-entry skid buffer
``lane_colbuf``      clk     column buffer, four ``sram_64x256`` wrappers, two banks, bank swap
``lane_seq``         clk     fixed-schedule sequencer, point handshake, ``mul_done`` strobe
``lane_sched_rom``   clk     schedule table, generated
``lane_regfile``     clk     six 256-bit registers, two read ports, two write ports
``lane_mont``        clk     CIOS control, double-buffered operands, running sum, final subtraction
``lane_wordmul``     clk     W x W pipelined word multiplier with carry-save output
``lane_modadd``      clk     256-bit modular addition and subtraction in two stages
``lane_bist``        clk     MBIST collar, registered commands, four sticky fail flags
``sram_64x256``      clk     macro wrapper, registered inputs after the MBIST multiplexer,
                             registered read data, MBIST compare
``cell_clock_gate``  clk     integrated clock gate with test enable
===================  ======  ======================================================================

Bank 0 is macros 0 and 1 and bank 1 is macros 2 and 3. In each bank the first
macro holds the point values and scratch words and the second holds the job
constants. Dispatch writes the idle bank while the sequencer reads the active
one. Constants are written into both constant macros at once at job start.

Dispatch words and results both travel west to east. The west lane of a row
passes every dispatch word to the east lane one cycle later, and the east
lane merges the west lane's results with its own. The west lanes'
``res_in_valid`` is tied low, and the east lanes' ``dsp_out_*`` is left
unloaded. The lane ports are listed in "QEV Cluster Interface", Section 4.

5.2 Top
-------

The top units are listed in the table below with their clocks.

====================  ==========  ======================================================================
Unit                  Clock       Function
====================  ==========  ======================================================================
``qev_cluster``       all         cluster top
``clu_colin``         clk         column valid/ready input, writes the staging buffer
``clu_stage``         clk         staging buffer, two ``sram_256x128`` side by side as 256 x 256 bits
``clu_dispatch``      clk         constant broadcast, round-robin point dispatch, two credits per lane,
                                  at most 56 points in flight
``clu_const``         clk         constant store, one ``sram_64x256``, 256-bit holding register
``clu_collect``       clk         reorder buffer in one ``sram_64x256``, in-order result output
``clu_regs``          clk         registers of "QEV Cluster Interface", Section 3, counters       
``clu_ahb``           hclk        AHB-Lite slave, wait states while a request crosses
``clu_bridge``        hclk, clk   four-phase request and acknowledge handshake between the domains
``clu_mbist``         clk         March C- controller for all 20 macros, two address streams
``clu_tap``           tck         IEEE 1149.1 TAP, instruction and data registers
``clu_clocks``        all         test clock multiplexers at the clock entry
``clu_resets``        clk, hclk   reset synchronizers, lane reset pipeline, cross-domain reset state
``sram_256x128``      clk         macro wrapper, as ``sram_64x256``
``cell_clock_mux``    all         static-select clock multiplexer
``cell_sync2``        any         two-stage synchronizer with asynchronous reset
``cell_reset_sync``   any         asynchronous assertion, two-stage synchronous release, test bypass
====================  ==========  ======================================================================

Each lane has a credit of two points, one per bank. A credit returns when the
collector accepts a result from that lane, so dispatch never writes a bank
that is still in use. The collector writes each quotient into the reorder
buffer at its point number modulo 64 and sends the quotients in point order.
Dispatch keeps at most 56 points in flight, so the reorder buffer cannot
overflow. Back-to-back jobs drain the lanes in between, which costs up to two
point times, about 7,500 cycles, per job boundary.

The register map, the job control and the constant store are given in "QEV
Cluster Interface", Section 3.

6. Clocks, Resets and Modes
===========================

6.1 Clocks
----------

The three clocks are asynchronous to one another. The table below gives
their periods and uncertainties, which are 3% of each period for setup and
10 ps for hold.

=========  =========  ===========  ==================  =================
Clock      Port       Period       Setup uncertainty   Hold uncertainty
=========  =========  ===========  ==================  =================
``clk``    ``clk``    1.176 ns     35.3 ps             10 ps
``hclk``   ``hclk``   2.000 ns     60 ps               10 ps
``tck``    ``tck``    20.000 ns    600 ps              10 ps
=========  =========  ===========  ==================  =================

Every control signal that crosses between the clocks passes a
``cell_sync2``. Data cross only while they are held stable, either by the
four-phase bridge handshake (from before the request rises until the
acknowledge is seen) or, for the MBIST fail flags, by the done flag. The
SCAN_MODE register is static in every mode.

6.2 Resets
----------

Each domain has its own reset (``rst_n``, ``hresetn``, ``trst_n``). What a
reset of one domain alone does is given in "QEV Cluster Interface",
Section 5.1. Every reset asserts asynchronously. ``rst_n`` and ``hresetn``
are released through ``cell_reset_sync``, and ``trst_n`` acts directly on
the TAP. Only the synchronizers, the core and lane reset registers of
``clu_resets`` and the TAP use flip-flops with an asynchronous reset. Every
other register resets synchronously, so it has a scan twin, and the lanes
contain no asynchronous reset.

``clu_resets`` derives the resets below from the synchronized core reset.

* ``bist_rst_n`` is the synchronized core reset, for ``clu_mbist`` and the
  control of the top SRAM wrappers.
* ``core_rst_n`` is released one ``clk`` cycle after ``lane_rst_n`` and is
  also asserted while MBIST is requested or enabled. It resets the top's
  functional core logic. By the time it is released, MBIST_RUN has passed
  its synchronizer, so a core reset that ends with MBIST_RUN at 1 never
  releases the core before MBIST takes it again.
* ``lane_rst_n`` passes two more clock stages and drives every lane's
  ``rst_n``. MBIST does not assert it, so the lane fail flags survive a run.

Both registers are cleared asynchronously by ``bist_rst_n``, so they assert
together with it and release on ``clk``. A register without that clear holds
its power-up value until the clock has passed the assertion through, and the
gate-level simulation from a random start state showed a lane leaving reset
for those cycles.
* ``fabric_rst_n`` is the synchronized fabric reset.

Every ``cell_sync2`` is cleared by a reset of the domain it is clocked in
(the ``hresetn`` pin in ``hclk``, ``bist_rst_n`` in ``clk``, and ``trst_n``
in ``tck``). A reset therefore reaches another domain only through the two
stages, and the logic behind a synchronizer never sees its output change
between its own clock edges. The reset state of each domain is carried into
the other in this way, as are the bridge request and acknowledge, MBIST_RUN
and the MBIST running and done flags. The core state, the request and the
acknowledge travel inverted. A copy that its own domain's reset clears then
reads as an available core with an acknowledge still open, or as a request
still open, until two cycles after that reset's release, when it holds the
far side's true level. The ``hclk`` copies are cleared by the ``hresetn``
pin, which is released synchronously to ``hclk`` two cycles before
``fabric_rst_n``, so the slave finds the true levels when it leaves reset and
answers an access that the core cannot serve without waiting. The ``clk``
copy of the request is cleared by ``bist_rst_n``, which is released at least
three ``clk`` cycles before ``core_rst_n``, so it too holds the true level
when the core side leaves reset. ``col_ready`` and ``res_valid`` are forced low by the ``rst_n`` pin
itself, so no port accepts or offers a transfer while its logic is in reset.
``hreadyout`` is forced high by the ``hresetn`` pin itself, as AHB-Lite
requires of a slave in reset, from the assertion on and before any ``hclk``
edge.
The address phase registers of ``clu_ahb`` are cleared by the ``hresetn``
pin, not by the synchronized reset, so a transfer in the first ``hclk`` cycle
after the release is captured and answered once the slave has left reset.
These registers rely on ``hresetn`` being released in step with ``hclk``, as
a fabric reset is, and the pin is timed as an ``hclk`` input.

6.3 Minimum reset length
------------------------

The minimum length of each reset is 100 ns. It must cover the two-stage
synchronizers, the lane and core reset pipeline and one full bridge
handshake. The table below counts each in cycles of its own clock, taking
each synchronizer crossing as two destination cycles plus one cycle of the
register that samples it.

===============================================================  ======  ======  ======  ==========
Item                                                             clk     hclk    tck     Time
===============================================================  ======  ======  ======  ==========
Core reset synchronizer, two stages                              2                       2.35 ns
Fabric reset synchronizer, two stages                                    2               4.00 ns
Lane reset pipeline and ``core_rst_n`` register, three stages    3                       3.53 ns
Core reset state into hclk, two stages                                   3               6.00 ns
Fabric reset state into clk, two stages                          3                       3.53 ns
Bridge request rise into clk                                     3                       3.53 ns
Core answer, at most                                             16                      18.82 ns
Bridge acknowledge rise into hclk                                        3               6.00 ns
Bridge request fall into clk                                     3                       3.53 ns
Bridge acknowledge fall into hclk                                        3               6.00 ns
One full bridge handshake (the four rows above it and the        22      6               37.87 ns
answer)
100 ns                                                           85.0    50      5       100.00 ns
===============================================================  ======  ======  ======  ==========

The full handshake is the longest item, at 37.9 ns. A reset reaches the far
side of the bridge only through a reset-state copy or through the handshake
itself, so those stages add to it, and the far side starts to drop or
finish its request three of its own cycles after the assertion. 100 ns
covers the sum of every row but the handshake total (57.3 ns) with 43 ns to
spare, so the minimum does not rest on the exact answer bound of
``clu_regs``. The three cases run as follows.

* ``rst_n`` alone needs every core register to see a clock edge in reset,
  which takes three ``clk`` cycles for the lane registers (3.5 ns). The
  slave sees the core reset through its copy after at most three ``hclk``
  cycles, answers a waiting access with ERROR in two more (10 ns in all)
  and lowers its request. A request that the slave issued just before its
  copy fell reaches the core side three ``clk`` cycles later. The core
  reset must last until then, or the core performs a request that the slave
  answers with ERROR.
* ``hresetn`` alone reaches the core side through the request, which falls
  on the first ``hclk`` edge in reset, three ``clk`` cycles later. The core
  side then has at most the rest of one handshake, an answer of at most 16
  cycles and the fall of its acknowledge. That is at most 20 ``clk`` cycles
  and one ``hclk`` cycle (25.5 ns). The slave's copy of the acknowledge is
  held cleared meanwhile and refills after the release.
* ``trst_n`` alone resets the TAP directly. 100 ns is five ``tck`` periods.
  The cleared MBIST enable then reaches the lane collars through its two
  synchronizer stages in about five ``clk`` cycles (6 ns).

The reset bench runs (``test=resets`` and ``test=reset_min``) apply every
reset at exactly 100 ns, alone and together, in each cycle of a bridge
crossing.

6.4 Modes
---------

The design has four modes, each with its own SDC. The case analysis in the
table below sets them.

==================  ===============  ============  ============  ==================================
Mode                ``test_mode``    ``scan_en``   ``bist_en``   Clocks
==================  ===============  ============  ============  ==================================
``func``            0                0             0             ``clk``, ``hclk``, ``tck``
``scan_shift``      1                1             0             ``tck`` on every tree
``scan_capture``    1                0             0             ``tck`` on every tree
``mbist``           0                0             1             ``clk``, ``hclk``, ``tck``
==================  ===============  ============  ============  ==================================

``test_mode`` is the SCAN_MODE register and ``bist_en`` the MBIST_RUN
register of the TAP, which ``trst_n`` and Test-Logic-Reset clear. ``trst_n``
must be driven from the chip's power-on reset, and every testbench run
asserts all three resets before its first check. ``bist_en`` is synchronized
into the core clock before it switches a multiplexer. In test mode the clock
multiplexers at the clock entry put ``tck`` on the core and fabric trees, and
the reset synchronizers pass the reset pins straight through so that the
tester controls them. ``scan_en`` drives the test enable of every clock
gate.

The clock multiplexers have a static select and no glitch protection, so
``rst_n`` and ``hresetn`` must be asserted while SCAN_MODE changes and for
their minimum length after it.

7. Test
=======

7.1 Scan
--------

Each lane has eight scan chains of nearly equal length, and the top has
eight. Top chain k runs from ``scan_in[k]`` through top segment k and then
through chain k of each lane in placement order to ``scan_out[k]``. A lockup
latch (``DLLx1_ASAP7_75t_R``) sits at the end of every top segment and of
every lane chain, so each of the five boundary crossings of a chain has one.
Another sits wherever a top segment changes clock tree. Chain lengths are
within 5% of one another at each level. The TAP, the SCAN_MODE register and
the synchronizer stages are the only flip-flops left out of the chains. The
synchronizers of the bridge, the reset states and the MBIST enable are left
out as well as the reset synchronizers, because they clear asynchronously
and ASAP7 has no scan flip-flop with an asynchronous reset.
ASAP7 scan flip-flops have only an inverted output, so the chains invert,
and the chain definitions say so.

7.2 MBIST
---------

``clu_mbist`` runs March C- on all 20 macros in parallel at 850 MHz. The
elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and
up(r0), which is 10 operations per word. The run uses a solid and then a
checkerboard background (bit i of the word at address A is the data bit XOR
``i[0] XOR A[0]``). One address stream serves the 256-word staging macros and
one the 64-word macros, so a 64-word macro never sees an aliased address.

The 256-word macros take 2 x 10 x 256 = 5,120 operations and the 64-word
macros 2 x 10 x 64 = 1,280, which run alongside. At one operation per cycle
and a fixed 24-cycle drain for the last compare, a run takes about 5,150
cycles (estimate), about a quarter of the 20,000-cycle limit. Commands reach
the lanes on the ``bist_`` ports, registered at each lane boundary. Each lane
collar compares its own read data and keeps four sticky fail flags. The
start, status and flag order are given in "QEV Cluster Interface",
Section 2.6.

7.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions IDCODE, BYPASS, SCAN_MODE, MBIST_RUN and MBIST_STATUS, given in
"QEV Cluster Interface", Section 2.5. ``tdo`` changes on the falling edge of
``tck``.

8. Floorplan
============

8.1 Lane
--------

Every pin of a ``fakeram7_64x256`` (33.25 x 46.8 um) lies on one 46.8 um
side, as short M4 stubs reached along the horizontal M4 tracks. A macro
turned by 90 degrees leaves them across those tracks with no access point,
as the first routing pass (run lane-route-1) showed, so the macros stand
upright as drawn. Two sit in the north corners of the lane and two in the
south corners, the west ones mirrored (MY) and the east ones unturned (R0),
so that the pin sides of each pair face each other across the middle of the
lane. Each macro takes 33.25 um of its edge and 46.8 um of depth.

The west edge carries the ``dsp_in_`` and ``res_in_`` pins and the east edge
``dsp_out_`` and ``res_out_``, in the band between the north and south
macros, and every data port is registered within 20 um of its pin. The
multiplier, the adder and the register file lie in the middle band and in
the gap between the macro columns. The lane clock pin is at the middle of
the south edge, in the gap of about 75 um between the two south macros. The
lane routes signals on M1 to M6 and has its power pins on M6 straps. The
core grid's M5 straps cross the macros and reach their M4 supply bars by
vias.

8.2 Top
-------

The cluster is a rectangle. The four lanes form a 2 x 2 array in one
orientation, with channels of at most 12 um between the lanes and between
the lanes and the top strips. The top logic lies in three strips that follow
the data flow, described in the table below.

==============  ==========================  ===================================================================
Strip           Size (estimate)             Contents
==============  ==========================  ===================================================================
West            40 x 256 um                 column pins, ``clu_colin``, the two staging macros (16.72 x 84 um,
                                            pins facing east), the constant store, ``clu_dispatch`` driving
                                            ``dsp_in_*`` of ``u_lane0`` and ``u_lane2``
East            40 x 256 um                 result pins, ``clu_collect`` and its macro, taking ``res_out_*``
                                            of ``u_lane1`` and ``u_lane3``
South           360 x 27 um                 AHB-Lite and test pins, ``clu_ahb``, ``clu_bridge``, ``clu_regs``,
                                            ``clu_tap``, ``clu_mbist``, clock entry at the south-west corner
==============  ==========================  ===================================================================

Column pins are on the west edge, result pins on the east edge, and the
AHB-Lite and test pins on the south edge. Every bus between two lanes crosses
one channel, straight. The top routes signals on M1 to M7, with M7 straps
over the lanes. M8 and M9 carry power from bumps at a 50 um pitch on each
rail.

Signals cross a lane only on M7, vertically. The global router also blocks
the layer above the top obstruction layer of a hardened block, so with the
lane's full abstract it left M7 over the lanes without capacity and did not
converge. The top therefore links a routing copy of the lane abstract
without the M6 obstruction and places that obstruction over each lane as a
top-level obstruction, which blocks M6 exactly as before and leaves M7
free. The hand-off and sign-off views keep the full abstract.

The die size follows from the lane array and the strips. With the lane of
149.85 um square (Section 10.1) the cluster is 429.57 x 342.90 um
(147,300 um2, within the 148,000 um2 of the locked outline), with channels
of 10.85 um between the lanes of a row and 11.43 um between the rows (run
cluster-place-8). The plan's first estimate, with a 122 um lane, was
360 x 295 um.

9. Clocking
===========

The core clock enters at the south-west corner, where the chip's clock spine
drops. The top's own trunk runs from there to a tap point between the four
lanes and is balanced to the four lane clock pins. With the lane clock pins
at the middle of each lane's south edge, the pin of ``u_lane0`` lies 152 um,
those of ``u_lane1`` and ``u_lane2`` 286 um and that of ``u_lane3`` 420 um
of Manhattan distance from the clock entry (estimate), so every branch is matched to the
north-east one. An ordinary tree in each lane runs below its pin. Clock
buffers use a fast threshold flavour, clock gates drive the leaves, and no
clock gate sits in the trunk ahead of the lane pins.

The insertion and skew budgets are listed in the table below.

==============================  ==========  ===========================================================
Item                            Budget      Derivation
==============================  ==========  ===========================================================
Top, clock pin to lane pin      275 ps      trunk of about 420 um
Lane, clock pin to register     285 ps      tree of a 122 um lane
Total insertion                 560 ps      limit 595 ps less a 35 ps margin
Skew within a lane              80 ps       specification
Lane clock pins                 20 ps       matched to one another
Skew across the hierarchy       100 ps      80 ps in a lane plus 20 ps between lane pins
SRAM clock pins                 20-30 ps    taken from the tree ahead of their wrapper registers
==============================  ==========  ===========================================================

The SRAM clock pins are taken early because the macros have only a typical
view with 50 ps of hold, while the wrapper registers have over 700 ps of
setup slack to give. This fixes hold at the macro inputs at the fast corner.
A trial clock tree of the placed lane is built before the split between the
levels is frozen. Port budgets count from the mean clock arrival at the port
registers, so the insertion cancels out of them.

In the scan modes ``tck`` drives the same trunk through the clock
multiplexers at the entry, so the lockup latches at the lane boundaries see
the same tree. The fabric tree and the TAP's registers take ``tck`` through
strings of buffers that bring their mean arrival within 10 ps below the
core tree's in scan capture, so that the crossings between them and the
core, which are timed on one clock in the scan modes, need no hold buffers.
``hclk`` does not pass those strings.

Each SRAM clock pin has a buffer of its own beside it, fed from the tree
net that gives the lead of 20 to 30 ps, and the ECO stage sizes that buffer
again on the extracted parasitics of the routed layout, so that one cell
moves that branch alone. The fast flavour's sizes step by up to 18 ps at
an SRAM clock pin, so the ECO may also give a lead buffer the regular or
low flavour of BUFx2 to BUFx5 (the lane of run lane-eco-12: 21.4 to
28.3 ps on the ECO's extraction). The first pass routes every net of a
resized buffer again, its input net too, which moved one lane lead by
13 ps (run lane-eco-16), so the ECO's last pass sizes a lead buffer once
more where the lead left its band, on the parasitics of that rerouting and
at SS and FF together. Where no size brings the lead up to the band, the
last pass moves the buffer's input to a net higher in the same tree, up to
the region tap's own net, and a second last pass sizes it on the
extraction of its new wire. A wire-dominated branch loses lead at FF
against the registers' cell-dominated paths, so a distant SRAM (the top's
``u_stage`` macros) needs an earlier net and a slower buffer.

Each clock gate of the lane (the operand gate and the six register-file
entries' gates) has a buffer of its own ahead of its clock pin, fed from the
gate's net or one of the six tree-builder nets of the same tree nearest it
within 25 um, whichever with its size brings the mean arrival of the gate's
registers nearest the mean of the free registers, on placement parasitics
at SS: the tree builder left the 2,048 gated registers 26 ps ahead of the
6,081 free ones (run lane-cts-10), and the two groups made most of the
lane's skew, 82.6 ps at SS in release 1.0. With the buffers the skew within
a lane reads 67.5 ps at SS and 64.0 ps at FF, flat, in release 1.1 (runs
lane-eco-18 and cluster-eco-17), and 67.6 ps and 64.1 ps in release 1.3
(runs lane-eco-23 and cluster-eco-25).

The registers behind the data inputs of each level
are clocked on branches of their own, each a buffer at the centre of up to
16 registers along the edge, fed from the tree net that brings them 8 ps
ahead of the tree's mean arrival, and sized again in the ECO stage in the
same way. A branch is fed only from a net that the tree builder drove,
never from the tree's root or the level's own trunk, whose every register
it would slow. The ECO splits a group whose registers spread over more
than 60 um, since its clock edge then exceeds the 60 ps that sign-off
allows.

Scan chains are stitched in placement order before the tree is built, and
each segment between two lockup latches is put in a new order once the tree
exists: from its entry, the nearest flop on the leaf clock net of the last
one, or else the nearest flop. A shift hop within one leaf has almost no
skew, so its hold slack at FF is the flop's clock-to-QN less the scan
input's hold time and the 10 ps uncertainty, about 16 ps, and it needs no
hold buffer. Hold is repaired to 10 ps at both corners after the tree and
again on the routed layout, since a level's hold read flat at the top was
up to 6 ps worse than alone; the ECO's last pass repairs it once more on the
extraction after its own rerouting where that left less than 5 ps.

9.1 Port timing
---------------

Port budgets count from the mean clock arrival at the registers of the
port's clock, so the insertion cancels out of them. The maximum input and
output delays are the specification's budgets (the lane's are 600 ps each
way, half the period less the uncertainty, which also covers a 12 um
channel). The minimum input and output delays are 0 ps at both levels, as the
sign-off limits of the ports require (an input's minimum at most 0 ps). The
far side gives more: every data input is driven by a register whose
clock-to-QN at FF is at least 25 ps (SDFHx1 without load), and the lane's
inputs from the west lane arrive over a long wire (about 250 ps at SS). Hold
at the input registers is therefore repaired against 0 ps, and the
registers behind the data inputs are clocked on branches of their own
ahead of the mean, so that the repair needs few buffers there.

10. Sizes and Margins
=====================

10.1 Area
---------

The lane area is derived in the table below from the measured design. The
plan's estimate of 26,000 instances at 0.16 um2 (4,200 um2) was low: the
256-bit datapaths map to small cells, about 0.14 um2 each.

===========================================  ================  ============================================
Item                                         Value             Derivation
===========================================  ================  ============================================
Macros                                       6,224 um2         4 x 33.25 x 46.8
Macros with 2.16 um halos                    6,940 um2         4 x 48.96 x 35.41
Standard cells after scan insertion          6,836 um2         run lane-place-5
Cell growth to the final layout              1.17              6,836 to 8,010 um2 in run lane-eco-3
Core less macros and halos                   14,875 um2        6,836 x 1.17 / 0.54
Lane core                                    147.69 um square  rounded up to the row height
Lane die                                     149.85 um square  1.08 um margin, 22,455 um2 (goal 22,500 um2)
Standard cells, final                        7,807 um2         run lane-eco-12, 53,644 cells without taps and fill
Utilization, project definition              52.5%             final cells over core less macros and halos
Utilization, ``utilisation_pct``             64.3%             (7,746 + 6,224) / 21,812, sign-off's count
===========================================  ================  ============================================

The growth was measured on a lane with 5,526 hold buffers. With the hold
repair taken to its causes the final lane has 3,346 (run lane-eco-12), so
the same growth now leaves it at 52.5%, inside the 50 to 55% band.

Utilization is defined as standard-cell area (taps, clock and repair buffers
included, fill and decap excluded) over the core area less the macros and
their halos. That is the placement density that the placer and the router
see. The project's own floorplan check measures it. ``signoff`` reports
``utilisation_pct`` with the macros counted in, which reads about 70% for
the same layout, and both figures are reported.

The top needs about 10,500 um2 for its contents: 14,000 instances at about
0.16 um2 take about 2,200 um2, or about 4,100 um2 at 54%, and its four
macros take 2 x 16.72 x 84 + 2 x 33.25 x 46.8 = 5,921 um2, or about 6,400 um2
with halos. The strips as placed cover about 30,200 um2 (2 x 40 x 256 +
360 x 27), because their widths are set by the macros and their lengths by
the lane array. The die is 429.57 x 342.90 um (147,300 um2), of which the
four lanes take 89,820 um2 (run cluster-place-8).

10.2 Power and IR drop
----------------------

The static IR drop limit is 3% per rail at 1.25 times the sustained-workload
power, which is 2.4% at the workload power. Because the drops of the two
levels add, the limit is shared as 0.6% in the lane and 1.8% in the top,
both at the workload power. The workload power is taken from the activity of
the cluster workload run, with 3 mW for each 64x256 macro and 2.5 mW for
each 256x128 macro. The macros of one lane add 12 mW and those of the top
11 mW, 59 mW in all.

10.3 Throughput
---------------

The throughput figures are derived in the table below.

==========================================  ===========  ================================
Item                                        Value        Derivation
==========================================  ===========  ================================
Cycles per product, W = 32                  144          2 x 8^2 + 2 x 8
Cycles per point in one lane, W = 32        3,744        26 x 144
Cycles per point, four lanes, W = 32        936          3,744 / 4
Requirement                                 1,200
Cycles per product, W = 16                  544          2 x 16^2 + 2 x 16
Cycles per point in one lane, W = 16        14,144       26 x 544
Cycles per point, four lanes, W = 16        3,536        14,144 / 4
==========================================  ===========  ================================

``WORD_BITS`` = 32 is planned. ``WORD_BITS`` = 16 is accepted as a fallback
for size, and its products take 544 cycles, so the throughput falls by a
factor of 3.8 and misses the 1,200-cycle requirement. The lane workload run
prints ``FIGURE cycles_per_product N`` and the cluster workload run
``FIGURE cycles_per_point N``, counted from the first accepted column word
to the last result sent over 64 points, with the column source always valid
and ``res_ready`` always high.

A second build of the lane bench, with the lane at ``WORD_BITS`` = 16, sends
the constants and one point into an idle lane (``test=single``). It checks 26
product strobes 544 cycles apart, the first 558 cycles after the point's
last word, and the quotient's value and its arrival at most 65 cycles after
the last strobe. CI runs it (``tb/lane/run_width.sh``) beside the sign-off
bench, which builds the lane at the planned width only.

10.4 Timing margins
-------------------

The SRAM read takes 218 ps at the typical view. The budget counts 240 ps of
access and 55 ps of setup, 10% above the typical figures, and marks every
figure that rests on these views as an estimate. SLVT cells are at most 28%
of the cells at each level.

11. Reference Model
===================

The model in ``model/`` is the reference for the RTL and the benches. It is
written in Python with the standard library only.

=========================  ===============================================================
File                       Content
=========================  ===============================================================
``field.py``               modulus, R, R mod r, Montgomery conversion, product, sum, difference
``cios.py``                word-level CIOS at W = 32 and 16, checked against ``field.py``
``constraints.py``         quotient of one point, index maps, product count
``gen_cases.py``           vectors in ``tests/cases``, ``--check`` for stale files
=========================  ===============================================================

``cios.py`` run as a script checks 2,049 operand pairs at each word width,
including 0, 1, r - 1 and R mod r, and checks n', the bound t < 2r after
every round, the unused word s + 2 and the count of 2s^2 word products.
``constraints.py`` checks the quotient against the same formula evaluated
on plain values and checks the product count. ``gen_cases.py`` writes two
jobs (64 points with blowup period 8 and 16 points with blowup period 4,
with different constants), 64 Montgomery product cases and 64 modular sum
cases, all from a fixed seed. Each file states at its top which cases it
holds. ``python3 model/gen_cases.py --check`` regenerates them in memory and
fails if a committed file differs.
