module kh_datapath #(
  parameter N_CH = 4
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
  input                 srst_in,
  input                 srst_dp,
  // fifo word bits above the fec flag and table bits 15 and 31 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]         core_head,
  /* verilator lint_on UNUSEDSIGNAL */
  input                 core_ready,
  output                core_pop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]         enh_head,
  /* verilator lint_on UNUSEDSIGNAL */
  input                 enh_ready,
  output                enh_pop,
  input  [N_CH-1:0]     ch_en,
  input  [N_CH-1:0]     ch_mode,
  input  [16*N_CH-1:0]  ch_gain,
  input  [16*N_CH-1:0]  ch_alpha,
  input  [13*N_CH-1:0]  ch_nr,
  input  [8*N_CH-1:0]   ch_nc,
  input  [2*N_CH-1:0]   ch_pi,
  input  [14:0]         qpsk_level,
  input  [14:0]         qam_inner,
  input  [14:0]         qam_outer,
  input                 tbl_wr_en,
  input  [7:0]          tbl_wr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]         tbl_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output                tbl_rd_en,
  output [7:0]          tbl_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]         tbl_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [N_CH-1:0]     ti_hold,
  output                locked,
  output                align_err,
  output                take_valid,
  output [1:0]          take_tag,
  output                cell_valid,
  output [1:0]          cell_tag,
  output                cell_ti_first,
  output                cell_ti_last,
  output                cell_frame_first,
  output [13:0]         cell_i,
  output [13:0]         cell_q
);

  localparam TAG_W = (N_CH > 2) ? 2 : 1;

  // aligner output register: stage 0
  wire       valid_0;
  wire [1:0] tag_0;
  wire [3:0] core_label_0;
  wire [7:0] enh_label_0;
  wire       ti_first_0;
  wire       ti_last_0;
  wire       frame_first_0;

  kh_layer_align #(
    .N_CH (N_CH)
  ) u_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .srst_in         (srst_in),
    .srst_dp         (srst_dp),
    .core_head       (core_head[6:0]),
    .core_ready      (core_ready),
    .core_pop        (core_pop),
    .enh_head        (enh_head[10:0]),
    .enh_ready       (enh_ready),
    .enh_pop         (enh_pop),
    .ch_en           (ch_en),
    .ch_nr           (ch_nr),
    .ch_nc           (ch_nc),
    .ch_pi           (ch_pi),
    .ti_hold         (ti_hold),
    .locked          (locked),
    .align_err       (align_err),
    .out_valid       (valid_0),
    .out_tag         (tag_0),
    .out_core_label  (core_label_0),
    .out_enh_label   (enh_label_0),
    .out_ti_first    (ti_first_0),
    .out_ti_last     (ti_last_0),
    .out_frame_first (frame_first_0)
  );

  // stage 1: table read in flight
  // the datapath reset drops every cell in flight, at each stage, so that none leaves after it
  reg       valid_1;
  reg [4:0] side_1;
  reg [3:0] core_label_1;

  wire gclk_1;

  kh_clkgate u_gate_1 (
    .clk     (clk),
    .enable  (valid_0),
    .scan_en (scan_en),
    .gclk    (gclk_1)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0 & ~srst_dp;
    end
  end

  always @(posedge gclk_1 or negedge rst_n) begin
    if (!rst_n) begin
      side_1 <= 5'd0;
      core_label_1 <= 4'd0;
    end else begin
      side_1 <= {tag_0, ti_first_0, ti_last_0, frame_first_0};
      core_label_1 <= core_label_0;
    end
  end

  // channel settings, all taken in stage 1 so that one cell never mixes an old and a new value
  wire [TAG_W-1:0] channel_1 = side_1[3 +: TAG_W];
  wire             mode_1 = ch_mode[channel_1];
  wire [15:0]      gain_1 = ch_gain[16*channel_1 +: 16];
  wire [15:0]      alpha_1 = ch_alpha[16*channel_1 +: 16];

  // mappers: stage 0 and 1 in, stage 2 out
  wire signed [15:0] core_i_2;
  wire signed [15:0] core_q_2;
  wire signed [15:0] enh_i_2;
  wire signed [15:0] enh_q_2;

  kh_core_mapper u_core_mapper (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (valid_1),
    .in_label   (core_label_1),
    .in_mode    (mode_1),
    .qpsk_level (qpsk_level),
    .qam_inner  (qam_inner),
    .qam_outer  (qam_outer),
    .out_i      (core_i_2),
    .out_q      (core_q_2)
  );

  kh_enh_mapper #(
    .N_CH (N_CH)
  ) u_enh_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (valid_0),
    .in_tag       (tag_0),
    .in_label     (enh_label_0),
    .tbl_wr_en    (tbl_wr_en),
    .tbl_wr_addr  (tbl_wr_addr),
    .tbl_wr_point ({tbl_wr_data[30:16], tbl_wr_data[14:0]}),
    .tbl_rd_en    (tbl_rd_en),
    .tbl_rd_addr  (tbl_rd_addr),
    .tbl_rd_point ({tbl_rd_data[30:16], tbl_rd_data[14:0]}),
    .out_i        (enh_i_2),
    .out_q        (enh_q_2)
  );

  // stage 2: cell flags and gains beside the mapped points
  reg        valid_2;
  reg [4:0]  side_2;
  reg [15:0] gain_2;
  reg [15:0] alpha_2;

  wire gclk_2;

  kh_clkgate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (gclk_2)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 & ~srst_dp;
    end
  end

  always @(posedge gclk_2 or negedge rst_n) begin
    if (!rst_n) begin
      side_2 <= 5'd0;
      gain_2 <= 16'd0;
      alpha_2 <= 16'd0;
    end else begin
      side_2 <= side_1;
      gain_2 <= gain_1;
      alpha_2 <= alpha_1;
    end
  end

  // combiner: stage 2 in, stage 6 out
  wire [4:0] side_6;

  kh_combiner #(
    .SIDE_W (5)
  ) u_combiner (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (srst_dp),
    .in_valid  (valid_2),
    .in_side   (side_2),
    .in_core_i (core_i_2),
    .in_core_q (core_q_2),
    .in_enh_i  (enh_i_2),
    .in_enh_q  (enh_q_2),
    .in_gain   (gain_2),
    .in_alpha  (alpha_2),
    .out_valid (cell_valid),
    .out_side  (side_6),
    .out_i     (cell_i),
    .out_q     (cell_q)
  );

  assign take_valid = valid_0;
  assign take_tag = tag_0;
  assign cell_tag = side_6[4:3];
  assign cell_ti_first = side_6[2];
  assign cell_ti_last = side_6[1];
  assign cell_frame_first = side_6[0];

endmodule
