.. ==========================================================================
.. t29-budget-setup.rst : Run T29, the setup side of the partition inputs
.. ==========================================================================

==========================================================
Run T29: the Setup Side of the Partition Inputs
==========================================================

Run T29 is the top of commit 32e5e27 built with ``make -o part-views
top-final NUM_CORES=8`` in the clone of runs C14, T26 and T28, on C14's
partition and views (whose final databases equal those of C15 byte for
byte), from the floorplan on. It is not a clean-clone run. Its sign-off run,
``signoff run signoff/rxbf_top.toml --record`` in that clone, wrote the
top's rows of runs/signoff.csv, which the release run of 1.1 compares with;
the partition's rows stay those of run C15.

1 The change
============

In run T27 the port budget table, from flat timing with sign-off's SPEF
files, found scan in (mode func, setup) at 5.116 to 5.140 ns outside
against 5.075 ns at ``u_part1`` to ``u_part3``: the top's hold repair had put
a ``dlygate4sd3_1`` (0.31 ns fast, 0.87 ns slow) on each of those
``scan_in`` port paths, where flat timing needed none (flat hold slack of
the paths without one: +0.375 ns or more at the fast corner). The flow held
the hold side of each top-driven partition input to its budget
(``hold_budget.tcl``) but not its setup side, so the view's setup arc,
which carries only the partition's own path, left the top the partition's
share of the period, and hold repair spent it (design review DR-45).

Commit 32e5e27 sets, at the slow corner, the setup check of each
partition input that the top's own logic drives to what the budget leaves
inside the partition (period less setup uncertainty less the input's
outside budget), less the view's largest insertion delay derated late.
The budgets are read from the partition's constraints by
``scripts/port_budgets.tcl``, which the budget table now uses as well. Its
required time is then the partition's clock arrival plus the outside
budget, setup repair holds the top to it, and hold repair, which inserts no
delay that breaks setup, can no longer spend the partition's share. Ports
that the partition's mode func holds by case analysis (``scan_en``,
``test_mode``) keep the view's arc.

Before the run the check was tried on the final databases of T27 and T28
with sign-off's SPEF files (OpenROAD sessions with the flow's constraints
and views, not kept as scripts). On T27 it read -0.04 to -0.22 ns at the
seven ``scan_in`` pins that had a delay cell, and on T28, which had none,
every input passed; on T28's register-launched inputs it came within
0.02 ns of the budget table (focusing bits at ``u_part1``: +0.026 ns against
+0.014 ns), while inputs from the top's ports read about 0.2 ns worse than
flat, because the top's port delays count from the mean arrival of its own
registers only. The same session with the view's smallest insertion delay
read 0.21 to 0.24 ns worse than flat on register-launched inputs, so the
derated largest one was taken. The budget table's output with the shared
reader was the same file as before, on T27's netlists and SPEF files.

2 Slack by stage
================

.. table:: Top setup and hold by stage, flow's figures

   ==========================================  ==============================
   Stage                                       T29
   ==========================================  ==============================
   after the clock tree, before its repair     setup -1.00 ns (``u_part0/rst_n``),
                                               hold -0.37 ns
   after the clock tree and its repair         setup -0.16 ns, hold -0.03 ns
   global route, before its repair             setup -0.544 ns
                                               (``u_law_seq/foc_bits[18]``)
   global route, after its repair              setup +0.125 ns (margin 0.3 ns)
   ECO round 1, before (extracted)             setup -0.141 ns (TNS -1.15 ns),
                                               hold -0.009 ns
   ECO round 1, after (extracted)              setup -0.276 ns (TNS -3.33 ns),
                                               hold +0.045 ns
   ECO round 2, after (extracted)              setup +0.064 ns, hold +0.056 ns
   ==========================================  ==============================

The worst endpoint after the clock tree is a path that sign-off never
times: the flow leaves ``test_mode`` free, and its path through the reset
bypass of ``g_part_reset[0]`` missed the new budget check at
``u_part0/rst_n`` by 0.16 ns after the repair (``test_mode`` at the top's mean clock arrival,
through a ``buf_16`` with 1.46 ns of estimated wire). Sign-off holds
``test_mode`` at 0 in mode func and at 1 in mode shift, so the path has no
check there; the flow's repair added 6 buffers and resized 10 cells for it
and the paths beside it. At global route the path met. This is listed as a
weakness of the check in section 4.

ECO round 1 left setup worse than at its start on the register file's read
path (``u_apb_bridge/taken`` to ``u_reg_file/g_part[3].u_group/read_value[15]``,
-0.28 ns) and exited with status 3; round 2 repaired it (commit 051e117's
two rounds, DR-44).

No ``scan_in`` path of the top carries a delay cell in T29: each partition's
``scan_in`` pin is driven by one ``sg13g2_buf_1`` from its port, except
``u_part0/scan_in[1]``, which setup repair gave a ``buf_2`` and a ``buf_8``
(read from the final database by a short odb session, not kept).

3 Sign-off and port budgets
===========================

``signoff run signoff/rxbf_top.toml --record`` on T29's databases ended
in ``SIGNOFF FAIL rxbf_top``: 29 passed, and ``levels`` failed only because
the partition's report in that clone comes from C14's sign-off run, made
before ``rtl/rxbf_top.sv`` changed (commit c0ac105), which the check names
("changed since: rtl/rxbf_top.sv"); ``record`` wrote 16 figures. Every
other check passed, ``drc`` among them (3 of 3 items, 0 violations,
3,330 s). Its figures: setup +0.064 ns (slow corner) and hold +0.052 ns
(fast corner) in mode func, shift setup +1.373 ns, 317,997 um2 of standard
cells, 177.99 mW, static IR drop 0.104%, 16,016 timed and 3,592 excepted
endpoints (T27: 16,022 and 3,604; not traced endpoint by endpoint), port
skew 0.441 ns, clock-pin slew 44 ps (sign-off's figure). The partition was
not signed off again in this clone; its databases are C15's.

``make budget-table`` with the SPEF files of these sign-off runs (T29's top
and C14's partition) lists every port group of ``rxbf_part`` as met in all
four positions, in setup at the slow corner and in hold at the fast corner
(doc/port_budgets.rst at this run): scan in at 4.396 to 4.502 ns outside
against 5.075 ns (T27: 4.822 to 5.140 ns), focusing bits at 1.006 to
1.318 ns against 1.500 ns (T28: up to 1.486 ns), and the smallest hold
outside time 0.064 ns (sample out, group 0, at ``u_part0``).

4 Open
======

- The budget check counts from the view's largest insertion delay derated
  late, which is an estimate of the mean clock arrival at the partition's
  registers. It was measured against flat timing on two databases (T27 and
  T28) only, and inputs from the top's ports read about 0.2 ns stricter in
  the flow than in the table.
- The flow times ``test_mode``'s static paths against the new checks (a
  path of ``test_mode`` reaches ``rst_n`` of each partition through the
  reset bypass), which cost a few repair buffers after the clock tree in
  T29.
- The setup side of the partition outputs is still not held by the flow;
  the budget table is its only check (every output group met in T27, T28
  and T29).
- The own checks (scan shift, reset, latency, flat timing, bus plan,
  measures) were not run on T29; the release run makes them.
- The counts of timed and excepted endpoints moved again (16,016 and 3,592
  against T27's 16,022 and 3,604) and were not traced endpoint by endpoint.
