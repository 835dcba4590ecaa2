module shiraz_shape_store (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       read_request,
  input  logic [1:0][10:0] read_word,
  output logic [1:0]       read_grant,
  output logic [1:0][63:0] read_data,
  output logic [1:0]       read_data_valid,

  input  logic             reg_shape_request,
  input  logic             reg_shape_write,
  input  logic [10:0]      reg_shape_word,
  input  logic [63:0]      reg_shape_wdata,
  output logic             reg_shape_done,
  output logic [63:0]      reg_shape_rdata
);

  logic [1:0][7:0]       engine_hit;
  logic [1:0][7:0]       engine_select;
  logic                  conflict;
  logic                  engine1_priority;
  logic                  register_wanted;
  logic [7:0]            register_select;
  logic                  register_issue;
  logic                  register_busy;
  logic                  register_pending;
  logic [7:0]            register_read_select;
  logic [63:0]           register_read_data;
  logic [7:0]            bank_enable;
  logic [7:0]            bank_write;
  logic [7:0][7:0]       bank_address;
  logic [7:0][63:0]      bank_read_data;
  logic [1:0][1:0][3:0]  stage1_select;
  logic [1:0][1:0][63:0] channel_data;
  logic [1:0][1:0][63:0] stage1_data;
  logic [1:0][1:0]       stage2_select;

  // bank decode
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      for (int bank = 0; bank < 8; bank++) begin
        engine_hit[engine][bank] = read_request[engine] && read_word[engine][2:0] == 3'(bank);
      end
    end
  end

  // The engine that lost the last conflict wins the next one. engine1_priority
  // starts at 0 and toggles on every conflict.
  assign conflict = read_request[0] && read_request[1] && read_word[0][2:0] == read_word[1][2:0];
  assign read_grant[0] = read_request[0] && !(conflict && engine1_priority);
  assign read_grant[1] = read_request[1] && !(conflict && !engine1_priority);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine1_priority <= 1'b0;
    end else if (conflict) begin
      engine1_priority <= !engine1_priority;
    end
  end

  // bank select, engines before register access
  assign register_wanted = reg_shape_request && !register_busy;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      engine_select[0][bank] = engine_hit[0][bank] && !(engine_hit[1][bank] && engine1_priority);
      engine_select[1][bank] = engine_hit[1][bank] && !(engine_hit[0][bank] && !engine1_priority);
      register_select[bank] = register_wanted && reg_shape_word[2:0] == 3'(bank) && !engine_hit[0][bank] && !engine_hit[1][bank];
    end
  end

  assign register_issue = |register_select;

  // Bank inputs go straight from the arbiter to the macros, unregistered,
  // because the two select stages of the read bus take the other two cycles.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_enable[bank] = engine_hit[0][bank] || engine_hit[1][bank] || register_select[bank];
      bank_write[bank] = register_select[bank] && reg_shape_write;
      if (engine_select[0][bank]) begin
        bank_address[bank] = read_word[0][10:3];
      end else if (engine_hit[1][bank]) begin
        bank_address[bank] = read_word[1][10:3];
      end else begin
        bank_address[bank] = reg_shape_word[10:3];
      end
    end
  end

  shiraz_sram_256x64 u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (reg_shape_wdata),
    .read_data    (bank_read_data[0])
  );

  shiraz_sram_256x64 u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (reg_shape_wdata),
    .read_data    (bank_read_data[1])
  );

  shiraz_sram_256x64 u_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (reg_shape_wdata),
    .read_data    (bank_read_data[2])
  );

  shiraz_sram_256x64 u_bank3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (reg_shape_wdata),
    .read_data    (bank_read_data[3])
  );

  shiraz_sram_256x64 u_bank4 (
    .clk          (clk),
    .chip_enable  (bank_enable[4]),
    .write_enable (bank_write[4]),
    .address      (bank_address[4]),
    .write_data   (reg_shape_wdata),
    .read_data    (bank_read_data[4])
  );

  shiraz_sram_256x64 u_bank5 (
    .clk          (clk),
    .chip_enable  (bank_enable[5]),
    .write_enable (bank_write[5]),
    .address      (bank_address[5]),
    .write_data   (reg_shape_wdata),
    .read_data    (bank_read_data[5])
  );

  shiraz_sram_256x64 u_bank6 (
    .clk          (clk),
    .chip_enable  (bank_enable[6]),
    .write_enable (bank_write[6]),
    .address      (bank_address[6]),
    .write_data   (reg_shape_wdata),
    .read_data    (bank_read_data[6])
  );

  shiraz_sram_256x64 u_bank7 (
    .clk          (clk),
    .chip_enable  (bank_enable[7]),
    .write_enable (bank_write[7]),
    .address      (bank_address[7]),
    .write_data   (reg_shape_wdata),
    .read_data    (bank_read_data[7])
  );

  // Channel 0 faces banks 0 to 3 and channel 1 banks 4 to 7. Each channel has
  // its own registered one-hot select per engine, so the first stage is a
  // local and-or of four macro outputs.
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      for (int channel = 0; channel < 2; channel++) begin
        channel_data[engine][channel] = '0;
        for (int bank = 0; bank < 4; bank++) begin
          channel_data[engine][channel] |= {64{stage1_select[engine][channel][bank]}} & bank_read_data[4*channel+bank];
        end
      end
    end
  end

  // read bus selects and valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_select <= '0;
      stage2_select <= '0;
      read_data_valid <= '0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        for (int channel = 0; channel < 2; channel++) begin
          stage1_select[engine][channel] <= engine_select[engine][4*channel +: 4];
          stage2_select[engine][channel] <= |stage1_select[engine][channel];
        end
        read_data_valid[engine] <= |stage2_select[engine];
      end
    end
  end

  // read bus data
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (|stage1_select[engine][channel]) begin
          stage1_data[engine][channel] <= channel_data[engine][channel];
        end
      end
      if (stage2_select[engine][0]) begin
        read_data[engine] <= stage1_data[engine][0];
      end else if (stage2_select[engine][1]) begin
        read_data[engine] <= stage1_data[engine][1];
      end
    end
  end

  // register access
  always_comb begin
    register_read_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      register_read_data |= {64{register_read_select[bank]}} & bank_read_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_read_select <= '0;
      register_pending <= 1'b0;
      register_busy <= 1'b0;
      reg_shape_done <= 1'b0;
    end else begin
      register_read_select <= register_select;
      register_pending <= register_issue;
      register_busy <= register_issue || (register_busy && !reg_shape_done);
      reg_shape_done <= register_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (register_pending && !reg_shape_write) begin
      reg_shape_rdata <= register_read_data;
    end
  end

endmodule
