// AHB-Lite register file

module cov_regfile #(
    parameter int L = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        irq,

    // settings
    output logic        enable,
    output logic [7:0]  det_count,
    output logic [2:0]  group_count,

    // status as of the last transfer
    input  logic        core_in_reset,
    input  logic        status_enabled,
    input  logic        status_aligned,
    input  logic        status_busy,
    input  logic [7:0]  status_det_applied,
    input  logic [2:0]  status_group_applied,
    input  logic [31:0] snapshot_count,
    input  logic [31:0] matrix_count,
    input  logic [31:0] frame_count,
    input  logic [31:0] drop_count,

    // events, one-cycle pulses
    input  logic [3:0]  event_error,
    input  logic        event_frame_done,
    input  logic        event_core_reset
);

    localparam logic [9:0] CTRL           = 10'h000;
    localparam logic [9:0] DET_COUNT      = 10'h001;
    localparam logic [9:0] GROUP_COUNT    = 10'h002;
    localparam logic [9:0] STATUS         = 10'h003;
    localparam logic [9:0] ERROR          = 10'h004;
    localparam logic [9:0] IRQ_ENABLE     = 10'h005;
    localparam logic [9:0] IRQ_STATUS     = 10'h006;
    localparam logic [9:0] SNAPSHOT_COUNT = 10'h007;
    localparam logic [9:0] MATRIX_COUNT   = 10'h008;
    localparam logic [9:0] FRAME_COUNT    = 10'h009;
    localparam logic [9:0] DROP_COUNT     = 10'h00A;

    logic        transfer;
    logic        config_address;
    logic        write_taken;
    logic        read_taken;
    logic        config_taken;
    logic        write_pending;
    logic        read_pending;
    logic [9:0]  address;
    logic        config_write;
    logic        config_clk;
    logic        det_count_legal;
    logic        group_count_legal;
    logic [2:0]  irq_enable;
    logic [3:0]  error;
    logic [2:0]  irq_status;
    logic [3:0]  error_clear;
    logic [2:0]  irq_status_clear;
    logic [2:0]  irq_status_set;
    logic [31:0] read_data;

    // Register the address phase
    // The stage has no reset, so that it also takes an address phase while the registers are
    // still in reset, such as one in the first cycle after the port's reset rises. That transfer
    // then waits in its data phase until the registers are out of reset.
    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

    always_comb begin
        case (ahb_haddr[11:2])
            CTRL, DET_COUNT, GROUP_COUNT, IRQ_ENABLE: config_address = 1'b1;
            default: config_address = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (ahb_hready) begin
            write_taken <= transfer & ahb_hwrite;
            read_taken <= transfer & ~ahb_hwrite;
            config_taken <= config_address;
            address <= ahb_haddr[11:2];
        end
    end

    // Hold the data phase while the registers are in reset
    assign ahb_hreadyout = rst_n | ~(write_taken | read_taken);
    assign write_pending = write_taken & rst_n;
    assign read_pending = read_taken & rst_n;

    // Gate the configuration registers' clock to writes of them. Keep the gate open during
    // reset, because a simulator that models the reset by its edge would otherwise never reset
    // these registers when the reset starts low.
    assign config_write = ~rst_n | (write_taken & config_taken);

    cov_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    // Write the configuration registers, ignoring counts out of range
    assign det_count_legal = (ahb_hwdata != 32'd0) && (ahb_hwdata <= 32'd128);
    assign group_count_legal = (ahb_hwdata != 32'd0) && (ahb_hwdata <= 32'd4);

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            det_count <= 8'd1;
            group_count <= 3'd1;
            irq_enable <= '0;
        end else if (write_pending) begin
            if (address == CTRL) begin
                enable <= ahb_hwdata[0];
            end
            if (address == DET_COUNT && det_count_legal) begin
                det_count <= ahb_hwdata[7:0];
            end
            if (address == GROUP_COUNT && group_count_legal) begin
                group_count <= ahb_hwdata[2:0];
            end
            if (address == IRQ_ENABLE) begin
                irq_enable <= ahb_hwdata[2:0];
            end
        end
    end

    // Clear on write of one, with a new event winning over the clear
    assign error_clear = (write_pending && address == ERROR) ? ahb_hwdata[3:0] : 4'd0;
    assign irq_status_clear = (write_pending && address == IRQ_STATUS) ? ahb_hwdata[2:0] : 3'd0;
    assign irq_status_set = {event_core_reset, event_frame_done, |event_error};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
            irq_status <= '0;
        end else begin
            error <= (error & ~error_clear) | event_error;
            irq_status <= (irq_status & ~irq_status_clear) | irq_status_set;
        end
    end

    // Clear the interrupt on a clock edge, since it drives the port directly
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status & irq_enable);
        end
    end

    // Read in the data phase from the current register values
    always_comb begin
        read_data = '0;
        case (address)
            CTRL: read_data[0] = enable;
            DET_COUNT: read_data[7:0] = det_count;
            GROUP_COUNT: read_data[2:0] = group_count;
            STATUS: begin
                read_data[0] = core_in_reset;
                read_data[1] = status_enabled;
                read_data[2] = status_aligned;
                read_data[3] = status_busy;
                read_data[15:8] = status_det_applied;
                read_data[18:16] = status_group_applied;
                read_data[27:24] = 4'(L);
            end
            ERROR: read_data[3:0] = error;
            IRQ_ENABLE: read_data[2:0] = irq_enable;
            IRQ_STATUS: read_data[2:0] = irq_status;
            SNAPSHOT_COUNT: read_data = snapshot_count;
            MATRIX_COUNT: read_data = matrix_count;
            FRAME_COUNT: read_data = frame_count;
            DROP_COUNT: read_data = drop_count;
            default: read_data = '0;
        endcase
    end

    assign ahb_hrdata = read_pending ? read_data : 32'd0;

endmodule
