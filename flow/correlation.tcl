source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)
set out [file normalize $::env(CORRELATION_DIR)]
file mkdir $out

switch $::env(CORRELATION_STEP) {
  estimate {
    # Global-route estimate on the netlist that detailed routing takes, with
    # the flow's RC set-up. The stage's routes are not kept in its database,
    # so they are built again from it.
    open_stage global_route
    global_route
    estimate_parasitics -global_routing -spef_file $out/estimate.spef
  }
  extract {
    read_db [file join $build route $design.odb]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
    write_spef $out/extracted.spef
  }
  default {
    error "CORRELATION_STEP is estimate or extract, not $::env(CORRELATION_STEP)"
  }
}
