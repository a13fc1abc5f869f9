#!/usr/bin/env python3
"""Self-checks of the reference model."""

import math
import random
import sys

import rcd_model as model

passes = []
failures = []


def check(name, condition, detail=""):
    print("%s %s%s" % ("pass" if condition else "FAIL", name, " (%s)" % detail if detail else ""))
    (passes if condition else failures).append(name)


# PRBS

def reference_prbs(seed, count):
    stages = [(seed >> index) & 1 for index in range(15)]
    bits = []
    for _ in range(count):
        bit = stages[0] ^ stages[3] ^ stages[6] ^ stages[14]
        bits.append(bit)
        stages = [bit] + stages[:14]
    return bits


def test_prbs():
    check("prbs first bits of seed 1", model.prbs_bits(1, 8) == [1, 1, 1, 0, 1, 0, 0, 1],
          str(model.prbs_bits(1, 8)))
    check("prbs against a stage list", model.prbs_bits(0x5A3C, 2000) == reference_prbs(0x5A3C, 2000))

    state = 1
    period = 0
    while True:
        bit = (state ^ (state >> 3) ^ (state >> 6) ^ (state >> 14)) & 1
        state = ((state << 1) | bit) & model.PRBS_MASK
        period += 1
        if state == 1 or period > 40000:
            break
    check("prbs period is 32767", period == 32767, str(period))

    chips = model.code_chips(0x1234)
    bits = model.prbs_bits(0x1234, 144 * 256)
    check("code 200 chips", list(chips[200]) == [1 - 2 * bit for bit in bits[144 * 200:144 * 201]])
    check("seed 0 gives all-plus chips", set(model.code_chips(0)[77]) == {1})


# CORDIC

def test_cordic():
    worst = 0
    for degrees in range(-179, 180, 7):
        radians = math.radians(degrees)
        radius = 1 << 30
        word = model.cordic_vector(int(radius * math.cos(radians)), int(radius * math.sin(radians)))
        worst = max(worst, abs(model.signed(word - round(radians / math.pi * 32768), 16)))
    check("cordic vectoring within 4 units", worst <= 4, "worst %d" % worst)
    half_turn = model.cordic_vector(-(1 << 30), 0) & 0xFFFF
    check("vectoring of minus x is half a turn", half_turn in (0x7FFF, 0x8000, 0x8001), hex(half_turn))

    slope = (int(1e9 * math.cos(-0.1)), int(1e9 * math.sin(-0.1)))
    word = model.signed(model.timing_word(slope, slope), 16)
    check("timing word of two equal slopes", abs(word - round(-0.1 / math.pi * 32768)) <= 4, str(word))
    full_scale = (1 << 32) - 1
    word = model.signed(model.timing_word((full_scale, full_scale), (full_scale, full_scale)), 16)
    check("timing word of full-scale slope sums", abs(word - 8192) <= 4, str(word))

    # V = 0: vectoring alone would give 18182, the timing word is 0 (review B7)
    check("vectoring of (0, 0) alone gives 18182", model.cordic_vector(0, 0) == 18182,
          str(model.cordic_vector(0, 0)))
    word = model.timing_word((0, 0), (0, 0))
    check("timing word of zero slope sums is 0", word == 0, str(word))
    word = model.timing_word((123456, -98765), (-123456, 98765))
    check("timing word of slope sums that cancel is 0", word == 0, str(word))
    # A non-zero V, however small, still goes through the vectoring unchanged
    for vector in ((1, 0), (0, 1), (0, -1), (-1, 0), (1, -1), (1 << 33, 0)):
        word = model.timing_word(vector, (0, 0))
        check("timing word of V = %s is the vectoring's" % (vector,),
              word == model.cordic_vector(*vector) & 0xFFFF, str(word))


# Symbol 1 turn-back

