// Reset synchronizer

module cov_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out,
    output logic rst_n_link
);

    logic       taken;
    logic       level;
    logic [1:0] stage;

    // Remember a pin pulse until the domain is in reset
    // The pin clears this flop at once, with or without a clock, so that a pulse shorter than a
    // cycle, or one while the clock is stopped, still resets the whole domain, and a pin held low
    // from power-up is seen before the first edge. Once the domain is in reset the level follows
    // the pin again, so that the release still takes two edges.
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            taken <= 1'b0;
        end else if (!stage[1]) begin
            taken <= 1'b1;
        end
    end

    assign level = rst_n_in & (taken | ~stage[1]);

    // Sample on two edges, in and out of reset alike
    // The domain then enters reset on a clock edge, so that its outputs move only at moments that
    // the block's timing covers, and never while a neighbour on the same clock samples them.
    always_ff @(posedge clk) begin
        stage <= {stage[0], level};
    end

    // Bypass in test mode so that scan controls every reset pin
    assign rst_n_out = test_mode ? rst_n_in : stage[1];

    // Hold the handshake toward the other domain low from the pin's fall until the domain leaves reset
    // Before its first reset the domain runs from its power-up state, and between the pin's fall and
    // the reset it runs on. The second stage takes the domain out of reset on the same edge on which
    // this rises. It follows the pin in test mode, as the reset does.
    assign rst_n_link = test_mode ? rst_n_in : level & stage[1];

endmodule
