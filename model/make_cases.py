#!/usr/bin/env python3
# Mixed case generator
#
# Generates tests/cases/mixed.regs.hex, mixed.stim.hex and mixed.exp.hex from the
# reference model. The hex files carry no comment line because the testbench reads
# them with $readmemh. Run it again after any change to the model and commit the
# three files with it.

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tdi_model as tdi

SEED = 20481
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def frame_vector(rng, origin, frame_origin, shift_x=0):
    # Small roll angles, kept as integers so every host gives the same words
    sine = rng.randrange(-2300, 2301)
    cosine = math.isqrt(65536 * 65536 - sine * sine)

    # Rotate about the tile centre and add a sub-pixel offset
    centre_x = (31 * 65536 - 31 * cosine + 31 * sine) >> 1
    centre_y = (31 * 65536 - 31 * sine - 31 * cosine) >> 1
    fraction_x = rng.randrange(-32768, 32768) + shift_x * 65536
    fraction_y = rng.randrange(-32768, 32768)
    offset_x = (origin[0] << 16) - cosine * frame_origin[0] + sine * frame_origin[1] + centre_x + fraction_x
    offset_y = (origin[1] << 16) - sine * frame_origin[0] - cosine * frame_origin[1] + centre_y + fraction_y
    return (tdi.signed(offset_x, 32), tdi.signed(offset_y, 32), cosine, sine)


def build(rng):
    # stack layout: frame count, index of a frame shifted partly out, header-only last frame
    stacks = [
        {"frames": 3, "outside": None, "empty_last": True},
        {"frames": 4, "outside": 2, "empty_last": False},
        {"frames": 2, "outside": None, "empty_last": False},
    ]

    writes = []
    beats = []
    slot = 0
    for stack in stacks:
        origin = (rng.randrange(0, 2048 - 40), rng.randrange(0, 2048 - 40))
        for index in range(stack["frames"]):
            first = index == 0
            last = index == stack["frames"] - 1
            frame_origin = origin
            if not first:
                frame_origin = (origin[0] + rng.randrange(0, 4), origin[1] + rng.randrange(0, 4))
            shift = 6 if stack["outside"] == index else 0
            vector = frame_vector(rng, origin, frame_origin, shift)
            for word, value in enumerate(vector):
                writes.append((4 * slot + word, value & tdi.MASK32))

            header = tdi.header_beat(slot, first, last, *frame_origin)
            slot += 1
            if last and stack["empty_last"]:
                beats.append((header, True))
                continue
            beats.append((header, False))
            for beat in range(tdi.FRAME_BEATS):
                pixels = tdi.pixel_beat(rng.randrange(4096), rng.randrange(4096))
                beats.append((pixels, beat == tdi.FRAME_BEATS - 1))

    writes.append((tdi.CONTROL, 1))
    return writes, beats


def main():
    rng = random.Random(SEED)
    writes, beats = build(rng)

    model = tdi.TdiModel()
    for address, data in writes:
        model.write(address, data)
    for data, last in beats:
        if not model.push(data, last):
            raise SystemExit("model refused a beat")

    errors = model.read(tdi.STATUS) & tdi.STICKY_BITS
    if errors:
        raise SystemExit("mixed case raised errors 0x%03x" % errors)

    CASES.mkdir(parents=True, exist_ok=True)
    with open(CASES / "mixed.regs.hex", "w") as out:
        out.writelines("%03x%08x\n" % (address, data) for address, data in writes)
    with open(CASES / "mixed.stim.hex", "w") as out:
        out.writelines("%09x\n" % ((int(last) << 32) | data) for data, last in beats)
    with open(CASES / "mixed.exp.hex", "w") as out:
        out.writelines("%09x\n" % ((int(last) << 32) | data) for data, last in model.results)

    print("mixed: %d register writes, %d stream beats, %d result beats, %d stacks"
          % (len(writes), len(beats), len(model.results), model.read(tdi.STACKS)))


if __name__ == "__main__":
    main()
