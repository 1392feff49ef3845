`verilator_config
// ============================================================================
// lint.vlt : lint waivers for the whole design
// ============================================================================
// Primitive models of the testbench are only needed to elaborate the RTL.
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
// Outputs that a unit offers and the top level does not need are left open.
lint_off -rule PINCONNECTEMPTY
// The power-on flag releases the reset synchronizers and is also counted.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/reset_ctrl.sv"
// I/O cell flops take their power-on value from an initializer.
lint_off -rule PROCASSINIT -file "*rtl/host/usb_fifo_phy.sv"
// mdc runs through a core reset and takes its power-on value from an initializer.
lint_off -rule PROCASSINIT -file "*rtl/host/mdio_master.sv"
