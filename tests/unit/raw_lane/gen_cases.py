#!/usr/bin/env python3
"""Raw lane cases from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from raw import RawDecoder  # noqa: E402
from t1 import BlockState, PassStats, _Coder, _refinement_pass, _significance_pass, SP, MR  # noqa: E402
import bank  # noqa: E402

# Each case is one raw SP or MR pass over a block with random flags, random stale
# plane words and a random segment, and takes CASE_WORDS 64-bit words. Word 0 holds
# the type (bits 1:0), plane (5:2), width (14:8), height (22:16), segment length
# (35:24) and whether extra summary bits are set (36). Words 1 and 2 hold the
# summaries before and after the pass, word 3 the columns that the model visits.
# The flag and plane words before and after the pass and the segment bytes follow
# at the offsets below.
CASE_WORDS = 1024
FLAGS_BEFORE = 16
PLANE_BEFORE = 272
FLAGS_AFTER = 336
PLANE_AFTER = 592
SEGMENT = 656


def random_size(rng):
    pick = rng.random()
    if pick < 0.4:
        return 64
    if pick < 0.6:
        return rng.choice((1, 2, 3, 4, 5, 15, 16, 17, 31, 32, 33, 47, 48, 49, 63))
    return rng.randint(1, 64)


def fill_flags(rng, state, kind, style, density=None):
    """Set random flags in the block; style shapes where significant samples are."""
    width, height = state.width, state.height
    if density is None:
        density = rng.choice((0.0, 0.01, 0.03, 0.1, 0.3, 0.6, 0.9))
    corners = []
    if style == "corners":
        # Isolated samples on group and stripe corners
        for _ in range(rng.randint(1, 4)):
            column = rng.choice((15, 16, 31, 32, 47, 48, 0, 63))
            row = rng.choice((0, 3, 4, 7, 8, 11))
            if column < width and row < height:
                corners.append((row, column))
        density = 0.0
    for row in range(height):
        for column in range(width):
            i = state.index(row, column)
            significant = rng.random() < density or (row, column) in corners
            if significant:
                state.sig[i] = 1
                state.sign[i] = rng.randint(0, 1)
                state.refined[i] = rng.randint(0, 1)
                state.mag[i] = 0
                state.group_sig[row // 4][column // 16] = 1
            if kind == MR:
                # Samples that this plane's SP pass coded
                state.coded[i] = 1 if rng.random() < 0.2 else 0


def flag_image(state, rng_words):
    snapshot = state.snapshot()
    words = bank.flag_words(snapshot, state.width, state.height)
    image = list(rng_words)
    for (stripe, word), (data, mask) in words.items():
        if mask != 0:
            image[16 * stripe + word] = data
    return image


def make_case(rng, index, peak=False):
    kind = SP if rng.random() < 0.6 else MR
    width = random_size(rng)
    height = random_size(rng)
    plane = rng.randint(0, 11)
    style = "corners" if rng.random() < 0.15 else "random"
    density = None
    if peak:
        # Full 64x64 blocks of both pass types, no group skipped
        kind = SP if index % 2 == 0 else MR
        width = height = 64
        style = "random"
        density = 0.3
    state = BlockState(width, height, 0)
    fill_flags(rng, state, kind, style, density)
    while peak and not all(all(row) for row in state.group_sig):
        state = BlockState(width, height, 0)
        fill_flags(rng, state, kind, style, density)

    # Stale words outside the block and stale plane bits
    garbage_flags = [rng.getrandbits(64) for _ in range(256)]
    plane_before = [rng.getrandbits(64) for _ in range(64)]
    flags_before = flag_image(state, garbage_flags)
    coded_before = state.rows("coded")
    sig_before = state.rows("sig")

    summary = 0
    for stripe in range(state.stripes):
        for group in range(state.groups):
            if state.group_sig[stripe][group]:
                summary |= 1 << (4 * stripe + group)
    extra = 0
    if rng.random() < 0.15 and not peak:
        # Summaries may hold more than the block: a later pass on the stripe above
        extra = rng.getrandbits(64)
        for stripe in range(16):
            for group in range(4):
                if stripe >= state.stripes or group >= state.groups:
                    extra &= ~(1 << (4 * stripe + group))

    # Find how many bytes the pass reads, then cut or pad the segment
    probe = bytes(0xFF if rng.random() < 0.25 else rng.getrandbits(8) for _ in range(2048))
    trial = BlockState(width, height, 0)
    for name in ("sig", "sign", "refined", "coded", "mag"):
        setattr(trial, name, list(getattr(state, name)))
    trial.group_sig = [list(row) for row in state.group_sig]
    decoder = RawDecoder(probe)
    stats = PassStats(0, kind, plane, True, trial.stripes, width)
    (_significance_pass if kind == SP else _refinement_pass)(trial, plane, _Coder(decoder, True, stats, False), None)
    needed = decoder.bytes_read()
    pick = 1.0 if peak else rng.random()
    if pick < 0.2:
        length = rng.randint(0, needed)
    elif pick < 0.3:
        length = 0
    else:
        length = min(2048, needed + rng.randint(0, 12))
    segment = probe[:length]

    # Decode the pass with the model
    decoder = RawDecoder(segment)
    stats = PassStats(0, kind, plane, True, state.stripes, width)
    (_significance_pass if kind == SP else _refinement_pass)(state, plane, _Coder(decoder, True, stats, False), None)
    flags_after = flag_image(state, garbage_flags)

    # Plane bits of the samples that the pass coded or refined
    mag = state.rows("mag")
    coded_after = state.rows("coded")
    plane_after = list(plane_before)
    for row in range(height):
        for column in range(width):
            if kind == SP:
                touched = coded_after[row][column] and not coded_before[row][column]
            else:
                touched = sig_before[row][column] and not coded_before[row][column]
            if not touched:
                continue
            stripe, r = divmod(row, 4)
            group, c = divmod(column, 16)
            bit = 1 << (4 * c + r)
            word = 4 * stripe + group
            plane_after[word] = (plane_after[word] & ~bit) | (((mag[row][column] >> plane) & 1) << (4 * c + r))

    summary_after = summary
    for stripe in range(state.stripes):
        for group in range(state.groups):
            if state.group_sig[stripe][group]:
                summary_after |= 1 << (4 * stripe + group)

    words = [0] * CASE_WORDS
    words[0] = kind | plane << 2 | width << 8 | height << 16 | length << 24 | (1 if extra else 0) << 36
    words[1] = summary | extra
    words[2] = summary_after | extra
    words[3] = stats.visited_columns()
    words[FLAGS_BEFORE:FLAGS_BEFORE + 256] = flags_before
    words[PLANE_BEFORE:PLANE_BEFORE + 64] = plane_before
    words[FLAGS_AFTER:FLAGS_AFTER + 256] = flags_after
    words[PLANE_AFTER:PLANE_AFTER + 64] = plane_after
    for n, value in enumerate(segment):
        words[SEGMENT + n // 8] |= value << (8 * (n % 8))
    return words, kind, width, height, length, needed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--peak", action="store_true",
                        help="full 64x64 blocks with every group coded and a whole segment")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    counts = {SP: 0, MR: 0}
    short = 0
    with open(args.out, "w") as out:
        for index in range(args.cases):
            words, kind, width, height, length, needed = make_case(rng, index, args.peak)
            counts[kind] += 1
            short += length < needed
            for value in words:
                out.write("%016x\n" % value)
            if (index + 1) % 100 == 0:
                print("generated %d cases" % (index + 1), flush=True)
    print("cases: %d SP, %d MR, %d with a segment shorter than the pass reads" % (counts[SP], counts[MR], short))


if __name__ == "__main__":
    main()
