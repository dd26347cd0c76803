# the gate: IRQ_STATUS.REPORT as it stands
gate u_reg_file.irq_status[1]

# functional mode; the scan chains end on scan_out, which the RTL ties low
inserted scan_out*
hold scan_en 0
hold test_mode 0

# half the patterns carry a write of IRQ_STATUS with bit 1 set, taken by an idle core
bias u_ring_if.request_frame[47:32] 0x8010
bias u_ring_if.request_frame[1] 1
bias u_reg_file.state[1:0] 0
bias u_reg_file.u_request_sync.held 1
bias u_reg_file.ring_ack 0
bias u_reg_file.armed 1

# The clear term is a nor2 of ~data[1] and the decode of the write. Its ~data[1] input arrives about 2 ns
# before the other at the slow corner, so it takes ~(data[1] & REPORT) from one spare nand2.
use eco_g8/A nand2 u_ring_if.request_frame[1] u_reg_file.irq_status[1]
