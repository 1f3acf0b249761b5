read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# ROUTING AND CLOCK TREE
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# instance names as the database keeps them, escapes included, for the activity file
set tree_buffers 0
set names [open $::env(INSTANCES) w]
foreach inst [$block getInsts] {
  puts $names [$inst getName]
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
close $names
set state [open $::env(STATE) w]
puts $state "routed $routed"
puts $state "clock_tree [expr {$tree_buffers > 0}]"
puts $state "tree_buffers $tree_buffers"
close $state
