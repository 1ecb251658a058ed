.. ==========================================================================
.. c9-t18-signoff.rst : Runs C9 to T18, the last misses and sign-off
.. ==========================================================================

=================================================
Runs C9 to T18: Last Misses and Sign-off
=================================================

Runs C9 and T17 are ``make top-final`` and ``make signoff`` in the working
build at commit 53888ad, on 8 threads, on a machine with an empty cache.
Runs C10 and T18 are ``make signoff`` from a clean clone with an empty build
folder, on 8 threads (section 4).

1 Gate-level miss of run ``test=abandon``
=========================================

Run C8 failed its gate-level simulation of ``test=abandon`` from the random
start state ``seed2``. The same miss was then reproduced on RTL, with
Verilator's 2-state random start (``+verilator+rand+reset+2``) and 40 start
seeds: 11 of them failed, each with three abandoned writes read back as
neither the old nor the written value::

   [1424685 ns] MISMATCH abandoned write 0x100: read 0x0e00872b, neither 0x00000000 nor 0x58622ea4
   BENCH FAIL 3 mismatches in test abandon

The testbench drove ``rst_n`` and ``presetn`` low from time zero. A reset
synchronizer output (``rtl/reset_sync.sv``) that starts at 0 then never
sees a falling edge, so the asynchronous reset of the slot registers in
``rtl/reg_group.sv`` never acts in a 2-state simulation. Those registers
are clocked only through clock gates that a slot write or a commit opens,
so they keep their start values, and ``test=abandon`` is the only run that
reads a slot before writing it. The read of the suspected cause in the
record of runs C8 and T16 (section 3), the bridge's read registers, is not
the cause. In silicon, and in a 4-state simulation, the reset is level
sensitive and clears these registers, so the RTL is unchanged.

The testbench now holds both resets high for two rising edges of each
clock before it asserts them, keeps the design's assertions off until then
and holds the model in reset until the first reset. Afterwards all 40 start
seeds of ``test=abandon`` passed, as did 300 random-start runs of the
sign-off test list (10 runs, 30 seeds). ``signoff run --only gatesim`` on
run C9's netlists read ``PASS gatesim 20 of 20 items passed``.

.. table:: ``test=abandon``, RTL, 40 random start seeds

   ==============================  ==========  ==========
   Testbench                       before      after
   ==============================  ==========  ==========
   start seeds that pass           29 of 40    40 of 40
   sign-off runs, 30 seeds each    291 of 300  300 of 300
   ==============================  ==========  ==========

2 Run T17: skew, diodes and the ECO
===================================

Flat timing of run T16 failed setup by 0.018 ns from ``u_part3/cnt_e[2]``
into ``u_coherence/partial_sum[11]``, while the pixel adder after the
product registers kept 2.3 ns. The ECO could not close it, since
``repair_timing`` found only two resizes on a path of fanout buffers. The
top's post-CTS step now puts one more ``buf_16`` stage ahead of the product
registers' clock pins (about 0.11 ns of useful skew)::

   post_cts: 54 product register clock pins behind 24 skew buffers

The stricter antenna deck on T16's GDS had found law SRAM input pins joined
to their diodes only on Metal4 or Metal5, since a diode placed at the pin
edge fell in the cut rows around the SRAM and was legalized up to 230 um
away, past the law word fence. Each diode, or the tie cell of a tied pin,
now joins the law word fence above its SRAM, after the hold delay cells::

   block_diodes: 300 diodes and 824 tie cells at law SRAM inputs

Global routing had no overflow. The ECO read::

   eco: before extracted slew   1  capacitance   5  fanout   0  setup -0.193 ns (TNS -1.98, 23 ends)  hold fast -0.062 ns  hold slow 0.105 ns (4 ends)
   eco: after  extracted slew   0  capacitance   0  fanout   0  setup 0.054 ns (TNS 0.00, 0 ends)  hold fast 0.056 ns  hold slow 0.183 ns (0 ends)

