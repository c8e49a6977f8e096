// Readout port that drains the output FIFO onto the valid/ready stream and keeps events framed.

module rwc_readout (
    input         clk,
    input         rst_n,
    input         core_clear,                 // core reset seen on clk

    output        fifo_rd_en,
    input         fifo_empty,
    input  [31:0] fifo_rd_data,
    input         fifo_rd_valid,

    output [31:0] ro_data,
    output        ro_valid,
    input         ro_ready
);

    // A word asked for at one edge reaches ro_data three edges later and
    // can leave at the fourth, so five words must be under way to keep the
    // stream gapless. Credits count words in flight, in the buffer and at
    // the output, and the buffer holds what the output cannot take.
    localparam CREDITS = 5;

    // STATE
    reg  [2:0]   words_in_flight;
    reg  [127:0] buffer_words;                // four slots of 32 bits
    reg  [1:0]   buffer_write;
    reg  [1:0]   buffer_read;
    reg  [2:0]   buffer_count;
    reg  [31:0]  output_data;
    reg          output_valid;
    reg  [5:0]   words_left;                  // still to load for the current event
    reg          filling;
    reg          cut_pending;                 // set bit 31 of the next header

    // FIFO READS
    wire [2:0] credits_used;
    wire       read_request;

    assign credits_used = words_in_flight + buffer_count + {2'd0, output_valid};
    assign read_request = ~fifo_empty & ~core_clear & ~filling & (credits_used < CREDITS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            words_in_flight <= 3'd0;
        else if (core_clear)
            words_in_flight <= 3'd0;
        else
            words_in_flight <= words_in_flight + {2'd0, read_request} - {2'd0, fifo_rd_valid};
    end

    assign fifo_rd_en = read_request;

    // OUTPUT SELECTION
    // Every next state below is formed for both levels of ro_ready, which
    // then only selects at the flop inputs. The suffix says which level.
    wire        buffer_empty;
    wire        word_ready;
    wire        load_ready;
    wire        load_high;
    wire        load_low;
    wire [31:0] next_word;
    wire        at_header;
    wire [10:0] item_bits;
    wire [5:0]  payload_words;
    wire [31:0] loaded_word;
    wire [5:0]  words_left_loaded;

    assign buffer_empty = (buffer_count == 3'd0);
    assign word_ready   = ~filling & ~core_clear & (~buffer_empty | fifo_rd_valid);
    assign load_ready   = filling | word_ready;
    assign load_high    = load_ready;
    assign load_low     = load_ready & ~output_valid;

    assign next_word = buffer_empty ? fifo_rd_data : buffer_words[{buffer_read, 5'd0} +: 32];

    // Payload length ceil(25 n / 32) from the header's item count
    assign at_header     = (words_left == 6'd0);
    assign item_bits     = {next_word[29:24], 4'd0} + {1'b0, next_word[29:24], 3'd0} + {5'd0, next_word[29:24]};
    assign payload_words = item_bits[10:5] + {5'd0, |item_bits[4:0]};

    assign loaded_word       = {next_word[31] | (at_header & cut_pending), next_word[30:0]};
    assign words_left_loaded = at_header ? payload_words : words_left - 6'd1;

    // buffer moves
    wire take_high = word_ready & load_high & ~buffer_empty;
    wire take_low  = word_ready & load_low & ~buffer_empty;
    wire push_high = fifo_rd_valid & ~core_clear & ~(word_ready & load_high & buffer_empty);
    wire push_low  = fifo_rd_valid & ~core_clear & ~(word_ready & load_low & buffer_empty);

    wire [1:0] buffer_write_high = buffer_write + {1'b0, push_high};
    wire [1:0] buffer_write_low  = buffer_write + {1'b0, push_low};
    wire [1:0] buffer_read_high  = buffer_read + {1'b0, take_high};
    wire [1:0] buffer_read_low   = buffer_read + {1'b0, take_low};
    wire [2:0] buffer_count_high = buffer_count + {2'd0, push_high} - {2'd0, take_high};
    wire [2:0] buffer_count_low  = buffer_count + {2'd0, push_low} - {2'd0, take_low};

    // framing
    wire       cut_start        = core_clear & ~at_header;
    wire [5:0] words_left_high  = load_high ? words_left_loaded : words_left;
    wire [5:0] words_left_low   = load_low ? words_left_loaded : words_left;
    wire       filling_high     = filling ? (~load_high | (words_left != 6'd1)) : cut_start;
    wire       filling_low      = filling ? (~load_low | (words_left != 6'd1)) : cut_start;
    wire       cut_pending_high = (cut_pending & ~(word_ready & load_high & at_header)) | cut_start;
    wire       cut_pending_low  = (cut_pending & ~(word_ready & load_low & at_header)) | cut_start;

    // BUFFER
    // Every arriving word is written into the free slot, and only the
    // pointers depend on ro_ready.
    // Slots are written by constant index. Yosys turns a write at a variable
    // part-select into a select with a negative base, which Verilator reads
    // wrongly, so the netlist would lose the words for slots 1 to 3.
    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1)
            if (fifo_rd_valid && buffer_write == slot)
                buffer_words[32*slot +: 32] <= fifo_rd_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
            buffer_count <= 3'd0;
        end else if (core_clear) begin
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            buffer_write <= ro_ready ? buffer_write_high : buffer_write_low;
            buffer_read  <= ro_ready ? buffer_read_high : buffer_read_low;
            buffer_count <= ro_ready ? buffer_count_high : buffer_count_low;
        end
    end

    // OUTPUT REGISTER
    wire [31:0] staged_word = filling ? 32'd0 : loaded_word;
    wire [31:0] word_high   = load_high ? staged_word : output_data;
    wire [31:0] word_low    = load_low ? staged_word : output_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_data  <= 32'd0;
            output_valid <= 1'b0;
        end else begin
            output_data  <= ro_ready ? word_high : word_low;
            output_valid <= load_ready | (output_valid & ~ro_ready);
        end
    end

    assign ro_data  = output_data;
    assign ro_valid = output_valid;

    // EVENT FRAMING
    // Words count as sent once they reach the output register. A core clear
    // with words left discards the buffer and completes the event with
    // zero words, and the next header then carries the cut flag.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left  <= 6'd0;
            filling     <= 1'b0;
            cut_pending <= 1'b0;
        end else begin
            words_left  <= ro_ready ? words_left_high : words_left_low;
            filling     <= ro_ready ? filling_high : filling_low;
            cut_pending <= ro_ready ? cut_pending_high : cut_pending_low;
        end
    end

endmodule
