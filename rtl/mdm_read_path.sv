module mdm_read_path (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   cfg_rl,
  input  logic         cw_valid,
  input  logic         cw_host,
  input  logic         cw_force_ue,
  input  logic [255:0] cw_data,
  input  logic [15:0]  cw_check,
  output logic [127:0] phy_rdata,
  output logic [15:0]  phy_rcrc,
  output logic [1:0]   phy_rsev,
  output logic         ev_corr,
  output logic         ev_uncorr,
  output logic         ev_poison,
  output logic         wb_valid,
  output logic [255:0] wb_data,
  output logic [1:0]   wb_sev
);

  logic [15:0]  syndrome;
  logic [63:0]  nibble_hit;
  logic         edge6_valid;
  logic         edge6_host;
  logic         edge6_force_ue;
  logic [255:0] edge6_data;
  logic [15:0]  edge6_crc;
  logic [63:0]  edge6_nibble;

  logic [255:0] match;
  logic [15:0]  crc_correction;
  logic         syndrome_zero;
  logic         syndrome_ones;
  logic [3:0]   nibble_zero;
  logic [3:0]   nibble_single;
  logic         check_single;
  logic [1:0]   severity;
  logic         edge7_valid;
  logic         edge7_host;
  logic [255:0] edge7_data;
  logic [15:0]  edge7_crc;
  logic [1:0]   edge7_sev;

  logic [2:0]   extra_latency;
  logic         host_item;
  logic         direct;
  logic         push;
  logic [1:0]   slot_busy;
  logic [1:0]   slot_due;
  logic [1:0]   slot_free;
  logic [1:0]   slot_write;
  logic [1:0][2:0]   slot_wait;
  logic [1:0][255:0] slot_data;
  logic [1:0][15:0]  slot_crc;
  logic [1:0][1:0]   slot_sev;

  logic         take_edge7;
  logic         take_slot0;
  logic         take_slot1;
  logic         beat0_go;
  logic [255:0] beat0_data;
  logic [15:0]  beat0_crc;
  logic [1:0]   beat0_sev;
  logic         beat1_pending;
  logic [127:0] beat1_data;

  // edge 6: syndrome and raw crc
  assign syndrome = mdm_pkg::ecc_encode(cw_data) ^ cw_check;

  // the syndrome is registered as one-hot nibbles to keep the edge-7 column match at one and4
  for (genvar n = 0; n < 4; n++) begin : g_nibble
    for (genvar v = 0; v < 16; v++) begin : g_value
      localparam logic [3:0] VALUE = v;
      assign nibble_hit[16*n+v] = syndrome[4*n+:4] == VALUE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      edge6_valid <= 1'b0;
    else
      edge6_valid <= cw_valid;
  end

  always_ff @(posedge clk) begin
    edge6_host <= cw_host;
    edge6_force_ue <= cw_force_ue;
    edge6_data <= cw_data;
    edge6_crc <= mdm_pkg::crc16(cw_data);
    edge6_nibble <= nibble_hit;
  end

  // column match
  for (genvar i = 0; i < 256; i++) begin : g_match
    localparam logic [15:0] COLUMN = mdm_pkg::ECC_COLUMNS[16*i+:16];
    assign match[i] = edge6_nibble[{2'd0, COLUMN[3:0]}]
                    & edge6_nibble[{2'd1, COLUMN[7:4]}]
                    & edge6_nibble[{2'd2, COLUMN[11:8]}]
                    & edge6_nibble[{2'd3, COLUMN[15:12]}];
  end

  // crc of the flipped bit
  always_comb begin
    for (int r = 0; r < 16; r++)
      crc_correction[r] = |(match & mdm_pkg::CRC_ROWS[256*r+:256]);
  end

  // severity
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      nibble_zero[n] = edge6_nibble[16*n];
      nibble_single[n] = edge6_nibble[16*n+1] | edge6_nibble[16*n+2] | edge6_nibble[16*n+4] | edge6_nibble[16*n+8];
    end
  end

  assign syndrome_zero = &nibble_zero;
  assign syndrome_ones = edge6_nibble[15] & edge6_nibble[31] & edge6_nibble[47] & edge6_nibble[63];
  assign check_single = (nibble_single[0] & nibble_zero[1] & nibble_zero[2] & nibble_zero[3])
                      | (nibble_zero[0] & nibble_single[1] & nibble_zero[2] & nibble_zero[3])
                      | (nibble_zero[0] & nibble_zero[1] & nibble_single[2] & nibble_zero[3])
                      | (nibble_zero[0] & nibble_zero[1] & nibble_zero[2] & nibble_single[3]);

  always_comb begin
    if (edge6_force_ue)
      severity = mdm_pkg::SEV_UNCORR;
    else if (syndrome_zero)
      severity = mdm_pkg::SEV_CLEAN;
    else if (syndrome_ones)
      severity = mdm_pkg::SEV_POISON;
    else if (check_single | (|match))
      severity = mdm_pkg::SEV_CORR;
    else
      severity = mdm_pkg::SEV_UNCORR;
  end

  // edge 7: corrected word
  always_ff @(posedge clk) begin
    if (rst) begin
      edge7_valid <= 1'b0;
      ev_corr <= 1'b0;
      ev_uncorr <= 1'b0;
      ev_poison <= 1'b0;
    end else begin
      edge7_valid <= edge6_valid;
      ev_corr <= edge6_valid & edge6_host & (severity == mdm_pkg::SEV_CORR);
      ev_uncorr <= edge6_valid & edge6_host & (severity == mdm_pkg::SEV_UNCORR);
      ev_poison <= edge6_valid & edge6_host & (severity == mdm_pkg::SEV_POISON);
    end
  end

  always_ff @(posedge clk) begin
    edge7_host <= edge6_host;
    edge7_sev <= severity;
    if (edge6_force_ue) begin
      edge7_data <= '0;
      edge7_crc <= '0;
    end else begin
      edge7_data <= edge6_data ^ match;
      edge7_crc <= edge6_crc ^ crc_correction;
    end
  end

  // write-back codewords
  assign wb_valid = edge7_valid & ~edge7_host;
  assign wb_data = edge7_data;
  assign wb_sev = {edge7_sev[1], edge7_sev[1] & edge7_sev[0]};

  // latency queue
  // two slots are enough because host codewords come at least two cycles apart and wait at most four
  assign extra_latency = cfg_rl[2:0];
  assign host_item = edge7_valid & edge7_host;
  assign direct = host_item & (extra_latency == 3'd0);
  assign push = host_item & (extra_latency != 3'd0);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_due[k] = slot_busy[k] & (slot_wait[k] == 3'd1);
      slot_free[k] = ~slot_busy[k] | slot_due[k];
    end
  end

  assign slot_write[0] = push & slot_free[0];
  assign slot_write[1] = push & ~slot_free[0] & slot_free[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int k = 0; k < 2; k++)
        slot_busy[k] <= slot_write[k] | (slot_busy[k] & ~slot_due[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (slot_write[k]) begin
        slot_wait[k] <= extra_latency;
        slot_data[k] <= edge7_data;
        slot_crc[k] <= edge7_crc;
        slot_sev[k] <= edge7_sev;
      end else begin
        slot_wait[k] <= slot_wait[k] - 3'd1;
      end
    end
  end

  // beat 0 source
  // only a lowered RL with reads in flight makes two sources due together, and then edge 7 wins over slot 1 and slot 1 over slot 0
  assign take_edge7 = direct;
  assign take_slot1 = slot_due[1] & ~direct;
  assign take_slot0 = slot_due[0] & ~direct & ~slot_due[1];
  assign beat0_go = take_edge7 | take_slot0 | take_slot1;

  assign beat0_data = ({256{take_edge7}} & edge7_data)
                    | ({256{take_slot0}} & slot_data[0])
                    | ({256{take_slot1}} & slot_data[1]);
  assign beat0_crc = ({16{take_edge7}} & edge7_crc)
                   | ({16{take_slot0}} & slot_crc[0])
                   | ({16{take_slot1}} & slot_crc[1]);
  assign beat0_sev = ({2{take_edge7}} & edge7_sev)
                   | ({2{take_slot0}} & slot_sev[0])
                   | ({2{take_slot1}} & slot_sev[1]);

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_rdata <= '0;
      phy_rcrc <= '0;
      phy_rsev <= '0;
      beat1_pending <= 1'b0;
    end else begin
      beat1_pending <= beat0_go;
      phy_rcrc <= beat0_crc;
      phy_rsev <= beat0_sev;
      if (beat0_go)
        phy_rdata <= beat0_data[127:0];
      else if (beat1_pending)
        phy_rdata <= beat1_data;
      else
        phy_rdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    beat1_data <= beat0_data[255:128];
  end

  always @(posedge clk) begin
    if (!rst)
      host_spacing: assert (!(cw_valid && cw_host && edge6_valid && edge6_host));
  end

endmodule
