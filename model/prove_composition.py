#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# prove_composition.py  Exhaustive check of the clamped-add composition
# ---------------------------------------------------------------------------

import argparse
import sys
import time

import numpy as np

import rtc_model

INPUTS       = np.arange(256, dtype=np.int32)
SAMPLE_SEED  = 20240
SAMPLE_CODES = 4096


def compose(first, second, broken):
    o1, lo1, hi1 = first
    o2, lo2, hi2 = second
    offset = np.clip(o1 + o2, -rtc_model.OFFSET_LIMIT, rtc_model.OFFSET_LIMIT)
    if broken:
        return offset, np.clip(lo2 + o1, lo1, hi1), np.clip(hi2 + o1, lo1, hi1)
    return offset, np.clip(lo1 + o2, lo2, hi2), np.clip(hi1 + o2, lo2, hi2)


# ---------------------------------------------------------------------------
# Reachable clamped adds
# ---------------------------------------------------------------------------

# A node of a tree of log2(L) levels joins two runs of at most L/2 steps, and
# one colour of a block has one shift. Pairs are taken over all such runs,
# which covers every pair that any such tree can form.

def reachable(code_bits, shift, longest, broken):
    steps = [rtc_model.step_function(q, shift, code_bits) for q in range(1 << code_bits)]
    step_array = np.array(steps, dtype=np.int32)
    layer = step_array
    found = [step_array]

    for _ in range(longest - 1):
        joined = []
        for offset, low, high in steps:
            joined.append(np.stack(compose((layer[:, 0], layer[:, 1], layer[:, 2]),
                                           (offset, low, high), broken), axis=1))
        layer = np.unique(np.concatenate(joined), axis=0)
        found.append(layer)

    return steps, np.unique(np.concatenate(found), axis=0)


def check_steps(code_bits, shift):
    failures = 0
    for code in range(1 << code_bits):
        exact = np.clip(INPUTS + rtc_model.step_value(code, shift, code_bits), 0, 255)
        held = rtc_model.step_function(code, shift, code_bits)
        failures += int(np.count_nonzero(exact != np.clip(INPUTS + held[0], held[1], held[2])))
    return failures


def check_pairs(functions, broken):
    offsets = functions[:, 0].astype(np.int16)
    lows = functions[:, 1].astype(np.int16)
    highs = functions[:, 2].astype(np.int16)
    inputs = INPUTS.astype(np.int16)[None, :]
    first = np.clip(inputs + offsets[:, None], lows[:, None], highs[:, None])
    direct = np.empty_like(first)
    rule = np.empty_like(first)
    failures = 0

    for offset, low, high in functions.tolist():
        np.add(first, offset, out=direct)
        np.maximum(direct, low, out=direct)
        np.minimum(direct, high, out=direct)
        joined = compose((offsets, lows, highs), (offset, low, high), broken)
        np.add(inputs, joined[0][:, None], out=rule)
        np.maximum(rule, joined[1][:, None], out=rule)
        np.minimum(rule, joined[2][:, None], out=rule)
        failures += int(np.count_nonzero(direct != rule))

    return failures


def check_held_range(functions):
    offsets, lows, highs = functions[:, 0], functions[:, 1], functions[:, 2]
    fits = (offsets >= -512) & (offsets <= 511)
    bounded = (lows >= 0) & (lows <= highs) & (highs <= 255)
    return int(np.count_nonzero(~(fits & bounded)))


def check_model_rule(functions, broken, generator):
    picks = generator.integers(0, len(functions), size=(2000, 2))
    failures = 0
    for first, second in picks:
        a = tuple(functions[first].tolist())
        b = tuple(functions[second].tolist())
        proof = tuple(int(v) for v in compose(a, b, broken))
        failures += proof != rtc_model.compose(a, b)
    return failures


# ---------------------------------------------------------------------------
# Tree against chain
# ---------------------------------------------------------------------------

