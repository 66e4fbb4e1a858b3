# Sticky hits-dropped bit, its snapshot bit and its command bit
u_core_ctrl.hits_dropped
u_core_ctrl.snapshot_dropped
u_apb_regs.command[1]

# Register file: LOAD_STATUS read through the snapshot, CLEAR_DROPPED through the command request
# state[0] keeps its next-state function and stays out of the patch.
u_apb_regs.state[1]
u_apb_regs.state[2]
u_apb_regs.apb_prdata[*]
u_apb_regs.apb_pready
u_apb_regs.apb_pslverr

# COMMIT with CLEAR_DROPPED waits for the command
u_apb_regs.commit_state[*]
u_apb_regs.cfg_req
u_apb_regs.u_xfer_gate.u_cell
