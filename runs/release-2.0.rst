.. ==========================================================================
.. release-2.0.rst : release run of the 160 MHz grade
.. ==========================================================================

======================================
Margay-RXBF Release 2.0: Release Run
======================================

Release 2.0 is the 160 MHz grade (6.25 ns at the slow corner) of both
levels, with release 1.3's ``LAW_END`` bits in the RTL (specification,
section 11). Runs C28 and T46 of the working build had given SIGNOFF PASS at
both levels (run record Runs P3, C26, C27 and T44: 6.25 ns, sections 7
and 8). This
record covers what was found and changed after them, the release run and
what was made from it.

1 Before the release run
========================

1.1 Partial-sum input buffers
-----------------------------

The port budget table of T46 had missed the partial sum and count inputs of
``u_part1`` to ``u_part3``, which the table step passed and the records
first called met. The table measures the outside time up to the first cell
pin inside the partition. The placer had put the input buffers of
``sum_w`` and ``cnt_w`` beside the adder, 528 to 631 um east of their west
pins (C28), so the wire inside the partition, 0.123 pF on ``sum_w[1]``,
counted against the west neighbour's output. ``port_buffers.tcl`` now swaps
each of the 29 buffers to a ``buf_8`` and places it at its pin after global
placement, and ``budget_table.tcl`` fails on a group that misses (it did on
C28's and T46's data). ``make signoff`` and ``make release`` run the table
as a step.

.. table:: Partial sum and count inputs, outside time against 1.406 ns

   ============  =========================  =========================
   Position      C28 and T46                C30 and T48
   ============  =========================  =========================
   ``u_part1``   1.687 ns (-0.281 ns)       1.250 ns (+0.156 ns)
   ``u_part2``   1.885 ns (-0.479 ns)       1.287 ns (+0.119 ns)
   ``u_part3``   1.636 ns (-0.230 ns)       0.807 ns (+0.600 ns)
   ============  =========================  =========================

A first release run at a830663 was stopped after four minutes, when this
miss was read, and no figure of it is kept.

1.2 Runs C29 and T47
--------------------

``make release NUM_CORES=8`` in a clean clone of 818e5a5 (the buffers
above) built C29 and T47 from 22:47 to 23:55 UTC on 2026-12-26. C29 placed
each partial-sum buffer within 25 um of its pin and ended with the flow's
worst slack at +0.18 ns (C28: +0.16 ns), 302,515 um2 of cells (C28:
301,546 um2). T47 placed as T46 did (1,482 mirrored instances, placed
slack -0.10 ns), but after detailed routing its setup read -0.217 ns, and
the two ECO rounds left -0.087 ns on nine endpoints, all of them
``u_law_seq/g_word[1].bank0_word[0:8]``, the read of ``u_law_sram2``:

.. code-block:: text

   u_law_sram2/u_macro/A_CLK                 2.73 ns  (leaf clknet_leaf_123_clk_regs)
   u_law_sram2/u_macro/A_DOUT[8]      5.53   8.26 ns
   u_law_seq/wire4147/X (buf_8)       0.18   8.44 ns
   u_law_seq/g_word[1].bank0_word[8] D       8.45 ns
   capture clock at the register             8.91 ns  (2.66 ns after the edge)
   slack                                    -0.08 ns

In T46 the same path had the SRAM clocked at 2.64 ns and the register at
2.75 ns, +0.077 ns. The tree stage hangs each SRAM clock pin on the
earliest leaf near it by the placement's estimate (``post_cts.tcl``), which
routing moved by 0.09 ns each way here. The ECO's second round reported one
capacitance miss as well, the Q of ``u_reg_file/u_coherence_group/read_value[0]``
at its 0.30 pF limit, which ``repair_design`` found and left. The run was
stopped before the top's sign-off, and the partition's sign-off, which had
started, with it.

1.3 SRAM clocks in the ECO
--------------------------

The scripted ECO stage now moves the clock pin of an SRAM whose read is
under its setup margin (0.06 ns) from its leaf net to the net ahead of the
leaf's buffer, once, and buffers an output that ``repair_design`` leaves
over its capacitance limit with a ``buf_8`` at its driver. Sign-off's
``electrical`` check allows at most 300 fF on such an output. An earlier SRAM
clock takes setup from the SRAM's inputs, which have nanoseconds to spare,
and gives their hold margin. The trials ran ``eco_rounds.sh`` (E1, E2) or one round of ``eco.tcl``
(E3, E4) on T47's routed database in folders of their own, on 6 or 8
threads. The release runs started at 328d1c2, 89f6a61 and f1a62cb were
stopped within half an hour, before their top's ECO stage, when the trial
beside them showed the next fault, and no figure of them is kept.

