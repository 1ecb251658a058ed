.. ==========================================================================
.. rc-correlation.rst : Parasitic estimate against flow and sign-off extraction
.. ==========================================================================

=====================================
RC Correlation of the Top (Run T9)
=====================================

Run T9 was repaired by the flow to its own parasitic estimate, and sign-off
then found 31 slew and 19 capacitance misses at the slow corner on long
strip nets. This record compares, net by net, the three parasitic sources
of that run and derives the settings that the flow and the ECO should use.

1 Method
========

``scripts/rc_correlation.tcl`` was run in ``openroad -no_init -exit
-threads 3`` on the data of run T9, with the slow Liberty files of the
cells, the law SRAMs and the partition view of run C5. It reads three
sources of parasitics.

.. table:: Parasitic sources

   ==========  ============================================================  ====================================
   Source      Made by                                                       Input
   ==========  ============================================================  ====================================
   Estimate    ``estimate_parasitics -global_routing`` with the platform's   ``5_1_grt.odb`` and its SDC
               ``setRC.tcl``, as the flow repairs at global route
   Flow        the flow's own ``extract_parasitics`` with the platform's     ``6_final.spef``
               rules (final report)
   Sign-off    ``signoff``'s extraction at the slow corner                   ``parasitics/slow_1p08V_125C.spef``
   ==========  ============================================================  ====================================

The wire capacitance and the summed segment resistance of each net are
read from the three SPEF files, the estimate's written by
``estimate_parasitics -spef_file``. Driver load and worst sink slew are read
from the timer with each source annotated in turn, and the script stops if
the timer's wire capacitance of a sample net differs from its SPEF by over
1% (sign-off's SPEF excepted, see section 6). The sample holds every net
with a slew or capacitance miss under sign-off's parasitics, six clock nets
and five nets of spread lengths that run mostly (70% or more) on each
layer. The layer values are fitted by least squares over the 8,244 nets of
50 um and more, against each net's global-route length on each layer (and
its via count, for resistance). The run took 18 s and 0.5 GB.

2 Results
=========

The tables below are written by the script (``table.rst`` in its output
folder) and copied unchanged. Lengths are global-route lengths, and the
layer is the one that carries most of the net.

Wire capacitance (fF) and summed resistance (ohm) of each sample net, by source.

