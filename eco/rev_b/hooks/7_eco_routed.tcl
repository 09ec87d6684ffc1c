# CLOCK PINS OF THE ROUTED TREE
# Sign-off holds each port register's clock within 5% of the period (35.7 ps) of the port
# registers' mean, and each clock pin to 60 ps of slew at TT. On rb4 the ingress valid and ready
# registers of pipes 6 and 7 came 40 ps late at SS (46 ps in the flow's timer, whose arrivals
# carry the 5% derate), and one generation register of pipe 7, placed 32 um from its clock gate
# across a route table's corner, got a 150 um clock route and 119 ps of slew at TT.
# A port register more than 39 ps late in the flow's timer moves to the nearest leaf net within
# 35 um whose registers are at most 20 ps late, if with the register on it no register clock pin
# of that net has more than 56 ps of slew at SS. The bound leaves room for the timer's estimate
# of the changed net, which in a trial of this step read 4 ps below the routed parasitics; on
# rb5, with no bound, the nearest on-time leaf, 31 um from its driver, gave the moved register
# 70.5 ps at SS and 60.2 ps at TT. A late port register that no leaf takes gets a clock buffer
# of its own.
# A register whose clock slew at SS is over 100 ps moves beside its clock driver. The nets of the
# changed cells are then routed again, ahead of the routed timing repair. The times come from the
# final stage's parasitics, which this stage's hook read.
set block [ord::get_db_block]
set port_late_limit 39
set port_on_time 20
set leaf_reach 35000
set clock_slew_limit 100
set moved_slew_limit 56
foreach inst [$block getInsts] {
  set clock_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

proc clock_pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The worst clock slew at SS over the register clock pins of a net
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc worst_register_slew {net register_clock_pins} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[dict exists $register_clock_pins [get_full_name $pin]]} {
      set slew [get_property $pin slew_max_rise]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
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
# Moves the late port registers to leaves, and returns those that no leaf takes. It runs
# again after the clock buffers below, whose pins make the nets above them slower.
proc move_late_port_registers {} {
  foreach name {block port_pins port_mean port_late_limit port_on_time leaf_reach free_leaf
                moved_slew_limit register_clock_pins} {
    upvar 1 $name $name
  }
  upvar 1 clock_nets clock_nets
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
  set unplaced {}
  foreach name [dict keys $port_pins] {
    if {[clock_pin_arrival [get_pins $name]] - $port_mean <= $port_late_limit} {
      continue
    }
    set iterm [$block findITerm $name]
    set own_net [$iterm getNet]
    if {![regexp $free_leaf [$own_net getName]]} {
      puts "port register [[$iterm getInst] getName] left on [$own_net getName], a gated branch"
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set candidates {}
    foreach leaf $leaf_nets {
      lassign $leaf net leaf_x leaf_y latest
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$latest - $port_mean <= $port_on_time && $distance <= $leaf_reach} {
        lappend candidates [list $net $distance]
      }
    }
    set best ""
    foreach candidate [lsort -real -index 1 $candidates] {
      lassign $candidate net distance
      $iterm disconnect
      $iterm connect $net
      set slew [worst_register_slew $net $register_clock_pins]
      if {$slew <= $moved_slew_limit} {
        set best $net
        puts [format "port register %s moved from %s to %s, %.1f um from its driver, %.1f ps at SS" \
                [[$iterm getInst] getName] [$own_net getName] [$net getName] \
                [expr {$distance / 1000.0}] $slew]
        break
      }
      $iterm disconnect
      $iterm connect $own_net
    }
    if {$best eq ""} {
      lappend unplaced [list $iterm $name]
      continue
    }
    set clock_nets([$own_net getName]) $own_net
    set clock_nets([$best getName]) $best
    incr moved_over
  }
  puts [format "port registers moved to another leaf: %d (mean arrival %.1f ps at SS)" \
          $moved_over $port_mean]
  return $unplaced
}
set unplaced [move_late_port_registers]

# The driver of a net and the net ahead of it
proc net_driver {net} {
  foreach net_pin [$net getITerms] {
    if {[$net_pin isOutputSignal]} {
      return [$net_pin getInst]
    }
  }
  return ""
}
proc net_ahead {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  foreach driver_pin [$driver getITerms] {
    if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"} {
      return [$driver_pin getNet]
    }
  }
  return ""
}

