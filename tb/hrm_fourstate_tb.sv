`timescale 1ns/1ps

module hrm_fourstate_tb;

  localparam real PERIOD = 1.176;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] upd_valid = 4'd0;
  logic [3:0] upd_release = 4'bx;
  logic [3:0][3:0] upd_port = 'x;
  logic [3:0][2:0] upd_prio = 'x;
  logic [3:0][13:0] upd_bytes = 'x;
  logic s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = 'x;
  logic s_axi_rready = 1'b1;

  wire [3:0] adm_valid;
  wire [3:0] adm_admit;
  wire [3:0] pause_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;

  hrm dut (
    .upd0_valid(upd_valid[0]), .upd0_release(upd_release[0]), .upd0_port(upd_port[0]), .upd0_prio(upd_prio[0]), .upd0_bytes(upd_bytes[0]),
    .upd1_valid(upd_valid[1]), .upd1_release(upd_release[1]), .upd1_port(upd_port[1]), .upd1_prio(upd_prio[1]), .upd1_bytes(upd_bytes[1]),
    .upd2_valid(upd_valid[2]), .upd2_release(upd_release[2]), .upd2_port(upd_port[2]), .upd2_prio(upd_prio[2]), .upd2_bytes(upd_bytes[2]),
    .upd3_valid(upd_valid[3]), .upd3_release(upd_release[3]), .upd3_port(upd_port[3]), .upd3_prio(upd_prio[3]), .upd3_bytes(upd_bytes[3]),
    .adm0_valid(adm_valid[0]), .adm0_admit(adm_admit[0]), .adm0_pool(),
    .pause0_valid(pause_valid[0]), .pause0_port(), .pause0_xoff(), .pause0_quanta(),
    .adm1_valid(adm_valid[1]), .adm1_admit(adm_admit[1]), .adm1_pool(),
    .pause1_valid(pause_valid[1]), .pause1_port(), .pause1_xoff(), .pause1_quanta(),
    .adm2_valid(adm_valid[2]), .adm2_admit(adm_admit[2]), .adm2_pool(),
    .pause2_valid(pause_valid[2]), .pause2_port(), .pause2_xoff(), .pause2_quanta(),
    .adm3_valid(adm_valid[3]), .adm3_admit(adm_admit[3]), .adm3_pool(),
    .pause3_valid(pause_valid[3]), .pause3_port(), .pause3_xoff(), .pause3_quanta(),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(), .s_axi_rresp(),
    .clk(clk), .rst_n(rst_n), .axi_clk(axi_clk), .axi_rst_n(axi_rst_n),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out()
  );

  // clocks
  always begin
    #(PERIOD / 2.0);
    clk = 1'b1;
    axi_clk = !axi_clk;
    #(PERIOD / 2.0);
    clk = 1'b0;
  end

  // control outputs, judged at every falling edge once both resets have acted
  bit checking = 1'b0;
  int failures = 0;

  always @(negedge clk)
    if (checking && $isunknown({adm_valid, adm_admit, pause_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      $display("FOURSTATE FAIL at %t: adm_valid %b adm_admit %b pause_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
               $realtime, adm_valid, adm_admit, pause_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      failures++;
    end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(PERIOD / 8.0);
  endtask

  // one enqueue of a known pair on every pipeline
  task automatic enqueue(int port);
    upd_valid = 4'hf;
    upd_release = 4'h0;
    for (int p = 0; p < 4; p++) begin
      upd_port[p] = 4'(port);
      upd_prio[p] = 3'(p);
      upd_bytes[p] = 14'd1500;
    end
    cycles(1);
    upd_valid = 4'h0;
    upd_release = 'x;
    upd_port = 'x;
    upd_prio = 'x;
    upd_bytes = 'x;
  endtask

  // one AXI write and one read of a pair counter
  task automatic axi_access(logic [15:0] address, logic [31:0] data);
    @(posedge axi_clk);
    #(PERIOD / 8.0);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    do @(posedge axi_clk); while (!s_axi_awready);
    #(PERIOD / 8.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h2000;
    do @(posedge axi_clk); while (!s_axi_arready);
    #(PERIOD / 8.0);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
  endtask

  initial begin
    // both resets from an unknown start
    cycles(6);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    cycles(20);
    axi_access(16'h0010, 32'h0010_0000);
    enqueue(0);
    cycles(20);

    // core reset alone, mid-traffic
    enqueue(3);
    rst_n = 1'b0;
    cycles(1);
    rst_n = 1'b1;
    enqueue(5);
    cycles(20);

    // AXI reset alone, mid-traffic
    enqueue(7);
    axi_rst_n = 1'b0;
    cycles(2);
    axi_rst_n = 1'b1;
    axi_access(16'h0014, 32'h0000_1000);
    enqueue(9);
    cycles(30);

    if (failures != 0)
      $error("FOURSTATE FAIL: %0d cycles with an unknown control output", failures);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 2000.0);
    $error("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
