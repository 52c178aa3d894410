// Window crossbar

module cov_crossbar #(
    parameter int L = 3
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // queue read registers and window state
    input  logic [3:0][31:0]        read_data,
    input  logic                    window_valid,
    input  logic                    window_first,
    input  logic                    window_last,
    input  logic [L-1:0][3:0]       lane_select,
    input  logic                    conjugate,

    // operand registers, where copy k of each lane serves the cells that pair it with lane k
    output logic [L-1:0][L-1:0][12:0] lane_i,
    output logic [L-1:0][L-1:0][12:0] lane_q,
    output logic                    operand_valid,
    output logic                    operand_first,
    output logic                    operand_last
);

    // Select each lane's bank, then negate Q for the backward window
    function automatic logic [2*L*13-1:0] window_lanes(
        input logic [3:0][31:0]  data,
        input logic [L-1:0][3:0] select,
        input logic              negate
    );
        logic [L-1:0][12:0] in_phase;
        logic [L-1:0][12:0] quadrature;
        for (int lane = 0; lane < L; lane++) begin
            logic [11:0] sample_i;
            logic [11:0] sample_q;
            logic [12:0] extended_q;
            sample_i = 12'd0;
            sample_q = 12'd0;
            for (int bank = 0; bank < 4; bank++) begin
                sample_i = sample_i | ({12{select[lane][bank]}} & data[bank][11:0]);
                sample_q = sample_q | ({12{select[lane][bank]}} & data[bank][27:16]);
            end
            extended_q = {sample_q[11], sample_q};
            in_phase[lane] = {sample_i[11], sample_i};
            quadrature[lane] = negate ? 13'd0 - extended_q : extended_q;
        end
        return {in_phase, quadrature};
    endfunction

    logic [L-1:0][12:0] window_i;
    logic [L-1:0][12:0] window_q;

    assign {window_i, window_q} = window_lanes(read_data, lane_select, conjugate);

    // Load every copy from the one crossbar. Keep stops synthesis from merging the copies
    // back into one register per lane, whose fanout across the array limited stage M1.
    (* keep *)
    always_ff @(posedge clk) begin
        for (int copy = 0; copy < L; copy++) begin
            lane_i[copy] <= window_i;
            lane_q[copy] <= window_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else begin
            operand_valid <= window_valid;
            operand_first <= window_first;
            operand_last <= window_last;
        end
    end

    // Check the fixed one-cycle latency of stage X in every copy
    always_ff @(posedge clk) begin
        if (operand_valid) begin
            for (int copy = 0; copy < L; copy++) begin
                assert ({lane_i[copy], lane_q[copy]} == window_lanes($past(read_data), $past(lane_select), $past(conjugate)))
                else $error("operand copy %0d differs from the crossbar of the previous cycle", copy);
            end
        end
    end

endmodule
