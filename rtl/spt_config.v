// Configuration unit: runs one configuration cell at a time.
// The dispatcher hands over a cell only when the block is idle. We read the
// command word from the cell buffer, check opcode and length, read the data
// words that the command needs, carry it out and send its responses to the
// match output one word at a time. The slot is freed and the dispatcher
// released at the end. The unit also keeps the parameters and the counters.
module spt_config #(
    parameter NUM_ENGINES = 8
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,

    input                          cfg_valid,
    output                         cfg_ready,
    input  [6:0]                   cfg_slot,
    input  [6:0]                   cfg_len,
    output                         cfg_done,

    output                         rd_req,
    output [8:0]                   rd_addr,
    input                          rd_gnt,
    input                          rd_valid,
    input  [127:0]                 rd_data,

    output                         free_en,
    output [6:0]                   free_slot,

    output                         class_wr_en,
    output [7:0]                   class_wr_base,
    output [39:0]                  class_wr_data,
    output [7:0]                   class_rd_base,
    input  [39:0]                  class_rd_data,

    output                         tw_en,
    output [7:0]                   tw_addr,
    output [255:0]                 tw_data,
    output [NUM_ENGINES-1:0]       tr_en,
    output [7:0]                   tr_addr,
    input  [NUM_ENGINES-1:0]       tr_valid,
    input  [NUM_ENGINES*256-1:0]   tr_data,

    output reg [7:0]               accept_first,
    output reg [31:0]              cand_states,
    output reg [2:0]               cand_count,
    output                         stale_all,

    output                         fw_valid,
    output [9:0]                   fw_flow,
    output [31:0]                  fw_seq,
    output [7:0]                   fw_state,
    output                         fw_armed,
    output                         fr_valid,
    output [9:0]                   fr_flow,
    input                          fr_done,
    input  [46:0]                  fr_data,

    input                          hdr_err,
    input                          old_drop,
    input                          rq_drop,

    output reg                     cr_valid,
    input                          cr_ready,
    output [71:0]                  cr_data
);

    // Opcodes
    localparam [3:0] CLASS_WRITE   = 4'd1;
    localparam [3:0] CLASS_READ    = 4'd2;
    localparam [3:0] ROW_WRITE     = 4'd3;
    localparam [3:0] ROW_READ      = 4'd4;
    localparam [3:0] CAND_WRITE    = 4'd5;
    localparam [3:0] ACCEPT_WRITE  = 4'd6;
    localparam [3:0] PARAM_READ    = 4'd7;
    localparam [3:0] FLOW_WRITE    = 4'd8;
    localparam [3:0] FLOW_READ     = 4'd9;
    localparam [3:0] COUNTER_READ  = 4'd10;
    localparam [3:0] COUNTER_CLEAR = 4'd11;

    // States
    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] FETCH      = 4'd1;
    localparam [3:0] LOAD       = 4'd2;
    localparam [3:0] CHECK      = 4'd3;
    localparam [3:0] EXECUTE    = 4'd4;
    localparam [3:0] TABLE_READ = 4'd5;
    localparam [3:0] TABLE_WAIT = 4'd6;
    localparam [3:0] FLOW_WAIT  = 4'd7;
    localparam [3:0] RESPOND    = 4'd8;
    localparam [3:0] SEND       = 4'd9;
    localparam [3:0] FINISH     = 4'd10;

    reg  [3:0]   state;
    reg  [6:0]   slot;
    reg  [6:0]   length;
    reg  [1:0]   word_index;
    reg  [2:0]   step;
    reg  [3:0]   opcode;
    reg  [7:0]   tag;
    reg  [10:0]  index;
    reg  [31:0]  immediate;
    reg  [63:0]  data_low;
    reg  [127:0] data_middle;
    reg  [127:0] data_high;
    wire [319:0] data = {data_high, data_middle, data_low};
    reg  [55:0]  response;

    // Length and last data word of each command
    reg [6:0] command_length;
    reg [1:0] last_word;

    always @(*) begin
        case (opcode)
            CLASS_WRITE:   command_length = 7'd48;
            ROW_WRITE:     command_length = 7'd40;
            FLOW_WRITE:    command_length = 7'd16;
            CLASS_READ,
            ROW_READ,
            CAND_WRITE,
            ACCEPT_WRITE,
            PARAM_READ,
            FLOW_READ,
            COUNTER_READ,
            COUNTER_CLEAR: command_length = 7'd8;
            default:       command_length = 7'd0;
        endcase
    end

    always @(*) begin
        case (opcode)
            CLASS_WRITE: last_word = 2'd2;
            ROW_WRITE:   last_word = 2'd2;
            default:     last_word = 2'd0;
        endcase
    end

    // An unknown opcode has length 0, which no cell has.
    wire command_error = command_length != length;

    // Control
    wire multi_word = opcode == CLASS_READ || opcode == ROW_READ;
    wire last_step = !multi_word || step == 3'd7;
    localparam [3:0] ENGINE_COUNT = NUM_ENGINES;

    wire table_engine_ok = {1'b0, index[10:8]} < ENGINE_COUNT;
    reg  table_valid;

    // The picked word is registered at its engine, so the response waits a
    // cycle after the row is read.
    always @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
        end else begin
            table_valid <= (state == TABLE_WAIT) && tr_valid[index[10:8]];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            cr_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (cfg_valid)
                        state <= FETCH;
                end
                FETCH: begin
                    if (rd_gnt)
                        state <= LOAD;
                end
                LOAD: begin
                    if (rd_valid) begin
                        if (word_index == 2'd0)
                            state <= CHECK;
                        else if (word_index == last_word)
                            state <= EXECUTE;
                        else
                            state <= FETCH;
                    end
                end
                CHECK: begin
                    if (command_error)
                        state <= FINISH;
                    else if (last_word != 2'd0)
                        state <= FETCH;
                    else
                        state <= EXECUTE;
                end
                EXECUTE: begin
                    case (opcode)
                        CLASS_WRITE: begin
                            if (step == 3'd7)
                                state <= FINISH;
                        end
                        CLASS_READ,
                        PARAM_READ,
                        COUNTER_READ: state <= RESPOND;
                        ROW_READ:     state <= table_engine_ok ? TABLE_READ : RESPOND;
                        FLOW_READ:    state <= FLOW_WAIT;
                        default:      state <= FINISH;
                    endcase
                end
                TABLE_READ: begin
                    state <= TABLE_WAIT;
                end
                TABLE_WAIT: begin
                    if (table_valid) begin
                        state <= SEND;
                        cr_valid <= 1'b1;
                    end
                end
                FLOW_WAIT: begin
                    if (fr_done) begin
                        state <= SEND;
                        cr_valid <= 1'b1;
                    end
                end
                RESPOND: begin
                    state <= SEND;
                    cr_valid <= 1'b1;
                end
                SEND: begin
                    if (cr_ready) begin
                        cr_valid <= 1'b0;
                        if (last_step)
                            state <= FINISH;
                        else if (opcode == ROW_READ && table_engine_ok)
                            state <= TABLE_READ;
                        else
                            state <= RESPOND;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Cell and word counters
    always @(posedge clk) begin
        if (state == IDLE) begin
            slot <= cfg_slot;
            length <= cfg_len;
            word_index <= 2'd0;
        end else if (state == CHECK) begin
            word_index <= 2'd1;
        end else if (state == LOAD && rd_valid && word_index != 2'd0) begin
            word_index <= word_index + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (state == CHECK)
            step <= 3'd0;
        else if (state == EXECUTE && opcode == CLASS_WRITE)
            step <= step + 3'd1;
        else if (state == SEND && cr_ready)
            step <= step + 3'd1;
    end

    // Cell words
    wire command_clk;
    wire middle_clk;
    wire high_clk;
    wire load_word = state == LOAD && rd_valid;

    spt_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (load_word && word_index == 2'd0),
        .test_enable (scan_en),
        .gclk        (command_clk)
    );

    spt_clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (load_word && word_index == 2'd1),
        .test_enable (scan_en),
        .gclk        (middle_clk)
    );

    spt_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (load_word && word_index == 2'd2),
        .test_enable (scan_en),
        .gclk        (high_clk)
    );

    always @(posedge command_clk) begin
        opcode <= rd_data[3:0];
        tag <= rd_data[15:8];
        index <= rd_data[26:16];
        immediate <= rd_data[63:32];
        data_low <= rd_data[127:64];
    end

    always @(posedge middle_clk) begin
        data_middle <= rd_data;
    end

    always @(posedge high_clk) begin
        data_high <= rd_data;
    end

    // Cell buffer and slot
    assign cfg_ready = state == IDLE;
    assign rd_req = state == FETCH;
    assign rd_addr = {slot, word_index};
    assign free_en = state == FINISH;
    assign free_slot = slot;
    assign cfg_done = state == FINISH;

    // Table and map writes
    wire executing = state == EXECUTE;

    assign class_wr_en = executing && opcode == CLASS_WRITE;
    assign class_wr_base = {index[1:0], step, 3'd0};
    assign class_wr_data = data[40*step +: 40];
    assign class_rd_base = {index[1:0], step, 3'd0};

    assign tw_en = executing && opcode == ROW_WRITE;
    assign tw_addr = index[7:0];
    assign tw_data = data[255:0];

    assign stale_all = executing && ((opcode == CLASS_WRITE && step == 3'd7) || opcode == ROW_WRITE
                                     || opcode == CAND_WRITE || opcode == ACCEPT_WRITE);

    // Row read
    // The word and engine selects are decoded into flops, because index and
    // step would otherwise fan out to every bit of eight rows from the macro
    // outputs. Both stay unchanged from the read to the response. Each
    // engine's word is picked and registered next to its macro, and the
    // words are ORed into the response in the next cycle, because the rows
    // come from across the die.
    reg  [7:0]             word_pick;
    reg  [NUM_ENGINES-1:0] engine_pick;
    reg  [31:0]            table_word;
    wire [NUM_ENGINES*32-1:0] engine_word;

    always @(posedge clk) begin : row_read_select
        integer w;
        integer k;

        for (w = 0; w < 8; w = w + 1) begin
            word_pick[w] <= step == w;
        end
        for (k = 0; k < NUM_ENGINES; k = k + 1) begin
            engine_pick[k] <= index[10:8] == k;
        end
    end

    genvar e;
    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine
            reg [31:0] word;
            reg [31:0] word_held;
            wire       word_clk;

            always @(*) begin : pick_word
                integer w;

                word = 32'd0;
                for (w = 0; w < 8; w = w + 1) begin
                    word = word | ({32{word_pick[w]}} & tr_data[e*256 + w*32 +: 32]);
                end
            end

            spt_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (tr_valid[e]),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                word_held <= word;
            end

            assign engine_word[e*32 +: 32] = {32{engine_pick[e]}} & word_held;
            assign tr_en[e] = state == TABLE_READ && index[10:8] == e;
        end
    endgenerate

    always @(*) begin : pick_engine
        integer k;

        table_word = 32'd0;
        for (k = 0; k < NUM_ENGINES; k = k + 1) begin
            table_word = table_word | engine_word[k*32 +: 32];
        end
    end

    assign tr_addr = index[7:0];

    // Flow context
    assign fw_valid = executing && opcode == FLOW_WRITE;
    assign fw_flow = index[9:0];
    assign fw_seq = immediate;
    assign fw_state = data[7:0];
    assign fw_armed = data[8];
    assign fr_valid = executing && opcode == FLOW_READ;
    assign fr_flow = index[9:0];

    // Parameters
    always @(posedge clk) begin
        if (!rst_n) begin
            accept_first <= 8'd255;
            cand_states <= 32'd0;
            cand_count <= 3'd1;
        end else if (executing && opcode == CAND_WRITE) begin
            cand_states <= immediate;
            if (index[2:0] == 3'd0)
                cand_count <= 3'd1;
            else if (index[2:0] > 3'd4)
                cand_count <= 3'd4;
            else
                cand_count <= index[2:0];
        end else if (executing && opcode == ACCEPT_WRITE) begin
            accept_first <= immediate[7:0];
        end
    end

    // Counters
    // A clear takes effect at its edge, so events of the same cycle count
    // after it.
    reg  [15:0] header_errors;
    reg  [15:0] old_cells;
    reg  [15:0] rescan_drops;
    wire        counter_clear = executing && opcode == COUNTER_CLEAR;
    wire        config_error = state == CHECK && command_error;
    wire [1:0]  header_events = {1'b0, hdr_err} + {1'b0, config_error};
    wire [16:0] header_sum = {1'b0, counter_clear ? 16'd0 : header_errors} + {15'd0, header_events};
    wire [16:0] old_sum = {1'b0, counter_clear ? 16'd0 : old_cells} + {16'd0, old_drop};
    wire [16:0] rescan_sum = {1'b0, counter_clear ? 16'd0 : rescan_drops} + {16'd0, rq_drop};

    always @(posedge clk) begin
        if (!rst_n) begin
            header_errors <= 16'd0;
            old_cells <= 16'd0;
            rescan_drops <= 16'd0;
        end else begin
            header_errors <= header_sum[16] ? 16'hffff : header_sum[15:0];
            old_cells <= old_sum[16] ? 16'hffff : old_sum[15:0];
            rescan_drops <= rescan_sum[16] ? 16'hffff : rescan_sum[15:0];
        end
    end

    // Responses
    wire       response_clk;
    wire       response_load = (state == TABLE_WAIT && table_valid) || (state == FLOW_WAIT && fr_done)
                               || state == RESPOND;
    reg [55:0] response_next;

    always @(*) begin
        if (state == TABLE_WAIT)
            response_next = {24'd0, table_word};
        else if (state == FLOW_WAIT)
            response_next = {9'd0, fr_data};
        else if (opcode == CLASS_READ)
            response_next = {16'd0, class_rd_data};
        else if (opcode == PARAM_READ)
            response_next = {8'd0, accept_first, 5'd0, cand_count, cand_states};
        else if (opcode == COUNTER_READ)
            response_next = {8'd0, rescan_drops, old_cells, header_errors};
        else
            response_next = 56'd0;
    end

    spt_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gclk        (response_clk)
    );

    always @(posedge response_clk) begin
        response <= response_next;
    end

    assign cr_data = {2'b01, tag, 3'd0, step, response};

endmodule
