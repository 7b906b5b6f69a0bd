# -----------------------------------------------------------------------------
# grt_parasitics.tcl    Global route parasitics written as SPEF
# -----------------------------------------------------------------------------

set check GRT
source [file join [file dirname [info script]] .. .. scripts block_session.tcl]

set project [file normalize [file join [file dirname [info script]] .. ..]]
set output  [setting GRT_SPEF]
file delete -force $output

# The estimate is written at typical. The clock report scales its
# capacitance for each corner as the flow's layer values are scaled.
read_block [existing [setting GRT_DB]] typ
set layer_rc_corner typ
source [existing $project/flow/layer_rc.tcl]
estimate_parasitics -global_routing -spef_file $output

# A database without global routes gives no wires.
set nets 0
set source [open [existing $output] r]
while {[gets $source line] >= 0} {
  if {[string match "*D_NET *" $line]} {
    incr nets
  }
}
close $source
if {$nets == 0} {
  fail "$output holds no nets"
}
puts "GRT SPEF: $nets nets in $output"
