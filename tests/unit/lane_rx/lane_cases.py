#!/usr/bin/env python3
"""Bursts, descriptors and expected lane FIFO entries and syndromes for the lane_rx unit bench."""

import argparse
import pathlib
import random

DELIMITER = 0xB2C5_0FA1_4C7D_93E6
THRESHOLD = 4
PREAMBLE_WORDS = 8
SEARCH_WORDS = 32
LEAD_WORDS = 4
TIMED, ALIGNED, AT_START, AT_TIME = 0, 1, 2, 3
FRAME_CORE_CYCLES = 9645
FRAME_WORDS = 3000

# A window at the other rate may begin this many HI words after the previous window ends.
# The lane must refuse it below SWITCH_REFUSED, which depends on the rate that it leaves, and
# in between its counter's lag decides.
SWITCH_LEAD = 32
SWITCH_REFUSED = {1: 27, 0: 22}

# A window opens at most 64 bits after its start word in HI and 48 in LO, and the search
# reaches 63 and 31 bits back, so these preambles are the shortest that are always found.
SHORTEST_PREAMBLE = {1: 1, 0: 17}

RATES = {
    1: {"data": 216, "t": 16},
    0: {"data": 232, "t": 8},
}

# GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= 0x11D
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def generator(two_t):
    poly = [1]
    for root in range(two_t):
        factor = EXP[root]
        product = poly + [0]
        for i in range(len(poly)):
            product[i + 1] ^= gf_mul(poly[i], factor)
        poly = product
    return poly


def rs_parity(data, two_t):
    gen = generator(two_t)
    remainder = list(data) + [0] * two_t
    for i in range(len(data)):
        coefficient = remainder[i]
        if coefficient:
            for k in range(1, len(gen)):
                remainder[i + k] ^= gf_mul(gen[k], coefficient)
    return remainder[len(data):]


def syndromes(received, two_t):
    result = []
    for j in range(two_t):
        total = 0
        for byte in received:
            total = gf_mul(total, EXP[j]) ^ byte
        result.append(total)
    return result


def scrambler_bits(onu_id, count):
    seed = (0xFFFF_FFFF_FFFF << 10) | onu_id
    bits = [(seed >> (57 - i)) & 1 for i in range(58)]
    while len(bits) < count:
        k = len(bits)
        bits.append(bits[k - 58] ^ bits[k - 39])
    return bits[:count]


def to_bits(value_, width):
    return [(value_ >> (width - 1 - i)) & 1 for i in range(width)]


def to_words(bits):
    words = []
    for i in range(0, len(bits), 32):
        chunk = bits[i:i + 32] + [0] * (32 - len(bits[i:i + 32]))
        word = 0
        for bit in chunk:
            word = (word << 1) | bit
        words.append(word)
    return words


def check_delimiter(bits, delimiter_bits, true_end, threshold):
    """No window that ends before the delimiter's own last bit may match."""
    width = len(delimiter_bits)
    padded = [0] * 64 + bits
    offset = 64
    for end in range(width - 1, true_end + offset):
        window = padded[end - width + 1:end + 1]
        distance = sum(a ^ b for a, b in zip(window, delimiter_bits))
        if distance <= threshold:
            raise SystemExit(f"delimiter false match at bit {end - offset}, distance {distance}")
    window = padded[true_end + offset - width + 1:true_end + offset + 1]
    distance = sum(a ^ b for a, b in zip(window, delimiter_bits))
    if distance > threshold:
        raise SystemExit("delimiter does not match")


def first_match(bits, delimiter_bits, first_searched, searched, threshold):
    """Start of the first window that ends in a searched bit and matches, in arrival order."""
    width = len(delimiter_bits)
    for start in range(max(0, first_searched - width + 1), first_searched + searched - width + 1):
        window = bits[start:start + width]
        if len(window) == width and sum(a ^ b for a, b in zip(window, delimiter_bits)) <= threshold:
            return start
    return None


