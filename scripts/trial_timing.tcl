foreach name {TRIAL_CORNER TRIAL_MODE TRIAL_VIEW LIB_FILES CHIP_NETLIST CHIP_SPEF SDC_FILE MONITOR_LEF MONITOR_LIB TIMING_FILE} {
  if { ![info exists ::env($name)] } {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set view $::env(TRIAL_VIEW)
if { $view ni {model flat} || $::env(TRIAL_CORNER) ni {slow fast} || $::env(TRIAL_MODE) ni {func shift} } {
  puts "FAIL  no session for view $view, corner $::env(TRIAL_CORNER), mode $::env(TRIAL_MODE)"
  exit 1
}

# monitor stand-in
# The monitor comes as an abstract alone. Its pins are read from a Liberty
# without arcs, written from its LEF, so its nets load their drivers and
# stay untimed.
set lef [open $::env(MONITOR_LEF)]
set pins {}
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
    set direction ""
  } elseif { [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction] } {
    set direction [string tolower $direction]
  } elseif { [regexp {^\s*USE\s+SIGNAL\s*;} $line] } {
    lappend pins $pin $direction
  }
}
close $lef
set scalars [dict create]
set buses [dict create]
foreach {pin direction} $pins {
  if { [regexp {^(\S+)\[(\d+)\]$} $pin -> base bit] } {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set scalars $pin $direction
  }
}
set liberty [open $::env(MONITOR_LIB) w]
puts $liberty "library (trial_monitor) {"
puts $liberty "  delay_model : table_lookup;"
puts $liberty "  time_unit : \"1ns\";"
puts $liberty "  voltage_unit : \"1V\";"
puts $liberty "  current_unit : \"1uA\";"
puts $liberty "  capacitive_load_unit (1,pF);"
dict for {base bits} $buses {
  set high [tcl::mathfunc::max {*}$bits]
  set low [tcl::mathfunc::min {*}$bits]
  puts $liberty "  type (${base}_bus) { base_type : array; data_type : bit; bit_width : [expr { $high - $low + 1 }]; bit_from : $high; bit_to : $low; downto : true; }"
}
puts $liberty "  cell (trial_monitor) {"
dict for {pin direction} $scalars {
  puts $liberty "    pin ($pin) { direction : $direction; capacitance : 0; }"
}
dict for {base bits} $buses {
  puts $liberty "    bus ($base) { bus_type : ${base}_bus; direction : [dict get $bus_direction $base]; capacitance : 0; }"
}
puts $liberty "  }"
puts $liberty "}"
close $liberty

