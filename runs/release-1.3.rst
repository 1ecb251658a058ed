.. ==========================================================================
.. release-1.3.rst : the LAW_END metal-only ECO of release 1.3
.. ==========================================================================

======================================
Margay-RXBF Release 1.3: LAW_END ECO
======================================

Release 1.3 adds the sticky bits ``LAW_END0`` and ``LAW_END1`` to
``STATUS`` (interface specification, section 6.2) as a metal-only change of
release 1.2's routed top. The change is wired from the top's spare cells
(Implementation Notes, section 10). No cell is added, removed, resized or
moved, and the partition, the ports and every base layer stay as they are.

1 Plan
======

1.1 Function and cycles
-----------------------

A bit is set at the edge at which the sequencer would read a law word that
it does not read. The read enable of each beam's law SRAM is

``read_en[b] = word_start & ~line_over & (w < length[b])``

so the event is ``word_start & ~read_en[b]``, one NOR2 of two nets that the
routed netlist already holds (``u_law_seq/_0179_``, the inverted word start,
and ``read_en[b]``). Setting the bit one edge later would need a register
for the event, and setting it earlier is not possible because the word
start is the first signal of the word.

The read of ``STATUS`` takes two cycles. In release 1.2, bits 3:0 are
registered in the access cycle (``control_value``), and bits 5:4 of that
register were constant, so synthesis left no register for them. In the
cycle after a ``STATUS`` read every group's read value is 0 and the control
station still holds the access, whose decode ``u_reg_file/_142_``
(``~(status_hit & ~write)``) already exists. One MUX2 a bit therefore puts
the sticky bit itself on the read value in that cycle, with no register.
The bits read are one cycle newer than bits 3:0, which the interface
specification states.

The clear needs bits 5:4 of the write data. The control station holds bits
3:0 only, so the clear takes them from the station of the register group
beside ``u_part2``, which copies every access in the same cycle. The
status write decode (access, write, address 0x008) is built from the
station's nets, because the existing decode net ``_074_`` already has 8
loads, Liberty's fanout limit.

1.2 Gate-level patch
--------------------

The patch has 16 cells. The table below gives each function, the spare
cell that takes it and the nets on its pins.

.. table:: Spare mapping

   ======================  =================  ============================  ===============================================
   Function                Spare cell         Place (um)                    Nets
   ======================  =================  ============================  ===============================================
   word start copy         spare_16_buf       strip, group 16 (x 2,071)     A _0179_ (inverted word start), X
                                                                            eco_word_start_n
   address bits 1:0 = 2    spare_16_nor_b     group 16                      A addr[0], B _073_ (inverted addr[1]), Y
                                                                            eco_status_low
   status address          spare_15_nand_a    strip, group 15 (x 1,831)     A _068_ (upper bits 0), B eco_status_low, Y
                                                                            eco_status_hit_n
   status write            spare_15_nor_b     group 15                      A eco_status_hit_n, B _071_ (inverted access
                                                                            and write), Y eco_status_clear
   beam 0 event            spare_15_nor_a     group 15                      A eco_word_start_n, B read_en[0], Y
                                                                            eco_law_end_event0
   beam 0 clear            spare_16_nand_a    group 16                      A eco_status_clear, B g_part[2] wdata[4], Y
                                                                            eco_law_end_clear_n0
   beam 0 next state       spare_16_aoi       group 16                      A1 law_end_sticky[0], A2 eco_law_end_clear_n0,
                                                                            B1 eco_law_end_event0, Y eco_law_end_next_n0
   beam 0 next state       spare_16_inv_a     group 16                      A eco_law_end_next_n0, Y eco_law_end_next0
   LAW_END0                spare_16_flop      group 16                      D eco_law_end_next0, RESET_B core reset, Q
                                                                            u_reg_file/law_end_sticky[0]
   beam 1 event            spare_16_nor_a     group 16                      A eco_word_start_n, B read_en[1], Y
                                                                            eco_law_end_event1
   beam 1 clear            spare_17_nand_a    strip, group 17 (x 2,311)     A eco_status_clear, B g_part[2] wdata[5], Y
                                                                            eco_law_end_clear_n1
   beam 1 next state       spare_17_aoi       group 17                      A1 law_end_sticky[1], A2 eco_law_end_clear_n1,
                                                                            B1 eco_law_end_event1, Y eco_law_end_next_n1
   beam 1 next state       spare_17_inv_a     group 17                      A eco_law_end_next_n1, Y eco_law_end_next1
   LAW_END1                spare_17_flop      group 17                      D eco_law_end_next1, RESET_B core reset, Q
                                                                            u_reg_file/law_end_sticky[1]
   read value bit 5        spare_17_mux       group 17                      A0 law_end_sticky[1], A1 reg_rdata[5], S _142_,
                                                                            X eco_read_value5
   read value bit 4        spare_18_mux       strip, group 18 (x 2,551)     A0 law_end_sticky[0], A1 reg_rdata[4], S _142_,
                                                                            X eco_read_value4
   ======================  =================  ============================  ===============================================

