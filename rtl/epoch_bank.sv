// Epoch bank

module epoch_bank
  import rou_pkg::*;
#(
  parameter int WAITER_ENTRIES = WAITERS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   quad_valid,
  input  logic [INDEX_BITS-1:0]  quad_index,
  input  logic [SLOT_BITS-1:0]   quad_slot,
  input  logic                   quad_covered,
  output logic                   quad_credit,

  output logic                   result_valid,
  output logic [TICKET_BITS-1:0] result_ticket,
  output logic                   result_wait,
  output logic [1:0]             waiter_free,

  input  logic                   retire_valid,
  input  logic [INDEX_BITS-1:0]  retire_index,
  input  logic [TICKET_BITS-1:0] retire_ticket,

  output logic                   wake_valid,
  output logic [SLOT_BITS-1:0]   wake_slot,

  input  logic [TICKET_BITS-1:0] cfg_hold_limit,
  output logic                   status_hold,
  output logic [7:0]             status_occupancy,
  output logic                   status_ready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  // quad register, edge 3
  logic                   arrive_valid;
  logic [INDEX_BITS-1:0]  arrive_index;
  logic [SLOT_BITS-1:0]   arrive_slot;
  logic                   arrive_covered;

  // retire register, retire edge 5
  logic                   broadcast_valid;
  logic [INDEX_BITS-1:0]  broadcast_index;
  logic [TICKET_BITS-1:0] broadcast_ticket;
  logic [TICKET_BITS-1:0] broadcast_count;

  logic [TICKET_BITS-1:0] hold_limit;

  // quad launched toward the table read
  logic                   launch_valid;
  logic [INDEX_BITS-1:0]  launch_index;
  logic [SLOT_BITS-1:0]   launch_slot;
  logic                   launch_covered;
  logic                   launch_forward_near;
  logic                   launch_forward_far;
  logic                   launch_seen;

  // read register, edge 4
  logic                   read_valid;
  logic [INDEX_BITS-1:0]  read_index;
  logic [SLOT_BITS-1:0]   read_slot;
  logic                   read_covered;
  logic                   read_forward_near;
  logic                   read_forward_far;
  logic                   read_seen;
  logic [TICKET_BITS-1:0] read_seen_count;
  logic [TICKET_BITS-1:0] table_issue;
  logic [TICKET_BITS-1:0] table_retire;
  logic [TICKET_BITS-1:0] read_issue;
  logic [TICKET_BITS-1:0] read_retire;

  // select register, edge 5
  logic                   select_valid;
  logic [INDEX_BITS-1:0]  select_index;
  logic [SLOT_BITS-1:0]   select_slot;
  logic                   select_covered;
  logic                   select_from_hold;
  logic [TICKET_BITS-1:0] select_issue;
  logic [TICKET_BITS-1:0] select_retire;
  logic [TICKET_BITS-1:0] select_view;
  logic [TICKET_BITS-1:0] select_outstanding;
  logic                   select_held;
  logic                   select_ready;
  logic                   select_done;
  logic                   select_insert;
  logic [TICKET_BITS-1:0] issue_next;
  logic [TICKET_BITS-1:0] issue_written;

  // hold register
  logic                   hold_valid;
  logic [INDEX_BITS-1:0]  hold_index;
  logic [SLOT_BITS-1:0]   hold_slot;
  logic [TICKET_BITS-1:0] hold_issue;
  logic [TICKET_BITS-1:0] hold_retire;
  logic [TICKET_BITS-1:0] hold_view;
  logic [TICKET_BITS-1:0] hold_outstanding;
  logic                   hold_release;

  logic                   waking;

  // register boundary inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      broadcast_valid <= 1'b0;
    end else begin
      arrive_valid <= quad_valid;
      broadcast_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_index <= quad_index;
    arrive_slot <= quad_slot;
    arrive_covered <= quad_covered;
    broadcast_index <= retire_index;
    broadcast_ticket <= retire_ticket;
    hold_limit <= cfg_hold_limit;
  end

  assign broadcast_count = broadcast_ticket + 8'd1;

  // queue quads for replay
  bank_input_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .arrive_valid   (arrive_valid),
    .arrive_index   (arrive_index),
    .arrive_slot    (arrive_slot),
    .arrive_covered (arrive_covered),
    .launch_enable  (~hold_valid),
    .launch_valid   (launch_valid),
    .launch_index   (launch_index),
    .launch_slot    (launch_slot),
    .launch_covered (launch_covered),
    .done           (select_done),
    .replay         (select_held)
  );

  // The quad one ahead writes its count at the edge after this quad's read,
  // and the quad two ahead at the edge of the read itself, which returns the
  // old word. Both are matched here and forwarded in the read cycle.
  assign launch_forward_near = read_valid & read_covered & (read_index == launch_index);
  assign launch_forward_far = select_valid & select_covered & (select_index == launch_index);

  // A retire in the register now lands in the table at the read edge, so the
  // read misses it and the broadcast is taken instead.
  assign launch_seen = broadcast_valid & (broadcast_index == launch_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= launch_valid & ~select_held;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= launch_index;
    read_slot <= launch_slot;
    read_covered <= launch_covered;
    read_forward_near <= launch_forward_near;
    read_forward_far <= launch_forward_far;
    read_seen <= launch_seen;
    read_seen_count <= broadcast_count;
  end

  // read and write the tables
  bank_tables u_tables (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .read_enable         (launch_valid & launch_covered),
    .read_row            (launch_index[INDEX_BITS-1:3]),
    .data_half           (read_index[10]),
    .data_lane           (read_index[2:0]),
    .issue_count         (table_issue),
    .retire_count        (table_retire),
    .issue_write_enable  (select_valid & select_covered & ~select_from_hold),
    .issue_write_index   (select_index),
    .issue_write_count   (issue_next),
    .retire_write_enable (broadcast_valid),
    .retire_write_index  (broadcast_index),
    .retire_write_count  (broadcast_count),
    .ready               (status_ready)
  );

  // forward the issue count
  assign issue_next = select_issue + 8'd1;

  always_ff @(posedge clk) begin
    issue_written <= issue_next;
  end

  always_comb begin
    if (read_forward_near) begin
      read_issue = issue_next;
    end else if (read_forward_far) begin
      read_issue = issue_written;
    end else begin
      read_issue = table_issue;
    end
  end

  // take the newest retire count
  always_comb begin
    if (broadcast_valid & (broadcast_index == read_index)) begin
      read_retire = broadcast_count;
    end else if (read_seen) begin
      read_retire = read_seen_count;
    end else begin
      read_retire = table_retire;
    end
  end

  // load the select register, or the held quad on release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= hold_release | (read_valid & ~select_held);
    end
  end

  always_ff @(posedge clk) begin
    select_from_hold <= hold_release;
    if (hold_release) begin
      select_index <= hold_index;
      select_slot <= hold_slot;
      select_covered <= 1'b1;
      select_issue <= hold_issue;
      select_retire <= hold_view;
    end else begin
      select_index <= read_index;
      select_slot <= read_slot;
      select_covered <= read_covered;
      select_issue <= read_issue;
      select_retire <= read_retire;
    end
  end

  // A broadcast in the insert cycle still counts, both for the wrap check and
  // for the ready compare, so a quad freed in this cycle inserts no waiter.
  always_comb begin
    if (broadcast_valid & (broadcast_index == select_index)) begin
      select_view = broadcast_count;
    end else begin
      select_view = select_retire;
    end
  end

  assign select_outstanding = select_issue - select_view;
  assign select_held = select_valid & select_covered & (select_outstanding >= hold_limit);
  assign select_ready = select_view == select_issue;
  assign select_done = select_valid & ~select_held;
  assign select_insert = select_done & select_covered & ~select_ready;

  // The held quad's count is written on entry to the hold register. No other
  // quad of this bank reads the table before the held quad leaves, so the
  // write from the hold register is skipped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~hold_release) | select_held;
    end
  end

  always_ff @(posedge clk) begin
    if (select_held) begin
      hold_index <= select_index;
      hold_slot <= select_slot;
      hold_issue <= select_issue;
      hold_retire <= select_view;
    end else begin
      hold_retire <= hold_view;
    end
  end

  // watch broadcasts and release in the next cycle
  always_comb begin
    if (broadcast_valid & (broadcast_index == hold_index)) begin
      hold_view = broadcast_count;
    end else begin
      hold_view = hold_retire;
    end
  end

  assign hold_outstanding = hold_issue - hold_view;
  assign hold_release = hold_valid & (hold_outstanding < hold_limit);

  assign status_hold = hold_valid;

  // insert and wake waiters
  bank_waiters #(
    .ENTRIES (WAITER_ENTRIES)
  ) u_waiters (
    .clk              (clk),
    .rst_n            (rst_n),
    .broadcast_valid  (broadcast_valid),
    .broadcast_index  (broadcast_index),
    .broadcast_ticket (broadcast_ticket),
    .insert_enable    (select_insert),
    .insert_index     (select_index),
    .insert_ticket    (select_issue - 8'd1),
    .insert_slot      (select_slot),
    .waking           (waking),
    .wake_valid       (wake_valid),
    .wake_slot        (wake_slot),
    .occupancy        (status_occupancy)
  );

  // register the result, edge 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_ticket <= '0;
      result_wait <= 1'b0;
      waiter_free <= '0;
    end else begin
      result_valid <= select_done;
      waiter_free <= {1'b0, select_done & select_covered & select_ready} + {1'b0, waking};
      if (select_done) begin
        result_ticket <= select_covered ? select_issue : '0;
        result_wait <= select_covered & ~select_ready;
      end
    end
  end

  // free the quad's queue entry with its result
  assign quad_credit = result_valid;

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

  // check that a held quad runs alone
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    hold_valid |-> !(select_valid || read_valid));

endmodule
