// Reed-Solomon syndromes

module rs_syndrome
    import rs_gf_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         sw_valid,
    input  logic [59:0]  sw_data,
    input  logic         sw_first,
    input  logic         sw_last,
    input  logic         sw_locked,
    output logic         syn_valid,
    output logic [139:0] syn,
    output logic         syn_zero,
    output logic         syn_locked
);

    logic [29:0] symbols_low;
    logic [29:0] symbols_high;
    logic        first_half;
    logic        second_half;
    logic        last_first_half;
    logic        last_second_half;
    logic        codeword_start;
    logic        codeword_locked;
    logic        accumulator_zero;
    logic        capture;
    logic        accumulate;
    logic        accumulate_clk;
    logic        capture_clk;
    gf_t         accumulator [RS_PARITY];
    gf_t         feedback [RS_PARITY];
    gf_t         accumulator_next [RS_PARITY];

    // Take the lower three symbols of a word, then its upper three. Both registers
    // load every cycle and are read only in the two cycles after a valid word.
    always_ff @(posedge clk) begin
        symbols_high <= sw_data[59:30];
        symbols_low <= first_half ? symbols_high : sw_data[29:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_half <= 1'b0;
            second_half <= 1'b0;
            codeword_start <= 1'b0;
            last_first_half <= 1'b0;
            last_second_half <= 1'b0;
            capture <= 1'b0;
        end else begin
            first_half <= sw_valid;
            second_half <= first_half;
            codeword_start <= sw_valid & sw_first;
            last_first_half <= sw_valid & sw_last;
            last_second_half <= last_first_half;
            capture <= last_second_half;
        end
    end

    always_ff @(posedge clk) begin
        if (sw_valid && sw_last) begin
            codeword_locked <= sw_locked;
        end
    end

    // Horner steps of three symbols, a = alpha^i: S <- S a^3 + c0 a^2 + c1 a + c2
    for (genvar i = 0; i < RS_PARITY; i++) begin : g_horner
        localparam gf_matrix_t FEEDBACK_MATRIX = gf_alpha_matrix(3 * i);
        localparam gf_matrix_t FIRST_MATRIX = gf_alpha_matrix(2 * i);
        localparam gf_matrix_t SECOND_MATRIX = gf_alpha_matrix(i);

        assign feedback[i] = codeword_start ? '0 : accumulator[i];
        assign accumulator_next[i] = gf_apply(feedback[i], FEEDBACK_MATRIX)
                                   ^ gf_apply(symbols_low[9:0], FIRST_MATRIX)
                                   ^ gf_apply(symbols_low[19:10], SECOND_MATRIX)
                                   ^ symbols_low[29:20];
    end

    // Gate the accumulators while no word is in the step
    assign accumulate = first_half | second_half;

    clock_gate u_accumulate_gate (
        .clk       (clk),
        .enable    (accumulate),
        .test_mode (test_mode),
        .gated_clk (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        accumulator <= accumulator_next;
    end

    always_comb begin
        accumulator_zero = 1'b1;
        for (int i = 0; i < RS_PARITY; i++) begin
            accumulator_zero = accumulator_zero & (accumulator[i] == '0);
        end
    end

    // Capture the finished syndromes once per codeword
    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        for (int i = 0; i < RS_PARITY; i++) begin
            syn[GF_BITS*i+:GF_BITS] <= accumulator[i];
        end
        syn_zero <= accumulator_zero;
        syn_locked <= codeword_locked;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            syn_valid <= 1'b0;
        end else begin
            syn_valid <= capture;
        end
    end

    // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
    localparam logic [15:0] CHECK_MARK = 16'hA5C3;

    logic [15:0] check_mark;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_mark <= CHECK_MARK;
        end
    end

    // Check the word spacing
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(sw_valid && first_half))
        else $error("rs_syndrome: words on consecutive cycles");

endmodule
