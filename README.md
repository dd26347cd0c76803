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

Release 1.1 adds IRQ_COALESCE and report interrupt coalescing, made as an
ECO on the routed layout of release 1.0 with spare cells and metal fill.
Every figure below comes from run signoff_07 in [runs/](runs/), one
`make signoff` from an empty build on a clean checkout of commit
`c7bce6a`, unless the row names another run. That run gave SIGNOFF PASS of
the ECO configuration (`signoff/pilotfish_eco.toml`, 30 checks, with the
frozen comparison, both proofs and the ECO's own goals), and every own check
passed but metal density, which stands open. The release 1.0 figure stands
beside each that moved (run signoff_06).

| Target | Specification | Release 1.1 | Release 1.0 | Run |
| --- | --- | --- | --- | --- |
| Function, bit-exact against the model | every run passes, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level | 9, 18 | signoff_07 |
| Throughput goal | at most 1.0 | 1.000 (1,020 cycles, 16 lanes, dwell 64) | | signoff_07 |
| Synthesized cells | about 31,000, at most 62,000 | 29,229 | 28,963 | signoff_07 |
| ECO: cells moved, added, removed | 0; at most 2,600 added | 0, 2,344, 748 | | signoff_07 |
| ECO: nets rerouted | at most 4,500 | 4,123 | | signoff_07 |
| Spare cells | about 1 to 3% | 864 (2.44%), 48 clusters at 208 x 185 um, worst register 195.4 um away | none | signoff_07 |
| Die area goal (frozen outline) | at most 1,874,000 um2 | 1,873,811 um2 (1,674.72 x 1,118.88 um) | | signoff_07 |
| Utilization, cells and macros over the core | 56% at the start | 59.93% | 58.76% | signoff_07 |
| Setup, slow corner, OCV | met | func +0.353 ns, shift +13.362 ns | +0.742, +13.502 | signoff_07 |
| Hold, every corner, both modes | met | func +0.235 slow, +0.148 typical, +0.073 fast; shift +0.043 fast | +0.239, +0.146, +0.072; +0.044 | signoff_07 |
| Static IR drop | at most 3% per rail | VDD 0.074%, VSS 0.052% | 0.074%, 0.055% | signoff_07 |
| DRC, LVS | clean | 0 markers, 0 faults, with the metal fill | | signoff_07 |
| Metal density over the outline | kit's bounds | every 800 um window 25 to 44%; Metal2 28.6%, Metal3 30.6%, Metal4 32.9% under the global 35% | not filled | signoff_07 |
| Clock gating | at least 90% of flops | 99.63% of 7,105 (synthesized) | 99.63% of 7,073 | signoff_07 |
| Full-load power (estimate) | measured, typical corner | 56.64 mW of standard cells, 3.27 mW of SRAMs | 56.39 mW | signoff_07 |
| Idle power (estimate) | at most 15% of full load | 2.5% (1.42 mW) | 2.5% | signoff_07 |
| Tracking power (estimate) | at most 40% of full load | 35.1% (19.87 mW) | 35.1% | signoff_07 |
| Latency, sample to accumulator | at most 4 cycles | 4 registers, fixed, on all 96 accumulators | | signoff_07 |
| Idle lags and lanes | not clocked, adder inputs still | 0 edges and 0 operand changes, netlist and RTL | | signoff_07 |
| Scan | eight chains | 8 chains of 889 and 888 flops, flushed | 885, 884 | signoff_07 |
| Coverage | 90% of lines and branches | 99.1%, 98.1% | 99.0%, 98.2% | signoff_07 |
| Mutants | 85% of 30, 70% of 20 | 90% (27), 85% (17) | | signoff_07 |
| `clk` insertion delay and skew (own budgets) | at most 1.643 ns and 0.164 ns, slow | 1.610 ns, 0.147 ns | 1.595, 0.144 | signoff_07 |

The power figures rest on the kit's typical-only SRAM power model and are
estimates. The sign-off command's own power figure of the same workload is
43.63 mW (43.60 mW in release 1.0); it averages the whole run with the
SRAMs included. Sign-off's extraction leaves the floating metal fill out:
a run without fill gave the same setup and hold figures to the picosecond
(run signoff_07), while the flow's own extraction reads 76 ps less setup
with fill. Sign-off runs the kit's DRC without its density rules, which
judge a whole chip (TopMetal2 at 25% among them), so density is measured by
the project's own script (`make density`). Not checked: the inside of the
kit's SRAMs, and glitch power.

## Closed and open

Closed: the release 1.1 change (interface, model, RTL, testbench and
design review), the ECO stages with spare cells and metal fill, the whole
sign-off of the ECO layout, and every own check but two. The release 1.0
configuration still passes on the release 1.0 database (run signoff_08).

Open, in `signoff/pending`:

- density: Metal2 to Metal4 lie at 28.6%, 30.6% and 32.9% of the outline,
  under the kit's global minimum of 35%, though every window meets its
  bounds; the routing leaves no more room at the kit's fill spaces.
- hand-off read-back: the slow timing model reads the worst `clk` output
  13 ps better than the routed block (run handoff_04), over the 0.01 ns
  tolerance; its cause was not found.

## Release

Release 1.1 is commit `52bd0ee`. Its views were written and read back in
run handoff_04, and its release run, release_03, ran
`signoff run signoff/pilotfish_eco.toml --release` on the build of
signoff_07. Release 1.0 is commit `3bb9c99` (runs signoff_06, handoff_03
and release_02); no tag is kept in the repository. `make route` on any
later commit still builds the release 1.0 database unchanged, since its
RTL and layout scripts are those of 1.0, and `make signoff-1.0` signs it
off with `signoff/pilotfish.toml`; `make handoff HANDOFF_FROM=build/flow`
writes its views.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test and the tests of the project's own checks,
verifies that the bench case files match the model, runs the sign-off
command on the bench, coverage and mutants of release 1.0 and of the
patched release 1.1, runs the patched model's tests, runs the idle clocking check on
the RTL with its mutants, and takes the design through placement, the
equivalence proof, the early sign-off run and the floorplan check.

`make signoff` rebuilds release 1.0 to GDS, applies the patches of
`eco/patches` to a copy of the sources, runs the ECO stages on the routed
database, and runs the whole sign-off of the ECO layout and the own checks
side by side (about 20 minutes from an empty build).
`make handoff` then writes the views for the chip into `build/handoff`
(GDS, LEF, Liberty at slow and fast, scan netlist and chain list, SPEF at
three corners, SDC of both modes), and `make handoff-readback` reads each
back as a chip would.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit under `$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`,
OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with clocking, memories and the release 1.1 change
- [doc/interface.rst](doc/interface.rst): ports, register ring, registers, tables and reports
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, grid, spare cells and metal fill
- [doc/verification.rst](doc/verification.rst): testbench and runs
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/](runs/): run records, with runs.csv and the recorded sign-off figures
