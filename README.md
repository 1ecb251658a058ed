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

![Top level, placed](runs/rxbf_top_placed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings and their tests in
`doc/design_review.rst`, and the floorplan, power grid, scan and budgets in
`doc/implementation.rst`.

## Status

The RTL, reference model and testbench are complete at full size, and both
levels are placed on their designed floorplans. The partition has been taken
once through clock tree, routing and GDS, and its first whole `signoff` run
(run C1) gave SIGNOFF FAIL on gate-level simulation, a hold miss of 18 ps,
unbuffered feedthrough ports and the missing record. The top is not routed.
The design is **not signed off**. The figures below come from commit
`0ebd4ce` and the runs named in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.14 ns | WNS -0.037 ns (partition), -0.045 ns (top), placed, ideal clock | P2, T5 |
| Pixels per cycle | 1.0 | 1.0 | bench `test=workload` |
| Receive latency, worse beam | at most 20 cycles | 17 | bench `test=workload` |
| Transmit latency | exactly 6 cycles | 6 | bench `test=workload` |
| Partition cells, as placed | about 18,000 | 18,982 (TAPS = 4) | P2 |
| Top cells, as placed | about 10,000 | 11,807 | T5 |
| Partition utilization | 52% | 49.3% before the clock tree | P2 |
| Channels between instances | at most 40 um | 39.6 to 40 um | T5 |
| Top outline | about 3:1 | 4,450 um x 1,400 um (3.2:1) | T5 |
| Static IR drop | 1.5% per level | partition passed in signoff, top not analysed | C1 |
| Hold, fast corner | 50 ps uncertainty | +0.011 ns (partition), +0.001 ns (top) at placement | P2, T5 |

Closed: specification and interface, reference model, full RTL, testbench
with the review cases, `signoff --only lock,design,bench` at both levels,
coverage at the top, mutants at both levels, `TAPS` = 4 from the measured cell counts, both
levels placed with scan chains, clock gates, 5% OCV and the specified
uncertainty.

Open: the partition's sign-off misses of run C1, the top's clock tree,
routing and GDS, the whole sign-off run of the top, flat timing, scan shift
and four-state simulations, and the mutant survivors listed in
`runs/README.rst`.

## Tools

The project needs the tools of the IHP SG13G2 chip machine, used where they
are installed: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages that the
project's own scripts use.

## Test command

    bash .ci/run

It calls `make ci`, which runs `signoff run --only lock,design,bench,mutants`
at both levels, the partition through global placement and timing repair with
its checks (`make ci-flow`), and `signoff run --early` on the placed partition
and the synthesized top. It ends with a line `ci: N passed, N failed`.

## Building

`build/` may be a link to a cache folder. Each stage is rebuilt when the
content of its inputs changes.

| Target | Result |
|---|---|
| `make part-repair` | partition synthesized, floorplanned, placed and repaired |
| `make part-views` | partition LEF and Liberty views, one corner per session |
| `make top-repair` | top synthesized, floorplanned, placed and repaired |
| `make part-report`, `make top-report` | cells, slack, worst paths, congestion |
| `make ci` | the CI steps |
