// Byte-class map, 256 entries of 5 bits in flops, one read port per engine
module spt_class_map #(
    parameter NUM_ENGINES = 8
) (
    input                        clk,
    input                        rst_n,
    input                        scan_en,

    input  [NUM_ENGINES*8-1:0]   byte_in,
    output [NUM_ENGINES*5-1:0]   class_out,

    input                        wr_en,
    input  [7:0]                 wr_base,
    input  [39:0]                wr_data,
    input  [7:0]                 rd_base,
    output [39:0]                rd_data
);

    // entry 8g+j in bits 40g+5j+4 : 40g+5j
    wire [32*40-1:0] map;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : group
            wire       group_clk;
            reg [39:0] entries;

            spt_clock_gate group_gate (
                .clk         (clk),
                .enable      (wr_en && (wr_base[7:3] == g)),
                .test_enable (scan_en),
                .gclk        (group_clk)
            );

            always @(posedge group_clk) begin
                entries <= wr_data;
            end

            assign map[40*g +: 40] = entries;
        end
    endgenerate

    // Read ports as predecoded AND-OR: one-hot low nibble picks within a
    // column of 16 entries, one-hot high nibble picks the column. Mapped as a
    // plain 256-to-1 select this came out about twice as large.
    genvar e;
    genvar h;
    genvar l;
    genvar b;
    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : port
            wire [7:0]  value = byte_in[8*e +: 8];
            wire [15:0] low_hot = 16'd1 << value[3:0];
            wire [15:0] high_hot = 16'd1 << value[7:4];
            wire [79:0] column;

            for (h = 0; h < 16; h = h + 1) begin : column_pick
                for (b = 0; b < 5; b = b + 1) begin : column_bit
                    wire [15:0] bits;

                    for (l = 0; l < 16; l = l + 1) begin : entry
                        assign bits[l] = map[5*(16*h+l)+b];
                    end

                    assign column[5*h+b] = |(low_hot & bits);
                end
            end

            for (b = 0; b < 5; b = b + 1) begin : class_bit
                wire [15:0] bits;

                for (h = 0; h < 16; h = h + 1) begin : entry
                    assign bits[h] = column[5*h+b];
                end

                assign class_out[5*e+b] = |(high_hot & bits);
            end
        end
    endgenerate

    assign rd_data = map[40*rd_base[7:3] +: 40];

endmodule
