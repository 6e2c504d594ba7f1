module kh_latch_ram #(
  parameter WORDS     = 10,
  parameter WIDTH     = 59,
  parameter ADDR_BITS = 4
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  write_enable,
  input  [ADDR_BITS-1:0] write_addr,
  input  [WIDTH-1:0]     write_data,
  input  [ADDR_BITS-1:0] read_addr,
  output [WIDTH-1:0]     read_data
);

  wire [WIDTH*WORDS-1:0] picked;

  genvar w;
  generate
    for (w = 0; w < WORDS; w = w + 1) begin : g_word
      localparam [ADDR_BITS-1:0] ID = w;

      wire row_clk;

      kh_clkgate u_row_gate (
        .clk     (clk),
        .enable  (write_enable & (write_addr == ID)),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      // The row is open in the first half of the cycle after the request and takes write_data,
      // which the user loads at the edge that ends the request cycle, so a word reads its new
      // value from the next cycle on. The row opens at that same edge, where the user must not
      // take its read data.
      reg [WIDTH-1:0] row;

      always @* begin
        if (!rst_n)
          row = {WIDTH{1'b0}};
        else if (row_clk)
          row = write_data;
      end

      assign picked[WIDTH*w +: WIDTH] = row & {WIDTH{read_addr == ID}};
    end
  endgenerate

  // read as an and-or of the rows, which maps to far fewer gates than an indexed part-select
  reg [WIDTH-1:0] merged;
  integer         k;

  always @* begin
    merged = {WIDTH{1'b0}};
    for (k = 0; k < WORDS; k = k + 1)
      merged = merged | picked[WIDTH*k +: WIDTH];
  end

  assign read_data = merged;

endmodule
