.. ==========================================================================
.. specification.rst : Margay-RXBF specification and implementation plan
.. ==========================================================================

==============================
Margay-RXBF Receive Beamformer
==============================

1 Design
========

Margay-RXBF is the receive beamformer of the phased-array flaw-detector ASIC.
Sixteen channels of 12-bit samples arrive on the west edge, with
``adc_valid`` asserted in every other cycle of the core clock. The block runs
at 140 MHz or at 160 MHz, two speed grades of one layout (section 11), so the
samples arrive at 70 MS/s or 80 MS/s. Two receive beams are formed from the
same samples. Each beam has, for each channel, a delay that starts at a
programmed coarse value and grows by a quarter sample wherever the focusing
law sets a bit. The delayed samples are interpolated, weighted by a
per-channel apodization, summed, and scaled by a sign-coherence weight. One
16-bit pixel leaves the east edge in every cycle of a line, beam 0 and beam 1
alternating. A 128-bit transmit bus of the pulser drivers passes through the
block from west to east in exactly 6 cycles.

The block has two levels. The top level ``rxbf_top`` holds four instances of
the hardened partition ``rxbf_part`` (``u_part0`` to ``u_part3``, west to
east), the focusing law memories, the law sequencer, the sign-coherence
weighting, the APB register file and the port registers. Each partition
handles four channels. The ports and registers are specified in the interface
specification. This document gives the behaviour that the reference model and
the RTL both implement, and the plan that the layout follows.

The sizes below are the planned ones. The ``cells`` figure of the limits is a
ceiling on synthesized logic cells, buffers and ties aside, at twice the
estimate.

.. table:: Levels

   =============  =========  ====================================  ===========================  ==========
   Level          Instances  SRAMs                                 Estimated cells, as placed    ``cells``
   =============  =========  ====================================  ===========================  ==========
   ``rxbf_part``  4          4 x RM_IHPSG13_2P_256x16_c2_bm_bist   18,000                        36,000
   ``rxbf_top``   1          4 x RM_IHPSG13_1P_256x64_c2_bm_bist   10,000                        20,000
   =============  =========  ====================================  ===========================  ==========

The sizing parameter ``TAPS`` of ``rxbf_part`` is the number of interpolator
taps, with an accepted range of 2 to 4. Throughput and latency do not depend
on it. Its value is set from the cell counts of the first synthesis and
placement of the partition (section 10).

2 Clocks, resets and modes
==========================

The design has two clocks and two resets. Each reset is asserted
asynchronously and released synchronously to its own clock by a two-stage
reset synchronizer (``reset_sync``) in the top level. Each partition takes
the core reset through one more register of its own (``reset_stage``),
placed below it, so the partitions leave reset one ``clk`` edge after the
top's logic. That edge is the first at which the top can accept a sample, so
the first accepted sample reaches every partition out of reset.

.. table:: Clocks and resets

   ===========  ==========================================  ====================  ====================
   Name         Function                                    Mode ``func``         Mode ``shift``
   ===========  ==========================================  ====================  ====================
   ``clk``      core clock, also the scan shift clock       7.14 ns or 6.25 ns    40 ns
   ``pclk``     APB clock, asynchronous to ``clk``          20 ns                 40 ns, own chain
   ``rst_n``    core reset, active low                      synchronized          bypassed
   ``presetn``  APB reset, active low                       synchronized          bypassed
   ===========  ==========================================  ====================  ====================

The ``clk`` period of mode ``func`` is 7.14 ns in the 140 MHz grade and
6.25 ns in the 160 MHz grade, and one layout serves both (section 11). There
is no divided or generated clock. In mode ``func`` case analysis holds
``scan_en`` and ``test_mode`` at 0. In mode ``shift`` it holds ``test_mode``
at 1, and ``scan_en`` is timed against its budget. While
``test_mode`` is high each reset synchronizer is bypassed, so the reset pins
drive the registers directly, and every SRAM enable is held off.

