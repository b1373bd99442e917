"""Bit-exact reference model of Discovery-LCE, with a decoder for its output stream."""

from dataclasses import dataclass, field
from fractions import Fraction
import math

LANES = 4
GROUP_BEATS = 256
SUBSTREAMS = 2 * LANES
TRAILER_DEST = 8
LAMBDAS = 8
BUCKETS = 32
SYMBOLS = 32
CDF_ENTRIES = BUCKETS * SYMBOLS
Q_HOLD = 255
SYMBOL_CLAMP = 15
ESCAPE_LOW = 0
ESCAPE_HIGH = 30
CODER_BYTES_MAX = 4095

TOP = 1 << 24
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# Register offsets
REG_CTRL = 0x000
REG_LAMBDA_INIT = 0x008
REG_GROUP_BUDGET = 0x00C
REG_DEAD_BAND = 0x010
REG_CDF_ADDR = 0x020
REG_CDF_DATA = 0x024
REG_THETA = 0x100
THETA_WORDS = 32
CDF_ADDR_ALL_LANES = 0xF << 16


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Records

@dataclass(frozen=True)
class Record:
    latent: int
    mean: int
    bucket: int
    row_start: int
    weight: int

    def __post_init__(self):
        assert -2048 <= self.latent <= 2047
        assert -2048 <= self.mean <= 2047
        assert 0 <= self.bucket < BUCKETS
        assert self.row_start in (0, 1)
        assert 0 <= self.weight <= 3

    def pack(self):
        return ((self.latent & 0xFFF)
                | (self.mean & 0xFFF) << 12
                | self.bucket << 24
                | self.row_start << 29
                | self.weight << 30)

    @staticmethod
    def unpack(word):
        return Record(latent=to_signed(word, 12),
                      mean=to_signed(word >> 12, 12),
                      bucket=(word >> 24) & 0x1F,
                      row_start=(word >> 29) & 1,
                      weight=(word >> 30) & 3)


@dataclass(frozen=True)
class Beat:
    records: tuple
    last: bool

    def tdata(self):
        value = 0
        for lane, record in enumerate(self.records):
            value |= record.pack() << (32 * lane)
        return value

    @staticmethod
    def from_tdata(tdata, last):
        records = tuple(Record.unpack((tdata >> (32 * lane)) & MASK32) for lane in range(LANES))
        return Beat(records, bool(last))


# Quantizer

def quantize_rational(latent, mean, weight, q_left, theta):
    """q = sign(r) * floor(|r| + theta) with r = L - M - w * q_left, in exact fractions."""
    r = Fraction(latent - mean, 16) - Fraction(weight, 4) * q_left
    magnitude = math.floor(abs(r) + Fraction(theta, 16))
    if r < 0:
        return -magnitude
    if r > 0:
        return magnitude
    return 0


def quantize_sixteenths(d, weight, q_left, theta):
    """The same formula in units of 1/16, by sign and magnitude of R = D - W. Written with
    operators only, so d may also be an integer array."""
    r = d - 4 * weight * q_left
    magnitude = (abs(r) + theta) // 16
    return magnitude - 2 * magnitude * (r < 0)


def quantize_datapath(d, weight, q_left, theta):
    """The loop's form: A = D + T and B = D + 15 - T, less W, shifted, and picked by the sign bit
    of D - W (bit 13 of the 14-bit sum). Operators only, so d may also be an integer array."""
    a = d + theta
    b = d + 15 - theta
    w = 0
    if weight & 2:
        w += q_left << 3
    if weight & 1:
        w += q_left << 2
    sign = (d - w) >> 13
    from_a = (a - w) >> 4
    from_b = (b - w) >> 4
    return from_a ^ ((from_a ^ from_b) & sign)


def hold(q):
    return max(-Q_HOLD, min(Q_HOLD, q))


