// Codeword lifecycle control: descriptor table, page allocator, header decisions, flushes and results.
module madura_sbuf_control (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode, // holds the assertions off in shift and capture
    input  logic                  scan_en,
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
    // Groups under four bits and registers written in every cycle stay on
    // the free-running clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_state      <= '0;
            desc_pinned     <= '0;
            page_free       <= '1;
            block_active    <= 1'b0;
            entry_active    <= '0;
            entry_new       <= '0;
            entry_pages     <= '0;
            header_pending  <= 1'b0;
            failed_pending  <= 1'b0;
            abandon_pending <= 1'b0;
            result_pending  <= 1'b0;
            age_valid       <= 1'b0;
            free_valid      <= 1'b0;
            queue_push      <= 1'b0;
            rel_valid       <= 1'b0;
            reqq_push       <= 1'b0;
            ev_decoded      <= 1'b0;
            ev_held         <= 1'b0;
            ev_released     <= 1'b0;
            ev_dropped      <= 1'b0;
            ev_late_copy    <= 1'b0;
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
            if (!test_mode) begin
                assert (!(result_valid && result_pending));
                assert (!(result_valid && (desc_state[result_desc] != BUSY)));
                assert (!((state == PAGE_FIND) && free_valid));
                assert (!(header_valid && header_pending));
                assert (!(block_abandon && header_pending && block_active));
            end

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
                result_pending <= 1'b1;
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
                    if (!result_pending && !block_active) begin
                        if (header_pending) begin
                            header_pending <= 1'b0;
                            block_active   <= 1'b1;
                            entry_active   <= '0;
                            entry_new      <= '0;
                            entry_pages    <= '0;
                        end else if (failed_pending) begin
                            failed_pending <= 1'b0;
                        end else if (abandon_pending) begin
                            abandon_pending <= 1'b0;
                        end
                    end
                end

                ENTRY_DECIDE: begin
                    if (match_claimed != '0) begin
                        ev_late_copy <= 1'b1;
                    end else if (!current_first && (match_held != '0)) begin
                        for (int k = 0; k < DESCRIPTORS; k++) begin
                            if (6'(k) == held_choice) begin
                                desc_pinned[k] <= 1'b1;
                            end
                        end
                        entry_active[entry] <= 1'b1;
                    end else if (!current_first && (match_busy != '0)) begin
                        ev_late_copy <= 1'b1;
                    end
                end

                ENTRY_NEW: begin
                    if (free_desc != '0) begin
                        desc_state[free_choice]  <= FILLING;
                        desc_pinned[free_choice] <= 1'b0;
                        entry_active[entry]      <= 1'b1;
                        entry_new[entry]         <= 1'b1;
                    end else begin
                        ev_dropped <= 1'b1;
                    end
                end

                REUSE_RELEASE: begin
                    rel_valid               <= 1'b1;
                    ev_released             <= 1'b1;
                    desc_state[lookup_desc] <= FREE;
                    free_valid              <= 1'b1;
                end

                AGE: begin
                    if (aged_out) begin
                        rel_valid               <= 1'b1;
                        ev_released             <= 1'b1;
                        desc_state[lookup_desc] <= FREE;
                        free_valid              <= 1'b1;
                    end
                    if (age_index != 6'(DESCRIPTORS)) begin
                        age_valid <= 1'b1;
                    end else begin
                        age_valid <= 1'b0;
                    end
                end

                RESULT: begin
                    result_pending <= 1'b0;
                    if (result_hold) begin
                        desc_state[result_index]  <= HELD;
                        desc_pinned[result_index] <= 1'b0;
                        reqq_push                 <= 1'b1;
                        ev_held                   <= 1'b1;
                    end else begin
                        desc_state[result_index] <= FREE;
                        free_valid               <= 1'b1;
                        if (result_good) begin
                            ev_decoded <= 1'b1;
                        end else begin
                            rel_valid   <= 1'b1;
                            ev_released <= 1'b1;
                        end
                    end
                end

                PAGE_TAKE: begin
                    if (page_found) begin
                        page_free[found_page] <= 1'b0;
                        entry_pages[entry]    <= current_pages + 3'd1;
                    end else begin
                        ev_dropped              <= 1'b1;
                        desc_state[lookup_desc] <= FREE;
                        entry_active[entry]     <= 1'b0;
                        free_valid              <= 1'b1;
                    end
                end

                END_QUEUE: begin
                    if (current_active) begin
                        desc_state[lookup_desc]  <= BUSY;
                        desc_pinned[lookup_desc] <= 1'b0;
                        queue_push               <= 1'b1;
                    end
                    if (last_entry) begin
                        block_active <= 1'b0;
                    end
                end

                ABANDON_FREE: begin
                    if (current_active && current_new) begin
                        desc_state[lookup_desc] <= FREE;
                        free_valid              <= 1'b1;
                    end else if (current_active) begin
                        desc_pinned[lookup_desc] <= 1'b0;
                    end
                    if (last_entry) begin
                        block_active    <= 1'b0;
                        abandon_pending <= 1'b0;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // GATED GROUPS
    // Loads and next values follow the case structure of the sequencer, so
    // that a later assignment in a state still wins.
    logic                        state_load;
    control_state_t              state_next;
    logic                        depth_field_load;
    logic [3:0]                  depth_field_next;
    logic                        last_depth_load;
    logic                        window_load;
    logic [5:0]                  window_next;
    logic                        entry_load;
    logic [3:0]                  entry_next;
    logic [15:0]                 entry_desc_load;
    logic [5:0]                  entry_desc_next;
    logic                        match_load;
    logic                        lookup_desc_load;
    logic [5:0]                  lookup_desc_next;
    logic                        entry_read_load;
    logic                        age_index_load;
    logic [5:0]                  age_index_next;
    logic                        age_read_load;
    logic                        found_page_load;
    logic                        free_pages_load;
    logic [2:0]                  free_count_next;
    logic                        flush_address_load;
    logic                        queue_push_desc_load;
    logic                        release_load;
    logic [1:0]                  rel_reason_next;
    logic [3:0]                  rel_iters_next;
    logic                        reqq_tag_load;
    logic                        held_count_load;
    logic [7:0]                  held_count_next;
    logic [DESCRIPTORS-1:0]      desc_tag_load;
    logic [DESCRIPTORS-1:0]      desc_copies_load;
    logic [DESCRIPTORS-1:0][3:0] desc_copies_next;
    logic [DESCRIPTORS-1:0]      desc_age_load;
    logic [7:0]                  desc_age_next;
    logic [DESCRIPTORS-1:0][5:0] desc_pages_load;

    always_comb begin
        state_load           = 1'b0;
        state_next           = IDLE;
        depth_field_load     = 1'b0;
        depth_field_next     = header_depth;
        last_depth_load      = 1'b0;
        window_load          = 1'b0;
        window_next          = '0;
        entry_load           = 1'b0;
        entry_next           = entry + 4'd1;
        entry_desc_load      = '0;
        entry_desc_next      = free_choice;
        match_load           = 1'b0;
        lookup_desc_load     = 1'b0;
        lookup_desc_next     = entry_desc[entry];
        entry_read_load      = 1'b0;
        age_index_load       = 1'b0;
        age_index_next       = '0;
        age_read_load        = 1'b0;
        found_page_load      = 1'b0;
        free_pages_load      = 1'b0;
        free_count_next      = 3'd6;
        flush_address_load   = 1'b0;
        queue_push_desc_load = 1'b0;
        release_load         = 1'b0;
        rel_reason_next      = REASON_FAILED;
        rel_iters_next       = '0;
        reqq_tag_load        = 1'b0;
        held_count_load      = 1'b0;
        held_count_next      = held_count - 8'd1;
        desc_tag_load        = '0;
        desc_copies_load     = '0;
        desc_age_load        = '0;
        desc_age_next        = '0;
        desc_pages_load      = '0;
        for (int k = 0; k < DESCRIPTORS; k++) begin
            desc_copies_next[k] = (desc_copies[k] == 4'd15) ? 4'd15 : desc_copies[k] + 4'd1;
        end

        case (state)
            IDLE: begin
                if (result_pending) begin
                    lookup_desc_load = 1'b1;
                    lookup_desc_next = result_index;
                    state_load       = 1'b1;
                    state_next       = RESULT;
                end else if (block_active) begin
                    if (abandon_pending && rmw_idle) begin
                        entry_load = 1'b1;
                        entry_next = '0;
                        state_load = 1'b1;
                        state_next = ABANDON_READ;
                    end else if (!abandon_pending && (window == 6'd48) && rmw_idle) begin
                        entry_load = 1'b1;
                        entry_next = '0;
                        state_load = 1'b1;
                        state_next = END_READ;
                    end else if (!abandon_pending && (window != 6'd48) && stage_valid) begin
                        state_load = 1'b1;
                        state_next = FLUSH_SELECT;
                    end
                end else if (header_pending) begin
                    depth_field_load = 1'b1;
                    depth_field_next = header_depth;
                    last_depth_load  = 1'b1;
                    window_load      = 1'b1;
                    window_next      = '0;
                    entry_load       = 1'b1;
                    entry_next       = '0;
                    age_index_load   = 1'b1;
                    age_index_next   = '0;
                    state_load       = 1'b1;
                    state_next       = ENTRY_MATCH;
                end else if (failed_pending) begin
                    // The lost header's depth is unknown, so every held
                    // codeword ages by the largest depth.
                    depth_field_load = 1'b1;
                    depth_field_next = 4'd15;
                    age_index_load   = 1'b1;
                    age_index_next   = '0;
                    state_load       = 1'b1;
                    state_next       = AGE;
                end
            end

            // HEADER ENTRIES
            ENTRY_MATCH: begin
                match_load = 1'b1;
                state_load = 1'b1;
                state_next = ENTRY_DECIDE;
            end

            ENTRY_DECIDE: begin
                // A second entry of a tag that this header already holds
                // is a late copy, whatever its first-copy bit.
                if (match_claimed != '0) begin
                    entry_load = !last_entry;
                    entry_next = entry + 4'd1;
                    state_load = 1'b1;
                    state_next = last_entry ? AGE : ENTRY_MATCH;
                end else if (current_first && (match_held != '0)) begin
                    lookup_desc_load = 1'b1;
                    lookup_desc_next = held_choice;
                    state_load       = 1'b1;
                    state_next       = REUSE_RELEASE;
                end else if (!current_first && (match_held != '0)) begin
                    for (int k = 0; k < DESCRIPTORS; k++) begin
                        if (6'(k) == held_choice) begin
                            desc_copies_load[k] = 1'b1;
                            desc_age_load[k]    = 1'b1;
                        end
                    end
                    entry_desc_load[entry] = 1'b1;
                    entry_desc_next        = held_choice;
                    entry_load             = !last_entry;
                    entry_next             = entry + 4'd1;
                    state_load             = 1'b1;
                    state_next             = last_entry ? AGE : ENTRY_MATCH;
                end else if (!current_first && (match_busy != '0)) begin
                    entry_load = !last_entry;
                    entry_next = entry + 4'd1;
                    state_load = 1'b1;
                    state_next = last_entry ? AGE : ENTRY_MATCH;
                end else begin
                    state_load = 1'b1;
                    state_next = ENTRY_NEW;
                end
            end

            ENTRY_NEW: begin
                if (free_desc != '0) begin
                    desc_tag_load[free_choice]    = 1'b1;
                    desc_copies_load[free_choice] = 1'b1;
                    desc_copies_next              = {DESCRIPTORS{4'd1}};
                    desc_age_load[free_choice]    = 1'b1;
                    entry_desc_load[entry]        = 1'b1;
                    entry_desc_next               = free_choice;
                end
                entry_load = !last_entry;
                entry_next = entry + 4'd1;
                state_load = 1'b1;
                state_next = last_entry ? AGE : ENTRY_MATCH;
            end

            // TAG REUSE
            REUSE_RELEASE: begin
                release_load    = 1'b1;
                rel_reason_next = REASON_REUSED;
                rel_iters_next  = '0;
                held_count_load = 1'b1;
                held_count_next = held_count - 8'd1;
                free_pages_load = 1'b1;
                free_count_next = 3'd6;
                state_load      = 1'b1;
                state_next      = ENTRY_NEW;
            end

            // AGING
            // One descriptor a cycle: its age is read in one cycle and
            // written back, and released if too old, in the next.
            AGE: begin
                if (age_valid && age_candidate) begin
                    desc_age_load[lookup_desc] = 1'b1;
                    desc_age_next              = aged;
                end
                if (aged_out) begin
                    release_load    = 1'b1;
                    rel_reason_next = REASON_AGED;
                    rel_iters_next  = '0;
                    held_count_load = 1'b1;
                    held_count_next = held_count - 8'd1;
                    free_pages_load = 1'b1;
                    free_count_next = 3'd6;
                end
                if (age_index != 6'(DESCRIPTORS)) begin
                    age_read_load    = 1'b1;
                    lookup_desc_load = 1'b1;
                    lookup_desc_next = age_index;
                    age_index_load   = 1'b1;
                    age_index_next   = age_index + 6'd1;
                end else if (!age_valid) begin
                    entry_load = 1'b1;
                    entry_next = '0;
                    state_load = 1'b1;
                    state_next = IDLE;
                end
            end

            // DECODE RESULTS
            RESULT: begin
                if (result_hold) begin
                    desc_age_load[result_index] = 1'b1;
                    desc_age_next               = '0;
                    held_count_load             = 1'b1;
                    held_count_next             = held_count + 8'd1;
                    reqq_tag_load               = 1'b1;
                end else begin
                    free_pages_load = 1'b1;
                    free_count_next = 3'd6;
                    if (!result_good) begin
                        release_load    = 1'b1;
                        rel_reason_next = REASON_FAILED;
                        rel_iters_next  = result_iteration_count;
                    end
                end
                state_load = 1'b1;
                state_next = IDLE;
            end

            // WINDOW FLUSH
            FLUSH_SELECT: begin
                lookup_desc_load = 1'b1;
                lookup_desc_next = entry_desc[entry];
                entry_read_load  = 1'b1;
                state_load       = 1'b1;
                if (!entry_active[entry]) begin
                    state_next = FLUSH_SKIP;
                end else if (entry_new[entry] && (window[2:0] == 3'd0)) begin
                    state_next = PAGE_FIND;
                end else begin
                    state_next = FLUSH_ADDRESS;
                end
            end

            PAGE_FIND: begin
                found_page_load = 1'b1;
                state_load      = 1'b1;
                state_next      = PAGE_TAKE;
            end

            PAGE_TAKE: begin
                state_load = 1'b1;
                if (page_found) begin
                    desc_pages_load[lookup_desc][group] = 1'b1;
                    state_next                          = FLUSH_ADDRESS;
                end else begin
                    free_pages_load = 1'b1;
                    free_count_next = current_pages;
                    state_next      = FLUSH_SKIP;
                end
            end

            FLUSH_ADDRESS: begin
                flush_address_load = 1'b1;
                state_load         = 1'b1;
                state_next         = FLUSH_ISSUE;
            end

            FLUSH_ISSUE, FLUSH_SKIP: begin
                if (abandon_pending) begin
                    state_load = 1'b1;
                    state_next = IDLE;
                end else if (stage_pop) begin
                    entry_load  = 1'b1;
                    entry_next  = last_entry ? 4'd0 : entry + 4'd1;
                    window_load = last_entry;
                    window_next = window + 6'd1;
                    state_load  = 1'b1;
                    state_next  = IDLE;
                end
            end

            // BLOCK END
            END_READ, ABANDON_READ: begin
                lookup_desc_load = 1'b1;
                lookup_desc_next = entry_desc[entry];
                entry_read_load  = 1'b1;
                state_load       = 1'b1;
                state_next       = (state == END_READ) ? END_QUEUE : ABANDON_FREE;
            end

            END_QUEUE: begin
                if (current_active) begin
                    queue_push_desc_load = 1'b1;
                    if (!current_new) begin
                        held_count_load = 1'b1;
                        held_count_next = held_count - 8'd1;
                    end
                end
                state_load = 1'b1;
                if (last_entry) begin
                    state_next = IDLE;
                end else begin
                    entry_load = 1'b1;
                    entry_next = entry + 4'd1;
                    state_next = END_READ;
                end
            end

            // ABANDONED BLOCK
            ABANDON_FREE: begin
                if (current_active && current_new) begin
                    free_pages_load = 1'b1;
                    free_count_next = current_pages;
                end
                state_load = 1'b1;
                if (last_entry) begin
                    state_next = IDLE;
                end else begin
                    entry_load = 1'b1;
                    entry_next = entry + 4'd1;
                    state_next = ABANDON_READ;
                end
            end

            default: begin
                state_load = 1'b1;
                state_next = IDLE;
            end
        endcase
    end

    // STATE AND BLOCK SETUP
    logic state_clk;
    logic depth_field_clk;
    logic last_depth_clk;
    logic window_clk;
    logic entry_clk;

    madura_scan_clock_gate u_gate_state (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (state_load),
        .gclk    (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    madura_scan_clock_gate u_gate_depth_field (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (depth_field_load),
        .gclk    (depth_field_clk)
    );

    always_ff @(posedge depth_field_clk or negedge rst_n) begin
        if (!rst_n) begin
            depth_field <= '0;
        end else begin
            depth_field <= depth_field_next;
        end
    end

    madura_scan_clock_gate u_gate_last_depth (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (last_depth_load),
        .gclk    (last_depth_clk)
    );

    always_ff @(posedge last_depth_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_depth <= '0;
        end else begin
            last_depth <= header_depth;
        end
    end

    madura_scan_clock_gate u_gate_window (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (window_load),
        .gclk    (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else begin
            window <= window_next;
        end
    end

    madura_scan_clock_gate u_gate_entry (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (entry_load),
        .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= '0;
        end else begin
            entry <= entry_next;
        end
    end

    // ENTRY DESCRIPTORS
    logic [15:0] entry_desc_clk;

    for (genvar e = 0; e < 16; e++) begin : g_entry_desc
        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (entry_desc_load[e]),
            .gclk    (entry_desc_clk[e])
        );

        always_ff @(posedge entry_desc_clk[e] or negedge rst_n) begin
            if (!rst_n) begin
                entry_desc[e] <= '0;
            end else begin
                entry_desc[e] <= entry_desc_next;
            end
        end
    end

    // DECODE RESULT
    logic result_clk;

    madura_scan_clock_gate u_gate_result (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (result_valid),
        .gclk    (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_index           <= '0;
            result_good            <= 1'b0;
            result_iteration_count <= '0;
        end else begin
            result_index           <= result_desc;
            result_good            <= result_ok;
            result_iteration_count <= result_iters;
        end
    end

    // WORKING REGISTERS
    logic match_clk;
    logic lookup_desc_clk;
    logic entry_read_clk;
    logic age_index_clk;
    logic age_read_clk;
    logic found_page_clk;

    madura_scan_clock_gate u_gate_match (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (match_load),
        .gclk    (match_clk)
    );

    always_ff @(posedge match_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_tag   <= '0;
            current_first <= 1'b0;
            match_held    <= '0;
            match_busy    <= '0;
            match_claimed <= '0;
        end else begin
            current_tag   <= header_tags[8*entry +: 8];
            current_first <= header_first[entry];
            for (int k = 0; k < DESCRIPTORS; k++) begin
                match_held[k] <= held_unpinned[k] && (desc_tag[k] == header_tags[8*entry +: 8]);
                match_busy[k] <= (desc_state[k] == BUSY) && (desc_tag[k] == header_tags[8*entry +: 8]);
                match_claimed[k] <= ((desc_state[k] == FILLING) || ((desc_state[k] == HELD) && desc_pinned[k]))
                                 && (desc_tag[k] == header_tags[8*entry +: 8]);
            end
        end
    end

    madura_scan_clock_gate u_gate_lookup_desc (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (lookup_desc_load),
        .gclk    (lookup_desc_clk)
    );

    always_ff @(posedge lookup_desc_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_desc <= '0;
        end else begin
            lookup_desc <= lookup_desc_next;
        end
    end

    madura_scan_clock_gate u_gate_entry_read (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (entry_read_load),
        .gclk    (entry_read_clk)
    );

    always_ff @(posedge entry_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_active <= 1'b0;
            current_new    <= 1'b0;
            current_pages  <= '0;
        end else begin
            current_active <= entry_active[entry];
            current_new    <= entry_new[entry];
            current_pages  <= entry_pages[entry];
        end
    end

    madura_scan_clock_gate u_gate_age_index (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (age_index_load),
        .gclk    (age_index_clk)
    );

    always_ff @(posedge age_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            age_index <= '0;
        end else begin
            age_index <= age_index_next;
        end
    end

    madura_scan_clock_gate u_gate_age_read (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (age_read_load),
        .gclk    (age_read_clk)
    );

    always_ff @(posedge age_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            age_read      <= '0;
            age_candidate <= 1'b0;
        end else begin
            age_read      <= age_next;
            age_candidate <= candidate_next;
        end
    end

    madura_scan_clock_gate u_gate_found_page (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (found_page_load),
        .gclk    (found_page_clk)
    );

    always_ff @(posedge found_page_clk or negedge rst_n) begin
        if (!rst_n) begin
            found_page <= '0;
            page_found <= 1'b0;
        end else begin
            found_page <= lowest_page(page_free);
            page_found <= (page_free != '0);
        end
    end

    // PAGE RELEASE
    logic free_pages_clk;

    madura_scan_clock_gate u_gate_free_pages (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (free_pages_load),
        .gclk    (free_pages_clk)
    );

    always_ff @(posedge free_pages_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_pages <= '0;
            free_count <= '0;
        end else begin
            free_pages <= lookup_pages;
            free_count <= free_count_next;
        end
    end

    // OUTPUT FIELDS
    logic flush_address_clk;
    logic queue_push_desc_clk;
    logic release_clk;
    logic reqq_tag_clk;
    logic held_count_clk;

    madura_scan_clock_gate u_gate_flush_address (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (flush_address_load),
        .gclk    (flush_address_clk)
    );

    always_ff @(posedge flush_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            rmw_bank    <= 1'b0;
            rmw_addr    <= '0;
            rmw_combine <= 1'b0;
        end else begin
            rmw_bank    <= window[0];
            rmw_addr    <= {group_page, window[2:1]};
            rmw_combine <= !current_new;
        end
    end

    madura_scan_clock_gate u_gate_queue_push_desc (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (queue_push_desc_load),
        .gclk    (queue_push_desc_clk)
    );

    always_ff @(posedge queue_push_desc_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_push_desc <= '0;
        end else begin
            queue_push_desc <= lookup_desc;
        end
    end

    madura_scan_clock_gate u_gate_release (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (release_load),
        .gclk    (release_clk)
    );

    always_ff @(posedge release_clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_tag    <= '0;
            rel_reason <= '0;
            rel_copies <= '0;
            rel_iters  <= '0;
        end else begin
            rel_tag    <= lookup_tag;
            rel_reason <= rel_reason_next;
            rel_copies <= lookup_copies;
            rel_iters  <= rel_iters_next;
        end
    end

    madura_scan_clock_gate u_gate_reqq_tag (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (reqq_tag_load),
        .gclk    (reqq_tag_clk)
    );

    always_ff @(posedge reqq_tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            reqq_tag <= '0;
        end else begin
            reqq_tag <= lookup_tag;
        end
    end

    madura_scan_clock_gate u_gate_held_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (held_count_load),
        .gclk    (held_count_clk)
    );

    always_ff @(posedge held_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_count <= '0;
        end else begin
            held_count <= held_count_next;
        end
    end

    // DESCRIPTOR TABLE FIELDS
    logic [DESCRIPTORS-1:0]      desc_tag_clk;
    logic [DESCRIPTORS-1:0]      desc_copies_clk;
    logic [DESCRIPTORS-1:0]      desc_age_clk;
    logic [DESCRIPTORS-1:0][5:0] desc_pages_clk;

    for (genvar k = 0; k < DESCRIPTORS; k++) begin : g_desc_tag
        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (desc_tag_load[k]),
            .gclk    (desc_tag_clk[k])
        );

        always_ff @(posedge desc_tag_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                desc_tag[k] <= '0;
            end else begin
                desc_tag[k] <= current_tag;
            end
        end
    end

    for (genvar k = 0; k < DESCRIPTORS; k++) begin : g_desc_copies
        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (desc_copies_load[k]),
            .gclk    (desc_copies_clk[k])
        );

        always_ff @(posedge desc_copies_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                desc_copies[k] <= '0;
            end else begin
                desc_copies[k] <= desc_copies_next[k];
            end
        end
    end

    for (genvar k = 0; k < DESCRIPTORS; k++) begin : g_desc_age
        madura_scan_clock_gate u_gate (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (desc_age_load[k]),
            .gclk    (desc_age_clk[k])
        );

        always_ff @(posedge desc_age_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                desc_age[k] <= '0;
            end else begin
                desc_age[k] <= desc_age_next;
            end
        end
    end

    for (genvar k = 0; k < DESCRIPTORS; k++) begin : g_desc_pages
        for (genvar g = 0; g < 6; g++) begin : g_group
            madura_scan_clock_gate u_gate (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .enable  (desc_pages_load[k][g]),
                .gclk    (desc_pages_clk[k][g])
            );

            always_ff @(posedge desc_pages_clk[k][g] or negedge rst_n) begin
                if (!rst_n) begin
                    desc_pages[k][g] <= '0;
                end else begin
                    desc_pages[k][g] <= found_page;
                end
            end
        end
    end

endmodule
