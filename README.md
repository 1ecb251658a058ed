# Margay-RXBF

Margay-RXBF is the 16-channel sign-coherence receive beamformer of a
phased-array flaw-detector ASIC, in IHP SG13G2. Sixteen channels of 12-bit
samples enter on the west edge, with a valid sample in every other cycle of
the core clock. Two receive beams are formed with dynamic focusing laws,
polyphase interpolation, apodization and sign-coherence weighting, and one
16-bit pixel leaves the east edge in every cycle of a line. A 128-bit
transmit bus passes through in exactly 6 cycles. The design has two levels:
four instances of the hardened partition `rxbf_part` (four channels and four
two-port SRAMs each) and the top level `rxbf_top` (law memories, sequencer,
coherence weighting, APB registers). Releases 1.x run at 140 MHz (7.14 ns);
release 2.0 adds a 160 MHz grade (6.25 ns) from one layout that serves both.

![Top level, routed, release 2.0 at 6.25 ns (run T48)](runs/rxbf_top_routed.png)

The specification is `doc/specification.rst` (section 11 for the 160 MHz
grade), the ports and registers are in `doc/interface.rst`, the review
findings and their tests in `doc/design_review.rst`, and the floorplan,
power grid, clock tree, scan and budgets in `doc/implementation.rst`. The
runs and their records are in `runs/`.

## Status

**Release 2.0** (the 160 MHz grade) is not yet released. Its release run
(runs C30 and T48 at commit ca98b4f, record `runs/release-2.0.rst`) failed
the top's `record` and the port budget table. Since then `scan_en` is timed
in mode shift at both levels and carried in the timing views of both
levels, the placed-design and floorplan checks end make with their own
status, the top buffers the partial-sum outputs of `u_part3`, and the top's
ECO leaves an SRAM clock pin on its leaf where the net ahead is too slow
and gives a scan data pin short of hold a delay cell of its own (record
`runs/c31-t50-scan-enable.rst`). Both levels were laid out again and signed
off in the working build with `SIGNOFF_RECORD=1 make signoff NUM_CORES=8`
at commit 1e724e5 (runs C31 and T50, not a release run), whose figures
`runs/signoff.csv` now holds:

- The partition: SIGNOFF PASS, 29 passed (C31 repeats C30's sign-off
  figures; its timed endpoints rose from 6,830 to 8,280 with the 1,450
  paths from `scan_en`).
- The top: SIGNOFF FAIL on the `sdc` check alone, 29 passed, among them
  `slack` (setup +0.010 ns, hold +0.056 ns), `crossings`, `constrained`,
  `exceptions`, `drc`, `lvs` and `goals` (`period_ns` 6.25). The locked
  limits allow no `set_max_delay` over 7.14 ns, and in mode shift the path
  from `scan_en` into the 84 flops of chain 16 on `pclk` is bounded by the
  40 ns shift period, since its 20 ns outside against `clk` alone exceed
  7.14 ns. The item stands in `tb/pending` (`rxbf_top:sdc:limits/shift`),
  and with it the top reads SIGNOFF OPEN: 30 passed,
  `record` 18 of 18 against the figures just recorded, `sdc` open (a
  second sign-off run of T50, with the row). It is not signed off until the
  limit allows the shift period in mode shift.
