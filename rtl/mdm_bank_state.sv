module mdm_bank_state
  import mdm_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
)
(
  input  logic               clk,
  input  logic               rst,
  input  logic               bs_rst,

  input  logic               dec_act,
  input  logic               dec_pre,
  input  logic               dec_read,
  input  logic               dec_write,
  input  logic               dec_poison,
  input  logic               dec_illegal,
  input  logic               dec_ccd,
  input  logic [3:0]         dec_bank,
  input  logic [15:0]        dec_row,
  input  logic [5:0]         dec_col,

  input  logic [7:0]         cfg_trcd,
  input  logic [7:0]         cfg_trp,
  input  logic [7:0]         cfg_tras,
  input  logic [7:0]         cfg_twtr,
  input  logic [7:0]         cfg_tfill,
  input  logic [7:0]         cfg_twb,
  input  logic [11:0]        cfg_row_base,

  input  logic               commit_valid,
  input  logic [3:0]         commit_bank,

  output logic               rd_valid,
  output logic               rd_force_ue,
  output logic               wr_valid,
  output logic               wr_store,
  output logic               col_poison,
  output logic [3:0]         col_bank,
  output logic [5:0]         col_col,

  output logic [10:0]        viol_set,
  output logic               ev_viol,
  output logic [15:0]        status_open,
  output logic [15:0]        status_filling,

  output logic               req_valid,
  input  logic               req_ready,
  output logic [34:0]        req_data,

  output logic               fill_pending,
  output logic [3:0]         fill_bank,
  input  logic               fill_advance,
  input  logic               fill_done,

  output logic               wb_pending,
  output logic               wb_hold,
  output logic [3:0]         wb_bank,
  input  logic               wb_done,

  output logic [EPOCH_W-1:0] epoch
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);

  // a write accepted at edge n + 1 commits by edge n + WL + 3, at most n + 11
  localparam logic [3:0] COMMIT_WINDOW = 4'd11;

  // violation bits
  localparam int V_ILLEGAL = 0;
  localparam int V_CCD = 1;
  localparam int V_CLOSED = 2;
  localparam int V_ACTOPEN = 3;
  localparam int V_TRCD = 4;
  localparam int V_FILL = 5;
  localparam int V_TRP = 6;
  localparam int V_TRAS = 7;
  localparam int V_TWTR = 8;
  localparam int V_CHANNEL = 9;
  localparam int V_QUEUE = 10;

  // a timer holds the cycles left, so a command k cycles after the load sees length - k
  function automatic logic [8:0] count_down(input logic [7:0] start);
    count_down = {|start[7:1], (start == 8'd0) ? 8'd0 : start - 8'd1};
  endfunction

  logic             transfer_rst;

  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_filling;
  logic [BANKS-1:0] bank_dirty;
  logic [BANKS-1:0] trcd_busy;
  logic [BANKS-1:0] trp_busy;
  logic [BANKS-1:0] tras_busy;
  logic [BANKS-1:0] twtr_busy;
  logic [BANKS-1:0] commit_busy;
  logic [BANKS-1:0] commit_stale;
  logic [BANKS-1:0] commit_now;
  logic [BANKS-1:0] row_commit;
  logic [27:0]      bank_address [BANKS];

  logic             open_now;
  logic             filling_now;
  logic             dirty_now;
  logic             unchecked_now;
  logic             column_ok;
  logic             act_new;
  logic             pre_open;
  logic             transfer;
  logic             act_exec;
  logic             wb_push;
  logic             wb_unsure;
  logic             write_open;
  logic             store;
  logic [10:0]      violation;

  logic [8:0]       trcd_start;
  logic [8:0]       trp_start;
  logic [8:0]       tras_start;
  logic [8:0]       twtr_start;

  logic [9:0]       channel_left;
  logic             channel_adding;
  logic [7:0]       channel_add;
  logic [7:0]       channel_load;
  logic [10:0]      channel_sum;
  logic [9:0]       channel_value;
  logic             channel_busy;
  logic             channel_adds;

  logic [INDEX_W:0] outstanding;
  logic             queue_full;

  logic [32:0]      transfer_ring [QUEUE_DEPTH];
  logic [INDEX_W:0] transfer_head;
  logic [INDEX_W:0] transfer_tail;
  logic [31:0]      request_row;

  logic [3:0]       fill_ring [QUEUE_DEPTH];
  logic [INDEX_W:0] fill_tail;
  logic [INDEX_W:0] fill_pop;
  logic [INDEX_W:0] fill_retire;
  logic [3:0]       retire_bank;

  logic [3:0]       wb_ring [QUEUE_DEPTH];
  logic [INDEX_W:0] wb_tail;
  logic [INDEX_W:0] wb_head;
  logic [4:0]       wb_delay;
  logic             wb_skip_now;

  logic [QUEUE_DEPTH-1:0] transfer_wait;
  logic [QUEUE_DEPTH-1:0] transfer_skip;
  logic [QUEUE_DEPTH-1:0] wb_skip;
  logic [BANKS-1:0]       unsure_pending;
  logic [BANKS-1:0]       unsure_confirm;
  logic [BANKS-1:0]       unsure_cancel;
  logic [INDEX_W-1:0]     unsure_transfer_slot [BANKS];
  logic [INDEX_W-1:0]     unsure_wb_slot [BANKS];
  logic                   head_blocked;
  logic                   head_skip;

  logic             rst_last;

  assign transfer_rst = rst | bs_rst;

  // state of the addressed bank
  assign open_now = bank_open[dec_bank];
  assign filling_now = bank_filling[dec_bank];
  assign dirty_now = bank_dirty[dec_bank] | row_commit[dec_bank];
  assign unchecked_now = commit_busy[dec_bank] & ~commit_stale[dec_bank];

  // checks
  assign column_ok = (dec_read | dec_write) & ~dec_ccd;
  assign act_new = dec_act & ~open_now;
  assign pre_open = dec_pre & open_now;
  assign transfer = act_new | (pre_open & (dirty_now | unchecked_now));
  assign act_exec = act_new & ~queue_full;
  assign wb_push = pre_open & (dirty_now | unchecked_now) & ~queue_full;

  // a PRE of a clean row with a write not yet checked queues its write-back as unsure, holding the request queue
  // until the write commits or its window closes, because only a stored write makes the row dirty
  // the channel timer takes tWB at the PRE either way, which leaves a margin after a cancelled one
  assign wb_unsure = wb_push & ~dirty_now;
  assign write_open = column_ok & dec_write & open_now;
  assign store = write_open & ~filling_now;

  assign violation[V_ILLEGAL] = dec_illegal;
  assign violation[V_CCD] = dec_ccd;
  assign violation[V_CLOSED] = column_ok & ~open_now;
  assign violation[V_ACTOPEN] = dec_act & open_now;
  assign violation[V_TRCD] = column_ok & open_now & trcd_busy[dec_bank];
  assign violation[V_FILL] = column_ok & open_now & filling_now;
  assign violation[V_TRP] = act_new & trp_busy[dec_bank];
  assign violation[V_TRAS] = pre_open & tras_busy[dec_bank];
  assign violation[V_TWTR] = column_ok & dec_read & open_now & twtr_busy[dec_bank];
  assign violation[V_CHANNEL] = act_new & channel_busy;
  assign violation[V_QUEUE] = transfer & queue_full;

  // column command and flags at edge 1
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_force_ue <= 1'b0;
      wr_valid <= 1'b0;
      wr_store <= 1'b0;
      col_poison <= 1'b0;
      col_bank <= '0;
      col_col <= '0;
      viol_set <= '0;
      ev_viol <= 1'b0;
    end else begin
      rd_valid <= column_ok & dec_read;
      rd_force_ue <= ~open_now | filling_now;
      wr_valid <= column_ok & dec_write;
      wr_store <= open_now & ~filling_now;
      col_poison <= dec_poison;
      col_bank <= dec_bank;
      col_col <= dec_col;
      viol_set <= violation;
      ev_viol <= |violation;
    end
  end

  assign retire_bank = fill_ring[fill_retire[INDEX_W-1:0]];

  // timer loads, ready before the command is known
  assign trcd_start = count_down(cfg_trcd);
  assign trp_start = count_down(cfg_trp);
  assign tras_start = count_down(cfg_tras);
  assign twtr_start = count_down(cfg_twtr);

  // per-bank state and timers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic               selected;
    logic [INDEX_W-1:0] fill_slot;
    logic [7:0]         trcd_count;
    logic [7:0]         trp_count;
    logic [7:0]         tras_count;
    logic [7:0]         twtr_count;
    logic [8:0]         trcd_next;
    logic [8:0]         trp_next;
    logic [8:0]         tras_next;
    logic [8:0]         twtr_next;
    logic               fill_retired;
    logic [3:0]         commit_count;

    assign selected = dec_bank == 4'(b);
    assign commit_now[b] = commit_valid & (commit_bank == 4'(b));

    // commits inside a window that an ACT found running belong to the previous row, since the new row is filling
    // and takes no write until well after that window has closed
    assign row_commit[b] = commit_now[b] & ~commit_stale[b];
    assign fill_retired = fill_done & (retire_bank == 4'(b)) & (fill_slot == fill_retire[INDEX_W-1:0]);

    assign trcd_next = (act_exec & selected) ? trcd_start : count_down(trcd_count);
    assign tras_next = (act_exec & selected) ? tras_start : count_down(tras_count);
    assign trp_next = (pre_open & selected) ? trp_start : count_down(trp_count);
    assign twtr_next = (write_open & selected) ? twtr_start : count_down(twtr_count);

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_open[b] <= 1'b0;
        bank_filling[b] <= 1'b0;
        bank_dirty[b] <= 1'b0;
        fill_slot <= '0;
        trcd_count <= '0;
        trp_count <= '0;
        tras_count <= '0;
        twtr_count <= '0;
        trcd_busy[b] <= 1'b0;
        trp_busy[b] <= 1'b0;
        tras_busy[b] <= 1'b0;
        twtr_busy[b] <= 1'b0;
        commit_count <= '0;
        commit_busy[b] <= 1'b0;
        commit_stale[b] <= 1'b0;
      end else begin
        trcd_count <= trcd_next[7:0];
        trp_count <= trp_next[7:0];
        tras_count <= tras_next[7:0];
        twtr_count <= twtr_next[7:0];
        trcd_busy[b] <= trcd_next[8];
        trp_busy[b] <= trp_next[8];
        tras_busy[b] <= tras_next[8];
        twtr_busy[b] <= twtr_next[8];

        if (fill_retired)
          bank_filling[b] <= 1'b0;

        if (store & selected) begin
          commit_count <= COMMIT_WINDOW;
          commit_busy[b] <= 1'b1;
        end else if (commit_busy[b]) begin
          commit_count <= commit_count - 4'd1;
          commit_busy[b] <= commit_count != 4'd1;
        end

        if (act_exec & selected)
          commit_stale[b] <= commit_busy[b];
        else if (~commit_busy[b])
          commit_stale[b] <= 1'b0;

        if (row_commit[b])
          bank_dirty[b] <= 1'b1;

        if (pre_open & selected) begin
          bank_open[b] <= 1'b0;
          bank_filling[b] <= 1'b0;
          bank_dirty[b] <= 1'b0;
        end

        if (act_exec & selected) begin
          bank_open[b] <= 1'b1;
          bank_filling[b] <= 1'b1;
          bank_dirty[b] <= 1'b0;
          fill_slot <= fill_tail[INDEX_W-1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (act_exec & selected)
        bank_address[b] <= {cfg_row_base, dec_row};
    end
  end

  assign status_open = bank_open;
  assign status_filling = bank_filling;

  // channel timer
  // an addition is held for one cycle in channel_add, with channel_left keeping the value that its command found,
  // and the sum is saturated before that cycle's decrement
  assign channel_sum = {1'b0, channel_left} + {3'b000, channel_add};
  assign channel_value = channel_adding ? (channel_sum[10] ? 10'h3fe : channel_sum[9:0] - 10'd1) : channel_left;
  assign channel_busy = channel_value != 10'd0;
  assign channel_load = act_exec ? cfg_tfill : cfg_twb;
  assign channel_adds = (act_exec & (cfg_tfill != 8'd0)) | (wb_push & (cfg_twb != 8'd0));

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      channel_left <= '0;
      channel_adding <= 1'b0;
      channel_add <= '0;
    end else begin
      channel_adding <= channel_adds;
      channel_add <= channel_load;
      if (channel_adds)
        channel_left <= channel_value;
      else if (channel_value != 10'd0)
        channel_left <= channel_value - 10'd1;
      else
        channel_left <= '0;
    end
  end

  // transfers not yet completed on this side
  assign queue_full = outstanding == (INDEX_W + 1)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (transfer_rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + (INDEX_W + 1)'(act_exec | wb_push) - (INDEX_W + 1)'(fill_done) - (INDEX_W + 1)'(wb_done | wb_skip_now);
  end

  // transfer queue to the request fifo
  assign request_row = act_exec ? {cfg_row_base, dec_bank, dec_row} : {bank_address[dec_bank][27:16], dec_bank, bank_address[dec_bank][15:0]};
  assign head_blocked = transfer_wait[transfer_head[INDEX_W-1:0]];
  assign head_skip = (transfer_head != transfer_tail) & transfer_skip[transfer_head[INDEX_W-1:0]];
  assign req_valid = (transfer_head != transfer_tail) & ~head_blocked & ~head_skip;
  assign req_data = {epoch, transfer_ring[transfer_head[INDEX_W-1:0]]};

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      transfer_head <= '0;
      transfer_tail <= '0;
    end else begin
      if (act_exec | wb_push)
        transfer_tail <= transfer_tail + 1'b1;
      if ((req_valid & req_ready) | head_skip)
        transfer_head <= transfer_head + 1'b1;
    end
  end

  // unsure write-backs
  for (genvar b = 0; b < BANKS; b++) begin : g_unsure
    assign unsure_confirm[b] = unsure_pending[b] & commit_now[b];
    assign unsure_cancel[b] = unsure_pending[b] & ~unsure_confirm[b] & ~commit_busy[b];
  end

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      unsure_pending <= '0;
      transfer_wait <= '0;
      transfer_skip <= '0;
      wb_skip <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (unsure_confirm[b] | unsure_cancel[b]) begin
          unsure_pending[b] <= 1'b0;
          transfer_wait[unsure_transfer_slot[b]] <= 1'b0;
        end
        if (unsure_cancel[b]) begin
          transfer_skip[unsure_transfer_slot[b]] <= 1'b1;
          wb_skip[unsure_wb_slot[b]] <= 1'b1;
        end
      end
      if (act_exec | wb_push) begin
        transfer_wait[transfer_tail[INDEX_W-1:0]] <= wb_unsure;
        transfer_skip[transfer_tail[INDEX_W-1:0]] <= 1'b0;
      end
      if (wb_push)
        wb_skip[wb_tail[INDEX_W-1:0]] <= 1'b0;
      if (wb_unsure)
        unsure_pending[dec_bank] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_unsure) begin
      unsure_transfer_slot[dec_bank] <= transfer_tail[INDEX_W-1:0];
      unsure_wb_slot[dec_bank] <= wb_tail[INDEX_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (act_exec | wb_push)
      transfer_ring[transfer_tail[INDEX_W-1:0]] <= {wb_push, request_row};
  end

  // fills in command order
  // a fill leaves fill_pop when its last beat is taken and fill_retire when its last codeword is written
  assign fill_pending = fill_pop != fill_tail;
  assign fill_bank = fill_ring[fill_pop[INDEX_W-1:0]];

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      fill_tail <= '0;
      fill_pop <= '0;
      fill_retire <= '0;
    end else begin
      if (act_exec)
        fill_tail <= fill_tail + 1'b1;
      if (fill_advance)
        fill_pop <= fill_pop + 1'b1;
      if (fill_done)
        fill_retire <= fill_retire + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (act_exec)
      fill_ring[fill_tail[INDEX_W-1:0]] <= dec_bank;
  end

  // write-backs in command order
  // the readout of a new write-back waits 16 cycles after the last dirty PRE so that every accepted write has committed
  assign wb_skip_now = (wb_head != wb_tail) & wb_skip[wb_head[INDEX_W-1:0]];
  assign wb_pending = (wb_head != wb_tail) & ~wb_skip[wb_head[INDEX_W-1:0]];
  assign wb_bank = wb_ring[wb_head[INDEX_W-1:0]];
  assign wb_hold = wb_delay != 5'd0;

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      wb_tail <= '0;
      wb_head <= '0;
      wb_delay <= '0;
    end else begin
      if (wb_push)
        wb_tail <= wb_tail + 1'b1;
      if (wb_done | wb_skip_now)
        wb_head <= wb_head + 1'b1;
      if (wb_push)
        wb_delay <= 5'd16;
      else if (wb_hold)
        wb_delay <= wb_delay - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_push)
      wb_ring[wb_tail[INDEX_W-1:0]] <= dec_bank;
  end

  // epoch
  // only a ck_bs reset clears the epoch, and the end of every ck_dev reset starts a new one
  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (bs_rst)
      epoch <= '0;
    else if (rst_last & ~rst)
      epoch <= epoch + 1'b1;
  end

endmodule
