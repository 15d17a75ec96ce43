from rxdsp_top_model import (COUNT_MAX, OFFSET_DESKEW, OFFSET_PRBS_CTRL, Lane, capture_wait, depth,
                             prbs31_bits)


def prbs_words(cycles, seeds=(0x1234567, 0x0ABCDEF, 0x7654321), invert=0):
    states = list(seeds)
    words = []
    for _ in range(cycles):
        word = 0
        for s in range(3):
            bits, states[s] = prbs31_bits(states[s], 4)
            for k, bit in enumerate(bits):
                word |= (bit ^ invert) << (4 * s + k)
        words.append(word)
    return words


def run(lane, words, start_writes=None, flip=None):
    writes = start_writes or {}
    out = []
    for t, word in enumerate(words):
        if flip is not None and t == flip[0]:
            word ^= 1 << flip[1]
        out.append(lane.step(word, write=writes.get(t)))
    return out


def test_latency_without_deskew():
    lane = Lane()
    words = [(7 * t + 3) & 0xFFF for t in range(20)]
    out = run(lane, words)
    for t in range(18):
        assert out[t + 1] == words[t]


def test_deskew_delays_each_subchannel_by_its_bit_count():
    for cycles in (0, 3, 7):
        for symbols in range(4):
            lane = Lane()
            words = prbs_words(40)
            out = run(lane, words, {0: (OFFSET_DESKEW, (symbols << 4) | cycles)})
            shift = 4 * cycles + symbols
            for s in range(3):
                serial_in = [(w >> (4 * s + k)) & 1 for w in words for k in range(4)]
                serial_out = [(w >> (4 * s + k)) & 1 for w in out for k in range(4)]
                # After edge t+1 the link register holds the aligned word of the window after edge t
                for n in range(4 * 12, 4 * 39):
                    assert serial_out[n + 4] == serial_in[n - shift]


def test_clean_stream_counts_nothing():
    lane = Lane()
    out = run(lane, prbs_words(200), {2: (OFFSET_PRBS_CTRL, 1)})
    assert out
    assert [c.count for c in lane.checkers] == [0, 0, 0]


def test_single_flip_counts_three():
    lane = Lane()
    run(lane, prbs_words(200), {2: (OFFSET_PRBS_CTRL, 1)}, flip=(100, 1))
    assert [c.count for c in lane.checkers] == [3, 0, 0]


def test_inverted_stream():
    lane = Lane()
    run(lane, prbs_words(200, invert=1), {2: (OFFSET_PRBS_CTRL, 3)})
    assert [c.count for c in lane.checkers] == [0, 0, 0]


def test_constant_subchannel_is_locked():
    lane = Lane()
    words = [w & ~0x0F0 for w in prbs_words(100)]
    run(lane, words, {2: (OFFSET_PRBS_CTRL, 1)})
    assert lane.checkers[0].count == 0
    assert lane.checkers[1].count > 4 * 50
    assert lane.checkers[1].count % 4 == 0


def test_first_counted_cycle_after_enable():
    # A stream of zeros counts 4 per cycle from the first counted cycle
    lane = Lane()
    enabled_at = 5
    for t in range(enabled_at + 12):
        lane.step(0, write=(OFFSET_PRBS_CTRL, 1) if t == enabled_at else None)
        expected = max(0, t - (enabled_at + 9)) * 4
        assert lane.checkers[0].count == expected, t


def test_restart_waits_32_cycles():
    lane = Lane()
    run(lane, [0] * 50, {0: (OFFSET_PRBS_CTRL, 1)})
    lane.step(0, write=(OFFSET_PRBS_CTRL, 5))
    # The edge that sees the enable low is the lane's last, and it still counts
    lane.step(0, lane_enable=0)
    for _ in range(33):
        lane.step(0)
    assert lane.checkers[0].count == 4
    lane.step(0)
    assert lane.checkers[0].count == 8


def test_counter_saturates():
    lane = Lane()
    lane.checkers[0].count = COUNT_MAX - 2
    run(lane, [0] * 60, {0: (OFFSET_PRBS_CTRL, 1)})
    assert lane.checkers[0].count == COUNT_MAX


def test_capture_is_common():
    assert all(depth(lane) + capture_wait(lane) == 8 for lane in range(16))
    assert depth(7) == 1 and depth(8) == 1 and depth(0) == 8 and depth(15) == 8
