interface hrm_tb_bus;

  // clocks, resets and scan
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // update inputs
  logic [3:0] upd_valid;
  logic [3:0] upd_release;
  logic [3:0][3:0] upd_port;
  logic [3:0][2:0] upd_prio;
  logic [3:0][13:0] upd_bytes;

  // admits and pauses
  logic [3:0] adm_valid;
  logic [3:0] adm_admit;
  logic [3:0][1:0] adm_pool;
  logic [3:0] pause_valid;
  logic [3:0][3:0] pause_port;
  logic [3:0][7:0] pause_xoff;
  logic [3:0][15:0] pause_quanta;

  // AXI4-Lite
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

endinterface
