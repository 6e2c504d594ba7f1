# The test pass of the ECO repairs hold in the capture mode's clocking with scan_en free, so
# that the functional and the scan paths of both test modes are timed.
source $::env(CONSTRAINTS_DIR)/capture.sdc
unset_case_analysis [get_ports scan_en]
set_max_transition 1.0 [current_design]
