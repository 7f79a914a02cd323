# One buffered full adder whose carry output is loaded. The timer's setup
# figure of port a (data delay less insertion plus setup time, worst register)
# is printed beside the model that write_timing_model writes, with the
# adder's CON -> SN arc on and off.
set here [file dirname [file normalize [info script]]]
set kit $::env(FLOW_HOME)/platforms/asap7
set out $::env(MODEL_OUT)
if {[llength [info commands read_lef]] > 0} {
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $kit/lef/$lef
  }
}
foreach lib {SIMPLE_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog $here/adder.v
link_design fa_model
read_sdc $here/adder.sdc

proc worst_setup {edge} {
  set worst {}
  foreach end [find_timing_paths -${edge}_from [get_ports a] -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 1e30] {
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set figure [expr {$data - [sta::time_sta_ui [$end target_clk_delay]] + [sta::time_sta_ui [$end margin]]}]
    if {$worst eq "" || $figure > [lindex $worst 0]} {
      set worst [list $figure [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

foreach case {with_arc without_arc} {
  if {$case eq "without_arc"} {
    set_disable_timing -from CON -to SN [get_cells u_fa]
  }
  foreach edge {rise fall} {
    lassign [worst_setup $edge] figure register
    puts [format "TIMER %-11s %s %8.2f ps %s" $case $edge $figure $register]
  }
  write_timing_model -library_name fa_model -cell_name fa_model $out/$case.lib
}
