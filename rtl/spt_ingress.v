// Cell ingress and cell buffer. Beats are registered at the port, checked
// against the cell header, and written two at a time as 128-bit words into a
// slot of the two-bank buffer. A cell's descriptor is queued once its last
// word is written. The engines and the configuration unit read words through
// a round-robin arbiter per bank, and a write always wins its bank.
module spt_ingress #(
    parameter NUM_ENGINES = 8
) (
    input                             clk,
    input                             rst_n,
    input                             scan_en,
    input                             port_rst_n,
    input                             hold,

    input                             in_valid,
    output reg                        in_ready,
    input                             in_sop,
    input                             in_eop,
    input                             in_cfg,
    input  [9:0]                      in_flow,
    input  [31:0]                     in_seq,
    input  [6:0]                      in_len,
    input  [63:0]                     in_data,

    output                            cell_valid,
    input                             cell_ready,
    output                            cell_cfg,
    output [9:0]                      cell_flow,
    output [31:0]                     cell_seq,
    output [6:0]                      cell_len,
    output [6:0]                      cell_slot,

    input  [NUM_ENGINES+1:0]          free_en,
    input  [(NUM_ENGINES+2)*7-1:0]    free_slot,

    input  [NUM_ENGINES:0]            rd_req,
    input  [NUM_ENGINES:0]            rd_urgent,
    input  [(NUM_ENGINES+1)*9-1:0]    rd_addr,
    output [NUM_ENGINES:0]            rd_gnt,
    output [NUM_ENGINES:0]            rd_valid,
    output reg [127:0]                rd_data0,
    output reg [127:0]                rd_data1,

    output reg                        hdr_err
);

    localparam READERS = NUM_ENGINES + 1;

    // lowest set bit of a byte
    function [2:0] lowest8;
        input [7:0] bits;
        begin
            casez (bits)
                8'b???????1: lowest8 = 3'd0;
                8'b??????10: lowest8 = 3'd1;
                8'b?????100: lowest8 = 3'd2;
                8'b????1000: lowest8 = 3'd3;
                8'b???10000: lowest8 = 3'd4;
                8'b??100000: lowest8 = 3'd5;
                8'b?1000000: lowest8 = 3'd6;
                default:     lowest8 = 3'd7;
            endcase
        end
    endfunction

    // first free slot of a bank, {found, index}
    function [6:0] first_free;
        input [63:0] map;
        integer g;
        reg [7:0] group_any;
        reg [23:0] group_low;
        reg [2:0] group;
        begin
            for (g = 0; g < 8; g = g + 1) begin
                group_any[g] = |map[8*g +: 8];
                group_low[3*g +: 3] = lowest8(map[8*g +: 8]);
            end
            group = lowest8(group_any);
            first_free = {|group_any, group, group_low[3*group +: 3]};
        end
    endfunction

    // port register
    wire accept = in_valid && in_ready && port_rst_n;

    reg        beat_valid;
    reg        beat_sop;
    reg        beat_eop;
    reg        beat_cfg;
    reg [9:0]  beat_flow;
    reg [31:0] beat_seq;
    reg [6:0]  beat_len;
    reg [63:0] beat_data;

    wire beat_clk;

    spt_clock_gate beat_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gclk        (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_sop <= in_sop;
        beat_eop <= in_eop;
        beat_cfg <= in_cfg;
        beat_flow <= in_flow;
        beat_seq <= in_seq;
        beat_len <= in_len;
        beat_data <= in_data;
    end

    // open cell
    reg        open;
    reg [2:0]  beat_index;
    reg [2:0]  last_index;
    reg        cur_cfg;
    reg [9:0]  cur_flow;
    reg [31:0] cur_seq;
    reg [6:0]  cur_len;
    reg [6:0]  cur_slot;
    reg [63:0] staged;

    // slot candidates, one per bank
    reg [63:0] free0;
    reg [63:0] free1;
    reg [7:0]  free_count;
    reg [5:0]  cand0;
    reg [5:0]  cand1;
    reg        cand0_valid;
    reg        cand1_valid;
    reg        last_bank;

    wire       use_bank1 = last_bank ? !cand0_valid : cand1_valid;
    wire [6:0] new_slot = use_bank1 ? {cand1, 1'b1} : {cand0, 1'b0};

    // header checks
    wire       sop = beat_valid && beat_sop;
    wire       cont = beat_valid && !beat_sop;
    wire [6:0] len_less = beat_len - 7'd1;
    wire       len_bad = (beat_len == 7'd0) || (beat_len > 7'd64);
    wire       sop_single = len_less[5:3] == 3'd0;
    wire       sop_ok = sop && !len_bad && (beat_eop == sop_single);
    wire       sop_bad = sop && !sop_ok;
    wire       old_drop = sop && open;
    wire       stray = cont && !open;
    wire       cont_last = beat_index == last_index;
    wire       cont_ok = cont && open && (beat_eop == cont_last);
    wire       cont_bad = cont && open && !cont_ok;

    wire       alloc = sop_ok;
    wire       take0 = alloc && !use_bank1;
    wire       take1 = alloc && use_bank1;
    wire       drop_free = old_drop || cont_bad;
    wire [1:0] err_count = {1'b0, old_drop} + {1'b0, sop_bad} + {1'b0, stray} + {1'b0, cont_bad};

    // word write
    wire [6:0]   wr_slot = sop ? new_slot : cur_slot;
    wire [2:0]   wr_index = sop ? 3'd0 : beat_index;
    wire         wr_last = sop ? beat_eop : cont_last;
    wire         good_beat = sop_ok || cont_ok;
    wire         push = good_beat && wr_last;

    // The write waits for no header check, to keep the bank busy signal
    // early for the read grants. A bad sop beat lands in the free candidate
    // slot and a bad continuation beat in its own dropped slot. A stray beat
    // never writes, because cur_slot may already hold another cell.
    wire         cell_beat = sop || (cont && open);
    wire         write = cell_beat && (wr_index[0] || wr_last);
    wire         stage = cell_beat && !wr_index[0] && !wr_last;
    wire         write0 = write && !wr_slot[0];
    wire         write1 = write && wr_slot[0];
    wire [7:0]   wr_addr = {wr_slot[6:1], wr_index[2:1]};
    wire [127:0] wr_data = wr_index[0] ? {beat_data, staged} : {64'd0, beat_data};

    wire stage_clk;
    wire cur_clk;

    spt_clock_gate stage_gate (
        .clk         (clk),
        .enable      (stage),
        .test_enable (scan_en),
        .gclk        (stage_clk)
    );

    spt_clock_gate cur_gate (
        .clk         (clk),
        .enable      (alloc),
        .test_enable (scan_en),
        .gclk        (cur_clk)
    );

    always @(posedge stage_clk) begin
        staged <= beat_data;
    end

    always @(posedge cur_clk) begin
        cur_cfg <= beat_cfg;
        cur_flow <= beat_flow;
        cur_seq <= beat_seq;
        cur_len <= beat_len;
        cur_slot <= new_slot;
        last_index <= len_less[5:3];
    end

    // Slot frees. An engine frees its slot in the cycle after the grant of
    // its last read, and a bank grants one read a cycle, so at most one engine
    // frees a slot of each bank in any cycle. We merge the engine frees of a
    // bank before one decoder. The dispatcher, the configuration unit and a
    // dropped cell can free at any time and keep their own decoders.
    function [6:0] engine_free;
        input [NUM_ENGINES-1:0]   enable;
        input [NUM_ENGINES*7-1:0] slots;
        input                     bank;
        integer k;
        begin
            engine_free = 7'd0;
            for (k = 0; k < NUM_ENGINES; k = k + 1) begin
                if (enable[k] && (slots[7*k] == bank)) begin
                    engine_free = engine_free | {1'b1, slots[7*k+1 +: 6]};
                end
            end
        end
    endfunction

    // one-hot slot of a bank, decoded as two groups of eight
    function [63:0] slot_hot;
        input       enable;
        input [5:0] index;
        integer k;
        reg [7:0] high;
        reg [7:0] low;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                high[k] = enable && (index[5:3] == k);
                low[k] = index[2:0] == k;
            end
            for (k = 0; k < 64; k = k + 1) begin
                slot_hot[k] = high[k/8] && low[k%8];
            end
        end
    endfunction

    function [63:0] slot_bit;
        input       enable;
        input [6:0] slot;
        input       bank;
        begin
            slot_bit = slot_hot(enable && (slot[0] == bank), slot[6:1]);
        end
    endfunction

    wire [6:0]  engine_free0 = engine_free(free_en[NUM_ENGINES-1:0], free_slot[NUM_ENGINES*7-1:0], 1'b0);
    wire [6:0]  engine_free1 = engine_free(free_en[NUM_ENGINES-1:0], free_slot[NUM_ENGINES*7-1:0], 1'b1);
    wire        dispatch_free = free_en[NUM_ENGINES];
    wire [6:0]  dispatch_slot = free_slot[NUM_ENGINES*7 +: 7];
    wire        config_free = free_en[NUM_ENGINES+1];
    wire [6:0]  config_slot = free_slot[(NUM_ENGINES+1)*7 +: 7];

    wire [63:0] engine_freed0 = slot_hot(engine_free0[6], engine_free0[5:0]);
    wire [63:0] engine_freed1 = slot_hot(engine_free1[6], engine_free1[5:0]);
    wire [63:0] other_freed0 = slot_bit(dispatch_free, dispatch_slot, 1'b0) | slot_bit(config_free, config_slot, 1'b0) | slot_bit(drop_free, cur_slot, 1'b0);
    wire [63:0] other_freed1 = slot_bit(dispatch_free, dispatch_slot, 1'b1) | slot_bit(config_free, config_slot, 1'b1) | slot_bit(drop_free, cur_slot, 1'b1);
    wire [63:0] freed0 = engine_freed0 | other_freed0;
    wire [63:0] freed1 = engine_freed1 | other_freed1;
    wire [3:0]  freed_count = {3'd0, engine_free0[6]} + {3'd0, engine_free1[6]} + {3'd0, dispatch_free} + {3'd0, config_free} + {3'd0, drop_free};

    // The candidate of a bank is taken out of the search in the cycle that
    // uses it, so two cells in a row never get the same slot. Both searches
    // run in parallel because the header check decides late. Slots freed in
    // this cycle join the search one cycle later.
    wire [63:0] cand0_hot = slot_hot(1'b1, cand0);
    wire [63:0] cand1_hot = slot_hot(1'b1, cand1);
    wire [63:0] taken0 = take0 ? cand0_hot : 64'd0;
    wire [63:0] taken1 = take1 ? cand1_hot : 64'd0;
    wire [6:0]  search0_all = first_free(free0);
    wire [6:0]  search1_all = first_free(free1);
    wire [6:0]  search0_rest = first_free(free0 & ~cand0_hot);
    wire [6:0]  search1_rest = first_free(free1 & ~cand1_hot);
    wire [6:0]  search0 = take0 ? search0_rest : search0_all;
    wire [6:0]  search1 = take1 ? search1_rest : search1_all;

    // descriptor queue
    wire [8*57-1:0] queue;
    reg [2:0]  queue_wr;
    reg [2:0]  queue_rd;
    reg [3:0]  queue_count;
    reg [3:0]  reserved;

    wire [56:0] push_desc = sop ? {beat_cfg, beat_flow, beat_seq, beat_len, new_slot} : {cur_cfg, cur_flow, cur_seq, cur_len, cur_slot};
    wire        pop = cell_valid && cell_ready;

    // The head is a register of its own, loaded each cycle with the entry
    // that heads the queue after the clock (the descriptor written in the
    // same cycle where that is the one), so that the dispatcher and the flow
    // context read a flop and not the eight-way read of the queue.
    reg  [56:0] head;
    wire [2:0]  queue_rd_pop = queue_rd + 3'd1;
    wire [56:0] head_hold = (push && (queue_wr == queue_rd)) ? push_desc : queue[queue_rd*57 +: 57];
    wire [56:0] head_pop = (push && (queue_wr == queue_rd_pop)) ? push_desc : queue[queue_rd_pop*57 +: 57];
    wire [56:0] head_reset = (push && (queue_wr == 3'd0)) ? push_desc : queue[56:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= head_reset;
        end else if (pop) begin
            head <= head_pop;
        end else begin
            head <= head_hold;
        end
    end

    assign cell_valid = queue_count != 4'd0;
    assign cell_cfg = head[56];
    assign cell_flow = head[55:46];
    assign cell_seq = head[45:14];
    assign cell_len = head[13:7];
    assign cell_slot = head[6:0];

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : queue_entry
            wire entry_clk;
            reg [56:0] entry;

            spt_clock_gate entry_gate (
                .clk         (clk),
                .enable      (push && (queue_wr == q)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_desc;
            end

            assign queue[57*q +: 57] = entry;
        end
    endgenerate

    // Double header errors (an open cell cut by a sop whose own header is
    // bad) are counted one a cycle, so in_ready drops until the backlog is out.
    reg  [1:0] err_backlog;
    wire [2:0] err_total = {1'b0, err_backlog} + {1'b0, err_count};
    wire [2:0] err_left = err_total - {2'd0, err_total != 3'd0};

    // in_ready covers a sop in the registered beat and one more in the
    // next cycle, so it needs two free slots and two free queue places.
    wire slots_ok = (free_count - {7'd0, alloc}) >= 8'd2;
    wire queue_ok = (reserved + {3'd0, alloc}) <= 4'd6;

    // The reset port comes last, because it arrives at half the period. The
    // keep stops synthesis from sharing the AND with the FIFO's reset logic.
    (* keep *) wire ready_inside = rst_n && !hold && slots_ok && queue_ok && (err_left == 3'd0);

    always @(posedge clk) begin
        in_ready <= port_rst_n && ready_inside;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            open <= 1'b0;
            beat_index <= 3'd0;
            free0 <= {64{1'b1}};
            free1 <= {64{1'b1}};
            free_count <= 8'd128;
            cand0 <= 6'd0;
            cand1 <= 6'd0;
            cand0_valid <= 1'b1;
            cand1_valid <= 1'b1;
            last_bank <= 1'b1;
            queue_wr <= 3'd0;
            queue_rd <= 3'd0;
            queue_count <= 4'd0;
            reserved <= 4'd0;
            err_backlog <= 2'd0;
            hdr_err <= 1'b0;
        end else begin
            beat_valid <= accept;

            if (sop) begin
                open <= sop_ok && !beat_eop;
                beat_index <= 3'd1;
            end else if (cont_ok) begin
                open <= !cont_last;
                beat_index <= beat_index + 3'd1;
            end else if (cont_bad) begin
                open <= 1'b0;
            end

            free0 <= (free0 & ~taken0) | freed0;
            free1 <= (free1 & ~taken1) | freed1;
            free_count <= free_count + {4'd0, freed_count} - {7'd0, alloc};
            cand0 <= search0[5:0];
            cand1 <= search1[5:0];
            cand0_valid <= search0[6];
            cand1_valid <= search1[6];
            if (alloc) begin
                last_bank <= use_bank1;
            end

            queue_wr <= queue_wr + {2'd0, push};
            queue_rd <= queue_rd + {2'd0, pop};
            queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
            reserved <= reserved + {3'd0, alloc} - {3'd0, drop_free} - {3'd0, pop};

            err_backlog <= err_left[1:0];
            hdr_err <= err_total != 3'd0;
        end
    end

    // read arbiters
    wire [READERS-1:0] want0;
    wire [READERS-1:0] want1;
    reg  [READERS-1:0] after0;
    reg  [READERS-1:0] after1;

    genvar r;
    generate
        for (r = 0; r < READERS; r = r + 1) begin : reader
            assign want0[r] = rd_req[r] && !rd_addr[9*r+2];
            assign want1[r] = rd_req[r] && rd_addr[9*r+2];
        end
    endgenerate

    function [READERS-1:0] round_robin;
        input [READERS-1:0] request;
        input [READERS-1:0] after;
        reg   [READERS-1:0] upper;
        begin
            upper = request & after;
            if (|upper) begin
                round_robin = upper & (~upper + 1'b1);
            end else begin
                round_robin = request & (~request + 1'b1);
            end
        end
    endfunction

    // Urgent reads go first, each bank in its own round robin.
    wire [READERS-1:0] urgent0 = want0 & rd_urgent;
    wire [READERS-1:0] urgent1 = want1 & rd_urgent;
    wire [READERS-1:0] pick0 = |urgent0 ? urgent0 : want0;
    wire [READERS-1:0] pick1 = |urgent1 ? urgent1 : want1;
    wire [READERS-1:0] grant0 = write0 ? {READERS{1'b0}} : round_robin(pick0, after0);
    wire [READERS-1:0] grant1 = write1 ? {READERS{1'b0}} : round_robin(pick1, after1);
    wire               read0 = |grant0;
    wire               read1 = |grant1;

    assign rd_gnt = grant0 | grant1;

    function [7:0] granted_addr;
        input [READERS-1:0]   grant;
        input [READERS*9-1:0] addr;
        integer k;
        begin
            granted_addr = 8'd0;
            for (k = 0; k < READERS; k = k + 1) begin
                if (grant[k]) begin
                    granted_addr = granted_addr | {addr[9*k+3 +: 6], addr[9*k +: 2]};
                end
            end
        end
    endfunction

    wire [7:0] read_addr0 = granted_addr(grant0, rd_addr);
    wire [7:0] read_addr1 = granted_addr(grant1, rd_addr);

    reg [READERS-1:0] grant_d1;
    reg [READERS-1:0] grant_d2;
    reg               read0_d1;
    reg               read1_d1;

    always @(posedge clk) begin
        if (!rst_n) begin
            after0 <= {READERS{1'b0}};
            after1 <= {READERS{1'b0}};
            grant_d1 <= {READERS{1'b0}};
            grant_d2 <= {READERS{1'b0}};
            read0_d1 <= 1'b0;
            read1_d1 <= 1'b0;
        end else begin
            if (read0) begin
                after0 <= ~((grant0 << 1) - {{(READERS-1){1'b0}}, 1'b1});
            end
            if (read1) begin
                after1 <= ~((grant1 << 1) - {{(READERS-1){1'b0}}, 1'b1});
            end
            grant_d1 <= rd_gnt;
            grant_d2 <= grant_d1;
            read0_d1 <= read0;
            read1_d1 <= read1;
        end
    end

    assign rd_valid = grant_d2;

    // buffer banks, slot bit 0 selects the bank
    wire [127:0] bank0_out;
    wire [127:0] bank1_out;

    spt_ram_256x128 bank0 (
        .clk   (clk),
        .ce    (write0 || read0),
        .we    (write0),
        .addr  (write0 ? wr_addr : read_addr0),
        .wdata (wr_data),
        .rdata (bank0_out)
    );

    spt_ram_256x128 bank1 (
        .clk   (clk),
        .ce    (write1 || read1),
        .we    (write1),
        .addr  (write1 ? wr_addr : read_addr1),
        .wdata (wr_data),
        .rdata (bank1_out)
    );

    wire data0_clk;
    wire data1_clk;

    spt_clock_gate data0_gate (
        .clk         (clk),
        .enable      (read0_d1),
        .test_enable (scan_en),
        .gclk        (data0_clk)
    );

    spt_clock_gate data1_gate (
        .clk         (clk),
        .enable      (read1_d1),
        .test_enable (scan_en),
        .gclk        (data1_clk)
    );

    always @(posedge data0_clk) begin
        rd_data0 <= bank0_out;
    end

    always @(posedge data1_clk) begin
        rd_data1 <= bank1_out;
    end

endmodule
