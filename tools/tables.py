#!/usr/bin/env python3
# =============================================================================
# tables.py    Window and twiddle tables as register writes
# =============================================================================

import argparse
import math

WINDOW_BASE  = 0x400
TWIDDLE_BASE = 0x800
HALF_FRAME   = 256
FRAME        = 512


def round_half_up(value):
    return int(math.floor(value + 0.5))


def window_table():
    # Symmetric Hann, so w[n] = w[511 - n] and only n < 256 is stored
    return [round_half_up(65535 * 0.5 * (1 - math.cos(2 * math.pi * n / (FRAME - 1))))
            for n in range(HALF_FRAME)]


def twiddle_table():
    # cos and -sin of 2 pi k / 512 in Q1.15; cos(0) = 1.0 is clipped to 32767
    table = []
    for k in range(HALF_FRAME):
        angle = 2 * math.pi * k / FRAME
        cosine = min(32767, round_half_up(32768 * math.cos(angle)))
        minus_sine = max(-32768, round_half_up(-32768 * math.sin(angle)))
        table.append((cosine, minus_sine))
    return table


def window_writes():
    return [(WINDOW_BASE + 4 * n, w) for n, w in enumerate(window_table())]


def twiddle_writes():
    writes = []
    for k, (cosine, minus_sine) in enumerate(twiddle_table()):
        data = ((cosine & 0xFFFF) << 16) | (minus_sine & 0xFFFF)
        writes.append((TWIDDLE_BASE + 4 * k, data))
    return writes


def main():
    parser = argparse.ArgumentParser(description="Print table writes as hex address and data pairs.")
    parser.add_argument("table", choices=["window", "twiddle", "all"], nargs="?", default="all")
    arguments = parser.parse_args()

    writes = []
    if arguments.table in ("window", "all"):
        writes += window_writes()
    if arguments.table in ("twiddle", "all"):
        writes += twiddle_writes()

    for address, data in writes:
        print(f"{address:03x} {data:08x}")


if __name__ == "__main__":
    main()
