# Pilotfish-RTC

Pilotfish-RTC is the range-tracking correlator of one receive channel of a
77 GHz long-range radar. It correlates the decimated sample stream against a
255-chip maximum-length code, sweeps 16 coarse lags at a time for range
cells above a threshold, and tracks range-rate hypotheses on 16 fine lanes,
each folded once a period by a shared period processor that interpolates,
derotates and accumulates over a dwell. It is hardened as one flat macro on
IHP SG13G2, with six single-port SRAMs, and the chip places four copies.

This tree builds release 5.0, the 180 MHz grade `pilotfish_180` (`clk` at
5.555 ns), which is in progress: its timing plan, RTL changes, the mends of
four faults that the locked programs do not reach, a clock tree of
inverters whose trunk the flow sets, and a whole sign-off run with SIGNOFF
PASS and every own check passing are in, and the release follows
(Release 5.0 below). The
released grades are rebuilt from their release commits:

- Release 4.0, commit `8c1dec5`: the 160 MHz grade `pilotfish_160`, the
  12-lane derivative `pilotfish_l12` and the 512-word report buffer
  derivative `pilotfish_rb512` (the 16-lane grade with the report buffer on
  the kit's 512x64 memory), rebuilt and signed off from that commit by
  `make release-4.0` (run rebuild40_01: three SIGNOFF PASS verdicts, the
  netlists and final DEFs of run signoff_17). Their limits files and
  `tests/cases/l12` stay in this tree, and CI checks the 12-lane cases
  against the model.
- Release 3.1, the 12-lane derivative `pilotfish_l12` on the 3:2 outline
  at 56% (1,608.48 x 1,073.52 um): release 3.0's netlist on an outline
  41.76 um narrower, release commit `c974022`, part of release 4.0.
- Release 3.0, the 12-lane derivative as first released: release 2.1's RTL
  at `LANES` = 12 and 160 MHz on an outline of 1,650.24 x 1,073.52 um,
  release commit `5f7e3f6`, rebuilt and signed off from that commit by
  `make release-3.0`.
- Release 2.1, the 160 MHz grade at lower power (`clk` at 6.25 ns), release
  commit `4f3934a`, rebuilt from its commit by `make release-2.1` (and as
  `pilotfish_160` by `make release-4.0`). Its function is release 2.0's, cycle
  for cycle at every port.
- Release 2.0, the first 160 MHz grade, commit `c6e7258`, rebuilt and signed
  off from that commit by `make release-2.0`.
- Release 1.2, the 140 MHz grade (`clk` at 7.142 ns), commit `0f30438`,
  rebuilt and signed off from that commit by `make release-1.2`.

![routed layout](doc/images/layout.png)

## Release 5.0, the 180 MHz grade (in progress)

`pilotfish_180` is release 2.1's block at `clk` 5.555 ns: the same ports,
outline, pins and SRAMs, and release 1.2's function cycle for cycle except
where it mends a fault of release 1.2. Its RTL changes are one clock gate
over the output bank for `m_axis_tready`, registered step flags in the
period processor, and the mends of four faults: queue updates that landed
after a disable's clear, a code-phase table read left raised behind the
coarse bank's closed gate, handshake words clocked in a reset or reloaded
while the other side could still load them, and a ring acknowledge raised
a cycle before its response word, which a core reset at that edge could cut
to a pulse that announced the previous word. Clock latencies come from
release 4.0's tree before the tree is built (Pilotfish-RTC specification,
Release 5.0). Its limits are `signoff/pilotfish_180.limits.toml`. Figures
come from run signoff180_09, a `make signoff SIGNOFF_ARGS=--record` on a
clean clone of commit `9cb8d6e`, and run plan180_01, in [runs/](runs/).
Commit `ca0b1d7` adds only the record. Run signoff180_10, `make signoff` on
`ca0b1d7` with the same netlist and final DEF, gave the verdict with the
lock and the record compared. How the clock step was chosen is in run
clocktree180_01.

