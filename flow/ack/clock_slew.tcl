# -----------------------------------------------------------------------------
# clock_slew.tcl    Larger drivers for clock nets over the slew target
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# -----------------------------------------------------------------------------
# Resize
# -----------------------------------------------------------------------------

# Each listed driver takes the next buffer size up.
set next_size [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]

remove_fillers
global_route -start_incremental

set file [open $::env(CLOCK_SLEW_LIST) r]
while {[gets $file line] >= 0} {
  lassign $line name slew
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_slew.tcl: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $next_size $master]} {
    error "clock_slew.tcl: $name is a $master, which has no larger size here"
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
  puts "Clock slew: $name from $master to [dict get $next_size $master], [format %.1f [expr {$slew * 1000}]] ps at typical"
}
close $file

# Only the resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict get $cells_before [$inst getName]] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The nets of changed cells are routed again, and so are the nets with a
# non-default rule, whose kept wires the router breaks.
set reroute [dict create]
foreach inst [$block getInsts] {
  if {[dict get $cells_before [$inst getName]] eq [cell_state $inst]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Clock slew: [dict size $reroute] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_slew.rpt

# The router takes its guides from the database only in a session without
# global routes, so eco_route.tcl routes them.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
