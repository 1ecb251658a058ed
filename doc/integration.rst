.. ==========================================================================
.. integration.rst : Margay-RXBF integration notes for the chip
.. ==========================================================================

===============================
Margay-RXBF Integration Notes
===============================

1 Block
=======

Margay-RXBF is the 16-channel receive beamformer of the flaw-detector ASIC,
delivered as one hard macro ``rxbf_top`` in IHP SG13G2. From release 2.0
one layout serves two speed grades, with a core clock of 160 MHz (6.25 ns)
or 140 MHz (7.14 ns), because every port budget is a share of the clock
period and the 160 MHz grade is the harder case (Margay-RXBF Receive
Beamformer, section 11). It contains four instances of the hardened partition ``rxbf_part``
(``u_part0`` to ``u_part3``, west to east), the law memories and the top
logic, and it is integrated as a single block with its own GDS, LEF and
Liberty views. Its function is specified in the Margay-RXBF Receive
Beamformer specification, and its ports and registers in the Margay-RXBF
Interface. This document gives what the chip needs to place, connect, time
and program the block.

The outline is a rectangle of 4,450 um by 1,452.9 um (specification,
section 6), the ``SIZE`` of the LEF view. The block is placed in R0, with its west edge facing
the ADC interface block, its east edge facing the pulser drivers and the
envelope detector, and its south edge facing the law source and the APB
master. Every pin side below assumes that orientation.

2 Pins
======

The pins lie on three edges, grouped by interface as listed below. The west
and east pins of the sample and transmit buses are placed at the heights of
the partition pins that they drive or are driven by (Margay-RXBF
Implementation Notes, section 3.2), so their order along the edge follows the
partition and not the bit index. The north edge has no pins.

.. table:: Pin sides and layers

   =====  ===============================================  ===================  ======================================
   Edge   Ports                                            Layer                Placement
   =====  ===============================================  ===================  ======================================
   West   ``adc_data[191:0]``, ``adc_valid``               Metal3               level with the ``u_part0`` sample pins
   West   ``tx_in[127:0]``                                 Metal5               level with the ``u_part0`` transmit pins
   East   ``tx_out[127:0]``                                Metal5               level with the ``u_part3`` transmit pins
   East   ``pix_data[15:0]``, ``pix_beam``, ``pix_valid``  Metal3               beside the ``u_part3`` partial-sum pins
   South  APB, ``pclk``, ``presetn``                       Metal2 and Metal4    western gap between the law SRAMs
   South  ``clk``, ``rst_n``, law stream                   Metal2 and Metal4    middle gap between the law SRAMs
   South  ``scan_en``, ``test_mode``, ``scan_in``,         Metal2 and Metal4    eastern gap between the law SRAMs
          ``scan_out``
   =====  ===============================================  ===================  ======================================

The exact pin shapes are in the LEF view.

3 Routing and power
===================

3.1 Routing layers
------------------

The block routes its signals on Metal2 to TopMetal1, and the partitions inside
it on Metal2 to Metal5. TopMetal2 carries only the block's supply straps. The
LEF view obstructs every layer from Metal1 to TopMetal2 over the area that
the block occupies, so chip signals must not cross the block. Chip power straps are
joined to the block on TopMetal2.

3.2 Power hookup
----------------

The block has one supply domain with the nets ``VDD`` and ``VSS`` at 1.2 V
nominal (1.08 V at the slow corner). Its supply pins are horizontal TopMetal2
straps across the whole die, 4.0 um wide at a 40 um pitch with a 10 um
offset, ``VDD`` and ``VSS`` alternating 20 um apart. The LEF view gives each
strap as a pin shape at the west and east edges of the outline and the rest
of TopMetal2 as obstruction. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are
joined to ``VDD`` and ``VSS!`` to ``VSS`` inside the block, so there is no
other supply pin. The chip must connect every strap.

