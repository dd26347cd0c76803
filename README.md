# Pilotfish-RTC

Pilotfish-RTC is the range-tracking correlator of one receive channel of a
77 GHz long-range radar. It correlates the decimated sample stream against a
255-chip maximum-length code, sweeps 16 coarse lags at a time for range
cells above a threshold, and tracks range-rate hypotheses on `LANES` fine
lanes, each folded once a period by a shared period processor that
interpolates, derotates and accumulates over a dwell. It is hardened as one
flat macro on IHP SG13G2 at 140 MHz, with six single-port SRAMs, and the
chip places four copies.

![routed layout](doc/images/layout.png)

The routed macro passes the whole sign-off run (SIGNOFF PASS, run
signoff_03 in runs/, on the layout of commit `01610bc`). One target of the
project's own checks is open: the `clk` insertion delay is 14 ps over its
derived budget, and it stands in [signoff/pending](signoff/pending).

## Targets and results

`LANES` = 16. Figures come from the whole sign-off runs signoff_02 and
signoff_03 and from the own checks on the routed netlist (commits `01610bc`
and `4e88007`).

| Target | Specification | Measured |
| --- | --- | --- |
| Function, bit-exact against the model | all runs pass, RTL and netlists | 9 of 9 on RTL, 18 of 18 gate-level |
| Throughput goal | at most 1.0 | 1.000 (1,020 cycles, 16 lanes, dwell 64) |
| Synthesized cells | about 31,000, at most 62,000 | 28,963 |
| Setup, slow corner, OCV | met | +0.652 ns |
| Hold, slow and fast, both modes | met | +0.204, +0.070, shift +0.034 ns |
| Outline, starting utilization | 56%, about 3:2 | 55.9%; die 1,674.72 x 1,118.88 um (1,873,811 um2) |
| Static IR drop | at most 3% per rail | VDD 0.051%, VSS 0.040% |
| DRC, LVS | clean | 0 markers, 0 faults |
| Clock gating | at least 90% of flops | 99.63% |
| Idle power (estimate, typical SRAM model) | at most 15% of full load | 3.0% (1.715 of 57.52 mW) |
| Tracking power (estimate) | at most 40% of full load | 35.0% (20.13 mW) |
| Latency, sample to accumulator | at most 4 cycles | 4 registers, fixed |
| Idle lags and lanes | not clocked, adder inputs still | 0 clock edges, 0 operand changes |
| Scan | eight balanced chains | 8 chains of 884 and 885, flushed |
| Coverage | 90% lines and branches | 99.0%, 98.2% |
| Mutants | 85% of 30, 70% of 20 | 93%, 85% |
| clk insertion delay (own budget) | at most 1.643 ns | 1.657 ns, open |

Not checked: metal density (left to the chip's fill) and the inside of the
kit's SRAMs. Flat timing across a hierarchy does not apply, since the
block is flat.

## Closed and open

Closed: specification and interface, reference model, RTL at full size,
testbench, constraints by mode, the flow to GDS with hand-off views, and
the whole sign-off. The RTL is frozen at commit `195c7f2`. Open items stand
in [signoff/pending](signoff/pending).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test and the tests of the project's own checks,
verifies that the bench case files match the model, runs the sign-off
command on the bench, coverage and mutants, and takes the design through
placement, the equivalence proof, the early sign-off run and the floorplan
check. `make signoff` rebuilds everything to GDS and runs the whole
sign-off and the own checks; `make handoff` writes the views for the chip.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit under `$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with clocking and memories
- [doc/interface.rst](doc/interface.rst): ports, register ring, registers, tables and reports
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins and grid
- [doc/verification.rst](doc/verification.rst): testbench and runs
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [doc/integration.rst](doc/integration.rst): integration notes
