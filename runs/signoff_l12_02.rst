First full pass of the 12-lane derivative
=========================================

Run signoff_l12_02: ``make l12-signoff SIGNOFF_ARGS=--record`` on commit 000f1b3, with the layout of
run outline_02's frozen outline (built by ``make l12-route`` from the same sources) and the power
settings of commit 3ea2a23. Sign-off and the own checks ran side by side in 2,421 s, on a machine
that also ran a CI run on a clean clone.

Verdict: SIGNOFF PASS of ``signoff/pilotfish_l12.toml``, 29 checks passed (not applicable: frozen,
rebuilt, levels, faults, record), and every own check passed (scan flush, gating, reset X check,
idle clock, isolation, latency, clock report, power, clock figures, shift phase, density, fill
timing, port comparison). No item failed, so there are no failing items to sort by class; the
first whole run, signoff_l12_01, failed only on the workload's name.

Power
-----

Sign-off took its workload from its default, the run ``test=workload,cases=``, whose activity
command was ``+test=workload +cases=tests/cases/l12/ +period_ns=6.25`` (its log: CAPABILITY
5046020c, 12 lanes; 72 beats, 36 reports received at cycle 82,184).

====================================  ==========  ==============================================
Figure                                Value       Bound
====================================  ==========  ==============================================
``power_mw`` (typical, whole run)     25.232 mW   at most 30.0 mW (release 2.1: 30.174 mW)
  clock network                       7.094 mW
  registers                           13.299 mW
  logic                               3.123 mW
  SRAMs                               1.716 mW
Own, full load (cells)                36.116 mW   SRAMs 2.471 mW more, estimate
Own, tracking (3 of 12 lanes busy)    11.782 mW   32.6% of full load, at most 40%
Own, idle                             1.969 mW    5.5% of full load, at most 15%
Static IR drop (sign-off)             0.049%      at most 3%, 0.586 mV
====================================  ==========  ==============================================

Timing (sign-off, WNS in ns)
----------------------------

=====  ==================  ==================  ==================
Mode   Slow, setup / hold  Typical             Fast
=====  ==================  ==================  ==================
func   +0.431 / +0.254     +1.084 / +0.140     +1.466 / +0.076
shift  +13.884 / +0.158    +15.766 / +0.100    +16.820 / +0.051
=====  ==================  ==================  ==================

Placed, before the tree (7_stitch.odb, slow, the flow's constraints with OCV derates and
uncertainty, scan flops and clock gates in place): setup met with 0.29 ns at the dwell store's read
data, hold -0.41 ns with ideal clocks. Global route: setup +0.433, hold +0.209 ns (slow), +0.100 ns
(fast). Final, flow extraction: setup +0.154, hold +0.290 slow, +0.091 fast. Fill timing (own, flow
extraction with the fill): func slow +0.314 / +0.290, fast hold +0.091; shift fast hold +0.045.
SRAM reads: memory clock leads capture by 0.53 to 0.77 ns; worst read path +0.767 ns
(u_trig_table).

Clock and layout
----------------

- ``clk`` (own, slow): insertion 1.490 to 1.609 ns, trunk 0.433 ns, 1.176 ns below the trunk
  (budget 1.375), timed skew 0.107 ns (budget 0.1375); sign-off's clock skew 0.126 ns.
- Synthesized cells 26,519 (limit 53,000); placed cells 35,203; utilization 59.37%.
- Die 1,650.24 x 1,073.52 um, 1,771,566 um2 (limit 1,780,000).
- Clock gating: 99.84% of 6,085 flops behind 117 gates (synthesized), 98.29% of 6,181 in the layout,
  the ungated ones spare flops.
- Scan: 8 chains of 760 and 761 flops, flushed.
- Spares: 864 cells in 48 clusters, 2.92% of the 29,579 cells at insertion (release 2.1: 2.63%);
  worst register 188.4 um from a cluster (bound 191.4).
- Density: Metal1 to Metal5 45.6, 42.0, 39.5, 45.0, 51.7%, TopMetal1 33.0%.
- DRC 0 markers, LVS clean, coverage 99.1% / 97.8%, mutants 27 of 30 and 19 of 20.
- Port comparison at 12 lanes: 15 of 15 runs (664 s with 4 jobs, long_lanes12 661 s).

Open after this pass: spares stand at 2.92% of the cells against about 2.4%, since the 48 clusters
of the 16-lane grade now serve fewer cells; the case files are not locked yet; the derivative has no
hand-off views.

.. image:: signoff_l12_02_layout.png
