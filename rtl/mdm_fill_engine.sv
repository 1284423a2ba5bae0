module mdm_fill_engine
  import mdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         dev_rst,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [34:0]  req_data,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [259:0] fill_data,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [259:0] wb_data,

  output logic         bl_req_valid,
  input  logic         bl_req_ready,
  output logic         bl_req_write,
  output logic [31:0]  bl_req_row,

  output logic         bl_wb_valid,
  input  logic         bl_wb_ready,
  output logic [255:0] bl_wb_data,
  output logic [1:0]   bl_wb_sev,

  input  logic         bl_fill_valid,
  output logic         bl_fill_ready,
  input  logic [255:0] bl_fill_data,
  input  logic [1:0]   bl_fill_sev
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    FILL,
    WRITE_BACK
  } state_t;

  state_t             state;
  logic [EPOCH_W-1:0] epoch;
  logic [5:0]         beat;
  logic               last_loaded;
  logic               lost_q;
  logic               lost;
  logic               take_request;
  logic               fill_beat;
  logic               wb_free;
  logic               wb_stale;
  logic               wb_sending;
  logic               wb_take;
  logic               wb_drop;
  logic               wb_load;

  // a transfer whose ck_dev side was reset still runs to its end on the link
  assign lost = lost_q | dev_rst;

  // request
  assign req_ready    = (state == IDLE) & ~dev_rst;
  assign take_request = req_valid & req_ready;

  // fill beats go straight into the fill fifo
  assign bl_fill_ready = (state == FILL) & (fill_ready | lost);
  assign fill_valid    = (state == FILL) & bl_fill_valid & ~lost;
  assign fill_data     = {epoch, bl_fill_sev, bl_fill_data};
  assign fill_beat     = bl_fill_valid & bl_fill_ready;

  // write-back beats
  assign wb_free    = ~bl_wb_valid | bl_wb_ready;
  assign wb_stale   = wb_valid & (wb_data[259:258] != epoch);
  assign wb_sending = (state == WRITE_BACK) & ~last_loaded;
  assign wb_take    = wb_sending & ~lost & wb_valid & ~wb_stale & wb_free;
  assign wb_drop    = (state == WRITE_BACK) & ~lost & wb_stale;
  assign wb_ready   = wb_take | wb_drop;
  assign wb_load    = wb_sending & wb_free & (lost | (wb_valid & ~wb_stale));

  // transfer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      epoch        <= '0;
      beat         <= 6'd0;
      last_loaded  <= 1'b0;
      bl_req_valid <= 1'b0;
      bl_req_write <= 1'b0;
      bl_req_row   <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_request) begin
            state        <= REQUEST;
            epoch        <= req_data[34:33];
            bl_req_valid <= 1'b1;
            bl_req_write <= req_data[32];
            bl_req_row   <= req_data[31:0];
          end
        end
        REQUEST: begin
          if (bl_req_ready && bl_req_write) begin
            state <= WRITE_BACK;
          end else if (bl_req_ready) begin
            state <= FILL;
          end
          if (bl_req_ready) begin
            beat         <= 6'd0;
            last_loaded  <= 1'b0;
            bl_req_valid <= 1'b0;
          end
        end
        FILL: begin
          if (fill_beat) begin
            beat <= beat + 6'd1;
            if (beat == 6'd63) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (wb_load) begin
            beat <= beat + 6'd1;
            if (beat == 6'd63) begin
              last_loaded <= 1'b1;
            end
          end
          if (last_loaded && wb_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      lost_q <= 1'b0;
    end else if (dev_rst) begin
      lost_q <= 1'b1;
    end
  end

  // write-back output register
  always_ff @(posedge clk) begin
    if (rst) begin
      bl_wb_valid <= 1'b0;
      bl_wb_data  <= 256'd0;
      bl_wb_sev   <= SEV_CLEAN;
    end else if (wb_load) begin
      bl_wb_valid <= 1'b1;
      bl_wb_data  <= lost ? 256'd0 : wb_data[255:0];
      bl_wb_sev   <= lost ? SEV_POISON : wb_data[257:256];
    end else if (bl_wb_ready) begin
      bl_wb_valid <= 1'b0;
    end
  end

endmodule
