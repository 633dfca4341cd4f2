// One check lane: Q, serial minimum, layer record and APP update.
module madura_dec_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [7:0]  s_value,        // shifted APP value a
    input  logic [29:0] s_record,       // record of the layer from the last iteration
    input  logic [3:0]  s_position,
    input  logic        s_zero_rold,    // first iteration

    output logic [7:0]  q_value,        // Q towards the FIFO
    output logic        q_hard,         // hard decision of a

    input  logic        m_valid,
    input  logic        m_first,
    input  logic [3:0]  m_position,

    input  logic        f_valid,
    output logic [33:0] f_record,       // signs, idx, min2 and min1 in offset form

    input  logic [7:0]  u_value,        // Q from the FIFO
    input  logic        u_hard,
    input  logic [3:0]  u_position_next,

    output logic [7:0]  i_value,        // APP_new
    output logic        i_hard
);

    localparam logic [6:0] MAGNITUDE_MAX = 7'd127;

    logic [6:0]  record_min1;
    logic [6:0]  record_min2;
    logic [3:0]  record_index;
    logic [15:0] record_signs;
    logic [6:0]  rold_selected;
    logic [6:0]  rold_offset;
    logic        rold_negative;

    logic [7:0]  value;
    logic        rold_sign;
    logic [6:0]  rold_magnitude;
    logic [8:0]  difference;
    logic [8:0]  difference_negated;
    logic        q_negative;
    logic [6:0]  q_magnitude;

    logic [6:0]  magnitude;
    logic        sign;
    logic        below_min1;
    logic        below_min2;
    logic [6:0]  min1;
    logic [6:0]  min2;
    logic [3:0]  index;
    logic [11:0] signs;
    logic [6:0]  min1_next;
    logic [6:0]  min2_next;
    logic [3:0]  index_next;
    logic [11:0] signs_next;
    logic        minimum_clk;

    logic [6:0]  offset1;
    logic [6:0]  offset2;
    logic [1:0]  low1;
    logic [1:0]  low2;
    logic [3:0]  final_index;
    logic [11:0] final_signs;
    logic [15:0] final_signs_wide;
    logic        sign_product;
    logic        record_clk;

    logic [3:0]  update_position;
    logic [6:0]  rnew_magnitude;
    logic        rnew_negative;
    logic [8:0]  update_sum;

    function automatic logic [6:0] offset_of(input logic [6:0] minimum);
        return (minimum > 7'd2) ? minimum - 7'd2 : 7'd0;
    endfunction

    // Check messages are limited to 31 so that APP = 4 x LLR plus three
    // messages (28 + 93 = 121) never saturates; without the limit the decoder
    // loses the channel value once APP clips and diverges from iteration 3.
    function automatic logic [6:0] limit_of(input logic [6:0] offset);
        return (offset[6] | offset[5]) ? 7'd31 : offset;
    endfunction

    function automatic logic [7:0] saturate(input logic [8:0] sum);
        logic over;
        logic under;
        over  = ~sum[8] & sum[7];
        under = sum[8] & (~sum[7] | (sum[6:0] == 7'd0));
        if (over) begin
            return 8'sd127;
        end else if (under) begin
            return -8'sd127;
        end
        return sum[7:0];
    endfunction

    // S: R_OLD FROM THE STORED RECORD
    assign record_min1   = s_record[6:0];
    assign record_min2   = s_record[13:7];
    assign record_index  = s_record[17:14];
    assign record_signs  = {4'd0, s_record[29:18]};
    assign rold_selected = (s_position == record_index) ? record_min2 : record_min1;
    assign rold_offset   = limit_of(offset_of(rold_selected));
    assign rold_negative = (^record_signs) ^ record_signs[s_position];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value          <= 8'd0;
            rold_sign      <= 1'b0;
            rold_magnitude <= 7'd0;
        end else begin
            value          <= s_value;
            rold_sign      <= rold_negative & ~s_zero_rold;
            rold_magnitude <= s_zero_rold ? 7'd0 : rold_offset;
        end
    end

    // Q: Q = SAT(A - R_OLD)
    // Both signs of the difference are formed side by side so that |Q| needs no negation after the adder.
    assign difference         = rold_sign ? {value[7], value} + {2'b00, rold_magnitude}
                                          : {value[7], value} - {2'b00, rold_magnitude};
    assign difference_negated = rold_sign ? 9'd0 - {value[7], value} - {2'b00, rold_magnitude}
                                          : {2'b00, rold_magnitude} - {value[7], value};
    assign q_negative         = difference[8];
    assign q_magnitude        = q_negative ? ((|difference_negated[8:7]) ? MAGNITUDE_MAX : difference_negated[6:0])
                                           : (difference[7] ? MAGNITUDE_MAX : difference[6:0]);
    assign q_value            = saturate(difference);
    assign q_hard             = value[7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= 7'd0;
            sign      <= 1'b0;
        end else begin
            magnitude <= q_magnitude;
            sign      <= q_negative;
        end
    end

    // M: SERIAL MINIMUM
    // A strict compare keeps idx at the first position of the minimum.
    assign below_min1 = magnitude < min1;
    assign below_min2 = magnitude < min2;

    // The gate opens on every valid column. The compares stay in the data path, where they form
    // the minimum, so that the enable comes straight from a flop.
    always_comb begin
        min1_next  = magnitude;
        min2_next  = MAGNITUDE_MAX;
        index_next = m_position;
        signs_next = {11'd0, sign};
        if (!m_first) begin
            min1_next  = below_min1 ? magnitude : min1;
            min2_next  = below_min1 ? min1 : (below_min2 ? magnitude : min2);
            index_next = below_min1 ? m_position : index;
            signs_next = signs | (12'(sign) << m_position);
        end
    end

    madura_scan_clock_gate u_gate_minimum (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (m_valid),
        .gclk    (minimum_clk)
    );

    always_ff @(posedge minimum_clk or negedge rst_n) begin
        if (!rst_n) begin
            min1  <= 7'd0;
            min2  <= 7'd0;
            index <= 4'd0;
            signs <= 12'd0;
        end else begin
            min1  <= min1_next;
            min2  <= min2_next;
            index <= index_next;
            signs <= signs_next;
        end
    end

    // F: LAYER RECORD
    // The offsets are kept instead of min1 and min2 to shorten U. A minimum of 0 to 2 has offset 0,
    // so its two low bits are kept as well to rebuild the stored record.
    madura_scan_clock_gate u_gate_record (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (f_valid),
        .gclk    (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset1      <= 7'd0;
            offset2      <= 7'd0;
            low1         <= 2'd0;
            low2         <= 2'd0;
            final_index  <= 4'd0;
            final_signs  <= 12'd0;
            sign_product <= 1'b0;
        end else begin
            offset1      <= offset_of(min1);
            offset2      <= offset_of(min2);
            low1         <= min1[1:0];
            low2         <= min2[1:0];
            final_index  <= index;
            final_signs  <= signs;
            sign_product <= ^signs;
        end
    end

    assign f_record         = {final_signs, final_index, low2, offset2, low1, offset1};
    assign final_signs_wide = {4'd0, final_signs};

    // U: APP_NEW = SAT(Q + R_NEW)
    // Each lane keeps its own copy of the update position, so that the position does not fan out to
    // the selects of every lane.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_position <= 4'd0;
        end else begin
            update_position <= u_position_next;
        end
    end

    assign rnew_magnitude = limit_of((update_position == final_index) ? offset2 : offset1);
    assign rnew_negative  = sign_product ^ final_signs_wide[update_position];
    assign update_sum     = rnew_negative ? {u_value[7], u_value} - {2'b00, rnew_magnitude}
                                          : {u_value[7], u_value} + {2'b00, rnew_magnitude};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i_value <= 8'd0;
            i_hard  <= 1'b0;
        end else begin
            i_value <= saturate(update_sum);
            i_hard  <= u_hard;
        end
    end

endmodule
