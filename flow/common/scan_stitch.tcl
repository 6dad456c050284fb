# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

# Clock trees in chain order; port clocks sort by their number
set scan_clock_order {port_clk* core_clk ring_clk}

# First register of the two-flop synchronizer wrapper (amq_sync)
set scan_first_stage_pattern {(^|[./])first_stage(\\?\[[0-9]+\\?\])?(\$|$)}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc scan_signal_iterms {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $io_type} {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Name of the clock port whose tree reaches a net. Buffers, inverters and
# clock gates are passed through. At a cell with several inputs (the top's
# clock multiplexers) the input that leads to a functional clock is taken.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set inputs [scan_signal_iterms $inst INPUT]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      foreach iterm $inputs {
        if {[$iterm getNet] eq "NULL"} continue
        set root [scan_clock_root [$iterm getNet]]
        foreach pattern $::scan_clock_order {
          if {[string match $pattern $root]} {
            return $root
          }
        }
      }
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Flops of one tree in a serpentine over horizontal bands. The band height is
# about twice the mean spacing of the flops, which keeps each hop short.
proc scan_serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend points [list $inst $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {max(1.0, double($x_max - $x_min)) * max(1.0, double($y_max - $y_min))}]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set band [expr {max($row_height, 2.0 * sqrt($area / [llength $flops]))}]

  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(([lindex $point 2] - $y_min) / $band)}] $point
  }
  set ordered {}
  set reverse 0
  foreach index [lsort -integer [dict keys $bands]] {
    set by_x [lsort -real -index 1 [dict get $bands $index]]
    if {$reverse} {
      set by_x [lreverse $by_x]
    }
    foreach point $by_x {
      lappend ordered [lindex $point 0]
    }
    set reverse [expr {!$reverse}]
  }
  return $ordered
}

# Flops of one tree, one clock-gate group after another. Each group (the
# flops on one clock net) is a serpentine of its own, begun at the end
# nearest the last flop of the group before, and groups follow in the order
# of their centres from west to east. A shift pair then rarely joins two
# gated subtrees, whose skew would cost it a hold buffer.
proc scan_grouped_serpentine {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set x 0.0
    foreach inst $members {
      set x [expr {$x + [lindex [scan_centre $inst] 0]}]
    }
    lappend centres [list $net [expr {$x / [llength $members]}]]
  }
  set ordered {}
  foreach pair [lsort -real -index 1 $centres] {
    set piece [scan_serpentine [dict get $groups [lindex $pair 0]]]
    if {[llength $ordered]} {
      set place [scan_centre [lindex $ordered end]]
      if {[scan_distance $place [scan_centre [lindex $piece end]]] <
          [scan_distance $place [scan_centre [lindex $piece 0]]]} {
        set piece [lreverse $piece]
      }
    }
    lappend ordered {*}$piece
  }
  return $ordered
}

proc scan_is_first_stage {inst} {
  regexp $::scan_first_stage_pattern [$inst getName]
}

# A piece of one tree must not end on a synchronizer's first stage, since its
# output then leaves through a lockup latch or scan_out into another tree.
proc scan_fix_piece_end {piece} {
  set last [expr {[llength $piece] - 1}]
  if {$last < 0 || ![scan_is_first_stage [lindex $piece $last]]} {
    return $piece
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_is_first_stage [lindex $piece $index]]} {
      set other [lindex $piece $index]
      lset piece $index [lindex $piece $last]
      lset piece $last $other
      return $piece
    }
  }
  error "scan_stitch: a chain piece holds only synchronizer first stages: [lmap inst $piece { $inst getName }]"
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc scan_connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_drop_if_empty $old
  }
  $iterm connect $net
}

