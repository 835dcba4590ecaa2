`timescale 1ns/1ps

module shiraz_awg_tb;

  localparam int OPS_DEPTH = 8192;
  localparam int DAC_DEPTH = 8192;
  localparam int DATA_DEPTH = 4096;
  localparam int PROBES = 64;
  localparam int SLOTS = 256;
  localparam int REPORT_LIMIT = 100;
  localparam int SAMPLE_REPORT_LIMIT = 12;
  localparam int AXI_TIMEOUT = 4000;
  localparam logic [31:0] ASAP = 32'hFFFF_FFFF;

  // op codes, shared with model/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_META = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_SYNC = 4;
  localparam int OP_CMD = 5;
  localparam int OP_CHECK = 6;
  localparam int OP_PROBE = 7;
  localparam int OP_RESET = 8;
  localparam int OP_SHAPE_LOAD = 9;
  localparam int OP_SHAPE_READBACK = 10;
  localparam int OP_READ_TB = 11;
  localparam int OP_CMD_MARK = 12;
  localparam int OP_CMD_FULL = 13;
  localparam int OP_WINDOW = 14;
  localparam int OP_QUIET = 15;
  localparam int OP_NOP = 16;
  localparam int OP_CMD_REPEAT = 17;

  localparam int FLAG_CONCURRENT = 0;
  localparam int FLAG_RESET_TOLERANT = 1;
  localparam int FLAG_ABANDON = 2;
  localparam int FLAG_REFERENCE = 3;
  localparam int FLAG_FIGURES = 4;

  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_CMD = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [15:0] ADDR_TIMEBASE = 16'h001C;
  localparam logic [15:0] ADDR_SHAPE = 16'h8000;

  // ports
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
  logic [3:0] axi_wstrb = '0;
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
  logic timebase_sync = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  shiraz_awg dut (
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
    .timebase_sync(timebase_sync),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [191:0] ops [0:OPS_DEPTH-1];
  logic [39:0] expected_dac [0:DAC_DEPTH-1];
  logic [63:0] bulk [0:DATA_DEPTH-1];

  int cycle = 0;
  int reference_cycle = 0;
  bit reference_known = 1'b0;
  logic [31:0] timebase_now = '0;
  bit timebase_known = 1'b0;
  int load_cycles [$];
  logic [31:0] load_values [$];
  int sync_left = 0;
  logic [31:0] sync_value;
  int core_reset_left = 0;
  int axi_reset_left = 0;
  int cmd_reset_left = 0;

  int window_first [$];
  int window_count [$];
  int window_offset [$];
  int quiet_first [$];
  int quiet_count [$];
  bit quiet_valid [$];
  int mismatches = 0;

  logic [15:0] slots [0:SLOTS-1];
  bit probe_active [0:PROBES-1];
  bit probe_started [0:PROBES-1];
  logic [31:0] probe_start [0:PROBES-1];
  int probe_lane [0:PROBES-1];
  int probe_offset [0:PROBES-1];
  logic [15:0] probe_value [0:PROBES-1];
  logic [15:0] probe_previous [0:PROBES-1];
  int probe_first_cycle [0:PROBES-1];
  int probe_dispatched [0:PROBES-1];
  int probe_next = 0;
  int probes_measured = 0;
  int latency = -1;

  bit sustained = 1'b0;
  bit sustained_figures = 1'b0;
  int sustained_cycles = 0;
  int sustained_samples = 0;
  int sustained_starts = 0;
  int sustained_first_start = 0;
  int sustained_last_start = 0;
  int window_starts [$];
  int window_kinds [$];
  bit window_figures [$];

  string test_name;
  real period_ns;
  real core_half;
  real cmd_high;
  real cmd_low;
  bit configured = 1'b0;

  int errors = 0;
  int watchdog_cycles = 0;

  function automatic void fail(string message);
    errors++;
    if (errors - mismatches <= REPORT_LIMIT) begin
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    end
  endfunction

  // DAC mismatches come in runs, so only the first few are printed
  function automatic void fail_sample(string message);
    errors++;
    mismatches++;
    if (mismatches <= SAMPLE_REPORT_LIMIT) begin
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "regs";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_half = period_ns / 2.0;
    cmd_high = $floor(1.333 * period_ns * 500.0) / 1000.0;
    cmd_low = 1.333 * period_ns - cmd_high;
    $readmemh({"tests/cases/", test_name, ".ops.hex"}, ops);
    $readmemh({"tests/cases/", test_name, ".dac.hex"}, expected_dac);
    $readmemh({"tests/cases/", test_name, ".data.hex"}, bulk);
    if (ops[0][175:160] !== OP_META[15:0]) begin
      $display("BENCH FAIL %s: no vectors for this test", test_name);
      $error("vectors missing");
      $finish;
    end
    configured = 1'b1;
  end

  // clk_axi rises with every other clk_core rising edge
  initial begin
    wait (configured);
    forever begin
      #(core_half);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(core_half);
      clk_core = 1'b0;
    end
  end

  // clk_cmd runs at its own phase
  initial begin
    wait (configured);
    #(0.217 * period_ns);
    forever begin
      #(cmd_low);
      clk_cmd = 1'b1;
      #(cmd_high);
      clk_cmd = 1'b0;
    end
  end

  // register port master

  typedef struct packed {
    logic [15:0] flags;
    logic [7:0] kind;
    logic [15:0] address;
    logic [31:0] control;
    logic [31:0] data;
    logic [31:0] mask;
  } access_t;

  localparam logic [7:0] ACCESS_PLAIN = 8'd0;
  localparam logic [7:0] ACCESS_TIMEBASE = 8'd1;

  access_t write_queue [$];
  access_t read_queue [$];
  access_t write_access;
  access_t read_access;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit address_done;
  bit data_done;
  bit read_address_done;
  int address_wait;
  int data_wait;
  int response_wait;
  int read_address_wait;
  int read_response_wait;
  int write_timer;
  int read_timer;
  int write_latency;
  int read_latency;
  bit write_answered;
  bit read_answered;
  bit response_pending = 1'b0;
  logic [1:0] response_seen;
  bit read_pending = 1'b0;
  logic [1:0] read_response_seen;
  logic [31:0] read_data_seen;
  logic [31:0] timebase_low;
  // the resets start low with no falling edge, so the first clock edge only clears the first stages
  int axi_reset_edges = -1;
  int core_reset_axi_edges = -1;
  int queue_reset_edges = -1;

  // flags[15:8] give the response latency from the interface reference, where it is fixed
  function automatic void check_latency(access_t access, int cycles, string kind);
    if (access.flags[15:8] != 8'd0 && cycles != int'(access.flags[15:8])) begin
      fail($sformatf("%s %04h answered after %0d clk_axi cycles, expected %0d", kind, access.address, cycles,
                     access.flags[15:8]));
    end
  endfunction

  function automatic bit axi_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && !write_busy && !read_busy;
  endfunction

  function automatic bit response_ok(access_t access, logic [1:0] response, logic [31:0] data, bit is_read);
    logic [1:0] wanted;
    wanted = access.control[5:4];
    if (response === wanted && (!is_read || (data & access.mask) === access.data)) begin
      return 1'b1;
    end
    if (access.flags[FLAG_RESET_TOLERANT] && response === RESP_SLVERR && (!is_read || data === 32'h0)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // No port takes a transfer while the logic behind it is in reset. A reset reaches its domain
  // at the second edge after it falls and clears the port registers at the third, which the
  // bench sees at the fourth. The AXI port samples the core reset from clk_core, so its readies
  // clear at the second clk_axi edge and read 0 at the third.
  always @(posedge clk_axi) begin
    axi_reset_edges = !rst_axi_n ? axi_reset_edges + 1 : 0;
    core_reset_axi_edges = !rst_core_n ? core_reset_axi_edges + 1 : 0;
    if (axi_reset_edges > 3 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
                                || axi_bvalid !== 1'b0 || axi_bresp !== 2'b00 || axi_rvalid !== 1'b0
                                || axi_rresp !== 2'b00 || axi_rdata !== 32'h0)) begin
      fail("register port outputs not 0 in its reset");
    end
    if (core_reset_axi_edges > 2 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
      fail("register port ready in the core reset");
    end
  end

  always @(posedge clk_cmd) begin
    queue_reset_edges = (!rst_cmd_n || !rst_core_n) ? queue_reset_edges + 1 : 0;
    if (queue_reset_edges > 3 && cmd_ready !== 1'b0) begin
      fail("cmd_ready not 0 in a reset");
    end
  end

  // After the later queue reset rises, the read side is out of reset at the fourth clk_core edge
  // at the earliest and reports it at the fifth. The report takes two clk_cmd edges to cross and
  // cmd_ready rises at the next one, so it must read 0 at the first three clk_cmd edges after that.
  int release_core_edges = 0;
  int release_cmd_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_cmd_n || !rst_core_n) begin
      release_core_edges = 0;
    end else if (release_core_edges < 5) begin
      release_core_edges++;
    end
  end

  always @(posedge clk_cmd) begin
    if (!rst_cmd_n || !rst_core_n || release_core_edges < 5) begin
      release_cmd_edges = 0;
    end else if (release_cmd_edges < 4) begin
      release_cmd_edges++;
    end
    if (rst_cmd_n && rst_core_n && queue_reset_edges == 0 && release_cmd_edges < 4 && cmd_ready !== 1'b0) begin
      fail("cmd_ready rose before the read side of the queue was out of reset");
    end
  end

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      if (write_busy && !write_access.flags[FLAG_ABANDON]) begin
        fail($sformatf("write of %04h lost to the register port reset", write_access.address));
      end
      write_busy = 1'b0;
      response_pending = 1'b0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      if (axi_awready === 1'b1 && axi_wready !== 1'b1) begin
        fail("AWREADY without WREADY");
      end
      if (response_pending && (axi_bvalid !== 1'b1 || axi_bresp !== response_seen)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      response_pending = 1'b0;
      if (axi_bvalid === 1'b1 && !(write_busy && address_done && data_done)) begin
        fail("BVALID with no write outstanding");
      end

      if (!write_busy) begin
        if (write_queue.size() > 0) begin
          write_access = write_queue.pop_front();
          write_busy = 1'b1;
          address_done = 1'b0;
          data_done = 1'b0;
          address_wait = int'(write_access.control[15:8]);
          data_wait = int'(write_access.control[23:16]);
          response_wait = int'(write_access.control[31:24]);
          write_timer = 0;
          write_latency = 0;
          write_answered = 1'b0;
          axi_awaddr <= write_access.address;
          axi_wdata <= write_access.data;
          axi_wstrb <= write_access.control[3:0];
          axi_awvalid <= address_wait == 0;
          axi_wvalid <= data_wait == 0;
        end
      end else begin
        write_timer++;
        if (!write_answered && axi_bvalid === 1'b1) begin
          write_answered = 1'b1;
          check_latency(write_access, write_latency, "write");
        end else if (!write_answered && (address_done || axi_awvalid) && (data_done || axi_wvalid)) begin
          write_latency++;
        end
        if (axi_awvalid) begin
          if (axi_awready === 1'b1) begin
            address_done = 1'b1;
            axi_awvalid <= 1'b0;
          end
        end else if (!address_done) begin
          if (address_wait > 0) begin
            address_wait--;
          end
          if (address_wait == 0) begin
            axi_awvalid <= 1'b1;
          end
        end
        if (axi_wvalid) begin
          if (axi_wready === 1'b1) begin
            data_done = 1'b1;
            axi_wvalid <= 1'b0;
          end
        end else if (!data_done) begin
          if (data_wait > 0) begin
            data_wait--;
          end
          if (data_wait == 0) begin
            axi_wvalid <= 1'b1;
          end
        end
        if (address_done && data_done) begin
          if (axi_bready && axi_bvalid === 1'b1) begin
            if (!response_ok(write_access, axi_bresp, 32'h0, 1'b0)) begin
              fail($sformatf("write %04h: response %b, expected %b", write_access.address, axi_bresp,
                             write_access.control[5:4]));
            end
            write_busy = 1'b0;
            axi_bready <= 1'b0;
          end else if (!axi_bready) begin
            if (axi_bvalid === 1'b1) begin
              response_pending = 1'b1;
              response_seen = axi_bresp;
            end
            if (response_wait > 0) begin
              response_wait--;
            end else begin
              axi_bready <= 1'b1;
            end
          end
        end
        if (write_timer > AXI_TIMEOUT) begin
          fail($sformatf("write %04h never answered", write_access.address));
          write_busy = 1'b0;
          axi_awvalid <= 1'b0;
          axi_wvalid <= 1'b0;
          axi_bready <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      if (read_busy && !read_access.flags[FLAG_ABANDON]) begin
        fail($sformatf("read of %04h lost to the register port reset", read_access.address));
      end
      read_busy = 1'b0;
      read_pending = 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (read_pending && (axi_rvalid !== 1'b1 || axi_rresp !== read_response_seen || axi_rdata !== read_data_seen)) begin
        fail("RVALID, RRESP or RDATA changed before RREADY");
      end
      read_pending = 1'b0;
      if (axi_rvalid === 1'b1 && !(read_busy && read_address_done)) begin
        fail("RVALID with no read outstanding");
      end

      if (!read_busy) begin
        if (read_queue.size() > 0) begin
          read_access = read_queue.pop_front();
          read_busy = 1'b1;
          read_address_done = 1'b0;
          read_address_wait = int'(read_access.control[15:8]);
          read_response_wait = int'(read_access.control[31:24]);
          read_timer = 0;
          read_latency = 0;
          read_answered = 1'b0;
          axi_araddr <= read_access.address;
          axi_arvalid <= read_address_wait == 0;
        end
      end else begin
        read_timer++;
        if (!read_answered && axi_rvalid === 1'b1) begin
          read_answered = 1'b1;
          check_latency(read_access, read_latency, "read");
        end else if (!read_answered && (read_address_done || axi_arvalid)) begin
          read_latency++;
        end
        if (axi_arvalid) begin
          if (axi_arready === 1'b1) begin
            read_address_done = 1'b1;
            axi_arvalid <= 1'b0;
            timebase_low = timebase_now;
          end
        end else if (!read_address_done) begin
          if (read_address_wait > 0) begin
            read_address_wait--;
          end
          if (read_address_wait == 0) begin
            axi_arvalid <= 1'b1;
          end
        end
        if (read_address_done) begin
          if (axi_rready && axi_rvalid === 1'b1) begin
            if (read_access.kind == ACCESS_TIMEBASE) begin
              check_timebase_read(axi_rresp, axi_rdata);
            end else if (!response_ok(read_access, axi_rresp, axi_rdata, 1'b1)) begin
              fail($sformatf("read %04h: %b %08h, expected %b %08h under mask %08h", read_access.address,
                             axi_rresp, axi_rdata, read_access.control[5:4], read_access.data, read_access.mask));
            end
            read_busy = 1'b0;
            axi_rready <= 1'b0;
          end else if (!axi_rready) begin
            if (axi_rvalid === 1'b1) begin
              read_pending = 1'b1;
              read_response_seen = axi_rresp;
              read_data_seen = axi_rdata;
            end
            if (read_response_wait > 0) begin
              read_response_wait--;
            end else begin
              axi_rready <= 1'b1;
            end
          end
        end
        if (read_timer > AXI_TIMEOUT) begin
          fail($sformatf("read %04h never answered", read_access.address));
          read_busy = 1'b0;
          axi_arvalid <= 1'b0;
          axi_rready <= 1'b0;
        end
      end
    end
  end

  // the core may serve the read in any cycle between the handshake and the response
  task automatic check_timebase_read(logic [1:0] response, logic [31:0] data);
    logic [31:0] span;
    if (!timebase_known) begin
      fail("timebase read while the bench does not know the timebase");
      return;
    end
    span = timebase_now + 32'd1 - timebase_low;
    if (response !== RESP_OKAY || (data - timebase_low) > span) begin
      fail($sformatf("TIMEBASE read %b %08h, expected between %08h and %08h", response, data, timebase_low,
                     timebase_now + 32'd1));
    end
  endtask

  // command source

  logic [63:0] command_queue [$];
  bit command_holding = 1'b0;
  int commands_accepted = 0;
  int commands_marked = 0;

  always @(posedge clk_cmd) begin
    if (!rst_cmd_n) begin
      cmd_valid <= 1'b0;
      command_holding = 1'b0;
    end else begin
      if (cmd_valid && cmd_ready === 1'b1) begin
        commands_accepted++;
        command_holding = 1'b0;
        cmd_valid <= 1'b0;
      end
      if (!command_holding && command_queue.size() > 0) begin
        cmd_data <= command_queue.pop_front();
        cmd_valid <= 1'b1;
        command_holding = 1'b1;
      end
    end
  end

  // core side: timebase mirror, DAC checks, latency probes and the op dispatcher

  int op_index = 1;
  bit finished = 1'b0;

  function automatic int epoch_cycle();
    return cycle - reference_cycle;
  endfunction

  function automatic logic [15:0] slot_at(int slot);
    return slots[slot % SLOTS];
  endfunction

  task automatic monitor();
    logic [39:0] expected;
    int index;
    int slot;
    int measured;
    bit lane_ok [2];

    if (reference_known && window_first.size() > 0) begin
      if (epoch_cycle() > window_first[0] + window_count[0]) begin
        fail($sformatf("window from %0d was queued too late", window_first[0]));
        void'(window_first.pop_front());
        void'(window_count.pop_front());
        void'(window_offset.pop_front());
      end else if (epoch_cycle() >= window_first[0]) begin
        expected = expected_dac[window_offset[0] + epoch_cycle() - window_first[0]];
        lane_ok[0] = dac_valid === expected[32] && dac_data[15:0] === expected[15:0];
        lane_ok[1] = dac_valid === expected[32] && dac_data[31:16] === expected[31:16];
        if (!lane_ok[0] || !lane_ok[1]) begin
          fail_sample($sformatf("DAC at epoch cycle %0d (timebase %08h): expected valid %b data %08h, seen valid %b data %08h",
                                epoch_cycle(), timebase_now, expected[32], expected[31:0], dac_valid, dac_data));
        end
        if (sustained) begin
          sustained_samples += int'(lane_ok[0] && expected[33]) + int'(lane_ok[1] && expected[34]);
        end
        if (epoch_cycle() == window_first[0] + window_count[0] - 1) begin
          void'(window_first.pop_front());
          void'(window_count.pop_front());
          void'(window_offset.pop_front());
        end
      end
    end

    if (reference_known && quiet_first.size() > 0 && epoch_cycle() >= quiet_first[0]) begin
      if (dac_valid !== quiet_valid[0] || dac_data !== 32'h0) begin
        fail_sample($sformatf("DAC not quiet at epoch cycle %0d: valid %b data %08h, expected valid %b", epoch_cycle(), dac_valid,
                              dac_data, quiet_valid[0]));
      end
      if (epoch_cycle() >= quiet_first[0] + quiet_count[0] - 1) begin
        void'(quiet_first.pop_front());
        void'(quiet_count.pop_front());
        void'(quiet_valid.pop_front());
      end
    end

    // outside the checked windows too, the port shows no sample while dac_valid is low
    if (dac_valid !== 1'b1 && (dac_valid !== 1'b0 || dac_data !== 32'h0)) begin
      fail_sample($sformatf("DAC shows valid %b data %08h", dac_valid, dac_data));
    end

    // sustained window for the throughput figures
    if (reference_known && window_starts.size() > 0 && epoch_cycle() == window_starts[0]) begin
      if (window_kinds[0] == 0) begin
        sustained = 1'b1;
        sustained_figures = window_figures[0];
        sustained_cycles = 0;
        sustained_samples = 0;
        sustained_starts = 0;
        $display("FIGURE window_start_ns %0.1f", $realtime);
      end else begin
        sustained = 1'b0;
        $display("FIGURE window_end_ns %0.1f", $realtime);
        if (sustained_figures) begin
          if (sustained_starts > 1) begin
            $display("FIGURE segment_interval_cycles %0.2f",
                     real'(sustained_last_start - sustained_first_start) / real'(sustained_starts - 1));
          end
          $display("FIGURE dac_samples_per_cycle %0.3f", real'(sustained_samples) / real'(sustained_cycles));
        end
      end
      void'(window_starts.pop_front());
      void'(window_kinds.pop_front());
      void'(window_figures.pop_front());
    end
    if (sustained) begin
      sustained_cycles++;
    end

    // slot stream for the probes
    slots[(2 * cycle) % SLOTS] = dac_data[15:0];
    slots[(2 * cycle + 1) % SLOTS] = dac_data[31:16];
    for (index = 0; index < PROBES; index++) begin
      if (!probe_active[index]) begin
        continue;
      end
      if (!probe_started[index]) begin
        if (timebase_known && timebase_now == probe_start[index]) begin
          probe_started[index] = 1'b1;
          probe_first_cycle[index] = cycle;
        end else if (cycle - probe_dispatched[index] > 400) begin
          fail($sformatf("timebase never reached the start %08h", probe_start[index]));
          probe_active[index] = 1'b0;
        end
        if (!probe_started[index]) begin
          continue;
        end
      end
      for (slot = 2 * cycle; slot <= 2 * cycle + 1; slot++) begin
        if (!probe_active[index] || slot < 2 * probe_first_cycle[index] + probe_lane[index] + probe_offset[index]) begin
          continue;
        end
        if (slot_at(slot) === probe_value[index] && slot_at(slot - 1) === probe_previous[index]) begin
          measured = slot - probe_lane[index] - probe_offset[index] - 2 * probe_first_cycle[index];
          probe_active[index] = 1'b0;
          if (measured % 2 != 0) begin
            fail($sformatf("segment %08h arrived on the wrong lane", probe_start[index]));
          end else begin
            measured = measured / 2;
            probes_measured++;
            if (latency < 0) begin
              latency = measured;
            end else if (measured != latency) begin
              fail($sformatf("segment %08h latency %0d, earlier segments %0d", probe_start[index], measured, latency));
            end
            if (sustained) begin
              if (sustained_starts == 0) begin
                sustained_first_start = probe_first_cycle[index];
              end
              sustained_last_start = probe_first_cycle[index];
              sustained_starts++;
            end
          end
        end
      end
      if (probe_active[index] && cycle - probe_first_cycle[index] > 40) begin
        fail($sformatf("first sample of segment %08h never seen", probe_start[index]));
        probe_active[index] = 1'b0;
      end
    end
  endtask

  function automatic access_t make_access(logic [191:0] op, logic [7:0] kind);
    access_t access;
    access.flags = op[191:176];
    access.kind = kind;
    access.address = op[111:96];
    access.control = op[95:64];
    access.data = op[63:32];
    access.mask = op[31:0];
    return access;
  endfunction

  task automatic start_probe(logic [191:0] op);
    int index;
    index = probe_next;
    if (probe_active[index]) begin
      fail("too many probes in flight");
    end
    probe_active[index] = 1'b1;
    probe_started[index] = 1'b0;
    probe_start[index] = op[63:32];
    probe_lane[index] = int'(op[103:96]);
    probe_offset[index] = int'(op[111:104]);
    probe_value[index] = op[95:80];
    probe_previous[index] = op[79:64];
    probe_dispatched[index] = cycle;
    probe_next = (probe_next + 1) % PROBES;
  endtask

  // The core leaves reset at the fourth edge after rst_core_n rises, so the timebase reads 0
  // in that cycle and counts from there.
  function automatic void release_timebase();
    load_cycles.push_back(cycle + 4);
    load_values.push_back(32'h0);
  endfunction

  function automatic bit resets_idle();
    return core_reset_left == 0 && axi_reset_left == 0 && cmd_reset_left == 0;
  endfunction

  function automatic bit checks_done();
    int index;
    for (index = 0; index < PROBES; index++) begin
      if (probe_active[index]) begin
        return 1'b0;
      end
    end
    return window_first.size() == 0 && quiet_first.size() == 0 && window_starts.size() == 0;
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    if (probes_measured > 0) begin
      $display("FIGURE match_latency_cycles %0d", latency);
    end
    if (command_queue.size() > 0 || command_holding) begin
      fail("commands left unsent");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, %0d DAC mismatches", test_name, errors, mismatches);
      $error("shiraz_awg_tb %s failed", test_name);
    end
    $finish;
  endtask

  task automatic dispatch();
    logic [191:0] op;
    int code;
    logic [15:0] flags;
    logic [31:0] time_field;
    int index;
    access_t access;
    bit ready;

    forever begin
      op = ops[op_index];
      code = int'(op[175:160]);
      flags = op[191:176];
      time_field = op[159:128];
      if (time_field == ASAP) begin
        ready = resets_idle() && (flags[FLAG_CONCURRENT] || axi_idle());
      end else begin
        if (!reference_known) begin
          fail("timed op before the first timebase load");
          finish_run();
        end
        ready = epoch_cycle() >= int'(time_field);
        if (ready && epoch_cycle() > int'(time_field) && code inside {OP_SYNC, OP_RESET, OP_CMD, OP_CMD_REPEAT}) begin
          fail($sformatf("op %0d dispatched %0d cycles late", op_index, epoch_cycle() - int'(time_field)));
        end
      end
      if (code == OP_END) begin
        ready = ready && axi_idle() && checks_done();
      end
      if (!ready || finished) begin
        return;
      end

      case (code)
        OP_END: begin
          finish_run();
        end
        OP_WRITE: begin
          write_queue.push_back(make_access(op, ACCESS_PLAIN));
        end
        OP_READ: begin
          read_queue.push_back(make_access(op, ACCESS_PLAIN));
        end
        OP_READ_TB: begin
          access = make_access(op, ACCESS_TIMEBASE);
          access.address = ADDR_TIMEBASE;
          read_queue.push_back(access);
        end
        OP_SHAPE_LOAD: begin
          for (index = 0; index < int'(op[95:64]); index++) begin
            access = '0;
            access.control = 32'h0000_000F;
            access.address = ADDR_SHAPE + 16'((int'(op[127:96]) + index) * 8);
            access.data = bulk[int'(op[63:32]) + index][31:0];
            write_queue.push_back(access);
            access.address = access.address + 16'd4;
            access.data = bulk[int'(op[63:32]) + index][63:32];
            write_queue.push_back(access);
          end
        end
        OP_SHAPE_READBACK: begin
          for (index = 0; index < int'(op[95:64]); index++) begin
            access = '0;
            access.mask = 32'hFFFF_FFFF;
            access.address = ADDR_SHAPE + 16'((int'(op[127:96]) + index) * 8);
            access.data = bulk[int'(op[63:32]) + index][31:0];
            read_queue.push_back(access);
            access.address = access.address + 16'd4;
            access.data = bulk[int'(op[63:32]) + index][63:32];
            read_queue.push_back(access);
          end
        end
        OP_SYNC: begin
          sync_left = int'(op[127:96]);
          sync_value = op[63:32];
          if (flags[FLAG_REFERENCE]) begin
            reference_cycle = cycle + 2;
            reference_known = 1'b1;
          end
        end
        OP_CMD: begin
          command_queue.push_back(op[63:0]);
        end
        OP_CMD_REPEAT: begin
          for (index = 0; index < int'(op[127:96]); index++) begin
            command_queue.push_back(op[63:0]);
          end
        end
        OP_CHECK: begin
          window_first.push_back(int'(op[127:96]));
          window_count.push_back(int'(op[95:64]));
          window_offset.push_back(int'(op[63:32]));
        end
        OP_QUIET: begin
          quiet_first.push_back(int'(op[127:96]));
          quiet_count.push_back(int'(op[95:64]));
          quiet_valid.push_back(op[0]);
        end
        OP_PROBE: begin
          start_probe(op);
        end
        OP_WINDOW: begin
          window_kinds.push_back(int'(op[127:96]));
          window_starts.push_back(int'(op[95:64]));
          window_figures.push_back(flags[FLAG_FIGURES]);
        end
        OP_RESET: begin
          case (int'(op[127:96]))
            RESET_CORE: begin
              core_reset_left = int'(op[95:64]);
              rst_core_n = 1'b0;
              timebase_known = 1'b0;
              load_cycles.delete();
              load_values.delete();
            end
            RESET_AXI: begin
              axi_reset_left = int'(op[95:64]);
              rst_axi_n = 1'b0;
            end
            default: begin
              cmd_reset_left = int'(op[95:64]);
              rst_cmd_n = 1'b0;
              command_queue.delete();
            end
          endcase
        end
        OP_CMD_MARK: begin
          commands_marked = commands_accepted;
        end
        OP_CMD_FULL: begin
          $display("queue held %0d commands with cmd_ready low", commands_accepted - commands_marked);
          if (!(cmd_valid && cmd_ready === 1'b0)) begin
            fail("cmd_ready is not low with the queue full");
          end
          if (commands_accepted - commands_marked < int'(op[127:96])) begin
            fail("the queue took fewer commands than expected");
          end
        end
        default: begin
        end
      endcase
      op_index++;
    end
  endtask

  initial begin
    int index;
    for (index = 0; index < PROBES; index++) begin
      probe_active[index] = 1'b0;
    end
    wait (configured);
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cmd_n = 1'b1;
    release_timebase();
    watchdog_cycles = int'(ops[0][127:96]);
    forever begin
      @(negedge clk_core);
      cycle++;

      // timebase mirror for the cycle now running
      if (load_cycles.size() > 0 && load_cycles[0] == cycle) begin
        timebase_now = load_values[0];
        timebase_known = 1'b1;
        void'(load_cycles.pop_front());
        void'(load_values.pop_front());
      end else begin
        timebase_now = timebase_now + 32'd1;
      end

      monitor();

      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          rst_core_n = 1'b1;
          release_timebase();
        end
      end
      if (axi_reset_left > 0) begin
        axi_reset_left--;
        if (axi_reset_left == 0) begin
          rst_axi_n = 1'b1;
        end
      end
      if (cmd_reset_left > 0) begin
        cmd_reset_left--;
        if (cmd_reset_left == 0) begin
          rst_cmd_n = 1'b1;
        end
      end

      dispatch();

      // a load sampled at the next edge shows in the cycle after it
      if (sync_left > 0) begin
        timebase_sync = 1'b1;
        load_cycles.push_back(cycle + 2);
        load_values.push_back(sync_value);
        sync_left--;
      end else begin
        timebase_sync = 1'b0;
      end

      if (cycle > watchdog_cycles && !finished) begin
        fail($sformatf("watchdog after %0d cycles at op %0d", cycle, op_index));
        finish_run();
      end
    end
  end

endmodule
