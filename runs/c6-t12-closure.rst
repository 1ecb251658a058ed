.. ==========================================================================
.. c6-t12-closure.rst : Runs C6, T11 and T12 toward sign-off of both levels
.. ==========================================================================

===============================================
Runs C6, T11 and T12: Outline, Stations, Trees
===============================================

Each run went to GDS with ``make part-views`` or ``make top-final`` on 8
threads, followed by a whole ``signoff run``. Run C6 is the partition at
its new outline. Runs T11 and T12 are the top on it, with the register file
change of commit 07aa013 (specification, section 10).

1 Run C6: partition outline
===========================

The locked limits now fix the partition's die between 1,000,000 and
1,026,000 um2. Run C5 had 53.8% of its 1,000 x 980 um core in cells and
SRAMs. The partition grew in height to 1,013.04 um (doc/implementation.rst,
section 1.1), and nothing else changed. The first whole run failed only its
``record`` check, on the outline figures, which ``scripts/record_figures.py``
then wrote into ``runs/signoff.csv``. The second whole run read::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  goals        2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1629 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS rxbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Partition, runs C5 and C6

   =====================================  ===========  ===========
   Figure                                 C5           C6
   =====================================  ===========  ===========
   die                                    1000 x 980   1000 x 1013.04
   utilization, cells and SRAMs           53.8%        52.0%
   setup, slow corner                     +0.121 ns    +0.209 ns
   hold, fast corner                      +0.048 ns    +0.084 ns
   power                                  38.0 mW      37.8 mW
   static IR drop                         not read     0.073%
   worst clock-pin slew, slow corner      not read     72.9 ps
   =====================================  ===========  ===========

``make part-scan-shift`` passed 4 chains of 350 and 351 flops, and ``make
part-measure`` 36 figures.

2 Run T11: register stations, scan order, clock sinks
=====================================================

Run T11 took the register file change (each group copies the held APB
access beside its slots), the scan order that keeps every partition input
as the RTL connects it, the layer capacitance fitted to sign-off's
extraction (runs/rc-correlation.rst), fences for the register groups, and
two tree steps: registers on branch nets move to a leaf, and sinks over
400 um from their driver get a buffer beside them. The sign-off run read::

   FAIL  crossings    unlisted/func: 230 crossings with no [[crossing]] entry: u_apb_bridge.reg_addr[9] (pclk) to u_reg_file.u_coherence_group.addr[9] (clk), ...
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  slack        setup -0.047154 ns, u_part3/cnt_e[2] to u_coherence/partial_carry[26]; hold -0.082227 ns, u_part0/scan_out[0] to tx_west[9]/SCD
   OPEN  clocks       port_skew/func/slow_1p08V_125C/clk: 0.61533 ns (at most 0.5), tx_west[96]$_DFF_P_/CLK at 3.535, mean 2.92
   OPEN  electrical   5 slew and 11 capacitance misses at the slow corner, worst u_law_seq/_1360_/A1 2.868 ns, u_law_seq/foc_bits[14] Q 406.3 fF, u_law_sram3 A_DOUT[60] 96.96 fF

The register file's setup miss of 1.00 ns was gone, and so were the two
equivalence items on the partitions' ``scan_in`` pins and the clock-slew
miss (worst clock pin 82 ps at the slow corner). The crossing entry named
the held registers by their RTL names, while synthesis names them after the
bridge outputs that they drive. Three causes remained:

- The tree builder reached the west column through branch buffers 3 mm to
  the east, so its registers were clocked 0.5 ns after the rest.
- ``foc_bits[14]`` stood by the law sequencer's logic, 1.3 mm from the
  partition pin that it drives, and each law word register up to 424 um
  from the SRAM pin that feeds it.
- Routing cost hold at the partitions' ``scan_out`` (0.12 ns on the flow's
  own extraction), which the repair before routing could not see.

3 Run T12: west trunk, fences, ECO
==================================

