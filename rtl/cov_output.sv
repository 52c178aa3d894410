// Matrix output buffer

module cov_output #(
    parameter int L = 3,
    localparam int WORDS = L * L
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,

    // finished matrices
    input  logic                    result_write,
    input  logic [WORDS-1:0][31:0]  result_image,
    input  logic [6:0]              result_detection,
    input  logic                    result_frame_last,

    // matrix stream
    output logic                    mat_tvalid,
    input  logic                    mat_tready,
    output logic [63:0]             mat_tdata,
    output logic                    mat_tlast,
    output logic [7:0]              mat_tuser,

    output logic                    matrix_sent,
    output logic                    frame_done,
    output logic                    holds_data
);

    localparam int BEATS = (WORDS + 1) / 2;

    logic [1:0]             entry_valid;
    logic [WORDS-1:0][31:0] entry_image [2];
    logic [6:0]             entry_detection [2];
    logic                   entry_frame_last [2];
    logic [1:0]             entry_clk;
    logic                   write_pointer;
    logic                   read_pointer;
    logic [2:0]             beat;
    logic [BEATS-1:0][63:0] read_beats;
    logic                   take;
    logic                   take_last;

    // Entries
    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
        cov_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (result_write & (write_pointer == 1'(entry))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk[entry])
        );

        logic [WORDS-1:0][31:0] image;
        logic [6:0]             detection;
        logic                   frame_last;

        always_ff @(posedge entry_clk[entry]) begin
            image <= result_image;
            detection <= result_detection;
            frame_last <= result_frame_last;
        end

        assign entry_image[entry] = image;
        assign entry_detection[entry] = detection;
        assign entry_frame_last[entry] = frame_last;
    end

    // Stream
    assign read_beats = (BEATS * 64)'(entry_image[read_pointer]);
    assign mat_tvalid = rst_n & entry_valid[read_pointer];
    assign mat_tdata = read_beats[beat];
    assign mat_tlast = beat == 3'(BEATS - 1);
    assign mat_tuser = {beat == 3'd0, entry_detection[read_pointer]};

    assign take = mat_tvalid & mat_tready;
    assign take_last = take & mat_tlast;

    // Pointers and beat count
    // These registers drive the stream's outputs, so they clear on a clock edge, and mat_tvalid falls
    // in the cycle in which the core enters reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            beat <= 3'd0;
        end else begin
            if (result_write) begin
                entry_valid[write_pointer] <= 1'b1;
                write_pointer <= ~write_pointer;
            end
            if (take_last) begin
                entry_valid[read_pointer] <= 1'b0;
                read_pointer <= ~read_pointer;
                beat <= 3'd0;
            end else if (take) begin
                beat <= beat + 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            matrix_sent <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            matrix_sent <= take_last;
            frame_done <= take_last & entry_frame_last[read_pointer];
        end
    end

    assign holds_data = entry_valid != 2'b00;

endmodule