| Item | Target | Figure | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (lock and record too) | signoff180_10 |
| Own checks | every one passes | all pass, the clock check with them | signoff180_09, signoff180_10 |
| Setup, hold | at least 0 | +0.177 ns (func slow, `m_axis_tready`), +0.037 ns (shift fast) | signoff180_09 |
| `power_mw` | at most 36.0 mW | 32.70 mW | signoff180_09 |
| Synthesized cells | about 31,000, at most 62,000 | 29,601 | signoff180_09 |
| Placed timing, slow | within 0.28 ns | -0.088 ns | plan180_01 |
| Memory leads | 0.34 to 0.50 ns by macro | 0.671 to 0.747 ns, read slack +0.191 ns or more | signoff180_09 |
| `clk` timed skew | at most 0.1167 ns | 0.089 ns | signoff180_09 |
| `clk` below the common trunk | at most 1.167 ns | 1.083 ns, below a trunk of 0.467 ns | signoff180_09 |
| Ports as release 1.2 | no difference | 0 mismatches in 19 runs | signoff180_09, CI |
| Faults of the disable and the handshake | a directed run or assertion each, failing before the mend | `disable_queues`, `disable_table`, `reset_handshake` pass, and the acknowledge assertion holds in every simulation; six copies of the RTL that put the faults back fail them | CI |
| Starting utilization | 56% | 55.5% | CI |

CI (`make ci`) took 12 min 35 s (755 s) with an empty HOME on a clean clone
of `0fe579d`, and passed: the model's and the checks' tests (409), the port
comparison 19 of 19 runs with its mutant, the eight directed runs on
thirteen copies of the RTL (one unchanged), idle clocking and latency with
their mutants, and the flow through placement, proof, early sign-off and
floorplan check, with sign-off's design, bench, coverage and mutants
passing.

Closed: the locked limits, release 4.0 rebuilt by `make release-4.0` with
three SIGNOFF PASS verdicts and signoff_17's SHA-256 (run rebuild40_01),
the timing plan, the RTL changes with the directed runs `reset_stall`,
`late_ready`, `disable_queues`, `disable_table` and `reset_handshake` and
their mutants, the RTL assertions over both handshake words and the
acknowledge in every simulation, the locked case `reset_core` at 5.555 ns,
the `clk` tree's budgets (0.089 ns of timed skew against 0.1167 ns, 1.083
ns below the trunk against 1.167 ns) with a tree of inverters whose trunk
the clock step sets from the `clk` pin to the middle of the core
(Pilotfish-RTC floorplan, Clock tree), and sign-off with SIGNOFF PASS,
every own check passing and an empty pending list.

Open:
- the release (`signoff run --release` and the hand-off views of the
  grade).

## Targets and results

Every figure of release 2.1 below comes from run signoff_13 in
[runs/](runs/), one `make signoff SIGNOFF_ARGS=--record` from an empty
build on a clean checkout of commit `69c0a91`, unless the row names another
run. That run gave SIGNOFF PASS of `signoff/pilotfish_160.toml` (29 checks),
whose locked limits hold the power goal, and every own check passed. The
release 2.0 figure (run signoff_12) stands beside each that moved. Runs
signoff_14 and signoff_15, which signed off both grades from one clean
checkout each (`5f7e3f6` and `8c31226`), gave the 16-lane grade the same
figures and own checks, and signoff_15 the same final DEF as release 3.0's
rebuild (run rebuild30_01). Run signoff_17, which signed off all three
grades from a clean checkout of `fae31e0`, wrote the same record rows and
kept the netlist and final DEF; only the mutant draw moved with release
4.0's RTL text, to 26 of 30 (Closed and open).

