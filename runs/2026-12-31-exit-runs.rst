.. 2026-12-31-exit-runs.rst : exit simulations on the netlists of release 1.3

==================================================
Exit simulations on the netlists of release 1.3
==================================================

Release 1.3 was signed off with the planted-fault and TAP exit runs left
out. They replay the hand-off TAP sequences on the final routed netlists,
so they belong to the project's own checks of the released layouts. They
were run on the netlists of runs lane-eco-23 and cluster-eco-25, in the
build folder of those runs, with no change of RTL, constraints or flow.

1. Netlists and sequences
=========================

Each run was made twice: once on the netlists that the flow writes
(``build/qev_lane/9_final.v`` and ``build/qev_cluster/9_final.v``, the
default, with ``EXIT_NETLIST=final``) and once on the hand-off netlists
(``build/handoff/qev_lane/qev_lane.v`` and
``build/handoff/qev_cluster/qev_cluster.v``, written at commits 1658228
and a34524f without taps, fillers and decaps), with the command below.

::

    make exit-mbist exit-mbist-fault exit-tap exit-tap-mismatch exit-checks-bad \
        EXIT_NETLIST=handoff \
        EXIT_TOP_NETLIST=build/handoff/qev_cluster/qev_cluster.v \
        EXIT_LANE_NETLIST=build/handoff/qev_lane/qev_lane.v

The five sequence files of the top's hand-off folder are equal, byte for
byte, to those of ``tb/tap``. Every run starts from random register values
(seed 7).

2. Results
==========

The two netlists gave the same lines, given in the table below. Each
planted-fault run passes only when every status read with done set shows
that macro's flag and no other, and the macro is the only one failing.

==========================  ======================================================
Run                         Result on both netlists
==========================  ======================================================
``exit-mbist``              done at the first read 5,273 ``clk`` cycles after the
                            start, failing macros none; the 20 macros start 6 to
                            7 cycles after the start, last access in cycle 5,125
``exit-mbist-fault``, 0     flag 0x00001 at 10 of 10 done reads, failing
to 19                       ``u_lane0.u_colbuf.u_ram0`` alone, and so on to flag
                            0x80000 for ``u_collect.u_ram``: 20 of 20 pass
``exit-tap``, IDCODE        0x1051E001 read three times, 132 bits compared, no
                            error
``exit-tap``, BYPASS        16 bits shifted through 1111, 0000 and 0110, 60 bits
                            compared, no error
``exit-tap``, SCAN_MODE     loaded with 1, read back as 1 twice, cleared to 0,
                            with ``rst_n`` and ``hresetn`` held
``exit-tap-mismatch``       fails on the inverted IDCODE bit, as it must
``exit-checks-bad``         each fails with its own message: the sequence one
                            period late, a start spread of 0 cycles, the fault
                            of flag 9 checked as flag 8
==========================  ======================================================

Every sequence was taken by the first rising ``tck`` edge after ``trst_n``
rose (3.3 ns after). The bench of the hand-off netlists compiled in 282 s.
That of the flow's netlists was compiled on 2026-12-30 from the same
netlists and bench and was not compiled again, since no input had changed.

3. Not run
==========

``make clock-slew`` ran and measured nothing: no SDC of either level sets
``set_max_transition -clock_path``, and it says so for each level. The
clock edge at every clock pin is judged by the sign-off's ``clocks`` check
(lane 46.2 ps, top 27.6 ps at TT, against 60 ps).
