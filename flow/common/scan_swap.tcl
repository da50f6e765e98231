# ============================================================================
# scan_swap.tcl : scan flip-flops in place of plain ones
# ============================================================================

# Runs after the floorplan and before the power grid, because OpenROAD's own
# scan insertion adds ports of its own and crashes on IHP once the grid exists.
# The scan inputs stay open here and are stitched by location after global
# placement (scan_stitch.tcl).

set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 921 "The design has no scan_en port."
}
set enable_net [$enable_port getNet]

# Reset synchronizer stages
# Their reset comes straight from a reset port and their first stage samples
# an asynchronous release, so they stay out of the chains; scan_mode bypasses
# them in test.
set reset_nets {}
foreach bterm [$block getBTerms] {
  if {[string match rst_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend reset_nets [[$bterm getNet] getName]
  }
}
set excluded_patterns {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded_patterns $::env(SCAN_EXCLUDE)
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set reset_net [[$inst findITerm RESET_B] getNet]
  set excluded [expr {$reset_net ne "NULL" && [$reset_net getName] in $reset_nets}]
  foreach pattern $excluded_patterns {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept [$inst getName]
    continue
  }
  # The scan twin has two pins more, so odb cannot swap the master in place
  set twin [$db findMaster [dict get $twins $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$scan_flop eq "NULL"} {
    utl::error FLW 922 "Cannot create the scan flip-flop $name."
  }
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr swapped
}

if {!$swapped} {
  utl::error FLW 923 "No flip-flop was swapped to a scan flip-flop."
}
puts "Scan: $swapped flip-flops swapped, [llength $kept] kept out of the chains: [lsort $kept]"
