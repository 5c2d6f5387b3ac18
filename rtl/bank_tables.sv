// Issue and retire tables

module bank_tables
  import rou_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   read_enable,
  input  logic [INDEX_BITS-1:3]  read_row,
  input  logic                   data_half,
  input  logic [2:0]             data_lane,
  output logic [TICKET_BITS-1:0] issue_count,
  output logic [TICKET_BITS-1:0] retire_count,

  input  logic                   issue_write_enable,
  input  logic [INDEX_BITS-1:0]  issue_write_index,
  input  logic [TICKET_BITS-1:0] issue_write_count,

  input  logic                   retire_write_enable,
  input  logic [INDEX_BITS-1:0]  retire_write_index,
  input  logic [TICKET_BITS-1:0] retire_write_count,

  output logic                   ready
);

  logic        clearing;
  logic [6:0]  clear_address;

  logic [6:0]  issue_address;
  logic [63:0] issue_word;
  logic [63:0] issue_mask;
  logic [6:0]  retire_address;
  logic [63:0] retire_word;
  logic [63:0] retire_mask;

  logic [63:0] issue_data [2];
  logic [63:0] retire_data [2];
  logic [63:0] issue_selected;
  logic [63:0] retire_selected;

  // clear all words after reset
  assign clearing = ~ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      ready <= &clear_address;
    end
  end

  // build write words and lane masks
  // Shift the lane mask into place. Yosys writes a variable part-select here
  // as a select at a negative offset, and Verilator reads that as lane 0 for
  // every index.
  always_comb begin
    issue_mask = 64'hFF << {issue_write_index[2:0], 3'b000};
    retire_mask = 64'hFF << {retire_write_index[2:0], 3'b000};

    if (clearing) begin
      issue_address = clear_address;
      issue_word = '0;
      issue_mask = '1;
      retire_address = clear_address;
      retire_word = '0;
      retire_mask = '1;
    end else begin
      issue_address = issue_write_index[9:3];
      issue_word = {8{issue_write_count}};
      retire_address = retire_write_index[9:3];
      retire_word = {8{retire_write_count}};
    end
  end

  // place two macros per table
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic read_here;
    logic issue_write_here;
    logic retire_write_here;

    assign read_here = read_enable & (read_row[10] == 1'(half));
    assign issue_write_here = clearing | (issue_write_enable & (issue_write_index[10] == 1'(half)));
    assign retire_write_here = clearing | (retire_write_enable & (retire_write_index[10] == 1'(half)));

    rou_sram_128x64 u_issue (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_here),
      .read_address  (read_row[9:3]),
      .read_data     (issue_data[half]),
      .write_enable  (issue_write_here),
      .write_address (issue_address),
      .write_data    (issue_word),
      .write_mask    (issue_mask)
    );

    rou_sram_128x64 u_retire (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_here),
      .read_address  (read_row[9:3]),
      .read_data     (retire_data[half]),
      .write_enable  (retire_write_here),
      .write_address (retire_address),
      .write_data    (retire_word),
      .write_mask    (retire_mask)
    );
  end

  // select the counter of the quad read last
  assign issue_selected = data_half ? issue_data[1] : issue_data[0];
  assign retire_selected = data_half ? retire_data[1] : retire_data[0];
  assign issue_count = issue_selected[{data_lane, 3'b000} +: 8];
  assign retire_count = retire_selected[{data_lane, 3'b000} +: 8];

endmodule
