`timescale 1ns/1ps

module hrm_sram_check_tb;

  localparam real PERIOD = 1.0;

  int cycles_total = 100000;

  logic clk = 1'b1;
  logic scan_en = 1'b0;
  logic [1:0] read_enable = 2'b00;
  logic [1:0] write_enable = 2'b00;
  logic [5:0] read_address = 6'd0;
  logic [5:0] write_address = 6'd0;
  logic [63:0] write_data = 64'd0;

  wire [63:0] gated_data [2];
  wire [63:0] plain_data [2];

  // gated wrapper and ungated register file, one pair for each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    hrm_sram u_gated (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable[bank]),
      .read_address(read_address),
      .read_data(gated_data[bank]),
      .write_enable(write_enable[bank]),
      .write_address(write_address),
      .write_data(write_data)
    );

    fakeregfile_64x64 u_plain (
      .rclk(clk),
      .wclk(clk),
      .ren_in(read_enable[bank]),
      .wen_in(write_enable[bank]),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in({64{1'b1}}),
      .rdata_out(plain_data[bank])
    );
  end

  // clock, starting high so that the gate latches load at the first falling edge
  always #(PERIOD / 2.0) clk = !clk;

  // counters
  int failures = 0;
  int paired_failures = 0;
  bit paired_drive = 1'b0;
  int compared = 0;
  int closed_reads = 0;
  int closed_writes = 0;
  int unknown_reads = 0;
  int scan_cycles = 0;
  int driven = 0;
  int final_unknown = 0;

  // read data of both banks, judged at each falling edge
  always @(negedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      compared++;
      if (gated_data[bank] !== plain_data[bank]) begin
        failures++;
        if (paired_drive)
          paired_failures++;
        if (failures <= 10)
          $display("mismatch at %t bank %0d: gated %h ungated %h", $realtime, bank, gated_data[bank], plain_data[bank]);
      end
      if ($isunknown(plain_data[bank]))
        unknown_reads++;
    end
  end

  // one cycle of inputs, applied just after the rising edge as the pipeline's registers do, so that the gate latches
  // must hold through the high phase
  task automatic drive(bit scan, logic [1:0] reads, logic [1:0] writes, logic [5:0] raddr, logic [5:0] waddr,
                       logic [63:0] data);
    @(posedge clk);
    #(PERIOD / 8.0);
    scan_en = scan;
    read_enable = reads;
    write_enable = writes;
    read_address = raddr;
    write_address = waddr;
    write_data = data;
    driven++;
    if (scan)
      scan_cycles++;
    else begin
      closed_reads += 2 - $countones(reads);
      closed_writes += 2 - $countones(writes);
    end
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // A segment holds its mode for a few hundred cycles: pair drive as in hrm_pipe, or fully random enables; scan_en
  // high in about one segment of five, and a narrow address range in some, so that reads hit the address written.
  task automatic segment();
    int length = $urandom_range(50, 500);
    bit paired = chance(60);
    bit scan = chance(20);
    int read_percent = $urandom_range(10, 95);
    int write_percent = $urandom_range(10, 95);
    logic [5:0] address_mask = chance(30) ? 6'h03 : 6'h3f;
    paired_drive = paired;
    repeat (length) begin
      logic [1:0] reads;
      logic [1:0] writes;
      logic [6:0] read_pair = $urandom;
      logic [6:0] write_pair = $urandom;
      if (paired) begin
        reads = chance(read_percent) ? (read_pair[6] ? 2'b10 : 2'b01) : 2'b00;
        writes = chance(write_percent) ? (write_pair[6] ? 2'b10 : 2'b01) : 2'b00;
      end else begin
        reads = {chance(read_percent), chance(read_percent)};
        writes = {chance(write_percent), chance(write_percent)};
      end
      drive(scan, reads, writes, read_pair[5:0] & address_mask, write_pair[5:0] & address_mask,
            {$urandom, $urandom});
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles_total));

    // every address of both banks written once
    for (int address = 0; address < 64; address++)
      drive(1'b0, 2'($urandom), 2'b11, 6'($urandom), 6'(address), {$urandom, $urandom});

    while (driven < cycles_total)
      segment();

    paired_drive = 1'b0;

    // contents of both banks, read back address by address with nothing written
    for (int address = 0; address < 64; address++) begin
      drive(1'b0, 2'b11, 2'b00, 6'(address), 6'd0, 64'd0);
      @(posedge clk);
      #(PERIOD / 8.0);
      for (int bank = 0; bank < 2; bank++)
        if ($isunknown(plain_data[bank]))
          final_unknown++;
    end
    drive(1'b0, 2'b00, 2'b00, 6'd0, 6'd0, 64'd0);
    @(negedge clk);

    $display("compared %0d reads, gates closed on %0d reads and %0d writes, %0d unknown reads, %0d cycles in scan",
             compared, closed_reads, closed_writes, unknown_reads, scan_cycles);
    if (final_unknown != 0)
      $display("%0d addresses read back unknown", final_unknown);
    if (unknown_reads == 0 || closed_reads == 0 || closed_writes == 0 || scan_cycles == 0)
      $display("a case went unexercised");
    if (failures == 0 && final_unknown == 0 && unknown_reads != 0 && closed_reads != 0 && closed_writes != 0 &&
        scan_cycles != 0)
      $display("WRAPPER CHECK PASS");
    else begin
      $display("WRAPPER CHECK FAIL: %0d mismatches, %0d of them in pair drive", failures, paired_failures);
      $error("wrapper check failed");
    end
    $finish;
  end

endmodule
