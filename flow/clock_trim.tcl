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

# a late tap sheds loads, smallest change first, never more than need
proc trim_lighten { inst need } {
  set net [trim_output $inst]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match clk_load* [[$iterm getInst] getName]] } {
      lappend loads [$iterm getInst]
    }
  }
  set removed 0.0
  foreach load $loads {
    set cap [trim_cap [[$load getMaster] getName]]
    if { $cap <= $need } {
      $load setDoNotTouch 0
      odb::dbInst_destroy $load
      set need [expr { $need - $cap }]
      set removed [expr { $removed + $cap }]
      continue
    }
    foreach cell [lreverse $::env(CLOCK_LOAD_CELLS)] {
      set step [expr { $cap - [trim_cap $cell] }]
      if { $step > 0 && $step <= $need } {
        $load setDoNotTouch 0
        $load swapMaster [[ord::get_db] findMaster $cell]
        $load setDoNotTouch 1
        set need [expr { $need - $step }]
        set removed [expr { $removed + $step }]
        break
      }
    }
  }
  if { $removed > 0 } {
    lappend ::trim_touched $net
    set ::trim_before($inst) $::ct_arrival($inst)
    set ::trim_probed($inst) [expr { -$removed }]
  }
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

# Each early tap first gets one probe load (a bank buffer or a tap of the
# two smallest sizes, whose output is weak, a smaller one), from which its
# delay per pF is
# measured in the next round; every later round measures it again from the
# loads added in the round before. The rest is made up by loads, largest
# first, on share of the deficit, never past it, and where the fanout limit
# is reached by larger loads in place of smaller ones. On the routed block a
# late tap sheds loads the same way. A bank buffer behind its gate moves by
# CLOCK_BANK_TRIM_SHARE of its deficit at most, since its delay grows faster
# than its load.
set ::trim_count 0
if { ![info exists ::trim_prefix] } {
  set ::trim_prefix clk_load
}
proc trim_taps { deficits tolerance { share 1.0 } { lighten 0 } } {
  set cells $::env(CLOCK_LOAD_CELLS)
  dict for {inst deficit} $deficits {
    set probe $::env(CLOCK_TRIM_PROBE)
    if { [string match clk_bank_* [$inst getName]] || [regexp {_(inv|buf)_[12]$} [[$inst getMaster] getName]] } {
      set probe $::env(CLOCK_LIGHT_TRIM_PROBE)
    }
    if { [info exists ::trim_before($inst)] } {
      set change [expr { $::ct_arrival($inst) - $::trim_before($inst) }]
      if { abs($change) > 0.001 && $change * $::trim_probed($inst) > 0 } {
        set ::trim_sense($inst) [expr { $change / $::trim_probed($inst) }]
      }
      unset ::trim_before($inst)
    }
    if { $deficit < -$tolerance && $lighten && [info exists ::trim_sense($inst)] } {
      trim_lighten $inst [expr { -$share * $deficit / $::trim_sense($inst) }]
      continue
    }
    if { $deficit <= $tolerance } {
      continue
    }
    set slots [trim_slots [trim_output $inst]]
    if { ![info exists ::trim_sense($inst)] } {
      if { $slots } {
        trim_load $inst $probe
        set ::trim_before($inst) $::ct_arrival($inst)
        set ::trim_probed($inst) [trim_cap $probe]
      }
      continue
    }
    set part $share
    if { [string match clk_bank_* [$inst getName]] } {
      set part [expr { min($share, $::env(CLOCK_BANK_TRIM_SHARE)) }]
    }
    set need [expr { $part * $deficit / $::trim_sense($inst) }]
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

    # with the fanout limit reached, loads already there grow instead
    foreach iterm [[trim_output $inst] getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match clk_load* [$load getName]] } {
        continue
      }
      set cap [trim_cap [[$load getMaster] getName]]
      foreach cell $cells {
        set step [expr { [trim_cap $cell] - $cap }]
        if { $step > 0 && $step <= $need } {
          $load setDoNotTouch 0
          $load swapMaster [[ord::get_db] findMaster $cell]
          $load setDoNotTouch 1
          lappend ::trim_added $load
          lappend ::trim_touched [trim_output $inst]
          set need [expr { $need - $step }]
          set added [expr { $added + $step }]
          break
        }
      }
    }
    if { $added > 0 } {
      set ::trim_before($inst) $::ct_arrival($inst)
      set ::trim_probed($inst) $added
    }
  }
}
