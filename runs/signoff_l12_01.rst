First whole sign-off run of the 12-lane derivative
==================================================

Run signoff_l12_01: ``signoff run signoff/pilotfish_l12.toml`` on the layout of commit b5ff1cb (the
frozen outline of run outline_02, built by ``make l12-route``), with the 12-lane case files of
commit e50fc1e. The own checks were not part of this run; they ran in run signoff_l12_02.

Verdict: SIGNOFF FAIL, 26 checks passed, 4 failed (power, ir, goals, record), 4 not applicable
(frozen, rebuilt, levels, faults), in 2,145 s while other simulations shared the machine.

Failing items by class
----------------------

=============  ==========================================  ==========================================
Class          Items                                       Cause and what was done
=============  ==========================================  ==========================================
Configuration  power: run; ir: run                         The power settings named the workload
                                                           ``test=workload,cases=tests/cases/l12/``.
                                                           Sign-off names the runs without the case
                                                           folder, ``test=workload,cases=``, so no
                                                           run matched and neither check could run.
                                                           The derivative's power file now leaves
                                                           the workload to sign-off's default
                                                           (commit 3ea2a23; design review L3).
Goals          goals: power_mw                             No figure, since power did not run.
Record         record: run                                 ``runs/signoff.csv`` had no row for
                                                           ``pilotfish_l12``; the next run records
                                                           one.
=============  ==========================================  ==========================================

No timing, physical, function or equivalence item failed: lock, design, size, placement, bench,
structure, grid, antenna, crossings, parasitics, electrical, corners, slack, equiv, coverage,
macros, constrained, exceptions, clocks, sdc, gatesim, rtl, mutants, routing, lvs and drc passed.

Figures
-------

Sign-off's figures line of the run::

   bench_hypothesis_cycles=1360 bench_lanes=12 bench_dwell_periods=64 synth_cells=26519
   die_area_um2=1.7716e+06 core_area_um2=1.7489e+06 cell_area_um2=6.7427e+05 wire_length_um=2.122e+06
   period_ns=6.25 setup_slack_ns=0.43087 hold_slack_ns=0.051223 timed_endpoints=37218 exceptions=12
   excepted_endpoints=1158 max_delays_ns=56.25 hypothesis_rate=1

Size noted 25,531 of the 53,000 cells planned. Coverage 99.1% of lines and 97.8% of branches;
mutants 27 of 30 and 19 of 20, with survivors 3, 5, 16 and 108 at the places of release 2.1's
survivors 3, 5, 16 and 109.
