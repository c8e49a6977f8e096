// Event packer: header word, then 25-bit items packed across 32-bit words.

module rwc_packer (
    input         clk,
    input         rst_n,
    input         wclear,                 // readout reset seen on clk_core

    // event queue
    input         event_valid,
    input  [45:0] event_data,
    output        event_pop,

    // record table
    output [63:0] table_select,           // one-hot
    input  [4:0]  table_items,
    input  [4:0]  table_flagged,
    input         table_flags_valid,
    input  [63:0] table_ready,
    output        release_en,
    output [5:0]  release_index,

    // record banks, read port
    output        bank_read,
    output [8:0]  bank_addr,
    input  [23:0] bank_data0,             // flag and candidate
    input  [23:0] bank_data1,

    // output FIFO
    output        fifo_wr_en,
    output [31:0] fifo_wr_data,
    input         fifo_full,

    // counters
    output        cnt_event,
    output        cnt_truncated,
    output        cnt_dropped
);

    localparam PREP_EMPTY = 3'd0;
    localparam PREP_WAIT  = 3'd1;
    localparam PREP_READ  = 3'd2;
    localparam PREP_COUNT = 3'd3;
    localparam PREP_DONE  = 3'd4;

    // READOUT RESET COPY
    // The packer acts on its own copy of the clear, one cycle after the FIFO
    // write side, as if the reset had arrived a cycle later. A word that the
    // FIFO refuses in that cycle would have been emptied from it anyway.
    reg clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clear <= 1'b0;
        else
            clear <= wclear;
    end

    // PREPARATION STAGE
    // The header needs the emitted item count before any item is read, so
    // the next event is taken from the queue and counted while the current
    // one is being packed.
    reg [2:0]  prep_state;
    reg [1:0]  prep_step;
    reg [11:0] prep_l1id;
    reg [11:0] prep_bcid;
    reg        prep_trunc;
    reg [2:0]  prep_held;
    reg [17:0] prep_records;
    reg [14:0] prep_items;
    reg [9:0]  prep_flagged;              // C and C+1 only
    reg [1:0]  prep_flags_valid;
    reg [5:0]  prep_count;
    reg [1:0]  prep_drop;
    reg [63:0] prep_select;               // record read from the table in this cycle

    wire take_event;

    wire [5:0] prep_record0 = prep_records[5:0];
    wire [5:0] prep_record1 = prep_records[11:6];
    wire [5:0] prep_record2 = prep_records[17:12];

    wire all_ready = (~prep_held[0] | table_ready[prep_record0])
                   & (~prep_held[1] | table_ready[prep_record1])
                   & (~prep_held[2] | table_ready[prep_record2]);

    assign event_pop    = (prep_state == PREP_EMPTY) & event_valid;
    assign table_select = prep_select;

    wire       read_held     = prep_held[prep_step];
    wire [4:0] read_items    = read_held ? table_items : 5'd0;
    wire [4:0] read_flagged  = read_held ? table_flagged : 5'd0;

    // drop rule: flags valid, and both the crossing and its predecessor held
    wire       drop1    = prep_flags_valid[0] & prep_held[1] & prep_held[0];
    wire       drop2    = prep_flags_valid[1] & prep_held[2] & prep_held[1];
    wire [5:0] emitted0 = {1'b0, prep_items[4:0]};
    wire [5:0] emitted1 = {1'b0, prep_items[9:5]} - (drop1 ? {1'b0, prep_flagged[4:0]} : 6'd0);
    wire [5:0] emitted2 = {1'b0, prep_items[14:10]} - (drop2 ? {1'b0, prep_flagged[9:5]} : 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_state       <= PREP_EMPTY;
            prep_step        <= 2'd0;
            prep_l1id        <= 12'd0;
            prep_bcid        <= 12'd0;
            prep_trunc       <= 1'b0;
            prep_held        <= 3'd0;
            prep_records     <= 18'd0;
            prep_items       <= 15'd0;
            prep_flagged     <= 10'd0;
            prep_flags_valid <= 2'd0;
            prep_count       <= 6'd0;
            prep_drop        <= 2'd0;
            prep_select      <= 64'd0;
        end else begin
            case (prep_state)
                // The head is copied in every empty cycle, so that only the
                // state waits for the queue's empty flag.
                PREP_EMPTY: begin
                    prep_l1id    <= event_data[45:34];
                    prep_bcid    <= event_data[33:22];
                    prep_trunc   <= event_data[21];
                    prep_held    <= event_data[20:18];
                    prep_records <= event_data[17:0];
                    if (event_valid)
                        prep_state <= PREP_WAIT;
                end

                PREP_WAIT: begin
                    prep_step   <= 2'd0;
                    prep_select <= 64'd1 << prep_record0;
                    if (all_ready)
                        prep_state <= PREP_READ;
                end

                PREP_READ: begin
                    case (prep_step)
                        2'd0: begin
                            prep_items[4:0]     <= read_items;
                        end
                        2'd1: begin
                            prep_items[9:5]     <= read_items;
                            prep_flagged[4:0]   <= read_flagged;
                            prep_flags_valid[0] <= table_flags_valid;
                        end
                        default: begin
                            prep_items[14:10]   <= read_items;
                            prep_flagged[9:5]   <= read_flagged;
                            prep_flags_valid[1] <= table_flags_valid;
                        end
                    endcase
                    prep_step   <= prep_step + 2'd1;
                    prep_select <= 64'd1 << ((prep_step == 2'd0) ? prep_record1 : prep_record2);
                    if (prep_step == 2'd2)
                        prep_state <= PREP_COUNT;
                end

                PREP_COUNT: begin
                    prep_count <= emitted0 + emitted1 + emitted2;
                    prep_drop  <= {drop2, drop1};
                    prep_state <= PREP_DONE;
                end

                default: begin
                    if (take_event)
                        prep_state <= PREP_EMPTY;
                end
            endcase
        end
    end

    // PACKING STAGE STATE
    reg        active;
    reg        header_pending;
    reg        abandon;
    reg [11:0] l1id;
    reg [11:0] bcid;
    reg        trunc;
    reg [5:0]  count;
    reg [2:0]  held;
    reg [17:0] records;
    reg [14:0] items;
    reg [1:0]  drop;                      // C and C+1

    reg [1:0]  fetch_step;                // crossing being read, 3 when done
    reg [2:0]  fetch_pair;
    reg [5:0]  remaining;                 // items not yet packed
    reg [24:0] residue;
    reg [4:0]  residue_bits;              // 0 to 24
    reg        residue_empty;             // residue_bits is 0
    reg        residue_short;             // below 7
    reg        residue_fits;              // 7 or below

    reg        out_valid;
    reg [31:0] out_word;
    reg        out_header;
    reg        out_trunc;

    wire stall = out_valid & fifo_full;

    // ITEM FETCH
    // Both banks are read at once, so a pair of items arrives per read.
    // Reads are issued only while the item queue has room for every pair
    // still in flight.
    reg        read1_valid;
    reg [3:0]  read1_tag;                 // delta, drop, second item present
    reg        read2_valid;
    reg [3:0]  read2_tag;
    reg        read3_valid;
    reg [3:0]  read3_tag;
    reg [3:0]  queue_count;

    wire       fetch_done   = (fetch_step == 2'd3);
    wire [4:0] fetch_items  = (fetch_step == 2'd0) ? items[4:0] :
                              (fetch_step == 2'd1) ? items[9:5] :
                              (fetch_step == 2'd2) ? items[14:10] : 5'd0;
    wire [5:0] fetch_record = (fetch_step == 2'd0) ? records[5:0] :
                              (fetch_step == 2'd1) ? records[11:6] : records[17:12];
    wire       fetch_held   = (fetch_step == 2'd0) ? held[0] :
                              (fetch_step == 2'd1) ? held[1] :
                              (fetch_step == 2'd2) ? held[2] : 1'b0;
    wire       fetch_drop   = (fetch_step == 2'd1) ? drop[0] :
                              (fetch_step == 2'd2) ? drop[1] : 1'b0;
    wire [1:0] fetch_delta  = (fetch_step == 2'd0) ? 2'b11 :
                              (fetch_step == 2'd1) ? 2'b00 : 2'b01;

    wire [1:0] pairs_in_flight = {1'b0, read1_valid} + {1'b0, read2_valid} + {1'b0, read3_valid};
    wire       fetch_room      = ({1'b0, queue_count} + {2'b00, pairs_in_flight, 1'b0}) <= 5'd6;
    wire [4:0] items_after     = {1'b0, fetch_pair, 1'b0} + 5'd2;
    wire       fetch_last_pair = (items_after >= fetch_items);
    wire       fetch_second    = ({1'b0, fetch_pair, 1'b0} + 5'd1) < fetch_items;
    wire       fetch_empty     = (fetch_items == 5'd0);

    // A readout reset drops the event in progress, even one whose header is
    // still waiting, because its first records may already be released. The
    // records still held are then freed one per cycle.
    wire abandon_start = active & ~abandon & clear;
    wire fetch_run     = active & ~abandon & ~clear & ~fetch_done;
    wire issue_read    = fetch_run & ~fetch_empty & fetch_room;
    wire next_crossing = active & ~fetch_done & (abandon | (fetch_run & fetch_empty) | (issue_read & fetch_last_pair));

    // Releases are registered, so the table sees a record freed one cycle
    // later and the packer's fetch logic stays off the 64 entries.
    reg       release_q;
    reg [5:0] release_index_q;
    reg       bank_read_q;
    reg [8:0] bank_addr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_q       <= 1'b0;
            release_index_q <= 6'd0;
        end else begin
            release_q       <= next_crossing & fetch_held;
            release_index_q <= fetch_record;
        end
    end

    assign release_en    = release_q;
    assign release_index = release_index_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_q <= 1'b0;
            bank_addr_q <= 9'd0;
            read1_valid <= 1'b0;
            read1_tag   <= 4'd0;
            read2_valid <= 1'b0;
            read2_tag   <= 4'd0;
            read3_valid <= 1'b0;
            read3_tag   <= 4'd0;
        end else begin
            bank_read_q <= issue_read;
            if (issue_read)
                bank_addr_q <= {fetch_record, fetch_pair};

            read1_valid <= issue_read;
            read1_tag   <= {fetch_delta, fetch_drop, fetch_second};
            read2_valid <= read1_valid & ~abandon_start;
            read2_tag   <= read1_tag;
            read3_valid <= read2_valid & ~abandon_start;
            read3_tag   <= read2_tag;
        end
    end

    assign bank_read = bank_read_q;
    assign bank_addr = bank_addr_q;

    // ITEM QUEUE
    // An abandon resets the pointers and the count, so the slot writes need
    // not wait for it.
    wire       keep0 = read3_valid & ~(read3_tag[1] & bank_data0[23]);
    wire       keep1 = read3_valid & read3_tag[0] & ~(read3_tag[1] & bank_data1[23]);
    wire [24:0] fetched0 = {read3_tag[3:2], bank_data0[22:0]};
    wire [24:0] fetched1 = {read3_tag[3:2], bank_data1[22:0]};

    reg  [2:0]   queue_write;
    reg  [7:0]   queue_select;            // one-hot read pointer
    wire [199:0] queue_flat;
    wire [2:0]   queue_write_next = queue_write + {2'b00, keep0};

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_queue
            localparam [2:0] NUMBER = slot;

            reg [24:0] item;

            always @(posedge clk) begin
                if (keep0 && queue_write == NUMBER)
                    item <= fetched0;
                else if (keep1 && queue_write_next == NUMBER)
                    item <= fetched1;
            end

            assign queue_flat[25*slot +: 25] = item;
        end
    endgenerate

    wire [7:0] queue_select1 = {queue_select[6:0], queue_select[7]};
    wire [7:0] queue_select2 = {queue_select[5:0], queue_select[7:6]};
    reg [24:0] queue_item0;
    reg [24:0] queue_item1;
    integer    index;

    always @(*) begin
        queue_item0 = 25'd0;
        queue_item1 = 25'd0;
        for (index = 0; index < 8; index = index + 1) begin
            queue_item0 = queue_item0 | ({25{queue_select[index]}}  & queue_flat[25*index +: 25]);
            queue_item1 = queue_item1 | ({25{queue_select1[index]}} & queue_flat[25*index +: 25]);
        end
    end

    // BIT FUNNEL
    // A residue of 7 bits or more plus one item fills a word. Below that two
    // items are taken, so the residue stays within 0 to 24 bits.
    // The number of items that the next word takes is registered. Each step
    // computes it for the state it leaves behind, from flops only.
    function [1:0] items_needed;
        input [5:0] left;
        input [4:0] bits;
        begin
            items_needed = (left == 6'd0) ? 2'd0 :
                           (bits >= 5'd7 || left == 6'd1) ? 2'd1 : 2'd2;
        end
    endfunction

    reg  [1:0] need;
    wire       funnel_run = active & ~abandon & ~clear & ~header_pending & ~stall;
    wire       have       = (queue_count >= {2'b00, need});

    wire [56:0] shifted0 = {32'd0, queue_item0} << residue_bits;
    wire [56:0] shifted1 = {7'd0, queue_item1, 25'd0} << residue_bits[2:0];
    wire [56:0] combined = {32'd0, residue}
                         | ((need != 2'd0) ? shifted0 : 57'd0)
                         | ((need == 2'd2) ? shifted1 : 57'd0);

    // Bits beyond a full word: the residue plus 25 or 50, less 32
    wire [4:0] spill_bits  = residue_bits + ((need == 2'd1) ? 5'd25 : 5'd0) + ((need == 2'd2) ? 5'd18 : 5'd0);
    wire       word_full   = (need == 2'd2) | ((need == 2'd1) & ~residue_short);
    wire       emit        = funnel_run & ((need == 2'd0) ? ~residue_empty : have);
    wire [1:0] popped      = emit ? need : 2'd0;

    wire [5:0] remaining_after    = remaining - {4'd0, need};
    wire [4:0] residue_bits_after = word_full ? spill_bits : 5'd0;

    // The last word leaves when the final item fits in it or only residue is left.
    wire final_word    = emit & ({4'd0, need} == remaining) & ((need == 2'd0) | ((need == 2'd1) & residue_fits));
    wire packing_done  = (remaining == 6'd0) & residue_empty;
    wire finish        = active & ~abandon & ~clear & ~header_pending & fetch_done & (final_word | packing_done);
    wire header_emit   = active & header_pending & ~abandon & ~clear & ~stall;

    // The next event starts in the cycle after the last word, so that the
    // event registers load from flops and not from the funnel decision.
    assign take_event = (prep_state == PREP_DONE) & ~clear & ~active;

    // PACKING STAGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= 1'b0;
            header_pending <= 1'b0;
            abandon        <= 1'b0;
            l1id           <= 12'd0;
            bcid           <= 12'd0;
            trunc          <= 1'b0;
            count          <= 6'd0;
            held           <= 3'd0;
            records        <= 18'd0;
            items          <= 15'd0;
            drop           <= 2'd0;
            fetch_step     <= 2'd3;
            fetch_pair     <= 3'd0;
            remaining      <= 6'd0;
            need           <= 2'd0;
            residue        <= 25'd0;
            residue_bits   <= 5'd0;
            residue_empty  <= 1'b1;
            residue_short  <= 1'b1;
            residue_fits   <= 1'b1;
            queue_write    <= 3'd0;
            queue_select   <= 8'd1;
            queue_count    <= 4'd0;
        end else begin
            // event start
            if (take_event) begin
                active         <= 1'b1;
                header_pending <= 1'b1;
                l1id           <= prep_l1id;
                bcid           <= prep_bcid;
                trunc          <= prep_trunc;
                count          <= prep_count;
                held           <= prep_held;
                records        <= prep_records;
                items          <= prep_items;
                drop           <= prep_drop;
                fetch_step     <= 2'd0;
                fetch_pair     <= 3'd0;
                remaining      <= prep_count;
                need           <= items_needed(prep_count, 5'd0);
                residue        <= 25'd0;
                residue_bits   <= 5'd0;
                residue_empty  <= 1'b1;
                residue_short  <= 1'b1;
                residue_fits   <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end else if (abandon && fetch_done) begin
                active  <= 1'b0;
                abandon <= 1'b0;
            end else begin
                if (abandon_start)
                    abandon <= 1'b1;
                if (header_emit)
                    header_pending <= 1'b0;

                // fetch progress
                if (next_crossing) begin
                    fetch_step <= fetch_step + 2'd1;
                    fetch_pair <= 3'd0;
                end else if (issue_read) begin
                    fetch_pair <= fetch_pair + 3'd1;
                end

                // funnel progress
                if (emit) begin
                    remaining <= remaining_after;
                    need      <= items_needed(remaining_after, residue_bits_after);
                    residue   <= word_full ? combined[56:32] : 25'd0;

                    residue_bits  <= residue_bits_after;
                    residue_empty <= (residue_bits_after == 5'd0);
                    residue_short <= (residue_bits_after < 5'd7);
                    residue_fits  <= (residue_bits_after <= 5'd7);
                end
            end

            // item queue
            if (abandon_start) begin
                queue_write  <= 3'd0;
                queue_select <= 8'd1;
                queue_count  <= 4'd0;
            end else begin
                queue_write  <= queue_write_next + {2'b00, keep1};
                queue_select <= (popped == 2'd2) ? queue_select2 :
                                (popped == 2'd1) ? queue_select1 : queue_select;
                queue_count  <= queue_count + {3'd0, keep0} + {3'd0, keep1} - {2'b00, popped};
            end
        end
    end

    // OUTPUT WORD
    wire [31:0] header_word = {1'b0, trunc, count, bcid, l1id};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_word   <= 32'd0;
            out_header <= 1'b0;
            out_trunc  <= 1'b0;
        end else if (clear) begin
            out_valid  <= 1'b0;
            out_header <= 1'b0;
        end else if (!stall) begin
            out_valid  <= header_emit | emit;
            out_header <= header_emit;
            out_trunc  <= trunc;
            out_word   <= header_emit ? header_word : combined[31:0];   // read only with out_valid
        end
    end

    assign fifo_wr_en   = out_valid & ~fifo_full;
    assign fifo_wr_data = out_word;

    // COUNTERS
    assign cnt_event     = out_valid & out_header & ~fifo_full & ~clear;
    assign cnt_truncated = cnt_event & out_trunc;
    assign cnt_dropped   = abandon_start;

endmodule
