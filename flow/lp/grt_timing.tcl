# -----------------------------------------------------------------------------
# grt_timing.tcl    Slack on global route parasitics, one mode and corner
# -----------------------------------------------------------------------------

set check GRT
source [file join [file dirname [info script]] .. .. scripts block_session.tcl]

set project [file normalize [file join [file dirname [info script]] .. ..]]
set corner  [setting GRT_CORNER]
set mode    [setting GRT_MODE]

read_block [existing [setting GRT_DB]] $corner
source [existing $project/flow/parasitics.tcl]
read_corner_spef [existing [setting GRT_SPEF]] $corner

# Port budgets count from the built tree, as in sign-off.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [existing $project/flow/csd_decoder.sdc]
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]
puts [format "GRT %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $corner $setup $tns $hold]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# -----------------------------------------------------------------------------
# Slew and capacitance margin
# -----------------------------------------------------------------------------

# The smallest margin of any pin against its own limit, as the electrical
# margin script takes it from the extraction
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4
set report [sta::redirect_string_end]
set kind ""
set worst [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    continue
  }
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]
      && $kind ne "" && $limit > 0} {
    set margin [expr {100.0 * ($limit - $value) / $limit}]
    if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $margin $pin $value $limit]
    }
  }
}
foreach kind {slew capacitance} {
  if {![dict exists $worst $kind]} {
    fail "no $kind checks read"
  }
  lassign [dict get $worst $kind] margin pin value limit
  puts [format "GRT %s %s: %s margin %.1f%% at %s (%.4f of %.4f)" $mode $corner $kind $margin $pin $value $limit]
}
