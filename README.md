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
both were taken through `make signoff` from a clean checkout with an empty
build folder at commit e55da8c (runs C8 and T16). Neither level is **signed off** in that run. The partition passed 28 of 29 checks and failed gate-level simulation of one new bench run (`test=abandon`, three abandoned APB writes read back wrong from a random start state), and the top's `levels` check fails on that verdict. The top passed every other check, DRC, LVS, slack, electrical and clocks included. Both levels had given SIGNOFF PASS before that bench run existed (partition run C6, top run T15, flow of f942fe2). The open items stand in `signoff/pending`. The
RTL is frozen at commit 0ebd4ce (specification, section 10); the two
changes since are listed there with their reasons. The figures below come
from runs C8 and T16, recorded in `runs/signoff.csv`, unless the row names
another run; later commits change documents and records only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | partition setup +0.209 ns; top +0.019 ns; flat across both levels -0.018 ns | C8, T16 |
| Hold, fast corner | 50 ps uncertainty | partition +0.084 ns; top +0.053 ns; flat +0.045 ns | C8, T16 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` |
| Receive latency, worse beam | at most 20 cycles | 17 (bench), 17 (top netlist count) | bench, `make latency-count` on T16 |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` on T16 |
| Partition cells | about 18,000 | 16,416 synthesized, 15,701 logic cells | C8 |
| Top cells | about 10,000 | 8,403 synthesized | T16 |
| Partition utilization | 52% | 52.0% of the core (288,092 um2 of cells, 230,082 um2 of SRAMs) | C8, `make part-measure` |
| Channels between instances | at most 40 um | 39.68 um between partitions; columns 39.84 um (west) and 39.68 um (east) | T16, `make top-measure` |
| Top outline | about 3:1 | 4,450 um x 1,434 um (3.10:1) | T16, `make top-measure` |
| Partition outline | 1,000,000 to 1,026,000 um2 (locked goal) | 1,000 um x 1,013.04 um, 1,013,040 um2 | C8 |
| Static IR drop, 1.5% per level | 3% per rail in all | partition VDD 0.053%, VSS 0.073%; top VDD 0.188%, VSS 0.092% | C8, T16 |
| Clock-pin slew | 150 ps (sign-off) | partition 73 ps, top 80 ps, worst corner | `make part-clock-slew`, `make top-clock-slew` |
| Mutants, coverage | sign-off's bars | 30 of 30 at both levels; lines 98.4% and 99.4% | C8, T16 |

Closed: both levels' sign-off misses of run T9 (the register file's write
path, slew and capacitance, clock slew, the partitions' `scan_in`
equivalence), the partition outline for 52%, the scan order, the
test-mode specification and the mutant survivors, and the run order of
`make signoff`. Each is in `doc/design_review.rst`, section 3, with the run
that covers it.

Open: the partition's gate-level simulation of run `test=abandon` from a random start state (cause not found); flat timing of both levels at -0.018 ns setup on the count path from `u_part3` into the coherence weighting, which the top's own sign-off reads at +0.019 ns; 12 gate shapes over the stricter antenna deck's ratio of 220 near the law SRAMs (worst 261), which `signoff` does not see; seven partition port-group checks over a budget in some position (`make budget-table`, run T16), of which the sample valid chain cannot hold a single budget pair in all four positions; `signoff run --release` and release 1.0, not yet run. The README's figures are from commit e55da8c; later commits change records and documents only.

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
| `make views`, `make budget-table` | the hand-off views of both levels, the partition's port budgets in all four positions |
| `make part-clock-slew`, `make top-clock-slew`, `make antenna-strict` | worst clock-pin slew at three corners, the stricter antenna check of the top GDS |
| `make part-scan-shift`, `make top-scan-shift` | scan shift through every chain |
| `make reset-xcheck`, `make latency-count` | four-state reset and latency simulations |
| `make flat-timing`, `make bus-plan` | flat timing across the levels and the bus plan |
| `make part-measure`, `make top-measure` | utilization, channels, outline, insertion delay, port-register skew |
| `make pictures` | the routed pictures in `runs/` |
| `make ci` | the CI steps |
