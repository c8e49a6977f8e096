// Input stage that writes each crossing into the latency buffer.

module rwc_input_stage (
    input          clk,
    input          rst_n,

    // candidate port
    input  [383:0] cand_data,
    input          cand_strobe,
    input  [11:0]  cand_bcid,
    input  [15:0]  cfg_sector_mask,

    // buffer write, loaded into the macro flops at the next edge
    output         write_issue,
    output [8:0]   write_addr,
    output [383:0] write_data,

    // writes that the macro has taken or will take next
    output [15:0]  issued_seq,
    output [9:0]   issued_count,

    // newest written crossing
    output [15:0]  newest_seq,
    output [11:0]  newest_bcid
);

    // PORT FLOPS
    reg [383:0] data_port;
    reg [11:0]  bcid_port;
    reg         strobe_port;

    always @(posedge clk) begin
        data_port <= cand_data;
        bcid_port <= cand_bcid;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            strobe_port <= 1'b0;
        else
            strobe_port <= cand_strobe;
    end

    // STROBE FILTER
    reg taken1;
    reg taken2;

    assign write_issue = strobe_port & ~taken1 & ~taken2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken1 <= 1'b0;
            taken2 <= 1'b0;
        end else begin
            taken1 <= write_issue;
            taken2 <= taken1;
        end
    end

    // SECTOR MASK
    genvar sector;
    generate
        for (sector = 0; sector < 16; sector = sector + 1) begin : g_mask
            assign write_data[24*sector + 23]    = data_port[24*sector + 23] & ~cfg_sector_mask[sector];
            assign write_data[24*sector +: 23]   = data_port[24*sector +: 23];
        end
    endgenerate

    // SEQUENCE AND FILL COUNT
    reg [15:0] sequence_count;            // sequence of the next crossing
    reg [9:0]  written;                   // saturates at 512

    assign write_addr   = sequence_count[8:0];
    assign issued_seq   = sequence_count;
    assign issued_count = written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_count <= 16'd0;
            written        <= 10'd0;
        end else if (write_issue) begin
            sequence_count <= sequence_count + 16'd1;
            if (!written[9])
                written <= written + 10'd1;
        end
    end

    // NEWEST CROSSING PAIR
    // A strobe sampled at edge E is loaded into the macro flops at E+1 and
    // reaches the macro and this pair at E+2. An accept sampled at edge t
    // reads the pair as registered at t, so its newest crossing is the last
    // one whose strobe was sampled at t-2 or earlier.
    reg        pending;
    reg [15:0] pending_seq;
    reg [11:0] pending_bcid;
    reg [15:0] newest_seq_q;
    reg [11:0] newest_bcid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= 1'b0;
            pending_seq   <= 16'd0;
            pending_bcid  <= 12'd0;
            newest_seq_q  <= 16'hffff;
            newest_bcid_q <= 12'd0;
        end else begin
            pending <= write_issue;
            if (write_issue) begin
                pending_seq  <= sequence_count;
                pending_bcid <= bcid_port;
            end
            if (pending) begin
                newest_seq_q  <= pending_seq;
                newest_bcid_q <= pending_bcid;
            end
        end
    end

    assign newest_seq  = newest_seq_q;
    assign newest_bcid = newest_bcid_q;

endmodule
