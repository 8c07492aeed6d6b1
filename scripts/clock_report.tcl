foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
if { [info exists ::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# the clock gate or port at the head of a clock net, through the tree's buffers
proc tree_head { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "none"
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if { ![regexp {^sg13g2_(buf|inv)} [[$cell getMaster] getName]] || $input == "NULL" } {
      return [$cell getName]
    }
    set net [$input getNet]
  }
  return "none"
}

# latency midway between the early and the late arrival of the rising edge
proc latency { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr { ($late + $early) / 2.0 }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macro_names [lmap macro $macros { $macro getName }]
set failures 0
set report [open $::env(REPORT_FILE) w]
puts $report [format "corner %s, parasitics %s" $::env(CORNER) \
  [expr { [info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "estimated from placement" }]]

# insertion delay and skew of each clock at its registers
puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s %9s" clock registers "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    if { [get_full_name [get_cells -of_objects $pin]] in $macro_names } {
      continue
    }
    lappend latencies [latency $pin]
  }
  if { ![llength $latencies] } {
    puts $report "FAIL  $name reaches no register"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $report [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f" $name [llength $latencies] $low [mean $latencies] $high \
    [expr { $high - $low }]]
  set figure($name:mean) [mean $latencies]
  set figure($name:skew) [expr { $high - $low }]
}

# The specification's targets at this corner, each CLOCK:FIGURE:CORNER:MAX.
# A miss whose key, CLOCK_FIGURE_CORNER, heads a row of PENDING_FILE is
# printed and does not fail; a listed target that is met fails, so that the
# list follows the layout.
if { [info exists ::env(CLOCK_TARGETS)] } {
  puts $report ""
  puts $report [format "%-22s %9s %9s" target "max (ns)" "now (ns)"]
  set listed {}
  if { [info exists ::env(PENDING_FILE)] && [file exists $::env(PENDING_FILE)] } {
    set pending [open $::env(PENDING_FILE)]
    while { [gets $pending row] >= 0 } {
      if { [regexp {^\s*(\S+)} $row -> key] } {
        lappend listed $key
      }
    }
    close $pending
  }
  foreach target $::env(CLOCK_TARGETS) {
    lassign [split $target :] name kind corner limit
    if { $corner != $::env(CORNER) } {
      continue
    }
    set key "${name}_${kind}_${corner}"
    if { ![info exists figure($name:$kind)] } {
      puts $report "FAIL  $key: no figure"
      incr failures
      continue
    }
    set met [expr { $figure($name:$kind) <= $limit }]
    set line [format "%-22s %9.3f %9.3f" $key $limit $figure($name:$kind)]
    if { $met && [lsearch -exact $listed $key] >= 0 } {
      puts $report "FAIL  $line  met, but listed as a miss"
      incr failures
    } elseif { $met } {
      puts $report "pass  $line"
    } elseif { [lsearch -exact $listed $key] >= 0 } {
      puts $report "MISS  $line  listed in $::env(PENDING_FILE)"
    } else {
      puts $report "FAIL  $line"
      incr failures
    }
  }
}

# Each macro hangs on the tree of the registers that capture its read
# data at its pins, behind the same clock gate.
puts $report ""
puts $report [format "%-32s %-22s %9s %9s %-s" macro "tree head" "pin (ns)" "rdata_q (ns)" "registers"]
foreach macro $macros {
  set clock_net [[$macro findITerm A_CLK] getNet]
  set head [tree_head $clock_net]
  set captures {}
  set heads {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] != "D" } {
        continue
      }
      set flop [$load getInst]
      lappend captures [latency [get_pins [$flop getName]/CLK]]
      set flop_head [tree_head [[$flop findITerm CLK] getNet]]
      if { [lsearch -exact $heads $flop_head] < 0 } {
        lappend heads $flop_head
      }
    }
  }
  set pin_latency [latency [get_pins [$macro getName]/A_CLK]]
  if { ![llength $captures] } {
    puts $report "FAIL  [$macro getName]: no register at its read data"
    incr failures
    continue
  }
  puts $report [format "%-32s %-22s %9.3f %9.3f %d" [$macro getName] $head $pin_latency [mean $captures] \
    [llength $captures]]
  if { $heads != [list $head] } {
    puts $report "FAIL  [$macro getName]: clock from $head, its capture registers from [join $heads {, }]"
    incr failures
  }
}

# Hold cells by the register or macro that each chain of them feeds. The
# clock of a register is the port at the head of its tree.
proc clock_port { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "none"
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if { $input == "NULL" } {
      set input [$cell findITerm A]
    }
    if { $input == "NULL" } {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}

# first register, macro or port forward of a net, through any logic
proc hold_target { net } {
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [llength [$net getBTerms]] > 0 } {
      return "output ports"
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set cell [$load getInst]
      if { [[$cell getMaster] isBlock] } {
        return "macro inputs"
      }
      if { [$cell findITerm CLK] != "NULL" && [$cell findITerm GCLK] == "NULL" } {
        return [clock_port [[$cell findITerm CLK] getNet]]
      }
      foreach output [$cell getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return "none"
}

set holds [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^hold\d+$} [$inst getName]] } {
    dict incr holds [hold_target [[$inst findITerm X] getNet]]
  }
}
puts $report ""
puts $report [format "%-16s %s" "hold cells at" count]
dict for {target count} $holds {
  puts $report [format "%-16s %d" $target $count]
}
close $report

set text [open $::env(REPORT_FILE)]
puts [read $text]
close $text
if { $failures } {
  puts "clock report: $failures failure(s)"
  exit 1
}