The static IR-drop limit of the block is 3% of the supply on each rail. It is
shared as 1.5% for the partition and 1.5% for the top level, and sign-off
measures each level with its supply taken at nominal on its own pins, so the
whole 3% is taken inside the block. Any drop in the chip's grid up to the
TopMetal2 pins comes on top of it and must be budgeted by the chip. The
power of the block is 218 mW at the typical corner with ``clk`` at
160 MHz in run T50, an estimate, because the top level counts each
partition with the power of its own run (47.1 mW in run C31).
No figure was measured at 140 MHz, where the switching power of the ``clk``
domain is lower in proportion to the clock.

4 Clocks
========

The block has two clocks, listed below. There is no divided or generated
clock, and the block needs no phase relation between ``clk`` and ``pclk``.
The only crossings are the APB request and acknowledge handshake and the
core's reset state, each through a two-stage synchronizer (Margay-RXBF
Interface, section 5.2).

.. table:: Clocks

   ========  ============================  ===================  ==========  =================  ================
   Clock     Function                      Mode func            Mode shift  Setup uncertainty  Hold uncertainty
   ========  ============================  ===================  ==========  =================  ================
   ``clk``   core clock, scan chains 0     6.25 ns (160 MHz     40 ns       0.215 ns           0.05 ns
             to 15                         grade) or 7.14 ns
                                           (140 MHz grade)
   ``pclk``  APB clock, scan chain 16      20 ns                40 ns       0.6 ns             0.05 ns
   ========  ============================  ===================  ==========  =================  ================

Both clocks are buffered inside the block. The Liberty view gives the
insertion delay of each clock as ``min_clock_tree_path`` and
``max_clock_tree_path`` on its clock pin, for ``clk`` 0.95 ns to 2.99 ns at the
slow corner and 0.45 ns to 1.35 ns at the fast corner, and for ``pclk`` 0.38 ns to 0.41 ns
and 0.18 ns to 0.20 ns, in run T50, so that the chip's tree can
balance the block against its neighbours. The tree is the same in both
grades. These figures are estimates, because the
view counts each partition through its own Liberty view.

5 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock inside the block. Each must stay low for at
least the length given below (Margay-RXBF Interface, section 5.3), while
both clocks run.

.. table:: Resets

   ===========  ====================  =================================================  ===========================================
   Reset        Minimum length        Clears                                             Keeps
   ===========  ====================  =================================================  ===========================================
   ``rst_n``    4 ``pclk`` periods    every ``clk`` register except those kept:          transmit registers, SRAM contents, APB read
                (80 ns)               configuration to 0, status, law banks empty,       data and error registers, the ``pclk`` side
                                      framing, pipeline, ``law_ready`` to 0
   ``presetn``  2 ``pclk`` periods    the ``pclk`` side: request, ``apb_pready``,        held APB address, data and direction, and
                (40 ns)               ``apb_pslverr``, ``apb_prdata``, the               the whole ``clk`` side, which keeps
                                      synchronizers in ``pclk``                          beamforming with its configuration
   ===========  ====================  =================================================  ===========================================

After ``rst_n`` rises, the first
sample can be accepted at the third rising edge of ``clk``, and
``law_ready`` rises at that edge. APB accesses complete with ``apb_pslverr``
until the core's out-of-reset state has crossed into ``pclk``. After
``presetn`` rises, the setup phase of the first access can be sampled at the
third ``pclk`` edge or later. An access whose setup phase is sampled at the
third edge completes with ``apb_pslverr``, because ``presetn`` also clears
the synchronizer that carries the core's reset state into ``pclk``, and one
sampled at the fourth edge or later completes normally.

6 Transmit bus at power-up
==========================

The transmit bus passes through six registers without reset, one in the top's
west column, one in each partition and one in the east column. ``tx_out``
equals ``tx_in`` of exactly 6 cycles before, also while either reset is
asserted. After power-up ``tx_out`` is undefined until the sixth rising edge
of ``clk``, so the pulser drivers must stay disabled until then (Margay-RXBF
Interface, section 3.3).

7 Scan
======

