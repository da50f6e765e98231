# ============================================================================
# engine_antennas.tcl : diodes at the engine boundary
# ============================================================================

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
