// Event counter reference

module event_counter #(
    parameter int STEP_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  clear,
    input  logic [STEP_WIDTH-1:0] step,
    output logic [31:0]           count
);

    // Add the step to the count, or to zero in the clearing cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else begin
            count <= (clear ? 32'd0 : count) + 32'(step);
        end
    end

endmodule