Clock gates, synchronizers and SRAMs are instantiated only through the
wrapper modules ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``reset_stage``,
``sram_2p_256x16`` and ``sram_1p_256x64``. A clock gate is one
``sg13g2_slgcp_1`` with its test enable on ``scan_en``. Clock gates serve the
configuration registers, the law word registers and the tap windows of each
beam and channel.

The APB interface stays in the ``pclk`` domain. It passes each access to the
register file in the ``clk`` domain with a four-phase request and acknowledge
handshake, described with the reset rules in the interface specification,
section 5. The only other crossing is the core's reset state, synchronized
into ``pclk``.

3 Data path
===========

3.1 Sample stream and line framing
----------------------------------

The top's west column registers ``adc_data`` and qualifies ``adc_valid``. A
valid sample is accepted unless a sample was accepted in the previous cycle.
A valid sample that follows an accepted one by one cycle is dropped and sets
the sticky bit ``VALID_ERR``. Every later stage sees only accepted samples.

A receive line is framed by the accepted samples alone. An accepted sample
that follows the previous accepted sample by exactly two cycles continues the
line. One that follows by three or more cycles, or is the first after reset,
starts a new line. The samples of a line are numbered ``n = 0, 1, 2, ...``.
The top and every partition frame lines and count samples independently from
the same qualified valid, so they agree. The west column keeps one copy of
the qualified valid for each group of 48 sample bits, registered from the
same accept condition, and each copy travels east with its group through the
same feedthroughs, so a partition's valid has crossed exactly the instances
that its samples crossed. One more copy, registered from the same accept
condition, serves the strip: the law sequencer and the register file.

3.2 Delay line
--------------

Each channel of a partition writes every accepted sample into its two-port
SRAM through port A, at consecutive addresses of a 256-entry ring. The write
address advances by one for every accepted sample and is not reset at a line
start. Port B reads for beam 0 in the cycle after the write and for beam 1 in
the cycle after that, at most once per sample and beam. Sample ``x(m)`` of
channel ``c`` is the sample of line index ``m`` on that channel, and
``x(m) = 0`` for ``m < 0``.

3.3 Delay of a beam
-------------------

The delay of beam ``b`` on channel ``c`` for sample ``n`` is
``D(n) = I(n) + p(n)/4`` samples, with integer part ``I`` and phase
``p`` in 0 to 3. The limits follow from ``TAPS``:

.. table:: Delay limits

   ==============  ============================  ======  ======  ======
   Symbol          Value                         TAPS 2  TAPS 3  TAPS 4
   ==============  ============================  ======  ======  ======
   ``A``           ``TAPS/2 - 1`` (integer)      0       0       1
   ``I_MIN``       ``A``                         0       0       1
   ``I_MAX``       ``255 - TAPS + A``            253     252     252
   ==============  ============================  ======  ======  ======

At the first sample of a line the delay is loaded from the beam's coarse value
``C`` of the active configuration, clamped to ``I_MIN`` to ``I_MAX``, with
``p = 0``. A coarse value outside that range raises the beam's delay status
(sticky bit ``DELAY_SAT0`` or ``DELAY_SAT1``) at that line start.

Focal step ``s`` covers samples ``4s`` to ``4s + 3``. The focusing bit of
step ``s`` acts at the end of the step, so it first affects sample
``4s + 4``. Samples 0 to 3 of a line always use the clamped coarse delay. For
``n = 4m`` with ``m >= 1``, if the bit of step ``m - 1`` is set, the delay
grows by a quarter: ``p`` increments, and when it wraps from 3 to 0, ``I``
increments. A growth that would take ``I`` beyond ``I_MAX`` does not happen.
The delay then stays at ``I_MAX + 3/4`` and the beam's delay status is raised.
For any other ``n`` the delay equals that of sample ``n - 1``.

