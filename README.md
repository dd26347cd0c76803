# Pilotfish-RTC

Pilotfish-RTC is the range-tracking correlator of one receive channel of a
77 GHz long-range radar. It correlates the decimated sample stream against a
255-chip maximum-length code, sweeps 16 coarse lags at a time for range
cells above a threshold, and tracks range-rate hypotheses on 16 fine lanes,
each folded once a period by a shared period processor that interpolates,
derotates and accumulates over a dwell. It is hardened as one flat macro on
IHP SG13G2, with six single-port SRAMs, and the chip places four copies.

The block comes in two grades with the same function, outline and pins:

- Release 2.0, the 160 MHz grade (`clk` at 6.25 ns), built by this tree.
  It is a new implementation from RTL to GDS of release 1.2's function,
  cycle for cycle at every port.
- Release 1.2, the 140 MHz grade (`clk` at 7.142 ns), commit `0f30438`,
  rebuilt and signed off from that commit by `make release-1.2`.

![routed layout](doc/images/layout.png)

## Targets and results

Every figure of release 2.0 below comes from run signoff_12 in
[runs/](runs/), one `make signoff SIGNOFF_ARGS=--record` from an empty
build on a clean checkout of commit `301689f`, unless the row names another
run. That run gave SIGNOFF PASS of `signoff/pilotfish_160.toml` (29 checks),
and every own check passed. The release 1.2 figure (run signoff_09, at
7.142 ns) stands beside each that moved.

| Target | Specification | Release 2.0 | Release 1.2 | Run |
| --- | --- | --- | --- | --- |
| Core clock | 160 MHz grade | 6.25 ns, setup uncertainty 0.1875 ns | 7.142 ns | signoff_12 |
| Function, bit-exact against the model | every run passes, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level | | signoff_12 |
| Ports cycle for cycle as release 1.2 | no difference | 14 of 14 runs (12 bench runs, 2 long cases) | | signoff_12, CI |
| Throughput goal | at most 1.0 | 1.000 (1,020 cycles, 16 lanes, dwell 64) | | signoff_12 |
| Synthesized cells | about 31,000, at most 62,000 | 29,255 | 29,237 | signoff_12 |
| Die area goal, outline and pins | release 1.2's | 1,873,811 um2 (1,674.72 x 1,118.88 um); 122 pins, 255 shapes as release 1.2 | | signoff_12, handoff_06 |
| Utilization, cells and macros over the core | 56% at the start | 61.67% | 59.93% | signoff_12 |
| Setup, slow corner, OCV | met | func +0.450 ns, shift +12.184 ns | +0.340, +13.367 | signoff_12 |
| Hold, every corner, both modes | met | func +0.273 slow, +0.164 typical, +0.083 fast; shift +0.044 fast | +0.235, +0.148, +0.073; +0.043 | signoff_12 |
| Setup and hold on the flow's extraction, fill counted | 0 or better, every corner and mode | func slow +0.418 / +0.298, fast hold +0.098; shift fast hold +0.048 | +0.245 / +0.267 | signoff_12 |
| SRAM reads | memory clock leads capture by at least 0.35 ns | leads 0.55 to 0.76 ns, worst read path +0.790 ns | | signoff_12 |
| `clk` tree below the shared trunk, timed skew (own) | at most 1.375 ns and 0.1375 ns, slow | 1.224 ns, 0.111 ns (insertion 1.650 ns) | 1.189, 0.146 | signoff_12 |
| Static IR drop | at most 3% per rail | VDD 0.052%, VSS 0.051% | 0.074%, 0.052% | signoff_12 |
| DRC, LVS | clean | 0 markers, 0 faults, with the metal fill | | signoff_12 |
| Metal density over the outline | kit's bounds | Metal1 to Metal5 45.2, 40.8, 38.1, 43.6, 51.2%, TopMetal1 32.5% | 45.4, 41.2, 38.4, 43.5, 50.2% | signoff_12 |
| Spare cells | about 2.4%, with a map | 864 in 48 clusters (2.64% of the cells before them) | 863 | signoff_12, handoff_06 |
| Clock gating | at least 90% of flops | 99.62% of 7,183 (synthesized) | 99.63% of 7,105 | signoff_12 |
| Full-load power (estimate) | measured, typical corner, 160 MHz | 67.38 mW of standard cells, 3.73 mW of SRAMs | 56.83 mW | signoff_12 |
| Idle power (estimate) | at most 15% of full load | 2.9% (1.96 mW) | 2.5% | signoff_12 |
| Tracking power (estimate) | at most 40% of full load | 35.4% (23.86 mW) | 35.1% | signoff_12 |
| Latency, sample to accumulator | 4 registers | 4 registers, fixed, on all 96 accumulators | | signoff_12 |
| Idle lags and lanes | not clocked, adder inputs still | 0 edges and 0 operand changes, netlist and RTL | | signoff_12 |
| Scan | eight chains at 25 MHz | 8 chains of 898 and 897 flops, flushed | 889 and 888 | signoff_12 |
| Coverage | 90% of lines and branches | 99.1%, 98.2% | 99.1%, 98.1% | signoff_12 |
| Mutants | 85% of 30, 70% of 20 | 90% (27), 90% (18) | 90%, 85% | signoff_12 |
| Hand-off read-back | every row within 0.01 ns | worst 0.0040 ns (port timing), 0.0000 ns (SPEF) | 0.0030, 0.0000 | handoff_06 |
| Release 1.2 rebuilt from its commit | SIGNOFF PASS | SIGNOFF PASS, 30 checks, setup +0.340 ns | | rebuild12_01 |

