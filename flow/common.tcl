set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/common.tcl
set design $::env(DESIGN)
source $root/flow/settings/$design.tcl

# SPEED GRADE
# A grade other than 800 MHz sets what differs on top of the level's settings,
# and builds under a root of its own.
if {[info exists ::env(PNR_GRADE)] && $::env(PNR_GRADE) ne ""} {
  source $root/flow/settings/${design}_$::env(PNR_GRADE).tcl
}
set build_root [file join $root build]
if {[info exists ::env(PNR_BUILD_ROOT)]} {
  set build_root [file join $root $::env(PNR_BUILD_ROOT)]
}

# A trial run can keep its stages apart and change settings on top.
set build [file join $build_root $design]
if {[info exists ::env(PNR_BUILD)]} {
  set build [file normalize $::env(PNR_BUILD)]
}
if {[info exists ::env(PNR_TRIAL)]} {
  source $::env(PNR_TRIAL)
}
set views [file join $build_root mrc_slice views]

# INPUTS
# The make include names the netlist, the constraints and the technology
# set-up's folder.
set netlist $::env(PNR_NETLIST)
set sdc_file $::env(PNR_SDC)

# TECHNOLOGY SET-UP
# The technology set-up lists the LEF and Liberty files, the cell lists, the
# layer limits and the per-layer RC of each level.
set tech_dir [file normalize $::env(PNR_TECH)]

proc tech_file {name} {
  global tech_dir
  set path [file join $tech_dir $name]
  if {![file exists $path]} {
    error "technology set-up file missing: $path"
  }
  return $path
}

proc tech_list {name} {
  set channel [open [tech_file $name]]
  set items [split [string trim [read $channel]] \n]
  close $channel
  return $items
}

proc read_lefs {} {
  global kit design views
  foreach lef [tech_list lef.txt] {
    read_lef $lef
  }
  read_lef $kit(sram_lef)
  if {$design eq "petrel_mrc"} {
    read_lef $views/mrc_slice.lef
  }
}

proc read_libraries {corner} {
  global kit design views
  foreach lib [tech_list liberty_$corner.txt] {
    read_liberty $lib
  }
  read_liberty $kit(sram_lib)
  if {$design eq "petrel_mrc"} {
    read_liberty $views/mrc_slice_$corner.lib
  }
}

# ROUTER
# The few steps that OpenROAD's commands cannot express are procs of the file
# that the make include names.
source [file normalize $::env(PNR_ROUTER_PROCS)]

proc load_tech {} {
  global design
  source [tech_file cells.tcl]
  source [tech_file layers_$design.tcl]
  source [tech_file rc_$design.tcl]
  set_dont_use $tech::dont_use_layout
}

# CONSTRAINTS
# Every object query in the SDC must match something, so the queries are
# wrapped while it is read and each empty one is listed.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {file} {
  global sdc_queries
  set ::sdc_unmatched {}
  foreach query $sdc_queries {
    rename ::$query ::pnr_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [uplevel 1 [list ::pnr_QUERY {*}$args]]
      if {[llength $result] == 0} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $result
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $sdc_queries {
    rename ::$query {}
    rename ::pnr_$query ::$query
  }
  if {$failed} {
    error "read_sdc $file: $message"
  }
  foreach line $::sdc_unmatched {
    puts "PNR: constraint matches nothing: $line"
  }
  if {[llength $::sdc_unmatched] > 0} {
    error "[llength $::sdc_unmatched] constraint queries in $file match nothing"
  }
}

# TIMER OBJECTS
proc iterm_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Both modes hold the scan enable (and the top's test mode) constant, so a
# session with either SDC sees no edge on its nets, while sign-off holds every
# net to the slew and capacitance limits. The ECO's counts and repairs set the
# constant ports free for a while.
proc free_constants {} {
  global constant_ports
  foreach {port value} $constant_ports {
    unset_case_analysis [get_ports $port]
  }
}

proc hold_constants {} {
  global constant_ports
  foreach {port value} $constant_ports {
    set_case_analysis $value [get_ports $port]
  }
}

# Design repair in the placement stages frees the port nets alone: the
# constant moves to the pins that the port drives, so that the logic behind
# them stays constant while the port's own net is buffered.
proc repair_design_free {args} {
  global constant_ports
  set held {}
  foreach {port value} $constant_ports {
    set pins [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]]
    unset_case_analysis [get_ports $port]
    if {[llength $pins] > 0} {
      set_case_analysis $value $pins
      lappend held $value $pins
    }
  }
  repair_design {*}$args
  foreach {value pins} $held {
    unset_case_analysis $pins
  }
  hold_constants
}

