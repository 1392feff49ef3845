// ============================================================================
// tsa_tb_x.sv : four-state check of the top-level control outputs
// ============================================================================

`timescale 1ps/1ps

module tsa_tb_x #(
  parameter int VARIANT         = 0,
  parameter int CLEAR_SPAN_LOG2 = 10
);

  import tb_pkg::*;

  tsa_tb #(
    .VARIANT         (VARIANT),
    .CLEAR_SPAN_LOG2 (CLEAR_SPAN_LOG2)
  ) tb ();

  // Outputs are checked from 20 us on, after both PLLs have locked and every
  // domain has left reset. Data buses are checked by the models while enabled.
  real arm_ns = 20000.0;

  initial begin
    int value;
    if ($value$plusargs("xcheck_arm_ns=%d", value))
      arm_ns = real'(value);
  end

  always begin
    #10000;
    if ($realtime >= arm_ns * 1000.0) begin
      if ($isunknown(tb.led))
        error($realtime, $sformatf("led unknown (%b)", tb.led));
      if ($isunknown(tb.mdc))
        error($realtime, "mdc unknown");
      if ($isunknown(tb.mdio))
        error($realtime, "mdio unknown");
      if ($isunknown(tb.phy_reset_n))
        error($realtime, "phy_reset_n unknown");
      if ($isunknown({tb.usb_rd_n, tb.usb_wr_n, tb.usb_oe_n}))
        error($realtime, "usb strobes unknown");
      if ($isunknown(tb.rgmii_tx_ctl))
        error($realtime, $sformatf("rgmii_tx_ctl unknown (%b)", tb.rgmii_tx_ctl));
      if ($isunknown(tb.rgmii_txc))
        error($realtime, $sformatf("rgmii_txc unknown (%b)", tb.rgmii_txc));
      for (int p = 0; p < 8; p++)
        if (tb.rgmii_tx_ctl[p] === 1'b1 && $isunknown(tb.rgmii_txd[p]))
          error($realtime, $sformatf("rgmii_txd[%0d] unknown while enabled", p));
      if ($isunknown({tb.sram_a_clk, tb.sram_b_clk, tb.sram_a_ce_n, tb.sram_b_ce_n}))
        error($realtime, "sram clock or chip enable unknown");
      if (tb.sram_a_ce_n === 1'b0 && $isunknown({tb.sram_a_we_n, tb.sram_a_addr}))
        error($realtime, "sram_a control unknown while selected");
      if (tb.sram_b_ce_n === 1'b0 && $isunknown({tb.sram_b_we_n, tb.sram_b_addr}))
        error($realtime, "sram_b control unknown while selected");
    end
  end

endmodule
