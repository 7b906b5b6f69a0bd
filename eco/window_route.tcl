# -----------------------------------------------------------------------------
# window_route.tcl    Detailed routing of the window check fix
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_logic.odb 6_1_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Route
set route_args [list -output_drc $::env(REPORTS_DIR)/window_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir held_wires.tcl]
write_def $::env(RESULTS_DIR)/window_before_route.def
set held [ndr_hold $block]
detailed_route {*}$route_args
ndr_release $block $held
write_def $::env(RESULTS_DIR)/window_after_route.def

# The router may move the wires of a few neighbours to clear its last
# violations beside the new wires. Holding them as well left violations
# that the router could not clear, so they are listed, not held.
catch {exec python3 [file join $eco_dir net_changes.py] $::env(RESULTS_DIR)/window_before_route.def \
  $::env(RESULTS_DIR)/window_after_route.def --changed $::env(RESULTS_DIR)/window_nets.txt \
  > $::env(REPORTS_DIR)/window_net_changes.log}
puts [exec cat $::env(REPORTS_DIR)/window_net_changes.log]
if {![regexp {nets differ} [exec cat $::env(REPORTS_DIR)/window_net_changes.log]]} {
  error "window_route.tcl: net_changes.py gave no count"
}

if {![design_is_routed]} {
  error "window_route.tcl: nets are left unrouted"
}

# Antenna diodes would add cells. A violation is listed with its worst ratio
# over the limit, for window_check.tcl to add spare gate area in the next
# round, and this round writes no database.
set report $::env(REPORTS_DIR)/window_antennas.log
set worst [dict create]
if {[check_antennas -report_file $report]} {
  set file [open $report r]
  set net ""
  set pin ""
  set ratio 0
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst pin_name]} {
      set pin [list $inst $pin_name]
      continue
    }
    if {[regexp {area ratio:\s+(\S+)} $line -> ratio]} {
      continue
    }
    if {[regexp {Required ratio:\s+(\S+).*VIOLATED} $line -> required]} {
      if {$net eq "" || $pin eq ""} {
        error "window_route.tcl: a violation before its net and pin in $report"
      }
      set key [list $net {*}$pin]
      set excess [expr {$ratio / $required}]
      if {![dict exists $worst $key] || [dict get $worst $key] < $excess} {
        dict set worst $key $excess
      }
    }
  }
  close $file
  if {[dict size $worst] == 0} {
    error "window_route.tcl: check_antennas failed, but $report lists no violation"
  }
  set listing [open $::env(RESULTS_DIR)/window_antennas_round.txt w]
  dict for {key excess} $worst {
    puts $listing [format "%s %.3f" $key $excess]
  }
  close $listing
  puts "Window route: [dict size $worst] pins over the antenna limit"
  exit
}

# extract_parasitics strips the router's minimum-area patches from the wires,
# so the database is written before the report extracts it.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# -----------------------------------------------------------------------------
# Timing of the change
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow eco_timing.tcl]
read_extraction window_after
report_eco after

set changed {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend changed [$inst getName]
    }
  }
}
puts "Window check: [llength $changed] spare gates drive a net"
foreach name $changed {
  foreach kind {max min} {
    set path [find_timing_paths -through [get_pins $name/*] -path_delay $kind -group_path_count 1]
    if {[llength $path] == 0} {
      error "window_route.tcl: no $kind path through $name"
    }
    dict set slack $kind [get_property $path slack]
    dict set end $kind [get_full_name [get_property $path endpoint]]
  }
  puts [format "Window check: %-20s setup %7.3f  hold %7.3f  to %s" $name [dict get $slack max] \
    [dict get $slack min] [dict get $end max]]
}
report_checks -through [get_pins -of_objects [get_cells $changed]] -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -through [get_pins -of_objects [get_cells $changed]] -path_delay min -digits 3
