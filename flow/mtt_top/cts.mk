# Settings that only the top's clock tree step reads (flow/scripts/cts_post.tcl),
# kept apart from config.mk so that a change here reruns that step and the
# ones after it, not synthesis.

# the register port's inputs, which the tester drives on clk in shift mode,
# get this much more hold delay (ps, against reg_clk) in the hold repair
export MTT_SHIFT_HOLD_INPUTS = reg_req reg_write reg_addr[*] reg_wdata[*]
export MTT_SHIFT_HOLD_EXTRA = 170

# The AXI read data's hold paths into the AXI reader's beat data read about
# 24 ps worse at sign-off's fast corner than in the flow's estimate: the
# tenth pass's route missed by 8.6 ps in func (91 endpoints) and 6.1 ps in
# shift (53) against the flow's 15 ps hold margin. These inputs get this much
# more hold delay (ps, against clk) in the hold repair; their setup budget is
# 450 ps of the 1 ns period.
export MTT_HOLD_EXTRA_INPUTS = axi_rdata[*]
export MTT_HOLD_EXTRA = 15

# the register port's inputs from the core side (the ready and acknowledge
# synchronizers and the read data), which shift mode times within clk: delay
# cells ahead of each (flow/scripts/cts_post.tcl)
export MTT_SHIFT_HOLD_PINS = u_reg_port.u_ready_sync.first_stage*/D u_reg_port.u_ack_sync.first_stage*/D \
	u_reg_port.u_host_side.reg_rdata*/D
export MTT_SHIFT_HOLD_CELLS = 2

# Long single-load nets read up to 0.47 ns of slew on sign-off's parasitics
# at about 190 um of wire (the ninth pass), and still 0.394 ns on the tenth
# pass's walker nets with the slew repair aimed 40% below the limit: the
# wire's share of the slew grows with the square of its length, which the
# placement estimate underrates on the lower metals. So the clock tree step's
# slew repair also buffers every net longer than this (um, as the resizer
# measures it): the length at which a 190 um net's 0.41 ns falls to 0.28 ns is
# 157 um, less a fifth allowed for the route's detours. On an early top (slice views from
# global placement) that was 229 buffers on 203 nets.
export MTT_MAX_WIRE_LENGTH = 130