Run T12 gave the west column a clock trunk of its own from the register
root, fenced the focusing-bit registers with their partition's group and
each law word register above its SRAM, and added the ECO stage on the
routed database (``flow/scripts/eco.tcl``). The tree step and the ECO
printed::

   post_cts: west column trunk of 8 stages over 2388 um, 40 leaves in 5 groups, 13 feed buffers removed
   post_cts: west column at 2.933 ns, other registers at 2.960 ns, 0 buf_16 stages
   eco: before extracted slew   3  capacitance   6  fanout   0  setup -0.401 ns (TNS -8.74, 50 ends)  hold fast -0.010 ns
   eco: after  extracted slew   0  capacitance   0  fanout   0  setup 0.014 ns (TNS 0.00, 0 ends)  hold fast 0.033 ns
   eco: 335 s

The sign-off run passed slack, clocks, crossings, equiv, rtl, DRC, LVS, IR,
gatesim and levels, and failed only on three items that were out of date
or one femtofarad over::

   FAIL  slack        pending/*: nothing fails under the pending row rxbf_top:slack: remove the row
   FAIL  clocks       pending/*: nothing fails under the pending row rxbf_top:clocks: remove the row
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst u_law_sram0/u_macro/A_DOUT[28] 64.67 fF (at most 64)
   FAIL  record       setup_slack_ns: 0.013835, recorded as -1.0017 (within 0.143), ...
   SIGNOFF FAIL rxbf_top (not signed off): 27 passed; failed: slack, clocks, record; open: electrical

The ECO had repaired only nets over their limits, and its own new wires
pushed the SRAM output over. Flat timing of both final netlists with
sign-off's SPEFs read::

   flat_timing func slow setup: worst -0.060 ns, crossing -0.060 ns, parasitics extracted: FAIL
   flat_timing func fast hold: worst -0.005 ns, crossing 0.142 ns, parasitics extracted: FAIL
   flat_timing shift slow setup: worst 0.853 ns, crossing 0.853 ns, parasitics extracted: PASS

The setup miss is the path that the ECO had closed from ``u_part3``'s count
into the coherence weighting, which the partition's timing view put
0.07 ns early: the views were written from the flow's nominal extraction,
while sign-off and flat timing scale it by 1.12 at the slow corner. The hold
miss is at ``adc_data`` inputs, whose budget counts from the mean arrival at
all registers, which in flat timing includes the partitions' registers,
clocked about 0.18 ns before the west column at the fast corner.

The fixes that followed (commit 13528e5) write each view from the
extraction scaled as sign-off scales it, aim the west column at the mean
arrival at the partitions' registers (tapping the root's delay chain
earlier when the column is late), and let the ECO buffer SRAM outputs within
its 10% margin. The ECO so changed, run again on T12's routed database, gave
0 slew and 0 capacitance misses, setup +0.013 ns and hold +0.033 ns, and the
trunk step on T12's tree put the column at 2.829 ns against 2.802 ns.

.. table:: Top, runs T9 to T12 (sign-off, slow corner setup, fast corner hold)

   ==========================  ==========  ==========  ==========
   Figure                      T9          T11         T12
   ==========================  ==========  ==========  ==========
   setup                       -1.002 ns   -0.047 ns   +0.014 ns
   hold                        +0.025 ns   -0.082 ns   +0.042 ns
   slew / capacitance misses   31 / 19     5 / 11      0 / 1
   worst clock slew, typical   241 ps      58 ps       53 ps
   port register skew          passed      0.615 ns    passed
   equiv, rtl on scan_in       fail        pass        pass
   flat setup / hold           -0.435 /    not run     -0.060 /
                               +0.010 ns               -0.005 ns
   ==========================  ==========  ==========  ==========

The own checks on T12's final netlists passed: ``make top-scan-shift``
traced and shifted 17 chains (each clk chain a partition chain of 350 or
351 flops and then about 153 top flops), ``make reset-xcheck`` 8 outputs in
3 phases, ``make latency-count`` receive 17 and transmit 6 cycles, and ``make
top-measure`` 60 figures (outline 4,450 x 1,434 um, 3.10:1, channels 39.68
to 39.84 um). The scan trace, run on T9's netlist, fails as it must::

   FAIL chain 0: top flops ahead of the partition segment

``make budget-table`` on T12 with sign-off's SPEFs found 6 of 19 port
groups over a budget in some position. They are listed in
``signoff/pending`` under ``part-budgets``.
