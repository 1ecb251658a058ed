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

**Release 1.1** (tag `v1.1`) is signed off at both levels with the sign-off
command's release bars: `make release NUM_CORES=8` in a clean clone of
commit 8edf371 with an empty build folder, in one invocation from 21:15 to
23:16 UTC on 2026-12-25 (runs C18 and T34, record
`runs/c18-t34-release.rst`), gave SIGNOFF PASS for the partition (30
passed) and for the top (31 passed, `record` 18 of 18, `drc` and `lvs`
passed), and the own checks on their final netlists and databases passed
(`signoff: 12 passed, 0 failed`): scan shift through 4 and 17 chains, the
four-state reset simulation, the latency counts, flat timing across both
levels with sign-off's SPEFs in modes func and shift at the slow and fast
corners, the bus plan and the measurements of utilization, channels and
outline. Its port budget table (`doc/port_budgets.rst`) meets every group of
`rxbf_part` in all four positions, in setup and in hold. The stricter
antenna deck, which is not a check of the release, finds no shape on the
partition's GDS and two failing ones inside `u_part2` on the top's (DR-49,
open). The commits between 8edf371 and the tag add records and documents
only. The release notes are below.

Release 1.1 holds the changes after release 1.0 (design review, section 5):
one valid for each sample group at the partition ports, the partial sum and
count registered beside the partition's east pins and once more in the top's
east column (receive latency 18 cycles, one more than release 1.0), a reset
register below each partition, a scan_in budget split that holds in both
modes, a top hold repair that holds every partition port to its hold budget
and the setup side of each partition input that it drives to its budget, a
two-round ECO, and, new since the third release run (T30), a top flow that
holds its input ports from the mean clock arrival over both levels, which
flat timing uses: T30 had missed flat hold by 2 ps at two ADC inputs (DR-47,
commits 9613574 and 8edf371). A first release run of 9613574 was stopped in
its ECO (run T32); the earlier release runs of 1.1 are recorded in
`runs/c14-t25-release-attempt.rst`, `runs/c15-t27-release.rst` and
`runs/c16-t30-release.rst`.

**Release 1.0** (tag `v1.0`, runs C11 and T20, record
`runs/release-1.0.rst`) is signed off in the same way; its notes are below.

**Release 1.2** is in progress (design review, section 6; record
`runs/release-1.2.rst`). It adds 26 spare cell groups at each level for
metal-only changes (Implementation Notes, section 10), fixes each partition
input's diode at its pin and puts the top's diodes beside partition inputs
driven from 50 um or more (section 6.2, DR-49 and DR-51), leaves TopMetal2
out of the partition's metal fill (section 11, DR-52), and gives the
partition the layer capacitance fitted to sign-off's extraction that the top
already used (DR-63). The 30,400 TM2Fil.a markers of run T35's sign-off DRC
were the top's and the partitions' TopMetal2 fill overlapping inside the
partitions, on release 1.1's GDS as well (the same deck found the same
30,400 on T34's merged GDS), which sign-off's DRC of the top did not see,
since it checks a signed-off partition as a black box. The record run of
commit 37e812b (runs C23 and T38, clean clone, not a release run) gave
SIGNOFF PASS at both levels (partition 29 passed, top 30 passed), flat
timing +0.087 ns setup and +0.057 ns hold, scan shift through 4 and 17
chains with the spare flops off them, no failing shape in the stricter
antenna deck at either level (two at 201.2 that may stand, inside the
partition), and no fill overlap; `runs/signoff.csv` holds its figures. No
release run of 1.2 has been made yet, so the table below still gives
release 1.1's figures.

