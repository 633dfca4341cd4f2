// Codeword lifecycle control: descriptor table, page allocator, header decisions, flushes and results.
module madura_sbuf_control (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [3:0]            cfg_copy_limit,
    input  logic [7:0]            cfg_age_limit,
    input  logic                  header_valid,
    input  logic [3:0]            header_depth,
    input  logic [127:0]          header_tags,
    input  logic [15:0]           header_first,
    input  logic                  header_failed,
    input  logic                  block_abandon,
    input  logic                  stage_valid,
    output logic                  stage_pop,
    input  logic                  result_valid,
    input  logic [5:0]            result_desc,
    input  logic                  result_ok,
    input  logic [3:0]            result_iters,
    output logic                  rmw_request,
    output logic                  rmw_bank,
    output logic [8:0]            rmw_addr,
    output logic                  rmw_combine,
    input  logic                  rmw_idle,
    output logic                  queue_push,
    output logic [5:0]            queue_push_desc,
    output logic [33:0][7:0]      desc_tag,
    output logic [33:0][3:0]      desc_copies,
    output logic [33:0][5:0][6:0] desc_pages,
    output logic                  rel_valid,
    output logic [7:0]            rel_tag,
    output logic [1:0]            rel_reason,
    output logic [3:0]            rel_copies,
    output logic [3:0]            rel_iters,
    output logic                  reqq_push,
    output logic [7:0]            reqq_tag,
    output logic                  ev_decoded,
    output logic                  ev_held,
    output logic                  ev_released,
    output logic                  ev_dropped,
    output logic                  ev_late_copy,
    output logic [7:0]            held_count,
    output logic [3:0]            last_depth
);

    localparam int DESCRIPTORS = 34;
    localparam int PAGES       = 128;

    localparam logic [1:0] FREE    = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] HELD    = 2'd2;
    localparam logic [1:0] BUSY    = 2'd3;   // queued or in decode

    localparam logic [1:0] REASON_FAILED = 2'd1;
    localparam logic [1:0] REASON_AGED   = 2'd2;
    localparam logic [1:0] REASON_REUSED = 2'd3;

    // LOWEST SET BIT
    // Grouped by eight to keep the priority chains short.
    function automatic logic [2:0] lowest_of_eight(input logic [7:0] vector);
        logic [2:0] index;
        index = '0;
        for (int i = 7; i >= 0; i--) begin
            if (vector[i]) begin
                index = 3'(i);
            end
        end
        return index;
    endfunction

    function automatic logic [5:0] lowest_descriptor(input logic [DESCRIPTORS-1:0] vector);
        logic [63:0] padded;
        logic [7:0]  group_any;
        logic [2:0]  group;
        padded = {30'd0, vector};
        for (int g = 0; g < 8; g++) begin
            group_any[g] = (padded[8*g +: 8] != 8'd0);
        end
        group = lowest_of_eight(group_any);
        return {group, lowest_of_eight(padded[8*group +: 8])};
    endfunction

    function automatic logic [6:0] lowest_page(input logic [PAGES-1:0] vector);
        logic [15:0] group_any;
        logic [3:0]  group;
        for (int g = 0; g < 16; g++) begin
            group_any[g] = (vector[8*g +: 8] != 8'd0);
        end
        if (group_any[7:0] != 8'd0) begin
            group = {1'b0, lowest_of_eight(group_any[7:0])};
        end else begin
            group = {1'b1, lowest_of_eight(group_any[15:8])};
        end
        return {group, lowest_of_eight(vector[8*group +: 8])};
    endfunction

    // Held budget B(D) = floor((128 - 7 D) / 6), indexed by D - 1.
    function automatic logic [4:0] held_budget(input logic [3:0] depth_field);
        logic [4:0] budget;
        case (depth_field)
            4'd0:    budget = 5'd20;
            4'd1:    budget = 5'd19;
            4'd2:    budget = 5'd17;
            4'd3:    budget = 5'd16;
            4'd4:    budget = 5'd15;
            4'd5:    budget = 5'd14;
            4'd6:    budget = 5'd13;
            4'd7:    budget = 5'd12;
            4'd8:    budget = 5'd10;
            4'd9:    budget = 5'd9;
            4'd10:   budget = 5'd8;
            4'd11:   budget = 5'd7;
            4'd12:   budget = 5'd6;
            4'd13:   budget = 5'd5;
            4'd14:   budget = 5'd3;
            default: budget = 5'd2;
        endcase
        return budget;
    endfunction

    typedef enum logic [4:0] {
        IDLE,
        ENTRY_MATCH,
        ENTRY_DECIDE,
        ENTRY_NEW,
        REUSE_RELEASE,
        AGE,
        RESULT,
        FLUSH_SELECT,
        PAGE_FIND,
        PAGE_TAKE,
        FLUSH_ADDRESS,
        FLUSH_ISSUE,
        FLUSH_SKIP,
        END_READ,
        END_QUEUE,
        ABANDON_READ,
        ABANDON_FREE
    } control_state_t;

    // DESCRIPTOR TABLE
    logic [DESCRIPTORS-1:0][1:0] desc_state;
    logic [DESCRIPTORS-1:0]      desc_pinned;
    logic [DESCRIPTORS-1:0][7:0] desc_age;
    logic [PAGES-1:0]            page_free;

    // BLOCK ENTRIES
    logic             block_active;
    logic [3:0]       depth_field;
    logic [5:0]       window;
    logic [3:0]       entry;
    logic [15:0]      entry_active;
    logic [15:0]      entry_new;
    logic [15:0][5:0] entry_desc;
    logic [15:0][2:0] entry_pages;

    // PENDING REQUESTS
    logic       header_pending;
    logic       failed_pending;
    logic       abandon_pending;
    logic       result_pending;
    logic [5:0] result_index;
    logic       result_good;
    logic [3:0] result_iteration_count;

    // WORKING REGISTERS
    control_state_t         state;
    logic [7:0]             current_tag;
    logic                   current_first;
    logic [5:0]             lookup_desc;
    logic                   current_active;
    logic                   current_new;
    logic [2:0]             current_pages;
    logic [DESCRIPTORS-1:0] match_held;
    logic [DESCRIPTORS-1:0] match_busy;
    logic [DESCRIPTORS-1:0] match_claimed;   // new or pinned in this block
    logic [5:0]             age_index;
    logic                   age_valid;
    logic                   age_candidate;
    logic [7:0]             age_read;
    logic [6:0]             found_page;
    logic                   page_found;

    // PAGE RELEASE STAGE
    logic            free_valid;
    logic [5:0][6:0] free_pages;
    logic [2:0]      free_count;

    // DERIVED VALUES
    logic [DESCRIPTORS-1:0] free_desc;
    logic [DESCRIPTORS-1:0] held_unpinned;
    logic [5:0]             held_choice;
    logic [5:0]             free_choice;
    logic [2:0]             group;
    logic [4:0]             depth;
    logic                   last_entry;
    logic [8:0]             aged_sum;
    logic [7:0]             aged;
    logic                   aged_out;
    logic                   result_hold;

    always_comb begin
        for (int k = 0; k < DESCRIPTORS; k++) begin
            free_desc[k]     = (desc_state[k] == FREE);
            held_unpinned[k] = (desc_state[k] == HELD) && !desc_pinned[k];
        end
    end

    assign held_choice    = lowest_descriptor(match_held);
    assign free_choice    = lowest_descriptor(free_desc);
    assign group          = window[5:3];
    assign depth          = {1'b0, depth_field} + 5'd1;
    assign last_entry     = (entry == depth_field);
    assign aged_sum       = {1'b0, age_read} + {4'd0, depth};
    assign aged           = aged_sum[8] ? 8'd255 : aged_sum[7:0];
    assign aged_out       = age_valid && age_candidate && (aged > cfg_age_limit);

    // DESCRIPTOR LOOKUP
    // One registered index serves every step that reads a page list, a tag
    // or a copy count, so the 34-way multiplexer is built once.
    logic [5:0][6:0] lookup_pages;
    logic [7:0]      lookup_tag;
    logic [3:0]      lookup_copies;
    logic [6:0]      group_page;
    logic [7:0]      age_next;
    logic            candidate_next;

    always_comb begin
        lookup_pages   = '0;
        lookup_tag     = '0;
        lookup_copies  = '0;
        age_next       = '0;
        candidate_next = 1'b0;
        for (int k = 0; k < DESCRIPTORS; k++) begin
            if (lookup_desc == 6'(k)) begin
                lookup_pages  = desc_pages[k];
                lookup_tag    = desc_tag[k];
                lookup_copies = desc_copies[k];
            end
            if (age_index == 6'(k)) begin
                age_next       = desc_age[k];
                candidate_next = held_unpinned[k];
            end
        end
        group_page = '0;
        for (int g = 0; g < 6; g++) begin
            if (group == 3'(g)) begin
                group_page = lookup_pages[g];
            end
        end
    end

    assign result_hold   = !result_good
                        && (lookup_copies < cfg_copy_limit)
                        && (held_count < {3'd0, held_budget(last_depth)});

    // Flush hand-over to the write engine and the staging
    assign rmw_request = (state == FLUSH_ISSUE) && !abandon_pending && stage_valid && rmw_idle;
    assign stage_pop   = rmw_request || ((state == FLUSH_SKIP) && !abandon_pending && stage_valid);

    // SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state                  <= IDLE;
            desc_state             <= '0;
            desc_pinned            <= '0;
            desc_tag               <= '0;
            desc_copies            <= '0;
            desc_age               <= '0;
            desc_pages             <= '0;
            page_free              <= '1;
            block_active           <= 1'b0;
            depth_field            <= '0;
            window                 <= '0;
            entry                  <= '0;
            entry_active           <= '0;
            entry_new              <= '0;
            entry_desc             <= '0;
            entry_pages            <= '0;
            header_pending         <= 1'b0;
            failed_pending         <= 1'b0;
            abandon_pending        <= 1'b0;
            result_pending         <= 1'b0;
            result_index           <= '0;
            result_good            <= 1'b0;
            result_iteration_count <= '0;
            current_tag            <= '0;
            current_first          <= 1'b0;
            lookup_desc            <= '0;
            current_active         <= 1'b0;
            current_new            <= 1'b0;
            current_pages          <= '0;
            match_held             <= '0;
            match_busy             <= '0;
            match_claimed          <= '0;
            age_index              <= '0;
            age_valid              <= 1'b0;
            age_candidate          <= 1'b0;
            age_read               <= '0;
            found_page             <= '0;
            page_found             <= 1'b0;
            free_valid             <= 1'b0;
            free_pages             <= '0;
            free_count             <= '0;
            rmw_bank               <= 1'b0;
            rmw_addr               <= '0;
            rmw_combine            <= 1'b0;
            queue_push             <= 1'b0;
            queue_push_desc        <= '0;
            rel_valid              <= 1'b0;
            rel_tag                <= '0;
            rel_reason             <= '0;
            rel_copies             <= '0;
            rel_iters              <= '0;
            reqq_push              <= 1'b0;
            reqq_tag               <= '0;
            ev_decoded             <= 1'b0;
            ev_held                <= 1'b0;
            ev_released            <= 1'b0;
            ev_dropped             <= 1'b0;
            ev_late_copy           <= 1'b0;
            held_count             <= '0;
            last_depth             <= '0;
        end else begin
            free_valid   <= 1'b0;
            queue_push   <= 1'b0;
            rel_valid    <= 1'b0;
            reqq_push    <= 1'b0;
            ev_decoded   <= 1'b0;
            ev_held      <= 1'b0;
            ev_released  <= 1'b0;
            ev_dropped   <= 1'b0;
            ev_late_copy <= 1'b0;

            // Protocol checks
            assert (!(result_valid && result_pending));
            assert (!(result_valid && (desc_state[result_desc] != BUSY)));
            assert (!((state == PAGE_FIND) && free_valid));
            assert (!(header_valid && header_pending));
            assert (!(block_abandon && header_pending && block_active));

            // Incoming events
            if (header_valid) begin
                header_pending <= 1'b1;
            end
            if (header_failed) begin
                failed_pending <= 1'b1;
            end
            if (block_abandon) begin
                abandon_pending <= 1'b1;
            end
            if (result_valid) begin
                result_pending         <= 1'b1;
                result_index           <= result_desc;
                result_good            <= result_ok;
                result_iteration_count <= result_iters;
            end

            // Pages freed in the previous cycle
            if (free_valid) begin
                for (int j = 0; j < 6; j++) begin
                    if (3'(j) < free_count) begin
                        page_free[free_pages[j]] <= 1'b1;
                    end
                end
            end

            case (state)
                IDLE: begin
                    if (result_pending) begin
                        lookup_desc <= result_index;
                        state       <= RESULT;
                    end else if (block_active) begin
                        if (abandon_pending && rmw_idle) begin
                            entry <= '0;
                            state <= ABANDON_READ;
                        end else if (!abandon_pending && (window == 6'd48) && rmw_idle) begin
                            entry <= '0;
                            state <= END_READ;
                        end else if (!abandon_pending && (window != 6'd48) && stage_valid) begin
                            state <= FLUSH_SELECT;
                        end
                    end else if (header_pending) begin
                        header_pending <= 1'b0;
                        block_active   <= 1'b1;
                        depth_field    <= header_depth;
                        last_depth     <= header_depth;
                        window         <= '0;
                        entry          <= '0;
                        entry_active   <= '0;
                        entry_new      <= '0;
                        entry_pages    <= '0;
                        age_index      <= '0;
                        state          <= ENTRY_MATCH;
                    end else if (failed_pending) begin
                        // The lost header's depth is unknown, so every held
                        // codeword ages by the largest depth.
                        failed_pending <= 1'b0;
                        depth_field    <= 4'd15;
                        age_index      <= '0;
                        state          <= AGE;
                    end else if (abandon_pending) begin
                        abandon_pending <= 1'b0;
                    end
                end

                // HEADER ENTRIES
                ENTRY_MATCH: begin
                    current_tag   <= header_tags[8*entry +: 8];
                    current_first <= header_first[entry];
                    for (int k = 0; k < DESCRIPTORS; k++) begin
                        match_held[k] <= held_unpinned[k] && (desc_tag[k] == header_tags[8*entry +: 8]);
                        match_busy[k] <= (desc_state[k] == BUSY) && (desc_tag[k] == header_tags[8*entry +: 8]);
                        match_claimed[k] <= ((desc_state[k] == FILLING) || ((desc_state[k] == HELD) && desc_pinned[k]))
                                         && (desc_tag[k] == header_tags[8*entry +: 8]);
                    end
                    state <= ENTRY_DECIDE;
                end

                ENTRY_DECIDE: begin
                    // A second entry of a tag that this header already holds
                    // is a late copy, whatever its first-copy bit.
                    if (match_claimed != '0) begin
                        ev_late_copy <= 1'b1;
                        entry        <= last_entry ? entry : entry + 4'd1;
                        state        <= last_entry ? AGE : ENTRY_MATCH;
                    end else if (current_first && (match_held != '0)) begin
                        lookup_desc <= held_choice;
                        state       <= REUSE_RELEASE;
                    end else if (!current_first && (match_held != '0)) begin
                        for (int k = 0; k < DESCRIPTORS; k++) begin
                            if (6'(k) == held_choice) begin
                                desc_copies[k] <= (desc_copies[k] == 4'd15) ? 4'd15 : desc_copies[k] + 4'd1;
                                desc_age[k]    <= '0;
                                desc_pinned[k] <= 1'b1;
                            end
                        end
                        entry_active[entry] <= 1'b1;
                        entry_desc[entry]   <= held_choice;
                        entry               <= last_entry ? entry : entry + 4'd1;
                        state               <= last_entry ? AGE : ENTRY_MATCH;
                    end else if (!current_first && (match_busy != '0)) begin
                        ev_late_copy <= 1'b1;
                        entry        <= last_entry ? entry : entry + 4'd1;
                        state        <= last_entry ? AGE : ENTRY_MATCH;
                    end else begin
                        state <= ENTRY_NEW;
                    end
                end

                ENTRY_NEW: begin
                    if (free_desc != '0) begin
                        desc_state[free_choice]  <= FILLING;
                        desc_pinned[free_choice] <= 1'b0;
                        desc_tag[free_choice]    <= current_tag;
                        desc_copies[free_choice] <= 4'd1;
                        desc_age[free_choice]    <= '0;
                        entry_active[entry]      <= 1'b1;
                        entry_new[entry]         <= 1'b1;
                        entry_desc[entry]        <= free_choice;
                    end else begin
                        ev_dropped <= 1'b1;
                    end
                    entry <= last_entry ? entry : entry + 4'd1;
                    state <= last_entry ? AGE : ENTRY_MATCH;
                end

                // TAG REUSE
                REUSE_RELEASE: begin
                    rel_valid               <= 1'b1;
                    rel_tag                 <= lookup_tag;
                    rel_reason              <= REASON_REUSED;
                    rel_copies              <= lookup_copies;
                    rel_iters               <= '0;
                    ev_released             <= 1'b1;
                    desc_state[lookup_desc] <= FREE;
                    held_count              <= held_count - 8'd1;
                    free_valid              <= 1'b1;
                    free_pages              <= lookup_pages;
                    free_count              <= 3'd6;
                    state                   <= ENTRY_NEW;
                end

                // AGING
                // One descriptor a cycle: its age is read in one cycle and
                // written back, and released if too old, in the next.
                AGE: begin
                    if (age_valid && age_candidate) begin
                        desc_age[lookup_desc] <= aged;
                    end
                    if (aged_out) begin
                        rel_valid               <= 1'b1;
                        rel_tag                 <= lookup_tag;
                        rel_reason              <= REASON_AGED;
                        rel_copies              <= lookup_copies;
                        rel_iters               <= '0;
                        ev_released             <= 1'b1;
                        desc_state[lookup_desc] <= FREE;
                        held_count              <= held_count - 8'd1;
                        free_valid              <= 1'b1;
                        free_pages              <= lookup_pages;
                        free_count              <= 3'd6;
                    end
                    if (age_index != 6'(DESCRIPTORS)) begin
                        age_read      <= age_next;
                        age_candidate <= candidate_next;
                        lookup_desc   <= age_index;
                        age_valid     <= 1'b1;
                        age_index     <= age_index + 6'd1;
                    end else begin
                        age_valid <= 1'b0;
                        if (!age_valid) begin
                            entry <= '0;
                            state <= IDLE;
                        end
                    end
                end

                // DECODE RESULTS
                RESULT: begin
                    result_pending <= 1'b0;
                    if (result_hold) begin
                        desc_state[result_index]  <= HELD;
                        desc_pinned[result_index] <= 1'b0;
                        desc_age[result_index]    <= '0;
                        held_count                <= held_count + 8'd1;
                        reqq_push                 <= 1'b1;
                        reqq_tag                  <= lookup_tag;
                        ev_held                   <= 1'b1;
                    end else begin
                        desc_state[result_index] <= FREE;
                        free_valid               <= 1'b1;
                        free_pages               <= lookup_pages;
                        free_count               <= 3'd6;
                        if (result_good) begin
                            ev_decoded <= 1'b1;
                        end else begin
                            rel_valid   <= 1'b1;
                            rel_tag     <= lookup_tag;
                            rel_reason  <= REASON_FAILED;
                            rel_copies  <= lookup_copies;
                            rel_iters   <= result_iteration_count;
                            ev_released <= 1'b1;
                        end
                    end
                    state <= IDLE;
                end

                // WINDOW FLUSH
                FLUSH_SELECT: begin
                    lookup_desc    <= entry_desc[entry];
                    current_active <= entry_active[entry];
                    current_new    <= entry_new[entry];
                    current_pages  <= entry_pages[entry];
                    if (!entry_active[entry]) begin
                        state <= FLUSH_SKIP;
                    end else if (entry_new[entry] && (window[2:0] == 3'd0)) begin
                        state <= PAGE_FIND;
                    end else begin
                        state <= FLUSH_ADDRESS;
                    end
                end

                PAGE_FIND: begin
                    found_page <= lowest_page(page_free);
                    page_found <= (page_free != '0);
                    state      <= PAGE_TAKE;
                end

                PAGE_TAKE: begin
                    if (page_found) begin
                        desc_pages[lookup_desc][group] <= found_page;
                        page_free[found_page]          <= 1'b0;
                        entry_pages[entry]             <= current_pages + 3'd1;
                        state                          <= FLUSH_ADDRESS;
                    end else begin
                        ev_dropped              <= 1'b1;
                        desc_state[lookup_desc] <= FREE;
                        entry_active[entry]     <= 1'b0;
                        free_valid              <= 1'b1;
                        free_pages              <= lookup_pages;
                        free_count              <= current_pages;
                        state                   <= FLUSH_SKIP;
                    end
                end

                FLUSH_ADDRESS: begin
                    rmw_bank    <= window[0];
                    rmw_addr    <= {group_page, window[2:1]};
                    rmw_combine <= !current_new;
                    state       <= FLUSH_ISSUE;
                end

                FLUSH_ISSUE, FLUSH_SKIP: begin
                    if (abandon_pending) begin
                        state <= IDLE;
                    end else if (stage_pop) begin
                        entry  <= last_entry ? 4'd0 : entry + 4'd1;
                        window <= last_entry ? window + 6'd1 : window;
                        state  <= IDLE;
                    end
                end

                // BLOCK END
                END_READ, ABANDON_READ: begin
                    lookup_desc    <= entry_desc[entry];
                    current_active <= entry_active[entry];
                    current_new    <= entry_new[entry];
                    current_pages  <= entry_pages[entry];
                    state          <= (state == END_READ) ? END_QUEUE : ABANDON_FREE;
                end

                END_QUEUE: begin
                    if (current_active) begin
                        desc_state[lookup_desc]  <= BUSY;
                        desc_pinned[lookup_desc] <= 1'b0;
                        queue_push               <= 1'b1;
                        queue_push_desc          <= lookup_desc;
                        if (!current_new) begin
                            held_count <= held_count - 8'd1;
                        end
                    end
                    if (last_entry) begin
                        block_active <= 1'b0;
                        state        <= IDLE;
                    end else begin
                        entry <= entry + 4'd1;
                        state <= END_READ;
                    end
                end

                // ABANDONED BLOCK
                ABANDON_FREE: begin
                    if (current_active && current_new) begin
                        desc_state[lookup_desc] <= FREE;
                        free_valid              <= 1'b1;
                        free_pages              <= lookup_pages;
                        free_count              <= current_pages;
                    end else if (current_active) begin
                        desc_pinned[lookup_desc] <= 1'b0;
                    end
                    if (last_entry) begin
                        block_active    <= 1'b0;
                        abandon_pending <= 1'b0;
                        state           <= IDLE;
                    end else begin
                        entry <= entry + 4'd1;
                        state <= ABANDON_READ;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
