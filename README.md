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
strip, and an ECO whose second round repairs what the first left (design
review, section 5).

The second release run of 1.1 (`make release` in a clean clone of commit
051e117, runs C15 and T27, record `runs/c15-t27-release.rst`) built both
levels to GDS, but the sign-off command refused both of its release
sign-off runs at their start, because that invocation also asked it to
record the figures, which it does only in a run of its own; `scripts/signoff.sh` now refuses
that combination before anything runs. `SIGNOFF_RECORD=1 make signoff` on
the same databases in the same clone then gave, without the release bars,
SIGNOFF PASS for the partition (29 passed, `lock` among them) and SIGNOFF
FAIL for the top (29 passed; `drc` failed on three pSD.b markers, DR-46),
wrote `runs/signoff.csv` and ran the own checks, which all passed (scan
shift through 4 and 17 chains, four-state reset, latency counts, flat
timing in both modes at both corners, bus plan, measurements). Its final
databases equal those of runs C14 and T26 byte for byte. The port budget
table from that run's SPEFs (`doc/port_budgets.rst`) meets every group in
all four positions, in setup and in hold, except scan in, mode func, at
`u_part1` to `u_part3` (5.116 to 5.140 ns outside against 5.075 ns,
design review DR-45): the partition and the top each put a hold delay cell
on the scan_in path. The stricter antenna deck found no failing shape on
either GDS of that run (the top has two at a ratio of 201.8 that may stand,
the partition none). DR-46 is fixed in main (run T28), and DR-45 too
(commit 32e5e27: the top's timing repair holds the setup side of each
partition input that it drives to its budget). Run T29, the top of
32e5e27 on the same partition (`runs/t29-budget-setup.rst`), put no delay
cell on any scan_in path; its port budget table meets every group in all
four positions (scan in 4.396 to 4.502 ns outside against 5.075 ns), and
its sign-off run passed every check but `levels`, which read a partition
report made before the top's RTL changed, and wrote the top's rows of
`runs/signoff.csv` (setup +0.064 ns, hold +0.052 ns). Release 1.1 needs a
release run (`make release` without `SIGNOFF_RECORD`) of the commit that
carries that record; it is not tagged.

The RTL is frozen at commit 0ebd4ce (specification, section 10); the six
changes since are listed there with their reasons, four of them after
release 1.0. The figures below come from runs C15 and T27 (commit 051e117,
sign-off without the release bars, record of runs C15 and T27), unless the
row names another run; release 1.0's are in its record
(`runs/release-1.0.rst`). Main after commit 6a77d5c builds a top of its
own (run T28: setup +0.195 ns, hold +0.024 ns, sign-off's DRC passed;
other sign-off checks not run on it) on the same partition.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | partition setup +0.143 ns; top +0.083 ns; flat across both levels +0.083 ns (crossing paths +0.307 ns) | C15, T27 |
| Hold, fast corner | 50 ps uncertainty | partition +0.089 ns; top +0.060 ns; flat +0.035 ns (crossing paths +0.332 ns) | C15, T27 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` (sign-off's bench, T27) |
| Receive latency, worse beam | at most 20 cycles | 18 (bench), 18 (top netlist count) | bench, `make latency-count` on T27 |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` on T27 |
| Partition cells | about 18,000 | 16,409 synthesized, 15,692 logic cells | C15 |
| Top cells | about 10,000 | 8,305 synthesized, 7,868 logic cells | T27 |
| Partition utilization | 52% | 52.1% of the core (288,678 um2 of cells, 230,082 um2 of SRAMs) | C15 (sign-off's figure) |
| Channels between instances | at most 40 um | 39.68 um between partitions; columns 39.84 um (west) and 39.68 um (east) | T27, `make top-measure` |
| Top outline | about 3:1 | 4,450 um x 1,434 um (3.10:1) | T27 |
| Partition outline | 1,000,000 to 1,026,000 um2 (locked goal) | 1,000 um x 1,013.04 um, 1,013,040 um2 | C15 |
| Static IR drop, 1.5% per level | 3% per rail in all | partition VDD 0.048%, VSS 0.089%; top VDD 0.120%, VSS 0.085% | C15, T27 |
| Clock-pin slew | 150 ps (sign-off) | partition 87 ps, top 116 ps, slow corner (worst) | C15, T27, `make part-clock-slew`, `make top-clock-slew` |
| Mutants, coverage | sign-off's bars | partition 30 of 30 caught, top 30 of 30 caught; lines 98.4% and 99.5%, branches 98.1% and 99.3% | C15, T27 |
| Top DRC | no violation | 3 violations of pSD.b along the west column's rows (design review DR-46); 0 with the fix of 6a77d5c | T27; T28 (sign-off DRC alone) |

Closed: both levels' sign-off misses of run T9, the partition outline for
52%, the scan order, the test-mode specification, the mutant survivors, the
run order of `make signoff` (design review, section 3), the misses of the
closure runs: the gate-level `test=abandon` run from a random start, flat
setup across the levels, the law SRAM antennas and the ECO's capacitance
check (design review, section 4); and after release 1.0 the valid, partial
sum, reset, scan and hold budget items DR-32 to DR-34 and DR-36 to DR-44
(design review, section 5), among them the path from `sample_valid` into
the law sequencer (DR-43) and the stricter antenna deck, which found no
failing shape on either GDS of runs C15 and T27.

Open (`signoff/pending`): release 1.1 has no release run with the release
bars (`release-1.1`); the port budgets are met in every position by run T29
(fix of DR-45) but not yet by a release run's table (`part-budgets`). The
top's DRC of run T27 failed pSD.b at three places beside the west column
(DR-46); the fix in the row set-up (6a77d5c) passed sign-off's DRC on runs
T28 and T29, but no release run has measured it yet. The flow does not
hold the setup side of the partition outputs (the budget table does), and
times `test_mode`'s static paths against the new input checks (run T29,
section 4). The bench weaknesses listed in `runs/README.rst`, section 2,
stand.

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
- Open: the release run itself, and its measure of the fixes of DR-45
  and DR-46, as listed above.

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
