# -----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PLACED_ODB)
read_sdc [file join [file dirname [info script]] .. flow csd_decoder.sdc]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok detail} {
  global failed
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    set failed 1
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

set setting [dict create]
foreach file $::env(FLOW_CONFIG) {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
      dict set setting $name $value
    }
  }
  close $handle
}

verdict settings/utilization [expr {[dict get $setting FLOORPLAN_UTILIZATION] == 52}] \
  "FLOORPLAN_UTILIZATION [dict get $setting FLOORPLAN_UTILIZATION], target 52"
verdict settings/aspect [expr {[dict get $setting FLOORPLAN_ASPECT] eq "4 3"}] \
  "FLOORPLAN_ASPECT [dict get $setting FLOORPLAN_ASPECT], target 4 3"
verdict settings/gaps [expr {[dict get $setting MACRO_GAP] == 20 && [dict get $setting WEST_GAP] >= 60 \
                             && [dict get $setting BRIDGE_WIDTH] >= 100 && [dict get $setting MACRO_HALO] > 0}] \
  "MACRO_GAP [dict get $setting MACRO_GAP], WEST_GAP [dict get $setting WEST_GAP], BRIDGE_WIDTH [dict get $setting BRIDGE_WIDTH], MACRO_HALO [dict get $setting MACRO_HALO]"
verdict settings/layers [expr {[dict get $setting MIN_ROUTING_LAYER] in {Metal1 Metal2} \
                               && [dict get $setting MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signals on [dict get $setting MIN_ROUTING_LAYER] to [dict get $setting MAX_ROUTING_LAYER], target Metal1 to Metal5"
verdict settings/chains [expr {[dict get $setting SCAN_CHAINS] == 8}] \
  "SCAN_CHAINS [dict get $setting SCAN_CHAINS], target 8"

set halo [expr {[dict get $setting MACRO_HALO] * $dbu}]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [$die dx]
set die_height [$die dy]
verdict outline/aspect [expr {abs(3.0 * $die_width - 4.0 * $die_height) <= 0.002 * $die_width}] \
  [format "die %.2f x %.2f um" [microns $die_width] [microns $die_height]]

# The tree, hold repair and timing repair are still to come after placement,
# so the placed design may lie up to 6 points under the final 52%.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict outline/utilization [expr {$utilization >= 46.0 && $utilization <= 53.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), allowed 46 to 53" \
     $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

# Row, orientation and macros from west to east, as specified
set rows {
  S     MX up   {u_ldpc.u_posterior_0 u_ldpc.u_posterior_1 u_ldpc.u_posterior_2}
  M_low R0 down {u_ldpc.u_message_0 u_ldpc.u_message_1 u_ldpc.u_message_2}
  M_up  MX up   {u_frontend.u_spectrum_0 u_frontend.u_spectrum_1}
  N     R0 down {u_frontend.u_spectrum_2 u_frontend.u_spectrum_3 u_ldpc.u_posterior_3}
}

set found_all 1
foreach {row orient facing wrappers} $rows {
  set boxes($row) {}
  foreach wrapper $wrappers {
    set cells [get_cells -quiet $wrapper.*u_macro]
    if {[llength $cells] != 1} {
      verdict macro/$wrapper 0 "no single macro found"
      set found_all 0
      continue
    }
    set inst [sta::sta_to_db_inst $cells]
    set macro($wrapper) $inst
    lappend boxes($row) [$inst getBBox]

    # The clock pin stands for the pin edge.
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set centre_y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set pins_face [expr {$pin_y > $centre_y ? "up" : "down"}]
    verdict macro/$wrapper [expr {[$inst getOrient] eq $orient && $pins_face eq $facing}] \
      "row $row, [$inst getOrient] with pins $pins_face, target $orient with pins $facing"
  }
}

if {$found_all} {
  # Rows in order from south to north, each in one band
  set order_ok [expr {[[lindex $boxes(S) 0] yMin] == [$core yMin]}]
  foreach {lower upper} {S M_low M_low M_up M_up N} {
    foreach low $boxes($lower) {
      foreach high $boxes($upper) {
        if {[$low yMax] > [$high yMin]} {
          set order_ok 0
        }
      }
    }
  }
  foreach box $boxes(N) {
    if {[$core yMax] - [$box yMax] > 4 * $dbu} {
      set order_ok 0
    }
  }
  verdict macro/rows $order_ok "S on the south edge, then M low, M up, and N on the north edge"

  # Gaps of 20 um in every row, aligned between the two M rows
  set gaps_ok 1
  set widths {}
  foreach {row orient facing wrappers} $rows {
    set gap_list($row) {}
    for {set i 1} {$i < [llength $wrappers]} {incr i} {
      set left  [$macro([lindex $wrappers [expr {$i - 1}]]) getBBox]
      set right [$macro([lindex $wrappers $i]) getBBox]
      set gap [microns [expr {[$right xMin] - [$left xMax]}]]
      lappend gap_list($row) [list [microns [$left xMax]] $gap]
      lappend widths [format %.2f $gap]
      if {$gap < 20.0 || $gap > 21.0} {
        set gaps_ok 0
      }
    }
  }
  foreach low $gap_list(M_low) high $gap_list(M_up) {
    if {$high ne "" && abs([lindex $low 0] - [lindex $high 0]) > 0.5} {
      set gaps_ok 0
    }
  }
  verdict macro/gaps $gaps_ok "gaps $widths um, target 20, aligned in the M rows"

  set west [microns [expr {[[lindex $boxes(M_low) 0] xMin] - [$core xMin]}]]
  set row_need [microns [expr {60 * $dbu + 2 * $halo + 100 * $dbu + 2 * 20 * $dbu}]]
  foreach box $boxes(M_low) {
    set row_need [expr {$row_need + [microns [$box getDX]]}]
  }
  set bridge [microns [expr {[$core xMax] - [[$macro(u_ldpc.u_message_2) getBBox] xMax]}]]
  verdict macro/west_gap [expr {$west >= 60.0}] [format "%.1f um, target 60 or more" $west]
  verdict macro/bridge [expr {$bridge >= 100.0}] [format "%.1f um east of messages 2, target 100 or more" $bridge]
  verdict macro/core_width [expr {[microns [$core dx]] >= $row_need}] \
    [format "core %.1f um, M low row needs %.1f um" [microns [$core dx]] $row_need]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# No row and no cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      incr intruders
    }
  }
}
verdict keepout/halos [expr {$intruders == 0}] "$intruders rows inside a macro halo of [microns $halo] um"

set soft 0
set bridge_blockage 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set bridge_blockage 1
  }
}
verdict keepout/gap_mouths [expr {$soft >= 7}] "$soft soft blockages, one at each of the 7 gaps"
verdict keepout/bridge [expr {$bridge_blockage}] "partial blockage keeps tracks in the bridge"

