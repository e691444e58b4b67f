// Resolve: owns the early-record store and every change of a flow that leaves
// the plain in-order path. Engines write records here, one a cycle. Flows that
// the dispatcher marks (due, or bound for rescan) wait in a queue until none of
// their cells is in flight; then resolve reads the context, walks the record
// list into a local table, applies the records that start at the expected
// sequence, writes the rest back as a new list and clears the mark, or sends
// the flow to rescan. A flow write from configuration frees the list first.
module spt_resolve #(
    parameter NUM_ENGINES = 8
) (
    input                         clk,
    input                         rst_n,
    input                         port_rst_n,

    input  [NUM_ENGINES-1:0]      rec_valid,
    output [NUM_ENGINES-1:0]      rec_ready,
    input  [NUM_ENGINES*8-1:0]    rec_ptr,
    input  [NUM_ENGINES*128-1:0]  rec_data,

    output                        al_valid,
    output [7:0]                  al_ptr,
    output [2:0]                  al_count,
    output                        al_exhausted,
    input                         al_take,

    input                         wq_valid,
    input  [9:0]                  wq_flow,
    input  [2:0]                  wq_reason,
    input  [31:0]                 wq_seq,
    output [3:0]                  wq_count,
    output [9:0]                  bq_flow,
    input                         bq_busy,

    output                        rs_valid,
    input                         rs_ready,
    output                        rs_write,
    output [9:0]                  rs_flow,
    output [31:0]                 rs_seq,
    output [7:0]                  rs_state,
    output [7:0]                  rs_head,
    output [3:0]                  rs_count,
    output [8:0]                  rs_near,
    output                        rs_armed,
    output                        rs_rescan,
    input                         rl_valid,
    input                         fc_valid,
    input  [2:0]                  fc_kind,
    input  [31:0]                 fc_seq,
    input  [7:0]                  fc_state,
    input  [7:0]                  fc_head,
    input  [3:0]                  fc_count,
    input                         fc_armed,

    input                         fw_valid,
    input  [9:0]                  fw_flow,
    input  [31:0]                 fw_seq,
    input  [7:0]                  fw_state,
    input                         fw_armed,
    input                         stale_all,
    input  [2:0]                  cand_count,
    input  [31:0]                 cand_states,

    output reg                    rq_valid,
    input                         rq_ready,
    output reg [9:0]              rq_flow,
    output reg [31:0]             rq_seq,
    output reg [7:0]              rq_state,
    output reg [2:0]              rq_reason,

    output reg                    rm_valid,
    input                         rm_ready,
    output reg [9:0]              rm_flow,
    output reg [31:0]             rm_seq,
    output reg [7:0]              rm_state,

    output                        idle
);

    localparam OP_READ = 3'd3;
    localparam KIND_DUE = 3'd0;
    localparam KIND_FLOW_WRITE = 3'd7;

    localparam S_IDLE = 5'd0;
    localparam S_CHECK = 5'd1;
    localparam S_CTX_READ = 5'd2;
    localparam S_CTX_WAIT = 5'd3;
    localparam S_WALK = 5'd4;
    localparam S_WALK_DATA = 5'd5;
    localparam S_PROCESS = 5'd6;
    localparam S_DECIDE = 5'd7;
    localparam S_APPLY_READ = 5'd8;
    localparam S_APPLY_DATA = 5'd9;
    localparam S_APPLY = 5'd10;
    localparam S_FINISH = 5'd11;
    localparam S_LINK_READ = 5'd12;
    localparam S_LINK_DATA = 5'd13;
    localparam S_RESCAN = 5'd14;
    localparam S_FREE = 5'd15;
    localparam S_CTX_WRITE = 5'd16;
    localparam S_CTX_DONE = 5'd17;

    genvar g;

    reg [4:0] state;

    // record store port: engine writes, resolve reads and relinks
    reg        resolve_turn;

    // The search starts at the engine after the one served last and wraps
    // after the last engine: rec_after marks the engines above the one served
    // last, the lowest valid engine among them is taken, and the lowest valid
    // engine of all when none of them is valid.
    reg  [NUM_ENGINES-1:0] rec_after;
    wire [NUM_ENGINES-1:0] rec_high = rec_valid & rec_after;
    wire [NUM_ENGINES-1:0] rec_cand = (|rec_high) ? rec_high : rec_valid;
    wire [NUM_ENGINES-1:0] rec_hot = rec_cand & ~(rec_cand - {{(NUM_ENGINES-1){1'b0}}, 1'b1});
    wire                   rec_found = |rec_valid;

    reg [7:0]   engine_ptr;
    reg [127:0] engine_data;

    always @(*) begin : pick_record
        integer i;

        engine_ptr = 8'd0;
        engine_data = 128'd0;
        for (i = 0; i < NUM_ENGINES; i = i + 1) begin
            engine_ptr = engine_ptr | ({8{rec_hot[i]}} & rec_ptr[i*8 +: 8]);
            engine_data = engine_data | ({128{rec_hot[i]}} & rec_data[i*128 +: 128]);
        end
    end

    reg [7:0]  walk_ptr;
    reg [2:0]  walk_index;
    reg [2:0]  cur;
    reg [3:0]  fin_index;
    reg [2:0]  fin_prev;

    reg [7:0]  list_ptr [0:7];
    reg [15:0] list_seq [0:7];
    reg [5:0]  list_len [0:7];
    reg [7:0]  list_valid;
    reg [7:0]  list_stale;

    reg [255:0] allocated;
    reg [255:0] stale;

    // Resolve starts on a flow only when the dispatcher counts none of its
    // cells, and an early cell stays counted until its record is written, so
    // every record of a walked list is already in the store.
    wire resolve_read = (state == S_WALK) || (state == S_APPLY_READ) || (state == S_LINK_READ);
    wire resolve_write = state == S_LINK_DATA;

    // A relink writes in the cycle after its read, while the word is still on
    // the macro output, so it never yields the port.
    wire resolve_grant = resolve_write || (resolve_read && (!rec_found || resolve_turn));
    wire engine_grant = rec_found && !resolve_grant;

    generate
        for (g = 0; g < NUM_ENGINES; g = g + 1) begin : rec_grant
            assign rec_ready[g] = engine_grant && rec_hot[g];
        end
    endgenerate

    reg [7:0] resolve_addr;

    always @(*) begin
        case (state)
            S_WALK: resolve_addr = walk_ptr;
            S_APPLY_READ: resolve_addr = list_ptr[cur];
            default: resolve_addr = list_ptr[fin_prev];
        endcase
    end

    wire [127:0] record_rdata;
    wire [7:0]   link_next = list_ptr[fin_index[2:0]];
    wire [127:0] link_word = {record_rdata[127:30], link_next, record_rdata[21:0]};

    spt_ram_256x128 record_ram (
        .clk   (clk),
        .ce    (resolve_grant || engine_grant),
        .we    (resolve_write || engine_grant),
        .addr  (engine_grant ? engine_ptr : resolve_addr),
        .wdata (engine_grant ? engine_data : link_word),
        .rdata (record_rdata)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            resolve_turn <= 1'b0;
            rec_after <= {NUM_ENGINES{1'b0}};
        end else begin
            if (resolve_read && !resolve_grant) begin
                resolve_turn <= 1'b1;
            end else if (resolve_grant) begin
                resolve_turn <= 1'b0;
            end
            if (engine_grant) begin
                rec_after <= ~(rec_hot | (rec_hot - {{(NUM_ENGINES-1){1'b0}}, 1'b1}));
            end
        end
    end

    // free records, prefetched by a scanner that alternates search and claim
    reg [7:0]  free_fifo [0:3];
    reg [1:0]  fifo_read;
    reg [1:0]  fifo_write;
    reg [2:0]  fifo_count;
    reg        scan_claim;
    reg [15:0] group_free;
    reg [63:0] group_first;
    reg        all_allocated;
    reg [15:0] search_free;
    reg [63:0] search_first;
    reg        claim_found;
    reg [7:0]  claim_ptr;

    always @(*) begin : search_groups
        integer i;

        for (i = 0; i < 16; i = i + 1) begin
            search_free[i] = !(&allocated[i*16 +: 16]);
            search_first[i*4 +: 4] = 4'd0;
        end
        for (i = 255; i >= 0; i = i - 1) begin
            if (!allocated[i]) begin
                search_first[(i/16)*4 +: 4] = i[3:0];
            end
        end
        claim_found = 1'b0;
        claim_ptr = 8'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (group_free[i]) begin
                claim_found = 1'b1;
                claim_ptr = {i[3:0], group_first[i*4 +: 4]};
            end
        end
    end

    wire claim = scan_claim && claim_found;

    assign al_valid = fifo_count != 3'd0;
    assign al_ptr = free_fifo[fifo_read];
    assign al_count = fifo_count;
    assign al_exhausted = all_allocated && (fifo_count == 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            scan_claim <= 1'b0;
            fifo_read <= 2'd0;
            fifo_write <= 2'd0;
            fifo_count <= 3'd0;
            all_allocated <= 1'b0;
        end else begin
            if (scan_claim) begin
                scan_claim <= 1'b0;
            end else if (fifo_count < 3'd4) begin
                scan_claim <= 1'b1;
                group_free <= search_free;
                group_first <= search_first;
                all_allocated <= &allocated;
            end
            if (claim) begin
                fifo_write <= fifo_write + 2'd1;
            end
            if (al_take) begin
                fifo_read <= fifo_read + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, claim} - {2'd0, al_take};
        end
    end

    always @(posedge clk) begin
        if (claim) begin
            free_fifo[fifo_write] <= claim_ptr;
        end
    end

    // record flags
    reg       free_request;
    reg [7:0] free_ptr;

    // The stale bit only matters from the take of a record to its free, so
    // a table write may mark free records too.
    always @(posedge clk) begin : record_flags
        integer i;

        if (!rst_n) begin
            allocated <= 256'd0;
            stale <= 256'd0;
        end else begin
            for (i = 0; i < 256; i = i + 1) begin
                if (claim && (claim_ptr == i[7:0])) begin
                    allocated[i] <= 1'b1;
                end else if (free_request && (free_ptr == i[7:0])) begin
                    allocated[i] <= 1'b0;
                end
                if (al_take && (al_ptr == i[7:0])) begin
                    stale[i] <= 1'b0;
                end else if (stale_all) begin
                    stale[i] <= 1'b1;
                end
            end
        end
    end

    // work queue of marked flows
    reg [9:0]  queue_flow [0:7];
    reg [2:0]  queue_reason [0:7];
    reg [31:0] queue_seq [0:7];
    reg [2:0]  queue_read;
    reg [2:0]  queue_write;
    reg [3:0]  queue_count;

    wire       queue_any = queue_count != 4'd0;
    wire [9:0] head_flow = queue_flow[queue_read];

    assign wq_count = queue_count;
    assign bq_flow = head_flow;

    reg fw_pending;

    wire start_flow_write = (state == S_IDLE) && fw_pending;
    wire check = (state == S_CHECK);
    wire rotate = check && bq_busy && !wq_valid;
    wire start_item = check && !bq_busy;
    wire queue_pop = rotate || start_item;
    wire queue_push = wq_valid || rotate;

    always @(posedge clk) begin
        if (queue_push) begin
            queue_flow[queue_write] <= wq_valid ? wq_flow : head_flow;
            queue_reason[queue_write] <= wq_valid ? wq_reason : queue_reason[queue_read];
            queue_seq[queue_write] <= wq_valid ? wq_seq : queue_seq[queue_read];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_read <= 3'd0;
            queue_write <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_read <= queue_read + {2'd0, queue_pop};
            queue_write <= queue_write + {2'd0, queue_push};
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // current item and context
    reg [9:0]  item_flow;
    reg [2:0]  item_kind;
    reg [31:0] item_seq;
    reg [7:0]  item_state;
    reg        item_armed;
    reg [31:0] ctx_seq;
    reg [7:0]  ctx_state;
    reg [3:0]  ctx_count;
    reg        ctx_armed;
    reg [2:0]  rescan_reason;

    reg [7:0]  fw_state_q;
    reg        fw_armed_q;
    reg [9:0]  fw_flow_q;
    reg [31:0] fw_seq_q;

    always @(posedge clk) begin
        if (fw_valid) begin
            fw_flow_q <= fw_flow;
            fw_seq_q <= fw_seq;
            fw_state_q <= fw_state;
            fw_armed_q <= fw_armed;
        end
    end

    // list evaluation, registered into DECIDE
    reg [7:0] behind_vector;
    reg [7:0] at_vector;
    reg [7:0] over_vector;
    reg [7:0] eval_behind;
    reg [7:0] eval_at;
    reg [7:0] eval_over;
    reg [15:0] gap;

    // The overlap test needs E minus the start, which is minus the gap, so
    // we make it on the gap alone: zero, or the top ten bits all ones and the
    // low six bits plus the length field carrying out.
    always @(*) begin : list_evaluate
        integer i;

        for (i = 0; i < 8; i = i + 1) begin
            gap = list_seq[i] - ctx_seq[15:0];
            eval_behind[i] = list_valid[i] && gap[15];
            eval_at[i] = list_valid[i] && (gap == 16'd0);
            eval_over[i] = (gap == 16'd0) || ((&gap[15:6]) && (({1'b0, gap[5:0]} + {1'b0, list_len[i]}) >= 7'd64));
        end
    end

    // Among records at the expected sequence the longest is applied first, so
    // a shorter copy of the same bytes is later discarded rather than seen as
    // an overlap.
    function [2:0] first_set;
        input [7:0] vector;
        integer a;
        begin
            first_set = 3'd0;
            for (a = 7; a >= 0; a = a - 1) begin
                if (vector[a]) begin
                    first_set = a[2:0];
                end
            end
        end
    endfunction

    reg [3:0]  pair_valid;
    reg [11:0] pair_index;
    reg [23:0] pair_len;
    reg [1:0]  quad_valid;
    reg [5:0]  quad_index;
    reg [11:0] quad_len;
    reg        long_found;
    reg [2:0]  long_index;
    reg        take_upper;

    always @(*) begin : longest_record
        integer i;

        for (i = 0; i < 4; i = i + 1) begin
            take_upper = at_vector[2*i+1] && (!at_vector[2*i] || (list_len[2*i+1] > list_len[2*i]));
            pair_valid[i] = at_vector[2*i] || at_vector[2*i+1];
            pair_index[i*3 +: 3] = {i[1:0], take_upper};
            pair_len[i*6 +: 6] = take_upper ? list_len[2*i+1] : list_len[2*i];
        end
        for (i = 0; i < 2; i = i + 1) begin
            take_upper = pair_valid[2*i+1] && (!pair_valid[2*i] || (pair_len[(2*i+1)*6 +: 6] > pair_len[2*i*6 +: 6]));
            quad_valid[i] = pair_valid[2*i] || pair_valid[2*i+1];
            quad_index[i*3 +: 3] = take_upper ? pair_index[(2*i+1)*3 +: 3] : pair_index[2*i*3 +: 3];
            quad_len[i*6 +: 6] = take_upper ? pair_len[(2*i+1)*6 +: 6] : pair_len[2*i*6 +: 6];
        end
        take_upper = quad_valid[1] && (!quad_valid[0] || (quad_len[11:6] > quad_len[5:0]));
        long_found = quad_valid[0] || quad_valid[1];
        long_index = take_upper ? quad_index[5:3] : quad_index[2:0];
    end

    wire [2:0] behind_index = first_set(behind_vector);

    // candidate compare on the record read
    wire [2:0] passes = cand_count;
    reg        cand_found;
    reg [1:0]  cand_pick;

    always @(*) begin : candidate_compare
        integer i;

        cand_found = 1'b0;
        cand_pick = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if ((i < passes) && (cand_states[i*8 +: 8] == ctx_state)) begin
                cand_found = 1'b1;
                cand_pick = i[1:0];
            end
        end
    end

    reg [22:0] cand_fields;

    always @(*) begin
        case (cand_pick)
            2'd0: cand_fields = record_rdata[52:30];
            2'd1: cand_fields = record_rdata[75:53];
            2'd2: cand_fields = record_rdata[98:76];
            default: cand_fields = record_rdata[121:99];
        endcase
    end

    reg        apply_found;
    reg [7:0]  apply_end;
    reg [7:0]  apply_match_state;
    reg [5:0]  apply_match_off;
    reg        apply_match;

    // finishing pass over the list
    reg        fin_have_prev;
    reg        fin_linked;
    reg [7:0]  fin_head;
    reg [3:0]  fin_count;
    reg [15:0] fin_best;
    reg [8:0]  fin_near;

    wire [2:0]  fin_entry = fin_index[2:0];
    wire        fin_valid = list_valid[fin_entry];
    wire        fin_gap_link = fin_have_prev && ((fin_prev + 3'd1) != fin_entry) && !fin_linked;
    wire [15:0] fin_gap = list_seq[fin_entry] - ctx_seq[15:0];

    // context write fields
    reg [31:0] write_seq;
    reg [7:0]  write_state;
    reg [7:0]  write_head;
    reg [3:0]  write_count;
    reg [8:0]  write_near;
    reg        write_armed;
    reg        write_rescan;

    assign rs_valid = (state == S_CTX_READ) || (state == S_CTX_WRITE);
    assign rs_write = state == S_CTX_WRITE;
    assign rs_flow = item_flow;
    assign rs_seq = write_seq;
    assign rs_state = write_state;
    assign rs_head = write_head;
    assign rs_count = write_count;
    assign rs_near = write_near;
    assign rs_armed = write_armed;
    assign rs_rescan = write_rescan;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            fw_pending <= 1'b0;
            rq_valid <= 1'b0;
            rm_valid <= 1'b0;
            free_request <= 1'b0;
            list_valid <= 8'd0;
        end else begin
            free_request <= 1'b0;

            if (fw_valid) begin
                fw_pending <= 1'b1;
            end else if (start_flow_write) begin
                fw_pending <= 1'b0;
            end

            if (rq_valid && rq_ready) begin
                rq_valid <= 1'b0;
            end
            if (rm_valid && rm_ready) begin
                rm_valid <= 1'b0;
            end

            case (state)
                S_IDLE: begin
                    if (fw_pending) begin
                        item_flow <= fw_flow_q;
                        item_kind <= KIND_FLOW_WRITE;
                        item_seq <= fw_seq_q;
                        item_state <= fw_state_q;
                        item_armed <= fw_armed_q;
                        state <= S_CTX_READ;
                    end else if (queue_any) begin
                        state <= S_CHECK;
                    end
                end

                S_CHECK: begin
                    if (start_item) begin
                        item_flow <= head_flow;
                        item_kind <= queue_reason[queue_read];
                        item_seq <= queue_seq[queue_read];
                        state <= S_CTX_READ;
                    end else begin
                        state <= S_IDLE;
                    end
                end

                S_CTX_READ: begin
                    if (rs_ready) begin
                        state <= S_CTX_WAIT;
                    end
                end

                S_CTX_WAIT: begin
                    if (fc_valid && (fc_kind == OP_READ)) begin
                        ctx_seq <= fc_seq;
                        ctx_state <= fc_state;
                        ctx_count <= fc_count;
                        ctx_armed <= fc_armed;
                        walk_ptr <= fc_head;
                        walk_index <= 3'd0;
                        list_valid <= 8'd0;
                        if (fc_count != 4'd0) begin
                            state <= S_WALK;
                        end else if (item_kind == KIND_DUE) begin
                            state <= S_PROCESS;
                        end else if (item_kind == KIND_FLOW_WRITE) begin
                            state <= S_FREE;
                            fin_index <= 4'd0;
                        end else begin
                            state <= S_RESCAN;
                            rescan_reason <= item_kind;
                        end
                    end
                end

                S_WALK: begin
                    if (resolve_grant) begin
                        state <= S_WALK_DATA;
                    end
                end

                S_WALK_DATA: begin
                    list_valid[walk_index] <= 1'b1;
                    list_ptr[walk_index] <= walk_ptr;
                    list_seq[walk_index] <= record_rdata[15:0];
                    list_len[walk_index] <= record_rdata[21:16];
                    list_stale[walk_index] <= stale[walk_ptr];
                    walk_ptr <= record_rdata[29:22];
                    walk_index <= walk_index + 3'd1;
                    if ({1'b0, walk_index} + 4'd1 == ctx_count) begin
                        if (item_kind == KIND_DUE) begin
                            state <= S_PROCESS;
                        end else if (item_kind == KIND_FLOW_WRITE) begin
                            state <= S_FREE;
                            fin_index <= 4'd0;
                        end else begin
                            state <= S_RESCAN;
                            rescan_reason <= item_kind;
                        end
                    end else begin
                        state <= S_WALK;
                    end
                end

                S_PROCESS: begin
                    behind_vector <= eval_behind;
                    at_vector <= eval_at;
                    over_vector <= eval_over;
                    state <= S_DECIDE;
                end

                S_DECIDE: begin
                    if (|behind_vector) begin
                        if (over_vector[behind_index]) begin
                            rescan_reason <= 3'd2;
                            state <= S_RESCAN;
                        end else begin
                            free_request <= 1'b1;
                            free_ptr <= list_ptr[behind_index];
                            list_valid[behind_index] <= 1'b0;
                            state <= S_PROCESS;
                        end
                    end else if (long_found) begin
                        if (list_stale[long_index]) begin
                            rescan_reason <= 3'd3;
                            state <= S_RESCAN;
                        end else begin
                            cur <= long_index;
                            state <= S_APPLY_READ;
                        end
                    end else begin
                        fin_index <= 4'd0;
                        fin_have_prev <= 1'b0;
                        fin_linked <= 1'b0;
                        fin_head <= 8'd0;
                        fin_count <= 4'd0;
                        fin_best <= 16'hffff;
                        fin_near <= 9'd0;
                        state <= S_FINISH;
                    end
                end

                S_APPLY_READ: begin
                    if (resolve_grant) begin
                        state <= S_APPLY_DATA;
                    end
                end

                S_APPLY_DATA: begin
                    apply_found <= cand_found;
                    apply_end <= cand_fields[7:0];
                    apply_match_state <= cand_fields[15:8];
                    apply_match_off <= cand_fields[21:16];
                    apply_match <= cand_fields[22];
                    state <= S_APPLY;
                end

                S_APPLY: begin
                    if (!apply_found) begin
                        rescan_reason <= 3'd1;
                        state <= S_RESCAN;
                    end else if (!(apply_match && rm_valid)) begin
                        if (apply_match) begin
                            rm_valid <= 1'b1;
                            rm_flow <= item_flow;
                            rm_seq <= ctx_seq + {26'd0, apply_match_off};
                            rm_state <= apply_match_state;
                        end
                        ctx_seq <= ctx_seq + {26'd0, list_len[cur]} + 32'd1;
                        ctx_state <= apply_end;
                        free_request <= 1'b1;
                        free_ptr <= list_ptr[cur];
                        list_valid[cur] <= 1'b0;
                        state <= S_PROCESS;
                    end
                end

                S_FINISH: begin
                    if (fin_index[3]) begin
                        write_seq <= ctx_seq;
                        write_state <= ctx_state;
                        write_head <= fin_head;
                        write_count <= fin_count;
                        write_near <= fin_near;
                        write_armed <= ctx_armed;
                        write_rescan <= 1'b0;
                        state <= S_CTX_WRITE;
                    end else if (fin_valid && fin_gap_link) begin
                        state <= S_LINK_READ;
                    end else begin
                        if (fin_valid) begin
                            if (!fin_have_prev) begin
                                fin_head <= list_ptr[fin_entry];
                            end
                            fin_have_prev <= 1'b1;
                            fin_prev <= fin_entry;
                            fin_linked <= 1'b0;
                            fin_count <= fin_count + 4'd1;
                            if (fin_gap < fin_best) begin
                                fin_best <= fin_gap;
                                fin_near <= list_seq[fin_entry][14:6];
                            end
                        end
                        fin_index <= fin_index + 4'd1;
                    end
                end

                S_LINK_READ: begin
                    if (resolve_grant) begin
                        state <= S_LINK_DATA;
                    end
                end

                S_LINK_DATA: begin
                    fin_linked <= 1'b1;
                    state <= S_FINISH;
                end

                S_RESCAN: begin
                    if (!rq_valid) begin
                        rq_valid <= 1'b1;
                        rq_flow <= item_flow;
                        rq_reason <= rescan_reason;
                        rq_seq <= (rescan_reason == 3'd6) ? item_seq : ctx_seq;
                        rq_state <= (rescan_reason == 3'd6) ? 8'd0 : ctx_state;
                        fin_index <= 4'd0;
                        state <= S_FREE;
                    end
                end

                S_FREE: begin
                    if (fin_index[3]) begin
                        write_head <= 8'd0;
                        write_count <= 4'd0;
                        write_near <= 9'd0;
                        if (item_kind == KIND_FLOW_WRITE) begin
                            write_seq <= item_seq;
                            write_state <= item_state;
                            write_armed <= item_armed;
                            write_rescan <= 1'b0;
                        end else begin
                            write_seq <= ctx_seq;
                            write_state <= ctx_state;
                            write_armed <= ctx_armed;
                            write_rescan <= 1'b1;
                        end
                        state <= S_CTX_WRITE;
                    end else begin
                        if (fin_valid) begin
                            free_request <= 1'b1;
                            free_ptr <= list_ptr[fin_entry];
                            list_valid[fin_entry] <= 1'b0;
                        end
                        fin_index <= fin_index + 4'd1;
                    end
                end

                S_CTX_WRITE: begin
                    if (rs_ready) begin
                        state <= S_CTX_DONE;
                    end
                end

                default: begin
                    if (rl_valid) begin
                        state <= S_IDLE;
                    end
                end
            endcase
        end

        // rq_valid falls one cycle ahead of the internal reset, as in_ready
        // does, so no request is offered from the second cycle of a reset.
        if (!port_rst_n) begin
            rq_valid <= 1'b0;
        end
    end

    assign idle = (state == S_IDLE) && !queue_any && !fw_pending && !rq_valid && !rm_valid;

endmodule
