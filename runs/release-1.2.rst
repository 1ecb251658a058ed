.. ==========================================================================
.. release-1.2.rst : spare cells, input diodes and the runs of release 1.2
.. ==========================================================================

=========================================
Margay-RXBF Runs C19 to T39 (Release 1.2)
=========================================

Release 1.2 adds spare cells at both levels and protects the partition's
inputs against the top's wires (Implementation Notes, sections 6.2, 10 and
11; design review, section 6). The RTL, the bench, the model and the locked
limits are those of release 1.1.

1 Before the runs
=================

1.1 The TM2Fil.a markers of run T35
-----------------------------------

Run T35's sign-off DRC had checked ``checked.gds`` of 236 cells, where
T34's had 49: the partition and the SRAMs were drawn in full. Sign-off
treats a macro as a black box only when a passing report of an earlier run
holds the SHA-256 of its GDS file, and T35's partition GDS had been written
again at 22:00 with the same content and a new time stamp, after the
partition's report of 18:32. The markers were then located on the GDS
files, with the layout database of KLayout (the deck's own report and the
cells' shapes, read from Python).

.. table:: TopMetal2 fill on the top's GDS

   ==============================================  ==========  ==========
   Figure                                          T34         T35
   ==============================================  ==========  ==========
   ``TM2Fil.a`` markers, sign-off's sixth extra    none        30,400
   deck as sign-off ran it
   the same deck on the flow's GDS, drawn whole    30,400      30,400
   of them inside the four partition outlines      30,400      30,400
   top fill shapes over the partitions             15,708      15,708
   partition fill shapes (four instances)          38,304      38,304
   overlaps of the two fills                       46,208      46,208
   ==============================================  ==========  ==========

T34's column was read from its sign-off run with the record (partitions as
black boxes) and from the same deck file run here on T34's merged GDS with
KLayout (one thread, 2,297 s), which has no diode step; T35's from its
stopped sign-off run, which drew the partitions whole. The flow's top GDS of
both runs holds the same TopMetal2 fill, and on every other metal the top
puts no fill over the partitions. The markers are therefore the two levels'
TopMetal2 fill overlapping out of step inside the partitions, present in
release 1.1 as well, and not the diodes.

1.2 The failing antenna shapes
------------------------------

On run C18's final partition database the diode of ``coarse[28]`` stood
57 um from its pin and that of ``scan_in[0]`` 45 um, with the hold delay
cells ``hold3305`` and ``hold3396`` beside the pins, and 104 of the 467
inputs had a gate nearer the pin than the diode. The new step of
``part_route.tcl``, run on C18's tree database, placed the 467 diodes at
most 13.5 um from their pins with no gate nearer. The top's step of
``block_diodes.tcl``, run on T34's tree database, placed 443 diodes, 389 of
them in a register group's fence, at most 30.5 um from their pins.

1.3 Spares on the release databases
-----------------------------------

``spares.tcl`` was run on the placed and the final databases of runs C18
and T34, and the checks were run on the results.

.. table:: Checks with spares added to C18 and T34

   ===================================  ===========================================================
   Check                                Result
   ===================================  ===========================================================
   ``signoff run --only logic``,        SIGNOFF PARTIAL, 5 passed (size, structure, equiv,
   partition (final database)           crossings, rtl); equiv 1,402 of 1,402 registers
   the same, top                        5 passed; equiv 2,574 of 2,574 registers; structure 0
                                        unlisted constant outputs and unread inputs, 0 ``[[allow]]``
                                        names that match no finding
   ``check_floorplan.tcl``, partition   all passed; spares 26 groups (west 4, middle 18, east 4),
   (placed database)                    4,765 um2, 1.82% of the cell area; utilization 49.3%
   the same, top                        spares item passed: 26 groups (west 4, east 4, strip 18),
                                        4,344 um2, 1.65%; scan chains and scan flops failed, as on
                                        T34's own placed database (the top's chains start at a
                                        partition pin, which this check does not follow)
   ``check-floorplan-bad`` case         spares failed as intended: 22 of 26 groups, east 0 of 4
   ``make part-scan-shift`` on the      4 chains passed; 1,402 scan flops, 0 flops without scan,
   placed partition with spares         26 spare flops
   ``make part-measure`` (final)        utilization 52.6% with the spares, 52.1% without
   ===================================  ===========================================================

