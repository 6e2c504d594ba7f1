Kholm-TI interface
==================

Kholm-TI takes two input buses from the BICM encoder on its north side and drives one output bus to
the OFDM modulator on its south and west sides. The core clock, the reset, the SPI port for the
registers, the interrupt and the test pins are on the east side. Function and numeric formats are
in the specification (Kholm-TI specification). Every time below is given at the pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - side
     - clock
     - function
   * - ``rx_clk``
     - in
     - north
     -
     - input bus clock, 100 MHz
   * - ``rxc_label[3:0]``
     - in
     - north
     - ``rx_clk``
     - core-layer constellation label
   * - ``rxc_tag[1:0]``
     - in
     - north
     - ``rx_clk``
     - core-layer channel
   * - ``rxc_valid``
     - in
     - north
     - ``rx_clk``
     - core-layer cell present
   * - ``rxc_fec_start``
     - in
     - north
     - ``rx_clk``
     - first cell of an FEC block
   * - ``rxe_label[7:0]``
     - in
     - north
     - ``rx_clk``
     - enhanced-layer label, and scan inputs while ``test_mode`` is high
   * - ``rxe_tag[1:0]``, ``rxe_valid``, ``rxe_fec_start``
     - in
     - north
     - ``rx_clk``
     - as for the core layer
   * - ``tx_clk``
     - out
     - south
     -
     - forwarded core clock
   * - ``txd_i[13:0]``, ``txd_q[13:0]``
     - out
     - south, west
     - ``tx_clk``
     - output cell, and ``txd_i[7:0]`` are scan outputs while ``test_mode`` is high
   * - ``txd_valid``
     - out
     - south
     - ``tx_clk``
     - output cell present
   * - ``txd_frame_start``
     - out
     - south
     - ``tx_clk``
     - first cell of an output frame
   * - ``txd_tag[1:0]``
     - out
     - south
     - ``tx_clk``
     - channel of the output cell
   * - ``core_clk``
     - in
     - east
     -
     - core clock at 87.5 MHz, scan clock at 25 MHz
   * - ``rst_n``
     - in
     - east
     - async
     - chip reset, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - east
     - ``spi_sclk``
     - SPI
   * - ``spi_miso``
     - out
     - east
     - ``spi_sclk``
     - SPI
   * - ``irq``
     - out
     - east
     - async
     - interrupt, active high
   * - ``scan_en``, ``test_mode``
     - in
     - east
     - static
     - test control, 0 in operation

Input bus
---------

Both layers are sampled on the rising edge of ``rx_clk``. The pins must be stable from 4.5 ns after
one rising edge of ``rx_clk`` at the pins until 1.0 ns after the next. A cell is taken in every cycle
with ``valid`` high. The two layers are independent. Each carries its own cells in channel order,
and the chip pairs the n-th cell of one layer's channel with the n-th of the other's. The core
layer's lead over the enhanced layer at the pins, in cells and negative while the enhanced layer is
ahead, must stay between -120 and +120 and within a range 120 cells wide (for example 0 to 120 or -60
to +60). After a chip reset or an input-path reset the aligner then pairs the layers in step again,
unless a shift of one layer by 1 to 240 cells moves every channel's cells by whole FEC blocks and
keeps the tags in place. Such a shift exists when the channels are sent in a fixed order with equal
``NR`` and N_CH x NR is 240 or less, and the layers may then be paired whole FEC blocks apart, with no
alignment error (Kholm-TI specification, section Layer alignment). Each layer
on its own carries at most one cell per core cycle on average, and at most T + 2 cells in any T core
cycles at the pins. The channels may come in any order, and one channel carries at most
T/N_CH + B cells in any T core cycles, with B = 12 for N_CH = 4 and B = 10 for N_CH = 2. Within these
bounds the chip takes one cell per core cycle on each layer for as long as it comes, and the FIFOs
hold only the input's jitter (Kholm-TI specification, section Layer alignment, Holding the last
cell).

Output bus
----------

Outputs change after the rising edge of ``clk_core`` and are sampled by the receiver on the next
rising edge of ``tx_clk``, with 5.0 ns setup and 1.0 ns hold at the receiver and 10 pF on every pin.

.. list-table::
   :header-rows: 1

   * - cycle with
     - ``txd_valid``
     - ``txd_i``, ``txd_q``
     - ``txd_frame_start``
     - ``txd_tag``
   * - a cell of channel c
     - 1
     - cell
     - 1 on the first cell of each output frame
     - c
   * - no cell
     - 0
     - 0
     - 0
     - slot's channel

SPI
---

The chip is an SPI mode 0 slave (clock idle low). It samples ``spi_mosi`` on the rising edge of
``spi_sclk`` and changes ``spi_miso`` after the rising edge, and the host samples ``spi_miso`` on the
next rising edge. Bits are sent most significant first and numbered from 0 at the first rising edge
after ``spi_cs_n`` falls. ``spi_miso`` is 0 outside the data bits of a read. A frame is laid out
as follows:

.. list-table::
   :header-rows: 1

   * - bits
     - write frame
     - read frame
   * - 0
     - 0
     - 1
   * - 1 to 7
     - address A[6:0]
     - address A[6:0]
   * - 8 to 15
     - data D[15:8]
     - turnaround, ``spi_mosi`` ignored
   * - 16 to 23
     - data D[7:0]
     - read data D[15:8] on ``spi_miso`` (sampled by the host at these edges)
   * - 24 to 31
     -
     - read data D[7:0]

A write takes effect when bit 23 is sampled. A frame that ends earlier writes nothing, and bits after
23 are ignored. A read returns the register as it was between 1 and 4 core cycles after bit 7 was
sampled. The table below gives the SPI timing at the pins.

.. list-table::
   :header-rows: 1

   * - parameter
     - min
     - max
   * - ``spi_sclk`` period
     - 50 ns
     -
   * - ``spi_mosi`` valid after the falling edge
     -
     - 22.5 ns
   * - ``spi_cs_n`` fall to first rising edge
     - 25 ns
     -
   * - last rising edge to ``spi_cs_n`` rise
     - 25 ns
     -
   * - ``spi_cs_n`` high between frames
     - 50 ns
     -
   * - ``spi_miso`` valid after the rising edge
     -
     - 27.5 ns
   * - ``rst_n`` rise to ``spi_cs_n`` fall
     - 100 ns
     -

Registers
---------

Registers are 16 bits wide. Unlisted addresses and unused bits read 0 and ignore writes. With
N_CH = 2 the registers of channels 2 and 3 do not exist. All registers reset to 0 unless stated.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - R
     - 0x4B54
   * - 0x01
     - ``CONFIG``
     - R
     - 2:0 ``N_CH``
   * - 0x02
     - ``CTRL``
     - W, R
     - 0 ``SRST_IN``, 1 ``SRST_DP``. Writing 1 starts that soft reset, and a read gives 1 while
       it is active
   * - 0x03
     - ``CH_EN``
     - RW
     - N_CH-1:0, one enable per channel
   * - 0x04
     - ``STATUS``
     - R
     - N_CH-1:0 ``BUSY`` (a finished block of the channel is being read or waits to be written, or a cell of the channel is on its way from the aligner to the banks), 8 ``LOCKED`` (aligner locked)
   * - 0x05
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0 ``OVF_CORE``, 1 ``OVF_ENH``, 2 ``ALIGN_ERR``, 3 ``CFG_REJECT``
   * - 0x06
     - ``IRQ_ENABLE``
     - RW
     - 3:0, one per ``IRQ_STATUS`` bit
   * - 0x07
     - ``FILL_MAX_CORE``
     - R, a write loads the fill
     - 8:0 largest fill of the core-layer FIFO (section Fill marks)
   * - 0x08
     - ``QPSK_LEVEL``
     - RW
     - 14:0
   * - 0x09
     - ``QAM_INNER``
     - RW
     - 14:0
   * - 0x0A
     - ``QAM_OUTER``
     - RW
     - 14:0
   * - 0x0B
     - ``FILL_MAX_ENH``
     - R, a write loads the fill
     - 8:0 largest fill of the enhanced-layer FIFO (section Fill marks)
   * - 0x0C
     - ``TBL_ADDR``
     - RW
     - 7:0 table address, incremented after each ``TBL_Q`` write
   * - 0x0D
     - ``TBL_I``
     - RW
     - 15:0 staged low half of the table word
   * - 0x0E
     - ``TBL_Q``
     - RW
     - 15:0 high half of the table word. A write stores ``{TBL_Q, TBL_I}`` at ``TBL_ADDR``
   * - 0x10 + 8c
     - ``CH_MODE``
     - RW
     - 0 ``MOD`` (0 QPSK, 1 16QAM)
   * - 0x11 + 8c
     - ``CH_GAIN``
     - RW
     - 15:0 injection level ``g``
   * - 0x12 + 8c
     - ``CH_ALPHA``
     - RW
     - 15:0 normalization ``a``
   * - 0x13 + 8c
     - ``CH_NR``
     - RW, geometry
     - 12:0 cells per FEC block
   * - 0x14 + 8c
     - ``CH_NC``
     - RW, geometry
     - 7:0 FEC blocks per TI block
   * - 0x15 + 8c
     - ``CH_PI``
     - RW, geometry
     - 1:0 frames per TI block minus 1
   * - 0x16 + 8c
     - ``CH_STRIDE``
     - RW, geometry
     - 12:0 permutation stride
   * - 0x17 + 8c
     - ``CH_SEED``
     - RW, geometry
     - 15:0 first seed register value

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is high in the same position.

