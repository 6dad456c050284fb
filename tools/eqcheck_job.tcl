# ============================================================================
# eqcheck_job.tcl  Reference, job file and eqcheck run for one level
# ============================================================================

# Words from make, given as -name value
set settings [dict create \
  top          "" \
  rtl          "" \
  netlist      "" \
  hints        "" \
  work         "" \
  clocks       "" \
  constants    "" \
  remove_ports "" \
  blackboxes   "" \
  box_libs     "" \
  tie_pins     "" \
  golden       "" \
  checker      eqcheck \
  budget       600 \
  threads      4 \
  expect       equivalent \
  mutate       0]
if {[llength $argv] % 2 != 0} {
  error "eqcheck_job.tcl: options come as -name value pairs"
}
foreach {option value} $argv {
  set name [string range $option 1 end]
  if {[string index $option 0] ne "-" || ![dict exists $settings $name]} {
    error "eqcheck_job.tcl: unknown option $option"
  }
  dict set settings $name $value
}
dict with settings {}
foreach name {top rtl netlist work clocks} {
  if {[dict get $settings $name] eq ""} {
    error "eqcheck_job.tcl: -$name is required"
  }
}
if {$expect ni {equivalent different}} {
  error "eqcheck_job.tcl: -expect is equivalent or different, not $expect"
}

proc quoted_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted '$item'
  }
  return "\[[join $quoted {, }]\]"
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Same cells as synthesis, read in place from the kit
source [file join flow common libraries.tcl]
set libraries {}
foreach lib [concat $liberty($setup_corner) $box_libs] {
  if {![file exists $lib]} {
    error "eqcheck_job.tcl: library $lib is missing"
  }
  lappend libraries [exec realpath $lib]
}

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/.
file mkdir $work
set work [exec realpath $work]
file delete -force [file join $work in] [file join $work out] [file join $work job.yaml]
file mkdir [file join $work in] [file join $work out]

set sources {}
foreach path $rtl {
  lappend sources [exec realpath $path]
}
set netlist [exec realpath $netlist]
if {$golden ne ""} {
  set golden [exec realpath $golden]
}
if {$hints ne ""} {
  if {![file isdirectory $hints]} {
    error "eqcheck_job.tcl: hint folder $hints is missing"
  }
  set hints [exec realpath $hints]
}

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

set reference_command [list gatesyn ref --top $top --findings in/ref.findings -o in/ref.v]
foreach lib $libraries {
  lappend reference_command --lib $lib
}
foreach box $blackboxes {
  lappend reference_command --blackbox $box
}
foreach port $remove_ports {
  lappend reference_command --remove-port $port
}
cd $work
if {[catch {exec {*}$reference_command {*}$sources > out/ref.log 2>@1} message]} {
  puts [read_text out/ref.log]
  error "eqcheck_job.tcl: the reference of $top was not written: $message"
}
set findings [read_text in/ref.findings]
if {[regexp -line {^stop .*$} $findings line]} {
  error "eqcheck_job.tcl: the reference stopped: $line"
}
set x_findings [llength [regexp -all -inline -line {^(x|undriven|full_case|parallel_case|z) .*$} $findings]]

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

# Scan outputs leave the port list, and their nets stay as wires
proc without_ports {path top remove_ports} {
  set text [read_text $path]
  if {![regexp -indices "module $top\\s*\\(\[^;\]*\\);" $text header_span]} {
    error "eqcheck_job.tcl: no module $top in $path"
  }
  set header [string range $text {*}$header_span]
  set body   [string range $text [expr {[lindex $header_span 1] + 1}] end]
  foreach port $remove_ports {
    if {![regsub "\\m$port\\M,?\\s*" $header {} header]} {
      error "eqcheck_job.tcl: port $port is not in the header of $top"
    }
    if {![regsub "(\\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]} {
      error "eqcheck_job.tcl: no output declaration of $port in $top"
    }
  }
  regsub {,(\s*)\)\s*;$} $header {\1);} header
  return [list [string range $text 0 [expr {[lindex $header_span 0] - 1}]] $header $body]
}
lassign [without_ports $netlist $top $remove_ports] prefix header body

