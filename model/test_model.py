import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kholm_model as km


def test_combiner_unit_values():
    # 1.0 + 0.5 x 1.0, alpha 1.0: 1.5 at 12 fraction bits
    assert km.combine_steps(8192, 8192, 32768, 32768) == (268435456, 3145728, 103079215104, 6144)


def test_combiner_typical_cell():
    # QPSK 5793 plus 3000 at g = 36840, a = 28570
    product, total, scaled, out = km.combine_steps(5793, 3000, 36840, 28570)
    assert product == 110520000
    assert total == 1483008 + 431718
    assert scaled == 54703721820
    assert out == 3261


def test_combiner_rounding():
    # exactly half an output step rounds up, minus half rounds to zero
    assert km.combine_steps(32767, 8192, 8, 1)[1:] == (8388608, 8388608, 1)
    assert km.combine_steps(-32767, -8192, 8, 1)[1:] == (-8388608, -8388608, 0)
    assert km.combine_steps(32767, 8192, 7, 1)[1:] == (8388576, 8388576, 0)
    assert km.combine(-16385, 0, 0, 32768) == -8192


def test_combiner_shift_floors():
    assert km.combine_steps(0, -1, 255, 1)[:2] == (-255, -1)
    assert km.combine_steps(0, 1, 255, 1)[:2] == (255, 0)
    assert km.combine_steps(0, -257, 1, 1)[:2] == (-257, -2)


def test_combiner_saturation():
    # 2^37 would give 8192
    assert km.combine_steps(16384, 0, 0, 32768)[2:] == (137438953472, 8191)
    assert km.combine_steps(-16386, 0, 0, 32768)[2:] == (-137455730688, -8192)
    assert km.combine(32767, 32767, 65535, 65535) == 8191
    assert km.combine(-32767, -32767, 65535, 65535) == -8192


def test_core_mapper():
    levels = (5793, 2591, 7772)
    assert km.core_point(0b0000, 0, *levels) == (5793, 5793)
    assert km.core_point(0b0010, 0, *levels) == (-5793, 5793)
    assert km.core_point(0b1101, 0, *levels) == (5793, -5793)
    assert km.core_point(0b1010, 1, *levels) == (-7772, 2591)
    assert km.core_point(0b0101, 1, *levels) == (2591, -7772)
    assert km.core_point(0b1111, 1, *levels) == (-7772, -7772)


def test_enhanced_mapper():
    word = 0x81238456
    assert km.enh_point(0x05, word) == (0x0456, 0x0123)
    assert km.enh_point(0x85, word) == (-0x0456, 0x0123)
    assert km.enh_point(0x45, word) == (0x0456, -0x0123)
    assert km.enh_point(0xFF, 0xFFFFFFFF) == (-0x7FFF, -0x7FFF)
    assert km.table_address(3, 0xC5) == 0xC5
    assert km.table_address(2, 0x3F) == 0xBF


def test_lfsr_step():
    assert km.lfsr_step(0x0001) == 0x0002
    assert km.lfsr_step(0x8000) == 0x0001
    assert km.lfsr_step(0x4000) == 0x8001
    assert km.lfsr_step(0x1008) == 0x2010
    assert km.lfsr_step(0xACE1) == 0x59C3
    assert km.lfsr_step(0x59C3) == 0xB386
    assert km.lfsr_step(0xB386) == 0x670C
    assert km.lfsr_step(0x0000) == 0x0000


def test_lfsr_period():
    value = 0x0001
    for step in range(1, 65536):
        value = km.lfsr_step(value)
        if value == 0x0001:
            break
    assert step == 65535


def test_frame_rule():
    assert km.frame_starts(335, 4) == [0, 84, 168, 252]
    assert km.frame_starts(300, 3) == [0, 100, 200]
    assert km.frame_starts(4096, 1) == [0]
    assert km.frame_of(83, 4, 335) == 0
    assert km.frame_of(84, 4, 335) == 1
    assert km.frame_of(334, 4, 335) == 3
    assert [km.fec_block_frame(k, 2, 5) for k in range(5)] == [0, 0, 0, 1, 1]
    assert [km.fec_block_frame(k, 4, 3) for k in range(3)] == [0, 1, 2]
    assert [km.fec_block_frame(k, 3, 7) for k in range(7)] == [0, 0, 0, 1, 1, 2, 2]


def test_read_order_tiny():
    assert km.read_order(4, 3, 3, [1, 2, 3]) == [1, 10, 4, 2, 6, 0, 9, 7, 11, 5, 3, 8]
    assert km.read_order(5, 1, 2, [4]) == [4, 1, 3, 0, 2]
    assert km.read_order(3, 2, 1, [0, 0]) == [0, 4, 2, 3, 1, 5]


