// Partial bank wrapper

module cov_partial_bank (
    input  logic        clk,
    input  logic        test_enable,

    // functional port
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    // BIST, one 32-bit half of a word at a time
    input  logic        bist_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic        bist_upper,
    input  logic [7:0]  bist_address,
    input  logic [31:0] bist_write_data
);

    logic [63:0] dout;
    logic [63:0] bist_mask;
    logic        read_pending;
    logic        read_clk;

    assign bist_mask = bist_upper ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    // A_DLY stays high, as the macro's datasheet asks
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_write | bist_read),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({bist_write_data, bist_write_data}),
        .A_BIST_BM   (bist_mask)
    );

    // Capture read data at the macro pins, because clock-to-output leaves no room for logic
    always_ff @(posedge clk) begin
        read_pending <= (enable & ~write) | (bist_select & bist_read);
    end

    // Clock the read register only in the cycle after a read
    cov_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= dout;
    end

endmodule