- The own checks passed (`signoff: 18 passed, 1 failed`, the failed step
  being the top's sign-off; 1 h 18 min): the clock-pin slew of both levels,
  scan shift through 4 and 17 chains, the four-state reset simulation, the
  latency counts (17, 18 and 6 cycles), flat timing in both modes and
  grades, the bus plan, the port budget table (every group met in all four
  positions), the measurements, the fill overlap, the floorplan checks of
  both levels and the stricter antenna deck.

Commit 96d20e1 sets that bound only where the netlist holds scan flops,
because CI's early check of the synthesized top, which has none yet, failed
`exceptions` on it. The top built again at 96d20e1 (run T51) gave T50's
final netlist and database byte for byte, and its GDS but for the dates in
its headers, so the sign-off figures of T50 stand for it. The figures below come from C31 and T50 unless
the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 6.25 ns (160 MHz grade) | partition setup +0.064 ns; top +0.010 ns (the read of `u_law_sram3`); flat across both levels +0.010 ns (crossing paths +0.813 ns) | C31, T50 |
| Same layout at 7.14 ns | 140 MHz grade | flat setup +0.900 ns, hold +0.046 ns | T50, `make flat-timing-140` |
| Hold, fast corner | 50 ps uncertainty | partition +0.077 ns; top +0.056 ns; flat +0.046 ns | C31, T50 |
| `scan_en`, mode shift | 20 ns of the 40 ns period outside | partition setup +15.058 ns, hold +0.301 ns over 1,450 endpoints; top setup +12.171 ns, hold +0.317 ns over 2,653 (84 of them on `pclk`, +13.476 ns against the 40 ns bound) | C31, T50, `runs/excerpts/t50_scan_en_slack.txt` |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` at 6.25 ns |
| Receive latency, worse beam | at most 20 cycles | 18 (bench), 18 (top netlist count) | bench, `make latency-count` on T50 |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` on T50 |
| Partition cells | about 18,000 | 16,036 synthesized, 15,364 logic cells; 21,135 placed with 390 spares | C31 |
| Top cells | about 10,000 | 8,072 synthesized, 7,635 logic cells; 16,795 placed with 382 spares | T50 |
| Partition utilization | 52% | 52.5% with the spares (302,515 um2 of cells, 230,082 um2 of SRAMs), 52.0% without | C31, `make part-measure` |
| Partition outline | 990,000 to 1,046,000 um2 (locked goal) | 1,000 um x 1,031.94 um, 1,031,940 um2 | C31 |
| Top outline, channels | about 3:1, at most 40 um | 4,450 um x 1,452.9 um (3.06:1); channels 39.68 to 39.84 um | T50, `make top-measure` |
| Static IR drop, 1.5% per level | 3% per rail in all | partition VDD 0.063%, VSS 0.052%; top VDD 0.098%, VSS 0.154% | C31, T50 |
| Clock-pin slew | 150 ps | partition 82.2 ps, top 125.1 ps at `u_law_sram2`'s clock pin, slow corner, every clock pin by the flow's extraction; sign-off's `clocks` check 45.3 ps over the register clock pins at the typical corner | `make part-clock-slew`, `make top-clock-slew`, C31, T50 |
| Mutants, coverage | sign-off's bars | 30 of 30 at each level (top control 19 of 20); lines 98.5% and 99.5%, branches 98.2% and 99.4% | C31, T50 |
| DRC, LVS | no violation | 0 at both levels; LVS passed | C31, T50 |
| Stricter antenna deck | no failing shape | none over a limit that fails at either level; 2 gate shapes in the top at a ratio of 200.3 that may stand (at most 220), at (4,088.01, 299.84) and (4,087.12, 301.44) um, none in the partition | `make part-antenna-strict`, `make antenna-strict` on C31, T50 |
| Port budgets of `rxbf_part` | hold in all four positions | every group met at both corners at 6.25 ns in all four positions; the partial sum and count outputs of `u_part3` keep +0.573 ns inside (T48: -0.080 ns), and their inputs take 0.754 to 1.330 ns outside against 1.406 ns | T50, `make budget-table` |
| Spare cells | 26 groups a level, unused | partition 4,765 um2 (1.58%), top 4,344 um2 (1.28%), all unused | C31, T50 |
| Power, typical corner, 160 MHz | no limit (an estimate for the chip) | top 218.0 mW with each partition counted with its own run; partition 47.1 mW | T50, C31 |

Closed for release 2.0: release 1.3's patch folded into `rtl/`, `model/`
and `tb/` (bench, mutants and coverage passed on it at both levels, commit
539b992), the ECO flow of release 1.3 retired from main, the grade's
constraints and goals, the map of run M1 (`runs/m1-map-160.rst`), the
review of the plan (design review, section 8, DR-70 to DR-76), the closure
runs P3 to T46 (`runs/c26-c27-grade.rst`), the partial-sum input buffers
and the ECO's SRAM clocks (`runs/release-2.0.rst`, section 1), and in runs
C31 and T50 the status of the placed-design and floorplan checks in make,
`scan_en` in sign-off, flat timing and the views, the clock-pin slew of
the ECO's SRAM clock move, and the partial-sum outputs of `u_part3` in the
port budget table. Open: the `sdc` item above, the release run, and the
items listed under release 2.0 below.

**Release 1.3** (tag `v1.3`) adds the sticky status bits `LAW_END0` and `LAW_END1`
(`STATUS` bits 4 and 5, Margay-RXBF Interface, section 6.2) to release
1.2 as a metal-only ECO of the top from its spare cells. In the tree of its
release commit, `eco/law_end.patch`
changes a copy of the RTL, model and bench in the build folder, and
`eco/law_end.tcl` rewires 16 spare cells on release 1.2's final top
database, with its own sign-off configuration `signoff/rxbf_top_eco.toml`
(record `runs/release-1.3.rst`).

Release 1.3 is signed off with the sign-off command's release bars:
`make release NUM_CORES=8` in a clean clone of commit 004a0bf with an empty
build folder, in one invocation from 13:56 UTC on 2026-12-26 (runs C25,
T42 and the ECO T43, record `runs/release-1.3.rst`, section 5), gave
SIGNOFF PASS for the partition (30 passed, `record` 17 of 17), for release
1.2's top (31 passed, `record` 18 of 18) and for the ECO's top
`rxbf_top_eco` (32 passed, `record` 18 of 18; `frozen` with 0 cells added,
removed, resized or moved and 55 nets rerouted; equivalence with the
patched RTL proved; DRC and LVS passed). The own checks passed on the final netlists and databases of the partition, release 1.2's top and the ECO's top (`signoff: 26 passed, 0 failed`, 3 h 4 min in all): scan shift through 4 and 17 chains, the four-state reset simulation, the latency counts (17, 18 and 6 cycles), flat timing across both levels with sign-off's SPEFs (ECO's top: func +0.087 / +0.057 ns, shift +1.142 / +0.057 ns), the bus plan, the measurements, the fill overlap, the ECO script stopping on its own result, and the stricter antenna deck on the ECO's GDS (no failing shape). C25 and T42
repeat C24 and T39 exactly, and T43 differs from T42 only in the ECO. Its
port budget table meets every group of `rxbf_part` in all four positions.
The commits after 004a0bf add the records, documents, the budget table and
the ECO's picture, and the `pictures` target that writes it; its release
notes are below.

