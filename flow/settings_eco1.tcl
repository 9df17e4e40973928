# ECO 1: COUNTER FREEZE
# The routed database of release 1.0 that the change starts from
set RELEASE_DIR [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/flow"}]
set RELEASE_DATABASE $RELEASE_DIR/final.odb

# Register names as synthesis gives them from the patched RTL, so that the
# equivalence checks pair the new register with its RTL. FREEZE and its gates
# into the counters are SLVT, because they join the counters' ripple, the
# block's longest path.
set FREEZE_REGISTER {u_csr.freeze$_SDFFE_PP0P_}
set FREEZE_CELL SDFHx1_ASAP7_75t_SL

# The read-back register of CONTROL bit 1. The new register takes its clock
# leaf and scan enable and goes ahead of it in its scan chain.
set READ_BACK_REGISTER {u_csr.read_hold[1]$_DFFE_PP_}

# REGISTERS THAT THE CHANGE READS
set ADDRESS_REGISTER {u_reg.request_address[%d]$_DFFE_PP_}
set ADDRESS_BITS 8
set CONTROL_ADDRESS 2
set WRITE_REGISTER {u_reg.request_write$_DFFE_PP_}
set DATA_REGISTER {u_reg.request_data[1]$_DFFE_PP_}
set REQUEST_REGISTER {u_csr.u_request_sync.data_out$_DFF_P_}
set ACK_REGISTER {u_csr.ack_level$_SDFFE_PP0P_}
set RESET_REGISTER {u_core_reset.u_stages.data_out$_DFF_P_}
set EVENT_REGISTER {u_csr.counter_event[%d]$_SDFF_PP0_}
set COUNTERS 7

# NEW CELLS
set ECO_PREFIX eco1_
set ECO_AND2 AND2x2_ASAP7_75t_L
set ECO_AND4 AND4x1_ASAP7_75t_L
set ECO_NOR2 NOR2x1_ASAP7_75t_L
set ECO_OR2 OR2x2_ASAP7_75t_SL
set ECO_INV INVx1_ASAP7_75t_L
set ECO_INV_STRONG INVx2_ASAP7_75t_SL
set ECO_AO22 AO22x1_ASAP7_75t_L
set ECO_FILLER_PREFIX ECO1_FILLER_

# Lists that pass from stage to stage
set RELEASE_CELLS release_cells.txt
set RELEASE_FILLERS release_fillers.txt
set ECO_CELLS eco_cells.txt
set ECO_NETS eco_nets.txt

# REPAIR ON EXTRACTED WIRES
set ECO1_SETUP_MARGIN 5         ;# ps
set ECO1_HOLD_MARGIN 8
set ECO1_DRC_REPORT eco1_drc.rpt
set ECO1_NAME final
