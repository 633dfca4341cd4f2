// Eight scan chains of three cells, where chain 2 has its middle cell's scan enable tied low
// and chain 7 holds two cells.
module scan_chain_faults (scan_clk, scan_en, test_mode, dec_rst_n, scan_in, scan_out);
    input scan_clk;
    input scan_en;
    input test_mode;
    input dec_rst_n;
    input [7:0] scan_in;
    output [7:0] scan_out;

    wire clock_leaf;
    wire tied_low;
    wire chain0_q0;
    wire chain0_q1;
    wire chain1_q0;
    wire chain1_q1;
    wire chain2_q0;
    wire chain2_q1;
    wire chain3_q0;
    wire chain3_q1;
    wire chain4_q0;
    wire chain4_q1;
    wire chain5_q0;
    wire chain5_q1;
    wire chain6_q0;
    wire chain6_q1;
    wire chain7_q0;

    sg13g2_buf_1 u_clock_buffer (.A(scan_clk), .X(clock_leaf));
    sg13g2_tielo u_tie (.L_LO(tied_low));

    sg13g2_sdfrbpq_1 u_chain0_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q0));
    sg13g2_sdfrbpq_1 u_chain0_cell1 (.CLK(clock_leaf), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain0_q0), .SCE(scan_en), .Q(chain0_q1));
    sg13g2_sdfrbpq_1 u_chain0_cell2 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain0_q1), .SCE(scan_en), .Q(scan_out[0]));
    sg13g2_sdfrbpq_1 u_chain1_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
    sg13g2_sdfrbpq_1 u_chain1_cell1 (.CLK(clock_leaf), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain1_q0), .SCE(scan_en), .Q(chain1_q1));
    sg13g2_sdfrbpq_1 u_chain1_cell2 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain1_q1), .SCE(scan_en), .Q(scan_out[1]));
    sg13g2_sdfrbpq_1 u_chain2_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q0));
    sg13g2_sdfrbpq_1 u_chain2_cell1 (.CLK(clock_leaf), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain2_q0), .SCE(tied_low), .Q(chain2_q1));
    sg13g2_sdfrbpq_1 u_chain2_cell2 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain2_q1), .SCE(scan_en), .Q(scan_out[2]));
    sg13g2_sdfrbpq_1 u_chain3_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q0));
    sg13g2_sdfrbpq_1 u_chain3_cell1 (.CLK(clock_leaf), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain3_q0), .SCE(scan_en), .Q(chain3_q1));
    sg13g2_sdfrbpq_1 u_chain3_cell2 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain3_q1), .SCE(scan_en), .Q(scan_out[3]));
    sg13g2_sdfrbpq_1 u_chain4_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q0));
    sg13g2_sdfrbpq_1 u_chain4_cell1 (.CLK(clock_leaf), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain4_q0), .SCE(scan_en), .Q(chain4_q1));
    sg13g2_sdfrbpq_1 u_chain4_cell2 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain4_q1), .SCE(scan_en), .Q(scan_out[4]));
    sg13g2_sdfrbpq_1 u_chain5_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_q0));
    sg13g2_sdfrbpq_1 u_chain5_cell1 (.CLK(clock_leaf), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain5_q0), .SCE(scan_en), .Q(chain5_q1));
    sg13g2_sdfrbpq_1 u_chain5_cell2 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain5_q1), .SCE(scan_en), .Q(scan_out[5]));
    sg13g2_sdfrbpq_1 u_chain6_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q0));
    sg13g2_sdfrbpq_1 u_chain6_cell1 (.CLK(clock_leaf), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain6_q0), .SCE(scan_en), .Q(chain6_q1));
    sg13g2_sdfrbpq_1 u_chain6_cell2 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain6_q1), .SCE(scan_en), .Q(scan_out[6]));
    sg13g2_sdfrbpq_1 u_chain7_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q0));
    sg13g2_sdfrbpq_1 u_chain7_cell1 (.CLK(clock_leaf), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain7_q0), .SCE(scan_en), .Q(scan_out[7]));

endmodule
