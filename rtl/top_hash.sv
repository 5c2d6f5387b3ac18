// Stamp hash

module top_hash import rou_pkg::*; (
  input  logic [11:0]           stamp_x,
  input  logic [11:0]           stamp_y,
  input  logic [INDEX_BITS-1:0] key,
  output logic [INDEX_BITS-1:0] index
);

  assign index = stamp_x[10:0] ^ {stamp_y[4:0], stamp_y[10:5]} ^ {stamp_x[11], stamp_y[11], 9'b0} ^ key;

endmodule
