// Test sequences of vtmp_tb, included inside the module

  function automatic logic [47:0] line_address(logic [41:0] line);
    return {line, 6'(rng.below(64))};
  endfunction

  function automatic logic [41:0] random_line();
    return {4'b0, 38'(rng.next64())};
  endfunction

  task automatic wait_answered(vtmp_request request, int limit);
    longint start;
    start = cycle;
    while (request.answer_cycle < 0 && !request.hit) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("read %0d not answered by the host within %0d cycles", request.id, limit));
        return;
      end
    end
  endtask

  task automatic wait_released(vtmp_request request, int limit);
    longint start;
    start = cycle;
    while (request.release_cycle < 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("read %0d not released within %0d cycles", request.id, limit));
        return;
      end
    end
  endtask

  // Bench state behind a stalled request channel
  function automatic void show_ingress();
    $display("%0d ingress: %0d request credits, advance credit %0d, now %0d, rings %0d/%0d and %0d/%0d allocated/released",
             cycle, request_credits, advance_credit, now_sampled, ring_allocated[0], ring_released[0], ring_allocated[1],
             ring_released[1]);
    foreach (accept_queue[i])
      $display("  entry %0d: request %0d %s beat %0d pc %0d stamp %0d raised %0d", i, accept_queue[i].id,
               accept_queue[i].is_write ? "write" : "read", accept_beat[i], accept_queue[i].pc, accept_queue[i].stamp,
               accept_queue[i].raised_stamp);
    for (int p = 0; p < 2; p++)
      if (pending[p].size() > 0)
        $display("  ring %0d: %0d pending, head read %0d stamp %0d answered %0d", p, pending[p].size(), pending[p][0].id,
                 pending[p][0].raised_stamp, pending[p][0].answer_cycle);
  endfunction

  task automatic wait_queue_below(int size, int limit);
    longint start;
    start = cycle;
    while (request_queue.size() > size) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        if (trace) show_ingress();
        fail($sformatf("request queue stuck at %0d", request_queue.size()));
        return;
      end
    end
  endtask

  task automatic stop_advancing();
    advance_auto_high = 0;
    advance_auto_low = 0;
    advance_idle_percent = 0;
  endtask

  // Reads accepted minus reads seen on the host link, with the link quiet
  function automatic longint hits_so_far();
    return reads_accepted - demand_headers;
  endfunction

  // Held answers go out whole, when the test sends them
  task automatic send_answer(vtmp_answer answer, int limit);
    longint start;
    answer.units_allowed = 5;
    for (int u = 0; u < 5; u++) begin
      rx_units.push_back(answer.unit(u));
      rx_unit_index.push_back(u);
      rx_unit_answer.push_back(answer);
    end
    start = cycle;
    while (answer.units_sent < 5) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("held answer with host tag %03h not sent within %0d cycles", answer.host_tag, limit));
        return;
      end
    end
  endtask

  task automatic read_counter(logic [11:0] address, output logic [31:0] value);
    vtmp_ahb_transfer transfer;
    ahb_access(0, address, '0, transfer);
    if (transfer.response !== 1'b0) fail($sformatf("snapshot read of %03h answered ERROR", address));
    value = transfer.read_data;
  endtask

  task automatic wait_advance_credit(int limit, string what);
    longint start;
    start = cycle;
    while (!advance_credit) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: time-advance credit not returned within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_held_answers(int count, int limit, string what);
    longint start;
    start = cycle;
    while (held_answers.size() < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d held answers scheduled", what, held_answers.size(), count));
        return;
      end
    end
  endtask

  task automatic smoke_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if (rng.chance(30)) void'(new_write(random_address()));
      else void'(new_read_from_now(random_address(), 48'(rng.between(0, 4000))));
    end
  endtask

  // Latency run: fixed forward and release latencies on an idle path
  task automatic test_latency();
    vtmp_ahb_transfer reads[6];
    logic [11:0] addresses[6];
    logic [31:0] expected[6];
    longint beat_edge;
    int latency;
    latency_low = 6;
    latency_high = 6;
    power_up();

    // Zero-wait reads, back to back
    addresses = '{CONTROL, PC_SELECT, RTT_BUDGET, NOW_HI, STATUS, 12'h100};
    expected = '{32'h1, 32'h6, 32'h400, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 6; i++) begin
      reads[i] = new();
      reads[i].address = addresses[i];
      ahb_queue.push_back(reads[i]);
    end
    while (!reads[5].done) @(negedge clk);
    for (int i = 0; i < 6; i++) begin
      if (reads[i].waits != 0) fail($sformatf("fabric register %03h read took %0d wait states", addresses[i], reads[i].waits));
      if (reads[i].response !== 1'b0 || reads[i].read_data !== expected[i])
        fail($sformatf("register %03h reads %h resp %0d, expected %h", addresses[i], reads[i].read_data,
                       reads[i].response, expected[i]));
    end

    // A tie goes to the pseudo-channel that the previous release did not use, pc 0 first after reset
    for (int tie = 0; tie < 3; tie++) begin
      vtmp_request a;
      vtmp_request b;
      bit expected_first;
      expected_first = (tie == 2);
      if (tie == 2) begin
        a = new_read(address_for(random_line(), 0), now_sampled + 48'd1000);
        wait_answered(a, 500);
        wait_cycles(30);
        advance_and_wait(16'd1000, beat_edge);
        wait_released(a, 200);
      end
      a = new_read(address_for(random_line(), 0), now_sampled + 48'd2000);
      b = new_read(address_for(random_line(), 1), now_sampled + 48'd2000);
      wait_answered(a, 500);
      wait_answered(b, 500);
      wait_cycles(30);
      advance_and_wait(16'd2000, beat_edge);
      wait_released(a, 200);
      wait_released(b, 200);
      if ((a.release_cycle > b.release_cycle) != expected_first)
        fail($sformatf("tie %0d: pc %0d released first, expected pc %0d", tie, (a.release_cycle < b.release_cycle) ? 0 : 1,
                       expected_first));
    end
    wait_link_quiet(60);

    // Forward latency, one request at a time
    for (int i = 0; i < 8; i++) begin
      vtmp_request request;
      if (i % 4 == 3) request = new_write(address_for(random_line(), i % 2));
      else request = new_read(address_for(random_line(), i % 2), now_sampled + 48'd100000);
      request.measure_forward = 1;
      wait_cycles(90);
      if (!request.seen_on_link) fail($sformatf("request %0d never reached the host link", request.id));
      else begin
        $display("forward latency %s pc %0d: %0d cycles", request.is_write ? "write" : "read", request.pc,
                 request.header_cycle - request.beat_cycle);
        if (request.header_cycle - request.beat_cycle != 6)
          fail($sformatf("idle forward latency %0d cycles, the pipeline has six stages", request.header_cycle - request.beat_cycle));
      end
    end
    drain(4000);
    wait_link_quiet(60);

    // Forward latency of requests on an idle channel while a window's fills are pending (DR-15)
    begin
      logic [41:0] line;
      longint fills_before;
      line = random_line();
      void'(new_read(line_address(line), now_sampled + 48'd100000));
      void'(new_read(line_address(line + 1), now_sampled + 48'd100000));
      wait_until_accepted(200);
      fills_before = fill_headers;
      for (int i = 0; i < 5; i++) begin
        vtmp_request request;
        wait_cycles(7 + i);
        if (i == 2) request = new_write(address_for(random_line(), 0));
        else request = new_read(address_for(random_line(), i % 2), now_sampled + 48'd100000);
        request.measure_forward = 1;
        while (request.beat_cycle < 0 || (!request.seen_on_link && cycle - request.beat_cycle < 40)) @(negedge clk);
        $display("forward latency %s with fills pending: %0d cycles", request.is_write ? "write" : "read",
                 request.header_cycle - request.beat_cycle);
        if (request.header_cycle - request.beat_cycle != 6)
          fail($sformatf("forward latency %0d cycles with fills pending, a fill never delays a request",
                         request.header_cycle - request.beat_cycle));
      end
      if (fill_headers - fills_before < 5) fail($sformatf("bench: only %0d fills while the latency was measured", fill_headers - fills_before));
    end
    drain(4000);
    wait_link_quiet(60);

    // Release latency, one response made due by one beat
    for (int pc = 0; pc < 2; pc++) begin
      vtmp_request request;
      request = new_read(address_for(random_line(), pc), now_sampled + 48'd3000);
      wait_answered(request, 500);
      wait_cycles(30);
      advance_and_wait(16'd3000, beat_edge);
      wait_released(request, 200);
      latency = int'(request.release_cycle - beat_edge);
      $display("release latency demand pc %0d: %0d cycles", pc, latency);
      if (latency != 4) fail($sformatf("idle release latency %0d cycles, the pipeline has four stages", latency));
      if (latency > release_fixed_max) release_fixed_max = latency;
    end

    // Release latency from the read-ahead buffer
    begin
      vtmp_request first;
      vtmp_request request;
      logic [41:0] line;
      line = random_line();
      first = new_read(line_address(line), now_sampled + 48'd10);
      void'(new_read(line_address(line + 1), now_sampled + 48'd10));
      drain(2000);
      wait_link_quiet(80);
      request = new_read(line_address(line + 2), now_sampled + 48'd3000);
      wait_cycles(40);
      if (request.seen_on_link) fail("a sequential read after a completed fill went to the host");
      advance_and_wait(16'd3000, beat_edge);
      wait_released(request, 200);
      latency = int'(request.release_cycle - beat_edge);
      $display("release latency read-ahead hit: %0d cycles", latency);
      if (latency != 4) fail($sformatf("idle read-ahead release latency %0d cycles, the pipeline has four stages", latency));
      if (latency > release_fixed_max) release_fixed_max = latency;
    end
    wait_link_quiet(60);

    // Both heads made due by one beat
    for (int order = 0; order < 3; order++) begin
      vtmp_request a;
      vtmp_request b;
      vtmp_request second;
      logic [47:0] base;
      base = now_sampled;
      a = new_read(address_for(random_line(), 0), base + ((order == 2) ? 48'd2990 : 48'd3000));
      b = new_read(address_for(random_line(), 1), base + ((order == 1) ? 48'd2990 : 48'd3000));
      wait_answered(a, 500);
      wait_answered(b, 500);
      wait_cycles(30);
      advance_and_wait(16'd3000, beat_edge);
      wait_released(a, 200);
      wait_released(b, 200);
      second = (a.release_cycle > b.release_cycle) ? a : b;
      latency = int'(second.release_cycle - beat_edge);
      $display("release latency both heads due: %0d and %0d cycles", a.release_cycle - beat_edge, b.release_cycle - beat_edge);
      if (latency > release_fixed_max) release_fixed_max = latency;
      if (latency != 6) fail($sformatf("second of two responses due on one beat left in cycle %0d, expected 6", latency));
      if ((a.release_cycle - b.release_cycle != 2) && (b.release_cycle - a.release_cycle != 2))
        fail("two responses made due by one beat are not released back to back");
      if (order == 1 && a.release_cycle < b.release_cycle) fail("pc 1 holds the older stamp but pc 0 was released first");
      if (order == 2 && b.release_cycle < a.release_cycle) fail("pc 0 holds the older stamp but pc 1 was released first");
    end

    // model counterexample R3 (read-ahead hit on pc 1 allocated in the cycle after the beat, with the stamp of two
    // present pc 0 responses) and R4 (allocated in the beat's cycle); the hit is outside the fixed latency
    begin
      bit reached[2];
      reached = '{0, 0};
      for (int offset = 0; offset < 7; offset++) begin
        vtmp_request first;
        vtmp_request second;
        vtmp_request hit;
        logic [41:0] line;
        logic [47:0] stamp;
        int relative;
        line = random_line();
        if (!model.select_pc(line_address(line + 2))) line = line + 1;
        void'(new_read(line_address(line), now_sampled + 48'd10));
        void'(new_read(line_address(line + 1), now_sampled + 48'd10));
        drain(2000);
        wait_link_quiet(100);
        stamp = now_sampled + 48'd1;
        first = new_read(address_for(random_line(), 0), stamp);
        second = new_read(address_for(random_line(), 0), stamp);
        wait_answered(first, 500);
        wait_answered(second, 500);
        wait_cycles(30);
        while (!advance_credit) @(negedge clk);
        hit = new_read(line_address(line + 2), stamp);
        wait_cycles(offset);
        advance_and_wait(16'd1, beat_edge);
        wait_released(first, 200);
        wait_released(second, 200);
        wait_released(hit, 200);
        relative = int'(hit.accept_cycle - beat_edge);
        $display("R3/R4: hit allocated %0d cycles after the beat; pc 0 responses in cycles %0d and %0d, pc 1 hit in cycle %0d",
                 relative, first.release_cycle - beat_edge, second.release_cycle - beat_edge, hit.release_cycle - beat_edge);
        if (hit.seen_on_link) fail("bench: R3 read of a filled line missed the read-ahead buffer");
        if (relative < -1 || relative > 1) continue;
        if (first.release_cycle - beat_edge != 4)
          fail($sformatf("R3/R4: first response made due by the beat left in cycle %0d, expected 4", first.release_cycle - beat_edge));
        // The hit takes the tie from the second pc 0 response once it is eligible, so the two leave in cycles 6 and 8
        // in either order
        if (!(hit.release_cycle - beat_edge == 6 && second.release_cycle - beat_edge == 8) &&
            !(hit.release_cycle - beat_edge == 8 && second.release_cycle - beat_edge == 6))
          fail($sformatf("R3/R4: pc 1 hit left in cycle %0d and the second pc 0 response in cycle %0d, expected 6 and 8",
                         hit.release_cycle - beat_edge, second.release_cycle - beat_edge));
        if (hit.release_cycle - beat_edge == 6) reached[1] = 1;
        if (relative == 0) reached[0] = 1;
      end
      if (!reached[0] || !reached[1]) fail($sformatf("bench: R4 reached %0d, R3 (hit ahead of the second response) reached %0d", reached[0], reached[1]));
    end

    if (forward_fixed_max > 6) fail($sformatf("forward latency %0d exceeds 6 cycles", forward_fixed_max));
    if (release_fixed_max > 6) fail($sformatf("release latency %0d exceeds 6 cycles", release_fixed_max));
    $display("FIGURE forward_latency_cycles %0d", forward_fixed_max);
    $display("FIGURE release_latency_cycles %0d", release_fixed_max);
    quiesce("latency", 0);
  endtask

  // Sustained workload: writes for transmit, random and sequential reads for receive
  task automatic test_workload();
    longint start_cycle;
    longint start_flits;
    real tx_percent;
    real rx_random_percent;
    real rx_sequential_percent;
    longint random_fills;
    logic [41:0] bases[4];
    latency_low = 20;
    latency_high = 80;
    tx_capacity = 24;
    response_credit_limit = 32;
    power_up();

    // Transmit window
    for (int i = 0; i < 560; i++) void'(new_write(random_address()));
    wait_queue_below(500, 4000);
    start_cycle = cycle;
    start_flits = tx_flits;
    wait_queue_below(0, 4000);
    tx_percent = 100.0 * real'(tx_flits - start_flits) / real'(cycle - start_cycle);
    $display("transmit window %0d cycles: %0.2f%% flits", cycle - start_cycle, tx_percent);

    // Receive window, random reads
    advance_auto_low = 300;
    advance_auto_high = 800;
    random_fills = fill_headers;
    for (int i = 0; i < 600; i++) void'(new_read_from_now(random_address(), 48'd2000));
    wait_queue_below(350, 6000);
    start_cycle = cycle;
    start_flits = rx_flits;
    wait_queue_below(0, 6000);
    rx_random_percent = 100.0 * real'(rx_flits - start_flits) / real'(cycle - start_cycle);
    $display("receive window, random reads, %0d cycles: %0.2f%% flits", cycle - start_cycle, rx_random_percent);

    // Random reads only take windows over, and a window issues fills only once it slides (DR-16)
    wait_link_quiet(40);
    random_fills = fill_headers - random_fills;
    if (random_fills != 0) fail($sformatf("%0d fills during random reads, which never slide a window", random_fills));

    // Receive window, sequential reads
    foreach (bases[s]) bases[s] = random_line();
    for (int k = 0; k < 110; k++)
      foreach (bases[s]) void'(new_read_from_now(line_address(bases[s] + 42'(k)), 48'd2000));
    wait_queue_below(340, 6000);
    start_cycle = cycle;
    start_flits = rx_flits;
    wait_queue_below(0, 6000);
    rx_sequential_percent = 100.0 * real'(rx_flits - start_flits) / real'(cycle - start_cycle);
    $display("receive window, sequential reads, %0d cycles: %0.2f%% flits", cycle - start_cycle, rx_sequential_percent);

    // Mixed traffic to the end
    for (int i = 0; i < 300; i++) begin
      if (rng.chance(40)) void'(new_write(random_address()));
      else void'(new_read_from_now(random_address(), 48'd2000));
    end
    wait_queue_below(0, 6000);
    drain(8000);
    stop_advancing();

    $display("FIGURE host_tx_flit_pct %0.2f", tx_percent);
    $display("FIGURE host_rx_flit_pct %0.2f", (rx_random_percent < rx_sequential_percent) ? rx_random_percent : rx_sequential_percent);
    $display("FIGURE random_read_fills %0d", random_fills);
    $display("FIGURE forward_wait_max_cycles %0d", forward_wait_max);
    $display("FIGURE release_wait_max_cycles %0d", release_wait_max);
    if (release_wait_count > 0) $display("FIGURE release_wait_mean_cycles %0.2f", real'(release_wait_sum) / real'(release_wait_count));
    $display("FIGURE cycles %0d", cycle);
    quiesce("workload", 0);
  endtask

  // Counterexamples of the protocol models on the credit rule, raising and ingress, run from an idle proxy
  // that holds no response credit
  task automatic late_counterexamples();
    vtmp_request read;
    vtmp_request first;
    vtmp_request second;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [47:0] base;
    longint beat_edge;
    bit reached[2];

    // model counterexample P2
    read = new_read(address_for(random_line(), 0), now_sampled + 48'd1);
    wait_answered(read, 500);
    wait_cycles(20);
    wait_advance_credit(200, "P2");
    advance_and_wait(16'd1, beat_edge);
    wait_cycles(60);
    if (advance_credit)
      fail($sformatf("P2: advance credit returned in cycle %0d after the beat of cycle %0d made read %0d due with its data present and no response credit",
                     advance_credit_cycle, beat_edge, read.id));
    if (read.release_cycle >= 0) fail("P2: response released without response credits");
    response_credit_limit = 16;
    wait_released(read, 200);
    wait_advance_credit(40, "P2");
    if (advance_credit_cycle < read.release_cycle - 3)
      fail($sformatf("P2: advance credit returned in cycle %0d, before read %0d was selected for release in cycle %0d",
                     advance_credit_cycle, read.id, read.release_cycle - 3));

    // model counterexample P3
    read_counter(ORDER_COUNT, count_before);
    base = now_sampled;
    first = new_read(address_for(random_line(), 1), base + 48'd2);
    second = new_read(address_for(random_line(), 1), base + 48'd1);
    wait_answered(first, 500);
    wait_answered(second, 500);
    wait_cycles(20);
    if (second.raised_stamp != base + 48'd2) fail("bench: P3 read not raised by the model");
    advance_and_wait(16'd1, beat_edge);
    wait_cycles(30);
    if (first.release_cycle >= 0 || second.release_cycle >= 0)
      fail($sformatf("P3: a response released with now %0d, before the raised stamp %0d", now_sampled, base + 48'd2));
    if (!advance_credit) fail("P3: advance credit withheld though no head is due after raising");
    advance_and_wait(16'd1, beat_edge);
    wait_released(second, 200);
    if (first.release_cycle < 0 || second.release_cycle - first.release_cycle != 2)
      fail($sformatf("P3: raised read released in cycle %0d, the read ahead of it in cycle %0d, expected back to back behind it",
                     second.release_cycle, first.release_cycle));
    read_counter(ORDER_COUNT, count_after);
    if (count_after != count_before + 1) fail($sformatf("P3: ORDER_COUNT went from %0d to %0d, expected one more", count_before, count_after));

    // model counterexample R1 (read allocated in the beat's cycle) and R2 (in the cycle after, still in the
    // allocation buffer): the beat makes the read due, so the credit must wait for its data and release
    reached = '{0, 0};
    for (int offset = 0; offset < 7; offset++) begin
      int relative;
      wait_advance_credit(400, "R1");
      read = new_read(address_for(random_line(), 0), now_sampled + 48'd1);
      read.answer_delay = 40;
      wait_cycles(offset);
      advance_and_wait(16'd1, beat_edge);
      wait_released(read, 1000);
      wait_advance_credit(100, "R1");
      relative = int'(read.accept_cycle - beat_edge);
      $display("R1/R2: read allocated %0d cycles after the beat, data in cycle %0d, advance credit in cycle %0d",
               relative, read.answer_cycle - beat_edge, advance_credit_cycle - beat_edge);
      if (relative == 0) reached[0] = 1;
      if (relative == 1) reached[1] = 1;
      if (relative <= 1 && advance_credit_cycle <= read.answer_cycle)
        fail($sformatf("%s: advance credit returned in cycle %0d after the beat, before the data of read %0d (allocated in cycle %0d, due with the beat) arrived in cycle %0d",
                       (relative == 1) ? "R2" : "R1", advance_credit_cycle - beat_edge, read.id, relative,
                       read.answer_cycle - beat_edge));
    end
    if (!reached[0] || !reached[1]) fail($sformatf("bench: R1 reached %0d, R2 reached %0d", reached[0], reached[1]));

    // model counterexample P5: a beat makes a read due while it waits in ingress behind a full framer, and the credit
    // is withheld until the host frees the framer and the read has been allocated and released
    configure(RTT_BUDGET, 32'd0);
    read_counter(LATE_COUNT, count_before);
    tx_capacity = 0;
    for (int i = 0; i < 60 && accept_queue.size() == 0; i++) begin
      void'(new_write(address_for(random_line(), 0)));
      wait_cycles(20);
    end
    if (accept_queue.size() == 0) fail("bench: P5 framer never filled");
    read = new_read(address_for(random_line(), 1), now_sampled + 48'd1);
    while (read.beat_cycle < 0) @(negedge clk);
    wait_advance_credit(100, "P5, read waiting in ingress");
    advance_and_wait(16'd1, beat_edge);
    wait_cycles(100);
    if (read.accept_cycle >= 0) fail("bench: P5 read left ingress with the framer full");
    if (advance_credit)
      fail($sformatf("P5: advance credit returned in cycle %0d while read %0d, due with the beat of cycle %0d, waited in ingress",
                     advance_credit_cycle, read.id, beat_edge));
    tx_capacity = 16;
    wait_released(read, 2000);
    wait_advance_credit(100, "P5");
    if (advance_credit_cycle < read.release_cycle - 3)
      fail($sformatf("P5: advance credit returned in cycle %0d, before read %0d was selected for release in cycle %0d",
                     advance_credit_cycle, read.id, read.release_cycle - 3));
    read_counter(LATE_COUNT, count_after);
    if (count_after != count_before)
      fail($sformatf("P5: LATE_COUNT went from %0d to %0d for a read that time never passed", count_before, count_after));
    configure(RTT_BUDGET, 32'h400);
    quiesce("late counterexamples", 0);
  endtask

  // Late, early, reordered and missing responses
  task automatic test_late();
    logic [47:0] base;
    vtmp_request missing;
    vtmp_request head;
    vtmp_request behind;
    latency_low = 20;
    latency_high = 60;
    response_credit_limit = 0;
    power_up();
    late_counterexamples();

    // Stamps above 2^47 while now is 0 are in the past
    for (int i = 0; i < 6; i++) void'(new_read(address_for(random_line(), i % 2), 48'hFFFF_FFFF_FFFF - 48'(rng.below(5000))));
    wait_until_accepted(2000);
    drain(3000);
    for (int i = 0; i < 3; i++) advance_queue.push_back(16'd60000);
    wait_cycles(40);

    // Every kind of stamp, accepted with time standing still
    base = now_sampled;
    for (int i = 0; i < 150; i++) begin
      bit pc;
      logic [47:0] stamp;
      pc = rng.below(2);
      case (rng.below(7))
        0: stamp = base + 48'(fabric_rtt_budget) + 48'(rng.between(100, 3000));
        1: stamp = base + 48'(rng.below(1024));
        2: stamp = base - 48'(rng.between(1, 50000));
        3: stamp = base - 48'h4000_0000_0000 + 48'(rng.below(1000));
        4: stamp = model.last_stamp[pc] - 48'(rng.between(1, 500));
        5: stamp = base + 48'(fabric_rtt_budget) - 48'(rng.below(2));
        default: stamp = base + 48'(rng.between(0, 6000));
      endcase
      // The emulator keeps every stamp within 2^46 of now
      if (signed48(stamp, base) < -(longint'(1) << 46)) stamp = base - 48'h4000_0000_0000 + 48'(rng.below(100));
      void'(new_read(address_for(random_line(), pc), stamp));
    end
    wait_until_accepted(4000);
    $display("late phase: order errors %0d, late %0d to %0d", model.order_count, model.late_low, model.late_high);
    if (model.late_low != model.late_high) fail("bench: late count not exact with time standing still");

    // Release in small steps
    for (int i = 0; i < 60; i++) advance_queue.push_back(16'(rng.between(1, 200)));
    drain(6000);
    quiesce("late stamps", 0);

    // A missing response, with now 95 before a stamp 100 and beats of 10
    base = now_sampled + 48'd5;
    head = new_read(address_for(random_line(), 1), base + 48'd50);
    missing = new_read(address_for(random_line(), 0), base + 48'd100);
    missing.answer_delay = 500;
    behind = new_read(address_for(random_line(), 1), base + 48'd60);
    behind.answer_delay = 300;
    wait_until_accepted(1000);
    wait_answered(head, 500);
    for (int i = 0; i < 20; i++) advance_queue.push_back(16'd10);
    while (missing.release_cycle < 0) begin
      @(negedge clk);
      if (signed48(now_sampled, base + 48'd100) >= 10)
        fail($sformatf("now %0d passed the stamp %0d of a missing response", now_sampled, base + 48'd100));
      if (cycle > 200000) break;
    end
    wait_released(missing, 2000);
    if (missing.release_cycle < missing.answer_cycle) fail("missing response released before its data");
    drain(3000);

    // Every slot of both rings due before its data arrives, while other answers land
    latency_low = 40;
    latency_high = 200;
    for (int i = 0; i < 272; i++) void'(new_read_from_now(address_for(random_line(), i % 2), -48'd500));
    wait_queue_below(0, 6000);
    drain(6000);
    latency_low = 20;
    latency_high = 60;

    // Random mix with slow answers while time runs
    advance_auto_low = 1;
    advance_auto_high = 400;
    advance_idle_percent = 30;
    for (int i = 0; i < 300; i++) begin
      vtmp_request request;
      bit pc;
      pc = rng.below(2);
      case (rng.below(5))
        0: request = new_read_from_now(address_for(random_line(), pc), -48'(rng.between(0, 3000)));
        1: request = new_read_from_now(address_for(random_line(), pc), 48'(rng.between(0, 1500)));
        default: request = new_read_from_now(address_for(random_line(), pc), 48'(rng.between(1000, 6000)));
      endcase
      if (rng.chance(5)) request.answer_delay = int'(rng.between(100, 400));
    end
    wait_queue_below(0, 20000);
    drain(10000);
    stop_advancing();
    quiesce("late and missing", 300);

    // Once now passes a last stamp by more than 2^46 it is not compared, so a stamp 2^46 ahead is not raised across the wrap;
    // after a core reset, so that the old stamp is the first of its pseudo-channel and is not raised itself
    begin
      vtmp_request stale;
      vtmp_ahb_transfer transfer;
      logic [47:0] beat_mark;
      core_reset_pulse(8);
      wait_credits(1000);
      stale = new_read(address_for(random_line(), 1), now_sampled - 48'h4000_0000_0000 + 48'd10);
      wait_released(stale, 2000);
      beat_mark = last_advance_edge;
      advance_queue.push_back(16'd20);
      while (last_advance_edge == beat_mark) @(negedge clk);
      wait_cycles(8);
      void'(new_read(address_for(random_line(), 1), now_sampled + 48'h4000_0000_0000 - 48'd5));
      void'(new_read(address_for(random_line(), 0), now_sampled + 48'h4000_0000_0000 - 48'd5));
      void'(new_read(address_for(random_line(), 0), now_sampled + 48'h4000_0000_0000 - 48'd6));
      wait_until_accepted(1000);
      ahb_access(0, ORDER_COUNT, '0, transfer);
      if (transfer.read_data != model.order_count)
        fail($sformatf("ORDER_COUNT %0d after a last stamp went stale, expected %0d", transfer.read_data, model.order_count));

      // Reads 2^46 ahead are never due, so a core reset takes them out
      core_reset_pulse(8);
      wait_credits(1000);
      quiesce("stale last stamp", 0);
    end
    waiting_read_cases();
  endtask

  // One ring filled to 128 with credits outstanding, then released while reads arrive every cycle
  task automatic test_ring();
    logic [47:0] base;
    vtmp_request first[$];
    bit gaps;
    latency_low = 10;
    latency_high = 60;
    response_credit_limit = 64;
    power_up();

    base = now_sampled;
    for (int i = 0; i < 128; i++) first.push_back(new_read(address_for(random_line(), 0), base + 48'd10000 + 48'(i)));
    for (int i = 0; i < 8; i++) void'(new_read(address_for(random_line(), 0), base + 48'd20000 + 48'(i)));
    for (int i = 0; i < 8; i++) void'(new_read(address_for(random_line(), 1), base + 48'd20000 + 48'(i)));
    wait_cycles(600);
    if (reads_accepted != 128) fail($sformatf("full ring: %0d reads accepted, expected 128", reads_accepted));
    if (request_credits != 0 || accept_queue.size() != INGRESS_DEPTH)
      fail($sformatf("full ring: %0d credits held, %0d beats in the buffer", request_credits, accept_queue.size()));
    if (request_queue.size() != 8) fail($sformatf("full ring: %0d requests left to send, expected 8", request_queue.size()));
    foreach (first[i]) wait_answered(first[i], 2000);
    wait_cycles(40);

    // Burst into the same ring while it releases, answered fast, so that every new slot's data lands while the
    // slots after it still hold their old responses
    latency_low = 8;
    latency_high = 14;
    for (int i = 0; i < 120; i++) void'(new_read(address_for(random_line(), 0), base + 48'd30000 + 48'(i)));
    advance_queue.push_back(16'd10200);
    wait_released(first[127], 3000);
    gaps = 0;
    for (int i = 1; i < 128; i++)
      if (first[i].release_cycle - first[i-1].release_cycle != 2) gaps = 1;
    if (gaps) fail($sformatf("release of 128 present responses took %0d cycles, expected 254 (DR-12)",
                             first[127].release_cycle - first[0].release_cycle));
    $display("FIGURE full_ring_release_cycles %0d", first[127].release_cycle - first[0].release_cycle);
    drain(8000);
    wait_link_quiet(60);

    // Half a ring present and due, and reads into the same ring as fast as ingress passes them while it releases
    for (int pc = 0; pc < 2; pc++) begin
      first.delete();
      base = now_sampled;
      for (int i = 0; i < 64; i++) first.push_back(new_read(address_for(random_line(), pc), base + 48'd1000));
      foreach (first[i]) wait_answered(first[i], 2000);
      wait_cycles(40);
      for (int i = 0; i < 60; i++) void'(new_read(address_for(random_line(), pc), base + 48'd20000 + 48'(i)));
      advance_queue.push_back(16'd1000);
      wait_released(first[63], 3000);
      gaps = 0;
      for (int i = 1; i < 64; i++)
        if (first[i].release_cycle - first[i-1].release_cycle != 2) begin
          gaps = 1;
          if (trace) $display("gap before read %0d slot %0d: answered %0d, released %0d", first[i].id, first[i].slot,
                              first[i].answer_cycle, first[i].release_cycle);
        end
      if (gaps) fail($sformatf("pc %0d: release of 64 present responses during a burst of reads took %0d cycles, expected 126 (DR-12)",
                               pc, first[63].release_cycle - first[0].release_cycle));
      drain(8000);
    end

    // Both rings held full for a whole lap while they release a few responses per beat, every freed slot taken at once
    // and answered fast, so that each slot's data lands while older slots still wait; the last lap ends on slot 127
    begin
      int count[2];
      int issued[2];
      longint accepted_before;
      accepted_before = reads_accepted;
      latency_low = 8;
      latency_high = 12;
      base = now_sampled;
      for (int pc = 0; pc < 2; pc++) begin
        count[pc] = 256 + (128 - model.slot_tail[pc]) % 128;
        issued[pc] = 0;
      end
      while (issued[0] < count[0] || issued[1] < count[1])
        for (int pc = 0; pc < 2; pc++)
          if (issued[pc] < count[pc]) begin
            void'(new_read(address_for(random_line(), pc), base + 48'd2000 + 48'(8 * issued[pc])));
            issued[pc]++;
          end
      wait_cycles(700);
      if (reads_accepted - accepted_before != 256)
        fail($sformatf("rings held full: %0d reads accepted before the first release, expected 256", reads_accepted - accepted_before));
      advance_queue.push_back(16'd2000);
      advance_auto_low = 16;
      advance_auto_high = 16;
      wait_queue_below(0, 8000);
      stop_advancing();
      drain(8000);
      if (model.slot_tail[0] != 0 || model.slot_tail[1] != 0)
        fail($sformatf("bench: rings held full ended at tails %0d and %0d, expected 0", model.slot_tail[0], model.slot_tail[1]));
    end
    quiesce("ring", 0);
  endtask

  // Stream k of the carry rounds starts just below a multiple of 2^b lines, b = 1 + k mod 41. Streams must keep
  // apart by more than their windows' reach, or two windows cover one line and the lowest index decides which one a
  // read slides, which depends on takeovers that the bench cannot order. With few free bits, as for b = 40 or 41,
  // the bases are nearly fixed, so they are drawn with the largest b first.
  localparam int CARRY_SPACING = 4 * WINDOW_LINES + 16;

  function automatic void carry_bases(output logic [41:0] bases[6 * STREAMS]);
    for (int b = 41; b >= 1; b--)
      foreach (bases[k])
        if (1 + k % 41 == b) begin
          int tries;
          bit apart;
          tries = 0;
          do begin
            bases[k] = ((42'(rng.next64()) & ~(42'd1 << 41)) | ((42'd1 << b) - 42'd1)) - 42'(rng.below(3));
            apart = 1;
            foreach (bases[j])
              if (1 + j % 41 > b || (1 + j % 41 == b && j < k))
                if (bases[k] - bases[j] < 42'(CARRY_SPACING) || bases[j] - bases[k] < 42'(CARRY_SPACING)) apart = 0;
            tries++;
          end while (!apart && tries < 1000);
          if (!apart) fail($sformatf("bench: no base %0d lines apart from the others below a multiple of 2^%0d", CARRY_SPACING, b));
        end
  endfunction

  // Read-ahead streams, writes ahead of windows, takeovers
  task automatic test_readahead();
    logic [41:0] line;
    logic [41:0] bases[STREAMS + 1];
    logic [41:0] boundary_bases[6 * STREAMS];
    longint hits_before;
    longint fills_before;
    latency_low = 8;
    latency_high = 20;
    power_up();

    // model counterexample P4: a write makes a requested line stale; no second fill of the line until the first is
    // answered, and a read after that returns the written data
    begin
      vtmp_answer stale;
      vtmp_request write;
      vtmp_request read;
      longint start;
      line = random_line();
      split_fill_line[line + 2] = 1;
      void'(new_read_from_now(line_address(line), 48'd100));
      void'(new_read_from_now(line_address(line + 1), 48'd100));
      start = cycle;
      while (!held_fills.exists(line + 2) && cycle - start < 1000) @(negedge clk);
      if (!held_fills.exists(line + 2)) fail("bench: P4 fill of the line never issued");
      else begin
        stale = held_fills[line + 2];
        held_fills.delete(line + 2);
        write = new_write(line_address(line + 2));
        while (!write.seen_on_link && cycle - start < 2000) @(negedge clk);
        wait_cycles(150);
        if (fill_line_count[line + 2] != 1)
          fail($sformatf("P4: %0d fills of line %h issued while its stale fill was unanswered", fill_line_count[line + 2], line + 2));
        send_answer(stale, 500);
        wait_cycles(2);
        read = new_read_from_now(line_address(line + 2), 48'd100);
        drain(3000);
        wait_link_quiet(60);
        $display("P4: read of the written line %s, %0d fills of it", read.seen_on_link ? "missed" : "hit", fill_line_count[line + 2]);
        if (!read.seen_on_link && fill_line_count[line + 2] < 2) fail("P4: read of a stale line hit before the line was filled again");
      end
    end

    // One stream, spaced and released at once: the takeover and the first slide miss, every read after them hits
    advance_auto_low = 50;
    advance_auto_high = 100;
    advance_idle_percent = 50;
    line = random_line();
    hits_before = hits_so_far();
    for (int k = 0; k < 24; k++) begin
      void'(new_read_from_now(line_address(line + 42'(k)), 48'd200));
      wait_cycles(60);
    end
    drain(3000);
    wait_link_quiet(40);
    $display("sequential stream: %0d hits of 22", hits_so_far() - hits_before);
    if (hits_so_far() - hits_before < 22) fail($sformatf("sequential stream: %0d hits, expected 22", hits_so_far() - hits_before));

    // Writes just ahead of a window and one line past it, with the link backed up
    tx_stall_percent = 60;
    for (int round = 0; round < 6; round++) begin
      line = random_line();
      void'(new_read_from_now(line_address(line), 48'd100));
      if (round % 2 == 1) wait_cycles(60);
      void'(new_write(line_address(line + 3)));
      void'(new_write(line_address(line + 42'(WINDOW_LINES) + 1)));
      void'(new_read_from_now(line_address(line + 1), 48'd100));
      void'(new_write(line_address(line + 42'(WINDOW_LINES) + 2)));
      void'(new_read_from_now(line_address(line + 2), 48'd100));
      wait_cycles(80);
      for (int k = 3; k <= WINDOW_LINES + 2; k++) void'(new_read_from_now(line_address(line + 42'(k)), 48'd100));
      void'(new_write(line_address(line + 42'(WINDOW_LINES) + 4)));
      void'(new_read_from_now(line_address(line + 42'(WINDOW_LINES) + 4), 48'd100));
      wait_cycles(40);
    end
    tx_stall_percent = 0;
    drain(4000);
    wait_link_quiet(60);

    // One stream more than there are windows, round robin: every read takes a window over, so none hits
    latency_low = 100;
    latency_high = 150;
    foreach (bases[s]) bases[s] = random_line() + 42'(s) * 42'd4096;
    hits_before = hits_so_far();
    for (int k = 0; k < 3; k++)
      for (int s = 0; s <= STREAMS; s++) begin
        void'(new_read_from_now(line_address(bases[s] + 42'(k)), 48'd300));
        wait_cycles(3);
      end
    drain(6000);
    wait_link_quiet(200);
    if (hits_so_far() != hits_before)
      fail($sformatf("%0d streams on %0d windows: %0d hits, expected none", STREAMS + 1, STREAMS, hits_so_far() - hits_before));
    latency_low = 8;
    latency_high = 20;
    for (int k = 3; k < 8; k++)
      for (int s = 0; s < STREAMS; s++) begin
        void'(new_read_from_now(line_address(bases[s] + 42'(k)), 48'd300));
        if (rng.chance(20)) void'(new_write(line_address(bases[s] + 42'(k) + 42'(rng.between(1, WINDOW_LINES + 1)))));
        wait_cycles(4);
      end
    drain(6000);
    wait_link_quiet(60);

    // Every window taken over and slid once, then every line read while its fill is still outstanding
    for (int pass = 0; pass < 2; pass++) begin
      latency_low = (pass == 0) ? 1100 : 200;
      latency_high = (pass == 0) ? 1200 : 1400;
      advance_auto_low = 50;
      advance_auto_high = 100;
      advance_idle_percent = 0;
      foreach (bases[s]) if (s < STREAMS) begin
        bases[s] = random_line() + 42'(s) * 42'd4096;
        void'(new_read_from_now(line_address(bases[s]), 48'd100));
        void'(new_read_from_now(line_address(bases[s] + 1), 48'd100));
        bases[s] = bases[s] + 1;
        wait_cycles(4);
      end
      wait_cycles(850);
      if (trace) $display("%0d reading every window line with fills outstanding", cycle);
      for (int k = 1; k <= WINDOW_LINES; k++)
        for (int s = 0; s < STREAMS; s++) void'(new_read_from_now(line_address(bases[s] + 42'(k)), 48'd100));
      wait_queue_below(0, 2000);
      drain(6000);
      wait_link_quiet(100);
    end

    // As many streams as windows, round robin, each crossing a boundary of 2^b lines (b from 1 to 41 over the rounds),
    // every read after the takeovers and first slides a hit; the first round runs two windows deep, so every entry is
    // refilled and read again
    latency_low = 8;
    latency_high = 20;
    advance_auto_low = 50;
    advance_auto_high = 100;
    advance_idle_percent = 0;
    carry_bases(boundary_bases);
    for (int round = 0; round < 6; round++) begin
      foreach (bases[s]) if (s < STREAMS) begin
        bases[s] = boundary_bases[round * STREAMS + s];
        void'(new_read_from_now(line_address(bases[s]), 48'd100));
        void'(new_read_from_now(line_address(bases[s] + 1), 48'd100));
        bases[s] = bases[s] + 1;
        wait_cycles(4);
      end
      wait_cycles(4 * 128 + 100);
      slow_reads = 1;
      for (int k = 1; k <= ((round == 0) ? 2 * WINDOW_LINES + 8 : 4); k++)
        for (int s = 0; s < STREAMS; s++) begin
          void'(new_read_from_now(line_address(bases[s] + 42'(k)), 48'd100));
          wait_cycles(12);
        end
      drain(3000);
      wait_link_quiet(60);
      slow_reads = 0;
    end

    // Every buffer line in turn takes the last hit before a quiet spell; the line that then enters its entry must be
    // filled without another hit to move things on, and hits
    latency_low = 8;
    latency_high = 12;
    slow_reads = 1;
    for (int s = 0; s < STREAMS; s++) begin
      logic [41:0] next_line;
      next_line = bases[s] + 42'd5;
      for (int j = 0; j < WINDOW_LINES; j++) begin
        void'(new_read_from_now(line_address(next_line), 48'd100));
        wait_cycles(70);
        void'(new_read_from_now(line_address(next_line + 42'(WINDOW_LINES)), 48'd100));
        wait_cycles(4 * WINDOW_LINES + 50);
        next_line = next_line + 42'(WINDOW_LINES) + 1;
      end
      void'(new_read_from_now(line_address(next_line), 48'd100));
      wait_cycles(70);
    end
    drain(3000);
    wait_link_quiet(60);
    slow_reads = 0;

    // Two windows over the same lines: a write invalidates the line in both, so once the lower window has slid past it
    // a read through the other misses and returns the written data (DR-18)
    latency_low = 8;
    latency_high = 20;
    for (int round = 0; round < 2; round++) begin
      line = random_line();
      void'(new_read_from_now(line_address(line), 48'd100));
      void'(new_read_from_now(line_address(line + 1), 48'd100));
      void'(new_read_from_now(line_address(line - 6), 48'd100));
      void'(new_read_from_now(line_address(line - 5), 48'd100));
      wait_queue_below(0, 1000);
      wait_link_quiet(60);
      void'(new_write(line_address(line + 6)));
      void'(new_read_from_now(line_address(line + 8), 48'd100));
      void'(new_read_from_now(line_address(line + 6), 48'd100));
      void'(new_read_from_now(line_address(line + 3 + 42'(round)), 48'd100));
      drain(3000);
      wait_link_quiet(60);
    end

    // A quarter more streams than windows in random order, mostly from a set that fits, each read late enough
    // for a window taken over by the read before it to have every fill back
    latency_low = 8;
    latency_high = 20;
    advance_auto_low = 50;
    advance_auto_high = 100;
    advance_idle_percent = 50;
    begin
      logic [41:0] next_line[STREAMS * 5 / 4];
      foreach (next_line[s]) next_line[s] = ((random_line() + 42'(s) * 42'd65536) | 42'h1F) - 42'(rng.below(3));
      slow_reads = 1;
      fill_spacing_check = 1;
      for (int i = 0; i < 60; i++) begin
        int s;
        s = (i < STREAMS * 5 / 4) ? i : int'(rng.below((i % 3 == 0) ? STREAMS * 5 / 4 : STREAMS * 3 / 4));
        void'(new_read_from_now(line_address(next_line[s]), 48'd150));
        next_line[s] = next_line[s] + ((rng.chance(15)) ? 42'd2 : 42'd1);
        wait_cycles(8 * WINDOW_LINES + 6);
      end
      drain(3000);
      wait_link_quiet(60);
      slow_reads = 0;
      fill_spacing_check = 0;
    end

    // Read-ahead disabled: no fills and no hits
    stop_advancing();
    configure(CONTROL, 32'h0);
    hits_before = hits_so_far();
    fills_before = fill_headers;
    advance_auto_low = 50;
    advance_auto_high = 100;
    line = random_line();
    for (int k = 0; k < 12; k++) begin
      void'(new_read_from_now(line_address(line + 42'(k)), 48'd200));
      if (k == 6) void'(new_write(line_address(line + 42'(k) + 2)));
      wait_cycles(40);
    end
    drain(3000);
    wait_link_quiet(40);
    if (fill_headers != fills_before) fail($sformatf("%0d fills with read-ahead disabled", fill_headers - fills_before));
    if (hits_so_far() != hits_before) fail($sformatf("%0d hits with read-ahead disabled", hits_so_far() - hits_before));
    stop_advancing();
    configure(CONTROL, 32'h1);
    for (int k = 12; k < 20; k++) void'(new_read_from_now(line_address(line + 42'(k)), 48'd200));
    quiesce("readahead", 0);
  endtask

  // Read-ahead hits held in one ring while the other ring's streams release, refill and hit;
  // then hits released together while fills and demand data arrive at full rate
  task automatic test_readahead_full();
    logic [41:0] bases[STREAMS];
    vtmp_request hits[$];
    logic [47:0] base;
    int missed;
    latency_low = 10;
    latency_high = 30;
    response_credit_limit = 64;
    power_up();

    // Pseudo-channel from address bit 47, the top line bit: the lower half of the streams on pc 0, the upper on pc 1
    configure(PC_SELECT, 32'd47);
    advance_auto_low = 100;
    advance_auto_high = 200;
    foreach (bases[s]) begin
      bases[s] = {(s >= STREAMS / 2), 41'(rng.next64())};
      void'(new_read_from_now(line_address(bases[s]), 48'd100));
      void'(new_read_from_now(line_address(bases[s] + 1), 48'd100));
      bases[s] = bases[s] + 1;
      wait_cycles(2);
    end
    drain(3000);
    stop_advancing();
    wait_link_quiet(100);

    for (int round = 0; round < 2; round++) begin
      vtmp_request held[$];
      base = now_sampled;
      for (int k = 1; k <= WINDOW_LINES; k++)
        for (int s = HALF * round; s < HALF * round + HALF; s++)
          held.push_back(new_read(line_address(bases[s] + 42'(k)), base + 48'd60000));
      wait_until_accepted(2000);
      latency_low = 40;
      latency_high = 90;
      advance_auto_low = 5;
      advance_auto_high = 20;
      for (int k = 1; k <= 30; k++) begin
        for (int s = HALF * (1 - round); s < HALF * (1 - round) + HALF; s++)
          void'(new_read_from_now(line_address(bases[s] + 42'(k)), 48'd10));
        wait_cycles(8);
      end
      wait_queue_below(0, 4000);
      for (int s = HALF * (1 - round); s < HALF * (1 - round) + HALF; s++) bases[s] = bases[s] + 42'd30;
      for (int s = HALF * round; s < HALF * round + HALF; s++) bases[s] = bases[s] + 42'(WINDOW_LINES);
      stop_advancing();
      wait_link_quiet(150);
      missed = 0;
      foreach (held[i]) if (held[i].seen_on_link) missed++;
      $display("held read-ahead hits, round %0d: %0d of %0d", round, held.size() - missed, held.size());
      if (missed != 0) fail($sformatf("held read-ahead hits, round %0d: %0d of %0d reads of filled lines missed", round, missed,
                                      held.size()));
      latency_low = 10;
      latency_high = 30;
      drain(4000);
      wait_link_quiet(100);
    end

    // Refill the windows, then hold hits and release them together under full receive traffic
    configure(PC_SELECT, 32'd6);
    advance_auto_low = 100;
    advance_auto_high = 200;
    foreach (bases[s]) begin
      bases[s] = random_line() + 42'(s) * 42'd8192;
      void'(new_read_from_now(line_address(bases[s]), 48'd100));
      void'(new_read_from_now(line_address(bases[s] + 1), 48'd100));
      bases[s] = bases[s] + 1;
      wait_cycles(2);
    end
    drain(3000);
    stop_advancing();
    wait_link_quiet(100);

    base = now_sampled;
    for (int k = 1; k < WINDOW_LINES; k++)
      foreach (bases[s]) hits.push_back(new_read(line_address(bases[s] + 42'(k)), base + 48'd5000));
    for (int i = 0; i < 50; i++) begin
      vtmp_request request;
      request = new_read(random_address(), base + 48'd5000 + 48'(i));
      request.answer_delay = 150;
    end
    wait_until_accepted(3000);
    wait_cycles(30);
    missed = 0;
    foreach (hits[i]) if (hits[i].seen_on_link) missed++;
    $display("read-ahead burst: %0d of %0d reads hit", hits.size() - missed, hits.size());
    if (missed != 0) fail($sformatf("read-ahead burst: %0d of %0d reads of filled lines missed", missed, hits.size()));
    wait_cycles(60);
    advance_queue.push_back(16'd6000);
    for (int k = WINDOW_LINES; k < WINDOW_LINES + 4; k++)
      foreach (bases[s]) void'(new_read_from_now(line_address(bases[s] + 42'(k)), 48'd100));
    for (int i = 0; i < 40; i++) void'(new_read_from_now(random_address(), 48'd100));
    advance_auto_low = 100;
    advance_auto_high = 300;
    drain(8000);
    stop_advancing();
    quiesce("readahead full", 0);
    split_fills();
    quiesce("split fills", 0);
    fill_spacing_cases();
    quiesce("fill spacing", 0);
  endtask

  // Reads of every window line, spaced for their fills, all of which must hit
  task automatic read_windows_through(ref logic [41:0] last[STREAMS], input string what);
    vtmp_request reads[$];
    int missed;
    slow_reads = 1;
    for (int k = 1; k <= WINDOW_LINES; k++)
      for (int s = 0; s < STREAMS; s++) begin
        reads.push_back(new_read_from_now(line_address(last[s] + 42'(k)), 48'd100));
        wait_cycles(12);
      end
    foreach (last[s]) last[s] = last[s] + 42'(WINDOW_LINES);
    wait_queue_below(0, 4000);
    drain(4000);
    wait_link_quiet(60);
    slow_reads = 0;
    missed = 0;
    foreach (reads[i]) if (reads[i].seen_on_link) missed++;
    $display("%s: %0d of %0d reads hit", what, reads.size() - missed, reads.size());
    if (missed != 0) fail($sformatf("%s: %0d of %0d reads of filled window lines missed", what, missed, reads.size()));
  endtask

  // Every buffer line is filled twice and hit, then filled a third time while the host withholds the answer's
  // last data unit; a read of the line in that gap must miss. The lines that follow must fill and hit again.
  task automatic split_fills();
    logic [41:0] last[STREAMS];
    bit buffer_lines[int];
    longint start;
    latency_low = 8;
    latency_high = 12;
    advance_auto_low = 50;
    advance_auto_high = 100;
    advance_idle_percent = 0;

    // Takeover and first slide of every window, then a pass of hits that refills every entry
    foreach (last[s]) begin
      last[s] = random_line() + 42'(s) * 42'd16384;
      void'(new_read_from_now(line_address(last[s]), 48'd100));
      void'(new_read_from_now(line_address(last[s] + 1), 48'd100));
      last[s] = last[s] + 1;
      wait_cycles(2);
    end
    drain(3000);
    wait_link_quiet(100);
    read_windows_through(last, "split fills, first pass");

    // A read one line past each window empties it, and the host holds the fills of all its new lines
    foreach (last[s])
      for (int k = 2; k <= WINDOW_LINES + 1; k++) split_fill_line[last[s] + 42'(WINDOW_LINES) + 42'(k)] = 1;
    foreach (last[s]) begin
      void'(new_read_from_now(line_address(last[s] + 42'(WINDOW_LINES) + 1), 48'd100));
      last[s] = last[s] + 42'(WINDOW_LINES) + 1;
      wait_cycles(2);
    end
    start = cycle;
    while (held_fills.size() < 128) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("split fills: %0d of 128 fills issued after every window was emptied", held_fills.size()));
        break;
      end
    end
    foreach (held_fills[line]) buffer_lines[int'(held_fills[line].host_tag[6:0])] = 1;
    if (buffer_lines.size() != 128) fail($sformatf("split fills: the held fills name %0d buffer lines, expected 128", buffer_lines.size()));

    // Each held answer goes out as its header and first unit, then two units, then the last one after a read of its line
    for (int k = 1; k <= WINDOW_LINES; k++)
      foreach (last[s]) begin
        logic [41:0] line;
        vtmp_answer answer;
        vtmp_request request;
        line = last[s] + 42'(k);
        if (!held_fills.exists(line)) begin
          fail($sformatf("split fills: no fill of line %h was issued", line));
          continue;
        end
        answer = held_fills[line];
        held_fills.delete(line);
        start = cycle;
        while (rx_units.size() > 0 && cycle - start < 500) @(negedge clk);
        answer.units_allowed = 2;
        for (int u = 0; u < 5; u++) begin
          rx_units.push_back(answer.unit(u));
          rx_unit_index.push_back(u);
          rx_unit_answer.push_back(answer);
        end
        while (answer.units_sent < 2 && cycle - start < 1000) @(negedge clk);
        wait_cycles(10);
        answer.units_allowed = 4;
        while (answer.units_sent < 3 && cycle - start < 1000) @(negedge clk);
        wait_cycles(16);
        request = new_read_from_now(line_address(line), 48'd60);
        request.fill_withheld = 1;
        while (request.accept_cycle < 0 && cycle - start < 1000) @(negedge clk);
        wait_cycles(2);
        if (answer.units_sent == 5) fail($sformatf("split fills: the last unit of the fill of line %h left early", line));
        answer.units_allowed = 5;
        if (cycle - start >= 1000) fail($sformatf("split fills: the read of line %h was not accepted", line));
      end
    foreach (last[s]) last[s] = last[s] + 42'(WINDOW_LINES);
    wait_queue_below(0, 4000);
    drain(4000);
    wait_link_quiet(100);
    read_windows_through(last, "split fills, after the withheld units");
    stop_advancing();
  endtask

  // Core reset alone in mid-traffic, with host answers in flight across it
  task automatic test_core_reset();
    vtmp_ahb_transfer transfer;
    vtmp_ahb_transfer first_access;
    longint stale_before;
    latency_low = 60;
    latency_high = 160;

    // Power-up released at a phase of clk, with two response credits and one transmit credit, so that a lost first
    // credit pulse stops the traffic
    response_credit_limit = 2;
    tx_capacity = 1;
    power_up_at_phase(0.63);
    credit_phase_traffic("credits after power-up");
    response_credit_limit = 16;
    tx_capacity = 16;
    core_reset_pulse(8);
    wait_credits(1000);
    configure(PC_SELECT, 32'd8);
    configure(RTT_BUDGET, 32'h800);

    // model counterexample P1: an answer from before a core reset is dropped, and the new read of the same slot
    // gets its own answer's data
    begin
      vtmp_request old_read;
      vtmp_request new_read_again;
      vtmp_answer old_answer;
      logic [41:0] line;
      line = random_line();
      old_read = new_read(address_for(line, 0), now_sampled);
      old_read.hold_answer = 1;
      wait_held_answers(1, 500, "P1");
      old_answer = held_answers.pop_front();
      core_reset_pulse(8);
      wait_credits(1000);
      stale_before = stale_answers;
      void'(new_write(address_for(line, 0)));
      new_read_again = new_read(address_for(line, 0), now_sampled);
      new_read_again.hold_answer = 1;
      wait_held_answers(1, 500, "P1");
      if (new_read_again.slot != old_read.slot) fail("bench: P1 reads do not share a slot");
      send_answer(old_answer, 500);
      wait_cycles(30);
      if (new_read_again.release_cycle >= 0) fail("P1: a read released with the answer from before the core reset");
      if (stale_answers != stale_before + 1) fail("bench: P1 answer from before the reset not counted");
      send_answer(held_answers.pop_front(), 500);
      wait_released(new_read_again, 200);
      quiesce("P1", 0);
    end

    // model counterexample P6: fills from before a core reset into the buffer lines that the first window fills again
    // after it; the old answers are dropped whole and every line then hits with its own data
    begin
      logic [41:0] line;
      vtmp_answer old_fills[$];
      vtmp_request hits[$];
      longint start;
      int missed;
      core_reset_pulse(8);
      wait_credits(1000);
      line = random_line();
      for (int k = 2; k < WINDOW_LINES + 2; k++) split_fill_line[line + 42'(k)] = 1;
      void'(new_read_from_now(line_address(line), 48'd0));
      void'(new_read_from_now(line_address(line + 1), 48'd0));
      start = cycle;
      while (held_fills.size() < WINDOW_LINES && cycle - start < 2000) @(negedge clk);
      if (held_fills.size() != WINDOW_LINES) fail($sformatf("bench: P6 %0d of %0d fills held", held_fills.size(), WINDOW_LINES));
      foreach (held_fills[l]) old_fills.push_back(held_fills[l]);
      held_fills.delete();
      drain(2000);
      core_reset_pulse(8);
      wait_credits(1000);
      stale_before = stale_answers;
      line = random_line();
      for (int k = 2; k < WINDOW_LINES + 2; k++) split_fill_line[line + 42'(k)] = 1;
      void'(new_read_from_now(line_address(line), 48'd0));
      void'(new_read_from_now(line_address(line + 1), 48'd0));
      start = cycle;
      while (held_fills.size() < WINDOW_LINES && cycle - start < 2000) @(negedge clk);
      if (held_fills.size() != WINDOW_LINES) fail($sformatf("bench: P6 %0d of %0d fills held after the reset", held_fills.size(), WINDOW_LINES));
      foreach (old_fills[i]) send_answer(old_fills[i], 500);
      if (stale_answers != stale_before + WINDOW_LINES) fail("bench: P6 old fills not all counted as stale");
      foreach (held_fills[l]) send_answer(held_fills[l], 500);
      held_fills.delete();
      drain(2000);
      wait_link_quiet(40);
      for (int k = 2; k < WINDOW_LINES + 2; k++) begin
        hits.push_back(new_read_from_now(line_address(line + 42'(k)), 48'd0));
        wait_cycles(12);
      end
      drain(3000);
      wait_link_quiet(60);
      missed = 0;
      foreach (hits[i]) if (hits[i].seen_on_link) missed++;
      if (missed != 0) fail($sformatf("P6: %0d of %0d reads of lines filled after the reset missed", missed, hits.size()));
      quiesce("P6", 0);
    end

    for (int round = 0; round < 2; round++) begin
      advance_auto_low = 100;
      advance_auto_high = 400;
      if (round == 1) tx_stall_percent = 50;
      smoke_traffic(200);
      wait_cycles(500 + 37 * round);

      if (round == 1) begin
        // A snapshot read waiting when the core enters reset still completes
        first_access = new();
        first_access.address = LATE_COUNT;
        ahb_queue.push_back(first_access);
        while (ahb_data_phase != first_access) @(negedge clk);
      end
      @(negedge clk);
      rst_n = 0;
      if (round == 1) begin
        while (!first_access.done) @(negedge clk);
        $display("snapshot read waiting at a core reset: resp %0d data %h", first_access.response, first_access.read_data);
        if (first_access.response === 1'b1 && first_access.read_data !== '0) fail("ERROR response with data not zero");
      end
      wait_cycles(12);
      ahb_access(0, STATUS, '0, transfer);
      if (transfer.read_data[0] !== 1'b1 || transfer.read_data[2] !== 1'b1)
        fail($sformatf("STATUS %h during a core reset, expected bits 0 and 2 set", transfer.read_data));
      ahb_access(0, LATE_COUNT, '0, transfer);
      if (transfer.response !== 1'b1 || transfer.read_data !== '0 || transfer.waits != 1)
        fail($sformatf("snapshot read during a core reset: resp %0d data %h waits %0d, expected a two-cycle ERROR",
                       transfer.response, transfer.read_data, transfer.waits));
      ahb_access(1, RTT_BUDGET, 32'h900 + 32'(round), transfer);
      if (transfer.response !== 1'b0) fail("configuration write during a core reset answered ERROR");
      fabric_rtt_budget = 32'h900 + 32'(round);
      model.rtt_budget = fabric_rtt_budget;
      tx_stall_percent = 0;
      ahb_access(0, STATUS, '0, transfer);
      if (transfer.read_data !== 32'h7)
        fail($sformatf("STATUS %h during a core reset after a configuration write, expected 7", transfer.read_data));

      stale_before = stale_answers;

      // Snapshot read in the first fabric cycle after the reset ends
      first_access = new();
      first_access.address = NOW_LO;
      ahb_queue.push_back(first_access);
      while (ahb_address_phase != first_access) @(negedge clk);
      @(negedge hclk);
      credit_delay = 3;
      rst_n = 1;
      while (!first_access.done) @(negedge clk);
      if (first_access.response === 1'b0 && first_access.read_data !== '0)
        fail($sformatf("NOW_LO right after a core reset reads %h", first_access.read_data));
      $display("first access after core reset: resp %0d", first_access.response);

      // Reads due at once, so that a stale answer would be released
      for (int i = 0; i < 40; i++) void'(new_read_from_now(address_for(random_line(), i % 2), 48'd0));
      wait_credits(1000);
      check_configuration("after core reset");
      wait_queue_below(0, 6000);
      drain(8000);
      stop_advancing();
      $display("answers of an earlier generation sent after the reset: %0d", stale_answers - stale_before);
      if (stale_answers == stale_before) fail("bench: no answer from before the core reset reached the proxy after it");
      quiesce("core reset", 0);
    end

    // A core reset in every phase of a configuration transfer and of the snapshot read behind it: the transfer is
    // retried, the core ends with the written value, and the read completes, with ERROR and data 0 if it met the reset
    for (int offset = 0; offset < 12; offset++) begin
      vtmp_ahb_transfer write;
      vtmp_ahb_transfer read;
      logic [31:0] value;
      value = 32'(6 + offset % 5);
      write = new();
      write.write = 1;
      write.address = PC_SELECT;
      write.write_data = value;
      read = new();
      read.address = (offset % 2 == 1) ? LATE_COUNT : NOW_LO;
      ahb_queue.push_back(write);
      ahb_queue.push_back(read);
      while (!write.done) @(negedge clk);
      wait_cycles(2 * offset);
      core_reset_pulse(6);
      while (!read.done) @(negedge clk);
      if (read.response === 1'b1 && read.read_data !== '0)
        fail($sformatf("snapshot read at a core reset: ERROR with data %h", read.read_data));
      fabric_pc_select = value;
      wait_credits(1000);
      wait_transfer_done();
      model.pc_select = int'(value);
      check_configuration("core reset during a transfer");
      for (int i = 0; i < 6; i++) void'(new_read_from_now(random_address(), 48'd100));
      drain(3000);
    end
    quiesce("core resets during transfers", 0);

    // The shortest core reset, four cycles, which the fabric may not see, still ends with a configuration transfer
    advance_auto_low = 100;
    advance_auto_high = 400;
    smoke_traffic(60);
    wait_cycles(200);
    core_reset_pulse(4);
    wait_credits(1000);
    check_configuration("after a four-cycle core reset");
    wait_queue_below(0, 6000);
    drain(8000);
    stop_advancing();
    quiesce("short core reset", 0);
    link_reset_cases();
    credit_phase_cases();
  endtask

  // Fabric reset alone in mid-traffic, and a fabric reset while the core is in reset
  task automatic test_fabric_reset();
    vtmp_ahb_transfer transfer;
    vtmp_ahb_transfer behind;
    vtmp_ahb_transfer abandoned;
    int readyout_low;
    latency_low = 20;
    latency_high = 80;
    power_up();
    configure(PC_SELECT, 32'd9);
    configure(RTT_BUDGET, 32'h700);

    advance_auto_low = 100;
    advance_auto_high = 400;
    smoke_traffic(250);
    wait_cycles(300);

    // The reset comes while a snapshot read waits in its data phase, which is abandoned
    abandoned = new();
    abandoned.address = NOW_LO;
    ahb_queue.push_back(abandoned);
    while (ahb_data_phase != abandoned && !abandoned.done) @(negedge hclk);
    hrst_n = 0;

    // Ready high and OKAY through the reset, once it has reached the logic
    repeat (4) @(negedge hclk);
    $display("snapshot read at the fabric reset: %s", abandoned.aborted ? "abandoned" : "completed first");
    readyout_low = 0;
    repeat (8) begin
      @(negedge hclk);
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) readyout_low++;
    end
    if (readyout_low != 0) fail($sformatf("ahb_readyout low or ahb_resp high in %0d of 8 cycles of a fabric reset", readyout_low));

    // Two accesses from the first cycle after the reset wait in their data phases for the reload
    transfer = new();
    transfer.address = PC_SELECT;
    behind = new();
    behind.address = RTT_BUDGET;
    ahb_queue.push_back(transfer);
    ahb_queue.push_back(behind);
    ahb_arm_in_reset = 1;
    @(negedge hclk);
    hrst_n = 1;
    while (!behind.done) @(negedge clk);
    if (transfer.response !== 1'b0 || transfer.read_data !== 32'd9)
      fail($sformatf("PC_SELECT in the first cycle after a fabric reset: %h resp %0d, expected 9", transfer.read_data,
                     transfer.response));
    if (behind.response !== 1'b0 || behind.read_data !== 32'h700)
      fail($sformatf("RTT_BUDGET during the reload after a fabric reset: %h resp %0d, expected 700", behind.read_data,
                     behind.response));
    $display("first access after fabric reset: %0d wait states, %0d in its address phase", transfer.waits, transfer.address_waits);
    if (transfer.waits == 0) fail("the first access after a fabric reset did not wait for the reload");
    if (transfer.address_waits != 0)
      fail($sformatf("ahb_readyout low for %0d cycles in the address phase after a fabric reset, with no data phase open",
                     transfer.address_waits));
    check_configuration("after fabric reset");
    ahb_read_expect(STATUS, 32'h0, "after fabric reset");
    smoke_traffic(100);
    wait_queue_below(0, 6000);
    drain(8000);
    stop_advancing();
    quiesce("fabric reset", 0);

    // Fabric reset inside a core reset: both copies return to reset values
    @(negedge clk);
    rst_n = 0;
    wait_cycles(10);
    @(negedge hclk);
    hrst_n = 0;
    repeat (4) @(negedge hclk);
    readyout_low = 0;
    repeat (4) begin
      @(negedge hclk);
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) readyout_low++;
    end
    if (readyout_low != 0) fail("ahb_readyout low or ahb_resp high during a fabric reset inside a core reset");
    hrst_n = 1;
    credit_delay = 3;
    host_abandon();
    fabric_control = 32'h1;
    fabric_pc_select = 32'h6;
    fabric_rtt_budget = 32'h400;
    check_configuration("fabric reset during core reset");
    rst_n = 1;
    model.pc_select = 6;
    model.rtt_budget = 32'h400;
    model.readahead_enable = 1;
    wait_credits(1000);
    advance_auto_low = 100;
    advance_auto_high = 400;
    smoke_traffic(150);
    wait_queue_below(0, 6000);
    drain(8000);
    stop_advancing();
    check_configuration("after both resets");
    quiesce("both resets", 0);
    fabric_reload_cases();
  endtask

  // Register block: waits, read-only and unmapped offsets, configuration in use
  task automatic test_ahb();
    vtmp_ahb_transfer status;
    vtmp_ahb_transfer first;
    vtmp_ahb_transfer second;
    vtmp_ahb_transfer third;
    vtmp_ahb_transfer transfer;
    logic [47:0] base;
    power_up();

    // A write while the transfer of the previous one is in flight waits
    first = new();
    first.write = 1;
    first.address = CONTROL;
    first.write_data = 32'hFFFF_FFFF;
    second = new();
    second.write = 1;
    second.address = PC_SELECT;
    second.write_data = 32'h0000_00CA;
    third = new();
    third.address = PC_SELECT;
    wait_transfer_done();
    status = new();
    status.address = STATUS;
    ahb_queue.push_back(first);
    ahb_queue.push_back(status);
    while (!status.done) @(negedge clk);
    if (status.read_data !== 32'h2) fail($sformatf("STATUS %h right after a configuration write, expected 2", status.read_data));
    @(negedge hclk);
    ahb_queue.push_back(second);
    ahb_queue.push_back(third);
    while (!third.done) @(negedge clk);
    if (first.waits != 0) fail($sformatf("first configuration write took %0d wait states", first.waits));
    if (second.waits == 0) fail("a write during a configuration transfer did not wait");
    if (third.read_data !== 32'h0A) fail($sformatf("PC_SELECT reads %h after writing CA, expected 0A", third.read_data));
    if (third.waits != 0) fail($sformatf("PC_SELECT read took %0d wait states", third.waits));
    $display("configuration write behind a transfer: %0d wait states", second.waits);
    fabric_control = 32'h1;
    fabric_pc_select = 32'h0A;
    wait_transfer_done();
    model.pc_select = 10;

    // Read-only and unmapped offsets
    ahb_access(1, NOW_HI, 32'hFFFF_FFFF, transfer);
    ahb_access(1, LATE_COUNT, 32'h1234, transfer);
    ahb_access(1, STATUS, 32'h3, transfer);
    ahb_access(1, 12'h100, 32'hDEAD_BEEF, transfer);
    if (transfer.response !== 1'b0) fail("write to an unmapped offset answered ERROR");
    ahb_read_expect(12'h100, 32'h0, "unmapped");
    ahb_read_expect(12'hFFC, 32'h0, "unmapped");
    ahb_read_expect(12'h02C, 32'h0, "unmapped");
    ahb_read_expect(STATUS, 32'h0, "status");
    ahb_access(0, HIT_COUNT, '0, transfer);
    if (transfer.waits == 0) fail("a snapshot read completed without waiting for the core");
    if (transfer.read_data !== 32'h0) fail($sformatf("HIT_COUNT %h after a write to it", transfer.read_data));
    check_configuration("register block");

    // Traffic under PC_SELECT 10 and a late boundary at the new budget
    configure(RTT_BUDGET, 32'd5000);
    base = now_sampled;
    for (int i = 0; i < 60; i++) begin
      bit pc;
      pc = rng.below(2);
      void'(new_read(address_for(random_line(), pc), base + 48'd4998 + 48'(i / 15)));
    end
    wait_until_accepted(2000);
    if (model.late_low != 30 || model.late_high != 30) fail("bench: late boundary count not exact");
    drain(4000);
    quiesce("ahb budget", 0);

    // Snapshot reads while traffic runs
    advance_auto_low = 100;
    advance_auto_high = 300;
    smoke_traffic(200);
    for (int i = 0; i < 20; i++) begin
      ahb_access(0, NOW_LO, '0, transfer);
      if (transfer.response !== 1'b0) fail("snapshot read answered ERROR with the core running");
      ahb_read_expect(CONTROL, 32'h1, "during traffic");
    end
    wait_queue_below(0, 6000);
    drain(6000);
    stop_advancing();
    configure(CONTROL, 32'h0);
    configure(PC_SELECT, 32'd7);
    smoke_traffic(80);
    drain(6000);
    check_configuration("register block end");
    quiesce("ahb", 0);
    time_load_cases();
    last_stamp_cases();
  endtask

  // Random traffic with back-pressure everywhere
  task automatic test_random();
    logic [41:0] hot[24];
    latency_low = rng.between(4, 30);
    latency_high = latency_low + rng.between(0, 200);
    rx_stall_percent = rng.between(0, 30);
    rx_idle_percent = rng.between(0, 20);
    tx_stall_percent = rng.between(0, 30);
    tx_hold_low = 0;
    tx_hold_high = rng.between(0, 6);
    tx_capacity = rng.between(2, 16);
    response_credit_limit = rng.between(2, 24);
    response_stall_percent = rng.between(0, 40);
    request_idle_percent = rng.between(0, 40);
    void'($value$plusargs("rsp_credits=%d", response_credit_limit));
    $display("random: latency %0d-%0d rx stall %0d idle %0d tx stall %0d hold %0d capacity %0d rsp credits %0d stall %0d",
             latency_low, latency_high, rx_stall_percent, rx_idle_percent, tx_stall_percent, tx_hold_high, tx_capacity,
             response_credit_limit, response_stall_percent);
    power_up();
    if (rng.chance(50)) configure(PC_SELECT, 32'(rng.between(6, 12)));
    if (rng.chance(50)) configure(RTT_BUDGET, 32'(rng.between(0, 4000)));
    foreach (hot[i]) hot[i] = random_line() + ((i % 3 == 0) ? 42'd0 : 42'(i));
    advance_auto_low = 1;
    advance_auto_high = rng.between(50, 1500);
    advance_idle_percent = rng.between(0, 60);
    for (int i = 0; i < 900; i++) begin
      logic [41:0] line;
      vtmp_request request;
      case (rng.below(4))
        0: line = random_line();
        1: line = hot[rng.below(24)];
        default: line = hot[rng.below(8)] + 42'(rng.below(12));
      endcase
      if (rng.chance(30)) void'(new_write(line_address(line)));
      else begin
        request = new_read_from_now(line_address(line), 48'(rng.between(0, 5000)) - 48'd1000);
        if (rng.chance(3)) request.answer_delay = int'(rng.between(50, 300));
      end
      if (request_queue.size() > 40) wait_queue_below(20, 8000);
    end
    wait_queue_below(0, 8000);
    drain(10000);
    stop_advancing();
    quiesce("random", 0);
  endtask

  task automatic wait_beat_sent(vtmp_request request, int limit, string what);
    longint start;
    start = cycle;
    while (request.beat_cycle < 0 || cycle < request.beat_cycle) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: read %0d never sent", what, request.id));
        return;
      end
    end
  endtask

  // Give up the transmit credits that the proxy holds, one lone read a flit, so that it holds none
  task automatic take_transmit_credits(string what);
    longint start;
    tx_capacity = 0;
    tx_hold_low = 0;
    tx_hold_high = 0;
    start = cycle;
    wait_link_quiet(20);
    while (tx_outstanding > 0) begin
      vtmp_request filler;
      filler = new_read(address_for(random_line(), 1), now_sampled + 48'd20);
      while (!filler.seen_on_link && cycle - start < 3000) @(negedge clk);
      wait_cycles(2);
      if (cycle - start >= 3000) begin
        fail($sformatf("%s: %0d transmit credits still held by the proxy", what, tx_outstanding));
        return;
      end
    end
  endtask

  // Due reads waiting in ingress, and the order between the pseudo-channels
  task automatic waiting_read_cases();
    vtmp_request ring[$];
    vtmp_request blocked;
    vtmp_request passing;
    vtmp_request write;
    vtmp_request read;
    vtmp_request other;
    vtmp_request passing_reads[$];
    logic [41:0] line;
    logic [47:0] base;
    longint beat_edge;
    latency_low = 10;
    latency_high = 40;
    response_credit_limit = 16;
    configure(RTT_BUDGET, 32'd500);

    // Ring 0 full from stamp now + 1000, one more ring 0 read waiting, a ring 1 read stamped now + 900 behind it,
    // and an advance of 950
    base = now_sampled;
    for (int i = 0; i < 128; i++) ring.push_back(new_read(address_for(random_line(), 0), base + 48'd1000 + 48'(i)));
    blocked = new_read(address_for(random_line(), 0), base + 48'd1200);
    passing = new_read(address_for(random_line(), 1), base + 48'd900);
    wait_beat_sent(passing, 2000, "waiting read");
    foreach (ring[i]) wait_answered(ring[i], 2000);
    wait_cycles(40);
    if (ring_allocated[0] != 128 || blocked.accept_cycle >= 0) fail("bench: waiting read, ring 0 not full with one read waiting");
    if (!passing.seen_on_link) fail("waiting read: the ring 1 read did not pass the ring 0 read that waits for its full ring");
    advance_and_wait(16'd950, beat_edge);
    wait_released(passing, 1000);
    wait_advance_credit(400, "waiting read");
    $display("waiting read: ring 1 read released in cycle %0d after the beat, advance credit in cycle %0d", passing.release_cycle - beat_edge,
             advance_credit_cycle - beat_edge);
    if (advance_credit_cycle < passing.release_cycle - 3)
      fail($sformatf("waiting read: advance credit returned in cycle %0d, before the due ring 1 read was selected for release in cycle %0d",
                     advance_credit_cycle, passing.release_cycle - 3));
    if (blocked.accept_cycle >= 0) fail("waiting read: the ring 0 read passed while its ring was full");
    drain(4000);
    quiesce("waiting read behind a full ring", 0);

    // A write ahead of a due read on one pseudo-channel, and a read of the other behind them, while the framer is
    // full and the host then grants transmit credits slowly; the read returns the written data
    tx_capacity = 0;
    for (int i = 0; i < 60 && accept_queue.size() == 0; i++) begin
      void'(new_write(address_for(random_line(), 1)));
      wait_cycles(20);
    end
    if (accept_queue.size() == 0) fail("bench: waiting read, framer never filled");
    line = random_line();
    write = new_write(address_for(line, 0));
    read = new_read(address_for(line, 0), now_sampled + 48'd10);
    other = new_read(address_for(random_line(), 1), now_sampled + 48'd3000);
    wait_beat_sent(other, 1000, "waiting read behind a write");
    wait_cycles(WAITING_READ_CYCLES);
    wait_advance_credit(200, "waiting read behind a write");
    advance_and_wait(16'd10, beat_edge);
    wait_cycles(100);
    if (read.accept_cycle >= 0) fail("bench: waiting read, read left ingress with the framer full");
    if (advance_credit)
      fail($sformatf("waiting read: advance credit returned in cycle %0d while read %0d, due with the beat of cycle %0d, waited behind a write",
                     advance_credit_cycle, read.id, beat_edge));
    tx_capacity = 1;
    tx_hold_low = 10;
    tx_hold_high = 30;
    wait_released(read, 6000);
    wait_advance_credit(400, "waiting read behind a write");
    if (advance_credit_cycle < read.release_cycle - 3)
      fail($sformatf("waiting read: advance credit returned in cycle %0d, before read %0d behind a write was selected for release in cycle %0d",
                     advance_credit_cycle, read.id, read.release_cycle - 3));
    if (!write.seen_on_link || write.header_cycle > read.header_cycle)
      fail("waiting read: a read passed the write ahead of it on its pseudo-channel");
    $display("waiting read: write header in cycle %0d, read header in cycle %0d, other pseudo-channel's read in cycle %0d",
             write.header_cycle - beat_edge, read.header_cycle - beat_edge, other.header_cycle - beat_edge);
    tx_capacity = 16;
    tx_hold_low = 0;
    tx_hold_high = 0;
    drain(4000);
    quiesce("waiting read behind a write", 0);

    // Ring 0 full of reads that are not due, three ring 0 reads waiting, and pseudo-channel 1 traffic that keeps
    // passing them; then time passes ring 0 and the waiting reads
    base = now_sampled;
    ring.delete();
    for (int i = 0; i < 128; i++) ring.push_back(new_read(address_for(random_line(), 0), base + 48'd3000 + 48'(i)));
    blocked = new_read(address_for(random_line(), 0), base + 48'd3200);
    void'(new_read(address_for(random_line(), 0), base + 48'd3100));
    void'(new_read(address_for(random_line(), 0), base + 48'd3300));
    for (int i = 0; i < 40; i++) begin
      if (i % 4 == 1) void'(new_write(address_for(random_line(), 1)));
      else if (i % 4 == 3) begin
        line = random_line();
        void'(new_write(address_for(line, 1)));
        passing_reads.push_back(new_read(address_for(line, 1), base + 48'd3100 + 48'(i)));
      end else passing_reads.push_back(new_read(address_for(random_line(), 1), base + 48'd3100 + 48'(i)));
    end
    wait_cycles(900);
    foreach (passing_reads[i])
      if (!passing_reads[i].seen_on_link) begin
        fail($sformatf("waiting read: pseudo-channel 1 read %0d held back by ring 0 reads that wait for their full ring", passing_reads[i].id));
        break;
      end
    if (blocked.accept_cycle >= 0) fail("bench: waiting read, ring 0 read passed while its ring was full");
    advance_queue.push_back(16'd3150);
    drain(8000);
    quiesce("pseudo-channels in free order", 0);
  endtask

  task automatic test_waiting_reads();
    power_up();
    waiting_read_cases();
  endtask

  // Core resets in the middle of a write on the transmit link and of a response on the receive link, then two
  // core resets within one host round trip
  task automatic link_reset_cases();
    vtmp_request answered;
    vtmp_answer partial;
    longint start;
    latency_low = 10;
    latency_high = 40;
    configure(CONTROL, 32'h0);

    for (int round = 0; round < 3; round++) begin
      vtmp_request write;
      vtmp_request leading;
      vtmp_request after[$];
      logic [41:0] write_line;
      logic [41:0] answer_line;
      int flits;
      int units;
      flits = (round == 1) ? 2 : 1;
      units = (round == 1) ? 4 : ((round == 2) ? 3 : 2);
      rx_idle_percent = (round == 2) ? 100 : 0;

      // A read whose answer the host holds
      answer_line = random_line();
      answered = new_read(address_for(answer_line, 1), now_sampled + 48'd50);
      answered.hold_answer = 1;
      wait_held_answers(1, 1000, "link reset");
      partial = held_answers.pop_front();

      // The write's header leaves, and the host grants no further credit
      take_transmit_credits("link reset");
      write_line = random_line();
      if (round != 0) leading = new_read(address_for(random_line(), 0), now_sampled + 48'd50);
      write = new_write(address_for(write_line, 0));
      wait_until_accepted(500);
      wait_cycles(10);
      tx_capacity = flits;
      tx_hold_low = 5000;
      tx_hold_high = 5000;
      start = cycle;
      while (tx_busy < flits && cycle - start < 500) @(negedge clk);
      wait_cycles(10);
      if (tx_write != write || tx_data_left == 0)
        fail($sformatf("bench: link reset round %0d write not in flight on the transmit link (%0d data units left)", round, tx_data_left));

      // The answer goes out in part, from the start of a flit, since a flit may end idle only where a header is due
      start = cycle;
      while (rx_units.size() > 0 && cycle - start < 500) @(negedge clk);
      partial.units_allowed = units;
      for (int u = 0; u < 5; u++) begin
        rx_units.push_back(partial.unit(u));
        rx_unit_index.push_back(u);
        rx_unit_answer.push_back(partial);
      end
      start = cycle;
      while (partial.units_sent < units && cycle - start < 500) @(negedge clk);
      if (partial.units_sent < units) fail($sformatf("bench: link reset round %0d answer not sent in part", round));
      wait_cycles(10);
      $display("link reset round %0d: core reset with %0d data units of a write and %0d of a response outstanding", round,
               tx_data_left, 5 - partial.units_sent);

      // The host's framing restarts with the reset, and the rest of both is never sent
      core_reset_pulse(8);
      tx_release.delete();
      tx_busy = 0;
      tx_capacity = 16;
      tx_hold_low = 0;
      tx_hold_high = 0;
      rx_idle_percent = 0;
      wait_credits(1000);
      after.push_back(new_read(address_for(write_line, 0), now_sampled + 48'd50));
      after.push_back(new_read(address_for(answer_line, 1), now_sampled + 48'd50));
      for (int i = 0; i < 30; i++) begin
        if (rng.chance(30)) void'(new_write(address_for(random_line(), i % 2)));
        else after.push_back(new_read(address_for(random_line(), i % 2), now_sampled + 48'(rng.between(0, 300))));
      end
      drain(6000);
      foreach (after[i])
        if (after[i].release_cycle < 0) fail($sformatf("link reset round %0d: read %0d after the reset not released", round, after[i].id));
      quiesce("link reset", 0);
    end

    // Two core resets within one host round trip: the host abandons the first read at the end of the second, and a
    // read in its slot with its tag gets its own data
    begin
      vtmp_request first;
      vtmp_request second;
      vtmp_answer abandoned;
      vtmp_answer own;
      longint beat_edge;
      bit generation_at_first;
      core_reset_pulse(8);
      wait_credits(1000);
      for (int i = 0; i < 5; i++) void'(new_read(address_for(random_line(), 0), now_sampled + 48'd20));
      drain(2000);
      first = new_read(address_for(random_line(), 0), now_sampled + 48'd100);
      first.fixed_tag = 1;
      first.tag = 8'h5A;
      first.hold_answer = 1;
      wait_held_answers(1, 1000, "two resets");
      abandoned = held_answers.pop_front();
      generation_at_first = abandoned.generation;
      core_reset_pulse(8);
      wait_cycles(30);
      core_reset_pulse(8);
      abandoned = null;
      wait_credits(1000);
      for (int i = 0; i < 5; i++) void'(new_read(address_for(random_line(), 0), now_sampled + 48'd20));
      drain(2000);
      second = new_read(address_for(random_line(), 0), now_sampled + 48'd100);
      second.fixed_tag = 1;
      second.tag = 8'h5A;
      second.hold_answer = 1;
      wait_held_answers(1, 1000, "two resets");
      if (second.slot != first.slot || second.tag != first.tag)
        fail($sformatf("bench: two resets, reads in slots %0d and %0d", first.slot, second.slot));
      if (held_answers[0].generation != generation_at_first || held_answers[0].host_tag != {2'b00, first.slot})
        fail("bench: two resets, second read's host tag and generation do not repeat the first read's");
      own = held_answers.pop_front();

      // The read is due before its answer comes, so an answer that the proxy took for it would be released
      advance_and_wait(16'd100, beat_edge);
      wait_cycles(60);
      if (second.release_cycle >= 0) fail("two resets: read released before the host sent its answer");
      send_answer(own, 500);
      wait_released(second, 500);
      drain(2000);
      $display("two resets: read in slot %0d with tag %02h after two core resets released in cycle %0d", second.slot, second.tag,
               second.release_cycle);
      configure(CONTROL, 32'h1);
      quiesce("two resets", 0);
    end
  endtask

  task automatic test_link_reset();
    power_up();
    link_reset_cases();
  endtask

  // Emulated time after a core reset: the time load, credits that wait for it, and stamps judged against it
  task automatic time_load_cases();
    vtmp_ahb_transfer transfer;
    vtmp_request due_late;
    vtmp_request near;
    vtmp_request far;
    vtmp_request missing;
    logic [47:0] base;
    logic [31:0] value;
    logic [47:0] target;
    longint beat_edge;
    latency_low = 10;
    latency_high = 40;
    configure(RTT_BUDGET, 32'h400);
    ahb_read_expect(STATUS, 32'h0, "time load, with the core running");
    smoke_traffic(30);
    drain(4000);
    quiesce("time load, before the reset", 0);

    // Time runs to 1,000,000, or a million cycles further
    target = (now_sampled < 48'd1_000_000) ? 48'd1_000_000 : now_sampled + 48'd1_000_000;
    while (now_sampled != target) begin
      longint step;
      step = signed48(target, now_sampled);
      wait_advance_credit(200, "time load, run-up");
      advance_and_wait(16'((step > 65535) ? 65535 : step), beat_edge);
    end

    // A core reset at that time: no credit and STATUS[2] until the time load, which comes late
    time_kept = 1;
    time_load_delay = 300;
    @(negedge clk);
    rst_n = 0;
    wait_cycles(20);
    ahb_access(0, STATUS, '0, transfer);
    if (transfer.read_data[0] !== 1'b1 || transfer.read_data[2] !== 1'b1)
      fail($sformatf("time load: STATUS %h during a core reset, expected bits 0 and 2 set", transfer.read_data));
    credit_delay = 2;
    rst_n = 1;
    wait_cycles(200);
    ahb_access(0, STATUS, '0, transfer);
    if (transfer.read_data !== 32'h4)
      fail($sformatf("time load: STATUS %h while the core waits for its time load, expected 4", transfer.read_data));
    read_counter(NOW_LO, value);
    if (value !== '0) fail($sformatf("time load: NOW_LO %h before the time load, expected 0", value));
    if (request_credit_pulses != 0 || advance_credit_granted || rx_credits != 0)
      fail("time load: credits granted before the time load");
    wait_credits(1000);
    time_load_delay = 0;
    wait_transfer_done();
    ahb_read_expect(STATUS, 32'h0, "time load, after the time load");
    ahb_read_expect(TIME_LO, target[31:0], "time load, after the time load");
    ahb_read_expect(TIME_HI, {16'b0, target[47:32]}, "time load, after the time load");
    check_counters("time load, after the time load", 0);

    // Stamps judged against the loaded time
    base = now_sampled;
    far = new_read(address_for(random_line(), 0), base + 48'd2000);
    due_late = new_read(address_for(random_line(), 1), base - 48'd100);
    near = new_read(address_for(random_line(), 1), base + 48'd500);
    wait_until_accepted(1000);
    wait_released(due_late, 1000);
    if (now_sampled != base) fail("bench: time load, time moved before the read due on arrival was released");
    if (model.late_low != 2 || model.late_high != 2) fail("bench: time load, late count not exact");
    wait_answered(near, 1000);
    wait_answered(far, 1000);
    advance_and_wait(16'd499, beat_edge);
    wait_advance_credit(100, "time load, one cycle before a stamp");
    if (near.release_cycle >= 0) fail("time load: read released one cycle before its stamp");
    advance_and_wait(16'd1, beat_edge);
    wait_released(near, 200);
    if (near.release_cycle - beat_edge != 4)
      fail($sformatf("time load: read released %0d cycles after the beat that reached its stamp, expected 4", near.release_cycle - beat_edge));
    wait_advance_credit(100, "time load");
    advance_and_wait(16'd1499, beat_edge);
    wait_advance_credit(100, "time load, one cycle before a stamp");
    if (far.release_cycle >= 0) fail("time load: read released one cycle before its stamp");
    advance_and_wait(16'd1, beat_edge);
    wait_released(far, 200);
    if (far.release_cycle - beat_edge != 4)
      fail($sformatf("time load: read released %0d cycles after the beat that reached its stamp, expected 4", far.release_cycle - beat_edge));

    // The advance credit waits for a due read whose data is missing
    wait_advance_credit(100, "time load");
    missing = new_read(address_for(random_line(), 0), now_sampled + 48'd10);
    missing.answer_delay = 200;
    wait_beat_sent(missing, 200, "time load");
    wait_cycles(WAITING_READ_CYCLES + 4);
    advance_and_wait(16'd10, beat_edge);
    wait_released(missing, 1000);
    wait_advance_credit(100, "time load");
    if (advance_credit_cycle < missing.release_cycle - 3)
      fail($sformatf("time load: advance credit returned in cycle %0d, before the due read was selected for release in cycle %0d",
                     advance_credit_cycle, missing.release_cycle - 3));
    quiesce("time load, stamps after the time load", 150);

    // A time load while the core runs is ignored
    ahb_access(1, TIME_LO, 32'h1234_5678, transfer);
    ahb_access(1, TIME_HI, 32'h0000_0042, transfer);
    wait_transfer_done();
    ahb_read_expect(TIME_LO, 32'h1234_5678, "time load, time load while running");
    ahb_read_expect(TIME_HI, 32'h0000_0042, "time load, time load while running");
    ahb_read_expect(STATUS, 32'h0, "time load, time load while running");
    check_counters("time load, time load while running", 0);
    advance_auto_low = 50;
    advance_auto_high = 200;
    smoke_traffic(40);
    wait_queue_below(0, 4000);
    drain(4000);
    stop_advancing();
    quiesce("time load, time load while running", 0);

    // A time load written during the core reset reaches the core when it leaves reset
    boot_time_load = 0;
    @(negedge clk);
    rst_n = 0;
    wait_cycles(12);
    ahb_access(1, TIME_LO, now_sampled[31:0], transfer);
    ahb_access(1, TIME_HI, {16'b0, now_sampled[47:32]}, transfer);
    if (transfer.response !== 1'b0) fail("time load: TIME_HI write during a core reset answered ERROR");
    rst_n = 1;
    wait_credits(1000);
    boot_time_load = 1;
    check_counters("time load, time load during the reset", 0);
    for (int i = 0; i < 10; i++) void'(new_read_from_now(address_for(random_line(), i % 2), 48'(rng.between(0, 2000))));
    drain(4000);
    time_kept = 0;
    quiesce("time load, time load during the reset", 0);
  endtask

  task automatic test_time_load();
    power_up();
    time_load_cases();
  endtask

  // Initial response and transmit credits from exactly the fourth clk edge after rst_n rises, at any phase
  task automatic release_core_reset(real phase, bit with_fabric);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1;
    if (with_fabric) hrst_n = 1;
  endtask

  task automatic check_first_credits(string what);
    wait_credits(1000);
    if (first_response_credit_cycle != reset_rise_cycle + 3 || first_transmit_credit_cycle != reset_rise_cycle + 3)
      fail($sformatf("bench: %s first response and transmit credits at edges %0d and %0d after rst_n rose, expected 4", what,
                     first_response_credit_cycle - reset_rise_cycle + 1, first_transmit_credit_cycle - reset_rise_cycle + 1));
  endtask

  task automatic credit_phase_traffic(string what);
    for (int i = 0; i < 40; i++) begin
      if (rng.chance(25)) void'(new_write(random_address()));
      else void'(new_read_from_now(random_address(), 48'(rng.between(0, 1500))));
    end
    advance_auto_low = 50;
    advance_auto_high = 200;
    wait_queue_below(0, 6000);
    drain(6000);
    stop_advancing();
    quiesce(what, 0);
  endtask

  // Power-up released at a phase of clk, with the response and transmit credits that the caller allows
  task automatic power_up_at_phase(real phase);
    power_up_again();
    rst_n = 0;
    hrst_n = 0;
    wait_cycles(24);
    credit_delay = 2;
    release_core_reset(phase, 1);
    check_first_credits("power-up");
  endtask

  // Core resets in mid-traffic, entered and left at several phases, with two response credits and one transmit
  // credit, so that one credit pulse lost after a reset stops the traffic
  task automatic credit_phase_cases();
    real phases[4];
    int response_limit;
    int transmit_limit;
    response_limit = response_credit_limit;
    transmit_limit = tx_capacity;
    response_credit_limit = 2;
    tx_capacity = 1;
    phases = '{0.05, 0.5, 0.95, 0.31};
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 20; i++) void'(new_read_from_now(random_address(), 48'(rng.between(0, 1500))));
      advance_auto_low = 50;
      advance_auto_high = 200;
      wait_cycles(150);
      @(posedge clk);
      #(period_ns * phases[3 - k]);
      rst_n = 0;
      request_queue.delete();
      stop_advancing();
      wait_cycles(6 + k);
      credit_delay = 2;
      release_core_reset(phases[k], 0);
      check_first_credits($sformatf("core reset %0d", k));
      credit_phase_traffic($sformatf("credits after core reset %0d", k));
    end
    response_credit_limit = response_limit;
    tx_capacity = transmit_limit;
  endtask

  task automatic test_credit_phase();
    latency_low = 10;
    latency_high = 30;
    response_credit_limit = 2;
    tx_capacity = 1;
    power_up_at_phase(0.63);
    credit_phase_traffic("credits after power-up");
    credit_phase_cases();
  endtask

  // Fabric reset alone while the core runs with PC_SELECT 7, with writes of 9 as it ends, and both resets together
  task automatic fabric_reload_cases();
    vtmp_ahb_transfer first;
    vtmp_ahb_transfer second;
    longint start;
    latency_low = 20;
    latency_high = 60;

    for (int round = 0; round < 2; round++) begin
      configure(PC_SELECT, 32'd7);
      advance_auto_low = 100;
      advance_auto_high = 300;
      smoke_traffic(120);
      wait_cycles(200);
      @(negedge hclk);
      hrst_n = 0;
      repeat (4) @(negedge hclk);

      // The emulator holds back requests so that the new PC_SELECT finds ingress empty
      request_enable = 0;
      start = cycle;
      while ((request_credits != INGRESS_DEPTH || second_beat != null) && cycle - start < 4000) @(negedge clk);
      if (request_credits != INGRESS_DEPTH) fail("bench: fabric reload, ingress never emptied");
      first = new();
      first.write = 1;
      first.address = PC_SELECT;
      first.write_data = 32'd9;
      second = new();
      second.write = 1;
      second.address = (round == 0) ? RTT_BUDGET : PC_SELECT;
      second.write_data = (round == 0) ? 32'h654 : 32'd9;
      if (round == 0) begin
        // The first write's address phase is the first hclk cycle after hrst_n rises
        ahb_queue.push_back(first);
        ahb_arm_in_reset = 1;
        @(negedge hclk);
        hrst_n = 1;
        repeat (2) @(negedge hclk);
        ahb_queue.push_back(second);
      end else begin
        @(negedge hclk);
        hrst_n = 1;
        ahb_queue.push_back(first);
        repeat (3) @(negedge hclk);
        ahb_queue.push_back(second);
      end
      start = cycle;
      while (!(first.done && second.done) && cycle - start < 4000) @(negedge clk);
      $display("fabric reload round %0d: writes after the fabric reset took %0d and %0d wait states", round, first.waits, second.waits);
      if (first.response !== 1'b0 || second.response !== 1'b0) fail("fabric reload: a write after the fabric reset answered ERROR");
      if (first.waits == 0) fail($sformatf("fabric reload round %0d: the write of 9 did not wait for the reload", round));
      fabric_pc_select = 32'd9;
      if (round == 0) fabric_rtt_budget = 32'h654;
      wait_transfer_done();
      check_configuration("fabric reload, after the fabric reset");
      model.pc_select = 9;
      model.rtt_budget = fabric_rtt_budget;
      request_enable = 1;
      for (int i = 0; i < 60; i++) begin
        logic [47:0] address;
        address = random_address();
        address[7] = (i % 4 < 2);
        address[9] = i % 2;
        if (i % 5 == 4) void'(new_write(address));
        else void'(new_read_from_now(address, 48'(rng.between(0, 1500))));
      end
      wait_queue_below(0, 6000);
      drain(6000);
      stop_advancing();
      quiesce("fabric reload, fabric reset", 0);
    end

    // Both resets together in mid-traffic, with and without a write of 9 as they end: the fabric keeps its reset
    // values and the core receives them, or the write
    for (int round = 0; round < 2; round++) begin
      logic [31:0] expected;
      expected = (round == 0) ? 32'd9 : 32'd6;
      configure(PC_SELECT, 32'd7);
      advance_auto_low = 100;
      advance_auto_high = 300;
      smoke_traffic(80);
      wait_cycles(300);
      request_enable = 0;
      stop_advancing();
      @(negedge clk);
      rst_n = 0;
      hrst_n = 0;
      wait_cycles(24);
      host_abandon();
      first = new();
      first.write = 1;
      first.address = PC_SELECT;
      first.write_data = 32'd9;
      if (round == 0) begin
        ahb_queue.push_back(first);
        ahb_arm_in_reset = 1;
      end
      credit_delay = 3;
      @(negedge hclk);
      rst_n = 1;
      hrst_n = 1;
      wait_credits(1000);
      wait_transfer_done();
      if (round == 0 && (!first.done || first.response !== 1'b0 || first.waits == 0))
        fail("fabric reload: the write of 9 after both resets did not wait for the reset values and complete");
      fabric_control = 32'h1;
      fabric_pc_select = expected;
      fabric_rtt_budget = 32'h400;
      check_configuration("fabric reload, after both resets");
      model.readahead_enable = 1;
      model.pc_select = int'(expected);
      model.rtt_budget = 32'h400;
      request_enable = 1;
      advance_auto_low = 100;
      advance_auto_high = 300;
      for (int i = 0; i < 60; i++) begin
        logic [47:0] address;
        address = random_address();
        address[6] = i % 2;
        address[9] = (i % 4 < 2);
        if (i % 5 == 4) void'(new_write(address));
        else void'(new_read_from_now(address, 48'(rng.between(0, 1500))));
      end
      wait_queue_below(0, 6000);
      drain(6000);
      stop_advancing();
      quiesce("fabric reload, both resets", 0);
    end
  endtask

  task automatic test_fabric_reload();
    power_up();
    fabric_reload_cases();
  endtask

  // Fills taken back to back on an idle transmit link, where each fill header leaves in a fixed cycle after its take
  task automatic fill_spacing_cases();
    logic [41:0] line;
    longint fills_seen;
    longint last_fill;
    longint start;
    int gaps;
    int gap_low;
    int gap_high;
    latency_low = 8;
    latency_high = 12;
    tx_stall_percent = 0;
    tx_hold_high = 0;
    advance_auto_low = 50;
    advance_auto_high = 100;
    advance_idle_percent = 0;
    for (int round = 0; round < 4; round++) begin
      vtmp_request takeover;
      vtmp_request slide;
      line = random_line();
      takeover = new_read_from_now(line_address(line), 48'd100);
      slide = new_read_from_now(line_address(line + 1), 48'd100);
      start = cycle;
      while (!(takeover.seen_on_link && slide.seen_on_link) && cycle - start < 400) @(negedge clk);
      fills_seen = fill_headers;
      last_fill = -1;
      gaps = 0;
      gap_low = 1000;
      gap_high = 0;
      start = cycle;
      while (fill_headers - fills_seen < WINDOW_LINES - 2 && cycle - start < 400) begin
        @(negedge clk);
        if (fill_headers == fills_seen) continue;
        if (fill_headers - fills_seen > 1) fail("fill spacing: two fill headers in one flit");
        if (last_fill >= 0) begin
          if (cycle - last_fill < gap_low) gap_low = int'(cycle - last_fill);
          if (cycle - last_fill > gap_high) gap_high = int'(cycle - last_fill);
          gaps++;
        end
        last_fill = cycle;
        fills_seen = fill_headers;
      end
      $display("fill spacing, round %0d: %0d gaps between fills, %0d to %0d cycles", round, gaps, gap_low, gap_high);
      if (gaps < WINDOW_LINES - 4) fail($sformatf("fill spacing, round %0d: %0d fills after the first slide", round, gaps + 1));
      if (gaps > 0 && gap_low < 4)
        fail($sformatf("fill spacing, round %0d: fills %0d cycles apart, at least four required", round, gap_low));
      drain(3000);
      wait_link_quiet(60);
    end
    stop_advancing();
  endtask

  task automatic test_fill_spacing();
    power_up();
    fill_spacing_cases();
    quiesce("fill spacing", 0);
  endtask

  // A last stamp from before a core reset never raises a read after it, even when the time load puts it just ahead
  // of now. While the core waits for that load, with now at 0, the old last stamps are more than 2^46 behind.
  task automatic core_reset_at(logic [47:0] load, int load_delay);
    time_kept = 1;
    time_load_delay = load_delay;
    credit_delay = 2;
    @(negedge clk);
    rst_n = 0;
    wait_cycles(12);
    now_sampled = load;
    rst_n = 1;
    wait_credits(1000);
    time_load_delay = 0;
    wait_transfer_done();
  endtask

  task automatic last_stamp_cases();
    vtmp_request reads[$];
    vtmp_request first;
    vtmp_request second;
    logic [47:0] loaded;
    logic [47:0] base;
    longint beat_edge;
    latency_low = 10;
    latency_high = 40;
    configure(RTT_BUDGET, 32'h400);

    // A read on each pseudo-channel at a time above 2^47. The bench writes TIME_LO only when the low half is not 0,
    // so the load keeps it nonzero.
    loaded = 48'hA000_0000_4000;
    core_reset_at(loaded, 0);
    for (int p = 0; p < 2; p++) void'(new_read(address_for(random_line(), p), loaded + 48'd100 + 48'(p)));
    drain(4000);
    quiesce("last stamp, reads above 2^47", 0);

    // A time load 2000 cycles behind those stamps after 100 cycles at 0
    core_reset_at(loaded - 48'd1900, 100);
    base = now_sampled;
    for (int p = 0; p < 2; p++) reads.push_back(new_read(address_for(random_line(), p), base + 48'd500));
    wait_until_accepted(1000);
    foreach (reads[i]) wait_answered(reads[i], 1000);
    advance_and_wait(16'd499, beat_edge);
    wait_advance_credit(100, "last stamp, one cycle before the stamps");
    foreach (reads[i]) if (reads[i].release_cycle >= 0) fail("last stamp: read released one cycle before its stamp");
    advance_and_wait(16'd1, beat_edge);
    foreach (reads[i]) wait_released(reads[i], 200);
    foreach (reads[i])
      if (reads[i].release_cycle - beat_edge > 6)
        fail($sformatf("last stamp: read %0d on pc %0d released %0d cycles after the beat that reached its stamp",
                       reads[i].id, reads[i].pc, reads[i].release_cycle - beat_edge));
    quiesce("last stamp, time load behind the old stamps", 0);

    // The worked example of the specification, section Stamp arithmetic, across the wrap of now
    core_reset_at(48'hFFFF_FFFF_FF00, 0);
    first = new_read(address_for(random_line(), 0), 48'h0000_0000_0200);
    second = new_read(address_for(random_line(), 0), 48'hFFFF_FFFF_FFF0);
    wait_until_accepted(1000);
    wait_answered(first, 1000);
    wait_answered(second, 1000);
    if (!second.order_error || second.raised_stamp != 48'h200) fail("bench: stamp example, B not raised to 0x200");
    if (model.late_low != 2 || model.late_high != 2) fail("bench: stamp example, late count not exact");
    advance_and_wait(16'd512, beat_edge);
    wait_advance_credit(100, "stamp example, now past the wrap");
    if (now_sampled != 48'h100) fail($sformatf("bench: stamp example, now %h after the wrap", now_sampled));
    if (first.release_cycle >= 0) fail("stamp example: A released with a gap of 256");
    advance_and_wait(16'd256, beat_edge);
    wait_released(second, 200);
    if (first.release_cycle - beat_edge != 4)
      fail($sformatf("stamp example: A released %0d cycles after the beat that made it due, expected 4", first.release_cycle - beat_edge));
    if (second.release_cycle - first.release_cycle != 2)
      fail($sformatf("stamp example: B released %0d cycles after A, expected 2", second.release_cycle - first.release_cycle));
    quiesce("stamp example across the wrap", 0);
    time_kept = 0;
  endtask

  task automatic test_last_stamp();
    power_up();
    last_stamp_cases();
  endtask

  // A single sequential stream offered at 0.4 reads a cycle, whose host round trip is longer than the lead that a
  // window of WINDOW_LINES lines gives it (DR-17). The specification's read-ahead goal is that a sequential stream
  // keeps the receive link full of data that it reads, so we expect every fill to be hit and the stream to be served
  // at 0.4 reads a cycle. The figures are taken over the last reads, once the rings have filled and the proxy's
  // request credits set the stream's rate.
  task automatic test_readahead_lead();
    int stream_reads;
    int first_measured;
    vtmp_request reads[$];
    logic [41:0] line;
    longint start;
    longint window_cycles;
    int measured;
    int demand;
    int fills;
    int wasted;
    real read_rate;
    real demand_rate;
    real fill_rate;
    stream_reads = 4000;
    first_measured = 3000;
    latency_low = 60;
    latency_high = 80;
    void'($value$plusargs("lead_low=%d", latency_low));
    void'($value$plusargs("lead_high=%d", latency_high));
    tx_capacity = 24;
    response_credit_limit = 32;
    power_up();

    // Read k goes at 2.5 k cycles, plus 0 to 2 cycles that do not add up
    advance_auto_low = 300;
    advance_auto_high = 800;
    fill_spacing_check = 1;
    line = random_line();
    start = cycle;
    for (int k = 0; k < stream_reads; k++) begin
      reads.push_back(new_read_from_now(line_address(line + 42'(k)), 48'd20000));
      while (cycle < start + longint'(5 * (k + 1) / 2) + longint'(rng.below(3))) @(negedge clk);
    end
    wait_queue_below(0, 4000);
    drain(8000);
    stop_advancing();
    wait_link_quiet(200);
    fill_spacing_check = 0;

    // Figures over the measured reads, by the cycles of their beats
    window_cycles = reads[stream_reads - 1].beat_cycle - reads[first_measured].beat_cycle;
    measured = stream_reads - first_measured;
    demand = 0;
    fills = 0;
    for (int k = first_measured; k < stream_reads; k++) begin
      if (reads[k].seen_on_link) demand++;
      if (fill_line_count.exists(reads[k].line())) fills += int'(fill_line_count[reads[k].line()]);
    end
    wasted = fills - (measured - demand);
    read_rate = real'(measured - 1) / real'(window_cycles);
    demand_rate = real'(demand) / real'(window_cycles);
    fill_rate = real'(fills) / real'(window_cycles);
    $display("readahead lead: host answers %0d to %0d cycles after the request's header, window lead %0.0f cycles",
             latency_low, latency_high, 2.5 * real'(WINDOW_LINES));
    $display("readahead lead: reads %0d to %0d of the stream, %0d cycles, %0.3f reads a cycle against 0.400 offered",
             first_measured, stream_reads - 1, window_cycles, read_rate);
    $display("readahead lead: %0d demand reads (%0.3f a cycle), %0d hits", demand, demand_rate, measured - demand);
    $display("readahead lead: %0d fills of the measured lines, %0d wasted, %0.3f fills a cycle", fills, wasted, fill_rate);
    $display("readahead lead: answers take %0.2f flits a cycle of the receive link, %0.2f of them fills",
             2.5 * (demand_rate + fill_rate), 2.5 * fill_rate);

    if (wasted > 0 || read_rate < 0.39)
      fail($sformatf("DR-17: %0d of %0d fills wasted and %0.3f reads a cycle, expected no fill wasted and 0.4 reads a cycle",
                     wasted, fills, read_rate));
    quiesce("readahead lead", 0);
  endtask

  task automatic test_smoke();
    power_up();
    advance_auto_low = 100;
    advance_auto_high = 300;
    smoke_traffic(100);
    wait_queue_below(0, 4000);
    drain(4000);
    stop_advancing();
    quiesce("smoke", 0);
  endtask

  task automatic run_named(string name);
    case (name)
      "latency": test_latency();
      "workload": test_workload();
      "late": test_late();
      "ring": test_ring();
      "readahead": test_readahead();
      "readahead_full": test_readahead_full();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb": test_ahb();
      "random": test_random();
      "waiting_reads": test_waiting_reads();
      "link_reset": test_link_reset();
      "time_load": test_time_load();
      "credit_phase": test_credit_phase();
      "fabric_reload": test_fabric_reload();
      "fill_spacing": test_fill_spacing();
      "last_stamp": test_last_stamp();
      "readahead_lead": test_readahead_lead();
      default: test_smoke();
    endcase
  endtask

  // A run may play its test at several seeds (+seeds=1,14,15), each from a new power-up. Every test goes through one
  // call of run_named, because Verilator inlines every test at each call and two calls double the compile's memory.
  task automatic run_test();
    foreach (seeds[i]) begin
      if (i > 0) begin
        seed = seeds[i];
        rng = seeded(seed);
        next_test(test_name);
      end
      run_named(test_name);
    end
  endtask
