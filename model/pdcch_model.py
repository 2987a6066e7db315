"""Bit-exact reference model of the PDCCH pre-screener, from the interface specification."""

import re
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

NUM_ANTENNAS = 4
NUM_CORESETS = 3
NUM_SEARCH_SPACES = 4
NUM_BANKS = 4
BANK_WORDS = 256

GOLD_OFFSET = 1600
GOLD_LENGTH = 2 * (3 * 274 + 2) + 2
DMRS_RES = (1, 5, 9)
DATA_RES = tuple(k for k in range(12) if k not in DMRS_RES)

LEVELS = (1, 2, 4, 8, 16)
HASH_A = (39827, 39829, 39839)
HASH_D = 65537

WORD_FIELD_MAX = 2**16 - 1
SUM_MAX = 2**18 - 1
COH_MAX = 2**28 - 1
METRIC_MAX = 2**24 - 1
BUNDLE_SUM_MIN = -8192
BUNDLE_SUM_MAX = 8191

CODE_OF_BUNDLE = {2: 0, 3: 1, 6: 2}
CODE_OF_ROWS = {2: 0, 3: 1, 6: 2}


def read_list_depth(package=ROOT / "rtl" / "pdcch_pkg.sv"):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+LIST_DEPTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no LIST_DEPTH in {package}")
    return int(match.group(1))


# Gold sequence and pilots

def gold_sequence(c_init, length, offset=GOLD_OFFSET):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(offset + length - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + offset] + x2[n + offset]) % 2 for n in range(length)]


@lru_cache(maxsize=4096)
def cached_gold(c_init):
    return tuple(gold_sequence(c_init, GOLD_LENGTH))


def dmrs_c_init(slot_number, symbol, nid):
    return (2**17 * (14 * slot_number + symbol + 1) * (2 * nid + 1) + 2 * nid) % 2**31


def pilots(slot_number, symbol, nid, reference_prb, prb):
    """QPSK pilot (a, b) of DMRS REs 1, 5 and 9, without the 1/sqrt(2)."""
    c = cached_gold(dmrs_c_init(slot_number, symbol, nid))
    n = prb - reference_prb
    triple = []
    for k in range(3):
        m = 3 * n + k
        triple.append((1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1]))
    return triple


# REG word

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_reg_data(res):
    data = 0
    for k, (i_part, q_part) in enumerate(res):
        data |= ((i_part & 0xFFF) | (q_part & 0xFFF) << 12) << (24 * k)
    return data


def unpack_reg_data(data):
    return [(signed(data >> (24 * k), 12), signed(data >> (24 * k + 12), 12)) for k in range(12)]


@dataclass
class RegWord:
    est_i: int
    est_q: int
    res: int
    dat: int

    @property
    def value(self):
        return (self.est_i & 0xFFFF) | (self.est_q & 0xFFFF) << 16 | self.res << 32 | self.dat << 48

    @classmethod
    def from_value(cls, value):
        return cls(signed(value, 16), signed(value >> 16, 16), (value >> 32) & 0xFFFF, (value >> 48) & 0xFFFF)


