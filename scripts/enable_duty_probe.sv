// Duty probes

// Register or clock probe, counted on its own clock edge
module duty_probe #(
    parameter string NAME = "",
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             live,
    input logic             load,
    input logic [WIDTH-1:0] value
);

    longint edges = 0;
    longint loads = 0;
    longint changes = 0;
    longint toggles = 0;
    logic [WIDTH-1:0] last;
    bit primed = 1'b0;

    // Read the value before this edge's update, so each change is seen one edge after it lands
    always @(posedge clk) begin
        if (live) begin
            edges++;
            if (load) loads++;
            if (primed && value != last) changes++;
            if (primed) toggles += $countones(value ^ last);
        end
        last = value;
        primed = 1'b1;
    end

    final $display("DUTY probe %s %0d %0d %0d %0d", NAME, edges, loads, changes, toggles);

endmodule

// Flag counters for a macro's pins
module duty_flags #(
    parameter string NAME = "",
    parameter int COUNT = 1
) (
    input logic             clk,
    input logic             live,
    input logic [COUNT-1:0] flags
);

    longint edges = 0;
    longint hits [COUNT];

    initial foreach (hits[index]) hits[index] = 0;

    always @(posedge clk) begin
        if (live) begin
            edges++;
            for (int index = 0; index < COUNT; index++) begin
                if (flags[index]) hits[index]++;
            end
        end
    end

    final begin
        string line;
        line = $sformatf("DUTY flags %s %0d", NAME, edges);
        for (int index = 0; index < COUNT; index++) line = {line, $sformatf(" %0d", hits[index])};
        $display("%s", line);
    end

endmodule
