#!/usr/bin/env python3
# ============================================================================
# crossbar_rate.py - link use of the crossbar order under saturation
# ============================================================================
"""Link use of the crossbar order when every FIFO always holds decisions.

Each head is a single copy on a uniformly chosen link, or with the
duplicate share a duplicate on a uniformly chosen pair of links. Every
duplicate yields a cancel for its higher link with the given probability,
queued a fixed number of edges after its copies are loaded. Links are
always free and never stopped, as in the bench's sustained runs. The
result is the share of link-cycles that carry a word, in permille.
"""

import argparse
import random

LINKS = 4
SLICES = 4


def link_use(order, cycles, duplicates, cancel_rate, cancel_delay, depth, seed):
    rng = random.Random(seed)

    def decision():
        if rng.random() < duplicates:
            first, second = rng.sample(range(LINKS), 2)
            return (1 << first) | (1 << second), max(first, second)
        return 1 << rng.randrange(LINKS), -1

    fifos = [[decision() for _ in range(depth)] for _ in range(SLICES)]
    turn = 0
    cancel_turn = [True] * LINKS
    cancel_queue = [0] * LINKS
    arriving = {}
    words = 0

    for edge in range(cycles):
        for link in arriving.pop(edge, []):
            cancel_queue[link] += 1

        # cancels
        ask = 0
        for fifo in fifos:
            ask |= fifo[0][0]
        turn_need = fifos[turn][0][0]
        cancel_load = 0
        for link in range(LINKS):
            if cancel_queue[link] == 0:
                continue
            asked = (ask >> link) & 1
            if order == "yield":
                takes = (cancel_turn[link] and not (turn_need >> link) & 1) or not asked
            else:
                takes = cancel_turn[link] or not asked
            if takes:
                cancel_load |= 1 << link
        open_links = ((1 << LINKS) - 1) & ~cancel_load

        # copies, in priority order from the slice that holds the turn
        claimed = 0
        reserved = 0
        granted = [None] * SLICES
        for rank in range(SLICES):
            slice_ = (turn + rank) % SLICES
            looks = depth if order == "lookahead" else 1
            for index in range(looks):
                need = fifos[slice_][index][0]
                if need & ~(open_links & ~claimed & ~reserved) == 0:
                    granted[slice_] = index
                    claimed |= need
                    break
            if rank == 0 and granted[slice_] is None:
                reserved = fifos[slice_][0][0]

        for link in range(LINKS):
            if (cancel_load >> link) & 1:
                cancel_queue[link] -= 1
                cancel_turn[link] = False
                words += 1
            elif (claimed >> link) & 1:
                cancel_turn[link] = True
                words += 1

        for slice_, index in enumerate(granted):
            if index is None:
                continue
            _, partner = fifos[slice_].pop(index)
            fifos[slice_].append(decision())
            if partner >= 0 and rng.random() < cancel_rate:
                arriving.setdefault(edge + cancel_delay, []).append(partner)

        if granted[turn] is not None:
            turn = (turn + 1) % SLICES

    return words * 1000 / (LINKS * cycles)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--duplicates", type=float, default=0.335)
    parser.add_argument("--cancel-rate", type=float, default=0.99)
    parser.add_argument("--cancel-delay", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cases = [
        ("interface order, single copies only", "interface", 0.0, 1),
        ("interface order", "interface", args.duplicates, 1),
        ("cancels yield to the turn's head", "yield", args.duplicates, 1),
        ("any of the first 4 entries", "lookahead", args.duplicates, 4),
        ("any of the first 8 entries", "lookahead", args.duplicates, 8),
    ]
    print(f"{'crossbar':40s} {'link use':>9s}")
    for text, order, duplicates, depth in cases:
        rate = link_use(order, args.cycles, duplicates, args.cancel_rate, args.cancel_delay, depth, args.seed)
        print(f"{text:40s} {rate:9.1f}")


if __name__ == "__main__":
    main()
