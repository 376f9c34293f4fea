# the SDC is read again now that the tree is built, so that the port delays
# take their reference pins from the registers' mean clock arrival. ORFS has
# unset SDC_FILE by this stage, hence WPS_SDC.
set ::clock_tree_built 1
read_sdc $::env(WPS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
