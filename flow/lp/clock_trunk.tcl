# -----------------------------------------------------------------------------
# clock_trunk.tcl    Clock trunk, taps, gate copies and subtrees
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {$::env(MACRO_HALO) * $dbu}]
set pitch [expr {$::env(CLOCK_TAP_PITCH) * $dbu}]

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_master   [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set sram_master  [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]

proc macro_box {wrapper} {
  return [[sta::sta_to_db_inst [get_cells $wrapper.*u_macro]] getBBox]
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# The trunk runs along the middle of C_S and C_N, and up the west gap between
# the core edge and the macro rows' halo.
set south_row [macro_box u_ldpc.u_posterior_0]
set low_row   [macro_box u_ldpc.u_message_0]
set up_row    [macro_box u_frontend.u_spectrum_0]
set north_row [macro_box u_frontend.u_spectrum_2]

set south_y [expr {([$south_row yMax] + [$low_row yMin]) / 2}]
set north_y [expr {([$up_row yMax] + [$north_row yMin]) / 2}]
set gap_x   [expr {([$core xMin] + [$low_row xMin] - $halo) / 2}]
set east_x  [expr {[$core xMax] - $pitch / 3}]

set clk_port [$block findBTerm clk]
set port_box [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]
set root_y   [expr {max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + 2 * $dbu)}]

# -----------------------------------------------------------------------------
# Trunk nodes
# -----------------------------------------------------------------------------

# Each node is {name x y parent}, a tap every CLOCK_TAP_PITCH. The root sits
# by the clk pin, the west branch climbs the gap to C_N, and two branches run
# east from it.
set nodes [list [list root $gap_x $root_y ""]]

set stops [list $south_y]
set rise  [expr {$north_y - $south_y}]
set steps [expr {int(ceil(double($rise) / $pitch))}]
for {set i 1} {$i <= $steps} {incr i} {
  lappend stops [expr {$south_y + $rise * $i / $steps}]
}
set parent root
set index 0
foreach y $stops {
  set name west_$index
  lappend nodes [list $name $gap_x $y $parent]
  set parent $name
  if {$y == $south_y} {
    set south_start $name
  }
  incr index
}
set north_start $parent

foreach {branch y start} [list south $south_y $south_start north $north_y $north_start] {
  set parent $start
  set index 1
  for {set x [expr {$gap_x + $pitch}]} {$x <= $east_x} {incr x $pitch} {
    set name ${branch}_$index
    lappend nodes [list $name $x $y $parent]
    set parent $name
    incr index
  }
}

# -----------------------------------------------------------------------------
# Sinks by tap
# -----------------------------------------------------------------------------

# Every node but the root is a tap. A sink goes to its nearest tap, and the
# sinks of one tap are split by source: free flip-flops, each clock gate's
# flip-flops, and each SRAM's two clock pins on a branch of their own.
set ::clock_taps [lrange $nodes 1 end]

proc nearest_tap {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach node $::clock_taps {
    lassign $node name node_x node_y
    set distance [expr {hypot(double($x - $node_x), double($y - $node_y))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc sram_name {inst} {
  regexp {u_([a-z]+_[0-9]+)\.} [$inst getName] -> name
  return $name
}

set clk_net [$clk_port getNet]
set gates   {}
set groups  [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend groups [list [nearest_tap $iterm] "" [sram_name $inst]] $iterm
  } else {
    dict lappend groups [list [nearest_tap $iterm] "" ""] $iterm
  }
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups [list [nearest_tap $iterm] [$gate getName] [sram_name $inst]] $iterm
    } else {
      dict lappend groups [list [nearest_tap $iterm] [$gate getName] ""] $iterm
    }
  }
}

# -----------------------------------------------------------------------------
# Trunk buffers
# -----------------------------------------------------------------------------

# A trunk buffer stands at every second tap, about every CLOCK_TRUNK_PITCH,
# and the taps between hang on its net. A tap also gets a buffer where its
# branch drivers would take the net past the fanout limit of 8.
set branch_count [dict create]
foreach key [dict keys $groups] {
  dict incr branch_count [lindex $key 0]
}

set trunk_pitch [expr {$::env(CLOCK_TRUNK_PITCH) * $dbu}]
set node_net    [dict create]
set node_run    [dict create]
set net_loads   [dict create]
set buffered    {}
foreach node $nodes {
  lassign $node name x y parent
  set branches [expr {[dict exists $branch_count $name] ? [dict get $branch_count $name] : 0}]
  if {$parent ne ""} {
    set parent_net [dict get $node_net $parent]
    lassign [lsearch -index 0 -inline $nodes $parent] - parent_x parent_y
    set run [expr {[dict get $node_run $parent] + hypot(double($x - $parent_x), double($y - $parent_y))}]
    if {$run < $trunk_pitch - $pitch / 2 && [dict get $net_loads $parent_net] + $branches <= 7} {
      dict set node_net $name $parent_net
      dict set node_run $name $run
      dict incr net_loads $parent_net $branches
      continue
    }
  }

  set inst [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$name]
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  if {$parent eq ""} {
    set root_input [$inst findITerm A]
  } else {
    [$inst findITerm A] connect $parent_net
    dict incr net_loads $parent_net
  }
  dict set node_net  $name $net
  dict set node_run  $name 0.0
  dict set net_loads $net $branches
  lappend buffered $name
}

# -----------------------------------------------------------------------------
# Branch drivers
# -----------------------------------------------------------------------------

# Each group gets one driver at the centre of its sinks: a buffer for free
# sinks, or a copy of the clock gate for gated ones, so that every branch
# starts one cell below the trunk. The original gate serves its largest group.
set by_size {}
dict for {key sinks} $groups {
  lappend by_size [list [llength $sinks] $key]
}

set gate_used [dict create]
set tree_nets {}
foreach entry [lsort -integer -decreasing -index 0 $by_size] {
  set key [lindex $entry 1]
  lassign $key tap gate_name sram
  set sinks [dict get $groups $key]
  set suffix $tap
  if {$sram ne ""} {
    set suffix sram_$sram
  }

  if {$gate_name eq ""} {
    if {$sram ne ""} {
      set driver [odb::dbInst_create $block $sram_master clk_sram_buffer_$sram]
      set net    [odb::dbNet_create $block clk_sram_$sram]
    } else {
      set driver [odb::dbInst_create $block $tap_master clk_tap_buffer_$suffix]
      set net    [odb::dbNet_create $block clk_tap_$suffix]
    }
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    set input [$driver findITerm A]
  } elseif {![dict exists $gate_used $gate_name]} {
    dict set gate_used $gate_name 1
    set driver [$block findInst $gate_name]
    set net [[$driver findITerm GCLK] getNet]
    set input [$driver findITerm CLK]
    $input disconnect
  } else {
    set gate [$block findInst $gate_name]
    set driver [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$suffix]
    foreach pin {GATE SCE} {
      [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$suffix]
    $net setSigType CLOCK
    [$driver findITerm GCLK] connect $net
    set input [$driver findITerm CLK]
  }
  $input connect [dict get $node_net $tap]

  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
  $driver setPlacementStatus PLACED

  # SRAM branches are two pins, driven directly and balanced afterwards.
  if {$sram eq ""} {
    lappend tree_nets [list $net $driver $gate_name]
  }
}

# -----------------------------------------------------------------------------
# Tap splits
# -----------------------------------------------------------------------------

# The gate copies can give a tap more branches than the fanout limit of 8.
# Its smallest branches then move to a buffer beside the trunk buffer, and
# the balance step pads the branches that stay.
set split_count 0
foreach net [lsort -unique [dict values $node_net]] {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] <= 8} {
    continue
  }

  set movable {}
  foreach iterm $inputs {
    set name [[$iterm getInst] getName]
    if {[string match clk_trunk_buffer_* $name] || [string match clk_sram_buffer_* $name]} {
      continue
    }
    set output [[$iterm getInst] findITerm GCLK]
    if {$output eq "NULL"} {
      set output [[$iterm getInst] findITerm X]
    }
    lappend movable [list [llength [[$output getNet] getITerms]] $iterm]
  }
  set movable [lsort -integer -index 0 $movable]

  set splits 1
  while {[llength $inputs] - 8 + $splits > 8 * $splits} {
    incr splits
  }
  set moved [expr {[llength $inputs] - 8 + $splits}]
  if {$moved > [llength $movable]} {
    error "clock_trunk.tcl: [$net getName] has [llength $inputs] loads and [llength $movable] movable branches"
  }

  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  for {set index 0} {$index < $moved} {incr index} {
    if {$index % 8 == 0} {
      incr split_count
      set buffer [odb::dbInst_create $block $tap_master clk_trunk_buffer_split_$split_count]
      set output [odb::dbNet_create $block clk_trunk_split_$split_count]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    set iterm [lindex $movable $index 1]
    $iterm disconnect
    $iterm connect $output
  }
}

# The clk port now drives the root alone.
$root_input connect $clk_net

# -----------------------------------------------------------------------------
# Routing rule
# -----------------------------------------------------------------------------

# Trunk nets take double width and spacing on Metal4 and Metal5.
create_ndr -name clock_trunk -width {Metal4:Metal5 0.40} -spacing {Metal4:Metal5 0.42}
assign_ndr -ndr clock_trunk -net clk
foreach name $buffered {
  assign_ndr -ndr clock_trunk -net clk_trunk_$name
}

# -----------------------------------------------------------------------------
# Subtrees
# -----------------------------------------------------------------------------

# Below each branch driver the sinks are split into equal parts of at most
# 8^(d-1) sinks, where d levels of fanout 8 reach them all, and each part gets
# a buffer at its centre. The parts are split again until a buffer drives 8
# sinks or fewer, so that every sink of a branch sits at the same depth with
# as few levels as the kit's fanout limit allows. Each buffer is then the
# smallest that drives its own pins and wire.
set ::subtree_cells {}
foreach {name load} $::env(CLOCK_SUBTREE_CELLS) {
  lappend ::subtree_cells [list [[ord::get_db] findMaster $name] $load]
}
set ::wire_cap      [expr {$::env(CLOCK_WIRE_CAP) / $dbu}]
set ::subtree_count 0
set ::pin_caps      [dict create]

proc pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_caps $key]} {
    dict set ::pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [dict get $::pin_caps $key]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net's load is its pins and a wire of 0.7 times the star from the driver,
# for the branches that the pins share.
proc net_load {x y loads} {
  set cap    0.0
  set length 0.0
  foreach load $loads {
    lassign $load load_x load_y - load_cap
    set cap    [expr {$cap + $load_cap}]
    set length [expr {$length + abs($load_x - $x) + abs($load_y - $y)}]
  }
  return [expr {$cap + 0.7 * $length * $::wire_cap}]
}

proc sized_master {load} {
  foreach cell $::subtree_cells {
    lassign $cell master limit
    if {$load <= $limit} {
      return $master
    }
  }
  return [lindex $::subtree_cells end 0]
}

# Halves along the longer side, with counts in the ratio of the parts
proc split_evenly {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first  [expr {$parts / 2}]
  set cut    [expr {int(round(double([llength $items]) * $first / $parts))}]
  return [concat [split_evenly [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_evenly [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Builds the subtree of net over items {x y iterm cap} and returns the net's
# loads in the same form.
proc build_subtree {block net items} {
  if {[llength $items] <= 8} {
    foreach item $items {
      set iterm [lindex $item 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    return $items
  }

  set capacity 1
  while {$capacity * 8 < [llength $items]} {
    set capacity [expr {$capacity * 8}]
  }
  set parts [expr {([llength $items] + $capacity - 1) / $capacity}]

  set loads {}
  foreach part [split_evenly $items $parts] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
    incr ::subtree_count
    set buffer [odb::dbInst_create $block [lindex $::subtree_cells 0 0] clk_subtree_buffer_$::subtree_count]
    set child  [odb::dbNet_create $block clk_subtree_$::subtree_count]
    $child setSigType CLOCK
    [$buffer findITerm X] connect $child
    [$buffer findITerm A] connect $net

    set master [sized_master [net_load $x $y [build_subtree $block $child $part]]]
    $buffer swapMaster $master
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    lappend loads [list $x $y $input [pin_cap $input]]
  }
  return $loads
}

# A free branch's driver is sized for its load. A clock gate drives a small
# load itself and a larger one through a buffer beside it, since the kit's
# gate has the drive of its smallest buffer.
set gate_buffers 0
puts [format "%-44s %6s %8s %s" branch sinks "load pF" cells]
foreach branch $tree_nets {
  lassign $branch net driver gate_name
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [pin_centre $iterm] [list $iterm [pin_cap $iterm]]]
    }
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set load [net_load $x $y [build_subtree $block $net $items]]

  set cells [[$driver getMaster] getName]
  if {$gate_name eq ""} {
    $driver swapMaster [sized_master $load]
    set cells [[$driver getMaster] getName]
  } elseif {$load > $::env(CLOCK_GATE_LOAD)} {
    set master [sized_master $load]
    set buffer [odb::dbInst_create $block $master clk_gate_buffer_[incr gate_buffers]]
    set output [odb::dbNet_create $block [$net getName]_buffered]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    append cells " [$master getName]"
  }
  puts [format "%-44s %6d %8.4f %s" [$driver getName] [llength $items] $load $cells]
}

# -----------------------------------------------------------------------------
# Tree builder
# -----------------------------------------------------------------------------

# The tree builder makes only ring_clk's small tree from its port. Its sink
# buffer is named, because the builder would otherwise pick the one buffer
# of the list that drives a wire across the whole die, sg13g2_buf_16.
set ::env(CTS_ARGS) [list \
  -clk_nets ring_clk \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets]

global_connect

puts [format "Clock trunk: %d taps, %d trunk buffers, %d tap splits, %d branches, %d subtree buffers, %d gate buffers, %d clock gates" \
        [llength $::clock_taps] [llength $buffered] $split_count [dict size $groups] $::subtree_count $gate_buffers [llength $gates]]
