// Bitstream input queue and the bit window read by the arithmetic decoder.
module bitstream_frontend (
  input  logic        clk,
  input  logic        reset,
  input  logic        bs_valid,
  input  logic [63:0] bs_data,
  input  logic        bs_last,
  output logic        bs_ready,
  input  logic        slice_start,
  input  logic        drop_to_end,
  output logic        drop_waiting,          // the ended slice's bs_last word is not yet dropped
  output logic [15:0] window_bits,
  output logic        window_valid,
  output logic [31:0] window_position,
  output logic [4:0]  window_bits_left,
  output logic        end_known,
  output logic [31:0] end_position,
  input  logic [3:0]  consume,
  input  logic        realign_valid,
  input  logic [31:0] realign_position,
  input  logic        skip_valid,
  input  logic [31:0] skip_position,
  output logic        bad_position
);

  // Six word slots: slots 0 and 1 are the 128-bit window, slots 2 to 5 the input skid buffer.
  localparam int SLOTS = 6;

  typedef enum logic [1:0] {
    BETWEEN  = 2'd0,                        // front of the queue is the next slice's first word
    ACTIVE   = 2'd1,
    DROPPING = 2'd2                         // discarding words through the slice's bs_last word
  } state_t;

  // QUEUE AND WINDOW STATE
  logic [63:0]      slot_data [SLOTS];
  logic [SLOTS-1:0] slot_last;
  logic [2:0]       slot_count;
  state_t           state;
  logic             seeking;
  logic             seek_quiet;             // the seek skips raw samples and leaves the checks to the realignment
  logic [25:0]      seek_words;             // words still to drop before the realign target
  logic [5:0]       seek_offset;
  logic [25:0]      base_word;              // slice word index of slot 0
  logic [6:0]       offset;                 // bit of slot 0 at the window position; 64 and up reads slot 1

  // NEXT STATE
  logic [2:0]       drop;
  logic             push;
  logic [2:0]       slot_count_next;
  state_t           state_next;
  logic             seeking_next;
  logic             seek_quiet_next;
  logic [25:0]      seek_words_next;
  logic [5:0]       seek_offset_next;
  logic [25:0]      base_word_next;
  logic [6:0]       offset_next;
  logic [15:0]      window_bits_next;
  logic             window_valid_next;
  logic [31:0]      window_position_next;
  logic [4:0]       window_bits_left_next;
  logic             bad_position_next;

  // SLICE END IN THE QUEUE
  logic             has_last;
  logic [2:0]       last_slot;
  logic [2:0]       droppable;

  always_comb begin
    has_last = 1'b0;
    last_slot = 3'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_last[i] && (3'(i) < slot_count)) begin
        has_last = 1'b1;
        last_slot = 3'(i);
      end
    end
  end

  // The slice's last word is never dropped before the slice ends
  assign droppable = has_last ? last_slot : slot_count;

  // NORMAL WINDOW CANDIDATES
  // Bits at the window position and the 24 after it come from registered state only. The consume count arrives late
  // from the bin decision, so it only selects one of the prepared 16-bit slices in front of the window registers.
  logic         front_last;
  logic [63:0]  window_second;
  logic [152:0] window_wide;
  logic [24:0]  ahead;
  logic         freeze;
  logic         advance;
  logic [6:0]   offset_base;
  logic [9:0]   remaining_bits;

  assign front_last = slot_last[0] & (slot_count != 3'd0);
  assign window_second = front_last ? 64'd0 : slot_data[1];
  assign window_wide = {slot_data[0], window_second, 25'd0};
  assign ahead = window_wide[152 - offset -: 25];

  // Past the end of a slice whose last word is in slot 0 every bit reads 0, so the offset stops moving
  assign freeze = front_last & offset[6];
  assign advance = offset[6] & ~front_last & (slot_count != 3'd0);
  assign offset_base = advance ? {1'b0, offset[5:0]} : offset;
  assign remaining_bits = {1'b0, last_slot + 3'd1, 6'd0} - {3'd0, offset};

  // Entries 10 to 15 repeat entry 9, since the engine never takes more than nine bits
  logic [15:0] candidate_bits [16];
  logic [15:0] candidate_valid;
  logic [4:0]  candidate_left [16];

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      logic [9:0] left;
      int c;
      c = (entry > 9) ? 9 : entry;
      candidate_bits[entry] = ahead[24 - c -: 16];
      candidate_valid[entry] = (slot_count >= 3'd2)
                             | front_last
                             | ((slot_count == 3'd1) & ({3'd0, offset} + 10'(c) <= 10'd48));
      left = remaining_bits - 10'(c);
      if (!has_last) begin
        candidate_left[entry] = 5'd16;
      end else if (left[9]) begin
        candidate_left[entry] = 5'd0;
      end else if (left > 10'd16) begin
        candidate_left[entry] = 5'd16;
      end else begin
        candidate_left[entry] = left[4:0];
      end
    end
  end

  // POSITION
  logic [3:0]  consume_taken;
  logic [4:0]  position_low;
  logic [27:0] position_high_next;

  assign consume_taken = window_valid ? consume : 4'd0;
  assign position_low = {1'b0, window_position[3:0]} + {1'b0, consume_taken};
  assign position_high_next = position_low[4] ? window_position[31:4] + 28'd1 : window_position[31:4];

  // REALIGNMENT
  // A target inside the queued words of the slice is a pointer move. Beyond them the queue is emptied and arriving
  // words are dropped until the target word is reached. A skip over raw samples seeks the same way, but it never
  // drops the slice's last word and flags nothing, so a skip past the slice end stops there and the realignment that
  // follows finds the fault.
  logic        realign_taken;
  logic        skip_taken;
  logic        quiet;
  logic        target_active;
  logic [25:0] realign_distance;
  logic        realign_backward;
  logic        target_beyond;
  logic [25:0] target_words;
  logic [5:0]  target_offset;
  logic        target_small;
  logic        target_reached;
  logic        target_at_end;
  logic        target_bad;
  logic [2:0]  target_drop;
  logic [6:0]  target_window_offset;
  logic [2:0]  target_slots_left;
  logic        target_valid;
  logic [9:0]  target_remaining;
  logic [4:0]  target_left;
  logic        target_first_last;

  assign realign_taken = (state == ACTIVE) & realign_valid & ~drop_to_end & ~slice_start;
  assign skip_taken = (state == ACTIVE) & skip_valid & ~realign_valid & ~drop_to_end & ~slice_start;
  assign quiet = skip_taken | (seek_quiet & ~realign_taken);
  assign realign_distance = realign_position[31:6] - base_word;
  assign realign_backward = realign_position < window_position;
  assign target_active = realign_taken | skip_taken | ((state == ACTIVE) & seeking & ~drop_to_end & ~slice_start);
  assign target_words = realign_taken ? realign_distance
                      : skip_taken ? skip_position[31:6] - base_word
                      : seek_words;
  assign target_offset = realign_taken ? realign_position[5:0] : skip_taken ? skip_position[5:0] : seek_offset;
  assign target_small = (target_words[25:3] == 23'd0);
  assign target_reached = target_small & (target_words[2:0] <= droppable);
  assign target_at_end = has_last & target_small & (target_words[2:0] == last_slot + 3'd1) & (target_offset == 6'd0);
  assign target_beyond = has_last & ~target_reached & ~target_at_end;
  assign target_bad = (realign_taken & realign_backward) | (target_beyond & ~quiet);
  assign target_drop = target_reached ? target_words[2:0] : droppable;
  assign target_window_offset = (target_reached & ~target_bad) ? {1'b0, target_offset} : 7'd64;
  assign target_slots_left = slot_count - target_drop;
  assign target_valid = (target_slots_left >= 3'd2)
                      | ((target_slots_left == 3'd1) & (target_first_last | (target_window_offset <= 7'd48)));
  assign target_remaining = {1'b0, last_slot - target_drop + 3'd1, 6'd0} - {3'd0, target_window_offset};

  always_comb begin
    if (!has_last) begin
      target_left = 5'd16;
    end else if (target_remaining > 10'd16) begin
      target_left = 5'd16;
    end else begin
      target_left = target_remaining[4:0];
    end
  end

  // Window at the target for the cycle after a pointer move
  logic [63:0]  target_first;
  logic [63:0]  target_second;
  logic [127:0] target_pair;
  logic [15:0]  target_bits;

  always_comb begin
    target_first = slot_data[0];
    target_second = slot_data[1];
    target_first_last = slot_last[0];
    for (int d = 1; d < SLOTS; d++) begin
      if (target_drop == 3'(d)) begin
        target_first = slot_data[d];
        target_second = (d + 1 < SLOTS) ? slot_data[(d + 1) % SLOTS] : 64'd0;
        target_first_last = slot_last[d];
      end
    end
  end

  // A target at the slice end, or a refused one, leaves only zeros in view
  assign target_pair = {target_first, target_first_last ? 64'd0 : target_second};
  assign target_bits = target_window_offset[6] ? 16'd0 : target_pair[127 - target_offset -: 16];

  // QUEUE CONTROL
  logic entering_active;

  assign push = bs_valid & bs_ready;

  always_comb begin
    drop = 3'd0;
    state_next = state;
    entering_active = 1'b0;
    case (state)
      BETWEEN: begin
        if (slice_start) begin
          state_next = ACTIVE;
          entering_active = 1'b1;
        end
      end
      ACTIVE: begin
        if (drop_to_end) begin
          state_next = DROPPING;
        end else if (target_active) begin
          drop = target_drop;
        end else if (advance) begin
          drop = 3'd1;
        end
      end
      default: begin
        drop = has_last ? last_slot + 3'd1 : slot_count;
        if (has_last) begin
          state_next = BETWEEN;
        end
      end
    endcase
  end

  assign slot_count_next = slot_count - drop + {2'd0, push};

  // QUEUE SLOTS
  // The slots are the port registers of the bitstream input, so they are never clock gated.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (push && 3'(i) == slot_count - drop) begin
        slot_data[i] <= bs_data;
        slot_last[i] <= bs_last;
      end
      for (int d = 1; d < SLOTS - i; d++) begin
        if (drop == 3'(d) && 3'(i + d) < slot_count) begin
          slot_data[i] <= slot_data[i + d];
          slot_last[i] <= slot_last[i + d];
        end
      end
    end
  end

  // POSITION AND WINDOW
  always_comb begin
    seeking_next = seeking;
    seek_quiet_next = seek_quiet;
    seek_words_next = seek_words;
    seek_offset_next = seek_offset;
    base_word_next = base_word + {23'd0, drop};
    offset_next = freeze ? offset : offset_base + {3'd0, consume_taken};
    window_position_next = {position_high_next, position_low[3:0]};
    window_bits_next = candidate_bits[consume_taken];
    window_valid_next = (state == ACTIVE) & ~seeking & candidate_valid[consume_taken];
    window_bits_left_next = candidate_left[consume_taken];
    bad_position_next = 1'b0;

    if (target_active) begin
      offset_next = target_window_offset;
      window_bits_next = target_bits;
      window_valid_next = target_valid & (target_reached | target_bad | target_at_end);
      window_bits_left_next = target_left;
      bad_position_next = target_bad;
      seeking_next = ~target_reached & ~target_at_end & ~target_bad & ~(target_beyond & quiet);
      seek_quiet_next = quiet;
      seek_words_next = target_words - {23'd0, target_drop};
      seek_offset_next = target_offset;
      if (realign_taken) begin
        window_position_next = realign_position;
      end else if (skip_taken) begin
        window_position_next = skip_position;
      end
    end

    if (state_next != ACTIVE) begin
      seeking_next = 1'b0;
      seek_quiet_next = 1'b0;
      window_valid_next = 1'b0;
    end

    if (entering_active) begin
      seeking_next = 1'b0;
      seek_quiet_next = 1'b0;
      base_word_next = 26'd0;
      offset_next = 7'd0;
      window_position_next = 32'd0;
      window_valid_next = 1'b0;
      window_bits_left_next = 5'd16;
    end
  end

  // SLICE END
  // The end stays known until the next slice starts, also while the rest of the slice is being dropped, so that a
  // slice with more trailing words than the queue holds still sees its bs_last word.
  logic end_found;

  assign end_found = has_last & (state != BETWEEN);
  assign drop_waiting = (state == DROPPING) & ~has_last;

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= BETWEEN;
      seeking <= 1'b0;
      seek_quiet <= 1'b0;
      slot_count <= 3'd0;
      bs_ready <= 1'b0;
      window_valid <= 1'b0;
      bad_position <= 1'b0;
      end_known <= 1'b0;
      base_word <= 26'd0;
      offset <= 7'd0;
      window_position <= 32'd0;
      window_bits_left <= 5'd16;
    end else begin
      state <= state_next;
      seeking <= seeking_next;
      seek_quiet <= seek_quiet_next;
      slot_count <= slot_count_next;
      bs_ready <= slot_count_next < 3'(SLOTS);
      window_valid <= window_valid_next;
      bad_position <= bad_position_next;
      end_known <= ~entering_active & ~slice_start & (end_known | end_found);
      base_word <= base_word_next;
      offset <= offset_next;
      window_position <= window_position_next;
      window_bits_left <= window_bits_left_next;
    end
  end

  always_ff @(posedge clk) begin
    seek_words <= seek_words_next;
    seek_offset <= seek_offset_next;
    window_bits <= window_bits_next;
    if (!end_known) begin
      end_position <= {base_word + {23'd0, last_slot} + 26'd1, 6'd0};
    end
  end

endmodule
