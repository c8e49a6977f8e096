// Two-cycle pass-through of the trigger bus from the west edge to the east edge.

module rwc_trigger_pipe (
    input          clk,
    input  [127:0] trig_in,
    output [127:0] trig_out
);

    reg [127:0] stage1;                       // placed at the west edge
    reg [127:0] stage2;                       // placed at the east edge

    always @(posedge clk) begin
        stage1 <= trig_in;
        stage2 <= stage1;
    end

    assign trig_out = stage2;

endmodule
