`timescale 1ns/1ps

`ifndef RESET_ENTRY_TOP
`define RESET_ENTRY_TOP shiraz_awg
`endif

module reset_entry_tb;

  // times in ps
  localparam longint CORE_PERIOD = 1000;
  localparam longint CORE_FIRST_EDGE = 500;
  localparam longint CMD_PERIOD = 1333;
  localparam longint CMD_HIGH = 666;
  localparam longint CMD_START = 217;

  localparam int COMMAND_STEPS = 24;
  localparam int CORE_STEPS = 40;
  localparam int CORE_CYCLES = 8;
  localparam int PULSE_STEPS = 20;
  localparam int PULSE_LONGEST = 4000;
  localparam int PULSE_STEP = 100;
  localparam int AXI_FIRST_OFFSET = 300;
  localparam int AXI_LAST_OFFSET = 8000;
  localparam int AXI_OFFSET_STEP = 100;
  localparam int RESET_HOLD = 10000;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_TIMEBASE_LOAD = 16'h0018;
  localparam logic [15:0] ADDR_TIMEBASE = 16'h001C;
  localparam logic [31:0] ID_MASK = 32'hFFFF_FF00;
  localparam logic [31:0] ID_VALUE = 32'h5341_5700;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_cmd = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_cmd_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  wire cmd_ready;
  logic axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  wire axi_awready;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = 4'hF;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic axi_rready = 1'b0;
  wire [31:0] dac_data;
  wire dac_valid;
  wire [19:0] scan_out;

  `RESET_ENTRY_TOP dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_cmd(clk_cmd),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .rst_cmd_n(rst_cmd_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .timebase_sync(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  string test_name;
  int errors = 0;
  int trials = 0;
  int failed_trials = 0;
  int trial_errors;
  string trial_name;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    trial_errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("RESET ENTRY FAIL %s %s: %s (%0t)", test_name, trial_name, message, $realtime);
    end
  endfunction

  function automatic void end_trial();
    trials++;
    if (trial_errors > 0) begin
      failed_trials++;
      $display("trial %s: FAIL", trial_name);
    end
  endfunction

  // clocks: clk_axi rises with every other clk_core edge, the one at 500 ps first
  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #0.5;
      clk_core = 1'b0;
    end
  end

  initial begin
    #(CMD_START * 1ps);
    forever begin
      #((CMD_PERIOD - CMD_HIGH) * 1ps);
      clk_cmd = 1'b1;
      #(CMD_HIGH * 1ps);
      clk_cmd = 1'b0;
    end
  end

  // edge times of the clocks
  function automatic longint next_core_edge(longint time_ps);
    return CORE_FIRST_EDGE + ((time_ps - CORE_FIRST_EDGE) / CORE_PERIOD + 1) * CORE_PERIOD;
  endfunction

  function automatic bit is_axi_edge(longint edge_ps);
    return ((edge_ps - CORE_FIRST_EDGE) / CORE_PERIOD) % 2 == 0;
  endfunction

  // command source: cmd_valid stays high and each command taken is followed by a new one
  bit commands_on = 1'b0;
  int commands_taken = 0;

  always @(posedge clk_cmd) begin
    if (cmd_valid && cmd_ready === 1'b1) begin
      commands_taken++;
      cmd_data <= {32'hC0DE_0000, 32'(commands_taken)};
    end
    cmd_valid <= commands_on;
  end

  // command port watch, in clk_cmd edges after the fall
  bit command_watch = 1'b0;
  int command_edges;
  bit command_closed;
  bit command_reopened;
  bit command_released;

  always @(posedge clk_cmd) begin
    if (command_watch) begin
      command_edges++;
      if (command_released && command_closed && cmd_ready === 1'b1) begin
        command_reopened = 1'b1;
      end
      if (command_edges >= 3 && !command_reopened && cmd_valid && cmd_ready === 1'b1) begin
        fail($sformatf("command taken at clk_cmd edge %0d after the reset fell", command_edges));
      end
      if (cmd_ready === 1'b0) begin
        command_closed = 1'b1;
      end
    end
  end

  task automatic wait_cmd_ready();
    int cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_cmd);
      cycles++;
    end
    if (cmd_ready !== 1'b1) begin
      fail("cmd_ready never rose");
    end
  endtask

  task automatic command_trial(bit core_reset, int step);
    longint edge_ps;
    longint offset;
    int cycles;
    trial_errors = 0;
    trial_name = $sformatf("%s step %0d", core_reset ? "rst_core_n" : "rst_cmd_n", step);
    wait_cmd_ready();
    repeat (4) @(posedge clk_cmd);
    edge_ps = now_ps();
    offset = ((2 * step + 1) * CMD_PERIOD) / (2 * COMMAND_STEPS);
    #(offset * 1ps);
    command_edges = 0;
    command_closed = 1'b0;
    command_reopened = 1'b0;
    command_released = 1'b0;
    command_watch = 1'b1;
    if (core_reset) begin
      rst_core_n = 1'b0;
    end else begin
      rst_cmd_n = 1'b0;
    end
    #(RESET_HOLD * 1ps);
    rst_core_n = 1'b1;
    rst_cmd_n = 1'b1;
    command_released = 1'b1;
    cycles = 0;
    while (!command_reopened && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_cmd);
      cycles++;
    end
    if (!command_closed) begin
      fail("cmd_ready never fell in the reset");
    end
    if (!command_reopened) begin
      fail("cmd_ready never rose after the release");
    end
    command_watch = 1'b0;
    end_trial();
  endtask

  // register port master: back to back reads or writes, or single ones
  bit stream_reads = 1'b0;
  bit stream_writes = 1'b0;
  int responses = 0;
  logic [1:0] last_response;
  logic [31:0] last_rdata;

  always @(posedge clk_axi) begin
    if (rst_axi_n) begin
      if (axi_arvalid && axi_arready === 1'b1) begin
        axi_arvalid <= 1'b0;
      end
      if (axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        responses++;
        last_response = axi_rresp;
        last_rdata = axi_rdata;
        if (stream_reads) begin
          axi_arvalid <= 1'b1;
        end
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        responses++;
        last_response = axi_bresp;
        if (stream_writes) begin
          axi_awvalid <= 1'b1;
          axi_wvalid <= 1'b1;
        end
      end
    end
  end

  // one transfer from a clk_axi edge, returned at its response
  task automatic axi_transfer(bit write, logic [15:0] address, logic [31:0] data);
    int start;
    int cycles = 0;
    start = responses;
    axi_rready <= 1'b1;
    axi_bready <= 1'b1;
    if (write) begin
      axi_awaddr <= address;
      axi_wdata <= data;
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
    end else begin
      axi_araddr <= address;
      axi_arvalid <= 1'b1;
    end
    while (responses == start && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_axi);
      #1ps;
      cycles++;
    end
    if (responses == start) begin
      fail($sformatf("%s of %04h never answered", write ? "write" : "read", address));
    end
  endtask

  // handshakes in the core reset, from the edge at which the core enters it
  bit core_watch = 1'b0;
  longint core_entry;
  longint core_release;
  int handshakes_at_entry = 0;
  int entries_between = 0;

  always @(posedge clk_axi) begin
    longint edge_ps;
    if (core_watch && rst_axi_n) begin
      edge_ps = now_ps();
      if ((axi_arvalid && axi_arready === 1'b1) || (axi_awvalid && axi_awready === 1'b1)) begin
        if (edge_ps == core_entry) begin
          handshakes_at_entry++;
        end else if (edge_ps > core_entry && edge_ps <= core_release) begin
          fail($sformatf("handshake %0d ps after the core entered reset at %0d ps", edge_ps - core_entry,
                         core_entry));
        end
      end
    end
  end

  // The core's own reset is looked at as well, so that entry at the computed edge and the
  // release of the earlier releases are both seen.
  int core_falls;
  int core_rises;

  always @(negedge dut.core_rst_n) begin
    if (core_watch) begin
      core_falls++;
      if (now_ps() != core_entry) begin
        fail($sformatf("core entered reset at %0d ps, not at %0d ps", now_ps(), core_entry));
      end
    end
  end

  always @(posedge dut.core_rst_n) begin
    if (core_watch) begin
      core_rises++;
      if (now_ps() != core_release) begin
        fail($sformatf("core left reset at %0d ps, not at %0d ps", now_ps(), core_release));
      end
    end
  end

  task automatic watch_core(longint fall);
    longint first;
    first = next_core_edge(fall);
    core_entry = first + CORE_PERIOD;
    if (!is_axi_edge(core_entry)) begin
      entries_between++;
    end
    core_release = 64'h7FFF_FFFF_FFFF_FFFF;
    core_falls = 0;
    core_rises = 0;
    core_watch = 1'b1;
  endtask

  function automatic void check_core_reset();
    if (core_falls != 1 || core_rises != 1) begin
      fail($sformatf("core reset fell %0d and rose %0d times", core_falls, core_rises));
    end
  endfunction

  task automatic core_trial(bit write, int cycle, int step);
    int start;
    int cycles;
    trial_errors = 0;
    trial_name = $sformatf("%s cycle %0d step %0d", write ? "writes" : "reads", cycle, step);

    // stream running with the core out of reset
    axi_rready <= 1'b1;
    axi_bready <= 1'b1;
    axi_araddr <= ADDR_TIMEBASE;
    axi_awaddr <= ADDR_TIMEBASE_LOAD;
    axi_wdata <= 32'h0000_1000 + 32'(step);
    stream_reads = !write;
    stream_writes = write;
    if (write) begin
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
    end else begin
      axi_arvalid <= 1'b1;
    end
    start = responses;
    cycles = 0;
    while (responses < start + 3 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_axi);
      #1ps;
      cycles++;
    end
    if (responses < start + 3) begin
      fail("no transfers before the reset");
    end

    // the fall, a whole number of clk_axi cycles and a step after a response
    repeat (cycle + 1) @(posedge clk_axi);
    #((25 + step * 2 * CORE_PERIOD / CORE_STEPS) * 1ps);
    watch_core(now_ps());
    rst_core_n = 1'b0;
    #(RESET_HOLD * 1ps);
    core_release = next_core_edge(now_ps()) + 3 * CORE_PERIOD;
    rst_core_n = 1'b1;
    #((core_release - now_ps() + 1) * 1ps);
    core_watch = 1'b0;
    check_core_reset();

    // stream stopped, then the timebase must have restarted at the release
    stream_reads = 1'b0;
    stream_writes = 1'b0;
    start = responses;
    cycles = 0;
    while ((axi_arvalid || axi_awvalid || responses == start) && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_axi);
      #1ps;
      cycles++;
    end
    @(posedge clk_axi);
    axi_transfer(1'b0, ADDR_TIMEBASE, 32'h0);
    if (last_response !== RESP_OKAY) begin
      fail($sformatf("timebase read answered %b", last_response));
    end else if (longint'(last_rdata) * CORE_PERIOD > now_ps() - core_release) begin
      fail($sformatf("timebase %0d after the release, more than the %0d cycles since, so the core was not reset",
                     last_rdata, (now_ps() - core_release) / CORE_PERIOD));
    end
    // the core stays out of reset long enough for the next timebase check
    repeat (40) @(posedge clk_axi);
    end_trial();
  endtask

  // a core reset alone, from a pulse shorter than the four cycles the resets must hold up to that
  task automatic pulse_trial(int step, int width);
    trial_errors = 0;
    trial_name = $sformatf("pulse %0d ps step %0d", width, step);
    @(posedge clk_axi);
    #((25 + step * 2 * CORE_PERIOD / PULSE_STEPS) * 1ps);
    watch_core(now_ps());
    rst_core_n = 1'b0;
    #(width * 1ps);
    core_release = next_core_edge(now_ps()) + 3 * CORE_PERIOD;
    rst_core_n = 1'b1;
    #((core_release - now_ps() + 1) * 1ps);
    core_watch = 1'b0;
    check_core_reset();
    repeat (4) @(posedge clk_axi);
    end_trial();
  endtask

  // responses in the register port reset, sampled every 50 ps and at every change
  bit axi_watch = 1'b0;
  int abandoned = 0;

  always @(axi_bvalid or axi_rvalid) begin
    if (axi_watch && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
      fail("response valid in the register port reset");
    end
  end

  // The samples lie 25 ps off the 100 ps grid of the resets, clear of their falls.
  initial begin
    #0.025;
    forever begin
      #0.05;
      if (axi_watch && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
        fail("response valid in the register port reset");
      end
    end
  end

  task automatic axi_trial(bit write, int offset);
    int start;
    int cycles;
    bit answered;
    trial_errors = 0;
    trial_name = $sformatf("%s offset %0d ps", write ? "write" : "read", offset);

    // one transfer, its address taken at a clk_axi edge
    @(posedge clk_axi);
    start = responses;
    axi_rready <= 1'b1;
    axi_bready <= 1'b1;
    if (write) begin
      axi_awaddr <= ADDR_TIMEBASE_LOAD;
      axi_wdata <= 32'(offset);
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
    end else begin
      axi_araddr <= ADDR_TIMEBASE;
      axi_arvalid <= 1'b1;
    end
    cycles = 0;
    do begin
      @(posedge clk_axi);
      cycles++;
    end while (!(write ? axi_awvalid && axi_awready === 1'b1 : axi_arvalid && axi_arready === 1'b1)
               && cycles < TIMEOUT_CYCLES);
    if (cycles >= TIMEOUT_CYCLES) begin
      fail("address never taken");
    end

    // the fall, with every VALID and READY of the master low in the reset
    #(offset * 1ps);
    answered = responses != start;
    rst_axi_n = 1'b0;
    axi_watch = 1'b1;
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    #(RESET_HOLD * 1ps);
    axi_watch = 1'b0;
    rst_axi_n = 1'b1;
    if (!answered) begin
      abandoned++;
    end

    // no response after the release, then the port answers again
    start = responses;
    axi_rready <= 1'b1;
    axi_bready <= 1'b1;
    repeat (20) @(posedge clk_axi);
    #1ps;
    if (responses != start) begin
      fail("response after the release for a transfer abandoned in the reset");
    end
    axi_transfer(1'b0, ADDR_ID, 32'h0);
    if (last_response !== RESP_OKAY || (last_rdata & ID_MASK) !== ID_VALUE) begin
      fail($sformatf("ID read after the reset answered %b with %08h", last_response, last_rdata));
    end
    end_trial();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "command";
    end
    trial_name = "start";
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cmd_n = 1'b1;
    repeat (20) @(negedge clk_core);

    case (test_name)
      "command": begin
        commands_on = 1'b1;
        for (int kind = 0; kind < 2; kind++) begin
          for (int step = 0; step < COMMAND_STEPS; step++) begin
            command_trial(kind == 1, step);
          end
        end
        commands_on = 1'b0;
      end
      "core": begin
        for (int write = 0; write < 2; write++) begin
          for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
            for (int step = 0; step < CORE_STEPS; step++) begin
              core_trial(write == 1, cycle, step);
            end
          end
        end
        $display("handshakes at the core's entry edge: %0d", handshakes_at_entry);
        $display("entries between clk_axi edges: %0d", entries_between);
        for (int width = PULSE_STEP; width <= PULSE_LONGEST; width += PULSE_STEP) begin
          for (int step = 0; step < PULSE_STEPS; step++) begin
            pulse_trial(step, width);
          end
        end
      end
      "axi": begin
        for (int write = 0; write < 2; write++) begin
          for (int offset = AXI_FIRST_OFFSET; offset <= AXI_LAST_OFFSET; offset += AXI_OFFSET_STEP) begin
            axi_trial(write == 1, offset);
          end
        end
        $display("transfers abandoned in the reset: %0d", abandoned);
      end
      default: begin
        trial_name = "start";
        fail("unknown test");
      end
    endcase

    if (errors == 0 && trials > 0) begin
      $display("RESET ENTRY PASS %s: %0d trials", test_name, trials);
    end else begin
      $display("RESET ENTRY FAIL %s: %0d of %0d trials failed, %0d errors", test_name, failed_trials, trials, errors);
      $error("reset_entry_tb %s failed", test_name);
    end
    $finish;
  end

endmodule
