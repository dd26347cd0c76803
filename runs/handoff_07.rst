Views and read-back of release 2.1
==================================

``make handoff handoff-readback`` on the build of run signoff_13 (clean clone of ``4f3934a``, the
release commit, whose tree differs from ``69c0a91`` only in ``runs/signoff.csv``). Every read-back
passed::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   PIN COMPARISON PASS: outline and 122 pins (255 shapes) as the reference
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 6841 flops listed

The pin comparison reads the new LEF against release 1.2's pin list (``flow/pins_release_1.2.txt``):
the outline, and the name, direction, use, layer, edge and shape of every pin, supply pins included,
are those of release 1.2, and so of release 2.0.

Worst difference of each row, top from the LEF and Liberty against the block, in ns (``timing.rpt``):

======================  =================  =================  =================  =================
Mode, corner            inputs_clk         outputs_clk        inputs_ring_clk    outputs_ring_clk
                        setup / hold       setup / hold       setup / hold       setup / hold
======================  =================  =================  =================  =================
func slow               +0.0025 / -0.0028  -0.0036 / +0.0026  0.0000 / 0.0000    -0.0008 / -0.0001
func fast               +0.0014 / -0.0015  -0.0021 / +0.0013  0.0000 / 0.0000    -0.0006 / 0.0000
shift slow              +0.0021 / -0.0028  -0.0037 / +0.0023  0.0000 / 0.0000    -0.0007 / 0.0000
shift fast              +0.0013 / -0.0015  -0.0021 / +0.0013  0.0000 / 0.0000    -0.0006 / 0.0000
======================  =================  =================  =================  =================

At func slow the block's own timing gives setup slacks of +0.588 ns on the ``clk`` inputs and
+0.853 ns on the ``clk`` outputs, and the views give +0.663 and +0.886 ns. The SPEF read-back differs by 0.0000 ns in every row, at all three
corners and in both modes. The antenna read-back finds the rule broken on one long wire of the
scratch top with the LEF's data, one diode mends it, and without the data the same wire passes.

View sizes in bytes: pilotfish.gds 74,390,178; pilotfish.lef 64,810; pilotfish_slow.lib 364,975;
pilotfish_fast.lib 365,274; pilotfish.v 7,118,348; pilotfish_chains.txt 263 (856, 7 x 855);
pilotfish_spares.txt 64,139 (864 cells); pilotfish_slow.spef 56,286,694; pilotfish_typical.spef
56,286,691; pilotfish_fast.spef 56,286,694; pilotfish_func.sdc 3,774; pilotfish_shift.sdc 1,932.
The read-back took 30 s.