# Negative test: one AND gate becomes an OR gate
if {$mutate} {
  if {![regexp -indices -line {^\s*AND2x2_ASAP7_75t_(\w+)\s+(\S+)\s*\(} $body gate_span flavour_span name_span]} {
    error "eqcheck_job.tcl: no AND2x2 gate to change in $netlist"
  }
  set flavour [string range $body {*}$flavour_span]
  set gate    [string range $body {*}$name_span]
  set body [string replace $body {*}$gate_span " OR2x2_ASAP7_75t_$flavour $gate ("]
  puts "eqcheck_job: gate $gate changed from AND2x2_ASAP7_75t_$flavour to OR2x2_ASAP7_75t_$flavour"
}

set net_text "$prefix$header$body"

# Box input pins tied to 0 in both designs, as sign-off holds them
proc tie_pin {text inst pin width} {
  set pattern "(\\m$inst\\s*\\(\[^;\]*?\\.$pin\\s*\\()(\[^()\]*)(\\))"
  if {![regsub $pattern $text "\\1{$width{1'b0}}\\3" text]} {
    error "eqcheck_job.tcl: no connection of $inst/$pin to tie"
  }
  return $text
}
# A golden netlist, where one is given, stands in for the reference, whose
# box declarations are still used
if {$golden ne ""} {
  set ref_text [join [without_ports $golden $top $remove_ports] ""]
} else {
  set ref_text [read_text in/ref.v]
}
foreach tie $tie_pins {
  lassign [split $tie /] inst pin
  if {![regexp "\\m$inst\\s*\\(\[^;\]*?\\.$pin\\s*\\(\\s*\\{(\[^()\]*)\\}\\s*\\)" $net_text -> bits]} {
    error "eqcheck_job.tcl: $inst/$pin is not connected to a bus in $netlist"
  }
  set width [llength [split $bits ,]]
  set net_text [tie_pin $net_text $inst $pin $width]
  set ref_text [tie_pin $ref_text $inst $pin $width]
  puts "eqcheck_job: $inst/$pin ($width bits) tied to 0 in both designs"
}
write_text in/net.v $net_text
write_text in/ref.v $ref_text

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------

set hint_list {}
if {$hints ne ""} {
  file mkdir in/hints
  foreach path [glob -nocomplain -directory $hints *] {
    file copy $path in/hints
  }
  lappend hint_list in/hints
}

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

# Registers are free, because synthesis drops flops that nothing reads.
# With several clocks control_rule is off, so glitches and crossings are left
# to the crossing check of sign-off.
set job {}
lappend job "input_paths:"
lappend job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
lappend job "  - \['in/net.v', 'in/ref.v.boxes'\]"
lappend job "verilog_design1_top: '$top'"
lappend job "verilog_design2_top: '$top'"
lappend job "liberty_files: [quoted_list $libraries]"
if {$golden ne ""} {
  lappend job "mode: settled"
  lappend job "coarse_cells: false"
} else {
  lappend job "mode: replace"
  lappend job "golden_x: free"
  lappend job "coarse_cells: true"
}
lappend job "clock: [quoted_list $clocks]"
if {[llength $clocks] > 1} {
  lappend job "control_rule: off"
}
if {[llength $constants] > 0} {
  set pairs {}
  foreach constant $constants {
    lassign [split $constant =] name value
    lappend pairs "$name: $value"
  }
  lappend job "constants: {[join $pairs {, }]}"
}
if {[llength $hint_list] > 0} {
  lappend job "hints: [quoted_list $hint_list]"
}
lappend job "threads: $threads"
lappend job "budget_wall_s: $budget"
lappend job "report_json: 'out/report.json'"
lappend job "log_file: 'out/eqcheck.log'"
write_text job.yaml "[join $job \n]\n"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The outer limit only catches a run that overstays its own budget
set start [clock seconds]
set status [catch {exec timeout [expr {$budget + 300}] {*}$checker --config job.yaml > out/run.log 2>@1} message options]
set seconds [expr {[clock seconds] - $start}]
set exit_code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] 0]
  if {$code ne "CHILDSTATUS"} {
    error "eqcheck_job.tcl: $checker did not run: $message"
  }
  set exit_code [lindex [dict get $options -errorcode] 2]
}

set verdict none
set assumptions {}
if {[file exists out/report.json]} {
  set report [read_text out/report.json]
  regexp {"verdict":"([^"]*)"} $report -> verdict
  if {[regexp {"assumes":\[([^\]]*)\]} $report -> assumed]} {
    set assumptions [regexp -all -inline {"[^"]*"} $assumed]
  }
}
set verdict_line ""
regexp -line {Verdict: .*$} [read_text out/run.log] verdict_line

set summary {}
lappend summary [format "%-14s %s" level $top]
lappend summary [format "%-14s %s" netlist $netlist]
lappend summary [format "%-14s %s" exit $exit_code]
lappend summary [format "%-14s %s" verdict $verdict]
lappend summary [format "%-14s %s" seconds $seconds]
lappend summary [format "%-14s %s" x_findings $x_findings]
foreach assumption $assumptions {
  lappend summary [format "%-14s %s" assumes [string trim $assumption \"]]
}
lappend summary $verdict_line
write_text out/summary.txt "[join $summary \n]\n"
puts [join $summary \n]

# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------

# Only exit 0 with the verdict EQUIVALENT passes; a negative test passes only
# on exit 1 with NOT-EQUIVALENT, never on a run that gave no answer.
if {$expect eq "equivalent"} {
  if {$exit_code == 0 && $verdict eq "EQUIVALENT"} {
    puts "eqcheck_job: $top is equivalent to [expr {$golden ne "" ? $golden : "its RTL"}]"
    exit 0
  }
  puts "eqcheck_job: $top FAILED (exit $exit_code, verdict $verdict), see [file join $work out]"
  exit 1
}
if {$exit_code == 1 && $verdict eq "NOT-EQUIVALENT"} {
  puts "eqcheck_job: the changed netlist of $top was found different, as expected"
  exit 0
}
puts "eqcheck_job: the changed netlist of $top was not found different (exit $exit_code, verdict $verdict)"
exit 1
