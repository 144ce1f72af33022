// Read-ahead buffer. STREAMS windows of consecutive lines share the 128 buffer
// lines. The lookup is two stages: the compare stage matches the line against
// every window and registers the matches and the entries the line falls on, and
// the decision stage picks the window, reads the entries' states, decides the hit
// and updates entries, windows and recency when ingress accepts the request. A
// read inside or one line past a window slides it to start after the read, a read
// that matches nothing takes over the least recently used window, and a write
// invalidates its line wherever it is held. Once a window has slid, its empty
// entries whose last hit has been released get fills, nearest line first and
// windows in turn, one every four cycles.
module vtmp_readahead #(
  parameter int STREAMS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_readahead_enable,

  input  logic        lookup_valid,
  input  logic        lookup_write,
  input  logic [41:0] lookup_line,
  input  logic        lookup_advance,
  input  logic        lookup_accept,
  output logic        lookup_hit,
  output logic [6:0]  lookup_buffer_line,

  output logic        fill_valid,
  output logic [41:0] fill_line,
  output logic [6:0]  fill_buffer_line,
  input  logic        fill_taken,

  input  logic [1:0]  fill_done_valid,
  input  logic [13:0] fill_done_line,

  input  logic        release_line_valid,
  input  logic [6:0]  release_line,

  output logic [31:0] hit_count
);

  localparam int LINES = 128;
  localparam int SHORT_LENGTH = LINES / STREAMS;
  localparam int LONG_WINDOWS = LINES % STREAMS;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] REQUESTED = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam logic [1:0] STALE = 2'd3;

  // Window lengths: the first LINES % STREAMS windows get one line more
  function automatic int window_length(input int w);
    window_length = SHORT_LENGTH + ((w < LONG_WINDOWS) ? 1 : 0);
  endfunction

  function automatic int window_first(input int w);
    window_first = w * SHORT_LENGTH + ((w < LONG_WINDOWS) ? w : LONG_WINDOWS);
  endfunction

  // Sum a + b + carry_in as a Sklansky parallel-prefix adder, so that 48-bit arithmetic stays
  // at logarithmic depth whatever adder the synthesis script picks.
  function automatic logic [48:0] prefix_add(input logic [48:0] a, input logic [48:0] b, input logic carry_in);
    logic [48:0] generate_bits;
    logic [48:0] propagate_bits;
    logic [48:0] half_sum;
    logic [5:0]  j;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0] & carry_in;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 49; i++) begin
        if (((i >> level) & 1) == 1) begin
          j = 6'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          generate_bits[i] = generate_bits[i] | propagate_bits[i] & generate_bits[j];
          propagate_bits[i] = propagate_bits[i] & propagate_bits[j];
        end
      end
    end
    prefix_add = half_sum ^ {generate_bits[47:0], carry_in};
  endfunction

  // Compare stage
  logic [STREAMS-1:0]          window_valid;
  logic [STREAMS-1:0][41:0]    window_base;
  logic [STREAMS-1:0][36:0]    window_base_high_next;
  logic [STREAMS-1:0]          window_inside;
  logic [STREAMS-1:0]          window_match;
  logic [STREAMS-1:0][4:0]     window_rotate_next;
  logic [LINES-1:0][4:0]       entry_offset;
  logic [LINES-1:0]            entry_at_line;
  logic [LINES-1:0]            entry_within;
  logic [41:0]                 next_base;

  // Decision stage
  logic                        decide_lookup;
  logic                        decide_write;
  logic [STREAMS-1:0]          decide_inside;
  logic [STREAMS-1:0]          decide_match;
  logic [STREAMS-1:0]          decide_select;
  logic [STREAMS-1:0][4:0]     decide_rotate;
  logic [LINES-1:0]            decide_at_line;
  logic [LINES-1:0]            decide_within;
  logic [41:0]                 decide_base;
  logic [36:0]                 decide_base_high_next;

  logic                        read_update;
  logic                        write_update;
  logic [STREAMS-1:0]          window_victim;
  logic [STREAMS-1:0]          window_slide;
  logic [STREAMS-1:0]          window_takeover;
  logic [STREAMS-1:0]          window_filling;
  logic [LINES-1:0]            entry_hit;
  logic [LINES-1:0]            entry_eligible;
  logic [LINES-1:0]            entry_leave;
  logic [LINES-1:0]            entry_left;

  // Fills
  logic              hit_pending;
  logic [6:0]        hit_pending_line;
  logic              candidate_valid;
  logic [LINES-1:0]  candidate;
  logic [6:0]        candidate_line;
  logic [STREAMS-1:0] candidate_window;
  logic [STREAMS-1:0] window_any;
  logic [STREAMS-1:0][6:0] window_nearest_line;
  logic              fill_ready;
  logic [STREAMS-1:0] fill_window;
  logic [1:0]        fill_wait;

  assign next_base = 42'(prefix_add({7'b0, lookup_line}, 49'd0, 1'b1));
  assign read_update = lookup_accept && decide_lookup && !decide_write && config_readahead_enable;
  assign write_update = lookup_accept && decide_lookup && decide_write;

  for (genvar w = 0; w < STREAMS; w++) begin : g_window
    localparam int LENGTH = window_length(w);

    logic [5:0]  difference;
    logic        near;
    logic [4:0]  rotate;
    logic [5:0]  rotate_sum;
    logic [41:0] base;
    logic [36:0] base_high_next;
    logic [LENGTH-1:0] eligible;
    logic [LENGTH-1:0] upper;
    logic [LENGTH-1:0] first_upper;
    logic [LENGTH-1:0] first_any;
    logic [LENGTH-1:0] nearest;
    logic [6:0]        nearest_line;

    // Window compare. The line is less than 32 past the base when its upper bits equal the
    // base's, or the base's plus one with a borrow from the low bits. Keeping base[41:5] + 1
    // in flops replaces a 42-bit subtract with two equality compares.
    assign difference = {1'b0, lookup_line[4:0]} - {1'b0, base[4:0]};
    assign near = window_valid[w]
               && (difference[5] ? (lookup_line[41:5] == base_high_next) : (lookup_line[41:5] == base[41:5]));
    assign window_inside[w] = near && (difference[4:0] < 5'(LENGTH));
    assign window_match[w] = near && (difference[4:0] <= 5'(LENGTH));
    assign window_base[w] = base;
    assign window_base_high_next[w] = base_high_next;

    // Rotate after a slide by difference + 1 lines, at most 2 * LENGTH in total
    assign rotate_sum = {1'b0, rotate} + {1'b0, difference[4:0]} + 6'd1;

    assign window_rotate_next[w] = (rotate_sum >= 6'(2 * LENGTH)) ? 5'(rotate_sum - 6'(2 * LENGTH))
                                 : (rotate_sum >= 6'(LENGTH))     ? 5'(rotate_sum - 6'(LENGTH))
                                 :                                  rotate_sum[4:0];

    // Window update from the decision stage
    assign window_slide[w] = read_update && decide_select[w];
    assign window_takeover[w] = read_update && !(|decide_match) && window_victim[w];

    // A window taken over waits for its first slide before it gets fills, so that a
    // random read costs no fills
    always_ff @(posedge clk) begin
      if (reset) begin
        window_valid[w] <= 1'b0;
        window_filling[w] <= 1'b0;
        rotate <= '0;
      end else begin
        if (window_takeover[w]) begin
          window_valid[w] <= 1'b1;
          window_filling[w] <= 1'b0;
        end
        if (window_slide[w]) begin
          window_filling[w] <= 1'b1;
          rotate <= decide_rotate[w];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (window_slide[w] || window_takeover[w]) begin
        base <= decide_base;
        base_high_next <= decide_base_high_next;
      end
    end

    // Nearest eligible line: entries from the rotate pointer up hold the lines
    // nearest the base, then the entries below it
    always_comb begin
      logic seen_upper;
      logic seen_any;
      seen_upper = 1'b0;
      seen_any = 1'b0;
      for (int e = 0; e < LENGTH; e++) begin
        first_upper[e] = eligible[e] && upper[e] && !seen_upper;
        seen_upper = seen_upper || (eligible[e] && upper[e]);
        first_any[e] = eligible[e] && !seen_any;
        seen_any = seen_any || eligible[e];
      end
    end

    assign nearest = (|(eligible & upper)) ? first_upper : first_any;
    assign window_any[w] = |eligible;

    always_comb begin
      nearest_line = '0;
      for (int e = 0; e < LENGTH; e++) begin
        if (nearest[e]) begin
          nearest_line = nearest_line | 7'(window_first(w) + e);
        end
      end
    end

    assign window_nearest_line[w] = nearest_line;

    // Entries of this window
    for (genvar e = 0; e < LENGTH; e++) begin : g_entry
      localparam int LINE = window_first(w) + e;

      logic [1:0] state;
      logic [8:0] hold;
      logic [4:0] offset;
      logic       point;
      logic       invalidate;
      logic       done;
      logic       issue;
      logic       hit_hold;
      logic       release_hold;
      logic [1:0] state_after_done;

      // Compare stage
      assign upper[e] = 5'(e) >= rotate;
      assign offset = upper[e] ? 5'(e) - rotate : 5'(e + LENGTH) - rotate;
      assign entry_offset[LINE] = offset;
      assign entry_at_line[LINE] = offset == difference[4:0];
      assign entry_within[LINE] = offset <= difference[4:0];

      // Decision stage: a read points at its entry in the selected window, a write at its
      // entry in every window that holds the line
      assign point = decide_at_line[LINE] && (decide_write ? decide_inside[w] : decide_select[w]);
      assign entry_hit[LINE] = point && (state == VALID);
      assign entry_leave[LINE] = (window_slide[w] && decide_within[LINE]) || window_takeover[w];
      assign invalidate = entry_leave[LINE] || (write_update && point);
      assign done = (fill_done_valid[0] && (fill_done_line[6:0] == 7'(LINE)))
                 || (fill_done_valid[1] && (fill_done_line[13:7] == 7'(LINE)));
      assign issue = fill_taken && (fill_buffer_line == 7'(LINE));
      assign hit_hold = hit_pending && (hit_pending_line == 7'(LINE));
      assign release_hold = release_line_valid && (release_line == 7'(LINE));

      assign entry_eligible[LINE] = config_readahead_enable && window_filling[w]
                                 && (state == EMPTY) && (hold == 9'd0) && !hit_hold;
      assign eligible[e] = entry_eligible[LINE];

      // Fill done applies before an invalidation in the same cycle
      always_comb begin
        state_after_done = state;
        if (done && (state == REQUESTED)) begin
          state_after_done = VALID;
        end else if (done && (state == STALE)) begin
          state_after_done = EMPTY;
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          state <= EMPTY;
          hold <= '0;
        end else begin
          if (issue) begin
            state <= REQUESTED;
          end else if (invalidate && (state_after_done == VALID)) begin
            state <= EMPTY;
          end else if (invalidate && (state_after_done == REQUESTED)) begin
            state <= STALE;
          end else begin
            state <= state_after_done;
          end
          hold <= hold + {8'b0, hit_hold} - {8'b0, release_hold};
        end
      end
    end
  end

  // Priority pick: the lowest matching window wins
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < STREAMS; w++) begin
      decide_select[w] = decide_match[w] && !seen;
      seen = seen || decide_match[w];
    end
  end

  // Compare result into the decision stage
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_lookup <= 1'b0;
    end else if (lookup_advance) begin
      decide_lookup <= lookup_valid;
    end else if (lookup_accept) begin
      decide_lookup <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      decide_write <= lookup_write;
      decide_inside <= window_inside;
      decide_match <= window_match;
      decide_rotate <= window_rotate_next;
      decide_at_line <= entry_at_line;
      decide_within <= entry_within;
      decide_base <= next_base;
      decide_base_high_next <= 37'(prefix_add({12'b0, lookup_line[41:5]}, {48'b0, &lookup_line[4:0]}, 1'b1));
    end
  end

  // Hit
  always_comb begin
    lookup_buffer_line = '0;
    for (int i = 0; i < LINES; i++) begin
      if (entry_hit[i]) begin
        lookup_buffer_line = lookup_buffer_line | 7'(i);
      end
    end
  end

  assign lookup_hit = decide_lookup && !decide_write && config_readahead_enable && (|entry_hit);

  // Exact LRU: older[i*STREAMS+j] for i < j is set while window i is older than window j.
  // Invalid windows stay older than every valid one and keep index order, so the
  // victim is the lowest invalid window while one exists.
  logic [STREAMS*STREAMS-1:0] older;
  logic [STREAMS-1:0]              touched;

  assign touched = window_slide | window_takeover;

  for (genvar i = 0; i < STREAMS; i++) begin : g_age_row
    for (genvar j = 0; j < STREAMS; j++) begin : g_age_column
      if (i < j) begin : g_pair
        always_ff @(posedge clk) begin
          if (reset) begin
            older[i*STREAMS+j] <= 1'b1;
          end else if (touched[i]) begin
            older[i*STREAMS+j] <= 1'b0;
          end else if (touched[j]) begin
            older[i*STREAMS+j] <= 1'b1;
          end
        end
      end else begin : g_mirror
        assign older[i*STREAMS+j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < STREAMS; w++) begin
      window_victim[w] = 1'b1;
      for (int j = 0; j < STREAMS; j++) begin
        if ((j > w) && !older[w*STREAMS+j]) begin
          window_victim[w] = 1'b0;
        end
        if ((j < w) && older[j*STREAMS+w]) begin
          window_victim[w] = 1'b0;
        end
      end
    end
  end

  // Fill pick: the nearest eligible line of the first window with one, in turn from
  // the window after the last fill taken
  logic [STREAMS-1:0] window_after;
  logic [STREAMS-1:0] first_after;
  logic [STREAMS-1:0] first_window;
  logic [STREAMS-1:0] pick_window;
  logic [6:0]         pick_line;

  always_comb begin
    logic seen_after;
    logic seen_window;
    seen_after = 1'b0;
    seen_window = 1'b0;
    for (int w = 0; w < STREAMS; w++) begin
      first_after[w] = window_any[w] && window_after[w] && !seen_after;
      seen_after = seen_after || (window_any[w] && window_after[w]);
      first_window[w] = window_any[w] && !seen_window;
      seen_window = seen_window || window_any[w];
    end
  end

  assign pick_window = (|(window_any & window_after)) ? first_after : first_window;

  always_comb begin
    pick_line = '0;
    for (int w = 0; w < STREAMS; w++) begin
      if (pick_window[w]) begin
        pick_line = pick_line | window_nearest_line[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |window_any;
    end
  end

  always_ff @(posedge clk) begin
    candidate_line <= pick_line;
    candidate_window <= pick_window;
  end

  for (genvar i = 0; i < LINES; i++) begin : g_candidate
    assign candidate[i] = candidate_line == 7'(i);
  end

  // Fill address, a cycle after the pick. The offset is below 32, so a carry out of the low
  // five bits takes the base's upper bits plus one from their flops.
  logic [41:0] candidate_base;
  logic [36:0] candidate_base_high_next;
  logic [4:0]  candidate_offset;
  logic [5:0]  candidate_low_sum;
  logic        candidate_moved;

  always_comb begin
    candidate_base = '0;
    candidate_base_high_next = '0;
    for (int w = 0; w < STREAMS; w++) begin
      if (candidate_window[w]) begin
        candidate_base = candidate_base | window_base[w];
        candidate_base_high_next = candidate_base_high_next | window_base_high_next[w];
      end
    end
  end

  always_comb begin
    candidate_offset = '0;
    for (int i = 0; i < LINES; i++) begin
      if (candidate[i]) begin
        candidate_offset = candidate_offset | entry_offset[i];
      end
    end
  end

  assign candidate_low_sum = {1'b0, candidate_base[4:0]} + {1'b0, candidate_offset};

  // Drop a pick whose entry leaves its window in the pick cycle or in this one. Left in
  // the pick cycle, it now holds a line at the far end of the window and is no longer
  // the nearest; leaving now, the address just computed is old. A write leaves an empty
  // entry empty and goes ahead of the fill on the link, so it needs no drop. An entry
  // stays eligible until a fill for it is taken, because only a take moves it out of
  // empty and an empty entry is never hit; the fill wait outlasts the two-cycle pick, so
  // a taken line is never picked again from old state.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_left <= '0;
    end else begin
      entry_left <= entry_leave;
    end
  end

  assign candidate_moved = |(candidate & (entry_left | entry_leave));

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= candidate_valid && !candidate_moved;
    end
  end

  always_ff @(posedge clk) begin
    fill_line <= {candidate_low_sum[5] ? candidate_base_high_next : candidate_base[41:5], candidate_low_sum[4:0]};
    fill_buffer_line <= candidate_line;
    fill_window <= candidate_window;
  end

  assign fill_valid = fill_ready && (fill_wait == 2'd0) && config_readahead_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_wait <= '0;
    end else if (fill_taken) begin
      fill_wait <= 2'd3;
    end else if (fill_wait != 2'd0) begin
      fill_wait <= fill_wait - 2'd1;
    end
  end

  // Windows in turn: the next pick starts after the window of the fill just taken
  always_ff @(posedge clk) begin
    if (reset) begin
      window_after <= '0;
    end else if (fill_taken) begin
      for (int w = 0; w < STREAMS; w++) begin
        window_after[w] <= |(fill_window & ((STREAMS'(1) << w) - STREAMS'(1)));
      end
    end
  end

  // Hold count and hit counter follow one cycle after the hit
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_pending <= 1'b0;
      hit_count <= '0;
    end else begin
      hit_pending <= lookup_accept && lookup_hit;
      if (hit_pending && (hit_count != 32'hffff_ffff)) begin
        hit_count <= hit_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_pending_line <= lookup_buffer_line;
  end

endmodule
