source $::env(FLOW_VARS)

# LIBRARIES
# The port budgets count from the clock arrival at the slow corner, so the session loads only that corner
foreach library_file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(HANDOFF_EXTRA_LIBS)] {
  read_liberty $library_file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The mode's SDC places each port budget at a register clock pin of mean arrival. write_sdc resolves that
# into plain commands, so the written file no longer needs the helper that the SDC sources.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
