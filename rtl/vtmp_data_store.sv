// Response data and read-ahead storage in six 256x128 macros.
// Data macro k holds unit k of every demand slot at {pc, slot}, and read-ahead macro j holds
// unit 2b+j of buffer line n at {n, b}. Received units wait in a small write buffer per macro
// and drain whenever the release side is not reading that macro. A unit counts as written only
// once it is in the macro, so a slot's arrival bit and a line's fill-done event never run ahead
// of the data that the release will read.
module vtmp_data_store #(
  parameter int WRITE_BUFFER_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,

  // Received units
  input  logic [5:0]   store_push,
  input  logic [5:0]   store_unit,
  input  logic [47:0]  store_address,
  input  logic [255:0] store_flit,
  output logic [5:0]   store_ready,

  // Completion
  output logic [1:0]   fill_done_valid,
  output logic [13:0]  fill_done_line,
  output logic [255:0] arrived,
  input  logic         arrival_clear_valid,
  input  logic [7:0]   arrival_clear_index,

  // Release read port
  input  logic         read_valid,
  input  logic         read_readahead,
  input  logic [7:0]   read_index,
  input  logic         read_beat,
  output logic [255:0] read_data
);

  localparam int MACROS = 6;

  // One-hot decode gated by its enable, so that an idle, unknown index sets nothing
  function automatic logic [511:0] one_hot(input logic enable, input logic [8:0] index);
    for (int i = 0; i < 512; i++) begin
      one_hot[i] = enable && (index == 9'(i));
    end
  endfunction
  localparam int POINTER_BITS = $clog2(WRITE_BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(WRITE_BUFFER_DEPTH + 1);

  logic [MACROS-1:0]     read_request;
  logic [MACROS-1:0]     drain;
  logic [8*MACROS-1:0]   drain_address;
  logic [128*MACROS-1:0] macro_read_word;

  // Read requests per macro
  assign read_request[0] = read_valid && !read_readahead && !read_beat;
  assign read_request[1] = read_valid && !read_readahead && !read_beat;
  assign read_request[2] = read_valid && !read_readahead && read_beat;
  assign read_request[3] = read_valid && !read_readahead && read_beat;
  assign read_request[4] = read_valid && read_readahead;
  assign read_request[5] = read_valid && read_readahead;

  for (genvar m = 0; m < MACROS; m++) begin : macro

    logic [7:0]              entry_address [WRITE_BUFFER_DEPTH];
    logic [127:0]            entry_data [WRITE_BUFFER_DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [7:0]              read_address;
    logic                    enable;
    logic [7:0]              address;

    // Write buffer
    assign store_ready[m] = count != WRITE_BUFFER_DEPTH[COUNT_BITS-1:0];
    assign drain[m] = (count != '0) && !read_request[m];
    assign drain_address[8*m +: 8] = entry_address[read_pointer];

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end
      else begin
        if (store_push[m]) begin
          write_pointer <= (write_pointer == POINTER_BITS'(WRITE_BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (drain[m]) begin
          read_pointer <= (read_pointer == POINTER_BITS'(WRITE_BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count + COUNT_BITS'(store_push[m]) - COUNT_BITS'(drain[m]);
      end
    end

    always_ff @(posedge clk) begin
      if (store_push[m]) begin
        entry_address[write_pointer] <= store_address[8*m +: 8];
        entry_data[write_pointer] <= store_unit[m] ? store_flit[255:128] : store_flit[127:0];
      end
    end

    // Macro port, reads first
    if (m < 4) begin : demand_address
      assign read_address = read_index;
    end
    else begin : readahead_address
      assign read_address = {read_index[6:0], read_beat};
    end

    assign enable = read_request[m] || drain[m];
    assign address = read_request[m] ? read_address : entry_address[read_pointer];

    vtmp_sram_256x128 memory (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (drain[m]),
      .addr_in (address),
      .wd_in   (entry_data[read_pointer]),
      .rd_out  (macro_read_word[128*m +: 128])
    );
  end

  // Demand units written, one bit per macro and slot
  logic [1023:0] unit_written;
  logic [1023:0] unit_set;
  logic [255:0]  unit_clear;

  for (genvar k = 0; k < 4; k++) begin : demand_track
    assign unit_set[256*k +: 256] = 256'(one_hot(drain[k], {1'b0, drain_address[8*k +: 8]}));
  end

  assign unit_clear = 256'(one_hot(arrival_clear_valid, {1'b0, arrival_clear_index}));

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_written <= '0;
    end
    else begin
      unit_written <= unit_written & ~{4{unit_clear}} | unit_set;
    end
  end

  assign arrived = unit_written[255:0] & unit_written[511:256] & unit_written[767:512] & unit_written[1023:768];

  // Read-ahead units written, one bit per unit and line at {unit, line}
  logic [511:0]  line_written;
  logic [511:0]  line_written_set;
  logic [127:0]  line_complete;
  logic [1023:0] line_set;
  logic [13:0]   drain_line;
  logic [1:0]    drain_beat;
  logic [1:0]    line_done;

  for (genvar j = 0; j < 2; j++) begin : readahead_track
    assign drain_line[7*j +: 7] = drain_address[8*(4+j)+1 +: 7];
    assign drain_beat[j] = drain_address[8*(4+j)];
    assign line_set[512*j +: 512] = one_hot(drain[4+j], {drain_beat[j], j[0], drain_line[7*j +: 7]});
  end

  assign line_written_set = line_written | line_set[511:0] | line_set[1023:512];

  // Clear a line in the edge that writes its fourth unit. A line never keeps all four bits, so
  // a line with all four set after this edge is one that a drain completes now.
  for (genvar n = 0; n < 128; n++) begin : line_track
    assign line_complete[n] = line_written_set[n] && line_written_set[128 + n] && line_written_set[256 + n] && line_written_set[384 + n];
  end

  // Fill done, from the drained line's bits before this edge and the units of both drains, so
  // that the lookup indexes registered bits only
  for (genvar j = 0; j < 2; j++) begin : fill_done
    logic [6:0] line;
    logic [6:0] other_line;
    logic [3:0] written_before;
    logic [3:0] written_now;

    assign line = drain_line[7*j +: 7];
    assign other_line = drain_line[7*(1-j) +: 7];

    for (genvar u = 0; u < 4; u++) begin : unit
      assign written_before[u] = line_written[128*u + line];
      assign written_now[u] = (u == {drain_beat[j], j[0]})
        || drain[5-j] && (other_line == line) && (u == {drain_beat[1-j], !j[0]});
    end

    assign line_done[j] = drain[4+j] && &(written_before | written_now);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_written <= '0;
      fill_done_valid <= 2'b00;
    end
    else begin
      line_written <= line_written_set & ~{4{line_complete}};
      fill_done_valid[0] <= line_done[0];
      fill_done_valid[1] <= line_done[1] && !(line_done[0] && drain_line[6:0] == drain_line[13:7]);
    end
  end

  always_ff @(posedge clk) begin
    fill_done_line <= drain_line;
  end

  // Bank mux, selected by the read of the previous cycle
  logic [2:0] bank_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select <= 3'b000;
    end
    else begin
      bank_select[0] <= read_valid && !read_readahead && !read_beat;
      bank_select[1] <= read_valid && !read_readahead && read_beat;
      bank_select[2] <= read_valid && read_readahead;
    end
  end

  assign read_data = ({256{bank_select[0]}} & macro_read_word[255:0])
                   | ({256{bank_select[1]}} & macro_read_word[511:256])
                   | ({256{bank_select[2]}} & macro_read_word[767:512]);

endmodule
