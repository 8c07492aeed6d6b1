# Each read data register gets a gate on its D pin, so that no cell of
# release 1.0's database is moved, swapped or removed. Only fill gives way.

read_db $::env(DB_FILE)
source $::env(FLOW_DIR)/fastroute.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# nets of the read path

proc register_net {pattern pin} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [[$inst findITerm $pin] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# An input port drives a chain of hold delay cells and its input buffer, and
# the logic hangs on the buffer's output. The new loads go there too, behind
# the hold repair of release 1.0.
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  while {[llength [input_pins $net]] == 1} {
    set inst [[lindex [input_pins $net] 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  if {$net eq [[$::block findBTerm $name] getNet]} {
    error "eco: port $name drives logic with no input buffer"
  }
  return $net
}

set running [register_net {u_settings_cdc.u_core_level.q$*} Q]
set pready [register_net {u_regs.apb_pready$*} Q]
set psel [port_net apb_psel]
set pwrite [port_net apb_pwrite]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set paddr($bit) [port_net "apb_paddr\[$bit\]"]
}
puts "eco: CORE_RESET from [$running getName] inverted, PREADY [$pready getName], PSEL [$psel getName]"

# read data registers of bits 27 to 0, the only bits that the status words use
set read_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.apb_prdata\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit <= 27} {
    set register($bit) $inst
    lappend read_registers $inst
  }
}
if {[llength $read_registers] != 28} {
  error "eco: [llength $read_registers] read data registers of bits 27 to 0 found"
}

# new cells and nets
set new_cells {}
set touched_nets [list $running $pready $psel $pwrite]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc add_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

global_route -start_incremental

# Address decode: page 0 holds the words 0 to 7, and below 7 and below 6
# hold the words under SWEEPS and under STATUS. The decode reaches the read
# data registers in three gates, short of the 0.75 ns hold uncertainty of
# pclk at the fast corner, so each output is delayed. Address bits 11 to 5
# have no hold delay at their ports, so the page decode gets one more.
set high_zero [new_net eco_net_addr_high_zero]
set mid_zero [new_net eco_net_addr_mid_zero]
set page_zero_early [new_net eco_net_addr_page_zero_early]
set page_zero [new_net eco_net_addr_page_zero]
add_cell eco_addr_high sg13g2_nor4_1 [list A $paddr(11) B $paddr(10) C $paddr(9) D $paddr(8) Y $high_zero]
add_cell eco_addr_mid sg13g2_nor3_1 [list A $paddr(7) B $paddr(6) C $paddr(5) Y $mid_zero]
add_cell eco_addr_page sg13g2_and2_1 [list A $high_zero B $mid_zero X $page_zero_early]
add_cell eco_addr_page_hold sg13g2_dlygate4sd3_1 [list A $page_zero_early X $page_zero]

set not_word7 [new_net eco_net_addr_not_word7]
set below7_early [new_net eco_net_addr_below7_early]
set below7 [new_net eco_net_addr_below7]
add_cell eco_addr_word7 sg13g2_nand3_1 [list A $paddr(4) B $paddr(3) C $paddr(2) Y $not_word7]
add_cell eco_addr_below7 sg13g2_and2_1 [list A $page_zero B $not_word7 X $below7_early]
add_cell eco_addr_below7_hold sg13g2_dlygate4sd3_1 [list A $below7_early X $below7]

set not_word6 [new_net eco_net_addr_not_word6]
set below6_early [new_net eco_net_addr_below6_early]
set below6 [new_net eco_net_addr_below6]
add_cell eco_addr_word6 sg13g2_nand2_1 [list A $paddr(4) B $paddr(3) Y $not_word6]
add_cell eco_addr_below6 sg13g2_and2_1 [list A $page_zero B $not_word6 X $below6_early]
add_cell eco_addr_below6_hold sg13g2_dlygate4sd3_1 [list A $below6_early X $below6]

set word0_low [new_net eco_net_addr_word0_low]
set not_id_early [new_net eco_net_addr_not_id_early]
set not_id [new_net eco_net_addr_not_id]
add_cell eco_addr_word0 sg13g2_nor3_1 [list A $paddr(4) B $paddr(3) C $paddr(2) Y $word0_low]
add_cell eco_addr_id sg13g2_nand2_1 [list A $page_zero B $word0_low Y $not_id_early]
add_cell eco_addr_id_hold sg13g2_dlygate4sd3_1 [list A $not_id_early X $not_id]

# no transfer decoded: PSEL low or PREADY high
set idle_early [new_net eco_net_read_idle_early]
set idle_delayed [new_net eco_net_read_idle_delayed]
set idle [new_net eco_net_read_idle]
add_cell eco_read_idle sg13g2_nand2b_1 [list A_N $pready B $psel Y $idle_early]

# PREADY and CORE_RESET reach the read data registers through two gates, so
# both are delayed twice
add_cell eco_read_idle_hold0 sg13g2_dlygate4sd3_1 [list A $idle_early X $idle_delayed]
add_cell eco_read_idle_hold1 sg13g2_dlygate4sd3_1 [list A $idle_delayed X $idle]
set running_half [new_net eco_net_core_running_half]
set running_delayed [new_net eco_net_core_running_delayed]
add_cell eco_core_running_hold0 sg13g2_dlygate4sd3_1 [list A $running X $running_half]
add_cell eco_core_running_hold1 sg13g2_dlygate4sd3_1 [list A $running_half X $running_delayed]

