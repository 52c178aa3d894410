// Memory BIST port registers

module cov_bist (
    input  logic         clk,
    input  logic         rst_n,

    // south pins
    input  logic         bist_en,
    input  logic [2:0]   bist_sel,
    input  logic         bist_we,
    input  logic         bist_re,
    input  logic         bist_upper,
    input  logic [7:0]   bist_addr,
    input  logic [31:0]  bist_wdata,
    output logic [31:0]  bist_rdata,

    // macro side, one-hot select: [3:0] queue banks, [7:4] partial banks
    output logic [7:0]   select,
    output logic         write,
    output logic         read,
    output logic         upper,
    output logic [7:0]   address,
    output logic [31:0]  write_data,
    input  logic [127:0] queue_read_data,
    input  logic [255:0] partial_read_data
);

    logic [7:0]  select_decoded;
    logic [7:0]  read_select1;
    logic [7:0]  read_select2;
    logic        read_upper1;
    logic        read_upper2;
    logic        read_valid1;
    logic        read_valid2;
    logic [3:0][31:0] queue_word;
    logic [3:0][31:0] partial_word;
    logic [31:0] band_a_word;
    logic [31:0] band_b_word;
    logic [31:0] read_word;

    // Decode the macro select
    always_comb begin
        select_decoded = '0;
        select_decoded[bist_sel] = bist_en;
    end

    // Register every pin before it fans out, because the macros are clocked early
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= '0;
            write <= 1'b0;
            read <= 1'b0;
            upper <= 1'b0;
            address <= '0;
            write_data <= '0;
        end else begin
            select <= select_decoded;
            write <= bist_en & bist_we;
            read <= bist_en & bist_re;
            upper <= bist_upper;
            address <= bist_addr;
            write_data <= bist_wdata;
        end
    end

    // Delay the select to the cycle in which the read registers at the macro pins hold the word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid1 <= 1'b0;
            read_valid2 <= 1'b0;
            read_select1 <= '0;
            read_select2 <= '0;
            read_upper1 <= 1'b0;
            read_upper2 <= 1'b0;
        end else begin
            read_valid1 <= read;
            read_valid2 <= read_valid1;
            read_select1 <= select;
            read_select2 <= read_select1;
            read_upper1 <= upper;
            read_upper2 <= read_upper1;
        end
    end

    // Select the word
    // The words are merged by place, each band's west and east banks first, so that the OR tree
    // follows the floorplan. Merged in bank order, it became one chain of gates that ran back and
    // forth across the die.
    for (genvar bank = 0; bank < 4; bank++) begin : gen_read_word
        assign queue_word[bank] = read_select2[bank] ? queue_read_data[32*bank +: 32] : 32'd0;
        assign partial_word[bank] = !read_select2[4 + bank] ? 32'd0 :
                                    read_upper2 ? partial_read_data[64*bank + 32 +: 32] :
                                                  partial_read_data[64*bank +: 32];
    end

    assign band_a_word = (queue_word[0] | queue_word[1]) | (partial_word[0] | partial_word[1]);
    assign band_b_word = (queue_word[2] | queue_word[3]) | (partial_word[2] | partial_word[3]);
    assign read_word = band_a_word | band_b_word;

    // Hold the word until the next read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_rdata <= '0;
        end else if (read_valid2) begin
            bist_rdata <= read_word;
        end
    end

endmodule
