# -----------------------------------------------------------------------------
# spares.tcl    Spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set db    [ord::get_db]

# Group contents
# Each group holds the gates that a metal-only fix most often needs, an
# exclusive-OR among them for parity and compare logic. Inputs are tied low
# through the group's own tie cells, which keep to the fanout limit of 8. The
# flip-flop's reset is tied high.
set group_cells {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  inv_0   sg13g2_inv_2
  inv_1   sg13g2_inv_2
  mux2_0  sg13g2_mux2_1
  xor2_0  sg13g2_xor2_1
  buf_0   sg13g2_buf_2
  dff_0   sg13g2_dfrbpq_1
}

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

# Two groups face each SRAM's pin edge, just outside its halo, at a quarter
# and three quarters of its width.
set halo   [expr {$::env(MACRO_HALO) * $dbu}]
set sites  {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] \
    x1 y1 x2 y2
  lappend macros [list $x1 $y1 $x2 $y2]
  set pin_box [[$inst findITerm A_DOUT\[0\]] getBBox]
  if {[$pin_box yMin] > ($y1 + $y2) / 2} {
    set y [expr {$y2 + $halo + 4 * $dbu}]
  } else {
    set y [expr {$y1 - $halo - 8 * $dbu}]
  }
  foreach fraction {0.25 0.75} {
    lappend sites [list [expr {int($x1 + $fraction * ($x2 - $x1))}] $y]
  }
}

# The rest lie on a 6 x 5 grid over the core, wherever a point is clear of
# the SRAMs by 20 um, so that both channels and the logic areas get some.
set clearance [expr {20 * $dbu}]
foreach column {1 3 5 7 9 11} {
  foreach row {1 3 5 7 9} {
    set x [expr {[$core xMin] + $column * [$core dx] / 12}]
    set y [expr {[$core yMin] + $row * [$core dy] / 10}]
    set clear 1
    foreach box $macros {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y > $y1 - $clearance && $y < $y2 + $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend sites [list $x $y]
    }
  }
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set tie_low   [$db findMaster sg13g2_tielo]
set tie_high  [$db findMaster sg13g2_tiehi]

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set kept  {}
set index 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$index

  # Ties
  set low_nets {}
  foreach tie {0 1 2} {
    set cell [odb::dbInst_create $block $tie_low ${prefix}_tielo_$tie]
    set net  [spare_net $block ${prefix}_low_$tie]
    [$cell findITerm L_LO] connect $net
    $cell setLocation [expr {$x + $tie * 4 * $dbu}] [expr {$y - 4 * $dbu}]
    $cell setPlacementStatus PLACED
    lappend kept $cell
    lappend low_nets $net
  }
  set cell [odb::dbInst_create $block $tie_high ${prefix}_tiehi]
  set high_net [spare_net $block ${prefix}_high]
  [$cell findITerm L_HI] connect $high_net
  $cell setLocation [expr {$x + 12 * $dbu}] [expr {$y - 4 * $dbu}]
  $cell setPlacementStatus PLACED
  lappend kept $cell

  # Gates
  set offset 0
  set tied   0
  foreach {name master_name} $group_cells {
    set master [$db findMaster $master_name]
    set cell   [odb::dbInst_create $block $master ${prefix}_$name]
    foreach pin [$cell getITerms] {
      set terminal [[$pin getMTerm] getName]
      if {[$pin isOutputSignal] || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$terminal eq "CLK"} {
        $pin connect $clock_net
      } elseif {$terminal eq "RESET_B"} {
        $pin connect $high_net
      } else {
        $pin connect [lindex $low_nets [expr {$tied / 8}]]
        incr tied
      }
    }
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
    incr offset [$master getWidth]

    # A flip-flop that may not be touched stops the clock tree builder.
    if {![$master isSequential]} {
      lappend kept $cell
    }
  }
  if {$tied > 24} {
    error "spares.tcl: $tied tied inputs in a group, three ties serve 24"
  }
  incr index
}

# Cells that may not be touched are skipped by global_connect, so the
# supplies are joined first.
global_connect
foreach cell $kept {
  $cell setDoNotTouch 1
}
puts "Spares: $index groups of [expr {[llength $group_cells] / 2}] cells"
