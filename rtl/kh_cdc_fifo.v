module kh_cdc_fifo (
  input         scan_en,

  input         write_clk,
  input         write_rst_n,
  input         write_valid,
  input  [15:0] write_data,
  output        write_full,

  input         read_clk,
  input         read_rst_n,
  input         read_clear,
  output [15:0] head,
  output        ready,
  input         pop,
  output [8:0]  fill
);

  reg  [8:0]  write_pointer;
  reg  [8:0]  write_gray;
  reg  [8:0]  read_pointer;
  reg  [8:0]  read_gray;
  wire [8:0]  write_gray_sync;
  wire [8:0]  read_gray_sync;
  wire [15:0] read_data;
  wire        read_enable;

  // write side
  kh_sync2 #(
    .WIDTH (9)
  ) u_sync_read_gray (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_full = (write_gray == {~read_gray_sync[8:7], read_gray_sync[6:0]});

  wire       write_enable       = write_valid & ~write_full;
  wire [8:0] write_pointer_next = write_pointer + 9'd1;
  wire       write_gclk;

  kh_clkgate u_gate_write (
    .clk     (write_clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always @(posedge write_gclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= 9'd0;
      write_gray    <= 9'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ {1'b0, write_pointer_next[8:1]};
    end
  end

  // storage
  kh_sram_2p_256x16 u_ram (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_pointer[7:0]),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[7:0]),
    .read_data    (read_data)
  );

  // read side
  kh_sync2 #(
    .WIDTH (9)
  ) u_sync_write_gray (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  reg head_valid;
  reg skid_valid;
  reg dout_valid;

  // a read is launched from registered state only, so that pop never reaches the
  // macro's enable; the macro output holds its word until the next read and serves
  // as a third stage behind the head and skid registers
  wire empty = (read_gray == write_gray_sync);

  assign read_enable = ~empty & ~(head_valid & skid_valid & dout_valid) & ~read_clear;

  wire       read_pointer_load = read_enable | read_clear;
  wire [8:0] read_pointer_next = read_clear ? 9'd0 : read_pointer + 9'd1;
  wire       read_pointer_gclk;

  kh_clkgate u_gate_read (
    .clk     (read_clk),
    .enable  (read_pointer_load),
    .scan_en (scan_en),
    .gclk    (read_pointer_gclk)
  );

  always @(posedge read_pointer_gclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[8:1]};
    end
  end

  // output queue: head, skid, macro output
  wire head_keep = head_valid & ~pop;
  wire head_load = ~head_keep & (skid_valid | dout_valid);
  wire skid_load = dout_valid & (head_keep ^ skid_valid);

  reg  [15:0] head_data;
  reg  [15:0] skid_data;
  wire        head_gclk;
  wire        skid_gclk;

  kh_clkgate u_gate_head (
    .clk     (read_clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  kh_clkgate u_gate_skid (
    .clk     (read_clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_gclk)
  );

  always @(posedge head_gclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head_data <= 16'd0;
    end else begin
      head_data <= skid_valid ? skid_data : read_data;
    end
  end

  always @(posedge skid_gclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      skid_data <= 16'd0;
    end else begin
      skid_data <= read_data;
    end
  end

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      dout_valid <= 1'b0;
    end else if (read_clear) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      head_valid <= head_keep | skid_valid | dout_valid;
      skid_valid <= head_keep ? (skid_valid | dout_valid) : (skid_valid & dout_valid);
      dout_valid <= read_enable | (head_keep & skid_valid & dout_valid);
    end
  end

  assign head  = head_data;
  assign ready = head_valid;

  // fill as the read side sees it: the synchronized write pointer less the read pointer
  reg     [8:0] write_pointer_sync;
  integer       bit_index;

  always @(*) begin
    write_pointer_sync[8] = write_gray_sync[8];
    for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
      write_pointer_sync[bit_index] = write_pointer_sync[bit_index + 1] ^ write_gray_sync[bit_index];
    end
  end

  assign fill = write_pointer_sync - read_pointer;

endmodule
