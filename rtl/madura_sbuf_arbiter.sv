// Soft-buffer bank arbiter with registered bank commands and per-bank read registers.
module madura_sbuf_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             load_req,
    input  logic             load_bank,
    input  logic [8:0]       load_addr,
    input  logic             rmw_req,
    input  logic             rmw_bank,
    input  logic             rmw_write,
    input  logic [8:0]       rmw_addr,
    output logic             rmw_grant,
    output logic [1:0]       bank_en,
    output logic [1:0]       bank_we,
    output logic [1:0][8:0]  bank_addr,
    input  logic [1:0][63:0] bank_dout,
    output logic [1:0][63:0] bank_rdata
);

    // GRANT
    // The load always wins its bank. The combiner gets the other bank, or
    // both when no load is running.
    logic [1:0] load_hit;
    logic [1:0] rmw_hit;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            load_hit[b] = load_req && (load_bank == b[0]);
            rmw_hit[b]  = rmw_req && (rmw_bank == b[0]) && !load_hit[b];
        end
    end

    assign rmw_grant = |rmw_hit;

    // BANK COMMANDS
    // Write data comes straight from the write engine register, which holds
    // it through the cycle in which the macro takes the command.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en <= '0;
            bank_we <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                bank_en[b] <= load_hit[b] || rmw_hit[b];
                bank_we[b] <= rmw_hit[b] && rmw_write;
            end
        end
    end

    // Bank addresses
    logic [1:0]      bank_addr_load;
    logic [1:0][8:0] bank_addr_next;
    logic [1:0]      bank_addr_clk;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_addr_load[b] = 1'b0;
            bank_addr_next[b] = rmw_addr;
            if (load_hit[b]) begin
                bank_addr_load[b] = 1'b1;
                bank_addr_next[b] = load_addr;
            end else if (rmw_hit[b]) begin
                bank_addr_load[b] = 1'b1;
                bank_addr_next[b] = rmw_addr;
            end
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank_addr
        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (bank_addr_load[b]),
            .gclk    (bank_addr_clk[b])
        );

        always_ff @(posedge bank_addr_clk[b] or negedge rst_n) begin
            if (!rst_n) begin
                bank_addr[b] <= '0;
            end else begin
                bank_addr[b] <= bank_addr_next[b];
            end
        end
    end

    // READ REGISTERS
    // Each macro holds its output until its next read, so these registers
    // load every cycle and carry a read word three cycles after its grant.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_rdata <= '0;
        end else begin
            bank_rdata <= bank_dout;
        end
    end

endmodule
