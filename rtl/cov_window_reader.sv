// Window reader

module cov_window_reader #(
    parameter int L = 3
) (
    input  logic                clk,
    input  logic                rst_n,

    // slot control
    input  logic                start,
    output logic                ready_for_start,
    output logic [6:0]          next_slot,
    output logic                last_window,
    output logic                active,
    output logic [4:0]          window_index,

    // queue reads, port B
    output logic [3:0]          read_enable,
    output logic [3:0][7:0]     read_address,

    // window state aligned with the read registers
    output logic                window_valid,
    output logic                window_first,
    output logic                window_last,
    output logic [L-1:0][3:0]   lane_select,
    output logic                conjugate,

    output logic                busy
);

    localparam int SLOTS = 85;
    localparam int CYCLES = 2 * (13 - L);

    logic [7:0] slot_base;
    logic [7:0] next_slot_base;

    logic       issue_valid;
    logic       issue_first;
    logic       issue_last;
    logic [1:0] issue_rotation;
    logic       issue_backward;

    logic       read_valid;
    logic       read_first;
    logic       read_last;
    logic [1:0] read_rotation;
    logic       read_backward;

    logic       continuing;
    logic       next_active;
    logic [4:0] follow_index;
    logic [3:0] follow_position;
    logic [3:0][1:0] bank_offset;
    logic [3:0][1:0] bank_word;
    logic [L-1:0][1:0] lane_source;

    assign last_window = active & (window_index == 5'(CYCLES - 1));
    assign ready_for_start = ~active | last_window;

    // Slot sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            window_index <= 5'd0;
            slot_base <= 8'd0;
            next_slot <= 7'd0;
            next_slot_base <= 8'd0;
        end else if (start) begin
            active <= 1'b1;
            window_index <= 5'd0;
            slot_base <= next_slot_base;
            next_slot <= next_slot == 7'(SLOTS - 1) ? 7'd0 : next_slot + 7'd1;
            next_slot_base <= next_slot_base == 8'(3 * (SLOTS - 1)) ? 8'd0 : next_slot_base + 8'd3;
        end else if (last_window) begin
            active <= 1'b0;
        end else if (active) begin
            window_index <= window_index + 5'd1;
        end
    end

    // Window that follows in the running slot
    assign continuing = active & ~last_window;
    assign next_active = start | continuing;
    assign follow_index = window_index + 5'd1;
    assign follow_position = follow_index[4:1];

    // Element of the following window held by each bank
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_offset[bank] = 2'(bank) - follow_position[1:0];
            bank_word[bank] = 2'((follow_position + {2'd0, bank_offset[bank]}) >> 2);
        end
    end

    // Enable only the L banks that hold the window, because the fourth bank at the last position would read the next slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 4'b0000;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                read_enable[bank] <= start ? (bank < L) : continuing & ({1'b0, bank_offset[bank]} < 3'(L));
            end
        end
    end

    // Pick the new slot's base only at the register input, because start settles late from the sequencer's slot compare
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            read_address[bank] <= start ? next_slot_base : slot_base + {6'd0, bank_word[bank]};
        end
    end

    // Window state through the read stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_last <= 1'b0;
            window_valid <= 1'b0;
            window_first <= 1'b0;
            window_last <= 1'b0;
        end else begin
            issue_valid <= next_active;
            issue_first <= start;
            issue_last <= continuing & (follow_index == 5'(CYCLES - 1));
            read_valid <= issue_valid;
            read_first <= issue_first;
            read_last <= issue_last;
            window_valid <= read_valid;
            window_first <= read_first;
            window_last <= read_last;
        end
    end

    always_ff @(posedge clk) begin
        issue_rotation <= start ? 2'd0 : follow_position[1:0];
        issue_backward <= ~start & follow_index[0];
        read_rotation <= issue_rotation;
        read_backward <= issue_backward;
    end

    // Decode lane sources a stage early so that the crossbar is a plain select
    always_comb begin
        for (int lane = 0; lane < L; lane++) begin
            lane_source[lane] = read_backward ? read_rotation + 2'(L - 1 - lane) : read_rotation + 2'(lane);
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < L; lane++) begin
            lane_select[lane] <= 4'b0001 << lane_source[lane];
        end
        conjugate <= read_backward;
    end

    assign busy = active | issue_valid | read_valid | window_valid;

endmodule
