"""Reference model of the upstream deframer's data path."""

from __future__ import annotations

from dataclasses import dataclass, field


# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1

FIELD_POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a: int, b: int) -> int:
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a: int, b: int) -> int:
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow_alpha(power: int) -> int:
    return EXP[power % 255]


# Polynomials are lists of coefficients, lowest degree first

def poly_eval(poly: list[int], x: int) -> int:
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul(a: list[int], b: list[int]) -> list[int]:
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        for j, bj in enumerate(b):
            product[i + j] ^= gf_mul(ai, bj)
    return product


def poly_degree(poly: list[int]) -> int:
    for index in range(len(poly) - 1, -1, -1):
        if poly[index]:
            return index
    return -1


# Reed-Solomon codes

@dataclass
class DecodeResult:
    received: list[int]
    syndromes: list[int]
    locator: list[int]
    degree: int
    roots: list[int]
    corrected: list[int]
    uncorrectable: bool

    @property
    def data(self) -> list[int]:
        return self.corrected[: len(self.corrected) - len(self.syndromes)]

    @property
    def errors_corrected(self) -> bool:
        return not self.uncorrectable and any(self.syndromes)


class ReedSolomon:
    """RS over GF(2^8) with g(x) = (x - a^0) ... (x - a^(2t-1)), shortened by leading zero bytes."""

    def __init__(self, data_bytes: int, t: int):
        self.data_bytes = data_bytes
        self.t = t
        self.parity_bytes = 2 * t
        self.length = data_bytes + self.parity_bytes
        generator = [1]
        for root in range(self.parity_bytes):
            generator = poly_mul(generator, [gf_pow_alpha(root), 1])
        self.generator = generator

    def encode(self, data: list[int]) -> list[int]:
        if not 0 < len(data) <= self.data_bytes:
            raise ValueError(f"{len(data)} data bytes do not fit RS(.., {self.data_bytes})")

        # Parity is the remainder of m(x) x^2t / g(x), highest degree first
        parity = [0] * self.parity_bytes
        for byte in data:
            feedback = byte ^ parity[0]
            parity = parity[1:] + [0]
            if feedback:
                for index in range(self.parity_bytes):
                    parity[index] ^= gf_mul(feedback, self.generator[self.parity_bytes - 1 - index])
        return list(data) + parity

    def syndromes(self, received: list[int]) -> list[int]:
        result = []
        for j in range(self.parity_bytes):
            root = gf_pow_alpha(j)
            value = 0
            for byte in received:
                value = gf_mul(value, root) ^ byte
            result.append(value)
        return result

    def berlekamp_massey(self, syndromes: list[int]) -> list[int]:
        locator = [1]
        previous = [1]
        length = 0
        shift = 1
        previous_discrepancy = 1
        for step in range(self.parity_bytes):
            discrepancy = syndromes[step]
            for index in range(1, length + 1):
                if index < len(locator):
                    discrepancy ^= gf_mul(locator[index], syndromes[step - index])
            if discrepancy == 0:
                shift += 1
                continue

            scale = gf_div(discrepancy, previous_discrepancy)
            update = [0] * shift + [gf_mul(scale, c) for c in previous]
            candidate = [0] * max(len(locator), len(update))
            for index, coefficient in enumerate(locator):
                candidate[index] ^= coefficient
            for index, coefficient in enumerate(update):
                candidate[index] ^= coefficient

            if 2 * length <= step:
                previous = locator
                previous_discrepancy = discrepancy
                length = step + 1 - length
                shift = 1
            else:
                shift += 1
            locator = candidate

        return locator[: poly_degree(locator) + 1]

    def decode(self, received: list[int]) -> DecodeResult:
        received = list(received)
        length = len(received)
        if not self.parity_bytes < length <= self.length:
            raise ValueError(f"codeword of {length} bytes is outside RS({self.length}, {self.data_bytes})")

        syndromes = self.syndromes(received)
        locator = self.berlekamp_massey(syndromes)
        degree = poly_degree(locator)

        # Chien search over the codeword's own positions only
        # Position p is the coefficient of x^p, which is byte length-1-p of the codeword.
        roots = [p for p in range(length) if poly_eval(locator, gf_pow_alpha(-p)) == 0]
        uncorrectable = degree > self.t or len(roots) != degree

        # A flagged codeword leaves as it was received
        if uncorrectable:
            return DecodeResult(received, syndromes, locator, degree, roots, received, True)

        # Forney for a first consecutive root of a^0: e = X * Omega(1/X) / Lambda'(1/X)
        evaluator = poly_mul(syndromes, locator)[: self.parity_bytes]
        derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
        corrected = list(received)
        for position in roots:
            inverse = gf_pow_alpha(-position)
            magnitude = gf_div(gf_mul(gf_pow_alpha(position), poly_eval(evaluator, inverse)),
                               poly_eval(derivative, inverse))
            corrected[length - 1 - position] ^= magnitude
        return DecodeResult(received, syndromes, locator, degree, roots, corrected, False)