# Routed wires for the timer
proc extract_routed {} {
  global kit build
  set spef [file join $build extracted_[pid].spef]
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# STAGES
proc stage_dir {stage} {
  global build
  set dir [file join $build $stage]
  file mkdir $dir
  return $dir
}

proc open_stage {stage} {
  global build design sdc_file
  read_libraries slow
  read_db [file join $build $stage $design.odb]
  read_constraints $sdc_file
  load_tech
}

# Slow and fast together, for repair around the clock tree. With the tree
# marked built, the SDC's port budgets count from the registers' mean arrival.
proc open_stage_corners {stage corners {tree_built 1}} {
  global build design sdc_file kit views
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [tech_list liberty_$corner.txt] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $kit(sram_lib)
    if {$design eq "petrel_mrc"} {
      read_liberty -corner $corner $views/mrc_slice_$corner.lib
    }
  }
  read_db [file join $build $stage $design.odb]
  load_tech
  set ::clock_tree_built $tree_built
  read_constraints $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# UPPER LAYERS
# A path that crosses the die under a tight bound gets M6 and M7 for every net
# on it, and the repairs keep that range on the buffers they add.
proc upper_layer_path_nets {} {
  global place
  set nets {}
  if {![info exists place(upper_layer_paths)]} {
    return $nets
  }
  foreach ends $place(upper_layer_paths) {
    lassign $ends from to
    set found [find_timing_paths -from [get_ports $from] -to [get_ports $to]]
    if {[llength $found] == 0} {
      error "no path from $from to $to"
    }
    foreach pin [[[lindex $found 0] path] pins] {
      foreach net [get_nets -quiet -of_objects $pin] {
        if {[lsearch -exact $nets [get_name $net]] < 0} {
          lappend nets [get_name $net]
        }
      }
    }
  }
  return $nets
}

proc route_upper_layer_paths {} {
  global place
  set nets [upper_layer_path_nets]
  if {[llength $nets] > 0} {
    route_nets_on_layers $place(upper_layers) [get_nets $nets]
    puts "PNR: [llength $nets] nets on $place(upper_layers) along $place(upper_layer_paths)"
  }
}

# The ideal clock before the tree. The slice's Liberty view puts the slice's
# own insertion into its arcs, and the tree will balance the top's registers
# to the slices' registers, so the slice clock pins arrive that much earlier
# than the top's registers.
proc model_tree_latency {} {
  global cts
  if {![info exists cts(slice_insertion)]} {
    return
  }
  set slice [dict get $cts(slice_insertion) slow]
  set_clock_latency [expr {-$slice}] [get_pins u_slice_*/clk]
  puts "PNR: ideal clk at the slice clock pins [format %.0f -$slice] ps"
}

proc save_stage {stage} {
  global design
  set dir [stage_dir $stage]
  write_db $dir/$design.odb
  write_def $dir/$design.def
}

# CHECKS
proc macros {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend result $inst
    }
  }
  return $result
}

# A bank's own clock gate: the one cell that drives the bank's clock pin, and
# drives nothing else
proc bank_gate {inst} {
  global cts
  set net [[$inst findITerm $cts(sram_clock_pin)] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [regexp $cts(bank_gate_pattern) [$master getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc check_bank_gates {} {
  set missing {}
  foreach inst [macros] {
    if {[bank_gate $inst] eq ""} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] bank clock pins not on a gate of their own: $missing"
  }
  puts "PNR: every one of [llength [macros]] bank clock pins is on its own gate"
}

# Legal macros: placed and fixed, inside the core, on the manufacturing grid,
# and clear of each other.
proc check_macros {} {
  global kit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round($kit(manufacturing_grid) * $dbu)}]
  set core [$block getCoreArea]
  set faults {}
  set placed [macros]
  foreach inst $placed {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $placed]} {incr i} {
    set a [[lindex $placed $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
      set b [[lindex $placed $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $placed $i] getName] overlaps [[lindex $placed $j] getName]"
      }
    }
  }
  foreach fault $faults {
    puts "PNR: illegal macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
  puts "PNR: [llength $placed] macros legal"
}

# Every supply pin of every instance on a supply net, and with the grid
# (legal cells only) every pin reached by metal
proc check_supplies {{grid 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          puts "PNR: unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open unconnected supply pins"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "PNR: every supply pin connected"
}

proc check_endpoints {file} {
  check_setup -verbose -unconstrained_endpoints > $file
  set text [read [set channel [open $file]]]
  close $channel
  if {[string trim $text] eq ""} {
    puts "PNR: every endpoint constrained"
    return
  }
  puts $text
  if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count]} {
    error "$count unconstrained endpoints"
  }
  error "check_setup reported what this flow cannot read, see $file"
}

