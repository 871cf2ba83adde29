// Frame path as built and with one gate held open, side by side

`ifdef OPEN_TRANSCODER
`define TRANSCODE_HELD pcs_transcode_open
`else
`define TRANSCODE_HELD pcs_transcode
`endif

`ifdef OPEN_FRAMER
`define FRAMER_HELD fc_framer_open
`else
`define FRAMER_HELD fc_framer
`endif

// Transcoder, framer and the units that read the framer, wired as in the lane
module frame_path #(
    parameter bit HELD = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         block_valid,
    input  logic         block_header,
    input  logic [255:0] block_payload,
    input  logic         block_uncorrectable,
    input  logic [3:0]   block_lag,
    input  logic [63:0]  time_bus,
    input  logic         cfg_enable,
    input  logic [7:0]   cfg_nvme_type,
    input  logic         fifo_room,
    output logic         stat_block_error,
    output logic         stat_frame,
    output logic         stat_crc_error,
    output logic         word_valid,
    output logic [1:0]   word_index,
    output logic [63:0]  word_data,
    output logic         rec_stamp,
    output logic         stat_rec_drop
);

    logic        blk_valid;
    logic        blk_ctrl;
    logic [63:0] blk_data;
    logic        blk_error;
    logic        blk_uncorrectable;
    logic [1:0]  blk_pos;
    logic [3:0]  blk_lag;

    logic        frame_open;
    logic [1:0]  frame_sof_kind;
    logic        frame_close;
    logic        frame_force_error;
    logic [1:0]  frame_eof_kind;
    logic [9:0]  frame_words;
    logic        frame_uncorrectable;
    logic [3:0]  frame_lag;
    logic [63:0] frame_data;
    logic        capture_first;
    logic        capture_second;
    logic        capture_third;
    logic        eof_in_previous;
    logic        crc_feed;
    logic        crc_long;

    logic        crc_error;
    logic [7:0]  r_ctl;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [7:0]  fc_type;
    logic [23:0] f_ctl;
    logic [7:0]  seq_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic        seen_first;
    logic        seen_second;
    logic [1:0]  nvme_iu;
    logic [7:0]  nvme_opcode;

    // Take the held copy of the transcoder or framer in the second path
    if (HELD) begin : g_units
        `TRANSCODE_HELD u_transcode (.*);
        `FRAMER_HELD u_framer (.*);
    end else begin : g_units
        pcs_transcode u_transcode (.*);
        fc_framer u_framer (.*);
    end

    fc_crc u_crc (.*);
    fc_header u_header (.*);
    rec_builder u_builder (.*);

endmodule

module frame_path_pair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         block_valid,
    input  logic         block_header,
    input  logic [255:0] block_payload,
    input  logic         block_uncorrectable,
    input  logic [3:0]   block_lag,
    input  logic [63:0]  time_bus,
    input  logic         cfg_enable,
    input  logic [7:0]   cfg_nvme_type,
    input  logic         fifo_room
);

    logic [5:0]  gated_flags;
    logic [5:0]  open_flags;
    logic [1:0]  gated_index;
    logic [1:0]  open_index;
    logic [63:0] gated_word;
    logic [63:0] open_word;

    frame_path #(
        .HELD (1'b0)
    ) u_gated (
        .*,
        .stat_block_error (gated_flags[0]),
        .stat_frame       (gated_flags[1]),
        .stat_crc_error   (gated_flags[2]),
        .word_valid       (gated_flags[3]),
        .rec_stamp        (gated_flags[4]),
        .stat_rec_drop    (gated_flags[5]),
        .word_index       (gated_index),
        .word_data        (gated_word)
    );

    frame_path #(
        .HELD (1'b1)
    ) u_open (
        .*,
        .stat_block_error (open_flags[0]),
        .stat_frame       (open_flags[1]),
        .stat_crc_error   (open_flags[2]),
        .word_valid       (open_flags[3]),
        .rec_stamp        (open_flags[4]),
        .stat_rec_drop    (open_flags[5]),
        .word_index       (open_index),
        .word_data        (open_word)
    );

    // Start from any pair of states that agree as below, with every input free but test_mode, which is low in
    // operation. The first cycle takes the agreement as given, and every later one must show it.
    logic started = 1'b0;

    always_comb begin
        assume (!test_mode);
    end

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

// Check the invariants, or with OUTPUTS_ONLY take them at the start alone and check only the outputs
`define AGREE(condition) if (!started) assume (condition); else agree = agree & (condition);
`ifdef OUTPUTS_ONLY
`define HOLD(condition) if (!started) assume (condition);
`else
`define HOLD(condition) `AGREE(condition)
`endif
`define SAME(name) `HOLD(u_gated.name == u_open.name)

    // Leave the CRC result out of the outputs-only check, whose bounded search does not get through the XOR trees
    logic [5:0]  flag_mask;
    logic [63:0] word_mask;

`ifdef OUTPUTS_ONLY
    assign flag_mask = 6'b111011;
    assign word_mask = (gated_index == 2'd3) ? ~(64'd1 << 22) : '1;
`else
    assign flag_mask = '1;
    assign word_mask = '1;
`endif

    // Check every agreement as one property, which reachability proves several times faster than each alone
    logic agree;

    always_comb begin
        agree = 1'b1;

        // Lane outputs and the writes into the record FIFO, whose macro takes the data only with word_valid
        `AGREE((gated_flags & flag_mask) == (open_flags & flag_mask))
        if (gated_flags[3]) begin
            `AGREE(gated_index == open_index)
            `AGREE((gated_word & word_mask) == (open_word & word_mask))
        end

        // Transcoder: a block agrees whenever it is valid
        `SAME(g_units.u_transcode.active)
        `SAME(g_units.u_transcode.step)
        `SAME(blk_valid)
        if (u_gated.blk_valid) begin
            `SAME(blk_ctrl)
            `SAME(blk_data)
            `SAME(blk_error)
            `SAME(blk_uncorrectable)
            `SAME(blk_lag)
        end

        // Framer state and events
        `SAME(g_units.u_framer.in_frame)
        `SAME(g_units.u_framer.data_blocks)
        `SAME(g_units.u_framer.frame_fec)
        `SAME(frame_open)
        `SAME(frame_close)
        `SAME(capture_first)
        `SAME(capture_second)
        `SAME(capture_third)
        `SAME(eof_in_previous)
        `SAME(crc_feed)

        // The last byte agrees inside a frame, which only a valid start block opens. Held open, it
        // follows the block register, which changes only with a valid block or a reset.
        if (u_gated.g_units.u_framer.in_frame) begin
            `SAME(g_units.u_framer.last_byte)
        end
`ifdef OPEN_FRAMER
        if (u_open.g_units.u_framer.in_frame && !u_open.blk_valid) begin
            `HOLD(u_open.g_units.u_framer.last_byte == u_open.blk_data[63:56])
        end
`else
        `SAME(g_units.u_framer.last_byte)
`endif

        // Frame fields agree after a valid block, which every frame event follows
        `HOLD(!u_gated.frame_open || u_gated.crc_feed)
        `HOLD(!(u_gated.capture_first || u_gated.capture_second || u_gated.capture_third) || u_gated.crc_feed)
        if (u_gated.crc_feed || u_gated.frame_close) begin
            `SAME(frame_sof_kind)
            `SAME(frame_force_error)
            `SAME(frame_eof_kind)
            `SAME(frame_words)
            `SAME(frame_uncorrectable)
            `SAME(frame_lag)
            `SAME(crc_long)
            `SAME(frame_data)
        end

        // CRC: each stage agrees where its feed or close flag takes it
        `SAME(u_crc.half_feed)
        `SAME(u_crc.half_close)
        `SAME(u_crc.half_start)
        `SAME(u_crc.data_feed)
        `SAME(u_crc.data_close)
        `SAME(u_crc.data_start)
        `SAME(u_crc.state)
        `SAME(u_crc.state_close)
        if (u_gated.u_crc.half_feed) begin
            `SAME(u_crc.low_part)
            `SAME(u_crc.high_part)
        end
        if (u_gated.u_crc.half_close) begin
            `SAME(u_crc.half_force)
            `SAME(u_crc.half_long)
        end
        if (u_gated.u_crc.data_feed) begin
            `SAME(u_crc.data_part)
        end
        if (u_gated.u_crc.data_close) begin
            `SAME(u_crc.data_force)
            `SAME(u_crc.data_long)
        end
        if (u_gated.u_crc.state_close) begin
            `SAME(u_crc.state_force)
            `SAME(u_crc.state_long)
        end

        // Header fields
        `SAME(u_header.r_ctl)
        `SAME(u_header.d_id)
        `SAME(u_header.s_id_high)
        `SAME(u_header.s_id_low)
        `SAME(u_header.type_raw)
        `SAME(u_header.f_ctl)
        `SAME(u_header.seq_id)
        `SAME(u_header.ox_id)
        `SAME(u_header.rx_id)
        `SAME(u_header.opcode_raw)
        `SAME(u_header.first_seen)
        `SAME(u_header.second_seen)
        `SAME(u_header.third_seen)

        // Record builder: the status word leaves with the CRC result of its frame
        `SAME(u_builder.age)
        `SAME(u_builder.sof_kind)
        `SAME(u_builder.sof_lag)
        `SAME(u_builder.sequence_step)
        `SAME(u_builder.timestamp)
        `SAME(u_builder.duration)
        `SAME(u_builder.words)
        `SAME(u_builder.uncorrectable)
        `SAME(u_builder.closing_sof_kind)
        `SAME(u_builder.eof_kind)
        `SAME(u_builder.iu)
        `SAME(u_builder.opcode)
        `SAME(u_builder.kept_first)
        `SAME(u_builder.kept_second)
        `HOLD(u_gated.u_builder.sequence_step != 2'd1 || u_gated.u_crc.half_close)
        `HOLD(u_gated.u_builder.sequence_step != 2'd2 || u_gated.u_crc.data_close)
        `HOLD(u_gated.u_builder.sequence_step != 2'd3 || u_gated.u_crc.state_close)

        if (started) begin
            assert (agree);
        end
    end

endmodule
