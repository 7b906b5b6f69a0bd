# -----------------------------------------------------------------------------
# floorplan.tcl    Outline sized from release 1.2's routed area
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

# The netlist differs from release 1.2's by a few gates, so release 1.2's
# routed cell area stands for the final one. The die is 4k x 3k with the core
# inset by the margin, and k is rounded to the nearest micron, which keeps
# the utilization within 0.2 points of the target.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set planned     $::env(PLANNED_CELL_AREA)
set margin      $::env(FLOORPLAN_MARGIN)
lassign $::env(FLOORPLAN_ASPECT) aspect_x aspect_y
set core_area [expr {($macro_area + $planned) / $utilization}]

set a [expr {double($aspect_x) * $aspect_y}]
set b [expr {-2.0 * $margin * ($aspect_x + $aspect_y)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set k [expr {round((-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a))}]

set die_width  [expr {$aspect_x * $k}]
set die_height [expr {$aspect_y * $k}]
set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"

set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Floorplan: synthesized cell area %.0f um2 (%.3f of the planned %.0f um2), macro area %.0f um2" \
        $cell_area [expr {$cell_area / $planned}] $planned $macro_area]
puts [format "Floorplan: die %d x %d um, core %.0f um2, planned utilization %.2f%%" \
        $die_width $die_height [expr {$core_width * $core_height}] \
        [expr {100.0 * ($macro_area + $planned) / ($core_width * $core_height)}]]
