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
split that holds in both modes, and a top hold repair that holds every
partition port to its hold budget (design review, section 5). In the
working build (runs C13 and T23, record `runs/c13-t23-budgets.rst`) both
levels passed every sign-off check but `record`, whose figures were
release 1.0's, and the top's `levels`, since its run started before the
partition's had ended; the port budget table met every group
in all four positions with the flow's SPEF files, and missed two by
0.010 ns at `u_part0` with sign-off's, from a scan_out buffer that loaded a
sample bit. The release run that followed (runs C14 and T24, `make release`
in a clean clone of b236c3f) stopped in the top's ECO at -0.509 ns of setup,
and the top built again in that clone with the hold budget corrected
(run T25) stopped there too, at -0.475 ns (record `runs/c14-t25-release-attempt.rst`). The
partition of that run, C14, gave SIGNOFF PASS (30 passed, lock included) in a
sign-off run without the release bars. The open items stand in
`signoff/pending`.

The RTL is frozen at commit 0ebd4ce (specification, section 10); the five
changes since are listed there with their reasons, three of them after
release 1.0. The figures below are release 1.0's and come
from runs C11 and T20 (equal to those of runs C10 and T18), unless the row
names another run. The databases of C11
and T20 are built from commit 03d4701; the release commit after it changes
records and documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | partition setup +0.209 ns; top +0.053 ns; flat across both levels +0.014 ns | C11, T20 |
| Hold, fast corner | 50 ps uncertainty | partition +0.084 ns; top +0.059 ns; flat +0.014 ns | C11, T20 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` |
| Receive latency, worse beam | at most 20 cycles | 17 (bench), 17 (top netlist count) | bench, `make latency-count` on T20 |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` on T20 |
| Partition cells | about 18,000 | 16,416 synthesized, 15,701 logic cells | C11 |
| Top cells | about 10,000 | 8,403 synthesized | T20 |
| Partition utilization | 52% | 52.0% of the core (288,092 um2 of cells, 230,082 um2 of SRAMs) | C11, `make part-measure` |
| Channels between instances | at most 40 um | 39.68 um between partitions; columns 39.84 um (west) and 39.68 um (east) | T20, `make top-measure` |
| Top outline | about 3:1 | 4,450 um x 1,434 um (3.10:1) | T20, `make top-measure` |
| Partition outline | 1,000,000 to 1,026,000 um2 (locked goal) | 1,000 um x 1,013.04 um, 1,013,040 um2 | C11 |
| Static IR drop, 1.5% per level | 3% per rail in all | partition VDD 0.053%, VSS 0.072%; top VDD 0.188%, VSS 0.092% | C11, T20 |
| Clock-pin slew | 150 ps (sign-off) | partition 73 ps, top 83 ps, slow corner (worst) | C11, T20, `make part-clock-slew`, `make top-clock-slew` |
| Mutants, coverage | sign-off's bars | partition 30 of 30 caught, top 30 of 30 caught; lines 98.4% and 99.4%, branches 98.1% and 99.3% | C11, T20 |

Closed: both levels' sign-off misses of run T9, the partition outline for
52%, the scan order, the test-mode specification, the mutant survivors, the
run order of `make signoff` (design review, section 3), and the misses of
the closure runs: the gate-level `test=abandon` run from a random start,
flat setup across the levels, the law SRAM antennas and the ECO's
capacitance check (design review, section 4).

Open: release 1.1 has no release run yet, and the top of the current flow
misses setup by 0.543 ns after global routing on the path from
`sample_valid` into the law sequencer (run T25), which run T23 met with the
scan_out buffers at the ports (`release-1.1` in `signoff/pending`). The port
budgets of the changed partition meet every group in all four positions
with the flow's SPEF files and miss two by 0.010 ns with sign-off's (run
T23), whose cause the current flow removes but no release run has measured
(`part-budgets`). In release 1.0, two gate shapes inside the partition are
over the stricter antenna deck's ratio of 220 (worst 260.8, runs C9, T17
and T20), which `signoff` does not see; the diodes added after it are
measured in the working build (runs C12 and T22), not yet in a release run
(`antenna-strict`).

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
