// Key equation: every read of the norm and conjugate follows an edge that loaded them

module keyeq_norm_reads (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         syn_valid,
    input  logic [139:0] syn
);

    rs_keyeq u_keyeq (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .syn_valid  (syn_valid),
        .syn        (syn),
        .kes_valid  (),
        .kes_lambda (),
        .kes_omega  (),
        .kes_fail   ()
    );

    // Reset at the first edge from any state, then leave every input free
    logic started = 1'b0;
    logic norm_loaded = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        norm_loaded <= u_keyeq.norm_write;
    end

    // The reference loads from the norm and conjugate only in a pass cycle without new syndromes, so in every such
    // cycle the gated copy holds what a copy loading in every cycle would hold
    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end else begin
            assert (u_keyeq.pass == '0);
            if (u_keyeq.passing && !u_keyeq.scaling && !syn_valid) begin
                assert (norm_loaded);
            end
        end
    end

endmodule
