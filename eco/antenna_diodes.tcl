# -----------------------------------------------------------------------------
# antenna_diodes.tcl    Diodes beside the SRAM inputs
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_start.odb 6_1_start.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  error "antenna_diodes.tcl: $message"
}

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# -----------------------------------------------------------------------------
# SRAM inputs
# -----------------------------------------------------------------------------

# The SRAM's own wire and gates lie inside its abstract, where check_antennas
# does not count them, so a net that climbs away from an SRAM input can break
# the rule in the GDS alone. Every input that logic or the clock tree drives
# gets a diode. Inputs held by a tie cell are left alone, since the tie
# cell's drain is a diode on the net, and the strict check of the GDS shows
# whether the wire joins it low enough.
set tie_cells [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)]
set tie_masters {}
foreach entry $tie_cells {
  lappend tie_masters [lindex $entry 0]
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

set protected {}
set tied_pins 0
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[tied $net]} {
      incr tied_pins
      continue
    }
    lappend protected $iterm
  }
}
if {$srams != 11} {
  fail "$srams SRAMs found, where the block holds 11"
}
puts "ECO: [llength $protected] SRAM inputs to protect, $tied_pins tied inputs left alone"

# -----------------------------------------------------------------------------
# Diodes
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
if {$diode_master eq "NULL"} {
  fail "no cell $::env(ANTENNA_DIODE)"
}
set halo      [expr {$::env(MACRO_HALO) * $dbu}]
set row_pitch [$diode_master getHeight]

# Each diode starts in the first row outside the halo, in front of its pin,
# and the legalizer takes it to the nearest free site.
set index 0
foreach iterm $protected {
  set sram [[$iterm getInst] getBBox]
  set pin  [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode_master getWidth] / 2}]
  if {[$pin yMin] - [$sram yMin] < [$sram yMax] - [$pin yMax]} {
    set y [expr {[$sram yMin] - $halo - $row_pitch}]
  } else {
    set y [expr {[$sram yMax] + $halo}]
  }
  set diode [odb::dbInst_create $block $diode_master antenna_sram_$index]
  [$diode findITerm $::env(ANTENNA_DIODE_PIN)] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr index
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(ANTENNA_DIODE_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The distance from each pin to the nearest diode on its net, since a diode
# far from the pin protects only where the route joins it low.
set farthest 0.0
foreach iterm $protected {
  set pin [$iterm getBBox]
  set nearest ""
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
      continue
    }
    set cell [[$other getInst] getBBox]
    set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
    set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "ECO: %d diodes placed, farthest %.1f um from its pin" $index $farthest]
if {$farthest > $::env(ANTENNA_DIODE_DISTANCE)} {
  fail "a diode lies [format %.1f $farthest] um from its pin, beyond $::env(ANTENNA_DIODE_DISTANCE) um"
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The protected nets lose their wires. The router breaks kept wires of nets
# with a non-default rule, as the repair stage found, so those are routed
# again from their guides as well.
set reroute [dict create]
foreach iterm $protected {
  dict set reroute [[$iterm getNet] getName] 1
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set reroute [$net getName] 1
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $reroute] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna.rpt

foreach name [dict keys $reroute] {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    fail "net $name has no route guide"
  }
}

# The router takes its guides from the database only in a session without
# global routes, so flow/eco_route.tcl routes the nets.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