# TIMING
proc report_timing_summary {file} {
  set channel [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay max -path_group $name \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    set wns 0.0
    set tns 0.0
    set count 0
    foreach path $ends {
      set slack [$path slack]
      if {$slack < $wns} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr count
      }
    }
    set line [format "clock %-8s wns %9.1f ps  tns %11.1f ps  failing %d of %d" \
      $name [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $count [llength $ends]]
    puts "PNR: $line"
    puts $channel $line
  }
  close $channel
}

# SCAN
# Flops inside the synchronizer wrappers stay out of the chains. Their
# instance paths come from the RTL, and the netlist keeps them as the prefix
# of each register's name.
proc wrapper_paths {files top modules} {
  set bodies {}
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\mendmodule\M} $text \x01 text
    foreach chunk [split $text \x01] {
      if {[regexp {\mmodule\s+(\w+)} $chunk -> name]} {
        dict set bodies $name $chunk
      }
    }
  }
  set parameters {(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?}
  set paths {}
  set stack [list [list $top ""]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] module prefix
    set stack [lrange $stack 0 end-1]
    if {![dict exists $bodies $module]} {
      continue
    }
    foreach {- type inst} [regexp -all -inline "\\m(\\w+)\\s*$parameters\\s*(\\w+)\\s*\\(" [dict get $bodies $module]] {
      if {$type in $modules} {
        lappend paths $prefix$inst
      } elseif {[dict exists $bodies $type]} {
        lappend stack [list $type $prefix$inst.]
      }
    }
  }
  return $paths
}

