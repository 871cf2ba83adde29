// 256b/257b to 64b/66b transcoder

module pcs_transcode (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         block_valid,
    input  logic         block_header,
    input  logic [255:0] block_payload,
    input  logic         block_uncorrectable,
    input  logic [3:0]   block_lag,
    output logic         blk_valid,
    output logic         blk_ctrl,
    output logic [63:0]  blk_data,
    output logic         blk_error,
    output logic         blk_uncorrectable,
    output logic [1:0]   blk_pos,
    output logic [3:0]   blk_lag
);

    logic        active;
    logic [1:0]  step;
    logic        emit;
    logic [1:0]  position;

    logic [3:0]  flags;
    logic        invalid;
    logic [1:0]  first_control;
    logic [67:0] window;
    logic        shifted;
    logic        control;
    logic [63:0] payload;
    logic [3:0]  type_high;
    logic [7:0]  block_type;
    logic        type_valid;

    // Step through the four 66b blocks, one a cycle, starting at once
    assign emit = block_valid || active;
    assign position = block_valid ? 2'd0 : step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            step <= '0;
        end else if (block_valid) begin
            active <= 1'b1;
            step <= 2'd1;
        end else if (active) begin
            active <= (step != 2'd3);
            step <= step + 2'd1;
        end
    end

    // Decode the block kinds from the flag bits
    assign flags = block_payload[3:0];
    assign invalid = !block_header && (flags == 4'b1111);

    always_comb begin
        if (!flags[0]) begin
            first_control = 2'd0;
        end else if (!flags[1]) begin
            first_control = 2'd1;
        end else if (!flags[2]) begin
            first_control = 2'd2;
        end else begin
            first_control = 2'd3;
        end
    end

    // Select the payload, four bits later up to the first control block
    always_comb begin
        case (position)
            2'd0: window = block_payload[67:0];
            2'd1: window = block_payload[131:64];
            2'd2: window = block_payload[195:128];
            default: window = {4'b0000, block_payload[255:192]};
        endcase
    end

    assign shifted = !block_header && (position <= first_control);
    assign control = !block_header && !flags[position];

    // Restore the high nibble of the first control block's type
    always_comb begin
        case (window[7:4])
            4'hE: type_high = 4'h1;
            4'h8: type_high = 4'h7;
            4'hB: type_high = 4'h4;
            4'h7: type_high = 4'h8;
            4'h9: type_high = 4'h9;
            4'hA: type_high = 4'hA;
            4'h4: type_high = 4'hB;
            4'hC: type_high = 4'hC;
            4'h2: type_high = 4'hD;
            4'h1: type_high = 4'hE;
            4'hF: type_high = 4'hF;
            default: type_high = 4'h0;
        endcase
    end

    always_comb begin
        if (!shifted) begin
            payload = window[63:0];
        end else if (position == first_control) begin
            payload = {window[63:8], type_high, window[7:4]};
        end else begin
            payload = window[67:4];
        end
    end

    // Check the control block type
    assign block_type = payload[7:0];

    always_comb begin
        case (block_type)
            8'h1E: type_valid = 1'b1;
            8'h78: type_valid = 1'b1;
            8'h4B: type_valid = 1'b1;
            8'h87: type_valid = 1'b1;
            8'h99: type_valid = 1'b1;
            8'hAA: type_valid = 1'b1;
            8'hB4: type_valid = 1'b1;
            8'hCC: type_valid = 1'b1;
            8'hD2: type_valid = 1'b1;
            8'hE1: type_valid = 1'b1;
            8'hFF: type_valid = 1'b1;
            default: type_valid = 1'b0;
        endcase
    end

    // Register the 66b block
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            blk_valid <= 1'b0;
        end else begin
            blk_valid <= emit;
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            blk_ctrl <= control;
            blk_data <= payload;
            blk_error <= invalid || (control && !type_valid);
            blk_uncorrectable <= block_uncorrectable;
            blk_pos <= position;
            blk_lag <= block_lag;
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

    // Blocks of one 257b block leave before the next one arrives
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(block_valid && active));

endmodule
