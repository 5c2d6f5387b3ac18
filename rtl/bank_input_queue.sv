// Bank input queue

module bank_input_queue
  import rou_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  arrive_valid,
  input  logic [INDEX_BITS-1:0] arrive_index,
  input  logic [SLOT_BITS-1:0]  arrive_slot,
  input  logic                  arrive_covered,

  input  logic                  launch_enable,
  output logic                  launch_valid,
  output logic [INDEX_BITS-1:0] launch_index,
  output logic [SLOT_BITS-1:0]  launch_slot,
  output logic                  launch_covered,

  input  logic                  done,
  input  logic                  replay
);

  localparam int ADDRESS_BITS = $clog2(BANK_QUEUE);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] ONE = POINTER_BITS'(1);

  logic [INDEX_BITS-1:0]   entry_index [BANK_QUEUE];
  logic [SLOT_BITS-1:0]    entry_slot [BANK_QUEUE];
  logic [BANK_QUEUE-1:0]   entry_covered;

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] launch;
  logic [POINTER_BITS-1:0] tail;
  logic [ADDRESS_BITS-1:0] launch_address;
  logic [ADDRESS_BITS-1:0] tail_address;
  logic                    pending;

  assign launch_address = launch[ADDRESS_BITS-1:0];
  assign tail_address = tail[ADDRESS_BITS-1:0];

  // Entries between launch and tail wait for a replay, so the newest arrival
  // goes straight through only when none is left.
  assign pending = launch != tail;
  assign launch_valid = launch_enable & (pending | arrive_valid);
  assign launch_index = pending ? entry_index[launch_address] : arrive_index;
  assign launch_slot = pending ? entry_slot[launch_address] : arrive_slot;
  assign launch_covered = pending ? entry_covered[launch_address] : arrive_covered;

  // advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      launch <= '0;
      tail <= '0;
    end else begin
      if (arrive_valid) begin
        tail <= tail + ONE;
      end
      if (done) begin
        head <= head + ONE;
      end

      // restart behind the held quad, which is the oldest entry
      if (replay) begin
        launch <= head + ONE;
      end else if (launch_valid) begin
        launch <= launch + ONE;
      end
    end
  end

  // store each arrival
  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      entry_index[tail_address] <= arrive_index;
      entry_slot[tail_address] <= arrive_slot;
      entry_covered[tail_address] <= arrive_covered;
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

  // check credits and pointer order
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    POINTER_BITS'(tail - head) <= POINTER_BITS'(BANK_QUEUE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    POINTER_BITS'(launch - head) <= POINTER_BITS'(tail - head));

endmodule
