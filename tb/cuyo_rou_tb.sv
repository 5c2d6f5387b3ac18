// Cuyo-ROU top-level testbench

`timescale 1ns / 1ps

module cuyo_rou_tb;

  // sizes of the specification, kept here so that netlists run without the package
  localparam int WAITERS = 128;
  localparam int SLOTS = 512;
  localparam int INDEX_BITS = 11;

  // port latencies and reset figures of the specification
  localparam int TICKET_LATENCY = 9;
  localparam int RELEASE_LATENCY = 11;
  localparam int CREDIT_LATENCY = 4;
  localparam int RETIRE_CREDITS = 8;
  localparam int FIRST_READY_EDGE = 136;
  localparam int FIRST_CREDIT_EDGE = 140;
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_ACLK = 4;
  localparam int BUS_RESET_ACLK = 8;
  localparam int BUS_RESET_CLK = 16;
  localparam int BUS_QUIET_ACLK = 3;
  localparam int CORE_RESET_TAKE_ACLK = 3;
  localparam int HOLD_LIMIT_SETTLE = 4;

  // A ticket that comes late behind a hold has no bound of its own, so a
  // waiting stamp may then be released this many edges after its ticket.
  localparam int RELEASE_AFTER_TICKET = 4;

  // Quads queued behind a held quad may count later retires, so they stay
  // relaxed for this many edges after the last such ticket.
  localparam int HOLD_SETTLE = 16;

  // Outputs may keep their old values until the reset has been registered,
  // and longer at power-up, where the reset synchronizers start at random.
  localparam int RESET_GRACE = 2;
  localparam int POWER_UP_GRACE = 6;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_HASH_KEY = 12'h008;
  localparam logic [11:0] REG_HOLD_LIMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h014;
  localparam logic [11:0] REG_HOLD_CYCLES = 12'h018;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h01C;
  localparam logic [11:0] REG_ERROR_LAST = 12'h020;
  localparam logic [11:0] REG_WAITERS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h524F5501;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // retire kinds
  localparam int KIND_LEGAL = 0;
  localparam int KIND_FREE = 1;
  localparam int KIND_NOT_TICKETED = 2;
  localparam int KIND_NOT_RELEASED = 3;

  // stamp states
  localparam int SENT = 0;
  localparam int WAITING = 1;
  localparam int RUNNABLE = 2;
  localparam int RETIRED = 3;
  localparam int LOST = 4;

  localparam int STAMPS = 65536;
  localparam int INDICES = 1 << INDEX_BITS;
  localparam int NONE = -1;

  // ports
  logic        clk;
  logic        rst_n;
  logic        raster_valid;
  logic        raster_ready;
  logic [11:0] raster_stamp_x;
  logic [11:0] raster_stamp_y;
  logic [3:0]  raster_quad_mask;
  logic        ticket_valid;
  logic [8:0]  ticket_slot;
  logic [3:0]  ticket_ready;
  logic        retire_valid;
  logic [8:0]  retire_slot;
  logic        retire_credit;
  logic        release_valid;
  logic [8:0]  release_slot;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cuyo_rou dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .raster_valid     (raster_valid),
    .raster_ready     (raster_ready),
    .raster_stamp_x   (raster_stamp_x),
    .raster_stamp_y   (raster_stamp_y),
    .raster_quad_mask (raster_quad_mask),
    .ticket_valid     (ticket_valid),
    .ticket_slot      (ticket_slot),
    .ticket_ready     (ticket_ready),
    .retire_valid     (retire_valid),
    .retire_slot      (retire_slot),
    .retire_credit    (retire_credit),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .s_axi_aclk       (s_axi_aclk),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run options
  string       test_name;
  int          seed;
  real         clk_period;
  real         aclk_period;
  real         aclk_offset;
  int          watchdog_cycles;

  // every process that needs the options reads them, so their order at time 0 doesn't matter
  task automatic read_options();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.142857;
    end
    aclk_period = 2.285714;
    aclk_offset = 0.1 + 0.8 * real'((seed * 37) % 100) / 100.0 * aclk_period;
  endtask

  // bench random numbers, independent of the simulator's own
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // pick one of two texts; a conditional on literals would pad the shorter one
  function automatic string either(bit condition, string yes, string no);
    if (condition) begin
      return yes;
    end
    return no;
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // clocks
  initial begin
    read_options();
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    read_options();
    s_axi_aclk = 1'b0;
    #(aclk_offset);
    forever begin
      #(aclk_period / 2.0);
      s_axi_aclk = ~s_axi_aclk;
    end
  end

  // ---------------------------------------------------------------------
  // scoreboard state

  // edges of clk and of the core reset
  int    clk_edges;
  int    run_edge;
  int    reset_low_edges;
  bit    core_judged;
  int    reset_stamp_mark;

  // stamp records, by stamp number
  int          stamp_count;
  logic [11:0] stamp_x [STAMPS];
  logic [11:0] stamp_y [STAMPS];
  logic [3:0]  stamp_mask [STAMPS];
  logic [10:0] stamp_index [STAMPS];
  int          stamp_edge [STAMPS];
  int          stamp_state [STAMPS];
  int          stamp_ticket_edge [STAMPS];
  logic [8:0]  stamp_slot [STAMPS];
  logic [3:0]  stamp_expect [STAMPS];
  logic [3:0]  stamp_ready [STAMPS];
  logic [3:0]  stamp_relaxed [STAMPS];
  logic [3:0]  stamp_held [STAMPS];
  bit          stamp_exempt [STAMPS];
  int          stamp_pred [STAMPS][4];
  int          stamp_succ [STAMPS][4];
  int          stamp_wake [STAMPS][4];
  int          stamp_hold_need [STAMPS][4];
  int          stamp_unblock [STAMPS][4];
  int          stamp_freed_by [STAMPS];
  int          stamp_due [STAMPS];
  int          stamp_ahead_base [STAMPS];
  int          stamp_release_edge [STAMPS];
  int          stamp_release_after [STAMPS];
  int          stamp_release_previous [STAMPS];

  // quads outstanding at each index, the youngest of them, and the last retire
  int outstanding [4][INDICES];
  int youngest [4][INDICES];
  int last_retire_edge [4][INDICES];

  // pairs of a retire and the stamp it frees at one index, by the retire's
  // edge less the stamp's, from -8 to 8
  int offset_hits [17];

  // slots held by shader export
  int slot_owner [SLOTS];

  // stamps waiting for a ticket, and waiting stamps whose quads have all woken
  int ticket_order [$];
  int release_pending [$];

  // hold episodes per bank
  int hold_owner [4];
  int hold_open [4];
  int hold_end [4];
  int hold_limit;
  int holds_predicted;

  // shader export
  int credits;
  int credit_owed [$];
  int initial_credits;
  int initial_credit_edge;
  bit retire_open;
  int shading [$];
  int shading_done [$];
  int retire_queue [$];
  int shade_min;
  int shade_max;
  bit retire_enable;

  // expected register state
  logic [31:0] expect_ctrl;
  logic [31:0] expect_hash_key;
  logic [31:0] expect_hold_limit;
  longint      expect_stall_cycles;
  bit          stall_exact;
  int          expect_error_count;
  logic [31:0] expect_error_last;

  // counts for the summary and the figures
  int total_stamps;
  int total_tickets;
  int total_releases;
  int total_retires;
  int total_accesses;
  int total_errors;
  int release_count;
  int last_release_slot;
  bit release_order_known;
  int worst_ticket_latency;
  int worst_release_latency;
  int worst_release_wait = 0;
  int worst_release_wait_ahead = 0;
  int window_start;
  int window_end;
  int window_stamps;
  int window_retires;
  int first_ready_edge;
  int first_retire_edge;

  // generated traffic
  logic [11:0] tile_x;
  logic [11:0] tile_y;
  int          tile_step;
  int          repeat_percent;
  int          hot_percent;
  int          hot_locations;
  logic [23:0] recent [64];
  logic [23:0] hot [16];

  // directed cases from tests/cases
  localparam int CASE_LINES = 1024;

  logic [63:0] case_stimulus [CASE_LINES];
  logic [63:0] case_expect [CASE_LINES];
  bit          player_active;
  int          player_line;
  int          player_idle;
  int          player_base;
  bit          player_slipped;
  int          player_lines;

  // expected register contents that follow from the traffic
  int          live_count;
  int          waiters_in_use [4];
  logic [10:0] applied_key;
  int          access_cycles;

  // failures and the verdict
  int    failures;
  string first_failure;
  bit    run_over;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= 20) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  task automatic end_run();
    if (run_over) begin
      return;
    end
    run_over = 1;
    $display("FIGURE cycles %0d", clk_edges);
    $display("%s: worst retire to release %0d cycles, with %0d releases ahead", test_name, worst_release_wait,
             worst_release_wait_ahead);
    if (failures == 0) begin
      $display("%s: %0d stamps, %0d tickets, %0d port releases, %0d retires, %0d rejected retires, %0d register accesses",
               test_name, total_stamps, total_tickets, total_releases, total_retires, total_errors, total_accesses);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", failures, first_failure);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (failures >= 20 && !run_over) begin
      end_run();
    end
  end

  // stop a run that makes no progress
  int progress_edge;

  always @(posedge clk) begin
    if (!run_over && watchdog_cycles > 0 && clk_edges - progress_edge > watchdog_cycles) begin
      fail($sformatf("watchdog: no progress for %0d cycles", watchdog_cycles));
      end_run();
    end
  end

  // ---------------------------------------------------------------------
  // drivers' requests

  // stamps for the rasterizer to send
  logic [27:0] stamp_plan [$];
  bit          offer_valid;
  logic [11:0] offer_x;
  logic [11:0] offer_y;
  logic [3:0]  offer_mask;
  int          offer_gap_percent;
  bit          offer_in_reset;
  bit          raster_hold;
  bit          generate_stamps;
  int          generated;

  // retires sent ahead of the shading order, some against the protocol
  logic [8:0] inject_slot [$];
  int         inject_kind [$];
  int         inject_stamp [$];
  bit         junk_retires;

  // retire being driven in this cycle
  int drive_retire_stamp;
  int drive_retire_kind;
  bit drive_retire_junk;

  // captured outputs, stable from one falling edge to the next rising one
  logic       seen_raster_ready;
  logic       seen_ticket_valid;
  logic [8:0] seen_ticket_slot;
  logic [3:0] seen_ticket_ready;
  logic       seen_retire_credit;
  logic       seen_release_valid;
  logic [8:0] seen_release_slot;

  // ---------------------------------------------------------------------
  // scoreboard functions

  function automatic logic [10:0] hash(logic [11:0] x, logic [11:0] y, logic [10:0] key);
    return x[10:0] ^ {y[4:0], y[10:5]} ^ {x[11], y[11], 9'b0} ^ key;
  endfunction

  function automatic void note_progress();
    progress_edge = clk_edges;
  endfunction

  // drop every slot and expectation, as shader export does at a core reset
  function automatic void forget_everything();
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < INDICES; index++) begin
        outstanding[bank][index] = 0;
        youngest[bank][index] = NONE;
        last_retire_edge[bank][index] = -1000;
      end
      hold_owner[bank] = NONE;
      hold_open[bank] = 0;
      hold_end[bank] = -1000;
      waiters_in_use[bank] = 0;
    end
    live_count = 0;
    applied_key = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_owner[slot] = NONE;
    end
    for (int number = 0; number < stamp_count; number++) begin
      if (stamp_state[number] != RETIRED) begin
        stamp_state[number] = LOST;
      end
    end
    ticket_order.delete();
    release_pending.delete();
    shading.delete();
    shading_done.delete();
    retire_queue.delete();
    credit_owed.delete();
    inject_slot.delete();
    inject_kind.delete();
    inject_stamp.delete();
    credits = 0;
    initial_credits = 0;
    initial_credit_edge = 0;
    retire_open = 0;
    offer_valid = 0;
    last_release_slot = SLOTS - 1;
    release_order_known = 0;
    expect_ctrl = 32'h3;
    expect_hash_key = 0;
    expect_hold_limit = 32'hFF;
    hold_limit = 255;
    expect_stall_cycles = 0;
    expect_error_count = 0;
    expect_error_last = 0;
    first_ready_edge = 0;
    first_retire_edge = 0;
  endfunction

  function automatic bit in_hold_episode(int bank, int edge_number);
    return hold_owner[bank] != NONE || hold_open[bank] > 0 || edge_number <= hold_end[bank];
  endfunction

  function automatic void start_shading(int number, int edge_number);
    if (player_active) begin
      return;
    end
    shading.push_back(number);
    shading_done.push_back(edge_number + random_range(shade_min, shade_max));
  endfunction

  // a waiting stamp whose quads have all woken joins the release candidates
  function automatic void check_woken(int number);
    logic [3:0] waiting;
    int last_wake;
    if (stamp_state[number] != WAITING) begin
      return;
    end
    waiting = ~stamp_ready[number];
    last_wake = 0;
    for (int quad = 0; quad < 4; quad++) begin
      if (waiting[quad]) begin
        if (stamp_wake[number][quad] < 0) begin
          return;
        end
        if (stamp_wake[number][quad] > last_wake) begin
          last_wake = stamp_wake[number][quad];
        end
      end
    end
    foreach (release_pending[position]) begin
      if (release_pending[position] == number) begin
        return;
      end
    end
    stamp_due[number] = last_wake + RELEASE_LATENCY;
    if (stamp_ticket_edge[number] + RELEASE_AFTER_TICKET > stamp_due[number]) begin
      stamp_due[number] = stamp_ticket_edge[number] + RELEASE_AFTER_TICKET;
    end
    stamp_release_after[number] = last_wake;
    stamp_ahead_base[number] = release_count;
    release_pending.push_back(number);
  endfunction

  // stamp transfer
  function automatic void take_stamp(int edge_number, logic [11:0] x, logic [11:0] y, logic [3:0] mask);
    int number;
    logic [10:0] index;
    bit exempt;
    number = stamp_count;
    if (number >= STAMPS) begin
      fail("bench limit: too many stamps in one run");
      return;
    end
    stamp_count++;
    total_stamps++;
    live_count++;
    // The key moves every index alike, and it changes only with no slot
    // live, so the bench hashes without it.
    index = hash(x, y, 11'b0);
    stamp_x[number] = x;
    stamp_y[number] = y;
    stamp_mask[number] = mask;
    stamp_index[number] = index;
    stamp_edge[number] = edge_number;
    stamp_state[number] = SENT;
    stamp_ticket_edge[number] = NONE;
    stamp_expect[number] = 4'hF;
    stamp_ready[number] = 4'h0;
    stamp_relaxed[number] = 4'h0;
    stamp_held[number] = 4'h0;
    stamp_freed_by[number] = NONE;
    stamp_release_edge[number] = NONE;
    exempt = 0;
    for (int bank = 0; bank < 4; bank++) begin
      if (in_hold_episode(bank, edge_number)) begin
        exempt = 1;
      end
    end
    for (int quad = 0; quad < 4; quad++) begin
      stamp_pred[number][quad] = NONE;
      stamp_succ[number][quad] = NONE;
      stamp_wake[number][quad] = NONE;
      stamp_hold_need[number][quad] = 0;
      stamp_unblock[number][quad] = NONE;
      if (mask[quad]) begin
        if (outstanding[quad][index] == 0 && edge_number - last_retire_edge[quad][index] <= 8) begin
          offset_hits[last_retire_edge[quad][index] - edge_number + 8]++;
        end
        if (outstanding[quad][index] != 0) begin
          stamp_expect[number][quad] = 1'b0;
          stamp_pred[number][quad] = youngest[quad][index];
          stamp_succ[youngest[quad][index]][quad] = number;
        end
        if (in_hold_episode(quad, edge_number)) begin
          stamp_relaxed[number][quad] = 1'b1;
          hold_open[quad]++;
        end else if (outstanding[quad][index] >= hold_limit) begin
          stamp_held[number][quad] = 1'b1;
          stamp_relaxed[number][quad] = 1'b1;
          stamp_hold_need[number][quad] = outstanding[quad][index] - hold_limit + 1;
          hold_owner[quad] = number;
          holds_predicted++;
          exempt = 1;
        end
        outstanding[quad][index]++;
        youngest[quad][index] = number;
      end
    end
    stamp_exempt[number] = exempt;
    ticket_order.push_back(number);
  endfunction

  // legal retire of a runnable stamp
  function automatic void retire_stamp(int number, int edge_number);
    logic [10:0] index;
    int next;
    index = stamp_index[number];
    if (stamp_state[number] != RUNNABLE) begin
      fail($sformatf("bench: retire of stamp %0d in state %0d", number, stamp_state[number]));
    end
    for (int quad = 0; quad < 4; quad++) begin
      if (!stamp_mask[number][quad]) begin
        continue;
      end
      if (stamp_pred[number][quad] != NONE && stamp_state[stamp_pred[number][quad]] != RETIRED) begin
        fail($sformatf("stamp %0d ran quad %0d before stamp %0d at index %03h retired",
                       number, quad, stamp_pred[number][quad], index));
      end
      outstanding[quad][index]--;
      last_retire_edge[quad][index] = edge_number;
      if (youngest[quad][index] == number) begin
        youngest[quad][index] = NONE;
      end
      next = stamp_succ[number][quad];
      if (next != NONE) begin
        if (edge_number - stamp_edge[next] <= 8) begin
          offset_hits[edge_number - stamp_edge[next] + 8]++;
        end
        stamp_wake[next][quad] = edge_number;
        stamp_freed_by[next] = number;
        if (stamp_state[next] == WAITING && !stamp_ready[next][quad]) begin
          waiters_in_use[quad]--;
        end
      end
      if (hold_owner[quad] != NONE && stamp_index[hold_owner[quad]] == index
          && stamp_held[hold_owner[quad]][quad] && stamp_unblock[hold_owner[quad]][quad] == NONE) begin
        stamp_hold_need[hold_owner[quad]][quad]--;
        if (stamp_hold_need[hold_owner[quad]][quad] == 0) begin
          stamp_unblock[hold_owner[quad]][quad] = edge_number;
        end
      end
    end
    for (int quad = 0; quad < 4; quad++) begin
      next = stamp_succ[number][quad];
      if (next != NONE) begin
        check_woken(next);
      end
    end
    slot_owner[stamp_slot[number]] = NONE;
    stamp_state[number] = RETIRED;
    total_retires++;
    live_count--;
    if (live_count == 0) begin
      applied_key = expect_hash_key[10:0];
    end
    if (clk_edges >= window_start && clk_edges < window_end) begin
      window_retires++;
    end
  endfunction

  // ticket
  function automatic void take_ticket(int edge_number, logic [8:0] slot, logic [3:0] ready);
    int number;
    int latency;
    logic [3:0] waiting;
    if (ticket_order.size() == 0) begin
      fail($sformatf("ticket for slot %0d with no stamp waiting for one", slot));
      return;
    end
    number = ticket_order.pop_front();
    total_tickets++;
    note_progress();
    latency = edge_number - stamp_edge[number];
    if (!stamp_exempt[number]) begin
      if (latency > TICKET_LATENCY) begin
        fail($sformatf("stamp %0d (%0d,%0d) ticket %0d cycles after its transfer",
                       number, stamp_x[number], stamp_y[number], latency));
      end
      if (latency > worst_ticket_latency) begin
        worst_ticket_latency = latency;
      end
    end
    if (slot_owner[slot] != NONE) begin
      fail($sformatf("stamp %0d given slot %0d, which stamp %0d still holds",
                     number, slot, slot_owner[slot]));
    end
    for (int quad = 0; quad < 4; quad++) begin
      bit allowed;
      if (!stamp_mask[number][quad]) begin
        allowed = ready[quad];
      end else if (stamp_expect[number][quad]) begin
        allowed = ready[quad];
      end else if (stamp_relaxed[number][quad]) begin
        allowed = !ready[quad] || (stamp_wake[number][quad] != NONE && stamp_wake[number][quad] < edge_number);
      end else begin
        allowed = !ready[quad];
      end
      if (stamp_held[number][quad] && hold_limit == 1 && !ready[quad]) begin
        allowed = 0;
      end
      if (!allowed) begin
        fail($sformatf("stamp %0d (%0d,%0d mask %b index %03h) quad %0d ready %b, expected %b%s",
                       number, stamp_x[number], stamp_y[number], stamp_mask[number],
                       stamp_index[number], quad, ready[quad], stamp_expect[number][quad],
                       either(stamp_relaxed[number][quad], " (behind a hold)", "")));
      end
      if (stamp_held[number][quad]) begin
        if (stamp_unblock[number][quad] == NONE || stamp_unblock[number][quad] >= edge_number) begin
          fail($sformatf("stamp %0d quad %0d ticketed before a retire brought its index below the hold limit",
                         number, quad));
        end
        hold_owner[quad] = NONE;
        if (hold_end[quad] < edge_number + HOLD_SETTLE) begin
          hold_end[quad] = edge_number + HOLD_SETTLE;
        end
      end else if (stamp_relaxed[number][quad]) begin
        hold_open[quad]--;
        if (hold_end[quad] < edge_number + HOLD_SETTLE) begin
          hold_end[quad] = edge_number + HOLD_SETTLE;
        end
      end
    end
    stamp_ready[number] = ready | ~stamp_mask[number];
    stamp_ticket_edge[number] = edge_number;
    stamp_slot[number] = slot;
    slot_owner[slot] = number;
    waiting = ~stamp_ready[number];
    for (int quad = 0; quad < 4; quad++) begin
      if (waiting[quad] && stamp_wake[number][quad] == NONE) begin
        waiters_in_use[quad]++;
      end
    end
    if (waiting == 0) begin
      stamp_state[number] = RUNNABLE;
      start_shading(number, edge_number);
    end else begin
      stamp_state[number] = WAITING;
      check_woken(number);
    end
  endfunction

  // release
  function automatic void take_release(int edge_number, logic [8:0] slot);
    int number;
    int position;
    int latency;
    number = slot_owner[slot];
    total_releases++;
    note_progress();
    if (number == NONE) begin
      fail($sformatf("release of slot %0d, which no ticketed stamp holds", slot));
      release_count++;
      return;
    end
    if (stamp_state[number] != WAITING) begin
      fail($sformatf("release of slot %0d (stamp %0d) in state %s", slot, number,
                     either(stamp_state[number] == RUNNABLE, "runnable: all ready or released before", "other")));
      release_count++;
      return;
    end
    position = NONE;
    foreach (release_pending[candidate]) begin
      if (release_pending[candidate] == number) begin
        position = candidate;
      end
    end
    if (position == NONE) begin
      for (int quad = 0; quad < 4; quad++) begin
        if (!stamp_ready[number][quad] && stamp_wake[number][quad] == NONE) begin
          fail($sformatf("release of slot %0d (stamp %0d) while quad %0d waits for stamp %0d",
                         slot, number, quad, stamp_pred[number][quad]));
        end
      end
      release_count++;
      return;
    end
    if (edge_number <= stamp_release_after[number] || edge_number <= stamp_ticket_edge[number]) begin
      fail($sformatf("release of slot %0d (stamp %0d) at edge %0d, not after its ticket and last wake",
                     slot, number, edge_number));
    end
    check_release_order(edge_number, number, slot);
    latency = edge_number - stamp_release_after[number] - (release_count - stamp_ahead_base[number]);
    if (latency > worst_release_latency && !stamp_exempt[number]) begin
      worst_release_latency = latency;
    end
    if (edge_number - stamp_release_after[number] > worst_release_wait && !stamp_exempt[number]) begin
      worst_release_wait = edge_number - stamp_release_after[number];
      worst_release_wait_ahead = release_count - stamp_ahead_base[number];
    end
    release_pending.delete(position);
    stamp_state[number] = RUNNABLE;
    stamp_release_edge[number] = edge_number;
    stamp_release_previous[number] = last_release_slot;
    release_count++;
    last_release_slot = int'(slot);
    start_shading(number, edge_number);
  endfunction

  // A slot is surely releasable once its release deadline has passed, so no
  // such slot may lie between the last released slot and this one. The first
  // release after a reset has no last slot to count from.
  function automatic void check_release_order(int edge_number, int number, logic [8:0] slot);
    int distance;
    if (release_order_known) begin
      distance = (int'(slot) - last_release_slot - 1 + 2 * SLOTS) % SLOTS;
      foreach (release_pending[position]) begin
        int other;
        other = release_pending[position];
        if (other != number && stamp_due[other] <= edge_number
            && (int'(stamp_slot[other]) - last_release_slot - 1 + 2 * SLOTS) % SLOTS < distance) begin
          fail($sformatf("slot %0d released at edge %0d ahead of slot %0d, against round-robin order from slot %0d",
                         slot, edge_number, stamp_slot[other], last_release_slot));
        end
      end
    end
    release_order_known = 1;
  endfunction

  // releases that are overdue
  function automatic void check_release_deadlines(int edge_number);
    foreach (release_pending[position]) begin
      int number;
      number = release_pending[position];
      if (edge_number > stamp_due[number] + (release_count - stamp_ahead_base[number])) begin
        fail($sformatf("slot %0d (stamp %0d) not released by edge %0d: last wake at %0d, ticket at %0d, %0d releases since",
                       stamp_slot[number], number, edge_number - 1, stamp_release_after[number],
                       stamp_ticket_edge[number], release_count - stamp_ahead_base[number]));
        stamp_due[number] = 1 << 30;
      end
    end
  endfunction

  // tickets that are overdue
  function automatic void check_ticket_deadline(int edge_number);
    int number;
    if (ticket_order.size() == 0) begin
      return;
    end
    number = ticket_order[0];
    if (!stamp_exempt[number] && edge_number > stamp_edge[number] + TICKET_LATENCY) begin
      fail($sformatf("stamp %0d (%0d,%0d) has no ticket %0d cycles after its transfer",
                     number, stamp_x[number], stamp_y[number], edge_number - stamp_edge[number]));
      stamp_exempt[number] = 1;
    end
  endfunction

  // retire credits
  function automatic void take_credit();
    if (initial_credits < RETIRE_CREDITS) begin
      if (initial_credits == 0) begin
        if (run_edge != FIRST_CREDIT_EDGE && run_edge != FIRST_CREDIT_EDGE + 1) begin
          fail($sformatf("first retire credit after reset at edge %0d, expected %0d or %0d",
                         run_edge, FIRST_CREDIT_EDGE, FIRST_CREDIT_EDGE + 1));
        end
        initial_credit_edge = run_edge;
      end else if (run_edge != initial_credit_edge + initial_credits) begin
        fail($sformatf("retire credits after reset not consecutive: credit %0d at edge %0d",
                       initial_credits + 1, run_edge));
      end
      initial_credits++;
    end else if (credit_owed.size() == 0) begin
      fail($sformatf("retire credit at edge %0d with none owed", run_edge));
      return;
    end else begin
      void'(credit_owed.pop_front());
    end
    credits++;
    if (credits > RETIRE_CREDITS) begin
      fail($sformatf("shader export holds %0d retire credits", credits));
    end
  endfunction

  function automatic void check_credit_deadlines(int edge_number, bit credit_now);
    if (initial_credits == 0 && run_edge > FIRST_CREDIT_EDGE + 1) begin
      fail($sformatf("no retire credit by edge %0d after reset", run_edge));
      initial_credits = RETIRE_CREDITS;
      credits = RETIRE_CREDITS;
    end
    if (initial_credits > 0 && initial_credits < RETIRE_CREDITS && !credit_now) begin
      fail($sformatf("only %0d retire credits returned after reset", initial_credits));
      credits += RETIRE_CREDITS - initial_credits;
      initial_credits = RETIRE_CREDITS;
    end
    if (initial_credits == RETIRE_CREDITS) begin
      retire_open = 1;
    end
    if (credit_owed.size() > 0 && edge_number >= credit_owed[0] + CREDIT_LATENCY && !credit_now) begin
      fail($sformatf("no retire credit for the retire at edge %0d by edge %0d",
                     credit_owed[0], edge_number));
      void'(credit_owed.pop_front());
      credits++;
    end
  endfunction

  // retire transfer, legal or not
  function automatic void take_retire(int edge_number);
    if (drive_retire_junk) begin
      return;
    end
    if (credits == 0) begin
      fail("bench: retire sent without a credit");
    end
    credits--;
    credit_owed.push_back(edge_number);
    if (first_retire_edge == 0) begin
      first_retire_edge = run_edge;
    end
    note_progress();
    if (drive_retire_kind == KIND_LEGAL) begin
      retire_stamp(drive_retire_stamp, edge_number);
    end else begin
      expect_error_count++;
      expect_error_last = {1'b1, 13'b0, 2'(drive_retire_kind), 7'b0, retire_slot};
      total_errors++;
    end
  endfunction

  // ---------------------------------------------------------------------
  // capture outputs and drive inputs at each falling edge of clk
  always @(negedge clk) begin
    seen_raster_ready = raster_ready;
    seen_ticket_valid = ticket_valid;
    seen_ticket_slot = ticket_slot;
    seen_ticket_ready = ticket_ready;
    seen_retire_credit = retire_credit;
    seen_release_valid = release_valid;
    seen_release_slot = release_slot;
    retire_valid = 1'b0;
    retire_slot = 9'(random_word());
    drive_retire_junk = 0;
    drive_retire_kind = KIND_LEGAL;
    drive_retire_stamp = NONE;
    if (player_active && rst_n) begin
      drive_player();
    end else begin
      drive_raster();
      drive_retire();
    end
  end

  // judge each rising edge of clk
  always @(posedge clk) begin
    clk_edges++;
    if (!rst_n) begin
      core_reset_edge();
    end else begin
      core_run_edge();
    end
  end

  function automatic void core_reset_edge();
    reset_low_edges++;
    run_edge = 0;
    if (reset_low_edges == 1) begin
      forget_everything();
    end
    if (reset_low_edges > (core_judged ? RESET_GRACE : POWER_UP_GRACE)) begin
      core_judged = 1;
      if (seen_raster_ready === 1'b1) begin
        fail("raster_ready high while rst_n is low");
      end
      if (seen_ticket_valid === 1'b1 || seen_release_valid === 1'b1 || seen_retire_credit === 1'b1) begin
        fail("ticket, release or retire credit while rst_n is low");
      end
    end
  endfunction

  function automatic void core_run_edge();
    int edge_number;
    if (reset_low_edges > 0) begin
      reset_low_edges = 0;
      run_edge = 1;
    end else begin
      run_edge++;
    end
    if (!core_judged) begin
      return;
    end
    edge_number = clk_edges;

    // check the outputs for unknown values
    if ($isunknown({seen_raster_ready, seen_ticket_valid, seen_release_valid, seen_retire_credit})) begin
      fail("raster_ready, ticket_valid, release_valid or retire_credit unknown");
    end

    // retires come first, because a stamp sees a retire of its own edge
    if (retire_valid) begin
      take_retire(edge_number);
    end

    if (seen_raster_ready === 1'b1) begin
      if (run_edge < FIRST_READY_EDGE) begin
        fail($sformatf("raster_ready high at edge %0d after reset, before the table clear ends", run_edge));
      end
      if (first_ready_edge == 0) begin
        first_ready_edge = run_edge;
      end
    end
    if (raster_valid && seen_raster_ready === 1'b1) begin
      take_stamp(edge_number, raster_stamp_x, raster_stamp_y, raster_quad_mask);
      offer_valid = 0;
      note_progress();
      if (edge_number >= window_start && edge_number < window_end) begin
        window_stamps++;
      end
    end
    if (raster_valid && seen_raster_ready !== 1'b1 && expect_ctrl[1]) begin
      expect_stall_cycles++;
    end

    if (seen_ticket_valid === 1'b1) begin
      take_ticket(edge_number, seen_ticket_slot, seen_ticket_ready);
    end
    if (seen_release_valid === 1'b1) begin
      take_release(edge_number, seen_release_slot);
    end
    if (seen_retire_credit === 1'b1) begin
      take_credit();
    end
    check_credit_deadlines(edge_number, seen_retire_credit === 1'b1);
    check_ticket_deadline(edge_number);
    check_release_deadlines(edge_number);

    // finish shading
    for (int position = 0; position < shading.size(); position++) begin
      if (shading_done[position] <= edge_number) begin
        retire_queue.push_back(shading[position]);
        shading.delete(position);
        shading_done.delete(position);
        position--;
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // rasterizer

  // next stamp of the generated traffic: a raster walk over 32x32 tiles,
  // some stamps at recent or hot locations, and mixed coverage
  function automatic logic [27:0] next_generated();
    logic [11:0] x;
    logic [11:0] y;
    logic [3:0] mask;
    int pick;
    if (tile_step % 1024 == 0) begin
      tile_x = {6'(random_word()), ~tile_x[5], 5'b0};
      tile_y = {1'b0, 6'(random_word()), 5'b0};
    end
    x = tile_x + 12'(tile_step % 32);
    y = tile_y + 12'((tile_step / 32) % 32);
    tile_step++;
    if (hot_locations > 0 && chance(hot_percent)) begin
      pick = random_range(0, hot_locations - 1);
      {x, y} = hot[pick];
    end else if (generated > 64 && chance(repeat_percent)) begin
      pick = random_range(16, 48);
      {x, y} = recent[(generated - pick) % 64];
    end
    recent[generated % 64] = {x, y};
    generated++;
    pick = random_range(0, 99);
    if (pick < 80) begin
      mask = 4'hF;
    end else if (pick < 95) begin
      mask = 4'(random_word());
    end else begin
      mask = 4'h0;
    end
    return {x, y, mask};
  endfunction

  task automatic drive_raster();
    logic [27:0] plan;
    if (!rst_n && !offer_in_reset) begin
      raster_valid = 1'b0;
      offer_valid = 0;
      return;
    end
    if (player_active) begin
      return;
    end
    if (!offer_valid) begin
      if (stamp_plan.size() > 0) begin
        plan = stamp_plan.pop_front();
        {offer_x, offer_y, offer_mask} = plan;
        offer_valid = 1;
      end else if (generate_stamps) begin
        {offer_x, offer_y, offer_mask} = next_generated();
        offer_valid = 1;
      end
    end
    if (offer_valid && !raster_hold && !chance(offer_gap_percent)) begin
      raster_valid = 1'b1;
      raster_stamp_x = offer_x;
      raster_stamp_y = offer_y;
      raster_quad_mask = offer_mask;
    end else begin
      raster_valid = 1'b0;
      raster_stamp_x = 12'(random_word());
      raster_stamp_y = 12'(random_word());
      raster_quad_mask = 4'(random_word());
    end
  endtask

  // ---------------------------------------------------------------------
  // shader export

  task automatic drive_retire();
    if (junk_retires && initial_credits == 0) begin
      retire_valid = 1'(random_word());
      drive_retire_junk = 1;
      return;
    end
    if (!rst_n || !retire_open || credits == 0 || player_active) begin
      return;
    end
    if (inject_kind.size() > 0) begin
      retire_valid = 1'b1;
      drive_retire_kind = inject_kind.pop_front();
      drive_retire_stamp = inject_stamp.pop_front();
      retire_slot = inject_slot.pop_front();
      if (drive_retire_kind == KIND_LEGAL) begin
        retire_slot = stamp_slot[drive_retire_stamp];
        foreach (retire_queue[position]) begin
          if (retire_queue[position] == drive_retire_stamp) begin
            retire_queue.delete(position);
            break;
          end
        end
      end
    end else if (retire_enable && retire_queue.size() > 0) begin
      retire_valid = 1'b1;
      drive_retire_stamp = retire_queue.pop_front();
      retire_slot = stamp_slot[drive_retire_stamp];
    end
  endtask

  // ---------------------------------------------------------------------
  // directed cases from tests/cases

  function automatic int case_length(ref logic [63:0] words [CASE_LINES]);
    for (int line = 0; line < CASE_LINES; line++) begin
      if (words[line] === 64'hFFFF_FFFF_FFFF_FFFF) begin
        return line;
      end
    end
    return CASE_LINES;
  endfunction

  // apply one line once every port it uses can take it
  task automatic drive_player();
    logic [63:0] line;
    bit stamp_wanted;
    bit retire_wanted;
    int target;
    int kind;
    bit can_go;
    raster_valid = 1'b0;
    if (player_idle > 0) begin
      player_idle--;
      return;
    end
    if (player_line >= player_lines) begin
      return;
    end
    line = case_stimulus[player_line];
    stamp_wanted = line[63];
    retire_wanted = line[62];
    kind = int'(line[61:60]);
    target = player_base + int'(line[31:16]);
    can_go = 1;
    if (stamp_wanted && seen_raster_ready !== 1'b1) begin
      can_go = 0;
    end
    if (retire_wanted) begin
      if (credits == 0 || !retire_open || target >= stamp_count) begin
        can_go = 0;
      end else if (kind == KIND_LEGAL && stamp_state[target] != RUNNABLE) begin
        can_go = 0;
      end else if (kind == KIND_NOT_RELEASED && stamp_state[target] != WAITING) begin
        can_go = 0;
      end else if (kind == KIND_FREE && stamp_state[target] != RETIRED) begin
        can_go = 0;
      end
    end
    if (!can_go) begin
      player_slipped = 1;
      return;
    end
    if (stamp_wanted) begin
      raster_valid = 1'b1;
      raster_stamp_x = line[59:48];
      raster_stamp_y = line[47:36];
      raster_quad_mask = line[35:32];
    end
    if (retire_wanted) begin
      retire_valid = 1'b1;
      retire_slot = stamp_slot[target];
      drive_retire_kind = kind;
      drive_retire_stamp = target;
    end
    player_idle = int'(line[15:0]);
    player_line++;
  endtask

  `include "tb/cuyo_rou_tb_bus.svh"
  `include "tb/cuyo_rou_tb_runs.svh"

endmodule
