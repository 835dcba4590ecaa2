module shiraz_sequencer
  import shiraz_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      timebase,
  input  logic             timebase_loaded,
  input  logic [31:0]      load_value,

  input  logic             head_valid,
  input  logic [63:0]      head_data,
  output logic             pop,

  output logic             desc_read,
  output logic [6:0]       desc_index,
  input  logic [63:0]      desc_data,

  input  logic             ready_sequencer,
  input  logic [1:0]       ready_engine,
  output logic [1:0]       wake_engine,
  output logic             busy,

  output logic [1:0]       context_write,
  output logic [31:0]      context_start,
  output logic             context_lane,
  output logic [13:0]      context_length,
  output logic [12:0]      context_address,
  output logic [3:0]       context_phase,
  output logic [15:0]      context_gain,
  input  logic [1:0][2:0]  pending_count,
  input  logic [1:0][13:0] play_remaining,

  output logic [3:0]       late_add,
  output logic             collision_add,
  output logic             bad_add
);

  localparam int INTERVAL_BITS = $clog2(SEQ_INTERVAL);

  // lead of the queue head
  logic [31:0] lead;
  logic [31:0] lead_loaded;
  logic [31:0] lead_now;
  logic        lead_valid;

  // examination
  logic       examine;
  logic       lead_late;
  logic       lead_near;
  logic       take;
  logic [5:0] first_slot;
  logic [1:0][13:0] booking_now;
  logic [1:0] fits;
  logic [1:0] room;
  logic [1:0] free;
  logic       prefer_now;
  logic       chosen_engine;
  logic [INTERVAL_BITS-1:0] interval;

  // command held between take and context write
  logic        held_valid;
  logic        writing;
  logic [31:0] held_start;
  logic        held_lane;
  logic [3:0]  held_phase;
  logic [15:0] held_gain;
  logic        held_use_default;
  logic [5:0]  held_first_slot;
  logic        held_engine;
  logic        held_free;
  logic        held_dropped;

  logic [13:0] descriptor_length;
  logic        descriptor_bad;
  logic        write_good;
  logic        write_now;
  logic        write_missed;
  logic        write_dropped;
  logic [3:0]  load_drops;

  // slot booking, relative to the first slot of the current cycle
  logic [1:0][13:0] booking;
  logic [1:0][13:0] booking_next;
  logic [1:0][13:0] booking_source;
  logic        prefer_one;
  logic        prefer_one_next;
  logic        book_valid;
  logic        book_engine;
  logic [5:0]  book_first_slot;
  logic [13:0] book_length;
  logic [13:0] booked_slots;

  // start + ~timebase is the lead in the next cycle unless that cycle loads the timebase.
  // A load cycle reads load_value, so start - load_value stands in for it then.
  always_ff @(posedge clk) begin
    lead <= head_data[63:32] + ~timebase;
    lead_loaded <= head_data[63:32] - load_value;
  end

  assign lead_now = timebase_loaded ? lead_loaded : lead;

  // A lead captured while the gate was opening may come from an edge that never arrived,
  // so it counts only after a cycle of ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= head_valid && !pop && ready_sequencer;
    end
  end

  // take or late
  assign examine = ready_sequencer && lead_valid && head_valid && interval == '0 && !held_valid && !writing;
  assign lead_late = $signed(lead_now) < $signed(32'(MIN_LEAD));
  assign lead_near = $signed(lead_now) <= $signed(32'(LOOKAHEAD));
  assign pop = examine && (lead_late || lead_near);
  assign take = examine && !lead_late && lead_near;
  assign first_slot = {lead_now[4:0], head_data[31]};

  // engine choice, in a load cycle against the playing segments alone
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      booking_now[engine] = timebase_loaded ? play_remaining[engine] : booking[engine];
      fits[engine] = booking_now[engine][13:6] == '0 && booking_now[engine][5:0] <= first_slot;
      room[engine] = timebase_loaded || pending_count[engine] < 3'(PENDING_DEPTH);
      free[engine] = fits[engine] && room[engine];
    end
  end

  assign prefer_now = timebase_loaded ? play_remaining[1] < play_remaining[0] : prefer_one;
  assign chosen_engine = free[1] && (!free[0] || prefer_now);

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      wake_engine[engine] = (take && free != '0 && chosen_engine == 1'(engine)) || ((held_valid || writing) && held_free && held_engine == 1'(engine));
    end
  end

  assign desc_read = take;
  assign desc_index = head_data[30:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (pop) begin
      interval <= INTERVAL_BITS'(SEQ_INTERVAL - 1);
    end else if (interval != '0) begin
      interval <= interval - 1'b1;
    end
  end

  // held command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      writing <= 1'b0;
      held_dropped <= 1'b0;
    end else begin
      held_valid <= take;
      writing <= held_valid;
      held_dropped <= held_valid && timebase_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_start <= head_data[63:32];
      held_lane <= head_data[31];
      held_gain <= head_data[23:8];
      held_phase <= head_data[7:4];
      held_use_default <= head_data[3];
      held_first_slot <= first_slot;
      held_engine <= chosen_engine;
      held_free <= free != '0;
    end
  end

  // descriptor check and context write. A load after the take still lets a bad descriptor or a
  // collision count as such, and drops the segment as late only if it would have been written.
  assign descriptor_length = desc_data[26:13];
  assign descriptor_bad = descriptor_length == '0 || descriptor_length > 14'(MAX_LENGTH);
  assign write_good = writing && !descriptor_bad && held_free;
  assign write_dropped = write_good && (held_dropped || timebase_loaded);
  assign write_now = write_good && !held_dropped && !timebase_loaded;
  assign write_missed = write_now && !ready_engine[held_engine];

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      context_write[engine] = write_now && held_engine == 1'(engine) && ready_engine[engine];
    end
  end

  assign context_start = held_start;
  assign context_lane = held_lane;
  assign context_length = descriptor_length;
  assign context_address = desc_data[12:0];
  assign context_phase = held_phase;
  assign context_gain = held_use_default ? desc_data[47:32] : held_gain;

  // booking update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      book_valid <= 1'b0;
    end else begin
      book_valid <= write_now && !write_missed;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      book_engine <= held_engine;
      book_first_slot <= held_first_slot;
      book_length <= descriptor_length;
    end
  end

  // slots from the first slot of cycle take + 4 to the new segment's last slot
  assign booked_slots = 14'(book_first_slot) + book_length - 14'(9 - TAPS);

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      booking_source[engine] = timebase_loaded ? play_remaining[engine] : booking[engine];
      if (book_valid && book_engine == 1'(engine) && !timebase_loaded) begin
        booking_next[engine] = booked_slots;
      end else if (booking_source[engine] > 14'd2) begin
        booking_next[engine] = booking_source[engine] - 14'd2;
      end else begin
        booking_next[engine] = '0;
      end
    end
  end

  // two empty bookings cannot be ordered, so engine 0 wins them
  assign prefer_one_next = booking_next[1] < booking_next[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booking <= '0;
      prefer_one <= 1'b0;
    end else begin
      booking <= booking_next;
      prefer_one <= prefer_one_next;
    end
  end

  // error counts
  assign load_drops = 4'(pending_count[0]) + 4'(pending_count[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_add <= '0;
      collision_add <= 1'b0;
      bad_add <= 1'b0;
    end else begin
      late_add <= 4'(pop && lead_late) + (timebase_loaded ? load_drops : 4'd0) + 4'(write_dropped) + 4'(write_missed);
      collision_add <= writing && !descriptor_bad && !held_free;
      bad_add <= writing && descriptor_bad;
    end
  end

  // head_valid keeps the region open even if queue_not_empty follows the head late
  assign busy = head_valid || lead_valid || pop || held_valid || writing || held_dropped || book_valid || interval != '0 || booking[0] != '0 || booking[1] != '0 || late_add != '0 || collision_add || bad_add;

  // checks
  // rst_n is the fourth flop of the reset synchronizer, so for the first four edges it can show the
  // start values of the synchronizer instead of the reset input. The checks begin at the fifth edge.
  // In Verilator a ! inside a sequence is read as the property operator not and refused, so the
  // one-bit terms are negated with ~ instead.
  write_into_open_gate: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || ~write_now || ready_engine[held_engine]));
  one_write_at_a_time: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || context_write != 2'b11));
  pop_only_with_head: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || ~pop || head_valid));

endmodule
