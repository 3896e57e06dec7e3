#!/usr/bin/env python3
"""Writes the directed case files of the taveta_dmb-eco2 revision into tests/eco2/cases/.

Run from the repository root: python3 tests/eco2/generate_cases.py
The files follow the base format (Taveta-DMB verification, section Case files),
and the base bench runs them under tests/eco2/tb_eco2.sv.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import eco2 as dmb  # noqa: E402
import generate_cases as base  # noqa: E402

# the base generator builds its model through this module
base.dmb = dmb
base.COMMAND = "python3 tests/eco2/generate_cases.py"

SUB = base.SUB
TILE_PX = base.TILE_PX

# slot 1's root word (341) and slot 0's word 5, the children of node (0, 0), share bank 5
FLOOD_SLOT = 1
SPINE_SLOT = 0

# the stores hold 64 triangles a lane, and the steady window opens once they are full
WRITER_TRIANGLES = 330
WRITER_WINDOW = 1500

UNEQUAL_TRIANGLES = 90


def spine_slot(case, slot, path):
    """Every word narrow except along path, where the child on the path spreads."""
    words = [dmb.bound_word([(0, 0)] * 4)] * dmb.WORDS
    for offset, word in base.spine_words(path, (-6, 6), (-6, 6)).items():
        words[offset] = word
    case.load_slot(slot, words, (-6, 6))


def spine_triangle(rng, tile_x, tile_y):
    """A triangle around a tile corner, so that the nodes along the spread path straddle."""
    x = tile_x * TILE_PX + rng.uniform(-3, 3)
    y = tile_y * TILE_PX + rng.uniform(-3, 3)
    size = rng.uniform(20, 40)
    return [(x * SUB, y * SUB), ((x + size) * SUB, y * SUB), (x * SUB, (y + size) * SUB)]


def in_step_stream(case, rng, copies, run, refine):
    """One-tile triangles of the flood slot, one a cycle, with a refined triangle after every run."""
    left = copies
    while left > 0:
        count = min(run, left)
        case.flood(count, base.in_tile(5, 3), (0, 0), FLOOD_SLOT)
        left -= count
        if left > 0:
            refine(case, rng)


def case_in_step():
    """The stream of the base strip run: refined nodes of slot 0 against one-tile copies of slot 1."""
    rng = random.Random(2101)
    case = base.CaseFile("in_step", 30000)
    case.out_ready(base.OUT_HIGH)
    case.load_seeded(SPINE_SLOT, 0x2000, -1, 0, 1, (-1, 1))
    case.load_seeded(FLOOD_SLOT, 0x2001, 0, 0, 0, (0, 0))
    case.config(60, 34)
    case.quiet()

    def refine(case, rng):
        vertices, direction = base.refined_triangle(case, rng, SPINE_SLOT, 8, 24)
        case.triangle(vertices, direction, SPINE_SLOT, listed=False)

    case.latency(base.LATENCY_LIMIT)
    in_step_stream(case, rng, 1200, 15, refine)
    case.close_batch()
    case.end()
    return case


def case_second_review():
    """Nodes of slot 0 that need word 5 while one-tile copies of slot 1 ask for word 341."""
    rng = random.Random(2102)
    case = base.CaseFile("second_review", 30000)
    case.out_ready(base.OUT_HIGH)
    spine_slot(case, SPINE_SLOT, (0, 0, 0, 0))
    case.load_seeded(FLOOD_SLOT, 0x2001, 0, 0, 0, (0, 0))
    case.config(60, 34)
    case.quiet()

    def refine(case, rng):
        vertices = spine_triangle(rng, rng.randint(3, 50), rng.randint(3, 28))
        case.triangle(vertices, (1, 1), SPINE_SLOT, listed=False)

    in_step_stream(case, rng, 1200, 11, refine)
    case.close_batch()
    case.end()
    return case


def contention_triangle(case, rng, slot):
    vertices, direction = base.refined_triangle(case, rng, slot, 4, 40)
    return case.triangle(vertices, direction, slot, listed=False)


def idle_slot_loads(case, rng, slot, count):
    """Loads of a slot that no triangle in flight names, so that none of them waits."""
    for _index in range(count):
        offset = rng.randrange(0, dmb.WORDS - 2)
        words = [base.small_word(rng) for _ in range(rng.randint(1, 3))]
        case.packet(dmb.load_packet(slot, offset, words))


def case_contention():
    """Small refined triangles on every lane, loads of an idle slot, and resets in the middle."""
    rng = random.Random(2103)
    case = base.CaseFile("contention", 60000)
    case.out_ready(base.OUT_HIGH)
    busy = [0, 2, 3]
    for slot in busy:
        case.load_seeded(slot, 0x6100 + slot, -3, 1, 4, (-3, 3))
    case.load_seeded(5, 0x6105, -1, 1, 1, (-1, 1))
    case.config(60, 34)
    case.quiet()

    # lanes busy with refined nodes, with loads of slot 5 writing banks under them
    for _round in range(6):
        for _index in range(60):
            contention_triangle(case, rng, rng.choice(busy))
        idle_slot_loads(case, rng, 5, 40)
    for _index in range(12):
        contention_triangle(case, rng, 5)
    case.close_batch()

    # resets while tokens are aged, then the surviving words again
    for index in range(3):
        case.reset(base.RESET_CYCLES, 150 + 37 * index, 40, 4)
        for _index in range(80):
            case.triangle(*base.refined_triangle(case, rng, busy[index], 4, 40), busy[index], listed=False)
        case.reset_point()
        for slot in busy:
            case.root(slot, (-3, 3))
        for _index in range(40):
            contention_triangle(case, rng, rng.choice(busy))
        case.close_batch()
    case.end()
    return case


def branch_words(path, wide, narrow):
    """The nodes along path refine, and so does everything below its last node."""
    words = [dmb.bound_word([narrow] * 4)] * dmb.WORDS
    index = 0
    for level, child in enumerate(path):
        words[dmb.word_offset(level, index)] = dmb.bound_word([wide if k == child else narrow for k in range(4)])
        index = index * 4 + child
    for level in range(len(path), dmb.MAX_LEVEL):
        span = 4 ** (level - len(path))
        for below in range(index * span, (index + 1) * span):
            words[dmb.word_offset(level, below)] = dmb.bound_word([wide] * 4)
    return words


def case_writer_rate():
    """Every lane emitting groups of 2 x 2 tiles, so the output and the staging writers set the pace."""
    rng = random.Random(2104)
    case = base.CaseFile("writer_rate", 40000)
    case.out_ready(base.OUT_HIGH)
    branches = ((0, 0, 1), (3, 1, 2), (1, 2, 0), (2, 3, 3), (3, 3, 1), (1, 0, 2))
    for slot, branch in enumerate(branches):
        wide = (-4, 4) if slot % 2 else (-3, 3)
        case.load_slot(slot, branch_words(branch, wide, (0, 0)), wide)
    case.quiet()
    case.passes_sample(0)
    case.lines.append(f"s 1 {WRITER_WINDOW:x} 0")
    tiles = [(x, y) for x in range(2, 56) for y in range(2, 32)]
    rng.shuffle(tiles)
    for index in range(WRITER_TRIANGLES):
        tile_x, tile_y = tiles[index]
        case.triangle(base.corner_vertices(tile_x, tile_y), (16, 16), index % len(branches), listed=False)
    case.statistics()
    case.close_batch()
    case.end()
    return case


def numbered_word(number):
    """Bounds that give the global word number in every child, so no two words share a child bound."""
    return dmb.bound_word([(-1 - (number & 0x7F), (number >> 7) + 16 * child) for child in range(4)])


def corner_triangle(rng, tile_x, tile_y, size):
    """A right triangle whose legs cross the tile corner, so its nodes refine along two edges."""
    x = tile_x * TILE_PX - rng.uniform(0.2, 0.8) * size
    y = tile_y * TILE_PX - rng.uniform(0.2, 0.8) * size
    return [(x * SUB, y * SUB), ((x + size) * SUB, y * SUB), (x * SUB, (y + size) * SUB)]


def case_unequal_words():
    """Refined nodes in every lane at once, over words that all differ, so a word read at a wrong index shows."""
    rng = random.Random(2105)
    case = base.CaseFile("unequal_words", 30000)
    case.out_ready(base.OUT_HIGH)
    words = [numbered_word(number) for number in range(dmb.SLOTS * dmb.WORDS)]
    for child in range(4):
        assert len({dmb.field(word, 16 * child, 16) for word in words}) == len(words), "two words share a child bound"
    for slot in range(dmb.SLOTS):
        case.load_slot(slot, words[slot * dmb.WORDS:(slot + 1) * dmb.WORDS], (-1, 1))
    case.config(60, 34)
    case.quiet()

    # with no direction the bounds move no box, so they reach the records unchanged
    for index in range(UNEQUAL_TRIANGLES):
        slot = index % dmb.SLOTS
        while True:
            vertices = corner_triangle(rng, rng.randint(2, 58), rng.randint(2, 32), rng.uniform(4, 16))
            if 30 <= case.passes_of(vertices, (0, 0), slot) <= 120:
                break
        case.triangle(vertices, (0, 0), slot, listed=False)
    case.statistics()
    case.close_batch()
    case.end()
    return case


CASES = {
    "in_step": case_in_step,
    "second_review": case_second_review,
    "contention": case_contention,
    "writer_rate": case_writer_rate,
    "unequal_words": case_unequal_words,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (all when none)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or CASES:
        case = CASES[name]()
        path, size = case.write(arguments.out)
        print(f"{name:14s} {size // 1024:4d} kB  {case.triangles:5d} triangles  {case.records:6d} records")


if __name__ == "__main__":
    main()
