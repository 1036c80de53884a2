#!/usr/bin/env python3
# ===========================================================================
# test_model.py
# Direct checks of the reference model against hand values
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gfr_model import (GfrModel, ModelError, echo_packet, register_packet,
                       table_packet, weight_packet, join_sample)


def sample(i_value, q_value):
    return join_sample(i_value, q_value)


def single_tap(i_value, q_value, weight):
    """Output of a one-bin first line whose only tap in block is tap 7."""
    words = table_packet(0, 1, 0x7F)
    words += weight_packet(0, 0, [0] * 7 + [weight])
    words += echo_packet(0, [sample(i_value, q_value)])
    result = GfrModel().run(words)
    return result.tx[3][1]


# ---------------------------------------------------------------------------
# Worked line
# ---------------------------------------------------------------------------

def test_one_line_by_hand():
    words = table_packet(0, 1, 0x7F)
    words += table_packet(1, 1, 0xFF)
    words += weight_packet(5, 0, [0x1234] * 7 + [0x6000])
    words += weight_packet(5, 1, [0x4000] * 8)
    words += echo_packet(5, [sample(10, -7), sample(127, -128), sample(-3, 85)],
                         first=1, count=1, block_start=True)
    result = GfrModel().run(words)

    # 1.5 * (10, -7) = (15, -10.5) -> (15, -10); bin 1 blind; 1.5 * (-3, 85) -> (-4, 127)
    expected = [0x1A802, 0x01400, 0x00000, 0x00FF6, 0x00000, 0x0FC7F]
    assert result.tx_words() == expected, [hex(w) for w in result.tx_words()]
    assert not result.link_error
    assert not result.gap_miss


# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------

def test_rounding_half_boundary():
    assert single_tap(1, 0, 8192) == sample(1, 0)
    assert single_tap(1, 0, 8191) == sample(0, 0)
    assert single_tap(-1, 0, 8192) == sample(0, 0)
    assert single_tap(-1, 0, 8193) == sample(-1, 0)
    assert single_tap(3, -3, 0x2000) == sample(2, -1)
    assert single_tap(0, 5, 0x2000) == sample(0, 3)
    assert single_tap(0, -5, 0x2000) == sample(0, -2)


def test_saturation_both_ways():
    assert single_tap(127, -128, 0x7FFF) == sample(127, -128)
    assert single_tap(-128, 127, -0x8000) == sample(127, -128)
    assert single_tap(64, -65, 0x7FFF) == sample(127, -128)
    assert single_tap(63, -64, 0x7FFF) == sample(126, -128)


def test_eight_tap_sum():
    # sum of (k - 3) * 2048 * (k + 1) over k = 0..7 is 7.5 * 16384
    words = table_packet(0, 1, 0x00)
    for pattern, mask in enumerate((0x7F, 0x3F, 0x1F, 0x0F, 0x07, 0x03, 0x01), start=1):
        words += table_packet(pattern, 1, mask)
        words += weight_packet(2, pattern, [0] * 8)
    words += weight_packet(2, 0, [0x0800 * (k + 1) for k in range(8)])
    for k in range(8):
        words += echo_packet(2, [sample(k - 3, 127)])
    result = GfrModel().run(words)
    last = result.tx[-1][1]
    # Q: 127 * 2048 * 36 / 16384 = 571.5 -> 572 -> 127
    assert last == sample(8, 127), hex(last)
    assert result.tx[-4][1] == 0xA000 and result.tx[-3][1] == (2 << 10) | 7


# ---------------------------------------------------------------------------
# Table match
# ---------------------------------------------------------------------------

def test_lowest_matching_index():
    words = table_packet(1, 0, 0x7F)
    words += table_packet(3, 1, 0x7F)
    words += table_packet(9, 1, 0x7F)
    words += weight_packet(0, 1, [0] * 7 + [0x4000])
    words += weight_packet(0, 3, [0] * 7 + [0x2000])
    words += weight_packet(0, 9, [0] * 7 + [0x1000])
    words += echo_packet(0, [sample(40, 20)])
    result = GfrModel().run(words)
    assert result.tx[3][1] == sample(20, 10), hex(result.tx[3][1])


