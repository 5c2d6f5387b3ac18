// Cuyo-ROU four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.142857;
  localparam real ACLK_PERIOD = 2.285714;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        raster_valid;
  logic        raster_ready;
  logic [11:0] raster_stamp_x;
  logic [11:0] raster_stamp_y;
  logic [3:0]  raster_quad_mask;
  logic        ticket_valid;
  logic [8:0]  ticket_slot;
  logic [3:0]  ticket_ready;
  logic        retire_valid;
  logic [8:0]  retire_slot;
  logic        retire_credit;
  logic        release_valid;
  logic [8:0]  release_slot;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_out;

  cuyo_rou dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .raster_valid     (raster_valid),
    .raster_ready     (raster_ready),
    .raster_stamp_x   (raster_stamp_x),
    .raster_stamp_y   (raster_stamp_y),
    .raster_quad_mask (raster_quad_mask),
    .ticket_valid     (ticket_valid),
    .ticket_slot      (ticket_slot),
    .ticket_ready     (ticket_ready),
    .retire_valid     (retire_valid),
    .retire_slot      (retire_slot),
    .retire_credit    (retire_credit),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .s_axi_aclk       (s_axi_aclk),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    s_axi_aclk = 1'b0;
    #0.4;
    forever #(ACLK_PERIOD / 2.0) s_axi_aclk = ~s_axi_aclk;
  end

  int  unknowns = 0;
  bit  checking = 0;
  int  cycles = 0;

  // control outputs must be known at every edge after the resets
  always @(posedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown({raster_ready, ticket_valid, release_valid, retire_credit})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("[%0t] unknown: raster_ready %b ticket_valid %b release_valid %b retire_credit %b",
                   $time, raster_ready, ticket_valid, release_valid, retire_credit);
        end
      end
    end
  end

  always @(posedge s_axi_aclk) begin
    if (checking && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("[%0t] unknown: awready %b wready %b arready %b bvalid %b rvalid %b", $time,
                 s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
      end
    end
  end

  // shader export: retire every stamp whose ticket is all ready
  int         credits = 0;
  logic [8:0] runnable [$];

  always @(posedge clk) begin
    if (checking) begin
      if (retire_credit === 1'b1) begin
        credits++;
      end
      if (ticket_valid === 1'b1 && ticket_ready === 4'hF) begin
        runnable.push_back(ticket_slot);
      end
      if (release_valid === 1'b1) begin
        runnable.push_back(release_slot);
      end
      if (retire_valid) begin
        credits--;
      end
    end
  end

  always @(negedge clk) begin
    retire_valid = 1'b0;
    if (checking && credits > 0 && runnable.size() > 0) begin
      retire_valid = 1'b1;
      retire_slot = runnable.pop_front();
    end
  end

  // rasterizer: twenty stamps, some at one location
  int stamps = 0;

  always @(negedge clk) begin
    if (raster_valid && raster_ready === 1'b1) begin
      stamps++;
    end
    raster_valid = checking && stamps < 20;
    raster_stamp_x = 12'(stamps % 7);
    raster_stamp_y = 12'h00A;
    raster_quad_mask = 4'(stamps + 1);
  end

  // one write and one read on the register bus
  task automatic register_access();
    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = 12'h00C;
    s_axi_wdata = 32'h80;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    @(posedge s_axi_aclk);
    while (s_axi_awready !== 1'b1) begin
      @(posedge s_axi_aclk);
    end
    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge s_axi_aclk);
    end
    @(negedge s_axi_aclk);
    s_axi_araddr = 12'h00C;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge s_axi_aclk);
    while (s_axi_arready !== 1'b1) begin
      @(posedge s_axi_aclk);
    end
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge s_axi_aclk);
    end
    if (s_axi_rdata !== 32'h80) begin
      $display("HOLD_LIMIT reads %h after a write of 80", s_axi_rdata);
      unknowns++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    raster_valid = 1'b0;
    raster_stamp_x = '0;
    raster_stamp_y = '0;
    raster_quad_mask = '0;
    retire_valid = 1'b0;
    retire_slot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;

    // hold both resets, then judge every edge after they rise
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    checking = 1;
    $display("[%0t] resets released", $time);
    fork
      register_access();
      repeat (RUN_CYCLES) @(posedge clk);
    join
    $display("[%0t] %0d cycles checked, %0d stamps sent, %0d credits held", $time, cycles, stamps, credits);
    if (unknowns != 0 || stamps == 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs, %0d stamps", unknowns, stamps);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
