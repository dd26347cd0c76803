Hand-off views of the signed-off build
======================================

``make handoff handoff-readback`` ran in the clean clone of commit ``cfd9829`` right after its whole
sign-off (signoff_05), on that run's build. Writing the views took 5 s and reading them back 12 s,
and every readback check passed::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 7073 flops listed

The LEF now leaves the VDD and VSS pin shapes open on TopMetal1 (run handoff_01), and the readback
checks that no obstruction covers them::

   ok   VDD and VSS pins open on TopMetal1 (0.000 um2 under obstructions)
   ok   fast clock-to-output and minimum period below 0.8 of the slow ones at 86 pins, highest 0.53 at ring_clk (3.180 against 5.952 ns)

Worst port slack of the scratch top against the routed block, in ns, for the groups that bind:

=====  ======  ===============  =====  ======  ======
Mode   Corner  Group            Check  Block   Top
=====  ======  ===============  =====  ======  ======
func   slow    inputs_clk       setup  1.258   1.259
func   slow    outputs_clk      setup  1.467   1.465
func   fast    inputs_clk       hold   0.130   0.130
func   fast    outputs_clk      hold   0.111   0.112
shift  fast    inputs_ring_clk  hold   0.063   0.063
=====  ======  ===============  =====  ======  ======

Views
-----

=========================  ===========
File                       Size (byte)
=========================  ===========
pilotfish.gds              47,395,088
pilotfish.lef              58,236
pilotfish_slow.lib         361,409
pilotfish_fast.lib         360,768
pilotfish.v                7,027,005
pilotfish_chains.txt       263
pilotfish_slow.spef        55,468,739
pilotfish_typical.spef     55,468,736
pilotfish_fast.spef        55,468,739
pilotfish_func.sdc         3,779
pilotfish_shift.sdc        1,932
=========================  ===========

The three SPEF files are the one extraction with the kit's rules, and the slow and fast files differ
from the typical one only in their capacitance unit (1.12 and 0.88 pF), as sign-off scales them.
They, the pin places against the floorplan and the LEF's antenna figures were not read back.
