`timescale 1ps / 1ps

module four_state_reset_tb;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 256;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_cmd = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_cmd_n = 1'b0;

  logic        cmd_ready;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [1:0]  axi_bresp;
  logic [1:0]  axi_rresp;
  logic [31:0] axi_rdata;
  logic [31:0] dac_data;
  logic        dac_valid;
  logic [19:0] scan_out;

  shiraz_awg dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_cmd       (clk_cmd),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_cmd_n     (rst_cmd_n),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (64'd0),
    .axi_awvalid   (1'b0),
    .axi_wvalid    (1'b0),
    .axi_bready    (1'b0),
    .axi_arvalid   (1'b0),
    .axi_rready    (1'b0),
    .axi_awaddr    (16'd0),
    .axi_araddr    (16'd0),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_awready   (axi_awready),
    .axi_wready    (axi_wready),
    .axi_bvalid    (axi_bvalid),
    .axi_arready   (axi_arready),
    .axi_rvalid    (axi_rvalid),
    .axi_bresp     (axi_bresp),
    .axi_rresp     (axi_rresp),
    .axi_rdata     (axi_rdata),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .timebase_sync (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // clk_axi toggles on every clk_core rising edge, so that its rising edges coincide with every
  // other one of clk_core in the same time step
  initial begin
    forever begin
      #500;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #500;
      clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #667;
      clk_cmd = 1'b1;
      #666;
      clk_cmd = 1'b0;
    end
  end

  localparam int SIGNALS = 12;
  string names [SIGNALS] = '{"cmd_ready", "dac_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
                             "axi_rvalid", "axi_bresp", "axi_rresp", "scan_out", "dac_data (data)", "axi_rdata (data)"};
  int unknown [SIGNALS];
  logic [SIGNALS-1:0] sample_unknown;

  always_comb begin
    sample_unknown[0] = $isunknown(cmd_ready);
    sample_unknown[1] = $isunknown(dac_valid);
    sample_unknown[2] = $isunknown(axi_awready);
    sample_unknown[3] = $isunknown(axi_wready);
    sample_unknown[4] = $isunknown(axi_bvalid);
    sample_unknown[5] = $isunknown(axi_arready);
    sample_unknown[6] = $isunknown(axi_rvalid);
    sample_unknown[7] = $isunknown(axi_bresp);
    sample_unknown[8] = $isunknown(axi_rresp);
    sample_unknown[9] = $isunknown(scan_out);
    sample_unknown[10] = $isunknown(dac_data);
    sample_unknown[11] = $isunknown(axi_rdata);
  end

  // Outputs are sampled at the falling edge of clk_core, which lies half a period from the
  // edges of clk_axi and clear of most clk_cmd edges. cmd_ready is sampled at clk_cmd's own
  // falling edge as well.
  int cmd_samples;
  int cmd_unknown;
  bit checking = 1'b0;

  always @(negedge clk_cmd) begin
    if (checking) begin
      cmd_samples++;
      if ($isunknown(cmd_ready)) begin
        cmd_unknown++;
      end
    end
  end

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  initial begin
    bit failed;

    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_cmd_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    checking = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      for (int index = 0; index < SIGNALS; index++) begin
        if (sample_unknown[index]) begin
          unknown[index]++;
        end
      end
    end
    checking = 1'b0;

    // axi_rdata is reported only, because it carries no data before the first read
    failed = 1'b0;
    for (int index = 0; index < SIGNALS; index++) begin
      bit reported_only;
      reported_only = names[index] == "axi_rdata (data)";
      $display("%s unknown in %0d of %0d cycles   limit 0   %s", padded(names[index], 24), unknown[index], CHECK_CYCLES,
               reported_only ? "INFO" : (unknown[index] == 0 ? "PASS" : "FAIL"));
      if (!reported_only && unknown[index] != 0) begin
        failed = 1'b1;
      end
    end
    $display("%s unknown in %0d of %0d clk_cmd cycles   limit 0   %s", padded("cmd_ready at clk_cmd", 24), cmd_unknown,
             cmd_samples, cmd_unknown == 0 && cmd_samples > 0 ? "PASS" : "FAIL");
    if (cmd_unknown != 0 || cmd_samples == 0) begin
      failed = 1'b1;
    end

    if (failed) begin
      $error("four-state reset: an output is unknown after reset");
    end else begin
      $display("four-state reset: all passed");
    end
    $finish;
  end

endmodule
