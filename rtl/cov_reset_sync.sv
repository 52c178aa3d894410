// Reset synchronizer

module cov_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic [1:0] stage;

    // Sample the pin on two edges, in and out of reset alike
    // The domain then enters reset on a clock edge, so that its outputs move only at moments that
    // the block's timing covers, and never while a neighbour on the same clock samples them.
    always_ff @(posedge clk) begin
        stage <= {stage[0], rst_n_in};
    end

    // Bypass in test mode so that scan controls every reset pin
    assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
