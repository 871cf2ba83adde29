// Record FIFO word hold across resets

`timescale 1ns / 1ps

module rec_fifo_hold_tb;

    localparam int EPISODES = 14;
    localparam int RECORDS = 3;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        word_valid = 1'b0;
    logic [1:0]  word_index = '0;
    logic [63:0] word_data = '0;
    logic        rec_credit = 1'b0;
    logic        fifo_room;
    logic        rec_valid;
    logic [63:0] rec_data;

    rec_fifo dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .word_valid (word_valid),
        .word_index (word_index),
        .word_data  (word_data),
        .fifo_room  (fifo_room),
        .rec_credit (rec_credit),
        .rec_valid  (rec_valid),
        .rec_data   (rec_data)
    );

    always #0.4706 clk = ~clk;

    int errors = 0;
    int edges = 0;
    int words_seen = 0;
    int words_checked = 0;
    int reset_reads = 0;
    logic [63:0] expected [$];

    function automatic logic [63:0] word_of(int episode, int record, int index);
        return {16'hF1F0, 8'(episode), 8'(record), 8'(index), 24'h5A5A5A} ^ {32'(episode * 7919), 32'(record * 104729 + index)};
    endfunction

    // Check on each edge that a word only changes as it is sent, or on the first edge of a reset
    logic        reset_before = 1'b1;
    logic        first_reset_edge;
    logic [63:0] data_before;
    logic        data_known = 1'b0;

    always @(posedge clk) begin
        first_reset_edge <= !rst_n && reset_before;
        reset_before <= rst_n;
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
        if (rst_n) begin
            data_known <= 1'b1;
        end
        if (rec_valid && rst_n) begin
            words_seen++;
            if (expected.size() != 0) begin
                if (rec_data !== expected[0]) begin
                    errors++;
                    if (errors <= 5) begin
                        $display("ERROR: [edge %0d] word %h, expected %h", edges, rec_data, expected[0]);
                    end
                end
                void'(expected.pop_front());
                words_checked++;
            end
        end
    end

    task automatic hold_reset(int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        expected.delete();
    endtask

    task automatic write_records(int episode, bit check);
        for (int record = 0; record < RECORDS; record++) begin
            for (int index = 0; index < 4; index++) begin
                @(negedge clk);
                word_valid = 1'b1;
                word_index = 2'(index);
                word_data = word_of(episode, record, index);
                if (check) begin
                    expected.push_back(word_data);
                end
            end
        end
        @(negedge clk);
        word_valid = 1'b0;
    endtask

    // Give one credit for each word, and start a reset a chosen number of cycles after the first one
    task automatic send(int reset_after);
        for (int cycle = 0; cycle < 4 * RECORDS + 8; cycle++) begin
            @(negedge clk);
            rec_credit = cycle < 4 * RECORDS;
            if (cycle == reset_after) begin
                rec_credit = 1'b0;
                rst_n = 1'b0;
                @(negedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                expected.delete();
                reset_reads++;
                break;
            end
        end
        @(negedge clk);
        rec_credit = 1'b0;
    endtask

    initial begin
        $display("rec_fifo_hold_tb: %0d episodes of %0d records, a reset of two cycles inside each send but the first",
                 EPISODES, RECORDS);
        hold_reset(4);

        // Send one episode whole, then reset once in each cycle of the others' sends
        for (int episode = 0; episode < EPISODES; episode++) begin
            write_records(episode, episode == 0);
            repeat (3) @(negedge clk);
            send(episode == 0 ? 1000 : episode);
            repeat (6) @(negedge clk);
            hold_reset(2);
        end

        repeat (10) @(negedge clk);
        $display("%0d edges, %0d words sent, %0d checked, %0d resets inside a send", edges, words_seen, words_checked,
                 reset_reads);
        if (words_checked != 4 * RECORDS) begin
            $display("ERROR: %0d words of the first episode arrived, expected %0d", words_checked, 4 * RECORDS);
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
        repeat (4000) @(posedge clk);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
