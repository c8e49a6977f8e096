// Output FIFO of 512 words from the packer on clk_core to the readout port on clk_ro.

module rwc_output_fifo (
    input         wclk,
    input         wrst_n,
    input         wclear,                     // readout reset seen on wclk
    input         wr_en,
    input  [31:0] wr_data,
    output        full,

    input         rclk,
    input         rrst_n,
    input         rclear,                     // core reset seen on rclk
    input         rd_en,
    output        empty,
    output [31:0] rd_data,
    output        rd_valid
);

    // Pointers are one bit wider than the address and cross in Gray code.
    // Each clear is brought over by a two-flop synchronizer while the
    // pointers take three stages, so a clear always reaches a side no later
    // than the pointer jump caused by the reset behind it.

    // The Gray copies follow the binary pointers one cycle late, when the
    // macro access of the word has already taken place.
    reg  [9:0]  write_gray;                   // crosses to rclk
    reg  [9:0]  read_gray;                    // crosses to wclk

    // WRITE SIDE
    reg  [9:0]  write_pointer;
    reg  [9:0]  read_pointer_copy;
    reg         full_flag;
    reg         write_enable;                 // macro port A
    reg  [8:0]  write_address;
    reg  [31:0] write_data;

    wire [9:0]  read_gray_synced;
    wire [9:0]  read_pointer_seen;
    wire        write_accept;
    wire [9:0]  write_pointer_next;
    wire        full_next;

    rwc_sync #(
        .WIDTH  (10),
        .STAGES (3)
    ) u_read_gray_sync (
        .clk   (wclk),
        .rst_n (wrst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    assign read_pointer_seen  = gray_to_binary(read_gray_synced);
    assign write_accept       = wr_en & ~full_flag & ~wclear;
    assign write_pointer_next = write_pointer + {9'd0, write_accept};

    // Full uses last cycle's copy of the read pointer, so it can only err on the safe side
    assign full_next = (write_pointer_next[9] != read_pointer_copy[9]) &&
                       (write_pointer_next[8:0] == read_pointer_copy[8:0]);

    always @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            write_pointer     <= 10'd0;
            write_gray        <= 10'd0;
            read_pointer_copy <= 10'd0;
            full_flag         <= 1'b0;
            write_enable      <= 1'b0;
        end else if (wclear) begin
            // Full holds the packer off while the readout side is in reset
            write_pointer     <= 10'd0;
            write_gray        <= 10'd0;
            read_pointer_copy <= 10'd0;
            full_flag         <= 1'b1;
            write_enable      <= 1'b0;
        end else begin
            write_pointer     <= write_pointer_next;
            write_gray        <= binary_to_gray(write_pointer);
            read_pointer_copy <= read_pointer_seen;
            full_flag         <= full_next;
            write_enable      <= write_accept;
        end
    end

    always @(posedge wclk) begin
        write_address <= write_pointer[8:0];
        write_data    <= wr_data;
    end

    assign full = full_flag;

    // READ SIDE
    reg  [9:0]  read_pointer;
    reg  [9:0]  write_pointer_copy;
    reg         empty_flag;
    reg         read_enable;                  // macro port B
    reg  [8:0]  read_address;
    reg         read_in_macro;
    reg         read_data_valid;
    reg  [31:0] read_data;

    wire [9:0]  write_gray_synced;
    wire [9:0]  write_pointer_seen;
    wire        read_accept;
    wire [9:0]  read_pointer_next;
    wire        empty_next;
    wire [31:0] macro_data;

    rwc_sync #(
        .WIDTH  (10),
        .STAGES (3)
    ) u_write_gray_sync (
        .clk   (rclk),
        .rst_n (rrst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign write_pointer_seen = gray_to_binary(write_gray_synced);
    assign read_accept        = rd_en & ~empty_flag & ~rclear;
    assign read_pointer_next  = read_pointer + {9'd0, read_accept};
    assign empty_next         = (read_pointer_next == write_pointer_copy);

    // Read latency: rd_valid and rd_data follow two rclk edges after the
    // edge that takes rd_en (address flop, macro, capture flop).
    always @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n) begin
            read_pointer       <= 10'd0;
            read_gray          <= 10'd0;
            write_pointer_copy <= 10'd0;
            empty_flag         <= 1'b1;
            read_enable        <= 1'b0;
            read_in_macro      <= 1'b0;
            read_data_valid    <= 1'b0;
        end else if (rclear) begin
            read_pointer       <= 10'd0;
            read_gray          <= 10'd0;
            write_pointer_copy <= 10'd0;
            empty_flag         <= 1'b1;
            read_enable        <= 1'b0;
            read_in_macro      <= 1'b0;
            read_data_valid    <= 1'b0;
        end else begin
            read_pointer       <= read_pointer_next;
            read_gray          <= binary_to_gray(read_pointer);
            write_pointer_copy <= write_pointer_seen;
            empty_flag         <= empty_next;
            read_enable        <= read_accept;
            read_in_macro      <= read_enable;
            read_data_valid    <= read_in_macro;
        end
    end

    always @(posedge rclk) begin
        read_address <= read_pointer[8:0];
        read_data    <= macro_data;
    end

    assign empty    = empty_flag;
    assign rd_data  = read_data;
    assign rd_valid = read_data_valid;

    // MACRO
    rwc_sram_tp512x32 u_ofifo (
        .clk_a  (wclk),
        .men_a  (write_enable),
        .wen_a  (write_enable),
        .addr_a (write_address),
        .din_a  (write_data),
        .clk_b  (rclk),
        .men_b  (read_enable),
        .ren_b  (read_enable),
        .addr_b (read_address),
        .dout_b (macro_data)
    );

    // GRAY CODE
    function [9:0] binary_to_gray;
        input [9:0] value;
        begin
            binary_to_gray = value ^ (value >> 1);
        end
    endfunction

    function [9:0] gray_to_binary;
        input [9:0] value;
        begin
            gray_to_binary = value ^ (value >> 1) ^ (value >> 2) ^ (value >> 3) ^ (value >> 4) ^
                             (value >> 5) ^ (value >> 6) ^ (value >> 7) ^ (value >> 8) ^ (value >> 9);
        end
    endfunction

endmodule
