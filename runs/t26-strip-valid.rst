.. ==========================================================================
.. t26-strip-valid.rst : Run T26, the strip's copy of the qualified valid
.. ==========================================================================

====================================================
Run T26: the Strip's Copy of the Qualified Valid
====================================================

Run T26 is the top of commit c0ac105 (and of 051e117 for its ECO stage)
built with ``make -o part-views top-final NUM_CORES=8`` in the clean clone
of runs C14 and T25, on C14's partition and views. It is not a clean-clone
run: it tried the fix of the path that stopped T24 and T25 ahead of the
release run, and its figures are the flow's own.

1 The change
============

In T25 the west column's ``sample_valid`` register, at (87, 899) um, drove
the law sequencer's sample counter, its focusing-bit load enable and the
register file's commit in the strip, over 2 mm away, and setup read
-0.543 ns after global routing at ``u_law_seq/sample_index[7]`` through a
chain of seven ``buf_1`` rebuffers. Commit c0ac105 gives the strip a copy of
its own, ``strip_valid``, registered from the same accept condition as
``sample_valid`` and the four group copies, so that only one register's
input crosses from the west column (specification, sections 3.1 and 10;
design review item DR-43). The placer put it at (2029, 272) um, beside the
sequencer's ``valid_late`` register at (2110, 200) um; ``sample_valid``
stood at (87, 605) um.

``signoff run signoff/rxbf_top.toml --only lock,design,bench,mutants,coverage``
on c0ac105 in the working build: ``SIGNOFF PARTIAL rxbf_top: 5 passed``
(lock, design, bench, coverage, mutants), with bench figures of 1 pixel per
cycle and latencies of 18 and 6 cycles.

2 Slack by stage
================

.. table:: Top setup and hold by stage, flow's figures (T25 for comparison)

   ==========================================  ====================  ====================
   Stage                                       T25                   T26
   ==========================================  ====================  ====================
   after the clock tree and its repair         setup -1.10 ns        setup -0.04 ns,
                                                                     hold -0.06 ns
   global route, before its repair             not read              setup -0.577 ns
                                                                     (``foc_bits[16]``)
   global route, after its repair              -0.543 ns             +0.298 ns (margin
                                                                     0.3 ns)
   ECO round 1, before (extracted)             setup -0.775 ns       setup -0.221 ns
                                                                     (TNS -0.51 ns),
                                                                     hold -0.045 ns
   ECO round 1, after (extracted)              setup -0.475 ns,      setup +0.083 ns,
                                               hold -0.176 ns        hold -0.113 ns
   ==========================================  ====================  ====================

The repair after the clock tree started from -0.499 ns at
``strip_valid``'s input, whose path now carries ``adc_valid`` from the west
pin across the die, and ended at +0.001 ns; the detailed placement after it
left -0.04 ns. The repair at global route met every path with its 0.3 ns
margin but one endpoint.

3 The first ECO round
=====================

Round 1 met setup but left hold at -0.113 ns at the fast corner (and
-0.191 ns on 2 endpoints at the slow corner), against -0.045 ns before it,
so its own check stopped the stage before round 2. The worst paths are scan
paths inside a register group, for example
``u_reg_file/g_part[3].u_group/read_value[16]`` to the ``SCD`` pin of
``g_slot[2].pending_value[17]``, whose capture clock passes the slot's clock
gate and arrives 0.38 ns after the launch clock. Before the round the
launch register's output drove 0.24 pF, with 0.39 ns of clock-to-output at
the fast corner, and the path met by +0.15 ns; the round's repair buffered
that net, the register then drove 0.05 pF with 0.20 ns of clock-to-output,
and the path missed by -0.11 ns. The round's own hold repair had read
+0.061 ns at its end: on the nets that it had just changed it could not use
the extraction that it started from. (Timing of both databases with their
extracted parasitics in a session of its own, hold_budget included.)

The two rounds exist for this case: the second reads the first's database
extracted and repairs what the first left. Commit 051e117 therefore lets a
first round that routed clean but left a slack worse than at its start
(exit status 3) hand its database on, and judges the second round against
the routed database that the first started from. Routing violations,
antenna violations, moved cells and any other failure still stop the
stage.

A release run started at c0ac105 in a new clean clone was stopped by hand
in the partition's view stage once T26's first round had failed, because
its top would have stopped in the same way; it decided nothing and has no
row in the run table.

4 The second ECO round
======================

With commit 051e117 the ECO stage ran again from T26's routed database.
Round 1 repeated its figures exactly (8 threads), handed its database on
with exit status 3, and round 2 inserted 2 hold buffers::

   eco round 1: before extracted ... setup -0.221 ns (TNS -0.51, 4 ends)  hold fast -0.045 ns  hold slow 0.035 ns (3 ends)
   eco round 1: after  extracted ... setup 0.083 ns (TNS 0.00, 0 ends)  hold fast -0.113 ns  hold slow -0.191 ns (2 ends)
   eco round 1: routed clean with a slack worse than at its start; round 2 repairs it
   eco round 2: before extracted ... setup 0.083 ns (TNS 0.00, 0 ends)  hold fast -0.113 ns  hold slow -0.191 ns (2 ends)
   eco round 2: after  extracted ... setup 0.083 ns (TNS 0.00, 0 ends)  hold fast 0.060 ns  hold slow 0.079 ns (0 ends)

The finishing stage then wrote the GDS.

5 Sign-off checks on T26
========================

``signoff run signoff/rxbf_top.toml --only
structure,crossings,frozen,placement,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,equiv``
on T26, to see ahead of the release run whether the new register on a port
path (``adc_valid`` to ``strip_valid``) and the ECO change pass: every one
of these checks passed but ``goals``, which reads the bench's figures and
failed because the bench was not in the run; ``frozen`` does not apply.
Setup slack +0.083 ns, hold slack +0.060 ns, standard-cell area
319,820 um2, 16,022 timed endpoints and 3,604 excepted (T23: 16,010 and
3,590). Drc, lvs, antenna, power, ir, gatesim, faults, levels and record
were not run on T26; the release run runs them.
