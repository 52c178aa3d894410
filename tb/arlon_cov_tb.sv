// Covariance engine testbench

`timescale 1ns/1ps

module arlon_cov_tb;

  // register word indices
  localparam int CTRL = 0;
  localparam int DET_COUNT = 1;
  localparam int GROUP_COUNT = 2;
  localparam int STATUS = 3;
  localparam int ERROR = 4;
  localparam int IRQ_ENABLE = 5;
  localparam int IRQ_STATUS = 6;
  localparam int SNAPSHOT_COUNT = 7;
  localparam int MATRIX_COUNT = 8;
  localparam int FRAME_COUNT = 9;
  localparam int DROP_COUNT = 10;
  localparam int REGISTER_TOTAL = 11;

  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h1;
  localparam logic [31:0] STATUS_ENABLED = 32'h2;
  localparam logic [31:0] STATUS_ALIGNED = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h8;
  localparam logic [31:0] STATUS_APPLIED = 32'h0007_FF00;
  localparam logic [31:0] STATUS_SUBARRAY = 32'h0F00_0000;

  // stimulus operations, as written by the reference model
  localparam logic [3:0] OP_BEAT = 4'h0;
  localparam logic [3:0] OP_COUNTS = 4'h1;
  localparam logic [3:0] OP_SYNC = 4'h2;
  localparam logic [3:0] OP_CHECK = 4'h3;
  localparam logic [3:0] OP_WRITE = 4'h4;
  localparam logic [3:0] OP_GAP = 4'h5;
  localparam logic [3:0] OP_CORE_RESET = 4'h6;
  localparam logic [3:0] OP_FABRIC_RESET = 4'h7;
  localparam logic [3:0] OP_MODE = 4'h8;
  localparam logic [3:0] OP_MEASURE = 4'h9;
  localparam logic [3:0] OP_ENABLE_PULSE = 4'hA;
  localparam logic [3:0] OP_REPEAT = 4'hB;
  localparam logic [3:0] OP_NOTE = 4'hC;
  localparam logic [3:0] OP_END = 4'hF;

  localparam logic [3:0] EXPECT_BEAT = 4'h0;
  localparam logic [3:0] EXPECT_MARKER = 4'h1;
  localparam logic [3:0] EXPECT_REPEAT = 4'h2;

  localparam int MAT_ALWAYS = 0;
  localparam int MAT_HOLD_UNTIL_STALL = 1;
  localparam int MAT_PERIODIC = 2;
  localparam int MAT_RANDOM = 3;
  localparam int MAT_LOW = 4;
  localparam int MAT_COUNTED = 5;

  // register access around a fabric reset
  localparam int ACCESS_WRITE_FIRST = 1;
  localparam int ACCESS_READ_FIRST = 2;
  localparam int ACCESS_WRITE_IN_RESET = 3;

  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;

  // settings and status cross within 40 cycles of each clock
  localparam int SETTLE_CYCLES = 44;

  // clocks
  real core_period = 7.142;
  real fabric_period = 10.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  // The bench drives on its step clocks, 0.1 ns after each rising edge, and samples on falling edges, so that no
  // bench process runs on the edge that the block uses.
  logic core_step = 1'b0;
  logic fabric_step = 1'b0;

  // core_clk stops low after a falling edge while core_clock_on is clear, and its next rising edge comes half a
  // period after it is set again
  bit   core_clock_on = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #0.1;
      core_step = 1'b1;
      #(core_period / 2.0 - 0.1);
      core_clk = 1'b0;
      core_step = 1'b0;
      if (!core_clock_on)
        wait (core_clock_on);
    end
  end

  initial begin
    #1.3;
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = 1'b1;
      #0.1;
      fabric_step = 1'b1;
      #(fabric_period / 2.0 - 0.1);
      fabric_clk = 1'b0;
      fabric_step = 1'b0;
    end
  end

  // ports
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        snap_tvalid;
  logic        snap_tready;
  logic [63:0] snap_tdata;
  logic        snap_tlast;
  logic        snap_tuser;
  logic        mat_tvalid;
  logic        mat_tready;
  logic [63:0] mat_tdata;
  logic        mat_tlast;
  logic [7:0]  mat_tuser;
  logic [63:0] cube_in_data;
  logic [7:0]  cube_in_side;
  logic [63:0] cube_out_data;
  logic [7:0]  cube_out_side;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        test_mode;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic        bist_we;
  logic        bist_re;
  logic        bist_upper;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [31:0] bist_rdata;

  arlon_cov dut (.*);

  // run state
  string test_name = "workload";
  int    error_count = 0;
  int    subarray = 3;
  int    cycles_per_snapshot = 20;
  bit    monitors_on = 1'b0;
  bit    core_reset_window = 1'b1;
  bit    fabric_reset_window = 1'b1;

  // Reset pin levels at the last three rising edges of each clock, newest first. A domain enters reset on the second
  // edge that samples its pin low, or at once in test mode, where the pin bypasses the synchronizer. The history
  // starts empty, since at power-up the reset has not yet been taken in.
  bit [2:0] core_pin_low = 3'b000;
  bit [2:0] fabric_pin_low = 3'b000;

  always @(posedge core_clk)
    core_pin_low <= {core_pin_low[1:0], core_rst_n !== 1'b1};

  always @(posedge fabric_clk)
    fabric_pin_low <= {fabric_pin_low[1:0], fabric_rst_n !== 1'b1};

  // Set once a core reset has taken effect. The stimulus places each core reset between two beats, so the source
  // offers nothing more until then.
  bit    core_reset_entered = 1'b0;

  // The core runs on until it enters reset, so the pin's first two cycles low are not yet reset
  function automatic bit core_entering_reset();
    return !test_mode && core_rst_n !== 1'b1 && !core_pin_low[1];
  endfunction
  longint core_cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= 5) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // watchdog
  real watchdog_us = 200.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not finish within %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Core-side monitors
  // ---------------------------------------------------------------------------

  logic [79:0] expect_memory [0:EXPECT_DEPTH-1];
  int    expect_index = 0;
  int    beats_checked = 0;
  int    beat_in_matrix = 0;
  int    matrices_taken = 0;
  int    beats_per_matrix = 5;

  // Receiver of the east stream. It is never reset: it keeps the beats of an unfinished matrix, each with the
  // expectation entry that it was compared with (-1 for none), until mat_tlast or the next first-beat flag.
  int    receiver_entries [$];
  logic [7:0] receiver_users [$];
  int    receiver_matrices = 0;
  int    receiver_discards = 0;
  int    beats_accepted = 0;
  int    snapshots_accepted = 0;
  int    stall_run = 0;

  // The reset tests compare whole frames themselves, so while capture_on is set the east stream goes to
  // captured_beats instead of the scoreboard.
  bit    capture_on = 1'b0;
  logic [72:0] captured_beats [$];

  // matrix stream mode
  int    mat_mode = MAT_ALWAYS;
  int    mat_low_cycles = 0;
  int    mat_high_cycles = 0;
  int    mat_ready_percent = 100;
  int    mat_phase = 0;
  int    mat_credit = 0;

  // hold until the queue is full
  int    hold_base = 0;

  // snap_tready must stay high with a beat on offer until floor_count more snapshots are in
  bit    floor_active = 1'b0;
  int    floor_base = 0;
  int    floor_count = 0;

  // snap_tready must stay low while the ingest is disabled
  bit    ready_low_expected = 1'b0;

  // outputs in the last cycle, for the check on the cycle of a core reset
  logic  snap_tready_before = 1'b0;
  logic  mat_tvalid_before = 1'b0;

  // previous matrix beat, for the hold rule
  bit          mat_waiting = 1'b0;
  logic [63:0] mat_waiting_data;
  logic        mat_waiting_last;
  logic [7:0]  mat_waiting_user;

  // pass-through history
  logic [71:0] cube_history [0:3];
  int          cube_driven = 0;

  // BIST reference memory and read pipeline
  logic [31:0] bist_memory [0:7][0:1][0:255];
  bit          bist_known [0:7][0:1][0:255];
  localparam int BIST_READ_DEPTH = 5;
  bit          bist_read_valid [1:BIST_READ_DEPTH];
  logic [31:0] bist_read_word [1:BIST_READ_DEPTH];
  bit          bist_read_known [1:BIST_READ_DEPTH];
  int          bist_checked = 0;
  bit          bist_blocked = 1'b0;
  bit          bist_visible_valid = 1'b0;
  bit          bist_visible_known = 1'b0;
  logic [31:0] bist_visible_word;

  initial begin
    for (int sel = 0; sel < 8; sel++)
      for (int half = 0; half < 2; half++)
        for (int address = 0; address < 256; address++)
          bist_known[sel][half][address] = 1'b0;
    for (int stage = 1; stage <= BIST_READ_DEPTH; stage++)
      bist_read_valid[stage] = 1'b0;
  end

  function automatic string beat_text(input logic last, input logic [7:0] user, input logic [63:0] data);
    return $sformatf("first %0d last %0d det %0d data %016h", user[7], last, user[6:0], data);
  endfunction

  // repeated block of the expectation list
  int    expect_loop_start = 0;
  int    expect_loop_end = 0;
  int    expect_loop_left = 0;

  // Enter a repeated block at its head, and go round it again at its end until the count is used up
  function automatic void expect_enter();
    logic [79:0] entry;
    if (expect_loop_left > 1 && expect_index == expect_loop_end) begin
      expect_loop_left--;
      expect_index = expect_loop_start;
    end
    entry = expect_memory[expect_index];
    if (entry[79:76] == EXPECT_REPEAT) begin
      expect_loop_start = expect_index + 1;
      expect_loop_end = expect_loop_start + int'(entry[63:32]);
      expect_loop_left = int'(entry[31:0]);
      expect_index = expect_loop_start;
    end
  endfunction

  function automatic void expect_advance();
    expect_index++;
    expect_enter();
  endfunction

  function automatic bit first_entry(input int index);
    return index >= 0 && expect_memory[index][79:76] == EXPECT_BEAT && expect_memory[index][71];
  endfunction

  // Check a matrix that the receiver has assembled: whole, from one matrix, in order
  function automatic void receiver_check();
    int count = receiver_entries.size();
    bit joined = 1'b0;
    for (int n = 1; n < count; n++)
      if (receiver_entries[n] != receiver_entries[n - 1] + 1 || receiver_users[n][6:0] != receiver_users[0][6:0])
        joined = 1'b1;
    if (count != beats_per_matrix || joined || !first_entry(receiver_entries[0]))
      fail($sformatf("receiver assembled a matrix of %0d beats from expectation entries %0d to %0d, detections %0d to %0d%s",
                     count, receiver_entries[0], receiver_entries[count - 1], receiver_users[0][6:0],
                     receiver_users[count - 1][6:0], joined ? ", mixing beats of two matrices" : ""));
    receiver_matrices++;
  endfunction

  // Take one beat into the receiver, as the interface asks of a receiver
  function automatic void receiver_take(input int entry, input logic [7:0] user, input logic last);
    if (user[7] === 1'b1 && receiver_entries.size() > 0) begin
      $display("[%0.1f ns] %s: receiver discards %0d beats of an unfinished matrix", $realtime, test_name,
               receiver_entries.size());
      receiver_entries.delete();
      receiver_users.delete();
      receiver_discards++;
    end
    receiver_entries.push_back(entry);
    receiver_users.push_back(user);
    if (last === 1'b1) begin
      receiver_check();
      receiver_entries.delete();
      receiver_users.delete();
    end
  endfunction

  // Check that port outputs move only in the time step of a rising edge of their own clock, also when a reset pin
  // falls between edges. The test-mode bypass is left out, since there the pin clears the flops directly.
  realtime core_edge_time = 0.0;
  realtime fabric_edge_time = 0.0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(posedge fabric_clk)
    fabric_edge_time = $realtime;

  always @(snap_tready or mat_tvalid or mat_tdata or mat_tlast or mat_tuser or bist_rdata)
    if (monitors_on && !test_mode && $realtime != core_edge_time)
      fail("a core_clk port output moved between clock edges");

  always @(ahb_hreadyout or ahb_hrdata or irq)
    if (monitors_on && !test_mode && $realtime != fabric_edge_time)
      fail("a fabric_clk port output moved between clock edges");

  // Outputs are sampled at the falling edge, where they hold the values that the next rising edge takes.
  always @(negedge core_clk) begin
    logic [79:0] entry;
    logic [71:0] cube_now;
    logic        read_now;
    logic [31:0] read_word;
    logic        read_known;
    int          half;

    // pass-through, two cycles
    cube_now = {cube_out_side, cube_out_data};
    if (cube_driven >= 3 && cube_now !== cube_history[(cube_driven - 3) % 4])
      fail($sformatf("cube_out %018h, expected %018h", cube_now, cube_history[(cube_driven - 3) % 4]));

    if (monitors_on) begin
      // outputs held low in core reset
      if (core_reset_window && !core_entering_reset()) begin
        if (snap_tready !== 1'b0)
          fail("snap_tready high in core reset");
        if (mat_tvalid !== 1'b0)
          fail("mat_tvalid high in core reset");
        mat_waiting = 1'b0;
      end else begin
        // a matrix beat on offer holds until taken
        if (mat_waiting) begin
          if (mat_tvalid !== 1'b1)
            fail("mat_tvalid fell before the beat was taken");
          else if (mat_tdata !== mat_waiting_data || mat_tlast !== mat_waiting_last || mat_tuser !== mat_waiting_user)
            fail($sformatf("matrix beat changed while waiting: %s, was %s",
                           beat_text(mat_tlast, mat_tuser, mat_tdata),
                           beat_text(mat_waiting_last, mat_waiting_user, mat_waiting_data)));
        end
        mat_waiting = mat_tvalid === 1'b1 && mat_tready !== 1'b1;
        mat_waiting_data = mat_tdata;
        mat_waiting_last = mat_tlast;
        mat_waiting_user = mat_tuser;

        // capture for the reset tests
        if (capture_on && mat_tvalid === 1'b1 && mat_tready === 1'b1)
          captured_beats.push_back({mat_tlast, mat_tuser, mat_tdata});

        // scoreboard, beat by beat, with the first-beat flag in mat_tuser[7]
        if (!capture_on && mat_tvalid === 1'b1 && mat_tready === 1'b1) begin
          int compared = -1;
          entry = expect_memory[expect_index];
          if (entry[79:76] != EXPECT_BEAT) begin
            fail($sformatf("unexpected matrix beat %s after matrix %0d", beat_text(mat_tlast, mat_tuser, mat_tdata),
                           matrices_taken));
          end else begin
            if ({mat_tlast, mat_tuser, mat_tdata} !== entry[72:0])
              fail($sformatf("matrix %0d beat %0d: got %s, expected %s", matrices_taken, beat_in_matrix,
                             beat_text(mat_tlast, mat_tuser, mat_tdata), beat_text(entry[72], entry[71:64], entry[63:0])));
            compared = expect_index;
            expect_advance();
            beats_checked++;
          end
          receiver_take(compared, mat_tuser, mat_tlast);
          if (mat_mode == MAT_COUNTED && mat_credit > 0)
            mat_credit--;
          beat_in_matrix++;
          if (mat_tlast === 1'b1) begin
            matrices_taken++;
            beat_in_matrix = 0;
          end
        end

        // snapshot stream
        if (snap_tvalid === 1'b1 && snap_tready === 1'b1) begin
          beats_accepted++;
          if (snap_tlast)
            snapshots_accepted++;
        end
        if (floor_active && snapshots_accepted - floor_base >= floor_count)
          floor_active = 1'b0;
        if (snap_tvalid === 1'b1 && snap_tready !== 1'b1) begin
          stall_run++;
          if (floor_active)
            fail($sformatf("snap_tready low after %0d snapshots, before the queue can be full",
                           snapshots_accepted - floor_base));
        end else begin
          stall_run = 0;
        end
        if (ready_low_expected && snap_tready !== 1'b0)
          fail("snap_tready high while the ingest is disabled");
      end

      // BIST read word, shown from just after edge n + 5
      if (bist_blocked) begin
        bist_visible_valid = 1'b1;
        bist_visible_known = 1'b1;
        bist_visible_word = 32'h0;
        for (int stage = 1; stage <= BIST_READ_DEPTH; stage++)
          bist_read_valid[stage] = 1'b0;
      end
      if (bist_visible_valid && bist_visible_known) begin
        if (bist_rdata !== bist_visible_word)
          fail($sformatf("bist_rdata %08h, expected %08h", bist_rdata, bist_visible_word));
        bist_checked++;
      end
      if (bist_read_valid[BIST_READ_DEPTH]) begin
        bist_visible_valid = 1'b1;
        bist_visible_known = bist_read_known[BIST_READ_DEPTH];
        bist_visible_word = bist_read_word[BIST_READ_DEPTH];
      end
      half = (bist_sel >= 4) ? int'(bist_upper) : 0;
      read_now = bist_en === 1'b1 && bist_re === 1'b1 && bist_we !== 1'b1 && !bist_blocked;
      read_word = bist_memory[bist_sel][half][bist_addr];
      read_known = bist_known[bist_sel][half][bist_addr];
      if (bist_en === 1'b1 && bist_we === 1'b1 && bist_re !== 1'b1 && !bist_blocked) begin
        bist_memory[bist_sel][half][bist_addr] = bist_wdata;
        bist_known[bist_sel][half][bist_addr] = 1'b1;
      end
      for (int stage = BIST_READ_DEPTH; stage > 1; stage--) begin
        bist_read_valid[stage] = bist_read_valid[stage - 1];
        bist_read_word[stage] = bist_read_word[stage - 1];
        bist_read_known[stage] = bist_read_known[stage - 1];
      end
      bist_read_valid[1] = read_now;
      bist_read_word[1] = read_word;
      bist_read_known[1] = read_known;
    end

    snap_tready_before = snap_tready;
    mat_tvalid_before = mat_tvalid;

  end

  always @(posedge core_step) begin
    logic [71:0] cube_new;
    core_cycle++;

    // random pass-through data
    cube_new = {$urandom, $urandom, $urandom};
    cube_in_data <= cube_new[63:0];
    cube_in_side <= cube_new[71:64];
    cube_history[cube_driven % 4] = cube_new;
    cube_driven++;

    // east stream flow control
    case (mat_mode)
      MAT_ALWAYS: mat_tready <= 1'b1;
      MAT_PERIODIC: begin
        mat_tready <= mat_phase >= mat_low_cycles;
        mat_phase = (mat_phase + 1) % (mat_low_cycles + mat_high_cycles);
      end
      MAT_RANDOM: mat_tready <= $urandom_range(99) < mat_ready_percent;
      MAT_COUNTED: mat_tready <= mat_credit > 0;
      default: mat_tready <= 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register-side monitors
  // ---------------------------------------------------------------------------

  logic [2:0] irq_enable_shadow = 3'b0;
  logic [2:0] irq_status_shadow = 3'b0;
  bit         irq_known = 1'b0;
  bit         quiet = 1'b0;
  int         irq_stable = 0;
  int         irq_checked = 0;

  function automatic void irq_changed();
    irq_stable = 0;
  endfunction

  // A default slave drives HREADY high, except in the data phase of a transfer of this block, where the bus
  // follows ahb_hreadyout. ahb_hready_other is the rest of the bus.
  logic ahb_hready_other = 1'b1;
  bit   ahb_data_phase = 1'b0;
  bit   ahb_data_phase_next = 1'b0;
  bit   ahb_taken_in_reset = 1'b0;
  bit   ahb_taken_in_reset_next = 1'b0;
  int   fabric_edges_released = 0;
  int   ahb_wait_states = 0;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : ahb_hready_other;

  // The register file is in reset on the fabric_clk edges after the synchronizer has sampled fabric_rst_n low twice,
  // which also covers the first two edges after it rises. In test mode it follows the pin.
  function automatic bit register_file_in_reset();
    if (test_mode)
      return fabric_rst_n !== 1'b1;
    return fabric_pin_low[1];
  endfunction

  always @(negedge fabric_clk) begin
    bit in_reset;
    in_reset = register_file_in_reset();

    // wait states only in the data phase of a transfer taken in reset
    if (monitors_on) begin
      if (ahb_data_phase) begin
        if (ahb_hreadyout === 1'b1 && in_reset)
          fail("AHB transfer completes on a fabric_clk edge where the register file is in reset");
        if (ahb_hreadyout !== 1'b1 && !ahb_taken_in_reset)
          fail("ahb_hreadyout low in the data phase of a transfer taken out of reset");
        if (ahb_hreadyout !== 1'b1 && !in_reset && fabric_edges_released > 4)
          fail($sformatf("ahb_hreadyout still low %0d fabric_clk cycles after the register file left reset",
                         fabric_edges_released - 2));
      end else if (ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout low with no transfer of this block in its data phase");
      end
    end

    // address phase taken on the coming edge
    ahb_data_phase_next = ahb_data_phase;
    ahb_taken_in_reset_next = ahb_taken_in_reset;
    if (ahb_hready === 1'b1) begin
      ahb_data_phase_next = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      ahb_taken_in_reset_next = in_reset;
    end
    if (ahb_data_phase && ahb_hready !== 1'b1)
      ahb_wait_states++;
    fabric_edges_released = fabric_rst_n === 1'b1 ? fabric_edges_released + 1 : 0;
  end

  always @(posedge fabric_step) begin
    ahb_data_phase = ahb_data_phase_next;
    ahb_taken_in_reset = ahb_taken_in_reset_next;
  end

  always @(negedge fabric_clk) begin
    if (monitors_on) begin
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY");
      if (fabric_reset_window && (test_mode ? fabric_pin_low[0] : fabric_pin_low[2]) && irq !== 1'b0)
        fail("irq high in fabric reset");
      if (!fabric_reset_window && irq_stable >= 3) begin
        if (irq_enable_shadow == 3'b0 && irq !== 1'b0)
          fail("irq high with IRQ_ENABLE clear");
        else if (irq_known && irq !== |(irq_status_shadow & irq_enable_shadow))
          fail($sformatf("irq %0d with IRQ_STATUS %0h and IRQ_ENABLE %0h", irq, irq_status_shadow, irq_enable_shadow));
        if (irq_known)
          irq_checked++;
      end
      irq_stable++;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        select;
    logic [1:0]  trans;
    logic        ready;
    logic [2:0]  size;
  } transfer_t;

  transfer_t   transfers [0:15];
  logic [31:0] read_data [0:15];
  bit          ahb_busy = 1'b0;

  function automatic transfer_t transfer(input logic write, input int index, input logic [31:0] data = 0);
    transfer_t item;
    item.write = write;
    item.address = 12'(index * 4);
    item.data = data;
    item.select = 1'b1;
    item.trans = 2'b10;
    item.ready = 1'b1;
    item.size = 3'b010;
    return item;
  endfunction

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= '0;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    ahb_hready_other <= 1'b1;
  endtask

  task automatic ahb_acquire();
    while (ahb_busy)
      @(posedge fabric_step);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  // Issue transfers[0:count-1] back to back, holding each address phase while the data phase before it waits.
  // Call just after a fabric_clk edge.
  task automatic ahb_run(input int count);
    int waits = 0;
    for (int n = 0; n <= count; n++) begin
      if (n < count) begin
        ahb_hsel <= transfers[n].select;
        ahb_htrans <= transfers[n].trans;
        ahb_haddr <= transfers[n].address;
        ahb_hwrite <= transfers[n].write;
        ahb_hsize <= transfers[n].size;
        ahb_hready_other <= transfers[n].ready;
      end else begin
        ahb_idle();
      end
      if (n > 0)
        ahb_hwdata <= transfers[n - 1].write ? transfers[n - 1].data : $urandom;
      @(negedge fabric_clk);
      if (n > 0 && ahb_data_phase && ahb_hready !== 1'b1) begin
        @(posedge fabric_step);
        n--;
        waits++;
        if (waits > 1000) begin
          fail("AHB transfer still waiting after 1000 cycles");
          $finish;
        end
        continue;
      end
      if (n > 0)
        read_data[n - 1] = ahb_hrdata;
      @(posedge fabric_step);
    end
  endtask

  task automatic ahb_sequence(input int count);
    ahb_acquire();
    @(posedge fabric_step);
    ahb_run(count);
    ahb_release();
  endtask

  // Single accesses fill transfers[0] only once they hold the bus. Filled before the wait, it would overwrite the
  // entry of a transfer that another process is running.
  task automatic write_register(input int index, input logic [31:0] value);
    ahb_acquire();
    transfers[0] = transfer(1'b1, index, value);
    @(posedge fabric_step);
    ahb_run(1);
    ahb_release();
  endtask

  task automatic read_register(input int index, output logic [31:0] value);
    ahb_acquire();
    transfers[0] = transfer(1'b0, index);
    @(posedge fabric_step);
    ahb_run(1);
    value = read_data[0];
    ahb_release();
  endtask

  function automatic string register_name(input int index);
    case (index)
      CTRL: return "CTRL";
      DET_COUNT: return "DET_COUNT";
      GROUP_COUNT: return "GROUP_COUNT";
      STATUS: return "STATUS";
      ERROR: return "ERROR";
      IRQ_ENABLE: return "IRQ_ENABLE";
      IRQ_STATUS: return "IRQ_STATUS";
      SNAPSHOT_COUNT: return "SNAPSHOT_COUNT";
      MATRIX_COUNT: return "MATRIX_COUNT";
      FRAME_COUNT: return "FRAME_COUNT";
      DROP_COUNT: return "DROP_COUNT";
      default: return $sformatf("offset %03h", index * 4);
    endcase
  endfunction

  function automatic void compare(input string what, input logic [31:0] value, input logic [31:0] expected,
                                  input logic [31:0] mask = 32'hFFFF_FFFF);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, value, expected, mask));
  endfunction

  task automatic check_register(input int index, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF,
                                input string context_text = "");
    logic [31:0] value;
    read_register(index, value);
    compare({register_name(index), context_text}, value, expected, mask);
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge fabric_step);
    repeat (SETTLE_CYCLES) @(posedge core_step);
  endtask

  task automatic wait_not_busy(input string where_text);
    logic [31:0] value;
    int polls = 0;
    settle();
    forever begin
      read_register(STATUS, value);
      if (!value[3])
        break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("STATUS.BUSY still set %s", where_text));
        break;
      end
      repeat (10) @(posedge fabric_step);
    end
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // STATUS watch
  // ---------------------------------------------------------------------------

  // One status transfer brings every STATUS field, so ALIGNED and the applied counts in one read describe the same
  // moment. The stimulus gives every frame of the watch its own counts and ends it in a framing error, so once ALIGNED
  // has been seen low after a frame, ALIGNED high with that frame's counts means a field taken at another moment.
  localparam int WATCH_BATCH = 16;

  bit    status_watch = 1'b0;
  int    watch_reads = 0;
  int    watch_restarts = 0;
  bit    watch_framed = 1'b0;
  bit    watch_hunting = 1'b0;
  logic [10:0] watch_counts;
  bit    watch_ended [logic [10:0]];

  function automatic void status_watch_sample(input logic [31:0] value);
    logic [10:0] counts = value[18:8];
    if (!status_watch)
      return;
    watch_reads++;
    if (value[2] === 1'b1) begin
      if (watch_ended.exists(counts))
        fail($sformatf("STATUS %08h: ALIGNED with DET_APPLIED %0d and GROUP_APPLIED %0d, from a frame that has ended",
                       value, counts[7:0], counts[10:8]));
      if (watch_hunting)
        watch_restarts++;
      watch_framed = 1'b1;
      watch_hunting = 1'b0;
      watch_counts = counts;
    end else if (watch_framed && !watch_hunting) begin
      watch_ended[watch_counts] = 1'b1;
      watch_hunting = 1'b1;
    end
  endfunction

  task automatic status_watch_set(input bit on, input int restarts);
    if (on) begin
      watch_reads = 0;
      watch_restarts = 0;
      watch_framed = 1'b0;
      watch_hunting = 1'b0;
      watch_ended.delete();
      status_watch = 1'b1;
      return;
    end
    status_watch = 1'b0;
    $display("[%0.1f ns] %s: STATUS read %0d times, ALIGNED rose %0d times after hunting", $realtime, test_name,
             watch_reads, watch_restarts);
    if (watch_restarts != restarts)
      fail($sformatf("STATUS watch saw %0d frames start after hunting, expected %0d", watch_restarts, restarts));
  endtask

  // Read STATUS in back-to-back transfers while the watch is on. The loop drives the bus itself and leaves transfers[]
  // alone, because other processes fill it before they wait for the bus. It pauses two cycles between batches, so that
  // a process waiting for the bus takes it first.
  initial begin
    forever begin
      int waits;
      wait (status_watch);
      ahb_acquire();
      @(posedge fabric_step);
      waits = 0;
      for (int n = 0; n <= WATCH_BATCH; n++) begin
        if (n < WATCH_BATCH) begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr <= 12'(STATUS * 4);
          ahb_hwrite <= 1'b0;
          ahb_hsize <= 3'b010;
          ahb_hready_other <= 1'b1;
        end else begin
          ahb_idle();
        end
        if (n > 0)
          ahb_hwdata <= $urandom;
        @(negedge fabric_clk);
        if (n > 0 && ahb_data_phase && ahb_hready !== 1'b1) begin
          @(posedge fabric_step);
          n--;
          waits++;
          if (waits > 1000) begin
            fail("STATUS read still waiting after 1000 cycles");
            $finish;
          end
          continue;
        end
        if (n > 0)
          status_watch_sample(ahb_hrdata);
        @(posedge fabric_step);
      end
      ahb_release();
      repeat (2) @(posedge fabric_step);
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot stream driver
  // ---------------------------------------------------------------------------

  logic [75:0] stimulus [0:STIM_DEPTH-1];
  int    stimulus_index = 0;
  bit    driver_aligned = 1'b0;
  int    driver_snapshots = 0;
  real   last_snapshot_time = 0.0;
  int    snap_gap_percent = 0;
  int    snap_gap_longest = 0;

  // background count writes
  logic [31:0] counts_queue [$];
  int    counts_pending = 0;
  real   counts_done_time = -1.0e9;

  // values seen at the last sync point
  logic [31:0] register_seen [0:REGISTER_TOTAL-1];
  int    snapshots_at_sync = 0;
  int    matrices_at_sync = 0;

  // measurement window
  real   measure_start_time = 0.0;
  int    measure_start_snapshots = 0;

  initial begin
    forever begin
      logic [31:0] counts;
      wait (counts_queue.size() > 0);
      counts = counts_queue.pop_front();
      write_register(DET_COUNT, {16'b0, counts[31:16]});
      write_register(GROUP_COUNT, {16'b0, counts[15:0]});
      counts_done_time = $realtime;
      counts_pending--;
    end
  end

  task automatic wait_counts_written();
    wait (counts_pending == 0);
  endtask

  // A frame mark must not arrive before new counts have crossed, or the model and the block would disagree.
  task automatic wait_counts_settled();
    wait_counts_written();
    while ($realtime < counts_done_time + SETTLE_CYCLES * (core_period + fabric_period))
      @(posedge core_step);
  endtask

  task automatic send_beat(input logic [63:0] data, input logic last, input logic user);
    int waited = 0;
    logic ready;
    if (!driver_aligned)
      @(posedge core_step);
    if (snap_gap_percent > 0 && $urandom_range(99) < snap_gap_percent)
      repeat ($urandom_range(snap_gap_longest, 1)) @(posedge core_step);
    snap_tvalid <= 1'b1;
    snap_tdata <= data;
    snap_tlast <= last;
    snap_tuser <= user;
    do begin
      @(negedge core_clk);
      ready = snap_tready;
      @(posedge core_step);
      waited++;
      if (waited > 30000) begin
        fail($sformatf("snapshot beat %0d not taken within 30000 cycles", stimulus_index));
        $finish;
      end
    end while (ready !== 1'b1);
    snap_tvalid <= 1'b0;
    snap_tdata <= {$urandom, $urandom};
    snap_tlast <= $urandom;
    snap_tuser <= $urandom;
    driver_aligned = 1'b1;
    if (last) begin
      driver_snapshots++;
      last_snapshot_time = $realtime;
    end
  endtask

  // Wait until every expected beat before the next marker has been taken.
  task automatic wait_for_marker(input string where_text);
    longint start = core_cycle;
    while (expect_memory[expect_index][79:76] != EXPECT_MARKER) begin
      @(posedge core_step);
      if (core_cycle - start > 60000) begin
        fail($sformatf("matrices missing %s: %0d taken, next expected is entry %0d", where_text, matrices_taken,
                       expect_index));
        $finish;
      end
    end
  endtask

  task automatic sync_point();
    wait_counts_written();
    wait_for_marker($sformatf("at stimulus entry %0d", stimulus_index));
    wait_not_busy($sformatf("at stimulus entry %0d", stimulus_index));
    expect_advance();
    snapshots_at_sync = snapshots_accepted;
    matrices_at_sync = matrices_taken;
    quiet = 1'b1;
    driver_aligned = 1'b0;
  endtask

  task automatic activity();
    quiet = 1'b0;
    irq_known = 1'b0;
  endtask

  function automatic void note_write(input int index, input logic [31:0] value);
    if (index == IRQ_ENABLE)
      irq_enable_shadow = value[2:0];
    if (index == IRQ_STATUS)
      irq_status_shadow &= ~value[2:0];
    irq_changed();
  endfunction

  task automatic check_step(input int index, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    if (index == STATUS) begin
      expected = (expected & ~STATUS_SUBARRAY) | (32'(subarray) << 24);
      mask = mask | STATUS_SUBARRAY;
    end
    read_register(index, value);
    register_seen[index] = value;
    compare($sformatf("%s at stimulus entry %0d", register_name(index), stimulus_index), value, expected, mask);
    if (index == IRQ_STATUS && quiet && mask[2:0] == 3'b111) begin
      irq_status_shadow = value[2:0];
      irq_known = 1'b1;
      irq_changed();
    end
  endtask

  task automatic measure_stop(input logic figure);
    int   snapshots = driver_snapshots - measure_start_snapshots;
    real  cycles = (last_snapshot_time - measure_start_time) / core_period;
    real  rate;
    if (snapshots <= 0) begin
      fail("empty measurement window");
      return;
    end
    rate = cycles / snapshots;
    $display("[%0.1f ns] %0d snapshots in %0.1f cycles, %0.3f cycles per snapshot", $realtime, snapshots, cycles, rate);
    if (figure) begin
      if (rate - $floor(rate) < 0.001)
        $display("FIGURE cycles_per_snapshot %0d", int'($floor(rate)));
      else
        $display("FIGURE cycles_per_snapshot %0.3f", rate);
    end
    if (rate > cycles_per_snapshot + 0.001 || rate < cycles_per_snapshot - 0.001)
      fail($sformatf("%0.3f cycles per snapshot, the specification states %0d", rate, cycles_per_snapshot));
  endtask

  string note_text = "";

  // repeated block of the stimulus
  int    repeat_start = 0;
  int    repeat_end = 0;
  int    repeat_left = 0;
  int    repeat_done = 0;

  task automatic run_stimulus();
    logic [75:0] entry;
    logic [3:0]  code;
    logic [7:0]  argument;
    logic [63:0] data;
    string       file_name;

    file_name = $sformatf("tests/cases/%s.stim.hex", test_name);
    $readmemh(file_name, stimulus);
    file_name = $sformatf("tests/cases/%s.l%0d.expect.hex", test_name, subarray);
    $readmemh(file_name, expect_memory);
    stimulus_index = 0;
    expect_index = 0;
    expect_loop_left = 0;
    expect_enter();
    driver_aligned = 1'b0;

    forever begin
      // go round a repeated block
      if (repeat_left > 1 && stimulus_index == repeat_end) begin
        repeat_left--;
        stimulus_index = repeat_start;
        repeat_done++;
        if (repeat_done % 8 == 0)
          $display("[%0.1f ns] %s: pass %0d of %0d, %0d snapshots taken", $realtime, test_name, repeat_done + 1,
                   repeat_done + repeat_left, snapshots_accepted);
      end
      entry = stimulus[stimulus_index];
      code = entry[75:72];
      argument = entry[71:64];
      data = entry[63:0];
      stimulus_index++;
      case (code)
        OP_BEAT: begin
          if (argument[1])
            wait_counts_settled();
          activity();
          send_beat(data, argument[0], argument[1]);
        end
        OP_COUNTS: begin
          counts_pending++;
          counts_queue.push_back(data[31:0]);
        end
        OP_SYNC: sync_point();
        OP_CHECK: begin
          wait_counts_written();
          check_step(int'(argument), data[31:0], data[63:32]);
          driver_aligned = 1'b0;
        end
        OP_WRITE: begin
          wait_counts_written();
          write_register(int'(argument), data[31:0]);
          note_write(int'(argument), data[31:0]);
          driver_aligned = 1'b0;
        end
        OP_GAP: begin
          if (!driver_aligned)
            @(posedge core_step);
          repeat (data) @(posedge core_step);
          driver_aligned = 1'b1;
        end
        OP_CORE_RESET: begin
          activity();
          if (argument[7:4] != 0)
            cut_matrix(int'(argument[7:4]));
          core_reset_entered = 1'b0;
          fork
            core_reset_sequence(int'(data), argument[0]);
          join_none
          wait (core_reset_entered);
        end
        OP_FABRIC_RESET: begin
          activity();
          fork
            fabric_reset_sequence(int'(argument), data);
          join_none
        end
        OP_MODE: set_mode(argument, data);
        OP_MEASURE: begin
          if (!argument[0]) begin
            measure_start_time = last_snapshot_time;
            measure_start_snapshots = driver_snapshots;
          end else begin
            measure_stop(argument[1]);
          end
        end
        OP_ENABLE_PULSE: begin
          activity();
          fork
            enable_pulse(int'(data));
          join_none
        end
        OP_REPEAT: begin
          repeat_start = stimulus_index;
          repeat_end = stimulus_index + int'(data[63:32]);
          repeat_left = int'(data[31:0]);
          repeat_done = 0;
          $display("[%0.1f ns] %s: next %0d stimulus entries sent %0d times", $realtime, test_name, data[63:32],
                   repeat_left);
        end
        OP_NOTE: begin
          for (int n = 7; n >= 0; n--)
            if (data[n * 8 +: 8] != 0)
              note_text = {note_text, string'(data[n * 8 +: 8])};
          if (argument[0]) begin
            $display("[%0.1f ns] %s: %s", $realtime, test_name, note_text);
            note_text = "";
          end
        end
        OP_END: begin
          wait_counts_written();
          wait_for_marker("at the end");
          repeat (300) @(posedge core_step);
          if (mat_waiting)
            fail("a matrix beat is still on offer at the end");
          break;
        end
        default: begin
          fail($sformatf("unknown stimulus entry %0d: %019h", stimulus_index - 1, entry));
          $finish;
        end
      endcase
    end
  endtask

  task automatic set_mode(input logic [7:0] stream, input logic [63:0] data);
    int kind = int'(data[39:32]);
    int first = int'(data[31:16]);
    int second = int'(data[15:0]);
    if (stream == 1) begin
      snap_gap_longest = first;
      snap_gap_percent = kind == 0 ? 0 : second;
      return;
    end
    if (stream == 2) begin
      floor_base = snapshots_accepted;
      floor_count = second;
      floor_active = 1'b1;
      return;
    end
    if (stream == 3) begin
      status_watch_set(kind != 0, second);
      return;
    end
    case (kind)
      MAT_HOLD_UNTIL_STALL: fork
        hold_until_stall(first, second);
      join_none
      MAT_PERIODIC: begin
        mat_low_cycles = first;
        mat_high_cycles = second;
        mat_phase = 0;
        mat_mode = MAT_PERIODIC;
      end
      MAT_RANDOM: begin
        mat_ready_percent = second;
        mat_mode = MAT_RANDOM;
      end
      default: mat_mode = kind;
    endcase
  endtask

  // Hold mat_tready low until snap_tready has been low for stall_cycles, then count what the block took.
  task automatic hold_until_stall(input int stall_cycles, input int expected);
    logic [31:0] value;
    longint start = core_cycle;
    mat_mode = MAT_LOW;
    hold_base = snapshots_accepted;
    while (stall_run < stall_cycles) begin
      @(posedge core_step);
      if (core_cycle - start > 40000) begin
        fail("snap_tready never fell with mat_tready held low");
        $finish;
      end
    end
    $display("[%0.1f ns] %s: snap_tready low after %0d snapshots with mat_tready held low", $realtime, test_name,
             snapshots_accepted - hold_base);
    if (snapshots_accepted - hold_base != expected)
      fail($sformatf("%0d snapshots taken with mat_tready low, expected %0d (85 queued, 2 buffered)",
                     snapshots_accepted - hold_base, expected));
    settle();
    read_register(STATUS, value);
    compare("STATUS while the output is held", value, STATUS_ENABLED | STATUS_ALIGNED | STATUS_BUSY, 32'hE);
    if (stall_run < stall_cycles)
      fail("snap_tready rose while mat_tready was held low");
    mat_mode = MAT_ALWAYS;
  endtask

  // ---------------------------------------------------------------------------
  // Resets and enable
  // ---------------------------------------------------------------------------

  // Let the receiver take the first beats of the matrix on offer, and return just after the edge that takes the
  // last of them, so that the core reset that follows cuts the matrix there.
  task automatic cut_matrix(input int beats);
    longint start = core_cycle;
    while (mat_tvalid !== 1'b1) begin
      @(posedge core_step);
      if (core_cycle - start > 5000) begin
        fail("no matrix on offer for the core reset in mid-matrix");
        return;
      end
    end
    if (!first_entry(expect_index))
      fail($sformatf("the matrix on offer is not at its first beat (expectation entry %0d)", expect_index));
    mat_credit = beats;
    mat_mode = MAT_COUNTED;
    while (mat_credit > 0)
      @(posedge core_step);
    $display("[%0.1f ns] %s: core reset after the receiver took %0d of %0d beats of a matrix", $realtime, test_name,
             beats, beats_per_matrix);
  endtask

  // Called at a core_clk edge, so the next beat is on offer when the reset is asserted. With both_active set,
  // snap_tready and mat_tvalid must have been high in the cycle before, or the check on the reset cycle proves nothing.
  task automatic core_reset_sequence(input int hold, input bit both_active);
    logic [31:0] value;
    longint start = core_cycle;
    if (both_active) begin
      $display("[%0.1f ns] %s: snap_tready %0d and mat_tvalid %0d in the cycle before the core reset", $realtime,
               test_name, snap_tready_before, mat_tvalid_before);
      if (snap_tready_before !== 1'b1 || mat_tvalid_before !== 1'b1)
        fail("snap_tready or mat_tvalid low in the cycle before the core reset");
    end
    core_rst_n <= 1'b0;
    core_reset_window <= 1'b1;

    // Wait until the core is in reset and the BIST read word has cleared
    repeat (test_mode ? 1 : 3) @(posedge core_step);
    bist_blocked = 1'b1;
    core_reset_entered = 1'b1;
    while (expect_memory[expect_index][79:76] != EXPECT_MARKER)
      expect_advance();
    expect_advance();
    beat_in_matrix = 0;
    beats_accepted = 0;
    snapshots_accepted = 0;
    matrices_taken = 0;
    $display("[%0.1f ns] %s: core reset asserted for %0d cycles", $realtime, test_name, hold);
    if (hold >= 20) begin
      repeat (8) @(posedge fabric_step);
      read_register(STATUS, value);
      compare("STATUS in core reset", value, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET);
    end
    while (core_cycle - start < hold)
      @(posedge core_step);

    // In test mode the port drives the flops directly, so the reset ends with the port.
    core_rst_n <= 1'b1;
    if (!test_mode) begin
      @(posedge core_step);
      @(posedge core_step);
    end
    fork
      begin
        // register read in the first fabric cycle after the core reset ends
        @(posedge fabric_step);
        ahb_acquire();
        transfers[0] = transfer(1'b0, STATUS);
        ahb_run(1);
        ahb_release();
        compare("STATUS after core reset", read_data[0], 32'(subarray) << 24, STATUS_SUBARRAY);
      end
    join_none
    if (!test_mode)
      @(posedge core_step);
    core_reset_window <= 1'b0;
    bist_blocked = 1'b0;
  endtask

  task automatic release_fabric_reset();
    fabric_rst_n <= 1'b1;
    fabric_reset_window <= 1'b0;
  endtask

  // Assert fabric_rst_n in mid-traffic. The access argument places a DET_COUNT write or read in the first cycle after
  // the release, or a write whose address phase is taken while fabric_rst_n is low. Either waits with ahb_hreadyout
  // low until the register file has left reset and is then served against the reset values.
  task automatic fabric_reset_sequence(input int access, input logic [63:0] restore);
    int beats_at_reset;
    int beats_stopped;
    int snapshots_stopped;
    int waits;
    logic [31:0] value;
    logic [31:0] expected_status;
    logic [31:0] det = {24'b0, restore[23:16]};
    ahb_acquire();
    @(posedge fabric_step);
    fabric_rst_n <= 1'b0;
    fabric_reset_window <= 1'b1;
    irq_enable_shadow = 3'b0;
    irq_status_shadow = 3'b0;
    irq_changed();
    beats_at_reset = beats_accepted;
    $display("[%0.1f ns] %s: fabric reset asserted after %0d beats", $realtime, test_name, beats_at_reset);
    repeat (2) @(posedge fabric_step);

    // write taken in reset, released while it waits
    if (access == ACCESS_WRITE_IN_RESET) begin
      transfers[0] = transfer(1'b1, DET_COUNT, det);
      transfers[1] = transfer(1'b0, DET_COUNT);
      waits = ahb_wait_states;
      fork
        ahb_run(2);
        begin
          repeat (4) @(posedge fabric_step);
          release_fabric_reset();
        end
      join
      $display("[%0.1f ns] %s: write taken in fabric reset done after %0d wait states", $realtime, test_name,
               ahb_wait_states - waits);
      compare("DET_COUNT after a write taken in fabric reset", read_data[1], det);
    end else begin
      repeat (2) @(posedge fabric_step);
      release_fabric_reset();
    end

    // The first transfer's address phase is in the first cycle after the release. In test mode the register file
    // leaves reset with the port, so that transfer has no wait state.
    if (access == ACCESS_WRITE_FIRST)
      transfers[0] = transfer(1'b1, DET_COUNT, det);
    else
      transfers[0] = transfer(1'b0, DET_COUNT);
    transfers[1] = transfer(1'b0, STATUS);
    transfers[2] = transfer(1'b0, SNAPSHOT_COUNT);
    transfers[3] = transfer(1'b0, DET_COUNT);
    transfers[4] = transfer(1'b0, CTRL);
    transfers[5] = transfer(1'b0, GROUP_COUNT);
    transfers[6] = transfer(1'b0, IRQ_ENABLE);
    transfers[7] = transfer(1'b0, IRQ_STATUS);
    transfers[8] = transfer(1'b0, ERROR);
    waits = ahb_wait_states;
    ahb_run(9);
    if (access == ACCESS_WRITE_FIRST)
      $display("[%0.1f ns] %s: DET_COUNT write in the first cycle after fabric reset, %0d wait states", $realtime,
               test_name, ahb_wait_states - waits);
    if (access == ACCESS_READ_FIRST)
      $display("[%0.1f ns] %s: DET_COUNT read in the first cycle after fabric reset, %0d wait states", $realtime,
               test_name, ahb_wait_states - waits);
    if (access == ACCESS_READ_FIRST)
      compare("DET_COUNT read in the first cycle after fabric reset", read_data[0], 32'h1);
    compare("STATUS in the first cycle after fabric reset", read_data[1], 32'(subarray) << 24, 32'hFFFF_FFFE);
    compare("SNAPSHOT_COUNT after fabric reset", read_data[2], 32'h0);
    compare(access == ACCESS_WRITE_FIRST ? "DET_COUNT after a write in the first cycle after fabric reset" :
            "DET_COUNT after fabric reset", read_data[3], access == ACCESS_READ_FIRST ? 32'h1 : det);
    compare("CTRL after fabric reset", read_data[4], 32'h0);
    compare("GROUP_COUNT after fabric reset", read_data[5], 32'h1);
    compare("IRQ_ENABLE after fabric reset", read_data[6], 32'h0);
    compare("IRQ_STATUS after fabric reset", read_data[7], 32'h0);
    compare("ERROR after fabric reset", read_data[8], 32'h0);
    ahb_release();

    // the core stops at a snapshot boundary and sends what it holds
    wait_not_busy("after fabric reset");
    beats_stopped = beats_accepted;
    snapshots_stopped = snapshots_accepted;
    $display("[%0.1f ns] %s: ingest stopped after %0d beats", $realtime, test_name, beats_stopped);
    if (beats_stopped % 6 != 0)
      fail($sformatf("ingest stopped after %0d beats, inside a snapshot", beats_stopped));
    if (beats_stopped - beats_at_reset > 12)
      fail($sformatf("ingest took %0d beats after fabric reset", beats_stopped - beats_at_reset));
    ready_low_expected = 1'b1;
    expected_status = STATUS_ALIGNED | {register_seen[GROUP_COUNT][7:0], register_seen[DET_COUNT][7:0], 8'h0};
    check_register(STATUS, expected_status, STATUS_APPLIED | 32'hF, " after fabric reset");
    check_register(SNAPSHOT_COUNT, register_seen[SNAPSHOT_COUNT] + (snapshots_accepted - snapshots_at_sync), 32'hFFFF_FFFF,
                   " after fabric reset");
    check_register(MATRIX_COUNT, register_seen[MATRIX_COUNT] + (matrices_taken - matrices_at_sync), 32'hFFFF_FFFF,
                   " after fabric reset");
    check_register(FRAME_COUNT, register_seen[FRAME_COUNT], 32'hFFFF_FFFF, " after fabric reset");
    check_register(DROP_COUNT, register_seen[DROP_COUNT], 32'hFFFF_FFFF, " after fabric reset");
    check_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " after fabric reset");
    check_register(ERROR, 32'h0, 32'hFFFF_FFFF, " after fabric reset");

    // no event appears with every interrupt enabled
    irq_status_shadow = 3'b0;
    irq_known = 1'b1;
    write_register(IRQ_ENABLE, 32'h7);
    note_write(IRQ_ENABLE, 32'h7);
    repeat (60) @(posedge fabric_step);
    check_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " with interrupts enabled after fabric reset");

    // restore the settings and enable again
    write_register(DET_COUNT, {24'b0, restore[23:16]});
    write_register(GROUP_COUNT, {24'b0, restore[15:8]});
    write_register(IRQ_ENABLE, {24'b0, restore[7:0]});
    note_write(IRQ_ENABLE, {24'b0, restore[7:0]});
    if (beats_accepted != beats_stopped)
      fail("ingest took beats while disabled after fabric reset");
    ready_low_expected = 1'b0;
    activity();
    write_register(CTRL, 32'h1);
    $display("[%0.1f ns] %s: enabled again after fabric reset", $realtime, test_name);
  endtask

  task automatic enable_pulse(input int cycles);
    int beats_stopped;
    logic [31:0] value;
    wait_counts_written();
    write_register(CTRL, 32'h0);
    settle();
    repeat (20) @(posedge core_step);
    beats_stopped = beats_accepted;
    if (beats_stopped % 6 != 0)
      fail($sformatf("ingest stopped after %0d beats, inside a snapshot", beats_stopped));
    ready_low_expected = 1'b1;
    read_register(STATUS, value);
    compare("STATUS while disabled", value, 32'h0, STATUS_ENABLED);
    repeat (cycles) @(posedge core_step);
    if (beats_accepted != beats_stopped)
      fail("ingest took beats while disabled");
    ready_low_expected = 1'b0;
    $display("[%0.1f ns] %s: disabled for %0d cycles after %0d beats", $realtime, test_name, cycles, beats_stopped);
    write_register(CTRL, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Register test
  // ---------------------------------------------------------------------------

  task automatic expect_registers(input logic [31:0] values [0:REGISTER_TOTAL-1], input string where_text);
    logic [31:0] value;
    for (int index = 0; index < REGISTER_TOTAL; index++) begin
      read_register(index, value);
      if (index == STATUS)
        compare({"STATUS ", where_text}, value, values[index], ~STATUS_APPLIED);
      else
        compare({register_name(index), " ", where_text}, value, values[index]);
    end
  endtask

  task automatic register_test();
    logic [31:0] reset_values [0:REGISTER_TOTAL-1];
    logic [31:0] values [0:REGISTER_TOTAL-1];
    logic [31:0] value;
    int legal_det [10] = '{1, 2, 4, 8, 16, 32, 64, 128, 127, 85};
    logic [31:0] illegal_det [8] = '{0, 129, 170, 255, 256, 32'h105, 32'h180, 32'hFFFF_FF01};
    int legal_group [4] = '{1, 2, 3, 4};
    logic [31:0] illegal_group [7] = '{0, 5, 6, 7, 8, 32'h102, 32'h8000_0003};
    logic [11:0] unmapped [10] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800,
                                   12'hFFC};

    $display("[%0.1f ns] registers: reset values", $realtime);
    for (int index = 0; index < REGISTER_TOTAL; index++)
      reset_values[index] = 32'h0;
    reset_values[DET_COUNT] = 32'h1;
    reset_values[GROUP_COUNT] = 32'h1;
    reset_values[STATUS] = 32'(subarray) << 24;
    expect_registers(reset_values, "after reset");

    $display("[%0.1f ns] registers: read and write", $realtime);
    foreach (legal_det[n]) begin
      write_register(DET_COUNT, legal_det[n]);
      check_register(DET_COUNT, legal_det[n]);
      write_register(DET_COUNT, 32'd9);
      foreach (illegal_det[m]) begin
        write_register(DET_COUNT, illegal_det[m]);
        check_register(DET_COUNT, 32'd9, 32'hFFFF_FFFF, $sformatf(" after writing %08h", illegal_det[m]));
      end
    end
    foreach (legal_group[n]) begin
      write_register(GROUP_COUNT, legal_group[n]);
      check_register(GROUP_COUNT, legal_group[n]);
      foreach (illegal_group[m]) begin
        write_register(GROUP_COUNT, illegal_group[m]);
        check_register(GROUP_COUNT, legal_group[n], 32'hFFFF_FFFF, $sformatf(" after writing %08h", illegal_group[m]));
      end
    end
    for (int pattern = 0; pattern < 8; pattern++) begin
      write_register(IRQ_ENABLE, pattern);
      note_write(IRQ_ENABLE, pattern);
      check_register(IRQ_ENABLE, pattern);
    end
    write_register(CTRL, 32'h1);
    check_register(CTRL, 32'h1);
    settle();
    check_register(STATUS, STATUS_ENABLED, 32'hF, " after enable");
    write_register(CTRL, 32'h0);
    check_register(CTRL, 32'h0);
    settle();
    check_register(STATUS, 32'h0, 32'hF, " after disable");

    // current values: DET 9, GROUP 4, IRQ_ENABLE 7
    values = reset_values;
    values[DET_COUNT] = 32'd9;
    values[GROUP_COUNT] = 32'd4;
    values[IRQ_ENABLE] = 32'h7;

    $display("[%0.1f ns] registers: read-only, clear-on-write and unmapped", $realtime);
    for (int index = STATUS; index < REGISTER_TOTAL; index++)
      if (index != IRQ_ENABLE)
        write_register(index, 32'hFFFF_FFFF);
    foreach (unmapped[n]) begin
      transfers[0] = transfer(1'b1, 0, 32'hFFFF_FFFF);
      transfers[0].address = unmapped[n];
      transfers[1] = transfers[0];
      transfers[1].write = 1'b0;
      transfers[2] = transfer(1'b1, 0, 32'h0000_0055);
      transfers[2].address = unmapped[n] | 12'h004;
      transfers[3] = transfers[2];
      transfers[3].write = 1'b0;
      ahb_sequence(4);
      compare($sformatf("unmapped offset %03h", unmapped[n]), read_data[1], 32'h0);
      compare($sformatf("unmapped offset %03h", unmapped[n] | 12'h004), read_data[3], 32'h0);
    end
    expect_registers(values, "after writes to read-only and unmapped offsets");

    $display("[%0.1f ns] registers: transfer qualifiers", $realtime);
    // byte offsets with bits [1:0] set
    transfers[0] = transfer(1'b1, 0, 32'd33);
    transfers[0].address = 12'h005;
    transfers[1] = transfer(1'b0, 0);
    transfers[1].address = 12'h006;
    transfers[2] = transfer(1'b1, 0, 32'd3);
    transfers[2].address = 12'h00B;
    transfers[3] = transfer(1'b0, 0);
    transfers[3].address = 12'h00B;
    ahb_sequence(4);
    compare("DET_COUNT at offset 006", read_data[1], 32'd33);
    compare("GROUP_COUNT at offset 00B", read_data[3], 32'd3);
    values[DET_COUNT] = 32'd33;
    values[GROUP_COUNT] = 32'd3;
    // transfers that are not taken
    for (int kind = 0; kind < 4; kind++) begin
      transfers[0] = transfer(1'b1, DET_COUNT, 32'd100);
      case (kind)
        0: transfers[0].select = 1'b0;
        1: transfers[0].trans = 2'b00;
        2: transfers[0].trans = 2'b01;
        default: transfers[0].ready = 1'b0;
      endcase
      transfers[1] = transfer(1'b0, DET_COUNT);
      ahb_sequence(2);
      compare($sformatf("DET_COUNT after a write that is not taken (case %0d)", kind), read_data[1], 32'd33);
    end
    // sequential transfers and narrow sizes
    transfers[0] = transfer(1'b1, DET_COUNT, 32'd64);
    transfers[0].trans = 2'b11;
    transfers[0].size = 3'b000;
    transfers[1] = transfer(1'b0, DET_COUNT);
    transfers[1].trans = 2'b11;
    transfers[2] = transfer(1'b1, IRQ_ENABLE, 32'h0000_0005);
    transfers[2].size = 3'b001;
    transfers[3] = transfer(1'b0, IRQ_ENABLE);
    transfers[4] = transfer(1'b1, DET_COUNT, 32'd100);
    transfers[5] = transfer(1'b0, DET_COUNT);
    transfers[6] = transfer(1'b1, DET_COUNT, 32'd50);
    transfers[7] = transfer(1'b0, DET_COUNT);
    transfers[8] = transfer(1'b0, GROUP_COUNT);
    transfers[9] = transfer(1'b1, GROUP_COUNT, 32'd2);
    transfers[10] = transfer(1'b1, CTRL, 32'd0);
    transfers[11] = transfer(1'b0, GROUP_COUNT);
    ahb_sequence(12);
    note_write(IRQ_ENABLE, 32'h5);
    compare("DET_COUNT after a sequential byte write", read_data[1], 32'd64);
    compare("IRQ_ENABLE after a halfword write", read_data[3], 32'h5);
    compare("DET_COUNT directly after a write", read_data[5], 32'd100);
    compare("DET_COUNT directly after a second write", read_data[7], 32'd50);
    compare("GROUP_COUNT in a burst", read_data[8], 32'd3);
    compare("GROUP_COUNT after a write two cycles before", read_data[11], 32'd2);
    values[DET_COUNT] = 32'd50;
    values[GROUP_COUNT] = 32'd2;
    values[IRQ_ENABLE] = 32'h5;
    expect_registers(values, "after the transfer checks");

    // back to reset values for the event checks
    write_register(DET_COUNT, 32'd1);
    write_register(GROUP_COUNT, 32'd1);
    write_register(IRQ_ENABLE, 32'd0);
    note_write(IRQ_ENABLE, 32'd0);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // BIST test
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] bist_pattern(input int sel, input int half, input int address, input int round);
    logic [31:0] word = {8'(sel * 37 + round * 11), 8'(address), 8'(half * 91 + round), 8'(address ^ 8'hA5)};
    return (round % 2 == 1) ? ~word : word;
  endfunction

  task automatic bist_access(input int sel, input logic write, input logic read, input logic upper, input int address,
                             input logic [31:0] data, input logic enable = 1'b1);
    bist_en <= enable;
    bist_sel <= 3'(sel);
    bist_we <= write;
    bist_re <= read;
    bist_upper <= upper;
    bist_addr <= 8'(address);
    bist_wdata <= data;
    @(posedge core_step);
  endtask

  task automatic bist_stop();
    bist_en <= 1'b0;
    bist_we <= 1'b0;
    bist_re <= 1'b0;
    @(posedge core_step);
  endtask

  // Write a word on the first core_clk edge after the reset port rises and read it back. In test mode the reset
  // ends with the port, so the write must be taken. Without test mode this edge is still in reset.
  task automatic bist_release_check();
    localparam logic [31:0] WORD = 32'hA5C3_0F1E;
    $display("[%0.1f ns] %s: BIST write on the first core_clk edge after the reset", $realtime, test_name);
    bist_blocked = 1'b0;
    bist_access(5, 1'b1, 1'b0, 1'b0, 33, WORD);
    bist_access(5, 1'b0, 1'b1, 1'b0, 33, 0);
    bist_stop();
    repeat (8) @(posedge core_step);
    if (bist_rdata !== WORD)
      fail($sformatf("bist_rdata %08h after a write on the first edge after the core reset, expected %08h", bist_rdata,
                     WORD));
  endtask

  task automatic bist_test();
    @(posedge core_step);
    for (int round = 0; round < 2; round++) begin
      $display("[%0.1f ns] bist: write round %0d", $realtime, round);
      for (int sel = 0; sel < 8; sel++)
        for (int half = 0; half < (sel >= 4 ? 2 : 1); half++)
          for (int address = 0; address < 256; address++)
            bist_access(sel, 1'b1, 1'b0, half[0], address, bist_pattern(sel, half, address, round));
      $display("[%0.1f ns] bist: read round %0d", $realtime, round);
      for (int sel = 0; sel < 8; sel++)
        for (int half = 0; half < (sel >= 4 ? 2 : 1); half++)
          for (int address = 0; address < 256; address++)
            bist_access(sel, 1'b0, 1'b1, half[0], address, $urandom);
      bist_stop();
      repeat (8) @(posedge core_step);
    end

    $display("[%0.1f ns] bist: half writes, idle holds and disabled accesses", $realtime);
    for (int sel = 4; sel < 8; sel++) begin
      bist_access(sel, 1'b1, 1'b0, 1'b0, 17, 32'h1234_5678 + sel);
      bist_access(sel, 1'b0, 1'b1, 1'b1, 17, 0);
      bist_access(sel, 1'b0, 1'b1, 1'b0, 17, 0);
      bist_access(sel, 1'b1, 1'b0, 1'b1, 200, 32'h8765_4321 - sel);
      bist_access(sel, 1'b0, 1'b1, 1'b0, 200, 0);
      bist_access(sel, 1'b0, 1'b1, 1'b1, 200, 0);
    end
    // the read word stays while BIST is idle or only writing
    bist_stop();
    repeat (10) @(posedge core_step);
    for (int sel = 0; sel < 4; sel++)
      bist_access(sel, 1'b1, 1'b0, 1'b0, 255 - sel, 32'hC0DE_0000 | sel);
    repeat (8) @(posedge core_step);
    // accesses without bist_en do nothing
    for (int sel = 0; sel < 8; sel++) begin
      bist_access(sel, 1'b1, 1'b0, 1'b0, 3, 32'hDEAD_BEEF, 1'b0);
      bist_access(sel, 1'b0, 1'b1, 1'b0, 5, 0, 1'b0);
    end
    repeat (8) @(posedge core_step);
    for (int sel = 0; sel < 8; sel++) begin
      bist_access(sel, 1'b0, 1'b1, 1'b0, 3, 0);
      bist_access(sel, 1'b0, 1'b1, 1'b0, 255 - sel, 0);
    end

    $display("[%0.1f ns] bist: back-to-back writes and reads of one word", $realtime);
    // write then read the same word back to back
    for (int sel = 0; sel < 8; sel++)
      for (int half = 0; half < (sel >= 4 ? 2 : 1); half++) begin
        bist_access(sel, 1'b1, 1'b0, half[0], 77, 32'h5A5A_0000 | (sel << 4) | half);
        bist_access(sel, 1'b0, 1'b1, half[0], 77, 0);
      end

    // A read followed at once by a write to its word must still return the old word, because the macro is read two
    // edges after the read is sampled and the write lands one edge later.
    for (int sel = 0; sel < 8; sel++)
      for (int half = 0; half < (sel >= 4 ? 2 : 1); half++) begin
        bist_access(sel, 1'b0, 1'b1, half[0], 77, 0);
        bist_access(sel, 1'b1, 1'b0, half[0], 77, 32'hA5A5_0000 | (sel << 4) | half);
        bist_access(sel, 1'b0, 1'b1, half[0], 77, 0);
      end
    bist_stop();
    repeat (12) @(posedge core_step);

    // Writes in core reset and on its release edge are ignored, and the first cycle after it is served. The read word
    // is 0 from the reset until a read after it.
    $display("[%0.1f ns] bist: accesses in core reset and in the first cycle after it", $realtime);
    core_rst_n <= 1'b0;
    core_reset_window <= 1'b1;
    repeat (test_mode ? 1 : 3) @(posedge core_step);
    bist_blocked = 1'b1;
    for (int n = 0; n < 6; n++)
      bist_access(n % 8, 1'b1, 1'b0, 1'b0, 41, 32'hBAD0_0000 | n);
    core_rst_n <= 1'b1;
    bist_access(1, 1'b1, 1'b0, 1'b0, 42, 32'hBAD1_0000);
    bist_access(2, 1'b1, 1'b0, 1'b0, 43, 32'hBAD2_0000);
    bist_blocked = 1'b0;
    bist_access(3, 1'b1, 1'b0, 1'b0, 44, 32'h600D_0044);
    core_reset_window <= 1'b0;
    for (int sel = 0; sel < 6; sel++)
      bist_access(sel, 1'b0, 1'b1, 1'b0, 41, 0);
    bist_access(1, 1'b0, 1'b1, 1'b0, 42, 0);
    bist_access(2, 1'b0, 1'b1, 1'b0, 43, 0);
    bist_access(3, 1'b0, 1'b1, 1'b0, 44, 0);
    bist_stop();
    repeat (12) @(posedge core_step);

    // the reset is a real event
    settle();
    check_register(IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, " after core reset in the BIST run");
    write_register(IRQ_STATUS, 32'h4);
    check_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " after clearing");
  endtask

  // ---------------------------------------------------------------------------
  // Settings across resets
  // ---------------------------------------------------------------------------

  typedef logic [5:0][63:0] snapshot_t;

  // west stream source: queued snapshots go out in order, up to source_allowed
  snapshot_t source_queue [$];
  bit        source_marks [$];
  int        source_allowed = 0;
  int        source_sent = 0;
  real       source_mark_time = -1.0;

  // reference sums by detection, and the matrix beats that they give
  int          model_sum [0:7][0:15];
  logic [72:0] model_beats [$];
  int          matrices_compared = 0;

  task automatic send_snapshot(input snapshot_t snapshot, input bit mark);
    for (int beat = 0; beat < 6; beat++) begin
      send_beat(snapshot[beat], beat == 5, mark && beat == 0);
      if (mark && beat == 0)
        source_mark_time = $realtime;
    end
  endtask

  initial begin
    forever begin
      while (source_sent >= source_allowed || source_sent >= source_queue.size())
        @(posedge core_step);
      send_snapshot(source_queue[source_sent], source_marks[source_sent]);
      source_sent++;
    end
  end

  function automatic snapshot_t random_snapshot();
    snapshot_t snapshot;
    for (int beat = 0; beat < 6; beat++)
      snapshot[beat] = {4'h0, 12'($urandom), 4'h0, 12'($urandom), 4'h0, 12'($urandom), 4'h0, 12'($urandom)};
    return snapshot;
  endfunction

  // Add the forward and backward windows of one snapshot to the sums of its detection
  function automatic void model_add(input int det, input snapshot_t snapshot, input bit first_group);
    int in_phase [12];
    int quadrature [12];
    int lane_i [4];
    int lane_q [4];
    int word;
    for (int element = 0; element < 12; element++) begin
      logic [31:0] sample = snapshot[element / 2][(element % 2) * 32 +: 32];
      in_phase[element] = $signed(sample[11:0]);
      quadrature[element] = $signed(sample[27:16]);
    end
    if (first_group)
      for (int n = 0; n < 16; n++)
        model_sum[det][n] = 0;
    for (int position = 0; position <= 12 - subarray; position++) begin
      for (int backward = 0; backward < 2; backward++) begin
        for (int lane = 0; lane < subarray; lane++) begin
          int element = backward != 0 ? position + subarray - 1 - lane : position + lane;
          lane_i[lane] = in_phase[element];
          lane_q[lane] = backward != 0 ? -quadrature[element] : quadrature[element];
        end
        for (int lane = 0; lane < subarray; lane++)
          model_sum[det][lane] += lane_i[lane] * lane_i[lane] + lane_q[lane] * lane_q[lane];
        word = subarray;
        for (int row = 0; row < subarray; row++)
          for (int column = row + 1; column < subarray; column++) begin
            model_sum[det][word] += lane_i[row] * lane_i[column] + lane_q[row] * lane_q[column];
            model_sum[det][word + 1] += lane_q[row] * lane_i[column] - lane_i[row] * lane_q[column];
            word += 2;
          end
      end
    end
  endfunction

  function automatic void model_matrix(input int det);
    int words = subarray * subarray;
    for (int beat = 0; beat < beats_per_matrix; beat++) begin
      logic [31:0] low = 2 * beat < words ? model_sum[det][2 * beat] : 32'h0;
      logic [31:0] high = 2 * beat + 1 < words ? model_sum[det][2 * beat + 1] : 32'h0;
      model_beats.push_back({beat == beats_per_matrix - 1, beat == 0, 7'(det), high, low});
    end
  endfunction

  // Queue a frame of random snapshots and the matrices that it must give
  function automatic void queue_frame(input int detections, input int groups);
    for (int group = 0; group < groups; group++)
      for (int det = 0; det < detections; det++) begin
        snapshot_t snapshot = random_snapshot();
        source_queue.push_back(snapshot);
        source_marks.push_back(group == 0 && det == 0);
        model_add(det, snapshot, group == 0);
        if (group == groups - 1)
          model_matrix(det);
      end
  endfunction

  task automatic wait_source(input int count, input int limit, output bit done);
    longint start = core_cycle;
    while (source_sent < count && core_cycle - start < limit)
      @(posedge core_step);
    done = source_sent >= count;
  endtask

  task automatic wait_matrices(input int limit);
    longint start = core_cycle;
    while (captured_beats.size() < model_beats.size() && core_cycle - start < limit)
      @(posedge core_step);
    repeat (40) @(posedge core_step);
  endtask

  function automatic void add_problem(inout string problems, input string text);
    if (text != "")
      problems = problems == "" ? text : {problems, "; ", text};
  endfunction

  // Write the counts and CTRL.ENABLE again after a fabric reset, wait until the source has sent the given number of
  // snapshots, and read STATUS. A mark that is never taken ends the case with a failure.
  task automatic restore_and_read_status(input int det, input int group, input int snapshots, input string label,
                                         inout string problems, output bit done, output logic [31:0] value);
    write_register(DET_COUNT, 32'(det));
    write_register(GROUP_COUNT, 32'(group));
    write_register(CTRL, 32'h1);
    wait_source(snapshots, 2000, done);
    if (!done) begin
      add_problem(problems, "frame mark not taken");
      fail($sformatf("%s: %s", label, problems));
      return;
    end
    settle();
    read_register(STATUS, value);
  endtask

  // Send the rest of the queued frame, compare its matrices and ERROR, and report the case's problems
  task automatic finish_frame(input string label, inout string problems);
    logic [31:0] value;
    source_allowed = source_queue.size();
    wait_matrices(4000);
    add_problem(problems, matrix_problem());
    read_register(ERROR, value);
    add_problem(problems, error_problem(value));
    if (problems != "")
      fail($sformatf("%s: %s", label, problems));
  endtask

  // Compare the captured beats with the model and start both afresh
  function automatic string matrix_problem();
    int sent = captured_beats.size();
    int expected = model_beats.size();
    string text = "";
    for (int n = 0; n < sent && n < expected; n++)
      if (captured_beats[n] !== model_beats[n]) begin
        text = $sformatf("matrix %0d beat %0d is %s, expected %s", n / beats_per_matrix, n % beats_per_matrix,
                         beat_text(captured_beats[n][72], captured_beats[n][71:64], captured_beats[n][63:0]),
                         beat_text(model_beats[n][72], model_beats[n][71:64], model_beats[n][63:0]));
        break;
      end
    if (sent != expected)
      add_problem(text, $sformatf("%0d matrix beats sent, %0d expected", sent, expected));
    if (text == "")
      matrices_compared += sent / beats_per_matrix;
    captured_beats.delete();
    model_beats.delete();
    return text;
  endfunction

  function automatic string applied_problem(input logic [31:0] status, input int detections, input int groups);
    if (status[2] === 1'b1 && status[15:8] == 8'(detections) && status[18:16] == 3'(groups))
      return "";
    return $sformatf("STATUS %08h after the mark: ALIGNED %0d, DET_APPLIED %0d, GROUP_APPLIED %0d, expected %0dx%0d",
                     status, status[2], status[15:8], status[18:16], detections, groups);
  endfunction

  function automatic string error_problem(input logic [31:0] value);
    if (value == 32'h0)
      return "";
    if (value[3])
      return $sformatf("ERROR %08h (MARK_MISSING)", value);
    return $sformatf("ERROR %08h", value);
  endfunction

  // Start from a freshly reset core, an idle source and settled registers
  task automatic reset_point_start(input int detections, input int groups, input bit enable, input int settles);
    // let the source finish
    while (source_sent < source_allowed && source_sent < source_queue.size())
      @(posedge core_step);

    // clear the core
    core_reset_sequence(8, 1'b0);
    source_queue.delete();
    source_marks.delete();
    source_allowed = 0;
    source_sent = 0;
    source_mark_time = -1.0;
    captured_beats.delete();
    model_beats.delete();

    // write the settings
    write_register(DET_COUNT, detections);
    write_register(GROUP_COUNT, groups);
    write_register(CTRL, {31'b0, enable});
    write_register(ERROR, 32'hF);
    repeat (settles) settle();
  endtask

  // Write the settings ten core_clk cycles into a core reset, hold the reset 1.4 us more, and offer a frame mark at
  // its end. Case a writes CTRL 0, so the mark must wait for a later enable. Case b writes counts 3x1, which the first
  // frame must run with.
  task automatic settings_in_core_reset(input string name, input bit new_counts);
    string problems = "";
    logic [31:0] value;
    bit   done;
    real  fall_time;
    real  write_time;
    real  rise_time;
    real  ready_time = -1.0;
    int   mark_index;
    int   detections = new_counts ? 3 : 2;
    int   groups = new_counts ? 1 : 2;
    int   hold = int'($ceil((10.0 * core_period + 2.0 * fabric_period + 1400.0) / core_period));

    $display("[%0.1f ns] %s: core period %0.3f ns", $realtime, name, core_period);

    // settle 2x2 and enabled
    reset_point_start(2, 2, 1'b1, 2);

    // send a 2x2 frame
    queue_frame(2, 2);
    source_allowed = source_queue.size();
    wait_matrices(4000);
    add_problem(problems, matrix_problem());

    // write ten cycles into the core reset
    ahb_acquire();
    @(posedge core_step);
    fall_time = $realtime;
    fork
      core_reset_sequence(hold, 1'b0);
      begin
        while ($realtime < fall_time + 10.0 * core_period - 2.0 * fabric_period)
          @(posedge fabric_step);
        if (new_counts) begin
          transfers[0] = transfer(1'b1, DET_COUNT, 32'd3);
          transfers[1] = transfer(1'b1, GROUP_COUNT, 32'd1);
          ahb_run(2);
        end else begin
          transfers[0] = transfer(1'b1, CTRL, 32'd0);
          ahb_run(1);
        end
        write_time = $realtime;
        ahb_release();

        // Poll for the release instead of waiting on its edge. With a bench process waiting on core_rst_n, the
        // block missed the asynchronous assertion in the same time step.
        do
          @(negedge core_clk);
        while (core_rst_n !== 1'b1);
        rise_time = $realtime - core_period / 2.0 + 0.1;
      end
    join
    $display("[%0.1f ns] %s: write done %0.1f cycles after core_rst_n fell, core_rst_n rose %0.0f ns after the write",
             $realtime, name, (write_time - fall_time) / core_period, rise_time - write_time);

    // read back the settings
    read_register(CTRL, value);
    add_problem(problems, value == (new_counts ? 32'h1 : 32'h0) ? "" : $sformatf("CTRL reads %08h", value));
    read_register(DET_COUNT, value);
    add_problem(problems, value == detections ? "" : $sformatf("DET_COUNT reads %08h", value));
    read_register(GROUP_COUNT, value);
    add_problem(problems, value == groups ? "" : $sformatf("GROUP_COUNT reads %08h", value));

    // offer the next frame's mark
    mark_index = source_queue.size();
    queue_frame(detections, groups);
    source_mark_time = -1.0;
    source_allowed = mark_index + 1;

    // watch snap_tready past the crossing
    if (!new_counts) begin
      while ($realtime < rise_time + 2.0 * SETTLE_CYCLES * (core_period + fabric_period)) begin
        @(negedge core_clk);
        if (snap_tready === 1'b1 && ready_time < 0.0)
          ready_time = $realtime;
      end
      if (ready_time >= 0.0)
        add_problem(problems, $sformatf("snap_tready rose %0.1f ns after core_rst_n rose, with CTRL.ENABLE 0 for %0.1f us",
                                        ready_time - rise_time, (ready_time - write_time) / 1000.0));
      if (source_mark_time >= 0.0)
        add_problem(problems, "frame mark taken before the enable");
      write_register(CTRL, 32'h1);
    end

    // check the counts at the mark
    wait_source(mark_index + 1, 2000, done);
    if (!done) begin
      add_problem(problems, "frame mark not taken");
      fail($sformatf("%s, core period %0.3f ns: %s", name, core_period, problems));
      return;
    end
    settle();
    read_register(STATUS, value);
    add_problem(problems, applied_problem(value, detections, groups));

    // finish the frame
    source_allowed = source_queue.size();
    wait_matrices(4000);
    add_problem(problems, matrix_problem());
    read_register(ERROR, value);
    add_problem(problems, error_problem(value));

    if (problems != "")
      fail($sformatf("%s, core period %0.3f ns: %s", name, core_period, problems));
  endtask

  // Write counts 2x2 over 1x1 in two writes, delay ns before a core reset of 1 us. The first frame after it must run
  // 2x2: the registers hold that pair for the whole reset, so neither 1x1 nor the pair between the writes may cross.
  task automatic counts_before_core_reset(input int delay, input bit group_first);
    logic [31:0] value;
    bit   done;
    int   detections;
    int   groups;
    string order = "DET_COUNT first";

    // settle 1x1 and enabled
    if (group_first)
      order = "GROUP_COUNT first";
    reset_point_start(1, 1, 1'b1, 2);

    // write 2x2, then reset the core
    if (group_first)
      write_register(GROUP_COUNT, 32'd2);
    write_register(DET_COUNT, 32'd2);
    if (!group_first)
      write_register(GROUP_COUNT, 32'd2);
    #(real'(delay));
    core_reset_sequence(int'($ceil(1000.0 / core_period)), 1'b0);

    // offer the next frame's mark
    queue_frame(2, 2);
    source_allowed = 1;
    wait_source(1, 2000, done);
    if (!done) begin
      fail($sformatf("core reset case c, %s, writes %0d ns before the reset: frame mark not taken", order, delay));
      return;
    end
    settle();
    read_register(STATUS, value);
    detections = int'(value[15:8]);
    groups = int'(value[18:16]);
    $display("[%0.1f ns] core reset case c: %s, writes %0d ns before the reset, first frame %0dx%0d", $realtime, order,
             delay, detections, groups);
    if (value[2] !== 1'b1 || detections != 2 || groups != 2)
      fail($sformatf("core reset case c, %s, writes %0d ns before the reset: STATUS %08h, first frame takes DET_APPLIED %0d with GROUP_APPLIED %0d, expected 2x2",
                     order, delay, value, detections, groups));
  endtask

  // Quiet the streams and the interrupt for a directed case
  task automatic quiet_streams();
    snap_gap_percent = 0;
    floor_active = 1'b0;
    mat_mode = MAT_ALWAYS;
    capture_on = 1'b1;
    write_register(IRQ_ENABLE, 32'h0);
    note_write(IRQ_ENABLE, 32'h0);
  endtask

  task automatic core_reset_settings_test();
    real run_period = core_period;
    real periods [3] = '{7.142, 10.0, 12.0};

    quiet_streams();

    // Run cases a and b with core_clk faster than, as fast as and slower than fabric_clk.
    foreach (periods[n]) begin
      core_period = periods[n];
      repeat (4) @(posedge core_step);
      settings_in_core_reset("core reset case a, CTRL 0 written in reset", 1'b0);
      settings_in_core_reset("core reset case b, counts 3x1 written in reset", 1'b1);
    end
    core_period = run_period;
    repeat (4) @(posedge core_step);

    $display("[%0.1f ns] core reset case c: counts written just before a core reset", $realtime);
    for (int order = 0; order < 2; order++)
      for (int delay = 0; delay <= 60; delay++)
        counts_before_core_reset(delay, order[0]);

    // leave a clean core
    reset_point_start(1, 1, 1'b1, 1);
    capture_on = 1'b0;
    $display("[%0.1f ns] %s: settings across core resets done, %0d matrices compared", $realtime, test_name,
             matrices_compared);
  endtask

  // Assert fabric_rst_n for the given number of fabric_clk cycles, with the bus held idle
  task automatic pulse_fabric_reset(input int width);
    fabric_rst_n <= 1'b0;
    fabric_reset_window <= 1'b1;
    irq_enable_shadow = 3'b0;
    irq_status_shadow = 3'b0;
    irq_changed();
    repeat (width) @(posedge fabric_step);
    release_fabric_reset();
  endtask

  // Frames A and B (2x1) wait behind a held mat_tready with C's mark on offer. The fabric reset falls delay cycles
  // after mat_tready rises, near the cycle in which the mark is taken.
  task automatic mark_at_fabric_reset(input int delay);
    string problems = "";
    logic [31:0] value;
    bit   done;
    int   width = 2 + delay % 5;
    real  fall_time;
    real  lead;
    string side;

    // settle 2x1 and enabled
    reset_point_start(2, 1, 1'b1, 1);

    // send frames A and B
    mat_mode = MAT_LOW;
    queue_frame(2, 1);
    queue_frame(2, 1);
    queue_frame(2, 1);
    source_allowed = 4;
    wait_source(4, 2000, done);
    if (!done)
      add_problem(problems, $sformatf("%0d snapshots of frames A and B taken with mat_tready low", source_sent));

    // offer C's mark
    source_mark_time = -1.0;
    source_allowed = 5;
    repeat (100) @(posedge core_step);
    if (source_mark_time >= 0.0)
      add_problem(problems, "C's mark taken with mat_tready low");
    if (captured_beats.size() != 0)
      add_problem(problems, $sformatf("%0d matrix beats sent with mat_tready low", captured_beats.size()));

    // raise mat_tready and reset the fabric
    ahb_acquire();
    mat_mode = MAT_ALWAYS;
    do
      @(negedge core_clk);
    while (mat_tready !== 1'b1);
    repeat (delay) @(posedge core_step);
    fall_time = $realtime;
    pulse_fabric_reset(width);
    ahb_release();

    // write the settings again and check the counts at C's mark
    restore_and_read_status(2, 1, 5, $sformatf("fabric reset case a, delay %0d cycles", delay), problems, done, value);
    if (!done)
      return;
    lead = fall_time - source_mark_time;
    side = "before";
    if (lead <= 0.0) begin
      side = "after";
      lead = -lead;
    end
    $display("[%0.1f ns] fabric reset case a: delay %0d cycles, reset %0d fabric cycles, C's mark taken %0.1f ns %s the reset, frame %0dx%0d",
             $realtime, delay, width, lead, side, value[15:8], value[18:16]);
    add_problem(problems, applied_problem(value, 2, 1));

    // finish frame C
    finish_frame($sformatf("fabric reset case a, delay %0d cycles", delay), problems);
  endtask

  // A mark waits with the block disabled at 3x2. CTRL.ENABLE is written 1 and fabric_rst_n falls delay ns after that
  // write completes.
  task automatic enable_at_fabric_reset(input int delay, input int width);
    string problems = "";
    logic [31:0] value;
    bit   done;
    real  write_time;

    // settle 3x2 and disabled
    reset_point_start(3, 2, 1'b0, 1);

    // offer the mark
    queue_frame(3, 2);
    source_allowed = 1;
    repeat (40) @(posedge core_step);
    if (source_mark_time >= 0.0)
      add_problem(problems, "frame mark taken while disabled");

    // enable, then reset the fabric
    ahb_acquire();
    transfers[0] = transfer(1'b1, CTRL, 32'h1);
    @(posedge fabric_step);
    ahb_run(1);
    write_time = $realtime;
    #(real'(delay) - 0.1);
    pulse_fabric_reset(width);
    ahb_release();

    // write the settings again and check the counts at the mark
    restore_and_read_status(3, 2, 1, $sformatf("fabric reset case b, delay %0d ns", delay), problems, done, value);
    if (!done)
      return;
    $display("[%0.1f ns] fabric reset case b: delay %0d ns, mark taken %0.1f ns after the enable write, frame %0dx%0d",
             $realtime, delay, source_mark_time - write_time, value[15:8], value[18:16]);
    if (value[15:8] == 8'd1 && value[18:16] == 3'd1)
      add_problem(problems, "frame mark taken with counts 1x1");
    add_problem(problems, applied_problem(value, 3, 2));

    // finish the frame
    finish_frame($sformatf("fabric reset case b, delay %0d ns", delay), problems);
  endtask

  task automatic fabric_reset_mark_test();
    quiet_streams();

    $display("[%0.1f ns] fabric reset case a: frame mark taken as the core sees a fabric reset", $realtime);
    for (int delay = 0; delay <= 70; delay++)
      mark_at_fabric_reset(delay);

    $display("[%0.1f ns] fabric reset case b: fabric reset just after an enable", $realtime);
    for (int delay = 20; delay <= 110; delay += 2)
      enable_at_fabric_reset(delay, 2 + delay % 5);

    // leave a clean core
    reset_point_start(1, 1, 1'b1, 1);
    capture_on = 1'b0;
    $display("[%0.1f ns] %s: frame marks at fabric resets done, %0d matrices compared", $realtime, test_name,
             matrices_compared);
  endtask

  // ---------------------------------------------------------------------------
  // Power-up with core_clk stopped
  // ---------------------------------------------------------------------------

  // returns at the falling edge after which core_clk stays low
  task automatic stop_core_clock();
    core_clock_on = 1'b0;
    @(negedge core_clk);
  endtask

  // A power-up state cannot be set from the ports, so the core stands in for one frozen: core_clk stops the given
  // number of cycles after a TLAST_EARLY beat, with that error still on its way, and both reset pins fall while it is
  // stopped. On its first edges after the restart the core then runs on before taking the reset in, as at power-up.
  task automatic power_up_case(input int stop);
    string problems = "";
    logic [31:0] error_before;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] error_after;
    logic [31:0] expected_status = (32'(subarray) << 24) | STATUS_CORE_IN_RESET;

    // enabled at 2x2
    reset_point_start(2, 2, 1'b1, 1);

    // frame mark, then snap_tlast on beat 1
    driver_aligned = 1'b0;
    send_beat({$urandom, $urandom}, 1'b0, 1'b1);
    send_beat({$urandom, $urandom}, 1'b1, 1'b0);
    repeat (stop) @(posedge core_step);

    // core_clk stopped, both resets low
    stop_core_clock();
    core_rst_n <= 1'b0;
    core_reset_window <= 1'b1;
    ahb_acquire();
    @(posedge fabric_step);
    pulse_fabric_reset(5);

    // first software access once the register file is out of reset
    repeat (4) @(posedge fabric_step);
    transfers[0] = transfer(1'b0, ERROR);
    transfers[1] = transfer(1'b1, DET_COUNT, 32'd2);
    transfers[2] = transfer(1'b1, GROUP_COUNT, 32'd2);
    transfers[3] = transfer(1'b1, CTRL, 32'h1);
    ahb_run(4);
    ahb_release();
    error_before = read_data[0];

    // core_clk starts 500 ns later, core_rst_n still low
    #500.0;
    core_clock_on = 1'b1;
    repeat (3) @(posedge core_step);
    bist_blocked = 1'b1;

    // one crossing bound later
    settle();
    read_register(STATUS, status);
    read_register(IRQ_STATUS, irq_status);
    read_register(ERROR, error_after);
    $display("[%0.1f ns] core power-up: core_clk stopped at cycle %0d after the error, ERROR %08h before it starts, then STATUS %08h, IRQ_STATUS %08h, ERROR %08h",
             $realtime, stop, error_before, status, irq_status, error_after);
    if (error_before !== 32'h0)
      add_problem(problems, $sformatf("ERROR %08h before core_clk starts", error_before));
    if (status !== expected_status)
      add_problem(problems, $sformatf("STATUS %08h, expected %08h", status, expected_status));
    if (irq_status !== 32'h4)
      add_problem(problems, $sformatf("IRQ_STATUS %08h, expected 00000004 (CORE_RESET alone)", irq_status));
    if (error_after !== 32'h0)
      add_problem(problems, $sformatf("ERROR %08h, expected 00000000", error_after));
    if (captured_beats.size() != 0)
      add_problem(problems, $sformatf("%0d matrix beats sent", captured_beats.size()));
    if (problems != "")
      fail($sformatf("core power-up, core_clk stopped at cycle %0d after a framing error: %s", stop, problems));

    // release the core
    @(posedge core_step);
    core_rst_n <= 1'b1;
    repeat (3) @(posedge core_step);
    core_reset_window <= 1'b0;
    bist_blocked = 1'b0;
  endtask

  task automatic core_power_up_test();
    quiet_streams();

    $display("[%0.1f ns] core power-up: core_clk stopped 0 to 30 cycles after a framing error, core period %0.3f ns",
             $realtime, core_period);
    for (int stop = 0; stop <= 30; stop++)
      power_up_case(stop);

    // leave a clean core
    reset_point_start(1, 1, 1'b1, 1);
    capture_on = 1'b0;
    $display("[%0.1f ns] %s: power-up with core_clk stopped done", $realtime, test_name);
  endtask

  // ---------------------------------------------------------------------------
  // Reset pulses shorter than a cycle
  // ---------------------------------------------------------------------------

  // Pulse start and width in ns after a rising edge of the pin's own clock. Every pulse ends before the next rising
  // edge, and the second of each list spans the falling edge.
  real core_pulse_starts [3] = '{1.0, 2.5, 5.0};
  real core_pulse_widths [3] = '{1.0, 3.0, 1.5};
  real fabric_pulse_starts [3] = '{1.5, 3.5, 7.0};
  real fabric_pulse_widths [3] = '{1.0, 3.0, 2.0};

  // A core_rst_n pulse between two core_clk edges, with the block enabled and idle after a 2x1 frame. The core must
  // enter reset, come back with its settings by itself, hunt, count from zero and run the next frame at 2x1.
  task automatic core_pulse_case(input real start, input real width);
    string label = $sformatf("core_rst_n pulse of %0.1f ns at %0.1f ns after a core_clk edge", width, start);
    string problems = "";
    logic [31:0] status;
    logic [31:0] snapshots;
    logic [31:0] frames;
    logic [31:0] irq_status;
    realtime edge_time;
    realtime bound_time;
    realtime back_time = -1.0;
    int low_cycles = 0;
    bit done;

    // one 2x1 frame, enabled
    reset_point_start(2, 1, 1'b1, 1);
    queue_frame(2, 1);
    source_allowed = source_queue.size();
    wait_matrices(4000);
    add_problem(problems, matrix_problem());
    settle();

    // aligned, counted, CORE_RESET cleared
    write_register(IRQ_STATUS, 32'h7);
    note_write(IRQ_STATUS, 32'h7);
    read_register(STATUS, status);
    read_register(SNAPSHOT_COUNT, snapshots);
    read_register(FRAME_COUNT, frames);
    read_register(IRQ_STATUS, irq_status);
    if (status[2:0] !== 3'b110 || snapshots == 0 || frames == 0 || irq_status !== 32'h0)
      add_problem(problems, $sformatf("before the pulse STATUS %08h, SNAPSHOT_COUNT %0d, FRAME_COUNT %0d, IRQ_STATUS %08h",
                                      status, snapshots, frames, irq_status));
    @(negedge core_clk);
    if (snap_tready !== 1'b1)
      add_problem(problems, "snap_tready low before the pulse");

    // pulse between two core_clk edges
    @(posedge core_step);
    edge_time = core_edge_time;
    #(start - 0.1);
    core_rst_n <= 1'b0;
    #(width);
    core_rst_n <= 1'b1;
    if (core_edge_time != edge_time)
      add_problem(problems, "a core_clk edge fell inside the pulse");
    bound_time = $realtime + 4.0 * core_period + SETTLE_CYCLES * (core_period + fabric_period);

    // The pin is high again on every edge, so the monitor is told of the one cycle that the core is surely in reset:
    // the one after the second edge.
    fork
      begin
        repeat (2) @(posedge core_step);
        core_reset_window <= 1'b1;
        @(posedge core_step);
        core_reset_window <= 1'b0;
      end
      while (back_time < 0.0 && $realtime < bound_time) begin
        @(negedge core_clk);
        if (snap_tready !== 1'b1)
          low_cycles++;
        else if (low_cycles > 0)
          back_time = $realtime;
      end
    join
    if (low_cycles == 0)
      add_problem(problems, "snap_tready never fell");
    else if (back_time < 0.0)
      add_problem(problems, $sformatf("snap_tready still low %0d cycles after the pulse with CTRL.ENABLE 1", low_cycles));

    // status after one crossing bound
    settle();
    read_register(STATUS, status);
    read_register(SNAPSHOT_COUNT, snapshots);
    read_register(FRAME_COUNT, frames);
    read_register(IRQ_STATUS, irq_status);
    $display("[%0.1f ns] core reset pulse: %0.1f ns at %0.1f ns, snap_tready low %0d cycles, STATUS %08h, SNAPSHOT_COUNT %0d, FRAME_COUNT %0d, IRQ_STATUS %08h",
             $realtime, width, start, low_cycles, status, snapshots, frames, irq_status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1)
      add_problem(problems, $sformatf("STATUS %08h, expected CORE_IN_RESET 0 and ENABLED 1", status));
    if (status[2] !== 1'b0)
      add_problem(problems, $sformatf("STATUS %08h, still ALIGNED", status));
    if (snapshots != 0 || frames != 0)
      add_problem(problems, $sformatf("SNAPSHOT_COUNT %0d and FRAME_COUNT %0d, not cleared", snapshots, frames));

    // next frame at 2x1
    queue_frame(2, 1);
    source_allowed = source_queue.size();
    wait_source(source_queue.size(), 2000, done);
    if (!done)
      add_problem(problems, "frame mark not taken after the pulse");
    wait_matrices(4000);
    add_problem(problems, matrix_problem());
    settle();
    read_register(STATUS, status);
    add_problem(problems, applied_problem(status, 2, 1));

    if (problems != "")
      fail($sformatf("%s: %s", label, problems));
  endtask

  // A fabric_rst_n pulse between two fabric_clk edges, with the bus idle, the block enabled at 3x2 and the CORE_RESET
  // interrupt enabled and pending. The register file must return to its reset values, irq must fall, and the core
  // must be disabled by the settings that follow.
  task automatic fabric_pulse_case(input real start, input real width);
    string label = $sformatf("fabric_rst_n pulse of %0.1f ns at %0.1f ns after a fabric_clk edge", width, start);
    string problems = "";
    int indices [6] = '{CTRL, DET_COUNT, GROUP_COUNT, IRQ_ENABLE, IRQ_STATUS, ERROR};
    logic [31:0] reset_values [6] = '{32'h0, 32'h1, 32'h1, 32'h0, 32'h0, 32'h0};
    logic [31:0] value;
    logic irq_before;
    logic irq_after;
    realtime edge_time;
    realtime pulse_end;
    realtime bound_time;

    // 3x2, enabled, CORE_RESET pending from the core reset and enabled
    reset_point_start(3, 2, 1'b1, 1);
    write_register(IRQ_ENABLE, 32'h4);
    note_write(IRQ_ENABLE, 32'h4);
    read_register(IRQ_STATUS, value);
    irq_status_shadow = value[2:0];
    irq_known = 1'b1;
    irq_changed();
    if (value[2] !== 1'b1)
      add_problem(problems, $sformatf("IRQ_STATUS %08h before the pulse, expected CORE_RESET set", value));
    read_register(CTRL, value);
    if (value !== 32'h1)
      add_problem(problems, $sformatf("CTRL %08h before the pulse", value));
    repeat (4) @(posedge fabric_step);
    @(negedge core_clk);
    if (snap_tready !== 1'b1)
      add_problem(problems, "snap_tready low before the pulse");

    // pulse between two fabric_clk edges, bus held idle
    ahb_acquire();
    @(negedge fabric_clk);
    irq_before = irq;
    @(posedge fabric_step);
    edge_time = fabric_edge_time;
    #(start - 0.1);
    fabric_rst_n <= 1'b0;
    fabric_reset_window <= 1'b1;
    irq_enable_shadow = 3'b0;
    irq_status_shadow = 3'b0;
    irq_changed();
    #(width);
    fabric_rst_n <= 1'b1;
    pulse_end = $realtime;
    if (fabric_edge_time != edge_time)
      add_problem(problems, "a fabric_clk edge fell inside the pulse");
    bound_time = pulse_end + 4.0 * fabric_period + SETTLE_CYCLES * (core_period + fabric_period);

    // register file in and out of reset
    repeat (6) @(posedge fabric_step);
    @(negedge fabric_clk);
    irq_after = irq;
    ahb_release();
    if (irq_before !== 1'b1 || irq_after !== 1'b0)
      add_problem(problems, $sformatf("irq %0d before the pulse and %0d after it", irq_before, irq_after));
    foreach (indices[n]) begin
      read_register(indices[n], value);
      if (value !== reset_values[n])
        add_problem(problems, $sformatf("%s reads %08h, reset value %08h", register_name(indices[n]), value,
                                        reset_values[n]));
    end

    // ingest disabled by the settings that follow
    do
      @(negedge core_clk);
    while (snap_tready !== 1'b0 && $realtime < bound_time);
    $display("[%0.1f ns] fabric reset pulse: %0.1f ns at %0.1f ns, irq %0d then %0d, snap_tready %0d %0.1f ns after the pulse",
             $realtime, width, start, irq_before, irq_after, snap_tready, $realtime - pulse_end);
    if (snap_tready !== 1'b0) begin
      add_problem(problems, "snap_tready still high one crossing bound after the pulse");
    end else begin
      ready_low_expected = 1'b1;
      repeat (100) @(posedge core_step);
      ready_low_expected = 1'b0;
    end

    // The register file may have missed the pulse, so clear the interrupt state before the monitor looks again
    write_register(IRQ_ENABLE, 32'h0);
    write_register(IRQ_STATUS, 32'h7);
    irq_enable_shadow = 3'b0;
    irq_status_shadow = 3'b0;
    irq_known = 1'b1;
    irq_changed();
    repeat (4) @(posedge fabric_step);
    fabric_reset_window <= 1'b0;

    if (problems != "")
      fail($sformatf("%s: %s", label, problems));
  endtask

  task automatic core_pulse_test();
    quiet_streams();

    $display("[%0.1f ns] core reset pulse: core_rst_n low between two core_clk edges, core period %0.3f ns", $realtime,
             core_period);
    foreach (core_pulse_starts[n])
      core_pulse_case(core_pulse_starts[n], core_pulse_widths[n]);

    // leave a clean core
    reset_point_start(1, 1, 1'b1, 1);
    capture_on = 1'b0;
    $display("[%0.1f ns] %s: core reset pulses done", $realtime, test_name);
  endtask

  task automatic fabric_pulse_test();
    quiet_streams();

    $display("[%0.1f ns] fabric reset pulse: fabric_rst_n low between two fabric_clk edges", $realtime);
    foreach (fabric_pulse_starts[n])
      fabric_pulse_case(fabric_pulse_starts[n], fabric_pulse_widths[n]);

    // leave a clean core
    reset_point_start(1, 1, 1'b1, 1);
    capture_on = 1'b0;
    $display("[%0.1f ns] %s: fabric reset pulses done", $realtime, test_name);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "count_change": watchdog_us = 600.0;
      "workload": watchdog_us = 6000.0;
      "framing": watchdog_us = 400.0;
      "backpressure": watchdog_us = 300.0;
      "core_reset", "fabric_reset": watchdog_us = 1200.0;
      default: watchdog_us = 200.0;
    endcase

    // idle inputs, both resets asserted
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    snap_tvalid = 1'b0;
    snap_tdata = '0;
    snap_tlast = 1'b0;
    snap_tuser = 1'b0;
    mat_tready = 1'b1;
    cube_in_data = '0;
    cube_in_side = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready_other = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = test_name == "test_mode";
    bist_en = 1'b0;
    bist_sel = '0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_upper = 1'b0;
    bist_addr = '0;
    bist_wdata = '0;

    $display("[%0.1f ns] %s: reset, core period %0.3f ns", $realtime, test_name, core_period);
    repeat (2) @(posedge core_step);
    monitors_on = 1'b1;
    bist_blocked = test_mode;
    repeat (10) @(posedge core_step);
    core_rst_n <= 1'b1;
    if (test_mode) begin
      core_reset_window <= 1'b0;
      bist_release_check();
    end else begin
      repeat (3) @(posedge core_step);
      core_reset_window <= 1'b0;
    end
    repeat (4) @(posedge fabric_step);

    // Release the fabric reset and read from the release edge on. In test mode the first edge after the port rises
    // takes the first transfer. A read taken while the register file is still in reset waits and returns the reset
    // value.
    fabric_rst_n <= 1'b1;
    fabric_reset_window <= 1'b0;
    if (!test_mode)
      @(posedge fabric_step);
    transfers[0] = transfer(1'b0, DET_COUNT);
    transfers[1] = transfer(1'b0, DET_COUNT);
    transfers[2] = transfer(1'b0, GROUP_COUNT);
    transfers[3] = transfer(1'b0, STATUS);
    ahb_acquire();
    ahb_run(4);
    ahb_release();
    if (test_mode)
      compare("DET_COUNT read on the first edge after fabric reset", read_data[0], 32'h1);
    else
      compare("DET_COUNT read on the fabric reset release edge", read_data[0], 32'h1);
    compare("DET_COUNT in the first cycle after fabric reset", read_data[1], 32'h1);
    compare("GROUP_COUNT after fabric reset", read_data[2], 32'h1);
    compare("STATUS after fabric reset", read_data[3], 32'h0, 32'h00FF_FFFE & ~STATUS_APPLIED);
    settle();
    read_register(STATUS, value);
    subarray = int'(value[27:24]);
    if (subarray != 3 && subarray != 4) begin
      fail($sformatf("STATUS.SUBARRAY reads %0d", subarray));
      subarray = 3;
    end
    cycles_per_snapshot = 2 * (13 - subarray);
    beats_per_matrix = subarray == 3 ? 5 : 8;
    compare("STATUS after reset", value, 32'h0, 32'h00FF_FFFF & ~STATUS_APPLIED);
    check_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " after reset");
    irq_known = 1'b1;
    irq_changed();
    $display("[%0.1f ns] %s: L = %0d", $realtime, test_name, subarray);

    case (test_name)
      "registers": begin
        register_test();
        run_stimulus();
      end
      "bist": begin
        bist_test();
        run_stimulus();
      end
      "core_reset": begin
        run_stimulus();
        core_reset_settings_test();
        core_power_up_test();
        core_pulse_test();
      end
      "fabric_reset": begin
        run_stimulus();
        fabric_reset_mark_test();
        fabric_pulse_test();
      end
      "workload", "single_detection", "count_change", "backpressure", "framing", "extremes", "random_stalls",
      "test_mode":
        run_stimulus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("[%0.1f ns] %s: %0d matrix beats, %0d interrupt cycles and %0d BIST read cycles checked", $realtime,
               test_name, beats_checked, irq_checked, bist_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
