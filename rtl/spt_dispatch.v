// Dispatcher: classes every payload cell against its flow's expected sequence,
// keeps classified cells in a pool of eight, and hands them to the engines. A
// cell rides the flow-context pipeline (R, M, C, W): it is classed in C from
// the merged context, and in W it updates the context, allocates its record,
// enters the pool, is parked or is dropped. A tracker counts each flow's cells
// from classification until their state or record is written, keeps the state
// of the flow's last completed cell, and heads the list of the flow's parked
// cells, so that the pool holds at most one waiting cell of a flow. A
// successor chains behind its predecessor on the engine that holds it last, or
// waits on an empty engine for the predecessor's handoff.
module spt_dispatch #(
    parameter NUM_ENGINES = 8,
    parameter ENGINE_BITS = 3
) (
    input                            clk,
    input                            rst_n,
    input                            scan_en,

    input                            cell_valid,
    output                           cell_ready,
    input                            cell_cfg,
    input  [9:0]                     cell_flow,
    input  [31:0]                    cell_seq,
    input  [6:0]                     cell_len,
    input  [6:0]                     cell_slot,

    output                           free_en,
    output [6:0]                     free_slot,
    output                           old_drop,
    output                           rq_drop,

    output [NUM_ENGINES-1:0]         desc_valid,
    input  [NUM_ENGINES-1:0]         desc_ready,
    output [NUM_ENGINES*7-1:0]       desc_slot,
    output [NUM_ENGINES*10-1:0]      desc_flow,
    output [NUM_ENGINES*32-1:0]      desc_seq,
    output [NUM_ENGINES*6-1:0]       desc_first,
    output [NUM_ENGINES*6-1:0]       desc_last,
    output [NUM_ENGINES-1:0]         desc_early,
    output [NUM_ENGINES*2-1:0]       desc_src,
    output [NUM_ENGINES*8-1:0]       desc_state,
    output [NUM_ENGINES*ENGINE_BITS-1:0] desc_from,
    output [NUM_ENGINES*8-1:0]       desc_rec,
    output [NUM_ENGINES*8-1:0]       desc_next,

    input  [NUM_ENGINES-1:0]         act_valid,
    input  [NUM_ENGINES*7-1:0]       act_left,
    input  [NUM_ENGINES-1:0]         act_retire,
    input  [NUM_ENGINES-1:0]         nxt_valid,
    input  [NUM_ENGINES-1:0]         nxt2_valid,
    input  [NUM_ENGINES-1:0]         engine_idle,

    input  [NUM_ENGINES-1:0]         cmp_taken,
    output [NUM_ENGINES*5-1:0]       cmp_tag,
    output [24*3-1:0]                cmp_count,
    input  [NUM_ENGINES-1:0]         rec_taken,
    input                            cd_valid,
    input  [4:0]                     cd_tag,
    input  [7:0]                     cd_state,

    output                           dp_valid,
    input                            dp_ready,
    output [9:0]                     dp_flow,
    output                           dp_fresh,
    input  [31:0]                    fc_seq,
    input  [7:0]                     fc_state,
    input  [7:0]                     fc_head,
    input  [3:0]                     fc_count,
    input  [8:0]                     fc_near,
    input                            fc_armed,
    input                            fc_due,
    input                            fc_rescan,
    output                           du_seq_we,
    output [31:0]                    du_seq,
    output                           du_state_we,
    output [7:0]                     du_head,
    output [3:0]                     du_count,
    output [8:0]                     du_near,
    output                           du_due,
    output                           du_rescan,

    input                            al_valid,
    input  [7:0]                     al_ptr,
    input  [2:0]                     al_count,
    input                            al_exhausted,
    output                           al_take,
    output                           wq_valid,
    output [9:0]                     wq_flow,
    output [2:0]                     wq_reason,
    output [31:0]                    wq_seq,
    input  [3:0]                     wq_count,
    input  [9:0]                     bq_flow,
    output                           bq_busy,
    input                            rl_valid,
    input  [9:0]                     rl_flow,

    output                           cfg_valid,
    input                            cfg_ready,
    output [6:0]                     cfg_slot,
    output [6:0]                     cfg_len,
    input                            cfg_done,
    input                            ctx_idle,
    input                            resolve_idle,
    input                            out_idle,
    output                           idle
);

    localparam POOL = 8;
    localparam TRACK = 24;
    localparam QUEUE = 8;
    localparam PARK = 32;

    // pool entry states
    localparam EMPTY = 3'd0;
    localparam READY = 3'd1;
    localparam HELD = 3'd2;
    localparam ORDER = 3'd3;
    localparam GO = 3'd4;
    localparam RETRY = 3'd5;
    localparam ISSUING = 3'd6;

    // An empty engine waits for a handoff only when the predecessor ends
    // within about this many lookups, so that a burst of one flow does not
    // spread over idle engines.
    localparam HAND_LEFT = 7'd16;
    localparam HAND_SHORT = 7'd8;

    // A chained cell of one or two bytes would reach its last byte while the
    // predecessor's completion and match still wait to leave the engine, and
    // stall there until the flow context takes the completion. While an
    // engine is empty it chains only on an idle owner and otherwise waits for
    // a handoff.
    localparam CHAIN_MIN = 7'd3;

    // barrier states
    localparam RUN = 2'd0;
    localparam CONFIG = 2'd1;
    localparam RESUME = 2'd2;

    genvar g;

    // pool, flattened views of the entries
    wire [POOL*3-1:0]   pool_state;
    wire [POOL*7-1:0]   pool_slot;
    wire [POOL*10-1:0]  pool_flow;
    wire [POOL*32-1:0]  pool_seq;
    wire [POOL*7-1:0]   pool_len;
    wire [POOL-1:0]     pool_inorder;
    wire [POOL*6-1:0]   pool_first;
    wire [POOL*8-1:0]   pool_rec;
    wire [POOL*8-1:0]   pool_next;
    wire [POOL*5-1:0]   pool_trk;
    wire [POOL*6-1:0]   pool_ahead;
    wire [POOL*POOL-1:0] pool_older;
    wire [POOL*POOL-1:0] pool_dep;
    wire [POOL*3-1:0]   pool_pred_engine;
    wire [POOL*3-1:0]   pool_pred_order;
    wire [POOL-1:0]     pool_pred_short;
    wire [POOL-1:0]     pool_pred_live;

    reg [POOL-1:0] nonempty;
    reg [POOL-1:0] held_like;
    reg [POOL-1:0] go_vector;
    reg [POOL-1:0] waiting;
    reg [POOL-1:0] queued;
    reg [3:0]      pool_free_count;

    always @(*) begin : pool_summary
        integer i;

        pool_free_count = 4'd0;
        for (i = 0; i < POOL; i = i + 1) begin
            nonempty[i] = pool_state[i*3 +: 3] != EMPTY;
            held_like[i] = (pool_state[i*3 +: 3] == HELD) || (pool_state[i*3 +: 3] == ORDER) || (pool_state[i*3 +: 3] == GO) || (pool_state[i*3 +: 3] == RETRY);
            go_vector[i] = pool_state[i*3 +: 3] == GO;
            waiting[i] = pool_state[i*3 +: 3] == READY;
            queued[i] = waiting[i] || (pool_state[i*3 +: 3] == ISSUING);
            pool_free_count = pool_free_count + {3'd0, !nonempty[i]};
        end
    end

    // oldest entry of a candidate vector
    function [POOL-1:0] oldest;
        input [POOL-1:0]      candidates;
        input [POOL*POOL-1:0] older;
        integer a;
        integer b;
        reg beaten;
        begin
            for (a = 0; a < POOL; a = a + 1) begin
                beaten = 1'b0;
                for (b = 0; b < POOL; b = b + 1) begin
                    beaten = beaten | (candidates[b] & older[b*POOL + a]);
                end
                oldest[a] = candidates[a] & !beaten;
            end
        end
    endfunction

    function [2:0] encode8;
        input [7:0] onehot;
        integer a;
        begin
            encode8 = 3'd0;
            for (a = 0; a < 8; a = a + 1) begin
                if (onehot[a]) begin
                    encode8 = encode8 | a[2:0];
                end
            end
        end
    endfunction

    // tracker, flattened views
    wire [TRACK-1:0]    tk_valid;
    wire [TRACK*10-1:0] tk_flow;
    wire [TRACK*6-1:0]  tk_pending;
    wire [TRACK*8-1:0]  tk_state;
    wire [TRACK-1:0]    tk_parked;
    wire [TRACK*6-1:0]  tk_park_count;
    wire [TRACK*5-1:0]  tk_park_head;
    wire [TRACK*5-1:0]  tk_park_tail;

    // Each tracker entry keeps a handle of the flow's last issued in-order
    // cell: its engine, its place in that engine's order of cells, whether it
    // is short, and whether it has not yet made its last lookup. The outputs
    // are the values after this edge, which a pool entry copies as it enters.
    wire [TRACK*3-1:0]  tk_pred_engine;
    wire [TRACK*3-1:0]  tk_pred_order;
    wire [TRACK-1:0]    tk_pred_short;
    wire [TRACK-1:0]    tk_pred_live;

    // cells issued to and retired by each engine, modulo 8
    wire [NUM_ENGINES*3-1:0] eng_issued;
    wire [NUM_ENGINES*3-1:0] eng_retired;

    // issue decision, used by the tracker and the pool
    wire       s1_fire;
    wire [4:0] s1_trk;
    wire       s1_inorder;
    wire       s1_short;
    wire [2:0] s1_engine_index;

    // The choice, one cycle later. Ownership and the predecessor handles
    // follow it here, which is soon enough because the next choice is made
    // no earlier than the cycle after.
    reg        s2_valid;
    reg [2:0]  s2_engine;
    reg [4:0]  s2_track;
    reg        s2_inorder;
    reg        s2_short;

    reg [4:0] track_free_count;

    always @(*) begin : tracker_free
        integer i;

        track_free_count = 5'd0;
        for (i = 0; i < TRACK; i = i + 1) begin
            track_free_count = track_free_count + {4'd0, !tk_valid[i]};
        end
    end

    // barrier
    reg [1:0] barrier;
    reg [1:0] resume_wait;
    reg       quiet;

    wire cfg_head = cell_valid && cell_cfg;

    assign cfg_valid = (barrier == RUN) && cfg_head && quiet;
    assign cfg_slot = cell_slot;
    assign cfg_len = cell_len;

    // request into the flow-context pipeline
    reg        dm_valid;
    reg        dm_retry;
    reg [2:0]  dm_index;
    reg [6:0]  dm_slot;
    reg [9:0]  dm_flow;
    reg [31:0] dm_seq;
    reg [6:0]  dm_len;

    reg        dc_valid;
    reg        dc_retry;
    reg [2:0]  dc_index;
    reg [6:0]  dc_slot;
    reg [9:0]  dc_flow;
    reg [31:0] dc_seq;
    reg [6:0]  dc_len;
    reg [31:0] dc_end;

    reg        dw_valid;
    reg        dw_retry;
    reg [2:0]  dw_index;
    reg [6:0]  dw_slot;
    reg [9:0]  dw_flow;
    reg [31:0] dw_seq;
    reg [6:0]  dw_len;
    reg [31:0] dw_end;

    wire [1:0] inflight = {1'b0, dm_valid} + {1'b0, dc_valid} + {1'b0, dw_valid};
    wire [1:0] inflight_new = {1'b0, dm_valid && !dm_retry} + {1'b0, dc_valid && !dc_retry} + {1'b0, dw_valid && !dw_retry};

    // A cell in the pipeline may need a pool entry or a parking place, and an
    // unpark picked now takes a pool entry in the next cycle.
    reg  [5:0]        park_free_count;
    reg  [PARK-1:0]   park_used;
    reg  [4:0]        park_index;
    wire [PARK*5-1:0] park_link;
    wire              unpark_pick;
    reg               u_valid;
    reg  [4:0]        u_trk;
    reg  [4:0]        u_ptr;
    reg  [9:0]        u_flow;

    // The entry being unparked is the head of its flow's list, so the new
    // head is its link.
    wire [4:0]        u_next = park_link[u_ptr*5 +: 5];

    wire [4:0] queue_free = QUEUE - {1'b0, wq_count};
    wire       room = (track_free_count > {3'd0, inflight}) && (queue_free > {3'd0, inflight}) && ((al_count > {1'b0, inflight}) || al_exhausted) && (park_free_count > {4'd0, inflight});
    // Admission never claims more entries than are free, and while any flow
    // has parked cells it leaves one entry more, which an unpark may take. A
    // flow's parked cells become ready to leave only when a cell of the flow
    // leaves the pool or parks instead of entering, and either frees an entry
    // that no cell in the pipeline has claimed, so parked cells always find
    // one, even in a pool full of held cells.
    wire [2:0] pool_claim = {1'b0, inflight_new} + {2'd0, u_valid};
    wire       pool_room = pool_free_count > ({1'b0, pool_claim} + {3'd0, |tk_parked});

    wire [POOL-1:0] retry_pick = oldest(go_vector, pool_older);
    wire            retry_any = |go_vector;
    wire [2:0]      retry_index = encode8(retry_pick);
    wire            new_cell = (barrier == RUN) && cell_valid && !cell_cfg;

    assign dp_valid = room && (retry_any || (new_cell && pool_room));
    assign dp_flow = retry_any ? pool_flow[retry_index*10 +: 10] : cell_flow;
    assign dp_fresh = !retry_any;

    wire take_retry = dp_valid && dp_ready && retry_any;
    wire take_new = dp_valid && dp_ready && !retry_any;

    assign cell_ready = take_new || (cfg_valid && cfg_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            dm_valid <= 1'b0;
            dc_valid <= 1'b0;
            dw_valid <= 1'b0;
        end else begin
            dm_valid <= take_retry || take_new;
            dc_valid <= dm_valid;
            dw_valid <= dc_valid;
        end
    end

    always @(posedge clk) begin
        dm_retry <= retry_any;
        dm_index <= retry_index;
        if (retry_any) begin
            dm_slot <= pool_slot[retry_index*7 +: 7];
            dm_flow <= pool_flow[retry_index*10 +: 10];
            dm_seq <= pool_seq[retry_index*32 +: 32];
            dm_len <= pool_len[retry_index*7 +: 7];
        end else begin
            dm_slot <= cell_slot;
            dm_flow <= cell_flow;
            dm_seq <= cell_seq;
            dm_len <= cell_len;
        end

        dc_retry <= dm_retry;
        dc_index <= dm_index;
        dc_slot <= dm_slot;
        dc_flow <= dm_flow;
        dc_seq <= dm_seq;
        dc_len <= dm_len;
        dc_end <= dm_seq + {25'd0, dm_len};

        dw_retry <= dc_retry;
        dw_index <= dc_index;
        dw_slot <= dc_slot;
        dw_flow <= dc_flow;
        dw_seq <= dc_seq;
        dw_len <= dc_len;
        dw_end <= dc_end;
    end

    // C stage: class in serial-number arithmetic
    wire [31:0] distance = dc_seq - fc_seq;
    wire [31:0] reach_end = dc_end - fc_seq;
    wire        in_order = dc_seq == fc_seq;
    wire        behind = distance[31];
    wire        end_at = dc_end == fc_seq;
    wire        end_past = !reach_end[31] && !end_at;
    wire        window = (reach_end[31:15] == 17'd0) && (reach_end[14:0] <= 15'd32704);

    // Later cells of a flow wait behind an older held cell of the same flow.
    reg [POOL-1:0] same_flow;

    always @(*) begin : flow_compare
        integer i;

        for (i = 0; i < POOL; i = i + 1) begin
            same_flow[i] = nonempty[i] && (pool_flow[i*10 +: 10] == dc_flow);
        end
    end

    wire [POOL-1:0] retry_dep = pool_dep[dc_index*POOL +: POOL];
    wire            older_held = dc_retry ? |(retry_dep & held_like) : |(same_flow & held_like);

    wire hold = older_held || fc_due;
    wire normal = !hold && !fc_rescan && fc_armed;

    wire c_hold = hold;
    wire c_rqdrop = !hold && fc_rescan;
    wire c_unarmed = !hold && !fc_rescan && !fc_armed;
    wire c_inorder = normal && (in_order || (behind && end_past));
    wire c_old = normal && behind && !end_past;
    wire c_early = normal && !behind && !in_order && window && (fc_count < 4'd8);
    wire c_full = normal && !behind && !in_order && window && (fc_count >= 4'd8);
    wire c_far = normal && !behind && !in_order && !window;

    // Blocks of 64 bytes, nine bits, locate the nearest record. The flow is
    // due once the expected sequence enters or just passes that block, which
    // may be up to 63 bytes early but never late. Nine bits wrap over the
    // window, so the record's block is taken as a distance ahead of the
    // expected sequence's block (0 to 511), never compared with the cell's
    // end directly, where a record 511 blocks ahead would read as just behind.
    wire [8:0] new_gap = dc_seq[14:6] - fc_seq[14:6];
    wire [8:0] cur_gap = fc_near - fc_seq[14:6];
    wire       end_next = dc_end[14:6] != fc_seq[14:6];
    wire       c_reach = (fc_count != 4'd0) && ((cur_gap == 9'd0) || ((cur_gap == 9'd1) && end_next));
    wire       c_closer = (fc_count == 4'd0) || (new_gap < cur_gap);
    wire [5:0] c_first = in_order ? 6'd0 : (fc_seq[5:0] - dc_seq[5:0]);

    reg       w_hold;
    reg       w_order;
    reg       w_rqdrop;
    reg       w_unarmed;
    reg       w_inorder;
    reg       w_old;
    reg       w_early;
    reg       w_full;
    reg       w_far;
    reg       w_reach;
    reg       w_closer;
    reg [5:0] w_first;
    reg [POOL-1:0] w_same_flow;
    reg [7:0] w_state;
    reg [7:0] w_head;
    reg [3:0] w_count;
    reg [8:0] w_near;
    reg       w_due;
    reg       w_rescan;
    reg       w_unpark_same;

    always @(posedge clk) begin
        if (!rst_n) begin
            w_hold <= 1'b0;
            w_rqdrop <= 1'b0;
            w_unarmed <= 1'b0;
            w_inorder <= 1'b0;
            w_old <= 1'b0;
            w_early <= 1'b0;
            w_full <= 1'b0;
            w_far <= 1'b0;
        end else begin
            w_hold <= dc_valid && c_hold;
            w_rqdrop <= dc_valid && c_rqdrop;
            w_unarmed <= dc_valid && c_unarmed;
            w_inorder <= dc_valid && c_inorder;
            w_old <= dc_valid && c_old;
            w_early <= dc_valid && c_early;
            w_full <= dc_valid && c_full;
            w_far <= dc_valid && c_far;
        end
    end

    always @(posedge clk) begin
        w_order <= older_held;
        w_reach <= c_reach;
        w_closer <= c_closer;
        w_first <= c_first;
        w_same_flow <= same_flow;
        w_state <= fc_state;
        w_head <= fc_head;
        w_count <= fc_count;
        w_near <= fc_near;
        w_due <= fc_due;
        w_rescan <= fc_rescan;
        w_unpark_same <= u_valid && (u_flow == dc_flow);
    end

    // W stage
    wire w_take = w_early && al_valid;
    wire w_limit = w_full || (w_early && !al_valid);
    wire w_mark = w_unarmed || w_far || w_limit;
    wire w_due_now = w_inorder && w_reach;
    wire w_classified = w_inorder || w_take;
    wire w_drop = w_rqdrop || w_unarmed || w_old || w_far || w_limit;

    assign du_seq_we = w_inorder;
    assign du_seq = dw_end;
    assign du_state_we = w_due_now || w_take || w_mark;
    assign du_head = w_take ? al_ptr : w_head;
    assign du_count = w_take ? (w_count + 4'd1) : w_count;
    assign du_near = (w_take && w_closer) ? dw_seq[14:6] : w_near;
    assign du_due = w_due || w_due_now;
    assign du_rescan = w_rescan || w_mark;

    assign al_take = w_take;

    assign wq_valid = w_due_now || w_mark;
    assign wq_flow = dw_flow;
    assign wq_reason = w_unarmed ? 3'd6 : (w_far ? 3'd5 : (w_limit ? 3'd4 : 3'd0));
    assign wq_seq = dw_seq;

    assign free_en = w_drop;
    assign free_slot = dw_slot;
    assign old_drop = w_old;
    assign rq_drop = w_rqdrop;

    // pool slot for a new cell
    reg [2:0] insert_index;

    always @(*) begin : pick_insert
        integer i;

        insert_index = 3'd0;
        for (i = POOL - 1; i >= 0; i = i - 1) begin
            if (!nonempty[i]) begin
                insert_index = i[2:0];
            end
        end
    end

    // entries that empty at this edge
    reg [2:0]      s2_index;
    reg [POOL-1:0] leaving;

    always @(*) begin : leaving_entries
        integer i;

        for (i = 0; i < POOL; i = i + 1) begin
            leaving[i] = (s2_valid && (s2_index == i[2:0])) || (dw_valid && dw_retry && (dw_index == i[2:0]) && w_drop);
        end
    end


    // tracker lookup in W
    reg [TRACK-1:0] tk_hit_vector;
    reg             tk_hit;
    reg [4:0]       tk_hit_index;
    reg [4:0]       tk_free_index;
    reg [TRACK-1:0] busy_vector;

    always @(*) begin : tracker_lookup
        integer i;

        tk_hit = 1'b0;
        tk_hit_index = 5'd0;
        tk_free_index = 5'd0;
        for (i = 0; i < TRACK; i = i + 1) begin
            tk_hit_vector[i] = tk_valid[i] && (tk_flow[i*10 +: 10] == dw_flow);
            busy_vector[i] = tk_valid[i] && (tk_flow[i*10 +: 10] == bq_flow);
        end
        for (i = TRACK - 1; i >= 0; i = i - 1) begin
            if (tk_hit_vector[i]) begin
                tk_hit = 1'b1;
                tk_hit_index = i[4:0];
            end
            if (!tk_valid[i]) begin
                tk_free_index = i[4:0];
            end
        end
    end

    assign bq_busy = |busy_vector;

    // owners of tracked flows and their room, from the engine slots below
    reg [TRACK-1:0] owned_trk;
    reg [TRACK-1:0] room_trk;
    reg [TRACK-1:0] unpark_free;

    wire [4:0] w_trk = tk_hit ? tk_hit_index : tk_free_index;
    wire       tk_done_now = cd_valid && (cd_tag == w_trk);
    wire [5:0] w_ahead = tk_hit ? (tk_pending[w_trk*6 +: 6] - {5'd0, tk_done_now}) : 6'd0;

    // An in-order cell parks when its flow already has a cell waiting in the
    // pool or parked, so one flow's burst leaves the pool to other flows.
    // The flow compare of C cannot see an entry that an unpark writes after
    // it, so the unparks of that cycle and of this one are compared too. A
    // successor of a long cell also parks while its owner has no room, since
    // it could only wait in the pool.
    wire       w_wait_room = tk_hit && (w_ahead != 6'd0) && !tk_pred_short[w_trk] && !unpark_free[w_trk];
    wire       w_park = w_inorder && !dw_retry && (|(tk_hit_vector & tk_parked) || w_unpark_same
                        || (u_valid && (u_flow == dw_flow)) || |(w_same_flow & queued & ~leaving) || w_wait_room);
    wire       w_enter = (w_classified && !w_park) || w_hold;
    wire       w_insert = w_enter && !dw_retry;
    wire [2:0] w_index = dw_retry ? dw_index : insert_index;

    // engine queues of tracker indexes, in order of the cells on each engine
    wire [NUM_ENGINES*5-1:0] ea_head;
    reg                      rec_any;
    reg [4:0]                rec_trk;

    always @(*) begin : record_owner
        integer i;

        rec_any = 1'b0;
        rec_trk = 5'd0;
        for (i = 0; i < NUM_ENGINES; i = i + 1) begin
            if (rec_taken[i]) begin
                rec_any = 1'b1;
                rec_trk = ea_head[i*5 +: 5];
            end
        end
    end

    // tracker entries
    generate
        for (g = 0; g < TRACK; g = g + 1) begin : tracker
            reg       valid;
            reg [9:0] flow;
            reg [5:0] pending;
            reg [5:0] early;
            reg [7:0] state;
            reg [5:0] parked;
            reg [4:0] head;
            reg [4:0] tail;
            reg [2:0] pred_engine;
            reg [2:0] pred_order;
            reg       pred_short;
            reg       pred_live;

            wire allocate = w_classified && !tk_hit && (tk_free_index == g);
            wire mine = w_classified && (w_trk == g);
            wire add_inorder = mine && w_inorder;
            wire add_early = mine && w_take;
            wire complete = cd_valid && (cd_tag == g);
            wire written = rec_any && (rec_trk == g);

            wire [5:0] pending_next = (allocate ? 6'd0 : pending) + {5'd0, add_inorder} - {5'd0, complete};
            wire [5:0] early_next = (allocate ? 6'd0 : early) + {5'd0, add_early} - {5'd0, written};

            assign tk_valid[g] = valid;
            assign tk_flow[g*10 +: 10] = flow;
            assign tk_pending[g*6 +: 6] = pending;
            assign tk_state[g*8 +: 8] = state;
            assign tk_parked[g] = parked != 6'd0;
            assign tk_park_count[g*6 +: 6] = parked;
            assign tk_park_head[g*5 +: 5] = head;
            assign tk_park_tail[g*5 +: 5] = tail;
            assign cmp_count[g*3 +: 3] = (pending > 6'd7) ? 3'd7 : pending[2:0];

            // handle of the flow's last issued in-order cell
            wire pred_new = s2_valid && s2_inorder && (s2_track == g);
            wire pred_retired = act_retire[pred_engine] && (eng_retired[pred_engine*3 +: 3] == pred_order);

            assign tk_pred_engine[g*3 +: 3] = pred_new ? s2_engine : pred_engine;
            assign tk_pred_order[g*3 +: 3] = pred_new ? eng_issued[s2_engine*3 +: 3] : pred_order;
            assign tk_pred_short[g] = pred_new ? s2_short : pred_short;
            assign tk_pred_live[g] = pred_new || (pred_live && !pred_retired && !allocate);

            always @(posedge clk) begin
                if (!rst_n) begin
                    pred_live <= 1'b0;
                end else begin
                    pred_live <= tk_pred_live[g];
                end
            end

            always @(posedge clk) begin
                pred_engine <= tk_pred_engine[g*3 +: 3];
                pred_order <= tk_pred_order[g*3 +: 3];
                pred_short <= tk_pred_short[g];
            end

            // parked list, appended in W and taken from the head by unpark
            wire park_add = w_park && (w_trk == g);
            wire park_take = u_valid && (u_trk == g);

            always @(posedge clk) begin
                if (!rst_n) begin
                    parked <= 6'd0;
                end else begin
                    parked <= parked + {5'd0, park_add} - {5'd0, park_take};
                end
            end

            always @(posedge clk) begin
                if (park_add) begin
                    tail <= park_index;
                end
                if (park_add && ((parked == 6'd0) || (park_take && (parked == 6'd1)))) begin
                    head <= park_index;
                end else if (park_take) begin
                    head <= u_next;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= allocate || (valid && !((pending_next == 6'd0) && (early_next == 6'd0)));
                end
            end

            // The counts have a reset of their own, although allocation
            // clears them, because a netlist folds that clear into the adder
            // and an unknown count would then never settle in a four-state
            // simulation.
            always @(posedge clk) begin
                if (!rst_n) begin
                    pending <= 6'd0;
                    early <= 6'd0;
                end else begin
                    pending <= pending_next;
                    early <= early_next;
                end
            end

            always @(posedge clk) begin
                if (allocate) begin
                    flow <= dw_flow;
                    state <= w_state;
                end else if (complete) begin
                    state <= cd_state;
                end
            end
        end
    endgenerate

    // engine slots: active, next, after next and the descriptors on their way
    reg  [1:0]             s2_src;
    reg  [2:0]             s2_from;
    reg  [NUM_ENGINES-1:0] dsc_valid;

    wire [NUM_ENGINES*5-1:0] last_trk;
    reg  [NUM_ENGINES-1:0]   last_valid;

    reg  [NUM_ENGINES-1:0] flight;
    reg  [NUM_ENGINES-1:0] slot_room;
    reg  [NUM_ENGINES-1:0] chain_room;
    reg  [NUM_ENGINES-1:0] busy;
    reg  [2:0]             used;
    reg  [2:0]             kept;

    // The slot count is exact, so a descriptor never waits at a full engine
    // and an engine needs no hold after it was chosen. A slot that frees by a
    // retire in this cycle counts as free, because a descriptor chosen now
    // reaches the engine two cycles later. Only a successor that chains on
    // its owner may take the third slot, so that a run of short cells of one
    // flow has its next cells queued while the others keep two.
    always @(*) begin : engine_slots
        integer j;

        for (j = 0; j < NUM_ENGINES; j = j + 1) begin
            flight[j] = (s2_valid && (s2_engine == j[2:0])) || dsc_valid[j];
            used = {2'd0, act_valid[j]} + {2'd0, nxt_valid[j]} + {2'd0, nxt2_valid[j]} + {2'd0, s2_valid && (s2_engine == j[2:0])} + {2'd0, dsc_valid[j]};
            kept = used - {2'd0, act_retire[j]};
            slot_room[j] = kept < 3'd2;
            chain_room[j] = kept < 3'd3;
            busy[j] = used != 3'd0;
        end
    end

    // issue, S1 selects an entry and an engine, S2 loads the descriptor
    reg  [POOL*NUM_ENGINES-1:0] owner;
    reg  [POOL-1:0]        ready_vector;
    reg  [POOL-1:0]        free_vector;
    reg  [POOL-1:0]        chain_vector;
    reg  [POOL-1:0]        hand_vector;
    reg  [NUM_ENGINES-1:0] reserve;
    reg  [NUM_ENGINES-1:0] entry_owner;
    reg  [POOL-1:0]        successor_vector;
    reg                    tiny;
    reg                    hand_able;
    reg                    any_empty;
    reg  [2:0]             hand_engine;
    reg  [2:0]             hand_order;
    reg                    hand_landed;
    reg                    hand_first;
    reg  [6:0]             hand_left;

    // A successor's owner is the engine whose last cell is the flow's last
    // issued in-order cell. It chains there while that engine has a free
    // slot, even after the predecessor ended, because an idle engine keeps
    // its end state on the macro address, and the owner stays reserved for
    // it. Otherwise it may wait on an empty engine for the predecessor's end
    // broadcast, once the predecessor has reached its engine and ends within
    // about 16 lookups. A predecessor that has not made its last lookup
    // broadcasts its end no earlier than two cycles after a choice made now,
    // which is when a descriptor sent now reaches the engine that waits.
    always @(*) begin : issue_select
        integer i, j;

        // The owner of a flow with parked cells is kept for them too.
        for (j = 0; j < NUM_ENGINES; j = j + 1) begin
            reserve[j] = last_valid[j] && tk_parked[last_trk[j*5 +: 5]];
        end
        for (i = 0; i < POOL; i = i + 1) begin
            for (j = 0; j < NUM_ENGINES; j = j + 1) begin
                owner[i*NUM_ENGINES + j] = last_valid[j] && (last_trk[j*5 +: 5] == pool_trk[i*5 +: 5]);
            end
            ready_vector[i] = waiting[i] && !(|pool_dep[i*POOL +: POOL]);
            free_vector[i] = ready_vector[i] && (!pool_inorder[i] || (pool_ahead[i*6 +: 6] == 6'd0));
            successor_vector[i] = ready_vector[i] && pool_inorder[i] && (pool_ahead[i*6 +: 6] != 6'd0);
            reserve = reserve | ({NUM_ENGINES{successor_vector[i]}} & owner[i*NUM_ENGINES +: NUM_ENGINES]);
        end

        any_empty = |(~busy & ~reserve);
        for (i = 0; i < POOL; i = i + 1) begin
            entry_owner = owner[i*NUM_ENGINES +: NUM_ENGINES];
            tiny = pool_len[i*7 +: 7] < CHAIN_MIN;
            hand_engine = pool_pred_engine[i*3 +: 3];
            hand_order = pool_pred_order[i*3 +: 3];
            hand_landed = !(flight[hand_engine] && ((eng_issued[hand_engine*3 +: 3] - 3'd1) == hand_order));
            hand_first = eng_retired[hand_engine*3 +: 3] == hand_order;
            hand_left = act_left[hand_engine*7 +: 7];
            hand_able = pool_pred_live[i] && hand_landed && (hand_first ? (hand_left <= HAND_LEFT) : ((hand_left <= HAND_SHORT) && pool_pred_short[i]));
            chain_vector[i] = successor_vector[i] && |(entry_owner & chain_room & ~({NUM_ENGINES{tiny && any_empty}} & busy));
            hand_vector[i] = successor_vector[i] && hand_able && (tiny || !(|(entry_owner & slot_room)));
        end
    end

    // Among empty engines, those whose completion and match outputs are
    // free go first, because a new in-order cell stalls before its last byte
    // until they are. Next go those that hold no flow's last cell, so that a
    // late successor can still chain on its own engine.
    wire [NUM_ENGINES-1:0] engine_empty = ~busy & ~reserve;
    wire [NUM_ENGINES-1:0] engine_rested = engine_empty & engine_idle;
    wire [NUM_ENGINES-1:0] engine_best = |engine_rested ? engine_rested : engine_empty;
    wire [NUM_ENGINES-1:0] engine_clear = engine_best & ~last_valid;
    wire [NUM_ENGINES-1:0] engine_pick = |engine_clear ? engine_clear : engine_best;
    wire [NUM_ENGINES-1:0] engine_open = slot_room & busy & ~reserve;
    wire                   free_target = |engine_empty || |engine_open;

    // A successor of a short cell goes before other chains, because its
    // predecessor ends within a few lookups, while a chain behind a full
    // cell has the rest of that cell to arrive.
    wire [POOL-1:0] chain_short = chain_vector & pool_pred_short;
    wire [POOL-1:0] chain_pick = oldest(|chain_short ? chain_short : chain_vector, pool_older);
    wire [POOL-1:0] hand_pick = oldest(hand_vector, pool_older);
    wire [POOL-1:0] free_pick = oldest(free_vector, pool_older);

    wire chain_any = |chain_vector;
    wire hand_any = |hand_vector && |engine_empty;
    wire free_any = |free_vector && free_target;

    reg [NUM_ENGINES-1:0] empty_first;
    reg [NUM_ENGINES-1:0] open_first;

    always @(*) begin : first_engines
        integer j;

        empty_first = {NUM_ENGINES{1'b0}};
        open_first = {NUM_ENGINES{1'b0}};
        for (j = NUM_ENGINES - 1; j >= 0; j = j - 1) begin
            if (engine_pick[j]) begin
                empty_first = {NUM_ENGINES{1'b0}};
                empty_first[j] = 1'b1;
            end
            if (engine_open[j]) begin
                open_first = {NUM_ENGINES{1'b0}};
                open_first[j] = 1'b1;
            end
        end
    end

    wire [2:0] chain_index = encode8(chain_pick);
    wire [2:0] hand_index = encode8(hand_pick);
    wire [2:0] free_index = encode8(free_pick);

    wire       desc_stuck = |(dsc_valid & ~desc_ready);
    assign s1_fire = !s2_valid && !desc_stuck && (chain_any || hand_any || free_any);
    wire [2:0] s1_index = chain_any ? chain_index : (hand_any ? hand_index : free_index);
    wire [NUM_ENGINES-1:0] chain_engines = owner[chain_index*NUM_ENGINES +: NUM_ENGINES] & chain_room;
    wire [NUM_ENGINES-1:0] free_engines = |engine_empty ? empty_first : open_first;
    wire [NUM_ENGINES-1:0] s1_engine = chain_any ? chain_engines : (hand_any ? empty_first : free_engines);
    wire [1:0] s1_src = chain_any ? 2'd1 : (hand_any ? 2'd2 : 2'd0);
    wire [2:0] s1_from = pool_pred_engine[hand_index*3 +: 3];
    assign s1_inorder = pool_inorder[s1_index];
    assign s1_short = pool_len[s1_index*7 +: 7] <= HAND_SHORT;
    assign s1_engine_index = encode8(s1_engine);
    assign s1_trk = pool_trk[s1_index*5 +: 5];

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_fire;
        end
    end

    always @(posedge clk) begin
        if (s1_fire) begin
            s2_index <= s1_index;
            s2_engine <= s1_engine_index;
            s2_src <= s1_src;
            s2_from <= s1_from;
            s2_track <= s1_trk;
            s2_inorder <= s1_inorder;
            s2_short <= s1_short;
        end
    end

    // Each engine remembers the flow of its last cell. A flow's newer
    // in-order cell on another engine takes the ownership away, and an early
    // cell ends it, because its candidate passes leave no usable end state.
    generate
        for (g = 0; g < NUM_ENGINES; g = g + 1) begin : engine_last
            reg [4:0] trk;
            reg [2:0] issued;
            reg [2:0] retired;

            assign last_trk[g*5 +: 5] = trk;
            assign eng_issued[g*3 +: 3] = issued;
            assign eng_retired[g*3 +: 3] = retired;

            always @(posedge clk) begin
                if (!rst_n) begin
                    issued <= 3'd0;
                    retired <= 3'd0;
                end else begin
                    issued <= issued + {2'd0, s2_valid && (s2_engine == g)};
                    retired <= retired + {2'd0, act_retire[g]};
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    last_valid[g] <= 1'b0;
                end else if (s2_valid && (s2_engine == g)) begin
                    last_valid[g] <= s2_inorder;
                end else if (s2_valid && s2_inorder && (trk == s2_track)) begin
                    last_valid[g] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (s2_valid && (s2_engine == g)) begin
                    trk <= s2_track;
                end
            end
        end
    endgenerate

    // parked cells, one list a flow, headed in the tracker
    wire [PARK*7-1:0]  park_slot;
    wire [PARK*32-1:0] park_seq;
    wire [PARK*7-1:0]  park_len;
    wire [PARK*6-1:0]  park_first;

    always @(*) begin : park_free
        integer i;

        park_index = 5'd0;
        for (i = PARK - 1; i >= 0; i = i - 1) begin
            if (!park_used[i]) begin
                park_index = i[4:0];
            end
        end
    end

    wire [4:0] w_tail = tk_park_tail[w_trk*5 +: 5];

    generate
        for (g = 0; g < PARK; g = g + 1) begin : park
            reg [6:0]  slot;
            reg [31:0] seq;
            reg [6:0]  len;
            reg [5:0]  first;
            reg [4:0]  link;

            wire store = w_park && (park_index == g);
            wire linked = w_park && tk_parked[w_trk] && (w_tail == g);
            wire park_clk;

            assign park_slot[g*7 +: 7] = slot;
            assign park_seq[g*32 +: 32] = seq;
            assign park_len[g*7 +: 7] = len;
            assign park_first[g*6 +: 6] = first;
            assign park_link[g*5 +: 5] = link;

            spt_clock_gate park_gate (
                .clk         (clk),
                .enable      (store),
                .test_enable (scan_en),
                .gclk        (park_clk)
            );

            always @(posedge park_clk) begin
                slot <= dw_slot;
                seq <= dw_seq;
                len <= dw_len;
                first <= w_first;
            end

            always @(posedge clk) begin
                if (linked) begin
                    link <= park_index;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    park_used[g] <= 1'b0;
                end else if (store) begin
                    park_used[g] <= 1'b1;
                end else if (u_valid && (u_ptr == g)) begin
                    park_used[g] <= 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            park_free_count <= PARK;
        end else begin
            park_free_count <= park_free_count - {5'd0, w_park} + {5'd0, u_valid};
        end
    end

    // Unpark moves the head of a flow's list into the pool once the flow has
    // no cell waiting there, one flow every other cycle. The pick is
    // registered and the entry is written in the next cycle. A flow whose
    // owner has no room keeps its head parked, because in the pool it would
    // only wait for that room, and the pool entry is better used by a new
    // cell of another flow. A flow whose last
    // issued cell is short always unparks, because its owner frees room
    // within a few cycles.
    reg [TRACK-1:0] unpark_ready;
    reg [4:0]       unpark_trk;
    reg [4:0]       unpark_short_trk;

    always @(*) begin : parked_owners
        integer j, k;

        for (k = 0; k < TRACK; k = k + 1) begin
            owned_trk[k] = 1'b0;
            room_trk[k] = 1'b0;
            for (j = 0; j < NUM_ENGINES; j = j + 1) begin
                if (last_valid[j] && (last_trk[j*5 +: 5] == k[4:0])) begin
                    owned_trk[k] = 1'b1;
                    room_trk[k] = room_trk[k] | chain_room[j];
                end
            end
            unpark_free[k] = tk_pred_short[k] || !owned_trk[k] || room_trk[k];
        end
    end

    always @(*) begin : unpark_candidates
        integer i, k;

        unpark_trk = 5'd0;
        unpark_short_trk = 5'd0;
        for (k = TRACK - 1; k >= 0; k = k - 1) begin
            unpark_ready[k] = tk_parked[k] && unpark_free[k];
            for (i = 0; i < POOL; i = i + 1) begin
                if (waiting[i] && (pool_trk[i*5 +: 5] == k[4:0])) begin
                    unpark_ready[k] = 1'b0;
                end
            end
            if (unpark_ready[k]) begin
                unpark_trk = k[4:0];
            end
            if (unpark_ready[k] && tk_pred_short[k]) begin
                unpark_short_trk = k[4:0];
            end
        end
    end

    // A flow whose last issued cell is short goes first, because its
    // successor must start within four cycles of that cell's end, while a
    // successor of a long cell has the rest of that cell to arrive.
    wire       unpark_short = |(unpark_ready & tk_pred_short);
    wire [4:0] unpark_take = unpark_short ? unpark_short_trk : unpark_trk;

    assign unpark_pick = !u_valid && |unpark_ready && (pool_free_count > {1'b0, pool_claim});

    always @(posedge clk) begin
        if (!rst_n) begin
            u_valid <= 1'b0;
        end else begin
            u_valid <= unpark_pick;
        end
    end

    always @(posedge clk) begin
        if (unpark_pick) begin
            u_trk <= unpark_take;
            u_ptr <= tk_park_head[unpark_take*5 +: 5];
            u_flow <= tk_flow[unpark_take*10 +: 10];
        end
    end

    // The ahead count of an unparked cell is the flow's pending count less
    // its parked cells, which are all behind it.
    wire [6:0]  u_slot = park_slot[u_ptr*7 +: 7];
    wire [31:0] u_seq = park_seq[u_ptr*32 +: 32];
    wire [6:0]  u_len = park_len[u_ptr*7 +: 7];
    wire [5:0]  u_first = park_first[u_ptr*6 +: 6];
    wire        u_done_now = cd_valid && (cd_tag == u_trk);
    wire [5:0]  u_ahead = tk_pending[u_trk*6 +: 6] - tk_park_count[u_trk*6 +: 6] - {5'd0, u_done_now};

    reg [2:0] unpark_index;

    always @(*) begin : pick_unpark_entry
        integer i;

        unpark_index = 3'd0;
        for (i = 0; i < POOL; i = i + 1) begin
            if (!nonempty[i]) begin
                unpark_index = i[2:0];
            end
        end
    end

    // descriptor register
    wire [6:0]  s2_slot = pool_slot[s2_index*7 +: 7];
    wire [4:0]  s2_trk = pool_trk[s2_index*5 +: 5];
    wire        s2_early = !pool_inorder[s2_index];

    reg [6:0]  dsc_slot;
    reg [9:0]  dsc_flow;
    reg [31:0] dsc_seq;
    reg [5:0]  dsc_first;
    reg [5:0]  dsc_last;
    reg        dsc_early;
    reg [1:0]  dsc_src;
    reg [7:0]  dsc_state;
    reg [2:0]  dsc_from;
    reg [7:0]  dsc_rec;
    reg [7:0]  dsc_next;

    wire dsc_clk;

    spt_clock_gate dsc_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gclk        (dsc_clk)
    );

    always @(posedge dsc_clk) begin
        dsc_slot <= s2_slot;
        dsc_flow <= pool_flow[s2_index*10 +: 10];
        dsc_seq <= pool_seq[s2_index*32 +: 32];
        dsc_first <= pool_first[s2_index*6 +: 6];
        dsc_last <= pool_len[s2_index*7 +: 6] - 6'd1;
        dsc_early <= s2_early;
        dsc_src <= s2_src;
        dsc_state <= tk_state[s2_trk*8 +: 8];
        dsc_from <= s2_from;
        dsc_rec <= pool_rec[s2_index*8 +: 8];
        dsc_next <= pool_next[s2_index*8 +: 8];
    end

    always @(posedge clk) begin : descriptor_valid
        integer j;

        if (!rst_n) begin
            dsc_valid <= {NUM_ENGINES{1'b0}};
        end else begin
            for (j = 0; j < NUM_ENGINES; j = j + 1) begin
                dsc_valid[j] <= (s2_valid && (s2_engine == j[2:0])) || (dsc_valid[j] && !desc_ready[j]);
            end
        end
    end

    assign desc_valid = dsc_valid;

    generate
        for (g = 0; g < NUM_ENGINES; g = g + 1) begin : descriptor
            assign desc_slot[g*7 +: 7] = dsc_slot;
            assign desc_flow[g*10 +: 10] = dsc_flow;
            assign desc_seq[g*32 +: 32] = dsc_seq;
            assign desc_first[g*6 +: 6] = dsc_first;
            assign desc_last[g*6 +: 6] = dsc_last;
            assign desc_early[g] = dsc_early;
            assign desc_src[g*2 +: 2] = dsc_src;
            assign desc_state[g*8 +: 8] = dsc_state;
            assign desc_from[g*ENGINE_BITS +: ENGINE_BITS] = dsc_from;
            assign desc_rec[g*8 +: 8] = dsc_rec;
            assign desc_next[g*8 +: 8] = dsc_next;
        end
    endgenerate

    // Per-engine queues of tracker indexes, in-order cells and early cells.
    // An engine holds up to three cells in its slots and two in-order
    // completions in its queue, and up to three early cells and a record.
    generate
        for (g = 0; g < NUM_ENGINES; g = g + 1) begin : engine_queue
            reg [4:0] inorder_entry [0:7];
            reg [4:0] early_entry [0:3];
            reg [2:0] inorder_write;
            reg [2:0] inorder_read;
            reg [1:0] early_write;
            reg [1:0] early_read;

            wire push = s2_valid && (s2_engine == g);
            wire push_inorder = push && !s2_early;
            wire push_early = push && s2_early;

            // The head's tag is kept in a register of its own, so the flow
            // context's completion pick does not wait for an 8-to-1 select.
            reg  [4:0] inorder_head;
            wire [2:0] read_next = inorder_read + 3'd1;
            wire       queue_empty = inorder_write == inorder_read;
            wire       queue_one = inorder_write == read_next;

            always @(posedge clk) begin
                if (cmp_taken[g]) begin
                    inorder_head <= (queue_one && push_inorder) ? s2_trk : inorder_entry[read_next];
                end else if (queue_empty && push_inorder) begin
                    inorder_head <= s2_trk;
                end
            end

            assign cmp_tag[g*5 +: 5] = inorder_head;
            assign ea_head[g*5 +: 5] = early_entry[early_read];

            always @(posedge clk) begin
                if (push_inorder) begin
                    inorder_entry[inorder_write] <= s2_trk;
                end
                if (push_early) begin
                    early_entry[early_write] <= s2_trk;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    inorder_write <= 3'd0;
                    inorder_read <= 3'd0;
                    early_write <= 2'd0;
                    early_read <= 2'd0;
                end else begin
                    inorder_write <= inorder_write + {2'b0, push_inorder};
                    inorder_read <= inorder_read + {2'b0, cmp_taken[g]};
                    early_write <= early_write + {1'b0, push_early};
                    early_read <= early_read + {1'b0, rec_taken[g]};
                end
            end
        end
    endgenerate

    // pool entries
    generate
        for (g = 0; g < POOL; g = g + 1) begin : pool
            reg [2:0]      state;
            reg [6:0]      slot;
            reg [9:0]      flow;
            reg [31:0]     seq;
            reg [6:0]      len;
            reg            inorder;
            reg [5:0]      first;
            reg [7:0]      rec;
            reg [7:0]      next;
            reg [4:0]      trk;
            reg [5:0]      ahead;
            reg [POOL-1:0] older;
            reg [POOL-1:0] dep;
            reg [2:0]      pred_engine;
            reg [2:0]      pred_order;
            reg            pred_short;
            reg            pred_live;

            wire written = dw_valid && w_enter && (w_index == g);
            wire inserted = w_insert && (insert_index == g);
            wire unparked = u_valid && (unpark_index == g);
            wire dropped = dw_valid && dw_retry && (dw_index == g) && w_drop;
            wire picked = s1_fire && (s1_index == g);
            wire issued = s2_valid && (s2_index == g);
            wire released = rl_valid && (rl_flow == flow) && (state == HELD);
            wire unblocked = (state == ORDER) && !(|(dep & held_like));
            wire retried = take_retry && (retry_index == g);
            wire counted = cd_valid && (cd_tag == trk) && inorder && (ahead != 6'd0);

            wire cell_clk;
            wire class_clk;

            assign pool_state[g*3 +: 3] = state;
            assign pool_slot[g*7 +: 7] = slot;
            assign pool_flow[g*10 +: 10] = flow;
            assign pool_seq[g*32 +: 32] = seq;
            assign pool_len[g*7 +: 7] = len;
            assign pool_inorder[g] = inorder;
            assign pool_first[g*6 +: 6] = first;
            assign pool_rec[g*8 +: 8] = rec;
            assign pool_next[g*8 +: 8] = next;
            assign pool_trk[g*5 +: 5] = trk;
            assign pool_ahead[g*6 +: 6] = ahead;
            assign pool_older[g*POOL +: POOL] = older;
            assign pool_dep[g*POOL +: POOL] = dep;
            assign pool_pred_engine[g*3 +: 3] = pred_engine;
            assign pool_pred_order[g*3 +: 3] = pred_order;
            assign pool_pred_short[g] = pred_short;
            assign pool_pred_live[g] = pred_live;

            // The entry copies its flow's handle as it enters, and follows
            // the tracker while it waits.
            wire       pred_new = s2_valid && s2_inorder && (s2_track == trk);
            wire       pred_retired = act_retire[pred_engine] && (eng_retired[pred_engine*3 +: 3] == pred_order);
            wire [4:0] pred_trk = unparked ? u_trk : w_trk;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pred_live <= 1'b0;
                end else if (written || unparked) begin
                    pred_live <= (unparked || (tk_hit && w_classified)) && tk_pred_live[pred_trk];
                end else if (pred_new) begin
                    pred_live <= 1'b1;
                end else if (pred_retired) begin
                    pred_live <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (written || unparked) begin
                    pred_engine <= tk_pred_engine[pred_trk*3 +: 3];
                    pred_order <= tk_pred_order[pred_trk*3 +: 3];
                    pred_short <= tk_pred_short[pred_trk];
                end else if (pred_new) begin
                    pred_engine <= s2_engine;
                    pred_order <= eng_issued[s2_engine*3 +: 3];
                    pred_short <= s2_short;
                end
            end

            spt_clock_gate cell_gate (
                .clk         (clk),
                .enable      (inserted || unparked),
                .test_enable (scan_en),
                .gclk        (cell_clk)
            );

            spt_clock_gate class_gate (
                .clk         (clk),
                .enable      ((written && w_classified) || unparked),
                .test_enable (scan_en),
                .gclk        (class_clk)
            );

            always @(posedge cell_clk) begin
                slot <= unparked ? u_slot : dw_slot;
                flow <= unparked ? u_flow : dw_flow;
                seq <= unparked ? u_seq : dw_seq;
                len <= unparked ? u_len : dw_len;
            end

            always @(posedge class_clk) begin
                inorder <= unparked || w_inorder;
                first <= unparked ? u_first : (w_inorder ? w_first : 6'd0);
                rec <= unparked ? 8'd0 : al_ptr;
                next <= unparked ? 8'd0 : w_head;
                trk <= unparked ? u_trk : w_trk;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= EMPTY;
                end else if (issued || dropped) begin
                    state <= EMPTY;
                end else if (written) begin
                    state <= w_classified ? READY : (w_order ? ORDER : HELD);
                end else if (unparked) begin
                    state <= READY;
                end else if (picked) begin
                    state <= ISSUING;
                end else if (retried) begin
                    state <= RETRY;
                end else if (released || unblocked) begin
                    state <= GO;
                end
            end

            always @(posedge clk) begin
                if (written && w_classified) begin
                    ahead <= w_ahead;
                end else if (unparked) begin
                    ahead <= u_ahead;
                end else if (counted) begin
                    ahead <= ahead - 6'd1;
                end
            end

            // age and same-flow order
            always @(posedge clk) begin : order_update
                integer i;

                if (!rst_n) begin
                    older <= {POOL{1'b0}};
                    dep <= {POOL{1'b0}};
                end else if (inserted) begin
                    older <= {POOL{1'b0}};
                    dep <= w_same_flow & nonempty & ~leaving;
                end else if (unparked) begin
                    older <= {POOL{1'b0}};
                    older[insert_index] <= w_insert;
                    dep <= {POOL{1'b0}};
                end else begin
                    for (i = 0; i < POOL; i = i + 1) begin
                        if ((w_insert && (insert_index == i[2:0])) || (u_valid && (unpark_index == i[2:0]))) begin
                            older[i] <= nonempty[g];
                            dep[i] <= 1'b0;
                        end else if (leaving[i]) begin
                            dep[i] <= 1'b0;
                        end
                    end
                end
            end
        end
    endgenerate

    // idle and barrier
    // quiet is registered for timing, so a cell taken in the same cycle must clear it,
    // or the configuration cell behind it would pass the barrier one cycle early.
    wire own_idle = !(|nonempty) && !(|tk_valid) && !(|park_used) && !u_valid && !dm_valid && !dc_valid && !dw_valid && !s2_valid && !(|dsc_valid);

    assign idle = own_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            quiet <= 1'b0;
        end else begin
            quiet <= own_idle && !take_new && !take_retry && (&engine_idle) && resolve_idle && ctx_idle && out_idle;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            barrier <= RUN;
            resume_wait <= 2'd0;
        end else begin
            case (barrier)
                RUN: begin
                    if (cfg_valid && cfg_ready) begin
                        barrier <= CONFIG;
                    end
                end
                CONFIG: begin
                    if (cfg_done) begin
                        barrier <= RESUME;
                        resume_wait <= 2'd3;
                    end
                end
                default: begin
                    if (resume_wait != 2'd0) begin
                        resume_wait <= resume_wait - 2'd1;
                    end else if (resolve_idle && ctx_idle) begin
                        barrier <= RUN;
                    end
                end
            endcase
        end
    end

endmodule