The newest tap of the beam for sample ``n`` is ``k(n) = n - I(n) + A``. The
beam's window for sample ``n`` holds ``w[j] = x(k(n) - j)`` for
``j = 0`` to ``TAPS - 1`` (``w[0]`` newest). A tap with a negative index
enters the window as zero, so no pixel depends on what the ring held before
the line or after reset. When a growth wraps the phase, ``k`` does not
advance, and the beam skips its read for that sample. Otherwise ``k``
advances by one and the beam reads ``x(k(n))``, or takes zero without a read
when ``k(n) < 0``. The window is cleared at each line start.

With these limits the newest tap is never later than the sample written in the
cycle before beam 0's read, and the oldest tap
``x(k(n) - TAPS + 1)`` is never at the address that port A writes in the
cycle of beam 1's read. The SRAM wrapper asserts in simulation that the two
ports never access one address in one cycle.

3.4 Interpolation and apodization
---------------------------------

Each channel's interpolator is shared by both beams, one beam per cycle. The
interpolation point is ``n - D(n)``, which lies between ``w[A]`` and
``w[A + 1]`` at a distance ``p/4`` from ``w[A]``. The coefficients
``h[p][j]`` are Lagrange values in units of 1/128, listed newest tap first.

.. table:: Interpolator coefficients

   ======  ==================  ==================  ==================  ==================
   TAPS    p = 0               p = 1               p = 2               p = 3
   ======  ==================  ==================  ==================  ==================
   2       128, 0              96, 32              64, 64              32, 96
   3       128, 0, 0           84, 56, -12         48, 96, -16         20, 120, -12
   4       0, 128, 0, 0        -7, 105, 35, -5     -8, 72, 72, -8      -5, 35, 105, -7
   ======  ==================  ==================  ==================  ==================

The interpolated sample and its weighted value are computed as follows, with
``>>>`` an arithmetic shift and ``sat(v, n)`` the clamp of ``v`` to the range
of an ``n``-bit signed number.

.. table:: Channel arithmetic

   ==================  ====================================================  ===============
   Quantity            Definition                                            Width
   ==================  ====================================================  ===============
   ``acc``             sum over ``j`` of ``h[p][j] * w[j]``                  20 bits signed
   ``y``               ``sat((acc + 64) >>> 7, 12)``                         12 bits signed
   ``v``               ``y * apod[c]``, apodization weight unsigned          20 bits signed
   ``positive``        ``v > 0``                                             1 bit
   ==================  ====================================================  ===============

3.5 Partial sums and sign coherence
-----------------------------------

Each partition adds the ``v`` of its four channels to a 22-bit sum and counts
their positive signs. The partial-sum chain carries a 24-bit signed sum and a
5-bit count from west to east, with one register in each instance. All
partitions receive a sample in the same cycle, so instance ``k`` delays its
own result by ``k`` cycles, where ``k`` is the input ``pos``, before adding it
to ``sum_w`` and ``cnt_w``. The top ties ``sum_w`` and ``cnt_w`` of
``u_part0`` to zero.

The top weights the final sum ``S`` (24 bits) by the entry ``T[N]`` of the
17-entry coherence table indexed by the final count ``N`` (0 to 16):

``pixel = sat((S * T[N] + 32768) >>> 16, 16)``

where ``T[N]`` is unsigned. The product has 32 bits and the pixel is its bits
31:16, rounded and saturated. Each accepted sample ``n`` gives two pixels,
beam 0 first. As ``S`` and ``N`` leave ``u_part3``, the east column looks
``T[N]`` up and registers ``S`` with that entry. It forms the product as two
carry-save rows in the next cycle, and adds the rows into the pixel register
in the cycle after.

3.6 Focusing laws
-----------------

