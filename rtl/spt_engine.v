// Scan engine. The macro reads the row of the current state, the registered
// byte class picks the next state out of it, and that state goes straight back
// to the macro address, one byte a cycle. Three descriptor slots and a
// two-word byte buffer let the next cell, or the next candidate pass of an
// early cell, start in the cycle after the last lookup of the current one. The macro
// address is the only state register of the loop, so a cycle without a lookup
// presents the same address again (alt_addr) to keep the row on the output.
module spt_engine #(
    parameter NUM_ENGINES = 8,
    parameter ENGINE_BITS = 3,
    parameter ENGINE = 0
) (
    input                        clk,
    input                        rst_n,
    input                        scan_en,

    input                        desc_valid,
    output                       desc_ready,
    input  [6:0]                 desc_slot,
    input  [9:0]                 desc_flow,
    input  [31:0]                desc_seq,
    input  [5:0]                 desc_first,
    input  [5:0]                 desc_last,
    input                        desc_early,
    input  [1:0]                 desc_src,
    input  [7:0]                 desc_state,
    input  [ENGINE_BITS-1:0]     desc_from,
    input  [7:0]                 desc_rec,
    input  [7:0]                 desc_next,

    output                       act_valid,
    output [9:0]                 act_flow,
    output                       act_early,
    output reg [6:0]             act_left,
    output                       act_retire,
    output                       nxt_valid,
    output [9:0]                 nxt_flow,
    output                       nxt2_valid,
    output reg                   idle,

    input  [7:0]                 accept_first,
    input  [31:0]                cand_states,
    input  [2:0]                 cand_count,

    output [7:0]                 byte_out,
    input  [4:0]                 class_in,

    output                       rd_req,
    output                       rd_urgent,
    output [8:0]                 rd_addr,
    input                        rd_gnt,
    input                        rd_valid,
    input  [127:0]               rd_data,

    input                        tw_en,
    input  [7:0]                 tw_addr,
    input  [255:0]               tw_data,
    input                        tr_en,
    input  [7:0]                 tr_addr,
    output reg                   tr_valid,
    output [255:0]               tr_data,

    output reg                   end_valid,
    output [9:0]                 end_flow,
    output [7:0]                 end_state,
    output [7:0]                 end_seq,
    input  [NUM_ENGINES-1:0]     ho_valid,
    input  [NUM_ENGINES*10-1:0]  ho_flow,
    input  [NUM_ENGINES*8-1:0]   ho_state,
    input  [NUM_ENGINES*8-1:0]   ho_seq,

    output reg                   cmp_valid,
    input                        cmp_ready,
    output [9:0]                 cmp_flow,
    output [7:0]                 cmp_state,
    output reg                   cmp_raise,
    output [1:0]                 cmp_unraised,
    input  [NUM_ENGINES-1:0]     raise_all,
    input  [NUM_ENGINES*2-1:0]   unraised_all,

    output reg                   rec_valid,
    input                        rec_ready,
    output reg [7:0]             rec_ptr,
    output [127:0]               rec_data,

    output reg                   m_valid,
    input                        m_ready,
    output [9:0]                 m_flow,
    output [31:0]                m_seq,
    output [7:0]                 m_state,

    output reg                   free_en,
    output reg [6:0]             free_slot
);

    // candidate passes
    wire [2:0] pass_count = cand_count;
    wire [1:0] pass_max = pass_count[1:0] - 2'd1;

    // descriptor slots, a = active, n = next, n2 = after next
    reg                   a_valid;
    reg [6:0]             a_slot;
    reg [9:0]             a_flow;
    reg [31:0]            a_seq;
    reg [5:0]             a_first;
    reg [5:0]             a_last;
    reg                   a_early;
    reg [1:0]             a_src;
    reg [7:0]             a_state;
    reg [NUM_ENGINES-1:0] a_pick;
    reg                   a_handed;
    reg [7:0]             a_rec;
    reg [7:0]             a_next;
    reg [7:0]             a_start;

    reg                   n_valid;
    reg [6:0]             n_slot;
    reg [9:0]             n_flow;
    reg [31:0]            n_seq;
    reg [5:0]             n_first;
    reg [5:0]             n_last;
    reg                   n_early;
    reg [1:0]             n_src;
    reg [7:0]             n_state;
    reg [7:0]             n_rec;
    reg [7:0]             n_next;

    reg                   n2_valid;
    reg [6:0]             n2_slot;
    reg [9:0]             n2_flow;
    reg [31:0]            n2_seq;
    reg [5:0]             n2_first;
    reg [5:0]             n2_last;
    reg                   n2_early;
    reg [1:0]             n2_src;
    reg [7:0]             n2_state;
    reg [7:0]             n2_rec;
    reg [7:0]             n2_next;

    // byte pipeline, b = byte register stage, c = class register stage
    reg        b_valid;
    reg [7:0]  b_byte;
    reg        b_restart;
    reg        b_wait;
    reg        b_last;
    reg        b_end;
    reg        b_early;
    reg [1:0]  b_pass;
    reg [5:0]  b_off;

    reg        c_valid;
    reg [4:0]  c_class;
    reg        c_last;
    reg        c_end;
    reg        c_early;
    reg [1:0]  c_pass;
    reg [5:0]  c_off;

    reg        loop_sel;
    reg        wait_sel;
    reg [7:0]  alt_q;
    reg        tr_pend;

    // first match of the current pass
    reg        found;
    reg [7:0]  found_state;
    reg [5:0]  found_off;

    // end of cell results
    reg [15:0] rec_seq;
    reg [5:0]  rec_last;
    reg [7:0]  rec_next;
    reg [22:0] cand0;
    reg [22:0] cand1;
    reg [22:0] cand2;
    reg [22:0] cand3;

    // Handoff compare for the incoming descriptor and the active slot. Engine
    // desc_from can end several cells of one flow in a row, so the broadcast
    // must also carry the sequence number where the cell ended, and a waiting
    // cell takes only the one that ends where it starts (low 8 bits).
    wire [7:0] desc_start = desc_seq[7:0] + {2'd0, desc_first};

    // The active slot keeps its source engine one-hot, so that the select
    // of the broadcast is an AND-OR with no decode on the handoff path.
    reg [9:0] a_ho_flow;
    reg [7:0] a_ho_seq;
    reg [7:0] a_ho_state;
    reg       a_ho_valid;

    always @(*) begin : active_broadcast
        integer e;

        a_ho_flow = 10'd0;
        a_ho_seq = 8'd0;
        a_ho_state = 8'd0;
        a_ho_valid = 1'b0;
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin
            a_ho_flow = a_ho_flow | ({10{a_pick[e]}} & ho_flow[e*10 +: 10]);
            a_ho_seq = a_ho_seq | ({8{a_pick[e]}} & ho_seq[e*8 +: 8]);
            a_ho_state = a_ho_state | ({8{a_pick[e]}} & ho_state[e*8 +: 8]);
            a_ho_valid = a_ho_valid | (a_pick[e] & ho_valid[e]);
        end
    end

    wire       a_hit = a_valid && (a_src == 2'd2) && a_ho_valid && (a_ho_flow == a_flow) && (a_ho_seq == a_start);

    // The dispatcher sends a cell that waits for a handoff only to an empty
    // engine, so it always lands in the active slot and the next slot needs
    // no compare of its own.
    wire [9:0] desc_ho_flow = ho_flow[desc_from*10 +: 10];
    wire [7:0] desc_ho_seq = ho_seq[desc_from*8 +: 8];
    wire [7:0] desc_ho_state = ho_state[desc_from*8 +: 8];
    wire       desc_hit = !n_valid && (desc_src == 2'd2) && ho_valid[desc_from] && (desc_ho_flow == desc_flow) && (desc_ho_seq == desc_start);

    // lookup stage
    wire [255:0] row;
    wire [7:0]   next_state = row[c_class*8 +: 8];
    wire         pass_done = c_valid && c_last;
    wire         retire = pass_done && c_end;
    wire         early_pass_done = pass_done && c_early;
    wire         inorder_done = retire && !c_early;
    wire         early_done = retire && c_early;

    wire         accept_hit = next_state >= accept_first;
    wire         first_hit = c_valid && !found && accept_hit;
    wire         pass_found = found || accept_hit;
    wire [7:0]   pass_match_state = found ? found_state : next_state;
    wire [5:0]   pass_match_off = found ? found_off : c_off;

    // slot movement
    wire desc_take = desc_valid && !n2_valid;
    wire a_free = !a_valid || retire;
    wire a_from_next = a_free && n_valid;
    wire a_from_desc = a_free && !n_valid && desc_take;
    wire n_from_n2 = a_from_next && n2_valid;
    wire n_from_desc = desc_take && (a_from_next || (!a_free && !n_valid));
    wire n2_from_desc = desc_take && !a_free && n_valid;
    wire n_load = n_from_desc || n_from_n2;
    wire a_load = a_from_next || a_from_desc;
    wire a_state_load = a_load || a_hit;

    wire [1:0] desc_src_in = desc_hit ? 2'd0 : desc_src;
    wire [7:0] desc_state_in = desc_hit ? desc_ho_state : desc_state;

    assign desc_ready = !n2_valid;
    assign act_retire = retire;
    assign act_valid = a_valid;
    assign act_flow = a_flow;
    assign act_early = a_valid && a_early;
    assign nxt_valid = n_valid;
    assign nxt_flow = n_flow;
    assign nxt2_valid = n2_valid;

    // word fetch, fetch_sel 0 = active slot, 1 = next, 2 = after next,
    // 3 = nothing left
    reg [1:0] fetch_sel;
    reg       fetch_fresh;
    reg [1:0] fetch_pass;
    reg [1:0] fetch_word;
    reg       fetch_ptr;

    reg        ent0_busy;
    reg        ent1_busy;
    reg        ent0_full;
    reg        ent1_full;
    reg [1:0]  ent0_place;
    reg [1:0]  ent1_place;
    reg [14:0] ent0_tag;
    reg [14:0] ent1_tag;
    reg        fill_ptr;
    reg [127:0] word0;
    reg [127:0] word1;

    reg       fetch_cell_valid;
    reg [6:0] fetch_slot;
    reg [5:0] fetch_first;
    reg [5:0] fetch_last;
    reg       fetch_early;

    always @(*) begin
        case (fetch_sel)
            2'd0: begin
                fetch_cell_valid = a_valid;
                fetch_slot = a_slot;
                fetch_first = a_first;
                fetch_last = a_last;
                fetch_early = a_early;
            end
            2'd1: begin
                fetch_cell_valid = n_valid;
                fetch_slot = n_slot;
                fetch_first = n_first;
                fetch_last = n_last;
                fetch_early = n_early;
            end
            default: begin
                fetch_cell_valid = (fetch_sel == 2'd2) && n2_valid;
                fetch_slot = n2_slot;
                fetch_first = n2_first;
                fetch_last = n2_last;
                fetch_early = n2_early;
            end
        endcase
    end

    wire [1:0] fetch_word_now = fetch_fresh ? fetch_first[5:4] : fetch_word;
    wire [1:0] fetch_pass_now = fetch_fresh ? 2'd0 : fetch_pass;
    wire       fetch_pass_first = fetch_word_now == fetch_first[5:4];
    wire       fetch_pass_last = fetch_word_now == fetch_last[5:4];
    wire       fetch_final = fetch_pass_last && (!fetch_early || (fetch_pass_now == pass_max));
    wire [3:0] fetch_low = fetch_pass_first ? fetch_first[3:0] : 4'd0;
    wire [3:0] fetch_high = fetch_pass_last ? fetch_last[3:0] : 4'd15;
    wire [14:0] fetch_tag = {fetch_final, fetch_pass_last, fetch_pass_first, fetch_pass_now, fetch_word_now, fetch_high, fetch_low};
    wire       fetch_entry_busy = fetch_ptr ? ent1_busy : ent0_busy;

    assign rd_req = fetch_cell_valid && !fetch_entry_busy;
    assign rd_addr = {fetch_slot, fetch_word_now};

    wire fetch_take = rd_req && rd_gnt;
    wire [1:0] fetch_place = fetch_sel - {1'b0, retire};



    // byte feed from the word buffer
    reg       feed_ptr;
    reg       feed_fresh;
    reg [3:0] feed_idx;

    wire         feed_full = feed_ptr ? ent1_full : ent0_full;
    wire [14:0]  feed_tag = feed_ptr ? ent1_tag : ent0_tag;
    wire [1:0]   feed_place = feed_ptr ? ent1_place : ent0_place;
    wire [127:0] feed_word = feed_ptr ? word1 : word0;
    wire [3:0]   feed_at = feed_fresh ? feed_tag[3:0] : feed_idx;
    wire [7:0]   feed_byte = feed_word[feed_at*8 +: 8];
    wire         feed_word_done = feed_at == feed_tag[7:4];
    wire         feed_first = feed_fresh && feed_tag[12];
    wire         feed_last = feed_tag[13] && feed_word_done;
    wire         feed_end = feed_last && feed_tag[14];
    wire [1:0]   feed_pass = feed_tag[11:10];
    wire [5:0]   feed_off = {feed_tag[9:8], feed_at};

    // A read is urgent when the other entry has fewer than four bytes left,
    // so that a short cell's successor is not kept behind the reads of
    // engines that still have a word in hand. The flag is registered to keep
    // it off the path to the bank arbiters, and a cycle late it only shifts a
    // priority.
    wire [14:0] other_tag = fetch_ptr ? ent0_tag : ent1_tag;
    wire        other_full = fetch_ptr ? ent0_full : ent1_full;
    wire [3:0]  other_from = (feed_ptr != fetch_ptr) ? feed_at : other_tag[3:0];
    wire [3:0]  other_left = other_tag[7:4] - other_from;

    reg urgent_q;

    always @(posedge clk) begin
        urgent_q <= !other_full || (other_left < 4'd3);
    end

    assign rd_urgent = urgent_q;

    wire       feed_early = feed_place[1] ? n2_early : (feed_place[0] ? n_early : a_early);
    wire [1:0] feed_src = feed_place[1] ? n2_src : (feed_place[0] ? n_src : a_src);
    wire [7:0] feed_state = feed_place[1] ? n2_state : (feed_place[0] ? n_state : a_state);
    wire       feed_chain = !feed_early && (feed_src == 2'd1);
    wire       feed_restart = feed_first && !feed_chain;
    wire       feed_wait = feed_restart && !feed_early && (feed_src == 2'd2) && !a_hit;
    wire [7:0] feed_cand = cand_states[feed_pass*8 +: 8];
    wire [7:0] feed_start = feed_early ? feed_cand : (feed_src[1] ? a_ho_state : feed_state);

    // A cell end may enter the pipeline only when its outputs are sure to be
    // free at its last lookup. We hold it here, two cycles ahead, so that the
    // stall never reaches the loop. Cell ends are also kept at least four
    // cycles apart. That is the pace the completion and match outputs keep
    // up with, and it gives the slots behind a run of short cells the time
    // to fetch their words, so that no gap grows past four cycles.
    reg  end_recent;
    wire out_full;
    wire end_near = (b_valid && b_end) || (c_valid && c_end) || end_recent;
    wire inorder_busy = out_full || (b_valid && b_end && !b_early) || (c_valid && c_end && !c_early);
    wire record_busy = rec_valid || (b_valid && b_end && b_early) || (c_valid && c_end && c_early);
    wire feed_blocked = (feed_end && end_near) || (feed_last && (feed_early ? record_busy : inorder_busy));

    wire       b_move = b_valid && !(b_wait && !a_hit);
    wire       feed_fire = feed_full && (!b_valid || b_move) && !feed_blocked;
    wire       feed_release = feed_fire && feed_word_done;

    wire b_valid_next = feed_fire || (b_valid && !b_move);
    wire b_restart_next = feed_fire ? feed_restart : b_restart;
    wire b_wait_next = feed_fire ? feed_wait : b_wait;

    // next-state loop
    wire [7:0] alt_addr = tw_en ? tw_addr : (wait_sel ? a_ho_state : alt_q);
    wire [7:0] table_addr = loop_sel ? next_state : alt_addr;
    wire       table_ce = b_move || tr_pend || tw_en;

    spt_ram_256x256 table_ram (
        .clk   (clk),
        .ce    (table_ce),
        .we    (tw_en),
        .addr  (table_addr),
        .wdata (tw_data),
        .rdata (row)
    );

    assign tr_data = row;
    assign byte_out = b_byte;

    // slot registers, start state and source apart because a handoff
    // latches them alone
    wire a_clk;
    wire a_state_clk;
    wire n_clk;
    wire n2_clk;

    spt_clock_gate a_gate (
        .clk         (clk),
        .enable      (a_load),
        .test_enable (scan_en),
        .gclk        (a_clk)
    );

    spt_clock_gate a_state_gate (
        .clk         (clk),
        .enable      (a_state_load),
        .test_enable (scan_en),
        .gclk        (a_state_clk)
    );

    spt_clock_gate n_gate (
        .clk         (clk),
        .enable      (n_load),
        .test_enable (scan_en),
        .gclk        (n_clk)
    );

    spt_clock_gate n2_gate (
        .clk         (clk),
        .enable      (n2_from_desc),
        .test_enable (scan_en),
        .gclk        (n2_clk)
    );

    always @(posedge a_clk) begin
        a_slot <= a_from_next ? n_slot : desc_slot;
        a_flow <= a_from_next ? n_flow : desc_flow;
        a_seq <= a_from_next ? n_seq : desc_seq;
        a_first <= a_from_next ? n_first : desc_first;
        a_last <= a_from_next ? n_last : desc_last;
        a_early <= a_from_next ? n_early : desc_early;
        a_pick <= {{(NUM_ENGINES-1){1'b0}}, 1'b1} << desc_from;
        a_handed <= !a_from_next && (desc_src == 2'd2);
        a_rec <= a_from_next ? n_rec : desc_rec;
        a_next <= a_from_next ? n_next : desc_next;
        a_start <= desc_start;
    end

    always @(posedge a_state_clk) begin
        if (a_from_next) begin
            a_src <= n_src;
            a_state <= n_state;
        end else if (a_from_desc) begin
            a_src <= desc_src_in;
            a_state <= desc_state_in;
        end else begin
            a_src <= 2'd0;
            a_state <= a_ho_state;
        end
    end

    always @(posedge n_clk) begin
        n_slot <= n_from_n2 ? n2_slot : desc_slot;
        n_flow <= n_from_n2 ? n2_flow : desc_flow;
        n_seq <= n_from_n2 ? n2_seq : desc_seq;
        n_first <= n_from_n2 ? n2_first : desc_first;
        n_last <= n_from_n2 ? n2_last : desc_last;
        n_early <= n_from_n2 ? n2_early : desc_early;
        n_rec <= n_from_n2 ? n2_rec : desc_rec;
        n_next <= n_from_n2 ? n2_next : desc_next;
        n_src <= n_from_n2 ? n2_src : desc_src_in;
        n_state <= n_from_n2 ? n2_state : desc_state_in;
    end

    always @(posedge n2_clk) begin
        n2_slot <= desc_slot;
        n2_flow <= desc_flow;
        n2_seq <= desc_seq;
        n2_first <= desc_first;
        n2_last <= desc_last;
        n2_early <= desc_early;
        n2_rec <= desc_rec;
        n2_next <= desc_next;
        n2_src <= desc_src_in;
        n2_state <= desc_state_in;
    end

    // word buffer
    wire ent0_load = fetch_take && !fetch_ptr;
    wire ent1_load = fetch_take && fetch_ptr;
    wire word0_load = rd_valid && !fill_ptr;
    wire word1_load = rd_valid && fill_ptr;
    wire ent0_clk;
    wire ent1_clk;
    wire word0_clk;
    wire word1_clk;

    spt_clock_gate ent0_gate (
        .clk         (clk),
        .enable      (ent0_load),
        .test_enable (scan_en),
        .gclk        (ent0_clk)
    );

    spt_clock_gate ent1_gate (
        .clk         (clk),
        .enable      (ent1_load),
        .test_enable (scan_en),
        .gclk        (ent1_clk)
    );

    spt_clock_gate word0_gate (
        .clk         (clk),
        .enable      (word0_load),
        .test_enable (scan_en),
        .gclk        (word0_clk)
    );

    spt_clock_gate word1_gate (
        .clk         (clk),
        .enable      (word1_load),
        .test_enable (scan_en),
        .gclk        (word1_clk)
    );

    always @(posedge ent0_clk) begin
        ent0_tag <= fetch_tag;
    end

    always @(posedge ent1_clk) begin
        ent1_tag <= fetch_tag;
    end

    always @(posedge word0_clk) begin
        word0 <= rd_data;
    end

    always @(posedge word1_clk) begin
        word1 <= rd_data;
    end

    // An entry keeps the place of its slot, which moves up by one each time
    // the active cell retires.
    always @(posedge clk) begin
        ent0_place <= ent0_load ? fetch_place : (ent0_place - {1'b0, retire && (ent0_place != 2'd0)});
        ent1_place <= ent1_load ? fetch_place : (ent1_place - {1'b0, retire && (ent1_place != 2'd0)});
    end

    // Match and handoff of an in-order cell, in a queue of two. The head
    // drives the match and the end broadcast, and hands its completion to a
    // completion queue of two, so that a completion that waits for the flow
    // context holds back neither the next end broadcast nor the next match.
    reg        out_next_valid;
    reg [66:0] out_head;
    reg [66:0] out_next;
    reg [NUM_ENGINES-1:0] out_next_pred;

    reg        cq0_valid;
    reg        cq1_valid;
    reg [17:0] cq0;
    reg [17:0] cq1;
    reg [NUM_ENGINES-1:0] cq0_pred;
    reg [NUM_ENGINES-1:0] cq1_pred;
    reg [1:0]  cq0_wait;
    reg [1:0]  cq1_wait;

    wire [66:0] out_done = {pass_found, a_flow, next_state, pass_match_state, a_seq + {26'd0, pass_match_off}, a_seq[7:0] + {2'd0, a_last} + 8'd1};
    wire [NUM_ENGINES-1:0] out_done_pred = a_handed ? a_pick : {NUM_ENGINES{1'b0}};
    // The head counts as free only once its match has left and the completion
    // queue has room, so the takers' late ready signals end at flags.
    wire        out_head_free = !m_valid && !cq1_valid;
    wire        out_head_load = out_head_free && (out_next_valid || inorder_done);
    wire        out_next_load = inorder_done && (out_next_valid || !out_head_free);
    wire [66:0] out_head_in = out_next_valid ? out_next : out_done;
    wire        out_head_found = out_head_in[66];

    assign out_full = out_next_valid;

    wire out_head_clk;
    wire out_next_clk;

    spt_clock_gate out_head_gate (
        .clk         (clk),
        .enable      (out_head_load),
        .test_enable (scan_en),
        .gclk        (out_head_clk)
    );

    spt_clock_gate out_next_gate (
        .clk         (clk),
        .enable      (out_next_load),
        .test_enable (scan_en),
        .gclk        (out_next_clk)
    );

    always @(posedge out_head_clk) begin
        out_head <= out_head_in;
    end

    always @(posedge out_next_clk) begin
        out_next <= out_done;
        out_next_pred <= out_done_pred;
    end

    assign end_flow = out_head[65:56];
    assign end_state = out_head[55:48];
    assign end_seq = out_head[7:0];
    assign m_flow = out_head[65:56];
    assign m_state = out_head[47:40];
    assign m_seq = out_head[39:8];

    // Completion queue
    // A cell that took its start state from another engine's end broadcast
    // may end before that engine has raised its predecessor's completion, and
    // the flow context takes completions in the order they are raised. Such a
    // completion counts the completions that the other engine holds unraised
    // when it enters the queue, and is raised only after that many have been
    // raised there. An engine raises its completions in order, so those are
    // exactly the ones that ended before it.
    wire [NUM_ENGINES-1:0] push_pred = out_next_valid ? out_next_pred : out_done_pred;
    wire [17:0]            push_entry = out_head_in[65:48];
    wire                   cmp_take = cmp_valid && cmp_ready;

    reg [1:0] push_wait;

    always @(*) begin : predecessor_count
        integer e;

        push_wait = 2'd0;
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin
            push_wait = push_wait | ({2{push_pred[e]}} & unraised_all[e*2 +: 2]);
        end
    end

    wire       cq0_seen = (cq0_wait != 2'd0) && |(cq0_pred & raise_all);
    wire       cq1_seen = (cq1_wait != 2'd0) && |(cq1_pred & raise_all);
    wire [1:0] cq0_wait_now = cq0_wait - {1'b0, cq0_seen};
    wire [1:0] cq1_wait_now = cq1_wait - {1'b0, cq1_seen};

    // The queue moves up a cycle after a take, so the flow context's late
    // ready signal ends at two flags.
    wire       cq0_move = !cq0_valid && cq1_valid;
    wire       cq0_push = out_head_load && !cq0_valid && !cq1_valid;
    wire       cq1_push = out_head_load && cq0_valid;
    wire       cq0_valid_next = (cq0_valid && !cmp_take) || cq0_move || cq0_push;
    wire [1:0] cq0_wait_next = cq0_move ? cq1_wait_now : (cq0_push ? push_wait : cq0_wait_now);
    wire       cmp_valid_next = cq0_valid_next && (cq0_wait_next == 2'd0);

    always @(posedge clk) begin
        if (cq0_move) begin
            cq0 <= cq1;
            cq0_pred <= cq1_pred;
        end else if (cq0_push) begin
            cq0 <= push_entry;
            cq0_pred <= push_pred;
        end
        cq0_wait <= cq0_wait_next;

        if (cq1_push) begin
            cq1 <= push_entry;
            cq1_pred <= push_pred;
            cq1_wait <= push_wait;
        end else begin
            cq1_wait <= cq1_wait_now;
        end
    end

    assign cmp_flow = cq0[17:8];
    assign cmp_state = cq0[7:0];
    assign cmp_unraised = {1'b0, cq0_valid && !cmp_valid} + {1'b0, cq1_valid};

    // control state
    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            n_valid <= 1'b0;
            n2_valid <= 1'b0;
            fetch_sel <= 2'd0;
            fetch_fresh <= 1'b1;
            fetch_ptr <= 1'b0;
            ent0_busy <= 1'b0;
            ent1_busy <= 1'b0;
            ent0_full <= 1'b0;
            ent1_full <= 1'b0;
            fill_ptr <= 1'b0;
            feed_ptr <= 1'b0;
            feed_fresh <= 1'b1;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            loop_sel <= 1'b0;
            wait_sel <= 1'b0;
            tr_pend <= 1'b0;
            tr_valid <= 1'b0;
            found <= 1'b0;
            cmp_valid <= 1'b0;
            cmp_raise <= 1'b0;
            cq0_valid <= 1'b0;
            cq1_valid <= 1'b0;
            m_valid <= 1'b0;
            out_next_valid <= 1'b0;
            end_valid <= 1'b0;
            end_recent <= 1'b0;
            rec_valid <= 1'b0;
            free_en <= 1'b0;
            act_left <= 7'd0;
            idle <= 1'b1;
        end else begin
            a_valid <= a_from_next || a_from_desc || (a_valid && !retire);
            n_valid <= n_load || (n_valid && !a_from_next);
            n2_valid <= n2_from_desc || (n2_valid && !n_from_n2);

            fetch_sel <= fetch_sel + {1'b0, fetch_take && fetch_final} - {1'b0, retire};
            if (fetch_take) begin
                fetch_fresh <= fetch_final;
                fetch_word <= fetch_pass_last ? fetch_first[5:4] : fetch_word_now + 2'd1;
                fetch_pass <= fetch_pass_last ? fetch_pass_now + 2'd1 : fetch_pass_now;
            end
            fetch_ptr <= fetch_ptr ^ fetch_take;

            ent0_busy <= ent0_load || (ent0_busy && !(feed_release && !feed_ptr));
            ent1_busy <= ent1_load || (ent1_busy && !(feed_release && feed_ptr));
            ent0_full <= word0_load || (ent0_full && !(feed_release && !feed_ptr));
            ent1_full <= word1_load || (ent1_full && !(feed_release && feed_ptr));
            fill_ptr <= fill_ptr ^ rd_valid;

            feed_ptr <= feed_ptr ^ feed_release;
            if (feed_fire) begin
                feed_fresh <= feed_word_done;
                feed_idx <= feed_at + 4'd1;
            end

            b_valid <= b_valid_next;
            c_valid <= b_move;
            loop_sel <= b_move && !(b_valid_next && b_restart_next);
            wait_sel <= b_valid_next && b_wait_next;

            tr_pend <= tr_en;
            tr_valid <= tr_pend;

            if (pass_done) begin
                found <= 1'b0;
            end else if (first_hit) begin
                found <= 1'b1;
            end

            cmp_valid <= cmp_valid_next;
            cmp_raise <= cmp_valid_next && !cmp_valid;
            cq0_valid <= cq0_valid_next;
            cq1_valid <= (cq1_valid && !cq0_move) || cq1_push;
            m_valid <= (out_head_load && out_head_found) || (m_valid && !m_ready);
            out_next_valid <= out_next_load || (out_next_valid && !out_head_load);
            end_valid <= out_head_load;
            end_recent <= c_valid && c_end;
            rec_valid <= early_done || (rec_valid && !rec_ready);
            free_en <= fetch_take && fetch_final;

            if (a_from_next) begin
                act_left <= {1'b0, n_last} - {1'b0, n_first} + 7'd1;
            end else if (a_from_desc) begin
                act_left <= {1'b0, desc_last} - {1'b0, desc_first} + 7'd1;
            end else if (retire) begin
                act_left <= 7'd0;
            end else if (pass_done) begin
                act_left <= {1'b0, a_last} - {1'b0, a_first} + 7'd1;
            end else if (c_valid) begin
                act_left <= act_left - 7'd1;
            end

            idle <= !(a_valid || n_valid || n2_valid || desc_take || cq0_valid || cq1_valid || m_valid || out_next_valid || rec_valid);
        end
    end

    // byte and class registers
    always @(posedge clk) begin
        if (feed_fire) begin
            b_byte <= feed_byte;
            b_restart <= feed_restart;
            b_wait <= feed_wait;
            b_last <= feed_last;
            b_end <= feed_end;
            b_early <= feed_early;
            b_pass <= feed_pass;
            b_off <= feed_off;
        end

        c_class <= class_in;
        c_last <= b_last;
        c_end <= b_end;
        c_early <= b_early;
        c_pass <= b_pass;
        c_off <= b_off;
    end

    // Without a lookup the macro must read the same address again, because
    // its output only holds the row of the last sampled address.
    always @(posedge clk) begin
        if (feed_fire && feed_restart && !feed_wait) begin
            alt_q <= feed_start;
        end else if (tr_en) begin
            alt_q <= tr_addr;
        end else begin
            alt_q <= table_addr;
        end
    end

    // first match
    wire found_clk;

    spt_clock_gate found_gate (
        .clk         (clk),
        .enable      (first_hit),
        .test_enable (scan_en),
        .gclk        (found_clk)
    );

    always @(posedge found_clk) begin
        found_state <= next_state;
        found_off <= c_off;
    end

    // candidate results of an early cell
    wire [22:0] pass_result = {pass_found, pass_match_off, pass_match_state, next_state};
    wire cand0_clk;
    wire cand1_clk;
    wire cand2_clk;
    wire cand3_clk;

    spt_clock_gate cand0_gate (
        .clk         (clk),
        .enable      (early_pass_done && (c_pass == 2'd0)),
        .test_enable (scan_en),
        .gclk        (cand0_clk)
    );

    spt_clock_gate cand1_gate (
        .clk         (clk),
        .enable      (early_pass_done && (c_pass == 2'd1)),
        .test_enable (scan_en),
        .gclk        (cand1_clk)
    );

    spt_clock_gate cand2_gate (
        .clk         (clk),
        .enable      (early_pass_done && (c_pass == 2'd2)),
        .test_enable (scan_en),
        .gclk        (cand2_clk)
    );

    spt_clock_gate cand3_gate (
        .clk         (clk),
        .enable      (early_pass_done && (c_pass == 2'd3)),
        .test_enable (scan_en),
        .gclk        (cand3_clk)
    );

    always @(posedge cand0_clk) begin
        cand0 <= pass_result;
    end

    always @(posedge cand1_clk) begin
        cand1 <= pass_result;
    end

    always @(posedge cand2_clk) begin
        cand2 <= pass_result;
    end

    always @(posedge cand3_clk) begin
        cand3 <= pass_result;
    end

    // record of an early cell
    wire rec_clk;

    spt_clock_gate rec_gate (
        .clk         (clk),
        .enable      (early_done),
        .test_enable (scan_en),
        .gclk        (rec_clk)
    );

    always @(posedge rec_clk) begin
        rec_ptr <= a_rec;
        rec_seq <= a_seq[15:0];
        rec_last <= a_last;
        rec_next <= a_next;
    end

    wire [22:0] rec_cand1 = (pass_count > 3'd1) ? cand1 : 23'd0;
    wire [22:0] rec_cand2 = (pass_count > 3'd2) ? cand2 : 23'd0;
    wire [22:0] rec_cand3 = (pass_count > 3'd3) ? cand3 : 23'd0;

    assign rec_data = {6'd0, rec_cand3, rec_cand2, rec_cand1, cand0, rec_next, rec_last, rec_seq};

    // slot free after the last read
    always @(posedge clk) begin
        if (fetch_take && fetch_final) begin
            free_slot <= fetch_slot;
        end
    end

endmodule
