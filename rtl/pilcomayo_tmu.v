module pilcomayo_tmu #(
    parameter LANES = 32
) (
    input  wire        pix_clk,
    input  wire        pix_rst_n,
    input  wire        fab_clk,
    input  wire        fab_rst_n,

    input  wire [7:0]  s_axis_pix_tdata,
    input  wire        s_axis_pix_tvalid,
    input  wire        s_axis_pix_tuser,
    input  wire        s_axis_pix_tlast,

    output wire [63:0] m_axis_def_tdata,
    output wire        m_axis_def_tvalid,
    output wire        m_axis_def_tlast,
    input  wire        m_axis_def_tready,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_irq,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // scan chains are stitched in the layout
    assign scan_out = 16'h0000;

endmodule
