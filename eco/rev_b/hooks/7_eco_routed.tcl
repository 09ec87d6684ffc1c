# CLOCK PINS OF THE ROUTED TREE
# Sign-off holds each port register's clock within 5% of the period (35.7 ps) of the port
# registers' mean, and each clock pin to 60 ps of slew at TT. On rb4 the ingress valid and ready
# registers of pipes 6 and 7 came 40 ps late at SS (46 ps in the flow's timer, whose arrivals
# carry the 5% derate), and one generation register of pipe 7, placed 32 um from its clock gate
# across a route table's corner, got a 150 um clock route and 119 ps of slew at TT.
# A port register more than 39 ps late in the flow's timer moves to the nearest leaf net within
# 35 um whose registers are at most 20 ps late, or else to the net ahead of its own leaf buffer.
# A register whose clock slew at SS is over 100 ps moves beside its clock driver. The nets of the
# changed cells are then routed again, ahead of the routed timing repair. The times come from the
# final stage's parasitics, which this stage's hook read.
set block [ord::get_db_block]
set port_late_limit 39
set port_on_time 20
set leaf_reach 35000
set clock_slew_limit 100
foreach inst [$block getInsts] {
  set clock_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

proc clock_pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Port registers: the first registers after the data inputs and the last ahead of the outputs
set port_pins [dict create]
foreach pin [get_fanout -from [get_ports {ingress* egress*_ready token_ret*}] -endpoints_only] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
  if {$clock_pin ne ""} {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [get_ports {egress*_valid egress*_desc ingress*_ready}] -startpoints_only] {
  if {[get_property $pin direction] eq "input" && [string match */CLK [get_full_name $pin]]} {
    dict set port_pins [get_full_name $pin] 1
  }
}
set total 0.0
foreach name [dict keys $port_pins] {
  set total [expr {$total + [clock_pin_arrival [get_pins $name]]}]
}
set port_mean [expr {$total / [dict size $port_pins]}]

# Late port registers move to a nearby leaf of the tree that is on time. Only leaves of the
# ungated core clock count, and only registers on such leaves move, so that no register changes
# its clock gate.
set free_leaf {^clknet_leaf_[0-9]+_clk$}
set latest_on [dict create]
foreach pin [all_registers -clock_pins] {
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {![regexp $free_leaf $net_name]} {
    continue
  }
  set arrival [clock_pin_arrival $pin]
  if {![dict exists $latest_on $net_name] || $arrival > [dict get $latest_on $net_name]} {
    dict set latest_on $net_name $arrival
  }
}
set leaf_nets {}
dict for {net_name latest} $latest_on {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in the database"
  }
  foreach net_pin [$net getITerms] {
    if {[$net_pin isOutputSignal]} {
      lassign [$net_pin getAvgXY] - x y
      lappend leaf_nets [list $net $x $y $latest]
    }
  }
}
set moved_over 0
foreach name [dict keys $port_pins] {
  if {[clock_pin_arrival [get_pins $name]] - $port_mean <= $port_late_limit} {
    continue
  }
  set iterm [$block findITerm $name]
  if {![regexp $free_leaf [[$iterm getNet] getName]]} {
    puts "port register [[$iterm getInst] getName] left on [[$iterm getNet] getName], a gated branch"
    continue
  }
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_distance 0
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_x leaf_y latest
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$latest - $port_mean <= $port_on_time && $distance <= $leaf_reach
        && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # The net ahead of the register's own leaf buffer
    foreach net_pin [[$iterm getNet] getITerms] {
      if {[$net_pin isOutputSignal]} {
        foreach buffer_pin [[$net_pin getInst] getITerms] {
          if {[$buffer_pin isInputSignal] && [$buffer_pin getNet] ne "NULL"} {
            set best [$buffer_pin getNet]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    puts "port register [[$iterm getInst] getName] left on [[$iterm getNet] getName]"
    continue
  }
  set clock_nets([[$iterm getNet] getName]) [$iterm getNet]
  set clock_nets([$best getName]) $best
  $iterm disconnect
  $iterm connect $best
  incr moved_over
}
puts [format "port registers moved to another leaf: %d (mean arrival %.1f ps at SS)" $moved_over $port_mean]

# Registers far from their clock driver move beside it
set moved_near 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= $clock_slew_limit} {
    continue
  }
  set iterm [$block findITerm [get_full_name $pin]]
  set driver ""
  foreach net_pin [[$iterm getNet] getITerms] {
    if {[$net_pin isOutputSignal]} {
      set driver $net_pin
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst [$iterm getInst]
  # Macros and fixed cells stay where the floorplan put them
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$driver getAvgXY] - x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set moved_cells([$inst getName]) $inst
  incr moved_near
}
puts "registers moved beside their clock driver: $moved_near"

# Only the moved cells move again in legalization
set clock_locked {}
foreach inst [$block getInsts] {
  if {![info exists moved_cells([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend clock_locked $inst
  }
}
detailed_placement
foreach inst $clock_locked {
  $inst setPlacementStatus PLACED
}

# Nets of moved cells and of the clock nets that changed are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists clock_before($name)] && $clock_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set clock_nets([$net getName]) $net
    }
  }
}
foreach {name net} [array get clock_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock pin repair: [array size clock_nets] nets to route again"
global_route -end_incremental
if {[array size clock_nets] > 0} {
  set clock_drc [file join $reports drc_clock_pins.rpt]
  detailed_route -output_drc $clock_drc -verbose 1
  set clock_violations [router_violations $clock_drc]
  if {$clock_violations > 0} {
    error "routing after the clock pin repair left $clock_violations violations"
  }
}

source [file join tools hooks [file tail [info script]]]
