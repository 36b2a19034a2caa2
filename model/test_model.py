#!/usr/bin/env python3
# Reference model self-test

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tdi_model as tdi


def load_identity_slot(model, slot, offset_x=0, offset_y=0):
    model.write(4 * slot + 0, offset_x)
    model.write(4 * slot + 1, offset_y)
    model.write(4 * slot + 2, 1 << 16)
    model.write(4 * slot + 3, 0)


def send_frame(model, slot, first, last, origin, pixel):
    model.push(tdi.header_beat(slot, first, last, *origin), False)
    for beat in range(tdi.FRAME_BEATS):
        even = pixel(2 * beat % 32, 2 * beat // 32)
        odd = pixel((2 * beat + 1) % 32, (2 * beat + 1) // 32)
        model.push(tdi.pixel_beat(even, odd), beat == tdi.FRAME_BEATS - 1)


def result_grid(model):
    grid = {}
    for index, (data, _) in enumerate(model.results[-tdi.RESULT_BEATS:]):
        row, beat = divmod(index, 16)
        grid[(2 * beat, row)] = data & 0xFFFF
        grid[(2 * beat + 1, row)] = data >> 16
    return grid


def test_integer_position_weight():
    assert tdi.weights(5 << 16, 7 << 16) == [(5, 7, 256), (6, 7, 0), (5, 8, 0), (6, 8, 0)]


def test_half_pixel_weights():
    assert tdi.weights(0x8000, 0x8000) == [(0, 0, 64), (1, 0, 64), (0, 1, 64), (1, 1, 64)]


def test_fraction_truncated_to_eight_bits():
    assert tdi.weights(0x00FF, 0) == [(0, 0, 256), (1, 0, 0), (0, 1, 0), (1, 1, 0)]


def test_negative_coordinate_floors():
    assert [entry[:2] for entry in tdi.weights(-0x8000, 0)] == [(-1, 0), (0, 0), (-1, 1), (0, 1)]


def test_drain_rounds_ties_up():
    assert tdi.drain_value(1, 32) == 1
    assert tdi.drain_value(3, 32) == 2
    assert tdi.drain_value(1, 33) == 0


def test_drain_saturates():
    assert tdi.drain_value(4095, 1) == 65520
    assert tdi.drain_value(4096, 1) == 65535
    assert tdi.drain_value(0xFFFFFFFF, 1) == 65535


def test_zero_weight_gives_zero():
    assert tdi.drain_value(12345, 0) == 0


def test_bank_mapping():
    assert tdi.bank_of(3, 2) == (0, 1)
    assert tdi.address_of(3, 2) == 17
    assert tdi.address_of(31, 31) == 255


def test_cosine_reads_sign_extended():
    model = tdi.TdiModel()
    model.write(2, 0x3FFFF)
    assert model.read(2) == 0xFFFFFFFF
    assert model.read(tdi.IDENTIFICATION) == 0x54444900 | tdi.DEFAULT_SLOTS
    assert model.read(4 * tdi.DEFAULT_SLOTS) == 0


def test_identity_stack():
    model = tdi.TdiModel()
    load_identity_slot(model, 0)
    model.write(tdi.CONTROL, 1)
    send_frame(model, 0, True, True, (100, 200), lambda x, y: 1000)
    assert len(model.results) == tdi.RESULT_BEATS
    assert [index for index, (_, last) in enumerate(model.results) if last] == [511]
    assert set(result_grid(model).values()) == {16000}
    assert model.read(tdi.STACKS) == 1


def test_half_pixel_shift():
    # Column i takes half of source columns i and i - 1, so 16 * 10 * (i - 0.5)
    model = tdi.TdiModel()
    load_identity_slot(model, 3, offset_x=0x8000)
    model.write(tdi.CONTROL, 1)
    send_frame(model, 3, True, True, (0, 0), lambda x, y: 10 * x)
    grid = result_grid(model)
    assert grid[(0, 0)] == 0
    assert grid[(5, 9)] == 720
    assert grid[(31, 31)] == 4880


def test_weight_overflow_wraps():
    # 1,024 pixels of weight 256 on one entry wrap the 16-bit weight to zero
    model = tdi.TdiModel()
    model.write(tdi.CONTROL, 1)
    send_frame(model, 0, True, True, (0, 0), lambda x, y: 7)
    assert model.read(tdi.STATUS) & tdi.ERROR_OVERFLOW
    assert result_grid(model)[(0, 0)] == 0


def test_resync_discards_until_first_header():
    model = tdi.TdiModel()
    load_identity_slot(model, 0)
    model.write(tdi.CONTROL, 1)
    model.push(0x00050005, False)
    model.push(tdi.header_beat(0, False, True, 0, 0), True)
    assert model.read(tdi.STATUS) == tdi.STATUS_RESYNC
    send_frame(model, 0, True, True, (0, 0), lambda x, y: 1)
    assert model.read(tdi.STATUS) == 0
    assert len(model.results) == tdi.RESULT_BEATS


def test_header_only_last_frame_drains():
    model = tdi.TdiModel()
    load_identity_slot(model, 0)
    model.write(tdi.CONTROL, 1)
    send_frame(model, 0, True, False, (0, 0), lambda x, y: 50)
    model.push(tdi.header_beat(0, False, True, 0, 0), True)
    assert set(result_grid(model).values()) == {800}


def test_bad_slot_drops_pixels_and_keeps_flags():
    model = tdi.TdiModel()
    model.write(tdi.CONTROL, 1)
    send_frame(model, 30, True, True, (0, 0), lambda x, y: 50)
    assert model.read(tdi.STATUS) & tdi.ERROR_SLOT
    assert set(result_grid(model).values()) == {0}


def test_early_tlast_sets_framing_error():
    model = tdi.TdiModel()
    load_identity_slot(model, 0)
    model.write(tdi.CONTROL, 1)
    model.push(tdi.header_beat(0, True, True, 0, 0), False)
    model.push(tdi.pixel_beat(9, 9), True)
    assert model.read(tdi.STATUS) & tdi.ERROR_FRAMING
    grid = result_grid(model)
    assert grid[(0, 0)] == 144 and grid[(1, 0)] == 144 and grid[(2, 0)] == 0


def test_enable_low_refuses_header():
    model = tdi.TdiModel()
    assert not model.push(tdi.header_beat(0, True, True, 0, 0), True)


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except AssertionError:
            failed += 1
            print("FAIL  %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
