module kh_ti_write #(
  parameter N_CH = 4
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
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
  input  [N_CH-1:0]     release_last,
  input  [N_CH-1:0]     resync,
  output [N_CH-1:0]     ti_hold,
  output [N_CH-1:0]     drained,
  output reg            write,
  output reg [2:0]      write_bank,
  output reg [10:0]     write_addr,
  output reg [63:0]     write_data,
  output reg [N_CH-1:0] write_half,
  output reg [N_CH-1:0] block_done,
  output reg [N_CH-1:0] put,
  output reg            put_first,
  output reg            put_frame
);

  localparam CHAN_BITS = (N_CH == 4) ? 2 : 1;
  localparam ADDR_BITS = (N_CH == 4) ? 11 : 12;
  // queue words per channel, sized in the specification (Layer alignment, Holding the last cell)
  localparam WORDS = 10;
  // The aligner's hold lets one more cell in, and a lone last cell or a lone even cell's word grows
  // the load by one as it is queued, so holding at 18 keeps an even cell out of a full queue, where
  // it would overwrite the head.
  localparam HOLD_AT = 2 * WORDS - 2;
  localparam PTR_BITS = 4;
  localparam ENTRY_W = 59;
  localparam HALF_W = 30;

  wire [CHAN_BITS-1:0] channel = cell_tag[CHAN_BITS-1:0];
  wire                 tag_in_range = (N_CH == 4) ? 1'b1 : ~cell_tag[1];
  wire                 accepted = cell_valid & tag_in_range & ~srst_dp;
  wire [27:0]          cell_data = {cell_q, cell_i};

  wire [N_CH-1:0]           eligible;
  wire [ENTRY_W*N_CH-1:0]   heads;
  wire [ADDR_BITS*N_CH-1:0] addresses;
  wire [ADDR_BITS*N_CH-1:0] granted_words;
  reg  [N_CH-1:0]           grant;
  wire [N_CH-1:0]           pairs;
  wire [N_CH-1:0]           even_writes;
  wire [N_CH-1:0]           pushes;
  reg  [HALF_W+1:0]         queue_data;
  reg  [N_CH-1:0]           queue_even;
  reg  [N_CH-1:0]           queue_odd;

  // Each channel pairs its cells into words and queues them. A block's last word waits in the
  // queue until the control releases it, while the aligner and the datapath go on, so that a
  // block that completes early stops no other channel. The aligner holds a channel's cells
  // only when its cells in flight and in the queue come near the queue's size.
  genvar c;
  generate
    for (c = 0; c < N_CH; c = c + 1) begin : g_chan
      localparam [CHAN_BITS-1:0] ID = c;

      wire hit = accepted & (channel == ID);
      wire take = take_valid & (take_tag[CHAN_BITS-1:0] == ID) & ~srst_dp;

      reg  odd;
      reg  hold;
      wire is_odd = odd & ~cell_ti_first;
      // An even cell whose block was discarded before its partner came is pushed as a word of its
      // own when the next block's first cell arrives, so that its frame still takes a seed. That
      // word always goes through the queue, since the next cell is written into the word after it.
      wire lone = hit & odd & cell_ti_first & ~cell_ti_last;

      // word queue
      reg  [PTR_BITS-1:0] write_pointer;
      reg  [PTR_BITS-1:0] read_pointer;
      reg  [PTR_BITS:0]   count;
      wire                full = (count == WORDS[PTR_BITS:0]);
      wire                empty = (count == {(PTR_BITS+1){1'b0}});
      wire                paired = hit & (is_odd | cell_ti_last);
      wire                formed = paired | lone;
      wire                pop = grant[c];
      wire                push = formed & ~full & ~(pop & empty);
      wire [HALF_W-1:0]   even_queued;
      wire [HALF_W:0]     odd_queued;
      wire [PTR_BITS-1:0] write_pointer_next = (write_pointer == WORDS[PTR_BITS-1:0] - 1'b1) ? {PTR_BITS{1'b0}} : write_pointer + 1'b1;

      // An even cell goes into the even half of the word at the write pointer as it arrives, and
      // the word is pushed with its odd half. A lone last cell writes both halves, and its odd
      // half is marked unpaired. A lone even cell's word is pushed with an odd half of zeros, and
      // the first cell of the next block goes into the word after it. Each half is written from
      // queue_data in the next cycle, and takes zeros in the cycles in which it is not written,
      // so that its latches' inputs stay still while other channels and halves are written.
      wire [PTR_BITS-1:0] even_pointer = (lone & push) ? write_pointer_next : write_pointer;

      assign even_writes[c] = hit & ~is_odd;
      assign pushes[c] = push & ~lone;

      kh_latch_ram #(
        .WORDS     (WORDS),
        .WIDTH     (HALF_W),
        .ADDR_BITS (PTR_BITS)
      ) u_even (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (hit & ~is_odd),
        .write_addr   (even_pointer),
        .write_data   (queue_data[HALF_W-1:0] & {HALF_W{queue_even[c]}}),
        .read_addr    (read_pointer),
        .read_data    (even_queued)
      );

      kh_latch_ram #(
        .WORDS     (WORDS),
        .WIDTH     (HALF_W + 1),
        .ADDR_BITS (PTR_BITS)
      ) u_odd (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (push),
        .write_addr   (write_pointer),
        .write_data   ({queue_data[31:30], queue_data[28:0]} & {(HALF_W+1){queue_odd[c]}}),
        .read_addr    (read_pointer),
        .read_data    (odd_queued)
      );

      wire [PTR_BITS-1:0] read_pointer_next = (read_pointer == WORDS[PTR_BITS-1:0] - 1'b1) ? {PTR_BITS{1'b0}} : read_pointer + 1'b1;
      // A word passes straight to the banks when the queue is empty, with the even half from the
      // queue unless the word is a lone last cell.
      wire [HALF_W:0]     cell_in = {is_odd, cell_ti_last, cell_frame_first, cell_data};
      wire [HALF_W:0]     odd_half = empty ? cell_in : odd_queued;
      wire [HALF_W-1:0]   even_half = (empty & ~is_odd) ? {cell_ti_first, cell_frame_first, cell_data} : even_queued;
      // Words queued before the channel was disabled leave it with no frame flag, so that their frames
      // take no seed and do not step the reloaded seed register after an enable.
      reg  [PTR_BITS-1:0] stale;
      wire                stale_head = (stale != {PTR_BITS{1'b0}});
      wire [ENTRY_W-1:0]  head = {odd_half[29], even_half[29], (odd_half[28] | even_half[28]) & ~stale_head,
                                  odd_half[27:0] & {28{odd_half[30]}}, even_half[27:0]};
      wire                head_last = head[58];
      wire                head_first = head[57];

      // cells of the channel between the aligner and the banks
      reg  [3:0] flight;
      wire [3:0] flight_next = flight + {3'd0, take} - {3'd0, hit};
      wire [PTR_BITS:0] count_next = count + {{PTR_BITS{1'b0}}, push} - {{PTR_BITS{1'b0}}, pop & ~empty};
      // A disabled channel with no cell on its way lets its waiting even cell go, since that block
      // never completes, so that no frame of it is counted after the seed is reloaded.
      wire       stopped = ~ch_en[c] & (flight == 4'd0) & ~take;
      wire       odd_next = hit ? ~is_odd & ~cell_ti_last : odd & ~stopped;
      wire [6:0] load_next = {3'd0, flight_next} + {{(5-PTR_BITS){1'b0}}, count_next, 1'b0} + {6'd0, odd_next};

      // word address and half, counted as the words leave
      reg [ADDR_BITS-1:0] word;
      reg                 gap;
      wire                address_clk;

      assign addresses[ADDR_BITS*c +: ADDR_BITS] = head_first ? {ADDR_BITS{1'b0}} : word;

      kh_clkgate u_address_gate (
        .clk     (clk),
        .enable  (pop),
        .scan_en (scan_en),
        .gclk    (address_clk)
      );

      always @(posedge address_clk)
        word <= addresses[ADDR_BITS*c +: ADDR_BITS] + 1'b1;

      // The channel's state changes only with its own cells, words and resets, and the gap flag
      // clears in the cycle after it is set; the hold flag follows the load, which only these change.
      wire state_clk;

      kh_clkgate u_state_gate (
        .clk     (clk),
        .enable  (hit | take | pop | gap | srst_dp | (odd & stopped)),
        .scan_en (scan_en),
        .gclk    (state_clk)
      );

      always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          odd <= 1'b0;
          write_pointer <= {PTR_BITS{1'b0}};
          read_pointer <= {PTR_BITS{1'b0}};
          count <= {(PTR_BITS+1){1'b0}};
          flight <= 4'd0;
          gap <= 1'b0;
          hold <= 1'b0;
        end else if (srst_dp) begin
          odd <= 1'b0;
          write_pointer <= {PTR_BITS{1'b0}};
          read_pointer <= {PTR_BITS{1'b0}};
          count <= {(PTR_BITS+1){1'b0}};
          flight <= 4'd0;
          gap <= 1'b0;
          hold <= 1'b0;
        end else begin
          odd <= odd_next;
          if (push)
            write_pointer <= write_pointer_next;
          if (pop & ~empty)
            read_pointer <= read_pointer_next;
          count <= count_next;
          flight <= flight_next;
          gap <= pop & head_last;
          hold <= (load_next >= HOLD_AT[6:0]);
        end
      end

      // While the channel is disabled, every word in its queue is stale. After the enable the stale
      // words are the oldest in the queue, and the count goes down as they leave.
      wire stale_clk;

      kh_clkgate u_stale_gate (
        .clk     (clk),
        .enable  (~ch_en[c] | srst_dp | (pop & stale_head)),
        .scan_en (scan_en),
        .gclk    (stale_clk)
      );

      always @(posedge stale_clk or negedge rst_n) begin
        if (!rst_n)
          stale <= {PTR_BITS{1'b0}};
        else if (srst_dp)
          stale <= {PTR_BITS{1'b0}};
        else if (~ch_en[c])
          stale <= count_next[PTR_BITS-1:0];
        else
          stale <= stale - 1'b1;
      end

      // The word after a block's last word waits one cycle, since the previous block's last read
      // may be launched from that half in the cycle after the release.
      assign eligible[c] = (~empty | paired) & ~gap & (~head_last | release_last[c]) & ~srst_dp;
      assign heads[ENTRY_W*c +: ENTRY_W] = head & {ENTRY_W{grant[c]}};
      assign pairs[c] = hit & is_odd;
      assign granted_words[ADDR_BITS*c +: ADDR_BITS] = addresses[ADDR_BITS*c +: ADDR_BITS] & {ADDR_BITS{grant[c]}};
      assign drained[c] = empty & (flight == 4'd0) & ~take;
      assign ti_hold[c] = hold;

      // The aligner's hold keeps every cell out of a full queue. A channel is enabled again only
      // after its last cells on their way have arrived and its waiting even cell has been dropped,
      // since a CH_EN write frame lasts longer than the datapath, so that the stale words are all
      // in the queue. The register is for the check alone.
      reg enabled;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          enabled <= 1'b0;
        else
          enabled <= ch_en[c];
      end

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(hit && full));
          assert (!(lone && count == WORDS[PTR_BITS:0] - 1'b1));
          assert (!(ch_en[c] && !enabled) || (flight == 4'd0 && !take && !odd));
          assert (stale <= count[PTR_BITS-1:0] && !count[PTR_BITS]);
        end
      end
    end
  endgenerate

  // and-or selections over one-hot grants and hits
  reg [ENTRY_W-1:0]   out_entry;
  reg [ADDR_BITS-1:0] out_word;
  integer             m;

  always @* begin
    out_entry = {ENTRY_W{1'b0}};
    out_word = {ADDR_BITS{1'b0}};
    for (m = 0; m < N_CH; m = m + 1) begin
      out_entry = out_entry | heads[ENTRY_W*m +: ENTRY_W];
      out_word = out_word | granted_words[ADDR_BITS*m +: ADDR_BITS];
    end
  end

  // the cell that a channel writes into its queue, held for the write in the next cycle; one
  // cell is accepted in a cycle
  wire queue_clk;

  kh_clkgate u_queue_gate (
    .clk     (clk),
    .enable  (accepted),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always @(posedge queue_clk) begin
    queue_data <= {|pairs, cell_ti_last, cell_ti_first, cell_frame_first, cell_data};
    queue_even <= even_writes;
    queue_odd <= pushes;
  end

  // round-robin choice of the channel whose word goes to the banks
  reg  [CHAN_BITS-1:0] turn;
  reg  [CHAN_BITS-1:0] chosen;
  integer              k;
  integer              n;

  always @* begin
    grant = {N_CH{1'b0}};
    chosen = {CHAN_BITS{1'b0}};
    for (k = N_CH - 1; k >= 0; k = k - 1) begin
      n = (k + {{(32-CHAN_BITS){1'b0}}, turn}) % N_CH;
      if (eligible[n]) begin
        grant = {N_CH{1'b0}};
        grant[n] = 1'b1;
        chosen = n[CHAN_BITS-1:0];
      end
    end
  end

  wire                 out_half = write_half[chosen];
  wire                 granted = |grant;
  wire [2:0]           bank;

  generate
    if (N_CH == 4) begin : g_bank4
      assign bank = {out_half, chosen};
    end else begin : g_bank2
      assign bank = {out_half, chosen, out_word[11]};
    end
  endgenerate

  // The choice registers change only with a grant, in the cycle after one, and with the resets
  // of the halves.
  wire choice_state_clk;

  kh_clkgate u_choice_state_gate (
    .clk     (clk),
    .enable  (granted | write | srst_dp | (|resync)),
    .scan_en (scan_en),
    .gclk    (choice_state_clk)
  );

  always @(posedge choice_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= {CHAN_BITS{1'b0}};
      write <= 1'b0;
      write_half <= {N_CH{1'b0}};
      block_done <= {N_CH{1'b0}};
      put <= {N_CH{1'b0}};
    end else begin
      if (granted)
        turn <= chosen + 1'b1;
      write <= granted;
      write_half <= (srst_dp ? {N_CH{1'b0}} : write_half ^ (grant & {N_CH{out_entry[58]}})) & ~resync;
      block_done <= grant & {N_CH{out_entry[58]}};
      put <= grant;
    end
  end

  // address and flags with the write strobe, and the word a cycle later, when the bank's
  // address and strobe registers load
  wire        choice_clk;
  wire        data_clk;
  reg  [55:0] word_data;

  kh_clkgate u_choice_gate (
    .clk     (clk),
    .enable  (granted),
    .scan_en (scan_en),
    .gclk    (choice_clk)
  );

  always @(posedge choice_clk) begin
    write_bank <= bank;
    write_addr <= out_word[10:0];
    word_data <= out_entry[55:0];
    put_first <= out_entry[57];
    put_frame <= out_entry[56];
  end

  kh_clkgate u_data_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk)
    write_data <= {4'b0000, word_data[55:28], 4'b0000, word_data[27:0]};

endmodule