Each beam has a ping-pong pair of 256 x 64 single-port SRAMs: the active bank,
which the sequencer reads during lines, and the shadow bank, which the law
loader writes. Word ``w`` of a law holds the bits of all 16 channels for the
focal steps ``4w`` to ``4w + 3``, bit ``16 * (s mod 4) + c`` for step ``s`` and
channel ``c``. A bank of 256 words covers a line of 4,096 samples. Each bank
has a length, the number of words of its law. Steps whose word lies at or
beyond the active bank's length, and all steps of samples beyond 4,095, have
no bit set. From release 1.3 the sequencer flags each such word that a line
reaches, for each beam, in the sticky bits ``LAW_END0`` and ``LAW_END1`` of
``STATUS`` (interface specification, section 6.2).

Laws arrive on a 64-bit valid and ready stream, framed by ``law_first`` and
``law_last``. ``law_beam`` is taken from the word that carries
``law_first``. The framing rules, including laws that are too long,
restarted, or interleaved, are given in the interface specification,
section 4.3. A law that ends with ``law_last`` makes the shadow bank of its
beam complete. A word for a complete shadow bank waits in the input holding
register, with ``law_ready`` low, until the bank is swapped.

Complete shadow banks are swapped in by a commit, together with the
configuration registers, so that a beam's coarse values and a law completed
before the commit request take effect on the same line. A law-only update
also uses a commit.

3.7 Configuration and commit
----------------------------

The coarse delays, the apodization weights and the coherence table are
written into pending copies over APB. A commit request copies all of them into
the active copies, and swaps every complete shadow bank, only while the
pipeline is empty: at the first clock edge at which a commit is pending and no
sample has been accepted in the 16 previous cycles. A sample accepted at that
edge already uses the new configuration. A commit therefore needs a gap of at
least 17 cycles from one accepted sample to the next, and a commit requested
during a line takes effect in the first such gap after it. The last stage that
reads the configuration is the look-up of ``T[N]``, registered at edge 16 of
section 4 (edge 17 up to release 1.3), which for a sample accepted at edge 1
comes two edges before the earliest commit, 17 edges later. While a commit is
pending, writes to the pending copies are refused with ``apb_pslverr``, so a
commit never mixes two sets of writes, and the ``COMMIT_BUSY`` bit shows that
it is still waiting.

3.8 Focusing bits to the partitions
-----------------------------------

The sequencer in the top counts the accepted samples of each line. For sample
``n = 16w`` it reads word ``w`` of each beam's active bank, unless ``w`` is at
or beyond the bank's length. For sample ``n`` with ``n mod 4 = 2`` it loads
the focusing bits of step ``n / 4`` (rounded down) for each partition into a
register below that partition, which drives the partition's ``foc_bits``.
The bits and the load enable are first registered in the strip at the clock
edge after the one at which the top accepts that sample, and the registers
below the partitions load at the next edge, so the wire from the strip to
each partition has a whole cycle.
Bit ``4b + j`` of ``foc_bits`` of partition ``k`` is the bit of beam ``b`` and
channel ``4k + j``.

A partition samples ``foc_bits`` at the clock edge after the one at which the
top accepts sample ``n = 4m`` (``m >= 1``), and applies the bits to sample
``n``. The top changes ``foc_bits`` only at the second edges after those at
which it accepts samples with ``n mod 4 = 2``. Within a line the value is
therefore stable from 2 cycles before the partition's sampling edge until 4
cycles after it. The partition asserts in simulation that ``foc_bits`` does not change in the
2 cycles before and the 2 cycles after each sampling edge.

3.9 Transmit bus
----------------

The transmit bus passes through six registers: one in the top's west column,
one in each partition and one in the top's east column. ``tx_out`` equals
``tx_in`` of exactly 6 cycles before. These registers have no reset, so the
bus keeps passing ``tx_in`` while either reset is asserted. After power-up
``tx_out`` is undefined until the sixth rising edge of ``clk``.

4 Latency
=========

The receive latency is counted from the cycle in which a sample is at
``adc_data`` to the cycle in which the pixel of that sample index is at
``pix_data``. The pixel of sample ``n`` is interpolated at the point
``n - D(n)``, so this equals the latency from the sample at the interpolation
point less twice the programmed delay in samples. The table below gives the
registers for beam 1 in the easternmost instance, the longest path. Edge 1 is
the first rising edge of ``clk`` after the sample is at ``adc_data``.

