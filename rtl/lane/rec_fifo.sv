// Record FIFO and credit sender

module rec_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_valid,
    input  logic [1:0]  word_index,
    input  logic [63:0] word_data,
    output logic        fifo_room,
    input  logic        rec_credit,
    output logic        rec_valid,
    output logic [63:0] rec_data
);

    localparam logic [4:0] RECORDS = 5'd16;

    logic [3:0]  write_record;
    logic        write_last;
    logic [5:0]  read_word;
    logic        read_last;
    logic [4:0]  held;
    logic [4:0]  held_next;
    logic        stored;

    logic [3:0]  credits;
    logic [3:0]  credits_next;
    logic        credited;
    logic        issue;
    logic        issued;
    logic [63:0] read_data;

    // Write the record words into their slot
    assign write_last = word_valid && (word_index == 2'd3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_record <= '0;
        end else if (write_last) begin
            write_record <= write_record + 4'd1;
        end
    end

    // Count whole records in the macro, from the last word written to the last word read
    assign read_last = issue && (read_word[1:0] == 2'd3);

    always_comb begin
        held_next = held;
        if (write_last && !read_last) begin
            held_next = held + 5'd1;
        end else if (read_last && !write_last) begin
            held_next = held - 5'd1;
        end
    end

    // Keep the flags that start a read or stop a record in flops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= '0;
            stored <= 1'b0;
            fifo_room <= 1'b1;
        end else begin
            held <= held_next;
            stored <= (held_next != 5'd0);
            fifo_room <= (held_next != RECORDS);
        end
    end

    // Count credits from the top
    always_comb begin
        credits_next = credits;
        if (rec_credit && !issue) begin
            credits_next = credits + 4'd1;
        end else if (issue && !rec_credit) begin
            credits_next = credits - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= '0;
            credited <= 1'b0;
        end else begin
            credits <= credits_next;
            credited <= (credits_next != 4'd0);
        end
    end

    // Read one word a cycle while a whole record waits and a credit is left
    assign issue = stored && credited;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_word <= '0;
        end else if (issue) begin
            read_word <= read_word + 6'd1;
        end
    end

    sram_2p_64x64 u_records (
        .clk           (clk),
        .write_enable  (word_valid),
        .write_address ({write_record, word_index}),
        .write_data    (word_data),
        .read_enable   (issue),
        .read_address  (read_word),
        .read_data     (read_data)
    );

    // Send from flops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued <= 1'b0;
            rec_valid <= 1'b0;
        end else begin
            issued <= issue;
            rec_valid <= issued;
        end
    end

    always_ff @(posedge clk) begin
        if (issued) begin
            rec_data <= read_data;
        end
    end

    // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
    localparam logic [15:0] CHECK_MARK = 16'hA5C3;

    logic [15:0] check_mark;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_mark <= CHECK_MARK;
        end
    end

    // Never write over an unsent record, never send without a credit
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) held <= RECORDS);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(word_valid && (word_index == 2'd1) && (held == RECORDS)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(issue && (credits == 4'd0)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(rec_credit && !issue && (credits == 4'hF)));

endmodule
