set mode flow
source $::env(CONSTRAINTS_DIR)/crossbeam_stab.sdc
