# Pilotfish-RTC

Pilotfish-RTC is the range-tracking correlator of one receive channel of a
77 GHz long-range radar. It correlates the decimated sample stream against a
255-chip maximum-length code, sweeps 16 coarse lags at a time for range
cells above a threshold, and tracks range-rate hypotheses on `LANES` fine
lanes, each folded once a period by a shared period processor that
interpolates, derotates and accumulates over a dwell. It is hardened as one
flat macro on IHP SG13G2 at 140 MHz, with six single-port SRAMs, and the
chip places four copies.

![placed layout](doc/images/layout.png)

The design is **not signed off**. The layout has reached global placement
and scan stitching; the clock tree, routing, GDS and a whole sign-off run
are open.

## Targets and results

Figures come from commit `08bd53e` at `LANES` = 12, except where a row
says otherwise. The run records are in [runs/](runs/).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Function, bit-exact against the reference model | all bench runs pass | 9 of 9 runs pass | sign-off bench |
| Throughput goal, hypothesis_cycles x lanes / (255 x dwell) | at most 1.0 | 1.000 (1,360 cycles, 12 lanes, dwell 64) | sign-off bench, workload |
| Synthesized cells | about 31,000 planned, at most 62,000 | 26,247 | place_03 |
| Setup at slow corner, placed, ideal clocks, OCV | WNS no worse than -0.36 ns at placement | +0.890 ns, TNS 0 | place_03 |
| Timing after routing, slow and fast, both modes | met | not run | |
| Starting utilization | 56% | 56.5% on 1,600.32 x 1,065.96 um | place_03 |
| Clock gating | at least 90% of flops | 99.6% at synthesis | RTL synthesis |
| Mutants | 85% of 30, 70% of 20 in control | 80%, 65% | sign-off mutants |
| Coverage | 90% of lines and branches | not run | |
| Idle power | at most 15% of full load | not run | |
| Tracking power | at most 40% of full load | not run | |
| Latency, sample to accumulator | at most 4 cycles | 4 cycles by construction, not yet measured | |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Closed and open

Closed: the specification and interface, the reference model, the RTL of
every unit at full size, the testbench, constraints for both modes, and the
flow through placement with scan stitching, its check step, the floorplan
check and the equivalence proof of the stitched netlist.

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test and the tests of the project's own checks,
verifies that the bench case files match the model, runs the sign-off
command on the bench and mutants, and takes the design through placement,
the equivalence proof, the early sign-off run and the floorplan check.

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
