Power breakdown of release 2.0
==============================

``make power-breakdown`` read the release 2.0 layout of run release_05 (the build of signoff_12,
commit c6e7258): its routed netlist, DEF and typical parasitics, the gate-level dumps of the
``workload`` and ``tracking`` runs, and sign-off's per-instance table of its workload run.
``scripts/power_instances.tcl`` wrote each window's per-instance power at the typical corner, and
``scripts/power_breakdown.py`` attributed every instance to a unit (by name, clock cells by the
registers below them, the rest by the units of their loads) and to a kind. Each table equals its
own tool's total: 71.117 mW at full load (67.384 mW of cells and 3.734 mW of SRAMs), 26.238 mW in
tracking, and sign-off's 50.143 mW.

Power by unit, mW, SRAM macros included:

====================================  ==========  ==========  ====================
Unit                                  Full load   Tracking    Sign-off, whole run
====================================  ==========  ==========  ====================
sample distribution                   7.053       3.315       4.964
coarse bank                           16.454      0.074       11.465
lanes, 16 together                    30.495      7.571       21.024
period processor                      9.392       9.047       6.728
scheduler                             1.924       1.948       1.393
register file and ring                0.323       0.315       0.359
report output and code generator      0.024       0.011       0.020
SRAM macros                           3.734       2.377       2.646
SRAM wrappers                         0.644       0.502       0.518
clock trunk, above the unit gates     1.064       1.066       1.017
spares, fill, ports                   0.012       0.012       0.009
total                                 71.117      26.238      50.143
====================================  ==========  ==========  ====================

Each busy lane draws 1.85 to 2.00 mW in both workloads, and the twelve idle lanes of ``tracking``
draw 0.005 to 0.022 mW each. Power by kind, mW:

==============  ==========  ==========  ====================
Kind            Full load   Tracking    Sign-off, whole run
==============  ==========  ==========  ====================
clock network   17.226      7.424       12.950
sequential      41.664      13.895      29.320
combinational   8.494       2.541       5.227
SRAM macros     3.734       2.377       2.646
leakage         0.011       0.010       0.011
==============  ==========  ==========  ====================

The clock network and sequential sets are exactly the cells of sign-off's own groups (2,103 clock
cells, 7,286 registers and macros), and the split reproduces its clock, sequential, combinational
and macro figures. Of the sequential power at full load, 38.7 mW is internal power of clocked
registers and 3.0 mW is switching.

The workload run cut at the first rise and the last fall of ``s_axis_tvalid``:

==================  ===========  ======  ==========  ===========  ============
Window              ns           Time    mW          Energy (nJ)  Energy share
==================  ===========  ======  ==========  ===========  ============
before the stream   0 to 131563  25.6%   3.000       394.7        1.5%
stream              to 456688    63.3%   71.117      23122.0      87.8%
after the stream    to 513653    11.1%   49.421      2815.3       10.7%
whole run                        100%    51.264      26332.0
==================  ===========  ======  ==========  ===========  ============

After the last sample the engine stays clocked and draws 49.4 mW with almost no data activity
(lanes 20.2, coarse bank 11.2, period processor 8.7 and sample distribution 4.9 mW). The own
whole-run table (51.04 mW) reads 1.8% above sign-off's, most of it from the flow's parasitics,
which count the fill: on sign-off's own extraction it gives 50.48 mW.

What the table says for the measures (Pilotfish-RTC specification, Release 2.1):

- registers clocked in every cycle carry most of the power, so the accumulators (1,568 bits) and the
  operand registers behind them come first, and the period processor's 827 registers, clocked
  through the whole run in both workloads, second;
- the time after the stream holds 10.7% of the energy, so clocks stopped without samples are worth
  about 5 mW of sign-off's figure;
- the SRAMs draw 2.6 mW of the whole run, so the deselected edges are a small measure;
- the clock network is a quarter of the power, and its trunk draws 1 mW in every workload.

Not checked in this run: the idle workload, whose dump was not made, and glitch power, which the
zero-delay dumps leave out.
