// Slot record store

module tracker_slot_store import rou_pkg::*; (
  input  logic                 clk,
  input  logic                 scan_en,

  // join
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [79:0]          write_data,

  // lookup
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [1:0]           data_row,
  output logic [79:0]          read_data
);

  localparam int ROWS = 4;

  logic [79:0] row_data [ROWS];

  // Each row holds 128 slots on two macros. Only the low 16 bits of the
  // upper macro carry record bits, and the rest is written as zero.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        row_read;
    logic        row_write;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] upper_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign row_read = read_valid && read_slot[8:7] == 2'(row);
    assign row_write = write_valid && write_slot[8:7] == 2'(row);

    rou_sram_128x64 u_lower (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (row_read),
      .read_address  (read_slot[6:0]),
      .read_data     (row_data[row][63:0]),
      .write_enable  (row_write),
      .write_address (write_slot[6:0]),
      .write_data    (write_data[63:0]),
      .write_mask    ({64{1'b1}})
    );

    rou_sram_128x64 u_upper (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (row_read),
      .read_address  (read_slot[6:0]),
      .read_data     (upper_data),
      .write_enable  (row_write),
      .write_address (write_slot[6:0]),
      .write_data    ({48'd0, write_data[79:64]}),
      .write_mask    ({64{1'b1}})
    );

    assign row_data[row][79:64] = upper_data[15:0];
  end

  // select the row that was read
  assign read_data = row_data[data_row];

endmodule
