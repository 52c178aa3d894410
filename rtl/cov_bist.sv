// Memory BIST port registers

module cov_bist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // south pins
    input  logic         bist_en,
    input  logic [2:0]   bist_sel,
    input  logic         bist_we,
    input  logic         bist_re,
    input  logic         bist_upper,
    input  logic [7:0]   bist_addr,
    input  logic [31:0]  bist_wdata,
    output logic [31:0]  bist_rdata,

    // macro side, one register group for each pair of banks: groups 0 and 1 hold
    // queue banks 0 and 1 and 2 and 3, groups 2 and 3 partial banks 0 and 1 and 2 and 3
    output logic [7:0]        select,
    output logic [3:0]        write,
    output logic [3:0]        read,
    output logic [1:0]        upper,
    output logic [3:0][7:0]   address,
    output logic [3:0][31:0]  write_data,
    input  logic [127:0]      queue_read_data,
    input  logic [255:0]      partial_read_data
);

    logic [7:0]       select_decoded;
    logic [7:0]       pin_select;
    logic             pin_write;
    logic             pin_read;
    logic             pin_upper;
    logic [7:0]       pin_address;
    logic [31:0]      pin_write_data;
    logic [3:0]       read_valid;
    logic [3:0]       group_upper;
    logic [3:0][31:0] group_word;
    logic [5:0]       enable_trail;
    logic             bist_clk;

    // Clock the groups and the read merge only while an access is in the pin registers and for
    // six cycles after, so that the pipeline behind them, five registers deep to bist_rdata,
    // drains to idle. The pin registers stay on the free clock, because bist_en itself would reach
    // the gate, which sits ahead of the clock tree, with a third of the cycle left. The gate stays
    // open in reset, as every gate on registers with a reset does here, so that a simulation that
    // starts in reset still clocks the reset into them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_trail <= '0;
        end else begin
            enable_trail <= {enable_trail[4:0], |pin_select};
        end
    end

    cov_clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (~rst_n | (|pin_select) | (|enable_trail)),
        .test_enable (test_enable),
        .gated_clk   (bist_clk)
    );

    // Decode the macro select
    always_comb begin
        select_decoded = '0;
        select_decoded[bist_sel] = bist_en;
    end

    // Register every pin before it fans out
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_select <= '0;
            pin_write <= 1'b0;
            pin_read <= 1'b0;
            pin_upper <= 1'b0;
            pin_address <= '0;
            pin_write_data <= '0;
        end else begin
            pin_select <= select_decoded;
            pin_write <= bist_en & bist_we;
            pin_read <= bist_en & bist_re;
            pin_upper <= bist_upper;
            pin_address <= bist_addr;
            pin_write_data <= bist_wdata;
        end
    end

    // Register the access again beside each pair of banks, and their read word there
    // The pins and the banks lie on opposite sides of the die, so each path crosses it once,
    // from the pin registers out to a group or from a group back to bist_rdata.
    for (genvar group = 0; group < 4; group++) begin : gen_group
        if (group < 2) begin : gen_queue
            cov_bist_group #(
                .WIDTH (32)
            ) u_group (
                .clk           (bist_clk),
                .rst_n         (rst_n),
                .select_in     (pin_select[2*group +: 2]),
                .write_in      (pin_write),
                .read_in       (pin_read),
                .upper_in      (1'b0),
                .address_in    (pin_address),
                .write_data_in (pin_write_data),
                .select        (select[2*group +: 2]),
                .write         (write[group]),
                .read          (read[group]),
                .upper         (group_upper[group]),
                .address       (address[group]),
                .write_data    (write_data[group]),
                .read_data     (queue_read_data[64*group +: 64]),
                .word          (group_word[group])
            );
        end else begin : gen_partial
            cov_bist_group #(
                .WIDTH (64)
            ) u_group (
                .clk           (bist_clk),
                .rst_n         (rst_n),
                .select_in     (pin_select[2*group +: 2]),
                .write_in      (pin_write),
                .read_in       (pin_read),
                .upper_in      (pin_upper),
                .address_in    (pin_address),
                .write_data_in (pin_write_data),
                .select        (select[2*group +: 2]),
                .write         (write[group]),
                .read          (read[group]),
                .upper         (group_upper[group]),
                .address       (address[group]),
                .write_data    (write_data[group]),
                .read_data     (partial_read_data[128*(group-2) +: 128]),
                .word          (group_word[group])
            );
        end
    end

    assign upper = group_upper[3:2];

    // Track the read to the cycle in which the group words hold it
    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[2:0], pin_read};
        end
    end

    // Merge the group words and hold the result until the next read
    // Clear the word on a clock edge, since it drives the port directly
    always_ff @(posedge bist_clk) begin
        if (!rst_n) begin
            bist_rdata <= '0;
        end else if (read_valid[3]) begin
            bist_rdata <= (group_word[0] | group_word[1]) | (group_word[2] | group_word[3]);
        end
    end

endmodule
