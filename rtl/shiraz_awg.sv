module shiraz_awg
  import shiraz_pkg::*;
#(
  parameter int TAPS = 5
) (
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

  output logic [31:0] dac_data,
  output logic        dac_valid,

  input  logic        timebase_sync,

  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic core_rst_n;
  logic axi_rst_n;

  // clocks
  logic clk_engine0;
  logic clk_engine1;
  logic clk_banks;
  logic clk_datapath;
  logic clk_sequencer;

  // regional enables
  logic       enable_sequencer;
  logic [1:0] enable_engine;
  logic       enable_banks;
  logic       enable_datapath;
  logic       ready_sequencer;
  logic [1:0] ready_engine;
  logic       ready_banks;
  logic       ready_datapath;
  logic [1:0] wake_engine;
  logic       sequencer_busy;
  logic [1:0] interp_busy;
  logic [1:0] gain_busy;

  // register handshake
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;

  // control and status
  logic        enable;
  logic [31:0] load_value;
  logic [31:0] timebase;
  logic        timebase_loaded;
  logic [3:0]  late_add;
  logic        collision_add;
  logic        bad_add;
  logic [1:0]  engine_underrun;
  logic        underrun;
  logic [1:0]  engine_active;

  // queue head
  logic        head_valid;
  logic [63:0] head_data;
  logic        pop;
  logic        queue_not_empty;

  // descriptor table
  logic        desc_read;
  logic [6:0]  desc_index;
  logic [63:0] desc_data;
  logic        reg_desc_request;
  logic        reg_desc_write;
  logic [6:0]  reg_desc_index;
  logic [63:0] reg_desc_wdata;
  logic        reg_desc_done;
  logic [63:0] reg_desc_rdata;

  // shape store
  logic             bank_access_waiting;
  logic             reg_shape_request;
  logic             reg_shape_write;
  logic [10:0]      reg_shape_word;
  logic [63:0]      reg_shape_wdata;
  logic             reg_shape_done;
  logic [63:0]      reg_shape_rdata;
  logic [1:0]       read_request;
  logic [1:0][10:0] read_word;
  logic [1:0]       read_grant;
  logic [1:0][63:0] read_data;
  logic [1:0]       read_data_valid;

  // contexts
  logic [1:0]       context_write;
  logic [31:0]      context_start;
  logic             context_lane;
  logic [13:0]      context_length;
  logic [12:0]      context_address;
  logic [3:0]       context_phase;
  logic [15:0]      context_gain;
  logic [1:0][2:0]  pending_count;
  logic [1:0][13:0] play_remaining;

  // coefficients
  logic                  coef_write_waiting;
  logic                  coef_write;
  logic [3:0]            coef_phase;
  logic [2:0]            coef_tap;
  logic [15:0]           coef_wdata;
  logic [16*TAPS*16-1:0] coefficients;

  // sample streams
  logic [1:0][1:0]       lane_valid;
  logic [1:0][1:0][15:0] lane_sample;
  logic [1:0][1:0][3:0]  lane_phase;
  logic [1:0][1:0][15:0] lane_gain;
  logic [1:0][1:0]       interp_valid;
  logic [1:0][31:0]      interp_sample;
  logic [1:0][31:0]      interp_gain;
  logic [1:0][1:0]       gain_valid;
  logic [1:0][31:0]      gain_sample;

  assign scan_out = '0;
  assign underrun = engine_underrun != '0;

  // reset synchronizers
  shiraz_reset_sync u_rst_core (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_rst_n)
  );

  shiraz_reset_sync u_rst_axi (
    .clk         (clk_axi),
    .reset_in_n  (rst_axi_n),
    .reset_out_n (axi_rst_n)
  );

  // regional clock gates
  shiraz_clock_enables u_clock_enables (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .queue_not_empty     (queue_not_empty),
    .sequencer_busy      (sequencer_busy),
    .wake_engine         (wake_engine),
    .engine_active       (engine_active),
    .bank_access_waiting (bank_access_waiting),
    .coef_write_waiting  (coef_write_waiting),
    .interp_busy         (interp_busy),
    .gain_busy           (gain_busy),
    .enable_sequencer    (enable_sequencer),
    .enable_engine       (enable_engine),
    .enable_banks        (enable_banks),
    .enable_datapath     (enable_datapath),
    .ready_sequencer     (ready_sequencer),
    .ready_engine        (ready_engine),
    .ready_banks         (ready_banks),
    .ready_datapath      (ready_datapath)
  );

  shiraz_clock_gate u_cg_engine0 (
    .clk         (clk_core),
    .enable      (enable_engine[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_engine0)
  );

  shiraz_clock_gate u_cg_engine1 (
    .clk         (clk_core),
    .enable      (enable_engine[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_engine1)
  );

  shiraz_clock_gate u_cg_banks (
    .clk         (clk_core),
    .enable      (enable_banks),
    .test_enable (scan_en),
    .gated_clk   (clk_banks)
  );

  shiraz_clock_gate u_cg_datapath (
    .clk         (clk_core),
    .enable      (enable_datapath),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  shiraz_clock_gate u_cg_sequencer (
    .clk         (clk_core),
    .enable      (enable_sequencer),
    .test_enable (scan_en),
    .gated_clk   (clk_sequencer)
  );

  // register port
  shiraz_axi_port u_axi_port (
    .clk                (clk_axi),
    .rst_n              (axi_rst_n),
    .core_rst_n         (core_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .acknowledge_error  (acknowledge_error)
  );

  shiraz_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .axi_rst_n           (axi_rst_n),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_wstrb       (request_wstrb),
    .acknowledge_toggle  (acknowledge_toggle),
    .acknowledge_rdata   (acknowledge_rdata),
    .acknowledge_error   (acknowledge_error),
    .enable              (enable),
    .load_value          (load_value),
    .timebase            (timebase),
    .late_add            (late_add),
    .collision_add       (collision_add),
    .bad_add             (bad_add),
    .underrun            (underrun),
    .engine_active       (engine_active),
    .queue_not_empty     (queue_not_empty),
    .reg_desc_request    (reg_desc_request),
    .reg_desc_write      (reg_desc_write),
    .reg_desc_index      (reg_desc_index),
    .reg_desc_wdata      (reg_desc_wdata),
    .reg_desc_done       (reg_desc_done),
    .reg_desc_rdata      (reg_desc_rdata),
    .bank_access_waiting (bank_access_waiting),
    .ready_banks         (ready_banks),
    .reg_shape_request   (reg_shape_request),
    .reg_shape_write     (reg_shape_write),
    .reg_shape_word      (reg_shape_word),
    .reg_shape_wdata     (reg_shape_wdata),
    .reg_shape_done      (reg_shape_done),
    .reg_shape_rdata     (reg_shape_rdata),
    .coef_write_waiting  (coef_write_waiting),
    .ready_datapath      (ready_datapath),
    .coef_write          (coef_write),
    .coef_phase          (coef_phase),
    .coef_tap            (coef_tap),
    .coef_wdata          (coef_wdata),
    .coefficients        (coefficients)
  );

  // command path
  shiraz_cmd_queue u_cmd_queue (
    .clk_cmd         (clk_cmd),
    .rst_cmd_n       (rst_cmd_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .queue_not_empty (queue_not_empty)
  );

  shiraz_timebase u_timebase (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .timebase_sync   (timebase_sync),
    .load_value      (load_value),
    .timebase        (timebase),
    .timebase_loaded (timebase_loaded)
  );

  shiraz_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk             (clk_sequencer),
    .rst_n           (core_rst_n),
    .timebase        (timebase),
    .timebase_loaded (timebase_loaded),
    .load_value      (load_value),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (pop),
    .desc_read       (desc_read),
    .desc_index      (desc_index),
    .desc_data       (desc_data),
    .ready_sequencer (ready_sequencer),
    .ready_engine    (ready_engine),
    .wake_engine     (wake_engine),
    .busy            (sequencer_busy),
    .context_write   (context_write),
    .context_start   (context_start),
    .context_lane    (context_lane),
    .context_length  (context_length),
    .context_address (context_address),
    .context_phase   (context_phase),
    .context_gain    (context_gain),
    .pending_count   (pending_count),
    .play_remaining  (play_remaining),
    .late_add        (late_add),
    .collision_add   (collision_add),
    .bad_add         (bad_add)
  );

  shiraz_desc_table u_desc_table (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .desc_read        (desc_read),
    .desc_index       (desc_index),
    .desc_data        (desc_data),
    .reg_desc_request (reg_desc_request),
    .reg_desc_write   (reg_desc_write),
    .reg_desc_index   (reg_desc_index),
    .reg_desc_wdata   (reg_desc_wdata),
    .reg_desc_done    (reg_desc_done),
    .reg_desc_rdata   (reg_desc_rdata)
  );

  // engines and shape banks
  shiraz_engine #(
    .TAPS (TAPS)
  ) u_engine0 (
    .clk             (clk_engine0),
    .rst_n           (core_rst_n),
    .timebase        (timebase),
    .drop_pending    (timebase_loaded),
    .context_write   (context_write[0]),
    .context_start   (context_start),
    .context_lane    (context_lane),
    .context_length  (context_length),
    .context_address (context_address),
    .context_phase   (context_phase),
    .context_gain    (context_gain),
    .pending_count   (pending_count[0]),
    .play_remaining  (play_remaining[0]),
    .active          (engine_active[0]),
    .read_request    (read_request[0]),
    .read_word       (read_word[0]),
    .read_grant      (read_grant[0]),
    .read_data       (read_data[0]),
    .read_data_valid (read_data_valid[0]),
    .lane_valid      (lane_valid[0]),
    .lane_sample     (lane_sample[0]),
    .lane_phase      (lane_phase[0]),
    .lane_gain       (lane_gain[0]),
    .underrun        (engine_underrun[0])
  );

  shiraz_engine #(
    .TAPS (TAPS)
  ) u_engine1 (
    .clk             (clk_engine1),
    .rst_n           (core_rst_n),
    .timebase        (timebase),
    .drop_pending    (timebase_loaded),
    .context_write   (context_write[1]),
    .context_start   (context_start),
    .context_lane    (context_lane),
    .context_length  (context_length),
    .context_address (context_address),
    .context_phase   (context_phase),
    .context_gain    (context_gain),
    .pending_count   (pending_count[1]),
    .play_remaining  (play_remaining[1]),
    .active          (engine_active[1]),
    .read_request    (read_request[1]),
    .read_word       (read_word[1]),
    .read_grant      (read_grant[1]),
    .read_data       (read_data[1]),
    .read_data_valid (read_data_valid[1]),
    .lane_valid      (lane_valid[1]),
    .lane_sample     (lane_sample[1]),
    .lane_phase      (lane_phase[1]),
    .lane_gain       (lane_gain[1]),
    .underrun        (engine_underrun[1])
  );

  shiraz_shape_store u_shape_store (
    .clk               (clk_banks),
    .rst_n             (core_rst_n),
    .read_request      (read_request),
    .read_word         (read_word),
    .read_grant        (read_grant),
    .read_data         (read_data),
    .read_data_valid   (read_data_valid),
    .reg_shape_request (reg_shape_request),
    .reg_shape_write   (reg_shape_write),
    .reg_shape_word    (reg_shape_word),
    .reg_shape_wdata   (reg_shape_wdata),
    .reg_shape_done    (reg_shape_done),
    .reg_shape_rdata   (reg_shape_rdata)
  );

  // interpolation, gain and mixing
  shiraz_coef_store #(
    .TAPS (TAPS)
  ) u_coef_store (
    .clk          (clk_datapath),
    .coef_write   (coef_write),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .coef_wdata   (coef_wdata),
    .coefficients (coefficients)
  );

  shiraz_interp #(
    .TAPS (TAPS)
  ) u_interp0 (
    .clk          (clk_datapath),
    .rst_n        (core_rst_n),
    .lane_valid   (lane_valid[0]),
    .lane_sample  (lane_sample[0]),
    .lane_phase   (lane_phase[0]),
    .lane_gain    (lane_gain[0]),
    .coefficients (coefficients),
    .out_valid    (interp_valid[0]),
    .out_sample   (interp_sample[0]),
    .out_gain     (interp_gain[0]),
    .busy         (interp_busy[0])
  );

  shiraz_interp #(
    .TAPS (TAPS)
  ) u_interp1 (
    .clk          (clk_datapath),
    .rst_n        (core_rst_n),
    .lane_valid   (lane_valid[1]),
    .lane_sample  (lane_sample[1]),
    .lane_phase   (lane_phase[1]),
    .lane_gain    (lane_gain[1]),
    .coefficients (coefficients),
    .out_valid    (interp_valid[1]),
    .out_sample   (interp_sample[1]),
    .out_gain     (interp_gain[1]),
    .busy         (interp_busy[1])
  );

  shiraz_gain u_gain0 (
    .clk        (clk_datapath),
    .rst_n      (core_rst_n),
    .in_valid   (interp_valid[0]),
    .in_sample  (interp_sample[0]),
    .in_gain    (interp_gain[0]),
    .out_valid  (gain_valid[0]),
    .out_sample (gain_sample[0]),
    .busy       (gain_busy[0])
  );

  shiraz_gain u_gain1 (
    .clk        (clk_datapath),
    .rst_n      (core_rst_n),
    .in_valid   (interp_valid[1]),
    .in_sample  (interp_sample[1]),
    .in_gain    (interp_gain[1]),
    .out_valid  (gain_valid[1]),
    .out_sample (gain_sample[1]),
    .busy       (gain_busy[1])
  );

  shiraz_mix u_mix (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .engine0_valid  (gain_valid[0]),
    .engine0_sample (gain_sample[0]),
    .engine1_valid  (gain_valid[1]),
    .engine1_sample (gain_sample[1]),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid)
  );

endmodule
