// Match output arbiter: engines, resolve and configuration into the match FIFO.
// Every source holds one record until it is taken. A record joins an age
// matrix in the cycle after it is raised, and each cycle the oldest record in
// the matrix is written into the FIFO, so records leave in the order in which
// they were raised. Records raised in the same cycle go by source index.
module spt_match_out #(
    parameter NUM_ENGINES = 8
) (
    input                      clk,
    input                      rst_n,

    input  [NUM_ENGINES-1:0]   m_valid,
    output [NUM_ENGINES-1:0]   m_ready,
    input  [NUM_ENGINES*10-1:0] m_flow,
    input  [NUM_ENGINES*32-1:0] m_seq,
    input  [NUM_ENGINES*8-1:0] m_state,

    input                      rm_valid,
    output                     rm_ready,
    input  [9:0]               rm_flow,
    input  [31:0]              rm_seq,
    input  [7:0]               rm_state,

    input                      cr_valid,
    output                     cr_ready,
    input  [71:0]              cr_data,

    output                     fifo_write,
    output [71:0]              fifo_data,
    input                      fifo_full,

    output                     idle
);

    // Sources: engines, then resolve, then configuration
    localparam SOURCES = NUM_ENGINES + 2;

    wire [SOURCES-1:0]    valid = {cr_valid, rm_valid, m_valid};
    wire [SOURCES*72-1:0] record;

    // Record formats
    genvar i;
    generate
        for (i = 0; i < NUM_ENGINES; i = i + 1) begin : g_engine_record
            assign record[i*72 +: 72] = {2'b00, m_flow[i*10 +: 10], m_seq[i*32 +: 32], m_state[i*8 +: 8], 20'd0};
        end
    endgenerate

    assign record[NUM_ENGINES*72 +: 72] = {2'b00, rm_flow, rm_seq, rm_state, 20'd0};
    assign record[(NUM_ENGINES+1)*72 +: 72] = cr_data;

    // Age matrix
    // One bit per pair i < j, set when record i was raised before record j.
    // A bit is only read while both records are queued.
    localparam PAIRS = SOURCES * (SOURCES - 1) / 2;

    function integer pair_index;
        input integer first;
        input integer second;
        begin
            pair_index = first * (2 * SOURCES - first - 1) / 2 + second - first - 1;
        end
    endfunction

    reg  [SOURCES-1:0]         queued;
    reg  [PAIRS-1:0]           earlier;
    reg  [SOURCES*SOURCES-1:0] older;
    reg  [SOURCES-1:0]         oldest;
    wire [SOURCES-1:0]         arrive = valid & ~queued;
    wire [SOURCES-1:0]         grant;
    integer update_row;
    integer update_column;
    integer pair_row;
    integer pair_column;
    integer grant_row;
    integer grant_column;
    integer select_source;

    always @(posedge clk) begin
        for (update_row = 0; update_row < SOURCES; update_row = update_row + 1) begin
            for (update_column = update_row + 1; update_column < SOURCES; update_column = update_column + 1) begin
                if (arrive[update_column])
                    earlier[pair_index(update_row, update_column)] <= 1'b1;
                else if (arrive[update_row])
                    earlier[pair_index(update_row, update_column)] <= 1'b0;
            end
        end
    end

    always @(*) begin
        for (pair_row = 0; pair_row < SOURCES; pair_row = pair_row + 1) begin
            for (pair_column = 0; pair_column < SOURCES; pair_column = pair_column + 1) begin
                if (pair_row < pair_column)
                    older[pair_row*SOURCES+pair_column] = earlier[pair_index(pair_row, pair_column)];
                else if (pair_row > pair_column)
                    older[pair_row*SOURCES+pair_column] = !earlier[pair_index(pair_column, pair_row)];
                else
                    older[pair_row*SOURCES+pair_column] = 1'b0;
            end
        end
    end

    // Oldest queued record
    always @(*) begin
        for (grant_row = 0; grant_row < SOURCES; grant_row = grant_row + 1) begin
            oldest[grant_row] = queued[grant_row];
            for (grant_column = 0; grant_column < SOURCES; grant_column = grant_column + 1) begin
                if (queued[grant_column] && older[grant_column*SOURCES+grant_row])
                    oldest[grant_row] = 1'b0;
            end
        end
    end

    assign grant = fifo_full ? {SOURCES{1'b0}} : oldest;

    always @(posedge clk) begin
        if (!rst_n)
            queued <= {SOURCES{1'b0}};
        else
            queued <= (queued | arrive) & ~grant;
    end

    // Handshakes
    assign m_ready = grant[NUM_ENGINES-1:0];
    assign rm_ready = grant[NUM_ENGINES];
    assign cr_ready = grant[NUM_ENGINES+1];

    // Record select
    reg [71:0] selected;

    always @(*) begin
        selected = 72'd0;
        for (select_source = 0; select_source < SOURCES; select_source = select_source + 1)
            selected = selected | ({72{oldest[select_source]}} & record[select_source*72 +: 72]);
    end

    assign fifo_write = |grant;
    assign fifo_data = selected;
    assign idle = !(|(valid | queued));

endmodule
