module mdm_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 7
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_count,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  // pointers count modulo 2*DEPTH and travel as the reflected Gray codes
  // 8-DEPTH to 7+DEPTH, which flip one bit at every step, the wrap
  // included. each code is sent XORed with the first, so pointer 0 is 0
  localparam int SPAN = 2 * DEPTH;
  localparam int OFFSET = 8 - DEPTH;
  localparam logic [3:0] FIRST = 4'(OFFSET);
  localparam logic [3:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [3:0] LAST_INDEX = 4'(SPAN - 1);
  localparam logic [2:0] LAST_ADDR = 3'(DEPTH - 1);
  localparam int ADDR_W = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam int SETTLE = 6;

  function automatic logic [3:0] to_code(input logic [3:0] index);
    logic [3:0] shifted;
    shifted = index + FIRST;
    return shifted ^ (shifted >> 1) ^ FIRST_GRAY;
  endfunction

  function automatic logic [3:0] to_index(input logic [3:0] code);
    logic [3:0] gray;
    logic [3:0] binary;
    gray = code ^ FIRST_GRAY;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary - FIRST;
  endfunction

  function automatic logic [3:0] distance(input logic [3:0] ahead, input logic [3:0] behind);
    if (ahead >= behind) begin
      return ahead - behind;
    end
    return ahead + 4'(SPAN) - behind;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic              rd_rst_wr;
  logic              wr_clear;
  logic [SETTLE-1:0] wr_rst_history;
  logic              wr_rewind;
  logic [3:0]        rd_code_wr;
  logic [3:0]        wr_used;
  logic              wr_push;
  logic [3:0]        wr_index;
  logic [3:0]        wr_index_next;
  logic [2:0]        wr_addr;
  logic [3:0]        wr_code;

  logic              wr_rst_rd;
  logic              rd_clear;
  logic [SETTLE-1:0] rd_rst_history;
  logic              rd_rewind;
  logic [3:0]        wr_code_rd;
  logic [3:0]        rd_used;
  logic              rd_pop;
  logic [3:0]        rd_index;
  logic [3:0]        rd_index_next;
  logic [2:0]        rd_addr;
  logic [3:0]        rd_code;

  // clear
  // either reset clears both sides. a pointer jumps back to zero only while
  // the other side is held in clear, or that side could sample the jump
  // half-way. it does so at once under the other side's reset, and SETTLE
  // cycles into its own reset, when the other side has seen it
  mdm_sync #(
    .WIDTH (1)
  ) u_rd_rst_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_rst),
    .q   (rd_rst_wr)
  );

  mdm_sync #(
    .WIDTH (1)
  ) u_wr_rst_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_rst),
    .q   (wr_rst_rd)
  );

  always_ff @(posedge wr_clk) begin
    wr_rst_history <= {wr_rst_history[SETTLE-2:0], wr_rst};
  end

  always_ff @(posedge rd_clk) begin
    rd_rst_history <= {rd_rst_history[SETTLE-2:0], rd_rst};
  end

  assign wr_clear  = wr_rst | rd_rst_wr;
  assign wr_rewind = rd_rst_wr | (wr_rst & (&wr_rst_history));
  assign rd_clear  = rd_rst | wr_rst_rd;
  assign rd_rewind = wr_rst_rd | (rd_rst & (&rd_rst_history));

  // write side
  mdm_sync #(
    .WIDTH (4)
  ) u_rd_code_sync (
    .clk (wr_clk),
    .rst (wr_clear),
    .d   (rd_code),
    .q   (rd_code_wr)
  );

  assign wr_used       = distance(wr_index, to_index(rd_code_wr));
  assign wr_push       = wr_valid & wr_ready & ~wr_clear;
  assign wr_index_next = (wr_index == LAST_INDEX) ? 4'd0 : wr_index + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_rewind) begin
      wr_index <= 4'd0;
      wr_addr  <= 3'd0;
      wr_code  <= 4'd0;
    end else if (wr_push) begin
      wr_index <= wr_index_next;
      wr_addr  <= (wr_addr == LAST_ADDR) ? 3'd0 : wr_addr + 3'd1;
      wr_code  <= to_code(wr_index_next);
    end
  end

  // a side in clear reports itself full, so wr_ready always equals
  // wr_count < DEPTH
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ready <= 1'b0;
      wr_count <= 4'(DEPTH);
    end else if (wr_push) begin
      wr_ready <= wr_used < 4'(DEPTH - 1);
      wr_count <= wr_used + 4'd1;
    end else begin
      wr_ready <= wr_used < 4'(DEPTH);
      wr_count <= wr_used;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_addr[ADDR_W-1:0]] <= wr_data;
    end
  end

  // read side
  mdm_sync #(
    .WIDTH (4)
  ) u_wr_code_sync (
    .clk (rd_clk),
    .rst (rd_clear),
    .d   (wr_code),
    .q   (wr_code_rd)
  );

  assign rd_used       = distance(to_index(wr_code_rd), rd_index);
  assign rd_pop        = rd_valid & rd_ready & ~rd_clear;
  assign rd_index_next = (rd_index == LAST_INDEX) ? 4'd0 : rd_index + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rewind) begin
      rd_index <= 4'd0;
      rd_addr  <= 3'd0;
      rd_code  <= 4'd0;
    end else if (rd_pop) begin
      rd_index <= rd_index_next;
      rd_addr  <= (rd_addr == LAST_ADDR) ? 3'd0 : rd_addr + 3'd1;
      rd_code  <= to_code(rd_index_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_valid <= 1'b0;
    end else if (rd_pop) begin
      rd_valid <= rd_used > 4'd1;
    end else begin
      rd_valid <= rd_used != 4'd0;
    end
  end

  assign rd_data = storage[rd_addr[ADDR_W-1:0]];

endmodule
