Views and read-back of the 12-lane derivative
=============================================

``make l12-handoff`` and then ``make l12-handoff-readback`` on the routed and signed-off database of
run signoff_l12_02 (commit 000f1b3) in ``build/l12/flow``, which neither target rebuilds. The
make rules and scripts were those of the working tree on a2db73b with the derivative's view names
(``VIEW_NAME``), its pin rules (``check_pins.py --section``) and the comparison of pin order
(``compare_pins.py order``) added. Both targets ran on four cores (``taskset -c 0-3``) beside an
8-thread sign-off run of another build. The hand-off took 45.4 s and the read-back 100.3 s.

Every view carries ``l12`` in its file name and the Liberty libraries are ``pilotfish_l12_slow`` and
``pilotfish_l12_fast``, while the LEF macro, Liberty cell, netlist module and GDS top are
``pilotfish``. The two constraint files are copies of ``constraints/handoff_func.sdc`` and
``constraints/handoff_shift.sdc``. Nothing in them depends on the lane count, since they name buses
with wildcards, and the derivative keeps all 120 ports of the 16-lane grade with the same bus widths.

Every read-back passed::

   PORT TIMING PASS: top within 0.01 ns of the block and met, 0 rows failed
   SPEF TIMING PASS: netlist and SPEF within 0.01 ns of the routed database, 0 rows failed
   ANTENNA PASS: 0 failed
   PIN PLACES PASS: 0 failed
   PIN COMPARISON PASS: 120 signal pins on the reference's edges and layers, in its order along each edge, with its shape sizes (outline 1650.240 x 1073.520, reference 1674.720 x 1118.880)
   VIEWS PASS: 0 failed
   SCAN NETLIST PASS: 8 chains, 6085 flops listed

Worst difference of each row, top from the LEF and Liberty against the block, in ns (``timing.rpt``):

======================  =================  =================  =================  =================
Mode, corner            inputs_clk         outputs_clk        inputs_ring_clk    outputs_ring_clk
                        setup / hold       setup / hold       setup / hold       setup / hold
======================  =================  =================  =================  =================
func slow               +0.0038 / -0.0042  -0.0051 / +0.0038  0.0000 / 0.0000    -0.0006 / -0.0001
func fast               +0.0025 / -0.0027  -0.0034 / +0.0022  0.0000 / 0.0000    -0.0005 / 0.0000
shift slow              +0.0032 / -0.0042  -0.0052 / +0.0037  0.0000 / 0.0000    -0.0007 / 0.0000
shift fast              +0.0022 / -0.0027  -0.0033 / +0.0023  0.0000 / 0.0000    -0.0005 / 0.0000
======================  =================  =================  =================  =================

The worst row is -0.0052 ns (outputs of ``clk``, setup, scan shift, slow), against -0.0037 ns in
handoff_07. The least setup slack is that of the ``clk`` inputs at func slow, +0.494 ns on the block
and +0.498 ns on the top (``m_axis_tready``), and the least hold slack +0.076 ns on both sides, on the
``ring_clk`` inputs at shift fast (``ring_rst_n``). Under the constraints it was signed off with, the
block gives +0.420 ns on the ``clk`` inputs and +0.825 ns on the ``clk`` outputs at func slow.

The SPEF read-back differs by +0.0000 ns in every row of all six sessions, with 624 drivers without
parasitics on both sides (the spare cells' outputs). Worst slacks of the design (ns):

==========  ==================  ==================  ==================
Mode        Slow, setup / hold  Typical             Fast
==========  ==================  ==================  ==================
func        +0.314 / +0.290     +1.125 / +0.167     +1.498 / +0.091
shift       +13.860 / +0.231    +15.779 / +0.142    +16.852 / +0.076
==========  ==================  ==================  ==================

The other views, each with its closest figure:

- Antenna: 629.54 um of Metal3 into ``s_axis_tvalid`` (gate area 0.3146 um2), cumulative ratio 405.51
  against 200 with the LEF's data, one diode (sg13g2_antennanp) and then no violation, and no
  violation without the data.
- Pin places, against Floorplan, 12-lane derivative, Pins: centres 444.36 to 656.88 um (west, span
  357.32 to 657.32), 864.36 to 919.80 um (east, 860.96 to 940.96), 688.32 to 848.64 um (north, 688.24
  to 850.96) and 799.68 to 1,218.72 um (south, 799.28 to 1,218.80). The closest neighbours stand
  0.84 um apart on Metal3, the least that two tracks allow, and ``clk`` is at 536.760 um, the middle
  of the west edge.
- Views: LEF macro 1,650.24 x 1,073.52 um, GDS top ``pilotfish`` on the same outline with the six
  SRAMs, obstructions open only round the pins, fast clock-to-output and minimum period at most 0.53 of
  the slow ones (``ring_clk``, 3.331 against 6.285 ns).
- Scan: chains 0 to 4 traced at 761 flops and 5 to 7 at 760, as listed.

Each new or changed check was run once on a bad input and failed. ``compare_pins.py order`` failed a
copy of the LEF with ``ring_in`` and ``ring_out`` swapped ("north edge: pin 11 along the edge is
ring_out, reference ring_in"). ``check_pins.py --section`` failed a copy with ``irq`` moved 160 um east
(874.240 um, outside 688.24 to 850.96), and the LEF itself failed the 16-lane grade's pin rules (east
pins below 906.32 um, ``clk`` not at 559.44 um). ``compare_pins.py check`` failed the LEF against
release 1.2's places (211 shapes of the list and 208 of the LEF differ). The views check failed a
slow model whose library was renamed ``pilotfish_slow``, and the read-back target stopped on a folder
without ``pilotfish_l12.lef``. The script changes have their tests in ``tests/test_derivative_pins.py``
and ``tests/test_view_names.py``.

View sizes in bytes: pilotfish_l12.gds 68,901,774; pilotfish_l12.lef 65,807; pilotfish_l12_slow.lib
364,245; pilotfish_l12_fast.lib 363,785; pilotfish_l12.v 6,551,573; pilotfish_l12_chains.txt 263;
pilotfish_l12_spares.txt 64,143 (864 cells); pilotfish_l12_slow.spef 48,999,133;
pilotfish_l12_typical.spef 48,999,130; pilotfish_l12_fast.spef 48,999,133; pilotfish_l12_func.sdc
3,774; pilotfish_l12_shift.sdc 1,932.

Not run: the 16-lane ``make handoff``, since ``build/flow`` holds no routed database. Its command
lines were compared instead: ``make -n handoff`` and ``make -n handoff-readback`` print the same
commands as before the change. The views were not read by any timing tool other than the layout
tool's.
