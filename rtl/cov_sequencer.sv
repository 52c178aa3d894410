// Snapshot sequencer

module cov_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // queue
    input  logic        snapshot_written,
    input  logic        frame_valid,
    input  logic [7:0]  frame_det_count,
    input  logic [2:0]  frame_group_count,
    input  logic [6:0]  frame_slot,
    output logic        frame_taken,

    // window reader
    input  logic        ready_for_start,
    input  logic [6:0]  next_slot,
    input  logic        last_window,
    output logic        start,

    // output buffer credits
    input  logic        matrix_sent,

    // running snapshot
    output logic        first_from_zero,
    output logic        first_from_preload,
    output logic        load_pending,
    output logic [6:0]  load_detection,

    // last finished snapshot
    output logic        store_pending,
    output logic        result_to_output,
    output logic [6:0]  result_detection,
    output logic        result_frame_last
);

    localparam int BUFFER_ENTRIES = 2;

    logic [6:0] available;
    logic [1:0] credits;
    logic [7:0] det_count;
    logic [2:0] group_count;
    logic [6:0] next_det;
    logic [1:0] next_group;

    logic       store_needed;
    logic       last_group;
    logic       frame_last;
    logic [6:0] detection;

    logic       frame_start;
    logic [6:0] start_det;
    logic [1:0] start_group;
    logic [7:0] start_det_count;
    logic [2:0] start_group_count;
    logic       start_last_det;
    logic       start_last_group;
    logic       single_det;

    // Position of the snapshot that would start next
    assign frame_start = frame_valid & (frame_slot == next_slot);
    assign start_det = frame_start ? 7'd0 : next_det;
    assign start_group = frame_start ? 2'd0 : next_group;
    assign start_det_count = frame_start ? frame_det_count : det_count;
    assign start_group_count = frame_start ? frame_group_count : group_count;
    assign start_last_det = {1'b0, start_det} == start_det_count - 8'd1;
    assign start_last_group = {1'b0, start_group} == start_group_count - 3'd1;
    assign single_det = start_det_count == 8'd1;

    // A last-group snapshot starts only with an output entry that no started snapshot has claimed
    assign start = (available != 7'd0) & ready_for_start & (~start_last_group | (credits != 2'd0));
    assign frame_taken = start & frame_start;

    // Complete snapshots not yet started
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            available <= 7'd0;
        end else if (snapshot_written && !start) begin
            available <= available + 7'd1;
        end else if (!snapshot_written && start) begin
            available <= available - 7'd1;
        end
    end

    // Output buffer credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 2'(BUFFER_ENTRIES);
        end else if (start && start_last_group && !matrix_sent) begin
            credits <= credits - 2'd1;
        end else if (!(start && start_last_group) && matrix_sent) begin
            credits <= credits + 2'd1;
        end
    end

    // Frame position and the running snapshot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_count <= 8'd1;
            group_count <= 3'd1;
            next_det <= 7'd0;
            next_group <= 2'd0;
            first_from_zero <= 1'b0;
            first_from_preload <= 1'b0;
            load_pending <= 1'b0;
            load_detection <= 7'd0;
            store_needed <= 1'b0;
            last_group <= 1'b0;
            frame_last <= 1'b0;
            detection <= 7'd0;
        end else if (start) begin
            det_count <= start_det_count;
            group_count <= start_group_count;
            next_det <= start_last_det ? 7'd0 : start_det + 7'd1;
            next_group <= start_last_det ? start_group + 2'd1 : start_group;
            first_from_zero <= start_group == 2'd0;
            first_from_preload <= (start_group != 2'd0) & ~single_det;

            // Load for the snapshot after this one, which follows in the frame unless an error cuts it off
            load_pending <= ~single_det & ~(start_last_group & start_last_det) & ((start_group != 2'd0) | start_last_det);
            load_detection <= start_last_det ? 7'd0 : start_det + 7'd1;

            // With one detection the next group continues from the accumulators, so nothing is stored
            store_needed <= ~start_last_group & ~single_det;
            last_group <= start_last_group;
            frame_last <= start_last_group & start_last_det;
            detection <= start_det;
        end
    end

    // Hold the finishing snapshot's duties until the next slot has stored or sent it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_pending <= 1'b0;
            result_to_output <= 1'b0;
            result_detection <= 7'd0;
            result_frame_last <= 1'b0;
        end else if (last_window) begin
            store_pending <= store_needed;
            result_to_output <= last_group;
            result_detection <= detection;
            result_frame_last <= frame_last;
        end
    end

endmodule
