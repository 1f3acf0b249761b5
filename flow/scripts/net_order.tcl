# NET PIN ORDER
# Parasitic estimates and routing follow the order of a net's pins, and edits that reconnect pins leave that order
# to the history of the run. Every signal net's pins are put in name order, so that a rebuild repeats.
proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_keys {net} {
  set keys {}
  foreach iterm [$net getITerms] {
    lappend keys [pin_key $iterm]
  }
  return $keys
}

proc order_net_pins {} {
  set reordered 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set keyed {}
    foreach iterm [$net getITerms] {
      lappend keyed [list [pin_key $iterm] $iterm]
    }
    set sorted [lsort -index 0 $keyed]
    if {$keyed eq $sorted} {
      continue
    }
    # A pin that connects goes to the head of the net's list.
    foreach entry $sorted {
      [lindex $entry 1] disconnect
    }
    foreach entry [lreverse $sorted] {
      [lindex $entry 1] connect $net
    }
    set keys {}
    foreach entry $sorted {
      lappend keys [lindex $entry 0]
    }
    if {[pin_keys $net] ne $keys} {
      error "pins of [$net getName] did not take name order"
    }
    incr reordered
  }
  puts "net pin order: $reordered nets put in name order"
}
