# MAPPING AGAINST THE CLOCK
# The stock area script maps every cone for least delay, so that paths with hundreds of picoseconds to spare got
# the same duplicated, upsized logic as the critical ones. This script maps against a delay target and recovers
# area everywhere else. The stock synthesis builds the ABC argument list in its preamble and offers no setting for
# the script, so the list is rewritten as it is set.
set abc_target $::env(ABC_TARGET_PS)
set abc_script_path $::env(OBJECTS_DIR)/abc_target.script
set abc_script_file [open $abc_script_path w]
puts $abc_script_file "strash"
puts $abc_script_file "dch"
puts $abc_script_file "map -D $abc_target"
puts $abc_script_file "topo"
puts $abc_script_file "stime -c"
puts $abc_script_file "buffer -c"
puts $abc_script_file "upsize -c -D $abc_target"
puts $abc_script_file "dnsize -c -D $abc_target"
close $abc_script_file

proc use_target_script {args} {
  set index [lsearch -exact $::abc_args -script]
  if {$index >= 0 && [lindex $::abc_args $index+1] ne $::abc_script_path} {
    lset ::abc_args [expr {$index + 1}] $::abc_script_path
  }
}
trace add variable ::abc_args write use_target_script

source $::env(SCRIPTS_DIR)/synth.tcl

if {[lsearch -exact $::abc_args $::abc_script_path] < 0} {
  error "synthesis did not map with $abc_script_path"
}
