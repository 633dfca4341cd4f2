// Eight good scan chains of two cells, a spare flop tied low by its cluster's tie cell, and the
// functional register u_regs.stray_reg, which is on no chain.
module scan_chain_spare_flop (scan_clk, scan_en, test_mode, dec_rst_n, scan_in, scan_out);
    input scan_clk;
    input scan_en;
    input test_mode;
    input dec_rst_n;
    input [7:0] scan_in;
    output [7:0] scan_out;

    wire chain0_q;
    wire chain1_q;
    wire chain2_q;
    wire chain3_q;
    wire chain4_q;
    wire chain5_q;
    wire chain6_q;
    wire chain7_q;
    wire stray_q;
    wire spare_c000_low_0;

    sg13g2_sdfrbpq_1 u_chain0_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q));
    sg13g2_sdfrbpq_1 u_chain0_cell1 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain0_q), .SCE(scan_en), .Q(scan_out[0]));
    sg13g2_sdfrbpq_1 u_chain1_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q));
    sg13g2_sdfrbpq_1 u_chain1_cell1 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain1_q), .SCE(scan_en), .Q(scan_out[1]));
    sg13g2_sdfrbpq_1 u_chain2_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q));
    sg13g2_sdfrbpq_1 u_chain2_cell1 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain2_q), .SCE(scan_en), .Q(scan_out[2]));
    sg13g2_sdfrbpq_1 u_chain3_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q));
    sg13g2_sdfrbpq_1 u_chain3_cell1 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain3_q), .SCE(scan_en), .Q(scan_out[3]));
    sg13g2_sdfrbpq_1 u_chain4_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q));
    sg13g2_sdfrbpq_1 u_chain4_cell1 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain4_q), .SCE(scan_en), .Q(scan_out[4]));
    sg13g2_sdfrbpq_1 u_chain5_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_q));
    sg13g2_sdfrbpq_1 u_chain5_cell1 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain5_q), .SCE(scan_en), .Q(scan_out[5]));
    sg13g2_sdfrbpq_1 u_chain6_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q));
    sg13g2_sdfrbpq_1 u_chain6_cell1 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain6_q), .SCE(scan_en), .Q(scan_out[6]));
    sg13g2_sdfrbpq_1 u_chain7_cell0 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q));
    sg13g2_sdfrbpq_1 u_chain7_cell1 (.CLK(scan_clk), .D(1'b0), .RESET_B(dec_rst_n), .SCD(chain7_q), .SCE(scan_en), .Q(scan_out[7]));
    sg13g2_sdfrbpq_1 \u_regs.stray_reg  (.CLK(scan_clk), .D(stray_q), .RESET_B(dec_rst_n), .SCD(stray_q), .SCE(scan_en), .Q(stray_q));

    sg13g2_tielo spare_c000_tielo_0 (.L_LO(spare_c000_low_0));
    sg13g2_sdfrbpq_1 spare_c000_flop_0 (.CLK(spare_c000_low_0), .D(spare_c000_low_0), .RESET_B(spare_c000_low_0),
        .SCD(spare_c000_low_0), .SCE(spare_c000_low_0), .Q());

endmodule
