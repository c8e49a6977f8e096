// Table of the 64 crossing records shared by the queued events.

module rwc_record_table (
    input         clk,
    input         rst_n,

    // lookup and allocation
    input         lookup_en,              // add a holder to the matching record
    input  [8:0]  lookup_tag,
    output        hit,
    output [5:0]  hit_index,
    input         allocate_en,            // only asserted while free is high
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
    input  [5:0]  read_index,
    output [4:0]  read_items,
    output [4:0]  read_flagged,
    output        read_flags_valid,
    output [63:0] ready,
    input         release_en,
    input  [5:0]  release_index
);

    // ENTRY STATE
    wire [63:0]  used;                    // free map, 1 = allocated
    wire [575:0] tag_flat;
    wire [319:0] items_flat;
    wire [319:0] flagged_flat;
    wire [63:0]  findable;
    wire [63:0]  flags_valid;
    wire [63:0]  saturated;               // count at 15

    // FIRST FREE ENTRY
    // Two-level priority keeps the allocation loop short: a prefix inside
    // each group of eight, then a prefix over the group-full bits.
    wire [6:0]  group_full;                // no entry looks past group 6
    wire [63:0] first_free;

    genvar group;
    genvar entry;
    generate
        for (group = 0; group < 7; group = group + 1) begin : g_group
            assign group_full[group] = &used[8*group+7:8*group];
        end

        for (entry = 0; entry < 64; entry = entry + 1) begin : g_first
            wire lower_groups_full;
            wire lower_entries_used;

            if (entry / 8 == 0) begin : g_first_group
                assign lower_groups_full = 1'b1;
            end else begin : g_later_group
                assign lower_groups_full = &group_full[entry/8-1:0];
            end

            if (entry % 8 == 0) begin : g_group_start
                assign lower_entries_used = 1'b1;
            end else begin : g_group_rest
                assign lower_entries_used = &used[entry-1:8*(entry/8)];
            end

            assign first_free[entry] = ~used[entry] & lower_entries_used & lower_groups_full;
        end
    endgenerate

    // TAG COMPARES
    wire [63:0] tag_match;                // findable record of lookup_tag
    wire [63:0] hit_vector;
    wire [63:0] write_match;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_compare
            assign tag_match[entry]   = used[entry] & findable[entry] & (tag_flat[9*entry +: 9] == lookup_tag);
            assign hit_vector[entry]  = tag_match[entry] & ~saturated[entry];
            assign write_match[entry] = write_en & (tag_flat[9*entry +: 9] == write_addr);
        end
    endgenerate

    assign hit = |hit_vector;

    // ONE-HOT ENCODERS
    reg [5:0] hit_encoded;
    reg [5:0] free_encoded;
    integer   index;

    always @(*) begin
        hit_encoded  = 6'd0;
        free_encoded = 6'd0;
        for (index = 0; index < 64; index = index + 1) begin
            hit_encoded  = hit_encoded  | ({6{hit_vector[index]}} & index[5:0]);
            free_encoded = free_encoded | ({6{first_free[index]}} & index[5:0]);
        end
    end

    assign hit_index  = hit_encoded;
    assign free_index = free_encoded;

    // A new record is not findable if its own slot is being rewritten in
    // the same cycle.
    wire new_findable = ~(write_en & (write_addr == lookup_tag));

    // ENTRIES
    wire [63:0] used_next;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            localparam [5:0] NUMBER = entry;

            reg       used_bit;
            reg [8:0] tag;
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
            wire last_release  = release_here & ~reuse_here & (count == 4'd1);

            assign used_next[entry] = allocate_here | (used_bit & ~last_release);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    used_bit        <= 1'b0;
                    tag             <= 9'd0;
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
                        tag             <= lookup_tag;
                        flags_valid_bit <= allocate_flags_valid;
                    end

                    // A saturated record of the same tag hands over to the new one.
                    if (allocate_here)
                        findable_bit <= new_findable;
                    else if (write_match[entry] || (allocate_en && tag_match[entry]))
                        findable_bit <= 1'b0;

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

    // The free flag is registered from the next free map, which keeps the
    // allocation decision off the find-first path.
    reg free_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            free_flag <= 1'b1;
        else
            free_flag <= ~&used_next;
    end

    assign free = free_flag;

    // PACKER READ PORT
    assign read_items       = items_flat[5*read_index +: 5];
    assign read_flagged     = flagged_flat[5*read_index +: 5];
    assign read_flags_valid = flags_valid[read_index];

endmodule
