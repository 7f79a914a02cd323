source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)
set out [file normalize $::env(CORRELATION_DIR)]
file mkdir $out

switch $::env(CORRELATION_STEP) {
  estimate {
    # Placement estimate on the placed and buffered netlist that routing takes,
    # with the flow's layer and wire RC
    open_stage global_route
    estimate_parasitics -placement -spef_file $out/estimate.spef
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
