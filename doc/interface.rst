.. ==========================================================================
.. interface.rst : Margay-RXBF ports, registers, resets and orderings
.. ==========================================================================

==============================
Margay-RXBF Interface
==============================

1 Top-level ports
=================

Every functional port is synchronous to ``clk`` except the APB ports, which
are synchronous to ``pclk``. All data values are two's complement where the
table says signed. The ports are listed below by edge.

.. table:: Ports of ``rxbf_top``

   =====  ======================  ======  ===================================================================
   Edge   Port                    Dir     Function
   =====  ======================  ======  ===================================================================
   West   ``adc_data[191:0]``     in      channel ``c`` at bits ``12c + 11 : 12c``, 12 bits signed
   West   ``adc_valid``           in      sample valid, every other cycle during a line
   West   ``tx_in[127:0]``        in      transmit bus from the pulser sequencer
   East   ``tx_out[127:0]``       out     ``tx_in`` delayed by exactly 6 cycles
   East   ``pix_data[15:0]``      out     pixel, signed; 0 while ``pix_valid`` is low
   East   ``pix_beam``            out     beam of the pixel; 0 while ``pix_valid`` is low
   East   ``pix_valid``           out     pixel valid
   South  ``law_data[63:0]``      in      focusing law word
   South  ``law_beam``            in      beam of the law, read with ``law_first``
   South  ``law_first``           in      first word of a law
   South  ``law_last``            in      last word of a law
   South  ``law_valid``           in      word valid
   South  ``law_ready``           out     the block takes a word in this cycle, from a register
   South  ``apb_psel``            in      APB select
   South  ``apb_penable``         in      APB enable
   South  ``apb_pwrite``          in      APB direction, 1 for a write
   South  ``apb_paddr[11:0]``     in      APB byte address; bits 1:0 are ignored
   South  ``apb_pwdata[31:0]``    in      APB write data
   South  ``apb_prdata[31:0]``    out     APB read data; 0 outside the cycle of ``apb_pready``
   South  ``apb_pready``          out     APB ready, high for one ``pclk`` cycle per access
   South  ``apb_pslverr``         out     APB error; 0 outside the cycle of ``apb_pready``
   South  ``clk``                 in      core clock, 140 MHz or 160 MHz by speed grade
   South  ``pclk``                in      APB clock, 50 MHz, asynchronous to ``clk``
   South  ``rst_n``               in      core reset, active low, asynchronous assertion
   South  ``presetn``             in      APB reset, active low, asynchronous assertion
   South  ``scan_en``             in      scan shift enable; 0 in functional operation
   South  ``test_mode``           in      test mode; 0 in functional operation
   South  ``scan_in[16:0]``       in      scan chain inputs; chain 16 is the ``pclk`` chain
   South  ``scan_out[16:0]``      out     scan chain outputs
   =====  ======================  ======  ===================================================================

The timing of each port is given below for both speed grades (Margay-RXBF
Receive Beamformer, section 11), in mode ``func`` at the slow corner. A
budget is the input or output delay taken outside the block, against the mean
clock arrival at the block's registers. The budgets of the ``clk`` ports are
shares of the ``clk`` period P (7.14 ns or 6.25 ns), and those of the
``pclk`` ports are shares of the 20 ns ``pclk`` period. The least delay
outside is 0 at every port, for hold. The figures are rounded to the nearest
picosecond.

