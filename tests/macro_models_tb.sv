`timescale 1ns / 1ps

module macro_models_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  int           failures = 0;

  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  logic [127:0] ram_rdata;

  logic         rf_ren = 1'b0;
  logic [6:0]   rf_raddr = '0;
  logic [63:0]  rf_rdata;
  logic         rf_wen = 1'b0;
  logic [6:0]   rf_waddr = '0;
  logic [63:0]  rf_wdata = '0;
  logic [63:0]  rf_wmask = '0;

  logic [127:0] ram_image [256];
  logic [63:0]  rf_image [128];

  always #0.5 clk = ~clk;

  mdm_sram_256x128 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  mdm_rf_128x64 u_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (rf_ren),
    .raddr   (rf_raddr),
    .rdata   (rf_rdata),
    .wen     (rf_wen),
    .waddr   (rf_waddr),
    .wdata   (rf_wdata),
    .wmask   (rf_wmask)
  );

  task automatic ram_write(input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    ram_ce    = 1'b1;
    ram_we    = 1'b1;
    ram_addr  = addr;
    ram_wdata = data;
    @(negedge clk);
    ram_ce = 1'b0;
    ram_we = 1'b0;
    if (!scan_en) begin
      ram_image[addr] = data;
    end
  endtask

  task automatic ram_check(input logic [7:0] addr, input string what);
    @(negedge clk);
    ram_ce   = 1'b1;
    ram_we   = 1'b0;
    ram_addr = addr;
    @(negedge clk);
    ram_ce = 1'b0;
    if (ram_rdata !== ram_image[addr]) begin
      $display("FAIL %s: sram word %0d reads %h, expected %h", what, addr, ram_rdata, ram_image[addr]);
      failures++;
    end
  endtask

  task automatic rf_write(input logic [6:0] addr, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    rf_wen   = 1'b1;
    rf_waddr = addr;
    rf_wdata = data;
    rf_wmask = mask;
    @(negedge clk);
    rf_wen = 1'b0;
    if (!scan_en) begin
      rf_image[addr] = (rf_image[addr] & ~mask) | (data & mask);
    end
  endtask

  task automatic rf_check(input logic [6:0] addr, input string what);
    @(negedge clk);
    rf_ren   = 1'b1;
    rf_raddr = addr;
    @(negedge clk);
    rf_ren = 1'b0;
    if (rf_rdata !== rf_image[addr]) begin
      $display("FAIL %s: register file word %0d reads %h, expected %h", what, addr, rf_rdata, rf_image[addr]);
      failures++;
    end
  endtask

  initial begin
    logic [127:0] held;

    // zero over ones
    ram_write(8'd5, {128{1'b1}});
    ram_check(8'd5, "ones");
    ram_write(8'd5, 128'd0);
    ram_check(8'd5, "zero over ones");
    rf_write(7'd9, {64{1'b1}}, {64{1'b1}});
    rf_check(7'd9, "ones");
    rf_write(7'd9, 64'd0, {64{1'b1}});
    rf_check(7'd9, "zero over ones");

    // masked write, one 16-bit slot at a time
    rf_write(7'd9, {64{1'b1}}, {64{1'b1}});
    rf_write(7'd9, 64'd0, 64'h0000_0000_FFFF_0000);
    rf_check(7'd9, "masked slot 1");
    rf_write(7'd9, 64'h1234_5678_9ABC_DEF0, 64'hFFFF_0000_0000_0000);
    rf_check(7'd9, "masked slot 3");

    // every word, random data
    for (int i = 0; i < 256; i++) begin
      ram_write(8'(i), {$urandom, $urandom, $urandom, $urandom});
    end
    for (int i = 0; i < 128; i++) begin
      rf_write(7'(i), {$urandom, $urandom}, {64{1'b1}});
    end
    for (int i = 0; i < 512; i++) begin
      ram_write(8'($urandom), {$urandom, $urandom, $urandom, $urandom});
      rf_write(7'($urandom), {$urandom, $urandom}, {$urandom, $urandom});
    end
    for (int i = 0; i < 256; i++) begin
      ram_check(8'(i), "random");
    end
    for (int i = 0; i < 128; i++) begin
      rf_check(7'(i), "random");
    end

    // read data is held until the next read
    ram_check(8'd17, "before hold");
    held = ram_rdata;
    ram_write(8'd18, ~ram_image[8'd18]);
    repeat (3) @(negedge clk);
    if (ram_rdata !== held) begin
      $display("FAIL sram read data changed without a read");
      failures++;
    end

    // no write while scan_en is high
    scan_en = 1'b1;
    ram_write(8'd40, ~ram_image[8'd40]);
    rf_write(7'd40, ~rf_image[7'd40], {64{1'b1}});
    scan_en = 1'b0;
    ram_check(8'd40, "scan_en held");
    rf_check(7'd40, "scan_en held");

    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

endmodule
