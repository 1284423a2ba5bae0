module mdm_apb_regs (
  input  logic        pclk,
  input  logic        rst_p,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        dev_clk,
  input  logic        dev_rst,
  output logic [3:0]  cfg_rl,
  output logic [3:0]  cfg_wl,
  output logic [7:0]  cfg_trcd,
  output logic [7:0]  cfg_trp,
  output logic [7:0]  cfg_tras,
  output logic [7:0]  cfg_twtr,
  output logic [7:0]  cfg_tfill,
  output logic [7:0]  cfg_twb,
  output logic [11:0] cfg_row_base,
  output logic        inj_arm,
  output logic        inj_two,
  output logic [8:0]  inj_pos0,
  output logic [8:0]  inj_pos1,
  input  logic        inj_taken,
  input  logic        ev_corr,
  input  logic        ev_uncorr,
  input  logic        ev_poison,
  input  logic        ev_wcrc,
  input  logic        ev_viol,
  input  logic [10:0] viol_set,
  input  logic [15:0] status_filling,
  input  logic [15:0] status_open
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_4D01;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_LATENCY    = 12'h004;
  localparam logic [11:0] ADDR_TIMING0    = 12'h008;
  localparam logic [11:0] ADDR_TIMING1    = 12'h00C;
  localparam logic [11:0] ADDR_ROW_BASE   = 12'h010;
  localparam logic [11:0] ADDR_INJ_CTRL   = 12'h014;
  localparam logic [11:0] ADDR_INJ_POS    = 12'h018;
  localparam logic [11:0] ADDR_STATUS     = 12'h020;
  localparam logic [11:0] ADDR_VIOL       = 12'h024;
  localparam logic [11:0] ADDR_CNT_CORR   = 12'h040;
  localparam logic [11:0] ADDR_CNT_UNCORR = 12'h044;
  localparam logic [11:0] ADDR_CNT_POISON = 12'h048;
  localparam logic [11:0] ADDR_CNT_WCRC   = 12'h04C;
  localparam logic [11:0] ADDR_CNT_VIOL   = 12'h050;

  // pclk side
  logic        dev_rst_p;
  logic        rst_p_held;
  logic        setup;
  logic        mapped;
  logic        read_only;
  logic        latency_bad;
  logic        refuse;
  logic        start;
  logic        busy;
  logic        request_toggle;
  logic        ack_p;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;

  // ck_dev side
  logic        rst_p_dev;
  logic        dev_rst_seen;
  logic        dev_clear;
  logic        request_dev;
  logic        ack_toggle;
  logic        perform;
  logic        write_now;
  logic [31:0] read_value;
  logic [31:0] response;
  logic        corr_q;
  logic        uncorr_q;
  logic        poison_q;
  logic        wcrc_q;
  logic        viol_event_q;
  logic [10:0] viol_set_q;
  logic [10:0] viol;
  logic [4:0]  count_event;
  logic [4:0]  count_clear;
  logic [4:0][31:0] counters;
  logic [31:0] id_value;

  // crossings
  mdm_sync #(
    .WIDTH (2)
  ) u_to_pclk (
    .clk (pclk),
    .rst (1'b0),
    .d   ({dev_rst, ack_toggle}),
    .q   ({dev_rst_p, ack_p})
  );

  mdm_sync #(
    .WIDTH (3)
  ) u_to_dev (
    .clk (dev_clk),
    .rst (1'b0),
    .d   ({rst_p, dev_rst_p, request_toggle}),
    .q   ({rst_p_dev, dev_rst_seen, request_dev})
  );

  // ID value
  // Each bit of the low byte comes from a tie cell of its own, so that a
  // later revision can change it in metal.
  assign id_value[31:8] = ID_VALUE[31:8];

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_id_tie
    mdm_tie_cell #(
      .VALUE (ID_VALUE[bit_index])
    ) u_id_tie (
      .value (id_value[bit_index])
    );
  end

  // access decode in the setup phase
  assign setup = apb_psel & ~apb_penable;

  always_comb begin
    case (apb_paddr)
      ADDR_ID,
      ADDR_STATUS: begin
        mapped    = 1'b1;
        read_only = 1'b1;
      end
      ADDR_LATENCY,
      ADDR_TIMING0,
      ADDR_TIMING1,
      ADDR_ROW_BASE,
      ADDR_INJ_CTRL,
      ADDR_INJ_POS,
      ADDR_VIOL,
      ADDR_CNT_CORR,
      ADDR_CNT_UNCORR,
      ADDR_CNT_POISON,
      ADDR_CNT_WCRC,
      ADDR_CNT_VIOL: begin
        mapped    = 1'b1;
        read_only = 1'b0;
      end
      default: begin
        mapped    = 1'b0;
        read_only = 1'b0;
      end
    endcase
  end

  // only the byte lanes written are range checked
  assign latency_bad = (apb_paddr == ADDR_LATENCY) &
                       ((apb_pstrb[0] & ((apb_pwdata[3:0] < 4'd8) | (apb_pwdata[3:0] > 4'd12))) |
                        (apb_pstrb[1] & ((apb_pwdata[11:8] < 4'd2) | (apb_pwdata[11:8] > 4'd8))));

  assign refuse = ~mapped |
                  (apb_pwrite & (read_only | latency_bad)) |
                  (dev_rst_p & (apb_paddr != ADDR_ID));

  assign start = setup & ~apb_pready & ~refuse & (apb_paddr != ADDR_ID);

  // pclk response
  always_ff @(posedge pclk) begin
    if (rst_p) begin
      busy        <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (setup && refuse) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (setup && apb_paddr == ADDR_ID) begin
      apb_pready <= 1'b1;
      apb_prdata <= id_value;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && dev_rst_p) begin
      busy        <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (busy && ack_p == request_toggle) begin
      busy       <= 1'b0;
      apb_pready <= 1'b1;
      apb_prdata <= request_write ? 32'd0 : response;
    end
  end

  // request toggle
  // the toggle returns to zero only while ck_dev holds its side in clear,
  // at once under the ck_dev reset and one pclk cycle into the pclk reset,
  // when ck_dev has long seen it
  always_ff @(posedge pclk) begin
    rst_p_held <= rst_p;
  end

  always_ff @(posedge pclk) begin
    if (dev_rst_p || (rst_p && rst_p_held)) begin
      request_toggle <= 1'b0;
    end else if (!rst_p && start) begin
      request_toggle <= ~request_toggle;
    end
  end

  // request fields stay unchanged while ck_dev may sample them
  always_ff @(posedge pclk) begin
    if (!rst_p && start) begin
      request_addr  <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
      request_strb  <= apb_pstrb;
    end
  end

  // ck_dev handshake
  // the acknowledge returns to zero at once under the pclk reset, and under
  // the ck_dev reset only once pclk reports that it has seen that reset
  assign dev_clear = dev_rst | rst_p_dev;
  assign perform   = ~dev_clear & (request_dev != ack_toggle);
  assign write_now = perform & request_write;

  always_ff @(posedge dev_clk) begin
    if (rst_p_dev || (dev_rst && dev_rst_seen)) begin
      ack_toggle <= 1'b0;
    end else if (perform) begin
      ack_toggle <= request_dev;
    end
  end

  always_ff @(posedge dev_clk) begin
    if (perform) begin
      response <= read_value;
    end
  end

  // read multiplexer
  always_comb begin
    case (request_addr)
      ADDR_LATENCY:    read_value = {20'd0, cfg_wl, 4'd0, cfg_rl};
      ADDR_TIMING0:    read_value = {cfg_twtr, cfg_tras, cfg_trp, cfg_trcd};
      ADDR_TIMING1:    read_value = {16'd0, cfg_twb, cfg_tfill};
      ADDR_ROW_BASE:   read_value = {20'd0, cfg_row_base};
      ADDR_INJ_CTRL:   read_value = {30'd0, inj_two, inj_arm};
      ADDR_INJ_POS:    read_value = {7'd0, inj_pos1, 7'd0, inj_pos0};
      ADDR_STATUS:     read_value = {status_open, status_filling};
      ADDR_VIOL:       read_value = {21'd0, viol};
      ADDR_CNT_CORR:   read_value = counters[0];
      ADDR_CNT_UNCORR: read_value = counters[1];
      ADDR_CNT_POISON: read_value = counters[2];
      ADDR_CNT_WCRC:   read_value = counters[3];
      ADDR_CNT_VIOL:   read_value = counters[4];
      default:         read_value = 32'd0;
    endcase
  end

  // configuration
  always_ff @(posedge dev_clk) begin
    if (dev_rst) begin
      cfg_rl       <= 4'd8;
      cfg_wl       <= 4'd4;
      cfg_trcd     <= 8'hC0;
      cfg_trp      <= 8'hC0;
      cfg_tras     <= 8'h30;
      cfg_twtr     <= 8'h10;
      cfg_tfill    <= 8'hA0;
      cfg_twb      <= 8'hE1;
      cfg_row_base <= 12'd0;
      inj_pos0     <= 9'd0;
      inj_pos1     <= 9'd0;
    end else if (write_now) begin
      case (request_addr)
        ADDR_LATENCY: begin
          if (request_strb[0]) cfg_rl <= request_wdata[3:0];
          if (request_strb[1]) cfg_wl <= request_wdata[11:8];
        end
        ADDR_TIMING0: begin
          if (request_strb[0]) cfg_trcd <= request_wdata[7:0];
          if (request_strb[1]) cfg_trp <= request_wdata[15:8];
          if (request_strb[2]) cfg_tras <= request_wdata[23:16];
          if (request_strb[3]) cfg_twtr <= request_wdata[31:24];
        end
        ADDR_TIMING1: begin
          if (request_strb[0]) cfg_tfill <= request_wdata[7:0];
          if (request_strb[1]) cfg_twb <= request_wdata[15:8];
        end
        ADDR_ROW_BASE: begin
          if (request_strb[0]) cfg_row_base[7:0] <= request_wdata[7:0];
          if (request_strb[1]) cfg_row_base[11:8] <= request_wdata[11:8];
        end
        ADDR_INJ_POS: begin
          if (request_strb[0]) inj_pos0[7:0] <= request_wdata[7:0];
          if (request_strb[1]) inj_pos0[8] <= request_wdata[8];
          if (request_strb[2]) inj_pos1[7:0] <= request_wdata[23:16];
          if (request_strb[3]) inj_pos1[8] <= request_wdata[24];
        end
        default: begin
        end
      endcase
    end
  end

  // error injection
  // a new arming written in the cycle of inj_taken is kept
  always_ff @(posedge dev_clk) begin
    if (dev_rst) begin
      inj_arm <= 1'b0;
      inj_two <= 1'b0;
    end else if (write_now && request_addr == ADDR_INJ_CTRL && request_strb[0]) begin
      inj_arm <= request_wdata[0];
      inj_two <= request_wdata[1];
    end else if (inj_taken) begin
      inj_arm <= 1'b0;
    end
  end

  // event inputs
  always_ff @(posedge dev_clk) begin
    if (dev_rst) begin
      corr_q       <= 1'b0;
      uncorr_q     <= 1'b0;
      poison_q     <= 1'b0;
      wcrc_q       <= 1'b0;
      viol_event_q <= 1'b0;
      viol_set_q   <= 11'd0;
    end else begin
      corr_q       <= ev_corr;
      uncorr_q     <= ev_uncorr;
      poison_q     <= ev_poison;
      wcrc_q       <= ev_wcrc;
      viol_event_q <= ev_viol;
      viol_set_q   <= viol_set;
    end
  end

  // violation flags
  // a flag raised in the cycle of its clearing write stays set
  always_ff @(posedge dev_clk) begin
    if (dev_rst) begin
      viol <= 11'd0;
    end else if (write_now && request_addr == ADDR_VIOL) begin
      viol <= (viol & ~(request_wdata[10:0] & {{3{request_strb[1]}}, {8{request_strb[0]}}})) | viol_set_q;
    end else begin
      viol <= viol | viol_set_q;
    end
  end

  // counters
  // a clearing write wins over an increment in the same cycle
  assign count_event = {viol_event_q, wcrc_q, poison_q, uncorr_q, corr_q};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      count_clear[i] = write_now && request_addr == ADDR_CNT_CORR + 12'(4 * i);
    end
  end

  always_ff @(posedge dev_clk) begin
    for (int i = 0; i < 5; i++) begin
      if (dev_rst || count_clear[i]) begin
        counters[i] <= 32'd0;
      end else if (count_event[i] && !(&counters[i])) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

endmodule
