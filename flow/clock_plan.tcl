set block [ord::get_db_block]

# Each macro shares the clock net of the registers that capture its read
# data at its pins, so that both hang behind the same gate.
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

# pclk's tree first, by the tree builder alone, with clusters no wider than
# the register file's gates stand apart; the constraints read again give
# clk_core back for its own tree
delete_clock [get_clocks clk_core]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(PCLK_CLUSTER_DIAMETER)
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(FLOW_DIR)/clock_tree.tcl

# Both trees stand before the stock step, which keeps them. Its inverter
# repair would copy every leaf inverter beside each register it drives, so
# the trees' cells are left untouched.
foreach inst [$block getInsts] {
  set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
  if { $output != "" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK"
       && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
