// Covariance core

module cov_core #(
    parameter int L = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // settings
    input  logic         enable,
    input  logic [7:0]   det_count,
    input  logic [2:0]   group_count,

    // west: snapshot stream
    input  logic         snap_tvalid,
    output logic         snap_tready,
    input  logic [63:0]  snap_tdata,
    input  logic         snap_tlast,
    input  logic         snap_tuser,

    // east: matrix stream
    output logic         mat_tvalid,
    input  logic         mat_tready,
    output logic [63:0]  mat_tdata,
    output logic         mat_tlast,
    output logic [7:0]   mat_tuser,

    // status
    output logic         aligned,
    output logic         busy,
    output logic [7:0]   det_applied,
    output logic [2:0]   group_applied,

    // events
    output logic         event_tlast_early,
    output logic         event_tlast_late,
    output logic         event_mark_inside,
    output logic         event_mark_missing,
    output logic         event_frame_done,
    output logic         event_snapshot,
    output logic         event_matrix,
    output logic         event_drop,

    // BIST
    input  logic [7:0]       bist_select,
    input  logic [3:0]       bist_write,
    input  logic [3:0]       bist_read,
    input  logic [1:0]       bist_upper,
    input  logic [3:0][7:0]  bist_address,
    input  logic [3:0][31:0] bist_write_data,
    output logic [127:0] queue_read_data,
    output logic [255:0] partial_read_data
);

    localparam int WORDS = L * L;

    // ingest
    logic [3:0]  queue_write_enable;
    logic [7:0]  queue_write_address;
    logic [31:0] queue_write_data_low;
    logic [31:0] queue_write_data_high;
    logic        snapshot_written;
    logic        frame_valid;
    logic [7:0]  frame_det_count;
    logic [2:0]  frame_group_count;
    logic [6:0]  frame_slot;
    logic        frame_taken;
    logic        ingest_holds_data;

    // window reader
    logic            start;
    logic            ready_for_start;
    logic [6:0]      next_slot;
    logic            last_window;
    logic            window_active;
    logic [4:0]      window_index;
    logic [3:0]      queue_read_enable;
    logic [3:0][7:0] queue_read_address;
    logic [3:0][31:0] queue_read_word;
    logic            window_valid;
    logic            window_first;
    logic            window_last;
    logic [L-1:0][3:0] lane_select;
    logic            conjugate;
    logic            reader_busy;

    // operands and array
    logic [L-1:0][L-1:0][12:0] lane_i;
    logic [L-1:0][L-1:0][12:0] lane_q;
    logic               operand_valid;
    logic               operand_first;
    logic               operand_last;
    logic [WORDS-1:0][31:0] preload_image;
    logic [WORDS-1:0][31:0] store_image;
    logic               result_ready;
    logic               array_busy;

    // sequencer
    logic       first_from_zero;
    logic       first_from_preload;
    logic       load_pending;
    logic [6:0] load_detection;
    logic       store_pending;
    logic       result_to_output;
    logic [6:0] result_detection;
    logic       result_frame_last;
    logic       matrix_sent;

    // partial banks
    logic [3:0]       partial_enable;
    logic             partial_write;
    logic [7:0]       partial_address;
    logic [3:0][63:0] partial_write_data;
    logic [3:0][63:0] partial_read_word;

    logic output_holds_data;

    cov_ingest u_ingest (
        .clk                (clk),
        .rst_n              (rst_n),
        .enable             (enable),
        .det_count          (det_count),
        .group_count        (group_count),
        .snap_tvalid        (snap_tvalid),
        .snap_tready        (snap_tready),
        .snap_tdata         (snap_tdata),
        .snap_tlast         (snap_tlast),
        .snap_tuser         (snap_tuser),
        .write_enable       (queue_write_enable),
        .write_address      (queue_write_address),
        .write_data_low     (queue_write_data_low),
        .write_data_high    (queue_write_data_high),
        .snapshot_written   (snapshot_written),
        .slot_freed         (last_window),
        .frame_valid        (frame_valid),
        .frame_det_count    (frame_det_count),
        .frame_group_count  (frame_group_count),
        .frame_slot         (frame_slot),
        .frame_taken        (frame_taken),
        .aligned            (aligned),
        .holds_data         (ingest_holds_data),
        .det_applied        (det_applied),
        .group_applied      (group_applied),
        .event_tlast_early  (event_tlast_early),
        .event_tlast_late   (event_tlast_late),
        .event_mark_inside  (event_mark_inside),
        .event_mark_missing (event_mark_missing),
        .event_drop         (event_drop)
    );

    assign event_snapshot = snapshot_written;

    // Queue banks
    cov_queue_bank u_queue_bank0 (
        .clk             (clk),
        .write_enable    (queue_write_enable[0]),
        .write_address   (queue_write_address),
        .write_data      (queue_write_data_low),
        .read_enable     (queue_read_enable[0]),
        .read_address    (queue_read_address[0]),
        .read_data       (queue_read_word[0]),
        .bist_select     (bist_select[0]),
        .bist_write      (bist_write[0]),
        .bist_read       (bist_read[0]),
        .bist_address    (bist_address[0]),
        .bist_write_data (bist_write_data[0])
    );

    cov_queue_bank u_queue_bank1 (
        .clk             (clk),
        .write_enable    (queue_write_enable[1]),
        .write_address   (queue_write_address),
        .write_data      (queue_write_data_high),
        .read_enable     (queue_read_enable[1]),
        .read_address    (queue_read_address[1]),
        .read_data       (queue_read_word[1]),
        .bist_select     (bist_select[1]),
        .bist_write      (bist_write[0]),
        .bist_read       (bist_read[0]),
        .bist_address    (bist_address[0]),
        .bist_write_data (bist_write_data[0])
    );

    cov_queue_bank u_queue_bank2 (
        .clk             (clk),
        .write_enable    (queue_write_enable[2]),
        .write_address   (queue_write_address),
        .write_data      (queue_write_data_low),
        .read_enable     (queue_read_enable[2]),
        .read_address    (queue_read_address[2]),
        .read_data       (queue_read_word[2]),
        .bist_select     (bist_select[2]),
        .bist_write      (bist_write[1]),
        .bist_read       (bist_read[1]),
        .bist_address    (bist_address[1]),
        .bist_write_data (bist_write_data[1])
    );

    cov_queue_bank u_queue_bank3 (
        .clk             (clk),
        .write_enable    (queue_write_enable[3]),
        .write_address   (queue_write_address),
        .write_data      (queue_write_data_high),
        .read_enable     (queue_read_enable[3]),
        .read_address    (queue_read_address[3]),
        .read_data       (queue_read_word[3]),
        .bist_select     (bist_select[3]),
        .bist_write      (bist_write[1]),
        .bist_read       (bist_read[1]),
        .bist_address    (bist_address[1]),
        .bist_write_data (bist_write_data[1])
    );

    assign queue_read_data = queue_read_word;

    cov_window_reader #(
        .L (L)
    ) u_window_reader (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start),
        .ready_for_start (ready_for_start),
        .next_slot       (next_slot),
        .last_window     (last_window),
        .active          (window_active),
        .window_index    (window_index),
        .read_enable     (queue_read_enable),
        .read_address    (queue_read_address),
        .window_valid    (window_valid),
        .window_first    (window_first),
        .window_last     (window_last),
        .lane_select     (lane_select),
        .conjugate       (conjugate),
        .busy            (reader_busy)
    );

    cov_crossbar #(
        .L (L)
    ) u_crossbar (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_data     (queue_read_word),
        .window_valid  (window_valid),
        .window_first  (window_first),
        .window_last   (window_last),
        .lane_select   (lane_select),
        .conjugate     (conjugate),
        .lane_i        (lane_i),
        .lane_q        (lane_q),
        .operand_valid (operand_valid),
        .operand_first (operand_first),
        .operand_last  (operand_last)
    );

    cov_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (rst_n),
        .snapshot_written   (snapshot_written),
        .frame_valid        (frame_valid),
        .frame_det_count    (frame_det_count),
        .frame_group_count  (frame_group_count),
        .frame_slot         (frame_slot),
        .frame_taken        (frame_taken),
        .ready_for_start    (ready_for_start),
        .next_slot          (next_slot),
        .last_window        (last_window),
        .start              (start),
        .matrix_sent        (matrix_sent),
        .first_from_zero    (first_from_zero),
        .first_from_preload (first_from_preload),
        .load_pending       (load_pending),
        .load_detection     (load_detection),
        .store_pending      (store_pending),
        .result_to_output   (result_to_output),
        .result_detection   (result_detection),
        .result_frame_last  (result_frame_last)
    );

    cov_mac_array #(
        .L (L)
    ) u_mac_array (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .lane_i             (lane_i),
        .lane_q             (lane_q),
        .operand_valid      (operand_valid),
        .operand_first      (operand_first),
        .operand_last       (operand_last),
        .first_from_zero    (first_from_zero),
        .first_from_preload (first_from_preload),
        .preload_image      (preload_image),
        .store_image        (store_image),
        .result_ready       (result_ready),
        .busy               (array_busy)
    );

    cov_partial_store #(
        .L (L)
    ) u_partial_store (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .window_active   (window_active),
        .window_index    (window_index),
        .store_pending   (store_pending),
        .store_detection (result_detection),
        .load_pending    (load_pending),
        .load_detection  (load_detection),
        .store_image     (store_image),
        .bank_enable     (partial_enable),
        .bank_write      (partial_write),
        .bank_address    (partial_address),
        .bank_write_data (partial_write_data),
        .bank_read_data  (partial_read_word),
        .preload_image   (preload_image)
    );

    // Partial banks
    cov_partial_bank u_partial_bank0 (
        .clk             (clk),
        .test_enable     (test_enable),
        .enable          (partial_enable[0]),
        .write           (partial_write),
        .address         (partial_address),
        .write_data      (partial_write_data[0]),
        .read_data       (partial_read_word[0]),
        .bist_select     (bist_select[4]),
        .bist_write      (bist_write[2]),
        .bist_read       (bist_read[2]),
        .bist_upper      (bist_upper[0]),
        .bist_address    (bist_address[2]),
        .bist_write_data (bist_write_data[2])
    );

    cov_partial_bank u_partial_bank1 (
        .clk             (clk),
        .test_enable     (test_enable),
        .enable          (partial_enable[1]),
        .write           (partial_write),
        .address         (partial_address),
        .write_data      (partial_write_data[1]),
        .read_data       (partial_read_word[1]),
        .bist_select     (bist_select[5]),
        .bist_write      (bist_write[2]),
        .bist_read       (bist_read[2]),
        .bist_upper      (bist_upper[0]),
        .bist_address    (bist_address[2]),
        .bist_write_data (bist_write_data[2])
    );

    cov_partial_bank u_partial_bank2 (
        .clk             (clk),
        .test_enable     (test_enable),
        .enable          (partial_enable[2]),
        .write           (partial_write),
        .address         (partial_address),
        .write_data      (partial_write_data[2]),
        .read_data       (partial_read_word[2]),
        .bist_select     (bist_select[6]),
        .bist_write      (bist_write[3]),
        .bist_read       (bist_read[3]),
        .bist_upper      (bist_upper[1]),
        .bist_address    (bist_address[3]),
        .bist_write_data (bist_write_data[3])
    );

    cov_partial_bank u_partial_bank3 (
        .clk             (clk),
        .test_enable     (test_enable),
        .enable          (partial_enable[3]),
        .write           (partial_write),
        .address         (partial_address),
        .write_data      (partial_write_data[3]),
        .read_data       (partial_read_word[3]),
        .bist_select     (bist_select[7]),
        .bist_write      (bist_write[3]),
        .bist_read       (bist_read[3]),
        .bist_upper      (bist_upper[1]),
        .bist_address    (bist_address[3]),
        .bist_write_data (bist_write_data[3])
    );

    assign partial_read_data = partial_read_word;

    cov_output #(
        .L (L)
    ) u_output (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .result_write      (result_ready & result_to_output),
        .result_image      (store_image),
        .result_detection  (result_detection),
        .result_frame_last (result_frame_last),
        .mat_tvalid        (mat_tvalid),
        .mat_tready        (mat_tready),
        .mat_tdata         (mat_tdata),
        .mat_tlast         (mat_tlast),
        .mat_tuser         (mat_tuser),
        .matrix_sent       (matrix_sent),
        .frame_done        (event_frame_done),
        .holds_data        (output_holds_data)
    );

    assign event_matrix = matrix_sent;

    // Busy while any stage holds a snapshot or a matrix
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= ingest_holds_data | reader_busy | array_busy | output_holds_data;
        end
    end

endmodule
