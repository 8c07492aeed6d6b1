set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Each flop becomes its scan twin under the same name. The timer drops the
# exceptions that name a replaced flop for the rest of this step only, and
# later steps read the constraints again and find them by those names.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sg13g2_(df\w+)$} [$master getName] -> flop] } {
    continue
  }
  set twin [$db findMaster sg13g2_s$flop]
  if { $twin == "NULL" } {
    utl::error FLW 921 "[$inst getName]: [$master getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

# Every test enable joins scan_en, the flops' and the clock gates' alike.
# Gates that synthesis inferred come with theirs tied low.
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set enables {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] != "NULL" } {
    lappend enables [$inst findITerm SCE]
  }
}
foreach enable $enables {
  set old [$enable getNet]
  $enable connect $scan_enable
  if { $old == "NULL" || $old == $scan_enable || [llength [$old getBTerms]] > 0 } {
    continue
  }
  set others [$old getITerms]
  if { [llength $others] != 1 } {
    continue
  }
  set tie [[lindex $others 0] getInst]
  if { [lsearch -exact $ties [[$tie getMaster] getName]] >= 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}
utl::info FLW 922 "$swapped flops replaced by scan flops, [llength $enables] test enables on scan_en"
