module kh_core #(
  parameter N_CH = 4
) (
  input         core_clk,
  input         rst_n,
  input         scan_en,
  input         test_mode,

  input         rx_clk,
  input  [3:0]  rxc_label,
  input  [1:0]  rxc_tag,
  input         rxc_valid,
  input         rxc_fec_start,
  input  [7:0]  rxe_label,
  input  [1:0]  rxe_tag,
  input         rxe_valid,
  input         rxe_fec_start,

  output        tx_clk,
  output [13:0] txd_i,
  output [13:0] txd_q,
  output        txd_valid,
  output        txd_frame_start,
  output [1:0]  txd_tag,

  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq
);

  // clocks
  wire clk_core = core_clk;
  wire clk_rx;
  wire clk_spi;

  kh_clkmux u_clkmux_rx (
    .clk_func  (rx_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_rx)
  );

  kh_clkmux u_clkmux_spi (
    .clk_func  (spi_sclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_spi)
  );

  assign tx_clk = clk_core;

  // resets
  wire srst_in;
  wire srst_dp;
  wire rst_core_n;
  wire rst_rx_n;

  // the soft reset is kept out of the test modes, where rst_n alone resets the input registers
  wire rx_reset_request_n = rst_n & ~(srst_in & ~test_mode);

  kh_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  kh_reset_sync u_reset_rx (
    .clk       (clk_rx),
    .rst_in_n  (rx_reset_request_n),
    .test_mode (test_mode),
    .rst_out_n (rst_rx_n)
  );

  // input capture and crossing
  wire        core_write_valid;
  wire [15:0] core_write_data;
  wire        core_write_full;
  wire        enh_write_valid;
  wire [15:0] enh_write_data;
  wire        enh_write_full;
  wire        ovf_core_request;
  wire        ovf_core_ack;
  wire        ovf_enh_request;
  wire        ovf_enh_ack;
  wire [15:0] core_head;
  wire        core_ready;
  wire        core_pop;
  wire [15:0] enh_head;
  wire        enh_ready;
  wire        enh_pop;

  kh_rx_capture #(
    .LABEL_WIDTH (4)
  ) u_rx_core (
    .clk              (clk_rx),
    .rst_n            (rst_rx_n),
    .label            (rxc_label),
    .tag              (rxc_tag),
    .valid            (rxc_valid),
    .fec_start        (rxc_fec_start),
    .write_valid      (core_write_valid),
    .write_data       (core_write_data),
    .write_full       (core_write_full),
    .overflow_request (ovf_core_request),
    .overflow_ack     (ovf_core_ack)
  );

  kh_rx_capture #(
    .LABEL_WIDTH (8)
  ) u_rx_enh (
    .clk              (clk_rx),
    .rst_n            (rst_rx_n),
    .label            (rxe_label),
    .tag              (rxe_tag),
    .valid            (rxe_valid),
    .fec_start        (rxe_fec_start),
    .write_valid      (enh_write_valid),
    .write_data       (enh_write_data),
    .write_full       (enh_write_full),
    .overflow_request (ovf_enh_request),
    .overflow_ack     (ovf_enh_ack)
  );

  wire [8:0]  core_fill;
  wire [8:0]  enh_fill;

  kh_cdc_fifo u_fifo_core (
    .scan_en     (scan_en),
    .write_clk   (clk_rx),
    .write_rst_n (rst_rx_n),
    .write_valid (core_write_valid),
    .write_data  (core_write_data),
    .write_full  (core_write_full),
    .read_clk    (clk_core),
    .read_rst_n  (rst_core_n),
    .read_clear  (srst_in),
    .head        (core_head),
    .ready       (core_ready),
    .pop         (core_pop),
    .fill        (core_fill)
  );

  kh_cdc_fifo u_fifo_enh (
    .scan_en     (scan_en),
    .write_clk   (clk_rx),
    .write_rst_n (rst_rx_n),
    .write_valid (enh_write_valid),
    .write_data  (enh_write_data),
    .write_full  (enh_write_full),
    .read_clk    (clk_core),
    .read_rst_n  (rst_core_n),
    .read_clear  (srst_in),
    .head        (enh_head),
    .ready       (enh_ready),
    .pop         (enh_pop),
    .fill        (enh_fill)
  );

  // registers
  wire [6:0]           spi_address;
  wire [15:0]          spi_data;
  wire                 spi_write_toggle;
  wire                 spi_read_toggle;
  wire [15:0]          spi_read_data;
  wire                 locked;
  wire                 align_err;
  wire [N_CH-1:0]      busy;
  wire [N_CH-1:0]      ti_hold;
  wire [N_CH-1:0]      ch_en;
  wire [N_CH-1:0]      ch_mode;
  wire [16*N_CH-1:0]   ch_gain;
  wire [16*N_CH-1:0]   ch_alpha;
  wire [13*N_CH-1:0]   ch_nr;
  wire [8*N_CH-1:0]    ch_nc;
  wire [2*N_CH-1:0]    ch_pi;
  wire [13*N_CH-1:0]   ch_stride;
  wire [16*N_CH-1:0]   ch_seed;
  wire [14:0]          qpsk_level;
  wire [14:0]          qam_inner;
  wire [14:0]          qam_outer;
  wire                 tbl_wr_en;
  wire [7:0]           tbl_wr_addr;
  wire [31:0]          tbl_wr_data;
  wire                 tbl_rd_en;
  wire [7:0]           tbl_rd_addr;
  wire [31:0]          tbl_rd_data;

  kh_spi_slave u_spi (
    .clk          (clk_spi),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .hold_address (spi_address),
    .hold_data    (spi_data),
    .write_toggle (spi_write_toggle),
    .read_toggle  (spi_read_toggle),
    .read_data    (spi_read_data)
  );

  kh_regfile #(
    .N_CH (N_CH)
  ) u_regfile (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .spi_address      (spi_address),
    .spi_data         (spi_data),
    .spi_write_toggle (spi_write_toggle),
    .spi_read_toggle  (spi_read_toggle),
    .spi_read_data    (spi_read_data),
    .ovf_core_request (ovf_core_request),
    .ovf_core_ack     (ovf_core_ack),
    .ovf_enh_request  (ovf_enh_request),
    .ovf_enh_ack      (ovf_enh_ack),
    .core_fill        (core_fill),
    .enh_fill         (enh_fill),
    .locked           (locked),
    .align_err        (align_err),
    .busy             (busy),
    .srst_in          (srst_in),
    .srst_dp          (srst_dp),
    .irq              (irq),
    .ch_en            (ch_en),
    .ch_mode          (ch_mode),
    .ch_gain          (ch_gain),
    .ch_alpha         (ch_alpha),
    .ch_nr            (ch_nr),
    .ch_nc            (ch_nc),
    .ch_pi            (ch_pi),
    .ch_stride        (ch_stride),
    .ch_seed          (ch_seed),
    .qpsk_level       (qpsk_level),
    .qam_inner        (qam_inner),
    .qam_outer        (qam_outer),
    .tbl_wr_en        (tbl_wr_en),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data)
  );

  // constellation table
  kh_sram_2p_256x32 u_nuc_table (
    .write_clk    (clk_core),
    .write_enable (tbl_wr_en),
    .write_addr   (tbl_wr_addr),
    .write_data   (tbl_wr_data),
    .read_clk     (clk_core),
    .read_enable  (tbl_rd_en),
    .read_addr    (tbl_rd_addr),
    .read_data    (tbl_rd_data)
  );

  // datapath
  wire        take_valid;
  wire [1:0]  take_tag;
  wire        cell_valid;
  wire [1:0]  cell_tag;
  wire        cell_ti_first;
  wire        cell_ti_last;
  wire        cell_frame_first;
  wire [13:0] cell_i;
  wire [13:0] cell_q;

  kh_datapath #(
    .N_CH (N_CH)
  ) u_datapath (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .srst_in          (srst_in),
    .srst_dp          (srst_dp),
    .core_head        (core_head),
    .core_ready       (core_ready),
    .core_pop         (core_pop),
    .enh_head         (enh_head),
    .enh_ready        (enh_ready),
    .enh_pop          (enh_pop),
    .ch_en            (ch_en),
    .ch_mode          (ch_mode),
    .ch_gain          (ch_gain),
    .ch_alpha         (ch_alpha),
    .ch_nr            (ch_nr),
    .ch_nc            (ch_nc),
    .ch_pi            (ch_pi),
    .qpsk_level       (qpsk_level),
    .qam_inner        (qam_inner),
    .qam_outer        (qam_outer),
    .tbl_wr_en        (tbl_wr_en),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_rd_en        (tbl_rd_en),
    .tbl_rd_addr      (tbl_rd_addr),
    .tbl_rd_data      (tbl_rd_data),
    .ti_hold          (ti_hold),
    .locked           (locked),
    .align_err        (align_err),
    .take_valid       (take_valid),
    .take_tag         (take_tag),
    .cell_valid       (cell_valid),
    .cell_tag         (cell_tag),
    .cell_ti_first    (cell_ti_first),
    .cell_ti_last     (cell_ti_last),
    .cell_frame_first (cell_frame_first),
    .cell_i           (cell_i),
    .cell_q           (cell_q)
  );

  // chain ends until the chains are stitched
  wire [7:0] scan_out;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_scan_tie
      (* keep *)
      sg13g2_tielo u_tie (
        .L_LO (scan_out[n])
      );
    end
  endgenerate

  // interleaver and output
  kh_interleaver #(
    .N_CH (N_CH)
  ) u_interleaver (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .srst_dp          (srst_dp),
    .take_valid       (take_valid),
    .take_tag         (take_tag),
    .cell_valid       (cell_valid),
    .cell_tag         (cell_tag),
    .cell_ti_first    (cell_ti_first),
    .cell_ti_last     (cell_ti_last),
    .cell_frame_first (cell_frame_first),
    .cell_i           (cell_i),
    .cell_q           (cell_q),
    .ch_en            (ch_en),
    .ch_nr            (ch_nr),
    .ch_stride        (ch_stride),
    .ch_nc            (ch_nc),
    .ch_pi            (ch_pi),
    .ch_seed          (ch_seed),
    .ti_hold          (ti_hold),
    .busy             (busy),
    .scan_out         (scan_out),
    .txd_i            (txd_i),
    .txd_q            (txd_q),
    .txd_valid        (txd_valid),
    .txd_frame_start  (txd_frame_start),
    .txd_tag          (txd_tag)
  );

endmodule