def test_turn_back():
    unchanged = all(model.turn_back((tone_i, tone_q), 16384, 0) == (tone_i, tone_q)
                    for tone_i in range(-2048, 2048) for tone_q in range(-2048, 2048, 61))
    check("identity coefficients leave tones unchanged", unchanged)

    check("turn back a quarter turn", model.turn_back((1000, 0), 0, 16384) == (0, -1000),
          str(model.turn_back((1000, 0), 0, 16384)))
    check("turn back pi/4", model.turn_back((1000, 1000), 11585, 11585) == (1414, 0),
          str(model.turn_back((1000, 1000), 11585, 11585)))
    check("turn back saturates",
          [model.turn_back(tone, 11585, 11585) for tone in ((2047, 2047), (-2048, -2048), (2047, -2048))]
          == [(2047, 0), (-2048, 0), (-1, -2048)])
    check("turn back ties round up",
          [model.turn_back((value, 0), 8192, 0)[0] for value in (1, -1, 3, -3)] == [1, 0, 2, -1])


# Tile arithmetic

def test_tile():
    chips = (-1, -1, -1, -1)
    tones = [(-2048, -2048)] * 4
    total = model.tile_sum(tones, chips, 0)
    check("full-scale tile sum", total == (8192, 8192), str(total))
    check("lane saturates to 511", model.rounded_sum(8192) == 511)
    despread_tones = model.despread(tones, chips, 0)
    estimate = model.tile_estimate(despread_tones)
    check("estimate is +2048", estimate == (2048, 2048), str(estimate))
    residuals = [model.residual(tones[position], chips[position], estimate) for position in range(4)]
    check("residual is zero", residuals == [(0, 0)] * 4, str(residuals))

    check("sweep ties round up", [model.rounded_sum(total) for total in (8, -8, 24, -24)] == [1, 0, 2, -1])
    check("estimate ties round up",
          [model.tile_estimate([(total, 0), (0, 0), (0, 0), (0, 0)])[0] for total in (2, -2, 6, -6)]
          == [1, 0, 2, -1])
    check("residual saturates",
          model.residual((2047, -2048), -1, (1024, -1024)) == (2047, -2048))


# Regions

