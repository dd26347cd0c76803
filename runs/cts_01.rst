Clock tree, port buffers and hold
=================================

The tree stage builds the ``clk`` and ``ring_clk`` trees on the stitched placement, reads the
constraints again with the tree built (so that the port budgets count from the mean arrival), and
repairs limits, setup and hold with the slow and the fast Liberty loaded together.

Memory clocks
-------------

With the six memories balanced into the tree like registers, the first tree clocked every memory but
the report buffer after its capture registers, by up to 131 ps at the slow corner (memory clock pin,
late arrival, against the earliest capture register)::

   u_trig_table   slow memory 1.614  first capture 1.482  lead -0.131 ns
   u_dwell_store  slow memory 1.550  first capture 1.450  lead -0.100 ns

The memory clock pins are now taken off the clock before the tree is built, and each is joined to
the net that clocks its capture gate afterwards. The memory then leads its capture registers by the
gate delay and the leaf buffers below it:

==============  ============================  ============================
Memory          lead at slow, before / after  lead at fast, before / after
==============  ============================  ============================
u_cand_list     -0.049 / +0.364 ns            -0.019 / +0.150 ns
u_code_table    -0.016 / +0.346 ns            -0.003 / +0.142 ns
u_dwell_store   -0.100 / +0.550 ns            -0.039 / +0.234 ns
u_hyp_table     -0.039 / +0.533 ns            -0.016 / +0.225 ns
u_report_buf    +0.001 / +0.529 ns            +0.012 / +0.210 ns
u_trig_table    -0.131 / +0.407 ns            -0.056 / +0.168 ns
==============  ============================  ============================

The early memory clock also shortens the hold into the SRAM inputs. The slow Liberty asks about
0.8 ns of hold at A_DIN, and with the memory clock 0.4 to 0.5 ns ahead of the launching registers
the tree stage needed 86 hold buffers and the global-route stage 90 more, against the 650 delay
cells that the outline holds for them. The worst hold ends into the memories after repair (tree stage, estimated wires)::

   slow  u_cand_list.u_sram/A_DIN[31]     required 1.914  arrival 2.161  slack 0.247
   slow  u_report_buf.u_sram/A_DIN[32]    required 1.911  arrival 2.189  slack 0.278
   slow  u_hyp_table.u_sram/A_DIN[22]     required 1.982  arrival 2.261  slack 0.279
   slow  u_code_table.u_sram/A_ADDR[1]    required 1.930  arrival 2.221  slack 0.291
   fast  u_dwell_store.u_sram/A_DIN[14]   required 0.947  arrival 1.049  slack 0.101
   fast  u_cand_list.u_sram/A_DIN[31]     required 0.864  arrival 0.966  slack 0.102
   fast  u_hyp_table.u_sram/A_DIN[22]     required 0.924  arrival 1.026  slack 0.102

The fast corner binds, at the hold margin of 0.1 ns that the repair keeps.

Port buffers
------------

Sign-off's electrical check asks for a buffer at every port that switches. buffer_ports after the
stitch step put sg13g2_buf_4 on 32 inputs and 84 outputs, but in one run it passed over
``ring_rst_n``, which then met the reset synchronizer's first flop directly, and the hold repair
turned some port buffers into delay cells (``s_axis_tdata[0]`` met a sg13g2_dlygate4sd2_1). An input
still bare now gets its buffer by insert_buffer, and every port buffer is kept out of later repairs.
The stage fails if any port other than the clocks meets a cell that is not a buffer, an inverter or a
delay cell.

Ring tree in scan shift
-----------------------

The first whole timing run at sign-off met every functional check, and failed hold in scan shift
only::

   fail hold/shift/slow_1p08V_125C: -0.28848 ns (at least 0), u_ring_if.request_frame[43]$_DFF_P_/Q to u_reg_file.table_select[1]$_DFFE_PN0P_/D; 41 of 14550 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.20727 ns (at least 0), ... 120 of 14550 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.00066 ns (at least 0), u_ring_if.request_frame[20]$_DFF_P_/Q to scan_out[3]

In shift both clocks come from the tester in phase, and the ring tree (103 registers, 0.79 ns at
slow) arrived 0.77 ns before the core tree (1.56 ns). The flow's constraints treat the two clocks
as unrelated, as they are in functional operation, so the repair never saw these paths. Buffers
(sg13g2_buf_2) are now added at the ``ring_clk`` root until the two mean arrivals are within
0.05 ns at the slow corner. Seven were needed, and the same timing run then passed 42 of 42 slack
items with a worst hold of +0.034 ns.

Results
-------

==============================  ==========  ==========
Figure                          slow        fast
==============================  ==========  ==========
Setup WNS, tree stage           +0.603 ns   +2.297 ns
Hold WNS, tree stage            +0.247 ns   +0.100 ns
TNS, setup and hold             0           0
==============================  ==========  ==========

The ``clk`` tree has 1,315 buffers, a latency of 1.51 to 1.60 ns and 89 ps of skew at the slow
corner, with at most 85 ps of slew at a register. Every clock net drives at most 8 pins. The
``scan_en`` tree has 1,256 buffers and inverters and reaches 7,141 scan flops and clock gates with
at most 8 loads on a net. The registers on port paths lie within 0.054 ns of the mean arrival of
``clk`` and 0.009 ns of ``ring_clk``.
