Views and read-back of release 2.0
==================================

``make handoff handoff-readback`` on the build of run signoff_12 (clean clone of ``c6e7258``, the
release commit, whose tree differs from ``301689f`` only in ``runs/signoff.csv``). Every read-back
passed::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   PIN COMPARISON PASS: outline and 122 pins (255 shapes) as the reference
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 7183 flops listed

The pin comparison reads the new LEF against release 1.2's pin list (``flow/pins_release_1.2.txt``):
the outline, and the name, direction, use, layer, edge and shape of every pin, supply pins included,
are those of release 1.2.

Worst difference of each row, top from the LEF and Liberty against the block, in ns (``timing.rpt``):

======================  =================  =================  =================  =================
Mode, corner            inputs_clk         outputs_clk        inputs_ring_clk    outputs_ring_clk
                        setup / hold       setup / hold       setup / hold       setup / hold
======================  =================  =================  =================  =================
func slow               +0.0028 / -0.0031  -0.0038 / +0.0028  0.0000 / 0.0000    -0.0010 / -0.0001
func fast               +0.0016 / -0.0018  -0.0023 / +0.0015  0.0000 / 0.0000    -0.0006 / 0.0000
shift slow              +0.0015 / -0.0031  -0.0040 / +0.0025  0.0000 / 0.0000    -0.0006 / 0.0000
shift fast              +0.0011 / -0.0018  -0.0024 / +0.0015  0.0000 / 0.0000    -0.0006 / -0.0001
======================  =================  =================  =================  =================

The block's own worst port slacks at func slow are +0.555 ns on the ``clk`` inputs (setup) and
+1.054 ns on the ``clk`` outputs. The SPEF read-back differs by 0.0000 ns in every row, at all three
corners and in both modes. The antenna read-back finds the rule broken on one long wire of the
scratch top with the LEF's data, one diode mends it, and without the data the same wire passes.

View sizes in bytes: pilotfish.gds 76,257,714; pilotfish.lef 65,002; pilotfish_slow.lib 364,467;
pilotfish_fast.lib 366,215; pilotfish.v 7,296,627; pilotfish_chains.txt 263 (7 x 898, 897);
pilotfish_spares.txt 64,139 (864 cells); pilotfish_slow.spef 58,737,787; pilotfish_typical.spef
58,737,784; pilotfish_fast.spef 58,737,787; pilotfish_func.sdc 3,774; pilotfish_shift.sdc 1,932.
