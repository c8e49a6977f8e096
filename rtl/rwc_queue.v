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
    reg [POINTER-1:0] write_pointer;
    reg [POINTER-1:0] read_pointer;
    reg [POINTER:0]   count;

    wire write_now = push & ~full;
    wire read_now  = pop & ~empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER{1'b0}};
            read_pointer  <= {POINTER{1'b0}};
            count         <= {(POINTER+1){1'b0}};
        end else begin
            if (write_now)
                write_pointer <= write_pointer + 1'b1;
            if (read_now)
                read_pointer <= read_pointer + 1'b1;
            if (write_now && !read_now)
                count <= count + 1'b1;
            else if (read_now && !write_now)
                count <= count - 1'b1;
        end
    end

    assign empty = (count == {(POINTER+1){1'b0}});
    assign full  = (count == FULL_COUNT);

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

    assign head = entries[WIDTH*read_pointer +: WIDTH];

endmodule
