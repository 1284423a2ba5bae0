`timescale 1ns/1ps

module pickaxe_mdm_bank_rules_tb;

  localparam int SCAN_CHAINS = 28;
  localparam int COLUMNS = 64;
  localparam int DEV_RESET_CYCLES = 256;
  localparam int BS_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int READ_LATENCY = 8;
  localparam int CHANNEL_LIMIT = 1023;
  localparam int TRANSFER_CYCLES = 4000;
  localparam int QUIET_CYCLES = 400;
  localparam int PROBE_MARGIN = 128;

  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_ACT = 4'h1;
  localparam logic [3:0] OP_PRE = 4'h2;
  localparam logic [3:0] OP_RD = 4'h3;
  localparam logic [3:0] OP_WR = 4'h4;

  localparam logic [11:0] REG_LATENCY = 12'h004;
  localparam logic [11:0] REG_TIMING0 = 12'h008;
  localparam logic [11:0] REG_TIMING1 = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_VIOL = 12'h024;
  localparam logic [11:0] REG_CNT_WCRC = 12'h04C;
  localparam logic [11:0] REG_CNT_VIOL = 12'h050;

  localparam logic [31:0] VIOL_CHANNEL = 32'h0000_0200;
  localparam logic [31:0] VIOL_ALL = 32'h0000_07FF;

  localparam logic [1:0] SEV_CLEAN = 2'b00;

  localparam int LINK_IDLE = 0;
  localparam int LINK_FILL = 1;
  localparam int LINK_WRITEBACK = 2;

  class transfer;
    bit write = 1'b0;
    logic [31:0] row = '0;
    bit checked = 1'b1;
    bit mismatch = 1'b0;
    int taken = 0;
    bit done = 1'b0;
    logic [255:0] beats [COLUMNS];
  endclass

  // clocks
  logic ck_dev = 1'b0;
  logic ck_bs = 1'b0;
  logic pclk = 1'b0;
  real dev_period = 0.889;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", dev_period)) begin
      dev_period = 0.889;
    end
    period_ps = $rtoi(dev_period * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      ck_dev = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      ck_dev = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #0.5 ck_bs = ~ck_bs;
    end
  end

  initial begin
    #1.3;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // design
  logic rst_dev_n = 1'b0;
  logic rst_bs_n = 1'b0;
  logic presetn = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [23:0] phy_cmd = '0;
  logic [127:0] phy_wdata = '0;
  logic [15:0] phy_wcrc = '0;
  logic [127:0] phy_rdata;
  logic [15:0] phy_rcrc;
  logic [1:0] phy_rsev;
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
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  pickaxe_mdm dut (
    .ck_dev(ck_dev),
    .ck_bs(ck_bs),
    .pclk(pclk),
    .scan_clk(1'b0),
    .rst_dev_n(rst_dev_n),
    .rst_bs_n(rst_bs_n),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .test_occ_sel(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .phy_cmd(phy_cmd),
    .phy_wdata(phy_wdata),
    .phy_wcrc(phy_wcrc),
    .phy_rdata(phy_rdata),
    .phy_rcrc(phy_rcrc),
    .phy_rsev(phy_rsev),
    .bl_req_valid(bl_req_valid),
    .bl_req_write(bl_req_write),
    .bl_req_row(bl_req_row),
    .bl_req_ready(bl_req_ready),
    .bl_wb_valid(bl_wb_valid),
    .bl_wb_data(bl_wb_data),
    .bl_wb_sev(bl_wb_sev),
    .bl_wb_ready(bl_wb_ready),
    .bl_fill_valid(bl_fill_valid),
    .bl_fill_data(bl_fill_data),
    .bl_fill_sev(bl_fill_sev),
    .bl_fill_ready(bl_fill_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(3'b000),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // failures
  int failures = 0;
  string test_name = "pre_at_commit";
  string step = "reset";

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s: %s (%0.3f ns)", step, message, $realtime);
    if (failures >= 20) begin
      finish_run();
    end
  endfunction

  // a ternary of two string literals pads the shorter, so a function picks the text
  function automatic string choose(bit condition, string chosen, string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  initial begin : watchdog
    #40000.0;
    fail("watchdog expired");
    finish_run();
  end

  // crc and data words
  function automatic logic [15:0] crc16(logic [255:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 255; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] pattern_word(logic [31:0] row, int column);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = mix(row ^ mix(32'(column * 8 + i) ^ 32'h9E37_79B9));
    end
    return data;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = $urandom();
    end
    return data;
  endfunction

  function automatic logic [31:0] row_address(int bank, logic [15:0] row);
    return {12'h000, 4'(bank), row};
  endfunction

  // row contents that the device must hold and write back
  logic [255:0] truth [logic [37:0]];

  function automatic logic [255:0] row_data(logic [31:0] row, int column);
    if (truth.exists({row, 6'(column)})) begin
      return truth[{row, 6'(column)}];
    end
    return pattern_word(row, column);
  endfunction

  // backing store
  bit store_on = 1'b0;
  logic [257:0] store [logic [37:0]];
  int link_state = LINK_IDLE;
  transfer active = null;
  transfer expected [$];
  int transfers_done = 0;

  function automatic logic [257:0] store_beat(logic [31:0] row, int column);
    if (store.exists({row, 6'(column)})) begin
      return store[{row, 6'(column)}];
    end
    return {SEV_CLEAN, pattern_word(row, column)};
  endfunction

  function automatic string describe(bit write, logic [31:0] row);
    if (write) begin
      return $sformatf("write-back of row %h", row);
    end
    return $sformatf("fill of row %h", row);
  endfunction

  function automatic void expect_fill(logic [31:0] row);
    transfer entry;
    entry = new();
    entry.write = 1'b0;
    entry.row = row;
    expected.push_back(entry);
  endfunction

  function automatic void expect_writeback(logic [31:0] row);
    transfer entry;
    entry = new();
    entry.write = 1'b1;
    entry.row = row;
    for (int c = 0; c < COLUMNS; c++) begin
      entry.beats[c] = row_data(row, c);
    end
    expected.push_back(entry);
  endfunction

  function automatic void accept_request(logic write, logic [31:0] row);
    transfer entry;
    if (expected.size() > 0 && expected[0].write == write && expected[0].row == row) begin
      entry = expected.pop_front();
    end else begin
      if (expected.size() > 0) begin
        fail($sformatf("request for the %s, expected the %s", describe(write, row),
                       describe(expected[0].write, expected[0].row)));
      end else begin
        fail($sformatf("request for the %s, expected none", describe(write, row)));
      end
      entry = new();
      entry.write = write;
      entry.row = row;
      entry.checked = 1'b0;
    end
    entry.taken = 0;
    active = entry;
    link_state = write ? LINK_WRITEBACK : LINK_FILL;
  endfunction

  function automatic void finish_transfer();
    active.done = 1'b1;
    transfers_done++;
    link_state = LINK_IDLE;
  endfunction

  function automatic void take_writeback_beat();
    logic [257:0] beat;
    beat = {bl_wb_sev, bl_wb_data};
    if (active.checked && !active.mismatch && beat != {SEV_CLEAN, active.beats[active.taken]}) begin
      fail($sformatf("%s beat %0d: sev %0d data %h, expected sev 0 data %h", describe(1'b1, active.row), active.taken,
                     bl_wb_sev, bl_wb_data, active.beats[active.taken]));
      active.mismatch = 1'b1;
    end
    store[{active.row, 6'(active.taken)}] = beat;
    active.taken++;
    if (active.taken == COLUMNS) begin
      finish_transfer();
    end
  endfunction

  // the store answers at the falling edge, where the link outputs hold until the next rising edge
  always @(negedge ck_bs) begin
    logic [257:0] beat;
    if (!store_on || !rst_bs_n) begin
      link_state = LINK_IDLE;
      bl_req_ready = 1'b0;
      bl_wb_ready = 1'b0;
      bl_fill_valid = 1'b0;
    end else begin
      bl_fill_valid = 1'b0;
      bl_wb_ready = 1'b0;
      if (link_state == LINK_FILL) begin
        beat = store_beat(active.row, active.taken);
        bl_fill_valid = 1'b1;
        bl_fill_data = beat[255:0];
        bl_fill_sev = beat[257:256];
        if (bl_fill_ready) begin
          active.taken++;
          if (active.taken == COLUMNS) begin
            finish_transfer();
          end
        end
      end else if (link_state == LINK_WRITEBACK) begin
        bl_wb_ready = 1'b1;
        if (bl_wb_valid) begin
          take_writeback_beat();
        end
      end
      bl_req_ready = link_state == LINK_IDLE;
      if (bl_req_valid && bl_req_ready) begin
        accept_request(bl_req_write, bl_req_row);
      end
    end
  end

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 50) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h answered pslverr", data, address));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, '0, value, error);
    if (error) begin
      fail($sformatf("APB read of %h answered pslverr", address));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if (read_data !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, read_data, value));
    end
  endtask

  // host plan by ck_dev edge
  bit running = 1'b0;
  longint dev_edge = 0;
  int write_latency = 4;
  logic [23:0] command_plan [longint];
  logic [127:0] data_plan [longint];
  logic [15:0] crc_plan [longint];
  logic [145:0] expected_beat [longint];
  string read_label [longint];

  function automatic logic [23:0] command_word(logic [3:0] opcode, int bank, logic [15:0] field);
    return {opcode, 4'(bank), field};
  endfunction

  function automatic void plan_command(longint at_edge, logic [23:0] word);
    if (at_edge <= dev_edge + 1) begin
      fail($sformatf("bench: command %h planned for edge %0d at edge %0d", word, at_edge, dev_edge));
    end
    if (command_plan.exists(at_edge)) begin
      fail($sformatf("bench: two commands planned for edge %0d", at_edge));
    end
    command_plan[at_edge] = word;
  endfunction

  function automatic void plan_act(longint at_edge, int bank, logic [15:0] row);
    plan_command(at_edge, command_word(OP_ACT, bank, row));
    expect_fill(row_address(bank, row));
  endfunction

  function automatic void plan_pre(longint at_edge, int bank);
    plan_command(at_edge, command_word(OP_PRE, bank, 16'($urandom())));
  endfunction

  function automatic void plan_write(longint at_edge, int bank, int column, logic [255:0] data, bit good);
    logic [15:0] crc;
    crc = crc16(data);
    if (!good) begin
      crc = crc ^ 16'h0100;
    end
    plan_command(at_edge, command_word(OP_WR, bank, 16'(column)));
    data_plan[at_edge + write_latency] = data[127:0];
    data_plan[at_edge + write_latency + 1] = data[255:128];
    crc_plan[at_edge + write_latency + 1] = crc;
  endfunction

  function automatic void plan_read(longint at_edge, int bank, int column, logic [255:0] data, string label);
    plan_command(at_edge, command_word(OP_RD, bank, 16'(column)));
    expected_beat[at_edge + READ_LATENCY] = {data[127:0], crc16(data), SEV_CLEAN};
    expected_beat[at_edge + READ_LATENCY + 1] = {data[255:128], 16'h0000, 2'b00};
    read_label[at_edge + READ_LATENCY] = $sformatf("%s, first beat", label);
    read_label[at_edge + READ_LATENCY + 1] = $sformatf("%s, second beat", label);
  endfunction

  function automatic void apply_inputs(longint at_edge);
    phy_cmd = command_word(OP_NOP, 0, 16'($urandom()));
    phy_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    phy_wcrc = 16'($urandom());
    if (command_plan.exists(at_edge)) begin
      phy_cmd = command_plan[at_edge];
      command_plan.delete(at_edge);
    end
    if (data_plan.exists(at_edge)) begin
      phy_wdata = data_plan[at_edge];
      data_plan.delete(at_edge);
    end
    if (crc_plan.exists(at_edge)) begin
      phy_wcrc = crc_plan[at_edge];
      crc_plan.delete(at_edge);
    end
  endfunction

  function automatic void check_read_beat();
    logic [145:0] seen;
    logic [145:0] wanted;
    if (!expected_beat.exists(dev_edge)) begin
      return;
    end
    seen = {phy_rdata, phy_rcrc, phy_rsev};
    wanted = expected_beat[dev_edge];
    if (seen !== wanted) begin
      fail($sformatf("%s: sev %0d crc %h data %h, expected sev %0d crc %h data %h", read_label[dev_edge], seen[1:0],
                     seen[17:2], seen[145:18], wanted[1:0], wanted[17:2], wanted[145:18]));
    end
    expected_beat.delete(dev_edge);
    read_label.delete(dev_edge);
  endfunction

  always @(negedge ck_dev) begin
    if (running) begin
      check_read_beat();
      apply_inputs(dev_edge + 1);
    end
  end

  always @(posedge ck_dev) begin
    dev_edge++;
  end

  task automatic wait_edge(longint target);
    while (dev_edge < target) begin
      @(negedge ck_dev);
    end
  endtask

  task automatic idle(int cycles);
    wait_edge(dev_edge + cycles);
  endtask

  task automatic wait_plan_done();
    longint last;
    last = dev_edge;
    foreach (expected_beat[at_edge]) begin
      if (at_edge > last) begin
        last = at_edge;
      end
    end
    foreach (data_plan[at_edge]) begin
      if (at_edge > last) begin
        last = at_edge;
      end
    end
    foreach (command_plan[at_edge]) begin
      if (at_edge > last) begin
        last = at_edge;
      end
    end
    wait_edge(last + 2);
  endtask

  function automatic longint soon();
    return dev_edge + 4;
  endfunction

  // link waits
  task automatic wait_transfers();
    longint limit;
    limit = dev_edge + TRANSFER_CYCLES;
    while ((expected.size() > 0 || link_state != LINK_IDLE) && dev_edge < limit) begin
      @(negedge ck_dev);
    end
    if (expected.size() > 0 || link_state != LINK_IDLE) begin
      if (link_state != LINK_IDLE) begin
        fail($sformatf("%s stopped after %0d beats", describe(active.write, active.row), active.taken));
      end
      foreach (expected[i]) begin
        fail($sformatf("the %s never reached the link", describe(expected[i].write, expected[i].row)));
      end
      finish_run();
    end
  endtask

  // a request that nothing expects fails in accept_request
  task automatic wait_quiet();
    wait_transfers();
    idle(QUIET_CYCLES);
    wait_transfers();
  endtask

  task automatic wait_filled(int bank);
    logic [31:0] value;
    wait_transfers();
    repeat (20) begin
      apb_read(REG_STATUS, value);
      if (!value[bank] && value[16 + bank]) begin
        return;
      end
    end
    fail($sformatf("STATUS %h: bank %0d not open and filled", value, bank));
    finish_run();
  endtask

  task automatic open_row(int bank, logic [15:0] row);
    plan_act(soon(), bank, row);
    wait_plan_done();
    wait_filled(bank);
  endtask

  task automatic set_latency(int latency);
    apb_write(REG_LATENCY, {20'h0, 4'(latency), 8'(READ_LATENCY)});
    write_latency = latency;
  endtask

  task automatic clear_flags();
    apb_write(REG_VIOL, VIOL_ALL);
    apb_write(REG_CNT_VIOL, 32'h0);
  endtask

  // reset and start
  task automatic start_up();
    rst_dev_n = 1'b0;
    rst_bs_n = 1'b0;
    presetn = 1'b0;
    #(BS_RESET_CYCLES * 1.0 + 2.0);
    rst_bs_n = 1'b1;
    #(APB_RESET_CYCLES * 10.0 - BS_RESET_CYCLES * 1.0 + 5.0);
    presetn = 1'b1;
    while ($realtime < DEV_RESET_CYCLES * dev_period + 2.0) begin
      #0.1;
    end
    @(negedge ck_dev);
    rst_dev_n = 1'b1;
    repeat (4) @(posedge ck_dev);

    // the pclk side sees the release through its own synchroniser
    repeat (6) @(posedge pclk);
    @(negedge ck_dev);
    store_on = 1'b1;
    running = 1'b1;
    idle(4);
    apb_write(REG_TIMING0, 32'h0);
    apb_write(REG_TIMING1, 32'h0);
    set_latency(4);
    clear_flags();
  endtask

  // good write, then PRE of the bank at a spacing
  logic [15:0] commit_row = 16'h1100;
  int commit_columns [$];

  task automatic write_then_precharge(int spacing, bit failing_second, int column);
    logic [255:0] data;
    longint at_edge;
    logic [31:0] row;
    row = row_address(0, commit_row);
    data = random_word();
    at_edge = soon();
    plan_write(at_edge, 0, column, data, 1'b1);
    if (failing_second) begin
      plan_write(at_edge + 2, 0, (column + 1) % COLUMNS, random_word(), 1'b0);
    end
    plan_pre(at_edge + spacing, 0);
    truth[{row, 6'(column)}] = data;
    commit_columns.push_back(column);
    expect_writeback(row);
    wait_plan_done();
    wait_transfers();

    // the row comes back with every write so far
    plan_act(soon(), 0, commit_row);
    wait_plan_done();
    wait_filled(0);
    at_edge = soon();
    foreach (commit_columns[i]) begin
      plan_read(at_edge + 2 * i, 0, commit_columns[i], row_data(row, commit_columns[i]),
                $sformatf("RD col %0d", commit_columns[i]));
    end
    if (failing_second) begin
      plan_read(at_edge + 2 * commit_columns.size(), 0, (column + 1) % COLUMNS, row_data(row, (column + 1) % COLUMNS),
                $sformatf("RD col %0d", (column + 1) % COLUMNS));
    end
    wait_plan_done();
  endtask

  task automatic test_pre_at_commit();
    int latencies [3] = '{2, 5, 8};
    int column;
    column = 5;
    step = "first fill";
    open_row(0, commit_row);
    foreach (latencies[i]) begin
      set_latency(latencies[i]);
      step = $sformatf("WL %0d, PRE at n+WL+3", latencies[i]);
      write_then_precharge(latencies[i] + 3, 1'b0, column);
      column += 3;
      step = $sformatf("WL %0d, failing WR at n+2, PRE at n+WL+3", latencies[i]);
      write_then_precharge(latencies[i] + 3, 1'b1, column);
      column += 3;
    end

    // other spacings
    foreach (latencies[i]) begin
      if (latencies[i] != 8) begin
        set_latency(latencies[i]);
        for (int spacing = 1; spacing <= latencies[i] + 6; spacing++) begin
          step = $sformatf("WL %0d, PRE at n+%0d", latencies[i], spacing);
          write_then_precharge(spacing, 1'b0, column);
          column = (column + 3) % COLUMNS;
        end
      end
    end

    step = "close";
    plan_pre(soon(), 0);
    wait_plan_done();
    wait_quiet();
    apb_expect(REG_VIOL, 32'h0, "no violation");
  endtask

  // two PREs of bank 1 inside one write's window
  task automatic tentative_case(int latency, int second, bit good, int index);
    logic [255:0] data;
    longint at_edge;
    logic [31:0] row_a;
    logic [15:0] row_b;
    logic [15:0] row_c;
    row_a = row_address(1, 16'h1A00);
    row_b = 16'h1B00 + 16'(index);
    row_c = 16'h2C00 + 16'(index);
    step = $sformatf("WL %0d, %s WR, second PRE at n+%0d", latency, choose(good, "good", "failing"), second);
    data = random_word();
    at_edge = soon();
    plan_write(at_edge, 1, 3, data, good);
    plan_pre(at_edge + 1, 1);
    if (good) begin
      truth[{row_a, 6'd3}] = data;
      expect_writeback(row_a);
    end
    plan_act(at_edge + 2, 1, row_b);
    plan_pre(at_edge + second, 1);
    plan_act(at_edge + 40, 2, row_c);
    wait_plan_done();
    wait_filled(2);

    // round trip through the link
    at_edge = soon();
    plan_read(at_edge, 2, 17, row_data(row_address(2, row_c), 17), "RD bank 2 col 17");
    plan_pre(at_edge + 2, 2);
    plan_act(at_edge + 3, 1, 16'h1A00);
    wait_plan_done();
    wait_filled(1);
    at_edge = soon();
    plan_read(at_edge, 1, 3, row_data(row_a, 3), "RD bank 1 col 3");
    plan_read(at_edge + 2, 1, 4, row_data(row_a, 4), "RD bank 1 col 4");
    wait_plan_done();
  endtask

  task automatic test_two_tentative();
    int latencies [2] = '{5, 8};
    int index;
    index = 0;
    step = "first fill";
    open_row(1, 16'h1A00);
    set_latency(5);
    tentative_case(5, 6, 1'b0, index++);
    tentative_case(5, 6, 1'b1, index++);
    foreach (latencies[i]) begin
      set_latency(latencies[i]);
      for (int second = 3; second <= 11; second++) begin
        if (latencies[i] != 5 || second != 6) begin
          tentative_case(latencies[i], second, (second + i) % 2 == 1, index++);
        end
      end
    end
    step = "close";
    plan_pre(soon(), 1);
    wait_plan_done();
    wait_quiet();
    apb_expect(REG_VIOL, 32'h0, "no violation");
  endtask

  // write to row X, then row Y opened in the write's window
  localparam logic [15:0] ROW_X = 16'h6A00;
  localparam logic [15:0] ROW_Y = 16'h6B00;

  task automatic write_and_reopen(longint at_edge, logic [255:0] data, int second_pre);
    logic [31:0] row_x;
    row_x = row_address(6, ROW_X);
    plan_write(at_edge, 6, 9, data, 1'b1);
    plan_pre(at_edge + 1, 6);
    truth[{row_x, 6'd9}] = data;
    expect_writeback(row_x);
    plan_act(at_edge + 2, 6, ROW_Y);
    if (second_pre > 0) begin
      plan_pre(at_edge + second_pre, 6);
    end
  endtask

  task automatic read_rows_back(int bank, logic [15:0] row);
    logic [31:0] address;
    int columns [4] = '{9, 0, 10, 63};
    longint at_edge;
    address = row_address(bank, row);
    at_edge = soon();
    foreach (columns[i]) begin
      plan_read(at_edge + 2 * i, bank, columns[i], row_data(address, columns[i]),
                $sformatf("RD row %h col %0d", row, columns[i]));
    end
    wait_plan_done();
  endtask

  task automatic check_store_untouched(logic [31:0] row);
    for (int c = 0; c < COLUMNS; c++) begin
      if (store_beat(row, c) != {SEV_CLEAN, pattern_word(row, c)}) begin
        fail($sformatf("backing store row %h col %0d changed", row, c));
        return;
      end
    end
  endtask

  task automatic test_late_write();
    int write_back_load;
    int spacings [3] = '{3, 6, 10};
    longint at_edge;
    logic [31:0] count;
    logic [31:0] value;
    set_latency(8);

    step = "PRE of Y after its fill";
    open_row(6, ROW_X);
    write_and_reopen(soon(), random_word(), 0);
    wait_plan_done();
    wait_filled(6);
    read_rows_back(6, ROW_Y);
    plan_pre(soon(), 6);
    wait_plan_done();
    wait_quiet();
    check_store_untouched(row_address(6, ROW_Y));

    step = "PRE of Y at n+24 during its fill";
    open_row(6, ROW_X);
    read_rows_back(6, ROW_X);
    write_and_reopen(soon(), random_word(), 24);
    wait_plan_done();
    wait_quiet();
    check_store_untouched(row_address(6, ROW_Y));
    open_row(6, ROW_Y);
    read_rows_back(6, ROW_Y);
    plan_pre(soon(), 6);
    wait_plan_done();
    open_row(6, ROW_X);
    read_rows_back(6, ROW_X);
    plan_pre(soon(), 6);
    wait_plan_done();
    wait_quiet();
    apb_expect(REG_VIOL, 32'h0, "no violation");

    // the channel timer takes tWB once, from the PRE of X
    write_back_load = 255;
    apb_write(REG_TIMING1, {16'h0, 8'(write_back_load), 8'h00});
    foreach (spacings[i]) begin
      step = $sformatf("PRE of Y at n+%0d, tWB %0d", spacings[i], write_back_load);
      open_row(6, ROW_X);
      clear_flags();
      at_edge = soon();
      write_and_reopen(at_edge, random_word(), spacings[i]);
      plan_act(at_edge + 1 + write_back_load - PROBE_MARGIN, 7, 16'h7000 + 16'(i));
      plan_act(at_edge + 1 + write_back_load + PROBE_MARGIN, 8, 16'h8000 + 16'(i));
      wait_edge(at_edge + 1 + write_back_load - PROBE_MARGIN + 2);
      apb_read(REG_CNT_VIOL, count);
      if (count != 2) begin
        fail($sformatf("CNT_VIOL %0d after ACTs at PRE+1 and PRE+%0d, expected 2 (both CHANNEL)", count,
                       write_back_load - PROBE_MARGIN));
      end
      apb_write(REG_VIOL, VIOL_ALL);
      if (dev_edge + 2 >= at_edge + 1 + write_back_load + PROBE_MARGIN) begin
        fail("bench: VIOL cleared too late for the second ACT");
      end
      wait_plan_done();
      apb_read(REG_VIOL, value);
      if (value != 0) begin
        fail($sformatf("ACT of bank 8 %0d cycles after the PRE of X: VIOL %h, expected 0 (the PRE of Y added no tWB)",
                       write_back_load + PROBE_MARGIN, value));
      end
      apb_expect(REG_CNT_VIOL, 32'd2, "no further flagged command");
      wait_filled(7);
      wait_filled(8);
      at_edge = soon();
      plan_pre(at_edge, 7);
      plan_pre(at_edge + 1, 8);
      wait_plan_done();
      wait_quiet();
    end
    step = "last fill of Y";
    open_row(6, ROW_Y);
    read_rows_back(6, ROW_Y);
    plan_pre(soon(), 6);
    wait_plan_done();
    wait_quiet();
    check_store_untouched(row_address(6, ROW_Y));
  endtask

  // channel timer at its limit and below it
  longint channel_free_edge = 0;

  task automatic channel_round(bit saturate, int probe, bit flagged);
    longint base;
    longint at_edge;
    int sum;
    int banks;
    int finished;
    logic [31:0] count;
    logic [31:0] value;
    step = $sformatf("%s, probe ACT at +%0d", choose(saturate, "saturated timer", "timer at 507"), probe);
    wait_edge(channel_free_edge);
    apb_write(REG_TIMING1, 32'h0000_00FF);
    clear_flags();
    at_edge = soon();
    finished = transfers_done;
    if (saturate) begin
      for (int b = 0; b < 4; b++) begin
        plan_act(at_edge + b, b, 16'h4000 + 16'(b));
      end
      wait_plan_done();

      // the fifth ACT waits for the first fill to leave the transfer queue
      while (transfers_done == finished) begin
        @(negedge ck_dev);
      end
      wait_edge(dev_edge + 40);
      base = soon();
      if (base - (at_edge + 3) > 249) begin
        fail($sformatf("bench: fifth ACT %0d cycles after the fourth cannot reach the limit", base - at_edge - 3));
      end
      plan_act(base, 4, 16'h4004);
      sum = CHANNEL_LIMIT;
      banks = 5;
    end else begin
      plan_act(at_edge, 0, 16'h4100);
      base = at_edge + 3;
      plan_act(base, 1, 16'h4101);
      sum = 507;
      banks = 2;
    end
    wait_plan_done();
    apb_read(REG_CNT_VIOL, count);
    if (count != banks - 1) begin
      fail($sformatf("CNT_VIOL %0d after %0d ACTs, expected %0d", count, banks, banks - 1));
    end
    apb_expect(REG_VIOL, VIOL_CHANNEL, "CHANNEL alone");
    apb_write(REG_TIMING1, 32'h0);
    clear_flags();
    if (dev_edge + 2 >= base + probe) begin
      fail("bench: probe ACT planned too late");
    end
    plan_act(base + probe, 5, 16'h4005);
    wait_plan_done();
    apb_read(REG_CNT_VIOL, count);
    apb_read(REG_VIOL, value);
    if (value != (flagged ? VIOL_CHANNEL : 32'h0) || count != (flagged ? 1 : 0)) begin
      fail($sformatf("ACT %0d cycles after a sum of %0d: VIOL %h, CNT_VIOL %0d, expected CHANNEL %s", probe, sum, value,
                     count, choose(flagged, "set", "clear")));
    end
    channel_free_edge = base + CHANNEL_LIMIT + 2;

    for (int b = 0; b < banks; b++) begin
      wait_filled(b);
    end
    wait_filled(5);
    at_edge = soon();
    for (int b = 0; b < banks; b++) begin
      plan_pre(at_edge + b, b);
    end
    plan_pre(at_edge + banks, 5);
    wait_plan_done();
  endtask

  task automatic test_channel_saturation();
    channel_round(1'b1, CHANNEL_LIMIT - 1, 1'b1);
    channel_round(1'b1, CHANNEL_LIMIT, 1'b0);
    channel_round(1'b0, 506, 1'b1);
    channel_round(1'b0, 507, 1'b0);
    step = "close";
    wait_quiet();
  endtask

  // bank 1's tentative write-back in the slot of bank 2's last one
  localparam logic [15:0] ROW_STALE = 16'h5200;
  localparam logic [15:0] ROW_FAILING = 16'h5100;
  localparam logic [15:0] ROW_FILLER = 16'h5300;

  task automatic stale_slot_round(int latency);
    logic [255:0] data;
    longint at_edge;
    logic [31:0] row_stale;
    row_stale = row_address(2, ROW_STALE);
    set_latency(latency);

    step = $sformatf("WL %0d, tentative write-back of bank 2", latency);
    data = random_word();
    at_edge = soon();
    plan_write(at_edge, 2, 7, data, 1'b1);
    plan_pre(at_edge + 1, 2);
    truth[{row_stale, 6'd7}] = data;
    expect_writeback(row_stale);
    wait_plan_done();
    wait_transfers();

    // three fills bring the tail of the four-slot transfer queue back to the slot that bank 2's entry used
    step = $sformatf("WL %0d, fills of banks 2, 3 and 1", latency);
    at_edge = soon();
    plan_act(at_edge, 2, ROW_STALE);
    plan_act(at_edge + 1, 3, ROW_FILLER);
    plan_act(at_edge + 2, 1, ROW_FAILING);
    wait_plan_done();
    wait_filled(2);
    wait_filled(3);
    wait_filled(1);

    // bank 2's write commits while bank 1's entry waits for its failing CRC
    step = $sformatf("WL %0d, bank 2 stored while bank 1 is tentative", latency);
    data = random_word();
    at_edge = soon();
    plan_write(at_edge, 2, 8, data, 1'b1);
    plan_write(at_edge + 2, 1, 5, random_word(), 1'b0);
    plan_pre(at_edge + 3, 1);
    plan_pre(at_edge + 16, 2);
    plan_pre(at_edge + 17, 3);
    truth[{row_stale, 6'd8}] = data;
    expect_writeback(row_stale);
    wait_plan_done();
    wait_transfers();
    check_store_untouched(row_address(1, ROW_FAILING));

    open_row(2, ROW_STALE);
  endtask

  task automatic test_stale_slot();
    int latencies [3] = '{2, 5, 8};
    step = "first fill";
    open_row(2, ROW_STALE);
    apb_write(REG_CNT_WCRC, 32'h0);
    foreach (latencies[i]) begin
      stale_slot_round(latencies[i]);
    end
    step = "close";
    plan_pre(soon(), 2);
    wait_plan_done();
    wait_quiet();
    apb_expect(REG_VIOL, 32'h0, "no violation");
    apb_expect(REG_CNT_WCRC, 32'd3, "one failing write a round");
  endtask

  bit started;
  bit ended;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pre_at_commit";
    end
    if (!(test_name inside {"pre_at_commit", "two_tentative", "late_write", "channel_saturation", "stale_slot"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    start_up();
    started = 1'b1;
    wait (ended);
    note($sformatf("%s ended at ck_dev edge %0d", test_name, dev_edge));
    finish_run();
  end

  // one process for each test, which keeps the code that Verilator writes for
  // each process small enough to compile in minutes
  initial begin : run_pre_at_commit
    wait (started);
    if (test_name == "pre_at_commit") begin
      test_pre_at_commit();
      ended = 1'b1;
    end
  end

  initial begin : run_two_tentative
    wait (started);
    if (test_name == "two_tentative") begin
      test_two_tentative();
      ended = 1'b1;
    end
  end

  initial begin : run_late_write
    wait (started);
    if (test_name == "late_write") begin
      test_late_write();
      ended = 1'b1;
    end
  end

  initial begin : run_channel_saturation
    wait (started);
    if (test_name == "channel_saturation") begin
      test_channel_saturation();
      ended = 1'b1;
    end
  end

  initial begin : run_stale_slot
    wait (started);
    if (test_name == "stale_slot") begin
      test_stale_slot();
      ended = 1'b1;
    end
  end

endmodule
