// Timestamped response queues, one ring of 128 slots per pseudo-channel.
// Slot metadata lives in a 128x64 macro per ring. Allocations wait in a two-entry buffer and
// reach the macro only when no head refill needs its port; when the macro holds none of the
// ring's entries, the oldest buffer entry bypasses straight into the refill pipeline. A refill
// passes the macro read, a capture register and a gap stage before it lands in one of two head
// registers, and at most three entries are in flight or in the heads. From the gap stage on,
// every entry holds its gap stamp - now and drops it by the registered advance delta.
module vtmp_rspq (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] now,
  input  logic        alloc_valid,
  input  logic        alloc_pc,
  input  logic [47:0] alloc_stamp,
  input  logic [7:0]  alloc_tag,
  input  logic [7:0]  alloc_source,
  output logic [13:0] ring_tail,
  output logic [1:0]  ring_ready,
  output logic [1:0]  head_valid,
  output logic [97:0] head_gap,
  output logic [95:0] head_stamp,
  output logic [15:0] head_tag,
  output logic [15:0] head_source,
  output logic [13:0] head_slot,
  output logic [1:0]  ring_empty,
  input  logic        advance_valid,
  input  logic [15:0] advance_delta,
  input  logic [1:0]  pop
);

  localparam int SLOTS = 128;

  // Sum a + b + carry_in as a Sklansky parallel-prefix adder, to keep 48-bit arithmetic at
  // logarithmic depth whatever adder the synthesis script picks.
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

  // The gap needs no saturation: it starts at or above -2^47, and no head takes more than two
  // advance beats once it is due, because a due head holds the single advance credit. The
  // upper part minus one does not depend on the delta, so it forms beside the lower subtract.
  function automatic logic [48:0] gap_step(input logic [48:0] gap, input logic [15:0] delta);
    logic [16:0] lower;
    logic [32:0] upper_less_one;
    lower = 17'(prefix_add({33'd0, gap[15:0]}, {33'h1_ffff_ffff, ~delta}, 1'b1));
    upper_less_one = 33'(prefix_add({16'd0, gap[48:16]}, {49{1'b1}}, 1'b0));
    gap_step = {lower[16] ? upper_less_one : gap[48:16], lower[15:0]};
  endfunction

  logic [15:0] applied_delta;

  assign applied_delta = advance_valid ? advance_delta : 16'd0;

  for (genvar r = 0; r < 2; r++) begin : ring

    // Slot pointers with a wrap bit
    logic [7:0] tail_pointer;
    logic [7:0] write_pointer;
    logic [7:0] fetch_pointer;
    logic [7:0] entry_count;

    // Allocation buffer
    logic [63:0] buffer_word [2];
    logic        buffer_read_index;
    logic        buffer_write_index;
    logic [1:0]  buffer_count;
    logic [63:0] buffer_head;

    // Refill pipeline
    logic        pending_valid;
    logic        pending_bypass;
    logic [6:0]  pending_slot;
    logic [63:0] bypass_word;
    logic [63:0] pending_word;
    logic        capture_valid;
    logic [63:0] capture_word;
    logic [6:0]  capture_slot;
    logic        stage_valid;
    logic [47:0] stage_stamp;
    logic [7:0]  stage_tag;
    logic [7:0]  stage_source;
    logic [6:0]  stage_slot;

    // Head registers
    logic        head0_valid;
    logic [47:0] head0_stamp;
    logic [7:0]  head0_tag;
    logic [7:0]  head0_source;
    logic [6:0]  head0_slot;
    logic [48:0] head0_gap;
    logic        head1_valid;
    logic [47:0] head1_stamp;
    logic [7:0]  head1_tag;
    logic [7:0]  head1_source;
    logic [6:0]  head1_slot;
    logic [48:0] head1_gap;

    // Port decisions
    logic        allocate;
    logic        ring_pop;
    logic [2:0]  occupancy;
    logic        refill_room;
    logic        macro_holds_entries;
    logic        do_read;
    logic        do_bypass;
    logic        do_write;
    logic        macro_enable;
    logic [6:0]  macro_address;
    logic [63:0] macro_read_word;
    logic [47:0] capture_difference;
    logic        head_room;
    logic [48:0] head0_gap_next;
    logic [48:0] head1_gap_next;
    logic [48:0] stage_gap;
    logic [15:0] stage_delta;
    logic [48:0] stage_gap_next;

    assign allocate = alloc_valid && (alloc_pc == r[0]);
    assign ring_pop = pop[r];
    assign buffer_head = buffer_word[buffer_read_index];

    assign occupancy = {2'd0, head0_valid} + {2'd0, head1_valid} + {2'd0, stage_valid} + {2'd0, capture_valid} + {2'd0, pending_valid};
    assign refill_room = occupancy < 3'd3;
    assign macro_holds_entries = write_pointer != fetch_pointer;
    assign do_read = refill_room && macro_holds_entries;
    assign do_bypass = refill_room && !macro_holds_entries && (buffer_count != 2'd0);
    assign do_write = (buffer_count != 2'd0) && !do_read && !do_bypass;

    // Metadata macro
    assign macro_enable = do_read || do_write;
    assign macro_address = do_read ? fetch_pointer[6:0] : write_pointer[6:0];

    vtmp_sram_128x64 metadata (
      .clk     (clk),
      .ce_in   (macro_enable),
      .we_in   (do_write),
      .addr_in (macro_address),
      .wd_in   (buffer_head),
      .rd_out  (macro_read_word)
    );

    // Pointers and counts
    always_ff @(posedge clk) begin
      if (reset) begin
        tail_pointer <= 8'd0;
        write_pointer <= 8'd0;
        fetch_pointer <= 8'd0;
        entry_count <= 8'd0;
        buffer_read_index <= 1'b0;
        buffer_write_index <= 1'b0;
        buffer_count <= 2'd0;
      end
      else begin
        if (allocate) begin
          tail_pointer <= tail_pointer + 8'd1;
          buffer_write_index <= !buffer_write_index;
        end
        if (do_write || do_bypass) begin
          write_pointer <= write_pointer + 8'd1;
          buffer_read_index <= !buffer_read_index;
        end
        if (do_read || do_bypass) begin
          fetch_pointer <= fetch_pointer + 8'd1;
        end
        buffer_count <= buffer_count + {1'b0, allocate} - {1'b0, do_write || do_bypass};
        entry_count <= entry_count + {7'd0, allocate} - {7'd0, ring_pop};
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        buffer_word[buffer_write_index] <= {alloc_source, alloc_tag, alloc_stamp};
      end
    end

    // Pending stage: macro read or bypassed buffer entry
    always_ff @(posedge clk) begin
      if (reset) begin
        pending_valid <= 1'b0;
      end
      else begin
        pending_valid <= do_read || do_bypass;
      end
    end

    always_ff @(posedge clk) begin
      if (do_read || do_bypass) begin
        pending_bypass <= do_bypass;
        pending_slot <= fetch_pointer[6:0];
      end
      if (do_bypass) begin
        bypass_word <= buffer_head;
      end
    end

    assign pending_word = pending_bypass ? bypass_word : macro_read_word;

    // Capture stage
    always_ff @(posedge clk) begin
      if (reset) begin
        capture_valid <= 1'b0;
      end
      else begin
        capture_valid <= pending_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (pending_valid) begin
        capture_word <= pending_word;
        capture_slot <= pending_slot;
      end
    end

    // Gap stage, measured against the time before this edge and corrected by the delta of this
    // edge on the way out. It holds its entry while both heads stay full.
    assign capture_difference = 48'(prefix_add({1'b0, capture_word[47:0]}, {1'b1, ~now}, 1'b1));
    assign head_room = !head0_valid || !head1_valid || ring_pop;

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid <= 1'b0;
      end
      else if (capture_valid || head_room) begin
        stage_valid <= capture_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_valid) begin
        stage_stamp <= capture_word[47:0];
        stage_tag <= capture_word[55:48];
        stage_source <= capture_word[63:56];
        stage_slot <= capture_slot;
        stage_gap <= {capture_difference[47], capture_difference};
        stage_delta <= applied_delta;
      end
      else begin
        stage_gap <= stage_gap_next;
        stage_delta <= 16'd0;
      end
    end

    // Heads: pop shifts head 1 forward, the capture stage fills the first free head
    assign head0_gap_next = gap_step(head0_gap, applied_delta);
    assign head1_gap_next = gap_step(head1_gap, applied_delta);
    // Advance beats are never in consecutive cycles, so at most one of the two deltas is nonzero.
    assign stage_gap_next = gap_step(stage_gap, stage_delta | applied_delta);

    always_ff @(posedge clk) begin
      if (reset) begin
        head0_valid <= 1'b0;
        head1_valid <= 1'b0;
      end
      else if (ring_pop && head1_valid) begin
        head0_valid <= 1'b1;
        head1_valid <= stage_valid;
      end
      else if (ring_pop || !head0_valid) begin
        head0_valid <= stage_valid;
        head1_valid <= 1'b0;
      end
      else if (!head1_valid) begin
        head1_valid <= stage_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (ring_pop && head1_valid) begin
        head0_stamp <= head1_stamp;
        head0_tag <= head1_tag;
        head0_source <= head1_source;
        head0_slot <= head1_slot;
        head0_gap <= head1_gap_next;
      end
      else if (ring_pop || !head0_valid) begin
        head0_stamp <= stage_stamp;
        head0_tag <= stage_tag;
        head0_source <= stage_source;
        head0_slot <= stage_slot;
        head0_gap <= stage_gap_next;
      end
      else begin
        head0_gap <= head0_gap_next;
      end
    end

    always_ff @(posedge clk) begin
      if (ring_pop && head1_valid || head0_valid && !head1_valid && !ring_pop) begin
        head1_stamp <= stage_stamp;
        head1_tag <= stage_tag;
        head1_source <= stage_source;
        head1_slot <= stage_slot;
        head1_gap <= stage_gap_next;
      end
      else begin
        head1_gap <= head1_gap_next;
      end
    end

    // Ports
    assign ring_tail[7*r +: 7] = tail_pointer[6:0];
    assign ring_ready[r] = (entry_count != SLOTS[7:0]) && (buffer_count != 2'd2);
    assign ring_empty[r] = entry_count == 8'd0;
    assign head_valid[r] = head0_valid;
    assign head_gap[49*r +: 49] = head0_gap;
    assign head_stamp[48*r +: 48] = head0_stamp;
    assign head_tag[8*r +: 8] = head0_tag;
    assign head_source[8*r +: 8] = head0_source;
    assign head_slot[7*r +: 7] = head0_slot;
  end

endmodule
