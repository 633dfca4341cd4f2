// Two registers on one clock, the second behind five delay cells.
module clock_tree_late (
    input  dec_clk,
    input  rst_n,
    input  d,
    output q
);

    wire delayed1;
    wire delayed2;
    wire delayed3;
    wire delayed4;
    wire delayed5;
    wire middle;

    sg13g2_dlygate4sd3_1 u_delay1 (.A(dec_clk), .X(delayed1));
    sg13g2_dlygate4sd3_1 u_delay2 (.A(delayed1), .X(delayed2));
    sg13g2_dlygate4sd3_1 u_delay3 (.A(delayed2), .X(delayed3));
    sg13g2_dlygate4sd3_1 u_delay4 (.A(delayed3), .X(delayed4));
    sg13g2_dlygate4sd3_1 u_delay5 (.A(delayed4), .X(delayed5));

    sg13g2_dfrbpq_1 u_early (.CLK(dec_clk), .D(d), .RESET_B(rst_n), .Q(middle));
    sg13g2_dfrbpq_1 u_late (.CLK(delayed5), .D(middle), .RESET_B(rst_n), .Q(q));

endmodule
