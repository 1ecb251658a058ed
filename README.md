# Margay-RXBF

Margay-RXBF is the 16-channel sign-coherence receive beamformer of a
phased-array flaw-detector ASIC, in IHP SG13G2 at 140 MHz. Sixteen channels of
12-bit samples at 70 MS/s enter on the west edge. Two receive beams are formed
with dynamic focusing laws, polyphase interpolation, apodization and
sign-coherence weighting, and one 16-bit pixel leaves the east edge in every
cycle of a line. A 128-bit transmit bus passes through in exactly 6 cycles.
The design has two levels: four instances of the hardened partition
`rxbf_part` (four channels and four two-port SRAMs each) and the top level
`rxbf_top` (law memories, sequencer, coherence weighting, APB registers).

![Top level, routed](runs/rxbf_top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings and their tests in
`doc/design_review.rst`, and the floorplan, power grid, clock tree, scan and
budgets in `doc/implementation.rst`. The runs and their records are in
`runs/`.

## Status

**Release 1.0** (tag `v1.0`) is signed off at both levels with the sign-off
command's release bars: `make release` in a clean clone of commit 03d4701
with an empty build folder gave SIGNOFF PASS for the partition (run C11)
and for the top (run T20), and the own checks on their final netlists and
databases passed (`signoff: 12 passed, 0 failed`): scan shift through 4 and
17 chains, the four-state reset simulation, the latency count, flat timing
across both levels with sign-off's SPEFs (setup and hold +0.014 ns), the
bus plan and the measurements of utilization, channels and outline. The
flow stages of that run were built in a first invocation whose top sign-off
was stopped by a stray kill of its compile processes; a second invocation
at the same commit kept every flow stage and ran both release sign-off runs
and all own checks to their end (record of release 1.0, section 1). The
release notes are below. The open items stand in `signoff/pending`; none of
them is a row of the sign-off command.

**After release 1.0** main holds the changes for release 1.1, which is not
made yet: one valid for each sample group (partition ports
`smp_w_valid[3:0]` and `smp_e_valid[2:0]`), the partial sum and count
registered beside the partition's east pins and once more in the top's east
column before the coherence product (receive latency 18 cycles, one more
than release 1.0), a reset register below each partition, a scan_in budget
split that holds in both modes, a top hold repair that holds every
partition port to its hold budget, a copy of the qualified valid for the
strip, an ECO whose second round repairs what the first left, and a top
timing repair that holds the setup side of each partition input that it
drives to its budget (design review, section 5).

The third release run of 1.1 (`make release NUM_CORES=8` in a clean clone
of commit 249f48c, runs C16 and T30, record `runs/c16-t30-release.rst`)
gave SIGNOFF PASS with the release bars at both levels (partition 30
passed, top 31 passed, `record` 18 of 18, `drc` passed), and its port
budget table (`doc/port_budgets.rst`) meets every group of `rxbf_part` in
all four positions, in setup and in hold (scan in 4.396 to 4.503 ns outside
against 5.075 ns: the fix of DR-45, commit 32e5e27, measured first in run
T29). Its own checks ended `signoff: 11 passed, 1 failed`: flat timing
across both levels found hold -0.002 ns and -0.001 ns at the fast corner
from `adc_data[97]` and `adc_data[145]` to their west-column registers,
which the top's own sign-off passed, because flat timing counts the ports'
input delay from the mean clock arrival over both levels' registers and
the top from its own (design review DR-47). So `make release` exited 2 and
release 1.1 is not made and not tagged. The stricter antenna deck found no
shape on the partition's GDS, and on the top's two that may stand (201.5)
and two that fail (257.6), inside `u_part2`'s outline (DR-49).
`runs/signoff.csv` holds C15's partition figures and run T29's top figures
(T29: the top of 32e5e27 with a sign-off run of its own that wrote them);
the release run's top differs from T29 from detailed placement on (DR-48),
and sign-off's `record` found its figures within tolerance of them (setup
+0.112 ns against +0.064 ns). The earlier release runs of 1.1 are recorded in
`runs/c14-t25-release-attempt.rst` (stopped in the ECO) and
`runs/c15-t27-release.rst` (sign-off refused with `--record`; pSD.b, DR-46,
fixed since).

