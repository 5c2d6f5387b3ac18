// Retire input and credits

module top_retire_queue import rou_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,

  // retire port
  input  logic                 retire_valid,
  input  logic [SLOT_BITS-1:0] retire_slot,
  output logic                 retire_credit,

  // lookup into the tracker
  output logic                 lookup_valid,
  output logic [SLOT_BITS-1:0] lookup_slot,

  // stamps may be taken
  output logic                 ingress_open
);

  // Wait long enough for the sender's own reset synchronizer before the
  // first credit, and let stamps in 4 cycles earlier. The first legal retire
  // then transfers at least 5 cycles after the first credit, so its own
  // credit follows the initial eight within 4 cycles.
  localparam int CREDIT_DELAY = 136;
  localparam int INGRESS_DELAY = CREDIT_DELAY - 4;
  localparam int DELAY_BITS = $clog2(CREDIT_DELAY + 1);
  localparam int CREDIT_BITS = $clog2(RETIRE_QUEUE + 1);

  // Register the retire pins. The tracker takes a lookup in every cycle, so
  // a retire never waits, and the queue entries that the credits stand for
  // need no storage beyond this register.
  logic                 retire_valid_q;
  logic [SLOT_BITS-1:0] retire_slot_q;
  logic                 open;

  always_ff @(posedge clk) begin
    retire_valid_q <= retire_valid;
    retire_slot_q <= retire_slot;
  end

  assign lookup_valid = retire_valid_q && open;
  assign lookup_slot = retire_slot_q;

  // time the first stamp and the first credit from the reset release
  logic [DELAY_BITS-1:0] delay;
  logic                  returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
      ingress_open <= 1'b0;
      returning <= 1'b0;
    end else if (!returning) begin
      delay <= delay + 1'b1;
      ingress_open <= ingress_open || delay == DELAY_BITS'(INGRESS_DELAY - 1);
      returning <= delay == DELAY_BITS'(CREDIT_DELAY - 1);
    end
  end

  // return the queue's credits, then one per retire
  logic [CREDIT_BITS-1:0] pending;
  logic [CREDIT_BITS-1:0] owed;
  logic                   send;

  assign owed = pending + CREDIT_BITS'(lookup_valid);
  assign send = returning && owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= CREDIT_BITS'(RETIRE_QUEUE);
      retire_credit <= 1'b0;
    end else begin
      pending <= owed - CREDIT_BITS'(send);
      retire_credit <= send;
    end
  end

  // accept retires from the edge after the first credit
  logic credited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credited <= 1'b0;
      open <= 1'b0;
    end else begin
      credited <= credited || retire_credit;
      open <= credited;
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

  // the sender never holds more than the queue's credits
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) owed <= CREDIT_BITS'(RETIRE_QUEUE));

endmodule
