// Flop chain synchronizer for level and Gray-coded signals.

module rwc_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2                      // 2 or 3
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;                   // takes the foreign signal
    reg [WIDTH-1:0] stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    generate
        if (STAGES > 2) begin : g_stage3
            reg [WIDTH-1:0] stage3;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    stage3 <= {WIDTH{1'b0}};
                else
                    stage3 <= stage2;
            end

            assign q = stage3;
        end else begin : g_stage2
            assign q = stage2;
        end
    endgenerate

endmodule
