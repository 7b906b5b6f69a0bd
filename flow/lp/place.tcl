# -----------------------------------------------------------------------------
# place.tcl    Release 1.1's placement hook, with the revision's spares
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Shared ties
# -----------------------------------------------------------------------------

# The floorplan gives every tied pin a tie cell of its own, over 7,000 of
# them, most on the RESET_B of flip-flops without a reset. Ties within one
# 20 um square are merged up to the fanout limit of 8.
set block  [ord::get_db_block]
set square [expr {20 * [$block getDbUnitsPerMicron]}]
set merged 0
foreach {master output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lassign [$inst getLocation] x y
      dict lappend bins "[expr {$x / $square}] [expr {$y / $square}]" $inst
    }
  }
  dict for {bin ties} $bins {
    set keeper ""
    foreach tie $ties {
      set net   [[$tie findITerm $output] getNet]
      set loads {}
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          lappend loads $pin
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      if {$keeper eq "" || $keeper_loads + [llength $loads] > 8} {
        set keeper       $net
        set keeper_loads [llength $loads]
        continue
      }
      foreach pin $loads {
        $pin disconnect
        $pin connect $keeper
      }
      incr keeper_loads [llength $loads]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr merged
    }
  }
}
puts "Ties: $merged tie cells merged into their neighbours"

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

# Setup is repaired on the global placement, so that one legalization serves
# both. The high-fanout trees from repair_design are built of the smallest
# buffers and cost up to 10 ns until they are resized here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose -match_cell_footprint

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# This copy of release 1.1's hook exists so that the line below finds the
# revision's spares beside it.
source [file join [file dirname [file normalize [info script]]] spares.tcl]

# Port buffers and repair buffers join the supply nets here, since the tools
# that add them leave their supply pins open.
global_connect
