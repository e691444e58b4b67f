// Flow context of 1,024 flows in two macros, four flows a word: the expected
// sequence in one, state, record list head, record count, flags and the block
// of the nearest early record in the other. Every access is a read, modify and
// write of a word through four stages (R read, M merge, C context out, W write).
// Written words wait in a small buffer of flops until a macro cycle is free, and
// every read looks there first. Two operations in a row never touch the same
// word, and the merge stage forwards the word being written in W, so the next
// operation on a word sees the previous one two cycles after its C stage.
module spt_flow_ctx #(
    parameter NUM_ENGINES = 8
) (
    input                        clk,
    input                        rst_n,
    input                        scan_en,
    output                       sweeping,
    output                       idle,

    input                        dp_valid,
    output                       dp_ready,
    input  [9:0]                 dp_flow,
    input                        dp_fresh,
    input  [9:0]                 dp_fresh_flow,

    input                        du_seq_we,
    input  [31:0]                du_seq,
    input                        du_state_we,
    input  [7:0]                 du_head,
    input  [3:0]                 du_count,
    input  [8:0]                 du_near,
    input                        du_due,
    input                        du_rescan,

    input  [NUM_ENGINES-1:0]     cmp_valid,
    output [NUM_ENGINES-1:0]     cmp_ready,
    input  [NUM_ENGINES*10-1:0]  cmp_flow,
    input  [NUM_ENGINES*8-1:0]   cmp_state,
    input  [NUM_ENGINES*5-1:0]   cmp_tag,
    input  [24*3-1:0]            cmp_count,
    output                       cd_valid,
    output [4:0]                 cd_tag,
    output [7:0]                 cd_state,

    input                        rs_valid,
    output                       rs_ready,
    input                        rs_write,
    input  [9:0]                 rs_flow,
    input  [31:0]                rs_seq,
    input  [7:0]                 rs_state,
    input  [7:0]                 rs_head,
    input  [3:0]                 rs_count,
    input  [8:0]                 rs_near,
    input                        rs_armed,
    input                        rs_rescan,
    output                       rl_valid,
    output [9:0]                 rl_flow,

    input                        fr_valid,
    input  [9:0]                 fr_flow,
    output                       fr_done,
    output [46:0]                fr_data,

    output                       fc_valid,
    output [2:0]                 fc_kind,
    output [9:0]                 fc_flow,
    output [31:0]                fc_seq,
    output [7:0]                 fc_state,
    output [7:0]                 fc_head,
    output [3:0]                 fc_count,
    output [8:0]                 fc_near,
    output                       fc_armed,
    output                       fc_due,
    output                       fc_rescan
);

    localparam OP_DISPATCH = 3'd1;
    localparam OP_COMPLETE = 3'd2;
    localparam OP_READ = 3'd3;
    localparam OP_WRITE = 3'd4;
    localparam OP_FLOW_READ = 3'd5;
    localparam OP_SKIP = 3'd6;
    localparam ENTRIES = 4;


    // clearing sweep after reset
    reg [8:0] sweep_count;

    assign sweeping = !sweep_count[8];

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_count <= 9'd0;
        end else if (sweeping) begin
            sweep_count <= sweep_count + 9'd1;
        end
    end

    // write buffer
    wire [ENTRIES-1:0]     entry_valid;
    wire [ENTRIES-1:0]     entry_valid_next;
    wire [ENTRIES-1:0]     entry_dirty_seq;
    wire [ENTRIES-1:0]     entry_dirty_state;
    wire [ENTRIES*8-1:0]   entry_addr;
    wire [ENTRIES*128-1:0] entry_seq;
    wire [ENTRIES*128-1:0] entry_state;

    // pipeline stages
    reg        m_valid;
    reg [2:0]  m_kind;
    reg [9:0]  m_flow;
    reg [7:0]  m_cmp_state;
    reg [4:0]  m_cmp_tag;

    reg        c_valid;
    reg [2:0]  c_kind;
    reg [9:0]  c_flow;
    reg [7:0]  c_cmp_state;
    reg [4:0]  c_cmp_tag;
    reg        c_hit;
    reg [1:0]  c_target;
    reg [31:0] c_seq;
    reg [31:0] c_field;

    reg        w_valid;
    reg [2:0]  w_kind;
    reg [9:0]  w_flow;
    reg [7:0]  w_cmp_state;
    reg [4:0]  w_cmp_tag;
    reg [1:0]  w_target;
    reg [31:0] w_seq;
    reg [31:0] w_field;

    wire m_modify = m_valid && ((m_kind == OP_DISPATCH) || (m_kind == OP_COMPLETE) || (m_kind == OP_WRITE));
    wire c_modify = c_valid && ((c_kind == OP_DISPATCH) || (c_kind == OP_COMPLETE) || (c_kind == OP_WRITE));
    wire w_modify = w_valid && ((w_kind == OP_DISPATCH) || (w_kind == OP_COMPLETE) || (w_kind == OP_WRITE));

    // Room for one more writer: the entries in use and the operations in M
    // and C that may take one. It is counted a cycle ahead, from the entries'
    // next valid bits and M's modify flag (which moves to C), and the new
    // operation's own modify flag only adds one before the register, so the
    // grant reads space from a flop.
    reg [2:0] valid_count_next;

    always @(*) begin : count_entries
        integer i;

        valid_count_next = 3'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            valid_count_next = valid_count_next + {2'd0, entry_valid_next[i]};
        end
    end

    wire [2:0] claim_count_next = valid_count_next + {2'd0, m_modify};
    wire       r_modify;
    reg        space;

    always @(posedge clk) begin
        if (!rst_n) begin
            space <= 1'b1;
        end else begin
            space <= (claim_count_next + {2'd0, r_modify}) < ENTRIES;
        end
    end

    // An operation may not follow one on the same word in the next cycle. A
    // skipped completion touches no word, so it neither clashes nor blocks.
    // The clash compares read a copy of M's word of their own (m_clash_word,
    // loaded only when an operation is granted) and a registered touch flag,
    // so that the placer can keep them beside the compares, away from M's
    // merge logic at the macros. m_clash_touch is set when M holds an
    // operation other than a skip, and then m_clash_word is m_flow[9:2].
    reg       m_clash_touch;
    reg [7:0] m_clash_word;

    wire rs_clash = m_clash_touch && (rs_flow[9:2] == m_clash_word);
    wire dp_clash = m_clash_touch && (dp_flow[9:2] == m_clash_word);

    reg        fr_pending;
    reg [9:0]  fr_flow_q;

    wire fr_clash = m_clash_touch && (fr_flow_q[9:2] == m_clash_word);

    // operation select
    reg [NUM_ENGINES-1:0] cmp_request;
    reg                   cmp_found;

    // completion age
    // Completions are taken oldest first. A handoff successor can end before
    // its predecessor's completion is taken, and the flow's state must be
    // written in the order the cells ended.
    reg  [NUM_ENGINES-1:0]             cmp_tracked;
    reg  [NUM_ENGINES*NUM_ENGINES-1:0] cmp_older;
    wire [NUM_ENGINES-1:0]             cmp_new = cmp_valid & ~cmp_tracked;
    reg  [NUM_ENGINES-1:0]             cmp_blocked;

    always @(*) begin : completion_age
        integer i, j;

        for (i = 0; i < NUM_ENGINES; i = i + 1) begin
            cmp_blocked[i] = 1'b0;
            for (j = 0; j < NUM_ENGINES; j = j + 1) begin
                if (j != i) begin
                    if (cmp_new[i]) begin
                        cmp_blocked[i] = cmp_blocked[i] | (cmp_valid[j] && (!cmp_new[j] || j < i));
                    end else begin
                        cmp_blocked[i] = cmp_blocked[i] | (cmp_valid[j] && cmp_older[i*NUM_ENGINES + j]);
                    end
                end
            end
        end
    end

    always @(posedge clk) begin : completion_order
        integer i, j;

        if (!rst_n) begin
            cmp_tracked <= {NUM_ENGINES{1'b0}};
            cmp_older <= {NUM_ENGINES*NUM_ENGINES{1'b0}};
        end else begin
            cmp_tracked <= cmp_valid & ~cmp_ready;
            for (i = 0; i < NUM_ENGINES; i = i + 1) begin
                for (j = 0; j < NUM_ENGINES; j = j + 1) begin
                    if (cmp_new[i]) begin
                        cmp_older[i*NUM_ENGINES + j] <= (j != i) && cmp_valid[j] && (!cmp_new[j] || j < i);
                    end else if (cmp_new[j]) begin
                        cmp_older[i*NUM_ENGINES + j] <= 1'b0;
                    end
                end
            end
        end
    end

    // Only the oldest completion can request, so the requests are one-hot
    // and the pick is an AND-OR. The clash with M, the skip test and the
    // compare with the new cell's word are made for every engine beside the
    // age logic (block completion_tests).
    reg [9:0] cmp_pick_flow;
    reg [7:0] cmp_pick_state;
    reg [4:0] cmp_pick_tag;
    reg       cmp_pick_more;

    reg [NUM_ENGINES-1:0] cmp_oldest;
    reg [NUM_ENGINES-1:0] cmp_clash_vector;

    always @(*) begin : oldest_completion
        integer i;

        cmp_pick_flow = 10'd0;
        cmp_pick_state = 8'd0;
        cmp_pick_tag = 5'd0;
        for (i = 0; i < NUM_ENGINES; i = i + 1) begin
            cmp_oldest[i] = cmp_valid[i] && !cmp_blocked[i];
            cmp_clash_vector[i] = m_clash_touch && (cmp_flow[i*10+2 +: 8] == m_clash_word);
            cmp_pick_flow = cmp_pick_flow | ({10{cmp_oldest[i]}} & cmp_flow[i*10 +: 10]);
            cmp_pick_state = cmp_pick_state | ({8{cmp_oldest[i]}} & cmp_state[i*8 +: 8]);
            cmp_pick_tag = cmp_pick_tag | ({5{cmp_oldest[i]}} & cmp_tag[i*5 +: 5]);
        end
    end

    // A completion whose flow has a later in-order cell in flight only
    // updates the dispatcher's tracker, because that later cell's completion
    // writes the state after it. The last completion of a flow writes it.
    // The tracker's count of in-order cells (cmp_count, one an entry, held
    // at 7) drops only in W. The test for each entry is made a cycle ahead,
    // from the count less the entry's completions in M, C and W and the
    // oldest completion, which covers every completion that can be in M, C
    // or W in the next cycle, so it can only skip too seldom.
    wire m_done = m_valid && ((m_kind == OP_COMPLETE) || (m_kind == OP_SKIP));
    wire c_done = c_valid && ((c_kind == OP_COMPLETE) || (c_kind == OP_SKIP));
    wire w_done = w_valid && ((w_kind == OP_COMPLETE) || (w_kind == OP_SKIP));
    wire oldest_any = |cmp_oldest;

    reg [23:0] skip_ok;

    always @(posedge clk) begin : skip_ahead
        integer k;
        reg [2:0] ahead;

        for (k = 0; k < 24; k = k + 1) begin
            ahead = {2'd0, oldest_any && (cmp_pick_tag == k[4:0])} + {2'd0, m_done && (m_cmp_tag == k[4:0])}
                  + {2'd0, c_done && (c_cmp_tag == k[4:0])} + {2'd0, w_done && (w_cmp_tag == k[4:0])};
            skip_ok[k] <= {1'b0, cmp_count[k*3 +: 3]} >= ({1'b0, ahead} + 4'd2);
        end
    end

    // The skip test, the clash and the compare with a fresh dispatch are made
    // for every engine beside the age logic, so the pick only selects them.
    reg [NUM_ENGINES-1:0] cmp_skip_vector;
    reg [NUM_ENGINES-1:0] cmp_found_vector;
    reg [NUM_ENGINES-1:0] cmp_same_vector;

    always @(*) begin : completion_tests
        integer i;

        for (i = 0; i < NUM_ENGINES; i = i + 1) begin
            cmp_skip_vector[i] = skip_ok[cmp_tag[i*5 +: 5]];
            cmp_found_vector[i] = cmp_skip_vector[i] || (space && !cmp_clash_vector[i]);
            cmp_same_vector[i] = cmp_flow[i*10+2 +: 8] == dp_fresh_flow[9:2];
        end
    end

    wire cmp_skip = |(cmp_oldest & cmp_skip_vector);
    wire cmp_same = dp_fresh && |(cmp_oldest & cmp_same_vector);

    always @(*) begin : pick_completion
        cmp_found = |(cmp_oldest & cmp_found_vector);
        cmp_request = cmp_oldest;
        cmp_pick_more = cmp_found && cmp_skip;
    end

    wire rs_go = rs_valid && !rs_clash && (!rs_write || space);
    wire fr_go = fr_pending && !fr_clash;
    wire dp_go = dp_valid && !dp_clash && space;

    wire grant_rs = !sweeping && rs_go;
    wire grant_fr = !sweeping && !rs_go && fr_go;
    wire open_slot = !sweeping && !rs_go && !fr_go;
    // Completions go before dispatch. A completion that waits holds its
    // engine's output, and the engine's next in-order cell stalls before its
    // last byte until it leaves, while a dispatch that waits only slows the
    // input. A dispatch of a new cell to the completion's own word goes first,
    // because the completion would block it for two cycles, while a
    // completion behind a dispatch of a later cell of its flow can skip the
    // macros. The new cell's flow comes straight from the descriptor queue,
    // which keeps the compare off the retry pick.
    wire grant_dp = open_slot && dp_go && (!cmp_found || cmp_same);
    wire grant_cmp = open_slot && cmp_found && !grant_dp;

    wire       r_valid = grant_rs || grant_fr || grant_dp || grant_cmp;
    wire [9:0] r_flow = ({10{grant_rs}} & rs_flow) | ({10{grant_fr}} & fr_flow_q)
                      | ({10{grant_dp}} & dp_flow) | ({10{grant_cmp}} & cmp_pick_flow);

    reg [2:0] r_kind;

    always @(*) begin
        if (grant_rs) begin
            r_kind = rs_write ? OP_WRITE : OP_READ;
        end else if (grant_fr) begin
            r_kind = OP_FLOW_READ;
        end else if (grant_dp) begin
            r_kind = OP_DISPATCH;
        end else if (cmp_pick_more) begin
            r_kind = OP_SKIP;
        end else begin
            r_kind = OP_COMPLETE;
        end
    end

    assign r_modify = r_valid && ((r_kind == OP_DISPATCH) || (r_kind == OP_COMPLETE) || (r_kind == OP_WRITE));

    assign rs_ready = grant_rs;
    assign dp_ready = grant_dp;

    genvar g;
    genvar s;

    // Each engine's grant is made from its own tests: with one-hot requests,
    // grant_cmp && cmp_request[g] reduces to the term below, which does not
    // wait for the OR over the engines that grant_dp needs.
    generate
        for (g = 0; g < NUM_ENGINES; g = g + 1) begin : cmp_grant
            assign cmp_ready[g] = open_slot && cmp_request[g] && cmp_found_vector[g]
                                && !(dp_go && dp_fresh && cmp_same_vector[g]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fr_pending <= 1'b0;
        end else begin
            if (fr_valid) begin
                fr_pending <= 1'b1;
            end else if (grant_fr) begin
                fr_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (fr_valid) begin
            fr_flow_q <= fr_flow;
        end
    end

    // buffer drain in cycles without a read
    reg       drain_seq;
    reg [1:0] drain_seq_index;
    reg       drain_state;
    reg [1:0] drain_state_index;

    always @(*) begin : pick_drain
        integer i;

        drain_seq = 1'b0;
        drain_seq_index = 2'd0;
        drain_state = 1'b0;
        drain_state_index = 2'd0;
        for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
            if (entry_dirty_seq[i]) begin
                drain_seq = 1'b1;
                drain_seq_index = i[1:0];
            end
            if (entry_dirty_state[i]) begin
                drain_state = 1'b1;
                drain_state_index = i[1:0];
            end
        end
    end

    wire seq_write = !r_valid && drain_seq && !sweeping;
    wire state_write = !r_valid && drain_state && !sweeping;

    // macros
    // r_flow is zero when nothing is granted, so the read address needs no mux.
    wire         seq_ce = r_valid || seq_write || sweeping;
    wire         seq_we = seq_write || sweeping;
    wire [7:0]   seq_addr = sweeping ? sweep_count[7:0] : (r_flow[9:2] | ({8{!r_valid}} & entry_addr[drain_seq_index*8 +: 8]));
    wire [127:0] seq_wdata = sweeping ? 128'd0 : entry_seq[drain_seq_index*128 +: 128];
    wire [127:0] seq_rdata;

    wire         state_ce = r_valid || state_write || sweeping;
    wire         state_we = state_write || sweeping;
    wire [7:0]   state_addr = sweeping ? sweep_count[7:0] : (r_flow[9:2] | ({8{!r_valid}} & entry_addr[drain_state_index*8 +: 8]));
    wire [127:0] state_wdata = sweeping ? 128'd0 : entry_state[drain_state_index*128 +: 128];
    wire [127:0] state_rdata;

    spt_ram_256x128 seq_ram (
        .clk   (clk),
        .ce    (seq_ce),
        .we    (seq_we),
        .addr  (seq_addr),
        .wdata (seq_wdata),
        .rdata (seq_rdata)
    );

    spt_ram_256x128 state_ram (
        .clk   (clk),
        .ce    (state_ce),
        .we    (state_we),
        .addr  (state_addr),
        .wdata (state_wdata),
        .rdata (state_rdata)
    );

    // R to M
    always @(posedge clk) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= r_valid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            m_clash_touch <= 1'b0;
        end else begin
            m_clash_touch <= r_valid && (r_kind != OP_SKIP);
        end
    end

    always @(posedge clk) begin
        if (r_valid) begin
            m_clash_word <= r_flow[9:2];
        end
    end

    always @(posedge clk) begin
        m_kind <= r_kind;
        m_flow <= r_flow;
        m_cmp_state <= cmp_pick_state;
        m_cmp_tag <= cmp_pick_tag;
    end

    // W stage result, also forwarded into M
    reg [31:0] w_new_seq;
    reg [31:0] w_new_field;
    reg        w_set_seq;
    reg        w_set_state;

    always @(*) begin
        w_new_seq = w_seq;
        w_new_field = w_field;
        w_set_seq = 1'b0;
        w_set_state = 1'b0;
        case (w_kind)
            OP_DISPATCH: begin
                if (du_seq_we) begin
                    w_new_seq = du_seq;
                end
                if (du_state_we) begin
                    w_new_field = {du_near, du_rescan, du_due, w_field[20], du_count, du_head, w_field[7:0]};
                end
                w_set_seq = du_seq_we;
                w_set_state = du_state_we;
            end
            OP_COMPLETE: begin
                w_new_field = {w_field[31:8], w_cmp_state};
                w_set_state = 1'b1;
            end
            OP_WRITE: begin
                w_new_seq = rs_seq;
                w_new_field = {rs_near, rs_rescan, 1'b0, rs_armed, rs_count, rs_head, rs_state};
                w_set_seq = 1'b1;
                w_set_state = 1'b1;
            end
            default: begin
                w_set_seq = 1'b0;
            end
        endcase
    end

    // M stage merge
    reg [ENTRIES-1:0] m_hit_vector;
    reg               m_hit;
    reg [1:0]         m_hit_index;

    always @(*) begin : merge_lookup
        integer i;

        m_hit = 1'b0;
        m_hit_index = 2'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            m_hit_vector[i] = entry_valid[i] && (entry_addr[i*8 +: 8] == m_flow[9:2]);
        end
        for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
            if (m_hit_vector[i]) begin
                m_hit = 1'b1;
                m_hit_index = i[1:0];
            end
        end
    end

    wire [127:0] m_base_seq = m_hit ? entry_seq[m_hit_index*128 +: 128] : seq_rdata;
    wire [127:0] m_base_state = m_hit ? entry_state[m_hit_index*128 +: 128] : state_rdata;
    wire         m_forward = w_modify && (w_flow == m_flow);
    wire [31:0]  m_seq_field = m_forward ? w_new_seq : m_base_seq[m_flow[1:0]*32 +: 32];
    wire [31:0]  m_state_field = m_forward ? w_new_field : m_base_state[m_flow[1:0]*32 +: 32];

    always @(posedge clk) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= m_valid;
        end
    end

    always @(posedge clk) begin
        c_kind <= m_kind;
        c_flow <= m_flow;
        c_cmp_state <= m_cmp_state;
        c_cmp_tag <= m_cmp_tag;
        c_hit <= m_hit;
        c_target <= m_hit_index;
        c_seq <= m_seq_field;
        c_field <= m_state_field;
    end

    // C stage allocation on a miss
    reg [1:0] free_index;

    always @(*) begin : pick_free
        integer i;

        free_index = 2'd0;
        for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
            if (!entry_valid[i]) begin
                free_index = i[1:0];
            end
        end
    end

    wire       m_allocate = m_modify && !m_hit;
    wire       c_allocate = c_modify && !c_hit;
    wire [1:0] c_entry = c_hit ? c_target : free_index;

    assign fc_valid = c_valid;
    assign fc_kind = c_kind;
    assign fc_flow = c_flow;
    assign fc_seq = c_seq;
    assign fc_state = c_field[7:0];
    assign fc_head = c_field[15:8];
    assign fc_count = c_field[19:16];
    assign fc_armed = c_field[20];
    assign fc_due = c_field[21];
    assign fc_rescan = c_field[22];
    assign fc_near = c_field[31:23];

    assign fr_done = c_valid && (c_kind == OP_FLOW_READ);
    assign fr_data = {1'b0, c_field[19:16], c_field[22], c_field[20], c_field[7:0], c_seq};

    always @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
        end else begin
            w_valid <= c_valid;
        end
    end

    always @(posedge clk) begin
        w_kind <= c_kind;
        w_flow <= c_flow;
        w_cmp_state <= c_cmp_state;
        w_cmp_tag <= c_cmp_tag;
        w_target <= c_entry;
        w_seq <= c_seq;
        w_field <= c_field;
    end

    assign cd_valid = w_valid && ((w_kind == OP_COMPLETE) || (w_kind == OP_SKIP));
    assign cd_tag = w_cmp_tag;
    assign cd_state = w_cmp_state;
    assign rl_valid = w_valid && (w_kind == OP_WRITE);
    assign rl_flow = w_flow;

    // buffer entries, one gated bank per flow of a word
    // A miss in M loads the macro word into every entry that is free after
    // this edge, so the entry that C takes in the next cycle already holds it
    // and C needs no word register.
    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : entry
            reg       valid;
            reg       dirty_seq;
            reg       dirty_state;
            reg [7:0] addr;

            wire allocate = c_allocate && (free_index == g);
            wire patch = w_modify && (w_target == g);
            wire in_use = (m_valid && (m_flow[9:2] == addr)) || (c_valid && (c_flow[9:2] == addr)) || (w_valid && (w_flow[9:2] == addr));
            wire drained_seq = seq_write && (drain_seq_index == g);
            wire drained_state = state_write && (drain_state_index == g);
            wire vacate = !dirty_seq && !dirty_state && !in_use;
            wire valid_next = allocate || (valid && !vacate);
            wire preload = m_allocate && !allocate && (!valid || vacate);

            assign entry_valid[g] = valid;
            assign entry_valid_next[g] = valid_next;
            assign entry_dirty_seq[g] = dirty_seq;
            assign entry_dirty_state[g] = dirty_state;
            assign entry_addr[g*8 +: 8] = addr;

            for (s = 0; s < 4; s = s + 1) begin : flow_bank
                reg [31:0] seq_bank;
                reg [31:0] state_bank;

                wire load = preload || (patch && (w_flow[1:0] == s));
                wire bank_clk;

                assign entry_seq[g*128 + s*32 +: 32] = seq_bank;
                assign entry_state[g*128 + s*32 +: 32] = state_bank;

                spt_clock_gate gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (scan_en),
                    .gclk        (bank_clk)
                );

                always @(posedge bank_clk) begin
                    if (preload) begin
                        seq_bank <= seq_rdata[s*32 +: 32];
                        state_bank <= state_rdata[s*32 +: 32];
                    end else begin
                        seq_bank <= w_new_seq;
                        state_bank <= w_new_field;
                    end
                end
            end

            always @(posedge clk) begin
                if (allocate) begin
                    addr <= c_flow[9:2];
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    dirty_seq <= 1'b0;
                    dirty_state <= 1'b0;
                end else begin
                    valid <= valid_next;
                    dirty_seq <= (dirty_seq && !drained_seq) || (patch && w_set_seq);
                    dirty_state <= (dirty_state && !drained_state) || (patch && w_set_state);
                end
            end
        end
    endgenerate

    assign idle = !sweeping && !m_valid && !c_valid && !w_valid && !fr_pending && !(|entry_dirty_seq) && !(|entry_dirty_state);

endmodule
