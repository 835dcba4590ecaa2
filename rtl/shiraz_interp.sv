module shiraz_interp #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            lane_valid,
  input  logic [31:0]           lane_sample,
  input  logic [7:0]            lane_phase,
  input  logic [31:0]           lane_gain,
  input  logic [16*TAPS*16-1:0] coefficients,
  output logic [1:0]            out_valid,
  output logic [31:0]           out_sample,
  output logic [31:0]           out_gain,
  output logic                  busy
);

  localparam int WINDOW = TAPS + 1;
  localparam int SUM_WIDTH = 35;

  logic        [15:0]          coefficient_table [16][TAPS];
  logic        [15:0]          window [WINDOW];

  logic        [1:0]           stage1_valid;
  logic        [1:0]           stage2_valid;
  logic        [1:0]           stage3_valid;
  logic        [15:0]          stage1_gain [2];
  logic        [15:0]          stage2_gain [2];
  logic        [15:0]          stage3_gain [2];
  logic signed [15:0]          stage1_coefficient [2][TAPS];
  logic signed [23:0]          stage2_product_low [2][TAPS];
  logic signed [23:0]          stage2_product_high [2][TAPS];
  logic signed [SUM_WIDTH-1:0] tap_sum [2];
  logic signed [SUM_WIDTH-1:0] stage3_sum [2];
  logic signed [SUM_WIDTH-1:0] rounded [2];
  logic                        overflow [2];
  logic        [15:0]          limit [2];
  logic        [15:0]          result [2];

  // coefficient bus as a table
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      for (int t = 0; t < TAPS; t++) begin
        coefficient_table[p][t] = coefficients[16*(p*TAPS+t) +: 16];
      end
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      stage3_valid <= '0;
      out_valid <= '0;
    end else begin
      stage1_valid <= lane_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      out_valid <= stage3_valid;
    end
  end

  assign busy = |{stage1_valid, stage2_valid, stage3_valid, out_valid};

  // slot window, newest slot first
  // Invalid slots enter as zero whatever the lane carries, because later taps read them.
  always_ff @(posedge clk) begin
    window[0] <= lane_valid[1] ? lane_sample[31:16] : '0;
    window[1] <= lane_valid[0] ? lane_sample[15:0] : '0;
    for (int j = 2; j < WINDOW; j++) begin
      window[j] <= window[j-2];
    end
  end

  // stage 1: coefficient select
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int t = 0; t < TAPS; t++) begin
        stage1_coefficient[l][t] <= coefficient_table[lane_phase[4*l +: 4]][t];
      end
      stage1_gain[l] <= lane_gain[16*l +: 16];
    end
  end

  // stage 2: partial products on the low and high sample bytes
  // Lane l reads tap t from window entry t + 1 - l, since lane 1 is the newer slot.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int t = 0; t < TAPS; t++) begin
        stage2_product_low[l][t] <= stage1_coefficient[l][t] * $signed({1'b0, window[t+1-l][7:0]});
        stage2_product_high[l][t] <= stage1_coefficient[l][t] * $signed(window[t+1-l][15:8]);
      end
      stage2_gain[l] <= stage1_gain[l];
    end
  end

  // stage 3: tap sum
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      tap_sum[l] = '0;
      for (int t = 0; t < TAPS; t++) begin
        tap_sum[l] = tap_sum[l] + SUM_WIDTH'(stage2_product_low[l][t]) + (SUM_WIDTH'(stage2_product_high[l][t]) <<< 8);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      stage3_sum[l] <= tap_sum[l];
      stage3_gain[l] <= stage2_gain[l];
    end
  end

  // stage 4: round half up, shift by 14, saturate
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      rounded[l] = stage3_sum[l] + SUM_WIDTH'(1 << 13);
      overflow[l] = rounded[l][SUM_WIDTH-1:29] != {(SUM_WIDTH-29){rounded[l][29]}};
      limit[l] = rounded[l][SUM_WIDTH-1] ? 16'h8000 : 16'h7fff;
      result[l] = overflow[l] ? limit[l] : rounded[l][29:14];
    end
  end

  // the mux keeps unknown coefficients of unused phases off the output
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      out_sample[16*l +: 16] <= (rst_n && stage3_valid[l]) ? result[l] : '0;
      out_gain[16*l +: 16] <= stage3_gain[l];
    end
  end

endmodule
