.. ==========================================================================
.. c31-t50-scan-enable.rst : scan_en in sign-off, check status in make
.. ==========================================================================

=============================================================
Margay-RXBF Runs C31, T49 and T50: scan_en Timed at Sign-off
=============================================================

Two faults of release 2.0's constraints and flow (commit 079a6ef) are
mended here, together with two open items of its release run, and both
levels are laid out and signed off again. The runs were made in the
working build on 8 threads. The build folder of the release run was no
longer on the machine, so the checks below ran on these runs' databases.

1 Check status in make
======================

``part-check-placed``, ``check-floorplan`` and ``top-check-floorplan`` run
their check as ``$(RUN_OPENROAD) SCRIPT | tee FILE``. The Makefile set
``SHELL := /bin/bash`` without ``pipefail``, so make saw the status of
``tee``, which is always 0, and CI's ``ci-flow`` and the floorplan steps
of ``make signoff`` passed whatever the checks printed. The Makefile now
sets ``.SHELLFLAGS := -o pipefail -c``. No other recipe of the Makefile
and the files it includes drops a status through a pipe. ``make
top-clock-slew`` and ``make part-clock-slew`` printed the slew of every
clock pin and failed on none; they now fail on a pin over 150 ps at any
corner.

Each target was run once on a damaged input with the Makefile of 079a6ef
(a worktree of that commit, ``-o`` on the placed stage, with
``BUILD`` pointing at this build) and with the mended one. The damaged
inputs are the flat-timing damage ``tests/cases/flat_bad.sdc`` added to
the partition's constraints (``PART_SDC=...``) for ``part-check-placed``,
and ``CHECK_EDIT`` set to the damaged floorplans of ``tests/cases`` for the
floorplan checks. The clock-pin slew check was run by hand, as its recipe
runs it, on T50's final database with its SPEF's capacitance tripled
(``*C_UNIT 3 PF``).

.. table:: Status of make on a damaged input

   ==========================  ==========================  ====================  =======================
   Target                      Damaged input               079a6ef               Mended
   ==========================  ==========================  ====================  =======================
   ``part-check-placed``       ``flat_bad.sdc`` added      1 FAILED, status 0    1 FAILED, status 2
   ``check-floorplan``         ``floorplan_bad.tcl``       7 FAILED, status 0    7 FAILED, status 2
   ``top-check-floorplan``     ``floorplan_top_bad.tcl``   2 FAILED, status 0    2 FAILED, status 2
   ``clock_slew.tcl``, slow    capacitance x 3             (no failure exit)     4 pins over 150 ps,
                                                                                 worst 219.3 ps, exit 1
   ==========================  ==========================  ====================  =======================

On the undamaged databases ``make ci-flow`` passed on C31 (``check_placed:
all passed``, ``check_floorplan: all passed`` with 4 of 4 chains, 1,442
scan flops and 26 of 26 spare groups, and ``check-floorplan-bad`` failing
on its 7 items), and ``make top-check-floorplan`` passed on T49's placed
top.

2 scan_en at sign-off
=====================

Both levels' mode ``func`` holds ``scan_en`` at 0 by case analysis, and
mode ``shift`` held it at 1, so no sign-off or flat-timing run timed a path
from ``scan_en`` to the 8,380 scan flops and the clock gates' test enables,
and the views, written with the ``func`` case, carried no check on it.
Mode ``shift`` now holds only ``test_mode``, and the views are written in
a mode ``views`` of each level's ``func.sdc``, which holds only
``test_mode``. At the top ``scan_en`` also reaches chain 16 on ``pclk``.
Counted from its ``clk`` delay, those paths fall under the 6.25 ns bound
between the clocks: an OpenSTA trial on a two-flop netlist read -14.10 ns
there. A first version gave ``scan_en`` a second delay against ``pclk``
with false paths between the references. Sign-off of T49 failed on it in
three checks: ``constrained`` (the crossings through ``scan_en`` had no
bound), ``exceptions`` (the false paths matched no path) and
``crossings``, because with ``scan_en`` no longer held, mode shift's
search ran with ``test_mode`` high and found ``rst_n`` and ``presetn``
driving 1,249 registers through the reset bypass. Mode shift now bounds
the paths from ``scan_en`` to ``pclk`` registers by the 40 ns period, as
the flow bounds them by five core periods, and ``signoff/rxbf_top.toml``
lists the bypass as a crossing of scheme ``other`` for mode shift. With
those, ``signoff run --only exceptions,constrained,crossings,slack`` on
T49 passed all four. On the synthesized top, which has no scan flops yet,
CI's ``signoff run --early`` then failed ``exceptions``, because the bound
matched no path, so it is set only where the netlist holds scan flops. With
that, ``--early`` on T50's synthesized netlist passed (PARTIAL, 4 passed),
and ``--only exceptions,constrained,sdc,slack,crossings`` on T50 read the
same figures as the sign-off run of section 3.

