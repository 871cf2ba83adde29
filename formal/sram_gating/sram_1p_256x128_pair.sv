// Gated and ungated 256 x 128 SRAM wrappers side by side

module sram_1p_256x128_pair (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data
);

    logic [127:0] ungated_read_data;
    logic [127:0] gated_read_data;

    sram_1p_256x128_ungated u_ungated (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (ungated_read_data)
    );

    sram_1p_256x128 u_gated (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (gated_read_data)
    );

    // Compare the macros at one address that is free at the start and then held. The proof holds for
    // every such address, so it covers every word and every read. A write leaves the model's read data
    // unknown, and each copy then holds a free value of its own, so the read data are compared only
    // after a read.
    logic [7:0]  probe;
    logic        started = 1'b0;
    logic        probe_read = 1'b1;

    always_ff @(posedge clk) begin
        probe <= probe;
        started <= 1'b1;
        if (chip_enable) begin
            probe_read <= !write_enable && address == probe;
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
