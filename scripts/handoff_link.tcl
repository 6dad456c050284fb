# ============================================================================
# handoff_link.tcl  Abstract and timing view linked as one instance
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

set level    [required LEVEL]
set view_lef [required VIEW_LEF]
set view_lib [required VIEW_LIB]
set pin_list [required PIN_LIST]
set work_dir [file dirname $pin_list]
file mkdir $work_dir

proc read_text_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

foreach path [list $view_lef $view_lib] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef -tech $tech_lef
read_lef -library $view_lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  say FAIL "$view_lef holds no macro $level"
  exit 1
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
say abstract [format "%s %.3f x %.3f um, class %s" $level [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [$master getType]]

set width  [$master getWidth]
set height [$master getHeight]

# Highest signal layer of the level, from its own layout settings
set settings [read_text_file [file join $metrics_dir .. flow $level settings.tcl]]
if {![regexp -line {^set\s+(?:signal|routing)_layers\s+M\d+-(M\d+)} $settings -> top_layer]} {
  error "flow/$level/settings.tcl gives no signal layer range"
}
set top_number [string range $top_layer 1 end]

# Obstructions: every metal up to the top signal layer is closed over the die
set closed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend closed [$layer getName]
  }
}
set open_layers {}
for {set number 1} {$number <= $top_number} {incr number} {
  if {"M$number" ni $closed} {
    lappend open_layers M$number
  }
}
judge [expr {![llength $open_layers]}] "obstructions close M1 to $top_layer over the die[expr {[llength $open_layers] ? ", open: [join $open_layers {, }]" : ""}] (closed: [join [lsort -unique $closed] { }])"

# Pins: signal pins on the die's edge at or below the top signal layer,
# supply pins on their straps
set lef_pins [dict create]
set lef_supplies [dict create]
set pin_layers [dict create]
set edges [dict create]
set off_edge {}
set too_high {}
foreach mterm [$master getMTerms] {
  set kind [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes $box
      }
    }
  }
  if {$kind in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] $kind
    foreach box $shapes {
      dict incr pin_layers "[$mterm getName] [[$box getTechLayer] getName]"
    }
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  set sides {}
  foreach box $shapes {
    set layer [[$box getTechLayer] getName]
    dict incr pin_layers "signal $layer"
    if {![regexp {^M(\d+)$} $layer -> number] || $number > $top_number} {
      lappend too_high "[$mterm getName] $layer"
    }
    if {[$box yMin] <= 0}       { lappend sides south }
    if {[$box yMax] >= $height} { lappend sides north }
    if {[$box xMin] <= 0}       { lappend sides west }
    if {[$box xMax] >= $width}  { lappend sides east }
  }
  if {[llength [lsort -unique $sides]] == 1} {
    dict incr edges [lindex $sides 0]
  } else {
    lappend off_edge [$mterm getName]
  }
}
say "pin shapes" [join [lmap {key count} $pin_layers {list $key $count}] {, }]
judge [expr {![llength $off_edge]}] "every signal pin on one edge ([join [lmap {edge count} $edges {list $edge $count}] {, }])[expr {[llength $off_edge] ? ", not so: [lrange $off_edge 0 4]" : ""}]"
judge [expr {![llength $too_high]}] "signal pins at or below $top_layer[expr {[llength $too_high] ? ", above: [lrange $too_high 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# One-instance design
# ----------------------------------------------------------------------------

# Each bus of the abstract becomes one port of the shell, so the instance
# connects bus to bus, as a chip's netlist would.
set buses [dict create]
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> stem bit]} {
    dict lappend buses $stem $bit
    dict set bus_direction $stem $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set declarations {}
set connections {}
dict for {stem bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $bus_direction $stem] $range$stem;"
  lappend connections "    .$stem\($stem\)"
}
set shell [file join $work_dir ${level}_shell.v]
set file [open $shell w]
puts $file "module ${level}_shell ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $level u_$level (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

read_liberty $view_lib
read_verilog $shell
if {[catch {link_design ${level}_shell} message]} {
  say FAIL "link of the one-instance design: $message"
  exit 1
}

set instances [[ord::get_db_block] getInsts]
judge [expr {[llength $instances] == 1 && [[[lindex $instances 0] getMaster] getName] eq $level}] \
  "the shell links to one instance of $level"

set cell [get_cells u_$level]
set liberty_cell [get_property $cell liberty_cell]
judge [expr {$liberty_cell ne ""}] "u_$level has a timing view ([expr {$liberty_cell ne "" ? [get_full_name $liberty_cell] : "none"}])"

