// Snapshot ingest

module cov_ingest (
    input  logic        clk,
    input  logic        rst_n,

    // settings
    input  logic        enable,
    input  logic [7:0]  det_count,
    input  logic [2:0]  group_count,

    // snapshot stream
    input  logic        snap_tvalid,
    output logic        snap_tready,
    input  logic [63:0] snap_tdata,
    input  logic        snap_tlast,
    input  logic        snap_tuser,

    // queue writes, port A (banks 0 and 2 take the low sample, banks 1 and 3 the high one)
    output logic [3:0]  write_enable,
    output logic [7:0]  write_address,
    output logic [31:0] write_data_low,
    output logic [31:0] write_data_high,

    // queue slots
    output logic        snapshot_written,
    input  logic        slot_freed,

    // counts of the next frame, held for the sequencer
    output logic        frame_valid,
    output logic [7:0]  frame_det_count,
    output logic [2:0]  frame_group_count,
    output logic [6:0]  frame_slot,
    input  logic        frame_taken,

    // status
    output logic        aligned,
    output logic        holds_data,
    output logic [7:0]  det_applied,
    output logic [2:0]  group_applied,
    output logic        event_tlast_early,
    output logic        event_tlast_late,
    output logic        event_mark_inside,
    output logic        event_mark_missing,
    output logic        event_drop
);

    localparam int SLOTS = 85;

    logic       enable_q;
    logic [7:0] det_count_q;
    logic [2:0] group_count_q;
    logic [2:0] beat;
    logic       frame_start_due;
    logic       first_of_frame;
    logic [6:0] det_index;
    logic [1:0] group_index;
    logic [6:0] write_slot;
    logic [7:0] slot_base;
    logic [6:0] occupancy;
    logic [23:0] sample_low;
    logic [23:0] sample_high;

    logic in_snapshot;
    logic mark_due;
    logic queue_full;
    logic accept;
    logic framed;
    logic first_beat;
    logic last_beat;
    logic tlast_early;
    logic tlast_late;
    logic mark_inside;
    logic mark_missing;
    logic framing_error;
    logic keep;
    logic complete;
    logic last_det;
    logic last_group;

    // Ready
    assign in_snapshot = aligned & (beat != 3'd0);
    assign mark_due = ~aligned | frame_start_due;
    assign queue_full = occupancy == 7'(SLOTS);

    // Hold a frame mark back while the sequencer still has the previous frame's counts to take
    // Close the port from the cycle in which the core enters reset, because the registers behind
    // it clear only on the next edge.
    assign snap_tready = rst_n & (in_snapshot | (enable_q & ~queue_full & ~(mark_due & frame_valid)));

    assign accept = snap_tvalid & snap_tready;

    // Framing checks
    assign framed = accept & (aligned | snap_tuser);
    assign first_beat = beat == 3'd0;
    assign last_beat = beat == 3'd5;
    assign tlast_early = framed & snap_tlast & ~last_beat;
    assign tlast_late = framed & ~snap_tlast & last_beat;
    assign mark_inside = framed & aligned & snap_tuser & ~(first_beat & frame_start_due);
    assign mark_missing = framed & aligned & ~snap_tuser & first_beat & frame_start_due;
    assign framing_error = tlast_early | tlast_late | mark_inside | mark_missing;
    assign keep = framed & ~framing_error;
    assign complete = keep & last_beat;

    assign last_det = {1'b0, det_index} == det_applied - 8'd1;
    assign last_group = {1'b0, group_index} == group_applied - 3'd1;

    // Settings, with the counts registered beside the enable, so that a frame mark accepted under
    // enable_q takes the counts that stood with that enable
    // The registers behind snap_tready clear on a clock edge, so that the port never moves through
    // a reset pin's clear arc.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            det_count_q <= 8'd1;
            group_count_q <= 3'd1;
        end else begin
            enable_q <= enable;
            det_count_q <= det_count;
            group_count_q <= group_count;
        end
    end

    // Alignment and beat position
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            beat <= 3'd0;
        end else if (framing_error) begin
            aligned <= 1'b0;
            beat <= 3'd0;
        end else if (keep) begin
            aligned <= 1'b1;
            beat <= last_beat ? 3'd0 : beat + 3'd1;
        end
    end

    // Frame position
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_start_due <= 1'b0;
            first_of_frame <= 1'b0;
            det_index <= 7'd0;
            group_index <= 2'd0;
            det_applied <= 8'd1;
            group_applied <= 3'd1;
        end else if (keep && first_beat && snap_tuser) begin
            frame_start_due <= 1'b0;
            first_of_frame <= 1'b1;
            det_index <= 7'd0;
            group_index <= 2'd0;
            det_applied <= det_count_q;
            group_applied <= group_count_q;
        end else if (keep && first_beat) begin
            first_of_frame <= 1'b0;
        end else if (complete) begin
            if (last_det) begin
                det_index <= 7'd0;
                if (last_group) begin
                    frame_start_due <= 1'b1;
                end else begin
                    group_index <= group_index + 2'd1;
                end
            end else begin
                det_index <= det_index + 7'd1;
            end
        end
    end

    // Counts hand-off, loaded when the frame's first snapshot is complete
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_det_count <= 8'd1;
            frame_group_count <= 3'd1;
            frame_slot <= 7'd0;
        end else if (complete && first_of_frame) begin
            frame_valid <= 1'b1;
            frame_det_count <= det_applied;
            frame_group_count <= group_applied;
            frame_slot <= write_slot;
        end else if (frame_taken) begin
            frame_valid <= 1'b0;
        end
    end

    // Slot pointer and occupancy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 7'd0;
            slot_base <= 8'd0;
        end else if (complete) begin
            write_slot <= write_slot == 7'(SLOTS - 1) ? 7'd0 : write_slot + 7'd1;
            slot_base <= slot_base == 8'(3 * (SLOTS - 1)) ? 8'd0 : slot_base + 8'd3;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 7'd0;
        end else if (complete && !slot_freed) begin
            occupancy <= occupancy + 7'd1;
        end else if (!complete && slot_freed) begin
            occupancy <= occupancy - 7'd1;
        end
    end

    // Queue write registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 4'b0000;
            snapshot_written <= 1'b0;
        end else begin
            write_enable <= {{2{keep & beat[0]}}, {2{keep & ~beat[0]}}};
            snapshot_written <= complete;
        end
    end

    always_ff @(posedge clk) begin
        if (keep) begin
            write_address <= slot_base + {6'd0, beat[2:1]};
            sample_low <= {snap_tdata[27:16], snap_tdata[11:0]};
            sample_high <= {snap_tdata[59:48], snap_tdata[43:32]};
        end
    end

    assign write_data_low = {4'd0, sample_low[23:12], 4'd0, sample_low[11:0]};
    assign write_data_high = {4'd0, sample_high[23:12], 4'd0, sample_high[11:0]};

    // Events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_tlast_early <= 1'b0;
            event_tlast_late <= 1'b0;
            event_mark_inside <= 1'b0;
            event_mark_missing <= 1'b0;
            event_drop <= 1'b0;
        end else begin
            event_tlast_early <= tlast_early;
            event_tlast_late <= tlast_late;
            event_mark_inside <= mark_inside;
            event_mark_missing <= mark_missing;
            event_drop <= accept & ~keep;
        end
    end

    assign holds_data = in_snapshot | (occupancy != 7'd0);

endmodule
