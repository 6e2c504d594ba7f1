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
  input          put,
  input          put_first,
  input          put_frame,
  input          write_half,
  input          block_done,
  input          drained,
  input          resync,
  input  [1:0]   slot,
  input  [13:0]  size,
  input          out_first,
  output         step,
  output         wrap,
  output reg     launch,
  output [103:0] seeds,
  output         release_last,
  output reg     busy
);

  // a step at the end of a cycle with slot STEP_SLOT puts its cell on the bus 5 cycles later,
  // in this channel's slot
  localparam integer STEP_VALUE = (CHANNEL + 3) % N_CH;
  localparam [1:0]   STEP_SLOT = STEP_VALUE[1:0];
  localparam integer BEFORE_VALUE = (CHANNEL + 2) % N_CH;
  localparam [1:0]   BEFORE_SLOT = BEFORE_VALUE[1:0];

  // words as the writer puts them into the banks
  wire hit = put & ~srst_dp;

  // seed register
  wire        seed_clk;
  reg  [15:0] seed_reg;
  wire        seed_reload = ~enable | srst_dp;
  wire        frame_seen = hit & put_frame;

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
  wire [1:0] frame_index = put_first ? 2'd0 : frame_count;
  wire       divide = frame_seen & enable;

  kh_clkgate u_frame_gate (
    .clk     (clk),
    .enable  (hit & (put_first | put_frame)),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 2'd0;
      target <= 3'd0;
    end else begin
      frame_count <= frame_index + {1'b0, put_frame};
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

  // The next block's last word may be written once this block's last step comes in the same
  // cycle or the next, so that its first read takes the channel's next slot.
  assign release_last = ~block_done & (idle | (final_read & (my_slot | (slot == BEFORE_SLOT))));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
      flight <= 2'd0;
      busy <= 1'b0;
    end else begin
      launch <= step;
      flight <= srst_dp ? 2'd0 : {flight[0], launch};
      busy <= ~srst_dp & ((left_next != 14'd0) | step | launch | flight[0] | flight[1] | ~drained);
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
