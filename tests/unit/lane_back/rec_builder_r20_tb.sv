// Record builder and FIFO testbench, release 2.0

`timescale 1ns/1ps

module rec_builder_r20_tb;

    localparam int CYCLES = 40000;
    localparam int WATCHDOG = 60000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.47 clk = ~clk;

    // Run settings
    string       test;
    int          seed;
    int          start_weight;
    int          credit_stall;
    logic        sparse;

    // Framer outputs, driven at the level the framer registers them
    logic [63:0] time_bus;
    logic        cfg_enable;
    logic        frame_open;
    logic [1:0]  frame_sof_kind;
    logic        frame_close;
    logic [1:0]  frame_eof_kind;
    logic [9:0]  frame_words;
    logic        frame_uncorrectable;
    logic [4:0]  frame_lag;
    logic        capture_first;
    logic        capture_second;
    logic        capture_third;
    logic        eof_in_previous;
    logic [63:0] frame_data;
    logic        crc_error;
    logic        rec_credit;

    // Header fields from the header unit itself
    logic [7:0]  r_ctl;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [7:0]  fc_type;
    logic [23:0] f_ctl;
    logic [7:0]  seq_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic        seen_first;
    logic        seen_second;
    logic [1:0]  nvme_iu;
    logic [7:0]  nvme_opcode;

    logic        fifo_room;
    logic        record_reserve;
    logic        word_valid;
    logic [1:0]  word_index;
    logic [1:0]  word_record;
    logic        word_last;
    logic [63:0] word_data;
    logic        rec_stamp;
    logic        stat_rec_drop;
    logic        rec_valid;
    logic [63:0] rec_data;

    fc_header u_header (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .cfg_nvme_type   (8'h28),
        .frame_open      (frame_open),
        .capture_first   (capture_first),
        .capture_second  (capture_second),
        .capture_third   (capture_third),
        .eof_in_previous (eof_in_previous),
        .frame_data      (frame_data),
        .r_ctl           (r_ctl),
        .d_id            (d_id),
        .s_id            (s_id),
        .fc_type         (fc_type),
        .f_ctl           (f_ctl),
        .seq_id          (seq_id),
        .ox_id           (ox_id),
        .rx_id           (rx_id),
        .seen_first      (seen_first),
        .seen_second     (seen_second),
        .nvme_iu         (nvme_iu),
        .nvme_opcode     (nvme_opcode)
    );

    rec_builder dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (1'b0),
        .time_bus            (time_bus),
        .cfg_enable          (cfg_enable),
        .frame_open          (frame_open),
        .frame_sof_kind      (frame_sof_kind),
        .frame_close         (frame_close),
        .frame_eof_kind      (frame_eof_kind),
        .frame_words         (frame_words),
        .frame_uncorrectable (frame_uncorrectable),
        .frame_lag           (frame_lag),
        .r_ctl               (r_ctl),
        .d_id                (d_id),
        .s_id                (s_id),
        .fc_type             (fc_type),
        .f_ctl               (f_ctl),
        .seq_id              (seq_id),
        .ox_id               (ox_id),
        .rx_id               (rx_id),
        .seen_first          (seen_first),
        .seen_second         (seen_second),
        .nvme_iu             (nvme_iu),
        .nvme_opcode         (nvme_opcode),
        .crc_error           (crc_error),
        .fifo_room           (fifo_room),
        .record_reserve      (record_reserve),
        .word_valid          (word_valid),
        .word_index          (word_index),
        .word_record         (word_record),
        .word_last           (word_last),
        .word_data           (word_data),
        .rec_stamp           (rec_stamp),
        .stat_rec_drop       (stat_rec_drop)
    );

    rec_fifo u_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .word_valid     (word_valid),
        .word_index     (word_index),
        .word_record    (word_record),
        .word_last      (word_last),
        .word_data      (word_data),
        .record_reserve (record_reserve),
        .fifo_room      (fifo_room),
        .rec_credit     (rec_credit),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data)
    );

    // Expected records, in close order
    typedef struct {
        logic [63:0] words [4];
        int          close_cycle;
    } record_t;

    record_t     expected [$];
    record_t     pending [$];
    int          pending_crc_cycle [$];

    int          cycle = 0;
    int          closes = 0;
    int          accepted = 0;
    int          refused_full = 0;
    int          refused_crowded = 0;
    int          checked_records = 0;
    int          errors = 0;
    int          last_close = -100;
    int          last_consecutive = -100;

    // Framer state of the stimulus
    logic        in_frame = 1'b0;
    int          data_blocks = 0;
    int          group_step = 4;
    int          gap_left = 0;
    logic        close_q = 1'b0;
    logic        quiet = 1'b0;
    logic        crowded = 1'b0;
    int          room = 12;
    int          stamps = 0;
    int          full_records = 0;
    int          full_statuses = 0;
    int          holds = 0;
    int          far_slots = 0;
    int          age_now;
    logic [4:0]  sof_lag_now;
    logic [1:0]  sof_kind_now;
    logic [63:0] exchange_pending [$];
    int          exchange_cycle [$];

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) begin
            $display("[cycle %0d] ERROR %s", cycle, text);
        end
    endtask

    // Pick the next 66b block: S start, D data, T terminate, I idle or an ordered set
    function automatic int pick_block(input logic close_before);
        int roll;
        roll = $urandom_range(99);
        if (sparse && close_before) begin
            return 1;
        end
        if (roll < start_weight) begin
            return 0;
        end else if (roll < start_weight + (100 - start_weight) / 2) begin
            return 1;
        end else if (roll < start_weight + 3 * (100 - start_weight) / 4) begin
            return 2;
        end
        return 3;
    endfunction

    // Drive one cycle of framer outputs
    task automatic drive_cycle();
        int          kind;
        logic        block;
        logic        closing;
        logic        opening;
        logic        ending;

        block = 1'b0;
        if (quiet) begin
            block = 1'b0;
        end else if (group_step < 4) begin
            block = 1'b1;
            group_step++;
        end else if (gap_left > 0) begin
            gap_left--;
        end else if ($urandom_range(3) != 0) begin
            block = 1'b1;
            group_step = 1;
        end
        if (group_step == 4 && block) begin
            gap_left = sparse ? 4 : 4 + (($urandom_range(3) == 0) ? $urandom_range(3) : 0);
        end

        frame_open = 1'b0;
        frame_close = 1'b0;
        capture_first = 1'b0;
        capture_second = 1'b0;
        capture_third = 1'b0;
        eof_in_previous = 1'b0;
        frame_data = {$urandom, $urandom};
        frame_sof_kind = 2'($urandom);
        frame_eof_kind = 2'($urandom);
        frame_words = 10'($urandom);
        frame_uncorrectable = 1'($urandom);
        frame_lag = 5'($urandom_range(21));
        crc_error = 1'($urandom);

        if (block) begin
            kind = pick_block(close_q);
            closing = in_frame && (kind != 1);
            opening = (kind == 0);
            ending = in_frame && (kind == 2);
            if (in_frame && (kind == 1 || ending)) begin
                capture_first = (data_blocks == 0);
                capture_second = (data_blocks == 1);
                capture_third = (data_blocks == 2) && !ending;
                eof_in_previous = ending && (data_blocks == 0) && ($urandom_range(1) == 0);
                data_blocks++;
            end
            frame_close = closing;
            frame_open = opening;
            if (opening) begin
                in_frame = 1'b1;
                data_blocks = 0;
            end else if (closing) begin
                in_frame = 1'b0;
            end
        end
    endtask

    // Read the run settings and reset
    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "pairs";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        sparse = (test == "pairs");
        start_weight = (test == "lone") ? 70 : 50;
        credit_stall = (test == "stall") ? 1 : 0;
        if (test != "pairs" && test != "lone" && test != "stall") begin
            $display("BENCH FAIL: unknown test %s", test);
            $finish;
        end
        $display("rec_builder_r20_tb: test %s, seed %0d", test, seed);

        cfg_enable = 1'b1;
        rec_credit = 1'b0;
        time_bus = 64'hFFFF_FFFF_FFFF_F000 + 64'($urandom_range(4095));
        frame_open = 1'b0;
        frame_close = 1'b0;
        capture_first = 1'b0;
        capture_second = 1'b0;
        capture_third = 1'b0;
        eof_in_previous = 1'b0;
        frame_data = '0;
        frame_sof_kind = '0;
        frame_eof_kind = '0;
        frame_words = '0;
        frame_uncorrectable = 1'b0;
        frame_lag = '0;
        crc_error = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
    end

    // Count cycles from reset
    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
        end
    end

    initial begin
        record_t     record;
        logic [13:0] span;
        logic [11:0] duration;
        logic        kept_first;
        logic        kept_second;
        logic        refused;

        age_now = 8191;
        wait (rst_n);
        for (int t = 0; t < CYCLES + 600; t++) begin
            quiet = (t >= CYCLES) && (group_step == 4);
            @(negedge clk);
            time_bus = time_bus + 64'd1;
            drive_cycle();
            give_credit();

            // The record's fields as the builder must take them
            #0.1;
            if (frame_close) begin
                closes++;
                if (t - last_close == 1) begin
                    last_consecutive = t;
                end
                last_close = t;
                span = 14'(age_now) + 14'(sof_lag_now) - 14'(frame_lag);
                duration = (span[13:12] != 2'b00) ? 12'hFFF : span[11:0];
                record.words[1] = {fc_type, r_ctl, s_id, d_id};
                record.words[0] = time_bus - 64'(frame_lag);
                record.words[3] = {26'd0, nvme_opcode, nvme_iu, frame_eof_kind, sof_kind_now, frame_uncorrectable,
                                   1'b0, frame_words, duration};
                record.close_cycle = t;
                kept_first = seen_first;
                kept_second = seen_second;
                refused = !dut.accept;
                if (cfg_enable && fifo_room && refused) begin
                    if (sparse) begin
                        fail("a record with room in the FIFO refused, closes at least two cycles apart");
                    end else if (!crowded && last_consecutive != t) begin
                        fail("a record refused with room in the FIFO and no lone start block since the builder was empty");
                    end
                    refused_crowded++;
                end else if (!fifo_room) begin
                    refused_full++;
                end
                if (!refused) begin
                    accepted++;
                    pending.push_back(record);
                    pending_crc_cycle.push_back(t + 3);
                    exchange_pending.push_back({kept_first, kept_second, 62'd0});
                    exchange_cycle.push_back(t + 1);
                end
            end

            // Word 2 from the fields on the cycle after the close, word 3's CRC result three cycles after
            for (int i = 0; i < pending.size(); i++) begin
                if (exchange_cycle[i] == t) begin
                    pending[i].words[2] = {exchange_pending[i][63] ? seq_id : 8'h00,
                                           exchange_pending[i][63] ? f_ctl : 24'h000000,
                                           exchange_pending[i][62] ? rx_id : 16'h0000,
                                           exchange_pending[i][62] ? ox_id : 16'h0000};
                end
                if (pending_crc_cycle[i] == t) begin
                    pending[i].words[3][22] = crc_error;
                end
            end
            while (pending.size() > 0 && pending_crc_cycle[0] <= t && exchange_cycle[0] < t) begin
                expected.push_back(pending.pop_front());
                void'(pending_crc_cycle.pop_front());
                void'(exchange_pending.pop_front());
                void'(exchange_cycle.pop_front());
            end

            // Age of the open frame, as the builder counts it
            if (frame_open) begin
                age_now = 1;
                sof_lag_now = frame_lag;
                sof_kind_now = frame_sof_kind;
            end else if (age_now != 8191) begin
                age_now++;
            end
            if (last_consecutive == t) begin
                crowded = 1'b1;
            end else if (dut.count == 2'd0) begin
                crowded = 1'b0;
            end
            close_q = frame_close;
        end

        if (pending.size() != 0 || expected.size() != 0) begin
            fail($sformatf("%0d records never came out", pending.size() + expected.size()));
        end
        $display("closes %0d, records checked %0d, refused at a full FIFO %0d, refused in a lone start run %0d",
                 closes, checked_records, refused_full, refused_crowded);
        if (!sparse && refused_crowded == 0 && test == "lone") begin
            fail("the lone start run never filled the builder");
        end
        $display("builder: three records %0d cycles, two status words %0d cycles, word 2 held %0d times, slot offset 2 %0d times",
                 full_records, full_statuses, holds, far_slots);
        if (sparse && (full_records == 0 || far_slots == 0)) begin
            fail("the densest pattern never filled the builder");
        end
        if (test == "lone" && holds == 0) begin
            fail("no exchange word was held");
        end
        if (stamps != accepted) begin
            fail($sformatf("%0d stamps for %0d records taken", stamps, accepted));
        end
        if (checked_records != accepted) begin
            fail($sformatf("%0d records checked of %0d taken", checked_records, accepted));
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Give a credit for each word of room in the receiver, which holds three records and may stall
    task automatic give_credit();
        rec_credit = 1'b0;
        if (room > 0 && !(credit_stall && ($urandom_range(1) != 0))) begin
            rec_credit = 1'b1;
            room--;
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            full_records += (dut.count == 2'd3);
            full_statuses += (dut.status_count == 2'd2);
            holds += (dut.exchange_defer && (dut.kept_first || dut.kept_second));
            far_slots += (word_valid && (word_record == 2'd2));
        end
        if (rst_n && rec_valid) begin
            room++;
        end
        if (rst_n && rec_stamp) begin
            stamps++;
        end
    end

    // Compare each record word as it leaves
    int          out_word = 0;
    logic [63:0] out_words [4];

    always @(posedge clk) begin
        if (rst_n && rec_valid) begin
            out_words[out_word] = rec_data;
            out_word = (out_word + 1) % 4;
            if (out_word == 0) begin
                if (expected.size() == 0) begin
                    fail("a record with none expected");
                end else begin
                    record_t want;
                    want = expected.pop_front();
                    for (int w = 0; w < 4; w++) begin
                        if (out_words[w] !== want.words[w]) begin
                            fail($sformatf("record closed at %0d word %0d: %h, expected %h", want.close_cycle, w,
                                           out_words[w], want.words[w]));
                        end
                    end
                    checked_records++;
                    if (checked_records % 500 == 0) begin
                        $display("[cycle %0d] %0d records checked", cycle, checked_records);
                    end
                end
            end
        end
    end

    // Stop a run that hangs
    initial begin
        repeat (WATCHDOG) @(posedge clk);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
