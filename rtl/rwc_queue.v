// First-in first-out queue with clock-gated entry registers.

module rwc_queue #(
    parameter WIDTH   = 8,
    parameter DEPTH   = 8,
    parameter POINTER = 3                 // log2 of DEPTH
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              push,              // ignored while full
    input  [WIDTH-1:0] push_data,
    input              pop,               // ignored while empty
    output             empty,
    output             full,
    output [WIDTH-1:0] head
);

    localparam [POINTER:0] FULL_COUNT = DEPTH;

    // POINTERS
    // The read pointer is one-hot, so the head multiplexer needs no decoder.
    reg [POINTER-1:0] write_pointer;
    reg [DEPTH-1:0]   read_select;
    reg [POINTER:0]   count;
    reg               empty_flag;
    reg               full_flag;

    wire write_now = push & ~full_flag;
    wire read_now  = pop & ~empty_flag;

    // Both flags are registered from the next count.
    wire [POINTER:0] count_next = count + {{POINTER{1'b0}}, write_now} - {{POINTER{1'b0}}, read_now};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER{1'b0}};
            read_select   <= {{(DEPTH-1){1'b0}}, 1'b1};
            count         <= {(POINTER+1){1'b0}};
            empty_flag    <= 1'b1;
            full_flag     <= 1'b0;
        end else begin
            if (write_now)
                write_pointer <= write_pointer + 1'b1;
            if (read_now)
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            count      <= count_next;
            empty_flag <= (count_next == {(POINTER+1){1'b0}});
            full_flag  <= (count_next == FULL_COUNT);
        end
    end

    assign empty = empty_flag;
    assign full  = full_flag;

    // ENTRIES
    wire [WIDTH*DEPTH-1:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            localparam [POINTER-1:0] NUMBER = slot;

            wire             gated_clk;
            reg  [WIDTH-1:0] data;

            rwc_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_now & (write_pointer == NUMBER)),
                .test_enable (scan_en),
                .gclk        (gated_clk)
            );

            always @(posedge gated_clk)
                data <= push_data;

            assign entries[WIDTH*slot +: WIDTH] = data;
        end
    endgenerate

    reg [WIDTH-1:0] selected;
    integer         index;

    always @(*) begin
        selected = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1)
            selected = selected | ({WIDTH{read_select[index]}} & entries[WIDTH*index +: WIDTH]);
    end

    assign head = selected;

endmodule
