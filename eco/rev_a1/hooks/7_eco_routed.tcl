# NETS HELD BY CASE ANALYSIS
# The flow's SDC holds test_mode at 0, so the timer gives that pin's buffer tree no slew and no
# repair of slew or load sees it. The sign-off checks the slew of every pin all the same. On the
# routed layout ra2 one buffer of the tree drove about 56 fF at 0.37 ns, over the 0.32 ns limit.
# Slew and load are repaired here on the extracted routes with the case lifted; the case is then
# set again as the flow's SDC sets it, and the cells that changed are legalized and their nets
# routed again before the routed timing repair.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set case_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
extract_parasitics -ext_model_file $::rcx_rules
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

set case_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists case_before($name)] || [lindex $case_before($name) 0] ne [[$inst getMaster] getName]} {
    lappend case_changed $inst
  }
}
puts "slew repair with test_mode free: [llength $case_changed] cells new or resized"
if {[llength $case_changed] > 0} {
  # Only new and resized cells move
  set case_locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $case_changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend case_locked $inst
    }
  }
  detailed_placement
  foreach inst $case_locked {
    $inst setPlacementStatus PLACED
  }
  # Every net on a new, resized or moved cell is routed again
  array set case_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists case_before($name)] && $case_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set case_nets([$net getName]) $net
      }
    }
  }
  foreach {name net} [array get case_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "slew repair with test_mode free: [array size case_nets] nets to route again"
  global_route -end_incremental
  set case_drc [file join $reports drc_case_lifted.rpt]
  detailed_route -output_drc $case_drc -verbose 1
  set case_violations [router_violations $case_drc]
  if {$case_violations > 0} {
    error "routing after the slew repair with test_mode free left $case_violations violations"
  }
} else {
  global_route -end_incremental
}

source [file join tools hooks [file tail [info script]]]