# ----------------------------------------------------------------------------
# Pins of the abstract against the timing view
# ----------------------------------------------------------------------------

set lib_pins [dict create]
foreach pin [get_lib_pins -of_objects [get_lib_cells */$level]] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set lib_supplies {}
set ports [[lindex [get_lib_cells */$level] 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    lappend lib_supplies [$port name]
  }
}
$ports finish

set only_lef [lmap name [dict keys $lef_pins] { expr {[dict exists $lib_pins $name] ? [continue] : $name} }]
set only_lib [lmap name [dict keys $lib_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
set turned {}
dict for {name direction} $lef_pins {
  if {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne $direction} {
    lappend turned "$name ($direction in the abstract, [dict get $lib_pins $name] in the timing view)"
  }
}
judge [expr {![llength $only_lef] && ![llength $only_lib]}] \
  "[dict size $lef_pins] signal pins in the abstract, [dict size $lib_pins] in the timing view[expr {[llength $only_lef] ? "; only in the abstract: [lrange $only_lef 0 4]" : ""}][expr {[llength $only_lib] ? "; only in the timing view: [lrange $only_lib 0 4]" : ""}]"
judge [expr {![llength $turned]}] "pin directions agree[expr {[llength $turned] ? ": [lrange $turned 0 2]" : ""}]"
judge [expr {[lsort [dict keys $lef_supplies]] eq [lsort $lib_supplies] && [llength $lib_supplies]}] \
  "supply pins: [join [lmap {name kind} $lef_supplies {list $name $kind}] {, }] in the abstract, [join $lib_supplies {, }] in the timing view"

# Every pin of the instance is reached by the shell's nets
set open {}
foreach pin [get_pins u_$level/*] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    lappend open [get_full_name $pin]
  }
}
judge [expr {![llength $open]}] "every pin of u_$level is connected[expr {[llength $open] ? ": [llength $open] open, such as [lrange $open 0 2]" : ""}]"

# Arcs to time the chip by: each output has a delay arc, and each clock pin
# the tree delays that the chip's tree is balanced with
set arcs_to [dict create]
set tree_arcs [dict create]
set checked [dict create]
foreach arc_set [[lindex [get_lib_cells */$level] 0] timing_arc_sets] {
  set from [[$arc_set from] name]
  set to   [[$arc_set to] name]
  set role [$arc_set role]
  dict set arcs_to $to 1
  if {[string match "*clock tree path" $role]} {
    dict lappend tree_arcs $from $role
  } elseif {$role in {setup hold recovery removal}} {
    dict set checked $to 1
  }
}
set no_arc [lmap {name direction} $lef_pins { expr {$direction eq "output" && ![dict exists $arcs_to $name] ? $name : [continue]} }]
judge [expr {![llength $no_arc]}] "every output has a delay arc[expr {[llength $no_arc] ? ": [llength $no_arc] without, such as [lrange $no_arc 0 2]" : ""}]"
set clock_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */$level]] {
  expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]}
}]
set no_tree {}
foreach name $clock_pins {
  if {![dict exists $tree_arcs $name] || [llength [lsort -unique [dict get $tree_arcs $name]]] < 2} {
    lappend no_tree $name
  }
}
judge [expr {[llength $clock_pins] && ![llength $no_tree]}] \
  "[llength $clock_pins] clock pins with early and late tree delays ([join $clock_pins {, }])[expr {[llength $no_tree] ? ", missing at [join $no_tree {, }]" : ""}]"

# Inputs that the constraints hold, leave unread or bound without a check
set unchecked [lmap {name direction} $lef_pins { expr {$direction eq "input" && $name ni $clock_pins && ![dict exists $checked $name] ? $name : [continue]} }]
say unchecked "[llength $unchecked] inputs have no check in the view[expr {[llength $unchecked] ? ": [join $unchecked {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Pin list for the comparison with the interface document
# ----------------------------------------------------------------------------

set file [open $pin_list w]
dict for {name direction} $lef_pins {
  puts $file [join [list lef $name $direction] \t]
}
dict for {name kind} $lef_supplies {
  puts $file [join [list lef $name [string tolower $kind]] \t]
}
dict for {name direction} $lib_pins {
  puts $file [join [list liberty $name $direction] \t]
}
foreach name $lib_supplies {
  puts $file [join [list liberty $name supply] \t]
}
close $file
say "pin list" $pin_list

finish "handoff views $level [file tail $view_lib]"
