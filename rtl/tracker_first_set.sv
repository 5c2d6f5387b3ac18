// First set bit

module tracker_first_set #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [WIDTH-1:0]         onehot,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // OR each request with all below it, in log depth
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  // keep the lowest request
  assign found = prefix[LEVELS][WIDTH-1];
  assign onehot = request & ~(prefix[LEVELS] << 1);

  // encode its position
  for (genvar bit_index = 0; bit_index < LEVELS; bit_index++) begin : g_index
    logic [WIDTH-1:0] weight;

    for (genvar position = 0; position < WIDTH; position++) begin : g_weight
      assign weight[position] = ((position >> bit_index) % 2 == 1) ? onehot[position] : 1'b0;
    end

    assign index[bit_index] = |weight;
  end

endmodule
