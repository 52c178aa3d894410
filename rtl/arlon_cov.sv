// Covariance engine top

module arlon_cov #(
    parameter int L = 3
) (
    // clocks and resets
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    // west: snapshot stream
    input  logic        snap_tvalid,
    output logic        snap_tready,
    input  logic [63:0] snap_tdata,
    input  logic        snap_tlast,
    input  logic        snap_tuser,

    // east: matrix stream
    output logic        mat_tvalid,
    input  logic        mat_tready,
    output logic [63:0] mat_tdata,
    output logic        mat_tlast,
    output logic [7:0]  mat_tuser,

    // north: cube write bus pass-through
    input  logic [63:0] cube_in_data,
    input  logic [7:0]  cube_in_side,
    output logic [63:0] cube_out_data,
    output logic [7:0]  cube_out_side,

    // north: AHB-Lite registers
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        irq,

    // south: scan and test
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        test_mode,

    // south: memory BIST
    input  logic        bist_en,
    input  logic [2:0]  bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic        bist_upper,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata,
    output logic [31:0] bist_rdata
);

    logic         core_reset_n;
    logic         fabric_reset_n;
    logic         core_reset_link_n;
    logic         fabric_reset_link_n;

    logic         enable;
    logic [7:0]   det_count;
    logic [2:0]   group_count;
    logic         aligned;
    logic         busy;
    logic [7:0]   det_applied;
    logic [2:0]   group_applied;
    logic         event_tlast_early;
    logic         event_tlast_late;
    logic         event_mark_inside;
    logic         event_mark_missing;
    logic         event_frame_done;
    logic         event_snapshot;
    logic         event_matrix;
    logic         event_drop;

    logic [7:0]       macro_select;
    logic [3:0]       macro_write;
    logic [3:0]       macro_read;
    logic [1:0]       macro_upper;
    logic [3:0][7:0]  macro_address;
    logic [3:0][31:0] macro_write_data;
    logic [127:0] queue_read_data;
    logic [255:0] partial_read_data;

    logic         ctrl_enable;
    logic [7:0]   ctrl_det_count;
    logic [2:0]   ctrl_group_count;
    logic         req;
    logic         ack;
    logic         hold_enable;
    logic [7:0]   hold_det_count;
    logic [2:0]   hold_group_count;
    logic         held_enabled;
    logic         held_aligned;
    logic         held_busy;
    logic [7:0]   held_det_applied;
    logic [2:0]   held_group_applied;
    logic [31:0]  held_snapshot_count;
    logic [31:0]  held_matrix_count;
    logic [31:0]  held_frame_count;
    logic [31:0]  held_drop_count;
    logic [4:0]   held_events;

    logic         core_in_reset;
    logic         status_enabled;
    logic         status_aligned;
    logic         status_busy;
    logic [7:0]   status_det_applied;
    logic [2:0]   status_group_applied;
    logic [31:0]  snapshot_count;
    logic [31:0]  matrix_count;
    logic [31:0]  frame_count;
    logic [31:0]  drop_count;
    logic [3:0]   fabric_event_error;
    logic         fabric_event_frame_done;
    logic         fabric_event_core_reset;

    // Reset synchronizers
    cov_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_n_in   (core_rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (core_reset_n),
        .rst_n_link (core_reset_link_n)
    );

    cov_reset_sync u_fabric_reset_sync (
        .clk        (fabric_clk),
        .rst_n_in   (fabric_rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (fabric_reset_n),
        .rst_n_link (fabric_reset_link_n)
    );

    // Core datapath
    cov_core #(
        .L (L)
    ) u_core (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .enable             (enable),
        .det_count          (det_count),
        .group_count        (group_count),
        .snap_tvalid        (snap_tvalid),
        .snap_tready        (snap_tready),
        .snap_tdata         (snap_tdata),
        .snap_tlast         (snap_tlast),
        .snap_tuser         (snap_tuser),
        .mat_tvalid         (mat_tvalid),
        .mat_tready         (mat_tready),
        .mat_tdata          (mat_tdata),
        .mat_tlast          (mat_tlast),
        .mat_tuser          (mat_tuser),
        .aligned            (aligned),
        .busy               (busy),
        .det_applied        (det_applied),
        .group_applied      (group_applied),
        .event_tlast_early  (event_tlast_early),
        .event_tlast_late   (event_tlast_late),
        .event_mark_inside  (event_mark_inside),
        .event_mark_missing (event_mark_missing),
        .event_frame_done   (event_frame_done),
        .event_snapshot     (event_snapshot),
        .event_matrix       (event_matrix),
        .event_drop         (event_drop),
        .bist_select        (macro_select),
        .bist_write         (macro_write),
        .bist_read          (macro_read),
        .bist_upper         (macro_upper),
        .bist_address       (macro_address),
        .bist_write_data    (macro_write_data),
        .queue_read_data    (queue_read_data),
        .partial_read_data  (partial_read_data)
    );

    // Registers on fabric_clk
    cov_regfile #(
        .L (L)
    ) u_regfile (
        .clk                  (fabric_clk),
        .rst_n                (fabric_reset_n),
        .test_enable          (scan_en),
        .ahb_hsel             (ahb_hsel),
        .ahb_haddr            (ahb_haddr),
        .ahb_htrans           (ahb_htrans),
        .ahb_hwrite           (ahb_hwrite),
        .ahb_hwdata           (ahb_hwdata),
        .ahb_hready           (ahb_hready),
        .ahb_hreadyout        (ahb_hreadyout),
        .ahb_hrdata           (ahb_hrdata),
        .irq                  (irq),
        .enable               (ctrl_enable),
        .det_count            (ctrl_det_count),
        .group_count          (ctrl_group_count),
        .core_in_reset        (core_in_reset),
        .status_enabled       (status_enabled),
        .status_aligned       (status_aligned),
        .status_busy          (status_busy),
        .status_det_applied   (status_det_applied),
        .status_group_applied (status_group_applied),
        .snapshot_count       (snapshot_count),
        .matrix_count         (matrix_count),
        .frame_count          (frame_count),
        .drop_count           (drop_count),
        .event_error          (fabric_event_error),
        .event_frame_done     (fabric_event_frame_done),
        .event_core_reset     (fabric_event_core_reset)
    );

    assign ahb_hresp = 1'b0;

    // Settings and status crossing
    cov_link_fabric u_link_fabric (
        .clk                  (fabric_clk),
        .rst_n                (fabric_reset_n),
        .test_enable          (scan_en),
        .rst_n_link           (fabric_reset_link_n),
        .enable               (ctrl_enable),
        .det_count            (ctrl_det_count),
        .group_count          (ctrl_group_count),
        .req                  (req),
        .ack                  (ack),
        .hold_enable          (hold_enable),
        .hold_det_count       (hold_det_count),
        .hold_group_count     (hold_group_count),
        .core_reset_n         (core_reset_n),
        .held_enabled         (held_enabled),
        .held_aligned         (held_aligned),
        .held_busy            (held_busy),
        .held_det_applied     (held_det_applied),
        .held_group_applied   (held_group_applied),
        .held_snapshot_count  (held_snapshot_count),
        .held_matrix_count    (held_matrix_count),
        .held_frame_count     (held_frame_count),
        .held_drop_count      (held_drop_count),
        .held_events          (held_events),
        .core_in_reset        (core_in_reset),
        .status_enabled       (status_enabled),
        .status_aligned       (status_aligned),
        .status_busy          (status_busy),
        .status_det_applied   (status_det_applied),
        .status_group_applied (status_group_applied),
        .snapshot_count       (snapshot_count),
        .matrix_count         (matrix_count),
        .frame_count          (frame_count),
        .drop_count           (drop_count),
        .event_error          (fabric_event_error),
        .event_frame_done     (fabric_event_frame_done),
        .event_core_reset     (fabric_event_core_reset)
    );

    cov_link_core u_link_core (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .test_enable         (scan_en),
        .rst_n_link          (core_reset_link_n),
        .req                 (req),
        .ack                 (ack),
        .fabric_reset_n      (fabric_reset_n),
        .hold_enable         (hold_enable),
        .hold_det_count      (hold_det_count),
        .hold_group_count    (hold_group_count),
        .enable              (enable),
        .det_count           (det_count),
        .group_count         (group_count),
        .aligned             (aligned),
        .busy                (busy),
        .det_applied         (det_applied),
        .group_applied       (group_applied),
        .event_tlast_early   (event_tlast_early),
        .event_tlast_late    (event_tlast_late),
        .event_mark_inside   (event_mark_inside),
        .event_mark_missing  (event_mark_missing),
        .event_frame_done    (event_frame_done),
        .event_snapshot      (event_snapshot),
        .event_matrix        (event_matrix),
        .event_drop          (event_drop),
        .held_enabled        (held_enabled),
        .held_aligned        (held_aligned),
        .held_busy           (held_busy),
        .held_det_applied    (held_det_applied),
        .held_group_applied  (held_group_applied),
        .held_snapshot_count (held_snapshot_count),
        .held_matrix_count   (held_matrix_count),
        .held_frame_count    (held_frame_count),
        .held_drop_count     (held_drop_count),
        .held_events         (held_events)
    );

    // Memory BIST port
    cov_bist u_bist (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .test_enable       (scan_en),
        .bist_en           (bist_en),
        .bist_sel          (bist_sel),
        .bist_we           (bist_we),
        .bist_re           (bist_re),
        .bist_upper        (bist_upper),
        .bist_addr         (bist_addr),
        .bist_wdata        (bist_wdata),
        .bist_rdata        (bist_rdata),
        .select            (macro_select),
        .write             (macro_write),
        .read              (macro_read),
        .upper             (macro_upper),
        .address           (macro_address),
        .write_data        (macro_write_data),
        .queue_read_data   (queue_read_data),
        .partial_read_data (partial_read_data)
    );

    // Cube write bus
    cov_passthrough u_passthrough (
        .clk      (core_clk),
        .in_data  (cube_in_data),
        .in_side  (cube_in_side),
        .out_data (cube_out_data),
        .out_side (cube_out_side)
    );

    // Drive the chain outputs low until scan insertion stitches them
    assign scan_out = '0;

endmodule
