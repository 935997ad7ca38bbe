# =============================================================================
# front_end.py    DC removal and window of the sample front end
# =============================================================================

import numpy as np

from .fixed import saturate, wrap

FRAME = 512


class FrontEnd:

    def __init__(self):
        self.window = [0] * 256
        self.dc_shift = 10
        self.reset()

    def reset(self):
        self.dc_i = 0
        self.dc_q = 0
        self.index = 0

    def restart(self):
        self.index = 0

    def remove_dc(self, x, dc):
        y = saturate(x - (dc >> 12), 12)
        dc = wrap(dc + (((x << 12) - dc) >> self.dc_shift), 24)
        return y, dc

    def process(self, x_i, x_q):
        """One captured sample, giving the DC-free and windowed values."""
        y_i, self.dc_i = self.remove_dc(x_i, self.dc_i)
        y_q, self.dc_q = self.remove_dc(x_q, self.dc_q)

        n = self.index
        self.index = (n + 1) % FRAME
        w = self.window[n if n < 256 else FRAME - 1 - n]
        window_i = wrap((y_i * w) >> 12, 16)
        window_q = wrap((y_q * w) >> 12, 16)
        return y_i, y_q, window_i, window_q, n

    def process_block(self, i_samples, q_samples):
        """Many samples at once, with the same results as process()."""
        shift = self.dc_shift
        dc_i = self.dc_i
        dc_q = self.dc_q
        out_i = []
        out_q = []
        for x_i, x_q in zip(i_samples, q_samples):
            y = x_i - (dc_i >> 12)
            out_i.append(2047 if y > 2047 else (-2048 if y < -2048 else y))
            dc_i += ((x_i << 12) - dc_i) >> shift
            y = x_q - (dc_q >> 12)
            out_q.append(2047 if y > 2047 else (-2048 if y < -2048 else y))
            dc_q += ((x_q << 12) - dc_q) >> shift
        self.dc_i = dc_i
        self.dc_q = dc_q

        # Window, which has no feedback
        count = len(out_i)
        index = (self.index + np.arange(count)) % FRAME
        self.index = (self.index + count) % FRAME
        half = np.array(self.window, dtype=np.int64)
        coefficient = half[np.where(index < 256, index, FRAME - 1 - index)]
        window_i = (np.array(out_i, dtype=np.int64) * coefficient) >> 12
        window_q = (np.array(out_q, dtype=np.int64) * coefficient) >> 12
        return out_i, out_q, window_i, window_q, index
