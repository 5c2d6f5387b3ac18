// Slot tracker

module slot_tracker import rou_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  // free slots to the hub
  output logic                   alloc_valid,
  output logic [SLOT_BITS-1:0]   alloc_slot,
  input  logic                   alloc_take,

  // records from the join, whose bits above the waiting quads are zero
  input  logic                   record_valid,
  input  logic [SLOT_BITS-1:0]   record_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           record_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // retire lookup
  input  logic                   lookup_valid,
  input  logic [SLOT_BITS-1:0]   lookup_slot,
  output logic                   entry_valid,
  output logic [43:0]            entry_index,
  output logic [31:0]            entry_ticket,
  output logic [3:0]             entry_covered,

  // wakes from the banks
  input  logic [3:0]             wake_valid,
  input  logic [4*SLOT_BITS-1:0] wake_slot,

  // release
  output logic                   release_valid,
  output logic [SLOT_BITS-1:0]   release_slot,

  // status
  output logic [SLOT_BITS:0]     status_live,
  output logic                   status_error,
  output logic [1:0]             status_error_kind,
  output logic [SLOT_BITS-1:0]   status_error_slot,

  // scan, stitched after synthesis
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out
);

  // register the inputs
  logic                   take_q;
  logic                   record_valid_q;
  logic [SLOT_BITS-1:0]   record_slot_q;
  logic [83:0]            record_data_q;
  logic                   lookup_valid_q;
  logic [SLOT_BITS-1:0]   lookup_slot_q;
  logic [3:0]             wake_valid_q;
  logic [4*SLOT_BITS-1:0] wake_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      record_valid_q <= 1'b0;
      lookup_valid_q <= 1'b0;
      wake_valid_q <= 4'd0;
    end else begin
      take_q <= alloc_take;
      record_valid_q <= record_valid;
      lookup_valid_q <= lookup_valid;
      wake_valid_q <= wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      record_slot_q <= record_slot;
      record_data_q <= record_data[83:0];
    end
    if (lookup_valid) begin
      lookup_slot_q <= lookup_slot;
    end
    wake_slot_q <= wake_slot;
  end

  // keep the slot state
  logic [SLOTS-1:0]     free;
  logic [SLOTS-1:0]     pushed;
  logic                 retire_now;
  logic [SLOT_BITS-1:0] check_slot;
  logic [SLOTS-1:0]     release_request;
  logic [SLOTS-1:0]     released;
  logic                 lookup_free;
  logic                 lookup_joined;
  logic                 lookup_held;

  tracker_slot_state u_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .record_valid    (record_valid_q),
    .record_slot     (record_slot_q),
    .record_waiting  (record_data_q[83:80]),
    .wake_valid      (wake_valid_q),
    .wake_slot       (wake_slot_q),
    .free            (free),
    .pushed          (pushed),
    .retire_valid    (retire_now),
    .retire_slot     (check_slot),
    .release_request (release_request),
    .released        (released),
    .lookup_slot     (lookup_slot_q),
    .lookup_free     (lookup_free),
    .lookup_joined   (lookup_joined),
    .lookup_held     (lookup_held)
  );

  // The hub's free-slot queue is mirrored here, newest entry first, so that
  // a lookup can tell a queued slot from a live one. Its fill is the count
  // of credits spent. The mirror assumes that the hub takes slots in the
  // order they were pushed.
  logic [SLOT_BITS-1:0]   queue_slot [ALLOC_QUEUE];
  logic [ALLOC_QUEUE-1:0] queue_valid;
  logic                   push_enable;
  logic                   free_found;
  logic [SLOT_BITS-1:0]   free_slot;
  logic                   push;

  // pick a free slot while a credit is left

  assign push_enable = !queue_valid[ALLOC_QUEUE-1] || take_q;

  tracker_free_pick u_free_pick (
    .free   (free),
    .enable (push_enable),
    .found  (free_found),
    .slot   (free_slot),
    .taken  (pushed)
  );

  assign push = free_found && push_enable;

  // push it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_slot[0] <= free_slot;
      for (int entry = 1; entry < ALLOC_QUEUE; entry++) begin
        queue_slot[entry] <= queue_slot[entry-1];
      end
    end
  end

  assign alloc_slot = queue_slot[0];

  // track the queue fill, oldest entry highest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (push && !take_q) begin
      queue_valid <= {queue_valid[ALLOC_QUEUE-2:0], 1'b1};
    end else if (take_q && !push) begin
      queue_valid <= {1'b0, queue_valid[ALLOC_QUEUE-1:1]};
    end
  end

  // check the state of the looked-up slot
  logic                   check_valid;
  logic                   check_live;
  logic                   check_joined;
  logic                   check_held;
  logic [ALLOC_QUEUE-1:0] queued;
  logic                   lookup_live;

  for (genvar entry = 0; entry < ALLOC_QUEUE; entry++) begin : g_queued
    assign queued[entry] = queue_valid[entry] && queue_slot[entry] == lookup_slot_q;
  end

  // A retire that frees this slot at the coming edge is not yet in the free
  // bitmap, so a second lookup of the slot right behind it is made not live.
  assign lookup_live = !lookup_free && !(|queued) && !(retire_now && check_slot == lookup_slot_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid_q) begin
      check_slot <= lookup_slot_q;
      check_live <= lookup_live;
      check_joined <= lookup_joined;
      check_held <= lookup_held;
    end
  end

  // read the record
  logic [79:0] record_read;

  tracker_slot_store u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (record_valid_q),
    .write_slot  (record_slot_q),
    .write_data  (record_data_q[79:0]),
    .read_valid  (lookup_valid_q),
    .read_slot   (lookup_slot_q),
    .data_row    (check_slot[8:7]),
    .read_data   (record_read)
  );

  // decide the outcome
  logic       check_error;
  logic [1:0] check_kind;

  assign retire_now = check_valid && check_live && check_joined && !check_held;
  assign check_error = check_valid && !retire_now;

  always_comb begin
    if (!check_live) begin
      check_kind = 2'd1;
    end else if (!check_joined) begin
      check_kind = 2'd2;
    end else begin
      check_kind = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      status_error <= 1'b0;
    end else begin
      entry_valid <= retire_now;
      status_error <= check_error;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      entry_index <= record_read[43:0];
      entry_ticket <= record_read[75:44];
      entry_covered <= record_read[79:76];
      status_error_kind <= check_kind;
      status_error_slot <= check_slot;
    end
  end

  // count live slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_live <= '0;
    end else if (take_q && !retire_now) begin
      status_live <= status_live + 1'b1;
    end else if (retire_now && !take_q) begin
      status_live <= status_live - 1'b1;
    end
  end

  // pick a slot to release
  logic                 release_found;
  logic [SLOT_BITS-1:0] release_next;

  tracker_release_pick u_release_pick (
    .request (release_request),
    .last    (release_slot),
    .found   (release_found),
    .slot    (release_next),
    .picked  (released)
  );

  // The release slot register also holds the last released slot, where the
  // round robin resumes. It resets to the top slot so that slot 0 comes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot <= '1;
    end else begin
      release_valid <= release_found;
      if (release_found) begin
        release_slot <= release_next;
      end
    end
  end

  assign scan_out = '0;

  // arm the checks after a reset of four cycles
  // State before the first reset is arbitrary, and at power-up a reset
  // register can read low for a few cycles by chance, so the assertions
  // below wait for a reset that the reset pin really drove.
  logic [2:0] reset_cycles;
  logic       checks_armed;

  initial reset_cycles = 3'd0;
  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // the hub takes only slots that were pushed
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) take_q |-> queue_valid[0]);

endmodule
