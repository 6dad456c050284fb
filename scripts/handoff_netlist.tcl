# ============================================================================
# handoff_netlist.tcl  Final netlist linked against the physical views
# ============================================================================

source [file join [file dirname [file normalize [info script]]] metrics_setup.tcl]

set level     [required LEVEL]
set netlist   [required NETLIST]
set pin_list  [required PIN_LIST]

if {![file exists $netlist]} {
  error "$netlist is missing"
}

# ----------------------------------------------------------------------------
# Link by LEF alone
# ----------------------------------------------------------------------------

# Kit cells, the level's macros and, at the top, the partition's abstract
read_views [optional MACRO_LEFS ""]
read_verilog $netlist
if {[catch {link_design $level} message]} {
  say FAIL "link of $netlist stopped ($message); its log names the instance"
  exit 1
}
set block [ord::get_db_block]
judge [expr {[$block getName] eq $level}] "$netlist links as $level"

set masters [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
# Cells whose outputs reach nothing, which repair can leave behind
set unloaded {}
foreach inst [$block getInsts] {
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }]
  if {![llength $outputs] || [[$inst getMaster] isBlock]} continue
  set reached 0
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set reached 1
    }
  }
  if {!$reached} {
    lappend unloaded [$inst getName]
  }
}
# The top's flow removes them, so one there fails; the partition stands as
# released, and its count is listed.
set unloaded_text "[llength $unloaded] cells whose outputs reach nothing[expr {[llength $unloaded] ? ", such as [lrange $unloaded 0 3]" : ""}]"
if {[optional UNLOADED_CELLS list] eq "fail"} {
  judge [expr {![llength $unloaded]}] $unloaded_text
} else {
  say unloaded $unloaded_text
}

set blocks [lmap {name count} $masters { expr {[[[ord::get_db] findMaster $name] isBlock] ? "$name $count" : [continue]} }]
say instances "[llength [$block getInsts]] of [dict size $masters] masters; blocks: [expr {[llength $blocks] ? [join $blocks {, }] : "none"}]"
judge [expr {![llength $open]}] "every input pin of every instance is on a net[expr {[llength $open] ? ": [llength $open] open, such as [lrange $open 0 2]" : ""}]"

# ----------------------------------------------------------------------------
# Ports against the level's abstract
# ----------------------------------------------------------------------------

set abstract [dict create]
set file [open $pin_list]
foreach line [split [read $file] \n] {
  lassign [split $line \t] source name kind
  if {$source eq "lef" && $kind in {input output}} {
    dict set abstract $name $kind
  }
}
close $file
if {![dict size $abstract]} {
  error "$pin_list holds no pin of the abstract"
}

set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set only_netlist [lmap name [dict keys $ports] { expr {[dict exists $abstract $name] ? [continue] : $name} }]
set only_abstract [lmap name [dict keys $abstract] { expr {[dict exists $ports $name] ? [continue] : $name} }]
set turned [lmap {name direction} $ports {
  expr {[dict exists $abstract $name] && [dict get $abstract $name] ne $direction ? $name : [continue]}
}]
judge [expr {![llength $only_netlist] && ![llength $only_abstract] && ![llength $turned]}] \
  "[dict size $ports] ports, as the abstract's signal pins[expr {[llength $only_netlist] ? "; only in the netlist: [lrange $only_netlist 0 4]" : ""}][expr {[llength $only_abstract] ? "; only in the abstract: [lrange $only_abstract 0 4]" : ""}][expr {[llength $turned] ? "; other direction: [lrange $turned 0 4]" : ""}]"

finish "handoff netlist $level"
