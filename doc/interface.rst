.. ===========================================================================
.. interface.rst : ports, registers and transfer rules of the QEV cluster
.. ===========================================================================

===========================================
QEV Cluster Interface
===========================================

The QEV cluster (``qev_cluster``) evaluates the PLONK quotient for points of
the extended coset domain. It takes point values on a 256-bit column stream,
takes job constants and control over a 32-bit AHB-Lite slave, and sends one
256-bit quotient value per point, in point order, on a result stream. Four
hardened lanes (``qev_lane``) do the arithmetic. This document gives every
port and register of both levels, the value encodings and the outcome
wherever two requests meet on one resource. All field values on every port
are in Montgomery form with R = 2^256 and are fully reduced (below r).

1. Value Encoding
=================

1.1 Field
---------

The field is the BLS12-381 scalar field with the modulus below. A value
``v`` is carried as ``v * R mod r``.

.. code-block:: text

   r     = 0x73eda753299d7d483339d80809a1d80553bda402fffe5bfeffffffff00000001
   R     = 2^256
   R mod r (the Montgomery form of one)
         = 0x1824b159acc5056f998c4fefecbc4ff55884b7fa0003480200000001fffffffe

A value at or above r on any input is outside the specification, and the
result of its point is undefined.

1.2 Point values
----------------

Each point carries up to 24 values, indexed 0 to 23. The reference
constraint set uses indices 0 to 20, given in the table below. Indices 21
to 23 are accepted and stored but not read.

======  ==========  ===========================================
Index   Value       Meaning
======  ==========  ===========================================
0       a           left wire
1       b           right wire
2       c           output wire
3       q_M         multiplication selector
4       q_L         left selector
5       q_R         right selector
6       q_O         output selector
7       q_C         constant selector
8       PI          public input
9       sigma1      permutation, first column
10      sigma2      permutation, second column
11      sigma3      permutation, third column
12      z(x)        permutation accumulator
13      z(wx)       permutation accumulator, shifted
14      L1(x)       first Lagrange polynomial
15      x           coset point
16      f           lookup input
17      t           lookup table
18      m           lookup multiplicity
19      phi(x)      lookup accumulator
20      phi(wx)     lookup accumulator, shifted
======  ==========  ===========================================

1.3 Job constants
-----------------

The constant store holds 64 words. The host writes addresses 0 to 43 as
listed below. Addresses 44 to 63 are stored and copied to the lanes but not
read. The residue of point number p is ``j = p mod 8``. For a blowup period
b of 1, 2 or 4, the host fills all eight residue slots, slot j holding the
constants of residue ``j mod b``.

===========================  ================================================
Address                      Constant
===========================  ================================================
0                            beta
1                            gamma
2                            beta * k1
3                            beta * k2
4 + 5 j + k (j 0-7, k 0-4)   Z_H(x)^-1 * alpha^k for residue j
===========================  ================================================

1.4 Quotient
------------

For a point with residue j, the quotient is

.. code-block:: text

   T0 = a (q_M b + q_L) + q_R b + q_O c + q_C + PI
   T1 = z(x) (a + beta x + gamma) (b + beta k1 x + gamma) (c + beta k2 x + gamma)
        - z(wx) (a + beta sigma1 + gamma) (b + beta sigma2 + gamma) (c + beta sigma3 + gamma)
   T2 = L1(x) (z(x) - 1)
   T3 = (phi(wx) - phi(x)) (beta + f) (beta + t) - (beta + t) + m (beta + f)
   T4 = L1(x) phi(x)
   q  = sum over k of Tk * C[4 + 5 j + k]

All operations are modulo r and every product is a Montgomery product, so
with every operand in Montgomery form the result is the Montgomery form of
the quotient. The constant 1 in T2 is R mod r.

2. Cluster Ports
================

2.1 Port list
-------------

The cluster ports are listed below by interface. Port budgets are given in
the specification.

