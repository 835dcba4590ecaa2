module shiraz_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  in_valid,
  input  logic [31:0] in_sample,
  input  logic [31:0] in_gain,
  output logic [1:0]  out_valid,
  output logic [31:0] out_sample,
  output logic        busy
);

  logic        [1:0]  stage1_valid;
  logic        [1:0]  stage2_valid;
  logic signed [23:0] stage1_product_low [2];
  logic signed [23:0] stage1_product_high [2];
  logic signed [31:0] stage2_product [2];
  logic        [15:0] limit [2];
  logic        [15:0] result [2];

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      out_valid <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

  assign busy = |{stage1_valid, stage2_valid, out_valid};

  // stage 1: partial products on the low and high gain bytes
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      stage1_product_low[l] <= $signed(in_sample[16*l +: 16]) * $signed({1'b0, in_gain[16*l +: 8]});
      stage1_product_high[l] <= $signed(in_sample[16*l +: 16]) * $signed(in_gain[16*l+8 +: 8]);
    end
  end

  // stage 2: product plus rounding constant
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      stage2_product[l] <= 32'(stage1_product_low[l]) + (32'(stage1_product_high[l]) <<< 8) + 32'sd16384;
    end
  end

  // stage 3: shift by 15, saturate
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      limit[l] = stage2_product[l][31] ? 16'h8000 : 16'h7fff;
      result[l] = (stage2_product[l][31] != stage2_product[l][30]) ? limit[l] : stage2_product[l][30:15];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      out_sample[16*l +: 16] <= (rst_n && stage2_valid[l]) ? result[l] : '0;
    end
  end

endmodule
