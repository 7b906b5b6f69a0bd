# -----------------------------------------------------------------------------
# floorplan.tcl    Release 1.1's outline for the new netlist
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

# ABC's buffers are removed later in this stage, so they are left out here.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

# Release 1.0 sized its die from 574,584 um2 of synthesized cells and
# 1,439,617 um2 of SRAMs: (1,439,617 + 1.45 x 574,584) / 0.52 gives a core of
# 4,370,701 um2, so k = 615.3 for a die of 4k x 3k with a 20.16 um margin,
# rounded up to 616. Pins, macro rows and taps are placed from this outline,
# which the revision keeps at 2,464 x 1,848 um.
lassign $::env(RELEASED_DIE) die_width die_height
set margin $::env(FLOORPLAN_MARGIN)
set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"

# The utilization that the released sizing would aim at
set core_area   [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set utilization [expr {100.0 * ($macro_area + $::env(CELL_GROWTH) * $cell_area) / $core_area}]

puts [format "Floorplan: cell area %.0f um2, macro area %.0f um2, expected utilization %.1f%%" \
        $cell_area $macro_area $utilization]
puts [format "Floorplan: die %s x %s um, as released" $die_width $die_height]
