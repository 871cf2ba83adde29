// Lane partition

module betio_lane
    import rs_gf_pkg::*;
#(
    parameter int KES_PE_COUNT = 15
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic [39:0] phy_data,
    input  logic        phy_valid,
    input  logic [63:0] time_bus,
    output logic [63:0] rec_data,
    output logic        rec_valid,
    input  logic        rec_credit,
    output logic        rec_stamp,
    input  logic        cfg_enable,
    input  logic [7:0]  cfg_nvme_type,
    output logic        stat_lock,
    output logic        stat_lock_loss,
    output logic        stat_cw_corrected,
    output logic        stat_cw_uncorrectable,
    output logic [2:0]  stat_symbols_corrected,
    output logic        stat_frame,
    output logic        stat_crc_error,
    output logic        stat_block_error,
    output logic        stat_rec_drop
);

    // Span of a codeword at the gearbox output: 199 cycles for any pattern of 33 valid words
    // in 50 cycles, plus 5 for a PHY that drops a valid cycle now and then. The release
    // delay adds the decoder latencies, one cycle to take the error list and two to read.
    localparam int CODEWORD_SPAN = 204;
    localparam int RELEASE_DELAY = CODEWORD_SPAN + SYNDROME_LATENCY + kes_latency(KES_PE_COUNT) + CHIEN_LATENCY + 3;

    // Chains are stitched in layout
    assign scan_out = 4'd0;

    // Register every input
    logic        reset_n;
    logic [39:0] phy_data_q;
    logic        phy_valid_q;
    logic [63:0] time_q;
    logic        rec_credit_q;
    logic        cfg_enable_q;
    logic [7:0]  cfg_nvme_type_q;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
        phy_data_q <= phy_data;
        phy_valid_q <= phy_valid;
        time_q <= time_bus;
        rec_credit_q <= rec_credit;
        cfg_enable_q <= cfg_enable;
        cfg_nvme_type_q <= cfg_nvme_type;
    end

    // Codeword lock and gearbox
    logic         skip_bit;
    logic         decode;
    logic         sw_valid;
    logic [59:0]  sw_data;
    logic         sw_first;
    logic         sw_last;
    logic [3:0]   sw_lag;
    logic         sw_locked;
    logic         syn_valid;
    logic [139:0] syn;
    logic         syn_zero;
    logic         syn_locked;
    logic         err_valid;
    logic [2:0]   err_count;
    logic [69:0]  err_pos;
    logic [69:0]  err_val;
    logic         err_ok;

    rs_lock u_lock (
        .clk            (clk),
        .rst_n          (reset_n),
        .sw_valid       (sw_valid),
        .sw_first       (sw_first),
        .sw_last        (sw_last),
        .sw_locked      (sw_locked),
        .syn_valid      (syn_valid),
        .syn_zero       (syn_zero),
        .syn_locked     (syn_locked),
        .err_valid      (err_valid),
        .err_ok         (err_ok),
        .skip_bit       (skip_bit),
        .decode         (decode),
        .stat_lock      (stat_lock),
        .stat_lock_loss (stat_lock_loss)
    );

    lane_gearbox u_gearbox (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .in_valid  (phy_valid_q),
        .in_data   (phy_data_q),
        .skip_bit  (skip_bit),
        .decode    (decode),
        .sw_valid  (sw_valid),
        .sw_data   (sw_data),
        .sw_first  (sw_first),
        .sw_last   (sw_last),
        .sw_lag    (sw_lag),
        .sw_locked (sw_locked)
    );

    // Decoder: only codewords of the lock are decoded
    logic         kes_valid;
    logic [79:0]  kes_lambda;
    logic [69:0]  kes_omega;
    logic         kes_fail;

    rs_syndrome u_syndrome (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .sw_valid   (sw_valid),
        .sw_data    (sw_data),
        .sw_first   (sw_first),
        .sw_last    (sw_last),
        .sw_locked  (sw_locked),
        .syn_valid  (syn_valid),
        .syn        (syn),
        .syn_zero   (syn_zero),
        .syn_locked (syn_locked)
    );

    rs_keyeq #(
        .KES_PE_COUNT (KES_PE_COUNT)
    ) u_keyeq (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .syn_valid  (syn_valid & syn_locked),
        .syn        (syn),
        .kes_valid  (kes_valid),
        .kes_lambda (kes_lambda),
        .kes_omega  (kes_omega),
        .kes_fail   (kes_fail)
    );

    rs_chien u_chien (
        .clk        (clk),
        .rst_n      (reset_n),
        .test_mode  (test_mode),
        .kes_valid  (kes_valid),
        .kes_lambda (kes_lambda),
        .kes_omega  (kes_omega),
        .kes_fail   (kes_fail),
        .err_valid  (err_valid),
        .err_count  (err_count),
        .err_pos    (err_pos),
        .err_val    (err_val),
        .err_ok     (err_ok)
    );

    // Codeword ring and release
    logic         write_strobe;
    logic         read_enable;
    logic [59:0]  read_data;
    logic [3:0]   read_lag;
    logic         cw_valid;
    logic [59:0]  cw_data;
    logic [2:0]   cw_count;
    logic         cw_first;
    logic         cw_uncorrectable;
    logic [3:0]   cw_lag;

    rs_buffer u_buffer (
        .clk          (clk),
        .rst_n        (reset_n),
        .sw_valid     (sw_valid),
        .sw_data      (sw_data),
        .sw_lag       (sw_lag),
        .sw_locked    (sw_locked),
        .write_strobe (write_strobe),
        .read_enable  (read_enable),
        .read_data    (read_data),
        .read_lag     (read_lag)
    );

    rs_correct #(
        .RELEASE_DELAY (RELEASE_DELAY)
    ) u_correct (
        .clk                    (clk),
        .rst_n                  (reset_n),
        .test_mode              (test_mode),
        .write_strobe           (write_strobe),
        .read_enable            (read_enable),
        .read_data              (read_data),
        .read_lag               (read_lag),
        .err_valid              (err_valid),
        .err_count              (err_count),
        .err_pos                (err_pos),
        .err_val                (err_val),
        .err_ok                 (err_ok),
        .cw_valid               (cw_valid),
        .cw_data                (cw_data),
        .cw_count               (cw_count),
        .cw_first               (cw_first),
        .cw_uncorrectable       (cw_uncorrectable),
        .cw_lag                 (cw_lag),
        .stat_cw_corrected      (stat_cw_corrected),
        .stat_cw_uncorrectable  (stat_cw_uncorrectable),
        .stat_symbols_corrected (stat_symbols_corrected)
    );

    // Transcoded blocks
    logic         block_valid;
    logic         block_header;
    logic [255:0] block_payload;
    logic         block_uncorrectable;
    logic [3:0]   block_lag;
    logic         blk_valid;
    logic         blk_ctrl;
    logic [63:0]  blk_data;
    logic         blk_error;
    logic         blk_uncorrectable;
    logic [3:0]   blk_lag;

    pcs_descramble u_descramble (
        .clk                 (clk),
        .rst_n               (reset_n),
        .cw_valid            (cw_valid),
        .cw_data             (cw_data),
        .cw_count            (cw_count),
        .cw_first            (cw_first),
        .cw_uncorrectable    (cw_uncorrectable),
        .cw_lag              (cw_lag),
        .block_valid         (block_valid),
        .block_header        (block_header),
        .block_payload       (block_payload),
        .block_uncorrectable (block_uncorrectable),
        .block_lag           (block_lag)
    );

    pcs_transcode u_transcode (
        .clk                 (clk),
        .rst_n               (reset_n),
        .block_valid         (block_valid),
        .block_header        (block_header),
        .block_payload       (block_payload),
        .block_uncorrectable (block_uncorrectable),
        .block_lag           (block_lag),
        .blk_valid           (blk_valid),
        .blk_ctrl            (blk_ctrl),
        .blk_data            (blk_data),
        .blk_error           (blk_error),
        .blk_uncorrectable   (blk_uncorrectable),
        .blk_pos             (),
        .blk_lag             (blk_lag)
    );

    // Frames, CRC and header fields
    logic         frame_open;
    logic [1:0]   frame_sof_kind;
    logic         frame_close;
    logic         frame_force_error;
    logic [1:0]   frame_eof_kind;
    logic [9:0]   frame_words;
    logic         frame_uncorrectable;
    logic [3:0]   frame_lag;
    logic [63:0]  frame_data;
    logic         capture_first;
    logic         capture_second;
    logic         capture_third;
    logic         eof_in_previous;
    logic         crc_feed;
    logic         crc_long;
    logic         crc_error;
    logic [7:0]   r_ctl;
    logic [23:0]  d_id;
    logic [23:0]  s_id;
    logic [7:0]   fc_type;
    logic [23:0]  f_ctl;
    logic [7:0]   seq_id;
    logic [15:0]  ox_id;
    logic [15:0]  rx_id;
    logic         seen_first;
    logic         seen_second;
    logic [1:0]   nvme_iu;
    logic [7:0]   nvme_opcode;

    fc_framer u_framer (
        .clk                 (clk),
        .rst_n               (reset_n),
        .blk_valid           (blk_valid),
        .blk_ctrl            (blk_ctrl),
        .blk_data            (blk_data),
        .blk_error           (blk_error),
        .blk_uncorrectable   (blk_uncorrectable),
        .blk_lag             (blk_lag),
        .frame_open          (frame_open),
        .frame_sof_kind      (frame_sof_kind),
        .frame_close         (frame_close),
        .frame_force_error   (frame_force_error),
        .frame_eof_kind      (frame_eof_kind),
        .frame_words         (frame_words),
        .frame_uncorrectable (frame_uncorrectable),
        .frame_lag           (frame_lag),
        .frame_data          (frame_data),
        .capture_first       (capture_first),
        .capture_second      (capture_second),
        .capture_third       (capture_third),
        .eof_in_previous     (eof_in_previous),
        .crc_feed            (crc_feed),
        .crc_long            (crc_long),
        .stat_block_error    (stat_block_error)
    );

    fc_crc u_crc (
        .clk               (clk),
        .rst_n             (reset_n),
        .frame_open        (frame_open),
        .frame_close       (frame_close),
        .frame_force_error (frame_force_error),
        .frame_data        (frame_data),
        .crc_feed          (crc_feed),
        .crc_long          (crc_long),
        .crc_error         (crc_error),
        .stat_frame        (stat_frame),
        .stat_crc_error    (stat_crc_error)
    );

    fc_header u_header (
        .clk             (clk),
        .rst_n           (reset_n),
        .cfg_nvme_type   (cfg_nvme_type_q),
        .frame_open      (frame_open),
        .capture_first   (capture_first),
        .capture_second  (capture_second),
        .capture_third   (capture_third),
        .eof_in_previous (eof_in_previous),
        .frame_data      (frame_data),
        .r_ctl           (r_ctl),
        .d_id            (d_id),
        .s_id            (s_id),
        .fc_type         (fc_type),
        .f_ctl           (f_ctl),
        .seq_id          (seq_id),
        .ox_id           (ox_id),
        .rx_id           (rx_id),
        .seen_first      (seen_first),
        .seen_second     (seen_second),
        .nvme_iu         (nvme_iu),
        .nvme_opcode     (nvme_opcode)
    );

    // Records
    logic         fifo_room;
    logic         word_valid;
    logic [1:0]   word_index;
    logic [63:0]  word_data;

    rec_builder u_builder (
        .clk                 (clk),
        .rst_n               (reset_n),
        .time_bus            (time_q),
        .cfg_enable          (cfg_enable_q),
        .frame_open          (frame_open),
        .frame_sof_kind      (frame_sof_kind),
        .frame_close         (frame_close),
        .frame_eof_kind      (frame_eof_kind),
        .frame_words         (frame_words),
        .frame_uncorrectable (frame_uncorrectable),
        .frame_lag           (frame_lag),
        .r_ctl               (r_ctl),
        .d_id                (d_id),
        .s_id                (s_id),
        .fc_type             (fc_type),
        .f_ctl               (f_ctl),
        .seq_id              (seq_id),
        .ox_id               (ox_id),
        .rx_id               (rx_id),
        .seen_first          (seen_first),
        .seen_second         (seen_second),
        .nvme_iu             (nvme_iu),
        .nvme_opcode         (nvme_opcode),
        .crc_error           (crc_error),
        .fifo_room           (fifo_room),
        .word_valid          (word_valid),
        .word_index          (word_index),
        .word_data           (word_data),
        .rec_stamp           (rec_stamp),
        .stat_rec_drop       (stat_rec_drop)
    );

    rec_fifo u_fifo (
        .clk        (clk),
        .rst_n      (reset_n),
        .word_valid (word_valid),
        .word_index (word_index),
        .word_data  (word_data),
        .fifo_room  (fifo_room),
        .rec_credit (rec_credit_q),
        .rec_valid  (rec_valid),
        .rec_data   (rec_data)
    );

endmodule
