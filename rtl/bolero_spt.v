// Bolero-SPT stream pattern tracker, top level
module bolero_spt #(
    parameter NUM_ENGINES = 8
) (
    input         core_clk,
    input         core_rst_n,
    input         ev_clk,
    input         ev_rst_n,

    input         in_valid,
    output        in_ready,
    input         in_sop,
    input         in_eop,
    input         in_cfg,
    input  [9:0]  in_flow,
    input  [31:0] in_seq,
    input  [6:0]  in_len,
    input  [63:0] in_data,

    output        rq_valid,
    input         rq_ready,
    output [9:0]  rq_flow,
    output [31:0] rq_seq,
    output [7:0]  rq_state,
    output [2:0]  rq_reason,

    output        match_valid,
    input         match_ready,
    output [71:0] match_data,

    input         scan_en,
    input         scan_mode,
    input  [11:0] scan_in,
    output [11:0] scan_out
);

    localparam ENGINE_BITS = 3;
    localparam READERS = NUM_ENGINES + 1;

    // Scan ports, connected by the flow
    assign scan_out = 12'd0;

    // Internal resets
    // Each reset is registered on its own clock. scan_mode holds both
    // released, so that test patterns control every flop.
    reg core_reset_q;
    reg ev_reset_q;

    always @(posedge core_clk) begin
        core_reset_q <= core_rst_n;
    end

    always @(posedge ev_clk) begin
        ev_reset_q <= ev_rst_n;
    end

    wire rst_n = core_reset_q || scan_mode;
    wire ev_internal_rst_n = ev_reset_q || scan_mode;

    // Ingress
    wire                           cell_valid;
    wire                           cell_ready;
    wire                           cell_cfg;
    wire [9:0]                     cell_flow;
    wire [31:0]                    cell_seq;
    wire [6:0]                     cell_len;
    wire [6:0]                     cell_slot;
    wire [NUM_ENGINES+1:0]         free_en;
    wire [(NUM_ENGINES+2)*7-1:0]   free_slot;
    wire [READERS-1:0]             rd_req;
    wire [READERS-1:0]             rd_urgent;
    wire [READERS*9-1:0]           rd_addr;
    wire [READERS-1:0]             rd_gnt;
    wire [READERS-1:0]             rd_valid;
    wire [127:0]                   rd_data0;
    wire [127:0]                   rd_data1;
    wire                           hdr_err;
    wire                           sweeping;

    spt_ingress #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_ingress (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .port_rst_n (core_rst_n),
        .hold       (sweeping),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_sop     (in_sop),
        .in_eop     (in_eop),
        .in_cfg     (in_cfg),
        .in_flow    (in_flow),
        .in_seq     (in_seq),
        .in_len     (in_len),
        .in_data    (in_data),
        .cell_valid (cell_valid),
        .cell_ready (cell_ready),
        .cell_cfg   (cell_cfg),
        .cell_flow  (cell_flow),
        .cell_seq   (cell_seq),
        .cell_len   (cell_len),
        .cell_slot  (cell_slot),
        .free_en    (free_en),
        .free_slot  (free_slot),
        .rd_req     (rd_req),
        .rd_urgent  (rd_urgent),
        .rd_addr    (rd_addr),
        .rd_gnt     (rd_gnt),
        .rd_valid   (rd_valid),
        .rd_data0   (rd_data0),
        .rd_data1   (rd_data1),
        .hdr_err    (hdr_err)
    );

    // Configuration reads run behind the barrier, with the engines idle.
    assign rd_urgent[NUM_ENGINES] = 1'b0;

    // Cell buffer read data
    // Read data comes two cycles after the grant, so the bank of each read is
    // carried along to pick the bank output for its requester.
    reg  [READERS-1:0]     read_bank_d1;
    reg  [READERS-1:0]     read_bank_d2;
    wire [READERS*128-1:0] read_data;

    genvar r;
    generate
        for (r = 0; r < READERS; r = r + 1) begin : g_reader
            always @(posedge core_clk) begin
                read_bank_d1[r] <= rd_addr[r*9+2];
                read_bank_d2[r] <= read_bank_d1[r];
            end

            assign read_data[r*128 +: 128] = read_bank_d2[r] ? rd_data1 : rd_data0;
        end
    endgenerate

    // Engine buses
    wire [NUM_ENGINES-1:0]             desc_valid;
    wire [NUM_ENGINES-1:0]             desc_ready;
    wire [NUM_ENGINES*7-1:0]           desc_slot;
    wire [NUM_ENGINES*10-1:0]          desc_flow;
    wire [NUM_ENGINES*32-1:0]          desc_seq;
    wire [NUM_ENGINES*6-1:0]           desc_first;
    wire [NUM_ENGINES*6-1:0]           desc_last;
    wire [NUM_ENGINES-1:0]             desc_early;
    wire [NUM_ENGINES*2-1:0]           desc_src;
    wire [NUM_ENGINES*8-1:0]           desc_state;
    wire [NUM_ENGINES*ENGINE_BITS-1:0] desc_from;
    wire [NUM_ENGINES*8-1:0]           desc_rec;
    wire [NUM_ENGINES*8-1:0]           desc_next;
    wire [NUM_ENGINES-1:0]             act_valid;
    wire [NUM_ENGINES*10-1:0]          act_flow;
    wire [NUM_ENGINES-1:0]             act_early;
    wire [NUM_ENGINES*7-1:0]           act_left;
    wire [NUM_ENGINES-1:0]             act_retire;
    wire [NUM_ENGINES-1:0]             nxt_valid;
    wire [NUM_ENGINES-1:0]             nxt2_valid;
    wire [NUM_ENGINES*10-1:0]          nxt_flow;
    wire [NUM_ENGINES-1:0]             engine_idle;
    wire [NUM_ENGINES*8-1:0]           byte_out;
    wire [NUM_ENGINES*5-1:0]           class_out;
    wire [NUM_ENGINES-1:0]             tr_en;
    wire [NUM_ENGINES-1:0]             tr_valid;
    wire [NUM_ENGINES*256-1:0]         tr_data;
    wire [NUM_ENGINES-1:0]             end_valid;
    wire [NUM_ENGINES*10-1:0]          end_flow;
    wire [NUM_ENGINES*8-1:0]           end_state;
    wire [NUM_ENGINES*8-1:0]           end_seq;
    wire [NUM_ENGINES-1:0]             ho_valid;
    wire [NUM_ENGINES*10-1:0]          ho_flow;
    wire [NUM_ENGINES*8-1:0]           ho_state;
    wire [NUM_ENGINES*8-1:0]           ho_seq;
    wire [NUM_ENGINES-1:0]             cmp_valid;
    wire [NUM_ENGINES-1:0]             cmp_ready;
    wire [NUM_ENGINES*10-1:0]          cmp_flow;
    wire [NUM_ENGINES*8-1:0]           cmp_state;
    wire [NUM_ENGINES-1:0]             cmp_raise;
    wire [NUM_ENGINES*2-1:0]           cmp_unraised;
    wire [NUM_ENGINES*5-1:0]           cmp_tag;
    wire [24*3-1:0]                    cmp_count;
    wire [NUM_ENGINES-1:0]             rec_valid;
    wire [NUM_ENGINES-1:0]             rec_ready;
    wire [NUM_ENGINES*8-1:0]           rec_ptr;
    wire [NUM_ENGINES*128-1:0]         rec_data;
    wire [NUM_ENGINES-1:0]             m_valid;
    wire [NUM_ENGINES-1:0]             m_ready;
    wire [NUM_ENGINES*10-1:0]          m_flow;
    wire [NUM_ENGINES*32-1:0]          m_seq;
    wire [NUM_ENGINES*8-1:0]           m_state;

    // Configuration buses
    wire         class_wr_en;
    wire [7:0]   class_wr_base;
    wire [39:0]  class_wr_data;
    wire [7:0]   class_rd_base;
    wire [39:0]  class_rd_data;
    wire         tw_en;
    wire [7:0]   tw_addr;
    wire [255:0] tw_data;
    wire [7:0]   tr_addr;
    wire [7:0]   accept_first;
    wire [31:0]  cand_states;
    wire [2:0]   cand_count;

    // Scan engines
    genvar e;
    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine
            spt_engine #(
                .NUM_ENGINES (NUM_ENGINES),
                .ENGINE_BITS (ENGINE_BITS),
                .ENGINE      (e)
            ) u_engine (
                .clk          (core_clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .desc_valid   (desc_valid[e]),
                .desc_ready   (desc_ready[e]),
                .desc_slot    (desc_slot[e*7 +: 7]),
                .desc_flow    (desc_flow[e*10 +: 10]),
                .desc_seq     (desc_seq[e*32 +: 32]),
                .desc_first   (desc_first[e*6 +: 6]),
                .desc_last    (desc_last[e*6 +: 6]),
                .desc_early   (desc_early[e]),
                .desc_src     (desc_src[e*2 +: 2]),
                .desc_state   (desc_state[e*8 +: 8]),
                .desc_from    (desc_from[e*ENGINE_BITS +: ENGINE_BITS]),
                .desc_rec     (desc_rec[e*8 +: 8]),
                .desc_next    (desc_next[e*8 +: 8]),
                .act_valid    (act_valid[e]),
                .act_flow     (act_flow[e*10 +: 10]),
                .act_early    (act_early[e]),
                .act_left     (act_left[e*7 +: 7]),
                .act_retire   (act_retire[e]),
                .nxt_valid    (nxt_valid[e]),
                .nxt2_valid   (nxt2_valid[e]),
                .nxt_flow     (nxt_flow[e*10 +: 10]),
                .idle         (engine_idle[e]),
                .accept_first (accept_first),
                .cand_states  (cand_states),
                .cand_count   (cand_count),
                .byte_out     (byte_out[e*8 +: 8]),
                .class_in     (class_out[e*5 +: 5]),
                .rd_req       (rd_req[e]),
                .rd_urgent    (rd_urgent[e]),
                .rd_addr      (rd_addr[e*9 +: 9]),
                .rd_gnt       (rd_gnt[e]),
                .rd_valid     (rd_valid[e]),
                .rd_data      (read_data[e*128 +: 128]),
                .tw_en        (tw_en),
                .tw_addr      (tw_addr),
                .tw_data      (tw_data),
                .tr_en        (tr_en[e]),
                .tr_addr      (tr_addr),
                .tr_valid     (tr_valid[e]),
                .tr_data      (tr_data[e*256 +: 256]),
                .end_valid    (end_valid[e]),
                .end_flow     (end_flow[e*10 +: 10]),
                .end_state    (end_state[e*8 +: 8]),
                .end_seq      (end_seq[e*8 +: 8]),
                .ho_valid     (ho_valid),
                .ho_flow      (ho_flow),
                .ho_state     (ho_state),
                .ho_seq       (ho_seq),
                .cmp_valid    (cmp_valid[e]),
                .cmp_ready    (cmp_ready[e]),
                .cmp_flow     (cmp_flow[e*10 +: 10]),
                .cmp_state    (cmp_state[e*8 +: 8]),
                .cmp_raise    (cmp_raise[e]),
                .cmp_unraised (cmp_unraised[e*2 +: 2]),
                .raise_all    (cmp_raise),
                .unraised_all (cmp_unraised),
                .rec_valid    (rec_valid[e]),
                .rec_ready    (rec_ready[e]),
                .rec_ptr      (rec_ptr[e*8 +: 8]),
                .rec_data     (rec_data[e*128 +: 128]),
                .m_valid      (m_valid[e]),
                .m_ready      (m_ready[e]),
                .m_flow       (m_flow[e*10 +: 10]),
                .m_seq        (m_seq[e*32 +: 32]),
                .m_state      (m_state[e*8 +: 8]),
                .free_en      (free_en[e]),
                .free_slot    (free_slot[e*7 +: 7])
            );
        end
    endgenerate

    // Byte-class map
    spt_class_map #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_class_map (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .byte_in   (byte_out),
        .class_out (class_out),
        .wr_en     (class_wr_en),
        .wr_base   (class_wr_base),
        .wr_data   (class_wr_data),
        .rd_base   (class_rd_base),
        .rd_data   (class_rd_data)
    );

    // End-state broadcast
    spt_handoff #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_handoff (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .end_valid (end_valid),
        .end_flow  (end_flow),
        .end_state (end_state),
        .end_seq   (end_seq),
        .ho_valid  (ho_valid),
        .ho_flow   (ho_flow),
        .ho_state  (ho_state),
        .ho_seq    (ho_seq)
    );

    // Ordering core buses
    wire         dp_valid;
    wire         dp_ready;
    wire [9:0]   dp_flow;
    wire         dp_fresh;
    wire         du_seq_we;
    wire [31:0]  du_seq;
    wire         du_state_we;
    wire [7:0]   du_head;
    wire [3:0]   du_count;
    wire [8:0]   du_near;
    wire         du_due;
    wire         du_rescan;
    wire         cd_valid;
    wire [4:0]   cd_tag;
    wire [7:0]   cd_state;
    wire         rs_valid;
    wire         rs_ready;
    wire         rs_write;
    wire [9:0]   rs_flow;
    wire [31:0]  rs_seq;
    wire [7:0]   rs_state;
    wire [7:0]   rs_head;
    wire [3:0]   rs_count;
    wire [8:0]   rs_near;
    wire         rs_armed;
    wire         rs_rescan;
    wire         rl_valid;
    wire [9:0]   rl_flow;
    wire         fc_valid;
    wire [2:0]   fc_kind;
    wire [9:0]   fc_flow;
    wire [31:0]  fc_seq;
    wire [7:0]   fc_state;
    wire [7:0]   fc_head;
    wire [3:0]   fc_count;
    wire [8:0]   fc_near;
    wire         fc_armed;
    wire         fc_due;
    wire         fc_rescan;
    wire         al_valid;
    wire [7:0]   al_ptr;
    wire [2:0]   al_count;
    wire         al_exhausted;
    wire         al_take;
    wire         wq_valid;
    wire [9:0]   wq_flow;
    wire [2:0]   wq_reason;
    wire [31:0]  wq_seq;
    wire [3:0]   wq_count;
    wire [9:0]   bq_flow;
    wire         bq_busy;
    wire         ctx_idle;
    wire         resolve_idle;
    wire         out_idle;
    wire         old_drop;
    wire         rq_drop;
    wire         cfg_valid;
    wire         cfg_ready;
    wire [6:0]   cfg_slot;
    wire [6:0]   cfg_len;
    wire         cfg_done;
    wire         fw_valid;
    wire [9:0]   fw_flow;
    wire [31:0]  fw_seq;
    wire [7:0]   fw_state;
    wire         fw_armed;
    wire         fr_valid;
    wire [9:0]   fr_flow;
    wire         fr_done;
    wire [46:0]  fr_data;
    wire         stale_all;
    wire         rm_valid;
    wire         rm_ready;
    wire [9:0]   rm_flow;
    wire [31:0]  rm_seq;
    wire [7:0]   rm_state;

    // Flow context
    spt_flow_ctx #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_flow_ctx (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .sweeping    (sweeping),
        .idle        (ctx_idle),
        .dp_valid    (dp_valid),
        .dp_ready    (dp_ready),
        .dp_flow       (dp_flow),
        .dp_fresh      (dp_fresh),
        .dp_fresh_flow (cell_flow),
        .du_seq_we   (du_seq_we),
        .du_seq      (du_seq),
        .du_state_we (du_state_we),
        .du_head     (du_head),
        .du_count    (du_count),
        .du_near     (du_near),
        .du_due      (du_due),
        .du_rescan   (du_rescan),
        .cmp_valid   (cmp_valid),
        .cmp_ready   (cmp_ready),
        .cmp_flow    (cmp_flow),
        .cmp_state   (cmp_state),
        .cmp_tag     (cmp_tag),
        .cmp_count   (cmp_count),
        .cd_valid    (cd_valid),
        .cd_tag      (cd_tag),
        .cd_state    (cd_state),
        .rs_valid    (rs_valid),
        .rs_ready    (rs_ready),
        .rs_write    (rs_write),
        .rs_flow     (rs_flow),
        .rs_seq      (rs_seq),
        .rs_state    (rs_state),
        .rs_head     (rs_head),
        .rs_count    (rs_count),
        .rs_near     (rs_near),
        .rs_armed    (rs_armed),
        .rs_rescan   (rs_rescan),
        .rl_valid    (rl_valid),
        .rl_flow     (rl_flow),
        .fr_valid    (fr_valid),
        .fr_flow     (fr_flow),
        .fr_done     (fr_done),
        .fr_data     (fr_data),
        .fc_valid    (fc_valid),
        .fc_kind     (fc_kind),
        .fc_flow     (fc_flow),
        .fc_seq      (fc_seq),
        .fc_state    (fc_state),
        .fc_head     (fc_head),
        .fc_count    (fc_count),
        .fc_near     (fc_near),
        .fc_armed    (fc_armed),
        .fc_due      (fc_due),
        .fc_rescan   (fc_rescan)
    );

    // Dispatcher
    spt_dispatch #(
        .NUM_ENGINES (NUM_ENGINES),
        .ENGINE_BITS (ENGINE_BITS)
    ) u_dispatch (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cell_valid   (cell_valid),
        .cell_ready   (cell_ready),
        .cell_cfg     (cell_cfg),
        .cell_flow    (cell_flow),
        .cell_seq     (cell_seq),
        .cell_len     (cell_len),
        .cell_slot    (cell_slot),
        .free_en      (free_en[NUM_ENGINES]),
        .free_slot    (free_slot[NUM_ENGINES*7 +: 7]),
        .old_drop     (old_drop),
        .rq_drop      (rq_drop),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_slot    (desc_slot),
        .desc_flow    (desc_flow),
        .desc_seq     (desc_seq),
        .desc_first   (desc_first),
        .desc_last    (desc_last),
        .desc_early   (desc_early),
        .desc_src     (desc_src),
        .desc_state   (desc_state),
        .desc_from    (desc_from),
        .desc_rec     (desc_rec),
        .desc_next    (desc_next),
        .act_valid    (act_valid),
        .act_left     (act_left),
        .act_retire   (act_retire),
        .nxt_valid    (nxt_valid),
        .nxt2_valid   (nxt2_valid),
        .engine_idle  (engine_idle),
        .cmp_taken    (cmp_valid & cmp_ready),
        .cmp_tag      (cmp_tag),
        .cmp_count    (cmp_count),
        .rec_taken    (rec_valid & rec_ready),
        .cd_valid     (cd_valid),
        .cd_tag       (cd_tag),
        .cd_state     (cd_state),
        .dp_valid     (dp_valid),
        .dp_ready     (dp_ready),
        .dp_flow      (dp_flow),
        .dp_fresh     (dp_fresh),
        .fc_seq       (fc_seq),
        .fc_state     (fc_state),
        .fc_head      (fc_head),
        .fc_count     (fc_count),
        .fc_near      (fc_near),
        .fc_armed     (fc_armed),
        .fc_due       (fc_due),
        .fc_rescan    (fc_rescan),
        .du_seq_we    (du_seq_we),
        .du_seq       (du_seq),
        .du_state_we  (du_state_we),
        .du_head      (du_head),
        .du_count     (du_count),
        .du_near      (du_near),
        .du_due       (du_due),
        .du_rescan    (du_rescan),
        .al_valid     (al_valid),
        .al_ptr       (al_ptr),
        .al_count     (al_count),
        .al_exhausted (al_exhausted),
        .al_take      (al_take),
        .wq_valid     (wq_valid),
        .wq_flow      (wq_flow),
        .wq_reason    (wq_reason),
        .wq_seq       (wq_seq),
        .wq_count     (wq_count),
        .bq_flow      (bq_flow),
        .bq_busy      (bq_busy),
        .rl_valid     (rl_valid),
        .rl_flow      (rl_flow),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .cfg_slot     (cfg_slot),
        .cfg_len      (cfg_len),
        .cfg_done     (cfg_done),
        .ctx_idle     (ctx_idle),
        .resolve_idle (resolve_idle),
        .out_idle     (out_idle),
        .idle         ()
    );

    // Resolve
    spt_resolve #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_resolve (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .port_rst_n   (core_rst_n),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready),
        .rec_ptr      (rec_ptr),
        .rec_data     (rec_data),
        .al_valid     (al_valid),
        .al_ptr       (al_ptr),
        .al_count     (al_count),
        .al_exhausted (al_exhausted),
        .al_take      (al_take),
        .wq_valid     (wq_valid),
        .wq_flow      (wq_flow),
        .wq_reason    (wq_reason),
        .wq_seq       (wq_seq),
        .wq_count     (wq_count),
        .bq_flow      (bq_flow),
        .bq_busy      (bq_busy),
        .rs_valid     (rs_valid),
        .rs_ready     (rs_ready),
        .rs_write     (rs_write),
        .rs_flow      (rs_flow),
        .rs_seq       (rs_seq),
        .rs_state     (rs_state),
        .rs_head      (rs_head),
        .rs_count     (rs_count),
        .rs_near      (rs_near),
        .rs_armed     (rs_armed),
        .rs_rescan    (rs_rescan),
        .rl_valid     (rl_valid),
        .fc_valid     (fc_valid),
        .fc_kind      (fc_kind),
        .fc_seq       (fc_seq),
        .fc_state     (fc_state),
        .fc_head      (fc_head),
        .fc_count     (fc_count),
        .fc_armed     (fc_armed),
        .fw_valid     (fw_valid),
        .fw_flow      (fw_flow),
        .fw_seq       (fw_seq),
        .fw_state     (fw_state),
        .fw_armed     (fw_armed),
        .stale_all    (stale_all),
        .cand_count   (cand_count),
        .cand_states  (cand_states),
        .rq_valid     (rq_valid),
        .rq_ready     (rq_ready),
        .rq_flow      (rq_flow),
        .rq_seq       (rq_seq),
        .rq_state     (rq_state),
        .rq_reason    (rq_reason),
        .rm_valid     (rm_valid),
        .rm_ready     (rm_ready),
        .rm_flow      (rm_flow),
        .rm_seq       (rm_seq),
        .rm_state     (rm_state),
        .idle         (resolve_idle)
    );

    // Configuration
    wire        cr_valid;
    wire        cr_ready;
    wire [71:0] cr_data;

    spt_config #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_config (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cfg_valid     (cfg_valid),
        .cfg_ready     (cfg_ready),
        .cfg_slot      (cfg_slot),
        .cfg_len       (cfg_len),
        .cfg_done      (cfg_done),
        .rd_req        (rd_req[NUM_ENGINES]),
        .rd_addr       (rd_addr[NUM_ENGINES*9 +: 9]),
        .rd_gnt        (rd_gnt[NUM_ENGINES]),
        .rd_valid      (rd_valid[NUM_ENGINES]),
        .rd_data       (read_data[NUM_ENGINES*128 +: 128]),
        .free_en       (free_en[NUM_ENGINES+1]),
        .free_slot     (free_slot[(NUM_ENGINES+1)*7 +: 7]),
        .class_wr_en   (class_wr_en),
        .class_wr_base (class_wr_base),
        .class_wr_data (class_wr_data),
        .class_rd_base (class_rd_base),
        .class_rd_data (class_rd_data),
        .tw_en         (tw_en),
        .tw_addr       (tw_addr),
        .tw_data       (tw_data),
        .tr_en         (tr_en),
        .tr_addr       (tr_addr),
        .tr_valid      (tr_valid),
        .tr_data       (tr_data),
        .accept_first  (accept_first),
        .cand_states   (cand_states),
        .cand_count    (cand_count),
        .stale_all     (stale_all),
        .fw_valid      (fw_valid),
        .fw_flow       (fw_flow),
        .fw_seq        (fw_seq),
        .fw_state      (fw_state),
        .fw_armed      (fw_armed),
        .fr_valid      (fr_valid),
        .fr_flow       (fr_flow),
        .fr_done       (fr_done),
        .fr_data       (fr_data),
        .hdr_err       (hdr_err),
        .old_drop      (old_drop),
        .rq_drop       (rq_drop),
        .cr_valid      (cr_valid),
        .cr_ready      (cr_ready),
        .cr_data       (cr_data)
    );

    // Match output
    wire        fifo_write;
    wire [71:0] fifo_data;
    wire        fifo_full;

    spt_match_out #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_match_out (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .m_valid    (m_valid),
        .m_ready    (m_ready),
        .m_flow     (m_flow),
        .m_seq      (m_seq),
        .m_state    (m_state),
        .rm_valid   (rm_valid),
        .rm_ready   (rm_ready),
        .rm_flow    (rm_flow),
        .rm_seq     (rm_seq),
        .rm_state   (rm_state),
        .cr_valid   (cr_valid),
        .cr_ready   (cr_ready),
        .cr_data    (cr_data),
        .fifo_write (fifo_write),
        .fifo_data  (fifo_data),
        .fifo_full  (fifo_full),
        .idle       (out_idle)
    );

    spt_async_fifo u_fifo (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .port_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .wr_en         (fifo_write),
        .wr_data       (fifo_data),
        .full          (fifo_full),
        .ev_clk        (ev_clk),
        .ev_rst_n      (ev_internal_rst_n),
        .ev_port_rst_n (ev_rst_n),
        .match_valid   (match_valid),
        .match_ready   (match_ready),
        .match_data    (match_data)
    );

endmodule
