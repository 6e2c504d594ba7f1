`timescale 1ns/1ps

module kholm_ti_tb;

  localparam int MAX_CELLS = 65536;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_SPI = 2048;
  localparam int MAX_BLOCKS = 256;
  localparam int ERRORS_SHOWN = 100;
  localparam int MISMATCHES_SHOWN = 5;
  localparam int RX_PERIOD_PS = 10000;

  // register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONFIG = 7'h01;
  localparam logic [6:0] CTRL = 7'h02;
  localparam logic [6:0] CH_EN = 7'h03;
  localparam logic [6:0] STATUS = 7'h04;
  localparam logic [6:0] IRQ_STATUS = 7'h05;
  localparam logic [6:0] IRQ_ENABLE = 7'h06;
  localparam logic [6:0] FILL_MAX_CORE = 7'h07;
  localparam logic [6:0] QPSK_LEVEL = 7'h08;
  localparam logic [6:0] QAM_INNER = 7'h09;
  localparam logic [6:0] QAM_OUTER = 7'h0A;
  localparam logic [6:0] FILL_MAX_ENH = 7'h0B;
  localparam logic [6:0] TBL_ADDR = 7'h0C;
  localparam logic [6:0] TBL_I = 7'h0D;
  localparam logic [6:0] TBL_Q = 7'h0E;
  localparam logic [6:0] CH_BASE = 7'h10;
  localparam int CH_MODE = 0;
  localparam int CH_GAIN = 1;
  localparam int CH_ALPHA = 2;
  localparam int CH_NR = 3;
  localparam int CH_NC = 4;
  localparam int CH_PI = 5;
  localparam int CH_STRIDE = 6;
  localparam int CH_SEED = 7;

  localparam logic [15:0] ID_VALUE = 16'h4B54;
  localparam int OVF_CORE = 1;
  localparam int OVF_ENH = 2;
  localparam int ALIGN_ERR = 4;
  localparam int CFG_REJECT = 8;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_PACED = 1;
  localparam int SOURCE_BURSTS = 2;
  localparam int SOURCE_FULL = 3;

  // pins
  logic        rx_clk_drive;
  logic [3:0]  rxc_label_drive;
  logic [1:0]  rxc_tag_drive;
  logic        rxc_valid_drive;
  logic        rxc_fec_start_drive;
  logic [7:0]  rxe_label_drive;
  logic [1:0]  rxe_tag_drive;
  logic        rxe_valid_drive;
  logic        rxe_fec_start_drive;
  logic        core_clk_drive;
  logic        rst_n_drive;
  logic        spi_sclk_drive;
  logic        spi_cs_n_drive;
  logic        spi_mosi_drive;
  logic        test_mode_drive;

  wire         rx_clk = rx_clk_drive;
  wire [3:0]   rxc_label = rxc_label_drive;
  wire [1:0]   rxc_tag = rxc_tag_drive;
  wire         rxc_valid = rxc_valid_drive;
  wire         rxc_fec_start = rxc_fec_start_drive;
  wire [7:0]   rxe_label = rxe_label_drive;
  wire [1:0]   rxe_tag = rxe_tag_drive;
  wire         rxe_valid = rxe_valid_drive;
  wire         rxe_fec_start = rxe_fec_start_drive;
  wire         core_clk = core_clk_drive;
  wire         rst_n = rst_n_drive;
  wire         spi_sclk = spi_sclk_drive;
  wire         spi_cs_n = spi_cs_n_drive;
  wire         spi_mosi = spi_mosi_drive;
  wire         scan_en = 1'b0;
  wire         test_mode = test_mode_drive;
  wire         tx_clk;
  wire [13:0]  txd_i;
  wire [13:0]  txd_q;
  wire         txd_valid;
  wire         txd_frame_start;
  wire [1:0]   txd_tag;
  wire         spi_miso;
  wire         irq;

  kholm_ti dut (
    .rx_clk          (rx_clk),
    .rxc_label       (rxc_label),
    .rxc_tag         (rxc_tag),
    .rxc_valid       (rxc_valid),
    .rxc_fec_start   (rxc_fec_start),
    .rxe_label       (rxe_label),
    .rxe_tag         (rxe_tag),
    .rxe_valid       (rxe_valid),
    .rxe_fec_start   (rxe_fec_start),
    .tx_clk          (tx_clk),
    .txd_i           (txd_i),
    .txd_q           (txd_q),
    .txd_valid       (txd_valid),
    .txd_frame_start (txd_frame_start),
    .txd_tag         (txd_tag),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .spi_miso        (spi_miso),
    .irq             (irq)
  );

  // run state
  string  test_name;
  int     error_count;
  int     errors_shown;
  bit     finished;
  real    core_period_ns;
  int     core_period_ps;
  bit     core_clock_on;
  int     channels;
  real    watchdog_ns;
  string  reset_case;

  function automatic void error(input string message);
    error_count = error_count + 1;
    errors_shown = errors_shown + 1;
    if (errors_shown <= ERRORS_SHOWN)
      $display("[%0.3f ns] error: %s", $realtime, message);
    if (errors_shown == ERRORS_SHOWN + 1)
      $display("[%0.3f ns] further errors are counted, not shown", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clocks
  // a stopped input clock finishes its high phase and stays low
  bit rx_clock_on;

  initial begin
    rx_clk_drive = 1'b0;
    forever begin
      #5.0;
      if (rx_clock_on || rx_clk_drive)
        rx_clk_drive = ~rx_clk_drive;
    end
  end

  // the core clock starts 3.7 ns into the first input cycle, and its own period sweeps the phase
  initial begin
    core_clk_drive = 1'b0;
    #3.7;
    forever begin
      if (core_clock_on)
        core_clk_drive = 1'b1;
      #(core_period_ns / 2.0);
      core_clk_drive = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  // case files
  logic [7:0]  core_mem [0:MAX_CELLS-1];
  logic [11:0] enh_mem [0:MAX_CELLS-1];
  logic [23:0] spi_mem [0:MAX_SPI-1];
  logic [31:0] expect_mem [0:4*MAX_EXPECT-1];
  int          core_length;
  int          enh_length;
  int          spi_length;
  int          expect_length [0:3];
  int          chan_index [0:MAX_CELLS-1];
  int          chan_cells [0:3];
  string       case_name;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < MAX_CELLS; i++) begin
      core_mem[i] = 8'hFF;
      enh_mem[i] = 12'hFFF;
    end
    for (int i = 0; i < MAX_SPI; i++)
      spi_mem[i] = 24'hFFFFFF;
    for (int i = 0; i < 4 * MAX_EXPECT; i++)
      expect_mem[i] = 32'hFFFFFFFF;
    $readmemh({folder, "spi.hex"}, spi_mem);
    $readmemh({folder, "core.hex"}, core_mem);
    $readmemh({folder, "enh.hex"}, enh_mem);
    for (int c = 0; c < 4; c++)
      $readmemh({folder, $sformatf("exp_c%0d.hex", c)}, expect_mem, c * MAX_EXPECT);

    spi_length = 0;
    while (spi_length < MAX_SPI && spi_mem[spi_length] != 24'hFFFFFF)
      spi_length++;
    core_length = 0;
    while (core_length < MAX_CELLS && core_mem[core_length] != 8'hFF)
      core_length++;
    enh_length = 0;
    while (enh_length < MAX_CELLS && enh_mem[enh_length] != 12'hFFF)
      enh_length++;
    for (int c = 0; c < 4; c++) begin
      expect_length[c] = 0;
      while (expect_length[c] < MAX_EXPECT && expect_mem[c * MAX_EXPECT + expect_length[c]] != 32'hFFFFFFFF)
        expect_length[c]++;
    end
    if (spi_length == 0 || core_length == 0 || enh_length == 0)
      error($sformatf("case %s: missing or empty files (spi %0d, core %0d, enh %0d)",
                      name, spi_length, core_length, enh_length));
    if (spi_length == MAX_SPI || core_length == MAX_CELLS || enh_length == MAX_CELLS ||
        expect_length[0] == MAX_EXPECT || expect_length[1] == MAX_EXPECT || expect_length[2] == MAX_EXPECT ||
        expect_length[3] == MAX_EXPECT)
      error($sformatf("case %s: a file fills its whole array, so its end mark was not seen", name));

    for (int c = 0; c < 4; c++)
      chan_cells[c] = 0;
    for (int i = 0; i < core_length; i++) begin
      chan_index[i] = chan_cells[core_mem[i][5:4]];
      chan_cells[core_mem[i][5:4]]++;
    end
    note($sformatf("case %s: %0d SPI writes, %0d/%0d cells, expected %0d %0d %0d %0d", name, spi_length,
                   core_length, enh_length, expect_length[0], expect_length[1], expect_length[2],
                   expect_length[3]));
  endtask

  // input source
  int      source_mode;
  bit      direct_play;
  int      play_list [0:MAX_CELLS-1];
  int      play_length;
  int      play_position;
  int      core_position;
  int      enh_position;
  int      enh_delay;
  int      core_delay;
  longint  pace_ps;
  bit      only_core;
  bit      only_enh;
  int      filler_left;
  int      filler_tag;
  longint  credit_ps;
  int      burst_left;
  int      core_sent;
  bit      single_pending;
  logic [6:0]  single_core;
  logic [10:0] single_enh;

  // In test mode the input registers run on core_clk, so the source follows that clock and keeps each
  // layer at 7 cells in 8 cycles.
  wire source_clk = test_mode_drive ? core_clk_drive : rx_clk_drive;

  always @(posedge source_clk) begin : source
    logic [6:0]  core_word;
    logic [10:0] enh_word;
    bit          core_on;
    bit          enh_on;
    bit          slot;
    int          index;
    core_word = 7'($urandom);
    enh_word = 11'($urandom);
    core_on = 1'b0;
    enh_on = 1'b0;
    slot = 1'b0;

    // pacing
    credit_ps = credit_ps + (test_mode_drive ? core_period_ps * 7 / 8 : RX_PERIOD_PS);
    case (source_mode)
      SOURCE_PACED: begin
        if (credit_ps >= pace_ps) begin
          slot = 1'b1;
          credit_ps = credit_ps - pace_ps;
        end
      end
      SOURCE_BURSTS: begin
        if (burst_left == 0 && credit_ps >= 16 * core_period_ps)
          burst_left = 16;
        if (burst_left > 0) begin
          slot = 1'b1;
          burst_left = burst_left - 1;
          credit_ps = credit_ps - core_period_ps;
        end
      end
      SOURCE_FULL: begin
        slot = 1'b1;
        credit_ps = 0;
      end
      default: begin
        credit_ps = 0;
        burst_left = 0;
      end
    endcase

    // cell selection
    if (single_pending) begin
      core_on = 1'b1;
      enh_on = 1'b1;
      core_word = single_core;
      enh_word = single_enh;
      single_pending = 1'b0;
    end else if (slot && filler_left > 0) begin
      core_on = !only_enh;
      enh_on = !only_core;
      core_word = {1'b0, 2'(filler_tag), 4'($urandom)};
      enh_word = {1'b0, 2'(filler_tag), 8'($urandom)};
      filler_tag = (filler_tag + 1) % channels;
      filler_left = filler_left - 1;
    end else if (slot && direct_play) begin
      if (!only_enh) begin
        if (core_delay > 0) begin
          core_delay = core_delay - 1;
        end else if (core_position < core_length) begin
          core_on = 1'b1;
          core_word = core_mem[core_position][6:0];
          core_position = core_position + 1;
        end
      end
      if (!only_core) begin
        if (enh_delay > 0) begin
          enh_delay = enh_delay - 1;
        end else if (enh_position < enh_length) begin
          enh_on = 1'b1;
          enh_word = enh_mem[enh_position][10:0];
          enh_position = enh_position + 1;
        end
      end
    end else if (slot && play_position < play_length) begin
      index = play_list[play_position];
      play_position = play_position + 1;
      if (index >= 0) begin
        core_on = 1'b1;
        enh_on = 1'b1;
        core_word = core_mem[index][6:0];
        enh_word = enh_mem[index][10:0];
      end
    end
    if (core_on)
      core_sent = core_sent + 1;

    // launch 1.0 to 4.5 ns after the edge
    #(1.0 + $urandom_range(0, 3500) / 1000.0);
    rxc_valid_drive = core_on;
    {rxc_fec_start_drive, rxc_tag_drive, rxc_label_drive} = core_word;
    rxe_valid_drive = enh_on;
    {rxe_fec_start_drive, rxe_tag_drive, rxe_label_drive} = enh_word;
  end

  function automatic bit source_done();
    if (filler_left > 0 || single_pending)
      return 1'b0;
    if (direct_play)
      return (only_enh || core_position >= core_length) && (only_core || enh_position >= enh_length);
    return play_position >= play_length;
  endfunction

  task automatic source_stop();
    source_mode = SOURCE_IDLE;
    filler_left = 0;
    single_pending = 1'b0;
  endtask

  task automatic play_all_cells(input int mode);
    direct_play = 1'b0;
    only_core = 1'b0;
    only_enh = 1'b0;
    play_length = 0;
    for (int i = 0; i < core_length; i++) begin
      play_list[play_length] = i;
      play_length++;
    end
    play_position = 0;
    source_mode = mode;
  endtask

  task automatic play_files(input int mode, input int delay);
    direct_play = 1'b1;
    only_core = 1'b0;
    only_enh = 1'b0;
    core_position = 0;
    enh_position = 0;
    enh_delay = delay;
    source_mode = mode;
  endtask

  // output monitor
  logic        seen_valid;
  logic        seen_frame_start;
  logic [1:0]  seen_tag;
  logic [13:0] seen_i;
  logic [13:0] seen_q;
  bit          seen_scan;
  bit          seen_in_reset;
  bit          seen_ready;
  longint      tx_cycle;
  bit          monitor_on;
  bit          tag_locked;
  bit          slots_known;
  logic [1:0]  last_tag;
  realtime     reset_released;
  realtime     quiet_from;
  realtime     quiet_until;

  int          expect_mode [0:3];
  int          expect_pointer [0:3];
  int          skip_from [0:3];
  int          skip_to [0:3];
  int          block_size [0:3];
  longint      block_cycle [0:4*MAX_BLOCKS-1];
  int          cells_seen [0:3];
  int          cells_ignored [0:3];
  int          mismatches [0:3];

  // Outputs are captured at the falling edge of tx_clk and judged at the next rising edge, which is the
  // receiver's sample: with zero-delay models this avoids a race against the launching edge. In test mode
  // txd_i[7:0] carry the scan chain ends and are not judged.
  always @(negedge tx_clk) begin
    seen_valid = txd_valid;
    seen_frame_start = txd_frame_start;
    seen_tag = txd_tag;
    seen_scan = test_mode_drive;
    seen_i = seen_scan ? txd_i & 14'h3F00 : txd_i;
    seen_q = txd_q;
    seen_in_reset = !rst_n_drive || $realtime < reset_released + 5 * core_period_ns;
    seen_ready = 1'b1;
  end

  always @(posedge tx_clk) begin
    tx_cycle = tx_cycle + 1;
    if (seen_ready && monitor_on)
      judge_sample();
  end

  function automatic void judge_sample();
    int c;
    if ($isunknown({seen_valid, seen_frame_start, seen_tag, seen_i, seen_q}))
      error($sformatf("unknown value on the output bus (cycle %0d)", tx_cycle));
    if (!seen_valid && (seen_i != 0 || seen_q != 0 || seen_frame_start))
      error($sformatf("txd_valid low with txd_i %0h, txd_q %0h, txd_frame_start %0b (cycle %0d)",
                      seen_i, seen_q, seen_frame_start, tx_cycle));
    if (seen_in_reset) begin
      tag_locked = 1'b0;
      if (seen_valid)
        error($sformatf("txd_valid high in a chip reset (cycle %0d)", tx_cycle));
      return;
    end

    // slot schedule, once CONFIG has given N_CH
    if (slots_known) begin
      if (tag_locked && seen_tag != 2'((last_tag + 1) % channels)) begin
        error($sformatf("txd_tag %0d after %0d breaks the slot schedule (cycle %0d)", seen_tag, last_tag,
                        tx_cycle));
      end
      tag_locked = 1'b1;
      last_tag = seen_tag;
    end

    if (!seen_valid)
      return;
    if ($realtime >= quiet_from && $realtime < quiet_until)
      error($sformatf("txd_valid high during a datapath reset (tag %0d, cycle %0d)", seen_tag, tx_cycle));
    c = seen_tag;
    if (channels > 0 && c >= channels) begin
      error($sformatf("cell with tag %0d, over N_CH (cycle %0d)", c, tx_cycle));
      return;
    end
    take_cell(c);
  endfunction

  function automatic void take_cell(input int c);
    logic [31:0] expected;
    logic [31:0] seen;
    int          index;
    cells_seen[c]++;
    if (expect_mode[c] == 0) begin
      cells_ignored[c]++;
      return;
    end
    if (expect_mode[c] == 2) begin
      sweep_cell(c);
      return;
    end
    if (expect_mode[c] == 3) begin
      label_cell(c);
      return;
    end
    if (skip_from[c] >= 0 && expect_pointer[c] == skip_from[c])
      expect_pointer[c] = skip_to[c];
    index = expect_pointer[c];
    if (index >= expect_length[c]) begin
      mismatches[c]++;
      error($sformatf("channel %0d: cell beyond the %0d expected (cycle %0d)", c, expect_length[c], tx_cycle));
      return;
    end
    expected = expect_mem[c * MAX_EXPECT + index];
    if (seen_scan)
      expected[21:14] = 8'h00;
    seen = {3'b000, seen_frame_start, seen_i, seen_q};
    if (seen != expected && !changed_cell(c, expected, seen)) begin
      mismatches[c]++;
      if (mismatches[c] <= MISMATCHES_SHOWN)
        error($sformatf("channel %0d cell %0d: got fs %0b i %0d q %0d, expected fs %0b i %0d q %0d (cycle %0d)",
                        c, index, seen[28], $signed(seen[27:14]), $signed(seen[13:0]), expected[28],
                        $signed(expected[27:14]), $signed(expected[13:0]), tx_cycle));
      else
        error_count++;
    end
    if (block_size[c] > 0 && index % block_size[c] == 0 && index / block_size[c] < MAX_BLOCKS)
      block_cycle[c * MAX_BLOCKS + index / block_size[c]] = tx_cycle;
    expect_pointer[c] = index + 1;
  endfunction

  task automatic expect_none();
    for (int c = 0; c < 4; c++) begin
      expect_mode[c] = 0;
      skip_from[c] = -1;
    end
  endtask

  task automatic expect_case();
    for (int c = 0; c < 4; c++) begin
      expect_mode[c] = (c < channels) ? 1 : 0;
      expect_pointer[c] = 0;
      skip_from[c] = -1;
      skip_to[c] = 0;
      mismatches[c] = 0;
      for (int b = 0; b < MAX_BLOCKS; b++)
        block_cycle[c * MAX_BLOCKS + b] = -1;
    end
  endtask

  function automatic bit expected_all_seen();
    for (int c = 0; c < channels; c++)
      if (expect_mode[c] != 0 && expect_pointer[c] < expect_length[c])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge rst_n_drive)
    reset_released = $realtime;

  // interrupt watch: irq must stay low while no status bit is expected
  bit irq_watch;
  always @(posedge core_clk_drive) begin
    if (irq_watch && monitor_on && rst_n_drive && irq !== 1'b0) begin
      error("irq high with no interrupt expected");
      irq_watch = 1'b0;
    end
  end

  // SPI host, mode 0
  real     spi_half_ns;
  real     spi_lead_ns;
  real     spi_lag_ns;
  real     spi_gap_ns;
  real     spi_mosi_ns;
  event    spi_bit7;
  event    spi_bit23;
  int      spi_frames;

  // One process drives every frame, so that the frame sequence is built once.
  // bit k of a frame is mosi_bits[31 - k]; miso_bits[31 - k] is spi_miso as sampled at rising edge k
  int          frame_bits;
  logic [31:0] frame_mosi;
  int          frame_data_from;
  logic [31:0] frame_miso;
  event        frame_request;
  event        frame_done;

  task automatic spi_frame(input int bits, input logic [31:0] mosi_bits, input int data_from,
                           output logic [31:0] miso_bits);
    frame_bits = bits;
    frame_mosi = mosi_bits;
    frame_data_from = data_from;
    -> frame_request;
    @(frame_done);
    miso_bits = frame_miso;
  endtask

  initial begin : spi_host
    forever begin
      @(frame_request);
      frame_miso = 32'd0;
      spi_frames++;
      spi_cs_n_drive = 1'b0;
      spi_mosi_drive = frame_mosi[31];
      #(spi_lead_ns);
      for (int k = 0; k < frame_bits; k++) begin
        frame_miso[31 - k] = spi_miso;
        if (k < frame_data_from && spi_miso !== 1'b0)
          error($sformatf("spi_miso %b outside read data, bit %0d", spi_miso, k));
        spi_sclk_drive = 1'b1;
        if (k == 7)
          -> spi_bit7;
        if (k == 23)
          -> spi_bit23;
        #(spi_half_ns);
        if (k == frame_bits - 1)
          break;
        spi_sclk_drive = 1'b0;
        #(spi_mosi_ns);
        spi_mosi_drive = frame_mosi[30 - k];
        #(spi_half_ns - spi_mosi_ns);
      end
      if (frame_bits > 0) begin
        spi_sclk_drive = 1'b0;
        if (spi_lag_ns > spi_half_ns)
          #(spi_lag_ns - spi_half_ns);
      end
      spi_cs_n_drive = 1'b1;
      spi_mosi_drive = 1'($urandom);
      #(spi_gap_ns);
      if (spi_miso !== 1'b0)
        error("spi_miso not 0 while spi_cs_n is high");
      -> frame_done;
    end
  end

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] miso_bits;
    spi_frame(24, {1'b0, address, data, 8'($urandom)}, 32, miso_bits);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] miso_bits;
    spi_frame(32, {1'b1, address, 8'($urandom), 16'($urandom)}, 16, miso_bits);
    data = miso_bits[15:0];
  endtask

  // register file as the host sees it
  logic [15:0] shadow [0:127];
  bit          shadow_written [0:127];

  function automatic logic [15:0] writable(input logic [6:0] address);
    int c;
    case (address)
      CH_EN: return 16'((1 << channels) - 1);
      IRQ_ENABLE: return 16'h000F;
      QPSK_LEVEL, QAM_INNER, QAM_OUTER: return 16'h7FFF;
      TBL_ADDR: return 16'h00FF;
      TBL_I, TBL_Q: return 16'hFFFF;
      default: ;
    endcase
    if (address >= CH_BASE) begin
      c = (address - CH_BASE) / 8;
      if (c >= channels)
        return 16'h0000;
      case ((address - CH_BASE) % 8)
        CH_MODE: return 16'h0001;
        CH_GAIN, CH_ALPHA, CH_SEED: return 16'hFFFF;
        CH_NR, CH_STRIDE: return 16'h1FFF;
        CH_NC: return 16'h00FF;
        CH_PI: return 16'h0003;
        default: return 16'h0000;
      endcase
    end
    return 16'h0000;
  endfunction

  function automatic bit is_geometry(input logic [6:0] address);
    return address >= CH_BASE && (address - CH_BASE) / 8 < channels && (address - CH_BASE) % 8 >= CH_NR;
  endfunction

  task automatic shadow_reset();
    for (int a = 0; a < 128; a++) begin
      shadow[a] = 16'h0000;
      shadow_written[a] = 1'b0;
    end
    marks_expected(0, 0, 0, 0);
  endtask

  // geometry writes to an enabled channel are refused by the chip, and the shadow keeps the old value
  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    bit refused;
    spi_write(address, data);
    refused = is_geometry(address) && shadow[CH_EN][(address - CH_BASE) / 8];
    if (address == TBL_Q) begin
      shadow[TBL_Q] = data;
      shadow[TBL_ADDR] = (shadow[TBL_ADDR] + 1) & 16'h00FF;
    end else if (!refused && address != CTRL && address != IRQ_STATUS) begin
      shadow[address] = data & writable(address);
    end
    shadow_written[address] = 1'b1;
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    spi_read(address, data);
    if (data !== expected)
      error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, data, expected));
  endtask

  task automatic reg_check_shadow(input string what);
    for (int a = 0; a < 128; a++) begin
      if (shadow_written[a] && writable(7'(a)) != 0)
        reg_expect(7'(a), shadow[a], what);
    end
  endtask

  // fill marks, core layer first
  // Words in a FIFO's three output registers are not part of its fill, and the mark may trail the write
  // side's fill by FILL_LAG words.
  localparam int FIFO_WORDS = 256;
  localparam int OUTPUT_WORDS = 3;
  localparam int FILL_LAG = 6;
  localparam int READ_START = 3;

  int mark_low [0:1];
  int mark_high [0:1];
  int mark_seen [0:1];

  function automatic logic [6:0] mark_address(input int layer);
    return (layer == 0) ? FILL_MAX_CORE : FILL_MAX_ENH;
  endfunction

  function automatic string mark_name(input int layer);
    return (layer == 0) ? "FILL_MAX_CORE" : "FILL_MAX_ENH";
  endfunction

  function automatic void marks_expected(input int core_low, input int core_high, input int enh_low,
                                         input int enh_high);
    mark_low[0] = core_low;
    mark_high[0] = core_high;
    mark_low[1] = enh_low;
    mark_high[1] = enh_high;
  endfunction

  task automatic mark_expect(input int layer, input string what, output int value);
    logic [15:0] data;
    spi_read(mark_address(layer), data);
    value = int'(data[8:0]);
    mark_seen[layer] = value;
    if (data[15:9] != 0)
      error($sformatf("%s: %s reads 0x%04h, bits 15:9 not 0", what, mark_name(layer), data));
    if (value < mark_low[layer] || value > mark_high[layer])
      error($sformatf("%s: %s %0d, expected %0d to %0d", what, mark_name(layer), value, mark_low[layer],
                      mark_high[layer]));
  endtask

  task automatic check_marks(input string what, input int core_low, input int core_high, input int enh_low,
                             input int enh_high);
    int core_value;
    int enh_value;
    marks_expected(core_low, core_high, enh_low, enh_high);
    mark_expect(0, what, core_value);
    mark_expect(1, what, enh_value);
    note($sformatf("%s: FILL_MAX_CORE %0d (%0d to %0d), FILL_MAX_ENH %0d (%0d to %0d)", what, core_value,
                   core_low, core_high, enh_value, enh_low, enh_high));
  endtask

  // a write of any data loads the fill of its cycle, read back with the next frame
  task automatic write_mark(input int layer, input logic [15:0] data, input int fill, input string what);
    int value;
    reg_write(mark_address(layer), data);
    mark_low[layer] = fill;
    mark_high[layer] = fill;
    mark_expect(layer, what, value);
    note($sformatf("%s: %s written with 0x%04h, read right after: %0d (%0d)", what, mark_name(layer), data,
                   value, fill));
  endtask

  // A burst of count words at one per input cycle into a FIFO that the aligner drains at one word per core
  // cycle at most. Reads start within READ_START cycles of the first write and then keep up, so the fill
  // can't pass the upper bound.
  function automatic int burst_low(input int count);
    int bound;
    bound = count - (count - 1) * RX_PERIOD_PS / core_period_ps - 1 - FILL_LAG;
    return (bound < 0) ? 0 : bound;
  endfunction

  function automatic int burst_high(input int count);
    return count - (count - 1) * RX_PERIOD_PS / core_period_ps + READ_START;
  endfunction

  task automatic read_identity();
    logic [15:0] data;
    reg_expect(ID, ID_VALUE, "identity");
    spi_read(CONFIG, data);
    if (data != 16'd2 && data != 16'd4) begin
      error($sformatf("CONFIG reads 0x%04h, N_CH must be 2 or 4", data));
      data = 16'd4;
    end
    channels = int'(data);
    slots_known = 1'b1;
  endtask

  // setup writes of the case; a write to a channel in skip_channel_table is held back
  int          held_table_count;
  logic [7:0]  held_table_address [0:255];
  logic [15:0] held_table_i [0:255];
  logic [15:0] held_table_q [0:255];
  logic [7:0]  chip_table_address;

  task automatic table_entry_write(input logic [7:0] address, input logic [15:0] low, input logic [15:0] high);
    if (chip_table_address != address)
      reg_write(TBL_ADDR, 16'(address));
    reg_write(TBL_I, low);
    reg_write(TBL_Q, high);
    chip_table_address = address + 8'd1;
  endtask

  task automatic play_setup(input int skip_channel_table, input logic [15:0] enable_mask);
    logic [6:0]  address;
    logic [15:0] data;
    logic [7:0]  intended;
    logic [15:0] staged_i;
    held_table_count = 0;
    chip_table_address = 8'd0;
    intended = 8'd0;
    staged_i = 16'd0;
    for (int n = 0; n < spi_length; n++) begin
      address = spi_mem[n][22:16];
      data = spi_mem[n][15:0];
      case (address)
        TBL_ADDR: intended = data[7:0];
        TBL_I: staged_i = data;
        TBL_Q: begin
          if (skip_channel_table >= 0 && int'(intended[7:6]) == skip_channel_table) begin
            held_table_address[held_table_count] = intended;
            held_table_i[held_table_count] = staged_i;
            held_table_q[held_table_count] = data;
            held_table_count++;
          end else begin
            table_entry_write(intended, staged_i, data);
          end
          intended = intended + 8'd1;
        end
        CH_EN: reg_write(CH_EN, data & enable_mask);
        default: reg_write(address, data);
      endcase
    end
  endtask

  // resets
  task automatic chip_reset(input real length_ns);
    rst_n_drive = 1'b0;
    tag_locked = 1'b0;
    #(length_ns);
    rst_n_drive = 1'b1;
    monitor_on = 1'b1;
    shadow_reset();
    #100.0;
  endtask

  function automatic int case_block_size(input int c);
    return int'(shadow[CH_BASE + 8 * c + CH_NR]) * int'(shadow[CH_BASE + 8 * c + CH_NC]);
  endfunction

  task automatic set_block_sizes();
    for (int c = 0; c < 4; c++)
      block_size[c] = (c < channels) ? case_block_size(c) : 0;
  endtask

  // waits
  task automatic wait_core_cycles(input int cycles);
    #(cycles * core_period_ns);
  endtask

  task automatic wait_rx_edges(input int edges);
    repeat (edges) @(posedge rx_clk_drive);
  endtask

  function automatic int largest_block();
    int size;
    size = 0;
    for (int c = 0; c < channels; c++)
      if (block_size[c] > size)
        size = block_size[c];
    return size;
  endfunction

  // waits until the source is done and every expected cell has come out, then lets the bus drain
  task automatic wait_case_out(input string what);
    realtime deadline;
    int      cells_left;
    cells_left = direct_play ? core_length : play_length;
    deadline = $realtime + (cells_left * 1.2 + largest_block() * channels * 2.2 + 4000) * core_period_ns;
    while (!(source_done() && expected_all_seen()) && $realtime < deadline)
      #(1000.0);
    if (!source_done())
      error($sformatf("%s: input not sent by the deadline", what));
    for (int c = 0; c < channels; c++)
      if (expect_mode[c] != 0 && expect_pointer[c] < expect_length[c])
        error($sformatf("%s: channel %0d gave %0d of %0d cells", what, c, expect_pointer[c], expect_length[c]));
    wait_core_cycles(2000);
    source_stop();
    for (int c = 0; c < channels; c++)
      note($sformatf("%s: channel %0d, %0d cells checked, %0d mismatched", what, c, expect_pointer[c],
                     mismatches[c]));
  endtask

  task automatic check_status_end(input string what, input int irq_expected, input bit locked_expected);
    logic [15:0] data;
    spi_read(IRQ_STATUS, data);
    if (int'(data) != irq_expected)
      error($sformatf("%s: IRQ_STATUS 0x%04h, expected 0x%04h", what, data, irq_expected));
    if (irq !== ((data[3:0] & shadow[IRQ_ENABLE][3:0]) != 0))
      error($sformatf("%s: irq %b with IRQ_STATUS 0x%04h, IRQ_ENABLE 0x%04h", what, irq, data,
                      shadow[IRQ_ENABLE]));
    spi_read(STATUS, data);
    if (data[3:0] != 0)
      error($sformatf("%s: STATUS.BUSY 0x%0h after the read-out", what, data[3:0]));
    if (data[8] != locked_expected)
      error($sformatf("%s: STATUS.LOCKED %0b, expected %0b", what, data[8], locked_expected));
    if ((data & ~16'h010F) != 0)
      error($sformatf("%s: STATUS unused bits set, 0x%04h", what, data));
  endtask

  // a case from reset to its last expected cell
  task automatic start_case(input string name, input int mode, input bit files, input int enh_lag,
                            input bit quiet_irq);
    load_case(name);
    chip_reset(100.0);
    read_identity();
    play_setup(-1, 16'hFFFF);
    reg_check_shadow({name, " setup"});
    set_block_sizes();
    expect_case();
    irq_watch = quiet_irq;
    if (files)
      play_files(mode, enh_lag);
    else
      play_all_cells(mode);
  endtask

  task automatic run_case(input string name, input int mode, input bit files, input int enh_lag,
                          input int irq_expected);
    start_case(name, mode, files, enh_lag, irq_expected == 0);
    wait_case_out(name);
    irq_watch = 1'b0;
    check_status_end(name, irq_expected, 1'b1);
  endtask

  // Throughput: for each channel the window runs from the first output cell of its second TI block to
  // the first output cell of its last TI block, so it holds whole blocks and each gap that follows one.
  // The figure sums cells per cycle over the channels and scales it to 1000 core cycles, rounded down.
  function automatic real channel_rate(input int c, output int window_cells, output longint window_cycles);
    int blocks;
    window_cells = 0;
    window_cycles = 0;
    if (block_size[c] == 0)
      return 0.0;
    blocks = expect_length[c] / block_size[c];
    if (blocks < 3 || blocks > MAX_BLOCKS)
      return 0.0;
    if (block_cycle[c * MAX_BLOCKS + 1] < 0 || block_cycle[c * MAX_BLOCKS + blocks - 1] < 0)
      return 0.0;
    window_cells = (blocks - 2) * block_size[c];
    window_cycles = block_cycle[c * MAX_BLOCKS + blocks - 1] - block_cycle[c * MAX_BLOCKS + 1];
    return 1.0 * window_cells / window_cycles;
  endfunction

  function automatic int throughput_figure(input int first_channel);
    real    total;
    int     cells;
    longint cycles;
    real    rate;
    total = 0.0;
    for (int c = first_channel; c < channels; c++) begin
      rate = channel_rate(c, cells, cycles);
      if (cycles == 0) begin
        error($sformatf("channel %0d: fewer than three whole blocks, no throughput window", c));
      end else begin
        total = total + rate;
        note($sformatf("channel %0d: %0d cells in %0d cycles, %0.2f per 1000", c, cells, cycles, 1000.0 * rate));
      end
    end
    return int'($floor(1000.0 * total + 1.0e-9));
  endfunction

  // synthetic streams, made by the bench: P_I 1 and seed 0 on every channel unless a case sets its own, table points
  // shared by the channels
  localparam int SYNTH_POINTS = 8;
  localparam logic [15:0] SYNTH_GAIN = 16'h4000;
  localparam logic [15:0] SYNTH_ALPHA = 16'h8000;

  int          synth_rows [0:3];
  int          synth_columns [0:3];
  int          synth_stride [0:3];
  int          synth_frames [0:3] = '{1, 1, 1, 1};
  bit          synth_qam [0:3];
  logic [31:0] synth_word [0:SYNTH_POINTS-1];
  int          chan_cell [0:4*MAX_EXPECT-1];

  // point p has I from bits 1:0 and Q from bit 2, so that every pair of labels gives its own output cell
  task automatic synth_registers(input int points, input bit all_qam);
    for (int p = 0; p < SYNTH_POINTS; p++)
      synth_word[p] = {1'b0, 15'(1000 + 1500 * (p / 4)), 1'b0, 15'(1000 + 1500 * (p % 4))};
    chip_table_address = 8'hFF;
    reg_write(IRQ_ENABLE, 16'h000F);
    reg_write(QPSK_LEVEL, 16'd5793);
    reg_write(QAM_INNER, 16'd2591);
    reg_write(QAM_OUTER, 16'd7772);
    for (int c = 0; c < channels; c++) begin
      synth_qam[c] = all_qam || c % 2 == 1;
      reg_write(CH_BASE + 8 * c + CH_MODE, 16'(synth_qam[c]));
      reg_write(CH_BASE + 8 * c + CH_GAIN, SYNTH_GAIN);
      reg_write(CH_BASE + 8 * c + CH_ALPHA, SYNTH_ALPHA);
      synth_geometry(c);
      for (int p = 0; p < points; p++)
        table_entry_write(8'(c * 64 + p), synth_word[p][15:0], synth_word[p][31:16]);
    end
    chip_table_address = 8'hFF;
  endtask

  task automatic synth_geometry(input int c);
    reg_write(CH_BASE + 8 * c + CH_NR, 16'(synth_rows[c]));
    reg_write(CH_BASE + 8 * c + CH_NC, 16'(synth_columns[c]));
    reg_write(CH_BASE + 8 * c + CH_PI, 16'(synth_frames[c] - 1));
    reg_write(CH_BASE + 8 * c + CH_STRIDE, 16'(synth_stride[c]));
    reg_write(CH_BASE + 8 * c + CH_SEED, 16'd0);
  endtask

  function automatic void synth_geometries(input int rows [0:3], input int columns [0:3], input int stride [0:3]);
    for (int c = 0; c < 4; c++) begin
      synth_rows[c] = rows[c];
      synth_columns[c] = columns[c];
      synth_stride[c] = stride[c];
      synth_frames[c] = 1;
    end
  endfunction

  // FEC block that output cell n of a block is read from
  function automatic int read_block(input int n, input int c);
    int row;
    row = n % synth_rows[c];
    return ((n / synth_rows[c] - row) % synth_columns[c] + synth_columns[c]) % synth_columns[c];
  endfunction

  // output cell n of a block reads cell read_index(n) of it, with the seed of its FEC block
  function automatic int read_index(input int n, input int c, input int seed = 0);
    return read_block(n, c) * synth_rows[c] + (synth_stride[c] * (n % synth_rows[c]) + seed) % synth_rows[c];
  endfunction

  function automatic logic [15:0] seed_step(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[14] ^ value[12] ^ value[3]};
  endfunction

  // Labels that carry a cell's position in its channel's stream. The core label holds position bits 7:4, and the
  // enhanced label a 5-bit code of bits 7:0 that changes by 3 from one 32-cell span to the next, so that no shift
  // of the code under 256 cells matches it over a block. An output cell whose labels agree gives the position
  // modulo 256, and a pairing out of step by any count under 256 shows within a block of 64 cells or more.
  function automatic logic [3:0] position_core_label(input int n);
    return 4'((n % 256) / 16);
  endfunction

  function automatic logic [7:0] position_enh_label(input int n);
    logic [4:0] code;
    code = 5'(n % 32 + 3 * ((n % 256) / 32));
    return {code[4:3], 3'b000, code[2:0]};
  endfunction

  // the position modulo 256 that both labels give, or -1 where they disagree
  function automatic int label_position(input logic [3:0] core_label, input logic [7:0] enh_label);
    logic [4:0] low;
    low = {enh_label[7:6], enh_label[2:0]} - 5'(3 * int'(core_label[3:1]));
    if (low[4] != core_label[0])
      return -1;
    return int'({core_label, low[3:0]});
  endfunction

  // Rounds of one run per channel of the mask, of run_low to run_high cells (drawn per round), the channels in
  // random order when shuffled. Both layers carry the same cells. With labelled, the labels carry positions.
  task automatic synth_rounds(input int mask, input int cells, input int run_low, input int run_high, input bit shuffle,
                              input int points, input bit labelled, input int first [0:3], input bit all_fec);
    int order [0:3];
    int members;
    int length;
    int count;
    int c;
    int n;
    bit fec;
    logic [3:0] core_label;
    logic [7:0] enh_label;
    members = 0;
    for (c = 0; c < channels; c++) begin
      chan_cells[c] = 0;
      if (mask[c]) begin
        order[members] = c;
        members++;
      end
    end
    count = 0;
    while (count < cells) begin
      length = $urandom_range(run_low, run_high);
      for (int k = members - 1; k > 0 && shuffle; k--) begin
        int pick;
        pick = $urandom_range(0, k);
        c = order[k];
        order[k] = order[pick];
        order[pick] = c;
      end
      for (int k = 0; k < members; k++) begin
        c = order[k];
        for (int m = 0; m < length; m++) begin
          n = first[c] + chan_cells[c];
          fec = all_fec || n % synth_rows[c] == 0;
          if (labelled) begin
            core_label = position_core_label(n);
            enh_label = position_enh_label(n);
          end else begin
            core_label = 4'($urandom);
            enh_label = {2'($urandom), 6'($urandom_range(0, points - 1))};
          end
          core_mem[count] = {1'b0, fec, 2'(c), core_label};
          enh_mem[count] = {1'b0, fec, 2'(c), enh_label};
          chan_index[count] = chan_cells[c];
          if (chan_cells[c] < MAX_EXPECT)
            chan_cell[c * MAX_EXPECT + chan_cells[c]] = count;
          chan_cells[c]++;
          count++;
        end
      end
    end
    core_mem[count] = 8'hFF;
    enh_mem[count] = 12'hFFF;
    core_length = count;
    enh_length = count;
  endtask

  // every whole block of each channel of the mask, as the stream from synth_rounds gives it
  task automatic synth_expect(input int mask);
    int size;
    int blocks;
    int index;
    for (int c = 0; c < 4; c++) begin
      expect_length[c] = 0;
      block_size[c] = 0;
      if (c >= channels || !mask[c])
        continue;
      size = synth_rows[c] * synth_columns[c];
      blocks = chan_cells[c] / size;
      if (blocks * size >= MAX_EXPECT)
        blocks = (MAX_EXPECT - 1) / size;
      for (int b = 0; b < blocks; b++) begin
        for (int n = 0; n < size; n++) begin
          index = chan_cell[c * MAX_EXPECT + b * size + read_index(n, c)];
          expect_mem[c * MAX_EXPECT + b * size + n] = {3'b000, n == 0,
              mapped_cell(core_mem[index][3:0], enh_mem[index][7:0], synth_word[enh_mem[index][2:0]], synth_qam[c],
                          SYNTH_GAIN, SYNTH_ALPHA)};
        end
      end
      expect_length[c] = blocks * size;
      block_size[c] = size;
    end
  endtask

  // Label check of an output cell: positions in read order from the block's first cell, whole blocks only. With
  // seeds, a block takes the next P_I values of the seed register at its first cell, one for each of its frames.
  int          label_offset [0:3];
  int          label_base [0:3];
  int          label_blocks [0:3];
  int          label_cells [0:3];
  int          label_first [0:3];
  realtime     label_first_from;
  bit          label_seeded [0:3];
  logic [15:0] label_seed [0:3];
  int          label_frame [0:3];
  int          label_frame_seed [0:3][0:3];
  int          label_of [logic [27:0]];

  function automatic void label_cell(input int c);
    int size;
    int labels;
    int position;
    int due;
    int frames;
    int next_frame;
    int seed;
    size = block_size[c];
    frames = synth_frames[c];
    next_frame = ((label_frame[c] + 1) * size + frames - 1) / frames;
    if (seen_frame_start && label_offset[c] > 0 && label_frame[c] + 1 < frames && label_offset[c] == next_frame) begin
      label_frame[c]++;
    end else if (seen_frame_start) begin
      if (label_offset[c] > 0 && label_offset[c] < size)
        label_error(c, $sformatf("channel %0d: block ends after %0d of its %0d cells (cycle %0d)", c, label_offset[c],
                                 size, tx_cycle));
      label_offset[c] = 0;
      label_frame[c] = 0;
      for (int f = 0; f < frames; f++) begin
        label_frame_seed[c][f] = label_seeded[c] ? int'(label_seed[c]) % synth_rows[c] : 0;
        label_seed[c] = seed_step(label_seed[c]);
      end
    end else if (label_offset[c] < 0) begin
      return;
    end else if (label_offset[c] >= size) begin
      label_error(c, $sformatf("channel %0d: cell %0d of a %0d-cell block without txd_frame_start at the block's start (cycle %0d)",
                               c, label_offset[c], size, tx_cycle));
      label_offset[c] = -1;
      return;
    end else if (label_offset[c] > 0 && label_frame[c] + 1 < frames && label_offset[c] == next_frame) begin
      label_error(c, $sformatf("channel %0d: cell %0d of a %0d-cell block starts output frame %0d without txd_frame_start (cycle %0d)",
                               c, label_offset[c], size, label_frame[c] + 1, tx_cycle));
      label_frame[c]++;
    end
    label_cells[c]++;
    if (!label_of.exists({seen_i, seen_q})) begin
      label_error(c, $sformatf("channel %0d cell %0d of a block: i %0d q %0d is no combination of a core and an enhanced point (cycle %0d)",
                               c, label_offset[c], $signed(seen_i), $signed(seen_q), tx_cycle));
      label_offset[c]++;
      if (label_offset[c] == size)
        label_blocks[c]++;
      return;
    end
    labels = label_of[{seen_i, seen_q}];
    position = label_position(4'(labels >> 8), 8'(labels));
    if (position < 0) begin
      label_error(c, $sformatf("channel %0d cell %0d of a block combines a core cell of positions %0d to %0d (mod 256) with an enhanced cell of another position: the layers are paired out of step (cycle %0d)",
                               c, label_offset[c], (labels >> 8) * 16, (labels >> 8) * 16 + 15, tx_cycle));
    end else begin
      if (label_offset[c] == 0)
        label_base[c] = (position - label_frame_seed[c][0] + 256) % 256;
      if (label_offset[c] == 0 && label_first[c] < 0 && $realtime >= label_first_from)
        label_first[c] = position;
      seed = label_frame_seed[c][read_block(label_offset[c], c) * frames / synth_columns[c]];
      due = (label_base[c] + read_index(label_offset[c], c, seed)) % 256;
      if (position != due)
        label_error(c, $sformatf("channel %0d cell %0d of a block is the cell of position %0d (mod 256), where %0d was due from the block's first cell (cycle %0d)",
                                 c, label_offset[c], position, due, tx_cycle));
    end
    label_offset[c]++;
    if (label_offset[c] == size)
      label_blocks[c]++;
  endfunction

  function automatic void label_error(input int c, input string message);
    mismatches[c]++;
    if (mismatches[c] <= MISMATCHES_SHOWN)
      error(message);
    else
      error_count++;
  endfunction

  // output cell of every pair of labels that the positions use, which must all differ
  task automatic build_label_map();
    logic [27:0] combined;
    logic [7:0]  enh_label;
    label_of.delete();
    for (int core_label = 0; core_label < 16; core_label++) begin
      for (int code = 0; code < 32; code++) begin
        enh_label = {2'(code >> 3), 3'b000, 3'(code)};
        combined = mapped_cell(4'(core_label), enh_label, synth_word[code % 8], 1'b1, SYNTH_GAIN, SYNTH_ALPHA);
        if (label_of.exists(combined))
          error($sformatf("label map: labels %0h/%02h and %03h give one cell", core_label, enh_label, label_of[combined]));
        label_of[combined] = core_label * 256 + int'(enh_label);
      end
    end
  endtask

  // runs
  task automatic test_workload();
    int figure;
    run_case("workload", SOURCE_PACED, 1'b0, 0, 0);
    check_marks("workload", 1, FIFO_WORDS, 1, FIFO_WORDS);
    figure = throughput_figure(0);
    $display("FIGURE cells_per_kcycle %0d", figure);
    if (figure < 1000)
      error($sformatf("throughput %0d cells per 1000 core cycles, under 1000", figure));
  endtask

  // Once the input is in, channel 0 is disabled while its last block is read: the read-out goes on, and a
  // geometry write is refused until it ends.
  task automatic test_max_geometry();
    logic [15:0] data;
    logic [15:0] rows;
    start_case("max_geometry", SOURCE_PACED, 1'b0, 0, 1'b1);
    while (!source_done())
      @(posedge rx_clk_drive);
    data = 16'h0000;
    while (!data[0] && !expected_all_seen())
      spi_read(STATUS, data);
    if (!data[0])
      error("max_geometry: channel 0 never showed BUSY");
    irq_watch = 1'b0;
    rows = shadow[CH_BASE + CH_NR];
    reg_write(CH_EN, shadow[CH_EN] & ~16'h0001);
    reg_write(CH_BASE + CH_NR, 16'd64);
    shadow[CH_BASE + CH_NR] = rows;
    reg_expect(CH_BASE + CH_NR, rows, "geometry write while BUSY");
    expect_irq_status(CFG_REJECT, "geometry write while BUSY");
    reg_write(IRQ_STATUS, 16'(CFG_REJECT));
    enable_while_busy(1);
    wait_case_out("max_geometry");
    reg_write(CH_BASE + CH_NR, 16'd64);
    reg_expect(CH_BASE + CH_NR, 16'd64, "geometry write after the read-out");
    check_status_end("max_geometry", 0, 1'b1);
    test_out_of_range();
  endtask

  // Legal traffic on every channel, whole blocks only, checked cell by cell. Every channel is disabled once its
  // last cell has left the aligner, so that its last block is read out while the channel is disabled.
  task automatic legal_blocks(input string what);
    int          first [0:3];
    int          mask;
    logic [15:0] data;
    first = '{0, 0, 0, 0};
    mask = (1 << channels) - 1;
    synth_rounds(mask, 3 * 128 * channels, 1, 1, 1'b1, 4, 1'b0, first, 1'b0);
    synth_expect(mask);
    reg_write(CH_EN, 16'(mask));
    expect_case();
    play_all_cells(SOURCE_PACED);
    while (!source_done())
      @(posedge rx_clk_drive);
    wait_core_cycles(40);
    reg_write(CH_EN, 16'h0000);
    spi_read(STATUS, data);
    if (data[3:0] != 4'(mask))
      error($sformatf("%s: STATUS.BUSY 0x%0h once every channel was disabled, each channel's last block still due", what,
                      data[3:0]));
    wait_case_out(what);
  endtask

  task automatic wait_not_busy(input string what);
    logic [15:0] data;
    realtime     deadline;
    deadline = $realtime + 20000 * core_period_ns;
    data = 16'hFFFF;
    while (data[3:0] != 0 && $realtime < deadline)
      spi_read(STATUS, data);
    if (data[3:0] != 0)
      error($sformatf("%s: STATUS.BUSY 0x%0h long after every channel was disabled", what, data[3:0]));
  endtask

  // A channel run with one-cell blocks (NR 1, NC 1, stride 0, all out of range), then set within range and enabled
  // with the others, with no reset: every block of the new geometry must come out right. The RTL's assertions
  // check the interleaver's own state, which is unspecified in the out-of-range run, so they are held off from
  // that run until the channel's first new block has begun to leave.
  task automatic out_of_range_recovery(input int c, input int cycles);
    int          first [0:3];
    int          rows;
    realtime     deadline;
    string       what;
    what = $sformatf("channel %0d after %0d cycles of one-cell blocks", c, cycles);
    rows = synth_rows[c];
    first = '{0, 0, 0, 0};
    reg_write(CH_EN, 16'h0000);
    wait_not_busy({what, ", before"});

    $assertoff;
    reg_write(CH_BASE + 8 * c + CH_NR, 16'd1);
    reg_write(CH_BASE + 8 * c + CH_NC, 16'd1);
    reg_write(CH_BASE + 8 * c + CH_PI, 16'd0);
    reg_write(CH_BASE + 8 * c + CH_STRIDE, 16'd0);
    synth_rows[c] = 1;
    synth_rounds((1 << channels) - 1, int'(cycles * 0.95), 1, 1, 1'b1, 4, 1'b0, first, 1'b1);
    expect_none();
    reg_write(CH_EN, 16'h1 << c);
    pace_ps = longint'(core_period_ps / 0.95);
    play_all_cells(SOURCE_PACED);
    while (!source_done())
      @(posedge rx_clk_drive);
    reg_write(CH_EN, 16'h0000);
    wait_not_busy({what, ", one-cell blocks"});
    source_stop();
    pace_ps = core_period_ps;
    wait_core_cycles(400);

    // within range again, and the same traffic as before on every channel
    synth_rows[c] = rows;
    synth_geometry(c);
    note($sformatf("%s: geometry within range again, every channel enabled", what));
    expect_irq_status(0, {what, ", geometry set within range"});
    fork
      legal_blocks(what);
      begin
        deadline = $realtime + 4000 * core_period_ns;
        while (expect_pointer[c] == 0 && $realtime < deadline)
          @(posedge core_clk_drive);
        if (expect_pointer[c] == 0)
          error($sformatf("%s: no cell of the channel came out", what));
        wait_core_cycles(4);
        $asserton;
      end
    join
    check_status_end(what, 0, 1'b1);
  endtask

  task automatic test_out_of_range();
    int rows [0:3];
    int columns [0:3];
    int strides [0:3];
    chip_reset(100.0);
    read_identity();
    rows = '{64, 64, 96, 32};
    columns = '{2, 3, 1, 4};
    strides = '{5, 3, 5, 7};
    synth_geometries(rows, columns, strides);
    synth_registers(4, 1'b0);
    legal_blocks("legal traffic before the one-cell blocks");
    out_of_range_recovery(0, 8000);
    out_of_range_recovery(channels - 1, 9000);
  endtask

  // A channel disabled and enabled again while its last block is read, with the enable landing in the
  // second half of an output frame: the read-out goes on unchanged while the block size is worked out anew.
  task automatic enable_while_busy(input int c);
    int frames;
    int frame_cells;
    int lead;
    int first;
    int position;
    int landed;
    frames = int'(shadow[CH_BASE + 8 * c + CH_PI]) + 1;
    frame_cells = block_size[c] / frames;
    lead = int'(1250.0 / (core_period_ns * channels)) + 4;
    first = (expect_length[c] / block_size[c] - 1) * block_size[c];
    reg_write(CH_EN, shadow[CH_EN] & ~(16'h1 << c));
    position = -1;
    while (position < 0 || position % frame_cells < frame_cells * 5 / 8 - lead ||
           position % frame_cells >= frame_cells * 3 / 4 - lead) begin
      @(posedge core_clk_drive);
      position = expect_pointer[c] - first;
      if (expect_pointer[c] >= expect_length[c]) begin
        error($sformatf("channel %0d: read-out over before the enable", c));
        return;
      end
    end
    fork
      reg_write(CH_EN, shadow[CH_EN] | (16'h1 << c));
      begin
        @(spi_bit23);
        landed = (expect_pointer[c] - first) % frame_cells;
      end
    join
    if (landed < frame_cells / 2 || landed >= frame_cells - 8)
      error($sformatf("channel %0d enable while BUSY: bench timing off (cell %0d of a frame)", c, landed));
    note($sformatf("channel %0d enabled while BUSY at cell %0d of a %0d-cell output frame", c, landed, frame_cells));
  endtask

  task automatic test_frames();
    run_case("pi_2", SOURCE_PACED, 1'b0, 0, 0);
    run_case("pi_3", SOURCE_BURSTS, 1'b0, 0, 0);
    run_case("pi_4", SOURCE_PACED, 1'b1, 9, 0);
    run_case("columns", SOURCE_PACED, 1'b0, 0, 0);
  endtask

  task automatic test_align();
    run_case("misalign", SOURCE_PACED, 1'b1, 0, ALIGN_ERR);
    if (irq !== 1'b1)
      error("irq low with ALIGN_ERR set and enabled");
    reg_write(IRQ_STATUS, 16'(ALIGN_ERR));
    reg_expect(IRQ_STATUS, 16'h0000, "ALIGN_ERR cleared");
    if (irq !== 1'b0)
      error("irq high after ALIGN_ERR was cleared");
    reg_write(IRQ_ENABLE, 16'h000B);
    skew_recovery();
  endtask

  // labelled stream on the channels of the mask, the leading layer's first cells sent alone
  task automatic start_labelled(input int mask, input bit shuffle, input real rate, input int core_lead,
                                input int enh_lead, input int first [0:3], input int cells);
    synth_rounds(mask, cells, 1, 1, shuffle, SYNTH_POINTS, 1'b1, first, 1'b0);
    reg_write(CTRL, 16'h0003);
    wait_core_cycles(40);
    reg_write(IRQ_STATUS, 16'h000F);
    for (int c = 0; c < 4; c++) begin
      block_size[c] = (c < channels && mask[c]) ? synth_rows[c] * synth_columns[c] : 0;
      expect_length[c] = 0;
    end
    expect_case();
    for (int c = 0; c < 4; c++)
      if (mask[c])
        expect_mode[c] = 0;
    reg_write(CH_EN, 16'(mask));
    direct_play = 1'b1;
    only_core = 1'b0;
    only_enh = 1'b0;
    core_position = 0;
    enh_position = 0;
    core_delay = enh_lead;
    enh_delay = core_lead;
    pace_ps = longint'(core_period_ps / rate);
    credit_ps = 0;
    source_mode = SOURCE_PACED;
  endtask

  // from the next block start of each channel of the mask on
  function automatic void judge_labels_on(input int mask);
    label_first_from = $realtime;
    for (int c = 0; c < 4; c++) begin
      label_offset[c] = -1;
      label_first[c] = -1;
      label_blocks[c] = 0;
      label_cells[c] = 0;
      label_seeded[c] = 1'b0;
      label_frame[c] = 0;
      for (int f = 0; f < 4; f++)
        label_frame_seed[c][f] = 0;
      mismatches[c] = 0;
      if (c < channels && mask[c])
        expect_mode[c] = 3;
    end
  endfunction

  // IRQ_STATUS must stay clear while each channel gives its due cells
  task automatic judge_labels(input string what, input string cause, input realtime since, input int mask,
                              input int judged_cycles, input int cells_due [0:3]);
    logic [15:0] data;
    string       event_name;
    realtime     deadline;
    bit          done;
    deadline = $realtime + judged_cycles * core_period_ns;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      wait_core_cycles(2000);
      spi_read(IRQ_STATUS, data);
      if (data != 16'h0000) begin
        event_name = "a FIFO overflow";
        if (data[2])
          event_name = (data[1:0] != 0) ? "ALIGN_ERR again and a FIFO overflow" : "ALIGN_ERR again";
        error($sformatf("%s: IRQ_STATUS 0x%04h %0d core cycles after %s (%s)", what, data,
                        int'(($realtime - since) / core_period_ns), cause, event_name));
        reg_write(IRQ_STATUS, 16'h000F);
      end
      done = 1'b1;
      for (int c = 0; c < channels; c++)
        if (mask[c] && label_cells[c] < cells_due[c])
          done = 1'b0;
    end
    for (int c = 0; c < channels; c++) begin
      if (!mask[c])
        continue;
      note($sformatf("%s: channel %0d, %0d cells judged, %0d whole blocks of %0d, %0d wrong cells", what, c,
                     label_cells[c], label_blocks[c], block_size[c], mismatches[c]));
      if (label_cells[c] < cells_due[c])
        error($sformatf("%s: channel %0d gave %0d cells from a block start in the %0d core cycles judged, %0d due",
                        what, c, label_cells[c], judged_cycles, cells_due[c]));
    end
  endtask

  task automatic stop_labelled(input string what);
    source_stop();
    pace_ps = core_period_ps;
    core_delay = 0;
    enh_delay = 0;
    wait_core_cycles(200);
    expect_none();
    expect_irq_status(0, {what, ", at the end"});
  endtask

  // Input-path reset with the layers skewed at the pins. The hunt may settle on any FEC block, so the output is
  // judged by the positions that the labels carry: once ALIGN_ERR has stopped, every output cell must pair the
  // cells of one position, in read order within whole blocks, with no interrupt and each channel running again.
  localparam int SKEW_SETTLE = 3000;

  task automatic skewed_reset(input string what, input int mask, input bit shuffle, input real rate, input int core_lead,
                              input int enh_lead, input int reset_at, input int first [0:3], input int judged_cycles,
                              input int cells_due [0:3]);
    realtime written;
    int      launched_core;
    int      launched_enh;
    int      lead;
    start_labelled(mask, shuffle, rate, core_lead, enh_lead, first,
                   int'((reset_at / rate + SKEW_SETTLE + judged_cycles + 2000) * rate));

    // bit 23 lands about 1.2 us after the frame starts, and the reset clears the FIFOs a few cycles later
    lead = int'((spi_lead_ns + 46.0 * spi_half_ns) * rate / core_period_ns) + 2;
    while (core_position < reset_at - lead)
      @(posedge rx_clk_drive);
    fork
      reg_write(CTRL, 16'h0001);
      begin
        @(spi_bit23);
        written = $realtime;
        launched_core = core_position;
        launched_enh = enh_position;
      end
    join
    note($sformatf("%s: CTRL.SRST_IN at core-layer cell %0d and enhanced-layer cell %0d of the stream", what,
                   launched_core, launched_enh));

    // the hunt settles, then IRQ_STATUS is cleared and the output judged
    wait_core_cycles(SKEW_SETTLE);
    reg_write(IRQ_STATUS, 16'h000F);
    judge_labels_on(mask);
    judge_labels(what, $sformatf("the input-path reset, with %0d given to the hunt", SKEW_SETTLE), written, mask,
                 judged_cycles, cells_due);
    stop_labelled(what);
  endtask

  // One enhanced-layer cell flags an FEC-block start that its core-layer partner does not, under a confirmed lock.
  // The aligner must lock again at the same offset at the next FEC-block start of the stream, so that each
  // channel's first block after the error starts at its own first FEC-block start from there.
  task automatic bad_cell_relock(input int bad);
    int      first [0:3];
    int      cells_due [0:3];
    int      mask;
    int      relock;
    int      due [0:3];
    int      c;
    realtime deadline;
    realtime seen;
    logic [15:0] data;
    mask = (1 << channels) - 1;
    first = '{0, 0, 0, 0};
    for (c = 0; c < 4; c++)
      cells_due[c] = 2 * synth_rows[c] * synth_columns[c];
    start_labelled(mask, 1'b1, 0.95, 0, 0, first, bad + 6000);
    while (enh_mem[bad][10])
      bad++;
    enh_mem[bad][10] = 1'b1;
    relock = bad + 1;
    while (!core_mem[relock][6])
      relock++;
    for (c = 0; c < 4; c++)
      due[c] = -1;
    for (int i = relock; i < core_length; i++) begin
      c = int'(core_mem[i][5:4]);
      if (core_mem[i][6] && due[c] < 0)
        due[c] = chan_index[i] % 256;
    end
    // blocks that start to leave in the next 300 cycles were finished before the error
    while (enh_position <= bad)
      @(posedge rx_clk_drive);
    judge_labels_on(mask);
    label_first_from = $realtime + 300 * core_period_ns;
    deadline = $realtime + 1000 * core_period_ns;
    data = 16'h0000;
    while (!data[2] && $realtime < deadline)
      spi_read(IRQ_STATUS, data);
    seen = $realtime;
    if (!data[2])
      error("bad enhanced-layer cell: no ALIGN_ERR");
    reg_write(IRQ_STATUS, 16'h000F);
    judge_labels("bad enhanced-layer cell", "the bad cell's ALIGN_ERR", seen, mask, 8000, cells_due);
    for (c = 0; c < channels; c++)
      if (label_first[c] != due[c])
        error($sformatf("bad enhanced-layer cell: channel %0d's first block after it starts at position %0d (mod 256), where a relock at the next FEC-block start of the stream gives %0d",
                        c, label_first[c], due[c]));
    stop_labelled("bad enhanced-layer cell");
  endtask

  // Streams with one NR on every channel, each shuffled from its own seed. After the input-path reset each one
  // shows FEC starts of one channel on both layers at a wrong offset, and FEC starts of another channel on both
  // layers in the next pair: NR 34 on channel 1 with the core layer popped alone 38 cells, NR 36 on channel 1 after
  // 47 cells and NR 38 on channel 2 after 55 cells, where 98 are in step.
  localparam int EQUAL_ROWS [0:2] = '{34, 36, 38};
  localparam int EQUAL_SEEDS [0:2] = '{3, 7, 1};

  // Channel 0 alone (NR 32, NC 2, CH_SEED 0xFFFF), locked on the stream's first cell. Cell 0 of the fifth block is
  // followed by an enhanced-layer cell that flags an FEC start, or by an input-path reset. That lone cell's frame
  // takes its seed although its block is discarded, so the block of the relock at the next FEC start (cell 288)
  // takes the sixth seed (0xFFE1, s = 1), and each later block the seed after. In the third case the channel is
  // disabled after that cell and enabled again, which reloads CH_SEED, so the block that starts at cell 288 takes
  // 0xFFFF and the lone cell's frame no seed after the reload.
  localparam int LONE_BAD_CELL = 0;
  localparam int LONE_INPUT_RESET = 1;
  localparam int LONE_DISABLE = 2;

  task automatic discarded_frame_seed(input int after_lone);
    int          rows [0:3];
    int          columns [0:3];
    int          strides [0:3];
    int          first [0:3];
    int          cells_due [0:3];
    int          size;
    int          lone;
    int          relock;
    int          cells;
    int          due;
    logic [15:0] seed;
    logic [15:0] data;
    string       what;
    bit          quiet;
    quiet = after_lone != LONE_BAD_CELL;
    case (after_lone)
      LONE_BAD_CELL: what = "bad cell after a lone frame start";
      LONE_INPUT_RESET: what = "input-path reset after a lone frame start";
      default: what = "disable and enable after a lone frame start";
    endcase
    reg_write(CH_EN, 16'h0000);
    wait_not_busy(what);
    rows = '{32, 32, 32, 32};
    columns = '{2, 2, 2, 2};
    strides = '{5, 5, 5, 5};
    synth_geometries(rows, columns, strides);
    synth_geometry(0);
    reg_write(CH_BASE + CH_SEED, 16'hFFFF);
    size = rows[0] * columns[0];
    lone = 4 * size;
    relock = lone + rows[0];
    first = '{0, 0, 0, 0};
    cells_due = '{4 * size, 0, 0, 0};
    cells = relock + 8 * size;
    start_labelled(1, 1'b0, 0.95 / channels, 0, 0, first, cells);

    // seed of the relock's block, after the frames before it and the discarded one
    seed = 16'hFFFF;
    if (after_lone != LONE_DISABLE)
      for (int i = 0; i <= lone; i += size)
        seed = seed_step(seed);

    if (quiet) begin
      core_length = lone + 1;
      enh_length = lone + 1;
      while (!source_done())
        @(posedge rx_clk_drive);
      wait_core_cycles(100);
      if (after_lone == LONE_DISABLE) begin
        reg_write(CH_EN, 16'h0000);
        wait_not_busy(what);
        reg_write(CH_EN, 16'h0001);
      end else begin
        reg_write(CTRL, 16'h0001);
      end
      wait_core_cycles(40);
      core_length = cells;
      enh_length = cells;
    end else begin
      enh_mem[lone + 1][10] = 1'b1;
    end

    // judged from the relock's block on
    while (core_position <= relock)
      @(posedge rx_clk_drive);
    judge_labels_on(1);
    label_seeded[0] = 1'b1;
    label_seed[0] = seed;
    spi_read(IRQ_STATUS, data);
    if (int'(data) != (quiet ? 0 : ALIGN_ERR))
      error($sformatf("%s: IRQ_STATUS 0x%04h after the relock, expected 0x%04h", what, data,
                      quiet ? 0 : ALIGN_ERR));
    reg_write(IRQ_STATUS, 16'h000F);
    judge_labels(what, "the relock", $realtime, 1, 4000, cells_due);
    due = (relock + int'(seed) % rows[0]) % 256;
    if (label_first[0] != due)
      error($sformatf("%s: channel 0's first block after the relock starts with the cell of position %0d (mod 256), where seed 0x%04h gives %0d",
                      what, label_first[0], seed, due));
    stop_labelled(what);
  endtask

  // Channel c alone. Block B is sent at one cell per core cycle right behind A, so its last word waits in the write
  // queue while A is read, and the first cells of the next block (C) wait behind it. The channel is disabled and
  // enabled again meanwhile. B must keep its own seeds, and the blocks from the next FEC start (D and E) must take
  // seeds from CH_SEED, since C's words reach the banks after the enable and their frame takes no seed. An odd
  // count of C's cells leaves an even cell waiting at the disable. In the second, smaller case C is its frame's
  // first cell alone, which must be dropped at the disable.
  localparam int HELD_ROWS [0:1][0:3] = '{'{86, 64, 45, 113}, '{40, 44, 36, 48}};
  localparam int HELD_COLUMNS [0:1][0:3] = '{'{7, 8, 13, 6}, '{3, 3, 3, 3}};
  localparam int HELD_STRIDES [0:1][0:3] = '{'{37, 27, 13, 50}, '{7, 5, 5, 5}};
  localparam int HELD_FRAMES [0:1][0:3] = '{'{3, 2, 4, 4}, '{1, 1, 1, 1}};
  localparam logic [15:0] HELD_SEEDS [0:1][0:3] = '{'{16'h0940, 16'h3A5C, 16'h1D07, 16'h6B21},
                                                    '{16'h2B61, 16'h5A13, 16'h0C4E, 16'h71D9}};
  localparam int HELD_QUEUED [0:1][0:3] = '{'{3, 2, 12, 7}, '{1, 1, 1, 1}};

  task automatic enable_behind_held_word(input int c, input int variant);
    int          rows [0:3];
    int          columns [0:3];
    int          strides [0:3];
    int          first [0:3];
    int          cells_due [0:3];
    int          size;
    int          queued;
    int          resume;
    int          read_before;
    int          due;
    logic [15:0] seed;
    realtime     deadline;
    realtime     enabled;
    string       what;
    queued = HELD_QUEUED[variant][c];
    what = $sformatf("channel %0d enabled again with %0d cells queued behind a held last word", c, queued);
    reg_write(CH_EN, 16'h0000);
    wait_not_busy(what);
    rows = HELD_ROWS[variant];
    columns = HELD_COLUMNS[variant];
    strides = HELD_STRIDES[variant];
    synth_geometries(rows, columns, strides);
    synth_frames[c] = HELD_FRAMES[variant][c];
    synth_geometry(c);
    reg_write(CH_BASE + 8 * c + CH_SEED, HELD_SEEDS[variant][c]);
    size = rows[c] * columns[c];
    resume = 2 * size + rows[c];
    first = '{0, 0, 0, 0};
    cells_due = '{0, 0, 0, 0};
    cells_due[c] = 3 * size;

    // A, B and the first cells of C at one cell per core cycle
    start_labelled(1 << c, 1'b0, 1.0, 0, 0, first, resume + 2 * size);
    read_before = cells_seen[c];
    core_length = 2 * size + queued;
    enh_length = 2 * size + queued;
    while (!source_done())
      @(posedge rx_clk_drive);

    // disable and enable while A is read
    reg_write(CH_EN, 16'h0000);
    reg_write(CH_EN, 16'(1 << c));
    enabled = $realtime;
    if (cells_seen[c] - read_before > size - 8)
      error($sformatf("%s: bench timing off, %0d cells of block A out at the enable", what,
                      cells_seen[c] - read_before));

    // judged from B on, with D and E sent from the next FEC start at the channel's share of the rate
    deadline = $realtime + (channels * size + 1000) * core_period_ns;
    while (cells_seen[c] - read_before < size - 2 && $realtime < deadline)
      @(posedge core_clk_drive);
    judge_labels_on(1 << c);
    seed = HELD_SEEDS[variant][c];
    for (int f = 0; f < synth_frames[c]; f++)
      seed = seed_step(seed);
    label_seeded[c] = 1'b1;
    label_seed[c] = seed;
    pace_ps = longint'(core_period_ps * channels / 0.95);
    core_position = resume;
    enh_position = resume;
    core_length = resume + 2 * size;
    enh_length = resume + 2 * size;

    // B has taken its seeds, so the model's seed register goes back to CH_SEED for D
    deadline = $realtime + 1000 * core_period_ns;
    while (label_offset[c] <= 0 && $realtime < deadline)
      @(posedge core_clk_drive);
    due = (size + int'(seed) % rows[c]) % 256;
    if (label_first[c] != due)
      error($sformatf("%s: block B starts with the cell of position %0d (mod 256), where seed 0x%04h gives %0d", what,
                      label_first[c], seed, due));
    label_seed[c] = HELD_SEEDS[variant][c];
    label_first[c] = -1;
    label_first_from = $realtime;

    judge_labels(what, "the enable", enabled, 1 << c, 4 * channels * size + 2000, cells_due);
    due = (resume + int'(HELD_SEEDS[variant][c]) % rows[c]) % 256;
    if (label_first[c] != due)
      error($sformatf("%s: block D starts with the cell of position %0d (mod 256), where CH_SEED 0x%04h gives %0d",
                      what, label_first[c], HELD_SEEDS[variant][c], due));
    stop_labelled(what);
  endtask

  task automatic skew_recovery();
    int rows [0:3];
    int columns [0:3];
    int strides [0:3];
    int first [0:3];
    int cells_due [0:3];
    chip_reset(100.0);
    read_identity();
    rows = '{32, 35, 37, 39};
    columns = '{4, 4, 4, 4};
    strides = '{5, 3, 5, 5};
    synth_geometries(rows, columns, strides);
    synth_registers(SYNTH_POINTS, 1'b1);
    build_label_map();

    // core layer 100 cells ahead, every channel, shuffled rounds at 0.95 cells per core cycle
    first = '{0, 0, 0, 0};
    cells_due = '{3 * 128, 3 * 140, 3 * 148, 3 * 156};
    skewed_reset("core layer 100 cells ahead", (1 << channels) - 1, 1'b1, 0.95, 100, 0, 1900, first, 8000,
                 cells_due);
    bad_cell_relock(1900);

    // Enhanced layer 40 cells ahead, channels 0 and 1 alternating at their full share. The reset lands with a
    // channel-0 FEC start 20 cells ahead of the core layer, which the enhanced layer has passed, and channel 1's
    // next FEC start comes some 300 cells later.
    reg_write(CH_EN, 16'h0000);
    rows = '{32, 4096, 32, 32};
    columns = '{2, 1, 2, 2};
    strides = '{5, 5, 5, 5};
    synth_geometries(rows, columns, strides);
    for (int c = 0; c < 2; c++)
      synth_geometry(c);
    first = '{0, 4096 - 794, 0, 0};
    cells_due = '{4 * 64, 256, 0, 0};
    skewed_reset("enhanced layer 40 cells ahead", 3, 1'b0, 2.0 / channels, 0, 40, 1260, first,
                 4096 * channels + 4000, cells_due);

    // Every channel at one NR in shuffled rounds, the core layer 98 cells ahead. A wrong lock that the pair after
    // it would confirm must still end in step. The seed is set just before the stream is drawn, so that the stream
    // does not depend on the bench's earlier draws.
    first = '{0, 0, 0, 0};
    for (int k = 0; k < 3; k++) begin
      reg_write(CH_EN, 16'h0000);
      wait_not_busy("one NR on every channel");
      rows = '{EQUAL_ROWS[k], EQUAL_ROWS[k], EQUAL_ROWS[k], EQUAL_ROWS[k]};
      columns = '{4, 4, 4, 4};
      strides = '{5, 5, 5, 5};
      synth_geometries(rows, columns, strides);
      for (int c = 0; c < channels; c++) begin
        synth_geometry(c);
        cells_due[c] = 3 * rows[c] * columns[c];
      end
      void'($urandom(EQUAL_SEEDS[k]));
      skewed_reset($sformatf("NR %0d on every channel, core layer 98 cells ahead", rows[0]), (1 << channels) - 1,
                   1'b1, 0.95, 98, 0, 1900, first, 8000, cells_due);
    end

    discarded_frame_seed(LONE_BAD_CELL);
    discarded_frame_seed(LONE_INPUT_RESET);
    discarded_frame_seed(LONE_DISABLE);
    for (int variant = 0; variant < 2; variant++)
      for (int c = 0; c < channels; c++)
        enable_behind_held_word(c, variant);
  endtask

  localparam int STREAM_FILL = 16;

  // Runs of 48 cells of each channel in channel order, with S = 8, go far beyond the interface's bound
  // (B = 36 against 12 with N_CH = 4): a channel's third block completes while its first is read, and
  // the cells behind its last word fill the write queue until the aligner holds the channel. The FIFOs
  // take the held cycles, which the fill marks show (BEYOND_FLOOR at least, so the hold did act). The
  // stream, two rounds, is short enough that they do not overflow, and every cell must still come out
  // right, with no assertion (a cell into a full queue is one). The stream runs again with S = 11, whose
  // blocks end in a lone last cell, which grows the load as it is queued: only then can the load reach
  // 20 and the queue fill up, the case of the hold's bound (Holding the last cell).
  localparam int BEYOND_CELLS = 2 * 4 * 48;
  localparam int BEYOND_FLOOR = 20;
  localparam int BEYOND_FILL = 240;

  // the hold of a finished block, then a short stream at one cell per core cycle in a free channel
  // order, in which blocks that complete early wait in the write queues
  task automatic test_hold();
    run_case("bursts", SOURCE_BURSTS, 1'b0, 0, 0);
    sustained_stream("runs of 1 to 8 cells in random channel order", 68, 8000, 1, 8, 1'b1, 0, STREAM_FILL);
    sustained_stream("runs of 48 cells in channel order, beyond the bound", 8, BEYOND_CELLS, 48, 48, 1'b0,
                     BEYOND_FLOOR, BEYOND_FILL);
    sustained_stream("runs of 48 cells in channel order, beyond the bound, lone last cells", 11, BEYOND_CELLS, 48, 48,
                     1'b0, BEYOND_FLOOR, BEYOND_FILL);
  endtask

  // one cell per core cycle in a free channel order, longer than in the run hold, with runs of 16
  // cells in channel order too; run by make full-rate
  task automatic test_full_rate();
    sustained_stream("runs of 1 to 8 cells in random channel order", 68, 24000, 1, 8, 1'b1, 0, STREAM_FILL);
    sustained_stream("runs of 16 cells in channel order", 68, 12000, 16, 16, 1'b0, 0, STREAM_FILL);
  endtask

  // Sustained input at exactly one cell per core cycle on each layer, in rounds of one run per channel. Within the
  // interface's bound the FIFOs take the input's jitter only, so once the layers run their fill marks must stay
  // at fill_limit or below; a fill that grows round after round ends in an overflow. The marks are cleared
  // 2000 cycles in, when the layers run, unless the stream must reach fill_floor, which is judged from reset.
  task automatic sustained_stream(input string what, input int rows, input int cells, input int run_low,
                                  input int run_high, input bit shuffle, input int fill_floor, input int fill_limit);
    int          first [0:3];
    int          strides [0:3];
    int          rows_all [0:3];
    int          ones [0:3];
    logic [15:0] data;
    int          value;
    bit          climbed;
    realtime     started;
    strides = '{3, 5, 7, 9};
    rows_all = '{rows, rows, rows, rows};
    ones = '{1, 1, 1, 1};
    first = '{0, 0, 0, 0};
    chip_reset(100.0);
    read_identity();
    synth_geometries(rows_all, ones, strides);
    synth_registers(4, 1'b0);
    synth_rounds(16'((1 << channels) - 1), cells, run_low, run_high, shuffle, 4, 1'b0, first, 1'b0);
    synth_expect(16'((1 << channels) - 1));
    reg_write(CH_EN, 16'((1 << channels) - 1));
    expect_case();
    irq_watch = 1'b0;
    play_all_cells(SOURCE_PACED);
    started = $realtime;

    // marks loaded once the layers run, then read as the stream goes on
    if (fill_floor == 0) begin
      wait_core_cycles(2000);
      reg_write(FILL_MAX_CORE, 16'h0000);
      reg_write(FILL_MAX_ENH, 16'h0000);
    end
    climbed = 1'b0;
    while (!source_done()) begin
      wait_core_cycles(4000);
      for (int layer = 0; layer < 2; layer++) begin
        spi_read(mark_address(layer), data);
        value = int'(data[8:0]);
        note($sformatf("%s: %s %0d at core cycle %0d of the stream", what, mark_name(layer), value,
                       int'(($realtime - started) / core_period_ns)));
        if (value > fill_limit && !climbed) begin
          error($sformatf("%s: %s %0d at core cycle %0d of a stream at one cell per core cycle, over %0d: the FIFO fill grows instead of staying at the input's jitter",
                          what, mark_name(layer), value, int'(($realtime - started) / core_period_ns), fill_limit));
          climbed = 1'b1;
        end
      end
    end
    wait_case_out(what);
    check_status_end(what, 0, 1'b1);
    check_marks({what, " at the end"}, fill_floor, fill_limit, fill_floor, fill_limit);
  endtask

  // synthetic cells for the overflow and reset runs
  task automatic make_cells(input int count, input bit fec_start, input int tag);
    for (int i = 0; i < count; i++) begin
      core_mem[i] = {1'b0, fec_start, 2'(tag), 4'($urandom)};
      enh_mem[i] = {1'b0, fec_start, 2'(tag), 8'($urandom)};
    end
    core_mem[count] = 8'hFF;
    enh_mem[count] = 12'hFFF;
    core_length = count;
    enh_length = count;
  endtask

  task automatic send_cells(input int count, input bit fec_start, input bit core_layer, input bit enh_layer,
                            input int mode);
    make_cells(count, fec_start, 0);
    direct_play = 1'b1;
    only_core = !enh_layer;
    only_enh = !core_layer;
    core_position = 0;
    enh_position = 0;
    enh_delay = 0;
    source_mode = mode;
    while (!source_done())
      @(posedge rx_clk_drive);
    source_stop();
    wait_rx_edges(2);
  endtask

  task automatic expect_irq_status(input int expected, input string what);
    logic [15:0] data;
    spi_read(IRQ_STATUS, data);
    if (int'(data) != expected)
      error($sformatf("%s: IRQ_STATUS 0x%04h, expected 0x%04h", what, data, expected));
    #(2 * core_period_ns);
    if (irq !== ((data[3:0] & shadow[IRQ_ENABLE][3:0]) != 0))
      error($sformatf("%s: irq %b with IRQ_STATUS 0x%04h, IRQ_ENABLE 0x%04h", what, irq, data,
                      shadow[IRQ_ENABLE]));
  endtask

  task automatic test_overflow();
    load_case("pi_2");
    chip_reset(100.0);
    read_identity();
    play_setup(-1, 16'h0000);
    expect_none();
    reg_write(IRQ_ENABLE, 16'h0003);
    check_marks("marks after the chip reset", 0, 0, 0, 0);

    // the core FIFO filled to exactly 256 words behind its output registers, with no drop
    send_cells(FIFO_WORDS + OUTPUT_WORDS, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
    wait_core_cycles(20);
    expect_irq_status(0, "core FIFO full without a drop");
    check_marks("core FIFO full without a drop", FIFO_WORDS, FIFO_WORDS, 0, 0);

    // core layer alone: its FIFO fills behind an FEC start that has no partner
    send_cells(300, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
    wait_core_cycles(20);
    expect_irq_status(OVF_CORE, "core FIFO overflow");
    check_marks("core FIFO overflow", FIFO_WORDS, FIFO_WORDS, 0, 0);

    // clear, no new drop, then one more cell into the full FIFO: the bit sets again
    reg_write(IRQ_STATUS, 16'(OVF_CORE));
    expect_irq_status(0, "OVF_CORE cleared");
    wait_core_cycles(100);
    expect_irq_status(0, "no drop after the clear");
    send_cells(3, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
    wait_core_cycles(20);
    expect_irq_status(OVF_CORE, "second core FIFO overflow");

    // Drops while a request is in flight are kept and sent once the acknowledge is back. The input clock
    // is stopped before the acknowledge can return, so that the bit can be cleared in between.
    reg_write(IRQ_STATUS, 16'(OVF_CORE));
    expect_irq_status(0, "OVF_CORE cleared before the drops in flight");
    send_cells(3, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
    rx_clock_on = 1'b0;
    wait_core_cycles(20);
    expect_irq_status(OVF_CORE, "drops with the acknowledge held back");
    reg_write(IRQ_STATUS, 16'(OVF_CORE));
    expect_irq_status(0, "OVF_CORE cleared with a drop pending");
    rx_clock_on = 1'b1;
    wait_core_cycles(20);
    expect_irq_status(OVF_CORE, "drop pending from the handshake in flight");
    reg_write(IRQ_STATUS, 16'(OVF_CORE));
    wait_core_cycles(100);
    expect_irq_status(0, "no drop after the pending one");

    // clear while cells are dropped in every cycle: the bit stays set
    fork
      send_cells(400, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
      begin
        wait_rx_edges(100);
        reg_write(IRQ_STATUS, 16'(OVF_CORE));
      end
    join
    wait_core_cycles(20);
    expect_irq_status(OVF_CORE, "clear during drops");

    // input-path reset with a full FIFO: cells that arrive during it raise nothing
    reg_write(IRQ_STATUS, 16'(OVF_CORE));
    expect_irq_status(0, "cleared before the input-path reset");
    fork
      reg_write(CTRL, 16'h0001);
      begin
        @(spi_bit23);
        wait_core_cycles(12);
        send_cells(100, 1'b0, 1'b1, 1'b1, SOURCE_FULL);
      end
    join
    wait_core_cycles(200);
    expect_irq_status(0, "cells during the input-path reset");
    check_marks("input-path reset with a full FIFO", FIFO_WORDS, FIFO_WORDS, 0, burst_high(100));

    // a write on empty FIFOs brings either mark to 0
    write_mark(0, 16'hFFFF, 0, "core FIFO empty");
    write_mark(1, 16'h01FF, 0, "enhanced FIFO empty");

    // enhanced layer alone, its interrupt first masked
    reg_write(IRQ_ENABLE, 16'(OVF_CORE));
    send_cells(300, 1'b1, 1'b0, 1'b1, SOURCE_FULL);
    wait_core_cycles(20);
    expect_irq_status(OVF_ENH, "enhanced FIFO overflow, masked");
    reg_write(IRQ_ENABLE, 16'(OVF_CORE | OVF_ENH));
    expect_irq_status(OVF_ENH, "enhanced FIFO overflow");
    check_marks("enhanced FIFO overflow", 0, 0, FIFO_WORDS, FIFO_WORDS);

    // both layers while the core clock stands still: the status waits for the clock
    reg_write(CTRL, 16'h0001);
    wait_core_cycles(40);
    reg_write(IRQ_STATUS, 16'h000F);
    expect_irq_status(0, "cleared before the clock stop");
    @(negedge core_clk_drive);
    core_clock_on = 1'b0;
    send_cells(300, 1'b0, 1'b1, 1'b1, SOURCE_FULL);
    #(200.0);
    core_clock_on = 1'b1;
    wait_core_cycles(20);
    expect_irq_status(OVF_CORE | OVF_ENH, "both FIFOs overflow with the core clock stopped");
    check_marks("both FIFOs overflow with the core clock stopped", FIFO_WORDS, FIFO_WORDS, FIFO_WORDS, FIFO_WORDS);

    // recovery: flush, clear, enable, and the case runs clean
    fork
      reg_write(CTRL, 16'h0003);
      begin
        @(spi_bit23);
        filler_left = 0;
      end
    join
    wait_core_cycles(40);
    reg_write(IRQ_STATUS, 16'h000F);
    expect_irq_status(0, "cleared after the overflows");
    load_case("pi_2");
    reg_write(CH_EN, 16'h000F);
    set_block_sizes();
    expect_case();
    irq_watch = 1'b1;
    play_all_cells(SOURCE_PACED);
    wait_case_out("pi_2 after the overflows");
    irq_watch = 1'b0;
    check_status_end("pi_2 after the overflows", 0, 1'b1);
    check_marks("pi_2 after the overflows", FIFO_WORDS, FIFO_WORDS, FIFO_WORDS, FIFO_WORDS);
  endtask

  // table load under traffic (review R1) and a table write to an enabled channel
  int held_channel;
  int held_first_position;

  // the held channel's slots stay empty for its first delay_slots turns, then carry its cells from the first
  task automatic play_with_held_channel(input int held, input int delay_slots, input int mode);
    int held_cells [0:MAX_CELLS-1];
    int count;
    int turn;
    int taken;
    count = 0;
    for (int i = 0; i < core_length; i++) begin
      if (int'(core_mem[i][5:4]) == held) begin
        held_cells[count] = i;
        count++;
      end
    end
    play_length = 0;
    turn = 0;
    taken = 0;
    held_first_position = -1;
    for (int i = 0; i < core_length; i++) begin
      if (int'(core_mem[i][5:4]) != held) begin
        play_list[play_length] = i;
      end else begin
        if (turn >= delay_slots && taken < count) begin
          if (held_first_position < 0)
            held_first_position = play_length;
          play_list[play_length] = held_cells[taken];
          taken++;
        end else begin
          play_list[play_length] = -1;
        end
        turn++;
      end
      play_length++;
    end

    // the rest of the held channel alone, at its share of the slots
    while (taken < count) begin
      play_list[play_length] = held_cells[taken];
      taken++;
      play_length++;
      for (int k = 1; k < channels; k++) begin
        play_list[play_length] = -1;
        play_length++;
      end
    end
    direct_play = 1'b0;
    only_core = 1'b0;
    only_enh = 1'b0;
    play_position = 0;
    source_mode = mode;
  endtask

  task automatic test_table();
    int          delay_slots;
    int          rate;
    real         share;
    int          cells;
    longint      cycles;
    load_case("workload");
    chip_reset(100.0);
    read_identity();
    held_channel = 0;
    play_setup(held_channel, 16'hFFFF & ~(16'h1 << held_channel));
    reg_check_shadow("table setup");
    set_block_sizes();
    expect_case();
    irq_watch = 1'b1;

    // one frame per write, plus margin, before the held channel's first cell
    delay_slots = int'((held_table_count * 2 + 4) * 1.4e3 / (core_period_ns * channels)) + 100;
    play_with_held_channel(held_channel, delay_slots, SOURCE_PACED);
    chip_table_address = 8'hFF;
    for (int n = 0; n < held_table_count; n++)
      table_entry_write(held_table_address[n], held_table_i[n], held_table_q[n]);
    reg_write(CH_EN, 16'((1 << channels) - 1));
    if (play_position >= held_first_position)
      error("table run: the held channel's cells started before its table was loaded");
    note($sformatf("channel %0d table loaded under traffic, %0d slots before its first cell", held_channel,
                   held_first_position - play_position));

    // a point of a running channel changed and restored, then all its points written again as they are
    live_table_write(1, 9);
    live_setting_write(2, CH_GAIN, 16'h5000);
    live_setting_write(3, CH_MODE, 16'h0001);
    while (play_position < held_first_position)
      @(posedge rx_clk_drive);
    live_setting_write(0, CH_ALPHA, 16'h6000);
    rewrite_live_points(1, 64);

    wait_case_out("table");
    check_changed_seen("table run");
    irq_watch = 1'b0;
    check_status_end("table", 0, 1'b1);
    for (int c = 0; c < channels; c++) begin
      if (c == held_channel)
        continue;
      share = channel_rate(c, cells, cycles);
      rate = int'($floor(1000.0 * channels * share + 1.0e-9));
      note($sformatf("table run: channel %0d at %0d per 1000 of its full rate", c, rate));
      if (rate < 1000)
        error($sformatf("table run: channel %0d lost throughput during the table load (%0d per 1000)", c, rate));
    end

    table_write_sweep();
  endtask

  // Table writes meeting the mapper's reads. Every cell of channel 0 uses one point, which is rewritten
  // with two words in turn while the cells flow, with the TBL_Q write's bit 23 stepped in sixths of a
  // core cycle over four cycles, so that some writes fall in the cycle of that point's read. Each
  // channel reads its cells in input order (NC 1, stride 1, seed 0), so output cell j of channel 0 is its
  // input cell j and must come out mapped with one of the two words.
  localparam int SWEEP_ROWS = 256;
  localparam int SWEEP_BLOCKS = 10;
  localparam int SWEEP_WRITES = 24;
  localparam int SWEEP_POINT = 9;

  logic [27:0] sweep_old [0:SWEEP_ROWS*SWEEP_BLOCKS-1];
  logic [27:0] sweep_new [0:SWEEP_ROWS*SWEEP_BLOCKS-1];
  int          sweep_word [0:SWEEP_ROWS*SWEEP_BLOCKS-1];
  int          sweep_sent [0:SWEEP_WRITES];
  int          sweep_corrupt;

  // word 0 (the loaded one) or word 1 that a cell of channel 0 came out with, 2 for either, -1 for neither
  function automatic void sweep_cell(input int c);
    int          index;
    logic [27:0] seen;
    index = expect_pointer[c];
    expect_pointer[c] = index + 1;
    if (index >= expect_length[c]) begin
      error($sformatf("channel %0d: cell beyond the %0d expected (cycle %0d)", c, expect_length[c], tx_cycle));
      return;
    end
    seen = {seen_i, seen_q};
    if (seen_frame_start != (index % SWEEP_ROWS == 0))
      error($sformatf("channel %0d cell %0d: txd_frame_start %0b (cycle %0d)", c, index, seen_frame_start, tx_cycle));
    if (seen == sweep_old[index] && seen == sweep_new[index])
      sweep_word[index] = 2;
    else if (seen == sweep_old[index])
      sweep_word[index] = 0;
    else if (seen == sweep_new[index])
      sweep_word[index] = 1;
    else begin
      sweep_word[index] = -1;
      sweep_corrupt++;
      error($sformatf("channel %0d cell %0d: i %0d q %0d is neither the old point (i %0d q %0d) nor the new (i %0d q %0d)",
                      c, index, $signed(seen[27:14]), $signed(seen[13:0]), $signed(sweep_old[index][27:14]),
                      $signed(sweep_old[index][13:0]), $signed(sweep_new[index][27:14]),
                      $signed(sweep_new[index][13:0])));
    end
  endfunction

  task automatic table_write_sweep();
    logic [31:0] words [0:3][0:3];
    logic [31:0] swap [0:1];
    logic [3:0]  core_label;
    logic [7:0]  enh_label;
    logic [31:0] word;
    int          c;
    int          number;
    int          length;
    int          epoch;
    int          last;
    int          step;
    int          switches;

    // four points a channel, channel 0 on one point with two words
    chip_reset(100.0);
    read_identity();
    chip_table_address = 8'hFF;
    changed_count = 0;
    reg_write(IRQ_ENABLE, 16'h000F);
    reg_write(QPSK_LEVEL, 16'd5793);
    reg_write(QAM_INNER, 16'd2591);
    reg_write(QAM_OUTER, 16'd7772);
    for (c = 0; c < channels; c++) begin
      reg_write(CH_BASE + 8 * c + CH_MODE, 16'(c % 2));
      reg_write(CH_BASE + 8 * c + CH_GAIN, 16'h6000);
      reg_write(CH_BASE + 8 * c + CH_ALPHA, 16'h7000);
      reg_write(CH_BASE + 8 * c + CH_NR, 16'(SWEEP_ROWS));
      reg_write(CH_BASE + 8 * c + CH_NC, 16'd1);
      reg_write(CH_BASE + 8 * c + CH_PI, 16'd0);
      reg_write(CH_BASE + 8 * c + CH_STRIDE, 16'd1);
      reg_write(CH_BASE + 8 * c + CH_SEED, 16'd0);
      for (int p = 0; p < 4 && c > 0; p++) begin
        words[c][p] = {1'($urandom), 15'($urandom_range(500, 12000)), 1'($urandom), 15'($urandom_range(500, 12000))};
        table_entry_write(8'(c * 64 + p), words[c][p][15:0], words[c][p][31:16]);
      end
    end
    swap[0] = {1'b0, 15'd2100, 1'b1, 15'd9800};
    swap[1] = {1'b1, 15'd10400, 1'b0, 15'd1700};
    table_entry_write(8'(SWEEP_POINT), swap[0][15:0], swap[0][31:16]);
    chip_table_address = 8'hFF;

    // cells in channel order, each with both mappings known
    length = channels * SWEEP_ROWS * SWEEP_BLOCKS;
    for (int i = 0; i < length; i++) begin
      c = i % channels;
      number = i / channels;
      core_label = 4'($urandom);
      enh_label = {2'($urandom), (c == 0) ? 6'(SWEEP_POINT) : 6'($urandom_range(0, 3))};
      core_mem[i] = {1'b0, number % SWEEP_ROWS == 0, 2'(c), core_label};
      enh_mem[i] = {1'b0, number % SWEEP_ROWS == 0, 2'(c), enh_label};
      if (c == 0) begin
        sweep_old[number] = mapped_cell(core_label, enh_label, swap[0], c % 2, 16'h6000, 16'h7000);
        sweep_new[number] = mapped_cell(core_label, enh_label, swap[1], c % 2, 16'h6000, 16'h7000);
        sweep_word[number] = -2;
      end else begin
        word = words[c][enh_label[1:0]];
        expect_mem[c * MAX_EXPECT + number] = {3'b000, number % SWEEP_ROWS == 0,
                                             mapped_cell(core_label, enh_label, word, c % 2, 16'h6000, 16'h7000)};
      end
    end
    core_mem[length] = 8'hFF;
    enh_mem[length] = 12'hFFF;
    core_length = length;
    enh_length = length;
    for (c = 0; c < 4; c++) begin
      block_size[c] = (c < channels) ? SWEEP_ROWS : 0;
      expect_mode[c] = (c == 0) ? 2 : (c < channels) ? 1 : 0;
      expect_pointer[c] = 0;
      expect_length[c] = (c < channels) ? SWEEP_ROWS * SWEEP_BLOCKS : 0;
      skip_from[c] = -1;
      mismatches[c] = 0;
    end
    sweep_corrupt = 0;
    reg_write(CH_EN, 16'((1 << channels) - 1));
    irq_watch = 1'b1;
    play_all_cells(SOURCE_PACED);

    // rewrites of the point at swept phases, the channel-0 cells sent at each bit 23 noted
    sweep_sent[0] = 0;
    while (play_position < 100 * channels)
      @(posedge rx_clk_drive);
    for (step = 1; step <= SWEEP_WRITES; step++) begin
      word = swap[step % 2];
      reg_write(TBL_ADDR, 16'(SWEEP_POINT));
      reg_write(TBL_I, word[15:0]);
      @(posedge core_clk_drive);
      #(((step * 7) % 24) * core_period_ns / 6.0);
      fork
        reg_write(TBL_Q, word[31:16]);
        begin
          @(spi_bit23);
          sweep_sent[step] = (play_position + channels - 1) / channels;
        end
      join
    end
    if (sweep_sent[SWEEP_WRITES] > SWEEP_ROWS * (SWEEP_BLOCKS - 1))
      error("table write sweep: the writes outlasted the cells");
    wait_case_out("table write sweep");
    irq_watch = 1'b0;

    // The word changes once for each write: cells sent after a write's bit 23 use it, cells sent before
    // the previous one's do not, and no cell goes back to an earlier word.
    epoch = 0;
    last = 0;
    switches = 0;
    step = 0;
    for (number = 0; number < SWEEP_ROWS * SWEEP_BLOCKS; number++) begin
      while (step < SWEEP_WRITES && number >= sweep_sent[step + 1])
        step++;
      if (sweep_word[number] < 0)
        continue;
      if (sweep_word[number] != 2)
        epoch = (sweep_word[number] == step % 2) ? step : step + 1;
      if (epoch > SWEEP_WRITES || epoch < last || epoch > last + 1) begin
        error($sformatf("table write sweep: channel 0 cell %0d uses the word of write %0d after write %0d (writes %0d to %0d sent by then)",
                        number, epoch, last, step, step + 1));
        epoch = last;
      end
      if (epoch == last + 1)
        switches++;
      last = epoch;
    end
    if (switches != SWEEP_WRITES)
      error($sformatf("table write sweep: %0d switches of the point for %0d writes", switches, SWEEP_WRITES));
    note($sformatf("table write sweep: %0d writes, %0d switches, %0d corrupted cells", SWEEP_WRITES, switches,
                   sweep_corrupt));
    check_status_end("table write sweep", 0, 1'b1);
  endtask

  // Table words of a running channel are written again with the values they hold, so every cell must still
  // match; the writes meet the mapper's reads at random cycles, on the same address among others.
  task automatic rewrite_live_points(input int c, input int points);
    logic [7:0]  intended;
    logic [15:0] staged_i;
    int          written;
    intended = 8'd0;
    staged_i = 16'd0;
    written = 0;
    chip_table_address = 8'hFF;
    for (int n = 0; n < spi_length && written < points; n++) begin
      case (spi_mem[n][22:16])
        TBL_ADDR: intended = spi_mem[n][7:0];
        TBL_I: staged_i = spi_mem[n][15:0];
        TBL_Q: begin
          if (int'(intended[7:6]) == c) begin
            table_entry_write(intended, staged_i, spi_mem[n][15:0]);
            written++;
          end
          intended = intended + 8'd1;
        end
        default: ;
      endcase
    end
  endtask

  // a cell as the mapper and combiner make it, for the cells that a live table write changes
  function automatic longint combine(input longint core_value, input longint enh_value, input longint gain,
                                     input longint alpha);
    longint product;
    longint total;
    longint scaled;
    longint result;
    product = gain * enh_value;
    total = core_value * 256 + (product >>> 8);
    scaled = alpha * total;
    result = (scaled + 64'sd8388608) >>> 24;
    if (result > 8191)
      result = 8191;
    if (result < -8192)
      result = -8192;
    return result;
  endfunction

  function automatic logic [27:0] mapped_cell(input logic [3:0] core_label, input logic [7:0] enh_label,
                                              input logic [31:0] word, input logic mode, input logic [15:0] gain,
                                              input logic [15:0] alpha);
    longint core_i;
    longint core_q;
    longint enh_i;
    longint enh_q;
    longint out_i;
    longint out_q;
    if (!mode) begin
      core_i = core_label[1] ? -longint'(shadow[QPSK_LEVEL]) : longint'(shadow[QPSK_LEVEL]);
      core_q = core_label[0] ? -longint'(shadow[QPSK_LEVEL]) : longint'(shadow[QPSK_LEVEL]);
    end else begin
      core_i = core_label[1] ? longint'(shadow[QAM_OUTER]) : longint'(shadow[QAM_INNER]);
      core_q = core_label[0] ? longint'(shadow[QAM_OUTER]) : longint'(shadow[QAM_INNER]);
      if (core_label[3])
        core_i = -core_i;
      if (core_label[2])
        core_q = -core_q;
    end
    enh_i = enh_label[7] ? -longint'(word[14:0]) : longint'(word[14:0]);
    enh_q = enh_label[6] ? -longint'(word[30:16]) : longint'(word[30:16]);
    out_i = combine(core_i, enh_i, longint'(gain), longint'(alpha));
    out_q = combine(core_q, enh_q, longint'(gain), longint'(alpha));
    return {out_i[13:0], out_q[13:0]};
  endfunction

  // Cells that a write during traffic changes, with their {i, q} before and after. A cell in the window where
  // the write lands may come out either way (optional), every other one must come out changed, and no cell
  // may come out as anything else, such as I from one setting and Q from the other.
  localparam int MAX_CHANGED = 1024;
  int          changed_count;
  int          changed_channel [0:MAX_CHANGED-1];
  logic [27:0] changed_old [0:MAX_CHANGED-1];
  logic [27:0] changed_new [0:MAX_CHANGED-1];
  bit          changed_optional [0:MAX_CHANGED-1];
  bit          changed_seen [0:MAX_CHANGED-1];

  // cells with equal values are told apart by count only, so a match is booked on a required cell first
  function automatic bit changed_cell(input int c, input logic [31:0] expected, input logic [31:0] seen);
    int optional;
    if (expected[28] != seen[28])
      return 1'b0;
    optional = -1;
    for (int k = 0; k < changed_count; k++) begin
      if (!changed_seen[k] && changed_channel[k] == c && changed_old[k] == expected[27:0] &&
          changed_new[k] == seen[27:0]) begin
        if (!changed_optional[k]) begin
          changed_seen[k] = 1'b1;
          return 1'b1;
        end
        if (optional < 0)
          optional = k;
      end
    end
    if (optional < 0)
      return 1'b0;
    changed_seen[optional] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void add_changed(input int c, input logic [27:0] old_cell, input logic [27:0] new_cell,
                                      input bit optional);
    if (old_cell == new_cell || changed_count >= MAX_CHANGED)
      return;
    changed_channel[changed_count] = c;
    changed_old[changed_count] = old_cell;
    changed_new[changed_count] = new_cell;
    changed_optional[changed_count] = optional;
    changed_seen[changed_count] = 1'b0;
    changed_count++;
  endfunction

  task automatic check_changed_seen(input string what);
    for (int k = 0; k < changed_count; k++)
      if (!changed_seen[k] && !changed_optional[k])
        error($sformatf("%s: changed cell %0d of channel %0d came out unchanged", what, k, changed_channel[k]));
  endtask

  function automatic logic [31:0] table_word_of(input logic [7:0] address);
    logic [7:0]  intended;
    logic [15:0] staged_i;
    logic [31:0] word;
    intended = 8'd0;
    staged_i = 16'd0;
    word = 32'd0;
    for (int n = 0; n < spi_length; n++) begin
      case (spi_mem[n][22:16])
        TBL_ADDR: intended = spi_mem[n][7:0];
        TBL_I: staged_i = spi_mem[n][15:0];
        TBL_Q: begin
          if (intended == address)
            word = {spi_mem[n][15:0], staged_i};
          intended = intended + 8'd1;
        end
        default: ;
      endcase
    end
    return word;
  endfunction

  // a cell of the stream as mapped with its table word, or another word, and one channel setting replaced
  function automatic logic [27:0] cell_as_set(input int index, input logic [31:0] word, input int offset,
                                              input logic [15:0] value);
    int          c;
    logic        mode;
    logic [15:0] gain;
    logic [15:0] alpha;
    c = int'(core_mem[index][5:4]);
    mode = shadow[CH_BASE + 8 * c + CH_MODE][0];
    gain = shadow[CH_BASE + 8 * c + CH_GAIN];
    alpha = shadow[CH_BASE + 8 * c + CH_ALPHA];
    case (offset)
      CH_MODE: mode = value[0];
      CH_GAIN: gain = value;
      CH_ALPHA: alpha = value;
      default: ;
    endcase
    if (word == 32'd0)
      word = table_word_of(8'(c * 64) | 8'(enh_mem[index][5:0]));
    return mapped_cell(core_mem[index][3:0], enh_mem[index][7:0], word, mode, gain, alpha);
  endfunction

  // a mode, gain or normalization write to a running channel, put back after about 64 of its cells
  task automatic live_setting_write(input int c, input int offset, input logic [15:0] value);
    logic [6:0]  address;
    logic [15:0] old_value;
    int          start;
    int          landed;
    int          restore;
    int          restored;
    int          index;
    int          count;
    address = CH_BASE + 8 * c + offset;
    old_value = shadow[address];
    start = play_position + 20;
    restore = start + 110 + 64 * channels;
    count = changed_count;
    for (int k = start - 80; k < restore + 140 && k < play_length; k++) begin
      index = play_list[k];
      if (index < 0 || int'(core_mem[index][5:4]) != c)
        continue;
      add_changed(c, cell_as_set(index, 32'd0, -1, 16'h0), cell_as_set(index, 32'd0, offset, value),
                  k < start + 110 + 20 || k >= restore + 110 - 80);
    end
    count = changed_count - count;
    while (play_position < start)
      @(posedge rx_clk_drive);
    fork
      reg_write(address, value);
      begin
        @(spi_bit23);
        landed = play_position;
      end
    join
    while (play_position < restore)
      @(posedge rx_clk_drive);
    fork
      reg_write(address, old_value);
      begin
        @(spi_bit23);
        restored = play_position;
      end
    join
    if (landed < start + 100 || landed > start + 120 || restored < restore + 100 || restored > restore + 120)
      error($sformatf("live write to register 0x%02h: bench timing off (%0d, %0d)", address, landed - start,
                      restored - restore));
    note($sformatf("register 0x%02h of channel %0d changed during traffic for %0d of its cells", address, c, count));
  endtask

  // The write lands in a long gap between two uses of the point by the running channel, and the old word is
  // put back in a later gap: exactly the uses in between must come out with the new word.
  task automatic live_table_write(input int c, input int point);
    int          uses [0:4095];
    int          count;
    int          first;
    int          last;
    int          index;
    logic [7:0]  address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    address = 8'(c * 64 + point);
    old_word = table_word_of(address);
    new_word = {1'b1, old_word[30:16] ^ 15'h2A55, 1'b0, old_word[14:0] ^ 15'h1D2B};
    count = 0;
    for (int k = play_position + 200; k < play_length && count < 4096; k++) begin
      index = play_list[k];
      if (index >= 0 && int'(core_mem[index][5:4]) == c && enh_mem[index][5:0] == 6'(point)) begin
        uses[count] = k;
        count++;
      end
    end
    first = -1;
    last = -1;
    for (int u = 0; u + 1 < count; u++) begin
      if (uses[u + 1] - uses[u] < 300)
        continue;
      if (first < 0)
        first = u;
      else if (u >= first + 4) begin
        last = u;
        break;
      end
    end
    if (first < 0 || last < 0) begin
      error($sformatf("table run: no gaps in the uses of point %0d of channel %0d", point, c));
      return;
    end

    count = changed_count;
    for (int u = first + 1; u <= last; u++) begin
      index = play_list[uses[u]];
      add_changed(c, cell_as_set(index, old_word, -1, 16'h0), cell_as_set(index, new_word, -1, 16'h0), 1'b0);
    end
    count = changed_count - count;

    reg_write(TBL_ADDR, 16'(address));
    reg_write(TBL_I, new_word[15:0]);
    while (play_position <= uses[first])
      @(posedge rx_clk_drive);
    reg_write(TBL_Q, new_word[31:16]);
    if (play_position >= uses[first + 1] - 20)
      error("table run: the live write landed too close to the next use");

    reg_write(TBL_ADDR, 16'(address));
    reg_write(TBL_I, old_word[15:0]);
    while (play_position <= uses[last])
      @(posedge rx_clk_drive);
    reg_write(TBL_Q, old_word[31:16]);
    if (play_position >= uses[last + 1] - 20)
      error("table run: the restoring write landed too close to the next use");
    chip_table_address = 8'hFF;
    note($sformatf("table run: point %0d of channel %0d changed for %0d of its cells", point, c, count));
  endtask

  // soft resets in mid-block
  // n is a cell count per channel at which every channel of the mask is inside a block (not its first),
  // clear of FEC-block starts, and for the input-path reset in the last frame of its block, so that every
  // frame of the block has taken its seed; with in_division, some channel of the mask is 6 cells
  // past the first cell of a later frame, so that the reset meets that frame's seed division
  function automatic int reset_point(input bit last_frame, input bit in_division, input int mask);
    int size;
    int rows;
    int frames;
    int b;
    int r;
    int past;
    bit good;
    bit dividing;
    int limit;
    limit = MAX_CELLS;
    for (int c = 0; c < channels; c++)
      if (mask[c] && chan_cells[c] < limit)
        limit = chan_cells[c];
    for (int n = 1; n < limit; n++) begin
      good = 1'b1;
      dividing = 1'b0;
      for (int c = 0; c < channels && good; c++) begin
        if (!mask[c])
          continue;
        size = block_size[c];
        rows = int'(shadow[CH_BASE + 8 * c + CH_NR]);
        frames = int'(shadow[CH_BASE + 8 * c + CH_PI]) + 1;
        b = n / size;
        r = n % size;
        if (b < 1 || r < 48 || r > size - 48 || r % rows < 12 || r % rows > rows - 20)
          good = 1'b0;
        if (last_frame && r < ((frames - 1) * size + frames - 1) / frames + 16)
          good = 1'b0;
        if ((b + 2) * size > chan_cells[c])
          good = 1'b0;
        past = r - (((r * frames) / size) * size + frames - 1) / frames;
        if (r * frames >= size && past == 6)
          dividing = 1'b1;
      end
      if (good && (dividing || !in_division))
        return n;
    end
    return -1;
  endfunction

  // the most channels, then the earliest cell count
  task automatic choose_reset_point(input bit last_frame, input bit in_division, output int mask, output int n);
    int found;
    n = -1;
    mask = 0;
    for (int want = channels; want >= 2 && n < 0; want--) begin
      for (int m = 1; m < (1 << channels); m++) begin
        if ($countones(m) != want)
          continue;
        found = reset_point(last_frame, in_division, m);
        if (found >= 0 && (n < 0 || found < n)) begin
          n = found;
          mask = m;
        end
      end
    end
    if (n < 0)
      error($sformatf("case %s: no cell count suits a reset in mid-block", case_name));
  endtask

  // every channel of the mask stops after its cutoff cells; the others stay disabled and their cells are sent
  // as they come, to keep the pace of the file
  task automatic trim_stream(input int mask, input int cutoff [0:3]);
    int c;
    int last;
    last = 0;
    play_length = 0;
    for (int i = 0; i < core_length; i++) begin
      c = int'(core_mem[i][5:4]);
      if (mask[c] && chan_index[i] < cutoff[c]) begin
        play_list[play_length] = i;
        last = play_length + 1;
      end else if (mask[c]) begin
        play_list[play_length] = -1;
      end else begin
        play_list[play_length] = i;
      end
      play_length++;
    end
    play_length = last;
    for (c = 0; c < 4; c++)
      expect_length[c] = mask[c] ? cutoff[c] : 0;
    direct_play = 1'b0;
    only_core = 1'b0;
    only_enh = 1'b0;
    play_position = 0;
  endtask

  task automatic stream_for_reset(input bit last_frame, input bit in_division, output int n, output int mask);
    int cutoff [0:3];
    choose_reset_point(last_frame, in_division, mask, n);
    for (int c = 0; c < 4; c++)
      cutoff[c] = (c < channels && block_size[c] > 0) ? (n / block_size[c] + 2) * block_size[c] : 0;
    reg_write(CH_EN, 16'(mask));
    trim_stream(mask, cutoff);
    expect_case();
    note($sformatf("reset at cell %0d of channels %b, %0d cells sent", n, 4'(mask), play_length));
  endtask

  // the list position at which the first channel reaches cell n
  function automatic int position_of_cell(input int n);
    for (int k = 0; k < play_length; k++)
      if (play_list[k] >= 0 && chan_index[play_list[k]] >= n)
        return k;
    return play_length;
  endfunction

  // the rest of every channel's current block is not sent, and its output is not expected; its slots stay
  // empty, so that no channel runs above its share of the input
  task automatic drop_to_next_block();
    int resume [0:3];
    int index;
    int c;
    for (int k = 0; k < 4; k++)
      resume[k] = -1;
    for (int k = play_position; k < play_length; k++) begin
      index = play_list[k];
      if (index < 0)
        continue;
      c = int'(core_mem[index][5:4]);
      if (resume[c] < 0)
        resume[c] = (chan_index[index] / block_size[c] + 1) * block_size[c];
      if (chan_index[index] < resume[c])
        play_list[k] = -1;
    end
    for (int k = 0; k < channels; k++) begin
      if (resume[k] >= 0) begin
        skip_from[k] = resume[k] - block_size[k];
        skip_to[k] = resume[k];
      end
    end
  endtask

  task automatic soft_reset_in_block(input bit input_path, input int n);
    int      lead;
    int      target;
    realtime written;
    lead = int'(1250.0 / (core_period_ns * channels));
    target = position_of_cell(n - lead);
    while (play_position < target)
      @(posedge rx_clk_drive);
    fork
      reg_write(CTRL, input_path ? 16'h0001 : 16'h0002);
      begin
        @(spi_bit23);
        written = $realtime;
        filler_left = 64;
        if (input_path) begin
          drop_to_next_block();
        end else begin
          play_position = 0;
          quiet_from = written + 8 * core_period_ns;
          quiet_until = written + 18 * core_period_ns;
          wait_core_cycles(8);
          for (int c = 0; c < 4; c++) begin
            expect_pointer[c] = 0;
            skip_from[c] = -1;
          end
        end
      end
    join
    if (input_path)
      note($sformatf("input-path reset at cell %0d", n));
    else
      note($sformatf("datapath reset at cell %0d", n));
    if (!input_path) begin
      spi_read_expect_busy_low();
    end
    reg_expect(CTRL, 16'h0000, "CTRL after the soft reset");
  endtask

  task automatic spi_read_expect_busy_low();
    logic [15:0] data;
    spi_read(STATUS, data);
    if (data[3:0] != 0)
      error($sformatf("STATUS.BUSY 0x%0h right after the datapath reset", data[3:0]));
  endtask

  task automatic setup_case(input string name, input bit reset_first);
    load_case(name);
    if (reset_first)
      chip_reset(100.0);
    read_identity();
    play_setup(-1, 16'hFFFF);
    reg_check_shadow({name, " setup"});
    set_block_sizes();
  endtask

  // one FEC-start pair sent at each input cycle after an input-path reset is written: cells sampled while
  // it is active are dropped (the aligner stays in hunt), later ones lock it
  task automatic sweep_input_reset();
    logic [15:0] data;
    realtime     written;
    realtime     sampled;
    real         offset;
    bit          accepted;
    bit          seen_accept;
    reg_write(CH_EN, 16'h0000);
    source_stop();
    seen_accept = 1'b0;
    for (int k = 0; k <= 40; k++) begin
      fork
        reg_write(CTRL, 16'h0001);
        begin
          @(spi_bit23);
          written = $realtime;
          wait_rx_edges(k);
          #1.0;
          single_core = {1'b1, 2'd0, 4'($urandom)};
          single_enh = {1'b1, 2'd0, 8'($urandom)};
          single_pending = 1'b1;
          wait_rx_edges(2);
          sampled = $realtime;
        end
      join
      wait_core_cycles(60);
      spi_read(STATUS, data);
      accepted = data[8];
      offset = (sampled - written) / core_period_ns;
      if (offset >= 8.0 && offset <= 17.0 && accepted)
        error($sformatf("input-path reset: a cell sampled %0.1f core cycles after the write was taken", offset));
      if (offset >= 28.0 + 30.0 / core_period_ns && !accepted)
        error($sformatf("input-path reset: a cell sampled %0.1f core cycles after the write was dropped", offset));
      if (offset > 17.0 && seen_accept && !accepted)
        error($sformatf("input-path reset: a cell at %0.1f core cycles dropped after an earlier one was taken",
                        offset));
      if (offset > 17.0 && accepted && !seen_accept)
        note($sformatf("input-path reset: first cell taken at %0.1f core cycles after the write", offset));
      if (offset > 17.0 && accepted)
        seen_accept = 1'b1;
    end
    expect_irq_status(0, "input-path reset sweep");
    reg_write(CTRL, 16'h0001);
    reg_write(CH_EN, shadow_enable_all());
  endtask

  function automatic logic [15:0] shadow_enable_all();
    return 16'((1 << channels) - 1);
  endfunction

  // one block of the smallest channel sent from a swept cycle after a datapath reset is written: its first
  // cell starts the channel only once the reset is over, and then the whole block comes out as expected
  task automatic sweep_datapath_reset();
    int      smallest;
    int      count;
    realtime written;
    real     offset;
    bit      accepted;
    bit      seen_accept;
    smallest = 0;
    for (int c = 1; c < channels; c++)
      if (block_size[c] < block_size[smallest])
        smallest = c;
    play_length = 0;
    count = 0;
    for (int i = 0; i < core_length && count < block_size[smallest]; i++) begin
      if (int'(core_mem[i][5:4]) == smallest) begin
        play_list[play_length] = i;
        play_length++;
        for (int k = 1; k < channels; k++) begin
          play_list[play_length] = -1;
          play_length++;
        end
        count++;
      end
    end
    direct_play = 1'b0;
    only_core = 1'b0;
    only_enh = 1'b0;
    source_stop();
    play_position = play_length;
    seen_accept = 1'b0;
    for (int k = 0; k <= 30; k++) begin
      expect_case();
      for (int c = 0; c < channels; c++)
        if (c != smallest)
          expect_pointer[c] = expect_length[c];
      fork
        reg_write(CTRL, 16'h0002);
        begin
          @(spi_bit23);
          written = $realtime;
          wait_rx_edges(k);
          #1.0;
          credit_ps = core_period_ps;
          play_position = 0;
          source_mode = SOURCE_PACED;
          wait_rx_edges(2);
          offset = ($realtime - written) / core_period_ns;
        end
      join
      while (!source_done())
      @(posedge rx_clk_drive);
      wait_core_cycles(block_size[smallest] * channels + 200);
      source_stop();
      accepted = expect_pointer[smallest] == block_size[smallest];
      if (expect_pointer[smallest] != 0 && !accepted)
        error($sformatf("datapath reset: %0d cells of a %0d-cell block came out", expect_pointer[smallest],
                        block_size[smallest]));
      if (offset >= 6.0 && offset <= 10.0 && accepted)
        error($sformatf("datapath reset: a block started %0.1f core cycles after the write", offset));
      if (offset >= 26.0 && !accepted)
        error($sformatf("datapath reset: a block starting %0.1f core cycles after the write was lost", offset));
      if (offset > 10.0 && seen_accept && !accepted)
        error($sformatf("datapath reset: a block at %0.1f core cycles lost after an earlier one was taken",
                        offset));
      if (offset > 10.0 && accepted && !seen_accept)
        note($sformatf("datapath reset: first block taken at %0.1f core cycles after the write", offset));
      if (offset > 10.0 && accepted)
        seen_accept = 1'b1;
    end
    expect_irq_status(0, "datapath reset sweep");
  endtask

  // Fill marks across soft resets in mid-traffic. Both layers burst in hunt, and an input-path reset lands
  // with about RESET_WORDS words written to each FIFO. Its pointer clear reads as a fill of about that many
  // words for a cycle, which the marks must not take.
  task automatic marks_in_soft_resets();
    localparam int BURST = 600;
    localparam int RESET_WORDS = 467;
    localparam int HELD = 200;
    int lead;
    int launched;
    int enh_value;

    // empty FIFOs, pointers at 0 and the aligner in hunt
    reg_write(CH_EN, 16'h0000);
    reg_write(CTRL, 16'h0001);
    wait_core_cycles(40);
    write_mark(0, 16'h0000, 0, "FIFOs cleared");
    write_mark(1, 16'hFFFF, 0, "FIFOs cleared");

    // The reset starts 3 to 5 core cycles after bit 23, and a cell is written two input cycles after its
    // launch.
    lead = int'((spi_lead_ns + 46.0 * spi_half_ns) * 1000.0) / RX_PERIOD_PS;
    fork
      send_cells(BURST, 1'b0, 1'b1, 1'b1, SOURCE_FULL);
      begin
        wait_rx_edges(1);
        while (core_position < RESET_WORDS - lead - 2)
          @(posedge rx_clk_drive);
        fork
          reg_write(CTRL, 16'h0001);
          begin
            @(spi_bit23);
            launched = core_position;
          end
        join
      end
    join
    wait_core_cycles(20);
    note($sformatf("input-path reset with %0d to %0d words written to each FIFO", launched, launched + 4));
    check_marks("input-path reset in a burst", burst_low(launched), burst_high(launched + 4),
                burst_low(launched), burst_high(launched + 4));
    enh_value = mark_seen[1];

    // the core FIFO held across a datapath reset in mid-burst keeps its words, and its mark goes on
    fork
      send_cells(HELD, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
      begin
        wait_rx_edges(1);
        while (core_position < 20)
          @(posedge rx_clk_drive);
        reg_write(CTRL, 16'h0002);
      end
    join
    check_marks("datapath reset with the core FIFO filling", HELD - OUTPUT_WORDS, HELD - OUTPUT_WORDS,
                enh_value, enh_value);

    // an input-path reset with the core FIFO held: both marks stay
    reg_write(CTRL, 16'h0001);
    wait_core_cycles(40);
    check_marks("input-path reset with the core FIFO held", HELD - OUTPUT_WORDS, HELD - OUTPUT_WORDS,
                enh_value, enh_value);
    expect_irq_status(0, "fill marks in soft resets");
  endtask

  // Datapath reset across the end of a read-out while the next block's last pair is held. Channel 0 alone, two
  // blocks of S = 240 sent back to back at one cell per core cycle, and CTRL.SRST_DP written with bit 23 from
  // 22 core cycles before to 3 after the first block's last cell at the pins, one reset per pass. Whatever the
  // reset meets, the cells before it are the blocks' cells in order, the bus is quiet after it, and the next
  // blocks come out whole.
  localparam int SWEEP_DP_FIRST = -22;
  localparam int SWEEP_DP_LAST = 3;

  task automatic datapath_reset_at_read_end();
    int      rows [0:3];
    int      columns [0:3];
    int      strides [0:3];
    int      first [0:3];
    int      size;
    int      out_before;
    realtime first_out;
    realtime last_out;
    realtime written;
    realtime deadline;
    chip_reset(100.0);
    read_identity();
    rows = '{48, 64, 64, 64};
    columns = '{5, 1, 1, 1};
    strides = '{5, 1, 1, 1};
    first = '{0, 0, 0, 0};
    synth_geometries(rows, columns, strides);
    synth_registers(4, 1'b0);
    synth_rounds(1, 2 * 240, 1, 1, 1'b0, 4, 1'b0, first, 1'b0);
    synth_expect(1);
    size = block_size[0];
    reg_write(CH_EN, 16'h0001);
    irq_watch = 1'b1;
    for (int offset = SWEEP_DP_FIRST; offset <= SWEEP_DP_LAST; offset++) begin
      expect_case();
      play_all_cells(SOURCE_PACED);

      // the last cell of the first block is due (S - 1) slot periods after its first
      deadline = $realtime + 4 * size * core_period_ns;
      while (expect_pointer[0] == 0 && $realtime < deadline)
        @(posedge core_clk_drive);
      if (expect_pointer[0] == 0) begin
        error($sformatf("datapath reset sweep, pass %0d: no cell of the block after the previous reset came out", offset));
        break;
      end
      first_out = $realtime;
      last_out = first_out + (size - 1) * channels * core_period_ns;
      #(last_out + offset * core_period_ns - (spi_lead_ns + 46.0 * spi_half_ns) - $realtime);
      fork
        reg_write(CTRL, 16'h0002);
        begin
          @(spi_bit23);
          written = $realtime;
          out_before = expect_pointer[0];
          note($sformatf("datapath reset with bit 23 at %0.1f core cycles from the first block's last cell, %0d cells out",
                         (written - last_out) / core_period_ns, out_before));
          quiet_from = written + 8 * core_period_ns;
          quiet_until = written + 18 * core_period_ns;
          wait_core_cycles(8);
          expect_pointer[0] = expect_length[0];
        end
      join
      if (written < last_out + (offset - 1) * core_period_ns || written > last_out + (offset + 1) * core_period_ns)
        error($sformatf("datapath reset sweep, pass %0d: bench timing off", offset));
      if (written > last_out + core_period_ns && out_before < size)
        error($sformatf("datapath reset sweep, pass %0d: %0d cells of the %0d-cell block out before the reset, which came after its last cell was due",
                        offset, out_before, size));
      spi_read_expect_busy_low();
      source_stop();
    end

    // the next two blocks whole
    expect_case();
    play_all_cells(SOURCE_PACED);
    wait_case_out("blocks after the datapath reset sweep");
    irq_watch = 1'b0;
    check_status_end("blocks after the datapath reset sweep", 0, 1'b1);
  endtask

  task automatic test_reset_soft();
    int n;
    int mask;

    // input-path reset in mid-block: the rest of each block is skipped and the stream resumes at the next
    setup_case(reset_case, 1'b1);
    irq_watch = 1'b1;
    stream_for_reset(1'b1, 1'b0, n, mask);
    source_mode = SOURCE_PACED;
    soft_reset_in_block(1'b1, n);
    wait_case_out("input-path reset");
    check_status_end("input-path reset", 0, 1'b1);
    check_marks("input-path reset in mid-block", 1, FIFO_WORDS, 1, FIFO_WORDS);

    // datapath reset while idle, then in mid-block during a read-out and a seed division: the stream restarts
    reg_write(CTRL, 16'h0002);
    wait_core_cycles(40);
    stream_for_reset(1'b0, 1'b1, n, mask);
    source_mode = SOURCE_PACED;
    soft_reset_in_block(1'b0, n);
    wait_case_out("datapath reset");
    check_status_end("datapath reset", 0, 1'b1);
    irq_watch = 1'b0;
    marks_in_soft_resets();

    // each cycle around the end of each soft reset, on a case with a 64-cell block
    setup_case("max_geometry", 1'b1);
    sweep_input_reset();
    sweep_datapath_reset();
    datapath_reset_at_read_end();
  endtask

  // chip reset
  task automatic release_and_first_access(input bit send_pair, input logic [6:0] address,
                                          input logic [15:0] data);
    rst_n_drive = 1'b1;
    fork
      begin
        #100.0;
        reg_write(address, data);
      end
      if (send_pair) begin
        wait_rx_edges(1);
        #1.0;
        single_core = {1'b1, 2'd0, 4'($urandom)};
        single_enh = {1'b1, 2'd0, 8'($urandom)};
        single_pending = 1'b1;
      end
    join
  endtask

  task automatic test_reset_chip();
    int          n;
    int          mask;
    int          target;
    logic [15:0] data;

    // rst_n at its minimum length in mid-block, with cells arriving throughout
    setup_case(reset_case, 1'b1);
    irq_watch = 1'b1;
    stream_for_reset(1'b0, 1'b0, n, mask);
    source_mode = SOURCE_PACED;
    target = position_of_cell(n);
    while (play_position < target)
      @(posedge rx_clk_drive);
    filler_left = 1000000;
    rst_n_drive = 1'b0;
    for (int c = 0; c < 4; c++)
      expect_pointer[c] = 0;
    #100.0;
    shadow_reset();
    fork
      begin
        rst_n_drive = 1'b1;
        #100.0;
        play_setup(-1, 16'(mask));
      end
      begin
        wait_rx_edges(1);
        #1.0;
        single_core = {1'b1, 2'd0, 4'($urandom)};
        single_enh = {1'b1, 2'd0, 8'($urandom)};
        single_pending = 1'b1;
      end
    join
    note($sformatf("chip reset at cell %0d of each channel", n));
    reg_check_shadow("setup after the chip reset");
    spi_read(STATUS, data);
    if (!data[8])
      error("a cell sampled at the third rx_clk edge after rst_n rose was not taken");
    play_position = 0;
    filler_left = 0;
    wait_case_out("chip reset");
    check_status_end("chip reset", 0, 1'b1);
    irq_watch = 1'b0;

    sweep_chip_reset();
    chip_reset_in_soft_resets();
    all_resets_from_random_state();
    marks_in_chip_reset();
  endtask

  // Both marks raised to known values, the core FIFO's by cells held in it and the enhanced FIFO's by the
  // cells left over once the pairs are gone, then rst_n alone clears them.
  task automatic marks_in_chip_reset();
    localparam int CORE_CELLS = 103;
    localparam int ENH_LEFT = 40;
    reg_write(CH_EN, 16'h0000);
    write_mark(0, 16'h1234, 0, "after the case");
    write_mark(1, 16'h4321, 0, "after the case");
    send_cells(CORE_CELLS, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
    send_cells(CORE_CELLS + ENH_LEFT, 1'b1, 1'b0, 1'b1, SOURCE_FULL);
    check_marks("before rst_n", CORE_CELLS - OUTPUT_WORDS, CORE_CELLS - OUTPUT_WORDS, ENH_LEFT - OUTPUT_WORDS,
                ENH_LEFT - OUTPUT_WORDS);
    chip_reset(100.0);
    check_marks("after rst_n", 0, 0, 0, 0);
  endtask

  // rst_n while both soft resets are counting: they end with it, and a pair and a write right after the
  // chip reset are taken
  task automatic chip_reset_in_soft_resets();
    logic [15:0] data;
    for (int k = 0; k < 3; k++) begin
      fork
        reg_write(CTRL, 16'h0003);
        begin
          @(spi_bit23);
          wait_core_cycles(6 + 5 * k);
          rst_n_drive = 1'b0;
          #100.0;
          source_stop();
          shadow_reset();
          release_and_first_access(1'b1, QAM_OUTER, 16'h0300 + 16'(k));
        end
      join
      reg_expect(CTRL, 16'h0000, $sformatf("chip reset in the soft resets, %0d", k));
      reg_expect(QAM_OUTER, 16'h0300 + 16'(k), $sformatf("chip reset in the soft resets, %0d, first write", k));
      spi_read(STATUS, data);
      if (!data[8])
        error($sformatf("chip reset in the soft resets, %0d: the first pair after rst_n was not taken", k));
      reg_expect(IRQ_STATUS, 16'h0000, $sformatf("chip reset in the soft resets, %0d", k));
    end
  endtask

  // rst_n asserted in each cycle of an SPI write's crossing and of FIFO traffic, and released at a sweeping
  // phase; afterwards nothing of either survives, and the first accesses are taken
  task automatic sweep_chip_reset();
    logic [15:0] data;
    for (int k = 0; k < 16; k++) begin
      make_cells(400, 1'b1, 0);
      direct_play = 1'b1;
      only_core = 1'b0;
      only_enh = 1'b0;
      core_position = 0;
      enh_position = 0;
      enh_delay = 0;
      source_mode = SOURCE_FULL;
      fork
        spi_write(QPSK_LEVEL, 16'h1230 + 16'(k));
        begin
          @(spi_bit23);
          #(1.0 + k * 3.3);
          rst_n_drive = 1'b0;
          #(100.0 + k * 0.7);
          source_stop();
          shadow_reset();
          release_and_first_access(k % 2 == 1, QAM_INNER, 16'h0100 + 16'(k));
        end
      join
      reg_expect(QPSK_LEVEL, 16'h0000, $sformatf("chip reset sweep %0d, write in flight", k));
      reg_expect(QAM_INNER, 16'h0100 + 16'(k), $sformatf("chip reset sweep %0d, first write", k));
      spi_read(STATUS, data);
      if (data[8] != (k % 2 == 1))
        error($sformatf("chip reset sweep %0d: STATUS.LOCKED %0b, expected %0b", k, data[8], k % 2 == 1));
      reg_expect(IRQ_STATUS, 16'h0000, $sformatf("chip reset sweep %0d", k));
      if (irq !== 1'b0)
        error($sformatf("chip reset sweep %0d: irq high", k));
    end
  endtask

  task automatic scramble();
    logic [6:0] address;
    expect_none();
    make_cells(600, 1'b0, 0);
    for (int i = 0; i < 600; i++) begin
      core_mem[i] = {1'b0, 7'($urandom)};
      enh_mem[i] = {1'b0, 11'($urandom)};
      if ($urandom_range(0, 7) != 0) begin
        enh_mem[i][9:8] = core_mem[i][5:4];
        enh_mem[i][10] = core_mem[i][6];
      end
    end
    direct_play = 1'b1;
    only_core = 1'b0;
    only_enh = 1'b0;
    core_position = 0;
    enh_position = 0;
    enh_delay = 0;
    source_mode = SOURCE_BURSTS;
    for (int n = 0; n < 24; n++) begin
      address = 7'($urandom_range(3, 47));
      if (address == CTRL || address == STATUS)
        address = CH_EN;
      reg_write(address, 16'($urandom));
    end
    source_mode = SOURCE_FULL;
    wait_rx_edges(100);
  endtask

  task automatic all_resets_from_random_state();
    int          cutoff [0:3];
    int          value;
    scramble();
    fork
      reg_write(CTRL, 16'h0003);
      begin
        @(spi_bit23);
        wait_core_cycles(5);
        rst_n_drive = 1'b0;
        #100.0;
        source_stop();
        rst_n_drive = 1'b1;
        shadow_reset();
      end
    join
    #100.0;
    for (int a = 0; a < 48; a++) begin
      if (a == ID)
        reg_expect(7'(a), ID_VALUE, "after every reset");
      else if (a == CONFIG)
        reg_expect(7'(a), 16'(channels), "after every reset");
      else if (a == FILL_MAX_CORE || a == FILL_MAX_ENH)
        mark_expect((a == FILL_MAX_ENH) ? 1 : 0, "after every reset", value);
      else
        reg_expect(7'(a), 16'h0000, "after every reset");
    end
    if (irq !== 1'b0)
      error("irq high after every reset");
    setup_case(reset_case, 1'b0);
    for (int c = 0; c < 4; c++)
      cutoff[c] = 2 * block_size[c];
    trim_stream(16'((1 << channels) - 1), cutoff);
    expect_case();
    irq_watch = 1'b1;
    source_mode = SOURCE_PACED;
    wait_case_out("after every reset");
    irq_watch = 1'b0;
    check_status_end("after every reset", 0, 1'b1);
  endtask

  // Test mode with scan_en low: every register runs on core_clk, including the input registers, so the
  // case is played on core_clk with rx_clk stopped. The mux changes while both clocks are low.
  task automatic enter_test_mode();
    spi_mosi_drive = 1'b1;
    rx_clock_on = 1'b0;
    #10.0;
    @(negedge core_clk_drive);
    #1.0;
    test_mode_drive = 1'b1;
  endtask

  task automatic leave_test_mode();
    @(negedge core_clk_drive);
    #1.0;
    test_mode_drive = 1'b0;
    rx_clock_on = 1'b1;
  endtask

  task automatic test_test_mode();
    load_case("columns");
    chip_reset(100.0);
    read_identity();
    play_setup(-1, 16'hFFFF);
    set_block_sizes();
    expect_case();
    irq_watch = 1'b1;
    enter_test_mode();
    play_all_cells(SOURCE_PACED);
    wait_case_out("columns in test mode");
    leave_test_mode();
    irq_watch = 1'b0;
    check_status_end("columns in test mode", 0, 1'b1);
  endtask

  // SPI
  task automatic short_write(input int bits, input logic [6:0] address, input logic [15:0] data);
    logic [31:0] miso_bits;
    spi_frame(bits, {1'b0, address, data, 8'($urandom)}, 32, miso_bits);
  endtask

  task automatic test_spi();
    logic [31:0] miso_bits;

    // a frame while rst_n is low is ignored; the first frame 100 ns after it rises is taken
    rst_n_drive = 1'b0;
    #50.0;
    monitor_on = 1'b1;
    spi_write(QPSK_LEVEL, 16'h1111);
    rst_n_drive = 1'b1;
    shadow_reset();
    #100.0;
    reg_write(QAM_INNER, 16'h2222);
    read_identity();
    reg_expect(QPSK_LEVEL, 16'h0000, "frame while rst_n was low");
    reg_expect(QAM_INNER, 16'h2222, "first frame after rst_n");

    // back-to-back writes at the minimum spacing, read back
    reg_write(QPSK_LEVEL, 16'h1234);
    reg_write(QAM_INNER, 16'h0567);
    reg_write(QAM_OUTER, 16'hFABC);
    reg_write(IRQ_ENABLE, 16'h0005);
    reg_write(TBL_ADDR, 16'h0010);
    reg_write(TBL_I, 16'hBEEF);
    reg_write(TBL_Q, 16'hCAFE);
    reg_write(TBL_Q, 16'h1357);
    reg_write(CH_BASE + CH_GAIN, 16'hA5A5);
    reg_write(CH_BASE + 8 + CH_ALPHA, 16'h5A5A);
    for (int v = 1; v <= 3; v++)
      reg_write(CH_BASE + 8 * (channels - 1) + CH_SEED, 16'(v * 16'h1111));
    reg_check_shadow("back-to-back writes");

    // a write followed at once by a read of the same register
    reg_write(QPSK_LEVEL, 16'h0ACE);
    reg_expect(QPSK_LEVEL, 16'h0ACE, "read right after a write");

    // frames cut short write nothing
    for (int bits = 0; bits <= 23; bits++) begin
      if (bits == 2 || (bits > 8 && bits < 15) || (bits > 16 && bits < 22))
        continue;
      short_write(bits, QPSK_LEVEL, 16'h7FFF);
    end
    reg_expect(QPSK_LEVEL, 16'h0ACE, "frames cut short");

    // bits after bit 23 are ignored
    spi_frame(32, {1'b0, QAM_INNER, 16'h0123, 8'hFF}, 32, miso_bits);
    shadow[QAM_INNER] = 16'h0123;
    reg_expect(QAM_INNER, 16'h0123, "frame longer than 24 bits");

    // a read cut short in its data bits, then a whole one
    spi_frame(20, {1'b1, QAM_OUTER, 24'($urandom)}, 16, miso_bits);
    reg_expect(QAM_OUTER, 16'h7ABC, "read after a cut-short read");

    // the latest MOSI change and a slower clock
    spi_mosi_ns = 22.5;
    reg_write(QAM_OUTER, 16'h0F0F);
    reg_expect(QAM_OUTER, 16'h0F0F, "MOSI at 22.5 ns");
    spi_half_ns = 40.0;
    spi_mosi_ns = 30.0;
    spi_lag_ns = 40.0;
    reg_write(QAM_OUTER, 16'h70F0);
    reg_expect(QAM_OUTER, 16'h70F0, "80 ns clock");
    spi_half_ns = 25.0;
    spi_mosi_ns = 10.0;
    spi_lag_ns = 25.0;

    // geometry while enabled is rejected; another channel's, and a gain, are taken
    reg_write(IRQ_ENABLE, 16'h0007);
    reg_write(CH_BASE + CH_NR, 16'd64);
    reg_write(CH_EN, 16'h0001);
    reg_write(CH_BASE + CH_NR, 16'd100);
    reg_write(CH_BASE + 8 + CH_NR, 16'd200);
    reg_write(CH_BASE + CH_GAIN, 16'h1234);
    reg_expect(CH_BASE + CH_NR, 16'd64, "geometry write while enabled");
    reg_expect(CH_BASE + 8 + CH_NR, 16'd200, "geometry write to a disabled channel");
    reg_expect(CH_BASE + CH_GAIN, 16'h1234, "gain write while enabled");
    expect_irq_status(CFG_REJECT, "geometry write while enabled, masked");
    reg_write(IRQ_ENABLE, 16'h0008);
    expect_irq_status(CFG_REJECT, "geometry write while enabled");
    if (irq !== 1'b1)
      error("irq low with CFG_REJECT set and enabled");
    reg_write(IRQ_STATUS, 16'(CFG_REJECT));
    expect_irq_status(0, "CFG_REJECT cleared");
    reg_write(CH_EN, 16'h0000);
    reg_write(CH_BASE + CH_NR, 16'd100);
    reg_expect(CH_BASE + CH_NR, 16'd100, "geometry write after disable");
    expect_irq_status(0, "geometry write after disable");
    reg_check_shadow("end of the SPI run");
  endtask

  // every register: reset values, writable bits, unused bits and addresses
  task automatic check_all_registers(input string what, input int last);
    int value;
    for (int a = 0; a <= last; a++) begin
      if (a == ID)
        reg_expect(7'(a), ID_VALUE, what);
      else if (a == CONFIG)
        reg_expect(7'(a), 16'(channels), what);
      else if (a == CTRL || a == STATUS || a == IRQ_STATUS)
        reg_expect(7'(a), 16'h0000, what);
      else if (a == FILL_MAX_CORE || a == FILL_MAX_ENH)
        mark_expect((a == FILL_MAX_ENH) ? 1 : 0, what, value);
      else
        reg_expect(7'(a), shadow[a], what);
    end
  endtask

  task automatic write_every_register(input logic [15:0] pattern, input int last);
    for (int a = 0; a <= last; a++) begin
      if (a == CTRL || a == CH_EN || a == TBL_Q)
        continue;
      reg_write(7'(a), pattern);
    end
    reg_write(TBL_Q, pattern);
  endtask

  // FIFO fills before each sweep, whose writes load the marks with them
  task automatic fills_for_sweep(input int step);
    localparam int FIRST = 100;
    localparam int SECOND = 40;
    localparam int RISING = 200;
    logic [15:0] data;
    int          position;
    int          low;
    int          high;
    int          value;
    case (step)
      // core FIFO held by the aligner
      0: begin
        send_cells(FIRST, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
        check_marks("core FIFO held", FIRST - OUTPUT_WORDS, FIRST - OUTPUT_WORDS, 0, 0);
      end

      // enhanced burst paired with the held cells, which empties both FIFOs
      1: begin
        send_cells(FIRST, 1'b1, 1'b0, 1'b1, SOURCE_FULL);
        wait_core_cycles(20);
        check_marks("enhanced burst against the held core FIFO", FIRST - OUTPUT_WORDS, FIRST - OUTPUT_WORDS,
                    burst_low(FIRST), burst_high(FIRST));

        // the pairs locked the aligner, which the sweep expects in hunt
        reg_write(CTRL, 16'h0001);
        wait_core_cycles(40);
        check_marks("input-path reset after the pairs", FIRST - OUTPUT_WORDS, FIRST - OUTPUT_WORDS, mark_seen[1],
                    mark_seen[1]);
        marks_expected(0, 0, 0, 0);
      end

      // core FIFO held again
      2: begin
        send_cells(SECOND, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
        check_marks("core FIFO held again", SECOND - OUTPUT_WORDS, SECOND - OUTPUT_WORDS, 0, 0);
      end

      // a mark write and a read while the held FIFO takes a cell in every input cycle
      default: begin
        fork
          send_cells(RISING, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
          begin
            wait_rx_edges(1);
            while (core_position < 20)
              @(posedge rx_clk_drive);
            reg_write(FILL_MAX_CORE, 16'hA5A5);
            fork
              spi_read(FILL_MAX_CORE, data);
              begin
                @(spi_bit7);
                position = core_position;
              end
            join
          end
        join

        // A cell is written two input cycles after it is launched, and the snapshot is taken up to 4 core
        // cycles after bit 7, when up to 5 more cells may be in.
        low = SECOND + position - 2 - OUTPUT_WORDS - FILL_LAG;
        high = SECOND + position + 3 - OUTPUT_WORDS;
        value = int'(data);
        if (value < low || value > high)
          error($sformatf("read snapshot of a rising fill: FILL_MAX_CORE 0x%04h, expected %0d to %0d", data, low,
                          high));
        note($sformatf("read snapshot of a rising fill: FILL_MAX_CORE %0d (%0d to %0d)", value, low, high));
        check_marks("mark written while the fill rises", SECOND + RISING - OUTPUT_WORDS,
                    SECOND + RISING - OUTPUT_WORDS, 0, 0);
      end
    endcase
  endtask

  task automatic test_registers();
    logic [15:0] patterns [0:3];
    patterns[0] = 16'hFFFF;
    patterns[1] = 16'hA5A5;
    patterns[2] = 16'h5A5A;
    patterns[3] = 16'h0000;
    chip_reset(100.0);
    read_identity();
    check_all_registers("reset value", 127);
    for (int p = 0; p < 4; p++) begin
      fills_for_sweep(p);
      write_every_register(patterns[p], p == 0 ? 127 : 47);
      check_all_registers($sformatf("pattern %04h", patterns[p]), p == 0 ? 127 : 47);
    end

    // with some channels enabled, their geometry writes are dropped and flagged, the others' are taken
    reg_write(IRQ_ENABLE, 16'h0008);
    reg_write(CH_EN, 16'h0005);
    for (int c = 0; c < channels; c++)
      for (int r = CH_NR; r <= CH_SEED; r++)
        reg_write(CH_BASE + 8 * c + r, 16'h5A5A ^ 16'(c * 8 + r));
    for (int c = 0; c < channels; c++)
      for (int r = CH_MODE; r <= CH_SEED; r++)
        reg_expect(CH_BASE + 8 * c + r, shadow[CH_BASE + 8 * c + r], "geometry with channels 0 and 2 enabled");
    expect_irq_status(CFG_REJECT, "geometry with channels 0 and 2 enabled");
    reg_write(IRQ_STATUS, 16'hFFF7);
    expect_irq_status(CFG_REJECT, "IRQ_STATUS write of 0 to CFG_REJECT");
    reg_write(IRQ_STATUS, 16'(CFG_REJECT));
    expect_irq_status(0, "CFG_REJECT cleared");
    reg_write(CH_EN, 16'h0000);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d errors, %0d SPI frames, %0d cells sent, %0d out (%0d unchecked), %0d tx cycles, %0.1f us",
             test_name, error_count, spi_frames, core_sent, cells_seen[0] + cells_seen[1] + cells_seen[2] +
             cells_seen[3], cells_ignored[0] + cells_ignored[1] + cells_ignored[2] + cells_ignored[3], tx_cycle,
             $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    error_count = 0;
    errors_shown = 0;
    finished = 1'b0;
    channels = 4;
    core_period_ns = 11.428;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 11.428;
    core_period_ps = int'(core_period_ns * 1000.0 + 0.5);
    pace_ps = core_period_ps;
    core_delay = 0;
    core_clock_on = 1'b1;
    reset_case = "pi_2";

    rst_n_drive = 1'b1;
    spi_sclk_drive = 1'b0;
    spi_cs_n_drive = 1'b0;
    spi_mosi_drive = 1'b0;
    test_mode_drive = 1'b0;
    rx_clock_on = 1'b1;
    rxc_valid_drive = 1'b0;
    rxe_valid_drive = 1'b0;
    {rxc_fec_start_drive, rxc_tag_drive, rxc_label_drive} = 7'd0;
    {rxe_fec_start_drive, rxe_tag_drive, rxe_label_drive} = 11'd0;
    spi_half_ns = 25.0;
    spi_lead_ns = 25.0;
    spi_lag_ns = 25.0;
    spi_gap_ns = 50.0;
    spi_mosi_ns = 10.0;
    spi_frames = 0;
    source_mode = SOURCE_IDLE;
    direct_play = 1'b0;
    play_length = 0;
    play_position = 0;
    filler_left = 0;
    filler_tag = 0;
    credit_ps = 0;
    burst_left = 0;
    core_sent = 0;
    single_pending = 1'b0;
    seen_ready = 1'b0;
    tx_cycle = 0;
    monitor_on = 1'b0;
    tag_locked = 1'b0;
    slots_known = 1'b0;
    reset_released = 0.0;
    quiet_from = 0.0;
    quiet_until = 0.0;
    irq_watch = 1'b0;
    changed_count = 0;
    expect_none();
    shadow_reset();
    for (int c = 0; c < 4; c++) begin
      cells_seen[c] = 0;
      cells_ignored[c] = 0;
      block_size[c] = 0;
    end

    note($sformatf("test %s, core period %0.3f ns", test_name, core_period_ns));

    // rst_n starts high and spi_cs_n low for a few cycles of every clock, so that the first reset pulse and
    // the first rise of spi_cs_n reach every asynchronous reset as an edge, whatever state the simulation
    // starts in
    #10.0;
    spi_cs_n_drive = 1'b1;
    #50.0;
    case (test_name)
      "workload": test_workload();
      "max_geometry": test_max_geometry();
      "frames": test_frames();
      "align": test_align();
      "overflow": test_overflow();
      "hold": test_hold();
      "full_rate": test_full_rate();
      "table": test_table();
      "reset_soft": test_reset_soft();
      "reset_chip": test_reset_chip();
      "spi": test_spi();
      "registers": test_registers();
      "test_mode": test_test_mode();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog, in simulated time: at least 1.2 times what each run needs
  initial begin
    #1.0;
    case (test_name)
      "spi": watchdog_ns = 0.5e6;
      "overflow", "test_mode": watchdog_ns = 1.5e6;
      "align", "registers", "max_geometry", "reset_soft", "reset_chip": watchdog_ns = 3.0e6;
      default: watchdog_ns = 4.0e6;
    endcase
    #(watchdog_ns);
    error($sformatf("watchdog: the run is still going at %0.1f us", $realtime / 1000.0));
    finish_run();
  end

endmodule