# chip with the block's model, or flat with the block's netlist
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(MONITOR_LIB)
if { $view == "flat" } {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(CHIP_NETLIST)
link_design trial_chip
if { [get_property [get_cells u_block] ref_name] != "mti" } {
  puts "FAIL  u_block is not an instance of mti"
  exit 1
}
read_spef $::env(CHIP_SPEF)

# block parasitics under u_block
# Read under a path, the block's coupling capacitors that end on one of its
# port nodes are dropped (7.3 fF on apb_prdata[25] at the slow corner), which
# makes the flat netlist faster than the block's own sign-off. With
# BLOCK_SPEF_GROUNDED set they are written to that copy as capacitors to
# ground on the net's own node, as every other coupling capacitor is counted.
if { $view == "flat" && [info exists ::env(BLOCK_SPEF_GROUNDED)] } {
  set source [open $::env(BLOCK_SPEF)]
  set target [open $::env(BLOCK_SPEF_GROUNDED) w]
  set section ""
  set grounded 0
  while { [gets $source line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set prefix "[lindex [split $line] 1]:"
      set own [dict create]
      set section ""
    } elseif { [string trim $line] == "*CONN" } {
      set section conn
    } elseif { [string trim $line] == "*CAP" } {
      set section cap
    } elseif { $section == "conn" && [string match {\*[PI] *} $line] } {
      dict set own [lindex [split $line] 1] 1
    } elseif { [string match {\**} $line] } {
      set section ""
    } elseif { $section == "cap" } {
      set fields [split [string trim $line]]
      if { [llength $fields] == 4 && ([string first : [lindex $fields 1]] < 0 || [string first : [lindex $fields 2]] < 0) } {
        set nodes [lmap node [lrange $fields 1 2] {
          expr { [dict exists $own $node] || [string first $prefix $node] == 0 ? $node : [continue] }
        }]
        if { [llength $nodes] != 1 } {
          puts "FAIL  no single own node in $line of [string trimright $prefix :]"
          exit 1
        }
        set line "[lindex $fields 0] [lindex $nodes 0] [lindex $fields 3]"
        incr grounded
      }
    }
    puts $target $line
  }
  close $source
  close $target
  puts "grounded $grounded coupling capacitors at the block's port nodes"
  read_spef -path u_block $::env(BLOCK_SPEF_GROUNDED)
} elseif { $view == "flat" } {
  read_spef -path u_block $::env(BLOCK_SPEF)
}

# every chip net must carry its extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
foreach line [split $annotation \n] {
  if { [regexp {^ (\S+)$} $line -> driver] && ![string match u_block/* $driver] } {
    puts "FAIL  chip net of $driver lacks parasitics in $::env(CHIP_SPEF)"
    exit 1
  }
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# clock pins
# Each clock is given where its chip wire ends, at the block's pin in the
# model and at the first cell behind that pin in the flat netlist.
set table [open $::env(TIMING_FILE) w]
puts $table "session corner $::env(TRIAL_CORNER) mode $::env(TRIAL_MODE) view $view"
foreach clock {clk_core pclk} {
  set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  while { [llength $loads] == 1 && [get_property [lindex $loads 0] is_hierarchical] } {
    set loads [get_pins -of_objects [get_nets [get_full_name [lindex $loads 0]]] -filter "direction == input"]
  }
  if { [llength $loads] != 1 } {
    puts "FAIL  [llength $loads] pins load clock $clock, not one"
    exit 1
  }
  set load [lindex $loads 0]
  set line [format "clock %s pin %s late %.4f early %.4f slew %.4f" $clock [get_full_name $load] \
    [get_property $load arrival_max_rise] [get_property $load arrival_min_rise] [get_property $load slew_max_rise]]
  if { $view == "flat" } {
    set late 0.0
    set early 0.0
    set registers 0
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
      set late [expr { $late + [get_property $pin arrival_max_rise] }]
      set early [expr { $early + [get_property $pin arrival_min_rise] }]
      incr registers
    }
    if { !$registers } {
      puts "FAIL  no register on clock $clock"
      exit 1
    }
    append line [format " registers %d register_late %.4f register_early %.4f" $registers \
      [expr { $late / $registers }] [expr { $early / $registers }]]
  }
  puts $table $line
}

# worst slack at each port
# A port held by case analysis is constant. In the flat netlist a block pin
# that no cell inside uses is unloaded, and any other port without a
# constrained path has none. The chip's own part of the worst setup path
# runs between the port and the first or last pin inside u_block.
proc port_figure { port direction delay } {
  if { [sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1} } {
    return {constant - - -}
  }
  set side [expr { $direction == "input" ? "-from" : "-to" }]
  set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set paths [lmap path $paths { expr { [sta::PathEnd_is_unconstrained $path] ? [continue] : $path } }]
  if { ![llength $paths] } {
    set block_net [get_nets -quiet u_block/[get_full_name $port]]
    if { $::view == "flat" && [llength $block_net] && ![llength [get_pins -quiet -of_objects $block_net]] } {
      return {unloaded - - -}
    }
    return {none - - -}
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
  lassign $worst slack path
  set far_end [get_full_name [get_property $path [expr { $direction == "input" ? "endpoint" : "startpoint" }]]]

  set points [get_property $path points]
  if { $direction == "output" } {
    set points [lreverse $points]
  }
  set chip_cells {}
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    if { [string match u_block/* $pin] } {
      break
    }
    if { [string first / $pin] > 0 } {
      lappend chip_cells [file dirname $pin]
    }
  }
  set chip_delay [expr { abs([get_property $point arrival] - [get_property [lindex $points 0] arrival]) }]
  return [list [format "%.4f" $slack] $far_end [format "%.4f" $chip_delay] [llength [lsort -unique $chip_cells]]]
}

set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in {clk_core pclk} } {
    continue
  }
  set direction [get_property $port direction]
  lassign [port_figure $port $direction max] setup setup_end chip_delay chip_cells
  lassign [port_figure $port $direction min] hold hold_end
  puts $table "port $name $direction setup $setup $setup_end hold $hold $hold_end chip $chip_delay $chip_cells"
  incr ports
}
puts $table "end $ports ports"
close $table
puts "wrote $::env(TIMING_FILE) with $ports ports"
