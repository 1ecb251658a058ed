.. ==========================================================================
.. p1-first-placement.rst : first placement of both levels
.. ==========================================================================

=================================
Runs P1 and T1: First Placement
=================================

Both levels were taken through synthesis, floorplan, scan swap, power grid,
global placement, scan stitching and timing repair at the RTL of commit
73ef4ae, with the flow of commit 22ac1b5. The top used timing views and an
abstract written from the placed partition, one corner per session.

.. table:: Results

   =====================  ============  ============
   Figure                 P1 (part)     T1 (top)
   =====================  ============  ============
   cells after synthesis  16,332        6,996
   cells after placement  18,924        10,977
   flops on scan chains   1,306 on 4    2,097 on 17
   setup WNS, slow        -0.584 ns     -1.146 ns
   setup TNS, slow        -5.20 ns      -30.3 ns
   hold WNS, fast         +0.009 ns     +0.003 ns
   global-route overflow  0             51
   =====================  ============  ============

The worst paths were read from the reports. None was a flow setting; each
came from the structure of the RTL.

.. table:: Worst paths

   =====  ==========================================================  =========  ===========================================
   Level  Path                                                        Slack      Cause
   =====  ==========================================================  =========  ===========================================
   part   ``apod`` pin to ``u_ch2.u_interp.weighted[18]``             -0.58 ns   the south pins fed the 12 x 8 apodization
                                                                                 multiplier directly
   part   ``valid_pipe[5]`` to ``u_ch0.u_interp.product[71]``         -0.08 ns   beam select fans out to every tap mux
   top    ``u_apb_bridge.reg_addr`` (pclk) through the register       -1.15 ns   the read mux spans the strip inside the
          file read mux to ``read_data`` (clk)                                   7.14 ns crossing bound
   top    ``adc_valid`` to ``u_law_seq.foc_bits``                     -0.89 ns   load enable from the west pin to registers
                                                                                 under all four partitions in 60% of a cycle
   top    core reset to ``u_reg_file``, recovery                      -0.42 ns   reset fanout before the tree; flow work
   =====  ==========================================================  =========  ===========================================

The 51 overflow units of T1 sat at the west edge of ``u_part0``, where
west-column nets entered the abstract's blocked area. The flow also removed
chains of up to 20 rebuffer cells after repair (-0.83 to -0.63 ns on the
same partition database), and fences now keep the west and east column logic
beside their ports.

The fixes that followed are in the record of runs P2 to T4.