RS_HI = ReedSolomon(216, 16)
RS_LO = ReedSolomon(232, 8)


def code_for_rate(rate: int) -> ReedSolomon:
    return RS_HI if rate else RS_LO


# Header check: BCH(63,12) remainder in bits 12:1, even parity in bit 0

HEC_POLY = 0x1539
XGEM_INFO_BITS = 51
FS_INFO_BITS = 19


def bch_remainder(info: int, info_bits: int) -> int:
    value = info << 12
    for bit in range(info_bits + 11, 11, -1):
        if (value >> bit) & 1:
            value ^= HEC_POLY << (bit - 12)
    return value


def hec(info: int, info_bits: int) -> int:
    check = bch_remainder(info, info_bits) << 1
    parity = bin((info << 13) | check).count("1") & 1
    return check | parity


def xgem_hec(header: int) -> int:
    return hec(header >> 13, XGEM_INFO_BITS)


def fs_hec(header: int) -> int:
    return hec(header >> 13, FS_INFO_BITS)


def xgem_header_ok(header: int) -> bool:
    return header & 0x1FFF == xgem_hec(header)


def fs_header_ok(header: int) -> bool:
    return header & 0x1FFF == fs_hec(header)


# BIP-32

def bip32(words: list[int]) -> int:
    result = 0
    for word in words:
        result ^= word
    return result


# Bit and byte streams, first bit sent first

def words_to_bits(words: list[int], width: int = 32) -> list[int]:
    return [(word >> (width - 1 - bit)) & 1 for word in words for bit in range(width)]


def bits_to_words(bits: list[int], width: int = 32) -> list[int]:
    if len(bits) % width:
        raise ValueError("bit stream does not fill whole words")
    words = []
    for start in range(0, len(bits), width):
        word = 0
        for bit in bits[start:start + width]:
            word = (word << 1) | bit
        words.append(word)
    return words


def bytes_to_bits(data: list[int]) -> list[int]:
    return words_to_bits(list(data), 8)


def bits_to_bytes(bits: list[int]) -> list[int]:
    return bits_to_words(bits, 8)


def words_to_bytes(words: list[int]) -> list[int]:
    return [(word >> shift) & 0xFF for word in words for shift in (24, 16, 8, 0)]


def bytes_to_words(data: list[int]) -> list[int]:
    return [int.from_bytes(bytes(data[i:i + 4]), "big") for i in range(0, len(data), 4)]


# Scrambler x^58 + x^39 + 1
# ITU-T G.989.3 (NG-PON2 transmission convergence layer specification) also loads the
# superframe counter into the initial state. This block leaves it out of the seed.

SCRAMBLER_LENGTH = 58
SCRAMBLER_TAP = 39


def scrambler_seed(onu_id: int) -> int:
    return (0xFFFF_FFFF_FFFF << 10) | (onu_id & 0x3FF)


def scrambler_bits(onu_id: int, count: int) -> list[int]:
    seed = scrambler_seed(onu_id)
    bits = [(seed >> (SCRAMBLER_LENGTH - 1 - k)) & 1 for k in range(SCRAMBLER_LENGTH)]
    while len(bits) < count:
        k = len(bits)
        bits.append(bits[k - SCRAMBLER_LENGTH] ^ bits[k - SCRAMBLER_TAP])
    return bits[:count]


def scramble(bits: list[int], onu_id: int) -> list[int]:
    return [bit ^ key for bit, key in zip(bits, scrambler_bits(onu_id, len(bits)))]


# Delimiter search

