module kh_regfile #(
  parameter N_CH = 4
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,

  input  [6:0]          spi_address,
  input  [15:0]         spi_data,
  input                 spi_write_toggle,
  input                 spi_read_toggle,
  output [15:0]         spi_read_data,

  input                 ovf_core_request,
  output                ovf_core_ack,
  input                 ovf_enh_request,
  output                ovf_enh_ack,

  input  [8:0]          core_fill,
  input  [8:0]          enh_fill,

  input                 locked,
  input                 align_err,
  input  [N_CH-1:0]     busy,

  output                srst_in,
  output                srst_dp,
  output                irq,

  output [N_CH-1:0]     ch_en,
  output [N_CH-1:0]     ch_mode,
  output [16*N_CH-1:0]  ch_gain,
  output [16*N_CH-1:0]  ch_alpha,
  output [13*N_CH-1:0]  ch_nr,
  output [8*N_CH-1:0]   ch_nc,
  output [2*N_CH-1:0]   ch_pi,
  output [13*N_CH-1:0]  ch_stride,
  output [16*N_CH-1:0]  ch_seed,
  output [14:0]         qpsk_level,
  output [14:0]         qam_inner,
  output [14:0]         qam_outer,

  output                tbl_wr_en,
  output [7:0]          tbl_wr_addr,
  output [31:0]         tbl_wr_data
);

  localparam [15:0] ID_VALUE = 16'h4B54;
  localparam [2:0]  CHANNELS = N_CH[2:0];

  // request synchronizers
  wire [1:0] spi_sync;
  wire [1:0] overflow_sync;

  kh_sync2 #(
    .WIDTH (2)
  ) u_sync_spi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_read_toggle, spi_write_toggle}),
    .q     (spi_sync)
  );

  kh_sync2 #(
    .WIDTH (2)
  ) u_sync_overflow (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ovf_enh_request, ovf_core_request}),
    .q     (overflow_sync)
  );

  reg       write_seen;
  reg       read_seen;
  reg [1:0] overflow_ack;
  reg       srst_in_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen   <= 1'b0;
      read_seen    <= 1'b0;
      overflow_ack <= 2'b00;
    end else begin
      write_seen   <= spi_sync[0];
      read_seen    <= spi_sync[1];
      overflow_ack <= overflow_sync;
    end
  end

  wire       write_strobe   = spi_sync[0] ^ write_seen;
  wire       read_strobe    = spi_sync[1] ^ read_seen;

  // the input-path reset clears the capture side's request toggles, and the
  // acknowledges follow them with no event while that reset lasts
  wire [1:0] overflow_event = (overflow_sync ^ overflow_ack) & {2{~srst_in_q}};

  assign ovf_core_ack = overflow_ack[0];
  assign ovf_enh_ack  = overflow_ack[1];

  // write request, taken on the synchronized toggle so that no decode sees the holding register
  reg  [6:0]  write_address;
  reg  [15:0] write_data;
  reg         write_pending;
  wire        request_gclk;

  kh_clkgate u_gate_request (
    .clk     (clk),
    .enable  (write_strobe),
    .scan_en (scan_en),
    .gclk    (request_gclk)
  );

  always @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 7'd0;
      write_data    <= 16'd0;
    end else begin
      write_address <= spi_address;
      write_data    <= spi_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_strobe;
    end
  end

  // global write decode
  wire write_ctrl       = write_pending & (write_address == 7'h02);
  wire write_ch_en      = write_pending & (write_address == 7'h03);
  wire write_irq_status = write_pending & (write_address == 7'h05);
  wire write_irq_enable = write_pending & (write_address == 7'h06);
  wire write_fill_core  = write_pending & (write_address == 7'h07);
  wire write_qpsk       = write_pending & (write_address == 7'h08);
  wire write_qam_inner  = write_pending & (write_address == 7'h09);
  wire write_qam_outer  = write_pending & (write_address == 7'h0A);
  wire write_fill_enh   = write_pending & (write_address == 7'h0B);
  wire write_tbl_addr   = write_pending & (write_address == 7'h0C);
  wire write_tbl_i      = write_pending & (write_address == 7'h0D);
  wire write_tbl_q      = write_pending & (write_address == 7'h0E);

  // soft resets, 16 cycles each
  wire       srst_in_start = write_ctrl & write_data[0];
  wire       srst_dp_start = write_ctrl & write_data[1];
  reg  [3:0] srst_in_count;
  reg  [3:0] srst_dp_count;
  reg        srst_dp_q;
  wire       srst_in_gclk;
  wire       srst_dp_gclk;

  kh_clkgate u_gate_srst_in (
    .clk     (clk),
    .enable  (srst_in_start | srst_in_q),
    .scan_en (scan_en),
    .gclk    (srst_in_gclk)
  );

  kh_clkgate u_gate_srst_dp (
    .clk     (clk),
    .enable  (srst_dp_start | srst_dp_q),
    .scan_en (scan_en),
    .gclk    (srst_dp_gclk)
  );

  always @(posedge srst_in_gclk or negedge rst_n) begin
    if (!rst_n) begin
      srst_in_q     <= 1'b0;
      srst_in_count <= 4'd0;
    end else begin
      srst_in_q     <= srst_in_start | (srst_in_count != 4'd15);
      srst_in_count <= srst_in_start ? 4'd0 : srst_in_count + 4'd1;
    end
  end

  always @(posedge srst_dp_gclk or negedge rst_n) begin
    if (!rst_n) begin
      srst_dp_q     <= 1'b0;
      srst_dp_count <= 4'd0;
    end else begin
      srst_dp_q     <= srst_dp_start | (srst_dp_count != 4'd15);
      srst_dp_count <= srst_dp_start ? 4'd0 : srst_dp_count + 4'd1;
    end
  end

  assign srst_in = srst_in_q;
  assign srst_dp = srst_dp_q;

  // global registers
  reg  [N_CH-1:0] ch_en_q;
  reg  [3:0]      irq_enable;
  reg  [14:0]     qpsk_q;
  reg  [14:0]     qam_inner_q;
  reg  [14:0]     qam_outer_q;
  wire            ch_en_gclk;
  wire            irq_enable_gclk;
  wire            qpsk_gclk;
  wire            qam_inner_gclk;
  wire            qam_outer_gclk;

  kh_clkgate u_gate_ch_en (
    .clk     (clk),
    .enable  (write_ch_en),
    .scan_en (scan_en),
    .gclk    (ch_en_gclk)
  );

  kh_clkgate u_gate_irq_enable (
    .clk     (clk),
    .enable  (write_irq_enable),
    .scan_en (scan_en),
    .gclk    (irq_enable_gclk)
  );

  kh_clkgate u_gate_qpsk (
    .clk     (clk),
    .enable  (write_qpsk),
    .scan_en (scan_en),
    .gclk    (qpsk_gclk)
  );

  kh_clkgate u_gate_qam_inner (
    .clk     (clk),
    .enable  (write_qam_inner),
    .scan_en (scan_en),
    .gclk    (qam_inner_gclk)
  );

  kh_clkgate u_gate_qam_outer (
    .clk     (clk),
    .enable  (write_qam_outer),
    .scan_en (scan_en),
    .gclk    (qam_outer_gclk)
  );

  always @(posedge ch_en_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ch_en_q <= {N_CH{1'b0}};
    end else begin
      ch_en_q <= write_data[N_CH-1:0];
    end
  end

  always @(posedge irq_enable_gclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
    end else begin
      irq_enable <= write_data[3:0];
    end
  end

  always @(posedge qpsk_gclk or negedge rst_n) begin
    if (!rst_n) begin
      qpsk_q <= 15'd0;
    end else begin
      qpsk_q <= write_data[14:0];
    end
  end

  always @(posedge qam_inner_gclk or negedge rst_n) begin
    if (!rst_n) begin
      qam_inner_q <= 15'd0;
    end else begin
      qam_inner_q <= write_data[14:0];
    end
  end

  always @(posedge qam_outer_gclk or negedge rst_n) begin
    if (!rst_n) begin
      qam_outer_q <= 15'd0;
    end else begin
      qam_outer_q <= write_data[14:0];
    end
  end

  assign ch_en      = ch_en_q;
  assign qpsk_level = qpsk_q;
  assign qam_inner  = qam_inner_q;
  assign qam_outer  = qam_outer_q;

  // table port A
  reg  [7:0]  tbl_address;
  reg  [15:0] tbl_i;
  reg  [15:0] tbl_q;
  reg         tbl_write;
  wire        tbl_address_gclk;
  wire        tbl_i_gclk;
  wire        tbl_q_gclk;

  kh_clkgate u_gate_tbl_address (
    .clk     (clk),
    .enable  (write_tbl_addr | tbl_write),
    .scan_en (scan_en),
    .gclk    (tbl_address_gclk)
  );

  kh_clkgate u_gate_tbl_i (
    .clk     (clk),
    .enable  (write_tbl_i),
    .scan_en (scan_en),
    .gclk    (tbl_i_gclk)
  );

  kh_clkgate u_gate_tbl_q (
    .clk     (clk),
    .enable  (write_tbl_q),
    .scan_en (scan_en),
    .gclk    (tbl_q_gclk)
  );

  // the address steps in the cycle after the table write it served
  always @(posedge tbl_address_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_address <= 8'd0;
    end else begin
      tbl_address <= write_tbl_addr ? write_data[7:0] : tbl_address + 8'd1;
    end
  end

  always @(posedge tbl_i_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_i <= 16'd0;
    end else begin
      tbl_i <= write_data;
    end
  end

  always @(posedge tbl_q_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_q <= 16'd0;
    end else begin
      tbl_q <= write_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
    end else begin
      tbl_write <= write_tbl_q;
    end
  end

  assign tbl_wr_en   = tbl_write;
  assign tbl_wr_addr = tbl_address;
  assign tbl_wr_data = {tbl_q, tbl_i};

  // channel registers
  wire [N_CH-1:0]    reject;
  wire [16*N_CH-1:0] channel_value;

  genvar c;
  genvar k;

  generate
    for (c = 0; c < N_CH; c = c + 1) begin : g_channel
      wire [3:0] base    = c + 2;
      wire       hit     = write_pending & (write_address[6:3] == base);
      wire       blocked = ch_en_q[c] | busy[c];
      wire [7:0] field;
      wire [7:0] gclk;

      assign field[0] = hit & (write_address[2:0] == 3'd0);
      assign field[1] = hit & (write_address[2:0] == 3'd1);
      assign field[2] = hit & (write_address[2:0] == 3'd2);
      assign field[3] = hit & (write_address[2:0] == 3'd3) & ~blocked;
      assign field[4] = hit & (write_address[2:0] == 3'd4) & ~blocked;
      assign field[5] = hit & (write_address[2:0] == 3'd5) & ~blocked;
      assign field[6] = hit & (write_address[2:0] == 3'd6) & ~blocked;
      assign field[7] = hit & (write_address[2:0] == 3'd7) & ~blocked;

      // geometry is held while the channel runs or drains
      assign reject[c] = hit & (write_address[2:0] >= 3'd3) & blocked;

      for (k = 0; k < 8; k = k + 1) begin : g_gate
        kh_clkgate u_gate (
          .clk     (clk),
          .enable  (field[k]),
          .scan_en (scan_en),
          .gclk    (gclk[k])
        );
      end

      reg        mode;
      reg [15:0] gain;
      reg [15:0] alpha;
      reg [12:0] nr;
      reg [7:0]  nc;
      reg [1:0]  pi;
      reg [12:0] stride;
      reg [15:0] seed;

      always @(posedge gclk[0] or negedge rst_n) begin
        if (!rst_n) begin
          mode <= 1'b0;
        end else begin
          mode <= write_data[0];
        end
      end

      always @(posedge gclk[1] or negedge rst_n) begin
        if (!rst_n) begin
          gain <= 16'd0;
        end else begin
          gain <= write_data;
        end
      end

      always @(posedge gclk[2] or negedge rst_n) begin
        if (!rst_n) begin
          alpha <= 16'd0;
        end else begin
          alpha <= write_data;
        end
      end

      always @(posedge gclk[3] or negedge rst_n) begin
        if (!rst_n) begin
          nr <= 13'd0;
        end else begin
          nr <= write_data[12:0];
        end
      end

      always @(posedge gclk[4] or negedge rst_n) begin
        if (!rst_n) begin
          nc <= 8'd0;
        end else begin
          nc <= write_data[7:0];
        end
      end

      always @(posedge gclk[5] or negedge rst_n) begin
        if (!rst_n) begin
          pi <= 2'd0;
        end else begin
          pi <= write_data[1:0];
        end
      end

      always @(posedge gclk[6] or negedge rst_n) begin
        if (!rst_n) begin
          stride <= 13'd0;
        end else begin
          stride <= write_data[12:0];
        end
      end

      always @(posedge gclk[7] or negedge rst_n) begin
        if (!rst_n) begin
          seed <= 16'd0;
        end else begin
          seed <= write_data;
        end
      end

      assign ch_mode[c]             = mode;
      assign ch_gain[16*c +: 16]    = gain;
      assign ch_alpha[16*c +: 16]   = alpha;
      assign ch_nr[13*c +: 13]      = nr;
      assign ch_nc[8*c +: 8]        = nc;
      assign ch_pi[2*c +: 2]        = pi;
      assign ch_stride[13*c +: 13]  = stride;
      assign ch_seed[16*c +: 16]    = seed;

      // read value of this channel's block
      reg [15:0] value;

      always @(*) begin
        case (spi_address[2:0])
          3'd0:    value = {15'd0, mode};
          3'd1:    value = gain;
          3'd2:    value = alpha;
          3'd3:    value = {3'd0, nr};
          3'd4:    value = {8'd0, nc};
          3'd5:    value = {14'd0, pi};
          3'd6:    value = {3'd0, stride};
          default: value = seed;
        endcase
      end

      assign channel_value[16*c +: 16] = (spi_address[6:3] == base) ? value : 16'd0;
    end
  endgenerate

  // FIFO fill high-water marks. Both hold through the input-path reset, because its pointer
  // clear reads as a fill of up to 511 for a few cycles. A write loads the present fill.
  reg  [8:0] fill_max_core;
  reg  [8:0] fill_max_enh;
  wire       fill_max_core_load = ~srst_in_q & (write_fill_core | (core_fill > fill_max_core));
  wire       fill_max_enh_load  = ~srst_in_q & (write_fill_enh | (enh_fill > fill_max_enh));
  wire       fill_max_core_gclk;
  wire       fill_max_enh_gclk;

  kh_clkgate u_gate_fill_max_core (
    .clk     (clk),
    .enable  (fill_max_core_load),
    .scan_en (scan_en),
    .gclk    (fill_max_core_gclk)
  );

  kh_clkgate u_gate_fill_max_enh (
    .clk     (clk),
    .enable  (fill_max_enh_load),
    .scan_en (scan_en),
    .gclk    (fill_max_enh_gclk)
  );

  always @(posedge fill_max_core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_max_core <= 9'd0;
    end else begin
      fill_max_core <= core_fill;
    end
  end

  always @(posedge fill_max_enh_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_max_enh <= 9'd0;
    end else begin
      fill_max_enh <= enh_fill;
    end
  end

  // interrupt status: set wins over clear
  reg  [3:0] irq_status;
  reg        irq_q;
  wire [3:0] irq_event        = {|reject, align_err, overflow_event};
  wire [3:0] irq_clear        = write_irq_status ? write_data[3:0] : 4'd0;
  wire [3:0] irq_status_next  = irq_event | (irq_status & ~irq_clear);
  wire [3:0] irq_enable_next  = write_irq_enable ? write_data[3:0] : irq_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_q      <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_q      <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_q;

  // read snapshot, held until the next read request
  wire [15:0] ch_en_word  = {{(16 - N_CH){1'b0}}, ch_en_q};
  wire [15:0] status_word = {7'd0, locked, {(8 - N_CH){1'b0}}, busy};
  reg  [15:0] global_value;

  always @(*) begin
    case (spi_address)
      7'h00:   global_value = ID_VALUE;
      7'h01:   global_value = {13'd0, CHANNELS};
      7'h02:   global_value = {14'd0, srst_dp_q, srst_in_q};
      7'h03:   global_value = ch_en_word;
      7'h04:   global_value = status_word;
      7'h05:   global_value = {12'd0, irq_status};
      7'h06:   global_value = {12'd0, irq_enable};
      7'h07:   global_value = {7'd0, fill_max_core};
      7'h08:   global_value = {1'b0, qpsk_q};
      7'h09:   global_value = {1'b0, qam_inner_q};
      7'h0A:   global_value = {1'b0, qam_outer_q};
      7'h0B:   global_value = {7'd0, fill_max_enh};
      7'h0C:   global_value = {8'd0, tbl_address};
      7'h0D:   global_value = tbl_i;
      7'h0E:   global_value = tbl_q;
      default: global_value = 16'd0;
    endcase
  end

  reg [15:0] read_value;
  integer    n;

  always @(*) begin
    read_value = global_value;
    for (n = 0; n < N_CH; n = n + 1) begin
      read_value = read_value | channel_value[16*n +: 16];
    end
  end

  reg  [15:0] snapshot;
  wire        snapshot_gclk;

  kh_clkgate u_gate_snapshot (
    .clk     (clk),
    .enable  (read_strobe),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always @(posedge snapshot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= 16'd0;
    end else begin
      snapshot <= read_value;
    end
  end

  assign spi_read_data = snapshot;

endmodule