def quantize(latent, mean, weight, q_left, theta, exact=True):
    """Held q of one latent. Cross-checks the rational form against the datapath form."""
    assert -Q_HOLD <= q_left <= Q_HOLD
    assert 0 <= theta <= 15
    d = latent - mean
    for value in (d - 4 * weight * q_left, d + theta - 4 * weight * q_left, d + 15 - theta - 4 * weight * q_left):
        assert -(1 << 13) <= value < 1 << 13
    q = quantize_datapath(d, weight, q_left, theta)
    if exact:
        reference = quantize_rational(latent, mean, weight, q_left, theta)
    else:
        reference = quantize_sixteenths(d, weight, q_left, theta)
    assert q == reference, (latent, mean, weight, q_left, theta, q, reference)
    return hold(q)


# Symbols and escapes

def exp_golomb(v):
    """Order-0 Exp-Golomb code of v as (length, value), most significant bit first."""
    assert v >= 0
    u = v + 1
    n = u.bit_length() - 1
    return 2 * n + 1, u


def symbol_of(q):
    """Symbol index and escape bits of a held q: (index, escape length, escape value)."""
    assert -Q_HOLD <= q <= Q_HOLD
    s = max(-SYMBOL_CLAMP, min(SYMBOL_CLAMP, q))
    if abs(q) >= SYMBOL_CLAMP:
        length, value = exp_golomb(abs(q) - SYMBOL_CLAMP)
        return s + SYMBOL_CLAMP, length, value
    return s + SYMBOL_CLAMP, 0, 0


def q_of_symbol(index, escape_value):
    s = index - SYMBOL_CLAMP
    if index in (ESCAPE_LOW, ESCAPE_HIGH):
        magnitude = SYMBOL_CLAMP + escape_value
        return -magnitude if s < 0 else magnitude
    return s


def escape_steps(length, value):
    """Bypass steps of an escape, most significant first, eight bits at most a step: [(bits, value)]."""
    steps = []
    remaining = length
    while remaining > 0:
        count = min(8, remaining)
        remaining -= count
        steps.append((count, (value >> remaining) & ((1 << count) - 1)))
    return steps


# Bit cost

def symbol_cost(freq):
    """Cost of a symbol in 1/16 bit from its frequency."""
    assert 1 <= freq <= 0xFFFF
    e = freq.bit_length() - 1
    m = ((freq << 4) >> e) & 0xF
    return 16 * (16 - e) - m


def escape_cost(length):
    return 16 * length


# Rate control

def decide_lambda(lambda_prev, total, beats, group_budget, dead_band):
    budget = group_budget * beats
    if total > budget + dead_band:
        return min(LAMBDAS - 1, lambda_prev + 1)
    if total + dead_band < budget:
        return max(0, lambda_prev - 1)
    return lambda_prev


# Tables and registers

