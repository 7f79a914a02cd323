source [file join [file dirname [info script]] common.tcl]

# No input port may reach a cell with two outputs (a full or half adder)
# before its first register: the router's timing-model writer leaves out the
# arc from one output of such a cell to the other, and with it the port's path.
read_libraries slow
read_verilog $netlist
link_design $design

set skipped $::env(PORT_CONES_SKIP)
set checked 0
set faults 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} base
  if {[lsearch -exact $skipped $base] >= 0} {
    continue
  }
  incr checked
  set found {}
  foreach cell [get_fanout -from $port -only_cells] {
    if {[get_full_name $cell] ne "" && [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] > 1} {
      lappend found "[get_full_name $cell] ([get_property [get_lib_cells -of_objects $cell] name])"
    }
  }
  if {[llength $found] > 0} {
    incr faults
    puts "PNR: port cones: $name reaches [llength $found] cells with two outputs, first [lindex $found 0]"
  }
}
if {$checked == 0} {
  error "no input port checked"
}
if {$faults > 0} {
  error "$faults of $checked input ports reach a cell with two outputs before a register"
}
puts "PNR: port cones: none of $checked input ports reaches a cell with two outputs before a register"
