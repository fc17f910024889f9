"""Reference model of Glockner-CEP at the ports of cep_quad and cep_top.

The model is untimed. Events, positions and host words take effect in the
order of the calls, and every command runs to its end before the next word.
"""

import argparse
import sys

QUADRANT_SPAN = 524288
WINDOW_ROWS = 64
BANK_WORDS = 512
COUNT_MAX = 0xFFFF
COUNTER_MAX = 0xFFFFFFFF
ERRORS_MAX = 0xFFFF
ABORT_FLAG = 1 << 31

OP_MAP = 1
OP_WINDOW = 2
OP_MODE = 3
OP_START = 4
OP_READOUT = 5
OP_CLEAR = 6


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_port(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{value} does not fit {bits}-bit two's complement")
    return value & ((1 << bits) - 1)


# partition

def unpack_patch(word):
    return [[(word >> (10 * (5 * r + c))) & 0x3FF for c in range(5)] for r in range(5)]


def pack_patch(samples):
    word = 0
    for r in range(5):
        for c in range(5):
            word |= (samples[r][c] & 0x3FF) << (10 * (5 * r + c))
    return word


def masked(samples, mode3x3):
    if not mode3x3:
        return [row[:] for row in samples]
    return [[samples[r][c] if 1 <= r <= 3 and 1 <= c <= 3 else 0 for c in range(5)] for r in range(5)]


def moments(samples, mode3x3):
    s = masked(samples, mode3x3)
    row_sums = [sum(s[r]) for r in range(5)]
    col_sums = [sum(s[r][c] for r in range(5)) for c in range(5)]
    q = sum(row_sums)
    nx = sum(c * col_sums[c] for c in range(5))
    ny = sum(r * row_sums[r] for r in range(5))
    return q, nx, ny


def ratio_bins(samples, mode3x3):
    q, nx, ny = moments(samples, mode3x3)
    if q == 0:
        return 16, 8

    dx = 2 * nx - 3 * q
    dy = 2 * ny - 3 * q

    if dx < 0:
        bin_x = 0
    elif dx >= 2 * q:
        bin_x = 31
    else:
        bin_x = 16 * dx // q

    if dy < 0:
        bin_y = 0
    elif dy >= 2 * q:
        bin_y = 15
    else:
        bin_y = 8 * dy // q

    return bin_x, bin_y


def map_address(bin_x, bin_y):
    return 16 * bin_x + bin_y


def map_entry(off_x, off_y):
    return (to_port(off_y, 16) << 16) | to_port(off_x, 16)


def map_offsets(entry):
    return signed(entry, 16), signed(entry >> 16, 16)


def position(samples, col, row, mode3x3, map_words):
    bin_x, bin_y = ratio_bins(samples, mode3x3)
    off_x, off_y = map_offsets(map_words[map_address(bin_x, bin_y)])
    pos_x = 256 * col + off_x
    pos_y = 256 * row + off_y

    # 21 bits hold -32768 to 556799, so this only fires on a model fault
    to_port(pos_x, 21)
    to_port(pos_y, 21)
    return pos_x, pos_y


# top

def window_bin(quadrant, pos_x, pos_y, ox, oy):
    gx = pos_x + QUADRANT_SPAN * (quadrant % 2)
    gy = pos_y + QUADRANT_SPAN * (quadrant // 2)
    return gx // 64 - ox, gy // 64 - oy


def in_window(x, y, n_banks):
    return 0 <= x < 16 * n_banks and 0 <= y < WINDOW_ROWS


def bank_location(x, y, n_banks):
    p = x // 2
    return (p + y) % n_banks, 8 * y + p // n_banks, x % 2


def bank_of(x, y, n_banks):
    return bank_location(x, y, n_banks)[0]


def raster_bins(word_index, n_banks):
    y = word_index // (8 * n_banks)
    p = word_index % (8 * n_banks)
    return (2 * p, y), (2 * p + 1, y)


def frame_length(n_banks):
    return BANK_WORDS * n_banks + 3


def aborted_frame(words_sent, n_banks):
    """Frame seen after a core reset, from the words that had moved or stood on the outputs."""
    sent = len(words_sent)
    if sent == 0:
        return []
    if sent == frame_length(n_banks):
        return list(words_sent)

    # no outcome is defined for a reset with T0 or T1 on the outputs, so refuse it
    if sent > BANK_WORDS * n_banks:
        raise ValueError("core reset with a trailer word on the outputs")
    return list(words_sent) + [0, 0, ABORT_FLAG]


# host packets

class HostDecoder:
    """Turns host words into actions, one packet at a time.

    feed() returns a list of actions, each a tuple:
    ("map", quadrant, address, entry), ("window", ox, oy), ("mode", mode3x3),
    ("start", run), ("readout",), ("clear",), ("error",).
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "header"
        self.quadrant = 0
        self.address = 0
        self.remaining = 0

    def feed(self, data, last):
        data &= 0xFFFFFFFF
        last = bool(last)

        if self.state == "header":
            return self._header(data, last)

        if self.state == "drop":
            if last:
                self.state = "header"
                return [("error",)]
            return []

        # map entries are written as they arrive, whatever follows
        actions = [("map", self.quadrant, self.address, data)]
        self.address = (self.address + 1) % BANK_WORDS
        self.remaining -= 1

        if self.remaining == 0 and last:
            self.state = "header"
        elif self.remaining == 0:
            self.state = "drop"
        elif last:
            self.state = "header"
            actions.append(("error",))
        return actions

    def _header(self, data, last):
        opcode = data >> 28

        if opcode == OP_MAP:
            if last:
                return [("error",)]
            self.quadrant = (data >> 26) & 0x3
            self.address = (data >> 16) & 0x1FF
            self.remaining = (data & 0x1FF) + 1
            self.state = "map"
            return []

        if OP_WINDOW <= opcode <= OP_CLEAR:
            if not last:
                self.state = "drop"
                return []
            if opcode == OP_WINDOW:
                return [("window", data & 0x3FFF, (data >> 14) & 0x3FFF)]
            if opcode == OP_MODE:
                return [("mode", data & 1)]
            if opcode == OP_START:
                return [("start", data & 1)]
            if opcode == OP_READOUT:
                return [("readout",)]
            return [("clear",)]

        if last:
            return [("error",)]
        self.state = "drop"
        return []


def header_map(quadrant, start, count):
    return (OP_MAP << 28) | (quadrant << 26) | (start << 16) | (count - 1)


def header_window(ox, oy):
    return (OP_WINDOW << 28) | (oy << 14) | ox


def header_mode(mode3x3):
    return (OP_MODE << 28) | mode3x3


def header_start(run):
    return (OP_START << 28) | run


def header_readout():
    return OP_READOUT << 28


def header_clear():
    return OP_CLEAR << 28


class Top:
    """cep_top with its four partitions.

    Maps and banks start at zero. On silicon neither is cleared by reset, so a
    bench must load the maps and send CLEAR before comparing with the model.
    """

    def __init__(self, n_banks=8):
        if not 6 <= n_banks <= 12:
            raise ValueError("N_BANKS must be 6 to 12")
        self.n_banks = n_banks
        self.maps = [[0] * BANK_WORDS for _ in range(4)]
        self.banks = [[0] * BANK_WORDS for _ in range(n_banks)]
        self.decoder = HostDecoder()
        self.readout_in_reset = False
        self.frames = []
        self.core_reset()

    def core_reset(self):
        self.run = 0
        self.mode3x3 = 0
        self.ox = 0
        self.oy = 0
        self.counted = 0
        self.dropped = 0
        self.errors = 0
        self.decoder.reset()

    # events and positions

    def event(self, quadrant, samples, col, row):
        pos_x, pos_y = position(samples, col, row, self.mode3x3, self.maps[quadrant])
        self.accumulate(quadrant, pos_x, pos_y)
        return pos_x, pos_y

    def accumulate(self, quadrant, pos_x, pos_y):
        x, y = window_bin(quadrant, pos_x, pos_y, self.ox, self.oy)
        if not self.run or not in_window(x, y, self.n_banks):
            self.dropped = min(self.dropped + 1, COUNTER_MAX)
            return False

        bank, word, half = bank_location(x, y, self.n_banks)
        shift = 16 * half
        count = (self.banks[bank][word] >> shift) & 0xFFFF
        if count < COUNT_MAX:
            self.banks[bank][word] += 1 << shift
        self.counted = min(self.counted + 1, COUNTER_MAX)
        return True

    def count(self, x, y):
        bank, word, half = bank_location(x, y, self.n_banks)
        return (self.banks[bank][word] >> (16 * half)) & 0xFFFF

    # host stream

    def host_word(self, data, last):
        for action in self.decoder.feed(data, last):
            self.apply(action)

    def host_packet(self, words):
        for index, data in enumerate(words):
            self.host_word(data, index == len(words) - 1)

    def apply(self, action):
        kind = action[0]
        if kind == "map":
            _, quadrant, address, entry = action
            self.maps[quadrant][address] = entry
        elif kind == "window":
            self.ox, self.oy = action[1], action[2]
        elif kind == "mode":
            self.mode3x3 = action[1]
        elif kind == "start":
            self.run = action[1]
        elif kind == "readout":
            if not self.readout_in_reset:
                self.frames.append(self.frame())
        elif kind == "clear":
            self.clear()
        elif kind == "error":
            self.errors = min(self.errors + 1, ERRORS_MAX)

    def clear(self):
        self.banks = [[0] * BANK_WORDS for _ in range(self.n_banks)]
        self.counted = 0
        self.dropped = 0
        self.errors = 0

    # readout

    def frame(self):
        words = []
        for index in range(BANK_WORDS * self.n_banks):
            (x, y), _ = raster_bins(index, self.n_banks)
            bank, word, _ = bank_location(x, y, self.n_banks)
            words.append(self.banks[bank][word])
        words.append(self.counted)
        words.append(self.dropped)
        words.append(self.errors & ERRORS_MAX)
        return words


def check(condition, what):
    if not condition:
        raise AssertionError(what)


def selftest():
    flat = [[100] * 5 for _ in range(5)]
    check(ratio_bins(flat, 0) == (16, 8), "flat patch, 5x5")
    check(ratio_bins(flat, 1) == (16, 8), "flat patch, 3x3")
    check(ratio_bins([[0] * 5 for _ in range(5)], 1) == (16, 8), "Q = 0")

    edge = [0] * BANK_WORDS
    edge[map_address(16, 8)] = map_entry(256, 0)
    check(position(flat, 2047, 0, 0, edge)[0] == 524288, "column 2047 plus 256")

    for n_banks in range(6, 13):
        seen = {bank_location(x, y, n_banks)
                for y in range(WINDOW_ROWS) for x in range(16 * n_banks)}
        check(len(seen) == 2 * BANK_WORDS * n_banks, f"bank mapping at N = {n_banks}")

        top = Top(n_banks)
        top.host_packet([header_readout()])
        check(len(top.frames[0]) == frame_length(n_banks), f"frame length at N = {n_banks}")

    top = Top(8)
    top.host_packet([header_start(1)])
    top.accumulate(0, 0, 0)
    top.host_word(0xF0000000, True)
    top.host_packet([header_readout()])
    check(top.frames[0][0] == 1, "first bin counted")
    check(top.frames[0][-3:] == [1, 0, 1], "trailer")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Glockner-CEP reference model")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    parser.add_argument("--bins", metavar="SAMPLE", type=int, nargs=25,
                        help="print the ratio bins of a patch given row by row")
    parser.add_argument("--mode3x3", action="store_true")
    args = parser.parse_args(argv)

    if args.selftest:
        selftest()
        print("selftest passed")
    if args.bins:
        samples = [args.bins[5 * r:5 * r + 5] for r in range(5)]
        bin_x, bin_y = ratio_bins(samples, args.mode3x3)
        print(f"bin_x {bin_x} bin_y {bin_y} address {map_address(bin_x, bin_y)}")
    if not args.selftest and not args.bins:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