``scripts/fill_overlap.py`` on T34's GDS failed on TopMetal2 (46,208
overlaps) and passed every other metal.

2 Runs C19 and T36 (stopped)
============================

Commit 3908b33 was built with ``make signoff NUM_CORES=8 SIGNOFF_RECORD=1``
in a clean clone, to record the figures that the release run compares.

- C19, the partition, went to its views. ``part_route.tcl`` placed its 467
  input diodes at most 13.5 um from their pins, with no gate nearer.
- T36, the top, stopped in its tree stage: ``[WARNING DPL-0008] Region
  placement check failed (1). spare_19_flop``. Group 19's anchor put the
  group astride the east edge of ``register_group2``. Commit 558922a keeps
  each group wholly inside a region or wholly outside, which moved group 19
  by 4.8 um and left the partition's groups where they were (checked on
  C18's placed database).
- Before the top was started again, C19's logs showed ``[WARNING ODB-0383]
  spare_0_tie0 is marked do not touch and will be skipped in global
  connections``: 728 supply pins of the spare gates and tie cells were on no
  net, because ``spares.tcl`` set the dont_touch marks before its
  ``global_connect``. Commit 5535249 connects the supplies first, and the
  floorplan check now fails a spare supply pin without a net (it failed on
  C19's placed database, and passed on the next run's). Both runs were
  stopped and the build folder emptied.

3 Runs C20 and T37 (the record run)
===================================

Commit 5535249 was built in a clean clone (``make part-views``, then
``make top-final``, ``NUM_CORES=8``), and sign-off ran with ``--record`` at
each level, the partition's whole and the top's without its decks (``drc``
and ``lvs`` give no recorded figure), so that the release run has figures
to compare.

C20, the partition, gave SIGNOFF FAIL with 28 checks passed: ``slack``
failed at setup -0.348 ns in mode func at the slow corner, and
``electrical`` listed one fanout of 9 against 8 (``fanout2591``). The path
runs from ``sum_w[0]`` into ``u_sum/sum_e[18]``:

.. code-block:: text

     2  110.6209    0.3571    0.2724    3.7562 ^ sum_w[0] (in)
     2   12.7112    0.1003    0.2630    4.0192 ^ input2020/X (sg13g2_buf_1)
     ...
     1  131.9060    1.6897    1.3249    8.1179 ^ u_sum/_1319_/Y (sg13g2_xnor2_1)
                                       -0.3480   slack (VIOLATED)

The input buffer stands 555 um from its pin and the last adder gate 443 um
from the register at the east pins, at the same places as in run C18, where
the repair at global route had upsized the buffer to buf_16 and the path
met. In C20 that repair stopped at -0.042 ns on two other endpoints and
left both cells at their smallest size, and the flow's final report read
the path at -0.11 ns. Commit a1c492f aims the partition's repair at global
route at 0.25 ns of setup (DR-63).

T37, the top, routed with setup -0.229 ns before its ECO. The ECO's first
round made the APB broadcast to the register groups worse and its second
left -0.189 ns, so the ECO failed (DR-62). Commit 9833adb adds a third
round, and the ECO and the finishing stage were run again on the same
routed database.

The ECO's third round closed the top: setup +0.079 ns and hold +0.012 ns at
the fast corner by the flow's extraction. T37's sign-off run (with
``--record``, without ``drc`` and ``lvs``) passed 27 checks, among them
``slack`` (setup +0.160 ns, hold +0.061 ns), ``electrical``, ``clocks``,
``antenna``, ``routing``, ``grid``, ``equiv``, ``gatesim``, ``bench``,
``mutants`` and ``coverage``, and failed only ``levels``, because C20 had
failed. On T37's GDS:

