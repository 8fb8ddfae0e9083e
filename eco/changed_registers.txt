# Registers whose next state ECO 1 changes, one pattern a line (* only)

# release pick of each direction, fed by the eligibility compare
u_ab.u_delay.release_valid$*
u_ab.u_delay.release_slot[*
u_ab.u_delay.release_flow_q[*
u_ba.u_delay.release_valid$*
u_ba.u_delay.release_slot[*
u_ba.u_delay.release_flow_q[*

# register read data bit 0, which REVISION sets
u_regs.axil_rdata[0]$*
