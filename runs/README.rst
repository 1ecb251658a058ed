.. ==========================================================================
.. README.rst : table of flow runs and their records
.. ==========================================================================

================
Margay-RXBF Runs
================

1 Flow runs
===========

Runs P1 to T5 were made with ``make part-report`` or ``make top-report`` on
8 threads, at the commit named, and judged at global placement and timing
repair (ORFS stage 3_6) with an ideal clock. Later runs went to GDS with
``make part-final`` or ``make top-final`` on 8 threads, and their slack is
sign-off's (``signoff run``, extracted parasitics, slow corner for setup and
fast corner for hold) where a sign-off run was made. Slack includes the 3%
setup uncertainty and 5% derates. Overflow is the global-route figure. Cell
counts are placed cells, partitions and SRAMs counted as one each, and
synthesized cells where so marked (syn). Area is the placed area of all
instances, macros included, for runs P1 to T5, and sign-off's standard-cell
area for the routed runs. DRC is the count of sign-off's DRC check (KLayout,
the kit's deck), or of the detailed router where no sign-off ran.

.. table:: Runs

   =====  ======  =======  ===========  ==========  ========  ========  =========  =========  ===========  ==========
   Run    Level   Commit   Stage        Cells       WNS (ns)  TNS (ns)  Hold (ns)  Overflow   Area (um2)   DRC
   =====  ======  =======  ===========  ==========  ========  ========  =========  =========  ===========  ==========
   P1     part    73ef4ae  3_6 placed   18,924      -0.584    -5.20     +0.009     0          not kept     none
   T1     top     73ef4ae  3_6 placed   10,977      -1.146    -30.3     +0.003     51         not kept     none
   P2     part    bf855cf  3_6 placed   18,982      -0.037    -0.071    +0.011     0          478,495      none
   T2     top     bf855cf  3_6 placed   11,168      -1.493    -8.395    +0.004     10         4,510,777    none
   T3     top     91aceff  3_6 placed   11,508      -0.694    -4.864    +0.004     0          4,525,974    none
   T4     top     d24a585  3_6 placed   11,708      -0.894    -3.408    +0.003     0          4,527,651    none
   T5     top     0ebd4ce  3_6 placed   11,807      -0.045    -0.192    +0.001     0          4,527,910    none
   C1     part    2499b55  6 final      see C1      +0.212    0         -0.018     0          see C1       0 (router)
   C2     part    68187a7  6 final      16,416 syn  -0.005    -0.005    -0.006     0          278,538      0
   C3     part    d63977a  6 final      16,416 syn  pass      not read  -0.033     0          not kept     not run
   C4     part    47ed84e  6 final      16,416 syn  +0.068    0         +0.090     0          284,839      0
   C5     part    288a5a6  6 final      16,416 syn  +0.121    0         +0.048     0          287,810      0
   T6     top     47ed84e  4 tree       not kept    -3.73     not kept  not kept   not run    not kept     not run
   T7     top     0dfa650  6 final      7,509 syn   -1.052    -59.95    -0.227     0          295,526      0
   T8     top     7000485  6 final      7,509 syn   -1.398    -50.52    -0.040     0          287,050      0
   T9     top     16bdb46  6 final      7,509 syn   -1.002    -21.77    +0.025     0          290,160      0
   T10    top     16bdb46  6 final      7,509 syn   -0.96     not read  5 misses   0          not kept     not run
   C6     part    a67be69  6 final      16,416 syn  +0.209    0         +0.084     0          288,092      0
   T11\*  top     a67be69  6 final      8,403 syn   -0.047    -0.089    -0.082     0          325,980      0
   T12    top     a67be69  6 final      8,403 syn   +0.014    0         +0.042     0          312,430      0
   C7     part    51f0e03  6 final      16,416 syn  +0.209    0         +0.084     0          288,092      0
   T13    top     51f0e03  6 final      8,403 syn   -0.153    -0.655    +0.026     0          307,170      0
   T14    top     f942fe2  6 final      8,403 syn   -0.099    -0.10     +0.035     0          not read     not run
   T15    top     f942fe2  6 final      8,403 syn   +0.019    0         +0.030     0          313,957      0
   C8     part    e55da8c  6 final      16,416 syn  +0.209    0         +0.084     0          288,092      0
   T16    top     e55da8c  6 final      8,403 syn   +0.019    0         +0.053     0          316,232      0
   C9     part    53888ad  6 final      16,416 syn  +0.209    0         +0.084     0          288,092      0
   T17    top     53888ad  6 final      8,403 syn   +0.054    0         +0.059     0          312,828      0
   T19    top     4b187c5  6 final      8,403 syn   +0.053    0         +0.059     0          not read     not run
   C10    part    4b187c5  6 final      16,416 syn  +0.209    0         +0.084     0          288,092      0
   T18    top     4b187c5  6 final      8,403 syn   +0.053    0         +0.059     0          312,872      0
   C11    part    03d4701  6 final      16,416 syn  +0.209    0         +0.084     0          288,092      0
   T20    top     03d4701  6 final      8,403 syn   +0.053    0         +0.059     0          312,872      0
   C12    part    85180a3  6 final      16,416 syn  +0.209    0         +0.090     0          288,816      0
   T21    top     85180a3  6 final      8,403 syn   -0.108    -0.11     +0.066     0          not read     not run
   T22    top     85180a3  6 final      8,403 syn   +0.069    0         +0.065     0          313,822      0
   C13    part    250dfaa  6 final      16,409 syn  +0.162    0         +0.084     0          288,615      0
   T23    top     250dfaa  6 final      8,304 syn   +0.162    0         +0.062     0          317,080      0
   C14    part    b236c3f  6 final      16,409 syn  +0.143    0         +0.089     0          288,680      0
   T24    top     b236c3f  5 ECO        not kept    -0.509    -5.06     -0.132     0          not read     not run
   T25    top     4778b39  5 ECO        8,304 syn   -0.475    -4.60     -0.176     0          not read     not run
   T26    top     c0ac105  6 final      8,305 syn   +0.083    0         +0.060     0          319,815      not run
   C15    part    051e117  6 final      16,409 syn  +0.143    0         +0.089     0          288,678      0
   T27    top     051e117  6 final      8,305 syn   +0.083    0         +0.060     0          319,815      3
   T28    top     6a77d5c  6 final      8,305 syn   +0.195    0         +0.024     0          317,925      0
   T29    top     32e5e27  6 final      8,305 syn   +0.064    0         +0.052     0          317,997      0
   C16    part    249f48c  6 final      16,409 syn  +0.143    0         +0.089     0          288,678      0
   T30    top     249f48c  6 final      8,305 syn   +0.112    0         +0.052     0          317,983      0
   C17    part    9613574  6 final      16,409 syn  not read  not read  not read   0          not read     not run
   T32    top     9613574  5 ECO        8,305 syn   -0.325    -4.68     -0.124     0          not read     not run
   T33    top     8edf371  5 ECO        8,305 syn   +0.097    0         -0.003     not run    not read     not run
   C18    part    8edf371  6 final      16,409 syn  +0.143    0         +0.089     0          288,678      0
   T34    top     8edf371  6 final      8,305 syn   +0.116    0         +0.066     0          321,098      0
   T35    top     8edf371  6 final      8,305 syn   +0.212    0         +0.068     0          not read     not run
   C19    part    3908b33  6 final      16,409 syn  not read  not read  not read   0          not read     not run
   T36    top     3908b33  4 CTS        8,305 syn   not read  not read  not read   not run    not read     not run
   C20    part    5535249  6 final      16,409 syn  -0.348    not read  +0.083     0          293,203      0
   T37    top     9833adb  6 final      8,305 syn   +0.160    0         +0.061     0          328,982      not run
   C21    part    a1c492f  6 final      16,409 syn  -0.410    not read  +0.086     0          not read     not run
   C22    part    137a6ef  6 final      16,409 syn  -0.313    not read  +0.084     0          not read     not run
   C23    part    37e812b  6 final      16,409 syn  +0.198    0         +0.083     0          292,743      0
   T38    top     37e812b  6 final      8,305 syn   +0.087    0         +0.057     0          328,753      0
   C24    part    83184cd  6 final      16,409 syn  +0.198    0         +0.083     0          292,743      0
   T39    top     83184cd  6 final      8,305 syn   +0.087    0         +0.057     0          328,753      0
   T40    top     working  ECO of T39   8,320 syn   -0.061    -0.061    pass       not run    not read     not run
   T41    top     5d24380  ECO of T39   8,320 syn   +0.087    0         +0.057     not run    328,753      see below
   C25    part    004a0bf  6 final      16,409 syn  +0.198    0         +0.083     0          292,743      0
   T42    top     004a0bf  6 final      8,305 syn   +0.087    0         +0.057     0          328,753      0
   T43    top     004a0bf  ECO of T42   8,320 syn   +0.087    0         +0.057     not read   328,753      0
   P3     part    cad5358  3_6 placed   19,737      -0.060    -0.181    -0.003     0          493,656      none
   C26    part    67af727  6 final      16,040 syn  +0.198    0         +0.093     0          301,285      0 (router)
   T44    top     67af727  3_6 placed   13,305      -0.075    -0.426    +0.002     0          4,693,742    none
   C27    part    fe5cb69  6 final      16,040 syn  -0.041    -0.041    +0.094     0          301,341      0
   T45    top     fe5cb69  6 final      not read    +0.045    0         +0.063     0          not read     not run
   C28    part    a29de52  6 final      16,036 syn  +0.137    0         +0.080     0          301,546      0
   T46    top     a29de52  6 final      8,072 syn   +0.077    0         +0.063     0          342,657      0
   C29    part    818e5a5  6 final      16,036 syn  +0.176    0         +0.094     0          302,515      0 (router)
   T47    top     818e5a5  6 final      8,072 syn   -0.087    -0.36     -0.090     0          342,468      0 (router)
   C30    part    ca98b4f  6 final      16,036 syn  +0.064    0         +0.077     0          302,515      0
   T48    top     ca98b4f  6 final      8,072 syn   +0.052    0         +0.057     0          342,566      0
   C31    part    a3c7576  6 final      16,036 syn  +0.064    0         +0.077     0          302,515      0
   T49    top     a3c7576  6 final      8,072 syn   +0.010    0         +0.056     0          not read     not run
   T50    top     1e724e5  6 final      8,072 syn   +0.010    0         +0.056     0          339,168      0
   T51    top     96d20e1  6 final      8,072 syn   as T50    as T50    as T50     0          as T50       as T50
   =====  ======  =======  ===========  ==========  ========  ========  =========  =========  ===========  ==========