=================  =====  =====  ======  ================================================
Port               Dir    Width  Clock   Description
=================  =====  =====  ======  ================================================
clk                in     1              core clock, 850 MHz
rst_n              in     1      async   core reset, active low
col_valid          in     1      clk     column word valid
col_ready          out    1      clk     column word accepted when valid and ready
col_data           in     256    clk     point value
col_last           in     1      clk     last value of a point
res_valid          out    1      clk     quotient valid
res_ready          in     1      clk     quotient taken when valid and ready
res_data           out    256    clk     quotient of one point
res_last           out    1      clk     quotient of the job's last point
hclk               in     1              fabric clock, 500 MHz
hresetn            in     1      async   fabric reset, active low
hsel               in     1      hclk    AHB-Lite slave select
haddr              in     32     hclk    address, bits 11:0 decoded
htrans             in     2      hclk    transfer type
hwrite             in     1      hclk    write
hsize              in     3      hclk    transfer size
hburst             in     3      hclk    burst type, ignored
hprot              in     4      hclk    protection, ignored
hwdata             in     32     hclk    write data
hready             in     1      hclk    bus ready
hreadyout          out    1      hclk    slave ready
hresp              out    1      hclk    slave response, 1 is ERROR
hrdata             out    32     hclk    read data
tck                in     1              test clock, 50 MHz
trst_n             in     1      async   TAP reset, active low
tms                in     1      tck     test mode select
tdi                in     1      tck     test data in
tdo                out    1      tck     test data out, changes on the falling edge
scan_en            in     1      tck     scan shift enable
scan_in            in     8      tck     scan chain inputs
scan_out           out    8      tck     scan chain outputs
=================  =====  =====  ======  ================================================

The three clocks are asynchronous to one another. In scan modes ``tck``
clocks every register of the cluster.

2.2 Column input
----------------

A column word is transferred in each cycle in which ``col_valid`` and
``col_ready`` are both high. The words of one point arrive in index order,
starting at index 0, and the word with ``col_last`` high ends the point. A
point also ends at its 24th word. A point of fewer than 21 words gives one
quotient, whose value is undefined. Points are numbered from 0 in the order in
which they arrive, starting again at 0 with each job.

``col_ready`` is high only while a job is running, fewer than POINTS points
of the job have been accepted and the staging buffer has room. It can fall
in any cycle, so a source must hold ``col_data`` and ``col_last`` while
``col_valid`` is high and ``col_ready`` is low. A source may lower
``col_valid`` before its word is taken. ``col_ready`` is forced low
combinationally while ``rst_n`` is low, so no word is accepted in a cycle in
which the core reset is asserted, even between clock edges.

2.3 Result output
-----------------

Each point yields one quotient on ``res_data``, in point order. ``res_last``
is high with the quotient of point POINTS - 1. While ``res_valid`` is high
and ``res_ready`` is low, ``res_data`` and ``res_last`` hold. ``res_valid``
stays high until the quotient is taken, except in a core reset or while
MBIST is enabled. Back-pressure of any length is allowed. While ``res_ready`` is low the cluster dispatches
at most 56 points beyond the last quotient sent and holds at most eight
more in the staging buffer, so at most 64 accepted points wait for their
quotient. A point counts from its first accepted word, so no word of a 65th
point is accepted, and no quotient is lost. ``res_valid`` is forced low combinationally while ``rst_n`` is low.

2.4 AHB-Lite slave
------------------

The slave decodes ``haddr[11:0]`` when ``hsel``, ``hready`` and
``htrans[1]`` are high. Every register lies in the core clock domain, so an
access crosses into the core clock and the slave inserts wait states until
the core answers. Responses follow AHB-Lite. OKAY drives ``hreadyout`` high
with ``hresp`` low. ERROR takes two cycles: ``hresp`` high with
``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high.

The cases below complete with ERROR:

