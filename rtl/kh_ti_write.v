module kh_ti_write #(
  parameter N_CH = 4
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
  input                 srst_dp,
  input                 take_valid,
  input  [1:0]          take_tag,
  input  [N_CH-1:0]     resync,
  input                 cell_valid,
  input  [1:0]          cell_tag,
  input                 cell_ti_first,
  input                 cell_ti_last,
  input  [13:0]         cell_i,
  input  [13:0]         cell_q,
  output reg            write,
  output reg [2:0]      write_bank,
  output reg [10:0]     write_addr,
  output reg [63:0]     write_data,
  output reg [N_CH-1:0] write_half,
  output reg [N_CH-1:0] block_done,
  output [N_CH-1:0]     drained
);

  localparam CHAN_BITS = (N_CH == 4) ? 2 : 1;
  localparam INDEX_BITS = (N_CH == 4) ? 12 : 13;

  wire [CHAN_BITS-1:0]       channel = cell_tag[CHAN_BITS-1:0];
  wire                       tag_in_range = (N_CH == 4) ? 1'b1 : ~cell_tag[1];
  wire                       accepted = cell_valid & tag_in_range & ~srst_dp;
  wire [N_CH-1:0]            hits;
  wire [INDEX_BITS*N_CH-1:0] counts;
  wire [28*N_CH-1:0]         even_cells;

  reg  [27:0]                stage_cell;
  reg  [CHAN_BITS-1:0]       stage_channel;
  reg                        stage_odd;
  reg                        even_load;

  // cell index and even half of each channel's word
  genvar c;
  generate
    for (c = 0; c < N_CH; c = c + 1) begin : g_chan
      localparam [CHAN_BITS-1:0] ID = c;

      wire                  count_clk;
      wire                  even_clk;
      reg  [INDEX_BITS-1:0] count;
      reg  [27:0]           even_cell;

      assign hits[c] = accepted & (channel == ID);

      kh_clkgate u_count_gate (
        .clk     (clk),
        .enable  (hits[c]),
        .scan_en (scan_en),
        .gclk    (count_clk)
      );

      always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
          count <= {INDEX_BITS{1'b0}};
        else
          count <= (cell_ti_first ? {INDEX_BITS{1'b0}} : count) + 1'b1;
      end

      kh_clkgate u_even_gate (
        .clk     (clk),
        .enable  (even_load & (stage_channel == ID)),
        .scan_en (scan_en),
        .gclk    (even_clk)
      );

      always @(posedge even_clk)
        even_cell <= stage_cell;

      // cells of the channel between the aligner's output register and the writer
      wire      take = take_valid & (take_tag[CHAN_BITS-1:0] == ID) & ~srst_dp;
      reg [3:0] flight;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          flight <= 4'd0;
        else if (srst_dp)
          flight <= 4'd0;
        else
          flight <= flight + {3'd0, take} - {3'd0, hits[c]};
      end

      assign drained[c] = (flight == 4'd0) & ~take;
      assign counts[INDEX_BITS*c +: INDEX_BITS] = count;
      assign even_cells[28*c +: 28] = even_cell;
    end
  endgenerate

  wire [INDEX_BITS-1:0] index = cell_ti_first ? {INDEX_BITS{1'b0}} : counts[INDEX_BITS*channel +: INDEX_BITS];
  wire                  half = write_half[channel];
  wire [2:0]            bank;

  generate
    if (N_CH == 4) begin : g_bank4
      assign bank = {half, cell_tag};
    end else begin : g_bank2
      assign bank = {half, cell_tag[0], index[12]};
    end
  endgenerate

  // cell, word address and bank
  wire stage_clk;

  kh_clkgate u_stage_gate (
    .clk     (clk),
    .enable  (accepted),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_cell <= {cell_q, cell_i};
    stage_channel <= channel;
    stage_odd <= index[0];
    write_bank <= bank;
    write_addr <= index[11:1];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      even_load <= 1'b0;
      write_half <= {N_CH{1'b0}};
      block_done <= {N_CH{1'b0}};
    end else begin
      write <= accepted & (index[0] | cell_ti_last);
      even_load <= accepted & ~index[0];
      write_half <= (srst_dp ? {N_CH{1'b0}} : write_half ^ (hits & {N_CH{cell_ti_last}})) & ~resync;
      block_done <= hits & {N_CH{cell_ti_last}};
    end
  end

  // whole word, held on the banks' data pins
  wire data_clk;

  kh_clkgate u_data_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    if (stage_odd)
      write_data <= {4'b0000, stage_cell, 4'b0000, even_cells[28*stage_channel +: 28]};
    else
      write_data <= {36'd0, stage_cell};
  end

endmodule
