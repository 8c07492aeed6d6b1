set block [ord::get_db_block]

# Each macro shares the clock net of the registers that capture its read
# data at its pins, so that the tree builder puts both on one branch.
set macros 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set clock [[$macro findITerm A_CLK] getNet]
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] != "D" } {
        continue
      }
      set flop [$load getInst]
      if { [[$flop findITerm CLK] getNet] != $clock } {
        utl::error FLW 951 "[$macro getName] is clocked by [$clock getName], its register [$flop getName] by [[[$flop findITerm CLK] getNet] getName]"
      }
    }
  }
  incr macros
}

# the port behind a net through the buffers and inverters of its tree, and
# whether it arrives inverted
proc port_of { net } {
  set inverted 0
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set cell "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]] } {
        set cell [$iterm getInst]
      }
    }
    if { $cell == "NULL" } {
      return {}
    }
    if { [string match sg13g2_inv* [[$cell getMaster] getName]] } {
      set inverted [expr { !$inverted }]
    }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

# every clock gate opens for shift
set gates 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { [$inst findITerm GCLK] == "NULL" || $enable == "NULL" } {
    continue
  }
  if { [$enable getNet] == "NULL" || [port_of [$enable getNet]] != {scan_en 0} } {
    utl::error FLW 952 "clock gate [$inst getName] has its test enable off scan_en"
  }
  incr gates
}
utl::info FLW 953 "$gates clock gates on scan_en, $macros macros on the clock nets of their capture registers"
