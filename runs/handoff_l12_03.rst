Views of the derivative on the 3:2 outline
==========================================

``make l12-handoff`` and ``make l12-handoff-readback`` on the build of run signoff_15 (clean clone of
``8c31226``), right after its sign-off. Both exited 0::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   PIN COMPARISON PASS: 120 signal pins on the reference's edges and layers, in its order along each edge, with its shape sizes (outline 1608.480 x 1073.520, reference 1674.720 x 1118.880)
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 6085 flops listed

Every check of run handoff_l12_02 ran on the new views. Every view except the GDS is byte for byte
the file written on main from a layout with the same final DEF while the outline was chosen; the GDS
files have the same size (67,509,646 bytes) and differ in their bytes, and were not compared shape
by shape. The 16-lane views were not written again, since the 16-lane final DEF is release 3.0's
(run signoff_15); those of run handoff_08 stand.

Worst top-minus-block difference of each ``clk`` port-timing row (ns), setup / hold:

==========  ===================  ===================  ===================  ===================
Release     func slow            func fast            shift slow           shift fast
            inputs_clk /         inputs_clk /         inputs_clk /         inputs_clk /
            outputs_clk          outputs_clk          outputs_clk          outputs_clk
==========  ===================  ===================  ===================  ===================
3.1         +0.0009 / -0.0011,   +0.0004 / -0.0004,   -0.0004 / -0.0011,   -0.0001 / -0.0004,
            -0.0019 / +0.0010    -0.0010 / +0.0004    -0.0018 / +0.0007    -0.0010 / +0.0004
3.0         +0.0038 / -0.0042,   +0.0025 / -0.0027,   +0.0032 / -0.0042,   +0.0022 / -0.0027,
(l12_02)    -0.0051 / +0.0038    -0.0034 / +0.0022    -0.0052 / +0.0037    -0.0033 / +0.0023
==========  ===================  ===================  ===================  ===================

The ``ring_clk`` rows differ by at most 0.0008 ns, and the SPEF read-back by 0.0000 ns in every row.
The worst row is -0.0019 ns (outputs of ``clk``, setup, functional mode, slow), against -0.0052 ns
for release 3.0. The antenna read-back found 1 violation with the LEF's antenna data, mended by 1
diode, and none without it. Pins: 120 within the derivative's spans, ``clk`` at 536.76 um, at least
two tracks apart (closest 0.84 um on the west and east edges, 0.96 um on the north and south edges).

The views' virtual clocks take the block's mean clock arrival: 1.367 ns on ``clk`` and 1.352 ns on
``ring_clk`` at the slow corner, 0.862 and 0.843 ns at the typical corner, 0.574 and 0.555 ns at the
fast corner.

File sizes and the pin list are in the integration notes (12-lane derivative).
