Hand-off views of the release layout
====================================

``make handoff handoff-readback`` ran in the clean clone of commit ``aaaa9f3`` right after its whole
sign-off (signoff_06), on that run's build. Every readback check passed::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 7073 flops listed
   ok   VDD and VSS pins open on TopMetal1 (0.000 um2 under obstructions)
   ok   fast clock-to-output and minimum period below 0.8 of the slow ones at 86 pins, highest 0.51 at ring_clk (3.437 against 6.763 ns)

Worst port slack of the scratch top against the routed block, in ns, for the groups that bind:

=====  ======  ===============  =====  ======  ======
Mode   Corner  Group            Check  Block   Top
=====  ======  ===============  =====  ======  ======
func   slow    inputs_clk       setup  1.314   1.316
func   slow    outputs_clk      setup  1.784   1.781
func   fast    inputs_clk       hold   0.131   0.130
func   fast    outputs_clk      hold   0.095   0.096
shift  fast    inputs_ring_clk  hold   0.081   0.081
=====  ======  ===============  =====  ======  ======

Views
-----

=========================  ===========
File                       Size (byte)
=========================  ===========
pilotfish.gds              47,857,696
pilotfish.lef              57,923
pilotfish_slow.lib         361,456
pilotfish_fast.lib         360,824
pilotfish.v                7,049,229
pilotfish_chains.txt       263
pilotfish_slow.spef        56,042,025
pilotfish_typical.spef     56,042,022
pilotfish_fast.spef        56,042,025
pilotfish_func.sdc         3,779
pilotfish_shift.sdc        1,932
=========================  ===========

The three SPEF files are the one extraction with the kit's rules, and the slow and fast files differ
from the typical one only in their capacitance unit (1.12 and 0.88 pF), as sign-off scales them.
They, the pin places against the floorplan and the LEF's antenna figures were not read back.
