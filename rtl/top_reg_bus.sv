// Register bus slave

module top_reg_bus (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        bus_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // access held for the clk side
  output logic        request,
  output logic [9:0]  access_word,
  output logic        access_write,
  output logic [10:0] access_data,
  output logic [1:0]  access_strobe,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [9:0] LAST_WORD = 10'd9;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // Response valids
  // AXI wants both low at every edge at which the register bus reset is low.
  // The registers clear only at the next edge, so the outputs are also gated
  // with the reset pin itself. The registers are already low when it rises.
  logic bvalid;
  logic rvalid;

  assign s_axi_bvalid = bvalid && s_axi_aresetn;
  assign s_axi_rvalid = rvalid && s_axi_aresetn;

  // keep only the upper response bit, where OKAY and SLVERR differ
  logic write_error;
  logic read_error;

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // bring the acknowledge over
  logic acknowledge_sync;

  rou_sync u_acknowledge_sync (
    .clk (s_axi_aclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The readies are registers, so an access is taken one cycle after it is
  // seen. AXI keeps the valids and the payload until the handshake.
  logic write_offered;
  logic write_taken;
  logic read_taken;
  logic mapped;

  assign write_offered = s_axi_awvalid && s_axi_wvalid;
  assign write_taken = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_taken = s_axi_arready && s_axi_arvalid;
  assign mapped = access_word <= LAST_WORD;

  // handshake sequence
  always_ff @(posedge s_axi_aclk) begin
    if (!bus_rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      bvalid <= 1'b0;
      write_error <= 1'b0;
      rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_rst_n && !acknowledge_sync) begin
            if (write_offered) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              state <= ACCEPT;
            end else if (s_axi_arvalid) begin
              s_axi_arready <= 1'b1;
              state <= ACCEPT;
            end
          end
        end

        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          if (write_taken || read_taken) begin
            request <= 1'b1;
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end

        // An acknowledge from before a core reset is not taken, because the
        // clk side repeats the access once that reset has ended.
        WAIT: begin
          if (core_rst_n && acknowledge_sync) begin
            request <= 1'b0;
            if (access_write) begin
              bvalid <= 1'b1;
              write_error <= !mapped;
            end else begin
              rvalid <= 1'b1;
              read_error <= !mapped;
              s_axi_rdata <= mapped ? read_data : '0;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (bvalid && s_axi_bready) begin
            bvalid <= 1'b0;
            state <= IDLE;
          end
          if (rvalid && s_axi_rready) begin
            rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the access for the clk side. No register takes more than the low
  // 11 data bits. These flops take no reset, so that a register bus reset
  // can't change them under a request still seen there.
  always_ff @(posedge s_axi_aclk) begin
    if (write_taken) begin
      access_word <= s_axi_awaddr[11:2];
      access_write <= 1'b1;
      access_data <= s_axi_wdata[10:0];
      access_strobe <= s_axi_wstrb[1:0];
    end else if (read_taken) begin
      access_word <= s_axi_araddr[11:2];
      access_write <= 1'b0;
    end
  end

endmodule
