rtl/tsa_pkg.sv
rtl/shell/sync_bit.sv
rtl/shell/reset_sync.sv
rtl/shell/async_fifo.sv
rtl/shell/clocks.sv
rtl/shell/reset_ctrl.sv
rtl/shell/rx_clock_monitor.sv
rtl/shell/mac_rx.sv
rtl/shell/mac_port.sv
rtl/shell/rgmii_tx.sv
rtl/parser_fifo.sv
rtl/parser.sv
rtl/hop_lane.sv
rtl/lane_event_arbiter.sv
rtl/rx_status_count.sv
rtl/flow_table_ram.sv
rtl/flow_table.sv
rtl/tracker_heap.sv
rtl/tracker_array.sv
rtl/rmw_arbiter.sv
rtl/update_engine.sv
rtl/sram_ctrl.sv
rtl/sram_io.sv
rtl/sram_bank.sv
rtl/host/usb_fifo_phy.sv
rtl/host/usb_bridge.sv
rtl/host/counter_block.sv
rtl/host/register_file.sv
rtl/host/epoch_ctrl.sv
rtl/host/readout_engine.sv
rtl/host/mdio_master.sv
rtl/host/led_driver.sv
rtl/host/host_top.sv
rtl/forward_rx.sv
rtl/forward_tx.sv
rtl/forward_unit.sv
rtl/tsa_top.sv
