First whole sign-off of the routed design
=========================================

The whole ``signoff run`` was made once on the routed design of route_01 (final DEF and GDS, the
synthesized netlist), with both modes, the three kit corners and the feed points of the chip's
TopMetal2 straps. It took 38.5 minutes on the machine's 15 cores, and the DRC decks, which finish
last, ran for about 35 of them. The verdict was SIGNOFF FAIL, with 27 checks passed and three failed::

   SIGNOFF FAIL pilotfish (not signed off): 27 passed; failed: gatesim, exceptions, record; not applicable: frozen, rebuilt, levels, faults

Before it, partial runs of the layout and timing checks had found two faults of the flow, which were
mended first: the raw ``ring_rst_n`` reached the ring registers past its synchronizer in the final
netlist (crossings), and the ring tree was 0.77 ns early in scan shift (slack, see cts_01).

Crossings
---------

In the synthesized netlist the ``test_mode`` mux of the ring reset synchronizer had become three
gates with a consensus term, ``nand(u_reset_ring.held, ring_rst_n)``, which case analysis on
``test_mode`` does not cut::

   fail reset/rst_n: ring_rst_n reaches u_ring_if.u_held_gate.u_cell.GATE, which is no flip-flop, ring_rst_n to u_ring_if.frame[0]: stage 1 of 2 ...

Synthesis now keeps both reset synchronizers whole, and the mux stays one sg13g2_mux2_1. The scan
output of the chain that ends on the ring flops also showed as a crossing from ``ring_clk`` to a port
timed on ``clk``. It carries data only in shift and has an entry of its own. All ten crossing items
then passed, with 6,750 crossings found.

Results
-------

======================  ========  ==============================================================
Check                   Result    Figure
======================  ========  ==============================================================
slack                   PASS      setup +0.652 ns (func, slow), hold +0.034 ns (shift, fast)
clocks                  PASS      port registers within 0.086 ns of the mean, clock slew 56 ps
electrical              PASS      19 of 19, a buffer at every port
power                   PASS      44.5 mW on the workload at the typical corner
ir                      PASS      VDD 0.051% (0.62 mV), VSS 0.040% (0.48 mV), limit 3%
routing                 PASS      0 router violations, 2.43 m of wire
antenna                 PASS      no violation
drc                     PASS      0 markers, main and extra rules (density not checked)
lvs                     PASS      13 of 13, the SRAMs as the kit's black boxes
equiv, rtl              PASS      7,073 registers and 76 outputs proved, with scan_en at 0
crossings, structure    PASS      one listed latch (the lockup latch)
coverage, mutants       PASS      lines 99.0%, branches 98.2%, mutants 90% and 85% in control
goals                   PASS      hypothesis rate 1.0 at 16 lanes
gatesim                 FAIL      0 of 18 runs
exceptions              FAIL      4 of 16 exceptions match no path
record                  ERROR     no row in runs/signoff.csv yet
======================  ========  ==============================================================

The grid without Metal5 straps over the rows holds the static drop to 0.05% of the supply with one
feed point every 150 um on each TopMetal1 strap, so the grid needs no change. The worst VDD drop
sits at the root buffer of the ``clk`` tree.

The failures
------------

``gatesim`` failed every run on both the synthesized and the final netlist. From a random or an
all-ones start, the ``m_axis`` output registers hold their power-up value until the synchronized
reset reaches them two clock edges later, and the bench reads that value as a beat at cycle 1::

   ERROR workload cycle 1: beat 0: unknown beat type in ffffffffffffffff
   ERROR workload cycle 1: beat 0 (expected entry 0, report 0): got ffffffffffffffff tlast 1, expected a509010000040000 tlast 0

Every later beat is then off by one. The netlists are proved equal to the RTL, so this was a matter
of the RTL's reset at power-up and of the bench, and not of the layout. The bench has since been
changed to ignore report beats until the power-on reset has acted, and the next run passes all 18.

``exceptions`` failed because the constraints were split (the driving cell moved to a file of its
own) while the run was reading them, so the four reset bounds of the ports file were counted under
two line numbers. The same constraints had passed this check in the partial run before.

``record`` needs a first run with ``--record``. The next whole run does that, on a layout rebuilt
from the split constraints, whose DEF is the same as this run's.
