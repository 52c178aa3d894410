// Multiply-accumulate array

module cov_mac_array #(
    parameter int L = 3,
    localparam int WORDS = L * L
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,

    // operand registers, copy k of each lane for the cells that pair it with lane k
    input  logic [L-1:0][L-1:0][12:0] lane_i,
    input  logic [L-1:0][L-1:0][12:0] lane_q,
    input  logic                    operand_valid,
    input  logic                    operand_first,
    input  logic                    operand_last,

    // start of the running snapshot
    input  logic                    first_from_zero,
    input  logic                    first_from_preload,
    input  logic [WORDS-1:0][31:0]  preload_image,

    // finished matrix, in output word order
    output logic [WORDS-1:0][31:0]  store_image,
    output logic                    result_ready,

    output logic                    busy
);

    // Row-order position of entry (i, j), i < j, among the off-diagonal entries
    function automatic int pair_index(input int row, input int column);
        int index;
        index = 0;
        for (int r = 0; r < row; r++) begin
            index = index + (L - 1 - r);
        end
        return index + column - row - 1;
    endfunction

    logic multiply_valid;
    logic multiply_first;
    logic multiply_last;
    logic sum_valid;
    logic sum_last;
    logic start_from_zero;
    logic start_from_preload;
    logic accumulate_clk;
    logic store_clk;
    logic [WORDS-1:0][31:0] sum_image;

    // Window flags through M1 and M2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
            multiply_first <= 1'b0;
            multiply_last <= 1'b0;
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
            result_ready <= 1'b0;
            start_from_zero <= 1'b0;
            start_from_preload <= 1'b0;
        end else begin
            multiply_valid <= operand_valid;
            multiply_first <= operand_first;
            multiply_last <= operand_last;
            sum_valid <= multiply_valid;
            sum_last <= multiply_last;
            result_ready <= sum_valid & sum_last;

            // Decode the start value a stage early, because it fans out to every accumulator bit
            start_from_zero <= multiply_first & first_from_zero;
            start_from_preload <= multiply_first & first_from_preload;
        end
    end

    // Cells
    for (genvar i = 0; i < L; i++) begin : gen_row
        for (genvar j = i; j < L; j++) begin : gen_column
            if (i == j) begin : gen_diagonal
                cov_mac_cell #(
                    .DIAGONAL (1'b1)
                ) u_cell (
                    .clk                (clk),
                    .accumulate_clk     (accumulate_clk),
                    .row_i              (lane_i[i][i]),
                    .row_q              (lane_q[i][i]),
                    .column_i           (lane_i[i][i]),
                    .column_q           (lane_q[i][i]),
                    .start_from_zero    (start_from_zero),
                    .start_from_preload (start_from_preload),
                    .preload            (preload_image[i]),
                    .sum                (sum_image[i])
                );
            end else begin : gen_pair
                localparam int WORD = L + 2 * pair_index(i, j);
                cov_mac_cell #(
                    .DIAGONAL (1'b0)
                ) u_cell (
                    .clk                (clk),
                    .accumulate_clk     (accumulate_clk),
                    .row_i              (lane_i[j][i]),
                    .row_q              (lane_q[j][i]),
                    .column_i           (lane_i[i][j]),
                    .column_q           (lane_q[i][j]),
                    .start_from_zero    (start_from_zero),
                    .start_from_preload (start_from_preload),
                    .preload            (preload_image[WORD+1:WORD]),
                    .sum                (sum_image[WORD+1:WORD])
                );
            end
        end
    end

    // Accumulators and store register
    cov_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (test_enable),
        .gated_clk   (accumulate_clk)
    );

    cov_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (sum_valid & sum_last),
        .test_enable (test_enable),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        store_image <= sum_image;
    end

    assign busy = operand_valid | multiply_valid | sum_valid | result_ready;

endmodule
