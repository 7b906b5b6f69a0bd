# -----------------------------------------------------------------------------
# write_pins.tcl    Pin order and supply taps as CSV
# -----------------------------------------------------------------------------

foreach name {FINAL_ODB VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "$name is not set."
  }
}
if {![file isfile $::env(FINAL_ODB)]} {
  utl::error FLW 951 "No database at $::env(FINAL_ODB)."
}

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Shapes on the die boundary
# -----------------------------------------------------------------------------

# Edge of a shape and its place in the listing, which runs clockwise from the
# southwest corner: west edge upward, north eastward, east downward, south
# westward. A shape in a corner counts for the first of these edges.
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    return {}
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} { return [list west  0 $y] }
  if {[$box yMax] == [$die yMax]} { return [list north 1 $x] }
  if {[$box xMax] == [$die xMax]} { return [list east  2 [expr {-$y}]] }
  if {[$box yMin] == [$die yMin]} { return [list south 3 [expr {-$x}]] }
  return {}
}

set digits [expr {int(ceil(log10($dbu)))}]
proc microns {args} {
  global dbu digits
  return [lmap value $args {format %.${digits}f [expr {double($value) / $dbu}]}]
}

# Every pin shape with its edge, supply and signal pins apart
set signals {}
set supplies {}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box]
      if {![llength $edge]} {
        lappend problems "$name on $layer at ([join [microns [$box xMin] [$box yMin]] {, }]) is not on an edge of the die"
        continue
      }
      lassign $edge side rank position
      set row [list $rank $position $name [string tolower [$bterm getIoType]] $side $layer $box]
      if {$supply} {
        lappend supplies $row
      } else {
        lappend signals $row
      }
    }
  }
  if {$shapes == 0} {
    lappend problems "$name has no pin shape"
  }
}
if {![llength $supplies]} {
  lappend problems "the block has no supply pin"
}
if {[llength $problems]} {
  utl::error FLW 952 "Pins not fit for hand-off:\n  [join $problems "\n  "]"
}

# Edges in listing order, positions along each edge, names for ties
proc listing_order {rows} {
  return [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]]
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

file mkdir $::env(VIEWS_DIR)
set path [file join $::env(VIEWS_DIR) [$block getName]_pins.csv]
set out  [open $path w]
puts $out "index,name,direction,edge,layer,x_um,y_um,width_um,height_um"
set index 0
foreach row [listing_order $signals] {
  lassign $row rank position name direction side layer box
  incr index
  set centre [microns [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  puts $out [join [list $index $name $direction $side $layer {*}$centre {*}[microns [$box getDX] [$box getDY]]] ,]
}
close $out
puts "Wrote $index signal pin shapes to $path"

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

set path [file join $::env(VIEWS_DIR) [$block getName]_taps.csv]
set out  [open $path w]
puts $out "index,net,edge,layer,x_min_um,y_min_um,x_max_um,y_max_um"
set index 0
foreach row [listing_order $supplies] {
  lassign $row rank position name direction side layer box
  incr index
  puts $out [join [list $index $name $side $layer {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] ,]
}
close $out
puts "Wrote $index supply pin shapes to $path"
