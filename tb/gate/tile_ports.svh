// ----------------------------------------------------------------------------
// tile_ports.svh  Top netlist instance with its ports by channel
// ----------------------------------------------------------------------------

// ---- Clocks, resets and test ----
// The bench drives these and ahb_hready itself.
logic        clk;
logic        hclk;
logic        rst_n;
logic        hresetn;
logic        scan_en;
logic        scan_mode;
logic [16:0] scan_in;
logic [16:0] scan_out;

// ---- Memory channels ----
logic [5:0]   awid    [4];
logic [39:0]  awaddr  [4];
logic [7:0]   awlen   [4];
logic         awvalid [4];
logic         awready [4] = '{default: 1'b0};
logic [127:0] wdata   [4];
logic [15:0]  wstrb   [4];
logic         wlast   [4];
logic         wvalid  [4];
logic         wready  [4] = '{default: 1'b0};
logic [5:0]   bid     [4] = '{default: '0};
logic [1:0]   bresp   [4] = '{default: '0};
logic         bvalid  [4] = '{default: 1'b0};
logic         bready  [4];
logic [5:0]   arid    [4];
logic [39:0]  araddr  [4];
logic [7:0]   arlen   [4];
logic         arvalid [4];
logic         arready [4] = '{default: 1'b0};
logic [5:0]   rid     [4] = '{default: '0};
logic [127:0] rdata   [4] = '{default: '0};
logic [1:0]   rresp   [4] = '{default: '0};
logic         rlast   [4] = '{default: 1'b0};
logic         rvalid  [4] = '{default: 1'b0};
logic         rready  [4];

// ---- Pass-through link ----
logic [287:0] link_w_in = '0;
logic [287:0] link_e_in = '0;
logic [287:0] link_e_out;
logic [287:0] link_w_out;

// ---- AHB-Lite ----
logic        ahb_hsel   = 1'b0;
logic [7:0]  ahb_haddr  = '0;
logic [1:0]  ahb_htrans = '0;
logic        ahb_hwrite = 1'b0;
logic [2:0]  ahb_hsize  = 3'd2;
logic [31:0] ahb_hwdata = '0;
logic        ahb_hready;
logic        ahb_hreadyout;
logic        ahb_hresp;
logic [31:0] ahb_hrdata;
logic        irq;

// ---- Tile ----
`define TILE_CHANNEL(c) \
  .mem``c``_awid    (awid[c]),    \
  .mem``c``_awaddr  (awaddr[c]),  \
  .mem``c``_awlen   (awlen[c]),   \
  .mem``c``_awvalid (awvalid[c]), \
  .mem``c``_awready (awready[c]), \
  .mem``c``_wdata   (wdata[c]),   \
  .mem``c``_wstrb   (wstrb[c]),   \
  .mem``c``_wlast   (wlast[c]),   \
  .mem``c``_wvalid  (wvalid[c]),  \
  .mem``c``_wready  (wready[c]),  \
  .mem``c``_bid     (bid[c]),     \
  .mem``c``_bresp   (bresp[c]),   \
  .mem``c``_bvalid  (bvalid[c]),  \
  .mem``c``_bready  (bready[c]),  \
  .mem``c``_arid    (arid[c]),    \
  .mem``c``_araddr  (araddr[c]),  \
  .mem``c``_arlen   (arlen[c]),   \
  .mem``c``_arvalid (arvalid[c]), \
  .mem``c``_arready (arready[c]), \
  .mem``c``_rid     (rid[c]),     \
  .mem``c``_rdata   (rdata[c]),   \
  .mem``c``_rresp   (rresp[c]),   \
  .mem``c``_rlast   (rlast[c]),   \
  .mem``c``_rvalid  (rvalid[c]),  \
  .mem``c``_rready  (rready[c]),

spgemm_tile u_tile (
  .clk           (clk),
  .hclk          (hclk),
  .rst_n         (rst_n),
  .hresetn       (hresetn),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out),
  `TILE_CHANNEL(0)
  `TILE_CHANNEL(1)
  `TILE_CHANNEL(2)
  `TILE_CHANNEL(3)
  .link_w_in     (link_w_in),
  .link_e_out    (link_e_out),
  .link_e_in     (link_e_in),
  .link_w_out    (link_w_out),
  .ahb_hsel      (ahb_hsel),
  .ahb_haddr     (ahb_haddr),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_hsize     (ahb_hsize),
  .ahb_hwdata    (ahb_hwdata),
  .ahb_hready    (ahb_hready),
  .ahb_hreadyout (ahb_hreadyout),
  .ahb_hresp     (ahb_hresp),
  .ahb_hrdata    (ahb_hrdata),
  .irq           (irq)
);

`undef TILE_CHANNEL
