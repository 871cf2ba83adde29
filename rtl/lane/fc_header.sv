// FC and FC-NVMe header fields

module fc_header (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  cfg_nvme_type,
    input  logic        frame_open,
    input  logic        capture_first,
    input  logic        capture_second,
    input  logic        capture_third,
    input  logic        eof_in_previous,
    input  logic [63:0] frame_data,
    output logic [7:0]  r_ctl,
    output logic [23:0] d_id,
    output logic [23:0] s_id,
    output logic [7:0]  fc_type,
    output logic [23:0] f_ctl,
    output logic [7:0]  seq_id,
    output logic [15:0] ox_id,
    output logic [15:0] rx_id,
    output logic        seen_first,
    output logic        seen_second,
    output logic [1:0]  nvme_iu,
    output logic [7:0]  nvme_opcode
);

    logic [7:0]  s_id_high;
    logic [15:0] s_id_low;
    logic [7:0]  type_raw;
    logic [7:0]  opcode_raw;
    logic        first_seen;
    logic        second_seen;
    logic        third_seen;
    logic [7:0]  s_id_top;
    logic [15:0] s_id_now;
    logic [7:0]  type_now;

    // Capture header bytes 0 to 5 from the start block
    always_ff @(posedge clk) begin
        if (frame_open) begin
            r_ctl <= frame_data[23:16];
            d_id <= {frame_data[31:24], frame_data[39:32], frame_data[47:40]};
            s_id_high <= frame_data[63:56];
        end
    end

    // Capture bytes 6 to 13 from the first data block
    always_ff @(posedge clk) begin
        if (capture_first) begin
            s_id_low <= {frame_data[7:0], frame_data[15:8]};
            type_raw <= frame_data[23:16];
            f_ctl <= {frame_data[31:24], frame_data[39:32], frame_data[47:40]};
            seq_id <= frame_data[55:48];
        end
    end

    // Capture bytes 16 to 19 from the second data block
    always_ff @(posedge clk) begin
        if (capture_second) begin
            ox_id <= {frame_data[23:16], frame_data[31:24]};
            rx_id <= {frame_data[39:32], frame_data[47:40]};
        end
    end

    // Capture payload byte 0 from the third data block
    always_ff @(posedge clk) begin
        if (capture_third) begin
            opcode_raw <= frame_data[23:16];
        end
    end

    // Mark which blocks of the frame have been seen
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_seen <= 1'b0;
            second_seen <= 1'b0;
            third_seen <= 1'b0;
        end else if (frame_open) begin
            first_seen <= 1'b0;
            second_seen <= 1'b0;
            third_seen <= 1'b0;
        end else begin
            first_seen <= seen_first;
            second_seen <= seen_second;
            third_seen <= third_seen || capture_third;
        end
    end

    // Pass the bytes of a closing terminate block on at once, since the record's word 1 leaves
    // in the same cycle
    assign seen_first = first_seen || capture_first;
    assign seen_second = second_seen || capture_second;
    assign s_id_now = capture_first ? {frame_data[7:0], frame_data[15:8]} : s_id_low;
    assign type_now = capture_first ? frame_data[23:16] : type_raw;
    assign s_id = {s_id_top, seen_first ? s_id_now : 16'h0000};
    assign fc_type = seen_first ? type_now : 8'h00;

    // Clear header byte 5 when a T0 block right after the start block shows
    // that the start block's last byte was the EOF code, not S_ID[23:16]
    assign s_id_top = (capture_first && eof_in_previous) ? 8'h00 : s_id_high;

    // Classify the FC-NVMe information unit
    always_comb begin
        if (fc_type != cfg_nvme_type) begin
            nvme_iu = 2'd0;
        end else if (r_ctl == 8'h06) begin
            nvme_iu = 2'd1;
        end else if (r_ctl == 8'h07) begin
            nvme_iu = 2'd2;
        end else begin
            nvme_iu = 2'd3;
        end
    end

    assign nvme_opcode = ((nvme_iu == 2'd1) && third_seen) ? opcode_raw : 8'h00;

endmodule
