source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage power
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_port [$block findBTerm $scan(enable_port)]
if {$enable_port eq "NULL"} {
  error "no port $scan(enable_port)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan(enable_port)]
  $enable_port connect $enable_net
}

# SWAP
# Each flop becomes its scan twin from the technology set-up (DFFHQNxN to
# SDFHxN of the same Vt). The scan flop has two more pins, so it replaces the
# flop as a new instance of the same name, place, nets and region.
proc replace_flop {inst master} {
  global block enable_net
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
}

# Synchronizer stages stay as they are.
set keep [non_scan_flops]
set swapped 0
set kept 0
set faults {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF} $name]} {
    continue
  }
  if {[dict exists $keep [$inst getName]]} {
    incr kept
    continue
  }
  if {![dict exists $tech::scan_twins $name]} {
    lappend faults "[$inst getName] ($name) has no scan equivalent"
    continue
  }
  set scan_master [$db findMaster [dict get $tech::scan_twins $name]]
  if {$scan_master eq "NULL"} {
    lappend faults "no [dict get $tech::scan_twins $name] for [$inst getName]"
    continue
  }
  replace_flop $inst $scan_master
  incr swapped
}
foreach fault $faults {
  puts "PNR: scan: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] flops cannot be scanned"
}
puts "PNR: scan: $swapped flops swapped, $kept synchronizer flops kept"

global_connect
check_supplies
report_design_area
save_stage scan_swap
