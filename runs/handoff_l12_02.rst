Views of both grades from the signed-off checkout
=================================================

``make handoff`` and ``make handoff-readback``, then ``make l12-handoff`` and
``make l12-handoff-readback``, on the build of run signoff_14 (clean clone of ``5f7e3f6``), right
after its sign-off. This record covers both grades' views; handoff_08 names the 16-lane part of it.
Both targets exited 0 for both grades::

   pilotfish_l12
   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   PIN COMPARISON PASS: 120 signal pins on the reference's edges and layers, in its order along each edge, with its shape sizes (outline 1650.240 x 1073.520, reference 1674.720 x 1118.880)
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 6085 flops listed
   pilotfish_160
   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   PIN COMPARISON PASS: outline and 122 pins (255 shapes) as the reference
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 6841 flops listed

Every view of the derivative except the GDS is byte for byte the file of run handoff_l12_01, which
was written from run signoff_l12_02's database, and every 16-lane view except the GDS is byte for
byte the one written on main in this step from a layout with the same final DEF. The GDS files have
the same sizes (68,901,774 and 74,390,178 bytes) and differ in their bytes; they were not compared
shape by shape here.

Worst top-minus-block difference of each port-timing row (ns), setup / hold:

==========  ===================  ===================  ===================  ===================
Grade       func slow            func fast            shift slow           shift fast
            inputs_clk /         inputs_clk /         inputs_clk /         inputs_clk /
            outputs_clk          outputs_clk          outputs_clk          outputs_clk
==========  ===================  ===================  ===================  ===================
16 lanes    +0.0025 / -0.0028,   +0.0014 / -0.0015,   +0.0021 / -0.0028,   +0.0013 / -0.0015,
            -0.0036 / +0.0026    -0.0021 / +0.0013    -0.0037 / +0.0023    -0.0021 / +0.0013
12 lanes    +0.0038 / -0.0042,   +0.0025 / -0.0027,   +0.0032 / -0.0042,   +0.0022 / -0.0027,
            -0.0051 / +0.0038    -0.0034 / +0.0022    -0.0052 / +0.0037    -0.0033 / +0.0023
==========  ===================  ===================  ===================  ===================

The ``ring_clk`` rows differ by at most 0.0008 ns, and the SPEF read-back by 0.0000 ns in every row of
both grades. The worst row is -0.0052 ns at 12 lanes (outputs of ``clk``, setup, shift slow) and
-0.0037 ns at 16 lanes, both within 0.01 ns. The figures of each view and the checks that were seen
to fail on bad inputs are in run handoff_l12_01.
