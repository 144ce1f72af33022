// Release scheduler: emulated time, the select loop and the four-stage release pipeline.
// An advance beat is registered, then the select edge applies its delta to now and to every
// head gap while it picks the older of the due heads whose data is present. The chosen response
// reads beat 0 and then beat 1 from the data store, and the bank mux output goes straight into
// the west output registers. The single advance credit returns only when no ring has a due head
// and no read waiting in ingress is due.
module vtmp_release (
  input  logic         clk,
  input  logic         reset,
  input  logic         config_valid,
  input  logic         time_load_valid,
  input  logic [47:0]  time_load_value,

  // Response channel
  output logic         emu_rsp_valid,
  output logic [255:0] emu_rsp_data,
  output logic [7:0]   emu_rsp_tag,
  output logic         emu_rsp_last,
  input  logic         emu_rsp_credit,

  // Time-advance channel
  input  logic         emu_adv_valid,
  input  logic [15:0]  emu_adv_delta,
  output logic         emu_adv_credit,

  // Status
  output logic [47:0]  now,
  output logic [31:0]  withheld_count,

  // Queue heads
  input  logic [1:0]   head_valid,
  input  logic [97:0]  head_gap,
  input  logic [95:0]  head_stamp,
  input  logic [15:0]  head_tag,
  input  logic [15:0]  head_source,
  input  logic [13:0]  head_slot,
  input  logic [1:0]   ring_empty,
  input  logic [1:0]   waiting_due,
  output logic         advance_valid,
  output logic [15:0]  advance_delta,
  output logic [1:0]   pop,

  // Read-ahead hold
  output logic         release_line_valid,
  output logic [6:0]   release_line,

  // Data store
  input  logic [255:0] arrived,
  output logic         arrival_clear_valid,
  output logic [7:0]   arrival_clear_index,
  output logic         read_valid,
  output logic         read_readahead,
  output logic [7:0]   read_index,
  output logic         read_beat,
  input  logic [255:0] read_data
);

  // Stage 1: advance input register, delta zero without a beat
  logic advance_accept;
  logic advance_credit_held;

  assign advance_accept = emu_adv_valid && advance_credit_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_valid <= 1'b0;
      advance_delta <= 16'd0;
    end
    else begin
      advance_valid <= advance_accept;
      advance_delta <= advance_accept ? emu_adv_delta : 16'd0;
    end
  end

  // Emulated time. Advance beats are at least two cycles apart because the credit returns no
  // earlier than the cycle after the beat's stage 1, so the registered upper half plus one has
  // settled whenever the lower half carries into it. The time load comes only before the first
  // credit after a core reset, well ahead of any beat.
  logic [31:0] now_upper_plus_one;
  logic [16:0] now_lower_sum;

  assign now_lower_sum = {1'b0, now[15:0]} + {1'b0, advance_delta};

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= 48'd0;
    end
    else if (time_load_valid) begin
      now <= time_load_value;
    end
    else if (advance_valid) begin
      now <= {now_lower_sum[16] ? now_upper_plus_one : now[47:16], now_lower_sum[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    now_upper_plus_one <= now[47:16] + 32'd1;
  end

  // Head pointers. Slots leave each ring in allocation order, so the slot of a ring's head is
  // the count of its pops since reset, and the slot that heads the ring in the next cycle is
  // known one cycle ahead.
  logic [6:0] head_pointer [2];
  logic [6:0] head_pointer_next [2];

  for (genvar r = 0; r < 2; r++) begin : pointer
    assign head_pointer_next[r] = pop[r] ? head_pointer[r] + 7'd1 : head_pointer[r];

    always_ff @(posedge clk) begin
      if (reset) begin
        head_pointer[r] <= 7'd0;
      end
      else begin
        head_pointer[r] <= head_pointer_next[r];
      end
    end
  end

  // Register each head's arrival bit one cycle ahead to keep the 256-bit lookup out of the
  // select loop. The flag sees a response one cycle after its last unit is written, which is
  // safe because an arrival bit only sets until its slot is released.
  logic [1:0] arrived_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_ahead <= 2'b00;
    end
    else begin
      arrived_ahead[0] <= arrived[{1'b0, head_pointer_next[0]}];
      arrived_ahead[1] <= arrived[{1'b1, head_pointer_next[1]}];
    end
  end

  // Due and present flags of both heads
  logic [1:0]  due;
  logic [1:0]  present;
  logic [1:0]  missing;
  logic [1:0]  candidate;
  logic [48:0] gap [2];
  logic [7:0]  head_read_index [2];

  for (genvar r = 0; r < 2; r++) begin : head
    assign gap[r] = head_gap[49*r +: 49];
    assign due[r] = head_valid[r] && (gap[r][48] || (gap[r][47:16] == 32'd0) && (gap[r][15:0] <= advance_delta));
    assign present[r] = head_source[8*r + 7] || arrived_ahead[r];
    assign missing[r] = !head_source[8*r + 7] && !arrived[{r[0], head_pointer[r]}];
    assign candidate[r] = due[r] && present[r];
    assign head_read_index[r] = head_source[8*r + 7] ? {1'b0, head_source[8*r +: 7]} : {r[0], head_slot[7*r +: 7]};
  end

  // Select loop
  logic        busy;
  logic        last_pick;
  logic        credit_ready;
  logic        first_older;
  logic        stamp_tie;
  logic        pick;
  logic        start;

  assign first_older = $signed(head_stamp[47:0] - head_stamp[95:48]) < 0;
  assign stamp_tie = head_stamp[47:0] == head_stamp[95:48];
  assign pick = (candidate[0] && candidate[1]) ? (stamp_tie ? !last_pick : !first_older) : !candidate[0];
  assign start = (candidate[0] || candidate[1]) && credit_ready && !busy;

  // Chosen response
  logic       release_ring;
  logic [7:0] release_tag;
  logic [7:0] release_source;
  logic [6:0] release_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      last_pick <= 1'b1;
      read_valid <= 1'b0;
      read_beat <= 1'b0;
    end
    else begin
      busy <= start;
      read_valid <= start || busy;
      read_beat <= busy;
      if (start) begin
        last_pick <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      release_ring <= pick;
      release_tag <= head_tag[8*pick +: 8];
      release_source <= head_source[8*pick +: 8];
      release_slot <= head_slot[7*pick +: 7];
      read_readahead <= head_source[8*pick + 7];
      read_index <= head_read_index[pick];
    end
  end

  // Pop and arrival clear while beat 1 is issued
  assign pop[0] = busy && !release_ring;
  assign pop[1] = busy && release_ring;
  assign arrival_clear_valid = busy && !release_source[7];
  assign arrival_clear_index = {release_ring, release_slot};

  // Read-ahead hold drops after the beat-1 read
  always_ff @(posedge clk) begin
    if (reset) begin
      release_line_valid <= 1'b0;
    end
    else begin
      release_line_valid <= busy && release_source[7];
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      release_line <= release_source[6:0];
    end
  end

  // Response credits. The two credits of a response come off in its beat-1 cycle, in which no
  // response can start, so the count is exact in every cycle that can start one and the
  // readiness flag does not wait for the select.
  logic       credit_pulse;
  logic [7:0] credit_count;
  logic [7:0] credit_count_next;

  assign credit_count_next = credit_count + {7'd0, credit_pulse} - {6'd0, busy, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pulse <= 1'b0;
      credit_count <= 8'd0;
      credit_ready <= 1'b0;
    end
    else begin
      credit_pulse <= emu_rsp_credit;
      credit_count <= credit_count_next;
      credit_ready <= credit_count_next >= 8'd2;
    end
  end

  // Stages 3 and 4: macro read, bank mux into the output registers
  logic       output_valid;
  logic       output_last;
  logic [7:0] output_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_last <= 1'b0;
      output_tag <= 8'd0;
      emu_rsp_valid <= 1'b0;
      emu_rsp_last <= 1'b0;
      emu_rsp_tag <= 8'd0;
      emu_rsp_data <= 256'd0;
    end
    else begin
      output_valid <= read_valid;
      emu_rsp_valid <= output_valid;
      if (read_valid) begin
        output_last <= read_beat;
        output_tag <= release_tag;
      end
      if (output_valid) begin
        emu_rsp_last <= output_last;
        emu_rsp_tag <= output_tag;
        emu_rsp_data <= read_data;
      end
    end
  end

  // Advance credit: granted once configured, returned when no ring has a due head and no read
  // waiting in ingress is due. The waiting flags are a cycle old and take the delta of that
  // cycle, so the credit never returns in a beat's stage-1 cycle. A ring that holds reads
  // covers the reads waiting behind them, because their raised stamps are no earlier.
  logic advance_credit_owed;
  logic rings_clear;
  logic waiting_clear;
  logic advance_return;

  assign rings_clear = &(ring_empty | (head_valid & ~due));
  assign waiting_clear = !(|(waiting_due & ring_empty));
  assign advance_return = advance_credit_owed && config_valid && rings_clear && waiting_clear && !advance_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_credit_owed <= 1'b1;
      advance_credit_held <= 1'b0;
      emu_adv_credit <= 1'b0;
    end
    else begin
      emu_adv_credit <= advance_return;
      if (advance_return) begin
        advance_credit_owed <= 1'b0;
        advance_credit_held <= 1'b1;
      end
      else if (advance_accept) begin
        advance_credit_owed <= 1'b1;
        advance_credit_held <= 1'b0;
      end
    end
  end

  // Cycles with the credit withheld for a missing response, counted one cycle late
  logic withheld_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      withheld_cycle <= 1'b0;
      withheld_count <= 32'd0;
    end
    else begin
      withheld_cycle <= advance_credit_owed && |(due & missing);
      if (withheld_cycle && withheld_count != 32'hffff_ffff) begin
        withheld_count <= withheld_count + 32'd1;
      end
    end
  end

endmodule