=================================================  ======  =======  =========  =======  =======  =======  ======  ======  ======
Net                                                Class   GR (um)  Layer        C est   C flow     C so   R est  R flow    R so
=================================================  ======  =======  =========  =======  =======  =======  ======  ======  ======
u_reg_file/net4111                                 miss       1714  Metal5       155.9    344.7    386.1    1432    1490    1490
u_reg_file/net4086                                 miss       1670  Metal5       185.9    271.9    304.6    1640    1419    1419
u_reg_file/net4097                                 miss       1627  Metal5       141.9    313.8    351.4    1261    1298    1298
u_reg_file/net4114                                 miss       1598  Metal5       184.3    317.8    355.9    1614    1393    1393
u_reg_file/group_value[143]                        miss       1584  Metal5       147.6    357.9    400.8    1147     924     924
foc_bits[12]                                       miss       1534  Metal3       272.0    290.6    325.5    2167     883     883
foc_bits[17]                                       miss       1526  Metal3       269.2    283.0    317.0    2316     895     895
u_reg_file/group_value[99]                         miss       1483  Metal5       130.8    318.5    356.7    1079     960     960
u_reg_file/group_value[146]                        miss       1476  Metal5       131.6    275.0    307.9    1100     873     873
u_reg_file/group_value[100]                        miss       1390  Metal3       245.3    266.7    298.7    2154     849     849
u_reg_file/group_value[112]                        miss       1382  Metal3       246.1    302.6    338.9    2142     831     831
u_reg_file/group_value[145]                        miss       1339  Metal3       238.1    284.4    318.5    2175     808     808
u_reg_file/group_value[126]                        miss       1339  Metal5       119.6    274.5    307.4    1025     916     916
u_reg_file/group_value[110]                        miss       1332  Metal5       117.8    323.0    361.7     962     834     834
u_reg_file/group_value[132]                        miss       1296  Metal5       116.3    286.7    321.1     945     814     814
u_reg_file/group_value[115]                        miss       1289  Metal5       115.6    275.3    308.4     976     800     800
u_reg_file/group_value[124]                        miss       1210  Metal5       108.6    284.9    319.1     939     775     775
u_law_seq/_0052_                                   miss        835  Metal5        73.4    192.9    216.0     586     518     518
u_law_seq/_0583_                                   miss        691  Metal5        66.5    164.5    184.2     562     495     495
u_law_seq/_0567_                                   miss        684  Metal3       121.7    157.1    176.0    1078     372     372
u_law_seq/_0686_                                   miss        641  Metal5        55.5    150.0    168.0     471     561     561
u_reg_file/_0688_                                  miss        626  Metal5        55.9    130.0    145.6     464     428     428
u_reg_file/_0694_                                  miss        569  Metal3        80.2    114.1    127.8     695     444     444
u_reg_file/_0618_                                  miss        554  Metal5        48.8    138.3    155.0     422     405     405
sram_rdata[255]                                    miss        353  Metal3        61.4     75.7     84.8     566     208     208
sram_rdata[129]                                    miss        259  Metal3        44.3     57.8     64.7     422     166     166
sram_addr[15]                                      miss        137  Metal3        20.4     21.4     23.9     224     105     105
sram_addr[21]                                      miss        130  Metal3        20.2     20.7     23.2     216     145     145
sram_addr[10]                                      miss        130  Metal5        12.5     12.3     13.8     129     184     184
sram_addr[13]                                      miss        115  Metal3        17.4     14.2     15.9     191     140     140
clknet_5_31_0_clk_regs                             clock      2117  Metal5       246.4    276.0    309.1    1543    1314    1314
clknet_3_1_1_clk_regs                              clock       259  Metal5        25.6     42.6     47.7     222     359     359
clknet_3_2__leaf_u_reg_file/g_slot[6].pending_clk  clock       158  Metal3        24.9     17.8     19.9     307     273     273
clknet_3_0__leaf_u_reg_file/g_slot[12].active_clk  clock       122  Metal3        16.9     12.8     14.4     219     198     198
u_reg_file/g_slot[14].pending_clk                  clock        94  Metal4        11.4     10.9     12.2      92     196     196
u_reg_file/last_active_clk                         clock         0  Metal2         1.7      0.4      0.4      33      41      41
u_coherence/net                                    Metal2      497  Metal2        77.6     76.0     85.1    1151     457     457
u_core_reset/stage1                                Metal2       86  Metal2        12.9      9.5     10.6     192     129     129
net583                                             Metal2       58  Metal2         7.2      5.9      6.6     107      77      77
net1712                                            Metal2       50  Metal2         5.8      4.2      4.7      86      72      72
net2595                                            Metal2       50  Metal2         6.7      3.7      4.2     107     129     129
foc_bits[6]                                        Metal3     2570  Metal3       462.6    309.2    346.3    3934    1297    1297
u_reg_file/_0742_                                  Metal3      202  Metal3        37.3     29.7     33.3     339     171     171
tx_west[17]                                        Metal3      108  Metal3        17.6     15.3     17.1     191     136     136
u_law_load/shadow_length[6]                        Metal3       58  Metal3         9.9      6.7      7.5     135     178     178
_0019_                                             Metal3       50  Metal3         8.0      5.5      6.2      98      93      93
net2677                                            Metal4      576  Metal4        86.5     51.3     57.4     423     487     487
net4257                                            Metal4      310  Metal4        46.6     42.9     48.0     303     525     525
u_apb_bridge/_164_                                 Metal4      130  Metal4        23.0     15.3     17.1     134     219     219
net4620                                            Metal4       94  Metal4        14.5     10.8     12.1     159     292     292
coarse[165]                                        Metal4       50  Metal4         7.6      4.4      4.9      62     111     111
net2961                                            Metal5     3535  Metal5       345.0    533.4    597.5    2606    2331    2331
u_law_seq/_0702_                                   Metal5      648  Metal5        55.7    135.1    151.3     470     565     565
u_reg_file/_0830_                                  Metal5      274  Metal5        24.7     43.5     48.7     230     281     281
_0156_                                             Metal5       50  Metal5         4.9      4.4      4.9      76     173     173
tx_chain[508]                                      Metal5       50  Metal5         4.4      3.6      4.1      35      18      18
=================================================  ======  =======  =========  =======  =======  =======  ======  ======  ======

