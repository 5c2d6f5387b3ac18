// Slot number predecode

module tracker_slot_predecode import rou_pkg::*; (
  input  logic                 valid,
  input  logic [SLOT_BITS-1:0] slot,
  output logic [23:0]          lines
);

  // decode slot bits [8:6], [5:3] and [2:0], the top group gated by valid
  assign lines[23:16] = valid ? 8'(1 << slot[8:6]) : 8'd0;
  assign lines[15:8] = 8'(1 << slot[5:3]);
  assign lines[7:0] = 8'(1 << slot[2:0]);

endmodule
