// Error list timing at the ring's writes

module list_timing
    import rs_gf_pkg::*;
#(
    parameter bit PROVE = 1'b0
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            write_strobe,
    input  logic            err_valid,
    output logic            armed,
    output logic [6:0]      written,
    output logic            written_before,
    output logic            codeword_end,
    output logic [2:0]      end_valid,
    output logic [2:0][8:0] end_age
);

    // The list latency of betio_lane with 15 key-equation elements, counted from the last word's write
    localparam int LIST_AGE = SYNDROME_LATENCY + kes_latency(15) + CHIEN_LATENCY;
    localparam int WORDS = 88;

    // Count the words of each codeword at the writes, and age the last three codeword ends. Each age is 1 in
    // the cycle after the end's write and stops at 511. Nothing is checked before the first reset.
    assign codeword_end = write_strobe & (written == 7'(WORDS - 1));

    logic reset_seen = 1'b0;

    assign armed = reset_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
            written <= '0;
            written_before <= 1'b0;
            end_valid <= '0;
            end_age <= '0;
        end else begin
            written_before <= write_strobe;
            if (codeword_end) begin
                written <= '0;
            end else if (write_strobe) begin
                written <= written + 7'd1;
            end
            for (int i = 0; i < 3; i++) begin
                if (end_age[i] != '1) begin
                    end_age[i] <= end_age[i] + 9'd1;
                end
            end
            if (codeword_end) begin
                end_valid <= {end_valid[1:0], 1'b1};
                end_age[0] <= 9'd1;
                for (int i = 1; i < 3; i++) begin
                    end_age[i] <= (end_age[i-1] == '1) ? '1 : end_age[i-1] + 9'd1;
                end
            end
        end
    end

    // Words never on consecutive cycles, and each list exactly LIST_AGE cycles after its codeword's last write.
    // The decoder's harness proves this from the first reset on, and the correction's harness assumes it.
    logic timing_kept;

    assign timing_kept = !(write_strobe && written_before)
                       && err_valid == ((end_valid[0] && end_age[0] == 9'(LIST_AGE))
                                     || (end_valid[1] && end_age[1] == 9'(LIST_AGE))
                                     || (end_valid[2] && end_age[2] == 9'(LIST_AGE)));

    always_comb begin
        if (armed) begin
            if (PROVE) begin
                assert (timing_kept);
            end else begin
                assume (timing_kept);
            end
        end
    end

endmodule
