Second whole sign-off, with the figures recorded
================================================

The second whole run was made with ``--record`` on the layout rebuilt from the split constraints.
Its figures are the same as those of signoff_01 to the last digit, so the rebuild gave the same
layout. It wrote the main figures to ``runs/signoff.csv``, which later runs are held to. The run
took 38.8 minutes::

   SIGNOFF FAIL pilotfish (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record

Every check of the design passed. gatesim passed all 18 of its runs, on the synthesized and on the
final netlist from three random starts and from all ones, after the bench change noted in
signoff_01. It failed only on the pending row that the first run had called for::

   fail pending/*: nothing fails under the pending row pilotfish:gatesim: remove the row

The row is removed, and the pending list is empty.

Excerpts
--------

::

   PASS  slack        42 of 42 items passed
        pass setup/func/slow_1p08V_125C: 0.65176 ns (at least 0), u_reg_file.state[1]$_DFFE_PN0P_/Q to u_reg_file.response[11]$_DFF_P_/D
        pass hold/func/slow_1p08V_125C: 0.20447 ns (at least 0), u_coarse_bank.cand_wdata[29]$_DFFE_PN0P_/Q to u_cand_list.u_sram/A_DIN[29]
        pass hold/func/fast_1p32V_m40C: 0.069891 ns (at least 0), u_coarse_bank.cand_wdata[29]$_DFFE_PN0P_/Q to u_cand_list.u_sram/A_DIN[29]
        pass hold/shift/fast_1p32V_m40C: 0.033962 ns (at least 0), ring_rst_n to u_reset_ring.meta$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
        pass port_skew/func/slow_1p08V_125C/clk: 0.048633 ns (at most 0.5), u_report_out.skid_data[26]$_DFFE_PN0P_/CLK at 1.601, mean 1.552; 0 of 174 port registers over
        pass slew/func/typ_1p20V_25C: 56.238 ps (at most 150), u_reg_file.staging[2]$_DFFE_PN0P_/CLK; 0 of 7074 pins over
   PASS  electrical   19 of 19 items passed
        pass slew/func/slow_1p08V_125C: 0 pins over; worst u_dwell_store.u_sram/A_DIN[5] 0.2694 ns (at most 0.5952)
        pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_dwell_store.u_sram/A_DOUT[0] 18.25 fF (at most 64)
   PASS  crossings    10 of 10 items passed
        pass unlisted/func: 0 crossings with no [[crossing]] entry
        pass reset/rst_n: 2 crossings
   PASS  exceptions   3 of 3 items passed
        pass paths: 0 of 12 exceptions match no path in any mode
   PASS  power        4 of 4 items passed
        pass total: 44.54 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed
        pass drop/VDD: 0.051333 % (at most 3), 0.616 mV at clkbuf_0_clk (10.8, 649.652)
        pass drop/VSS: 0.040333 % (at most 3), 0.484 mV at _38171_ (669.77, 336.673)
   PASS  routing      6 of 6 items passed
        pass rules: 0 violations
        pass opens: 0 of 35383 signal nets open
   PASS  drc          3 of 3 items passed
        pass deck: ran 862 KLayout rules; markers in build/signoff/pilotfish/drc
        note: density was not checked
   PASS  lvs          13 of 13 items passed
        pass opens: 0 opens
        pass shorts: 0 shorts
   PASS  rtl          6 of 6 items passed
        pass registers: 7073 of 7073 registers' next states proved equal to the RTL

Figures
-------

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesized cells               28,963 (27,386 without buffers and ties)
Placed cells                    35,077
Cell area                       723,730 um2
Utilization after routing       58.8%
Setup WNS, slow, OCV            +0.652 ns
Hold WNS, slow and fast         +0.204 ns, +0.070 ns
Hold WNS, scan shift            +0.034 ns (fast)
Power, workload, typical        44.5 mW
Static IR drop                  0.051% (VDD)
Wire length                     2.43 m
DRC markers, LVS faults         0, 0
==============================  ==========================================

Not checked: metal density (the decks' density rules are off by default), the layout inside the
kit's SRAMs (black boxes in DRC and LVS), and the project's own checks, which ``make signoff``
runs after the command once they are listed.