Fill marks
----------

``FILL_MAX_CORE`` and ``FILL_MAX_ENH`` show how close the core-layer and enhanced-layer FIFOs have
come to an overflow. They are new in release 1.1. Release 1.0 lacks both, so a release 1.0 part
reads 0 at 0x07 and 0x0B and ignores writes there. ``ID`` is the same in both releases, but a
release 1.1 mark reads at least 1 once a cell has passed through its FIFO since the chip reset or
the last write to the mark.

The fill of a FIFO is the number of words in its SRAM as the core side sees it. It is the write
pointer, as it arrives through the two-stage synchronizer, less the read pointer. It ranges from 0
to 256 and is taken in every core cycle. Cells that wait in the read side's output registers (head,
skid and the SRAM output) are not counted. Each mark holds the largest fill since the chip reset or
since the last write to it. A write of any data sets the mark to the fill of the cycle in which the
write takes effect. A read returns the mark as it was at the read snapshot, as for every register.
The chip reset clears both marks to 0. They hold while the input-path reset is active and go on
through the datapath reset (Kholm-TI specification, section Resets).

The write side decides an overflow from its own count, the write pointer less the read pointer as
it arrives through the write side's synchronizer. At every ``rx_clk`` edge this count exceeds the
fill of the core cycle in which the edge falls by at most 6 words:

* The core side can miss the writes of the three ``rx_clk`` edges before it, 10, 20 and 30 ns
  earlier. A write 40 ns earlier has passed the synchronizer, because it reaches the first stage
  within the crossing's bound of 10 ns and is through the second within two core periods (22.9 ns)
  after that.
* The write side can miss the reads launched in the last 30 ns, the same bound and two ``rx_clk``
  periods. At one read per core cycle these are at most 3.

A mark of M therefore means that the write side's count has not passed M + 6.

Meeting requests
----------------

The table gives the outcome where two requests meet on one register, address or resource, or a
request meets a reset.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - geometry register write while the channel is enabled or ``BUSY``
     - the write is dropped and ``CFG_REJECT`` is set
   * - ``IRQ_STATUS`` clear and a new event on the same bit in one cycle
     - the bit stays set
   * - table write (port A) and mapper read (port B) at one address in one cycle
     - the write is done, the read is suppressed, and the cell uses the written word
   * - table write to an enabled channel's entries
     - applies from the next cell that reaches the table read
   * - mode, gain or normalization write while the channel is enabled
     - applies from the next cell that reaches that unit, and no cell mixes two settings
   * - cell arriving at a full FIFO, whose write side counts 256 words
     - dropped, and ``OVF_CORE`` or ``OVF_ENH`` is set, as in release 1.0. The write side compares
       its write pointer in Gray code with the read pointer as synchronized to ``rx_clk``, which
       lags behind the reads (section Fill marks), so the SRAM then holds 253 to 256 words. The
       FIFO's mark reads 250 to 256
   * - write to a fill mark and a new largest fill in one cycle
     - the mark takes the fill of that cycle, which both requests give
   * - input-path reset, and a write to a fill mark during it
     - both marks hold while the reset is active. A write to a mark cannot arrive then at the SPI
       timings above, because the next write takes effect at least 1.2 us after the write to
       ``CTRL`` that started the reset, and the reset lasts 16 core cycles, under 1.1 us with
       ``core_clk`` at 15 MHz or more. At the register file's inputs the mark would hold
       and the write would be lost
   * - cell arriving during the input-path reset
     - dropped, with no status bit
   * - overflow whose handshake has not reached the core when the input-path reset starts
     - lost with the cells, with no status bit
   * - a channel holds 18 cells between the aligner and the banks, which an input within the bounds
       of section Input bus never brings
     - the aligner holds the channel's pair at the FIFO heads, and every channel waits with it
   * - channel disabled in mid-block
     - the partly written block is discarded, and a block whose last cell has left the aligner is
       finished and read out
   * - channel enabled while ``BUSY``
     - accepted, and the channel starts on its next FEC-block start. The new block waits for the
       read-out as above
   * - a block completes while the previous block of the channel is still being read
     - its last word waits in the channel's write queue until the previous read-out is about to
       end, and the channel's later cells wait behind it while the other channels go on
   * - datapath reset during read-out
     - read-out ends at once, ``BUSY`` falls, ``txd_valid`` is low until a new block is read
   * - input-path reset in mid-block
     - every channel's partly written block is discarded, and finished blocks are read out
   * - SPI write and the datapath's use of the same register in one cycle
     - the datapath uses the old value in that cycle and the new one from the next
   * - SPI frame while ``rst_n`` is low
     - ignored
   * - ``CTRL`` soft reset written while the same soft reset is active
     - the reset restarts its 16 cycles. At the SPI timings above a second write cannot arrive in
       time, so this case is seen only at the register file's inputs
