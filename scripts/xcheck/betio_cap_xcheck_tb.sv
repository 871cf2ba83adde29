// Top reset check bench

`timescale 1ns / 1ps

module betio_cap_xcheck_tb;

    localparam real PERIOD_NS = 0.9412;
    localparam int LANES = 4;
    localparam int RESET_CYCLES = 20;
    localparam int AXI_RESET_CYCLES = 2 * RESET_CYCLES;
    localparam int TABLE_CHECK_CYCLE = 300;
    localparam int DRAIN_CYCLES = 1000;
    localparam int LINE_DEPTH = 65536;
    localparam int AXI_TIMEOUT = 64;
    localparam int SIGNALS = 20;
    localparam logic [SIGNALS-1:0] AXI_SIGNALS = 20'h000FE;

    logic          clk = 1'b0;
    logic          axi_clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          axi_rst_n = 1'b0;
    logic [39:0]   phy_data [LANES];
    logic [LANES-1:0] phy_valid = '0;
    logic [63:0]   time_bus = '0;
    logic [19:0]   scan_out;
    logic [255:0]  rec_data;
    logic          rec_valid;
    logic [11:0]   s_axi_araddr = '0;
    logic          s_axi_arvalid = 1'b0;
    logic          s_axi_awready;
    logic          s_axi_wready;
    logic [1:0]    s_axi_bresp;
    logic          s_axi_bvalid;
    logic          s_axi_arready;
    logic [31:0]   s_axi_rdata;
    logic [1:0]    s_axi_rresp;
    logic          s_axi_rvalid;

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            phy_data[lane] = '0;
        end
    end

    // Internal signals by their RTL names, or by the flops and macros of a gate netlist, whose probes the check
    // writes from the netlist's instance names
`ifdef XCHECK_NETLIST
    `include "xcheck_probes.svh"
`else
    `define XCHECK_CLEARING dut.tracker_clearing
    `define XCHECK_UPDATE_VALID dut.u_tracker.update_valid
    `define XCHECK_HIT dut.u_tracker.hit
    `define XCHECK_ENTRIES {dut.u_tracker.entry[3], dut.u_tracker.entry[2], dut.u_tracker.entry[1], dut.u_tracker.entry[0]}
    `define XCHECK_LANES(port) dut.lane_``port
    `define XCHECK_TABLE_WORD(way, half, address) dut.u_tracker.g_way[way].u_bank.g_half[half].u_sram.u_macro.mem[address]
