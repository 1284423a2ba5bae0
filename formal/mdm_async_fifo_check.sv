module mdm_async_fifo_check #(
  parameter int DEPTH = 7,
  parameter bit ORDER = 1'b0
) (
  input logic       wr_clk,
  input logic       rd_clk,
  input logic       wr_rst_request,
  input logic       rd_rst_request,
  input logic       wr_valid,
  input logic       rd_ready,
  input logic [3:0] wr_data
);

  // entries carry sequence numbers only when their order is checked
  localparam int WIDTH = ORDER ? 4 : 1;
  localparam logic [3:0] HOLD = 4'd10;

  logic             wr_rst = 1'b1;
  logic             rd_rst = 1'b1;
  logic             wr_ready;
  logic [3:0]       wr_count;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;

  // resets leave flops of their own domain
  always_ff @(posedge wr_clk) begin
    wr_rst <= wr_rst_request;
  end

  always_ff @(posedge rd_clk) begin
    rd_rst <= rd_rst_request;
  end

  // clocks keep running
  // a clock never makes a third edge without an edge of the other, so
  // the ratio of the two is at most two
  localparam logic [1:0] RUN_LIMIT = 2'd3;

  logic       wr_toggle = 1'b0;
  logic       rd_toggle = 1'b0;
  logic       rd_toggle_wr = 1'b0;
  logic       wr_toggle_rd = 1'b0;
  logic [1:0] wr_run = 2'd0;
  logic [1:0] rd_run = 2'd0;

  always_ff @(posedge wr_clk) begin
    wr_toggle    <= ~wr_toggle;
    rd_toggle_wr <= rd_toggle;
    wr_run       <= (rd_toggle_wr != rd_toggle) ? 2'd1 : wr_run + 2'd1;
  end

  always_ff @(posedge rd_clk) begin
    rd_toggle    <= ~rd_toggle;
    wr_toggle_rd <= wr_toggle;
    rd_run       <= (wr_toggle_rd != wr_toggle) ? 2'd1 : rd_run + 2'd1;
  end

  always_comb begin
    if (wr_run == RUN_LIMIT && rd_toggle_wr == rd_toggle) begin
      assume (!wr_clk);
    end
    if (rd_run == RUN_LIMIT && wr_toggle_rd == wr_toggle) begin
      assume (!rd_clk);
    end
  end

  // minimum reset length
  // a reset is held for HOLD edges of its own clock, and so for at least
  // HOLD / 2 edges of the other
  logic [3:0] wr_age = 4'd0;
  logic [3:0] rd_age = 4'd0;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst) begin
      wr_age <= 4'd0;
    end else if (wr_age != HOLD) begin
      wr_age <= wr_age + 4'd1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst) begin
      rd_age <= 4'd0;
    end else if (rd_age != HOLD) begin
      rd_age <= rd_age + 4'd1;
    end
  end

  always_comb begin
    if (wr_rst && wr_age != HOLD) begin
      assume (wr_rst_request);
    end
    if (rd_rst && rd_age != HOLD) begin
      assume (rd_rst_request);
    end
  end

  mdm_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data[WIDTH-1:0]),
    .wr_count (wr_count),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data)
  );

endmodule

