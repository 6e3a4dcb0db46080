"""Bit-exact reference model of the Adularia-DQ trellis quantizer."""

import argparse
import math
import os
import re
import sys
from collections import Counter

COST_BITS = 24
COST_MASK = (1 << COST_BITS) - 1
COST_SIGN = 1 << (COST_BITS - 1)
SPREAD_LIMIT = 1 << 22
CANDIDATE_LIMIT = (1 << 22) + (1 << 21)

U_MAX = 16776447
BRANCH_MAX = (1 << 20) - 1
GROUP = 16
DEPTH = 32

DEFAULT_QSCALE = (26214, 23302, 20560, 18396, 16384, 14564)

# next state by [state][level parity], and the quantizer of each state
NEXT_STATE = ((0, 2), (2, 0), (1, 3), (3, 1))
QUANTIZER = (0, 0, 1, 1)

INITIAL_TEMPLATE = (0, 0)


def lut_entry(index):
    return math.floor(-16 * math.log2((index + 0.5) / 64) + 0.5)


LUT = tuple(lut_entry(index) for index in range(64))


class ModelError(AssertionError):
    pass


def require(condition, message):
    # explicit raise, so that python -O cannot drop a check
    if not condition:
        raise ModelError(message)


# context states to bin costs

def bin_costs(word):
    costs = []
    for field in range(4):
        probability = (word >> (16 * field)) & 0x7FFF
        index = probability >> 9
        costs += [LUT[63 - index], LUT[index]]
    return costs


def convert(context_words, classes):
    if classes % 8 or not 8 <= classes <= 64:
        raise ValueError(f"CLASSES must be a multiple of 8 up to 64, not {classes}")
    luma = [bin_costs(context_words[word]) for word in range(classes)]
    chroma = [bin_costs(context_words[64 + word]) for word in range(classes)]
    return luma + chroma


def pack_row(costs):
    return sum(cost << (8 * index) for index, cost in enumerate(costs))


# arithmetic