Each beam's event gate sits in the group nearest the driver of its read
enable, and a spare buffer beside the word start's NAND3 (``_0765_``, at x
= 2,123 um) carries the load of both event gates. In the first ECO run
(T40, section 3) the two event gates hung on ``_0179_`` itself, whose
NAND3_1 then drove 82 fF with a slew of 1.12 ns, and the path from
``u_law_seq/sample_index[2]`` through ``read_en[0]`` to ``u_law_sram0``'s
``A_MEN`` missed setup by 0.061 ns.

The inverters ``u_apb_bridge/_576_`` and ``_573_``, which took
``reg_rdata[4]`` and ``reg_rdata[5]``, take ``eco_read_value4`` and
``eco_read_value5``. Each reused flop keeps its clock pin on the tree, where
the spare plan put it, and its ``RESET_B`` moves from its tie cell to the
nearest core reset net with a free load. Every other pin of the four
groups stays on its tie cell. The script finds each net and cell by name,
checks the driver and inputs of each tapped net and that each spare is
still unused, and stops with an error otherwise.

1.3 Layers
----------

The global router needs the whole stack, because the partitions' pins lie
on Metal3 and Metal4 (GRT-0029 stopped a trial with Metal2 to Metal3), and
the detailed router refuses a layer range that leaves existing wires
outside it (DRT-0415 on ``apb_paddr[0]``). The script therefore gives the
global router no capacity above Metal3, so that the new nets run on Metal2
and Metal3, with vias to the pins on Metal1, and lets the detailed router
use the flow's range. The fill of Metal2 and Metal3 is taken out before
routing and drawn again with the platform's rules for those two layers
only, and the fill of every other layer stays.

2 Routing trials
================

The script was developed on release 1.2's final top database (run T39,
release build), at 4 threads. Each trial was judged with sign-off's
``frozen`` check, run with ``--only frozen`` on a scratch configuration
that pointed at the trial's database. The trials are listed below.

.. table:: ECO routing trials on run T39's database

   =====  =====================================================  ==============================================
   Trial  Settings                                               Result
   =====  =====================================================  ==============================================
   A      global routing Metal2 to Metal4                        GRT-0029: a partition pin above Metal4
   B1     Metal2 to TopMetal1, no adjustment                     routed, 0 antenna violations; Via3, Metal4,
                                                                 Via4 and Metal5 changed (a new net on Metal5)
   B2     no capacity above Metal3 for global routing            routed, 0 antenna violations; Via3 and Metal4
                                                                 changed on 8 clock nets, 54 nets rerouted;
                                                                 equivalence, rtl, structure, crossings passed
   C      B2, tapped nets keep their wires                       the same changes as B2
   D      B2, every layer's fill taken out and put back          the same changes as B2 (stopped by an edit of
                                                                 the script while it ran)
   E      D, filler cells taken out and put back                 the same changes as B2
   F      B2, ``detailed_route -no_pin_access``                  DRT-0218: no access to the spare outputs, which
                                                                 were never routed
   =====  =====================================================  ==============================================

The changes on Via3 and Metal4 are the taper via stacks at the outputs of
clock buffers of eight nets (for example
``clknet_0_u_reg_file/g_part[0].u_group/g_slot[0].pending_clk`` at x =
543.84 um), moved by one track (0.42 um) in y. The detailed router works out
pin access again in every run and picks another access point for these
pins, which are far from the change. Neither the fill nor the filler cells
cause it (trials D and E). Holding every other net as special wiring in a
scratch session, and splicing the new nets' wiring back, would keep Via3
and Metal4, and is left open. The ECO therefore changes Metal1 (via
landings), Via1, Metal2, Via2 and Metal3 for its own nets, and Via3 and
Metal4 at those via stacks; Via4 and above, the power grid and TopMetal2
stay.

The review of release 1.2 (design review, section 7) found that trial D's
fill handling could leave a restored fill shape on a rerouted wire
(DR-65), so only the fill of Metal2 and Metal3 is touched, and the script
stops on a nonzero count in the router's violation report.

3 ECO runs
==========

Run T40 was the script with both event gates on ``u_law_seq/_0179_``. Its
sign-off run (``--record``, stopped after ``routing`` when T41 replaced it)
failed one setup endpoint:

