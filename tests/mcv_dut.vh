  // RST_N_START, SCAN_START and IDLE_DATA are set by the testbench
  reg          core_clk = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          core_rst_n = RST_N_START;
  reg          cfg_rst_n = RST_N_START;
  reg          ing_valid = 1'b0;
  reg  [255:0] ing_data = {256{IDLE_DATA}};
  reg  [31:0]  ing_keep = {32{IDLE_DATA}};
  reg  [47:0]  ing_user = {48{IDLE_DATA}};
  reg          axil_awvalid = 1'b0;
  reg  [11:0]  axil_awaddr = {12{IDLE_DATA}};
  reg          axil_wvalid = 1'b0;
  reg  [31:0]  axil_wdata = {32{IDLE_DATA}};
  reg  [3:0]   axil_wstrb = {4{IDLE_DATA}};
  reg          axil_bready = 1'b1;
  reg          axil_arvalid = 1'b0;
  reg  [11:0]  axil_araddr = {12{IDLE_DATA}};
  reg          axil_rready = 1'b1;
  reg          scan_en = SCAN_START;
  reg          test_mode = SCAN_START;
  reg  [15:0]  scan_in = 16'b0;
  reg          bist_mode = 1'b0;

  wire         crd_return;
  wire         egr_valid;
  wire [255:0] egr_data;
  wire [31:0]  egr_keep;
  wire [47:0]  egr_user;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire         irq;
  wire [15:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  mcv dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_keep     (ing_keep),
    .ing_user     (ing_user),
    .crd_return   (crd_return),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_keep     (egr_keep),
    .egr_user     (egr_user),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_mode    (bist_mode),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );
