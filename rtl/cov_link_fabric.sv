// Settings and status link, fabric side

module cov_link_fabric (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        rst_n_link,

    // settings from the registers
    input  logic        enable,
    input  logic [7:0]  det_count,
    input  logic [2:0]  group_count,

    // handshake
    output logic        req,
    input  logic        ack,
    output logic        hold_enable,
    output logic [7:0]  hold_det_count,
    output logic [2:0]  hold_group_count,

    // status held by the core side, stable while ack is high
    input  logic        core_reset_n,
    input  logic        held_enabled,
    input  logic        held_aligned,
    input  logic        held_busy,
    input  logic [7:0]  held_det_applied,
    input  logic [2:0]  held_group_applied,
    input  logic [31:0] held_snapshot_count,
    input  logic [31:0] held_matrix_count,
    input  logic [31:0] held_frame_count,
    input  logic [31:0] held_drop_count,
    input  logic [4:0]  held_events,

    // status to the registers
    output logic        core_in_reset,
    output logic        status_enabled,
    output logic        status_aligned,
    output logic        status_busy,
    output logic [7:0]  status_det_applied,
    output logic [2:0]  status_group_applied,
    output logic [31:0] snapshot_count,
    output logic [31:0] matrix_count,
    output logic [31:0] frame_count,
    output logic [31:0] drop_count,
    output logic [3:0]  event_error,
    output logic        event_frame_done,
    output logic        event_core_reset
);

    logic       ack_low;
    logic       req_q;
    logic       start;
    logic       load;
    logic [4:0] delivered_events;
    logic       delivered;
    logic       core_in_reset_previous;
    logic       status_clk;

    // Synchronize the inverted ack, so that after a fabric reset the side waits to see ack low
    // before it raises req, and never takes a holding register left from before the reset
    cov_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (~ack),
        .out   (ack_low)
    );

    assign start = ~req_q & ack_low;
    assign load = req_q & ~ack_low;

    // Raise req with the settings held, drop it once the status is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
        end else if (start) begin
            req_q <= 1'b1;
        end else if (load) begin
            req_q <= 1'b0;
        end
    end

    // Show req only while the fabric pin has been high since its last reset
    // The core then never takes settings held from this domain's power-up values. Every pin pulse
    // that lowers rst_n_link resets the whole fabric domain, which clears req_q before it rises again.
    assign req = req_q & rst_n_link;

    // Keep the held settings out of reset, so that a fabric reset never changes them while the
    // core side may be sampling them
    always_ff @(posedge clk) begin
        if (start) begin
            hold_enable <= enable;
            hold_det_count <= det_count;
            hold_group_count <= group_count;
        end
    end

    // Take the status under the synchronized ack, on a clock gated by the load and open in reset
    cov_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (~rst_n | load),
        .test_enable (test_enable),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_enabled <= 1'b0;
            status_aligned <= 1'b0;
            status_busy <= 1'b0;
            status_det_applied <= '0;
            status_group_applied <= '0;
            snapshot_count <= '0;
            matrix_count <= '0;
            frame_count <= '0;
            drop_count <= '0;
            delivered_events <= '0;
        end else begin
            status_enabled <= held_enabled;
            status_aligned <= held_aligned;
            status_busy <= held_busy;
            status_det_applied <= held_det_applied;
            status_group_applied <= held_group_applied;
            snapshot_count <= held_snapshot_count;
            matrix_count <= held_matrix_count;
            frame_count <= held_frame_count;
            drop_count <= held_drop_count;
            delivered_events <= held_events;
        end
    end

    // Pulse the delivered events once, in the cycle after the load
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delivered <= 1'b0;
        end else begin
            delivered <= load;
        end
    end

    assign event_error = delivered ? delivered_events[3:0] : 4'd0;
    assign event_frame_done = delivered & delivered_events[4];

    // Watch the core reset, inverted so that the level reads 0 right after a fabric reset
    cov_sync u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .in    (~core_reset_n),
        .out   (core_in_reset)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_in_reset_previous <= 1'b0;
        end else begin
            core_in_reset_previous <= core_in_reset;
        end
    end

    assign event_core_reset = core_in_reset & ~core_in_reset_previous;

endmodule
