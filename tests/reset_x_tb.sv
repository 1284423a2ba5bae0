`timescale 1ns / 1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 28
`endif

module reset_x_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int DEV_RESET_CYCLES = 256;
  localparam int BS_RESET_CYCLES = 64;
  localparam int P_RESET_CYCLES = 8;

  localparam logic [3:0] OP_ACT = 4'h1;
  localparam logic [3:0] OP_PRE = 4'h2;
  localparam logic [3:0] OP_RD = 4'h3;
  localparam logic [3:0] OP_WR = 4'h4;

  logic ck_dev = 1'b0;
  logic ck_bs = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dev_n = 1'b0;
  logic rst_bs_n = 1'b0;
  logic presetn = 1'b0;

  logic [23:0] phy_cmd = '0;
  logic [127:0] phy_wdata = '0;
  logic [15:0] phy_wcrc = '0;
  logic [127:0] phy_rdata;
  logic [15:0] phy_rcrc;
  logic [1:0] phy_rsev;
  logic [CHAINS-1:0] scan_out;

  logic bl_req_valid;
  logic bl_req_write;
  logic [31:0] bl_req_row;
  logic bl_req_ready = 1'b0;
  logic bl_wb_valid;
  logic [255:0] bl_wb_data;
  logic [1:0] bl_wb_sev;
  logic bl_wb_ready = 1'b0;
  logic bl_fill_valid = 1'b0;
  logic [255:0] bl_fill_data = '0;
  logic [1:0] bl_fill_sev = '0;
  logic bl_fill_ready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  always #0.4445 ck_dev = ~ck_dev;
  always #0.5 ck_bs = ~ck_bs;
  always #5 pclk = ~pclk;

  pickaxe_mdm dut (
    .ck_dev        (ck_dev),
    .ck_bs         (ck_bs),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .rst_dev_n     (rst_dev_n),
    .rst_bs_n      (rst_bs_n),
    .presetn       (presetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .test_occ_sel  (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .phy_cmd       (phy_cmd),
    .phy_wdata     (phy_wdata),
    .phy_wcrc      (phy_wcrc),
    .phy_rdata     (phy_rdata),
    .phy_rcrc      (phy_rcrc),
    .phy_rsev      (phy_rsev),
    .bl_req_valid  (bl_req_valid),
    .bl_req_write  (bl_req_write),
    .bl_req_row    (bl_req_row),
    .bl_req_ready  (bl_req_ready),
    .bl_wb_valid   (bl_wb_valid),
    .bl_wb_data    (bl_wb_data),
    .bl_wb_sev     (bl_wb_sev),
    .bl_wb_ready   (bl_wb_ready),
    .bl_fill_valid (bl_fill_valid),
    .bl_fill_data  (bl_fill_data),
    .bl_fill_sev   (bl_fill_sev),
    .bl_fill_ready (bl_fill_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (4'hF),
    .apb_pprot     (3'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // checks per domain
  // a domain is checked from the cycle in which its first reset has lasted
  // its minimum length, while the pin may still be low
  bit check_dev = 1'b0;
  bit check_bs = 1'b0;
  bit check_p = 1'b0;
  string phase = "reset";
  int checked = 0;
  int unknown = 0;

  function automatic void report(string name, logic [255:0] value, string clock);
    unknown++;
    if (unknown <= 20) begin
      $display("unknown %s = %0h at %0t ps, %s cycle, phase %s", name, value, $time, clock, phase);
    end
  endfunction

  int read_beats = 0;
  int fills_taken = 0;
  int write_backs = 0;

  always @(negedge ck_dev) begin
    if (phy_rdata !== '0 && !$isunknown(phy_rdata)) begin
      read_beats++;
    end
    if (check_dev) begin
      checked++;
      if ($isunknown(phy_rsev)) report("phy_rsev", 256'(phy_rsev), "ck_dev");
      if ($isunknown(phy_rcrc)) report("phy_rcrc", 256'(phy_rcrc), "ck_dev");
      if ($isunknown(phy_rdata)) report("phy_rdata", 256'(phy_rdata), "ck_dev");
      if ($isunknown(scan_out)) report("scan_out", 256'(scan_out), "ck_dev");
    end
  end

  always @(negedge ck_bs) begin
    if (check_bs) begin
      checked++;
      if ($isunknown(bl_req_valid)) report("bl_req_valid", 256'(bl_req_valid), "ck_bs");
      if ($isunknown(bl_req_write)) report("bl_req_write", 256'(bl_req_write), "ck_bs");
      if ($isunknown(bl_wb_valid)) report("bl_wb_valid", 256'(bl_wb_valid), "ck_bs");
      if ($isunknown(bl_fill_ready)) report("bl_fill_ready", 256'(bl_fill_ready), "ck_bs");
      if (bl_req_valid === 1'b1 && $isunknown(bl_req_row)) begin
        report("bl_req_row", 256'(bl_req_row), "ck_bs");
      end
      if (bl_wb_valid === 1'b1 && $isunknown(bl_wb_sev)) begin
        report("bl_wb_sev", 256'(bl_wb_sev), "ck_bs");
      end
      if (bl_wb_valid === 1'b1 && $isunknown(bl_wb_data)) begin
        report("bl_wb_data", bl_wb_data, "ck_bs");
      end
    end
  end

  always @(negedge pclk) begin
    if (check_p) begin
      checked++;
      if ($isunknown(apb_pready)) report("apb_pready", 256'(apb_pready), "pclk");
      if ($isunknown(apb_pslverr)) report("apb_pslverr", 256'(apb_pslverr), "pclk");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) begin
        report("apb_prdata", 256'(apb_prdata), "pclk");
      end
    end
  end

  // backing store
  // every request is taken at once and a fill is answered with 64 beats of
  // a fixed pattern. its own reset follows rst_bs_n
  int fill_beats = 0;

  always @(posedge ck_bs) begin
    if (!rst_bs_n) begin
      bl_req_ready <= 1'b0;
      bl_wb_ready <= 1'b0;
      bl_fill_valid <= 1'b0;
      fill_beats = 0;
    end else begin
      bl_req_ready <= 1'b1;
      bl_wb_ready <= 1'b1;
      if (bl_req_valid && bl_req_ready && !bl_req_write) begin
        fill_beats += 64;
      end
      if (bl_wb_valid && bl_wb_ready) begin
        write_backs++;
      end
      if (bl_fill_valid && bl_fill_ready) begin
        fill_beats--;
        fills_taken++;
        bl_fill_data <= {8{bl_fill_data[31:0] + 32'h9E37_79B9}};
      end
      bl_fill_valid <= fill_beats > 0;
    end
  end

  task automatic command(logic [3:0] opcode, logic [3:0] bank, logic [15:0] field);
    @(negedge ck_dev);
    phy_cmd = {opcode, bank, field};
    @(negedge ck_dev);
    phy_cmd = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge ck_dev);
  endtask

  logic [31:0] read_data;

  task automatic apb(logic write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64 && presetn);
    if (waited == 64) begin
      $display("error APB access to %h never completed", address);
      unknown++;
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic hold_reset(string name, int cycles);
    phase = {name, " alone"};
    if (name == "rst_dev_n") begin
      @(negedge ck_dev) rst_dev_n = 1'b0;
      repeat (cycles) @(posedge ck_dev);
      @(negedge ck_dev) rst_dev_n = 1'b1;
    end else if (name == "rst_bs_n") begin
      @(negedge ck_bs) rst_bs_n = 1'b0;
      repeat (cycles) @(posedge ck_bs);
      @(negedge ck_bs) rst_bs_n = 1'b1;
    end else begin
      @(negedge pclk) presetn = 1'b0;
      repeat (cycles) @(posedge pclk);
      @(negedge pclk) presetn = 1'b1;
    end
    phase = {"after ", name};
  endtask

  initial begin
    fork
      begin
        repeat (DEV_RESET_CYCLES) @(posedge ck_dev);
        check_dev = 1'b1;
        @(negedge ck_dev) rst_dev_n = 1'b1;
      end
      begin
        repeat (BS_RESET_CYCLES) @(posedge ck_bs);
        check_bs = 1'b1;
        @(negedge ck_bs) rst_bs_n = 1'b1;
      end
      begin
        repeat (P_RESET_CYCLES) @(posedge pclk);
        check_p = 1'b1;
        @(negedge pclk) presetn = 1'b1;
      end
    join
    phase = "after reset";
    $display("phase reset: every reset held for its minimum length");

    // traffic after the first reset
    idle(8);
    apb(1'b0, 12'h000, 32'h0);
    apb(1'b1, 12'h004, 32'h0000_040C);
    apb(1'b0, 12'h004, 32'h0);
    command(OP_ACT, 4'd0, 16'h1234);
    idle(260);
    command(OP_RD, 4'd0, 16'd5);
    idle(2);
    command(OP_WR, 4'd0, 16'd6);
    idle(4);
    phy_wdata = {4{32'h0123_4567}};
    idle(2);
    phy_wdata = '0;
    idle(20);
    command(OP_RD, 4'd0, 16'd6);
    idle(30);
    command(OP_PRE, 4'd0, 16'd0);
    idle(40);
    apb(1'b0, 12'h04C, 32'h0);
    $display("phase traffic: %0d checks, CNT_WCRC %0h", checked, read_data);

    // ck_bs reset alone, during a fill
    command(OP_ACT, 4'd1, 16'h0007);
    idle(40);
    hold_reset("rst_bs_n", BS_RESET_CYCLES);
    command(OP_RD, 4'd1, 16'd0);
    idle(40);
    command(OP_PRE, 4'd1, 16'd0);
    idle(20);
    $display("phase rst_bs_n alone: %0d checks", checked);

    // ck_dev reset alone, during a fill, and an ACT in the first cycle after it
    command(OP_ACT, 4'd2, 16'h0022);
    idle(40);
    hold_reset("rst_dev_n", DEV_RESET_CYCLES);
    @(posedge ck_dev);
    @(posedge ck_dev);
    command(OP_ACT, 4'd3, 16'h0033);
    idle(260);
    command(OP_RD, 4'd3, 16'd9);
    idle(40);
    $display("phase rst_dev_n alone: %0d checks", checked);

    // pclk reset alone, with an access in flight
    fork
      apb(1'b0, 12'h020, 32'h0);
      begin
        @(posedge apb_penable);
        hold_reset("presetn", P_RESET_CYCLES);
      end
    join
    repeat (3) @(posedge pclk);
    apb(1'b0, 12'h000, 32'h0);
    apb(1'b0, 12'h024, 32'h0);
    idle(200);
    $display("phase presetn alone: %0d checks", checked);

    $display("phase end: %0d unknown values in %0d checks, %0d fill beats, %0d write-back beats, %0d read beats",
             unknown, checked, fills_taken, write_backs, read_beats);
    if (fills_taken < 64 || read_beats == 0) begin
      $display("error the traffic reached no fill or no read");
      unknown++;
    end
    if (unknown == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

  initial begin
    #(50us);
    $display("error watchdog");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