::

   FAIL  slack  38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.061406 ns, u_law_seq/sample_index[2]$_DFFE_PN0P_/Q
         to u_law_sram0/u_macro/A_MEN; 1 of 6719 endpoints miss

The path runs through the NAND3_1 ``_0765_``, which with the two new loads
drove 82 fF at a slew of 1.12 ns and took 1.11 ns, and through
``read_en[0]``. Run T41 moves the load of both event gates to the spare
buffer ``spare_16_buf`` beside that NAND3 and puts beam 0's event gate in
group 15, nearer ``read_en[0]``'s driver. Its sign-off runs (``--only``, in
three parts: slack, electrical, frozen, equiv, placement; the layout and
logic checks with ``drc`` and ``lvs``; and the record run) passed every
check that they ran except the bench's new run ``test=lawend``, whose bench
was then still being written, and power and IR drop in the layout part,
whose workload run failed on release 1.2's bench. The own checks on T41's
databases passed. The table below compares the runs.

.. table:: Release 1.2's top against the ECO runs

   ======================================  ================  ============================  ==============================================
   Figure                                  T39 (base)        T40                           T41
   ======================================  ================  ============================  ==============================================
   setup, func, slow (ns)                  +0.087            -0.061 (u_law_sram0 A_MEN)    +0.087 (u_coherence/count_q[2] to
                                                                                           partial_sum[9])
   hold, fast (ns)                         +0.057            passed                        +0.057
   flat timing, func setup and hold (ns)   +0.087, +0.057    not run                       +0.087, +0.057 (crossing +0.503, +0.346)
   flat timing, shift setup and hold (ns)  +1.153, +0.057    not run                       +1.142, +0.057
   cells added, removed, resized, moved                      0, 0, 0, 0                    0, 0, 0, 0
   nets rerouted                                                                           55 (39 change pins)
   spare cells used                        0                 15                            16 (groups 15 to 18)
   wire length (um)                        1,797,422                                       1,803,670
   power, typical (mW)                     178.8                                           178.8
   DRC, LVS                                0, passed         stopped                       0, passed
   antenna (sign-off), stricter deck       passed, 0 fail    not run                       passed, 0 fail and 2 at 201.2 that may stand,
                                                                                           as T39
   own checks                              13 of 13          scan, reset, latency,         the same, and flat timing and bus plan passed
                                                             measure, fill overlap passed
   ======================================  ================  ============================  ==============================================

The ECO's ``frozen`` check keeps ports, pins, pin order, outline,
placement, base layers and the clock tree, and the wires, vias and fill of
Via4 to TopMetal2. T41's changed layers are Metal1 (via landings), Via1,
Metal2, Via2 and Metal3 for the new nets, and Via3 and Metal4 at the taper
via stacks of the clock buffers (section 2): seven of the metal masks.

4 Bench and model
=================

The patched model and bench were written
apart from the RTL, from the interface specification alone, and are part of
``eco/law_end.patch``. The model keeps the edge of each law end and judges
a read's bits 9:8 against one candidate access cycle and bits 5:4 against
the cycle after it, over every access cycle that the handshake allows. The
new run ``test=lawend`` covers banks of length 0 after ``rst_n``, clearing
writes of each bit, reads and clears with the event placed 1 edge before,
at and 1 edge after the access's closing edge (at one phase of the two
clocks, which the bench measures), laws of 3 and 6 words against lines of
48, 49, 96 and 97 samples, laws of 256 and 1 words, lines of 4,096 and
4,150 samples, ``rst_n`` in mid-line with both bits set, and accesses in
the first cycle after ``rst_n``. Its runs, in a separate checkout:

.. table:: Bench of rxbf_top_eco

   ==========================================  ===============================================
   Run                                         Result
   ==========================================  ===============================================
   bench, patched RTL                          11 of 11 runs passed, about 2.8 s of simulation
   bench of release 1.2 on release 1.2's RTL   10 of 10 passed
   mutants                                     30 of 30 caught; control 19 of 20 (survivor
                                               106: ``u_apb_bridge.taken`` stuck at 0 in
                                               ``~taken``, release 1.2 logic)
   coverage                                    lines 99.47%, branches 99.36%; the lines missed
                                               are in ``part_interp.sv``
   bit 4 never set                             6 of 11 runs fail
   the clear wins over an event                ``lawend`` fails at the three writes at the
                                               clearing edge
   law end one edge late                       ``lawend`` fails the read-timing probe
   no law end beyond sample 4,095              ``lawend`` and ``workload`` fail
   ==========================================  ===============================================