# The bridge stage sits east of messages 2, and every wrapper's output
# register within 40 um of its macro.
if {$found_all} {
  set bridge_left [[$macro(u_ldpc.u_message_2) getBBox] xMax]
  set stage_cells 0
  set stage_out 0
  foreach cell [get_cells -quiet u_ldpc.u_bridge.*] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    incr stage_cells
    if {[lindex [$inst getLocation] 0] < $bridge_left} {
      incr stage_out
    }
  }
  verdict keepout/bridge_stage [expr {$stage_cells > 0 && $stage_out == 0}] \
    "$stage_out of $stage_cells bridge stage registers west of the bridge"

  set registers 0
  set far 0
  foreach {row orient facing wrappers} $rows {
    foreach wrapper $wrappers {
      set box [$macro($wrapper) getBBox]
      foreach cell [get_cells -quiet $wrapper.a_rdata*] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isSequential]} {
          continue
        }
        incr registers
        set place [$inst getBBox]
        set gap [expr {max([$box yMin] - [$place yMax], [$place yMin] - [$box yMax], \
                           [$box xMin] - [$place xMax], [$place xMin] - [$box xMax])}]
        if {$gap > 40 * $dbu} {
          incr far
        }
      }
    }
  }
  verdict keepout/read_registers [expr {$registers > 0 && $far == 0}] \
    "$far of $registers SRAM output registers more than 40 um from their macro"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set north_start [expr {$found_all ? [[$macro(u_ldpc.u_posterior_3) getBBox] xMax] : 0}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edge [pin_edge $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  switch -glob $name {
    clk - rst_n            { set ok [expr {$edge eq "west" && $y < $die_height / 10}] }
    smp_*                  { set ok [expr {$edge eq "west" && $y < $die_height / 3}] }
    dec_*                  { set ok [expr {$edge eq "east"}] }
    ring_* - test_mode - scan_en - scan_in* - scan_out*
                           { set ok [expr {$edge eq "north" && $x > $north_start}] }
    default                { set ok 0 }
  }
  if {!$ok || $layer ni $signal_layers} {
    lappend misplaced "$name ($edge, $layer)"
  }
}
verdict pins/sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [join $misplaced {, }]" : ""}]"

# Five taps a rail on TopMetal2: three south near W/6, W/2, 5W/6, two west
# at the height of C_N
if {$found_all} {
  set channel_low  [[$macro(u_frontend.u_spectrum_0) getBBox] yMax]
  set channel_high [[$macro(u_frontend.u_spectrum_2) getBBox] yMin]
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set taps_ok 0
  set south {}
  set west 0
  if {$bterm ne "NULL" && $found_all} {
    set taps_ok 1
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [pin_edge $box]
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          set taps_ok 0
        } elseif {$edge eq "south"} {
          lappend south [expr {6.0 * ([$box xMin] + [$box xMax]) / 2 / $die_width}]
        } elseif {$edge eq "west" && [$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
          incr west
        } else {
          set taps_ok 0
        }
      }
    }
    set south [lsort -real $south]
    if {[llength $south] != 3 || $west != 2} {
      set taps_ok 0
    } else {
      foreach position $south target {1 3 5} {
        if {abs($position - $target) > 0.5} {
          set taps_ok 0
        }
      }
    }
  }
  verdict pins/taps_$net $taps_ok \
    "south at [lmap position $south {format %.2fW/6 $position}], $west west in C_N"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Nets of the scan enable, through buffers
