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

  logic       sleep_sequencer;
  logic [1:0] sleep_engine;
  logic       sleep_banks;
  logic       sleep_datapath;

  logic       sequencer_previous;
  logic [1:0] engine_previous;
  logic       banks_previous;
  logic       datapath_previous;

  assign engine_next = wake_engine | engine_active;
  assign engines_on = engine_next != '0 || enable_engine != '0;

  // These flops are clocked late as tree leaves, so each drives its gate with no logic between.
  // They hold the sleep state, because the kit's flops have only an inverted output, which then
  // gives the enable without an inverter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_sequencer <= 1'b0;
      sleep_engine <= 2'b00;
      sleep_banks <= 1'b0;
      sleep_datapath <= 1'b0;
    end else begin
      sleep_sequencer <= !(queue_not_empty || sequencer_busy);
      sleep_engine <= ~engine_next;
      sleep_banks <= !(engines_on || bank_access_waiting);
      sleep_datapath <= !(engines_on || interp_busy != '0 || gain_busy != '0 || coef_write_waiting);
    end
  end

  assign enable_sequencer = !sleep_sequencer;
  assign enable_engine = ~sleep_engine;
  assign enable_banks = !sleep_banks;
  assign enable_datapath = !sleep_datapath;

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
