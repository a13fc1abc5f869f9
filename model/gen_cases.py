#!/usr/bin/env python3
"""Writes the test cases of Pokeweed-RCD into tests/cases/ from the reference model."""

import cmath
import math
import os
import random
import sys

import rcd_model as model

FFT_SIZE = 1024
CP_SAMPLES = FFT_SIZE // 8
CP_STEP = 8192
USED_BAND = (92, 932)
DATA_LEVEL = 600
NOISE_RMS = 24
SWEEP_CYCLES = 26 * 151

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# Signal synthesis

def random_tile_map(rng, band=USED_BAND):
    """36 ascending tile starts, one in each equal share of the used band."""
    low, high = band
    share = (high - low + 1) / model.NUM_TILES
    starts = []
    for tile in range(model.NUM_TILES):
        first = low + int(round(tile * share))
        last = low + int(round((tile + 1) * share)) - model.TONES_PER_TILE
        starts.append(rng.randint(first, last))
    return starts


def make_user(rng, code, amplitude, offset, spread=0.3):
    """A ranging user with its own gain and phase on each antenna."""
    gains = [amplitude * rng.uniform(1 - spread, 1 + spread) for _ in range(2)]
    phases = [rng.uniform(-math.pi, math.pi) for _ in range(2)]
    return {"code": code, "amplitude": amplitude, "offset": offset,
            "gains": [gain * cmath.exp(1j * phase) for gain, phase in zip(gains, phases)]}


def complex_noise(rng, rms):
    return complex(rng.gauss(0, rms), rng.gauss(0, rms))


def quantize(value):
    return (model.clamp(int(round(value.real)), model.TONE_MIN, model.TONE_MAX),
            model.clamp(int(round(value.imag)), model.TONE_MIN, model.TONE_MAX))


