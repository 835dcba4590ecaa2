// Each fetcher requests the last word of a segment before the sequencer can write that engine's
// next context, so it never becomes free with a context already queued. The engine keeps a branch
// for that case, which coverage lists as unreached, and a run that takes it fails here. The check
// is bound into the engine, because the sign-off bench may not reach inside the design.
module shiraz_long_fetch_check (
  input logic       clk,
  input logic       rst_n,
  input logic       drop_pending,
  input logic       fetch_available,
  input logic [1:0] fetch_free
);

  int taken = 0;

  always @(posedge clk) begin
    if ((rst_n && !drop_pending && fetch_available && fetch_free != 2'b00) === 1'b1) begin
      taken++;
      if (taken <= 10) begin
        $display("FETCH CHECK FAIL %m: fetcher became free with a context already queued (%0t)", $realtime);
      end
      if (taken == 1) begin
        $error("fetcher became free with a context already queued");
      end
    end
  end

endmodule

bind shiraz_long_engine shiraz_long_fetch_check u_fetch_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .drop_pending    (drop_pending),
  .fetch_available (fetch_available),
  .fetch_free      (fetch_free)
);
