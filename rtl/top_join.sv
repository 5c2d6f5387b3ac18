// Result join and ticket output

module top_join import rou_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,

  // stamps as dispatched
  input  logic                    dispatch_valid,
  input  logic [INDEX_BITS-1:0]   dispatch_index,
  input  logic [SLOT_BITS-1:0]    dispatch_slot,
  input  logic [3:0]              dispatch_covered,

  // bank results
  input  logic [3:0]              result_valid,
  input  logic [4*TICKET_BITS-1:0] result_ticket,
  input  logic [3:0]              result_wait,

  // ticket port, which also carries the record to the tracker
  output logic                    ticket_valid,
  output logic [SLOT_BITS-1:0]    ticket_slot,
  output logic [3:0]              ticket_ready,
  output logic [127:0]            record_data,

  // no stamp between dispatch and join
  output logic                    join_empty
);

  // A bank returns its input-queue credit with the result, so at most
  // BANK_QUEUE stamps wait for their slowest bank, and one more may be
  // complete and about to join.
  localparam int DEPTH = BANK_QUEUE + 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int STAMP_BITS = INDEX_BITS + SLOT_BITS + 4;
  localparam int RESULT_BITS = TICKET_BITS + 1;

  logic join_now;

  // stamps in flight
  logic [STAMP_BITS-1:0] stamp_head;
  logic [COUNT_BITS-1:0] stamp_count;

  top_fifo #(
    .WIDTH (STAMP_BITS),
    .DEPTH (DEPTH)
  ) u_stamp_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (dispatch_valid),
    .push_data ({dispatch_index, dispatch_slot, dispatch_covered}),
    .pop       (join_now),
    .head      (stamp_head),
    .count     (stamp_count)
  );

  assign join_empty = stamp_count == '0;

  // one result queue per bank, whose entries are the join registers
  logic [RESULT_BITS-1:0] result_head [4];
  logic [COUNT_BITS-1:0]  result_count [4];
  logic [3:0]             result_here;

  for (genvar bank = 0; bank < 4; bank++) begin : g_result
    top_fifo #(
      .WIDTH (RESULT_BITS),
      .DEPTH (DEPTH)
    ) u_result_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (result_valid[bank]),
      .push_data ({result_ticket[bank*TICKET_BITS +: TICKET_BITS], result_wait[bank]}),
      .pop       (join_now),
      .head      (result_head[bank]),
      .count     (result_count[bank])
    );

    assign result_here[bank] = result_count[bank] != '0;
  end

  // join once every bank has answered the oldest stamp
  assign join_now = &result_here;

  logic [INDEX_BITS-1:0]    head_index;
  logic [SLOT_BITS-1:0]     head_slot;
  logic [3:0]               head_covered;
  logic [4*TICKET_BITS-1:0] head_ticket;
  logic [3:0]               head_wait;

  assign {head_index, head_slot, head_covered} = stamp_head;

  for (genvar bank = 0; bank < 4; bank++) begin : g_head
    assign head_ticket[bank*TICKET_BITS +: TICKET_BITS] = result_head[bank][RESULT_BITS-1:1];
    assign head_wait[bank] = result_head[bank][0];
  end

  // ticket register
  logic [INDEX_BITS-1:0]    record_index;
  logic [4*TICKET_BITS-1:0] record_ticket;
  logic [3:0]               record_covered;
  logic [3:0]               record_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_valid <= 1'b0;
      ticket_slot <= '0;
      ticket_ready <= '0;
    end else begin
      ticket_valid <= join_now;
      if (join_now) begin
        ticket_slot <= head_slot;
        ticket_ready <= ~head_covered | ~head_wait;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (join_now) begin
      record_index <= head_index;
      record_ticket <= head_ticket;
      record_covered <= head_covered;
      record_waiting <= head_covered & head_wait;
    end
  end

  // every quad of a stamp goes to its bank at the same index
  assign record_data = {44'd0, record_waiting, record_covered, record_ticket, {4{record_index}}};

  // arm the checks after a reset of four cycles
  // State before the first reset is arbitrary, and at power-up a reset
  // register can read low for a few cycles by chance, so the assertions
  // below wait for a reset that the reset pin really drove.
  logic [2:0] reset_cycles;
  logic       checks_armed;

  initial reset_cycles = 3'd0;
  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // results never come for a stamp that was not dispatched
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) join_now |-> stamp_count != '0);

endmodule
