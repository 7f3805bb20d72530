#!/usr/bin/env python3
"""Bit-exact reference model of the TAJUMULCO-SDM soft demapper.

Every function works on plain integers and mirrors one unit of the RTL, so a
mismatch can be traced to a stage. llr_word() runs one symbol end to end, and
run_transactions() applies the restart rule and block pairing to a stream of
symbols and estimates without cycle timing.
"""

import math
import os
import sys

CANDS = 4
TILES = 4
BITS = 12
MACROS = 9
SECTORS = 512
METRIC_MAX = 65535
LLR_MAX = 15

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
CORDIC_GAIN_INVERSE = 9949

# end macros of each tile (a, b); macro 4 is shared by all tiles
TILE_MACROS = [(0, 1), (2, 3), (5, 6), (7, 8)]
SHARED_MACRO = 4


def sat16(value):
    return min(value, METRIC_MAX)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low}..{high}")


# 1 - cos ROM

def make_onecos():
    table = []
    for k in range(256):
        exact = (1.0 - math.cos(2.0 * math.pi * k / 4096.0)) * (1 << 19)
        value = math.floor(exact + 0.5)
        # a value this close to a rounding tie could differ between libm versions
        if abs(exact + 0.5 - value) < 1e-6 and k:
            raise ArithmeticError(f"ONECOS[{k}] too close to a tie")
        table.append(value)
    return table


ONECOS = make_onecos()


# octant fold

def fold(i, q):
    check_range("I", i, -2048, 2047)
    check_range("Q", q, -2048, 2047)
    a = abs(i)
    b = abs(q)
    sign_i = int(i < 0)
    sign_q = int(q < 0)
    swap = int(b > a)
    x = b if swap else a
    y = a if swap else b
    return x, y, (swap << 2) | (sign_q << 1) | sign_i


# CORDIC vectoring

def cordic(x, y, trace=None):
    big_x = 4 * x
    big_y = 4 * y
    big_z = 0
    for step, angle in enumerate(CORDIC_ANGLES):
        old_x = big_x
        old_y = big_y
        if old_y >= 0:
            big_x = old_x + (old_y >> step)
            big_y = old_y - (old_x >> step)
            big_z = big_z + angle
        else:
            big_x = old_x - (old_y >> step)
            big_y = old_y + (old_x >> step)
            big_z = big_z - angle
        check_range("CORDIC X", big_x, 0, 32767)
        check_range("CORDIC Y", big_y, -32768, 32767)
        check_range("CORDIC Z", big_z, -32768, 32767)
        if trace is not None and step % 4 == 3:
            trace.append((big_x, big_y, big_z))
    angle = ((big_z + 8) >> 4) % 4096
    radius = min(4095, (big_x * CORDIC_GAIN_INVERSE + 32768) >> 16)
    return radius, angle, big_x, big_z


def sector_address(radius, angle):
    radius_bin = min(radius >> 7, 31)
    angle_bin = 0 if angle & 0x800 else min(angle >> 5, 15)
    return radius_bin * 16 + angle_bin


# concentration

