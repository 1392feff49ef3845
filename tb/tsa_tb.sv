// ============================================================================
// tsa_tb.sv : top-level testbench of the telemetry sink analyzer
// ============================================================================

`timescale 1ps/1ps

// ---------------------------------------------------------------- design probes
`ifndef TSA_RESETS
  `define TSA_RESETS dut.u_resets
`endif
`ifndef TSA_SWAP_TAG
  `define TSA_SWAP_TAG dut.u_host.current_tag
`endif
`ifndef TSA_INIT_DONE
  `define TSA_INIT_DONE dut.u_host.init_done
`endif
`ifndef TSA_MDIO
  `define TSA_MDIO dut.u_host.u_mdio_master
`endif
`ifndef TSA_BANK_A
  `define TSA_BANK_A dut.u_bank_a
`endif
`ifndef TSA_BANK_B
  `define TSA_BANK_B dut.u_bank_b
`endif

// Icarus cannot force a variable that has a continuous assignment, and a
// netlist has no reset request nets, so both builds leave the forces out.
`ifdef TSA_NETLIST
  `define TSA_NO_FORCE
`endif

module tsa_tb #(
  parameter int VARIANT         = 0,
  parameter int CLEAR_SPAN_LOG2 = 12
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- board nets
  logic            clk_ref;
  logic [7:0]      rgmii_rxc;
  logic [7:0][3:0] rgmii_rxd;
  logic [7:0]      rgmii_rx_ctl;
  wire  [7:0]      rgmii_txc;
  wire  [7:0][3:0] rgmii_txd;
  wire  [7:0]      rgmii_tx_ctl;
  wire             mdc;
  wire             mdio;
  wire             phy_reset_n;
  wire             usb_clk;
  wire  [7:0]      usb_data;
  wire             usb_rxf_n;
  wire             usb_txe_n;
  wire             usb_rd_n;
  wire             usb_wr_n;
  wire             usb_oe_n;
  wire  [3:0]      led;
  wire             sram_a_clk;
  wire             sram_b_clk;
  wire  [19:0]     sram_a_addr;
  wire  [19:0]     sram_b_addr;
  wire  [35:0]     sram_a_dq;
  wire  [35:0]     sram_b_dq;
  wire             sram_a_we_n;
  wire             sram_b_we_n;
  wire             sram_a_ce_n;
  wire             sram_b_ce_n;

  pullup (mdio);

  // ---------------------------------------------------------------- design
`ifdef TSA_NETLIST
  tsa_top dut (
`else
  tsa_top #(
    .VARIANT         (VARIANT),
`ifdef TSA_SRAM_PHASE
    .SRAM_PHASE      (`TSA_SRAM_PHASE),