@dataclass
class Config:
    theta: list            # theta[lambda][bucket], 4 bits
    cdf: list              # 1,024 entries of (cdf, freq), index bucket * 32 + symbol index
    lambda_init: int = 0
    group_budget: int = 0x100
    dead_band: int = 0x40

    def entry(self, bucket, index):
        return self.cdf[bucket * SYMBOLS + index]

    def theta_row(self, lam):
        return self.theta[lam]

    def theta_words(self):
        words = []
        for i in range(THETA_WORDS):
            lam = i // 4
            value = 0
            for j in range(8):
                value |= (self.theta[lam][8 * (i % 4) + j] & 0xF) << (4 * j)
            words.append(value)
        return words

    def cdf_sram_words(self):
        """The CDF SRAM image: 256 words of 128 bits, entry e of a word at bits 32e+31:32e."""
        words = []
        for address in range(CDF_ENTRIES // 4):
            value = 0
            for e in range(4):
                cdf, freq = self.cdf[4 * address + e]
                value |= (freq << 16 | cdf) << (32 * e)
            words.append(value)
        return words

    def register_writes(self):
        """AXI4-Lite writes that load this configuration and set ENABLE last: [(address, data)]."""
        writes = []
        for i, value in enumerate(self.theta_words()):
            writes.append((REG_THETA + 4 * i, value))
        writes.append((REG_CDF_ADDR, CDF_ADDR_ALL_LANES))
        for cdf, freq in self.cdf:
            writes.append((REG_CDF_DATA, freq << 16 | cdf))
        writes.append((REG_LAMBDA_INIT, self.lambda_init))
        writes.append((REG_GROUP_BUDGET, self.group_budget))
        writes.append((REG_DEAD_BAND, self.dead_band))
        writes.append((REG_CTRL, 1))
        return writes

    @staticmethod
    def from_register_writes(writes):
        """Replays register writes as the register file would (field masks, CDF index stepping)."""
        theta = [[None] * BUCKETS for _ in range(LAMBDAS)]
        cdf = [None] * CDF_ENTRIES
        registers = {REG_CTRL: 0, REG_LAMBDA_INIT: 0, REG_GROUP_BUDGET: 0x100, REG_DEAD_BAND: 0x40,
                     REG_CDF_ADDR: 0x000F0000}
        masks = {REG_CTRL: 0x1, REG_LAMBDA_INIT: 0x7, REG_GROUP_BUDGET: 0xFFFF, REG_DEAD_BAND: 0xFFFF,
                 REG_CDF_ADDR: 0x030F03FF}
        for address, data in writes:
            address &= 0xFFC
            if REG_THETA <= address < REG_THETA + 4 * THETA_WORDS:
                i = (address - REG_THETA) // 4
                for j in range(8):
                    theta[i // 4][8 * (i % 4) + j] = (data >> (4 * j)) & 0xF
            elif address == REG_CDF_DATA:
                index = registers[REG_CDF_ADDR] & 0x3FF
                if (registers[REG_CDF_ADDR] >> 16) & 0xF:
                    cdf[index] = (data & 0xFFFF, data >> 16)
                registers[REG_CDF_ADDR] = (registers[REG_CDF_ADDR] & ~0x3FF) | ((index + 1) & 0x3FF)
            elif address in masks:
                registers[address] = data & masks[address]
            else:
                raise ValueError(f"write to unmapped or read-only address {address:03X}")
        assert all(row[b] is not None for row in theta for b in range(BUCKETS)), "theta table incomplete"
        assert all(entry is not None for entry in cdf), "CDF table incomplete"
        assert registers[REG_CTRL] & 1, "ENABLE not set"
        return Config(theta=theta, cdf=cdf, lambda_init=registers[REG_LAMBDA_INIT],
                      group_budget=registers[REG_GROUP_BUDGET], dead_band=registers[REG_DEAD_BAND])

    def check(self):
        """Table rules the decoder relies on: freq >= 1, cdf + freq <= 65536, used symbols disjoint."""
        assert len(self.theta) == LAMBDAS and all(len(row) == BUCKETS for row in self.theta)
        assert all(0 <= t <= 15 for row in self.theta for t in row)
        assert len(self.cdf) == CDF_ENTRIES
        for bucket in range(BUCKETS):
            spans = []
            for index in range(SYMBOLS):
                cdf, freq = self.entry(bucket, index)
                assert 0 <= cdf <= 0xFFFF and 1 <= freq <= 0xFFFF, (bucket, index)
                if index < SYMBOLS - 1:
                    assert cdf + freq <= 1 << 16, (bucket, index)
                    spans.append((cdf, cdf + freq))
            spans.sort()
            for (_, end), (start, _) in zip(spans, spans[1:]):
                assert end <= start, f"bucket {bucket} has overlapping symbols"
        assert 0 <= self.lambda_init < LAMBDAS
        assert 0 <= self.group_budget <= 0xFFFF and 0 <= self.dead_band <= 0xFFFF


# Range coder

class RangeEncoder:
    """One substream's coder: 33-bit low with carry, 32-bit range, cache byte and outstanding count."""

    def __init__(self):
        self.low = 0
        self.range = MASK32
        self.cache = 0
        self.outstanding = 1
        self.output = bytearray()
        self.longest_run = 0
        self.longest_carried_run = 0

    def shift_low(self):
        assert self.low < 1 << 33
        if self.low < 0xFF000000 or self.low >= 1 << 32:
            carry = self.low >> 32
            assert self.cache + carry <= 0xFF
            self.output.append(self.cache + carry)
            for _ in range(self.outstanding - 1):
                self.output.append((0xFF + carry) & 0xFF)
            if carry:
                self.longest_carried_run = max(self.longest_carried_run, self.outstanding - 1)
            else:
                self.longest_run = max(self.longest_run, self.outstanding - 1)
            self.cache = (self.low >> 24) & 0xFF
            self.outstanding = 1
        else:
            self.outstanding += 1
        self.low = (self.low & 0xFFFFFF) << 8

    def encode(self, cdf, freq):
        assert 1 <= freq and cdf + freq <= 1 << 16
        r = self.range >> 16
        self.low += r * cdf
        self.range = r * freq
        shifts = 0
        while self.range < TOP:
            self.range <<= 8
            self.shift_low()
            shifts += 1
        assert shifts <= 2

    def bypass(self, count, value):
        assert 1 <= count <= 8 and 0 <= value < 1 << count
        self.range >>= count
        self.low += value * self.range
        if self.range < TOP:
            self.range <<= 8
            self.shift_low()
        assert self.range >= TOP

    def escape(self, length, value):
        for count, bits in escape_steps(length, value):
            self.bypass(count, bits)

    def flush(self):
        for _ in range(5):
            self.shift_low()
        return bytes(self.output)


class RangeDecoder:
    """Decoder of one substream, reading zero bytes past its end."""

    def __init__(self, data):
        self.data = data
        self.position = 0
        self.range = MASK32
        self.code = 0
        for _ in range(5):
            self.code = (self.code << 8) | self.next_byte()

    def next_byte(self):
        value = self.data[self.position] if self.position < len(self.data) else 0
        self.position += 1
        return value

    def normalize(self):
        while self.range < TOP:
            self.range <<= 8
            self.code = (self.code << 8) | self.next_byte()

    def decode(self, entries):
        """Symbol index from a bucket's 31 used entries [(cdf, freq)]."""
        r = self.range >> 16
        count = self.code // r
        for index, (cdf, freq) in enumerate(entries[:SYMBOLS - 1]):
            if cdf <= count < cdf + freq:
                break
        else:
            raise ValueError("code value outside every symbol")
        self.code -= r * cdf
        self.range = r * freq
        self.normalize()
        return index

    def bypass(self, count):
        self.range >>= count
        value = self.code // self.range
        if value >> count:
            raise ValueError("bypass value out of range")
        self.code -= value * self.range
        self.normalize()
        return value

    def escape(self):
        """Escape value v. The first step's value tells the code length, because the codes of
        different lengths occupy disjoint, ordered parts of the range."""
        for n in range(8):
            length = 2 * n + 1
            first = min(8, length)
            value = self.code // (self.range >> first)
            shift = length - first
            if (1 << n) >> shift <= value < (1 << (n + 1)) >> shift:
                break
        else:
            raise ValueError("no escape length fits")
        u = 0
        for count, _ in escape_steps(length, 0):
            u = (u << count) | self.bypass(count)
        assert u >> n == 1
        return u - 1


# Encoder

@dataclass
class GroupResult:
    seq: int
    beats: int
    first: bool
    eof: bool
    lambda_first: int
    total: int
    lam: int
    q: list                       # q[lane][position] of the second pass
    byte_counts: list
    substreams: list              # bytes of each substream, before padding
    words: list = field(default_factory=list)   # (tdest, tlast, data)


def split_groups(beats):
    """Groups of up to 256 beats, ending early at TLAST: [(beats, first of frame, ends frame)]."""
    groups = []
    current = []
    first = True
    for beat in beats:
        current.append(beat)
        if beat.last or len(current) == GROUP_BEATS:
            groups.append((current, first, beat.last))
            first = beat.last
            current = []
    if current:
        raise ValueError("stream ends inside a group")
    return groups


def quantize_lane(records, theta_row, q_left, exact=True):
    q = []
    for record in records:
        if record.row_start:
            q_left = 0
        q_left = quantize(record.latent, record.mean, record.weight, q_left,
                          theta_row[record.bucket], exact)
        q.append(q_left)
    return q


def pass_cost(config, records, q):
    total = 0
    for record, value in zip(records, q):
        index, length, _ = symbol_of(value)
        _, freq = config.entry(record.bucket, index)
        total += symbol_cost(freq) + escape_cost(length)
    assert total < 1 << 17
    return total


def pack_words(dest, data):
    padded = data + bytes(-len(data) % 8)
    return [(dest, False, int.from_bytes(padded[i:i + 8], "little")) for i in range(0, len(padded), 8)]


def trailer_value(byte_counts, lam, beats, eof, abort, seq):
    value = 0
    for k, count in enumerate(byte_counts):
        assert 0 <= count <= CODER_BYTES_MAX
        value |= count << (12 * k)
    assert 0 <= lam < LAMBDAS and 0 <= beats <= GROUP_BEATS and 0 <= seq < 1 << 16
    value |= lam << 96 | beats << 99 | int(eof) << 108 | int(abort) << 109 | seq << 110
    return value


def trailer_words(value):
    return [(TRAILER_DEST, False, value & MASK64), (TRAILER_DEST, True, value >> 64)]


def abort_pair(seq):
    """The two words sent after a core reset cut group seq."""
    return trailer_words(trailer_value([0] * SUBSTREAMS, 0, 0, False, True, seq))


def parse_trailer(value):
    return {
        "byte_counts": [(value >> (12 * k)) & 0xFFF for k in range(SUBSTREAMS)],
        "lambda": (value >> 96) & 0x7,
        "beats": (value >> 99) & 0x1FF,
        "eof": (value >> 108) & 1,
        "abort": (value >> 109) & 1,
        "seq": (value >> 110) & 0xFFFF,
        "zero": value >> 126,
    }


def encode_stream(config, beats, seq_start=0, exact=True):
    """Runs the block over a stream of beats: the groups with their words, in output order."""
    config.check()
    results = []
    q_left = [0] * LANES
    lam = config.lambda_init
    seq = seq_start
    for group_beats, first, eof in split_groups(beats):
        count = len(group_beats)
        lanes = [[beat.records[lane] for beat in group_beats] for lane in range(LANES)]
        if first:
            q_left = [0] * LANES
            lam = config.lambda_init

        # first pass
        lambda_first = lam
        total = 0
        for lane in range(LANES):
            q = quantize_lane(lanes[lane], config.theta_row(lambda_first), q_left[lane], exact)
            total += pass_cost(config, lanes[lane], q)
        assert total < 1 << 19
        lam = decide_lambda(lambda_first, total, count, config.group_budget, config.dead_band)

        # second pass
        coders = [RangeEncoder() for _ in range(SUBSTREAMS)]
        q_second = []
        for lane in range(LANES):
            q = quantize_lane(lanes[lane], config.theta_row(lam), q_left[lane], exact)
            q_second.append(q)
            for position, (record, value) in enumerate(zip(lanes[lane], q)):
                index, length, escape = symbol_of(value)
                coder = coders[2 * lane + position % 2]
                coder.encode(*config.entry(record.bucket, index))
                if length:
                    coder.escape(length, escape)
            q_left[lane] = q[-1]

        # flush, words and trailer
        substreams = [coder.flush() for coder in coders]
        byte_counts = [len(data) for data in substreams]
        words = []
        for dest, data in enumerate(substreams):
            words += pack_words(dest, data)
        words += trailer_words(trailer_value(byte_counts, lam, count, eof, False, seq))
        results.append(GroupResult(seq=seq, beats=count, first=first, eof=eof, lambda_first=lambda_first,
                                   total=total, lam=lam, q=q_second, byte_counts=byte_counts,
                                   substreams=substreams, words=words))
        seq = (seq + 1) & 0xFFFF
    return results


def stream_words(results):
    return [word for result in results for word in result.words]


# Decoder

@dataclass
class DecodedGroup:
    seq: int
    beats: int
    eof: bool
    lam: int
    q: list                 # q[lane][position]
    reconstruction: list    # latent rebuilt from mean, neighbour and q, in 1/16


def split_trailed_groups(words):
    """Splits an m_axis word stream at its trailers: [(trailer fields, words per substream)]."""
    groups = []
    pending = [[] for _ in range(SUBSTREAMS)]
    trailer = []
    for dest, last, data in words:
        if dest == TRAILER_DEST:
            trailer.append(data)
            if last:
                if len(trailer) < 2:
                    raise ValueError("trailer of one word")
                fields = parse_trailer(trailer[-2] | trailer[-1] << 64)
                groups.append((fields, pending))
                pending = [[] for _ in range(SUBSTREAMS)]
                trailer = []
        elif dest < SUBSTREAMS:
            if last:
                raise ValueError("TLAST on a substream word")
            pending[dest].append(data)
        else:
            raise ValueError(f"TDEST {dest} is not used")
    if any(pending) or trailer:
        raise ValueError("words after the last trailer")
    return groups


def decode_stream(config, words, frames):
    """Rebuilds every q from the words, the tables and the side information of each frame
    (the records, of which a decoder uses the bucket, weight code, row start and mean)."""
    decoded = []
    frame_iter = iter(frames)
    frame = None
    offset = 0
    expected_seq = None
    q_left = [0] * LANES
    for fields, pending in split_trailed_groups(words):
        if fields["zero"]:
            raise ValueError("trailer bits 127:126 set")
        if expected_seq is not None and fields["seq"] != expected_seq:
            raise ValueError(f"sequence {fields['seq']} where {expected_seq} was due")
        expected_seq = (fields["seq"] + 1) & 0xFFFF
        if fields["abort"]:
            if any(fields["byte_counts"]) or fields["lambda"] or fields["beats"] or fields["eof"]:
                raise ValueError("abort pair with fields set")
            frame = None
            continue
        if frame is None:
            frame = next(frame_iter)
            offset = 0
            q_left = [0] * LANES
        count = fields["beats"]
        if not 1 <= count <= GROUP_BEATS or offset + count > len(frame):
            raise ValueError("group length does not fit the frame")
        group_records = frame[offset:offset + count]
        offset += count
        ends_frame = offset == len(frame)
        if bool(fields["eof"]) != ends_frame or (not ends_frame and count != GROUP_BEATS):
            raise ValueError("group boundaries differ from the frame")

        # substream bytes
        streams = []
        for k in range(SUBSTREAMS):
            size = fields["byte_counts"][k]
            if len(pending[k]) != (size + 7) // 8:
                raise ValueError(f"substream {k} has {len(pending[k])} words for {size} bytes")
            data = b"".join(word.to_bytes(8, "little") for word in pending[k])
            if any(data[size:]):
                raise ValueError(f"substream {k} padding is not zero")
            streams.append(data[:size])
        decoders = [RangeDecoder(data) for data in streams]

        # symbols in position order
        q = [[] for _ in range(LANES)]
        rebuilt = [[] for _ in range(LANES)]
        for lane in range(LANES):
            for position in range(count):
                record = group_records[position][lane]
                decoder = decoders[2 * lane + position % 2]
                entries = config.cdf[record.bucket * SYMBOLS:(record.bucket + 1) * SYMBOLS]
                index = decoder.decode(entries)
                escape = decoder.escape() if index in (ESCAPE_LOW, ESCAPE_HIGH) else 0
                value = q_of_symbol(index, escape)
                if value > Q_HOLD or value < -Q_HOLD:
                    raise ValueError("decoded q beyond the hold")
                if record.row_start:
                    q_left[lane] = 0
                rebuilt[lane].append(record.mean + 4 * record.weight * q_left[lane] + 16 * value)
                q[lane].append(value)
                q_left[lane] = value
        for k, decoder in enumerate(decoders):
            if decoder.position != len(streams[k]):
                raise ValueError(f"substream {k} decoded {decoder.position} of {len(streams[k])} bytes")
        decoded.append(DecodedGroup(seq=fields["seq"], beats=count, eof=bool(fields["eof"]),
                                    lam=fields["lambda"], q=q, reconstruction=rebuilt))
        if ends_frame:
            frame = None
    if frame is not None or next(frame_iter, None) is not None:
        raise ValueError("stream ends before the side information")
    return decoded


def frames_of(beats):
    """Records of each frame: [[records of a beat]]."""
    frames = []
    current = []
    for beat in beats:
        current.append(beat.records)
        if beat.last:
            frames.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a frame")
    return frames
