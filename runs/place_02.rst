Placement with the platform views
=================================

With the platform's views sign-off read the DEF. A later RTL (26,218 cells, 6,253 flops) placed at a
starting utilization of 56.4% and passed the check step, the floorplan check and the proof, but the
flow constraints missed setup by 0.058 ns. Both failing ends were scan enables::

   u_sample_in.gen_lane_copy[9].copy[2]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)    6.378    6.436   -0.058 (VIOLATED)
   u_hyp_table.rdata[21]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)    6.379    6.384   -0.005 (VIOLATED)

The path starts at scan_en with half the core period as input delay (3.571 ns), and the rest of the
period was spent in the tree that placement built to 6,253 scan flops and 56 clock gates::

   3.571    3.571 ^ input external delay
   0.783    5.404 ^ rebuffer6755/X (sg13g2_buf_1)
   0.965    6.369 ^ rebuffer6756/X (sg13g2_buf_1)

scan_en is held at 0 in functional operation and switches only at the tester's 40 ns period, where
it has 20 ns. The half-period delay was a setting of the flow constraints alone.

Fix. The flow constraints give scan_en and test_mode an input delay of 0 ns, so their trees get the
whole core period. The sign-off modes are unchanged. The next run is place_03.