`endif
    .CLEAR_SPAN_LOG2 (CLEAR_SPAN_LOG2)
  ) dut (
`endif
    .clk_ref      (clk_ref),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .usb_clk      (usb_clk),
    .usb_data     (usb_data),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .led          (led),
    .sram_a_clk   (sram_a_clk),
    .sram_b_clk   (sram_b_clk),
    .sram_a_addr  (sram_a_addr),
    .sram_b_addr  (sram_b_addr),
    .sram_a_dq    (sram_a_dq),
    .sram_b_dq    (sram_b_dq),
    .sram_a_we_n  (sram_a_we_n),
    .sram_b_we_n  (sram_b_we_n),
    .sram_a_ce_n  (sram_a_ce_n),
    .sram_b_ce_n  (sram_b_ce_n)
  );

  // ---------------------------------------------------------------- 25 MHz reference
  initial begin
    clk_ref = 1'b0;
    forever begin
      #20000;
      clk_ref = ~clk_ref;
    end
  end

  // ---------------------------------------------------------------- PHYs
  for (genvar p = 0; p < 8; p++) begin : g_phy
    rgmii_phy #(
      .PORT      (p),
      .TX_ACTIVE (VARIANT == 1 && p >= 4)
    ) u_phy (
      .rxc    (rgmii_rxc[p]),
      .rxd    (rgmii_rxd[p]),
      .rx_ctl (rgmii_rx_ctl[p]),
      .txc    (rgmii_txc[p]),
      .txd    (rgmii_txd[p]),
      .tx_ctl (rgmii_tx_ctl[p])
    );
  end

  // ---------------------------------------------------------------- SRAMs
  zbt_sram #(.NAME("a"), .SEED(11)) u_sram_a (
    .clk  (sram_a_clk),
    .addr (sram_a_addr),
    .we_n (sram_a_we_n),
    .ce_n (sram_a_ce_n),
    .dq   (sram_a_dq)
  );

  zbt_sram #(.NAME("b"), .SEED(23)) u_sram_b (
    .clk  (sram_b_clk),
    .addr (sram_b_addr),
    .we_n (sram_b_we_n),
    .ce_n (sram_b_ce_n),
    .dq   (sram_b_dq)
  );

  // ---------------------------------------------------------------- USB host
  usb_host #(.ID_VALUE(32'h7E1A_0000 | 32'(VARIANT))) u_host (
    .usb_clk  (usb_clk),
    .usb_data (usb_data),
    .rxf_n    (usb_rxf_n),
    .txe_n    (usb_txe_n),
    .rd_n     (usb_rd_n),
    .wr_n     (usb_wr_n),
    .oe_n     (usb_oe_n)
  );

  // ---------------------------------------------------------------- PHY management
  mdio_phy #(.FIRST_ADDRESS(1), .COUNT(8)) u_mdio_phy (
    .mdc         (mdc),
    .mdio        (mdio),
    .phy_reset_n (phy_reset_n)
  );

  // ---------------------------------------------------------------- reset forcing
  // Domains 0 to 7 are the receive ports. The event tables hold codes, not
  // strings, because Icarus cannot index a queue of strings.
  localparam int D_CORE = 8;
  localparam int D_TX   = 9;
  localparam int D_USB  = 10;

  function automatic string domain_name(input int domain);
    case (domain)
      D_CORE:  return "core";
      D_TX:    return "tx";
      D_USB:   return "usb";
      default: return $sformatf("rx%0d", domain);
    endcase
  endfunction

  function automatic int domain_code(input string text);
    if (text == "core") return D_CORE;
    if (text == "tx")   return D_TX;
    if (text == "usb")  return D_USB;
    if (text.len() == 3 && text.substr(0, 1) == "rx" && text[2] >= "0" && text[2] <= "7")
      return text[2] - "0";
    return -1;
  endfunction

  task automatic force_reset(input int domain, input bit value);
`ifdef TSA_NO_FORCE
    error($realtime, $sformatf("reset %s cannot be forced in this build", domain_name(domain)));
`else
    if (value) begin
      case (domain)
        D_CORE:  force `TSA_RESETS.rst_req_core  = 1'b1;
        D_TX:    force `TSA_RESETS.rst_req_tx    = 1'b1;
        D_USB:   force `TSA_RESETS.rst_req_usb   = 1'b1;
        0:       force `TSA_RESETS.rst_req_rx[0] = 1'b1;
        1:       force `TSA_RESETS.rst_req_rx[1] = 1'b1;
        2:       force `TSA_RESETS.rst_req_rx[2] = 1'b1;
        3:       force `TSA_RESETS.rst_req_rx[3] = 1'b1;
        4:       force `TSA_RESETS.rst_req_rx[4] = 1'b1;
        5:       force `TSA_RESETS.rst_req_rx[5] = 1'b1;
        6:       force `TSA_RESETS.rst_req_rx[6] = 1'b1;
        default: force `TSA_RESETS.rst_req_rx[7] = 1'b1;
      endcase
    end else begin
      case (domain)
        D_CORE:  release `TSA_RESETS.rst_req_core;
        D_TX:    release `TSA_RESETS.rst_req_tx;
        D_USB:   release `TSA_RESETS.rst_req_usb;
        0:       release `TSA_RESETS.rst_req_rx[0];
        1:       release `TSA_RESETS.rst_req_rx[1];
        2:       release `TSA_RESETS.rst_req_rx[2];
        3:       release `TSA_RESETS.rst_req_rx[3];
        4:       release `TSA_RESETS.rst_req_rx[4];
        5:       release `TSA_RESETS.rst_req_rx[5];
        6:       release `TSA_RESETS.rst_req_rx[6];
        default: release `TSA_RESETS.rst_req_rx[7];
      endcase
    end
