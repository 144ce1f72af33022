// Request ingress. Beats from the emulator pass an input register into an
// eight-entry buffer and stay there until their request leaves ingress. The
// header moves through two stages in acceptance order: the compare stage checks
// the stamp, selects the pseudo-channel and compares the line against the
// read-ahead windows; the decision stage takes the tail slot of its ring and
// loads the header-build register, which pushes header and data units to the
// framer. A fill takes the header-build register only in a cycle in which no
// request leaves the decision stage, such as the bubble behind every read.
module vtmp_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         emu_req_valid,
  input  logic [111:0] emu_req_hdr,
  input  logic [255:0] emu_req_data,
  output logic         emu_req_credit,

  input  logic         config_valid,
  input  logic [5:0]   config_pc_select,
  input  logic [31:0]  config_rtt_budget,
  input  logic [47:0]  now,
  input  logic         generation,
  output logic [31:0]  late_count,
  output logic [31:0]  order_count,

  output logic         lookup_valid,
  output logic         lookup_write,
  output logic [41:0]  lookup_line,
  output logic         lookup_advance,
  output logic         lookup_accept,
  input  logic         lookup_hit,
  input  logic [6:0]   lookup_buffer_line,

  input  logic         fill_valid,
  input  logic [41:0]  fill_line,
  input  logic [6:0]   fill_buffer_line,
  output logic         fill_taken,

  input  logic [13:0]  ring_tail,
  input  logic [1:0]   ring_ready,
  output logic         alloc_valid,
  output logic         alloc_pc,
  output logic [47:0]  alloc_stamp,
  output logic [7:0]   alloc_tag,
  output logic [7:0]   alloc_source,

  output logic         push_valid,
  output logic [1:0]   push_count,
  output logic [383:0] push_units,
  input  logic         push_ready
);

  localparam int BUFFER_DEPTH = 8;
  localparam int ENTRY_WIDTH = 369;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE_HEADER = 2'd1;
  localparam logic [1:0] KIND_WRITE_DATA = 2'd2;
  localparam logic [1:0] KIND_FILL = 2'd3;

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

  // Input register
  logic         input_valid;
  logic [111:0] input_hdr;
  logic [255:0] input_data;
  logic         expect_second_beat;
  logic [ENTRY_WIDTH-1:0] input_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= emu_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_hdr <= emu_req_hdr;
    input_data <= emu_req_data;
  end

  // The second beat of a write carries data only
  always_ff @(posedge clk) begin
    if (reset) begin
      expect_second_beat <= 1'b0;
    end else if (input_valid) begin
      expect_second_beat <= !expect_second_beat && input_hdr[104];
    end
  end

  assign input_entry = {expect_second_beat, input_data, input_hdr};

  // Ingress buffer. Every beat is written, also one that goes straight on to the compare
  // stage, and its entry is freed when the request leaves the decision stage. The credits
  // bound the beats from the input register to the decision stage to eight, so the
  // buffer never overflows and header build reads the data from it.
  logic [2:0] write_pointer;
  logic [2:0] fetch_pointer;
  logic [2:0] leave_pointer;
  logic [3:0] fetch_count;
  logic       fetch;
  logic [BUFFER_DEPTH-1:0][ENTRY_WIDTH-1:0] buffer_entries;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic                   load;
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry;

    assign load = input_valid && (write_pointer == 3'(i));

    vtmp_clock_gate entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= input_entry;
    end

    assign buffer_entries[i] = entry;
  end

  // Compare stage register
  logic         compare_valid;
  logic         compare_second;
  logic [111:0] compare_hdr;
  logic         compare_free;
  logic         compare_advance;
  logic         fetch_from_buffer;
  logic [ENTRY_WIDTH-1:0] fetch_entry;

  assign compare_free = !compare_valid || compare_advance;
  assign fetch_from_buffer = fetch_count != 4'd0;
  assign fetch = compare_free && (fetch_from_buffer || input_valid);
  assign fetch_entry = buffer_entries[fetch_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      fetch_count <= '0;
      compare_valid <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 3'd1;
      end
      fetch_count <= fetch_count + {3'b0, input_valid} - {3'b0, fetch};
      if (compare_free) begin
        compare_valid <= fetch_from_buffer || input_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_free) begin
      if (fetch_from_buffer) begin
        compare_second <= fetch_entry[ENTRY_WIDTH-1];
        compare_hdr <= fetch_entry[111:0];
      end else begin
        compare_second <= expect_second_beat;
        compare_hdr <= input_hdr;
      end
    end
  end

  // Compare stage fields
  logic        compare_read;
  logic [47:0] compare_stamp;
  logic [63:0] compare_address;
  logic        compare_pc;

  assign compare_read = !compare_second && !compare_hdr[104];
  assign compare_stamp = compare_hdr[95:48];
  assign compare_address = {16'b0, compare_hdr[47:0]};
  assign compare_pc = compare_address[config_pc_select];

  // Late check: signed (stamp - now) below the budget, with now of the compare cycle. The
  // margin stamp + ~now + ~budget + 2 goes through a carry-save stage, so that both
  // differences take one adder each.
  logic [47:0] stamp_lead;
  logic [47:0] stamp_margin;
  logic [47:0] budget_inverted;
  logic [47:0] margin_sum;
  logic [47:0] margin_carry;
  logic        compare_late;

  assign budget_inverted = ~{16'b0, config_rtt_budget};
  assign margin_sum = compare_stamp ^ ~now ^ budget_inverted;
  assign margin_carry = (compare_stamp & ~now) | (compare_stamp & budget_inverted) | (~now & budget_inverted);
  assign stamp_lead = 48'(prefix_add({1'b0, compare_stamp}, {1'b0, ~now}, 1'b1));
  assign stamp_margin = 48'(prefix_add({1'b0, margin_sum}, {1'b0, margin_carry[46:0], 1'b1}, 1'b1));
  assign compare_late = stamp_lead[47] || stamp_margin[47];

  // Order check against both rings at once, then pick. A last stamp more than 2^46 behind
  // now no longer counts, so that a wrapped difference never raises a stamp after a long
  // quiet spell on its pseudo-channel.
  logic [1:0][47:0] last_stamp;
  logic [1:0]       last_stamp_valid;
  logic [1:0]       last_stamp_stale;
  logic [1:0]       below_last;
  logic             compare_raise;
  logic [47:0]      compare_raised_stamp;

  for (genvar p = 0; p < 2; p++) begin : g_order
    logic [47:0] difference;
    logic [47:0] behind;
    assign difference = 48'(prefix_add({1'b0, compare_stamp}, {1'b0, ~last_stamp[p]}, 1'b1));
    assign behind = 48'(prefix_add({1'b0, now}, {1'b0, ~last_stamp[p]}, 1'b1));
    assign last_stamp_stale[p] = !behind[47] && behind[46] && (behind[45:0] != 46'd0);
    assign below_last[p] = last_stamp_valid[p] && !last_stamp_stale[p] && difference[47];
  end

  assign compare_raise = below_last[compare_pc];
  assign compare_raised_stamp = compare_raise ? last_stamp[compare_pc] : compare_stamp;

  // Decision stage register
  logic         decide_valid;
  logic         decide_second;
  logic [111:0] decide_hdr;
  logic         decide_pc;
  logic         decide_late;
  logic         decide_raise;
  logic [47:0]  decide_stamp;
  logic         decide_read;
  logic         decide_write_header;
  logic [6:0]   decide_slot;
  logic         decide_accept;

  // A read in the decision stage may move a window or the last stamp, so the next request
  // stays in the compare stage until the read has left: reads pass at most every other cycle.
  assign compare_advance = compare_valid && (!decide_valid || (decide_accept && !decide_read));

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else if (compare_advance) begin
      decide_valid <= 1'b1;
    end else if (decide_accept) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_advance) begin
      decide_second <= compare_second;
      decide_hdr <= compare_hdr;
      decide_pc <= compare_pc;
      decide_late <= compare_late;
      decide_raise <= compare_raise;
      decide_stamp <= compare_raised_stamp;
    end
  end

  assign decide_read = !decide_second && !decide_hdr[104];
  assign decide_write_header = !decide_second && decide_hdr[104];
  assign decide_slot = decide_pc ? ring_tail[13:7] : ring_tail[6:0];

  // Header-build register and write framing
  logic         build_valid;
  logic         build_free;
  logic         write_open;

  assign build_free = !build_valid || push_ready;

  // Ring readiness a cycle old keeps the rings' counters off the acceptance path. It is
  // safe because only an allocation takes readiness away, and after a read has allocated
  // the next read reaches the decision stage two cycles later at the earliest.
  logic [1:0] ring_ready_registered;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_ready_registered <= '0;
    end else begin
      ring_ready_registered <= ring_ready;
    end
  end

  assign decide_accept = decide_valid && build_free && (!decide_read || ring_ready_registered[decide_pc]);

  // Demand requests first. A fill never splits a write from its data units.
  assign fill_taken = fill_valid && build_free && !write_open && !decide_accept;

  // Read-ahead lookup
  assign lookup_valid = compare_valid && !compare_second;
  assign lookup_write = compare_hdr[104];
  assign lookup_line = compare_hdr[47:6];
  assign lookup_advance = compare_advance;
  assign lookup_accept = decide_accept && !decide_second;

  // Slot allocation
  assign alloc_valid = decide_accept && decide_read;
  assign alloc_pc = decide_pc;
  assign alloc_stamp = decide_stamp;
  assign alloc_tag = decide_hdr[103:96];
  assign alloc_source = lookup_hit ? {1'b1, lookup_buffer_line} : 8'h01;

  for (genvar p = 0; p < 2; p++) begin : g_last_stamp
    always_ff @(posedge clk) begin
      if (reset) begin
        last_stamp_valid[p] <= 1'b0;
      end else if (alloc_valid && (decide_pc == p[0])) begin
        last_stamp_valid[p] <= 1'b1;
      end else if (last_stamp_stale[p]) begin
        last_stamp_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid && (decide_pc == p[0])) begin
        last_stamp[p] <= decide_stamp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_open <= 1'b0;
    end else if (decide_accept) begin
      write_open <= decide_write_header;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leave_pointer <= '0;
    end else if (decide_accept) begin
      leave_pointer <= leave_pointer + 3'd1;
    end
  end

  // Header build. The register loads whenever it is free, so that its enable stays off the
  // stall decision; only the valid bit depends on the hit.
  logic         load_request;
  logic [1:0]   build_kind;
  logic [111:0] build_hdr;
  logic [255:0] build_data;
  logic [8:0]   build_host_tag;
  logic [127:0] header_unit;
  logic [1:0]   header_kind;
  logic [ENTRY_WIDTH-1:0] leave_entry;

  assign load_request = decide_accept && !(decide_read && lookup_hit);
  assign leave_entry = buffer_entries[leave_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
    end else if (build_free) begin
      build_valid <= load_request || fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (build_free) begin
      build_data <= leave_entry[367:112];
      if (fill_taken) begin
        build_kind <= KIND_FILL;
        build_hdr <= {64'b0, fill_line, 6'b0};
        build_host_tag <= {2'b10, fill_buffer_line};
      end else begin
        build_hdr <= decide_hdr;
        if (decide_second) begin
          build_kind <= KIND_WRITE_DATA;
          build_host_tag <= 9'd0;
        end else if (decide_write_header) begin
          build_kind <= KIND_WRITE_HEADER;
          build_host_tag <= 9'd0;
        end else begin
          build_kind <= KIND_READ;
          build_host_tag <= {1'b0, decide_pc, decide_slot};
        end
      end
    end
  end

  assign header_kind = (build_kind == KIND_WRITE_HEADER) ? 2'b10 : 2'b01;
  assign header_unit = {4'b0, header_kind, generation, build_host_tag, build_hdr};

  assign push_valid = build_valid;

  always_comb begin
    case (build_kind)
      KIND_WRITE_HEADER: begin
        push_count = 2'd3;
        push_units = {build_data, header_unit};
      end
      KIND_WRITE_DATA: begin
        push_count = 2'd2;
        push_units = {128'b0, build_data};
      end
      default: begin
        push_count = 2'd1;
        push_units = {256'b0, header_unit};
      end
    endcase
  end

  // Late and order counters
  logic late_event;
  logic order_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_event <= 1'b0;
      order_event <= 1'b0;
      late_count <= '0;
      order_count <= '0;
    end else begin
      late_event <= alloc_valid && decide_late;
      order_event <= alloc_valid && decide_raise;
      if (late_event && (late_count != 32'hffff_ffff)) begin
        late_count <= late_count + 32'd1;
      end
      if (order_event && (order_count != 32'hffff_ffff)) begin
        order_count <= order_count + 32'd1;
      end
    end
  end

  // Request credits: eight after configuration, then one per beat that leaves the decision
  // stage. A beat's credit goes straight to the output register when none is owed, which
  // keeps the credit loop at eight cycles with the decision stage in it.
  logic       credits_granted;
  logic [3:0] credits_owed;
  logic       credit_pulse;

  assign credit_pulse = (credits_owed != 4'd0) || decide_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_granted <= 1'b0;
      credits_owed <= '0;
      emu_req_credit <= 1'b0;
    end else begin
      if (config_valid && !credits_granted) begin
        credits_granted <= 1'b1;
      end
      credits_owed <= credits_owed
                    + ((config_valid && !credits_granted) ? 4'd8 : 4'd0)
                    + {3'b0, decide_accept}
                    - {3'b0, credit_pulse};
      emu_req_credit <= credit_pulse;
    end
  end

endmodule