| Target | Specification | Release 2.1 | Release 2.0 | Run |
| --- | --- | --- | --- | --- |
| Power of sign-off's workload run | at most 45.0 mW, typical corner, SRAMs counted | 30.17 mW | 50.14 mW | signoff_13 |
| Core clock | 160 MHz grade | 6.25 ns, setup uncertainty 0.1875 ns | | signoff_13 |
| Function, bit-exact against the model | every run passes, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level | | signoff_13 |
| Ports cycle for cycle as release 1.2 | no difference | 16 of 16 runs (12 bench runs, 2 long cases, 2 directed runs) | 14 of 14 | signoff_13, CI |
| Throughput goal | at most 1.0 | 1.000 (1,020 cycles, 16 lanes, dwell 64) | | signoff_13 |
| Synthesized cells | about 31,000, at most 62,000 | 29,510 | 29,255 | signoff_13 |
| Die area goal, outline and pins | release 1.2's | 1,873,811 um2 (1,674.72 x 1,118.88 um); 122 pins, 255 shapes as release 1.2 | | signoff_13, handoff_07 |
| Utilization, cells and macros over the core | 56% at the start | 60.16% | 61.67% | signoff_13 |
| Setup, slow corner, OCV | met | func +0.607 ns, shift +13.967 ns | +0.450, +12.184 | signoff_13 |
| Hold, every corner, both modes | met | func +0.225 slow, +0.128 typical, +0.067 fast; shift +0.049 fast | +0.273, +0.164, +0.083; +0.044 | signoff_13 |
| Setup and hold on the flow's extraction, fill counted | 0 or better, every corner and mode | func slow +0.602 / +0.310, fast hold +0.092; shift fast hold +0.049 | +0.418 / +0.298, +0.098; +0.048 | signoff_13 |
| SRAM reads | memory clock leads capture by at least 0.35 ns | leads 0.55 to 0.77 ns, worst read path +0.771 ns | 0.55 to 0.76, +0.790 | signoff_13 |
| `clk` tree below the shared trunk, timed skew (own) | at most 1.375 ns and 0.1375 ns, slow | 1.202 ns, 0.105 ns (insertion 1.649 ns) | 1.224, 0.111 | signoff_13 |
| Static IR drop | at most 3% per rail | VDD 0.053%, VSS 0.036% | 0.052%, 0.051% | signoff_13 |
| DRC, LVS | clean | 0 markers, 0 faults, with the metal fill | | signoff_13 |
| Metal density over the outline | kit's bounds | Metal1 to Metal5 45.5, 41.4, 38.7, 43.8, 50.6%, TopMetal1 32.5% | 45.2, 40.8, 38.1, 43.6, 51.2% | signoff_13 |
| Spare cells | sized by reach, with a map | 864 in 48 clusters (2.63% of the cells before them), worst register 193.7 um (bound 196.7) | 2.64% | signoff_13, handoff_07 |
| Clock gating | at least 90% of flops | 99.85% of 6,841 behind 137 gates (synthesized) | 99.62% of 7,183, 73 gates | signoff_13 |
| Full-load power (estimate) | measured, typical corner, 160 MHz | 43.36 mW of standard cells, 3.07 mW of SRAMs | 67.38, 3.73 mW | signoff_13 |
| Idle power (estimate) | at most 15% of full load, and not above release 2.0's | 4.9% (2.13 mW), above release 2.0's 1.96 mW: open | 2.9% (1.96 mW) | signoff_13 |
| Tracking power (estimate) | at most 40% of full load, and not above release 2.0's | 33.7% (14.62 mW) | 35.4% (23.86 mW) | signoff_13 |
| Latency, sample to accumulator | 4 registers | 4 registers, fixed, on all 96 accumulators | | signoff_13 |
| Idle lags and lanes | not clocked, adder inputs still | 0 edges and 0 operand changes, netlist and RTL | | signoff_13 |
| Scan | eight chains at 25 MHz | 8 chains of 856 and 855 flops, flushed | 898 and 897 | signoff_13 |
| Coverage | 90% of lines and branches | 99.1%, 97.8% | 99.1%, 98.2% | signoff_13 |
| Mutants | 85% of 30, 70% of 20 | 90% (27), 95% (19) | 90%, 90% | signoff_13 |
| Hand-off read-back | every row within 0.01 ns | worst 0.0037 ns (port timing), 0.0000 ns (SPEF) | 0.0040, 0.0000 | handoff_07 |
| Release 2.1 rebuilt from its commit | SIGNOFF PASS, every own check | SIGNOFF PASS, 29 checks, power_mw 30.174, every own check | | rebuild21_02 |
| Release 2.0 rebuilt from its commit | SIGNOFF PASS | SIGNOFF PASS, 29 checks, power_mw 50.143 | | rebuild20_01 |

The own power figures cover the stream of each workload and rest on the
kit's typical-only SRAM power model, so they are estimates; the sign-off
command's figure averages its whole workload run, configuration and the
time after the stream included. Sign-off's extraction leaves the floating
metal fill out, so timing with the fill is the project's own check
(`make fill-timing`), and sign-off runs the kit's DRC without its density
rules, so density is the project's own check (`make density`). Not
checked: the inside of the kit's SRAMs, and glitch power.

How the power came down is in the specification's chapter Release 2.1
(the breakdown of run breakdown_01, the measures and their figures), in
run measures_01, and in the design review's rows PR1 to PR11. In short:
each lane and lag accumulator adds only the samples of its +1 chips and is
clocked only on those and at its window's first sample, with the sum of
c x formed as 2P - S where it is read; copies and operand stages stand
still between samples and after the stream; the period processor, the
coarse judge and the scheduler are clocked only in the steps and slots that
use them; the register file's flags and pins and the SRAM wrappers' read
flags are gated; the SRAMs see A_REN only with A_MEN; and the tree's leaf
clusters span up to 90 um. Sign-off's workload power fell by 40%, the
clock network's share of it by 40% and the registers' by 44%.

