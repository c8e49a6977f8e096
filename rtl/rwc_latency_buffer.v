// Latency buffer of 512 crossings in six single-port macros.

module rwc_latency_buffer (
    input          clk,
    input          rst_n,
    input          scan_en,

    // write, one cycle per crossing
    input          write_issue,
    input  [8:0]   write_addr,
    input  [383:0] write_data,

    // read in the free cycles
    input          read_en,
    input  [8:0]   read_addr,
    input  [6:0]   read_tag,
    output         read_valid,
    output [383:0] read_data,
    output [6:0]   read_tag_out
);

    // MACRO INPUT FLOPS
    // The write has priority. The window reader never asks for a read in a
    // write cycle, so no read is lost here.
    reg         macro_enable;
    reg         macro_write;
    reg         macro_read;
    reg [8:0]   macro_addr;
    reg [383:0] macro_din;
    wire        din_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_enable <= 1'b0;
            macro_write  <= 1'b0;
            macro_read   <= 1'b0;
            macro_addr   <= 9'd0;
        end else begin
            macro_enable <= write_issue | read_en;
            macro_write  <= write_issue;
            macro_read   <= ~write_issue & read_en;
            if (write_issue)
                macro_addr <= write_addr;
            else if (read_en)
                macro_addr <= read_addr;
        end
    end

    rwc_clock_gate u_din_gate (
        .clk         (clk),
        .enable      (write_issue),
        .test_enable (scan_en),
        .gclk        (din_clk)
    );

    always @(posedge din_clk)
        macro_din <= write_data;

    // MACROS
    wire [383:0] macro_dout;

    rwc_sram_sp512x64 u_lb0 (
        .clk  (clk),
        .men  (macro_enable),
        .wen  (macro_write),
        .ren  (macro_read),
        .addr (macro_addr),
        .din  (macro_din[63:0]),
        .dout (macro_dout[63:0])
    );

    rwc_sram_sp512x64 u_lb1 (
        .clk  (clk),
        .men  (macro_enable),
        .wen  (macro_write),
        .ren  (macro_read),
        .addr (macro_addr),
        .din  (macro_din[127:64]),
        .dout (macro_dout[127:64])
    );

    rwc_sram_sp512x64 u_lb2 (
        .clk  (clk),
        .men  (macro_enable),
        .wen  (macro_write),
        .ren  (macro_read),
        .addr (macro_addr),
        .din  (macro_din[191:128]),
        .dout (macro_dout[191:128])
    );

    rwc_sram_sp512x64 u_lb3 (
        .clk  (clk),
        .men  (macro_enable),
        .wen  (macro_write),
        .ren  (macro_read),
        .addr (macro_addr),
        .din  (macro_din[255:192]),
        .dout (macro_dout[255:192])
    );

    rwc_sram_sp512x64 u_lb4 (
        .clk  (clk),
        .men  (macro_enable),
        .wen  (macro_write),
        .ren  (macro_read),
        .addr (macro_addr),
        .din  (macro_din[319:256]),
        .dout (macro_dout[319:256])
    );

    rwc_sram_sp512x64 u_lb5 (
        .clk  (clk),
        .men  (macro_enable),
        .wen  (macro_write),
        .ren  (macro_read),
        .addr (macro_addr),
        .din  (macro_din[383:320]),
        .dout (macro_dout[383:320])
    );

    // READ PIPELINE
    reg       access_valid;               // address in the macro flops
    reg [6:0] access_tag;
    reg       macro_valid;                // data on the macro outputs
    reg [6:0] macro_tag;
    reg       capture_valid;
    reg [6:0] capture_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid  <= 1'b0;
            access_tag    <= 7'd0;
            macro_valid   <= 1'b0;
            macro_tag     <= 7'd0;
            capture_valid <= 1'b0;
            capture_tag   <= 7'd0;
        end else begin
            access_valid  <= ~write_issue & read_en;
            access_tag    <= read_tag;
            macro_valid   <= access_valid;
            macro_tag     <= access_tag;
            capture_valid <= macro_valid;
            capture_tag   <= macro_tag;
        end
    end

    // CAPTURE FLOPS
    reg [383:0] capture;
    wire        capture_clk;

    rwc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (macro_valid),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk)
        capture <= macro_dout;

    assign read_valid   = capture_valid;
    assign read_data    = capture;
    assign read_tag_out = capture_tag;

endmodule
