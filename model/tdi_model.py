# Deveron-TDI reference model

TILE = 32
FRAME_BEATS = 512
BANK_WORDS = 256
RESULT_BEATS = 512
DEFAULT_SLOTS = 24

CONTROL = 0x100
STATUS = 0x101
STACKS = 0x102
IDENTIFICATION = 0x103

STATUS_BUSY = 1 << 0
STATUS_STACK_OPEN = 1 << 1
STATUS_CLEAR_PASS = 1 << 2
STATUS_DRAIN = 1 << 3
STATUS_RESYNC = 1 << 4
ERROR_FRAMING = 1 << 8
ERROR_RESTART = 1 << 9
ERROR_ORPHAN = 1 << 10
ERROR_SLOT = 1 << 11
ERROR_OVERFLOW = 1 << 12
STICKY_BITS = ERROR_FRAMING | ERROR_RESTART | ERROR_ORPHAN | ERROR_SLOT | ERROR_OVERFLOW

MASK16 = 0xFFFF
MASK18 = 0x3FFFF
MASK32 = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bank_of(column, row):
    return (row % 2, column % 2)


def address_of(column, row):
    return 16 * (row >> 1) + (column >> 1)


def position(vector, origin, x, y):
    offset_x, offset_y, cosine, sine = vector
    origin_x, origin_y = origin
    u = cosine * x - sine * y + offset_x - (origin_x << 16)
    v = sine * x + cosine * y + offset_y - (origin_y << 16)
    return signed(u, 32), signed(v, 32)


def weights(u, v):
    column = u >> 16
    row = v >> 16
    fraction_x = (u >> 8) & 0xFF
    fraction_y = (v >> 8) & 0xFF
    rest_x = 256 - fraction_x
    rest_y = 256 - fraction_y
    return [
        (column, row, (rest_x * rest_y + 128) >> 8),
        (column + 1, row, (fraction_x * rest_y + 128) >> 8),
        (column, row + 1, (rest_x * fraction_y + 128) >> 8),
        (column + 1, row + 1, (fraction_x * fraction_y + 128) >> 8),
    ]