proc scan_drop_if_empty {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Tie cells that drove a scan output in the RTL go once they drive nothing.
proc scan_drop_tie {iterm} {
  set inst [$iterm getInst]
  $iterm disconnect
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  foreach other [scan_signal_iterms $inst OUTPUT] {
    if {[$other getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the level has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_[string map {[ _ ] {}} $name]"]
    $bterm connect $net
  }
  return $net
}

# The last output of a chain drives its scan_out port. A lockup latch's own
# net is replaced by the port's net. Any other source keeps its net, and the
# port moves onto it.
proc scan_drive_port {port_name source_iterm source_net} {
  set block    [ord::get_db_block]
  set bterm    [$block findBTerm $port_name]
  set port_net [scan_port_net $port_name]
  if {$port_net eq $source_net} {
    return
  }
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      scan_drop_tie $iterm
    }
  }
  if {[llength [$source_net getITerms]] == 1 && [llength [$source_net getBTerms]] == 0} {
    $source_iterm disconnect
    odb::dbNet_destroy $source_net
    $source_iterm connect $port_net
  } else {
    $bterm disconnect
    scan_drop_if_empty $port_net
    $bterm connect $source_net
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan_stitch {} {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set chains  [scan_setting scan_chains]
  set in_bus  [scan_setting scan_in_port]
  set out_bus [scan_setting scan_out_port]
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_$::first_suffix]
  if {$lockup_master eq "NULL"} {
    error "scan_stitch: no lockup latch master DLLx1_ASAP7_75t_$::first_suffix"
  }

  # Scan flops by clock tree, and hardened partitions with their own chains
  set by_tree  {}
  set segments {}
  set left_off {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master findMTerm "${in_bus}\[0\]"] ne "NULL"} {
        lappend segments $inst
      }
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[$master findMTerm SI] eq "NULL"} {
      lappend left_off $inst
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [scan_clock_root $clock_net]}]
    set known 0
    foreach pattern $::scan_clock_order {
      if {[string match $pattern $root]} { set known 1 }
    }
    if {!$known} {
      error "scan_stitch: the clock of [$inst getName] comes from no functional clock port ('$root')"
    }
    dict lappend by_tree $root $inst
  }
  set segments [lmap pair [lsort -dictionary -index 0 [lmap inst $segments { list [$inst getName] $inst }]] {
    lindex $pair 1
  }]

  set trees {}
  foreach pattern $::scan_clock_order {
    foreach root [lsort -dictionary [dict keys $by_tree]] {
      if {[string match $pattern $root] && $root ni $trees} {
        lappend trees $root
      }
    }
  }

  # Balanced pieces
  # Each tree's serpentine is cut into one piece a chain. The odd flops of
  # each tree go to the chains after those that took the last tree's, so no
  # two chains differ by more than one flop.
  set pieces {}
  set offset 0
  foreach tree $trees {
    if {[info exists ::scan_group_by_clock_net] && $::scan_group_by_clock_net} {
      set ordered [scan_grouped_serpentine [dict get $by_tree $tree]]
    } else {
      set ordered [scan_serpentine [dict get $by_tree $tree]]
    }
    set count   [llength $ordered]
    set base    [expr {$count / $chains}]
    set extra   [expr {$count % $chains}]
    set sizes   [lrepeat $chains $base]
    for {set k 0} {$k < $extra} {incr k} {
      set chain [expr {($offset + $k) % $chains}]
      lset sizes $chain [expr {$base + 1}]
    }
    set offset [expr {($offset + $extra) % $chains}]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set size [lindex $sizes $chain]
      dict set pieces $tree $chain [lrange $ordered $start [expr {$start + $size - 1}]]
      incr start $size
    }
  }

  # Chains
  set report {}
  set lockup_insts {}
  set summary {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_name  "${in_bus}\[$chain\]"
    set out_name "${out_bus}\[$chain\]"
    set net      [scan_port_net $in_name]
    set source   ""
    set place    [scan_centre [$block findBTerm $in_name]]
    set position 0
    set flops    0
    set lockups  0

    foreach tree $trees {
      set piece [dict get $pieces $tree $chain]
      if {![llength $piece]} continue
      if {[scan_distance $place [scan_centre [lindex $piece end]]] <
          [scan_distance $place [scan_centre [lindex $piece 0]]]} {
        set piece [lreverse $piece]
      }
      set piece [scan_fix_piece_end $piece]

      foreach inst $piece {
        scan_connect [$inst findITerm SI] $net
        set source [$inst findITerm QN]
        set net    [$source getNet]
        lappend report [list $chain $position flop $tree [scan_is_first_stage $inst] \
                          [[$inst getMaster] getName] [$inst getName]]
        incr position
        incr flops
      }
      set last [lindex $piece end]

      # Lockup latch on the clock net of the flop before it
      set name   "scan_lockup_${chain}_$lockups"
      set lockup [odb::dbInst_create $block $lockup_master $name]
      lassign [$last getOrigin] x y
      $lockup setOrigin $x $y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_q"]
      set source [$lockup findITerm Q]
      $source connect $net
      lappend lockup_insts $lockup
      set place [scan_centre $last]
      lappend report [list $chain $position lockup $tree 0 [$lockup_master getName] $name]
      incr position
      incr lockups
    }

    # Partition segments at the top
    foreach segment $segments {
      scan_connect [$segment findITerm $in_name] $net
      set source [$segment findITerm $out_name]
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$segment getName]_out_$chain"]
        $source connect $net
      }
      lappend report [list $chain $position segment - 0 [[$segment getMaster] getName] [$segment getName]]
      incr position
    }

    if {$source eq ""} {
      error "scan_stitch: chain $chain holds no flop and no partition"
    }
    scan_drive_port $out_name $source $net
    lappend summary [list $chain $flops $lockups [llength $segments]]
  }

  # Later steps may size or remove cells put in by hand, so the latches
  # are kept as they are once they are wired.
  foreach lockup $lockup_insts {
    $lockup setDoNotTouch 1
  }

  # Chain report
  set scan_dir [file join $::results_dir scan]
  file mkdir $scan_dir
  set file [open [file join $scan_dir chains.txt] w]
  puts $file "# chains.txt  Scan chains of $::design, written by the scan stitch"
  puts $file [format "%-10s %s" level $::design]
  puts $file [format "%-10s %d" chains $chains]
  puts $file [format "%-10s %s" trees [join $trees ,]]
  foreach inst $left_off {
    puts $file [format "%-10s %-28s %s" left_off [[$inst getMaster] getName] [$inst getName]]
  }
  foreach row $summary {
    puts $file [format "%-10s %-6d %-8d %-8d %d" chain {*}$row]
  }
  foreach row $report {
    puts $file [format "%-10s %-6d %-8d %-8s %-10s %-3d %-24s %s" element {*}$row]
  }
  close $file

  foreach row $summary {
    lassign $row chain flops lockups parts
    puts [format "scan_stitch: chain %d, %d flops, %d lockup latches, %d partitions" $chain $flops $lockups $parts]
  }
  puts "scan_stitch: [llength $left_off] flops left off, report [file join $scan_dir chains.txt]"
}
