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

Release 1.2 makes the acknowledge of IRQ_STATUS.REPORT idempotent, as the
block's first metal-only change: one spare nand2 of release 1.1 is wired in,
the touched nets are routed again, and the metal fill is made anew on Metal1
to Metal5. Every figure below comes from run signoff_09 in [runs/](runs/),
one `make signoff` from an empty build on a clean checkout of commit
`4c3f211`, unless the row names another run. That run gave SIGNOFF PASS of
the respin configuration (`signoff/pilotfish_respin.toml`, 30 checks, with
the frozen comparison of base layers, both proofs and the fix's own goals),
and every own check passed. The release 1.1 figure stands beside each that
moved (run signoff_07).

| Target | Specification | Release 1.2 | Release 1.1 | Run |
| --- | --- | --- | --- | --- |
| Function, bit-exact against the model | every run passes, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level | | signoff_09 |
| New cases fail on release 1.1 | each coalescing run | 3 of 3 fail at exactly the new checks, pass on 1.2 | | respin_01, CI |
| Throughput goal | at most 1.0 | 1.000 (1,020 cycles, 16 lanes, dwell 64) | | signoff_09 |
| Synthesized cells | about 31,000, at most 62,000 | 29,237 | 29,229 | signoff_09 |
| Fix: cells added, removed, moved, resized | 0 each | 0, 0, 0, 0; one spare used (`spare_c35_nand2_1`) | 2,344, 748, 0, 0 | signoff_09 |
| Fix: nets rerouted | at most 50 (estimate) | 16 | 4,123 | signoff_09 |
| Masks changed (XOR with release 1.1) | Metal1 to Metal5, Via1 to Via4 only | Metal1 (fill only), Metal2 to Metal5, Via1 to Via4; base layers, TopVia1 and TopMetal1 unchanged | | signoff_09 |
| Spare cells | about 1 to 3% | 863 left (2.44% placed), 48 clusters | 864 | handoff_05 |
| Die area goal (frozen outline) | at most 1,874,000 um2 | 1,873,811 um2 (1,674.72 x 1,118.88 um) | | signoff_09 |
| Utilization, cells and macros over the core | 56% at the start | 59.93% | | signoff_09 |
| Setup, slow corner, OCV | met | func +0.340 ns, shift +13.367 ns | +0.353, +13.362 | signoff_09 |
| Hold, every corner, both modes | met | func +0.235 slow, +0.148 typical, +0.073 fast; shift +0.043 fast | | signoff_09 |
| Setup and hold on the flow's extraction, fill counted | met | func slow +0.245 / +0.267, fast hold +0.083; shift fast hold +0.061; changed path +2.359 ns | func slow +0.281 | signoff_09 |
| Static IR drop | at most 3% per rail | VDD 0.074%, VSS 0.052% | | signoff_09 |
| DRC, LVS | clean | 0 markers, 0 faults, with the metal fill | | signoff_09 |
| Metal density over the outline | kit's bounds | Metal1 to Metal5 45.4, 41.2, 38.4, 43.5, 50.2%; every 800 um window 35 to 51% | 43.6, 28.6, 30.6, 32.9, 37.3% | signoff_09 |
| Clock gating | at least 90% of flops | 99.63% of 7,105 (synthesized) | | signoff_09 |
| Full-load power (estimate) | measured, typical corner | 56.83 mW of standard cells, 3.27 mW of SRAMs | 56.64 mW | signoff_09 |
| Idle power (estimate) | at most 15% of full load | 2.5% (1.43 mW) | | signoff_09 |
| Tracking power (estimate) | at most 40% of full load | 35.1% (19.94 mW) | | signoff_09 |
| Latency, sample to accumulator | at most 4 cycles | 4 registers, fixed, on all 96 accumulators | | signoff_09 |
| Idle lags and lanes | not clocked, adder inputs still | 0 edges and 0 operand changes, netlist and RTL | | signoff_09 |
| Scan | eight chains | 8 chains of 889 and 888 flops, flushed | | signoff_09 |
| Coverage | 90% of lines and branches | 99.1%, 98.1% | | signoff_09 |
| Mutants | 85% of 30, 70% of 20 | 90% (27), 85% (17) | | signoff_09 |
| `clk` insertion delay and skew (own budgets) | at most 1.643 ns and 0.164 ns, slow | 1.622 ns, 0.146 ns | 1.610, 0.147 | signoff_09 |
| Hand-off read-back | every row within 0.01 ns | worst 0.0030 ns (port timing), 0.0000 ns (SPEF) | 0.0131 ns, one row over | handoff_05 |

The power figures rest on the kit's typical-only SRAM power model and are
estimates. The sign-off command's own power figure of the same workload is
43.63 mW, as in release 1.1; it averages the whole run with the SRAMs
included, and its extraction leaves the floating metal fill out, while the
flow's own extraction, which the own power and timing checks read, counts
it. Sign-off runs the kit's DRC without its density rules, which judge a
whole chip (TopMetal2 at 25% among them), so density is measured by the
project's own script (`make density`). Not checked: the inside of the kit's
SRAMs, and glitch power.

The masks, from `make respin-xor` (a per-layer XOR of the release 1.1 and
release 1.2 GDS of signoff_09's build): Metal1 changed in its fill only
(datatype 22), and Metal2 to Metal5 and Via1 to Via4 in their drawing and
fill. Activ, GatPoly, Cont, the wells and implants, Metal1's drawing and
pins, TopVia1, TopMetal1 and every other layer are unchanged.

## Closed and open

Closed: the release 1.2 change (interface, model, RTL patch, testbench
cases that fail on release 1.1, design review), the metal-only stages on
spare cells, the fill at the kit's minimums, which brings Metal2 to Metal4
over the kit's global 35%, the hand-off read-back, whose scratch top had
left half of the pins open, and the whole sign-off of the respin's layout
with every own check. The release 1.1 configuration still passes on the
release 1.1 database (run signoff_10) and the release 1.0 configuration on
the release 1.0 database (run signoff_11), from the same empty build.

Open: nothing is in `signoff/pending`. Weaknesses that stay listed: the
bench cannot place a write exactly on a period start or a sync error at the
ports (Pilotfish-RTC verification, Release 1.2 bench), and sign-off's draw
of mutants did not fall on the new term (the release 1.1 RTL stands in as
that mutant, and the bench catches it). The six survivors of the draw lie in
logic that the patches leave unchanged, where the release 1.0 arguments
hold.

## Release

Release 1.2 is commit `0f30438`, which added the rows of run signoff_09 to
`runs/signoff.csv`. Its views were written and read
back in run handoff_05, and its release run, release_04, ran
`signoff run signoff/pilotfish_respin.toml --release` on the build of
signoff_09. Release 1.1 is commit `52bd0ee` (runs signoff_07, handoff_04
and release_03) and release 1.0 commit `3bb9c99` (runs signoff_06,
handoff_03 and release_02); no tag is kept in the repository. Any later
commit still builds both unchanged, since their sources, patches and layout
scripts are kept as they were: `make signoff-1.0` signs off the release 1.0
database with `signoff/pilotfish.toml`, and `make signoff-1.1` the release
1.1 database with `signoff/pilotfish_eco.toml`. `make handoff
HANDOFF_FROM=build/eco` writes the views of release 1.1, and
`HANDOFF_FROM=build/flow` those of release 1.0.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test and the tests of the project's own checks,
verifies that the bench case files match the model, runs the sign-off
command on the bench, coverage and mutants of release 1.0, of the patched
release 1.1 and of the patched release 1.2, runs both patched models'
tests, runs the release 1.2 bench against the release 1.1 RTL, runs the
idle clocking check on the RTL with its mutants, and takes the design
through placement, the equivalence proof, the early sign-off run and the
floorplan check (581 s with an empty HOME on a clean clone of `af28d07`).

`make signoff` rebuilds release 1.0 to GDS, applies the patches of
`eco/patches` to a copy of the sources and runs the release 1.1 ECO on the
routed database, applies the patches of `eco/respin` to a copy of that,
plans the metal-only fix (`eco/respin/fix.txt`), runs its stages on the
routed and filled release 1.1 database, and runs the whole sign-off of the
respin's layout and the own checks side by side (about 25 minutes from an
empty build). `make handoff` then writes the views for the chip into
`build/handoff` (GDS, LEF, Liberty at slow and fast, scan netlist, chain
list and spare map, SPEF at three corners, SDC of both modes), and
`make handoff-readback` reads each back as a chip would.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit under `$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`,
OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with clocking, memories and the release 1.1 and 1.2 changes
- [doc/interface.rst](doc/interface.rst): ports, register ring, registers, tables and reports
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, grid, spare cells and metal fill
- [doc/verification.rst](doc/verification.rst): testbench and runs
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/](runs/): run records, with runs.csv and the recorded sign-off figures