# The read data keeps its value unless a status word is decoded while
# CORE_RESET reads 1. The enable drives 27 gates, so it is made in four
# copies, each for the registers nearest to one another.
set by_place [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [lmap bit {0 1 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27} {set register($bit)}]]
for {set copy 0} {$copy < 4} {incr copy} {
  set keep7($copy) [new_net eco_net_keep_status_$copy]
  add_cell eco_keep_status_$copy sg13g2_or3_1 [list A $running_delayed B $idle C $below7 X $keep7($copy)]
  foreach inst [lrange $by_place [expr {$copy * 7}] [expr {$copy * 7 + 6}]] {
    set keep_of([$inst getName]) $keep7($copy)
  }
}
set keep6 [new_net eco_net_keep_ready]
add_cell eco_keep_ready sg13g2_or3_1 [list A $running_delayed B $idle C $below6 X $keep6]

# ID of release 1.1: bit 0 cleared and bit 1 set on a read of word 0
set id_keep [new_net eco_net_id_keep]
set id_set [new_net eco_net_id_set]
add_cell eco_id_keep sg13g2_or3_1 [list A $idle B $not_id C $pwrite X $id_keep]
add_cell eco_id_set sg13g2_nor3_1 [list A $idle B $not_id C $pwrite Y $id_set]

# gates on the D pins
foreach bit [lsort -integer [array names register]] {
  set inst $register($bit)
  set d_pin [$inst findITerm D]
  set old_d [$d_pin getNet]
  lappend touched_nets $old_d
  set new_d [new_net eco_net_read_data_$bit]
  $d_pin disconnect
  $d_pin connect $new_d
  switch $bit {
    0 {
      set keep $keep_of([$inst getName])
      add_cell eco_read_gate_$bit sg13g2_and3_1 [list A $old_d B $keep C $id_keep X $new_d]
    }
    1 {
      set keep $keep_of([$inst getName])
      add_cell eco_read_gate_$bit sg13g2_a21o_1 [list A1 $old_d A2 $keep B1 $id_set X $new_d]
    }
    2 {
      add_cell eco_read_gate_$bit sg13g2_and2_1 [list A $old_d B $keep6 X $new_d]
    }
    default {
      add_cell eco_read_gate_$bit sg13g2_and2_1 [list A $old_d B $keep_of([$inst getName]) X $new_d]
    }
  }
}
foreach bit [array names paddr] {
  lappend touched_nets $paddr($bit)
}
puts "eco: [llength $new_cells] cells added"

# Placement. Each new cell takes the run of fill cells nearest to the cells
# it connects to; the read gates go first, then the cells that drive them.
# Every other cell keeps its place.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

# fill cells by row, sorted by x
set fill_rows {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] fx fy
    dict lappend fill_rows $fy [list $fx [[$inst getMaster] getWidth] $inst]
  }
}
dict for {fy fills} $fill_rows {
  dict set fill_rows $fy [lsort -integer -index 0 $fills]
}

proc fill_runs {x y reach} {
  set runs {}
  dict for {fy fills} $::fill_rows {
    if {abs($fy - $y) > $reach} {
      continue
    }
    set run {}
    set end -1
    foreach fill $fills {
      lassign $fill fx width inst
      if {abs($fx - $x) > $reach || [info exists ::removed($inst)]} {
        continue
      }
      if {$fx != $end && [llength $run] > 0} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set end [expr {$fx + $width}]
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }
  }
  return $runs
}

set removed_fills 0
set removed_names {}
proc place_in_fill {inst} {
  set points [placed_neighbours $inst]
  set x [expr {round([::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance inf
  foreach reach {20000 50000 150000} {
    foreach run [fill_runs $x $y $reach] {
      set run_width 0
      set taken {}
      foreach fill $run {
        lappend taken $fill
        incr run_width [[$fill getMaster] getWidth]
        if {$run_width >= $width} {
          break
        }
      }
      if {$run_width < $width} {
        continue
      }
      lassign [[lindex $taken 0] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $taken
      }
    }
    if {[llength $best] > 0} {
      break
    }
  }
  if {[llength $best] == 0} {
    error "eco: no room in the fill near [$inst getName]"
  }
  set first [lindex $best 0]
  lassign [$first getLocation] fx fy
  set orient [$first getOrient]
  foreach fill $best {
    set ::removed($fill) 1
    lappend ::removed_names [$fill getName]
    odb::dbInst_destroy $fill
    incr ::removed_fills
  }
  $inst setOrient $orient
  $inst setLocation $fx $fy
  $inst setPlacementStatus PLACED
}

foreach inst [lreverse $new_cells] {
  place_in_fill $inst
}
puts "eco: $removed_fills fill cells removed: [join $removed_names]"

global_connect
check_placement -verbose

# the gaps that the new cells left in the fill
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)

# routing of the touched nets alone, from what is left of their wires
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_REPORT)_drc.rpt
check_antennas

write_db $::env(ECO_DB)