.. table:: Receive pipeline, beam 1, ``u_part3``

   =========  =====================================================
   Edge       Register
   =========  =====================================================
   1          top west-column sample register, qualified valid
   2          partition sample register, after the feedthroughs
   3          SRAM write, port A; beam delay states
   5          SRAM read, port B, beam 1's newest tap
   6          read data register beside the SRAM
   7          tap window
   8          tap products
   9          tap sum, rounded and saturated
   10         apodization product
   11         four-channel sum and count
   12 to 14   alignment, ``pos`` = 3
   15         partial sum, east output of ``u_part3``
   16         final sum and coherence weight, top east column
   17         coherence product, top east column
   18         pixel output register
   =========  =====================================================

Beam 0 passes the same stages one cycle earlier. A sample at ``adc_data`` in
cycle ``t`` gives its beam 0 pixel at ``pix_data`` in cycle ``t + 17`` and its
beam 1 pixel in cycle ``t + 18``. The receive latency is 18 cycles for the
worse beam, against the specification's bound of 20. Release 1.0 had no
register at edge 16 and a latency of 17 cycles.

The transmit latency is exactly 6 cycles (section 3.9).

5 Throughput
============

During a line one sample is accepted every other cycle and each gives two
pixels, so the block delivers one pixel per cycle. ``TAPS`` changes neither
the throughput nor the latency.

6 Floorplan
===========

The partition outline is 1,000 um by 1,031.94 um, sized for 52% utilization
with about 301,000 um2 of standard cells at the 160 MHz grade and 230,000 um2
of SRAM. The four SRAMs sit in its corners, the northern pair in R0 and the
southern pair in MX, so that all SRAM pins face a band across the middle. The
band carries the channel logic and every east-west bus, so no bus crosses an
SRAM. The south pins lie in the gap between the southern SRAMs. Each
channel's read data register is placed at its SRAM's pins, because the
SRAM's clock-to-output delay is 5.15 ns at the slow corner.

At 6.25 ns the routed partition held 301,285 um2 of standard cells, 4,765 um2
of them spares, and four SRAMs of 57,520 um2 each (419.95 um by 136.97 um),
run C26. At 52% utilization without the spares that needs a core of about
1,012,700 um2. The outline is 1,000 um by 1,031.94 um (1,031,940 um2 of die),
and its core of 1,014,546 um2 holds 271 rows. Release 1.x had 266 rows
(1,000 um by 1,013.04 um) for 287,810 um2 of cells. The partition grew in
height each time, which widens the middle band and leaves every crossing as
long.

The top outline is 4,450 um by 1,452.9 um, close to 3:1. The four
partitions stand in one row with 40 um channels between them and beside both
columns. A west column of about 90 um holds the sample and transmit input
registers. An east column of about 130 um holds the transmit output register,
the coherence weighting and the pixel register. A south strip of about 350 um
holds the four law SRAMs in a row along the south edge, in MX with their pins
facing north, with the logic band above them. Beam 0's pair is in the west
half and beam 1's in the east half. The derivation of the outlines, pins,
power grid and budgets is given in the implementation notes.

7 Power and clock tree
======================

Partitions route signals on Metal1 to Metal5. Their grid uses Metal1 rails,
Metal5 straps over the SRAMs and TopMetal1 straps over the whole partition,
which are its supply pins. The top routes signals up to TopMetal1. Its grid
has horizontal TopMetal2 straps over the die, joined to the partitions'
TopMetal1 pins by vias, and vertical TopMetal1 straps over the strip, both
columns and the channels, joined to the Metal1 rails, with Metal5 straps over
the law SRAMs. The static IR drop limit of 3% is shared as 1.5% for the
partition and 1.5% for the top.