`endif
  endtask

  // ---------------------------------------------------------------- events
  localparam int  EVENT_WORKERS = 32;
  localparam real USB_CYCLE_PS  = 1.0e6 / 60.0;

  typedef enum int {E_RESET, E_CLOCKSTOP, E_PPM, E_PRELOAD} event_e;

  real event_at      [$];
  int  event_kind    [$];
  int  event_target  [$];
  real event_amount  [$];
  bit  events_loaded = 1'b0;

  // First-cycle offers, set while a reset runs and checked at its release
  bit  offer_command [11];
  bit  offer_frame   [11];
  int  offer_line    [11];
  bit  offer_taken   [8];

  task automatic run_reset(input int domain, input real duration_ps);
    real queue_ps;
    bit  early;

    note($realtime, $sformatf("reset %s for %0.0f ns", domain_name(domain), duration_ps / 1000.0));
    force_reset(domain, 1'b1);
    if (domain == D_CORE) begin
      core_reset_ps = $realtime;
      core_in_reset = 1'b1;
    end

    // The read of ID that follows a core or usb reset is queued once the
    // command port has closed, so it waits at the port through the release
    // and is offered in the first cycle after it. A host program on the link
    // sends its own commands, so none is queued then.
    queue_ps = (domain == D_USB ? 3.0 : 8.0) * USB_CYCLE_PS;
    early    = (domain == D_USB || domain == D_CORE) && duration_ps > queue_ps + USB_CYCLE_PS &&
               !u_host.program_open;
    offer_command[domain] = early;
    if (early) begin
      #(queue_ps);
      host_inject++;
      #(duration_ps - queue_ps);
    end else begin
      #(duration_ps);
    end

    offer_line[domain] = -1;
`ifndef TSA_NO_FORCE
    // A receive port is released just after an RXC rise, so a frame due
    // then starts at the next rise, the first edge of the reset
    // synchronizer. Its first preamble byte reaches the MAC registers at the
    // third edge, which releases the MAC.
    if (domain < 8) begin
      @(posedge `TSA_RESETS.rx_clk[domain]);
      #1;
    end

    // In variant B the frame due on port 0 is started first and the tx
    // domain is released just after the TXC rise that follows its first
    // preamble byte. The start event of the frame comes four RXC cycles
    // after that byte and so meets the forwarding FIFO at the first RXC edge
    // after the release.
    if (domain == D_TX && VARIANT == 1) begin
      phy_kick_line[0] = -1;
      phy_kick[0]++;
      for (int step = 0; step < 16 && phy_kick_line[0] < 0; step++)
        #1000;
      if (phy_kick_line[0] >= 0) begin
        offer_line[domain] = phy_kick_line[0];
        if (phy_kick_rise[0] > $realtime)
          #(phy_kick_rise[0] - $realtime);
        @(posedge `TSA_RESETS.clk_tx);
        #1;
      end
    end
