// Error list timing of betio_lane's decoder

module decoder_lists
    import rs_gf_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] phy_data,
    input  logic        phy_valid,
    input  logic [63:0] time_bus,
    input  logic        rec_credit,
    input  logic        cfg_enable,
    input  logic [7:0]  cfg_nvme_type
);

    localparam int WORDS = 88;

    betio_lane u_lane (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .test_mode              (1'b0),
        .scan_in                (4'd0),
        .scan_out               (),
        .phy_data               (phy_data),
        .phy_valid              (phy_valid),
        .time_bus               (time_bus),
        .rec_data               (),
        .rec_valid              (),
        .rec_credit             (rec_credit),
        .rec_stamp              (),
        .cfg_enable             (cfg_enable),
        .cfg_nvme_type          (cfg_nvme_type),
        .stat_lock              (),
        .stat_lock_loss         (),
        .stat_cw_corrected      (),
        .stat_cw_uncorrectable  (),
        .stat_symbols_corrected (),
        .stat_frame             (),
        .stat_crc_error         (),
        .stat_block_error       (),
        .stat_rec_drop          ()
    );

    // Codeword ends at the ring's writes, and the lists' timing to prove
    logic            armed;
    logic [6:0]      written;
    logic            written_before;
    logic            codeword_end;
    logic [2:0]      end_valid;
    logic [2:0][8:0] end_age;

    list_timing #(
        .PROVE (1'b1)
    ) u_timing (
        .clk            (clk),
        .rst_n          (u_lane.reset_n),
        .write_strobe   (u_lane.write_strobe),
        .err_valid      (u_lane.err_valid),
        .armed          (armed),
        .written        (written),
        .written_before (written_before),
        .codeword_end   (codeword_end),
        .end_valid      (end_valid),
        .end_age        (end_age)
    );

    // Age the last codeword end at the gearbox, locked or not
    logic [8:0] since_last;

    always_ff @(posedge clk) begin
        if (!u_lane.reset_n) begin
            since_last <= '1;
        end else if (u_lane.u_gearbox.sw_valid && u_lane.u_gearbox.sw_last) begin
            since_last <= 9'd1;
        end else if (since_last != '1) begin
            since_last <= since_last + 9'd1;
        end
    end

    // Words of the codeword at the gearbox that left before this cycle
    logic [6:0] words_out;

    assign words_out = (u_lane.u_gearbox.word_index == '0 && u_lane.u_gearbox.sw_valid) ? 7'(WORDS - 1)
                     : u_lane.u_gearbox.word_index - 7'(u_lane.u_gearbox.sw_valid);

    // Banks of the last two ends in the error search
    logic       first_bank;
    logic       second_bank;
    logic [8:0] first_age;
    logic [8:0] second_age;

    assign first_age = end_age[0];
    assign second_age = end_age[1];
    assign first_bank = u_lane.u_chien.search_bank;
    assign second_bank = (end_valid[0] && first_age >= 9'd42) ? ~u_lane.u_chien.search_bank : u_lane.u_chien.search_bank;

    always_comb if (armed) begin
        // Gearbox: whole codewords of 88 words, each word at most every other cycle
        assert (u_lane.u_gearbox.word_index < 7'(WORDS));
        assert (u_lane.u_gearbox.last_word == (u_lane.u_gearbox.word_index == 7'(WORDS - 1)));
        if (u_lane.u_gearbox.sw_valid) begin
            assert (u_lane.u_gearbox.sw_last == (u_lane.u_gearbox.word_index == '0));
            assert (u_lane.u_gearbox.sw_locked == u_lane.u_gearbox.codeword_decode);
        end
        assert (written == (u_lane.u_gearbox.codeword_decode ? words_out : '0));
        assert (!(written_before && u_lane.u_gearbox.sw_valid));
        assert (since_last == '1 || 10'(since_last) >= 10'(2 * words_out) + (u_lane.u_gearbox.sw_valid ? 10'd2 : 10'd1));

        // Locked ends against all ends
        if (end_valid[0]) begin
            assert (first_age == since_last || first_age == '1 || 10'(first_age) >= 10'(since_last) + 10'(2 * WORDS));
        end
        for (int i = 1; i < 3; i++) begin
            if (end_valid[i]) begin
                assert (end_valid[i-1]);
                assert (end_age[i] == '1 || 10'(end_age[i]) >= 10'(end_age[i-1]) + 10'(2 * WORDS));
            end
        end

        // Syndromes: four cycles after the last word, flagged when the codeword is decoded
        assert (u_lane.u_syndrome.last_first_half == (since_last == 9'd1));
        assert (u_lane.u_syndrome.last_second_half == (since_last == 9'd2));
        assert (u_lane.u_syndrome.capture == (since_last == 9'd3));
        assert (u_lane.u_syndrome.syn_valid == (since_last == 9'd4));
        if (since_last >= 9'd1 && since_last <= 9'd3) begin
            assert (u_lane.u_syndrome.codeword_locked == (end_valid[0] && first_age == since_last));
        end
        if (since_last == 9'd4) begin
            assert (u_lane.u_syndrome.syn_locked == (end_valid[0] && first_age == 9'd4));
        end

        // Key equation: a scale and a pass cycle for each of 14 rounds, a finishing cycle and 7 evaluator steps
        assert (u_lane.u_keyeq.pass == '0);
        assert (u_lane.u_keyeq.scaling == (end_valid[0] && first_age >= 9'd5 && first_age <= 9'd31 && first_age[0]));
        assert (u_lane.u_keyeq.passing == (end_valid[0] && first_age >= 9'd6 && first_age <= 9'd32 && !first_age[0]));
        assert (u_lane.u_keyeq.finishing == (end_valid[0] && first_age == 9'd33));
        assert (u_lane.u_keyeq.evaluating == (end_valid[0] && first_age >= 9'd34 && first_age <= 9'd40));
        if (u_lane.u_keyeq.scaling || u_lane.u_keyeq.passing) begin
            assert (u_lane.u_keyeq.round == 4'((first_age - 9'd5) >> 1));
        end
        if (u_lane.u_keyeq.evaluating) begin
            assert (u_lane.u_keyeq.round == 4'(first_age - 9'd34));
        end
        assert (u_lane.u_keyeq.kes_valid == (end_valid[0] && first_age == 9'd41));

        // Error search: each list in its own bank, released when the bank's timer runs out
        for (int b = 0; b < 2; b++) begin
            assert (u_lane.u_chien.bank_active[b]
                    == ((end_valid[0] && first_age >= 9'd42 && first_age <= 9'd227 && first_bank == 1'(b))
                        || (end_valid[1] && second_age >= 9'd42 && second_age <= 9'd227 && second_bank == 1'(b))));
            assert (u_lane.u_chien.bank_finish[b]
                    == ((end_valid[0] && first_age == 9'd227 && first_bank == 1'(b))
                        || (end_valid[1] && second_age == 9'd227 && second_bank == 1'(b))));
        end
        if (end_valid[0] && first_age >= 9'd42 && first_age <= 9'd227) begin
            assert (u_lane.u_chien.bank_timer[first_bank] == 8'(first_age - 9'd41));
        end
        if (end_valid[1] && second_age >= 9'd42 && second_age <= 9'd227) begin
            assert (u_lane.u_chien.bank_timer[second_bank] == 8'(second_age - 9'd41));
        end
    end

endmodule
