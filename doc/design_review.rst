.. ==========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ==========================================================================

=========================
Margay-RXBF Design Review
=========================

1 Findings of the first review
==============================

The first plan was reviewed against the requirements by reading, in three
passes: ordinary operation, limits with errors and mode changes, and budgets.
Each finding below gives the failing case, its severity, the fix that the
specification now carries, and the testbench run or flow run that covers it.
The testbench runs are named by their plusargs.

.. table:: First review

   =====  ===========================================  ========  ==============================================  ==============================
   Item   Failing case                                 Severity  Fix                                             Covered by
   =====  ===========================================  ========  ==============================================  ==============================
   DR-1   ``law_ready`` depended on ``law_beam`` of    serious   one input holding register; ``law_ready`` is    run ``test=laws``; ``func``
          the same transfer: -0.21 ns with both port             a register that falls while the held word       setup of ``law_ready``
          budgets at 50%                                         waits for a complete bank
   DR-2   a line 10 samples after reset with coarse    serious   a tap older than the line's first sample        run ``test=resets``; gate
          200 reads about 190 entries never written              enters the window as zero                       simulation from random starts
   DR-3   coarse 0 or 1 makes beam 1 read the address  serious   delay limits ``I_MIN``, ``I_MAX`` by ``TAPS``,  run ``test=limits``; SRAM
          that port A writes; 8-bit coarse exceeds               clamp at load with a sticky bit, SRAM wrapper   wrapper assertion in every run
          the largest delay                                      assertion
   DR-4   ``presetn`` during a request gave a write    serious   held registers without reset, loaded only       runs ``test=apb_rst`` and
          to address 0; ``rst_n`` during a read                  while request and acknowledge are low; the      ``test=apb_prst``
          returned zero; a stale acknowledge                     ``clk`` side never acknowledges from reset;
          completed the next access                              minimum reset lengths
   DR-5   ``rst_n`` at word 100 made the last 156      serious   laws framed by ``law_first`` and ``law_last``;  run ``test=resets``
          words a complete law                                   words outside a framed law are dropped
   DR-6   TopMetal2 straps alone reach one Metal1      serious   vertical TopMetal1 straps over strip,           ``signoff`` grid and ir at the
          rail in ten in the strip and columns                   columns and channels; Metal5 straps over law    top (first full pass)
                                                                 SRAMs
   DR-7   ``cells`` read as a count to be met within   not       estimates count placed cells; ``TAPS`` is set   cell counts in the run records
          1.5 times                                    adopted   against the placed partition
   DR-8   the longest receive latency is beam 1's, 17  minor     the latency table is for beam 1                 ``FIGURE rx_latency_cycles``
          cycles, not 16
   DR-9   90 + 4 x 1,000 + 3 x 40 + 130 um exceeded    minor     outline about 4,450 um by 1,400 um              floorplan check in CI
          4,300 um
   DR-10  1,000 by 960 um gives 53.1% utilization      minor     outline derived from the placed area            utilization in the floorplan
                                                                                                                 check
   DR-11  ``adc_start`` is not a port, and a strobe    minor     lines framed by gaps in ``adc_valid``; each     run ``test=framing``
          to ``u_part3`` needed 3.7 mm in one cycle              partition frames its own lines
   DR-12  ``adc_valid`` in consecutive cycles owes     minor     valid qualified once in the west column, the    run ``test=framing``
          two reads in one cycle                                 second sample dropped, ``VALID_ERR`` set
   DR-13  coarse writes straddling a line start mix    minor     pending and active copies, committed between    run ``test=framing``
          delays in one line                                     lines with the pipeline empty
   DR-14  SRAM clock pins hung on tree nets exceed     minor     SRAM clock pins are register-tree sinks         ``signoff`` electrical at both
          the fanout limit of 8                                                                                  levels (first full pass)
   =====  ===========================================  ========  ==============================================  ==============================

2 Findings of the second review
===============================

A second reading of the plan raised five cases. Each held for the plan, and
each is fixed in the specification.