DEFAULT_DELIMITER = 0xB2C5_0FA1_4C7D_93E6
DEFAULT_THRESHOLD = 8
DEFAULT_SEARCH_WORDS = 32


def delimiter_bits(delimiter: int, rate: int) -> list[int]:
    if rate:
        return words_to_bits([delimiter], 64)
    return words_to_bits([delimiter >> 32], 32)


def hamming(a: list[int], b: list[int]) -> int:
    return sum(x ^ y for x, y in zip(a, b))


def find_delimiter(bits: list[int], pattern: list[int], threshold: int, search_bits: int,
                   before: int = 0) -> int | None:
    """Start of the first window in arrival order within distance threshold of the pattern.

    The searched bits begin at bits[before]. Every window that ends in a searched bit takes
    part, so the delimiter may begin up to len(pattern) - 1 bits before the first searched bit.
    """
    first = max(0, before - len(pattern) + 1)
    for start in range(first, min(before + search_bits, len(bits)) - len(pattern) + 1):
        if hamming(bits[start:start + len(pattern)], pattern) <= threshold:
            return start
    return None


def correlate_words(window: list[int], pattern: list[int]) -> list[int]:
    """Distances of the 32 windows that end in the newest of three words, in arrival order.

    Window k ends with bit k of the newest word (bit 31 - k of the word), so it starts at
    bit offset (k + 1) % 32 of its first word, counted from bit 31.
    """
    bits = words_to_bits(window)
    distances = []
    for k in range(32):
        end = 64 + k + 1
        distances.append(hamming(bits[end - len(pattern):end], pattern))
    return distances


# XGEM and FS framing

IDLE_PORT = 0xFFFF
MAX_PORT = 1023
MAX_PLI = (1 << 14) - 1


def round_up4(value: int) -> int:
    return (value + 3) & ~3


def xgem_header(pli: int, port_id: int, last_fragment: bool, key_index: int = 0,
                options: int = 0) -> int:
    info = (pli << 50) | (key_index << 48) | (port_id << 32) | (options << 14) | (int(last_fragment) << 13)
    return info | xgem_hec(info)


def fs_header(onu_id: int, ind: int = 0) -> int:
    info = (onu_id << 22) | (ind << 13)
    return info | fs_hec(info)


@dataclass
class Grant:
    lane: int = 0
    first: bool = True
    last: bool = True
    alloc_id: int = 0
    start: int = 0
    words: int = 0
    onu_id: int = 0
    dbru: bool = False

    def word(self) -> int:
        return ((self.lane << 62) | (int(self.first) << 61) | (int(self.last) << 60)
                | (self.alloc_id << 46) | (self.start << 30) | (self.words << 14)
                | (self.onu_id << 4) | (int(self.dbru) << 3))

    @classmethod
    def from_word(cls, word: int) -> Grant:
        return cls(lane=(word >> 62) & 0x3, first=bool((word >> 61) & 1),
                   last=bool((word >> 60) & 1), alloc_id=(word >> 46) & 0x3FFF,
                   start=(word >> 30) & 0xFFFF, words=(word >> 14) & 0xFFFF,
                   onu_id=(word >> 4) & 0x3FF, dbru=bool((word >> 3) & 1))


@dataclass
class Frame:
    port_id: int
    payload: bytes
    last_fragment: bool = True
    key_index: int = 0
    options: int = 0
    bad_hec: bool = False
    pli: int | None = None

    def encode(self) -> list[int]:
        pli = len(self.payload) if self.pli is None else self.pli
        header = xgem_header(pli, self.port_id, self.last_fragment, self.key_index, self.options)
        if self.bad_hec:
            header ^= 0x2
        body = list(self.payload) + [0] * (round_up4(len(self.payload)) - len(self.payload))
        return list(header.to_bytes(8, "big")) + body


@dataclass
class Allocation:
    alloc_id: int
    words: int
    frames: list[Frame] = field(default_factory=list)
    dbru: int | None = None

    def encode(self) -> list[int]:
        data = []
        if self.dbru is not None:
            data += list(self.dbru.to_bytes(4, "big"))
        for frame in self.frames:
            data += frame.encode()
        size = 4 * self.words
        if len(data) > size:
            raise ValueError(f"allocation {self.alloc_id:#x} holds {len(data)} bytes in {size}")

        # Fill with idle frames, a tail under eight bytes stays zero padding
        while size - len(data) >= 8:
            pli = min(size - len(data) - 8, MAX_PLI & ~3)
            data += Frame(IDLE_PORT, bytes(pli), last_fragment=True).encode()
        return data + [0] * (size - len(data))


