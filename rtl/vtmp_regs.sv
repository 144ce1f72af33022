// Register block. An AHB-Lite slave on hclk keeps the fabric copy of the
// configuration and answers fabric-side registers with zero wait states. Two
// four-phase request/acknowledge handshakes reach the core: one moves the whole
// configuration, and an owed time load, into the core's copy, the other takes a
// snapshot of the status counters (and, after a fabric reset, reads the core's copy
// back). Data crosses unsynchronised and is only sampled while its handshake holds it
// stable. After a core reset the core waits for a time load before it grants credits.
module vtmp_regs (
  input  logic        hclk,
  input  logic        fabric_reset,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic        ahb_write,
  input  logic [1:0]  ahb_trans,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  input  logic        clk,
  input  logic        reset,

  output logic        config_valid,
  output logic        time_load_valid,
  output logic [47:0] time_load_value,
  output logic        config_readahead_enable,
  output logic [5:0]  config_pc_select,
  output logic [31:0] config_rtt_budget,

  input  logic [47:0] now,
  input  logic [31:0] late_count,
  input  logic [31:0] order_count,
  input  logic [31:0] hit_count,
  input  logic [31:0] withheld_count
);

  localparam logic        CONTROL_RESET = 1'b1;
  localparam logic [5:0]  PC_SELECT_RESET = 6'd6;
  localparam logic [31:0] RTT_BUDGET_RESET = 32'h0000_0400;

  localparam logic [9:0] OFFSET_CONTROL = 10'h000;
  localparam logic [9:0] OFFSET_PC_SELECT = 10'h001;
  localparam logic [9:0] OFFSET_RTT_BUDGET = 10'h002;
  localparam logic [9:0] OFFSET_NOW_LO = 10'h004;
  localparam logic [9:0] OFFSET_NOW_HI = 10'h005;
  localparam logic [9:0] OFFSET_LATE_COUNT = 10'h006;
  localparam logic [9:0] OFFSET_ORDER_COUNT = 10'h007;
  localparam logic [9:0] OFFSET_HIT_COUNT = 10'h008;
  localparam logic [9:0] OFFSET_WITHHELD_COUNT = 10'h009;
  localparam logic [9:0] OFFSET_STATUS = 10'h00a;
  localparam logic [9:0] OFFSET_TIME_LO = 10'h00c;
  localparam logic [9:0] OFFSET_TIME_HI = 10'h00d;

  // Handshake states. Only REQUEST sets bit 0, so the request that crosses to the
  // core comes straight from a flop. A decoded two-bit state could glitch through
  // REQUEST on the way from GUARD to IDLE and reach the synchronizer.
  localparam logic [2:0] CHANNEL_IDLE = 3'b000;
  localparam logic [2:0] CHANNEL_REQUEST = 3'b001;
  localparam logic [2:0] CHANNEL_RELEASE = 3'b010;
  localparam logic [2:0] CHANNEL_GUARD = 3'b100;

  // Guard cycles with the acknowledge low before a handshake after an abort or a
  // fabric reset, so that a late acknowledge of the old request has passed and the
  // core has finished any capture of data that the fabric is about to change.
  localparam logic [2:0] GUARD_CYCLES = 3'd4;

  // Core side: handshake responders and copies
  logic        transfer_request;
  logic        transfer_request_core;
  logic        transfer_acknowledge;
  logic        snapshot_request;
  logic        snapshot_request_core;
  logic        snapshot_acknowledge;
  logic        configuration_needed;
  logic        configuration_valid;
  logic        transfer_capture;
  logic        time_waiting;

  logic        control_fabric;
  logic [5:0]  pc_select_fabric;
  logic [31:0] rtt_budget_fabric;
  logic [31:0] time_low_fabric;
  logic [15:0] time_high_fabric;
  logic        time_load_owed;

  logic [47:0] snapshot_now;
  logic [31:0] snapshot_late_count;
  logic [31:0] snapshot_order_count;
  logic [31:0] snapshot_hit_count;
  logic [31:0] snapshot_withheld_count;

  vtmp_sync transfer_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (transfer_request),
    .q     (transfer_request_core)
  );

  vtmp_sync snapshot_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign transfer_capture = transfer_request_core && !transfer_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_acknowledge <= 1'b0;
      configuration_needed <= 1'b1;
      configuration_valid <= 1'b0;
      config_readahead_enable <= CONTROL_RESET;
      config_pc_select <= PC_SELECT_RESET;
      config_rtt_budget <= RTT_BUDGET_RESET;
    end else if (transfer_capture) begin
      transfer_acknowledge <= 1'b1;
      configuration_needed <= 1'b0;
      configuration_valid <= 1'b1;
      config_readahead_enable <= control_fabric;
      config_pc_select <= pc_select_fabric;
      config_rtt_budget <= rtt_budget_fabric;
    end else if (!transfer_request_core) begin
      transfer_acknowledge <= 1'b0;
    end
  end

  // Time load: taken only while the core waits for one after its reset, and applied to now at
  // the edge that ends the wait, so credits never see the time from before the load
  always_ff @(posedge clk) begin
    if (reset) begin
      time_waiting <= 1'b1;
      time_load_valid <= 1'b0;
    end else begin
      time_load_valid <= transfer_capture && time_load_owed && time_waiting;
      if (time_load_valid) begin
        time_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_capture) begin
      time_load_value <= {time_high_fabric, time_low_fabric};
    end
  end

  assign config_valid = configuration_valid && !time_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_request_core && !snapshot_acknowledge) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_core) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // Snapshot registers hold without reset, so a core reset never changes them under a fabric read
  always_ff @(posedge clk) begin
    if (snapshot_request_core && !snapshot_acknowledge) begin
      snapshot_now <= now;
      snapshot_late_count <= late_count;
      snapshot_order_count <= order_count;
      snapshot_hit_count <= hit_count;
      snapshot_withheld_count <= withheld_count;
    end
  end

  // Fabric side: synchronised core state
  logic core_in_reset;
  logic core_needs_configuration;
  logic core_waits_for_time;
  logic transfer_acknowledge_fabric;
  logic snapshot_acknowledge_fabric;

  vtmp_sync #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (reset),
    .q     (core_in_reset)
  );

  vtmp_sync #(.RESET_VALUE(1'b1)) configuration_needed_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (configuration_needed),
    .q     (core_needs_configuration)
  );

  vtmp_sync #(.RESET_VALUE(1'b1)) time_waiting_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (time_waiting),
    .q     (core_waits_for_time)
  );

  vtmp_sync transfer_acknowledge_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (transfer_acknowledge),
    .q     (transfer_acknowledge_fabric)
  );

  vtmp_sync snapshot_acknowledge_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_fabric)
  );

  // AHB data phase. The synchronised reset ends two cycles after the pin, and a transfer
  // whose address phase falls in those cycles must wait for the reload, not vanish. Two
  // flops without feedback carry it across, so that power-up clears them with the bus idle.
  logic       data_phase_valid;
  logic       data_phase_write;
  logic [9:0] data_phase_offset;
  logic       tail_first;
  logic       tail_second;
  logic       tail_active;

  assign tail_active = tail_first || tail_second;

  always_ff @(posedge hclk) begin
    tail_first <= fabric_reset && ahb_ready && ahb_sel && ahb_trans[1];
    tail_second <= fabric_reset && tail_first;
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      data_phase_valid <= 1'b0;
    end else if (ahb_ready) begin
      data_phase_valid <= ahb_sel && ahb_trans[1];
    end else if (tail_active) begin
      data_phase_valid <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_ready) begin
      data_phase_write <= ahb_write;
      data_phase_offset <= ahb_addr[11:2];
    end
  end

  logic is_configuration;
  logic is_snapshot;
  logic snapshot_read;
  logic configuration_write;

  // The time registers travel with the configuration transfer, so their writes wait for it
  assign is_configuration = (data_phase_offset == OFFSET_CONTROL)
                         || (data_phase_offset == OFFSET_PC_SELECT)
                         || (data_phase_offset == OFFSET_RTT_BUDGET)
                         || (data_phase_offset == OFFSET_TIME_LO)
                         || (data_phase_offset == OFFSET_TIME_HI);
  assign is_snapshot = (data_phase_offset == OFFSET_NOW_LO)
                    || (data_phase_offset == OFFSET_LATE_COUNT)
                    || (data_phase_offset == OFFSET_ORDER_COUNT)
                    || (data_phase_offset == OFFSET_HIT_COUNT)
                    || (data_phase_offset == OFFSET_WITHHELD_COUNT);
  assign snapshot_read = data_phase_valid && !data_phase_write && is_snapshot;
  assign configuration_write = data_phase_valid && data_phase_write && is_configuration;

  // Response
  logic       reloading;
  logic       error_second_cycle;
  logic       snapshot_done;
  logic       error_now;
  logic       transfer_busy;
  logic       transfer_pending;
  logic       write_completes;
  logic [2:0] transfer_state;
  logic [2:0] snapshot_state;

  assign transfer_busy = transfer_state != CHANNEL_IDLE;
  assign error_now = !reloading && !error_second_cycle && snapshot_read && !snapshot_done && core_in_reset;

  // Ready is high during the fabric reset and whenever no transfer is in its data phase.
  // A transfer that arrives at the end of the reset or during the reload waits for the
  // reload; one left in its data phase when the reset comes is abandoned.
  always_comb begin
    ahb_readyout = 1'b1;
    ahb_resp = 1'b0;
    if (tail_active) begin
      ahb_readyout = 1'b0;
    end else if (fabric_reset || !data_phase_valid) begin
      ahb_readyout = 1'b1;
    end else if (reloading) begin
      ahb_readyout = 1'b0;
    end else if (error_second_cycle) begin
      ahb_resp = 1'b1;
    end else if (error_now) begin
      ahb_readyout = 1'b0;
      ahb_resp = 1'b1;
    end else if (snapshot_read) begin
      ahb_readyout = snapshot_done;
    end else if (configuration_write) begin
      ahb_readyout = !transfer_busy;
    end
  end

  assign write_completes = configuration_write && ahb_readyout;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      error_second_cycle <= 1'b0;
    end else begin
      error_second_cycle <= error_now;
    end
  end

  // Read data
  logic [31:0] snapshot_word;
  logic [15:0] now_high;

  always_comb begin
    case (data_phase_offset)
      OFFSET_CONTROL:        ahb_rdata = {31'b0, control_fabric};
      OFFSET_PC_SELECT:      ahb_rdata = {26'b0, pc_select_fabric};
      OFFSET_RTT_BUDGET:     ahb_rdata = rtt_budget_fabric;
      OFFSET_NOW_HI:         ahb_rdata = {16'b0, now_high};
      OFFSET_STATUS:         ahb_rdata = {29'b0, core_waits_for_time, transfer_busy || transfer_pending, core_in_reset};
      OFFSET_TIME_LO:        ahb_rdata = time_low_fabric;
      OFFSET_TIME_HI:        ahb_rdata = {16'b0, time_high_fabric};
      OFFSET_NOW_LO,
      OFFSET_LATE_COUNT,
      OFFSET_ORDER_COUNT,
      OFFSET_HIT_COUNT,
      OFFSET_WITHHELD_COUNT: ahb_rdata = snapshot_done ? snapshot_word : 32'd0;
      default:               ahb_rdata = 32'd0;
    endcase
  end

  // Snapshot channel, also used for the reload after a fabric reset
  logic [2:0] snapshot_guard;
  logic       snapshot_start;
  logic       reload_start;

  assign reload_start = reloading && (snapshot_state == CHANNEL_IDLE) && !core_in_reset;
  assign snapshot_start = !reloading && (snapshot_state == CHANNEL_IDLE) && snapshot_read
                       && !snapshot_done && !error_second_cycle && !core_in_reset;
  assign snapshot_request = snapshot_state[0];

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      snapshot_state <= CHANNEL_GUARD;
      snapshot_guard <= GUARD_CYCLES;
      snapshot_done <= 1'b0;
    end else begin
      case (snapshot_state)
        CHANNEL_IDLE: begin
          if (snapshot_start || reload_start) begin
            snapshot_state <= CHANNEL_REQUEST;
          end
        end
        CHANNEL_REQUEST: begin
          if (core_in_reset) begin
            snapshot_state <= CHANNEL_GUARD;
            snapshot_guard <= GUARD_CYCLES;
          end else if (snapshot_acknowledge_fabric) begin
            snapshot_state <= CHANNEL_RELEASE;
            snapshot_done <= !reloading;
          end
        end
        CHANNEL_RELEASE: begin
          if (!snapshot_acknowledge_fabric) begin
            snapshot_state <= CHANNEL_IDLE;
          end
        end
        default: begin
          if (snapshot_acknowledge_fabric) begin
            snapshot_guard <= GUARD_CYCLES;
          end else if (snapshot_guard != 3'd0) begin
            snapshot_guard <= snapshot_guard - 3'd1;
          end else begin
            snapshot_state <= CHANNEL_IDLE;
          end
        end
      endcase
      if (snapshot_done && ahb_readyout) begin
        snapshot_done <= 1'b0;
      end
    end
  end

  logic snapshot_capture;

  assign snapshot_capture = (snapshot_state == CHANNEL_REQUEST) && snapshot_acknowledge_fabric
                         && !core_in_reset && !reloading;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      now_high <= '0;
    end else if (snapshot_capture) begin
      now_high <= snapshot_now[47:32];
    end
  end

  always_ff @(posedge hclk) begin
    if (snapshot_capture) begin
      case (data_phase_offset)
        OFFSET_LATE_COUNT:     snapshot_word <= snapshot_late_count;
        OFFSET_ORDER_COUNT:    snapshot_word <= snapshot_order_count;
        OFFSET_HIT_COUNT:      snapshot_word <= snapshot_hit_count;
        OFFSET_WITHHELD_COUNT: snapshot_word <= snapshot_withheld_count;
        default:               snapshot_word <= snapshot_now[31:0];
      endcase
    end
  end

  // Reload and fabric copy of the configuration
  logic reload_acknowledged;

  assign reload_acknowledged = reloading && (snapshot_state == CHANNEL_REQUEST)
                            && snapshot_acknowledge_fabric && !core_in_reset;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      reloading <= 1'b1;
      control_fabric <= CONTROL_RESET;
      pc_select_fabric <= PC_SELECT_RESET;
      rtt_budget_fabric <= RTT_BUDGET_RESET;
    end else if (reloading) begin
      if (reload_acknowledged) begin
        reloading <= 1'b0;
        if (configuration_valid) begin
          control_fabric <= config_readahead_enable;
          pc_select_fabric <= config_pc_select;
          rtt_budget_fabric <= config_rtt_budget;
        end
      end else if (core_in_reset && (snapshot_state != CHANNEL_GUARD)) begin
        reloading <= 1'b0;
      end
    end else if (write_completes) begin
      case (data_phase_offset)
        OFFSET_CONTROL:    control_fabric <= ahb_wdata[0];
        OFFSET_PC_SELECT:  pc_select_fabric <= ahb_wdata[5:0];
        OFFSET_RTT_BUDGET: rtt_budget_fabric <= ahb_wdata;
        default:           ;
      endcase
    end
  end

  // Time to load, kept on the fabric side only and not reloaded after a fabric reset
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      time_low_fabric <= '0;
      time_high_fabric <= '0;
    end else if (write_completes && (data_phase_offset == OFFSET_TIME_LO)) begin
      time_low_fabric <= ahb_wdata;
    end else if (write_completes && (data_phase_offset == OFFSET_TIME_HI)) begin
      time_high_fabric <= ahb_wdata[15:0];
    end
  end

  // An owed time load rides on every transfer until one completes. TIME_HI writes wait while
  // a transfer is in flight, so the flag holds still while the core may sample it.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      time_load_owed <= 1'b0;
    end else if (write_completes && (data_phase_offset == OFFSET_TIME_HI)) begin
      time_load_owed <= 1'b1;
    end else if ((transfer_state == CHANNEL_REQUEST) && transfer_acknowledge_fabric && !core_in_reset) begin
      time_load_owed <= 1'b0;
    end
  end

  // Configuration transfer channel
  logic [2:0] transfer_guard;
  logic       transfer_start;

  assign transfer_start = !reloading && (transfer_state == CHANNEL_IDLE) && !core_in_reset && !write_completes
                       && (transfer_pending || core_needs_configuration);
  assign transfer_request = transfer_state[0];

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      transfer_state <= CHANNEL_GUARD;
      transfer_guard <= GUARD_CYCLES;
      transfer_pending <= 1'b0;
    end else begin
      if (write_completes && (data_phase_offset != OFFSET_TIME_LO)) begin
        transfer_pending <= 1'b1;
      end
      case (transfer_state)
        CHANNEL_IDLE: begin
          if (transfer_start) begin
            transfer_state <= CHANNEL_REQUEST;
            transfer_pending <= 1'b0;
          end
        end
        CHANNEL_REQUEST: begin
          if (core_in_reset) begin
            transfer_state <= CHANNEL_GUARD;
            transfer_guard <= GUARD_CYCLES;
            transfer_pending <= 1'b1;
          end else if (transfer_acknowledge_fabric) begin
            transfer_state <= CHANNEL_RELEASE;
          end
        end
        CHANNEL_RELEASE: begin
          if (!transfer_acknowledge_fabric) begin
            transfer_state <= CHANNEL_IDLE;
          end
        end
        default: begin
          if (transfer_acknowledge_fabric) begin
            transfer_guard <= GUARD_CYCLES;
          end else if (transfer_guard != 3'd0) begin
            transfer_guard <= transfer_guard - 3'd1;
          end else begin
            transfer_state <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

endmodule
