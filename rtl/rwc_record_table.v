// Table of the 64 crossing records shared by the queued events.

module rwc_record_table (
    input         clk,
    input         rst_n,

    // lookup and allocation
    input         lookup_en,              // add a holder to the matching record
    input  [8:0]  lookup_tag,             // crossing of the next cycle
    output        hit,                    // found in the cycle before lookup_en
    output [5:0]  hit_index,
    input         allocate_en,            // while free is high, never in two cycles in a row
    input         allocate_flags_valid,
    output        free,
    output [5:0]  free_index,

    // buffer write slot
    input         write_en,
    input  [8:0]  write_addr,

    // compactor
    input         complete_en,
    input  [5:0]  complete_index,
    input  [4:0]  complete_items,
    input  [4:0]  complete_flagged,

    // packer
    input  [63:0] read_select,            // one-hot
    output [4:0]  read_items,
    output [4:0]  read_flagged,
    output        read_flags_valid,
    output [63:0] ready,
    input         release_en,
    input  [5:0]  release_index
);

    // ENTRY STATE
    wire [63:0]  used;                    // free map, 1 = allocated
    wire [63:0]  used_next;
    wire [575:0] tag_flat;
    wire [319:0] items_flat;
    wire [319:0] flagged_flat;
    wire [63:0]  findable;
    wire [63:0]  flags_valid;
    wire [63:0]  saturated;               // count at 15

    // WRITE SLOT COPY
    // The write address is copied into flops beside the table, and each
    // entry registers its compare, so a record loses its findable bit two
    // cycles after the write. No lookup or read of the overwritten crossing
    // comes in those cycles, because the reader's hold check already counts
    // the write, and the crossing that replaces it is not yet in any window.
    reg       write_seen;
    reg [8:0] write_seen_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen      <= 1'b0;
            write_seen_addr <= 9'd0;
        end else begin
            write_seen      <= write_en;
            write_seen_addr <= write_addr;
        end
    end

    // LOOKUP TAG COPY
    // The reader sends the crossing that it will look up next, so this copy
    // holds the current crossing in flops beside the compares.
    reg [8:0] tag_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_copy <= 9'd0;
        else
            tag_copy <= lookup_tag;
    end

    // TAG MATCHES
    wire [63:0] tag_match;                // findable record of the current crossing
    wire [63:0] write_match;
    wire [63:0] last_release;             // frees the record unless reused
    wire [63:0] hit_next;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_compare
            assign tag_match[entry]   = used[entry] & findable[entry] & (tag_flat[9*entry +: 9] == tag_copy);
            assign write_match[entry] = write_seen & (tag_flat[9*entry +: 9] == write_seen_addr);
            assign hit_next[entry]    = tag_match[entry] & ~last_release[entry] & ~saturated[entry];
        end
    endgenerate

    // LOOKUP RESULT
    // The match of each entry is registered and used one cycle later. The
    // reader neither looks up nor allocates in the cycle before, so only a
    // release or a buffer write can change the table in between. A last
    // release is taken out here, a count can only fall, and a write over the
    // crossing makes the reader skip it.
    reg [63:0] hit_vector;
    reg [5:0]  hit_encoded;
    integer    index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hit_vector <= 64'd0;
        else
            hit_vector <= hit_next;
    end

    always @(*) begin
        hit_encoded = 6'd0;
        for (index = 0; index < 64; index = index + 1)
            hit_encoded = hit_encoded | ({6{hit_vector[index]}} & index[5:0]);
    end

    assign hit       = |hit_vector;
    assign hit_index = hit_encoded;

    // A new record is not findable if its own slot was rewritten just before.
    wire new_findable = ~(write_seen & (write_seen_addr == tag_copy));

    // FIRST FREE ENTRY
    // The first free entry is picked from the current free map in two
    // registered parts, the first free entry of each group of eight and the
    // first group with one. The pick lags an allocation by a cycle, which is
    // safe because allocations never come in consecutive cycles.
    wire [7:0]  group_free;
    wire [63:0] local_first_now;
    reg  [63:0] local_first;
    reg  [23:0] local_index;              // 3 bits per group
    reg  [23:0] local_index_now;
    reg  [7:0]  group_first;
    reg         free_flag;
    wire [63:0] first_free;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            assign group_free[group] = ~&used[8*group+7:8*group];
        end

        for (entry = 0; entry < 64; entry = entry + 1) begin : g_first
            if (entry % 8 == 0) begin : g_group_start
                assign local_first_now[entry] = ~used[entry];
            end else begin : g_group_rest
                assign local_first_now[entry] = ~used[entry] & (&used[entry-1:8*(entry/8)]);
            end

            assign first_free[entry] = group_first[entry/8] & local_first[entry];
        end
    endgenerate

    always @(*) begin
        local_index_now = 24'd0;
        for (index = 0; index < 64; index = index + 1)
            local_index_now[3*(index/8) +: 3] = local_index_now[3*(index/8) +: 3] | ({3{local_first_now[index]}} & index[2:0]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_first <= {8{8'd1}};
            local_index <= 24'd0;
            group_first <= 8'd1;
            free_flag   <= 1'b1;
        end else begin
            local_first <= local_first_now;
            local_index <= local_index_now;
            group_first <= group_free & ~(group_free - 8'd1);
            free_flag   <= |group_free;
        end
    end

    reg [5:0] free_encoded;

    always @(*) begin
        free_encoded = 6'd0;
        for (index = 0; index < 8; index = index + 1)
            free_encoded = free_encoded | ({6{group_first[index]}} & {index[2:0], local_index[3*index +: 3]});
    end

    assign free       = free_flag;
    assign free_index = free_encoded;

    // ENTRIES
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            localparam [5:0] NUMBER = entry;

            reg       used_bit;
            reg [8:0] tag;
            reg       overwritten;            // the buffer slot of tag was written
            reg       findable_bit;
            reg       flags_valid_bit;
            reg       ready_bit;
            reg [3:0] count;
            reg [4:0] items;
            reg [4:0] flagged;

            wire allocate_here = allocate_en & first_free[entry];
            wire reuse_here    = lookup_en & hit_vector[entry];
            wire release_here  = release_en & (release_index == NUMBER);
            wire complete_here = complete_en & (complete_index == NUMBER);

            assign last_release[entry] = release_here & (count == 4'd1);
            assign used_next[entry]    = allocate_here | (used_bit & ~(last_release[entry] & ~reuse_here));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    used_bit        <= 1'b0;
                    tag             <= 9'd0;
                    overwritten     <= 1'b0;
                    findable_bit    <= 1'b0;
                    flags_valid_bit <= 1'b0;
                    ready_bit       <= 1'b0;
                    count           <= 4'd0;
                    items           <= 5'd0;
                    flagged         <= 5'd0;
                end else begin
                    // holders
                    used_bit <= used_next[entry];
                    if (allocate_here)
                        count <= 4'd1;
                    else if (reuse_here && !release_here)
                        count <= count + 4'd1;
                    else if (release_here && !reuse_here)
                        count <= count - 4'd1;

                    // identity
                    if (allocate_here) begin
                        tag             <= tag_copy;
                        flags_valid_bit <= allocate_flags_valid;
                    end

                    // A saturated record of the same tag hands over to the new one.
                    if (allocate_here)
                        findable_bit <= new_findable;
                    else if (overwritten || (allocate_en && tag_match[entry]))
                        findable_bit <= 1'b0;

                    overwritten <= write_match[entry] & ~allocate_here;

                    // contents
                    if (allocate_here)
                        ready_bit <= 1'b0;
                    else if (complete_here)
                        ready_bit <= 1'b1;

                    if (complete_here) begin
                        items   <= complete_items;
                        flagged <= complete_flagged;
                    end
                end
            end

            assign used[entry]                = used_bit;
            assign tag_flat[9*entry +: 9]     = tag;
            assign items_flat[5*entry +: 5]   = items;
            assign flagged_flat[5*entry +: 5] = flagged;
            assign findable[entry]            = findable_bit;
            assign flags_valid[entry]         = flags_valid_bit;
            assign ready[entry]               = ready_bit;
            assign saturated[entry]           = (count == 4'd15);
        end
    endgenerate

    // PACKER READ PORT
    reg [4:0] selected_items;
    reg [4:0] selected_flagged;
    reg       selected_flags_valid;

    always @(*) begin
        selected_items       = 5'd0;
        selected_flagged     = 5'd0;
        selected_flags_valid = 1'b0;
        for (index = 0; index < 64; index = index + 1) begin
            selected_items       = selected_items   | ({5{read_select[index]}} & items_flat[5*index +: 5]);
            selected_flagged     = selected_flagged | ({5{read_select[index]}} & flagged_flat[5*index +: 5]);
            selected_flags_valid = selected_flags_valid | (read_select[index] & flags_valid[index]);
        end
    end

    assign read_items       = selected_items;
    assign read_flagged     = selected_flagged;
    assign read_flags_valid = selected_flags_valid;

endmodule
