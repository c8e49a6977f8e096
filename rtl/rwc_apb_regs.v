// APB register slave with the configuration and counter crossings to clk_core.

module rwc_apb_regs (
    input         pclk,
    input         prst_n,
    input         core_reset_apb,             // core reset seen on pclk
    input         psel,
    input         penable,
    input         pwrite,
    input  [11:0] paddr,
    input  [31:0] pwdata,
    output [31:0] prdata,
    output        pready,
    output        pslverr,

    input         cclk,
    input         crst_n,
    input         apb_reset_core,             // register reset seen on cclk
    output [8:0]  cfg_latency,
    output [15:0] cfg_sector_mask,
    output        cfg_valid,
    input         cnt_accept,
    input         cnt_ignored,
    input         cnt_lost,
    input         cnt_event,
    input         cnt_truncated,
    input         cnt_dropped,

    input         scan_en
);

    localparam [31:0] BLOCK_ID        = 32'h52574301;
    localparam [8:0]  LATENCY_DEFAULT = 9'd100;

    // Both handshakes clear their own side with the own reset and the
    // other side with the foreign reset. The toggles take three stages
    // against two for the foreign resets, so a clear always arrives before
    // the toggle that the reset has changed.

    // CROSSING SIGNALS
    reg          config_request;              // toggle, pclk
    reg          config_seen;                 // toggle, cclk
    reg  [8:0]   config_hold_latency;         // held while the request is open
    reg  [15:0]  config_hold_mask;
    reg          snapshot_request;            // toggle, cclk
    reg          snapshot_seen;               // toggle, pclk
    reg  [191:0] counter_hold;                // held while the request is open

    wire         config_ack_synced;
    wire         config_request_synced;
    wire         snapshot_request_synced;
    wire         snapshot_ack_synced;

    // APB ACCESS DECODE
    reg          access_ready;
    reg          access_error;
    reg  [31:0]  access_data;
    reg          write_latency;
    reg          write_mask;
    reg  [8:0]   latency_register;
    reg  [15:0]  mask_register;
    reg  [191:0] counter_copy;
    reg          config_send_pending;

    wire [3:0]   register_index;
    wire         address_valid;
    wire         register_writable;
    wire         core_backed;
    wire         error_next;
    wire         respond;
    wire         config_busy;
    wire [31:0]  status_word;
    reg  [31:0]  register_value;

    assign register_index    = paddr[5:2];
    assign address_valid     = (paddr[11:6] == 6'd0) && (register_index <= 4'd9);
    assign register_writable = (register_index == 4'd2) || (register_index == 4'd3);
    assign core_backed       = (register_index >= 4'd2);
    assign error_next        = ~address_valid |
                               (pwrite & ~register_writable) |
                               (core_backed & core_reset_apb);

    // Setup phase, or an access phase held off by reset
    assign respond = psel & ~(penable & access_ready);

    assign config_busy = config_request ^ config_ack_synced;
    assign status_word = {30'd0, ~core_reset_apb & (config_send_pending | config_busy), core_reset_apb};

    always @(*) begin
        case (register_index)
            4'd0:    register_value = BLOCK_ID;
            4'd1:    register_value = status_word;
            4'd2:    register_value = {23'd0, latency_register};
            4'd3:    register_value = {16'd0, mask_register};
            4'd4:    register_value = counter_copy[31:0];
            4'd5:    register_value = counter_copy[63:32];
            4'd6:    register_value = counter_copy[95:64];
            4'd7:    register_value = counter_copy[127:96];
            4'd8:    register_value = counter_copy[159:128];
            4'd9:    register_value = counter_copy[191:160];
            default: register_value = 32'd0;
        endcase
    end

    // APB RESPONSE
    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            access_ready  <= 1'b0;
            access_error  <= 1'b0;
            access_data   <= 32'd0;
            write_latency <= 1'b0;
            write_mask    <= 1'b0;
        end else if (respond) begin
            access_ready  <= 1'b1;
            access_error  <= error_next;
            access_data   <= (pwrite | error_next) ? 32'd0 : register_value;
            write_latency <= pwrite & ~error_next & (register_index == 4'd2);
            write_mask    <= pwrite & ~error_next & (register_index == 4'd3);
        end else begin
            access_ready  <= 1'b0;
            access_error  <= 1'b0;
            access_data   <= 32'd0;
            write_latency <= 1'b0;
            write_mask    <= 1'b0;
        end
    end

    assign pready  = access_ready;
    assign pslverr = access_error;
    assign prdata  = access_data;

    // CONFIGURATION REGISTERS
    wire access_done;
    wire register_write;

    assign access_done    = psel & penable & access_ready;
    assign register_write = access_done & (write_latency | write_mask);

    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            latency_register <= LATENCY_DEFAULT;
            mask_register    <= 16'd0;
        end else begin
            if (access_done & write_latency)
                latency_register <= pwdata[8:0];
            if (access_done & write_mask)
                mask_register <= pwdata[15:0];
        end
    end

    // CONFIGURATION SEND
    // A send is owed after every write and after either reset, and a
    // write made while a send is open goes out once it is acknowledged.
    wire config_start;

    assign config_start = config_send_pending & ~config_busy & ~core_reset_apb;

    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            config_request      <= 1'b0;
            config_send_pending <= 1'b1;
        end else if (core_reset_apb) begin
            config_request      <= 1'b0;
            config_send_pending <= 1'b1;
        end else begin
            config_request      <= config_request ^ config_start;
            config_send_pending <= (config_send_pending & ~config_start) | register_write;
        end
    end

    always @(posedge pclk) begin
        if (config_start) begin
            config_hold_latency <= latency_register;
            config_hold_mask    <= mask_register;
        end
    end

    rwc_sync #(
        .WIDTH  (1),
        .STAGES (3)
    ) u_config_ack_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (config_seen),
        .q     (config_ack_synced)
    );

    // COUNTER COPY
    // The copy is cleared while the core is in reset, since the counters
    // are zero then. The register reset leaves it, so a read right after
    // that reset still returns a recent copy.
    wire snapshot_capture;
    wire copy_clock;

    assign snapshot_capture = (snapshot_request_synced ^ snapshot_seen) & ~core_reset_apb;

    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n)
            snapshot_seen <= 1'b0;
        else if (core_reset_apb)
            snapshot_seen <= 1'b0;
        else
            snapshot_seen <= snapshot_seen ^ snapshot_capture;
    end

    rwc_clock_gate u_copy_gate (
        .clk         (pclk),
        .enable      (snapshot_capture | core_reset_apb),
        .test_enable (scan_en),
        .gclk        (copy_clock)
    );

    always @(posedge copy_clock) begin
        counter_copy <= counter_hold & {192{~core_reset_apb}};
    end

    rwc_sync #(
        .WIDTH  (1),
        .STAGES (3)
    ) u_snapshot_request_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (snapshot_request),
        .q     (snapshot_request_synced)
    );

    // CORE SIDE CONFIGURATION
    reg  [8:0]  core_latency;
    reg  [15:0] core_sector_mask;
    reg         core_config_valid;

    wire        config_capture;

    rwc_sync #(
        .WIDTH  (1),
        .STAGES (3)
    ) u_config_request_sync (
        .clk   (cclk),
        .rst_n (crst_n),
        .d     (config_request),
        .q     (config_request_synced)
    );

    assign config_capture = (config_request_synced ^ config_seen) & ~apb_reset_core;

    always @(posedge cclk or negedge crst_n) begin
        if (!crst_n) begin
            config_seen       <= 1'b0;
            core_config_valid <= 1'b0;
        end else if (apb_reset_core) begin
            config_seen       <= 1'b0;
            core_config_valid <= 1'b0;
        end else if (config_capture) begin
            config_seen       <= ~config_seen;
            core_config_valid <= 1'b1;
        end
    end

    always @(posedge cclk or negedge crst_n) begin
        if (!crst_n) begin
            core_latency     <= LATENCY_DEFAULT;
            core_sector_mask <= 16'd0;
        end else if (config_capture) begin
            core_latency     <= config_hold_latency;
            core_sector_mask <= config_hold_mask;
        end
    end

    assign cfg_latency     = core_latency;
    assign cfg_sector_mask = core_sector_mask;
    assign cfg_valid       = core_config_valid;

    // CORE SIDE COUNTERS
    wire [31:0] accept_count;
    wire [31:0] ignored_count;
    wire [31:0] lost_count;
    wire [31:0] event_count;
    wire [31:0] truncated_count;
    wire [31:0] dropped_count;

    rwc_counter u_accept_counter (
        .clk   (cclk),
        .rst_n (crst_n),
        .pulse (cnt_accept),
        .value (accept_count)
    );

    rwc_counter u_ignored_counter (
        .clk   (cclk),
        .rst_n (crst_n),
        .pulse (cnt_ignored),
        .value (ignored_count)
    );

    rwc_counter u_lost_counter (
        .clk   (cclk),
        .rst_n (crst_n),
        .pulse (cnt_lost),
        .value (lost_count)
    );

    rwc_counter u_event_counter (
        .clk   (cclk),
        .rst_n (crst_n),
        .pulse (cnt_event),
        .value (event_count)
    );

    rwc_counter u_truncated_counter (
        .clk   (cclk),
        .rst_n (crst_n),
        .pulse (cnt_truncated),
        .value (truncated_count)
    );

    rwc_counter u_dropped_counter (
        .clk   (cclk),
        .rst_n (crst_n),
        .pulse (cnt_dropped),
        .value (dropped_count)
    );

    // CORE SIDE SNAPSHOT
    wire snapshot_start;
    wire hold_clock;

    rwc_sync #(
        .WIDTH  (1),
        .STAGES (3)
    ) u_snapshot_ack_sync (
        .clk   (cclk),
        .rst_n (crst_n),
        .d     (snapshot_seen),
        .q     (snapshot_ack_synced)
    );

    assign snapshot_start = ~(snapshot_request ^ snapshot_ack_synced) & ~apb_reset_core;

    always @(posedge cclk or negedge crst_n) begin
        if (!crst_n)
            snapshot_request <= 1'b0;
        else if (apb_reset_core)
            snapshot_request <= 1'b0;
        else
            snapshot_request <= snapshot_request ^ snapshot_start;
    end

    rwc_clock_gate u_hold_gate (
        .clk         (cclk),
        .enable      (snapshot_start),
        .test_enable (scan_en),
        .gclk        (hold_clock)
    );

    always @(posedge hold_clock) begin
        counter_hold <= {dropped_count, truncated_count, event_count,
                         lost_count, ignored_count, accept_count};
    end

endmodule
