.. ===========================================================================
.. 2026-12-27-benches.rst : mutant survivors answered and shorter cluster runs
.. ===========================================================================

=================================================
Bench, mutant and coverage runs of both levels
=================================================

1. Runs
=======

``signoff run --only mutants`` was run on both levels at commit aac9fd6,
with the RTL as frozen, to read the current draw of survivors. The benches
were then changed in commits df0430c and e66b4b4 (lane) and 611ab65
(cluster), and ``signoff run --only lock,design,bench,mutants,coverage``
was run on the lane at e66b4b4 and on the cluster at 611ab65, whose
cluster files e66b4b4 leaves unchanged. Every check passed on both levels.
The RTL was not changed. The mutant scores are listed in the table below.

=================================  ====================  ====================
Mutants caught                     aac9fd6               e66b4b4
=================================  ====================  ====================
Lane, all                          29 of 30              29 of 30
Lane, control                      17 of 20              18 of 20
Cluster, all                       29 of 30              30 of 30
Cluster, control                   18 of 20              18 of 20
=================================  ====================  ====================

The bars are 26 of 30 and 14 of 20. Coverage after the changes is 100% of
lines and branches in the lane, and 100% of lines and 99.8% of branches in
the cluster, against the 90% bar. Coverage was not run on the old benches.

2. Survivors of the first draw
==============================

The survivors at aac9fd6 are listed below with the test that now answers
each of them.

===================================================  ======================================================
Survivor                                             Answer
===================================================  ======================================================
lane 99, ``lane_seq`` ``next_bank`` inverted         killed by the lane bench (first in ``test=bist``)
lane 30, ``lane_mont`` ``wait_b[212]`` hold          survives, see Section 4
stuck at 1
lane 92, ``lane_mont`` ``write_enable`` stuck at 1   survives, see Section 4
in the ``t_word`` write
lane 98, ``lane_colbuf`` bank 0 ``seq_const``        survives, see Section 4
stuck at 1 in the constant macro enable
cluster 31, ``lane_modadd`` carry network of         killed by the cluster bench (``test=jobs``)
``x_high`` in ``u_lane0``
cluster 102, ``lane_mont`` ``final_top`` without     survives, see Section 4
reset in ``u_lane0``
cluster 103, ``lane_mont`` ``wb_index != 0``         survives, see Section 4
stuck at 1 in ``final_word`` of ``u_lane3``
===================================================  ======================================================

Lane 99. The bench runs did load the idle bank while the sequencer
computed from the other: a count added to the bench shows 744 point words
written into one bank while the other held a point in the workload run
and 312 in the back-pressure run. The mutant survived because, with the
register's output inverted, ``next_bank`` toggles on every idle cycle. It
still names the right bank at every period end, so quotients and order
stay right, and only a start into an idle lane slips by one cycle at one of
the two cycle parities. The bench timed that start only for the first
point of the banks run. Every point whose last word reaches an idle lane
(all earlier quotients have left) now has its first product strobe checked
at 158 cycles, as the interface states. The banks run also sends four
single points after gaps of 1 to 4 cycles. A copy of ``lane_seq`` with the
same change fails in the banks, reset and bist runs, for example::

    ERROR test=banks cycle 56626: first product strobe 159 cycles after the last word of point 56 into an idle lane, not 158

Cluster 31. The mutated term is the group propagate of bits 248 to 254 in
the level that passes a carry generated in bits 240 to 247 into bit 255 of
``a - b``. A subtraction whose operands agree in the top byte and first
differ in the byte below then loses its carry-out, takes ``a - b + r`` and
leaves an unreduced value, which the multiplier does not accept. The lane
bench's vectors have such pairs, but no cluster vector sends one to lane 0.
The jobs run now ends with a corner job of one point per lane on job B's
constants, in which z(x) is R mod r plus 2^(240 + 2k) and phi(wx) is
phi(x) plus 2^(241 + 2k) for lane k. The other values are built from 32-bit
words of 0, all ones or single bits. Its quotients come from a field reference in the bench, which
is first checked against every quotient of both vector files. A copy of
the cluster with the same term removed in ``u_lane0`` alone passes every
run of the old bench and fails the corner job::

    CHECK FAILED  quotient of point 0: expected 4edeb72115ab63ec5dba0e3825dec00f501724cb891d1f388e66282441a1b21f, got 52262cdb235fa339f2a0b278e27deb8ec428c13e7e621e1409d8d511752638d8

3. Dispatch into the idle bank (DR-01)
======================================

