// Reed-Solomon Chien search and Forney values

module rs_chien
    import rs_gf_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        kes_valid,
    input  logic [79:0] kes_lambda,
    input  logic [69:0] kes_omega,
    input  logic        kes_fail,
    output logic        err_valid,
    output logic [2:0]  err_count,
    output logic [69:0] err_pos,
    output logic [69:0] err_val,
    output logic        err_ok
);

    localparam int LANES = 3;
    localparam int GROUPS = RS_LENGTH / LANES;
    localparam int LAST_GROUP = GROUPS - 1;
    localparam int RELEASE_TIME = CHIEN_LATENCY - 1;
    localparam int ENTRIES = RS_T;

    // Search registers
    gf_t        locator_term [1:RS_T];
    gf_t        evaluator_term [1:RS_T-1];
    gf_t        locator_constant;
    gf_t        evaluator_constant;
    logic       search_active;
    logic [7:0] group;
    logic [9:0] search_position;
    logic       search_bank;
    logic       search_clk;
    logic       constant_clk;

    // Evaluation pipeline
    gf_t        lane_locator [LANES][1:RS_T];
    gf_t        lane_evaluator [LANES][1:RS_T-1];
    logic       sum_valid;
    logic       sum_bank;
    logic [9:0] sum_position;
    gf_t        sum_even [LANES];
    gf_t        sum_odd [LANES];
    gf_t        sum_low [LANES];
    gf_t        sum_high [LANES];
    logic       root_bank;
    logic [9:0] root_position [LANES];
    logic       root_take [LANES];
    logic       root_bad [LANES];
    gf_t        root_evaluator [LANES];
    gf_t        root_derivative [LANES];

    // Error lists, one bank per codeword in flight. Slot and next pointers are one-hot over
    // the entries and run from the top entry down; zero means past entry 0.
    logic               bank_active [2];
    logic               bank_finish [2];
    logic [7:0]         bank_timer [2];
    logic [2:0]         bank_degree [2];
    logic [ENTRIES-1:0] bank_used [2];
    logic               bank_fail [2];
    logic               bank_bad [2];
    logic [ENTRIES-1:0] bank_slot [2];
    logic [ENTRIES-1:0] bank_next [2];
    logic [9:0]         entry_position [2][ENTRIES];
    gf_t                entry_value [2][ENTRIES];
    gf_t                entry_derivative [2][ENTRIES];
    logic               oldest_bank;

    // Insertion of the roots found in one group
    logic [ENTRIES-1:0] fill_slot;
    logic [ENTRIES-1:0] lane_slot [LANES];
    logic [ENTRIES-1:0] fill_next;
    logic               fill_any;
    logic               fill_bad;
    logic               insert [ENTRIES];
    logic [9:0]         insert_position [ENTRIES];
    gf_t                insert_value [ENTRIES];
    gf_t                insert_derivative [ENTRIES];

    // Error-value pipeline
    logic               issue;
    logic               divide_valid [1:3];
    logic               divide_bank [1:3];
    logic [ENTRIES-1:0] divide_entry [1:3];
    gf_t                next_derivative;
    gf_t                next_value;
    gf_t                divide_derivative;
    gf_t                divide_conjugate;
    gf_t                divide_evaluator;
    gf_t                divide_inverse;
    gf_t                divide_scaled;
    gf_t                divide_value;

    // Release of a finished list
    logic               release_now;
    logic               release_bank;
    logic               release_ok;
    logic               release_clk;
    logic               new_bank;
    logic               locator_zero;
    logic [2:0]         locator_degree;
    logic [ENTRIES-1:0] start_slot;
    logic [ENTRIES-1:0] start_used;

    assign new_bank = ~search_bank;

    always_comb begin
        locator_zero = 1'b1;
        locator_degree = '0;
        for (int j = 0; j <= RS_T; j++) begin
            if (kes_lambda[GF_BITS*j+:GF_BITS] != '0) begin
                locator_zero = 1'b0;
                locator_degree = 3'(j);
            end
        end
    end

    // First root goes to entry degree - 1, and entries below the degree are released
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            start_slot[e] = locator_degree == 3'(e + 1);
            start_used[e] = locator_degree > 3'(e);
        end
    end

    // Step the terms from X^-1 = alpha^0 downward: position 527 first
    clock_gate u_search_gate (
        .clk       (clk),
        .enable    (kes_valid | search_active),
        .test_mode (test_mode),
        .gated_clk (search_clk)
    );

    for (genvar j = 1; j <= RS_T; j++) begin : g_locator_term
        localparam gf_matrix_t STEP_MATRIX = gf_alpha_matrix(-LANES * j);

        always_ff @(posedge search_clk) begin
            if (kes_valid) begin
                locator_term[j] <= kes_lambda[GF_BITS*j+:GF_BITS];
            end else begin
                locator_term[j] <= gf_apply(locator_term[j], STEP_MATRIX);
            end
        end
    end

    for (genvar i = 1; i < RS_T; i++) begin : g_evaluator_term
        localparam gf_matrix_t STEP_MATRIX = gf_alpha_matrix(-LANES * i);

        always_ff @(posedge search_clk) begin
            if (kes_valid) begin
                evaluator_term[i] <= kes_omega[GF_BITS*i+:GF_BITS];
            end else begin
                evaluator_term[i] <= gf_apply(evaluator_term[i], STEP_MATRIX);
            end
        end
    end

    clock_gate u_constant_gate (
        .clk       (clk),
        .enable    (kes_valid),
        .test_mode (test_mode),
        .gated_clk (constant_clk)
    );

    always_ff @(posedge constant_clk) begin
        locator_constant <= kes_lambda[GF_BITS-1:0];
        evaluator_constant <= kes_omega[GF_BITS-1:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            search_active <= 1'b0;
            search_bank <= 1'b0;
        end else if (kes_valid) begin
            search_active <= 1'b1;
            search_bank <= new_bank;
        end else if (search_active && group == 8'(LAST_GROUP)) begin
            search_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (kes_valid) begin
            group <= '0;
            search_position <= 10'(RS_LENGTH - 1);
        end else begin
            group <= group + 8'd1;
            search_position <= search_position - 10'(LANES);
        end
    end

    // Lane l sees X^-1 = alpha^-(3g + l)
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        for (genvar j = 1; j <= RS_T; j++) begin : g_locator
            localparam gf_matrix_t LANE_MATRIX = gf_alpha_matrix(-l * j);
            assign lane_locator[l][j] = gf_apply(locator_term[j], LANE_MATRIX);
        end
        for (genvar i = 1; i < RS_T; i++) begin : g_evaluator
            localparam gf_matrix_t LANE_MATRIX = gf_alpha_matrix(-l * i);
            assign lane_evaluator[l][i] = gf_apply(evaluator_term[i], LANE_MATRIX);
        end
    end

    // Sum four terms a stage: even and odd locator halves, evaluator halves
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            sum_even[l] <= locator_constant ^ lane_locator[l][2] ^ lane_locator[l][4] ^ lane_locator[l][6];
            sum_odd[l] <= lane_locator[l][1] ^ lane_locator[l][3] ^ lane_locator[l][5] ^ lane_locator[l][7];
            sum_low[l] <= evaluator_constant ^ lane_evaluator[l][1] ^ lane_evaluator[l][2] ^ lane_evaluator[l][3];
            sum_high[l] <= lane_evaluator[l][4] ^ lane_evaluator[l][5] ^ lane_evaluator[l][6];
        end
        sum_bank <= search_bank;
        sum_position <= search_position;
        root_bank <= sum_bank;
    end

    // A root where the halves cancel; the odd half is X^-1 Lambda'(X^-1)
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            root_position[l] <= sum_position - 10'(l);
            root_bad[l] <= (sum_low[l] ^ sum_high[l]) == '0 || sum_odd[l] == '0;
            root_evaluator[l] <= sum_low[l] ^ sum_high[l];
            root_derivative[l] <= sum_odd[l];
        end
    end

    // Decide the roots a stage ahead of the list, so that filling it is a short step
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            for (int l = 0; l < LANES; l++) begin
                root_take[l] <= 1'b0;
            end
        end else begin
            sum_valid <= search_active;
            for (int l = 0; l < LANES; l++) begin
                root_take[l] <= sum_valid & ~bank_fail[sum_bank] & (sum_even[l] == sum_odd[l]);
            end
        end
    end

    // Place roots from the top entry down, so the list ends in ascending position. Each
    // lane takes the bank's next free slot less one for every root in a lower lane.
    assign fill_slot = bank_slot[root_bank];

    always_comb begin
        fill_next = fill_slot;
        fill_any = 1'b0;
        fill_bad = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            lane_slot[l] = root_take[l] ? fill_next : '0;
            if (root_take[l]) begin
                fill_any = 1'b1;
                if (root_bad[l] || fill_next == '0) begin
                    fill_bad = 1'b1;
                end
                fill_next = fill_next >> 1;
            end
        end
        for (int e = 0; e < ENTRIES; e++) begin
            insert[e] = 1'b0;
            insert_position[e] = '0;
            insert_value[e] = '0;
            insert_derivative[e] = '0;
            for (int l = 0; l < LANES; l++) begin
                insert[e] = insert[e] | lane_slot[l][e];
                insert_position[e] = insert_position[e] | (root_position[l] & {10{lane_slot[l][e]}});
                insert_value[e] = insert_value[e] | (root_evaluator[l] & {GF_BITS{lane_slot[l][e]}});
                insert_derivative[e] = insert_derivative[e] | (root_derivative[l] & {GF_BITS{lane_slot[l][e]}});
            end
        end
    end

    // Serve the older list first; the younger waits for its release
    assign issue = bank_active[oldest_bank] & (bank_next[oldest_bank] != bank_slot[oldest_bank]);

    assign release_now = bank_finish[0] | bank_finish[1];
    assign release_bank = bank_finish[1];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic load;
        logic serve;
        logic fill;

        assign load = kes_valid & (new_bank == 1'(b));
        assign serve = issue & (oldest_bank == 1'(b));
        assign fill = fill_any & (root_bank == 1'(b));

        // Flag the release a cycle ahead, from the timer
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_active[b] <= 1'b0;
                bank_finish[b] <= 1'b0;
            end else begin
                if (load) begin
                    bank_active[b] <= 1'b1;
                end else if (bank_finish[b]) begin
                    bank_active[b] <= 1'b0;
                end
                bank_finish[b] <= bank_active[b] & ~load & (bank_timer[b] == 8'(RELEASE_TIME - 1));
            end
        end

        always_ff @(posedge clk) begin
            if (load) begin
                bank_timer[b] <= 8'd1;
                bank_degree[b] <= locator_degree;
                bank_used[b] <= start_used;
                bank_fail[b] <= kes_fail | locator_zero;
                bank_bad[b] <= 1'b0;
                bank_slot[b] <= start_slot;
                bank_next[b] <= start_slot;
            end else begin
                bank_timer[b] <= bank_timer[b] + 8'd1;
                if (fill) begin
                    bank_slot[b] <= fill_next;
                    bank_bad[b] <= bank_bad[b] | fill_bad;
                end
                if (serve) begin
                    bank_next[b] <= bank_next[b] >> 1;
                end
            end
        end

        for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
            always_ff @(posedge clk) begin
                if (fill && insert[e]) begin
                    entry_position[b][e] <= insert_position[e];
                    entry_value[b][e] <= insert_value[e];
                    entry_derivative[b][e] <= insert_derivative[e];
                end else if (divide_valid[3] && divide_bank[3] == 1'(b) && divide_entry[3][e]) begin
                    entry_value[b][e] <= divide_value;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            oldest_bank <= 1'b0;
        end else if (release_now) begin
            oldest_bank <= ~release_bank;
        end else if (kes_valid && !bank_active[search_bank]) begin
            oldest_bank <= new_bank;
        end
    end

    // Read the entry under the next pointer of the older list
    always_comb begin
        next_derivative = '0;
        next_value = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            next_derivative = next_derivative | (entry_derivative[oldest_bank][e] & {GF_BITS{bank_next[oldest_bank][e]}});
            next_value = next_value | (entry_value[oldest_bank][e] & {GF_BITS{bank_next[oldest_bank][e]}});
        end
    end

    // Error value Omega(X^-1) / (X^-1 Lambda'(X^-1)) for y the odd half: omega y^32 times
    // the subfield inverse of the norm y^33. The conjugate y^32 is taken with the read and
    // the inverse with the norm, which leaves one product for the last stage.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 1; s <= 3; s++) begin
                divide_valid[s] <= 1'b0;
            end
        end else begin
            divide_valid[1] <= issue;
            for (int s = 2; s <= 3; s++) begin
                divide_valid[s] <= divide_valid[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        divide_bank[1] <= oldest_bank;
        divide_entry[1] <= bank_next[oldest_bank];
        divide_derivative <= next_derivative;
        divide_conjugate <= gf_apply(next_derivative, CONJUGATE);
        divide_evaluator <= next_value;
        divide_inverse <= gf_subfield_inverse(gf_mul(divide_derivative, divide_conjugate));
        divide_scaled <= gf_mul(divide_evaluator, divide_conjugate);
        divide_value <= gf_mul(divide_scaled, divide_inverse);
        for (int s = 2; s <= 3; s++) begin
            divide_bank[s] <= divide_bank[s-1];
            divide_entry[s] <= divide_entry[s-1];
        end
    end

    // Copy the list out, taking a value that arrives on the same cycle. A list without an
    // overflow whose slot pointer has run out holds exactly degree roots.
    assign release_ok = ~bank_fail[release_bank] & ~bank_bad[release_bank] & (bank_slot[release_bank] == '0);

    clock_gate u_release_gate (
        .clk       (clk),
        .enable    (release_now),
        .test_mode (test_mode),
        .gated_clk (release_clk)
    );

    always_ff @(posedge release_clk) begin
        err_ok <= release_ok;
        err_count <= release_ok ? bank_degree[release_bank] : '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (release_ok && bank_used[release_bank][e]) begin
                err_pos[GF_BITS*e+:GF_BITS] <= entry_position[release_bank][e];
                if (divide_valid[3] && divide_bank[3] == release_bank && divide_entry[3][e]) begin
                    err_val[GF_BITS*e+:GF_BITS] <= divide_value;
                end else begin
                    err_val[GF_BITS*e+:GF_BITS] <= entry_value[release_bank][e];
                end
            end else begin
                err_pos[GF_BITS*e+:GF_BITS] <= '0;
                err_val[GF_BITS*e+:GF_BITS] <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            err_valid <= 1'b0;
        end else begin
            err_valid <= release_now;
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
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK)
                     !(kes_valid && (bank_active[new_bank] || (search_active && group != 8'(LAST_GROUP)))))
        else $error("rs_chien: key-equation results closer than one codeword apart");

endmodule
