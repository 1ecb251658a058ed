.. ==========================================================================
.. implementation.rst : Margay-RXBF implementation notes
.. ==========================================================================

=====================================
Margay-RXBF Implementation Notes
=====================================

The partition ``rxbf_part`` is hardened once and placed four times in the top
level ``rxbf_top``. Both levels run OpenROAD-flow-scripts on IHP SG13G2 with
the team's own floorplan, pin, power grid, scan and repair hooks in
``flow/scripts``. The constraints are in ``constraints/LEVEL``, one file for
each mode, and ``make`` rebuilds each stage from them (section 8). Every
figure in this document names the run that produced it.

1 Partition floorplan
=====================

1.1 Outline
-----------

The partition is 1,000 um by 1,031.94 um. Its core is inset by 4.8 um and
3.78 um (one site and one row), which leaves room for the edge pins, and
holds 271 rows. The outline follows from the specification's 52%
utilization and the cell area of the 160 MHz grade, as shown below.

.. table:: Partition area

   ==================================================  ==============
   Quantity                                            Area
   ==================================================  ==============
   standard cells after routing at 6.25 ns (run C26)   301,285 um2
   of which spare cells                                4,765 um2
   four RM_IHPSG13_2P_256x16_c2_bm_bist                230,082 um2
   cells and SRAMs without the spares                  526,602 um2
   core, 990.4 um by 1,024.38 um                       1,014,546 um2
   ==================================================  ==============

The outline of runs C1 to C5 (1,000 um by 980 um) gave 53.8% after routing,
so the partition grew by 33.04 um in height to 1,013.04 um, which brought the
cells of release 1.x to 52.0%. At 6.25 ns the cells took 53.4% of that core
with the spares and 52.9% without (run C26), so the partition grew by five
more rows (18.9 um), which gives 51.9% without the spares and 52.4% with
them. Height was chosen over width. A taller partition widens the middle
band, which carries every east-west bus (144 sample feedthroughs, the
128-bit transmit bus, the partial sum and count) and their pins, while a
wider one would lengthen every sample, transmit and sum crossing of the
partition against its port budget, and the sample bus to ``u_part3`` crosses
three partitions. The top grows by the same height each time and keeps its
width, so the channels between partitions are unchanged.

1.2 SRAMs and middle band
-------------------------

Each channel's SRAM sits in a corner of the core, flush with its edges. The
macro pins lie along one long edge, so the southern pair is mirrored and the
northern pair upright, and all pins face the middle band. The placement of
run C28 is listed below (in um).

.. table:: Partition SRAM placement

   =========================  ===========  ====================  ===================
   Instance                   Orientation  Lower left            Upper right
   =========================  ===========  ====================  ===================
   ``u_ch0.u_sram.u_macro``   MX           (4.80, 3.78)          (424.75, 140.75)
   ``u_ch1.u_sram.u_macro``   R0           (4.80, 891.19)        (424.75, 1028.16)
   ``u_ch2.u_sram.u_macro``   MX           (575.09, 3.78)        (995.04, 140.75)
   ``u_ch3.u_sram.u_macro``   R0           (575.09, 891.19)      (995.04, 1028.16)
   =========================  ===========  ====================  ===================

The rows are cut 20 um around every SRAM, so no cell stands in the halo and
the routes into the macro pins have room. The read data registers are placed
by the placer at the halo's edge in front of the pins. The middle band
between the halos runs from y = 160.75 um to y = 871.19 um and holds the
channel logic and every east-west bus. The two gaps between the SRAMs of one
row, 150 um wide, also take cells.

2 Top floorplan
===============

The top die is 4,450 um by 1,452.9 um with its core inset by about 15 um. The
four partitions stand upright in one row along the north edge of the core,
and the strip below them holds the law SRAMs and the top logic. The widths
across the die add up as follows.

.. table:: Top outline across the die

   =====================================  ===========
   Region                                 Width
   =====================================  ===========
   core margins                           29.68 um
   west column                            90 um
   four partitions                        4,000 um
   channels (39.6, 3 x 39.68, 40 um)      198.64 um
   east column                            131.68 um
   =====================================  ===========

The partition origins are placed on the routing grid (0.48 um across,
0.42 um up), so that each top pin lines up with the partition pin that it
faces, and each channel is up to 0.48 um narrower than 40 um. The
partitions occupy y = 408.24 um to 1,440.18 um (run T46). The strip below
holds the four RM_IHPSG13_1P_256x64_c2_bm_bist macros along the south edge
of the core, in MX with their pins facing north, with equal gaps of
256.48 um between them and beside the core edges, and the 274 um between the
strip's macros and the partitions holds the strip logic. ``u_law_sram0`` and
``u_law_sram1`` (beam 0) lie in the west half, ``u_law_sram2`` and
``u_law_sram3`` (beam 1) in the east half.
The rows are cut 20 um around every macro. The channels beside the
partitions then get rows back from 5 um out to the halo, 30 um of each
40 um channel, because the clock tree places buffers at the partitions'
edges and the detailed placer could not legalize them with no row within
reach (DPL-0036). Placement blockages around the law SRAMs in place of the
wider halo made the global placer diverge (GPL-0305), because it counts
their area into every fence region. The column fences are rounded to the
site grid toward the partitions, so that both column channels stay within
40 um.

Two inclusive placement regions keep the column logic at its edge. The west
column region holds ``west_samples``, ``sample_valid`` and ``tx_west``. The
east column region holds ``tx_out`` and every cell of ``u_coherence``. Both
span the height of the partition row. Four more regions hold the register
groups of the partitions (``u_reg_file/g_part[k].u_group``), each under the
span of its partition's ``coarse`` and ``apod`` pins, 40 um wider on each
side and 195 um deep below the partition's channel edge. A group's 96
outputs then run straight up into its partition, and only the copy of the
APB access, the commit and the read value cross the strip.