.. table:: ECO trials on T47's routed database

   =====  ========  ==============================================  ==============================================
   Trial  Commit    Change                                          Result
   =====  ========  ==============================================  ==============================================
   E1     working   SRAM clock moves, any round                     round 1: ``u_law_sram2`` (-0.089 ns) and
                                                                    ``u_law_sram3`` (+0.003 ns) moved, setup
                                                                    +0.051 ns, one capacitance miss left;
                                                                    round 2 moved ``u_law_sram2`` a second level
                                                                    up, so moves were limited to leaf nets
   E2     89f6a61   once from a leaf, and a ``buf_8`` at each       round 1 as E1, with ``u_apb_bridge/_512_/Y``
                    output that ``misses`` still reads over its     buffered, setup +0.051 ns; round 2 left
                    capacitance limit after ``repair_design``       ``u_law_sram2`` on its branch net, setup
                                                                    +0.052 ns, but read no capacitance miss after
                                                                    ``repair_design``, whose estimate of the net
                                                                    replaced the extraction, and left
                                                                    ``read_value[0]`` at 0.30 pF
   E3     f1a62cb   the capacitance buffer judges the extracted     no output buffered: ``findITerm`` found no
                    misses from before ``repair_design`` by         database pin for the report's unescaped name
                    whether it changed their nets; round 2 only,    of ``read_value[0]``'s Q
                    from E2's first round
   E4     ca98b4f   E3, with each pin found through the timer;      ``read_value[0]``'s Q buffered, no capacitance
                    round 2 only, from E2's first round             miss left, setup +0.052 ns, 0 routing and
                                                                    antenna violations
   =====  ========  ==============================================  ==============================================

The flow's own hold figure (-0.09 ns at the fast corner, 19 endpoints) is
its check of the partition inputs against the partition view's largest
insertion delay, as in T46 (-0.077 ns), where sign-off and flat timing read
+0.063 ns.

2 Release run: C30 and T48
==========================

``make release NUM_CORES=8`` ran once, uninterrupted, in a clean clone of
commit ca98b4f with the locked files as committed and an empty build
folder, from 01:01 UTC on 2026-12-27: 85 min of flow (partition 26 min,
top 59 min, with a CI trial beside it for 40 min), then the sign-off runs
(partition 38 min, top 44 min) and the own checks, and ended at 04:35 with ``signoff: 17 passed, 2
failed`` (the top's sign-off and the port budget table; excerpts
``runs/excerpts/c30_signoff_summary.txt`` and ``t48_signoff_summary.txt``).

- C30, the partition: the final netlist is C29's file (same MD5). SIGNOFF
  PASS rxbf_part, 30 passed with the release bars, ``goals`` 3 of 3
  (``period_ns`` 6.25 at most 6.25, die area 1,031,940 um2) and ``record``
  17 of 17 against C28's figures: setup +0.064 ns, hold +0.077 ns, cell
  area 302,515 um2, power 47.1 mW, IR drop VDD 0.063% and VSS 0.052%,
  mutants 30 of 30 (control 20 of 20), lines 98.5%, branches 98.2%. The
  worst setup path is now an interpolator product of ``u_ch0`` (+0.064 ns,
  ``runs/excerpts/c30_worst_setup.txt``; C28: +0.137 ns), from the per-tap
  beam register through a ``buf_2`` fanout of 8.
- T48, the top: every stage up to routing repeats T47 (the routed database
  is the same file), and the ECO took two rounds. The first moved the
  clock pins of ``u_law_sram2`` (read at -0.089 ns) and ``u_law_sram3``
  (+0.003 ns) up one level and buffered three outputs over their
  capacitance limit, and left setup at +0.051 ns with no capacitance miss.
  The second changed four hold cells (+0.052 ns). SIGNOFF FAIL rxbf_top, on ``record`` alone: 30
  checks passed with the release bars, among them ``goals`` 5 of 5
  (``period_ns`` 6.25), ``levels``, ``drc`` (0 violations), ``lvs``,
  ``electrical`` and ``slack``: setup +0.052 ns (the read of
  ``u_law_sram2``, ``runs/excerpts/t48_worst_setup.txt``), hold +0.057 ns,
  cell area 342,566 um2, power 218.6 mW, IR drop VDD 0.122% and VSS
  0.112%, mutants 30 of 30 (control 18 of 20), lines 99.5%, branches
  99.4%. ``record`` passed 17 of 18 figures against T46's and failed
  ``excepted_endpoints``, 3,606 against 3,602, which must match exactly;
  ``timed_endpoints`` read 16,178 against 16,176, within its 2%. The
  committed ``runs/signoff.csv`` had not been recorded again after the ECO
  changes of section 1.3, which the trials on T47 did not run through
  sign-off.

