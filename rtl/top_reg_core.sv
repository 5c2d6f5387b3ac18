// Register file, core side

module top_reg_core import rou_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,

  // access from the register bus side, held while the request is high
  input  logic                  request,
  input  logic [9:0]            access_word,
  input  logic                  access_write,
  input  logic [10:0]           access_data,
  input  logic [1:0]            access_strobe,
  output logic                  acknowledge,
  output logic [31:0]           read_data,

  // state to watch
  input  logic                  tables_ready,
  input  logic                  hub_empty,
  input  logic                  stall,
  input  logic [3:0]            status_hold,
  input  logic [31:0]           status_occupancy,
  input  logic [SLOT_BITS:0]    status_live,
  input  logic                  status_error,
  input  logic [1:0]            status_error_kind,
  input  logic [SLOT_BITS-1:0]  status_error_slot,

  // controls
  output logic                  ingress_enable,
  output logic                  key_pending,
  output logic [INDEX_BITS-1:0] hash_key,
  output logic [7:0]            hold_limit
);

  localparam logic [31:0] BLOCK_ID = 32'h524F_5501;

  localparam logic [9:0] ID = 10'd0;
  localparam logic [9:0] CTRL = 10'd1;
  localparam logic [9:0] HASH_KEY = 10'd2;
  localparam logic [9:0] HOLD_LIMIT = 10'd3;
  localparam logic [9:0] STATUS = 10'd4;
  localparam logic [9:0] STALL_CYCLES = 10'd5;
  localparam logic [9:0] HOLD_CYCLES = 10'd6;
  localparam logic [9:0] ERROR_COUNT = 10'd7;
  localparam logic [9:0] ERROR_LAST = 10'd8;
  localparam logic [9:0] WAITERS_USED = 10'd9;

  // bring the request over
  logic request_sync;

  rou_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Run the access once per request. After a core reset the acknowledge is
  // low again, so a request still held is carried out anew.
  logic access;
  logic write;

  assign access = request_sync && !acknowledge;
  assign write = access && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // control registers
  logic                  count_enable;
  logic [INDEX_BITS-1:0] key_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable <= 1'b1;
      count_enable <= 1'b1;
      key_written <= '0;
      hold_limit <= 8'hFF;
    end else if (write) begin
      if (access_word == CTRL && access_strobe[0]) begin
        ingress_enable <= access_data[0];
        count_enable <= access_data[1];
      end
      if (access_word == HASH_KEY && access_strobe[0]) begin
        key_written[7:0] <= access_data[7:0];
      end
      if (access_word == HASH_KEY && access_strobe[1]) begin
        key_written[10:8] <= access_data[10:8];
      end
      if (access_word == HOLD_LIMIT && access_strobe[0]) begin
        hold_limit <= access_data[7:0] == 8'd0 ? 8'd1 : access_data[7:0];
      end
    end
  end

  // Apply a new key only when no slot is live, counting a slot from its
  // stamp's transfer: the tracker counts it two edges after the transfer,
  // and the hub covers the stamp until then.
  logic idle;

  assign idle = status_live == '0 && hub_empty;
  assign key_pending = key_written != hash_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_key <= '0;
    end else if (key_pending && idle) begin
      hash_key <= key_written;
    end
  end

  // event counters, where a clearing write wins over an event
  logic [31:0] stall_cycles;
  logic [31:0] hold_cycles;
  logic [15:0] error_count;
  logic        error_seen;
  logic [1:0]  error_kind;
  logic [8:0]  error_slot;
  logic        hold;

  assign hold = |status_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_cycles <= '0;
    end else if (write && access_word == STALL_CYCLES) begin
      stall_cycles <= '0;
    end else if (count_enable && stall && stall_cycles != '1) begin
      stall_cycles <= stall_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_cycles <= '0;
    end else if (write && access_word == HOLD_CYCLES) begin
      hold_cycles <= '0;
    end else if (count_enable && hold && hold_cycles != '1) begin
      hold_cycles <= hold_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (write && access_word == ERROR_COUNT) begin
      error_count <= '0;
    end else if (status_error && error_count != '1) begin
      error_count <= error_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      error_kind <= '0;
      error_slot <= '0;
    end else if (write && access_word == ERROR_LAST) begin
      error_seen <= 1'b0;
      error_kind <= '0;
      error_slot <= '0;
    end else if (status_error) begin
      error_seen <= 1'b1;
      error_kind <= status_error_kind;
      error_slot <= status_error_slot;
    end
  end

  // read data, held until the next access
  logic [31:0] read_value;

  always_comb begin
    case (access_word)
      ID: read_value = BLOCK_ID;
      CTRL: read_value = {30'd0, count_enable, ingress_enable};
      HASH_KEY: read_value = {21'd0, key_written};
      HOLD_LIMIT: read_value = {24'd0, hold_limit};
      STATUS: read_value = {6'd0, status_live, 12'd0, hold, key_pending, idle, tables_ready};
      STALL_CYCLES: read_value = stall_cycles;
      HOLD_CYCLES: read_value = hold_cycles;
      ERROR_COUNT: read_value = {16'd0, error_count};
      ERROR_LAST: read_value = {error_seen, 13'd0, error_kind, 7'd0, error_slot};
      WAITERS_USED: read_value = status_occupancy;
      default: read_value = '0;
    endcase
  end

  // Load the read data only out of reset, as every other register that an
  // access loads. The bus side can still take an acknowledge given just
  // before a core reset, so the read data must hold what that access read.
  always_ff @(posedge clk) begin
    if (rst_n && access && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
