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

The patch has 15 cells. The table below gives each function, the spare
cell that takes it and the nets on its pins.

.. table:: Spare mapping

   ======================  =================  ============================  ===============================================
   Function                Spare cell         Place (um)                    Nets
   ======================  =================  ============================  ===============================================
   address bits 1:0 = 2    spare_15_nor_a     strip, group 15 (x 1,831)     A addr[0], B _073_ (inverted addr[1]),
                                                                            Y eco_status_low
   status address          spare_15_nand_a    group 15                      A _068_ (upper bits 0), B eco_status_low,
                                                                            Y eco_status_hit_n
   status write            spare_15_nor_b     group 15                      A eco_status_hit_n, B _071_ (inverted
                                                                            access and write), Y eco_status_clear
   beam 0 event            spare_16_nor_a     strip, group 16 (x 2,071)     A _0179_, B read_en[0], Y eco_law_end_event0
   beam 0 clear            spare_16_nand_a    group 16                      A eco_status_clear, B g_part[2] wdata[4],
                                                                            Y eco_law_end_clear_n0
   beam 0 next state       spare_16_aoi       group 16                      A1 law_end_sticky[0], A2 eco_law_end_clear_n0,
                                                                            B1 eco_law_end_event0, Y eco_law_end_next_n0
   beam 0 next state       spare_16_inv_a     group 16                      A eco_law_end_next_n0, Y eco_law_end_next0
   LAW_END0                spare_16_flop      group 16                      D eco_law_end_next0, RESET_B core reset,
                                                                            Q u_reg_file/law_end_sticky[0]
   beam 1 event            spare_17_nor_a     strip, group 17 (x 2,311)     A _0179_, B read_en[1], Y eco_law_end_event1
   beam 1 clear            spare_17_nand_a    group 17                      A eco_status_clear, B g_part[2] wdata[5],
                                                                            Y eco_law_end_clear_n1
   beam 1 next state       spare_17_aoi       group 17                      A1 law_end_sticky[1], A2 eco_law_end_clear_n1,
                                                                            B1 eco_law_end_event1, Y eco_law_end_next_n1
   beam 1 next state       spare_17_inv_a     group 17                      A eco_law_end_next_n1, Y eco_law_end_next1
   LAW_END1                spare_17_flop      group 17                      D eco_law_end_next1, RESET_B core reset,
                                                                            Q u_reg_file/law_end_sticky[1]
   read value bit 5        spare_17_mux       group 17                      A0 law_end_sticky[1], A1 reg_rdata[5],
                                                                            S _142_, X eco_read_value5
   read value bit 4        spare_18_mux       strip, group 18 (x 2,551)     A0 law_end_sticky[0], A1 reg_rdata[4],
                                                                            S _142_, X eco_read_value4
   ======================  =================  ============================  ===============================================

The inverters ``u_apb_bridge/_576_`` and ``_573_``, which took
``reg_rdata[4]`` and ``reg_rdata[5]``, take ``eco_read_value4`` and
``eco_read_value5``. Each reused flop keeps its clock pin on the tree, where
the spare plan put it, and its ``RESET_B`` moves from its tie cell to the
nearest core reset net with a free load. Every other pin of the four
groups stays on its tie cell. The script finds each net and cell by name,
checks the driver and inputs of each tapped net and that each spare is
still unused, and stops with an error otherwise.