def kappa(i, q, phase_var, noise_var):
    check_range("phase_var", phase_var, 0, 65535)
    check_range("noise_var", noise_var, 0, 65535)
    r2 = i * i + q * q
    denominator = ((2 * r2 * phase_var) >> 20) + noise_var
    numerator = 4 * r2
    if r2 == 0:
        return 0
    if denominator == 0:
        return METRIC_MAX
    return min(METRIC_MAX, numerator // denominator)


# sector table image

def candidate_word(radius, angle, label):
    check_range("candidate radius", radius, 0, 4095)
    check_range("candidate angle", angle, 0, 4095)
    check_range("candidate label", label, 0, 4095)
    return radius | (angle << 12) | (label << 24)


def split_candidate(word):
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFFF


def pack_sector(candidates):
    """16 candidate words (index 4t + c) to the nine 64-bit macro words."""
    if len(candidates) != TILES * CANDS:
        raise ValueError("a sector holds 16 candidates")
    macros = [0] * MACROS
    for tile in range(TILES):
        tile_word = 0
        for c in range(CANDS):
            tile_word |= candidates[CANDS * tile + c] << (36 * c)
        low, high = TILE_MACROS[tile]
        macros[low] = tile_word & (2**64 - 1)
        macros[high] = (tile_word >> 64) & (2**64 - 1)
        macros[SHARED_MACRO] |= (tile_word >> 128) << (16 * tile)
    return macros


def tile_bus(macros, tile):
    low, high = TILE_MACROS[tile]
    shared = (macros[SHARED_MACRO] >> (16 * tile)) & 0xFFFF
    return (shared << 128) | (macros[high] << 64) | macros[low]


def unpack_sector(macros):
    candidates = []
    for tile in range(TILES):
        bus = tile_bus(macros, tile)
        for c in range(CANDS):
            candidates.append((bus >> (36 * c)) & (2**36 - 1))
    return candidates


# tile

def candidate_score(radius, angle, kappa_value, radial_weight, candidate):
    cand_radius, cand_angle, _ = split_candidate(candidate)
    radius_diff = min(abs(radius - cand_radius), 255)
    angle_diff = min(abs(to_signed(angle - cand_angle, 12)), 255)
    radial = sat16((radius_diff * radius_diff * radial_weight) >> 8)
    angular = sat16((kappa_value * ONECOS[angle_diff]) >> 16)
    return sat16(radial + angular)


def tile_minima(radius, angle, kappa_value, radial_weight, tile_candidates):
    """Per-bit minima as a flat list, index 2 * bit + value."""
    minima = [METRIC_MAX] * (2 * BITS)
    for candidate in tile_candidates:
        score = candidate_score(radius, angle, kappa_value, radial_weight, candidate)
        label = split_candidate(candidate)[2]
        for bit in range(BITS):
            index = 2 * bit + ((label >> bit) & 1)
            minima[index] = min(minima[index], score)
    return minima


def merge(first, second):
    return [min(a, b) for a, b in zip(first, second)]


def pack_minima(minima):
    word = 0
    for index, value in enumerate(minima):
        word |= value << (16 * index)
    return word


# LLR format and unfold

def round_llr(product):
    if product >= 0:
        return (product + 32768) >> 16
    return -((-product + 32768) >> 16)


def format_llr(minima, llr_scale, fold_code):
    check_range("llr_scale", llr_scale, 0, 65535)
    folded = []
    for bit in range(BITS):
        difference = minima[2 * bit + 1] - minima[2 * bit]
        value = round_llr(difference * llr_scale)
        folded.append(max(-LLR_MAX, min(LLR_MAX, value)))

    swap = (fold_code >> 2) & 1
    sign_q = (fold_code >> 1) & 1
    sign_i = fold_code & 1
    if swap:
        llrs = [folded[(bit + 6) % BITS] for bit in range(BITS)]
    else:
        llrs = list(folded)
    if sign_i:
        llrs[11] = -llrs[11]
    if sign_q:
        llrs[5] = -llrs[5]

    word = 0
    for bit, value in enumerate(llrs):
        word |= (value & 0x1F) << (5 * bit)
    return word


def unpack_llr(word):
    return [to_signed(word >> (5 * bit), 5) for bit in range(BITS)]


# one symbol end to end

def symbol_detail(i, q, phase_var, noise_var, radial_weight, llr_scale, table):
    x, y, fold_code = fold(i, q)
    radius, angle, cordic_x, cordic_z = cordic(x, y)
    sector = sector_address(radius, angle)
    kappa_value = kappa(i, q, phase_var, noise_var)
    if sector not in table:
        raise KeyError(f"sector {sector} not in the table (I = {i}, Q = {q})")
    macros = table[sector]
    candidates = unpack_sector(macros)
    tiles = []
    for tile in range(TILES):
        tile_candidates = candidates[CANDS * tile:CANDS * (tile + 1)]
        tiles.append(tile_minima(radius, angle, kappa_value, radial_weight, tile_candidates))
    west = merge(tiles[0], tiles[1])
    east = merge(tiles[2], tiles[3])
    final = merge(west, east)
    llr = format_llr(final, llr_scale, fold_code)
    return {
        "x": x, "y": y, "fold": fold_code,
        "cordic_x": cordic_x, "cordic_z": cordic_z,
        "radius": radius, "angle": angle, "sector": sector, "kappa": kappa_value,
        "tiles": tiles, "west": west, "east": east, "final": final, "llr": llr,
    }


def llr_word(i, q, phase_var, noise_var, radial_weight, llr_scale, table):
    """60-bit llr_data for one symbol; table maps sector to nine 64-bit macro words."""
    detail = symbol_detail(i, q, phase_var, noise_var, radial_weight, llr_scale, table)
    return detail["llr"]


# transactions: restart rule and block pairing

def run_transactions(events, radial_weight, llr_scale, table, block_weights=None):
    """Apply the restart rule and block pairing to an ordered event list.

    events holds ("sym", stream, i, q, last) and ("est", stream, phase_var, noise_var).
    A sym_last and an estimate of one cycle are listed symbol first. block_weights
    may map (stream, block number) to (radial_weight, llr_scale) for blocks that
    were issued with another weight set; blocks count from 0 after the restart block.
    Returns the LLR words per stream as (llr_data, last) and the stray estimate counts.
    """
    aligned = [False, False]
    open_block = [[], []]
    waiting = [[], []]
    block_count = [0, 0]
    stray = [0, 0]
    output = [[], []]

    for event in events:
        kind, stream = event[0], event[1]
        if kind == "sym":
            _, _, i, q, last = event
            if not aligned[stream]:
                if last:
                    aligned[stream] = True
                continue
            open_block[stream].append((i, q))
            if last:
                waiting[stream].append((block_count[stream], open_block[stream]))
                block_count[stream] += 1
                open_block[stream] = []
        elif kind == "est":
            _, _, phase_var, noise_var = event
            if not waiting[stream]:
                stray[stream] = min(stray[stream] + 1, 255)
                continue
            number, symbols = waiting[stream].pop(0)
            weight, scale = radial_weight, llr_scale
            if block_weights and (stream, number) in block_weights:
                weight, scale = block_weights[(stream, number)]
            for index, (i, q) in enumerate(symbols):
                word = llr_word(i, q, phase_var, noise_var, weight, scale, table)
                output[stream].append((word, int(index == len(symbols) - 1)))
        else:
            raise ValueError(f"unknown event {kind}")
    return output, stray


# self-test

def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    expect("ONECOS[0]", ONECOS[0], 0)
    expect("ONECOS[255]", ONECOS[255], 39602)
    expect("ONECOS monotonic", all(a < b for a, b in zip(ONECOS, ONECOS[1:])), True)

    expect("CORDIC (2047, 0) angle", cordic(*fold(2047, 0)[:2])[1], 0)
    expect("CORDIC (1000, 1000) angle", cordic(*fold(1000, 1000)[:2])[1], 512)
    # every rotation adds at Y = 0, so the zero vector gets the angle sum
    expect("CORDIC (0, 0)", cordic(0, 0)[:2], (0, 1136))

    # truncation in the shifts leaves up to about 1.6 LSB of radius error, and the
    # angle is coarse near the origin, so the angle bound applies from radius 1024
    worst_radius = 0.0
    worst_angle = 0.0
    for x in range(1, 2049, 7):
        for y in range(0, x + 1, 5):
            radius, angle, _, _ = cordic(x, y)
            magnitude = math.hypot(x, y)
            worst_radius = max(worst_radius, abs(radius - magnitude))
            if magnitude >= 1024:
                true_angle = math.atan2(y, x) * 4096 / (2 * math.pi)
                worst_angle = max(worst_angle, abs(to_signed(angle, 12) - true_angle))
    radius, _, _, _ = cordic(2048, 2048)
    worst_radius = max(worst_radius, abs(radius - math.hypot(2048, 2048)))
    expect("CORDIC radius within 2 LSB", worst_radius <= 2.0, True)
    expect("CORDIC angle within 1.5 LSB", worst_angle <= 1.5, True)

    expect("fold (-2048, 0)", fold(-2048, 0), (2048, 0, 0b001))
    expect("fold (3, -5)", fold(3, -5), (5, 3, 0b110))
    expect("fold (7, 7)", fold(7, 7), (7, 7, 0b000))
    expect("sector of wrapped angle", sector_address(2000, 4090), 15 * 16)
    expect("sector limit", sector_address(4095, 512), 31 * 16 + 15)

    expect("kappa r = 0", kappa(0, 0, 100, 100), 0)
    expect("kappa D = 0", kappa(3, 4, 0, 0), 65535)
    expect("kappa small pv, D = 0", kappa(3, 4, 1, 0), 65535)
    expect("kappa overflow", kappa(2047, 2047, 0, 1), 65535)
    expect("kappa plain", kappa(1000, 0, 0, 400), 10000)
    expect("kappa with pv", kappa(1000, 0, 1048, 400), 4000000 // (1998 + 400))

    expect("round +tie", round_llr(32768), 1)
    expect("round -tie", round_llr(-32768), -1)
    expect("round below tie", round_llr(32767), 0)
    expect("round -below tie", round_llr(-32767), 0)

    flat = [METRIC_MAX] * (2 * BITS)
    flat[0] = 0
    flat[10] = 0
    flat[23] = 0
    llrs = unpack_llr(format_llr(flat, 65535, 0b000))
    expect("LLR saturation", (llrs[0], llrs[5], llrs[11]), (15, 15, -15))
    llrs = unpack_llr(format_llr(flat, 65535, 0b011))
    expect("LLR unfold sI, sQ", (llrs[0], llrs[5], llrs[11]), (15, -15, 15))
    llrs = unpack_llr(format_llr(flat, 65535, 0b101))
    expect("LLR unfold swap, sI", (llrs[5], llrs[6], llrs[11]), (-15, 15, -15))
    llrs = unpack_llr(format_llr(flat, 65535, 0b110))
    expect("LLR unfold swap, sQ", (llrs[5], llrs[6], llrs[11]), (15, 15, 15))

    candidates = [candidate_word(100 + k, 200 + k, k) for k in range(16)]
    expect("table image round trip", unpack_sector(pack_sector(candidates)), candidates)

    for message in failures:
        print("FAIL", message)
    print(f"model self-test: ONECOS[255] = {ONECOS[255]}, worst CORDIC radius error "
          f"{worst_radius:.3f} LSB, worst angle error {worst_angle:.3f} LSB")
    print("model self-test:", "FAIL" if failures else "PASS")
    return not failures


# stage trace of the committed cases

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def trace_cases(directory):
    table = {}
    for word in read_hex(os.path.join(directory, "table.hex")):
        macro = (word >> 73) & 0xF
        sector = (word >> 64) & 0x1FF
        table.setdefault(sector, [0] * MACROS)[macro] = word & (2**64 - 1)
    weights = read_hex(os.path.join(directory, "weights.hex"))[0]
    radial_weight = weights & 0xFFFF
    llr_scale = weights >> 16
    estimates = [[], []]
    for word in read_hex(os.path.join(directory, "estimates.hex")):
        estimates[(word >> 32) & 1].append(((word >> 16) & 0xFFFF, word & 0xFFFF))

    blocks = [[[]], [[]]]
    for word in read_hex(os.path.join(directory, "symbols.hex")):
        stream = (word >> 24) & 1
        blocks[stream][-1].append((to_signed(word, 12), to_signed(word >> 12, 12)))
        if (word >> 25) & 1:
            blocks[stream].append([])

    print("stream block  index     I     Q fold    x    y radius angle sector kappa  llr_data")
    for stream in range(2):
        for number, symbols in enumerate(blocks[stream][1:-1]):
            phase_var, noise_var = estimates[stream][number]
            for index, (i, q) in enumerate(symbols):
                detail = symbol_detail(i, q, phase_var, noise_var, radial_weight, llr_scale, table)
                print(f"{stream:6d} {number:5d} {index:6d} {i:5d} {q:5d} {detail['fold']:4d} "
                      f"{detail['x']:4d} {detail['y']:4d} {detail['radius']:6d} "
                      f"{detail['angle']:5d} {detail['sector']:6d} {detail['kappa']:5d}  "
                      f"{detail['llr']:015x}")
                print("    minima", " ".join(f"{value:04x}" for value in detail["final"]))


if __name__ == "__main__":
    if len(sys.argv) == 2 and sys.argv[1] == "--self-test":
        sys.exit(0 if self_test() else 1)
    if len(sys.argv) == 3 and sys.argv[1] == "--trace":
        trace_cases(sys.argv[2])
        sys.exit(0)
    print("usage: sdm_model.py --self-test | --trace CASE_DIRECTORY", file=sys.stderr)
    sys.exit(2)
