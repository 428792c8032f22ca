#!/usr/bin/env python3
# ============================================================================
# crossbar_rate.py - link use of crossbar organizations under sustained load
# ============================================================================
"""Link use and slice acceptance of crossbar organizations under sustained load.

Each decision is a single copy on a uniformly chosen link, or with the
duplicate share a duplicate on a uniformly chosen pair of links. For the
given share of duplicates, the acknowledgment of the copy that leaves first
yields a cancel for the other copy's link, queued a fixed number of edges
after that copy was loaded. Links are always free and never stopped, as in
the bench's sustained runs.

Two loads are modelled. Saturated: every slice's buffer always holds 12
decisions. Accepted: every slice offers a descriptor at every edge and
accepts it while fewer than 12 of its decisions are outstanding; a decision
reaches the buffer 9 edges after acceptance and stops counting when it
leaves the buffer, which the slice sees one edge later, as in the
interface.

Organizations:

* head: the order of release 1.0 (the heads of the four buffers are served
  from the slice that holds the turn; a duplicate's copies leave together;
  cancels alternate with copies). "yield" lets a cancel wait while the turn
  slice's head asks for its link.
* whole K: as head, but a slice is served from the oldest of its first K
  entries whose links are all open.
* split K: each link takes, for each slice, the oldest entry of the first K
  that still holds a copy for it; the four slices take turns on each link
  on their own; a duplicate's copies leave at different edges; the head
  leaves the buffer one edge after its last copy has left. A cancel whose
  copy is still buffered withdraws it.
* link queues: split with every entry visible and entries freed in any
  order, as queues by link at the top.

The result is the share of link-cycles that carry a word, in permille, and
each slice's accepted descriptors per 1,000 cycles and their share of the
bound 1000 / (1 + d + c), with d duplicates and c cancels per decision.
"""

import argparse
import random

LINKS = 4
SLICES = 4
DEPTH = 12
PIPELINE = 9


class Decision:
    def __init__(self, rng, duplicates):
        if rng.random() < duplicates:
            self.links = tuple(rng.sample(range(LINKS), 2))
            self.duplicate = True
        else:
            self.links = (rng.randrange(LINKS),)
            self.duplicate = False
        self.pending = 0
        for link in self.links:
            self.pending |= 1 << link
        self.first_out = None
        self.done = False


def simulate(kind, window, cycles, duplicates, cancel_rate, cancel_delay, seed, saturated, collapse=False):
    rng = random.Random(seed)
    buffers = [[] for _ in range(SLICES)]
    pipeline = [[] for _ in range(SLICES)]
    outstanding = [0] * SLICES
    released = [0] * SLICES
    accepted = [0] * SLICES
    turn = 0
    link_turn = [0] * LINKS
    cancel_turn = [True] * LINKS
    cancel_queue = [[] for _ in range(LINKS)]
    arriving = {}
    words = 0
    decisions = 0
    dup_count = 0
    cancels = 0
    warm = cycles // 10

    def new_decision():
        return Decision(rng, duplicates)

    if saturated:
        for k in range(SLICES):
            buffers[k] = [new_decision() for _ in range(DEPTH)]

    for edge in range(cycles):
        counting = edge >= warm

        # acceptance and the slice pipeline
        if not saturated:
            for k in range(SLICES):
                outstanding[k] -= released[k]
                released[k] = 0
                if outstanding[k] < DEPTH:
                    outstanding[k] += 1
                    pipeline[k].append((edge + PIPELINE, new_decision()))
                    if counting:
                        accepted[k] += 1
                while pipeline[k] and pipeline[k][0][0] <= edge:
                    buffers[k].append(pipeline[k].pop(0)[1])

        for item in arriving.pop(edge, []):
            cancel_queue[item[0]].append(item)

        split = kind in ("split", "queues")
        looks = DEPTH if kind == "queues" else window

        # which links some entry asks for
        ask = 0
        for k in range(SLICES):
            if split:
                for entry in buffers[k][:looks]:
                    ask |= entry.pending
            elif buffers[k]:
                ask |= buffers[k][0].pending
        turn_need = buffers[turn][0].pending if buffers[turn] else 0

        # cancels
        cancel_load = 0
        for link in range(LINKS):
            if not cancel_queue[link]:
                continue
            asked = (ask >> link) & 1
            if kind == "yield":
                takes = (cancel_turn[link] and not (turn_need >> link) & 1) or not asked
            else:
                takes = cancel_turn[link] or not asked
            if takes:
                cancel_load |= 1 << link
        open_links = ((1 << LINKS) - 1) & ~cancel_load

        loaded = []  # (slice, entry, links)
        if split:
            for link in range(LINKS):
                if not (open_links >> link) & 1:
                    continue
                for rank in range(SLICES):
                    k = (link_turn[link] + rank) % SLICES
                    chosen = None
                    for entry in buffers[k][:looks]:
                        if (entry.pending >> link) & 1:
                            chosen = entry
                            break
                    if chosen is not None:
                        loaded.append((k, chosen, 1 << link))
                        link_turn[link] = (k + 1) % SLICES
                        break
        else:
            claimed = 0
            reserved = 0
            granted = [None] * SLICES
            for rank in range(SLICES):
                k = (turn + rank) % SLICES
                looks_here = window if kind == "whole" else 1
                for entry in buffers[k][:looks_here]:
                    if entry.pending & ~(open_links & ~claimed & ~reserved) == 0:
                        granted[k] = entry
                        claimed |= entry.pending
                        break
                if rank == 0 and granted[k] is None and buffers[k]:
                    reserved = buffers[k][0].pending
            for k, entry in enumerate(granted):
                if entry is not None:
                    loaded.append((k, entry, entry.pending))
            if buffers[turn] == [] or granted[turn] is not None:
                turn = (turn + 1) % SLICES

        # words on the links
        for link in range(LINKS):
            if (cancel_load >> link) & 1:
                _, target = cancel_queue[link].pop(0)
                cancel_turn[link] = False
                if counting:
                    words += 1
                    cancels += 1
                if target is not None and (target.pending >> link) & 1:
                    target.pending &= ~(1 << link)  # withdrawn
        for k, entry, links in loaded:
            for link in range(LINKS):
                if (links >> link) & 1:
                    cancel_turn[link] = True
                    if counting:
                        words += 1
            entry.pending &= ~links
            if entry.duplicate and entry.first_out is None:
                entry.first_out = links
                if rng.random() < cancel_rate:
                    if entry.pending:
                        other = entry.pending.bit_length() - 1
                    else:
                        other = max(entry.links)
                    arriving.setdefault(edge + cancel_delay, []).append((other, entry))

        # leaving the buffer
        for k in range(SLICES):
            if kind == "queues":
                kept = [entry for entry in buffers[k] if entry.pending]
                gone = len(buffers[k]) - len(kept)
                buffers[k] = kept
            elif split:
                # an entry leaves one edge after its last copy has left: the
                # head only, or with collapse the oldest such entry of the
                # first K
                gone = 0
                reach = window if collapse else 1
                for index, entry in enumerate(buffers[k][:reach]):
                    if entry.done:
                        buffers[k].pop(index)
                        gone = 1
                        break
                for entry in buffers[k][:reach]:
                    if entry.pending == 0:
                        entry.done = True
            else:
                before = len(buffers[k])
                buffers[k] = [entry for entry in buffers[k] if entry.pending]
                gone = before - len(buffers[k])
            if counting:
                decisions += gone
            if saturated:
                for _ in range(gone):
                    buffers[k].append(new_decision())
            else:
                released[k] += gone

    span = cycles - warm
    use = words * 1000 / (LINKS * span)
    per_slice = sum(accepted) * 1000 / (SLICES * span) if not saturated else decisions * 1000 / (SLICES * span)
    return use, per_slice, cancels, decisions