**Release 1.2** (tag `v1.2`) is signed off at both levels with the sign-off
command's release bars: `make release NUM_CORES=8` in a clean clone of
commit 83184cd with an empty build folder, in one invocation from 07:30 to
09:20 UTC on 2026-12-26 (runs C24 and T39, record `runs/release-1.2.rst`,
section 6), gave SIGNOFF PASS for the partition (30 passed, `record` 17 of
17) and for the top (31 passed, `record` 18 of 18, `levels`, `drc` and
`lvs` passed), and the own checks on their final netlists and databases
passed (`signoff: 13 passed, 0 failed`): scan shift through 4 and 17
chains, the four-state reset simulation, the latency counts, flat timing
across both levels with sign-off's SPEFs in modes func and shift at the
slow and fast corners, the bus plan, the measurements of utilization,
channels, outline and spares, and the fill overlap check. Its port budget
table (`doc/port_budgets.rst`) meets every group of `rxbf_part` in all four
positions, in setup and in hold. The stricter antenna deck finds no failing
shape on either level's GDS (two gate shapes at 201.2 that may stand, at
most 220, inside the partition). The commits between 83184cd and the tag
add records and documents, the excerpt script `scripts/worst_setup.py`,
and the floorplan check that follows the top's chains through the
partitions (DR-64) and a spare flop's clock through the tree, with its
damaged cases and two steps of `make signoff` that run it on both levels;
it passed on the release run's placed and final databases. The
release notes are below.

**Release 1.1** (tag `v1.1`, runs C18 and T34, record
`runs/c18-t34-release.rst`) and **release 1.0** (tag `v1.0`, runs C11 and
T20, record `runs/release-1.0.rst`) are signed off in the same way; their
notes are below.

