# =============================================================================
# tables.py    Window, twiddle and sine table contents
# =============================================================================

import math

WINDOW_BASE  = 0x400
TWIDDLE_BASE = 0x800
FRAME        = 512
HALF_FRAME   = 256


def round_half_up(value):
    return int(math.floor(value + 0.5))


def window_table():
    return [round_half_up(65535 * 0.5 * (1 - math.cos(2 * math.pi * n / (FRAME - 1))))
            for n in range(HALF_FRAME)]


def twiddle_table():
    table = []
    for k in range(HALF_FRAME):
        angle = 2 * math.pi * k / FRAME
        cosine = min(32767, round_half_up(32768 * math.cos(angle)))
        minus_sine = round_half_up(-32768 * math.sin(angle))
        table.append((cosine, minus_sine))
    return table


def sine_table():
    return [round_half_up(127 * math.sin(2 * math.pi * (k + 0.5) / 256)) for k in range(64)]


def table_writes():
    writes = [(WINDOW_BASE + 4 * n, w) for n, w in enumerate(window_table())]
    for k, (cosine, minus_sine) in enumerate(twiddle_table()):
        writes.append((TWIDDLE_BASE + 4 * k, ((cosine & 0xFFFF) << 16) | (minus_sine & 0xFFFF)))
    return writes