Runs P3 to C27 are release 2.0's at 6.25 ns (``c26-c27-grade.rst``); their
slack is the flow's own, and run M1 (``m1-map-160.rst``) timed release 1.3's
databases at 6.25 ns without a flow run. T44 ran on 4 threads in a build
folder of its own, on a partition placed there. C27's, C28's and T46's
figures are their sign-off runs' (DRC and LVS included); T45's slack is
that of ``signoff run --only timing``, on C27's views.

Runs C29 and T47 are the first release run of 2.0, in a clean clone of
818e5a5, stopped before the top's sign-off; their figures are the flow's
own (T47's after its ECO rounds, hold by the flow's check of the partition
inputs). Runs C30 and T48 are the release run of 2.0, ``make release`` in
a clean clone of ca98b4f, with ``signoff run --release`` at both levels;
C30 repeats C29 exactly and T48 repeats T47 up to its ECO stage
(``release-2.0.rst``).

Runs C31, T49 and T50 were made in the working build after the release run
of 2.0 (``c31-t50-scan-enable.rst``). C31 is the partition of a3c7576 and
gives C30's sign-off figures. T49 is the top of a3c7576, reached through
fixes of that commit in the same build; its slack is that of ``signoff run
--only exceptions,constrained,crossings,slack``. T50 is the top of 1e724e5,
built again from synthesis, and repeats T49 stage by stage; C31 and T50 are
signed off with ``SIGNOFF_RECORD=1 make signoff`` (partition SIGNOFF PASS,
top SIGNOFF FAIL on ``sdc`` alone). T51 is the top of 96d20e1, built again
from synthesis; its final netlist and database are T50's files.

