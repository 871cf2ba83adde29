// Fibre Channel frame delineation on 64b/66b blocks

module fc_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        blk_valid,
    input  logic        blk_ctrl,
    input  logic [63:0] blk_data,
    input  logic        blk_error,
    input  logic        blk_uncorrectable,
    input  logic [3:0]  blk_lag,
    output logic        frame_open,
    output logic [1:0]  frame_sof_kind,
    output logic        frame_close,
    output logic        frame_force_error,
    output logic [1:0]  frame_eof_kind,
    output logic [9:0]  frame_words,
    output logic        frame_uncorrectable,
    output logic [3:0]  frame_lag,
    output logic [63:0] frame_data,
    output logic        capture_first,
    output logic        capture_second,
    output logic        capture_third,
    output logic        eof_in_previous,
    output logic        crc_feed,
    output logic        crc_long,
    output logic        stat_block_error
);

    // Content longer than 24 + 2112 + 4 bytes ends the frame: the start block and 266 data blocks hold
    // 2134 bytes, and a 267th would pass the limit
    localparam logic [8:0]  LAST_DATA_BLOCK = 9'd266;
    localparam logic [11:0] MIN_CONTENT = 12'd28;

    logic [7:0]  block_type;
    logic        is_error;
    logic        is_start;
    logic        is_pause;
    logic        is_term;
    logic        is_data;

    logic [7:0]  sof_code;
    logic        sof_known;
    logic [1:0]  sof_kind;
    logic [2:0]  term_bytes;
    logic [7:0]  eof_code;
    logic        eof_known;
    logic [1:0]  eof_kind;

    logic        in_frame;
    logic [8:0]  data_blocks;
    logic        frame_fec;
    logic [7:0]  last_byte;

    logic        overlength;
    logic        opening;
    logic        abort;
    logic        ending;
    logic        continuing;
    logic [11:0] content_end;
    logic [63:0] term_content;
    logic        length_ok;

    // Classify the block
    assign block_type = blk_data[7:0];
    assign is_error = blk_error;
    assign is_start = !blk_error && blk_ctrl && (block_type == 8'h78);
    assign is_pause = !blk_error && blk_ctrl && ((block_type == 8'h1E) || (block_type == 8'h4B));
    assign is_term = !blk_error && blk_ctrl && !is_start && !is_pause;
    assign is_data = !blk_error && !blk_ctrl;

    // Decode the SOF code
    assign sof_code = blk_data[15:8];

    always_comb begin
        sof_known = 1'b1;
        case (sof_code)
            8'h2E: sof_kind = 2'd0;
            8'h36: sof_kind = 2'd1;
            8'h56: sof_kind = 2'd2;
            8'h55: sof_kind = 2'd3;
            default: begin
                sof_kind = 2'd0;
                sof_known = 1'b0;
            end
        endcase
    end

    // Count the frame bytes of a terminate block
    always_comb begin
        case (block_type)
            8'h87: term_bytes = 3'd0;
            8'h99: term_bytes = 3'd1;
            8'hAA: term_bytes = 3'd2;
            8'hB4: term_bytes = 3'd3;
            8'hCC: term_bytes = 3'd4;
            8'hD2: term_bytes = 3'd5;
            8'hE1: term_bytes = 3'd6;
            default: term_bytes = 3'd7;
        endcase
    end

    // Decode the EOF code, the last frame byte
    always_comb begin
        case (term_bytes)
            3'd0: eof_code = last_byte;
            3'd1: eof_code = blk_data[15:8];
            3'd2: eof_code = blk_data[23:16];
            3'd3: eof_code = blk_data[31:24];
            3'd4: eof_code = blk_data[39:32];
            3'd5: eof_code = blk_data[47:40];
            3'd6: eof_code = blk_data[55:48];
            default: eof_code = blk_data[63:56];
        endcase
    end

    always_comb begin
        eof_known = 1'b1;
        case (eof_code)
            8'h42: eof_kind = 2'd0;
            8'h46: eof_kind = 2'd1;
            8'h49: eof_kind = 2'd2;
            8'h41: eof_kind = 2'd3;
            default: begin
                eof_kind = 2'd2;
                eof_known = 1'b0;
            end
        endcase
    end

    // Decide how the block opens, continues or closes a frame
    assign overlength = data_blocks == LAST_DATA_BLOCK;
    assign opening = blk_valid && is_start && sof_known;
    assign abort = blk_valid && in_frame && (is_error || is_start || is_pause || (is_data && overlength));
    assign ending = blk_valid && in_frame && is_term;
    assign continuing = blk_valid && in_frame && is_data && !overlength;

    assign content_end = {data_blocks, 3'b101} + {9'd0, term_bytes};
    assign length_ok = (content_end[1:0] == 2'b00) && (content_end >= MIN_CONTENT);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
        end else if (opening) begin
            in_frame <= 1'b1;
        end else if (abort || ending) begin
            in_frame <= 1'b0;
        end
    end

    // Count the data blocks: the content is 6 bytes of the start block and 8 of each data block
    always_ff @(posedge clk) begin
        if (opening) begin
            data_blocks <= '0;
        end else if (continuing) begin
            data_blocks <= data_blocks + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (opening) begin
            frame_fec <= blk_uncorrectable;
        end else if (continuing) begin
            frame_fec <= frame_fec || blk_uncorrectable;
        end
    end

    always_ff @(posedge clk) begin
        if (blk_valid) begin
            last_byte <= blk_data[63:56];
        end
    end

    // Register the frame events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            frame_close <= 1'b0;
            capture_first <= 1'b0;
            capture_second <= 1'b0;
            capture_third <= 1'b0;
            eof_in_previous <= 1'b0;
            crc_feed <= 1'b0;
            stat_block_error <= 1'b0;
        end else begin
            frame_open <= opening;
            frame_close <= abort || ending;
            capture_first <= (continuing || ending) && (data_blocks == 9'd0);
            capture_second <= (continuing || ending) && (data_blocks == 9'd1);
            capture_third <= continuing && (data_blocks == 9'd2);
            eof_in_previous <= ending && (term_bytes == 3'd0);
            crc_feed <= opening || continuing || ending;
            stat_block_error <= blk_valid && (is_error || (is_start && !sof_known));
        end
    end

    always_ff @(posedge clk) begin
        frame_sof_kind <= sof_kind;
        frame_force_error <= abort || !eof_known || !length_ok;
        frame_eof_kind <= abort ? 2'd2 : eof_kind;
        frame_words <= ending ? content_end[11:2] : {data_blocks + {8'd0, is_data}, 1'b1};
        frame_uncorrectable <= frame_fec || blk_uncorrectable;
        frame_lag <= blk_lag;
        crc_long <= term_bytes[2];
    end

    // Keep the content bytes of a terminate block, those before its EOF code
    always_comb begin
        for (int i = 0; i < 7; i++) begin
            term_content[8 * i +: 8] = ((i + 1) < int'(term_bytes)) ? blk_data[8 * i + 8 +: 8] : 8'h00;
        end
        term_content[63:56] = 8'h00;
    end

    // Align the content bytes as a data block carries them: no SOF or type byte in front, no EOF behind
    always_ff @(posedge clk) begin
        if (is_term) begin
            frame_data <= term_content;
        end else if (is_start) begin
            frame_data <= {blk_data[63:16], 16'h0000};
        end else begin
            frame_data <= blk_data;
        end
    end

endmodule
