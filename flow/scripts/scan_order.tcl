# SCAN ORDER BY LEAF
# The chains are stitched at global placement, before the tree exists, so neighbours on a chain often hang from two
# leaf nets of their gate, and such a shift path sees the skew between the two leaves. Once the tree is built, each
# run of flops that a chain takes through one clock gate is stitched again inside the same run: leaf net after leaf
# net, the leaves and the flops of a leaf each in nearest-neighbour order from the run's first flop. Every chain keeps
# its flops, its length and the order of its runs, and only SI pins are moved. A flop reached through a buffer, a
# lockup latch or a port starts a run of its own.

# The next element of a chain after a net, through buffers: {kind object entry}, where entry is the pin on the net
# that leads to it.
proc scan_next {net} {
  set pending [list [list $net ""]]
  set found {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net entry
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set first [expr {$entry eq "" ? $iterm : $entry}]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $first]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $first]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] $first]
          }
        }
      }
    }
  }
  return $found
}

# Elements of one chain from its scan_in port, as {kind object entry}.
proc scan_chain {bterm} {
  set elements {}
  set net [$bterm getNet]
  while {[llength $elements] < 100000} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      error "scan order: [$bterm getName] branches into [llength $next] elements after [llength $elements]"
    }
    lappend elements [lindex $next 0]
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return $elements
    }
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  error "scan order: [$bterm getName] does not end"
}

proc scan_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc scan_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {xy payload} in nearest-neighbour order from a point; returns the payloads.
proc nearest_order {items here} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i 0] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend order [lindex $items $best 1]
    set here [lindex $items $best 0]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc scan_link_length {block} {
  set total 0.0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_xy $inst] x y
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [scan_xy [$iterm getInst]] dx dy
        set total [expr {$total + abs($x - $dx) + abs($y - $dy)}]
      }
    }
  }
  return [expr {$total / [$block getDbUnitsPerMicron]}]
}

# Restitches one run of flops; after is the pin that continues the chain from the run's last flop. The last flop
# keeps its place, so that after is never moved: it can be the input of a buffer that also drives functional loads.
proc scan_restitch {run after} {
  set last [lindex $run end]
  if {[[$last findITerm QN] getNet] ne [$after getNet]} {
    error "scan order: [$last getName] does not drive the pin after its run"
  }
  set run [lrange $run 0 end-1]
  set groups [dict create]
  foreach flop $run {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set start [scan_xy [lindex $run 0]]
  set leaves {}
  dict for {leaf flops} $groups {
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
      lassign [scan_xy $flop] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend leaves [list [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]] $flops]
  }
  set order {}
  set here $start
  foreach flops [nearest_order $leaves $start] {
    set items {}
    foreach flop $flops {
      lappend items [list [scan_xy $flop] $flop]
    }
    set part [nearest_order $items $here]
    lappend order {*}$part
    set here [scan_xy [lindex $part end]]
  }

  set moved 0
  set net [[[lindex $run 0] findITerm SI] getNet]
  foreach flop $order {
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
      incr moved
    }
    set net [[$flop findITerm QN] getNet]
  }
  set pin [$last findITerm SI]
  if {[$pin getNet] ne $net} {
    $pin disconnect
    $pin connect $net
    incr moved
  }
  return $moved
}

proc scan_order_by_leaf {} {
  set block [ord::get_db_block]
  set ports {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lappend ports [$block findBTerm "scan_in\[$chain\]"]
  }
  if {![llength $ports]} {
    error "scan order: no scan_in port"
  }
  set before [scan_link_length $block]
  set runs 0
  set moved 0
  set lengths {}
  foreach port $ports {
    set elements [scan_chain $port]
    lappend lengths [llength $elements]
    set run {}
    set gate ""
    foreach element $elements {
      lassign $element kind object entry
      if {$kind eq "flop" && [llength $run] && [scan_gate $object] eq $gate && [$entry getInst] eq $object} {
        lappend run $object
        continue
      }
      if {[llength $run] > 1} {
        incr moved [scan_restitch $run $entry]
        incr runs
      }
      set run [expr {$kind eq "flop" ? [list $object] : {}}]
      set gate [expr {$kind eq "flop" ? [scan_gate $object] : ""}]
    }
  }

  # the chains must come out with the elements they went in with
  set index 0
  foreach port $ports {
    set elements [scan_chain $port]
    if {[llength $elements] != [lindex $lengths $index]} {
      error "scan order: [$port getName] holds [llength $elements] elements, [lindex $lengths $index] before"
    }
    incr index
  }
  puts [format "scan order: %d runs restitched, %d SI pins moved, scan links %.0f um before, %.0f um after" \
    $runs $moved $before [scan_link_length $block]]
}