The flow estimates wire parasitics with the platform's layer figures, except
for the capacitance of Metal2 to Metal5, which ``flow/scripts/layer_rc.tcl``
sets at both levels from a fit to sign-off's extraction of run T9 (run
record RC Correlation of the Top). The platform's figure for Metal5 was 0.40
times the extraction, so the strip's long Metal5 nets were repaired to a
fraction of their load and missed slew and capacitance at sign-off. The
partition used the platform's figures until release 1.2, when its 443 um net from the
last adder gate into the east sum register was left at 1.69 ns of slew
(runs C20 to C22, design review DR-63). The partition's repair at global
route also aims setup at 0.25 ns and holds slew to 1.0 ns, a limit of the
flow's alone (``flow/scripts/part_route.tcl``).

3 Pins
======

3.1 Partition
-------------

Every west pin has an east pin at exactly its height where one drives the
other in the next instance, so the buses cross each channel straight. The
pins are placed by edge as listed below.

.. table:: Partition pins

   ======  ===========  =======================================================
   Edge    Layer        Pins, in order from south or west
   ======  ===========  =======================================================
   West    Metal3       ``smp_w_data`` interleaved by group (bit ``i``, then
                        ``i+48``, ``i+96``, ``i+144``), ``smp_w_valid[3:0]``
                        interleaved in the same way in the middle, 196 pins at
                        a 3.36 um pitch
   West    Metal5       ``tx_w[63:0]``, ``sum_w``, ``cnt_w``, ``tx_w[127:64]``,
                        157 pins at a 4.2 um pitch
   East    Metal3       ``smp_e_data[i]`` level with ``smp_w_data[i]``,
                        ``smp_e_valid[g]`` level with ``smp_w_valid[g]``
   East    Metal5       ``tx_e``, ``sum_e`` and ``cnt_e`` level with their
                        west counterparts
   South   Metal2, 4    120 pins, alternating layers at a 0.96 um pitch, in the
                        gap between the southern SRAMs, ``clk`` and ``rst_n``
                        in the middle
   ======  ===========  =======================================================

The interleaving puts ``smp_w_data[i+48]`` one slot above ``smp_e_data[i]``,
so each sample feedthrough jogs by one pin pitch only.

3.2 Top
-------