def noise_region_beats(rng, starts, rms):
    beats = []
    for symbol in range(2):
        subcarriers = sorted(starts[position // 4] + position % 4 for position in range(144))
        for index, subcarrier in enumerate(subcarriers):
            antennas = [(int(rng.gauss(0, rms)), int(rng.gauss(0, rms))) for _ in range(2)]
            word = model.tone_beat(subcarrier, antennas[0], antennas[1], symbol, start=index == 0)
            beats.append(("beat", int(index == len(subcarriers) - 1), word))
    return beats


PI_4 = ((11585, 11585), (0, 16384), (-11585, 11585))


def packet(seed, factor, limit, starts, coefficients=PI_4):
    words = model.config_packet(seed, factor, limit, starts, coefficients)
    return [("beat", int(index == len(words) - 1), word) for index, word in enumerate(words)]


def test_packet():
    starts = [100 + 23 * tile for tile in range(36)]
    words = model.config_packet(0x2A5, 0x28, 3, starts, PI_4)
    check("packet has twelve beats", len(words) == 12, str(len(words)))
    check("coefficient beats", words[10] == 1 << 63 | 11585 | 11585 << 16 | 0 << 32
          and words[11] == 1 << 63 | 16384 | (-11585 & 0xFFFF) << 16 | 11585 << 32,
          "%016x %016x" % (words[10], words[11]))

    ingest = model.Ingest()
    words[0] |= 0x5555 << 32
    for index, word in enumerate(words):
        ingest.take(index == 11, word)
    config = ingest.config
    check("twelve-beat packet is decoded", ingest.config_valid and config.seed == 0x2A5
          and config.factor == 0x28 and config.limit == 3 and config.starts == starts
          and [config.correction(position) for position in (1, 2, 3)] == list(PI_4),
          str(config.coefficients))

    ingest = model.Ingest()
    for index, word in enumerate(words[:11]):
        ingest.take(index == 10, word)
    check("eleven-beat packet leaves the configuration invalid", not ingest.config_valid)

    ingest = model.Ingest()
    for index, word in enumerate(words + [1 << 63]):
        ingest.take(index == 12, word)
    check("thirteen-beat packet leaves the configuration invalid", not ingest.config_valid)


def ingested(entries):
    _, result = model.run(entries)
    return result.regions[0][0].tones if result.regions else None


def test_regions():
    rng = random.Random(7)
    starts = [100 + 23 * tile for tile in range(36)]
    beats = noise_region_beats(rng, starts, 100)
    sent = [[model.beat_tones(entry[2])[antenna] for entry in beats[144 * symbol:144 * (symbol + 1)]]
            for symbol in range(2) for antenna in range(2)]
    tones = ingested(packet(0x2A5, 0x28, 4, starts, model.IDENTITY) + beats)
    check("identity coefficients leave the region's tones unchanged",
          [tones[symbol][antenna] for symbol in range(2) for antenna in range(2)] == sent)

    tones = ingested(packet(0x2A5, 0x28, 4, starts) + beats)
    expected = [model.turn_back(tone, *PI_4[position % 4 - 1]) if position % 4 else tone
                for position, tone in enumerate(sent[2])]
    check("symbol 1 is turned back by tile position", tones[1][0] == expected
          and tones[0][0] == sent[0])

    full_scale = [entry for entry in beats]
    for index in (144, 145, 146, 147):
        word = full_scale[index][2] & ~((1 << 48) - 1)
        full_scale[index] = ("beat", full_scale[index][1], word | model.tone_beat(0, (-2048, -2048), (2047, 2047)))
    tones = ingested(packet(0x2A5, 0x28, 4, starts) + full_scale)
    check("turn-back saturation in a region",
          [tones[1][0][position] for position in range(4)] == [(-2048, -2048), (-2048, 0), (-2048, 2047), (0, 2047)]
          and [tones[1][1][position] for position in range(4)] == [(2047, 2047), (2047, 0), (2047, -2047), (0, -2048)],
          str([tones[1][antenna][:4] for antenna in range(2)]))

    entries = packet(0x2A5, 0x28, 4, starts) + noise_region_beats(rng, starts, 100)
    output, _ = model.run(entries)
    expected_end = 1 << 63 | 0 << 48 | 0 << 51
    check("no-user region gives one end report", len(output) == 1 and output[0][0] == "report"
          and output[0][1] & ~(0xFFFFFF << 24) == expected_end, str(output))

    entries = packet(0x2A5, 0x28, 0, starts) + noise_region_beats(rng, starts, 100)
    output, _ = model.run(entries)
    check("limit 0 gives mean 0 and no user", output == [("report", 1 << 63)], str(output))

    short = packet(0x2A5, 0x28, 4, starts)[:11]
    short[-1] = ("beat", 1, short[-1][2])
    entries = short + noise_region_beats(rng, starts, 100)
    output, _ = model.run(entries)
    check("eleven-beat packet drops the next region", output == [], str(output))

    entries = packet(0x2A5, 0x28, 4, starts) + noise_region_beats(rng, starts, 100)[:144]
    entries += packet(0x2A5, 0x28, 4, starts)
    output, _ = model.run(entries)
    check("packet after symbol 0 closes the region with the missing flag",
          len(output) == 1 and (output[0][1] >> 60) & 1 == 1, str(output))


def test_queued_starts():
    rng = random.Random(11)
    starts = [100 + 23 * tile for tile in range(36)]
    first = noise_region_beats(rng, starts, 100)
    second = noise_region_beats(rng, starts, 100)
    entries = packet(0x2A5, 0x28, 4, starts) + first + second[:1]
    _, result = model.run(entries)
    found = [(index, region.number, queued) for index, region, queued in result.starts]
    check("one queued beat behind each region start, none behind a start at the end",
          found == [(12, 0, 1), (12 + len(first), 1, 0)], str(found))

    entries = first + [("reset", 0, 0)] + packet(0x2A5, 0x28, 4, starts) + first[:1] + [("gap", 10)]
    _, result = model.run(entries)
    found = [(index, region.number, queued) for index, region, queued in result.starts]
    check("no start without a configuration, none queued behind a start before a gap",
          found == [(len(first) + 13, 0, 0)], str(found))


def main():
    test_prbs()
    test_cordic()
    test_tile()
    test_turn_back()
    test_packet()
    test_regions()
    test_queued_starts()
    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
