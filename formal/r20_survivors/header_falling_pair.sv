// Header fields with the second gate's clock inverted, beside the RTL

module header_falling_pair (
    input  logic        clk,
    input  logic        free_rst_n,
    input  logic [7:0]  free_nvme_type,
    input  logic        free_frame_open,
    input  logic        free_capture_first,
    input  logic        free_capture_second,
    input  logic        free_capture_third,
    input  logic        free_eof_in_previous,
    input  logic [63:0] free_frame_data
);

    logic        rst_n;
    logic [7:0]  nvme_type;
    logic        frame_open;
    logic        capture_first;
    logic        capture_second;
    logic        capture_third;
    logic        eof_in_previous;
    logic [63:0] frame_data;

    logic [15:0] rising_ox_id;
    logic [15:0] rising_rx_id;
    logic [15:0] falling_ox_id;
    logic [15:0] falling_rx_id;

    // Launch every input on the rising edge, as the framer's registers do
    always_ff @(posedge clk) begin
        rst_n <= free_rst_n;
        nvme_type <= free_nvme_type;
        frame_open <= free_frame_open;
        capture_first <= free_capture_first;
        capture_second <= free_capture_second;
        capture_third <= free_capture_third;
        eof_in_previous <= free_eof_in_previous;
        frame_data <= free_frame_data;
    end

    fc_header u_rising (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .cfg_nvme_type   (nvme_type),
        .frame_open      (frame_open),
        .capture_first   (capture_first),
        .capture_second  (capture_second),
        .capture_third   (capture_third),
        .eof_in_previous (eof_in_previous),
        .frame_data      (frame_data),
        .r_ctl           (),
        .d_id            (),
        .s_id            (),
        .fc_type         (),
        .f_ctl           (),
        .seq_id          (),
        .ox_id           (rising_ox_id),
        .rx_id           (rising_rx_id),
        .seen_first      (),
        .seen_second     (),
        .nvme_iu         (),
        .nvme_opcode     ()
    );

    fc_header_falling u_falling (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .cfg_nvme_type   (nvme_type),
        .frame_open      (frame_open),
        .capture_first   (capture_first),
        .capture_second  (capture_second),
        .capture_third   (capture_third),
        .eof_in_previous (eof_in_previous),
        .frame_data      (frame_data),
        .r_ctl           (),
        .d_id            (),
        .s_id            (),
        .fc_type         (),
        .f_ctl           (),
        .seq_id          (),
        .ox_id           (falling_ox_id),
        .rx_id           (falling_rx_id),
        .seen_first      (),
        .seen_second     (),
        .nvme_iu         (),
        .nvme_opcode     ()
    );

    // While the clock is high, the fields are the RTL's. While it is low, up to the next rising edge, they
    // already hold what that edge loads into the RTL's registers, which is the value that the proofs at
    // the lane pass on in the loading cycle.
    always_comb begin
        if (clk) begin
            assert (falling_ox_id == rising_ox_id);
            assert (falling_rx_id == rising_rx_id);
        end else begin
            assert (falling_ox_id == (capture_second ? {frame_data[23:16], frame_data[31:24]} : rising_ox_id));
            assert (falling_rx_id == (capture_second ? {frame_data[39:32], frame_data[47:40]} : rising_rx_id));
            assert (u_falling.u_second_gate.u_icg.enable_held == capture_second);
        end
    end

endmodule