3 Hand-off
==========

The own checks of the release run, on C30's and T48's final netlists and
databases, are listed below.

.. table:: Own checks of the release run

   ===================================  ===================================================
   Check                                Result
   ===================================  ===================================================
   ``make part-clock-slew``,            partition 82.2 ps at the slow corner; top 194.9 ps
   ``make top-clock-slew``              at ``u_law_sram3``'s clock pin (160.6 ps typical),
                                        1 of 2,679 clock pins over 150 ps, reported and
                                        not failed by the target (section 4)
   ``make part-scan-shift``,            4 and 17 chains passed; top chains of 518 and 519
   ``make top-scan-shift``              flops, chain 16 of 84
   ``make reset-xcheck``                netlist: 8 outputs in 3 phases, 0 failures
   ``make latency-count``               receive 17 (beam 0) and 18 (beam 1), transmit 6
   ``make flat-timing``                 func setup +0.052 ns (crossing +0.350 ns), hold
                                        +0.061 ns (crossing +0.305 ns); shift setup
                                        +0.845 ns (crossing +1.740 ns), hold +0.061 ns
   ``make flat-timing-140``             func setup +0.942 ns (crossing +1.178 ns), hold
                                        +0.061 ns
   ``make bus-plan``                    8 buses, figures found (Margay-RXBF Bus Plan)
   ``make budget-table``                partial sum and count out at ``u_part3`` with
                                        -0.080 ns inside at the slow corner (T46:
                                        +0.001 ns, the other positions +0.554 to
                                        +0.559 ns), the one miss; partial sum and count
                                        in 0.807 to 1.287 ns outside against 1.406 ns
   ``make part-measure``                utilization 52.5% with the spares, 52.0% without;
                                        spares 4,765 um2 (1.58%)
   ``make top-measure``                 spares 4,344 um2 (1.27%); channels 39.68 to
                                        39.84 um; aspect 3.06 (4,450 by 1,453 um)
   ``make part-antenna-strict``,        partition: no gate shape over a limit; top: 0
   ``make antenna-strict``              that fail, 4 at a ratio of 201.0 that may stand
                                        (at most 220), at (109.64, 571.80 to 573.76) um
   ``make fill-overlap``                passed, no overlap on any metal (16,016 top
                                        TopMetal2 fill shapes over the partitions)
   ``make check-floorplan``,            passed; top: 17 of 17 chains, 2,612 scan flops,
   ``make top-check-floorplan``         26 of 26 spare groups
   ===================================  ===================================================

After the release run, in its clone: ``make views-write NUM_CORES=4`` wrote
the 24 files of the hand-off into ``build/views`` (with the new SDC of mode
func at 7.14 ns for each level), from which the Margay-RXBF Integration
Notes take the clock insertion delays; the pictures of both levels were
converted from the flow's final reports as ``make pictures`` does.

4 Open
======

- Release 2.0 is not signed off. The top's ``record`` failed on
  ``excepted_endpoints`` (3,606 against 3,602). The figures of the
  ``exceptions`` and ``constrained`` checks were then recorded from T48's
  databases with ``signoff run --only exceptions,constrained --record`` (a
  run of its own folder, not a release run), so that the committed
  ``runs/signoff.csv`` now holds T48's endpoint counts and T46's and C28's
  other figures, which C30 and T48 met within 2%. A full ``--record`` of
  both levels from the next release's databases, or before it, is still
  to be made, and then ``make release`` once more.
- The ECO moved ``u_law_sram3``'s clock pin although its read had
  +0.003 ns (under the 0.06 ns margin), to ``clknet_leaf_8_clk``, and the
  flow's extraction then reads its ``A_CLK`` at 194.9 ps of slew at the
  slow corner and 160.6 ps at the typical one (``make top-clock-slew``),
  over the 150 ps that sign-off holds register clock pins to. Sign-off's
  ``clocks`` check counts register clock pins only (53.9 ps) and its
  ``electrical`` check passed against the SRAM's own limit. ``make
  top-clock-slew`` writes the figures and does not fail on them, so its
  step passed. The move should take the nearest net ahead of the leaf, or
  a buffer beside the pin, before the next release.
- The flow's own hold check of the partition inputs read -0.090 ns at the
  fast corner on T48 (T46: -0.077 ns), against the partition view's
  largest insertion delay; sign-off and flat timing passed.
- ``placement-repeat`` (DR-48) stays in ``tb/pending``; C30 repeated C29
  and T48 repeated T47 up to the ECO, at 8 threads.
- Mutant survivors 91 (caught by the extra bench at 140 MHz only, which
  does not count at a release) and 106 at the top, control 18 of 20 at
  T48, and the bench weaknesses of the run table's section 2.