The RTL is frozen at commit 0ebd4ce (specification, section 10); the six
changes since are listed there with their reasons, four of them after
release 1.0. The figures below come from runs C18 and T34 (commit 8edf371,
the release run of 1.1, sign-off with the release bars), unless the row
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | partition setup +0.143 ns; top +0.116 ns; flat across both levels +0.116 ns (crossing paths +0.896 ns) | C18, T34 |
| Hold, fast corner | 50 ps uncertainty | partition +0.089 ns; top +0.066 ns; flat across both levels +0.066 ns (crossing paths +0.348 ns) | C18, T34 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` (sign-off's bench, T34) |
| Receive latency, worse beam | at most 20 cycles | 18 (bench), 18 (top netlist count) | bench, `make latency-count` on T34 |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` on T34 |
| Partition cells | about 18,000 | 16,409 synthesized, 15,692 logic cells | C18 |
| Top cells | about 10,000 | 8,305 synthesized, 7,868 logic cells | T34 |
| Partition utilization | 52% | 52.1% of the core (288,678 um2 of cells, 230,082 um2 of SRAMs) | C18 (sign-off's figure) |
| Channels between instances | at most 40 um | 39.68 um between partitions; columns 39.84 um (west) and 39.68 um (east) | T34, `make top-measure` |
| Top outline | about 3:1 | 4,450 um x 1,434 um (3.10:1) | T34 |
| Partition outline | 1,000,000 to 1,026,000 um2 (locked goal) | 1,000 um x 1,013.04 um, 1,013,040 um2 | C18 |
| Static IR drop, 1.5% per level | 3% per rail in all | partition VDD 0.048%, VSS 0.089%; top VDD 0.104%, VSS 0.098% | C18, T34 |
| Clock-pin slew | 150 ps (sign-off) | partition 87 ps, top 101 ps, slow corner (worst) | C18, T34, `make part-clock-slew`, `make top-clock-slew` |
| Mutants, coverage | sign-off's bars | partition 30 of 30 caught, top 30 of 30 caught; lines 98.4% and 99.5%, branches 98.1% and 99.3% | C18, T34 |
| Top DRC | no violation | 0 | T34 |
| Port budgets of `rxbf_part` | hold in all four positions | every group met in setup and hold | T34, `make budget-table` |
| Power, typical corner | no limit (an estimate for the chip) | 178 mW, each partition counted with its own run | T34 |

Closed: both levels' sign-off misses of run T9, the partition outline for
52%, the scan order, the test-mode specification, the mutant survivors, the
run order of `make signoff` (design review, section 3), the misses of the
closure runs: the gate-level `test=abandon` run from a random start, flat
setup across the levels, the law SRAM antennas and the ECO's capacitance
check (design review, section 4); and after release 1.0 the valid, partial
sum, reset, scan and budget items DR-32 to DR-34 and DR-36 to DR-47
(design review, section 5), among them the path from `sample_valid` into
the law sequencer (DR-43), scan in over its budget (DR-45), the pSD.b
markers (DR-46) and flat hold at the ADC inputs (DR-47, measured in the
release run).

Open (`signoff/pending`): the stricter antenna deck fails two gate shapes
(ratio 258.4) and finds two that may stand (201.5) inside `u_part2` on the
top's GDS of release run T34, as in T30: the partition's hold delay cells
behind its inputs `coarse[28]` and `scan_in[0]`, whose top drivers stand
about 200 and 380 um away (`antenna-strict`, DR-49); the partition's GDS has
none; with the diode steps of release 1.2 (DR-51) the record run T38 has
no failing shape, and the row stays open until a release run shows the
same. Release 1.1's GDS has overlapping TopMetal2 fill inside the
partitions (DR-52), fixed in main's flow. In T38 one M4.d marker at the
west edge of `u_part0`, which sign-off counted inside the partition's black
box, was not traced. The top's detailed
placement does not repeat from run to run
(`placement-repeat`, DR-48), which sign-off's record allows. The flow does
not hold the setup side of the partition outputs (the budget table does),
and times `test_mode`'s static paths against the partition input checks
(`runs/t29-budget-setup.rst`, section 4). The bench weaknesses listed in
`runs/README.rst`, section 2, stand.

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
project's own simulations on what CI builds (`make ci-sim`), and `signoff run
--early` on the placed partition and the synthesized top, the two function
steps and the flow steps in three lanes side by side. It ends with a line
`ci: N passed, N failed`. With `CI_CORES=6` it took 22 min 25 s from a
clean clone of commit 6f139fa beside a flow run, 20 min 35 s at b2c9dcb and
18 min 31 s at 8edf371, each beside sign-off runs, and 23 min 14 s on an idle machine at an earlier commit
(`runs/README.rst`, section 3).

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
| `make part-measure`, `make top-measure` | utilization, channels, outline, insertion delay, port-register skew, spare cells |
| `make check-floorplan`, `make top-check-floorplan` | each placed level against the floorplan, scan and spare plan; `check-floorplan-bad` and `top-check-floorplan-bad` show them failing on damaged copies |
| `make fill-overlap` | the top's metal fill against the partitions' fill and metal inside their outlines (`fill-overlap-bad` on a damaged copy) |
| `make pictures` | the routed pictures in `runs/` |
| `make ci` | the CI steps |
