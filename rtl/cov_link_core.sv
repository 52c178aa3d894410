// Settings and status link, core side

module cov_link_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        rst_n_link,

    // handshake
    input  logic        req,
    output logic        ack,
    input  logic        fabric_reset_n,
    input  logic        hold_enable,
    input  logic [7:0]  hold_det_count,
    input  logic [2:0]  hold_group_count,

    // settings to the core
    output logic        enable,
    output logic [7:0]  det_count,
    output logic [2:0]  group_count,

    // status and events from the core
    input  logic        aligned,
    input  logic        busy,
    input  logic [7:0]  det_applied,
    input  logic [2:0]  group_applied,
    input  logic        event_tlast_early,
    input  logic        event_tlast_late,
    input  logic        event_mark_inside,
    input  logic        event_mark_missing,
    input  logic        event_frame_done,
    input  logic        event_snapshot,
    input  logic        event_matrix,
    input  logic        event_drop,

    // status held for the fabric side, stable while ack is high
    output logic        held_enabled,
    output logic        held_aligned,
    output logic        held_busy,
    output logic [7:0]  held_det_applied,
    output logic [2:0]  held_group_applied,
    output logic [31:0] held_snapshot_count,
    output logic [31:0] held_matrix_count,
    output logic [31:0] held_frame_count,
    output logic [31:0] held_drop_count,
    output logic [4:0]  held_events
);

    logic        req_seen;
    logic        ack_q;
    logic        fabric_active;
    logic        capture;
    logic        take_settings;
    logic        acknowledged;
    logic        enable_next;
    logic [4:0]  events;
    logic [4:0]  pending;
    logic [31:0] snapshot_count;
    logic [31:0] matrix_count;
    logic [31:0] frame_count;
    logic [31:0] drop_count;
    logic        count_clk;
    logic        held_clk;

    // Synchronize req and the fabric reset
    cov_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (req),
        .out   (req_seen)
    );

    cov_sync u_fabric_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (fabric_reset_n),
        .out   (fabric_active)
    );

    assign capture = req_seen & ~ack_q;

    // Acknowledge a new req, release once req falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else if (capture) begin
            ack_q <= 1'b1;
        end else if (!req_seen) begin
            ack_q <= 1'b0;
        end
    end

    // Show ack only while the core's pin has been high since its last reset
    // Before the core's first reset its flops hold their power-up values, and a capture on the
    // edges before that reset would give the fabric side undefined status and events. Every pin
    // pulse that lowers rst_n_link resets the whole core, which clears ack_q before it rises again.
    assign ack = ack_q & rst_n_link;

    // The fabric side may have loaded the held settings before this side's reset ended, so the
    // first transfer after the reset carries only status and events. Its acknowledgement makes the
    // fabric side start the next transfer, which loads the settings as they stand after the release.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledged <= 1'b0;
        end else if (capture) begin
            acknowledged <= 1'b1;
        end
    end

    assign take_settings = capture & acknowledged;

    // Take the settings under the synchronized req, and fall back to disabled while the
    // fabric side is in reset
    assign enable_next = fabric_active & (take_settings ? hold_enable : enable);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            det_count <= 8'd1;
            group_count <= 3'd1;
        end else if (!fabric_active) begin
            enable <= 1'b0;
            det_count <= 8'd1;
            group_count <= 3'd1;
        end else if (take_settings) begin
            enable <= hold_enable;
            det_count <= hold_det_count;
            group_count <= hold_group_count;
        end
    end

    // Count events, clocked only in a cycle with an event or in reset
    cov_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (~rst_n | event_snapshot | event_matrix | event_frame_done | event_drop),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_count <= '0;
            matrix_count <= '0;
            frame_count <= '0;
            drop_count <= '0;
        end else begin
            snapshot_count <= snapshot_count + 32'(event_snapshot);
            matrix_count <= matrix_count + 32'(event_matrix);
            frame_count <= frame_count + 32'(event_frame_done);
            drop_count <= drop_count + 32'(event_drop);
        end
    end

    // Collect events until the next transfer takes them. An event in the capture cycle stays
    // pending, and events are discarded while the fabric side is in reset.
    assign events = {event_frame_done, event_mark_missing, event_mark_inside, event_tlast_late, event_tlast_early};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else if (!fabric_active) begin
            pending <= '0;
        end else if (capture) begin
            pending <= events;
        end else begin
            pending <= pending | events;
        end
    end

    // Keep the holding register out of reset, so that a core reset never changes it while the
    // fabric side may be sampling it
    cov_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_enabled <= enable_next;
        held_aligned <= aligned;
        held_busy <= busy;
        held_det_applied <= det_applied;
        held_group_applied <= group_applied;
        held_snapshot_count <= snapshot_count;
        held_matrix_count <= matrix_count;
        held_frame_count <= frame_count;
        held_drop_count <= drop_count;
        held_events <= pending;
    end

endmodule
