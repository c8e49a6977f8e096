// Repeat finder comparing each candidate with the previous crossing read.

module rwc_merger #(
    parameter LANES = 16                  // 8 to 16
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    // buffer read data, held until the next read
    input          read_valid,
    input  [383:0] read_data,
    input  [6:0]   read_tag,              // compare only, record

    // merged record
    output         merged_valid,
    output [383:0] merged_data,
    output [15:0]  merged_flags,
    output [5:0]   merged_record,
    input          merged_take
);

    // a crossing takes one merge cycle at 16 lanes and two below
    localparam [3:0] LAST_GROUP = (LANES >= 16) ? 4'd0 : 4'd1;

    // MERGE SEQUENCE
    // The window reader spaces its reads by the merge cycles, so the capture
    // flops hold one crossing for the whole merge.
    reg        busy;
    reg [3:0]  group;
    reg        compare_only;
    reg [5:0]  record;
    reg [15:0] flags_partial;

    wire [3:0] group_now        = (LAST_GROUP == 4'd0 || read_valid) ? 4'd0 : group;
    wire       compare_only_now = read_valid ? read_tag[6] : compare_only;
    wire [5:0] record_now       = read_valid ? read_tag[5:0] : record;
    wire       merging          = read_valid | busy;
    wire       complete         = merging & (group_now == LAST_GROUP);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            group        <= 4'd0;
            compare_only <= 1'b0;
            record       <= 6'd0;
        end else if (merging) begin
            busy         <= ~complete;
            group        <= complete ? 4'd0 : group_now + 4'd1;
            compare_only <= compare_only_now;
            record       <= record_now;
        end
    end

    // PREVIOUS CROSSING
    reg  [15:0]  previous_valid;
    reg  [175:0] previous_position;
    wire         previous_clk;

    rwc_clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gclk        (previous_clk)
    );

    genvar sector;
    generate
        for (sector = 0; sector < 16; sector = sector + 1) begin : g_previous
            always @(posedge previous_clk or negedge rst_n) begin
                if (!rst_n)
                    previous_valid[sector] <= 1'b0;
                else
                    previous_valid[sector] <= read_data[24*sector + 23];
            end

            always @(posedge previous_clk)
                previous_position[11*sector +: 11] <= read_data[24*sector + 12 +: 11];
        end
    endgenerate

    // LANES
    reg [15:0] flags_now;
    reg [11:0] candidate;
    reg        match;
    integer    lane;
    integer    slot;
    integer    left;
    integer    right;

    always @(*) begin
        flags_now = read_valid ? 16'd0 : flags_partial;
        candidate = 12'd0;
        match     = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            slot  = group_now * LANES + lane;
            left  = (slot + 15) & 15;
            right = (slot + 1) & 15;
            if (slot < 16) begin
                candidate = read_data[24*slot + 12 +: 12];
                match = (previous_valid[left]  && previous_position[11*left +: 11]  == candidate[10:0])
                     || (previous_valid[slot]  && previous_position[11*slot +: 11]  == candidate[10:0])
                     || (previous_valid[right] && previous_position[11*right +: 11] == candidate[10:0]);
                flags_now[slot] = candidate[11] & match;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flags_partial <= 16'd0;
        else if (merging)
            flags_partial <= flags_now;
    end

    // MERGED RECORD
    reg         output_valid;
    reg [15:0]  output_flags;
    reg [5:0]   output_record;
    reg [383:0] output_data;
    wire        output_load = complete & ~compare_only_now;
    wire        output_clk;

    rwc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always @(posedge output_clk)
        output_data <= read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid  <= 1'b0;
            output_flags  <= 16'd0;
            output_record <= 6'd0;
        end else if (output_load) begin
            output_valid  <= 1'b1;
            output_flags  <= flags_now;
            output_record <= record_now;
        end else if (merged_take) begin
            output_valid <= 1'b0;
        end
    end

    assign merged_valid  = output_valid;
    assign merged_data   = output_data;
    assign merged_flags  = output_flags;
    assign merged_record = output_record;

endmodule