module mdm_async_fifo_properties #(
  parameter int DEPTH = 7,
  parameter int WIDTH = 4
) (
  input logic       wr_clk,
  input logic       rd_clk,
  input logic       wr_clear,
  input logic       rd_clear,
  input logic       wr_rewind,
  input logic       rd_rewind,
  input logic       wr_push,
  input logic       rd_pop,
  input logic       wr_ready,
  input logic       rd_valid,
  input logic [3:0] wr_count,
  input logic [3:0] wr_index,
  input logic [3:0] rd_index,
  input logic [3:0] wr_code,
  input logic [3:0] rd_code,
  input logic [WIDTH-1:0] wr_data,
  input logic [WIDTH-1:0] rd_data
);

  localparam logic [3:0] SPAN = 4'(2 * DEPTH);

  function automatic logic [2:0] flipped(input logic [3:0] older, input logic [3:0] newer);
    logic [3:0] change;
    change = older ^ newer;
    return 3'(change[0]) + 3'(change[1]) + 3'(change[2]) + 3'(change[3]);
  endfunction

  logic [3:0] occupancy;

  assign occupancy = (wr_index >= rd_index) ? wr_index - rd_index : wr_index + SPAN - rd_index;

  // pointer steps
  logic       wr_seen = 1'b0;
  logic       wr_stepped;
  logic       wr_rewound;
  logic [3:0] wr_code_before;
  logic       rd_seen = 1'b0;
  logic       rd_stepped;
  logic       rd_rewound;
  logic [3:0] rd_code_before;

  always_ff @(posedge wr_clk) begin
    wr_seen        <= 1'b1;
    wr_stepped     <= wr_push;
    wr_rewound     <= wr_rewind;
    wr_code_before <= wr_code;
  end

  always_ff @(posedge rd_clk) begin
    rd_seen        <= 1'b1;
    rd_stepped     <= rd_pop;
    rd_rewound     <= rd_rewind;
    rd_code_before <= rd_code;
  end

  always_comb begin
    if (wr_seen && wr_stepped) begin
      assert (flipped(wr_code_before, wr_code) == 3'd1);
    end
    if (wr_seen && !wr_stepped && !wr_rewound) begin
      assert (wr_code == wr_code_before);
    end
    if (rd_seen && rd_stepped) begin
      assert (flipped(rd_code_before, rd_code) == 3'd1);
    end
    if (rd_seen && !rd_stepped && !rd_rewound) begin
      assert (rd_code == rd_code_before);
    end
  end

  // no overflow or underflow
  always_comb begin
    if (wr_push) begin
      assert (occupancy < 4'(DEPTH));
    end
    if (rd_pop) begin
      assert (occupancy != 4'd0);
    end
    if (wr_seen) begin
      assert (wr_ready == (wr_count < 4'(DEPTH)));
    end
    if (!wr_clear && !rd_clear) begin
      assert (occupancy <= 4'(DEPTH));
      assert (wr_count >= occupancy);
    end
  end

  // entries leave in order
  if (WIDTH == 4) begin : order
    logic [3:0] wr_sequence;
    logic [3:0] rd_sequence;

    always_ff @(posedge wr_clk) begin
      if (wr_rewind) begin
        wr_sequence <= 4'd0;
      end else if (wr_push) begin
        wr_sequence <= wr_sequence + 4'd1;
      end
    end

    always_ff @(posedge rd_clk) begin
      if (rd_rewind) begin
        rd_sequence <= 4'd0;
      end else if (rd_pop) begin
        rd_sequence <= rd_sequence + 4'd1;
      end
    end

    always_comb begin
      assume (wr_data == wr_sequence);
      if (rd_valid && !rd_clear) begin
        assert (rd_data == rd_sequence);
      end
    end
  end

endmodule

bind mdm_async_fifo mdm_async_fifo_properties #(
  .DEPTH (DEPTH),
  .WIDTH (WIDTH)
) u_properties (
  .wr_clk    (wr_clk),
  .rd_clk    (rd_clk),
  .wr_clear  (wr_clear),
  .rd_clear  (rd_clear),
  .wr_rewind (wr_rewind),
  .rd_rewind (rd_rewind),
  .wr_push   (wr_push),
  .rd_pop    (rd_pop),
  .wr_ready  (wr_ready),
  .rd_valid  (rd_valid),
  .wr_count  (wr_count),
  .wr_index  (wr_index),
  .rd_index  (rd_index),
  .wr_code   (wr_code),
  .rd_code   (rd_code),
  .wr_data   (wr_data),
  .rd_data   (rd_data)
);