## 12-lane derivative (release 3.1)

This configuration left the tree with release 5.0; `make release-4.0`
builds it from commit `8c1dec5`, whose targets this section names.

The derivative `pilotfish_l12` is built from the same tree by
`make CONFIG=pilotfish_l12 TARGET`, or `make l12-TARGET`, into `build/l12`:
`design_l12.json` defines `PILOTFISH_LANES=12`, the bench runs the twelve
runs of `tests/cases/l12`, the layout reads `flow/configs/pilotfish_l12.tcl`
and sign-off `signoff/pilotfish_l12.toml` with its locked limits. Release
3.1 puts release 3.0's netlist on the 3:2 outline at 56%, 41.76 um
narrower. Every release 3.1 figure below comes from run signoff_15, one
`make signoff SIGNOFF_ARGS=--record` from an empty build on a clean
checkout of `8c31226` beside the project, which signed off both grades,
unless the row names another run. It gave SIGNOFF PASS of
`signoff/pilotfish_l12.toml` (29 checks, the lock check included), and
every own check passed. Release 3.0's figure (run signoff_14) stands
beside each. Run signoff_17 signed it off again from a clean checkout of
`fae31e0` with the same record rows, netlist and final DEF; its mutant draw
moved with release 4.0's RTL text, to 26 of 30 (Closed and open).

![routed layout of the derivative](doc/images/layout_l12.png)

| Target | Specification | Release 3.1 (12 lanes) | Release 3.0 (12 lanes) | Run |
| --- | --- | --- | --- | --- |
| Die area | at most 1,730,000 um2 (release 3.0: 1,780,000) | 1,726,736 um2 (1,608.48 x 1,073.52 um) | 1,771,566 um2 (1,650.24 x 1,073.52 um) | signoff_15 |
| Utilization, cells and macros over the core | 56% at the start, within half a point | 56.0% at the start, 60.51% routed | 54.5%, 59.37% | signoff_15 |
| Global route at the crossroad | no overflow | no overflow, tightest area 99% | none, 101% | outline_03 |
| Power of sign-off's workload run | at most 30.0 mW | 24.83 mW | 25.23 mW | signoff_15 |
| Synthesized cells | at most 53,000 | 26,519 (6,085 flops), netlist of release 3.0 | 26,519 | signoff_15, rebuild30_01 |
| Throughput goal | at most 1.0 | 1.000 (1,360 cycles a hypothesis, dwell 64) | 1.000 | signoff_15 |
| Function, bit-exact against the model | every run passes, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level | same | signoff_15 |
| Ports cycle for cycle as release 1.2 | no difference | 16 of 16 runs at 12 lanes (12 bench runs, long case, 3 directed runs) | 16 of 16 | signoff_15, CI |
| Setup, slow corner, OCV | met | func +0.524 ns, shift +14.151 ns | +0.431, +13.884 | signoff_15 |
| Hold, every corner, both modes | met; a figure below release 3.0's with its cause | func +0.217 slow, +0.130 typical, +0.063 fast; shift +0.049 fast (causes in signoff_15) | +0.254, +0.140, +0.076; +0.051 | signoff_15 |
| Timing on the flow's extraction with fill | 0 or better | func slow +0.472 / +0.263, fast hold +0.084; shift fast hold +0.044 | +0.314 / +0.290, +0.091; +0.045 | signoff_15 |
| `clk` below the trunk, timed skew (own) | at most 1.375 and 0.1375 ns | 1.140 ns, 0.091 ns (insertion 1.494 ns) | 1.176, 0.107 | signoff_15 |
| Full-load power (own, estimate) | measured | 35.62 mW of cells, 2.47 mW of SRAMs | 36.12, 2.47 | signoff_15 |
| Idle, tracking power (own) | at most 15%, 40% of full load | 4.9% (1.73 mW), 32.4% (11.54 mW, 3 of 12 lanes) | 5.5%, 32.6% | signoff_15 |
| Static IR drop | at most 3%; the block's own grid at most 1% at full load | VDD 0.065%, VSS 0.038% at the workload's power; 0.10% and 0.06% at full load | 0.049% | signoff_15 |
| DRC, LVS, metal density | clean, kit's bounds | 0 markers; Metal1 to Metal5 45.3, 41.5, 38.9, 44.7, 51.6%, TopMetal1 32.5% | 0; 45.6 to 51.7% | signoff_15 |
| Clock gating, scan | at least 90%; eight chains | 99.84% of 6,085 behind 117 gates; 8 chains of 760 and 761 flops, flushed | same | signoff_15 |
| Spare cells | sized by reach, with a map | 864 in 48 clusters (2.93%), worst register 186.8 um (bound 188.8) | 2.92%, 188.4 um (191.4) | signoff_15 |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.1%, 97.8%; 27 of 30, 19 of 20 | same | signoff_15 |
| Hand-off read-back | every row within 0.01 ns | worst 0.0019 ns (port timing), 0.0000 ns (SPEF) | 0.0052, 0.0000 | handoff_l12_03 |
| Netlists and 16-lane layout unchanged | SHA-256 equal to release 3.0's rebuild | both netlists and the 16-lane final DEF equal | | signoff_15, rebuild30_01 |
| Release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks, record 19 of 19 (16-lane grade too) | SIGNOFF PASS, 30 checks | release_08, release_07 |