.. table:: Second review

   =====  ===========================================  ========  ==============================================  ==============================
   Item   Failing case                                 Severity  Fix                                             Covered by
   =====  ===========================================  ========  ==============================================  ==============================
   DR-15  a complete law swapped in at a line start    serious   complete shadow banks swap only at a commit,    run ``test=laws``
          while its coarse values waited for a                   together with the configuration; a law-only
          commit, so a line used the new law on old              update also uses a commit
          delays
   DR-16  writes made while a commit waits for a gap   serious   pending writes are refused with                 run ``test=framing``
          were copied half-way, mixing two sets                  ``apb_pslverr`` while ``COMMIT_BUSY`` is set
   DR-17  the transmit bus had no behaviour during     minor     the six transmit registers have no reset and    every run compares ``tx_out``;
          ``rst_n`` or at power-up                               pass ``tx_in`` during either reset; the pulser  run ``test=resets``
                                                                 drivers stay off for six edges after power-up
   DR-18  257-word, restarted and interleaved laws     serious   ``law_beam`` read at ``law_first``; a           run ``test=laws``
          had no defined outcome                                 ``law_first`` discards an open law; a 257th
                                                                 word discards it; both set ``LAW_ERR``
   DR-19  a focusing bit could act at the start or     minor     bit ``s`` acts at the end of step ``s`` and     run ``test=limits``
          the end of its step, and the start did not             first affects sample ``4s + 4``
          fit the pipeline
   =====  ===========================================  ========  ==============================================  ==============================

3 Findings of the review of the first full pass
===============================================

The first full pass (both levels to GDS, partition signed off in run C5,
top run T9 with its misses listed) was read again: documents, constraints,
flow scripts, run records, the routed pictures and the sign-off report
lines. The change to the register file that followed was read against the
specification alone before its first flow run, which found DR-27. Each
finding below gives its failing case and the run that covers it.

