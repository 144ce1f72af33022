// Read-ahead buffer. STREAMS windows of consecutive lines share the 128 buffer
// lines; every request in decode is compared against all windows in one cycle.
// A read inside or one line past a window slides it to start after the read, a
// read that matches nothing takes over the least recently used window, and a
// write invalidates its line wherever it is held. Empty entries whose last hit
// has been released get fills, lowest buffer line first, one every four cycles.
module vtmp_readahead #(
  parameter int STREAMS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_readahead_enable,

  input  logic        lookup_valid,
  input  logic        lookup_write,
  input  logic [41:0] lookup_line,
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

  function automatic int window_of(input int line);
    window_of = 0;
    for (int w = 1; w < STREAMS; w++) begin
      if (line >= window_first(w)) begin
        window_of = w;
      end
    end
  endfunction

  logic              read_update;
  logic              write_update;
  logic [41:0]       next_base;

  logic [STREAMS-1:0]          window_valid;
  logic [STREAMS-1:0][41:0]    window_base;
  logic [STREAMS-1:0]          window_inside;
  logic [STREAMS-1:0]          window_match;
  logic [STREAMS-1:0]          window_select;
  logic [STREAMS-1:0]          window_victim;
  logic [STREAMS-1:0]          window_slide;
  logic [STREAMS-1:0]          window_takeover;
  logic                        any_match;
  logic [STREAMS-1:0]          candidate_window;

  logic [LINES-1:0][4:0]       entry_offset;
  logic [LINES-1:0]            entry_hit;
  logic [LINES-1:0]            entry_eligible;

  logic              hit_pending;
  logic [6:0]        hit_pending_line;
  logic              candidate_valid;
  logic [LINES-1:0]  candidate;
  logic [6:0]        candidate_line;
  logic [1:0]        fill_wait;

  assign read_update = lookup_accept && lookup_valid && !lookup_write && config_readahead_enable;
  assign write_update = lookup_accept && lookup_valid && lookup_write;
  assign next_base = lookup_line + 42'd1;

  // Window compare: a subtract and a small-range test per window
  for (genvar w = 0; w < STREAMS; w++) begin : g_window
    localparam int LENGTH = window_length(w);

    logic [5:0]  difference;
    logic        near;
    logic [4:0]  rotate;
    logic [5:0]  rotate_sum;
    logic [41:0] base;
    logic [36:0] base_high_next;

    // The line is less than 32 past the base when its upper bits equal the base's, or
    // the base's plus one with a borrow from the low bits. Keeping base[41:5] + 1 in
    // flops replaces a 42-bit subtract with two equality compares.
    assign difference = {1'b0, lookup_line[4:0]} - {1'b0, base[4:0]};
    assign near = window_valid[w]
               && (difference[5] ? (lookup_line[41:5] == base_high_next) : (lookup_line[41:5] == base[41:5]));
    assign window_inside[w] = near && (difference[4:0] < 5'(LENGTH));
    assign window_match[w] = near && (difference[4:0] <= 5'(LENGTH));
    assign window_base[w] = base;

    assign window_slide[w] = read_update && window_select[w];
    assign window_takeover[w] = read_update && !any_match && window_victim[w];

    // Slide by difference + 1 lines, at most 2 * LENGTH in total
    assign rotate_sum = {1'b0, rotate} + {1'b0, difference[4:0]} + 6'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        window_valid[w] <= 1'b0;
        rotate <= '0;
      end else begin
        if (window_takeover[w]) begin
          window_valid[w] <= 1'b1;
        end
        if (window_slide[w]) begin
          if (rotate_sum >= 6'(2 * LENGTH)) begin
            rotate <= 5'(rotate_sum - 6'(2 * LENGTH));
          end else if (rotate_sum >= 6'(LENGTH)) begin
            rotate <= 5'(rotate_sum - 6'(LENGTH));
          end else begin
            rotate <= rotate_sum[4:0];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (window_slide[w] || window_takeover[w]) begin
        base <= next_base;
        base_high_next <= next_base[41:5] + 37'd1;
      end
    end

    assign candidate_window[w] = |candidate[window_first(w) +: LENGTH];

    // Entries of this window
    for (genvar e = 0; e < LENGTH; e++) begin : g_entry
      localparam int LINE = window_first(w) + e;

      logic [1:0] state;
      logic [8:0] hold;
      logic [4:0] offset;
      logic       at_line;
      logic       invalidate;
      logic       done;
      logic       issue;
      logic       hit_hold;
      logic       release_hold;
      logic [1:0] state_after_done;

      assign offset = (5'(e) >= rotate) ? 5'(e) - rotate : 5'(e + LENGTH) - rotate;
      assign at_line = offset == difference[4:0];
      assign entry_offset[LINE] = offset;
      assign entry_hit[LINE] = window_select[w] && at_line && (state == VALID);

      assign invalidate = (window_slide[w] && (offset <= difference[4:0]))
                        || window_takeover[w]
                        || (write_update && window_inside[w] && at_line);
      assign done = (fill_done_valid[0] && (fill_done_line[6:0] == 7'(LINE)))
                 || (fill_done_valid[1] && (fill_done_line[13:7] == 7'(LINE)));
      assign issue = fill_taken && candidate[LINE];
      assign hit_hold = hit_pending && (hit_pending_line == 7'(LINE));
      assign release_hold = release_line_valid && (release_line == 7'(LINE));

      assign entry_eligible[LINE] = config_readahead_enable && window_valid[w]
                                 && (state == EMPTY) && (hold == 9'd0) && !hit_hold;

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
      window_select[w] = window_match[w] && !seen;
      seen = seen || window_match[w];
    end
  end

  assign any_match = |window_match;

  always_comb begin
    lookup_buffer_line = '0;
    for (int i = 0; i < LINES; i++) begin
      if (entry_hit[i]) begin
        lookup_buffer_line = lookup_buffer_line | 7'(i);
      end
    end
  end

  assign lookup_hit = lookup_valid && !lookup_write && config_readahead_enable && (|entry_hit);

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

  // Fill candidate: lowest eligible buffer line, checked again when issued
  logic [LINES-1:0] lowest_eligible;
  logic [6:0]       lowest_line;

  always_comb begin
    logic seen;
    seen = 1'b0;
    lowest_line = '0;
    for (int i = 0; i < LINES; i++) begin
      lowest_eligible[i] = entry_eligible[i] && !seen;
      if (lowest_eligible[i]) begin
        lowest_line = 7'(i);
      end
      seen = seen || entry_eligible[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end else begin
      candidate_valid <= |entry_eligible;
      candidate <= lowest_eligible;
    end
  end

  always_ff @(posedge clk) begin
    candidate_line <= lowest_line;
  end

  // Fill issue
  logic [41:0] candidate_base;
  logic [4:0]  candidate_offset;

  always_comb begin
    candidate_base = '0;
    for (int w = 0; w < STREAMS; w++) begin
      if (candidate_window[w]) begin
        candidate_base = candidate_base | window_base[w];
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

  assign fill_valid = candidate_valid && (|(candidate & entry_eligible)) && (fill_wait == 2'd0);
  assign fill_line = candidate_base + {37'b0, candidate_offset};
  assign fill_buffer_line = candidate_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_wait <= '0;
    end else if (fill_taken) begin
      fill_wait <= 2'd3;
    end else if (fill_wait != 2'd0) begin
      fill_wait <= fill_wait - 2'd1;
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
