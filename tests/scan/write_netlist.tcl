read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Cells without signal pins (taps, fill, decap) have no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "CHECK: [$block getName]: [llength [$block getInsts]] instances, physical masters left out: $physical"
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
