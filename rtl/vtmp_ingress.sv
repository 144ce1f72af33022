// Request ingress. Beats from the emulator pass an input register into an
// eight-entry buffer, which the decode stage drains in acceptance order: the decode
// stage checks the stamp, selects the pseudo-channel, looks the line up in the
// read-ahead buffer and takes the tail slot of its ring. Accepted requests and
// read-ahead fills meet in the header-build register, which pushes header and
// data units to the framer; a fill wins the register over the request of that cycle.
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

  // Ingress buffer
  logic [2:0] buffer_write_pointer;
  logic [2:0] buffer_read_pointer;
  logic [3:0] buffer_count;
  logic       buffer_push;
  logic       buffer_pop;
  logic [BUFFER_DEPTH-1:0][ENTRY_WIDTH-1:0] buffer_entries;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic                   load;
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry;

    assign load = buffer_push && (buffer_write_pointer == 3'(i));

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

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write_pointer <= buffer_write_pointer + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 3'd1;
      end
      buffer_count <= buffer_count + {3'b0, buffer_push} - {3'b0, buffer_pop};
    end
  end

  // Decode register
  logic         decode_valid;
  logic         decode_second;
  logic [111:0] decode_hdr;
  logic [255:0] decode_data;
  logic         decode_free;
  logic         decode_accept;
  logic         load_from_buffer;
  logic         load_from_input;

  assign decode_free = !decode_valid || decode_accept;
  assign load_from_buffer = decode_free && (buffer_count != 4'd0);
  assign load_from_input = decode_free && (buffer_count == 4'd0) && input_valid;
  assign buffer_push = input_valid && !load_from_input;
  assign buffer_pop = load_from_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else if (decode_free) begin
      decode_valid <= load_from_buffer || load_from_input;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_buffer) begin
      {decode_second, decode_data, decode_hdr} <= buffer_entries[buffer_read_pointer];
    end else if (load_from_input) begin
      {decode_second, decode_data, decode_hdr} <= input_entry;
    end
  end

  // Decode fields
  logic        decode_read;
  logic        decode_write_header;
  logic [47:0] decode_stamp;
  logic        decode_pc;
  logic [6:0]  decode_slot;
  logic [63:0] decode_address;

  assign decode_read = !decode_second && !decode_hdr[104];
  assign decode_write_header = !decode_second && decode_hdr[104];
  assign decode_stamp = decode_hdr[95:48];
  assign decode_address = {16'b0, decode_hdr[47:0]};
  assign decode_pc = decode_address[config_pc_select];
  assign decode_slot = decode_pc ? ring_tail[13:7] : ring_tail[6:0];

  // Late check: signed (stamp - now) below the budget
  logic [47:0] stamp_lead;
  logic [47:0] stamp_margin;
  logic        decode_late;

  assign stamp_lead = decode_stamp - now;
  assign stamp_margin = decode_stamp - now - {16'b0, config_rtt_budget};
  assign decode_late = stamp_lead[47] || stamp_margin[47];

  // Order check against both rings at once, then pick
  logic [1:0][47:0] last_stamp;
  logic [1:0]       last_stamp_valid;
  logic [1:0]       below_last;
  logic             decode_raise;
  logic [47:0]      decode_raised_stamp;

  for (genvar p = 0; p < 2; p++) begin : g_order
    logic [47:0] difference;
    assign difference = decode_stamp - last_stamp[p];
    assign below_last[p] = last_stamp_valid[p] && difference[47];
  end

  assign decode_raise = below_last[decode_pc];
  assign decode_raised_stamp = decode_raise ? last_stamp[decode_pc] : decode_stamp;

  // Header-build register and write framing
  logic         build_valid;
  logic         build_free;
  logic         write_open;

  assign build_free = !build_valid || push_ready;

  // A fill never splits a write from its data units
  assign fill_taken = fill_valid && build_free && !write_open;

  assign decode_accept = decode_valid && build_free && !fill_taken && (!decode_read || ring_ready[decode_pc]);

  // Read-ahead lookup
  assign lookup_valid = decode_valid && !decode_second;
  assign lookup_write = decode_hdr[104];
  assign lookup_line = decode_hdr[47:6];
  assign lookup_accept = decode_accept && !decode_second;

  // Slot allocation
  assign alloc_valid = decode_accept && decode_read;
  assign alloc_pc = decode_pc;
  assign alloc_stamp = decode_raised_stamp;
  assign alloc_tag = decode_hdr[103:96];
  assign alloc_source = lookup_hit ? {1'b1, lookup_buffer_line} : 8'h01;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_stamp_valid <= '0;
    end else if (alloc_valid) begin
      last_stamp_valid[decode_pc] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      last_stamp[decode_pc] <= decode_raised_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_open <= 1'b0;
    end else if (decode_accept) begin
      write_open <= decode_write_header;
    end
  end

  // Header build
  logic         load_request;
  logic [1:0]   build_kind;
  logic [111:0] build_hdr;
  logic [255:0] build_data;
  logic [8:0]   build_host_tag;
  logic [127:0] header_unit;
  logic [1:0]   header_kind;

  assign load_request = decode_accept && !(decode_read && lookup_hit);

  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
    end else if (build_free) begin
      build_valid <= load_request || fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_taken) begin
      build_kind <= KIND_FILL;
      build_hdr <= {64'b0, fill_line, 6'b0};
      build_host_tag <= {2'b10, fill_buffer_line};
    end else if (load_request) begin
      build_hdr <= decode_hdr;
      build_data <= decode_data;
      if (decode_second) begin
        build_kind <= KIND_WRITE_DATA;
        build_host_tag <= 9'd0;
      end else if (decode_write_header) begin
        build_kind <= KIND_WRITE_HEADER;
        build_host_tag <= 9'd0;
      end else begin
        build_kind <= KIND_READ;
        build_host_tag <= {1'b0, decode_pc, decode_slot};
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
      late_event <= alloc_valid && decode_late;
      order_event <= alloc_valid && decode_raise;
      if (late_event && (late_count != 32'hffff_ffff)) begin
        late_count <= late_count + 32'd1;
      end
      if (order_event && (order_count != 32'hffff_ffff)) begin
        order_count <= order_count + 32'd1;
      end
    end
  end

  // Request credits: eight after configuration, then one per beat that leaves decode
  logic       credits_granted;
  logic [3:0] credits_owed;
  logic       credit_pulse;

  assign credit_pulse = credits_owed != 4'd0;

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
                    + {3'b0, decode_accept}
                    - {3'b0, credit_pulse};
      emu_req_credit <= credit_pulse;
    end
  end

endmodule
