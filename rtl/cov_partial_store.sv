// Partial matrix store

module cov_partial_store #(
    parameter int L = 3,
    localparam int WORDS = L * L
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,

    // slot timing from the window reader
    input  logic                    window_active,
    input  logic [4:0]              window_index,

    // store of the last finished snapshot, load for the snapshot after the running one
    input  logic                    store_pending,
    input  logic [6:0]              store_detection,
    input  logic                    load_pending,
    input  logic [6:0]              load_detection,
    input  logic [WORDS-1:0][31:0]  store_image,

    // partial banks
    output logic [3:0]              bank_enable,
    output logic                    bank_write,
    output logic [7:0]              bank_address,
    output logic [3:0][63:0]        bank_write_data,
    input  logic [3:0][63:0]        bank_read_data,

    output logic [WORDS-1:0][31:0]  preload_image
);

    localparam int BEATS = (WORDS + 1) / 2;
    localparam int UPPER_BEATS = BEATS - 4;

    // Slot cycles, counted from the first window's read address
    localparam int STORE_CYCLE = 5;
    localparam int LOAD_CYCLE = 7;
    localparam int CAPTURE_CYCLE = LOAD_CYCLE + 2;

    logic [WORDS-1:0][31:0] stored_image;
    logic [WORDS-1:0][31:0] loaded_image;
    logic [BEATS-1:0][63:0] store_beats;
    logic [3:0]             upper_banks;
    logic                   upper_word;
    logic                   capture_lower;
    logic                   capture_upper;
    logic                   preload_lower_clk;
    logic                   preload_upper_clk;
    logic [4:0]             next_index;
    logic [7:0][31:0]       preload_lower;
    logic [WORDS-9:0][31:0] preload_upper;

    // Keep the words of each MAC cell in one bank
    // With L odd the diagonal fills an odd number of words, so each upper-triangle pair straddled
    // two beats and its real and imaginary sums went to banks in different bands. The last
    // diagonal word is stored last instead, which puts every pair in one beat.
    function automatic int stored_word(int position);
        if (L % 2 == 0 || position < L - 1) return position;
        if (position == WORDS - 1) return L - 1;
        return position + 1;
    endfunction

    for (genvar position = 0; position < WORDS; position++) begin : gen_order
        assign stored_image[position] = store_image[stored_word(position)];
        assign preload_image[stored_word(position)] = loaded_image[position];
    end

    assign store_beats = (BEATS * 64)'(stored_image);
    assign next_index = window_index + 5'd1;

    for (genvar bank = 0; bank < 4; bank++) begin : gen_upper
        assign upper_banks[bank] = bank < UPPER_BEATS;
    end

    // Bank operations: two store cycles, then two load cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 4'b0000;
            bank_write <= 1'b0;
            upper_word <= 1'b0;
            capture_lower <= 1'b0;
            capture_upper <= 1'b0;
        end else begin
            bank_enable <= 4'b0000;
            bank_write <= 1'b0;
            upper_word <= 1'b0;
            if (window_active && next_index == 5'(STORE_CYCLE)) begin
                bank_enable <= {4{store_pending}};
                bank_write <= 1'b1;
            end
            if (window_active && next_index == 5'(STORE_CYCLE + 1)) begin
                bank_enable <= {4{store_pending}} & upper_banks;
                bank_write <= 1'b1;
                upper_word <= 1'b1;
            end
            if (window_active && next_index == 5'(LOAD_CYCLE)) begin
                bank_enable <= {4{load_pending}};
            end
            if (window_active && next_index == 5'(LOAD_CYCLE + 1)) begin
                bank_enable <= {4{load_pending}} & upper_banks;
                upper_word <= 1'b1;
            end
            capture_lower <= window_active & load_pending & (next_index == 5'(CAPTURE_CYCLE));
            capture_upper <= window_active & load_pending & (next_index == 5'(CAPTURE_CYCLE + 1));
        end
    end

    always_ff @(posedge clk) begin
        if (window_active && next_index == 5'(STORE_CYCLE)) begin
            bank_address <= {store_detection, 1'b0};
        end
        if (window_active && next_index == 5'(STORE_CYCLE + 1)) begin
            bank_address <= {store_detection, 1'b1};
        end
        if (window_active && next_index == 5'(LOAD_CYCLE)) begin
            bank_address <= {load_detection, 1'b0};
        end
        if (window_active && next_index == 5'(LOAD_CYCLE + 1)) begin
            bank_address <= {load_detection, 1'b1};
        end
    end

    // Beat w goes to bank w mod 4, word w div 4
    for (genvar bank = 0; bank < 4; bank++) begin : gen_write_data
        if (bank < UPPER_BEATS) begin : gen_two_words
            assign bank_write_data[bank] = upper_word ? store_beats[bank + 4] : store_beats[bank];
        end else begin : gen_one_word
            assign bank_write_data[bank] = store_beats[bank];
        end
    end

    // Preload register, lower four beats then the rest
    cov_clock_gate u_preload_lower_gate (
        .clk         (clk),
        .enable      (capture_lower),
        .test_enable (test_enable),
        .gated_clk   (preload_lower_clk)
    );

    cov_clock_gate u_preload_upper_gate (
        .clk         (clk),
        .enable      (capture_upper),
        .test_enable (test_enable),
        .gated_clk   (preload_upper_clk)
    );

    always_ff @(posedge preload_lower_clk) begin
        preload_lower <= bank_read_data;
    end

    always_ff @(posedge preload_upper_clk) begin
        preload_upper <= (32 * (WORDS - 8))'(bank_read_data);
    end

    assign loaded_image = {preload_upper, preload_lower};

endmodule
