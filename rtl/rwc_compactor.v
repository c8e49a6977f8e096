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
    reg         last;                     // the current pair is the record's last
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
    // Both are kept as registered one-hot sets. The next pair is found for a
    // new record and for the next step in parallel, and the take selects.
    function [31:0] lowest_two;           // {second, first}
        input [15:0] set;
        integer    position;
        reg [15:0] lower;
        reg [15:0] below_one;
        reg [15:0] below_two;
        begin
            for (position = 0; position < 16; position = position + 1) begin
                lower               = (16'd1 << position) - 16'd1;
                below_one[position] = |(set & lower);
                below_two[position] = |(set & below_one & lower);
            end
            lowest_two = {set & below_one & ~below_two, set & ~below_one};
        end
    endfunction

    reg  [15:0] first;
    reg  [15:0] second;
    wire [15:0] remain_next = remain & ~first & ~second;
    wire [31:0] pair_taken  = lowest_two(merged_present);
    wire [31:0] pair_next   = lowest_two(remain_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first  <= 16'd0;
            second <= 16'd0;
        end else if (merged_take) begin
            first  <= pair_taken[15:0];
            second <= pair_taken[31:16];
        end else if (active) begin
            first  <= pair_next[15:0];
            second <= pair_next[31:16];
        end
    end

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

    // The last pair is flagged a cycle ahead, so the take of the next record
    // starts from flops.
    wire [4:0] merged_items = population(merged_present);

    assign finishing = active & last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active  <= 1'b0;
            remain  <= 16'd0;
            flags   <= 16'd0;
            record  <= 6'd0;
            pair    <= 3'd0;
            items   <= 5'd0;
            flagged <= 5'd0;
            last    <= 1'b0;
        end else if (merged_take) begin
            active  <= 1'b1;
            remain  <= merged_present;
            flags   <= merged_flags & merged_present;
            record  <= merged_record;
            pair    <= 3'd0;
            items   <= merged_items;
            flagged <= population(merged_flags & merged_present);
            last    <= (merged_items <= 5'd2);
        end else if (active) begin
            active <= ~finishing;
            remain <= remain_next;
            pair   <= pair + 3'd1;
            last   <= ({1'b0, pair, 1'b0} + 5'd4 >= items);
        end
    end

    // BANK WRITE PIPELINE
    // The words are registered here first and again in the flops at the bank
    // inputs, which sit at the far macro row.
    reg        word_write0;
    reg        word_write1;
    reg [8:0]  word_addr;
    reg [23:0] word_data0;
    reg [23:0] word_data1;
    reg        write0;
    reg        write1;
    reg [8:0]  write_addr;
    reg [23:0] write_data0;
    reg [23:0] write_data1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write0 <= 1'b0;
            word_write1 <= 1'b0;
            write0      <= 1'b0;
            write1      <= 1'b0;
        end else begin
            word_write0 <= active & (|first);
            word_write1 <= active & (|second);
            write0      <= word_write0;
            write1      <= word_write1;
        end
    end

    always @(posedge clk) begin
        word_addr   <= {record, pair};
        word_data0  <= word0;
        word_data1  <= word1;
        write_addr  <= word_addr;
        write_data0 <= word_data0;
        write_data1 <= word_data1;
    end

    assign bank_write0 = write0;
    assign bank_write1 = write1;
    assign bank_addr   = write_addr;
    assign bank_data0  = {8'd0, write_data0};
    assign bank_data1  = {8'd0, write_data1};

    // COMPLETION
    // Completion follows the words through both write stages, so the ready
    // bit is never set before the last words are in the banks.
    reg       finished;
    reg [5:0] finished_record;
    reg [4:0] finished_items;
    reg [4:0] finished_flagged;
    reg       done;
    reg [5:0] done_record;
    reg [4:0] done_items;
    reg [4:0] done_flagged;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished         <= 1'b0;
            finished_record  <= 6'd0;
            finished_items   <= 5'd0;
            finished_flagged <= 5'd0;
            done             <= 1'b0;
            done_record      <= 6'd0;
            done_items       <= 5'd0;
            done_flagged     <= 5'd0;
        end else begin
            finished         <= finishing;
            finished_record  <= record;
            finished_items   <= items;
            finished_flagged <= flagged;
            done             <= finished;
            done_record      <= finished_record;
            done_items       <= finished_items;
            done_flagged     <= finished_flagged;
        end
    end

    assign complete_en      = done;
    assign complete_index   = done_record;
    assign complete_items   = done_items;
    assign complete_flagged = done_flagged;

endmodule
