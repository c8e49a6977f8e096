// 32-bit event counter with a registered increment and a split carry.

module rwc_counter (
    input         clk,
    input         rst_n,
    input         pulse,
    output [31:0] value
);

    // The pulse is registered first, so the count starts at a flop beside
    // it. The upper half takes its carry from a flag that says the lower
    // half is all ones, which keeps each adder 16 bits long without a
    // cycle in which the two halves disagree.
    reg        pulse_q;
    reg [15:0] low;
    reg [15:0] high;
    reg        low_full;                  // low holds 16'hffff

    wire [15:0] low_next = low + {15'd0, pulse_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_q  <= 1'b0;
            low      <= 16'd0;
            high     <= 16'd0;
            low_full <= 1'b0;
        end else begin
            pulse_q  <= pulse;
            low      <= low_next;
            low_full <= &low_next;
            if (pulse_q && low_full)
                high <= high + 16'd1;
        end
    end

    assign value = {high, low};

endmodule