* ``hsize`` other than 2 (word), or ``haddr[1:0]`` other than 0
* an address that no register decodes
* a write to a read-only register
* a write of CTRL, POINTS or CONST, or a read of CONST, while the cluster
  is busy (STATUS.BUSY is 1)
* a START with POINTS equal to 0
* any access while the core is in reset or MBIST is enabled. Such an access
  never waits on the core. It completes at most four ``hclk`` cycles after
  the edge that samples its address phase, and
  one already under way completes at most five ``hclk`` cycles after
  ``rst_n`` falls or MBIST is enabled, because the core reset reaches the
  slave through the two stages of a synchronizer.

Every other access completes with OKAY. A write of CTRL with bit 0 clear
has no effect. An access answered with ERROR has no effect, except one that
a core reset or the start of MBIST catches while it waits, which may
already have been performed. After a core reset a CONST commit then stands,
since no reset clears the constant store.

A transfer in the first ``hclk`` cycle after ``hresetn`` rises is captured
and served. ``hreadyout`` stays low until the slave has left reset, so the
transfer is never lost and is never answered before it has been performed.

2.5 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n``
resets the TAP asynchronously and directly. ``tms`` must be high while
``trst_n`` rises, which holds Test-Logic-Reset, so the TAP follows ``tms``
from the first rising edge of ``tck`` after the release. Test-Logic-Reset
selects IDCODE and clears the SCAN_MODE and MBIST_RUN registers. Reached
through ``tms``, it acts on MBIST_RUN as ``trst_n`` does. A running MBIST
stops, its flags and done are not valid, and the core is released. The
instruction register captures 0001. Codes not listed select BYPASS.

=====  ============  ======  ==============================================
Code   Instruction   Length  Data register
=====  ============  ======  ==============================================
0001   IDCODE        32      device identification, parameter IDCODE
0010   SCAN_MODE     1       test mode: 1 puts ``tck`` on every clock tree
0011   MBIST_RUN     1       MBIST enable: 1 holds the core and starts a run
0100   MBIST_STATUS  22      {running, done, fail[19:0]}, read only
1111   BYPASS        1       bypass
=====  ============  ======  ==============================================

SCAN_MODE and MBIST_RUN capture their current value and load the shifted
value at Update-DR. Data registers shift least significant bit first. The
IDCODE parameter defaults to 0x1051E001, whose manufacturer field (bits 11:1)
the chip integrator sets.

2.6 MBIST
---------

Setting MBIST_RUN to 1 starts one March C- run, with a solid and then a
checkerboard background, on all 20 macros in parallel. While MBIST_RUN is 1
the core functional logic is held in reset, a running job is lost and every
AHB-Lite access completes with ERROR. The run clears the 20 fail flags when
it starts and ends within 20,000 core clock cycles with done set and running
cleared. The flags and done hold until MBIST_RUN is written 0, which also
releases the core. When MBIST_RUN returns to 0, the registers read as after
a core reset and the constant holding register is cleared. A new run needs
MBIST_RUN to be written 0 and then 1, or a core reset. A core reset with
MBIST_RUN at 1 stops a run in progress and starts a new run when the reset
ends, also when the earlier run had finished.
After a run the macros hold test patterns, so the host must reset the core
and write new constants before the next job.

MBIST_RUN changes at the rising ``tck`` edge that leaves Update-DR. The
table below counts, from that edge, the ``clk`` edges and then the further
``hclk`` edges after which each effect holds. Each count is one higher when
a synchronizer's first sample misses the change, and the last column gives
the longest time.

=========  ===========================================  =====  ======  =======
MBIST_RUN  Effect                                       clk    hclk    At most
=========  ===========================================  =====  ======  =======
1          ``col_ready`` and ``res_valid`` held low     4              5.9 ns
1          AHB-Lite accesses answered with ERROR        3      2       10.7 ns
0          AHB-Lite accesses served again               4      2       11.9 ns
=========  ===========================================  =====  ======  =======

