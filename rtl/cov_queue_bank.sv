// Queue bank wrapper

module cov_queue_bank (
    input  logic        clk,

    // ingest writes, port A
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,

    // window reads, port B
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,

    // BIST, writes on port A and reads on port B
    input  logic        bist_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic [31:0] bist_write_data
);

    logic [31:0] dout;
    logic        read_pending;

    // A_DLY and B_DLY stay high, as the macro's datasheet asks
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (dout),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_select),
        .B_BIST_MEN  (bist_read),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

    // Capture read data at the macro pins, because clock-to-output leaves no room for logic
    always_ff @(posedge clk) begin
        read_pending <= read_enable | (bist_select & bist_read);
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= dout;
        end
    end

    // Check that a read never meets a write of its own word, which the macro does not resolve
    always_ff @(posedge clk) begin
        if (write_enable && read_enable) begin
            assert (write_address != read_address)
            else $error("queue bank read and write of word %0d in one cycle", write_address);
        end
    end

endmodule