Release 3.0 gave the 3:2 outline up because global routing overflowed at
the crossroad west of the report channel's mouth (run outline_01): the
dwell store closes Metal1 to Metal4 over 784 um, every vertical wire from
the report channel to the south of the core passes one of its ends, and
the two TopMetal1 straps in the 81 um crossroad dropped via stacks to every
rail there, leaving 8 of 21 tracks on the last overflowing edge. Release
3.1 sets the grid's via stacks by IR drop: in the crossroad, found from the
macro halos, the stacks are left out wherever every rail keeps a feed
within 250 um (44 stacks; the farthest rail point is 129.72 um from one),
and the 3:2 outline then routes globally without overflow at a crossroad
density of 45% (run outline_03). The block's own IR drop at full load is a
tenth of the 1% that it may take of the 3% limit. The 16-lane grade's
final DEF is release 3.0's. The outline, grid rule and drops are in the
floorplan chapter, the views, pins, feed points and the row of four copies
in the integration notes' section 12-lane derivative, and the review in
the design review's rows A1 to A5 (release 3.0's in L1 to L9).

## 512-word report buffer derivative (release 4.0)

This configuration left the tree with release 5.0; `make release-4.0`
builds it from commit `8c1dec5`, whose targets this section names.

The derivative `pilotfish_rb512` is built by `make rb512-TARGET` into
`build/rb512`: `design_rb512.json` defines `PILOTFISH_REPORT_WORDS=512`,
the RTL list adds the wrapper `sram_512x64` (`rtl/files_rb512.f`), the bench
runs the twelve runs of `tests/cases/rb512`, the layout reads
`flow/configs/pilotfish_rb512.tcl` and sign-off
`signoff/pilotfish_rb512.toml` with its locked limits. The macro's access
at the slow corner is longer than the 6.25 ns period, so the buffer is read
in two cycles, never in the cycle after a read (an assertion in the wrapper
checks it in every simulation), with a multicycle path of 2 from the macro
to its capture registers and its hold at the launch edge. The
specification's chapter Release 4.0 gives the registers (REPORT_QUEUE
widened, REPORT_DEPTH at 0x0018, window words 256 to 511), the report
stream's new timing and the resets; the design review's rows B1 to B14
give the review and the changes, and the integration notes' section
512-word report buffer derivative the views, pins, supply, four copies,
clocks and what software sees. The derivative's case files are final at
commit `fddba3c`.

Every figure below comes from run signoff_17, one `make signoff
SIGNOFF_ARGS=--record` from an empty build on a clean checkout of
`fae31e0` beside the project, which signed off all three grades, unless
the row names another run. It gave SIGNOFF PASS of
`signoff/pilotfish_rb512.toml` (29 checks, the lock check included), and
every own check passed. Its final DEF is that of the first full pass
(signoff_rb512_02) and of run signoff_16, so the views of run
handoff_rb512_01 and those written again from signoff_16's clean build
(handoff_rb512_02) are the same files but for the GDS dates.

![routed layout of the 512-word derivative](doc/images/layout_rb512.png)

