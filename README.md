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

Both levels are routed to GDS, with an ECO stage on the routed top, and
both are **signed off**: `make signoff` in a clean clone with an empty build
folder gave SIGNOFF PASS for the partition (run C10) and for the top (run
T18). The clone was fast-forwarded twice and `make signoff` started again
during that run, which kept every stage whose inputs had not changed; the
record of runs C9 to T18, section 4, gives the sequence. On T18's and C10's final netlists and databases the own checks passed:
scan shift through 4 and 17 chains, the four-state reset simulation, the
latency count and flat timing across both levels with sign-off's SPEFs
(setup and hold +0.014 ns). So did the bus plan, whose table for T18 equals the committed one of run T19, and the measurements of utilization, channels and outline. Release 1.0 is not yet made: `signoff run --release` has not been
run. The open items stand in `signoff/pending`; none of them is a row of
the sign-off command.

The RTL is frozen at commit 0ebd4ce (specification, section 10); the two
changes since are listed there with their reasons. The figures below come
from runs C10 and T18, recorded in `runs/signoff.csv`, unless the row names
another run. Runs C10 and T18 are `make signoff` in a clean clone with an
empty build folder, at commit 4b187c5 (record of runs C9 to T18, section 4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | partition setup +0.209 ns; top +0.053 ns; flat across both levels +0.014 ns | C10, T18 |
| Hold, fast corner | 50 ps uncertainty | partition +0.084 ns; top +0.059 ns; flat +0.014 ns | C10, T18 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` |
| Receive latency, worse beam | at most 20 cycles | 17 (bench), 17 (top netlist count) | bench, `make latency-count` on T18 |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` on T18 |
| Partition cells | about 18,000 | 16,416 synthesized, 15,701 logic cells | C10 |
| Top cells | about 10,000 | 8,403 synthesized | T18 |
| Partition utilization | 52% | 52.0% of the core (288,092 um2 of cells, 230,082 um2 of SRAMs) | C10, `make part-measure` |
| Channels between instances | at most 40 um | 39.68 um between partitions; columns 39.84 um (west) and 39.68 um (east) | T18, `make top-measure` |
| Top outline | about 3:1 | 4,450 um x 1,434 um (3.10:1) | T18, `make top-measure` |
| Partition outline | 1,000,000 to 1,026,000 um2 (locked goal) | 1,000 um x 1,013.04 um, 1,013,040 um2 | C10 |
| Static IR drop, 1.5% per level | 3% per rail in all | partition VDD 0.053%, VSS 0.072%; top VDD 0.188%, VSS 0.092% | C10, T18 |
| Clock-pin slew | 150 ps (sign-off) | partition 73 ps, top 83 ps, slow corner (worst) | C10, T18, `make part-clock-slew`, `make top-clock-slew` |
| Mutants, coverage | sign-off's bars | partition 30 of 30; top 29 of 30 in run T18, whose survivor a later test catches (commit f90951c, `signoff run --only bench,mutants`: no survivors); lines 98.4% and 99.4% | C10, T18 |

Closed: both levels' sign-off misses of run T9, the partition outline for
52%, the scan order, the test-mode specification, the mutant survivors, the
run order of `make signoff` (design review, section 3), and the misses of
the closure runs: the gate-level `test=abandon` run from a random start,
flat setup across the levels, the law SRAM antennas and the ECO's
capacitance check (design review, section 4).

Open: two gate shapes inside the partition over the stricter antenna
deck's ratio of 220 (worst 260.8 at the address pins of two partition SRAMs,
runs C9 and T17), which `signoff` does not see and whose fix changes the
partition; seven partition port-group checks over a budget in some position
(`doc/port_budgets.rst`, run T19), of which the sample valid chain cannot
hold a single budget pair in all four positions; `signoff run --release`
and release 1.0. The coherence weights of sign counts 1, 2, 14 and 15 are
reached only by random samples, a weakness of the bench that the mutant draw
has not hit. The README's figures are from commit 4b187c5; later commits
add a bench test, records and documents.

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
--early` on the placed partition and the synthesized top. It ends with a line
`ci: N passed, N failed`.

## Building

`build/` may be a link to a cache folder. Each stage is rebuilt when the
content of its inputs changes.

| Target | Result |
|---|---|
| `make part-final`, `make top-final` | each level through routing, fill and GDS; the top through its ECO stage (`make top-eco`) |
| `make part-views` | partition LEF, GDS and Liberty views, one corner a session |
| `make signoff` | both levels to GDS, the clock-slew reports, `signoff run` at the partition and then at the top, then the own checks |
| `make views`, `make budget-table` | the hand-off views of both levels in `build/views`, the partition's port budgets in all four positions (`doc/port_budgets.rst`) |
| `make part-clock-slew`, `make top-clock-slew`, `make antenna-strict` | worst clock-pin slew at three corners, the stricter antenna check of the top GDS |
| `make part-scan-shift`, `make top-scan-shift` | scan shift through every chain |
| `make reset-xcheck`, `make latency-count` | four-state reset and latency simulations |
| `make flat-timing`, `make bus-plan` | flat timing across the levels and the bus plan |
| `make part-measure`, `make top-measure` | utilization, channels, outline, insertion delay, port-register skew |
| `make pictures` | the routed pictures in `runs/` |
| `make ci` | the CI steps |
