module kh_layer_align #(
  parameter N_CH = 4
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
  input                 srst_in,
  input                 srst_dp,
  input  [6:0]          core_head,
  input                 core_ready,
  output                core_pop,
  input  [10:0]         enh_head,
  input                 enh_ready,
  output                enh_pop,
  input  [N_CH-1:0]     ch_en,
  input  [13*N_CH-1:0]  ch_nr,
  input  [8*N_CH-1:0]   ch_nc,
  input  [2*N_CH-1:0]   ch_pi,
  input  [N_CH-1:0]     ti_hold,
  output reg            locked,
  output reg            align_err,
  output reg            out_valid,
  output reg [1:0]      out_tag,
  output reg [3:0]      out_core_label,
  output reg [7:0]      out_enh_label,
  output reg            out_ti_first,
  output reg            out_ti_last,
  output reg            out_frame_first
);

  localparam TAG_W = (N_CH > 2) ? 2 : 1;

  // fifo heads
  wire [1:0] core_tag = core_head[5:4];
  wire       core_fec = core_head[6];
  wire [1:0] enh_tag = enh_head[9:8];
  wire       enh_fec = enh_head[10];

  wire both_ready = core_ready & enh_ready;
  wire tags_equal = core_tag == enh_tag;

  // channel of the head pair; a tag above N_CH - 1 selects no channel
  wire [N_CH-1:0]  channel_hit;
  wire [TAG_W-1:0] channel = core_tag[TAG_W-1:0];

  // per-channel state as the next cell sees it, flattened
  reg  [N_CH-1:0]     started;
  wire [12*N_CH-1:0]  count_all;
  wire [8*N_CH-1:0]   block_all;
  wire [15*N_CH-1:0]  phase_all;
  wire [N_CH-1:0]     fec_end_all;
  wire [N_CH-1:0]     block_end_all;
  wire [15*N_CH-1:0]  wrap_step_all;

  // phase step P_I - S at a frame start, S = NR x NC, refreshed for each channel in turn by one multiplier
  // geometry changes only while a channel is disabled, so the steps are settled long before it starts
  reg  [TAG_W-1:0] step_channel;
  wire [12:0]      step_nr = ch_nr[13*step_channel +: 13];
  wire [7:0]       step_nc = ch_nc[8*step_channel +: 8];
  wire [1:0]       step_pi = ch_pi[2*step_channel +: 2];
  wire [14:0]      step_value = {13'd0, step_pi} + 15'd1 - step_nr * step_nc;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_channel <= {TAG_W{1'b0}};
    end else begin
      step_channel <= step_channel + 1'b1;
    end
  end

  wire [N_CH-1:0] running = started & ch_en & {N_CH{~srst_dp}};
  // hold the pairs of a channel whose cells would overfill the interleaver's write queue
  wire hold = locked & both_ready & tags_equal & (|(running & ti_hold & channel_hit));

  // offset search
  // walk is the change of the offset in cells since the search began, and the search turns at each limit,
  // so it never leaves the offsets around its start. The limit keeps the FIFO that waits while the other
  // layer moves the wrong way from overflowing at one cell per cycle.
  localparam signed [8:0] WALK_LIMIT = 9'sd120;

  reg              move_enh;
  reg              offset_failed;
  reg              search_fresh;
  reg signed [8:0] walk;

  wire walk_high = walk > WALK_LIMIT;
  wire walk_low = walk < -WALK_LIMIT;

  // the hunt pauses for the cycle in which the search turns, so that the cells it pops do not depend on
  // when they arrive
  wire walk_out = move_enh ? walk_low : walk_high;
  wire lock_allowed = ~walk_out & (walk[8] | ~move_enh);

  // in hunt the moving layer is popped whenever both heads are there, the other one up to its next fec start
  wire hunt_lock = ~locked & both_ready & core_fec & enh_fec & tags_equal & ~offset_failed & lock_allowed;
  wire pair_take = ~srst_in & (locked ? both_ready & ~hold : hunt_lock);

  assign core_pop = ~srst_in & both_ready & (locked ? ~hold : ~walk_out & (~move_enh | ~core_fec | hunt_lock));
  assign enh_pop = ~srst_in & both_ready & (locked ? ~hold : ~walk_out & (move_enh | ~enh_fec | hunt_lock));

  // geometry of the head pair's channel
  wire [12:0] nr = ch_nr[13*channel +: 13];
  wire [7:0]  nc = ch_nc[8*channel +: 8];
  wire [2:0]  frames = {1'b0, ch_pi[2*channel +: 2]} + 3'd1;
  wire [12:0] nr_last = nr - 13'd1;
  wire [7:0]  nc_last = nc - 8'd1;
  wire [14:0] wrap_step = wrap_step_all[15*channel +: 15];

  // state that the cell sees; a channel that is not running shows block position 0
  wire        channel_running = |(running & channel_hit);
  wire [11:0] count = count_all[12*channel +: 12];
  wire [7:0]  block = block_all[8*channel +: 8];
  wire [14:0] phase = phase_all[15*channel +: 15];
  wire        fec_end = fec_end_all[channel];
  wire        block_end = block_end_all[channel];

  // alignment checks
  wire fec_misplaced = channel_running & (core_fec ^ (count == 12'd0));
  wire mismatch = ~tags_equal | (core_fec ^ enh_fec) | fec_misplaced;
  wire error = locked & pair_take & mismatch;
  wire accept = pair_take & ~error;
  wire start = accept & ~channel_running & core_fec & ~srst_dp & (|(ch_en & channel_hit));
  wire emit = accept & (channel_running | start);

  // cell flags
  wire ti_first = (count == 12'd0) & (block == 8'd0);
  wire ti_last = fec_end & block_end;
  wire frame_first = ~phase[14];

  // next position
  // phase holds i x P_I - (f + 1) x S for the next cell i, where f is the frame of the cell before it,
  // so the cell opens a frame when phase is not negative and no division is needed
  wire [11:0] count_next = fec_end ? 12'd0 : count + 12'd1;
  wire [7:0]  block_next = fec_end ? (block_end ? 8'd0 : block + 8'd1) : block;
  wire [14:0] phase_step = frame_first ? wrap_step : {12'd0, frames};
  wire [14:0] phase_next = phase + phase_step;
  wire        fec_end_next = {1'b0, count_next} == nr_last;
  wire        block_end_next = block_next == nc_last;

  genvar c;
  generate
    for (c = 0; c < N_CH; c = c + 1) begin : g_channel
      localparam [1:0] ID = c;

      wire gclk;
      reg [11:0] count_reg;
      reg [7:0]  block_reg;
      reg [14:0] phase_reg;
      reg        fec_end_reg;
      reg        block_end_reg;
      reg [14:0] wrap_step_reg;
      wire       step_gclk;

      kh_clkgate u_step_gate (
        .clk     (clk),
        .enable  (step_channel == ID[TAG_W-1:0]),
        .scan_en (scan_en),
        .gclk    (step_gclk)
      );

      always @(posedge step_gclk or negedge rst_n) begin
        if (!rst_n) begin
          wrap_step_reg <= 15'd0;
        end else begin
          wrap_step_reg <= step_value;
        end
      end

      kh_clkgate u_gate (
        .clk     (clk),
        .enable  (emit & channel_hit[c]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          count_reg <= 12'd0;
          block_reg <= 8'd0;
          phase_reg <= 15'd0;
          fec_end_reg <= 1'b0;
          block_end_reg <= 1'b0;
        end else begin
          count_reg <= count_next;
          block_reg <= block_next;
          phase_reg <= phase_next;
          fec_end_reg <= fec_end_next;
          block_end_reg <= block_end_next;
        end
      end

      assign channel_hit[c] = core_tag == ID;
      assign count_all[12*c +: 12] = running[c] ? count_reg : 12'd0;
      assign block_all[8*c +: 8] = running[c] ? block_reg : 8'd0;
      assign phase_all[15*c +: 15] = running[c] ? phase_reg : 15'd0;
      assign fec_end_all[c] = running[c] ? fec_end_reg : ch_nr[13*c +: 13] == 13'd1;
      assign block_end_all[c] = running[c] ? block_end_reg : ch_nc[8*c +: 8] == 8'd1;
      assign wrap_step_all[15*c +: 15] = wrap_step_reg;
    end
  endgenerate

  // lock and channel start
  wire restart = srst_in | srst_dp | error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      started <= {N_CH{1'b0}};
      align_err <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      locked <= ~srst_in & ~error & (locked | hunt_lock);
      started <= {N_CH{~restart}} & ch_en & (started | ({N_CH{start}} & channel_hit));
      align_err <= error;
      out_valid <= emit;
    end
  end

  // lock confirmation
  // A lock is confirmed once every channel paired from the lock pair on has passed the checks at a
  // later fec start. The lock pair's channel counts as paired, so that its next fec start must come
  // where its cell count expects it.
  reg  [N_CH-1:0] seen;
  reg  [N_CH-1:0] checked;
  wire            confirm_gclk;

  kh_clkgate u_confirm_gate (
    .clk     (clk),
    .enable  (~locked | accept),
    .scan_en (scan_en),
    .gclk    (confirm_gclk)
  );

  always @(posedge confirm_gclk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= {N_CH{1'b0}};
      checked <= {N_CH{1'b0}};
    end else begin
      seen <= ({N_CH{locked}} & seen) | ({N_CH{locked | hunt_lock}} & channel_hit);
      checked <= {N_CH{locked}} & (checked | ({N_CH{core_fec}} & channel_hit));
    end
  end

  wire confirmed = locked & (|checked) & ~(|(seen & ~checked));

  // search state
  wire       search_clear = srst_in | (confirmed & ~search_fresh);
  wire       moved_alone = ~locked & ~walk_out & both_ready & (move_enh ? core_fec : enh_fec) & ~hunt_lock;
  wire [8:0] walk_step = move_enh ? 9'h1FF : 9'h001;
  wire       search_gclk;

  kh_clkgate u_search_gate (
    .clk     (clk),
    .enable  (~locked | error | search_clear),
    .scan_en (scan_en),
    .gclk    (search_gclk)
  );

  // A clock while locked and not cleared is an alignment error. It bars the offset only when the lock
  // was not confirmed, so a confirmed offset is tried once more after a single bad cell.
  always @(posedge search_gclk or negedge rst_n) begin
    if (!rst_n) begin
      move_enh <= 1'b0;
      offset_failed <= 1'b0;
      search_fresh <= 1'b0;
      walk <= 9'sd0;
    end else if (search_clear) begin
      move_enh <= 1'b0;
      offset_failed <= 1'b0;
      search_fresh <= locked;
      walk <= 9'sd0;
    end else begin
      move_enh <= (move_enh | walk_high) & ~walk_low;
      offset_failed <= (locked & ~search_fresh) | (offset_failed & ~moved_alone);
      search_fresh <= 1'b0;
      walk <= moved_alone ? walk + walk_step : walk;
    end
  end

  // output register
  wire out_gclk;

  kh_clkgate u_out_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= 2'd0;
      out_core_label <= 4'd0;
      out_enh_label <= 8'd0;
      out_ti_first <= 1'b0;
      out_ti_last <= 1'b0;
      out_frame_first <= 1'b0;
    end else begin
      out_tag <= core_tag;
      out_core_label <= core_head[3:0];
      out_enh_label <= enh_head[7:0];
      out_ti_first <= ti_first;
      out_ti_last <= ti_last;
      out_frame_first <= frame_first;
    end
  end

endmodule
