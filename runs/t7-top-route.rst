.. ==========================================================================
.. t7-top-route.rst : First routed top and its sign-off run
.. ==========================================================================

==========================================
Run T7: First Routed Top and Its Sign-off
==========================================

The top of commit 0dfa650 went through the clock tree (buffers every
300 um), routing without repair at global route, fill and GDS with ``make
top-final`` on 8 threads, with the views of the partition of run C4. Global
routing ended with no overflow (18.0% usage, 0.34% on TopMetal1), the router
with no violation and the antenna check with none. The flow's drop analysis
read 0.04% on both rails, once the law SRAMs were on the grid (4 um Metal5
straps). ``signoff run signoff/rxbf_top.toml --record`` then ran whole.

1 Results
=========

Lock, design, size, placement, antenna, grid, parasitics, corners,
constrained, SDC, exceptions, macros, routing, bench, coverage, power, LVS,
IR drop and mutants passed. These failed::

   fail setup/func/slow_1p08V_125C: -1.0517 ns (at least 0), u_part3/cnt_e[0] to u_coherence/partial_sum[20]$_DFF_P_/D; 208 of 6265 endpoints miss, by 59.95 ns in all
   fail hold/func/fast_1p32V_m40C: -0.11606 ns (at least 0), u_apb_bridge/reg_wdata[1]$_DFFE_PP_/Q to u_reg_file/g_slot[9].pending_value[1]$_DFF_PN0_/D; 12 of 6258 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.22663 ns (at least 0), u_law_seq/g_word[1].bank1_word[30]$_DFF_P_/Q to u_reg_file/g_slot[11].active_value[19]$_DFF_PN0_/SCD
   fail output_hold/func/fast_1p32V_m40C: -0.013845 ns (at least 0), u_law_load/law_ready$_DFF_PN0_/Q to law_ready
   fail slew/func/slow_1p08V_125C: 69 pins over; worst u_reg_file/_1746_/A2 2.896 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 35 pins over; worst u_reg_file/fanout4099/X 436.5 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 12 pins over; worst u_coherence/wire3893/X 50 (at most 8), clkbuf_0_pclk/X 16 (at most 8)
   fail port_skew/func/slow_1p08V_125C/clk: 0.57554 ns (at most 0.5), u_core_reset/stage2$_DFF_PN0_/CLK at 2.046, mean 2.622
   fail slew/func/typ_1p20V_25C: 241.7 ps (at most 150), tx_out[66]$_DFF_P_/CLK
   fail macros: 16 of 2992 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...
   fail synth/test=workload,seed=1: fails from seed1, seed3: %Error: rxbf_part.sv:272: Assertion failed in rxbf_tb.dut.u_u_part0: rxbf_part: foc_bits changed next to a sampling edge

Structure (``apb_paddr[1:0]`` unread) and crossings (no ``[[crossing]]``
entries at the top) failed for want of configuration. Both passed once the
entries were written (``--only structure,crossings``).

Flat timing of both final netlists with their SPEF (``make flat-timing``)
read -0.876 ns for setup at the slow corner and -0.100 ns for hold at the
fast corner in ``func``, and +1.956 ns for setup in ``shift``.

2 Diagnosis
===========

Setup. The clock reached the coherence registers in the east column at
2.22 ns and the registers of ``u_part3`` that feed them at 2.95 ns. After
placement the tree's arrivals had read 1.1 ns later than after routing,
because the platform estimates clock wires at 2.5 ohm/um, while the top's
clock nets run for millimetres on upper layers. The tree was therefore
balanced against the wrong figures. Scratch trees with the estimate of
Metal4 put the partition pins 1.2 to 1.3 ns ahead of the east column, about
the partitions' insertion delay, against 0.6 ns before.

Electrical. With repair at global route switched off (run T6), nothing
repaired slew, capacitance and fanout after the tree's timing repair. The
``pclk`` root buffer was left with 16 sinks by the tree builder.

Gate-level simulation. The partition's own assertion on ``foc_bits``
evaluated the step state at the first clock edge from a random start,
before reset had acted. At the top the partitions are simulated as RTL,
so only this run saw it.

Equivalence. Scan stitching drives each partition's ``scan_in`` from the
last flop of a top segment, where the synthesized netlist drives it from
the ``scan_in`` port. ``[[inserted]]`` takes ports only, so the partitions'
pins cannot be listed there.

3 Fixes for the next run
========================

- Clock wires estimated as Metal4 before and after the tree
  (``top_pre_cts.tcl``, ``top_post_cts.tcl``), and clock nets routed on
  Metal4 to TopMetal1 (``block_diodes.tcl``).
- Tree nets over 8 sinks split by ``top_post_cts.tcl``; slew, capacitance
  and fanout repaired before global routing (``block_diodes.tcl``).
- The assertion waits for reset (``rtl/rxbf_part.sv``), which needed the
  partition to be rebuilt and signed off again.
- ``[[allow]]`` for the ignored address bits and ``[[crossing]]`` entries
  for the APB bridge and both reset synchronizers.
