// Gated and ungated 128 x 64 register file wrappers side by side

module sram_2p_128x64_pair (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address
);

    logic [63:0] ungated_read_data;
    logic [63:0] gated_read_data;

    sram_2p_128x64_ungated u_ungated (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (ungated_read_data)
    );

    sram_2p_128x64 u_gated (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (gated_read_data)
    );

    // Compare the macros at one address that is free at the start and then held. The proof holds for
    // every such address, so it covers every word and every read.
    logic [6:0]  probe;
    logic        started = 1'b0;
    logic        probe_read = 1'b1;

    always_ff @(posedge clk) begin
        probe <= probe;
        started <= 1'b1;
        if (read_enable) begin
            probe_read <= read_address == probe;
        end
    end

    always_comb begin
        // Start both copies from one arbitrary state
        if (!started) begin
            assume (u_gated.u_macro.mem[probe] == u_ungated.u_macro.mem[probe]);
            assume (gated_read_data == ungated_read_data);
        end

        // Keep the probed word and its reads equal
        assert (u_gated.u_macro.mem[probe] == u_ungated.u_macro.mem[probe]);
        if (probe_read) begin
            assert (gated_read_data == ungated_read_data);
        end
    end

endmodule
