// Fixed-delay release and correction

module rs_correct #(
    parameter int RELEASE_DELAY = 435
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        write_strobe,
    output logic        read_enable,
    input  logic [59:0] read_data,
    input  logic [3:0]  read_lag,
    input  logic        err_valid,
    input  logic [2:0]  err_count,
    input  logic [69:0] err_pos,
    input  logic [69:0] err_val,
    input  logic        err_ok,
    output logic        cw_valid,
    output logic [59:0] cw_data,
    output logic [2:0]  cw_count,
    output logic        cw_first,
    output logic        cw_uncorrectable,
    output logic [3:0]  cw_lag,
    output logic        stat_cw_corrected,
    output logic        stat_cw_uncorrectable,
    output logic [2:0]  stat_symbols_corrected
);

    // The read is issued two cycles before the release: one for the macro, one for the correction.
    // The write pattern is held as one 3-bit code for every four cycles, since a write never
    // follows a write; a short plain delay line makes up the remainder.
    localparam int READ_DELAY = RELEASE_DELAY - 2;
    localparam int GROUPS = (READ_DELAY - 1) / 4;
    localparam int TAIL = READ_DELAY - 4 * GROUPS;
    localparam int ENTRIES = 7;
    localparam int LAST_WORD = 87;
    localparam int LAST_MESSAGE_WORD = 85;
    localparam int FLUSH_BITS = $clog2(GROUPS + 1);

    // Pattern codes of four cycles, earliest cycle in bit 0
    function automatic logic [2:0] encode_pattern(input logic [3:0] pattern);
        case (pattern)
            4'b0001: encode_pattern = 3'd1;
            4'b0010: encode_pattern = 3'd2;
            4'b0100: encode_pattern = 3'd3;
            4'b1000: encode_pattern = 3'd4;
            4'b0101: encode_pattern = 3'd5;
            4'b1010: encode_pattern = 3'd6;
            4'b1001: encode_pattern = 3'd7;
            default: encode_pattern = 3'd0;
        endcase
    endfunction

    function automatic logic [3:0] decode_pattern(input logic [2:0] code);
        case (code)
            3'd1: decode_pattern = 4'b0001;
            3'd2: decode_pattern = 4'b0010;
            3'd3: decode_pattern = 4'b0100;
            3'd4: decode_pattern = 4'b1000;
            3'd5: decode_pattern = 4'b0101;
            3'd6: decode_pattern = 4'b1010;
            3'd7: decode_pattern = 4'b1001;
            default: decode_pattern = 4'b0000;
        endcase
    endfunction

    logic [1:0]            phase;
    logic [2:0]            pattern_low;
    logic [3:0]            pattern;
    logic [FLUSH_BITS-1:0] flush_count;
    logic                  flushed;
    logic [2:0]            group_code [GROUPS];
    logic                  group_clk;
    logic [3:0]            replay;
    logic [TAIL-1:0]       tail;

    // Collect the writes of each group of four cycles
    assign pattern = {write_strobe, pattern_low};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= '0;
            pattern_low <= '0;
            flush_count <= '0;
        end else begin
            phase <= phase + 2'd1;
            if (phase != 2'd3) begin
                pattern_low[phase] <= write_strobe;
            end
            if (phase == 2'd3 && !flushed) begin
                flush_count <= flush_count + 1'b1;
            end
        end
    end

    // Shift the group codes once every four cycles
    clock_gate u_group_gate (
        .clk       (clk),
        .enable    (phase == 2'd3),
        .test_mode (test_mode),
        .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group_code[0] <= encode_pattern(pattern);
        for (int g = 1; g < GROUPS; g++) begin
            group_code[g] <= group_code[g-1];
        end
    end

    // Replay the oldest group once the line holds no code from before reset
    assign flushed = flush_count == FLUSH_BITS'(GROUPS);
    assign replay = decode_pattern(group_code[GROUPS-1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail <= '0;
        end else begin
            tail[0] <= flushed & replay[phase];
            for (int t = 1; t < TAIL; t++) begin
                tail[t] <= tail[t-1];
            end
        end
    end

    assign read_enable = tail[TAIL-1];

    // Error lists: the active one and the one waiting behind it
    logic                  active_valid;
    logic                  active_ok;
    logic [2:0]            active_count;
    logic [ENTRIES-1:0]    active_used;
    logic [9:0]            active_distance [ENTRIES];
    logic [9:0]            active_value [ENTRIES];
    logic                  waiting_valid;
    logic                  waiting_ok;
    logic [2:0]            waiting_count;
    logic [ENTRIES-1:0]    waiting_used;
    logic [9:0]            waiting_position [ENTRIES];
    logic [9:0]            waiting_value [ENTRIES];
    logic [ENTRIES-1:0]    incoming_used;
    logic                  active_clk;
    logic                  waiting_clk;

    logic [6:0]            word_index;
    logic                  last_read;
    logic                  load_incoming;
    logic                  load_waiting;
    logic                  store_waiting;
    logic                  step_active;

    assign last_read = read_enable & (word_index == 7'(LAST_WORD));

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            incoming_used[e] = err_ok & (3'(e) < err_count);
        end
    end

    // Decide where a new list goes and when the active list moves on
    assign load_waiting = last_read & waiting_valid;
    assign load_incoming = err_valid & (~active_valid | (last_read & ~waiting_valid));
    assign store_waiting = err_valid & ~load_incoming;
    assign step_active = read_enable & ~last_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_valid <= 1'b0;
            waiting_valid <= 1'b0;
            word_index <= '0;
        end else begin
            if (load_incoming | load_waiting) begin
                active_valid <= 1'b1;
            end else if (last_read) begin
                active_valid <= 1'b0;
            end
            if (store_waiting) begin
                waiting_valid <= 1'b1;
            end else if (load_waiting) begin
                waiting_valid <= 1'b0;
            end
            if (last_read) begin
                word_index <= '0;
            end else if (read_enable) begin
                word_index <= word_index + 7'd1;
            end
        end
    end

    clock_gate u_waiting_gate (
        .clk       (clk),
        .enable    (store_waiting),
        .test_mode (test_mode),
        .gated_clk (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
        waiting_ok <= err_ok;
        waiting_count <= err_count;
        waiting_used <= incoming_used;
        for (int e = 0; e < ENTRIES; e++) begin
            waiting_position[e] <= err_pos[10*e +: 10];
            waiting_value[e] <= err_val[10*e +: 10];
        end
    end

    // Keep each entry's distance from the next word's first symbol
    clock_gate u_active_gate (
        .clk       (clk),
        .enable    (load_incoming | load_waiting | step_active),
        .test_mode (test_mode),
        .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (load_waiting) begin
            active_ok <= waiting_ok;
            active_count <= waiting_count;
            active_used <= waiting_used;
            for (int e = 0; e < ENTRIES; e++) begin
                active_distance[e] <= waiting_position[e];
                active_value[e] <= waiting_value[e];
            end
        end else if (load_incoming) begin
            active_ok <= err_ok;
            active_count <= err_count;
            active_used <= incoming_used;
            for (int e = 0; e < ENTRIES; e++) begin
                active_distance[e] <= err_pos[10*e +: 10];
                active_value[e] <= err_val[10*e +: 10];
            end
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                active_distance[e] <= active_distance[e] - 10'd6;
            end
        end
    end

    // Build the correction mask of the word being read
    logic [59:0]           mask;
    logic [59:0]           mask_held;
    logic                  message_held;
    logic                  short_held;
    logic                  first_held;
    logic                  uncorrectable_held;
    logic                  read_held;
    logic                  mask_clk;

    always_comb begin
        mask = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            for (int j = 0; j < 6; j++) begin
                if (active_used[e] && active_distance[e] == 10'(j)) begin
                    mask[10*j +: 10] = mask[10*j +: 10] | active_value[e];
                end
            end
        end
    end

    clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (read_enable),
        .test_mode (test_mode),
        .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        mask_held <= mask;
        message_held <= word_index <= 7'(LAST_MESSAGE_WORD);
        short_held <= word_index == 7'(LAST_MESSAGE_WORD);
        first_held <= word_index == '0;
        uncorrectable_held <= ~active_ok;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_held <= 1'b0;
        end else begin
            read_held <= read_enable;
        end
    end

    // Correct the word as it leaves the macro
    logic                  release_clk;

    clock_gate u_release_gate (
        .clk       (clk),
        .enable    (read_held),
        .test_mode (test_mode),
        .gated_clk (release_clk)
    );

    always_ff @(posedge release_clk) begin
        cw_data <= read_data ^ mask_held;
        cw_lag <= read_lag;
        cw_first <= first_held;
        cw_uncorrectable <= uncorrectable_held;
        cw_count <= short_held ? 3'd4 : (message_held ? 3'd6 : 3'd0);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cw_valid <= 1'b0;
        end else begin
            cw_valid <= read_held & message_held;
        end
    end

    // Count each codeword once, as its first word is read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_cw_corrected <= 1'b0;
            stat_cw_uncorrectable <= 1'b0;
            stat_symbols_corrected <= '0;
        end else begin
            stat_cw_corrected <= read_enable & (word_index == '0) & active_ok & (active_count != '0);
            stat_cw_uncorrectable <= read_enable & (word_index == '0) & ~active_ok;
            stat_symbols_corrected <= active_ok ? active_count : 3'd0;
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

    // Check the list order and the write pattern
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(read_enable && word_index == '0 && !active_valid))
        else $error("rs_correct: no error list before the first release of a codeword");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(err_valid && active_valid && waiting_valid && !last_read))
        else $error("rs_correct: more than two error lists waiting");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !($past(write_strobe) && write_strobe))
        else $error("rs_correct: writes on consecutive cycles");

endmodule
