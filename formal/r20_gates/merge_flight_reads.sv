// Merge and tracker: a result reads a queued entry, and the free entry is never a queued one

module merge_flight_reads (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         track_enable,
    input  logic [63:0]  time_bus,
    input  logic [3:0]   lane_rec_valid,
    input  logic [255:0] lane_rec_data,
    input  logic [3:0]   lane_rec_stamp,
    input  logic [1:0]   release_count,
    input  logic         entry_taken
);

    logic         clearing;
    logic         issue_slot;
    logic         issue_valid;
    logic [255:0] issue_record;
    logic         result_valid;

    rec_merge #(
        .TIME_DELAY  (2),
        .LAG_MARGIN  (16),
        .QUEUE_SLOTS (3)
    ) u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .time_bus        (time_bus),
        .lane_rec_valid  (lane_rec_valid),
        .lane_rec_data   (lane_rec_data),
        .lane_rec_stamp  (lane_rec_stamp),
        .lane_rec_credit (),
        .hold            (clearing),
        .issue_slot      (issue_slot),
        .release_count   (release_count),
        .entry_taken     (entry_taken),
        .issue_valid     (issue_valid),
        .issue_record    (issue_record),
        .result_valid    (result_valid),
        .result_record   ()
    );

    xt_tracker u_tracker (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .track_enable    (track_enable),
        .lookup_valid    (issue_valid),
        .lookup_record   (issue_record),
        .clearing        (clearing),
        .issue_slot      (issue_slot),
        .result_valid    (result_valid),
        .result_fields   (),
        .event_lookup    (),
        .event_opened    (),
        .event_closed    (),
        .event_evicted   (),
        .event_untracked ()
    );

    // Reset at the first edge from any state, then leave every input free
    logic       started = 1'b0;
    logic [2:0] queued = '0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (!rst_n) begin
            queued <= '0;
        end else begin
            queued <= queued + 3'(issue_valid) - 3'(result_valid);
        end
    end

    // Each queued record is one of the tracker's three stages. With at most three queued the write pointer never
    // points at a queued entry, so an entry written in every cycle changes none of them, and a result always reads
    // a queued entry.
    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end else begin
            assert (queued == 3'(u_tracker.request_valid) + 3'(u_tracker.compare_valid) + 3'(u_tracker.update_valid));
            assert (queued <= 3'd3);
            assert (u_merge.flight_write == u_merge.flight_read + 2'(queued));
            if (result_valid) begin
                assert (queued != 3'd0);
            end
        end
    end

endmodule
