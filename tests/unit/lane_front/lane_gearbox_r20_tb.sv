// Gearbox unit testbench, release 2.0

`timescale 1ns / 1ps

module lane_gearbox_r20_tb;

    localparam int CYCLES = 60000;
    localparam int MAX_WORDS = 45000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [39:0] in_data = '0;
    logic        skip_bit = 1'b0;
    logic        decode = 1'b0;
    logic        sw_valid;
    logic [59:0] sw_data;
    logic        sw_first;
    logic        sw_last;
    logic        sw_block_end;
    logic [4:0]  sw_lag;
    logic        sw_locked;

    lane_gearbox dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .skip_bit  (skip_bit),
        .decode    (decode),
        .sw_valid  (sw_valid),
        .sw_data   (sw_data),
        .sw_first  (sw_first),
        .sw_last      (sw_last),
        .sw_block_end (sw_block_end),
        .sw_lag       (sw_lag),
        .sw_locked (sw_locked)
    );

    always #0.5 clk = ~clk;

    logic [39:0] words [MAX_WORDS];
    int          arrival [MAX_WORDS];
    string       pattern;
    int          cycle;
    int          sent;
    int          history [50];
    int          in_window;
    int          start_gap;

    longint      position;
    int          word_index;
    bit          skip_this;
    bit          decode_this;
    int          checked;
    int          errors;
    int          max_lag;
    int          max_fill;
    int          lag_count [32];
    int          max_block_lag;
    bit          period [50];
    int          skips;
    int          last_emit;
    int          first_cycle;
    int          max_span;

    // Pick the valid pattern
    function automatic bit pattern_valid(int t);
        int window_count;
        bit wanted;
        if (t < start_gap) begin
            return 1'b0;
        end
        t = t - start_gap;
        if (pattern == "burst") begin
            return (t % 50) < 33;
        end
        if (pattern == "smooth") begin
            return ((t + 1) * 33 / 50) != (t * 33 / 50);
        end
        if (pattern == "periodic") begin
            return period[t % 50];
        end
        wanted = ($urandom % 100) < ((pattern == "greedy") ? 96 : 70);
        window_count = in_window - history[cycle % 50];
        return wanted && window_count < 33;
    endfunction

    // Return stream bit b
    function automatic bit stream_bit(longint b);
        return words[b / 40][b % 40];
    endfunction

    // Return the bit of a ring word that gives its lag: the last bit of the 257b block that ends in it,
    // or its own last bit
    function automatic int lag_bit(int index);
        for (int k = 0; k < 20; k++) begin
            if ((257 * k + 256) / 60 == index) begin
                return 257 * k + 256 - 60 * index;
            end
        end
        return 59;
    endfunction

    initial begin
        if (!$value$plusargs("pattern=%s", pattern)) begin
            pattern = "burst";
        end
        start_gap = $urandom % 50;
        for (int i = 0; i < 50; i++) begin
            period[i] = i < 33;
        end
        for (int i = 49; i > 0; i--) begin
            int j;
            bit held;
            j = $urandom % (i + 1);
            held = period[i];
            period[i] = period[j];
            period[j] = held;
        end
        for (int i = 0; i < MAX_WORDS; i++) begin
            words[i] = {$urandom, $urandom};
        end
        $display("gearbox: pattern %s, start gap %0d", pattern, start_gap);
    end

    // Drive the PMA words
    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            bit v;
            v = pattern_valid(cycle);
            in_window = in_window - history[cycle % 50] + int'(v);
            history[cycle % 50] = int'(v);
            in_valid <= v;
            if (v) begin
                in_data <= words[sent];
                arrival[sent] = cycle + 1;
                sent = sent + 1;
            end
        end
    end

    // Check every output word against the stream
    always @(posedge clk) begin
        if (rst_n && sw_valid) begin
            logic [59:0] expected;
            longint last_bit;
            int lag;
            int block_lag;
            int spread;
            for (int i = 0; i < 60; i++) begin
                expected[i] = stream_bit(position + i);
            end
            last_bit = position + 59;
            lag = cycle - arrival[last_bit / 40];
            block_lag = cycle - arrival[(position + lag_bit(word_index)) / 40];
            spread = block_lag - lag;
            if (lag > max_lag) begin
                max_lag = lag;
            end
            if (spread <= 19 && block_lag > max_block_lag) begin
                max_block_lag = block_lag;
            end
            if (block_lag >= 0 && block_lag < 32) begin
                lag_count[block_lag]++;
            end
            if (cycle - last_emit < 2) begin
                $error("words on consecutive cycles at %0d", cycle);
                errors++;
            end
            last_emit = cycle;
            if (sw_data !== expected || sw_first !== (word_index == 0) || sw_last !== (word_index == 87)) begin
                $error("word %0d of codeword: data or marker mismatch at cycle %0d", word_index, cycle);
                errors++;
            end
            if (word_index == 0) begin
                decode_this = decode;
                first_cycle = cycle;
            end
            if (word_index == 87 && cycle - first_cycle > max_span) begin
                max_span = cycle - first_cycle;
            end
            if (sw_locked !== decode_this) begin
                $error("sw_locked mismatch at cycle %0d", cycle);
                errors++;
            end
            if (int'(sw_lag) != block_lag % 32 || sw_block_end !== (lag_bit(word_index) != 59)) begin
                $error("lag %0d, expected %0d at cycle %0d", sw_lag, block_lag, cycle);
                errors++;
            end
            checked++;
            position = position + 60;
            if (word_index == 87) begin
                if (skip_this) begin
                    position = position + 1;
                    skips++;
                end
                word_index = 0;
            end else begin
                word_index++;
            end
        end
    end

    // Change the skip and decode requests right after each boundary
    always @(posedge clk) begin
        if (rst_n && sw_valid && sw_first) begin
            skip_this = ($urandom % 3) == 0;
            skip_bit <= skip_this;
        end
        if (rst_n && sw_valid && sw_last) begin
            decode <= $urandom % 2;
        end
        if (int'(dut.fill) > max_fill) begin
            max_fill = int'(dut.fill);
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        cycle = 0;
        last_emit = -10;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        for (int t = 0; t < CYCLES; t++) begin
            @(posedge clk);
            if (t % 20000 == 0) begin
                $display("gearbox: cycle %0d, %0d words checked", t, checked);
            end
        end
        $display("gearbox: %0d words, %0d codeword skips, max lag %0d from the last PMA word, max lag %0d from the lag bit's PMA word, max fill %0d words, max codeword span %0d cycles",
                 checked, skips, max_lag, max_block_lag, max_fill, max_span);
        for (int i = 0; i < 32; i++) begin
            if (lag_count[i] != 0) begin
                $display("gearbox: lag %2d: %0d words", i, lag_count[i]);
            end
        end
        if (errors == 0 && checked > 1000) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
