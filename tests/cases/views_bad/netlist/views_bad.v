// Two registers between a buffered input and a buffered output.
module views_bad (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire d_buffered;
  wire stage;
  wire q_register;
  sg13g2_buf_2 input_buffer (.A(d), .X(d_buffered));
  sg13g2_dfrbpq_1 first (.CLK(clk), .D(d_buffered), .RESET_B(rst_n), .Q(stage));
  sg13g2_dfrbpq_1 second (.CLK(clk), .D(stage), .RESET_B(rst_n), .Q(q_register));
  sg13g2_buf_2 output_buffer (.A(q_register), .X(q));
endmodule