def reg_word(res, triple):
    estimates = []
    for (a, b), k in zip(triple, DMRS_RES):
        y_i, y_q = res[k]
        estimates.append((a * y_i + b * y_q, a * y_q - b * y_i))
    sum_i = sum(h_i for h_i, _ in estimates)
    sum_q = sum(h_q for _, h_q in estimates)
    power = sum(h_i * h_i + h_q * h_q for h_i, h_q in estimates)
    residual = 3 * power - (sum_i * sum_i + sum_q * sum_q)
    data_energy = sum(res[k][0] ** 2 + res[k][1] ** 2 for k in DATA_RES)
    return RegWord(sum_i, sum_q, min(WORD_FIELD_MAX, residual // 64), min(WORD_FIELD_MAX, data_energy // 64))


# Configuration

@dataclass
class Coreset:
    enable: bool = False
    first_symbol: int = 0
    duration: int = 1
    interleaved: bool = False
    bundle: int = 6
    rows: int = 2
    rb_start: int = 0
    rb_count: int = 0
    shift: int = 0
    nid: int = 0
    dmrs_rb: int = 0
    base: int = 0

    @property
    def reg_count(self):
        return self.rb_count * self.duration

    @property
    def cce_count(self):
        return self.reg_count // 6

    @property
    def bundle_size(self):
        return self.bundle if self.interleaved else 6

    @property
    def bundles(self):
        return self.reg_count // self.bundle_size

    @property
    def columns(self):
        return self.bundles // self.rows if self.interleaved else 0

    @property
    def words(self):
        return (self.reg_count + 3) // 4

    def contains(self, symbol, prb):
        return (self.first_symbol <= symbol < self.first_symbol + self.duration
                and self.rb_start <= prb < self.rb_start + self.rb_count)

    def check(self):
        if not self.enable:
            return
        assert self.rb_count % 6 == 0 and self.rb_count > 0
        assert self.rb_start + self.rb_count <= 275
        assert 1 <= self.duration <= 3 and self.first_symbol + self.duration <= 14
        assert self.reg_count <= 810
        if self.interleaved:
            legal = (2, 6) if self.duration < 3 else (3, 6)
            assert self.bundle in legal and self.rows in (2, 3, 6)
            assert self.bundles % self.rows == 0
        assert self.dmrs_rb <= self.rb_start
        assert self.base + self.words <= BANK_WORDS


@dataclass
class SearchSpace:
    enable: bool = False
    coreset: int = 0
    ue_specific: bool = False
    rnti: int = 0
    candidates: tuple = (0, 0, 0, 0, 0)


@dataclass
class SlotConfig:
    slot_number: int = 0
    coresets: list = field(default_factory=lambda: [Coreset() for _ in range(NUM_CORESETS)])
    search_spaces: list = field(default_factory=lambda: [SearchSpace() for _ in range(NUM_SEARCH_SPACES)])

    def check(self):
        for coreset in self.coresets:
            coreset.check()
        spans = sorted((cs.base, cs.base + cs.words) for cs in self.coresets if cs.enable)
        for (_, end), (start, _) in zip(spans, spans[1:]):
            assert end <= start, "CORESET footprints overlap"
        for space in self.search_spaces:
            if space.enable:
                assert self.coresets[space.coreset].enable


def register_writes(config):
    writes = [(0x014, config.slot_number & 0x7F)]
    for c, cs in enumerate(config.coresets):
        offset = 0x040 + 32 * c
        cfg = (int(cs.enable) | cs.first_symbol << 1 | cs.duration << 5 | int(cs.interleaved) << 7
               | CODE_OF_BUNDLE[cs.bundle] << 8 | CODE_OF_ROWS[cs.rows] << 10)
        writes.append((offset + 0x0, cfg))
        writes.append((offset + 0x4, cs.rb_start | cs.rb_count << 16))
        writes.append((offset + 0x8, cs.shift))
        writes.append((offset + 0xC, cs.nid | cs.dmrs_rb << 16))
        writes.append((offset + 0x10, cs.base))
    for s, space in enumerate(config.search_spaces):
        offset = 0x100 + 16 * s
        writes.append((offset + 0x0, int(space.enable) | space.coreset << 1 | int(space.ue_specific) << 3))
        writes.append((offset + 0x4, space.rnti))
        packed = 0
        for level_index, count in enumerate(space.candidates):
            packed |= count << (4 * level_index)
        writes.append((offset + 0x8, packed))
    return writes


# REG index, bank map and gather order

def reg_index(cs, symbol, prb):
    if not cs.contains(symbol, prb):
        return None
    return (prb - cs.rb_start) * cs.duration + (symbol - cs.first_symbol)


def reg_position(cs, n):
    """PRB and symbol of REG n of the CORESET."""
    return cs.rb_start + n // cs.duration, cs.first_symbol + n % cs.duration


def bundle_location(cs, coordinate, i):
    """Bank and word of REG i of the bundle at interleaver coordinate b'."""
    if cs.bundle_size == 2:
        row = coordinate // cs.columns
        column = coordinate % cs.columns
        return 2 * ((row + column) % 2) + i, cs.base + coordinate // 2
    position = cs.bundle_size * coordinate + i
    return position % 4, cs.base + position // 4


def reg_location(cs, n):
    # Pure arithmetic, so that n and cs.shift may also be NumPy arrays.
    bundle = n // cs.bundle_size
    i = n % cs.bundle_size
    coordinate = (bundle - cs.shift) % cs.bundles if cs.interleaved else bundle
    return bundle_location(cs, coordinate, i)


def bundle_coordinate(cs, x):
    if not cs.interleaved:
        return x
    return (x % cs.rows) * cs.columns + x // cs.rows


def interleaved_bundle(cs, x):
    """Bundle index f(x) of TS 38.211, section 7.3.2.2, forward form."""
    if not cs.interleaved:
        return x
    r = x % cs.rows
    c = x // cs.rows
    return (r * cs.columns + c + cs.shift) % cs.bundles


def cce_regs(cs, j):
    size = cs.bundle_size
    regs = []
    for t in range(6 // size):
        bundle = interleaved_bundle(cs, 6 * j // size + t)
        regs.extend(bundle * size + i for i in range(size))
    return regs


class BankConflict(Exception):
    pass


def bundle_parity(cs, coordinate):
    return (coordinate // cs.columns + coordinate % cs.columns) % 2


def gather_order(cs, j):
    """Two read cycles of CCE j, each three (x, i): bundle x of the interleaver input, REG i."""
    size = cs.bundle_size
    if size == 6:
        return [[(j, 0), (j, 1), (j, 2)], [(j, 3), (j, 4), (j, 5)]]
    if size == 3:
        return [[(2 * j, i) for i in range(3)], [(2 * j + 1, i) for i in range(3)]]
    bundles = [3 * j + t for t in range(3)]
    parities = [bundle_parity(cs, bundle_coordinate(cs, x)) for x in bundles]
    odd = [x for x, parity in zip(bundles, parities) if parities.count(parity) == 1]
    if len(odd) != 1:
        raise BankConflict(f"CCE {j}: all three bundles have parity {parities[0]}")
    middle = odd[0]
    first, last = [x for x in bundles if x != middle]
    return [[(first, 0), (first, 1), (middle, 0)], [(middle, 1), (last, 0), (last, 1)]]


def gather_locations(cs, j):
    return [[bundle_location(cs, bundle_coordinate(cs, x), i) for x, i in cycle] for cycle in gather_order(cs, j)]


# CCE statistic, noise factor and metrics

def saturate(value, low, high):
    return max(low, min(high, value))


@dataclass
class Statistic:
    coh: int
    res: int
    dat: int

    @property
    def value(self):
        return self.coh | self.res << 28 | self.dat << 46


def cce_statistic(cs, j, memories):
    """memories[a][(bank, word)] holds the 64-bit words that antenna a wrote in this slot."""
    coh = 0
    res = 0
    dat = 0
    for memory in memories:
        bundle_sums = {}
        for cycle in gather_order(cs, j):
            for x, i in cycle:
                word = RegWord.from_value(memory[bundle_location(cs, bundle_coordinate(cs, x), i)])
                sums = bundle_sums.setdefault(x, [0, 0])
                sums[0] += word.est_i
                sums[1] += word.est_q
                res += word.res
                dat += word.dat
        for sum_i, sum_q in bundle_sums.values():
            scaled_i = saturate(sum_i >> 4, BUNDLE_SUM_MIN, BUNDLE_SUM_MAX)
            scaled_q = saturate(sum_q >> 4, BUNDLE_SUM_MIN, BUNDLE_SUM_MAX)
            coh += scaled_i * scaled_i + scaled_q * scaled_q
    return Statistic(min(COH_MAX, coh), min(SUM_MAX, res // 4), min(SUM_MAX, dat // 4))


def noise_factor(cce_count, residual_sum):
    return min(METRIC_MAX, (2**32 * cce_count) // max(residual_sum, 1))


def level_code(level):
    return level.bit_length() - 1


def node_metric(stats, level, k, q):
    energy = sum(stats[c].coh for c in range(k * level, k * level + level))
    return min(METRIC_MAX, (energy * q) >> (24 + level_code(level)))


def node_data_energy(stats, level, k):
    """Mean data-RE energy per CCE over 1024; at most 255 because each CCE's dat is below 2^18."""
    energy = sum(stats[c].dat for c in range(k * level, k * level + level))
    return energy >> (10 + level_code(level))


# Hashing

def hash_offset(space, coreset_index, slot_number):
    if not space.ue_specific:
        return 0
    y = space.rnti
    for _ in range(slot_number + 1):
        y = HASH_A[coreset_index % 3] * y % HASH_D
    return y


def hashed_nodes(space, coreset_index, cce_count, slot_number):
    """(level, k) of every candidate that the search space hashes, n_CI = 0."""
    y = hash_offset(space, coreset_index, slot_number)
    nodes = []
    for level, count in zip(LEVELS, space.candidates):
        node_count = cce_count // level
        if count == 0 or node_count == 0:
            continue
        for m in range(count):
            nodes.append((level, (y + m * cce_count // (level * count)) % node_count))
    return nodes


# Candidates, ranked list and descriptors

@dataclass
class Candidate:
    coreset: int
    level: int
    k: int
    mask: int
    metric: int = 0
    data_energy: int = 0

    @property
    def first_cce(self):
        return self.k * self.level

    @property
    def last_cce(self):
        return self.k * self.level + self.level - 1

    @property
    def offer_key(self):
        return (self.coreset, self.last_cce, self.level)


def ranked_list(offered, depth):
    """Insertion of one candidate at a time; an equal metric ranks below the one already listed."""
    ranked = []
    for candidate in offered:
        position = len(ranked)
        for index, entry in enumerate(ranked):
            if candidate.metric > entry.metric:
                position = index
                break
        if position < depth:
            ranked.insert(position, candidate)
            del ranked[depth:]
    return ranked


def descriptor(candidate, rank, slot_tag, slot_number):
    value = rank << 41 | slot_tag << 46 | (slot_number & 0x7F) << 48
    if candidate is None:
        return value | 1 << 63
    return (value | candidate.metric | candidate.first_cce << 24 | level_code(candidate.level) << 32
            | candidate.coreset << 35 | candidate.mask << 37 | candidate.data_energy << 55)


# Slot

@dataclass
class Transfer:
    symbol: int
    prb: int
    res: list


@dataclass
class WordWrite:
    coreset: int
    reg: int
    symbol: int
    prb: int
    bank: int
    word: int
    value: RegWord


@dataclass
class CoresetResult:
    index: int
    stats: list
    residual_sum: int
    q: int


@dataclass
class SlotResult:
    writes: list
    scored: list
    offered: list
    ranked: list
    descriptors: list
    incomplete: bool
    missing: int
    transfers: list

    @property
    def status(self):
        return int(self.incomplete) << 2 | self.missing << 4

    @property
    def meta(self):
        cces = sum(len(result.stats) for result in self.scored)
        return cces | len(self.scored) << 16 | max(self.transfers) << 32


def screen_slot(config, transfers, slot_tag, depth):
    """transfers[a] holds antenna a's Transfers of the slot in delivery order, as far as they arrived."""
    config.check()
    memories = [dict() for _ in range(NUM_ANTENNAS)]
    writes = [[] for _ in range(NUM_ANTENNAS)]
    written = [[set() for _ in range(NUM_CORESETS)] for _ in range(NUM_ANTENNAS)]

    # intake, one word per CORESET that holds the REG
    for antenna in range(NUM_ANTENNAS):
        for transfer in transfers[antenna]:
            for c, cs in enumerate(config.coresets):
                if not cs.enable:
                    continue
                n = reg_index(cs, transfer.symbol, transfer.prb)
                if n is None:
                    continue
                triple = pilots(config.slot_number, transfer.symbol, cs.nid, cs.dmrs_rb, transfer.prb)
                word = reg_word(transfer.res, triple)
                bank, address = reg_location(cs, n)
                memories[antenna][(bank, address)] = word.value
                written[antenna][c].add(n)
                writes[antenna].append(WordWrite(c, n, transfer.symbol, transfer.prb, bank, address, word))

    # CORESETs complete on all antennas
    missing = 0
    complete = []
    for c, cs in enumerate(config.coresets):
        if not cs.enable:
            continue
        if all(len(written[a][c]) == cs.reg_count for a in range(NUM_ANTENNAS)):
            complete.append(c)
        else:
            missing |= 1 << c

    # gather passes
    scored = []
    for c in complete:
        cs = config.coresets[c]
        stats = [cce_statistic(cs, j, memories) for j in range(cs.cce_count)]
        residual_sum = sum(stat.res for stat in stats)
        scored.append(CoresetResult(c, stats, residual_sum, noise_factor(cs.cce_count, residual_sum)))

    # candidates of every search space on a scored CORESET
    candidates = {}
    for result in scored:
        cs = config.coresets[result.index]
        for s, space in enumerate(config.search_spaces):
            if not space.enable or space.coreset != result.index:
                continue
            for level, k in hashed_nodes(space, result.index, cs.cce_count, config.slot_number):
                key = (result.index, level, k)
                if key not in candidates:
                    candidates[key] = Candidate(result.index, level, k, 0,
                                                node_metric(result.stats, level, k, result.q),
                                                node_data_energy(result.stats, level, k))
                candidates[key].mask |= 1 << s
    offered = sorted(candidates.values(), key=lambda candidate: candidate.offer_key)

    ranked = ranked_list(offered, depth)
    descriptors = [descriptor(ranked[rank] if rank < len(ranked) else None, rank, slot_tag, config.slot_number)
                   for rank in range(depth)]
    return SlotResult(writes, scored, offered, ranked, descriptors, missing != 0, missing,
                      [len(transfers[a]) for a in range(NUM_ANTENNAS)])