The top's sign-off then failed two checks::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_reg_file/_194_/Y 300.2 fF (at most 300)
   FAIL  record       17 of 18 items passed
         fail wire_length_um: 1.7711e+06, recorded as 1.8882e+06 (within 3.78e+04)

The ECO's ``report_check_types`` compares the smaller of a net's rise and
fall loads with the limit, and read this net at 300.0 fF. The ECO now
compares every standard-cell output at its larger load as well, with the
limits of the slow Liberty (commit b4f6d6e). On T17's final database this
finds exactly ``u_reg_file/_194_/Y``. The wire length fell by 6% with the
diodes and tie cells beside the law SRAMs, and the figures of C9 and T17
were recorded (commit 9c7aee9).

Every other top check passed, with setup +0.054 ns and hold +0.059 ns at
sign-off. Partition run C9 came out as run C8, figure for figure. The own
checks on T17's final netlists and sign-off's SPEFs read::

   flat_timing func slow setup: worst 0.014 ns, crossing 0.014 ns, parasitics extracted: PASS
   flat_timing func fast hold: worst 0.014 ns, crossing 0.091 ns, parasitics extracted: PASS
   flat_timing shift slow setup: worst 1.120 ns, crossing 1.120 ns, parasitics extracted: PASS
   flat_timing shift fast hold: worst 0.014 ns, crossing 0.091 ns, parasitics extracted: PASS

