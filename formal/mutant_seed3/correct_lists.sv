// Error list order in rs_correct, with lists on the decoder's timing

module correct_lists
    import rs_gf_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_strobe,
    input  logic [59:0] read_data,
    input  logic [3:0]  read_lag,
    input  logic        err_valid,
    input  logic [2:0]  err_count,
    input  logic [69:0] err_pos,
    input  logic [69:0] err_val,
    input  logic        err_ok
);

    // The release delay and list latency of betio_lane with 15 key-equation elements
    localparam int RELEASE_DELAY = 204 + SYNDROME_LATENCY + kes_latency(15) + CHIEN_LATENCY + 3;
    localparam int READ_DELAY = RELEASE_DELAY - 2;
    localparam int LIST_AGE = SYNDROME_LATENCY + kes_latency(15) + CHIEN_LATENCY;
    localparam int GROUPS = (READ_DELAY - 1) / 4;
    localparam int WORDS = 88;
    localparam int ENDS = 3;

    logic read_enable;

    rs_correct #(
        .RELEASE_DELAY (RELEASE_DELAY)
    ) u_correct (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (1'b0),
        .write_strobe           (write_strobe),
        .read_enable            (read_enable),
        .read_data              (read_data),
        .read_lag               (read_lag),
        .err_valid              (err_valid),
        .err_count              (err_count),
        .err_pos                (err_pos),
        .err_val                (err_val),
        .err_ok                 (err_ok),
        .cw_valid               (),
        .cw_data                (),
        .cw_count               (),
        .cw_first               (),
        .cw_uncorrectable       (),
        .cw_lag                 (),
        .stat_cw_corrected      (),
        .stat_cw_uncorrectable  (),
        .stat_symbols_corrected ()
    );

    // Codeword ends at the writes, and the lists' timing that the decoder gives
    logic            armed;
    logic [6:0]      written;
    logic            written_before;
    logic            codeword_end;
    logic [2:0]      end_valid;
    logic [2:0][8:0] end_age;

    list_timing #(
        .PROVE (1'b0)
    ) u_timing (
        .clk            (clk),
        .rst_n          (rst_n),
        .write_strobe   (write_strobe),
        .err_valid      (err_valid),
        .armed          (armed),
        .written        (written),
        .written_before (written_before),
        .codeword_end   (codeword_end),
        .end_valid      (end_valid),
        .end_age        (end_age)
    );

    // Keep the writes of the last READ_DELAY cycles, newest first, each with the word count before it
    logic [READ_DELAY-1:0]      history;
    logic [READ_DELAY-1:0][6:0] history_count;
    logic [8:0]                 since_reset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            since_reset <= '0;
            history <= '0;
            history_count <= '0;
        end else begin
            if (since_reset != '1) begin
                since_reset <= since_reset + 9'd1;
            end
            history <= {history[READ_DELAY-2:0], write_strobe};
            history_count <= {history_count[READ_DELAY-2:0], written};
        end
    end

    // Codeword ends in the history, and those whose list has arrived and whose codeword is not yet read out
    logic [READ_DELAY-1:0] history_end;
    logic [8:0] ends_held;
    logic [8:0] ends_aged;
    logic [1:0] listed;

    always_comb begin
        ends_held = '0;
        for (int k = 0; k < READ_DELAY; k++) begin
            history_end[k] = history[k] && history_count[k] == 7'(WORDS - 1);
            ends_held = ends_held + 9'(history_end[k]);
        end
        ends_aged = '0;
        listed = '0;
        for (int i = 0; i < ENDS; i++) begin
            if (end_valid[i] && end_age[i] <= 9'(READ_DELAY)) begin
                ends_aged = ends_aged + 9'd1;
                if (end_age[i] > 9'(LIST_AGE)) begin
                    listed = listed + 2'd1;
                end
            end
        end
    end

    // Writes of a code in the delay line, earliest cycle in bit 0
    function automatic logic [3:0] pattern_bits(input logic [2:0] code);
        case (code)
            3'd1: pattern_bits = 4'b0001;
            3'd2: pattern_bits = 4'b0010;
            3'd3: pattern_bits = 4'b0100;
            3'd4: pattern_bits = 4'b1000;
            3'd5: pattern_bits = 4'b0101;
            3'd6: pattern_bits = 4'b1010;
            3'd7: pattern_bits = 4'b1001;
            default: pattern_bits = 4'b0000;
        endcase
    endfunction

    function automatic logic [6:0] next_count(input logic [6:0] count);
        next_count = (count == 7'(WORDS - 1)) ? 7'd0 : count + 7'd1;
    endfunction

    always_comb if (armed) begin
        // The survivor: a list taken at a last read while another waits
        assert (!(u_correct.list_taken && u_correct.active_valid && u_correct.last_read && u_correct.waiting_valid));
        assert (!(err_valid && u_correct.waiting_valid));

        // List state
        assert (u_correct.waiting_valid == (listed == 2'd2));
        assert (u_correct.active_valid == (listed != '0 || u_correct.word_index != '0));
        assert (u_correct.list_owed == (listed == '0 && u_correct.word_index != '0));

        // The write pattern in the delay line is the history since reset
        if (since_reset != '1) begin
            assert (u_correct.phase == since_reset[1:0]);
            assert (u_correct.flush_count == ((since_reset >> 2) < 9'(GROUPS) ? 7'(since_reset >> 2) : 7'(GROUPS)));
        end else begin
            assert (u_correct.flush_count == 7'(GROUPS));
        end
        for (int k = 0; k < READ_DELAY; k++) begin
            if (9'(k) >= since_reset) begin
                assert (!history[k] && history_count[k] == '0);
            end
        end
        for (int phase = 0; phase < 4; phase++) begin
            if (u_correct.phase == 2'(phase)) begin
                for (int j = 0; j < phase; j++) begin
                    assert (u_correct.pattern_low[j] == history[phase - j - 1]);
                end
                for (int g = 0; g < GROUPS; g++) begin
                    for (int j = 0; j < 4; j++) begin
                        if (phase + 4 * g + 3 - j < READ_DELAY && 7'(g) < u_correct.flush_count) begin
                            assert (pattern_bits(u_correct.group_code[g])[j] == history[phase + 4 * g + 3 - j]);
                        end
                    end
                end
            end
        end

        // Reads follow the writes, and the read count is the count of the write read next
        assert (read_enable == history[READ_DELAY-1]);
        assert (u_correct.word_index == history_count[READ_DELAY-1]);
        assert (written_before == history[0]);
        assert (written == (history[0] ? next_count(history_count[0]) : history_count[0]));
        assert (written < 7'(WORDS));
        for (int k = 0; k < READ_DELAY; k++) begin
            assert (history_count[k] < 7'(WORDS));
        end
        for (int k = 0; k + 1 < READ_DELAY; k++) begin
            assert (history_count[k] == (history[k+1] ? next_count(history_count[k+1]) : history_count[k+1]));
            assert (!(history[k] && history[k+1]));
        end

        // Ages of the ends in the history
        assert (ends_held == ends_aged);
        for (int i = 0; i < ENDS; i++) begin
            if (end_valid[i] && end_age[i] <= 9'(READ_DELAY)) begin
                assert (history_end[end_age[i] - 9'd1]);
            end
        end

        // Spacing of the ends: a codeword's words come at most every other cycle
        if (end_valid[0]) begin
            assert (10'(end_age[0]) >= 10'(2 * written) + (history[0] ? 10'd1 : 10'd2) || end_age[0] == '1);
        end else begin
            assert (10'(since_reset) + 10'd1 >= 10'(2 * written) || since_reset == '1);
        end
        for (int i = 1; i < ENDS; i++) begin
            if (end_valid[i]) begin
                assert (end_valid[i-1]);
                assert (end_age[i] == '1 || 10'(end_age[i]) >= 10'(end_age[i-1]) + 10'(2 * WORDS));
            end
        end
    end

endmodule
