First placement of the RTL
==========================

The first synthesis of the RTL gave 25,975 cells with 6,125 flops, and 578,630 um2 of cells after
the scan swap. With 10,500 um2 of hold padding and 363,954 um2 of macros, the planned core of
1,600.32 x 1,065.96 um reached a starting utilization of 55.9%, so the outline of the plan stands.
The layout ran through global placement and stitching, and the check step and the floorplan check
passed.

Placed timing at the slow corner (estimated wires, ideal clocks, scan flops, 5% derates and the
setup uncertainty) met with 0.617 ns in the flow constraints and 0.847 ns in functional operation.
The worst paths were the reset bypass under test_mode and the SRAM reads::

   u_coarse_bank.staged[4]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    6.646    6.029    0.617 (MET)
   u_hyp_table.rdata[17]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.554    5.706    0.847 (MET)

Sign-off's early run then stopped before any check, because it could not read the placed DEF::

   error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The layout had been made with the kit's technology LEF, which names the TopVia1 rule viaTop1Array.
Sign-off reads the platform's technology LEF, where the rule is viagen56, and the platform's cell
LEF and Liberty.

Fix. The settings take the technology LEF, the cell LEF and the Liberty of the platform, and the SRAM
views of the platform where it has them, else of the kit. Synthesis and the proof read the same
files. The next run is place_02.