The top's clock tree runs from the ``clk`` pin to the strip, both columns and
the four partition clock pins, and is balanced against the insertion delay of
the partition's timing view. SRAM clock pins are sinks of the register tree,
and no tree net drives more than the kit's fanout limit of 8.

8 Timing budgets
================

The sample bus is the longest data path. It leaves the west-column register,
crosses three partitions through feedthroughs and reaches the sample register
of ``u_part3``, about 3.3 mm away. The budget below holds in all four
positions and in both grades. The partition's segments are shares of the
``clk`` period P. The top keeps the rest of the period, less the 0.215 ns
setup uncertainty, for the segment from the west column, so the segments add
up to P - 0.215 ns.

.. table:: Sample bus budget

   ======================================================  ==================  ==========  ==========
   Segment                                                 Share               140 MHz     160 MHz
   ======================================================  ==================  ==========  ==========
   clock to output and west column to ``u_part0``          0.279 P - 0.215 ns  1.777 ns    1.529 ns
   one partition crossing with its channel                 0.119 P             0.850 ns    0.744 ns
   ``smp_w_data`` pin to sample register, setup included   0.364 P             2.599 ns    2.275 ns
   total for ``u_part3``                                   P - 0.215 ns        6.925 ns    6.035 ns
   ======================================================  ==================  ==========  ==========

The budgets are checked against delays that carry the 5% late derate, so
without derate the path may take about 6.60 ns at 140 MHz and 5.75 ns at
160 MHz. The three crossings and the segment to the sample register take
5.148 ns of the total at 140 MHz and 4.506 ns at 160 MHz. The segment from
the west column is a clock-to-output delay and a wire, which do not shrink
with the period. The plan of releases 1.x gave it 0.6 ns, but the layout of
release 1.3 timed at 6.25 ns (run M1) took 5.979 ns from the west column to
``u_part3``'s sample register, so that segment with its clock skew took at
least 1.47 ns of its 1.529 ns. The partition's port budgets that follow from
these shares are listed in Margay-RXBF Interface, section 2.

All other boundary paths run from a register to the next instance's
register: the partial-sum chain and the transmit bus between neighbours, and
the strip registers to the partitions for ``coarse``, ``apod`` and
``foc_bits``.

9 Units
=======

The RTL units are listed below, hardest first. Each is one module in its own
file.

.. table:: RTL units

   ======================  =========  ==================================================================
   Unit                    Level      Function
   ======================  =========  ==================================================================
   ``part_channel``        partition  ring write, beam delay states, read schedule, tap windows
   ``part_interp``         partition  shared interpolator, rounding, apodization product
   ``part_sum``            partition  four-channel sum and count, alignment by ``pos``, partial-sum add
   ``rxbf_part``           partition  feedthroughs, transmit register, sample register, line framing
   ``law_seq``             top        sample and step counters, law reads, ``foc_bits`` registers
   ``law_load``            top        law stream into shadow banks, bank state, swap at commit
   ``apb_bridge``          top        APB slave in ``pclk``, four-phase handshake, reset error
   ``reg_file``            top        control and status words, commit, sticky status, read combine
   ``reg_group``           top        one group of pending and active registers with its access copy
   ``coherence``           top        table look-up, product, pixel rounding and saturation
   ``rxbf_top``            top        port registers, valid qualification, resets, partitions, memories
   wrappers                both       ``sram_2p_256x16``, ``sram_1p_256x64``, ``clock_gate``,
                                      ``sync_2ff``, ``reset_sync``, ``reset_stage``
   ======================  =========  ==================================================================

10 Verification
===============

The RTL is frozen at commit 0ebd4ce. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit. The
changes after the freeze are listed in the table below, and the last four
are those of release 2.0.

