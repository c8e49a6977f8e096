// Window reader that turns L1 accepts into held crossings and queued events.

module rwc_window_reader #(
    parameter LANES = 16
) (
    input         clk,
    input         rst_n,
    input         scan_en,

    // L1 accept port
    input         l1a_accept,
    input  [11:0] l1a_id,

    // configuration
    input  [8:0]  cfg_latency,
    input         cfg_valid,

    // input stage
    input  [15:0] newest_seq,
    input  [11:0] newest_bcid,
    input         write_issue,
    input  [15:0] issued_seq,
    input  [9:0]  issued_count,

    // record table
    output        lookup_en,
    output [8:0]  lookup_tag,
    input         hit,
    input  [5:0]  hit_index,
    output        allocate_en,
    output        allocate_flags_valid,
    input         free,
    input  [5:0]  free_index,

    // latency buffer
    output        read_en,
    output [8:0]  read_addr,
    output [6:0]  read_tag,               // compare only, record

    // compactor
    input         record_done,

    // event queue
    input         event_full,
    output        event_push,
    output [45:0] event_data,

    // counters
    output        cnt_accept,
    output        cnt_ignored,
    output        cnt_lost
);

    // reads are spaced by the merge cycles per crossing
    localparam [3:0] SPACING = (LANES >= 16) ? 4'd0 : 4'd1;

    localparam IDLE     = 3'd0;
    localparam TRY      = 3'd1;
    localparam PREVIOUS = 3'd2;
    localparam READ     = 3'd3;
    localparam PUSH     = 3'd4;
    localparam SETUP    = 3'd5;
    localparam LOOKUP   = 3'd6;

    reg [2:0] state;

    // ACCEPT PORT
    reg        accept_port;
    reg [11:0] id_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            accept_port <= 1'b0;
        else
            accept_port <= l1a_accept;
    end

    always @(posedge clk)
        id_port <= l1a_id;

    assign cnt_accept  = accept_port;
    assign cnt_ignored = accept_port & ~cfg_valid;

    // CENTRAL CROSSING
    // Sequence and BCID both come from the newest pair registered at the
    // edge that sampled the accept.
    reg        central_valid;
    reg [11:0] central_id;
    reg [15:0] first_seq;                // C-1
    reg [12:0] central_difference;       // BCID minus latency, may be negative
    reg        central_last;             // C+1 is not later than N

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            central_valid      <= 1'b0;
            central_id         <= 12'd0;
            first_seq          <= 16'd0;
            central_difference <= 13'd0;
            central_last       <= 1'b0;
        end else begin
            central_valid      <= accept_port & cfg_valid;
            central_id         <= id_port;
            first_seq          <= newest_seq - {7'd0, cfg_latency} - 16'd1;
            central_difference <= {1'b0, newest_bcid} - {4'd0, cfg_latency};
            central_last       <= (cfg_latency != 9'd0);
        end
    end

    // BCID modulo 3564
    wire [11:0] bcid_up   = central_difference[11:0] + 12'd3564;
    wire [11:0] bcid_down = central_difference[11:0] - 12'd3564;
    wire [11:0] central_bcid = central_difference[12] ? bcid_up :
                               (central_difference >= 13'd3564) ? bcid_down :
                               central_difference[11:0];

    // ACCEPT QUEUE
    wire        accept_empty;
    wire        accept_full;
    wire [40:0] accept_head;
    wire        take;

    rwc_queue #(
        .WIDTH   (41),
        .DEPTH   (8),
        .POINTER (3)
    ) u_accept_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (central_valid),
        .push_data ({central_id, first_seq, central_bcid, central_last}),
        .pop       (take),
        .empty     (accept_empty),
        .full      (accept_full),
        .head      (accept_head)
    );

    wire        lost_arrival = central_valid & accept_full;
    wire [11:0] head_id      = accept_head[40:29];
    wire [15:0] head_first   = accept_head[28:13];
    wire [11:0] head_bcid    = accept_head[12:1];
    wire        head_last    = accept_head[0];

    // A discard at the queue input and one at the take would fall in the same
    // cycle, so the take waits a cycle to keep both counted.
    assign take = (state == IDLE) & ~accept_empty & ~lost_arrival;

    wire take_lost = take & event_full;
    wire start     = take & ~event_full;

    assign cnt_lost = lost_arrival | take_lost;

    // WINDOW STATE
    reg [1:0]  step;                      // 0, 1, 2 for C-1, C, C+1
    reg [11:0] event_id;
    reg [11:0] event_bcid;
    reg [15:0] first;                     // sequence of C-1
    reg        last_allowed;
    reg        trunc;
    reg [2:0]  held;
    reg [17:0] records;
    reg [8:0]  crossing_addr;             // X modulo 512
    reg        flags_valid;
    reg [1:0]  credits;                   // free record slots in merger and compactor
    reg [3:0]  spacing;

    // HOLD CHECK
    // distance is the issued sequence minus X, kept in step with every
    // write that enters the macro flops. Checking it in the cycle that loads
    // the read address means no later write can slip in before the read.
    reg [15:0] distance;
    reg [10:0] last_distance;             // same for the last crossing read, 2047 = none
    reg        available;                 // X held at this cycle's write pointer
    reg        previous_available;        // X-1 held

    // LOOKUP moves the distance on to the next crossing, so it never waits
    // for the lookup result. The late write strobe only selects among values
    // computed from registers, written as an AND-OR so that synthesis does
    // not share one adder behind a multiplexer.
    wire setup   = (state == SETUP);
    wire advance = (state == LOOKUP);
    wire keeping = ~setup & ~advance;

    wire [15:0] start_distance      = issued_seq - first;
    wire [15:0] start_distance_more = issued_seq - first + 16'd1;
    wire [15:0] distance_less       = distance - 16'd1;
    wire [15:0] distance_more       = distance + 16'd1;

    wire [15:0] distance_next = ({16{setup & ~write_issue}}   & start_distance)
                              | ({16{setup & write_issue}}    & start_distance_more)
                              | ({16{advance & ~write_issue}} & distance_less)
                              | ({16{advance & write_issue}}  & distance)
                              | ({16{keeping & ~write_issue}} & distance)
                              | ({16{keeping & write_issue}}  & distance_more);

    // The checks are registered from the next distance and fill count, so
    // the read and allocation decisions start from flops.
    wire [9:0] count_next = issued_count + {9'd0, write_issue & ~issued_count[9]};
    wire       in_range   = (distance[15:10] == 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            available          <= 1'b0;
            previous_available <= 1'b0;
        end else begin
            available          <= (distance_next[15:10] == 6'd0) & (distance_next[9:0] <= count_next);
            previous_available <= (distance_next[15:10] == 6'd0) & (distance_next[9:0] < count_next);
        end
    end

    wire previous_read = in_range & (last_distance != 11'd2047) & (last_distance == {1'b0, distance[9:0]} + 11'd1);
    wire allowed       = (step != 2'd2) | last_allowed;
    wire port_free     = ~write_issue & (spacing == 4'd0);

    assign lookup_en = (state == TRY) & allowed & available;

    wire try_skip      = (state == TRY) & ~(allowed & available);
    wire try_hit       = lookup_en & hit;
    wire try_miss      = lookup_en & ~hit;
    wire previous_skip = (state == PREVIOUS) & ~previous_available;
    wire previous_go   = (state == PREVIOUS) & previous_available & port_free;
    wire read_skip     = (state == READ) & ~(available & free);
    wire read_go       = (state == READ) & available & free & port_free & (credits != 2'd0);
    wire step_done     = try_skip | try_hit | read_skip | read_go;

    // The table keeps its own copy of X and looks it up in the cycle before
    // TRY, so it is sent the crossing of the next cycle.
    wire [8:0] crossing_addr_next = start     ? head_first[8:0] :
                                    step_done ? crossing_addr + 9'd1 : crossing_addr;

    assign lookup_tag = crossing_addr_next;

    assign allocate_en          = read_go;
    assign allocate_flags_valid = flags_valid;

    assign read_en   = previous_go | read_go;
    assign read_addr = previous_go ? crossing_addr - 9'd1 : crossing_addr;
    assign read_tag  = {previous_go, free_index};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            step          <= 2'd0;
            event_id      <= 12'd0;
            event_bcid    <= 12'd0;
            first         <= 16'd0;
            last_allowed  <= 1'b0;
            trunc         <= 1'b0;
            held          <= 3'd0;
            records       <= 18'd0;
            crossing_addr <= 9'd0;
            flags_valid   <= 1'b0;
            distance      <= 16'd0;
        end else begin
            distance      <= distance_next;
            crossing_addr <= crossing_addr_next;

            case (state)
                IDLE: begin
                    if (start) begin
                        event_id     <= head_id;
                        event_bcid   <= head_bcid;
                        first        <= head_first;
                        last_allowed <= head_last;
                        trunc        <= 1'b0;
                        held         <= 3'd0;
                        step         <= 2'd0;
                        state        <= SETUP;
                    end
                end

                SETUP, LOOKUP: begin
                    state <= TRY;
                end

                TRY: begin
                    if (try_miss) begin
                        flags_valid <= previous_read;
                        state       <= previous_read ? READ : PREVIOUS;
                    end
                end

                PREVIOUS: begin
                    if (previous_go) begin
                        flags_valid <= 1'b1;
                        state       <= READ;
                    end else if (previous_skip) begin
                        flags_valid <= 1'b0;
                        state       <= READ;
                    end
                end

                PUSH: begin
                    state <= IDLE;
                end

                default: begin
                end
            endcase

            // outcome of one window crossing
            if (step_done) begin
                if (try_skip || read_skip)
                    trunc <= 1'b1;
                if (try_hit) begin
                    held[step] <= 1'b1;
                    case (step)
                        2'd0:    records[5:0]   <= hit_index;
                        2'd1:    records[11:6]  <= hit_index;
                        default: records[17:12] <= hit_index;
                    endcase
                end
                if (read_go) begin
                    held[step] <= 1'b1;
                    case (step)
                        2'd0:    records[5:0]   <= free_index;
                        2'd1:    records[11:6]  <= free_index;
                        default: records[17:12] <= free_index;
                    endcase
                end
                step  <= step + 2'd1;
                state <= (step == 2'd2) ? PUSH : LOOKUP;
            end
        end
    end

    // READ BOOKKEEPING
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_distance <= 11'd2047;
            credits       <= 2'd2;
            spacing       <= 4'd0;
        end else begin
            if (read_en)
                last_distance <= previous_go ? {1'b0, distance[9:0]} + 11'd1 : {1'b0, distance[9:0]};
            else if (write_issue && last_distance != 11'd2047)
                last_distance <= last_distance + 11'd1;

            if (read_go && !record_done)
                credits <= credits - 2'd1;
            else if (record_done && !read_go)
                credits <= credits + 2'd1;

            if (read_en)
                spacing <= SPACING;
            else if (spacing != 4'd0)
                spacing <= spacing - 4'd1;
        end
    end

    // EVENT
    assign event_push = (state == PUSH);
    assign event_data = {event_id, event_bcid, trunc, held, records};

endmodule
