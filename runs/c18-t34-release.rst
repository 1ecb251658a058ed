.. ==========================================================================
.. c18-t34-release.rst : Runs C17 to T35, the fourth release run of 1.1
.. ==========================================================================

=====================================================
Runs C17 to T35: the Fourth Release Run of 1.1
=====================================================

These runs hold the top's input ports to the reference that flat timing
uses (design review DR-47), make the fourth release run of release 1.1
and try diodes at the partition inputs (DR-49). All are from clean clones
with the locked files beside them, on 2026-12-25 (UTC).

1 The flat reference
====================

Flat timing across both levels reads the top's constraints with both
levels' registers in view, so ``at_mean_arrival clk`` picks a register
near the mean over both levels, while the top's flow and its sign-off see
the top's registers only. The record of runs C16 and T30 (section 3) put
the two at 1.122 ns and 1.237 ns; 1.122 ns is the early clock arrival of
flat timing's reference register as its path report prints it, not a mean,
and the difference that decides was measured here on T30's routed
database with sign-off's SPEFs: the top's own registers have a mean
arrival of 1.237 ns at the fast corner, and the estimate over both levels
(the top's 2,490 registers and four times the partition's 1,402, each at
its partition's clock pin plus the partition's own mean of 0.552 ns from
that pin) is 1.171 ns. Setting the minimum delay of every input port that
counts from ``clk`` to -0.066 ns moved ``adc_data[97]`` from +0.065 ns to
-0.001 ns and ``adc_data[145]`` from +0.066 ns to -0.000 ns, where flat
timing of T30 read -0.002 ns and -0.001 ns.

The flow now does so (commits 9613574 and 8edf371): ``write_views.tcl``
writes the partition's register count and mean arrival beside each view,
and ``hold_budget.tcl`` estimates the mean over both levels and sets the
405 ports' minimum delays (``scan_en`` and ``test_mode``, which every
sign-off mode holds by case analysis, keep theirs). The partition's three
views written with the new script are the files of run C16 byte for byte;
written after the measurement instead of before it, the fast view
differed from C16's (the first differing arc by 0.029 ns), so the
measurement comes last.

2 Run C17 and T32: the first release run of 9613574, stopped
=============================================================

``make release NUM_CORES=8`` in a clean clone of 9613574, started at
20:13, stopped by hand at 21:11 in the top's ECO. The partition (C17) was
built to its views; it was not compared with C16. In that commit the
shift was set at each stage that sources ``hold_budget.tcl``:

============  ==========================  ==============  =======================
stage         mean of the top, estimate   shift           hold repair
============  ==========================  ==============  =======================
clock tree    1.271 ns, 1.225 ns          0.046 ns        927 hold buffers
                                                          (T30: 799)
global route  1.664 ns, 1.513 ns          0.151 ns        196 hold buffers
                                                          (T30: 10 endpoints)
ECO round 1   0.849 ns, 0.882 ns          none set        76 hold buffers
============  ==========================  ==============  =======================

Global routing's estimate of the clock wires put the top's mean 0.39 ns
later than the tree stage did, and the ECO measured before it had read its
parasitics, found no shift and left the value of global routing in the
constraints. Its first round ended at setup -0.325 ns and hold -0.124 ns
(fast) and -0.195 ns (slow), worse than at its start (setup -0.248 ns,
hold -0.065 ns), and the run was stopped. Commit 8edf371 sets the shift
only at the tree stage (after its placement estimate) and in each ECO round
(after its extraction), always to an absolute value, and the stage before
global routing keeps the tree's value.

3 Run T33: the ECO of 8edf371 on T30's routed database
======================================================

The two ECO rounds of 8edf371 (``eco_rounds.sh`` at 6 threads) on T30's
``5_route_routed.odb``, which was repaired without the shift, as a trial of
the worst case:

::

   eco round 1: before extracted ... setup -0.151 ns (TNS -1.15, 13 ends)  hold fast -0.041 ns  hold slow 0.045 ns (130 ends)
   eco round 1: 355 new cells, 5 resized, 0 port buffers, 4 at SRAM pins
   eco round 1: after  extracted ... setup -0.276 ns (TNS -3.20, 26 ends)  hold fast -0.005 ns  hold slow 0.113 ns (1 ends)
   eco round 2: 16 new cells, 2 resized, 0 port buffers, 0 at SRAM pins
   eco round 2: after  extracted ... setup 0.097 ns (TNS 0.00, 0 ends)  hold fast -0.003 ns  hold slow 0.114 ns (1 ends)

