`timescale 1ns/1ps

module two_kinds_tb;

  localparam int KINDS = 2;
  localparam int LP = 0;
  localparam int LONG = 1;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_PARAMS = 16'h0020;
  localparam logic [15:0] ADDR_SHAPE_SIZE = 16'h0028;
  localparam logic [15:0] ADDR_DESC = 16'h1000;
  localparam logic [15:0] ADDR_COEF = 16'h2000;
  localparam logic [15:0] ADDR_SHAPE = 16'h8000;

  localparam logic [31:0] START = 32'd300;
  localparam logic [15:0] GAIN_HALF = 16'h4000;
  localparam int SHAPE_LENGTH = 4;
  localparam logic signed [15:0] SHAPE [SHAPE_LENGTH] = '{16'sd1000, -16'sd2000, 16'sd3000, -16'sd4000};

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_cmd = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_cmd_n = 1'b0;
  logic timebase_sync = 1'b0;

  logic [KINDS-1:0] cmd_valid = '0;
  logic [63:0] cmd_data [KINDS];
  wire [KINDS-1:0] cmd_ready;
  logic [KINDS-1:0] axi_awvalid = '0;
  logic [15:0] axi_awaddr [KINDS];
  wire [KINDS-1:0] axi_awready;
  logic [KINDS-1:0] axi_wvalid = '0;
  logic [31:0] axi_wdata [KINDS];
  wire [KINDS-1:0] axi_wready;
  wire [KINDS-1:0] axi_bvalid;
  wire [1:0] axi_bresp [KINDS];
  logic [KINDS-1:0] axi_bready = '0;
  logic [KINDS-1:0] axi_arvalid = '0;
  logic [15:0] axi_araddr [KINDS];
  wire [KINDS-1:0] axi_arready;
  wire [KINDS-1:0] axi_rvalid;
  wire [31:0] axi_rdata [KINDS];
  wire [1:0] axi_rresp [KINDS];
  logic [KINDS-1:0] axi_rready = '0;
  wire [31:0] dac_data [KINDS];
  wire [KINDS-1:0] dac_valid;
  wire [19:0] scan_out [KINDS];

  shiraz_awg u_lp (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_cmd(clk_cmd),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .rst_cmd_n(rst_cmd_n),
    .cmd_valid(cmd_valid[LP]),
    .cmd_ready(cmd_ready[LP]),
    .cmd_data(cmd_data[LP]),
    .axi_awvalid(axi_awvalid[LP]),
    .axi_awready(axi_awready[LP]),
    .axi_awaddr(axi_awaddr[LP]),
    .axi_wvalid(axi_wvalid[LP]),
    .axi_wready(axi_wready[LP]),
    .axi_wdata(axi_wdata[LP]),
    .axi_wstrb(4'hF),
    .axi_bvalid(axi_bvalid[LP]),
    .axi_bready(axi_bready[LP]),
    .axi_bresp(axi_bresp[LP]),
    .axi_arvalid(axi_arvalid[LP]),
    .axi_arready(axi_arready[LP]),
    .axi_araddr(axi_araddr[LP]),
    .axi_rvalid(axi_rvalid[LP]),
    .axi_rready(axi_rready[LP]),
    .axi_rdata(axi_rdata[LP]),
    .axi_rresp(axi_rresp[LP]),
    .dac_data(dac_data[LP]),
    .dac_valid(dac_valid[LP]),
    .timebase_sync(timebase_sync),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out[LP])
  );

  shiraz_awg_long u_long (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_cmd(clk_cmd),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .rst_cmd_n(rst_cmd_n),
    .cmd_valid(cmd_valid[LONG]),
    .cmd_ready(cmd_ready[LONG]),
    .cmd_data(cmd_data[LONG]),
    .axi_awvalid(axi_awvalid[LONG]),
    .axi_awready(axi_awready[LONG]),
    .axi_awaddr(axi_awaddr[LONG]),
    .axi_wvalid(axi_wvalid[LONG]),
    .axi_wready(axi_wready[LONG]),
    .axi_wdata(axi_wdata[LONG]),
    .axi_wstrb(4'hF),
    .axi_bvalid(axi_bvalid[LONG]),
    .axi_bready(axi_bready[LONG]),
    .axi_bresp(axi_bresp[LONG]),
    .axi_arvalid(axi_arvalid[LONG]),
    .axi_arready(axi_arready[LONG]),
    .axi_araddr(axi_araddr[LONG]),
    .axi_rvalid(axi_rvalid[LONG]),
    .axi_rready(axi_rready[LONG]),
    .axi_rdata(axi_rdata[LONG]),
    .axi_rresp(axi_rresp[LONG]),
    .dac_data(dac_data[LONG]),
    .dac_valid(dac_valid[LONG]),
    .timebase_sync(timebase_sync),
    .scan_en(1'b0),
    .scan_in(20'b0),
    .scan_out(scan_out[LONG])
  );

  string names [KINDS] = '{"release 3.0", "release 4.0"};
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("TWO KINDS FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  // clk_axi rises with every other clk_core rising edge, clk_cmd at its own phase
  always begin
    #0.5 clk_core = 1'b1;
    clk_axi = ~clk_axi;
    #0.5 clk_core = 1'b0;
  end

  initial begin
    #0.217;
    forever begin
      #0.667 clk_cmd = 1'b1;
      #0.666 clk_cmd = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      $error("two_kinds_tb failed");
      $finish;
    end
  end

  // register port

  task automatic write(int kind, logic [15:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY);
    @(posedge clk_axi);
    axi_awaddr[kind] <= address;
    axi_wdata[kind] <= data;
    axi_awvalid[kind] <= 1'b1;
    axi_wvalid[kind] <= 1'b1;
    do @(posedge clk_axi); while (axi_awready[kind] !== 1'b1);
    axi_awvalid[kind] <= 1'b0;
    axi_wvalid[kind] <= 1'b0;
    axi_bready[kind] <= 1'b1;
    do @(posedge clk_axi); while (axi_bvalid[kind] !== 1'b1);
    axi_bready[kind] <= 1'b0;
    if (axi_bresp[kind] !== expected) begin
      fail($sformatf("%s: write %04h answered %b, expected %b", names[kind], address, axi_bresp[kind], expected));
    end
  endtask

  task automatic read(int kind, logic [15:0] address, logic [31:0] expected, logic [1:0] response = RESP_OKAY);
    @(posedge clk_axi);
    axi_araddr[kind] <= address;
    axi_arvalid[kind] <= 1'b1;
    do @(posedge clk_axi); while (axi_arready[kind] !== 1'b1);
    axi_arvalid[kind] <= 1'b0;
    axi_rready[kind] <= 1'b1;
    do @(posedge clk_axi); while (axi_rvalid[kind] !== 1'b1);
    axi_rready[kind] <= 1'b0;
    if (axi_rresp[kind] !== response || axi_rdata[kind] !== expected) begin
      fail($sformatf("%s: read %04h gave %b %08h, expected %b %08h", names[kind], address, axi_rresp[kind],
                     axi_rdata[kind], response, expected));
    end
  endtask

  task automatic send(int kind, logic [63:0] command);
    @(posedge clk_cmd);
    cmd_data[kind] <= command;
    cmd_valid[kind] <= 1'b1;
    do @(posedge clk_cmd); while (cmd_ready[kind] !== 1'b1);
    cmd_valid[kind] <= 1'b0;
  endtask

  // one short segment

  function automatic logic [63:0] shape_word();
    logic [63:0] word;
    for (int index = 0; index < SHAPE_LENGTH; index++) begin
      word[16 * index +: 16] = SHAPE[index];
    end
    return word;
  endfunction

  task automatic load(int kind);
    for (int tap = 0; tap < 5; tap++) begin
      write(kind, ADDR_COEF + 16'(4 * tap), tap == 0 ? 32'd16384 : 32'd0);
    end
    if (kind == LP) begin
      write(kind, ADDR_SHAPE, shape_word() & 32'hFFFF_FFFF);
      write(kind, ADDR_SHAPE + 16'd4, shape_word() >> 32);
      write(kind, ADDR_DESC, SHAPE_LENGTH << 13);
    end else begin
      write(kind, ADDR_SHAPE, shape_word() & 32'hFFFF_FFFF);
      write(kind, ADDR_SHAPE + 16'd4, shape_word() >> 32);
      write(kind, ADDR_SHAPE + 16'd8, 32'h0);
      write(kind, ADDR_SHAPE + 16'd12, 32'h0);
      write(kind, ADDR_DESC, SHAPE_LENGTH << 14);
    end
    write(kind, ADDR_DESC + 16'd4, 32'h0);
    write(kind, ADDR_CTRL, 32'h1);
  endtask

  // The pulse is sampled at the edge that begins cycle pulse_cycle + 1, so the timebase reads 0 in
  // the cycle after, and the first sample reaches the port when it reads START + 10.
  int pulse_cycle = 0;
  int first_cycle [KINDS];
  int seen [KINDS];

  always @(negedge clk_core) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      if (pulse_cycle > 0 && cycle >= pulse_cycle + 2) begin
        if (dac_valid[kind] === 1'b1 && dac_data[kind] !== 32'h0 && seen[kind] == 0) begin
          first_cycle[kind] = cycle;
        end
        if (first_cycle[kind] > 0 && seen[kind] < SHAPE_LENGTH) begin
          if ($signed(dac_data[kind][15:0]) !== SHAPE[seen[kind]] / 2
              || $signed(dac_data[kind][31:16]) !== SHAPE[seen[kind] + 1] / 2) begin
            fail($sformatf("%s: DAC %08h, expected samples %0d and %0d", names[kind], dac_data[kind],
                           SHAPE[seen[kind]] / 2, SHAPE[seen[kind] + 1] / 2));
          end
          seen[kind] += 2;
        end
      end
    end
  end

  initial begin
    first_cycle = '{0, 0};
    seen = '{0, 0};
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cmd_n = 1'b1;

    fork
      begin
        read(LP, ADDR_ID, 32'h5341_5705);
        read(LP, ADDR_PARAMS, 32'h100A_0A05);
        read(LP, ADDR_SHAPE_SIZE, 32'h0, RESP_SLVERR);
        load(LP);
      end
      begin
        read(LONG, ADDR_ID, 32'h5341_5705);
        read(LONG, ADDR_PARAMS, 32'h100A_0A05);
        read(LONG, ADDR_SHAPE_SIZE, 32'h0000_4000);
        load(LONG);
      end
    join

    @(negedge clk_core);
    pulse_cycle = cycle;
    timebase_sync = 1'b1;
    @(negedge clk_core);
    timebase_sync = 1'b0;
    fork
      send(LP, {START, 1'b0, 7'd0, GAIN_HALF, 4'd0, 4'd0});
      send(LONG, {START, 1'b0, 7'd0, GAIN_HALF, 4'd0, 4'd0});
    join
    repeat (int'(START) + 40) @(negedge clk_core);

    for (int kind = 0; kind < KINDS; kind++) begin
      if (seen[kind] < SHAPE_LENGTH) begin
        fail($sformatf("%s: the segment never reached the DAC", names[kind]));
      end else if (first_cycle[kind] != pulse_cycle + 2 + int'(START) + 10) begin
        fail($sformatf("%s: first sample in cycle %0d, expected %0d", names[kind], first_cycle[kind],
                       pulse_cycle + 2 + int'(START) + 10));
      end
    end
    if (errors == 0) begin
      $display("TWO KINDS PASS");
    end else begin
      $error("two_kinds_tb failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