def drain_value(total, weight):
    if weight == 0:
        return 0
    return min(0xFFFF, (32 * total + weight) // (2 * weight))


def header_beat(slot, first, last, origin_x, origin_y):
    return (1 << 31) | (origin_y << 19) | (origin_x << 8) | (int(last) << 6) | (int(first) << 5) | slot


def pixel_beat(even, odd):
    return (odd << 16) | even


class TdiModel:

    def __init__(self, slots=DEFAULT_SLOTS):
        self.slots = slots
        self.results = []
        self.reset_compute()

    def reset_compute(self):
        self.slot_words = [[0, 0, 0, 0] for _ in range(self.slots)]
        self.enable = False
        self.errors = 0
        self.stacks = 0
        self.stack_open = False
        self.origin = (0, 0)
        self.frame = None
        self.beat_count = 0
        self.state = "resync"
        self.clear_banks()

    def clear_banks(self):
        self.sums = {(r, c): [0] * BANK_WORDS for r in range(2) for c in range(2)}
        self.weight_sums = {(r, c): [0] * BANK_WORDS for r in range(2) for c in range(2)}

    # register port

    def write(self, address, data):
        data &= MASK32
        if address < 4 * self.slots:
            word = address % 4
            if word >= 2:
                data &= MASK18
            self.slot_words[address // 4][word] = data
        elif address == CONTROL:
            self.enable = bool(data & 1)
            if data & 2:
                self.clear()
        elif address == STATUS:
            self.errors &= ~(data & STICKY_BITS)

    def read(self, address):
        if address < 4 * self.slots:
            value = self.slot_words[address // 4][address % 4]
            if address % 4 >= 2:
                value = signed(value, 18) & MASK32
            return value
        if address == CONTROL:
            return int(self.enable)
        if address == STATUS:
            value = self.errors
            if self.stack_open:
                value |= STATUS_BUSY | STATUS_STACK_OPEN
            if self.state == "resync":
                value |= STATUS_RESYNC
            return value
        if address == STACKS:
            return self.stacks
        if address == IDENTIFICATION:
            return (0x544449 << 8) | self.slots
        return 0

    def vector(self, slot):
        offset_x, offset_y, cosine, sine = self.slot_words[slot]
        return (signed(offset_x, 32), signed(offset_y, 32), signed(cosine, 18), signed(sine, 18))

    def clear(self):
        self.stack_open = False
        self.frame = None
        self.clear_banks()
        self.state = "resync"

    # pixel stream

    def ready(self):
        return self.enable or self.state == "pixels"

    def push(self, data, last):
        if not self.ready():
            return False
        data &= MASK32
        marker = bool(data >> 31)

        if self.state == "resync":
            if marker and data & (1 << 5):
                self.take_header(data, last)
            return True

        if self.state == "header":
            if marker:
                self.take_header(data, last)
            else:
                self.errors |= ERROR_FRAMING
            return True

        self.take_pixels(data, last)
        return True

    def take_header(self, data, last):
        slot = data & 0x1F
        first = bool(data & (1 << 5))
        closes = bool(data & (1 << 6))
        origin = ((data >> 8) & 0x7FF, (data >> 19) & 0x7FF)

        # open or restart the stack
        if first and self.stack_open:
            self.errors |= ERROR_RESTART
            self.clear_banks()
        if not first and not self.stack_open:
            self.errors |= ERROR_ORPHAN
        if first or not self.stack_open:
            self.origin = origin
            self.stack_open = True

        # copy the slot for the whole frame
        vector = None
        if slot < self.slots:
            vector = self.vector(slot)
        else:
            self.errors |= ERROR_SLOT

        self.frame = {"vector": vector, "last": closes, "origin": origin}
        self.beat_count = 0
        if last:
            self.end_frame()
        else:
            self.state = "pixels"

    def take_pixels(self, data, last):
        for half in range(2):
            index = 2 * self.beat_count + half
            value = (data >> (16 * half)) & 0xFFF
            self.splat(index, value)
        self.beat_count += 1

        if self.beat_count == FRAME_BEATS:
            if not last:
                self.errors |= ERROR_FRAMING
            self.end_frame()
        elif last:
            self.errors |= ERROR_FRAMING
            self.end_frame()

    def splat(self, index, value):
        vector = self.frame["vector"]
        if vector is None:
            return
        origin_x, origin_y = self.frame["origin"]
        x = origin_x + index % TILE
        y = origin_y + index // TILE
        u, v = position(vector, self.origin, x, y)
        for column, row, weight in weights(u, v):
            if not (0 <= column < TILE and 0 <= row < TILE):
                continue
            bank = bank_of(column, row)
            address = address_of(column, row)
            self.sums[bank][address] = (self.sums[bank][address] + value * weight) & MASK32
            total = self.weight_sums[bank][address] + weight
            if total > MASK16:
                self.errors |= ERROR_OVERFLOW
            self.weight_sums[bank][address] = total & MASK16

    def end_frame(self):
        closes = self.frame["last"]
        self.frame = None
        self.state = "header"
        if closes:
            self.stack_open = False
            self.drain()

    def drain(self):
        for row in range(TILE):
            for beat in range(TILE // 2):
                address = 16 * (row >> 1) + beat
                even = drain_value(self.sums[(row % 2, 0)][address], self.weight_sums[(row % 2, 0)][address])
                odd = drain_value(self.sums[(row % 2, 1)][address], self.weight_sums[(row % 2, 1)][address])
                self.results.append(((odd << 16) | even, row == TILE - 1 and beat == TILE // 2 - 1))
        self.clear_banks()
        self.stacks = (self.stacks + 1) & MASK32
