// Cube write bus pass-through

module cov_passthrough (
    input  logic        clk,
    input  logic [63:0] in_data,
    input  logic [7:0]  in_side,
    output logic [63:0] out_data,
    output logic [7:0]  out_side
);

    logic [63:0] stage1_data;
    logic [7:0]  stage1_side;
    logic [63:0] stage2_data;
    logic [7:0]  stage2_side;

    // Keep both stages free of reset, so that a reset of this block never disturbs the bus
    always_ff @(posedge clk) begin
        stage1_data <= in_data;
        stage1_side <= in_side;
        stage2_data <= stage1_data;
        stage2_side <= stage1_side;
    end

    assign out_data = stage2_data;
    assign out_side = stage2_side;

endmodule
