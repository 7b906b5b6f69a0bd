# -----------------------------------------------------------------------------
# size_table.tcl    Cells and area added by the physical stages
# -----------------------------------------------------------------------------

proc fail {message} {
  puts "SIZE FAIL: $message"
  exit 1
}

if {![info exists ::env(SIZE_RESULTS)] || $::env(SIZE_RESULTS) eq ""} {
  fail "SIZE_RESULTS is not set"
}
set results $::env(SIZE_RESULTS)

# -----------------------------------------------------------------------------
# Stages and classes
# -----------------------------------------------------------------------------

# Each stage's database, in flow order. Routing is the block before the
# repair stage, and repair the final one.
set stages {
  synthesis      1_synth.odb
  floorplan      2_floorplan.odb
  placement      3_place.odb
  "clock tree"   4_cts.odb
  "global route" 5_1_grt.odb
  routing        6_1_fill_routed.odb
  repair         6_final.odb
}
set stage_names [dict keys $stages]
set final_stage [lindex $stage_names end]

set missing {}
foreach {stage file} $stages {
  if {![file isfile $results/$file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing {, }] in $results"
}

# Rows of the table and what the last column breaks each one down by
set rows {
  logic   "Logic from synthesis"    logic
  scan    "Scan flip-flops"         scan
  resize  "Resizing"                resize
  tie     "Tie cells"               master
  port    "Port buffers"            label
  fanout  "Fanout and slew buffers" label
  wire    "Long-wire buffers"       stage
  hold    "Hold delay cells"        stage
  clock   "Clock buffers"           label
  balance "Clock balance cells"     master
  gate    "Clock gate copies"       stage
  antenna "Antenna diodes"          stage
  spare   "Spare cells"             spare
  buffer  "Buffers from synthesis"  master
}
set classes {}
foreach {class title detail} $rows {
  lappend classes $class
  dict set titles $class $title
}
lappend classes sram fill
dict set titles sram "SRAM macros"
dict set titles fill "Fill cells"

# Cells added after synthesis, by instance name and master. The first match
# gives the class and the label of the breakdown. The repair stage's buffer
# takes a net over its slew or capacitance limit, not a long wire, so it counts
# with the slew buffers despite its name.
set rules {
  fill    ""           FILLER_*            *
  fill    ""           *                   sg13g2_fill_*
  fill    ""           *                   sg13g2_decap_*
  antenna ""           ANTENNA*            *
  antenna ""           *                   sg13g2_antennanp
  spare   ""           spare_*             *
  tie     ""           *                   sg13g2_tie*
  port    input        input[0-9]*         *
  port    output       output[0-9]*        *
  fanout  fanout       fanout[0-9]*        *
  fanout  slew         load_slew[0-9]*     *
  fanout  capacitance  max_cap[0-9]*       *
  fanout  setup        rebuffer[0-9]*      *
  fanout  setup        split[0-9]*         *
  fanout  clone        clone[0-9]*         *
  fanout  "routed net" eco_wire_buffer_*   *
  wire    ""           wire[0-9]*          *
  wire    ""           max_length[0-9]*    *
  hold    ""           hold[0-9]*          *
  clock   trunk        clk_trunk_buffer_*  *
  clock   tap          clk_tap_buffer_*    *
  clock   SRAM         clk_sram_buffer_*   *
  clock   subtree      clk_subtree_buffer_* *
  clock   "gate load"  clk_gate_buffer_*   *
  clock   leaf         clkbuf_leaf_*       *
  clock   tree         clkbuf_*            *
  clock   load         clkload*            *
  balance ""           clk_delay_*         *
  gate    ""           *                   sg13g2_slgcp_*
}

proc classify {name master first_stage} {
  if {[dict get $::masters $master block]} {
    return {sram ""}
  }
  if {$first_stage eq "synthesis"} {
    if {[string match sg13g2_tie* $master]} {
      return {tie ""}
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      return {buffer ""}
    }
    return {logic ""}
  }
  foreach {class label name_pattern master_pattern} $::rules {
    if {[string match $name_pattern $name] && [string match $master_pattern $master]} {
      return [list $class $label]
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

set masters      [dict create]
set first        [dict create]
set unclassified {}
foreach {stage file} $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $results/$file
  set block [[$db getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set insts [$block getInsts]

  set names [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $masters $master_name]} {
      dict set masters $master_name [dict create \
        area  [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}] \
        block [$master isBlock] \
        scan  [expr {[$master findMTerm SCD] ne "NULL"}] \
        gate  [expr {[$master findMTerm GCLK] ne "NULL"}] \
        flop  [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]]
    }
    set name [$inst getName]
    dict set names $name $master_name
    if {![dict exists $first $name]} {
      dict set first $name $stage
    }
  }
  dict set master_of $stage $names
  dict set instance_count $stage [llength $insts]
  if {$stage eq $final_stage} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  }
  odb::dbDatabase_destroy $db

  # Every instance falls in exactly one class.
  foreach class $classes {
    set count($stage,$class) 0
    set area($stage,$class)  0.0
  }
  dict for {name master} $names {
    set class [lindex [classify $name $master [dict get $first $name]] 0]
    if {$class eq ""} {
      lappend unclassified "$stage $name ($master)"
      continue
    }
    incr count($stage,$class)
    set area($stage,$class) [expr {$area($stage,$class) + [dict get $masters $master area]}]
  }
  puts [format "Read %-12s %-20s %7d instances" $stage $file [llength $insts]]
}

if {[llength $unclassified] > 0} {
  puts "Instances in no class:"
  foreach item [lrange $unclassified 0 19] {
    puts "  $item"
  }
  fail "instances in no class: [llength $unclassified]"
}

foreach stage $stage_names {
  set sum 0
  foreach class $classes {
    incr sum $count($stage,$class)
  }
  if {$sum != [dict get $instance_count $stage]} {
    fail "$stage: classes hold $sum instances, the database [dict get $instance_count $stage]"
  }
}

# -----------------------------------------------------------------------------
# Final block by class
# -----------------------------------------------------------------------------

proc master_area {master} {
  return [dict get $::masters $master area]
}

set synthesized [dict get $master_of synthesis]
set final       [dict get $master_of $final_stage]

foreach class $classes {
  set cells($class)     0
  set cell_area($class) 0.0
  set by_stage($class)  [dict create]
  set by_label($class)  [dict create]
  set by_master($class) [dict create]
}
set flops         0
set gates         0
set scan_deltas   [dict create]
set scan_stages   [dict create]
set resized       0
set resize_stages [dict create]

dict for {name master} $final {
  set stage [dict get $first $name]
  lassign [classify $name $master $stage] class label
  incr cells($class)
  dict incr by_stage($class) $stage
  dict incr by_label($class) $label
  dict incr by_master($class) $master

  if {$class ne "logic"} {
    set cell_area($class) [expr {$cell_area($class) + [master_area $master]}]
    continue
  }

  # Synthesized logic counts at its synthesized size. Scan replacement and
  # later resizing are rows of their own.
  set synthesis_master [dict get $synthesized $name]
  set cell_area(logic) [expr {$cell_area(logic) + [master_area $synthesis_master]}]
  incr flops [dict get $masters $synthesis_master flop]
  incr gates [dict get $masters $synthesis_master gate]

  set previous $synthesis_master
  set changed  0
  foreach stage [lrange $stage_names 1 end] {
    set names [dict get $master_of $stage]
    if {![dict exists $names $name]} {
      continue
    }
    set current [dict get $names $name]
    if {$current eq $previous} {
      continue
    }
    set delta [expr {[master_area $current] - [master_area $previous]}]
    if {[dict get $masters $current scan] && ![dict get $masters $previous scan]} {
      set cell_area(scan) [expr {$cell_area(scan) + $delta}]
      dict incr scan_deltas [format %.2f $delta]
      dict incr scan_stages $stage
    } else {
      set cell_area(resize) [expr {$cell_area(resize) + $delta}]
      dict incr resize_stages $stage
      set changed 1
    }
    set previous $current
  }
  incr resized $changed
}

# The logic rows must give the final area of the synthesized cells.
set final_logic_area 0.0
dict for {name master} $final {
  if {[dict get $first $name] eq "synthesis" && [lindex [classify $name $master synthesis] 0] eq "logic"} {
    set final_logic_area [expr {$final_logic_area + [master_area $master]}]
  }
}
set logic_rows [expr {$cell_area(logic) + $cell_area(scan) + $cell_area(resize)}]
if {abs($logic_rows - $final_logic_area) > 0.01} {
  fail [format "logic, scan and resizing rows give %.2f um2, the final logic %.2f um2" $logic_rows $final_logic_area]
}
set removed_logic [expr {$count(synthesis,logic) - $cells(logic)}]

# -----------------------------------------------------------------------------
# Table text
# -----------------------------------------------------------------------------

proc group {value} {
  set text [format %.0f $value]
  set sign ""
  if {[string index $text 0] eq "-"} {
    set sign -
    set text [string range $text 1 end]
  }
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $sign$text
}

# Breakdown of a count dictionary, largest first, or in flow order for stages
proc breakdown {counts {order ""}} {
  set items {}
  dict for {key value} $counts {
    lappend items [list $key $value]
  }
  if {$order eq ""} {
    set items [lsort -integer -decreasing -index 1 $items]
  } else {
    set items [lsort -command [list order_compare $order] $items]
  }
  set parts [lmap item [lrange $items 0 4] {
    string trim "[lindex $item 0] [group [lindex $item 1]]"
  }]
  if {[llength $items] > 5} {
    set rest 0
    foreach item [lrange $items 5 end] {
      incr rest [lindex $item 1]
    }
    lappend parts "others [group $rest]"
  }
  return [join $parts ", "]
}

proc order_compare {order a b} {
  return [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
}

proc stage_span {counts} {
  set present {}
  foreach stage $::stage_names {
    if {[dict exists $counts $stage]} {
      lappend present $stage
    }
  }
  switch [llength $present] {
    0 {return "none"}
    1 {return [lindex $present 0]}
    2 {return [join $present ", "]}
  }
  return "[lindex $present 0] to [lindex $present end]"
}

proc master_note {counts total} {
  set top ""
  set top_count 0
  dict for {master value} $counts {
    if {$value > $top_count} {
      set top $master
      set top_count $value
    }
  }
  if {$total == 0 || $top_count * 2 <= $total} {
    return ""
  }
  return [expr {$top_count == $total ? "all $top" : "mostly $top"}]
}

proc wrap {text width} {
  set lines {}
  set line  ""
  foreach word [split $text " "] {
    if {$line eq ""} {
      set line $word
    } elseif {[string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return $lines
}

proc table_line {widths aligns cells} {
  set columns {}
  set height  1
  foreach cell $cells width $widths align $aligns {
    set wrapped [expr {$align eq "l" ? [wrap $cell $width] : [list $cell]}]
    lappend columns $wrapped
    set height [expr {max($height, [llength $wrapped])}]
  }
  set lines {}
  for {set index 0} {$index < $height} {incr index} {
    set parts [lmap column $columns width $widths align $aligns {
      format [expr {$align eq "r" ? "%${width}s" : "%-${width}s"}] [lindex $column $index]
    }]
    lappend lines [string trimright [join $parts "  "]]
  }
  return $lines
}

proc table {widths aligns header body} {
  set rule  [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule {*}[table_line $widths $aligns $header] $rule]
  foreach row $body {
    lappend lines {*}[table_line $widths $aligns $row]
  }
  lappend lines $rule
  return $lines
}

# -----------------------------------------------------------------------------
# Additions table
# -----------------------------------------------------------------------------

set body        {}
set total_cells 0
set total_area  0.0
foreach {class title detail} $rows {
  if {$class eq "buffer" && $cells(buffer) == 0} {
    continue
  }
  set stage_text [stage_span $by_stage($class)]
  set note       [master_note $by_master($class) $cells($class)]
  switch $detail {
    logic {
      set text "[group $flops] flip-flops, [group $gates] clock gates"
      if {$removed_logic > 0} {
        append text ", [group $removed_logic] removed after synthesis"
      }
    }
    scan {
      set stage_text [stage_span $scan_stages]
      set swapped [tcl::mathop::+ 0 {*}[dict values $scan_deltas]]
      if {[dict size $scan_deltas] == 1} {
        set text "[group $swapped] flip-flops, [lindex [dict keys $scan_deltas] 0] um2 each above the plain flip-flop"
      } else {
        set text "[group $swapped] flip-flops"
      }
    }
    resize {
      set stage_text [stage_span $resize_stages]
      set text "[group $resized] synthesized cells resized"
      if {$resized > 0} {
        append text ": [breakdown $resize_stages $stage_names]"
      }
    }
    master {
      set text [breakdown $by_master($class)]
    }
    label {
      set text [breakdown $by_label($class)]
      if {$note ne ""} {
        append text ", $note"
      }
    }
    stage {
      set text [breakdown $by_stage($class) $stage_names]
      if {$note ne ""} {
        append text ", $note"
      }
    }
    spare {
      set groups [dict create]
      dict for {name master} $final {
        if {[regexp {^spare_([0-9]+)_} $name -> index]} {
          dict set groups $index 1
        }
      }
      set text ""
      if {[dict size $groups] > 0} {
        set text "[dict size $groups] groups of [expr {$cells(spare) / [dict size $groups]}] cells"
      }
    }
  }
  if {$cells($class) == 0 && $cell_area($class) == 0.0} {
    set stage_text "none"
  }
  lappend body [list $title $stage_text [group $cells($class)] [group $cell_area($class)] $text]
  incr total_cells $cells($class)
  set total_area [expr {$total_area + $cell_area($class)}]
}
lappend body [list "Placed and routed" "" [group $total_cells] [group $total_area] ""]
lappend body [list [dict get $titles fill] [stage_span $by_stage(fill)] [group $cells(fill)] \
                [group $cell_area(fill)] [breakdown $by_master(fill)]]

# The rows must add up to the final database.
set placed_count [expr {[dict get $instance_count $final_stage] - $cells(sram) - $cells(fill)}]
set placed_area  [expr {$area($final_stage,sram) + $area($final_stage,fill)}]
set database_area 0.0
foreach class $classes {
  set database_area [expr {$database_area + $area($final_stage,$class)}]
}
set placed_area [expr {$database_area - $placed_area}]
if {$total_cells != $placed_count} {
  fail "rows give $total_cells placed cells, the final database $placed_count"
}
if {abs($total_area - $placed_area) > 0.01} {
  fail [format "rows give %.2f um2, the final database %.2f um2" $total_area $placed_area]
}

set lines [table {23 12 7 9 40} {l l r r l} {Addition Stage Cells "Area um2" "Set by"} $body]

set added_cells [expr {$total_cells - $cells(logic)}]
set added_area  [expr {$total_area - $cell_area(logic)}]
lappend lines "" [format "The physical stages add %s cells and %.4f mm2, %.0f%% of the synthesized logic area." \
                    [group $added_cells] [expr {$added_area / 1e6}] [expr {100.0 * $added_area / $cell_area(logic)}]]
lappend lines [format "Placed cells and SRAMs (%.4f mm2) fill %.1f%% of the core (%.3f mm2)." \
                 [expr {($total_area + $area($final_stage,sram)) / 1e6}] \
                 [expr {100.0 * ($total_area + $area($final_stage,sram)) / $core_area}] [expr {$core_area / 1e6}]]

# -----------------------------------------------------------------------------
# Instances by database
# -----------------------------------------------------------------------------

set body {}
foreach class $classes {
  set row [list [dict get $titles $class]]
  set used 0
  foreach stage $stage_names {
    lappend row [group $count($stage,$class)]
    incr used $count($stage,$class)
  }
  if {$used > 0} {
    lappend body $row
  }
}
set row [list "Database"]
foreach stage $stage_names {
  lappend row [group [dict get $instance_count $stage]]
}
lappend body $row
set row [list "Cell area um2"]
foreach stage $stage_names {
  set cells_only 0.0
  foreach class $classes {
    if {$class ni {sram fill}} {
      set cells_only [expr {$cells_only + $area($stage,$class)}]
    }
  }
  lappend row [group $cells_only]
}
lappend body $row

set widths [list 23]
set aligns [list l]
foreach stage $stage_names {
  lappend widths [expr {max([string length $stage], 7)}]
  lappend aligns r
}
lappend lines "" "Instances in each stage's database, by class, with the area of the cells without SRAMs and fill:" ""
lappend lines {*}[table $widths $aligns [list Class {*}$stage_names] $body]

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

# OpenROAD's console repeats a few bytes of one long write, so the table is
# written line by line.
puts ""
foreach line $lines {
  puts $line
}
if {[info exists ::env(SIZE_TABLE)] && $::env(SIZE_TABLE) ne ""} {
  set file [open $::env(SIZE_TABLE) w]
  puts $file [join $lines \n]
  close $file
}
puts ""
puts "SIZE PASS: [llength $stage_names] databases, every instance classified, rows add up to the final block"
