`verilator_config
// The package holds constants of the top and the buses that a slice never uses.
lint_off -rule UNUSEDPARAM -file "*/mrc_pkg.sv"
// The kit's SRAM and cell models are read as they are installed.
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/*"
