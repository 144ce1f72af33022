// Request ingress. Beats from the emulator pass an input register into an
// eight-entry buffer shared by both pseudo-channels, and each pseudo-channel keeps
// its entries in acceptance order in a queue of buffer indices. A request moves
// through two stages: the compare stage checks the stamp and compares the line
// against the read-ahead windows; the decision stage takes the tail slot of its ring
// and loads the header-build register, which pushes header and data units to the
// framer. A read whose ring cannot take it goes back to its queue, so that the
// other pseudo-channel keeps moving. A fill takes the header-build register only in
// a cycle in which no request leaves the decision stage.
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
  input  logic [15:0]  advance_delta,
  output logic [1:0]   waiting_due,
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
  localparam int ENTRY_WIDTH = 368;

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
  logic         input_read;
  logic         input_pc;
  logic         write_pc;
  logic [63:0]  input_address;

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

  // The pseudo-channel is fixed when the beat is taken; a write's second beat follows its header
  assign input_address = {16'b0, input_hdr[47:0]};
  assign input_read = !expect_second_beat && !input_hdr[104];
  assign input_pc = expect_second_beat ? write_pc : input_address[config_pc_select];

  always_ff @(posedge clk) begin
    if (input_valid && !expect_second_beat) begin
      write_pc <= input_pc;
    end
  end

  // Ingress buffer. Every beat is written into the lowest free entry, also one that goes
  // straight on to the compare stage, and the entry is freed when its request leaves the
  // decision stage. The credits bound the beats from the input register to the decision
  // stage to eight, so a free entry always exists, and header build reads the data from it.
  logic [BUFFER_DEPTH-1:0] entry_busy;
  logic [BUFFER_DEPTH-1:0] write_select;
  logic [BUFFER_DEPTH-1:0] leave_select;
  logic [2:0]              write_index;
  logic [BUFFER_DEPTH-1:0][ENTRY_WIDTH-1:0] buffer_entries;

  always_comb begin
    logic seen;
    seen = 1'b0;
    write_index = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      write_select[i] = !entry_busy[i] && !seen;
      if (!entry_busy[i] && !seen) begin
        write_index = 3'(i);
      end
      seen = seen || !entry_busy[i];
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic                   load;
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry;

    assign load = input_valid && write_select[i];

    vtmp_clock_gate entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {input_data, input_hdr};
    end

    assign buffer_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_busy <= '0;
    end else begin
      entry_busy <= (entry_busy & ~leave_select) | (input_valid ? write_select : '0);
    end
  end

  // Age of every entry against the others: a row is written with the entries already
  // held, and an entry that leaves drops out of every row.
  logic [BUFFER_DEPTH-1:0][BUFFER_DEPTH-1:0] entry_older;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_age
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_older[i] <= '0;
      end else if (input_valid && write_select[i]) begin
        entry_older[i] <= entry_busy & ~leave_select;
      end else begin
        entry_older[i] <= entry_older[i] & ~leave_select;
      end
    end
  end

  // Compare and decision stage registers
  logic         compare_valid;
  logic         compare_pc;
  logic         compare_read;
  logic         compare_second;
  logic [2:0]   compare_index;
  logic [111:0] compare_hdr;
  logic         compare_free;
  logic         compare_advance;
  logic         decide_valid;
  logic         decide_pc;
  logic         decide_read;
  logic         decide_second;
  logic         decide_write_header;
  logic [2:0]   decide_index;
  logic [111:0] decide_hdr;
  logic         decide_late;
  logic         decide_raise;
  logic [47:0]  decide_stamp;
  logic [6:0]   decide_slot;
  logic         decide_accept;
  logic         decide_return;

  // Pseudo-channel queues of buffer indices, in acceptance order. Entries between the
  // leave and fetch pointers are in the compare or decision stage; a read sent back from
  // the decision stage rewinds its queue's fetch pointer to the leave pointer.
  logic [1:0][3:0]  queue_tail;
  logic [1:0][3:0]  queue_fetch;
  logic [1:0][3:0]  queue_leave;
  logic [1:0]       queue_pending;
  logic [1:0][7:0]  queue_read;
  logic [1:0][7:0]  queue_second;
  logic [1:0][7:0][2:0] queue_index;
  logic [1:0]       queue_push;
  logic [1:0]       queue_take;
  logic [1:0]       head_read;
  logic [1:0]       head_second;
  logic [1:0][2:0]  head_index;
  logic [1:0][111:0] head_hdr;

  for (genvar p = 0; p < 2; p++) begin : g_queue
    assign queue_push[p] = input_valid && (input_pc == p[0]);
    assign queue_pending[p] = queue_tail[p] != queue_fetch[p];
    assign head_read[p] = queue_read[p][queue_fetch[p][2:0]];
    assign head_second[p] = queue_second[p][queue_fetch[p][2:0]];
    assign head_index[p] = queue_index[p][queue_fetch[p][2:0]];

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_tail[p] <= '0;
        queue_fetch[p] <= '0;
        queue_leave[p] <= '0;
        queue_read[p] <= '0;
      end else begin
        if (queue_push[p]) begin
          queue_tail[p] <= queue_tail[p] + 4'd1;
        end
        if (decide_return && (decide_pc == p[0])) begin
          queue_fetch[p] <= queue_leave[p];
        end else if (queue_take[p]) begin
          queue_fetch[p] <= queue_fetch[p] + 4'd1;
        end
        if (decide_accept && (decide_pc == p[0])) begin
          queue_leave[p] <= queue_leave[p] + 4'd1;
        end
        for (int s = 0; s < 8; s++) begin
          if (queue_push[p] && (queue_tail[p][2:0] == 3'(s))) begin
            queue_read[p][s] <= input_read;
          end else if (decide_accept && (decide_pc == p[0]) && (queue_leave[p][2:0] == 3'(s))) begin
            queue_read[p][s] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push[p]) begin
        queue_second[p][queue_tail[p][2:0]] <= expect_second_beat;
        queue_index[p][queue_tail[p][2:0]] <= write_index;
      end
    end
  end

  // First waiting read of each queue, due with the current advance applied when
  // stamp - now - delta - 1 is negative. Stamps raised for ring order never decrease along a
  // queue, so the first read speaks for the rest. Release uses the flag only while the ring
  // is empty, and then the last stamp has been released and the raise cannot matter.
  logic [47:0] delta_inverted;

  assign delta_inverted = ~{32'b0, advance_delta};

  for (genvar p = 0; p < 2; p++) begin : g_waiting
    logic [7:0]  read_upper;
    logic [7:0]  read_first;
    logic [2:0]  read_slot;
    logic [2:0]  read_index;
    logic [ENTRY_WIDTH-1:0] read_entry;
    logic [47:0] read_stamp;
    logic [47:0] lead_sum;
    logic [47:0] lead_carry;
    logic [47:0] lead;

    assign read_upper = queue_read[p] & ~((8'd1 << queue_leave[p][2:0]) - 8'd1);
    assign read_first = (|read_upper) ? read_upper : queue_read[p];

    always_comb begin
      logic seen;
      seen = 1'b0;
      read_slot = '0;
      for (int s = 0; s < 8; s++) begin
        if (read_first[s] && !seen) begin
          read_slot = 3'(s);
        end
        seen = seen || read_first[s];
      end
    end

    assign read_index = queue_index[p][read_slot];
    assign read_entry = buffer_entries[read_index];
    assign read_stamp = read_entry[95:48];
    assign lead_sum = read_stamp ^ ~now ^ delta_inverted;
    assign lead_carry = (read_stamp & ~now) | (read_stamp & delta_inverted) | (~now & delta_inverted);
    assign lead = 48'(prefix_add({1'b0, lead_sum}, {1'b0, lead_carry[46:0], 1'b0}, 1'b1));

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting_due[p] <= 1'b0;
      end else begin
        waiting_due[p] <= (|queue_read[p]) && lead[47];
      end
    end
  end

  // Ring readiness a cycle old keeps the rings' counters off the acceptance path. A read
  // is fetched only while its ring looks ready, and a read that reaches the decision stage
  // to find its ring not ready after all goes back to its queue.
  logic [1:0] ring_ready_registered;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_ready_registered <= '0;
    end else begin
      ring_ready_registered <= ring_ready;
    end
  end

  // A read goes back when its ring cannot take it. A write's first beat goes back when its
  // second beat is neither behind it nor on its way, which happens only when the emulator
  // had no credit for that beat: holding the decision stage would then hold every credit.
  logic second_behind;
  logic second_coming;

  assign second_behind = compare_valid && compare_second;
  assign second_coming = queue_pending[decide_pc] || (input_valid && expect_second_beat);
  assign decide_return = decide_valid && (decide_read ? !ring_ready_registered[decide_pc]
                                                      : decide_write_header && !second_behind && !second_coming);

  // Fetch. Each queue offers its oldest unfetched entry, and the input register offers its
  // beat when its queue has none. After a write's first beat only its own queue is served
  // until the second beat is fetched, so that nothing comes between them. A queue offers a
  // write's first beat once the second has arrived; the input register offers it at once.
  logic       lock_valid;
  logic       lock_pc;
  logic [1:0] lock_allows;
  logic [1:0] queue_offer;
  logic       input_offer;
  logic       first_older;
  logic [BUFFER_DEPTH-1:0] second_head_older;
  logic       take_queue;
  logic       take_pc;
  logic       fetch;
  logic       fetch_pc;
  logic       fetch_read;
  logic       fetch_second;
  logic [2:0] fetch_index;
  logic [111:0] fetch_hdr;

  // Both queue heads read the buffer in parallel, so that the pick only steers the last mux
  for (genvar p = 0; p < 2; p++) begin : g_offer
    logic [3:0] unfetched;
    logic       second_present;
    logic [ENTRY_WIDTH-1:0] head_entry;
    assign head_entry = buffer_entries[head_index[p]];
    assign head_hdr[p] = head_entry[111:0];
    assign unfetched = queue_tail[p] - queue_fetch[p];
    assign second_present = (unfetched > 4'd1) || (input_valid && expect_second_beat && (input_pc == p[0]));
    assign lock_allows[p] = !lock_valid || (lock_pc == p[0]);
    assign queue_offer[p] = queue_pending[p] && lock_allows[p] && (!head_read[p] || ring_ready_registered[p])
                         && (head_read[p] || head_second[p] || second_present)
                         && !(decide_return && (decide_pc == p[0]));
  end

  assign input_offer = input_valid && !queue_pending[input_pc] && lock_allows[input_pc]
                    && (!input_read || ring_ready_registered[input_pc])
                    && !(decide_return && (decide_pc == input_pc));

  // Look the heads' age up a cycle late, to keep the age matrix off the fetch path. In the
  // cycle after a head changes, the pick may then favour the younger head, which the order
  // between pseudo-channels allows.
  assign second_head_older = entry_older[head_index[1]];

  always_ff @(posedge clk) begin
    if (reset) begin
      first_older <= 1'b0;
    end else begin
      first_older <= queue_pending[0] && queue_pending[1] && second_head_older[head_index[0]];
    end
  end
  assign take_queue = |queue_offer;
  assign take_pc = (queue_offer[0] && queue_offer[1]) ? !first_older : queue_offer[1];

  assign compare_free = !compare_valid || compare_advance;
  assign fetch = compare_free && (take_queue || input_offer);
  assign fetch_pc = take_queue ? take_pc : input_pc;
  assign fetch_read = take_queue ? head_read[take_pc] : input_read;
  assign fetch_second = take_queue ? head_second[take_pc] : expect_second_beat;
  assign fetch_index = take_queue ? head_index[take_pc] : write_index;
  assign fetch_hdr = take_pc ? head_hdr[1] : head_hdr[0];

  assign queue_take[0] = fetch && !fetch_pc;
  assign queue_take[1] = fetch && fetch_pc;

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_valid <= 1'b0;
    end else if (fetch && fetch_second) begin
      lock_valid <= 1'b0;
    end else if (fetch && !fetch_read) begin
      lock_valid <= 1'b1;
    end else if (decide_return && (decide_pc == lock_pc)) begin
      lock_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch && !fetch_read && !fetch_second) begin
      lock_pc <= fetch_pc;
    end
  end

  // Compare stage register. A request behind a read that goes back to its queue goes back
  // with it when it belongs to the same queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else if (compare_free) begin
      compare_valid <= fetch;
    end else if (decide_return && (decide_pc == compare_pc)) begin
      compare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_free) begin
      compare_pc <= fetch_pc;
      compare_read <= fetch_read;
      compare_second <= fetch_second;
      compare_index <= fetch_index;
      compare_hdr <= take_queue ? fetch_hdr : input_hdr;
    end
  end

  // Compare stage fields
  logic [47:0] compare_stamp;

  assign compare_stamp = compare_hdr[95:48];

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

  // Decision stage register. A read in the decision stage may move a window or the last
  // stamp, so the next request stays in the compare stage until the read has left: reads pass
  // at most every other cycle.
  assign compare_advance = compare_valid && (!decide_valid || (decide_accept && !decide_read));

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else if (compare_advance) begin
      decide_valid <= 1'b1;
    end else if (decide_accept || decide_return) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_advance) begin
      decide_second <= compare_second;
      decide_read <= compare_read;
      decide_index <= compare_index;
      decide_hdr <= compare_hdr;
      decide_pc <= compare_pc;
      decide_late <= compare_late;
      decide_raise <= compare_raise;
      decide_stamp <= compare_raised_stamp;
    end
  end

  assign decide_write_header = !decide_second && decide_hdr[104];
  assign decide_slot = decide_pc ? ring_tail[13:7] : ring_tail[6:0];

  // Header-build register and write framing
  logic         build_valid;
  logic         build_free;
  logic         write_open;

  assign build_free = !build_valid || push_ready;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_leave
    assign leave_select[i] = decide_accept && (decide_index == 3'(i));
  end

  // A write's header leaves only with its second beat right behind it in the compare stage,
  // or the framer could send an idle unit into the write.
  assign decide_accept = decide_valid && build_free && (!decide_read || ring_ready_registered[decide_pc])
                      && (!decide_write_header || second_behind);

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
  assign leave_entry = buffer_entries[decide_index];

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
