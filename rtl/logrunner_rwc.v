// Logrunner-RWC readout window compressor.

module logrunner_rwc #(
    parameter LANES = 16                  // merge lanes, 8 to 16
) (
    input          clk_core,
    input          rst_core_n,
    input          clk_ro,
    input          rst_ro_n,
    input          clk_apb,
    input          rst_apb_n,

    // west
    input  [383:0] cand_data,
    input          cand_strobe,
    input  [11:0]  cand_bcid,
    input  [127:0] trig_in,

    // east
    output [127:0] trig_out,

    // north
    input          l1a_accept,
    input  [11:0]  l1a_id,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    // south
    output [31:0]  ro_data,
    output         ro_valid,
    input          ro_ready,

    // test
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // RESETS
    wire core_rst_n;
    wire ro_rst_n;
    wire apb_rst_n;

    rwc_reset_sync u_reset_sync_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    rwc_reset_sync u_reset_sync_ro (
        .clk       (clk_ro),
        .rst_in_n  (rst_ro_n),
        .test_mode (test_mode),
        .rst_out_n (ro_rst_n)
    );

    rwc_reset_sync u_reset_sync_apb (
        .clk       (clk_apb),
        .rst_in_n  (rst_apb_n),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    // FOREIGN RESETS
    // Each raw reset port is synchronized into the other domains and acts
    // there as a synchronous clear. These synchronizers have no reset of
    // their own: a local reset would show the other domain in reset for two
    // cycles after the local one ends, and the APB side would then refuse
    // accesses to a core that is running. The clocks run during every
    // reset, so the chains hold the port level long before it is used.
    wire ro_seen_core_n;
    wire apb_seen_core_n;
    wire core_seen_ro_n;
    wire core_seen_apb_n;

    rwc_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_sync_ro_to_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (rst_ro_n),
        .q     (ro_seen_core_n)
    );

    rwc_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_sync_apb_to_core (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (rst_apb_n),
        .q     (apb_seen_core_n)
    );

    rwc_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_sync_core_to_ro (
        .clk   (clk_ro),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (core_seen_ro_n)
    );

    rwc_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_sync_core_to_apb (
        .clk   (clk_apb),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (core_seen_apb_n)
    );

    wire ro_clear_core  = ~ro_seen_core_n;
    wire apb_clear_core = ~apb_seen_core_n;
    wire core_clear_ro  = ~core_seen_ro_n;
    wire core_clear_apb = ~core_seen_apb_n;

    // TRIGGER PASS-THROUGH
    rwc_trigger_pipe u_trigger_pipe (
        .clk      (clk_core),
        .trig_in  (trig_in),
        .trig_out (trig_out)
    );

    // CONFIGURATION AND COUNTERS
    wire [8:0]  cfg_latency;
    wire [15:0] cfg_sector_mask;
    wire        cfg_valid;
    wire        cnt_accept;
    wire        cnt_ignored;
    wire        cnt_lost;
    wire        cnt_event;
    wire        cnt_truncated;
    wire        cnt_dropped;

    rwc_apb_regs u_apb_regs (
        .pclk            (clk_apb),
        .prst_n          (apb_rst_n),
        .core_reset_apb  (core_clear_apb),
        .psel            (apb_psel),
        .penable         (apb_penable),
        .pwrite          (apb_pwrite),
        .paddr           (apb_paddr),
        .pwdata          (apb_pwdata),
        .prdata          (apb_prdata),
        .pready          (apb_pready),
        .pslverr         (apb_pslverr),
        .cclk            (clk_core),
        .crst_n          (core_rst_n),
        .apb_reset_core  (apb_clear_core),
        .cfg_latency     (cfg_latency),
        .cfg_sector_mask (cfg_sector_mask),
        .cfg_valid       (cfg_valid),
        .cnt_accept      (cnt_accept),
        .cnt_ignored     (cnt_ignored),
        .cnt_lost        (cnt_lost),
        .cnt_event       (cnt_event),
        .cnt_truncated   (cnt_truncated),
        .cnt_dropped     (cnt_dropped),
        .scan_en         (scan_en)
    );

    // INPUT STAGE
    wire         write_issue;
    wire [8:0]   write_addr;
    wire [383:0] write_data;
    wire [15:0]  issued_seq;
    wire [9:0]   issued_count;
    wire [15:0]  newest_seq;
    wire [11:0]  newest_bcid;

    rwc_input_stage u_input_stage (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .cand_data       (cand_data),
        .cand_strobe     (cand_strobe),
        .cand_bcid       (cand_bcid),
        .cfg_sector_mask (cfg_sector_mask),
        .write_issue     (write_issue),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .issued_seq      (issued_seq),
        .issued_count    (issued_count),
        .newest_seq      (newest_seq),
        .newest_bcid     (newest_bcid)
    );

    // LATENCY BUFFER
    wire         read_en;
    wire [8:0]   read_addr;
    wire [6:0]   read_tag;
    wire         buffer_valid;
    wire [383:0] buffer_data;
    wire [6:0]   buffer_tag;

    rwc_latency_buffer u_latency_buffer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .write_issue  (write_issue),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_en      (read_en),
        .read_addr    (read_addr),
        .read_tag     (read_tag),
        .read_valid   (buffer_valid),
        .read_data    (buffer_data),
        .read_tag_out (buffer_tag)
    );

    // WINDOW READER
    wire        lookup_en;
    wire [8:0]  lookup_tag;
    wire        hit;
    wire [5:0]  hit_index;
    wire        allocate_en;
    wire        allocate_flags_valid;
    wire        free;
    wire [5:0]  free_index;
    wire        complete_en;
    wire [5:0]  complete_index;
    wire [4:0]  complete_items;
    wire [4:0]  complete_flagged;
    wire        event_full;
    wire        event_empty;
    wire        event_push;
    wire        event_pop;
    wire [45:0] event_data;
    wire [45:0] event_head;

    rwc_window_reader #(
        .LANES (LANES)
    ) u_window_reader (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .l1a_accept           (l1a_accept),
        .l1a_id               (l1a_id),
        .cfg_latency          (cfg_latency),
        .cfg_valid            (cfg_valid),
        .newest_seq           (newest_seq),
        .newest_bcid          (newest_bcid),
        .write_issue          (write_issue),
        .issued_seq           (issued_seq),
        .issued_count         (issued_count),
        .lookup_en            (lookup_en),
        .lookup_tag           (lookup_tag),
        .hit                  (hit),
        .hit_index            (hit_index),
        .allocate_en          (allocate_en),
        .allocate_flags_valid (allocate_flags_valid),
        .free                 (free),
        .free_index           (free_index),
        .read_en              (read_en),
        .read_addr            (read_addr),
        .read_tag             (read_tag),
        .record_done          (complete_en),
        .event_full           (event_full),
        .event_push           (event_push),
        .event_data           (event_data),
        .cnt_accept           (cnt_accept),
        .cnt_ignored          (cnt_ignored),
        .cnt_lost             (cnt_lost)
    );

    // MERGER AND COMPACTOR
    wire         merged_valid;
    wire [383:0] merged_data;
    wire [15:0]  merged_flags;
    wire [5:0]   merged_record;
    wire         merged_take;
    wire         bank_write0;
    wire         bank_write1;
    wire [8:0]   bank_write_addr;
    wire [31:0]  bank_write_data0;
    wire [31:0]  bank_write_data1;

    rwc_merger #(
        .LANES (LANES)
    ) u_merger (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_valid    (buffer_valid),
        .read_data     (buffer_data),
        .read_tag      (buffer_tag),
        .merged_valid  (merged_valid),
        .merged_data   (merged_data),
        .merged_flags  (merged_flags),
        .merged_record (merged_record),
        .merged_take   (merged_take)
    );

    rwc_compactor u_compactor (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .merged_valid     (merged_valid),
        .merged_data      (merged_data),
        .merged_flags     (merged_flags),
        .merged_record    (merged_record),
        .merged_take      (merged_take),
        .bank_write0      (bank_write0),
        .bank_write1      (bank_write1),
        .bank_addr        (bank_write_addr),
        .bank_data0       (bank_write_data0),
        .bank_data1       (bank_write_data1),
        .complete_en      (complete_en),
        .complete_index   (complete_index),
        .complete_items   (complete_items),
        .complete_flagged (complete_flagged)
    );

    // RECORDS
    wire [63:0] table_select;
    wire [4:0]  table_items;
    wire [4:0]  table_flagged;
    wire        table_flags_valid;
    wire [63:0] table_ready;
    wire        release_en;
    wire [5:0]  release_index;
    wire        bank_read;
    wire [8:0]  bank_read_addr;
    wire [23:0] bank_read_data0;
    wire [23:0] bank_read_data1;

    rwc_record_table u_record_table (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .lookup_en            (lookup_en),
        .lookup_tag           (lookup_tag),
        .hit                  (hit),
        .hit_index            (hit_index),
        .allocate_en          (allocate_en),
        .allocate_flags_valid (allocate_flags_valid),
        .free                 (free),
        .free_index           (free_index),
        .write_en             (write_issue),
        .write_addr           (write_addr),
        .complete_en          (complete_en),
        .complete_index       (complete_index),
        .complete_items       (complete_items),
        .complete_flagged     (complete_flagged),
        .read_select          (table_select),
        .read_items           (table_items),
        .read_flagged         (table_flagged),
        .read_flags_valid     (table_flags_valid),
        .ready                (table_ready),
        .release_en           (release_en),
        .release_index        (release_index)
    );

    rwc_record_banks u_record_banks (
        .clk         (clk_core),
        .write0      (bank_write0),
        .write1      (bank_write1),
        .write_addr  (bank_write_addr),
        .write_data0 (bank_write_data0),
        .write_data1 (bank_write_data1),
        .read        (bank_read),
        .read_addr   (bank_read_addr),
        .read_data0  (bank_read_data0),
        .read_data1  (bank_read_data1)
    );

    // EVENT QUEUE
    rwc_queue #(
        .WIDTH   (46),
        .DEPTH   (32),
        .POINTER (5)
    ) u_event_queue (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .push      (event_push),
        .push_data (event_data),
        .pop       (event_pop),
        .empty     (event_empty),
        .full      (event_full),
        .head      (event_head)
    );

    // PACKER
    wire        fifo_wr_en;
    wire [31:0] fifo_wr_data;
    wire        fifo_full;

    rwc_packer u_packer (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .wclear            (ro_clear_core),
        .event_valid       (~event_empty),
        .event_data        (event_head),
        .event_pop         (event_pop),
        .table_select      (table_select),
        .table_items       (table_items),
        .table_flagged     (table_flagged),
        .table_flags_valid (table_flags_valid),
        .table_ready       (table_ready),
        .release_en        (release_en),
        .release_index     (release_index),
        .bank_read         (bank_read),
        .bank_addr         (bank_read_addr),
        .bank_data0        (bank_read_data0),
        .bank_data1        (bank_read_data1),
        .fifo_wr_en        (fifo_wr_en),
        .fifo_wr_data      (fifo_wr_data),
        .fifo_full         (fifo_full),
        .cnt_event         (cnt_event),
        .cnt_truncated     (cnt_truncated),
        .cnt_dropped       (cnt_dropped)
    );

    // OUTPUT FIFO AND READOUT PORT
    wire        fifo_rd_en;
    wire        fifo_empty;
    wire [31:0] fifo_rd_data;
    wire        fifo_rd_valid;

    rwc_output_fifo u_output_fifo (
        .wclk     (clk_core),
        .wrst_n   (core_rst_n),
        .wclear   (ro_clear_core),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .full     (fifo_full),
        .rclk     (clk_ro),
        .rrst_n   (ro_rst_n),
        .rclear   (core_clear_ro),
        .rd_en    (fifo_rd_en),
        .empty    (fifo_empty),
        .rd_data  (fifo_rd_data),
        .rd_valid (fifo_rd_valid)
    );

    rwc_readout u_readout (
        .clk           (clk_ro),
        .rst_n         (ro_rst_n),
        .core_clear    (core_clear_ro),
        .fifo_rd_en    (fifo_rd_en),
        .fifo_empty    (fifo_empty),
        .fifo_rd_data  (fifo_rd_data),
        .fifo_rd_valid (fifo_rd_valid),
        .ro_data       (ro_data),
        .ro_valid      (ro_valid),
        .ro_ready      (ro_ready)
    );

    // SCAN
    // Chains are stitched after synthesis.
    assign scan_out = 8'd0;

endmodule