.. table:: Port budgets of ``rxbf_top``, mode ``func``

   ===============  ================================================  =====  =========  =============  ============  ============
   Group            Ports                                             Dir    Clock      Share          140 MHz, ns   160 MHz, ns
   ===============  ================================================  =====  =========  =============  ============  ============
   samples          ``adc_data``, ``adc_valid``                       in     ``clk``    0.40 P         2.856         2.500
   transmit in      ``tx_in``                                         in     ``clk``    0.50 P         3.570         3.125
   transmit out     ``tx_out``                                        out    ``clk``    0.50 P         3.570         3.125
   pixels           ``pix_data``, ``pix_beam``, ``pix_valid``         out    ``clk``    0.45 P         3.213         2.813
   law stream in    ``law_data``, ``law_beam``, ``law_first``,        in     ``clk``    0.50 P         3.570         3.125
                    ``law_last``, ``law_valid``
   law stream out   ``law_ready``                                     out    ``clk``    0.50 P         3.570         3.125
   APB in           ``apb_psel``, ``apb_penable``, ``apb_pwrite``,    in     ``pclk``   0.50 x 20 ns   10.000        10.000
                    ``apb_paddr``, ``apb_pwdata``
   APB out          ``apb_prdata``, ``apb_pready``, ``apb_pslverr``   out    ``pclk``   0.50 x 20 ns   10.000        10.000
   scan in          ``scan_en``, ``scan_in[15:0]``                    in     ``clk``    0.50 P         3.570         3.125
   scan out         ``scan_out[15:0]``                                out    ``clk``    0.50 P         3.570         3.125
   scan, chain 16   ``scan_in[16]``, ``scan_out[16]``                 both   ``pclk``   0.50 x 20 ns   10.000        10.000
   test mode        ``test_mode``                                     in     ``clk``    0              0.000         0.000
   ===============  ================================================  =====  =========  =============  ============  ============

``rst_n`` and ``presetn`` have no input delay. The path from each of them to
its synchronizers, and every path between ``clk`` and ``pclk``, is bounded by
one ``clk`` period (7.14 ns or 6.25 ns) and has no hold check. The setup
uncertainty is 0.215 ns on ``clk`` in both grades and 0.6 ns on ``pclk``, and
the hold uncertainty is 0.05 ns. Case analysis holds ``scan_en`` and
``test_mode`` in mode ``func``, so their budgets act only where they are not
held. In mode ``shift`` the functional and scan ports take 20 ns, half the
40 ns shift period, and the bounds on the resets and between the clocks stay
at 6.25 ns.

While ``test_mode`` is high and ``scan_en`` is low, the block runs as in
functional operation, except that the reset pins act without their
synchronizers (specification, section 2) and every SRAM enable is held off.
The delay lines and law memories then keep their contents. The write address
still advances with every accepted sample, so a sample accepted in test mode
leaves the older word at its address, and a later tap of the same line reads
that word. An SRAM that is not read holds its last output word, so a tap or
law word read in test mode takes the value of that SRAM's last read before it.
A law word processed in test mode is not written, although framing and bank
state change as usual. ``pix_valid`` and ``pix_beam`` keep their timing, and
``pix_data`` is computed from these taps and focusing bits. Each access
follows ``test_mode`` at its own clock edge, numbered as in the specification,
section 4, from edge 1 at which the sample is accepted: the write at edge 3,
the reads for beams 0 and 1 at edges 4 and 5, and the read of law word ``w``
at edge 3 of sample ``16w``.

2 Partition ports
=================

The partition ``rxbf_part`` has the ports below. West ports end in ``_w`` and
east ports in ``_e``. Each east pin lies at the height of the west pin that it
drives in the next instance.

.. table:: Ports of ``rxbf_part``

   =====  ======================  ======  ===================================================================
   Edge   Port                    Dir     Function
   =====  ======================  ======  ===================================================================
   West   ``smp_w_data[191:0]``   in      samples; bits 47:0 are this instance's four channels
   West   ``smp_w_valid[3:0]``    in      bit ``g``: qualified valid of sample bits ``48g + 47 : 48g``;
                                          bit 0 is this instance's
   East   ``smp_e_data[143:0]``   out     ``smp_w_data[191:48]``, unregistered
   East   ``smp_e_valid[2:0]``    out     ``smp_w_valid[3:1]``, unregistered
   West   ``tx_w[127:0]``         in      transmit bus in
   East   ``tx_e[127:0]``         out     ``tx_w`` through one register without reset
   West   ``sum_w[23:0]``         in      partial sum from the west, signed
   West   ``cnt_w[4:0]``          in      positive count from the west
   East   ``sum_e[23:0]``         out     partial sum to the east, registered
   East   ``cnt_e[4:0]``          out     positive count to the east, registered
   South  ``clk``                 in      core clock
   South  ``rst_n``               in      core reset, synchronized and registered below the instance
   South  ``pos[1:0]``            in      position ``k`` of the instance, tied at the top
   South  ``foc_bits[7:0]``       in      bit ``4b + j``: focusing bit of beam ``b``, channel ``4k + j``
   South  ``coarse[63:0]``        in      bits ``8(4b + j) + 7 : 8(4b + j)``: coarse delay, beam ``b``,
                                          channel ``4k + j``, unsigned
   South  ``apod[31:0]``          in      bits ``8j + 7 : 8j``: apodization of channel ``4k + j``, unsigned
   South  ``delay_sat[1:0]``      out     bit ``b``: one-cycle pulse when a delay of beam ``b`` is clamped
   South  ``scan_en``             in      scan shift enable
   South  ``test_mode``           in      test mode
   South  ``scan_in[3:0]``        in      scan chain inputs
   South  ``scan_out[3:0]``       out     scan chain outputs
   =====  ======================  ======  ===================================================================

