module kh_ti_addrgen (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              srst_dp,
  input              enable,
  input      [12:0]  rows,
  input      [7:0]   columns,
  input      [1:0]   frames_less1,
  input      [12:0]  stride,
  input      [103:0] seeds,
  input              step,
  input              wrap,
  input              resync,
  output reg [13:0]  size,
  output reg [11:0]  read_word,
  output reg         read_hi,
  output reg         read_half,
  output reg         read_frame_start,
  output reg         read_first
);

  // geometry constants, static while the channel is enabled or busy
  reg [13:0] stride_less;
  reg [9:0]  columns_x3;
  reg [9:0]  corner_weight;
  reg [1:0]  corner_frame;
  reg [12:0] size_less_rows;
  reg [12:0] size_less_frames;

  function [1:0] frame_of;
    input [9:0] weight;
    input [9:0] limit1;
    input [9:0] limit2;
    input [9:0] limit3;
    begin
      frame_of = {1'b0, weight >= limit1} + {1'b0, weight >= limit2} + {1'b0, weight >= limit3};
    end
  endfunction

  wire [2:0]  frames = {1'b0, frames_less1} + 3'd1;
  wire [9:0]  columns_x1 = {2'b00, columns};
  wire [9:0]  columns_x2 = {1'b0, columns, 1'b0};
  wire [7:0]  columns_less1 = columns - 8'd1;
  wire [12:0] rows_less2 = rows - 13'd2;
  reg  [9:0]  corner_now;
  wire [1:0]  corner_frame_now = frame_of(corner_weight, columns_x1, columns_x2, columns_x3);

  always @* begin
    case (frames_less1)
      2'd0: corner_now = {2'b00, columns_less1};
      2'd1: corner_now = {1'b0, columns_less1, 1'b0};
      2'd2: corner_now = {1'b0, columns_less1, 1'b0} + {2'b00, columns_less1};
      default: corner_now = {columns_less1, 2'b00};
    endcase
  end

  // The constants are clocked only while the channel is disabled and until the cycle after the block
  // size settles, since geometry changes only while the channel is disabled and idle. Clocked in
  // every cycle, their flops took most of the read side's power.
  wire constants_clk;
  reg  constants_held;

  kh_clkgate u_constants_gate (
    .clk     (clk),
    .enable  (~constants_held),
    .scan_en (scan_en),
    .gclk    (constants_clk)
  );

  always @(posedge constants_clk or negedge rst_n) begin
    if (!rst_n) begin
      stride_less <= 14'd0;
      columns_x3 <= 10'd0;
      corner_weight <= 10'd0;
      corner_frame <= 2'd0;
      size_less_rows <= 13'd0;
      size_less_frames <= 13'd0;
    end else begin
      stride_less <= {1'b0, stride} - {1'b0, rows};
      columns_x3 <= {1'b0, columns, 1'b0} + {2'b00, columns};
      corner_weight <= corner_now;
      corner_frame <= corner_frame_now;
      size_less_rows <= size[12:0] - rows;
      size_less_frames <= size[12:0] - {10'd0, frames};
    end
  end

  // block size NR x NC, shift and add over the bits of NC once after each enable
  wire       multiply_clk;
  wire       size_clk;
  reg  [3:0] multiply_count;
  reg [12:0] product;
  reg        settled;

  wire        multiplying = enable & ~settled;
  wire [2:0]  column_bit = 3'd7 - multiply_count[2:0];
  wire [13:0] product_next = {product, 1'b0} + (columns[column_bit] ? {1'b0, rows} : 14'd0);

  kh_clkgate u_multiply_gate (
    .clk     (clk),
    .enable  (multiplying | (multiply_count != 4'd0)),
    .scan_en (scan_en),
    .gclk    (multiply_clk)
  );

  always @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_count <= 4'd0;
      product <= 13'd0;
    end else if (multiplying & (multiply_count != 4'd7)) begin
      multiply_count <= multiply_count + 4'd1;
      product <= product_next[12:0];
    end else begin
      multiply_count <= 4'd0;
      product <= 13'd0;
    end
  end

  kh_clkgate u_size_gate (
    .clk     (clk),
    .enable  (multiplying & (multiply_count == 4'd7)),
    .scan_en (scan_en),
    .gclk    (size_clk)
  );

  always @(posedge size_clk or negedge rst_n) begin
    if (!rst_n)
      size <= 14'd0;
    else
      size <= product_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
      constants_held <= 1'b0;
    end else begin
      settled <= enable & (settled | (multiply_count == 4'd7));
      constants_held <= settled;
    end
  end

  // sequencer, at the row, column and FEC block of the cell that the next step launches
  reg [12:0] row;
  reg [12:0] perm;
  reg        row_last;
  reg [7:0]  column;
  reg [12:0] column_base;
  reg [9:0]  column_weight;
  reg [7:0]  block;
  reg [12:0] block_base;
  reg [9:0]  block_weight;
  reg        block_zero;
  reg [1:0]  frame;
  reg [12:0] phase;
  reg        frame_start;
  reg        first;
  reg        half;

  wire [12:0] perm_sum = perm + stride;
  wire [13:0] perm_wrap = {1'b0, perm} + stride_less;
  wire [12:0] perm_next = perm_wrap[13] ? perm_sum : perm_wrap[12:0];

  wire [12:0] next_column_base = column_base + rows;
  wire [9:0]  next_column_weight = column_weight + {7'd0, frames};
  wire [12:0] lower_block_base = block_base - rows;
  wire [9:0]  lower_block_weight = block_weight - {7'd0, frames};
  wire [1:0]  next_column_frame = frame_of(next_column_weight, columns_x1, columns_x2, columns_x3);
  wire [1:0]  lower_block_frame = frame_of(lower_block_weight, columns_x1, columns_x2, columns_x3);

  wire [13:0] phase_wrap = {1'b0, phase} - {1'b0, size_less_frames};
  wire [12:0] phase_sum = phase + {10'd0, frames};

  // a disabled, idle channel returns to the first half, whatever geometry it ran with
  wire clear = resync & (half | ~first);
  wire sequence_clk;

  kh_clkgate u_sequence_gate (
    .clk     (clk),
    .enable  (step | srst_dp | clear),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 13'd0;
      perm <= 13'd0;
      row_last <= 1'b0;
      column <= 8'd0;
      column_base <= 13'd0;
      column_weight <= 10'd0;
      block <= 8'd0;
      block_base <= 13'd0;
      block_weight <= 10'd0;
      block_zero <= 1'b1;
      frame <= 2'd0;
      phase <= 13'd0;
      frame_start <= 1'b1;
      first <= 1'b1;
      half <= 1'b0;
    end else if (srst_dp | wrap | clear) begin
      row <= 13'd0;
      perm <= 13'd0;
      row_last <= 1'b0;
      column <= 8'd0;
      column_base <= 13'd0;
      column_weight <= 10'd0;
      block <= 8'd0;
      block_base <= 13'd0;
      block_weight <= 10'd0;
      block_zero <= 1'b1;
      frame <= 2'd0;
      phase <= 13'd0;
      frame_start <= 1'b1;
      first <= 1'b1;
      half <= ~srst_dp & ~clear & ~half;
    end else begin
      first <= 1'b0;
      if (row_last) begin
        row <= 13'd0;
        perm <= 13'd0;
        row_last <= 1'b0;
        column <= column + 8'd1;
        column_base <= next_column_base;
        column_weight <= next_column_weight;
        block <= column + 8'd1;
        block_base <= next_column_base;
        block_weight <= next_column_weight;
        block_zero <= 1'b0;
        frame <= next_column_frame;
      end else begin
        row <= row + 13'd1;
        perm <= perm_next;
        row_last <= (row == rows_less2);
        if (block_zero) begin
          block <= columns_less1;
          block_base <= size_less_rows;
          block_weight <= corner_weight;
          block_zero <= (columns == 8'd1);
          frame <= corner_frame;
        end else begin
          block <= block - 8'd1;
          block_base <= lower_block_base;
          block_weight <= lower_block_weight;
          block_zero <= (block == 8'd1);
          frame <= lower_block_frame;
        end
      end
      if (phase_wrap[13]) begin
        phase <= phase_sum;
        frame_start <= 1'b0;
      end else begin
        phase <= phase_wrap[12:0];
        frame_start <= 1'b1;
      end
    end
  end

  // cell index k x NR + (A x row + s_k) mod NR in two stages that follow the sequencer
  // every cycle, so that a seed stored while the sequencer waits is still taken
  reg [12:0] sum;
  reg [12:0] base;
  reg [12:0] base_less;
  reg        sum_half;
  reg        sum_frame_start;
  reg        sum_first;

  wire [12:0] seed = seeds[13*{half, frame} +: 13];

  always @(posedge clk) begin
    sum <= perm + seed;
    base <= block_base;
    base_less <= lower_block_base;
    sum_half <= half;
    sum_frame_start <= frame_start;
    sum_first <= first;
  end

  wire        sum_wraps = (sum >= rows);
  wire [12:0] index_low = base + sum;
  wire [12:0] index_high = base_less + sum;
  wire [12:0] index = sum_wraps ? index_high : index_low;

  always @(posedge clk) begin
    read_word <= index[12:1];
    read_hi <= index[0];
    read_half <= sum_half;
    read_frame_start <= sum_frame_start;
    read_first <= sum_first;
  end

endmodule
