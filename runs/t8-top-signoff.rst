.. ==========================================================================
.. t8-top-signoff.rst : Top runs T8 and T9 and their sign-off runs
.. ==========================================================================

==========================================
Runs T8 and T9: Top Clock Estimate, Repair
==========================================

Both runs used the partition of run C5 and went from synthesis to GDS with
``make top-final`` on 8 threads, followed by ``signoff run
signoff/rxbf_top.toml --record``. The own checks ran on the final netlists
of each run.

1 Run T8
========

Run T8 (commit 7000485) estimated the top's clock wires as Metal4 before
and after the tree and routed clock nets on Metal4 to TopMetal1. The tree
then put the partitions' clock pins 1.2 to 1.4 ns ahead of the top's
registers, about the views' insertion delay, and the east column came out
after ``u_part3``'s registers, so no stage was added there::

   post_cts: 12 buffers split clock nets over 8 sinks
   post_cts: east column at 3.173 ns, u_part3 registers at 2.898 ns, 0 buf_16 stages

The setup miss from ``u_part3`` into the coherence weighting was gone, and
so were the port-register skew and fanout misses of run T7, and gate-level
simulation passed 16 of 16 items. Setup was still -1.40 ns, now on a
register-file path whose gates drove up to 202 fF with 2 ns slews, because
the run had no repair at global route (run T7's setting), and hold missed by
0.040 ns at a law SRAM's data pin.

2 Run T9
========

Run T9 (commit 16bdb46) repaired at global route again, with a hold margin
of 0 so that it no longer put delay cells into setup paths, and put delay
cells at the law SRAMs' inputs short of hold (129 cells). Hold then passed
in every mode and corner, and flat timing of both final netlists with
their SPEF read::

   flat_timing func slow setup: worst -0.435 ns, crossing 0.125 ns, parasitics extracted: FAIL
   flat_timing func fast hold: worst 0.010 ns, crossing 0.164 ns, parasitics extracted: PASS
   flat_timing shift slow setup: worst 1.990 ns, crossing 1.990 ns, parasitics extracted: PASS
   flat_timing shift fast hold: worst 0.010 ns, crossing 0.164 ns, parasitics extracted: PASS

Every path that crosses a partition boundary met setup in flat timing. The
sign-off run read::

   FAIL  slack      setup/func/slow_1p08V_125C: -1.0017 ns, u_apb_bridge/reg_addr[8]$_DFFE_PP_/Q to u_reg_file/group_value[127]$_DFFE_PP_/D; 42 of 6265 endpoints miss, by 21.77 ns in all
   FAIL  electrical 31 slew and 19 capacitance misses at the slow corner, worst u_law_seq/_1360_/A1 3.238 ns (at most 2.507), u_reg_file/group_value[143]$_DFFE_PP_/Q 409.3 fF (at most 300); port_buffers: scan_in[16]
   FAIL  clocks     slew/func/typ_1p20V_25C: 241.26 ps (at most 150), tx_out[66]$_DFF_P_/CLK
   FAIL  equiv      macros: 16 of 2992 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...
   FAIL  rtl        macros: 16 of 2992 macro inputs differ from the RTL: u_part3/scan_in[0], ...
   PASS  drc        3 of 3 items passed, 1529 s
   PASS  levels     1 of 1 items passed
   SIGNOFF FAIL rxbf_top (not signed off): 25 passed; failed: equiv, rtl, clocks, electrical; open: slack

Hold passed at +0.025 ns. The slack check read OPEN only because a trial
row stood in ``signoff/pending`` during this run; it is a miss. Gate-level
simulation, LVS, DRC, IR drop, grid, antenna, crossings and levels passed,
and the figures were recorded in ``runs/signoff.csv`` (174.4 mW for the top
with its four partitions, 290,160 um2 of cells at the top).

The setup miss stays on the register file's write path from
``u_apb_bridge/reg_addr`` to the group registers, whose decoded nets run
across the strip to the configuration registers below each partition. Sign-off
takes 1.12 times the extracted capacitance at the slow corner, so nets that
the flow repaired to the limits missed slew and capacitance there.

3 Own checks on run T9
======================

The project's own checks passed on the final netlists and databases of run
T9 and the partition of run C5.

.. table:: Own checks on runs T9 and C5

   ==========================  ===================================================
   Check                       Result
   ==========================  ===================================================
   ``make top-scan-shift``     17 chains shift, 84 to 493 flops, 165 s
   ``make part-scan-shift``    4 chains shift, 350 and 351 flops
   ``make reset-xcheck``       8 outputs known after each reset, RTL and netlists
   ``make latency-count``      receive 17 cycles (beam 1), transmit 6 cycles
   ``make top-measure``        60 figures, channels 39.68 to 39.84 um, 3.18:1
   ``make part-measure``       53.8% utilization with the SRAMs
   ``make flat-timing``        setup -0.435 ns (func, slow); hold +0.010 ns
   ``make bus-plan``           ``doc/bus_plan.rst``
   ==========================  ===================================================

4 Run T10, not adopted
======================

A further run aimed repair at 80% of the slew and capacitance limits
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20) and buffered ``scan_in[16]``
after the tree. Its own final report showed 2 slew, 3 capacitance and 3
fanout misses against 10, 9 and 8 for run T9, but a worst setup slack of
-0.96 ns against -0.43 ns and 5 hold misses against none. It was not taken
through sign-off, and its settings were not kept; the remaining misses are
listed in ``signoff/pending``.