def test_miss_gives_zero_and_flag():
    words = echo_packet(3, [sample(50, 50), sample(-20, 7)])
    words += echo_packet(3, [sample(1, 1)])
    words += register_packet(0x00, 0x0004)
    words += echo_packet(3, [sample(1, 1)])
    result = GfrModel().run(words)
    tx = result.tx_words()
    assert tx[:5] == [0x1A801, 0x00C00, 0x00000, 0x00000, 0x00000]
    assert tx[5:9] == [0x1A000, 0x08C01, 0x00000, 0x00000]
    assert tx[9:13] == [0x1A000, 0x00C02, 0x00000, 0x00000]
    assert result.gap_miss
    assert result.misses == 4
    assert not result.link_error


def test_unwritten_weights_refused():
    words = table_packet(0, 1, 0x7F)
    words += echo_packet(0, [sample(1, 1)])
    try:
        GfrModel().run(words)
    except ModelError:
        return
    raise AssertionError("unwritten weight set accepted")


# ---------------------------------------------------------------------------
# Blocks and blind taps
# ---------------------------------------------------------------------------

def test_block_start_blind_taps():
    words = table_packet(0, 1, 0x7F) + table_packet(1, 1, 0x3F)
    words += weight_packet(0, 0, [0x4000] * 8) + weight_packet(0, 1, [0x4000] * 8)
    for number in range(12):
        value = sample(10 * (number + 1), -(number + 1))
        words += echo_packet(0, [value] * 4, block_start=(number == 3))
    model = GfrModel()
    result = model.run(words)
    assert result.misses == 32

    masks = [model.window_mask(j, 0) for j in range(len(model.lines))]
    assert masks[:3] == [0x7F, 0x3F, 0x1F]
    assert masks[3:11] == [0x7F, 0x3F, 0x1F, 0x0F, 0x07, 0x03, 0x01, 0x00], \
        [hex(m) for m in masks]
    assert [line.block_index for line in model.lines] == [0, 1, 2, 0, 1, 2, 3, 4, 5, 6, 7, 8]

    # line 3 restarts the taps: (40, -4) alone, then line 3 plus line 4
    tx = [data for _, data in result.tx]
    assert tx[3] == sample(10, -1) and tx[10] == sample(30, -3)
    assert tx[21:25] == [0xA803, 0x8000, 0x0000, sample(40, -4)]
    assert tx[28:32] == [0xA003, 0x8001, 0x0000, sample(90, -9)]


def test_blind_interval_and_length():
    words = []
    words += echo_packet(0, [0] * 6, first=2, count=3, block_start=True)
    words += echo_packet(0, [0] * 4)
    model = GfrModel()
    model.run(words)
    # window 1: tap 6 is line 0 (blind at 2, 3, 4), tap 7 is line 1 (length 4)
    masks = [model.window_mask(1, b) for b in range(6)]
    assert masks == [0x3F, 0x3F, 0x7F, 0x7F, 0xFF, 0xBF], [hex(m) for m in masks]


# ---------------------------------------------------------------------------
# Parser
# ---------------------------------------------------------------------------