Driver load (fF, pins included) and worst sink slew (ns) of each sample net at the slow corner.

=================================================  =======  =======  =======  =======  =======  =======
Net                                                  L est   L flow     L so    S est   S flow     S so
=================================================  =======  =======  =======  =======  =======  =======
u_reg_file/net4111                                   176.9    365.7    407.1    1.134    2.341    2.603
u_reg_file/net4086                                   207.0    292.9    325.6    1.338    1.864    2.070
u_reg_file/net4097                                   162.9    334.8    372.4    1.042    2.127    2.364
u_reg_file/net4114                                   205.4    338.8    376.9    1.323    2.175    2.418
u_reg_file/group_value[143]                          156.0    366.3    409.3    0.996    2.348    2.622
foc_bits[12]                                         286.9    305.5    340.4    1.880    1.950    2.171
foc_bits[17]                                         286.4    300.2    334.2    1.899    1.906    2.120
u_reg_file/group_value[99]                           138.5    326.2    364.5    0.884    2.070    2.311
u_reg_file/group_value[146]                          139.3    282.7    315.7    0.888    1.800    2.008
u_reg_file/group_value[100]                          253.7    275.2    307.2    1.666    1.748    1.950
u_reg_file/group_value[112]                          254.6    311.0    347.3    1.673    1.980    2.210
u_reg_file/group_value[145]                          246.5    292.8    326.9    1.613    1.869    2.085
u_reg_file/group_value[126]                          127.7    282.7    315.6    0.813    1.794    2.001
u_reg_file/group_value[110]                          126.2    331.4    370.1    0.804    2.114    2.360
u_reg_file/group_value[132]                          124.7    295.1    329.5    0.795    1.877    2.095
u_reg_file/group_value[115]                          124.0    283.8    316.8    0.792    1.811    2.020
u_reg_file/group_value[124]                          116.3    292.6    326.8    0.743    1.865    2.082
u_law_seq/_0052_                                      76.2    195.7    218.9    1.161    2.900    3.238
u_law_seq/_0583_                                      69.3    167.3    187.1    1.061    2.486    2.773
u_law_seq/_0567_                                     124.6    160.0    178.8    1.864    2.378    2.652
u_law_seq/_0686_                                      58.3    152.9    170.9    0.900    2.285    2.549
u_reg_file/_0688_                                     59.2    133.3    148.9    1.211    2.619    2.915
u_reg_file/_0694_                                     83.5    117.4    131.1    1.673    2.314    2.574
u_reg_file/_0618_                                     52.1    141.6    158.2    1.075    2.778    3.093
sram_rdata[255]                                       64.0     78.3     87.4    0.166    0.194    0.211
sram_rdata[129]                                       46.9     60.4     67.3    0.132    0.156    0.169
sram_addr[15]                                         28.2     29.1     31.6    0.743    0.887    0.980
sram_addr[21]                                         29.9     30.4     32.8    0.628    0.740    0.809
sram_addr[10]                                         19.1     18.9     20.3    0.443    0.649    0.719
sram_addr[13]                                         27.0     23.8     25.5    0.584    0.655    0.709
clknet_5_31_0_clk_regs                               262.7    292.2    325.3    0.366    0.363    0.403
clknet_3_1_1_clk_regs                                 58.0     75.0     80.1    0.045    0.055    0.058
clknet_3_2__leaf_u_reg_file/g_slot[6].pending_clk     36.1     28.9     36.1    0.037    0.035    0.037
clknet_3_0__leaf_u_reg_file/g_slot[12].active_clk     28.1     24.0     28.1    0.035    0.034    0.035
u_reg_file/g_slot[14].pending_clk                     27.6     27.2     16.2    0.185    0.182    0.121
u_reg_file/last_active_clk                            17.9     16.6     16.2    0.129    0.121    0.121
u_coherence/net                                       85.9     84.3     93.4    0.201    0.165    0.171
u_core_reset/stage1                                   18.2     14.8     16.0    0.141    0.120    0.127
net583                                                 9.5      8.2      8.9    0.001    0.001    0.001
net1712                                                8.4      6.8      7.3    0.001    0.001    0.001
net2595                                               11.6      8.6      9.1    0.100    0.083    0.086
foc_bits[6]                                          477.8    324.4    361.5    2.197    1.134    1.262
u_reg_file/_0742_                                     40.4     32.8     36.4    0.404    0.334    0.367
tx_west[17]                                           26.5     24.2     26.0    0.185    0.171    0.182
u_law_load/shadow_length[6]                           18.1     14.9     15.7    0.139    0.120    0.125
_0019_                                                10.7      8.2      8.8    0.080    0.066    0.069
net2677                                               91.4     56.2     62.3    0.582    0.365    0.403
net4257                                               55.2     51.5     56.6    0.355    0.333    0.365
u_apb_bridge/_164_                                    29.0     21.3     23.2    0.190    0.149    0.156
net4620                                               23.1     19.4     20.7    0.158    0.138    0.146
coarse[165]                                           19.5     16.2     16.8    0.148    0.128    0.132
net2961                                              360.9    549.3    613.3    0.833    1.125    1.256
u_law_seq/_0702_                                      58.6    137.9    154.1    0.903    2.056    2.293
u_reg_file/_0830_                                     27.8     46.6     51.8    0.403    0.638    0.704
_0156_                                                 7.5      7.0      7.6    0.067    0.060    0.062
tx_chain[508]                                         11.7     10.9     11.4    0.086    0.081    0.084
=================================================  =======  =======  =======  =======  =======  =======

