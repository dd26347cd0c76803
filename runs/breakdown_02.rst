Power breakdown of release 2.1
==============================

``make power-breakdown`` on the build of run signoff_13 (release commit ``4f3934a``), as in run
breakdown_01 for release 2.0: the routed netlist, DEF and typical parasitics, the gate-level dumps
of the ``workload`` and ``tracking`` runs, and sign-off's per-instance table of its workload run.
Every table equals its own tool's total::

   BREAKDOWN PASS: full load 46.431 mW, tracking 16.646 mW, before 2.624 mW, after 4.188 mW, whole run 30.703 mW, sign-off 30.174 mW

Power by unit, mW, SRAM macros included, with release 2.0's figure of breakdown_01 in brackets:

====================================  ===============  ==============  ====================
Unit                                  Full load        Tracking        Sign-off, whole run
====================================  ===============  ==============  ====================
lanes, 16 together                    18.65 (30.50)    4.83 (7.57)     11.69 (21.02)
coarse bank                           8.92 (16.45)     0.12 (0.07)     5.71 (11.47)
sample distribution                   6.95 (7.05)      3.59 (3.32)     4.47 (4.96)
period processor                      6.46 (9.39)      3.90 (9.05)     4.05 (6.73)
scheduler                             0.08 (1.92)      0.07 (1.95)     0.06 (1.39)
register file and ring                0.14 (0.32)      0.13 (0.32)     0.18 (0.36)
SRAM macros                           3.07 (3.73)      2.03 (2.38)     2.12 (2.65)
SRAM wrappers                         0.57 (0.64)      0.42 (0.50)     0.45 (0.52)
clock trunk, above the unit gates     1.56 (1.06)      1.54 (1.07)     1.45 (1.02)
rest                                  0.03 (0.04)      0.01 (0.02)     0.02 (0.03)
total                                 46.43 (71.12)    16.65 (26.24)   30.17 (50.14)
====================================  ===============  ==============  ====================

By kind at full load: clock network 11.42 mW (17.23), registers 25.57 mW (41.66), combinational
logic 6.37 mW (8.49), SRAMs 3.07 mW (3.73). Over sign-off's whole run: 7.84, 16.31, 3.92 and
2.12 mW (12.95, 29.32, 5.23 and 2.65).

The workload run cut at the first rise and the last fall of ``s_axis_tvalid``:

==================  ======  ===============  ===========  ============
Window              Time    mW               Energy (nJ)  Energy share
==================  ======  ===============  ===========  ============
before the stream   25.6%   2.62 (3.00)      345.3        2.2%
stream              63.3%   46.43 (71.12)    15095.8      96.3%
after the stream    11.1%   4.19 (49.42)     238.6        1.5%
==================  ======  ===============  ===========  ============

After the last sample the engine now stands still: the time after the stream draws 4.19 mW
against 49.42 mW, of which the clock trunk 1.36 mW and the coarse bank's control and judge 1.26 mW.
The clock trunk grew from 1.06 to 1.56 mW at full load, because the root of the tree reaches 137
clock gates against 73; before the stream, with the engine off, it is half of the power.
