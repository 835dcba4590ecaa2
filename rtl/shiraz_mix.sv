module shiraz_mix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [1:0]  engine0_valid,
  input  logic [31:0] engine0_sample,
  input  logic [1:0]  engine1_valid,
  input  logic [31:0] engine1_sample,
  output logic [31:0] dac_data,
  output logic        dac_valid
);

  logic signed [15:0] engine0_term [2];
  logic signed [15:0] engine1_term [2];
  logic signed [16:0] total [2];
  logic        [15:0] limit [2];
  logic        [15:0] mixed [2];
  logic               output_on;

  // per lane sum with saturation
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      engine0_term[l] = engine0_valid[l] ? $signed(engine0_sample[16*l +: 16]) : 16'sd0;
      engine1_term[l] = engine1_valid[l] ? $signed(engine1_sample[16*l +: 16]) : 16'sd0;
      total[l] = 17'(engine0_term[l]) + 17'(engine1_term[l]);
      limit[l] = total[l][16] ? 16'h8000 : 16'h7fff;
      mixed[l] = (total[l][16] != total[l][15]) ? limit[l] : total[l][15:0];
    end
  end

  // DAC port register
  // dac_data has no reset and takes zero through the mux while in reset or disabled.
  assign output_on = rst_n && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= enable;
    end
  end

  always_ff @(posedge clk) begin
    dac_data <= output_on ? {mixed[1], mixed[0]} : '0;
  end

endmodule
