# =============================================================================
# test_allocator.py    Matching, seeding, guards and same-cycle requests
# =============================================================================

from harebell_model.allocator import GUARD_ENTRIES, distance, seed_word
from harebell_model.block import (CONTROL, FRAME, PENDING, PUSH, RECORD_RELEASE, RELEASE,
                                  SWITCH, WRITEBACK, Harebell)


def model_with(channels=8):
    model = Harebell(channels=channels)
    model.apb_write(CONTROL, 2)
    return model


def push(model, cycle, candidate_bin):
    model.schedule(cycle, PUSH, model.on_push, model.fft.generation, (candidate_bin, 1000))


def seeds(model):
    return [(cycle, channel, word) for kind, cycle, channel, word in
            [entry for entry in model.log if entry[0] in ("seed", "drop")] if kind == "seed"]


def test_circular_distance():
    assert distance(seed_word(-256), seed_word(255)) == 1 << 11
    assert distance(-(1 << 19) + 10, (1 << 19) - 10) == 20
    assert seed_word(-1) == -2048 and seed_word(255) == 255 << 11
    model = model_with()
    model.allocator.tolerance = 1 << 19
    model.allocator.active[3] = True
    model.allocator.frequency[3] = 12345
    assert model.allocator.blocked(-400000, 1 << 19)
    assert not model.allocator.blocked(-400000, 1 << 18)


def test_back_to_back_candidates():
    """Two candidates one cycle apart: the second sees the first seed (R8)."""
    model = model_with()
    push(model, 100, 40)
    push(model, 101, 41)
    push(model, 102, 60)
    model.advance(200)
    decided = seeds(model)
    assert [(channel, word) for _, channel, word in decided] == [(0, 40 << 11), (1, 60 << 11)]
    assert decided[1][0] - decided[0][0] >= 8
    assert model.allocator.seed_count == 2

    # Bad input: a table set only at the later state write would seed bin 41 too
    late = model_with()
    late.allocator.decide(40 << 11, False, 10)
    late.allocator.active[0] = False
    assert not late.allocator.blocked(41 << 11, late.allocator.tolerance)


def test_demod_disabled_drops():
    model = Harebell(channels=4)
    push(model, 100, 40)
    model.advance(200)
    assert seeds(model) == [] and model.allocator.seed_count == 0


def test_guard_timing_and_length():
    model = model_with()
    model.apb_write(0x028, 3)
    push(model, 100, 40)
    model.advance(200)
    model.schedule(300, RELEASE, model.on_release, 0, "sync")
    model.advance(301)
    assert model.allocator.guard_wait[0] and model.allocator.free_channel(301) == 1
    model.advance(302)
    assert model.allocator.guard_count[0] == 3 and model.allocator.free_channel(301) == 1
    assert model.allocator.free_channel(302) == 0

    # Blocks for exactly three frames
    for frame in range(4):
        push(model, 1000 + 100 * frame, 40)
        model.advance(1050 + 100 * frame)
        blocked = len(seeds(model)) == 1
        assert blocked == (frame < 3), frame
        model.allocator.frame_done(1060 + 100 * frame)


def test_guard_ring_drops_oldest():
    model = model_with(channels=20)
    for channel in range(GUARD_ENTRIES + 1):
        model.allocator.active[channel] = True
        model.allocator.frequency[channel] = channel << 14
        model.schedule(100 + 3 * channel, RELEASE, model.on_release, channel, "lock")
    model.advance(400)
    words = sorted(model.allocator.guard_frequency)
    assert 0 not in words and (GUARD_ENTRIES << 14) in words


