# Generates the test vectors in tests/cases from the reference model.

import argparse
import math
import os
import random
import sys
from collections import Counter

import dq_model as dq
from dq_model import require

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LANES = 4
END_OF_FILE = 0xE0000000


def realistic_lambda():
    table = []
    for qp in range(64):
        factor = max(2.0, min(4.0, (qp - 12) / 6))
        squared_steps_per_bit = 0.57 * 2 ** (-8 / 3) * factor
        table.append(min(0xFFFF, round(256 * (1 << (qp // 6)) * squared_steps_per_bit)))
    return table


# context states

def state_field(probability):
    return max(1, min(0x7FFF, round(probability * 0x8000)))


def context_word(significance, greater1, parity, greater3, spare_bits=0):
    word = 0
    for field, probability in enumerate((significance, greater1, parity, greater3)):
        word |= (state_field(probability) | ((spare_bits >> field & 1) << 15)) << (16 * field)
    return word


def realistic_contexts(rng, shift, spare_bits=False):
    """CABAC-like probabilities of a 1 bin: significance falls with the region
    and rises with the activity, chroma is sparser than luma."""
    words = []
    for word in range(256):
        spare = rng.getrandbits(4) if spare_bits else 0
        if word >= 128:
            words.append(context_word(*(rng.uniform(0.05, 0.95) for _ in range(4)), spare))
            continue
        chroma = word >= 64
        region, activity = (word % 64) // 8, word % 8
        noise = [rng.gauss(0, 0.025) for _ in range(4)]
        significance = 0.62 - 0.11 * region + 0.045 * activity - 0.1 * chroma + shift + noise[0]
        greater1 = 0.32 + 0.05 * activity - 0.03 * region - 0.06 * chroma + shift / 2 + noise[1]
        parity = 0.46 + noise[2]
        greater3 = 0.2 + 0.06 * activity - 0.02 * region - 0.05 * chroma + noise[3]
        words.append(context_word(*(min(0.97, max(0.02, p))
                                    for p in (significance, greater1, parity, greater3)), spare))
    return words


def extreme_contexts(rng):
    """Every probability at one end of the range, so bin costs are 0 or 112."""
    return [context_word(*(rng.choice((0.0, 1.0)) for _ in range(4)), rng.getrandbits(4))
            for _ in range(256)]


# coefficients

def step_size(qp, qscale):
    return 256 * (1 << (6 + qp // 6)) / qscale[qp % 6]


def natural_coefficients(rng, full, last, qp, qscale, energy):
    """Laplacian magnitudes that fall off with scan position, in reverse scan order."""
    step = step_size(qp, qscale)
    spread = max(2.0, 0.12 * full)
    coefs = []
    for n in range(last + 1):
        pos = last - n
        if n == 0:
            steps = rng.uniform(1.2, 3.5)
        else:
            steps = rng.expovariate(1.0) * energy * math.exp(-pos / spread)
        value = round(steps * step) * rng.choice((-1, 1))
        coefs.append(max(-32768, min(32767, value)))
    return coefs


def size_for(count):
    return max(0, (count - 1).bit_length())


# cases

class Case:
    def __init__(self, name, classes, lam, qscale, context_sets):
        require(len(lam) == 64 and len(qscale) == 6 and 1 <= len(context_sets) <= 4,
                f"{name}: bad configuration")
        self.name = name
        self.classes = classes
        self.lam = lam
        self.qscale = qscale
        self.context_sets = context_sets
        self.tables = [dq.convert(words, classes) for words in context_sets]
        self.blocks = []
        self.stats = Counter()

    def quantize(self, coefs, size, comp, qp, ctx, prune=True, stats=None, record=None):
        return dq.quantize_block(coefs, size, comp, qp, len(coefs) - 1, self.lam, self.qscale,
                                 self.tables[ctx], self.classes,
                                 prune=prune, stats=stats, record=record)

    def add(self, coefs, size, comp, qp, lane, ctx):
        last = len(coefs) - 1
        require(0 <= last < 1024 and 0 <= size <= 10 and last < (1 << size),
                f"{self.name}: {last + 1} coefficients with coef_size {size}")
        require(0 <= comp <= 3 and 0 <= qp <= 63 and 0 <= lane < LANES
                and 0 <= ctx < len(self.tables), f"{self.name}: bad descriptor")
        require(all(-32768 <= coef <= 32767 for coef in coefs), f"{self.name}: coefficient range")
        stats = Counter()
        levels = self.quantize(coefs, size, comp, qp, ctx, stats=stats)
        require(all(-32767 <= level <= 32767 for level in levels), f"{self.name}: level range")
        require(not dq.inconsistent_columns(coefs, levels, qp, self.qscale),
                f"{self.name}: levels are not a path of the trellis")
        self.stats.update(stats)
        self.blocks.append({"coefs": coefs, "levels": levels, "size": size, "comp": comp,
                            "qp": qp, "lane": lane, "ctx": ctx})
        return levels, stats

    def coefficient_count(self):
        return sum(len(block["coefs"]) for block in self.blocks)

    def write(self, out_dir, about, extra=None):
        case_dir = os.path.join(out_dir, self.name)
        os.makedirs(case_dir, exist_ok=True)
        write_lines(os.path.join(case_dir, "config.hex"),
                    [f"{value:04X}" for value in self.lam + self.qscale])
        write_lines(os.path.join(case_dir, "contexts.hex"),
                    [f"{word:016X}" for words in self.context_sets for word in words])
        write_lines(os.path.join(case_dir, "blocks.hex"), block_lines(self.blocks))
        for file_name, blocks in (extra or {}).items():
            write_lines(os.path.join(case_dir, file_name), block_lines(blocks))
        with open(os.path.join(case_dir, "about.txt"), "w") as handle:
            handle.write(about.strip() + "\n")
        return case_dir


def block_lines(blocks):
    lines = []
    for block in blocks:
        last = len(block["coefs"]) - 1
        header = (0xB << 28 | block["ctx"] << 24 | block["size"] << 20 | block["comp"] << 18
                  | block["qp"] << 12 | block["lane"] << 10 | last)
        lines.append(f"{header:08X}")
        lines += [f"{(level & 0xFFFF) << 16 | (coef & 0xFFFF):08X}"
                  for coef, level in zip(block["coefs"], block["levels"])]
    lines.append(f"{END_OF_FILE:08X}")
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# transform-block partition of a CTU

def split_area(width, height, rng):
    if width * height > 1024:
        if width == height:
            half = width // 2
            return [area for _ in range(4) for area in split_area(half, half, rng)]
        return [area for _ in range(2) for area in split_area(width // 2, height, rng)]
    stop = {1024: 0.3, 512: 0.5, 256: 0.45, 128: 0.55, 64: 0.6, 32: 0.75}.get(width * height, 1.0)
    if rng.random() < stop:
        return [(width, height)]
    if width == height and rng.random() < 0.7:
        half = width // 2
        return [area for _ in range(4) for area in split_area(half, half, rng)]
    if width >= height:
        return [area for _ in range(2) for area in split_area(width // 2, height, rng)]
    return [area for _ in range(2) for area in split_area(width, height // 2, rng)]


def ctu_blocks(rng, base_qp):
    blocks = []
    for _ in range(4):
        for comp, (side, energy) in ((0, (64, 7.0)), (1, (32, 3.5)), (2, (32, 3.0))):
            for width, height in split_area(side, side, rng):
                full = width * height
                if rng.random() < 0.08:
                    last = full - 1
                else:
                    last = min(full - 1, int(full * rng.betavariate(1.3, 3.0)))
                qp = base_qp - (1 if comp else 0)
                if rng.random() < 0.08:
                    qp = min(37, max(22, base_qp + rng.choice((-5, -4, -3, -2, 2, 3, 4, 5))))
                blocks.append({"full": full, "last": last, "comp": comp, "qp": qp,
                               "energy": rng.lognormvariate(math.log(energy), 0.5)})
    return blocks


def assign_lanes(counts):
    totals = [0] * LANES
    lanes = []
    for count in counts:
        lane = totals.index(min(totals))
        totals[lane] += count
        lanes.append(lane)
    return lanes, totals


def workload(classes):
    rng = random.Random(20240101)
    lam = realistic_lambda()
    qscale = list(dq.DEFAULT_QSCALE)
    case = Case("workload", classes, lam, qscale,
                [realistic_contexts(random.Random(11), 0.0),
                 realistic_contexts(random.Random(12), -0.06)])
    lane_totals = []
    for ctu, base_qp in enumerate((27, 32)):
        blocks = ctu_blocks(rng, base_qp)
        if ctu == 0:
            whole = next(block for block in blocks if block["full"] == 1024)
            whole["last"] = 1023
        lanes, totals = assign_lanes([block["last"] + 1 for block in blocks])
        lane_totals.append(totals)
        for block, lane in zip(blocks, lanes):
            coefs = natural_coefficients(rng, block["full"], block["last"], block["qp"], qscale,
                                         block["energy"])
            case.add(coefs, size_for(block["full"]), block["comp"], block["qp"], lane, ctu)
    whole_blocks = [block for block in case.blocks if len(block["coefs"]) == 1 << block["size"]]
    require(any(len(block["coefs"]) == 1024 for block in whole_blocks), "no whole 32x32 block")
    about = (
        "Two 128x128 CTUs of 4:2:0 video split into transform blocks from 4x4 to 32x32, "
        "CTU 0 on context set 0 at QP 27 and CTU 1 on set 1 at QP 32 (chroma one lower), with "
        "lanes balanced by "
        "coefficient count within each CTU. LAMBDA[q] is 256 * 2^floor(q/6) * 0.57 * 2^(-8/3) * "
        "max(2, min(4, (q - 12) / 6)) rounded and clipped to 0xFFFF, and model/gen_cases.py "
        "generated the files.")
    return case, about, {"lane_totals": lane_totals}


def corners(classes):
    rng = random.Random(777)
    lam = realistic_lambda()
    zero_lambda_qp, full_lambda_qp, clamp_qp = 4, 30, 1
    lam[zero_lambda_qp] = 0
    lam[full_lambda_qp] = 0xFFFF
    qscale = list(dq.DEFAULT_QSCALE)
    qscale[clamp_qp] = 0xFFFF
    case = Case("corners", classes, lam, qscale,
                [realistic_contexts(random.Random(21), 0.0, spare_bits=True),
                 extreme_contexts(random.Random(22))])
    extremes = (-32768, 32767, 0, 1, -1)
    lane = 0

    def add(coefs, size, comp, qp, ctx):
        nonlocal lane
        result = case.add(coefs, size, comp, qp, lane, ctx)
        lane = (lane + 1) % LANES
        return result

    # single coefficients at the extremes
    for index, qp in enumerate((0, 63, zero_lambda_qp, full_lambda_qp, clamp_qp, clamp_qp + 6)):
        for value in extremes:
            add([value], 0, index % 4, qp, index % 2)

    # every size and component
    for size in range(11):
        full = 1 << size
        last = full - 1 if size <= 6 or size == 10 else rng.randrange(full // 4, full)
        coefs = natural_coefficients(rng, full, last, 27, qscale, 8.0)
        for index in rng.sample(range(len(coefs)), min(len(coefs), 3)):
            coefs[index] = rng.choice(extremes)
        add(coefs, size, size % 4, rng.choice((22, 27, 32, 37)), 0)

    # equidistant candidates without rate
    coefs = [rng.choice((0, 1, -1, 2, -2, 2, 3, 4, -4, 6)) for _ in range(32)]
    _, stats = add(coefs, 5, 0, zero_lambda_qp, 0)
    require(stats["cost_tie"] > 0, "no tie resolved to the lower level at LAMBDA 0")

    # saturated distortion, saturated rate, clamped scale
    add([rng.randint(-32768, 32767) for _ in range(64)], 6, 1, 63, 0)
    add([rng.choice((-1, 1)) * rng.randint(2000, 32767) for _ in range(48)], 6, 0, 50, 1)
    _, stats = add([rng.choice((-1, 1)) * rng.randint(400, 32767) for _ in range(64)], 6, 2,
                   full_lambda_qp, 1)
    require(stats["rate_saturated"] > 0, "no rate saturation at LAMBDA 0xFFFF")
    for qp in (clamp_qp, clamp_qp + 6):
        coefs = [rng.choice((-32768, 32767, -32000, 31000, 100, -5)) for _ in range(40)]
        _, stats = add(coefs, 6, 3, qp, 0)
        require(stats["scale_clamped"] > 0, f"no clamp at QP {qp}")

    # extremes mixed in short blocks
    for qp in (0, 63, zero_lambda_qp, full_lambda_qp):
        add([rng.choice(extremes) for _ in range(16)], 4, qp % 4, qp, 1)

    # long blocks, one of them wrapping the path costs
    _, stats = add([rng.randint(-32768, 32767) for _ in range(1024)], 10, 0, 63, 1)
    require(stats["cost_wrapped"] > 0, "path costs never wrapped")
    add(natural_coefficients(rng, 1024, 1023, 0, qscale, 30.0), 10, 1, 0, 0)

    blocks = case.blocks
    require({block["size"] for block in blocks} == set(range(11)), "a coef_size is missing")
    require({block["comp"] for block in blocks} == {0, 1, 2, 3}, "a coef_comp is missing")
    require({0, 63, zero_lambda_qp, full_lambda_qp, clamp_qp} <= {block["qp"] for block in blocks},
            "a corner QP is missing")
    require(set(extremes) <= {coef for block in blocks for coef in block["coefs"]},
            "an extreme coefficient is missing")
    require({1, 1024} <= {len(block["coefs"]) for block in blocks}, "a block length is missing")
    for key in ("distortion_saturated", "rate_saturated", "scale_clamped", "cost_tie",
                "cost_wrapped"):
        require(case.stats[key] > 0, f"corners never saw {key}")
    about = (
        f"Extreme coefficients, QP 0 and 63, LAMBDA 0 at QP {zero_lambda_qp} and 0xFFFF at "
        f"QP {full_lambda_qp}, QSCALE[{clamp_qp}] = 0xFFFF so the scale clamps, saturated "
        "distortion and rate, exact ties, wrapping path costs, every coef_size and coef_comp, "
        "and context words with bit 15 set at random. Set 1 has every probability at an end of "
        "its range. model/gen_cases.py generated the files.")
    return case, about, {}


def template_example():
    """Luma block of the Templates worked example, with its own context set."""
    return {"coefs": [16, 24, 0, 8], "size": 4, "comp": 0, "qp": 22}


def broken_path_block(final):
    """Traceback worked case at QP 22, where one step is 8 and u is 32 per unit."""
    return {"coefs": [24] + [0] * 48 + [final], "size": 6, "comp": 1, "qp": 22}


def worked_contexts(rng):
    """Context set of the worked cases: luma region 0 makes activity 0 and 3 differ,
    chroma keeps every activity alike and favours level 1 strongly in region 0."""
    words = realistic_contexts(rng, 0.0)
    for activity in range(8):
        words[activity] = context_word(0.9 if activity == 3 else 0.1, 0.3, 0.5, 0.2)
    for region in range(8):
        for activity in range(8):
            if region == 0:
                word = context_word(0.5, 0.0, 0.5, 0.5)
            else:
                word = context_word(0.5, 0.5, (29 * 512 + 256) / 0x8000, 0.0)
            words[64 + 8 * region + activity] = word
    return words


def groups(classes):
    rng = random.Random(4242)
    lam = realistic_lambda()
    qscale = list(dq.DEFAULT_QSCALE)
    case = Case("groups", classes, lam, qscale,
                [realistic_contexts(random.Random(31), 0.0), worked_contexts(random.Random(32))])
    orders = ((17, 33, 48, 49, 1024, 63, 64, 65),
              (1024, 49, 48, 33, 17, 65, 64, 63),
              (48, 17, 1024, 33, 63, 49, 65, 64),
              (65, 64, 63, 1024, 17, 33, 48, 49))
    for slot in range(len(orders[0])):
        for lane in range(LANES):
            count = orders[lane][slot]
            size = size_for(count)
            qp = rng.randint(22, 37)
            coefs = natural_coefficients(rng, 1 << size, count - 1, qp, qscale,
                                         rng.uniform(4.0, 12.0))
            case.add(coefs, size, rng.choice((0, 0, 1, 2)), qp, lane, 0)

    for lane, final in ((0, 16), (1, 25)):
        block = broken_path_block(final)
        levels, _ = case.add(block["coefs"], block["size"], block["comp"], block["qp"], lane, 1)
        record = []
        unpruned = case.quantize(block["coefs"], block["size"], block["comp"], block["qp"], 1,
                                 prune=False, record=record)
        breaks = dq.path_breaks(unpruned, [entry["traced"] for entry in record])
        require(levels[0] == 1 and unpruned[0] == 1 and breaks == [16], "broken path not set up")
        if final == 25:
            require(dq.inconsistent_columns(block["coefs"], unpruned, block["qp"], qscale) == [49],
                    "the stray level is a legal one")
    for lane in (2, 3):
        block = template_example()
        case.add(block["coefs"], block["size"], block["comp"], block["qp"], lane, 1)
    about = (
        "Blocks of 17, 33, 48, 49, 63, 64, 65 and 1,024 coefficients on every lane, then on "
        "context set 1 the broken-path case of section Traceback of the Adularia-DQ quantizer "
        "specification (lanes 0 and 1, the last coefficient at 2 and at 3.125 steps) and its "
        "worked template example (lanes 2 and 3). model/gen_cases.py generated the files.")
    return case, about, {}


def short(classes):
    rng = random.Random(555)
    lam = realistic_lambda()
    qscale = list(dq.DEFAULT_QSCALE)
    case = Case("short", classes, lam, qscale,
                [realistic_contexts(random.Random(41), 0.0),
                 realistic_contexts(random.Random(42), 0.05)])
    for index in range(48):
        for lane in range(LANES):
            count = rng.choice((1, 2))
            size = rng.choice((0, 4)) if count == 1 else rng.choice((1, 4, 6))
            qp = rng.randint(22, 37)
            coefs = [round(rng.gauss(0, 3) * step_size(qp, qscale)) for _ in range(count)]
            coefs = [max(-32768, min(32767, coef)) for coef in coefs]
            case.add(coefs, size, rng.choice((0, 1, 2)), qp, lane, ((index + lane) // 4) % 2)
    about = (
        "Blocks of one and two coefficients on all four lanes, each lane switching between "
        "context sets 0 and 1 every four blocks, so half the blocks name each set. "
        "model/gen_cases.py generated the files.")
    return case, about, {}


def natural_block(rng, case, lane, ctx, counts):
    count = rng.choice(counts)
    full = 1 << size_for(max(16, count))
    qp = rng.randint(22, 37)
    coefs = natural_coefficients(rng, full, count - 1, qp, case.qscale, rng.uniform(3.0, 10.0))
    return case.add(coefs, size_for(full), rng.choice((0, 0, 1, 2)), qp, lane, ctx)


def switch(classes):
    rng = random.Random(999)
    lam = realistic_lambda()
    case = Case("switch", classes, lam, list(dq.DEFAULT_QSCALE),
                [realistic_contexts(random.Random(51 + index), shift)
                 for index, shift in enumerate((0.0, -0.07, 0.07))])
    for ctu in range(3):
        for _ in range(3):
            for lane in range(LANES):
                natural_block(rng, case, lane, ctu, (5, 16, 40, 64, 100, 200, 256))
    about = (
        "Three CTUs on context sets 0, 1 and 2 in turn, three blocks per lane each, for a bench "
        "that loads set 2 into buffer 0 after CTU 0 has finished. model/gen_cases.py generated "
        "the files.")
    return case, about, {}


def protocol(classes):
    rng = random.Random(31337)
    lam = realistic_lambda()
    case = Case("protocol", classes, lam, list(dq.DEFAULT_QSCALE),
                [realistic_contexts(random.Random(61), 0.0)])
    for slot in range(3):
        for lane in range(LANES):
            natural_block(rng, case, lane, 0, (24,) if (slot, lane) == (1, 0) else (8, 20, 33, 50))
    second = [block for block in case.blocks if block["lane"] == 0][1]
    coefs = second["coefs"][:5] + [0] + second["coefs"][5:-1]
    levels = case.quantize(coefs, second["size"], second["comp"], second["qp"], second["ctx"])
    bubble = dict(second, coefs=coefs, levels=levels)
    about = (
        "Three ordinary blocks per lane for protocol-error tests. blocks_bubble.hex holds the "
        "expected outcome of lane 0's second block when its coefficient 5 is replaced by a "
        "bubble, and model/gen_cases.py generated the files.")
    return case, about, {"blocks_bubble.hex": [bubble]}


# near ties

def tie_lambda(rng):
    """LAMBDA from 8 to 2048 times 2^floor(q/6), log-uniform. The top of the range
    lets a zero level compete with levels two steps away."""
    return [min(0xFFFF, round(2 ** rng.uniform(3, 11) * (1 << (qp // 6)))) for qp in range(64)]


def winner(offers):
    best = offers[0]
    for offer in offers[1:]:
        if dq.beats(offer, best):
            best = offer
    return best


def column_offers(case, block, pos, coef, trellis):
    """Offers (cost, magnitude, origin) into each state for one coefficient."""
    costs, live, template_old, _ = trellis
    qp = block["qp"]
    u = dq.scale(coef, qp, case.qscale)
    errors = [[(magnitude, dq.distortion(error, qp // 6))
               for magnitude, error in dq.candidates(u, quantizer)] for quantizer in (0, 1)]
    row_base = ((case.classes if block["comp"] else 0)
                + 8 * dq.region(pos, block["size"], case.classes))
    offers = [[] for _ in range(4)]
    for origin in range(4):
        if not live[origin]:
            continue
        bins = case.tables[block["ctx"]][row_base + template_old[origin][1]]
        for magnitude, dist in errors[dq.QUANTIZER[origin]]:
            cost = costs[origin] + dist + dq.rate_cost(case.lam[qp], dq.rate(magnitude, bins))
            offers[dq.NEXT_STATE[origin][magnitude & 1]].append(
                (cost & dq.COST_MASK, magnitude, origin))
    return offers


def next_column(offers, trellis):
    """Path costs, live states and templates (after n - 2 and n - 1) past one column.
    The blocks are short enough that no decision prunes a state."""
    template_new = trellis[3]
    winners = [winner(choices) if choices else None for choices in offers]
    templates = [dq.INITIAL_TEMPLATE] * 4
    for state, best in enumerate(winners):
        if best:
            clipped = min(best[1], 4)
            templates[state] = (clipped, min(7, clipped + template_new[best[2]][0]))
    return ([best[0] if best else 0 for best in winners], [best is not None for best in winners],
            template_new, templates)


def tie_coefficient(rng, case, block, pos, trellis, lowest, highest):
    """A coefficient at which the winner of some state changes, found by bisection
    between two random magnitudes. Its two best offers there differ by about one
    cost step of the coefficient, QSCALE / 32."""
    sign = rng.choice((-1, 1))

    def winners_at(magnitude):
        offers = column_offers(case, block, pos, sign * magnitude, trellis)
        return [winner(choices)[1:] if choices else None for choices in offers]

    for _ in range(6):
        low, high = sorted(rng.sample(range(lowest, highest + 1), 2))
        at_low, at_high = winners_at(low), winners_at(high)
        changed = [state for state in range(4) if at_low[state] != at_high[state]]
        if not changed:
            continue
        state = rng.choice(changed)
        while high - low > 1:
            middle = (low + high) // 2
            if winners_at(middle)[state] == at_low[state]:
                low = middle
            else:
                high = middle
        return sign * rng.choice((low, high))
    return sign * rng.randint(lowest, highest)


# search windows (start, width) in quantizer steps
TIE_WINDOWS = ((0, 1), (1, 1), (2, 1), (1, 2), (0, 4), (0, 8), (3, 4), (6, 4), (10, 8))


def ties(classes):
    rng = random.Random(8080)
    # QSCALE near 48 makes one coefficient unit move a cost by about 1.5 at every QP
    qscale = [37, 41, 45, 49, 53, 59]
    case = Case("ties", classes, tie_lambda(rng), qscale,
                [[rng.getrandbits(64) for _ in range(256)] for _ in range(2)])
    for ctx in range(2):
        for _ in range(600):
            size = rng.randint(0, 10)
            block = {"size": size, "comp": rng.randint(0, 3), "qp": rng.randint(0, 63), "ctx": ctx}
            step = step_size(block["qp"], qscale)
            count = rng.randint(1, min(48, 1 << size))
            trellis = ([0, 0, 0, 0], [True, False, False, False],
                       [dq.INITIAL_TEMPLATE] * 4, [dq.INITIAL_TEMPLATE] * 4)
            coefs = []
            for n in range(count):
                pos = count - 1 - n
                start, width = rng.choice(TIE_WINDOWS)
                lowest = min(32000, int(start * step))
                highest = min(32767, lowest + int(width * step))
                coef = tie_coefficient(rng, case, block, pos, trellis, lowest, highest)
                coefs.append(coef)
                trellis = next_column(column_offers(case, block, pos, coef, trellis), trellis)
            case.add(coefs, size, block["comp"], block["qp"], 0, ctx)
    require(case.stats["cost_tie"] >= 800, "too few exact ties")
    about = (
        "Blocks of 1 to 48 coefficients at every QP, coef_size and coef_comp, each coefficient "
        "chosen by bisection where the best offer into some state changes, so that many "
        "compares are decided by a cost difference of 0 or 1. QSCALE is 37 to 59, LAMBDA[q] is "
        "8 to 2,048 times 2^floor(q/6) at random, and both context sets are random words. "
        "The blocks name lane 0 and are meant for every lane. model/gen_cases.py generated "
        "the files.")
    return case, about, {}


# close last columns at high QP

def high_ties(classes):
    """Two-coefficient blocks at QP 48 to 63 whose best last state beats the
    runner-up by 0 or 1. The ties case keeps its coefficients below half a step
    there, and with the default QSCALE one unit of u moves a distortion by up to
    hundreds, so bisection finds no close compare. Random blocks are drawn
    instead, and the close ones come mostly from the saturated costs of QP 60 to
    63. State 3 is reached only by the odd Q1 level in the last column, so its
    wins by 1 expose an error of one unit in that distortion."""
    rng = random.Random(6060)
    lam = realistic_lambda()
    qscale = list(dq.DEFAULT_QSCALE)
    case = Case("high_ties", classes, lam, qscale, [realistic_contexts(random.Random(71), 0.0)])
    wanted = {state: 4 for state in range(4)}
    wanted["tie"] = 4
    found = Counter()
    for _ in range(200000):
        if all(found[key] >= count for key, count in wanted.items()):
            break
        block = {"size": rng.randint(1, 10), "comp": rng.randint(0, 3), "qp": rng.randint(48, 63),
                 "ctx": 0}
        step = step_size(block["qp"], qscale)
        coefs = [rng.choice((-1, 1)) * rng.randint(0, min(32767, int(4 * step))) for _ in range(2)]
        trellis = ([0, 0, 0, 0], [True, False, False, False],
                   [dq.INITIAL_TEMPLATE] * 4, [dq.INITIAL_TEMPLATE] * 4)
        for n, coef in enumerate(coefs):
            trellis = next_column(column_offers(case, block, 1 - n, coef, trellis), trellis)
        costs, live = trellis[0], trellis[1]
        best = dq.best_state(costs, live)
        margin = min(dq.cost_difference(costs[state], costs[best])
                     for state in range(4) if live[state] and state != best)
        key = "tie" if margin == 0 else best if margin == 1 else None
        if key in wanted and found[key] < wanted[key]:
            found[key] += 1
            case.add(coefs, block["size"], block["comp"], block["qp"], 0, 0)
    missing = [key for key, count in wanted.items() if found[key] < count]
    require(not missing, f"too few close last columns: {missing}")
    about = (
        "Blocks of two coefficients at QP 48 to 63 in which the best state of the last column "
        "ties with the runner-up (four blocks) or beats it by 1 (four for each state). Default "
        "QSCALE, realistic LAMBDA and contexts. The blocks name lane 0 and are meant for every "
        "lane. model/gen_cases.py generated the files.")
    return case, about, {}


CASES = {"workload": workload, "corners": corners, "groups": groups, "short": short,
         "switch": switch, "protocol": protocol, "ties": ties, "high_ties": high_ties}


def main(argv=None):
    parser = argparse.ArgumentParser(description="generate the Adularia-DQ test vectors")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--classes", type=int, help="context classes (default: rtl/dq_pkg.sv)")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help=f"cases to generate (default: all of {', '.join(CASES)})")
    args = parser.parse_args(argv)
    unknown = set(args.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    classes = args.classes or dq.package_classes()
    total = 0
    for name in args.cases or CASES:
        case, about, extra = CASES[name](classes)
        extra_files = {key: value for key, value in extra.items() if key.endswith(".hex")}
        case_dir = case.write(args.out, about, extra_files)
        size = sum(os.path.getsize(os.path.join(case_dir, entry)) for entry in os.listdir(case_dir))
        total += size
        print(f"{name}: {len(case.blocks)} blocks, {case.coefficient_count()} coefficients, "
              f"{size} bytes")
        for ctu, totals in enumerate(extra.get("lane_totals", [])):
            print(f"  CTU {ctu} coefficients per lane: {totals}")
    print(f"total {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
