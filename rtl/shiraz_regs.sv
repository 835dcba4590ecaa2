module shiraz_regs
  import shiraz_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,

  input  logic                  request_toggle,
  input  logic                  request_write,
  input  logic [15:0]           request_address,
  input  logic [31:0]           request_wdata,
  input  logic [3:0]            request_wstrb,
  output logic                  acknowledge_toggle,
  output logic [31:0]           acknowledge_rdata,
  output logic                  acknowledge_error,

  output logic                  enable,
  output logic [31:0]           load_value,
  input  logic [31:0]           timebase,
  input  logic [3:0]            late_add,
  input  logic                  collision_add,
  input  logic                  bad_add,
  input  logic                  underrun,
  input  logic [1:0]            engine_active,
  input  logic                  queue_not_empty,

  output logic                  reg_desc_request,
  output logic                  reg_desc_write,
  output logic [6:0]            reg_desc_index,
  output logic [63:0]           reg_desc_wdata,
  input  logic                  reg_desc_done,
  input  logic [63:0]           reg_desc_rdata,

  output logic                  bank_access_waiting,
  input  logic                  ready_banks,
  output logic                  reg_shape_request,
  output logic                  reg_shape_write,
  output logic [10:0]           reg_shape_word,
  output logic [63:0]           reg_shape_wdata,
  input  logic                  reg_shape_done,
  input  logic [63:0]           reg_shape_rdata,

  output logic                  coef_write_waiting,
  input  logic                  ready_datapath,
  output logic                  coef_write,
  output logic [3:0]            coef_phase,
  output logic [2:0]            coef_tap,
  output logic [15:0]           coef_wdata,
  input  logic [16*TAPS*16-1:0] coefficients
);

  localparam int REGISTER_ID = 0;
  localparam int REGISTER_CTRL = 1;
  localparam int REGISTER_STATUS = 2;
  localparam int REGISTER_LATE_COUNT = 3;
  localparam int REGISTER_COLLISION_COUNT = 4;
  localparam int REGISTER_BAD_COUNT = 5;
  localparam int REGISTER_TIMEBASE_LOAD = 6;
  localparam int REGISTER_TIMEBASE = 7;
  localparam int REGISTER_PARAMS = 8;

  localparam logic [31:0] PARAMS_VALUE = {8'(LOOKAHEAD), 8'(MIN_LEAD), 8'(MATCH_LATENCY), 8'(TAPS)};

  logic        access_active;
  logic        access_waiting;
  logic        access_abandoned;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        request_new;
  logic        decode_cycle;

  logic        aligned;
  logic        select_register;
  logic [3:0]  register_index;
  logic        select_desc;
  logic        select_coef;
  logic        select_shape;
  logic        high_half;
  logic        strobe_error;
  logic        access_error;
  logic        staging_write;
  logic        register_write;
  logic [31:0] register_rdata;
  logic [15:0] coefficient_rdata;

  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  logic [31:0] desc_staging;
  logic [31:0] shape_staging;
  logic [3:0]  status_sticky;
  logic [3:0]  status_event;
  logic [3:0]  status_clear;
  logic [15:0] late_count;
  logic [15:0] collision_count;
  logic [15:0] bad_count;
  logic        late_clear;
  logic        collision_clear;
  logic        bad_clear;

  // request capture
  // A request is taken only while the port is out of reset, and only after the
  // previous access has ended, so an access left over from an AXI reset runs
  // out before the next request is seen.
  assign request_new = axi_rst_n && !access_active && request_toggle != acknowledge_toggle;
  assign decode_cycle = access_active && !access_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
    end else if (request_new) begin
      access_write <= request_write;
      access_address <= request_address;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      access_wdata <= request_wdata;
      access_wstrb <= request_wstrb;
    end
  end

  // address decode
  assign aligned = access_address[1:0] == 2'b00;
  assign register_index = access_address[5:2];
  assign select_register = aligned && access_address[15:6] == '0 && register_index <= 4'(REGISTER_PARAMS);
  assign select_desc = aligned && access_address[15:10] == 6'b000100;
  assign select_coef = aligned && access_address[15:9] == 7'b0010000 && access_address[4:2] < 3'(TAPS);
  assign select_shape = aligned && access_address[15:14] == 2'b10;
  assign high_half = access_address[2];
  assign strobe_error = access_write && access_wstrb != 4'hF;
  assign access_error = strobe_error || !(select_register || select_desc || select_coef || select_shape);

  assign staging_write = decode_cycle && access_write && !access_error && (select_desc || select_shape) && !high_half;
  assign register_write = decode_cycle && access_write && !access_error && select_register;

  // register read data
  always_comb begin
    case (register_index)
      4'(REGISTER_ID): register_rdata = ID_VALUE | 32'(TAPS);
      4'(REGISTER_CTRL): register_rdata = {31'b0, enable};
      4'(REGISTER_STATUS): register_rdata = {21'b0, queue_not_empty, engine_active, 4'b0, status_sticky};
      4'(REGISTER_LATE_COUNT): register_rdata = {16'b0, late_count};
      4'(REGISTER_COLLISION_COUNT): register_rdata = {16'b0, collision_count};
      4'(REGISTER_BAD_COUNT): register_rdata = {16'b0, bad_count};
      4'(REGISTER_TIMEBASE_LOAD): register_rdata = load_value;
      4'(REGISTER_TIMEBASE): register_rdata = timebase;
      4'(REGISTER_PARAMS): register_rdata = PARAMS_VALUE;
      default: register_rdata = '0;
    endcase
  end

  always_comb begin
    coefficient_rdata = '0;
    for (int p = 0; p < 16; p++) begin
      for (int t = 0; t < TAPS; t++) begin
        if (access_address[8:5] == 4'(p) && access_address[4:2] == 3'(t)) begin
          coefficient_rdata = coefficients[16*(p*TAPS+t) +: 16];
        end
      end
    end
  end

  // access sequencing
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = '0;
    if (decode_cycle) begin
      if (access_error) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end else if (select_register) begin
        finish = 1'b1;
        finish_rdata = access_write ? '0 : register_rdata;
      end else if (select_coef && !access_write) begin
        finish = 1'b1;
        finish_rdata = {16'b0, coefficient_rdata};
      end else if (staging_write) begin
        finish = 1'b1;
      end
    end else if (access_active) begin
      if (reg_desc_done) begin
        finish = 1'b1;
        finish_rdata = high_half ? reg_desc_rdata[63:32] : reg_desc_rdata[31:0];
      end else if (reg_shape_done) begin
        finish = 1'b1;
        finish_rdata = high_half ? reg_shape_rdata[63:32] : reg_shape_rdata[31:0];
      end else if (coef_write) begin
        finish = 1'b1;
      end
    end
    if (access_write) begin
      finish_rdata = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      access_waiting <= 1'b0;
      access_abandoned <= 1'b0;
    end else begin
      if (request_new) begin
        access_active <= 1'b1;
        access_waiting <= 1'b0;
        access_abandoned <= 1'b0;
      end else if (finish) begin
        access_active <= 1'b0;
        access_waiting <= 1'b0;
      end else if (decode_cycle) begin
        access_waiting <= 1'b1;
      end
      if (access_active && !axi_rst_n) begin
        access_abandoned <= 1'b1;
      end
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish && !access_abandoned) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_rdata <= '0;
      acknowledge_error <= 1'b0;
    end else if (finish) begin
      acknowledge_rdata <= finish_rdata;
      acknowledge_error <= finish_error;
    end
  end

  // descriptor window
  assign reg_desc_write = access_write;
  assign reg_desc_index = access_address[9:3];
  assign reg_desc_wdata = {access_wdata, desc_staging};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_desc_request <= 1'b0;
    end else if (reg_desc_done) begin
      reg_desc_request <= 1'b0;
    end else if (decode_cycle && !access_error && select_desc && !staging_write) begin
      reg_desc_request <= 1'b1;
    end
  end

  // shape window
  // The bank request is raised only once the bank gate has been open for a
  // cycle, and bank_access_waiting holds the gate open until the store is done.
  assign reg_shape_write = access_write;
  assign reg_shape_word = access_address[13:3];
  assign reg_shape_wdata = {access_wdata, shape_staging};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_access_waiting <= 1'b0;
      reg_shape_request <= 1'b0;
    end else if (reg_shape_done) begin
      bank_access_waiting <= 1'b0;
      reg_shape_request <= 1'b0;
    end else begin
      if (decode_cycle && !access_error && select_shape && !staging_write) begin
        bank_access_waiting <= 1'b1;
      end
      if (bank_access_waiting && ready_banks) begin
        reg_shape_request <= 1'b1;
      end
    end
  end

  // coefficient window
  assign coef_phase = access_address[8:5];
  assign coef_tap = access_address[4:2];
  assign coef_wdata = access_wdata[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write_waiting <= 1'b0;
      coef_write <= 1'b0;
    end else if (coef_write) begin
      coef_write_waiting <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      if (decode_cycle && !access_error && select_coef && access_write) begin
        coef_write_waiting <= 1'b1;
      end
      if (coef_write_waiting && ready_datapath) begin
        coef_write <= 1'b1;
      end
    end
  end

  // staging registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_staging <= '0;
      shape_staging <= '0;
    end else if (staging_write) begin
      if (select_desc) begin
        desc_staging <= access_wdata;
      end else begin
        shape_staging <= access_wdata;
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      load_value <= '0;
    end else if (register_write) begin
      if (register_index == 4'(REGISTER_CTRL)) begin
        enable <= access_wdata[0];
      end
      if (register_index == 4'(REGISTER_TIMEBASE_LOAD)) begin
        load_value <= access_wdata;
      end
    end
  end

  // sticky status, a new event wins over a clear
  assign status_event = {underrun, bad_add, collision_add, late_add != '0};
  assign status_clear = register_write && register_index == 4'(REGISTER_STATUS) ? access_wdata[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_event;
    end
  end

  // error counters, a write clears and the same cycle's events count after it
  assign late_clear = register_write && register_index == 4'(REGISTER_LATE_COUNT);
  assign collision_clear = register_write && register_index == 4'(REGISTER_COLLISION_COUNT);
  assign bad_clear = register_write && register_index == 4'(REGISTER_BAD_COUNT);

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic clear, logic [3:0] increment);
    logic [16:0] sum;
    sum = (clear ? 17'd0 : {1'b0, count}) + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_count <= '0;
      collision_count <= '0;
      bad_count <= '0;
    end else begin
      late_count <= saturating_add(late_count, late_clear, late_add);
      collision_count <= saturating_add(collision_count, collision_clear, {3'b0, collision_add});
      bad_count <= saturating_add(bad_count, bad_clear, {3'b0, bad_add});
    end
  end

endmodule
