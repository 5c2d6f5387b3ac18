// Stamp ingress and dispatch

module top_hub import rou_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,

  // stamp ingress
  input  logic                  raster_valid,
  output logic                  raster_ready,
  input  logic [11:0]           raster_stamp_x,
  input  logic [11:0]           raster_stamp_y,
  input  logic [3:0]            raster_quad_mask,

  // controls
  input  logic                  ingress_enable,
  input  logic                  ingress_open,
  input  logic                  key_pending,
  input  logic [INDEX_BITS-1:0] hash_key,
  input  logic [3:0]            status_ready,

  // free slots from the tracker
  input  logic                  alloc_valid,
  input  logic [SLOT_BITS-1:0]  alloc_slot,
  output logic                  alloc_take,

  // credits from the banks
  input  logic [3:0]            quad_credit,
  input  logic [7:0]            waiter_free,

  // dispatch to the banks and the join
  output logic                  dispatch_valid,
  output logic [INDEX_BITS-1:0] dispatch_index,
  output logic [SLOT_BITS-1:0]  dispatch_slot,
  output logic [3:0]            dispatch_covered,

  // state for the register file
  output logic                  tables_ready,
  output logic                  stamp_present,
  output logic                  stall
);

  localparam int WAITER_BITS = $clog2(WAITERS + 1);
  localparam int BANK_BITS = $clog2(BANK_QUEUE + 1);
  localparam int QUEUE_BITS = $clog2(ALLOC_QUEUE + 1);

  // Load the raster pins into flops with no gate in front, every cycle, and
  // qualify the transfer afterwards with the ready value that was on the pin.
  // The late floorplan change needs these flops right at the pins.
  logic                  raster_valid_q;
  logic [11:0]           raster_x_q;
  logic [11:0]           raster_y_q;
  logic [3:0]            raster_mask_q;
  logic                  offered;

  always_ff @(posedge clk) begin
    raster_valid_q <= raster_valid;
    raster_x_q <= raster_stamp_x;
    raster_y_q <= raster_stamp_y;
    raster_mask_q <= raster_quad_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      offered <= raster_ready;
    end
  end

  assign stamp_present = raster_valid_q && offered;
  assign stall = raster_valid_q && !offered;

  // Report the take while the stamp is still in the raster register, a cycle
  // before it leaves the queue, so that the tracker refills the queue in time
  // for one stamp per cycle.
  assign alloc_take = stamp_present;

  // queue free slots
  logic [SLOT_BITS-1:0]  slot_head;
  logic [QUEUE_BITS-1:0] slot_count;

  top_fifo #(
    .WIDTH (SLOT_BITS),
    .DEPTH (ALLOC_QUEUE)
  ) u_slot_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (alloc_valid),
    .push_data (alloc_slot),
    .pop       (stamp_present),
    .head      (slot_head),
    .count     (slot_count)
  );

  // count bank input-queue and waiter credits
  logic [BANK_BITS-1:0]   bank_credit [4];
  logic [BANK_BITS-1:0]   bank_credit_next [4];
  logic [WAITER_BITS-1:0] waiter_credit [4];
  logic [WAITER_BITS-1:0] waiter_credit_next [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_credit
    logic waiter_spent;

    assign waiter_spent = stamp_present && raster_mask_q[bank];
    assign bank_credit_next[bank] = bank_credit[bank] - BANK_BITS'(stamp_present) + BANK_BITS'(quad_credit[bank]);
    assign waiter_credit_next[bank] = waiter_credit[bank] - WAITER_BITS'(waiter_spent) + WAITER_BITS'(waiter_free[2*bank +: 2]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_credit[bank] <= BANK_BITS'(BANK_QUEUE);
        waiter_credit[bank] <= WAITER_BITS'(WAITERS);
      end else begin
        bank_credit[bank] <= bank_credit_next[bank];
        waiter_credit[bank] <= waiter_credit_next[bank];
      end
    end
  end

  // wait for the table clear in every bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= &status_ready;
    end
  end

  // A stamp taken under the present ready is dispatched two edges from now,
  // and the raster register never stalls. Raise ready only with one credit of
  // each kind beyond that stamp, ignoring returns not yet seen.
  logic [QUEUE_BITS-1:0] slot_count_next;
  logic [2:0]            need;
  logic [3:0]            bank_enough;
  logic [3:0]            waiter_enough;
  logic                  credits_enough;

  assign slot_count_next = slot_count - QUEUE_BITS'(stamp_present) + QUEUE_BITS'(alloc_valid);
  assign need = raster_ready ? 3'd2 : 3'd1;

  for (genvar bank = 0; bank < 4; bank++) begin : g_enough
    assign bank_enough[bank] = bank_credit_next[bank] >= BANK_BITS'(need);
    assign waiter_enough[bank] = waiter_credit_next[bank] >= WAITER_BITS'(need);
  end

  assign credits_enough = slot_count_next >= QUEUE_BITS'(need) && &bank_enough && &waiter_enough;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raster_ready <= 1'b0;
    end else begin
      raster_ready <= tables_ready && ingress_open && ingress_enable && !key_pending && credits_enough;
    end
  end

  // hash the stamp
  logic [INDEX_BITS-1:0] index;

  top_hash u_hash (
    .stamp_x (raster_x_q),
    .stamp_y (raster_y_q),
    .key     (hash_key),
    .index   (index)
  );

  // load the dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= stamp_present;
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_present) begin
      dispatch_index <= index;
      dispatch_slot <= slot_head;
      dispatch_covered <= raster_mask_q;
    end
  end

endmodule
