module shiraz_cmd_queue
  import shiraz_pkg::*;
(
  input  logic        clk_cmd,
  input  logic        rst_cmd_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop,
  output logic        queue_not_empty
);

  localparam int DEPTH = 64;

  function automatic logic [6:0] binary_to_gray(logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic        queue_rst_n;
  logic        write_rst_n;
  logic        read_rst_n;

  logic        accept;
  logic        input_valid;
  logic [63:0] input_data;
  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic [6:0]  write_pointer_gray;
  logic [6:0]  read_pointer_gray_seen;
  logic [6:0]  occupancy;
  logic        read_side_ready_seen;

  logic        read_side_ready;
  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic [6:0]  read_pointer_gray;
  logic [6:0]  write_pointer_gray_seen;
  logic        available;
  logic        fetch;
  logic        fetch_pending;
  logic [63:0] read_data;

  // Either reset clears the whole queue. Each side has its own synchronizer of
  // the combined reset, and the write side also waits for the read side to
  // report that it is out of reset before it raises cmd_ready.
  assign queue_rst_n = rst_cmd_n && rst_core_n;

  shiraz_reset_sync u_rst_cmd (
    .clk         (clk_cmd),
    .reset_in_n  (queue_rst_n),
    .reset_out_n (write_rst_n)
  );

  shiraz_reset_sync u_rst_queue (
    .clk         (clk_core),
    .reset_in_n  (queue_rst_n),
    .reset_out_n (read_rst_n)
  );

  // write side input register
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk_cmd) begin
    if (cmd_ready) begin
      input_data <= cmd_data;
    end
  end

  // write pointer and space
  // Occupancy is taken against a read pointer that lags, which errs on the full
  // side. The command taken at this edge is allowed for by a select at the end,
  // the only input pin in the cone of cmd_ready.
  assign write_pointer_next = write_pointer + 7'd1;
  assign occupancy = write_pointer + 7'(input_valid) - gray_to_binary(read_pointer_gray_seen);

  always_ff @(posedge clk_cmd) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
      write_pointer <= '0;
      write_pointer_gray <= '0;
      cmd_ready <= 1'b0;
    end else begin
      input_valid <= accept;
      if (input_valid) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= binary_to_gray(write_pointer_next);
      end
      cmd_ready <= read_side_ready_seen && (accept ? occupancy < 7'(DEPTH - 1) : occupancy < 7'(DEPTH));
    end
  end

  // crossings
  shiraz_sync #(
    .WIDTH (7)
  ) u_sync_read_pointer (
    .clk      (clk_cmd),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_seen)
  );

  shiraz_sync #(
    .WIDTH (1)
  ) u_sync_read_ready (
    .clk      (clk_cmd),
    .data_in  (read_side_ready),
    .data_out (read_side_ready_seen)
  );

  shiraz_sync #(
    .WIDTH (7)
  ) u_sync_write_pointer (
    .clk      (clk_core),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_seen)
  );

  // storage
  shiraz_rf_64x64 u_rf (
    .write_clk     (clk_cmd),
    .write_enable  (input_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (input_data),
    .read_clk      (clk_core),
    .read_enable   (fetch),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

  // read side
  // read_pointer counts popped commands. The head entry keeps its slot until
  // it is popped, which makes the capacity exactly DEPTH.
  assign available = read_pointer_gray != write_pointer_gray_seen;
  assign fetch = read_side_ready && available && !head_valid && !fetch_pending;
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_side_ready <= 1'b0;
      read_pointer <= '0;
      read_pointer_gray <= '0;
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
      queue_not_empty <= 1'b0;
    end else begin
      read_side_ready <= 1'b1;
      fetch_pending <= fetch;
      queue_not_empty <= available;
      if (head_valid && pop) begin
        head_valid <= 1'b0;
        read_pointer <= read_pointer_next;
        read_pointer_gray <= binary_to_gray(read_pointer_next);
      end else if (fetch_pending) begin
        head_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_pending) begin
      head_data <= read_data;
    end
  end

endmodule
