// Key equation with its scale gate and with the gate held open, side by side

module keyeq_scale_pair
    import rs_gf_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         syn_valid,
    input  logic [139:0] syn
);

    logic        gated_valid;
    logic        open_valid;
    logic [79:0] gated_lambda;
    logic [79:0] open_lambda;
    logic [69:0] gated_omega;
    logic [69:0] open_omega;
    logic        gated_fail;
    logic        open_fail;

    rs_keyeq u_gated (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .syn_valid  (syn_valid),
        .syn        (syn),
        .kes_valid  (gated_valid),
        .kes_lambda (gated_lambda),
        .kes_omega  (gated_omega),
        .kes_fail   (gated_fail)
    );

    rs_keyeq_open u_open (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .syn_valid  (syn_valid),
        .syn        (syn),
        .kes_valid  (open_valid),
        .kes_lambda (open_lambda),
        .kes_omega  (open_omega),
        .kes_fail   (open_fail)
    );

    // Start from any pair of states that agree as below, with every input free but test_mode, which is low in
    // operation. The first cycle takes the agreement as given, and every later one must show it.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        assume (!test_mode);
    end

`define AGREE(condition) if (!started) assume (condition); else agree = agree & (condition);
`define SAME(name) `AGREE(u_gated.name == u_open.name)

    // Check every agreement as one property, which reachability proves several times faster than each alone
    logic agree;

    always_comb begin
        agree = 1'b1;

        // Outputs: the evaluator is read only with kes_valid
        `AGREE(gated_valid == open_valid)
        `AGREE(gated_lambda == open_lambda)
        `AGREE(gated_fail == open_fail)
        if (gated_valid) begin
            `AGREE(gated_omega == open_omega)
        end

        // Sequence and the registers behind the other gates, with one pass a round as the lane's 15 PEs give
        `SAME(scaling)
        `SAME(passing)
        `SAME(finishing)
        `SAME(evaluating)
        `SAME(round)
        `SAME(pass)
        `SAME(length_change)
        `SAME(length)
        `SAME(reference_inverse)
        `SAME(norm)
        `SAME(conjugate)
        `SAME(locator)
        `SAME(syndrome_low)
        `SAME(companion)
        `AGREE(u_gated.pass == '0)
        `AGREE(3'(u_gated.scaling) + 3'(u_gated.passing) + 3'(u_gated.finishing) + 3'(u_gated.evaluating) <= 3'd1)
        `AGREE(!u_gated.evaluating || (!u_gated.length_change && u_gated.round < 4'(RS_T)))

        // The scale agrees wherever a pass or an evaluator step reads it. Held open, it also loads in the
        // last pass, which the finishing cycle reads into every slot.
        if (u_gated.passing || u_gated.evaluating) begin
            `SAME(scale)
        end

        // Every slot agrees up to the finishing cycle. Each evaluator step then shifts one more agreeing
        // slot in from slot 6, which takes no carry from above, so that slots 0 to 6 agree at kes_valid.
        if (u_gated.scaling || u_gated.passing || u_gated.finishing) begin
            `SAME(value)
        end
        for (int n = 0; n < RS_T; n++) begin
            if ((u_gated.evaluating && n + int'(u_gated.round) >= RS_T) || u_gated.kes_valid) begin
                `SAME(value[n])
            end
        end

        if (started) begin
            assert (agree);
        end
    end

endmodule
