.. ==========================================================================
.. p2-rtl-fixes.rst : RTL changes after the first placement
.. ==========================================================================

==================================
Runs P2 to T5: RTL Timing Changes
==================================

The first placement (runs P1 and T1) missed setup by 0.58 ns in the
partition and 1.15 ns at the top, each time on a path that the RTL had set
up. The RTL was changed at the cause, keeping the latency table and the
behaviour at the ports, and each level was placed again. Every change was
checked with ``signoff run --only lock,design,bench`` at the top before its
run.

.. table:: Changes and their effect

   =====  =======  ==================================================  ================================  =========
   Run    Commit   Change                                              Path it answered                  WNS after
   =====  =======  ==================================================  ================================  =========
   P2     bf855cf  ``coarse`` and ``apod`` registered at the           ``apod`` to the apodization       -0.037 ns
                   partition's south pins                              product, -0.58 ns
   T2     bf855cf  APB access copied into ``clk`` registers before     ``reg_addr`` to ``read_data``     -1.493 ns
                   it is performed; ``foc_bits`` loaded one edge       across the clocks, -1.15 ns;
                   after the accepting edge; ``VALID_ERR`` from a      ``adc_valid`` to ``foc_bits``,
                   register                                            -0.89 ns
   T3     91aceff  register file read through six local group          ``reg_addr`` to ``read_data``     -0.694 ns
                   registers, combined in the next cycle               inside ``clk``, -1.493 ns
   T4     d24a585  coherence product as two 24 x 4 products            ``cnt_e`` through the look-up     -0.894 ns
                                                                       and 24 x 8 multiply, -0.694 ns
   T5     0ebd4ce  coherence product as a carry-save tree of nine      the same path, -0.894 ns          -0.045 ns
                   rows registered as two, then one final add
   =====  =======  ==================================================  ================================  =========

In T2 the read multiplexer was no longer between the clocks, but it still
spanned the strip: its ``sg13g2_a22oi_1`` drove 0.16 pF with a 2 ns slew,

::

     1    0.158    2.051    1.568    5.142 ^ u_reg_file/_2030_/Y (sg13g2_a22oi_1)
     1    0.066    1.105    1.633    6.774 v u_reg_file/_2034_/Y (sg13g2_nand3_1)
                                    -1.493   slack (VIOLATED)

so the read now ends in the register of each group, which sits among the
registers it reads. T4 was worse than T3, because each 24 x 4 array
multiplier still ended in a ripple of the full width. In T5 the weight
selects nine partial-product rows (the rounding constant 2^15 is the ninth),
a carry-save tree of four levels reduces them to two registered rows, and the
pixel cycle holds one 32-bit add. The new product was compared with the exact
product over 20,000 random cases in an Icarus run of the unit alone, outside
the testbench.

After T5 both levels are within 5% of the period at placement, and the
global-route estimate shows no overflow.

.. table:: Before and after

   ========================  ==========  ==========  ==========  ==========
   Figure                    P1          P2          T1          T5
   ========================  ==========  ==========  ==========  ==========
   setup WNS, slow           -0.584 ns   -0.037 ns   -1.146 ns   -0.045 ns
   setup TNS, slow           -5.20 ns    -0.071 ns   -30.3 ns    -0.192 ns
   hold WNS, fast            +0.009 ns   +0.011 ns   +0.003 ns   +0.001 ns
   overflow                  0           0           51          0
   placed cells              18,924      18,982      10,977      11,807
   ========================  ==========  ==========  ==========  ==========

The remaining misses are 0.04 ns on the tap products of the partition (the
beam select, ``valid_pipe[5]``, fans out to every tap mux) and 0.04 ns on
the coherence tree at the top. Both are left for the clock tree stage, whose
repair has not been run. The clock is still ideal in every figure here, and
the top's timing rests on the placed partition's views.
