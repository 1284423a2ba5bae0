module mdm_row_buffer
  import mdm_pkg::*;
#(
  parameter int FIFO_DEPTH = 7,
  parameter int FILL_SLOTS = 4
)
(
  input  logic                clk,
  input  logic                rst,
  input  logic                bs_rst,
  input  logic                scan_en,

  input  logic                rd_valid,
  input  logic                rd_force_ue,
  input  logic [3:0]          rd_bank,
  input  logic [5:0]          rd_col,

  input  logic                commit_valid,
  input  logic [3:0]          commit_bank,
  input  logic [5:0]          commit_col,
  input  logic [CW_DATA-1:0]  commit_data,
  input  logic [CW_CHECK-1:0] commit_check,

  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [259:0]        fill_data,
  input  logic [EPOCH_W-1:0]  epoch,
  input  logic                fill_pending,
  input  logic [3:0]          fill_bank,
  output logic                fill_advance,
  output logic                fill_done,

  input  logic                wb_pending,
  input  logic                wb_hold,
  input  logic [3:0]          wb_bank,
  output logic                wb_done,
  input  logic [3:0]          wb_count,
  input  logic                wb_push,

  output logic                cw_valid,
  output logic                cw_host,
  output logic                cw_force_ue,
  output logic [CW_DATA-1:0]  cw_data,
  output logic [CW_CHECK-1:0] cw_check
);

  localparam int PAIRS = 4;

  logic                  transfer_rst;

  logic                  beat_valid;
  logic [EPOCH_W-1:0]    beat_epoch;
  logic [1:0]            beat_sev;
  logic [CW_DATA-1:0]    beat_data;
  logic                  beat_current;
  logic                  beat_room;
  logic                  beat_accept;
  logic                  beat_leave;
  logic [CW_CHECK-1:0]   beat_check_raw;
  logic [CW_CHECK-1:0]   beat_check;

  logic [5:0]            fill_col;
  logic                  fill_parity;
  logic [1:0]            done_wait;
  logic                  done_next;
  logic [1:0]            parity_busy;

  logic [FILL_SLOTS-1:0] slot_valid [PAIRS];
  logic [CW_DATA-1:0]    slot_data [PAIRS][FILL_SLOTS];
  logic [CW_CHECK-1:0]   slot_check [PAIRS][FILL_SLOTS];
  logic [7:0]            slot_address [PAIRS][FILL_SLOTS];
  logic                  slot_parity [PAIRS][FILL_SLOTS];
  logic [PAIRS-1:0]      slot_full;

  logic [PAIRS-1:0]      host_read;
  logic [PAIRS-1:0]      host_commit;
  logic [PAIRS-1:0]      held;
  logic [7:0]            held_address [PAIRS];
  logic [PAIRS-1:0]      use_held;
  logic [PAIRS-1:0]      use_commit;
  logic [PAIRS-1:0]      fill_request;
  logic [PAIRS-1:0]      fill_grant;
  logic [1:0]            check_host;

  logic [5:0]            wb_col;
  logic                  wb_ready;
  logic [PAIRS-1:0]      wb_grant;
  logic                  wb_issue;
  logic [3:0]            in_flight;
  logic [3:0]            credit_base;
  logic                  credit_ok;
  logic                  push_seen;
  logic                  push_retire;

  logic [PAIRS-1:0]      data_ce;
  logic [PAIRS-1:0]      data_we;
  logic [7:0]            data_address [PAIRS];
  logic [CW_DATA-1:0]    data_write [PAIRS];
  logic [CW_DATA-1:0]    data_read [PAIRS];
  logic [PAIRS-1:0]      select_2;
  logic [PAIRS-1:0]      select_3;
  logic [CW_DATA-1:0]    pair_out [PAIRS];

  logic [1:0]            check_ren;
  logic [6:0]            check_raddr [2];
  logic [1:0]            check_rslot [2];
  logic [1:0]            check_wen;
  logic [6:0]            check_waddr [2];
  logic [3:0]            check_wslot [2];
  logic [CW_CHECK-1:0]   check_write [2];
  logic [63:0]           check_read [2];
  logic [1:0]            check_ren_3;
  logic [1:0]            check_rslot_3 [2];
  logic [CW_CHECK-1:0]   check_out [2];

  logic                  meta_valid_2;
  logic                  meta_host_2;
  logic                  meta_force_2;
  logic                  meta_valid_3;
  logic                  meta_host_3;
  logic                  meta_force_3;
  logic                  meta_valid_4;
  logic                  meta_host_4;
  logic                  meta_force_4;

  assign transfer_rst = rst | bs_rst;

  // fill beat register
  // beats of an older epoch, or with no fill expected, are dropped here
  assign beat_current = (beat_epoch == epoch) & fill_pending;
  assign beat_room = ~slot_full[fill_col[1:0]];
  assign beat_accept = beat_valid & beat_current & beat_room;
  assign beat_leave = beat_valid & (~beat_current | beat_room);
  assign fill_ready = ~beat_valid | beat_leave;

  always_ff @(posedge clk) begin
    if (transfer_rst)
      beat_valid <= 1'b0;
    else if (fill_ready)
      beat_valid <= fill_valid;
  end

  always_ff @(posedge clk) begin
    if (fill_ready & fill_valid)
      {beat_epoch, beat_sev, beat_data} <= fill_data;
  end

  // fill encoder
  assign beat_check_raw = ecc_encode(beat_data);

  always_comb begin
    case (beat_sev)
      SEV_POISON: beat_check = ~beat_check_raw;
      SEV_UNCORR: beat_check = beat_check_raw ^ CHECK_UNCORR_PATTERN;
      default: beat_check = beat_check_raw;
    endcase
  end

  // fill column count
  assign fill_advance = beat_accept & (fill_col == 6'(ROW_COLS - 1));

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      fill_col <= '0;
      fill_parity <= 1'b0;
    end else if (beat_accept) begin
      fill_col <= fill_col + 6'd1;
      if (fill_col == 6'(ROW_COLS - 1))
        fill_parity <= ~fill_parity;
    end
  end

  // fill queues, one per pair, head at slot 0
  for (genvar p = 0; p < PAIRS; p++) begin : g_queue
    logic                  push;
    logic                  pop;
    logic [FILL_SLOTS-1:0] kept;
    logic [FILL_SLOTS-1:0] load;

    assign push = beat_accept & (fill_col[1:0] == 2'(p));
    assign pop = fill_grant[p];
    assign kept = pop ? (slot_valid[p] >> 1) : slot_valid[p];
    assign slot_full[p] = &slot_valid[p];

    for (genvar i = 0; i < FILL_SLOTS; i++) begin : g_load
      if (i == 0) begin : g_first
        assign load[i] = push & ~kept[i];
      end else begin : g_next
        assign load[i] = push & ~kept[i] & kept[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (transfer_rst)
        slot_valid[p] <= '0;
      else
        slot_valid[p] <= kept | load;
    end

    for (genvar i = 0; i < FILL_SLOTS; i++) begin : g_slot
      always_ff @(posedge clk) begin
        if (load[i]) begin
          slot_data[p][i] <= beat_data;
          slot_check[p][i] <= beat_check;
          slot_address[p][i] <= {fill_bank, fill_col[5:2]};
          slot_parity[p][i] <= fill_parity;
        end else if (pop) begin
          if (i + 1 < FILL_SLOTS) begin
            slot_data[p][i] <= slot_data[p][(i + 1) % FILL_SLOTS];
            slot_check[p][i] <= slot_check[p][(i + 1) % FILL_SLOTS];
            slot_address[p][i] <= slot_address[p][(i + 1) % FILL_SLOTS];
            slot_parity[p][i] <= slot_parity[p][(i + 1) % FILL_SLOTS];
          end
        end
      end
    end
  end

  // fill completion
  // fills finish in order, so a parity bit is enough to tell the oldest fill's codewords from the next one's
  always_comb begin
    parity_busy = 2'b00;
    for (int p = 0; p < PAIRS; p++) begin
      for (int i = 0; i < FILL_SLOTS; i++) begin
        if (slot_valid[p][i])
          parity_busy[slot_parity[p][i]] = 1'b1;
      end
    end
  end

  assign fill_done = done_wait[done_next] & ~parity_busy[done_next];

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      done_wait <= 2'b00;
      done_next <= 1'b0;
    end else begin
      if (fill_done) begin
        done_wait[done_next] <= 1'b0;
        done_next <= ~done_next;
      end
      if (fill_advance)
        done_wait[fill_parity] <= 1'b1;
    end
  end

  // slot requests
  // a host write that meets a host read of its pair keeps its check write and holds its data write one cycle
  assign check_host[0] = commit_valid & ~commit_col[0];
  assign check_host[1] = commit_valid & commit_col[0];

  for (genvar p = 0; p < PAIRS; p++) begin : g_request
    assign host_read[p] = rd_valid & ~rd_force_ue & (rd_col[1:0] == 2'(p));
    assign host_commit[p] = commit_valid & (commit_col[1:0] == 2'(p));
    assign use_held[p] = held[p] & ~host_read[p];
    assign use_commit[p] = host_commit[p] & ~held[p] & ~host_read[p];
    assign fill_request[p] = slot_valid[p][0] & ~host_read[p] & ~host_commit[p] & ~held[p] & ~check_host[p % 2];
  end

  // check write port shared by pairs m and m + 2
  // the older fill goes first, then the lower column
  for (genvar m = 0; m < 2; m++) begin : g_arbiter
    logic lower_old;
    logic upper_old;
    logic upper_first;

    assign lower_old = slot_parity[m][0] == done_next;
    assign upper_old = slot_parity[m + 2][0] == done_next;
    assign upper_first = (upper_old & ~lower_old) | ((upper_old == lower_old) & (slot_address[m + 2][0][3:0] < slot_address[m][0][3:0]));

    assign fill_grant[m] = fill_request[m] & ~(fill_request[m + 2] & upper_first);
    assign fill_grant[m + 2] = fill_request[m + 2] & ~(fill_request[m] & ~upper_first);
  end

  // write-back reads take what is left, in column order, against a credit
  assign wb_ready = wb_pending & ~wb_done & credit_ok & ~rd_valid & ((wb_col != 6'd0) | ~wb_hold);

  for (genvar p = 0; p < PAIRS; p++) begin : g_wb
    assign wb_grant[p] = wb_ready & (wb_col[1:0] == 2'(p)) & ~use_held[p] & ~use_commit[p] & ~fill_request[p];
  end

  assign wb_issue = |wb_grant;

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      wb_col <= '0;
      wb_done <= 1'b0;
    end else begin
      wb_done <= wb_issue & (wb_col == 6'(ROW_COLS - 1));
      if (wb_issue)
        wb_col <= wb_col + 6'd1;
    end
  end

  // write-back fifo credit
  // a read counts as in flight until two cycles after its push, so a late wb_count never hides it
  assign credit_base = in_flight - 4'(push_retire) + wb_count;

  always_ff @(posedge clk) begin
    if (transfer_rst) begin
      in_flight <= '0;
      push_seen <= 1'b0;
      push_retire <= 1'b0;
      credit_ok <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(wb_issue) - 4'(push_retire);
      push_seen <= wb_push;
      push_retire <= push_seen;
      if (wb_issue)
        credit_ok <= credit_base < 4'(FIFO_DEPTH - 1);
      else
        credit_ok <= credit_base < 4'(FIFO_DEPTH);
    end
  end

  // pair channels at edge 2
  for (genvar p = 0; p < PAIRS; p++) begin : g_channel
    always_ff @(posedge clk) begin
      if (rst) begin
        data_ce[p] <= 1'b0;
        data_we[p] <= 1'b0;
        select_2[p] <= 1'b0;
        held[p] <= 1'b0;
      end else begin
        data_ce[p] <= host_read[p] | use_held[p] | use_commit[p] | fill_grant[p] | wb_grant[p];
        data_we[p] <= use_held[p] | use_commit[p] | fill_grant[p];
        select_2[p] <= host_read[p] | wb_grant[p];
        held[p] <= (held[p] | host_commit[p]) & host_read[p];
      end
    end

    always_ff @(posedge clk) begin
      data_address[p] <= ({8{host_read[p]}} & {rd_bank, rd_col[5:2]})
                       | ({8{use_held[p]}} & held_address[p])
                       | ({8{use_commit[p]}} & {commit_bank, commit_col[5:2]})
                       | ({8{fill_grant[p]}} & slot_address[p][0])
                       | ({8{wb_grant[p]}} & {wb_bank, wb_col[5:2]});

      if (host_commit[p])
        held_address[p] <= {commit_bank, commit_col[5:2]};

      // The write data loads even when a read takes the slot, ready for the held write. The head fill codeword
      // loads whether or not it wins the slot, which keeps the grant off this 256-bit select; a write enable
      // always comes with data loaded at the same edge.
      if (host_commit[p])
        data_write[p] <= commit_data;
      else if (slot_valid[p][0] & ~held[p])
        data_write[p] <= slot_data[p][0];
    end

    mdm_sram_256x128 u_data_a (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (data_ce[p]),
      .we      (data_we[p]),
      .addr    (data_address[p]),
      .wdata   (data_write[p][127:0]),
      .rdata   (data_read[p][127:0])
    );

    mdm_sram_256x128 u_data_b (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (data_ce[p]),
      .we      (data_we[p]),
      .addr    (data_address[p]),
      .wdata   (data_write[p][255:128]),
      .rdata   (data_read[p][255:128])
    );

    // pair output register, zero unless this pair was read
    always_ff @(posedge clk) begin
      if (rst)
        select_3[p] <= 1'b0;
      else
        select_3[p] <= select_2[p];
    end

    always_ff @(posedge clk) begin
      pair_out[p] <= select_3[p] ? data_read[p] : '0;
    end
  end

  // check channels at edge 2
  for (genvar m = 0; m < 2; m++) begin : g_check
    logic       read_here;
    logic       wb_here;
    logic [5:1] write_col;
    logic [3:0] write_bank;

    assign read_here = rd_valid & ~rd_force_ue & (rd_col[0] == 1'(m));
    assign wb_here = wb_issue & (wb_col[0] == 1'(m));

    always_comb begin
      if (check_host[m]) begin
        write_col = commit_col[5:1];
        write_bank = commit_bank;
      end else if (fill_grant[m]) begin
        write_col = {slot_address[m][0][3:0], 1'b0};
        write_bank = slot_address[m][0][7:4];
      end else begin
        write_col = {slot_address[m + 2][0][3:0], 1'b1};
        write_bank = slot_address[m + 2][0][7:4];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        check_wen[m] <= 1'b0;
        check_ren[m] <= 1'b0;
        check_ren_3[m] <= 1'b0;
      end else begin
        check_wen[m] <= check_host[m] | fill_grant[m] | fill_grant[m + 2];
        check_ren[m] <= read_here | wb_here;
        check_ren_3[m] <= check_ren[m];
      end
    end

    always_ff @(posedge clk) begin
      check_waddr[m] <= {write_bank, write_col[5:3]};
      check_wslot[m] <= 4'b0001 << write_col[2:1];

      if (check_host[m])
        check_write[m] <= commit_check;
      else if (fill_grant[m])
        check_write[m] <= slot_check[m][0];
      else
        check_write[m] <= slot_check[m + 2][0];

      if (read_here) begin
        check_raddr[m] <= {rd_bank, rd_col[5:3]};
        check_rslot[m] <= rd_col[2:1];
      end else begin
        check_raddr[m] <= {wb_bank, wb_col[5:3]};
        check_rslot[m] <= wb_col[2:1];
      end

      check_rslot_3[m] <= check_rslot[m];
      check_out[m] <= check_ren_3[m] ? check_read[m][16 * check_rslot_3[m] +: 16] : '0;
    end

    mdm_rf_128x64 u_check (
      .clk     (clk),
      .scan_en (scan_en),
      .ren     (check_ren[m]),
      .raddr   (check_raddr[m]),
      .rdata   (check_read[m]),
      .wen     (check_wen[m]),
      .waddr   (check_waddr[m]),
      .wdata   ({4{check_write[m]}}),
      .wmask   ({{16{check_wslot[m][3]}}, {16{check_wslot[m][2]}}, {16{check_wslot[m][1]}}, {16{check_wslot[m][0]}}})
    );
  end

  // codeword metadata, edges 2 to 5
  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid_2 <= 1'b0;
      meta_host_2 <= 1'b0;
      meta_force_2 <= 1'b0;
      meta_valid_3 <= 1'b0;
      meta_host_3 <= 1'b0;
      meta_force_3 <= 1'b0;
      meta_valid_4 <= 1'b0;
      meta_host_4 <= 1'b0;
      meta_force_4 <= 1'b0;
      cw_valid <= 1'b0;
      cw_host <= 1'b0;
      cw_force_ue <= 1'b0;
    end else begin
      meta_valid_2 <= rd_valid | wb_issue;
      meta_host_2 <= rd_valid;
      meta_force_2 <= rd_valid & rd_force_ue;
      meta_valid_3 <= meta_valid_2;
      meta_host_3 <= meta_host_2;
      meta_force_3 <= meta_force_2;
      meta_valid_4 <= meta_valid_3;
      meta_host_4 <= meta_host_3;
      meta_force_4 <= meta_force_3;
      cw_valid <= meta_valid_4;
      cw_host <= meta_host_4;
      cw_force_ue <= meta_force_4;
    end
  end

  // codeword register at edge 5
  always_ff @(posedge clk) begin
    cw_data <= pair_out[0] | pair_out[1] | pair_out[2] | pair_out[3];
    cw_check <= check_out[0] | check_out[1];
  end

endmodule
