.. ==========================================================================
.. c26-c27-grade.rst : first partition runs at 6.25 ns
.. ==========================================================================

=================================================
Margay-RXBF Runs P3, C26, C27 and T44: 6.25 ns
=================================================

These are the first flow runs of release 2.0 at 6.25 ns, on 8 threads in
the working build (T44 on 4 threads in a build folder of its own). Slack is
the flow's own, with placement estimates at stage 3_6 and the flow's
extraction after routing, mode ``func`` with the scan controls free, 5%
derates and 0.215 ns of setup uncertainty.

1 Placement (P3)
================

Run P3 placed the partition of commit cad5358 (without the second VSS
strap). Setup at the slow corner was -0.060 ns (TNS -0.181 ns) and hold at
the fast corner -0.003 ns, with no global-route overflow. The worst path was
``sum_w[0]`` to ``u_sum/sum_e[18]``: 2.58 ns of adder and a ``xnor2_1``
driving 69 fF to the east sum register at a slew of 0.90 ns (0.746 ns). The
classes of run M1 inside the partition, the per-tap selects into
``u_interp/product``, were gone to within 0.03 ns.

2 Tree stage of C26
===================

After the tree the repair reached -0.033 ns, and detailed placement then left
-0.199 ns (TNS -1.216 ns). The worst path ran from ``sum_w[0]`` through 24
``rebuffer`` cells of ``buf_2`` in series, 2.6 ns in all:

::

     1    0.007    0.039    0.119    6.579 v u_sum/rebuffer3289/X (sg13g2_buf_2)
     1    0.062    0.823    0.681    7.260 ^ u_sum/_1344_/X (sg13g2_xor2_1)
                   0.824    0.024    7.284 ^ u_sum/sum_e[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    -0.199   slack (VIOLATED)

The placement stage already removes chained rebuffer cells
(``post_repair.tcl``); the tree stage's repair did not. Removed on the tree
stage's database, the 92 chained cells gave -0.126 ns (TNS -0.344 ns) with
hold unchanged at +0.141 ns, so ``post_cts.tcl`` now sources
``post_repair.tcl`` after its repair, and the stage is rebuilt when that
script changes.

3 Routed partition (C26, C27)
=============================

C26 is commit 67af727 (the review's channel share included), routed to GDS.
It met 6.25 ns in the flow but filled the 266-row core to 53.4% (52.9%
without the spares), against the specification's 52%, so the outline grew
by five rows for C27 (commit fe5cb69; Implementation Notes, section 1.1).

.. table:: Routed partition at 6.25 ns

   ====  =======  ==========  =========  ==========  ===========  ============  ==================
   Run   Commit   Setup (ns)  Hold (ns)  Cells       Cell area    Utilization   Die (um2)
   ====  =======  ==========  =========  ==========  ===========  ============  ==================
   C26   67af727  +0.198      +0.093     21,094      301,285 um2  53.4%         1,013,040
   C27   fe5cb69  +0.124      +0.094     21,103      301,341 um2  52.4%         1,031,940
   ====  =======  ==========  =========  ==========  ===========  ============  ==================

Cell area is the standard-cell area of the final database, spares
included. Neither run had an antenna violation after routing. C27's
sign-off run is recorded in section 5.

4 Top placement trial (T44)
===========================

Run T44 placed the top of commit 67af727 on a partition placed in the same
build, with the timing views of that placed partition
(``PART_VIEWS_FROM=placed``, as in CI). Setup at the slow corner was
-0.075 ns (TNS -0.426 ns), hold +0.002 ns, with no overflow; 13,305 cells,
8,344 of them logic. Every class of run M1 at the top had gone (coherence,
focusing bits, APB copy and access), and two remained:

- ``u_law_sram3/u_macro/A_WEN`` from ``u_law_seq/sample_index[3]``:
  -0.070 ns, through an ``o21ai_1`` driving 116 fF (1.39 ns).
- The law SRAMs' read into the word registers: -0.045 ns with an ideal clock,
  5.514 ns to ``A_DOUT[62]`` into 50 fF and a ``buf_8`` wire buffer of
  0.20 ns (review finding DR-70).

The trial's tree stage is not a result: from placed partition views, which
hold no tree, the top's tree put the partition registers at 13.9 ns and
setup at -13.9 ns. CI builds such views only for the top's synthesis.

5 Sign-off of C27 and the sum registers (C28)
=============================================

``signoff run signoff/rxbf_part.toml`` on C27 gave SIGNOFF FAIL with 28
checks passed and one failed: ``slack`` 41 of 42, setup in mode ``func`` at
the slow corner -0.041 ns, where the flow had read +0.124 ns. DRC and LVS
passed. The path is the partial-sum chain again, ``sum_w[1]`` through the
adder to the fenced east register:

::

     1    6.9889    0.0423    0.1475    6.0047 ^ u_sum/rebuffer3759/X (sg13g2_buf_2)
     1    5.6340    0.0641    0.0696    6.0743 v u_sum/_1295_/Y (sg13g2_nand2_2)
     1   89.5680    1.1637    0.9439    7.0182 ^ u_sum/_1296_/Y (sg13g2_xnor2_1)
                    1.1640    0.0163    7.0345 ^ u_sum/sum_e[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                       -0.0409   slack (VIOLATED)

The last adder gate drives the whole wire to the register at the east pins,
89.6 fF at 1.16 ns of slew, and the flow's estimate of that wire is lower
than sign-off's maximum RC (1.12 times nominal). Run C28 (commit a29de52)
puts a ``buf_8`` beside the driver of each partial-sum register farther
than 150 um, before global routing, and keeps it from the repair
(``flow/scripts/sum_buffers.tcl``, 29 registers). On C27's tree-stage
database the estimate of the worst sum path went from +0.02 to +0.58 ns,
with hold at +0.28 ns.

C28 was built from synthesis in a build folder of its own, which is the
working build from then on. Its flow read setup +0.156 ns and hold
+0.094 ns, at 52.4% (531,628 um2 of cells and SRAMs). Its sign-off run, with
``--record``, is in section 7.

6 Top at 6.25 ns (T45)
======================

Run T45 is the top of commit fe5cb69 on C27's views, through the ECO stage
to GDS. After the tree the repair and the removal of 33 chained rebuffer
cells left -0.15 ns (TNS -1.73 ns); the repair at global route, which aims
0.3 ns, ended with the law SRAMs' word registers worst. The ECO stage read
setup +0.038 ns and hold -0.041 ns before its first round, buffered eight
law SRAM outputs among 271 new cells, and left setup +0.045 ns and the
flow's own hold check of the partition inputs at -0.041 ns (18 ends), which
judges them against the largest insertion delay of the partition view.

``signoff run signoff/rxbf_top.toml --only timing`` on T45 passed all eight
checks: setup +0.045 ns and hold +0.063 ns at 6.25 ns, 16,176 timed
endpoints, 14 exceptions. The worst setup paths are the law SRAMs' reads and
the reset to the coherence group's registers; every class of run M1 is met.
The top stays to be built on C28 (run T46), because the partition's views
changed.

7 Sign-off of C28
=================

``signoff run signoff/rxbf_part.toml --record`` on C28 in the working build
gave SIGNOFF PASS with 29 checks passed, the ``period_ns`` goal of 6.25 ns
met, and wrote the partition's rows of ``runs/signoff.csv``
(``runs/excerpts/c28_signoff_summary.txt``; the five worst setup paths in
``runs/excerpts/c28_worst_setup.txt``). The second VSS strap of the southern
channel took the VSS drop from 0.247% (C24) to 0.063%.

.. table:: Partition at sign-off, release 1.3 and C28

   ==============================  ==============  ==============
   Figure                          C24 (7.14 ns)   C28 (6.25 ns)
   ==============================  ==============  ==============
   setup, slow corner              +0.198 ns       +0.137 ns
   hold, fast corner               +0.083 ns       +0.080 ns
   standard-cell area              292,743 um2     301,546 um2
   utilization, SRAMs included     52.5%           52.4%
   die area                        1,013,040 um2   1,031,940 um2
   IR drop VDD, VSS                0.048%, 0.247%  0.058%, 0.063%
   power, workload, typical        not compared    46.9 mW
   synthesized cells               16,409          16,036
   ==============================  ==============  ==============

The worst setup path is now a tap product (+0.137 ns), the partial-sum path
has +0.21 ns or more, and the SRAM read into ``read_sample`` +0.152 ns. The
own checks on C28 passed: the stricter antenna deck found no gate shape
over a limit and none that may stand (release 1.3 had two at 201.2), scan
shift through all 4 chains, the measurements (39 figures) and the floorplan
check. Partition power at 46.9 mW is that of sign-off's workload at
6.25 ns, at the typical corner.

C28 was built a second time from the floorplan in the working build, because
the stage stamps hash the names of their inputs and the build folder had
moved; the routed and filled databases came out identical (the same hash of
5_2_route.odb and 6_1_fill.odb, and the same final figures).

8 Top on C28 (T46)
==================

Run T46 is the top of commit a29de52 on C28's views, through the ECO stage
to GDS, in the working build. After the tree the repair and the removal of
33 chained rebuffer cells left -0.29 ns (TNS -1.13 ns); the repair at global
route ended at +0.041 ns against its 0.3 ns aim, with the law SRAMs' word
registers worst. The ECO stage's first round read setup +0.038 ns and hold
-0.085 ns, and left one endpoint at -0.417 ns with a fanout over the limit,
so its second round repaired them: setup +0.077 ns, and the flow's own hold
check of the partition inputs at -0.077 ns on 28 endpoints, which judges
them against the largest insertion delay of the partition view.

``signoff run signoff/rxbf_top.toml --record`` gave SIGNOFF PASS with 30
checks passed (``levels`` on C28's verdict, DRC and LVS included), the
``period_ns`` goal of 6.25 ns met, and wrote the top's rows of
``runs/signoff.csv`` (``runs/excerpts/t46_signoff_summary.txt``, worst setup
paths in ``runs/excerpts/t46_worst_setup.txt``). The worst path is the law
SRAM's read into ``u_law_seq/g_word[1].bank1_word[62]`` at +0.077 ns, which
review finding DR-70 asked for; no multicycle path was needed.

.. table:: Top at sign-off, release 1.3 and T46

   ==============================  ==============  ==============
   Figure                          T39 (7.14 ns)   T46 (6.25 ns)
   ==============================  ==============  ==============
   setup, slow corner              +0.087 ns       +0.077 ns
   hold, fast corner               +0.057 ns       +0.063 ns
   standard-cell area              328,753 um2     342,657 um2
   synthesized cells               8,305           8,072
   IR drop VDD, VSS                0.109%, 0.116%  0.103%, 0.113%
   power, workload, typical        179 mW          218 mW
   mutants                         30 of 30        30 of 30
   control mutants                 not read        19 of 20 (18)
   lines, branches                 99.5%, 99.3%    99.5%, 99.4%
   ==============================  ==============  ==============

The control count in brackets is that of the design's own bench alone,
which binds at a release (survivors 91 and 106). The own checks on C28 and
T46 passed: scan shift through 17 chains of the
top's final netlist, the four-state reset simulation, the latency count
(receive 18 cycles, transmit 6), the measurements (61 figures; outline
3.06:1 at 4,450 um by 1,453 um, channels 39.68 to 39.84 um, spares 1.59%),
the floorplan check (17 of 17 chains, 2,612 scan flops), the fill overlap,
the stricter antenna deck on the top's GDS (no shape over a limit, none that
may stand), the clock-pin slew (top 103.7 ps and partition 86.5 ps at the
slow corner), and flat timing across both levels with sign-off's SPEFs
(``runs/excerpts/t46_flat_timing.txt``).

.. table:: Flat timing of T46 on C28

   =================================  ==================  =============
   Session                            Worst slack         Crossing
   =================================  ==================  =============
   6.25 ns, func, setup, slow         +0.077 ns           +0.179 ns
   6.25 ns, func, hold, fast          +0.063 ns           +0.323 ns
   6.25 ns, shift, setup, slow        +0.821 ns           +1.871 ns
   6.25 ns, shift, hold, fast         +0.063 ns           +0.323 ns
   7.14 ns, func, setup, slow         +0.967 ns           +1.069 ns
   7.14 ns, func, hold, fast          +0.063 ns           +0.323 ns
   =================================  ==================  =============

The sample bus has +0.456 ns in the flat session at 6.25 ns (run M1:
+0.056 ns on release 1.3's layout), the partial-sum chain +0.179 ns and the
focusing bits +3.25 ns. ``make budget-table`` with sign-off's SPEFs met
every group of ``rxbf_part`` in all four positions at both corners except
the partial sum and count inputs, which took 1.687, 1.885 and 1.636 ns
outside at ``u_part1`` to ``u_part3`` against 1.406 ns (inside slack +0.96
to +1.00 ns). The table step wrote the miss into ``doc/port_budgets.rst``
but passed, and this record first said that every group was met. The cause
is the place of the input buffers of ``sum_w`` and ``cnt_w``, which the
placer had put beside the adder, 530 to 630 um east of their pins, so that
the wire inside the partition (0.123 pF on ``sum_w[1]``) counts outside,
where the table measures up to the first cell. From commit 818e5a5 each of
these 29 inputs has a ``buf_8`` at its pin (``port_buffers.tcl``), and the
table step fails on a missing group, as it did on the data of C28 and T46.
These runs are in the working build, not a release run.
