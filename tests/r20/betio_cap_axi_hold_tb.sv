// AXI register port with buses that move after each handshake

`timescale 1ns / 1ps

module betio_cap_axi_hold_tb;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_FILTER = 12'h010;
    localparam logic [11:0] REG_NVME_TYPE = 12'h014;
    localparam logic [31:0] ID_VALUE = 32'hBE7C_0100;
    localparam int TIMEOUT = 64;

    logic          clk = 1'b0;
    logic          axi_clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          axi_rst_n = 1'b0;
    logic [19:0]   scan_out;
    logic [255:0]  rec_data;
    logic          rec_valid;
    logic [11:0]   s_axi_awaddr = '0;
    logic          s_axi_awvalid = 1'b0;
    logic          s_axi_awready;
    logic [31:0]   s_axi_wdata = '0;
    logic [3:0]    s_axi_wstrb = '0;
    logic          s_axi_wvalid = 1'b0;
    logic          s_axi_wready;
    logic [1:0]    s_axi_bresp;
    logic          s_axi_bvalid;
    logic          s_axi_bready = 1'b0;
    logic [11:0]   s_axi_araddr = '0;
    logic          s_axi_arvalid = 1'b0;
    logic          s_axi_arready;
    logic [31:0]   s_axi_rdata;
    logic [1:0]    s_axi_rresp;
    logic          s_axi_rvalid;
    logic          s_axi_rready = 1'b0;

    betio_cap dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out),
        .phy0_data     (40'd0),
        .phy1_data     (40'd0),
        .phy2_data     (40'd0),
        .phy3_data     (40'd0),
        .phy0_valid    (1'b0),
        .phy1_valid    (1'b0),
        .phy2_valid    (1'b0),
        .phy3_valid    (1'b0),
        .time_bus      (64'd0),
        .rec_data      (rec_data),
        .rec_valid     (rec_valid),
        .rec_ready     (1'b1),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready)
    );

    real period_ns = 0.9412;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // Run the AXI clock at half the core clock, rising with it
    always @(posedge clk) axi_clk = ~axi_clk;

    int errors = 0;
    int reads = 0;
    int writes = 0;

    task automatic fail(string text);
        errors++;
        $display("ERROR: [%0t] %s", $time, text);
    endtask

    // Read data must hold while a read response waits for its ready
    logic        response_waiting = 1'b0;
    logic [31:0] response_data;
    int          held_cycles = 0;

    always @(posedge axi_clk) begin
        if (response_waiting && s_axi_rvalid && s_axi_rdata !== response_data) begin
            fail($sformatf("s_axi_rdata moved from %h to %h while rvalid waited for rready", response_data,
                           s_axi_rdata));
        end
        if (response_waiting && s_axi_rvalid) begin
            held_cycles++;
        end
        response_waiting <= s_axi_rvalid && !s_axi_rready;
        response_data <= s_axi_rdata;
    end

    // Inputs change half a core cycle after the AXI clock rises
    task automatic next_cycle();
        @(posedge axi_clk);
        @(negedge clk);
    endtask

    typedef enum {AW_READY, W_READY, B_VALID, AR_READY, R_VALID} handshake_t;

    function automatic logic sampled(handshake_t which);
        case (which)
            AW_READY: return s_axi_awready;
            W_READY: return s_axi_wready;
            B_VALID: return s_axi_bvalid;
            AR_READY: return s_axi_arready;
            default: return s_axi_rvalid;
        endcase
    endfunction

    task automatic wait_for(handshake_t which, string what);
        int waited = 0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (sampled(which) !== 1'b1 && waited < TIMEOUT);
        @(negedge clk);
        if (waited >= TIMEOUT) fail($sformatf("no %s", what));
    endtask

    task automatic address_alone(input logic [11:0] address, input logic [11:0] moved_to);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        wait_for(AW_READY, "awready");
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = moved_to;
    endtask

    task automatic data_alone(input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] moved_to);
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        wait_for(W_READY, "wready");
        s_axi_wvalid = 1'b0;
        s_axi_wdata = moved_to;
    endtask

    task automatic response();
        s_axi_bready = 1'b1;
        wait_for(B_VALID, "write response");
        s_axi_bready = 1'b0;
        writes++;
    endtask

    task automatic read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        wait_for(AR_READY, "arready");
        s_axi_arvalid = 1'b0;
        s_axi_araddr = ~address;
        s_axi_rready = 1'b1;
        wait_for(R_VALID, "read data");
        s_axi_rready = 1'b0;
        reads++;
        if ((s_axi_rdata & mask) !== (expected & mask)) begin
            fail($sformatf("read of %03h gave %h, expected %h", address, s_axi_rdata, expected));
        end
    endtask

    initial begin
        $display("betio_cap_axi_hold_tb: writes and reads whose address and data buses move after each handshake");
        repeat (8) next_cycle();
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (16) next_cycle();
        read(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

        // Write the filter with its address taken well ahead of its data
        address_alone(REG_FILTER, REG_NVME_TYPE);
        repeat (3) next_cycle();
        data_alone(32'h0000_AB05, 4'b0011, 32'h0000_0000);
        response();
        read(REG_FILTER, 32'h0000_AB05, 32'h0000_FF07);
        read(REG_NVME_TYPE, 32'h0000_0028, 32'h0000_00FF);

        // Write the NVMe type with its data taken well ahead of its address
        data_alone(32'h0000_0031, 4'b0001, 32'h0000_00C7);
        repeat (3) next_cycle();
        address_alone(REG_NVME_TYPE, REG_FILTER);
        response();
        read(REG_NVME_TYPE, 32'h0000_0031, 32'h0000_00FF);
        read(REG_FILTER, 32'h0000_AB05, 32'h0000_FF07);

        // Leave a read response waiting, take the next address behind it and move the address bus
        s_axi_araddr = REG_ID;
        s_axi_arvalid = 1'b1;
        wait_for(AR_READY, "arready");
        s_axi_araddr = REG_NVME_TYPE;
        wait_for(AR_READY, "arready behind a waiting response");
        s_axi_arvalid = 1'b0;
        s_axi_araddr = REG_CTRL;
        repeat (4) next_cycle();
        if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE) begin
            fail($sformatf("the waiting response reads %h with rvalid %b, expected %h", s_axi_rdata, s_axi_rvalid,
                           ID_VALUE));
        end
        s_axi_rready = 1'b1;
        next_cycle();
        wait_for(R_VALID, "the second read's data");
        s_axi_rready = 1'b0;
        reads += 2;
        if ((s_axi_rdata & 32'hFF) !== 32'h31) begin
            fail($sformatf("the read taken behind a waiting response gave %h, expected 00000031", s_axi_rdata));
        end

        repeat (8) next_cycle();
        $display("%0d writes, %0d reads, %0d cycles of read data held", writes, reads, held_cycles);
        if (held_cycles == 0) fail("no read response ever waited");
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (4000) @(posedge clk);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
