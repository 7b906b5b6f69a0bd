# -----------------------------------------------------------------------------
# power_estimate.tcl    Power estimate after the clock tree
# -----------------------------------------------------------------------------

set check POWER
source [file join [file dirname [info script]] .. .. scripts block_session.tcl]

set project [file normalize [file join [file dirname [info script]] .. ..]]

read_block [existing [setting POWER_DB]] typ
read_spef [existing [setting POWER_SPEF]]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [existing $project/flow/csd_decoder.sdc]
set_propagated_clock [all_clocks]

# Activity
# Data nets toggle at the tool's default rate. Each clock gate's enable is
# open for the fraction of cycles that the workload measured, which sets the
# activity of its gated branch and of every copy of the gate.
set_power_activity -global -activity 0.1 -duty 0.5
package require json
set source   [open [existing [setting POWER_ACTIVITY]] r]
set activity [json::json2dict [read $source]]
close $source

set gates 0
foreach row [dict get $activity gates] {
  set rate   [dict get $row rate]
  set toggle [expr {max(2.0 * $rate * (1.0 - $rate), 1e-6)}]
  set pins   [get_pins -quiet "[dict get $row gate].u_cell*/GATE"]
  if {[llength $pins] == 0} {
    fail "no gate cell for [dict get $row gate]"
  }
  set_power_activity -pins $pins -activity $toggle -duty $rate
  incr gates [llength $pins]
}

# Tree cells
# The tree is every clock buffer and delay cell named clk*, and every gate.
set tree_cells 0
set tree_area  0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match clk* [$inst getName]] || [$inst findITerm GCLK] ne "NULL"} {
    incr tree_cells
    set tree_area [expr {$tree_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}

report_power
puts [format "POWER estimate: %d gate cells with measured enables, %d tree cells, %.0f um2 of tree" \
        $gates $tree_cells $tree_area]