The power figures rest on the kit's typical-only SRAM power model and are
estimates; the sign-off command's own figure of its workload run is
50.14 mW with the SRAMs (43.63 mW at 140 MHz). Sign-off's extraction leaves
the floating metal fill out, so timing with the fill is the project's own
check (`make fill-timing`), and sign-off runs the kit's DRC without its
density rules, so density is the project's own check (`make density`). Not
checked: the inside of the kit's SRAMs, and glitch power.

How the grade was reached is in the specification's chapter Release 2.0
(endpoint groups of the timing plan, run plan_01, and the RTL change for
each), in runs route_02 and cts_04, and in the design review's rows GR1 to
GR10. In short: the ring read response is loaded a cycle after its
acknowledge, the skid register of the report output takes every arriving
word, the report queue's room and tail reach the period processor
registered a cycle ahead, and the period processor's clock gate is split in
five; the flow repairs setup 0.15 ns past zero under a 0.6 ns slew limit,
builds the tree with leaf clusters of at most 60 um, and places every pin
where release 1.2 did.

## Closed and open

Closed: release 2.0 at 160 MHz, with SIGNOFF PASS of
`signoff/pilotfish_160.toml` and every own check, its views and read-back,
the release run, and the rebuild of release 1.2 from its commit.

Open: nothing is in `signoff/pending`. Weaknesses that stay listed: the
port comparison covers what the bench drives (scan held off, `LANES` 16 and
8); a core reset in the cycle after a ring acknowledge could give the ring
a response word a cycle older than release 1.2 would (design review, GR7),
a case that no run drives exactly; three surviving mutants are argued port-
invisible by reasoning, not proved (verification plan, Mutants that
survive); the clock report's skew is judged over timed pairs, and the span
over all registers is 0.132 ns.

## Release

Release 2.0 is commit `c6e7258`, which added the rows of run signoff_12 to
`runs/signoff.csv`. Its views were written and read back in run
handoff_06, and its release run, release_05, ran
`signoff run signoff/pilotfish_160.toml --release` on that commit with the
build of signoff_12. Release 1.2 is commit `0f30438` (runs signoff_09,
handoff_05, release_04), release 1.1 commit `52bd0ee` and release 1.0
commit `3bb9c99`; no tag is kept in the repository. `make release-1.2`
exports `0f30438` into `build/release_1.2` and runs that commit's
`make signoff`, which rebuilds release 1.0, the release 1.1 ECO and the
release 1.2 metal-only fix and signs off release 1.2 (run rebuild12_01);
`RELEASE_TARGETS='signoff signoff-1.1 signoff-1.0'` also signs off the two
earlier releases there. The ECO stages of release 1.1 (`eco/eco.mk`,
`flow/eco_*.tcl`) and the metal-only stages of release 1.2
(`eco/respin/respin.mk`, `flow/respin_*.tcl`) stay in the tree as the
block's method of change after tape-out; as committed they work on release
1.0's and 1.1's databases, in that commit.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test and the tests of the project's own checks,
verifies that the bench case files match the model, runs the sign-off
command's lock, design, bench, coverage and mutant checks of the 160 MHz
configuration, runs the idle clocking check on the RTL with its mutants and
the port comparison with release 1.2 with its mutant, and takes the design
at 6.25 ns through placement, the equivalence proof, the early sign-off run
and the floorplan check (6 min 34 s with an empty HOME on a clean clone of
`c6e7258`, run release_05).

`make signoff` synthesizes the RTL, lays it out to GDS with spares and
fill, and runs the whole sign-off and the own checks side by side (about
20 minutes from an empty build). `make handoff` then writes the views for
the chip into `build/handoff` (GDS, LEF, Liberty at slow and fast, scan
netlist, chain list and spare map, SPEF at three corners, SDC of both
modes), and `make handoff-readback` reads each back as a chip would.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit under `$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`,
OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with clocking, memories, the release 1.1 and 1.2 changes and the 160 MHz grade of release 2.0
- [doc/interface.rst](doc/interface.rst): ports, register ring, registers, tables and reports
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, grid, spare cells and metal fill
- [doc/verification.rst](doc/verification.rst): testbench and runs
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/](runs/): run records, with runs.csv and the recorded sign-off figures