def build_fs_burst(onu_id: int, allocations: list[Allocation], ind: int = 0,
                   bad_fs_hec: bool = False, bad_bip: bool = False) -> list[int]:
    header = fs_header(onu_id, ind)
    if bad_fs_hec:
        header ^= 0x2
    words = [header]
    for allocation in allocations:
        words += bytes_to_words(allocation.encode())
    trailer = bip32(words)
    if bad_bip:
        trailer ^= 0x0000_0100
    return words + [trailer]


def codeword_sizes(data_bytes: int, code: ReedSolomon) -> list[int]:
    sizes = [code.data_bytes] * (data_bytes // code.data_bytes)
    if data_bytes % code.data_bytes:
        sizes.append(data_bytes % code.data_bytes)
    return sizes


def fec_encode(data: list[int], code: ReedSolomon) -> list[list[int]]:
    codewords = []
    position = 0
    for size in codeword_sizes(len(data), code):
        codewords.append(code.encode(data[position:position + size]))
        position += size
    return codewords


def burst_words(fs_words: int, rate: int) -> int:
    code = code_for_rate(rate)
    return fs_words + len(codeword_sizes(4 * fs_words, code)) * code.parity_bytes // 4


# Burst builder: what an ONU puts on the line for one grant

PREAMBLE_WORD = 0x5555_5555


@dataclass
class BurstPlan:
    onu_id: int
    start: int
    rate: int
    allocations: list[Allocation]
    lane: int = 0
    ind: int = 0
    header_onu_id: int | None = None
    bad_fs_hec: bool = False
    bad_bip: bool = False
    silent: bool = False
    preamble_words: int = 8
    bit_offset: int = 0
    delimiter: int = DEFAULT_DELIMITER
    delimiter_flips: tuple[int, ...] = ()
    codeword_errors: dict[int, dict[int, int]] = field(default_factory=dict)
    gaps: tuple[int, ...] = ()
    tail_words: int = 2

    def grants(self) -> list[Grant]:
        grants = []
        for index, allocation in enumerate(self.allocations):
            grants.append(Grant(lane=self.lane, first=index == 0,
                                last=index == len(self.allocations) - 1,
                                alloc_id=allocation.alloc_id,
                                start=self.start if index == 0 else 0,
                                words=allocation.words,
                                onu_id=self.onu_id if index == 0 else 0,
                                dbru=allocation.dbru is not None))
        return grants

    def grant_words(self) -> list[int]:
        return [grant.word() for grant in self.grants()]


def build_burst(plan: BurstPlan, search_words: int = DEFAULT_SEARCH_WORDS) -> list[tuple[int, int]]:
    """PHY words (valid, data) from the window start, for one burst plan."""
    if plan.silent:
        words = [PREAMBLE_WORD] * (search_words + plan.tail_words)
        return [(1, word) for word in words]

    code = code_for_rate(plan.rate)
    header_onu_id = plan.onu_id if plan.header_onu_id is None else plan.header_onu_id
    fs_words = build_fs_burst(header_onu_id, plan.allocations, plan.ind, plan.bad_fs_hec, plan.bad_bip)
    if len(fs_words) % 2:
        raise ValueError("an FS burst must be an even number of words")

    codewords = fec_encode(words_to_bytes(fs_words), code)
    line_bytes = []
    for index, codeword in enumerate(codewords):
        codeword = list(codeword)
        for position, value in plan.codeword_errors.get(index, {}).items():
            codeword[position] ^= value
        line_bytes += codeword

    pattern = delimiter_bits(plan.delimiter, plan.rate)
    for bit in plan.delimiter_flips:
        pattern[bit] ^= 1
    bits = words_to_bits([PREAMBLE_WORD] * (plan.preamble_words + 1))[: 32 * plan.preamble_words + plan.bit_offset]
    bits += pattern
    bits += scramble(bytes_to_bits(line_bytes), plan.onu_id)
    bits += words_to_bits([PREAMBLE_WORD] * (plan.tail_words + 1))[: (-len(bits)) % 32 + 32 * plan.tail_words]
    words = [(1, word) for word in bits_to_words(bits)]

    for position in sorted(plan.gaps):
        words.insert(position, (0, 0))
    return words


# Parser and reassembly: what the block must deliver

@dataclass
class Sdu:
    lane: int
    port_id: int
    data: bytes
    error: bool


@dataclass
class LaneCounters:
    bursts: int = 0
    bursts_lost: int = 0
    cw_corrected: int = 0
    cw_uncorrectable: int = 0
    cw_dropped: int = 0
    hec_errors: int = 0
    bip_errors: int = 0
    sdu_errors: int = 0
    grants_dropped: int = 0
    portid_dropped: int = 0
    loss_count: int = 0


CLOSED = "closed"
OPEN = "open"
DISCARDING = "discarding"


@dataclass
class Context:
    """One Port-ID's context, with the owner (lane and ONU-ID) of its last fragment and
    whether a loss has reached that owner since that fragment started."""
    state: str = CLOSED
    data: bytearray = field(default_factory=bytearray)
    lane: int = 0
    onu_id: int = 0
    hit: bool = False


class BurstCut(Exception):
    pass


class Deframer:
    """Bursts in, SDUs out, for the four lanes and the shared Port-ID contexts.

    A loss of one burst reaches only the SDUs of the ONU that the burst was granted to, and
    a lane reset reaches every SDU of the lane. LOSS_COUNT counts both. A continuing fragment
    ends its open SDU in error exactly when a loss reached the SDU since its previous fragment
    started. An SDU whose remaining fragments are all lost stays open until its Port-ID sends
    again.
    """

    def __init__(self, delimiter: int = DEFAULT_DELIMITER, threshold: int = DEFAULT_THRESHOLD,
                 search_words: int = DEFAULT_SEARCH_WORDS):
        self.delimiter = delimiter
        self.threshold = threshold
        self.search_words = search_words
        self.core_reset()

    def record_loss(self, lane: int, onu_id: int | None = None) -> None:
        """A loss on the lane that reaches one ONU, or every SDU of the lane for None."""
        self.counters[lane].loss_count = (self.counters[lane].loss_count + 1) & 0xFFFF
        for context in self.contexts.values():
            if context.state == OPEN and context.lane == lane and onu_id in (None, context.onu_id):
                context.hit = True

    def settle(self) -> list[Sdu]:
        """SDUs that leave at the end of input: none, since only a fragment ends an SDU."""
        return []

    def core_reset(self) -> None:
        self.counters = [LaneCounters() for _ in range(4)]
        self.contexts: dict[int, Context] = {}

    def lane_reset(self, lane: int) -> None:
        self.record_loss(lane)

    def lost_burst(self, grant_words: list[int], dropped: bool = False) -> list[Sdu]:
        """A burst that the block does not receive: refused at a rate switch, or dropped
        with its grants (allocation 129 and on, a disabled lane, a damaged grant burst)."""
        grant = Grant.from_word(grant_words[0])
        counters = self.counters[grant.lane]
        counters.bursts_lost += 1
        if dropped:
            counters.grants_dropped += len(grant_words)
        self.record_loss(grant.lane, grant.onu_id)
        return []

    # One burst window

    def receive(self, grant_words: list[int], phy: list[tuple[int, int]], rate: int,
                stop_at: int | None = None, stop_reason: str = "dropped",
                before: list[tuple[int, int]] = ()) -> list[Sdu]:
        """SDUs completed by one window. stop_at cuts the burst before that codeword.

        stop_reason is "dropped" (no free codeword slot) or "reset" (lane reset). before
        holds the PHY words received ahead of the window's first searched word.
        """
        grants = [Grant.from_word(word) for word in grant_words]
        lane = grants[0].lane
        onu_id = grants[0].onu_id
        counters = self.counters[lane]
        code = code_for_rate(rate)
        fs_words = 2 + sum(grant.words for grant in grants)

        # Delimiter
        history = words_to_bits([word for valid, word in before if valid][-2:])
        bits = history + words_to_bits([word for valid, word in phy if valid])
        pattern = delimiter_bits(self.delimiter, rate)
        start = find_delimiter(bits, pattern, self.threshold, 32 * self.search_words, len(history))
        if start is None:
            counters.bursts_lost += 1
            self.record_loss(lane, onu_id)
            return []
        counters.bursts += 1

        # Descramble and decode
        start += len(pattern)
        sizes = codeword_sizes(4 * fs_words, code)
        line_bits = 32 * burst_words(fs_words, rate)
        if len(bits) < start + line_bits:
            raise ValueError("PHY words end before the burst does")
        line_bytes = bits_to_bytes(scramble(bits[start:start + line_bits], onu_id))

        data = []
        owner = []
        flags = []
        position = 0
        for index, size in enumerate(sizes):
            length = size + code.parity_bytes
            if stop_at is not None and index >= stop_at:
                break
            result = code.decode(line_bytes[position:position + length])
            position += length
            flags.append(result.uncorrectable)
            counters.cw_corrected += result.errors_corrected
            counters.cw_uncorrectable += result.uncorrectable
            data += result.data
            owner += [index] * size

        sdus = []
        try:
            self._parse(lane, onu_id, grants, data, owner, flags, sdus)
        except BurstCut:
            pass
        if stop_at is not None and stop_at < len(sizes):
            if stop_reason == "dropped":
                counters.cw_dropped += 1
                self.record_loss(lane, onu_id)
            else:
                self.record_loss(lane)
        return sdus

    def _parse(self, lane, onu_id, grants, data, owner, flags, sdus) -> None:
        counters = self.counters[lane]

        def need(end: int) -> None:
            if end > len(data):
                raise BurstCut

        # FS header
        need(4)
        header = int.from_bytes(bytes(data[0:4]), "big")
        if not fs_header_ok(header):
            counters.hec_errors += 1
            self.record_loss(lane, onu_id)
            return
        if header >> 22 != onu_id:
            self.record_loss(lane, onu_id)
            return

        # Allocations
        position = 4
        for grant in grants:
            end = position + 4 * grant.words
            if grant.dbru:
                position += 4
            while end - position >= 8:
                need(position + 8)
                header = int.from_bytes(bytes(data[position:position + 8]), "big")
                pli = header >> 50
                port_id = (header >> 32) & 0xFFFF
                last_fragment = bool((header >> 13) & 1)
                if not xgem_header_ok(header) or position + 8 + round_up4(pli) > end:
                    counters.hec_errors += 1
                    self.record_loss(lane, onu_id)
                    break

                payload_end = position + 8 + pli
                if port_id == IDLE_PORT or pli == 0:
                    pass
                elif port_id > MAX_PORT:
                    counters.portid_dropped += 1
                else:
                    cut = payload_end > len(data)
                    carried = owner[position:payload_end]
                    flagged = cut or any(flags[index] for index in set(carried))
                    payload = bytes(data[position + 8:payload_end])
                    sdus += self._fragment(lane, onu_id, port_id, payload, last_fragment, flagged)
                    if cut:
                        raise BurstCut
                position += 8 + round_up4(pli)
            position = end

        # Trailer
        need(position + 4)
        trailer = int.from_bytes(bytes(data[position:position + 4]), "big")
        if trailer != bip32(bytes_to_words(data[:position])):
            counters.bip_errors += 1

    def _fragment(self, lane: int, onu_id: int, port_id: int, payload: bytes, last: bool,
                  flagged: bool) -> list[Sdu]:
        counters = self.counters[lane]
        context = self.contexts.setdefault(port_id, Context())
        finished = []

        if context.state == DISCARDING:
            context.state = CLOSED if last else DISCARDING
        elif context.state == OPEN and context.hit:
            finished.append(Sdu(lane, port_id, bytes(context.data), True))
            context.state = CLOSED if last else DISCARDING
        else:
            if context.state == CLOSED:
                context.data = bytearray()
            context.data += payload
            if flagged:
                finished.append(Sdu(lane, port_id, bytes(context.data), True))
                context.state = CLOSED if last else DISCARDING
            elif last:
                finished.append(Sdu(lane, port_id, bytes(context.data), False))
                context.state = CLOSED
            else:
                context.state = OPEN
        context.lane = lane
        context.onu_id = onu_id
        context.hit = False

        counters.sdu_errors += sum(sdu.error for sdu in finished)
        return finished


def egress_beats(data: bytes) -> list[bytes]:
    """Payload of each egress beat, 16 bytes in every beat but the last."""
    return [data[i:i + 16] for i in range(0, len(data), 16)]