class Lane:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.descriptors = []
        self.bursts = []
        self.entries = []
        self.syndromes = []
        self.windows = 0
        self.codewords = 0
        self.switches = 0
        self.rate = 1
        self.frames = 0
        self.group = 0
        self.groups = 0
        self.resets = []
        self.leads = []
        self.line_end = 0
        self.stalls = []
        self.droppable = set()

    def descriptor(self, frame, start, fs_words, onu_id, row, rate, dropped=0):
        value_ = start | (fs_words << 16) | (onu_id << 32) | (row << 42) | (rate << 50) | ((frame & 1) << 51)
        value_ |= dropped << 52
        self.descriptors.append((frame, value_))
        self.frames = max(self.frames, frame)

    def window_at(self, rate):
        """A window that the lane opens, after a switch if its rate differs."""
        self.windows += 1
        if rate != self.rate:
            self.switches += 1
            self.rate = rate

    def marker(self, kind, fs_words, onu_id, row, rate, refused=0):
        data = row | (onu_id << 8) | (rate << 18) | (refused << 20) | (fs_words << 32)
        self.entries.append((data, (kind << 14) | (rate << 8), self.group))

    def encode(self, fs_words, onu_id, rate, errors):
        """Random FS data as codewords: the scrambled line bits, and the entries and syndromes
        that the lane must deliver if it finds the delimiter."""
        data_bytes = self.random.randbytes(4 * fs_words)
        k_bytes = RATES[rate]["data"]
        two_t = 2 * RATES[rate]["t"]
        chunks = [data_bytes[i:i + k_bytes] for i in range(0, len(data_bytes), k_bytes)]
        sent = []
        entries = []
        codewords = []
        for index, chunk in enumerate(chunks):
            codeword = list(chunk) + rs_parity(chunk, two_t)
            received = list(codeword)
            for position in errors.get(index, []):
                received[position] ^= self.random.randrange(1, 256)
            sent.extend(received)
            slot = (self.codewords + index) % 4
            last_codeword = index == len(chunks) - 1
            count = len(received) // 8
            for entry in range(count):
                data = int.from_bytes(bytes(received[8 * entry:8 * entry + 8]), "big")
                tag = (slot << 12) | ((entry == 0) << 11) | ((entry == count - 1) << 10)
                tag |= (last_codeword << 9) | (rate << 8)
                entries.append((data, tag))
            values = syndromes(received, two_t)
            if any(values) != bool(errors.get(index)):
                raise SystemExit("syndromes disagree with the injected errors")
            values += [0] * (32 - two_t)
            packed = 0
            for j, syndrome in enumerate(values):
                packed |= syndrome << (8 * j)
            codewords.append((packed, slot, rate, count))

        payload = [bit for byte in sent for bit in to_bits(byte, 8)]
        mask = scrambler_bits(onu_id, len(payload))
        return [a ^ b for a, b in zip(payload, mask)], entries, codewords

    def deliver(self, entries, codewords, droppable=False):
        if droppable:
            self.droppable.update(range(len(self.entries), len(self.entries) + len(entries)))
        self.entries += [entry + (self.group,) for entry in entries]
        self.syndromes += [codeword + (self.group,) for codeword in codewords]
        self.codewords += len(codewords)

    def burst(self, frame, start, fs_words, onu_id, row, rate, errors=None, delimiter_flips=0, gaps=0,
              droppable=False):
        """A burst on the line and what the lane must deliver for it. The data entries of a
        droppable burst may be missing, since they can meet a full FIFO, but never its marker."""
        errors = errors or {}
        self.descriptor(frame, start, fs_words, onu_id, row, rate)
        self.window_at(rate)
        self.marker(1, fs_words, onu_id, row, rate)
        scrambled, entries, codewords = self.encode(fs_words, onu_id, rate, errors)
        self.deliver(entries, codewords, droppable)

        width = 64 if rate else 32
        pattern = DELIMITER if rate else DELIMITER >> 32
        delimiter_bits = to_bits(pattern, width)
        sent_delimiter = list(delimiter_bits)
        for position in self.random.sample(range(width), delimiter_flips):
            sent_delimiter[position] ^= 1
        pad = self.random.randrange(1, 32)
        preamble = [(i + 1) & 1 for i in range(32 * PREAMBLE_WORDS + pad)]
        bits = preamble + sent_delimiter + scrambled
        check_delimiter(bits, delimiter_bits, len(preamble) + width - 1, THRESHOLD)
        words = to_words(bits) + [0, 0]

        sequence = [(1, word) for word in words]
        for _ in range(gaps):
            position = self.random.randrange(1, len(sequence))
            sequence.insert(position, (0, self.random.getrandbits(32)))
        first = start - 2 if rate else start - 8
        self.bursts.append((frame, rate, first, TIMED, 0, 0, sequence, 0))
        self.line_end = first + (len(sequence) - 2) * (1 if rate else 4)

    def reach(self, frame, start, fs_words, onu_id, row, rate, back, gap=False):
        """A burst whose delimiter begins back bits before the window's first searched word.

        The testbench launches word LEAD_WORDS of the sequence in the cycle in which the window
        opens. The rule counts every window that ends in a searched word, so the delimiter is
        found if back is less than its width. A gap puts an invalid word just ahead of the
        first searched word."""
        width = 64 if rate else 32
        found = back < width
        self.descriptor(frame, start, fs_words, onu_id, row, rate)
        self.window_at(rate)
        scrambled, entries, codewords = self.encode(fs_words, onu_id, rate, {})
        if found:
            self.marker(1, fs_words, onu_id, row, rate)
            self.deliver(entries, codewords)
        else:
            self.marker(2, fs_words, onu_id, row, rate)

        delimiter_bits = to_bits(DELIMITER if rate else DELIMITER >> 32, width)
        preamble = [(i + 1) & 1 for i in range(32 * LEAD_WORDS - back)]
        bits = preamble + delimiter_bits + scrambled
        searched = bits + [0] * (32 * SEARCH_WORDS)
        match = first_match(searched, delimiter_bits, 32 * LEAD_WORDS, 32 * SEARCH_WORDS, THRESHOLD)
        if match != (len(preamble) if found else None):
            raise SystemExit(f"delimiter {back} bits before the window matches at {match}")

        sequence = [(1, word) for word in to_words(bits) + [0, 0]]
        lead = LEAD_WORDS
        if gap:
            sequence.insert(lead, (0, self.random.getrandbits(32)))
            lead += 1
        self.bursts.append((frame, rate, start, ALIGNED, lead, 0, sequence, 0))

    def lagged(self, frame, start, fs_words, onu_id, row, rate, preamble_bits, mode=AT_START):
        """A burst whose first bit is on the line at its start word in frame time, after a line
        of zeros. The testbench shifts it at run time, from where the window will open or, at
        its time, from where the clock edges fall."""
        self.descriptor(frame, start, fs_words, onu_id, row, rate)
        self.window_at(rate)
        self.marker(1, fs_words, onu_id, row, rate)
        scrambled, entries, codewords = self.encode(fs_words, onu_id, rate, {})
        self.deliver(entries, codewords)

        width = 64 if rate else 32
        delimiter_bits = to_bits(DELIMITER if rate else DELIMITER >> 32, width)
        idle = [0] * (32 * LEAD_WORDS)
        preamble = [(i + 1) & 1 for i in range(preamble_bits)]
        bits = idle + preamble + delimiter_bits + scrambled
        check_delimiter(bits, delimiter_bits, len(idle) + len(preamble) + width - 1, THRESHOLD)
        sequence = [(1, word) for word in to_words(bits) + [0, 0]]
        self.bursts.append((frame, rate, start, mode, len(idle), preamble_bits, sequence, self.group))
        burst_bits = len(bits) - len(idle)
        self.line_end = start + (burst_bits + (4 if rate else 1) * 8 - 1) // ((4 if rate else 1) * 8)

    def missed(self, frame, start, fs_words, onu_id, row, rate):
        self.descriptor(frame, start, fs_words, onu_id, row, rate)
        self.window_at(rate)
        self.marker(2, fs_words, onu_id, row, rate)

    def refused(self, frame, start, fs_words, onu_id, row, rate):
        self.descriptor(frame, start, fs_words, onu_id, row, rate)
        self.marker(2, fs_words, onu_id, row, rate, refused=1)

    def dropped(self, frame, start, fs_words, onu_id, row, rate):
        """A burst whose grants the grant manager dropped: a lost marker at its turn, and no
        switch, window or CDR reset."""
        self.descriptor(frame, start, fs_words, onu_id, row, rate, dropped=1)
        self.marker(2, fs_words, onu_id, row, rate)

    def switched(self, frame, gap, onu_id, row, rate):
        """A short burst at the other rate, with a 64-bit preamble, whose first bit comes gap HI
        words after the previous burst's last bit. Below SWITCH_REFUSED the lane must refuse
        it, from SWITCH_LEAD on it must deliver it, and in between it may do either, so the
        bench takes whichever comes and checks the rest of the run against it."""
        start = self.line_end + gap
        if gap < SWITCH_REFUSED[1 - rate]:
            self.refused(frame, start, 2, onu_id, row, rate)
        else:
            if gap < SWITCH_LEAD:
                self.groups += 1
                self.group = self.groups
                self.marker(2, 2, onu_id, row, rate, refused=1)
                self.entries[-1] = self.entries[-1][:2] + (-self.group,)
            self.lagged(frame, start, 2, onu_id, row, rate, 64, AT_TIME)
            self.group = 0
        self.leads.append((frame, start, gap, rate))

    def stall(self, frame, first, last):
        """The core side reads no FIFO entry from frame word first to frame word last."""
        self.stalls.append((frame, first, last))

    def reset(self, kind, frame, word, cdr=0):
        """A lane or core reset, at a frame word or inside the first CDR reset pulse that
        begins after it. It cuts the last burst: its entries may be seen only in part, and its
        window gives no CDR reset. The codeword slots count from 0 again afterwards."""
        self.resets.append((kind, frame, word, cdr, len(self.entries), len(self.syndromes)))
        self.windows -= 1
        self.codewords = 0
        self.rate = 1

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "descriptors.txt", "w") as out:
            for frame, value_ in self.descriptors:
                out.write(f"{frame} {value_:016x}\n")
        with open(folder / "line.txt", "w") as out:
            for frame, rate, first, mode, anchor, preamble, sequence, group in self.bursts:
                out.write(f"{frame} {rate} {first} {len(sequence)} {mode} {anchor} {preamble} {group}\n")
                for valid, word in sequence:
                    out.write(f"{valid} {word:08x}\n")
        with open(folder / "entries.txt", "w") as out:
            for index, (data, tag, group) in enumerate(self.entries):
                out.write(f"{data:016x} {tag:04x} {group} {int(index in self.droppable)}\n")
        with open(folder / "syndromes.txt", "w") as out:
            for packed, slot, rate, entries, group in self.syndromes:
                out.write(f"{packed:064x} {slot} {rate} {entries} {group}\n")
        with open(folder / "resets.txt", "w") as out:
            for kind, frame, word, cdr, entries, codewords in self.resets:
                out.write(f"{kind} {frame} {word} {cdr} {entries} {codewords}\n")
        with open(folder / "leads.txt", "w") as out:
            for frame, start, gap, rate in self.leads:
                out.write(f"{frame} {start} {gap} {rate}\n")
        with open(folder / "stalls.txt", "w") as out:
            for frame, first, last in self.stalls:
                out.write(f"{frame} {first} {last}\n")
        with open(folder / "summary.txt", "w") as out:
            out.write(f"{len(self.descriptors)} {len(self.bursts)} {len(self.entries)} {len(self.syndromes)} "
                      f"{self.windows} {self.frames} {self.switches} {len(self.resets)} {len(self.leads)} "
                      f"{len(self.stalls)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    lane = Lane(arguments.seed)

    # Frame 1: HI bursts, a miss, a switch to LO, a refusal and a switch back
    lane.burst(1, 300, 60, 0x155, 0x10, 1)
    lane.burst(1, 900, 130, 0x2AB, 0x20, 1, errors={1: [5, 100, 247]}, delimiter_flips=2, gaps=6)
    lane.missed(1, 1500, 40, 0x001, 0x30, 1)
    lane.burst(1, 2000, 64, 0x3C3, 0x40, 0, errors={1: [3]}, gaps=3)
    lane.refused(1, lane.line_end + 16, 20, 0x004, 0x48, 1)
    lane.burst(1, 2700, 2, 0x0F0, 0x50, 1)
    lane.lagged(1, 2850, 2, 0x0F1, 0x51, 1, SHORTEST_PREAMBLE[1])

    # Frame 2: more errors than t, cut by a core reset in its CDR reset, then a LO descriptor
    # for frame 3 that switches early
    lane.burst(2, 200, 112, 0x066, 0x01, 1, errors={0: list(range(0, 170, 10))})
    lane.reset("core", 2, 200, cdr=1)
    lane.burst(3, 100, 30, 0x1FF, 0x81, 0, errors={0: [0, 60]})

    # Frame 3: LO delimiters that begin before the window, and a window late by the counter's
    # step, since the frame's snapshot leaves the LO counter at 3 modulo 4. A lane reset cuts
    # the last one's CDR reset.
    for index, back in enumerate((1, 24, 31, 32)):
        lane.reach(3, 500 + 300 * index, 2, 0x200 + index, 0x90 + index, 0, back)
    lane.lagged(3, 1700, 2, 0x210, 0x98, 0, SHORTEST_PREAMBLE[0])
    lane.reset("lane", 3, 1700, cdr=1)

    # Frame 4: a lane reset in the middle of a LO burst; frame 5: HI again without a switch
    lane.burst(4, 300, 400, 0x0AA, 0x02, 0)
    lane.reset("lane", 4, 900)
    lane.burst(5, 400, 90, 0x123, 0x83, 1, errors={1: [7]})

    # Frame 5: bursts whose grants were dropped, at the other rate and at this one, then HI
    # delimiters that begin before the window, one across an invalid word
    lane.dropped(5, 600, 20, 0x0DD, 0x84, 0)
    lane.dropped(5, 700, 10, 0x0DE, 0x85, 1)
    for index, back in enumerate((1, 31, 32, 63, 64)):
        lane.reach(5, 800 + 200 * index, 2, 0x300 + index, 0xA0 + index, 1, back)
    lane.reach(5, 1800, 2, 0x310, 0xA8, 1, 40, gap=True)

    # Frames 6 on: a window at the other rate at each lead over the previous window's end, from
    # HI to LO and back, seven pairs a frame, each pair far from the next
    frame = 5
    pairs = 7
    index = 0
    for first_rate, leads in ((1, range(16, 57)), (0, range(16, 101))):
        for gap in leads:
            if pairs == 7:
                frame += 1
                pairs = 0
                start = 100
            lane.lagged(frame, start, 2, 0x100 + index % 256, index % 256, first_rate, 64, AT_TIME)
            lane.switched(frame, gap, 0x200 + index % 256, (index + 128) % 256, 1 - first_rate)
            start = lane.line_end + 120
            pairs += 1
            index += 1

    # Last frame: the core side stops reading while the FIFO fills. Lost markers of dropped
    # bursts, then a start marker, meet the full FIFO, the second stall ends in the middle of
    # its burst, and the third with lost markers queued behind a start marker.
    frame += 1
    lane.stall(frame, 150, 600)
    lane.burst(frame, 200, 130, 0x041, 0x00, 1, droppable=True)
    lane.dropped(frame, 400, 20, 0x042, 0x01, 0)
    lane.dropped(frame, 410, 10, 0x043, 0x02, 1)
    lane.dropped(frame, 420, 10, 0x044, 0x03, 1)
    lane.burst(frame, 800, 30, 0x045, 0x04, 1)

    lane.stall(frame, 1100, 1500)
    lane.burst(frame, 1200, 130, 0x046, 0x05, 1, droppable=True)
    lane.burst(frame, 1420, 130, 0x047, 0x06, 1, droppable=True)

    lane.stall(frame, 2000, 2600)
    lane.burst(frame, 2100, 130, 0x048, 0x07, 1, droppable=True)
    lane.burst(frame, 2320, 20, 0x049, 0x08, 1, droppable=True)
    lane.dropped(frame, 2400, 20, 0x04A, 0x09, 0)
    lane.dropped(frame, 2410, 10, 0x04B, 0x0A, 1)
    lane.burst(frame, 2700, 2, 0x04C, 0x0B, 1)

    lane.write(arguments.folder)


if __name__ == "__main__":
    main()
