// Transmit side of the host link. Header build pushes one to three 128-bit units
// a cycle into an eight-unit queue; flit pack takes the two oldest units into the
// output register whenever the host has granted a flit credit. Unit 1 of a flit is
// idle only when a single unit is queued, so headers share flits with data.
module vtmp_tx_framer (
  input  logic         clk,
  input  logic         reset,

  input  logic         push_valid,
  input  logic [1:0]   push_count,
  input  logic [383:0] push_units,
  output logic         push_ready,

  output logic         host_tx_valid,
  output logic [255:0] host_tx_flit,
  input  logic         host_tx_credit
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][127:0] queue;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   unit_count;
  logic [7:0]   credit_count;
  logic         credit_in;

  logic         send;
  logic [1:0]   pop_count;
  logic [1:0]   accepted_count;
  logic [127:0] first_unit;
  logic [127:0] second_unit;

  // Room for a full push, from registered state only
  assign push_ready = unit_count <= 4'(DEPTH - 3);

  // Flit pack
  assign send = (unit_count != 4'd0) && (credit_count != 8'd0);
  assign pop_count = (unit_count >= 4'd2) ? 2'd2 : 2'd1;
  assign first_unit = queue[read_pointer];
  assign second_unit = (unit_count >= 4'd2) ? queue[3'(read_pointer + 3'd1)] : 128'd0;
  assign accepted_count = (push_valid && push_ready) ? push_count : 2'd0;

  // Unit queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [2:0]   position;
    logic [127:0] unit;

    assign position = 3'(i) - write_pointer;
    assign queue[i] = unit;

    always_ff @(posedge clk) begin
      if (push_valid && push_ready && (position < {1'b0, push_count})) begin
        unit <= push_units[128*position[1:0] +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      unit_count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, accepted_count};
      if (send) begin
        read_pointer <= read_pointer + {1'b0, pop_count};
        unit_count <= unit_count + {2'b0, accepted_count} - {2'b0, pop_count};
      end else begin
        unit_count <= unit_count + {2'b0, accepted_count};
      end
    end
  end

  // Host credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_in <= host_tx_credit;
      credit_count <= credit_count + {7'b0, credit_in} - {7'b0, send};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      host_tx_valid <= 1'b0;
    end else begin
      host_tx_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      host_tx_flit <= {second_unit, first_unit};
    end
  end

endmodule
