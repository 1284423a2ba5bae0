`timescale 1ns/1ps

module mdm_datapath_tb;

  typedef struct packed {
    logic         host;
    logic         force_ue;
    logic [255:0] data;
    logic [15:0]  check;
  } codeword_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  crc;
    logic [1:0]   sev;
  } beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   sev;
  } writeback_t;

  typedef struct packed {
    logic [3:0]   bank;
    logic [5:0]   col;
    logic         poison;
    logic         store;
  } command_t;

  typedef struct packed {
    command_t     command;
    logic [255:0] data;
    logic         crc_ok;
  } write_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [3:0]   cfg_rl = 4'd8;
  logic [3:0]   cfg_wl = 4'd2;
  logic         cw_valid = 1'b0;
  logic         cw_host = 1'b0;
  logic         cw_force_ue = 1'b0;
  logic [255:0] cw_data = '0;
  logic [15:0]  cw_check = '0;
  logic [127:0] phy_rdata;
  logic [15:0]  phy_rcrc;
  logic [1:0]   phy_rsev;
  logic         ev_corr;
  logic         ev_uncorr;
  logic         ev_poison;
  logic         wb_valid;
  logic [255:0] wb_data;
  logic [1:0]   wb_sev;

  logic         wr_cmd_valid = 1'b0;
  logic [3:0]   wr_cmd_bank = '0;
  logic [5:0]   wr_cmd_col = '0;
  logic         wr_cmd_poison = 1'b0;
  logic         wr_cmd_store = 1'b0;
  logic [127:0] phy_wdata = '0;
  logic [15:0]  phy_wcrc = '0;
  logic         inj_arm = 1'b0;
  logic         inj_two = 1'b0;
  logic [8:0]   inj_pos0 = '0;
  logic [8:0]   inj_pos1 = '0;
  logic         inj_taken;
  logic         ev_wcrc;
  logic         commit_valid;
  logic [3:0]   commit_bank;
  logic [5:0]   commit_col;
  logic [255:0] commit_data;
  logic [15:0]  commit_check;

  always #0.5 clk = ~clk;

  mdm_read_path u_read_path (
    .clk         (clk),
    .rst         (rst),
    .cfg_rl      (cfg_rl),
    .cw_valid    (cw_valid),
    .cw_host     (cw_host),
    .cw_force_ue (cw_force_ue),
    .cw_data     (cw_data),
    .cw_check    (cw_check),
    .phy_rdata   (phy_rdata),
    .phy_rcrc    (phy_rcrc),
    .phy_rsev    (phy_rsev),
    .ev_corr     (ev_corr),
    .ev_uncorr   (ev_uncorr),
    .ev_poison   (ev_poison),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .wb_sev      (wb_sev)
  );

  mdm_write_path u_write_path (
    .clk           (clk),
    .rst           (rst),
    .wr_cmd_valid  (wr_cmd_valid),
    .wr_cmd_bank   (wr_cmd_bank),
    .wr_cmd_col    (wr_cmd_col),
    .wr_cmd_poison (wr_cmd_poison),
    .wr_cmd_store  (wr_cmd_store),
    .cfg_wl        (cfg_wl),
    .phy_wdata     (phy_wdata),
    .phy_wcrc      (phy_wcrc),
    .inj_arm       (inj_arm),
    .inj_two       (inj_two),
    .inj_pos0      (inj_pos0),
    .inj_pos1      (inj_pos1),
    .inj_taken     (inj_taken),
    .ev_wcrc       (ev_wcrc),
    .commit_valid  (commit_valid),
    .commit_bank   (commit_bank),
    .commit_col    (commit_col),
    .commit_data   (commit_data),
    .commit_check  (commit_check)
  );

  // reference code, built from the table of the interface document
  int column_a [16] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2};
  int column_b [16] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 4, 5, 6};

  function automatic logic [15:0] ref_column(int i);
    logic [15:0] column;
    int k;
    int j;
    k = i / 16;
    j = i % 16;
    column = '0;
    column[j] = 1'b1;
    column[(column_a[k] + j) % 16] = 1'b1;
    column[(column_b[k] + j) % 16] = 1'b1;
    return column;
  endfunction

  function automatic logic [15:0] ref_encode(logic [255:0] data);
    logic [15:0] check;
    check = '0;
    for (int i = 0; i < 256; i++)
      if (data[i])
        check ^= ref_column(i);
    return check;
  endfunction

  // bit-serial, d[255] first
  function automatic logic [15:0] ref_crc(logic [255:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 255; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic beat_t ref_read(codeword_t word, output logic [255:0] data);
    logic [15:0] syndrome;
    beat_t result;
    syndrome = ref_encode(word.data) ^ word.check;
    data = word.data;
    result.sev = 2'b10;
    if (word.force_ue) begin
      data = '0;
    end else if (syndrome == 16'h0000) begin
      result.sev = 2'b00;
    end else if (syndrome == 16'hFFFF) begin
      result.sev = 2'b11;
    end else if ($countones(syndrome) == 1) begin
      result.sev = 2'b01;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (syndrome == ref_column(i)) begin
          data[i] = ~data[i];
          result.sev = 2'b01;
        end
      end
    end
    result.crc = word.force_ue ? 16'h0000 : ref_crc(data);
    result.data = data[127:0];
    return result;
  endfunction

  // plans keyed by edge number
  codeword_t  plan_cw [int];
  command_t   plan_command [int];
  logic [127:0] plan_wdata [int];
  logic [15:0]  plan_wcrc [int];
  logic [18:0]  plan_arm [int];
  logic       plan_rst [int];
  logic [3:0] plan_rl [int];
  logic [3:0] plan_wl [int];
  beat_t      expect_beat [int];
  writeback_t expect_wb [int];
  logic [2:0] expect_event [int];
  write_t     expect_write [int];
  logic [19:0] arm_seen [int];

  // look-ups that never create an entry, since a read of a missing key may add one
  function automatic beat_t beat_at(int e);
    if (expect_beat.exists(e))
      return expect_beat[e];
    return '0;
  endfunction

  function automatic logic [2:0] events_at(int e);
    if (expect_event.exists(e))
      return expect_event[e];
    return 3'b000;
  endfunction

  function automatic logic commit_at(int e);
    if (expect_write.exists(e))
      return expect_write[e].command.store & expect_write[e].crc_ok;
    return 1'b0;
  endfunction

  function automatic logic crc_error_at(int e);
    if (expect_write.exists(e))
      return ~expect_write[e].crc_ok;
    return 1'b0;
  endfunction

  int edge_now = 0;
  int errors = 0;
  int checks = 0;
  int flagged_reads = 0;
  int commits_seen = 0;
  int injections_seen = 0;
  int crc_errors_seen = 0;
  logic taken_last = 1'b0;
  logic [271:0] memory [1024];

  always @(posedge clk)
    edge_now <= edge_now + 1;

  // drive inputs after each edge
  always @(posedge clk) begin
    int e;
    #0.1;
    e = edge_now;
    arm_seen[e] = {inj_arm, inj_two, inj_pos0, inj_pos1};

    if (plan_rst.exists(e + 1))
      rst = plan_rst[e + 1];
    if (plan_rl.exists(e + 1))
      cfg_rl = plan_rl[e + 1];
    if (plan_wl.exists(e + 1))
      cfg_wl = plan_wl[e + 1];

    if (plan_cw.exists(e)) begin
      cw_valid = 1'b1;
      cw_host = plan_cw[e].host;
      cw_force_ue = plan_cw[e].force_ue;
      cw_data = plan_cw[e].data;
      cw_check = plan_cw[e].check;
    end else begin
      cw_valid = 1'b0;
      cw_host = 1'($urandom_range(1, 0));
      cw_force_ue = 1'($urandom_range(1, 0));
      cw_data = {8{$urandom()}};
      cw_check = 16'($urandom());
    end

    if (plan_command.exists(e)) begin
      wr_cmd_valid = 1'b1;
      {wr_cmd_bank, wr_cmd_col, wr_cmd_poison, wr_cmd_store} = plan_command[e];
    end else begin
      wr_cmd_valid = 1'b0;
      {wr_cmd_bank, wr_cmd_col, wr_cmd_poison, wr_cmd_store} = 12'($urandom());
    end

    phy_wdata = plan_wdata.exists(e + 1) ? plan_wdata[e + 1] : {4{$urandom()}};
    phy_wcrc = plan_wcrc.exists(e + 1) ? plan_wcrc[e + 1] : 16'($urandom());

    // ARM as the APB block keeps it, cleared at the edge that ends inj_taken
    if (taken_last)
      inj_arm = 1'b0;
    if (plan_arm.exists(e)) begin
      inj_arm = 1'b1;
      {inj_two, inj_pos0, inj_pos1} = plan_arm[e];
    end
    taken_last = inj_taken;
  end

  task automatic fail(string what, int e);
    errors++;
    if (errors <= 20)
      $display("UNIT FAIL at edge %0d: %s", e, what);
  endtask

  // compare outputs after each edge
  always @(negedge clk)
    if (edge_now >= 2)
      check_edge(edge_now);

  task automatic check_edge(int e);
    beat_t beat;
    writeback_t wb;
    logic [2:0] events;
    logic [271:0] flip;
    logic [255:0] want_data;
    logic [15:0] want_check;
    logic inject;
    logic two;
    logic [8:0] pos0;
    logic [8:0] pos1;
    checks++;

    beat = beat_at(e);
    if ({phy_rdata, phy_rcrc, phy_rsev} !== beat)
      fail($sformatf("read beat %h/%h/%h, expected %h/%h/%h", phy_rdata, phy_rcrc, phy_rsev, beat.data, beat.crc, beat.sev), e);
    else if (beat.sev != 2'b00)
      flagged_reads++;

    if (expect_wb.exists(e)) begin
      wb = expect_wb[e];
      if (wb_valid !== 1'b1 || wb_data !== wb.data || wb_sev !== wb.sev)
        fail($sformatf("write-back %b %h/%h, expected %h/%h", wb_valid, wb_data, wb_sev, wb.data, wb.sev), e);
    end else if (wb_valid !== 1'b0) begin
      fail("unexpected write-back", e);
    end

    events = events_at(e);
    if ({ev_poison, ev_uncorr, ev_corr} !== events)
      fail($sformatf("events %b, expected %b", {ev_poison, ev_uncorr, ev_corr}, events), e);

    if (commit_at(e)) begin
      {inject, two, pos0, pos1} = arm_seen[e];
      flip = '0;
      if (inject) begin
        if (pos0 < 272)
          flip[pos0] = ~flip[pos0];
        if (two && pos1 < 272)
          flip[pos1] = ~flip[pos1];
      end
      want_data = expect_write[e].data ^ flip[255:0];
      want_check = ref_encode(expect_write[e].data) ^ {16{expect_write[e].command.poison}} ^ flip[271:256];
      if (commit_valid !== 1'b1 || commit_bank !== expect_write[e].command.bank || commit_col !== expect_write[e].command.col
          || commit_data !== want_data || commit_check !== want_check)
        fail($sformatf("commit %b %h %h %h %h", commit_valid, commit_bank, commit_col, commit_data, commit_check), e);
      memory[{commit_bank, commit_col}] = {commit_check, commit_data};
      commits_seen++;
      if (inject)
        injections_seen++;
    end else if (commit_valid !== 1'b0) begin
      fail("unexpected commit", e);
    end

    if (crc_error_at(e)) begin
      if (ev_wcrc !== 1'b1)
        fail("missing ev_wcrc", e);
      crc_errors_seen++;
    end else if (ev_wcrc !== 1'b0) begin
      fail("unexpected ev_wcrc", e);
    end
  endtask

  // inj_taken is combinational and must rise only in the cycle before a committed, armed write
  always @(posedge clk) begin
    if (edge_now >= 2 && inj_taken !== (inj_arm & commit_at(edge_now + 1)))
      fail("inj_taken wrong", edge_now + 1);
  end

  function automatic logic reset_between(int first, int last);
    for (int e = first; e <= last; e++)
      if (plan_rst.exists(e) && plan_rst[e])
        return 1'b1;
    return 1'b0;
  endfunction

  // a codeword that the row buffer registers at edge t
  task automatic plan_read(int t, codeword_t word, int rl = 0);
    beat_t beat;
    logic [255:0] data;
    int first;
    writeback_t wb;
    plan_cw[t] = word;
    beat = ref_read(word, data);
    if (word.host) begin
      first = t + (rl == 0 ? int'(cfg_rl) : rl) - 5;
      if (!reset_between(t + 1, first)) begin
        expect_beat[first] = beat;
        if (!reset_between(first + 1, first + 1))
          expect_beat[first + 1] = '{data: data[255:128], crc: 16'h0000, sev: 2'b00};
      end
      if (!reset_between(t + 1, t + 2))
        expect_event[t + 2] = {beat.sev == 2'b11, beat.sev == 2'b10, beat.sev == 2'b01};
    end else if (!reset_between(t + 1, t + 2)) begin
      wb.data = data;
      wb.sev = beat.sev == 2'b01 ? 2'b00 : beat.sev;
      expect_wb[t + 2] = wb;
    end
  endtask

  // a write command sampled at the pins at edge n
  task automatic plan_write(int n, command_t command, logic [255:0] data, logic crc_ok, int wl = 0);
    write_t entry;
    int latency;
    latency = wl == 0 ? int'(cfg_wl) : wl;
    plan_command[n + 1] = command;
    plan_wdata[n + latency] = data[127:0];
    plan_wdata[n + latency + 1] = data[255:128];
    plan_wcrc[n + latency + 1] = ref_crc(data) ^ (crc_ok ? 16'h0000 : 16'(1 << $urandom_range(15, 0)));
    entry.command = command;
    entry.data = data;
    entry.crc_ok = crc_ok;
    if (!reset_between(n + 2, n + latency + 3))
      expect_write[n + latency + 3] = entry;
  endtask

  function automatic logic [255:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic codeword_t clean_word(logic host);
    codeword_t word;
    word.host = host;
    word.force_ue = 1'b0;
    word.data = random_data();
    word.check = ref_encode(word.data);
    return word;
  endfunction

  function automatic codeword_t with_error(codeword_t word, int position);
    if (position < 256)
      word.data[position] = ~word.data[position];
    else
      word.check[position - 256] = ~word.check[position - 256];
    return word;
  endfunction

  task automatic wait_until(int e);
    while (edge_now < e)
      @(posedge clk);
  endtask

  // mixed traffic: host reads two to four cycles apart, write-back reads in some of the gaps
  task automatic mixed_traffic(int start, int count, output int t);
    codeword_t word;
    int choice;
    int gap;
    t = start;
    for (int r = 0; r < count; r++) begin
      word = clean_word(1'b1);
      choice = $urandom_range(9, 0);
      if (choice == 1)
        word = with_error(word, $urandom_range(271, 0));
      if (choice == 2)
        word = with_error(with_error(word, $urandom_range(127, 0)), $urandom_range(271, 128));
      if (choice == 3)
        word.check = ~word.check;
      if (choice == 4)
        word.force_ue = 1'b1;
      if (choice == 5)
        word.check ^= 16'h0003;
      plan_read(t, word);
      gap = 2 + $urandom_range(2, 0);
      for (int g = 1; g < gap; g++) begin
        if ($urandom_range(3, 0) != 0) begin
          word = clean_word(1'b0);
          if ($urandom_range(3, 0) == 0)
            word = with_error(word, $urandom_range(271, 0));
          if ($urandom_range(7, 0) == 0)
            word.check = ~word.check;
          if ($urandom_range(7, 0) == 0)
            word = with_error(with_error(word, 3), 200);
          plan_read(t + g, word);
        end
      end
      t += gap;
    end
  endtask

  initial begin
    int t;
    int n;
    codeword_t word;
    command_t command;
    logic [255:0] data;
    logic distinct;
    logic [15:0] columns [256];
    int row_weight [16];

    // the package against the reference
    for (int i = 0; i < 256; i++) begin
      columns[i] = mdm_pkg::ecc_column(i);
      if (columns[i] !== ref_column(i))
        fail($sformatf("ecc_column(%0d) = %h, expected %h", i, columns[i], ref_column(i)), 0);
      data = '0;
      data[i] = 1'b1;
      if (mdm_pkg::crc16_bit(i) !== ref_crc(data))
        fail($sformatf("crc16_bit(%0d)", i), 0);
    end
    distinct = 1'b1;
    for (int i = 0; i < 256; i++)
      for (int j = 0; j < i; j++)
        if (columns[i] == columns[j])
          distinct = 1'b0;
    if (!distinct)
      fail("data columns not distinct", 0);
    for (int r = 0; r < 16; r++) begin
      row_weight[r] = 0;
      for (int i = 0; i < 256; i++)
        row_weight[r] += columns[i][r];
      if (row_weight[r] != 48)
        fail($sformatf("row %0d has weight %0d", r, row_weight[r]), 0);
    end
    for (int v = 0; v < 2000; v++) begin
      data = random_data();
      if (mdm_pkg::ecc_encode(data) !== ref_encode(data) || mdm_pkg::crc16(data) !== ref_crc(data))
        fail("ecc_encode or crc16 differs from the reference", 0);
    end

    // reads and writes across the first reset, and in the first cycle after it
    for (int e = 1; e <= 11; e++)
      plan_rst[e] = 1'b1;
    plan_rst[12] = 1'b0;
    for (int r = 1; r <= 14; r++)
      plan_read(r, with_error(clean_word(r % 2 == 1), $urandom_range(271, 0)));
    for (int w = 0; w <= 12; w += 2) begin
      command = '{bank: 4'($urandom()), col: 6'($urandom()), poison: 1'b0, store: 1'b1};
      plan_write(w + (w > 8), command, random_data(), 1'b1);
    end
    wait_until(40);

    // every single error, at every RL
    t = edge_now + 10;
    for (int rl = 8; rl <= 12; rl++) begin
      cfg_rl = 4'(rl);
      for (int position = 0; position < 272; position++) begin
        word = with_error(clean_word(1'b1), position);
        plan_read(t, word);
        plan_read(t + 1, with_error(clean_word(1'b0), 271 - position));
        t += 2;
      end
      wait_until(t + 20);
      t = edge_now + 10;
    end

    // every double error
    cfg_rl = 8;
    for (int first = 0; first < 272; first++) begin
      for (int second = first + 1; second < 272; second++) begin
        word = with_error(with_error(clean_word(1'b1), first), second);
        plan_read(t, word);
        t += 2;
      end
      wait_until(t - 40);
    end
    wait_until(t + 20);

    // poison, poison with an error, the fill's uncorrectable pattern, forced reads
    t = edge_now + 10;
    for (int r = 0; r < 200; r++) begin
      word = clean_word(r % 2 == 0);
      case (r % 5)
        0: word.check = ~word.check;
        1: word = with_error(word, $urandom_range(271, 0));
        2: word.check ^= 16'h0003;
        3: word.force_ue = 1'b1;
        default: begin
          word.check = ~word.check;
          word = with_error(word, $urandom_range(271, 0));
        end
      endcase
      plan_read(t, word);
      t += 2;
    end
    wait_until(t + 20);

    // mixed traffic at every RL
    for (int rl = 8; rl <= 12; rl++) begin
      cfg_rl = 4'(rl);
      mixed_traffic(edge_now + 10, 300, t);
      wait_until(t + 20);
    end

    // reset in the middle of reads and writes
    cfg_rl = 12;
    cfg_wl = 8;
    t = edge_now + 10;
    for (int e = t + 15; e <= t + 17; e++)
      plan_rst[e] = 1'b1;
    plan_rst[t + 18] = 1'b0;
    for (int r = 0; r < 12; r++) begin
      plan_read(t + 2 * r, with_error(clean_word(1'b1), $urandom_range(271, 0)));
      plan_read(t + 2 * r + 1, clean_word(1'b0));
    end
    for (int w = 0; w < 12; w++) begin
      command = '{bank: 4'($urandom()), col: 6'($urandom()), poison: 1'b0, store: 1'b1};
      plan_write(t + 2 * w, command, random_data(), 1'b1);
    end
    wait_until(t + 60);

    // writes at every WL, with poison, dropped writes, CRC errors and injection
    for (int wl = 2; wl <= 8; wl++) begin
      cfg_wl = 4'(wl);
      n = edge_now + 10;
      for (int w = 0; w < 200; w++) begin
        command.bank = 4'($urandom());
        command.col = 6'($urandom());
        command.poison = $urandom_range(3, 0) == 0;
        command.store = $urandom_range(7, 0) != 0;
        if (w % 25 == 3)
          plan_arm[n - 1] = {1'($urandom_range(1, 0)), 9'($urandom_range(300, 0)), 9'($urandom_range(300, 0))};
        plan_write(n, command, random_data(), $urandom_range(7, 0) != 0);
        n += 2 + $urandom_range(3, 0) / 3;
      end
      wait_until(n + 20);
    end

    // equal positions cancel, and a position above 271 flips nothing
    cfg_wl = 3;
    n = edge_now + 10;
    for (int w = 0; w < 8; w++) begin
      command = '{bank: 4'($urandom()), col: 6'($urandom()), poison: w[0], store: 1'b1};
      if (w % 2 == 0)
        plan_arm[n - 1] = {1'b1, 9'(w * 37), 9'(w * 37)};
      else
        plan_arm[n - 1] = {w[1], 9'(272 + w * 30), 9'(w * 5)};
      plan_write(n, command, random_data(), 1'b1);
      n += int'(cfg_wl) + 6;
    end
    wait_until(n + 20);

    // RL lowered with reads in flight: the edge-7 result wins over a queued read, slot 1 over slot 0
    t = edge_now + 10;
    plan_rl[t + 3] = 4'd12;
    plan_rl[t + 4] = 4'd8;
    plan_rl[t + 20] = 4'd12;
    plan_rl[t + 22] = 4'd10;
    plan_read(t, clean_word(1'b1), 12);
    plan_read(t + 2, clean_word(1'b1), 8);
    plan_read(t + 4, clean_word(1'b1), 8);
    plan_read(t + 18, clean_word(1'b1), 12);
    plan_read(t + 20, clean_word(1'b1), 10);
    wait_until(t + 40);

    // WL lowered with writes in flight: the later write is taken when both are due
    n = edge_now + 10;
    plan_wl[n + 2] = 4'd8;
    plan_wl[n + 8] = 4'd2;
    command = '{bank: 4'd1, col: 6'd1, poison: 1'b0, store: 1'b1};
    plan_write(n, command, random_data(), 1'b1, 8);
    command = '{bank: 4'd2, col: 6'd2, poison: 1'b0, store: 1'b1};
    plan_write(n + 6, command, random_data(), 1'b1, 2);
    wait_until(n + 30);

    // write, then read back through the decoder
    cfg_wl = 5;
    cfg_rl = 10;
    n = edge_now + 10;
    for (int w = 0; w < 64; w++) begin
      command = '{bank: w[5:2], col: {4'b0000, w[1:0]}, poison: w % 4 == 1, store: 1'b1};
      case (w % 4)
        2: plan_arm[n - 1] = {1'b0, 9'($urandom_range(271, 0)), 9'd0};
        3: plan_arm[n - 1] = {1'b1, 9'($urandom_range(127, 0)), 9'($urandom_range(271, 128))};
        default: ;
      endcase
      plan_write(n, command, random_data(), 1'b1);
      n += int'(cfg_wl) + 6;
    end
    wait_until(n + 20);
    t = edge_now + 10;
    for (int w = 0; w < 64; w++) begin
      word.host = 1'b1;
      word.force_ue = 1'b0;
      {word.check, word.data} = memory[{w[5:2], 4'b0000, w[1:0]}];
      plan_read(t, word);
      round_trip: begin
        logic [255:0] corrected;
        beat_t beat;
        logic [1:0] want;
        beat = ref_read(word, corrected);
        want = w % 4 == 0 ? 2'b00 : w % 4 == 1 ? 2'b11 : w % 4 == 2 ? 2'b01 : 2'b10;
        if (beat.sev != want)
          fail($sformatf("round trip %0d reads severity %b, expected %b", w, beat.sev, want), t);
      end
      t += 2;
    end
    wait_until(t + 20);

    if (commits_seen == 0 || injections_seen < 20 || crc_errors_seen == 0 || flagged_reads < 1000)
      fail($sformatf("too little was checked: %0d commits, %0d injections, %0d crc errors, %0d reads",
                     commits_seen, injections_seen, crc_errors_seen, flagged_reads), edge_now);
    $display("%0d edges, %0d commits, %0d injections, %0d crc errors, %0d non-clean reads",
             checks, commits_seen, injections_seen, crc_errors_seen, flagged_reads);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $fatal(1, "UNIT FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "UNIT FAIL watchdog");
  end

endmodule
