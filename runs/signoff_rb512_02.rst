First full pass of the 512-word report buffer derivative
========================================================

Two whole sign-off runs of ``pilotfish_rb512`` on the layout of run outline_rb512_02 (core 1,711.68 x
1,134.00 um, die 1,721.28 x 1,141.56 um, 56.0% at the start), at 8 threads, in the working build of
main (``build/rb512``). Neither was from an empty build on a clean clone: that is the release's run.

- signoff_rb512_01: ``signoff run signoff/pilotfish_rb512.toml`` alone, on commit d1673eb, before
  the backpressure run's random drain (584c245). 22 min 52 s, exit 1::

     SIGNOFF FAIL pilotfish_rb512 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

  The one failing item is of the bookkeeping class: ``runs/signoff.csv`` had no row for the
  configuration ("run once with --record, and commit it"). No function, timing, layout, power or
  goal item failed. Its figures equal those of signoff_rb512_02 below.

- signoff_rb512_02: ``make rb512-signoff SIGNOFF_ARGS=--record`` on commit 5e52a88, the derivative's
  final case files: sign-off and every own check side by side. The layout stages were up to date,
  so nothing was rebuilt. 21 min 18 s, exit 0::

     SIGNOFF PASS pilotfish_rb512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     sign-off of pilotfish_rb512 took 1275 s

  With ``--record`` the record check writes ``runs/signoff.csv`` and does not compare; the
  derivative's 18 rows are committed with this record. The lock check passed: the derivative's
  limits file is the locked one.

Sign-off's figures (signoff_rb512_02)
-------------------------------------

=========================================  ================================================
Figure                                     pilotfish_rb512
=========================================  ================================================
die                                        1,964,944 um2 (limit 1,965,000)
utilization, cells and macros / core       56.0% at the start, 60.59% routed
synthesized cells                          29,763 standard cells, 6,916 registers
power_mw, typical, workload run            30.611 mW (limit 31.5): clock 8.22, registers
                                           16.30, logic 3.98, SRAMs 2.12 mW
setup, func                                slow +0.397, typical +1.070, fast +1.468 ns
setup, shift                               slow +14.404, typical +16.098, fast +17.039 ns
hold, func                                 slow +0.216, typical +0.125, fast +0.071 ns
hold, shift                                slow +0.201, typical +0.124, fast +0.049 ns
IR drop, workload power                    VDD 0.058% (0.698 mV), VSS 0.050% (0.595 mV)
DRC, LVS, routing                          0 markers, 14 of 14, 0 violations
coverage, mutants                          99.17% lines, 98.27% branches; 26 of 30, 18 of 20
bench                                      16 of 16 items, 12 runs
=========================================  ================================================

The worst func setup path runs from ``m_axis_tready`` to the output register, as in the 16-lane
grade. The worst hold in func is the hypothesis table's write data at the fast corner (+0.071 ns),
and in shift the ring's request into its synchronizer at the fast corner (+0.049 ns, the 16-lane
grade's figure).

Report buffer
-------------

From the own fill-timing check, on the flow's extraction with the metal fill, func mode at the slow
corner::

   memory         macro clock  capture    lead   bound read slack
   u_cand_list          0.969    1.550  +0.581   +0.35     +0.812
   u_code_table         1.012    1.572  +0.560   +0.35     +0.929
   u_dwell_store        0.857    1.568  +0.711   +0.35     +0.883
   u_hyp_table          0.840    1.558  +0.718   +0.35     +0.902
   u_report_buf         0.861    1.619  +0.758   -5.10     +5.734
   u_trig_table         1.009    1.592  +0.583   +0.35     +0.806
   MEMORY LEADS PASS

- Read, under the multicycle path of 2: +5.734 ns at the slow corner (a one-cycle read at this lead
  would read about -0.5 ns).
- Write side, into the macro's address, data and enables: setup +2.159 ns, hold +0.295 ns at the
  slow corner (own check); sign-off's hold at the fast corner is at least +0.071 ns on every path of
  the design, the report buffer's included.
- Read-side hold, checked at the launch edge: sign-off's slack check holds every hold path at every
  corner and mode at +0.049 ns or more. The flow's own timing of the routed database gave +5.438 ns
  at the slow corner and +1.945 ns at the fast corner; that was read with a scratch script during the
  outline's trials, not with a committed check.

Own checks (signoff_rb512_02), all passing::

   SCAN PASS: 8 chains, 6916 flops, lengths 864 to 865
   GATING PASS: build/rb512/synth/pilotfish.v: 99.86% of 6916 flip-flops behind 137 clock gates, 0 bad test enables
   CLOCKS PASS: utilization 60.59%, clk skew 0.113 ns insertion 1.644 ns uncommon 1.209 ns, ring_clk skew 0.035 ns insertion 1.555 ns uncommon 0.666 ns
   LATENCY PASS: 16 lanes and 16 lags, fixed at 4 registers from the port pins to the accumulator
   POWER PASS: cells 44.025 mW at full load, idle 4.9%, tracking 33.9%
   PORT COMPARE PASS: 15 of 15 runs
   MEMORY LEADS PASS
   FILL TIMING PASS
   DENSITY PASS

and the reset, idle clocking, isolation and shift phase checks. The port comparison took 292 s for
``long_lanes16`` under the derived time-out of 1,370 s.

============================  ==================  ==================  ==================
Own power (typical)           cells mW            clock mW            SRAMs mW (est.)
============================  ==================  ==================  ==================
full load                     44.025              12.016              3.074
tracking (4 of 16 lanes)      14.904 (33.9%)      4.891               2.029
idle                          2.172 (4.9%)        2.028               0.001
============================  ==================  ==================  ==================

Full-load to workload cell power is 44.025 / (30.611 - 2.116) = 1.545, so the static drop at full
load is about VDD 0.090% and VSS 0.077%, against the block's 1%.

Spares: 810 cells in 45 clusters; three tiles of the top row lie wholly under the report buffer and
its halo and get none. The worst register, ``gen_lane[0].u_lane.result[20]``, is 198.5 um from its
nearest cluster, against the tile bound of 201.5 um (spare stage's log).

.. image:: signoff_rb512_02_layout.png

.. image:: signoff_rb512_02_spares.png
