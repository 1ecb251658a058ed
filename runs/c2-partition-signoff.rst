.. ==========================================================================
.. c2-partition-signoff.rst : Partition sign-off runs C2 to C5
.. ==========================================================================

==============================================
Runs C2 to C5: Partition Sign-off Misses, PASS
==============================================

Run C1 left four failing checks at the partition: gatesim, slack,
electrical and record. Run C2 (flow of commit 68187a7, bench of 9d97eb8)
took the partition from synthesis to GDS again with the changes below and
ran ``signoff run signoff/rxbf_part.toml --record`` on it. Only slack
failed. Run C3 (commit d63977a) answered C2's two slack misses, and its
sign-off run was stopped at 70 s, after the slack check had failed again
on one SRAM data pin.

1 Gate-level simulation
=======================

Every run failed from seed 2 at the first edge of each clock, with a pixel
and an APB read of random values::

   [3570 ns] MISMATCH cycle 0 pixel: expected valid 0 beam 1 data -7286, seen valid 1 beam 0 data -19731
   [19925 ns] MISMATCH apb_prdata 0xed32266a, apb_pslverr 1 outside the cycle of apb_pready

From a random start, a register behind the reset synchronizer is cleared
only by the first clock edge in reset, since the synchronizer's output may
already be low and then makes no falling edge. The bench checked its outputs
at that very edge. It now starts checking at the second edge of each clock
in reset (6b06e20), and gatesim passed 16 of 16 items in C2, on the
synthesized and the final netlist.

2 Ports and antennas
====================

The electrical check of C1 found 292 ports meeting logic with no buffer.
The flow's port buffering skips nets that join two ports, which are the 144
sample feedthroughs, and it runs before the scan chains are stitched, so
``scan_out`` was driven by a chain flop. ``port_buffers.tcl`` now buffers
both ends of each feedthrough and puts an antenna diode on every input, and
``scan_stitch.tcl`` buffers each ``scan_out``. Electrical passed 19 of 19
items in C2, and antenna 1 of 1.

3 Slack
=======

C2 missed two items, by a few picoseconds each::

   fail output_setup/func/slow_1p08V_125C: -0.00519 ns (at least 0), smp_w_data[85] to smp_e_data[37]
   fail hold/func/fast_1p32V_m40C: -0.006251 ns (at least 0), samples[45]$_DFF_P_/Q to u_ch3/u_sram/u_macro/A_DIN[9]

The feedthrough's west buffer (buf_4) drove 284 fF across the partition with
a 0.46 ns slew, and the crossing took 0.84 ns against its 0.85 ns budget.
C3 uses a buf_8 there. The SRAM pin missed hold although SRAM clock pins
were now joined to the earliest leaf within reach: the SRAM's hold time is
0.26 ns at the fast corner, and its clock still came 0.06 ns after the
launching flop's. C3 raised the hold margin of the partition from 0.10 to
0.15 ns. Its sign-off run then read::

   fail hold/func/fast_1p32V_m40C: -0.033053 ns (at least 0), samples[46]$_DFF_P_/Q to u_ch3/u_sram/u_macro/A_DIN[10]

The flow reported the same endpoint short of hold after routing, and its
repair at global route ended with RSZ-0064 (unable to repair all hold checks
within margin), although the pin has 6.4 ns of setup slack. After routing,
48 SRAM inputs had less than 0.2 ns of hold slack by the flow's own
extraction. ``sram_hold.tcl`` now runs before global routing and puts a
delay cell at each SRAM input whose estimated hold slack is under 0.30 ns
and whose setup slack is over 1 ns, at the pin, so that only that pin is
delayed.

The figures of both runs are listed below. Setup and hold are sign-off's, at
the slow and the fast corner with extracted parasitics.

.. table:: Partition runs C1 to C3

   ====  =======  ==============  ==============  ============  ==========  =========
   Run   Commit   Setup (ns)      Hold (ns)       Electrical    Gatesim     Verdict
   ====  =======  ==============  ==============  ============  ==========  =========
   C1    2499b55  +0.212          -0.018          292 ports     0 of 16     FAIL, 4
   C2    68187a7  -0.005          -0.006          pass          16 of 16    FAIL, 1
   C3    d63977a  pass            -0.033          pass          not run     stopped
   ====  =======  ==============  ==============  ============  ==========  =========

C2 passed 27 checks, DRC and LVS among them, with 15,701 logic cells,
278,538 um2 of cell area, 895,574 um of wire and 35.7 mW. Its figures were
recorded in ``runs/signoff.csv`` and are replaced by the next whole run.
The C3 sign-off run was stopped when both levels were started again with
the SRAM hold cells.

4 Runs C4 and C5
================

Run C4 (commit 47ed84e) put 70 delay cells at SRAM inputs before global
routing, and its sign-off run gave SIGNOFF PASS on all 28 checks that
apply, with setup +0.068 ns and hold +0.090 ns. The top's gate-level
simulation then found the partition's ``foc_bits`` assertion evaluated
before reset (run T7), and the assertion now waits for reset. Run C5
(commit 288a5a6) rebuilt the partition with it and gave SIGNOFF PASS again,
recorded in ``runs/signoff.csv``::

   SIGNOFF PASS rxbf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. table:: Partition runs C4 and C5 at sign-off

   ====  ==========  =========  ============  ==========  ========
   Run   Setup (ns)  Hold (ns)  Cells (um2)   Wire (um)   Power
   ====  ==========  =========  ============  ==========  ========
   C4    +0.068      +0.090     284,839       900,141     36.2 mW
   C5    +0.121      +0.048     287,810       903,300     38.0 mW
   ====  ==========  =========  ============  ==========  ========

5 Not checked
==============

DRC in these runs did not check density, and the SRAMs are black boxes to
DRC and LVS. Mutant survivors 5, 27 and 95 are listed in the run table's
notes.
