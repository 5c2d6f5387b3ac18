// Testbench runs

  localparam int RUN_CYCLE_LIMIT = 60000;

  // bench variables start known even where the simulator fills them at random
  task automatic initialize_bench();
    failures = 0;
    run_over = 0;
    for (int offset = 0; offset < 17; offset++) begin
      offset_hits[offset] = 0;
    end
    clk_edges = 0;
    aclk_edges = 0;
    run_edge = 0;
    reset_low_edges = 0;
    bus_low_edges = 0;
    core_judged = 0;
    bus_judged = 0;
    bus_high_edges = 0;
    core_low_aclk_edges = 0;
    core_high_aclk_edges = 0;
    taken_reset_edge = 0;
    response_held = 0;
    write_pending = 0;
    read_pending = 0;
    bvalid_waiting = 0;
    rvalid_waiting = 0;
    progress_edge = 0;
    watchdog_cycles = 3000;
    stamp_count = 0;
    player_active = 0;
    player_lines = 0;
    generate_stamps = 0;
    generated = 0;
    tile_step = 0;
    tile_x = 0;
    tile_y = 0;
    repeat_percent = 0;
    hot_percent = 0;
    hot_locations = 0;
    offer_valid = 0;
    offer_gap_percent = 0;
    offer_in_reset = 0;
    raster_hold = 0;
    junk_retires = 0;
    retire_open = 0;
    retire_enable = 1;
    credits = 0;
    shade_min = 0;
    shade_max = 8;
    hold_limit = 255;
    holds_predicted = 0;
    stall_exact = 1;
    bus_garbage = 0;
    total_stamps = 0;
    total_tickets = 0;
    total_releases = 0;
    total_retires = 0;
    total_accesses = 0;
    total_errors = 0;
    release_count = 0;
    worst_ticket_latency = 0;
    worst_release_latency = 0;
    window_start = 1 << 30;
    window_end = 1 << 30;
    window_stamps = 0;
    window_retires = 0;
    access_cycles = 8;
    stamp_plan.delete();
    forget_everything();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    raster_valid = 1'b0;
    raster_stamp_x = '0;
    raster_stamp_y = '0;
    raster_quad_mask = '0;
    retire_valid = 1'b0;
    retire_slot = '0;
    bus_idle();
  endtask

  // ---------------------------------------------------------------------
  // waiting

  // resume a quarter cycle after a rising edge, once the monitor has run
  task automatic tick();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      tick();
    end
  endtask

  // stamps stop, and every stamp in flight gets its ticket and release
  task automatic settle();
    generate_stamps = 0;
    while (offer_valid || stamp_plan.size() > 0 || ticket_order.size() > 0
           || release_pending.size() > 0) begin
      tick();
    end
    wait_cycles(24);
  endtask

  // every stamp retired and every credit back
  task automatic drain();
    generate_stamps = 0;
    raster_hold = 0;
    retire_enable = 1;
    while (offer_valid || stamp_plan.size() > 0 || live_count > 0 || credit_owed.size() > 0) begin
      tick();
    end
    wait_cycles(24);
  endtask

  task automatic report_progress(string phase);
    $display("[%0t] %s: %s, %0d stamps, %0d tickets, %0d releases, %0d retires, %0d live",
             $time, test_name, phase, total_stamps, total_tickets, total_releases, total_retires, live_count);
  endtask

  task automatic set_hot(int count);
    hot_locations = count;
    for (int position = 0; position < count; position++) begin
      hot[position] = {12'(random_word()), 12'(random_word())};
    end
  endtask

  // ---------------------------------------------------------------------
  // resets

  // rst_n low for its minimum, 16 clk edges and 4 s_axi_aclk edges, or
  // for some clk edges more. It falls at a random point of a clk cycle, or
  // the given part of an s_axi_aclk cycle after the call.
  task automatic core_reset(input bit keep_offering, input bit junk, input int extra_cycles = 0,
                            input real fall_phase = -1.0);
    int aclk_start;
    if (fall_phase < 0.0) begin
      #(clk_period * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    end else begin
      #(aclk_period * fall_phase);
    end
    offer_in_reset = keep_offering;
    junk_retires = junk;
    if (keep_offering) begin
      stall_exact = 0;
    end
    raster_hold = 0;
    reset_stamp_mark = stamp_count;
    rst_n = 1'b0;
    aclk_start = aclk_edges;
    repeat (CORE_RESET_CLK + extra_cycles) begin
      @(posedge clk);
    end
    while (aclk_edges - aclk_start < CORE_RESET_ACLK) begin
      @(posedge clk);
    end
    #(clk_period * 0.3);
    rst_n = 1'b1;
    offer_in_reset = 0;
  endtask

  // s_axi_aresetn low for its minimum: 8 s_axi_aclk edges and 16 clk edges.
  // It falls at a random or the given part of an s_axi_aclk cycle after the call.
  task automatic bus_reset(input real fall_phase = -1.0);
    int clk_start;
    int aclk_start;
    if (fall_phase < 0.0) begin
      #(aclk_period * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    end else begin
      #(aclk_period * fall_phase);
    end
    s_axi_aresetn = 1'b0;
    clk_start = clk_edges;
    aclk_start = aclk_edges;
    while (aclk_edges - aclk_start < BUS_RESET_ACLK || clk_edges - clk_start < BUS_RESET_CLK) begin
      @(posedge s_axi_aclk);
    end
    #(aclk_period * 0.3);
    s_axi_aresetn = 1'b1;
  endtask

  // both resets fall together and each rises after its own minimum
  task automatic both_resets();
    int clk_start;
    int aclk_start;
    #(clk_period * (0.1 + 0.8 * real'(random_range(0, 99)) / 100.0));
    stall_exact = 0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    clk_start = clk_edges;
    aclk_start = aclk_edges;
    fork
      begin
        while (clk_edges - clk_start < CORE_RESET_CLK || aclk_edges - aclk_start < CORE_RESET_ACLK) begin
          @(posedge clk);
        end
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        while (aclk_edges - aclk_start < BUS_RESET_ACLK || clk_edges - clk_start < BUS_RESET_CLK) begin
          @(posedge s_axi_aclk);
        end
        #(aclk_period * 0.3);
        s_axi_aresetn = 1'b1;
      end
    join
  endtask

  // the core comes back: ready after the table clear and 8 credits
  task automatic wait_core_ready();
    int start;
    start = clk_edges;
    while (!retire_open) begin
      tick();
      if (clk_edges - start > 400) begin
        fail("core not ready 400 cycles after reset");
        return;
      end
    end
    junk_retires = 0;
    if (first_ready_edge == 0 || first_ready_edge > FIRST_CREDIT_EDGE) begin
      fail($sformatf("raster_ready first high at edge %0d after reset, expected %0d to %0d",
                     first_ready_edge, FIRST_READY_EDGE, FIRST_CREDIT_EDGE));
    end
  endtask

  // start from power-up: both resets together at their minimum, then the
  // first register access in the first cycle after they end
  task automatic power_up(input bit random_start);
    realtime start;
    if (random_start) begin
      // drive every input at random, and judge nothing, before the first reset
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
      bus_garbage = 1;
      generate_stamps = 1;
      junk_retires = 1;
      repeat (40) begin
        @(posedge clk);
      end
      generate_stamps = 0;
      fork
        both_resets();
        begin
          @(negedge s_axi_aclk);
          bus_garbage = 0;
          bus_idle();
        end
      join
      stamp_plan.delete();
    end else begin
      rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      while (clk_edges < CORE_RESET_CLK || aclk_edges < BUS_RESET_ACLK) begin
        @(posedge clk);
      end
      #(clk_period * 0.3);
      s_axi_aresetn = 1'b1;
      rst_n = 1'b1;
    end
    check_register(REG_ID, ID_VALUE, "ID after reset");
    wait_core_ready();
    report_progress("core ready");

    // time one write from its acceptance to its response
    start = 0;
    fork
      write_register(REG_HOLD_LIMIT, 32'hFF);
      begin
        @(posedge write_pending);
        start = $realtime;
      end
    join
    access_cycles = int'(($realtime - start) / aclk_period);
    $display("[%0t] %s: a register write takes about %0d s_axi_aclk cycles", $time, test_name, access_cycles);
  endtask

  // ---------------------------------------------------------------------
  // directed cases

  task automatic play_case(string name);
    string stimulus_file;
    string expect_file;
    int stamps;
    int start;
    int freed;
    int members [$];
    stimulus_file = {"tests/cases/", name, "_stimulus.hex"};
    expect_file = {"tests/cases/", name, "_expect.hex"};
    for (int line = 0; line < CASE_LINES; line++) begin
      case_stimulus[line] = '1;
      case_expect[line] = '1;
    end
    $readmemh(stimulus_file, case_stimulus);
    $readmemh(expect_file, case_expect);
    player_lines = case_length(case_stimulus);
    stamps = case_length(case_expect);
    if (player_lines == 0 || stamps == 0) begin
      fail($sformatf("case %s is empty", name));
      return;
    end
    $display("[%0t] %s: case %s, %0d lines, %0d stamps", $time, test_name, name, player_lines, stamps);

    // play it on a quiet design
    settle();
    player_base = stamp_count;
    player_line = 0;
    player_idle = 0;
    player_slipped = 0;
    player_active = 1;
    start = clk_edges;
    while (player_line < player_lines) begin
      tick();
    end
    for (int stamp = 0; stamp < stamps; stamp++) begin
      while (player_base + stamp >= stamp_count || stamp_state[player_base + stamp] != RETIRED) begin
        tick();
        if (clk_edges - start > 20000) begin
          fail($sformatf("case %s: stamp %0d never retired", name, stamp));
          player_active = 0;
          return;
        end
      end
    end
    wait_cycles(16);
    player_active = 0;
    if (player_slipped) begin
      $display("[%0t] %s: case %s slipped behind its schedule, so its ready bits are checked by the scoreboard alone",
               $time, test_name, name);
    end

    // compare with the reference model
    for (int stamp = 0; stamp < stamps; stamp++) begin
      logic [63:0] word;
      int number;
      bit released;
      word = case_expect[stamp];
      number = player_base + stamp;
      released = stamp_release_edge[number] != NONE;
      if (!player_slipped && stamp_ready[number] !== word[63:60]) begin
        fail($sformatf("case %s stamp %0d: ready %b, model %b", name, stamp, stamp_ready[number], word[63:60]));
      end
      if (released != word[59]) begin
        fail($sformatf("case %s stamp %0d: %s on the release port, model %s", name, stamp,
                       either(released, "released", "not released"), either(word[59], "released", "not released")));
      end
      freed = stamp_freed_by[number] == NONE ? 32'hFFFF : stamp_freed_by[number] - player_base;
      if (word[59] && freed != int'(word[47:32])) begin
        fail($sformatf("case %s stamp %0d: freed by stamp %0d, model %0d", name, stamp, freed, word[47:32]));
      end
    end

    // slots freed by one retire leave in round-robin order
    for (int stamp = 0; stamp < stamps; stamp++) begin
      if (!case_expect[stamp][59]) begin
        continue;
      end
      members.delete();
      for (int other = 0; other < stamps; other++) begin
        if (case_expect[other][59] && case_expect[other][47:32] == case_expect[stamp][47:32]) begin
          members.push_back(player_base + other);
        end
      end
      if (members.size() > 1 && members[0] == player_base + stamp) begin
        check_round_robin(members);
      end
    end
  endtask

  // stamps released by one retire come out in slot order after the last released slot
  function automatic void check_round_robin(int members [$]);
    int first;
    int previous;
    int distance [$];
    first = members[0];
    foreach (members[position]) begin
      if (stamp_release_edge[members[position]] < stamp_release_edge[first]) begin
        first = members[position];
      end
    end
    previous = stamp_release_previous[first];
    foreach (members[position]) begin
      distance.push_back((int'(stamp_slot[members[position]]) - previous - 1 + 2 * SLOTS) % SLOTS);
    end
    foreach (members[position]) begin
      foreach (members[other]) begin
        if (distance[position] < distance[other]
            && stamp_release_edge[members[position]] > stamp_release_edge[members[other]]) begin
          fail($sformatf("slot %0d released after slot %0d, against round-robin order from slot %0d",
                         stamp_slot[members[position]], stamp_slot[members[other]], previous));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // workload: one stamp in and one retired every cycle

  task automatic run_workload();
    int in_per_kcycle;
    int retired_per_kcycle;
    power_up(0);
    shade_min = 4;
    shade_max = 40;
    repeat_percent = 3;
    set_hot(0);
    offer_gap_percent = 0;

    // hold retires back at first, so that shader export keeps a backlog
    retire_enable = 0;
    generate_stamps = 1;
    wait_cycles(150);
    retire_enable = 1;
    window_start = clk_edges + 250;
    window_end = window_start + 2000;
    while (clk_edges < window_end) begin
      wait_cycles(500);
      report_progress("traffic");
    end
    drain();
    report_progress("drained");

    in_per_kcycle = (window_stamps * 1000 + 1000) / 2000;
    retired_per_kcycle = (window_retires * 1000 + 1000) / 2000;
    $display("FIGURE stamps_in_per_kcycle %0d", in_per_kcycle);
    $display("FIGURE stamps_retired_per_kcycle %0d", retired_per_kcycle);
    $display("FIGURE ticket_latency_max %0d", worst_ticket_latency);
    $display("FIGURE release_latency_max %0d", worst_release_latency);
    if (in_per_kcycle < 1000 || retired_per_kcycle < 1000) begin
      fail($sformatf("throughput %0d stamps in and %0d retired per 1000 cycles, expected 1000 each",
                     in_per_kcycle, retired_per_kcycle));
    end
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // ordering: directed cases, then hot spots under random traffic

  task automatic run_order();
    power_up(0);
    play_case("order");
    play_case("burst");
    play_case("spacing");
    report_progress("cases done");

    shade_min = 0;
    shade_max = 12;
    repeat_percent = 5;
    set_hot(8);
    hot_percent = 40;
    offer_gap_percent = 10;
    generate_stamps = 1;
    repeat (5) begin
      wait_cycles(500);
      report_progress("hot spots");
    end
    drain();
    check_quiet_registers();
    report_offsets();
  endtask

  // every offset of a retire against the stamp it frees must have been seen
  task automatic report_offsets();
    string line;
    line = "";
    for (int offset = 0; offset < 17; offset++) begin
      line = {line, $sformatf(" %0d:%0d", offset - 8, offset_hits[offset])};
      if (offset_hits[offset] == 0) begin
        fail($sformatf("no retire at offset %0d from the stamp it frees", offset - 8));
      end
    end
    $display("[%0t] %s: retire less stamp edge at one index, with counts:%s", $time, test_name, line);
  endtask

  // ---------------------------------------------------------------------
  // capacity: every slot in use, waiters full, four wakes in one cycle

  task automatic run_capacity();
    int first;
    int anchors;
    int earlier;
    logic [8:0] freed_slot;
    power_up(0);
    shade_min = 0;
    shade_max = 2;

    // fill every slot with stamps at distinct indices
    retire_enable = 0;
    first = stamp_count;
    for (int position = 0; position < SLOTS; position++) begin
      stamp_plan.push_back({12'(12'h200 + position % 32), 12'(12'h040 + position / 32), 4'hF});
    end
    while (stamp_count < first + SLOTS || ticket_order.size() > 0) begin
      tick();
    end
    report_progress("all slots live");

    // one more stamp must wait for a slot
    stamp_plan.push_back({12'h5A5, 12'h0C3, 4'hF});
    wait_cycles(40);
    if (stamp_count != first + SLOTS) begin
      fail("stamp taken while all 512 slots were live");
    end
    raster_hold = 1;
    wait_cycles(4);
    check_register(REG_STATUS, expected_status(), "STATUS with every slot live");
    if (stall_exact) begin
      check_register(REG_STALL_CYCLES, 32'(expect_stall_cycles), "STALL_CYCLES with every slot live");
    end

    // free one slot, and retire it again once the waiting stamp has taken it
    freed_slot = stamp_slot[first];
    inject_kind.push_back(KIND_LEGAL);
    inject_stamp.push_back(first);
    inject_slot.push_back(9'd0);
    raster_hold = 0;
    while (stamp_count < first + SLOTS + 1) begin
      tick();
    end
    wait_cycles(2);
    inject_kind.push_back(KIND_NOT_TICKETED);
    inject_stamp.push_back(NONE);
    inject_slot.push_back(freed_slot);
    while (ticket_order.size() > 0) begin
      tick();
    end
    if (stamp_slot[first + SLOTS] !== freed_slot) begin
      fail($sformatf("stamp after the free took slot %0d, but only slot %0d was free",
                     stamp_slot[first + SLOTS], freed_slot));
    end
    retire_enable = 1;
    drain();
    check_quiet_registers();
    report_progress("slots done");

    // waiters full: eight anchors, then a waiting stamp for every waiter of bank 0
    retire_enable = 0;
    first = stamp_count;
    anchors = 8;
    for (int anchor = 0; anchor < anchors; anchor++) begin
      stamp_plan.push_back({12'(12'h300 + anchor), 12'h090, 4'hF});
    end
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      stamp_plan.push_back({12'(12'h300 + waiter % anchors), 12'h090, 4'h1});
    end
    stamp_plan.push_back({12'h300, 12'h090, 4'h1});
    while (stamp_count < first + anchors + WAITERS || ticket_order.size() > 0) begin
      tick();
      if (clk_edges - progress_edge > 200) begin
        fail($sformatf("ingress stalled with %0d of %0d waiters in use",
                       stamp_count - first - anchors, WAITERS));
        break;
      end
    end
    wait_cycles(50);
    if (stamp_count != first + anchors + WAITERS) begin
      fail("stamp taken while bank 0 had every waiter in use");
    end
    raster_hold = 1;
    wait_cycles(4);
    check_register(REG_WAITERS, expected_waiters(), "WAITERS with bank 0 full");
    check_register(REG_STATUS, expected_status(), "STATUS with bank 0 full");
    report_progress("waiters full");

    // retires drain the waiters, and the held stamp goes in
    raster_hold = 0;
    retire_enable = 1;
    earlier = clk_edges;
    while (stamp_count < first + anchors + WAITERS + 1) begin
      tick();
      if (clk_edges - earlier > 1000) begin
        fail("ingress did not recover after the waiters drained");
        break;
      end
    end
    drain();
    report_progress("waiters drained");

    // four wakes from one retire, in six rounds after varied traffic
    for (int round = 0; round < 6; round++) begin
      logic [11:0] x;
      int anchor;
      int members [$];
      set_hot(4);
      hot_percent = 50;
      generate_stamps = 1;
      wait_cycles(60 + 17 * round);
      drain();
      retire_enable = 0;
      x = 12'(12'h700 + round);
      anchor = stamp_count;
      stamp_plan.push_back({x, 12'h2F0, 4'hF});
      for (int quad = 0; quad < 4; quad++) begin
        stamp_plan.push_back({x, 12'h2F0, 4'(1 << ((quad + round) % 4))});
      end
      settle();
      inject_kind.push_back(KIND_LEGAL);
      inject_stamp.push_back(anchor);
      inject_slot.push_back(9'd0);
      wait_cycles(30);
      members.delete();
      for (int quad = 1; quad <= 4; quad++) begin
        members.push_back(anchor + quad);
        if (stamp_release_edge[anchor + quad] == NONE) begin
          fail($sformatf("round %0d: stamp %0d not released", round, anchor + quad));
        end
      end
      check_round_robin(members);
      drain();
    end
    report_progress("four wakes done");
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // wrap hold with a lowered limit

  // A held quad may be compared with a new limit as soon as the write is
  // sent, so the bench takes the new limit from then on. Stamps must not be
  // sent while the limit falls.
  task automatic set_hold_limit(int value);
    hold_limit = value == 0 ? 1 : value;
    for (int bank = 0; bank < 4; bank++) begin
      int owner;
      int older;
      int number;
      owner = hold_owner[bank];
      if (owner == NONE || stamp_unblock[owner][bank] != NONE) begin
        continue;
      end
      older = 0;
      number = stamp_pred[owner][bank];
      while (number != NONE && stamp_state[number] != RETIRED) begin
        older++;
        number = stamp_pred[number][bank];
      end
      if (older < hold_limit) begin
        stamp_unblock[owner][bank] = clk_edges;
      end
    end
    write_register(REG_HOLD_LIMIT, 32'(value));
    wait_cycles(HOLD_LIMIT_SETTLE + 2);
  endtask

  task automatic run_hold();
    int anchor;
    int earlier;
    logic [31:0] data;
    power_up(0);
    shade_min = 0;
    shade_max = 8;

    // a write of 0 stores 1
    set_hold_limit(0);
    check_register(REG_HOLD_LIMIT, 32'h1, "HOLD_LIMIT after a write of 0");

    // one held quad stops every ticket behind it
    retire_enable = 0;
    anchor = stamp_count;
    stamp_plan.push_back({12'h123, 12'h456, 4'hF});
    settle();
    stamp_plan.push_back({12'h123, 12'h456, 4'h1});
    stamp_plan.push_back({12'h321, 12'h654, 4'hF});
    wait_cycles(40);
    if (ticket_order.size() != 2) begin
      fail($sformatf("%0d tickets came out behind a held quad", 2 - ticket_order.size()));
    end
    check_register(REG_STATUS, expected_status() | 32'h8, "STATUS while a bank holds a quad");
    read_register(REG_HOLD_CYCLES, data);
    if (data == 0) begin
      fail("HOLD_CYCLES is 0 while a bank holds a quad");
    end
    inject_kind.push_back(KIND_LEGAL);
    inject_stamp.push_back(anchor);
    inject_slot.push_back(9'd0);
    settle();
    retire_enable = 1;
    drain();
    report_progress("hold ended by a retire");

    // a raised limit lets the held quad go on as a waiter
    retire_enable = 0;
    anchor = stamp_count;
    stamp_plan.push_back({12'h124, 12'h457, 4'hF});
    settle();
    stamp_plan.push_back({12'h124, 12'h457, 4'h2});
    wait_cycles(30);
    if (ticket_order.size() != 1) begin
      fail("ticket came out for a held quad");
    end
    earlier = clk_edges;
    set_hold_limit(2);
    while (ticket_order.size() > 0) begin
      tick();
    end
    if (stamp_ticket_edge[anchor + 1] > earlier + 40 || stamp_ready[anchor + 1] != 4'hD) begin
      fail($sformatf("held quad after the limit was raised: ticket at edge %0d, %0d after the write began, ready %b",
                     stamp_ticket_edge[anchor + 1], stamp_ticket_edge[anchor + 1] - earlier, stamp_ready[anchor + 1]));
    end
    retire_enable = 1;
    drain();
    report_progress("hold ended by a new limit");

    // limit 1: A, B and C at one index back to back, each ticketed after the retire before it
    set_hold_limit(1);
    retire_enable = 0;
    anchor = stamp_count;
    repeat (3) begin
      stamp_plan.push_back({12'h135, 12'h246, 4'hF});
    end
    wait_cycles(40);
    if (ticket_order.size() != 2) begin
      fail($sformatf("%0d of B and C ticketed with A outstanding at hold limit 1", 2 - ticket_order.size()));
    end
    for (int step = 1; step < 3; step++) begin
      retire_one(anchor + step - 1);
      earlier = clk_edges;
      while (stamp_ticket_edge[anchor + step] == NONE && clk_edges - earlier < 100) begin
        tick();
      end
      if (stamp_ticket_edge[anchor + step] <= last_retire_edge[0][stamp_index[anchor]]) begin
        fail($sformatf("stamp %0d ticketed at edge %0d, not after the retire before it at edge %0d",
                       anchor + step, stamp_ticket_edge[anchor + step], last_retire_edge[0][stamp_index[anchor]]));
      end
      if (step == 1) begin
        wait_cycles(20);
        if (stamp_ticket_edge[anchor + 2] != NONE) begin
          fail("C ticketed while B was outstanding at hold limit 1");
        end
      end
    end
    retire_one(anchor + 2);
    retire_enable = 1;
    drain();
    report_progress("A, B and C at hold limit 1 done");

    // bank 0 holds a quad while the other banks go on, until bank 0's credits are gone
    retire_enable = 0;
    location_cursor = 1024;
    anchor = stamp_count;
    stamp_plan.push_back({12'h136, 12'h247, 4'hF});
    settle();
    stamp_plan.push_back({12'h136, 12'h247, 4'h1});
    repeat (24) begin
      stamp_plan.push_back({fresh_location(), 4'hE});
    end
    wait_cycles(60);
    if (ticket_order.size() != stamp_count - anchor - 1) begin
      fail($sformatf("%0d tickets came out behind the quad held in bank 0",
                     stamp_count - anchor - 1 - ticket_order.size()));
    end
    if (stamp_plan.size() == 0) begin
      fail("every stamp taken while bank 0 held a quad");
    end
    raster_hold = 1;
    wait_cycles(4);
    check_register(REG_STATUS, expected_status() | 32'h8, "STATUS while bank 0 holds a quad");
    raster_hold = 0;
    report_progress($sformatf("%0d stamps taken behind the quad held in bank 0", stamp_count - anchor - 1));
    retire_one(anchor);
    retire_enable = 1;
    drain();
    report_progress("bank 0 held alone done");

    // hot spots at limits 1, 2 and 3
    for (int limit = 1; limit <= 3; limit++) begin
      set_hold_limit(limit);
      set_hot(4);
      hot_percent = 30;
      repeat_percent = 5;
      offer_gap_percent = 20;
      generate_stamps = 1;
      wait_cycles(1200);
      drain();
      report_progress($sformatf("hot spots at hold limit %0d, %0d holds predicted", limit, holds_predicted));
    end
    if (holds_predicted == 0) begin
      fail("no hold was reached");
    end

    // back to the reset limit: the hold counter stops
    set_hold_limit(255);
    read_register(REG_HOLD_CYCLES, data);
    if (data == 0) begin
      fail("HOLD_CYCLES is 0 after holds");
    end
    write_register(REG_HOLD_CYCLES, 32'h0);
    set_hot(4);
    generate_stamps = 1;
    wait_cycles(600);
    drain();
    check_register(REG_HOLD_CYCLES, 32'h0, "HOLD_CYCLES at the reset limit");
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // registers and protocol errors

  task automatic run_registers();
    logic [31:0] data;
    int first;
    int earlier;
    logic [11:0] unmapped [5];
    power_up(0);
    shade_min = 0;
    shade_max = 4;

    // reset values and the map
    check_quiet_registers();
    check_register(REG_HOLD_CYCLES, 32'h0, "HOLD_CYCLES");
    unmapped = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[position]) begin
      read_register(unmapped[position], data);
      write_register(unmapped[position], 32'hFFFF_FFFF);
    end
    check_register(12'h001, ID_VALUE, "ID at offset 1");
    check_register(12'h003, ID_VALUE, "ID at offset 3");
    write_register(12'h006, 32'h3);
    check_register(12'h005, 32'h3, "CTRL at offset 5");

    // read-only registers keep their values
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_WAITERS, 32'hFFFF_FFFF);
    check_quiet_registers();
    report_progress("register map done");

    // byte strobes, fields and the hold limit floor
    write_register(REG_HASH_KEY, 32'hFFFF_FFFF, 4'b0001);
    check_register(REG_HASH_KEY, expect_hash_key, "HASH_KEY after byte 0");
    write_register(REG_HASH_KEY, 32'hFFFF_FFFF, 4'b0010);
    check_register(REG_HASH_KEY, expect_hash_key, "HASH_KEY after byte 1");
    write_register(REG_HASH_KEY, 32'h0, 4'b1101);
    check_register(REG_HASH_KEY, expect_hash_key, "HASH_KEY after bytes 0, 2 and 3");
    write_register(REG_HOLD_LIMIT, 32'h0);
    check_register(REG_HOLD_LIMIT, 32'h1, "HOLD_LIMIT after a write of 0");
    write_register(REG_HOLD_LIMIT, 32'h37, 4'b0010);
    check_register(REG_HOLD_LIMIT, 32'h1, "HOLD_LIMIT after a write without byte 0");
    write_register(REG_HOLD_LIMIT, 32'h1FE);
    check_register(REG_HOLD_LIMIT, 32'hFE, "HOLD_LIMIT");
    write_register(REG_HOLD_LIMIT, 32'hFF);
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    check_register(REG_CTRL, 32'h3, "CTRL");

    // every handshake order, with slow response ready
    for (int style = 0; style < 4; style++) begin
      write_register(REG_HASH_KEY, random_word(), 4'hF, style);
      check_register(REG_HASH_KEY, expect_hash_key, "HASH_KEY", style[0]);
    end

    // a write and a read offered together: the write goes first
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] value;
      value = random_word() & 32'h7FF;
      fork
        write_register(REG_HASH_KEY, value);
        read_register(REG_ID, data);
      join
      if (data !== ID_VALUE) begin
        fail($sformatf("ID reads %08h beside a write", data));
      end
    end
    write_register(REG_HASH_KEY, 32'h0);
    report_progress("strobes and handshakes done");

    // ingress enable and the stall counter
    raster_hold = 1;
    write_register(REG_CTRL, 32'h2);
    write_register(REG_STALL_CYCLES, 32'h1234_5678, 4'b0000);
    stamp_plan.push_back({12'h010, 12'h020, 4'hF});
    first = stamp_count;
    raster_hold = 0;
    wait_cycles(30);
    raster_hold = 1;
    if (stamp_count != first) begin
      fail("stamp taken with INGRESS_EN at 0");
    end
    check_register(REG_STALL_CYCLES, 32'(expect_stall_cycles), "STALL_CYCLES with ingress off");
    if (expect_stall_cycles < 25) begin
      fail("bench: too few stall cycles offered");
    end
    write_register(REG_CTRL, 32'h0);
    raster_hold = 0;
    wait_cycles(20);
    raster_hold = 1;
    check_register(REG_STALL_CYCLES, 32'(expect_stall_cycles), "STALL_CYCLES with COUNT_EN at 0");
    write_register(REG_CTRL, 32'h3);
    raster_hold = 0;
    drain();
    if (stamp_count != first + 1) begin
      fail("stamp not taken after INGRESS_EN returned to 1");
    end
    report_progress("ingress enable done");

    // protocol errors from the reference model's case
    play_case("errors");
    check_quiet_registers();

    // a retire of a slot that was never handed out
    settle();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_owner[slot] == NONE) begin
        inject_kind.push_back(KIND_FREE);
        inject_stamp.push_back(NONE);
        inject_slot.push_back(9'(slot));
        break;
      end
    end
    wait_cycles(10);

    // a retire of a waiting stamp, then waiters seen in the register
    retire_enable = 0;
    first = stamp_count;
    stamp_plan.push_back({12'h444, 12'h111, 4'hF});
    stamp_plan.push_back({12'h444, 12'h111, 4'h6});
    stamp_plan.push_back({12'h444, 12'h111, 4'h8});
    settle();
    inject_kind.push_back(KIND_NOT_RELEASED);
    inject_stamp.push_back(NONE);
    inject_slot.push_back(stamp_slot[first + 1]);
    wait_cycles(10);
    check_quiet_registers();

    // write clears, whatever the data and strobes
    write_register(REG_ERROR_COUNT, random_word(), 4'(random_word()));
    write_register(REG_ERROR_LAST, random_word(), 4'b0000);
    check_register(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT after a write");
    check_register(REG_ERROR_LAST, 32'h0, "ERROR_LAST after a write");
    report_progress("protocol errors done");

    // a new hash key waits for the live slots to retire
    write_register(REG_HASH_KEY, 32'h2A5);
    check_register(REG_HASH_KEY, 32'h2A5, "HASH_KEY with slots live");
    check_register(REG_STATUS, expected_status(), "STATUS with a key pending");
    earlier = stamp_count;
    stamp_plan.push_back({12'h444, 12'h111, 4'hF});
    wait_cycles(30);
    if (stamp_count != earlier) begin
      fail("stamp taken while a hash key change was pending");
    end
    retire_enable = 1;
    while (stamp_count == earlier) begin
      tick();
      if (clk_edges - progress_edge > 500) begin
        fail("ingress did not resume after the live slots retired");
        break;
      end
    end
    drain();
    check_quiet_registers();
    report_progress("hash key change done");

    key_against_first_stamp();
    check_quiet_registers();
    key_against_stamp_in_flight();
    check_quiet_registers();

    // register reads beside traffic
    set_hot(6);
    hot_percent = 30;
    repeat_percent = 5;
    offer_gap_percent = 5;
    generate_stamps = 1;
    for (int access = 0; access < 60; access++) begin
      logic [11:0] address;
      address = 12'(4 * random_range(0, 11));
      read_register(address, data, access[0]);
      case (address)
        REG_ID: if (data !== ID_VALUE) fail($sformatf("ID reads %08h", data));
        REG_CTRL: if (data !== expect_ctrl) fail($sformatf("CTRL reads %08h", data));
        REG_HASH_KEY: if (data !== expect_hash_key) fail($sformatf("HASH_KEY reads %08h", data));
        REG_HOLD_LIMIT: if (data !== expect_hold_limit) fail($sformatf("HOLD_LIMIT reads %08h", data));
        default: ;
      endcase
    end
    drain();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // core reset

  // A read answered before rst_n rises was carried out before the reset, so
  // it returns the value from then. One answered later may have been carried
  // out after the reset and return the reset value instead.
  function automatic void check_read_across_reset(logic [31:0] data, logic [31:0] old_value,
                                                  logic [31:0] reset_value, string what);
    if (read_answer_in_reset || read_answer_time < core_fall_time) begin
      if (data !== old_value) begin
        fail($sformatf("%s answered %s with %08h, expected %08h", what,
                       either(read_answer_in_reset, "while rst_n was low", "before the reset"), data, old_value));
      end
    end else if (data !== old_value && data !== reset_value) begin
      fail($sformatf("%s answered after the reset with %08h, expected %08h or %08h", what, data, old_value,
                     reset_value));
    end
  endfunction

  // An access across a core reset is answered. A write made before the
  // reset is cleared by it.
  task automatic core_reset_during_access(int half_cycles, bit read);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    logic [7:0] value;
    value = 8'(8'hC0 + half_cycles);
    write_register(REG_HOLD_LIMIT, 32'hC8);
    fork
      begin
        if (read) begin
          bus_read(REG_HOLD_LIMIT, 0, data, response, done);
        end else begin
          bus_write(REG_HOLD_LIMIT, 32'(value), 4'hF, 0, response, done);
        end
      end
      begin
        if (read) begin
          @(posedge read_pending);
        end else begin
          @(posedge write_pending);
        end
        #(aclk_period * half_cycles / 2.0);
        core_reset(0, 0);
      end
    join
    if (!done || response !== OKAY) begin
      fail($sformatf("%s across a core reset %0d half cycles in: done %b, response %0d",
                     either(read, "read", "write"), half_cycles, done, response));
    end
    if (read && done) begin
      check_read_across_reset(data, 32'hC8, 32'hFF,
                              $sformatf("read of HOLD_LIMIT across a core reset %0d half cycles in", half_cycles));
    end
    wait_core_ready();
    read_register(REG_HOLD_LIMIT, data);
    if (!read && data !== 32'hFF && data !== 32'(value)) begin
      fail($sformatf("HOLD_LIMIT %08h after a write across a core reset, expected %08h or %08h",
                     data, 32'hFF, value));
    end
    if (read && data !== 32'hFF) begin
      fail($sformatf("HOLD_LIMIT %08h after a core reset", data));
    end
    expect_hold_limit = data;
  endtask

  // rst_n falls in the middle of the given quarter of an s_axi_aclk cycle,
  // counted from a read's address handshake. The register bus side takes
  // the reset two edges late, so it can still answer from an acknowledge
  // given before the reset, and the read data must be from before it too.
  task automatic read_across_core_reset(int quarter, inout int answered_in_reset);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    logic [31:0] value;
    string what;
    what = $sformatf("read of HOLD_LIMIT with rst_n falling in quarter %0d after its address", quarter);
    value = 32'(8'h80 + quarter);
    write_register(REG_HOLD_LIMIT, value);
    fork
      bus_read(REG_HOLD_LIMIT, 0, data, response, done);
      begin
        @(posedge read_pending);
        core_reset(0, 0, 0, (real'(quarter) + 0.5) / 4.0);
      end
    join
    if (!done || response !== OKAY) begin
      fail($sformatf("%s: done %b, response %0d", what, done, response));
    end else begin
      check_read_across_reset(data, value, 32'hFF, what);
      if (read_answer_in_reset) begin
        answered_in_reset++;
      end
    end
    wait_core_ready();
    note_progress();
  endtask

  // The register bus sees rst_n through two flops, so an access offered at
  // the first or second s_axi_aclk edge at which rst_n is low is taken at the
  // next edge, and one offered later is taken only after the reset. The clk
  // side carries it out once the reset has ended, so a read returns the value
  // from after the reset and a write takes effect.
  task automatic access_at_core_reset_edge(int offer_edge, real fall_phase, bit read);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    logic [7:0] value;
    string what;
    what = $sformatf("%s offered at edge %0d of a core reset that falls %0.2f of a cycle after an edge",
                     either(read, "read", "write"), offer_edge, fall_phase);
    value = 8'(random_range(8'hC0, 8'hFE));
    if (read) begin
      write_register(REG_HOLD_LIMIT, 32'(value));
    end

    // The four-phase handshake of the last access ends after its response,
    // so the bus rests for an access time first. Edge 0 is the last at
    // which rst_n is high.
    repeat (access_cycles) begin
      @(posedge s_axi_aclk);
    end
    taken_reset_edge = NONE;
    fork
      core_reset(0, 0, 0, fall_phase);
      begin
        repeat (offer_edge - 1) begin
          @(posedge s_axi_aclk);
        end
        if (read) begin
          bus_read(REG_HOLD_LIMIT, 0, data, response, done);
        end else begin
          bus_write(REG_HOLD_LIMIT, 32'(value), 4'hF, 0, response, done);
        end
      end
    join

    // check the edge of the take and the answer
    if (offer_edge + 1 > CORE_RESET_TAKE_ACLK) begin
      if (taken_reset_edge != 0) begin
        fail($sformatf("%s taken at edge %0d, expected after the reset", what, taken_reset_edge));
      end
    end else if (taken_reset_edge == 0) begin
      fail($sformatf("%s taken after the reset, expected at edge %0d", what, offer_edge + 1));
    end else if (taken_reset_edge != offer_edge + 1) begin
      fail($sformatf("%s taken at edge %0d, expected at edge %0d", what, taken_reset_edge, offer_edge + 1));
    end
    if (!done || response !== OKAY) begin
      fail($sformatf("%s: done %b, response %0d", what, done, response));
    end
    if (read && done && data !== 32'hFF) begin
      fail($sformatf("%s returned %08h, expected the value after the reset, %08h", what, data, 32'hFF));
    end

    // read it back once the core is ready
    wait_core_ready();
    expect_hold_limit = read ? 32'hFF : 32'(value);
    check_register(REG_HOLD_LIMIT, expect_hold_limit, {"HOLD_LIMIT after a ", what});
    stamp_plan.push_back({12'(random_word()), 12'(random_word()), 4'hF});
    drain();
  endtask

  // One retire wakes a quad in every bank, with 80 other slots live, and the
  // core reset falls the given number of edges after its transfer. No
  // release may follow the reset, and the location must be ready once the
  // tables are clear.
  task automatic core_reset_behind_retire(int offset, int extra_cycles);
    int anchor;
    int first;
    logic [23:0] location;
    retire_enable = 0;
    add_ready_stamps(80, "slots live before a reset behind a retire");
    location = fresh_location();
    anchor = stamp_count;
    stamp_plan.push_back({location, 4'hF});
    for (int quad = 0; quad < 4; quad++) begin
      stamp_plan.push_back({location, 4'(1 << quad)});
    end
    settle();

    // send the retire and reset behind it
    inject_retire(anchor);
    while (inject_kind.size() > 0) begin
      tick();
    end
    wait_cycles(offset);
    core_reset(0, 0, extra_cycles);
    wait_core_ready();

    // check the location after the clear
    first = stamp_count;
    stamp_plan.push_back({location, 4'hF});
    retire_enable = 1;
    drain();
    if (stamp_count != first + 1 || stamp_ready[first] != 4'hF) begin
      fail($sformatf("location of a reset behind a retire %0d edges in not ready after the reset", offset));
    end
  endtask

  task automatic run_core_reset();
    int first;
    int remembered;
    int answered;
    power_up(0);
    shade_min = 0;
    shade_max = 20;

    // mid-traffic, with stamps offered and junk retires sent through the reset
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] status;
      shade_min = 0;
      shade_max = 20;
      set_hot(6);
      hot_percent = 40;
      repeat_percent = 5;
      offer_gap_percent = 5;
      generate_stamps = 1;
      wait_cycles(400 + 37 * trial);

      // locations with quads outstanding must be ready after the reset
      generate_stamps = 0;
      remembered = 0;
      for (int number = stamp_count - 1; number >= 0 && remembered < 12; number--) begin
        if (stamp_state[number] inside {SENT, WAITING, RUNNABLE} && stamp_mask[number] != 0) begin
          stamp_plan.push_back({stamp_x[number], stamp_y[number], 4'hF});
          remembered++;
        end
      end

      // a register read in flight or offered during the reset, and a status
      // read offered as the reset ends, while the tables are still clearing
      raster_hold = 1;
      offer_gap_percent = 0;
      shade_max = 0;
      fork
        begin
          if (trial == 1) begin
            wait (!rst_n);
          end
          check_register(REG_ID, ID_VALUE, "ID read across a core reset");
        end
        begin
          core_reset(1, 1);
          read_register(REG_STATUS, status);
          if (run_edge < FIRST_READY_EDGE - 16 && status !== 32'h2) begin
            fail($sformatf("STATUS reads %08h at edge %0d after a core reset, expected %08h",
                           status, run_edge, 32'h2));
          end
        end
      join
      first = reset_stamp_mark;
      wait_core_ready();
      if (stamp_count == first) begin
        fail("no stamp taken after the core reset");
      end else if (stamp_edge[first] - (clk_edges - run_edge) != first_ready_edge) begin
        fail($sformatf("first stamp after reset taken at edge %0d, raster_ready first high at %0d",
                       stamp_edge[first] - (clk_edges - run_edge), first_ready_edge));
      end
      wait_cycles(4);
      if (stamp_ticket_edge[first] - (clk_edges - run_edge) < initial_credit_edge + RETIRE_CREDITS
          && first_retire_edge != initial_credit_edge + RETIRE_CREDITS) begin
        fail($sformatf("first retire after reset at edge %0d, not in the cycle after the last credit at %0d",
                       first_retire_edge, initial_credit_edge + RETIRE_CREDITS - 1));
      end
      report_progress($sformatf("core reset in traffic, %0d locations rechecked", remembered));
      shade_max = 20;
      generate_stamps = 1;
      wait_cycles(200);
      drain();
    end
    stall_exact = 0;
    check_quiet_registers();

    // in each half cycle of a register access crossing the clocks
    for (int half_cycles = 0; half_cycles <= 2 * access_cycles + 2; half_cycles++) begin
      core_reset_during_access(half_cycles, half_cycles % 3 == 1);
      stamp_plan.push_back({12'(random_word()), 12'(random_word()), 4'hF});
      stamp_plan.push_back({12'(random_word()), 12'(random_word()), 4'hF});
      drain();
    end
    report_progress("core resets across register accesses done");

    // a read with rst_n falling in each quarter cycle of the eight after its address
    answered = 0;
    for (int quarter = 0; quarter < 32; quarter++) begin
      read_across_core_reset(quarter, answered);
    end
    report_progress($sformatf("reads across a core reset done, %0d of 32 answered while rst_n was low", answered));

    // offer accesses at the first two edges of a core reset and at the fourth,
    // at four points of its fall
    for (int phase = 0; phase < 4; phase++) begin
      real fall_phase;
      fall_phase = 0.15 + 0.25 * phase;
      access_at_core_reset_edge(1, fall_phase, 0);
      access_at_core_reset_edge(2, fall_phase, 0);
      access_at_core_reset_edge(1 + phase % 2, fall_phase, 1);
      access_at_core_reset_edge(4, fall_phase, phase % 2);
      report_progress($sformatf("accesses at the first edges of a core reset falling %0.2f of a cycle after an edge",
                                fall_phase));
    end
    write_register(REG_HOLD_LIMIT, 32'hFF);
    report_progress("accesses at the first edges of a core reset done");

    // at each edge of a retire's path to its releases, at two reset lengths
    for (int extra_cycles = 0; extra_cycles < 2; extra_cycles++) begin
      for (int offset = 0; offset < 14; offset++) begin
        core_reset_behind_retire(offset, extra_cycles);
      end
    end
    report_progress("core resets behind a retire done");
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // register bus reset

  // a write may take effect or be lost, its response is lost, and the
  // first access after the reset works
  task automatic bus_reset_during_access(int half_cycles, bit read, bit both);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    bit done;
    logic [7:0] value;
    value = 8'(8'hC0 + half_cycles);
    old_value = expect_hold_limit;
    fork
      begin
        if (read) begin
          bus_read(REG_ID, 0, data, response, done);
        end else begin
          bus_write(REG_HOLD_LIMIT, 32'(value), 4'hF, 0, response, done);
        end
      end
      begin
        if (read) begin
          @(posedge read_pending);
        end else begin
          @(posedge write_pending);
        end
        #(aclk_period * half_cycles / 2.0);
        if (both) begin
          both_resets();
        end else begin
          bus_reset();
        end
      end
    join
    if (done && response !== OKAY) begin
      fail($sformatf("%s answered with response %0d beside a register bus reset",
                     either(read, "read", "write"), response));
    end
    if (both) begin
      old_value = 32'hFF;
    end
    read_register(REG_HOLD_LIMIT, data);
    if (!read && data !== old_value && data !== 32'(value)) begin
      fail($sformatf("HOLD_LIMIT %08h after a write across a register bus reset, expected %08h or %08h",
                     data, old_value, value));
    end
    if (read && data !== old_value) begin
      fail($sformatf("HOLD_LIMIT %08h after a register bus reset, expected %08h", data, old_value));
    end

    // after a core reset the write may still land, so read again once it is ready
    if (both) begin
      wait_core_ready();
      read_register(REG_HOLD_LIMIT, data);
      if (data !== old_value && data !== 32'(value)) begin
        fail($sformatf("HOLD_LIMIT %08h after both resets, expected %08h or %08h", data, old_value, value));
      end
    end
    expect_hold_limit = data;
  endtask

  // A response that waits for its ready when s_axi_aresetn falls must be
  // withdrawn from the first edge of the reset. The access was carried out.
  task automatic bus_reset_under_response(bit read, real fall_phase);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    logic [7:0] value;
    value = 8'(random_range(8'hC0, 8'hFE));
    if (read) begin
      write_register(REG_HOLD_LIMIT, 32'(value));
    end
    response_held = 1;
    fork
      begin
        if (read) begin
          bus_read(REG_HOLD_LIMIT, 0, data, response, done);
        end else begin
          bus_write(REG_HOLD_LIMIT, 32'(value), 4'hF, 0, response, done);
        end
      end

      // hold the response for three edges, then reset
      begin
        int held_edges;
        held_edges = 0;
        while (held_edges < 3) begin
          @(posedge s_axi_aclk);
          if ((read ? seen_rvalid : seen_bvalid) === 1'b1) begin
            held_edges++;
          end
        end
        bus_reset(fall_phase);
      end
    join
    response_held = 0;
    if (done) begin
      fail($sformatf("%s with its ready held low was answered", either(read, "read", "write")));
    end
    check_register(REG_HOLD_LIMIT, 32'(value), $sformatf("HOLD_LIMIT after a bus reset under a %s response",
                                                         either(read, "read", "write")));
    expect_hold_limit = 32'(value);
  endtask

  task automatic run_bus_reset();
    power_up(0);
    shade_min = 0;
    shade_max = 16;
    set_hot(6);
    hot_percent = 20;
    repeat_percent = 5;
    offer_gap_percent = 10;
    generate_stamps = 1;

    // register bus reset alone, in traffic, through each half cycle of an access
    for (int half_cycles = 0; half_cycles <= 2 * access_cycles + 2; half_cycles++) begin
      bus_reset_during_access(half_cycles, 0, 0);
      bus_reset_during_access(half_cycles, 1, 0);
      wait_cycles(10);
    end
    report_progress("register bus resets done");

    // hold a response as the reset falls, at four points of an s_axi_aclk cycle
    for (int phase = 0; phase < 4; phase++) begin
      bus_reset_under_response(0, 0.1 + 0.25 * phase);
      bus_reset_under_response(1, 0.1 + 0.25 * phase);
      report_progress($sformatf("register bus resets under a held response, falling %0.2f of a cycle after an edge",
                                0.1 + 0.25 * phase));
    end
    write_register(REG_HOLD_LIMIT, 32'hFF);
    report_progress("register bus resets under a held response done");

    // both resets together, in traffic and during a write
    for (int trial = 0; trial < 3; trial++) begin
      bus_reset_during_access(2 * trial + 1, 0, 1);
      generate_stamps = 1;
      wait_cycles(100);
    end
    report_progress("resets together done");
    drain();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // random start: nothing known earlier the first reset

  task automatic run_random_start();
    power_up(1);

    // a write in flight at the reset may land after it, so set every register again
    write_register(REG_CTRL, 32'h3);
    write_register(REG_HASH_KEY, 32'h0);
    write_register(REG_HOLD_LIMIT, 32'hFF);
    settle();
    write_register(REG_STALL_CYCLES, 32'h0);
    write_register(REG_ERROR_COUNT, 32'h0);
    write_register(REG_ERROR_LAST, 32'h0);
    check_quiet_registers();

    shade_min = 0;
    shade_max = 30;
    set_hot(5);
    hot_percent = 25;
    repeat_percent = 5;
    offer_gap_percent = 15;
    generate_stamps = 1;
    for (int access = 0; access < 40; access++) begin
      logic [31:0] data;
      logic [8:0] slot;
      read_register(access[0] ? REG_ID : REG_CTRL, data, access[1]);
      if (data !== (access[0] ? ID_VALUE : expect_ctrl)) begin
        fail($sformatf("%s reads %08h in traffic", either(access[0], "ID", "CTRL"), data));
      end
      wait_cycles(random_range(10, 60));

      // A retire of a slot that shader export doesn't hold is sent only with
      // no stamp in flight, since a slot taken but not yet ticketed is
      // invisible here and may be joined by the time the retire is looked up.
      slot = 9'(random_word());
      if (access % 4 == 3 && slot_owner[slot] == NONE) begin
        raster_hold = 1;
        while (ticket_order.size() > 0) begin
          tick();
        end
        if (slot_owner[slot] == NONE) begin
          inject_kind.push_back(KIND_FREE);
          inject_stamp.push_back(NONE);
          inject_slot.push_back(slot);
        end
        wait_cycles(2);
        raster_hold = 0;
      end
    end
    report_progress("traffic done");
    drain();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // slots: every slot and waiter entry in use, held in place by live slots

  int location_cursor;

  function automatic void shuffle(ref int numbers [$]);
    for (int position = numbers.size() - 1; position > 0; position--) begin
      int other;
      int value;
      other = random_range(0, position);
      value = numbers[position];
      numbers[position] = numbers[other];
      numbers[other] = value;
    end
  endfunction

  // a location whose index has no quad outstanding in any bank, and
  // optionally a given value in one index bit
  function automatic logic [23:0] fresh_location(int index_bit = NONE, bit index_value = 0);
    logic [11:0] x;
    logic [11:0] y;
    logic [10:0] index;
    for (int attempt = 0; attempt < INDICES; attempt++) begin
      index = 11'(location_cursor);
      location_cursor = (location_cursor + 1) % INDICES;
      if (index_bit != NONE && index[index_bit] != index_value) begin
        continue;
      end
      if (outstanding[0][index] == 0 && outstanding[1][index] == 0
          && outstanding[2][index] == 0 && outstanding[3][index] == 0) begin
        y = 12'(random_word());
        x[11] = 1'(random_word());
        x[10:0] = index ^ {y[4:0], y[10:5]} ^ {x[11], y[11], 9'b0};
        return {x, y};
      end
    end
    fail("bench: no index without quads outstanding");
    return '0;
  endfunction

  // retire a stamp ahead of the shading order
  function automatic void inject_retire(int number);
    for (int position = 0; position < shading.size(); position++) begin
      if (shading[position] == number) begin
        shading.delete(position);
        shading_done.delete(position);
        break;
      end
    end
    inject_kind.push_back(KIND_LEGAL);
    inject_stamp.push_back(number);
    inject_slot.push_back(9'd0);
  endfunction

  // retire each stamp of the list, in its order, once it may run
  task automatic retire_stamps(int numbers [$], int max_gap);
    int start;
    start = clk_edges;
    while (numbers.size() > 0) begin
      int position;
      position = NONE;
      foreach (numbers[candidate]) begin
        if (position == NONE && stamp_state[numbers[candidate]] == RUNNABLE) begin
          position = candidate;
        end
      end
      if (position == NONE) begin
        tick();
        if (clk_edges - start > 3000) begin
          fail($sformatf("%0d stamps never became runnable for their retire", numbers.size()));
          return;
        end
        continue;
      end
      inject_retire(numbers[position]);
      numbers.delete(position);
      if (max_gap > 0) begin
        wait_cycles(random_range(0, max_gap));
      end
    end
    while (inject_kind.size() > 0) begin
      tick();
    end
    wait_cycles(2);
  endtask

  task automatic retire_one(int number);
    int numbers [$];
    numbers.push_back(number);
    retire_stamps(numbers, 0);
  endtask

  // every planned stamp taken and ticketed
  task automatic wait_tickets(string what);
    int start;
    start = clk_edges;
    while (offer_valid || stamp_plan.size() > 0 || ticket_order.size() > 0) begin
      tick();
      if (clk_edges - start > 2500) begin
        fail($sformatf("%s: %0d stamps not taken with %0d slots live", what,
                       stamp_plan.size() + offer_valid, live_count));
        stamp_plan.delete();
        return;
      end
    end
  endtask

  task automatic add_ready_stamps(int count, string what);
    for (int stamp = 0; stamp < count; stamp++) begin
      stamp_plan.push_back({fresh_location(), 4'hF});
    end
    wait_tickets(what);
  endtask

  // live stamps by slot, optionally within one row of 128 slots
  function automatic void live_stamps(ref int numbers [$], input int skip_row);
    numbers.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_owner[slot] != NONE && slot / 128 != skip_row) begin
        numbers.push_back(slot_owner[slot]);
      end
    end
  endfunction

  // One row of slots is freed and taken by stamps that wait in every bank,
  // behind anchors in the other rows. Every bank's waiters are then full.
  task automatic fill_row_with_waiters(int row);
    int freed [$];
    int anchors [$];
    int waiters [$];
    int first;
    for (int slot = 128 * row; slot < 128 * (row + 1); slot++) begin
      freed.push_back(slot_owner[slot]);
    end
    shuffle(freed);
    retire_stamps(freed, 0);

    live_stamps(anchors, row);
    shuffle(anchors);
    anchors = anchors[0:WAITERS-1];
    first = stamp_count;
    foreach (anchors[position]) begin
      stamp_plan.push_back({stamp_x[anchors[position]], stamp_y[anchors[position]], 4'hF});
      waiters.push_back(first + position);
    end
    wait_tickets($sformatf("waiters in row %0d", row));
    for (int position = 0; position < waiters.size(); position++) begin
      if (stamp_slot[waiters[position]] / 128 != row) begin
        fail($sformatf("waiter took slot %0d while only row %0d was free", stamp_slot[waiters[position]], row));
        break;
      end
    end
    wait_cycles(4);
    check_register(REG_WAITERS, expected_waiters(), $sformatf("WAITERS with row %0d waiting", row));

    // wake them in a random order, with gaps, then retire them
    retire_stamps(anchors, 3);
    shuffle(waiters);
    retire_stamps(waiters, 0);
    add_ready_stamps(SLOTS - live_count, "refill");
    report_progress($sformatf("row %0d waited in every bank", row));
  endtask

  // Slots freed in one of three patterns are taken by four single-quad
  // stamps behind each of 32 anchors, and the anchors retire back to back,
  // so up to four slots become releasable in each cycle.
  task automatic release_burst(int style);
    int live [$];
    int freed [$];
    int anchors [$];
    int waiters [$];
    int first;
    int start;
    live_stamps(live, NONE);
    if (style == 0) begin
      shuffle(live);
      freed = live[0:127];
      anchors = live[128:159];
    end else begin
      foreach (live[position]) begin
        int slot;
        slot = stamp_slot[live[position]];
        if (style == 1 ? (slot / 32) % 4 == 1 : slot % 4 == 3) begin
          freed.push_back(live[position]);
        end else begin
          anchors.push_back(live[position]);
        end
      end
      shuffle(anchors);
      anchors = anchors[0:31];
    end
    shuffle(freed);
    retire_stamps(freed, 0);

    first = stamp_count;
    foreach (anchors[position]) begin
      for (int quad = 0; quad < 4; quad++) begin
        stamp_plan.push_back({stamp_x[anchors[position]], stamp_y[anchors[position]],
                              4'(1 << ((quad + position) % 4))});
        waiters.push_back(first + 4 * position + quad);
      end
    end
    wait_tickets($sformatf("release burst %0d", style));

    shuffle(anchors);
    start = release_count;
    retire_stamps(anchors, 0);
    retire_stamps(waiters, 0);
    report_progress($sformatf("release burst %0d, %0d releases", style, release_count - start));
    add_ready_stamps(SLOTS - live_count, "refill");
  endtask

  // Four single-quad stamps behind each of 32 anchors fill one row of slots.
  // The design hands out the lowest free slot first, so over four rotations
  // every slot of the row holds a stamp that waits in each bank alone. No
  // check depends on that order.
  task automatic single_quads_in_row(int row, int rotation);
    int freed [$];
    int anchors [$];
    int waiters [$];
    int first;
    for (int slot = 128 * row; slot < 128 * (row + 1); slot++) begin
      freed.push_back(slot_owner[slot]);
    end
    retire_stamps(freed, 0);

    live_stamps(anchors, row);
    shuffle(anchors);
    anchors = anchors[0:31];
    first = stamp_count;
    for (int waiter = 0; waiter < 128; waiter++) begin
      stamp_plan.push_back({stamp_x[anchors[waiter / 4]], stamp_y[anchors[waiter / 4]],
                            4'(1 << ((waiter + rotation) % 4))});
      waiters.push_back(first + waiter);
    end
    wait_tickets($sformatf("single quads in row %0d", row));

    shuffle(anchors);
    retire_stamps(anchors, 1);
    retire_stamps(waiters, 0);
    add_ready_stamps(SLOTS - live_count, "refill");
  endtask

  // every index once more, to show that each retire wrote its own counts
  task automatic revisit_indices();
    retire_enable = 1;
    drain();
    location_cursor = 0;
    for (int index = 0; index < INDICES; index++) begin
      stamp_plan.push_back({fresh_location(), 4'hF});
    end
    drain();
    report_progress("every index revisited");
  endtask

  task automatic run_slots();
    power_up(0);
    shade_min = 0;
    shade_max = 0;
    retire_enable = 0;
    location_cursor = random_range(0, INDICES - 1);
    add_ready_stamps(SLOTS, "fill");
    report_progress("every slot live");

    for (int row = 0; row < 4; row++) begin
      fill_row_with_waiters(row);
    end
    for (int style = 0; style < 3; style++) begin
      release_burst(style);
    end
    for (int rotation = 0; rotation < 4; rotation++) begin
      for (int row = 0; row < 4; row++) begin
        single_quads_in_row(row, rotation);
      end
      report_progress($sformatf("single quads at rotation %0d", rotation));
    end
    revisit_indices();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // waiters: every waiter entry holds each value of each slot and index bit,
  // and each entry is once the last one filled

  // Only slots with one value in a slot bit are free when 128 stamps wait in
  // every bank, behind anchors whose indices have one value in an index bit,
  // so every waiter entry holds a slot and an index with those values.
  task automatic fill_waiters_by_pattern(int slot_bit, bit slot_value, int index_bit, bit index_value);
    int live [$];
    int spare [$];
    int matching [$];
    int anchors [$];
    int waiters [$];
    int first;
    string what;
    what = $sformatf("slot bit %0d at %0d and index bit %0d at %0d", slot_bit, slot_value, index_bit, index_value);

    // split the live stamps by the slot bit
    live_stamps(live, NONE);
    shuffle(live);
    foreach (live[position]) begin
      if (stamp_slot[live[position]][slot_bit] == slot_value && matching.size() < WAITERS) begin
        matching.push_back(live[position]);
      end else if (stamp_slot[live[position]][slot_bit] != slot_value && spare.size() < WAITERS) begin
        spare.push_back(live[position]);
      end
    end

    // place the anchors in the spare slots
    retire_stamps(spare, 0);
    first = stamp_count;
    for (int anchor = 0; anchor < WAITERS; anchor++) begin
      stamp_plan.push_back({fresh_location(index_bit, index_value), 4'hF});
      anchors.push_back(first + anchor);
    end
    wait_tickets({"anchors with ", what});

    // place the waiters in the matching slots
    retire_stamps(matching, 0);
    first = stamp_count;
    foreach (anchors[position]) begin
      stamp_plan.push_back({stamp_x[anchors[position]], stamp_y[anchors[position]], 4'hF});
      waiters.push_back(first + position);
    end
    wait_tickets({"waiters with ", what});
    foreach (waiters[position]) begin
      if (stamp_slot[waiters[position]][slot_bit] != slot_value) begin
        fail($sformatf("waiter took slot %0d while only slots with bit %0d at %0d were free",
                       stamp_slot[waiters[position]], slot_bit, slot_value));
        break;
      end
    end
    wait_cycles(4);
    if (expected_waiters() != {4{8'(WAITERS)}}) begin
      fail($sformatf("bench: waiters %08h with %s, expected every entry in use", expected_waiters(), what));
    end
    check_register(REG_WAITERS, expected_waiters(), {"WAITERS with ", what});

    // wake them in a random order, with gaps, then retire them
    shuffle(anchors);
    retire_stamps(anchors, 3);
    shuffle(waiters);
    retire_stamps(waiters, 0);
    add_ready_stamps(SLOTS - live_count, "refill");
  endtask

  // Every bank's waiters are full. Each waiter in turn is woken, and a new
  // stamp behind it takes its entry at once, so every entry is once the
  // last one filled. Eight idle cycles follow each refill, with noise on the
  // raster pins, because a full array must keep its entries while the
  // pipeline carries no quad.
  task automatic rotate_full_waiters();
    int live [$];
    int freed [$];
    int anchors [$];
    int waiters [$];
    int followers [$];
    int order [$];
    int first;

    // fill every waiter entry
    live_stamps(live, NONE);
    shuffle(live);
    freed = live[0:WAITERS-1];
    anchors = live[WAITERS:2*WAITERS-1];
    retire_stamps(freed, 0);
    first = stamp_count;
    foreach (anchors[position]) begin
      stamp_plan.push_back({stamp_x[anchors[position]], stamp_y[anchors[position]], 4'hF});
      waiters.push_back(first + position);
      order.push_back(position);
    end
    wait_tickets("every waiter entry in use");
    wait_cycles(4);
    check_register(REG_WAITERS, expected_waiters(), "WAITERS with every entry in use");

    // free one entry at a time and fill it again
    shuffle(order);
    foreach (order[step]) begin
      int position;
      int start;
      position = order[step];
      retire_one(anchors[position]);
      start = clk_edges;
      while (stamp_state[waiters[position]] != RUNNABLE) begin
        tick();
        if (clk_edges - start > 100) begin
          fail($sformatf("stamp %0d not released after the retire of the stamp it waits for", waiters[position]));
          return;
        end
      end
      followers.push_back(stamp_count);
      stamp_plan.push_back({stamp_x[waiters[position]], stamp_y[waiters[position]], 4'hF});
      wait_tickets("stamp behind a woken waiter");
      wait_cycles(8);
    end
    if (expected_waiters() != {4{8'(WAITERS)}}) begin
      fail($sformatf("bench: waiters %08h after the rotation, expected every entry in use", expected_waiters()));
    end
    check_register(REG_WAITERS, expected_waiters(), "WAITERS after each entry was filled last");

    // wake the new stamps, then retire them
    shuffle(waiters);
    retire_stamps(waiters, 0);
    retire_stamps(followers, 0);
    add_ready_stamps(SLOTS - live_count, "refill");
  endtask

  task automatic run_waiters();
    power_up(0);
    shade_min = 0;
    shade_max = 0;
    retire_enable = 0;
    location_cursor = random_range(0, INDICES - 1);
    add_ready_stamps(SLOTS, "fill");
    report_progress("every slot live");

    for (int index_bit = 0; index_bit < INDEX_BITS; index_bit++) begin
      for (int value = 0; value < 2; value++) begin
        fill_waiters_by_pattern(index_bit % $clog2(SLOTS), 1'(value), index_bit, 1'(value));
      end
      report_progress($sformatf("waiters with index bit %0d and slot bit %0d at each value",
                                index_bit, index_bit % $clog2(SLOTS)));
    end
    rotate_full_waiters();
    report_progress("each waiter entry filled last once");

    retire_enable = 1;
    drain();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // free-slot pick: single free slots, and free slots in strided patterns

  task automatic run_free_pick();
    int order [$];
    int taken [$];
    int expected [$];
    int strides [5] = '{2, 3, 5, 9, 17};
    power_up(0);
    shade_min = 0;
    shade_max = 0;
    retire_enable = 0;
    location_cursor = random_range(0, INDICES - 1);
    add_ready_stamps(SLOTS, "fill");
    report_progress("every slot live");

    // each slot alone is freed, taken, and retired before its ticket
    for (int slot = 0; slot < SLOTS; slot++) begin
      order.push_back(slot);
    end
    shuffle(order);
    foreach (order[position]) begin
      int first;
      int start;
      first = stamp_count;
      stamp_plan.push_back({fresh_location(), 4'hF});
      inject_retire(slot_owner[order[position]]);
      start = clk_edges;
      while (stamp_count == first) begin
        tick();
        if (clk_edges - start > 200) begin
          fail($sformatf("no stamp taken after slot %0d, the only free slot, was retired", order[position]));
          return;
        end
      end
      wait_cycles(2);
      inject_kind.push_back(KIND_NOT_TICKETED);
      inject_stamp.push_back(NONE);
      inject_slot.push_back(9'(order[position]));
      taken.push_back(first);
      expected.push_back(order[position]);
    end
    wait_tickets("single free slots");
    foreach (taken[position]) begin
      if (stamp_slot[taken[position]] != 9'(expected[position])) begin
        fail($sformatf("stamp took slot %0d while only slot %0d was free",
                       stamp_slot[taken[position]], expected[position]));
      end
    end
    check_register(REG_ERROR_COUNT, 32'(expect_error_count), "ERROR_COUNT after a retire of every slot before its ticket");
    report_progress("every slot retired before its ticket");

    // Four slots are freed first and fill the hub's free-slot queue, so the
    // pattern after them stays in the tracker's free set as a whole.
    foreach (strides[choice]) begin
      for (int offset = 0; offset < strides[choice]; offset++) begin
        int live [$];
        int fillers [$];
        int pattern [$];
        live_stamps(live, NONE);
        shuffle(live);
        foreach (live[position]) begin
          int slot;
          slot = stamp_slot[live[position]];
          if (slot % 32 >= offset && (slot % 32 - offset) % strides[choice] == 0) begin
            pattern.push_back(live[position]);
          end else if (fillers.size() < 4) begin
            fillers.push_back(live[position]);
          end
        end
        retire_stamps(fillers, 0);
        wait_cycles(6);
        retire_stamps(pattern, 0);
        wait_cycles(6);
        add_ready_stamps(pattern.size() + fillers.size(),
                         $sformatf("free slots at stride %0d from offset %0d", strides[choice], offset));
      end
      report_progress($sformatf("free slots at stride %0d", strides[choice]));
    end
    revisit_indices();
    check_quiet_registers();
  endtask

  // ---------------------------------------------------------------------
  // hash key written as the first stamp after an idle spell goes in

  // Stamps at one location follow the write by a swept delay. The key may
  // be applied before the first of them or after the last has retired, never
  // in between, so each stamp waits for the one before it.
  task automatic key_against_first_stamp();
    logic [23:0] location;
    location = {12'h3C7, 12'h1A9};
    retire_enable = 0;
    for (int delay = 0; delay < 4 * access_cycles + 8; delay++) begin
      logic [31:0] key;
      key = expect_hash_key == 0 ? 32'(11'h5A3 ^ 11'(delay)) : 32'h0;
      fork
        write_register(REG_HASH_KEY, key);
        begin
          wait_cycles(delay);
          for (int stamp = 0; stamp < 4; stamp++) begin
            stamp_plan.push_back({location, 4'hF});
          end
        end
      join
      wait_cycles(30);
      retire_enable = 1;
      drain();
      retire_enable = 0;
    end
    retire_enable = 1;
    write_register(REG_HASH_KEY, 32'h0);
    drain();
    report_progress("hash key against the first stamp done");
  endtask

  // A lone stamp A is offered from three clk edges before a hash key
  // write's handshake to six after it, so that the write reaches the clk side
  // while A is on its way to the tracker. Stamp B at the same location, with
  // the same quads, follows once the write has been answered. The key may
  // change before A or after A has retired, so B either waits for A or is
  // held off until A retires.
  task automatic key_against_stamp_in_flight();
    logic [23:0] location;
    int handshake_aclk;
    realtime start_time;
    int lowest;
    int highest;
    retire_enable = 0;
    offer_gap_percent = 0;
    location = fresh_location();

    // time a write's handshake on a bus that has rested for an access time
    repeat (access_cycles + 1) begin
      @(posedge s_axi_aclk);
    end
    start_time = $realtime;
    fork
      write_register(REG_HASH_KEY, expect_hash_key);
      begin
        @(posedge write_pending);
        handshake_aclk = int'(($realtime - start_time) / aclk_period);
      end
    join

    lowest = 1 << 30;
    highest = -(1 << 30);
    for (int offset = -3; offset <= 6; offset++) begin
      logic [31:0] key;
      logic [31:0] status;
      logic [3:0] mask;
      int first;
      int handshake_edge;
      int offer_edge;
      int retire_edge;
      int quad;
      int start;
      string outcome;
      retire_enable = 0;
      first = stamp_count;
      mask = 4'(random_range(1, 15));
      quad = 0;
      while (!mask[quad]) begin
        quad++;
      end
      key = 32'(11'(random_word()));
      if (key == expect_hash_key) begin
        key ^= 32'h400;
      end

      // start the write at the next s_axi_aclk edge, and offer A by its expected handshake
      @(posedge s_axi_aclk);
      fork
        begin
          @(posedge s_axi_aclk);
          write_register(REG_HASH_KEY, key);
        end
        begin
          @(posedge write_pending);
          handshake_edge = clk_edges + 1;
        end
        begin
          realtime handshake_time;
          int target;
          handshake_time = $realtime + (handshake_aclk + 1) * aclk_period;
          tick();
          target = clk_edges + int'($ceil((handshake_time - ($realtime - clk_period / 4.0)) / clk_period)) + offset;
          while (clk_edges < target - 1) begin
            tick();
          end
          offer_edge = clk_edges + 1;
          stamp_plan.push_back({location, mask});
        end
      join
      start = clk_edges;
      while (stamp_count == first || ticket_order.size() > 0) begin
        tick();
        if (clk_edges - start > 200) begin
          fail($sformatf("key write at offset %0d: stamp A not taken and ticketed", offset));
          return;
        end
      end
      lowest = offer_edge - handshake_edge < lowest ? offer_edge - handshake_edge : lowest;
      highest = offer_edge - handshake_edge > highest ? offer_edge - handshake_edge : highest;

      // send B as soon as raster_ready allows
      stamp_plan.push_back({location, mask});
      start = clk_edges;
      while (stamp_count == first + 1 && clk_edges - start < 40) begin
        tick();
      end
      if (stamp_count == first + 1) begin
        read_register(REG_STATUS, status);
        if (!status[2]) begin
          fail($sformatf("key write at offset %0d: stamp B held off with STATUS %08h, no key pending",
                         offset, status));
        end
        retire_one(first);
        retire_edge = last_retire_edge[quad][stamp_index[first]];
        while (stamp_count == first + 1) begin
          tick();
          if (clk_edges - start > 400) begin
            fail($sformatf("key write at offset %0d: stamp B not taken after stamp A retired", offset));
            return;
          end
        end
        outcome = $sformatf("B held off until A retired at edge %0d", retire_edge);
      end else begin
        while (ticket_order.size() > 0) begin
          tick();
        end
        outcome = "B waited for A";
        if ((stamp_ready[first + 1] & mask) != 0) begin
          fail($sformatf("key write at offset %0d: stamp B ticket ready %b at the location of stamp A (mask %b), which has not retired",
                         offset, stamp_ready[first + 1], mask));
          outcome = "B ran ahead of A";
        end
        retire_one(first);
        retire_edge = last_retire_edge[quad][stamp_index[first]];
        start = clk_edges;
        while (stamp_state[first + 1] == WAITING && clk_edges - start < 40) begin
          tick();
        end
        if (stamp_release_edge[first + 1] != NONE && stamp_release_edge[first + 1] <= retire_edge) begin
          fail($sformatf("key write at offset %0d: stamp B released at edge %0d, before stamp A retired at edge %0d",
                         offset, stamp_release_edge[first + 1], retire_edge));
        end
      end
      $display("[%0t] %s: key write handshake at edge %0d, stamp A offered at %0d and taken at %0d, %s",
               $time, test_name, handshake_edge, offer_edge - handshake_edge,
               stamp_edge[first] - handshake_edge, outcome);
      retire_one(first + 1);
      drain();
    end
    if (lowest > -3 || highest < 6) begin
      fail($sformatf("bench: stamp A offered from %0d to %0d edges after the key write's handshake, expected -3 to 6",
                     lowest, highest));
    end
    retire_enable = 1;
    write_register(REG_HASH_KEY, 32'h0);
    drain();
    report_progress("hash key against a stamp in flight done");
  endtask

  // ---------------------------------------------------------------------
  // run selection

  always @(posedge clk) begin
    if (!run_over && clk_edges > RUN_CYCLE_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", RUN_CYCLE_LIMIT));
      end_run();
    end
  end

  initial begin
    initialize_bench();
    read_options();
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("cuyo_rou_tb: run %s, seed %0d, clk %0.6f ns, s_axi_aclk %0.6f ns",
             test_name, seed, clk_period, aclk_period);
    case (test_name)
      "workload": run_workload();
      "order": run_order();
      "capacity": run_capacity();
      "hold": run_hold();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "bus_reset": run_bus_reset();
      "random_start": run_random_start();
      "slots": run_slots();
      "free_pick": run_free_pick();
      "waiters": run_waiters();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (holds_predicted > 0 && test_name != "hold") begin
      fail($sformatf("%0d holds predicted at the reset limit", holds_predicted));
    end
    end_run();
  end
