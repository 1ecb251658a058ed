.. ==========================================================================
.. c16-t30-release.rst : Runs C16 and T30, the third release run of 1.1
.. ==========================================================================

==================================================
Runs C16 and T30: the Third Release Run of 1.1
==================================================

Runs C16 (``rxbf_part``) and T30 (``rxbf_top``) are ``make release
NUM_CORES=8`` in a clean clone of commit 249f48c with an empty build folder
and the locked files beside it, started at 17:04 and ended at 19:22 (UTC,
2026-12-25), in one invocation without interruption. The commit carries the
record of run T29 (``runs/signoff.csv``: C15's partition figures, T29's
top figures). CI trial 8 ran beside it (runs/README.rst, section 3).

1 Sequence and verdicts
=======================

The partition's flow took 24 min and the top's 41 min. The partition's
release sign-off run (1,328 s) read::

   SIGNOFF PASS rxbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the top's (1,732 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports carry ``"release": true``. The top's ``drc`` and ``lvs``
passed, so the pSD.b markers of run T27 (DR-46) are gone in a release run.

The own checks then ran on the final netlists and databases:
``signoff: 11 passed, 1 failed`` (failed step: ``flat-timing``), and
``make release`` exited with status 2.

- Scan shift: the partition's 4 chains and the top's 17 (505 to 507 flops
  for chains 0 to 15, 84 for chain 16) shifted in order.
- Four-state reset: every output defined in each of the three phases.
- Latency count on the netlists: receive 18 cycles (beam 0: 17), transmit
  6 cycles.
- Flat timing with sign-off's SPEFs: mode func setup +0.112 ns (crossing
  paths +0.897 ns) and mode shift setup +1.374 ns at the slow corner, both
  passed; hold at the fast corner -0.002 ns in both modes (crossing paths
  +0.350 ns), failed (section 3).
- Bus plan, clock-pin slew and the measurements of both levels passed.

2 The top against run T29
=========================

The partition's final database equals that of C14 and C15 byte for byte.
The top's equals T29's up to global placement (``3_4_place_resized``) and
differs from detailed placement on: the stock stage's last step,
``optimize_mirroring``, mirrored 1,579 instances here and 1,580 in T29,
and only ``tx_out[112]$_DFF_P_`` differed (orientation R0 here, MY in T29);
every later stage followed from it (ECO round 2: setup +0.112 ns here,
+0.064 ns in T29).

That stage was run again from the same ``3_4_place_resized.odb`` beside the
sign-off runs: four times at 8 threads, each giving this run's database
(1,579), and twice with ``NUM_CORES=1``, each giving T29's (1,580). A top
flow with ``set_thread_count 1`` set ahead of the stage (run T31, not
committed, stopped at the ECO) gave 1,579 and this run's databases through
the clock tree, so the thread count is not the cause, and the cause was not
found; the partition's stage gave the same database at 1 and 8 threads.
Sign-off's ``record`` allowed the difference (18 of 18 figures within its
tolerance of the record), so ``runs/signoff.csv`` still holds T29's top
figures and C15's partition figures; no sign-off run with ``--record`` was
made on this run's databases (one was started and stopped for lack of time).
Design review DR-48.

3 Flat hold at two ADC inputs
=============================

Flat timing across both levels found two hold misses at the fast corner,
``adc_data[97]`` to ``west_samples[97]`` (-0.002 ns) and ``adc_data[145]``
to ``west_samples[145]`` (-0.001 ns), both inside the top: the port's
minimum input delay of 0 counts from the mean clock arrival, which flat
timing takes over all the registers of both levels (1.122 ns at the fast
corner), while the top's own sign-off and its flow take it over the top's
registers alone (sign-off's figure: 1.237 ns). The same path therefore
has 0.115 ns more hold slack at the top than flat, and the flow's hold
margin of 0.10 ns did not cover it. The top's sign-off passed the paths;
the project's flat timing check does not. Design review DR-47.

4 Port budgets, views and antennas
==================================

``make budget-table`` with the SPEF files of the release sign-off runs
lists every port group of ``rxbf_part`` as met in all four positions, in
setup at the slow corner and in hold at the fast corner (doc/port_budgets.rst
at this run): scan in 4.396 to 4.503 ns outside against 5.075 ns, focusing
bits 1.006 to 1.319 ns against 1.500 ns. Its figures differ from T29's by
at most 0.015 ns. No delay cell stands on a top ``scan_in`` path.

``make views-write`` wrote the 22 files of the hand-off from this run's
databases, ``make pictures`` the routed pictures, and ``make bus-plan``
(an own check of the release run) the bus plan.

The stricter antenna deck (``make antenna-strict``, 1,041 s of KLayout)
found 4 gate shapes over a limit on the top's GDS: 2 at a ratio of 201.5
at (2669.97, 443.06) um and (2669.97, 445.02) um, which may stand (at most
220), and 2 at a ratio of 257.6 at (2698.76, 412.82) um and (2698.76,
414.78) um, which fail (Ant.b_Metal3 and above). All four lie inside
``u_part2``'s outline, so they are gates of the partition on nets that the
top's metal reaches through a pin; the pins were not traced. Run T27's GDS
had no failing shape. ``make part-antenna-strict`` found none on the
partition's GDS. Design review DR-49.

5 Open
======

- Release 1.1 is not made: the own checks did not all pass (flat hold,
  DR-47), so the commit is not tagged.
- The detailed placer's mirroring does not repeat from run to run (DR-48);
  a release run may differ from its record and from an earlier run.
- The stricter antenna deck fails two gate shapes inside ``u_part2`` on
  the top's GDS (DR-49).
- The endpoint counts (16,016 timed, 3,592 excepted, as in T29) were not
  traced against T27's.