The lane bench keeps a model of the dispatch rules of the interface. From
reset the points fill bank 0 and bank 1 in turn, and a bank is free again
when the quotient of its point has left ``res_out``. The model fails any
point word sent to a bank that is not free, checked before the quotients
of the same edge free a bank, and any constant sent while the lane holds a
point. It is reset by ``rst_n`` and by ``bist_en``. A bench variant with
three credits instead of two fails at once::

    ERROR test=workload cycle 139: dispatch wrote index 0 of bank 0, which holds point 0 whose quotient has not left

The banks run adds four points whose words come one every 100 to 150
cycles, so that the idle bank is written over the whole period of the point
in the other bank and meets the sequencer's reads of every index. Every
quotient is checked, and the run fails if fewer than 72 words reach one
bank while the other holds a point (326 do). The cluster bench cannot see
the lane ports, so at that level DR-01 stays covered by the workload and
back-pressure runs, with the column source always valid and every quotient
checked.

4. Survivors left
=================

The survivors at e66b4b4 are listed below, each with the reason that no
test at the ports can catch it. A copy of the lane RTL with each of the
three lane changes passed all twelve lane runs.

===================================================  ======================================================
Survivor                                             Reason
===================================================  ======================================================
lane 30, ``wait_b[212]`` hold stuck at 1             the waiting buffer never holds a product for a cycle:
                                                     loads are at least 144 cycles apart and the multiplier
                                                     takes each in the cycle after it arrives
lane 92, ``write_enable`` stuck at 1                 the extra writes reach only ``t_word[0]`` in idle
                                                     slots, and round 0 of the next product writes it
                                                     before it is read
lane 98, bank 0 constant macro always enabled        adds reads whose data no operand takes, since the
                                                     read data are used only three cycles after a request
cluster 102, ``final_top`` without reset             the lane reset is at least 85 cycles long, and
                                                     ``final_top`` clears one cycle into it through its own
                                                     inputs while ``done`` is held in reset
cluster 103, ``final_word`` also at word 0           the extra subtraction word is shifted out of
                                                     ``difference_all`` and its borrow is ignored by word 1
===================================================  ======================================================

The lane's ``lane_modadd`` stage enable stuck at 1 (mutant 107) was proved
equivalent at aac9fd6, survived the first run of the changed lane bench
because its proof did not finish on the loaded machine, and was set aside
at e66b4b4. Its stage registers are read only while their valid bit is set.

5. Bench times
==============

The cluster bench took 34 to 41 s at an earlier commit. The runs now
simulate 327 us instead of 399 us, with every checked case kept, as the
table below gives. The changes were: one point per lane in the jobs of the
jobs, resets, reset_min and MBIST runs; only the constants that a job reads
(0 to 23 for one point per lane, 0 to 43 for the back-pressure job); the
reset_min job after rst_n alone folded into the job that hresetn and trst_n
meet, and the job after all three resets into the sweeps; the resets job
after rst_n merged with the hresetn job; 66 points instead of 72 in the
back-pressure run, which still wrap in the reorder buffer; and the power-on
IDCODE read kept only in the workload and tap runs. The workload run is
unchanged apart from the reset length. Profiling showed the lanes' own
evaluation taking nearly all of the time, and stopping hclk during the
workload changed nothing, so only fewer core cycles help.

Every reset now lasts 100 ns, the minimum of the interface, where the bench
had kept the 40 ns of an earlier specification and 60 to 80 ns at power-on.

The wall times below are from one pair of ``signoff run --only bench -j 4``
runs taken back to back (load average 3 to 4, place and route running
beside them).

==================================  ============  ============  ==========  ==========
Cluster run                         Before (us)   After (us)    Before (s)  After (s)
==================================  ============  ============  ==========  ==========
workload                            83            83            3.97        5.23
jobs, seed 2                        44            32            2.49        2.63
ahb, seed 3                         7             5             0.50        0.45
backpressure, seed 4                91            83            6.99        5.16
resets, seed 5                      33            15            2.46        1.31
reset_min, seed 6                   51            34            3.84        1.82
tap, seed 7                         12            12            0.89        0.86
mbist, seed 8                       38            31            2.90        1.59
mbist, seeds 9 to 12, stuck bits    4 x 10        4 x 8         2.56        2.40
All runs                            399           327           26.6        21.4
==================================  ============  ============  ==========  ==========

The same workload took 3.97 to 6.21 s across these runs, so the wall time
follows the machine's load more than the bench. The sums of all runs were
24.7 to 28.1 s before (six runs) and 21.4 to 25.6 s after (four runs), all
under the 40 s of the bench rules. The lane bench went from 486 us to 564
us, because of the new banks phases, and its runs took 8.8 s before and
9.4 s after.

6. Not run
==========

Gate-level simulation (``gatesim``) was not run with the changed benches;
it needs the synthesized and final netlists of the build folder, which was
being rebuilt. The unit benches in ``tb/unit`` are not run by any target
and were not run.
