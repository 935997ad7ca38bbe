# =============================================================================
# test_front_end.py    DC removal and window against their formulas
# =============================================================================

import numpy as np

from harebell_model.front_end import FrontEnd
from harebell_model.tables import window_table


def reference_dc(samples, shift):
    """y = sat12(x - (dc >>> 12)), dc += ((x <<< 12) - dc) >>> shift, 24-bit state."""
    dc = 0
    out = []
    for x in samples:
        y = max(-2048, min(2047, x - (dc >> 12)))
        difference = (x << 12) - dc
        assert -(1 << 24) <= difference < (1 << 24)
        dc = dc + (difference >> shift)
        assert -(1 << 23) <= dc < (1 << 23)
        out.append(y)
    return out


def check_dc(front_end_outputs, samples, shift):
    expected = reference_dc(samples, shift)
    return [n for n, (a, b) in enumerate(zip(front_end_outputs, expected)) if a != b]


def test_dc_removal_matches_formula():
    rng = np.random.default_rng(11)
    samples = [int(v) for v in rng.integers(-2048, 2048, 3000)]
    samples += [2047] * 500 + [-2048] * 500
    for shift in (0, 1, 4, 10, 15):
        single = FrontEnd()
        single.dc_shift = shift
        block = FrontEnd()
        block.dc_shift = shift
        one_at_a_time = [single.process(x, -x - 1)[0] for x in samples]
        together, _, _, _, _ = block.process_block(samples, [-x - 1 for x in samples])
        assert check_dc(one_at_a_time, samples, shift) == []
        assert check_dc(together, samples, shift) == []
        assert (single.dc_i, single.dc_q) == (block.dc_i, block.dc_q)

    # Bad input: the check must see a shift of 9 used in place of 10
    wrong = FrontEnd()
    wrong.dc_shift = 9
    assert check_dc([wrong.process(x, 0)[0] for x in samples], samples, 10) != []


def test_dc_removal_behaviour():
    front_end = FrontEnd()
    outputs, _, _, _, _ = front_end.process_block([700] * 20000, [-300] * 20000)
    assert abs(outputs[-1]) <= 1

    # A shift of 0 gives the first difference
    front_end = FrontEnd()
    front_end.dc_shift = 0
    ramp = [5 * n for n in range(50)]
    outputs, _, _, _, _ = front_end.process_block(ramp, ramp)
    assert outputs[1:] == [5] * 49

    # A 10 kHz tone passes with about unit gain
    front_end = FrontEnd()
    n = np.arange(40000)
    tone = np.round(1000 * np.cos(2 * np.pi * 10000 / 256000 * n)).astype(int).tolist()
    outputs, _, _, _, _ = front_end.process_block(tone, tone)
    assert 990 <= max(outputs[-2000:]) <= 1010


def test_window_table_and_product():
    table = window_table()
    assert table[0] == 0 and table[255] == 65534 and len(table) == 256
    assert all(a <= b for a, b in zip(table, table[1:]))

    front_end = FrontEnd()
    front_end.window = table
    front_end.dc_shift = 15
    rng = np.random.default_rng(3)
    samples = [int(v) for v in rng.integers(-2048, 2048, 1100)]
    _, _, window_i, window_q, index = front_end.process_block(samples, samples)
    check = FrontEnd()
    check.window = table
    check.dc_shift = 15
    for n, x in enumerate(samples):
        y_i, _, w_i, w_q, k = check.process(x, x)
        frame_index = n % 512
        coefficient = table[frame_index] if frame_index < 256 else table[511 - frame_index]
        assert k == index[n] == frame_index
        assert w_i == window_i[n] == (y_i * coefficient) >> 12
        assert -32768 <= w_i <= 32767

    # Full-scale extremes fit 16 bits
    assert (-2048 * 65535) >> 12 == -32768
    assert (2047 * 65535) >> 12 <= 32767


def test_frame_restart():
    front_end = FrontEnd()
    front_end.process_block([0] * 100, [0] * 100)
    assert front_end.index == 100
    front_end.restart()
    assert front_end.process(0, 0)[4] == 0
    assert front_end.process(0, 0)[4] == 1