Layer values fitted over 8244 nets of 50 um and more (fF/um; ohm/um, vias in ohm).

=========  =========  =======  =======  =======  =======  =======  =======
Layer        GR (mm)    C est   C flow     C so    R est   R flow     R so
=========  =========  =======  =======  =======  =======  =======  =======
Metal2           256   0.1311   0.0818   0.0917    2.302    0.525    0.525
Metal3           750   0.1785   0.1546   0.1732    1.525    0.412    0.412
Metal4           195   0.1545   0.0855   0.0957    0.673    0.349    0.349
Metal5           727   0.0838   0.1909   0.2138    0.694    0.450    0.450
TopMetal1          1        -        -        -        -        -        -
Via                -        -        -        -     1.40    21.49    21.49
=========  =========  =======  =======  =======  =======  =======  =======

Pins over their limits in the whole design at the slow corner, by parasitic source.

===========  ========  ========  ========
Check        Estimate      Flow  Sign-off
===========  ========  ========  ========
Slew                2        10        31
Capacitance         1         9        19
===========  ========  ========  ========

3 Ratios
========

Sign-off's extraction is the flow's own. Both use the same rules file and
the technology LEF's via resistances, and the two SPEF files agree line for
line. Sign-off only writes ``*C_UNIT 1.12 PF`` into its slow SPEF, 1.00 into
the typical and 0.88 into the fast one, so that its capacitance is exactly
1.12 times the flow's at the slow corner and its resistance is equal. An
extraction of T9's ``5_route.odb`` is also identical to ``6_final.spef``.