def test_read_order_is_permutation():
    for rows, columns, stride in ((4096, 1, 2897), (512, 8, 511), (97, 5, 13), (32, 128, 31)):
        seeds = [(7 * k + 3) % rows for k in range(columns)]
        assert sorted(km.read_order(rows, columns, stride, seeds)) == list(range(rows * columns))


def test_table_writes():
    registers = km.RegisterFile()
    registers.write(km.TBL_ADDR, 0xFE)
    for low, high in ((0x1111, 0x2222), (0x3333, 0x4444), (0x5555, 0x6666)):
        registers.write(km.TBL_I, low)
        registers.write(km.TBL_Q, high)
    assert registers.table[0xFE] == 0x22221111
    assert registers.table[0xFF] == 0x44443333
    assert registers.table[0x00] == 0x66665555
    assert registers.read(km.TBL_ADDR) == 0x01


def test_geometry_write_rejected_while_enabled():
    registers = km.RegisterFile()
    registers.write(km.channel_register(1, km.CH_NR), 100)
    registers.write(km.CH_EN, 0b0010)
    registers.write(km.channel_register(1, km.CH_NR), 200)
    registers.write(km.channel_register(1, km.CH_GAIN), 300)
    assert registers.channel(1, km.CH_NR) == 100
    assert registers.channel(1, km.CH_GAIN) == 300
    assert registers.irq_status == km.IRQ_CFG_REJECT
    registers.write(km.IRQ_STATUS, km.IRQ_CFG_REJECT)
    assert registers.irq_status == 0


def fill_marks(registers):
    return registers.read(km.FILL_MAX_CORE), registers.read(km.FILL_MAX_ENH)


def test_fill_marks():
    registers = km.RegisterFile()
    assert fill_marks(registers) == (0, 0)
    for core_fill, enh_fill in ((3, 0), (40, 2), (12, 9), (256, 1)):
        registers.cycle(core_fill, enh_fill)
    assert fill_marks(registers) == (256, 9)

    # a write of any data loads the fill of the latest cycle
    registers.cycle(5, 1)
    registers.write(km.FILL_MAX_CORE, 0xFFFF)
    assert fill_marks(registers) == (5, 9)
    registers.write(km.FILL_MAX_ENH, 0)
    assert fill_marks(registers) == (5, 1)

    # the input-path reset clears the read pointer a cycle before the synchronized write pointer follows
    registers.write(km.CTRL, 1)
    registers.cycle(464, 464)
    registers.write(km.FILL_MAX_ENH, 0)
    for _ in range(km.SOFT_RESET_CYCLES - 1):
        registers.cycle(0, 0)
    assert fill_marks(registers) == (5, 1)
    registers.cycle(7, 0)
    assert fill_marks(registers) == (7, 1)

    # the datapath reset leaves the FIFOs and the marks alone
    registers.write(km.CTRL, 2)
    registers.cycle(8, 2)
    assert fill_marks(registers) == (8, 2)
    assert km.RegisterFile().read(km.FILL_MAX_ENH) == 0


def test_fill_lag():
    assert km.write_fill_limit(0) == 6
    assert km.write_fill_limit(97) == 103
    assert km.write_fill_limit(249) == 255
    assert km.write_fill_limit(250) == 256
    assert km.write_fill_limit(256) == 256


def small_setup(model, channel, rows, columns, pi, stride, seed, enable=True):
    model.write(km.QPSK_LEVEL, 5793)
    model.write(km.channel_register(channel, km.CH_GAIN), 36840)
    model.write(km.channel_register(channel, km.CH_ALPHA), 28570)
    model.write(km.channel_register(channel, km.CH_NR), rows)
    model.write(km.channel_register(channel, km.CH_NC), columns)
    model.write(km.channel_register(channel, km.CH_PI), pi - 1)
    model.write(km.channel_register(channel, km.CH_STRIDE), stride)
    model.write(km.channel_register(channel, km.CH_SEED), seed)
    model.write(km.TBL_ADDR, channel * 64)
    for point in range(64):
        model.write(km.TBL_I, 100 * point + 7)
        model.write(km.TBL_Q, 0x8000 | (50 * point + 3))
    if enable:
        model.write(km.CH_EN, model.registers.read(km.CH_EN) | 1 << channel)


def channel_cells(channel, rows, count, offset=0):
    core = []
    enh = []
    for n in range(count):
        core.append(km.InputCell(n % rows == 0, channel, (n + offset) % 16))
        enh.append(km.InputCell(n % rows == 0, channel, (7 * n + offset) % 256))
    return core, enh


