// Soft-buffer write engine: plain write for a new codeword, read-add-write for a copy.
module madura_sbuf_rmw (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             request,
    input  logic             request_bank,
    input  logic [8:0]       request_addr,
    input  logic             request_combine,
    input  logic [63:0]      stage_data,
    output logic             idle,
    output logic             bank_req,
    output logic             bank_sel,
    output logic             bank_write,
    output logic [8:0]       bank_addr,
    output logic [63:0]      bank_wdata,
    input  logic             bank_grant,
    input  logic [1:0][63:0] bank_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        WAIT_MACRO,
        WAIT_REGISTER,
        COMBINE,
        WRITE
    } rmw_state_t;

    rmw_state_t  state;
    logic [63:0] data;
    logic [63:0] combined;

    // SATURATING ADD
    // Stored and staged LLRs are within -7..7, so the 5-bit sum never wraps.
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            logic [4:0] total;
            total = {bank_rdata[bank_sel][4*lane+3], bank_rdata[bank_sel][4*lane +: 4]}
                  + {data[4*lane+3], data[4*lane +: 4]};
            if (total[4] && (total[3:0] < 4'd9)) begin
                combined[4*lane +: 4] = 4'h9;
            end else if (!total[4] && (total[3:0] > 4'd7)) begin
                combined[4*lane +: 4] = 4'h7;
            end else begin
                combined[4*lane +: 4] = total[3:0];
            end
        end
    end

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (request) begin
                        state <= request_combine ? READ : WRITE;
                    end
                end
                READ: begin
                    if (bank_grant) begin
                        state <= WAIT_MACRO;
                    end
                end
                WAIT_MACRO: begin
                    state <= WAIT_REGISTER;
                end
                WAIT_REGISTER: begin
                    state <= COMBINE;
                end
                COMBINE: begin
                    state <= WRITE;
                end
                WRITE: begin
                    if (bank_grant) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // REQUEST ADDRESS
    logic address_load;
    logic address_clk;

    assign address_load = (state == IDLE) && request;

    madura_scan_clock_gate u_gate_address (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (address_load),
        .gclk    (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_sel  <= 1'b0;
            bank_addr <= '0;
        end else begin
            bank_sel  <= request_bank;
            bank_addr <= request_addr;
        end
    end

    // DATA
    logic        data_load;
    logic [63:0] data_next;
    logic        data_clk;

    always_comb begin
        data_load = 1'b0;
        data_next = stage_data;
        case (state)
            IDLE: begin
                if (request) begin
                    data_load = 1'b1;
                    data_next = stage_data;
                end
            end
            COMBINE: begin
                data_load = 1'b1;
                data_next = combined;
            end
            default: begin
            end
        endcase
    end

    madura_scan_clock_gate u_gate_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (data_load),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= '0;
        end else begin
            data <= data_next;
        end
    end

    assign idle       = (state == IDLE);
    assign bank_req   = (state == READ) || (state == WRITE);
    assign bank_write = (state == WRITE);
    assign bank_wdata = data;

endmodule
