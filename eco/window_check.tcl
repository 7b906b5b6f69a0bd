# -----------------------------------------------------------------------------
# window_check.tcl    Window check fix through placed spare cells
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_start.odb 6_1_start.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  error "window_check.tcl: $message"
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# Registers keep their RTL names, with the bit in brackets and the mapped
# cell's suffix after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" name
    dict lappend registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    fail "no single register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc function {inst} {
  regsub {^sg13g2_} [[$inst getMaster] getName] "" cell
  regsub {_[0-9]+$} $cell "" cell
  return $cell
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Design nets
# -----------------------------------------------------------------------------

# The cell library allows a fanout of 8. A net that already drives 8 pins
# is read after the inverter among its loads instead, which flips its sense.
proc loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc tap {net} {
  if {[loads $net] < 8} {
    return [list $net 0]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [function $inst] eq "inv"} {
      set output [pin_net $inst Y]
      if {[loads $output] < 8} {
        return [list $output 1]
      }
    }
  }
  fail "[$net getName] drives 8 pins and no inverter among them has room"
}

# Candidate word of the decoder and word of the held window access, with
# the sense of each window bit
set candidate_word {}
set window_word    {}
set window_sense   {}
for {set bit 0} {$bit < 7} {incr bit} {
  lassign [tap [pin_net [register u_ldpc.u_sequencer.candidate_word\[$bit\]] Q]] net inverted
  if {$inverted} {
    fail "candidate_word\[$bit\] drives 8 pins"
  }
  lappend candidate_word $net
  lassign [tap [pin_net [register u_ldpc.u_arbiter.win_held_addr\[[expr {$bit + 2}]\]] Q]] net inverted
  lappend window_word  $net
  lappend window_sense $inverted
}

# Half mismatch: the exclusive OR of the access's half bit and decode_half
set half_bit  [pin_net [register u_ldpc.u_arbiter.win_held_addr\[9\]] Q]
set half_miss ""
foreach iterm [$half_bit getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [function $inst] eq "xor2"} {
    set others [lsearch -all -inline -not -exact [lmap net [input_nets $inst] {$net getName}] [$half_bit getName]]
    if {$others eq {u_ldpc.decode_half}} {
      set half_miss [pin_net $inst X]
    }
  }
}
if {$half_miss eq ""} {
  fail "no exclusive OR of win_held_addr\[9\] and u_ldpc.decode_half"
}

# Decoder grant, inverted. The first stage of the pipeline's read strobe
# takes the grant as NOR of stop and the inverted grant, where the later
# stages take the stage before.
set stages {}
foreach name [dict keys $registers] {
  if {[string match {u_ldpc.u_pipeline.read_valid\[*\]} $name]} {
    lappend stages $name
  }
}
set stop [pin_net [register u_ldpc.u_pipeline.stop] Q]
set stage_nets [lmap name $stages {[pin_net [register $name] Q] getName}]
set grant_n {}
foreach name $stages {
  set gate [driver [pin_net [register $name] D]]
  if {[function $gate] ne "nor2"} {
    continue
  }
  foreach net [input_nets $gate] {
    set source $net
    while {[function [driver $source]] in {buf inv}} {
      set source [lindex [input_nets [driver $source]] 0]
    }
    if {$source ne $stop && [$source getName] ni $stage_nets} {
      lappend grant_n $net
    }
  }
}
if {[llength $grant_n] != 1} {
  fail "found [llength $grant_n] inverted decoder grants at the read strobe"
}
set grant_n [lindex $grant_n 0]

# The check register's scan select and scan input
set checked     [register u_ldpc.u_arbiter.win_checked]
set scan_enable [pin_net $checked SCE]
set scan_chain  [pin_net $checked SCD]

puts "Window check: grant inverted on [$grant_n getName], half mismatch on [$half_miss getName],\
  scan select on [$scan_enable getName], scan input on [$scan_chain getName]"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# A spare is free while its inputs hang on its group's tie cells.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  set free 1
  foreach net [input_nets $inst] {
    if {![string match spare_*_low_* [$net getName]] && ![string match spare_*_high [$net getName]]} {
      set free 0
    }
  }
  if {$free && $kind in {nand2 nor2 inv mux2 buf}} {
    lappend spares [list $inst $kind $group]
  }
}
puts "Window check: [llength $spares] free spare gates"