The block has 17 scan chains, listed below. Each chain of ``clk`` runs from
its ``scan_in`` port through one chain of a partition, as the RTL connects
them, and continues through a segment of top-level flops to its ``scan_out``
port.
In functional operation ``scan_en`` and ``test_mode`` must be held at 0. For
shift both are held at 1, and both clocks run at 25 MHz (40 ns). While
``test_mode`` is high the reset synchronizers are bypassed, so ``rst_n`` and
``presetn`` drive the registers directly, and every SRAM enable is held off.
``test_mode`` is static during a test and has no timing of its own.

.. table:: Scan chains

   =========  ========  ================================================  ======
   Chain      Clock     Path                                              Flops
   =========  ========  ================================================  ======
   0 to 15    ``clk``   ``scan_in[4p+j]``, chain j of ``u_part<p>``,      518
                        top segment, ``scan_out[4p+j]`` (chain 4p + j)    to
                                                                          519
   16         ``pclk``  ``scan_in[16]`` to ``scan_out[16]``               84
   =========  ========  ================================================  ======

The chain lengths are those that ``make top-scan-shift`` traces and shifts
through on the final netlists of runs C31 and T50 (1,442 flops in each
partition, 8,380 in all with the top's). The per-tap beam and phase
registers of release 2.0 (Margay-RXBF Receive Beamformer, section 10) made
each partition's chains longer than in release 1.3 (1,402 flops a partition).

From release 2.0 the ``LAW_END0`` and ``LAW_END1`` flops are ordinary scan
flops of chain 6, so scan loads and observes them like the other
``STATUS`` bits. In release 1.3 they were spare flops on no chain.

8 Programming
=============

The laws and the configuration are written into shadow and pending copies
and take effect together at a commit, so that a beam's coarse values and a
law completed before the commit request take effect on the same line. The
register map is given in the Margay-RXBF Interface, section 6, and the law
stream in section 4. The sequence below loads a new setting.

.. table:: Programming sequence

   ====  ===========================================================================================
   Step  Action
   ====  ===========================================================================================
   1     Read ``CONTROL``, and wait until ``COMMIT_BUSY`` (bit 0) reads 0. Writes to the pending
         registers are refused with ``apb_pslverr`` while a commit waits.
   2     Write ``COARSE[0]`` to ``COARSE[7]`` (0x100 to 0x11c), ``APOD[0]`` to ``APOD[3]``
         (0x200 to 0x20c) and ``COHERENCE[0]`` to ``COHERENCE[4]`` (0x300 to 0x310) as needed.
         Only the pending copies change.
   3     Send each beam's law on the law stream, framed by ``law_first`` and ``law_last``, one word
         per transfer at most every second cycle. ``law_beam`` is read with ``law_first``. A law
         that ends with ``law_last`` completes the beam's shadow bank, and ``SHADOW_FULL0`` or
         ``SHADOW_FULL1`` (``STATUS`` bits 8 and 9) reads 1.
   4     Once ``SHADOW_FULL0`` or ``SHADOW_FULL1`` reads 1 for each beam whose law was sent in
         step 3, write 1 to ``CONTROL`` bit 0 to request the commit.
   5     Leave a gap of at least 17 cycles of ``clk`` between two accepted samples. The commit
         takes effect at the first edge at which it is pending and no sample has been accepted in
         the 16 cycles before, and the sample accepted at that edge already uses the new setting.
   6     Read ``CONTROL`` until ``COMMIT_BUSY`` reads 0. Each complete shadow bank is then active,
         and the old active bank is an empty shadow bank.
   ====  ===========================================================================================

A law for one beam can be sent while the other beam's shadow bank is
complete. A word for a complete shadow bank waits, with ``law_ready`` low,
until the commit swaps that bank. After ``rst_n`` every configuration
register and both copies are 0 and all banks are empty, so the first line
needs a setting that has been programmed and committed. ``STATUS`` bits 0 to 3
(``VALID_ERR``, ``LAW_ERR``, ``DELAY_SAT0``, ``DELAY_SAT1``) are sticky and
cleared by writing 1. From release 1.3, bits 4 and 5 (``LAW_END0``,
``LAW_END1``) are sticky in the same way and show that a line of that beam
reached a word beyond its law, so that its deeper samples were not focused
(Margay-RXBF Interface, section 6.2). Since every bank is empty after
``rst_n``, both bits are set by the first line after a reset and should be
cleared once a law has been committed.

9 Port timing
=============

The block is timed with the budgets below at each edge, as maximum delays
outside the block against the mean arrival of the clock at the block's own
registers. The chip therefore times its side of each port against the
block's clock insertion delay in the Liberty view. The budgets of the
``clk`` ports are shares of the period, so each grade has its own figures
from the same layout. Every minimum delay is 0. Inputs are driven by
``sg13g2_buf_2`` and outputs load 15 fF, and a 5% derate applies to cells
and wires.

.. table:: Port budgets, mode func

   =====  ===========================================================  ========  ======  ============  ============  ============
   Edge   Ports                                                        Clock     Dir     Share         160 MHz       140 MHz
   =====  ===========================================================  ========  ======  ============  ============  ============
   West   ``adc_data``, ``adc_valid``                                  ``clk``   in      40%           2.500 ns      2.856 ns
   West   ``tx_in``                                                    ``clk``   in      50%           3.125 ns      3.570 ns
   East   ``tx_out``                                                   ``clk``   out     50%           3.125 ns      3.570 ns
   East   ``pix_data``, ``pix_beam``, ``pix_valid``                    ``clk``   out     45%           2.813 ns      3.213 ns
   South  ``law_data``, ``law_beam``, ``law_first``, ``law_last``,     ``clk``   in      50%           3.125 ns      3.570 ns
          ``law_valid``
   South  ``law_ready``                                                ``clk``   out     50%           3.125 ns      3.570 ns
   South  ``apb_psel``, ``apb_penable``, ``apb_pwrite``,               ``pclk``  in      50% of 20 ns  10.0 ns       10.0 ns
          ``apb_paddr``, ``apb_pwdata``
   South  ``apb_prdata``, ``apb_pready``, ``apb_pslverr``              ``pclk``  out     50% of 20 ns  10.0 ns       10.0 ns
   South  ``scan_en``, ``scan_in[15:0]``                               ``clk``   in      50%           3.125 ns      3.570 ns
   South  ``scan_out[15:0]``                                           ``clk``   out     50%           3.125 ns      3.570 ns
   South  ``scan_in[16]``                                              ``pclk``  in      50% of 20 ns  10.0 ns       10.0 ns
   South  ``scan_out[16]``                                             ``pclk``  out     50% of 20 ns  10.0 ns       10.0 ns
   South  ``rst_n``, ``presetn``                                       none      in      one period    6.25 ns       7.14 ns
   =====  ===========================================================  ========  ======  ============  ============  ============

The path from ``rst_n`` or ``presetn`` to its synchronizers is bounded by
one ``clk`` period and has no hold check. The block meets these budgets
with the slack below, from flat timing of
both levels' final netlists with sign-off's parasitics (``make
flat-timing`` and ``make flat-timing-140`` on the same databases).

.. table:: Worst slack of each grade, mode func

   ========  ==================  ==================  =====
   Grade     Setup, slow corner  Hold, fast corner   Run
   ========  ==================  ==================  =====
   160 MHz   +0.010 ns           +0.046 ns           T50
   140 MHz   +0.900 ns           +0.046 ns           T50
   ========  ==================  ==================  =====

In mode shift every port takes 20 ns, half of the 40 ns period. The SDC of
each mode is delivered with the views (section 10), and sets the 160 MHz
grade. The 140 MHz grade is the same SDC with the ``clk`` period set to
7.14 ns (``RXBF_PERIOD``), since every ``clk`` budget and bound follows the
period. The budgets of the partition's ports in each of its four positions
are in the port budget table of the hand-off.

10 Hand-off views
=================

The views are built from a clean checkout by ``make views``, which runs the
flow of both levels to GDS first. Every Liberty view and SPEF file is written
in a session of its own corner. The SPEF of the slow corner carries 1.12
times the extracted capacitance and that of the fast corner 0.88 times, as
sign-off times them. The netlists contain the antenna diodes, which the SPEF
routes through, and leave out fill and decap cells. One set of views serves
both grades. Only the SDC of mode func differs, and it is written for each
grade. The Liberty views of both levels carry the setup and hold checks of
``scan_en``, the top's against both clocks. The views are listed below, in
``build/views/LEVEL``, with the run that each comes from. They come from
runs C31 and T50 of commit 1e724e5 in the working build, whose partition
passed sign-off and whose top failed only the sign-off's limit on the
longest ``set_max_delay`` (7.14 ns), which the 40 ns bound of ``scan_en``
into the ``pclk`` chain in mode shift exceeds (run record Margay-RXBF Runs
C31, T49 and T50, section 5), so they are not yet signed off.

.. table:: Hand-off views

   ===============================  ===============================  =========================  ========
   View                             Files                            Make target                Run
   ===============================  ===============================  =========================  ========
   Top GDS                          ``rxbf_top.gds``                 ``views``                  T50
   Top LEF                          ``rxbf_top.lef``                 ``views``                  T50
   Top Liberty, slow, typical and   ``rxbf_top_slow.lib``,           ``views``                  T50
   fast (estimates)                 ``rxbf_top_typ.lib``,
                                    ``rxbf_top_fast.lib``
   Top netlist                      ``rxbf_top.v``                   ``views``                  T50
   Top SPEF, slow, typical, fast    ``rxbf_top_CORNER.spef``         ``views``                  T50
   Top SDC, mode func at 160 MHz,   ``rxbf_top_func.sdc``,           ``views``                  T50
   mode func at 140 MHz, mode       ``rxbf_top_func_140.sdc``,
   shift                            ``rxbf_top_shift.sdc``
   Partition GDS                    ``rxbf_part.gds``                ``views``                  C31
   Partition abstract (LEF)         ``rxbf_part.lef``                ``part-views``,            C31
                                                                     ``views``
   Partition Liberty, slow,         ``rxbf_part_CORNER.lib``         ``part-views``,            C31
   typical and fast                                                  ``views``
   Partition netlist                ``rxbf_part.v``                  ``views``                  C31
   Partition SPEF, slow, typical,   ``rxbf_part_CORNER.spef``        ``views``                  C31
   fast
   Partition SDC, as the top's      ``rxbf_part_func.sdc``,          ``views``                  C31
                                    ``rxbf_part_func_140.sdc``,
                                    ``rxbf_part_shift.sdc``
   Partition port budgets           ``doc/port_budgets.rst``         ``budget-table``           T50
   Bus plan                         Margay-RXBF Bus Plan             ``bus-plan``               T50
   Latency counts                   section 11                       ``latency-count``          T50
   Stricter antenna check, top GDS  ``build/stachecks/antenna``      ``antenna-strict``         T50
   Stricter antenna check,          ``build/stachecks/``             ``part-antenna-strict``    C31
   partition GDS                    ``part_antenna``
   ===============================  ===============================  =========================  ========

The partition abstract is used inside ``rxbf_top`` only, but it is handed
over with its budgets. Its ports changed in two groups after release 1.0,
as listed below; every other port keeps its name, width and budget. The
budgets of every port are in the Margay-RXBF Interface, section 2, for both
grades, and the results in all four positions in the port budget table.

.. table:: Partition ports changed after release 1.0

   ======================  ======  ===============  =====================================================
   Port                    Dir     Release 1.0      Now
   ======================  ======  ===============  =====================================================
   ``smp_w_valid[3:0]``    in      ``smp_w_valid``  bit ``g`` is the valid of sample group ``g`` and takes
                                                    that group's input budget, 3.760 to 1.529 ns at
                                                    160 MHz (4.326 to 1.777 ns at 140 MHz)
   ``smp_e_valid[2:0]``    out     ``smp_e_valid``  ``smp_w_valid[3:1]``, unregistered, with the output
                                                    budget of sample group ``g``, 2.275 to 3.763 ns at
                                                    160 MHz (2.599 to 4.298 ns at 140 MHz)
   ``scan_in[3:0]``        in      3.57 ns          4.185 ns in mode func at 160 MHz (5.075 ns at
                                                    140 MHz), 36.95 ns in mode shift
   ======================  ======  ===============  =====================================================

The top's Liberty views are estimates, because they count each partition
through the partition's own Liberty view, and the top's SPEF holds the top
level's nets only. Flat timing of both netlists with both SPEF files
(``make flat-timing``) is the reference for paths that cross a partition.

11 Latency
==========

The latencies below are counted in clock cycles of ``clk`` on the final
netlists of both levels by ``make latency-count``, and by the testbench. The
receive latency runs from the cycle in which a sample is at ``adc_data`` to
the cycle in which the pixel of that sample index is at ``pix_data``, beyond
the programmed focusing delay. The transmit latency runs from ``tx_in`` to
``tx_out``.

.. table:: Latency, run T50

   =====================================  ==================  ==================  ==================
   Latency                                Bound               Top netlist count   Testbench
   =====================================  ==================  ==================  ==================
   Receive, beam 0                        at most 20 cycles   17                  17
   Receive, beam 1 (the worse beam)       at most 20 cycles   18                  18
   Transmit                               exactly 6 cycles    6                   6
   =====================================  ==================  ==================  ==================

The latencies are counted in cycles, so they are the same in both grades.
Release 2.0 keeps those of release 1.3. Release 1.0 had a receive latency
of 17 cycles (beam 1) and 16 (beam 0), run T20. The east column's register
of the final sum and count adds one cycle to both beams.

The pixel stream delivers one pixel per cycle during a line, beam 0 and beam
1 alternating, with ``pix_valid``, ``pix_beam`` and ``pix_data`` at 0 in
every other cycle.

12 Spare cells
==============

Each level carries 26 groups of spare cells for metal-only changes, in the
regions listed below. Every spare instance is named ``spare_<g>_<cell>``,
and its tie-low cells ``spare_<g>_tie0`` to ``spare_<g>_tie2`` drive the
nets ``spare_<g>_lo0`` to ``spare_<g>_lo2``. The cells are placed FIRM, and
the gates, tie cells and tie nets carry dont_touch.

.. table:: Spare groups

   =========  ======================================  ======  ==========================================
   Level      Region                                  Groups  Cells of a group
   =========  ======================================  ======  ==========================================
   partition  west edge, channel logic, east edge     4, 18,  2 inv_1, 2 nand2_1, 2 nor2_1, a21oi_1,
                                                      4       o21ai_1, mux2_1, buf_2, buf_8, dfrbp_1
   top        west column, east column                4, 4    the same without the flop
   top        strip below the partitions              18      the same as the partition's
   =========  ======================================  ======  ==========================================

A change connects a spare's inputs in place of their tie net, and its
output to the logic. A spare flop's clock pin is already on the level's
clock root and was balanced by the tree; its ``RESET_B`` is tied low, so
that it rests in reset, and a change reconnects ``D``, ``RESET_B`` and
``Q``. The spares are on no scan chain. The placement of each group and the
reasons for the mix are in the Implementation Notes, section 10. In the
final databases of runs C31 and T50 (``make part-measure``, ``make
top-measure``) each partition holds 390 spare cells, 4,765 um2 or 1.58% of its standard-cell area, and the top 382 spare cells, 4,344 um2 or 1.27% of its own standard-cell area.
Every spare of both levels is unused in release 2.0, which carries release
1.3's ``LAW_END`` logic in its RTL.