def test_parser_cases():
    base = table_packet(0, 1, 0xFF)
    base += weight_packet(0, 0, [0x4000] * 8)

    # words without sol after reset
    result = GfrModel().run([(0, 0x1234), (0, 0x1000)] + base)
    assert not result.link_error

    # surplus word after a packet
    result = GfrModel().run(base + [(0, 0x0001)])
    assert result.link_error

    # header cut within its four words, then a line cut after its header
    words = list(base)
    words += echo_packet(0, [0] * 5)[:3]
    words += echo_packet(0, [0] * 5)[:6]
    words += register_packet(0x10, 0x0000)
    result = GfrModel().run(words)
    assert result.link_error
    assert result.lines == 1
    assert result.tx_words() == [0x1A804, 0x00000, 0x00000] + [0] * 5

    # short weight packet writes nothing
    words = table_packet(0, 1, 0x7F)
    words += weight_packet(0, 0, [0x4000] * 8)
    words += weight_packet(0, 0, [0] * 8)[:5]
    words += echo_packet(0, [sample(9, 9)])
    result = GfrModel().run(words)
    assert result.tx[3][1] == sample(9, 9)

    # unknown type swallows the words up to the next sol
    words = [(1, 0x7000), (0, 0x4123)] + base
    result = GfrModel().run(words)
    assert result.link_error and result.pending is None


def test_monitor_word():
    padding = []
    for n in range(300):
        padding += register_packet(0x80 + (n & 0x7F), n)
    base = table_packet(0, 1, 0x7F) + weight_packet(0, 0, [0] * 8)

    words = base + register_packet(0x01, 0x0001) + padding + echo_packet(0, [0])
    result = GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
    assert result.tx[2][1] == 0x4123

    words = base + register_packet(0x01, 0x0003) + padding + echo_packet(0, [0])
    try:
        GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
    except ModelError:
        pass
    else:
        raise AssertionError("alternating channels gave a fixed header word")

    words = base + register_packet(0x06, 0x0500) + register_packet(0x01, 0x0003)
    words += padding + register_packet(0x01, 0x0001) + padding + echo_packet(0, [0])
    result = GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
    assert result.tx[2][1] == 0x4123
    assert result.monitor_alarm is True


def monitor_padding(count):
    words = []
    for n in range(count):
        words += register_packet(0x80 + (n & 0x7F), n)
    return words


def test_monitor_alarm():
    # 200 packets stand for three conversions, 300 for five
    short = monitor_padding(200)
    long = monitor_padding(300)
    clear = register_packet(0x00, 0x0001)
    stop = register_packet(0x01, 0x0000)
    alternate = register_packet(0x01, 0x0003)
    supply = register_packet(0x06, 0x0500) + alternate

    # Two successive temperature readings below the low limit
    words = register_packet(0x04, 0x0200) + register_packet(0x01, 0x0001) + short + clear
    model = GfrModel(temperature_code=0x123, supply_code=0x456)
    result = model.run(words)
    assert result.alarm_at_clears[0][1] == {True}

    # A reading that completes with the CLEAR keeps its bit and may keep the alarm
    assert model.monitor.alarm == {False, True}
    assert model.monitor.outside == [{False, True}, {False}]

    # Alternating, one supply reading is certain and leaves the alarm open
    words = supply + short + stop + short + clear
    result = GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
    assert result.alarm_at_clears[0][1] == {False, True}

    # Two supply readings with temperature readings between them
    words = supply + long + stop + short
    model = GfrModel(temperature_code=0x123, supply_code=0x456)
    result = model.run(words)
    assert result.monitor_alarm is True
    assert model.monitor.outside == [{False}, {True}]

    # A limit write keeps the bits, a CLEAR clears them with the alarm
    words += register_packet(0x06, 0x0000)
    model = GfrModel(temperature_code=0x123, supply_code=0x456)
    model.run(words)
    assert model.monitor.outside == [{False}, {True}]
    words += clear
    model = GfrModel(temperature_code=0x123, supply_code=0x456)
    result = model.run(words)
    assert model.monitor.outside == [{False}, {False}]
    assert result.monitor_alarm is False

    # The supply bit holds while the monitor is stopped, unless cleared
    words = supply + short + stop + short + alternate + short + clear
    result = GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
    assert result.alarm_at_clears[0][1] == {True}
    words = supply + short + stop + short + clear + alternate + short + clear
    result = GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
    assert result.alarm_at_clears[1][1] == {False, True}


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as exc:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(exc).__name__, exc))
        else:
            print("pass %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
