# -----------------------------------------------------------------------------
# views_check.tcl    Chip-level read-back of the hand-off views
# -----------------------------------------------------------------------------

set problems {}

set check VIEWS
source [file join [file dirname [info script]] block_session.tcl]

proc problem {message} {
  lappend ::problems $message
  puts "VIEWS PROBLEM: $message"
}

set views  [setting VIEWS_DIR]
set corner [setting VIEWS_CORNER]
set kit    [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_stdcell
set design csd_decoder

switch -- $corner {
  slow    { set kit_corner slow_1p08V_125C; set voltage 1.08 }
  typ     { set kit_corner typ_1p20V_25C;   set voltage 1.20 }
  fast    { set kit_corner fast_1p32V_m40C; set voltage 1.32 }
  default { fail "VIEWS_CORNER is $corner, not slow, typ or fast" }
}

set lef_file   [existing $views/$design.lef]
set model_file [existing $views/${design}_$corner.lib]
set sdc_file   [existing $views/$design.sdc]
set pins_file  [existing $views/${design}_pins.csv]
set taps_file  [existing $views/${design}_taps.csv]

# Views that carry an early model for hold (VIEWS_EARLY_MODEL=1) are read
# with it as the minimum library.
set early_file ""
if {[info exists ::env(VIEWS_EARLY_MODEL)] && $::env(VIEWS_EARLY_MODEL) eq "1"} {
  set early_file [existing $views/${design}_${corner}_early.lib]
}

puts "Views $views, corner $corner"

# -----------------------------------------------------------------------------
# Libraries and abstract
# -----------------------------------------------------------------------------

read_liberty [existing $kit/lib/sg13g2_stdcell_$kit_corner.lib]
if {[catch {read_liberty $model_file} message]} {
  fail "the model $model_file does not load: $message"
}
if {$early_file ne "" && [catch {read_liberty -min $early_file} message]} {
  fail "the model $early_file does not load: $message"
}
set lib_cell [sta::find_liberty_cell $design]
if {$lib_cell eq "NULL"} {
  fail "the model $model_file has no cell $design"
}

foreach file [concat $model_file $early_file] {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> model_voltage]} {
    fail "the model $file gives no nom_voltage"
  }
  if {abs($model_voltage - $voltage) > 0.005} {
    fail "the model $file is characterized at $model_voltage V, not the $corner corner's $voltage V"
  }
  if {$file eq $model_file} {
    set model_text $text
  }
}

read_lef [existing $kit/lef/sg13g2_tech.lef]
read_lef [existing $kit/lef/sg13g2_stdcell.lef]
if {[catch {read_lef $lef_file} message]} {
  fail "the abstract $lef_file does not load: $message"
}

set db     [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  fail "the abstract $lef_file has no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  problem "$design is of class [$master getType], not BLOCK"
}
set dbu    [[$db getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# -----------------------------------------------------------------------------
# Pins and taps against the listings
# -----------------------------------------------------------------------------

# Every shape of the abstract by pin, as {layer xMin yMin xMax yMax}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $bounds x0 y0 x1 y1
      if {$x0 != 0 && $y0 != 0 && $x1 != $width && $y1 != $height} {
        problem "$name has a shape off the outline at ([microns $x0], [microns $y0])"
      }
      lappend shapes [list [[$box getTechLayer] getName] {*}$bounds]
    }
  }
  if {![llength $shapes]} {
    problem "$name has no shape in the abstract"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict lappend supplies $name {*}$shapes
  } else {
    dict set signals $name [list [string tolower [$mterm getIoType]] $shapes]
  }
}

proc csv_rows {path} {
  set channel [open $path r]
  set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
  close $channel
  return [lmap row $rows { split $row , }]
}

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

