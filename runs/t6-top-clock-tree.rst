.. ==========================================================================
.. t6-top-clock-tree.rst : First clock trees of the top
.. ==========================================================================

====================================
Run T6: First Clock Trees of the Top
====================================

The top was taken past placement for the first time, with the partition's
views from its routed database. Three attempts stopped in the tree stage or
just before it, each for a different reason.

1 No rows in the channels
=========================

The tree builder placed a buffer of the register tree at the west edge of
``u_part3``, and the detailed placer could not legalize it::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  clkbuf_3_7_3_clk_regs
   [ERROR DPL-0036] Detailed placement failed.

The rows were cut 20 um around every macro, which left no row in the 40 um
channels, and the next free rows were more than the placer's reach away.
Placement blockages of 20 um around the law SRAMs, with a 5 um halo
elsewhere, made the global placer diverge instead (GPL-0305): it counted the
blockages' 461,470 um2 into each fence region, whose utilization came out
negative. ``rows.tcl`` now cuts 20 um around every macro and then gives the
channels beside the partitions rows from 5 um out, 30 um of each channel.

2 A deep register tree
======================

With rows in the channels the tree was built, but the register tree was 18
to 19 buffers deep, with 4,002 um of average sink wire, and the clock
arrived at the top's registers between 2.6 and 4.7 ns at the slow corner.
Setup after the tree was -3.73 ns, and hold repair inserted 1,852 buffers,
which the detailed placer could not fit into the column fences::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 941
   [INFO CTS-0101]  Average sink wire length 4002.09 um
   [INFO CTS-0102]  Path depth 18 - 19
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1852 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Four trees were then built from the same placed database in scratch
sessions, with the legalization and repair left out, and the clock arrival
at the slow corner was read per group. The partition pins must arrive about
one view insertion delay (1.0 to 1.2 ns) ahead of the top's registers.

.. table:: Clock arrival at the slow corner by tree setting (ns)

   ===============================  ===========  =============  ==============
   Setting                          Partition    West column    Register file
                                    pins         registers      registers
   ===============================  ===========  =============  ==============
   buffers every 100 um             2.30-2.61    3.71-4.22      2.92-4.10
   same, cluster diameter 50 um     2.30-2.61    3.71-4.22      2.92-4.10
   buffers every 300 um             1.71-1.91    3.05-3.43      2.23-3.47
   100 um, no insertion delay       3.12-3.22    3.49-4.05      3.08-4.25
   ===============================  ===========  =============  ==============

Buffers every 300 um gave the lowest arrival and a partition lead of about
1.3 ns, so the top now uses ``CTS_BUF_DISTANCE = 300``. The cluster diameter
changed nothing.

3 Repair cells in the fences
============================

Repair buffers join no placement group, so hold buffers in front of the
column registers landed inside a fence where only the group's members may
stand. ``post_cts.tcl`` now adds every cell that the repair left inside a
fence to its group before legalizing.

4 Scan enable into the pclk chain
=================================

The flow's SDC leaves ``scan_en`` free, and its paths into the ``pclk`` chain
were held to the 7.14 ns bound between the clocks rather than the five core
periods that ``scan_en`` is given into ``clk`` registers, which made them
-3.3 ns. The flow now gives them the same five periods. Sign-off holds
``scan_en`` by case analysis in both modes and does not see these paths.

5 First route
=============

With these changes the top was routed for the first time. The final report
then stopped on the grid (PSM-0069): the law SRAMs' Metal5 straps, 2 um
wide, crossed the 2 um TopMetal1 straps in squares where pdngen placed no
TopVia1, so the SRAMs were off the grid. Their straps are now 4 um wide.
Flat timing of the final netlists read -1.57 ns for setup. The repair at
global route had put up to seven delay cells (``dlygate4sd3``, 0.8 ns each
at the slow corner, 0.3 ns at the fast) into paths of the coherence
weighting for hold misses that the global-route parasitics showed, and that
routing did not confirm: one such path had 0.64 ns of hold slack with its
delay cells after routing, and 0.33 ns without. Run T7 then went without the
repair at global route.
