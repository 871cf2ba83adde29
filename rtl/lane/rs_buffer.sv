// Codeword ring buffer

module rs_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sw_valid,
    input  logic [59:0] sw_data,
    input  logic [3:0]  sw_lag,
    input  logic        sw_locked,
    output logic        write_strobe,
    input  logic        read_enable,
    output logic [59:0] read_data,
    output logic [3:0]  read_lag
);

    localparam int WORDS = 256;

    logic [7:0]  write_address;
    logic [7:0]  read_address;
    logic        read_upper;
    logic [8:0]  occupancy;
    logic [63:0] lower_data;
    logic [63:0] upper_data;
    logic [63:0] word;

    // Write only words of decoded codewords
    assign write_strobe = sw_valid & sw_locked;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_address <= '0;
            read_address <= '0;
            occupancy <= '0;
        end else begin
            if (write_strobe) begin
                write_address <= write_address + 8'd1;
            end
            if (read_enable) begin
                read_address <= read_address + 8'd1;
            end
            occupancy <= occupancy + {8'd0, write_strobe} - {8'd0, read_enable};
        end
    end

    // Split the ring by the top address bit
    sram_2p_128x64 u_lower (
        .clk           (clk),
        .write_enable  (write_strobe & ~write_address[7]),
        .write_address (write_address[6:0]),
        .write_data    ({sw_lag, sw_data}),
        .read_enable   (read_enable & ~read_address[7]),
        .read_address  (read_address[6:0]),
        .read_data     (lower_data)
    );

    sram_2p_128x64 u_upper (
        .clk           (clk),
        .write_enable  (write_strobe & write_address[7]),
        .write_address (write_address[6:0]),
        .write_data    ({sw_lag, sw_data}),
        .read_enable   (read_enable & read_address[7]),
        .read_address  (read_address[6:0]),
        .read_data     (upper_data)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_upper <= 1'b0;
        end else if (read_enable) begin
            read_upper <= read_address[7];
        end
    end

    assign word = read_upper ? upper_data : lower_data;
    assign read_data = word[59:0];
    assign read_lag = word[63:60];

    // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
    localparam logic [15:0] CHECK_MARK = 16'hA5C3;

    logic [15:0] check_mark;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_mark <= CHECK_MARK;
        end
    end

    // Never overwrite an unread word, never read an empty ring
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) occupancy + {8'd0, write_strobe} <= 9'(WORDS))
        else $error("rs_buffer: ring overflow");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(read_enable && occupancy == '0))
        else $error("rs_buffer: read from an empty ring");

endmodule