.. table:: Review of the first full pass

   =====  ===========================================  ========  ==============================================  ==============================
   Item   Failing case                                 Severity  Fix                                             Covered by
   =====  ===========================================  ========  ==============================================  ==============================
   DR-20  the partition measured 53.8% of its core     serious   outline 1,000 um by 1,013.04 um, grown in       runs C6, C8 (``goals``,
          in run C5, against the specification's                 height (implementation, section 1.1); the top   ``make part-measure``); CI
          52%                                                    grows by 34 um                                  floorplan check (outline)
   DR-21  top setup -1.00 ns on 42 endpoints, from     serious   each register group takes its own copy of the   runs T11 to T16 (``slack``,
          the central copy of the APB address                    held access and decodes it beside its slots;    flat timing); bench, mutants,
          through one decode across the strip                    groups fenced below their partitions            coverage, gatesim
   DR-22  31 slew and 19 capacitance misses on long    serious   layer capacitance fitted to sign-off's          runs T12 to T16 (``electrical``);
          strip nets at the slow corner, and                     extraction (Metal5 was 0.40 of it); ECO stage   runs/rc-correlation.rst
          ``scan_in[16]`` without a port buffer                  on the routed database; scan stitching buffers
                                                                 an unread scan input
   DR-23  clock slew 241 ps at ``tx_out[66]``, a       serious   the tree script moves registers off branch      runs T11 to T16 (``clocks``); the
          register left on a branch net 560 um from              nets and buffers clock sinks over 400 um from   flow's clock-slew report at
          its driver                                             their driver                                    three corners
   DR-24  16 partition ``scan_in`` pins differ from    serious   each chain runs through the partition first,    runs T11 to T16 (``equiv``, ``rtl``);
          the RTL, because a top segment was                     as the RTL connects it, then through its top    ``make top-scan-shift``
          stitched ahead of each partition chain                 segment to ``scan_out``
   DR-25  partition mutants 5 and 95 and top           minor     test-mode behaviour of the SRAM enables         runs ``test=testmode`` and
          mutants 103 and 109 survive; partition                 specified (interface specification); checks     ``test=abandon``; mutants 30 of 30
          mutant 27 has no check                                 where the behaviour is observable
   DR-26  run T8's ``levels`` check failed because     minor     ``make signoff`` runs the partition's whole     runs C7 to T16, ``scripts/signoff.sh``
          the top's run started before the                       sign-off to its end before the top's starts
          partition's had finished
   DR-27  synthesis merged the six alike copies of     serious   ``keep`` on the copy registers; 215 copy flops  top synthesis of runs T11 to T16
          the held access into one register, which               counted after synthesis
          would again drive the whole strip
   =====  ===========================================  ========  ==============================================  ==============================

4 Misses found in the closure runs
==================================

The clean-checkout runs of the closure work found the misses below, which
no reading had shown. Each row gives the failing case and the run that
covers its fix.

.. table:: Misses of the closure runs

   =====  ===========================================  ========  ==============================================  ==============================
   Item   Failing case                                 Severity  Fix                                             Covered by
   =====  ===========================================  ========  ==============================================  ==============================
   DR-28  gate-level run ``test=abandon`` from a       minor     the testbench holds both resets high for two    RTL runs from 40 random start
          random start (run C8) read unwritten                   edges of each clock before asserting them,      seeds; ``gatesim`` of runs C9
          register slots back as random values,                  so each synchronizer output falls; the RTL is   and C10
          because a synchronizer output that starts              unchanged, since a level-sensitive reset
          low never falls and the gated slot                     clears these registers in silicon
          registers kept their start state
   DR-29  flat setup -0.018 ns (run T16) from          serious   one more ``buf_16`` stage ahead of the product  flat timing of runs T17 and T19
          ``u_part3`` count into the coherence                   registers' clock pins (useful skew), since the
          product registers                                      pixel adder after them kept 2.3 ns
   DR-30  stricter antenna deck: law SRAM input        minor     each diode, or the tie cell of a tied pin, is   ``make antenna-strict`` on runs
          diodes legalized up to 230 um away from                placed in the law word fence above its SRAM     T17 and T18
          their pins, past the law word fence (run
          T16)
   DR-31  top capacitance 300.2 fF against 300 fF at   serious   the ECO compares each standard-cell output at   runs T19 and T18
          ``u_reg_file/_194_/Y`` (run T17), which the            its larger load with its Liberty limit and      (``electrical``)
          ECO read at the smaller of its rise and                repairs those within 1% of it
          fall loads
   =====  ===========================================  ========  ==============================================  ==============================

5 Review of release 1.0
=======================

Release 1.0 was reviewed by reading its README, the port budget table, the
run records of runs C11 to T22, the routed pictures, the worst top setup
path of run T18, the constraints and the ECO script. Items 32 to 38 below
come from that reading. The changes that followed alter the partition's
ports and the receive pipeline, so they were reviewed, before their first
flow run, by reading the requirements, the specification and the change
alone. Items 39 and 40 come from that review, and items 41 to 46 from the
flow runs of the change.

.. table:: Review of release 1.0

   =====  ===========================================  ========  ==============================================  ==============================
   Item   Failing case                                 Severity  Fix                                             Covered by
   =====  ===========================================  ========  ==============================================  ==============================
   DR-32  one valid pin crossed every partition in     serious   one valid for each group of 48 sample bits,     run ``test=framing``; budget
          turn, so the top took 3.06, 2.61 and 2.01              registered in the west column and passed east   table and flat timing of runs
          ns outside at ``u_part0`` to ``u_part2``               with its group (``smp_w_valid[3:0]``,           C13 and T23
          against 1.75 ns (run T20)                              ``smp_e_valid[2:0]``), with the group's
                                                                 budgets
   DR-33  partial sum and count out: inside -0.150     serious   sum and count registers fenced beside the east  bench, mutants and coverage at
          to -0.217 ns in every position, and at                 pins; the east column registers the final sum   both levels; ``latency-count``;
          ``u_part3`` the top took 6.03 ns against               and count before the look-up and product, so    top slack and flat timing; budget
          5.43 ns (run T20)                                      the receive latency is 18 cycles; the useful    table of runs C13 and T23
                                                                 skew stage of DR-29 is removed
   DR-34  reset in at ``u_part1``: 2.515 ns outside    minor     a reset register of its own below each          budget table of runs C13 and
          against 2.5 ns on one net serving all four             partition (``reset_stage``), in the             T23; ``make reset-xcheck``; run
          partitions (run T20)                                   partition's register group fence                ``test=resets``
   DR-35  scan in, mode func: the top took 4.37 to     minor     the partition keeps 1.85 ns from ``scan_in``,   budget table of runs C13 and
          4.92 ns against 3.57 ns, because its                   so the top may take 5.075 ns in mode func and   T23; sign-off port budgets in
          ``scan_in`` ports carry 50% outside already            36.95 ns in mode shift                          both modes
   DR-36  hold outside below zero at the east:         serious   the top's hold repair times every partition     budget table in hold at the fast
          -0.241 ns on transmit out and -0.072 ns on             clock-to-output arc at the view's smallest      corner and flat hold of runs
          partial sum out at ``u_part3``, -0.171 ns              insertion delay (``hold_budget.tcl``), so the   C13 and T23
          on scan out at ``u_part2`` (run T20)                   top holds each output to its minimum outside
                                                                 time of 0
   DR-37  run T22 timed 6 endpoints and excepted 12    minor     none needed: six antenna diodes that the        endpoint census of the sign-off
          more than run T20 after the ECO change                 router put on two core reset nets in T22        reports of runs T20 and T22
                                                                 (``ANTENNA_2`` to ``ANTENNA_6``,                (runs/t22-endpoints.rst)
                                                                 ``ANTENNA_17``) are timed in mode shift under
                                                                 the reset bound, and each is counted once by
                                                                 each of the two reset exceptions
   DR-38  the last CI trial took 40 min on a loaded    minor     the function checks of the two levels and the   CI trials at 6 threads from
          machine, against the 20 min aimed at                   flow lane run side by side (``scripts/ci.sh``)  clean clones (runs/README.rst,
                                                                 with no check dropped: 23 min 14 s on an idle   section 3)
                                                                 machine
   DR-39  ``scan.sdc`` read ``core_setup``, which      serious   ``shift.sdc`` sets ``core_setup`` too, and      sign-off timing in mode shift of
          only ``func.sdc`` set, in every mode but               ``scan.sdc`` applies one rule in both modes     run C13
          shift, so a shift session without
          ``RXBF_MODE`` would stop on the missing
          variable
   DR-40  ``scan_in`` in mode shift: 20 ns outside at  minor     the split of DR-35 in mode shift as well        sign-off port budgets in mode
          the top's port and 1.35 ns of wire against             (36.95 ns outside); ``scan_out`` needs none,    shift; budget table of runs C13
          a 20 ns budget; ``scan_out`` at 50% on both            because each partition chain continues in a     and T23 (scan out)
          levels left no time for the wire                       top segment whose first register is in the
                                                                 strip, not at the port
   DR-41  run T23 with sign-off's SPEF files: the      serious   scan stitching puts a chain's output buffer     budget table of a release run,
          crossing of ``smp_w_data[94]`` in                      beside its last flop, not at the port           not yet made (T25 stopped
          ``u_part0`` took 0.860 ns against 0.85 ns,                                                             before sign-off)
          because its west column flop also drove a
          ``scan_out`` buffer 1.2 mm away
   DR-42  the first release run of 1.1 held both       serious   the hold budget checks only the inputs that     runs T24 and T25 (setup after
          ends of every bus between partitions to                the top's own logic drives, since a partition   the clock tree, global route
          their extreme insertion delays: 1,402 hold             output already carries its budget               and ECO)
          buffers, setup -1.10 ns after the clock
          tree and -0.509 ns after the ECO (run T24)
   DR-43  run T25: the west column's                   serious   the strip takes a copy of its own               bench, mutants and coverage of
          ``sample_valid`` drove the sequencer's                 (``strip_valid``), registered from the same     the top; run T26 (setup after
          sample counter, the focusing-bit load                  accept condition, so only one register's input  the clock tree and global
          enable and the commit, over 2 mm away in               crosses from the west column                    route); release run T27
          the strip: setup -0.543 ns after global
          routing at ``u_law_seq/sample_index[7]``,
          through seven ``buf_1`` rebuffers, where
          run T23 had met it
   DR-44  run T26: the first ECO round met setup but   serious   a first round that routes clean but leaves a    run T26 (hold fast +0.060 ns
          left hold at -0.113 ns against -0.045 ns               slack worse than at its start hands its         after round 2); release run
          before it (its repair read +0.061 ns on                database to round 2, which is judged against    T27
          nets that it had just changed), and its own            the routed database; any other failure still
          check stopped the stage before round 2                 stops the stage
   DR-45  runs T26 and T27: scan in, mode func, took   serious   the top's flow holds the setup side of each     run T29 (no delay cell on any
          5.116 to 5.140 ns outside against 5.075 ns             partition input that it drives to the           ``scan_in`` port path; budget
          at ``u_part1`` to ``u_part3``, because the             partition's outside budget as well              table: every group met, scan
          top's hold repair put a ``dlygate4sd3_1``              (``hold_budget.tcl``, budgets read by           in 4.396 to 4.502 ns); release
          (0.31 ns fast, 0.87 ns slow) on each                   ``scripts/port_budgets.tcl``), so hold repair   run of 1.1
          ``scan_in`` port path                                  cannot spend the partition's share (32e5e27)
   DR-46  run T27: sign-off's DRC found pSD.b at       serious   channel rows are stretched to meet a cut row    run T28 (sign-off DRC of its
          three places at x = 124.5 um, where the                within one site (``rows.tcl``)                  top GDS: passed)
          west column's cut rows end one site before
          the channel rows start, so no filler
          reaches that site and cells faced each
          other across it
   DR-47  release run T30: flat timing found hold      serious   the top's flow sets the minimum delay of each   release run T34: flat hold
          -0.002 ns and -0.001 ns from                           input port that counts from ``clk`` to the      +0.066 ns in modes func and
          ``adc_data[97]`` and ``adc_data[145]`` to              difference between the top's mean and an        shift, no ``west_samples``
          their ``west_samples`` registers, which the            estimate of the mean over both levels, from     register among the 20 worst
          top's sign-off passed, because flat timing             the partition's register count and mean         endpoints; ECO trial T33
          counts the ports' minimum input delay from             arrival that ``write_views.tcl`` writes
          the mean clock arrival over both levels'               (``hold_budget.tcl``), at the tree stage and
          registers, 0.066 ns earlier at the fast                in each ECO round (9613574, 8edf371; a first
          corner than the top's own (measured on                 version that also set it at global routing was
          T30's database; the 1.122 ns first quoted              stopped in its ECO, run T32)
          was the reference register's early arrival)
   DR-48  release run T30: the stock detailed          minor     open: the cause was not found (not the thread   reruns of the stage (record of
          placement's mirroring mirrored 1,579                   count); sign-off's record took the difference   runs C16 and T30, section 2)
          instances from the same database where run             within its tolerance, and four of four reruns
          T29 had 1,580 (one flop's orientation), and            of the stage at 8 threads gave T30's database
          every later stage of the top differed from
          T29
   DR-49  release runs T30 and T34: the stricter       serious   traced and fixed in section 6 (DR-51); the      make antenna-strict on release
          antenna deck found 2 gate shapes at a ratio            diode step of commit b2c9dcb, withdrawn for     run T39: no failing shape
          of 257.6 and 258.4 (at most 220 may stand)             T35's DRC markers, comes back once those were
          inside u_part2's outline on the top's GDS:             traced (DR-52)
          the partition's hold delay cells behind its
          inputs coarse[28] and scan_in[0], whose top
          drivers stand about 200 and 380 um from the
          pins; the top put diodes only beside the
          gates that partitions drive (run T27's GDS
          had none)
   =====  ===========================================  ========  ==============================================  ==============================

6 Review of release 1.1
=======================

Release 1.1 was followed by two changes: spare cells at both levels, and the
cause of DR-49 and of run T35's DRC markers. Items 50 to 53 are the findings
that started them. Before the first flow run, the requirements, the
specification, the Implementation Notes and the change were read again, and
concrete cases were worked through them (a spare flop in the scan and clock
checks, a spare input after each repair, the diode load on the partition's
inputs, the utilization figure). Items 54 to 60 come from that reading, and
each was fixed before the run. Items 61 to 63 come from the first runs, and
item 64 from the floorplan check run on them.

.. table:: Review of release 1.1

   =====  ===========================================  ========  ==============================================  ==============================
   Item   Failing case                                 Severity  Fix                                             Covered by
   =====  ===========================================  ========  ==============================================  ==============================
   DR-50  release 1.1 carries no spare cell at either  serious   26 spare groups at each level (inverters,       floorplan check item spares
          level, so any later logic change, however              NAND2, NOR2, a21oi, o21ai, mux2, buf_2, buf_8   (CI, and check-floorplan-bad);
          small, needs every layer again                         and a reset flop, on tie-low cells), fixed in   release runs C24 and T39: 26
                                                                 place and dont_touch (spares.tcl;               groups at each level
                                                                 Implementation Notes, section 10)
   DR-51  cause of DR-49: the tree stage's hold        serious   each partition input's diode is moved to the    make antenna-strict and
          repair put a delay cell at the pin of                  free place nearest its pin and fixed before     part-antenna-strict on release
          coarse[28] and scan_in[0], and legalization            global routing (part_route.tcl); the top's      runs T39 and C24: no failing
          pushed the pins' diodes 57 and 45 um away              diode beside each partition input driven from   shape; input diodes figure of
          (run C18); on C18's final database 104                 50 um or more comes back, in the fence's group  make part-measure on C24
          inputs had a gate nearer the pin than the              where it lies (block_diodes.tcl); both are
          diode                                                  kept
   DR-52  run T35's 30,400 TM2Fil.a markers: the       serious   the partition's metal fill leaves out           fill-overlap in make signoff
          partition's GDS file had been rebuilt, so              TopMetal2, which only the top draws             (T39: no overlap); the extra
          sign-off checked the partitions whole, and             (fill_config.py); own check make fill-overlap   deck on T39's merged GDS: 0
          both levels fill TopMetal2 over the                    on the merged top GDS (fails on T34's GDS and   TM2Fil.a markers
          partitions (T34's GDS: 15,708 top fill                 on a damaged one)
          shapes over them, 38,304 of their own,
          46,208 overlaps); T34 has the same fault,
          hidden by the black box that keeps only
          shapes near its edge
   DR-53  three committed excerpts held absolute       minor     paths given relative to the checkout            runs/excerpts
          paths of the machine that ran them
   DR-54  review: the scan trace counts every dfrbp    serious   the trace counts spare_<g>_flop apart           part-scan-shift on a placed
          as a flop without scan, so the spare flops             (scan_shift.tcl)                                netlist with spares (record of
          fail part-scan-shift in CI and                                                                         release 1.2, section 1); CI
          top-scan-shift in sign-off
   DR-55  review: a top column group's flop on clk is  serious   the top's column groups hold no flop            release run T39: sign-off
          clustered with column registers, and the                                                               clocks and slack, port
          column clock steps move or delay a leaf                                                                register skew of make
          only when every sink is a column register,                                                             top-measure
          so the leaf would stay on the builder's
          tree (0.62 ns port register skew in run
          T11)
   DR-56  review: the record of T35 said its markers   serious   markers traced (DR-52; all 30,400 inside the    trace of section 1 of the
          lay on Metal1 and below, against the stated            partition outlines, on TopMetal2 fill); the     record of release 1.2
          cause, and the diode step came back                    record is corrected
          untraced
   DR-57  review: without TopMetal2 fill the           not       sign-off does not run the density deck here     partition sign-off of release
          partition has no shape on that layer, and              (its report notes that density was not          run C24: drc passed (density
          its DRC might check that layer's density               checked), and the kit's density deck has only   not checked, its note)
                                                                 maxima; the top's fill covers the partitions
                                                                 on TopMetal2
   DR-58  review: the top's diodes beside partition    minor     a diode within a fence's span joins that        flow log of release run T39:
          inputs lay in the halo, which has no rows,             fence's group, and the stage reports the        457 diodes, at most 30.5 um
          and outside the fence below it, so                     farthest (30.5 um on T34's tree database)       from their pins
          legalization moved them up to 185 um (run
          T35)
   DR-59  review: the partition's diodes are fixed     minor     make part-measure reports the inputs with a     make part-measure on release
          before the repair at global routing, which             gate nearer the pin than the diode on the       run C24: 0 inputs with a gate
          can put a delay cell behind a pin later                final database; the stricter deck on the top's  nearer the pin
                                                                 GDS judges
   DR-60  review: a spare group is 48.48 um wide, not  minor     figures corrected in the Implementation Notes   Implementation Notes, sections
          46.56; the 190 by 173 um grid leaves cells                                                             6.2 and 10
          up to about 130 um from a group; scan_in[0]
          was at 201.5, not 258.4
   DR-61  run T36: a strip spare group astride the     serious   groups lie wholly inside or outside a region;   record of release 1.2, section
          east edge of register_group2 stopped the               supplies are connected before the marks; the    2; floorplan check (failed on
          tree stage (DPL-0008); run C19: the spares'            floorplan check fails a spare supply pin on no  C19's placed database)
          dont_touch marks came before their                     net
          global_connect, which skips dont_touch
          instances, so 728 supply pins were on no
          net
   DR-62  run T37: the ECO's first round put a buf_8   serious   a third ECO round where the second leaves a     run T37's ECO; T38 and release
          behind the slow driver of the APB broadcast            slack worse than at the routed start            run T39 closed in two rounds
          to the register groups and left a buf_1                (eco_rounds.sh)
          repeater driving 0.35 pF (setup -0.229 to
          -1.484 ns); the second round left the next
          repeater at 1.25 ns of slew (-0.189 ns)
   DR-63  run C20: sign-off read setup -0.348 ns from  serious   the partition estimates wire capacitance with   run C23
          sum_w[0] into the east sum register, where             the layer figures fitted to sign-off's
          the flow's final report read -0.11 ns: its             extraction, as the top does (layer_rc.tcl);
          input buffer drives 555 um and the last                the setup aim and slew limit at global route
          adder gate 443 um at 1.69 ns of slew, both             stay (part_route.tcl)
          at their smallest size (run C18 had upsized
          the buffer); a setup aim of 0.25 ns at
          global route (C21: -0.410 ns) and a flow
          slew limit of 1.0 ns there (C22: -0.313 ns)
          left the gate's net alone, since the
          platform's layer figures put Metal5 at 0.40
          times the extraction
   DR-64  top-check-floorplan (outside CI) stopped     minor     the chain is followed into u_part<p> at         top-check-floorplan on T38's
          each top chain at the first partition pin              scan_in[j] and on from its scan_out[j], and     placed database (17 of 17
          it met, so it failed 'scan chains' and                 must enter exactly that pin                     chains, 2,574 flops);
          'scan flops' on every placed top (T34, and             (check_floorplan.tcl)                           top-check-floorplan-bad
          T34 with spares in the record of release
          1.2, section 1), a check failing on a good
          design
   =====  ===========================================  ========  ==============================================  ==============================

7 Review of release 1.2
=======================

Release 1.3 adds the ``LAW_END`` status bits as a metal-only change of the
top from its spare cells. Before the ECO database that sign-off judges was
made, the requirements, the specification, the interface specification,
the RTL patch and the ECO plan (run record of release 1.3, section 1, and
the ECO script) were read by a reviewer who had no part in them, and
concrete cases were worked through them: the cycle of a set against a
read, a set and a clear in one cycle, a reused flop's reset and clock, the
spare inputs after the rewiring, the new nets against the period and the
antenna rules, and the equivalence of a spare register with the RTL's.
Routing trials on release 1.2's database had come first. Items 65 to 69
come from that reading.

.. table:: Review of release 1.2

   =====  ===========================================  ========  ==============================================  ==============================
   Item   Failing case                                 Severity  Fix                                             Covered by
   =====  ===========================================  ========  ==============================================  ==============================
   DR-65  a trial script took out all metal fill and   serious   only the fill of Metal2 and Metal3 is taken     the ECO route's violation
          put back that of the other layers at its               out, and drawn again with rules of those two    count; sign-off frozen, drc
          old places, so a rerouted wire on Metal4 or            layers; the other layers keep theirs, which     and antenna of rxbf_top_eco
          Metal5 could meet a restored fill shape;               the router sees; the global router has no
          the script did not stop on the router's                capacity above Metal3 for the new nets; the
          violation count                                        script stops on a nonzero violation count
   DR-66  after the ECO the net named reg_rdata[4] is  minor     none; sign-off's equivalence compares the       sign-off equiv and rtl of
          the mux's input, while in the patched RTL              registers' next states, not net names, and      rxbf_top_eco
          it is the mux's output, so a check that                passed on the trial database
          matched nets by name would fail
   DR-67  the script's checks of the tapped nets       minor     the drivers of _068_ and _142_ must read the    the ECO script's checks; sign-
          passed any NOR2 for _068_ and any NAND3 for            named address, write and decode nets; every     off equiv and electrical of
          _142_, counted no load against the fanout              changed net is held to 8 loads; each reused     rxbf_top_eco
          limit of 8, and did not check the flops'               flop's clock must be a clock net
          clock
   DR-68  the two sticky flops and the gates before    minor     stated in the Integration Notes with the        scan shift of every chain on
          them are outside every scan chain, which               faults that scan cannot reach; the spare flops  the ECO's netlist
          the plan did not say                                   are plain flops
   DR-69  the interface specification, section 5.2,    minor     section 5.2 names the exception, and the        bench cases of the patched
          said that every register value is read in              orderings table has rows for a status event     bench
          the access cycle, which bits 5:4 are not               against a read and against a clear
   =====  ===========================================  ========  ==============================================  ==============================

8 Review of release 1.3
=======================

Release 2.0 times one layout at 6.25 ns for a 160 MHz grade. Before the
first routed run, the requirements, the specification with its section on
the grade, the interface specification, the map of run M1 and the planned
RTL, constraint and flow changes were read by a reviewer who had no part in
them, and six cases were worked through them: an SRAM output register with
the macro's clock arrival, the sample bus in all four positions, a
duplicated or pipelined register's reset, scan, equivalence and latency, the
crossings' bounds, hold after the new trees, and the 140 MHz budgets from the
same layout. Items 70 to 76 come from that reading. Three were not adopted,
each for the reason given.

.. table:: Review of release 1.3

   =====  ===========================================  ========  ==============================================  ==============================
   Item   Failing case                                 Severity  Fix                                             Covered by
   =====  ===========================================  ========  ==============================================  ==============================
   DR-70  the law SRAM's read at 6.25 ns: 5.49 ns      serious   the finding added the 5% derate to a delay      sign-off of run T46: the law
          from clock to A_DOUT, a 0.27 ns wire                   that already holds it (5.494 ns is the derated  SRAM read is the top's worst
          buffer and the word register clocked                   arc), which leaves 0.17 ns for wire and skew    path at +0.077 ns, with no
          0.14 ns before the macro missed by                     instead of none; the word register stays at     multicycle path; run T47
          0.269 ns (run M1); the plan left the                   the macro's pins with no buffer, and the        missed it by 0.08 ns with
          clock arrival to the first tree                        macro's clock arrival is set no later than the  ``u_law_sram2`` clocked
                                                                 register's; a two-cycle read with a multicycle  0.07 ns late, and from
                                                                 path is the fallback if that does not reach     commit 89f6a61 the ECO moves
                                                                                                                 such a clock up the tree
                                                                                                                 (release run T48: +0.052 ns)
   DR-71  the top's SDC was said to read               serious   not adopted: ``core_period`` is set from the    signoff run --early on the
          ``core_period`` without setting it, so                 created clock's period right after the clocks,  top in CI
          read_sdc would stop at 6.25 ns                         a line outside the reviewed diff, and every
                                                                 budget and bound follows it
   DR-72  the partition's sum_w to sum_e path took     serious   the channel keeps 1.5% of the period instead    sign-off of C28 (met); the port
          4.615 ns inside against the 4.438 ns that              of 4.55%, because 40 um of wire takes a few     budget table of T46 missed
          the budgets leave at 6.25 ns (-0.177 ns,               picoseconds; sum_w becomes 22.5% (1.406 ns)     sum_w outside (1.64 to 1.89 ns,
          run M1), while the flat chain met with                 and tx_w 47.7% (2.981 ns) of the period         input buffers 530 to 630 um
          +0.212 ns, so the split was wrong                                                                      inside), buffers at the pins
                                                                                                                 from commit 818e5a5; flat
                                                                                                                 partial-sum slack +0.179 ns
   DR-73  the specification's west-column segment of   serious   section 8 gives the measured split; the         the port budget table at
          0.6 ns disagrees with run M1: the sample               sample group 3 budget at ``u_part0``            6.25 ns, group 3 at
          path to ``u_part3`` took 5.979 ns, so the              (1.528 ns) is judged by the budget table, and   ``u_part0``; the bus plan's
          west segment takes at least 1.47 ns of its             run M1's record no longer blames the ADC        sample slack
          1.529 ns; the record blamed the ADC input              budget, because the bus is register to
          budget for a register-to-register path                 register
   DR-74  the new VSS strap was said to land at        minor     not adopted: the floorplan database of run      the partition's ir check at
          542.8 um, beside a VDD strap                           C26 has VSS TopMetal1 straps at 497.8, 512.8    sign-off
                                                                 and 557.8 um and VDD at 467.8 and 527.8 um
   DR-75  the APB copy and access paths (-0.566 and    minor     fallback stated: a copy-enable register in      flat timing of the first top
          -0.434 ns in run M1) were left to the first            each group, one more clk cycle an access,       placement at 6.25 ns
          placement without a fallback                           within the handshake
   DR-76  the partition's scan_out budget was said to  minor     not adopted: every top chain runs from the      top port budgets in func and
          leave the top no time where a chain ends               partition's scan_out through a top segment of   shift at sign-off
          at a partition pin                                     flops to its port, so no partition scan_out
                                                                 drives a top port
   =====  ===========================================  ========  ==============================================  ==============================

9 Corrections to the plan
=========================

The plan gave the smallest delay as ``TAPS/2`` samples. With the tap
alignment of the specification, in which the interpolation point lies between
the two middle taps, the newest tap of a delay ``I`` is ``x(n - I + A)`` with
``A = TAPS/2 - 1``. The newest tap is the sample just written when ``I = A``,
so the smallest delay is ``TAPS/2 - 1`` samples (1 for ``TAPS`` = 4).