After a 1, an access still waiting at the ``hclk`` edge of the table and
every access whose address phase is sampled at that edge or later complete
with ERROR. After a 0, an access whose address phase is sampled at that edge
or later is served, and an earlier one completes with ERROR.

The fail flags are indexed as in the table below.

=========  ==================================================
Flag       Macro
=========  ==================================================
4 L + m    lane L (``u_laneL``), column-buffer macro m (0 to 3)
16         staging buffer, bits 127:0
17         staging buffer, bits 255:128
18         constant store
19         result store
=========  ==================================================

2.7 Scan
--------

The chains are stitched after synthesis. ``scan_out`` is driven low in the
RTL, and on the routed netlist it stays low while SCAN_MODE is 0. In scan
modes SCAN_MODE is 1, ``tck`` clocks every register, the reset synchronizers
pass ``rst_n`` and ``hresetn`` straight through, and ``scan_en`` selects
shift. Outside the scan modes ``scan_in`` must be held low, and during shift
every reset must be held released.

3. Registers
============

3.1 Register map
----------------

The registers are 32 bits wide and lie at the offsets below from the
cluster base.

=============================  ========  ======  =========================================
Offset                         Name      Access  Description
=============================  ========  ======  =========================================
0x000                          ID        RO      0x51455601
0x004                          CTRL      WO      bit 0 START, reads as 0
0x008                          STATUS    RO      bit 0 BUSY, bit 1 DONE, bits 31:2 read 0
0x00C                          POINTS    RW      bits 15:0 job point count, reset 0, bits 31:16 read 0
0x010                          CYCLES    RO      core cycles of the current or last job
0x014                          PRODUCTS  RO      Montgomery products of the current or last job
0x018                          RESULTS   RO      quotients sent in the current or last job
0x800 + 32 c + 4 s             CONST     RW      slice s (bits 32 s + 31 to 32 s) of constant c
=============================  ========  ======  =========================================

3.2 Job control
---------------

Writing 1 to CTRL.START while the cluster is idle starts a job of POINTS
points. BUSY is 1 from START until the quotient of the last point has been
sent, and DONE is set then and cleared by the next START. CYCLES counts
core cycles while BUSY is 1. PRODUCTS counts the product strobes of the
four lanes while BUSY is 1. RESULTS counts quotients sent. START clears the
three counters.

A job first copies all 64 constants into both banks of every lane, then
accepts columns and dispatches points round-robin to the lanes, lane 0
first. Back-to-back jobs drain the lanes in between.

3.3 Constant store
------------------

The constant store has no write mask, so a 256-bit constant is assembled in
a holding register. A write of slice s loads that slice of the holding
register. A write of slice 7 also writes the whole holding register to
constant c of that access. Slices 0 to 6 may therefore be written in any
order, and slice 7 must be written last. Slices not written since the last
commit keep their previous holding-register value. A read of CONST returns
slice s of the stored constant c. The holding register is cleared by the
core reset. The constant store itself is not cleared by any reset.

4. Lane Ports
=============

4.1 Port list
-------------

The lane ports are listed below. ``rst_n`` is synchronous and already
synchronized by the top, so the lane contains no asynchronous reset.

