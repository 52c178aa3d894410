// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int CORE_CHAINS = 7;
    localparam int MAX_BITS = 8192;
    localparam real PERIOD = 40.0;

    logic       core_clk = 1'b0;
    logic       fabric_clk = 1'b0;
    logic [7:0] scan_in = 8'h00;
    logic [7:0] scan_out;

    int length [CHAINS];
    int inverted [CHAINS];
    int pattern_bits [CHAINS];
    int mismatches [CHAINS];
    bit pattern [CHAINS][MAX_BITS];

    // Run both clocks at 25 MHz, fabric_clk a quarter period behind since the domains are asynchronous
    always #(PERIOD / 2) core_clk = ~core_clk;
    initial begin
        #(PERIOD / 4);
        forever #(PERIOD / 2) fabric_clk = ~fabric_clk;
    end

    // Hold resets released, shift enabled and the functional inputs idle
    arlon_cov dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (1'b1),
        .snap_tvalid   (1'b0),
        .snap_tready   (),
        .snap_tdata    (64'd0),
        .snap_tlast    (1'b0),
        .snap_tuser    (1'b0),
        .mat_tvalid    (),
        .mat_tready    (1'b0),
        .mat_tdata     (),
        .mat_tlast     (),
        .mat_tuser     (),
        .cube_in_data  (64'd0),
        .cube_in_side  (8'd0),
        .cube_out_data (),
        .cube_out_side (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .irq           (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .test_mode     (1'b1),
        .bist_en       (1'b0),
        .bist_sel      (3'd0),
        .bist_we       (1'b0),
        .bist_re       (1'b0),
        .bist_upper    (1'b0),
        .bist_addr     (8'd0),
        .bist_wdata    (32'd0),
        .bist_rdata    ()
    );

    // Shift the chains of one clock domain, driving scan_in and sampling scan_out on the falling edge
    // A bit driven on falling edge c shows on scan_out at falling edge c + length.
    task automatic shift_domain(input int first, input int last, input bit fabric);
        int cycles = 0;
        for (int chain = first; chain <= last; chain++) begin
            if (length[chain] + pattern_bits[chain] > cycles) cycles = length[chain] + pattern_bits[chain];
        end
        for (int cycle = 0; cycle <= cycles; cycle++) begin
            if (fabric) @(negedge fabric_clk);
            else @(negedge core_clk);
            for (int chain = first; chain <= last; chain++) begin
                int position = cycle - length[chain];
                if (position >= 0 && position < pattern_bits[chain]) begin
                    if (scan_out[chain] !== (pattern[chain][position] ^ inverted[chain][0])) begin
                        if (mismatches[chain] < 5) begin
                            $display("scan_shift: chain %0d bit %0d: scan_out %b, expected %b", chain, position,
                                     scan_out[chain], pattern[chain][position] ^ inverted[chain][0]);
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = cycle < pattern_bits[chain] ? pattern[chain][cycle] : 1'b0;
            end
            if (cycle > 0 && cycle % 200 == 0) begin
                if (fabric) $display("scan_shift: fabric_clk chain, %0d of %0d cycles", cycle, cycles);
                else $display("scan_shift: core_clk chains, %0d of %0d cycles", cycle, cycles);
            end
        end
    endtask

    initial begin
        logic [31:0] state;
        int value;
        int failed;

        // Read chain lengths traced from the netlist
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
                $display("scan_shift: no length for chain %0d", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            length[chain] = value;
            value = 0;
            void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
            inverted[chain] = value;
            pattern_bits[chain] = length[chain] + 64;
            if (pattern_bits[chain] > MAX_BITS) begin
                $display("scan_shift: chain %0d is longer than the testbench allows", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            mismatches[chain] = 0;
        end

        // Fill each chain's pattern from its own 32-bit Galois LFSR
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
            for (int bit_index = 0; bit_index < pattern_bits[chain]; bit_index++) begin
                pattern[chain][bit_index] = state[0];
                state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
            end
            $display("scan_shift: chain %0d on %0s, %0d flops, %0d pattern bits", chain,
                     chain < CORE_CHAINS ? "core_clk" : "fabric_clk", length[chain], pattern_bits[chain]);
        end

        failed = 0;
        fork
            shift_domain(0, CORE_CHAINS - 1, 1'b0);
            shift_domain(CORE_CHAINS, CHAINS - 1, 1'b1);
        join

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d, %0d of %0d bits wrong", chain, mismatches[chain], pattern_bits[chain]);
            if (mismatches[chain] != 0) failed++;
        end
        if (failed) $display("SCAN SHIFT FAIL");
        else $display("SCAN SHIFT PASS");
        $finish;
    end

    // Stop a hung simulation
    initial begin
        #(PERIOD * 2 * MAX_BITS + 1000.0);
        $display("scan_shift: watchdog expired");
        $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