- ``make antenna-strict`` (1,042 s of KLayout): 0 markers in 31 rules, no
  gate shape over a limit, where T34 had two that fail.
- ``make fill-overlap``: every metal passed; TopMetal2 has 15,708 top fill
  shapes over the partitions and 0 overlaps with partition fill (T34:
  46,208).
- ``make fill-overlap-bad``: failed as intended on the damaged Metal3.

.. table:: Figures of T37 against T34

   ======================  ===========  ===========
   Figure                  T34          T37
   ======================  ===========  ===========
   cell area, um2          321,098      328,982
   setup slack, ns         +0.116       +0.160
   hold slack, ns          +0.066       +0.061
   power, mW               178.4        179.1
   wire length, um         1,782,970    1,799,800
   timed endpoints         16,016       16,019
   ======================  ===========  ===========

The cell area grew by 7,884 um2 (2.5%): 4,344 um2 of spares, 443 diodes
(2,410 um2) and the rest in repair, so the record of release 1.1 could not
serve the release run's ``record`` check.

4 Runs C21 and C22 (partition setup)
====================================

Commit a1c492f (C21) aimed the partition's repair at global route at
0.25 ns of setup. That repair ended at +0.075 ns by its estimate and
upsized the input buffer of ``sum_w[0]`` to buf_16, but sign-off's timing
group read -0.410 ns on the same path: the adder gate ``u_sum/_1319_``
still drove 131.9 fF at 1.69 ns of slew. 64 output pins were over 1.0 ns
and none over sign-off's limit. Commit 137a6ef (C22) held slew to 1.0 ns in
that repair, which buffered 32 nets, but not this one, and sign-off read
-0.313 ns. The repair's estimate uses the platform's layer figures, which
put Metal5 at 0.40 times the extraction, while the top uses the fit to
sign-off's extraction. Commit 37e812b gives the partition the same fit
(run C23).

5 Runs C23 and T38 (the second record run)
==========================================

Commit 37e812b was built in a clean clone: the partition to its views,
sign-off's timing group on it, then the partition's sign-off whole with
``--record`` beside the top's flow, and the top's sign-off whole with
``--record``.

C23 met timing in sign-off's timing group: setup +0.198 ns (mode func,
slow corner), hold +0.083 ns, 42 of 42 items. Its own checks on the final
database:

.. table:: Partition C23, own checks

   ===================================  ===================================================
   Check                                Result
   ===================================  ===================================================
   ``make part-measure``                utilization 52.5% with the spares, 52.0% without;
                                        spares 390 of 21,423 cells, 4,765 of 292,743 um2
                                        (1.63%); input diodes at most 13.5 um from their
                                        pins, no input with a gate nearer its pin
   ``make part-scan-shift``             4 chains passed (1,402 scan flops, 26 spare flops
                                        off the chains)
   ===================================  ===================================================

C23's sign-off run, whole and with ``--record``, gave SIGNOFF PASS (29
passed). ``make part-antenna-strict`` on its GDS found two gate shapes at a
ratio of 201.2 that may stand (at most 220) and none that fail, at
(790.77, 163.34) um, above the SRAM of ``u_ch2``; run C18 had none.

T38, the top on C23's views, routed with setup +0.061 ns and hold -0.039 ns
at the fast corner by the flow's extraction (30 endpoints short, in both
corners). The ECO's first round left setup -0.117 ns and its second closed
setup (+0.087 ns) and left hold at -0.038 ns on four ``scan_in`` inputs of
``u_part1``, which the flow checks against the partition view's largest
insertion delay (stricter than flat timing, as in runs T34 and T35).
Sign-off's timing passed. Own checks on T38:

