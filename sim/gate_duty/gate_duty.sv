// Clock gate duty probe

`ifndef GATE_DUTY_RESET
  `define GATE_DUTY_RESET 1'b1
`endif

module gate_duty (
    input logic clk,
    input logic enable
);

    longint unsigned enabled_cycles = 0;
    longint unsigned total_cycles = 0;

    // Count only the edges after the level's reset is released
    always @(posedge clk) begin
        if (`GATE_DUTY_RESET === 1'b1) begin
            total_cycles <= total_cycles + 1;
            if (enable === 1'b1) enabled_cycles <= enabled_cycles + 1;
        end
    end

    final $display("GATE_DUTY %m %0d %0d", enabled_cycles, total_cycles);

endmodule

bind clock_gate gate_duty u_gate_duty (
    .clk    (clk),
    .enable (enable)
);