`endif

    betio_cap dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out),
        .phy0_data     (phy_data[0]),
        .phy1_data     (phy_data[1]),
        .phy2_data     (phy_data[2]),
        .phy3_data     (phy_data[3]),
        .phy0_valid    (phy_valid[0]),
        .phy1_valid    (phy_valid[1]),
        .phy2_valid    (phy_valid[2]),
        .phy3_valid    (phy_valid[3]),
        .time_bus      (time_bus),
        .rec_data      (rec_data),
        .rec_valid     (rec_valid),
        .rec_ready     (1'b1),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1)
    );

    // Clocks: axi_clk rises on every other rising edge of clk
    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            axi_clk = !axi_clk;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    // Checked outputs, then the lanes' status and the tracker's clear flag
    string         names [SIGNALS] = '{"rec_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                       "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "scan_out",
                                       "lane_stat_lock", "lane_stat_lock_loss", "lane_stat_cw_corrected",
                                       "lane_stat_cw_uncorrectable", "lane_stat_frame", "lane_stat_crc_error",
                                       "lane_stat_block_error", "lane_stat_rec_drop", "lane_rec_valid",
                                       "lane_rec_stamp", "tracker_clearing"};

    function automatic logic [SIGNALS-1:0] unknown_signals();
        return {$isunknown(`XCHECK_CLEARING), $isunknown(`XCHECK_LANES(rec_stamp)), $isunknown(`XCHECK_LANES(rec_valid)),
                $isunknown(`XCHECK_LANES(stat_rec_drop)), $isunknown(`XCHECK_LANES(stat_block_error)),
                $isunknown(`XCHECK_LANES(stat_crc_error)), $isunknown(`XCHECK_LANES(stat_frame)),
                $isunknown(`XCHECK_LANES(stat_cw_uncorrectable)), $isunknown(`XCHECK_LANES(stat_cw_corrected)),
                $isunknown(`XCHECK_LANES(stat_lock_loss)), $isunknown(`XCHECK_LANES(stat_lock)),
                $isunknown(scan_out), $isunknown(s_axi_rresp), $isunknown(s_axi_bresp), $isunknown(s_axi_rvalid),
                $isunknown(s_axi_arready), $isunknown(s_axi_bvalid), $isunknown(s_axi_wready),
                $isunknown(s_axi_awready), $isunknown(rec_valid)};
    endfunction

    // Both resets are asserted from power-up for the specified 20 cycles of their own clock, so the core leaves
    // reset 20 clk cycles before the register domain. A sample at cycle n follows rising edge n of clk, where
    // edge 1 is the first that samples axi_rst_n high. Each signal is judged from the release of the resets that
    // it depends on: the AXI outputs from the later one, the rest from the core reset's.
    localparam int CORE_RELEASE = -RESET_CYCLES;

    int            cycle = 1 - AXI_RESET_CYCLES;
    int            release_cycle [SIGNALS];
    int            last_unknown [SIGNALS];
    int            unknown_after [SIGNALS];
    int            records = 0;
    int            records_unknown = 0;
    int            reads = 0;
    int            reads_unknown = 0;
    int            lookups = 0;
    int            lookups_unknown = 0;
    int            hits = 0;
    int            first_lookup = 0;
    int            stream_start = -1;
    logic [43:0]   lines [LANES][LINE_DEPTH];
    int            line_count = 0;
    string         case_path;

    initial begin
        for (int i = 0; i < SIGNALS; i++) begin
            release_cycle[i] = AXI_SIGNALS[i] ? 0 : CORE_RELEASE;
            last_unknown[i] = -AXI_RESET_CYCLES;
            unknown_after[i] = 0;
        end
    end

    // Sample, then drive the inputs for the next edge
    always @(negedge clk) begin
        logic [SIGNALS-1:0] unknown;
        int line;

        unknown = unknown_signals();
        for (int i = 0; i < SIGNALS; i++) begin
            if (unknown[i]) begin
                last_unknown[i] = cycle;
                if (cycle > release_cycle[i]) begin
                    unknown_after[i]++;
                end
            end
        end

        // Records and read data are checked while valid, the hit vector and the entries in the update stage
        if (cycle > 0 && rec_valid !== 1'b0) begin
            records++;
            records_unknown += $isunknown(rec_data);
        end
        if (cycle > 0 && s_axi_rvalid !== 1'b0) begin
            reads++;
            reads_unknown += $isunknown(s_axi_rdata);
        end
        if (cycle > 0 && `XCHECK_UPDATE_VALID !== 1'b0) begin
            if (lookups == 0) begin
                first_lookup = cycle;
            end
            lookups++;
            hits += `XCHECK_HIT != 4'd0;
            if ($isunknown(`XCHECK_HIT) || $isunknown(`XCHECK_ENTRIES)) begin
                lookups_unknown++;
            end
        end

        if (cycle == CORE_RELEASE) begin
            rst_n <= 1'b1;
            $display("xcheck: core reset released after %0d clk cycles", RESET_CYCLES);
        end
        if (cycle == 0) begin
            axi_rst_n <= 1'b1;
            $display("xcheck: register reset released after %0d axi_clk cycles", RESET_CYCLES);
        end
        time_bus <= time_bus + 64'd1;
        line = cycle - stream_start;
        for (int lane = 0; lane < LANES; lane++) begin
            if (stream_start >= 0 && line >= 0 && line < line_count) begin
                phy_valid[lane] <= lines[lane][line][40];
                phy_data[lane] <= lines[lane][line][39:0];
            end else begin
                phy_valid[lane] <= 1'b0;
                phy_data[lane] <= '0;
            end
        end

        if (cycle > 0 && cycle % 1000 == 0) begin
            $display("xcheck: cycle %0d, %0d lookups, %0d records", cycle, lookups, records);
        end
        cycle++;
    end

    // Count the words of the eight tracker macros that are unknown or not zero
    int            table_unknown [8];
    int            table_nonzero [8];
    event          table_check;

    for (genvar way = 0; way < 4; way++) begin : g_way
        for (genvar half = 0; half < 2; half++) begin : g_half
            always @(table_check) begin
                table_unknown[2 * way + half] = 0;
                table_nonzero[2 * way + half] = 0;
                for (int address = 0; address < 256; address++) begin
                    if ($isunknown(`XCHECK_TABLE_WORD(way, half, address))) begin
                        table_unknown[2 * way + half]++;
                    end else if (`XCHECK_TABLE_WORD(way, half, address) != '0) begin
                        table_nonzero[2 * way + half]++;
                    end
                end
            end
        end
    end

    // Read one register on the AXI port and report it with its reset value
    task automatic read_register(input logic [11:0] address, input string name, input logic [31:0] expected);
        int waited = 0;

        @(negedge clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        if (waited >= AXI_TIMEOUT) begin
            $display("xcheck register 0x%03h %s timeout address", address, name);
            return;
        end

        waited = 0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
        if (waited >= AXI_TIMEOUT) begin
            $display("xcheck register 0x%03h %s timeout data", address, name);
            return;
        end
        $display("xcheck register 0x%03h %s value %08h expected %08h response %b", address, name, s_axi_rdata,
                 expected, s_axi_rresp);
    endtask

    string counter_names [8] = '{"FRAMES", "CRC_ERRORS", "CW_CORRECTED", "CW_UNCORRECTABLE", "SYMBOLS_CORRECTED",
                                 "BLOCK_ERRORS", "LOCK_LOSSES", "RECORDS_DROPPED"};

    // Reset, check the table after the clear, read every register, then stream a case through the tracker
    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $fatal(1, "xcheck: no +case=FOLDER given");
        end
        for (int lane = 0; lane < LANES; lane++) begin
            $readmemh($sformatf("%s/phy%0d.hex", case_path, lane), lines[lane]);
        end
        while (line_count < LINE_DEPTH && !$isunknown(lines[0][line_count])) begin
            line_count++;
        end
        $display("xcheck: case %s, %0d lines", case_path, line_count);

        wait (cycle > TABLE_CHECK_CYCLE);
        -> table_check;
        #0;
        for (int macro = 0; macro < 8; macro++) begin
            $display("xcheck table macro %0d words 256 unknown %0d nonzero %0d", macro, table_unknown[macro],
                     table_nonzero[macro]);
        end

        $display("xcheck: reading the registers");
        read_register(12'h000, "ID", 32'hBE7C_0100);
        read_register(12'h004, "CTRL", 32'h0000_00F3);
        read_register(12'h008, "STATUS", 32'h0000_0000);
        read_register(12'h00C, "COUNTER_CLEAR", 32'h0000_0000);
        read_register(12'h010, "FILTER", 32'h0000_0000);
        read_register(12'h014, "NVME_TYPE", 32'h0000_0028);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int counter = 0; counter < 8; counter++) begin
                read_register(12'h100 + 12'(32 * lane + 4 * counter), $sformatf("LANE%0d_%s", lane, counter_names[counter]),
                              32'd0);
            end
        end
        read_register(12'h200, "TRK_LOOKUPS", 32'd0);
        read_register(12'h204, "TRK_OPENED", 32'd0);
        read_register(12'h208, "TRK_CLOSED", 32'd0);
        read_register(12'h20C, "TRK_EVICTIONS", 32'd0);
        read_register(12'h210, "TRK_UNTRACKED", 32'd0);
        read_register(12'h214, "unmapped", 32'd0);
        read_register(12'h218, "unmapped", 32'd0);
        read_register(12'h21C, "unmapped", 32'd0);
        read_register(12'h220, "OUT_RECORDS", 32'd0);
        read_register(12'h224, "OUT_FILTERED", 32'd0);

        @(negedge clk);
        stream_start = cycle + 1;
        $display("xcheck: streaming the case from cycle %0d", stream_start);
        wait (cycle > stream_start + line_count + DRAIN_CYCLES);
        @(negedge clk);

        for (int i = 0; i < SIGNALS; i++) begin
            $display("xcheck signal %s known_from %0d unknown_samples %0d release %s", names[i],
                     last_unknown[i] + 1 - release_cycle[i], unknown_after[i], AXI_SIGNALS[i] ? "axi_rst_n" : "rst_n");
        end
        $display("xcheck qualified rec_data by rec_valid samples %0d unknown %0d", records, records_unknown);
        $display("xcheck lookups %0d unknown %0d hits %0d first_cycle %0d", lookups, lookups_unknown, hits, first_lookup);
        $display("xcheck qualified s_axi_rdata by s_axi_rvalid samples %0d unknown %0d", reads, reads_unknown);
        $display("xcheck done cycles %0d", cycle);
        $finish;
    end

endmodule