The RTL is frozen at commit 0ebd4ce (specification, section 10); the six
changes since are listed there with their reasons, four of them after
release 1.0. The figures below come from runs C16 and T30 (commit 249f48c,
the third release run of 1.1, sign-off with the release bars), unless the
row names another run; release 1.0's are in its record
(`runs/release-1.0.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | partition setup +0.143 ns; top +0.112 ns; flat across both levels +0.112 ns (crossing paths +0.897 ns) | C16, T30 |
| Hold, fast corner | 50 ps uncertainty | partition +0.089 ns; top +0.052 ns; flat -0.002 ns, missed at two ADC inputs of the top (DR-47; crossing paths +0.350 ns) | C16, T30 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` (sign-off's bench, T30) |
| Receive latency, worse beam | at most 20 cycles | 18 (bench), 18 (top netlist count) | bench, `make latency-count` on T30 |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` on T30 |
| Partition cells | about 18,000 | 16,409 synthesized, 15,692 logic cells | C16 |
| Top cells | about 10,000 | 8,305 synthesized, 7,868 logic cells | T30 |
| Partition utilization | 52% | 52.1% of the core (288,678 um2 of cells, 230,082 um2 of SRAMs) | C16 (sign-off's figure) |
| Channels between instances | at most 40 um | 39.68 um between partitions; columns 39.84 um (west) and 39.68 um (east) | T30, `make top-measure` |
| Top outline | about 3:1 | 4,450 um x 1,434 um (3.10:1) | T30 |
| Partition outline | 1,000,000 to 1,026,000 um2 (locked goal) | 1,000 um x 1,013.04 um, 1,013,040 um2 | C16 |
| Static IR drop, 1.5% per level | 3% per rail in all | partition VDD 0.048%, VSS 0.089%; top VDD 0.104%, VSS 0.098% | C16, T30 |
| Clock-pin slew | 150 ps (sign-off) | partition 87 ps, top 101 ps, slow corner (worst) | C16, T30, `make part-clock-slew`, `make top-clock-slew` |
| Mutants, coverage | sign-off's bars | partition 30 of 30 caught, top 30 of 30 caught; lines 98.4% and 99.5%, branches 98.1% and 99.3% | C16, T30 |
| Top DRC | no violation | 0 (the 3 pSD.b markers of run T27, DR-46, are gone) | T30 |
| Port budgets of `rxbf_part` | hold in all four positions | every group met in setup and hold | T30, `make budget-table` |

Closed: both levels' sign-off misses of run T9, the partition outline for
52%, the scan order, the test-mode specification, the mutant survivors, the
run order of `make signoff` (design review, section 3), the misses of the
closure runs: the gate-level `test=abandon` run from a random start, flat
setup across the levels, the law SRAM antennas and the ECO's capacitance
check (design review, section 4); and after release 1.0 the valid, partial
sum, reset, scan and budget items DR-32 to DR-34 and DR-36 to DR-46
(design review, section 5), among them the path from `sample_valid` into
the law sequencer (DR-43), scan in over its budget (DR-45, measured in the
release run's budget table), the pSD.b markers (DR-46), and the stricter
antenna deck, which found no failing shape on either GDS of runs C15 and
T27 (but two on the top's GDS of run T30, DR-49, open).

Open (`signoff/pending`): release 1.1 is not made, since its release run
missed flat hold by 2 ps at two ADC inputs (`release-1.1`, `flat-hold`,
DR-47); the top's detailed placement did not repeat from run T29 to the
release run (`placement-repeat`, DR-48), which sign-off's record allowed;
the stricter antenna deck fails two shapes inside `u_part2` on the top's
GDS of run T30 (`antenna-strict`, DR-49).
The flow does not hold the setup side of the partition outputs (the budget
table does), and times `test_mode`'s static paths against the new input
checks (`runs/t29-budget-setup.rst`, section 4). The bench weaknesses
listed in `runs/README.rst`, section 2, stand.

## Release 1.1 (not made)

- Changed at the partition ports: `smp_w_valid[3:0]` and
  `smp_e_valid[2:0]` in place of one valid each way, and the scan_in
  budget split (Margay-RXBF Integration Notes, section 10). The top's ports
  are unchanged.
- Changed in latency: receive latency 18 cycles (beam 0: 17), one more than
  release 1.0; transmit latency 6 cycles as before.
- To build it: when the flow changes the sign-off figures,
  `SIGNOFF_RECORD=1 make signoff NUM_CORES=8` first, and the
  `runs/signoff.csv` that it writes committed; then `make release
  NUM_CORES=8` from a clean clone of that commit, `make views`, and `make
  budget-table` with the SPEF links that the run leaves (see Release 1.0).
- Measured in its third release run (C16 and T30, commit 249f48c):
  SIGNOFF PASS with the release bars at both levels, every port budget
  group met in all four positions, DRC clean; own checks 11 of 12.
- Open: flat hold at two ADC inputs (DR-47), which keeps the release from
  being made, the detailed placement that did not repeat (DR-48), and two
  failing shapes of the stricter antenna deck (DR-49).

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
project's own simulations on what CI builds (`make ci-sim`), and `signoff run
--early` on the placed partition and the synthesized top, the two function
steps and the flow steps in three lanes side by side. It ends with a line
`ci: N passed, N failed`. With `CI_CORES=6` on an idle machine it took
23 min 14 s from a clean clone (`runs/README.rst`, section 3).

## Building

`build/` may be a link to a cache folder. Each stage is rebuilt when the
content of its inputs changes.

| Target | Result |
|---|---|
| `make part-final`, `make top-final` | each level through routing, fill and GDS; the top through its ECO stage (`make top-eco`) |
| `make part-views` | partition LEF, GDS and Liberty views, one corner a session |
| `make signoff` | both levels to GDS, the clock-slew reports, `signoff run` at the partition and then at the top, then the own checks |
| `make release` | the same with `signoff run --release` at both levels |
| `make views`, `make budget-table` | the hand-off views of both levels in `build/views`, the partition's port budgets in all four positions (`doc/port_budgets.rst`) |
| `make part-clock-slew`, `make top-clock-slew`, `make antenna-strict`, `make part-antenna-strict` | worst clock-pin slew at three corners, the stricter antenna check of the top GDS and of the partition GDS |
| `make part-scan-shift`, `make top-scan-shift` | scan shift through every chain |
| `make reset-xcheck`, `make latency-count` | four-state reset and latency simulations |
| `make flat-timing`, `make bus-plan` | flat timing across the levels and the bus plan |
| `make part-measure`, `make top-measure` | utilization, channels, outline, insertion delay, port-register skew |
| `make pictures` | the routed pictures in `runs/` |
| `make ci` | the CI steps |