The ECO's extraction gave a shift of 0.066 ns (top 1.245 ns, estimate
1.179 ns), as sign-off's SPEFs had. The one hold end left is
``scan_in[13]`` into ``u_part3/scan_in[1]``, checked against the view's
largest insertion delay (0.580 ns) where the partition's mean is 0.552 ns,
with its setup side held to the budget (DR-45); it was not repaired
further. T33's database was used for nothing else.

4 Runs C18 and T34: the release run of 1.1
==========================================

``make release NUM_CORES=8`` in a clean clone of 8edf371 with an empty build
folder and the locked files beside it, started at 21:15 and ended at 23:16,
in one invocation without interruption. The commit carries the record of
runs C15 and T29 (``runs/signoff.csv``). The flow of both levels took 64 min
and the checks 56 min. The top's repair saw these shifts:

============  ==========================  ==============  =======================
stage         mean of the top, estimate   shift           repair
============  ==========================  ==============  =======================
clock tree    1.272 ns, 1.226 ns          0.046 ns        927 hold buffers
global route  kept from the tree          0.046 ns        8 hold buffers
ECO round 1   1.247 ns, 1.177 ns          0.070 ns        247 new cells; setup
                                                          -0.159 to -0.117 ns,
                                                          hold -0.012 to
                                                          +0.003 ns
ECO round 2   1.239 ns, 1.169 ns          0.070 ns        2 new cells; setup
                                                          +0.116 ns, hold
                                                          +0.003 ns
============  ==========================  ==============  =======================

The ECO's last hold figure (+0.003 ns) is that of ``scan_in[13]`` into
``u_part3``, checked against the view's largest insertion delay; flat timing
reads the same path through the partition's netlist. The partition's release
sign-off run (1,188 s) and the top's (1,369 s) read (``excerpts/t34_release_summary.txt``)::

   SIGNOFF PASS rxbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports carry ``"release": true``; the top's ``drc`` and ``lvs``
passed. The own checks then ended ``signoff: 12 passed, 0 failed`` and
``make release`` exited with status 0:

- Scan shift: the partition's 4 chains (350 and 351 flops) and the top's 17
  (505 to 507 flops for chains 0 to 15, 84 for chain 16) shifted in order.
- Four-state reset: every output defined in each of the three phases.
- Latency count on the netlists: receive 18 cycles (beam 0: 17), transmit
  6 cycles.
- Flat timing with sign-off's SPEFs: mode func setup +0.116 ns (crossing
  paths +0.896 ns), mode shift setup +1.311 ns, hold +0.066 ns in both
  modes (crossing paths +0.348 ns); the 20 worst hold endpoints are
  registers of the top's register file and coherence logic, no
  ``west_samples`` register among them (``excerpts/t34_flat_hold.txt``).
- Bus plan, clock-pin slew (partition 87.1 ps, top 100.7 ps, slow corner)
  and the measurements of both levels passed.

