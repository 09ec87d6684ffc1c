source [file join [file dirname [info script]] settings.tcl]
set reports [report_dir 4_cts]
load_stage 3_place
run_hook 4_cts

set block [ord::get_db_block]

# MEMORY CLOCK BRANCHES
# Each gated memory's clock gate is moved beside the memory's clock pin, and an ungated memory
# keeps its pin. Both leave the clock nets here, so that the tree builder sees only registers
# and register gates. Once the tree is built, each is joined to a tree net above the nearest
# register leaf: the map two buffer levels up and the route table one, since their read paths
# into S3 and S2 are the longest, and the hold queue at the leaf's input, since its read
# address comes late. A gate and its 30 fF pin take about as long as two tree levels.
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A memory clock pin loads its gate with about 30 fF, on which the smallest gate gave a slew
# of 416 ps and 169 ps of delay at SS, so the memory gates are sized up here.
set memory_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set memory_levels_ahead [dict create $hold_ram_master 0 $route_ram_master 1 $map_ram_master 2]
set memory_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set levels_ahead [dict get $memory_levels_ahead $master]
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set gate_output [driver_of [$iterm getNet]]
    if {$gate_output ne "" && [[$gate_output getMTerm] getName] eq "GCLK"} {
      set gate [$gate_output getInst]
      $gate swapMaster $memory_gate_master
      set sink [clock_pin_of $gate]
      $gate setLocation [expr {round($x)}] [expr {round($y)}]
      $gate setPlacementStatus PLACED
    } else {
      set sink $iterm
    }
    lappend memory_sinks [list $sink [$sink getNet] $levels_ahead $x $y]
    $sink disconnect
  }
}
puts "memory clock sinks taken off the clock nets: [llength $memory_sinks]"
detailed_placement

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# Leaf buffers of ungated registers, by the root net that they hang from
proc root_of {net roots} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $roots [$net getName]]} {
      return [$net getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set roots {}
foreach sink $memory_sinks {
  dict set roots [[lindex $sink 1] getName] 1
}
set leaves {}
set leaf_seen {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
      || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set clock_pin [clock_pin_of $inst]
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set leaf_net [$clock_pin getNet]
  if {[dict exists $leaf_seen [$leaf_net getName]]} {
    continue
  }
  dict set leaf_seen [$leaf_net getName] 1
  set root [root_of $leaf_net $roots]
  set driver [driver_of $leaf_net]
  if {$root ne "" && $driver ne ""} {
    lassign [$driver getAvgXY] - x y
    dict lappend leaves $root [list $x $y [$driver getInst]]
  }
}

# The tree net a given number of buffer levels above a leaf buffer's input
proc net_above {buffer levels} {
  set net ""
  for {set level 0} {$level <= $levels} {incr level} {
    set net ""
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
    set driver [driver_of $net]
    if {$level < $levels && $driver ne ""} {
      set buffer [$driver getInst]
    }
  }
  return $net
}

set index 0
foreach sink $memory_sinks {
  lassign $sink iterm net levels_ahead x y
  set root [$net getName]
  if {![dict exists $leaves $root]} {
    error "no register leaf on $root for [[$iterm getInst] getName]"
  }
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_x leaf_y leaf_buffer
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set tap [net_above $best $levels_ahead]
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    # The memory's own clock gate joins the tap and is the branch's last cell
    $iterm connect $tap
  } else {
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$index"]
    set macro_net [odb::dbNet_create $block "clknet_macro_$index"]
    $macro_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect $tap
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $macro_net
      }
    }
    $iterm connect $macro_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Evening out of the tree, where the router has a step for it
run_hook 4_cts_tree
estimate_parasitics -placement
report_clock_skew > [file join $reports clock_skew.rpt]
report_clock_skew -hold -corner fast >> [file join $reports clock_skew.rpt]
report_clock_latency > [file join $reports clock_latency.rpt]
set latency [open [file join $reports clock_latency.rpt] a]
foreach corner {slow fast} {
  puts $latency [format "mean register latency clk %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $latency

# TIMING REPAIR
set slvt_barred [limit_slvt]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
release_slvt $slvt_barred
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# REPORTS
estimate_parasitics -placement
set slvt_pct [check_slvt 4_cts]
report_design_area > [file join $reports area.rpt]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 \
    > [file join $reports setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 5 \
    > [file join $reports hold_$corner.rpt]
}
set summary [open [file join $reports summary.rpt] w]
foreach {key value} [slack_values] {
  puts $summary "$key $value"
}
puts $summary [format "slvt_pct %.1f" $slvt_pct]
close $summary
puts [exec cat [file join $reports summary.rpt]]

gate_report 4_cts [list \
  placement_violations [placement_violations 4_cts] \
  unplaced_instances [unplaced_instances] \
  slvt_pct [format %.1f $slvt_pct]]

write_db [file join $build_dir 4_cts.odb]
