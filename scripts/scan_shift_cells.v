// Scan clock gate model, since read_liberty skips cells described by a state table.

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);

    input  GATE;
    input  SCE;
    input  CLK;
    output GCLK;

    reg enable_latch;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
