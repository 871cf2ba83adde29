// PMA word to six-symbol word gearbox

module lane_gearbox (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic [39:0] in_data,
    input  logic        skip_bit,
    input  logic        decode,
    output logic        sw_valid,
    output logic [59:0] sw_data,
    output logic        sw_first,
    output logic        sw_last,
    output logic [3:0]  sw_lag,
    output logic        sw_locked
);

    // A burst of 33 words can leave eleven words held: up to 59 bits from before the burst,
    // 360 bits that the output rate holds back, and the part of the head word already read.
    localparam int SLOTS = 11;
    localparam int LAST_WORD = 87;

    logic [SLOTS-1:0] write_slot;
    logic [SLOTS-1:0] read_slot;
    logic [SLOTS-1:0] read_slot_1;
    logic [SLOTS-1:0] read_slot_2;
    logic [5:0]       offset;
    logic [5:0]       shift;
    logic             need_three;
    logic             below_twenty;
    logic             below_nineteen;
    logic             last_word;
    logic [3:0]       fill;
    logic [2:0]       fill_low;
    logic [6:0]       word_index;
    logic [4:0]       now;
    logic             codeword_decode;

    logic [39:0]      slot_data [SLOTS];
    logic [4:0]       slot_time [SLOTS];
    logic [SLOTS-1:0] slot_clk;

    logic [39:0]      head_data;
    logic [39:0]      next_data;
    logic [18:0]      third_data;
    logic [4:0]       next_time;
    logic [4:0]       third_time;
    logic [98:0]      window_next;
    logic [4:0]       arrival_next;
    logic [98:0]      window;
    logic [4:0]       arrival;
    logic             window_clk;
    logic [98:0]      window_shifted;

    logic             available;
    logic             emit;
    logic             skip_now;
    logic             short_step;
    logic [5:0]       offset_plain;
    logic [5:0]       offset_skip;
    logic [5:0]       offset_next;
    logic [1:0]       pop;
    logic [3:0]       fill_next;
    logic [SLOTS-1:0] read_slot_next;
    logic [4:0]       age;
    logic [3:0]       lag;
    logic             word_clk;

    // Store one PMA word per slot behind its own clock gate
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        clock_gate u_gate (
            .clk       (clk),
            .enable    (in_valid & write_slot[i]),
            .test_mode (test_mode),
            .gated_clk (slot_clk[i])
        );

        logic [39:0] data;
        logic [4:0]  stamp;

        always_ff @(posedge slot_clk[i]) begin
            data <= in_data;
            stamp <= now;
        end

        assign slot_data[i] = data;
        assign slot_time[i] = stamp;
    end

    // Read the head slot and the two after it
    assign read_slot_1 = {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
    assign read_slot_2 = {read_slot[SLOTS-3:0], read_slot[SLOTS-1:SLOTS-2]};

    always_comb begin
        head_data = '0;
        next_data = '0;
        third_data = '0;
        next_time = '0;
        third_time = '0;
        for (int i = 0; i < SLOTS; i++) begin
            head_data = head_data | ({40{read_slot[i]}} & slot_data[i]);
            next_data = next_data | ({40{read_slot_1[i]}} & slot_data[i]);
            third_data = third_data | ({19{read_slot_2[i]}} & slot_data[i][18:0]);
            next_time = next_time | ({5{read_slot_1[i]}} & slot_time[i]);
            third_time = third_time | ({5{read_slot_2[i]}} & slot_time[i]);
        end
    end

    // Hold the window one cycle ahead. The read side never moves in the cycle after a word
    // leaves, so the window taken there is the one the next word needs; a PMA word written
    // in that cycle comes straight from the input.
    always_comb begin
        window_next = {third_data, next_data, head_data};
        arrival_next = need_three ? third_time : next_time;
        if (in_valid && fill_low[0]) begin
            window_next[39:0] = in_data;
        end
        if (in_valid && fill_low[1]) begin
            window_next[79:40] = in_data;
        end
        if (in_valid && fill_low[2]) begin
            window_next[98:80] = in_data[18:0];
        end
        if (in_valid && (need_three ? fill_low[2] : fill_low[1])) begin
            arrival_next = now;
        end
    end

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (~emit),
        .test_mode (test_mode),
        .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window <= window_next;
        arrival <= arrival_next;
    end

    // Align the next word to bit 0
    assign window_shifted = window >> shift;

    // Emit when every bit is held, never on two cycles in a row
    assign available = need_three ? (fill >= 4'd3) : (fill >= 4'd2);
    assign emit = available & ~sw_valid;
    assign skip_now = skip_bit & last_word;

    // Advance by 60 bits, or 61 when a bit is skipped
    assign offset_plain = below_twenty ? (offset + 6'd20) : (offset - 6'd20);
    assign offset_skip = below_nineteen ? (offset + 6'd21) : (offset - 6'd19);
    assign short_step = skip_now ? below_nineteen : below_twenty;
    assign offset_next = skip_now ? offset_skip : offset_plain;
    assign pop = emit ? (short_step ? 2'd1 : 2'd2) : 2'd0;

    always_comb begin
        case ({in_valid, pop})
            {1'b1, 2'd0}: fill_next = fill + 4'd1;
            {1'b0, 2'd1}: fill_next = fill - 4'd1;
            {1'b1, 2'd2}: fill_next = fill - 4'd1;
            {1'b0, 2'd2}: fill_next = fill - 4'd2;
            default:      fill_next = fill;
        endcase
    end

    always_comb begin
        case (pop)
            2'd1:    read_slot_next = read_slot_1;
            2'd2:    read_slot_next = read_slot_2;
            default: read_slot_next = read_slot;
        endcase
    end

    // Count the lag from the PMA word that holds the last bit
    assign age = now + 5'd1 - arrival;
    assign lag = (age > 5'd15) ? 4'd15 : age[3:0];

    // Update pointers and counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= SLOTS'(1);
            read_slot <= SLOTS'(1);
            offset <= '0;
            shift <= '0;
            need_three <= 1'b0;
            below_twenty <= 1'b1;
            below_nineteen <= 1'b1;
            last_word <= 1'b0;
            fill <= '0;
            fill_low <= 3'b001;
            word_index <= '0;
            now <= '0;
            codeword_decode <= 1'b0;
        end else begin
            now <= now + 5'd1;
            if (in_valid) begin
                write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
            end
            fill <= fill_next;
            fill_low[0] <= fill_next == 4'd0;
            fill_low[1] <= fill_next == 4'd1;
            fill_low[2] <= fill_next == 4'd2;
            if (emit) begin
                read_slot <= read_slot_next;
                offset <= offset_next;
                // Keep a copy of the offset for the shifter, off the control path
                shift <= offset_next;
                need_three <= offset_next > 6'd20;
                below_twenty <= offset_next < 6'd20;
                below_nineteen <= offset_next < 6'd19;
                last_word <= word_index == 7'(LAST_WORD - 1);
                if (last_word) begin
                    word_index <= '0;
                end else begin
                    word_index <= word_index + 7'd1;
                end
                if (word_index == '0) begin
                    codeword_decode <= decode;
                end
            end
        end
    end

    // Register the output word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sw_valid <= 1'b0;
        end else begin
            sw_valid <= emit;
        end
    end

    clock_gate u_word_gate (
        .clk       (clk),
        .enable    (emit),
        .test_mode (test_mode),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        sw_data <= window_shifted[59:0];
        sw_first <= word_index == '0;
        sw_last <= last_word;
        sw_lag <= lag;
        sw_locked <= (word_index == '0) ? decode : codeword_decode;
    end

    // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
    localparam logic [15:0] CHECK_MARK = 16'hA5C3;

    logic [15:0] check_mark;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_mark <= CHECK_MARK;
        end
    end

    // Check the buffer and the lag bound
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(in_valid && fill == 4'(SLOTS) && pop == 2'd0))
        else $error("lane_gearbox: word buffer overflow");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !sw_valid || sw_lag <= 4'd13)
        else $error("lane_gearbox: lag %0d above 13", sw_lag);

endmodule
