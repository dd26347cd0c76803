Views of the 512-word derivative from a clean build
===================================================

``make rb512-handoff`` and ``make rb512-handoff-readback`` in the clean clone of run signoff_16
(commit ``01114df``), on its build, whose final DEF (6d9745b24e62b3f1...) is that of run
signoff_rb512_02 and of run signoff_17. Both exited 0, with every read-back passing as in run
handoff_rb512_01::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   PIN COMPARISON PASS: 120 signal pins on the reference's edges and layers, in its order along each edge, with its shape sizes (outline 1721.280 x 1141.560, reference 1674.720 x 1118.880)
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 6916 flops listed

Every view but the GDS has the SHA-256 of run handoff_rb512_01, and every read-back report is the
same file byte for byte (timing, SPEF, antenna, pins, release 1.2's pins, views, scan). The GDS
files have the same size (76,403,246 bytes) and differ in 4,476 bytes, the dates of the cells. The
project's per-layer XOR of the two (``$PYTHON_EXE scripts/gds_xor.py``, 6 min 34 s) found no
difference::

   XOR DONE: 0 of 39 layers changed

So the worst read-back rows are those of handoff_rb512_01: port timing -0.0036 ns (outputs of
``clk``, setup, scan shift, slow), SPEF 0.0000 ns, antenna 1 violation mended by 1 diode and none
without the data, pins 120 within the derivative's spans with ``clk`` at 570.78 um.
