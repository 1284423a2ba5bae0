package mdm_pkg;

  // sizes
  localparam int ROW_COLS = 64;
  localparam int BANKS = 16;
  localparam int CW_DATA = 256;
  localparam int CW_CHECK = 16;
  localparam int EPOCH_W = 2;

  // opcodes
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_ACT = 4'h1;
  localparam logic [3:0] OP_PRE = 4'h2;
  localparam logic [3:0] OP_RD = 4'h3;
  localparam logic [3:0] OP_WR = 4'h4;
  localparam logic [3:0] OP_WRP = 4'h5;

  // severity codes
  localparam logic [1:0] SEV_CLEAN = 2'b00;
  localparam logic [1:0] SEV_CORR = 2'b01;
  localparam logic [1:0] SEV_UNCORR = 2'b10;
  localparam logic [1:0] SEV_POISON = 2'b11;

  // check error stored for a fill beat marked uncorrectable
  localparam logic [15:0] CHECK_UNCORR_PATTERN = 16'h0003;

  // commit_valid of a write sampled at pins edge n rises at edge n + WL + WRITE_COMMIT_EDGE
  localparam int WRITE_COMMIT_EDGE = 3;

  localparam logic [15:0] CRC_POLY = 16'h1021;

  function automatic logic [15:0] ecc_column(input int i);
    int k;
    int j;
    int a;
    int b;
    logic [15:0] base;
    logic [15:0] column;
    k = i / 16;
    j = i % 16;
    if (k < 13) begin
      a = 1;
      b = k + 2;
    end else begin
      a = 2;
      b = k - 9;
    end
    base = 16'h0001 | (16'h0001 << a) | (16'h0001 << b);
    column = (base << j) | (base >> (16 - j));
    ecc_column = column;
  endfunction

  // x^(i+16) mod G(x), the CRC of a word with only bit i set
  function automatic logic [15:0] crc16_bit(input int i);
    logic [15:0] remainder;
    remainder = 16'h0001;
    for (int step = 0; step < i + 16; step++) begin
      if (remainder[15])
        remainder = {remainder[14:0], 1'b0} ^ CRC_POLY;
      else
        remainder = {remainder[14:0], 1'b0};
    end
    crc16_bit = remainder;
  endfunction

  // row r of a 16 x 256 matrix is bits 256*r+255 to 256*r
  function automatic logic [16*256-1:0] ecc_rows();
    logic [16*256-1:0] rows;
    logic [15:0] column;
    rows = '0;
    for (int i = 0; i < 256; i++) begin
      column = ecc_column(i);
      for (int r = 0; r < 16; r++)
        rows[256*r+i] = column[r];
    end
    ecc_rows = rows;
  endfunction

  // walk x^(i+16) upwards rather than call crc16_bit for every i, which keeps elaboration fast
  function automatic logic [16*256-1:0] crc_rows();
    logic [16*256-1:0] rows;
    logic [15:0] column;
    rows = '0;
    column = crc16_bit(0);
    for (int i = 0; i < 256; i++) begin
      for (int r = 0; r < 16; r++)
        rows[256*r+i] = column[r];
      if (column[15])
        column = {column[14:0], 1'b0} ^ CRC_POLY;
      else
        column = {column[14:0], 1'b0};
    end
    crc_rows = rows;
  endfunction

  function automatic logic [256*16-1:0] ecc_columns();
    logic [256*16-1:0] columns;
    for (int i = 0; i < 256; i++)
      columns[16*i+:16] = ecc_column(i);
    ecc_columns = columns;
  endfunction

  localparam logic [16*256-1:0] ECC_ROWS = ecc_rows();
  localparam logic [16*256-1:0] CRC_ROWS = crc_rows();
  localparam logic [256*16-1:0] ECC_COLUMNS = ecc_columns();

  function automatic logic [15:0] ecc_encode(input logic [255:0] d);
    logic [15:0] check;
    for (int r = 0; r < 16; r++)
      check[r] = ^(d & ECC_ROWS[256*r+:256]);
    ecc_encode = check;
  endfunction

  function automatic logic [15:0] crc16(input logic [255:0] d);
    logic [15:0] crc;
    for (int r = 0; r < 16; r++)
      crc[r] = ^(d & CRC_ROWS[256*r+:256]);
    crc16 = crc;
  endfunction

endpackage
