# tap trims, shared by the clock step and the routed balance

proc trim_cap { cell } {
  return [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance]
}

proc trim_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc trim_slots { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return [expr { 8 - $loads }]
}

proc trim_load { inst cell } {
  lassign [$inst getLocation] x y
  set name [format "%s_%d" $::trim_prefix [incr ::trim_count]]
  set load [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $load setLocation $x $y
  $load setPlacementStatus PLACED
  [$load findITerm A] connect [trim_output $inst]
  $load setDoNotTouch 1
  lappend ::trim_added $load
  lappend ::trim_touched [trim_output $inst]
}

# Each early tap first gets one probe load, from which its delay per pF is
# measured in the next round; every later round measures it again from the
# loads added in the round before. The rest is made up by loads, largest
# first, on share of the deficit, never past it, leaving reserve slots of
# the fanout limit free.
set ::trim_count 0
if { ![info exists ::trim_prefix] } {
  set ::trim_prefix clk_load
}
proc trim_taps { deficits tolerance { share 1.0 } { reserve 0 } } {
  set probe $::env(CLOCK_TRIM_PROBE)
  set cells $::env(CLOCK_LOAD_CELLS)
  dict for {inst deficit} $deficits {
    if { [info exists ::trim_before($inst)] } {
      set change [expr { $::ct_arrival($inst) - $::trim_before($inst) }]
      if { $change > 0.001 } {
        set ::trim_sense($inst) [expr { $change / $::trim_probed($inst) }]
      }
      unset ::trim_before($inst)
    }
    if { $deficit <= $tolerance } {
      continue
    }
    set slots [expr { [trim_slots [trim_output $inst]] - $reserve }]
    if { $slots <= 0 } {
      continue
    }
    if { ![info exists ::trim_sense($inst)] } {
      trim_load $inst $probe
      set ::trim_before($inst) $::ct_arrival($inst)
      set ::trim_probed($inst) [trim_cap $probe]
      continue
    }
    set need [expr { $share * $deficit / $::trim_sense($inst) }]
    set added 0.0
    foreach cell $cells {
      set cap [trim_cap $cell]
      while { $slots > 0 && $cap <= $need } {
        trim_load $inst $cell
        set need [expr { $need - $cap }]
        set added [expr { $added + $cap }]
        incr slots -1
      }
    }
    if { $added > 0 } {
      set ::trim_before($inst) $::ct_arrival($inst)
      set ::trim_probed($inst) $added
    }
  }
}