.. table:: Changes after the RTL freeze

   ========================================  ==============================================  ==========================================
   Change                                    Reason                                          Effect at the ports and registers
   ========================================  ==============================================  ==========================================
   The ``foc_bits`` hold assertion waits     gate-level simulation of run C4 stopped on the  none, simulation only
   for reset                                 assertion before reset had acted
   Each register group takes its own copy    sign-off of run T9: setup -1.00 ns from the     none, the access is copied, performed and
   of the held APB access (``reg_group``)    central copy of the address through one         read in the same ``clk`` cycles as before
                                             decode to the group registers across the strip
   One valid for each group of 48 sample     port budget table of run T20: the one valid     partition ports ``smp_w_valid[3:0]`` and
   bits, passed east with its group          pin crossed every instance and took 3.06 ns     ``smp_e_valid[2:0]``; none at the top
                                             outside at ``u_part0`` against 1.75 ns          ports
   The east column registers the final sum   port budget table of run T20: the top took      receive latency 18 cycles, one more than
   and count before the look-up and product  6.03 ns outside against 5.43 ns from            release 1.0; commit gap unchanged
                                             ``u_part3``'s sum and count
   Each partition's reset passes a register  port budget table of run T20: reset took        the partitions leave reset one ``clk``
   of its own below it (``reset_stage``)     2.515 ns outside at ``u_part1`` against 2.5 ns  edge after the top's logic; none at the
                                             on one net serving all four partitions          top ports
   The strip takes its own copy of the       run T25: setup -0.543 ns after global routing   none at the ports; one more register at
   qualified valid (``strip_valid``)         from the west column's valid register to the    the top, equal to ``sample_valid`` in
                                             law sequencer's sample counter in the strip     every cycle
   Release 1.3's patch is part of the RTL:   release 1.3 built the two bits from spare       none beyond release 1.3
   the sticky bits ``LAW_END0`` and          cells as a metal-only ECO, and release 2.0
   ``LAW_END1`` (Margay-RXBF Interface,      makes them ordinary RTL with scan flops
   section 6.2)
   Each tap of a channel's interpolator      run M1, release 1.3's final databases timed     none at the ports, and the products are
   takes its own copy of the beam select     at 6.25 ns: the one beam select                 formed in the same cycle as before
   and of the phase (``part_channel``,       (``valid_pipe[5]``) and ``phase_product``
   ``beam_product`` and ``phase_product``,   registers drove every tap's multiplexer and
   kept by a keep attribute)                 coefficient through chains of fanout
                                             buffers and missed by up to 0.69 ns
   The coherence unit registers the 8-bit    run M1: the registered count drove the          none at the ports, latency unchanged, and
   weight that it looks up, instead of the   look-up and 256 partial-product bits            the entry in use changes only at a commit,
   5-bit count (``coherence``,               through fanout buffers and missed 6.25 ns       with the pipeline empty (section 3.7)
   ``weight_q``)                             by 0.80 ns
   The strip registers the focusing bits     run M1: from the sequencer's word registers     none at the ports; ``foc_bits`` change one
   and their load enable before the          and sample counter to the registers below       edge later, 2 cycles before the sampling
   registers below the partitions            the partitions, across up to 3 mm, setup        edge (section 3.8)
   (``law_seq``, ``foc_next_q`` and          missed 6.25 ns by 0.59 ns
   ``foc_load_q``)
   ========================================  ==============================================  ==========================================

A cycle-accurate reference model in SystemVerilog, written from this
specification and the interface specification, predicts every pixel,
``tx_out``, ``law_ready`` and status bit. The self-checking top-level
testbench compares the RTL with it in every cycle and also serves the
partition level, where every copy of the partition is tested in place. Its
runs are listed with the cases they cover in the design review table.

11 The 160 MHz grade
====================

Release 2.0 adds a second speed grade, in which ``clk`` runs at 160 MHz
(6.25 ns) at the slow corner, for ADCs at 80 MS/s with ``adc_valid`` asserted
in every other cycle. The 140 MHz grade of releases 1.x (7.14 ns, 70 MS/s)
stays, and one layout serves both grades. Release 2.0 has the function of
release 1.3. The ``LAW_END0`` and ``LAW_END1`` bits, which release 1.3 built
from spare cells, are ordinary scan flops in the RTL, and software sees
exactly what it sees on release 1.3 (Margay-RXBF Interface, section 6.2).

