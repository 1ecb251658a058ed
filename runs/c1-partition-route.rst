.. ==========================================================================
.. c1-partition-route.rst : Partition clock tree, routing and finishing
.. ==========================================================================

==============================================
Run C1: Partition Clock Tree, Routing and GDS
==============================================

The placed and repaired partition of run P2 (``3_6_place_repair_timing.odb``,
-0.037 ns at the slow corner with an ideal clock) was taken through the
clock tree, timing repair after the tree, global routing with antenna
repair, detailed routing, fill cells and metal fill to ``6_final.odb`` and
``6_final.gds``. The stages are ``make part-cts``, ``make part-route`` and
``make part-final``, on 8 threads, on commit 2499b55 with the new hooks
and settings not yet committed. The new settings changed
``flow/rxbf_part/config.mk``, so ``make part-cts`` first ran synthesis to
repair again. Every database up to ``3_6_place_repair_timing.odb`` came out
bit for bit as before (sha1 6b34928d for the repaired placement), and a
second ``make part-repair`` reported every stage as kept. ``make
part-views`` and ``make top-synth`` then ran again, because their stamps
follow the partition's, and gave the same views and the same top netlist.

1 Clock tree
============

The tree builder puts every macro clock pin on a tree of its own. The SRAM
clock pins must be sinks of the register tree, and no tree net may drive
more than 8 pins (specification, section 7). ``pre_cts.tcl`` therefore
takes the eight SRAM clock pins off ``clk`` before the tree is built, and
``post_cts.tcl`` joins each one to the nearest leaf net of the register
tree that has fewer than 8 sinks. The builder still made a separate
branch for the 8 clock gates, which it treats as macro sinks.

::

   [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1018 sinks.
   post_cts: u_ch0/u_sram/u_macro/A_CLK on clknet_leaf_222_clk_regs, 5 sinks, 90.2 um from its driver
   post_cts: u_ch2/u_sram/u_macro/A_CLK on clknet_leaf_171_clk_regs, 6 sinks, 138.9 um from its driver

The hook then reads the SDC again with the tree marked as built, so that
the port budgets count from the mean clock arrival, and repairs timing with
a hold margin of 0.10 ns. It inserted 177 hold buffers. None of the 357
clock nets of the final database drives more than 8 pins.

2 Routing and finishing
=======================

Global routing used the routing tracks of the floorplan and layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. Signals route on Metal2 to Metal5. It ended with no overflow, and
repair at global route left setup at -0.020 ns, so detailed routing went
ahead. Antenna repair after global route placed 45 diodes.

::

   [INFO GRT-0012] Found 46 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

The detailed router converged in five iterations (3,544, 986, 819, 6 and
0 violations). Its own antenna check then found one net, which one diode
and a second routing pass cleared. 39,917 fill cells (no decap) and the
platform's metal fill followed.

The figures by stage are listed below. Setup is at the slow corner and
hold at the fast corner, with 5% derates and the specified uncertainty,
read in a separate OpenROAD session from each stage's database: placement
parasitics after the tree, global-route parasitics after global routing,
and the flow's extracted SPEF after the final stage. The SRAMs are timed
on their Liberty models.

.. table:: Run C1 by stage

   ======================  ========  ========  =========  ========  =======  =======
   Stage                   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Runtime
   ======================  ========  ========  =========  ========  =======  =======
   3_6 placed, ideal       -0.037    -0.071    +0.011     0         not run  40 s
   4_1 tree and repair     -0.024    -0.029    +0.091     not run   not run  36 s
   5_1 global route        -0.020    -0.057    +0.047     0         not run  113 s
   5_2 detailed route      not read  not read  not read   not run   0        388 s
   5_3 fill cells          not read  not read  not read   not run   0        2 s
   6 final, extracted      +0.248    0         +0.007     not run   0        79 s
   sign-off                +0.212    0         -0.018     not run   0        15 min
   ======================  ========  ========  =========  ========  =======  =======

The final stage time adds metal fill (6 s), the report with extraction and
drop analysis (67 s) and the GDS merge (6 s). The final database holds
19,876 cells (fill aside) with 391 clock buffers, 1,770 repair buffers and
46 antenna diodes, and a utilization of 52.2%. The routed wire length is
890,576 um with 114,609 vias. The flow's own drop analysis read 0.55% on
``VDD`` and 0.51% on ``VSS``.

3 Sign-off
==========

``signoff run signoff/rxbf_part.toml --out build/signoff/cts-part -j 8``
was run once on the final database.

It failed on four checks and passed 25, with these lines:

::

   FAIL  electrical   18 of 19 items passed, 49 s
           fail port_buffers: 292 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], smp_e_data[0] and 287 more
   FAIL  slack        41 of 42 items passed, 49 s
           fail hold/func/fast_1p32V_m40C: -0.017709 ns (at least 0), samples[30]$_DFF_P_/Q to u_ch2/u_sram/u_macro/A_DIN[6]; 2 of 2940 endpoints miss, by 0.0288 ns in all
   FAIL  gatesim      0 of 16 items passed, 732 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxbf_part: run once with --record, and commit it
   SIGNOFF FAIL rxbf_part (not signed off): 25 passed; failed: gatesim, slack, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

Placement, antenna, grid, routing, DRC, LVS, IR drop (static, at the
partition's TopMetal1 pins), power, clocks, SDC, equivalence, crossings,
bench, mutants and coverage passed. Its figures were a setup slack of
0.212 ns, a hold slack of -0.018 ns, 36.1 mW and 890,580 um of wire. DRC
did not check density, and the SRAMs were black boxes to DRC and LVS.

The hold miss is at the fast corner, into the data pins of two SRAMs. The
flow read +0.05 ns or more there at global route, +0.01 ns from its own
extraction, and sign-off, with 0.88 times the capacitance, -0.018 ns. The
292 ports are the 144 sample feedthroughs, which are port-to-port wires,
and the four ``scan_out`` ports, which chain flops drive directly. Both
were already so in the placed database. Gate-level simulation failed in
every test, with one or two pixel mismatches from 3,570 ns on, on the
synthesized netlist as well as the final one, so it does not come from
these stages. The testbench had uncommitted changes in the checkout
during this run. The record check needs a sign-off run with ``--record`` and a commit of
``runs/signoff.csv``, which this run did not make.

4 Open items
============

- Hold into the SRAM data pins, -0.018 ns at sign-off. Hold repair at
  global route stopped short of the 0.10 ns margin (RSZ-0064). The SRAM
  clock pins were joined to leaf nets by distance alone, and ``u_ch2``'s
  ``A_CLK`` arrives 0.12 ns after the flop that drives ``A_DIN[6]``. The
  leaf net should be chosen by arrival as well as distance, or the SRAM
  data pins repaired with a larger margin.
- Port buffers on the 144 sample feedthroughs (``smp_w_data[191:48]`` to
  ``smp_e_data[143:0]``) and the four ``scan_out`` ports.
- Gate-level simulation, which fails on the synthesized netlist too.
- No antenna diode stands at the partition's inputs for the top's wires,
  which the partition's abstract does not show to the top.
- The implementation notes still describe the clock tree as not built.
