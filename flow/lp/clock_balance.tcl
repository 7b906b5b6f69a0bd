# -----------------------------------------------------------------------------
# clock_balance.tcl    Branch delays, port budgets and repair after the tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The subtrees' small buffers make their delay follow the wire more than
# release 1.1's did. Clock wires are estimated as Metal2 and Metal3 at the
# slow corner, which put the branches' mean arrivals on the first tree within
# 0.03 ns of the global route's, where release 1.1's values erred by up to
# 0.17 ns.
lassign $::env(CLOCK_BALANCE_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# A branch driver is any cell whose clock input hangs on a trunk net, other
# than the next trunk buffer.
set ::branch_drivers [dict create]
foreach net [$block getNets] {
  if {![string match clk_trunk_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clk_trunk_buffer_* [$inst getName]]} {
      dict set ::branch_drivers [$inst getName] $iterm
    }
  }
}

# The branch of a clock net, found through the tree builder's buffers
proc branch_of {net} {
  if {[dict exists $::branch_of_net $net]} {
    return [dict get $::branch_of_net $net]
  }
  set branch ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::branch_drivers [$inst getName]]} {
      set branch [$inst getName]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set branch [branch_of [$input getNet]]
        }
      }
    }
  }
  dict set ::branch_of_net $net $branch
  return $branch
}

# Mean late arrival of each branch's sinks of clk, and whether it feeds SRAMs
proc branch_latencies {} {
  set ::branch_of_net [dict create]
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set branch [branch_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$branch ne ""} {
      dict lappend arrivals $branch [get_property $pin arrival_max_rise]
    }
  }
  set means [dict create]
  dict for {branch values} $arrivals {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc feeds_sram {branch} {
  return [string match *sram_* $branch]
}

# -----------------------------------------------------------------------------
# Delay padding
# -----------------------------------------------------------------------------

# Every branch is delayed to the latest one's mean arrival by delay cells
# between the trunk and its driver. SRAM branches aim CLOCK_SRAM_LEAD earlier,
# so that no SRAM is clocked after the registers that capture its data.
# Nominal delays at the slow corner pick the cell, and each pass measures
# again. A cell is added only where it fits the remaining deficit, because an
# overshoot moves the target and every other branch with it.
set pad_cells {}
foreach {name delay} $::env(CLOCK_PAD_CELLS) {
  lappend pad_cells [list [[ord::get_db] findMaster $name] $delay]
}
set tolerance $::env(CLOCK_PAD_TOLERANCE)
set lead      $::env(CLOCK_SRAM_LEAD)

set added 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set means  [branch_latencies]
  set target 0.0
  dict for {branch mean} $means {
    if {![feeds_sram $branch]} {
      set target [expr {max($target, $mean)}]
    }
  }

  set padded 0
  dict for {branch mean} $means {
    set deficit [expr {$target - $mean}]
    if {[feeds_sram $branch]} {
      set deficit [expr {$deficit - $lead}]
    }
    if {$deficit < $tolerance} {
      continue
    }
    set choice ""
    foreach cell $pad_cells {
      if {[lindex $cell 1] <= $deficit} {
        set choice [lindex $cell 0]
        break
      }
    }
    if {$choice eq ""} {
      continue
    }

    set input [dict get $::branch_drivers $branch]
    incr added
    set pad   [odb::dbInst_create $block $choice clk_delay_$added]
    set net   [odb::dbNet_create $block clk_delayed_$added]
    $net setSigType CLOCK
    lassign [[$input getInst] getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set trunk [$input getNet]
    $input disconnect
    [$pad findITerm A] connect $trunk
    [$pad findITerm X] connect $net
    $input connect $net
    incr padded
  }
  puts [format "Clock balance pass %d: target %.3f ns, %d branches, %d delay cells added" \
          $pass $target [dict size $means] $padded]
  if {$padded == 0} {
    break
  }
}

global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Tree report
# -----------------------------------------------------------------------------

set means [branch_latencies]
puts [format "%-44s %9s" branch "mean ns"]
foreach branch [lsort [dict keys $means]] {
  puts [format "%-44s %9.3f" $branch [dict get $means $branch]]
}
report_clock_min_period
report_clock_skew -setup
report_clock_skew -hold

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------

# The constraints are read again on the built tree, so that port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
estimate_parasitics -placement

# Nets between the channels detour through the bridge, and extraction read
# up to 40% more capacitance on them than the estimates. Long wires are
# buffered by length as well as by slew and capacitance.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -match_cell_footprint
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
