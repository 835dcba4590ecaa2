module shiraz_coef_store #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  coef_write,
  input  logic [3:0]            coef_phase,
  input  logic [2:0]            coef_tap,
  input  logic [15:0]           coef_wdata,
  output logic [16*TAPS*16-1:0] coefficients
);

  // a tap at or above TAPS matches no word, so the write is dropped
  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      for (int t = 0; t < TAPS; t++) begin
        if (coef_write && coef_phase == 4'(p) && coef_tap == 3'(t)) begin
          coefficients[16*(p*TAPS+t) +: 16] <= coef_wdata;
        end
      end
    end
  end

endmodule
