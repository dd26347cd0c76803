run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
grid_01,grid,,,,,,,Metal5 straps over the rows; the grid builder left rails without a via stack
place_01,placed,0.617,0.000,-0.495,,,610170,first RTL; kit technology LEF; sign-off could not read the DEF
place_02,placed,-0.058,-0.064,-0.477,,,612971,platform views; scan_en at half the period in the flow constraints
place_03,placed,0.890,0.000,-0.461,0,,610468,scan_en and test_mode at 0 ns in the flow constraints
check_01,placed,,,,,,,check step on a copy with an unmatched constraint and a turned macro; failed as it should
place_04,placed,0.917,0.000,-0.449,,,683706,LANES = 16; outline 1665.12 x 1111.32 um re-derived and frozen; report channel holds report_out
route_01,groute,1.194,0.000,0.100,147,,,first global route at 16 lanes; overflow at both ends of the dwell store flush with the east edge
cts_01,cts,0.603,0.000,0.100,,,,memories taken off the tree and hung on their capture gates' clock nets; port buffers; ring tree delayed to the core tree
route_01,routed,0.662,0.000,0.062,6,0,723730,dwell store 40 um off the east edge; density 55% west of the channel mouth; extracted slow and fast
check_02,cts,,,,,,,tree and final checks on copies with a bare port, a tight fanout limit and no straps; each failed as it should
signoff_01,signoff,0.652,0.000,0.034,6,0,723730,first whole run; failed gatesim (power-up beats at the bench) and exceptions (constraints edited during the run); no record yet
signoff_02,signoff,0.652,0.000,0.034,6,0,723730,whole run with --record; every check passed but for a pending row that nothing failed under
signoff_03,signoff,0.652,0.000,0.034,6,0,723730,whole run on the same layout with the pending list empty; SIGNOFF PASS, figures held to runs/signoff.csv
cts_02,routed,0.662,0.000,0.062,,0,,clk insertion 1.657 ns read by stage; four tree changes (no buf_4; gates split by place; builder gate copies; tree evened by skew) gave 1.657 to 1.864 ns; tree kept as built
handoff_01,handoff,,,,,,,views written and read back: scratch top within 0.01 ns of the block's port slacks at slow and fast; LEF, GDS, Liberty and chain list checked
signoff_04,signoff,0.652,0.000,0.034,6,0,723730,make signoff from an empty build on a work tree of 2bb5d0b; SIGNOFF PASS with the die-area goal; own checks all pass but clk insertion; 15 min 42 s
signoff_05,signoff,0.652,0.000,0.034,6,0,723730,make signoff --record from an empty build on a clean clone of cfd9829; SIGNOFF PASS, 29 checks; ten own checks, all pass but clk insertion 1.656 ns (pending); 16 min 33 s
handoff_02,handoff,,,,,,,views of signoff_05 written and read back; all checks pass
release_01,signoff,0.652,0.000,0.034,6,0,723730,signoff --release on 3f5f444 with the build of signoff_05; SIGNOFF PASS, 30 checks, release bars
cts_02,routed,0.567,0.000,0.046,,0,,clock nets with the builder's rule on every level: clk insertion 1.649 ns; double width and spacing above the leaves: 1.720 ns; neither taken
cts_03,routed,0.733,0.000,0.078,5,0,,clk pin at the middle of the west edge and the tree's rule on every level: clk insertion 1.595 ns and skew 0.144 ns, within budget
signoff_06,signoff,0.742,0.000,0.044,5,0,723347,make signoff --record from an empty build on a clean clone of aaaa9f3; SIGNOFF PASS, 29 checks; every own check passes; 17 min 19 s
handoff_03,handoff,,,,,,,views of signoff_06 written and read back; all checks pass
release_02,signoff,0.742,0.000,0.044,5,0,723347,signoff --release on 3bb9c99 with the build of signoff_06; SIGNOFF PASS, 30 checks, release bars; release 1.0
eco_01,routed,0.575,0.000,0.077,,0,,ECO trials on the routed release-1.0 database: changed inputs by list; reused nets checked by random patterns; REPORT decision restructured; clock leaves under one new parent; held clock wires tried and dropped; fill kept off clock wires; new flops four to a chain
signoff_07,signoff,0.353,0.000,0.043,,0,744980,make signoff --record from an empty build on a clean clone of c7bce6a; ECO configuration SIGNOFF PASS with 30 checks; own checks pass but density (listed); 19 min 19 s
handoff_04,handoff,,,,,,,views of signoff_07 on 52bd0ee; SPEF antenna pin view and scan read-backs pass; one port-timing row 13 ps over the 0.01 ns tolerance (listed)
release_03,signoff,0.353,0.000,0.043,,0,744980,signoff --release with the ECO configuration on 52bd0ee with the build of signoff_07; SIGNOFF PASS with 31 checks, record 19 of 19; release 1.1
signoff_08,signoff,0.742,0.000,0.044,,0,723347,release 1.0 configuration (signoff/pilotfish.toml) on the release 1.0 database of the empty build of signoff_07; SIGNOFF PASS with 30 checks, record 19 of 19; 18 min
respin_01,routed,0.245,0.000,0.267,,0,,metal-only fix trials on the routed and filled release-1.1 database: fix point by simulation with biased patterns; one spare nand2 on the clear term's data input; fill at the kit's minimums with the clock keep-off; bench against release 1.1
signoff_09,signoff,0.340,0.000,0.043,,0,744980,make signoff --record from an empty build on a clean clone of 4c3f211; respin configuration SIGNOFF PASS with 30 checks (frozen with base layers; cells added removed moved resized 0; nets rerouted 16); every own check passes; 24 min 33 s
handoff_05,handoff,,,,,,,views of signoff_09; every port-timing row within 0.01 ns after the scratch top's bus widths were fixed; SPEF antenna pin view and scan read-backs pass
signoff_10,signoff,0.353,0.000,0.043,,0,744980,release 1.1 configuration (signoff/pilotfish_eco.toml) on the release 1.1 database of the empty build of signoff_09; SIGNOFF PASS with 31 checks, record 19 of 19
release_04,signoff,0.340,0.000,0.043,,0,744980,signoff --release with the respin configuration on 0f30438 with the build of signoff_09; SIGNOFF PASS with 31 checks, record 19 of 19; release 1.2
signoff_11,signoff,0.742,0.000,0.044,,0,723347,release 1.0 configuration (signoff/pilotfish.toml) on the release 1.0 database of the empty build of signoff_09; SIGNOFF PASS with 30 checks, record 19 of 19
plan_01,routed,0.035,0.000,0.068,,0,,timing plan at 6.25 ns: release 1.2 folded RTL with release 1.2's flow (8c04a03); endpoint groups at placement and after routing; sign-off slack +0.079
route_02,routed,0.418,0.000,0.098,,0,,from the plan to a layout that meets 6.25 ns with fill: RTL changes, repair margin and slew limit, spares and pins of release 1.2; setup on the flow's extraction with fill
cts_04,routed,0.418,0.000,0.098,,0,,clock tree at 6.25 ns: leaf clusters of at most 60 um meet both budgets (1.224 ns below the trunk, 0.111 ns timed skew)
rebuild12_01,signoff,0.340,0.000,0.043,,0,744980,make release-1.2: release 1.2 rebuilt from 0f30438 in an export; SIGNOFF PASS with 30 checks
signoff_12,signoff,0.450,0.000,0.044,,0,777233,release 2.0 (signoff/pilotfish_160.toml) from an empty build on a clean clone of 301689f; SIGNOFF PASS with 29 checks; every own check passes
handoff_06,handoff,,,,,,,views and read-back of release 2.0 from the build of signoff_12; every read-back passes
release_05,signoff,0.450,0.000,0.044,,0,777233,signoff --release with the 160 MHz configuration on c6e7258 with the build of signoff_12; SIGNOFF PASS with 30 checks, record 19 of 19; release 2.0
rebuild20_01,signoff,0.450,0.000,0.044,,0,777233,make release-2.0: release 2.0 rebuilt from c6e7258 in an export; SIGNOFF PASS with 29 checks, power_mw 50.143
breakdown_01,analysis,,,,,,,release 2.0's power by unit and kind at full load and tracking and over sign-off's whole run; the stream holds 87.8% of the energy and the time after it 10.7%
measures_01,routed,0.446,0.000,,,,,power measures one at a time on routed layouts (runs A to F) and six clock-tree trials; full load 67.38 -> 44.20 mW and tracking 23.86 -> 15.00 mW; idle 2.16 mW above release 2.0's 1.96 mW
signoff_13,signoff,0.607,0.000,0.049,,0,749370,release 2.1 (signoff/pilotfish_160.toml with the power goal) from an empty build on a clean clone of 69c0a91; SIGNOFF PASS with 29 checks; power_mw 30.174; every own check passes
handoff_07,handoff,,,,,,,views and read-back of release 2.1 from the build of signoff_13; every read-back passes
release_06,signoff,0.607,0.000,0.049,,0,749370,signoff --release with the 160 MHz configuration on 4f3934a with the build of signoff_13; SIGNOFF PASS with 30 checks, record 19 of 19; release 2.1
breakdown_02,analysis,,,,,,,release 2.1's power by unit and kind; after the stream 4.19 mW against 49.42 mW in release 2.0
synth_l12_01,synthesized,,,,,,491088,both configurations synthesized; 16-lane netlist unchanged by SHA-256; 26525 cells and 6085 flops at 12 lanes
outline_01,global route,0.504,0.000,0.236,1,,,12-lane 3:2 outline at 56% (1608.48 x 1073.52 um); 4 tracks over at crossroad density 55% and 1 at best (45%); tightest 100 to 103% against release 2.1's 106%
outline_02,global route,0.433,0.000,0.209,0,,,12-lane outline 41.76 um wider at 54.5% (1650.24 x 1073.52 um); no overflow with the crossroad at 35%; tightest 101%; frozen
signoff_l12_01,signoff,0.431,0.000,0.051,,0,674267,first whole sign-off of pilotfish_l12; FAIL on power and ir (workload name) and on the figure and record that follow from them; 26 checks passed
signoff_l12_02,signoff,0.431,0.000,0.051,,0,674267,make l12-signoff --record on 000f1b3; SIGNOFF PASS with 29 checks; power_mw 25.232; every own check passes; own full load 36.12 mW tracking 32.6% idle 5.5%
handoff_l12_01,handoff,,,,,,,views of pilotfish_l12 with l12 in every name from the build of signoff_l12_02; every read-back passes; worst port row -0.0052 ns
rebuild21_01,signoff,0.607,0.000,0.049,,0,749370,make release-2.1: release 2.1 rebuilt from 4f3934a in an export; SIGNOFF PASS with 29 checks, power_mw 30.174; port comparison timed out on two long cases under load and passed 16 of 16 when run again alone
signoff_14,signoff,0.607,0.000,0.049,,0,749370,pilotfish_160 in make signoff of both grades from an empty build on a clean clone of 5f7e3f6; SIGNOFF PASS with 28 checks (lock not applicable outside the project folder); every own check passes; figures as signoff_13
signoff_14,signoff,0.431,0.000,0.051,,0,674267,pilotfish_l12 in the same run; SIGNOFF PASS with 28 checks; power_mw 25.232; every own check passes; figures as signoff_l12_02
handoff_08,handoff,,,,,,,views and read-back of the 16-lane grade on main and from the build of signoff_14; names and verdicts as handoff_07
handoff_l12_02,handoff,,,,,,,views of both grades from the build of signoff_14; every read-back passes; worst port row -0.0052 ns (12 lanes) and -0.0037 ns (16 lanes)
release_07,signoff,0.431,0.000,0.051,,0,674267,signoff --release of pilotfish_l12 and then pilotfish_160 on 5f7e3f6 with the build of signoff_14; SIGNOFF PASS with 30 checks each, lock 59 files, record 19 of 19; release 3.0
rebuild21_02,signoff,0.607,0.000,0.049,,0,749370,make release-2.1 again on a quiet machine: SIGNOFF PASS with 29 checks, power_mw 30.174, every own check passes (long cases 324 and 428 s); 33 min 49 s
outline_03,groute,0.514,0.000,0.236,0,,,3:2 outline at 56% with the via stacks left out of the crossroad (44 stacks); crossroad density 45%: no overflow; tightest area 99%; 55%: 1 track at the end
rebuild30_01,signoff,0.431,0.000,0.051,,0,674267,make release-3.0: SIGNOFF PASS of both grades of 5f7e3f6 with 29 checks each; record 19 of 19; every own check passes; port-comparison time-out 1370 s; 47 min 29 s
signoff_15,signoff,0.524,0.000,0.049,,0,667411,make signoff --record on a clean clone of 8c31226: SIGNOFF PASS of both grades with 29 checks each (lock passed); pilotfish_l12 on the 3:2 outline: die 1726736 um2; power_mw 24.830; every own check passes; 16-lane rows unchanged; 44 min 44 s
handoff_l12_03,handoff,,,,,,,views of the derivative from the build of signoff_15; every read-back passes; worst port row -0.0019 ns
release_08,signoff,0.524,0.000,0.049,,0,667411,signoff --release of pilotfish_l12 and then pilotfish_160 on c974022 with the build of signoff_15; SIGNOFF PASS with 30 checks each, lock 59 files, record 19 of 19; release 3.1
outline_rb512_01,groute,,,,,,,512-word derivative on 3554 x 301 sites: crossroad 55% with via stacks 12/23 tracks over (first route/end) hot spot 108%; stacks out of crossroad and mouth 4/1 107%; crossroad 0% 0/0 at 96 to 102%; after the spare fix 1/1 97%
outline_rb512_02,groute,0.509,0.000,0.233,0,,,512-word derivative frozen on 3566 x 300 sites (die 1964944 um2); crossroad 0% with via stacks kept: no overflow; hot spot 95% against release 2.1's 106%
synth_rb512_01,synth,,,,,,,make synth l12-synth rb512-synth on a clean clone of 5e52a88: both 256-word netlists keep signoff_15's SHA-256; derivative 29769 cells and 6916 registers
function_rb512_01,function,,,,,,,signoff --only lock design bench coverage mutants of pilotfish_rb512 on 596212b: all pass; bench 21.0 s; mutants 26 of 30 and 18 of 20
signoff_rb512_01,signoff,0.397,0.000,0.049,,0,755173,signoff run of pilotfish_rb512 on d1673eb: 29 passed; failed: record (no row in runs/signoff.csv); power_mw 30.611
signoff_rb512_02,signoff,0.397,0.000,0.049,,0,755173,make rb512-signoff --record on 5e52a88: SIGNOFF PASS with 29 checks and every own check; report buffer read +5.734 ns under the multicycle; power_mw 30.611; 21 min 18 s
function_rb512_02,function,,,,,,,signoff --only lock design bench coverage mutants of pilotfish_rb512 with the registers run's even queue (fddba3c): all pass; bench 20 s; mutants 27 of 30 and 19 of 20 (survivor 29 caught)
handoff_rb512_01,handoff,,,,,,,make rb512-handoff and rb512-handoff-readback on the signoff_rb512_02 build: every read-back passes; worst port-timing row -0.0036 ns; SPEF 0.0000 ns; antenna 1 violation mended by 1 diode
stream_timing_01,function,,,,,,,make rb512-stream-timing and rb512-stream-timing-mutant with the RTL and cases of 487ea4d: 12 of 12 runs pass (179 headers at 8 cycles, 178 sums at 2, 614 drain intervals at 4) in 123 s; the one-report-late copy misses by a cycle in workload and reset_ring
signoff_16,signoff,0.397,0.000,0.049,,0,755173,figures of pilotfish_rb512; make signoff --record on a clean clone of 01114df: SIGNOFF PASS of all three configurations; the 512-word derivative's port comparison failed registers on an unlisted expected class (listed in fae31e0); 81 min 54 s
handoff_rb512_02,handoff,,,,,,,make rb512-handoff and rb512-handoff-readback on the clean build of signoff_16: every view but the GDS and every read-back report byte-identical to handoff_rb512_01; GDS XOR 0 of 39 layers changed
signoff_17,signoff,0.397,0.000,0.049,,0,755173,figures of pilotfish_rb512; make signoff --record on a clean clone of fae31e0: SIGNOFF PASS of all three configurations with 29 checks each (lock passed) and every own check; record rows unchanged; netlists and final DEFs as signoff_15 and signoff_rb512_02; 75 min 30 s
release_09,release,0.397,0.000,0.049,,0,755173,signoff run --release of pilotfish_rb512 pilotfish_160 pilotfish_l12 on 8c1dec5 with signoff_17's build: SIGNOFF PASS of each with 30 checks; lock 60 files; record 20/20 19/19 19/19
signoff180_01,signoff,0.074,0.000,0.043,,0,,make signoff on main at d944740 (180 MHz RTL and flow): SIGNOFF OPEN with 25 passed; bench/coverage/mutants/gatesim open on reset_core; record open; own CLOCKS failed (skew 0.120 ns; 1.318 ns below the trunk)
signoff180_02,signoff,0.079,0.000,0.045,,0,760390,make signoff on main at 6011c26 (queue/coarse-bank/handshake mends): SIGNOFF FAIL; the sign-off bench did not build on an enum item named through the hierarchy in the RTL assertion (fixed in ba5b7af); netlist and DEF as signoff180_03
signoff180_03,signoff,0.079,0.000,0.045,,0,760390,make signoff SIGNOFF_ARGS=--record on a clean clone of c9293e9: 24 passed; record failed only on its pending row (removed in 5b92500); bench/coverage/mutants/gatesim open on reset_core; own CLOCKS failed on 1.332 ns below the trunk (skew 0.103 ns met); 22 min 32 s
signoff180_04,signoff,0.079,0.000,0.045,,0,760390,make signoff on main at 5b92500 with the build of signoff180_02: SIGNOFF OPEN with 26 passed (lock and record pass); bench/coverage/mutants/gatesim open on reset_core; own CLOCKS failed on 1.332 ns below the trunk
signoff180_05,signoff,0.022,0.000,0.031,,0,754406,make signoff SIGNOFF_ARGS=--record on a clean clone of 0fd4861 (acknowledge raised with the response word; reset_core corrected): SIGNOFF PASS with 28 passed; own CLOCKS failed (skew 0.188 ns; 1.500 ns below a trunk of 0.203 ns); 22 min 59 s
signoff180_06,signoff,0.022,0.000,0.031,,0,754406,make signoff on main at 3d0f846 with the build of signoff180_05: SIGNOFF PASS with 30 passed (lock and record pass); own CLOCKS failed as in signoff180_05
clocktree180_01,route,0.078,,,,,,make route and make clock-report on 16 variants of the clock and global-route steps over the netlist of signoff180_05: trunk set by the script 0.203 -> 0.494 ns; below the trunk 1.500 -> 1.223 to 1.239 ns (budget 1.167 missed in every row); timed skew 0.188 -> 0.103 to 0.128 ns; eb25dce's form gives 1.225 ns and 0.114 ns
signoff180_07,signoff,0.100,0.000,0.047,,0,758102,make signoff SIGNOFF_ARGS=--record on a clean clone of eb25dce (trunk of clk set by the script; late leaves sized up): SIGNOFF PASS with 28 passed; own CLOCKS failed on 1.225 ns below a trunk of 0.494 ns (listed in tb/pending); skew 0.114 ns met; 19 min 24 s
signoff180_08,signoff,0.100,0.000,0.047,,0,758102,make signoff on main at c9893f5 with the build of signoff180_07: SIGNOFF PASS with 30 passed (lock and record pass); own CLOCKS failed on 1.225 ns below the trunk (listed in tb/pending)
signoff180_09,signoff,0.177,0.000,0.037,,0,758200,make signoff SIGNOFF_ARGS=--record on a clean clone of 9cb8d6e (clock tree of inverters; memory clocks two inverters above their capture gates; tree evened out on the global routes): SIGNOFF PASS with 28 passed; every own check passed; clk 1.083 ns below a trunk of 0.467 ns and 0.089 ns of timed skew; 19 min 37 s
signoff180_10,signoff,0.177,0.000,0.037,,0,758200,make signoff on main at ca0b1d7 with the build of signoff180_09: SIGNOFF PASS with 30 passed (lock and record pass); every own check passed; status 0