=================  =====  =====  =====================================================
Port               Dir    Width  Description
=================  =====  =====  =====================================================
clk                in     1      core clock
rst_n              in     1      synchronous reset, active low
lane_id            in     2      lane number, tied at the top
dsp_in_valid       in     1      dispatch word valid
dsp_in_lane        in     2      lane that takes the word
dsp_in_index       in     7      0 to 23 point value, 64 to 127 constant (index - 64)
dsp_in_point       in     6      point number modulo 64
dsp_in_last        in     1      last word of a point
dsp_in_data        in     256    value
dsp_out_valid      out    1      registered copy of dsp_in_valid
dsp_out_lane       out    2      registered copy
dsp_out_index      out    7      registered copy
dsp_out_point      out    6      registered copy
dsp_out_last       out    1      registered copy
dsp_out_data       out    256    registered copy
res_in_valid       in     1      result from the west lane of the row
res_in_ready       out    1      result taken from the west lane
res_in_lane        in     2      lane that computed the result
res_in_point       in     6      point number modulo 64
res_in_data        in     256    quotient
res_out_valid      out    1      result valid
res_out_ready      in     1      result taken
res_out_lane       out    2      lane that computed the result
res_out_point      out    6      point number modulo 64
res_out_data       out    256    quotient
mul_done           out    1      one-cycle strobe for each finished product
bist_en            in     1      MBIST mode
bist_clear         in     1      clears the fail flags
bist_ce            in     1      macro enable
bist_we            in     1      write
bist_addr          in     6      word address
bist_data          in     1      value written or expected, before the background
bist_checker       in     1      checkerboard background
bist_cmp           in     1      compare this read
bist_fail          out    4      sticky fail flag per column-buffer macro
scan_en            in     1      scan shift enable and clock-gate test enable
test_mode          in     1      scan test mode
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs, low in the RTL
=================  =====  =====  =====================================================

Every input and output of the dispatch and result interfaces and of the
``bist_`` ports is a register inside the lane. ``res_in_valid`` and
``res_out_ready`` also act as enables of those registers. ``clk``,
``rst_n``, ``lane_id``, ``test_mode`` and the scan ports are not
registered.

4.2 Dispatch
------------

Every dispatch word that the lane receives appears on ``dsp_out_*`` one cycle
later, whatever its lane number. A lane stores a word only when
``dsp_in_lane`` equals ``lane_id``. A constant word (index 64 to 127) is
written at address index - 64 of both constant macros, and its
``dsp_in_point`` and ``dsp_in_last`` are ignored. A point value word
is written at its index in the point-value macro of the idle bank, and the
word with ``dsp_in_last`` high marks that bank full. The lane processes the
banks alternately, bank 0 first after reset, and writes points into them in
the same order.

The dispatcher must send a point to a lane only while the lane has a free
bank. A lane has two banks, and a bank is free again once the quotient of
the point that it held has left on ``res_out`` of the east lane of the row.
Constants are sent only while the lane is idle. Words that break these two
rules give undefined results.

4.3 Results and product strobe
------------------------------

The lane sends each quotient with its own lane number and the point number
of its point. The east lane of a row merges its own results with those on
``res_in_*`` through a two-entry buffer and alternates between the two
sources when both wait. Results from ``res_in_*`` leave in the order in
which they arrived. While ``res_out_ready`` is low the buffer takes at most
two results, then drops ``res_in_ready``. ``res_in_ready`` and
``res_out_valid`` are low while the lane is in reset or ``bist_en`` is high,
from the first ``clk`` edge of the reset or the second after ``bist_en``
rises, and results inside the lane are lost. ``res_out_*`` hold while
``res_out_valid`` is high and ``res_out_ready`` is low. A lane whose
quotient has not yet left stalls before it finishes its next point. No
result is lost or duplicated under any back-pressure.

``mul_done`` is high for one cycle for each finished Montgomery product, and
a point takes 26 products. The timing of the strobes and the quotient
depends on the multiplier word width, the parameter ``WORD_BITS`` of
``qev_lane``, which is 32 as planned or 16 as accepted. The table below gives
it for both widths, with ``res_out_ready`` high. The strobe spacing holds
with both banks kept full. The first strobe is counted from the cycle in
which the last word of a point that reaches an idle lane is on ``dsp_in_*``.

===================================================  ==================  ==================
Item, in cycles                                      ``WORD_BITS`` = 32  ``WORD_BITS`` = 16
===================================================  ==================  ==================
Product strobes apart, on average                    144                 544
Last word into an idle lane to the first strobe      158                 558
Last strobe to the quotient at the buffer, at most   40                  65
===================================================  ==================  ==================

4.4 MBIST collar
----------------