The RTL is frozen at commit 0ebd4ce (specification, section 10); the changes
since are listed there with their reasons, six up to release 1.2, release
1.3's patch (a copy in `eco/` of its release commit, folded into the RTL
for release 2.0) and the closure changes of release 2.0. The table below
gives release 1.3 at 140 MHz. Its figures come from runs C24 and T39
(commit 83184cd, the release run of 1.2), which the release run of 1.3 repeated exactly (C25, T42), unless
the row names another run; the rows marked 1.3 come from the ECO's top,
run T43 (commit 004a0bf), whose other figures equal T39's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | partition setup +0.198 ns; top +0.087 ns; flat across both levels +0.087 ns (crossing paths +0.503 ns) | C24, T39 |
| Hold, fast corner | 50 ps uncertainty | partition +0.083 ns; top +0.057 ns; flat across both levels +0.057 ns (crossing paths +0.346 ns) | C24, T39 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` (sign-off's bench, T39) |
| Receive latency, worse beam | at most 20 cycles | 18 (bench), 18 (top netlist count) | bench, `make latency-count` on T39 |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` on T39 |
| Partition cells | about 18,000 | 16,409 synthesized, 15,692 logic cells; 21,423 placed cells with 390 spares (21,033 without) | C24 |
| Top cells | about 10,000 | 8,305 synthesized, 7,868 logic cells; 17,127 placed cells with 382 spares (16,745 without) | T39 |
| Partition utilization | 52% | 52.5% of the core with the spares (292,743 um2 of cells, 230,082 um2 of SRAMs), 52.0% without | C24 (sign-off's cell and core areas; `make part-measure`) |
| Spare cells | (release 1.2) | 26 groups a level; partition 4,765 um2 (1.63% of its cell area), top 4,344 um2 (1.32%) | C24, T39, `make part-measure`, `make top-measure` |
| Channels between instances | at most 40 um | 39.68 um between partitions; columns 39.84 um (west) and 39.68 um (east) | T39, `make top-measure` |
| Top outline | about 3:1 | 4,450 um x 1,434 um (3.10:1) | T39 |
| Partition outline | 1,000,000 to 1,026,000 um2 (locked goal) | 1,000 um x 1,013.04 um, 1,013,040 um2 | C24 |
| Static IR drop, 1.5% per level | 3% per rail in all | partition VDD 0.048%, VSS 0.247%; top VDD 0.109%, VSS 0.116% | C24, T39 |
| Clock-pin slew | 150 ps (sign-off) | partition 78 ps, top 93 ps, slow corner (worst) | C24, T39, `make part-clock-slew`, `make top-clock-slew` |
| Mutants, coverage | sign-off's bars | partition 30 of 30 caught, top 30 of 30 caught; lines 98.4% and 99.5%, branches 98.1% and 99.3% | C24, T39 |
| Top DRC | no violation | 0 | T39 |
| Stricter antenna deck | (release 1.2) | no failing shape on either GDS; 2 at 201.2 that may stand (at most 220) inside the partition | C24, T39, `make part-antenna-strict`, `make antenna-strict` |
| Port budgets of `rxbf_part` | hold in all four positions | every group met in setup and hold | T39, `make budget-table` |
| Power, typical corner | no limit (an estimate for the chip) | 179 mW, each partition counted with its own run | T39 |
| 1.3: metal-only change | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; base layers, clock tree, pins and placement kept; 16 spare cells used; 55 nets rerouted; Metal1 to Metal4 and Via1 to Via3 changed | T43 (sign-off `frozen`) |
| 1.3: timing of the ECO's top | as the top | setup +0.087 ns, hold +0.057 ns; flat across both levels func +0.087 / +0.057 ns, shift +1.142 / +0.057 ns | T43 |
| 1.3: equivalence with the patched RTL | proved | passed (6 of 6 items), and `rtl` | T43 |
| 1.3: bench, mutants, coverage of the patched RTL | sign-off's bars | 11 runs passed; mutants 30 of 30, control 19 of 20; lines 99.5%, branches 99.4% | T43 |
| 1.3: stricter antenna deck, ECO's GDS | no failing shape | no failing shape; the same 2 gate shapes at 201.2 inside the partition that may stand (at most 220) as in T39 | T43, `make TOP_VARIANT=eco antenna-strict` |

Closed: both levels' sign-off misses of run T9, the partition outline for
52%, the scan order, the test-mode specification, the mutant survivors, the
run order of `make signoff` (design review, section 3), the misses of the
closure runs (section 4), the valid, partial sum, reset, scan and budget
items DR-32 to DR-34 and DR-36 to DR-47 after release 1.0 (section 5), and
after release 1.1 (section 6) the missing spare cells (DR-50), the stricter
antenna deck's two failing shapes inside `u_part2` (DR-49, DR-51), the
30,400 TM2Fil.a markers of run T35, which were the two levels' TopMetal2
fill overlapping inside the partitions, in release 1.1's GDS as well
(DR-52), and the partition's wire estimate that missed sign-off's setup in
run C20 (DR-63).

Open (`tb/pending`, `signoff/pending` up to release 1.3): the top's detailed placement did not repeat from
run T29 to T30 (`placement-repeat`, DR-48), which sign-off's record allows;
T39 repeated T38 stage by stage, and the cause was not found. Traced but
left as they are: the two gate shapes at 201.2 inside the partition, which
may stand (the input of the hold delay cell ahead of `u_ch2`'s SRAM read
address, on a net without a diode from a wire buffer about 110 um west and
105 um north of it). The partition's VSS drop rose from 0.089% (C18) to
0.247%, within its 1.5%: in the channel between the two southern SRAMs each
VSS rail reaches the grid through one via stack (x = 500 um; VDD has two),
and C24 puts a leaf clock buffer and two registers 40 to 49 um east of it on
one rail; the grid is unchanged. The flow does not hold the setup side of the partition outputs (the
budget table does), and times `test_mode`'s static paths against the
partition input checks (`runs/t29-budget-setup.rst`, section 4). The flow's
last hold figure of T39 (-0.038 ns on four `scan_in` inputs of `u_part1`)
comes from its own check against the partition view's largest insertion
delay; sign-off and flat timing passed. The bench weaknesses listed in
`runs/README.rst`, section 2, stand.

## Release 2.0

Release 2.0 is a 160 MHz grade (6.25 ns at the slow corner, for 80 MS/s
ADCs with `adc_valid` in every other cycle) from one layout that also
serves the 140 MHz grade, because every port budget is a share of the
period (specification, section 11; Margay-RXBF Interface, sections 1 and
2). It carries release 1.3's function in its RTL.

- Function: `STATUS` bits 4 and 5 (`LAW_END0`, `LAW_END1`) are ordinary RTL
  and scan flops; software sees exactly what it sees on release 1.3.
- RTL changes, with their reasons from run M1 (specification, section 10):
  a beam select and a phase register for each interpolator tap (one
  register drove all four taps through `buf_1` fanout chains, -0.69 ns);
  the coherence weight looked up ahead of its register (the registered
  count drove the look-up and 256 partial-product bits, -0.80 ns); the
  focusing bits and their load enable registered in the strip before the
  registers below the partitions (up to 3 mm in one cycle, -0.59 ns), so
  `foc_bits` change one edge later, still 2 cycles before the sampling
  edge. No pipeline stage was added, and every latency is that of release
  1.3 (receive 18 cycles for the worse beam, transmit 6).
- Flow changes: `sg13g2_buf_1` left out of both flows, chained rebuffer
  cells removed after the tree stage's repair, a `buf_8` beside the driver
  of each partial-sum register, a second VSS strap in the partition's
  southern channel, the partition outline at 271 rows (1,000 um by
  1,031.94 um, 52.4%) and the top at 4,450 um by 1,452.9 um. After runs
  C28 and T46: a `buf_8` at each partial-sum input pin of the partition
  (the port budget table of T46 had missed those inputs, because their
  buffers stood 530 to 630 um inside), and in the top's ECO stage an SRAM
  whose read is under the setup margin takes its clock from the net ahead
  of its leaf buffer (run T47 had missed by 0.087 ns on the read of
  `u_law_sram2`), and an output left over its capacitance limit gets a
  `buf_8` (record `runs/release-2.0.rst`, section 1). After the release
  run: a `buf_8` beside each partial-sum output pin of `u_part3` at the top
  (`flow/scripts/sum_outputs.tcl`), the ECO's SRAM clock move only where
  the net ahead of the leaf has at most 0.12 ns of slew at the leaf buffer,
  a delay cell of its own for a scan data pin that the ECO's hold repair
  leaves short, the clock-pin slew targets failing over 150 ps, and make
  running every recipe with `pipefail` (record
  `runs/c31-t50-scan-enable.rst`).
- Constraints: the channel's share of the partition's `sum_w` and `tx_w`
  budgets cut to 1.5% of the period (review finding DR-72). `scan_en` is
  timed in mode shift at both levels, bounded into the `pclk` chain by the
  shift period, and the views of both levels are written with it free, so
  that they carry its checks.
- Verification: the extra bench `tests/apb_abandon_tb.sv` catches mutant
  91, which no access within the specification reaches at 6.25 ns, at the
  140 MHz grade. `make taps-bench` runs the bench with every partition and
  the model at `TAPS` 2 and then 3, whose coefficient tables the sign-off
  command's bench at `TAPS` 4 does not reach, and `make taps-bench-bad`
  shows it failing on tap 0 of phase 3 at `TAPS` 2 set to 31/128; CI runs
  the first and `make signoff` the second (`runs/README.rst`, section 2,
  which also lists what the check leaves out: `test=limits` is not run at
  `TAPS` 2 and 3, and one expectation of `test=resets` is set aside, both
  written for the clamps of `TAPS` 4, so no test aims at the clamps of
  `TAPS` 2 and 3).
- Delivered: the views of both levels from one layout (`make views`, 24
  files in `build/views`, with the SDC of mode `func` for each grade), the
  port budget table, the bus plan, the latency counts and the Margay-RXBF
  Integration Notes, which give each grade's slack and the power at
  160 MHz.
- How to build: with the tools below, `make release NUM_CORES=8` from a
  clean clone (the run of ca98b4f took about 3 h 35 min on this machine,
  beside other work); it runs the port budget table as a step. Then `make
  views`. When a change moves the sign-off figures, `SIGNOFF_RECORD=1 make
  signoff NUM_CORES=8` first, and the `runs/signoff.csv` that it writes
  committed (in the working build, C31 took 11 min of flow, T50 25 min,
  and the sign-off run with the own checks 1 h 18 min).
- Open: `rxbf_top:sdc:limits/shift` in `tb/pending` (the locked limit on
  `set_max_delay` against the bound of `scan_en` into the `pclk` chain, see
  the status above); `placement-repeat` (DR-48) in `tb/pending`; mutant
  survivors 91 (caught only by the extra bench, at 140 MHz, which does not
  count at a release) and 106, and the bench weaknesses of
  `runs/README.rst`, section 2; the flow's own hold check of the partition
  inputs, which read -0.042 ns at the fast corner in T50 (`u_part3`'s
  `scan_in[2]`), stricter than sign-off and flat timing, which passed; the
  top's setup margin, +0.010 ns on the read of `u_law_sram3`, whose clock
  the ECO left on its leaf because the net ahead had 0.131 ns of slew at
  the leaf buffer; the stage stamps hash their inputs' path names, so a
  build folder that moves is rebuilt from the floorplan; and the release
  run of 2.0 itself, and the tag `v2.0` after it.

## Release 1.3

Release 1.3 is release 1.2 with the `LAW_END` status bits, made as a
metal-only change of release 1.2's routed top. The partition, the ports,
every other register, the latencies and every base layer are those of
release 1.2, and `make` still builds release 1.2's databases first.

- The change: `STATUS` bits 4 (`LAW_END0`) and 5 (`LAW_END1`) are set when
  a line of that beam reaches a law word that the sequencer does not read
  (at or beyond the active bank's length, or beyond sample 4,095). They are
  sticky like bits 0 to 3, and a read returns them one cycle newer than
  bits 3:0, which lets them be read straight from the sticky flops
  (Margay-RXBF Interface, section 6.2, which also says how software tells
  the releases apart).
- Spares used: 16 cells of the strip groups 15 to 18 beside the control
  station, the law sequencer and the APB bridge, two of them flops
  (`spare_16_flop`, `spare_17_flop`), with the mapping in
  `runs/release-1.3.rst`, section 1.2. Left: 288 of the top's 304 spare
  gates and flops (382 cells with their tie cells), 16 of its 18 spare
  flops, and all of the partition's.
- Layers changed: Metal1 (via landings), Via1, Metal2, Via2 and Metal3 for
  the new nets, and Via3 and Metal4 at the taper via stacks of a few clock
  buffers, which the router moves by one track (seven metal masks); Via4
  to TopMetal2, the power grid and the base layers are unchanged
  (sign-off's `frozen`, run T41).
- Test: the two new flops are on no scan chain; the faults that this
  leaves to functional patterns are counted in the Margay-RXBF Integration
  Notes, section 7.
- How to build: release 1.3 is built from its release commit 82d2588 (tag
  `v1.3`) with that commit's README: `make release NUM_CORES=8` in a clean
  clone of it (3 h 4 min on this machine). Main no longer holds the ECO
  flow, because release 2.0 carries the change in its RTL.
- Open: Via3 and Metal4 change at the clock buffers' taper vias, which
  holding the other nets as special wiring would avoid; mutant survivor 106
  (release 1.2 logic, reached by no access within the specification); the
  worst setup path of the top, through five `buf_1` fanout buffers in
  series (`runs/release-1.3.rst`, section 6); the CI time on an idle
  machine with the fourth lane was not measured.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. Its databases and the verdicts of
its release run (C24, T39) come from commit 83184cd. The RTL, the bench,
the model, the locked limits and every port are those of release 1.1.

- Spare cells: 26 groups at each level for metal-only changes, each of two
  inverters, two NAND2, two NOR2, an a21oi, an o21ai, a mux2, a buf_2, a
  buf_8 and a reset flop (no flop in the top's columns), on tie-low cells,
  the flop's clock on the clock root; placed after global placement by
  `flow/scripts/spares.tcl`, fixed and kept from every repair and ECO
  (Implementation Notes, section 10; Margay-RXBF Integration Notes,
  section 12).
- Antenna protection: each partition input's diode is fixed at its pin, and
  the top puts a diode beside each partition input driven from 50 um or
  more (Implementation Notes, section 6.2).
- Metal fill: the partition leaves TopMetal2 to the top's fill, and `make
  fill-overlap` checks the merged GDS (section 11).
- Flow: the partition's wire estimate uses the layer figures fitted to
  sign-off's extraction, a third ECO round at the top where the second
  leaves a worse slack, and the top's floorplan check follows the scan
  chains through the partitions.
- How to build: with the tools below, `make release NUM_CORES=8` from a
  clean clone (about 1 h 50 min on 8 threads on this machine: 52 min of
  flow, 58 min of checks); then `make views`, and `make budget-table` with
  `TOP_SPEF=build/stachecks/signoff_spef/rxbf_top_CORNER.spef` and
  `PART_SPEF=build/stachecks/signoff_spef/rxbf_part_CORNER.spef`, the links
  to sign-off's SPEFs that the release run leaves. When a change moves the
  sign-off figures, `SIGNOFF_RECORD=1 make signoff NUM_CORES=8` first, and the
  `runs/signoff.csv` that it writes committed.
- Open: as listed above.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its databases and the verdicts of
its release run (C18, T34) come from commit 8edf371.

- Changed at the partition ports: `smp_w_valid[3:0]` and
  `smp_e_valid[2:0]` in place of one valid each way, and the scan_in
  budget split (Margay-RXBF Integration Notes, section 10). The top's ports
  are unchanged.
- Changed in latency: receive latency 18 cycles (beam 0: 17), one more than
  release 1.0, which the envelope detector sees; transmit latency 6 cycles as
  before.
- Delivered: as in release 1.0 (below), with the port budget table met in
  all four positions, the bus plan and the integration figures of runs C18
  and T34.
- How to build: with the tools below, `make release NUM_CORES=8` from a
  clean clone (about 2 h on 8 threads: 64 min of flow, 56 min of checks);
  then `make views`, and `make budget-table` with
  `TOP_SPEF=build/stachecks/signoff_spef/rxbf_top_CORNER.spef` and
  `PART_SPEF=build/stachecks/signoff_spef/rxbf_part_CORNER.spef`, the links
  to sign-off's SPEFs that the release run leaves. When a change moves the
  sign-off figures, `SIGNOFF_RECORD=1 make signoff NUM_CORES=8` first, and the
  `runs/signoff.csv` that it writes committed.
- Open: the two failing shapes of the stricter antenna deck inside
  `u_part2` (DR-49), the detailed placement that does not repeat (DR-48),
  and the weaknesses listed above.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its databases and the verdicts of
its release run (C11, T20) come from commit 03d4701; the commits between
that and the tag add records and documents only.

- Delivered: the RTL, testbench and model; the constraints of modes `func`
  and `shift` for both levels; the flow with its hooks; `signoff/` with the
  specification's locked limits; the integration notes (Margay-RXBF
  Integration Notes), the port budget table, the bus plan, and the records
  of every run in `runs/`. The views (GDS, LEF, Liberty at three corners,
  netlist, SPEF at three corners and the SDC of both modes, for each level)
  are built, not committed: `make views` gives the 22 files in
  `build/views`.
- How to build: with the tools below, `make release NUM_CORES=8` from a clean
  clone builds both levels to GDS and runs the release sign-off and the own
  checks (about 2 h 25 min on 8 threads: 69 min of flow, 75 min of checks);
  then `make views`, and `make budget-table` with
  `TOP_SPEF=build/stachecks/signoff_spef/rxbf_top_CORNER.spef` and
  `PART_SPEF=build/stachecks/signoff_spef/rxbf_part_CORNER.spef`, the links
  to sign-off's SPEFs that the release run leaves.
- Open: the stricter antenna deck's two shapes inside the partition, the
  seven partition port budgets that miss in some position, and the bench's
  reach of sign counts 1, 2, 14 and 15, as listed above.

## Tools

The project needs the tools of the IHP SG13G2 chip machine, used where they
are installed: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenSTA with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout, ImageMagick (`convert`, for the pictures) and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian packages that the project's own
scripts use.

## Test command

    bash .ci/run

It calls `make ci`, which runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition through
global placement and timing repair with its checks (`make ci-flow`), the
project's own simulations on what CI builds (`make ci-sim`), `signoff run
--early` on the placed partition and the synthesized top, and the bench
with every partition and the model at `TAPS` 2 and 3 (`make taps-bench`),
in three lanes side by side (eight steps). It ends with a line `ci: N
passed, N failed`. At commit b62bc1d, on an idle machine with the default
12 cores, it passed all eight steps in 22 min 29 s (trial 22,
`runs/README.rst`, section 3).

## Building

`build/` may be a link to a cache folder. Each stage is rebuilt when the
content of its inputs changes.

| Target | Result |
|---|---|
| `make part-final`, `make top-final` | each level through routing, fill and GDS; the top through its ECO stage (`make top-eco`) |
| `make part-views` | partition LEF, GDS and Liberty views, one corner a session |
| `make signoff` | both levels to GDS, the clock-slew reports, `signoff run` at the partition and then at the top, then the own checks |
| `make release` | the same with `signoff run --release` at every level |
| `make views`, `make budget-table` | the hand-off views of both levels in `build/views`, the partition's port budgets in all four positions (`doc/port_budgets.rst`) |
| `make part-clock-slew`, `make top-clock-slew`, `make antenna-strict`, `make part-antenna-strict` | worst clock-pin slew at three corners (failing over 150 ps), the stricter antenna check of the top GDS and of the partition GDS |
| `make part-scan-shift`, `make top-scan-shift` | scan shift through every chain |
| `make reset-xcheck`, `make latency-count` | four-state reset and latency simulations |
| `make taps-bench`, `make taps-bench-bad` | the bench and model with every partition at `TAPS` 2 and then 3, which the sign-off command's bench at `TAPS` 4 does not reach; the second fails on one coefficient of `TAPS` 2 changed |
| `make flat-timing`, `make flat-timing-140`, `make bus-plan` | flat timing across the levels at 6.25 ns in both modes, at 7.14 ns in `func`, and the bus plan; each session also lists its failing endpoints by class (`.map`) |
| `make part-measure`, `make top-measure` | utilization, channels, outline, insertion delay, port-register skew, spare cells |
| `make check-floorplan`, `make top-check-floorplan` | each placed level against the floorplan, scan and spare plan; `check-floorplan-bad` and `top-check-floorplan-bad` show them failing on damaged copies |
| `make fill-overlap` | the top's metal fill against the partitions' fill and metal inside their outlines (`fill-overlap-bad` on a damaged copy) |
| `make pictures` | the routed pictures in `runs/` |
| `make ci` | the CI steps |