The partition's budgets hold in all four positions and are given below for
both speed grades, in mode ``func`` at the slow corner. As at the top, each
budget is the input or output delay outside the partition, against the mean
clock arrival at the partition's registers, and the least delay outside is 0.
P is the ``clk`` period and u the 0.215 ns setup uncertainty. Each group of
48 sample bits takes the budget of its valid bit. Group ``g`` crosses ``g``
instances, this one included, before it reaches its own sample register, so
its budget is ``g`` crossings of 0.119 P shorter than that of group 0
(Margay-RXBF Receive Beamformer, section 8). The figures are rounded to the
nearest picosecond, and the shares are exact.

.. table:: Port budgets of ``rxbf_part``, mode ``func``

   ============================================  ====  ================  ============  ============
   Ports                                         Dir   Share             140 MHz, ns   160 MHz, ns
   ============================================  ====  ================  ============  ============
   ``smp_w_data[47:0]``, ``smp_w_valid[0]``      in    P - u - 0.364 P   4.326         3.760
   ``smp_w_data[95:48]``, ``smp_w_valid[1]``     in    P - u - 0.483 P   3.476         3.016
   ``smp_w_data[143:96]``, ``smp_w_valid[2]``    in    P - u - 0.602 P   2.627         2.273
   ``smp_w_data[191:144]``, ``smp_w_valid[3]``   in    P - u - 0.721 P   1.777         1.529
   ``smp_e_data[47:0]``, ``smp_e_valid[0]``      out   0.364 P           2.599         2.275
   ``smp_e_data[95:48]``, ``smp_e_valid[1]``     out   0.483 P           3.449         3.019
   ``smp_e_data[143:96]``, ``smp_e_valid[2]``    out   0.602 P           4.298         3.763
   ``tx_w``                                      in    0.477 P           3.406         2.981
   ``tx_e``                                      out   P - u - 0.462 P   3.626         3.148
   ``sum_w``, ``cnt_w``                          in    0.225 P           1.607         1.406
   ``sum_e``, ``cnt_e``                          out   P - u - 0.210 P   5.426         4.723
   ``coarse``, ``apod``, ``rst_n``               in    0.350 P           2.499         2.188
   ``foc_bits``                                  in    0.210 P           1.499         1.313
   ``pos``                                       in    0.25 ns           0.250         0.250
   ``delay_sat``                                 out   P - u - 0.350 P   4.426         3.848
   ``scan_in``                                   in    P - u - 1.85 ns   5.075         4.185
   ``scan_en``                                   in    0.50 P            3.570         3.125
   ``scan_out``                                  out   0.50 P            3.570         3.125
   ``test_mode``                                 in    0                 0.000         0.000
   ============================================  ====  ================  ============  ============

The partition keeps 0.364 P from ``smp_w_data`` to its sample register,
setup included, 0.462 P from ``clk`` to ``tx_e``, 0.210 P from ``clk`` to
``sum_e`` and ``cnt_e``, 0.350 P from ``clk`` to ``delay_sat`` and 1.85 ns
from ``scan_in`` to its first scan flop. The wire of a 40 um channel takes
0.015 P of each ``tx_w``, ``sum_w`` and ``cnt_w`` budget. Case analysis
holds ``scan_en`` and ``test_mode`` in mode ``func``, and ``pos`` is tied at
the top. In mode ``shift`` the functional ports take 18 ns, 45% of the 40 ns shift period, ``scan_en``
and ``scan_out`` take 20 ns, and ``scan_in`` takes 36.95 ns, the period less
the 1.2 ns setup uncertainty of that mode and the 1.85 ns inside.

