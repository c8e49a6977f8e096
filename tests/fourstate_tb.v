`timescale 1ns/1ps

module fourstate_tb;

    // PINS
    reg          clk_core    = 1'b0;
    reg          rst_core_n  = 1'b1;
    reg          clk_ro      = 1'b0;
    reg          rst_ro_n    = 1'b1;
    reg          clk_apb     = 1'b0;
    reg          rst_apb_n   = 1'b1;
    reg  [383:0] cand_data   = 384'd0;
    reg          cand_strobe = 1'b0;
    reg  [11:0]  cand_bcid   = 12'd0;
    reg  [127:0] trig_in     = 128'd0;
    wire [127:0] trig_out;
    reg          l1a_accept  = 1'b0;
    reg  [11:0]  l1a_id      = 12'd0;
    reg          apb_psel    = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite  = 1'b0;
    reg  [11:0]  apb_paddr   = 12'd0;
    reg  [31:0]  apb_pwdata  = 32'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [31:0]  ro_data;
    wire         ro_valid;
    reg          ro_ready    = 1'b1;
    reg          scan_en     = 1'b0;
    reg          test_mode   = 1'b0;
    reg  [7:0]   scan_in     = 8'd0;
    wire [7:0]   scan_out;

    logrunner_rwc dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .clk_ro      (clk_ro),
        .rst_ro_n    (rst_ro_n),
        .clk_apb     (clk_apb),
        .rst_apb_n   (rst_apb_n),
        .cand_data   (cand_data),
        .cand_strobe (cand_strobe),
        .cand_bcid   (cand_bcid),
        .trig_in     (trig_in),
        .trig_out    (trig_out),
        .l1a_accept  (l1a_accept),
        .l1a_id      (l1a_id),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .ro_data     (ro_data),
        .ro_valid    (ro_valid),
        .ro_ready    (ro_ready),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCKS
    always #4.15835 clk_core = ~clk_core;

    initial begin
        #3.1;
        forever #5.0 clk_ro = ~clk_ro;
    end

    initial begin
        #11.7;
        forever #25.0 clk_apb = ~clk_apb;
    end

    // CROSSINGS
    integer phase    = 0;
    integer crossing = 0;
    integer slot;

    always @(negedge clk_core) begin
        cand_strobe <= phase == 0;
        if (phase == 0) begin
            for (slot = 0; slot < 16; slot = slot + 1)
                cand_data[24 * slot +: 24] <= {1'b1, crossing[10:0] ^ slot[10:0], 12'h5A0 + slot[11:0]};
            cand_bcid <= crossing % 3564;
            crossing  <= crossing + 1;
        end
        trig_in <= {4{crossing}};
        phase   <= phase == 2 ? 0 : phase + 1;
    end

    // ACCEPTS AND REGISTER READS
    task accept;
        begin
            @(negedge clk_core);
            l1a_accept <= 1'b1;
            l1a_id     <= l1a_id + 12'd1;
            @(negedge clk_core);
            l1a_accept <= 1'b0;
        end
    endtask

    task apb_read(input [11:0] address);
        begin
            @(negedge clk_apb);
            apb_psel    <= 1'b1;
            apb_paddr   <= address;
            @(negedge clk_apb);
            apb_penable <= 1'b1;
            @(posedge clk_apb);
            while (apb_pready !== 1'b1)
                @(posedge clk_apb);
            @(negedge clk_apb);
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
        end
    endtask

    // CHECKS
    // Outputs are judged from the middle of the reset pulse on, when every
    // asynchronous reset has acted and each clock has ticked.
    reg     checking = 1'b0;
    integer failures = 0;
    integer words    = 0;

    task report(input [8*24-1:0] name);
        begin
            if (failures < 10)
                $display("FOURSTATE FAIL %0s unknown at %0.1f ns", name, $realtime);
            failures = failures + 1;
        end
    endtask

    always @(posedge clk_core or posedge clk_ro or posedge clk_apb) begin
        if (checking) begin
            if (ro_valid !== 1'b0 && ro_valid !== 1'b1)
                report("ro_valid");
            if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
                report("apb_pready");
            if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
                report("apb_pslverr");
            if (^scan_out === 1'bx)
                report("scan_out");
            if (ro_valid === 1'b1 && ^ro_data === 1'bx)
                report("ro_data");
            if (apb_pready === 1'b1 && apb_psel && ^apb_prdata === 1'bx)
                report("apb_prdata");
        end
    end

    always @(posedge clk_ro)
        if (ro_valid === 1'b1 && ro_ready)
            words = words + 1;

    // SEQUENCE
    // The resets fall before the first clock edge, so that every
    // asynchronous reset sees an edge and nothing is cleared by accident.
    initial begin
        #1.0;
        rst_core_n = 1'b0;
        rst_ro_n   = 1'b0;
        rst_apb_n  = 1'b0;
        #100.0;
        checking = 1'b1;
        #100.0;
        rst_core_n = 1'b1;
        rst_ro_n   = 1'b1;
        rst_apb_n  = 1'b1;

        // With the default latency of 100 crossings the first window is not
        // yet written, and the buffer behind it still holds unknowns.
        #800.0;
        accept;
        #2200.0;
        apb_read(12'h000);
        apb_read(12'h004);
        apb_read(12'h008);
        accept;
        #400.0;
        accept;
        #50.0;
        accept;
        #1500.0;
        apb_read(12'h010);
        apb_read(12'h01C);
        #500.0;

        if (words == 0) begin
            $display("FOURSTATE FAIL no readout word was seen, so the stream went unchecked");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("FOURSTATE PASS %0d readout words, no unknown control output after reset", words);
        else
            $display("FOURSTATE FAIL %0d unknown samples", failures);
        $finish;
    end

endmodule