The two grades are compared below. P is the ``clk`` period and u the setup
uncertainty of ``clk``. The budgets of the top's ports are input and output
delays outside the block. Each partition figure is the time kept inside the
partition, or outside it between the strip or the neighbouring instance and
the pin, as the item says. The budget of each partition port is given in
Margay-RXBF Interface, section 2.

.. table:: Speed grades

   =====================================================  ==============  =================  =================
   Item                                                   Share           140 MHz            160 MHz
   =====================================================  ==============  =================  =================
   ``clk`` period, mode ``func``                          P               7.14 ns            6.25 ns
   sample rate, ``adc_valid`` every other cycle                           70 MS/s            80 MS/s
   setup uncertainty of ``clk``                           u               0.215 ns (3.0%)    0.215 ns (3.4%)
   hold uncertainty                                                       0.050 ns           0.050 ns
   ``pclk`` period, ``clk`` period in mode ``shift``                      20 ns, 40 ns       20 ns, 40 ns
   ADC input                                              0.40 P          2.856 ns           2.500 ns
   transmit input and output                              0.50 P          3.570 ns           3.125 ns
   pixel output                                           0.45 P          3.213 ns           2.813 ns
   law stream input and output                            0.50 P          3.570 ns           3.125 ns
   APB input and output                                   0.50 x 20 ns    10.000 ns          10.000 ns
   scan ports on ``clk`` in mode ``func``                 0.50 P          3.570 ns           3.125 ns
   bound between ``clk`` and ``pclk``, reset pins         P               7.140 ns           6.250 ns
   partition: sample pin to sample register, inside       0.364 P         2.599 ns           2.275 ns
   partition: one crossing with its channel               0.119 P         0.850 ns           0.744 ns
   channel wire between instances                         0.015 P         0.107 ns           0.094 ns
   partition: clock to ``tx_e``, inside                   0.462 P         3.299 ns           2.888 ns
   partition: clock to ``sum_e`` and ``cnt_e``, inside    0.210 P         1.499 ns           1.313 ns
   strip to ``coarse``, ``apod`` and ``rst_n``, outside   0.350 P         2.499 ns           2.188 ns
   strip to ``foc_bits``, outside                         0.210 P         1.499 ns           1.313 ns
   partition: clock to ``delay_sat``, inside              0.350 P         2.499 ns           2.188 ns
   partition: ``scan_in`` to first scan flop, inside      1.85 ns         1.850 ns           1.850 ns
   =====================================================  ==============  =================  =================

One layout serves both grades because every budget is a share of the period,
and the figures that do not scale (the 0.215 ns setup uncertainty and the
1.85 ns that the partition keeps for ``scan_in``) take a larger part of the
shorter period. Every path, inside and outside each port, therefore has less
time at 6.25 ns than at 7.14 ns, and hold checks do not depend on the period.
A layout that meets its constraints at 6.25 ns meets them at 7.14 ns too. The
constraints of mode ``func`` take 6.25 ns, and the 140 MHz grade is timed
with the same constraints at 7.14 ns. The setup uncertainty is more than 3%
of either period.

Everything else stands in both grades: one pixel per cycle, a receive latency
of at most 20 cycles, a transmit latency of exactly 6 cycles with one
register in each instance, 52% partition utilization, channels of at most
40 um between instances, a static IR drop of 1.5% at each level, and a top
outline of about 3:1. The receive latency was measured at 18 cycles for the
worse beam in releases 1.1 to 1.3 (section 4), and the RTL changes of
release 2.0 (section 10) change no latency. Runs C28 and T46 met 6.25 ns at
sign-off at both levels (setup +0.137 ns and +0.077 ns, hold +0.080 ns and
+0.063 ns), and flat timing across both levels gave +0.077 ns at 6.25 ns and
+0.967 ns at 7.14 ns on the same layout.
