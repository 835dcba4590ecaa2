module shiraz_axi_port
  import shiraz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic       waiting;
  logic       idle;
  logic       write_pending;
  logic       write_accepted;
  logic       read_accepted;
  logic       start;
  logic       finish;
  logic       finish_write;
  logic       finish_error;
  logic [1:0] finish_response;

  // transfer selection, write first
  assign idle = !axi_awready && !axi_arready && !waiting && !axi_bvalid && !axi_rvalid;
  assign write_pending = axi_awvalid && axi_wvalid;
  assign write_accepted = axi_awready && write_pending;
  assign read_accepted = axi_arready && axi_arvalid;
  assign start = write_accepted || read_accepted;

  // AWREADY and WREADY always rise together, so one flop drives both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= idle && core_rst_n && write_pending;
      axi_arready <= idle && core_rst_n && !write_pending && axi_arvalid;
    end
  end

  assign axi_wready = axi_awready;

  // request fields, held until the next transfer
  always_ff @(posedge clk) begin
    if (write_accepted) begin
      request_write <= 1'b1;
      request_address <= axi_awaddr;
      request_wdata <= axi_wdata;
      request_wstrb <= axi_wstrb;
    end else if (read_accepted) begin
      request_write <= 1'b0;
      request_address <= axi_araddr;
    end
  end

  // A transfer that sees the core in reset ends at once with SLVERR, even when
  // the acknowledge has arrived in the same cycle, because the core state that
  // the access touched is being cleared.
  assign finish = (start && !core_rst_n) || (waiting && (!core_rst_n || acknowledge_toggle == request_toggle));
  assign finish_write = waiting ? request_write : write_accepted;
  assign finish_error = !core_rst_n || acknowledge_error;
  assign finish_response = finish_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // handshake with the core
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (finish) begin
      waiting <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else if (finish && finish_write) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= finish_response;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= '0;
    end else if (finish && !finish_write) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= finish_response;
      axi_rdata <= finish_error ? '0 : acknowledge_rdata;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
