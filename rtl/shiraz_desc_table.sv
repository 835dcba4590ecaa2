module shiraz_desc_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_read,
  input  logic [6:0]  desc_index,
  output logic [63:0] desc_data,

  input  logic        reg_desc_request,
  input  logic        reg_desc_write,
  input  logic [6:0]  reg_desc_index,
  input  logic [63:0] reg_desc_wdata,
  output logic        reg_desc_done,
  output logic [63:0] reg_desc_rdata
);

  logic        register_issue;
  logic        register_busy;
  logic        register_pending;
  logic        sequencer_pending;
  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_read_data;

  // sequencer before register access
  assign register_issue = reg_desc_request && !register_busy && !desc_read;

  assign macro_enable = desc_read || register_issue;
  assign macro_write = register_issue && reg_desc_write;
  assign macro_address = desc_read ? desc_index : reg_desc_index;

  shiraz_sram_128x64 u_sram (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (reg_desc_wdata),
    .read_data    (macro_read_data)
  );

  // access tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer_pending <= 1'b0;
      register_pending <= 1'b0;
      register_busy <= 1'b0;
      reg_desc_done <= 1'b0;
    end else begin
      sequencer_pending <= desc_read;
      register_pending <= register_issue;
      register_busy <= register_issue || (register_busy && !reg_desc_done);
      reg_desc_done <= register_pending;
    end
  end

  // read data registers
  always_ff @(posedge clk) begin
    if (sequencer_pending) begin
      desc_data <= macro_read_data;
    end
    if (register_pending && !reg_desc_write) begin
      reg_desc_rdata <= macro_read_data;
    end
  end

endmodule
