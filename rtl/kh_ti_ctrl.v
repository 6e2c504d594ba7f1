module kh_ti_ctrl #(
  parameter N_CH    = 4,
  parameter CHANNEL = 0
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          srst_dp,
  input          enable,
  input  [15:0]  seed_init,
  input  [12:0]  rows,
  input          cell_valid,
  input  [1:0]   cell_tag,
  input          cell_ti_first,
  input          cell_ti_last,
  input          cell_frame_first,
  input          write_half,
  input          block_done,
  input          resync,
  input  [1:0]   slot,
  input  [13:0]  size,
  input          out_first,
  output         step,
  output         wrap,
  output reg     launch,
  output [103:0] seeds,
  output reg     hold,
  output reg     busy
);

  localparam [1:0] TAG = CHANNEL;
  localparam       SLOT_BITS = (N_CH == 4) ? 2 : 1;
  // a step at the end of a cycle with slot STEP_SLOT puts its cell on the bus 5 cycles later,
  // in this channel's slot
  localparam integer STEP_VALUE = (CHANNEL + 3) % N_CH;
  localparam [1:0]   STEP_SLOT = STEP_VALUE[1:0];
  // the last word is written 10 cycles after the aligner takes a block's last cell, so the
  // previous block's last step may come at most 9 cycles after the take
  localparam integer HOLD_VALUE = 9 + N_CH;
  localparam [15:0]  HOLD_LIMIT = HOLD_VALUE[15:0];

  wire hit = cell_valid & (cell_tag == TAG) & ~srst_dp;

  // seed register
  wire        seed_clk;
  reg  [15:0] seed_reg;
  wire        seed_reload = ~enable | srst_dp;
  wire        frame_seen = hit & cell_frame_first;

  kh_clkgate u_seed_gate (
    .clk     (clk),
    .enable  (seed_reload | frame_seen),
    .scan_en (scan_en),
    .gclk    (seed_clk)
  );

  always @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n)
      seed_reg <= 16'd0;
    else if (seed_reload)
      seed_reg <= seed_init;
    else
      seed_reg <= {seed_reg[14:0], seed_reg[15] ^ seed_reg[14] ^ seed_reg[12] ^ seed_reg[3]};
  end

  // frame number within the block being written, and the seed slot it takes
  wire       frame_clk;
  reg  [1:0] frame_count;
  reg  [2:0] target;
  wire [1:0] frame_index = cell_ti_first ? 2'd0 : frame_count;
  wire       divide = frame_seen & enable;

  kh_clkgate u_frame_gate (
    .clk     (clk),
    .enable  (hit & (cell_ti_first | cell_frame_first)),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 2'd0;
      target <= 3'd0;
    end else begin
      frame_count <= frame_index + {1'b0, cell_frame_first};
      target <= {write_half, frame_index};
    end
  end

  // frame seed L mod NR
  wire        divided;
  wire [12:0] remainder;

  kh_ti_seed_mod u_seed_mod (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .srst_dp   (srst_dp),
    .start     (divide),
    .dividend  (seed_reg),
    .divisor   (rows),
    .done      (divided),
    .remainder (remainder)
  );

  // four seeds for each half
  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_seed
      localparam [2:0] ID = j;

      wire       store_clk;
      reg [12:0] value;

      kh_clkgate u_store_gate (
        .clk     (clk),
        .enable  (divided & (target == ID)),
        .scan_en (scan_en),
        .gclk    (store_clk)
      );

      always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 13'd0;
        else
          value <= remainder;
      end

      assign seeds[13*j +: 13] = value;
    end
  endgenerate

  // read progress in steps left for finished blocks
  wire        left_clk;
  reg  [13:0] left;
  reg  [1:0]  flight;

  wire        idle = (left == 14'd0);
  wire        final_read = (left == 14'd1);
  wire        my_slot = (slot == STEP_SLOT);

  assign step = my_slot & (~idle | block_done) & ~srst_dp;
  assign wrap = step & (final_read | (idle & (size == 14'd1)));

  wire [13:0] left_next = srst_dp ? 14'd0 :
                          block_done ? size - {13'd0, step & idle} :
                          step ? left - 14'd1 :
                          left;

  kh_clkgate u_left_gate (
    .clk     (clk),
    .enable  (step | block_done | srst_dp),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  always @(posedge left_clk or negedge rst_n) begin
    if (!rst_n)
      left <= 14'd0;
    else
      left <= left_next;
  end

  // hold the next block's last cell while this block's last step is more than 9 cycles away,
  // last_step being N_CH x steps left + the wait for this channel's slot, both in the next cycle
  wire [SLOT_BITS-1:0] phase_next = STEP_SLOT[SLOT_BITS-1:0] - slot[SLOT_BITS-1:0] - 1'b1;
  wire [15:0]          last_step;

  generate
    if (N_CH == 4) begin : g_reach4
      assign last_step = {left_next, phase_next};
    end else begin : g_reach2
      assign last_step = {1'b0, left_next, phase_next};
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      flight <= 2'd0;
      hold <= 1'b0;
      busy <= 1'b0;
    end else begin
      launch <= step;
      flight <= srst_dp ? 2'd0 : {flight[0], launch};
      hold <= ~srst_dp & ((hit & cell_ti_last) | (last_step >= HOLD_LIMIT));
      busy <= ~srst_dp & ((left_next != 14'd0) | step | launch | flight[0] | flight[1]);
    end
  end

  // frame-boundary latency: the first cell of a finished block reaches the output register
  // within 7 cycles of the edge that writes its last word
  reg       written;
  reg       waiting;
  reg [3:0] since_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      waiting <= 1'b0;
      since_write <= 4'd0;
    end else begin
      written <= block_done & ~srst_dp;
      if (srst_dp | resync)
        waiting <= 1'b0;
      else if (written)
        waiting <= 1'b1;
      else if (out_first)
        waiting <= 1'b0;
      since_write <= written ? 4'd0 : since_write + {3'd0, since_write != 4'd15};
    end
  end

  // checked only out of reset, since the state starts at random in gate runs
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!waiting || since_write < 4'd7 || (since_write == 4'd7 && out_first));
      assert (!block_done || srst_dp || idle || (final_read && step));
    end
  end

endmodule
