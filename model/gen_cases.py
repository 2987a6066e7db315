"""Writes the testbench's cases under tests/cases from the reference model."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from channel import SlotSignal, random_antennas  # noqa: E402
from pdcch_model import (DATA_RES, DMRS_RES, NUM_ANTENNAS, ROOT, Coreset, SearchSpace, SlotConfig,  # noqa: E402
                         Transfer, cce_regs, hashed_nodes, pack_reg_data, pilots, read_list_depth,
                         reg_index, reg_position, register_writes, screen_slot)

CASES_DIR = ROOT / "tests" / "cases"


@dataclass
class Slot:
    config: SlotConfig
    transfers: list
    skipped: bool = False
    short: bool = False
    no_gap: bool = False
    strong: list = field(default_factory=list)


# Configuration helpers

def coreset(first_symbol, duration, rb_start, rb_count, bundle=None, rows=2, shift=0, nid=0, dmrs_rb=None, base=0):
    interleaved = bundle is not None
    return Coreset(True, first_symbol, duration, interleaved, bundle or 6, rows if interleaved else 2,
                   rb_start, rb_count, shift, nid, rb_start if dmrs_rb is None else dmrs_rb, base)


def common(coreset_index, candidates):
    return SearchSpace(True, coreset_index, False, 0, candidates)


def ue(coreset_index, rnti, candidates):
    return SearchSpace(True, coreset_index, True, rnti, candidates)


def slot_config(slot_number, coresets, spaces):
    config = SlotConfig(slot_number)
    for index, value in coresets.items():
        config.coresets[index] = value
    for index, value in spaces.items():
        config.search_spaces[index] = value
    config.check()
    return config


def delivery_order(config, extra=()):
    """Symbol by symbol, PRBs ascending, as the RE demapper sends them."""
    positions = set(extra)
    for cs in config.coresets:
        if cs.enable:
            positions.update((symbol, prb)
                             for symbol in range(cs.first_symbol, cs.first_symbol + cs.duration)
                             for prb in range(cs.rb_start, cs.rb_start + cs.rb_count))
    return sorted(positions)


def hashed_node(config, s, level, m):
    space = config.search_spaces[s]
    cs = config.coresets[space.coreset]
    ks = [k for node_level, k in hashed_nodes(space, space.coreset, cs.cce_count, config.slot_number)
          if node_level == level]
    return space.coreset, level, ks[m]


def noisy_slot(rng, config, antennas, strong, extra=(), blockers=()):
    """strong: (search space, level, m, amplitude); blockers: (antenna, strong entry, REG of its first CCE)."""
    signal = SlotSignal(config, rng, antennas)
    nodes = []
    for s, level, m, amplitude in strong:
        c, node_level, k = hashed_node(config, s, level, m)
        signal.add_pdcch(c, node_level, k, amplitude)
        nodes.append((c, node_level, k))
    for antenna, entry, reg in blockers:
        c, level, k = nodes[entry]
        cs = config.coresets[c]
        prb, symbol = reg_position(cs, cce_regs(cs, k * level)[reg])
        signal.add_blocker(antenna, symbol, prb)
    order = delivery_order(config, extra)
    transfers = [[Transfer(symbol, prb, signal.receive(antenna, symbol, prb)) for symbol, prb in order]
                 for antenna in range(NUM_ANTENNAS)]
    return transfers, nodes


# Cases

def case_workload():
    rng = random.Random(1)
    config = slot_config(7, {
        0: coreset(0, 3, 0, 96, bundle=6, rows=2, shift=17, nid=439, dmrs_rb=0, base=0),
        1: coreset(0, 3, 96, 96, bundle=3, rows=6, shift=203, nid=21061, dmrs_rb=0, base=72),
        2: coreset(0, 3, 192, 78, shift=90, nid=1000, dmrs_rb=180, base=144),
    }, {
        0: common(0, (0, 0, 4, 2, 1)),
        1: ue(0, 0x4601, (6, 6, 2, 2, 0)),
        2: ue(1, 0x1234, (4, 4, 2, 2, 1)),
        3: ue(2, 0xBEEF, (6, 4, 2, 1, 1)),
    })
    antennas = random_antennas(rng, noise=(32, 28, 36, 30), gains=(1.0, 0.8, 1.3, 1.1))
    strong = [(0, 8, 1, 420), (1, 2, 3, 300), (2, 4, 0, 650), (2, 1, 3, 240), (3, 2, 1, 380), (3, 8, 0, 200)]
    transfers, nodes = noisy_slot(rng, config, antennas, strong, blockers=[(3, 2, 1), (3, 2, 4)])
    return [Slot(config, transfers, strong=nodes)]


def constant_reg(config, c, symbol, prb, antenna, scales):
    """DMRS REs that give est = 100 + 0j exactly, and data REs that depend on the REG."""
    cs = config.coresets[c]
    triple = pilots(config.slot_number, symbol, cs.nid, cs.dmrs_rb, prb)
    res = [(0, 0)] * 12
    for (a, b), scale, re_index in zip(triple, scales, DMRS_RES):
        res[re_index] = (scale * a, scale * b)
    level = 8 * (1 + (reg_index(cs, symbol, prb) + 3 * antenna) % 8)
    for re_index in DATA_RES:
        res[re_index] = (level, -level)
    return res


def constant_slot(config, scales):
    transfers = []
    for antenna in range(NUM_ANTENNAS):
        row = []
        for symbol, prb in delivery_order(config):
            c = next(index for index, cs in enumerate(config.coresets) if cs.enable and cs.contains(symbol, prb))
            row.append(Transfer(symbol, prb, constant_reg(config, c, symbol, prb, antenna, scales[c])))
        transfers.append(row)
    return transfers


def case_combine():
    # The DMRS scales set res per REG, and so q: (28, 12, 10) gives 36, (25, 16, 9) gives 24 and
    # (17, 17, 16) gives 0. With them one CORESET's metrics lie just above the other's, and a squared
    # half-bundle swaps the two (L = 2 wrong in slot 0, L = 6 wrong in slot 1).
    first = slot_config(0, {
        0: coreset(0, 2, 0, 48, nid=100, base=0),
        1: coreset(0, 2, 48, 36, bundle=2, rows=2, shift=5, nid=200, base=24),
    }, {
        0: ue(1, 0x0101, (4, 2, 1, 1, 0)),
        1: ue(0, 0x0202, (8, 4, 2, 1, 1)),
    })
    second = slot_config(1, {
        0: coreset(0, 3, 0, 36, bundle=6, rows=3, shift=7, nid=300, base=0),
        1: coreset(0, 2, 36, 54, bundle=2, rows=6, shift=100, nid=400, base=32),
    }, {
        0: ue(0, 0x0303, (4, 2, 1, 1, 0)),
        1: common(1, (0, 0, 4, 2, 1)),
        2: ue(1, 0x0404, (2, 2, 0, 0, 0)),
    })
    # Full-scale pilots. Equal scales give est = 6000 and res = 0 in every REG of CORESET 0, so q and
    # every metric there saturate and the list orders equal metrics. Scales of opposite sign give
    # est = 0 and a saturated res in every REG of CORESET 1, so its CCE res sums saturate too.
    third = slot_config(2, {
        0: coreset(0, 1, 0, 36, nid=500, base=0),
        1: coreset(1, 1, 0, 36, bundle=2, rows=3, shift=1, nid=600, base=10),
    }, {
        0: common(0, (2, 2, 1, 0, 0)),
        1: ue(1, 0x0505, (2, 1, 1, 0, 0)),
    })
    return [
        Slot(first, constant_slot(first, {0: (28, 12, 10), 1: (17, 17, 16)})),
        Slot(second, constant_slot(second, {0: (25, 16, 9), 1: (17, 17, 16)})),
        Slot(third, constant_slot(third, {0: (1000, 1000, 1000), 1: (1000, -1000, 0)})),
    ]


def case_banks():
    rng = random.Random(3)
    config = slot_config(19, {
        0: coreset(0, 3, 0, 240, bundle=6, rows=6, shift=77, nid=5001, base=0),
        1: coreset(0, 3, 240, 6, bundle=3, rows=3, shift=4, nid=5002, dmrs_rb=0, base=180),
        2: coreset(3, 2, 120, 36, bundle=2, rows=3, shift=30, nid=5003, dmrs_rb=100, base=185),
    }, {
        0: common(0, (0, 0, 4, 2, 1)),
        1: ue(0, 0x7A01, (8, 8, 4, 2, 1)),
        2: ue(1, 0x7A02, (3, 1, 0, 0, 0)),
        3: ue(2, 0x7A03, (6, 6, 2, 1, 0)),
    })
    antennas = random_antennas(rng, noise=(30, 30, 30, 30), gains=(1.2, 0.9, 1.0, 0.7))
    strong = [(1, 4, 1, 350), (1, 16, 0, 180), (2, 2, 0, 300), (3, 1, 3, 260)]
    transfers, nodes = noisy_slot(rng, config, antennas, strong)
    slots = [Slot(config, transfers, strong=nodes)]

    # Three interleaved CORESETs with different C overlap in pairs and in threes, so the REGs of the
    # L = 2 ones are written between REGs of the others in a pattern that changes along each symbol.
    config = slot_config(20, {
        0: coreset(0, 2, 0, 72, bundle=2, rows=6, shift=5, nid=5101, base=0),
        1: coreset(0, 3, 30, 84, bundle=3, rows=6, shift=11, nid=5102, dmrs_rb=24, base=40),
        2: coreset(0, 2, 54, 42, bundle=2, rows=6, shift=3, nid=5103, dmrs_rb=30, base=110),
    }, {
        0: common(0, (0, 0, 2, 1, 1)),
        1: ue(1, 0x7B01, (6, 4, 2, 2, 1)),
        2: ue(2, 0x7B02, (6, 4, 2, 1, 0)),
        3: ue(0, 0x7B03, (6, 4, 2, 0, 0)),
    })
    strong = [(3, 2, 0, 320), (1, 4, 1, 300), (2, 2, 3, 340), (2, 1, 5, 260)]
    transfers, nodes = noisy_slot(rng, config, antennas, strong)
    slots.append(Slot(config, transfers, strong=nodes))

    # Two L = 2, R = 6 CORESETs with even C (12 and 8) hand over to a CORESET of another C, within a
    # symbol or at the start of the next one (the non-interleaved CORESET 1 counts as C = 16). The
    # index pipeline reads C for a REG's row parity when four more REGs have been issued, so a C taken
    # from the wrong CORESET would move the last four REGs before each handover to the other bank of
    # their word. The shifts place those REGs at b' = 37 to 40 (CORESET 0, both symbols) and 25 to 28
    # (CORESET 2, symbol 0), where the parity depends on 3C, and pair the outer two with bundles
    # written earlier. The strong PDCCHs keep every CCE that holds one of these REGs or their pairs in
    # the list.
    config = slot_config(21, {
        0: coreset(0, 2, 0, 72, bundle=2, rows=6, shift=103, nid=5201, base=0),
        1: coreset(0, 2, 72, 48, nid=5202, dmrs_rb=60, base=40),
        2: coreset(0, 2, 120, 48, bundle=2, rows=6, shift=163, nid=5203, dmrs_rb=96, base=70),
    }, {
        0: common(0, (0, 0, 6, 3, 0)),
        1: ue(2, 0x7C02, (0, 0, 4, 2, 0)),
        2: ue(1, 0x7C01, (2, 2, 1, 0, 0)),
        3: common(2, (0, 0, 0, 0, 1)),
    })
    strong = [(0, 8, 0, 320), (0, 4, 2, 320), (1, 8, 1, 340), (1, 4, 1, 340)]
    transfers, nodes = noisy_slot(rng, config, antennas, strong)
    slots.append(Slot(config, transfers, strong=nodes))

    # The same handovers, with CORESET 1 now interleaved with R = 3. The index pipeline also reads R
    # for a REG's row parity when four more REGs have been issued, and at b' = 37 to 40 an R of 3
    # taken from CORESET 1 gives the opposite parity to CORESET 0's R of 6, so the last four REGs
    # before each handover would move to the other bank of their word.
    config = slot_config(22, {
        0: coreset(0, 2, 0, 72, bundle=2, rows=6, shift=103, nid=5301, base=0),
        1: coreset(0, 2, 72, 48, bundle=2, rows=3, shift=7, nid=5302, dmrs_rb=60, base=40),
        2: coreset(0, 2, 120, 48, bundle=2, rows=6, shift=163, nid=5303, dmrs_rb=96, base=70),
    }, {
        0: common(0, (0, 0, 6, 3, 0)),
        1: ue(2, 0x7D02, (0, 0, 4, 2, 0)),
        2: ue(1, 0x7D01, (2, 2, 1, 0, 0)),
        3: common(2, (0, 0, 0, 0, 1)),
    })
    strong = [(0, 8, 0, 320), (0, 4, 2, 320), (1, 8, 1, 340), (1, 4, 1, 340)]
    transfers, nodes = noisy_slot(rng, config, antennas, strong)
    slots.append(Slot(config, transfers, strong=nodes))
    return slots


def case_slots():
    rng = random.Random(4)
    antennas = random_antennas(rng, noise=(30, 34, 28, 32), gains=(1.0, 1.1, 0.9, 1.2))
    slots = []

    # slot 0: strong AL2 candidate on the last CCEs of CORESET 0
    geometry = {
        0: coreset(1, 2, 48, 48, nid=601, base=0),
        1: coreset(0, 2, 0, 48, bundle=2, rows=2, shift=3, nid=602, base=24),
    }
    spaces = {0: common(0, (0, 8, 4, 2, 1)), 1: ue(1, 0x5A5A, (4, 4, 2, 1, 0))}
    config = slot_config(10, geometry, spaces)
    transfers, nodes = noisy_slot(rng, config, antennas, [(0, 2, 7, 400), (1, 4, 0, 260)])
    slots.append(Slot(config, transfers, strong=nodes))

    # slot 1: same CORESETs, last REGs of CORESET 0 missing, so scoring it would show slot 0's candidate
    config = slot_config(11, geometry, spaces)
    transfers, nodes = noisy_slot(rng, config, antennas, [(1, 2, 1, 300)])
    for antenna, missing in enumerate((3, 3, 1, 2)):
        del transfers[antenna][-missing:]
    slots.append(Slot(config, transfers, short=True, strong=nodes))

    # slot 2: differs from slot 3 in every CORESET and search space
    config = slot_config(12, {
        0: coreset(0, 1, 0, 72, bundle=2, rows=3, shift=11, nid=701, base=0),
        1: coreset(0, 2, 72, 72, bundle=6, rows=2, shift=3, nid=702, dmrs_rb=60, base=20),
        2: coreset(0, 3, 200, 36, shift=0, nid=703, base=60),
    }, {
        0: common(0, (0, 0, 2, 1, 0)),
        1: ue(1, 0x1111, (4, 4, 2, 1, 1)),
        2: ue(2, 0x2222, (6, 3, 2, 1, 1)),
        3: ue(1, 0x3333, (2, 2, 1, 0, 0)),
    })
    transfers, nodes = noisy_slot(rng, config, antennas, [(1, 4, 1, 330), (2, 1, 4, 280)])
    slots.append(Slot(config, transfers, strong=nodes))

    # slot 3: offered from the cycle after its strobe
    config = slot_config(13, {
        0: coreset(1, 3, 24, 36, bundle=3, rows=2, shift=5, nid=801, dmrs_rb=12, base=100),
        1: coreset(4, 1, 150, 96, shift=9, nid=802, base=140),
        2: coreset(6, 2, 6, 48, bundle=2, rows=6, shift=20, nid=803, dmrs_rb=0, base=170),
    }, {
        0: ue(2, 0x4444, (3, 2, 2, 1, 0)),
        1: common(0, (0, 0, 4, 2, 1)),
        2: ue(1, 0x5555, (5, 5, 1, 1, 0)),
        3: ue(0, 0x6666, (2, 4, 0, 1, 0)),
    })
    transfers, nodes = noisy_slot(rng, config, antennas, [(1, 8, 0, 300), (0, 2, 1, 350)])
    slots.append(Slot(config, transfers, no_gap=True, strong=nodes))

    # slot 4: replaced by slot 5's strobe while pending; its REGs are dropped as older
    config = slot_config(14, {0: coreset(0, 1, 0, 24, nid=901, base=0)}, {0: common(0, (0, 0, 1, 0, 0))})
    transfers, nodes = noisy_slot(rng, config, antennas, [(0, 4, 0, 500)])
    slots.append(Slot(config, transfers, skipped=True))

    # slot 5
    config = slot_config(15, {
        0: coreset(0, 2, 30, 48, bundle=2, rows=6, shift=44, nid=1001, base=0),
        2: coreset(0, 3, 100, 72, bundle=6, rows=3, shift=2, nid=1003, base=30),
    }, {
        0: ue(0, 0x7777, (2, 2, 2, 1, 0)),
        1: common(2, (0, 0, 4, 2, 1)),
        2: ue(2, 0x8888, (6, 6, 2, 0, 0)),
    })
    transfers, nodes = noisy_slot(rng, config, antennas, [(1, 4, 3, 300), (0, 2, 0, 240)])
    slots.append(Slot(config, transfers, strong=nodes))
    return slots


def case_empty():
    rng = random.Random(5)
    antennas = random_antennas(rng, noise=(30, 30, 30, 30))
    config = slot_config(3, {
        0: coreset(0, 1, 0, 96, bundle=6, rows=2, shift=9, nid=42, base=0),
        1: coreset(0, 1, 120, 36, nid=43, base=30),
    }, {0: common(0, (0, 0, 4, 2, 1))})
    transfers, nodes = noisy_slot(rng, config, antennas, [(0, 4, 2, 300)])
    slots = [Slot(config, transfers, strong=nodes)]

    # no enabled CORESET; the few REGs sent are dropped
    config = slot_config(4, {}, {})
    transfers, _ = noisy_slot(rng, config, antennas, [], extra=[(0, prb) for prb in range(12)])
    slots.append(Slot(config, transfers))

    # M_L = 8 at every level, so nodes of all five levels are candidates at once and up to five end
    # on one CCE (CCE 15 of both CORESETs, and 31), which backs up the walk's candidate queue. A flat
    # channel under the two wide PDCCHs keeps nodes of every level and of both CORESETs in the list.
    config = slot_config(6, {
        0: coreset(0, 2, 0, 48, nid=44, base=0),
        1: coreset(0, 2, 48, 96, bundle=2, rows=2, shift=21, nid=45, base=24),
    }, {
        0: common(0, (8, 8, 8, 8, 8)),
        1: ue(0, 0x6E01, (8, 8, 8, 8, 8)),
        2: ue(1, 0x6E01, (8, 8, 8, 8, 8)),
        3: common(1, (8, 8, 8, 8, 8)),
    })
    flat = random_antennas(rng, noise=(30, 30, 30, 30), delays_ns=(0,), powers=(1.0,))
    strong = [(0, 8, 4, 250), (2, 16, 2, 426)]
    transfers, nodes = noisy_slot(rng, config, flat, strong)
    slots.append(Slot(config, transfers, strong=nodes))
    return slots


def case_overlap():
    rng = random.Random(6)
    antennas = random_antennas(rng, noise=(30, 30, 30, 30), gains=(1.0, 1.2, 0.8, 1.0))
    config = slot_config(5, {
        0: coreset(0, 1, 0, 48, bundle=2, rows=2, shift=13, nid=1111, dmrs_rb=0, base=0),
        1: coreset(0, 2, 24, 48, bundle=6, rows=2, shift=6, nid=2222, dmrs_rb=12, base=16),
        2: coreset(2, 3, 120, 48, bundle=3, rows=3, shift=40, nid=3333, dmrs_rb=120, base=48),
    }, {
        0: common(0, (0, 0, 2, 1, 0)),
        1: ue(0, 0x0A0A, (4, 2, 0, 0, 0)),
        2: ue(1, 0x0B0B, (6, 4, 2, 1, 1)),
        3: ue(2, 0x0C0C, (6, 6, 2, 2, 1)),
    })
    extra = ([(0, prb) for prb in range(72, 84)] + [(1, prb) for prb in range(12)]
             + [(5, prb) for prb in range(120, 132)])
    strong = [(2, 2, 1, 320), (2, 1, 2, 250), (1, 1, 0, 280), (3, 4, 1, 300)]
    transfers, nodes = noisy_slot(rng, config, antennas, strong, extra=extra)
    return [Slot(config, transfers, strong=nodes)]


def case_tags():
    # Slot sources that the tag tests put under strobes of their own. Entries 1 to 3 share one
    # configuration and differ in their data, so that a slot screened on another entry's REGs shows in
    # its descriptors. Entry 5 has entry 3's configuration and no REGs, so that its slot is closed empty.
    rng = random.Random(7)
    antennas = random_antennas(rng, noise=(30, 30, 30, 30), gains=(1.0, 0.9, 1.1, 1.2))
    first = slot_config(40, {0: coreset(0, 1, 24, 12, nid=4001, base=0)}, {0: ue(0, 0x4A01, (2, 1, 0, 0, 0))})
    shared = slot_config(43, {0: coreset(0, 1, 60, 12, nid=4003, dmrs_rb=48, base=8)},
                         {0: ue(0, 0x4A03, (2, 1, 0, 0, 0))})
    nothing = slot_config(44, {}, {})
    slots = []
    transfers, nodes = noisy_slot(rng, first, antennas, [(0, 2, 0, 300)])
    slots.append(Slot(first, transfers, strong=nodes))
    for strong in ([(0, 1, 0, 400)], [(0, 1, 1, 400)], [(0, 2, 0, 300)]):
        transfers, nodes = noisy_slot(rng, shared, antennas, strong)
        slots.append(Slot(shared, transfers, strong=nodes))
    slots.append(Slot(nothing, [[] for _ in range(NUM_ANTENNAS)]))
    slots.append(Slot(shared, [[] for _ in range(NUM_ANTENNAS)], short=True))
    return slots


CASES = {
    "workload": case_workload,
    "combine": case_combine,
    "banks": case_banks,
    "slots": case_slots,
    "empty": case_empty,
    "overlap": case_overlap,
    "tags": case_tags,
}


# Files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(name, slots, depth, directory):
    directory.mkdir(parents=True, exist_ok=True)
    results = []
    for strobe, slot in enumerate(slots):
        tag = strobe % 4
        result = None if slot.skipped else screen_slot(slot.config, slot.transfers, tag, depth)
        if result is not None:
            assert result.incomplete == slot.short, f"{name} slot {strobe}: short flag and intake disagree"
        results.append((tag, result))

    slot_lines = []
    cfg_lines = []
    count_lines = []
    stream_lines = [[] for _ in range(NUM_ANTENNAS)]
    for slot, (tag, _) in zip(slots, results):
        writes = register_writes(slot.config)
        slot_lines.append(len(writes) | int(slot.skipped) << 16 | int(slot.short) << 17 | int(slot.no_gap) << 18)
        cfg_lines.extend(address << 32 | data for address, data in writes)
        count_lines.append(sum(len(slot.transfers[a]) << (16 * a) for a in range(NUM_ANTENNAS)))
        for antenna in range(NUM_ANTENNAS):
            for transfer in slot.transfers[antenna]:
                stream_lines[antenna].append(pack_reg_data(transfer.res) | transfer.prb << 288
                                             | transfer.symbol << 297 | tag << 301)

    screened = [result for _, result in results if result is not None]
    write_lines(directory / "slots.hex", slot_lines, 16)
    write_lines(directory / "cfg.hex", cfg_lines, 12)
    write_lines(directory / "counts.hex", count_lines, 16)
    for antenna in range(NUM_ANTENNAS):
        write_lines(directory / f"re{antenna}.hex", stream_lines[antenna], 76)
    write_lines(directory / "cand.hex", [value for result in screened for value in result.descriptors], 16)
    write_lines(directory / "status.hex", [result.status for result in screened], 8)
    write_lines(directory / "meta.hex", [result.meta for result in screened], 16)
    write_debug(directory, results)
    return results


def write_debug(directory, results):
    words = ["# slot antenna coreset reg symbol prb bank word value est_i est_q res dat\n"]
    stats = ["# noise: slot coreset cces residual_sum q; stat: slot coreset cce value coh res dat\n"]
    cands = ["# slot coreset level k first_cce mask metric rank (offer order, rank - when not listed)\n"]
    for slot_index, (_, result) in enumerate(results):
        if result is None:
            continue
        for antenna, writes in enumerate(result.writes):
            for w in writes:
                words.append(f"{slot_index} {antenna} {w.coreset} {w.reg} {w.symbol} {w.prb} {w.bank} {w.word} "
                             f"{w.value.value:016x} {w.value.est_i} {w.value.est_q} {w.value.res} {w.value.dat}\n")
        for scored in result.scored:
            stats.append(f"noise {slot_index} {scored.index} {len(scored.stats)} {scored.residual_sum} {scored.q}\n")
            for j, stat in enumerate(scored.stats):
                stats.append(f"stat {slot_index} {scored.index} {j} {stat.value:016x} {stat.coh} {stat.res} "
                             f"{stat.dat}\n")
        ranks = {id(candidate): rank for rank, candidate in enumerate(result.ranked)}
        for candidate in result.offered:
            rank = ranks.get(id(candidate), "-")
            cands.append(f"{slot_index} {candidate.coreset} {candidate.level} {candidate.k} {candidate.first_cce} "
                         f"{candidate.mask:x} {candidate.metric} {rank}\n")
    (directory / "words.txt").write_text("".join(words))
    (directory / "stats.txt").write_text("".join(stats))
    (directory / "cands.txt").write_text("".join(cands))


def summary(name, slots, results):
    for slot_index, (slot, (tag, result)) in enumerate(zip(slots, results)):
        if result is None:
            print(f"{name} slot {slot_index} tag {tag}: skipped, {len(slot.transfers[0])} REGs per antenna")
            continue
        listed = [(c.coreset, c.level, c.k) for c in result.ranked]
        strong_ranks = [listed.index(node) if node in listed else None for node in slot.strong]
        print(f"{name} slot {slot_index} tag {tag}: {len(result.offered)} candidates, "
              f"{sum(len(s.stats) for s in result.scored)} CCEs in {len(result.scored)} CORESETs, "
              f"status {result.status:#x}, strong at ranks {strong_ranks}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    depth = read_list_depth()
    for name in args.names or CASES:
        slots = CASES[name]()
        results = write_case(name, slots, depth, args.out / name)
        summary(name, slots, results)


if __name__ == "__main__":
    main()