The partition's figures equal C16's. The top's cell area is 321,098 um2
against 317,997 um2 in the record (+1.0%, within sign-off's 2%), setup
+0.116 ns, hold +0.066 ns, power 178.4 mW; its detailed placement mirrored
1,579 instances, as T30's. Global routing had no overflow
(``excerpts/t34_congestion.txt``).

5 After the release run
=======================

In the release clone, on the release run's databases:

- ``make budget-table`` with the SPEFs of the release sign-off runs: every
  port group of ``rxbf_part`` met in all four positions, in setup at the
  slow corner and in hold at the fast corner (``doc/port_budgets.rst`` at
  this run); scan in 4.393 to 4.511 ns outside against 5.075 ns.
- ``make views-write``: the 22 files of the hand-off; ``make pictures``: the
  routed pictures; the bus plan of the release run's own check is
  ``doc/bus_plan.rst``.
- ``signoff run signoff/rxbf_top.toml --record`` (not a release run, its
  own output folder) on the same databases read ``SIGNOFF PASS rxbf_top: 30
  passed`` (``record`` not applicable while recording) and wrote the top's
  rows of ``runs/signoff.csv``: cell area 321,098 um2, setup +0.116 ns, hold
  +0.066 ns, power 178.4 mW, wire length 1,782,970 um. The partition's rows
  stay those of C15, whose figures C18 repeats.
- CI trial 9 at 8edf371 beside the sign-off runs: ``ci: 7 passed, 0
  failed`` in 18 min 31 s (runs/README.rst, section 3).
- ``make part-antenna-strict``: no shape over a limit on the partition's
  GDS. ``make antenna-strict`` (1,054 s of KLayout): 2 gate shapes at a
  ratio of 258.4 that fail, at (2698.76, 412.82) and (2698.76, 414.78) um,
  and 2 at 201.5 that may stand, at (2669.97, 443.06) and (2669.97,
  445.02) um, the places of T30's (section 6).

6 Run T35: diodes at the partition inputs, after the release
============================================================

Run T35 is the top of 8edf371 with the partition-input diodes of
``block_diodes.tcl`` (the code of the commit after release 1.1; its comment
on this run was added after it), ``make top-final NUM_CORES=6`` from the
floorplan on, in a clone of its own on a partition rebuilt there at 8edf371,
whose ``6_final.odb``, DEF and netlist equal C18's byte for byte. Each
partition input that a top cell drives from 50 um or more got a diode just
outside the partition's edge at its pin (443 diodes), before global
routing; legalizing moved cells by at most 185.5 um.

- ECO: round 1 from setup -0.189 ns and hold -0.033 ns (fast) to setup
  +0.170 ns and hold -0.018 ns; round 2 ended at setup +0.171 ns and hold
  -0.019 ns (fast), +0.142 ns (slow), on three focusing-bit inputs of
  ``u_part2`` and ``u_part3`` checked against the view's largest insertion
  delay.
- ``make antenna-strict`` (1,028 s of KLayout): no gate shape over a limit.
- ``make budget-table`` with T35's sign-off SPEFs and the partition's of
  C16: every group met in all four positions; focusing bits in hold 0.080 to
  0.357 ns outside against 0, scan in 4.395 to 4.658 ns against 5.075 ns.
- Its sign-off run (``signoff run signoff/rxbf_top.toml``, not a release
  run, an output folder of its own, 4 jobs) passed 15 checks, among them
  ``slack`` (its reports: setup +0.212 ns in mode func at the slow corner,
  hold +0.068 ns at the fast corner), ``electrical``, ``antenna``, ``equiv``
  and ``parasitics``. Its ``drc`` decks ran far longer than T34's (one over
  90 min), and the sixth extra deck's report held 30,400 ``TM2Fil.a``
  markers, where every deck of T34's sign-off run with the record had none.
  The run was stopped at 01:22 before ``drc``, ``lvs``, ``bench`` and the
  rest ended, so T35 is not signed off. The markers were traced later
  (record of release 1.2, section 1): all lie inside the four partition
  outlines, where the top's and the partitions' TopMetal2 fill overlap, and
  the diodes do not cause them. The remark first written here, that they
  lay on Metal1 and below, was wrong.

The step went into main as commit b2c9dcb after release 1.1 and was taken
out again for the markers above, so main's flow is that of the release
until they are understood (DR-49).

7 Open
======

- The stricter antenna deck fails two gate shapes inside ``u_part2`` on the
  top's GDS of the release run (DR-49), so ``antenna-strict`` stays in
  signoff/pending; the diodes of section 6 removed the shapes but are not
  in the flow (section 6). The cause is traced: the partition's hold delay cells
  ``hold3305`` (behind ``coarse[28]``, a Metal2 pin, top driver
  ``u_reg_file/g_part[2].u_group/g_slot[0].active_value[28]`` at
  (2797.44, 302.40) um) and ``hold3396`` (behind ``scan_in[0]``, top driver
  ``input2668`` at (2316.96, 378.00) um) stand at the pins, and the top puts
  diodes only beside the gates that partitions drive.
- The detailed placer's mirroring does not repeat from run to run (DR-48);
  T34 mirrored 1,579 instances, as T30.
- The flow's shift is an estimate: on T30's database it came within 0.001
  ns of flat timing, and in T34 flat hold has +0.066 ns; the partition's
  mean arrival is that of the flow's nominal extraction scaled to the
  corner, not sign-off's.
- The endpoint counts (16,016 timed, 3,592 excepted, as in T29 and T30) were
  not traced against T27's.
