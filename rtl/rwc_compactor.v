// Compactor writing the valid candidates of one crossing as a record.

module rwc_compactor (
    input          clk,
    input          rst_n,
    input          scan_en,

    // merged record
    input          merged_valid,
    input  [383:0] merged_data,
    input  [15:0]  merged_flags,
    input  [5:0]   merged_record,
    output         merged_take,

    // record banks, write port
    output         bank_write0,
    output         bank_write1,
    output [8:0]   bank_addr,
    output [31:0]  bank_data0,
    output [31:0]  bank_data1,

    // record table
    output         complete_en,
    output [5:0]   complete_index,
    output [4:0]   complete_items,
    output [4:0]   complete_flagged
);

    // COUNTS
    function [4:0] population;
        input [15:0] bits;
        integer position;
        begin
            population = 5'd0;
            for (position = 0; position < 16; position = position + 1)
                population = population + {4'd0, bits[position]};
        end
    endfunction

    wire [15:0] merged_present;

    genvar sector;
    generate
        for (sector = 0; sector < 16; sector = sector + 1) begin : g_present
            assign merged_present[sector] = merged_data[24*sector + 23];
        end
    endgenerate

    // WORKING RECORD
    reg         active;
    reg [15:0]  remain;                   // candidates not yet written
    reg [15:0]  flags;
    reg [5:0]   record;
    reg [2:0]   pair;
    reg [4:0]   items;
    reg [4:0]   flagged;
    reg [383:0] data;
    wire        finishing;
    wire        data_clk;

    assign merged_take = merged_valid & (~active | finishing);

    rwc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (merged_take),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always @(posedge data_clk)
        data <= merged_data;

    // FIRST TWO REMAINING CANDIDATES
    wire [15:0] below_one;                // a remaining candidate in a lower slot
    wire [15:0] below_two;                // two of them
    wire [15:0] first;
    wire [15:0] second;

    generate
        for (sector = 0; sector < 16; sector = sector + 1) begin : g_order
            if (sector == 0) begin : g_lowest
                assign below_one[sector] = 1'b0;
                assign below_two[sector] = 1'b0;
            end else begin : g_higher
                assign below_one[sector] = |remain[sector-1:0];
                assign below_two[sector] = |(remain[sector-1:0] & below_one[sector-1:0]);
            end
            assign first[sector]  = remain[sector] & ~below_one[sector];
            assign second[sector] = remain[sector] & below_one[sector] & ~below_two[sector];
        end
    endgenerate

    reg [23:0] word0;
    reg [23:0] word1;
    integer    slot;

    always @(*) begin
        word0 = 24'd0;
        word1 = 24'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            word0 = word0 | ({24{first[slot]}}  & {flags[slot], data[24*slot +: 23]});
            word1 = word1 | ({24{second[slot]}} & {flags[slot], data[24*slot +: 23]});
        end
    end

    wire [15:0] remain_next = remain & ~first & ~second;

    assign finishing = active & (remain_next == 16'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active  <= 1'b0;
            remain  <= 16'd0;
            flags   <= 16'd0;
            record  <= 6'd0;
            pair    <= 3'd0;
            items   <= 5'd0;
            flagged <= 5'd0;
        end else if (merged_take) begin
            active  <= 1'b1;
            remain  <= merged_present;
            flags   <= merged_flags & merged_present;
            record  <= merged_record;
            pair    <= 3'd0;
            items   <= population(merged_present);
            flagged <= population(merged_flags & merged_present);
        end else if (active) begin
            active <= ~finishing;
            remain <= remain_next;
            pair   <= pair + 3'd1;
        end
    end

    // BANK WRITE FLOPS
    reg        write0;
    reg        write1;
    reg [8:0]  write_addr;
    reg [23:0] write_data0;
    reg [23:0] write_data1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write0 <= 1'b0;
            write1 <= 1'b0;
        end else begin
            write0 <= active & (|first);
            write1 <= active & (|second);
        end
    end

    always @(posedge clk) begin
        write_addr  <= {record, pair};
        write_data0 <= word0;
        write_data1 <= word1;
    end

    assign bank_write0 = write0;
    assign bank_write1 = write1;
    assign bank_addr   = write_addr;
    assign bank_data0  = {8'd0, write_data0};
    assign bank_data1  = {8'd0, write_data1};

    // COMPLETION
    reg       done;
    reg [5:0] done_record;
    reg [4:0] done_items;
    reg [4:0] done_flagged;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done         <= 1'b0;
            done_record  <= 6'd0;
            done_items   <= 5'd0;
            done_flagged <= 5'd0;
        end else begin
            done         <= finishing;
            done_record  <= record;
            done_items   <= items;
            done_flagged <= flagged;
        end
    end

    assign complete_en      = done;
    assign complete_index   = done_record;
    assign complete_items   = done_items;
    assign complete_flagged = done_flagged;

endmodule