The partition's timing at its ports is fixed, so that the top and the other
instances can rely on it. If ``smp_w_valid[0]`` is high in cycle ``c``, the
sample register captures the sample at the end of cycle ``c``. The sum and
count for beam 0 of that sample are at ``sum_e`` and ``cnt_e`` in cycle
``c + 10 + pos``, and those for beam 1 in the cycle after. ``sum_w`` and
``cnt_w`` are added in the cycle before they leave at ``sum_e``, so instance
``k`` takes the sums of instance ``k - 1`` in step with its own.
``delay_sat[b]`` is high for one cycle, in cycle ``c + 2``, when a delay of
beam ``b`` of the sample with ``smp_w_valid[0]`` high in cycle ``c`` is
clamped at the line start or held at its largest, in one channel or several.
``tx_e`` in cycle ``c + 1`` equals ``tx_w`` in cycle ``c``. ``foc_bits`` is
sampled at the end of the cycle in which ``smp_w_valid[0]`` is high for a
sample ``n = 4m`` of the line, ``m >= 1``. ``coarse`` and ``apod`` are
registered at the partition's pins, so a change at the end of cycle ``c`` is
used from cycle ``c + 1`` on. They change only at a commit, with the pipeline
empty.

3 Sample and pixel streams
==========================

3.1 Samples
-----------

A sample is offered by ``adc_valid`` high for one cycle. It is accepted
unless a sample was accepted in the cycle before; a sample that is not
accepted is dropped and sets ``VALID_ERR``. Lines are framed by the gaps
between accepted samples, as the specification describes in section 3.1. A
line continues for as long as samples arrive every other cycle, with no limit
on its length.

3.2 Pixels
----------

A sample accepted from ``adc_data`` in cycle ``t`` gives the beam 0 pixel at
``pix_data`` in cycle ``t + 17`` and the beam 1 pixel in cycle ``t + 18``,
with ``pix_valid`` high and ``pix_beam`` equal to the beam. The pixel values
are defined in the specification, sections 3.3 to 3.5. In every other cycle
``pix_valid``, ``pix_beam`` and ``pix_data`` are 0.

3.3 Transmit bus
----------------

``tx_out`` in cycle ``t`` equals ``tx_in`` in cycle ``t - 6``, at all times
after the sixth rising edge of ``clk`` after power-up, also while either reset
is asserted. The pulser drivers must stay disabled until then.

4 Law stream
============

4.1 Transfers
-------------

A word is transferred at a rising edge of ``clk`` at which ``law_valid`` and
``law_ready`` are both high. ``law_ready`` is high exactly when the input
holding register is empty. After a transfer it is low for at least one cycle.
The held word is processed at the next rising edge if its target bank can take
it (section 4.2); ``law_ready`` is then high again in the following cycle.
The stream therefore takes at most one word every two cycles. ``law_data``,
``law_beam``, ``law_first`` and ``law_last`` are read only at a transfer.

4.2 Banks
---------

Each beam has an active and a shadow bank, each with a length of 0 to 256
words. After reset both banks of both beams are empty (length 0) and the
shadow banks are not complete. A held word can always be processed, except
when its target is a complete shadow bank. The target is the shadow bank of
``law_beam`` for a word with ``law_first``, and the shadow bank of the open
law's beam for any other word of a framed law. A word for a complete shadow
bank waits, with ``law_ready`` low, until a commit swaps that bank (section
6.3). The held word is processed at the rising edge after the commit. A word
outside a framed law never waits. After ``rst_n`` the first SRAM of each
beam's pair (``u_law_sram0`` for beam 0, ``u_law_sram2`` for beam 1) holds
the active bank.

4.3 Framing
-----------

The loader has one framing state: no law open, or one law open for one beam
with a count of words written. The outcome of each processed word is given
below. ``LAW_ERR`` is a sticky status bit.

.. table:: Law framing

   ========================================  ====================================================================
   Processed word                            Outcome
   ========================================  ====================================================================
   ``law_first``, no law open                opens a law for ``law_beam``; the word is written at address 0
   ``law_first``, a law open                 the open law is discarded and ``LAW_ERR`` set; then as above
   no ``law_first``, a law open, count <256  written at address count; count increments
   no ``law_first``, a law open, count 256   the word is dropped, the law is discarded, ``LAW_ERR`` set
   no ``law_first``, no law open             the word is dropped and ``LAW_ERR`` set
   any written word with ``law_last``        the law closes; its shadow bank is complete with length count
   ========================================  ====================================================================

