.. ==========================================================================
.. c14-t25-release-attempt.rst : First release run of 1.1 and run T25
.. ==========================================================================

========================================================
Runs C14 to T25: First Release Run of 1.1 and Its Repair
========================================================

``SIGNOFF_RECORD=1 make release NUM_CORES=8`` was started in a clean clone
of commit b236c3f with an empty build folder, beside the locked limits. It
built the partition (run C14) and stopped in the top's ECO stage (run T24).
The top was then built again in the same clone from the clock tree on, with
the hold budget corrected (commit 4778b39, run T25). Neither is a release
run, and the partition's sign-off ran there afterwards without the release
bars.

1 Run T24: both ends of every bus held
======================================

Commit b236c3f also checked every partition input, at the view's largest
insertion delay, in the top's hold repair. Between two partitions the
driving output already stood at the view's smallest, so each bus between
partitions was held for the whole spread of the partition's tree. The
repair after the clock tree found 1,801 hold violations and inserted 1,402
buffers, and setup fell to -1.10 ns (TNS -11.57 ns). After global routing it
read -0.445 ns, and the ECO stopped on its own check::

   eco round 1: before extracted ... setup -0.826 ns (TNS -8.22, 11 ends)  hold fast -0.061 ns
   eco round 1: after  extracted ... setup -0.509 ns (TNS -5.06, 11 ends)  hold fast -0.132 ns
   eco round 1: failed with exit 1

Commit 4778b39 checks only the inputs that the top's own logic drives,
traced back through buffers: 1,300 checks in the two corners in place of
2,536.

2 Run T25: the sample valid into the sequencer
==============================================

With the corrected hold budget the repair after the clock tree inserted 915
hold buffers, yet setup after it read -1.10 ns again (TNS -11.57 ns) and
-0.543 ns after global routing, at the same endpoint as T24. The hold
buffers were therefore not the cause. The worst path runs from
``sample_valid`` in the west column, at (87, 899) um, to
``u_law_seq/sample_index[7]`` in the strip, through a chain of seven
``buf_1`` rebuffers that the repair after global routing left in
``u_law_seq``::

   Startpoint: sample_valid$_DFF_PN0_
   Endpoint: u_law_seq/sample_index[7]$_DFFE_PN0P_
     v sample_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     v fanout4345/X (sg13g2_buf_16)
     v rebuffer6607/X (sg13g2_buf_16)
     v rebuffer6606/X (sg13g2_buf_16)
     ^ u_law_seq/_0805_/Y (sg13g2_nand2_2)
     ^ u_law_seq/rebuffer6598/X (sg13g2_buf_1)  ... to rebuffer6592

Run T23, with the same RTL and the scan_out buffers still at the ports, met
this path (+0.305 ns after global routing, +0.162 ns at sign-off, whose
worst path was ``u_law_seq/sample_index[3]`` to ``foc_bits[26]``). The only
flow input that differs before the clock tree is the scan_out buffer beside
each chain's last flop, and with it the partition views of C14, so the
difference is one of placement and repair and not of a single cell.

An ECO step that removed chained rebuffers on paths under the setup margin
before the repair was tried on T25 and stopped at once: ``remove_buffers``
under incremental global routing gives ``[ERROR GRT-0703] No segment was
found in the routing that connects to the pin position``. It was not kept.

The ECO of main was then run on T25 and stopped on its own check, as in
T24::

   eco round 1: before extracted ... setup -0.775 ns (TNS -7.71, 11 ends)  hold fast -0.032 ns
   eco round 1: after  extracted ... setup -0.475 ns (TNS -4.60, 11 ends)  hold fast -0.176 ns
   eco round 1: failed with exit 1

The hold figures are those of the partition ports at their budget. T25 was
not routed again, finished or signed off.

3 Run C14
=========

The partition of the clean clone, with the scan_out buffers beside the last
flops, was signed off there with ``signoff run signoff/rxbf_part.toml`` (no
release bars, the locked limits beside the clone): ``SIGNOFF PASS rxbf_part:
30 passed``, with ``lock`` and ``record`` (17 of 17 figures within 2% of run
C13's) among them.

.. table:: Partition runs C13 and C14

   ===========================  ===========  ===========
   Figure                       C13          C14
   ===========================  ===========  ===========
   setup slack, slow            +0.162 ns    +0.143 ns
   hold slack, fast             +0.084 ns    +0.089 ns
   standard-cell area           288,615 um2  288,680 um2
   wire length                  922,608 um   922,620 um
   power, typical, workload     38.44 mW     38.42 mW
   ===========================  ===========  ===========

4 Still open
============

The path from ``sample_valid`` into the law sequencer spans the west
column and the strip in one cycle and has now failed twice and passed once
with small changes elsewhere, so it needs a fix of its own, for example a
copy of the qualified valid for the strip or a fence that keeps the
sequencer's sample counter near the column. Release 1.1 needs a release run
after that fix.