| Target | Specification | Release 4.0 | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, every own check | SIGNOFF PASS, 29 checks; every own check passes | signoff_17 |
| Die area | at most 1,965,000 um2 | 1,964,944 um2 (1,721.28 x 1,141.56 um), 56.0% at the start, 60.59% routed | signoff_17, outline_rb512_02 |
| Global route | no overflow, hot spot no worse than release 2.1's (106%) | no overflow, 95% | outline_rb512_02 |
| Power of sign-off's workload run | at most 31.5 mW | 30.61 mW (clock 8.22, registers 16.30, logic 3.98, SRAMs 2.12 mW) | signoff_17 |
| Synthesized cells | at most 62,000 | 29,763 (6,916 flops) | signoff_17 |
| Throughput goal | at most 1.0 | 1.000 (1,020 cycles, 16 lanes, dwell 64) | signoff_17 |
| Setup, slow corner, OCV | met, not below the first pass's | func +0.397 ns, shift +14.404 ns | signoff_17 |
| Hold, every corner, both modes | met, not below the first pass's | func +0.216 slow, +0.125 typical, +0.071 fast; shift +0.201, +0.124, +0.049 | signoff_17 |
| Timing on the flow's extraction with fill | 0 or better | func slow +0.374 / +0.281, fast hold +0.084; shift fast hold +0.061 | signoff_17 |
| Report buffer read, two cycles | met; clock within -5.1 ns of its capture registers | +5.734 ns, lead +0.758 ns; write side +2.159 / +0.295 ns | signoff_17 |
| Report buffer read hold, at the launch edge | met at slow and fast | +5.438 ns slow, +1.945 ns fast | signoff_17 |
| Other memories' leads | at least 0.35 ns | +0.560 to +0.718 ns | signoff_17 |
| `clk` below the trunk, timed skew (own) | at most 1.375 and 0.1375 ns | 1.209 ns, 0.113 ns (insertion 1.644 ns) | signoff_17 |
| Function, bit-exact against the model | every run passes, RTL and netlists | 12 of 12 on RTL, 24 of 24 gate-level | signoff_17 |
| Report stream timing | header 8 cycles after its write, sums 2 later, 4 between reports in a drain | every timed interval as specified (179, 178 and 614 timed); the one-report-late mutant fails on the header beat | stream_timing_01, CI |
| Ports against release 1.2 | stream in order, other ports cycle for cycle, each difference listed | 15 of 15 runs with only the listed differences | signoff_17, CI |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.17%, 98.27%; 27 of 30, 19 of 20 | signoff_17 |
| Full-load, tracking, idle power (own) | idle at most 15%, tracking 40% | 44.03 mW of cells (3.07 mW of SRAMs, estimate); 33.9%; 4.9% | signoff_17 |
| Static IR drop | at most 3%; the block's own grid 1% at full load | VDD 0.058%, VSS 0.050% at the workload's power; 0.09% and 0.08% at full load | signoff_17 |
| DRC, LVS, metal density | clean, kit's bounds | 0 markers; Metal1 to Metal5 45.3, 41.6, 38.8, 43.7, 50.4%, TopMetal1 32.1% | signoff_17 |
| Clock gating, scan | at least 90%; eight chains | 99.86% of 6,916 behind 137 gates; 8 chains of 864 and 865 flops, flushed | signoff_17 |
| Spare cells | sized by reach, with a map | 810 in 45 clusters, worst register 198.5 um (bound 201.5) | signoff_17 |
| Hand-off read-back | every row within 0.01 ns | worst 0.0036 ns (port timing), 0.0000 ns (SPEF) | handoff_rb512_02 |
| Release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks, record 20 of 20 (the other two grades too) | release_09 |
| 256-word grades unchanged | netlists and final DEFs of signoff_15 | SHA-256 of both netlists and both final DEFs equal | signoff_17 |

## Closed and open

Release 5.0 is in progress; its closed and open items stand under Release
5.0 above. What follows is release 4.0's, built by its release commit.

