"""Exhaustive check of the model's bank map and gather order over every CORESET shape."""

import argparse
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pdcch_model as model  # noqa: E402

SHAPES = [(False, 6, 2)] + [(True, size, rows) for size in (2, 3, 6) for rows in (2, 3, 6)]
SIZES = range(6, 1021, 6)


def gather_order_in_x_order(cs, j):
    if cs.bundle_size != 2:
        return correct_gather_order(cs, j)
    first, middle, last = (3 * j + t for t in range(3))
    return [[(first, 0), (first, 1), (middle, 0)], [(middle, 1), (last, 0), (last, 1)]]


def reg_location_without_shift(cs, n):
    return correct_reg_location(replace(cs, shift=0), n)


correct_gather_order = model.gather_order
correct_reg_location = model.reg_location
FAULTS = {
    "swap-middle": ("gather_order", gather_order_in_x_order),
    "drop-shift": ("reg_location", reg_location_without_shift),
}


def check_shape(cs):
    """Faults of one CORESET shape over every n_shift and base, as text."""
    faults = []
    words = cs.words

    # read schedule, which never depends on n_shift
    read_x = []
    read_i = []
    read_bank = []
    read_word = []
    for j in range(cs.cce_count):
        try:
            order = model.gather_order(cs, j)
        except model.BankConflict as error:
            return [str(error)]
        for cycle_index, cycle in enumerate(order):
            locations = [model.bundle_location(cs, model.bundle_coordinate(cs, x), i) for x, i in cycle]
            banks = [bank for bank, _ in locations]
            if len(set(banks)) != len(banks):
                faults.append(f"CCE {j} cycle {cycle_index} reads banks {banks}")
            for x, i in cycle:
                read_x.append(x)
                read_i.append(i)
            read_bank.extend(banks)
            read_word.extend(word for _, word in locations)
        if faults:
            return faults
    read_x = np.array(read_x)
    read_i = np.array(read_i)
    read_bank = np.array(read_bank)
    read_word = np.array(read_word)
    if read_word.min() < 0 or read_word.max() >= words:
        return [f"a read leaves words 0 to {words - 1}"]

    # every n_shift at once, one row each
    shifts = np.arange(cs.bundles)[:, None] if cs.interleaved else np.zeros((1, 1), dtype=int)
    shifted = replace(cs, shift=shifts)

    # the pass reads every REG once, and from where it was written
    regs = model.interleaved_bundle(shifted, read_x[None, :]) * cs.bundle_size + read_i[None, :]
    if not (np.sort(regs, axis=1) == np.arange(cs.reg_count)[None, :]).all():
        return ["the pass does not read every REG exactly once"]
    bank, word = model.reg_location(shifted, regs)
    wrong = (bank != read_bank[None, :]) | (word != read_word[None, :])
    if wrong.any():
        row, column = np.argwhere(wrong)[0]
        return [f"n_shift {int(shifts[row, 0])}: REG {int(regs[row, column])} written to bank "
                f"{int(bank[row, column])} word {int(word[row, column])}, read from bank "
                f"{int(read_bank[column])} word {int(read_word[column])}"]

    # no two REGs share a bank and word
    n = np.arange(cs.reg_count)[None, :]
    bank, word = model.reg_location(shifted, n)
    codes = np.sort(bank * model.BANK_WORDS + word, axis=1)
    if (codes[:, 1:] == codes[:, :-1]).any():
        row = np.argwhere(codes[:, 1:] == codes[:, :-1])[0][0]
        return [f"n_shift {int(shifts[row, 0])}: two REGs share a bank and word"]
    if bank.min() < 0 or bank.max() >= model.NUM_BANKS:
        return ["a bank outside 0 to 3"]

    # the footprint at every base that fits
    n = np.arange(cs.reg_count)
    for base in range(model.BANK_WORDS - words + 1):
        _, word = model.reg_location(replace(cs, base=base), n)
        if word.min() < base or word.max() > base + words - 1:
            return [f"base {base}: words {int(word.min())} to {int(word.max())} leave the footprint"]
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="break the map or the order on purpose")
    args = parser.parse_args()
    if args.fault:
        name, function = FAULTS[args.fault]
        setattr(model, name, function)

    passed = 0
    failed = 0
    for interleaved, size, rows in SHAPES:
        for reg_count in SIZES:
            # Every size that is a multiple of 6 and fits the banks, with one symbol, so the sweep
            # covers more than the legal CORESETs. The map depends on the REG index alone.
            cs = model.Coreset(True, 0, 1, interleaved, size, rows, 0, reg_count, 0, 0, 0, 0)
            if interleaved and cs.bundles % rows:
                continue
            faults = check_shape(cs)
            if faults:
                failed += 1
                shape = f"L = {size}, R = {rows}" if interleaved else "non-interleaved"
                if failed <= 10:
                    print(f"FAIL {shape}, {reg_count} REGs: {faults[0]}")
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
