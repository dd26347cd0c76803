# Register and clock-gate inputs whose next state the patch changes. Every input of a new register is
# changed as well, and needs no line here.

# the read response: IRQ_COALESCE is mapped at 0x0017, and CAPABILITY carries version 0x02
u_reg_file.response*/D

# REPORT follows the coalescing rule
u_reg_file.irq_status[1]*/D

# a write of 0x0017 is now a register write, which opens both bank clocks
u_reg_file.u_config_gate.u_cell/GATE
u_reg_file.u_count_gate.u_cell/GATE
