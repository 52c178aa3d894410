// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

    logic        core_clk = 1'b0;
    logic        fabric_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fabric_rst_n = 1'b0;
    logic        snap_tready;
    logic        mat_tvalid;
    logic [63:0] mat_tdata;
    logic        mat_tlast;
    logic [7:0]  mat_tuser;
    logic [63:0] cube_out_data;
    logic [7:0]  cube_out_side;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        irq;
    logic [7:0]  scan_out;
    logic [31:0] bist_rdata;
    int          failures = 0;

    always #3.571 core_clk = ~core_clk;
    always #5.0 fabric_clk = ~fabric_clk;

    // Leave every data input unknown and hold the handshakes and selects idle
    arlon_cov dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .snap_tvalid   (1'b0),
        .snap_tready   (snap_tready),
        .snap_tdata    ({64{1'bx}}),
        .snap_tlast    (1'bx),
        .snap_tuser    (1'bx),
        .mat_tvalid    (mat_tvalid),
        .mat_tready    (1'b1),
        .mat_tdata     (mat_tdata),
        .mat_tlast     (mat_tlast),
        .mat_tuser     (mat_tuser),
        .cube_in_data  ({64{1'bx}}),
        .cube_in_side  ({8{1'bx}}),
        .cube_out_data (cube_out_data),
        .cube_out_side (cube_out_side),
        .ahb_hsel      (1'b0),
        .ahb_haddr     ({12{1'bx}}),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'bx),
        .ahb_hsize     (3'bxxx),
        .ahb_hwdata    ({32{1'bx}}),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .irq           (irq),
        .scan_en       (1'b0),
        .scan_in       ({8{1'bx}}),
        .scan_out      (scan_out),
        .test_mode     (1'b0),
        .bist_en       (1'b0),
        .bist_sel      (3'bxxx),
        .bist_we       (1'b0),
        .bist_re       (1'b0),
        .bist_upper    (1'bx),
        .bist_addr     ({8{1'bx}}),
        .bist_wdata    ({32{1'bx}}),
        .bist_rdata    (bist_rdata)
    );

    task automatic check_control(input string phase);
        // Reduce with XOR, because Icarus mis-evaluates $isunknown of a concatenation
        if ((^{snap_tready, mat_tvalid, mat_tuser[7], ahb_hreadyout, ahb_hresp, irq}) === 1'bx) begin
            $display("XCHECK FAIL %s at %0t: snap_tready=%b mat_tvalid=%b mat_tuser[7]=%b ahb_hreadyout=%b ahb_hresp=%b irq=%b",
                     phase, $time, snap_tready, mat_tvalid, mat_tuser[7], ahb_hreadyout, ahb_hresp, irq);
            failures++;
        end
        if (mat_tvalid === 1'b1 && (^{mat_tlast, mat_tuser}) === 1'bx) begin
            $display("XCHECK FAIL %s at %0t: mat_tlast or mat_tuser unknown while valid", phase, $time);
            failures++;
        end
    endtask

    initial begin
        // Hold both resets across several edges of each clock
        $display("XCHECK resets asserted");
        repeat (8) @(posedge fabric_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        $display("XCHECK resets released");

        // Check every edge once the synchronizers have released
        repeat (4) @(posedge core_clk);
        repeat (400) begin
            @(negedge core_clk);
            check_control("after reset");
        end

        if (failures == 0) begin
            $display("XCHECK PASS: no control output unknown in 400 core_clk cycles after reset");
        end else begin
            $display("XCHECK FAIL: %0d unknown control outputs", failures);
        end
        $finish;
    end

endmodule
