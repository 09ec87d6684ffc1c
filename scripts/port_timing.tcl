source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(VIEW_CORNER)

# The same corner, database, SDC and SPEF as the timing model of this corner
load_libraries $corner
read_db [file join $build_dir 7_eco.odb]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner [file join $build_dir final.spef]

# The model leaves the clock uncertainty to the top, and it is made with no port delays, so that
# only the checks of registers and macros bound an input
set_clock_uncertainty 0 [all_clocks]
foreach clock [all_clocks] {
  unset_output_delay -clock $clock [all_outputs]
}
set report [open $::env(VIEW_TIMING) w]
puts $report "corner $corner"

proc clock_name {clock} {
  if {[catch {get_name $clock} name]} {
    return ""
  }
  return $name
}

# INPUTS
# Every input starts at the clock edge with no latency and no slew, as at the first point of the
# model's tables, so the setup constraint is the period less the slack and the hold constraint
# is the negative slack. Only paths that the same clock launches and captures count. A port
# whose paths all end under a path delay exception is written as such, with the latest arrival
# that the exception allows and the period. Each group gives several paths, since its worst one
# can end at a pin under a max delay with no capturing clock, as the reset bypass does.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {check delay_type} {setup max hold min} {
        set value ""
        set excepted ""
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay_type \
                            -group_path_count 8 -endpoint_path_count 1] {
          if {[clock_name [$path_end source_clk]] ne $name || [clock_name [$path_end target_clk]] ne $name} {
            continue
          }
          set slack [sta::time_sta_ui [$path_end slack]]
          set constraint [expr {$check eq "setup" ? $period - $slack : -$slack}]
          if {[$path_end is_path_delay]} {
            if {$excepted eq "" || $slack < $excepted} {
              set excepted $slack
            }
          } elseif {$value eq "" || $constraint > $value} {
            set value $constraint
          }
        }
        if {$value ne ""} {
          puts $report [format "%s %s %s %s %.3f" $check $port_name $name $transition $value]
        } elseif {$excepted ne ""} {
          puts $report [format "%s %s %s %s exception %.3f %.3f" $check $port_name $name $transition \
                          $excepted $period]
        }
      }
    }
  }
  unset_input_delay -clock $clock [all_inputs -no_clocks]
}

# OUTPUTS
# The model's clock-to-output and through arcs carry no derates, since the top derates them as its
# own cell arcs, so they are timed here without them, at no external load. The inputs lost their
# delays above, so that only registers launch here, and each clock in turn bounds the outputs,
# since an unconstrained search from a clock takes minutes a corner.
unset_timing_derate
set outputs [all_outputs]
set_load 0 $outputs

proc arrival {edge value path_ends} {
  foreach path_end $path_ends {
    set time [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$value eq "" || ($edge eq "late" ? $time > $value : $time < $value)} {
      set value $time
    }
  }
  return $value
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    foreach transition {rise fall} {
      foreach {edge delay_type} {late max early min} {
        set path_ends {}
        foreach path_end [find_timing_paths -from $clock -${transition}_to $port -path_delay $delay_type \
                            -group_path_count 1 -endpoint_path_count 1] {
          if {[clock_name [$path_end source_clk]] eq $name} {
            lappend path_ends $path_end
          }
        }
        set value [arrival $edge "" $path_ends]
        if {$value ne ""} {
          puts $report [format "%s %s %s %s %.3f" $edge [get_full_name $port] $name $transition $value]
        }
      }
    }
  }
  unset_output_delay -clock $clock $outputs
}

# THROUGH PATHS
# From each input at time 0 to each output it reaches. Both clocks launch in turn, because an
# exception between them can hide a path from one of them, and the earliest and latest count.
set through {}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    set reached {}
    foreach path_end [find_timing_paths -from $port -to $outputs -path_delay min_max -unconstrained \
                        -group_path_count 100000 -endpoint_path_count 1] {
      lappend reached [get_full_name [$path_end pin]]
    }
    foreach output [lsort -unique $reached] {
      foreach transition {rise fall} {
        foreach {edge delay_type} {late max early min} {
          set key [list $edge [get_full_name $port] $output $transition]
          set before [expr {[dict exists $through $key] ? [dict get $through $key] : ""}]
          dict set through $key [arrival $edge $before [find_timing_paths -from $port \
            -${transition}_to [get_ports $output] -path_delay $delay_type -unconstrained]]
        }
      }
    }
  }
  unset_input_delay -clock $clock [all_inputs -no_clocks]
}
dict for {key value} $through {
  lassign $key edge input output transition
  if {$value ne ""} {
    puts $report [format "through_%s %s %s %s %.3f" $edge $input $output $transition $value]
  }
}

puts $report "end"
close $report
