module shiraz_timebase
  import shiraz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timebase_sync,
  input  logic [31:0] load_value,
  output logic [31:0] timebase,
  output logic        timebase_loaded
);

  logic sync_sampled;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_sampled <= 1'b0;
    end else begin
      sync_sampled <= timebase_sync;
    end
  end

  // counter, every sampled-high edge loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timebase <= '0;
      timebase_loaded <= 1'b0;
    end else if (sync_sampled) begin
      timebase <= load_value;
      timebase_loaded <= 1'b1;
    end else begin
      timebase <= timebase + 32'd1;
      timebase_loaded <= 1'b0;
    end
  end

endmodule
