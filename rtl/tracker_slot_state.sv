// Slot state and free bitmap

module tracker_slot_state import rou_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  // join
  input  logic                   record_valid,
  input  logic [SLOT_BITS-1:0]   record_slot,
  input  logic [3:0]             record_waiting,

  // wakes, one per bank
  input  logic [3:0]             wake_valid,
  input  logic [4*SLOT_BITS-1:0] wake_slot,

  // free bitmap
  output logic [SLOTS-1:0]       free,
  input  logic [SLOTS-1:0]       pushed,
  input  logic                   retire_valid,
  input  logic [SLOT_BITS-1:0]   retire_slot,

  // release
  output logic [SLOTS-1:0]       release_request,
  input  logic [SLOTS-1:0]       released,

  // lookup
  input  logic [SLOT_BITS-1:0]   lookup_slot,
  output logic                   lookup_free,
  output logic                   lookup_joined,
  output logic                   lookup_held
);

  logic [23:0]      join_lines;
  logic [23:0]      retire_lines;
  logic [SLOTS-1:0] join_hit;
  logic [SLOTS-1:0] retire_hit;

  // decode the join and the retire
  tracker_slot_predecode u_join_predecode (
    .valid (record_valid),
    .slot  (record_slot),
    .lines (join_lines)
  );

  tracker_slot_decoder u_join_decoder (
    .lines (join_lines),
    .hit   (join_hit)
  );

  tracker_slot_predecode u_retire_predecode (
    .valid (retire_valid),
    .slot  (retire_slot),
    .lines (retire_lines)
  );

  tracker_slot_decoder u_retire_decoder (
    .lines (retire_lines),
    .hit   (retire_hit)
  );

  // Register the predecoded wakes. The extra stage puts a release at its
  // specified edge, and leaves only the final AND ahead of the slot state.
  logic [23:0]      wake_lines [4];
  logic [23:0]      wake_lines_q [4];
  logic [SLOTS-1:0] wake_hit [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_wake
    tracker_slot_predecode u_wake_predecode (
      .valid (wake_valid[bank]),
      .slot  (wake_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .lines (wake_lines[bank])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wake_lines_q[bank][23:16] <= 8'd0;
      end else begin
        wake_lines_q[bank][23:16] <= wake_lines[bank][23:16];
      end
    end

    always_ff @(posedge clk) begin
      wake_lines_q[bank][15:0] <= wake_lines[bank][15:0];
    end

    tracker_slot_decoder u_wake_decoder (
      .lines (wake_lines_q[bank]),
      .hit   (wake_hit[bank])
    );
  end

  // Joined and the quad bits are cleared when the slot is pushed rather than
  // at reset, because every slot is pushed before either is read. Held is
  // reset so that no free slot counts as releasable.
  logic [SLOTS-1:0] joined;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0][3:0] quads;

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

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [3:0] woken;

    assign woken = {wake_hit[3][slot], wake_hit[2][slot], wake_hit[1][slot], wake_hit[0][slot]};

    // update the free bitmap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[slot] <= 1'b1;
      end else begin
        free[slot] <= (free[slot] & !pushed[slot]) | retire_hit[slot];
      end
    end

    // hold from the join until the release
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[slot] <= 1'b0;
      end else if (join_hit[slot]) begin
        held[slot] <= |record_waiting;
      end else if (released[slot]) begin
        held[slot] <= 1'b0;
      end
    end

    // The quad bits hold the woken quads until the join, and from the join
    // on the waiting quads not yet woken, so a wake may come first. Every
    // waiting quad is woken exactly once, so a wake and the join's waiting
    // bits both toggle them, in either order.
    always_ff @(posedge clk) begin
      if (pushed[slot]) begin
        joined[slot] <= 1'b0;
        quads[slot] <= 4'd0;
      end else begin
        joined[slot] <= joined[slot] | join_hit[slot];
        quads[slot] <= quads[slot] ^ woken ^ (join_hit[slot] ? record_waiting : 4'd0);
      end
    end

    assign release_request[slot] = held[slot] & ~|quads[slot];

    // a quad is woken once, and only while it waits
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(|(woken & (joined[slot] ? ~quads[slot] : quads[slot]))));
  end

  // read the state of the looked-up slot
  assign lookup_free = free[lookup_slot];
  assign lookup_joined = joined[lookup_slot];
  assign lookup_held = held[lookup_slot];

endmodule
