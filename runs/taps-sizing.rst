.. ==========================================================================
.. taps-sizing.rst : cell counts behind the choice of TAPS
.. ==========================================================================

========================
TAPS Sizing of rxbf_part
========================

The number of interpolator taps is the sizing parameter of the partition.
Its counts are listed below. The counts for 2 and 3 taps come from a Yosys
synthesis of the partition RTL mapped to the slow library, outside the
flow. The counts for 4 taps come from the same mapping and from the flow's
synthesis and placement (runs P1 and P2).

.. table:: Partition cells by TAPS

   ====  ===================  =====================  =================
   TAPS  Mapped, Yosys alone  Flow synthesis         Flow placement
   ====  ===================  =====================  =================
   2     6,213                not run                not run
   3     9,136                not run                not run
   4     12,679               16,332 (P1)            18,924 (P1)
                                                     18,982 (P2)
   ====  ===================  =====================  =================

The placed partition with 4 taps is 5% above the estimate of 18,000 cells,
and 3 taps would remove about a quarter of the logic, so ``TAPS`` stays at 4.
The flow's synthesis gives more cells than the plain mapping because of its
own ABC script, and placement adds scan flops and repair buffers. The logic
cells of the flow's synthesized netlist (15,607 at P1, buffers and ties
aside) lie well within the ceiling of 36,000.
