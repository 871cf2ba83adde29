// Tracker: the clear address is read only while clearing, and every clearing edge loads it

module tracker_clear_reads (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         track_enable,
    input  logic         lookup_valid,
    input  logic [255:0] lookup_record
);

    logic clearing;

    xt_tracker u_tracker (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .track_enable    (track_enable),
        .lookup_valid    (lookup_valid),
        .lookup_record   (lookup_record),
        .clearing        (clearing),
        .issue_slot      (),
        .result_valid    (),
        .result_fields   (),
        .event_lookup    (),
        .event_opened    (),
        .event_closed    (),
        .event_evicted   (),
        .event_untracked ()
    );

    // Reset at the first edge from any state, then leave every input free
    logic started = 1'b0;
    logic clear_loaded = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        clear_loaded <= u_tracker.clear_enable;
    end

    // A clearing cycle follows an edge that loaded the address in both copies. Without the enable the open
    // copy's block keeps clearing low, as the gated one does.
    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end else if (clearing) begin
            assert (clear_loaded);
        end
        if (!u_tracker.clear_enable) begin
            assert (!clearing);
        end
    end

endmodule