The top flow's hold repair now also sees each partition's ``scan_en`` pin
through the new views, and ``hold_budget.tcl`` moves ``scan_en``'s minimum
delay to the flat reference with the other ``clk`` inputs.

3 Runs C31, T49 and T50
=======================

C31 is the partition of commit a3c7576 (the constraints of 124b8d3). Its
final database gives C30's sign-off figures exactly (cell area
302,515 um2, setup +0.064 ns, hold +0.077 ns, power 47.1 mW), and its
timed endpoints rose from 6,830 to 8,280 with ``scan_en``'s 1,450 paths.

T49 is the top of a3c7576 on C31, reached in steps in the working build,
each a fix of that commit:

- The first placement kept each of ``u_part3``'s new sum buffers
  dont_touch, and hold repair stopped on ``u_part3/sum_e[21]`` with
  RSZ-3009. The net between pin and buffer is kept instead.
- Global routing stopped on ODB-0373, when ``block_diodes.tcl`` connected
  a diode to such a kept net. The script now lifts the mark for the
  connection.
- The first ECO round's hold repair put a ``dlygate4sd3_1`` behind
  ``u_law_seq/foc_bits[24]``, whose net reaches both ``u_part3/foc_bits[0]``
  and the scan data pin of the next flop. The partition input then missed
  its setup budget by 0.262 ns, and the second round left the scan pin of
  ``g_part[3].u_group/g_slot[2].active_value[13]`` at -0.071 ns of hold and
  stopped because its repair had moved 22 unchanged cells. The ECO now
  gives such a scan data pin a ``dlygate4sd1_1`` of its own after the
  repair and routes the moved cells again.

T50 is the top of 1e724e5 (the constraints of section 2), built again from
synthesis because the flow reads ``scan.sdc``. Every stage repeats T49:
the routed wire lengths and the ECO's log are the same. T51 is the top of
96d20e1 (the bound of section 2 set only where scan flops exist), built
again from synthesis in the same way: its final netlist and database are
T50's files byte for byte, and its GDS has the same records but for the
dates in the library and structure headers.

.. table:: ECO rounds of T49 and T50 (flow's extraction, 0.06 ns margins)

   =======  ===============  ==============  ==============  ========================================
   Round    Setup            Hold, fast      Hold, slow      Changes
   =======  ===============  ==============  ==============  ========================================
   before   -0.071 ns        -0.102 ns       -0.117 ns       
   1        -0.299 ns        -0.044 ns       +0.107 ns       ``u_law_sram2``'s clock up one level
                                                             (read +0.021 ns), 2 scan data pins
                                                             delayed, 220 new cells
   2        +0.010 ns        -0.042 ns       +0.098 ns       11 new cells, 1 resized, 22 moved
   =======  ===============  ==============  ==============  ========================================

The first round left ``u_law_sram3``'s clock pin on its leaf (read
+0.006 ns), because the net ahead of it has 0.131 ns of slew at the leaf
buffer. The hold misses left after round 2 are the flow's own checks of
``u_part3``'s inputs against the view's largest insertion delay
(``scan_in[2]`` -0.04 ns, ``foc_bits`` -0.03 ns), which sign-off does not
make.

``SIGNOFF_RECORD=1 make signoff NUM_CORES=8`` then ran on C31 and T50
from 13:37 to 14:55 UTC on 2026-12-27 and wrote their figures to
``runs/signoff.csv`` (excerpts ``runs/excerpts/c31_signoff_summary.txt``
and ``t50_signoff_summary.txt``).

- C31: SIGNOFF PASS rxbf_part, 29 passed (``record`` not applicable in a
  recording run). Setup +0.064 ns, hold +0.077 ns, IR drop VDD 0.063% and
  VSS 0.052%, 0 DRC violations, mutants 30 of 30.
- T50: SIGNOFF FAIL rxbf_top on ``sdc`` alone, 29 passed, among them
  ``slack`` (setup +0.010 ns, hold +0.056 ns), ``crossings``,
  ``constrained``, ``exceptions``, ``drc`` (0), ``lvs``, ``clocks``
  (45.3 ps) and ``goals`` (``period_ns`` 6.25). Cell area 339,168 um2
  (T48: 342,566 um2), power 218.0 mW, IR drop VDD 0.098% and VSS 0.154%,
  mutants 30 of 30, control 19 of 20. The failing item is
  ``limits/shift: set_max_delay: 40 (at most 7.14)``. The locked limits
  allow no ``set_max_delay`` over 7.14 ns in any mode, and the bound of
  ``scan_en`` into chain 16 counts from ``clk``'s edge, where its 20 ns
  outside alone exceed 7.14 ns. No bound within the limit can be met, and
  a false path leaves the crossing without one, which ``constrained``
  fails (section 2). The item stands in ``tb/pending`` as
  ``rxbf_top:sdc:limits/shift``.