set listed {}
foreach row [csv_rows $pins_file] {
  if {[llength $row] != 9} {
    fail "unparsed line in $pins_file: [join $row ,]"
  }
  lassign $row index name direction edge layer x y dx dy
  dict set listed $name 1
  if {![dict exists $signals $name]} {
    problem "$name is listed in $pins_file but is no signal pin of the abstract"
    continue
  }
  lassign [dict get $signals $name] lef_direction shapes
  if {$direction ne $lef_direction} {
    problem "$name is $lef_direction in the abstract and $direction in the listing"
  }
  set wanted [list $layer [to_dbu [expr {$x - $dx / 2}]] [to_dbu [expr {$y - $dy / 2}]] \
                          [to_dbu [expr {$x + $dx / 2}]] [to_dbu [expr {$y + $dy / 2}]]]
  if {$wanted ni $shapes} {
    problem "$name has no shape on $layer at ($x, $y) as listed"
  }
}
foreach name [dict keys $signals] {
  if {![dict exists $listed $name]} {
    problem "$name is a signal pin of the abstract but missing from $pins_file"
  }
}

set taps 0
foreach row [csv_rows $taps_file] {
  if {[llength $row] != 8} {
    fail "unparsed line in $taps_file: [join $row ,]"
  }
  lassign $row index net edge layer x0 y0 x1 y1
  incr taps
  set wanted [list $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  if {![dict exists $supplies $net] || $wanted ni [dict get $supplies $net]} {
    problem "tap $index of $net on $layer is missing from the abstract"
  }
}
set supply_shapes [tcl::mathop::+ 0 {*}[lmap {net shapes} $supplies { llength $shapes }]]
if {$supply_shapes != $taps} {
  problem "the abstract has $supply_shapes supply shapes and $taps_file lists $taps"
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# The chip routes nothing across the block, so every routing layer must be
# blocked over the whole outline.
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    if {![dict exists $blocked [$layer getName]]} {
      problem "[$layer getName] is not blocked over the outline"
    }
  }
}

# -----------------------------------------------------------------------------
# Liberty ports against the abstract
# -----------------------------------------------------------------------------

