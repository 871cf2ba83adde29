// Betio-CAP capture tile

module betio_cap (
    input  logic          clk,
    input  logic          axi_clk,
    input  logic          rst_n,
    input  logic          axi_rst_n,
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [19:0]   scan_in,
    output logic [19:0]   scan_out,
    input  logic [39:0]   phy0_data,
    input  logic [39:0]   phy1_data,
    input  logic [39:0]   phy2_data,
    input  logic [39:0]   phy3_data,
    input  logic          phy0_valid,
    input  logic          phy1_valid,
    input  logic          phy2_valid,
    input  logic          phy3_valid,
    input  logic [63:0]   time_bus,
    output logic [255:0]  rec_data,
    output logic          rec_valid,
    input  logic          rec_ready,
    input  logic [11:0]   s_axi_awaddr,
    input  logic          s_axi_awvalid,
    output logic          s_axi_awready,
    input  logic [31:0]   s_axi_wdata,
    input  logic [3:0]    s_axi_wstrb,
    input  logic          s_axi_wvalid,
    output logic          s_axi_wready,
    output logic [1:0]    s_axi_bresp,
    output logic          s_axi_bvalid,
    input  logic          s_axi_bready,
    input  logic [11:0]   s_axi_araddr,
    input  logic          s_axi_arvalid,
    output logic          s_axi_arready,
    output logic [31:0]   s_axi_rdata,
    output logic [1:0]    s_axi_rresp,
    output logic          s_axi_rvalid,
    input  logic          s_axi_rready
);

    // Register stages between the lanes and the east column, equal for every lane
    localparam int BAND_STAGES = 1;

    // Cycles from a value on a lane's time_bus port to the rec_stamp pulse of
    // a record stamped with it. It must not be less than the lane's own
    // figure, or a record can leave ahead of an earlier one of another lane.
    localparam int LANE_STAMP_LATENCY = 2;

    // Delay the time bus by the whole stamp path: the band out and back, the
    // lane, and the first top register and the merge's floor register, which
    // supply the last two cycles.
    localparam int TIME_DELAY = LANE_STAMP_LATENCY + 2 * BAND_STAGES - 2;

    // Resets
    logic          core_reset_request_n;
    logic [7:0]    core_reset_delay;
    logic          core_rst_n;
    logic          axi_core_rst_n;

    // Time bus
    logic [63:0]   time_bus_q;

    // Lane ports
    logic [3:0]    lane_rst_n;
    logic [63:0]   lane_time_bus [4];
    logic [3:0]    lane_credit;
    logic [3:0]    lane_cfg_enable;
    logic [7:0]    lane_cfg_nvme_type [4];
    logic [63:0]   lane_rec_data [4];
    logic [3:0]    lane_rec_valid;
    logic [3:0]    lane_rec_stamp;
    logic [3:0]    lane_stat_lock;
    logic [3:0]    lane_stat_lock_loss;
    logic [3:0]    lane_stat_cw_corrected;
    logic [3:0]    lane_stat_cw_uncorrectable;
    logic [2:0]    lane_stat_symbols_corrected [4];
    logic [3:0]    lane_stat_frame;
    logic [3:0]    lane_stat_crc_error;
    logic [3:0]    lane_stat_block_error;
    logic [3:0]    lane_stat_rec_drop;
    logic [39:0]   phy_data [4];
    logic [3:0]    phy_valid;

    // Band outputs on the top side
    logic [255:0]  band_rec_data;
    logic [3:0]    band_rec_valid;
    logic [3:0]    band_rec_stamp;
    logic [3:0]    band_credit;
    logic [3:0]    stat_lock;
    logic [3:0]    stat_lock_loss;
    logic [3:0]    stat_cw_corrected;
    logic [3:0]    stat_cw_uncorrectable;
    logic [11:0]   stat_symbols_corrected;
    logic [3:0]    stat_frame;
    logic [3:0]    stat_crc_error;
    logic [3:0]    stat_block_error;
    logic [3:0]    stat_rec_drop;

    // Configuration in the axi_clk domain and its clk-domain copies
    logic          capture_enable;
    logic          track_enable;
    logic [3:0]    lane_enable;
    logic          drop_crc_error;
    logic          drop_untracked;
    logic          type_match_enable;
    logic [7:0]    type_value;
    logic [7:0]    nvme_type;
    logic [12:0]   config_copy;
    logic          core_capture_enable;
    logic          core_track_enable;
    logic          core_drop_crc_error;
    logic          core_drop_untracked;
    logic          core_type_match_enable;
    logic [7:0]    core_type_value;

    // Merge, tracker and output
    logic          tracker_clearing;
    logic          issue_slot;
    logic [1:0]    release_count;
    logic          entry_taken;
    logic          issue_valid;
    logic [255:0]  issue_record;
    logic          result_valid;
    logic [23:0]   result_fields;
    logic [255:0]  result_record;
    logic [255:0]  output_record;
    logic          trk_lookup;
    logic          trk_opened;
    logic          trk_closed;
    logic          trk_evicted;
    logic          trk_untracked;
    logic          out_sent;
    logic          out_filtered;

    // Synchronize both resets
    reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_reset_request_n)
    );

    reset_sync u_axi_reset_sync (
        .clk         (axi_clk),
        .async_rst_n (axi_rst_n),
        .sync_rst_n  (axi_core_rst_n)
    );

    // Reset the core once the request has been low for 8 cycles, and release
    // it with the request. The AXI readies and rec_valid fall on the request
    // itself, which leaves an access taken before them 6 cycles to reach the
    // counters.
    always_ff @(posedge clk) begin
        core_reset_delay <= {core_reset_delay[6:0], core_reset_request_n};
    end

    assign core_rst_n = core_reset_request_n || (core_reset_delay != 8'd0);

    // Register the time bus in the east column
    always_ff @(posedge clk) begin
        time_bus_q <= time_bus;
    end

    // Copy the record-path configuration into the clk domain in two steps.
    // The register block stands in the north-west, and the second copy can
    // then sit by the tracker and the output filter. A new value still
    // reaches every record within the three cycles that a write may take.
    always_ff @(posedge clk) begin
        config_copy <= {capture_enable, track_enable, drop_crc_error, drop_untracked, type_match_enable, type_value};
        core_capture_enable <= config_copy[12];
        core_track_enable <= config_copy[11];
        core_drop_crc_error <= config_copy[10];
        core_drop_untracked <= config_copy[9];
        core_type_match_enable <= config_copy[8];
        core_type_value <= config_copy[7:0];
    end

    // Band stages of every lane
    assign phy_data[0] = phy0_data;
    assign phy_data[1] = phy1_data;
    assign phy_data[2] = phy2_data;
    assign phy_data[3] = phy3_data;
    assign phy_valid = {phy3_valid, phy2_valid, phy1_valid, phy0_valid};

    for (genvar lane = 0; lane < 4; lane++) begin : g_band
        lane_band #(
            .STAGES (BAND_STAGES)
        ) u_band (
            .clk                         (clk),
            .rst_n                       (core_rst_n),
            .time_bus                    (time_bus_q),
            .rec_credit                  (band_credit[lane]),
            .cfg_enable                  (lane_enable[lane]),
            .cfg_nvme_type               (nvme_type),
            .lane_rst_n                  (lane_rst_n[lane]),
            .lane_time_bus               (lane_time_bus[lane]),
            .lane_rec_credit             (lane_credit[lane]),
            .lane_cfg_enable             (lane_cfg_enable[lane]),
            .lane_cfg_nvme_type          (lane_cfg_nvme_type[lane]),
            .lane_rec_data               (lane_rec_data[lane]),
            .lane_rec_valid              (lane_rec_valid[lane]),
            .lane_rec_stamp              (lane_rec_stamp[lane]),
            .lane_stat_lock              (lane_stat_lock[lane]),
            .lane_stat_lock_loss         (lane_stat_lock_loss[lane]),
            .lane_stat_cw_corrected      (lane_stat_cw_corrected[lane]),
            .lane_stat_cw_uncorrectable  (lane_stat_cw_uncorrectable[lane]),
            .lane_stat_symbols_corrected (lane_stat_symbols_corrected[lane]),
            .lane_stat_frame             (lane_stat_frame[lane]),
            .lane_stat_crc_error         (lane_stat_crc_error[lane]),
            .lane_stat_block_error       (lane_stat_block_error[lane]),
            .lane_stat_rec_drop          (lane_stat_rec_drop[lane]),
            .rec_data                    (band_rec_data[64*lane +: 64]),
            .rec_valid                   (band_rec_valid[lane]),
            .rec_stamp                   (band_rec_stamp[lane]),
            .stat_lock                   (stat_lock[lane]),
            .stat_lock_loss              (stat_lock_loss[lane]),
            .stat_cw_corrected           (stat_cw_corrected[lane]),
            .stat_cw_uncorrectable       (stat_cw_uncorrectable[lane]),
            .stat_symbols_corrected      (stat_symbols_corrected[3*lane +: 3]),
            .stat_frame                  (stat_frame[lane]),
            .stat_crc_error              (stat_crc_error[lane]),
            .stat_block_error            (stat_block_error[lane]),
            .stat_rec_drop               (stat_rec_drop[lane])
        );
    end

    // Lane partitions
    betio_lane u_lane0 (
        .clk                    (clk),
        .rst_n                  (lane_rst_n[0]),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .scan_in                (scan_in[7:4]),
        .scan_out               (scan_out[7:4]),
        .phy_data               (phy_data[0]),
        .phy_valid              (phy_valid[0]),
        .time_bus               (lane_time_bus[0]),
        .rec_data               (lane_rec_data[0]),
        .rec_valid              (lane_rec_valid[0]),
        .rec_credit             (lane_credit[0]),
        .rec_stamp              (lane_rec_stamp[0]),
        .cfg_enable             (lane_cfg_enable[0]),
        .cfg_nvme_type          (lane_cfg_nvme_type[0]),
        .stat_lock              (lane_stat_lock[0]),
        .stat_lock_loss         (lane_stat_lock_loss[0]),
        .stat_cw_corrected      (lane_stat_cw_corrected[0]),
        .stat_cw_uncorrectable  (lane_stat_cw_uncorrectable[0]),
        .stat_symbols_corrected (lane_stat_symbols_corrected[0]),
        .stat_frame             (lane_stat_frame[0]),
        .stat_crc_error         (lane_stat_crc_error[0]),
        .stat_block_error       (lane_stat_block_error[0]),
        .stat_rec_drop          (lane_stat_rec_drop[0])
    );

    betio_lane u_lane1 (
        .clk                    (clk),
        .rst_n                  (lane_rst_n[1]),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .scan_in                (scan_in[11:8]),
        .scan_out               (scan_out[11:8]),
        .phy_data               (phy_data[1]),
        .phy_valid              (phy_valid[1]),
        .time_bus               (lane_time_bus[1]),
        .rec_data               (lane_rec_data[1]),
        .rec_valid              (lane_rec_valid[1]),
        .rec_credit             (lane_credit[1]),
        .rec_stamp              (lane_rec_stamp[1]),
        .cfg_enable             (lane_cfg_enable[1]),
        .cfg_nvme_type          (lane_cfg_nvme_type[1]),
        .stat_lock              (lane_stat_lock[1]),
        .stat_lock_loss         (lane_stat_lock_loss[1]),
        .stat_cw_corrected      (lane_stat_cw_corrected[1]),
        .stat_cw_uncorrectable  (lane_stat_cw_uncorrectable[1]),
        .stat_symbols_corrected (lane_stat_symbols_corrected[1]),
        .stat_frame             (lane_stat_frame[1]),
        .stat_crc_error         (lane_stat_crc_error[1]),
        .stat_block_error       (lane_stat_block_error[1]),
        .stat_rec_drop          (lane_stat_rec_drop[1])
    );

    betio_lane u_lane2 (
        .clk                    (clk),
        .rst_n                  (lane_rst_n[2]),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .scan_in                (scan_in[15:12]),
        .scan_out               (scan_out[15:12]),
        .phy_data               (phy_data[2]),
        .phy_valid              (phy_valid[2]),
        .time_bus               (lane_time_bus[2]),
        .rec_data               (lane_rec_data[2]),
        .rec_valid              (lane_rec_valid[2]),
        .rec_credit             (lane_credit[2]),
        .rec_stamp              (lane_rec_stamp[2]),
        .cfg_enable             (lane_cfg_enable[2]),
        .cfg_nvme_type          (lane_cfg_nvme_type[2]),
        .stat_lock              (lane_stat_lock[2]),
        .stat_lock_loss         (lane_stat_lock_loss[2]),
        .stat_cw_corrected      (lane_stat_cw_corrected[2]),
        .stat_cw_uncorrectable  (lane_stat_cw_uncorrectable[2]),
        .stat_symbols_corrected (lane_stat_symbols_corrected[2]),
        .stat_frame             (lane_stat_frame[2]),
        .stat_crc_error         (lane_stat_crc_error[2]),
        .stat_block_error       (lane_stat_block_error[2]),
        .stat_rec_drop          (lane_stat_rec_drop[2])
    );

    betio_lane u_lane3 (
        .clk                    (clk),
        .rst_n                  (lane_rst_n[3]),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .scan_in                (scan_in[19:16]),
        .scan_out               (scan_out[19:16]),
        .phy_data               (phy_data[3]),
        .phy_valid              (phy_valid[3]),
        .time_bus               (lane_time_bus[3]),
        .rec_data               (lane_rec_data[3]),
        .rec_valid              (lane_rec_valid[3]),
        .rec_credit             (lane_credit[3]),
        .rec_stamp              (lane_rec_stamp[3]),
        .cfg_enable             (lane_cfg_enable[3]),
        .cfg_nvme_type          (lane_cfg_nvme_type[3]),
        .stat_lock              (lane_stat_lock[3]),
        .stat_lock_loss         (lane_stat_lock_loss[3]),
        .stat_cw_corrected      (lane_stat_cw_corrected[3]),
        .stat_cw_uncorrectable  (lane_stat_cw_uncorrectable[3]),
        .stat_symbols_corrected (lane_stat_symbols_corrected[3]),
        .stat_frame             (lane_stat_frame[3]),
        .stat_crc_error         (lane_stat_crc_error[3]),
        .stat_block_error       (lane_stat_block_error[3]),
        .stat_rec_drop          (lane_stat_rec_drop[3])
    );

    // Top chains are stitched in layout
    assign scan_out[3:0] = 4'd0;

    // Merge the four record streams in timestamp order
    rec_merge #(
        .TIME_DELAY  (TIME_DELAY),
        .LAG_MARGIN  (16),
        .QUEUE_SLOTS (3)
    ) u_merge (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .time_bus        (time_bus_q),
        .lane_rec_valid  (band_rec_valid),
        .lane_rec_data   (band_rec_data),
        .lane_rec_stamp  (band_rec_stamp),
        .lane_rec_credit (band_credit),
        .hold            (tracker_clearing),
        .issue_slot      (issue_slot),
        .release_count   (release_count),
        .entry_taken     (entry_taken),
        .issue_valid     (issue_valid),
        .issue_record    (issue_record),
        .result_valid    (result_valid),
        .result_record   (result_record)
    );

    // Look every record up in the exchange tracker
    xt_tracker u_tracker (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .track_enable    (core_track_enable),
        .lookup_valid    (issue_valid),
        .lookup_record   (issue_record),
        .clearing        (tracker_clearing),
        .issue_slot      (issue_slot),
        .result_valid    (result_valid),
        .result_fields   (result_fields),
        .event_lookup    (trk_lookup),
        .event_opened    (trk_opened),
        .event_closed    (trk_closed),
        .event_evicted   (trk_evicted),
        .event_untracked (trk_untracked)
    );

    // Fill the tracker fields of word 3
    assign output_record = {result_fields, result_record[231:0]};

    // Filter and queue the records for the capture writer
    rec_output u_output (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .reset_request_n   (core_reset_request_n),
        .test_mode         (test_mode),
        .capture_enable    (core_capture_enable),
        .drop_crc_error    (core_drop_crc_error),
        .drop_untracked    (core_drop_untracked),
        .type_match_enable (core_type_match_enable),
        .type_value        (core_type_value),
        .in_valid          (result_valid),
        .in_record         (output_record),
        .rec_data          (rec_data),
        .rec_valid         (rec_valid),
        .rec_ready         (rec_ready),
        .release_count     (release_count),
        .entry_taken       (entry_taken),
        .event_sent        (out_sent),
        .event_filtered    (out_filtered)
    );

    // Registers and counters
    axi_regs u_regs (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .reset_request_n        (core_reset_request_n),
        .axi_clk                (axi_clk),
        .axi_rst_n              (axi_core_rst_n),
        .s_axi_awaddr           (s_axi_awaddr),
        .s_axi_awvalid          (s_axi_awvalid),
        .s_axi_awready          (s_axi_awready),
        .s_axi_wdata            (s_axi_wdata),
        .s_axi_wstrb            (s_axi_wstrb),
        .s_axi_wvalid           (s_axi_wvalid),
        .s_axi_wready           (s_axi_wready),
        .s_axi_bresp            (s_axi_bresp),
        .s_axi_bvalid           (s_axi_bvalid),
        .s_axi_bready           (s_axi_bready),
        .s_axi_araddr           (s_axi_araddr),
        .s_axi_arvalid          (s_axi_arvalid),
        .s_axi_arready          (s_axi_arready),
        .s_axi_rdata            (s_axi_rdata),
        .s_axi_rresp            (s_axi_rresp),
        .s_axi_rvalid           (s_axi_rvalid),
        .s_axi_rready           (s_axi_rready),
        .capture_enable         (capture_enable),
        .track_enable           (track_enable),
        .lane_enable            (lane_enable),
        .drop_crc_error         (drop_crc_error),
        .drop_untracked         (drop_untracked),
        .type_match_enable      (type_match_enable),
        .type_value             (type_value),
        .nvme_type              (nvme_type),
        .lane_lock              (stat_lock),
        .tracker_clearing       (tracker_clearing),
        .lane_frame             (stat_frame),
        .lane_crc_error         (stat_crc_error),
        .lane_cw_corrected      (stat_cw_corrected),
        .lane_cw_uncorrectable  (stat_cw_uncorrectable),
        .lane_symbols_corrected (stat_symbols_corrected),
        .lane_block_error       (stat_block_error),
        .lane_lock_loss         (stat_lock_loss),
        .lane_rec_drop          (stat_rec_drop),
        .trk_lookup             (trk_lookup),
        .trk_opened             (trk_opened),
        .trk_closed             (trk_closed),
        .trk_evicted            (trk_evicted),
        .trk_untracked          (trk_untracked),
        .out_sent               (out_sent),
        .out_filtered           (out_filtered)
    );

endmodule
