// Reset synchronizers and partition resets

module top_reset (
  input  logic       clk,
  input  logic       s_axi_aclk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,

  // clk domain
  output logic       core_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       tracker_rst_n,

  // s_axi_aclk domain
  output logic       bus_rst_n,
  output logic       bus_core_rst_n
);

  // core reset
  rou_reset_sync u_core_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  // drive each partition reset from a flop of its own
  always_ff @(posedge clk) begin
    bank_rst_n <= {4{core_rst_n}};
    tracker_rst_n <= core_rst_n;
  end

  // register bus reset
  rou_reset_sync u_bus_sync (
    .clk         (s_axi_aclk),
    .test_mode   (test_mode),
    .async_rst_n (s_axi_aresetn),
    .rst_n       (bus_rst_n)
  );

  // Core reset as seen by the register bus
  // The register bus side reads this as data in its handshake sequence, whose
  // registers the core reset does not clear, so its assertion passes two
  // flops as its release does, and every such register sees one value at
  // each edge.
  rou_sync u_bus_core_sync (
    .clk (s_axi_aclk),
    .d   (rst_n),
    .q   (bus_core_rst_n)
  );

endmodule
