module mdm_write_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_cmd_valid,
  input  logic [3:0]   wr_cmd_bank,
  input  logic [5:0]   wr_cmd_col,
  input  logic         wr_cmd_poison,
  input  logic         wr_cmd_store,
  input  logic [3:0]   cfg_wl,
  input  logic [127:0] phy_wdata,
  input  logic [15:0]  phy_wcrc,
  input  logic         inj_arm,
  input  logic         inj_two,
  input  logic [8:0]   inj_pos0,
  input  logic [8:0]   inj_pos1,
  output logic         inj_taken,
  output logic         ev_wcrc,
  output logic         commit_valid,
  output logic [3:0]   commit_bank,
  output logic [5:0]   commit_col,
  output logic [255:0] commit_data,
  output logic [15:0]  commit_check
);

  localparam int LINE = 8;

  logic [127:0] wdata_pin;
  logic [15:0]  wcrc_pin;
  logic [127:0] beat0;
  logic [255:0] word;

  logic [LINE:1]      pending_valid;
  logic [LINE:1][3:0] pending_wl;
  logic [LINE:1][3:0] pending_bank;
  logic [LINE:1][5:0] pending_col;
  logic [LINE:1]      pending_poison;
  logic [LINE:1]      pending_store;
  logic [LINE:2]      due;
  logic         pick_valid;
  logic [3:0]   pick_bank;
  logic [5:0]   pick_col;
  logic         pick_poison;
  logic         pick_store;

  logic         join_valid;
  logic         join_store;
  logic         join_poison;
  logic [3:0]   join_bank;
  logic [5:0]   join_col;
  logic [255:0] join_data;
  logic [15:0]  join_check;
  logic [15:0]  join_crc_error;

  logic         crc_ok;
  logic         commit;
  logic         inject;
  logic [271:0] flip;

  // pin registers
  always_ff @(posedge clk) begin
    wdata_pin <= phy_wdata;
    wcrc_pin <= phy_wcrc;
    beat0 <= wdata_pin;
  end

  assign word = {wdata_pin, beat0};

  // pending writes
  // each entry carries the WL it was issued with, which keeps a change of WL from picking a write twice
  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= '0;
    else
      pending_valid <= {pending_valid[LINE-1:1], wr_cmd_valid};
  end

  always_ff @(posedge clk) begin
    pending_wl <= {pending_wl[LINE-1:1], cfg_wl};
    pending_bank <= {pending_bank[LINE-1:1], wr_cmd_bank};
    pending_col <= {pending_col[LINE-1:1], wr_cmd_col};
    pending_poison <= {pending_poison[LINE-1:1], wr_cmd_poison};
    pending_store <= {pending_store[LINE-1:1], wr_cmd_store};
  end

  // pick the write whose second beat is in the pin register
  for (genvar j = 2; j <= LINE; j++) begin : g_due
    localparam logic [3:0] LATENCY = j;
    assign due[j] = pending_valid[j] & (pending_wl[j] == LATENCY);
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_bank = '0;
    pick_col = '0;
    pick_poison = 1'b0;
    pick_store = 1'b0;
    for (int j = LINE; j >= 2; j--) begin
      if (due[j]) begin
        pick_valid = 1'b1;
        pick_bank = pending_bank[j];
        pick_col = pending_col[j];
        pick_poison = pending_poison[j];
        pick_store = pending_store[j];
      end
    end
  end

  // join, crc and encode
  always_ff @(posedge clk) begin
    if (rst)
      join_valid <= 1'b0;
    else
      join_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    join_store <= pick_store;
    join_poison <= pick_poison;
    join_bank <= pick_bank;
    join_col <= pick_col;
    join_data <= word;
    join_check <= mdm_pkg::ecc_encode(word);
    join_crc_error <= mdm_pkg::crc16(word) ^ wcrc_pin;
  end

  // poison and injection
  assign crc_ok = ~|join_crc_error;
  assign commit = join_valid & join_store & crc_ok;
  assign inject = commit & inj_arm;

  // equal positions with TWO set cancel and leave the codeword unchanged
  for (genvar i = 0; i < 272; i++) begin : g_flip
    localparam logic [8:0] POSITION = i;
    assign flip[i] = inject & ((inj_pos0 == POSITION) ^ (inj_two & (inj_pos1 == POSITION)));
  end

  // ARM clears at the commit edge
  assign inj_taken = inject;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
      ev_wcrc <= 1'b0;
    end else begin
      commit_valid <= commit;
      ev_wcrc <= join_valid & ~crc_ok;
    end
  end

  always_ff @(posedge clk) begin
    commit_bank <= join_bank;
    commit_col <= join_col;
    commit_data <= join_data ^ flip[255:0];
    commit_check <= join_check ^ {16{join_poison}} ^ flip[271:256];
  end

endmodule