`endif

    force_reset(domain, 1'b0);
    core_in_reset = core_in_reset && domain != D_CORE;
    if (!early && !u_host.program_open)
      host_inject++;

    if (domain < 8) begin
      phy_kick_line[domain] = -1;
      phy_kick[domain]++;
      offer_frame[domain] = 1'b1;
    end else if (domain == D_CORE || domain == D_TX) begin
      for (int p = 0; p < 8; p++)
        if (!(domain == D_TX && VARIANT == 1 && p == 0))
          phy_kick[p]++;
      offer_frame[domain] = domain == D_TX && offer_line[domain] >= 0;
    end
  endtask

  task automatic run_event(input int index);
    int  target;
    real amount;

    if (event_at[index] > $realtime)
      #(event_at[index] - $realtime);
    target = event_target[index];
    amount = event_amount[index];
    case (event_kind[index])
      E_RESET:
        run_reset(target, amount * 1000.0);
      E_PRELOAD:
        if (target >> 20 == 0)
          u_sram_a.preload(20'(target), 36'(longint'(amount)));
        else
          u_sram_b.preload(20'(target), 36'(longint'(amount)));
      E_CLOCKSTOP: begin
        phy_stop_from[target] = $realtime;
        phy_stop_to[target]   = $realtime + amount * 1000.0;
        note($realtime, $sformatf("clock of port %0d stopped for %0.0f ns", target, amount));
      end
      default: begin
        phy_ppm[target] = amount;
        note($realtime, $sformatf("port %0d at %0.1f ppm", target, amount));
      end
    endcase
  endtask

  // Preload target "a:0a123" or "b:0a123", coded as bank << 20 | address
  function automatic int preload_target(input string text);
    int    address;
    byte   digit;
    string digits;
    if (text.len() < 3 || text.len() > 7 || text[1] != ":" || (text[0] != "a" && text[0] != "b"))
      return -1;
    for (int i = 2; i < text.len(); i++) begin
      digit = text[i];
      if (!(digit >= "0" && digit <= "9" || digit >= "a" && digit <= "f" || digit >= "A" && digit <= "F"))
        return -1;
    end
    digits  = text.substr(2, text.len() - 1);
    address = digits.atohex();
    return (text[0] == "b" ? 1 << 20 : 0) | address;
  endfunction

  task run_events(input string file);
    integer fd;
    string  line;
    string  kind;
    string  target;
    real    at_ns;
    real    amount;
    int     fields;
    int     line_no;
    int     code;
    int     port;

    fd = $fopen(file, "r");
    if (fd == 0)
      return;
    line_no = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_no++;
      kind   = "";
      fields = $sscanf(line, "%f %s %s %f", at_ns, kind, target, amount);
      if (fields <= 0 || line.substr(0, 0) == "#")
        continue;

      code = -1;
      port = (target.len() == 1 && target[0] >= "0" && target[0] <= "7") ? target[0] - "0" : -1;
      if (kind == "reset")
        code = E_RESET;
      else if (kind == "clockstop")
        code = E_CLOCKSTOP;
      else if (kind == "ppm")
        code = E_PPM;
      else if (kind == "preload")
        code = E_PRELOAD;
      if (code == E_RESET)
        port = domain_code(target);
      if (code == E_PRELOAD)
        port = preload_target(target);
      if (fields != 4 || code < 0 || port < 0 || amount < 0.0 && code != E_PPM) begin
        error($realtime, $sformatf("events.txt line %0d unparsed", line_no));
        continue;
      end
      event_at.push_back(t0_ps + at_ns * 1000.0);
      event_kind.push_back(code);
      event_target.push_back(port);
      event_amount.push_back(amount);
    end
    $fclose(fd);
    events_loaded = 1'b1;
  endtask

  // Event i runs in worker i mod 32, so resets and clock stops can overlap
  for (genvar w = 0; w < EVENT_WORKERS; w++) begin : g_event
    initial begin
      wait (events_loaded);
      for (int i = w; i < event_at.size(); i += EVENT_WORKERS)
        run_event(i);
    end
  end

  // ---------------------------------------------------------------- probes
`ifndef TSA_NO_PROBES
  // A swap is a change of the current tag with the core out of reset. The
  // check waits 1 ps, so a tag cleared by a reset is seen with init_done low.
  initial forever begin
    real swap_time;
    @(`TSA_SWAP_TAG);
    swap_time = $realtime;
    #1;
    if (t0_valid && !core_in_reset && `TSA_INIT_DONE === 1'b1)
      event_line_at(swap_time, $sformatf("swap %0d", `TSA_SWAP_TAG));
  end

  initial forever begin
    @(posedge `TSA_INIT_DONE);
    if (t0_valid && $realtime > t0_ps)
      event_line($realtime, "init_done");
  end
`endif

  // ---------------------------------------------------------------- MDIO starts
  // Every start pulse that the MDIO master samples is written with the
  // number of cycles for which busy had been low, 1 for the first cycle
  // after it fell and 0 while busy. The master's ports are read before the
  // edge updates them, so the values are those that the master sees.
`ifndef TSA_NETLIST
  integer mdio_starts_fd = 0;
  int     mdio_idle      = 0;

  initial begin
    wait (t0_valid);
    if (run_dir != "") begin
      mdio_starts_fd = $fopen(path("mdio_starts.txt"), "w");
      $fdisplay(mdio_starts_fd, "# written by tb/tsa_tb.sv, <time_ns> <cycles busy was low>");
    end
  end

  always @(posedge `TSA_MDIO.clk) begin
    if (mdio_starts_fd != 0 && `TSA_MDIO.start === 1'b1) begin
      $fdisplay(mdio_starts_fd, "%0d %0d", rel_ns($realtime), `TSA_MDIO.status[31] === 1'b0 ? mdio_idle + 1 : 0);
      $fflush(mdio_starts_fd);
    end
    mdio_idle = `TSA_MDIO.status[31] === 1'b0 ? mdio_idle + 1 : 0;
  end

  // ---------------------------------------------------------------- MDIO frame state at core resets
  // At the first core edge that the master sees in reset, the bit of the
  // frame that runs and the mdc level are written, taken from the master's
  // ports: the bit counts the mdc rises since the start that the master
  // took, less one in a high phase. The time into the phase is that since
  // the last mdc edge or the start, whichever is later.
  integer mdio_resets_fd = 0;
  bit     mdio_in_frame  = 1'b0;
  bit     mdio_rst_q     = 1'b0;
  int     mdio_rises     = 0;
  real    mdio_phase_ps  = 0.0;
  string  mdio_level;

  initial begin
    wait (t0_valid);
    if (run_dir != "") begin
      mdio_resets_fd = $fopen(path("mdio_resets.txt"), "w");
      $fdisplay(mdio_resets_fd, "# written by tb/tsa_tb.sv, <time_ns> <frame bit, -1 outside a started frame> <mdc low or high> <ns into the phase>");
    end
  end

  always @(posedge `TSA_MDIO.mdc or negedge `TSA_MDIO.mdc) begin
    mdio_phase_ps = $realtime;
    if (`TSA_MDIO.mdc === 1'b1) mdio_rises++;
  end

  always @(posedge `TSA_MDIO.clk) begin
    if (`TSA_MDIO.rst_n !== 1'b1) begin
      if (mdio_rst_q && mdio_resets_fd != 0) begin
        mdio_level = `TSA_MDIO.mdc === 1'b1 ? "high" : "low";
        $fdisplay(mdio_resets_fd, "%0d %0d %s %0.0f", rel_ns($realtime),
                  mdio_in_frame && `TSA_MDIO.status[31] === 1'b1 ? mdio_rises - (`TSA_MDIO.mdc === 1'b1 ? 1 : 0) : -1,
                  mdio_level, ($realtime - mdio_phase_ps) / 1000.0);
        $fflush(mdio_resets_fd);
      end
      mdio_in_frame = 1'b0;
    end else if (`TSA_MDIO.start === 1'b1 && `TSA_MDIO.status[31] === 1'b0) begin
      mdio_in_frame = 1'b1;
      mdio_rises    = 0;
      mdio_phase_ps = $realtime;
    end
    mdio_rst_q = `TSA_MDIO.rst_n === 1'b1;
  end
`endif

  // ---------------------------------------------------------------- RMW IDs
  // With +rmw_ids every request with a switch ID that an engine accepts is
  // written, so that a case can tell in which order two lanes reached a word.
`ifndef TSA_NETLIST
  integer rmw_ids_fd = 0;

  initial begin
    wait (t0_valid);
    if (run_dir != "" && $test$plusargs("rmw_ids")) begin
      rmw_ids_fd = $fopen(path("rmw_ids.txt"), "w");
      $fdisplay(rmw_ids_fd, "# written by tb/tsa_tb.sv, <time_ns> <bank> <address> <id>");
    end
  end

  always @(posedge `TSA_RESETS.clk_core) begin
    if (rmw_ids_fd != 0) begin
      if (`TSA_BANK_A.req_valid === 1'b1 && `TSA_BANK_A.req_ready === 1'b1 && `TSA_BANK_A.req.id_valid === 1'b1)
        $fdisplay(rmw_ids_fd, "%0d 0 %05x %04x", rel_ns($realtime), `TSA_BANK_A.req.addr, `TSA_BANK_A.req.id);
      if (`TSA_BANK_B.req_valid === 1'b1 && `TSA_BANK_B.req_ready === 1'b1 && `TSA_BANK_B.req.id_valid === 1'b1)
        $fdisplay(rmw_ids_fd, "%0d 1 %05x %04x", rel_ns($realtime), `TSA_BANK_B.req.addr, `TSA_BANK_B.req.id);
    end
  end
`endif

  // ---------------------------------------------------------------- reset releases
  // Each domain reset is watched at the output of its synchronizer. The
  // release edge is the domain clock edge at which the reset goes high, and
  // the first cycle ends at the next edge of that clock. resets.txt gets one
  // line per item as <ns from t0> <domain> <item>: the release, the first
  // cycle, the transfer offered in it and the first transfers accepted.
`ifndef TSA_NO_FORCE
  localparam real TX_SAMPLE_PS = 2000.0;

  integer resets_fd = 0;
  event   core_released;
  event   tx_released;
  bit     tx_quiet  = 1'b0;

  initial begin
    open_events();
    if (run_dir != "")
      resets_fd = $fopen(path("resets.txt"), "w");
    if (resets_fd != 0)
      $fdisplay(resets_fd, "# written by tb/tsa_tb.sv");
  end

  function automatic void reset_line(input real t_ps, input int domain, input string text);
    if (resets_fd == 0 || !t0_valid)
      return;
    $fdisplay(resets_fd, "%0.3f %s %s", (t_ps - t0_ps) / 1000.0, domain_name(domain), text);
    $fflush(resets_fd);
  endfunction

  always @(`TSA_RESETS.rst_usb_n)  usb_domain_up  = `TSA_RESETS.rst_usb_n === 1'b1;
  always @(`TSA_RESETS.rst_core_n) core_domain_up = `TSA_RESETS.rst_core_n === 1'b1;

  // Command waiting at the usb pins in the first cycle of a usb or core
  // release. The host drives its byte only while OE# is low, so the byte
  // it holds is taken from the model.
  task automatic command_offer(input int domain);
    bit waiting;
    waiting = usb_rxf_n === 1'b0;
    if (waiting)
      reset_line($realtime, domain, $sformatf("offer command %02x", u_host.data_out));
    else if (offer_command[domain])
      error($realtime, $sformatf("%s: no command waiting at the usb pins in the first cycle after the release",
                                 domain_name(domain)));
    offer_command[domain] = 1'b0;
  endtask

  // usb
  initial forever begin
    @(posedge `TSA_RESETS.rst_usb_n);
    if (!t0_valid)
      continue;
    reset_line($realtime, D_USB, "release");
    fork
      begin
        @(posedge usb_clk);
        reset_line($realtime, D_USB, $sformatf("first rxf_n %b txe_n %b rd_n %b wr_n %b oe_n %b",
                                               usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n));
        command_offer(D_USB);
      end
      begin
        do @(posedge usb_clk); while (!(usb_rd_n === 1'b0 && usb_rxf_n === 1'b0));
        reset_line($realtime, D_USB, $sformatf("accept read %02x place %0d", usb_data, u_host.data_place));
      end
      begin
        do @(posedge usb_clk); while (!(usb_wr_n === 1'b0 && usb_txe_n === 1'b0));
        reset_line($realtime, D_USB, $sformatf("accept write %02x", usb_data));
      end
    join_none
  end

  // core
  initial forever begin
    @(posedge `TSA_RESETS.rst_core_n);
    if (!t0_valid)
      continue;
    reset_line($realtime, D_CORE, "release");
    -> core_released;
    fork
      begin
        @(posedge `TSA_RESETS.clk_core);
        reset_line($realtime, D_CORE, $sformatf("first rxf_n %b command_valid %b ports_up %08b",
                                                usb_rxf_n, dut.u_host.u_usb_bridge.fifo_valid, dut.port_up));
        command_offer(D_CORE);
      end
      begin
        do @(posedge usb_clk); while (!(usb_rd_n === 1'b0 && usb_rxf_n === 1'b0));
        reset_line($realtime, D_CORE, $sformatf("accept usb_read %02x", usb_data));
      end
      begin
        do @(posedge `TSA_RESETS.clk_core); while (dut.u_host.u_usb_bridge.reg_valid !== 1'b1);
        if (dut.u_host.u_usb_bridge.reg_write)
          reset_line($realtime, D_CORE, $sformatf("accept register_write 0x%04x", dut.u_host.u_usb_bridge.reg_addr));
        else
          reset_line($realtime, D_CORE, $sformatf("accept register_read 0x%04x", dut.u_host.u_usb_bridge.reg_addr));
      end
    join_none
  end

  // tx
  initial forever begin
    @(posedge `TSA_RESETS.rst_tx_n);
    if (!t0_valid)
      continue;
    reset_line($realtime, D_TX, "release");
    -> tx_released;
    @(posedge `TSA_RESETS.clk_tx);
    reset_line($realtime, D_TX, $sformatf("first tx_ctl %08b", rgmii_tx_ctl));
  end

  // Start event of the frame on port 0 that the release was timed to. It
  // is written at the RXC edge that ends its cycle.
  if (VARIANT == 1) begin : g_tx_offer
    initial forever begin
      real released;
      real first_edge;
      real start_edge;
      bit  ready;

      @(tx_released);
      if (!offer_frame[D_TX])
        continue;
      released   = $realtime;
      start_edge = -1.0;
      fork
        begin
          @(posedge `TSA_RESETS.clk_tx);
          first_edge = $realtime;
        end
        for (int edge_count = 0; edge_count < 4 && start_edge < 0.0; edge_count++) begin
          @(posedge `TSA_RESETS.rx_clk[0]);
          if (dut.g_port[0].g_forward.u_forward.in_frame_start === 1'b1) begin
            start_edge = $realtime;
            ready      = dut.g_port[0].g_forward.u_forward.rx_data_ready;
          end
        end
      join
      if (start_edge > released && start_edge <= first_edge)
        reset_line(start_edge, D_TX, $sformatf("offer forward0 frame %0d fifo_ready %b", offer_line[D_TX], ready));
      else
        error($realtime, $sformatf("tx: start event of port 0 line %0d not in the first tx cycle after the release",
                                   offer_line[D_TX]));
      offer_frame[D_TX] = 1'b0;
    end
  end

  // TX_CTL is low from the third TXC edge after the tx reset asserts (the
  // port's reset register, the MAC state and the output DDR register) until
  // the end of the MAC's first cycle, one edge after the release.
  initial forever begin
    @(negedge `TSA_RESETS.rst_tx_n);
    repeat (3) @(posedge `TSA_RESETS.clk_tx);
    tx_quiet = 1'b1;
    @(posedge `TSA_RESETS.rst_tx_n);
    repeat (2) @(posedge `TSA_RESETS.clk_tx);
    #(TX_SAMPLE_PS + 1);
    tx_quiet = 1'b0;
  end

  always @(`TSA_RESETS.clk_tx) begin
    if (t0_valid && tx_quiet) begin
      #(TX_SAMPLE_PS);
      for (int p = 0; p < 8; p++)
        if (rgmii_tx_ctl[p] !== 1'b0)
          error($realtime, $sformatf("port%0d tx_ctl %b while the tx domain is in reset", p, rgmii_tx_ctl[p]));
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_watch
    // rx p. The PHY places the first preamble byte of a frame due at the
    // release on the RXC rise after it, and the MAC registers take it two
    // rises later. The byte is in the MAC's first cycle when that second
    // rise is the release edge.
    initial forever begin
      real released;
      real period;
      int  line;

      @(posedge `TSA_RESETS.rst_rx_n[p]);
      if (!t0_valid)
        continue;
      released = $realtime;
      period   = 8000.0 / (1.0 + phy_ppm[p] * 1.0e-6);
      reset_line(released, p, "release");
      fork
        begin
          @(posedge `TSA_RESETS.rx_clk[p]);
          reset_line($realtime, p, $sformatf("first rx_dv %b rx_byte %02x",
                                             dut.g_port[p].u_mac.u_mac_rx.rx_dv,
                                             dut.g_port[p].u_mac.u_mac_rx.rx_byte));
          line = phy_kick_line[p];
          if (offer_frame[p] && line >= 0) begin
            if (dut.g_port[p].u_mac.u_mac_rx.rx_dv === 1'b1 && dut.g_port[p].u_mac.u_mac_rx.rx_byte === 8'h55 &&
                released - phy_kick_rise[p] > 1.5 * period && released - phy_kick_rise[p] < 2.5 * period)
            begin
              reset_line($realtime, p, $sformatf("offer frame %0d", line));
              offer_taken[p] = 1'b1;
            end
            else
              error($realtime, $sformatf("rx%0d: first byte of line %0d not in the first cycle after the release",
                                         p, line));
          end
          offer_frame[p] = 1'b0;
        end
        begin
          do @(posedge `TSA_RESETS.rx_clk[p]); while (dut.g_port[p].u_mac.u_fifo.wready !== 1'b1);
          reset_line($realtime, p, "open fifo");
        end
        begin
          do @(posedge `TSA_RESETS.rx_clk[p]); while (dut.g_port[p].u_mac.u_mac_rx.frame_start !== 1'b1);
          reset_line($realtime, p, "accept frame_start");
        end
        begin
          do @(posedge `TSA_RESETS.rx_clk[p]); while (dut.g_port[p].u_mac.u_fifo.wpush !== 1'b1);
          reset_line($realtime, p, "accept word");
        end
      join_none
    end

    // first word of port p into the core after a core release
    initial forever begin
      @(core_released);
      do @(posedge `TSA_RESETS.clk_core);
      while (!(dut.g_port[p].u_mac.fifo_rvalid === 1'b1 && dut.g_port[p].u_mac.fifo_rready === 1'b1));
      reset_line($realtime, D_CORE, $sformatf("accept port%0d word", p));
    end

    // forwarding of variant B
    if (VARIANT == 1 && p >= 4) begin : g_transmit
      initial forever begin
        @(tx_released);
        do @(posedge `TSA_RESETS.clk_tx); while (rgmii_tx_ctl[p] !== 1'b1);
        reset_line($realtime, D_TX, $sformatf("accept port%0d tx_ctl", p));
      end
    end

    if (VARIANT == 1 && p < 4) begin : g_forward
      // Start event of the frame offered in the first rx cycle, and whether
      // both forwarding FIFOs were open to take it
      initial forever begin
        int  line;
        bit  found;
        bit  ready;

        wait (offer_taken[p]);
        offer_taken[p] = 1'b0;
        line  = phy_kick_line[p];
        found = 1'b0;
        for (int edge_count = 0; edge_count < 4 && !found; edge_count++) begin
          @(posedge `TSA_RESETS.rx_clk[p]);
          if (dut.g_port[p].g_forward.u_forward.in_frame_start === 1'b1) begin
            found = 1'b1;
            ready = dut.g_port[p].g_forward.u_forward.rx_data_ready === 1'b1 &&
                    dut.g_port[p].g_forward.u_forward.rx_event_ready === 1'b1;
          end
        end
        if (found)
          reset_line($realtime, p, $sformatf("forward frame %0d fifo_ready %b", line, ready));
        else
          error($realtime, $sformatf("rx%0d: no start event of line %0d at the forwarding unit", p, line));
      end

      initial forever begin
        @(tx_released);
        fork
          begin
            do @(posedge `TSA_RESETS.clk_tx);
            while (dut.g_port[p].g_forward.u_forward.tx_event_valid !== 1'b1);
            reset_line($realtime, D_TX, $sformatf("accept forward%0d event", p));
          end
          begin
            do @(posedge `TSA_RESETS.rx_clk[p]);
            while (dut.g_port[p].g_forward.u_forward.rx_data_ready !== 1'b1);
            reset_line($realtime, D_TX, $sformatf("open forward%0d", p));
          end
        join_none
      end
    end
  end
`endif

  // ---------------------------------------------------------------- run control
  initial begin
    string  case_arg;
    longint timeout_ns;
    longint init_timeout_ns;
    longint stop_ns;

    if ($value$plusargs("case_dir=%s", case_arg))
      case_dir = case_arg;
    else
      error($realtime, "no +case_dir given");
    if (!$test$plusargs("run_dir="))
      error($realtime, "no +run_dir given");
    timeout_ns      = 10_000_000;
    init_timeout_ns = 50_000_000;
    stop_ns         = -1;
    void'($value$plusargs("timeout_ns=%d", timeout_ns));
    void'($value$plusargs("init_timeout_ns=%d", init_timeout_ns));
    void'($value$plusargs("stop_ns=%d", stop_ns));
    open_events();

    fork
      begin
        wait (t0_valid);
        run_events({case_dir, "/events.txt"});
      end
    join_none

    forever begin
      #1000000;
      if (done)
        break;
      if (t0_valid && stop_ns >= 0 && rel_ns($realtime) >= stop_ns)
        break;
      if (!t0_valid && $realtime >= real'(init_timeout_ns) * 1000.0) begin
        error($realtime, $sformatf("time-out, init_done not read within %0d ns", init_timeout_ns));
        break;
      end
      if (t0_valid && rel_ns($realtime) >= timeout_ns) begin
        error($realtime, $sformatf("time-out, run not finished %0d ns after t0", timeout_ns));
        break;
      end
    end

    if (errors == 0) begin
      $display("tb: PASS at %0d ns after t0", rel_ns($realtime));
      $finish;
    end else begin
      $display("tb: FAIL with %0d errors", errors);
      $fatal(1, "testbench checks failed");
    end
  end

endmodule
