// Gating lockstep bench

`timescale 1ns/1ps

module gating_lockstep_tb;

    // clocks, as in the locked bench
    localparam real CORE_PERIOD = 7.142;
    localparam real FABRIC_PERIOD = 10.0;
    localparam longint CORE_HALF_PS = 3571;
    localparam longint FABRIC_HALF_PS = 5000;
    localparam longint FABRIC_OFFSET_PS = 1300;

    // register word addresses
    localparam int CTRL = 0;
    localparam int DET_COUNT = 1;
    localparam int GROUP_COUNT = 2;
    localparam int ERROR = 4;
    localparam int IRQ_ENABLE = 5;
    localparam int IRQ_STATUS = 6;
    localparam int REGISTER_TOTAL = 11;

    // random streams
    localparam int STREAM_SNAP = 0;
    localparam int STREAM_MAT = 1;
    localparam int STREAM_CUBE = 2;
    localparam int STREAM_BIST = 3;
    localparam int STREAM_AHB = 4;
    localparam int STREAM_CORE_RESET = 5;
    localparam int STREAM_FABRIC_RESET = 6;
    localparam int STREAM_SCAN = 7;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_step = 1'b0;
    logic fabric_step = 1'b0;

    // Drive 0.1 ns after each rising edge, so that no stimulus changes on an edge
    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b1;
            #0.1;
            core_step = 1'b1;
            #(CORE_PERIOD / 2.0 - 0.1);
            core_clk = 1'b0;
            core_step = 1'b0;
        end
    end

    initial begin
        #1.3;
        forever begin
            #(FABRIC_PERIOD / 2.0);
            fabric_clk = 1'b1;
            #0.1;
            fabric_step = 1'b1;
            #(FABRIC_PERIOD / 2.0 - 0.1);
            fabric_clk = 1'b0;
            fabric_step = 1'b0;
        end
    end

    // shared inputs
    logic        core_rst_n;
    logic        fabric_rst_n;
    logic        snap_tvalid;
    logic [63:0] snap_tdata;
    logic        snap_tlast;
    logic        snap_tuser;
    logic        mat_tready;
    logic [63:0] cube_in_data;
    logic [7:0]  cube_in_side;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    wire         ahb_hready;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic        test_mode;
    logic        bist_en;
    logic [2:0]  bist_sel;
    logic        bist_we;
    logic        bist_re;
    logic        bist_upper;
    logic [7:0]  bist_addr;
    logic [31:0] bist_wdata;

    // outputs of each copy
    typedef struct packed {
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
    } outputs_t;

    outputs_t current;
    outputs_t released;

    arlon_cov dut_current (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .snap_tvalid   (snap_tvalid),
        .snap_tready   (current.snap_tready),
        .snap_tdata    (snap_tdata),
        .snap_tlast    (snap_tlast),
        .snap_tuser    (snap_tuser),
        .mat_tvalid    (current.mat_tvalid),
        .mat_tready    (mat_tready),
        .mat_tdata     (current.mat_tdata),
        .mat_tlast     (current.mat_tlast),
        .mat_tuser     (current.mat_tuser),
        .cube_in_data  (cube_in_data),
        .cube_in_side  (cube_in_side),
        .cube_out_data (current.cube_out_data),
        .cube_out_side (current.cube_out_side),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (current.ahb_hreadyout),
        .ahb_hresp     (current.ahb_hresp),
        .ahb_hrdata    (current.ahb_hrdata),
        .irq           (current.irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (current.scan_out),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .bist_sel      (bist_sel),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_upper    (bist_upper),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_rdata    (current.bist_rdata)
    );

    released_arlon_cov dut_released (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .snap_tvalid   (snap_tvalid),
        .snap_tready   (released.snap_tready),
        .snap_tdata    (snap_tdata),
        .snap_tlast    (snap_tlast),
        .snap_tuser    (snap_tuser),
        .mat_tvalid    (released.mat_tvalid),
        .mat_tready    (mat_tready),
        .mat_tdata     (released.mat_tdata),
        .mat_tlast     (released.mat_tlast),
        .mat_tuser     (released.mat_tuser),
        .cube_in_data  (cube_in_data),
        .cube_in_side  (cube_in_side),
        .cube_out_data (released.cube_out_data),
        .cube_out_side (released.cube_out_side),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (released.ahb_hreadyout),
        .ahb_hresp     (released.ahb_hresp),
        .ahb_hrdata    (released.ahb_hrdata),
        .irq           (released.irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (released.scan_out),
        .test_mode     (test_mode),
        .bist_en       (bist_en),
        .bist_sel      (bist_sel),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_upper    (bist_upper),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_rdata    (released.bist_rdata)
    );

    // The released copy closes the bus. At power-up the bus is held ready, as every other slave
    // drives HREADYOUT high in reset, so that the address stage, which has no reset, starts clean.
    logic hready_forced = 1'b1;
    assign ahb_hready = hready_forced | released.ahb_hreadyout;

    // run state
    int     seed = 1;
    longint cycles_asked = 400000;
    bit     comparing = 1'b0;
    bit     running = 1'b0;
    bit     prefilling = 1'b0;
    longint core_cycle = 0;
    longint fabric_cycle = 0;
    longint edges_compared = 0;
    int     data_register = 0;
    longint unsigned streams [8];

    // stimulus coverage
    longint beats_in = 0;
    longint beats_out = 0;
    longint matrices_out = 0;
    longint framing_faults = 0;
    longint ahb_writes [REGISTER_TOTAL + 1];
    longint ahb_reads = 0;
    longint ahb_waits = 0;
    longint ahb_taken_in_reset = 0;
    longint ahb_first_after_reset = 0;
    longint bist_writes = 0;
    longint bist_reads = 0;
    longint bist_partial_reads = 0;
    longint bist_rises = 0;
    longint bist_read_at_rise = 0;
    longint bist_fall_after_read [6];
    longint bist_rise_in_trail = 0;
    longint bist_access_after_core_reset = 0;
    longint bist_rdata_changes = 0;
    longint core_resets = 0;
    longint fabric_resets = 0;
    longint both_resets = 0;
    longint captures = 0;
    longint captures_with_event = 0;
    longint status_loads = 0;
    longint irq_rises = 0;

    // Draw from one of the xorshift streams
    function automatic longint unsigned draw(input int stream);
        longint unsigned value = streams[stream];
        value ^= value << 13;
        value ^= value >> 7;
        value ^= value << 17;
        streams[stream] = value;
        return value;
    endfunction

    function automatic int pick(input int stream, input int bound);
        return int'(draw(stream) % longint'(bound));
    endfunction

    function automatic bit chance(input int stream, input int percent);
        return pick(stream, 1000) < percent * 10;
    endfunction

    // Report the first mismatch
    bit failed = 1'b0;

    function automatic void mismatch(input string port, input logic [63:0] new_value, input logic [63:0] old_value, input string moment);
        if (failed)
            return;
        failed = 1'b1;
        $display("LOCKSTEP FAIL at %0.3f ns, core cycle %0d, fabric cycle %0d, after %s: %s is %h on the current RTL and %h on the released RTL",
                 $realtime, core_cycle, fabric_cycle, moment, port, new_value, old_value);
        if (port == "ahb_hrdata")
            $display("gating_lockstep: the data phase reads register word %0d", data_register);
        $display("gating_lockstep: %0d edges compared before the mismatch", edges_compared);
        $finish;
    endfunction

    // The output buffer's data has no reset, so from a random start the east payload is compared
    // only with mat_tvalid high
    bit payload_always = 1'b1;

    function automatic void compare(input string moment);
        if (failed)
            return;
        edges_compared++;
        if (current === released)
            return;
        if (current.snap_tready !== released.snap_tready) mismatch("snap_tready", 64'(current.snap_tready), 64'(released.snap_tready), moment);
        if (current.mat_tvalid !== released.mat_tvalid) mismatch("mat_tvalid", 64'(current.mat_tvalid), 64'(released.mat_tvalid), moment);
        if (payload_always || released.mat_tvalid) begin
            if (current.mat_tdata !== released.mat_tdata) mismatch("mat_tdata", current.mat_tdata, released.mat_tdata, moment);
            if (current.mat_tlast !== released.mat_tlast) mismatch("mat_tlast", 64'(current.mat_tlast), 64'(released.mat_tlast), moment);
            if (current.mat_tuser !== released.mat_tuser) mismatch("mat_tuser", 64'(current.mat_tuser), 64'(released.mat_tuser), moment);
        end
        if (current.cube_out_data !== released.cube_out_data) mismatch("cube_out_data", current.cube_out_data, released.cube_out_data, moment);
        if (current.cube_out_side !== released.cube_out_side) mismatch("cube_out_side", 64'(current.cube_out_side), 64'(released.cube_out_side), moment);
        if (current.ahb_hreadyout !== released.ahb_hreadyout) mismatch("ahb_hreadyout", 64'(current.ahb_hreadyout), 64'(released.ahb_hreadyout), moment);
        if (current.ahb_hresp !== released.ahb_hresp) mismatch("ahb_hresp", 64'(current.ahb_hresp), 64'(released.ahb_hresp), moment);
        if (current.ahb_hrdata !== released.ahb_hrdata) mismatch("ahb_hrdata", 64'(current.ahb_hrdata), 64'(released.ahb_hrdata), moment);
        if (current.irq !== released.irq) mismatch("irq", 64'(current.irq), 64'(released.irq), moment);
        if (current.scan_out !== released.scan_out) mismatch("scan_out", 64'(current.scan_out), 64'(released.scan_out), moment);
        if (current.bist_rdata !== released.bist_rdata) mismatch("bist_rdata", 64'(current.bist_rdata), 64'(released.bist_rdata), moment);
    endfunction

    // Compare every output just after every edge of both clocks
    always @(posedge core_clk) if (comparing) begin #0.02; compare("a rising core_clk edge"); end
    always @(negedge core_clk) if (comparing) begin #0.02; compare("a falling core_clk edge"); end
    always @(posedge fabric_clk) if (comparing) begin #0.02; compare("a rising fabric_clk edge"); end
    always @(negedge fabric_clk) if (comparing) begin #0.02; compare("a falling fabric_clk edge"); end

    // Count cycles
    always @(posedge core_step) core_cycle++;
    always @(posedge fabric_step) fabric_cycle++;

    // Wait until an edge of the other clock is at least 60 ps away
    // Reset pins reach both domains, so a change on the other clock's edge would race it.
    task automatic away_from_edges(input bit other_is_core);
        longint now_ps;
        longint phase;
        longint half;
        forever begin
            now_ps = longint'($realtime * 1000.0 + 0.5);
            half = other_is_core ? CORE_HALF_PS : FABRIC_HALF_PS;
            phase = other_is_core ? now_ps % half : (now_ps + 2 * FABRIC_HALF_PS - FABRIC_OFFSET_PS) % half;
            if (phase > 60 && phase < half - 60)
                break;
            #0.15;
        end
    endtask

    // -----------------------------------------------------------------------------------------
    // Snapshot stream
    // -----------------------------------------------------------------------------------------

    logic snap_ready_at_edge = 1'b0;
    logic mat_valid_at_edge = 1'b0;
    logic mat_last_at_edge = 1'b0;
    int   snap_beat = 0;
    int   snap_index = 0;
    int   snap_frame_size = 1;
    int   snap_valid_percent = 80;
    int   det_shadow = 1;
    int   group_shadow = 1;
    bit   snap_push = 1'b0;

    // Sample the handshakes at the falling edge, where they hold the value of the next rising edge
    always @(negedge core_clk) begin
        snap_ready_at_edge = released.snap_tready;
        mat_valid_at_edge = released.mat_tvalid;
        mat_last_at_edge = released.mat_tlast;
    end

    function automatic logic [31:0] sample(input int stream);
        logic [11:0] i_part;
        logic [11:0] q_part;
        case (pick(stream, 8))
            0: i_part = 12'h800;
            1: i_part = 12'h7FF;
            default: i_part = 12'(draw(stream));
        endcase
        case (pick(stream, 8))
            0: q_part = 12'h800;
            1: q_part = 12'h7FF;
            default: q_part = 12'(draw(stream));
        endcase
        return {4'(draw(stream)), q_part, 4'(draw(stream)), i_part};
    endfunction

    always @(posedge core_step) begin
        if (running) begin
            // Advance past a beat taken at this edge
            if (snap_tvalid && snap_ready_at_edge) begin
                beats_in++;
                snap_beat++;
                if (snap_beat == 6) begin
                    snap_beat = 0;
                    snap_index++;
                    if (snap_index >= snap_frame_size) begin
                        snap_index = 0;
                        snap_frame_size = det_shadow * group_shadow;
                    end
                end
            end

            // Offer the next beat, or hold one not yet taken
            if (!snap_tvalid || snap_ready_at_edge) begin
                if (snap_push || chance(STREAM_SNAP, snap_valid_percent)) begin
                    snap_tvalid = 1'b1;
                    snap_tdata = {sample(STREAM_SNAP), sample(STREAM_SNAP)};
                    snap_tuser = snap_beat == 0 && snap_index == 0;
                    snap_tlast = snap_beat == 5;
                    if (pick(STREAM_SNAP, 800) == 0) begin
                        snap_tlast = ~snap_tlast;
                        framing_faults++;
                    end
                    if (pick(STREAM_SNAP, 800) == 0) begin
                        snap_tuser = ~snap_tuser;
                        framing_faults++;
                    end
                end else begin
                    snap_tvalid = 1'b0;
                    snap_tdata = {draw(STREAM_SNAP)};
                    snap_tlast = 1'(draw(STREAM_SNAP));
                    snap_tuser = 1'(draw(STREAM_SNAP));
                end
                snap_push = 1'b0;
            end
            if (pick(STREAM_SNAP, 3000) == 0)
                snap_valid_percent = pick(STREAM_SNAP, 4) == 0 ? 10 : 60 + pick(STREAM_SNAP, 41);
        end
    end

    // Take matrices under changing back-pressure
    int mat_mode = 0;

    always @(posedge core_step) begin
        if (running) begin
            if (mat_valid_at_edge && mat_tready) begin
                beats_out++;
                if (mat_last_at_edge)
                    matrices_out++;
            end
            if (pick(STREAM_MAT, 2000) == 0)
                mat_mode = pick(STREAM_MAT, 4);
            case (mat_mode)
                0: mat_tready = 1'b1;
                1: mat_tready = chance(STREAM_MAT, 50);
                2: mat_tready = chance(STREAM_MAT, 90);
                default: mat_tready = chance(STREAM_MAT, 2);
            endcase
        end
    end

    // Pass random words through the cube bus, and random bits to the unused chain inputs
    always @(posedge core_step) begin
        cube_in_data = {draw(STREAM_CUBE)};
        cube_in_side = 8'(draw(STREAM_CUBE));
        scan_in[6:0] = 7'(draw(STREAM_SCAN));
    end

    always @(posedge fabric_step)
        scan_in[7] = 1'(draw(STREAM_SCAN));

    // -----------------------------------------------------------------------------------------
    // BIST
    // -----------------------------------------------------------------------------------------

    bit  bist_window = 1'b0;
    int  bist_window_left = 0;
    int  bist_burst_left = 0;
    int  bist_idle_left = 0;
    int  bist_since_fall = 1000;
    int  bist_since_read = 1000;
    bit  bist_urgent = 1'b0;
    int  prefill_index = 0;

    // Drive random pins with bist_en low, which the released pin registers follow and the gated ones do not
    task automatic bist_idle_pins();
        bist_en = 1'b0;
        bist_sel = 3'(draw(STREAM_BIST));
        bist_we = 1'(draw(STREAM_BIST));
        bist_re = 1'(draw(STREAM_BIST));
        bist_upper = 1'(draw(STREAM_BIST));
        bist_addr = 8'(draw(STREAM_BIST));
        bist_wdata = 32'(draw(STREAM_BIST));
    endtask

    // Choose one access; we and re never together
    task automatic bist_access(input bit read_first);
        int kind = read_first ? 0 : pick(STREAM_BIST, 10);
        bist_en = 1'b1;
        bist_sel = 3'(draw(STREAM_BIST));
        bist_upper = 1'(draw(STREAM_BIST));
        bist_addr = 8'(draw(STREAM_BIST));
        bist_wdata = 32'(draw(STREAM_BIST));
        bist_we = kind >= 4 && kind < 8;
        bist_re = kind < 4;
    endtask

    always @(posedge core_step) begin
        if (prefilling) begin
            // Write every word of every macro, so that reads never meet power-up contents
            bist_en = 1'b1;
            bist_we = 1'b1;
            bist_re = 1'b0;
            bist_sel = 3'(prefill_index / 512);
            bist_addr = 8'(prefill_index % 256);
            bist_upper = 1'((prefill_index / 256) % 2);
            bist_wdata = 32'(draw(STREAM_BIST));
            if (bist_sel < 4 && bist_upper)
                bist_upper = 1'b0;
            prefill_index++;
            if (prefill_index == 8 * 512)
                prefilling = 1'b0;
            bist_writes++;
        end else if (running) begin
            // Account for the access sampled at this edge
            if (bist_en && bist_re && core_rst_n) begin
                bist_reads++;
                if (bist_sel >= 4)
                    bist_partial_reads++;
                bist_since_read = 0;
            end else begin
                bist_since_read++;
            end
            if (bist_en && bist_we && core_rst_n)
                bist_writes++;
            bist_since_fall = bist_en ? 0 : bist_since_fall + 1;

            // Open and close BIST windows
            if (bist_window_left == 0) begin
                bist_window = chance(STREAM_BIST, 45);
                bist_window_left = 300 + pick(STREAM_BIST, 4000);
            end else begin
                bist_window_left--;
            end

            if (bist_urgent) begin
                // Access in the first cycles after a core reset, across the synchronized release
                bist_access(pick(STREAM_BIST, 2) == 0);
                bist_burst_left = 4 + pick(STREAM_BIST, 4);
                bist_access_after_core_reset++;
                bist_urgent = 1'b0;
            end else if (bist_burst_left > 0) begin
                bist_access(1'b0);
                bist_burst_left--;
            end else if (bist_en) begin
                // End a burst, often right after a read
                if (bist_since_read < 6)
                    bist_fall_after_read[bist_since_read]++;
                bist_idle_pins();
                case (pick(STREAM_BIST, 4))
                    0: bist_idle_left = pick(STREAM_BIST, 7);
                    1: bist_idle_left = 4 + pick(STREAM_BIST, 6);
                    2: bist_idle_left = 8 + pick(STREAM_BIST, 40);
                    default: bist_idle_left = 40 + pick(STREAM_BIST, 600);
                endcase
            end else if (bist_window && bist_idle_left == 0) begin
                // Start a burst, often with a read in its first cycle
                bist_rises++;
                if (bist_since_fall <= 6)
                    bist_rise_in_trail++;
                bist_access(chance(STREAM_BIST, 50));
                if (bist_re)
                    bist_read_at_rise++;
                case (pick(STREAM_BIST, 3))
                    0: bist_burst_left = 0;
                    1: bist_burst_left = pick(STREAM_BIST, 4);
                    default: bist_burst_left = pick(STREAM_BIST, 30);
                endcase
            end else begin
                bist_idle_pins();
                if (bist_idle_left > 0)
                    bist_idle_left--;
            end
        end
    end

    logic [31:0] bist_rdata_previous = '0;

    always @(posedge core_step) begin
        if (comparing && released.bist_rdata !== bist_rdata_previous)
            bist_rdata_changes++;
        bist_rdata_previous = released.bist_rdata;
    end

    // -----------------------------------------------------------------------------------------
    // AHB-Lite master
    // -----------------------------------------------------------------------------------------

    logic        hready_at_edge = 1'b1;
    logic        address_taken_valid = 1'b0;
    logic        address_write = 1'b0;
    logic [31:0] address_data = '0;
    int          address_register = 0;
    bit          ahb_urgent = 1'b0;
    bit          ahb_running = 1'b0;
    int          ahb_busy_percent = 40;
    int          ahb_script [$];

    always @(negedge fabric_clk)
        hready_at_edge = ahb_hready;

    function automatic logic [31:0] write_value(input int register);
        case (register)
            CTRL: return chance(STREAM_AHB, 85) ? 32'h1 : {31'(draw(STREAM_AHB)), 1'b0};
            DET_COUNT: begin
                case (pick(STREAM_AHB, 10))
                    0: return 32'h0;
                    1: return 32'h105;
                    2: return 32'(129 + pick(STREAM_AHB, 100));
                    default: return 32'(1 + pick(STREAM_AHB, 3));
                endcase
            end
            GROUP_COUNT: begin
                case (pick(STREAM_AHB, 10))
                    0: return 32'h0;
                    1: return 32'h5;
                    default: return 32'(1 + pick(STREAM_AHB, 4));
                endcase
            end
            default: return 32'(draw(STREAM_AHB));
        endcase
    endfunction

    // Present an address phase, a transfer or an idle cycle; a scripted read goes first
    task automatic ahb_address(input bit transfer);
        int register;
        logic [1:0] low_bits = 2'(draw(STREAM_AHB));
        ahb_hsize = 3'(draw(STREAM_AHB));
        if (ahb_script.size() > 0) begin
            register = ahb_script.pop_front();
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b0;
            ahb_haddr = 12'(register * 4);
            address_register = register;
        end else if (transfer) begin
            register = pick(STREAM_AHB, 10) == 0 ? REGISTER_TOTAL + pick(STREAM_AHB, 1000) : pick(STREAM_AHB, REGISTER_TOTAL);
            ahb_hsel = 1'b1;
            ahb_htrans = {1'b1, 1'(draw(STREAM_AHB))};
            ahb_hwrite = register < REGISTER_TOTAL ? chance(STREAM_AHB, 45) : 1'(draw(STREAM_AHB));
            ahb_haddr = 12'(register * 4) | 12'(low_bits);
            address_register = register < REGISTER_TOTAL ? register : REGISTER_TOTAL;
            address_data = write_value(register);
            if (ahb_hwrite && register == DET_COUNT && address_data >= 1 && address_data <= 128)
                det_shadow = int'(address_data);
            if (ahb_hwrite && register == GROUP_COUNT && address_data >= 1 && address_data <= 4)
                group_shadow = int'(address_data);
        end else begin
            ahb_hsel = 1'(draw(STREAM_AHB));
            ahb_htrans = ahb_hsel ? {1'b0, 1'(draw(STREAM_AHB))} : 2'(draw(STREAM_AHB));
            ahb_hwrite = 1'(draw(STREAM_AHB));
            ahb_haddr = 12'(draw(STREAM_AHB));
        end
    endtask

    always @(posedge fabric_step) begin
        if (ahb_running) begin
            if (hready_at_edge) begin
                // The edge took the address phase: its data phase starts now
                address_taken_valid = ahb_hsel && ahb_htrans[1];
                address_write = ahb_hwrite;
                data_register = int'(ahb_haddr[11:2]);
                if (address_taken_valid) begin
                    if (address_write)
                        ahb_writes[address_register]++;
                    else
                        ahb_reads++;
                    if (!fabric_rst_n)
                        ahb_taken_in_reset++;
                end
                ahb_hwdata = address_taken_valid && address_write ? address_data : 32'(draw(STREAM_AHB));
                if (ahb_urgent) begin
                    ahb_first_after_reset++;
                    ahb_urgent = 1'b0;
                    ahb_address(1'b1);
                end else begin
                    ahb_address(chance(STREAM_AHB, ahb_busy_percent));
                end
                if (pick(STREAM_AHB, 4000) == 0)
                    ahb_busy_percent = 10 + pick(STREAM_AHB, 80);
            end else begin
                ahb_waits++;
            end
        end
    end

    // -----------------------------------------------------------------------------------------
    // Resets in mid-traffic
    // -----------------------------------------------------------------------------------------

    bit fabric_reset_asked = 1'b0;

    initial begin : core_reset_driver
        int hold;
        wait (running);
        forever begin
            repeat (2000 + pick(STREAM_CORE_RESET, 14000)) @(posedge core_step);
            if (!running)
                break;
            #(0.1 * pick(STREAM_CORE_RESET, 24));
            away_from_edges(1'b0);
            core_rst_n = 1'b0;
            core_resets++;
            if (chance(STREAM_CORE_RESET, 25)) begin
                fabric_reset_asked = 1'b1;
                both_resets++;
            end
            hold = 1 + pick(STREAM_CORE_RESET, 12);
            repeat (hold) @(posedge core_step);
            #(0.1 * pick(STREAM_CORE_RESET, 24));
            away_from_edges(1'b0);
            core_rst_n = 1'b1;
            bist_urgent = 1'b1;
            snap_push = 1'b1;
        end
    end

    initial begin : fabric_reset_driver
        int hold;
        wait (running);
        forever begin
            for (int wait_left = 1500 + pick(STREAM_FABRIC_RESET, 10000); wait_left > 0 && !fabric_reset_asked; wait_left--)
                @(posedge fabric_step);
            fabric_reset_asked = 1'b0;
            if (!running)
                break;
            #(0.1 * pick(STREAM_FABRIC_RESET, 40));
            away_from_edges(1'b1);
            fabric_rst_n = 1'b0;
            fabric_resets++;
            hold = 1 + pick(STREAM_FABRIC_RESET, 12);
            repeat (hold) @(posedge fabric_step);
            #(0.1 * pick(STREAM_FABRIC_RESET, 40));
            away_from_edges(1'b1);
            fabric_rst_n = 1'b1;
            ahb_urgent = 1'b1;
        end
    end

    // -----------------------------------------------------------------------------------------
    // Coverage of the gated registers, read in the released copy
    // -----------------------------------------------------------------------------------------

    always @(negedge core_clk) begin
        if (comparing && dut_released.u_link_core.capture) begin
            captures++;
            if (dut_released.u_link_core.events != 0 || dut_released.event_snapshot || dut_released.event_matrix ||
                dut_released.event_drop)
                captures_with_event++;
        end
    end

    always @(negedge fabric_clk) begin
        if (comparing && dut_released.u_link_fabric.load)
            status_loads++;
    end

    logic irq_previous = 1'b0;

    always @(posedge fabric_step) begin
        if (comparing && released.irq && !irq_previous)
            irq_rises++;
        irq_previous = released.irq;
    end

    // -----------------------------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------------------------

    task automatic report(input string when);
        $display("[%0.1f ns] gating_lockstep: %s: core cycle %0d, fabric cycle %0d, %0d edges compared, %0d beats in, %0d matrices out, %0d BIST reads, %0d resets",
                 $realtime, when, core_cycle, fabric_cycle, edges_compared, beats_in, matrices_out, bist_reads,
                 core_resets + fabric_resets);
    endtask

    function automatic bit covered(input string what, input longint count);
        $display("gating_lockstep: %-52s %0d", what, count);
        return count > 0;
    endfunction

    initial begin
        longint start_cycle;
        bit enough = 1'b1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles_asked));
        payload_always = !$test$plusargs("payload_with_valid");
        for (int stream = 0; stream < 8; stream++)
            streams[stream] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + stream + 1);
        for (int register = 0; register <= REGISTER_TOTAL; register++)
            ahb_writes[register] = 0;
        for (int gap = 0; gap < 6; gap++)
            bist_fall_after_read[gap] = 0;

        // Idle inputs, both resets asserted
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        snap_tvalid = 1'b0;
        snap_tdata = '0;
        snap_tlast = 1'b0;
        snap_tuser = 1'b0;
        mat_tready = 1'b1;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        test_mode = 1'b0;
        bist_en = 1'b0;
        bist_sel = '0;
        bist_we = 1'b0;
        bist_re = 1'b0;
        bist_upper = 1'b0;
        bist_addr = '0;
        bist_wdata = '0;
        $display("gating_lockstep: seed %0d, %0d core cycles asked, east payload compared %s, resets asserted", seed,
                 cycles_asked, payload_always ? "on every edge" : "with mat_tvalid high");

        // Release both resets, then compare from there on
        repeat (12) @(posedge core_step);
        core_rst_n = 1'b1;
        repeat (4) @(posedge fabric_step);
        fabric_rst_n = 1'b1;
        hready_forced = 1'b0;
        comparing = 1'b1;

        // Read the status and the counters from the release edge on, then keep the bus busy
        for (int register = 3; register < REGISTER_TOTAL; register++)
            ahb_script.push_back(register);
        ahb_running = 1'b1;
        $display("[%0.1f ns] gating_lockstep: both resets released, comparing every output on every edge", $realtime);

        // Fill every macro through BIST, back to back
        @(posedge core_step);
        prefilling = 1'b1;
        wait (!prefilling);
        @(posedge core_step);
        bist_en = 1'b0;
        report("macros filled through BIST");

        // Run the random traffic
        running = 1'b1;
        start_cycle = core_cycle;
        while (core_cycle - start_cycle < cycles_asked) begin
            repeat (100000) begin
                @(posedge core_step);
                if (core_cycle - start_cycle >= cycles_asked)
                    break;
            end
            report("running");
        end
        running = 1'b0;
        ahb_running = 1'b0;
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (200) @(posedge core_step);
        report("done");

        // Refuse a run whose stimulus missed a case
        enough &= covered("snapshot beats taken", beats_in);
        enough &= covered("framing faults injected", framing_faults);
        enough &= covered("matrix beats taken", beats_out);
        enough &= covered("matrices taken", matrices_out);
        enough &= covered("CTRL writes", ahb_writes[CTRL]);
        enough &= covered("DET_COUNT writes", ahb_writes[DET_COUNT]);
        enough &= covered("GROUP_COUNT writes", ahb_writes[GROUP_COUNT]);
        enough &= covered("IRQ_ENABLE writes", ahb_writes[IRQ_ENABLE]);
        enough &= covered("ERROR and IRQ_STATUS clears", ahb_writes[ERROR] + ahb_writes[IRQ_STATUS]);
        enough &= covered("register reads", ahb_reads);
        enough &= covered("transfers taken in a fabric reset", ahb_taken_in_reset);
        enough &= covered("transfers in the first cycle after a fabric reset", ahb_first_after_reset);
        enough &= covered("data phases held by ahb_hreadyout", ahb_waits);
        enough &= covered("interrupt rises", irq_rises);
        enough &= covered("BIST writes, with the fill", bist_writes);
        enough &= covered("BIST reads", bist_reads);
        enough &= covered("BIST reads of partial banks", bist_partial_reads);
        enough &= covered("bist_en rises", bist_rises);
        enough &= covered("BIST reads in the cycle bist_en rises", bist_read_at_rise);
        enough &= covered("bist_en rises within six cycles of a fall", bist_rise_in_trail);
        for (int gap = 0; gap < 6; gap++)
            enough &= covered($sformatf("bist_en falls %0d cycles after a read", gap + 1), bist_fall_after_read[gap]);
        enough &= covered("BIST accesses in the first cycle after a core reset", bist_access_after_core_reset);
        enough &= covered("bist_rdata changes", bist_rdata_changes);
        enough &= covered("core resets", core_resets);
        enough &= covered("fabric resets", fabric_resets);
        enough &= covered("core and fabric resets together", both_resets);
        enough &= covered("status captures on the core side", captures);
        enough &= covered("captures in a cycle with an event", captures_with_event);
        enough &= covered("status loads on the fabric side", status_loads);
        $display("gating_lockstep: %0d core cycles and %0d fabric cycles, %0d edges compared", core_cycle, fabric_cycle,
                 edges_compared);
        if (!enough)
            $display("LOCKSTEP FAIL: the stimulus missed a case above");
        else
            $display("LOCKSTEP PASS");
        $finish;
    end

    // Fail a run that hangs
    initial begin
        #1;
        wait (running);
        #(real'(cycles_asked) * CORE_PERIOD * 1.2 + 100000.0);
        $display("LOCKSTEP FAIL: watchdog, the run did not finish");
        $finish;
    end

endmodule