Run T19 is the ECO and final stages of 4b187c5 on T17's routed database in
the working build, with ``signoff run --only electrical,slack,record``.

Runs C11 and T20 are the release run of release 1.0, ``make release`` in a
clean clone of 03d4701, with ``signoff run --release`` at both levels.

Runs C12, T21 and T22 were made in the working build after release 1.0,
with the flow of commit 85180a3 before it was made
(``c12-t22-diodes.rst``); T21's figures are the ECO's own.

Runs C13 and T23 were made in the working build with the changes after the
review of release 1.0, before their commits (``c13-t23-budgets.rst``). Runs
C14 and T24 are the first release run of release 1.1, ``make release`` in a
clean clone of b236c3f, stopped by its own ECO check with setup at -0.509 ns
(T24's figures are the ECO's own, with the partition ports at their hold
budget). Run T25 is the top of 4778b39 built again from the clock tree on
in that clone, on C14's partition, which stopped in the ECO in the same way
(``c14-t25-release-attempt.rst``); it is not a clean-clone run.

Run T26 is the top of c0ac105 built in that clone from synthesis on, on
C14's partition, with its ECO stage run again at 051e117; its figures are
those of a sign-off run of selected checks (``t26-strip-valid.rst``).
Runs C15 and T27 are the second release run of release 1.1, ``make release``
in a clean clone of 051e117, whose release sign-off runs the sign-off
command refused; their figures are those of ``SIGNOFF_RECORD=1 make
signoff`` on the same databases in that clone, without the release bars
(``c15-t27-release.rst``). Their final databases equal those of C14 and
T26 byte for byte.
Run T28 is the top of 6a77d5c (stretched channel rows) built in the clone
of T26 from the floorplan on, on C14's partition, with sign-off's DRC and
timing checks alone (``c15-t27-release.rst``, section 7).
Run T29 is the top of 32e5e27 (the setup side of the partition inputs held
to their budgets) built in the same clone from the floorplan on, on C14's
partition, with a whole sign-off run of the top that wrote the top's rows of
``signoff.csv`` (``t29-budget-setup.rst``).
Runs C16 and T30 are the third release run of release 1.1, ``make release``
in a clean clone of 249f48c: SIGNOFF PASS with the release bars at both
levels, own checks 11 of 12 (flat hold -0.002 ns), so release 1.1 is not
made (``c16-t30-release.rst``). C16's final database equals C14's byte for
byte; T30 differs from T29 from detailed placement on.

