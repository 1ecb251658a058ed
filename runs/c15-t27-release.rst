.. ==========================================================================
.. c15-t27-release.rst : Runs C15 and T27, the second release run of 1.1
.. ==========================================================================

=================================================
Runs C15 and T27: the Second Release Run of 1.1
=================================================

Runs C15 (``rxbf_part``) and T27 (``rxbf_top``) are ``SIGNOFF_RECORD=1 make
release NUM_CORES=8`` in a clean clone of commit 051e117 with an empty build
folder, beside the locked limits, started at 10:23 and run once, without
interruption, to its end at 12:02. ``make release`` builds both levels to
GDS, reports the clock-pin slew, runs ``signoff run --release --record`` at
the partition and then at the top, and runs the own checks on the final
netlists and databases. The commit carries the strip's copy of the
qualified valid (c0ac105) and the ECO rounds of 051e117 (run T26).

The final databases of C15 and T27 equal those of runs C14 and T26 byte for
byte (``md5sum`` of ``6_final.odb``, and of the top's synthesized netlist),
so the flow repeats exactly at 8 threads, and the figures of T26's partial
sign-off run are those of T27.

1 Flow
======

The top's ECO stage read, in both rounds::

   eco round 1: before extracted ... setup -0.221 ns (TNS -0.51, 4 ends)  hold fast -0.045 ns  hold slow 0.035 ns (3 ends)
   eco round 1: after  extracted ... setup 0.083 ns (TNS 0.00, 0 ends)  hold fast -0.113 ns  hold slow -0.191 ns (2 ends)
   eco round 1: routed clean with a slack worse than at its start; round 2 repairs it
   eco round 2: after  extracted ... setup 0.083 ns (TNS 0.00, 0 ends)  hold fast 0.060 ns  hold slow 0.079 ns (0 ends)

2 The release sign-off runs refused
===================================

``scripts/signoff.sh`` ran the clock-pin slew reports and then called
``signoff run --release --record`` at each level. The sign-off command
stopped both at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so neither level was signed off with the release bars. The own checks ran
on: scan shift (4 and 17 chains), the four-state reset simulation and the
latency count passed, and flat timing and the bus plan failed for want of
sign-off's SPEF files (``signoff: 8 passed, 4 failed``). ``SIGNOFF_RECORD=1``
was set because the committed record held the figures of runs C13 and T22,
and the top's bench latency had changed from 17 to 18 cycles, so a release
run against that record would have failed ``record`` at the top. Commit
5a61022 makes ``scripts/signoff.sh`` refuse the combination before anything
runs; the record is written by a sign-off run of its own and committed
before a release run.

3 Sign-off with the record, same databases
==========================================

``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` then ran in the same clone at
the same commit. Every flow stage and the partition views were kept
(``inputs unchanged, kept``), so it signed off the databases of the release
run, without the release bars, and wrote ``runs/signoff.csv``. The
partition read::

   SIGNOFF PASS rxbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``lock`` passed and 15 figures written to the record. The top read::

   PASS  lvs          11 of 11 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1996 s
   FAIL  drc          3 of 4 items passed, 2739 s
           fail rule/pSD.b: 3 of 'Min. pSD space or notch (pSD regions separated by less than this value will be merged.) = 0.31' at (124.61, 987.68) in rxbf_top, (124.52, 602.12) in rxbf_top, (124.47, 604.80) in rxbf_top
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rxbf_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

.. table:: Runs C15 and T27 (sign-off's figures, without the release bars)

   ==============================  ===============  ===============
   Figure                          C15 (partition)  T27 (top)
   ==============================  ===============  ===============
   verdict                         PASS             FAIL (drc)
   setup, slow corner              +0.143 ns        +0.083 ns
   hold, fast corner               +0.089 ns        +0.060 ns
   synthesized cells               16,409           8,305
   standard-cell area              288,678 um2      319,815 um2
   wire length                     922,615 um       1,791,849 um
   power                           38.4 mW          178.4 mW
   static IR drop, worse rail      0.089%           0.120%
   port-register skew, slow        0.112 ns         0.473 ns
   mutants caught                  30 of 30         30 of 30
   DRC, LVS                        0, PASS          3, PASS
   ==============================  ===============  ===============

The top's port-register skew is within its limit of 0.5 ns for a level with
macros, with 27 ps to spare.

4 The top's pSD.b markers
=========================

All three markers lie at x = 124.5 um, in the one site between the west
column's rows, which ``cut_rows`` ends at 124.32 um outside the partition
halo, and the channel rows beside ``u_part0``, which ``rows.tcl`` starts at
124.80 um on the site grid inside the halo. No row covers that site, so no
filler reaches it. At each marker cells end at 124.32 um on one side and
start at 124.80 um on the other: ``scan_out_buffer_0`` and the diode
``port_diode_420`` at (124.61, 987.68); the ``nand2`` ``_0649_`` and the
``buf_8`` ``rebuffer5083`` at (124.52, 602.12); and at (124.47, 604.80),
on the row edge above them, the diode ``port_diode_423`` and the ``buf_1``
``fanout3597``. The implant shapes across the gap break pSD.b.
Run T23 had the same rows and passed DRC, because no such pair faced each
other there. Commit 6a77d5c stretches each channel row to meet a cut row
within one site (268 row ends at the top's floorplan), so that every site
between the column and the channel can take a filler. Run T28 builds the
top of that commit in the clone of run T26 (see section 7).

5 Own checks
============

``scripts/signoff.sh`` of the sign-off run with the record ended with
``signoff: 11 passed, 1 failed``, the failed step being the top's sign-off
run above:

- clock-pin slew at three corners: partition worst 87.1 ps, top 116.0 ps
  (slow corner), none of 1,426 and 2,623 clock pins over 150 ps;
- scan shift: ``SCAN PASS 4 chains`` (partition, 350 and 351 flops),
  ``SCAN PASS 17 chains`` (top with its partitions, 505 to 507 flops in
  chains 0 to 15, 84 in chain 16);
- four-state reset simulation on RTL and on both final netlists: passed;
- latency count on both final netlists: receive 18 cycles (beam 0: 17),
  transmit 6 cycles;
- flat timing across both levels with sign-off's SPEFs::

     flat_timing func slow setup: worst 0.083 ns, crossing 0.307 ns, parasitics extracted: PASS
     flat_timing func fast hold: worst 0.035 ns, crossing 0.332 ns, parasitics extracted: PASS
     flat_timing shift slow setup: worst 1.370 ns, crossing 1.552 ns, parasitics extracted: PASS
     flat_timing shift fast hold: worst 0.035 ns, crossing 0.332 ns, parasitics extracted: PASS

- bus plan: all passed; its table is committed as the Margay-RXBF Bus Plan;
- measures: ``rxbf_part 36 figures, 0 missing, all passed``, ``rxbf_top 60
  figures, 0 missing, all passed`` (channels 39.68 to 39.84 um, outline
  3.10:1).

The same own checks in the release invocation had passed scan shift, reset
and latency on these databases and failed flat timing and the bus plan
only for want of sign-off's SPEF files.

6 Port budgets, antennas, views
===============================

``make budget-table`` with the SPEF files of the sign-off run above
(``build/stachecks/signoff_spef``) wrote ``doc/port_budgets.rst``:
``budget_table: 1 groups miss their budget``. Every group meets its budget
in all four positions, in setup at the slow corner and in hold at the fast
corner, except scan in, in setup in mode func, at ``u_part1`` to
``u_part3``::

   scan in   input   5.075   1.850   4.822 / +0.188  5.122 / +0.337  5.140 / +0.271  5.116 / +0.339  MISS: u_part1 outside, u_part2 outside, u_part3 outside

The top's path to each of those pins carries a ``dlygate4sd3_1`` that its
hold repair inserted (``hold6376`` on ``scan_in[6]`` into ``u_part1``:
0.87 ns at the slow corner, 0.31 ns at the fast), and inside the partition
each ``scan_in`` pin drives another ``dlygate4sd3_1`` (``hold3396``,
``hold3317``, ``hold3325``, ``hold3437``) before its chain's input buffer.
Both levels thus hold the same path. The top's hold repair held the input
to the partition's budget with a margin (0.1 ns after the clock tree), and
nothing in the top's flow holds the setup side of a partition input to its
budget; why the partition's own repair needed a delay cell at each pin was
not traced. The
table from run T26's preview sign-off SPEFs was the same. Candidate fixes,
none made yet: a setup check of the budget at each partition input that
the top drives, beside the hold check of ``hold_budget.tcl``; or a split of
the scan_in budget that gives the top the hold delay that the partition
now inserts (design review DR-45). Crossing ``smp_w_data[94]`` in
``u_part0``, which missed by 0.010 ns in run T23 (DR-41), now leaves
+0.132 ns inside (sample in, group 1).

``make antenna-strict`` on T27's GDS (the kit's deck made stricter, as the
sign-off command's closing notes give it) read::

   antenna_strict: worst ratio 201.8 against 200 (Ant.b_Metal4) at (735.21, 277.16) um
   antenna_strict: 2 gate shapes over a limit, 0 fail, 2 may stand: PASS

and ``make part-antenna-strict`` on C15's GDS::

   antenna_strict: 0 gate shapes over a limit, 0 fail, 0 may stand: PASS

so the diodes at the partition SRAM inputs, measured before in the working
build only, hold in a clean clone; the ``antenna-strict`` row leaves
``signoff/pending``.

``make views`` wrote the 22 hand-off files from C15 and T27 (``views: 22
files``), and ``make pictures`` the routed pictures in ``runs/``. The
top's Liberty view gives ``clk`` an insertion of 1.88 to 2.86 ns at the
slow corner and 0.86 to 1.29 ns at the fast (Margay-RXBF Integration Notes,
section 4).

7 Run T28
=========

Run T28 builds the top of commit 6a77d5c (the stretched channel rows) with
``make -o part-views top-final NUM_CORES=8`` in the clone of run T26, on
C14's partition and views; its floorplan read ``rows: 2144 channel rows
beside the partitions, 268 ends stretched to a cut row``. The changed rows
moved the placement, so T28 is a layout of its own:

.. table:: Run T28 against T27 (flow's and sign-off's figures)

   ==========================================  ====================  ====================
   Figure                                      T27                   T28
   ==========================================  ====================  ====================
   hold buffers after the clock tree           1,001                 799
   ECO round 1, before (extracted)             setup -0.221 ns,      setup -0.133 ns,
                                               hold -0.045 ns        hold -0.013 ns
   ECO round 2, after (extracted)              setup +0.083 ns,      setup +0.195 ns,
                                               hold +0.060 ns        hold +0.049 ns
   sign-off setup, slow corner                 +0.083 ns             +0.195 ns
   sign-off hold, fast corner                  +0.060 ns             +0.024 ns
   standard-cell area                          319,815 um2           317,925 um2
   ==========================================  ====================  ====================

In T28 the first ECO round left no slack worse than at its start, so round
2 started from a clean round 1. ``signoff run signoff/rxbf_top.toml --only
placement,routing,parasitics,slack,electrical,clocks,corners`` on T28
passed all seven checks. ``make budget-table`` with T28's sign-off SPEFs
and C14's (equal to C15's) gave ``budget_table: 0 groups miss their
budget``: in T28 the top's hold repair put no delay cell on the
``scan_in`` paths, and scan in took 4.405 to 4.833 ns outside against
5.075 ns. Whether the top delays those paths thus depends on what the
repair after the clock tree reads at the partition pins, and DR-45 stays
open until the flow holds the setup side of the budget as well.

``signoff run signoff/rxbf_top.toml --only drc`` on T28's GDS::

   PASS  drc          3 of 3 items passed, 2282 s

so the stretched rows remove the pSD.b markers of T27 (DR-46). T28 was not
given the rest of the sign-off checks (bench, mutants, LVS, power, IR and
others) and is no release run; the checks above were run on T28 alone.

8 Still open
============

- Release 1.1 itself: a release run with the release bars at both levels,
  of a commit that carries the record of its own sign-off run.
- DR-45: scan in over its budget at ``u_part1`` to ``u_part3``.
- DR-46 is fixed in main and its DRC passed on run T28 (section 7); no
  release run has measured it yet.
- The endpoint figures of T27 against T23 (16,022 timed and 3,604 excepted
  against 16,010 and 3,590) were not traced endpoint by endpoint; T27 adds
  one register with an asynchronous reset (``strip_valid``) and has a
  layout of its own.
