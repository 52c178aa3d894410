// Multiply-accumulate cell

module cov_mac_cell #(
    parameter bit DIAGONAL = 1'b0,
    localparam int SUMS = DIAGONAL ? 1 : 2
) (
    input  logic                    clk,
    input  logic                    accumulate_clk,

    // operands: row lane i and column lane j
    input  logic signed [12:0]      row_i,
    input  logic signed [12:0]      row_q,
    input  logic signed [12:0]      column_i,
    input  logic signed [12:0]      column_q,

    // start of a snapshot at stage A
    input  logic                    start_from_zero,
    input  logic                    start_from_preload,
    input  logic [SUMS-1:0][31:0]   preload,

    // sum including this cycle's product: real part, then imaginary part
    output logic [SUMS-1:0][31:0]   sum
);

    localparam int PRODUCTS = 2 * SUMS;

    // Lanes never exceed 2048 in magnitude, so 25 bits hold every product sum exactly
    localparam int SUM_WIDTH = 25;

    logic signed [12:0]          left [PRODUCTS];
    logic signed [12:0]          right [PRODUCTS];
    logic signed [19:0]          partial_low [PRODUCTS];
    logic signed [18:0]          partial_high [PRODUCTS];
    logic signed [25:0]          product [PRODUCTS];
    logic [SUMS-1:0][SUM_WIDTH-1:0] product_sum;
    logic [SUMS-1:0][31:0]       accumulator;
    logic [SUMS-1:0][31:0]       start_value;

    // Operand pairs
    assign left[0] = row_i;
    assign right[0] = column_i;
    assign left[1] = row_q;
    assign right[1] = column_q;

    if (!DIAGONAL) begin : gen_imaginary
        assign left[2] = row_q;
        assign right[2] = column_i;
        assign left[3] = row_i;
        assign right[3] = column_q;
    end

    // Stage M1: split each multiply at bit 7 of the right operand
    for (genvar k = 0; k < PRODUCTS; k++) begin : gen_partial
        always_ff @(posedge clk) begin
            partial_low[k] <= left[k] * $signed({1'b0, right[k][6:0]});
            partial_high[k] <= left[k] * $signed(right[k][12:7]);
        end

        assign product[k] = $signed({partial_high[k], 7'd0}) + 26'(partial_low[k]);
    end

    // Stage M2: join the partial products and combine the complex terms
    always_ff @(posedge clk) begin
        product_sum[0] <= SUM_WIDTH'(product[0] + product[1]);
    end

    if (!DIAGONAL) begin : gen_imaginary_sum
        always_ff @(posedge clk) begin
            product_sum[1] <= SUM_WIDTH'(product[2] - product[3]);
        end
    end

    // Stage A: accumulate
    for (genvar w = 0; w < SUMS; w++) begin : gen_accumulate
        always_comb begin
            if (start_from_zero) begin
                start_value[w] = 32'd0;
            end else if (start_from_preload) begin
                start_value[w] = preload[w];
            end else begin
                start_value[w] = accumulator[w];
            end
        end

        assign sum[w] = start_value[w] + {{(32 - SUM_WIDTH){product_sum[w][SUM_WIDTH-1]}}, product_sum[w]};
    end

    always_ff @(posedge accumulate_clk) begin
        accumulator <= sum;
    end

endmodule