Run C17 and T32 are the first release run of 9613574, ``make release`` in a
clean clone, stopped by hand in the top's ECO (T32's figures are the ECO's
own after its first round). Run T33 is the ECO of 8edf371 on T30's routed
database, as a trial (figures the ECO's own). Runs C18 and T34 are the
release run of release 1.1, ``make release`` in a clean clone of 8edf371:
SIGNOFF PASS with the release bars at both levels and own checks 12 of 12
(``c18-t34-release.rst``); ``runs/signoff.csv`` holds T34's top figures
from a sign-off run with ``--record`` on its databases. Run T35 is the top
of 8edf371 with the partition-input diodes of ``block_diodes.tcl`` of
commit b2c9dcb (taken out again since), in a clone of its own on a partition
equal to C18's; its slack is that of a sign-off run that was stopped before
its DRC and other checks ended (``c18-t34-release.rst``, section 6).

Runs C19 to C22 and T36 and T37 are the first runs of release 1.2, each in a
clean clone of its commit (``release-1.2.rst``). C19 (spare supplies on no
net) and T36 (stopped in the tree stage) were stopped. C20 and T37 are the
record run: the partition's sign-off whole and the top's without ``drc`` and
``lvs``, each with ``--record``; T37's ECO was run again with a third round
(commit 9833adb) on the same routed database. C21 and C22 are the partition
alone with sign-off's timing group. C23 and T38 are the second record run,
both levels' sign-off whole with ``--record``: SIGNOFF PASS at both levels
(not release runs). C24 and T39 are the release run of release 1.2,
``make release`` in a clean clone of 83184cd, with ``signoff run
--release`` at both levels: SIGNOFF PASS at both levels and own checks 13
of 13; they repeat C23 and T38 stage by stage (the same final netlists),
and ``runs/signoff.csv`` holds their figures from sign-off runs with
``--record`` on their databases.

Runs T40 and T41 are the release 1.3 ECO (``eco/law_end.tcl``, record
``release-1.3.rst``) on T39's final database in the release build of 1.2,
at 4 and 6 threads, with the patched RTL synthesized (8,320 cells) for
equivalence. T40 ran the script of 5d24380 before its word start buffer
(uncommitted), with both event gates on ``_0179_``, and missed setup at
``u_law_sram0``'s ``A_MEN``; its sign-off run was stopped after
``routing``. T41 drives them from a spare buffer. Its figures are
sign-off's with ``--only`` (slack, electrical, frozen, equiv) and, for
layout, the runs in the record.

Runs C25, T42 and T43 are the release run of release 1.3, ``make release``
in a clean clone of 004a0bf, with ``signoff run --release`` on the
partition, release 1.2's top and the ECO's top: SIGNOFF PASS at all three
(``release-1.3.rst``, section 5). C25 and T42 repeat C24 and T39 exactly
(the same final netlists), and T43 repeats T41's ECO.

Run T11 (marked \*) ran the flow of a67be69 without the west column trunk,
the fences of the focusing-bit and law word registers and the ECO stage,
which that commit added after it.

The records of the runs that decided something are:

- ``p1-first-placement.rst``: runs P1 and T1, the first placement of both
  levels and the RTL paths it found.
- ``p2-rtl-fixes.rst``: runs P2 to T5, the RTL changes and their effect.
- ``taps-sizing.rst``: the cell counts behind the choice of ``TAPS``.
- ``c1-partition-route.rst``: run C1, the partition's clock tree, routing,
  GDS and first whole ``signoff`` run (SIGNOFF FAIL: gatesim, slack,
  electrical and record fail; C1's slack is signoff's, from extracted
  parasitics).
- ``c2-partition-signoff.rst``: runs C2 to C5, the partition's last misses
  and its SIGNOFF PASS.
- ``t6-top-clock-tree.rst``: run T6, the top's first clock trees and first
  route.
- ``t7-top-route.rst``: run T7, the first routed top and its whole sign-off
  run.
- ``t8-top-signoff.rst``: runs T8 and T9, the top's clock estimate, repairs
  and sign-off runs, and run T10, not adopted (its figures are the flow's).
- ``rc-correlation.rst``: the flow's wire estimate and extraction against
  sign-off's extraction on run T9, and the layer capacitance that followed.
- ``t13-t16-signoff.rst``: runs C7 and T13 and runs C8 and T16, the two
  ``make signoff`` runs from clean checkouts, and runs T14 and T15 between
  them (T14's figures are the ECO's own, T13 to T16 sign-off's).
- ``c9-t18-signoff.rst``: the cause of the gate-level ``test=abandon``
  miss, runs C9, T17 and T19 in the working build (useful skew, law SRAM
  diodes, the ECO's capacitance check, antennas across the partition edge)
  and runs C10 and T18, ``make signoff`` from a clean clone.
- ``release-1.0.rst``: runs C11 and T20, the release run of release 1.0
  (``make release`` from a clean clone), its verdicts, the hand-off views
  and the stricter antenna check.
- ``c12-t22-diodes.rst``: runs C12 to T22 after release 1.0, the diodes at
  the partition SRAM inputs, the ECO's slow-driver buffers and two rounds,
  and the bench lines for sign counts 1, 2, 14 and 15.
- ``t22-endpoints.rst``: the timed and excepted endpoints of runs T20
  and T22 compared.
- ``c13-t23-budgets.rst``: runs C13 and T23, the changed partition ports,
  the extra register before the coherence product and the hold budget at
  the top.
- ``c14-t25-release-attempt.rst``: runs C14 and T24, the first release run
  of release 1.1 and its ECO failure, and run T25.
- ``t26-strip-valid.rst``: run T26, the strip's copy of the qualified
  valid and the ECO's second round.
- ``c15-t27-release.rst``: runs C15 and T27, the second release run of
  release 1.1, its sign-off with the record, the port budget table, the
  stricter antenna checks and the top's pSD.b markers.
- ``t29-budget-setup.rst``: run T29, the setup side of the partition
  inputs held to their budgets, the top's sign-off run with the record and
  the port budget table.
- ``c16-t30-release.rst``: runs C16 and T30, the third release run of
  release 1.1, its verdicts, the flat hold miss and the detailed placement
  that did not repeat T29.
- ``c18-t34-release.rst``: runs C17 to T35, the flat reference of the
  top's input ports, the stopped release run, the ECO trial, the release
  run of release 1.1 and the diodes at the partition inputs.
- ``release-1.2.rst``: runs C19 to T39 of release 1.2, the trace of T35's
  TM2Fil.a markers, the spares on the release 1.1 databases, the stopped
  runs, the record runs, the partition's setup miss into the east sum
  register and the release run.
- ``c6-t12-closure.rst``: run C6, the partition at its 52% outline, and
  runs T11 and T12, the top with the register stations, the new scan order,
  the clock tree steps, the fences and the ECO stage.
- ``release-2.0.rst``: runs C29 to T48, the partial-sum input buffers, the
  ECO's SRAM clocks and the release run of 2.0.
- ``c31-t50-scan-enable.rst``: runs C31 to T50, the status of the checks in
  make, ``scan_en`` at sign-off and in the views, and the top's partial-sum
  output buffers.

The placed layouts are ``rxbf_part_placed.png`` (run P2) and
``rxbf_top_placed.png`` (run T5), and the routed ones
``rxbf_part_routed.png`` (run C31), ``rxbf_top_routed.png`` (run T50) and
``t47_routed.png`` (run T47), from the flow's final routing images (``make
pictures``). Short report excerpts
(worst endpoints, global-route congestion, sign-off summaries) are in
``excerpts/``, each file named after its run.

2 Testbench and mutants
=======================

``signoff run --only lock,design,bench`` passes at both levels on every RTL
commit from bf855cf on. The figures are 1.0 pixels per cycle, a receive
latency of 17 cycles (beam 1) and a transmit latency of 6 cycles.

``signoff run signoff/rxbf_top.toml --only coverage,mutants`` at bf855cf
passed both checks. Three mutants survived, within the bars, and are listed
below. Mutant 18 is answered by a better test: the rerun of the same check
after it left only 103 and 109. Those two change no output.

.. table:: Mutant survivors at bf855cf

   ====  =========================================================  ========================================================
   No.   Mutant                                                     Answer
   ====  =========================================================  ========================================================
   18    ``rtl/part_channel.sv:55``, ``u_part2.u_ch1``, beam 1      run ``test=limits`` now sets every coarse value of both
         ``above`` stuck at 0 (no clamp from above)                 beams above ``I_MAX``, then below ``I_MIN``; caught at cf44b7f
   103   ``rtl/sram_2p_256x16.sv:20``, ``u_part3.u_ch2``, read      no output changes: the extra reads load the read data
         enable stuck at 1                                          register, which only a due read passes into a window
   109   ``rtl/sram_2p_256x16.sv:19``, ``u_part1.u_ch1``, write     no output changes: the extra writes go to the slot after
         enable stuck at 1                                          the newest sample, which holds a sample older than any
                                                                    tap and is written again by the next sample
   ====  =========================================================  ========================================================

The answers for 103 and 109 are reasoning from the RTL, not a proof that
``signoff`` accepted.

The partition's mutant check then fell to 25 of 30 (FAIL, bar 85%) after the
bench changes of 6b06e20, with survivors 5, 14, 21, 23, 27 and 95. Run
``test=limits`` now clamps each channel alone on each beam, below and above
the range, which catches 23 (``rtl/part_channel.sv:99``, one channel's clamp
pulse lost, hidden while other channels of the beam were also out of range),
and runs lines with coarse values of one set bit over a full ring, which
catches 14 and 21 (``rtl/part_channel.sv:84``, one bit of the first-read
comparison stuck, so that a sample older than the line reaches a pixel). The
check then passed with 28 of 30 and 19 of 20 in control logic (commit
9d97eb8, ``--only mutants``).

Three partition survivors stayed open until the interface specification
described the block in test mode (commit be767be). Run ``test=testmode``
then caught partition mutants 5 and 95 (``test_mode`` dropped from the
SRAM read and write enables) and 27 (``write_ptr`` never reset, which an
``rst_n`` pulse followed by test mode makes visible in ``pix_data``). The
register file change had meanwhile moved the top's draw, whose survivors
were 91 (``launch`` inverted for ``held_wdata`` in ``rtl/apb_bridge.sv``),
caught by run ``test=abandon``, and 107 (a delay-line read enable stuck at
1), caught by ``test=testmode``. With both runs, ``signoff run --only
lock,design,bench,mutants,coverage`` gave 30 of 30 mutants (20 of 20 in
control logic) at both levels, and line coverage of 98.4% (partition) and
99.4% (top). Run ``test=abandon`` catches mutant 91 by timing, each write
with a chance of about 14%, which its 80 writes at seed 10 make near
certain but not a proof. The draw holds no mutant of the law SRAM enables;
one with the enable tied to 1 was tried by hand and fails ``test=testmode``,
while in functional operation it changes no output, by reasoning only.

With the changes after the review of release 1.0 (commits 7b03549 and
fdaf4c7) the bench expects the receive latency of 18 cycles, and the model
applies the coherence weight at the edge that loads the product register,
with the table active before that edge's commit. ``signoff run --only
bench,mutants,coverage`` at both levels gave 30 of 30 mutants at each level
(20 of 20 in control logic), lines 99.45% and branches 99.34% at the top,
lines 98.44% and branches 98.11% at the partition, and the figures 1.0
pixels per cycle, 18 and 6 cycles. Three damaged copies built by hand were
run against the bench: every partition's reset two edges late fails
``test=resets``; one partition's reset one edge late fails only
``test=testmode`` after commit fdaf4c7; the model's weight one edge late
fails ``test=framing``, ``test=laws`` and ``test=resets``.

Weaknesses of the bench that these runs showed, not answered by a test:

- After ``rst_n`` every configuration is 0 and so is every pixel until a
  commit, so the data path right after a reset is checked through
  ``pix_valid``, ``pix_beam``, ``STATUS`` and the test-mode write address
  alone (run ``test=apb_rst`` checks 4,491 pixels, 27 of them non-zero).
- The look-up of the last sample's beam 1 weight comes one edge before the
  earliest commit, so a look-up one edge later gives the same pixels and no
  test can tell them apart. The rule allows it.
- A commit one cycle early shows only in a 16-cycle gap while a commit
  waits, which run ``test=framing`` alone has.
- Each test runs at one seed, and only the model comparison checks the
  timing of each pixel, since the latency figure is a maximum.
- Release 1.3's bench (``eco/law_end.patch``, record of release 1.3,
  section 4): the interface specification does not fix the access cycle
  from the pins, so a ``STATUS`` read outside the measured probes is judged
  against about ten candidate cycles; a clearing write whose candidate
  cycles include an event leaves that bit unknown until the next read; the
  probes of a read and of a clear against an event cover one phase of the
  two clocks; mutant survivor 106 (``u_apb_bridge.taken`` stuck at 0 in
  ``~taken``) is reached by no access within the specification; and
  release 1.2's model raises ``DELAY_SAT`` at the accepting edge, ahead of
  the design, so a read that sees ``SHADOW_FULL`` rise between the two can
  fail on a correct design (the check was left as it is).

Release 2.0 (commits 539b992 and cad5358): on release 1.3's function folded
into the RTL, ``signoff run --only lock,design,bench,mutants,coverage``
passed at both levels, and again on the RTL of the closure (per-tap selects,
coherence weight register, focusing-bit registers in the strip), with 1.0
pixels per cycle and 18 and 6 cycles. At 6.25 ns the top's draw left mutant
91 (``launch`` inverted for ``held_wdata``) a survivor again: the ``clk``
side copies the held access at its third edge after the request, at most
18.75 ns later, always before the next ``pclk`` edge, and an APB master
holds ``PWDATA`` from the setup phase, so no access within the interface
specification reaches it at 6.25 ns. ``test=abandon`` had caught it by
chance at 7.14 ns. The extra bench ``tests/apb_abandon_tb.sv``
(``apb_abandon_tb``, written from the interface specification, sections 5.1
to 5.4 and 6.1, by an engineer other than the RTL's author) writes and
abandons accesses by ``presetn`` over 896 phases of the two clocks, and its
two runs at the 140 MHz grade catch mutant 91 (``--only mutants``); its run
at 6.25 ns passes on the design and on the damaged copy alike. It fails on
a hand-made copy with that condition inverted (BENCH FAIL at 140 MHz). An
extra bench does not count at a release, so the release's mutant check
still lists 91 as a survivor, within the bars, with 106.

The sign-off command builds the bench with ``rxbf_part`` at its default
``TAPS`` of 4, where the coefficient tables of ``TAPS`` 2 and 3 are switched
off: its coverage does not count such code, and a mutant in it changes no
output at ``TAPS`` 4, so its mutant check replaces one. A fault in those
tables therefore passed every CI test at commit 1f8fd08: tap 0 of phase 3
at ``TAPS`` 2 set to 31/128 instead of 32/128 (``rtl/part_interp.sv``,
line 33). ``make taps-bench`` (``scripts/taps_bench.py``, commits f7fff07
and b62bc1d) builds the bench, ``tb/rxbf_tb.sv`` unchanged, with every
partition and the model at ``TAPS`` 2 and then 3, from copies of
``rtl/rxbf_part.sv`` and ``model/rxbf_model.sv`` in which only the default
of ``TAPS`` differs (Verilator 5.046 stops on a ``defparam`` path of more
than one dot, and Icarus Verilog 13 does not compile the bench), and runs
its tests at 6.25 ns. CI runs it as the step ``taps-bench``. ``make
taps-bench-bad`` builds the bench at ``TAPS`` 2 with that one coefficient
changed and must fail ``test=workload``; ``make signoff`` runs it beside
its sign-off runs. In CI trial 21 (section 3, commit f7fff07, which ran
both in CI) the two correct designs passed 10 runs each, with
``test=resets``' one expectation set aside as below, and the damaged one
failed 7 of its 10: ``workload``, ``laws``, ``framing``, ``resets``,
``random``, ``testmode`` and ``lawend``, each on a pixel (first: cycle
1808, expected 1422, seen 1423); ``apb_rst``, ``apb_prst`` and ``abandon``
passed on it. Each build took 9 to 14 minutes, most of it one
single-threaded compile at ``-O0`` of the bench's main process, one
coroutine of 184 MB of C++, which grew to 7.7 GB in the one build measured.

What this check leaves out, written here as it stands:

- ``test=limits`` is not run at ``TAPS`` 2 and 3. Its ``STATUS``
  expectations are those of the clamps at ``TAPS`` 4 (integer delays 1 to
  252), while at ``TAPS`` 2 they run from 0 to 253 and at ``TAPS`` 3 from 0
  to 252 (Margay-RXBF Receive Beamformer, section 3.3). Run by hand at
  ``TAPS`` 2 and at 3 it stopped after 20 mismatches; at ``TAPS`` 2 each was
  a ``STATUS`` read of ``DELAY_SAT`` after coarse values 0 or 253, none a
  pixel. No test aims at the clamps of ``TAPS`` 2 and 3; whether the other
  tests' coarse values reach them was not measured.
- ``test=resets`` expects ``DELAY_SAT`` from a lone sample at coarse 0, which
  is in range at ``TAPS`` 2 and 3. That one mismatch is set aside by its
  exact text and printed; any other mismatch fails the run.
- The check does not build ``TAPS`` 4, which the sign-off command's bench
  runs. No mutant draw was run at ``TAPS`` 2 or 3; the one damaged design
  that the check has been seen to fail on is the coefficient above.

3 Continuous integration
========================

The CI trials below ran ``bash .ci/run`` in a clean clone with an empty
HOME and ``CI_CORES=6``. Trials 3, 4 and 6 to 10 did not run on an idle
machine: a run of the flow on 8 threads ran beside each. Trial 5 ran with
nothing else on the machine, at commit d0ecd1f, whose bench has the longer
``test=testmode`` of commit fdaf4c7. Trial 3 ran the two function steps
side by side and the rest after them; trials 4 and 5 also ran the flow lane
beside them (``scripts/ci.sh``, commit 9d8e4fc).

.. table:: CI step times at 6 threads, in seconds

   ==============  =============  =============  =============  =============  =============  =============  =============  =============
   Step            Trial 3        Trial 4        Trial 5        Trial 6        Trial 7        Trial 8        Trial 9        Trial 10
   ==============  =============  =============  =============  =============  =============  =============  =============  =============
   top-function    1,173          1,168          1,388          1,661          1,330          1,486          1,107          1,230
   part-function   1,050          1,071          1,333          1,505          1,208          1,390          1,023          1,148
   part-flow       302            349            403            504            397            489            298            332
   part-early      18             33             39             46             49             49             28             33
   top-synth       33             36             47             50             41             45             35             40
   own-sims        3 (failed)     77             105            109            90             128            75             86
   top-early       14             24             28             26             26             36             24             25
   whole run       25 min 47 s    19 min 33 s    23 min 14 s    27 min 49 s    22 min 16 s    24 min 54 s    18 min 31 s    20 min 35 s
   ==============  =============  =============  =============  =============  =============  =============  =============  =============

Trial 3 failed its own simulations, because ``latency-count-bad`` still
looked for the damaged top's 21 cycles, which the extra register made 22
(fixed in 9d8e4fc). Trials 4 and 5 passed all seven steps (``ci: 7
passed, 0 failed``). The function steps set the length of the run, and on
the idle machine it took 23 min 14 s, within 25 min but over the 20 min
aimed at. Why trial 5 took longer than trial 4 was not traced; its bench
differs only in the one test. Before these
changes the last trial had taken 40 min, with the steps one after another.

Trial 6 ran at commit 051e117 (the strip's valid copy and the ECO rounds)
beside the second release run of 1.1 (runs C15 and T27, 8 threads), so the
machine was loaded, and passed all seven steps in 27 min 49 s. Trial 7 ran
at commit ca830da beside run T28 and its partial sign-off run, and passed
all seven steps in 22 min 16 s. Trial 8 ran at commit 249f48c beside the third
release run of 1.1 (runs C16 and T30), and passed all seven steps in 24 min
54 s. Trial 9 ran at commit 8edf371 (the flow of release 1.1) beside two
sign-off runs of the top on 8 and 4 threads (the record run of T34 and
that of run T35), and passed all seven steps in 18 min 31 s; why it took
less than the idle trial 5 was not traced. Trial 10 ran at commit b2c9dcb
(release 1.1's flow with the partition-input diodes, which CI does not
reach) beside the unfinished sign-off run of T35 on 4 jobs, and passed all
seven steps in 20 min 35 s.

.. table:: CI step times at 6 threads, in seconds, release 1.2

   ==============  =============  =============  =============  =============
   Step            Trial 11       Trial 12       Trial 13       Trial 14
   ==============  =============  =============  =============  =============
   top-function    1,339          1,055          1,234          1,300
   part-function   1,230          969            1,108          1,170
   part-flow       398            302            346            372
   part-early      37             29             30             34
   top-synth       56             35             37             44
   own-sims        97             70             86             84
   top-early       31             22             24             23
   whole run       22 min 25 s    17 min 40 s    20 min 38 s    21 min 45 s
   ==============  =============  =============  =============  =============

Trial 11 ran at commit 6f139fa (the spares and the partition diodes) beside
the flow of runs C23 and T38; trial 12 at commit 2f7bcb9 (the top's chain
trace in the floorplan check) beside the top's flow of release run T39;
trial 13 at commit 8173eaf beside the top's sign-off run with ``--record``
on 8 threads; trial 14 at commit ebab6e9 (the spare clock check on final
databases) with only short sessions of OpenROAD beside it. Each passed all
seven steps. Trial 14 took longer than trial 12 beside a flow run; the
function steps set the length, and why they vary from run to run by up to
a fifth was not traced.


For release 1.3 the ECO's function checks (``signoff run
signoff/rxbf_top_eco.toml --only lock,design,bench,mutants,coverage`` on
the copy that ``make eco-sources`` patches) run in a fourth lane, and the
step count is nine. Each function run builds the whole bench three times
(bench, coverage, mutants), and each build spends about five minutes in one
single-threaded compile of the bench's main process (5.3 GB, 7.5 GB with
coverage); at ``-j 3`` the three builds of a run went one after another.
Each function run now gets half the cores, at most 8 (``-j 6`` at the
default 12), so two of its builds run at once, and the flow lane runs on 2
threads, on which a loaded global placement took 285 s against 600 s on 4.
Trials 15 and 16 ran at the default 12 cores on a snapshot of the ECO
files before the bench part of the patch, so the ECO's bench failed;
trial 17 ran at commit 004a0bf with ``CI_CORES=6``. All three ran beside
the flow or the release run of 1.3 and a bench or mutant run, with a
1-minute load of 17 to 23 on 15 cores, so none of them gives the idle
figure.

.. table:: CI step times, in seconds, release 1.3

   ==============  ===============  ===============  ===============
   Step            Trial 15         Trial 16         Trial 17
   ==============  ===============  ===============  ===============
   top-function    1,328            1,045            1,451
   eco-sources     0                0                0
   eco-function    1,307 (failed)   976 (failed)     2,111
   part-function   1,256            1,072            1,329
   part-flow       974              574              524
   part-early      29               132              45
   top-synth       56               56               44
   own-sims        108              111              87
   top-early       20               29               25
   whole run       22 min 13 s      17 min 56 s      35 min 18 s
   ==============  ===============  ===============  ===============

Trial 17 passed all nine steps. With the default 12 cores on an idle
machine the run was estimated at about 14 minutes from the trials' build
times; that was not measured.

For release 2.0 the ECO lane is retired, the step count is seven, and the
top's function run builds the extra bench ``apb_abandon_tb`` as well. Trial
18 ran ``bash .ci/run`` in a clean clone of commit 935de45 beside the
checkout, with an empty HOME and the default of 12 cores, on an idle
machine (nothing else ran; 1-minute load 0.5 at its start). It passed all
seven steps in 18 min 48 s, within the 20 minutes aimed at. Trial 19 ran
at commit df53b6a (the partial-sum input buffers, which ``ci-flow``
places) with ``CI_CORES=6`` beside the release run of ca98b4f on 8
threads, and passed all seven steps in 40 min 22 s, a loaded machine's
time and not the idle figure. Trial 20 ran at commit 96d20e1 (``scan_en``
timed in mode shift, make with ``pipefail``) with ``CI_CORES=6`` beside run
T51 on 8 threads, and passed all seven steps in 15 min 46 s.

.. table:: CI step times, in seconds, release 2.0

   ==============  ===============  ===============  ===============
   Step            Trial 18         Trial 19         Trial 20
   ==============  ===============  ===============  ===============
   top-function    1,123            2,416            941
   part-function   1,028            2,208            871
   part-flow       273              424              187
   part-early      32               46               21
   top-synth       34               54               23
   own-sims        65               118              50
   top-early       21               30               15
   whole run       18 min 48 s      40 min 22 s      15 min 46 s
   ==============  ===============  ===============  ===============

The step ``taps-bench`` (section 2) was added as the flow lane's last step,
so the step count is eight. Trials 21 and 22 ran ``bash .ci/run`` in a
clean clone with an empty HOME and the default of 12 cores, with nothing
else running on the machine, and sampled the memory in use every 5
seconds. Trial 21, at commit f7fff07, ran ``make taps-bench
taps-bench-bad`` in that step, three builds side by side: it passed all
eight steps in 25 min 8 s, and the memory in use reached 42.6 GB of 47 GB
while the three builds finished beside the function lanes. From commit
b62bc1d CI runs ``make taps-bench`` alone and ``make signoff`` runs
``taps-bench-bad``; trial 22, at b62bc1d, passed all eight steps in 22 min
29 s, over the 20 minutes aimed at, with at most 35.4 GB in use. Why
``part-flow`` took 436 and 448 s, against 273 s in trial 18 at the same
core count, was not traced.

.. table:: CI step times, in seconds, with the bench at TAPS 2 and 3

   ==============  ===============  ===============
   Step            Trial 21         Trial 22
   ==============  ===============  ===============
   top-function    1,257            1,329
   part-function   1,295            1,334
   part-flow       436              448
   part-early      37               44
   top-synth       41               55
   own-sims        114              101
   top-early       39               31
   taps-bench      834              664
   whole run       25 min 8 s       22 min 29 s
   ==============  ===============  ===============