A discarded law leaves its shadow bank not complete, and the next law for that
beam starts again at address 0. A law for one beam may be sent while the
other beam's shadow bank is complete; only words for a complete bank wait, so
a law for one beam can wait behind the other. ``law_beam`` of words without
``law_first`` is ignored. Interleaving two laws is not possible, because a
``law_first`` always discards the open law.

5 APB interface and resets
==========================

5.1 Accesses
------------

The APB interface is an APB3 slave in the ``pclk`` domain. An access starts
with the setup phase and waits in the access phase (``apb_psel`` and
``apb_penable`` high) until ``apb_pready``. ``apb_pready`` is a register
output, high for one cycle at the end of each access, with ``apb_prdata``
(read data, 0 for a write) and ``apb_pslverr`` valid in that cycle. While the
core is out of reset, an access completes within 8 ``pclk`` cycles of the
start of its access phase. While the ``clk`` logic is in reset, every access
completes with ``apb_pslverr``, unless its acknowledge was seen before
(section 5.4). ``apb_pready`` is then high in the cycle after the later of two
``pclk`` edges: the first edge that samples its access phase (``apb_psel``
and ``apb_penable`` high) and the third edge after ``rst_n`` falls.

5.2 Handshake
-------------

The ``pclk`` side passes each access to the ``clk`` side with a four-phase
request and acknowledge handshake. Each of the two signals crosses through a
two-stage synchronizer. The request rises at the first ``pclk`` edge that
samples ``apb_psel`` and ``apb_penable`` high with the synchronized
acknowledge low. The held address, write data and direction registers have
no reset and load only at that edge. When the ``clk`` side sees the
synchronized request rise, each register group copies the held access into
registers of its own, all in the same cycle. It performs the
access in the next cycle, in which a write takes effect and the register
values are read (from release 1.3, bits 5:4 of ``STATUS`` are read in the
cycle after it, section 6.2). In the cycle after that it loads the read data and error
registers (which have no reset) and raises the acknowledge. When the ``pclk``
side sees the synchronized acknowledge, it completes the access and lowers the request.
The ``clk`` side lowers the acknowledge once it sees the request low. A
register ``alive`` in the ``clk`` domain, cleared by the core reset and set in
every cycle after it, crosses into ``pclk`` through a two-stage synchronizer.
While its synchronized value is 0 the ``pclk`` side completes every access at
once with ``apb_pslverr``, raises no request and lowers a waiting request, and
the ``clk`` side never acknowledges. An access that completes in this way
without having raised its request has no effect. The outcome for an access
whose request was already raised is given in section 5.4.

5.3 Resets
----------

Each reset is asserted asynchronously and released by a two-stage
synchronizer of its own clock. The table below gives what each reset alone
does and its minimum length.

.. table:: Resets

   ===========  ===========================================  ======================  ==================================
   Reset        Clears                                       Minimum length          Keeps
   ===========  ===========================================  ======================  ==================================
   ``rst_n``    every ``clk`` register except those kept;    4 ``pclk`` periods      transmit registers, SRAM contents,
                configuration to 0, status, banks empty,     (80 ns)                 APB read data and error registers,
                framing, pipeline, ``law_ready`` to 0                                the ``pclk`` side
   ``presetn``  the ``pclk`` side: request, ``apb_pready``,  2 ``pclk`` periods      held address, data and direction;
                ``apb_pslverr``, ``apb_prdata``, the          (40 ns)                 the whole ``clk`` side, which keeps
                synchronizers in ``pclk``                                             beamforming with its configuration
   ===========  ===========================================  ======================  ==================================

The minimum length of ``rst_n`` lets the ``pclk`` side see the core in reset
(two synchronizer stages and one state change, 3 ``pclk`` edges) and lower
any waiting request before the ``clk`` side's request synchronizer leaves
reset, so no request from before the reset is performed after it. The minimum
length of ``presetn`` lets the ``clk`` side see the request fall and lower its
acknowledge (3 ``clk`` edges, 21.4 ns at 140 MHz and 18.75 ns at 160 MHz)
before the ``pclk`` side leaves reset, so no acknowledge from before the reset
completes an access after it.

