# ============================================================================
# pre_global_route.tcl : layer capacity for the top, diodes at the engines
# ============================================================================

# Detailed routing is most of a top's run, and a crowded Metal2 slows it.
# The top keeps more of Metal2 free for pin access and derates the other
# layers less than the technology set-up's flat 0.3. The south channel
# carries every head, return and request bus of the south history strip,
# and about 1,170 nets with every pin south of the engines crossed it at
# x = 1,500 um in top-route-15, more than its horizontal tracks at 0.3 on
# Metal3 and 0.15 on Metal5. That run's global routing held 6,637 overflow
# (5,208 horizontal) after 20 extra iterations. On its tree, Metal3 at 0.15
# and Metal4 and Metal5 at 0.1 routed with no overflow after 24, with 44%
# and 32% of Metal3 and Metal5 in use. Metal2 at 0.65 left 10 vertical
# overflow among the dispatcher's cells in the west column of top-route-17,
# and the incremental global routing after the repair, which allows none,
# stopped the stage; at 0.5 the same tree routed with no overflow. The
# values are GRT_LAYER_ADJUSTMENTS in config.mk, which the project's timing
# checks read too.
foreach entry $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

# The engine abstract carries no antenna areas, so the router cannot see the
# gates behind an engine input, nor count the engine's drivers. Each engine
# input gets a diode beside its pin, and each gate that an engine output
# drives gets one beside it.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc add_diode {net x y} {
  upvar block block master master count count
  set diode [odb::dbInst_create $block $master "engine_diode_$count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}

foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne "dcmp_engine"} {
    continue
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }

    # Engine input: diode at the pin
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      add_diode $net $x $y
      continue
    }

    # Engine output: diode at every gate it drives
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      add_diode $net $x $y
    }
  }
}

utl::info FLW 930 "Added $count antenna diodes at the engine boundary."
detailed_placement
global_connect
check_placement -verbose
