`timescale 1ps / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 20;
  localparam int PERIOD = 10000;
  localparam int WINDOW = 64;
  localparam int MARGIN = 8;
  localparam int CYCLES = LONGEST_CHAIN + MARGIN + WINDOW;

  logic test_clock = 1'b0;
  logic scan_en = 1'b1;
  logic reset_n = 1'b1;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic cmd_ready;
  logic dac_valid;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;
  logic [1:0] axi_bresp;
  logic [1:0] axi_rresp;

  shiraz_awg dut (
    .clk_core      (test_clock),
    .clk_axi       (test_clock),
    .clk_cmd       (test_clock),
    .rst_core_n    (reset_n),
    .rst_axi_n     (reset_n),
    .rst_cmd_n     (reset_n),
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
    .axi_rdata     (),
    .dac_data      (),
    .dac_valid     (dac_valid),
    .timebase_sync (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    forever begin
      #(PERIOD / 2);
      test_clock = ~test_clock;
    end
  end

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // a chain passes when a window of the pattern arrives after exactly its length in flops,
  // inverted as the netlist says
  function automatic bit arrives(int chain, int delay, bit inverted);
    for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
      if (seen[bit_index + delay][chain] !== (pattern[bit_index][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // xorshift, because the low bits of $random repeat too soon to tell one shift from the next
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit failed;
    logic [31:0] state;
    failed = 1'b0;
    state = 32'h2545_f491;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = next_state(state);
        pattern[cycle][chain] = state[31];
      end
    end

    // sample before driving, half a period from the rising edge that shifts
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clock);
      seen[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int found_delay;
      bit found_inverted;
      bit ok;
      found_delay = -1;
      found_inverted = 1'b0;
      for (int delay = 0; delay <= LONGEST_CHAIN + MARGIN && found_delay < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found_delay < 0; inverted++) begin
          if (arrives(chain, delay, inverted[0])) begin
            found_delay = delay;
            found_inverted = inverted[0];
          end
        end
      end
      ok = CHAIN_LENGTH[chain] >= 0 && found_delay == CHAIN_LENGTH[chain] && found_inverted == CHAIN_INVERTS[chain];
      if (found_delay < 0) begin
        $display("chain %2d  pattern never arrived  netlist %0d flops%s  FAIL", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? " inverting" : "");
      end else begin
        $display("chain %2d  arrived after %0d%s  netlist %0d flops%s  %s", chain, found_delay,
                 found_inverted ? " inverted" : "", CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? " inverting" : "",
                 ok ? "PASS" : "FAIL");
      end
      if (!ok) begin
        failed = 1'b1;
      end
    end

    // reset straight after the shift
    // Every flop holds scan data now, so each domain is reset before functional use, and the
    // control outputs must then show their reset values. +no_reset leaves the reset out, the
    // bad procedure on which this part must fail.
    scan_en = 1'b0;
    if (!$test$plusargs("no_reset")) begin
      reset_n = 1'b0;
      repeat (8) @(negedge test_clock);
      reset_n = 1'b1;
    end
    repeat (8) @(negedge test_clock);
    begin
      int wrong;
      wrong = 0;
      for (int cycle = 0; cycle < 32; cycle++) begin
        @(negedge test_clock);
        if ($isunknown(cmd_ready) || {dac_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== '0
            || {axi_bresp, axi_rresp} !== '0 || scan_out !== '0) begin
          wrong++;
        end
      end
      $display("reset after shift  control outputs off their reset values in %0d of 32 cycles  %s", wrong,
               wrong == 0 ? "PASS" : "FAIL");
      if (wrong != 0) begin
        failed = 1'b1;
      end
    end

    if (failed) begin
      $error("scan shift: a chain does not shift, or a reset after the shift does not act");
    end else begin
      $display("scan shift: all %0d chains passed, and the reset after the shift acted", CHAINS);
    end
    $finish;
  end

endmodule
