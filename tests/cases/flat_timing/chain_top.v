// Top of the flat timing case
module chain_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire head_q;
  wire block_q;
  wire tail_q;

  DFFHQNx1_ASAP7_75t_R head (.CLK(clk), .D(data_in), .QN(head_q));
  chain_block u_chain (.clk(clk), .d(head_q), .q(block_q));
  DFFHQNx1_ASAP7_75t_R tail (.CLK(clk), .D(block_q), .QN(tail_q));
  BUFx2_ASAP7_75t_R output_driver (.A(tail_q), .Y(data_out));
endmodule
