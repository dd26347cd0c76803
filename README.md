# Pilotfish-RTC

Pilotfish-RTC is the range-tracking correlator of one receive channel of a
77 GHz long-range radar. It correlates the decimated sample stream against a
255-chip maximum-length code, sweeps 16 coarse lags at a time for range
cells above a threshold, and tracks range-rate hypotheses on 16 fine lanes,
each folded once a period by a shared period processor that interpolates,
derotates and accumulates over a dwell. It is hardened as one flat macro on
IHP SG13G2 at 140 MHz, with six single-port SRAMs, and the chip places four
copies.

![routed layout](doc/images/layout.png)

## Targets and results

Every figure below comes from run signoff_06 in [runs/](runs/), one
`make signoff` from an empty build on a clean checkout of commit
`aaaa9f3`, unless the row names another run. That run gave SIGNOFF PASS
with the die-area goal, and every own check passed.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Function, bit-exact against the model | every run passes, RTL and netlists | 9 of 9 on RTL, 18 of 18 gate-level | signoff_06 |
| Throughput goal | at most 1.0 | 1.000 (1,020 cycles, 16 lanes, dwell 64) | signoff_06 |
| Synthesized cells | about 31,000, at most 62,000 | 28,963 | signoff_06 |
| Die area goal (frozen outline) | at most 1,874,000 um2 | 1,873,811 um2 (1,674.72 x 1,118.88 um) | signoff_06 |
| Starting utilization, aspect | 56%, about 3:2 | 55.9%, 1.50 | place_04 |
| Setup, slow corner, OCV | met | func +0.742 ns, shift +13.502 ns | signoff_06 |
| Hold, every corner, both modes | met | func +0.239 slow, +0.146 typical, +0.072 fast; shift +0.044 fast | signoff_06 |
| Static IR drop | at most 3% per rail | VDD 0.074%, VSS 0.055% | signoff_06 |
| DRC, LVS | clean | 0 markers, 0 faults | signoff_06 |
| Clock gating | at least 90% of flops | 99.63% of 7,073 | signoff_06 |
| Full-load power (estimate) | measured, typical corner | 56.39 mW of standard cells, 3.27 mW of SRAMs | signoff_06 |
| Idle power (estimate) | at most 15% of full load | 2.5% (1.41 mW) | signoff_06 |
| Tracking power (estimate) | at most 40% of full load | 35.1% (19.77 mW) | signoff_06 |
| Latency, sample to accumulator | at most 4 cycles | 4 registers, fixed, on all 96 accumulators | signoff_06 |
| Idle lags and lanes | not clocked, adder inputs still | 0 edges and 0 operand changes, netlist and RTL | signoff_06 |
| Scan | eight chains | 8 chains of 884 and 885 flops, flushed | signoff_06 |
| Coverage | 90% of lines and branches | 99.0%, 98.2% | signoff_06 |
| Mutants | 85% of 30, 70% of 20 | 90% (27), 85% (17) | signoff_06 |
| `clk` insertion delay and skew (own budgets) | at most 1.643 ns and 0.164 ns, slow | 1.595 ns, 0.144 ns | signoff_06, cts_03 |

The power figures rest on the kit's typical-only SRAM power model and are
estimates. The sign-off command's own power figure of the same workload,
43.60 mW, averages the whole run with the SRAMs included, and run
signoff_06 sets the two side by side. Not checked: metal density (left to
the chip's fill) and the inside of the kit's SRAMs.

## Closed and open

Closed: specification and interface, reference model, RTL at full size
(frozen at commit `195c7f2`), testbench, constraints by mode, the flow to
GDS, the whole sign-off with the die-area goal, every own check, and the
hand-off views with their read-back (run handoff_03). The pending list is
empty.

The `clk` insertion delay was the last open item. It was 13 ps over its
budget until the clock pin moved opposite the middle of the core and every
level of the tree took the wider routing rule (runs cts_02 and cts_03).

## Release

Release 1.0 is commit `3bb9c99` (tag `v1.0`). Its release run, release_02,
passed `signoff run signoff/pilotfish.toml --release` with 30 checks on the
build of signoff_06, and the hand-off views of that build are listed in run
handoff_03.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test and the tests of the project's own checks,
verifies that the bench case files match the model, runs the sign-off
command on the bench, coverage and mutants, runs the idle clocking check on
the RTL with its mutants, and takes the design through placement, the
equivalence proof, the early sign-off run and the floorplan check.

`make signoff` rebuilds everything to GDS and runs the whole sign-off and
the own checks side by side (about 17 minutes from an empty build).
`make handoff` then writes the views for the chip into `build/handoff`
(GDS, LEF, Liberty at slow and fast, scan netlist and chain list, SPEF at
three corners, SDC of both modes), and `make handoff-readback` reads each
back as a chip would.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit under `$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`,
OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with clocking and memories
- [doc/interface.rst](doc/interface.rst): ports, register ring, registers, tables and reports
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins and grid
- [doc/verification.rst](doc/verification.rst): testbench and runs
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/](runs/): run records, with runs.csv and the recorded sign-off figures