``adc_data[i]`` and ``adc_valid`` sit on Metal3 at the height of the
``u_part0`` pin that their west column register drives, and ``tx_in[i]`` on
Metal5 at the height of ``tx_w[i]``. ``tx_out[i]`` sits at the height of
``u_part3``'s ``tx_e[i]``, and the pixel stream around the height of its
``sum_e`` and ``cnt_e``. The south pins sit in the gaps between the law
SRAMs: APB with ``pclk`` and ``presetn`` in the western gap, ``clk``,
``rst_n`` and the law stream in the middle gap, and ``scan_en``,
``test_mode`` and chain 16 in the eastern gap. The scan ports of each
partition's chains sit in the gap nearest that partition's scan pins
(``u_part0``'s west of the first law SRAM), because each ``scan_in`` drives
its partition directly and its 50% input budget leaves no time to cross the
strip.

4 Power grid
============

Each level has one domain with the nets ``VDD`` and ``VSS``. The SRAM pins
``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. The
straps of each grid are listed below.

.. table:: Power grid straps

   =========  ==========================  =========  ========  =======  =======
   Level      Region                      Layer      Width     Pitch    Offset
   =========  ==========================  =========  ========  =======  =======
   partition  rows                        Metal1     0.44 um   rails
   partition  whole partition, pins       TopMetal1  4.0 um    60 um    15 um
   partition  VSS, southern SRAM gap      TopMetal1  4.0 um    single   510 um
   partition  over each SRAM              Metal5     2.0 um    10 um    4 um
   top        rows                        Metal1     0.44 um   rails
   top        strip, columns, channels    TopMetal1  2.0 um    20 um    5 um
   top        whole die, pins             TopMetal2  4.0 um    40 um    10 um
   top        over each law SRAM          Metal5     4.0 um    20 um    4 um
   =========  ==========================  =========  ========  =======  =======

The SRAM supply pins run upright on Metal4, so the Metal5 straps of the macro
grids cross them and are joined down to Metal4 and up to TopMetal1. The
partition's TopMetal1 straps are its supply pins. At the top they are joined
to the TopMetal2 straps by a macro grid with connections only, and the top's
own TopMetal1 straps stop at the partition outlines. In the 150 um gap
between the southern SRAMs the regular pattern leaves VDD two straps and VSS
one, and the VSS drop rose to 0.247% there (run C24). One more VSS strap,
midway between that VSS strap and the next VDD strap, gives each VSS rail in
the gap a second via stack. The IR-drop limit is 1.5% for each level, as the
specification states. Sign-off's static analysis gave the partition 0.058%
on VDD and 0.063% on VSS (run C28), and the top 0.103% and 0.113% (run
T46). The law SRAMs' Metal5 straps are 4 um wide at a 20 um pitch, because
pdngen placed no TopVia1 in the 2 um by 2 um crossings of 2 um straps with
the top's TopMetal1 straps.

5 Clock tree
============

Each level's tree is built by the flow's tree builder with clusters of at
most 8 sinks and a buffer distance of 100 um, because the kit's fanout limit
of 8 also binds the tree. The builder puts macro clock pins on a tree of
their own, so ``flow/scripts/pre_cts.tcl`` takes the SRAM clock pins off the
clock net first, and ``flow/scripts/post_cts.tcl`` joins each one to a leaf
net of the register tree that has fewer than 8 sinks. Among the leaves
within 200 um of the pin the earliest is taken, because an early SRAM clock
gives the read path more time and the SRAM inputs more hold margin, and the
inputs have setup slack to spare. At the top, the partitions' clock pins
stay on the tree as macro sinks, and the builder balances them against the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the partition's
timing views.

The top's clock nets run for millimetres. The platform estimates clock
wires at 2.5 ohm/um, and with that figure the arrivals after placement were
1.1 ns later than after routing (run T7). The top therefore estimates clock
wires as Metal4 before and after its tree (``top_pre_cts.tcl``,
``top_post_cts.tcl``) and routes clock nets on Metal4 to TopMetal1, places
tree buffers every 300 um, splits any tree net that the builder left with
more than 8 sinks, and delays the east column's leaf nets with buf_16 stages
if the column is clocked before the registers of ``u_part3`` that feed it.
Before those steps ``top_post_cts.tcl`` moves every register that the
builder left on a branch net among leaf buffers to the nearest leaf of its
own tree with room (``tx_out[66]`` hung 560 um from its driver in run T9 and
saw 241 ps of clock slew), and gives each clock sink farther than 400 um
from its driver a buf_16 beside it (the macro tree's leaves for the
partitions and the law word clock gates stood up to 1.2 mm away). The flow
measures the worst clock-pin slew of each routed level, SRAM and partition
clock pins included, at the slow, typical and fast corners (``make
part-clock-slew``, ``make top-clock-slew``) before sign-off, and fails on a
pin over 150 ps. At the slow corner the worst was 82.2 ps in run C31 and
125.1 ps in run T50, at ``u_law_sram2``'s clock pin.

After the tree, the hook reads the SDC again with the tree marked as built,
so that the port budgets count from the mean clock arrival, and repairs setup
and hold with the hold margin of each level (0.15 ns in the partition, where
sign-off's extraction read the SRAM data pins up to 0.025 ns worse than the
flow's, and 0.10 ns at the top). At both levels ``post_cts.tcl`` then
removes chained rebuffer cells with ``post_repair.tcl``, as after the
placement's repair. At 6.25 ns the tree stage's repair strung 92 of them in
chains on the partition's ``sum_w`` inputs, with setup at -0.199 ns after
it, and without them the same database gave -0.126 ns with hold unchanged
(run C26).

In the partition, ``sram_hold.tcl`` puts a delay cell at each SRAM input
with less than 0.30 ns of estimated hold slack before global routing,
because the flow's repair could not reach those pins after routing
(RSZ-0064). ``sum_buffers.tcl`` then puts a buf_8 beside the driver of each
partial-sum and count register that lies farther than 150 um from it, and
marks the buffer dont_touch so that the repair keeps it. The registers are
fenced at the east pins, so the last adder gate drives the whole wire to
them. In run C27 sign-off read an xnor2_1 driving 89.6 fF at 1.16 ns of slew
into ``sum_e[21]`` (setup -0.041 ns), where the flow had read a setup slack
of +0.124 ns. Run C28 buffered 29 registers in this way. ``part_route.tcl``
then puts an antenna diode on each SRAM input net, or moves the net's tie
cell, into the nearest row beyond the SRAM's pin edge, because the SRAM
abstract carries no antenna values and the router therefore protects no
SRAM pin (run C12). At the top the repair at global route fixes hold only
below zero, because with the 0.10 ns margin its delay cells for hold misses
that routing did not confirm cost the pixel path 1.5 ns (run T6), and
``block_diodes.tcl`` repairs slew, capacitance and fanout once more before
global routing and puts delay cells at the law SRAMs' inputs short of hold.

6 Scan
======

Every flop is swapped for its scan equivalent after the floorplan, before
the power grid is built, because the scan swap fails once the grid exists.
The scan enables join ``scan_en`` at the swap. After global placement the
chains are stitched by location: the flops of each clock are shared out in
order of x, each chain taking the share nearest the point where its segment
starts, and each chain is then ordered nearest-neighbour from there. At the
top, each ``scan_in[4p+j]`` port drives chain j of ``u_part<p>`` as the RTL
connects them, and the top segment follows the partition's ``scan_out[j]``
pin, so that every partition input keeps its RTL connection. A flop whose data
comes from a tie cell or from a register of another clock is a
synchronizer's first stage, and no chain ends on one. The chains are listed
below.

.. table:: Scan chains

   =========  ===========  =====  =================================================
   Level      Chains       Clock  Path
   =========  ===========  =====  =================================================
   partition  0 to 3       clk    ``scan_in[j]`` to ``scan_out[j]``
   top        4p+j         clk    ``scan_in[4p+j]``, ``u_part<p>`` chain j, top
                                  segment, ``scan_out[4p+j]``
   top        16           pclk   ``scan_in[16]`` to ``scan_out[16]``
   =========  ===========  =====  =================================================

In the flow the SDC leaves ``scan_en`` and ``test_mode`` free, so that shift
paths get hold repair with the functional ones. Sign-off holds ``test_mode``
by case analysis in each mode and ``scan_en`` in mode func. In mode shift
``scan_en`` is timed against its 20 ns budget to every scan flop and clock
gate, at the top against both clocks, and the timing views of both levels
carry its checks.

The flow's port buffering runs before the stitching. A chain therefore
starts at the output of the buffer behind its ``scan_in`` port, and each
``scan_out`` port gets a buffer of its own, placed beside the chain's last
flop, because that flop also drives its functional loads. In run T23 the
buffer stood at the port, and a west column flop that ended a chain drove
1.2 mm of wire to it, which slowed its sample bit into ``u_part0`` past the
crossing budget. A ``scan_in`` port that the RTL leaves unread
(``scan_in[16]`` at the top) gets no buffer from the flow, and the stitching
puts one behind it.

6.1 Port cells
--------------

The flow buffers every port that meets logic, but leaves nets that join two
ports alone. After global placement ``flow/scripts/port_buffers.tcl`` gives
each of the 144 sample feedthroughs of the partition a buf_8 behind its west
pin, which drives the whole width of the partition (about 280 fF), and a
buf_4 ahead of its east pin. The same script puts an antenna diode
(``sg13g2_antennanp``) on every input port, because the top's wires reach
the gates inside through an abstract that carries no antenna values. The
clock ports get their diodes after the tree is built, since the tree builder
stops on a diode in the clock net. At the top, ``flow/scripts/block_diodes.tcl``
puts a diode beside each gate that a partition output drives, before global
routing, for the same reason. The partial-sum and count outputs of
``u_part0`` to ``u_part2`` drive a channel's wire and the buf_8 at the next
partition's pin, so the top gives each of the 29 outputs of ``u_part3`` a
buf_8 just outside its pin as well (``flow/scripts/sum_outputs.tcl``), and
keeps the net between them from the repair. Without it they drove the
coherence weighting across the east column, and the port budget table read
them 0.080 ns late inside (run T48).

6.2 Partition inputs and the stricter antenna deck
--------------------------------------------------

The stricter antenna deck (``make antenna-strict``) found gate shapes
inside ``u_part2`` on the top's GDS of the release runs T30 and T34: the
partition's hold delay cells behind ``coarse[28]``, at a ratio of 258.4
against the limit of 200, and behind ``scan_in[0]``, at 201.5, under the 220
that may stand. The tree stage's hold repair had
put each delay cell at its pin, and legalization had pushed the pin's diode
away (in run C18 57 um and 45 um from the pins), so the top's wire into the
pin charged the delay cell's gate on a lower metal than the one that
reached the diode. The partition's abstract carries no antenna values, so
the top cannot see this. Two steps now guard it, and both are kept:

- Inside the partition, ``flow/scripts/part_route.tcl`` moves each input's
  diode to the free place nearest its pin before global routing and fixes it
  there, after the tree stage's hold repair, and reports the inputs where a
  gate stands nearer the pin than the diode. On C18's tree database it
  placed 467 diodes, at most 13.5 um from the pin, with no gate nearer; on
  C18's final database, without the step, 104 inputs had a gate nearer the
  pin than the diode. The repair at global routing can still add a delay
  cell behind a pin, so ``make part-measure`` reports the same figure on the
  final database, which in run C28 had its farthest diode 13.5 um from the
  pin and no gate nearer. This protects the partition for any wire that the
  top brings, as long as the router joins the diode on the pin's own metal.
- At the top, ``flow/scripts/block_diodes.tcl`` puts a diode just outside
  the partition's edge beside each partition input that a top cell drives
  from 50 um or more (443 in run T35), so that a long top wire has its own
  diode whatever the partition's router did inside. Inputs driven by a
  neighbouring partition, from under 50 um, are left alone. In run T35 this
  step alone left no shape over a limit. The halo beside a partition has no
  rows and the register group fences below the partitions start past it,
  so a diode inside a fence's span joins that fence's group; on T34's tree
  database the 443 diodes were then legalized at most 30.5 um from their
  pins, where T35's had moved up to 185 um.

On the GDS of runs C28 and T46 the stricter deck found no shape over a limit
and none that may stand, at either level. The partition's step alone has
not been measured against the stricter deck on a top GDS, and the top's step
depends on the top's wire length, so the release keeps both. Each diode
adds the load of one ``sg13g2_antennanp`` input to its net, which the views
(partition) and the top's timing carry, and the port budget table is rebuilt
from the release run.

7 Port budgets
==============

7.1 Partition
-------------

The partition budgets hold in all four positions and in both grades. Each
is a share of the ``clk`` period P, so that one layout serves both
(specification, section 11). The constraints of mode func take P = 6.25 ns,
and ``RXBF_PERIOD=7.14`` times the same layout as the 140 MHz grade. The
budgets split the P - u left after the setup uncertainty u of 0.215 ns
(6.925 ns at 7.14 ns, 6.035 ns at 6.25 ns), and the inside share of each
segment is what the partition's own paths may take, derate and setup
included. The sample bus follows the specification, section 8: a crossing
with its channel takes 0.119 P pin to pin (0.850 ns and 0.744 ns), and the
path from ``smp_w_data`` to the sample register 0.364 P (2.599 ns and
2.275 ns). Group ``k`` of 48 sample bits (``smp_w_data[48k+47:48k]``) has
``k`` instances to cross before its own sample register, so it may arrive
``k`` crossings earlier than group 0 in the worst position. The budgets are
listed below as maximum delays outside the partition against the mean clock
arrival, rounded to the picosecond as in Margay-RXBF Interface, section 2.

.. table:: Partition port budgets (func)

   ============================================  ====  ===============  ===========  ===========  ===============================================
   Ports                                         Dir   Budget           140 MHz, ns  160 MHz, ns  Derivation
   ============================================  ====  ===============  ===========  ===========  ===============================================
   ``smp_w_data[47:0]``, ``smp_w_valid[0]``      in    P - u - 0.364 P  4.326        3.760        0.364 P inside to the sample register
   ``smp_w_data[95:48]``, ``smp_w_valid[1]``     in    P - u - 0.483 P  3.476        3.016        one crossing of 0.119 P more
   ``smp_w_data[143:96]``, ``smp_w_valid[2]``    in    P - u - 0.602 P  2.627        2.273        two crossings more
   ``smp_w_data[191:144]``, ``smp_w_valid[3]``   in    P - u - 0.721 P  1.777        1.529        three crossings more
   ``smp_e_data[47:0]``, ``smp_e_valid[0]``      out   0.364 P          2.599        2.275        group 0 of the next instance
   ``smp_e_data[95:48]``, ``smp_e_valid[1]``     out   0.483 P          3.449        3.019        group 1 of the next instance
   ``smp_e_data[143:96]``, ``smp_e_valid[2]``    out   0.602 P          4.298        3.763        group 2 of the next instance
   ``tx_w``                                      in    0.477 P          3.406        2.981        0.462 P in the west neighbour, 0.015 P channel
   ``tx_e``                                      out   P - u - 0.462 P  3.626        3.148        0.462 P inside from the clock
   ``sum_w``, ``cnt_w``                          in    0.225 P          1.607        1.406        0.210 P in the west neighbour, 0.015 P channel
   ``sum_e``, ``cnt_e``                          out   P - u - 0.210 P  5.426        4.723        0.210 P inside from the clock
   ``coarse``, ``apod``, ``rst_n``               in    0.350 P          2.499        2.188        from the registers below the partition
   ``foc_bits``                                  in    0.210 P          1.499        1.313        from the registers below the partition
   ``pos``                                       in    0.25 ns          0.250        0.250        tie cell beside the pin
   ``delay_sat``                                 out   P - u - 0.350 P  4.426        3.848        0.350 P inside from the clock
   ``scan_in``                                   in    P - u - 1.85 ns  5.075        4.185        1.85 ns inside to the first scan flop
   ``scan_en``, ``scan_out``                     both  0.50 P           3.570        3.125        half the period on each side
   ``test_mode``                                 in    0                0.000        0.000        set before a test and then held
   ============================================  ====  ===============  ===========  ===========  ===============================================

Each group of 48 sample bits has a valid of its own, which takes the group's
budgets, because it crosses the same instances through the same feedthrough
positions. In release 1.0 one valid pin fed each partition in turn and could
hold no single budget pair, since the output of ``u_part0`` had to leave time
for three more crossings (3.06 ns outside against 1.75 ns, run T20).

A channel between instances is 40 um of wire, which takes a few picoseconds,
so it keeps 0.015 P of each ``tx_w``, ``sum_w`` and ``cnt_w`` budget
(0.107 ns and 0.094 ns), and the rest goes to the partition. The first
constraints of release 2.0 kept 4.55% of the period for it, the share of the
0.325 ns of releases 1.x, which at 6.25 ns left 4.438 ns inside for the path
from ``sum_w``, where run M1 read 4.615 ns (design review DR-72). The
partition now keeps 0.775 P - u from ``sum_w`` and ``cnt_w`` (5.319 ns and
4.629 ns) and 0.523 P - u from ``tx_w`` (3.519 ns and 3.054 ns).

The top's ``scan_in`` ports carry half the period outside as a port budget,
and their wire from the south edge to a partition took up to 1.35 ns more
(run T19), so a 50% split held in no position in mode func. The partition
keeps 1.85 ns from ``scan_in`` to its first scan flop, where its own path
took at most 1.70 ns, and the top the rest of P - u. That share does not
scale with the period, so it is a larger part of 6.25 ns than of 7.14 ns. In
mode shift the partition keeps the same 1.85 ns, so ``scan_in`` takes
36.95 ns outside, the 40 ns period less that mode's setup uncertainty of
1.2 ns and the 1.85 ns, and ``scan_en`` and ``scan_out`` take half the
period, 20 ns, on each side.

The reset reaches each partition from a register below it
(``reset_stage``). In release 1.0 one net from the synchronizer served all
four partitions, and ``u_part1`` took 2.515 ns outside against its 2.5 ns.
The register leaves the partition 0.650 P - u for its own reset tree and
recovery (4.426 ns and 3.848 ns).

The sum and count leave the partition from registers fenced within 40 um of
their east pins (``part_floorplan.tcl``). Placed among the channel logic in
release 1.0, their path to the pins took 0.15 to 0.22 ns more than the
1.5 ns inside budget of that release. The path into them from ``sum_w`` has
the 0.775 P - u given above.

Every minimum delay is 0, which
checks hold against the earliest arrival. In shift mode the functional ports
take 45% of the 40 ns period each, which leaves the sample feedthrough a
tenth of it. The inputs are driven by ``sg13g2_buf_2`` and the outputs load
15 fF, as at the top, but the timing views are written without drivers.

The budgets are checked in all four positions by ``make budget-table`` with
flat timing and sign-off's SPEF files, in setup at the slow corner and hold
at the fast one, and the table that it writes is the port budget table
(rxbf_part Port Budgets). On the databases of runs C28 and T46 at 6.25 ns
every group met its budget in hold. In setup every group met except the
partial sum and count inputs of ``u_part1`` to ``u_part3``, which took
1.636 to 1.885 ns outside against their 1.406 ns, while the partition's own
paths from those pins had +0.961 ns or more of slack against the 4.629 ns
inside. The whole partial-sum chain had +0.179 ns in flat timing (run T46).

For hold the partition promises only that an output changes no earlier than
its clock arrival at its registers, and asks only that an input changes no
earlier than that. The top's hold repair therefore times every partition
clock-to-output arc, at its early side, as the view's smallest insertion
delay of the corner, and the hold check of every input that the top's own
logic drives as the view's largest (``hold_budget.tcl``, before the repair
after the clock tree, after global routing and in the ECO). The top itself
then holds each port to its minimum outside time of 0. In release 1.0 the
top met hold at the east column only on the partition's own register and
wire delay (-0.241 ns outside at ``u_part3``'s transmit outputs, run T20).
An input that another partition drives keeps the view's own check, because
the driving output already stands at its budget. Holding both ends of those
buses at the extreme insertion delays put 1,402 hold buffers into them and
left setup at -1.10 ns after the clock tree (run T24).

7.2 Top
-------

The top budgets are the specification's, as shares of the period of each
port's clock: ADC input 40%, transmit input and output 50%, pixel output
45%, law stream 50%, APB 50% of the ``pclk`` period, and scan 50% of the
period of the clock of each chain. Margay-RXBF Interface, section 1, gives
them for both grades. In shift mode every port takes 50% of 40 ns.
``rst_n`` and ``presetn`` are asynchronous and keep only a bound of one
``clk`` period with no hold check, 7.14 ns or 6.25 ns by grade in mode func
and 6.25 ns in mode shift. So do the paths between ``clk`` and ``pclk``,
which cross only through the APB handshake's two-stage synchronizers with
held data.

The port budgets count from the mean clock arrival of the registers that a
layout shows: at the top its own, in flat timing of both levels all of them.
The tree reaches the partitions' registers earlier, so the mean over both
levels lies 0.066 ns before the top's at the fast corner (run T30), and an
input that the top's sign-off held with that much slack missed hold in flat
timing (design review DR-47). The top's flow therefore sets the minimum
delay of each input port that counts from ``clk`` to that difference below
zero, estimated from the top's registers, each partition's clock pin and the
partition's register count and mean arrival from its clock pin, which
``write_views.tcl`` writes beside each view (``hold_budget.tcl``, at the
tree stage on placement estimates and in each ECO round on its extraction;
the stage before global routing keeps the tree's value). ``test_mode``,
which every sign-off mode holds by case analysis, keeps its own. Sign-off
reads the constraints anew, so only the repair sees the shift.

8 Flow and checks
=================

Each stage runs again only when the content of one of its inputs changes.
``flow/scripts/run_stage.sh`` keeps a hash of the committed inputs and of
the previous stage's stamp in ``build/LEVEL/STAGE.stamp``. The targets are
listed below.

.. table:: Make targets

   ==========================  ================================================
   Target                      Result in ``build/LEVEL``
   ==========================  ================================================
   ``part-synth``              synthesized netlist and database
   ``part-floorplan``          pins, scan swap, SRAMs, rows and power grid
   ``part-place``              placement and scan stitching
   ``part-repair``             timing repair after placement
   ``part-cts`` to             clock tree, routing, fill, metal fill and GDS
   ``part-final``
   ``part-views``              abstract, GDS and slow, fast and typical
                               timing views of the routed partition, one
                               corner a session, in ``build/rxbf_part/views``
   ``top-synth`` to            the same stages for the top, which reads the
   ``top-final``               partition views, with ``top-eco`` between
                               routing and finishing
   ``part-report``,            cells, slack, worst paths and a global route
   ``top-report``              as the congestion estimate
   ``ci-flow``                 the partition through repair, then
                               ``part-check-placed``, ``check-floorplan`` and
                               ``check-floorplan-bad``
   ==========================  ================================================

The top's ECO stage (``flow/scripts/eco.tcl``) works on the routed
database with the flow's own extraction, scaled by 1.12 at the slow corner
and 0.88 at the fast one as sign-off scales it. It buffers SRAM pins over
their limits or within 10% of them, repairs the other slew, capacitance and
fanout misses with a 10% margin, puts a buf_8 behind each standard-cell
output on a path under the setup margin whose slow-corner slew exceeds
0.8 ns, then repairs setup and hold with margins of 0.06 ns, legalizes with every unchanged cell locked, destroys the wires of
the touched nets and routes them again incrementally. An SRAM whose read is
under the setup margin takes its clock from the net ahead of its leaf
buffer, where that net has at most 0.12 ns of slew at the leaf buffer, and
an output that the repair leaves over its capacitance limit gets a buf_8 at
its driver. The repair delays all the failing loads of a driver together, so
a register that drives both a partition input and the next scan flop broke
the partition's setup budget (run T49). A scan data pin still under the hold
margin after the repair therefore gets a delay cell of its own, where its
setup slack is 1 ns or more. Cells that the repair's own legalization moves
are routed again with the new ones. It runs in two rounds
(``flow/scripts/eco_rounds.sh``), the second on the first round's routed
database, because a rerouted net can slow a path that the round read as met
(run T21), and in a third where the second still leaves a miss (run T37,
where each round's buffer behind a slow driver left the next buf_1
repeater of the APB broadcast to the register groups as the slow driver). Each round fails on a routing
or antenna violation and on a slack that falls below zero or below a miss
that was there before. Before it, the repair at global route aims setup at
a 0.3 ns margin and hold at none (``block_diodes.tcl``), because the estimate
there read the count path into the coherence weighting 0.42 ns better than
the routed extraction (run T13).

``part-check-placed`` fails on a constraint that matches nothing, on what
``check_setup`` reports (unconstrained endpoints, unclocked registers,
missing input delays, loops), on a macro outside the core, off the
manufacturing grid or overlapping another, on an illegal cell placement and
on a supply pin that reaches no grid. Make runs every recipe with
``pipefail``, so a check that is piped into ``tee`` ends make with its own
status. ``scripts/check_floorplan.tcl`` holds
the placed design and the flow settings to the targets of sections 1 to 6:
routing and supply pin layers against the locked limits, utilization,
keep-outs, pin sides and heights, macro orientation, the chain count and
every scan flop on a chain. At the top it follows chain 4p + j into
``u_part<p>`` at ``scan_in[j]`` and on from that partition's
``scan_out[j]``, and fails a chain that enters another partition pin or
none. ``check-floorplan-bad`` applies ``tests/cases/floorplan_bad.tcl`` to
the placed partition in memory and expects the check to fail;
``top-check-floorplan-bad`` (outside CI, which builds no top) applies
``tests/cases/floorplan_top_bad.tcl`` to the placed top, which cuts one
chain where it leaves a partition and crosses two at a partition's inputs. ``make fill-overlap`` reads the merged top GDS
and fails where the top's metal fill overlaps a partition's fill or metal
inside its outline (section 11).

9 Results
=========

The results of each run, with their worst paths and the changes that
followed, are kept in the run records. The latest routed runs of both levels,
C31 and T50 at 6.25 ns, are listed in the run table and the README. The
partition's figures are sign-off's. The top's timing rests on the
partition's Liberty views, which leave out paths inside the partition, so
flat timing across both final netlists (``make flat-timing``) is reported
beside it, and ``make flat-timing-140`` times the same layout in mode func at
7.14 ns for the 140 MHz grade. The timing of runs C31 and T50 is listed
below, setup at the slow corner and hold at the fast one, with sign-off's
SPEF files in the flat sessions. Mode shift times ``scan_en`` as well.

.. table:: Timing of runs C31 and T50

   ==============================================  ==========  ==========
   Check                                           Setup       Hold
   ==============================================  ==========  ==========
   partition sign-off, 6.25 ns (run C31)           +0.064 ns   +0.077 ns
   top sign-off, 6.25 ns (run T50)                 +0.010 ns   +0.056 ns
   flat across both levels, func, 6.25 ns          +0.010 ns   +0.046 ns
   flat across both levels, shift, 40 ns           +1.345 ns   +0.046 ns
   flat across both levels, func, 7.14 ns          +0.900 ns   +0.046 ns
   ``scan_en`` in the partition, shift, 40 ns      +15.058 ns  +0.301 ns
   ``scan_en`` at the top, shift, 40 ns            +12.171 ns  +0.317 ns
   ==============================================  ==========  ==========

10 Spare cells
==============

Each level carries spare cells that a metal-only change can wire in, in
groups named ``spare_<g>_<cell>`` (``flow/scripts/spares.tcl``). A group is
one row segment of 48.48 um holding the cells below, abutted from west to
east, and their three tie-low cells. The groups in the top's west and east
columns hold no flop (34.56 um, 130.64 um2): the column clock steps of the
top's tree stage move or delay a clock leaf only when every sink on it is a
column register, and a spare flop clustered with them would hold its leaf
on the tree builder's own tree.

.. table:: One spare group

   ==================  ======================  =====  ==========
   Name suffix         Cell                    Count  Area, um2
   ==================  ======================  =====  ==========
   ``inv_a, inv_b``    ``sg13g2_inv_1``        2      10.89
   ``nand_a, nand_b``  ``sg13g2_nand2_1``      2      14.52
   ``nor_a, nor_b``    ``sg13g2_nor2_1``       2      14.52
   ``aoi``             ``sg13g2_a21oi_1``      1      9.07
   ``oai``             ``sg13g2_o21ai_1``      1      9.07
   ``mux``             ``sg13g2_mux2_1``       1      18.14
   ``buf``             ``sg13g2_buf_2``        1      9.07
   ``bufx8``           ``sg13g2_buf_8``        1      23.59
   ``flop``            ``sg13g2_dfrbp_1``      1      52.62
   ``tie0`` to         ``sg13g2_tielo``        3      21.77
   ``tie2``
   total                                       15     183.26
   ==================  ======================  =====  ==========

The mix covers the usual small fixes: an inverted or gated enable (inverter,
NAND, NOR), a term added to a condition (AND-OR and OR-AND inverted), a
select (mux), a drive fix (buf_2, buf_8) and a missing or extra pipeline
register with the level's reset (flop).

10.1 Number and place
---------------------

The groups stand where a logic fix would be needed, at a pitch that puts a
group within about 130 um of any cell of the region, so that a fix costs
little more wire than the logic that it changes already has.

.. table:: Spare groups by level and region

   =========  ============  ======  =====================================================
   Level      Region        Groups  Anchors (lower left, um) and logic served
   =========  ============  ======  =====================================================
   partition  west          4       x = 15 at y = 247, 420, 593, 766: west sample
                                    registers and the west pins' logic
   partition  middle        18      x = 190, 380, 570, 760 at the same four heights,
                                    and x = 477 at y = 70 and 940 (the gaps between
                                    two SRAMs): channel logic, interpolation and
                                    the SRAM ports
   partition  east          4       x = 933 at the four heights: partial-sum and count
                                    registers at the east pins
   top        west column   4       x = 30 at y = 530, 780, 1,030, 1,280: ADC sample
                                    registers, ``sample_valid``, ``tx_west``
   top        east column   4       x = 4,340 at the same heights: the coherence stage
                                    and ``tx_out``
   top        strip         18      x = 130 to 4,210 every 240 um, at y = 230 and 330 in
                                    turn: register groups, law sequencer and loader,
                                    APB bridge
   =========  ============  ======  =====================================================

Each anchor takes the nearest row segment that holds the whole group and
overlaps no macro, fixed cell or blockage. The 26 groups hold 4,765 um2 in
the partition and 4,344 um2 at the top. That is 1.65% of the partition's
standard-cell area of run C18 (288,678 um2 routed) and 1.35% of the top's of
run T34 (321,098 um2), and 1.82% and 1.65% of the placed areas of those
runs with the spares added, which the floorplan check reads. About 1.5% was
chosen: the pitch above needs 26 groups a level, and
the partition's utilization rises by 0.48 points (4,765 um2 of a
995,667 um2 core), from 52.1% in run C18 to about 52.6%, within the
specification's 52% by 4 points, while its outline stays the locked one.
2% would not buy a second group within reach of any region, and under 1%
would leave regions of the partition with one group.
In the release run of 1.2 (runs C24 and T39, ``make part-measure`` and
``make top-measure``) the spares were 390 cells and 1.63% of the partition's
routed cell area (292,743 um2) and 382 cells and 1.32% of the top's
(328,753 um2), and the partition's utilization was 52.5% with them and 52.0%
without. At 6.25 ns the same spares are 1.58% of the partition's routed cell
area (301,546 um2, run C28) and 1.27% of the top's (342,657 um2, run T46),
and the partition's utilization is 52.4% with them and 51.9% without, in
the core of 271 rows (section 1.1).

10.2 Ties and clock
-------------------

Every spare input is on one of its group's tie-low cells, never floating, and
a tie cell serves at most eight inputs, Liberty's fanout limit. The flop's
``RESET_B`` is on tie-low as well, so that the flop is held in reset and its
output is a known 0 from power-up, with no clock edge. The flop's ``CLK`` is on the level's
clock root net (the net of port ``clk``) before the tree is built, so that
the tree builder balances it as a sink like any register: a later change
that uses it gets a balanced clock and reconnects only ``D``, ``RESET_B``
(to the level's reset) and ``Q``. A change that needs a gated clock moves
``CLK`` to the nearest leaf of that gate. No spare output drives a net, and
no spare is in a scan chain: they are added after the chains are stitched,
and the flop is a plain one, which a metal-only change can put on a chain
only by rewiring the chain.

10.3 Insertion and keep
-----------------------

``flow/scripts/post_global_place.tcl`` calls the insertion at the end of
global placement, after the scan stitch and the port cells. The cells are
placed FIRM, so that no later legalization moves them, and the gates, tie
cells and tie nets are dont_touch, so that no repair sizes, buffers or
removes them. The flops are not dont_touch, because the tree builder stops
on a dont_touch sink (ODB-0370); no repair has a path through them, since
their data input is a constant and their output is unloaded. The top's ECO
lifts every dont_touch mark after its electrical repair, and then sets the
spares' marks again.

10.4 Sign-off settings
----------------------

Before the first flow run with spares, the logic checks of the sign-off
command (``signoff run signoff/LEVEL.toml --only logic``) were run on the
final databases of runs C18 and T34 with the 26 groups added and written
out (record of release 1.2, section 1). Every check passed at both levels.
Equivalence proved 1,402 of 1,402 registers of the partition's synthesized
netlist and 2,574 of 2,574 of the top's, and the spare registers were
neither matched nor refused. The structure check found no unlisted constant
output or unread input, since it judges the level's ports and the spares'
pins are none, and it fails an ``[[allow]]`` name that matches no finding.
The settings therefore hold no ``[[allow]]`` entry for the spares.

10.5 Checks
-----------

``scripts/check_floorplan.tcl`` holds the spares of the placed level: the
number of groups against the plan, the groups of each region of the table
above, each group complete, every input on its group's tie net (or, for the
flop's clock, on the clock root, or after the tree on a net that the root
reaches through the tree's buffers), no output but a tie cell's connected,
every spare fixed, and the share of the standard-cell area between 1% and
2%. It passed on the placed and the final databases of release runs C24 and
T39, and on the placed databases of runs C28 and T46. The scan trace
(``make part-scan-shift``, ``make top-scan-shift``) counts the spare flops
apart from the flops that lack a scan input.
``check-floorplan-bad`` removes the east groups of the partition and clocks
one spare flop from its tie net, and expects this item to fail on both. ``scripts/measure.tcl`` reports the cell count
and area with and without the spares, and the partition's utilization
without them.

10.6 First use
--------------

Release 1.3 wires the ``LAW_END`` status bits from 16 cells of the top's
strip groups 15 to 18, two of them flops, by ``eco/law_end.tcl`` on the top's
final database (record of release 1.3). The floorplan check's spare item
describes the spares as placed, before any change, so it is run on the
placed database and not on the ECO's. The ECO's own sign-off configuration
holds the used spares to the patched RTL by equivalence, and its frozen
check holds every cell where it was. Release 2.0 carries the change in its
RTL, so its spares are all unused again, and release 1.3's ECO flow is kept
only in the tree of its release commit.

The router of release 1.3's ECO moved the taper via stacks of a few clock
buffers by one track, which changed Via3 and Metal4 there, because the
spares' outputs had never been routed and their pins were reached for the
first time in the ECO. The next metal-only change should route each spare's
output pin to a short stub on Metal2 in the flow itself, before the clock
tree is routed, so that every spare pin has an access point that the routed
database already holds, or else hold the clock nets as special wiring while
the change is routed (the method the sign-off help gives for holding whole
masks). Either keeps Via3 and above unchanged. Neither was tried.

11 Metal fill of the partition
==============================

The partition draws no TopMetal2, and its metal fill leaves that layer out
(``flow/scripts/fill_config.py`` writes the platform's fill rules without
it for the partition's finishing stage). The top draws its TopMetal2 straps
and fill over the whole die, partitions included. Until release 1.2 both
levels filled TopMetal2 over the partitions: on T34's GDS the top's fill
put 15,708 shapes over the four partitions and the partitions held 38,304 of
their own, overlapping in 46,208 places. Sign-off's DRC of the top treats a
partition whose sign-off passed on the same GDS file as a black box and
keeps only its shapes near the rest of the layout, so it saw none of this.
Run T35's sign-off DRC found the partition's GDS file changed (rebuilt with
the same content and a new time stamp) and checked the partitions whole:
its 30,400 ``TM2Fil.a`` markers (filler width under 5 um, where two fills
overlap out of step) all lie inside the four partition outlines, and the
same deck finds the same 30,400 on T34's merged GDS, which has no diode
step.
``make fill-overlap`` (``scripts/fill_overlap.py``) now measures the overlap
of the top's fill with each partition's fill and metal on the merged GDS,
layer by layer, and runs in ``make signoff``. On T46's merged GDS the top's
fill put 16,016 TopMetal2 shapes over the partitions and overlapped no
partition fill or metal on any layer.

