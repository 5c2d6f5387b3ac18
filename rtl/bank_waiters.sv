// Waiter array

module bank_waiters
  import rou_pkg::*;
#(
  parameter int ENTRIES = WAITERS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   broadcast_valid,
  input  logic [INDEX_BITS-1:0]  broadcast_index,
  input  logic [TICKET_BITS-1:0] broadcast_ticket,

  input  logic                   insert_enable,
  input  logic [INDEX_BITS-1:0]  insert_index,
  input  logic [TICKET_BITS-1:0] insert_ticket,
  input  logic [SLOT_BITS-1:0]   insert_slot,

  output logic                   waking,
  output logic                   wake_valid,
  output logic [SLOT_BITS-1:0]   wake_slot,
  output logic [7:0]             occupancy
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]     entry_valid;
  logic [INDEX_BITS-1:0]  entry_index [ENTRIES];
  logic [TICKET_BITS-1:0] entry_ticket [ENTRIES];
  logic [SLOT_BITS-1:0]   entry_slot [ENTRIES];

  logic [ENTRIES-1:0]     hit;
  logic [SLOT_BITS-1:0]   hit_slot;
  logic [ENTRIES-1:0]     target;
  logic [POINTER_BITS-1:0] free_pointer;
  logic [POINTER_BITS-1:0] lowest_free;
  logic [POINTER_BITS-1:0] highest_free;

  // Each entry holds the ticket of the quad it waits behind (its own ticket
  // less one), so the compare takes the retired ticket without an adder.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry] = broadcast_valid
                 & entry_valid[entry]
                 & (entry_index[entry] == broadcast_index)
                 & (entry_ticket[entry] == broadcast_ticket);
    end
  end

  // gather the woken slot
  always_comb begin
    hit_slot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit_slot = hit_slot | (entry_slot[entry] & {SLOT_BITS{hit[entry]}});
    end
  end

  assign waking = |hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
      wake_slot <= '0;
    end else begin
      wake_valid <= waking;
      wake_slot <= hit_slot;
    end
  end

  // decode the insert target
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      target[entry] = free_pointer == POINTER_BITS'(entry);
    end
  end

  // set on insert, clear on wake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~hit) | (target & {ENTRIES{insert_enable}});
    end
  end

  // The target entry is free, so its fields are written every cycle and only
  // the valid bit waits for the late insert decision.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (target[entry] & ~entry_valid[entry]) begin
        entry_index[entry] <= insert_index;
        entry_ticket[entry] <= insert_ticket;
        entry_slot[entry] <= insert_slot;
      end
    end
  end

  // find the lowest and highest free entries
  always_comb begin
    lowest_free = '0;
    highest_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        lowest_free = POINTER_BITS'(entry);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry]) begin
        highest_free = POINTER_BITS'(entry);
      end
    end
  end

  // The pointer for the next cycle must avoid the entry that may be filled
  // in this one. Two free entries exist whenever two inserts can follow each
  // other, because the sender's credits cover every quad in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
    end else if (free_pointer == lowest_free) begin
      free_pointer <= highest_free;
    end else begin
      free_pointer <= lowest_free;
    end
  end

  // count entries in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (insert_enable & ~waking) begin
      occupancy <= occupancy + 8'd1;
    end else if (waking & ~insert_enable) begin
      occupancy <= occupancy - 8'd1;
    end
  end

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

  // check single wakes and free targets
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (hit & (hit - ENTRIES'(1))) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    insert_enable |-> !entry_valid[free_pointer]);

endmodule
