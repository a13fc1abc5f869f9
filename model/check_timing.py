#!/usr/bin/env python3
"""Timing offsets of generated users against the offsets read from the model's timing words."""

import math
import random

import gen_cases
import rcd_model as model


def measured_offsets(rng, config, users, cp_samples):
    symbols = gen_cases.region_symbols(rng, config, users, cp_samples=cp_samples)
    entries = gen_cases.packet_entries(config) + gen_cases.region_entries(symbols)
    output, _ = model.run(entries)
    offsets = {}
    for _, word in output:
        if not word >> 63:
            timing = model.signed(word >> 8, 16)
            offsets[word & 0xFF] = -timing * gen_cases.FFT_SIZE / 65536
    return offsets


def main():
    rng = random.Random(2024)
    print("%-26s %6s %8s %8s %7s" % ("setting", "code", "true", "model", "error"))
    settings = (
        ("one user, cp step 8192", 1, gen_cases.CP_STEP, gen_cases.CP_SAMPLES),
        ("one user, cp step 0", 1, 0, 0),
        ("two users, cp step 0", 2, 0, 0),
        ("two users, cp step 8192", 2, gen_cases.CP_STEP, gen_cases.CP_SAMPLES),
    )
    for label, count, cp_step, cp_samples in settings:
        errors = []
        for offset in (0.0, 0.5, 1.0, 2.5, 5.0, -3.0, 10.0, 20.0):
            config = gen_cases.make_config(rng, factor=0x20, limit=count, cp_step=cp_step)
            codes = rng.sample(range(256), count)
            users = [gen_cases.make_user(rng, codes[0], 900, offset)]
            if count > 1:
                users.append(gen_cases.make_user(rng, codes[1], 600, rng.uniform(-2, 8)))
            found = measured_offsets(rng, config, users, cp_samples)
            if codes[0] in found:
                measured = found[codes[0]]
                errors.append(measured - offset)
                print("%-26s %6d %8.2f %8.2f %7.2f" % (label, codes[0], offset, measured,
                                                         measured - offset))
            else:
                print("%-26s %6d %8.2f %8s" % (label, codes[0], offset, "missed"))
        if errors:
            print("%-26s mean error %+.2f, rms error %.2f samples, %d of 8 found" % (
                label, sum(errors) / len(errors), math.sqrt(sum(error ** 2 for error in errors) / len(errors)),
                len(errors)))

if __name__ == "__main__":
    main()
