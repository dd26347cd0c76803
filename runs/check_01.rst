Check step on a broken layout
=============================

The check step after stitching was run once on a copy of the placed database with two faults put in
by hand: the flow constraints named a port that does not exist (m_axis_ready for m_axis_tready),
and u_trig_table was turned to R90. It failed on each fault and on the input that the wrong name
left without a delay::

   check: FAIL constraint matches nothing: get_ports m_axis_ready
   check: FAIL timing setup is not clean:
   Warning: There is 1 input port missing set_input_delay.
     m_axis_tready
   check: FAIL macro u_trig_table.u_sram is turned to R90

The floorplan check has its own test in tests/test_check_floorplan.py, with a turned macro and a cell
inside a halo.
