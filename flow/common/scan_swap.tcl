# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

# Level setting, with no default
proc scan_setting {name} {
  if {![info exists ::$name]} {
    error "scan: the level's settings.tcl does not set $name"
  }
  set ::$name
}

# Scan twin of a plain flop master, or "" for a master that has none
proc scan_twin {master_name} {
  if {[regexp {^DFF(H|L)QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive library]} {
    return SDF${edge}${drive}_$library
  }
  return ""
}

proc scan_swap {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_name [scan_setting scan_enable_port]
  set enable_port [$block findBTerm $enable_name]
  if {$enable_port eq "NULL"} {
    error "scan_swap: the level has no port $enable_name"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_name]
    $enable_port connect $enable_net
  }

  # Sort the sequential cells
  set plain     {}
  set left_off  {}
  set no_twin   {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name] || [string match SDF* $name]} continue
    if {[string match DFFASRHQN* $name] || [string match ASYNC_DFF* $name]} {
      lappend left_off $inst
    } elseif {[scan_twin $name] ne ""} {
      lappend plain $inst
    } else {
      lappend no_twin "[$inst getName] ($name)"
    }
  }
  if {[llength $no_twin]} {
    error "scan_swap: [llength $no_twin] sequential cells have no scan twin, such as [lrange $no_twin 0 4]"
  }

  # Swap
  # The kit's scan flops have two more pins than the plain ones, which
  # swapMaster refuses, so each flop is rebuilt under its own name with the
  # same nets. SI is tied to the flop's own QN until the chains are stitched,
  # so that no pin floats and the placer feels no pull toward a tie cell.
  set swapped 0
  foreach inst $plain {
    set name   [$inst getName]
    set twin   [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL"} {
      error "scan_swap: the kit has no master [scan_twin [[$inst getMaster] getName]]"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL" && $pin ni {VDD VSS}} {
        dict set nets $pin $net
      }
    }
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setOrigin $x $y
    $scan_flop setOrient $orient
    $scan_flop setPlacementStatus $status
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }

    if {![dict exists $nets QN]} {
      set output [odb::dbNet_create $block "scan_qn_$swapped"]
      [$scan_flop findITerm QN] connect $output
      dict set nets QN $output
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  puts [format "scan_swap: %d flops swapped, %d asynchronous flops left off the chains" $swapped [llength $left_off]]
  foreach inst $left_off {
    puts "scan_swap: left off [$inst getName] ([[$inst getMaster] getName])"
  }
}