set scan_enable_nets {}
proc enable_nets {net} {
  lappend ::scan_enable_nets $net
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      enable_nets [[[$pin getInst] findITerm X] getNet]
    }
  }
}
enable_nets [[$block findBTerm scan_en] getNet]

# A gate passes the chain while scan_en is high when it is a buffer, a delay
# cell or an inverter, or a NAND whose other input is the scan enable.
proc passes_chain {pin} {
  set master [[[$pin getInst] getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
    return 1
  }
  if {[string match sg13g2_nand2_* $master]} {
    foreach other [[$pin getInst] getITerms] {
      if {$other ne $pin && [$other isInputSignal] && [$other getNet] in $::scan_enable_nets} {
        return 1
      }
    }
  }
  return 0
}

# Loads of a net, through the gates that pass the chain
proc loads_through_buffers {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[passes_chain $pin]} {
      foreach out [[$pin getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$out getNet]]
        }
      }
    } else {
      lappend found $pin
    }
  }
  foreach port [$net getBTerms] {
    lappend found $port
  }
  return $found
}

foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set clocked($clock,[[sta::sta_to_db_inst $cell] getName]) 1
  }
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_total
  }
}

set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set port  [$block findBTerm "scan_in\[$chain\]"]
  set net   [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set mixed 0
  set ended ""
  set last ""
  while {$net ne "NULL" && $length <= $scan_total} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          set ended [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set inst [$load getInst]
        incr length
        set last [$inst getName]
        if {![info exists clocked($clock,$last)]} {
          incr mixed
        }
        set next [[$inst findITerm Q] getNet]
      }
    }
    set net $next
  }
  incr on_chains $length
  set ok [expr {$length > 0 && $mixed == 0 && $ended eq "scan_out\[$chain\]" && ![string match *.stage1* $last]}]
  verdict scan/chain_$chain $ok "$length flops on $clock, $mixed on another clock, ends at [expr {$ended eq "" ? "nothing" : $ended}] after $last"
}
verdict scan/coverage [expr {$on_chains == $scan_total}] "$on_chains of $scan_total scan flops on the 8 chains"

if {$failed} {
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