# The fix takes its gates from the six groups nearest to the mean of the
# registers and gates that it reads and drives, and from the group nearest
# to win_checked, which holds the gates at the register's scan pins.
set anchors [concat $candidate_word $window_word [list $grant_n $half_miss $scan_chain]]
set x 0
set y 0
foreach net $anchors {
  lassign [centre [driver $net]] net_x net_y
  set x [expr {$x + $net_x}]
  set y [expr {$y + $net_y}]
}
set x [expr {$x / [llength $anchors]}]
set y [expr {$y / [llength $anchors]}]
set group_reach [dict create]
foreach spare $spares {
  lassign $spare inst kind group
  lassign [centre $inst] spare_x spare_y
  set reach [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  if {![dict exists $group_reach $group] || $reach < [dict get $group_reach $group]} {
    dict set group_reach $group $reach
  }
}
set groups [lrange [lmap pair [lsort -integer -index 1 [lmap {group reach} $group_reach {list $group $reach}]] {
  lindex $pair 0
}] 0 5]
set checked_group ""
set checked_reach 0
lassign [centre $checked] x y
foreach spare $spares {
  lassign $spare inst kind group
  lassign [centre $inst] spare_x spare_y
  set reach [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  if {$kind eq "nor2" && ($checked_group eq "" || $reach < $checked_reach)} {
    set checked_group $group
    set checked_reach $reach
  }
}
lappend groups $checked_group
set spares [lmap spare $spares {expr {[lindex $spare 2] in $groups ? $spare : [continue]}}]
puts "Window check: groups [join [lsort -integer $groups] {, }] hold [llength $spares] free spare gates"

# Nets whose pins change, and whose wires are therefore routed again
set changed [dict create]

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    dict set ::changed [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

# -----------------------------------------------------------------------------
# Logic
# -----------------------------------------------------------------------------

# A gate's inputs are design nets or the names of other gates, in pin order.
set gates [dict create]
set order {}
proc gate {kind name inputs} {
  dict set ::gates $name [list $kind $inputs]
  lappend ::order $name
  return $name
}

# equal_n is low while both words are equal and the access is in the
# decoded half. Bits 0 to 4 compare in the spares' multiplexers, bits 5 and
# 6 in NAND and NOR gates, since each group holds one multiplexer.
set match    {}
set mismatch {}
for {set bit 0} {$bit < 5} {incr bit} {
  set word      [lindex $candidate_word $bit]
  set word_n    [gate inv word_n_$bit [list $word]]
  set selection [lindex $window_word $bit]
  set data      [list $word_n $word]
  if {[lindex $window_sense $bit]} {
    set data [lreverse $data]
  }
  if {$bit < 2} {
    lappend match [gate mux2 match_$bit [list $selection {*}$data]]
  } else {
    lappend mismatch [gate mux2 mismatch_$bit [list $selection {*}[lreverse $data]]]
  }
}
for {set bit 5} {$bit < 7} {incr bit} {
  if {[lindex $window_sense $bit]} {
    fail "win_held_addr\[[expr {$bit + 2}]\] drives 8 pins"
  }
  set pair    [list [lindex $candidate_word $bit] [lindex $window_word $bit]]
  set both    [gate nand2 both_n_$bit $pair]
  set neither [gate nor2 neither_$bit $pair]
  set either  [gate inv either_$bit [list $neither]]
  lappend match [gate nand2 match_$bit [list $both $either]]
}

set low_pair_n  [gate nand2 low_pair_n [lrange $match 0 1]]
set high_pair_n [gate nand2 high_pair_n [lrange $match 2 3]]
set middle      [gate nor2 middle_match [lrange $mismatch 0 1]]
set side        [gate nor2 side_match [list [lindex $mismatch 2] $half_miss]]
set pairs       [gate nor2 pairs_match [list $low_pair_n $high_pair_n]]
set rest_n      [gate nand2 rest_n [list $middle $side]]
set rest        [gate inv rest [list $rest_n]]
set equal_n     [gate nand2 equal_n [list $pairs $rest]]

# The decoder grant comes last, since it arrives late.
set hit         [gate nor2 hit [list $equal_n $grant_n]]

# win_checked's own input lies on a path through the grant that keeps 1.26 ns
# of slack, which a detour to a spare group uses up. The hit therefore loads
# the register through its scan multiplexer instead: the select takes the
# hit or scan_en, and the scan input takes the chain only while scan_en is
# high, so that a hit loads 0 in functional mode.
set select      [gate mux2 scan_select [list $scan_enable $hit high]]
set chain_n     [gate nand2 chain_n [list $scan_enable $scan_chain]]
set chain       [gate inv chain [list $chain_n]]
set pinned      [list $select $chain_n $chain]
# -----------------------------------------------------------------------------
# Spare choice
# -----------------------------------------------------------------------------

# The gate on win_checked's late path takes the free NOR nearest to the
# register. Every other gate first takes the free spare of its kind nearest
# to the mean of the cells that drive it. Gates then move to other free spares, or swap with
# gates of their kind, while that shortens the half perimeter of their nets,
# counted over the design cells and the spares that each net joins.
set place         [dict create]
set spare_of      [dict create]
set spare_of_load [dict create]

proc point {input} {
  if {[dict exists $::gates $input]} {
    return [dict get $::place $input]
  }
  return [centre [driver $input]]
}

proc nearest {kind points} {
  set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best  -1
  set reach 0
  set index 0
  foreach spare $::spares {
    lassign $spare inst spare_kind
    if {$spare_kind eq $kind} {
      lassign [centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best < 0 || $distance < $reach} {
        set best  $index
        set reach $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    fail "no free spare $kind left"
  }
  return $best
}

proc assign {name index} {
  set inst [lindex $::spares $index 0]
  set ::spares [lreplace $::spares $index $index]
  dict set ::spare_of $name $inst
  dict set ::place $name [centre $inst]
}

foreach name $order {
  lassign [dict get $gates $name] kind inputs
  if {$name in $pinned} {
    assign $name [nearest $kind [list [centre $checked]]]
  } else {
    assign $name [nearest $kind [lmap input [lsearch -all -inline -not -exact $inputs high] {point $input}]]
  }
}

# Nets as lists of their members: a design net's driver, the gates that it
# feeds and, for the fix's output, the register.
set members [dict create]
foreach name $order {
  dict lappend members $name $name
  foreach input [lindex [dict get $gates $name] 1] {
    if {$input ne "high"} {
      dict lappend members $input $name
    }
  }
}
dict lappend members $select checked
dict lappend members $chain checked

proc net_length {net} {
  set xs {}
  set ys {}
  if {![dict exists $::gates $net]} {
    lassign [centre [driver $net]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach member [dict get $::members $net] {
    if {$member eq "checked"} {
      lassign [centre $::checked] x y
    } else {
      lassign [dict get $::place $member] x y
    }
    lappend xs $x
    lappend ys $y
  }
  return [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] + \
                [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
}

# The spares and most design drivers are small gates, whose slew grows with
# the square of a long wire. A net's cost therefore adds its length squared
# over 300 um and 20 times what it runs over 450 um, beyond which it needs a
# buffer. A design net, whose other loads lie on timed paths, counts twice.
proc net_cost {net} {
  set length [net_length $net]
  set cost [expr {$length + double($length) * $length / (300.0 * $::dbu)}]
  if {$length > 450 * $::dbu} {
    set cost [expr {$cost + 20.0 * ($length - 450 * $::dbu)}]
  }
  return [expr {[dict exists $::gates $net] ? $cost : 2.0 * $cost}]
}

proc gate_nets {names} {
  set nets {}
  dict for {net list} $::members {
    foreach name $names {
      if {$name in $list} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc length_of {nets} {
  return [::tcl::mathop::+ 0 {*}[lmap net $nets {net_length $net}]]
}

proc cost_of {nets} {
  return [::tcl::mathop::+ 0 {*}[lmap net $nets {net_cost $net}]]
}

# Annealing from a fixed seed keeps the choice repeatable. A move takes one
# gate to a free spare of its kind or swaps it with another gate of its kind.
set candidates [dict create]
foreach spare $spares {
  lassign $spare inst kind
  dict lappend candidates $kind $inst
}
dict for {name inst} $spare_of {
  dict lappend candidates [lindex [dict get $gates $name] 0] $inst
}
set holder [dict create]
dict for {name inst} $spare_of {
  dict set holder $inst $name
}

expr {srand(1)}
set before      [length_of [dict keys $members]]
set total       [cost_of [dict keys $members]]
set best        [list $total $spare_of $place $holder]
set temperature [expr {400.0 * $dbu}]
for {set step 0} {$step < 100000} {incr step} {
  set temperature [expr {$temperature * 0.99994}]
  set name  [lindex $order [expr {int(rand() * [llength $order])}]]
  if {$name in $pinned} {
    continue
  }
  set kind  [lindex [dict get $gates $name] 0]
  set list  [dict get $candidates $kind]
  set inst  [lindex $list [expr {int(rand() * [llength $list])}]]
  set own   [dict get $spare_of $name]
  if {$inst eq $own} {
    continue
  }
  set other [expr {[dict exists $holder $inst] ? [dict get $holder $inst] : ""}]
  if {$other in $pinned} {
    continue
  }
  set moved [expr {$other eq "" ? [list $name] : [list $name $other]}]
  set nets  [gate_nets $moved]
  set cost  [cost_of $nets]
  dict set place $name [centre $inst]
  if {$other ne ""} {
    dict set place $other [centre $own]
  }
  set delta [expr {[cost_of $nets] - $cost}]
  if {$delta <= 0 || rand() < exp(-$delta / $temperature)} {
    dict set spare_of $name $inst
    dict unset holder $own
    dict set holder $inst $name
    if {$other ne ""} {
      dict set spare_of $other $own
      dict set holder $own $other
    }
    set total [expr {$total + $delta}]
    if {$total < [lindex $best 0]} {
      set best [list $total $spare_of $place $holder]
    }
  } else {
    dict set place $name [centre $own]
    if {$other ne ""} {
      dict set place $other [centre $inst]
    }
  }
}
lassign $best total spare_of place holder

# A gate whose output runs over 450 um drives it through the free buffer of
# its own group.
set buffers {}
foreach name $order {
  if {[net_length $name] <= 450 * $dbu} {
    continue
  }
  regexp {^spare_(\d+)_} [[dict get $spare_of $name] getName] -> group
  set buffer ""
  foreach inst [dict get $candidates buf] {
    if {[$inst getName] eq "spare_${group}_buf_0" && ![dict exists $holder $inst]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    fail "[format %.0f [expr {double([net_length $name]) / $dbu}]] um net $name has no free buffer in group $group"
  }
  set repeater ${name}_buffer
  dict set gates $repeater [list buf [list $name]]
  foreach other $order {
    lassign [dict get $gates $other] kind inputs
    dict set gates $other [list $kind [lmap input $inputs {expr {$input eq $name ? $repeater : $input}}]]
  }
  dict set spare_of $repeater $buffer
  dict set place $repeater [centre $buffer]
  dict set holder $buffer $repeater
  if {$select eq $name} {
    set select $repeater
  }
  if {$chain eq $name} {
    set chain $repeater
  }
  lappend buffers $repeater
}
set order [concat $order $buffers]
puts [format "Window check: spare choice %.0f um of half perimeter, %.0f um at the start" \
  [expr {double([length_of [dict keys $members]]) / $dbu}] [expr {double($before) / $dbu}]]

# -----------------------------------------------------------------------------
# Connection
# -----------------------------------------------------------------------------

# The router's incremental mode must see the change from its start.
global_route -start_incremental

set output_of [dict create]
foreach name $order {
  set inst [dict get $spare_of $name]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block eco_window_$name]
  $net setSigType SIGNAL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $iterm $net
    }
  }
  dict set output_of $name $net
}
foreach name $order {
  lassign [dict get $gates $name] kind inputs
  switch -- $kind {
    mux2    { set pins {S A0 A1} }
    inv     -
    buf     { set pins {A} }
    default { set pins {A B} }
  }
  foreach pin_name $pins input $inputs {
    if {[dict exists $gates $input]} {
      set input [dict get $output_of $input]
    } elseif {$input eq "high"} {
      regexp {^spare_(\d+)_} [[dict get $spare_of $name] getName] -> group
      set input [$block findNet spare_${group}_high]
    }
    connect [pin [dict get $spare_of $name] $pin_name] $input
  }
}
connect [pin $checked SCE] [dict get $output_of $select]
connect [pin $checked SCD] [dict get $output_of $chain]

# -----------------------------------------------------------------------------
# Antenna loads
# -----------------------------------------------------------------------------

# Diodes would add cells. A net that broke the antenna rule in an earlier
# route therefore takes the inputs of free spares beside the gate where it
# broke, until their gate area brings the worst ratio 25% under the limit.
# Their outputs stay open. Gate areas in um2 are the cell library's.
set gate_area {
  sg13g2_inv_2/A 0.4836 sg13g2_mux2_1/S 0.4069 sg13g2_mux2_1/A0 0.2262 sg13g2_mux2_1/A1 0.2262
  sg13g2_nand2_1/A 0.2418 sg13g2_nand2_1/B 0.2418 sg13g2_nor2_1/A 0.2418 sg13g2_nor2_1/B 0.2418
  sg13g2_buf_2/A 0.2132
}
set loads_used {}
if {[info exists ::env(WINDOW_ANTENNAS)] && [file exists $::env(WINDOW_ANTENNAS)]} {
  set listing [open $::env(WINDOW_ANTENNAS) r]
  while {[gets $listing line] >= 0} {
    if {[llength $line] != 4} {
      fail "can't read '$line' in $::env(WINDOW_ANTENNAS)"
    }
    lassign $line net_name inst_name pin_name excess
    set net  [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL" || ![dict exists $changed [$net getName]]} {
      fail "antenna listing names $net_name at $inst_name, which the change does not route"
    }
    set key [[$inst getMaster] getName]/$pin_name
    set own [expr {[dict exists $gate_area $key] ? [dict get $gate_area $key] : 0.24}]
    set wanted [expr {$own * ($excess * 1.25 - 1.0)}]

    # Free spares by distance to the gate
    lassign [centre $inst] x y
    set nearby {}
    foreach spare_inst [concat {*}[dict values $candidates]] {
      if {[dict exists $holder $spare_inst] || [dict exists $spare_of_load [$spare_inst getName]]} {
        continue
      }
      lassign [centre $spare_inst] spare_x spare_y
      lappend nearby [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $spare_inst]
    }
    set added 0.0
    foreach pair [lsort -integer -index 0 $nearby] {
      if {$added >= $wanted} {
        break
      }
      set spare_inst [lindex $pair 1]
      set inputs [llength [lmap iterm [$spare_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {[loads $net] + $inputs > 8} {
        continue
      }
      $spare_inst setDoNotTouch 0
      foreach iterm [$spare_inst getITerms] {
        if {[$iterm isInputSignal]} {
          connect $iterm $net
          set added [expr {$added + [dict get $gate_area [[$spare_inst getMaster] getName]/[[$iterm getMTerm] getName]]}]
        }
      }
      dict set spare_of_load [$spare_inst getName] $net_name
      lappend loads_used [list $net_name [$spare_inst getName]]
      puts "Window check: [$spare_inst getName] loads $net_name against the antenna rule"
    }
    puts [format "Window check: %s broke the antenna rule at %s/%s %.2f times, %.2f um2 of gate added" \
      $net_name $inst_name $pin_name $excess $added]
  }
  close $listing
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. Every other net keeps
# its detailed route.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_window_check.rpt

# A tie net whose loads all moved keeps only its tie cell.
dict for {name net} $changed {
  if {[llength [$net getITerms]] > 1 && [llength [$net getGuides]] == 0} {
    fail "net $name has no route guide"
  }
}

foreach name $order {
  set spare [dict get $spare_of $name]
  lassign [centre $spare] x y
  puts [format "Window check: %-14s on %-18s at %8.1f %8.1f" $name [$spare getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
puts "Window check: [llength $order] spare gates used, [dict size $changed] nets to route again"

set listing [open $::env(RESULTS_DIR)/window_nets.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing

# The router takes its guides from the database only in a session without
# global routes, so it runs in window_route.tcl.
orfs_write_db $::env(RESULTS_DIR)/6_1_logic.odb
