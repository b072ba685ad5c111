# Settings that only the top's clock tree step reads (flow/scripts/cts_post.tcl),
# kept apart from config.mk so that a change here reruns that step and the
# ones after it, not synthesis.

# the register port's inputs, which the tester drives on clk in shift mode,
# get this much more hold delay (ps, against reg_clk) in the hold repair
export MTT_SHIFT_HOLD_INPUTS = reg_req reg_write reg_addr[*] reg_wdata[*]
export MTT_SHIFT_HOLD_EXTRA = 170

# the register port's inputs from the core side (the ready and acknowledge
# synchronizers and the read data), which shift mode times within clk: delay
# cells ahead of each (flow/scripts/cts_post.tcl)
export MTT_SHIFT_HOLD_PINS = u_reg_port.u_ready_sync.first_stage*/D u_reg_port.u_ack_sync.first_stage*/D \
	u_reg_port.u_host_side.reg_rdata*/D
export MTT_SHIFT_HOLD_CELLS = 2
