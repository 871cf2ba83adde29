// 257b block assembly and descrambler

module pcs_descramble (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cw_valid,
    input  logic [59:0]  cw_data,
    input  logic [2:0]   cw_count,
    input  logic         cw_first,
    input  logic         cw_uncorrectable,
    input  logic [3:0]   cw_lag,
    output logic         block_valid,
    output logic         block_header,
    output logic [255:0] block_payload,
    output logic         block_uncorrectable,
    output logic [3:0]   block_lag
);

    // A gap this long in the word stream can only be a loss of lock
    localparam int RESTART_GAP = 255;

    localparam logic [8:0] HEADER_STEP = 9'd197;

    logic        message_word;
    logic        short_word;

    logic [7:0]  gap;
    logic        synced;
    logic        take;
    logic        fresh;

    logic [8:0]  header_distance;
    logic [8:0]  distance;
    logic        has_header;
    logic [5:0]  header_position;
    logic        header_bit;
    logic [63:0] padded;
    logic [59:0] chunk;
    logic [59:0] clear;
    logic [5:0]  length;
    logic [57:0] history;
    logic [57:0] history_next;

    logic        word_valid;
    logic [59:0] word_clear;
    logic [5:0]  word_length;
    logic        word_has_header;
    logic        word_header_bit;
    logic        word_first;
    logic        word_fresh;
    logic        word_uncorrectable;
    logic [3:0]  word_lag;

    logic [7:0]   fill;
    logic [7:0]   base;
    logic [8:0]   total;
    logic         complete;
    logic [1:0]   lane;
    logic [1:0]   lane_next;
    logic [63:0]  rotated;
    logic [63:0]  upper;
    logic [255:0] assembly;
    logic [63:0]  held_lane;
    logic         header_current;
    logic         discard;

    // Take message words only; the codeword stream comes from flops
    assign message_word = cw_valid && (cw_count != 3'd0);
    assign short_word = (cw_count == 3'd4);

    // Track restarts of the stream by the gap between words
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gap <= '0;
        end else if (message_word) begin
            gap <= '0;
        end else if (gap != 8'(RESTART_GAP)) begin
            gap <= gap + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            synced <= 1'b0;
        end else if (message_word && cw_first) begin
            synced <= 1'b1;
        end else if (gap == 8'(RESTART_GAP)) begin
            synced <= 1'b0;
        end
    end

    assign take = message_word && (synced || cw_first);
    assign fresh = cw_first && !synced;

    // Locate the first bit of the next 257b block in this word
    assign distance = cw_first ? 9'd0 : header_distance;
    assign has_header = short_word ? (distance < 9'd40) : (distance < 9'd60);
    assign header_position = distance[5:0];
    assign header_bit = padded[header_position];
    assign padded = {4'b0000, cw_data};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_distance <= '0;
        end else if (take && has_header) begin
            header_distance <= distance + HEADER_STEP;
        end else if (take && short_word) begin
            header_distance <= distance - 9'd40;
        end else if (take) begin
            header_distance <= distance - 9'd60;
        end
    end

    // Remove the block header bit, which is never scrambled
    always_comb begin
        for (int i = 0; i < 59; i++) begin
            if (has_header && (i >= header_position)) begin
                chunk[i] = cw_data[i + 1];
            end else begin
                chunk[i] = cw_data[i];
            end
        end
        chunk[59] = cw_data[59];
    end

    always_comb begin
        if (short_word) begin
            length = 6'd40;
        end else if (has_header) begin
            length = 6'd59;
        end else begin
            length = 6'd60;
        end
    end

    // Descramble with x^58 + x^39 + 1 over the received bits
    always_comb begin
        for (int i = 0; i < 60; i++) begin
            clear[i] = chunk[i];
            if (i >= 39) begin
                clear[i] = clear[i] ^ chunk[i - 39];
            end else begin
                clear[i] = clear[i] ^ history[38 - i];
            end
            if (i >= 58) begin
                clear[i] = clear[i] ^ chunk[i - 58];
            end else begin
                clear[i] = clear[i] ^ history[57 - i];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 58; k++) begin
            if (short_word) begin
                history_next[k] = (k < 40) ? chunk[39 - k] : history[k - 40];
            end else if (has_header) begin
                history_next[k] = chunk[58 - k];
            end else begin
                history_next[k] = chunk[59 - k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            history <= history_next;
        end
    end

    // Pass the descrambled word to the assembly
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        word_clear <= clear;
        word_length <= length;
        word_has_header <= has_header;
        word_header_bit <= header_bit;
        word_first <= cw_first;
        word_fresh <= fresh;
        word_uncorrectable <= cw_uncorrectable;
        word_lag <= cw_lag;
    end

    // Place the word at the fill position of the block payload
    assign base = word_first ? 8'd0 : fill;
    assign total = {1'b0, base} + {3'b000, word_length};
    assign complete = total[8];
    assign lane = base[7:6];
    assign lane_next = lane + 2'd1;
    assign upper = {64{1'b1}} << base[5:0];

    always_comb begin
        rotated = {4'b0000, word_clear};
        for (int s = 0; s < 6; s++) begin
            if (base[s]) begin
                rotated = (rotated << (1 << s)) | (rotated >> (64 - (1 << s)));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill <= '0;
        end else if (word_valid) begin
            fill <= total[7:0];
        end
    end

    // Write from the fill position up in this lane, and the whole next lane. Bits past the word
    // only land where later words write, and a fill in lane 3 always finishes the block, so the
    // write into lane 0 is the start of the next block.
    always_ff @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 64; i++) begin
                if (word_valid && (((l == int'(lane)) && upper[i]) || (l == int'(lane_next)))) begin
                    assembly[64 * l + i] <= rotated[i];
                end
            end
        end
    end

    // Keep lane 0 of a finished block, since the next block overwrites it at once
    always_ff @(posedge clk) begin
        if (word_valid && complete) begin
            held_lane <= assembly[63:0];
            block_header <= header_current;
            block_uncorrectable <= word_uncorrectable;
            block_lag <= word_lag;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid && word_has_header) begin
            header_current <= word_header_bit;
        end
    end

    // Drop the first block after a restart, which only fills the descrambler
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discard <= 1'b1;
        end else if (word_valid && word_fresh) begin
            discard <= 1'b1;
        end else if (word_valid && complete) begin
            discard <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_valid <= 1'b0;
        end else begin
            block_valid <= word_valid && complete && !discard;
        end
    end

    // Lanes 1 to 3 stay until the transcoder has read them, because words come at most every
    // other cycle and the next block reaches lane j no sooner than 2j cycles after this one ends.
    assign block_payload = {assembly[255:64], held_lane};

    // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
    localparam logic [15:0] CHECK_MARK = 16'hA5C3;

    logic [15:0] check_mark;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_mark <= CHECK_MARK;
        end
    end

    // Words arrive at most every other cycle, and a word in lane 3 ends its block
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(cw_valid && $past(cw_valid)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(word_valid && (lane == 2'd3) && !complete));

endmodule
