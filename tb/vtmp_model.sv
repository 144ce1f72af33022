// Reference model of the proxy as seen at its ports, used by the top-level scoreboard
`timescale 1ns/1ps
package vtmp_model;

  // The specification's stream count; the bench cannot read the DUT's parameter
  localparam int STREAMS = 8;

  // A read waiting in ingress holds the advance credit once its beat is this many cycles old
  localparam int WAITING_READ_CYCLES = 4;

  typedef logic [511:0] line_data_t;

  // Window w holds floor(128 / STREAMS) lines, one more for the first (128 mod STREAMS) windows
  function automatic int window_lines(int w);
    return 128 / STREAMS + ((w < 128 % STREAMS) ? 1 : 0);
  endfunction

  // Signed 48-bit difference a - b
  function automatic longint signed48(logic [47:0] a, logic [47:0] b);
    logic [47:0] difference;
    difference = a - b;
    return longint'({{16{difference[47]}}, difference});
  endfunction

  // Contents of a line that no write has touched
  function automatic line_data_t initial_line(logic [41:0] line);
    line_data_t data;
    logic [63:0] x;
    x = {22'h2A5A5, line} * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
    for (int i = 0; i < 8; i++) begin
      x = x ^ (x >> 29);
      x = x * 64'hBF58_476D_1CE4_E5B9;
      x = x ^ (x >> 32);
      x = x + 64'h94D0_49BB_1331_11EB;
      data[64*i +: 64] = x;
    end
    return data;
  endfunction

  class vtmp_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next64());
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      logic [63:0] value;
      if (n == 0) return 0;
      value = next64() % 64'(n);
      return 32'(value);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function line_data_t line();
      line_data_t data;
      for (int i = 0; i < 8; i++) data[64*i +: 64] = next64();
      return data;
    endfunction
  endclass

  // Memory of 64-byte lines
  class vtmp_memory;
    line_data_t lines[logic [41:0]];

    function line_data_t read(logic [41:0] line);
      if (lines.exists(line)) return lines[line];
      return initial_line(line);
    endfunction

    function void write(logic [41:0] line, line_data_t data);
      lines[line] = data;
    endfunction

    function void copy_from(vtmp_memory other);
      lines = other.lines;
    endfunction
  endclass

  // One request of the emulator and everything the bench learns about it
  class vtmp_request;
    int id;
    bit is_write;
    logic [47:0] address;
    logic [47:0] stamp;
    logic [47:0] raised_stamp;
    logic [7:0] tag;
    logic [7:0] opcode;
    line_data_t data;
    bit pc;
    logic [6:0] slot;
    bit order_error;
    bit processed;
    int epoch;
    logic [47:0] now_at_send;
    longint beat_cycle = -1;
    longint accept_cycle = -1;
    longint header_cycle = -1;
    longint answer_cycle = -1;
    longint release_cycle = -1;
    longint due_watch_cycle = -1;
    bit hit;
    bit seen_on_link;
    bit released;
    bit measure_forward;
    int answer_delay;
    bit stamp_from_now;
    logic [47:0] stamp_offset;
    bit window_hit;
    bit window_filling;
    bit window_match;
    bit lookup_enable;
    bit slow;
    bit fill_withheld;
    bit hold_answer;
    bit fixed_tag;
    bit due_waiting;
    bit credited;
    longint credit_cycle = -1;
    longint link_sequence = -1;
    bit late_low_counted;
    bit late_high_counted;

    function logic [111:0] header();
      return {opcode, tag, stamp, address};
    endfunction

    function logic [41:0] line();
      return address[47:6];
    endfunction
  endclass

  typedef class vtmp_windows;

  // Proxy state that decides what every request must produce
  class vtmp_reference;
    vtmp_memory memory;
    vtmp_windows windows;
    int pc_select;
    logic [31:0] rtt_budget;
    bit readahead_enable;
    logic [47:0] last_stamp[2];
    bit last_valid[2];
    int slot_tail[2];
    int tag_count[2];
    longint order_count;
    longint late_low;
    longint late_high;
    longint reads;
    int next_id;

    function new();
      memory = new();
      windows = new(STREAMS);
      pc_select = 6;
      rtt_budget = 32'h400;
      readahead_enable = 1;
      core_reset(null);
    endfunction

    // Core reset: rings, stamps and counters restart; memory is what reached the host
    function void core_reset(vtmp_memory host_memory);
      if (host_memory != null) memory.copy_from(host_memory);
      if (windows != null) windows.reset();
      for (int p = 0; p < 2; p++) begin
        last_stamp[p] = '0;
        last_valid[p] = 0;
        slot_tail[p] = 0;
      end
      order_count = 0;
      late_low = 0;
      late_high = 0;
      reads = 0;
    endfunction

    // A last stamp that now has passed by more than 2^46 is never compared again
    function void expire_last_stamps(logic [47:0] now);
      for (int p = 0; p < 2; p++)
        if (last_valid[p] && signed48(now, last_stamp[p]) > (longint'(1) << 46)) last_valid[p] = 0;
    endfunction

    function bit select_pc(logic [47:0] address);
      return address[pc_select];
    endfunction

    // A read in channel order: pseudo-channel, raised stamp, slot, tag and data
    function void process_read(vtmp_request request, logic [47:0] now);
      bit pc;
      pc = select_pc(request.address);
      request.pc = pc;
      request.raised_stamp = request.stamp;
      request.order_error = 0;
      if (last_valid[pc] && signed48(request.stamp, last_stamp[pc]) < 0) begin
        request.raised_stamp = last_stamp[pc];
        request.order_error = 1;
        order_count++;
      end
      last_stamp[pc] = request.raised_stamp;
      last_valid[pc] = 1;
      expire_last_stamps(now);
      request.slot = 7'(slot_tail[pc]);
      slot_tail[pc] = (slot_tail[pc] + 1) % 128;
      if (!request.fixed_tag) request.tag = {pc, 7'(tag_count[pc])};
      tag_count[pc] = (tag_count[pc] + 1) % 128;
      request.data = memory.read(request.line());
      request.lookup_enable = readahead_enable;
      request.processed = 1;
      reads++;
    endfunction

    function void process_write(vtmp_request request);
      request.pc = select_pc(request.address);
      request.raised_stamp = request.stamp;
      memory.write(request.line(), request.data);
      request.processed = 1;
    endfunction

    // Ingress serves each pseudo-channel in acceptance order. The entry that leaves next is the second beat of a
    // write whose first beat has left, else the older queue head that can pass. A write's first beat waits for its
    // second, and a read waits while its ring is full.
    function int next_to_leave(vtmp_request entries[$], int beats[$], bit ring_full[2]);
      int head[2];
      bit waits[2];
      int older;
      head = '{-1, -1};
      foreach (entries[i]) begin
        if (beats[i] == 1 && (i == 0 || entries[i-1] != entries[i])) return i;
        if (head[entries[i].pc] < 0) head[entries[i].pc] = i;
      end
      for (int p = 0; p < 2; p++) begin
        waits[p] = head[p] < 0;
        if (head[p] >= 0 && entries[head[p]].is_write)
          waits[p] = head[p] + 1 >= entries.size() || entries[head[p] + 1] != entries[head[p]];
        else if (head[p] >= 0) waits[p] = ring_full[p];
      end
      if (head[0] < 0 || head[1] < 0) return (head[0] < 0) ? head[1] : head[0];
      older = (head[0] < head[1]) ? 0 : 1;
      if (waits[older] && !waits[1 - older]) return head[1 - older];
      return head[older];
    endfunction

    // A read holds the advance credit of cycle credit_cycle once allocated before it, or once its beat is old enough
    function bit holds_advance_credit(vtmp_request request, longint credit_cycle);
      if (request.accept_cycle >= 0 && request.accept_cycle < credit_cycle) return 1;
      return request.beat_cycle >= 0 && request.beat_cycle <= credit_cycle - WAITING_READ_CYCLES;
    endfunction

    // On the host link each pseudo-channel keeps acceptance order, and the order between them is free
    function bit same_queue(vtmp_request earlier, vtmp_request later);
      return earlier.pc == later.pc;
    endfunction

    function bit is_late(logic [47:0] stamp, logic [47:0] now);
      return signed48(stamp, now) < longint'({32'b0, rtt_budget});
    endfunction

    // Lateness uses the stamp as received and now somewhere between send and acceptance
    function void classify_late(vtmp_request request, logic [47:0] now_low, logic [47:0] now_high);
      bit late_early;
      bit late_later;
      late_early = is_late(request.stamp, now_low);
      late_later = is_late(request.stamp, now_high);
      request.late_low_counted = late_early && late_later;
      request.late_high_counted = late_early || late_later;
      if (request.late_low_counted) late_low++;
      if (request.late_high_counted) late_high++;
    endfunction

    function void unclassify_late(vtmp_request request);
      if (request.late_low_counted) late_low--;
      if (request.late_high_counted) late_high--;
      request.late_low_counted = 0;
      request.late_high_counted = 0;
    endfunction
  endclass

  // One state of a window, in force from the lookup count in its field lookups on. Each links to the state before it,
  // so that orders of the pseudo-channels that share a past share its states.
  class vtmp_window_state;
    longint lookups;
    bit valid;
    bit slid;
    logic [41:0] base;
    int rotate;
    vtmp_window_state earlier;
  endclass

  // Read-ahead windows: base, rotate pointer, validity and recency follow the accepted reads alone.
  // A window taken over issues fills only from its first slide on.
  class vtmp_windows;
    int streams;
    bit valid[];
    bit slid[];
    logic [41:0] base[];
    int rotate[];
    int length[];
    int first[];
    longint last_use[];
    longint lookups;
    vtmp_window_state history[];

    function new(int stream_count);
      streams = stream_count;
      valid = new[streams];
      slid = new[streams];
      base = new[streams];
      rotate = new[streams];
      length = new[streams];
      first = new[streams];
      last_use = new[streams];
      history = new[streams];
      for (int w = 0; w < streams; w++) begin
        length[w] = window_lines(w);
        first[w] = (w == 0) ? 0 : first[w-1] + length[w-1];
      end
      reset();
    endfunction

    function void record(int w);
      vtmp_window_state state;
      state = new();
      state.lookups = lookups;
      state.valid = valid[w];
      state.slid = slid[w];
      state.base = base[w];
      state.rotate = rotate[w];
      state.earlier = history[w];
      history[w] = state;
    endfunction

    function void reset();
      lookups = 0;
      for (int w = 0; w < streams; w++) begin
        valid[w] = 0;
        slid[w] = 0;
        base[w] = '0;
        rotate[w] = 0;
        last_use[w] = 0;
        history[w] = null;
        record(w);
      end
    endfunction

    // Lookup of an accepted read: a hit needs the line inside a window, and its fill done
    function void lookup(vtmp_request request);
      logic [41:0] line;
      logic [41:0] offset;
      int match;
      int victim;
      line = request.line();
      match = -1;
      for (int w = 0; w < streams; w++) begin
        offset = line - base[w];
        if (valid[w] && offset <= 42'(length[w])) begin
          match = w;
          break;
        end
      end
      lookups++;
      if (match >= 0) begin
        offset = line - base[match];
        request.window_match = 1;
        request.window_hit = offset < 42'(length[match]);
        request.window_filling = request.window_hit && slid[match];
        slid[match] = 1;
        rotate[match] = int'((64'(rotate[match]) + 64'(offset) + 1) % 64'(length[match]));
        base[match] = line + 1;
        last_use[match] = lookups;
        record(match);
        return;
      end
      request.window_match = 0;
      request.window_hit = 0;
      request.window_filling = 0;
      victim = -1;
      for (int w = 0; w < streams; w++)
        if (!valid[w]) begin
          victim = w;
          break;
        end
      if (victim < 0) begin
        victim = 0;
        for (int w = 1; w < streams; w++) if (last_use[w] < last_use[victim]) victim = w;
      end
      valid[victim] = 1;
      slid[victim] = 0;
      base[victim] = line + 1;
      last_use[victim] = lookups;
      record(victim);
    endfunction

    // A fill of buffer line n for line y must match the window in some state from lookup count oldest on
    function bit fill_matches(int n, logic [41:0] y, longint oldest);
      int w;
      int entry;
      w = 0;
      while (w + 1 < streams && n >= first[w+1]) w++;
      entry = n - first[w];
      for (vtmp_window_state state = history[w]; state != null; state = state.earlier) begin
        if (state.valid && state.slid && y == state.base + 42'((entry - state.rotate + length[w]) % length[w])) return 1;
        if (state.lookups <= oldest) break;
      end
      return 0;
    endfunction

    // States older than lookup count oldest are no longer needed, in this order or any that shares them
    function void prune(longint oldest);
      for (int w = 0; w < streams; w++)
        for (vtmp_window_state state = history[w]; state != null; state = state.earlier)
          if (state.lookups <= oldest) begin
            state.earlier = null;
            break;
          end
    endfunction
  endclass

  // Where one order of the pseudo-channels put a request through allocation, and what its lookup found there
  class vtmp_placement;
    int position;
    longint credit_cycle;
    bit credited_early;
    longint lookup_count;
    bit window_hit;
    bit window_filling;
    bit filled_before;
  endclass

  // One order of the two pseudo-channels through allocation that explains everything seen so far, with the
  // read-ahead windows that it leads to. The lanes hold each pseudo-channel's beats in acceptance order, and taken
  // counts the beats of each that this order has passed.
  class vtmp_order;
    vtmp_windows windows;
    int taken[2];
    int allocations;
    int early_debt;
    vtmp_request write_open;
    int last_pc;
    int cost;
    int last_link_position = -1;
    longint link_lookups;
    vtmp_placement placed[int];
    vtmp_request unseen[$];

    function new(vtmp_windows start);
      windows = start;
    endfunction

    function vtmp_order copy();
      vtmp_order other;
      other = new this;
      other.windows = new windows;
      return other;
    endfunction

    // Everything that later checks read, so that two orders with equal signatures stay equal from here on
    function logic [63:0] signature();
      logic [63:0] value;
      int rank;
      value = mix(64'h2545_F491_4F6C_DD1D, {32'(taken[0]), 32'(taken[1])});
      value = mix(value, {32'(early_debt), 32'((write_open == null) ? -1 : write_open.id)});
      value = mix(value, {32'(last_link_position), 32'(windows.lookups)});
      value = mix(value, 64'(link_lookups));
      for (int w = 0; w < windows.streams; w++) begin
        rank = 0;
        for (int v = 0; v < windows.streams; v++) if (windows.last_use[v] < windows.last_use[w]) rank++;
        value = mix(value, {22'(windows.base[w]), 8'(rank), 8'(windows.rotate[w]), 1'(windows.valid[w]), 1'(windows.slid[w]), 24'(w)});
        for (vtmp_window_state state = windows.history[w]; state != null; state = state.earlier) begin
          value = mix(value, {14'(state.lookups), 42'(state.base), 6'(state.rotate), 1'(state.valid), 1'(state.slid)});
          if (state.lookups <= link_lookups) break;
        end
      end
      foreach (unseen[i]) begin
        vtmp_placement place;
        place = placed[unseen[i].id];
        value = mix(value, {32'(unseen[i].id), 29'(place.position), 1'(place.window_hit), 1'(place.window_filling),
                            1'(place.filled_before)});
      end
      return value;
    endfunction

    static function logic [63:0] mix(logic [63:0] value, logic [63:0] word);
      value = (value ^ word) * 64'h0000_0100_0000_01B3;
      return value ^ (value >> 29);
    endfunction
  endclass

  // One answer of the host on the receive link
  class vtmp_answer;
    logic [8:0] host_tag;
    bit generation;
    logic [111:0] header;
    line_data_t data;
    logic [41:0] line;
    longint due;
    longint arrival_order;
    vtmp_request request;
    int units_allowed = 5;
    int units_sent;

    function logic [127:0] unit(int index);
      if (index == 0) return {4'b0, 2'b11, generation, host_tag, header};
      return data[128*(index-1) +: 128];
    endfunction
  endclass

  // One AHB-Lite transfer
  class vtmp_ahb_transfer;
    bit write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit response;
    int waits;
    int address_waits;
    bit done;
    bit aborted;
    bit error_started;
  endclass

endpackage
