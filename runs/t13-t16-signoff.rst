.. ==========================================================================
.. t13-t16-signoff.rst : Sign-off from clean checkouts, runs C7 to T16
.. ==========================================================================

=============================================
Runs C7 to T16: Sign-off from Clean Checkouts
=============================================

Runs C7 and T13 are one ``make signoff`` from a clean clone of commit
51f0e03 with an empty build folder, on 8 threads: both levels to GDS, the
ECO stage, ``signoff run`` at each level (the partition's to its end first)
and the own checks. Runs T14 and T15 are top runs in the working build that
followed from it. Runs C8 and T16 are a second ``make signoff`` from a clean
clone, of commit 67bf441.

1 Runs C7 and T13
=================

The partition (C7) came out as run C6, figure for figure, and signed off::

   SIGNOFF PASS rxbf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check does not apply in a clone outside the project's folder. The
top (T13) passed DRC, LVS, IR, electrical, clocks, equiv, rtl, gatesim,
crossings, levels and the rest, and failed on one path::

   eco: before extracted slew   7  capacitance   5  fanout   0  setup -0.445 ns (TNS -12.15, 54 ends)  hold fast -0.038 ns
   eco: after  extracted slew   0  capacitance   0  fanout   0  setup -0.153 ns (TNS -0.65, 9 ends)  hold fast 0.026 ns
   FAIL  slack        setup/func/slow_1p08V_125C: -0.1526 ns (at least 0), u_part3/cnt_e[2] to u_coherence/partial_sum[7]$_DFF_P_/D; 9 of 6639 endpoints miss, by 0.6547 ns in all
   FAIL  record       setup_slack_ns: -0.1526, recorded as 0.013835 (within 0.143)
   SIGNOFF FAIL rxbf_top (not signed off): 28 passed; failed: slack, record

The partition's timing views now carry the slow corner's 1.12 times
capacitance, so the top saw ``u_part3``'s count 0.07 ns later than in run
T12, and the ECO closed only part of the miss. The repair at global route
had read this path at -0.025 ns, 0.42 ns better than the routed extraction.
The partition's own checks, ``make top-scan-shift`` (17 chains), the
four-state reset simulation and the latency count (receive 17, transmit 6
cycles) passed on T13's final netlists.

2 Runs T14 and T15
==================

Run T14 repaired setup to a margin of 0.3 ns at global route and put a
diode beside each law SRAM input (the stricter antenna deck had found 24
gate shapes over its limit at those pins on T12's GDS, up to a ratio of
261). The path into the coherence weighting then came out of routing at
-0.282 ns and left the ECO at +0.00 ns, but a new path appeared::

   eco: before extracted slew   0  capacitance   5  fanout   0  setup -0.282 ns (TNS -1.41, 12 ends)  hold fast -0.037 ns
   eco: after  extracted slew   0  capacitance   0  fanout   0  setup -0.099 ns (TNS -0.10, 2 ends)  hold fast 0.035 ns
   -0.10 scan_in[7] (input port clocked by clk) to u_part1

Since each chain now enters its partition straight from the ``scan_in``
port, the port's 50% input budget left no time for the 2 mm from the
eastern pin gap to ``u_part1``. Run T15 puts each partition's scan ports
in the gap nearest its scan pins::

   eco: before extracted slew   2  capacitance   4  fanout   0  setup -0.084 ns (TNS -0.19, 6 ends)  hold fast -0.029 ns
   eco: after  extracted slew   0  capacitance   0  fanout   0  setup 0.019 ns (TNS 0.00, 0 ends)  hold fast 0.024 ns

.. table:: Top, runs T12 to T15 (ECO figures on the scaled extraction)

   ==============================  ==========  ==========  ==========  ==========
   Figure                          T12         T13         T14         T15
   ==============================  ==========  ==========  ==========  ==========
   setup before the ECO            -0.401 ns   -0.445 ns   -0.282 ns   -0.084 ns
   setup after the ECO             +0.014 ns   -0.153 ns   -0.099 ns   +0.019 ns
   hold after the ECO              +0.033 ns   +0.026 ns   +0.035 ns   +0.024 ns
   cells new in the ECO            192         37          12          71
   ==============================  ==========  ==========  ==========  ==========

The sign-off run of T15, with the partition's run C6, read::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rxbf_top: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.019 ns, hold +0.030 ns, 174.3 mW, static IR drop 0.188% on
VDD and 0.092% on VSS, and a worst clock-pin slew of 50 ps. Flat timing of
T15's final netlists with sign-off's SPEFs still read setup -0.018 ns (the
count path into the coherence weighting) and hold -0.002 ns (``law_data``
inputs), which the ECO's margins of 0.06 ns (commit e55da8c) answer.

The stricter antenna deck on T15's GDS found 26 gate shapes over the limit
against 40 on T12's, 12 of them over the ratio of 220 that may stand, the
worst at 261 near the top edge of ``u_law_sram0``::

   antenna_strict: worst ratio 260.8 against 200 (Ant.b_Metal3) at (216.31, 88.73) um
   antenna_strict: 26 gate shapes over a limit, 12 fail, 14 may stand: FAIL

The diodes beside the law SRAM inputs therefore cured only part of these,
and the cause of the rest is not yet found. The diode step also puts
diodes on the SRAMs' tied BIST inputs, where they serve nothing.

3 Runs C8 and T16
=================

Runs C8 and T16 are ``make signoff`` from a clean clone of commit e55da8c,
which adds the ECO margins of 0.06 ns and the bench runs ``test=testmode``
and ``test=abandon`` (commit be767be) to the flow of run T15. The ECO could
not reach its setup margin::

   eco: before extracted slew   2  capacitance   4  fanout   0  setup -0.084 ns (TNS -0.19, 6 ends)  hold fast -0.029 ns
   eco: after  extracted slew   0  capacitance   0  fanout   0  setup 0.019 ns (TNS 0.00, 0 ends)  hold fast 0.053 ns

The sign-off runs read::

   FAIL  gatesim      synth/test=abandon,seed=10: fails from seed2: BENCH FAIL 3 mismatches in test abandon, after: [1424685 ns] MISMATCH abandoned write 0x100: read 0x0e00872b, neither 0x00000000 nor 0x58622ea4
   SIGNOFF FAIL rxbf_part (not signed off): 28 passed; failed: gatesim
   FAIL  levels       rxbf_part: build/signoff/rxbf_part/report.json says FAIL
   SIGNOFF FAIL rxbf_top (not signed off): 29 passed; failed: levels

The top passed slack (+0.019 ns setup, +0.053 ns hold), electrical, clocks,
DRC, LVS, IR (VDD 0.188%, VSS 0.092%), gatesim and record. The partition's
gate-level simulation of the new run ``test=abandon`` fails from a random
start state on the synthesized and the final netlist alike, while the same
run passes on RTL and in the top's gate-level simulation. An abandoned
write there leaves a value that is neither the register's old value nor the
written one. Its cause was not found in this session, and the run stays in
as a listed miss. A cause that fits, by reasoning only and not checked in
simulation: the read registers of the bridge have no reset, so a read that
completes without being performed returns their start value, which is 0 in
the RTL run (and so equal to the old value) and random from seed2. Such a
read can follow a ``presetn`` of the minimum 2 ``pclk`` periods during an
access, if the ``clk`` side still holds the acknowledge of the abandoned
request when the next request rises, since ``presetn`` clears the
synchronized acknowledge that keeps a new request back.

The own checks on T16's final netlists: scan shift through 4 and 17
chains, the four-state reset simulation and the latency count (receive 17,
transmit 6 cycles) passed, and so did the bus plan and both measurements.
Flat timing read::

   flat_timing func slow setup: worst -0.018 ns, crossing -0.018 ns, parasitics extracted: FAIL
   flat_timing func fast hold: worst 0.045 ns, crossing 0.119 ns, parasitics extracted: PASS
   flat_timing shift slow setup: worst 1.088 ns, crossing 1.088 ns, parasitics extracted: PASS

The margins closed the hold gap but not the setup gap, since the ECO's
repair stopped at +0.019 ns on the count path. The stricter antenna deck
on T16's GDS gave the same 12 gate shapes over 220 as on T15, the worst at
260.8. ``make views`` built all 22 hand-off files from these runs.