.. table:: Top T38, own checks

   ===================================  ===================================================
   Check                                Result
   ===================================  ===================================================
   ``make flat-timing`` with            func setup +0.087 ns (crossing +0.503 ns), hold
   sign-off's SPEFs                     +0.057 ns (crossing +0.346 ns); shift setup
                                        +1.153 ns, hold +0.057 ns; all PASS
   ``make top-scan-shift``              17 chains passed; 8,182 scan flops, 0 without scan,
                                        122 spare flops off the chains
   ``make antenna-strict``              10 markers; two gate shapes that may stand (201.2,
                                        the partition's shapes above) and none that fail
   ``make fill-overlap``                all passed; 0 overlaps on every metal
   ``make top-measure``                 spares 382 of 17,127 cells, 4,344 of 328,753 um2
                                        (1.32%); channels 39.68 to 39.84 um; aspect 3.10
   ``make budget-table`` with           every group of ``rxbf_part`` met in every position,
   sign-off's SPEFs                     slow and fast corners
   ===================================  ===================================================

T38's sign-off run, whole and with ``--record``, gave SIGNOFF PASS (30
passed, among them ``levels`` on C23's report, ``drc`` and ``lvs``): setup
+0.087 ns, hold +0.057 ns, cell area 328,753 um2, power 178.8 mW. Its sixth
extra DRC deck found no ``TM2Fil.a`` marker and one ``M4.d`` marker (a
Metal4 shape under the minimum area) at (145.8 to 146.0, 990.3 to
990.9) um, just inside the west edge of ``u_part0``, which sign-off counted
as inside the partition's black box. ``runs/signoff.csv`` now holds the
figures of C23 and T38, for the release run to compare.

The ``M4.d`` marker was traced afterwards on the GDS files with KLayout's
Python module. It is the partition's own Metal4 shape at the pin
``smp_w_data[29]`` of ``u_part0`` (partition coordinates 1.34 to 1.565,
581.975 to 582.685 um), the wire from the pin's Via4 to a Via3. Merged in
the partition's GDS it covers 0.1486 um2, over the rule's 0.144 um2, and
the partition's own sign-off DRC passed it. In the top's ``checked.gds``,
where sign-off draws the partition as a black box, the shape is cut at the
pin's lower edge (y = 990.26 um at the top), which drops the lower part of
the Via4's enclosure and leaves 0.139 um2. The marker is therefore a
figure of the black-box view only: in the partition's GDS, which the top
places unchanged, the shape is over the minimum area (the top's own shapes
there were not measured; they could only add to it).

.. table:: Figures of C23 and T38 against C18 and T34

   ======================  ===========  ===========  ===========  ===========
   Figure                  C18          C23          T34          T38
   ======================  ===========  ===========  ===========  ===========
   cell area, um2          288,678      292,743      321,098      328,753
   setup slack, ns         +0.143       +0.198       +0.116       +0.087
   hold slack, ns          +0.089       +0.083       +0.066       +0.057
   power, mW               38.4         38.4         178.4        178.8
   wire length, um         922,615      923,771      1,782,970    1,797,420
   ======================  ===========  ===========  ===========  ===========

6 Release run: C24 and T39
==========================

``make release NUM_CORES=8`` ran once, uninterrupted, in a clean clone of
commit 83184cd (the commit that records C23 and T38) with the locked files
copied in and an empty build folder, from 07:30 to 09:20 UTC on
2026-12-26: 52 min of flow (partition 16 min, top 36 min) and 58 min of
checks. It ended with ``signoff: 13 passed, 0 failed`` (excerpt
``runs/excerpts/t39_release_summary.txt``).

- C24, the partition: every stage's metrics equal C23's, and the final
  netlist is the same file (same MD5). SIGNOFF PASS rxbf_part, 30 passed
  with the release bars, ``record`` 17 of 17 against C23's figures: setup
  +0.198 ns, hold +0.083 ns, cell area 292,743 um2, power 38.4 mW, IR drop
  VDD 0.048% and VSS 0.247% (C18: 0.089%; the worst point is the hold cell
  ``hold3846`` at (537.8, 41.4) um, section 7), mutants 30 of 30, lines
  98.4%, branches 98.1%.
- T39, the top: every stage's metrics through fill equal T38's, the ECO took
  the same two rounds (the first left setup -0.117 ns, the second +0.087 ns
  with hold -0.038 ns at the fast corner by the flow's own view check), and
  the final netlist is T38's file (same MD5), so
  the detailed placement repeated this time at 8 threads (DR-48 stays
  open). SIGNOFF PASS rxbf_top, 31 passed, among them ``levels``, ``drc``
  (0 violations, partitions and SRAMs as black boxes) and ``lvs``,
  ``record`` 18 of 18: setup +0.087 ns, hold +0.057 ns, cell area
  328,753 um2, power 178.8 mW, IR drop VDD 0.109% and VSS 0.116%,
  mutants 30 of 30, lines 99.5%, branches 99.3%.

.. table:: Own checks of the release run

   ===================================  ===================================================
   Check                                Result
   ===================================  ===================================================
   ``make part-clock-slew``,            worst 78.1 ps (partition) and 93.1 ps (top) at the
   ``make top-clock-slew``              slow corner, none over 150 ps
   ``make part-scan-shift``,            4 and 17 chains passed
   ``make top-scan-shift``
   ``make reset-xcheck``                RTL and netlist: 8 outputs in 3 phases, 0 failures
   ``make latency-count``               0 failures; receive 17 (beam 0) and 18 (beam 1),
                                        transmit 6
   ``make flat-timing`` with            func setup +0.087 ns (crossing +0.503 ns), hold
   sign-off's SPEFs                     +0.057 ns (crossing +0.346 ns); shift setup
                                        +1.153 ns (crossing +1.992 ns), hold +0.057 ns
   ``make bus-plan``                    8 buses, figures found (``doc/bus_plan.rst``)
   ``make part-measure``                utilization 52.5% with the spares, 52.0% without;
                                        spares 390 of 21,423 cells, 4,765 of 292,743 um2
                                        (1.63%); input diodes at most 13.5 um from their
                                        pins, no input with a gate nearer its pin
   ``make top-measure``                 spares 382 of 17,127 cells, 4,344 of 328,753 um2
                                        (1.32%); channels 39.84 um (west column) and
                                        39.68 um; aspect 3.10 (4,450 by 1,434 um)
   ``make fill-overlap``                all passed, no overlap on any metal
   ===================================  ===================================================

The worst setup paths of both levels at the slow corner in mode func are in
``runs/excerpts/c24_worst_setup.txt`` (``u_ch3/u_interp/product[14]``,
+0.198 ns) and ``runs/excerpts/t39_worst_setup.txt``
(``u_coherence/partial_sum[9]`` from ``u_coherence/count_q[2]``,
+0.087 ns), written from sign-off's setup reports by
``scripts/worst_setup.py``; the congestion after global routing in
``c24_congestion.txt`` and ``t39_congestion.txt`` (no overflow on any
layer), flat hold in ``t39_flat_hold.txt``.

After the release run, in the release clone, on its databases:

- ``make budget-table`` with the SPEFs of the release sign-off runs: every
  port group of ``rxbf_part`` met in all four positions, in setup at the
  slow corner and in hold at the fast corner (``doc/port_budgets.rst`` at
  this run); scan in 4.280 to 4.762 ns outside against 5.075 ns.
- ``make views``: the 22 files of the hand-off; ``make pictures``: the
  routed pictures; the bus plan of the release run's own check is
  ``doc/bus_plan.rst``.
- ``make part-antenna-strict`` (366 s of KLayout) and ``make
  antenna-strict`` (1,015 s): no gate shape that fails at either level;
  two at a ratio of 201.2 that may stand (at most 220), inside the
  partition cell at (790.77, 163.34) and (790.77, 165.31) um, which the
  top's report gives in the partition's own coordinates (excerpt
  ``runs/excerpts/t39_antenna_strict.txt``). They are the input of the
  hold delay cell ``u_ch2/u_sram/sram_hold_563749`` ahead of the SRAM's
  read address, on the net ``u_ch2/net2576``, driven by the wire buffer
  ``u_ch2/wire2577`` about 110 um west and 105 um north of it (read on
  C23's database, whose netlist C24 repeats), with two
  more loads near the buffer and no diode; the kit's own antenna deck and
  sign-off's ``antenna`` pass them. The ``antenna-strict`` row leaves
  ``signoff/pending``.
- The kit's extra DRC deck that holds ``TM2Fil.a`` and ``M4.d`` (the sixth
  of sign-off's extra decks, as sign-off wrote it in run T38's DRC folder),
  run with KLayout on T39's merged GDS, where the partitions are drawn
  whole: 0 markers in 88 rules, ``TM2Fil.a`` and ``M4.d`` among them, in
  444 s (T34's GDS: 30,400 ``TM2Fil.a`` markers). Sign-off's own DRC of a
  release leaves the kit's extra rules out (its note: over 10,000 cells).
- ``make check-floorplan`` and ``make top-check-floorplan`` of main (the
  top's chain trace of DR-64, later than the release commit) on the release
  run's placed databases: all passed; scan chains 4 of 4 and 17 of 17,
  scan flops 1,402 and 2,574 on chains; spares 26 of 26 groups at each
  level (partition west 4, middle 18, east 4; top west 4, east 4, strip
  18). ``top-check-floorplan-bad`` failed as intended (chains 6, 12 and 13
  broken), and so did ``check-floorplan-bad``. On the final databases the
  spares item first failed every spare flop, whose clock pin the tree had
  moved from the clock root to a leaf; the item now follows a spare flop's
  clock net back through the tree's buffers to the root (commit 27ce907,
  after the release commit), and passed on the placed and the final databases of
  both levels: 26 of 26 groups in each level's regions, 1.63% and 1.32% of
  the final cell areas. ``check-floorplan-bad`` now also clocks one spare
  flop from its tie net, which the item fails.
- ``signoff run signoff/rxbf_part.toml --record`` and ``signoff run
  signoff/rxbf_top.toml --record`` (not release runs, each with its own
  output folder) on the same databases read ``SIGNOFF PASS rxbf_part: 29
  passed`` and ``SIGNOFF PASS rxbf_top: 30 passed`` (``record`` not
  applicable while recording; the top's run, which is not a release, also
  ran the kit's extra DRC rules with the partitions as black boxes, and
  ``drc`` passed). They wrote ``runs/signoff.csv`` with the same figures as
  C23 and T38, so the committed file did not change.
- CI trials at 2f7bcb9 and 8173eaf (the top's chain trace and the excerpt
  script, beside the release run and the record runs) and at ebab6e9 (the
  spare clock check on final databases): ``ci: 7 passed, 0 failed`` in
  17 min 40 s, 20 min 38 s and 21 min 45 s (runs/README.rst, section 3).

7 Open
======

- The detailed placement of the top that did not repeat from T29 to T30
  (DR-48, ``placement-repeat`` in ``signoff/pending``): T39 repeated T38
  stage by stage at 8 threads; the cause was not found.
- The two gate shapes at 201.2 that may stand inside the partition (section
  6) were traced to their net but not changed: a diode there, or a wire
  buffer nearer the hold cell, would take them under 200; C18 had none.
- The partition's VSS drop rose from 0.089% (C18) to 0.247% (C23 and C24),
  worst at the hold cell ``hold3846`` at (537.8, 41.4) um, well within
  1.5%. Read from sign-off's ``VSS.voltage.csv`` of both runs and the
  grid of both final databases: the grid is the same; in the channel
  between the two southern SRAMs (x = 445 to 555 um) each VSS rail reaches
  the grid only through the via stack under the TopMetal1 strap at
  x = 500 um (VDD through two), and C24 puts the leaf clock buffer
  ``clkbuf_leaf_186_clk_regs`` and the registers ``coarse_q[59]`` and
  ``coarse_q[60]`` 40 to 49 um east of it on the rail at y = 41.6 um
  (2.96 mV there, under 1 mV on the neighbouring rails); C18's worst,
  1.06 mV, was in the same channel at y = 94.5 um. A second VSS stack in
  that channel would lower it; not changed in this release.
- The flow's last hold figure of T39 (-0.038 ns on four ``scan_in`` inputs
  of ``u_part1``) comes from its check against the view's largest insertion
  delay; sign-off and flat timing passed.
