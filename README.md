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

Both levels are routed to GDS. The partition is **signed off**: `signoff run`
gave SIGNOFF PASS on it (run C5). The top is **not signed off**: its
whole `signoff run` (run T9) gave SIGNOFF FAIL on setup, slew and capacitance, one clock pin's
slew and two equivalence items that the tool cannot exempt. Every miss is now
listed in `signoff/pending` with its figure, so the same run reads SIGNOFF
OPEN. The RTL is frozen at commit
0ebd4ce (specification, section 10); the one change since, to a simulation
assertion, names its failing test. The figures below come from run C5
(partition, commit 288a5a6) and run T9 (top, commit 16bdb46), both recorded
in `runs/signoff.csv`; later commits change documents and records only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | partition setup +0.121 ns (sign-off); top -1.00 ns (sign-off), flat -0.435 ns | C5, T9 |
| Hold, fast corner | 50 ps uncertainty | partition +0.048 ns; top +0.025 ns, flat +0.010 ns | C5, T9 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` |
| Receive latency, worse beam | at most 20 cycles | 17 (bench), 17 (top netlist count) | bench, `make latency-count` |
| Transmit latency | exactly 6 cycles | 6 (bench), 6 (top netlist count) | bench, `make latency-count` |
| Partition cells | about 18,000 | 16,416 synthesized, 15,701 logic cells | C5 |
| Top cells | about 10,000 | 7,509 synthesized | T9 |
| Partition utilization | 52% | 53.8% of the core (cells and SRAMs) | C5, `make part-measure` |
| Channels between instances | at most 40 um | 39.68 um between partitions; columns 39.84 um (west) and 39.68 um (east) | `make top-measure` |
| Top outline | about 3:1 | 4,450 um x 1,400 um (3.18:1) | `make top-measure` |
| Static IR drop | 1.5% per level | passed in sign-off at both levels | C5, T9 |
| Die area | partition at 52% | partition 980,000 um2; top 6,230,000 um2 | C5, T9 |

Closed: specification and interface, reference model, full RTL, testbench
with the review cases, bench, coverage and mutants at both levels, `TAPS` = 4
from the measured cell counts, scan chains, clock trees, routing and GDS of
both levels, partition sign-off, the scan shift, four-state reset and latency
simulations, flat timing, the bus plan and the measurements.

Open (each in `signoff/pending` or `runs/README.rst`): the top's setup miss of 1.00 ns on the register file's write path across the strip (flat timing -0.435 ns), its 31 slew and 19 capacitance misses on long strip nets and the unbuffered `scan_in[16]`, one clock pin's slew of 241 ps at the typical corner, and the equivalence of the partitions' `scan_in` pins, which scan stitching rewires and `[[inserted]]` cannot name (listed as a fault of the tool, with the top scan shift standing in). The mutant survivors 5, 27 and 95 of the partition stay open, as `runs/README.rst` says.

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
| `make part-final`, `make top-final` | each level through routing, fill and GDS |
| `make part-views` | partition LEF, GDS and Liberty views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the own checks |
| `make part-scan-shift`, `make top-scan-shift` | scan shift through every chain |
| `make reset-xcheck`, `make latency-count` | four-state reset and latency simulations |
| `make flat-timing`, `make bus-plan` | flat timing across the levels and the bus plan |
| `make part-measure`, `make top-measure` | utilization, channels, outline, insertion delay, port-register skew |
| `make pictures` | the routed pictures in `runs/` |
| `make ci` | the CI steps |
