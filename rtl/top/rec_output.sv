// Record output queue

module rec_output (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reset_request_n,
    input  logic         test_mode,

    // Capture filter
    input  logic         capture_enable,
    input  logic         drop_crc_error,
    input  logic         drop_untracked,
    input  logic         type_match_enable,
    input  logic [7:0]   type_value,

    // Record from the tracker
    input  logic         in_valid,
    input  logic [255:0] in_record,

    // Record port
    output logic [255:0] rec_data,
    output logic         rec_valid,
    input  logic         rec_ready,

    // Queue entries freed this cycle, returned to the merge, and the entry
    // that the port takes, which is known early in the cycle
    output logic [1:0]   release_count,
    output logic         entry_taken,

    // Counter events
    output logic         event_sent,
    output logic         event_filtered
);

    logic         keep;
    logic         store;
    logic [255:0] queue [4];
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic [2:0]   queue_count;
    logic         ready_seen;
    logic         valid_seen;
    logic         available_seen;
    logic         taken;
    logic [2:0]   untaken;
    logic         available;
    logic [1:0]   next_pointer;
    logic         port_enable;
    logic         port_clk;

    // Drop records that the filter or capture_enable rejects
    always_comb begin
        keep = capture_enable;
        if (drop_crc_error && (in_record[214] || in_record[215])) begin
            keep = 1'b0;
        end
        if (drop_untracked && in_record[233:232] == 2'd0) begin
            keep = 1'b0;
        end
        if (type_match_enable && in_record[127:120] != type_value) begin
            keep = 1'b0;
        end
    end

    assign store = in_valid && keep;

    // Queue entries, each on its own gated clock
    for (genvar slot = 0; slot < 4; slot++) begin : g_entry
        logic         entry_clk;
        logic [255:0] entry;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (store && write_pointer == 2'(slot)),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= in_record;
        end

        assign queue[slot] = entry;
    end

    // Rebuild last cycle's port load from registered copies, so that
    // rec_ready reaches only one gate before the port registers.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            valid_seen <= 1'b0;
            available_seen <= 1'b0;
        end else begin
            ready_seen <= rec_ready;
            valid_seen <= rec_valid;
            available_seen <= available;
        end
    end

    assign taken = (ready_seen || !valid_seen) && available_seen;
    assign untaken = queue_count - 3'(taken);
    assign available = untaken != 3'd0;
    assign next_pointer = read_pointer + 2'(taken);

    // Move the pointers one cycle behind the port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + 2'(store);
            read_pointer <= next_pointer;
            queue_count <= queue_count + 3'(store) - 3'(taken);
        end
    end

    // Load the port register when the sink takes a record or the port is empty
    assign port_enable = rec_ready || !rec_valid;

    clock_gate u_port_gate (
        .clk       (clk),
        .enable    (port_enable),
        .test_mode (test_mode),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        rec_data <= queue[next_pointer];
    end

    // Stop the port on the core reset request, which comes 8 cycles ahead of
    // the reset itself. Records that reach the port meanwhile are dropped
    // uncounted, as the reset would drop them.
    always_ff @(posedge clk) begin
        if (!rst_n || !reset_request_n) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= available || (rec_valid && !rec_ready);
        end
    end

    assign release_count = 2'(taken) + 2'(in_valid && !keep);
    assign entry_taken = taken;

    // Register the counter events. They need no reset of their own, since
    // their sources are low in reset, and leaving it out keeps the reset tree
    // off their way to the register block across the die.
    always_ff @(posedge clk) begin
        event_sent <= ready_seen && valid_seen;
        event_filtered <= in_valid && !keep;
    end

endmodule
