# -----------------------------------------------------------------------------
# clock_slew_list.tcl    Clock drivers over the typical slew target
# -----------------------------------------------------------------------------

# The clock pins' slew is held to 150 ps at the typical corner, which the
# flow, timing slow and fast only, does not see. Each clock net whose sinks
# exceed the target is listed with its driver and its worst slew.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {512x32 256x32} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db   $::env(CLOCK_SLEW_DB)
read_sdc  $::env(CLOCK_SLEW_SDC)
read_spef $::env(CLOCK_SLEW_SPEF)
set_propagated_clock [all_clocks]
set_cmd_units -time ns

set target $::env(CLOCK_SLEW_TARGET)

# -----------------------------------------------------------------------------
# Sinks over the target
# -----------------------------------------------------------------------------

set worst [dict create]
set pins  0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
  incr pins
  if {$slew <= $target} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
    }
  }
  if {$driver eq ""} {
    error "clock_slew_list.tcl: clock net [$net getName] has no driving cell"
  }
  if {![dict exists $worst $driver] || [dict get $worst $driver] < $slew} {
    dict set worst $driver $slew
  }
}

set file [open $::env(CLOCK_SLEW_OUT) w]
dict for {driver slew} $worst {
  puts $file [format "%s %.4f" $driver $slew]
}
close $file
puts [format "Clock slew: %d drivers with sinks over %.3f ns at the typical corner, of %d clock pins" \
        [dict size $worst] $target $pins]