def ranging_tone(users, chips_by_code, starts, position, symbol, antenna, cp_samples):
    subcarrier = starts[position // 4] + position % 4
    value = 0j
    for user in users:
        chip = chips_by_code[user["code"]][position]
        phase = -2 * math.pi * subcarrier * user["offset"] / FFT_SIZE
        if symbol == 1:
            phase += 2 * math.pi * subcarrier * cp_samples / FFT_SIZE
        value += user["gains"][antenna] * chip * cmath.exp(1j * phase)
    return value


def region_symbols(rng, config, users, noise=NOISE_RMS, data_level=DATA_LEVEL,
                   cp_samples=CP_SAMPLES, band=USED_BAND, fill_band=True):
    """Both symbols of a region as {subcarrier: (antenna0, antenna1)} dictionaries."""
    starts = config["starts"]
    chips_by_code = model.code_chips(config["seed"])
    ranging = {}
    for position in range(model.NUM_POSITIONS):
        ranging.setdefault(starts[position // 4] + position % 4, position)
    symbols = []
    for symbol in range(2):
        tones = {}
        subcarriers = range(band[0], band[1] + 1) if fill_band else sorted(ranging)
        for subcarrier in subcarriers:
            antennas = []
            for antenna in range(2):
                if subcarrier in ranging:
                    value = ranging_tone(users, chips_by_code, starts, ranging[subcarrier],
                                         symbol, antenna, cp_samples)
                else:
                    value = data_level * complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
                antennas.append(quantize(value + complex_noise(rng, noise)))
            tones[subcarrier] = tuple(antennas)
        symbols.append(tones)
    return symbols


def set_position(symbols, config, position, value, symbol=None, antenna=None):
    """Force one ranging position to an (I, Q) value."""
    subcarrier = config["starts"][position // 4] + position % 4
    for index in range(2) if symbol is None else (symbol,):
        antennas = list(symbols[index][subcarrier])
        for which in range(2) if antenna is None else (antenna,):
            antennas[which] = value
        symbols[index][subcarrier] = tuple(antennas)


# Entries

def correction_coefficients(cp_step):
    """(Cp, Sp) for tile positions 1 to 3, the step in units of pi/32768."""
    step = cp_step * math.pi / 32768
    return [(round(model.UNIT_COEFFICIENT * math.cos(position * step)),
             round(model.UNIT_COEFFICIENT * math.sin(position * step)))
            for position in range(1, model.TONES_PER_TILE)]


def packet_entries(config):
    words = model.config_packet(config["seed"], config["factor"], config["limit"],
                                config["starts"], correction_coefficients(config["cp_step"]))
    return [("beat", int(index == len(words) - 1), word) for index, word in enumerate(words)]


def symbol_entries(tones, symbol, skip=(), last_marked=True):
    """Beats of one symbol in ascending subcarrier order, start mark on the first."""
    subcarriers = [subcarrier for subcarrier in sorted(tones) if subcarrier not in skip]
    entries = []
    for index, subcarrier in enumerate(subcarriers):
        antenna0, antenna1 = tones[subcarrier]
        word = model.tone_beat(subcarrier, antenna0, antenna1, symbol, start=index == 0)
        last = int(last_marked and index == len(subcarriers) - 1)
        entries.append(("beat", last, word))
    return entries


def region_entries(symbols, **options):
    return symbol_entries(symbols[0], 0, **options) + symbol_entries(symbols[1], 1, **options)


def junk_entries(rng, count, config_kind=False):
    """Unmarked beats with random contents."""
    entries = []
    for _ in range(count):
        word = rng.getrandbits(64) & ~(1 << 62)
        if not config_kind:
            word &= ~(1 << 63)
        entries.append(("beat", rng.getrandbits(1), word))
    return entries


def reset_entry(idle=0, length=0):
    return ("reset", idle, length)


def gap_entry(cycles):
    return ("gap", cycles)


# Case files

def stim_line(entry):
    kind = entry[0]
    if kind == "beat":
        value = entry[1] << 64 | entry[2]
    elif kind == "reset":
        value = 1 << 65 | (entry[2] & 0xFFFF) << 32 | (entry[1] & 0xFFFFFFFF)
    elif kind == "end":
        value = 1 << 66
    elif kind == "gap":
        value = 1 << 67 | (entry[1] & 0xFFFFFFFF)
    else:
        raise ValueError(entry)
    return "%017x" % value


def expect_line(item):
    kind = item[0]
    if kind == "report":
        value = item[1]
    elif kind == "boundary":
        value = 1 << 65
    elif kind == "end":
        value = 1 << 66
    else:
        raise ValueError(item)
    return "%017x" % value


def describe_report(word):
    region = (word >> 51) & 0xFF
    missing = (word >> 60) & 1
    if word >> 63:
        return "region %3d end  users %d mean %8d missing %d" % (
            region, (word >> 48) & 7, (word >> 24) & 0xFFFFFF, missing)
    return "region %3d user %d code %3d timing %6d energy %8d missing %d" % (
        region, (word >> 48) & 7, word & 0xFF, model.signed(word >> 8, 16),
        (word >> 24) & 0xFFFFFF, missing)


def start_line(index, region, queued, must_wait):
    value = 1 << 67 | int(must_wait) << 36 | queued << 32 | region.number << 24 | index
    return "%017x" % value


def waiting_starts(entries, result):
    """Region starts that must find all three slots taken.

    A start must wait when the three regions before it came in the same
    segment and the oldest of them needs more sweeps than the beats in
    between can cover at two cycles a beat. That keeps the check from
    passing on a case in which no start ever waits.
    """
    sweeps = {id(region): len(trace) for region, trace in result.regions}
    segment = 0
    segments = []
    for entry in entries:
        segment += entry[0] == "reset"
        segments.append(segment)
    found = set()
    for later, (index, region, _) in enumerate(result.starts):
        if later < 3:
            continue
        oldest_index, oldest, _ = result.starts[later - 3]
        if segments[oldest_index] != segments[index] or oldest.number + 3 != region.number:
            continue
        between = entries[oldest_index:index]
        if any(entry[0] != "beat" for entry in between):
            continue
        if sweeps.get(id(oldest), 0) * SWEEP_CYCLES > 2 * len(between):
            found.add(index)
    return found


def write_case(name, entries, notes=(), placed=None, paced=False):
    entries = list(entries) + [("end",)]
    output, result = model.run(entries)
    waiting = set() if paced else waiting_starts(entries, result)
    with open(os.path.join(CASES_DIR, name + ".stim"), "w") as stim:
        stim.writelines(stim_line(entry) + "\n" for entry in entries)
    with open(os.path.join(CASES_DIR, name + ".expect"), "w") as expect:
        expect.writelines(expect_line(item) + "\n" for item in output)
        expect.writelines(start_line(index, region, queued, index in waiting) + "\n"
                          for index, region, queued in result.starts)

    beats = sum(1 for entry in entries if entry[0] == "beat")
    resets = sum(1 for entry in entries if entry[0] == "reset")
    reports = [item[1] for item in output if item[0] == "report"]
    ends = sum(1 for word in reports if word >> 63)
    print("%s: %d beats, %d resets, %d regions reported, %d reports" % (
        name, beats, resets, ends, len(reports)))
    print("  %d region starts, %d of them must wait for a slot" % (len(result.starts), len(waiting)))
    for note in notes:
        print("  " + note)
    found = []
    for item in output:
        if item[0] == "report":
            print("  " + describe_report(item[1]))
            word = item[1]
            if placed is not None and not word >> 63:
                found.append(word & 0xFF)
            if placed is not None and word >> 63:
                codes = placed.pop(0)
                print("    placed codes found: %d of %d" % (len(set(found) & set(codes)), len(codes)))
                found = []
        elif item[0] == "boundary":
            print("  -- reset --")
    return output


# Cases

def make_config(rng, factor, limit, cp_step=CP_STEP, seed=None, starts=None):
    return {"seed": rng.randint(1, model.PRBS_MASK) if seed is None else seed,
            "factor": factor, "limit": limit, "cp_step": cp_step,
            "starts": random_tile_map(rng) if starts is None else starts}


def ladder_users(rng, codes, amplitudes, offsets=(-2, 8)):
    return [make_user(rng, code, amplitude, round(rng.uniform(*offsets), 2))
            for code, amplitude in zip(codes, amplitudes)]


def user_note(number, users, extra=""):
    placed = ", ".join("code %d amplitude %d offset %+.2f" % (
        user["code"], user["amplitude"], user["offset"]) for user in users)
    return "region %d: %s%s" % (number, placed or "no user", extra)


def build_workload(name):
    rng = random.Random(1001)
    config = make_config(rng, factor=0x14, limit=4)
    entries = packet_entries(config)
    notes = ["factor 0x14, limit 4, cp step %d in signal and configuration" % CP_STEP]
    placed = []
    for number in range(8):
        users = ladder_users(rng, rng.sample(range(256), 4), (1000, 700, 500, 350))
        entries += region_entries(region_symbols(rng, config, users))
        notes.append(user_note(number, users))
        placed.append([user["code"] for user in users])
    # The bench spaces the workload's regions far apart, so no start waits there.
    write_case(name, entries, notes, placed, paced=True)


def build_one_user(name):
    rng = random.Random(1002)
    config = make_config(rng, factor=0x28, limit=4)
    entries = packet_entries(config)
    notes = ["factor 0x28, limit 4"]
    for number, offset in enumerate((0.0, 3.0, -1.5, 6.25)):
        users = [make_user(rng, rng.randrange(256), 800, offset)]
        entries += region_entries(region_symbols(rng, config, users))
        notes.append(user_note(number, users, ", cp step %d" % CP_STEP))
    plain = dict(config, cp_step=0)
    entries += packet_entries(plain)
    users = [make_user(rng, rng.randrange(256), 800, 2.0)]
    entries += region_entries(region_symbols(rng, plain, users, cp_samples=0))
    notes.append(user_note(4, users, ", cp step 0 in signal and configuration"))
    write_case(name, entries, notes)


def build_no_user(name):
    rng = random.Random(1003)
    config = make_config(rng, factor=0x28, limit=4)
    entries = packet_entries(config)
    notes = ["factor 0x28, limit 4, regions 0 to 2 noise only"]
    for noise in (24, 120, 400):
        entries += region_entries(region_symbols(rng, config, [], noise=noise))
    closed = dict(config, limit=0)
    entries += packet_entries(closed)
    users = [make_user(rng, 17, 900, 1.0)]
    entries += region_entries(region_symbols(rng, closed, users))
    notes.append(user_note(3, users, ", user limit 0"))
    write_case(name, entries, notes)


def build_config_change(name):
    rng = random.Random(1004)
    first = make_config(rng, factor=0x20, limit=4)
    second = make_config(rng, factor=0x1C, limit=2, cp_step=-3000)
    third = make_config(rng, factor=0x24, limit=3, cp_step=0)
    entries = packet_entries(first)
    notes = []

    users = ladder_users(rng, (40, 200), (1000, 600))
    entries += region_entries(region_symbols(rng, first, users))
    notes.append(user_note(0, users, ", first configuration"))

    entries += packet_entries(second)
    users = ladder_users(rng, (40, 201, 9), (1000, 600, 400))
    cp_samples = -3000 / 65536 * FFT_SIZE
    entries += region_entries(region_symbols(rng, second, users, cp_samples=cp_samples))
    notes.append(user_note(1, users, ", second configuration (limit 2, cp step -3000)"))

    users = ladder_users(rng, (77, 130), (900, 700))
    symbols = region_symbols(rng, second, users, cp_samples=cp_samples)
    entries += symbol_entries(symbols[0], 0)
    entries += packet_entries(third)
    notes.append(user_note(2, users, ", symbol 1 cut off by a packet, second configuration"))

    users = ladder_users(rng, (5, 250), (1000, 500))
    entries += region_entries(region_symbols(rng, third, users, cp_samples=0))
    notes.append(user_note(3, users, ", third configuration (cp step 0)"))

    short = packet_entries(third)[:6]
    short[-1] = ("beat", 1, short[-1][2])
    entries += short
    users = [make_user(rng, 60, 900, 1.0)]
    entries += region_entries(region_symbols(rng, third, users, cp_samples=0))
    notes.append("short packet of six beats, the next region is dropped")

    entries += packet_entries(first)
    users = ladder_users(rng, (61, 62), (900, 600))
    entries += region_entries(region_symbols(rng, first, users))
    notes.append(user_note(4, users, ", first configuration again"))

    unfinished = packet_entries(second)
    unfinished[-1] = ("beat", 0, unfinished[-1][2])
    entries += unfinished
    users = ladder_users(rng, (63, 64), (1000, 600))
    entries += region_entries(region_symbols(rng, second, users, cp_samples=cp_samples))
    notes.append("twelve beats without tone_last, then a marked symbol 0, "
                 "so the configuration is invalid and the region is dropped")

    entries += packet_entries(second)
    users = ladder_users(rng, (65, 66), (1000, 600))
    entries += region_entries(region_symbols(rng, second, users, cp_samples=cp_samples))
    notes.append(user_note(5, users, ", second configuration again"))
    write_case(name, entries, notes)


def build_backpressure(name):
    rng = random.Random(1005)
    config = make_config(rng, factor=0x18, limit=4, cp_step=0)
    entries = packet_entries(config)
    notes = ["factor 0x18, limit 4, cp step 0 in signal and configuration"]
    placed = []
    for number in range(6):
        count = (4, 3, 4, 2, 4, 4)[number]
        users = ladder_users(rng, rng.sample(range(256), count), (1000, 700, 500, 350)[:count])
        entries += region_entries(region_symbols(rng, config, users, cp_samples=0))
        notes.append(user_note(number, users))
        placed.append([user["code"] for user in users])
    write_case(name, entries, notes, placed)


def ranging_subcarriers(config):
    return [config["starts"][position // 4] + position % 4 for position in range(model.NUM_POSITIONS)]


def build_short_region(name):
    rng = random.Random(1006)
    config = make_config(rng, factor=0x18, limit=4)
    subcarriers = ranging_subcarriers(config)
    entries = packet_entries(config)
    notes = []

    users = ladder_users(rng, (11, 99), (1000, 700))
    symbols = region_symbols(rng, config, users)
    skip_start = set(range(USED_BAND[0], subcarriers[2] + 1))
    skip_middle = set(subcarriers[70:75])
    skip_end = set(range(subcarriers[137], USED_BAND[1] + 1))
    entries += symbol_entries(symbols[0], 0, skip=skip_start | skip_middle)
    entries += symbol_entries(symbols[1], 1, skip=skip_end)
    notes.append(user_note(0, users, ", tones missing at the start, middle and end"))

    users = ladder_users(rng, (12, 100), (1000, 700))
    symbols = region_symbols(rng, config, users)
    beats = symbol_entries(symbols[0], 0)
    entries += beats[:400]
    beats = symbol_entries(symbols[1], 1)
    entries += beats[:500]
    notes.append(user_note(1, users, ", symbol 0 cut by the marked symbol 1, "
                                     "symbol 1 cut by the next region"))

    users = ladder_users(rng, (13, 101), (1000, 700))
    symbols = region_symbols(rng, config, users)
    entries += symbol_entries(symbols[0], 0)
    notes.append(user_note(2, users, ", symbol 1 missing, the next region starts"))

    users = ladder_users(rng, (14, 102), (1000, 700))
    symbols = region_symbols(rng, config, users)
    entries += region_entries(symbols)
    notes.append(user_note(3, users, ", complete"))

    stray = region_symbols(rng, config, ladder_users(rng, (15,), (1000,)))
    entries += symbol_entries(stray[1], 1)
    notes.append("a symbol 1 with no region open is dropped")

    users = ladder_users(rng, (16, 103), (1000, 700))
    symbols = region_symbols(rng, config, users, fill_band=False)
    entries += region_entries(symbols)
    notes.append(user_note(4, users, ", ranging tones only"))

    users = ladder_users(rng, (17, 104), (1000, 700))
    symbols = region_symbols(rng, config, users)
    entries += symbol_entries(symbols[0], 0)
    entries += symbol_entries(symbols[1], 1, skip=set(range(subcarriers[143], USED_BAND[1] + 1)))
    notes.append(user_note(5, users, ", symbol 1 ends one tone early, so only its last "
                                     "position is written as zero"))
    write_case(name, entries, notes)


def tile_chips(chips, tile):
    return chips[4 * tile:4 * tile + 4]


def ingested_tones(config, symbols):
    """Tones of a region as ingest writes them, [symbol][antenna][position]."""
    _, result = model.run(packet_entries(config) + region_entries(symbols))
    return result.regions[0][0].tones


def turn_back_saturations(config, symbols):
    coefficients = correction_coefficients(config["cp_step"])
    count = 0
    for position, subcarrier in enumerate(ranging_subcarriers(config)):
        if position % 4 == 0:
            continue
        cosine, sine = coefficients[position % 4 - 1]
        for tone_i, tone_q in symbols[1][subcarrier]:
            for value in (tone_i * cosine + tone_q * sine, tone_q * cosine - tone_i * sine):
                count += not model.TONE_MIN <= (value + 8192) >> 14 <= model.TONE_MAX
    return count


def coverage_note(config, symbols, code):
    """Counts the arithmetic corners that the region's tones give for one code."""
    chips = model.code_chips(config["seed"])[code]
    region_tones = ingested_tones(config, symbols)
    sweep_ties = estimate_ties = lane_saturations = residual_saturations = 0
    for symbol in range(2):
        for antenna in range(2):
            tones = region_tones[symbol][antenna]
            for tile in range(model.NUM_TILES):
                despread_tones = model.despread(tones, chips, tile)
                estimate = model.tile_estimate(despread_tones)
                for part in range(2):
                    total = sum(tone[part] for tone in despread_tones)
                    sweep_ties += total % 16 == 8
                    estimate_ties += total % 4 == 2
                    lane_saturations += (total + 8) >> 4 != model.rounded_sum(total)
                for position in range(4 * tile, 4 * tile + 4):
                    for part in range(2):
                        value = tones[position][part] - chips[position] * estimate[part]
                        residual_saturations += not model.TONE_MIN <= value <= model.TONE_MAX
    return ("code %d: %d sweep rounding ties, %d estimate rounding ties, %d lane saturations, "
            "%d residual saturations, %d turn-back saturations"
            % (code, sweep_ties, estimate_ties, lane_saturations, residual_saturations,
               turn_back_saturations(config, symbols)))


def nudge_tile_sum(symbols, config, chips, tile, symbol, antenna, part, residue, modulus):
    """Move tone 0 of a tile so that the despread tile sum is residue modulo modulus."""
    subcarriers = ranging_subcarriers(config)
    positions = range(4 * tile, 4 * tile + 4)
    total = sum(chips[position] * symbols[symbol][subcarriers[position]][antenna][part]
                for position in positions)
    delta = (residue - total) % modulus
    if delta > modulus // 2:
        delta -= modulus
    subcarrier = subcarriers[4 * tile]
    antennas = [list(value) for value in symbols[symbol][subcarrier]]
    antennas[antenna][part] += chips[4 * tile] * delta
    symbols[symbol][subcarrier] = tuple(tuple(value) for value in antennas)


def set_tile_sum(symbols, config, chips, tile, total):
    """Full-scale tones of one tile whose despread sum is total, in both symbols and antennas."""
    positions = range(4 * tile, 4 * tile + 4)
    left = -total
    for position in positions:
        limit = -model.TONE_MIN if chips[position] > 0 else model.TONE_MAX
        size = min(limit, left)
        value = -chips[position] * size
        left -= size
        set_position(symbols, config, position, (value, value))
    assert left == 0, (tile, total)


def full_scale_terms(config, symbols, code):
    chips = model.code_chips(config["seed"])[code]
    largest = 2 * model.ROUNDED_MIN ** 2
    count = 0
    for symbol_tones in ingested_tones(config, symbols):
        for tones in symbol_tones:
            for tile in range(model.NUM_TILES):
                count += model.energy_term(*model.tile_sum(tones, chips, tile)) == largest
    return count


def build_edges(name):
    rng = random.Random(1007)
    entries = []
    notes = []

    config = make_config(rng, factor=0x20, limit=2, cp_step=0)
    chips_by_code = model.code_chips(config["seed"])
    code, tile = next((code, tile) for code in range(256) for tile in range(model.NUM_TILES)
                      if set(tile_chips(chips_by_code[code], tile)) == {-1})
    users = ladder_users(rng, (code, (code + 50) % 256), (900, 600))
    symbols = region_symbols(rng, config, users, cp_samples=0)
    for position in range(4 * tile, 4 * tile + 4):
        set_position(symbols, config, position, (-2048, -2048))
    entries += packet_entries(config) + region_entries(symbols)
    notes.append(user_note(0, users, ", tile %d of code %d all -2048" % (tile, code)))
    notes.append("  " + coverage_note(config, symbols, code))

    config = make_config(rng, factor=0x20, limit=2, cp_step=0)
    chips = model.code_chips(config["seed"])
    users = ladder_users(rng, (33, 180), (900, 600))
    symbols = region_symbols(rng, config, users, cp_samples=0)
    for tile in range(model.NUM_TILES):
        for symbol in range(2):
            for antenna in range(2):
                for part in range(2):
                    if (tile + symbol + antenna + part) % 2:
                        nudge_tile_sum(symbols, config, chips[33], tile, symbol, antenna, part, 8, 16)
                    else:
                        nudge_tile_sum(symbols, config, chips[33], tile, symbol, antenna, part, 2, 4)
    entries += packet_entries(config) + region_entries(symbols)
    notes.append(user_note(1, users, ", tile sums of code 33 on rounding ties"))
    notes.append("  " + coverage_note(config, symbols, 33))

    config = make_config(rng, factor=0x18, limit=2, cp_step=0)
    chips = model.code_chips(config["seed"])[70]
    users = ladder_users(rng, (70, 150), (900, 600))
    symbols = region_symbols(rng, config, users, cp_samples=0)
    for tile in (5, 17, 29):
        sign = 1 if tile % 2 else -1
        for position in range(4 * tile, 4 * tile + 4):
            level = 1400 if position % 4 < 3 else -1400
            value = sign * chips[position] * level
            set_position(symbols, config, position, (value, -value))
    entries += packet_entries(config) + region_entries(symbols)
    notes.append(user_note(2, users, ", three tiles of code 70 with one opposing strong tone"))
    notes.append("  " + coverage_note(config, symbols, 70))

    config = make_config(rng, factor=0x1C, limit=2, cp_step=0)
    users = [make_user(rng, 222, 1900, 0.0, spread=0.02), make_user(rng, 3, 300, 2.0)]
    symbols = region_symbols(rng, config, users, cp_samples=0, noise=8)
    entries += packet_entries(config) + region_entries(symbols)
    notes.append(user_note(3, users, ", energy of code 222 saturates"))
    notes.append("  " + coverage_note(config, symbols, 222))

    config = make_config(rng, factor=0x20, limit=2)
    chips = model.code_chips(config["seed"])[90]
    users = ladder_users(rng, (90, 190), (900, 600))
    symbols = region_symbols(rng, config, users)
    for tile, level in ((8, (2047, 2047)), (16, (-2048, -2048)), (24, (2047, -2048)), (32, (-2048, 2047))):
        for position in range(4 * tile + 1, 4 * tile + 4):
            value = tuple(model.clamp(chips[position] * part, model.TONE_MIN, model.TONE_MAX)
                          for part in level)
            set_position(symbols, config, position, value, symbol=1)
    entries += packet_entries(config) + region_entries(symbols)
    notes.append(user_note(4, users, ", cp step %d, full-scale symbol-1 tones of code 90 "
                                     "in four tiles" % CP_STEP))
    notes.append("  " + coverage_note(config, symbols, 90))

    config = make_config(rng, factor=0x20, limit=2, cp_step=0)
    chips_by_code = model.code_chips(config["seed"])
    code = next(code for code in range(256)
                if all(any(set(tile_chips(chips_by_code[code], tile)) == {chip}
                           for tile in range(model.NUM_TILES)) for chip in (-1, 1)))
    chips = chips_by_code[code]
    minus_tile = next(tile for tile in range(model.NUM_TILES) if set(tile_chips(chips, tile)) == {-1})
    plus_tile = next(tile for tile in range(model.NUM_TILES) if set(tile_chips(chips, tile)) == {1})
    mixed_tiles = [tile for tile in range(model.NUM_TILES) if len(set(tile_chips(chips, tile))) == 2]
    users = ladder_users(rng, (code, (code + 50) % 256), (500, 350))
    symbols = region_symbols(rng, config, users, cp_samples=0)
    sums = ((minus_tile, -8188), (plus_tile, -8192), (mixed_tiles[0], -8185), (mixed_tiles[-1], -8184))
    for tile, total in sums:
        set_tile_sum(symbols, config, chips, tile, total)
    entries += packet_entries(config) + region_entries(symbols)
    notes.append(user_note(5, users, ", tile sums of code %d at %d, %d, %d and %d in tiles %d, %d, %d "
                                     "and %d" % ((code,) + tuple(total for _, total in sums)
                                                 + tuple(tile for tile, _ in sums))))
    notes.append("  code %d: %d energy terms of %d" % (code, full_scale_terms(config, symbols, code),
                                                      2 * model.ROUNDED_MIN ** 2))

    # One tile that code 0 despreads to (800, 800, 800, 1600). The first cancel
    # leaves (-200, -200, -200, 600), the second user's cancel turns that into
    # (100, 100, 100, 300), and code 0 is again the strongest code, so only the
    # reported list keeps it from being found twice.
    config = make_config(rng, factor=0x20, limit=3, cp_step=0)
    chips = model.code_chips(config["seed"])[0]
    subcarriers = ranging_subcarriers(config)
    symbols = [{subcarrier: ((0, 0), (0, 0)) for subcarrier in subcarriers} for _ in range(2)]
    tile = 20
    for position, level in zip(range(4 * tile, 4 * tile + 4), (800, 800, 800, 1600)):
        value = chips[position] * level
        set_position(symbols, config, position, (value, value))
    entries += packet_entries(config) + region_entries(symbols)
    notes.append("region 6: tile %d only, despread by code 0 to (800, 800, 800, 1600), limit 3; "
                 "after two cancels code 0 is the strongest again" % tile)
    write_case(name, entries, notes)


def build_code_edges(name):
    rng = random.Random(1008)
    config = make_config(rng, factor=0x20, limit=3, cp_step=0)
    entries = packet_entries(config)
    notes = ["factor 0x20, limit 3, cp step 0 in signal and configuration"]
    placed = []
    for number, codes in enumerate(((0, 255), (1, 2), (3, 4), (5, 6), (7, 255), (255,))):
        users = ladder_users(rng, codes, (1000, 600)[:len(codes)])
        entries += region_entries(region_symbols(rng, config, users, cp_samples=0))
        notes.append(user_note(number, users))
        placed.append(codes)
    write_case(name, entries, notes, placed)


def build_reset_mid(name):
    rng = random.Random(1009)
    config = make_config(rng, factor=0x14, limit=4, cp_step=0)
    notes = []

    def region(number, count=4):
        users = ladder_users(rng, rng.sample(range(256), count), (1000, 700, 500, 350)[:count])
        notes.append(user_note(number, users))
        return region_entries(region_symbols(rng, config, users, cp_samples=0))

    entries = packet_entries(config) + region(0)
    beats = region(1)
    entries += beats[:300] + [reset_entry(idle=0)]
    notes.append("reset in symbol 0 of region 1")

    entries += packet_entries(config)[:4] + [reset_entry(idle=0, length=10)]
    notes.append("reset in a packet")

    entries += packet_entries(config) + region(0) + [reset_entry(idle=3000)]
    notes.append("reset 3000 cycles after region 0, while it is processed")

    entries += packet_entries(config) + region(0) + region(1, 2) + [reset_entry(idle=20000)]
    notes.append("reset 20000 cycles after region 1, while its reports can wait in the queue")

    entries += packet_entries(config) + region(0) + region(1, 3)
    write_case(name, entries, notes)


def build_reset_min(name):
    rng = random.Random(1010)
    config = make_config(rng, factor=0x20, limit=4)
    notes = ["random beats from the start, then a reset of 4 cycles"]
    entries = junk_entries(rng, 40) + junk_entries(rng, 10, config_kind=True)
    entries += [reset_entry(length=4)]

    users = ladder_users(rng, (20, 21), (1000, 600))
    beats = region_entries(region_symbols(rng, config, users))
    entries += packet_entries(config) + beats[:900] + [reset_entry(length=4)]
    notes.append("reset of 4 cycles in symbol 1 of region 0")

    entries += packet_entries(config)
    for number in range(3):
        users = ladder_users(rng, rng.sample(range(256), 2), (1000, 600))
        entries += region_entries(region_symbols(rng, config, users))
        notes.append(user_note(number, users))
    entries += [reset_entry(length=4)]
    entries += packet_entries(config)
    users = ladder_users(rng, (22, 23), (1000, 600))
    entries += region_entries(region_symbols(rng, config, users))
    notes.append(user_note(0, users, ", after the last reset"))
    write_case(name, entries, notes)


def build_framing(name):
    rng = random.Random(1011)
    config = make_config(rng, factor=0x20, limit=4)
    notes = []

    def symbols(codes):
        users = ladder_users(rng, codes, (1000, 600)[:len(codes)])
        return users, region_symbols(rng, config, users)

    users, region = symbols((30, 31))
    entries = packet_entries(config) + region_entries(region)
    notes.append(user_note(0, users))

    packet = packet_entries(config)
    entries += packet[:5] + [reset_entry(idle=0)] + packet[5:]
    entries += junk_entries(rng, 6)
    users, region = symbols((32,))
    entries += region_entries(region)
    notes.append("reset in a packet, the rest of it and a region without configuration are dropped")

    entries += packet_entries(config)
    users, region = symbols((33, 34))
    beats = region_entries(region)
    entries += beats[:1200] + [reset_entry(idle=0)] + beats[1200:]
    users, region = symbols((35,))
    entries += region_entries(region)
    notes.append("reset in symbol 1, the rest of the symbol and the next region are dropped")

    entries += packet_entries(config)
    users, region = symbols((36, 37))
    beats = symbol_entries(region[0], 0)
    marked = beats[300]
    beats[300] = ("beat", marked[1], marked[2] | 1 << 62)
    entries += beats + symbol_entries(region[1], 1)
    notes.append(user_note(0, users, ", a marked beat in symbol 0 opens region 1, region 0 closes"))

    entries += junk_entries(rng, 5) + junk_entries(rng, 5, config_kind=True)
    users, region = symbols((38,))
    entries += symbol_entries(region[1], 1)
    notes.append("a symbol 1 with no region open is dropped")

    entries += junk_entries(rng, 3)
    users, region = symbols((39, 40))
    entries += region_entries(region)
    notes.append(user_note(2, users))

    users, region = symbols((41, 42))
    entries += symbol_entries(region[0], 0)
    entries += junk_entries(rng, 8) + junk_entries(rng, 8, config_kind=True)
    entries += symbol_entries(region[1], 1)
    notes.append(user_note(3, users, ", unmarked beats between symbol 0 and symbol 1 are dropped"))

    users, region = symbols((43, 44))
    beats = region_entries(region)
    flipped = [index for index, beat in enumerate(beats)
               if not beat[2] >> 62 & 1 and (index % 7 == 1 or beat[1])]
    for index in flipped:
        beats[index] = ("beat", beats[index][1], beats[index][2] | 1 << 63)
    entries += beats
    kept = set(ranging_subcarriers(config))
    ranging = sum(1 for index in flipped if beats[index][2] >> 48 & 0x7FF in kept)
    notes.append(user_note(4, users, ", bit 63 set on %d unmarked tone beats (%d of them "
                                     "ranging tones), among them both last beats"
                                     % (len(flipped), ranging)))

    changed = make_config(rng, factor=0x1C, limit=3, cp_step=-3000)
    packet = packet_entries(changed)
    for index in (1, 5, 10, 11):
        packet[index] = ("beat", packet[index][1], packet[index][2] & ~(1 << 63))
    entries += packet
    users = ladder_users(rng, (45, 46, 47), (1000, 700, 500))
    cp_samples = -3000 / 65536 * FFT_SIZE
    entries += region_entries(region_symbols(rng, changed, users, cp_samples=cp_samples))
    notes.append(user_note(5, users, ", packet beats 1, 5, 10 and 11 with bit 63 clear "
                                     "(limit 3, cp step -3000)"))

    entries += packet_entries(config)
    users, region = symbols((48, 49))
    entries += symbol_entries(region[0], 0)
    entries += junk_entries(rng, 400, config_kind=True)
    entries += symbol_entries(region[1], 1)
    notes.append(user_note(6, users, ", 400 unmarked packet beats between symbol 0 and symbol 1, "
                                     "dropped at one a cycle"))
    write_case(name, entries, notes)


def slope_notes(entries):
    """V = P_0 + P_1 of every reported user, from the model's trace."""
    _, result = model.run(list(entries) + [("end",)])
    notes = []
    for region, trace in result.regions:
        for step in trace:
            if step["code"] is None:
                continue
            (real0, imag0), (real1, imag1) = step["slopes"]
            notes.append("region %d user %d code %d: V = (%d, %d), timing %d" % (
                region.number, step["user"], step["code"], real0 + real1, imag0 + imag1, step["timing"]))
    return notes


def build_zero_slope(name):
    rng = random.Random(1012)
    config = make_config(rng, factor=0x20, limit=2)
    entries = packet_entries(config)
    notes = []
    users = ladder_users(rng, (57, 142), (1000, 600))
    entries += region_entries(region_symbols(rng, config, users))
    notes.append(user_note(0, users, ", factor 0x20, limit 2, cp step %d" % CP_STEP))

    # Symbol 1 repeats symbol 0 half a symbol (512 samples) later, so every
    # ranging tone on an odd subcarrier changes sign. Each product
    # conj(d_p) d_(p+1) in a tile then changes sign too, for every code, and
    # P_1 = -P_0 exactly. The limit of 1 keeps the symbol-1 signal that the
    # cancel leaves behind from being reported as a second user.
    single = make_config(rng, factor=0x14, limit=1, cp_step=0)
    users = ladder_users(rng, (201,), (1000,))
    symbols = region_symbols(rng, single, users, cp_samples=0)
    for subcarrier in ranging_subcarriers(single):
        sign = -1 if subcarrier % 2 else 1
        tones = symbols[0][subcarrier]
        assert all(model.TONE_MIN < part for tone in tones for part in tone), subcarrier
        symbols[1][subcarrier] = tuple((sign * tone[0], sign * tone[1]) for tone in tones)
    entries += packet_entries(single) + region_entries(symbols)
    notes.append(user_note(1, users, ", factor 0x14, limit 1, cp step 0, symbol 1 is symbol 0 "
                                     "with odd subcarriers negated"))

    users = ladder_users(rng, (88, 9), (1000, 700))
    entries += packet_entries(config) + region_entries(region_symbols(rng, config, users))
    notes.append(user_note(2, users, ", first configuration again"))
    notes += slope_notes(entries)
    write_case(name, entries, notes)


def build_idle(name):
    rng = random.Random(1013)
    config = make_config(rng, factor=0x14, limit=4)
    entries = packet_entries(config)
    entries += region_entries(region_symbols(rng, config, []))
    gap = 60000
    entries += [gap_entry(gap)]
    notes = ["factor 0x14, limit 4, cp step %d in signal and configuration" % CP_STEP,
             user_note(0, []),
             "then %d cycles with tone_valid low" % gap]
    write_case(name, entries, notes)


CASES = [
    ("workload", build_workload),
    ("one_user", build_one_user),
    ("edges", build_edges),
    ("no_user", build_no_user),
    ("config_change", build_config_change),
    ("backpressure", build_backpressure),
    ("short_region", build_short_region),
    ("code_edges", build_code_edges),
    ("reset_mid", build_reset_mid),
    ("reset_min", build_reset_min),
    ("framing", build_framing),
    ("zero_slope", build_zero_slope),
    ("idle", build_idle),
]


def build_seed_zero(name):
    rng = random.Random(1095)
    config = make_config(rng, factor=0x08, limit=4, cp_step=0, seed=0)
    subcarriers = ranging_subcarriers(config)
    symbols = [{subcarrier: ((0, 0), (0, 0)) for subcarrier in subcarriers} for _ in range(2)]
    for position in range(model.NUM_POSITIONS):
        level = 2047 if position % 4 < 3 else -2048
        set_position(symbols, config, position, (level, level))
    entries = packet_entries(config) + region_entries(symbols)
    notes = ["seed 0, factor 0x08, limit 4, cp step 0, ranging tones only",
             "every tile (2047, 2047, 2047, -2048) on I and Q of both antennas and symbols",
             "every code has the same chips, so each sweep is a tie that the lowest "
             "unreported code wins"]
    write_case(name, entries, notes)


# Cases for bench runs outside sign-off. They never go into tests/cases,
# which holds the cases that the sign-off bench runs and the idle case of the
# idle power measurement.
EXTRA_CASES = [
    ("seed_zero", build_seed_zero),
]


def main(arguments):
    global CASES_DIR
    default_dir = os.path.realpath(CASES_DIR)
    if arguments[:1] == ["--out"]:
        CASES_DIR = arguments[1]
        arguments = arguments[2:]
    unknown = set(arguments) - {name for name, _ in CASES + EXTRA_CASES}
    if unknown:
        sys.exit("unknown case: %s" % ", ".join(sorted(unknown)))
    extra = [name for name, _ in EXTRA_CASES if name in arguments]
    if extra and os.path.realpath(CASES_DIR) == default_dir:
        sys.exit("%s must go to another folder, give --out DIR" % ", ".join(extra))
    os.makedirs(CASES_DIR, exist_ok=True)
    for name, build in CASES + EXTRA_CASES:
        if name in arguments or (not arguments and (name, build) in CASES):
            build(name)


if __name__ == "__main__":
    main(sys.argv[1:])
