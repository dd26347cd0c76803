Hand-off views of release 1.1
=============================

``make handoff handoff-readback`` on the build of run signoff_07 (commit ``52bd0ee``, whose changes
after the build of signoff_07 touch no stage) wrote the views of the ECO layout and read each back.
The read-back times the routed side from the ECO's own database; an earlier read-back on commit
``c7bce6a`` took that side from release 1.0's database in two of its sessions, failed 28 of 32
rows, and led to that fix.

===========================  ===========  ========================================================
View                         Bytes        Note
===========================  ===========  ========================================================
pilotfish.gds                61,274,272   with the block's metal fill in the top cell
pilotfish.lef                64,906       antenna figures on all 120 signal pins
pilotfish_slow.lib           361,912
pilotfish_fast.lib           361,579
pilotfish.v                  7,136,852    scan netlist
pilotfish_chains.txt         263          889 and 7 x 888 flops
pilotfish_spares.txt         64,138       864 spare cells
pilotfish_slow.spef          60,567,673
pilotfish_typical.spef       60,567,670
pilotfish_fast.spef          60,567,673
pilotfish_func.sdc           3,779
pilotfish_shift.sdc          1,932
===========================  ===========  ========================================================

Read-back::

   PORT TIMING FAIL: top within 0.01 ns of the block and met, 1 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 7105 flops listed

The failing row::

   mode  corner group             check        own    block      top  top-block
   func  slow   outputs_clk       setup      1.738    1.771    1.784    +0.0131  FAIL

The scratch top built from the LEF and the slow Liberty reads the worst output of ``clk`` 13 ps
better than the routed block: the block's worst port is ``m_axis_tdata[32]`` (1.771 ns) and the
top's ``m_axis_tvalid`` (1.784 ns; the block gives it 1.787 ns), so the model is 13 ps optimistic on
``m_axis_tdata[32]`` at least. The other 31 rows of both modes and both corners lie within 0.01 ns.
The cause was not found, and the row stands in the pending list. In release 1.0 (handoff_03) every
row lay within the tolerance.

The SPEF read-back gave the same figures from the hand-off netlist and SPEF as from the routed
database at all three corners in both modes (worst setup +0.281, +1.958, +2.343 ns and hold +0.255,
+0.160, +0.089 ns in functional mode; these are the flow's own extraction, fill included). It
counts 625 drivers without parasitics on both sides: the outputs of the 624 spare cells, which are
left open, and the unloaded ``rebuffer151`` of release 1.0. The antenna read-back gave one
violation with the LEF's data, one diode and then none after repair, and none without the data.
