module shiraz_engine
  import shiraz_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      timebase,
  input  logic             drop_pending,

  input  logic             context_write,
  input  logic [31:0]      context_start,
  input  logic             context_lane,
  input  logic [13:0]      context_length,
  input  logic [12:0]      context_address,
  input  logic [3:0]       context_phase,
  input  logic [15:0]      context_gain,

  output logic [2:0]       pending_count,
  output logic [13:0]      play_remaining,
  output logic             active,

  output logic             read_request,
  output logic [10:0]      read_word,
  input  logic             read_grant,
  input  logic [63:0]      read_data,
  input  logic             read_data_valid,

  output logic [1:0]       lane_valid,
  output logic [1:0][15:0] lane_sample,
  output logic [1:0][3:0]  lane_phase,
  output logic [1:0][15:0] lane_gain,
  output logic             underrun
);

  localparam int CONTEXT_BITS = $clog2(PENDING_DEPTH);
  localparam int BUFFER_DEPTH = 8;
  localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH);
  localparam int TAIL_SLOTS = TAPS - 1;

  typedef logic [CONTEXT_BITS:0] context_pointer_t;
  typedef logic [BUFFER_BITS:0] buffer_pointer_t;

  // context queue
  logic [31:0] entry_start [PENDING_DEPTH];
  logic        entry_lane [PENDING_DEPTH];
  logic [13:0] entry_length [PENDING_DEPTH];
  logic [12:0] entry_address [PENDING_DEPTH];
  logic [11:0] entry_words [PENDING_DEPTH];
  logic [3:0]  entry_phase [PENDING_DEPTH];
  logic [15:0] entry_gain [PENDING_DEPTH];

  context_pointer_t write_pointer;
  context_pointer_t read_pointer;
  context_pointer_t context_count;
  context_pointer_t candidate_pointer;
  context_pointer_t match_pointer;
  context_pointer_t write_pointer_next;
  context_pointer_t read_pointer_next;

  logic [13:0] write_span;
  logic [11:0] write_words;

  logic        match_registered;
  logic        match_now;
  logic        match_predicted;
  logic        candidate_valid;
  logic [31:0] timebase_ahead;
  logic        start_now;

  logic [CONTEXT_BITS-1:0] head_index;
  logic        head_lane;
  logic [13:0] head_length;
  logic [12:0] head_address;
  logic [11:0] head_words;
  logic [3:0]  head_phase;
  logic [15:0] head_gain;

  // fetcher
  typedef struct packed {
    logic             busy;
    logic [10:0]      word;
    logic [11:0]      left;
    context_pointer_t id;
    context_pointer_t pointer;
  } fetch_state_t;

  fetch_state_t     fetch_state;
  fetch_state_t     fetch_choice [2];
  logic             fetch_busy;
  logic [10:0]      fetch_word;
  logic [11:0]      fetch_left;
  context_pointer_t fetch_id;
  context_pointer_t fetch_pointer;
  logic             fetch_available;
  logic             granted;
  logic [1:0]       fetch_done;
  logic [1:0]       fetch_free;
  logic [CONTEXT_BITS-1:0] fetch_index;

  // prefetch buffer
  logic [63:0]     buffer_word [BUFFER_DEPTH];
  buffer_pointer_t grant_pointer;
  buffer_pointer_t arrive_pointer;
  buffer_pointer_t word_pointer;
  buffer_pointer_t allocated;
  buffer_pointer_t arrived;
  buffer_pointer_t play_end;
  buffer_pointer_t grant_pointer_next;
  buffer_pointer_t arrive_pointer_next;
  buffer_pointer_t arrive_pointer_counted;
  logic            arrival;

  logic [2:0]       flight_valid;
  context_pointer_t flight_id [3];

  // player
  logic             current_active;
  logic [13:0]      current_slots_left;
  logic [13:0]      current_samples_left;
  logic [1:0]       current_offset;
  logic [11:0]      current_words_left;
  logic [3:0]       current_phase;
  logic [15:0]      current_gain;
  context_pointer_t current_id;

  logic [1:0]  current_take;
  logic [1:0]  new_take;
  logic [1:0]  take_count;
  logic        first_lane;
  logic [1:0]  offset;
  logic [2:0]  offset_sum;
  logic        samples_end;
  logic [1:0]  pop_count;

  logic [63:0] word_now;
  logic [63:0] word_after;
  logic [15:0] first_sample;
  logic [15:0] second_sample;
  logic        first_ready;
  logic        second_ready;

  logic        lane0_current;
  logic        lane1_current;
  logic        lane0_new;
  logic        lane1_new;
  logic [1:0]  valid_next;
  logic [1:0][15:0] sample_next;
  logic [1:0][3:0]  phase_next;
  logic [1:0][15:0] gain_next;
  logic        underrun_next;

  // timebase load
  logic             playing;
  context_pointer_t play_id;
  logic [11:0]      play_words;
  logic             keep_fetch;
  logic             flush;
  logic             settled;
  logic signed [15:0] remaining_signed;
  logic             kill_grant;
  logic [2:0]       kill_flight;

  function automatic logic later_context(input context_pointer_t id, input context_pointer_t reference);
    context_pointer_t distance;
    distance = id - reference;
    later_context = distance != '0 && distance <= context_pointer_t'(PENDING_DEPTH);
  endfunction

  // context queue pointers
  assign context_count = write_pointer - read_pointer;
  assign head_index = read_pointer[CONTEXT_BITS-1:0];
  assign head_lane = entry_lane[head_index];
  assign head_length = entry_length[head_index];
  assign head_address = entry_address[head_index];
  assign head_words = entry_words[head_index];
  assign head_phase = entry_phase[head_index];
  assign head_gain = entry_gain[head_index];

  assign write_span = 14'(context_address[1:0]) + context_length + 14'd3;
  assign write_words = write_span[13:2];

  always_ff @(posedge clk) begin
    if (context_write) begin
      entry_start[write_pointer[CONTEXT_BITS-1:0]] <= context_start;
      entry_lane[write_pointer[CONTEXT_BITS-1:0]] <= context_lane;
      entry_length[write_pointer[CONTEXT_BITS-1:0]] <= context_length;
      entry_address[write_pointer[CONTEXT_BITS-1:0]] <= context_address;
      entry_words[write_pointer[CONTEXT_BITS-1:0]] <= write_words;
      entry_phase[write_pointer[CONTEXT_BITS-1:0]] <= context_phase;
      entry_gain[write_pointer[CONTEXT_BITS-1:0]] <= context_gain;
    end
  end

  // The match is predicted a cycle ahead. The candidate skips a segment that starts now,
  // because with TAPS = 3 the next segment can start in the following cycle.
  assign match_pointer = read_pointer + context_pointer_t'(start_now);
  assign candidate_pointer = match_pointer + context_pointer_t'(match_now);
  assign candidate_valid = context_count > context_pointer_t'(start_now) + context_pointer_t'(match_now);
  assign match_predicted = candidate_valid && !drop_pending && entry_start[candidate_pointer[CONTEXT_BITS-1:0]] == timebase_ahead;
  assign match_now = match_registered && !drop_pending;
  assign pending_count = 3'(context_count - context_pointer_t'(start_now) - context_pointer_t'(match_now));

  // Keep the incrementer off the match path.
  // The value is stale only in a load cycle, which takes no match.
  always_ff @(posedge clk) begin
    timebase_ahead <= timebase + 32'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_registered <= 1'b0;
      start_now <= 1'b0;
    end else begin
      match_registered <= match_predicted;
      start_now <= match_now;
    end
  end

  // playing segment at a timebase load
  assign playing = start_now || current_active;
  assign play_id = start_now ? read_pointer : current_id;
  assign play_words = start_now ? head_words : current_words_left;
  assign play_end = word_pointer + buffer_pointer_t'(play_words);
  assign keep_fetch = playing && fetch_busy && fetch_id == play_id;
  assign settled = context_count == '0 && !playing && !match_registered && flight_valid == '0;
  assign flush = (drop_pending && !keep_fetch) || settled;
  assign kill_grant = flush && (!playing || later_context(fetch_id, play_id));

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      kill_flight[stage] = flush && (!playing || later_context(flight_id[stage], play_id));
    end
  end

  assign read_pointer_next = read_pointer + context_pointer_t'(start_now);
  assign write_pointer_next = drop_pending ? read_pointer_next : write_pointer + context_pointer_t'(context_write);

  // The grant arrives late in the cycle, so the next fetch state is formed
  // for both outcomes and the grant only selects.
  assign fetch_busy = fetch_state.busy;
  assign fetch_word = fetch_state.word;
  assign fetch_left = fetch_state.left;
  assign fetch_id = fetch_state.id;
  assign fetch_pointer = fetch_state.pointer;
  assign allocated = grant_pointer - word_pointer;
  assign read_request = fetch_busy && !allocated[BUFFER_BITS];
  assign read_word = fetch_word;
  assign granted = read_request && read_grant;
  assign fetch_available = context_pointer_t'(fetch_pointer - read_pointer) < context_count;
  assign fetch_index = fetch_pointer[CONTEXT_BITS-1:0];

  always_comb begin
    for (int grant = 0; grant < 2; grant++) begin
      fetch_done[grant] = grant != 0 && fetch_left == 12'd1;
      fetch_free[grant] = !fetch_busy || fetch_done[grant];
      fetch_choice[grant] = fetch_state;
      if (drop_pending) begin
        fetch_choice[grant].pointer = write_pointer_next;
        if (!keep_fetch || fetch_done[grant]) begin
          fetch_choice[grant].busy = 1'b0;
        end else if (grant != 0) begin
          fetch_choice[grant].word = fetch_word + 11'd1;
          fetch_choice[grant].left = fetch_left - 12'd1;
        end
      end else if (fetch_free[grant] && fetch_available) begin
        fetch_choice[grant].busy = 1'b1;
        fetch_choice[grant].pointer = fetch_pointer + 1'b1;
        fetch_choice[grant].word = entry_address[fetch_index][12:2];
        fetch_choice[grant].left = entry_words[fetch_index];
        fetch_choice[grant].id = fetch_pointer;
      end else if (fetch_free[grant] && context_write) begin
        fetch_choice[grant].busy = 1'b1;
        fetch_choice[grant].pointer = fetch_pointer + 1'b1;
        fetch_choice[grant].word = context_address[12:2];
        fetch_choice[grant].left = write_words;
        fetch_choice[grant].id = fetch_pointer;
      end else if (settled) begin
        fetch_choice[grant].busy = 1'b0;
        fetch_choice[grant].pointer = write_pointer;
      end else if (grant != 0) begin
        fetch_choice[grant].busy = !fetch_done[grant];
        fetch_choice[grant].word = fetch_word + 11'd1;
        fetch_choice[grant].left = fetch_left - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= '0;
    end else begin
      fetch_state <= granted ? fetch_choice[1] : fetch_choice[0];
    end
  end

  // reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid[0] <= granted && !kill_grant;
      flight_valid[1] <= flight_valid[0] && !kill_flight[0];
      flight_valid[2] <= flight_valid[1] && !kill_flight[1];
    end
  end

  always_ff @(posedge clk) begin
    flight_id[0] <= fetch_id;
    flight_id[1] <= flight_id[0];
    flight_id[2] <= flight_id[1];
  end

  assign arrival = flight_valid[2] && !kill_flight[2];

  always_ff @(posedge clk) begin
    if (arrival) begin
      buffer_word[arrive_pointer[BUFFER_BITS-1:0]] <= read_data;
    end
  end

  // buffer pointers
  assign arrive_pointer_counted = arrive_pointer + buffer_pointer_t'(arrival);
  assign arrived = arrive_pointer - word_pointer;

  always_comb begin
    grant_pointer_next = grant_pointer + buffer_pointer_t'(granted);
    arrive_pointer_next = arrive_pointer_counted;
    if (flush) begin
      grant_pointer_next = playing ? play_end : word_pointer;
      if (buffer_pointer_t'(arrive_pointer_counted - word_pointer) > buffer_pointer_t'(grant_pointer_next - word_pointer)) begin
        arrive_pointer_next = grant_pointer_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
      arrive_pointer <= '0;
      word_pointer <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      grant_pointer <= grant_pointer_next;
      arrive_pointer <= arrive_pointer_next;
      word_pointer <= word_pointer + buffer_pointer_t'(pop_count);
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer_next;
    end
  end

  // samples consumed in this slot pair
  always_comb begin
    current_take = 2'd0;
    if (current_active && current_samples_left > 14'd1) begin
      current_take = 2'd2;
    end else if (current_active && current_samples_left == 14'd1) begin
      current_take = 2'd1;
    end
  end

  always_comb begin
    new_take = 2'd0;
    if (start_now && (head_lane || head_length == 14'd1)) begin
      new_take = 2'd1;
    end else if (start_now) begin
      new_take = 2'd2;
    end
  end

  assign take_count = current_take != 2'd0 ? current_take : new_take;
  assign first_lane = current_take == 2'd0 && head_lane;
  assign offset = start_now && current_take == 2'd0 ? head_address[1:0] : current_offset;
  assign offset_sum = 3'(offset) + 3'(take_count);

  always_comb begin
    if (current_take != 2'd0) begin
      samples_end = current_samples_left < 14'd3;
    end else if (head_lane) begin
      samples_end = head_length == 14'd1;
    end else begin
      samples_end = head_length < 14'd3;
    end
  end

  assign pop_count = take_count == 2'd0 ? 2'd0 : 2'(offset_sum[2]) + 2'(samples_end && offset_sum[1:0] != 2'd0);

  // sample selection
  assign word_now = buffer_word[word_pointer[BUFFER_BITS-1:0]];
  assign word_after = buffer_word[BUFFER_BITS'(word_pointer[BUFFER_BITS-1:0] + 1'b1)];
  assign first_sample = word_now[{offset, 4'b0000} +: 16];
  assign second_sample = offset == 2'd3 ? word_after[15:0] : word_now[{2'(offset + 2'd1), 4'b0000} +: 16];
  assign first_ready = arrived != '0;
  assign second_ready = offset == 2'd3 ? arrived > buffer_pointer_t'(1) : arrived != '0;

  // lane ownership
  assign lane0_current = current_active;
  assign lane1_current = current_active && current_slots_left > 14'd1;
  assign lane0_new = start_now && !head_lane && !lane0_current;
  assign lane1_new = start_now && !lane1_current;

  always_comb begin
    valid_next[0] = rst_n && (lane0_current || lane0_new);
    valid_next[1] = rst_n && (lane1_current || lane1_new);
    phase_next[0] = lane0_current ? current_phase : head_phase;
    phase_next[1] = lane1_current ? current_phase : head_phase;
    gain_next[0] = lane0_current ? current_gain : head_gain;
    gain_next[1] = lane1_current ? current_gain : head_gain;
    sample_next = '0;
    if (rst_n && take_count != 2'd0 && !first_lane && first_ready) begin
      sample_next[0] = first_sample;
    end
    if (rst_n && take_count == 2'd2 && second_ready) begin
      sample_next[1] = second_sample;
    end else if (rst_n && take_count == 2'd1 && first_lane && first_ready) begin
      sample_next[1] = first_sample;
    end
    if (!valid_next[0]) begin
      phase_next[0] = '0;
      gain_next[0] = '0;
    end
    if (!valid_next[1]) begin
      phase_next[1] = '0;
      gain_next[1] = '0;
    end
  end

  assign underrun_next = (take_count != 2'd0 && !first_ready) || (take_count == 2'd2 && !second_ready);

  // lane stream register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      underrun <= 1'b0;
    end else begin
      lane_valid <= valid_next;
      underrun <= underrun_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_sample <= sample_next;
    lane_phase <= phase_next;
    lane_gain <= gain_next;
  end

  // player state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_slots_left <= '0;
      current_samples_left <= '0;
      current_offset <= '0;
      current_words_left <= '0;
      current_phase <= '0;
      current_gain <= '0;
      current_id <= '0;
    end else if (start_now) begin
      current_active <= 1'b1;
      current_slots_left <= head_length + 14'(TAIL_SLOTS) - 14'd2 + 14'(head_lane);
      current_samples_left <= head_length - 14'(new_take);
      current_offset <= offset_sum[1:0];
      current_words_left <= head_words - 12'(pop_count);
      current_phase <= head_phase;
      current_gain <= head_gain;
      current_id <= read_pointer;
    end else if (current_active) begin
      current_active <= current_slots_left > 14'd2;
      current_slots_left <= current_slots_left - 14'd2;
      current_samples_left <= current_samples_left - 14'(current_take);
      current_offset <= offset_sum[1:0];
      current_words_left <= current_words_left - 12'(pop_count);
    end
  end

  // Slots of the playing segment from the first slot of the current cycle on. It is formed a cycle
  // early so that the sequencer reads a register when it books at a timebase load.
  always_comb begin
    remaining_signed = '0;
    if (match_now) begin
      remaining_signed = 16'(entry_length[match_pointer[CONTEXT_BITS-1:0]]) + 16'(TAIL_SLOTS) - 16'sd2 + 16'(entry_lane[match_pointer[CONTEXT_BITS-1:0]]);
    end else if (start_now) begin
      remaining_signed = 16'(head_length) + 16'(TAIL_SLOTS) - 16'sd4 + 16'(head_lane);
    end else if (current_active) begin
      remaining_signed = 16'(current_slots_left) - 16'sd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      play_remaining <= '0;
    end else begin
      play_remaining <= remaining_signed < 0 ? '0 : 14'(remaining_signed);
    end
  end

  assign active = context_count != '0 || playing || match_registered || fetch_busy || flight_valid != '0 || lane_valid != '0 || underrun;

  // checks
  // rst_n is the fourth flop of the reset synchronizer, so for the first four edges it can show the
  // start values of the synchronizer instead of the reset input. The checks begin at the fifth edge.
  // In Verilator a ! inside a sequence is read as the property operator not and refused, so the
  // one-bit terms are negated with ~ instead.
  pending_in_range: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || pending_count <= 3'(PENDING_DEPTH)));
  queue_not_overfilled: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || ~context_write || context_count < context_pointer_t'(PENDING_DEPTH) || start_now));
  no_segment_overlap: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || ~start_now || ~(lane1_current || (lane0_current && ~head_lane))));
  no_underrun: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || ~underrun_next));
  read_returned: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || ~flight_valid[2] || read_data_valid));
  no_write_at_load: assert property (@(posedge clk) ##4 (rst_n !== 1'b1 || ~(context_write && drop_pending)));

endmodule
