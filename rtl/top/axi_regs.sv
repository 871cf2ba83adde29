// AXI4-Lite registers

module axi_regs (
    // Core clock, its reset and the reset request that leads it by 8 cycles
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reset_request_n,

    // AXI clock and its synchronized reset
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    // AXI4-Lite slave
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // Configuration, axi_clk domain
    output logic        capture_enable,
    output logic        track_enable,
    output logic [3:0]  lane_enable,
    output logic        drop_crc_error,
    output logic        drop_untracked,
    output logic        type_match_enable,
    output logic [7:0]  type_value,
    output logic [7:0]  nvme_type,

    // Status, clk domain
    input  logic [3:0]  lane_lock,
    input  logic        tracker_clearing,

    // Counter events, clk domain
    input  logic [3:0]  lane_frame,
    input  logic [3:0]  lane_crc_error,
    input  logic [3:0]  lane_cw_corrected,
    input  logic [3:0]  lane_cw_uncorrectable,
    input  logic [11:0] lane_symbols_corrected,
    input  logic [3:0]  lane_block_error,
    input  logic [3:0]  lane_lock_loss,
    input  logic [3:0]  lane_rec_drop,
    input  logic        trk_lookup,
    input  logic        trk_opened,
    input  logic        trk_closed,
    input  logic        trk_evicted,
    input  logic        trk_untracked,
    input  logic        out_sent,
    input  logic        out_filtered
);

    localparam logic [31:0] ID_VALUE = 32'hBE7C_0100;

    // Register offsets
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h00C;
    localparam logic [11:0] ADDR_FILTER = 12'h010;
    localparam logic [11:0] ADDR_NVME_TYPE = 12'h014;

    // Write channel
    logic        core_in_reset;
    logic        aw_held;
    logic [9:0]  aw_word;
    logic        w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        aw_take;
    logic        w_take;
    logic        write_now;
    logic        aw_held_next;
    logic        w_held_next;
    logic        bvalid_next;

    // Read channel
    logic        ar_held;
    logic [9:0]  ar_word;
    logic        ar_take;
    logic        read_now;
    logic        ar_held_next;
    logic [31:0] read_value;

    // Counter clear
    logic        clear_toggle;
    logic        clear_sync;
    logic        clear_seen;
    logic        counter_clear;
    logic        clear_at_counters;
    logic [3:0]  lock_seen;
    logic        clearing_seen;

    // Counters
    logic [31:0] lane_count [4][8];
    logic [31:0] trk_count [8];
    logic [31:0] out_count [2];
    logic [3:0]  frame_event;
    logic [3:0]  crc_error_event;
    logic [3:0]  cw_corrected_event;
    logic [3:0]  cw_uncorrectable_event;
    logic [3:0]  block_error_event;
    logic [3:0]  lock_loss_event;
    logic [3:0]  rec_drop_event;
    logic [3:0]  lane_event [8];
    logic [2:0]  lane_symbols [4];
    logic [4:0]  trk_event;
    logic [1:0]  out_event;

    // Register the core reset into the AXI domain
    always_ff @(posedge axi_clk) begin
        core_in_reset <= !rst_n;
    end

    // Hold address and data until both have arrived
    assign aw_take = s_axi_awvalid && s_axi_awready;
    assign w_take = s_axi_wvalid && s_axi_wready;
    assign write_now = aw_held && w_held && !s_axi_bvalid;
    assign aw_held_next = aw_take || (aw_held && !write_now);
    assign w_held_next = w_take || (w_held && !write_now);
    assign bvalid_next = write_now || (s_axi_bvalid && !s_axi_bready);

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            s_axi_awready <= reset_request_n && rst_n && !aw_held_next;
            s_axi_wready <= reset_request_n && rst_n && !w_held_next;
            s_axi_bvalid <= bvalid_next;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (aw_take) begin
            aw_word <= s_axi_awaddr[11:2];
        end
        if (w_take) begin
            w_data <= s_axi_wdata;
            w_strb <= s_axi_wstrb;
        end
    end

    assign s_axi_bresp = 2'b00;

    // Write the configuration registers byte by byte
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            capture_enable <= 1'b1;
            track_enable <= 1'b1;
            lane_enable <= 4'hF;
            drop_crc_error <= 1'b0;
            drop_untracked <= 1'b0;
            type_match_enable <= 1'b0;
            type_value <= 8'h00;
            nvme_type <= 8'h28;
        end else if (write_now) begin
            if ({aw_word, 2'b00} == ADDR_CTRL && w_strb[0]) begin
                capture_enable <= w_data[0];
                track_enable <= w_data[1];
                lane_enable <= w_data[7:4];
            end
            if ({aw_word, 2'b00} == ADDR_FILTER && w_strb[0]) begin
                drop_crc_error <= w_data[0];
                drop_untracked <= w_data[1];
                type_match_enable <= w_data[2];
            end
            if ({aw_word, 2'b00} == ADDR_FILTER && w_strb[1]) begin
                type_value <= w_data[15:8];
            end
            if ({aw_word, 2'b00} == ADDR_NVME_TYPE && w_strb[0]) begin
                nvme_type <= w_data[7:0];
            end
        end
    end

    // Toggle on a clear write. The toggle follows the core reset, not the
    // AXI reset, so that an AXI reset alone never clears the counters.
    always_ff @(posedge axi_clk) begin
        if (core_in_reset) begin
            clear_toggle <= 1'b0;
        end else if (write_now && {aw_word, 2'b00} == ADDR_COUNTER_CLEAR && w_strb[0] && w_data[0]) begin
            clear_toggle <= !clear_toggle;
        end
    end

    // Turn each toggle into one clk-cycle clear pulse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_sync <= 1'b0;
            clear_seen <= 1'b0;
        end else begin
            clear_sync <= clear_toggle;
            clear_seen <= clear_sync;
        end
    end

    assign counter_clear = clear_sync != clear_seen;

    // Take one read address at a time
    assign ar_take = s_axi_arvalid && s_axi_arready;
    assign read_now = ar_held && !s_axi_rvalid;
    assign ar_held_next = ar_take || (ar_held && !read_now);

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            ar_held <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            ar_held <= ar_held_next;
            s_axi_arready <= reset_request_n && rst_n && !ar_held_next;
            s_axi_rvalid <= read_now || (s_axi_rvalid && !s_axi_rready);
        end
    end

    always_ff @(posedge axi_clk) begin
        if (ar_take) begin
            ar_word <= s_axi_araddr[11:2];
        end
    end

    // Select the read value; counters are read straight from the clk domain
    always_comb begin
        read_value = 32'd0;
        case ({ar_word, 2'b00})
            ADDR_ID: begin
                read_value = ID_VALUE;
            end
            ADDR_CTRL: begin
                read_value = {24'd0, lane_enable, 2'b00, track_enable, capture_enable};
            end
            ADDR_STATUS: begin
                read_value = {22'd0, core_in_reset, clearing_seen, 4'd0, lock_seen};
            end
            ADDR_FILTER: begin
                read_value = {16'd0, type_value, 5'd0, type_match_enable, drop_untracked, drop_crc_error};
            end
            ADDR_NVME_TYPE: begin
                read_value = {24'd0, nvme_type};
            end
            default: begin
                if (ar_word[9:5] == 5'b00010) begin
                    read_value = lane_count[ar_word[4:3]][ar_word[2:0]];
                end else if (ar_word[9:3] == 7'b0010000) begin
                    read_value = trk_count[ar_word[2:0]];
                end else if (ar_word[9:1] == 9'b001000100) begin
                    read_value = out_count[ar_word[0]];
                end
            end
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (read_now) begin
            s_axi_rdata <= read_value;
        end
    end

    assign s_axi_rresp = 2'b00;

    // Register every event once more beside the counters, because the
    // events cross the die from the lanes, the tracker and the record port.
    // The clear is delayed alike, so that it still meets the events of its
    // own cycle. These registers need no reset: their sources are reset, and
    // the counters are held in reset for longer than the delay.
    always_ff @(posedge clk) begin
        clear_at_counters <= counter_clear;
        frame_event <= lane_frame;
        crc_error_event <= lane_crc_error;
        cw_corrected_event <= lane_cw_corrected;
        cw_uncorrectable_event <= lane_cw_uncorrectable;
        block_error_event <= lane_block_error;
        lock_loss_event <= lane_lock_loss;
        rec_drop_event <= lane_rec_drop;
        for (int lane = 0; lane < 4; lane++) begin
            lane_symbols[lane] <= lane_cw_corrected[lane] ? lane_symbols_corrected[3*lane +: 3] : 3'd0;
        end
        trk_event <= {trk_untracked, trk_evicted, trk_closed, trk_opened, trk_lookup};
        out_event <= {out_filtered, out_sent};
    end

    // Register the status bits beside the read multiplexer too, for the same
    // reason. The reset keeps the tracker's clear visible from the first
    // cycle of a core reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lock_seen <= 4'd0;
            clearing_seen <= 1'b1;
        end else begin
            lock_seen <= lane_lock;
            clearing_seen <= tracker_clearing;
        end
    end

    // Check that no transfer is taken while the core is in reset
    assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1) !rst_n |-> !(aw_take || w_take || ar_take))
        else $error("axi_regs: AXI transfer taken while the core is in reset");

    // Lane counters in register order
    assign lane_event[0] = frame_event;
    assign lane_event[1] = crc_error_event;
    assign lane_event[2] = cw_corrected_event;
    assign lane_event[3] = cw_uncorrectable_event;
    assign lane_event[4] = 4'd0;
    assign lane_event[5] = block_error_event;
    assign lane_event[6] = lock_loss_event;
    assign lane_event[7] = rec_drop_event;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

        for (genvar index = 0; index < 8; index++) begin : g_counter
            if (index == 4) begin : g_symbols
                event_counter #(
                    .STEP_WIDTH (3)
                ) u_counter (
                    .clk   (clk),
                    .rst_n (rst_n),
                    .clear (clear_at_counters),
                    .step  (lane_symbols[lane]),
                    .count (lane_count[lane][index])
                );
            end else begin : g_events
                event_counter #(
                    .STEP_WIDTH (1)
                ) u_counter (
                    .clk   (clk),
                    .rst_n (rst_n),
                    .clear (clear_at_counters),
                    .step  (lane_event[index][lane]),
                    .count (lane_count[lane][index])
                );
            end
        end
    end

    // Tracker and output counters
    // Read the unused offsets of the tracker group as zero
    assign trk_count[5] = 32'd0;
    assign trk_count[6] = 32'd0;
    assign trk_count[7] = 32'd0;

    for (genvar index = 0; index < 5; index++) begin : g_trk
        event_counter #(
            .STEP_WIDTH (1)
        ) u_counter (
            .clk   (clk),
            .rst_n (rst_n),
            .clear (clear_at_counters),
            .step  (trk_event[index]),
            .count (trk_count[index])
        );
    end

    event_counter #(
        .STEP_WIDTH (1)
    ) u_out_records (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_at_counters),
        .step  (out_event[0]),
        .count (out_count[0])
    );

    event_counter #(
        .STEP_WIDTH (1)
    ) u_out_filtered (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_at_counters),
        .step  (out_event[1]),
        .count (out_count[1])
    );

endmodule
