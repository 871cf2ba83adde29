// Codeword hunt and lock

module rs_lock (
    input  logic clk,
    input  logic rst_n,
    input  logic sw_valid,
    input  logic sw_first,
    input  logic sw_last,
    input  logic sw_locked,
    input  logic syn_valid,
    input  logic syn_zero,
    input  logic syn_locked,
    input  logic err_valid,
    input  logic err_ok,
    output logic skip_bit,
    output logic decode,
    output logic stat_lock,
    output logic stat_lock_loss
);

    typedef enum logic [1:0] {
        ROLE_CANDIDATE,
        ROLE_SKIPPED,
        ROLE_DECODED
    } role_t;

    role_t      role;
    logic       next_candidate;
    logic       awaiting;
    logic       awaiting_before;
    logic [1:0] bad_count;
    logic [2:0] outstanding;
    logic [2:0] outstanding_next;
    logic [2:0] stale;

    logic       first_word;
    logic       last_word;
    logic       verdict;
    logic       counted;
    logic       lose;

    assign first_word = sw_valid & sw_first;
    assign last_word = sw_valid & sw_last;
    assign verdict = syn_valid & ~syn_locked & awaiting;

    // Judge only codewords decoded under the present lock. Codewords decoded before a loss
    // can still deliver their verdicts after the next lock, so that many verdicts are passed over.
    assign counted = err_valid & decode & (stale == '0);
    assign lose = counted & ~err_ok & (bad_count == 2'd2);

    // Track decoded codewords that still owe a verdict
    always_comb begin
        outstanding_next = outstanding;
        if (first_word && sw_locked) begin
            outstanding_next = outstanding_next + 3'd1;
        end
        if (err_valid) begin
            outstanding_next = outstanding_next - 3'd1;
        end
    end

    // Step through candidate, skipped and decoded codewords
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            role <= ROLE_CANDIDATE;
            next_candidate <= 1'b1;
            awaiting <= 1'b0;
            awaiting_before <= 1'b0;
            skip_bit <= 1'b0;
            decode <= 1'b0;
            bad_count <= '0;
            outstanding <= '0;
            stale <= '0;
        end else begin
            awaiting_before <= awaiting;
            outstanding <= outstanding_next;

            if (first_word) begin
                if (sw_locked) begin
                    role <= ROLE_DECODED;
                end else if (next_candidate) begin
                    role <= ROLE_CANDIDATE;
                    next_candidate <= 1'b0;
                end else begin
                    role <= ROLE_SKIPPED;
                    next_candidate <= 1'b1;
                end
            end

            if (last_word && role == ROLE_CANDIDATE) begin
                awaiting <= 1'b1;
            end

            if (last_word && role == ROLE_SKIPPED) begin
                skip_bit <= 1'b0;
            end

            if (verdict) begin
                awaiting <= 1'b0;
                if (syn_zero) begin
                    decode <= 1'b1;
                    bad_count <= '0;
                    stale <= outstanding_next;
                end else begin
                    skip_bit <= 1'b1;
                end
            end

            if (err_valid && decode && stale != '0) begin
                stale <= stale - 3'd1;
            end

            if (counted) begin
                if (err_ok) begin
                    bad_count <= '0;
                end else begin
                    bad_count <= bad_count + 2'd1;
                end
            end

            if (lose) begin
                decode <= 1'b0;
                next_candidate <= 1'b1;
                bad_count <= '0;
            end
        end
    end

    // Register the status outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_lock <= 1'b0;
            stat_lock_loss <= 1'b0;
        end else begin
            stat_lock <= decode;
            stat_lock_loss <= lose;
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

    // Check the verdict timing and the counters
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(last_word && role == ROLE_SKIPPED && awaiting_before))
        else $error("rs_lock: candidate verdict arrived after the skipped codeword ended");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(first_word && sw_locked && outstanding == 3'd7))
        else $error("rs_lock: too many decoded codewords in flight");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(err_valid && outstanding == '0 && !(first_word && sw_locked)))
        else $error("rs_lock: error list without a decoded codeword");

endmodule