The worst setup path of the top is the read of ``u_law_sram3`` into
``u_law_seq/g_word[1].bank1_word[62]`` at +0.010 ns
(``runs/excerpts/t50_worst_setup.txt``): the ECO left that SRAM's clock on
its leaf, as section 3 gives. Every path from ``scan_en`` met in mode shift
(``runs/excerpts/t50_scan_en_slack.txt``, from ``scripts/scan_en_slack.sh``,
which fails on a missing file or a corner without such a path).

.. table:: scan_en in mode shift, sign-off's extraction

   ===========  ===========  =========  ==============  ==============
   Level        Corner       Endpoints  Worst setup     Worst hold
   ===========  ===========  =========  ==============  ==============
   partition    slow         1,450      +15.058 ns      +0.976 ns
   partition    fast         1,450      +17.386 ns      +0.301 ns
   top          slow         2,653      +12.171 ns      +0.992 ns
   top          fast         2,653      +16.172 ns      +0.317 ns
   ===========  ===========  =========  ==============  ==============

The top's endpoints include its four partition pins, timed through the new
views, and the 84 scan enables of chain 16 on ``pclk``, which have setup
against the 40 ns bound only (+13.476 ns at the slow corner, 6.52 ns from
the port) and no hold check, as a crossing. The views of both levels,
written again from C31 and T50 with ``make views-write NUM_CORES=4``, carry
``scan_en``'s setup and hold checks. At the slow corner the partition's
take at most 2.131 ns of setup and 0.069 ns of hold against ``clk``, and
the top's 3.707 ns and 1.147 ns against ``clk`` and 2.902 ns of setup
against ``pclk``.

4 Own checks
============

The own checks of the same run are listed below (``signoff: 18 passed, 1
failed``, the failure being the top's sign-off).

.. table:: Own checks of runs C31 and T50

   ===================================  ===================================================
   Check                                Result
   ===================================  ===================================================
   ``make part-clock-slew``,            partition 82.2 ps, top 125.1 ps at ``u_law_sram2``'s
   ``make top-clock-slew``              clock pin, slow corner, 0 pins over 150 ps
   ``make part-scan-shift``,            4 and 17 chains passed; top chains of 518 and 519
   ``make top-scan-shift``              flops, chain 16 of 84
   ``make reset-xcheck``                passed on the final netlists
   ``make latency-count``               receive 17 (beam 0) and 18 (beam 1), transmit 6
   ``make flat-timing``                 func setup +0.010 ns (crossing +0.813 ns), hold
                                        +0.046 ns (crossing +0.312 ns); shift setup
                                        +1.345 ns (crossing +1.769 ns), hold +0.046 ns
   ``make flat-timing-140``             func setup +0.900 ns (crossing +1.258 ns), hold
                                        +0.046 ns
   ``make bus-plan``                    passed; partial-sum bus +1.143 ns (T48: +0.350 ns)
   ``make budget-table``                every group met in all four positions; partial sum
                                        and count out at ``u_part3`` +0.573 ns inside
                                        (T48: -0.080 ns)
   ``make part-measure``                utilization 52.5% with the spares, 52.0% without;
                                        spares 4,765 um2 (1.58%)
   ``make top-measure``                 spares 4,344 um2 (1.28%); channels 39.68 to
                                        39.84 um; aspect 3.06
   ``make part-antenna-strict``,        partition: no gate shape over a limit; top: 0
   ``make antenna-strict``              that fail, 2 at a ratio of 200.3 that may stand
                                        (at most 220), at (4,088.01, 299.84) and
                                        (4,087.12, 301.44) um
   ``make fill-overlap``                passed, no overlap on any metal
   ``make check-floorplan``,            passed; top: 17 of 17 chains, 2,612 scan flops,
   ``make top-check-floorplan``         26 of 26 spare groups
   ===================================  ===================================================

The flat hold figure fell from +0.061 ns (T48) to +0.046 ns, and flat
setup is the top's +0.010 ns. The two antenna shapes at 200.3 were not
traced.

5 Open
======

- ``rxbf_top:sdc:limits/shift`` in ``tb/pending``: the locked limit on
  the longest ``set_max_delay`` (7.14 ns) cannot hold the bound of
  ``scan_en`` into the ``pclk`` chain in mode shift, so the top is not
  signed off until the limit allows the shift period there. With the row
  the top's sign-off reads SIGNOFF OPEN (a second run on
  T50: 30 passed, ``record`` 18 of 18 against the figures of section 3,
  ``sdc`` open).
- The top's setup margin is +0.010 ns, on the read of ``u_law_sram3``,
  whose clock the ECO left on its leaf because the net ahead had 0.131 ns
  of slew at the leaf buffer, against the 0.12 ns that the move allows.
- The flow's own hold check of ``u_part3``'s inputs read -0.042 ns after the
  ECO (sign-off and flat timing passed).
- Release 2.0 is not made: its release run is still to be run with these
  figures recorded, after the limit item is settled.
- ``placement-repeat`` (DR-48), mutant survivors 91 and 106 and the bench
  weaknesses of the run table's section 2 stand.