.. table:: Top, runs T16 and T17 (sign-off's figures)

   ==============================  ==========  ==========
   Figure                          T16         T17
   ==============================  ==========  ==========
   setup, top sign-off             +0.019 ns   +0.054 ns
   hold, top sign-off              +0.053 ns   +0.059 ns
   flat setup, func slow           -0.018 ns   +0.014 ns
   flat hold, func fast            +0.045 ns   +0.014 ns
   wire length                     1,888 mm    1,771 mm
   power                           174.4 mW    175.1 mW
   ==============================  ==========  ==========

3 Antennas across the partition edge
====================================

``make antenna-strict`` on T17's GDS, the kit's antenna deck made stricter
so that a diode counts only from the layer that joins it, read::

   antenna_strict: worst ratio 260.8 against 200 (Ant.b_Metal3) at (216.31, 88.73) um
   antenna_strict: 12 gate shapes over a limit, 2 fail, 10 may stand: FAIL

against 26 shapes, 12 of them over the ratio of 220 that may stand, on T16.
Every shape at the law SRAMs is gone. The same script on the partition's own
GDS (run C9) gives the worst three again, at the same coordinates, so they
lie inside ``rxbf_part``::

   antenna_strict: 6 gate shapes over a limit, 2 fail, 4 may stand: FAIL

Those coordinates fall inside the two-port SRAMs of ``u_ch0`` and ``u_ch2``,
beside their ``A_ADDR[5]`` and ``A_ADDR[2]`` pins. The SRAM abstract carries
no antenna gate area, so the partition's router repairs no antenna at these
pins and no diode sits on their nets. The fix is the law SRAMs' own: a diode
on each SRAM input in the partition flow, in a row the legalizer keeps. It
changes the partition and was not made in these runs. The other shapes, at
ratios 210 to 219, lie at top-level coordinates over ``u_part2`` and
``u_part3``. On T16's report they were traced to the partitions' ``coarse``
inputs, whose port diode found no site at the port; that trace was not
repeated on T17. All of them stay listed in ``signoff/pending`` under
``antenna-strict``. Run T18's GDS gives the same 12 shapes, figure for
figure.

4 Runs C10 and T18
==================

Runs C10 and T18 are ``make signoff NUM_CORES=8`` in a clean clone with an
empty build folder, made at commit b4f6d6e. While the top was routing, the
clone was fast-forwarded to 9c7aee9, which records T17's figures in
``runs/signoff.csv``. The first invocation's ECO then left the capacitance
miss of section 2 (``eco: after ... capacitance 1``), so it was stopped as
the partition's sign-off began, and the clone was fast-forwarded to
4b187c5, the ECO's 1% repair. Each stage is kept only while the content of
its inputs is unchanged, so the second invocation ran the top's ECO and
final stages again and kept every other stage. Its partition sign-off
stopped at once with ``SIGNOFF ERROR: another run is using
.../signoff/rxbf_part``, left by the stopped invocation, and a third
invocation kept every stage and ran the whole sign-off. The databases are
therefore those of a clean run of 4b187c5, though not from one
uninterrupted invocation. The machine also ran the continuous integration
trial and bench runs at the time, so the run took longer than usual.

The partition read::

   SIGNOFF PASS rxbf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the figures of runs C8 and C9. The top's ECO read::

   eco: before extracted slew   1  capacitance   5  fanout   0  setup -0.193 ns (TNS -1.98, 23 ends)  hold fast -0.062 ns  hold slow 0.105 ns (4 ends)
   eco: 3 cell outputs within 1% of their capacitance limit
   eco: after  extracted slew   0  capacitance   0  fanout   0  setup 0.053 ns (TNS 0.00, 0 ends)  hold fast 0.056 ns  hold slow 0.183 ns (0 ends)

and the top's sign-off::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 3483 s
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rxbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

with setup +0.053 ns, hold +0.059 ns, 176.7 mW, and a static IR drop of
0.188% on VDD and 0.092% on VSS. The figures of both levels were recorded
into ``runs/signoff.csv`` from these reports. The top's mutant check passed
with one survivor in its draw of 30, bit 5 of the weight of a sign count of
16 (``COHERENCE[4]``), which no run reached. Run ``test=limits`` now runs
lines with every channel of one sign under three weight patterns (commit
f90951c), and ``signoff run --only bench,mutants`` at the top then caught
the survivor with ``test=limits,seed=3`` and left none. The weights of sign
counts 1, 2, 14 and 15 are still reached only by random samples.

The own checks on C10's and T18's final netlists passed: scan shift
through 4 and 17 chains, the four-state reset simulation, the latency count
(receive 17, transmit 6 cycles) and flat timing::

   flat_timing func slow setup: worst 0.014 ns, crossing 0.014 ns, parasitics extracted: PASS
   flat_timing func fast hold: worst 0.014 ns, crossing 0.091 ns, parasitics extracted: PASS
   flat_timing shift slow setup: worst 1.122 ns, crossing 1.122 ns, parasitics extracted: PASS
   flat_timing shift fast hold: worst 0.014 ns, crossing 0.091 ns, parasitics extracted: PASS

The bus plan of T18 equals the committed one of run T19, line for line, and
``make part-measure`` and ``make top-measure`` passed (52.0% of the partition
core, channels of 39.68 um and 39.84 um, outline 3.10:1).

``make views`` built all 22 hand-off files from C10 and T18. The stricter
antenna deck on T18's GDS gave the 12 shapes of T17 (section 3). A
continuous integration trial from a clean clone of f90951c, with an empty
home folder, ended with ``ci: 7 passed, 0 failed`` in 43 minutes on the
loaded machine.

.. table:: Both levels, runs C10 and T18 (sign-off's figures)

   ==============================  ==========  ==========
   Figure                          C10         T18
   ==============================  ==========  ==========
   verdict                         PASS        PASS
   setup, slow corner              +0.209 ns   +0.053 ns
   hold, fast corner               +0.084 ns   +0.059 ns
   power                           38.2 mW     176.7 mW
   IR drop, VDD / VSS              0.053% /    0.188% /
                                   0.072%      0.092%
   clock-pin slew, slow corner     73 ps       83 ps
   ==============================  ==========  ==========

Not run: ``signoff run --release`` at either level, and the partition flow
change for the antennas at its SRAM address pins.
