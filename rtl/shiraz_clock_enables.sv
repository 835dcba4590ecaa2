module shiraz_clock_enables
  import shiraz_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       queue_not_empty,
  input  logic       sequencer_busy,
  input  logic [1:0] wake_engine,
  input  logic [1:0] engine_active,
  input  logic       bank_access_waiting,
  input  logic       coef_write_waiting,
  input  logic [1:0] interp_busy,
  input  logic [1:0] gain_busy,

  output logic       enable_sequencer,
  output logic [1:0] enable_engine,
  output logic       enable_banks,
  output logic       enable_datapath,

  output logic       ready_sequencer,
  output logic [1:0] ready_engine,
  output logic       ready_banks,
  output logic       ready_datapath
);

  logic [1:0] engine_next;
  logic       engines_on;

  logic       sequencer_previous;
  logic [1:0] engine_previous;
  logic       banks_previous;
  logic       datapath_previous;

  assign engine_next = wake_engine | engine_active;
  assign engines_on = engine_next != '0 || enable_engine != '0;

  // These flops are clocked late as tree leaves, so each drives its gate with no logic between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_sequencer <= 1'b1;
      enable_engine <= 2'b11;
      enable_banks <= 1'b1;
      enable_datapath <= 1'b1;
    end else begin
      enable_sequencer <= queue_not_empty || sequencer_busy;
      enable_engine <= engine_next;
      enable_banks <= engines_on || bank_access_waiting;
      enable_datapath <= engines_on || interp_busy != '0 || gain_busy != '0 || coef_write_waiting;
    end
  end

  // enable seen at the last two edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer_previous <= 1'b1;
      engine_previous <= 2'b11;
      banks_previous <= 1'b1;
      datapath_previous <= 1'b1;
    end else begin
      sequencer_previous <= enable_sequencer;
      engine_previous <= enable_engine;
      banks_previous <= enable_banks;
      datapath_previous <= enable_datapath;
    end
  end

  assign ready_sequencer = enable_sequencer && sequencer_previous;
  assign ready_engine = enable_engine & engine_previous;
  assign ready_banks = enable_banks && banks_previous;
  assign ready_datapath = enable_datapath && datapath_previous;

endmodule