The first rising edge of ``clk`` at which a sample can be accepted is the
third after ``rst_n`` rises. The partitions leave reset at that edge, one
edge after the rest of the ``clk`` logic, so the first accepted sample
reaches them out of reset. ``law_ready`` rises at that edge, so the first
law word can be transferred at the fourth. The
first access that completes normally after ``rst_n`` rises waits until the
synchronized ``alive`` is 1 in ``pclk``; until then accesses complete with
``apb_pslverr``. After ``presetn`` rises, the setup phase of the first access
can be sampled at the third ``pclk`` edge or later. An access whose setup
phase is sampled at the third edge completes with ``apb_pslverr``, because
``presetn`` clears the synchronizer of ``alive`` too, and one sampled at the
fourth edge or later completes normally. ``apb_prdata`` is 0 in every access
that completes with ``apb_pslverr``.

5.4 Requests that meet
----------------------

The table below gives the outcome wherever two requests can meet on one
register, bank or port.

.. table:: Orderings

   ===================================================  ====================================================================
   Requests                                             Outcome
   ===================================================  ====================================================================
   Law word for a complete shadow bank, and a commit    The commit swaps the bank first; the word is written after it.
   Law word for a beam, and a commit in the same cycle  A bank being written is not complete, so it is not swapped;
                                                        the law continues into the same bank.
   Commit requested, and a line in progress             The commit waits for a gap of 17 cycles between accepted samples.
   Commit requested twice before it takes effect        One commit.
   Write to a pending register while a commit waits     Refused with ``apb_pslverr``; the register is unchanged.
   Write while no commit waits                          Takes effect in the pending copy only.
   Read of any register while a commit waits            Allowed; returns the pending copy.
   APB access and ``rst_n``                             Completes with ``apb_pslverr`` unless its acknowledge was seen
                                                        before; a write may or may not have taken effect, and the
                                                        configuration is cleared by the reset in either case.
   APB access and ``presetn``                           The access is abandoned; a write may or may not take effect,
                                                        always with the address and data of that access.
   Access in the first cycle after either reset         Completes as in section 5.3.
   Status event and a ``STATUS`` read                   Bits 3:0 return events set up to the edge that starts the access
                                                        cycle; bits 5:4 (release 1.3) also the one set at the edge that
                                                        ends it (section 6.2).
   Status event and a clearing write in one cycle       The bit stays set.
   Law stream and ``rst_n``                             The open law is lost; remaining words of it are dropped with
                                                        ``LAW_ERR`` until the next ``law_first``.
   Sample stream and ``rst_n``                          Samples are not taken during reset; the first accepted sample
                                                        after it starts a new line.
   SRAM ports A and B of a channel                      Never on one address in one cycle (specification, section 3.3).
   Law bank read and write                              Always different SRAMs: the sequencer reads the active bank, the
                                                        loader writes the shadow bank.
   ===================================================  ====================================================================

6 Registers
===========

6.1 Map
-------

The registers are 32 bits wide at word-aligned byte addresses. Bits that the
table does not name read as 0 and ignore writes. An access to an address that
the table does not name, or a write to a read-only register, completes with
``apb_pslverr`` and has no effect; a read then returns 0.

.. table:: Register map

   ==============  ================  ======  ============================================================
   Address         Name              Access  Content
   ==============  ================  ======  ============================================================
   0x000           ``ID``            RO      0x52584246
   0x004           ``CONTROL``       RW      bit 0: write 1 to request a commit; reads ``COMMIT_BUSY``
   0x008           ``STATUS``        RW1C    sticky bits 5:0 (5:4 from release 1.3), read-only bits 9:8
                                             (section 6.2)
   0x100 + 4i      ``COARSE[i]``     RW      i = 0 to 7; beam ``i / 4``, byte ``j``: channel ``4(i mod 4) + j``
   0x200 + 4i      ``APOD[i]``       RW      i = 0 to 3; byte ``j``: channel ``4i + j``
   0x300 + 4i      ``COHERENCE[i]``  RW      i = 0 to 4; byte ``j``: entry ``4i + j``; word 4 has byte 0 only
   ==============  ================  ======  ============================================================