# A late port register that no leaf can take gets a clock buffer of its own, of the master of its
# leaf buffer or else a BUFx12f, shared with the late port registers of that leaf within 10 um. The
# buffer is driven from the net ahead of the leaf buffer, or else from the net ahead of that one,
# whichever first brings every register of the group to at most 30 ps after the port mean and no
# earlier than 39 ps before it, within the slew bound. It stands beside the driver of the net that
# drives it: in a trial with the buffers beside their registers, their input wires of 60 and 80 um
# on the tree net above made that net's other port registers 47 ps late.
set group_reach 10000
set group_late 30
set strong_clock_buffer BUFx12f_ASAP7_75t_SL
set db [ord::get_db]
set groups {}
foreach register $unplaced {
  set iterm [lindex $register 0]
  lassign [$iterm getAvgXY] - x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] first members
    lassign [$first getAvgXY] - first_x first_y
    if {[$first getNet] eq [$iterm getNet]
        && abs($first_x - $x) + abs($first_y - $y) <= $group_reach} {
      lset groups $index [list $first [concat $members [list $register]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $iterm [list $register]]
  }
}
set port_buffers 0
foreach group $groups {
  lassign $group first members
  set own_net [$first getNet]
  set leaf_buffer [net_driver $own_net]
  set count [llength $members]
  set buffer_name "clkbuf_port_$port_buffers"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  set buffer_masters [list [$leaf_buffer getMaster]]
  if {[[$leaf_buffer getMaster] getName] ne $strong_clock_buffer} {
    lappend buffer_masters [$db findMaster $strong_clock_buffer]
  }
  set buffer_net [odb::dbNet_create $block "clknet_port_$port_buffers"]
  $buffer_net setSigType CLOCK
  $buffer setPlacementStatus PLACED
  set buffer_in ""
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      set buffer_in $buffer_pin
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $buffer_net
    }
  }
  foreach register $members {
    [lindex $register 0] disconnect
    [lindex $register 0] connect $buffer_net
  }
  set source_net ""
  set source [net_ahead $own_net]
  foreach level {1 2} {
    if {$source eq ""} {
      break
    }
    # Beside the source net's driver, so that the source net gains one pin and little wire
    set source_driver [net_driver $source]
    foreach driver_pin [$source_driver getITerms] {
      if {[$driver_pin isOutputSignal]} {
        lassign [$driver_pin getAvgXY] - x y
      }
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer_in connect $source
    foreach master $buffer_masters {
      $buffer swapMaster $master
      set latest ""
      set earliest ""
      foreach register $members {
        set arrival [clock_pin_arrival [get_pins [lindex $register 1]]]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      set slew [worst_register_slew $buffer_net $register_clock_pins]
      puts [format "port clock buffer %s, %s from %s: %d registers %.1f to %.1f ps late, %.1f ps slew" \
              $buffer_name [$master getName] [$source getName] $count \
              [expr {$earliest - $port_mean}] [expr {$latest - $port_mean}] $slew]
      if {$latest - $port_mean <= $group_late && $port_mean - $earliest <= $port_late_limit
          && $slew <= $moved_slew_limit} {
        set source_net $source
        break
      }
    }
    if {$source_net ne ""} {
      break
    }
    $buffer_in disconnect
    set source [net_ahead $source]
  }
  if {$source_net eq ""} {
    foreach register $members {
      set iterm [lindex $register 0]
      $iterm disconnect
      $iterm connect $own_net
      puts "port register [[$iterm getInst] getName] left on [$own_net getName]: no net within the bounds"
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    continue
  }
  set clock_nets([$own_net getName]) $own_net
  set clock_nets([$source_net getName]) $source_net
  set clock_nets([$buffer_net getName]) $buffer_net
  set moved_cells($buffer_name) $buffer
  incr port_buffers
}
puts "clock buffers added for late port registers: $port_buffers"
foreach register [move_late_port_registers] {
  puts "port register [[[lindex $register 0] getInst] getName] is still late"
}
set latest ""
foreach name [dict keys $port_pins] {
  set arrival [clock_pin_arrival [get_pins $name]]
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $name $arrival]
  }
}
puts [format "latest port register after the step: %s, %.1f ps after the mean" \
        [lindex $latest 0] [expr {[lindex $latest 1] - $port_mean}]]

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
