source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

# Both levels come from a copy of their final layouts and slice views, taken
# when the views were started.
set views [file normalize $::env(PNR_SLICE_VIEWS)]

# The routed block as its timing view sees it: one corner, the handed-over
# parasitics, the functional SDC without driving cells and no output load.
set corner $::env(PNR_CORNER)
set out [file normalize $::env(PNR_OUT)]
set report [file normalize $::env(PNR_REPORT)]
read_libraries $corner
# The top's last stage is the ECO's once it is built.
set stage final
if {[info exists ::env(PNR_STAGE)]} {
  set stage $::env(PNR_STAGE)
}
read_db [file join $build $stage $design.odb]
load_tech
read_spef $out/${design}_$corner.spef
rename set_driving_cell pnr_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_load 0 [all_outputs]
set channel [open $report w]

# INPUT CHECKS
# Setup is the data delay from the port less the capture clock's insertion,
# plus the register's setup time; hold is the insertion plus the hold time,
# less the data delay. The worst register of each port and edge counts, with
# the SDC's derates, as in the view's check arcs.
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
      set worst {}
      set exceptions 0
      foreach end $ends {
        if {![$end is_check]} {
          incr exceptions
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[get_property $end arrival] - $start}]
        set insertion [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$check eq "setup" ? $data - $insertion + $margin : $insertion + $margin - $data}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set clock [get_name [get_property $end endpoint_clock]]
        }
      }
      if {$worst ne ""} {
        puts $channel [format "input %s %s %s %.3f %s" $name $edge $check $worst $clock]
      } elseif {$exceptions > 0} {
        puts $channel "input $name $edge $check exception"
      }
    }
  }
}

# OUTPUT DELAYS
# The view states its delay arcs before derating, so that the SoC's own
# derates apply to them once. The reset's early paths to the outputs carry no
# check, so unconstrained paths count too.
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
}
set inputs [lmap port [all_inputs] {get_full_name $port}]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {side delay} {late max early min} {
      foreach {kind from} [list clock [all_clocks] input [all_inputs -no_clocks]] {
        set ends [find_timing_paths -from $from -${edge}_to $port -path_delay $delay -unconstrained \
          -group_path_count 100 -endpoint_path_count 100]
        set end ""
        foreach candidate $ends {
          set source [get_full_name [get_property $candidate startpoint]]
          if {($source in $inputs) == ($kind eq "input")} {
            set end $candidate
            break
          }
        }
        if {$end eq ""} {
          continue
        }
        # Clock-to-output counts from the clock edge at time 0, a port's arc
        # from the port.
        if {$kind eq "clock"} {
          set value [get_property $end arrival]
          set source [get_name [get_property $end startpoint_clock]]
        } else {
          set start [lindex [get_property $end points] 0]
          set value [expr {[get_property $end arrival] - [get_property $start arrival]}]
        }
        puts $channel [format "output %s %s %s %.3f %s %s" $name $edge $side $value $kind $source]
      }
    }
  }
}
close $channel