All pending configuration registers (``COARSE``, ``APOD``, ``COHERENCE``) and
their active copies are 0 after ``rst_n``. Reads return the pending copy.

6.2 Status
----------

The status bits are listed below. A sticky bit is set by its event and cleared
by writing 1 to it, or by ``rst_n``. An event in the same cycle as the clearing
write leaves the bit set.

.. table:: STATUS bits

   =====  ================  ======  ===============================================================
   Bit    Name              Kind    Set by
   =====  ================  ======  ===============================================================
   0      ``VALID_ERR``     sticky  a sample offered one cycle after an accepted one
   1      ``LAW_ERR``       sticky  a law word dropped, or a law discarded (section 4.3)
   2      ``DELAY_SAT0``    sticky  a beam 0 coarse value clamped at a line start, or a beam 0
                                    delay held at its largest
   3      ``DELAY_SAT1``    sticky  the same for beam 1
   4      ``LAW_END0``      sticky  from release 1.3: a line of beam 0 reached a law word that
                                    the sequencer does not read
   5      ``LAW_END1``      sticky  from release 1.3: the same for beam 1
   8      ``SHADOW_FULL0``  RO      beam 0's shadow bank is complete and waits for a commit
   9      ``SHADOW_FULL1``  RO      the same for beam 1
   =====  ================  ======  ===============================================================

Counted as in the specification, section 4, ``VALID_ERR`` is set at edge 2 of
the dropped sample, ``LAW_ERR`` at the edge that processes the word
(section 4.1), and ``DELAY_SAT0`` or ``DELAY_SAT1`` at edge 4 of the sample
whose delay is clamped at the line start or held at its largest.

``LAW_END0`` and ``LAW_END1`` tell software that a focusing law is shorter
than the line that it serves, so that the deeper part of the image is not
focused. ``LAW_ENDb`` is set by the accepted sample ``n = 16w`` of a line
when word ``w`` lies at or beyond the length of beam ``b``'s active bank, or
when ``n`` is beyond 4,095 (specification, sections 3.6 and 3.8). A bank of
length 0, as every bank is after ``rst_n``, therefore sets the bit at the
first sample of every line. The bit is set at edge 3 of that sample, which is
the edge at which the sequencer reads the word when it does read it.

A read of ``STATUS`` returns bits 3:0 and 9:8 as they stand in the cycle in
which the access is performed (section 5.2), and bits 5:4 as they stand in
the cycle after it. A law end set at the edge that ends the access cycle is
therefore returned by that read, while an event of bits 3:0 set at that edge
is returned by the next read. A write that clears a bit takes effect at the
edge that ends the access cycle, and a law end set at that same edge leaves
the bit set. Reading the law end bits one cycle later lets the read value
come straight from the sticky bits, with no register of its own.

From release 2.0 the two law end bits are part of the RTL and are ordinary
scan flops. Release 1.3 built them from spare cells by a metal-only change.
Software sees exactly the same bits in both releases, with the same read
timing, at either speed grade.

In release 1.2 bits 5:4 read as 0 and ignore writes, and ``ID`` is the same
in every release. Software need not tell the releases apart: on release 1.2
it sees no law end, and software written for release 1.2 ignores bits 5:4.
Where it must know the release, it can commit no law after ``rst_n``, run
one line, and read ``STATUS``: releases 1.3 and 2.0 set both law end bits,
and release 1.2 sets neither. Release 2.0 reads like release 1.3, so no
register tells those two releases apart, nor the two speed grades.

6.3 Commit
----------

Writing 1 to ``CONTROL`` bit 0 sets ``COMMIT_BUSY``. The commit takes effect
at the first rising edge of ``clk`` at which ``COMMIT_BUSY`` is set and no
sample has been accepted in the 16 cycles before. At that edge the pending
configuration is copied into the active copy, each complete shadow bank
becomes the active bank with its length while the old active bank becomes an
empty shadow bank, and ``COMMIT_BUSY`` clears. A sample accepted at that edge
already uses the new configuration and laws. While ``COMMIT_BUSY`` is set,
writes to ``COARSE``, ``APOD`` and ``COHERENCE`` are refused with
``apb_pslverr``.