def tree_prefixes(codes, shifts, code_bits, broken):
    blocks, length = codes.shape
    steps = (2 * codes + 1 - (1 << code_bits)) << shifts[:, None]
    offsets = np.clip(steps, -rtc_model.OFFSET_LIMIT, rtc_model.OFFSET_LIMIT)
    lows = np.zeros((blocks, length), dtype=np.int32)
    highs = np.full((blocks, length), 255, dtype=np.int32)
    offsets[:, 0] = 0

    span = 1
    while span < length:
        later = np.array([i for i in range(length) if i & span])
        earlier = (later // (2 * span)) * (2 * span) + span - 1
        joined = compose((offsets[:, earlier], lows[:, earlier], highs[:, earlier]),
                         (offsets[:, later], lows[:, later], highs[:, later]), broken)
        offsets[:, later], lows[:, later], highs[:, later] = joined
        span *= 2

    return offsets, lows, highs


def check_tree(codes, shifts, code_bits, broken):
    blocks, length = codes.shape
    offsets, lows, highs = tree_prefixes(codes, shifts, code_bits, broken)
    failures = 0

    for anchor in range(256):
        chain = np.full(blocks, anchor, dtype=np.int32)
        for k in range(1, length):
            step = (2 * codes[:, k] + 1 - (1 << code_bits)) << shifts
            chain = np.clip(chain + step, 0, 255)
            tree = np.clip(anchor + offsets[:, k], lows[:, k], highs[:, k])
            failures += int(np.count_nonzero(chain != tree))

    return failures


def every_pattern(length, code_bits):
    patterns = np.arange(1 << (code_bits * (length - 1)))
    codes = np.zeros((len(patterns), length), dtype=np.int32)
    for k in range(1, length):
        codes[:, k] = (patterns >> (code_bits * (k - 1))) & ((1 << code_bits) - 1)
    return codes


def sampled_patterns(length, code_bits, generator):
    uniform = generator.integers(0, 1 << code_bits, size=(SAMPLE_CODES // 2, length))

    # Runs of one code reach the rails and the offset limit, which uniform
    # codes rarely do.
    runs = generator.integers(0, 1 << code_bits, size=(SAMPLE_CODES // 2, length))
    keep = generator.random(size=runs.shape) < 0.85
    for k in range(1, length):
        runs[:, k] = np.where(keep[:, k], runs[:, k - 1], runs[:, k])

    codes = np.concatenate([uniform, runs]).astype(np.int32)
    codes[:, 0] = 0
    return codes


def check_model_decoder(codes, code_bits, length):
    failures = 0
    for pattern in codes.tolist():
        for shift in range(8):
            for anchor in range(0, 256, 3):
                bits = 0
                expected = []
                for colour in range(3):
                    value = min(anchor + colour, 255)
                    bits |= value << (8 * colour) | shift << (24 + 3 * colour)
                    column = [value]
                    for k in range(1, length):
                        bits |= pattern[k] << rtc_model.code_position(k, colour, code_bits)
                        column.append(rtc_model.clamped_step(column[-1], pattern[k],
                                                             shift, code_bits))
                    expected.append(column)
                decoded = rtc_model.decode_block(bits.to_bytes(length, "little"), length)
                for k in range(length):
                    failures += decoded[k] != rtc_model.join_colours(
                        [expected[c][k] for c in range(3)])
    return failures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", action="store_true",
                        help="use the rule with its two clamps swapped")
    arguments = parser.parse_args()
    broken = arguments.broken
    generator = np.random.default_rng(SAMPLE_SEED)
    started = time.time()
    failures = {}
    pairs = 0
    blocks = 0

    # Pairs of reachable clamped adds
    for code_bits, longest in ((1, 4), (2, 16)):
        for shift in range(8):
            steps, functions = reachable(code_bits, shift, longest, broken)
            key = f"K={code_bits} s={shift}"
            failures[f"{key} step"] = check_steps(code_bits, shift)
            failures[f"{key} range"] = check_held_range(functions)
            failures[f"{key} pairs"] = check_pairs(functions, broken)
            failures[f"{key} model rule"] = check_model_rule(functions, False, generator)
            pairs += len(functions) ** 2

    # Tree against chain
    codes = every_pattern(8, 1)
    for shift in range(8):
        shifts = np.full(len(codes), shift, dtype=np.int32)
        failures[f"L=8 s={shift} tree"] = check_tree(codes, shifts, 1, broken)
        blocks += len(codes) * 256
    failures["L=8 model decoder"] = check_model_decoder(codes, 1, 8)

    for length in (16, 32):
        codes = sampled_patterns(length, 2, generator)
        for shift in range(8):
            shifts = np.full(len(codes), shift, dtype=np.int32)
            failures[f"L={length} s={shift} tree"] = check_tree(codes, shifts, 2, broken)
            blocks += len(codes) * 256

    failed = {key: count for key, count in failures.items() if count}
    seconds = time.time() - started
    if failed:
        first = next(iter(failed))
        print(f"composition FAIL: {sum(failed.values())} mismatches in {len(failed)} checks, "
              f"first {first} ({failed[first]}), {seconds:.0f} s")
        return 1
    print(f"composition PASS: {pairs} pairs x 256 inputs, {blocks} blocks tree = chain, "
          f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
