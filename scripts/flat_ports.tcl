# -----------------------------------------------------------------------------
# flat_ports.tcl    Flat setup and hold slack of every port
# -----------------------------------------------------------------------------

set check FLAT
source [file join [file dirname [info script]] block_session.tcl]

set signoff        [setting FLAT_SIGNOFF]
set corner         [setting FLAT_CORNER]
set sdc            [existing [file normalize [setting FLAT_SDC]]]
set output         [setting FLAT_OUT]
set reference_file [setting FLAT_REFERENCE_OUT]

# -----------------------------------------------------------------------------
# Sign-off's layout, extraction and constraints
# -----------------------------------------------------------------------------

read_block $signoff/layout/final.odb $corner

# Sign-off's SPEF of each corner already carries its capacitance scale.
set signoff_corner [lindex [corner_names $corner] 0]
set spef [existing $signoff/parasitics/$signoff_corner.spef]

proc read_signoff_spef {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

read_signoff_spef $spef

# The port budgets count from the register nearest the mean arrival, which
# the clock-arrival script finds only on a propagated tree.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $signoff_corner
set ::env(SIGNOFF_ROLE)   $corner
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries leave each net's reduced model behind, which the
# SDC's loads do not reach until the SPEF is read again, as sign-off does.
read_signoff_spef $spef

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------

# The clock-arrival script records the register that it chose for each
# clock. A port delay with a reference pin counts from that pin's late clock
# arrival in setup and from its early arrival in hold.
set channel [open $reference_file.partial w]
puts $channel "clock,pin,early_ns,late_ns"
set references 0
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set found [array names ::clock_arrival::chosen $name,*]
  if {[llength $found] != 1} {
    fail "[llength $found] reference registers of $name, not one"
  }
  set pin $::clock_arrival::chosen([lindex $found 0])
  puts $channel [join [list $name [get_full_name $pin] \
    [format %.6f [get_property $pin arrival_min_rise]] [format %.6f [get_property $pin arrival_max_rise]]] ,]
  incr references
}
close $channel

# -----------------------------------------------------------------------------
# Worst slack of each port
# -----------------------------------------------------------------------------

# Worst slack and the far end of its path, or {none {}} with no constrained path
proc port_slack {port side} {
  set input [expr {[get_property $port direction] eq "input"}]
  set worst none
  set far   {}
  foreach path_end [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $side \
                      -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set far [get_full_name [expr {$input ? [$path_end pin] : [get_property $path_end startpoint]}]]
    }
  }
  return [list $worst $far]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set channel [open $output.partial w]
puts $channel [join {port direction setup setup_far hold hold_far} \t]
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set row [list $name [get_property $port direction]]
  foreach side {max min} {
    lassign [port_slack $port $side] slack far
    lappend row [expr {$slack eq "none" ? "none" : [format %.6f $slack]}] $far
  }
  puts $channel [join $row \t]
  incr ports
}
puts $channel "end\t$ports"
close $channel

file rename -force $output.partial $output
file rename -force $reference_file.partial $reference_file
puts "FLAT $corner: $ports ports to $output, $references reference registers to $reference_file"