Closed: release 4.0, the 512-word report buffer derivative, with SIGNOFF
PASS of `signoff/pilotfish_rb512.toml` and every own check from an empty
build of a clean checkout beside the 16-lane grade and the 12-lane
derivative, which signed off again there with their netlists and final
DEFs unchanged; its views and their read-back, the integration notes'
section, and `--release` of all three configurations on the release
commit `8c1dec5` (run release_09). The first step's
missing tests are in: the registers run reads STATUS with exactly 8 words
waiting (sign-off's mutant 29 now fails it), the report stream is timed
against its specified cycles in CI, and the report buffer's read-side hold
is an own check at the slow and fast corners. Release 3.1 and the
rebuilds of releases 3.0, 2.1 and 2.0 from their commits stay closed.
`signoff/pending` is empty.

Open and weaknesses that stay listed:

- The 16-lane and 12-lane sign-off draws changed with release 4.0's RTL
  text (their netlists did not) and now leave STATUS.REPORTS at exactly 8
  words as a survivor (16 lanes: 28, 12 lanes: 27): 26 of 30 (86.7%,
  bar 85%) and 19 of 20 in run signoff_17, against 27 of 30 in signoff_15.
  Their bench programs are locked, so the test is the directed run
  `status_queue`, which sign-off's draw does not run (verification plan,
  Mutants that survive).
- Derivative: the registers run's ring reads meet the output stage's reads
  at both phases only at the bench's ratio of 8 core cycles to a ring
  cycle; that ratio is the run's condition (verification plan, Runs at 512
  words), and another ratio could lose the phases without a failing test.
- Derivative: the stream timing check times a header's write only into an
  empty queue, the drain only in the four runs that drain a queue, and the
  256-word grades' 7 and 5 cycles not at all (their stream is compared
  cycle for cycle with release 1.2). A ring write into a queued report word
  would fail its data pairing without a timing fault; no run makes one.
  Its time-out of 900 s a run is set by hand.
- Derivative: its die is 56 um2 under the area limit, and REPORT_QUEUE
  reads odd counts behind a stalled receiver (2n - 1 words, 2n - 2 with a
  sums beat held), as specified.
- The IR check's feed point on a short SRAM strap stands 75 um above the
  strap's south end, not where the chip's 150 um TopMetal2 grid would cross
  it; at most one point a strap, in every grade.
- Two hold margins of the 12-lane derivative are below release 3.0's, both met:
  func fast +0.063 ns (+0.076), a memory write-data input behind a clock
  gate, and shift fast +0.049 ns (+0.051), +0.044 ns with fill (+0.045),
  the `ring_rst_n` input to its synchronizer (run signoff_15).
- The 12-lane derivative's static IR drop rose from 0.049% to 0.065% at the
  workload's power, at the clock root buffer by the west edge, not in the
  crossroad; 0.10% at full load against the 1% allowed.
- The port comparison's time-out is derived from one measured case and the
  machine's cores; a machine loaded by work outside `make signoff` beyond
  three times the measured time would still time out.
- Idle cell power of release 2.1 is 2.13 mW against release 2.0's 1.96 mW:
  within 15% of full load, but above release 2.0's figure, which release
  2.1 was to keep. Every clock gate loads the root of the tree, which runs
  in idle; the two ways tried to take the gates off the root broke the
  clock budgets (run measures_01).
- The port comparison covers what the bench drives (scan held off, `LANES`
  16, 12 and 8). In release 4.0 a core reset in the cycle after a ring
  acknowledge could give the ring a response word a cycle older than
  release 1.2 would, a case that no run drives exactly; release 5.0 raises
  the acknowledge with the word (design review, GR6 and GR7).
- The other survivors of sign-off's draws (16 lanes 4, 6, 16 and 108; 12
  lanes 4, 6, 16 and 107; 512 words 4, 6, 18 and 110, the same four places)
  are argued port-invisible by reasoning, not proved (verification plan,
  Mutants that survive).
- The clock report's skew is judged over timed pairs; the span over all
  registers is 0.130 ns at 16 lanes.
- No run writes LANE_MASK bit 11 alone: restart_top enables lanes 0 to 3
  and 11, and no mutant breaks the mask bit itself.
- The GDS files of the 12-lane hand-offs written twice from the same DEF
  (runs handoff_l12_02 and handoff_l12_03 against the views written on
  main) differ in their bytes and were not compared shape by shape. The
  512-word derivative's two GDS files differ only in their dates: a
  per-layer XOR found none of 39 layers changed (run handoff_rb512_02).

## Release

Release 4.0 is commit `8c1dec5`: the flow of `fae31e0`, which run
signoff_17 signed off from a clean checkout for all three grades, with that
run's record and documents, the directed run `status_queue` of the 256-word
grades and the README; no file that the layout or sign-off reads changed
between the two. Its release run, release_09, ran `signoff run --release`
of the three configurations on that commit with the build of signoff_17:
SIGNOFF PASS of each (30 checks; lock over 60 files; record 20 of 20, 19
of 19 and 19 of 19). The derivative's views were written and read back in runs
handoff_rb512_01 and handoff_rb512_02; the views of the 16-lane grade
(handoff_08) and the 12-lane derivative (handoff_l12_03) stand, since
their layouts are unchanged.

