// Two record banks, written by the compactor and read by the packer.

module rwc_record_banks (
    input         clk,

    // write port
    input         write0,
    input         write1,
    input  [8:0]  write_addr,
    input  [31:0] write_data0,
    input  [31:0] write_data1,

    // read port
    input         read,
    input  [8:0]  read_addr,
    output [23:0] read_data0,             // flag and candidate
    output [23:0] read_data1
);

    wire [31:0] macro_data0;
    wire [31:0] macro_data1;

    // MACROS
    rwc_sram_tp512x32 u_rec0 (
        .clk_a  (clk),
        .men_a  (write0),
        .wen_a  (write0),
        .addr_a (write_addr),
        .din_a  (write_data0),
        .clk_b  (clk),
        .men_b  (read),
        .ren_b  (read),
        .addr_b (read_addr),
        .dout_b (macro_data0)
    );

    rwc_sram_tp512x32 u_rec1 (
        .clk_a  (clk),
        .men_a  (write1),
        .wen_a  (write1),
        .addr_a (write_addr),
        .din_a  (write_data1),
        .clk_b  (clk),
        .men_b  (read),
        .ren_b  (read),
        .addr_b (read_addr),
        .dout_b (macro_data1)
    );

    // CAPTURE FLOPS
    reg [23:0] capture0;
    reg [23:0] capture1;

    always @(posedge clk) begin
        capture0 <= macro_data0[23:0];
        capture1 <= macro_data1[23:0];
    end

    assign read_data0 = capture0;
    assign read_data1 = capture1;

endmodule
