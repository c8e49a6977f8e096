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
    wire        output_free;
    wire        buffer_empty;
    wire        load_filler;
    wire        load_word;
    wire        take_from_buffer;
    wire        push;
    wire [31:0] next_word;
    wire        at_header;
    wire [10:0] item_bits;
    wire [5:0]  payload_words;
    wire [31:0] loaded_word;
    wire [5:0]  words_left_loaded;
    wire [5:0]  words_left_next;

    assign output_free      = ~output_valid | ro_ready;
    assign buffer_empty     = (buffer_count == 3'd0);
    assign load_filler      = filling & output_free;
    assign load_word        = ~filling & ~core_clear & output_free & (~buffer_empty | fifo_rd_valid);
    assign take_from_buffer = load_word & ~buffer_empty;
    assign push             = fifo_rd_valid & ~core_clear & ~(load_word & buffer_empty);

    assign next_word = buffer_empty ? fifo_rd_data : buffer_words[{buffer_read, 5'd0} +: 32];

    // Payload length ceil(25 n / 32) from the header's item count
    assign at_header     = (words_left == 6'd0);
    assign item_bits     = {next_word[29:24], 4'd0} + {1'b0, next_word[29:24], 3'd0} + {5'd0, next_word[29:24]};
    assign payload_words = item_bits[10:5] + {5'd0, |item_bits[4:0]};

    assign loaded_word = {next_word[31] | (at_header & cut_pending), next_word[30:0]};

    // Only the last select depends on ro_ready
    assign words_left_loaded = at_header ? payload_words : words_left - 6'd1;
    assign words_left_next   = (load_word | load_filler) ? words_left_loaded : words_left;

    // BUFFER
    // Every arriving word is written into the free slot, and only the
    // pointer depends on ro_ready. This keeps ro_ready off the data enables.
    always @(posedge clk) begin
        if (fifo_rd_valid)
            buffer_words[{buffer_write, 5'd0} +: 32] <= fifo_rd_data;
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
            buffer_write <= buffer_write + {1'b0, push};
            buffer_read  <= buffer_read + {1'b0, take_from_buffer};
            buffer_count <= buffer_count + {2'd0, push} - {2'd0, take_from_buffer};
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_data  <= 32'd0;
            output_valid <= 1'b0;
        end else if (load_filler) begin
            output_data  <= 32'd0;
            output_valid <= 1'b1;
        end else if (load_word) begin
            output_data  <= loaded_word;
            output_valid <= 1'b1;
        end else if (ro_ready) begin
            output_valid <= 1'b0;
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
            words_left  <= words_left_next;
            filling     <= filling ? (~load_filler | (words_left != 6'd1)) : (core_clear & ~at_header);
            cut_pending <= (cut_pending & ~(load_word & at_header)) | (core_clear & ~at_header);
        end
    end

endmodule
