`verilator_config
// Primitive models of the testbench are only needed to elaborate the RTL.
lint_off -file "*/tb/models/*"
lint_off -file "tb/models/*"
