// Match FIFO from core_clk to ev_clk, 16 words of 72 bits.
// The words are flops written on core_clk and read under Gray pointers that
// cross through two-flop synchronizers. A reset of either side flushes the
// FIFO by a handshake: the core side steps a Johnson-coded phase through run,
// stop and clear, and the event side echoes each phase once it has done its
// part, so each pointer is cleared only while the other side is stopped and
// neither side restarts before it has seen both pointers at zero.
module spt_async_fifo (
    input         clk,
    input         rst_n,
    input         port_rst_n,
    input         scan_en,
    input         wr_en,
    input  [71:0] wr_data,
    output        full,

    input         ev_clk,
    input         ev_rst_n,
    input         ev_port_rst_n,
    output        match_valid,
    input         match_ready,
    output [71:0] match_data
);

    // Flush phases, one bit changes per step
    localparam [2:0] RUN_A   = 3'b000;
    localparam [2:0] STOP_A  = 3'b001;
    localparam [2:0] CLEAR_A = 3'b011;
    localparam [2:0] RUN_B   = 3'b111;
    localparam [2:0] STOP_B  = 3'b110;
    localparam [2:0] CLEAR_B = 3'b100;

    // Core side
    reg  [2:0]  phase;
    reg  [2:0]  phase_next;
    reg  [4:0]  wr_bin;
    reg  [4:0]  wr_gray;
    reg         full_reg;
    wire [2:0]  echo_sync;
    wire [4:0]  rd_gray_sync;
    wire        flush_request_sync;

    // Event side
    reg  [2:0]  echo;
    reg  [4:0]  rd_bin;
    reg  [4:0]  rd_gray;
    reg         flush_request;
    reg         flush_request_hold;
    reg         out_valid;
    reg  [71:0] out_data;
    wire [2:0]  phase_sync;
    wire [4:0]  wr_gray_sync;

    // Storage
    wire [16*72-1:0] words;

    // Crossings
    spt_sync #(.WIDTH(5)) u_wr_gray_sync (
        .clk (ev_clk),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    spt_sync #(.WIDTH(3)) u_phase_sync (
        .clk (ev_clk),
        .d   (phase),
        .q   (phase_sync)
    );

    spt_sync #(.WIDTH(5)) u_rd_gray_sync (
        .clk (clk),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    spt_sync #(.WIDTH(3)) u_echo_sync (
        .clk (clk),
        .d   (echo),
        .q   (echo_sync)
    );

    spt_sync #(.WIDTH(1)) u_flush_request_sync (
        .clk (clk),
        .d   (flush_request),
        .q   (flush_request_sync)
    );

    // Core side phase
    // The raw reset port stops the writer in the first reset cycle, which
    // shortens the minimum core reset by one cycle. A core reset puts the
    // phase at STOP_A whatever its value, so that a netlist that starts
    // unknown has a known phase, and then a known echo, after reset. From a
    // B code this changes up to three bits at once, which the event side
    // tolerates (see its echo below). Illegal codes fall back to a stop.
    wire core_in_reset = !port_rst_n || !rst_n;
    wire clear_done = !flush_request_sync && rd_gray_sync == 5'd0;

    always @(*) begin
        if (core_in_reset) begin
            phase_next = STOP_A;
        end else begin
            case (phase)
                RUN_A:   phase_next = flush_request_sync ? STOP_A : RUN_A;
                STOP_A:  phase_next = echo_sync == STOP_A ? CLEAR_A : STOP_A;
                CLEAR_A: phase_next = (clear_done && echo_sync == CLEAR_A) ? RUN_B : CLEAR_A;
                RUN_B:   phase_next = flush_request_sync ? STOP_B : RUN_B;
                STOP_B:  phase_next = echo_sync == STOP_B ? CLEAR_B : STOP_B;
                CLEAR_B: phase_next = (clear_done && echo_sync == CLEAR_B) ? RUN_A : CLEAR_B;
                default: phase_next = STOP_A;
            endcase
        end
    end

    wire wr_clear = (phase == STOP_A || phase == STOP_B) && echo_sync == phase;
    wire next_run = phase_next == RUN_A || phase_next == RUN_B;

    always @(posedge clk) begin
        phase <= phase_next;
    end

    // Write pointer
    wire       write = wr_en && !full_reg;
    wire [4:0] wr_bin_step = wr_bin + 5'd1;
    wire [4:0] wr_gray_step = wr_bin_step ^ (wr_bin_step >> 1);

    always @(posedge clk) begin
        if (wr_clear) begin
            wr_bin <= 5'd0;
            wr_gray <= 5'd0;
        end else if (write) begin
            wr_bin <= wr_bin_step;
            wr_gray <= wr_gray_step;
        end
    end

    // Full flag
    // Computed for the pointer after this cycle's write against the read
    // pointer seen now, which can only be behind, so it errs towards full.
    wire [4:0] rd_gray_wrapped = {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
    wire       full_if_hold = wr_gray == rd_gray_wrapped;
    wire       full_if_write = wr_gray_step == rd_gray_wrapped;

    always @(posedge clk) begin
        if (!next_run)
            full_reg <= 1'b1;
        else if (write)
            full_reg <= full_if_write;
        else
            full_reg <= full_if_hold;
    end

    assign full = full_reg;

    // Word storage
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_word
            reg  [71:0] data;
            wire        word_clk;

            spt_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (write && wr_bin[3:0] == i),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                data <= wr_data;
            end

            assign words[i*72 +: 72] = data;
        end
    endgenerate

    // Event side echo
    // A stop is acknowledged at once, from any echo, and clears the read
    // pointer. Clear and run are acknowledged only out of reset and once the
    // flush request has been low for two cycles, so the core side never sees
    // a stale request after the flush ends. A reset during the clear phase
    // steps the echo back to stop, so that the request can be dropped.
    // When a core reset moves the phase by several bits, a mixed code can be
    // seen here for one cycle. It may stop this side or step the echo, but it
    // never starts a read, since reading needs the echo and the synchronized
    // phase at the same run code.
    wire phase_sync_stop = phase_sync == STOP_A || phase_sync == STOP_B;
    wire phase_sync_clear = phase_sync == CLEAR_A || phase_sync == CLEAR_B;
    wire echo_stop = echo == STOP_A || echo == STOP_B;
    wire echo_free = ev_rst_n && !flush_request && !flush_request_hold;
    wire wr_clear_seen = wr_gray_sync == 5'd0;
    wire running = (echo == RUN_A || echo == RUN_B) && echo == phase_sync && echo_free;

    always @(posedge ev_clk) begin
        case (phase_sync)
            STOP_A:  echo <= STOP_A;
            STOP_B:  echo <= STOP_B;
            CLEAR_A: begin
                if (echo == CLEAR_A) begin
                    if (flush_request)
                        echo <= STOP_A;
                end else if (echo == STOP_A && echo_free && wr_clear_seen) begin
                    echo <= CLEAR_A;
                end else if (echo != STOP_A) begin
                    echo <= STOP_A;
                end
            end
            CLEAR_B: begin
                if (echo == CLEAR_B) begin
                    if (flush_request)
                        echo <= STOP_B;
                end else if (echo == STOP_B && echo_free && wr_clear_seen) begin
                    echo <= CLEAR_B;
                end else if (echo != STOP_B) begin
                    echo <= STOP_B;
                end
            end
            RUN_A: begin
                if (echo == CLEAR_B && echo_free)
                    echo <= RUN_A;
            end
            RUN_B: begin
                if (echo == CLEAR_A && echo_free)
                    echo <= RUN_B;
            end
            default: echo <= echo;
        endcase
    end

    // Flush request
    // Dropped once a stop is acknowledged out of reset, because that flush
    // clears the FIFO after this reset.
    always @(posedge ev_clk) begin
        if (!ev_port_rst_n || !ev_rst_n) begin
            flush_request <= 1'b1;
            flush_request_hold <= 1'b1;
        end else begin
            if (echo_stop)
                flush_request <= 1'b0;
            flush_request_hold <= flush_request;
        end
    end

    // Read pointer
    wire empty = rd_gray == wr_gray_sync;
    wire taken = out_valid && match_ready && ev_port_rst_n;
    wire load = running && !empty && (!out_valid || taken);
    wire [4:0] rd_bin_step = rd_bin + 5'd1;

    always @(posedge ev_clk) begin
        if (phase_sync_stop || phase_sync_clear) begin
            rd_bin <= 5'd0;
            rd_gray <= 5'd0;
        end else if (load) begin
            rd_bin <= rd_bin_step;
            rd_gray <= rd_bin_step ^ (rd_bin_step >> 1);
        end
    end

    // Output register
    wire out_clk;

    always @(posedge ev_clk) begin
        if (!ev_port_rst_n || !running)
            out_valid <= 1'b0;
        else if (load)
            out_valid <= 1'b1;
        else if (taken)
            out_valid <= 1'b0;
    end

    spt_clock_gate u_out_gate (
        .clk         (ev_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= words[rd_bin[3:0]*72 +: 72];
    end

    // The reset port gates the valid, so that it is already low in the first
    // cycle of an event reset. This is the only gate between a flop and the
    // match outputs.
    assign match_valid = out_valid && ev_port_rst_n;
    assign match_data = out_data;

endmodule
