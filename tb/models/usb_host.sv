// ============================================================================
// usb_host.sv : host side of a synchronous 245 USB FIFO bridge
// ============================================================================

`timescale 1ps/1ps

module usb_host #(
  parameter logic [31:0] ID_VALUE = 32'h7E1A_0000
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- figures
  localparam real PERIOD_PS    = 1.0e6 / 60.0;
  localparam real T_CO_PS      = 7000.0;
  localparam int  TX_CAPACITY  = 1024;
  localparam int  PACKET_BYTES = 512;
  localparam real PACKET_PS    = 10.0e6;
  localparam real POLL_PS      = 2.0e6;

  // ---------------------------------------------------------------- clock
  initial begin
    longint half;
    usb_clk = 1'b0;
    half    = 0;
    forever begin
      half++;
      #(real'(half) * PERIOD_PS / 2.0 + 1000.0 - $realtime);
      usb_clk = ~usb_clk;
    end
  end

  // ---------------------------------------------------------------- buffers
  logic [7:0] rx_queue [$];
  int         rx_place [$];
  int         tx_count     = 0;
  real        stall_until  = 0.0;
  logic [7:0] data_out     = 8'h00;
  logic [7:0] next_data    = 8'h00;
  int         data_place   = -1;
  int         next_place   = -1;
  logic       next_rxf_n   = 1'b1;
  logic       next_txe_n   = 1'b0;
  integer     rx_fd        = 0;
  real        last_rx_time = 0.0;
  int         tx_capacity    = TX_CAPACITY;
  bit         program_mode   = 1'b0;
  bit         program_open   = 1'b0;
  bit         program_linked = 1'b0;

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
  end

  // ---------------------------------------------------------------- commands
  // Commands sent and not yet answered, oldest first
  logic [7:0]  open_op     [$];
  logic [15:0] open_addr   [$];
  logic [31:0] open_data   [$];
  bit          open_extra  [$];

  // Commands left unanswered by a reset, sent again after the realignment
  logic [7:0]  resend_op   [$];
  logic [15:0] resend_addr [$];
  logic [31:0] resend_data [$];
  bit          resend_extra[$];

  bit realigning      = 1'b0;
  int realign_reads   = 0;
  int realign_answers = 0;
  int resent          = 0;

  // Each queued byte keeps its place in its command, or -1 for sync bytes
  // and the bytes of a host program, so that the testbench can name the
  // byte read first after a reset.
  task automatic queue_byte(input logic [7:0] value, input int place);
    rx_queue.push_back(value);
    rx_place.push_back(place);
  endtask

  task automatic queue_bytes(input logic [7:0] op, input logic [15:0] addr, input logic [31:0] data);
    queue_byte(op, 0);
    queue_byte(addr[15:8], 1);
    queue_byte(addr[7:0], 2);
    if (op == 8'h57) begin
      queue_byte(data[31:24], 3);
      queue_byte(data[23:16], 4);
      queue_byte(data[15:8], 5);
      queue_byte(data[7:0], 6);
    end
  endtask

  // An extra command is the host's own, and its answer is not logged
  task automatic send_command(input logic [7:0] op, input logic [15:0] addr, input logic [31:0] data,
                              input bit extra = 1'b0);
    queue_bytes(op, addr, data);
    open_op.push_back(op);
    open_addr.push_back(addr);
    open_data.push_back(data);
    open_extra.push_back(extra);
  endtask

  // Seven sync bytes open the command stream after a usb reset
  task automatic send_sync();
    repeat (7)
      queue_byte(8'h55, -1);
  endtask

  // The realignment read is a read of ID that no answer is matched to
  task automatic send_realign();
    send_sync();
    queue_bytes(8'h52, 16'h0000, 32'h0);
    realign_reads++;
  endtask

  // USB packets leave the transmit buffer one at a time unless the host stalls
  initial forever begin
    #(PACKET_PS);
    if ($realtime >= stall_until)
      tx_count = (tx_count > PACKET_BYTES) ? tx_count - PACKET_BYTES : 0;
  end

  // ---------------------------------------------------------------- record parser
  logic [7:0] record [16];
  int         record_pos  = 0;
  int         record_len  = 0;
  bit         in_epoch    = 1'b0;
  bit         desync      = 1'b0;

  function automatic int fixed_length(input logic [7:0] kind);
    case (kind)
      8'hA1:   return 7;
      8'hA2:   return 3;
      8'hB0:   return 8;
      8'hB1:   return 16;
      8'hB2:   return 164;
      8'hB3:   return -1;
      8'hB4:   return -1;
      8'hBF:   return 6;
      default: return 0;
    endcase
  endfunction

  // ---------------------------------------------------------------- receive log
  // Bytes before t0 are kept and written with negative times once t0 is known.
  // Every record is held until it is complete, so usb_rx.txt holds whole
  // accepted records only. A record cut by a reset and the bytes discarded
  // while realigning, up to the realignment answer, go to usb_discarded.txt.
  localparam int HELD_MAX = 600;

  integer     discard_fd = 0;
  real        early_time  [$];
  logic [7:0] early_value [$];
  real        held_time   [HELD_MAX];
  logic [7:0] held_value  [HELD_MAX];
  int         held_count = 0;
  logic [7:0] window      [7];

  task automatic write_byte(input integer fd, input real at, input logic [7:0] value);
    if (!t0_valid && fd == rx_fd) begin
      early_time.push_back(at);
      early_value.push_back(value);
    end else if (fd != 0) begin
      $fdisplay(fd, "%0d %02x", t0_valid ? rel_ns(at) : 0, value);
    end
  endtask

  function automatic void flush_early();
    while (early_time.size() > 0) begin
      if (rx_fd != 0)
        $fdisplay(rx_fd, "%0d %02x", rel_ns(early_time[0]), early_value[0]);
      void'(early_time.pop_front());
      void'(early_value.pop_front());
    end
  endfunction

  task automatic release_held(input integer fd);
    for (int i = 0; i < held_count; i++)
      write_byte(fd, held_time[i], held_value[i]);
    held_count = 0;
  endtask

  function automatic string command_text(input logic [7:0] op, input logic [15:0] addr);
    return $sformatf("%s 0x%04x", op == 8'h57 ? "write" : "read", addr);
  endfunction

  // An answer must match the oldest open command in kind and address
  task automatic match_answer(input logic [7:0] kind, input logic [15:0] addr);
    logic [7:0] wanted;
    // The program matches its own answers, and loses some of them to resets
    if (program_linked) begin
      release_held(rx_fd);
      return;
    end
    if (open_op.size() == 0) begin
      error($realtime, $sformatf("answer %02x for 0x%04x with no command open", kind, addr));
      release_held(rx_fd);
      return;
    end
    wanted = open_op[0] == 8'h57 ? 8'hA2 : 8'hA1;
    if (kind != wanted || addr != open_addr[0])
      error($realtime, $sformatf("answer %02x for 0x%04x to the %s", kind, addr,
                                 command_text(open_op[0], open_addr[0])));
    release_held(open_extra[0] ? discard_fd : rx_fd);
    void'(open_op.pop_front());
    void'(open_addr.pop_front());
    void'(open_data.pop_front());
    void'(open_extra.pop_front());
  endtask

  task automatic record_done();
    logic [15:0] addr;
    logic [31:0] data;
    addr = {record[1], record[2]};
    data = {record[3], record[4], record[5], record[6]};
    case (record[0])
      8'hA1: begin
        if (addr == 16'h0000 && data != ID_VALUE)
          error($realtime, $sformatf("ID read returned %08x", data));
        match_answer(8'hA1, addr);
        if (!t0_valid && addr == 16'h0002 && data[0]) begin
          t0_ps    = $realtime;
          t0_valid = 1'b1;
          flush_early();
          event_line($realtime, "init_done");
          note($realtime, $sformatf("init_done read, t0 set at %0.0f ns", $realtime / 1000.0));
        end
      end
      8'hA2: begin
        match_answer(8'hA2, addr);
      end
      8'hB0: begin
        in_epoch = 1'b1;
        release_held(rx_fd);
      end
      8'hBF: begin
        in_epoch = 1'b0;
        release_held(rx_fd);
      end
      default: release_held(rx_fd);
    endcase
    record_pos = 0;
  endtask

  // The realignment ends with the answer to the realignment read. The
  // commands that a reset left unanswered are then sent again in order, and
  // the script, held meanwhile, goes on behind them.
  task automatic realign_byte(input logic [7:0] value);
    bit found;
    write_byte(discard_fd, $realtime, value);
    for (int i = 0; i < 6; i++)
      window[i] = window[i + 1];
    window[6] = value;
    found = {window[0], window[1], window[2], window[3], window[4], window[5], window[6]} ==
            {8'hA1, 16'h0000, ID_VALUE};
    if (!found || realign_answers >= realign_reads)
      return;
    realign_answers++;
    realigning = 1'b0;
    note($realtime, $sformatf("realigned, %0d commands sent again", resend_op.size()));
    while (resend_op.size() > 0) begin
      send_command(resend_op.pop_front(), resend_addr.pop_front(), resend_data.pop_front(),
                   resend_extra.pop_front());
      resent++;
    end
  endtask

  // A reset can cut a record and loses the answers in flight, so the host
  // drops its partial record and discards bytes until it has realigned.
  task automatic begin_realign();
    if (record_pos > 0)
      note($realtime, $sformatf("record %02x cut after %0d bytes", record[0], record_pos));
    release_held(discard_fd);
    record_pos = 0;
    in_epoch   = 1'b0;
    for (int i = 0; i < 7; i++)
      window[i] = 8'h00;
    realigning = 1'b1;
    while (open_op.size() > 0) begin
      resend_op.push_back(open_op.pop_front());
      resend_addr.push_back(open_addr.pop_front());
      resend_data.push_back(open_data.pop_front());
      resend_extra.push_back(open_extra.pop_front());
    end
  endtask

  task automatic receive_byte(input logic [7:0] value);
    last_rx_time = $realtime;
    if (realigning) begin
      realign_byte(value);
      return;
    end
    if (desync) begin
      write_byte(rx_fd, $realtime, value);
      return;
    end
    if (record_pos == 0) begin
      record_len = fixed_length(value);
      if (record_len == 0) begin
        error($realtime, $sformatf("usb record type %02x unknown, stream not parsed further", value));
        desync = 1'b1;
        release_held(rx_fd);
        write_byte(rx_fd, $realtime, value);
        return;
      end
    end
    if (held_count < HELD_MAX) begin
      held_time[held_count]  = $realtime;
      held_value[held_count] = value;
      held_count++;
    end else begin
      error($realtime, $sformatf("usb record %02x longer than %0d bytes", record[0], HELD_MAX));
    end
    if (record_pos < 16)
      record[record_pos] = value;
    record_pos++;
    if (record_pos == 3 && record[0] == 8'hB3)
      record_len = 3 + 9 * int'(record[2]);
    if (record_pos == 3 && record[0] == 8'hB4)
      record_len = 3 + 4 * int'({record[1], record[2]});
    if (record_pos == record_len)
      record_done();
  endtask

  // ---------------------------------------------------------------- bus cycle
  bit  armed       = 1'b0;
  int  quiet_edges = 0;
  int  inject_seen = 0;

  // The strobes leave I/O flops, so a transfer seen at an edge was set up in
  // the cycle before it. The usb domain may still strobe at the first edge
  // after its reset asserts and not before the second edge after the
  // release. The bridge stops reading on the core reset taken through two
  // usb flops, so the last byte of a burst is read at the third usb edge
  // after the assertion (two synchronizer stages and the strobe flop).
  localparam int CORE_CLOSE_EDGES = 3;

  bit  usb_up_before  = 1'b1;
  bit  core_up_before = 1'b1;
  int  core_down      = 0;

  always @(posedge usb_clk) begin
    logic       rd;
    logic       wr;
    logic       oe;
    logic [7:0] bus;

    rd  = rd_n;
    wr  = wr_n;
    oe  = oe_n;
    bus = usb_data;

    if (!armed) begin
      if (rd === 1'b1 && wr === 1'b1 && oe === 1'b1)
        quiet_edges++;
      else
        quiet_edges = 0;
      if (quiet_edges >= 8 || t0_valid)
        armed = 1'b1;
    end

    if (armed) begin
      if ($isunknown(rd) || $isunknown(wr) || $isunknown(oe))
        error($realtime, $sformatf("usb strobes unknown (rd_n %b wr_n %b oe_n %b)", rd, wr, oe));
      if (oe === 1'b0 && bus !== data_out)
        error($realtime, $sformatf("usb_data contention while oe_n low (bus %02x, host %02x)", bus, data_out));
      if (wr === 1'b0 && oe === 1'b0)
        error($realtime, "usb wr_n and oe_n low together");
    end

    // transfers while the logic behind the port is in reset
    if (t0_valid && !usb_up_before && ((wr === 1'b0 && txe_n === 1'b0) || (rd === 1'b0 && rxf_n === 1'b0)))
      error($realtime, "usb transfer accepted while the usb domain is in reset");
    if (t0_valid && core_down >= CORE_CLOSE_EDGES && rd === 1'b0 && rxf_n === 1'b0)
      error($realtime, $sformatf("usb byte read %0d usb cycles into a core reset", core_down + 1));
    // a reset of either domain starts a realignment
    // The program realigns on its own. The parser then waits for the answer
    // to its read of ID, but only after a cut record, so that the answers
    // that the program takes before it realigns stay in usb_rx.txt.
    if (t0_valid && ((usb_up_before && !usb_domain_up) || (core_up_before && !core_domain_up))) begin
      if (!program_linked) begin
        begin_realign();
      end else if (record_pos > 0) begin
        begin_realign();
        realign_reads++;
      end
    end
    usb_up_before  = usb_domain_up;
    core_up_before = core_domain_up;
    core_down      = core_domain_up ? 0 : core_down + 1;

    // write toward the host
    if (armed && wr === 1'b0 && txe_n === 1'b0) begin
      if ($isunknown(bus))
        error($realtime, "usb_data unknown during a write");
      tx_count++;
      receive_byte(bus);
    end

    // read from the host
    if (armed && rd === 1'b0 && rxf_n === 1'b0) begin
      if (oe !== 1'b0)
        error($realtime, "usb read strobe with oe_n high");
      void'(rx_queue.pop_front());
      void'(rx_place.pop_front());
    end

    // Read after a reset. It realigns after a usb or core reset, and after
    // the others it is an extra read that places a command at the release.
    if (host_inject != inject_seen) begin
      inject_seen = host_inject;
      if (realigning)
        send_realign();
      else
        send_command(8'h52, 16'h0000, 32'h0, 1'b1);
    end

    next_rxf_n = (rx_queue.size() == 0);
    next_data  = (rx_queue.size() == 0) ? data_out : rx_queue[0];
    next_place = (rx_queue.size() == 0) ? -1 : rx_place[0];
    next_txe_n = (tx_count >= tx_capacity);
  end

  // The host drives weakly; inverting its byte for 1 ps between edges shows a
  // strong FPGA driver on the bus while oe_n is low. OE# leaves a register on
  // the rising edge, so the probe time step is only spent when OE# is already
  // low at the output time.
  always @(posedge usb_clk) begin
    logic [7:0] word;
    #(T_CO_PS);
    rxf_n      = next_rxf_n;
    txe_n      = next_txe_n;
    data_out   = next_data;
    data_place = next_place;
    if (armed && oe_n === 1'b0)
      #(PERIOD_PS * 0.75 - T_CO_PS);
    if (armed && oe_n === 1'b0) begin
      word     = data_out;
      data_out = ~word;
      #1;
      if (usb_data !== ~word)
        error($realtime, "usb_data driven by the FPGA while oe_n low");
      data_out = word;
    end
  end

  assign (weak0, weak1) usb_data = oe_n ? 8'bz : data_out;

  // ---------------------------------------------------------------- host script
  bit  end_seen = 1'b0;
  real quiet_ps = 20.0e6;

  // Register fields are hexadecimal with a 0x prefix, decimal without.
  // Returns -1 for a malformed or oversized field.
  function automatic longint parse_number(input string text);
    longint value;
    int     start;
    int     digit;
    int     base;
    value = 0;
    base  = (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) ? 16 : 10;
    start = (base == 16) ? 2 : 0;
    if (text.len() <= start || text.len() > 12)
      return -1;
    for (int i = start; i < text.len(); i++) begin
      digit = nibble(text[i]);
      if (digit < 0 || digit >= base)
        return -1;
      value = value * base + digit;
    end
    return (value < 64'h1_0000_0000) ? value : -1;
  endfunction

  function automatic int nibble(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  // The whole script is parsed first, so a bad line fails the run even when
  // it follows END.
  typedef enum int {C_WRITE, C_READ, C_STALL, C_END} command_e;

  real    script_time  [$];
  int     script_kind  [$];
  longint script_addr  [$];
  longint script_data  [$];

  task load_script(input string file);
    integer fd;
    string  line;
    string  word;
    string  addr_text;
    string  data_text;
    real    at_ns;
    real    value;
    longint addr;
    longint data;
    int     fields;
    int     line_no;
    bit     good;
    bit     has_end;
    int     kind;

    fd = $fopen(file, "r");
    if (fd == 0) begin
      error($realtime, $sformatf("cannot open %s", file));
      return;
    end
    line_no = 0;
    has_end = 1'b0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      line_no++;
      word   = "";
      fields = $sscanf(line, "%f %s", at_ns, word);
      if (fields <= 0 || line.substr(0, 0) == "#")
        continue;

      addr = 0;
      data = 0;
      good = 1'b0;
      kind = C_END;
      if (word == "W" && $sscanf(line, "%f %s %s %s", at_ns, word, addr_text, data_text) == 4) begin
        addr = parse_number(addr_text);
        data = parse_number(data_text);
        good = addr >= 0 && addr < 65536 && data >= 0;
        kind = C_WRITE;
      end else if (word == "R" && $sscanf(line, "%f %s %s", at_ns, word, addr_text) == 3) begin
        addr = parse_number(addr_text);
        good = addr >= 0 && addr < 65536;
        kind = C_READ;
      end else if (word == "STALL" && $sscanf(line, "%f %s %f", at_ns, word, value) == 3) begin
        data = longint'(value * 1000.0);
        good = value >= 0.0;
        kind = C_STALL;
      end else if (word == "END" && fields == 2) begin
        good = 1'b1;
      end

      if (!good) begin
        error($realtime, $sformatf("host.txt line %0d unparsed", line_no));
        continue;
      end
      script_time.push_back(at_ns);
      script_kind.push_back(kind);
      script_addr.push_back(addr);
      script_data.push_back(data);
      has_end = has_end || kind == C_END;
    end
    $fclose(fd);
    if (!has_end)
      error($realtime, "host.txt has no END line");
  endtask

  task run_script();
    for (int i = 0; i < script_time.size(); i++) begin
      if (t0_ps + script_time[i] * 1000.0 > $realtime)
        #(t0_ps + script_time[i] * 1000.0 - $realtime);
      if (script_kind[i] == C_WRITE || script_kind[i] == C_READ)
        wait (!realigning);
      case (script_kind[i])
        C_WRITE: send_command(8'h57, 16'(script_addr[i]), 32'(script_data[i]));
        C_READ:  send_command(8'h52, 16'(script_addr[i]), 32'h0);
        C_STALL: stall_until = $realtime + real'(script_data[i]);
        default: break;
      endcase
    end
    end_seen = 1'b1;
  endtask

  initial begin
    string case_arg;
    string run_arg;
    int    value;

    if ($value$plusargs("run_dir=%s", run_arg)) begin
      rx_fd       = $fopen($sformatf("%s/usb_rx.txt", run_arg), "w");
      discard_fd  = $fopen($sformatf("%s/usb_discarded.txt", run_arg), "w");
      $fdisplay(rx_fd, "# written by tb/models/usb_host.sv");
      $fdisplay(discard_fd, "# written by tb/models/usb_host.sv, bytes discarded while realigning after resets");
    end
    if ($value$plusargs("host_quiet_ns=%d", value))
      quiet_ps = value * 1000.0;
    if ($value$plusargs("case_dir=%s", case_arg))
      load_script({case_arg, "/host.txt"});

    // poll STATUS for init_done
    send_sync();
    #(POLL_PS);
    while (!t0_valid) begin
      if (open_op.size() == 0)
        send_command(8'h52, 16'h0002, 32'h0);
      #(POLL_PS);
    end

    run_script();

    // drain
    forever begin
      #(1.0e6);
      if (end_seen && rx_queue.size() == 0 && record_pos == 0 && !in_epoch && open_op.size() == 0 &&
          !realigning &&
          $realtime - last_rx_time >= quiet_ps && $realtime >= stall_until && !program_mode)
        break;
    end
    if (realign_answers != realign_reads)
      error($realtime, $sformatf("%0d realignment reads sent, %0d answered", realign_reads, realign_answers));
    note($realtime, $sformatf("%0d realignments, %0d commands sent again", realign_answers, resent));
    done = 1'b1;
  end

  // ---------------------------------------------------------------- host program link
  // With +usb_socket the host program takes over the link at +program_open_ns
  // after t0 and drives it in lockstep through tb/dpi/usb_socket.cpp. The
  // simulation only runs on while a read of the program waits, so the program
  // sees device time only. Its bytes go to the receive FIFO, and the bytes
  // that the FPGA writes collect in the 4 KB FT232H buffer until a read takes
  // them.
`ifdef TSA_USB_SOCKET
  import "DPI-C" function int  usb_socket_listen(input string path, input int wait_s);
  import "DPI-C" function int  usb_socket_accept();
  import "DPI-C" function int  usb_socket_command(output int length, output longint timeout_ps);
  import "DPI-C" function int  usb_socket_byte(input int index);
  import "DPI-C" function void usb_socket_put(input int value);
  import "DPI-C" function int  usb_socket_send(input longint now_ps);
  import "DPI-C" function void usb_socket_end(input longint now_ps);

  localparam int FT232H_BUFFER = 4096;

  logic [7:0] program_buffer [$];
  bit         read_waiting  = 1'b0;
  int         read_limit    = 0;
  real        read_deadline = 0.0;
  real        close_ps      = -1.0;
  int         programs_left = 1;
  integer     link_fd       = 0;
  integer     delivered_fd  = 0;

  function automatic void link_line(input string text);
    if (link_fd != 0) begin
      $fdisplay(link_fd, "%0d %s", rel_ns($realtime), text);
      $fflush(link_fd);
    end
  endfunction

  task automatic program_connect();
    if (usb_socket_accept() != 0) begin
      error($realtime, "host program did not connect");
      program_open = 1'b0;
      done         = 1'b1;
      return;
    end
    program_open   = 1'b1;
    program_linked = 1'b1;
    programs_left--;
    link_line("connect");
    if (delivered_fd != 0)
      $fdisplay(delivered_fd, "# connect");
    note($realtime, "host program connected");
  endtask

  // Commands are taken until the program reads. A program that quits hands
  // the link to the next one, and the last one ends the run.
  task automatic program_commands();
    int     kind;
    int     length;
    longint timeout_ps;
    string  text;

    while (program_open && !read_waiting) begin
      kind = usb_socket_command(length, timeout_ps);
      if (kind == "W") begin
        text = "W";
        for (int i = 0; i < length; i++) begin
          queue_byte(8'(usb_socket_byte(i)), -1);
          text = {text, $sformatf(" %02x", 8'(usb_socket_byte(i)))};
        end
        link_line(text);
      end else if (kind == "R") begin
        read_waiting  = 1'b1;
        read_limit    = length;
        read_deadline = $realtime + real'(timeout_ps);
      end else begin
        link_line(kind == "Q" ? "quit" : "closed by the program");
        if (kind != "Q" && kind != 0)
          error($realtime, "host program sent an unknown command");
        program_open = 1'b0;
        if (programs_left > 0)
          program_connect();
        else
          program_finish();
      end
    end
  endtask

  // After the last program the model drains the FT232H buffer as the script
  // does, so a readout in flight still ends whole in usb_rx.txt.
  task automatic program_finish();
    program_open = 1'b0;
    program_buffer.delete();
    stall_until  = 0.0;
    tx_capacity  = TX_CAPACITY;
    fork
      begin
        do #(1.0e6); while (record_pos != 0 || in_epoch || $realtime - last_rx_time < quiet_ps);
        done = 1'b1;
      end
    join_none
  endtask

  task automatic program_answer();
    int count;
    count = (program_buffer.size() < read_limit) ? program_buffer.size() : read_limit;
    for (int i = 0; i < count; i++) begin
      if (delivered_fd != 0)
        $fdisplay(delivered_fd, "%0d %02x", rel_ns($realtime), program_buffer[0]);
      usb_socket_put(int'(program_buffer.pop_front()));
    end
    tx_count     = (tx_count > count) ? tx_count - count : 0;
    read_waiting = 1'b0;
    if (usb_socket_send(longint'($realtime)) != 0) begin
      link_line("closed by the program");
      program_finish();
    end
  endtask

  initial begin
    string  socket_path;
    string  run_arg;
    longint open_ns;
    longint close_ns;
    int     wait_s;

    if ($value$plusargs("usb_socket=%s", socket_path)) begin
      program_mode = 1'b1;
      wait_s       = 300;
      open_ns      = 0;
      close_ns     = -1;
      void'($value$plusargs("program_wait_s=%d", wait_s));
      void'($value$plusargs("program_open_ns=%d", open_ns));
      void'($value$plusargs("program_close_ns=%d", close_ns));
      void'($value$plusargs("program_runs=%d", programs_left));
      if ($value$plusargs("run_dir=%s", run_arg)) begin
        link_fd      = $fopen($sformatf("%s/program_link.txt", run_arg), "w");
        delivered_fd = $fopen($sformatf("%s/program_rx.txt", run_arg), "w");
        $fdisplay(link_fd, "# written by tb/models/usb_host.sv, <time_ns> link event or program bytes");
        $fdisplay(delivered_fd, "# written by tb/models/usb_host.sv, bytes delivered to the host program");
      end
      if (usb_socket_listen(socket_path, wait_s) != 0) begin
        error($realtime, $sformatf("cannot listen on %s", socket_path));
        done = 1'b1;
      end else begin
        wait (t0_valid);
        if (t0_ps + real'(open_ns) * 1000.0 > $realtime)
          #(t0_ps + real'(open_ns) * 1000.0 - $realtime);
        @(posedge usb_clk);
        if (close_ns >= 0)
          close_ps = t0_ps + real'(close_ns) * 1000.0;

        // The bytes written before the hand-over went to the scripted host
        stall_until = 1.0e30;
        tx_count    = 0;
        tx_capacity = FT232H_BUFFER;
        program_connect();
        program_commands();
      end
    end
  end

  always @(posedge usb_clk) begin
    if (program_open && armed && wr_n === 1'b0 && txe_n === 1'b0)
      program_buffer.push_back(usb_data);
    if (program_open && close_ps >= 0.0 && $realtime >= close_ps) begin
      link_line("closed by the testbench");
      note($realtime, "link to the host program closed");
      usb_socket_end(longint'($realtime));
      program_finish();
    end
    while (program_open && read_waiting && (program_buffer.size() > 0 || $realtime >= read_deadline)) begin
      program_answer();
      program_commands();
    end
  end

  final
    usb_socket_end(longint'($realtime));
`endif

  final begin
    flush_early();
    if (rx_fd != 0)
      $fclose(rx_fd);
    if (discard_fd != 0)
      $fclose(discard_fd);
  end

endmodule
