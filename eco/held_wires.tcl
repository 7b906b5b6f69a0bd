# -----------------------------------------------------------------------------
# held_wires.tcl    Kept wires of non-default-rule nets around routing
# -----------------------------------------------------------------------------

# The detailed router reads a kept wire at the layer's default width whatever
# its rule, and drops its TAPER marks. A jog in a 0.40 um trunk wire then
# looks like a notch, the router reports Metal Spacing on the net itself and,
# from its first iteration that may rip up kept wires, routes the net again.
# Each routed net with a non-default rule is therefore shown to the router as
# a special net of its drawn shapes, and gets its own wire and guides back.
proc ndr_hold {block} {
  set layers [dict create]
  foreach layer [[[$block getDb] getTech] getLayers] {
    dict set layers [$layer getNumber] $layer
  }

  set held [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]

    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }

    # The router extends both ends of a special wire of shape NONE by half
    # its width, so the boxes are marked STRIPE to be read at their drawn size.
    set swire      [odb::dbSWire_create $net ROUTED]
    set iterator   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
      }
    }

    # The path iterator skips minimum-area patches, so they are read from the
    # wire's opcodes: PATH (0) holds the layer number, X (4) and Y (5) the
    # origin, RECT (14) and three operands the offsets.
    set layer  ""
    set x      0
    set y      0
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      switch -- [expr {[$wire getOpcode $i] & 0x1f}] {
        0 { set layer [dict get $layers [$wire getData $i]] }
        4 { set x [$wire getData $i] }
        5 { set y [$wire getData $i] }
        14 {
          lassign [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                     [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]] left bottom right top
          odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] \
            [expr {$x + $right}] [expr {$y + $top}] STRIPE
          incr i 3
        }
      }
    }

    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $wire $guides]
  }
  puts "Held wires: [dict size $held] routed nets with a non-default rule held during detailed routing"
  return $held
}

proc ndr_release {block held} {
  dict for {name entry} $held {
    lassign $entry wire guides
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    if {[$net getWire] ne $wire} {
      error "held_wires.tcl: net $name did not get its wire back"
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
}
