# -----------------------------------------------------------------------------
# eco.tcl    Timing and slew repair on the routed block
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The extraction ran in eco_extract.tcl, because extracting here would strip
# the minimum-area patches of the wires that this stage keeps.
source [file join [file dirname [file normalize [info script]]] .. eco_timing.tcl]
read_corner_spef $::env(RESULTS_DIR)/eco_before.spef
if {[env_var_equals ECO_REPORT_ONLY 1]} {
  report_eco before
  exit
}

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

# Only new and changed cells may move.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# repair_design leaves a net over its limit, or inside its margin, where the
# driver has no larger size and the extracted wire cannot be rebuffered (run
# full-3, an a22oi_1 at 3.1 ns of slew, and run full-4, an o21ai_1 at 2.47 ns
# against 2.51 ns). Such a net gets a buffer beside its driver, which takes
# the whole wire, and timing is repaired again.

# The report prints escaped names, which the database may hold unescaped.
proc pin_net {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
    return [[$inst findITerm $pin_name] getNet]
  }
  set pins [get_pins -quiet $inst_name/$pin_name]
  if {[llength $pins] == 1} {
    return [[sta::sta_to_db_pin $pins] getNet]
  }
  error "eco.tcl: no pin $inst_name/$pin_name"
}

# The report lists pins by absolute slack, so it must reach past the largest
# margin of any limit.
set report $::env(RESULTS_DIR)/eco_electrical.rpt
set report_count 5000
report_check_types -max_slew -max_capacitance -max_count $report_count -digits 4 > $report
set overloaded [dict create]
set margins [dict create slew $::env(ECO_SLEW_MARGIN) capacitance $::env(ECO_CAP_MARGIN)]
set check ""
set listed [dict create slew 0 capacitance 0]
set largest_limit [dict create slew 0 capacitance 0]
set last_slack [dict create slew 0 capacitance 0]
set file [open $report r]
while {[gets $file line] >= 0} {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    set check $kind
    continue
  }
  if {![regexp {^(\S+)/(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)} $line -> inst_name pin_name limit value slack]} {
    continue
  }
  if {$check eq ""} {
    error "eco.tcl: pin line before a check heading in $report"
  }
  dict incr listed $check
  dict set last_slack $check $slack
  dict set largest_limit $check [expr {max($limit, [dict get $largest_limit $check])}]
  if {$value <= $limit * (1.0 - [dict get $margins $check] / 100.0)} {
    continue
  }
  set net [pin_net $block $inst_name $pin_name]
  dict set overloaded [$net getName] $net
}
close $file
foreach kind {slew capacitance} {
  if {[dict get $listed $kind] == 0} {
    error "eco.tcl: no $kind pins in $report"
  }
  set reach [expr {[dict get $largest_limit $kind] * [dict get $margins $kind] / 100.0}]
  if {[dict get $listed $kind] >= $report_count && [dict get $last_slack $kind] <= $reach} {
    error "eco.tcl: $report_count $kind pins end at a slack of [dict get $last_slack $kind], inside the margin"
  }
}

set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name net} $overloaded {
  set driver "NULL"
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "eco.tcl: net $name has no driving cell"
  }
  lassign [$driver getLocation] x y

  # insert_buffer crashes on a net that still has its wire.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # Without explicit names insert_buffer crashes in its name uniquifier. A
  # bus bit's name already carries its escapes and keeps them.
  insert_buffer -buffer_cell $::env(ECO_WIRE_BUFFER) -net [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_wire_buffer_$index -net_name eco_wire_net_$index
  incr index
}
puts "ECO: [dict size $overloaded] nets over or inside the slew or capacitance margin buffered at the driver"
if {[dict size $overloaded] > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  report_check_types -max_slew -max_capacitance -violators
}

# -----------------------------------------------------------------------------
# Placement of new and changed cells
# -----------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}

# Only new nets and the nets of new, resized or moved cells lose their wires.
# Every other net keeps its detailed route, as a metal-only change would.
set reroute [dict create]
foreach name [dict keys $changed_cells] {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set reroute [$net getName] 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
# The router breaks kept wires of nets with a non-default rule. On run full-3
# it left five clock trunk nets open, with minimum-area errors on Metal4 and
# Metal5, so these nets are routed again from their guides.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set reroute [$net getName] 1
  }
}

foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed_cells] cells new or changed, [dict size $reroute] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

foreach name [dict keys $reroute] {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "eco.tcl: net $name has no route guide"
  }
}

# The router takes its guides from the database only in a session without
# global routes, so it runs in eco_route.tcl.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
