// Slot number decoder

module tracker_slot_decoder import rou_pkg::*; (
  input  logic [23:0]      lines,
  output logic [SLOTS-1:0] hit
);

  // AND one line from each predecoded group
  for (genvar index = 0; index < SLOTS; index++) begin : g_hit
    assign hit[index] = lines[16 + index / 64] & lines[8 + (index / 8) % 8] & lines[index % 8];
  end

endmodule