foreach name [dict keys $signals] {
  set port [$lib_cell find_liberty_port $name]
  if {$port eq "NULL"} {
    problem "$name is a pin of the abstract but not of the $corner model"
    continue
  }
  set lib_direction [get_property $port direction]
  if {$lib_direction ne [lindex [dict get $signals $name] 0]} {
    problem "$name is $lib_direction in the $corner model and [lindex [dict get $signals $name] 0] in the abstract"
  }
}
foreach lib_pin [get_lib_pins $design/*] {
  set name [get_name $lib_pin]
  if {![$lib_pin is_bus] && ![dict exists $signals $name] && ![dict exists $supplies $name]} {
    problem "$name is a port of the $corner model but not of the abstract"
  }
}

# -----------------------------------------------------------------------------
# Chip netlist
# -----------------------------------------------------------------------------

# One instance of the block, with every signal pin on a chip port of the
# same name, so that the block's SDC reads unchanged at the chip's ports.
set buses {}
foreach name [dict keys $signals] {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [lindex [dict get $signals [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]] 0]
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  } else {
    set range ""
  }
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set channel [file tempfile netlist csd_chip.v]
puts $channel "module csd_chip ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design csd_chip
file delete $netlist

# -----------------------------------------------------------------------------
# Chip floorplan
# -----------------------------------------------------------------------------

# The block sits 100 um inside a die of its own size plus that margin.
set margin [to_dbu 100]
set die_x  [expr {$width + 2 * $margin}]
set die_y  [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 [microns $die_x] [microns $die_y]] \
                     -core_area [list 20.16 22.68 [microns [expr {$die_x - [to_dbu 20.16]}]] [microns [expr {$die_y - [to_dbu 22.68]}]]] \
                     -site CoreSite
place_inst -name u_block -origin [list [microns $margin] [microns $margin]] -orientation R0 -status FIRM

set block    [ord::get_db_block]
set instance [$block findInst u_block]
set bounds   [$instance getBBox]
set expected [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
if {[list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] ne $expected} {
  problem "u_block lies at ([microns [$bounds xMin]], [microns [$bounds yMin]]) to ([microns [$bounds xMax]], [microns [$bounds yMax]]), not on its outline"
}

set connected 0
foreach iterm [$instance getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    incr connected
  }
  set box [$iterm getBBox]
  if {[$box xMin] != [$bounds xMin] && [$box yMin] != [$bounds yMin] &&
      [$box xMax] != [$bounds xMax] && [$box yMax] != [$bounds yMax]} {
    problem "[$iterm getName] of u_block is off the instance outline"
  }
}
if {$connected != [dict size $signals]} {
  problem "$connected of the [dict size $signals] signal pins of u_block are connected"
}

puts ""
puts "Abstract"
puts [format "  %-22s %s" "Class"        [$master getType]]
puts [format "  %-22s %s x %s um" "Size" [microns $width] [microns $height]]
puts [format "  %-22s %d" "Signal pins"  [dict size $signals]]
puts [format "  %-22s %d on %s" "Supply pins" [dict size $supplies] [join [dict keys $supplies] {, }]]
puts [format "  %-22s %d" "Supply shapes" $supply_shapes]
puts [format "  %-22s %s" "Blocked layers" [join [dict keys $blocked] {, }]]
puts [format "  %-22s %s x %s um" "Chip die" [microns $die_x] [microns $die_y]]
puts [format "  %-22s (%s, %s) to (%s, %s) um" "u_block" \
  [microns [$bounds xMin]] [microns [$bounds yMin]] [microns [$bounds xMax]] [microns [$bounds yMax]]]

# -----------------------------------------------------------------------------
# Constraints at the chip ports
# -----------------------------------------------------------------------------

# The model carries no mode, so the SDC is read in the mode it was timed in.
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Rise delays of a clock pin's tree arcs in the model, as {min max}
proc tree_latency {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set stop [string first "pin(" $text [expr {$start + 1}]]
  set arcs [string range $text $start [expr {$stop < 0 ? "end" : $stop - 1}]]
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $arcs -> value]} {
      return {}
    }
    lappend found $value
  }
  return $found
}

# The SDC's budgets count from the mean clock arrival at the block's registers,
# and its clock-arrival script finds no register in the chip netlist. Every
# port delay is therefore moved to count from the block's clock pin, plus the
# midpoint of the model's clock-tree arcs, which stands in for that mean.
puts ""
puts "Clock reference"
set latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin  [get_name [lindex [get_property $clock sources] 0]]
  set arcs [tree_latency $model_text $pin]
  if {![llength $arcs]} {
    fail "the $corner model has no clock-tree arcs on $pin"
  }
  dict set latency $name [list $pin [expr {([lindex $arcs 0] + [lindex $arcs 1]) / 2.0}]]
  puts [format "  %-10s pin %-10s tree %s to %s ns, reference %.3f ns" \
    $name $pin {*}$arcs [lindex [dict get $latency $name] 1]]
}

close [file tempfile constraints csd_chip.sdc]
write_sdc -no_timestamp -digits 6 $constraints
set channel [open $constraints r]
set delays [split [read $channel] "\n"]
close $channel
file delete $constraints

# With VIEWS_REFERENCE_FILE (clock, pin, early_ns, late_ns) every port delay
# counts instead from the clock's edge at the chip port plus the arrival at
# the flat block's reference register, late for setup and early for hold, as
# sign-off counts it.
set reference {}
if {[info exists ::env(VIEWS_REFERENCE_FILE)] && $::env(VIEWS_REFERENCE_FILE) ne ""} {
  foreach row [csv_rows [existing $::env(VIEWS_REFERENCE_FILE)]] {
    if {[llength $row] != 4 || ![string is double -strict [lindex $row 2]] || ![string is double -strict [lindex $row 3]]} {
      fail "unparsed line in $::env(VIEWS_REFERENCE_FILE): [join $row ,]"
    }
    dict set reference [lindex $row 0] [lrange $row 2 3]
  }
  puts ""
  puts "Port delays from the flat reference registers"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $reference $name]} {
      fail "$::env(VIEWS_REFERENCE_FILE) gives no reference of $name"
    }
    puts [format "  %-10s early %.3f ns, late %.3f ns" $name {*}[dict get $reference $name]]
  }
}

set moved 0
foreach line $delays {
  if {![string match {set_*put_delay *} $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay \[get_ports \{(\S+)\}\]$} \
          $line -> kind value clock side port]} {
    fail "unparsed port delay: $line"
  }
  lassign [dict get $latency $clock] pin offset
  if {[dict size $reference]} {
    set offset [lindex [dict get $reference $clock] [expr {$side eq "-max"}]]
  }
  if {$kind eq "input"} {
    set value [expr {$value + $offset}]
  } else {
    set value [expr {$value - $offset}]
  }
  if {[dict size $reference]} {
    set_${kind}_delay -clock $clock $side $value [get_ports $port]
  } else {
    set_${kind}_delay -clock $clock -reference_pin [get_pins u_block/$pin] $side $value [get_ports $port]
  }
  incr moved
}
if {!$moved} {
  fail "the SDC sets no port delay"
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

# Worst slack of one port, or {} with no constrained path
proc port_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path_end [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set port_figures {}
set groups {
  {smp_* in}       {smp_*}
  {dec_ready in}   {dec_ready}
  {dec_* out}      {dec_valid dec_data[*] dec_last dec_err}
  {ring_in_* in}   {ring_in_*}
  {ring_out_* out} {ring_out_*}
  {scan_in in}     {scan_in[*]}
  {scan_out out}   {scan_out[*]}
}

puts ""
puts "Port groups ($corner, func)"
puts [format "  %-16s %5s  %9s  %-18s %9s  %-18s" Group Ports "Setup ns" Port "Hold ns" Port]
foreach {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    problem "group $group matches no port"
    continue
  }
  set worst {max {} min {}}
  set where {max {} min {}}
  set untimed {}
  foreach port $ports {
    dict set port_figures [get_name $port] group $group
    foreach side {max min} {
      set slack [port_slack $port $side]
      dict set port_figures [get_name $port] $side $slack
      if {$slack eq ""} {
        lappend untimed "[get_name $port] ([dict get {max setup min hold} $side])"
        continue
      }
      if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
        dict set where $side [get_name $port]
      }
    }
  }
  set figures {}
  foreach side {max min} {
    if {[dict get $worst $side] eq ""} {
      lappend figures none
    } else {
      lappend figures [format %.3f [dict get $worst $side]]
    }
  }
  puts [format "  %-16s %5d  %9s  %-18s %9s  %-18s" $group [llength $ports] \
    [lindex $figures 0] [dict get $where max] [lindex $figures 1] [dict get $where min]]
  if {[llength $untimed]} {
    problem "group $group has no timed path at [join $untimed {, }]"
  }
}

# Every port's own figures go to VIEWS_PORTS_FILE when it is set.
if {[info exists ::env(VIEWS_PORTS_FILE)] && $::env(VIEWS_PORTS_FILE) ne ""} {
  set channel [open $::env(VIEWS_PORTS_FILE) w]
  puts $channel [join {port group setup hold} \t]
  dict for {name figures} $port_figures {
    set row [list $name [dict get $figures group]]
    foreach side {max min} {
      set slack [dict get $figures $side]
      lappend row [expr {$slack eq "" ? "none" : [format %.6f $slack]}]
    }
    puts $channel [join $row \t]
  }
  puts $channel "end\t[dict size $port_figures]"
  close $channel
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

puts ""
if {[llength $problems]} {
  puts "VIEWS FAIL: [llength $problems] problems at the $corner corner"
  exit 1
}
puts "VIEWS PASS at the $corner corner"
