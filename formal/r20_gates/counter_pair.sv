// Event counter with its gate and with the gate held open, side by side

module counter_pair #(
    parameter int STEP_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  clear,
    input  logic [STEP_WIDTH-1:0] step
);

    logic [31:0] gated_count;
    logic [31:0] open_count;

    event_counter #(
        .STEP_WIDTH (STEP_WIDTH)
    ) u_gated (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .clear     (clear),
        .step      (step),
        .count     (gated_count)
    );

    event_counter_open #(
        .STEP_WIDTH (STEP_WIDTH)
    ) u_open (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .clear     (clear),
        .step      (step),
        .count     (open_count)
    );

    // Start both from one arbitrary count, with the reset, clear and step free in every cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (gated_count == open_count);
        end
        assert (gated_count == open_count);
    end

endmodule