Two earlier versions of the bench missed two ``STATUS`` reads (prdata
0x130, runs T41's record run and ``eco-bench1``). The cause was in the
bench: it wrote the coarse values right after ``rst_n``, the writes were
refused, and release 1.2's model, which raises ``DELAY_SAT`` at the
accepting edge and ahead of the design, then expected bits 3:0 and 9:8 from
one logged status while ``SHADOW_FULL0`` rose in between. The bench now
waits for a normal ``ID`` read first. Commit 004a0bf holds the final bench;
its model has one more function, unused, than the last working copy.
The message of 004a0bf, which says that the two reads still miss, was
written before that was known.

Survivor 106 makes the register stations copy the held access again in
every cycle while the request stays high. The held registers change only
at a new request, which needs the synchronized acknowledge low, so no
access within the specification tells the mutant apart; it stays listed.

5 Release run
=============

``make release NUM_CORES=8`` ran once, uninterrupted, in a clean clone of
commit 004a0bf with the locked files copied in and an empty build folder,
from 13:56:51 UTC on 2026-12-26 (runs C25, T42 and T43). It built the
partition and release 1.2's top again, then the ECO from the top's final
database, and ran ``scripts/signoff.sh`` with the release bars: the
partition first, then release 1.2's top and the ECO's top side by side on
6 threads each. C25 and T42 repeat C24 and T39 exactly (the same final
netlists of both levels, as did a rebuild of 4fdfd0e at 11:19 to 12:46),
and the ECO routed T43 as it had T41 (39 nets touched, 23 wires destroyed,
no violation left).

.. table:: Sign-off of the release run of 1.3

   ================  ==================================================  ==========================================
   Level             Verdict                                             Notes
   ================  ==================================================  ==========================================
   ``rxbf_part``     SIGNOFF PASS, 30 passed, ``record`` 17 of 17        1,594 s
   ``rxbf_top``      SIGNOFF PASS, 31 passed, ``record`` 18 of 18,       release 1.2's top, 2,041 s
                     ``drc`` and ``lvs`` passed
   ``rxbf_top_eco``  SIGNOFF PASS, 32 passed, ``record`` 18 of 18,       frozen 13 of 13 (0 cells added, removed,
                     ``frozen``, ``equiv``, ``drc``, ``lvs`` passed      resized or moved; 55 nets rerouted);
                                                                         mutants 100% and control 95% (survivor
                                                                         106); setup +0.087 ns, hold +0.057 ns;
                                                                         2,604 s
   ================  ==================================================  ==========================================

The own checks of ``scripts/signoff.sh`` passed (``signoff: 26 passed, 0
failed``, ``make release rc 0`` at 17:00:50, 3 h 4 min in all): the clock
slew of each level (worst 93.1 ps), scan shift through 4 and 17 chains on
release 1.2's top and on the ECO's top, the four-state reset simulation
and the latency counts (17, 18 and 6 cycles) on both, flat timing with
sign-off's SPEFs (ECO's top: func setup +0.087 ns and hold +0.057 ns,
shift +1.142 ns and +0.057 ns), the bus plan, the measurements, the fill
overlap, the floorplan checks of the placed levels, ``eco-route-bad``, and
the stricter antenna deck on the ECO's GDS (no failing shape, the same two
partition shapes at 201.2 that may stand, ``runs/excerpts/t43_antenna_strict.txt``).

The port budget table (``make TOP_VARIANT=eco budget-table`` with the
release run's sign-off SPEFs of the partition and of the ECO's top) meets
every group of ``rxbf_part`` in all four positions, in setup and in hold,
and was committed as ``doc/port_budgets.rst``. The ECO's views (22 files
in ``build/views_eco``) were written from the release build by ``make
TOP_VARIANT=eco views-write`` while the sign-off ran.

6 Open
======

- Via3 and Metal4 change at the taper via stacks of a few clock buffers
  (section 2). Holding every net but the ECO's as special wiring in a
  scratch session and splicing the new wiring back would keep both layers,
  and was not tried.
- T39's worst setup path at the top, ``u_coherence/count_q[2]`` to
  ``partial_sum[9]`` (+0.087 ns in T39 and T41), holds the top's whole
  margin. The register's output runs through five ``sg13g2_buf_1``
  fanout buffers in series (``fanout4353``, ``fanout4345``, ``fanout4341``,
  ``fanout4340``, ``fanout4339``: 2.07 ns, slews up to 0.63 ns) and later
  through ``fanout3035`` (0.60 ns), a chain that the flow's repair built
  from the smallest buffer. The base is frozen in this release, so a
  larger buffer or a copy of the register is left to a later change.
- Mutant survivor 106 and the bench weaknesses of section 4 and of the run
  table's section 2.
- DR-48 (placement repeatability) keeps its row in ``signoff/pending``.
