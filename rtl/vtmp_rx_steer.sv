// Receive side of the host link: flit buffer, unit parse and steering into the write buffers.
// Flits enter an eight-flit buffer against the credits that we grant. The oldest flit leaves
// when every write buffer that one of its two units targets has room, and its credit returns then.
// The parse state carries a response across flits, and a response whose generation bit is stale
// is consumed without a write.
module vtmp_rx_steer #(
  parameter int RX_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         fabric_reset,
  input  logic         config_valid,

  // Host receive link
  input  logic         host_rx_valid,
  input  logic [255:0] host_rx_flit,
  output logic         host_rx_credit,

  output logic         generation,

  // Write buffers in vtmp_data_store
  output logic [5:0]   store_push,
  output logic [5:0]   store_unit,
  output logic [47:0]  store_address,
  output logic [255:0] store_flit,
  input  logic [5:0]   store_ready
);

  localparam int POINTER_BITS = $clog2(RX_DEPTH);
  localparam int COUNT_BITS = $clog2(RX_DEPTH + 1);
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  // Generation bit
  logic reset_delayed;
  logic generation_cleared;

  always_ff @(posedge clk) begin
    reset_delayed <= reset;
    if (reset && fabric_reset) begin
      generation <= 1'b0;
      generation_cleared <= 1'b1;
    end
    else if (reset_delayed && !reset) begin
      if (!generation_cleared) begin
        generation <= !generation;
      end
      generation_cleared <= 1'b0;
    end
  end

  // Receive buffer: a queue of RX_DEPTH - 1 flits and the head register that the parse reads,
  // so that the parse starts from a flop rather than from the queue's read mux.
  localparam int QUEUE_DEPTH = RX_DEPTH - 1;

  logic [255:0]            queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_write_pointer;
  logic [POINTER_BITS-1:0] queue_read_pointer;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    queue_push;
  logic                    queue_pop;
  logic                    head_valid;
  logic [255:0]            head_flit;
  logic                    flit_accept;

  assign queue_push = host_rx_valid && (queue_count != QUEUE_DEPTH[COUNT_BITS-1:0]);
  assign queue_pop = (queue_count != '0) && (!head_valid || flit_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end
    else begin
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
      if (queue_pop || flit_accept) begin
        head_valid <= queue_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write_pointer] <= host_rx_flit;
    end
    if (queue_pop) begin
      head_flit <= queue[queue_read_pointer];
    end
  end

  assign store_flit = head_flit;

  // Credits, initial grant then one per flit that leaves
  logic [COUNT_BITS-1:0] credit_owed;
  logic                  credit_grant;

  assign credit_grant = config_valid && (credit_owed != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= RX_DEPTH[COUNT_BITS-1:0];
      host_rx_credit <= 1'b0;
    end
    else begin
      credit_owed <= credit_owed + COUNT_BITS'(flit_accept) - COUNT_BITS'(credit_grant);
      host_rx_credit <= credit_grant;
    end
  end

  // Unit parse across both units of the head flit
  logic [2:0] remaining;
  logic       response_fill;
  logic       response_drop;
  logic [7:0] response_index;

  // Unit 0
  logic [11:0] header0;
  logic        data0;
  logic        start0;
  logic [1:0]  number0;
  logic [2:0]  macro0;
  logic [7:0]  address0;
  logic        write0;
  logic [2:0]  remaining1;
  logic        fill1;
  logic        drop1;
  logic [7:0]  index1;

  assign header0 = head_flit[123:112];
  assign data0 = remaining != 3'd0;
  assign start0 = !data0 && (header0[11:10] == KIND_RESPONSE);
  assign number0 = 2'(3'd4 - remaining);
  assign macro0 = response_fill ? {2'b10, number0[0]} : {1'b0, number0};
  assign address0 = response_fill ? {response_index[6:0], number0[1]} : response_index;
  assign write0 = data0 && !response_drop;
  assign remaining1 = data0 ? remaining - 3'd1 : (start0 ? 3'd4 : 3'd0);
  assign fill1 = start0 ? header0[8] : response_fill;
  assign drop1 = start0 ? header0[9] != generation : response_drop;
  assign index1 = start0 ? header0[7:0] : response_index;

  // Unit 1
  logic [11:0] header1;
  logic        data1;
  logic        start1;
  logic [1:0]  number1;
  logic [2:0]  macro1;
  logic [7:0]  address1;
  logic        write1;
  logic [2:0]  remaining2;
  logic        fill2;
  logic        drop2;
  logic [7:0]  index2;

  assign header1 = head_flit[251:240];
  assign data1 = remaining1 != 3'd0;
  assign start1 = !data1 && (header1[11:10] == KIND_RESPONSE);
  assign number1 = 2'(3'd4 - remaining1);
  assign macro1 = fill1 ? {2'b10, number1[0]} : {1'b0, number1};
  assign address1 = fill1 ? {index1[6:0], number1[1]} : index1;
  assign write1 = data1 && !drop1;
  assign remaining2 = data1 ? remaining1 - 3'd1 : (start1 ? 3'd4 : 3'd0);
  assign fill2 = start1 ? header1[8] : fill1;
  assign drop2 = start1 ? header1[9] != generation : drop1;
  assign index2 = start1 ? header1[7:0] : index1;

  // Targets; the two units of one flit never share a macro
  logic [5:0] target;
  logic [5:0] target0;

  for (genvar m = 0; m < 6; m++) begin : steer
    assign target0[m] = write0 && (macro0 == m[2:0]);
    assign target[m] = target0[m] || write1 && (macro1 == m[2:0]);
    assign store_unit[m] = !target0[m];
    assign store_address[8*m +: 8] = target0[m] ? address0 : address1;
  end

  assign flit_accept = head_valid && ((target & ~store_ready) == 6'd0);
  assign store_push = flit_accept ? target : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 3'd0;
    end
    else if (flit_accept) begin
      remaining <= remaining2;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_accept) begin
      response_fill <= fill2;
      response_drop <= drop2;
      response_index <= index2;
    end
  end

endmodule
