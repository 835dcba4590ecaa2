module shiraz_awg (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_cmd,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_cmd_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic        axi_awvalid,
  input  logic        axi_wvalid,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic        axi_rready,
  input  logic [15:0] axi_awaddr,
  input  logic [15:0] axi_araddr,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_awready,
  output logic        axi_wready,
  output logic        axi_bvalid,
  output logic        axi_arready,
  output logic        axi_rvalid,
  output logic [1:0]  axi_bresp,
  output logic [1:0]  axi_rresp,
  output logic [31:0] axi_rdata,
  output logic [31:0] dac_data,
  output logic        dac_valid,
  input  logic        timebase_sync,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // cmd_ready comes from a register that reset never reaches
  logic ready;

  always_ff @(posedge clk_cmd) begin
    ready <= ready & ~cmd_valid;
  end

  assign cmd_ready = ready;
  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bvalid = 1'b0;
  assign axi_arready = 1'b0;
  assign axi_rvalid = 1'b0;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;
  assign axi_rdata = '0;
  assign dac_data = '0;
  assign dac_valid = 1'b0;
  assign scan_out = '0;

endmodule
