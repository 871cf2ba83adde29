// Clock gate cell for the wrapper proofs

module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_held;

    // Pass the enable while the clock is low and hold it while the clock is high
    always_latch begin
        if (!CLK) begin
            enable_held = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_held;

endmodule
