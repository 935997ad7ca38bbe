# =============================================================================
# test_registers.py    Register map, errors and interrupt
# =============================================================================

from harebell_model import Harebell, prepared_model
from harebell_model.block import (CHANNELS, CONTROL, DROP_COUNT, ID, IRQ_ENABLE, IRQ_PENDING,
                                  MODE, STATUS, SWEEP_CYCLES, THRESHOLD, TWIDDLE_BASE,
                                  WINDOW_BASE)
from harebell_model.record import Record

RESET_VALUES = {
    0x004: 0x00000000, 0x014: 0x00000000, 0x020: 0x00000200, 0x024: 0x00001000,
    0x028: 0x00000020, 0x02C: 0x0000000A, 0x030: 0x00001410, 0x034: 0x00000F10,
    0x038: 0x00000E03, 0x03C: 0x00000120, 0x040: 0x00200040, 0x044: 50_688_000,
}


def reset_problems(model):
    return [hex(a) for a, v in RESET_VALUES.items() if model.apb_read(a) != (v, False)]


def test_reset_values_and_identity():
    model = Harebell()
    assert reset_problems(model) == []
    assert model.apb_read(ID) == (0x4842_5331, False)
    assert model.apb_read(CHANNELS) == (32, False)
    assert model.apb_read(MODE) == (0b100, False)
    model.run([0], [0])
    assert model.apb_read(SWEEP_CYCLES) == (132, False)

    # Bad input: one changed register must be seen
    model.apb_write(THRESHOLD, 0x300)
    assert reset_problems(model) == ["0x20"]


def test_error_responses():
    model = Harebell()
    assert model.apb_write(0x018, 1) is True
    assert model.apb_read(0x0C0) == (0, True)
    assert model.apb_write(ID, 0) is True
    assert model.apb_write(STATUS, 0) is True
    assert model.apb_write(WINDOW_BASE + 8, 1234) is False
    assert model.apb_read(WINDOW_BASE + 8) == (1234, False)
    assert model.apb_write(TWIDDLE_BASE + 4, 0x7FFF8000) is False
    assert model.apb_read(TWIDDLE_BASE + 4) == (0x7FFF8000, False)
    model.apb_write(CONTROL, 1)
    assert model.apb_write(WINDOW_BASE, 1) is True
    assert model.apb_read(TWIDDLE_BASE)[1] is True
    model.apb_write(THRESHOLD, 0xFFFFFFFF)
    assert model.apb_read(THRESHOLD) == (0xFFFF, False)

    # Address bits 1:0 are ignored
    model.apb_write(THRESHOLD + 3, 0x0123)
    assert model.apb_read(THRESHOLD + 1) == (0x0123, False)


def test_interrupt_sources():
    model = prepared_model(control=0)
    model.apb_write(IRQ_ENABLE, 0b110)
    assert not model.irq()

    # Mode switch done, sticky until written
    model.apb_write(MODE, 1)
    assert model.apb_read(MODE)[0] == 0b011
    assert model.apb_read(IRQ_PENDING)[0] == 0b100 and model.irq()
    model.apb_write(IRQ_PENDING, 0b100)
    assert model.apb_read(IRQ_PENDING)[0] == 0 and not model.irq()
    assert model.apb_read(STATUS)[0] & 1 == 1

    # A full store drops and sets the sticky bit
    record = Record(0, 0, False, False, True, [1] * 120, 0, 0, 0, 0, 120)
    for _ in range(129):
        model.store.write(record)
    assert model.apb_read(DROP_COUNT)[0] == 1
    assert model.apb_read(IRQ_PENDING)[0] == 0b011
    assert (model.apb_read(STATUS)[0] >> 16) & 0xFF == 128
    model.apb_write(IRQ_PENDING, 0b011)
    assert model.apb_read(IRQ_PENDING)[0] == 0b001
    model.apb_write(IRQ_ENABLE, 0b001)
    assert model.irq()
