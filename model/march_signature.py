#!/usr/bin/env python3
# ============================================================================
# march_signature.py - expected March engine and BIST signatures
# ============================================================================
"""Expected signatures of the March engines and of the whole BIST."""

import argparse

# ---------------------------------------------------------------- settings
FEEDBACK = 0xA011          # x^16 + x^15 + x^13 + x^4 + 1
START = 0xFFFF
DEPTH = 256

SLICE = {"widths": [64, 32], "word": 64}
TOP = {"widths": [64, 64, 64, 64], "word": 64}
ENGINES = {
    "slice0": SLICE,
    "slice1": SLICE,
    "slice2": SLICE,
    "slice3": SLICE,
    "top": TOP,
}


# ---------------------------------------------------------------- MISR
def psa_step(state, data):
    shifted = (state << 1) & 0xFFFF
    if state & 0x8000:
        shifted ^= FEEDBACK
    return shifted ^ data


# ---------------------------------------------------------------- March C-
def march_elements():
    up = list(range(DEPTH))
    down = up[::-1]
    return [
        (up, [("w", 0)]),
        (up, [("r", 0), ("w", 1)]),
        (up, [("r", 1), ("w", 0)]),
        (down, [("r", 0), ("w", 1)]),
        (down, [("r", 1), ("w", 0)]),
        (up, [("r", 0)]),
    ]


def background_word(width, background):
    """Background 0 is 0101 (bit 0 set), background 1 its complement."""
    pattern = int("01" * (width // 2), 2)
    if background:
        return pattern ^ ((1 << width) - 1)
    return pattern


def fold(words, widths, word):
    """XOR-fold the valid bits of every macro, macro i at bit i * word."""
    total = 0
    for index, (value, width) in enumerate(zip(words, widths)):
        total |= (value & ((1 << width) - 1)) << (index * word)
    folded = 0
    while total:
        folded ^= total & 0xFFFF
        total >>= 16
    return folded


def run_engine(widths, word, stuck=None):
    memories = [[0] * DEPTH for _ in widths]
    signature = START
    fail = [False] * len(widths)
    reads = 0
    operations = 0

    def apply_fault(macro, address, value):
        if stuck and stuck[0] == macro and stuck[1] == address:
            bit = 1 << stuck[2]
            value = (value | bit) if stuck[3] else (value & ~bit)
        return value

    for addresses, steps in march_elements():
        for address in addresses:
            for kind, background in steps:
                operations += 1
                if kind == "w":
                    for macro, width in enumerate(widths):
                        value = background_word(width, background)
                        memories[macro][address] = apply_fault(macro, address, value)
                    continue
                words = [memory[address] for memory in memories]
                for macro, width in enumerate(widths):
                    expected = background_word(width, background)
                    if words[macro] != expected:
                        fail[macro] = True
                signature = psa_step(signature, fold(words, widths, word))
                reads += 1
    return signature, fail, reads, operations


def combine(signatures):
    state = START
    for value in signatures:
        state = psa_step(state, value)
    return state


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument(
        "--stuck",
        metavar="ENGINE:MACRO:ADDRESS:BIT:VALUE",
        help="plant a stuck bit (ENGINE is slice0 to slice3 or top)",
    )
    arguments = parser.parse_args()

    stuck_engine = None
    stuck = None
    if arguments.stuck:
        fields = arguments.stuck.split(":")
        stuck_engine = fields[0]
        stuck = tuple(int(field, 0) for field in fields[1:])
        if stuck_engine not in ENGINES:
            parser.error(f"unknown engine {stuck_engine}")
        if stuck[2] >= ENGINES[stuck_engine]["widths"][stuck[0]]:
            parser.error("the stuck bit lies outside the macro")

    results = {}
    for name, engine in ENGINES.items():
        fault = stuck if name == stuck_engine else None
        signature, fail, reads, operations = run_engine(engine["widths"], engine["word"], fault)
        results[name] = signature
        fail_bits = "".join("1" if bit else "0" for bit in reversed(fail))
        print(f"{name:6s} signature 0x{signature:04X}  fail {fail_bits}  "
              f"reads {reads}  operations {operations}")

    combined = combine([results[name] for name in ENGINES])
    print(f"combined signature 0x{combined:04X}")


if __name__ == "__main__":
    main()