def test_seeds_through_model():
    # NR 40, NC 5, P_I 2: frame 1 starts at cell 100, inside FEC block 2
    model = km.KholmModel()
    small_setup(model, 0, 40, 5, 2, 3, 0xACE1)
    core, enh = channel_cells(0, 40, 400)
    model.stream(core, enh)

    blocks = model.channels[0].blocks
    assert [block.seeds for block in blocks] == [[17, 17, 17, 19, 19], [38, 38, 38, 20, 20]]
    assert model.channels[0].seed_register == km.lfsr_step(0x670C)

    output = model.outputs()[0]
    assert len(output) == 400
    assert [n for n, cell in enumerate(output) if cell.frame_start] == [0, 100, 200, 300]

    values = [model.datapath.cell(0, c.label, e.label) for c, e in zip(core, enh)]
    expected = [values[i] for i in km.read_order(40, 5, 3, [17, 17, 17, 19, 19])]
    expected += [values[200 + i] for i in km.read_order(40, 5, 3, [38, 38, 38, 20, 20])]
    assert [(cell.i, cell.q) for cell in output] == expected


def test_partial_block_not_output():
    model = km.KholmModel()
    small_setup(model, 0, 32, 2, 1, 5, 0x1234)
    core, enh = channel_cells(0, 32, 64 + 40)
    model.stream(core, enh)
    assert len(model.outputs()[0]) == 64
    assert model.channels[0].written == 104


def test_hunt_discards_core_on_tag_mismatch():
    model = km.KholmModel()
    small_setup(model, 0, 32, 2, 1, 5, 0x1234)
    small_setup(model, 1, 32, 2, 1, 7, 0x4321)
    core0, enh0 = channel_cells(0, 32, 64)
    core1, enh1 = channel_cells(1, 32, 64)
    core = [cell for pair in zip(core0, core1) for cell in pair]
    enh = [cell for pair in zip(enh0, enh1) for cell in pair]

    # enhanced layer one cell late: its first start is channel 1's
    model.stream(core, enh[1:])
    assert model.aligner.errors == 0
    assert model.aligner.locked
    assert len(model.outputs()[1]) == 64
    assert len(model.outputs()[0]) == 0
    assert model.channels[0].written == 32


def test_locked_tag_mismatch_is_error():
    model = km.KholmModel()
    small_setup(model, 0, 32, 2, 1, 5, 0x1234)
    small_setup(model, 1, 32, 2, 1, 7, 0x4321)
    core0, enh0 = channel_cells(0, 32, 192)
    core1, enh1 = channel_cells(1, 32, 192)
    core = [cell for pair in zip(core0, core1) for cell in pair]
    enh = [cell for pair in zip(enh0, enh1) for cell in pair]

    # one enhanced cell lost at pair 140 (channel 0, cell 70 of its stream)
    del enh[140]
    model.stream(core, enh)
    assert model.aligner.errors == 1
    assert model.registers.irq_status & km.IRQ_ALIGN_ERR
    # channel 0: block 0 survives, block 1 is cut, restart at its FEC block 3
    assert len(model.outputs()[0]) == 64 + 64
    assert len(model.outputs()[1]) == 64 + 64
    assert model.channels[0].discarded_blocks == 1
    assert model.channels[0].blocks[1].seeds == [km.lfsr_step(km.lfsr_step(0x1234)) % 32] * 2


def test_fec_start_out_of_place_is_error():
    model = km.KholmModel()
    small_setup(model, 0, 32, 2, 1, 5, 0x1234)
    core, enh = channel_cells(0, 32, 128)
    core[10] = km.InputCell(True, 0, core[10].label)
    enh[10] = km.InputCell(True, 0, enh[10].label)
    model.stream(core, enh)
    assert model.aligner.errors == 1
    # hunt locks again at the start of FEC block 1, cell 32
    assert len(model.outputs()[0]) == 64


def test_disabled_channel_discards():
    model = km.KholmModel()
    small_setup(model, 2, 32, 2, 1, 5, 0x1234, enable=False)
    core, enh = channel_cells(2, 32, 128)
    model.stream(core, enh)
    assert model.aligner.errors == 0
    assert model.outputs()[2] == []
    assert model.channels[2].seed_register == 0x1234


def test_output_word():
    assert km.output_word(True, -1, 8191) == 0x1FFFDFFF
    assert km.decode_output_word(0x1FFFDFFF) == (True, -1, 8191)
    assert km.output_word(False, -8192, -8192) == 0x08002000
    assert km.core_word(True, 3, 0xA) == 0x7A
    assert km.enh_word(True, 2, 0xC5) == 0x6C5
    assert km.spi_word(0x17 + 8 * 3, 0xBEEF) == 0x2FBEEF


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
