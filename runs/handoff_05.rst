Hand-off views of release 1.2
=============================

``make handoff handoff-readback`` on the build of run signoff_09 (a clean clone of ``4c3f211``) wrote
the views of the respin's layout and read each back, in 42 s.

===========================  ===========  ========================================================
View                         Bytes        Note
===========================  ===========  ========================================================
pilotfish.gds                75,873,736   with the block's metal fill in the top cell
pilotfish.lef                64,906       antenna figures on all 120 signal pins
pilotfish_slow.lib           362,753
pilotfish_fast.lib           362,759
pilotfish.v                  7,136,914    scan netlist
pilotfish_chains.txt         263          889 and 7 x 888 flops
pilotfish_spares.txt         64,067       863 spare cells, ``spare_c35_nand2_1`` left out
pilotfish_slow.spef          60,573,149
pilotfish_typical.spef       60,573,146
pilotfish_fast.spef          60,573,149
pilotfish_func.sdc           3,779
pilotfish_shift.sdc          1,932
===========================  ===========  ========================================================

Read-back::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 7105 flops listed

The row that failed in handoff_04 (``outputs_clk`` setup, func slow, +0.0131 ns) came from the
read-back, not from the model. The scratch top kept only the last bit that it read of each bus from
the LEF as the bus's highest, so it declared ``m_axis_tdata`` and ``s_axis_tdata`` ten bits wide and
left 60 of the 120 signal pins open (warning STA-0200 in each top log); ``m_axis_tdata[32]``, the
block's worst ``clk`` output, was never timed on the top side. The read-back now declares each bus
over its full range and stops if any pin of the block is not on the top's port of its name; a copy
with the old bus code stopped with ``60 of 120 pins of u_pilotfish are not on the top's port of
their name``. On the release 1.1 views the same path then read 2.7130 ns of arrival on the block and
2.7158 ns on the top (the model's arc 2.6794 ns against 2.6772 ns through the tree, flop and output
buffer), and the views were unchanged byte for byte.

Worst difference, top minus block, of each row (ns)::

   group, check            func slow  func fast  shift slow  shift fast
   inputs_clk setup         +0.0024    +0.0013    +0.0005     +0.0008
   inputs_clk hold          -0.0027    -0.0014    -0.0027     -0.0014
   inputs_ring_clk setup    -0.0000    -0.0000    -0.0000     -0.0000
   inputs_ring_clk hold     +0.0000    +0.0000    +0.0000     +0.0000
   outputs_clk setup        -0.0030    -0.0019    -0.0029     -0.0018
   outputs_clk hold         +0.0024    +0.0012    +0.0021     +0.0012
   outputs_ring_clk setup   -0.0009    -0.0005    -0.0006     -0.0006
   outputs_ring_clk hold    -0.0001    -0.0000    -0.0000     -0.0001

The SPEF read-back gave the same figures from the hand-off netlist and SPEF as from the routed
database at all three corners in both modes, to the picosecond (worst setup +0.245, +1.954,
+2.340 ns and hold +0.267, +0.167, +0.096 ns in functional mode; the flow's own extraction, fill
included). It counts 624 drivers without parasitics on both sides: the outputs of the 623 spare
cells still open and the unloaded ``rebuffer151`` of release 1.0. The antenna read-back gave one
violation with the LEF's data, one diode and then none after repair, and none without the data.
