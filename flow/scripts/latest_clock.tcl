# Latest clk clock pins at SS on a routed database with its SPEF, the count over 600 ps, and the worst path through
# the root gate's enable (the wake path that the insertion bar protects). Run with ORFS's `run` target, RUN_SCRIPT set to
# this file; it reads 6_final.odb and 6_final.spef from RESULTS_DIR.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib_file $::env(SLOW_LIB_FILES) { read_liberty $lib_file }
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PROJECT_DIR)/constraints/func_mode.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
report_checks -path_delay max -group_path_count 1 > /dev/null
set rows {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 14] { puts [format "LATEST %.1f %s" [lindex $row 0] [lindex $row 1]] }
set n600 0
foreach row $rows { if {[lindex $row 0] > 600.0} { incr n600 } }
puts "OVER600 $n600"
report_checks -path_delay max -through [get_pins -hierarchical *u_root_gate*/ENA] -format full_clock_expanded -digits 1 -group_path_count 1
