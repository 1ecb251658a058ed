.. ==========================================================================
.. release-1.0.rst : Release 1.0, runs C11 and T20
.. ==========================================================================

===================================
Release 1.0: Runs C11 and T20
===================================

Runs C11 (``rxbf_part``) and T20 (``rxbf_top``) are ``make release
NUM_CORES=8`` in a clean clone of commit 03d4701 with an empty build folder.
``make release`` is ``make signoff`` with ``signoff run --release`` at both
levels: both levels through the flow to GDS, the clock-slew reports, the
sign-off command with its release bars at the partition and then at the top,
and the own checks on the final netlists and databases.

1 Sequence
==========

The first invocation built both levels to GDS in 69 minutes (partition 24,
top 45) and passed the partition's release sign-off in 1,601 s. Thirteen
minutes into the top's release sign-off, a stray ``pkill`` of Verilator
compile processes, meant for a bench experiment in the working build, also
stopped the sign-off command's own compiles of the top's ``coverage`` and
``activity`` steps (``make exited with -15``). The invocation was stopped
and ``make release`` started again in the same clone at the same commit.
Every flow stage and the partition views were kept, since the content of
their inputs was unchanged (``synth`` to ``final``: ``inputs unchanged,
kept``). The second invocation ran the clock-slew reports, both release
sign-off runs and all own checks to their end, without interruption, in 76
minutes. The verdicts below are all from the second invocation.

2 Sign-off, release bars
========================

The partition read::

   SIGNOFF PASS rxbf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the top::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both reports carry ``"release": true``. ``lock`` is not applicable in the
clone, which has no copy of the locked files beside it to compare; the
locked limits themselves are committed under ``signoff/`` and included by
both configurations. No fault is listed, so ``faults`` is not applicable.
The figures equal those of runs C10 and T18, figure for figure, so
``runs/signoff.csv`` is unchanged.

.. table:: Release runs C11 and T20 (sign-off's figures)

   ==============================  ===============  ===============
   Figure                          C11 (partition)  T20 (top)
   ==============================  ===============  ===============
   verdict, release bars           PASS             PASS
   setup, slow corner              +0.209 ns        +0.053 ns
   hold, fast corner               +0.084 ns        +0.059 ns
   synthesized cells               16,416           8,403
   standard-cell area              288,092 um2      312,872 um2
   wire length                     905,117 um       1,771,080 um
   power                           38.2 mW          176.7 mW
   static IR drop, worse rail      0.072%           0.188%
   DRC, LVS                        0, PASS          0, PASS
   ==============================  ===============  ===============

3 Own checks
============

``scripts/signoff.sh`` ended with ``signoff: 12 passed, 0 failed``:

- clock-pin slew at three corners, both levels;
- scan shift: ``SCAN PASS 4 chains`` (partition), ``SCAN PASS 17 chains``
  (top with its partitions);
- four-state reset simulation on RTL and on both final netlists: PASS;
- latency count on both final netlists: receive 17 cycles beyond the
  programmed focusing delay (at most 20 specified), transmit 6 cycles
  (exactly 6 specified);
- flat timing across both levels with sign-off's SPEFs::

     flat_timing func slow setup: worst 0.014 ns, crossing 0.014 ns, parasitics extracted: PASS
     flat_timing func fast hold: worst 0.014 ns, crossing 0.091 ns, parasitics extracted: PASS
     flat_timing shift slow setup: worst 1.122 ns, crossing 1.122 ns, parasitics extracted: PASS
     flat_timing shift fast hold: worst 0.014 ns, crossing 0.091 ns, parasitics extracted: PASS

- bus plan: all passed, and the table equals the committed Margay-RXBF Bus
  Plan line for line;
- measures: ``rxbf_part 36 figures, 0 missing, all passed``, ``rxbf_top 60
  figures, 0 missing, all passed``.

4 Hand-off
==========

In the same clone, ``make views-write`` wrote all 22 hand-off files
(``views: 22 files``) from C11 and T20. Their Liberty files, netlists and SDC
files equal those of runs C10 and T18 byte for byte; the GDS files differ in
their header time stamp. ``make budget-table`` with sign-off's SPEFs gave the
committed ``doc/port_budgets.rst`` unchanged (``budget_table: 7 groups miss
their budget``), and ``make pictures`` the committed pictures, apart from
the PNG files' metadata.

``make antenna-strict`` on T20's GDS, the kit's antenna deck made stricter
as the closing notes of the sign-off command give it, read::

   antenna_strict: worst ratio 260.8 against 200 (Ant.b_Metal3) at (216.31, 88.73) um
   antenna_strict: 12 gate shapes over a limit, 2 fail, 10 may stand: FAIL

the same 12 shapes as runs T17 and T18 (record of runs C9 to T18, section
3): the two that fail lie inside ``rxbf_part`` at the address pins of two
of its SRAMs, and the ten at ratios of 210 to 219 may stand.

No continuous integration trial was run on the release commit alone. The
trial before landing ran on a clone that also held the changes made after
the release (``runs/README.rst``).

5 Open at release 1.0
=====================

- The stricter antenna deck's two gate shapes over 220 inside the partition
  (``signoff/pending``, ``antenna-strict``). ``signoff`` does not see them.
- Seven partition port-group checks over a budget in some position
  (``signoff/pending``, ``part-budgets``; ``doc/port_budgets.rst``). Flat
  timing across both levels meets setup and hold on every crossing path.
- The bench reaches the coherence weights of sign counts 1, 2, 14 and 15 by
  random samples only.
