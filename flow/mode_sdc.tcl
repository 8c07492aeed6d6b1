foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# Either a mode's own constraints, timed as sign-off times them, or a view
# written from them, read back as it stands.
if { [info exists ::env(MODE_SDC)] } {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
}

# The mode's port delays count from a register's clock pin. The view takes
# that pin's arrival into the number, late for -max and early for -min, as
# the timer reads a reference pin. An output delay is a required time, so
# the arrival comes off it.
if { [info exists ::env(MODE_SDC)] } {
  set written $::env(VIEW_SDC).written
  write_sdc -no_timestamp -digits 4 $written
  set input [open $written]
  set output [open $::env(VIEW_SDC) w]
  puts $output "# $::env(MODE_SDC) at the slow corner with $::env(SPEF_FILE)"
  set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{\S+\}\]) -(min|max) (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$}
  while { [gets $input line] >= 0 } {
    if { [regexp {^#} $line] } {
      continue
    }
    if { [regexp {reference_pin} $line] } {
      if { ![regexp $pattern $line -> command direction delay clock bound options pin ports] } {
        puts "FAIL  unparsed line: $line"
        exit 1
      }
      set arrival [get_property [get_pins $pin] arrival_${bound}_rise]
      set sign [expr { $direction == "input" ? 1 : -1 }]
      set line [format "%s %.4f %s -%s %s%s" $command [expr { $delay + $sign * $arrival }] $clock $bound $options $ports]
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $written
}

# worst slack of the mode and at each port, setup and hold
proc worst { paths } {
  if { ![llength $paths] } {
    return none
  }
  return [format %.4f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

set slacks {}
foreach delay {max min} {
  set check [expr { $delay == "max" ? "setup" : "hold" }]
  lappend slacks "$check all [worst [find_timing_paths -path_delay $delay]]"
  foreach port [all_inputs] {
    lappend slacks "$check [get_full_name $port] [worst [find_timing_paths -from $port -path_delay $delay]]"
  }
  foreach port [all_outputs] {
    lappend slacks "$check [get_full_name $port] [worst [find_timing_paths -to $port -path_delay $delay]]"
  }
}
set report [open $::env(SLACK_FILE) w]
puts $report [join $slacks \n]
close $report

# the view read back must give the mode's slack within a picosecond
if { [info exists ::env(MODE_SLACK)] } {
  set text [open $::env(MODE_SLACK)]
  set expected [split [string trim [read $text]] \n]
  close $text
  set differences 0
  if { [llength $expected] != [llength $slacks] } {
    puts "FAIL  [llength $slacks] slacks from the view, [llength $expected] from the mode"
    incr differences
  }
  foreach line $slacks reference $expected {
    lassign $line check name slack
    lassign $reference reference_check reference_name reference_slack
    if { $check != $reference_check || $name != $reference_name } {
      puts "FAIL  $check $name against $reference_check $reference_name"
      incr differences
    } elseif { $slack == "none" || $reference_slack == "none" } {
      if { $slack != $reference_slack } {
        puts "FAIL  $check $name: $slack from the view, $reference_slack from the mode"
        incr differences
      }
    } elseif { abs($slack - $reference_slack) > 0.001 } {
      puts "FAIL  $check $name: $slack ns from the view, $reference_slack ns from the mode"
      incr differences
    }
  }
  if { $differences } {
    puts "view $::env(VIEW_SDC): $differences of [llength $expected] slacks differ from the mode"
    exit 1
  }
  puts "view $::env(VIEW_SDC): all [llength $expected] slacks equal the mode's"
}