The misses come from the estimate. The platform's values put 0.086 fF/um on
Metal5, where the strip's long buses run side by side and the extraction
finds 0.191 fF/um (0.214 fF/um at sign-off's slow corner). The flow
therefore saw 148 fF on ``u_reg_file/group_value[143]`` at global route,
and sign-off 401 fF. Nets mostly on Metal3 read 0.75 to 1.6 times the
estimate at sign-off, and the short vertical runs on Metal2 and Metal4 read
less than it. The script's summary::

   wire C, flow extraction / estimate     median 1.104, range 0.232 to 2.836 over 56 sample nets
   wire C, sign-off / estimate            median 1.236, range 0.260 to 3.177 over 56 sample nets
   wire C, sign-off / flow extraction     median 1.120, range 1.120 to 1.120 over 56 sample nets
   driver load, sign-off / estimate       median 1.225, range 0.588 to 3.039 over 56 sample nets
   worst sink slew, sign-off / estimate   median 1.284, range 0.574 to 2.935 over 56 sample nets
   wire C summed, sign-off / estimate     1.253 over 8244 nets, 1.524 over those of 500 um and more

A single scale on the estimate cannot stand in for this: 1.25 over all
nets, 1.52 over nets of 500 um and more, and 1.6 to 3.2 on the Metal5 nets
that miss. The platform's layer resistances are 1.5 to 4.4 times the
extracted ones (Metal3 1.53 against 0.41 ohm/um), and its vias 2 ohm
against the LEF's 20, which partly offsets the missing capacitance in the
estimate's delays but not in its slews and loads.

4 Settings
==========

The flow's RC setup should take the capacitance fitted to sign-off's slow
extraction, layer by layer, in a copy of ``setRC.tcl`` named by
``LAYER_PARASITICS_FILE`` (which ``load.tcl`` sources in its place). The
fast corner takes the same values times 0.786 (0.88/1.12), with
``-corner``.

.. table:: Layer capacitance for the flow's estimate (pF/um)

   =========  ==========  ==========  ==========  ==================
   Layer      setRC.tcl   Fit, slow   Fit, fast   Fit / setRC.tcl
   =========  ==========  ==========  ==========  ==================
   Metal2     1.69121E-4  9.17E-05    7.21E-05    0.54
   Metal3     1.82832E-4  1.73E-04    1.36E-04    0.95
   Metal4     1.66454E-4  9.57E-05    7.52E-05    0.58
   Metal5     8.57431E-5  2.14E-04    1.68E-04    2.50
   TopMetal1  not set     not fitted  not fitted  under 1% of length
   =========  ==========  ==========  ==========  ==================

Metal5 must change. Metal2 to Metal4 can keep the platform's values, which
lie at or above sign-off's, at the price of some repair that sign-off does
not need; taking the fitted values there is the closer match but makes the
estimate optimistic on any net that the fit underrates. The resistances may
stay as they are, which keeps the estimate's delays pessimistic, or take
the fitted 5.25E-04, 4.12E-04, 3.49E-04 and 4.50E-04 kohm/um with 2.0E-02
kohm a via. Either change moves every path's delay and needs a run of its
own before it is kept.

An ECO on the routed database needs no fitted values for the misses
themselves: the flow's extraction with its capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one is sign-off's SPEF exactly.
Buffers that the resizer adds are sized by ``set_wire_rc``, which takes
the fitted Metal5 values for horizontal and Metal4 values for vertical
wires. Repair aims at 90% of the limits (margin 10) on the missing nets
only, so that rerouting and the wires of new buffers stay within them.

5 ECO trial on run T9
=====================

``flow/scripts/eco.tcl`` was tried on a copy of T9's ``5_route.odb`` with
``5_route.sdc``, the slow and fast Liberty files of the flow and sign-off's
slow SPEF for comparison, in ``openroad -exit -no_init -threads 3``. Its
extraction of the input database, scaled, gave sign-off's figures exactly
(31 slew and 19 capacitance pins, setup -1.002 ns, hold +0.025 ns). Three
trials were made, and the script keeps the second. Run again as committed,
it gave the second trial's figures exactly, in 553 s with a peak of 2.4 GB.

.. table:: ECO trials on T9, slow corner electrical misses, setup at slow and hold at fast

   ========================  ======  ===========  ======  ===========  =========  ===========  =====
   Trial                     Slew    Capacitance  Fanout  Setup (ns)   TNS (ns)   Hold (ns)    Time
   ========================  ======  ===========  ======  ===========  =========  ===========  =====
   Before (T9)               31      19           0       -1.002       -21.77     +0.025       
   1: resize allowed         5       1            0       -1.021       -21.40     +0.024       531 s
   2: drivers held, SRAM     2       0            0       -1.014       -21.30     +0.023       503 s
   3: as 2, near misses too  0       0            0       -1.089       -20.04     -0.022       779 s
   ========================  ======  ===========  ======  ===========  =========  ===========  =====

The figures after the ECO are from a fresh extraction of the written
database, scaled as sign-off scales it. Reading T9's sign-off SPEF on the
ECO'd database instead gave 17 and 13 (trial 1) and 23 and 17 (trials 2
and 3): new nets have no parasitics there, and a buffered net keeps the
parasitics of its whole old route, so those counts mean little.

