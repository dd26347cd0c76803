Views of the 512-word derivative
================================

``make rb512-handoff`` and ``make rb512-handoff-readback`` on the build of run signoff_rb512_02
(working build of commit 5e52a88, SIGNOFF PASS with every own check), on commit 8e587db, whose hand-off
targets, constraint files and read-back scripts are those of that run. Both exited 0::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   PIN COMPARISON PASS: 120 signal pins on the reference's edges and layers, in its order along each edge, with its shape sizes (outline 1721.280 x 1141.560, reference 1674.720 x 1118.880)
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 6916 flops listed

Every check of run handoff_l12_03 ran on the derivative's views, with the pin places held to its own
section of the floorplan chapter (512-word report buffer derivative) and release 1.2's pins compared
in edge, layer, shape and order. Every file name and Liberty library carries ``rb512``; the LEF macro,
Liberty cell and GDS top are ``pilotfish``. Both constraint files carry the report buffer's multicycle
(setup 2, hold 1 at the launch edge) with its reason.

Worst top-minus-block difference of each ``clk`` port-timing row (ns), setup / hold:

==================  ===================  ===================  ===================
func slow           func fast            shift slow           shift fast
inputs_clk /        inputs_clk /         inputs_clk /         inputs_clk /
outputs_clk         outputs_clk          outputs_clk          outputs_clk
==================  ===================  ===================  ===================
+0.0025 / -0.0028,  +0.0013 / -0.0015,   +0.0020 / -0.0028,   +0.0012 / -0.0015,
-0.0035 / +0.0025   -0.0021 / +0.0012    -0.0036 / +0.0022    -0.0020 / +0.0013
==================  ===================  ===================  ===================

The ``ring_clk`` rows differ by at most 0.0007 ns and the SPEF read-back by 0.0000 ns in every row.
The worst row is -0.0036 ns (outputs of ``clk``, setup, scan shift, slow). The antenna read-back found
1 violation with the LEF's antenna data, mended by 1 diode, and none without it. Pins: 120 within the
derivative's spans, ``clk`` at 570.78 um on the middle of the west edge, at least two tracks apart.
The scan netlist holds 8 chains of 865 (0 to 3) and 864 (4 to 7) flops, 6,916 in all, traced at their
listed lengths.

The views' virtual clocks take the block's mean clock arrival: 1.480 ns on ``clk`` and 1.468 ns on
``ring_clk`` at the slow corner, 0.623 and 0.604 ns at the fast corner.

SHA-256 of the views (first 16 digits), for comparison with a later build of the same layout::

   9e386cc575c41794  pilotfish_rb512.gds
   c86f1e736c5dbcca  pilotfish_rb512.lef
   e7ea90a95caa0c1b  pilotfish_rb512.v
   f70b65cbfd7b990c  pilotfish_rb512_chains.txt
   c303dcf56a626090  pilotfish_rb512_fast.lib
   61089d8772140b54  pilotfish_rb512_fast.spef
   b14cc8dc94114bf1  pilotfish_rb512_func.sdc
   072594884028dc0d  pilotfish_rb512_shift.sdc
   675752e88ff4a49c  pilotfish_rb512_slow.lib
   9c08cc9ec87bcd36  pilotfish_rb512_slow.spef
   9f9562ecaaf0a4d3  pilotfish_rb512_spares.txt
   de6fc2f22cecd398  pilotfish_rb512_typical.spef

The final DEF of this build is 6d9745b24e62b3f1... File sizes, the pin list and the clock figures are
in the integration notes (512-word report buffer derivative).
