# -----------------------------------------------------------------------------
# clock_cells.tcl    Clock tree cells, area, depth and power
# -----------------------------------------------------------------------------

set check TREE
source [file join [file dirname [info script]] .. .. scripts block_session.tcl]

set project [file normalize [file join [file dirname [info script]] .. ..]]

# Power at the typical corner, as sign-off computes it for an instance. Every
# tree cell toggles twice in each period of its clock, as if each clock gate
# were always open, so the figure needs no workload and bounds the tree's
# share of sign-off's power from above.
read_block [existing [setting TREE_DB]] typ
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::env(SIGNOFF_MODE) func
read_sdc [existing $project/flow/csd_decoder.sdc]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef [existing $::env(TREE_SPEF)]
  set parasitics $::env(TREE_SPEF)
} else {
  set layer_rc_corner typ
  source [existing $project/flow/layer_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Tree cells
# -----------------------------------------------------------------------------

# Every cell between a clock port and the registers, clock gates included.
# A gate is followed through its gated clock output.
set ::cells       [dict create]
set ::sink_levels [dict create]

proc walk {net level} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set gated  [$inst findITerm GCLK]
    if {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      set output $gated
    } elseif {[$master isBlock] || [$master isSequential]} {
      dict incr ::sink_levels $level
      continue
    } else {
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output $pin
        }
      }
    }
    # Antenna diodes have no output.
    if {$output eq ""} {
      continue
    }
    if {[$output getNet] eq "NULL"} {
      fail "clock cell [$inst getName] drives nothing"
    }
    dict set ::cells [$inst getName] [list [$master getName] $level \
      [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}] \
      $::clock_name [[$iterm getMTerm] getName] [[$output getMTerm] getName]]
    walk [$output getNet] [expr {$level + 1}]
  }
}

set ::dbu $dbu
foreach port {clk ring_clk} {
  set ::clock_name $port
  walk [[$block findBTerm $port] getNet] 1
}
if {[dict size $::cells] == 0} {
  fail "no clock tree cells"
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

set instances {}
dict for {name entry} $::cells {
  lassign $entry - - - clock_name input output
  set density [expr {2.0 / [get_property [get_clocks $clock_name] period]}]
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  foreach pin [list $input $output] {
    set_power_activity -pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin"] -density $density -duty 0.5
  }
  lappend instances $cell
}
sta::redirect_string_begin
report_power -instances $instances -digits 6
set power_report [sta::redirect_string_end]

set power [dict create]
set read  0
foreach line [split $power_report "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    lassign $line internal switching leakage total name
    dict set power [string map {\\ ""} $name] [list $internal $switching $total]
    incr read
  }
}
if {$read != [dict size $::cells]} {
  fail "report_power gave $read of [dict size $::cells] tree cells"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set by_master [dict create]
dict for {name entry} $::cells {
  lassign $entry master level area
  lassign [dict get $power $name] internal switching total
  if {![dict exists $by_master $master]} {
    dict set by_master $master {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $by_master $master] count sum_area sum_internal sum_switching sum_total
  dict set by_master $master [list [incr count] [expr {$sum_area + $area}] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_total + $total}]]
}

puts ""
puts "Clock tree of $::env(TREE_DB)"
puts "  parasitics  $parasitics, typical corner"
puts ""
puts [format "%-22s %6s %10s %10s %10s %10s" cell count "area um2" "int mW" "switch mW" "total mW"]
set totals {0 0.0 0.0 0.0 0.0}
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count area internal switching total
  puts [format "%-22s %6d %10.1f %10.3f %10.3f %10.3f" $master $count $area \
          [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
  set totals [lmap sum $totals value [list $count $area $internal $switching $total] {expr {$sum + $value}}]
}
lassign $totals count area internal switching total
puts [format "%-22s %6d %10.1f %10.3f %10.3f %10.3f" total $count $area \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]

puts ""
puts "Sinks by depth in cells from the port"
foreach level [lsort -integer [dict keys $::sink_levels]] {
  puts [format "  %3d %6d" $level [dict get $::sink_levels $level]]
}