Trial 1 let ``repair_design`` resize six drivers, whose larger inputs
loaded the worst setup path (``u_reg_file/fanout3098/X``) and cost it
19 ps. It also left the four SRAM address pins, which are driven by the
hold delay cells of ``sram_hold.tcl`` and whose own slew is over the SRAM's
0.595 ns limit, and a data output over 64 fF. Trial 2 holds the drivers
and puts a buffer beside each such SRAM pin. One miss was left, on
``u_reg_file/_0661_`` (504 um of Metal5 from ``_1705_/Y``), which had been
just under the limit and gained 20 fF of coupling from the new buffers'
wires::

   u_reg_file/_1705_/Y                     2.51    2.83   -0.32 (VIOLATED)
   u_reg_file/_1707_/A2                    2.51    2.83   -0.32 (VIOLATED)

Trial 3 also repaired nets within 10% of a limit (95 slew and 33
capacitance pins, 52 buffers) and left no miss, but a buffer on
``group_value[106]`` brought its scan connection close to the driver and
broke hold by 22 ps, and coupling on the worst path cost 87 ps of setup.

In trials 1 and 2 the worst path (``u_apb_bridge/reg_addr[8]`` to
``u_reg_file/group_value[127]``) lost 12 to 19 ps, partly because its
capture clock came 10 ps earlier after the router had moved clock wires
near the new cells. TNS improved. The script compares both slacks and
exits with an error when either is worse, which all three trials did.

6 Not checked
=============

- The recommended layer values were not tried in a flow run, and their
  effect on the repair at global route and on setup and hold is not known.
- The fit uses global-route lengths, so detours are folded into each
  layer's value. Fitting the estimate back gave Metal2 0.131 fF/um for
  ``setRC.tcl``'s 0.169, since pin stubs are counted on Metal2. TopMetal1
  carries under 1% of the length and was not fitted.
- Sign-off reads its SPEF with the divider '|', and then finds no
  instance for the pins of 117 clock buffers that the tree builder named
  after hierarchical nets (``clkbuf_0_u_law_load\/hold_clk/A`` and the
  like). Their nets are partly unannotated at sign-off, while the flow's
  SPEF, read with '/', annotates them. This is sign-off's fault and is not
  answered here.
- ``estimate_parasitics -spef_file`` writes its values in pF but labels
  them with the command units, so the script writes that SPEF before
  ``set_cmd_units``.
- ``extract_parasitics`` rewrites the block's wires, and a later
  ``detailed_route`` stops with DRT-1010, so the ECO extracts in a session
  of its own. DRT-1231 was not met.
- The ECO was checked against the flow's SDC only, not through ``signoff
  run``, and the written database was not taken to GDS. No ECO sign-off
  configuration exists yet.
