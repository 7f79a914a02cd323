source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

# Both levels come from a copy of their final layouts and slice views, taken
# when the views were started.
set views [file normalize $::env(PNR_SLICE_VIEWS)]

# EVERY CORNER
# The register nearest the mean clock arrival is picked over all three corners
# at once, so that one file serves each of them.
set mode $::env(PNR_MODE)
set out [file normalize $::env(PNR_OUT)]
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [tech_list liberty_$corner.txt] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $kit(sram_lib)
  read_liberty -corner $corner $views/mrc_slice_$corner.lib
}
# The top's last stage is the ECO's once it is built.
set stage final
if {[info exists ::env(PNR_STAGE)]} {
  set stage $::env(PNR_STAGE)
}
read_db [file join $build $stage $design.odb]
load_tech
foreach corner $corners {
  read_spef -corner $corner $out/${design}_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] end]
  set offsets {}
  foreach corner $corners {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no rising $name arrival at [get_full_name $pin]"
    }
    set offset [expr {($early + $late) / 2 - [mean_clock_arrival $name $corner]}]
    lappend offsets [format "%+.1f ps at %s" $offset $corner]
  }
  puts "PNR: $name counts from [get_full_name $pin], [join $offsets {, }] off the mean arrival"
}

set written $out/work/${design}_$mode.sdc
write_sdc -no_timestamp $written

# HAND-OFF COPY
# The writer names the slow library in every set_driving_cell. Without the
# name, each corner takes the cell from its own library, as the committed
# constraints do.
set channel [open $written]
set text [read $channel]
close $channel
set dropped [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
puts "PNR: set_driving_cell without a library name on $dropped lines"
set channel [open $out/${design}_$mode.sdc w]
puts $channel "# Constraints of mode $mode, written by flow/views_sdc.tcl from [file tail $sdc_file] on the routed block."
puts $channel "# Port budgets count from the register clock pins named by -reference_pin. Times in ps, loads in fF."
puts -nonewline $channel $text
close $channel