While ``bist_en`` is high the lane's functional units are held in reset and
its four macros are driven from the ``bist_*`` ports, which the lane
registers at its boundary. Dispatch words that arrive then are dropped, a
point in progress is lost, and ``dsp_out_*`` are undefined. After MBIST the
lane starts again at bank 0 and needs the constants again. The word written and expected at address ``A`` is
bit ``i`` equal to ``bist_data XOR (bist_checker AND (i[0] XOR A[0]))``. A
read with ``bist_cmp`` high is compared when its data returns, and a
mismatch sets the fail flag of that macro. ``bist_clear`` clears the four
flags. The flags are cleared by ``rst_n`` and otherwise hold until
``bist_clear``. While ``bist_en`` is high, ``rst_n`` stays high.

5. Resets
=========

5.1 Reset of one domain
-----------------------

Each clock domain has its own reset. The table below gives what a reset of
one domain alone does, and its minimum length.

=========  ==========  ======================================================
Reset      Min. low    Effect
=========  ==========  ======================================================
rst_n      100 ns      Clears the core logic and the lanes: a running job
                       is lost, POINTS, STATUS and the counters read 0,
                       ``col_ready`` and ``res_valid`` fall at once. The
                       constant store keeps its contents. An AHB-Lite access
                       that is waiting on the core completes with ERROR.
                       One whose answer is already on its way back to the
                       slave completes either with OKAY and the core's
                       answer or with ERROR.
hresetn    100 ns      Clears the AHB-Lite slave and the fabric side of the
                       bridge, and ``hreadyout`` rises at once. The core and
                       a running job go on. A request that was waiting is
                       performed at most once.
trst_n     100 ns      Resets the TAP, clears SCAN_MODE and MBIST_RUN. A
                       running MBIST stops, and its flags and done are
                       not valid.
=========  ==========  ======================================================

The clocks may run at any frequency up to their rated ones (850 MHz for
``clk``, 500 MHz for ``hclk``, 50 MHz for ``tck``). The minimum lengths above
hold at the rated frequencies. Below them, ``rst_n`` and ``hresetn`` must
each stay low for at least 85 ``clk`` cycles and at least 50 ``hclk``
cycles, and ``trst_n`` for at least 100 ns.

Every reset asserts asynchronously. ``rst_n`` and ``hresetn`` are released
through two-stage synchronizers, and ``trst_n`` acts directly on the TAP.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires, because the slave captures an address phase in the first cycle
after the release. The first access after a reset may come in the first
cycle after it ends. ``hreadyout`` is high while ``hresetn`` is low, from
its assertion and before any ``hclk`` edge.

A reset reaches another clock domain only through the two stages of a
synchronizer. The slave sees ``rst_n`` at most three ``hclk`` cycles after
it falls, and the core sees ``hresetn`` three ``clk`` cycles after the first
``hclk`` edge in reset. After ``rst_n`` rises, the core's release takes up
to six ``clk`` and three ``hclk`` cycles to reach the slave, and an access
in that time (at most 14 ns) still completes with ERROR, as during the
reset. After ``hresetn`` rises, the slave leaves reset in two ``hclk``
cycles. Its copies of the core state and of the bridge acknowledge are
cleared by ``hresetn`` itself and hold their true levels by then. An access
in the first cycle after the release waits through these two cycles with
``hreadyout`` low and then crosses, or, while the core is in reset or MBIST
is enabled, completes with ERROR within the four cycles of Section 2.4.

5.2 Power-on and mode changes
-----------------------------

``trst_n`` must be driven from the chip's power-on reset, so that
SCAN_MODE and MBIST_RUN are 0 before the first functional clock. All three
resets must be asserted together at power-on.

SCAN_MODE switches the clock multiplexers at the clock entry, which have no
glitch protection. ``rst_n`` and ``hresetn`` must therefore be asserted
while SCAN_MODE changes, in either direction, and for at least their
minimum length after it.
