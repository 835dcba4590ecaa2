module shiraz_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // release synchronizer
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // stage2 falls asynchronously on assertion. The plain flops retime it, so
  // every reset path from here, in this domain or another, is a timed path,
  // and stage3 takes the metastability of a clear that lands near an edge.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign reset_out_n = stage4;

endmodule
