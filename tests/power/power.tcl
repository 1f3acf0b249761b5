set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(POWER_OUT)

# LIBRARIES AT TT
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach threshold {LVT RVT SLVT} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_TT_nldm_*.lib*]]
    if {[llength $files] == 0} {
      error "no $family $threshold TT library"
    }
    read_liberty [lindex $files end]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_db $::env(DATABASE)

# CONSTRAINTS
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc constraints/func.sdc
read_sdc constraints/scan.sdc

# PARASITICS
switch $::env(PARASITICS) {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
  }
  spef {
    read_spef $::env(SPEF)
  }
  estimate {
    set ::env(PLATFORM_DIR) $platform
    source flow/scripts/layer_rc.tcl
    estimate_parasitics -placement
  }
  default {
    error "unknown parasitics source $::env(PARASITICS)"
  }
}
report_parasitic_annotation

# ACTIVITY
sta::redirect_string_begin
read_saif -scope $::env(SCOPE) $::env(SAIF)
set read_text [sta::redirect_string_end]
puts -nonewline $read_text
if {![regexp {Annotated (\d+) pin activities} $read_text -> annotated_pins] || $annotated_pins == 0} {
  error "no pin activity read from $::env(SAIF)"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set counted 0
set from_file 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr counted $count
    if {$origin eq "saif"} {
      set from_file $count
    }
  }
}
if {$counted == 0} {
  error "report_activity_annotation gave no counts"
}

# POWER
report_power -digits 6
report_power -digits 6 -format json > $out/design.json
set macros [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macros] == 0} {
  error "no SRAM macro in the design"
}
report_power -digits 6 -instances $macros
report_power -digits 6 -instances $macros -format json > $out/macros.json
set summary [open $out/annotation.txt w]
puts $summary "annotated $from_file"
puts $summary "pins $counted"
close $summary