Release 3.1 is commit `c974022`: run signoff_15's rows in
`runs/signoff.csv` and the derivative's pin tests on the new outline, on
the flow of `8c31226`, which signoff_15 signed off from a clean checkout.
Its release run, release_08, ran `signoff run --release` of both
configurations on that commit with the build of signoff_15. Its
views were written and read back in run handoff_l12_03; the 16-lane views
of run handoff_08 stand, since that layout is unchanged.

Release 3.0 is commit `5f7e3f6`, which run signoff_14 signed off from a
clean checkout (runs handoff_l12_02, handoff_08, release_07). Release 2.1
is commit `4f3934a`, which added the rows of run signoff_13 to
`runs/signoff.csv` (runs handoff_07, release_06). Release 2.0 is commit
`c6e7258` (runs signoff_12, handoff_06, release_05), release 1.2 commit
`0f30438` (runs signoff_09, handoff_05, release_04), release 1.1 commit
`52bd0ee` and release 1.0 commit `3bb9c99`; no tag is kept in the
repository.

Each earlier release is built by its own scripts at its release commit.
`make release-3.0` exports `5f7e3f6` into `build/release_3.0`, runs that
commit's `make signoff` and lists the SHA-256 of both netlists and both
final DEFs (run rebuild30_01). `make release-2.1` does the same for
`4f3934a` (runs rebuild21_01 and rebuild21_02), and `make release-2.0` for
`c6e7258` (run rebuild20_01). Each passes this tree's port-comparison
time-out on the exported make's command line. `make release-1.2` exports
`0f30438` into `build/release_1.2` and runs that commit's `make signoff`,
which rebuilds release 1.0, the release 1.1 ECO and the release 1.2
metal-only fix and signs off release 1.2 (run rebuild12_01);
`RELEASE_TARGETS='signoff signoff-1.1 signoff-1.0'` also signs off the two
earlier releases there. The ECO stages of release 1.1 (`eco/eco.mk`,
`flow/eco_*.tcl`) and the metal-only stages of release 1.2
(`eco/respin/respin.mk`, `flow/respin_*.tcl`) stay in the tree, outside the
build and CI, as the block's method of change after tape-out; they run at
commit `0f30438` (`make release-1.2`) on release 1.0's and 1.1's databases.
Release 5.0's mends go into a new layout from synthesis, so it needs no ECO.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test and the tests of the project's own checks and
verifies that the case folders (`tests/cases`, `tests/cases/l12`) match the
model, and for `pilotfish_180` runs the sign-off command's lock, design,
bench, coverage and mutants checks, the idle clocking check on the RTL with
its mutants, the port comparison with release 1.2 over the twelve bench
runs, the two long cases and five directed runs with its mutant, the eight
directed runs with their mutants, and the latency check on an RTL with one
register more, and takes the design at 5.555 ns through placement, the
equivalence proof, the early sign-off run and the floorplan check. Its time
on a clean clone with an empty HOME is given under Release 5.0.

`make signoff` synthesizes the RTL, lays it out to GDS with spares and fill,
and runs the whole sign-off and the own checks; it ends with a non-zero
status if an own check fails. `make power-breakdown` then
splits the layout's power by unit and kind, `make handoff` writes the views
for the chip into `build/handoff`, and `make handoff-readback` reads each
back as a chip would. `make release-4.0` rebuilds and signs off release
4.0's three grades from their commit into `build/release_4.0`, and `make
planned-tree` then writes the clock latencies used before the tree from its
16-lane layout.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit under `$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`,
OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with clocking, memories, the release 1.1 and 1.2 changes, the 160 MHz grade of release 2.0, the power recovery of release 2.1, the 12-lane derivative of release 3.0, its area recovery in release 3.1, and the 512-word report buffer derivative of release 4.0
- [doc/interface.rst](doc/interface.rst): ports, register ring, registers, tables and reports
- [doc/floorplan.rst](doc/floorplan.rst): outline, macros, pins, grid, spare cells and metal fill
- [doc/verification.rst](doc/verification.rst): testbench and runs
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/checks.rst](doc/checks.rst): the project's own checks
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/](runs/): run records, with runs.csv and the recorded sign-off figures
