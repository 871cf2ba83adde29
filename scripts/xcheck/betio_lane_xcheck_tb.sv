// Lane reset check bench

`timescale 1ns / 1ps

module betio_lane_xcheck_tb;

    localparam real PERIOD_NS = 0.9412;
    localparam int RESET_CYCLES = 20;
    localparam int RUN_CYCLES = 3000;
    localparam int LINE_DEPTH = 65536;
    localparam int CREDITS_AFTER_RESET = 8;
    localparam int SIGNALS = 11;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [39:0]  phy_data = '0;
    logic         phy_valid = 1'b0;
    logic [63:0]  time_bus = '0;
    logic         rec_credit = 1'b0;
    logic [3:0]   scan_out;
    logic [63:0]  rec_data;
    logic         rec_valid;
    logic         rec_stamp;
    logic         stat_lock;
    logic         stat_lock_loss;
    logic         stat_cw_corrected;
    logic         stat_cw_uncorrectable;
    logic [2:0]   stat_symbols_corrected;
    logic         stat_frame;
    logic         stat_crc_error;
    logic         stat_block_error;
    logic         stat_rec_drop;

    betio_lane dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .test_mode              (1'b0),
        .scan_in                (4'd0),
        .scan_out               (scan_out),
        .phy_data               (phy_data),
        .phy_valid              (phy_valid),
        .time_bus               (time_bus),
        .rec_data               (rec_data),
        .rec_valid              (rec_valid),
        .rec_credit             (rec_credit),
        .rec_stamp              (rec_stamp),
        .cfg_enable             (1'b1),
        .cfg_nvme_type          (8'h28),
        .stat_lock              (stat_lock),
        .stat_lock_loss         (stat_lock_loss),
        .stat_cw_corrected      (stat_cw_corrected),
        .stat_cw_uncorrectable  (stat_cw_uncorrectable),
        .stat_symbols_corrected (stat_symbols_corrected),
        .stat_frame             (stat_frame),
        .stat_crc_error         (stat_crc_error),
        .stat_block_error       (stat_block_error),
        .stat_rec_drop          (stat_rec_drop)
    );

    always #(PERIOD_NS / 2.0) clk = !clk;

    // Checked outputs. stat_symbols_corrected is a value that is only valid with stat_cw_corrected, so it is
    // checked on those cycles alone.
    string       names [SIGNALS] = '{"rec_valid", "rec_stamp", "stat_lock", "stat_lock_loss", "stat_cw_corrected",
                                     "stat_cw_uncorrectable", "stat_frame", "stat_crc_error", "stat_block_error",
                                     "stat_rec_drop", "scan_out"};

    function automatic logic [SIGNALS-1:0] unknown_outputs();
        return {$isunknown(scan_out), $isunknown(stat_rec_drop), $isunknown(stat_block_error),
                $isunknown(stat_crc_error), $isunknown(stat_frame), $isunknown(stat_cw_uncorrectable),
                $isunknown(stat_cw_corrected), $isunknown(stat_lock_loss), $isunknown(stat_lock),
                $isunknown(rec_stamp), $isunknown(rec_valid)};
    endfunction

    // A sample at cycle n follows rising edge n, where edge 1 is the first that samples rst_n high and edge 0 the
    // last of the reset.
    int          cycle = 1 - RESET_CYCLES;
    int          last_unknown [SIGNALS];
    int          unknown_after [SIGNALS];
    int          words = 0;
    int          stamps = 0;
    int          frames = 0;
    int          corrected = 0;
    int          corrected_unknown = 0;
    int          symbols_known_from = 1 - RESET_CYCLES;
    int          credits_owed = 0;
    logic [43:0] lines [LINE_DEPTH];
    int          line_count = 0;
    string       case_path;

    initial begin
        for (int i = 0; i < SIGNALS; i++) begin
            last_unknown[i] = -RESET_CYCLES;
            unknown_after[i] = 0;
        end
    end

    // Sample the outputs, then drive the inputs for the next edge
    always @(negedge clk) begin
        logic [SIGNALS-1:0] unknown;

        unknown = unknown_outputs();
        if ($isunknown(stat_symbols_corrected)) begin
            symbols_known_from = cycle + 1;
        end
        for (int i = 0; i < SIGNALS; i++) begin
            if (unknown[i]) begin
                last_unknown[i] = cycle;
                if (cycle > 0) begin
                    unknown_after[i]++;
                end
            end
        end
        if (cycle > 0) begin
            words += rec_valid === 1'b1;
            stamps += rec_stamp === 1'b1;
            frames += stat_frame === 1'b1;
            if (stat_cw_corrected !== 1'b0) begin
                corrected++;
                corrected_unknown += $isunknown(stat_symbols_corrected);
            end
            if (rec_valid === 1'b1) begin
                credits_owed++;
            end
        end

        // Release after the last reset edge, then stream the case's PMA words and return credits as the top does
        if (cycle == 0) begin
            rst_n <= 1'b1;
            credits_owed = CREDITS_AFTER_RESET;
            $display("xcheck: reset released after %0d cycles", RESET_CYCLES);
        end
        time_bus <= time_bus + 64'd1;
        if (cycle >= 0 && cycle < line_count) begin
            phy_valid <= lines[cycle][40];
            phy_data <= lines[cycle][39:0];
        end else begin
            phy_valid <= 1'b0;
            phy_data <= '0;
        end
        if (cycle >= 0 && credits_owed > 0) begin
            rec_credit <= 1'b1;
            credits_owed--;
        end else begin
            rec_credit <= 1'b0;
        end

        if (cycle > 0 && cycle % 1000 == 0) begin
            $display("xcheck: cycle %0d of %0d", cycle, RUN_CYCLES);
        end
        cycle++;
    end

    // Load the case, run and report
    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $fatal(1, "xcheck: no +case=FOLDER given");
        end
        $readmemh({case_path, "/phy.hex"}, lines);
        while (line_count < LINE_DEPTH && !$isunknown(lines[line_count])) begin
            line_count++;
        end
        $display("xcheck: case %s, %0d lines", case_path, line_count);

        wait (cycle > RUN_CYCLES);
        for (int i = 0; i < SIGNALS; i++) begin
            $display("xcheck signal %s known_from %0d unknown_samples %0d release rst_n", names[i],
                     last_unknown[i] + 1, unknown_after[i]);
        end
        $display("xcheck qualified stat_symbols_corrected by stat_cw_corrected samples %0d unknown %0d known_from %0d",
                 corrected, corrected_unknown, symbols_known_from);
        $display("xcheck traffic words %0d stamps %0d frames %0d", words, stamps, frames);
        $display("xcheck done cycles %0d", RUN_CYCLES);
        $finish;
    end

endmodule
