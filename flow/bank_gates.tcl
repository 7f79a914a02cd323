source [file join [file dirname [info script]] common.tcl]

# A stage's database, with bank 0 taken off its gate when a fault is asked for
set stage [expr {[info exists ::env(BANK_GATES_STAGE)] ? $::env(BANK_GATES_STAGE) : "cts"}]
read_db [file join $build $stage $design.odb]

if {[info exists ::env(BANK_GATES_FAULT)] && $::env(BANK_GATES_FAULT) eq "bypass"} {
  set bank [lindex [macros] 0]
  set gate [bank_gate $bank]
  set clock_net [[$gate findITerm $cts(gate_clock_pin)] getNet]
  set pin [$bank findITerm $cts(sram_clock_pin)]
  $pin disconnect
  $pin connect $clock_net
  puts "PNR: fault: [$bank getName] clocked from [$clock_net getName], ahead of [$gate getName]"
}

check_bank_gates
