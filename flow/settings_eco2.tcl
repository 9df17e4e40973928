# ECO 2: REGISTRATION HOLD
# The routed database of release 1.3 that the change starts from
set RELEASE_DIR [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/spare/flow"}]
set RELEASE_DATABASE $RELEASE_DIR/final.odb

# REGISTERS THAT THE CHANGE READS
# FREEZE's next-state gate holds the CONTROL write decode and the core reset,
# and the read-back register of CONTROL bit 2 holds the read value as
# synthesized.
set FREEZE_REGISTER {u_csr.freeze$_SDFFE_PP0P_}
set WRITE_REGISTER {u_reg.request_write$_DFFE_PP_}
set DATA_REGISTER {u_reg.request_data[2]$_DFFE_PP_}
set READ_BACK_REGISTER {u_csr.read_hold[2]$_DFFE_PP_}
set READY_REGISTER {u_rast.rast_ready$_SDFF_PP0_}
set INIT_DONE_REGISTER {u_version.init_done$_SDFFE_PP0P_}

# SPARES
# The register and the CONTROL gates come from the group nearest the read-back
# register, the ready gate from the group nearest the ready register.
set SPARE_PREFIX spare_
set ECO2_NET_PREFIX eco2_

# REPAIR
set ECO2_DRC_REPORT eco2_drc.rpt
set ECO2_NAME final

# Lists that pass from stage to stage
set ECO2_USED_SPARES used_spares.txt
set ECO2_NETS rerouted_nets.txt
