.. ==========================================================================
.. c13-t23-budgets.rst : Runs C13 and T23, the changed partition ports
.. ==========================================================================

===================================================
Runs C13 and T23: Partition Ports for All Positions
===================================================

These runs took the changes after the review of release 1.0 (design review,
section 5) through the flow for the first time, in the working build on 8
threads: ``make part-views`` (C13) at commits 7b03549 and 250dfaa before
they were made, ``make top-final`` (T23) at the same state, then
``signoff run`` at each level and ``make budget-table``, once with the
flow's SPEF files and once with sign-off's. They are not a clean-clone run.
The top's sign-off started before the partition's had ended.

1 What changed
==============

.. table:: Changes in runs C13 and T23

   ===========================================  ================================================
   Change                                       Where
   ===========================================  ================================================
   a valid for each group of 48 sample bits     ``rxbf_part``, ``rxbf_top``, partition SDC
   sum and count registers at the east pins     ``part_floorplan.tcl`` (fence ``sum_east``)
   final sum and count registered in the top    ``coherence``; receive latency 18 cycles
   a reset register below each partition        ``reset_stage``, ``top_floorplan.tcl``
   ``scan_in`` keeps 1.85 ns inside             partition ``scan.sdc``
   partition outputs at their hold budget       ``hold_budget.tcl`` in the top's hold repair
   no useful skew at the product registers      ``top_post_cts.tcl``
   ===========================================  ================================================

The east column needed no skew stage any more (``post_cts: east column at
2.828 ns, u_part3 registers at 2.778 ns, 0 buf_16 stages``), and the top's
hold repair after the clock tree, with the partition outputs at their
budget, inserted 624 hold buffers::

   hold_budget: slow clock-to-output arcs held at 1.110 ns
   hold_budget: fast clock-to-output arcs held at 0.500 ns
   hold_budget: 1304 arcs of 4 partitions
   [INFO RSZ-0032] Inserted 624 hold buffers.

2 Results
=========

Both sign-off runs failed only where they had to. The partition failed
``record``, whose figures were release 1.0's, and the top failed ``record``
and ``levels``, the latter because it started before the partition's run had
judged the new GDS (design review, DR-26).

.. table:: Sign-off of runs C13 and T23

   ===========================  ===================  ===================
   Figure                       C13 (partition)      T23 (top)
   ===========================  ===================  ===================
   checks passed                29                   29
   setup slack, slow            +0.162 ns            +0.162 ns
   hold slack, fast             +0.084 ns            +0.062 ns
   standard-cell area           288,615 um2          317,080 um2
   synthesized cells            16,409               8,304
   receive latency (bench)      18 cycles            18 cycles
   ===========================  ===================  ===================

The partition's worst setup path now runs from ``sum_w[0]`` into the fenced
``u_sum/sum_e[18]``, within the 5.1 ns that the partition keeps for it. The
top's timed endpoints rose from 15,850 to 16,010 and its excepted endpoints
from 3,576 to 3,590, from the new registers and the reset branch, which
``set_max_delay -from {rst_n presetn}`` reaches in mode shift.

The budget table with the flow's SPEF files found every group met. With
sign-off's SPEF files it found two groups missed by the same path:

.. table:: Port budget misses of run T23, sign-off's SPEF files

   =========================  ========  ================  =======================================
   Group                      Position  Inside slack      Worst pin
   =========================  ========  ================  =======================================
   sample in, group 1         u_part0   -0.010 ns         ``smp_w_data[94]``, crossing 0.860 ns
   sample out, group 0        u_part0   -0.010 ns         the same crossing, leaving ``smp_e_data[46]``
   =========================  ========  ================  =======================================

The net ``west_samples[94]`` drove, besides ``u_part0``'s pin beside it, a
``scan_out_buffer_2`` at the south edge 1.2 mm away, because its flop ends
a top scan chain and scan stitching placed the chain's output buffer at the
port. The slow edge at the partition pin stretched the feedthrough inside
``u_part0`` to 0.860 ns against its 0.85 ns. Scan stitching now puts that
buffer beside the chain's last flop (commit b236c3f). The same table gave
``foc_bits`` hold outside 0.005 ns at ``u_part2`` and ``u_part3`` and
``rst_n`` 0.033 ns, met but with no margin, so the top's hold repair now
also holds each partition input to its hold budget, checked from the view's
largest insertion delay. Both changes are measured in the release run
(release 1.1 record).
