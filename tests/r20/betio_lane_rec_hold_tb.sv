// Lane record word hold across resets inside a send

`timescale 1ns / 1ps

module betio_lane_rec_hold_tb;

    localparam int LINE_DEPTH = 131072;
    localparam int RESETS = 4;
    localparam int QUIET_CYCLES = 1500;
    localparam int CREDITS_AFTER_RESET = 8;
    localparam int RESET_CYCLES = 24;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [39:0] phy_data = '0;
    logic        phy_valid = 1'b0;
    logic [63:0] time_bus = '0;
    logic        rec_credit = 1'b0;
    logic [3:0]  scan_out;
    logic [63:0] rec_data;
    logic        rec_valid;
    logic        rec_stamp;
    logic        stat_lock;
    logic        stat_lock_loss;
    logic        stat_cw_corrected;
    logic        stat_cw_uncorrectable;
    logic [2:0]  stat_symbols_corrected;
    logic        stat_frame;
    logic        stat_crc_error;
    logic        stat_block_error;
    logic        stat_rec_drop;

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

    real period_ns = 0.9412;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    logic [43:0] line_mem [LINE_DEPTH];
    int          line_count = 0;
    int          errors = 0;
    int          edges = 0;
    int          words = 0;
    int          words_after_last_reset = 0;
    int          resets_in_send = 0;
    int          credits_owed = 0;
    int          quiet = 0;
    int          reset_cycles = 0;
    logic        valid_before = 1'b0;
    logic        valid_before_last;

    // Check on each edge that the word changes only as it is sent, or on the first edge of a reset. The lane
    // registers its reset once, so that edge is the second one with rst_n low at the port.
    int          reset_age = 0;
    logic        first_reset_edge = 1'b0;
    logic [63:0] data_before = '0;
    logic        data_known = 1'b0;

    always @(posedge clk) begin
        first_reset_edge <= !rst_n && reset_age == 1;
        reset_age <= rst_n ? 0 : reset_age + 1;
        data_before <= rec_data;
        edges <= edges + 1;
    end

    always @(negedge clk) begin
        if (data_known && rec_data !== data_before && !rec_valid && !first_reset_edge) begin
            errors++;
            if (errors <= 5) begin
                $display("ERROR: [edge %0d] rec_data changed from %h to %h with rec_valid low and no reset starting",
                         edges, data_before, rec_data);
            end
        end
        if (rst_n && !$isunknown(rec_data)) begin
            data_known <= 1'b1;
        end
    end

    // Drive the PMA words, return a credit for every word, and reset the lane as a record starts to leave. The PMA
    // words stop during the reset, and start again from the first line after it.
    task automatic drive(int line, output bit restart);
        @(negedge clk);
        restart = 1'b0;
        valid_before_last = valid_before;
        time_bus = 64'(edges) + 64'd100000;
        phy_valid = line_mem[line][40];
        phy_data = line_mem[line][39:0];
        if (reset_cycles > 0) begin
            phy_valid = 1'b0;
            phy_data = '0;
            valid_before = 1'b0;
            reset_cycles--;
            rst_n = reset_cycles == 0;
            rec_credit = 1'b0;
            if (reset_cycles == 0) begin
                credits_owed = CREDITS_AFTER_RESET;
                restart = 1'b1;
            end
            return;
        end
        if (rec_valid) begin
            words++;
            words_after_last_reset++;
            credits_owed++;
        end
        quiet++;
        valid_before = rec_valid;
        if (rec_valid && !valid_before_last && resets_in_send < RESETS && quiet > QUIET_CYCLES) begin
            rst_n = 1'b0;
            rec_credit = 1'b0;
            reset_cycles = RESET_CYCLES;
            resets_in_send++;
            words_after_last_reset = 0;
            quiet = 0;
            return;
        end
        rec_credit = credits_owed > 0;
        if (credits_owed > 0) credits_owed--;
    endtask

    initial begin
        string cases;
        if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
        for (int i = 0; i < LINE_DEPTH; i++) line_mem[i] = 44'h800_0000_0000;
        $readmemh({cases, "/lane_workload/phy.hex"}, line_mem);
        while (line_count < LINE_DEPTH && line_mem[line_count][43] == 1'b0) line_count++;
        $display("betio_lane_rec_hold_tb: %0d PMA lines, a reset as each of %0d records starts to leave",
                 line_count, RESETS);
        if (line_count == 0) begin
            $display("BENCH FAIL: no PMA lines in %s/lane_workload/phy.hex", cases);
            $finish;
        end

        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        credits_owed = CREDITS_AFTER_RESET;
        // Start the stream again from its first line after each reset
        for (int line = 0; line < line_count; line++) begin
            bit restart;
            drive(line, restart);
            if (restart) line = -1;
        end
        repeat (400) begin
            bit restart;
            drive(line_count, restart);
        end

        $display("%0d edges, %0d words, %0d resets inside a send, %0d words after the last", edges, words,
                 resets_in_send, words_after_last_reset);
        if (resets_in_send < 2) begin
            $display("ERROR: only %0d resets came inside a send", resets_in_send);
            errors++;
        end
        if (words_after_last_reset == 0) begin
            $display("ERROR: no word left the lane after the last reset");
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (LINE_DEPTH) @(posedge clk);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
