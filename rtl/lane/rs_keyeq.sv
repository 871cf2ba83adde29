// Reed-Solomon key equation

module rs_keyeq
    import rs_gf_pkg::*;
#(
    parameter int KES_PE_COUNT = 15
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         syn_valid,
    input  logic [139:0] syn,
    output logic         kes_valid,
    output logic [79:0]  kes_lambda,
    output logic [69:0]  kes_omega,
    output logic         kes_fail
);

    localparam int PASSES = kes_passes(KES_PE_COUNT);
    localparam int KES_LATENCY = kes_latency(KES_PE_COUNT);
    localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
    localparam int LAST_ROUND = RS_PARITY - 1;
    localparam int LAST_STEP = RS_T - 1;

    gf_t                  value [KES_SLOTS];
    gf_t                  companion [KES_SLOTS];
    gf_t                  initial_value [KES_SLOTS];
    gf_t                  operand_value [KES_SLOTS];
    gf_t                  operand_companion [KES_SLOTS];
    gf_t                  pe_value [KES_PE_COUNT];
    gf_t                  pe_companion [KES_PE_COUNT];
    gf_t                  syndrome_low [RS_T];
    gf_t                  locator [RS_T+1];
    gf_t                  scale;
    gf_t                  reference_inverse;
    gf_t                  norm;
    gf_t                  conjugate;
    logic                 length_change;
    logic [3:0]           length;
    logic [3:0]           round;
    logic [PASS_BITS-1:0] pass;
    logic                 scaling;
    logic                 passing;
    logic                 finishing;
    logic                 evaluating;
    logic                 last_pass;
    logic [3:0]           locator_degree;
    logic                 syndrome_clk;
    logic                 locator_clk;

    // Slots 0..13 start as S0..S13 and slot 14 as the locator 1. Every round shifts the
    // array down one slot, so the discrepancies shrink from the bottom while the locator
    // grows above them: slot 0 holds the next discrepancy, and after 14 rounds slot j
    // holds lambda_j.
    for (genvar n = 0; n < KES_SLOTS; n++) begin : g_initial
        if (n < RS_PARITY) begin : g_syndrome
            assign initial_value[n] = syn[GF_BITS*n+:GF_BITS];
        end else begin : g_one
            assign initial_value[n] = 10'h001;
        end
    end

    assign last_pass = pass == PASS_BITS'(PASSES - 1);

    // Shift the slots down by one: a = value of the next slot, b = own companion.
    // The slot just under the locator has no companion term, and in the evaluator
    // steps the top evaluator slot takes no carry from the slot above it.
    for (genvar n = 0; n < KES_SLOTS; n++) begin : g_operand
        if (n + 1 < KES_SLOTS) begin : g_below
            assign operand_value[n] = (evaluating && n == RS_T - 1) ? '0 : value[n+1];
        end else begin : g_top
            assign operand_value[n] = '0;
        end

        if (n < RS_PARITY) begin : g_boundary
            assign operand_companion[n] = (passing && round == 4'(LAST_ROUND - n)) ? '0 : companion[n];
        end else begin : g_locator
            assign operand_companion[n] = companion[n];
        end
    end

    // Processing elements: a + scale b, one slot each per pass
    for (genvar p = 0; p < KES_PE_COUNT; p++) begin : g_pe
        gf_t choice_value [PASSES];
        gf_t choice_companion [PASSES];
        gf_t a;
        gf_t b;

        for (genvar q = 0; q < PASSES; q++) begin : g_choice
            if (q * KES_PE_COUNT + p < KES_SLOTS) begin : g_slot
                assign choice_value[q] = operand_value[q*KES_PE_COUNT+p];
                assign choice_companion[q] = operand_companion[q*KES_PE_COUNT+p];
            end else begin : g_idle
                assign choice_value[q] = '0;
                assign choice_companion[q] = '0;
            end
        end

        if (PASSES > 1) begin : g_select
            assign a = choice_value[pass];
            assign b = choice_companion[pass];
        end else begin : g_direct
            assign a = choice_value[0];
            assign b = choice_companion[0];
        end

        assign pe_value[p] = a ^ gf_mul(scale, b);
        assign pe_companion[p] = length_change ? a : b;
    end

    // Slot registers, one clock gate for each pass group
    for (genvar q = 0; q < PASSES; q++) begin : g_group
        localparam int FIRST = q * KES_PE_COUNT;
        localparam int LAST = (FIRST + KES_PE_COUNT < KES_SLOTS) ? FIRST + KES_PE_COUNT - 1 : KES_SLOTS - 1;

        logic enable;
        logic group_clk;

        assign enable = syn_valid
                      | (passing & pass == PASS_BITS'(q))
                      | ((q == 0) & (finishing | evaluating));

        clock_gate u_group_gate (
            .clk       (clk),
            .enable    (enable),
            .test_mode (test_mode),
            .gated_clk (group_clk)
        );

        for (genvar n = FIRST; n <= LAST; n++) begin : g_slot
            always_ff @(posedge group_clk) begin
                if (syn_valid) begin
                    value[n] <= initial_value[n];
                    companion[n] <= initial_value[n];
                end else begin
                    value[n] <= pe_value[n-FIRST];
                    if (finishing && n < RS_T) begin
                        companion[n] <= syndrome_low[RS_T-1-n];
                    end else begin
                        companion[n] <= pe_companion[n-FIRST];
                    end
                end
            end
        end
    end

    // Keep S0..S6 for the evaluator
    clock_gate u_syndrome_gate (
        .clk       (clk),
        .enable    (syn_valid),
        .test_mode (test_mode),
        .gated_clk (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
        for (int i = 0; i < RS_T; i++) begin
            syndrome_low[i] <= syn[GF_BITS*i+:GF_BITS];
        end
    end

    // Sequence: a scale cycle and the passes of each round, the finishing cycle, the evaluator steps
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scaling <= 1'b0;
            passing <= 1'b0;
            finishing <= 1'b0;
            evaluating <= 1'b0;
            kes_valid <= 1'b0;
            round <= '0;
            pass <= '0;
        end else begin
            kes_valid <= 1'b0;
            if (syn_valid) begin
                scaling <= 1'b1;
                passing <= 1'b0;
                finishing <= 1'b0;
                evaluating <= 1'b0;
                round <= '0;
                pass <= '0;
            end else if (scaling) begin
                scaling <= 1'b0;
                passing <= 1'b1;
            end else if (passing) begin
                if (last_pass) begin
                    passing <= 1'b0;
                    pass <= '0;
                    round <= round + 4'd1;
                    if (round == 4'(LAST_ROUND)) begin
                        finishing <= 1'b1;
                    end else begin
                        scaling <= 1'b1;
                    end
                end else begin
                    pass <= pass + PASS_BITS'(1);
                end
            end else if (finishing) begin
                finishing <= 1'b0;
                evaluating <= 1'b1;
                round <= '0;
            end else if (evaluating) begin
                round <= round + 4'd1;
                if (round == 4'(LAST_STEP)) begin
                    evaluating <= 1'b0;
                    kes_valid <= 1'b1;
                end
            end
        end
    end

    // Scale cycle: delta / gamma with gamma the discrepancy of the last length change,
    // and the first half of the inverse of delta in case this round changes the length.
    // The evaluator steps then run Horner's rule over lambda_6 .. lambda_0 in slots 0..6;
    // the locator terms left in those slots shift out within the seven steps.
    always_ff @(posedge clk) begin
        if (syn_valid) begin
            reference_inverse <= 10'h001;
            length <= '0;
            length_change <= 1'b0;
        end else if (scaling) begin
            scale <= gf_mul(value[0], reference_inverse);
            length_change <= value[0] != '0 && {length, 1'b0} <= {1'b0, round};
            conjugate <= gf_apply(value[0], CONJUGATE);
            norm <= gf_mul(value[0], gf_apply(value[0], CONJUGATE));
        end else if (passing && last_pass) begin
            if (length_change) begin
                reference_inverse <= gf_mul(conjugate, gf_subfield_inverse(norm));
                length <= round + 4'd1 - length;
            end
        end else if (finishing) begin
            scale <= value[RS_T-1];
            length_change <= 1'b0;
        end else if (evaluating && round != 4'(LAST_STEP)) begin
            scale <= locator[3'(RS_T - 2) - round[2:0]];
        end
    end

    // Degree of the whole locator, to check it against the register length
    always_comb begin
        locator_degree = '0;
        for (int n = 0; n < KES_SLOTS; n++) begin
            if (value[n] != '0) begin
                locator_degree = 4'(n);
            end
        end
    end

    clock_gate u_locator_gate (
        .clk       (clk),
        .enable    (finishing),
        .test_mode (test_mode),
        .gated_clk (locator_clk)
    );

    always_ff @(posedge locator_clk) begin
        for (int j = 0; j <= RS_T; j++) begin
            locator[j] <= value[j];
        end
        kes_fail <= length > 4'(RS_T) || locator_degree != length;
    end

    // Evaluator slot n holds omega_(6-n)
    always_comb begin
        for (int j = 0; j <= RS_T; j++) begin
            kes_lambda[GF_BITS*j+:GF_BITS] = locator[j];
        end
        for (int i = 0; i < RS_T; i++) begin
            kes_omega[GF_BITS*i+:GF_BITS] = value[RS_T-1-i];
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

    // Check the codeword spacing
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(syn_valid && (scaling | passing | finishing | evaluating)))
        else $error("rs_keyeq: syndromes arrived while the key equation was busy");

endmodule
