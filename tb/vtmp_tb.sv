// Self-checking top-level testbench of the proxy
`timescale 1ns/1ps

module vtmp_tb;
  import vtmp_model::*;

  localparam int INGRESS_DEPTH = 8;
  localparam int RX_DEPTH = 8;
  localparam int WINDOW_LINES = 128 / STREAMS;
  localparam int HALF = STREAMS / 2;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] PC_SELECT = 12'h004;
  localparam logic [11:0] RTT_BUDGET = 12'h008;
  localparam logic [11:0] NOW_LO = 12'h010;
  localparam logic [11:0] NOW_HI = 12'h014;
  localparam logic [11:0] LATE_COUNT = 12'h018;
  localparam logic [11:0] ORDER_COUNT = 12'h01C;
  localparam logic [11:0] HIT_COUNT = 12'h020;
  localparam logic [11:0] WITHHELD_COUNT = 12'h024;
  localparam logic [11:0] STATUS = 12'h028;
  localparam logic [11:0] TIME_LO = 12'h030;
  localparam logic [11:0] TIME_HI = 12'h034;

  // Clocks
  real period_ns = 0;
  real clk_half = 0;
  real hclk_half = 0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk_half = period_ns / 2.0;
    hclk_half = period_ns * 2.013;
  end

  initial begin
    #0.001;
    forever #(clk_half) clk = ~clk;
  end

  // hclk runs 0.65% slow of four clk periods, so the phase between the domains drifts
  initial begin
    #0.001;
    #(period_ns * 0.37);
    forever #(hclk_half) hclk = ~hclk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic emu_req_valid = 1'b0;
  logic [111:0] emu_req_hdr = '0;
  logic [255:0] emu_req_data = '0;
  logic emu_req_credit = '0;
  logic emu_rsp_valid = '0;
  logic [255:0] emu_rsp_data = '0;
  logic [7:0] emu_rsp_tag = '0;
  logic emu_rsp_last = '0;
  logic emu_rsp_credit = 1'b0;
  logic emu_adv_valid = 1'b0;
  logic [15:0] emu_adv_delta = '0;
  logic emu_adv_credit = '0;
  logic host_tx_valid = '0;
  logic [255:0] host_tx_flit = '0;
  logic host_tx_credit = 1'b0;
  logic host_rx_valid = 1'b0;
  logic [255:0] host_rx_flit = '0;
  logic host_rx_credit = '0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic ahb_write = 1'b0;
  logic [1:0] ahb_trans = 2'b00;
  logic [2:0] ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = '0;
  logic ahb_readyout = '0;
  logic ahb_resp = '0;
  logic [31:0] ahb_rdata = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out = '0;

  assign ahb_ready = ahb_readyout;

  vtmp dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hrst_n(hrst_n),
    .emu_req_valid(emu_req_valid),
    .emu_req_hdr(emu_req_hdr),
    .emu_req_data(emu_req_data),
    .emu_req_credit(emu_req_credit),
    .emu_rsp_valid(emu_rsp_valid),
    .emu_rsp_data(emu_rsp_data),
    .emu_rsp_tag(emu_rsp_tag),
    .emu_rsp_last(emu_rsp_last),
    .emu_rsp_credit(emu_rsp_credit),
    .emu_adv_valid(emu_adv_valid),
    .emu_adv_delta(emu_adv_delta),
    .emu_adv_credit(emu_adv_credit),
    .host_tx_valid(host_tx_valid),
    .host_tx_flit(host_tx_flit),
    .host_tx_credit(host_tx_credit),
    .host_rx_valid(host_rx_valid),
    .host_rx_flit(host_rx_flit),
    .host_rx_credit(host_rx_credit),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_write(ahb_write),
    .ahb_trans(ahb_trans),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  int seed = '0;
  int seeds[$];
  string seed_text;
  int errors = '0;
  bit trace = '0;
  longint cycle = '0;
  vtmp_random rng;
  vtmp_reference model;
  vtmp_memory host_memory;

  // Reset tracking
  bit core_up = '0;
  longint reset_rise_cycle = '0;
  longint reset_fall_cycle = '0;
  int core_resets = '0;
  bit time_load_owed = '0;
  bit time_kept = '0;
  bit time_loaded = '0;
  bit boot_time_load = 1'b1;
  int time_load_delay = '0;
  bit early_credit_seen = '0;
  longint first_response_credit_cycle = -1;
  longint first_transmit_credit_cycle = -1;

  // Emulator request side
  vtmp_request request_queue[$];
  vtmp_request accept_queue[$];
  int accept_beat[$];
  longint accept_entry_cycle[$];
  vtmp_request second_beat;
  int request_credits = '0;
  int request_credit_pulses = '0;
  int request_idle_percent = '0;
  bit slow_reads = '0;
  bit fill_spacing_check = '0;
  longint last_fill_cycle = '0;
  bit request_enable = '0;
  longint reads_accepted = '0;
  longint beats_sent = '0;
  int ring_allocated[2];
  int ring_released[2];
  longint ring_release_cycles[2][$];

  // A released slot can take a waiting read this many cycles after the response's first beat, as the RTL shows it.
  // The interface leaves the order of the pseudo-channels free around that point, so this is only a first guess,
  // which the host link corrects.
  localparam int SLOT_FREE_CYCLES = 3;

  // Emulator time-advance side
  logic [15:0] advance_queue[$];
  bit advance_credit = '0;
  bit advance_credit_granted = '0;
  longint advance_credit_cycle = '0;
  logic [47:0] now_sampled = '0;
  logic [47:0] now_history[1024];
  longint last_advance_edge = '0;
  int advance_auto_low = '0;
  int advance_auto_high = '0;
  int advance_idle_percent = '0;
  longint advance_beats = '0;
  longint advance_credit_wait = '0;
  longint advance_credit_wait_start = '0;

  // Emulator response side
  vtmp_request pending[2][$];
  vtmp_request outstanding[$];
  vtmp_request watch[$];
  int response_credits = '0;
  int response_credit_limit = '0;
  int response_stall_percent = '0;
  bit response_second = '0;
  vtmp_request response_current;
  longint responses = '0;
  longint last_response_cycle = '0;
  longint response_beats = '0;
  longint response_grants_sampled = '0;
  longint response_grant_history[16];

  // Host transmit side
  int tx_outstanding = '0;
  longint tx_grants_sampled = '0;
  longint tx_flits_epoch = '0;
  int tx_busy = '0;
  int tx_capacity = '0;
  int tx_stall_percent = '0;
  int tx_hold_low = '0;
  int tx_hold_high = '0;
  longint tx_release[$];
  vtmp_request host_expect[$];
  int tx_data_left = '0;
  line_data_t tx_data_line = '0;
  vtmp_request tx_write;
  logic [41:0] tx_write_line = '0;
  longint tx_flits = '0;
  longint demand_headers = '0;
  longint fill_headers = '0;
  longint write_headers = '0;
  bit generation_known = '0;
  bit generation_expected = '0;
  bit fill_outstanding[128];

  // Host receive side
  typedef struct {
    logic [41:0] line;
    longint header_cycle;
    longint delivered_cycle;
  } buffer_fill_t;

  vtmp_answer answers[$];
  longint line_last_due[logic [41:0]];
  logic [127:0] rx_units[$];
  int rx_unit_index[$];
  vtmp_answer rx_unit_answer[$];
  int rx_credits = '0;
  int rx_stall_percent = '0;
  int rx_idle_percent = '0;
  int latency_low = '0;
  int latency_high = '0;
  longint answer_sequence = '0;
  longint rx_flits = '0;
  longint stale_answers = '0;
  buffer_fill_t buffer_fills[128][$];
  bit split_fill_line[logic [41:0]];
  vtmp_answer held_fills[logic [41:0]];
  vtmp_answer held_answers[$];
  longint fill_line_count[logic [41:0]];

  // Figures
  int forward_fixed_max = '0;
  int release_fixed_max = '0;
  int forward_wait_max = '0;
  int release_wait_max = '0;
  longint release_wait_sum = '0;
  longint release_wait_count = '0;

  // Worst latencies under load. A read's due cycle is that of the advance beat that made it due, or its own beat's.
  longint forward_latency_count = '0;
  int release_latency_worst = '0;
  longint release_latency_count = '0;
  longint due_cycle[int];
  longint ring_data_cycle[2] = '{0, 0};
  longint response_starts = '0;
  longint start_history[4096];
  longint credit_short_cycles = '0;
  longint credit_short_history[4096];
  localparam int SETTLED_CYCLES = 16;

  // Next values of the inputs, applied at the falling edge
  logic next_req_valid = '0;
  logic [111:0] next_req_hdr = '0;
  logic [255:0] next_req_data = '0;
  logic next_rsp_credit = '0;
  logic next_adv_valid = '0;
  logic [15:0] next_adv_delta = '0;
  logic next_tx_credit = '0;
  logic next_rx_valid = '0;
  logic [255:0] next_rx_flit = '0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == 40) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // The first pulse reaches the fourth edge after rst_n rises; one more edge of margin when rst_n was released on hclk
  int credit_delay = 2;

  function automatic bit credits_allowed();
    return core_up && (cycle - reset_rise_cycle >= credit_delay);
  endfunction

  // Resets
  function automatic void core_reset_begin();
    core_up = 0;
    time_loaded = 0;
    early_credit_seen = 0;
    reset_fall_cycle = cycle;
    request_credits = 0;
    request_credit_pulses = 0;
    advance_credit = 0;
    advance_credit_granted = 0;
    advance_queue.delete();
    response_credits = 0;
    response_second = 0;
    second_beat = null;
    accept_queue.delete();
    accept_beat.delete();
    accept_entry_cycle.delete();
    given_request.delete();
    given_beat.delete();
    given_entry_cycle.delete();
    given_cycle.delete();
    given_ring_full.delete();
    credits_counted_early = 0;
    last_header_credit_cycle = 0;
    for (int p = 0; p < 2; p++) begin
      lane_request[p].delete();
      lane_beat[p].delete();
      lane_entry[p].delete();
      lane_base[p] = 0;
    end
    orders_reset();
    for (int p = 0; p < 2; p++) pending[p].delete();
    outstanding.delete();
    watch.delete();
    due_cycle.delete();
    ring_data_cycle = '{0, 0};
    tx_outstanding = 0;
    rx_credits = 0;
    while (rx_units.size() > 0 && rx_unit_index[0] != 0) begin
      void'(rx_units.pop_front());
      void'(rx_unit_index.pop_front());
      void'(rx_unit_answer.pop_front());
    end
  endfunction

  function automatic void core_reset_end();
    core_up = 1;
    reset_rise_cycle = cycle;
    core_resets++;
    tx_data_left = 0;
    tx_write = null;
    host_expect.delete();
    foreach (buffer_fills[n]) buffer_fills[n].delete();
    foreach (fill_outstanding[i]) fill_outstanding[i] = 0;
    model.core_reset(host_memory);
    orders_reset();
    if (!time_kept) now_sampled = '0;
    for (int i = 0; i < 1024; i++) now_history[i] = now_sampled;
    time_load_owed = boot_time_load;
    if (generation_known && hrst_n) generation_expected = !generation_expected;
    reads_accepted = 0;
    first_response_credit_cycle = -1;
    first_transmit_credit_cycle = -1;
    ring_allocated = '{0, 0};
    ring_released = '{0, 0};
    for (int p = 0; p < 2; p++) ring_release_cycles[p].delete();
    response_grants_sampled = 0;
    response_beats = 0;
    for (int i = 0; i < 16; i++) response_grant_history[i] = 0;
    tx_grants_sampled = 0;
    tx_flits_epoch = 0;
    demand_headers = 0;
    fill_headers = 0;
    write_headers = 0;
  endfunction

  function automatic void track_resets();
    if (!rst_n && core_up) core_reset_begin();
    else if (rst_n && !core_up) core_reset_end();
  endfunction

  function automatic void check_reset_outputs();
    if (core_up || cycle - reset_fall_cycle < 6) return;
    if (emu_req_credit !== 1'b0 || emu_rsp_valid !== 1'b0 || emu_adv_credit !== 1'b0 ||
        host_tx_valid !== 1'b0 || host_rx_credit !== 1'b0)
      fail("a valid or credit output is not low while the core is in reset");
  endfunction

  // A fill of the line delivered before the lookup, into a buffer line that no later fill had taken by then
  function automatic bit filled_before(logic [41:0] line, longint lookup_cycle);
    foreach (buffer_fills[n])
      foreach (buffer_fills[n][i]) begin
        if (buffer_fills[n][i].line != line || buffer_fills[n][i].delivered_cycle < 0) continue;
        if (buffer_fills[n][i].delivered_cycle >= lookup_cycle) continue;
        if (i + 1 < buffer_fills[n].size() && buffer_fills[n][i+1].header_cycle < lookup_cycle) continue;
        return 1;
      end
    return 0;
  endfunction

  // Request channel
  function automatic void request_accepted(vtmp_request request, int beat, longint credit_cycle);
    if (beat != 0) return;
    request.credited = 1;
    request.credit_cycle = credit_cycle;
    if (trace) $display("%0d request credit: %s %0d line %h", credit_cycle, request.is_write ? "write" : "read", request.id,
                        request.line());
    if (request.is_write) return;
    request.accept_cycle = credit_cycle;
    reads_accepted++;
    ring_allocated[request.pc]++;
    model.classify_late(request, request.now_at_send, now_history[credit_cycle % 1024]);
    outstanding.push_back(request);
  endfunction

  function automatic void request_unaccepted(vtmp_request request, int beat);
    if (beat != 0) return;
    request.credited = 0;
    request.credit_cycle = -1;
    if (request.is_write) return;
    request.accept_cycle = -1;
    reads_accepted--;
    ring_allocated[request.pc]--;
    model.unclassify_late(request);
    foreach (outstanding[i])
      if (outstanding[i] == request) begin
        outstanding.delete(i);
        break;
      end
  endfunction

  // Credits as given, to give them again in the order that the link shows
  vtmp_request given_request[$];
  int given_beat[$];
  longint given_entry_cycle[$];
  longint given_cycle[$];
  bit given_ring_full[$][2];
  longint link_sequence = '0;
  longint last_header_credit_cycle = '0;
  int credits_counted_early = '0;

  // A beat's credit is on the pins four cycles after it at the earliest
  localparam int CREDIT_CYCLES = 4;

  function automatic void put_back(vtmp_request request, int beat, longint entry_cycle);
    int position;
    position = accept_queue.size();
    while (position > 0 && accept_entry_cycle[position-1] > entry_cycle) position--;
    accept_queue.insert(position, request);
    accept_beat.insert(position, beat);
    accept_entry_cycle.insert(position, entry_cycle);
  endfunction

  function automatic void take_entry(int index);
    accept_queue.delete(index);
    accept_beat.delete(index);
    accept_entry_cycle.delete(index);
  endfunction

  function automatic bit in_ingress(vtmp_request request);
    foreach (accept_queue[i]) if (accept_queue[i] == request) return 1;
    return 0;
  endfunction

  // The model's rule, except that a request seen on the host link goes ahead of the other pseudo-channel's requests
  // seen after it or not seen yet
  function automatic int choose_entry(longint at_cycle, bit ring_full[2]);
    vtmp_request entries[$];
    int beats[$];
    int positions[$];
    int pick;
    foreach (accept_queue[i])
      if (accept_entry_cycle[i] <= at_cycle - CREDIT_CYCLES + accept_beat[i]) begin
        entries.push_back(accept_queue[i]);
        beats.push_back(accept_beat[i]);
        positions.push_back(i);
      end
    if (entries.size() == 0) return (accept_queue.size() > 0) ? 0 : -1;
    pick = model.next_to_leave(entries, beats, ring_full);
    if (beats[pick] == 0)
      foreach (entries[i])
        if (entries[i].pc != entries[pick].pc) begin
          if (beats[i] == 0 && entries[i].link_sequence >= 0 &&
              (entries[pick].link_sequence < 0 || entries[pick].link_sequence > entries[i].link_sequence)) pick = i;
          break;
        end
    return positions[pick];
  endfunction

  function automatic void give_credit(int index, longint at_cycle, bit ring_full[2]);
    vtmp_request request;
    int beat;
    request = accept_queue[index];
    beat = accept_beat[index];
    given_request.push_back(request);
    given_beat.push_back(beat);
    given_entry_cycle.push_back(accept_entry_cycle[index]);
    given_cycle.push_back(at_cycle);
    given_ring_full.push_back(ring_full);
    take_entry(index);
    while (given_request.size() > 48) begin
      void'(given_request.pop_front());
      void'(given_beat.pop_front());
      void'(given_entry_cycle.pop_front());
      void'(given_cycle.pop_front());
      void'(given_ring_full.pop_front());
    end
    if (trace) $display("%0d request credit of cycle %0d for request %0d beat %0d", cycle, at_cycle, request.id, beat);
    request_accepted(request, beat, at_cycle);
  endfunction

  // Credits from the k-th on, given again
  function automatic void give_again(int k);
    longint cycles[$];
    bit full[$][2];
    for (int i = given_request.size() - 1; i >= k; i--) begin
      request_unaccepted(given_request[i], given_beat[i]);
      put_back(given_request[i], given_beat[i], given_entry_cycle[i]);
      cycles.push_front(given_cycle[i]);
      full.push_front(given_ring_full[i]);
    end
    while (given_request.size() > k) begin
      void'(given_request.pop_back());
      void'(given_beat.pop_back());
      void'(given_entry_cycle.pop_back());
      void'(given_cycle.pop_back());
      void'(given_ring_full.pop_back());
    end
    foreach (cycles[i]) give_credit(choose_entry(cycles[i], full[i]), cycles[i], full[i]);
  endfunction

  // Give the credits again when a request reaches the host link without its credit, or with a credit later than
  // that of a request seen before it. A credit still missing after that is a pulse still to come, because the
  // initial grants after a reset delay the pulses, and the request is counted now.
  function automatic bit order_by_link(vtmp_request request);
    int k;
    bit early;
    early = 0;
    request.link_sequence = link_sequence++;
    k = -1;
    if (request.credited && request.credit_cycle < last_header_credit_cycle) begin
      foreach (given_request[i])
        if (given_request[i] == request && given_beat[i] == 0) begin
          k = i;
          break;
        end
    end else if (!request.credited || request.credit_cycle > cycle - 2)
      foreach (given_request[i])
        if (given_request[i].pc != request.pc && given_cycle[i] >= request.beat_cycle + CREDIT_CYCLES) begin
          k = i;
          break;
        end
    if (k >= 0) begin
      if (trace) $display("%0d credits from cycle %0d given again for request %0d on the host link", cycle, given_cycle[k], request.id);
      give_again(k);
    end
    while (!request.credited || (request.is_write && in_ingress(request))) begin
      int head;
      head = -1;
      foreach (accept_queue[i])
        if (accept_queue[i].pc == request.pc) begin
          head = i;
          break;
        end
      if (head < 0) begin
        fail($sformatf("bench: request %0d on the host link is not waiting in ingress", request.id));
        break;
      end
      if (trace) $display("%0d request %0d beat %0d counted ahead of its credit", cycle, accept_queue[head].id, accept_beat[head]);
      credits_counted_early++;
      early = 1;
      credits_lag_until = cycle + CREDIT_LAG_CYCLES;
      begin
        vtmp_request early;
        int beat;
        early = accept_queue[head];
        beat = accept_beat[head];
        take_entry(head);
        request_accepted(early, beat, cycle);
      end
    end
    if (request.credit_cycle > last_header_credit_cycle) last_header_credit_cycle = request.credit_cycle;
    return early;
  endfunction

  // Every order of the pseudo-channels through allocation that the link and the interface allow, each with its own
  // read-ahead windows. Each credit pulse extends every order by either queue head that could have left, and every
  // header, hit and fill keeps only the orders that explain it. A check fails only when no order is left, and then
  // with the message of the order that follows the model's rule most closely.
  localparam int ORDERS_KEPT = 48;
  localparam int ORDERS_MERGED_ABOVE = 16;

  // Beyond ORDERS_KEPT the costliest orders are dropped. So every credit, header and fill since the last point at
  // which a single order was left with none dropped is logged, and when no order explains an observation, the log is
  // played again from that point, first with up to 256 orders and then with up to 2048, before the check fails. The
  // orders that explain it become the next start point.
  int orders_replayed = '0;
  longint dropped_in_replay = '0;
  localparam int ORDER_EVENTS_KEPT = 20000;
  typedef enum {ORDER_CREDIT, ORDER_HEADER, ORDER_FILL, ORDER_QUIET} order_event_kind_t;
  typedef struct {
    order_event_kind_t kind;
    longint at_cycle;
    bit ring_full[2];
    vtmp_request request;
    bit early;
    longint lag_until;
    int buffer_line;
    logic [41:0] line;
  } order_event_t;
  order_event_t order_events[$];
  vtmp_order order_start[$];
  bit replaying = '0;
  bit replay_failed = '0;
  bit replay_wanted = '0;
  string replay_problem;
  longint dropped_since_start = '0;
  longint orders_replays = '0;
  longint orders_replays_explained = '0;
  longint order_starts_forced = '0;

  // Behind the initial grants after a reset the credit pulses lag their beats' allocation, so for a while after a
  // request reached the link ahead of its credit, a credit is not held to two cycles before its header
  localparam int CREDIT_LAG_CYCLES = 32;
  longint credits_lag_until = '0;
  vtmp_request lane_request[2][$];
  int lane_beat[2][$];
  longint lane_entry[2][$];
  int lane_base[2];
  vtmp_order orders[$];
  int orders_most = '0;
  longint orders_dropped = '0;
  longint orders_branched = '0;
  longint orders_merged = '0;

  function automatic void orders_reset();
    vtmp_order first;
    first = new(model.windows);
    orders.delete();
    orders.push_back(first);
    order_start_here();
  endfunction

  function automatic void order_start_here();
    order_start.delete();
    foreach (orders[h]) order_start.push_back(orders[h].copy());
    order_events.delete();
    dropped_since_start = 0;
  endfunction

  function automatic void order_log(order_event_t event_record);
    if (!replaying) order_events.push_back(event_record);
  endfunction

  // After an observation that no kept order explains, the log is played again once the observation's own checks are
  // done, and the check fails only when that finds no order either
  function automatic void orders_resolve();
    if (!replay_wanted) return;
    replay_wanted = 0;
    if (orders_replay()) return;
    fail(replay_problem);
    order_start_here();
  endfunction

  // Plays the log again from the start point with a wider beam. The orders that explain it replace the present ones.
  function automatic bit orders_replay();
    vtmp_order present[$];
    present = orders;
    orders_replays++;
    for (orders_replayed = 256; orders_replayed <= 2048; orders_replayed *= 8) begin
      if (replay_with_beam()) begin
        orders_replays_explained++;
        if (trace) $display("%0d orders played again from %0d events with %0d kept: %0d explain them", cycle, order_events.size(),
                            orders_replayed, orders.size());
        order_start_here();
        dropped_since_start = dropped_in_replay;
        return 1;
      end
    end
    orders = present;
    return 0;
  endfunction

  function automatic bit replay_with_beam();
    replaying = 1;
    replay_failed = 0;
    dropped_in_replay = 0;
    orders.delete();
    foreach (order_start[h]) orders.push_back(order_start[h].copy());
    foreach (order_events[i]) begin
      case (order_events[i].kind)
        ORDER_CREDIT: orders_credit(order_events[i].at_cycle, order_events[i].ring_full);
        ORDER_HEADER: orders_header(order_events[i].request, order_events[i].early, order_events[i].at_cycle, order_events[i].lag_until);
        ORDER_FILL: orders_fill(order_events[i].buffer_line, order_events[i].line);
        default: orders_quiet();
      endcase
      if (replay_failed) break;
    end
    replaying = 0;
    return !replay_failed;
  endfunction

  function automatic void lane_push(vtmp_request request, int beat, longint entry_cycle);
    lane_request[request.pc].push_back(request);
    lane_beat[request.pc].push_back(beat);
    lane_entry[request.pc].push_back(entry_cycle);
  endfunction

  // Lane entries that every order has passed are no longer needed
  function automatic void lanes_trim();
    for (int p = 0; p < 2; p++) begin
      int least;
      least = lane_base[p] + lane_request[p].size();
      foreach (orders[h]) if (orders[h].taken[p] < least) least = orders[h].taken[p];
      foreach (order_start[h]) if (order_start[h].taken[p] < least) least = order_start[h].taken[p];
      while (lane_base[p] < least) begin
        void'(lane_request[p].pop_front());
        void'(lane_beat[p].pop_front());
        void'(lane_entry[p].pop_front());
        lane_base[p]++;
      end
    end
  endfunction

  // Passes the next beat of lane p through allocation in order h, with its credit in credit_cycle
  function automatic void order_take(vtmp_order order, int p, longint credit_cycle, bit early);
    vtmp_request request;
    int beat;
    request = lane_request[p][order.taken[p] - lane_base[p]];
    beat = lane_beat[p][order.taken[p] - lane_base[p]];
    order.taken[p]++;
    order.allocations++;
    order.last_pc = p;
    if (early) order.early_debt++;
    if (beat == 0) begin
      vtmp_placement place;
      place = new();
      place.position = order.allocations;
      place.credit_cycle = credit_cycle;
      place.credited_early = early;
      if (!request.is_write && request.lookup_enable) begin
        order.windows.lookup(request);
        place.window_hit = request.window_hit;
        place.window_filling = request.window_filling;
      end
      place.lookup_count = order.windows.lookups;
      place.filled_before = filled_before(request.line(), credit_cycle);
      order.placed[request.id] = place;
      order.unseen.push_back(request);
      order.write_open = request.is_write ? request : null;
    end else order.write_open = null;
  endfunction

  // The queue heads that could take a credit of cycle at_cycle in this order, the model's pick first
  function automatic void order_heads(vtmp_order order, longint at_cycle, bit ring_full[2], output int heads[$]);
    int index[2];
    bit ready[2];
    bit waits[2];
    int older;
    heads.delete();
    for (int p = 0; p < 2; p++) begin
      index[p] = order.taken[p] - lane_base[p];
      ready[p] = index[p] < lane_request[p].size();
    end

    // The second beat of a write follows its first, with nothing between them
    if (order.write_open != null) begin
      if (ready[order.write_open.pc]) heads.push_back(order.write_open.pc);
      return;
    end
    for (int p = 0; p < 2; p++) begin
      if (!ready[p]) continue;
      waits[p] = lane_entry[p][index[p]] > at_cycle - CREDIT_CYCLES;
      if (lane_request[p][index[p]].is_write)
        waits[p] = waits[p] || index[p] + 1 >= lane_request[p].size();
      else waits[p] = waits[p] || ring_full[p];
    end
    if (!ready[0] && !ready[1]) return;
    if (!ready[0] || !ready[1]) begin
      heads.push_back(ready[0] ? 0 : 1);
      return;
    end
    older = (lane_entry[0][index[0]] <= lane_entry[1][index[1]]) ? 0 : 1;
    if (waits[older] && !waits[1 - older]) older = 1 - older;
    heads.push_back(older);
    if (!(lane_request[1 - older][index[1 - older]].is_write && index[1 - older] + 1 >= lane_request[1 - older].size()) &&
        lane_entry[1 - older][index[1 - older]] <= at_cycle - CREDIT_CYCLES)
      heads.push_back(1 - older);
  endfunction

  // Orders with equal signatures are merged, and the cheapest ORDERS_KEPT stay. The RTL mostly alternates between the
  // pseudo-channels and sometimes lets one run ahead for a while, so an order costs one for each younger head that
  // passes right after a beat of its own pseudo-channel.
  function automatic void orders_settle(vtmp_order grown[$]);
    bit seen[logic [63:0]];
    vtmp_order kept[$];
    grown.sort() with (item.cost);
    foreach (grown[h]) begin
      if (grown.size() > ORDERS_MERGED_ABOVE) begin
        logic [63:0] key;
        key = grown[h].signature();
        if (seen.exists(key)) begin
          orders_merged++;
          continue;
        end
        seen[key] = 1;
      end
      if (kept.size() >= (replaying ? orders_replayed : ORDERS_KEPT)) begin
        orders_dropped++;
        if (replaying) dropped_in_replay++;
        else dropped_since_start++;
        continue;
      end
      kept.push_back(grown[h]);
    end
    orders = kept;
    if (orders.size() > orders_most) orders_most = orders.size();
    model.windows = orders[0].windows;
    if (replaying) return;
    if (orders.size() == 1 && dropped_since_start == 0) order_start_here();
    else if (order_events.size() > ORDER_EVENTS_KEPT) begin
      order_starts_forced++;
      order_start_here();
    end
    lanes_trim();
  endfunction

  function automatic void orders_credit(longint at_cycle, bit ring_full[2]);
    vtmp_order grown[$];
    order_event_t event_record;
    event_record.kind = ORDER_CREDIT;
    event_record.at_cycle = at_cycle;
    event_record.ring_full = ring_full;
    order_log(event_record);
    foreach (orders[h]) begin
      vtmp_order order;
      int heads[$];
      order = orders[h];
      if (order.early_debt > 0) begin
        order.early_debt--;
        grown.push_back(order);
        continue;
      end
      order_heads(order, at_cycle, ring_full, heads);
      if (heads.size() == 0) begin
        // A credit for no beat: the proxy's own fault, reported by the credit check
        grown.push_back(order);
        continue;
      end
      for (int i = heads.size() - 1; i >= 0; i--) begin
        vtmp_order next;
        next = (i == 0) ? order : order.copy();
        if (i > 0) begin
          if (heads[i] == order.last_pc) next.cost++;
          orders_branched++;
        end
        order_take(next, heads[i], at_cycle, 0);
        grown.push_back(next);
      end
    end
    orders_settle(grown);
  endfunction

  // A read that an order passed through allocation without a header on the link is a hit there
  function automatic string hit_problem(vtmp_request request, vtmp_placement place);
    if (request.is_write) return $sformatf("write %0d to line %h overtaken on the host link", request.id, request.line());
    if (!place.filled_before)
      return $sformatf("read %0d of line %h hit in the read-ahead buffer before a fill of the line was delivered into a buffer line that still held it",
                       request.id, request.line());
    if (!place.window_hit)
      return $sformatf("read %0d of line %h hit in the read-ahead buffer, but no window holds the line", request.id, request.line());
    if (!place.window_filling)
      return $sformatf("read %0d of line %h hit in a window that has not slid since it was taken over", request.id, request.line());
    return "";
  endfunction

  function automatic string miss_problem(vtmp_request request, vtmp_placement place);
    if (place.window_filling && request.slow)
      return $sformatf("read %0d of line %h went to the host, though a window held the line long enough for its fill",
                       request.id, request.line());
    return "";
  endfunction

  // The orders share older window states, so every order is cut at the oldest state that any of them still needs
  function automatic void orders_prune();
    longint oldest;
    oldest = orders[0].link_lookups;
    foreach (orders[h]) if (orders[h].link_lookups < oldest) oldest = orders[h].link_lookups;
    foreach (order_start[h]) if (order_start[h].link_lookups < oldest) oldest = order_start[h].link_lookups;
    foreach (orders[h]) orders[h].windows.prune(oldest - 64);
  endfunction

  // Keeps the orders whose problem is empty; with none left, fails with the first order's problem and keeps all
  function automatic void orders_judge(vtmp_order judged[$], string problems[$]);
    vtmp_order kept[$];
    foreach (judged[h]) if (problems[h] == "") kept.push_back(judged[h]);
    if (kept.size() == 0 && replaying) begin
      replay_failed = 1;
      orders = judged;
      return;
    end
    if (kept.size() == 0 && dropped_since_start > 0) begin
      replay_wanted = 1;
      replay_problem = problems[0];
      orders = judged;
      return;
    end
    if (kept.size() == 0) begin
      fail(problems[0]);
      orders = judged;
      order_start_here();
      return;
    end
    orders_settle(kept);
  endfunction

  // The request's header on the host link: the order passed it at least two cycles before, after every request seen
  // before it, and every request that it passed since then was a hit
  function automatic void orders_header(vtmp_request request, bit early, longint at_cycle, longint lag_until);
    string problems[$];
    string kind;
    order_event_t event_record;
    event_record.kind = ORDER_HEADER;
    event_record.request = request;
    event_record.early = early;
    event_record.at_cycle = at_cycle;
    event_record.lag_until = lag_until;
    order_log(event_record);
    kind = request.is_write ? "write" : "read";
    foreach (orders[h]) begin
      vtmp_order order;
      vtmp_placement place;
      string problem;
      order = orders[h];
      problem = "";
      while (!order.placed.exists(request.id) && early) begin
        int index;
        index = order.taken[request.pc] - lane_base[request.pc];
        if (index >= lane_request[request.pc].size()) break;
        order_take(order, request.pc, at_cycle, 1);
      end
      if (request.is_write && order.write_open == request && early &&
          order.taken[request.pc] - lane_base[request.pc] < lane_request[request.pc].size())
        order_take(order, request.pc, at_cycle, 1);
      if (!order.placed.exists(request.id) || order.placed[request.id].position <= order.last_link_position) begin
        problems.push_back($sformatf("%s %0d reached the host link out of order with the requests of the other pseudo-channel",
                                     kind, request.id));
        continue;
      end
      place = order.placed[request.id];
      if (!place.credited_early && place.credit_cycle > at_cycle - 2 && at_cycle >= lag_until)
        problem = $sformatf("%s %0d reached the host link %0d cycles after its request credit", kind, request.id,
                            at_cycle - place.credit_cycle);
      while (order.unseen.size() > 0 && order.unseen[0] != request) begin
        vtmp_request passed;
        passed = order.unseen.pop_front();
        if (problem == "") problem = hit_problem(passed, order.placed[passed.id]);
        order.placed.delete(passed.id);
      end
      void'(order.unseen.pop_front());
      if (!request.is_write && problem == "") problem = miss_problem(request, place);
      order.placed.delete(request.id);
      order.last_link_position = place.position;
      if (place.lookup_count > order.link_lookups) order.link_lookups = place.lookup_count;
      problems.push_back(problem);
    end
    orders_judge(orders, problems);
  endfunction

  // With the proxy quiet, every request that an order passed without a header was a hit
  function automatic void orders_quiet();
    string problems[$];
    order_event_t event_record;
    event_record.kind = ORDER_QUIET;
    order_log(event_record);
    foreach (orders[h]) begin
      string problem;
      problem = "";
      foreach (orders[h].unseen[i])
        if (problem == "") problem = hit_problem(orders[h].unseen[i], orders[h].placed[orders[h].unseen[i].id]);
      orders[h].unseen.delete();
      orders[h].placed.delete();
      problems.push_back(problem);
    end
    orders_judge(orders, problems);
  endfunction

  // A fill names a buffer line of a window that held its line, in a state since the lookup of the last header
  function automatic void orders_fill(int buffer_line, logic [41:0] line);
    string problems[$];
    order_event_t event_record;
    event_record.kind = ORDER_FILL;
    event_record.buffer_line = buffer_line;
    event_record.line = line;
    order_log(event_record);
    foreach (orders[h]) begin
      if (orders[h].windows.fill_matches(buffer_line, line, orders[h].link_lookups)) problems.push_back("");
      else problems.push_back($sformatf("fill of line %h into buffer line %0d, which no slid window since lookup %0d maps to that line",
                                        line, buffer_line, orders[h].link_lookups));
    end
    if (trace && !replaying && problems[0] != "")
      for (int w = 0; w < STREAMS; w++)
        for (vtmp_window_state state = orders[0].windows.history[w]; state != null; state = state.earlier)
          $display("  window %0d from lookup %0d: valid %0d slid %0d base %h rotate %0d", w, state.lookups, state.valid, state.slid,
                   state.base, state.rotate);
    orders_judge(orders, problems);
    orders_prune();
  endfunction

  function automatic void sample_request_credit();
    if (emu_req_credit !== 1'b1) return;
    request_credits++;
    request_credit_pulses++;
    if (request_credits > INGRESS_DEPTH) fail($sformatf("request credits exceed %0d", INGRESS_DEPTH));
    if (request_credit_pulses > INGRESS_DEPTH && credits_counted_early > 0) begin
      bit no_ring_full[2];
      no_ring_full = '{0, 0};
      credits_counted_early--;
      orders_credit(cycle, no_ring_full);
    end else if (request_credit_pulses > INGRESS_DEPTH) begin
      if (accept_queue.size() == 0) fail("request credit returned for no beat in the ingress buffer");
      else begin
        bit ring_full[2];
        for (int p = 0; p < 2; p++) begin
          int recent;
          recent = 0;
          while (ring_release_cycles[p].size() > 0 && ring_release_cycles[p][0] <= cycle - 16) void'(ring_release_cycles[p].pop_front());
          foreach (ring_release_cycles[p][i]) if (ring_release_cycles[p][i] > cycle - SLOT_FREE_CYCLES) recent++;
          ring_full[p] = ring_allocated[p] - (ring_released[p] - recent) >= 128;
        end
        give_credit(choose_entry(cycle, ring_full), cycle, ring_full);
        orders_credit(cycle, ring_full);
      end
    end
  endfunction

  function automatic void send_beat(vtmp_request request, int beat);
    next_req_valid = 1;
    next_req_hdr = request.header();
    if (request.is_write) next_req_data = request.data[256*beat +: 256];
    else next_req_data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
    if (beat == 1) next_req_hdr = {rng.next64(), rng.next64()};
    request_credits--;
    beats_sent++;
    accept_queue.push_back(request);
    accept_beat.push_back(beat);
    accept_entry_cycle.push_back(cycle + 1);
    lane_push(request, beat, cycle + 1);
  endfunction

  function automatic void drive_requests();
    vtmp_request request;
    next_req_valid = 0;
    if (!core_up || request_credits == 0) return;
    if (second_beat != null) begin
      send_beat(second_beat, 1);
      second_beat = null;
      return;
    end
    if (!request_enable || request_queue.size() == 0) return;
    if (rng.chance(request_idle_percent)) return;
    request = request_queue.pop_front();
    if (request.stamp_from_now) request.stamp = now_sampled + request.stamp_offset;
    request.epoch = core_resets;
    request.beat_cycle = cycle + 1;
    request.now_at_send = now_sampled;
    if (request.is_write) begin
      model.process_write(request);
      second_beat = request;
    end else begin
      model.process_read(request, now_sampled);
      if (signed48(request.raised_stamp, now_sampled) <= 0) due_cycle[request.id] = request.beat_cycle;
      request.slow = slow_reads;
      pending[request.pc].push_back(request);
    end
    host_expect.push_back(request);
    send_beat(request, 0);
  endfunction

  // Time-advance channel
  function automatic void watch_if_due(vtmp_request request);
    if (!model.holds_advance_credit(request, cycle) || request.release_cycle >= 0) return;
    if (signed48(request.raised_stamp, now_sampled) <= 0 && request.due_watch_cycle < 0) begin
      request.due_watch_cycle = cycle + 6;
      request.due_waiting = request.accept_cycle < 0;
      watch.push_back(request);
    end
  endfunction

  // Allocated reads and reads still waiting in ingress
  function automatic void scan_due_reads();
    vtmp_request kept[$];
    foreach (outstanding[i]) begin
      if (outstanding[i].released) continue;
      kept.push_back(outstanding[i]);
      watch_if_due(outstanding[i]);
    end
    outstanding = kept;
    foreach (accept_queue[i])
      if (accept_beat[i] == 0 && !accept_queue[i].is_write) watch_if_due(accept_queue[i]);
  endfunction

  // Each ring is in stamp order, so the scan stops at its first read that is not due
  function automatic void mark_due_reads();
    for (int p = 0; p < 2; p++)
      foreach (pending[p][i]) begin
        if (signed48(pending[p][i].raised_stamp, now_sampled) > 0) break;
        if (!due_cycle.exists(pending[p][i].id)) due_cycle[pending[p][i].id] = cycle;
      end
  endfunction

  function automatic void sample_advance_credit();
    if (emu_adv_credit !== 1'b1) return;
    if (advance_credit) fail("a second time-advance credit while one is held");
    advance_credit = 1;
    advance_credit_granted = 1;
    advance_credit_cycle = cycle;
    if (trace) $display("%0d advance credit, now %0d", cycle, now_sampled);
    if (advance_credit_wait_start >= 0) begin
      advance_credit_wait += cycle - advance_credit_wait_start;
      advance_credit_wait_start = -1;
    end
    scan_due_reads();
  endfunction

  function automatic void check_watch();
    vtmp_request kept[$];
    foreach (watch[i]) begin
      if (watch[i].release_cycle >= 0 || watch[i].released) continue;
      if (cycle > watch[i].due_watch_cycle) begin
        string place;
        place = watch[i].due_waiting ? "waiting in ingress" : "allocated";
        fail($sformatf("DR-1: time-advance credit returned in cycle %0d while read %0d (tag %02h, stamp %0d, now %0d, beat in cycle %0d, %s) was due and not released",
                       watch[i].due_watch_cycle - 6, watch[i].id, watch[i].tag, watch[i].raised_stamp, now_sampled,
                       watch[i].beat_cycle, place));
        continue;
      end
      kept.push_back(watch[i]);
    end
    watch = kept;
  endfunction

  function automatic void drive_advance();
    next_adv_valid = 0;
    if (!core_up || !advance_credit) return;
    if (advance_queue.size() > 0) next_adv_delta = advance_queue.pop_front();
    else if (advance_auto_high > 0 && !rng.chance(advance_idle_percent))
      next_adv_delta = 16'(rng.between(advance_auto_low, advance_auto_high));
    else return;
    next_adv_valid = 1;
    advance_credit = 0;
    advance_beats++;
    advance_credit_wait_start = cycle + 1;
  endfunction

  // Response channel
  function automatic void sample_response();
    vtmp_request request;
    bit pc;
    if (emu_rsp_valid !== 1'b1) begin
      if (response_second) begin
        fail("response beat 1 does not follow beat 0 in the next cycle");
        response_second = 0;
      end
      return;
    end
    response_beats++;
    if (trace) $display("%0d rsp tag %02h last %0d %h", cycle, emu_rsp_tag, emu_rsp_last, emu_rsp_data);
    if (response_credits < 1) fail("response beat without a response credit");
    response_credits--;
    if (!response_second) begin
      if (response_grant_history[(cycle - 3) % 16] - (response_beats - 1) < 2)
        fail($sformatf("response started with %0d credits granted by its select cycle",
                       response_grant_history[(cycle - 3) % 16] - (response_beats - 1)));
      if (emu_rsp_last !== 1'b0) fail("emu_rsp_last set on beat 0");
      response_starts++;
      pc = emu_rsp_tag[7];
      if (pending[pc].size() == 0) begin
        fail($sformatf("response with tag %02h matches no outstanding read", emu_rsp_tag));
        response_current = null;
      end else begin
        request = pending[pc][0];
        response_current = request;
        ring_released[pc]++;
        ring_release_cycles[pc].push_back(cycle);
        if (emu_rsp_tag !== request.tag)
          fail($sformatf("pc %0d: response tag %02h, expected %02h (read %0d) in ring order", pc, emu_rsp_tag, request.tag, request.id));
        else if (emu_rsp_data !== request.data[255:0])
          fail($sformatf("pc %0d read %0d tag %02h line %h: beat 0 data %h, expected %h", pc, request.id, request.tag,
                         request.line(), emu_rsp_data, request.data[255:0]));
        if (signed48(request.raised_stamp, now_history[(cycle - 4) % 1024]) > 0)
          fail($sformatf("read %0d released before now reached its stamp %0d (now %0d four cycles earlier)",
                         request.id, request.raised_stamp, now_history[(cycle - 4) % 1024]));
        request.release_cycle = cycle;
        measure_release(request);
        if (request.answer_cycle >= 0 && signed48(request.raised_stamp, now_history[request.answer_cycle % 1024]) <= 0 &&
            cycle - request.answer_cycle < 1024) begin
          int wait_cycles;
          wait_cycles = int'(cycle - request.answer_cycle);
          if (wait_cycles > release_wait_max) release_wait_max = wait_cycles;
          release_wait_sum += wait_cycles;
          release_wait_count++;
        end
      end
      response_second = 1;
    end else begin
      response_second = 0;
      if (emu_rsp_last !== 1'b1) fail("emu_rsp_last not set on beat 1");
      request = response_current;
      if (request != null) begin
        if (emu_rsp_tag !== request.tag) fail($sformatf("beat 1 tag %02h, expected %02h", emu_rsp_tag, request.tag));
        else if (emu_rsp_data !== request.data[511:256])
          fail($sformatf("pc %0d read %0d tag %02h line %h: beat 1 data %h, expected %h", request.pc, request.id, request.tag,
                         request.line(), emu_rsp_data, request.data[511:256]));
        request.released = 1;
        void'(pending[request.pc].pop_front());
        responses++;
        last_response_cycle = cycle;
      end
    end
  endfunction

  // Release latency: from the advance beat that made a read due to its first beat, for a read whose request credit
  // and data, and the data of every read ahead of it in its ring, were on the pins by that beat
  function automatic void measure_release(vtmp_request request);
    longint due;
    longint data_cycle;
    int latency;
    longint ahead;
    longint short_cycles;
    data_cycle = (request.answer_cycle > ring_data_cycle[request.pc]) ? request.answer_cycle : ring_data_cycle[request.pc];
    ring_data_cycle[request.pc] = data_cycle;
    if (!due_cycle.exists(request.id)) return;
    due = due_cycle[request.id];
    due_cycle.delete(request.id);
    if (request.accept_cycle < 0 || request.accept_cycle > due || data_cycle > due) return;
    latency = int'(cycle - due);
    release_latency_count++;
    if (latency > release_latency_worst) release_latency_worst = latency;

    // Waits under load: two cycles for each response ahead on the channel and each cycle short of two credits.
    // The bound holds for heads prefetched with their arrival bits set, which the pins cannot show, so only reads
    // credited and answered SETTLED_CYCLES before the beat are held to it. Allocation into an empty ring and the
    // eight-flit receive buffer take less than that.
    ahead = start_history[(cycle - 1) % 4096] - start_history[due % 4096];
    short_cycles = (latency > 4) ? credit_short_history[(cycle - 4) % 4096] - credit_short_history[due % 4096] : 0;
    if (trace)
      $display("%0d release latency of read %0d: %0d cycles, %0d responses ahead, %0d cycles short of credits, credit %0d and data %0d cycles before the beat",
               cycle, request.id, latency, ahead, short_cycles, due - request.accept_cycle, due - data_cycle);
    if (due - request.accept_cycle < SETTLED_CYCLES || due - data_cycle < SETTLED_CYCLES || latency >= 4000) return;
    if (latency > 4 + 2 * ahead + short_cycles)
      fail($sformatf("read %0d released %0d cycles after the advance beat that made it due, with %0d responses ahead and %0d cycles short of two response credits",
                     request.id, latency, ahead, short_cycles));
  endfunction

  // The proxy's credits for a select in cycle s, whose first beat is on the pins in cycle s + 3, count the grants
  // of cycle s - 2 and every beat up to that first beat, so that no cycle in which the proxy may be short is missed
  function automatic void count_credit_short();
    start_history[cycle % 4096] = response_starts;
    if (response_grant_history[(cycle - 5) % 16] - response_beats < 2) credit_short_cycles++;
    credit_short_history[(cycle - 3) % 4096] = credit_short_cycles;
  endfunction

  function automatic void drive_response_credit();
    next_rsp_credit = 0;
    if (!credits_allowed() || response_credits >= response_credit_limit) return;
    if (rng.chance(response_stall_percent)) return;
    next_rsp_credit = 1;
    response_credits++;
  endfunction

  // Host: transmit link
  function automatic bit transmit_credit_this_edge();
    return host_tx_credit === 1'b1;
  endfunction

  function automatic void check_hit(vtmp_request request, bit hit);
    request.hit = hit;
    if (trace && hit) $display("%0d hit read %0d line %h", cycle, request.id, request.line());
    if (hit && request.fill_withheld)
      fail($sformatf("read %0d of line %h hit while the host still withheld the last data unit of the line's fill",
                     request.id, request.line()));
  endfunction

  function automatic int find_expected(bit is_write, logic [111:0] header);
    for (int i = 0; i < host_expect.size(); i++) begin
      vtmp_request request;
      request = host_expect[i];
      if (request.is_write != is_write) continue;
      if (request.address != header[47:0] || request.tag != header[103:96] || request.opcode != header[111:104]) continue;
      if (is_write && request.stamp != header[95:48]) continue;
      if (!is_write && request.stamp != header[95:48]) continue;
      return i;
    end
    return -1;
  endfunction

  function automatic vtmp_request match_header(bit is_write, logic [111:0] header);
    int index;
    bit early;
    vtmp_request request;
    index = find_expected(is_write, header);
    if (index < 0) begin
      fail($sformatf("%s header %h on the host link matches no request in acceptance order",
                     is_write ? "write" : "read", header));
      return null;
    end
    request = host_expect[index];
    begin
      vtmp_request kept[$];
      for (int i = 0; i < index; i++) begin
        vtmp_request earlier;
        earlier = host_expect[i];
        if (!model.same_queue(earlier, request)) kept.push_back(earlier);
        else if (earlier.is_write) fail($sformatf("write %0d to line %h overtaken on the host link", earlier.id, earlier.line()));
        else check_hit(earlier, 1);
      end
      for (int i = index + 1; i < host_expect.size(); i++) kept.push_back(host_expect[i]);
      host_expect = kept;
    end
    early = order_by_link(request);
    if (trace) $display("%0d link header of %s %0d, %0d orders", cycle, is_write ? "write" : "read", request.id, orders.size());
    if (!is_write) check_hit(request, 0);
    orders_header(request, early, cycle, credits_lag_until);
    orders_resolve();
    request.seen_on_link = 1;
    request.header_cycle = cycle;
    if (cycle - request.beat_cycle > forward_wait_max) forward_wait_max = int'(cycle - request.beat_cycle);
    forward_latency_count++;
    if (request.measure_forward && cycle - request.beat_cycle > forward_fixed_max)
      forward_fixed_max = int'(cycle - request.beat_cycle);
    return request;
  endfunction

  function automatic void schedule_answer(logic [127:0] header_unit, vtmp_request request);
    vtmp_answer answer;
    longint due;
    int position;
    answer = new();
    answer.header = header_unit[111:0];
    answer.host_tag = header_unit[120:112];
    answer.generation = header_unit[121];
    answer.line = header_unit[47:6];
    answer.data = host_memory.read(answer.line);
    answer.request = request;
    answer.arrival_order = answer_sequence++;
    // The test sends a held answer's units itself
    if (request != null && request.hold_answer) begin
      held_answers.push_back(answer);
      return;
    end
    if (request == null && split_fill_line.exists(answer.line)) begin
      split_fill_line.delete(answer.line);
      held_fills[answer.line] = answer;
      return;
    end
    due = cycle + rng.between(latency_low, latency_high);
    if (request != null) due += request.answer_delay;
    if (line_last_due.exists(answer.line) && line_last_due[answer.line] >= due) due = line_last_due[answer.line] + 1;
    line_last_due[answer.line] = due;
    answer.due = due;
    position = answers.size();
    while (position > 0 && answers[position-1].due > due) position--;
    answers.insert(position, answer);
  endfunction

  function automatic void check_generation(bit generation);
    if (!generation_known) begin
      generation_known = 1;
      generation_expected = generation;
    end else if (generation != generation_expected)
      fail($sformatf("host header generation %0d, expected %0d", generation, generation_expected));
  endfunction

  // A fill names a buffer line of a window that held its line, and never a line whose last fill is unanswered
  function automatic void check_fill(logic [8:0] host_tag, logic [41:0] line);
    int buffer_line;
    buffer_line = int'(host_tag[6:0]);
    if (host_tag[7] !== 1'b0) fail($sformatf("fill host tag %03h has bit 7 set", host_tag));
    orders_fill(buffer_line, line);
    orders_resolve();
    if (fill_outstanding[buffer_line])
      fail($sformatf("fill into buffer line %0d while its previous fill is unanswered", buffer_line));
    fill_outstanding[buffer_line] = 1;
    buffer_fills[buffer_line].push_back('{line, cycle, -1});
    if (buffer_fills[buffer_line].size() > 8) void'(buffer_fills[buffer_line].pop_front());
  endfunction

  function automatic void parse_unit(logic [127:0] unit, int position);
    logic [1:0] kind;
    logic [8:0] host_tag;
    vtmp_request request;
    if (tx_data_left > 0) begin
      tx_data_line[128*(4-tx_data_left) +: 128] = unit;
      tx_data_left--;
      if (tx_data_left == 0) begin
        if (tx_write != null && tx_data_line !== tx_write.data)
          fail($sformatf("write %0d to line %h: data on the link %h, expected %h", tx_write.id, tx_write_line,
                         tx_data_line, tx_write.data));
        host_memory.write(tx_write_line, tx_data_line);
        tx_write = null;
      end
      return;
    end
    kind = unit[123:122];
    if (kind == 2'b00) begin
      if (unit != '0) fail($sformatf("idle unit %h is not all zero", unit));
      if (position == 0) fail("transmit flit starts with an idle unit");
      return;
    end
    if (unit[127:124] != 4'b0) fail($sformatf("header unit %h has bits 127:124 set", unit));
    check_generation(unit[121]);
    host_tag = unit[120:112];
    case (kind)
      2'b01: begin
        if (host_tag[8]) begin
          fill_headers++;
          // One cycle of slack: a header unit ahead of a fill in the framer can delay it by a cycle
          if (fill_spacing_check && cycle - last_fill_cycle < 3)
            fail($sformatf("fills %0d cycles apart, at most one every four cycles", cycle - last_fill_cycle));
          last_fill_cycle = cycle;
          if (unit[111:48] != '0 || unit[5:0] != '0) fail($sformatf("fill header %h: stamp, tag, opcode or offset not zero", unit));
          check_fill(host_tag, unit[47:6]);
          if (fill_line_count.exists(unit[47:6])) fill_line_count[unit[47:6]]++;
          else fill_line_count[unit[47:6]] = 1;
          schedule_answer(unit, null);
        end else begin
          request = match_header(0, unit[111:0]);
          demand_headers++;
          if (request != null) begin
            if (host_tag[7] != request.pc || host_tag[6:0] != request.slot)
              fail($sformatf("read %0d: host tag %03h, expected pc %0d slot %0d", request.id, host_tag, request.pc, request.slot));
            if (host_memory.read(request.line()) !== request.data)
              fail($sformatf("read %0d of line %h is out of acceptance order on the host link", request.id, request.line()));
          end
          schedule_answer(unit, request);
        end
      end
      2'b10: begin
        write_headers++;
        if (host_tag != '0) fail($sformatf("write header with host tag %03h", host_tag));
        request = match_header(1, unit[111:0]);
        tx_write = request;
        tx_write_line = unit[47:6];
        tx_data_left = 4;
      end
      default: fail($sformatf("unit %h of kind 3 on the transmit link", unit));
    endcase
  endfunction

  function automatic void sample_host_transmit();
    if (!core_up && core_resets == 0) return;
    if (host_tx_valid === 1'b1) begin
      if (core_up) begin
        if (tx_outstanding == 0) fail("transmit flit without a host credit");
        else tx_outstanding--;
        if (tx_grants_sampled - (transmit_credit_this_edge() ? 1 : 0) - tx_flits_epoch < 1)
          fail("transmit flit without a host credit granted before its cycle");
        tx_flits_epoch++;
      end
      tx_flits++;
      if (trace) $display("%0d tx %h %h", cycle, host_tx_flit[255:128], host_tx_flit[127:0]);
      tx_busy++;
      tx_release.push_back(cycle + ((tx_hold_high > 0) ? rng.between(tx_hold_low, tx_hold_high) : 0));
      parse_unit(host_tx_flit[127:0], 0);
      parse_unit(host_tx_flit[255:128], 1);
    end
    for (int i = tx_release.size() - 1; i >= 0; i--)
      if (tx_release[i] <= cycle) begin
        tx_release.delete(i);
        tx_busy--;
      end
  endfunction

  function automatic void drive_host_transmit_credit();
    next_tx_credit = 0;
    if (!credits_allowed() || tx_outstanding + tx_busy >= tx_capacity) return;
    if (rng.chance(tx_stall_percent)) return;
    next_tx_credit = 1;
    tx_outstanding++;
  endfunction

  // Host: receive link
  function automatic bit unit_allowed(int position);
    return rx_units.size() > position && rx_unit_index[position] < rx_unit_answer[position].units_allowed;
  endfunction

  function automatic void drive_host_receive();
    logic [255:0] flit;
    bit idle_first;
    if (core_up && host_rx_credit === 1'b1) begin
      rx_credits++;
      if (rx_credits > RX_DEPTH) fail($sformatf("receive credits exceed %0d", RX_DEPTH));
    end
    while (answers.size() > 0 && answers[0].due <= cycle) begin
      vtmp_answer answer;
      answer = answers.pop_front();
      if (trace) $display("%0d answer tag %03h line %h data %h", cycle, answer.host_tag, answer.line, answer.data);
      for (int k = 0; k < 5; k++) begin
        logic [127:0] unit;
        unit = answer.unit(k);
        if (trace) $display("%0d unit %0d %h", cycle, k, unit);
        rx_units.push_back(unit);
        rx_unit_index.push_back(k);
        rx_unit_answer.push_back(answer);
      end
    end
    next_rx_valid = 0;
    if (!core_up || rx_credits == 0 || !unit_allowed(0)) return;
    if (rng.chance(rx_stall_percent)) return;
    idle_first = rx_unit_index[0] == 0 && rng.chance(rx_idle_percent);
    // A flit's second unit may be idle only where a header is expected
    if (!idle_first && rx_unit_index[0] != 4 && !unit_allowed(1)) return;
    for (int position = 0; position < 2; position++) begin
      logic [127:0] unit;
      unit = '0;
      if (!(position == 0 && idle_first) && unit_allowed(0)) begin
        vtmp_answer answer;
        int index;
        unit = rx_units.pop_front();
        index = rx_unit_index.pop_front();
        answer = rx_unit_answer.pop_front();
        answer.units_sent++;
        if (index == 4 && answer.request != null) answer.request.answer_cycle = cycle + 1;
        if (index == 4 && answer.host_tag[8] && !(generation_known && answer.generation != generation_expected)) begin
          foreach (buffer_fills[answer.host_tag[6:0]][i])
            if (buffer_fills[answer.host_tag[6:0]][i].delivered_cycle < 0) buffer_fills[answer.host_tag[6:0]][i].delivered_cycle = cycle + 1;
          fill_outstanding[answer.host_tag[6:0]] = 0;
        end
        if (index == 0 && generation_known && answer.generation != generation_expected) stale_answers++;
      end
      flit[128*position +: 128] = unit;
    end
    next_rx_valid = 1;
    next_rx_flit = flit;
    if (trace) $display("%0d rx %h %h", cycle + 1, flit[255:128], flit[127:0]);
    rx_credits--;
    rx_flits++;
  endfunction

  // Core clock: sample at the edge, decide the next inputs
  always @(posedge clk) begin
    cycle++;
    if (core_up && emu_adv_valid) begin
      now_sampled = now_sampled + 48'(emu_adv_delta);
      last_advance_edge = cycle;
      model.expire_last_stamps(now_sampled);
      mark_due_reads();
    end
    now_history[cycle % 1024] = now_sampled;
    track_resets();
    if (core_up && emu_rsp_credit) response_grants_sampled++;
    if (core_up && emu_rsp_credit && first_response_credit_cycle < 0) first_response_credit_cycle = cycle;
    if (core_up && host_tx_credit && first_transmit_credit_cycle < 0) first_transmit_credit_cycle = cycle;
    response_grant_history[cycle % 16] = response_grants_sampled;
    if (core_up && host_tx_credit) tx_grants_sampled++;
    if (core_up && !time_loaded && !early_credit_seen &&
        (emu_req_credit === 1'b1 || emu_adv_credit === 1'b1 || host_rx_credit === 1'b1)) begin
      early_credit_seen = 1;
      fail("a request, advance or receive credit granted before the time load after a core reset");
    end
    if (core_up) begin
      sample_request_credit();
      sample_advance_credit();
      sample_response();
    end
    sample_host_transmit();
    count_credit_short();
    check_watch();
    check_reset_outputs();
    drive_requests();
    drive_advance();
    drive_response_credit();
    drive_host_transmit_credit();
    drive_host_receive();
  end

  always @(negedge clk) begin
    emu_req_valid <= next_req_valid;
    if (next_req_valid) begin
      emu_req_hdr <= next_req_hdr;
      emu_req_data <= next_req_data;
    end
    emu_rsp_credit <= next_rsp_credit;
    emu_adv_valid <= next_adv_valid;
    if (next_adv_valid) emu_adv_delta <= next_adv_delta;
    host_tx_credit <= next_tx_credit;
    host_rx_valid <= next_rx_valid;
    if (next_rx_valid) host_rx_flit <= next_rx_flit;
  end

  // AHB-Lite master on hclk
  vtmp_ahb_transfer ahb_queue[$];
  vtmp_ahb_transfer ahb_address_phase;
  vtmp_ahb_transfer ahb_data_phase;
  bit ahb_arm_in_reset = '0;

  always @(posedge hclk) begin
    if (!hrst_n) begin
      if (ahb_data_phase != null) begin
        ahb_data_phase.aborted = 1;
        ahb_data_phase.done = 1;
        ahb_data_phase = null;
      end
      if (ahb_address_phase == null && ahb_arm_in_reset && ahb_queue.size() > 0) begin
        ahb_address_phase = ahb_queue.pop_front();
        ahb_arm_in_reset = 0;
      end
    end else begin
      logic ready;
      ready = ahb_readyout;
      if (ahb_data_phase != null) begin
        if (ready === 1'b1) begin
          if (ahb_data_phase.error_started && ahb_resp !== 1'b1) fail("AHB ERROR response lost its second cycle");
          if (!ahb_data_phase.error_started && ahb_resp === 1'b1) fail("AHB ERROR response without its first cycle");
          ahb_data_phase.read_data = ahb_rdata;
          ahb_data_phase.response = ahb_resp;
          ahb_data_phase.done = 1;
          if (ahb_data_phase.write && ahb_data_phase.address == TIME_HI && ahb_resp === 1'b0) time_loaded = 1;
          ahb_data_phase = null;
        end else begin
          ahb_data_phase.waits++;
          if (ahb_resp === 1'b1) begin
            if (ahb_data_phase.error_started) fail("AHB ERROR response longer than two cycles");
            ahb_data_phase.error_started = 1;
          end else if (ahb_data_phase.error_started) fail("AHB ERROR response first cycle not followed by the second");
        end
      end else if (ahb_address_phase != null && ready !== 1'b1) begin
        ahb_address_phase.waits++;
        ahb_address_phase.address_waits++;
      end
      if (ready === 1'b1) begin
        if (ahb_address_phase != null) begin
          ahb_data_phase = ahb_address_phase;
          ahb_address_phase = null;
        end
        if (ahb_queue.size() > 0) ahb_address_phase = ahb_queue.pop_front();
      end
    end
  end

  // Time load after every core reset
  vtmp_ahb_transfer boot_transfers[$];

  always @(negedge clk) begin
    if (time_load_owed && core_up && cycle >= reset_rise_cycle + time_load_delay) begin
      vtmp_ahb_transfer transfer;
      time_load_owed = 0;
      if (now_sampled[31:0] != '0) begin
        transfer = new();
        transfer.write = 1;
        transfer.address = TIME_LO;
        transfer.write_data = now_sampled[31:0];
        ahb_queue.push_back(transfer);
        boot_transfers.push_back(transfer);
      end
      transfer = new();
      transfer.write = 1;
      transfer.address = TIME_HI;
      transfer.write_data = {16'b0, now_sampled[47:32]};
      ahb_queue.push_back(transfer);
      boot_transfers.push_back(transfer);
    end
    while (boot_transfers.size() > 0 && boot_transfers[0].done) begin
      if (boot_transfers[0].response !== 1'b0 && !boot_transfers[0].aborted)
        fail($sformatf("time load write of %03h answered ERROR", boot_transfers[0].address));
      void'(boot_transfers.pop_front());
    end
  end

  always @(negedge hclk) begin
    ahb_sel <= (ahb_address_phase != null);
    ahb_trans <= (ahb_address_phase != null) ? 2'b10 : 2'b00;
    ahb_size <= 3'b010;
    if (ahb_address_phase != null) begin
      ahb_addr <= ahb_address_phase.address;
      ahb_write <= ahb_address_phase.write;
    end else begin
      ahb_addr <= '0;
      ahb_write <= 1'b0;
    end
    ahb_wdata <= (ahb_data_phase != null && ahb_data_phase.write) ? ahb_data_phase.write_data : '0;
  end

  // Watchdog
  longint watchdog_cycles = '0;
  longint watchdog_test_cycles = '0;
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_test_cycles)) watchdog_test_cycles = 60000;
    watchdog_cycles = watchdog_test_cycles;
    #1;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run did not finish in %0d cycles", watchdog_cycles));
    finish_run();
  end

  // Test helpers
  task automatic finish_run();
    $display("summary: %0d responses, %0d request beats, %0d advance beats, %0d transmit flits (%0d demand, %0d fill, %0d write headers), %0d receive flits, %0d core resets, %0d answers of an earlier generation",
             responses, beats_sent, advance_beats, tx_flits, demand_headers, fill_headers, write_headers, rx_flits, core_resets, stale_answers);
    $display("figure forward_latency_worst=%0d release_latency_worst=%0d (test %s%s, %0d requests and %0d of %0d responses measured)",
             forward_wait_max, release_latency_worst, test_name, (seed_text != "") ? $sformatf(" seed %s", seed_text) : "",
             forward_latency_count, release_latency_count, responses);
    $display("orders of the pseudo-channels: at most %0d at once, %0d branches, %0d merged, %0d dropped, %0d replays of which %0d explained, %0d forced starts",
             orders_most, orders_branched, orders_merged, orders_dropped, orders_replays, orders_replays_explained, order_starts_forced);
    $display("FIGURE run_cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic vtmp_request new_read(logic [47:0] address, logic [47:0] stamp);
    vtmp_request request;
    request = new();
    request.id = model.next_id++;
    request.is_write = 0;
    request.address = address;
    request.stamp = stamp;
    request.opcode = {7'(rng.below(128)), 1'b0};
    request_queue.push_back(request);
    return request;
  endfunction

  function automatic vtmp_request new_read_from_now(logic [47:0] address, logic [47:0] offset);
    vtmp_request request;
    request = new_read(address, '0);
    request.stamp_from_now = 1;
    request.stamp_offset = offset;
    return request;
  endfunction

  function automatic vtmp_request new_write(logic [47:0] address);
    vtmp_request request;
    request = new();
    request.id = model.next_id++;
    request.is_write = 1;
    request.address = address;
    request.stamp = {16'(rng.below(65536)), rng.next64()} >> 16;
    request.tag = 8'(rng.below(256));
    request.opcode = {7'(rng.below(128)), 1'b1};
    request.data = rng.line();
    request_queue.push_back(request);
    return request;
  endfunction

  // Line address whose pseudo-channel is pc under the model's PC_SELECT
  function automatic logic [47:0] address_for(logic [41:0] line, bit pc);
    logic [47:0] address;
    address = {line, 6'(rng.below(64))};
    address[model.pc_select] = pc;
    return address;
  endfunction

  function automatic logic [47:0] random_address();
    return {4'b0, 38'(rng.next64()), 6'(rng.below(64))};
  endfunction

  function automatic int pending_reads();
    return pending[0].size() + pending[1].size();
  endfunction

  task automatic wait_until_accepted(int limit);
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || second_beat != null || accept_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("requests not accepted within %0d cycles (%0d queued, %0d in the buffer)", limit,
                       request_queue.size(), accept_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_link_quiet(int quiet);
    longint last_flits;
    int still;
    last_flits = tx_flits;
    still = 0;
    while (still < quiet) begin
      @(negedge clk);
      if (tx_flits != last_flits || answers.size() > 0 || rx_units.size() > 0) begin
        still = 0;
        last_flits = tx_flits;
      end else still++;
    end
  endtask

  // Advance time until every outstanding read has been released
  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (pending_reads() > 0 || request_queue.size() > 0 || accept_queue.size() > 0 || second_beat != null) begin
      if (advance_queue.size() == 0 && advance_credit && advance_auto_high == 0) begin
        longint furthest;
        furthest = 1000;
        for (int p = 0; p < 2; p++)
          foreach (pending[p][i]) begin
            longint gap;
            gap = signed48(pending[p][i].raised_stamp, now_sampled);
            if (gap > furthest) furthest = gap;
          end
        advance_queue.push_back(16'((furthest > 65535) ? 65535 : furthest));
      end
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d reads not released within %0d cycles", pending_reads(), limit));
        return;
      end
    end
    if (advance_auto_high == 0) advance_queue.delete();
    wait_cycles(3);
  endtask

  task automatic advance_and_wait(logic [15:0] delta, output longint beat_edge);
    longint start;
    start = cycle;
    while (!advance_credit) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("time-advance credit not returned");
        beat_edge = cycle;
        return;
      end
    end
    advance_queue.push_back(delta);
    @(negedge clk);
    @(negedge clk);
    beat_edge = last_advance_edge;
  endtask

  // AHB access from the test sequence
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] write_data, output vtmp_ahb_transfer transfer);
    longint start;
    transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.write_data = write_data;
    ahb_queue.push_back(transfer);
    start = cycle;
    while (!transfer.done) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("AHB %s of %03h did not complete", write ? "write" : "read", address));
        return;
      end
    end
  endtask

  task automatic ahb_read_expect(logic [11:0] address, logic [31:0] expected, string what);
    vtmp_ahb_transfer transfer;
    ahb_access(0, address, '0, transfer);
    if (transfer.response !== 1'b0) fail($sformatf("%s: AHB read of %03h answered ERROR", what, address));
    else if (transfer.read_data !== expected)
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, transfer.read_data, expected));
  endtask

  logic [31:0] fabric_control = '0;
  logic [31:0] fabric_pc_select = '0;
  logic [31:0] fabric_rtt_budget = '0;

  task automatic wait_transfer_done();
    vtmp_ahb_transfer transfer;
    longint start;
    start = cycle;
    do begin
      ahb_access(0, STATUS, '0, transfer);
      if (cycle - start > 4000) begin
        fail("configuration transfer never completes");
        return;
      end
    end while (transfer.read_data[1] !== 1'b0 || transfer.read_data[0] !== 1'b0);
  endtask

  // Write one configuration register and wait until the core holds it
  task automatic configure(logic [11:0] address, logic [31:0] value);
    vtmp_ahb_transfer transfer;
    ahb_access(1, address, value, transfer);
    if (transfer.response !== 1'b0) fail($sformatf("configuration write of %03h answered ERROR", address));
    case (address)
      CONTROL: fabric_control = value & 32'h1;
      PC_SELECT: fabric_pc_select = value & 32'h3F;
      RTT_BUDGET: fabric_rtt_budget = value;
      default: ;
    endcase
    wait_transfer_done();
    model.readahead_enable = fabric_control[0];
    model.pc_select = int'(fabric_pc_select);
    model.rtt_budget = fabric_rtt_budget;
  endtask

  task automatic check_configuration(string what);
    ahb_read_expect(CONTROL, fabric_control, what);
    ahb_read_expect(PC_SELECT, fabric_pc_select, what);
    ahb_read_expect(RTT_BUDGET, fabric_rtt_budget, what);
  endtask

  // Counters through AHB, with the proxy quiet
  task automatic check_counters(string what, longint withheld_low);
    vtmp_ahb_transfer transfer;
    logic [31:0] now_low;
    logic [47:0] now_read;
    longint hits;
    ahb_access(0, NOW_LO, '0, transfer);
    now_low = transfer.read_data;
    ahb_access(0, NOW_HI, '0, transfer);
    now_read = {transfer.read_data[15:0], now_low};
    if (transfer.read_data[31:16] != '0) fail($sformatf("%s: NOW_HI upper bits %h", what, transfer.read_data));
    if (now_read !== now_sampled) fail($sformatf("%s: NOW reads %0d, expected %0d", what, now_read, now_sampled));
    ahb_access(0, LATE_COUNT, '0, transfer);
    if (transfer.read_data < model.late_low || transfer.read_data > model.late_high)
      fail($sformatf("%s: LATE_COUNT %0d, expected %0d to %0d", what, transfer.read_data, model.late_low, model.late_high));
    $display("%s: LATE_COUNT %0d (expected %0d to %0d)", what, transfer.read_data, model.late_low, model.late_high);
    ahb_access(0, ORDER_COUNT, '0, transfer);
    if (transfer.read_data != model.order_count)
      fail($sformatf("%s: ORDER_COUNT %0d, expected %0d", what, transfer.read_data, model.order_count));
    foreach (host_expect[i]) begin
      if (host_expect[i].is_write) fail($sformatf("%s: write %0d to line %h never reached the host", what, host_expect[i].id,
                                                  host_expect[i].line()));
      else check_hit(host_expect[i], 1);
    end
    host_expect.delete();
    orders_quiet();
    orders_resolve();
    ahb_access(0, HIT_COUNT, '0, transfer);
    hits = reads_accepted - demand_headers;
    if (transfer.read_data != hits)
      fail($sformatf("%s: HIT_COUNT %0d, expected %0d (%0d reads accepted, %0d sent to the host)", what,
                     transfer.read_data, hits, reads_accepted, demand_headers));
    $display("%s: HIT_COUNT %0d, ORDER_COUNT %0d, NOW %0d", what, hits, model.order_count, now_sampled);
    ahb_access(0, WITHHELD_COUNT, '0, transfer);
    if (transfer.read_data < withheld_low || transfer.read_data > cycle - reset_rise_cycle)
      fail($sformatf("%s: WITHHELD_COUNT %0d, expected at least %0d", what, transfer.read_data, withheld_low));
    $display("%s: WITHHELD_COUNT %0d", what, transfer.read_data);
  endtask

  task automatic quiesce(string what, longint withheld_low);
    drain(20000);
    wait_until_accepted(4000);
    wait_link_quiet(40);
    drain(20000);
    wait_cycles(20);
    check_counters(what, withheld_low);
    if (request_credits != INGRESS_DEPTH || rx_credits != RX_DEPTH)
      fail($sformatf("%s: %0d request and %0d receive credits held with the proxy quiet, expected %0d and %0d", what,
                     request_credits, rx_credits, INGRESS_DEPTH, RX_DEPTH));
    if (advance_auto_high == 0 && !advance_credit) fail($sformatf("%s: advance credit not returned with the proxy quiet", what));
  endtask

  task automatic wait_credits(int limit);
    longint start;
    start = cycle;
    while (!(core_up && request_credit_pulses >= INGRESS_DEPTH && advance_credit_granted && rx_credits >= RX_DEPTH)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("initial credits not granted within %0d cycles (request %0d, advance %0d, receive %0d)",
                       limit, request_credits, advance_credit, rx_credits));
        return;
      end
    end
  endtask

  // A later test of the run powers up again: both resets, at which the host abandons every request and the
  // registers reset
  function automatic void power_up_again();
    if (core_resets == 0) return;
    host_abandon();
    held_answers.delete();
    fabric_control = 32'h1;
    fabric_pc_select = 32'h6;
    fabric_rtt_budget = 32'h400;
    model.readahead_enable = 1;
    model.pc_select = 6;
    model.rtt_budget = 32'h400;
    time_kept = 0;
    boot_time_load = 1;
    time_load_delay = 0;
  endfunction

  task automatic power_up();
    power_up_again();
    rst_n = 0;
    hrst_n = 0;
    wait_cycles(24);
    rst_n = 1;
    hrst_n = 1;
    wait_credits(600);
    wait_cycles(16);
    if (request_credits != INGRESS_DEPTH || rx_credits != RX_DEPTH || !advance_credit)
      fail($sformatf("after power-up %0d request, %0d receive and %0d advance credits, expected %0d, %0d and 1",
                     request_credits, rx_credits, advance_credit, INGRESS_DEPTH, RX_DEPTH));
  endtask

  task automatic core_reset_pulse(int length);
    credit_delay = 2;
    @(negedge clk);
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
  endtask

  // Power-up or both resets together: the host abandons every request it holds
  function automatic void host_abandon();
    answers.delete();
    rx_units.delete();
    rx_unit_index.delete();
    rx_unit_answer.delete();
    line_last_due.delete();
    split_fill_line.delete();
    held_fills.delete();
    generation_known = 0;
  endfunction

  function automatic void host_defaults();
    latency_low = 10;
    latency_high = 40;
    rx_stall_percent = 0;
    rx_idle_percent = 0;
    tx_stall_percent = 0;
    tx_hold_low = 0;
    tx_hold_high = 0;
    tx_capacity = 16;
    response_credit_limit = 16;
    response_stall_percent = 0;
    request_idle_percent = 0;
    request_enable = 1;
    advance_auto_low = 0;
    advance_auto_high = 0;
    advance_idle_percent = 0;
  endfunction

  // Random numbers of a seed, one sequence for each test name
  function automatic vtmp_random seeded(int number);
    vtmp_random numbers;
    numbers = new(longint'(number) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    return numbers;
  endfunction

  // The next test of a run starts with the host's defaults and its own time limit
  task automatic next_test(string name);
    $display("%0d then test %s seed %0d", cycle, name, seed);
    host_defaults();
    watchdog_cycles = cycle + watchdog_test_cycles;
  endtask

  // Seeds in a list such as 1,14,15
  function automatic void parse_seeds(string text);
    int value;
    value = 0;
    seeds.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == 8'h2C) begin
        seeds.push_back(value);
        value = 0;
      end else value = value * 10 + int'(text[i]) - 48;
  endfunction

  `include "vtmp_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if ($value$plusargs("seeds=%s", seed_text)) parse_seeds(seed_text);
    else if ($value$plusargs("seed=%d", seed)) seed_text = $sformatf("%0d", seed);
    else seed = 1;
    if (seeds.size() > 0) seed = seeds[0];
    else seeds.push_back(seed);
    trace = $test$plusargs("trace");
    rng = seeded(seed);
    model = new();
    host_memory = new();
    orders_reset();
    for (int i = 0; i < 1024; i++) now_history[i] = '0;
    fabric_control = 32'h1;
    fabric_pc_select = 32'h6;
    fabric_rtt_budget = 32'h400;
    advance_credit_wait_start = -1;
    reset_fall_cycle = 0;
    for (int i = 0; i < 16; i++) response_grant_history[i] = 0;
    host_defaults();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

endmodule