def test_same_cycle_requests():
    # Decision against a write-back of the free channel: it waits, and the seed word stays
    model = model_with()
    push(model, 100, 40)
    model.schedule(104, WRITEBACK, model.on_writeback, 0, 777)
    model.advance(200)
    assert seeds(model)[0][0] == 105 and model.allocator.frequency[0] == 40 << 11

    # Seed and a late burst end restoring free channel 0: the seed takes channel 1
    model = model_with()
    push(model, 100, 40)
    model.schedule(104, PENDING, model.on_pending, 0)
    model.advance(105)
    assert seeds(model)[0][1] == 1 and model.allocator.carried[0]
    assert model.allocator.record_pending[0]

    # Seed and a mode switch: no seed
    model = model_with()
    push(model, 100, 40)
    model.schedule(104, SWITCH, model.on_switch)
    model.advance(200)
    assert seeds(model) == [] and model.allocator.seed_count == 0

    # Write-back and release together: the guard holds the written frequency
    model = model_with()
    model.allocator.active[2] = True
    model.allocator.frequency[2] = 100
    model.schedule(50, RELEASE, model.on_release, 2, "lock")
    model.schedule(50, WRITEBACK, model.on_writeback, 2, 5000)
    model.advance(60)
    assert model.allocator.guard_frequency[0] == 5000

    # Switch and record release together: released, no guard entry
    model = model_with()
    model.allocator.pending(3)
    model.schedule(50, RECORD_RELEASE, model.on_record_release, 3, None)
    model.schedule(50, SWITCH, model.on_switch)
    model.store.write = lambda record: True
    model.advance(60)
    assert not model.allocator.active[3] and model.allocator.guard_count == [0] * GUARD_ENTRIES


def guard_expiring_at_decision(write_back):
    model = model_with()
    model.allocator.guard_frequency[0] = 40 << 11
    model.allocator.guard_count[0] = 1
    push(model, 100, 40)
    model.schedule(103, FRAME, model.on_frame_done, model.fft.generation)
    if write_back:
        model.schedule(104, WRITEBACK, model.on_writeback, 5, 1234)
    model.advance(200)
    return seeds(model)


def test_waiting_decision_compares_again():
    """A guard expires after the first compare, and a write-back delays the decision."""
    assert [(cycle, word) for cycle, _, word in guard_expiring_at_decision(True)] == [(105, 40 << 11)]
    assert guard_expiring_at_decision(False) == []


def test_quarter_bin_compare():
    model = model_with()
    model.allocator.active[3] = True
    model.allocator.frequency[3] = (40 << 11) + 511
    assert model.allocator.blocked(38 << 11, 0x01000)
    assert model.allocator.blocked(42 << 11, 0x01000)
    assert not model.allocator.blocked(37 << 11, 0x01000)

    # Bits 8:0 of the tolerance are ignored
    assert not model.allocator.blocked(37 << 11, 0x017FF)
    assert model.allocator.blocked(37 << 11, 0x01800)

    # Wraps from bin 255 to bin -256
    model.allocator.frequency[3] = (1 << 19) - 1
    assert model.allocator.blocked(seed_word(-256), 0x00200)
    assert not model.allocator.blocked(seed_word(-255), 0x00200)


def test_old_write_back_after_reseed():
    """A pass in flight when its channel is released and seeded again (F1)."""
    model = model_with()
    model.allocator.active[0] = True
    model.allocator.frequency[0] = 9999
    model.schedule(100, SWITCH, model.on_switch)
    push(model, 98, 40)
    push(model, 110, 40)
    model.schedule(120, WRITEBACK, model.on_writeback, 0, 9999)
    model.advance(200)
    assert seeds(model)[0][1] == 0
    assert model.allocator.seed_pending[0] and model.allocator.frequency[0] == 40 << 11
    assert model.allocator.switch_release_count == 1


def test_mode_switch_clears_guards_and_carries_pending():
    model = model_with()
    model.allocator.active[1] = True
    model.allocator.frequency[1] = 40 << 11
    model.allocator.active[2] = True
    model.allocator.frequency[2] = 80 << 11
    model.allocator.pending(2)
    model.schedule(50, RELEASE, model.on_release, 1, "sync")
    model.advance(60)
    assert model.allocator.guard_count[0] == 32
    model.schedule(70, SWITCH, model.on_switch)
    model.advance(71)
    assert model.allocator.guard_count == [0] * GUARD_ENTRIES
    assert model.allocator.carried[2] and model.allocator.active[2]

    # Neither the old guard nor the carried channel blocks a candidate now
    push(model, 100, 40)
    push(model, 110, 80)
    model.advance(200)
    assert [word for _, _, word in seeds(model)] == [40 << 11, 80 << 11]
