// Covariance engine top

module arlon_cov #(
    parameter int L = 3
) (
    // clocks and resets
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    // west: snapshot stream
    input  logic        snap_tvalid,
    output logic        snap_tready,
    input  logic [63:0] snap_tdata,
    input  logic        snap_tlast,
    input  logic        snap_tuser,

    // east: matrix stream
    output logic        mat_tvalid,
    input  logic        mat_tready,
    output logic [63:0] mat_tdata,
    output logic        mat_tlast,
    output logic [6:0]  mat_tuser,

    // north: cube write bus pass-through
    input  logic [63:0] cube_in_data,
    input  logic [7:0]  cube_in_side,
    output logic [63:0] cube_out_data,
    output logic [7:0]  cube_out_side,

    // north: AHB-Lite registers
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        irq,

    // south: scan and test
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        test_mode,

    // south: memory BIST
    input  logic        bist_en,
    input  logic [2:0]  bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic        bist_upper,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata,
    output logic [31:0] bist_rdata
);

endmodule
