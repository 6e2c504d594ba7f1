module kh_interleaver #(
  parameter N_CH = 4
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
  input                 test_mode,
  input                 srst_dp,
  input                 take_valid,
  input  [1:0]          take_tag,
  input                 cell_valid,
  input  [1:0]          cell_tag,
  input                 cell_ti_first,
  input                 cell_ti_last,
  input                 cell_frame_first,
  input  [13:0]         cell_i,
  input  [13:0]         cell_q,
  input  [N_CH-1:0]     ch_en,
  input  [13*N_CH-1:0]  ch_nr,
  input  [13*N_CH-1:0]  ch_stride,
  input  [8*N_CH-1:0]   ch_nc,
  input  [2*N_CH-1:0]   ch_pi,
  input  [16*N_CH-1:0]  ch_seed,
  output [N_CH-1:0]     ti_hold,
  output [N_CH-1:0]     busy,
  input  [7:0]          scan_out,
  output [13:0]         txd_i,
  output [13:0]         txd_q,
  output                txd_valid,
  output                txd_frame_start,
  output [1:0]          txd_tag
);

  wire               write;
  wire [2:0]         write_bank;
  wire [10:0]        write_addr;
  wire [63:0]        write_data;
  wire [N_CH-1:0]    write_half;
  wire [N_CH-1:0]    block_done;
  wire [N_CH-1:0]    put;
  wire               put_first;
  wire               put_frame;
  wire [N_CH-1:0]    drained;
  wire [N_CH-1:0]    release_last;

  // a disabled channel with no block in read-out and no cell on its way returns to its first half
  wire [N_CH-1:0]    resync = ~ch_en & ~busy & drained;

  wire [1:0]         slot;
  wire [N_CH-1:0]    out_first;
  wire [N_CH-1:0]    launch;
  wire [N_CH-1:0]    read_hi;
  wire [N_CH-1:0]    read_half;
  wire [N_CH-1:0]    read_frame_start;
  wire [N_CH-1:0]    read_first;
  wire [12*N_CH-1:0] read_word;

  wire [511:0]       bank_data;
  wire [7:0]         bank_valid;

  kh_ti_write #(
    .N_CH (N_CH)
  ) u_ti_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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
    .release_last     (release_last),
    .resync           (resync),
    .ti_hold          (ti_hold),
    .drained          (drained),
    .write            (write),
    .write_bank       (write_bank),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_half       (write_half),
    .block_done       (block_done),
    .put              (put),
    .put_first        (put_first),
    .put_frame        (put_frame)
  );

  // control and read address of each channel
  genvar c;
  generate
    for (c = 0; c < N_CH; c = c + 1) begin : g_chan
      wire         step;
      wire         wrap;
      wire [13:0]  size;
      wire [103:0] seeds;

      kh_ti_ctrl #(
        .N_CH    (N_CH),
        .CHANNEL (c)
      ) u_ti_ctrl (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .srst_dp          (srst_dp),
        .enable           (ch_en[c]),
        .seed_init        (ch_seed[16*c +: 16]),
        .rows             (ch_nr[13*c +: 13]),
        .put              (put[c]),
        .put_first        (put_first),
        .put_frame        (put_frame),
        .write_half       (write_half[c]),
        .block_done       (block_done[c]),
        .drained          (drained[c]),
        .resync           (resync[c]),
        .slot             (slot),
        .size             (size),
        .out_first        (out_first[c]),
        .step             (step),
        .wrap             (wrap),
        .launch           (launch[c]),
        .seeds            (seeds),
        .release_last     (release_last[c]),
        .busy             (busy[c])
      );

      kh_ti_addrgen u_ti_addrgen (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .srst_dp          (srst_dp),
        .enable           (ch_en[c]),
        .rows             (ch_nr[13*c +: 13]),
        .columns          (ch_nc[8*c +: 8]),
        .frames_less1     (ch_pi[2*c +: 2]),
        .stride           (ch_stride[13*c +: 13]),
        .seeds            (seeds),
        .step             (step),
        .wrap             (wrap),
        .resync           (resync[c]),
        .size             (size),
        .read_word        (read_word[12*c +: 12]),
        .read_hi          (read_hi[c]),
        .read_half        (read_half[c]),
        .read_frame_start (read_frame_start[c]),
        .read_first       (read_first[c])
      );
    end
  endgenerate

  // channel c owns banks c and c + 4 with N_CH = 4, and banks 2c, 2c + 1, 2c + 4 and 2c + 5
  // with N_CH = 2, where word bit 11 picks the bank within the half
  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_bank
      localparam integer OWNER = (N_CH == 4) ? (n % 4) : ((n % 4) / 2);
      localparam [2:0]   ID = n;

      wire in_half = (read_half[OWNER] == ID[2]);
      wire in_part = (N_CH == 4) ? 1'b1 : (read_word[12*OWNER + 11] == ID[0]);

      kh_ti_bank u_ti_bank (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write & (write_bank == ID)),
        .read       (launch[OWNER] & in_half & in_part),
        .write_addr (write_addr),
        .read_addr  (read_word[12*OWNER +: 11]),
        .write_data (write_data),
        .read_data  (bank_data[64*n +: 64]),
        .read_valid (bank_valid[n])
      );
    end
  endgenerate

  kh_out_fmt #(
    .N_CH (N_CH)
  ) u_out_fmt (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .srst_dp          (srst_dp),
    .scan_out         (scan_out),
    .launch           (launch),
    .read_hi          (read_hi),
    .read_frame_start (read_frame_start),
    .read_first       (read_first),
    .bank_data        (bank_data),
    .bank_valid       (bank_valid),
    .slot             (slot),
    .out_first        (out_first),
    .txd_i            (txd_i),
    .txd_q            (txd_q),
    .txd_valid        (txd_valid),
    .txd_frame_start  (txd_frame_start),
    .txd_tag          (txd_tag)
  );

endmodule
