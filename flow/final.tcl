source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

read_libraries slow
read_db [file join $build eco $design.odb]
load_tech
set reports [stage_dir final]

# FILL
# Plain fillers close every row. Decap cells are left out: placed after
# routing they can break spacing to the wires.
set fillers [lsearch -all -inline -glob $tech::fill_cells FILLER*]
filler_placement $fillers
global_connect
check_placement -verbose

check_macros
check_supplies
report_utilization

save_stage final
