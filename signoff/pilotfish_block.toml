# Modes, memories, scan and crossings of the block, shared by the 16-lane grade and the two
# derivatives: they differ in their limits, power settings, design file and build folder, and the
# 512-word derivative adds its report buffer's memory in its own file.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The memories' Liberty comes from the kit: the platform's copies of the 256x64 and 64x64 views give
# A_DOUT a max_capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch (sg13g2_dllrq_1) between the core flops and the ring_clk flops of one scan chain, open while clk is low"

# resets, synchronized to their own clock on assertion and release
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters reset_sync, two flops without a clear with the raw reset on the first D, on both edges"

# In scan shift test_mode selects the raw resets past the synchronizers, so the tester drives them.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync in shift, where the tester holds both resets static"

# The ring_clk flops end one scan chain, so in functional mode its scan output shows a ring flop
# against the core clock. The port carries data only in shift.
[[crossing]]
scheme = "other"
from = ["u_ring_if.*"]
to = ["scan_out"]
reason = "tail of the scan chain that holds the ring_clk flops; scan_out is read only in shift, at the tester's 40 ns"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.request"]
reason = "level request from the ring to the core through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ring_ack"]
reason = "level acknowledge from the core to the ring through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_ready"]
reason = "core-ready flag to the ring through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.request_frame"]
reason = "held frame, loaded only by an accepted update and never clocked in a ring reset, so it holds while the request passes its synchronizer; the core reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.response"]
reason = "response word, loaded only at the edge that raises the acknowledge and never clocked in a core reset, so it holds until the ring's synchronized acknowledge has fallen; the ring loads it only behind that acknowledge"