proc non_scan_flops {} {
  global scan root design
  set paths [wrapper_paths [glob $root/rtl/*.sv] $design $scan(non_scan_modules)]
  set keep {}
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^S?DFF?} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[info exists scan(non_scan_registers)] && [regexp $scan(non_scan_registers) $name]} {
      dict set keep $name register
      incr registers
      continue
    }
    foreach path $paths {
      if {[string first $path/ $name] == 0 || [string first $path. $name] == 0} {
        dict set keep $name $path
        break
      }
    }
  }
  puts "PNR: scan: [llength $paths] synchronizer instances, [expr {[dict size $keep] - $registers}] flops in them, $registers plain flops by name"
  return $keep
}

# Buffers between the scan enable port and the flops, by level
proc report_scan_enable {} {
  global scan
  set net [[[ord::get_db_block] findBTerm $scan(enable_port)] getNet]
  set level 0
  set nets [list $net]
  set widest 0
  set buffers 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr level
  }
  puts "PNR: scan enable tree: $buffers buffers in [expr {$level - 1}] levels, largest fanout $widest"
  return $widest
}

# Standard cells and taps over the core less the macros, and as sign-off
# counts it, with the macros. Spare cells and decap are counted apart, and
# fillers not at all.
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set area [dict create cells 0.0 macros 0.0 spares 0.0 decap 0.0]
  set count [dict create cells 0 spares 0 decap 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set area macros [expr {[dict get $area macros] + $size}]
      continue
    }
    if {![$master isCore] || [string match FILLER* [$master getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      set kind spares
    } elseif {[string match DECAP* [$master getName]]} {
      set kind decap
    } else {
      set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] + $size}]
    dict incr count $kind
  }
  set cells [dict get $area cells]
  set macros [dict get $area macros]
  set extra [expr {[dict get $area spares] + [dict get $area decap]}]
  set free [expr {$core_area - $macros}]
  set line [format "utilization %.1f %% (cells %.1f um2 over %.1f um2 free), with macros %.1f %%" \
    [expr {100 * $cells / $free}] $cells $free [expr {100 * ($cells + $macros) / $core_area}]]
  append line [format "; %d spare cells %.1f um2, %d decap %.1f um2, %.1f %% with both" \
    [dict get $count spares] [dict get $area spares] [dict get $count decap] [dict get $area decap] \
    [expr {100 * ($cells + $extra) / $free}]]
  puts "PNR: $line"
  return $line
}

# Slack per clock, the five worst paths of each and the failing registers
proc report_timing_files {dir} {
  report_timing_summary $dir/timing.rpt
  # Every path group, as sign-off times them: the bounded paths from the
  # reset ports form a group of their own.
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 1 > $dir/paths.rpt
  report_failing_endpoints $dir/failing.tsv 200
}

# The worst late path of each failing end, worst first, in ps
proc report_failing_endpoints {file count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set channel [open $file w]
  puts $channel [join {end start check launch_clock capture_clock slack arrival required pins} \t]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set row [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [$end check_role]]
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $end $property]
      lappend row [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    foreach time [list [$end slack] [$end data_arrival_time] [$end data_required_time]] {
      lappend row [format %.1f [sta::time_sta_ui $time]]
    }
    lappend row [llength [[$end path] pins]]
    puts $channel [join $row \t]
  }
  close $channel
}

# Setup slack per clock against the trial targets in the settings
proc check_targets {file} {
  global place
  set channel [open $file]
  set missed 0
  foreach line [split [read $channel] \n] {
    if {![regexp {^clock (\S+)\s+wns\s+(\S+) ps} $line -> clock wns]} {
      continue
    }
    if {![info exists place(wns_target,$clock)]} {
      continue
    }
    if {$wns < $place(wns_target,$clock)} {
      puts "PNR: $clock misses its trial target: wns $wns ps against $place(wns_target,$clock) ps"
      incr missed
    }
  }
  close $channel
  return $missed
}

# Share of each threshold voltage among the standard cells
proc report_vt {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      continue
    }
    dict incr counts $vt
    incr total
  }
  set parts {}
  foreach vt [lsort [dict keys $counts]] {
    lappend parts [format "%s %.1f %%" $vt [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  puts "PNR: threshold voltages of $total cells: [join $parts {, }]"
}

# Setup and hold per clock and corner, once the tree is built
proc report_corner_summary {file} {
  set channel [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -path_group $name -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
        set wns 1e30
        set tns 0.0
        set count 0
        foreach path $ends {
          set slack [sta::time_sta_ui [$path slack]]
          set wns [expr {min($wns, $slack)}]
          if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr count
          }
        }
        set line [format "%-5s %-7s %-5s worst %8.1f ps  tns %10.1f ps  failing %d of %d" \
          $corner $name $check $wns $tns $count [llength $ends]]
        puts "PNR: $line"
        puts $channel $line
      }
    }

    # The worst of every path group, the bounded reset paths included
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0]
      set line [format "%-5s %-7s %-5s worst %8.1f ps" $corner all $check [sta::time_sta_ui [$path slack]]]
      puts "PNR: $line"
      puts $channel $line
    }
  }
  close $channel
}

# Worst setup and hold of every path group at each corner, appended as one
# line per corner after a step of a stage, to find the step that moves them
proc report_step_slack {file step {changes ""}} {
  set channel [open $file a]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set figures {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0]
      lappend figures [format %.1f [sta::time_sta_ui [$path slack]]]
    }
    set line [format "%-24s %-5s setup %8s ps  hold %8s ps" $step $corner {*}$figures]
    if {$changes ne ""} {
      append line "  cells: $changes"
    }
    puts "PNR: step: $line"
    puts $channel $line
  }
  close $channel
}

# Cell masters by instance name, to count what a step changed
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc cell_changes {before after} {
  set counts [dict create resized 0 added 0 removed 0]
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
    } elseif {[dict get $before $name] ne $master} {
      dict incr counts resized
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
    }
  }
  return [format "%d resized, %d added, %d removed" \
    [dict get $counts resized] [dict get $counts added] [dict get $counts removed]]
}

# Total power at SS with the timer's default activity, in mW: a figure to
# compare steps by, not the workload's
proc stage_power {} {
  with_output_to_variable text {report_power -scene slow -digits 5}
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "no total in the power report: $text"
  }
  return [format %.3f [expr {$total * 1e3}]]
}

# The global-route stage's electrical repair, with the same limits and slew
# margin, for the stages that run it ahead of global routing
proc repair_electrical {} {
  global route
  set_dont_use $tech::hold_cells
  repair_design
  if {[info exists route(slew_margin)]} {
    repair_design_free -slew_margin $route(slew_margin)
  }
  unset_dont_use $tech::hold_cells
}

# Clock arrival at register and bank clock pins, per corner
proc report_clock_arrivals {file {macro_clock clk}} {
  set channel [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable text {report_clock_latency -scenes $corner -digits 1}
    puts $channel "corner $corner\n$text"
    foreach inst [macros] {
      set iterm [$inst findITerm $macro_clock]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        with_output_to_variable text {report_arrival -scene $corner -digits 1 [iterm_pin $iterm]}
        puts $channel "[$inst getName]/$macro_clock $corner: [string trim $text]"
      }
    }
  }
  close $channel
}