def run_case(kind, window, args, saturated):
    collapse = kind == "collapse"
    if collapse:
        kind = "split"
    use, per_slice, cancels, decisions = simulate(
        kind, window, args.cycles, args.duplicates, args.cancel_rate,
        args.cancel_delay, args.seed, saturated, collapse)
    c = cancels / decisions if decisions else 0.0
    bound = 1000 / (1 + args.duplicates + c)
    return use, per_slice, per_slice / bound


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--duplicates", type=float, default=0.335)
    parser.add_argument("--cancel-rate", type=float, default=0.99)
    parser.add_argument("--cancel-delay", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delays", type=int, nargs="*",
                        help="run release 2.0's organization at these cancel delays instead")
    args = parser.parse_args()

    if args.delays:
        print(f"{'cancel delay':12s} {'saturated':>9s} {'accepted':>9s} {'per slice':>9s} {'share':>6s}")
        for delay in args.delays:
            local = argparse.Namespace(**vars(args))
            local.cancel_delay = delay
            full, _, _ = run_case("collapse", 4, local, True)
            use, per_slice, share = run_case("collapse", 4, local, False)
            print(f"{delay:12d} {full:9.1f} {use:9.1f} {per_slice:9.1f} {share * 100:5.1f}%")
        return

    cases = [
        ("head, single copies only", "head", 1, 0.0),
        ("head (releases 1.0 and 1.1)", "head", 1, None),
        ("head, cancels yield", "yield", 1, None),
        ("whole, first 4 entries", "whole", 4, None),
        ("whole, first 8 entries", "whole", 8, None),
        ("split, head only", "split", 1, None),
        ("split, first 2 entries", "split", 2, None),
        ("split, first 3 entries", "split", 3, None),
        ("split, first 4 entries", "split", 4, None),
        ("split, first 6 entries", "split", 6, None),
        ("split, first 8 entries", "split", 8, None),
        ("collapse, first 2 entries", "collapse", 2, None),
        ("collapse, first 3 entries", "collapse", 3, None),
        ("collapse, first 4 entries", "collapse", 4, None),
        ("collapse, first 6 entries", "collapse", 6, None),
        ("collapse, all 12 entries", "collapse", 12, None),
        ("link queues", "queues", DEPTH, None),
    ]
    print(f"{'crossbar':32s} {'saturated':>9s} {'accepted':>9s} {'per slice':>9s} {'share':>6s}")
    for text, kind, window, duplicates in cases:
        local = argparse.Namespace(**vars(args))
        if duplicates is not None:
            local.duplicates = duplicates
        full, _, _ = run_case(kind, window, local, True)
        use, per_slice, share = run_case(kind, window, local, False)
        print(f"{text:32s} {full:9.1f} {use:9.1f} {per_slice:9.1f} {share * 100:5.1f}%")


if __name__ == "__main__":
    main()