def scale(coef, qp, qscale, stats=None):
    product = (abs(coef) * qscale[qp % 6]) >> (6 + qp // 6)
    if product > U_MAX:
        if stats is not None:
            stats["scale_clamped"] += 1
        return U_MAX
    return product


def candidates(u, quantizer):
    """Zero, A and B of one quantizer as (magnitude, error) pairs."""
    if quantizer == 0:
        low = u >> 9
        return ((0, u), (low, u & 511), (low + 1, 512 - (u & 511)))
    shifted = u + 256
    low = shifted >> 9
    return ((0, u), (low, shifted & 511 if low else u), (low + 1, 512 - (shifted & 511)))


def distortion(error, exponent, stats=None):
    value = ((error * error) << exponent) >> 9
    if value > BRANCH_MAX:
        if stats is not None:
            stats["distortion_saturated"] += 1
        return BRANCH_MAX
    return value


def rate(magnitude, bins):
    if magnitude == 0:
        return bins[0]
    if magnitude == 1:
        return bins[1] + 16 + bins[2]
    total = bins[1] + 16 + bins[3] + (bins[4] if magnitude % 2 == 0 else bins[5])
    if magnitude <= 3:
        return total + bins[6]
    remainder = (magnitude - 4) >> 1
    return total + bins[7] + 16 * (2 * ((remainder + 1).bit_length() - 1) + 1)


def rate_cost(lam, bits, stats=None):
    value = (lam * bits) >> 5
    if value > BRANCH_MAX:
        if stats is not None:
            stats["rate_saturated"] += 1
        return BRANCH_MAX
    return value


def region(pos, size, classes):
    band = (pos + 1).bit_length() - 1
    return min(classes // 8 - 1, max(0, band - (size >> 2)))


# modular path costs

def below(x, y):
    return bool(((x - y) & COST_MASK) & COST_SIGN)


def cost_difference(x, y):
    difference = (x - y) & COST_MASK
    return difference - (1 << COST_BITS) if difference & COST_SIGN else difference


def check_spread(costs, limit, what):
    for first in costs:
        for second in costs:
            difference = cost_difference(first, second)
            require(abs(difference) < limit,
                    f"{what} spread {difference:#x} reaches {limit:#x}: {[hex(c) for c in costs]}")


def beats(offer, other):
    """True when offer wins over other: cost, then magnitude, then origin."""
    if offer[0] != other[0]:
        return below(offer[0], other[0])
    return (offer[1], offer[2]) < (other[1], other[2])


def best_state(costs, live, stats=None):
    best = None
    for state in range(4):
        if not live[state]:
            continue
        if best is None or below(costs[state], costs[best]):
            best = state
        elif stats is not None and costs[state] == costs[best]:
            stats["best_tie"] += 1
    return best


# which origin reaches a state with a level of each parity
PREVIOUS_STATE = tuple(
    tuple(next(origin for origin in range(4) if NEXT_STATE[origin][parity] == state)
          for parity in (0, 1))
    for state in range(4))


def trace(survivors, start_state, start_col, first_col):
    """States and levels on the survivor path from start_col back to first_col."""
    path = {}
    state = start_state
    for col in range(start_col, first_col - 1, -1):
        entry = survivors[col][state]
        require(entry is not None, f"trace reached dead state {state} at column {col}")
        level, origin = entry
        require(origin == PREVIOUS_STATE[state][abs(level) & 1], f"bad origin at column {col}")
        path[col] = (state, level)
        state = origin
    return path


def quantize_block(coefs, size, comp, qp, last, lam, qscale, table_rows, classes,
                   prune=True, stats=None, record=None):
    """Levels of one block in the order received.

    lam is LAMBDA[qp] or the whole 64-entry table. A list passed as record
    receives one dict per column for debugging.
    """
    count = last + 1
    if len(coefs) != count:
        raise ValueError(f"block has {len(coefs)} coefficients, coef_last says {count}")
    if not isinstance(lam, int):
        lam = lam[qp]
    if stats is None:
        stats = Counter()
    exponent = qp // 6
    row_offset = classes if comp else 0

    costs = [0, 0, 0, 0]
    live = [True, False, False, False]
    template_old = [INITIAL_TEMPLATE] * 4
    template_new = [INITIAL_TEMPLATE] * 4
    ancestors = {}
    survivors = []
    decisions = {}

    levels = [None] * count
    traced = [None] * count

    def release(path, group):
        for col in range(GROUP * group, min(GROUP * group + GROUP, count)):
            traced[col], levels[col] = path[col]

    for n, coef in enumerate(coefs):
        pos = last - n
        row_base = row_offset + 8 * region(pos, size, classes)
        u = scale(coef, qp, qscale, stats)
        sign = -1 if coef < 0 else 1
        errors = [[(magnitude, distortion(error, exponent, stats))
                   for magnitude, error in candidates(u, quantizer)]
                  for quantizer in (0, 1)]

        # branch costs and offers per destination
        offers = [[] for _ in range(4)]
        activities = [None] * 4
        for origin in range(4):
            if not live[origin]:
                continue
            activity = template_old[origin][1]
            activities[origin] = activity
            bins = table_rows[row_base + activity]
            for magnitude, dist in errors[QUANTIZER[origin]]:
                branch = dist + rate_cost(lam, rate(magnitude, bins), stats)
                total = costs[origin] + branch
                if total > COST_MASK:
                    stats["cost_wrapped"] += 1
                offers[NEXT_STATE[origin][magnitude & 1]].append(
                    (total & COST_MASK, magnitude, origin))

        # add-compare-select
        winners = [None] * 4
        for state in range(4):
            if not offers[state]:
                continue
            check_spread([offer[0] for offer in offers[state]], CANDIDATE_LIMIT, "candidate")
            winner = offers[state][0]
            for offer in offers[state][1:]:
                if offer[0] == winner[0] and offer[1] != winner[1]:
                    stats["cost_tie"] += 1
                if beats(offer, winner):
                    winner = offer
            winners[state] = winner

        live = [winner is not None for winner in winners]
        live_after_acs = list(live)
        costs = [winner[0] if winner else 0 for winner in winners]
        check_spread([costs[state] for state in range(4) if live[state]], SPREAD_LIMIT, "path cost")
        column = [None] * 4
        template_next = [INITIAL_TEMPLATE] * 4
        for state, winner in enumerate(winners):
            if winner is None:
                continue
            _, magnitude, origin = winner
            column[state] = (sign * magnitude, origin)
            clipped = min(magnitude, 4)
            template_next[state] = (clipped, min(7, clipped + template_new[origin][0]))
        survivors.append(column)
        template_old, template_new = template_new, template_next

        # ancestors at open boundaries
        for group in ancestors:
            previous = ancestors[group]
            ancestors[group] = [previous[winners[state][2]] if live[state] else None
                                for state in range(4)]
            require(all(ancestors[group][state] is not None for state in range(4) if live[state]),
                    f"live state without an ancestor at column {n}")
        if n % GROUP == GROUP - 1 and n < count - 1:
            ancestors[n // GROUP] = [state if live[state] else None for state in range(4)]
        open_ancestors = {GROUP * group + GROUP - 1: list(states)
                          for group, states in ancestors.items()}

        best = best_state(costs, live, stats)
        decision = None
        if n >= GROUP + DEPTH - 1 and (n - GROUP - DEPTH + 1) % GROUP == 0 and n < count - 1:
            group = (n - GROUP - DEPTH + 1) // GROUP
            path = trace(survivors, best, n, GROUP * group)
            release(path, group)
            boundary = ancestors.pop(group)
            sigma = boundary[best]
            require(path[GROUP * group + GROUP - 1][0] == sigma,
                    f"trace misses sigma at column {n}")
            pruned = [state for state in range(4) if live[state] and boundary[state] != sigma]
            if prune:
                for state in pruned:
                    live[state] = False
                    for states in ancestors.values():
                        states[state] = None
                stats["states_pruned"] += len(pruned)
            stats["decisions"] += 1
            decision = {"group": group, "sigma": sigma, "pruned": pruned if prune else []}
            decisions[group] = n

        if record is not None:
            record.append({
                "n": n, "pos": pos, "coef": coef, "u": u,
                "levels": [entry[0] if entry else None for entry in column],
                "origins": [entry[1] if entry else None for entry in column],
                "live_acs": live_after_acs, "live": list(live),
                "costs": list(costs), "templates": list(template_new),
                "activities": activities, "ancestors": open_ancestors,
                "best": best, "decision": decision, "end": n == count - 1,
            })

    # block end: every group not yet released is traced from the last column
    first_open = min((group for group in range((count + GROUP - 1) // GROUP)
                      if group not in decisions), default=None)
    if first_open is not None:
        path = trace(survivors, best, count - 1, GROUP * first_open)
        for group in range(first_open, (count + GROUP - 1) // GROUP):
            release(path, group)

    if prune:
        require(not path_breaks(levels, traced), "released groups do not join up")
    if record is not None:
        for entry in record:
            entry["traced"] = traced[entry["n"]]
            entry["level"] = levels[entry["n"]]
    return levels


def path_breaks(levels, traced):
    """Columns whose traced state does not follow from the column before."""
    breaks = []
    state = 0
    for n, (level, destination) in enumerate(zip(levels, traced)):
        if NEXT_STATE[state][abs(level) & 1] != destination:
            breaks.append(n)
        state = destination
    return breaks


def decode_states(levels):
    """States each level is decoded in, starting from state 0."""
    states = []
    state = 0
    for level in levels:
        states.append(state)
        state = NEXT_STATE[state][abs(level) & 1]
    return states


def inconsistent_columns(coefs, levels, qp, qscale):
    """Columns whose level is not a candidate of the quantizer it decodes in."""
    bad = []
    for n, (coef, level, state) in enumerate(zip(coefs, levels, decode_states(levels))):
        u = scale(coef, qp, qscale)
        allowed = {magnitude for magnitude, _ in candidates(u, QUANTIZER[state])}
        if abs(level) not in allowed or (level < 0) != (coef < 0 and level != 0):
            bad.append(n)
    return bad


# test case files

def package_classes(path=None):
    if path is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "dq_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+CLASSES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError(f"no CLASSES parameter in {path}")
    return int(match.group(1))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in (raw.strip() for raw in handle) if line]


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def read_blocks(path):
    lines = read_hex(path)
    blocks = []
    index = 0
    while True:
        header = lines[index]
        if header == 0xE0000000:
            return blocks
        if header >> 28 != 0xB:
            raise ValueError(f"{path}: line {index + 1} is not a block header")
        last = header & 0x3FF
        data = lines[index + 1:index + 2 + last]
        blocks.append({
            "ctx": (header >> 24) & 0xF, "size": (header >> 20) & 0xF,
            "comp": (header >> 18) & 0x3, "qp": (header >> 12) & 0x3F,
            "lane": (header >> 10) & 0x3, "last": last,
            "coefs": [signed16(word & 0xFFFF) for word in data],
            "levels": [signed16(word >> 16) for word in data],
        })
        index += last + 2


def read_case(case_dir, classes):
    config = read_hex(os.path.join(case_dir, "config.hex"))
    words = read_hex(os.path.join(case_dir, "contexts.hex"))
    tables = [convert(words[256 * index:256 * index + 256], classes)
              for index in range(len(words) // 256)]
    return {"lambda": config[:64], "qscale": config[64:70], "tables": tables,
            "blocks": read_blocks(os.path.join(case_dir, "blocks.hex"))}


# column dump

def format_state_values(values, width, style="{}"):
    return " ".join(("-" if value is None else style.format(value)).rjust(width)
                    for value in values)


def print_columns(case, block_index, classes, prune=True, out=None):
    out = out or sys.stdout
    block = case["blocks"][block_index]
    record = []
    stats = Counter()
    levels = quantize_block(block["coefs"], block["size"], block["comp"], block["qp"],
                            block["last"], case["lambda"], case["qscale"],
                            case["tables"][block["ctx"]], classes,
                            prune=prune, stats=stats, record=record)
    print(f"block {block_index}: lane {block['lane']}, context set {block['ctx']}, "
          f"coef_size {block['size']}, coef_comp {block['comp']}, qp {block['qp']}, "
          f"coef_last {block['last']}, lambda {case['lambda'][block['qp']]:#06x}, "
          f"classes {classes}", file=out)
    print("live bits and J are after the add-compare-select, templates after the column, "
          "and 'act read' is the activity each live origin's rate used", file=out)
    print(f"{'n':>4} {'pos':>4} {'coef':>6} | {'levels s0..s3':>27} | live | "
          f"{'J s0..s3':>27} | {'templates (prev,act)':>23} | act read | best | notes", file=out)
    for entry in record:
        live = entry["live_acs"]
        shown_costs = [cost if alive else None for cost, alive in zip(entry["costs"], live)]
        templates = " ".join(f"({prev},{act})" for prev, act in entry["templates"])
        notes = []
        for column, states in sorted(entry["ancestors"].items()):
            notes.append(f"anc@{column}[{' '.join('-' if s is None else str(s) for s in states)}]")
        if entry["decision"]:
            decision = entry["decision"]
            pruned = ",".join(str(state) for state in decision["pruned"]) or "none"
            notes.append(f"DECIDE g{decision['group']} sigma={decision['sigma']} pruned={pruned}")
        if entry["end"]:
            notes.append("BLOCK END")
        print(f"{entry['n']:>4} {entry['pos']:>4} {entry['coef']:>6} | "
              f"{format_state_values(entry['levels'], 6)} | "
              f"{''.join('1' if alive else '0' for alive in live)} | "
              f"{format_state_values(shown_costs, 6, '{:06x}')} | {templates} | "
              f"{format_state_values(entry['activities'], 1)}  | "
              f"{entry['best']:>4} | {' '.join(notes)}", file=out)
    print("traced state per column:", file=out)
    print(" ".join(str(entry["traced"]) for entry in record), file=out)
    print("levels:", file=out)
    print(" ".join(str(level) for level in levels), file=out)
    if block["levels"] != levels:
        wrong = [n for n, (a, b) in enumerate(zip(block["levels"], levels)) if a != b]
        print(f"MISMATCH with blocks.hex at columns {wrong}", file=out)
    else:
        print("matches blocks.hex", file=out)
    return levels


def main(argv=None):
    parser = argparse.ArgumentParser(description="Adularia-DQ reference model")
    parser.add_argument("--columns", nargs=2, metavar=("CASE_DIR", "BLOCK_INDEX"), required=True,
                        help="print every column of one block of a test case")
    parser.add_argument("--classes", type=int, help="context classes (default: rtl/dq_pkg.sv)")
    parser.add_argument("--no-prune", action="store_true", help="disable pruning at decisions")
    args = parser.parse_args(argv)
    classes = args.classes or package_classes()
    case_dir, block_index = args.columns
    case = read_case(case_dir, classes)
    if not 0 <= int(block_index) < len(case["blocks"]):
        parser.error(f"{case_dir} has {len(case['blocks'])} blocks")
    print_columns(case, int(block_index), classes, prune=not args.no_prune)
    return 0


if __name__ == "__main__":
    sys.exit(main())
