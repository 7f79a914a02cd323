source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

# Both levels come from a copy of their final layouts and slice views, taken
# when the views were started.
set views [file normalize $::env(PNR_SLICE_VIEWS)]

# One corner and one SDC a session, as sign-off times them, since an SDC with
# reference pins cannot be read twice in one.
set corner $::env(PNR_CORNER)
set mode $::env(PNR_MODE)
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
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    puts "PNR: [get_name $clock] counts from [get_full_name [lindex $words end]]"
  }
}

# WORST SLACK
# Over every path, and over the paths from the inputs and to the outputs,
# where the port budgets and their reference count. Each is read with the
# reconvergence credit, as sign-off reads it, and without, where only the
# reference register's own arrival counts.
set channel [open $report w]
set groups [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
foreach {credit enabled} {credit 1 plain 0} {
  set ::sta_crpr_enabled $enabled
  foreach {check delay} {setup max hold min} {
    foreach {group options} $groups {
      set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1 -slack_max 1e30]
      if {[llength $ends] == 0} {
        error "no $check paths in group $group"
      }
      set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      puts $channel [format "%s %s %s %s %s %.3f" $mode $corner $check $group $credit $worst]
    }
  }
}
close $channel
