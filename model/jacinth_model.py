#!/usr/bin/env python3
# ============================================================================
# jacinth_model.py - reference model of Jacinth-MLS checked against a trace
# ============================================================================
"""Replays the port trace of a testbench run through a model of the block.

The testbench prints one TRACE line for each transfer at the ports (with
+trace). The model takes the inputs from it, predicts every decision, the
backlog, the crossbar's loads and the duplicate tracker's cancels, and
reports each difference from what the trace shows.

    jacinth_model.py RUN.log
"""

import argparse
import sys

# ---------------------------------------------------------------- constants
TIME_MAX = (1 << 20) - 1
FLOWS = 1024
TRACK_WIDTH = 52
COUNT_LAG = 64
POLICY_RESET = 0x0000000F
COST_RESET = 0x0800
BUFFER_DEPTH = 12
LOOKAHEAD_DEPTH = 4
LATENCY_LOAD = 10
RESTART_LAG = 6
BACKLOG_ALTERNATIVES = 256

SINGLE, DUP, CANCEL, DROP = 0, 1, 2, 3
COUNTERS = ("DROP_COUNT", "LATE_COUNT", "CANCEL_COUNT")


# ---------------------------------------------------------------- fields
def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def access_category(tid):
    return {1: 1, 2: 1, 4: 2, 5: 2, 6: 3, 7: 3}.get(tid & 7, 0)


def cost_update(cost, sample):
    return cost + ((sample - cost) >> 3)


def airtime(length, cost):
    return min(TIME_MAX, (length * cost) >> 8)


def predict(policy, length, costs, backlog, up, delays, tie_start):
    """Outcome as (kind, {link: airtime}) for one policy and one cost vector."""
    air = [airtime(length, costs[link]) for link in range(4)]
    predicted = [min(TIME_MAX, delays[link] * 32 + backlog[link] + air[link]) for link in range(4)]
    eligible = [link for link in range(4) if policy >> link & 1 and up[link]]
    if not eligible:
        return (DROP, {})

    def rank(link):
        return (predicted[link], (link - tie_start) % 4)

    best = min(eligible, key=rank)
    if not policy >> 4 & 1 or len(eligible) < 2:
        return (SINGLE, {best: air[best]})
    second = min((link for link in eligible if link != best), key=rank)
    return (DUP, {best: air[best], second: air[second]})


# ---------------------------------------------------------------- trace
class Trace:
    """Everything a run printed, sorted by edge."""

    def __init__(self, lines):
        self.descs = []
        self.feedback = []
        self.status = []
        self.loads = []
        self.edges = {}
        self.writes = []
        self.cost_writes = []
        self.counts = []
        self.resets = []
        self.sweeps = []
        self.windows = []
        self.fwd_depth = 32
        self.last_edge = 0
        self.figures = {}
        self.verdict = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "FIGURE" and len(words) == 3:
                self.figures[words[1]] = int(float(words[2]))
            elif words[0] == "BENCH":
                self.verdict = line.strip()
            elif words[0] == "TRACE":
                self.take(words[1:])

    def take(self, words):
        edge = int(words[0])
        kind = words[1]
        self.last_edge = max(self.last_edge, edge)
        if kind == "D":
            self.descs.append({"edge": edge, "slice": int(words[2]), "data": int(words[3], 16)})
        elif kind == "F":
            self.feedback.append((edge, int(words[2]), int(words[3], 16)))
        elif kind == "S":
            self.status.append((edge, int(words[2]), int(words[3], 16)))
        elif kind == "L":
            self.loads.append({"edge": edge, "link": int(words[2]), "word": int(words[3], 16)})
        elif kind == "E":
            self.edges[edge] = tuple(int(word, 16) for word in words[2:6])
        elif kind == "W":
            self.writes.append({"done": edge, "slice": int(words[2]), "flow": int(words[3]),
                                "addr": int(words[4]), "value": int(words[5], 16)})
        elif kind == "Y":
            self.writes.append({"done": edge, "slice": int(words[2]), "flow": int(words[3]),
                                "addr": int(words[4]), "value": None})
        elif kind == "I":
            self.cost_writes.append((edge, int(words[3], 16)))
        elif kind == "K":
            self.counts.append({"done": edge, "which": int(words[2]), "addr": int(words[3]),
                                "clear": words[4] == "1", "value": int(words[5])})
        elif kind == "R":
            self.resets.append((int(words[2]), edge))
        elif kind == "B":
            self.sweeps.append(edge)
        elif kind == "G":
            self.windows.append((int(words[2]), edge, int(words[3])))
        elif kind == "P":
            self.fwd_depth = int(words[2])
        elif kind == "END":
            self.last_edge = edge + 1

    def per_edge(self):
        """(ready, stop, valid, xfer) of every edge; unprinted edges repeat the last and move nothing."""
        table = []
        current = (0, 0, 0, 0)
        for edge in range(self.last_edge + 2):
            if edge in self.edges:
                current = self.edges[edge]
            else:
                current = current[:3] + (0,)
            table.append(current)
        return table


# ---------------------------------------------------------------- model
class Model:
    def __init__(self, trace):
        self.trace = trace
        self.differences = []
        self.edge_table = trace.per_edge()
        self.checks = 0
        self.latency = 0
        self.uncontended = 0
        self.accepted = [[0] * 4 for _ in trace.windows]
        self.misses = [[0] * 4 for _ in trace.windows]
        self.slots = [[0] * 4 for _ in trace.windows]
        self.throughput = [0 for _ in trace.windows]
        self.reset_state(0)

    def differ(self, text):
        self.differences.append(text)

    # ------------------------------------------------------------ state
    def reset_state(self, edge):
        self.backlogs = [((0, 0, 0, 0), ())]
        self.release = [[] for _ in range(4)]
        self.backlog_known = True
        self.epoch = edge
        self.up = [False] * 4
        self.delay = [[0] * 4 for _ in range(4)]
        self.init_cost = COST_RESET
        self.sweep(COST_RESET)
        self.expected = [[[] for _ in range(4)] for _ in range(4)]
        self.buffer = [[] for _ in range(4)]
        self.last = [3] * 4
        self.link_turn = ["cancel"] * 4
        self.events = [[] for _ in COUNTERS]
        self.cleared = [(edge, edge) for _ in COUNTERS]

    def sweep(self, cost):
        self.costs = [[cost] * 4 for _ in range(FLOWS)]
        self.pending = [[] for _ in range(FLOWS)]
        self.policy = [POLICY_RESET] * FLOWS
        self.base = [0] * FLOWS
        self.resolved = [0] * FLOWS
        self.last_dup = [False] * FLOWS
        self.restarts = {}
        self.window = [[] for _ in range(4)]

    # ------------------------------------------------------------ observed outcomes
    def attach_loads(self):
        by_handle = {}
        for index, desc in enumerate(self.trace.descs):
            desc.update(index=index, words=[], fate=None, drop_allowed=False, unseen=None, left=set(),
                        done=None, leave=None, released=None, withdrawn=None, withdrawn_edge=None,
                        partner_lost=False)
            by_handle[(desc["slice"], bits(desc["data"], 65, 34))] = index
        self.by_handle = by_handle
        self.dup_loads = {}
        for load in self.trace.loads:
            word = load["word"]
            kind = bits(word, 1, 0)
            load["xfer"] = next((edge for edge in range(load["edge"] + 1, len(self.edge_table))
                                 if self.edge_table[edge][3] >> load["link"] & 1), -1)
            if bits(word, 103, 92):
                self.differ(f"edge {load['edge']}: link {load['link']} word has reserved bits set")
            if kind == CANCEL:
                if bits(word, 3, 2) or bits(word, 91, 26):
                    self.differ(f"edge {load['edge']}: cancel on link {load['link']} carries copy fields")
                continue
            if kind == 3:
                self.differ(f"edge {load['edge']}: link {load['link']} word of kind 3")
                continue
            key = (bits(word, 13, 12), bits(word, 71, 40))
            if key not in by_handle:
                self.differ(f"edge {load['edge']}: copy on link {load['link']} names no descriptor")
                continue
            desc = self.trace.descs[by_handle[key]]
            data = desc["data"]
            if (bits(word, 11, 4), bits(word, 25, 14), bits(word, 39, 26)) != (bits(data, 7, 0), bits(data, 19, 8), bits(data, 33, 20)):
                self.differ(f"edge {load['edge']}: copy on link {load['link']} differs from its descriptor")
            if kind == SINGLE and bits(word, 3, 2):
                self.differ(f"edge {load['edge']}: single copy names a partner")
            desc["words"].append(load)
            if kind == DUP:
                self.dup_loads.setdefault((bits(word, 13, 4), bits(word, 25, 14), load["link"]), []).append(load["edge"])
        for desc in self.trace.descs:
            words = desc["words"]
            if len(words) > 2:
                self.differ(f"descriptor accepted at {desc['edge']} sent {len(words)} times")
            if len(words) == 2:
                first, second = words
                if bits(first["word"], 1, 0) != DUP or bits(second["word"], 1, 0) != DUP:
                    self.differ(f"descriptor accepted at {desc['edge']} has two copies that are not duplicates")
                if bits(first["word"], 3, 2) != second["link"] or bits(second["word"], 3, 2) != first["link"]:
                    self.differ(f"duplicate of descriptor accepted at {desc['edge']} names wrong partners")

    def outcome_of(self, desc):
        """Outcome as seen, with None as the airtime of a duplicate's copy that never left."""
        words = desc["words"]
        if not words:
            return (DROP, {})
        kind = bits(words[0]["word"], 1, 0)
        outcome = {load["link"]: bits(load["word"], 91, 72) for load in words}
        if kind == DUP and len(words) == 1:
            outcome[bits(words[0]["word"], 3, 2)] = desc["unseen"]
        return (kind, outcome)

    @staticmethod
    def matches(seen, allowed):
        if seen[0] != allowed[0] or set(seen[1]) != set(allowed[1]):
            return False
        return all(time is None or time == allowed[1][link] for link, time in seen[1].items())

    # ------------------------------------------------------------ decisions
    def check_decision(self, desc, inflight):
        slice_, data = desc["slice"], desc["data"]
        flow = slice_ * 256 + bits(data, 7, 0)
        length = bits(data, 33, 20)
        edge = desc["edge"]
        pending = self.pending[flow]
        while pending and pending[0][0] <= edge - 12:
            _, link, sample = pending.pop(0)
            self.costs[flow][link] = cost_update(self.costs[flow][link], sample)
        usable = sum(1 for update in pending if update[0] <= edge - 2)
        tie_start = (bits(data, 7, 0) + bits(data, 19, 8)) % 4
        policies = [self.policy[flow]]
        if inflight and inflight[0] == flow and inflight[1] != self.policy[flow]:
            policies.append(inflight[1])
        # Outcomes for every backlog that the unsent copies allow
        outcomes = []
        for backlog, _ in self.backlogs:
            allowed = []
            for policy in policies:
                category = access_category(bits(policy, 11, 8))
                delays = [self.delay[link][category] for link in range(4)]
                costs = list(self.costs[flow])
                for count in range(usable + 1):
                    if count:
                        _, link, sample = pending[count - 1]
                        costs[link] = cost_update(costs[link], sample)
                    allowed.append(predict(policy, length, costs, backlog, self.up, delays, tie_start))
            outcomes.append(allowed)
        allowed = [outcome for group in outcomes for outcome in group]
        seen = self.outcome_of(desc)
        desc["drop_allowed"] = any(kind == DROP for kind, _ in allowed)
        if seen[0] == DROP:
            desc["fate"] = "drop" if desc["drop_allowed"] else "lost"
            if desc["fate"] == "lost" and allowed[-1][0] != DROP:
                desc["lost_links"] = set(allowed[-1][1])
            return
        desc["fate"] = "sent"

        # A copy that never left adds each airtime that a matching outcome gives it
        unseen = [link for link, time in seen[1].items() if time is None]
        if unseen:
            desc["unseen_link"] = unseen[0]
            desc["unseen_options"] = sorted({outcome[1][unseen[0]] for outcome in allowed if self.matches(seen, outcome)})
        if not self.backlog_known:
            return
        self.checks += 1
        alive = [backlog for backlog, group in zip(self.backlogs, outcomes)
                 if any(self.matches(seen, outcome) for outcome in group)]
        if alive:
            self.backlogs = alive
        else:
            self.differ(f"edge {edge}: slice {slice_} flow {bits(data, 7, 0)} seq {bits(data, 19, 8)} "
                        f"decided {seen}, allowed {sorted(set(map(str, allowed)))[:6]}")

    # ------------------------------------------------------------ duplicate tracking
    # A duplicate whose flow's last decision was not a duplicate restarts the
    # flow's word. The bank writes it at d + 9, where an acknowledgment
    # transferred at d + 6 would have been read, so it takes effect ahead of
    # the feedback of edge d + RESTART_LAG.
    def decided(self, desc):
        flow = desc["slice"] * 256 + bits(desc["data"], 7, 0)
        duplicate = desc["fate"] == "sent" and self.outcome_of(desc)[0] == DUP
        if duplicate and not self.last_dup[flow]:
            self.restarts.setdefault(desc["edge"] + RESTART_LAG, []).append((flow, bits(desc["data"], 19, 8)))
        self.last_dup[flow] = duplicate

    def restart(self, edge):
        for flow, seq in self.restarts.pop(edge, []):
            self.base[flow] = (seq - (TRACK_WIDTH - 1)) % 4096
            self.resolved[flow] = 0

    # A failed copy moves the window ahead like an acknowledgment, but sets no
    # bit, queues no cancel and is not counted late.
    def track(self, edge, slice_, data):
        if not bits(data, 25, 25):
            return
        flow = slice_ * 256 + bits(data, 7, 0)
        seq = bits(data, 23, 12)
        offset = (seq - self.base[flow]) % 4096
        if not bits(data, 24, 24):
            if TRACK_WIDTH <= offset < 2048:
                self.resolved[flow] >>= offset - (TRACK_WIDTH - 1)
                self.base[flow] = (seq - (TRACK_WIDTH - 1)) % 4096
            return
        if offset < TRACK_WIDTH:
            if self.resolved[flow] >> offset & 1:
                return
            self.resolved[flow] |= 1 << offset
        elif offset < 2048:
            shift = offset - (TRACK_WIDTH - 1)
            self.resolved[flow] = (self.resolved[flow] >> shift) | 1 << (TRACK_WIDTH - 1)
            self.base[flow] = (seq - (TRACK_WIDTH - 1)) % 4096
        else:
            self.events[1].append(edge)
        self.expected[slice_][bits(data, 11, 10)].append((flow, seq, edge))

    # ------------------------------------------------------------ crossbar
    def links_of(self, desc):
        if not desc["words"]:
            return set(desc.get("lost_links", ()))
        return set(self.outcome_of(desc)[1])

    def arrived(self, slice_, edge):
        descs = self.trace.descs
        count = 0
        while count < len(self.buffer[slice_]) and descs[self.buffer[slice_][count]]["edge"] + LATENCY_LOAD <= edge:
            count += 1
        return count

    def leaving(self, slice_, edge):
        """Place of the entry that leaves the buffer at this edge, or None."""
        descs = self.trace.descs
        for place in range(min(LOOKAHEAD_DEPTH, self.arrived(slice_, edge))):
            desc = descs[self.buffer[slice_][place]]
            if not desc["left"] and desc["done"] < edge:
                return place
        return None

    def gone(self, desc, link, edge):
        desc["left"].discard(link)
        if not desc["left"]:
            desc["done"] = edge

    def crossbar(self, edge, loads):
        descs = self.trace.descs
        ready, stop, valid, xfer = self.edge_table[edge]
        stop_before = self.edge_table[edge - 1][1] if edge > 0 else 0
        free = [not (valid >> link & 1) or bool(xfer >> link & 1) for link in range(4)]

        # Look-ahead and candidates
        windows = []
        candidate = [[None] * 4 for _ in range(4)]
        leaving = []
        for slice_ in range(4):
            window = self.buffer[slice_][:min(LOOKAHEAD_DEPTH, self.arrived(slice_, edge))]
            windows.append(window)
            leaving.append(self.leaving(slice_, edge))
            for index in window:
                for link in descs[index]["left"]:
                    if candidate[slice_][link] is None:
                        candidate[slice_][link] = index
        asked = {link for link in range(4) if any(candidate[slice_][link] is not None for slice_ in range(4))}

        cancels = set()
        copies = {}
        for load in loads:
            link, word = load["link"], load["word"]
            if not free[link]:
                self.differ(f"edge {edge}: link {link} loaded while its word was held")
            if bits(word, 1, 0) == CANCEL:
                cancels.add(link)
                self.check_cancel(edge, link, word, stop_before, asked)
                self.withdraw(edge, link, word, windows)
            elif bits(word, 1, 0) in (SINGLE, DUP):
                key = (bits(word, 13, 12), bits(word, 71, 40))
                if key in self.by_handle:
                    copies[link] = self.by_handle[key]

        # Each open link takes the candidate of the first asking slice after the one it served last
        for link in range(4):
            expected = None
            if free[link] and link not in cancels and not stop_before >> link & 1:
                for step in range(1, 5):
                    expected = candidate[(self.last[link] + step) % 4][link]
                    if expected is not None:
                        break
            index = copies.get(link)
            if index != expected:
                seen = "nothing" if index is None else f"slice {descs[index]['slice']} accepted at {descs[index]['edge']}"
                want = "nothing" if expected is None else f"slice {descs[expected]['slice']} accepted at {descs[expected]['edge']}"
                self.differ(f"edge {edge}: link {link} loaded {seen}, crossbar order gives {want}")
            if index is None:
                continue
            desc = descs[index]
            if link not in desc["left"]:
                if desc["withdrawn"] == link:
                    self.differ(f"edge {edge}: copy of descriptor accepted at {desc['edge']} on link {link} after its cancel withdrew it")
                continue
            self.gone(desc, link, edge)
            self.last[link] = desc["slice"]
            self.link_turn[link] = "cancel"

        # Latency of entries loaded at once on all their links
        for slice_ in range(4):
            for index in windows[slice_]:
                desc = descs[index]
                if edge != desc["edge"] + LATENCY_LOAD or edge + 1 >= len(self.edge_table):
                    continue
                links = self.links_of(desc)
                if len(desc["words"]) != len(links) or any(load["edge"] != edge for load in desc["words"]):
                    continue
                if all(self.edge_table[edge + 1][0] >> link & 1 for link in links):
                    if min(load["xfer"] for load in desc["words"]) >= 0:
                        self.uncontended += 1
                        self.latency = max(self.latency, max(load["xfer"] for load in desc["words"]) - desc["edge"])

        # Finished decisions stop counting, one per slice and edge
        for slice_ in range(4):
            self.release[slice_] += [index for index in self.buffer[slice_]
                                     if not descs[index]["left"] and descs[index]["done"] == edge]
            if self.release[slice_]:
                descs[self.release[slice_].pop(0)]["released"] = edge

        # One finished entry per slice leaves
        for slice_ in range(4):
            if leaving[slice_] is not None:
                descs[self.buffer[slice_].pop(leaving[slice_])]["leave"] = edge

    def withdraw(self, edge, link, word, windows):
        flow, seq = bits(word, 13, 4), bits(word, 25, 14)
        slice_ = flow >> 8
        for index in windows[slice_]:
            desc = self.trace.descs[index]
            if link in desc["left"] and bits(desc["data"], 7, 0) == flow & 255 and bits(desc["data"], 19, 8) == seq:
                desc["withdrawn"] = link
                desc["withdrawn_edge"] = edge
                if any(load["link"] == link for load in desc["words"]):
                    self.differ(f"edge {edge}: cancel withdrew the copy of descriptor accepted at {desc['edge']} on link {link}, which was sent")
                self.gone(desc, link, edge)
                return

    def check_cancel(self, edge, link, word, stop_before, asked):
        flow, seq = bits(word, 13, 4), bits(word, 25, 14)
        slice_ = flow >> 8
        if self.link_turn[link] == "copy" and not stop_before >> link & 1 and link in asked:
            self.differ(f"edge {edge}: cancel loaded on link {link} while copies held the turn")
        queue = self.expected[slice_][link]
        if not queue:
            self.differ(f"edge {edge}: unexpected cancel for flow {flow} seq {seq} on link {link}")
        elif queue[0][:2] != (flow, seq):
            self.differ(f"edge {edge}: cancel for flow {flow} seq {seq} on link {link}, expected {queue[0][:2]}")
        elif queue[0][2] >= edge:
            self.differ(f"edge {edge}: cancel on link {link} ahead of its acknowledgment")
        else:
            queue.pop(0)
        copies = self.dup_loads.get((flow, seq, link), [])
        if copies and not any(copy < edge for copy in copies):
            self.differ(f"edge {edge}: cancel for flow {flow} seq {seq} reached link {link} ahead of its copy")
        self.events[2].append(edge)
        self.link_turn[link] = "copy"

    # ------------------------------------------------------------ counters
    def check_count(self, record):
        which = record["which"]
        if record["clear"]:
            self.cleared[which] = (record["addr"], record["done"])
            return
        start, end = self.cleared[which]
        low = sum(1 for edge in self.events[which] if end < edge <= record["addr"] - COUNT_LAG)
        high = sum(1 for edge in self.events[which] if start <= edge <= record["done"])
        self.checks += 1
        if not low <= record["value"] <= high:
            self.differ(f"edge {record['done']}: {COUNTERS[which]} read {record['value']}, expected {low} to {high}")

    # ------------------------------------------------------------ replay
    def run(self):
        trace = self.trace
        self.attach_loads()
        by_edge = {}
        for name, items, key in (("desc", trace.descs, lambda item: item["edge"]),
                                 ("fb", trace.feedback, lambda item: item[0]),
                                 ("st", trace.status, lambda item: item[0]),
                                 ("load", trace.loads, lambda item: item["edge"]),
                                 ("count", trace.counts, lambda item: item["done"])):
            for item in items:
                by_edge.setdefault((name, key(item)), []).append(item)
        writes = sorted(trace.writes, key=lambda item: item["done"])
        cost_writes = sorted(trace.cost_writes)
        reset_edges = {fall + 3 for fall, _ in trace.resets}
        sweeps = set(trace.sweeps)
        write_next = 0
        cost_next = 0
        for edge in range(trace.last_edge):
            if edge in reset_edges:
                for buffer in self.buffer:
                    for index in buffer:
                        if trace.descs[index]["left"]:
                            trace.descs[index]["partner_lost"] = True
                self.reset_state(edge)
            if edge in sweeps:
                if any(self.buffer) or any(queue for row in self.expected for queue in row):
                    self.differ(f"edge {edge}: decisions or cancels still owed when the ports reopen")
                self.sweep(self.init_cost)

            # Configuration
            while write_next < len(writes) and writes[write_next]["done"] <= edge:
                write = writes[write_next]
                if write["value"] is not None:
                    self.policy[write["slice"] * 256 + write["flow"]] = write["value"]
                write_next += 1
            inflight = None
            if write_next < len(writes) and writes[write_next]["addr"] < edge and writes[write_next]["value"] is not None:
                write = writes[write_next]
                inflight = (write["slice"] * 256 + write["flow"], write["value"])
            while cost_next < len(cost_writes) and cost_writes[cost_next][0] <= edge:
                self.init_cost = cost_writes[cost_next][1] & 0xFFFF
                cost_next += 1

            # Output registers, ahead of the backlog, which takes off the copies withdrawn at this edge
            self.crossbar(edge, by_edge.get(("load", edge), []))

            # Backlog: each alternative keeps the airtime it chose for an unsent copy until its withdrawal
            added = [0] * 4
            drained = [0] * 4
            extras = [((0, 0, 0, 0), ())]
            for desc in by_edge.get(("desc", edge - 6), []):
                if desc["edge"] < self.epoch:
                    continue
                if desc["fate"] == "sent":
                    for link, time in self.outcome_of(desc)[1].items():
                        added[link] += time or 0
                    if "unseen_link" in desc:
                        link = desc["unseen_link"]
                        extras = [(tuple(extra[other] + (time if other == link else 0) for other in range(4)),
                                   picks + ((desc["index"], time),))
                                  for extra, picks in extras for time in desc["unseen_options"] or [0]]
                elif desc["fate"] == "lost":
                    self.backlog_known = False
            for _, link, data in by_edge.get(("st", edge), []):
                drained[link] = bits(data, 18, 0)
            backlogs = []
            for backlog, kept in self.backlogs:
                for extra, picks in extras:
                    change = [added[link] + extra[link] - drained[link] for link in range(4)]
                    remaining = []
                    for index, time in kept + picks:
                        desc = trace.descs[index]
                        if desc["withdrawn_edge"] == edge:
                            change[desc["unseen_link"]] -= time
                        else:
                            remaining.append((index, time))
                    item = (tuple(min(TIME_MAX, max(0, backlog[link] + change[link])) for link in range(4)),
                            tuple(remaining))
                    if item not in backlogs:
                        backlogs.append(item)
            if len(backlogs) > BACKLOG_ALTERNATIVES and self.backlog_known:
                print(f"model-check: backlog unknown from edge {edge}, {len(backlogs)} alternatives")
                self.backlog_known = False
            self.backlogs = backlogs[:BACKLOG_ALTERNATIVES]

            # Link state
            for _, link, data in by_edge.get(("st", edge), []):
                self.up[link] = bool(bits(data, 47, 47))
                self.delay[link] = [bits(data, 25, 19), bits(data, 32, 26), bits(data, 39, 33), bits(data, 46, 40)]

            # Descriptors
            for desc in by_edge.get(("desc", edge), []):
                self.check_decision(desc, inflight)
                self.decided(desc)
                slice_ = desc["slice"]
                if desc["fate"] == "drop":
                    self.events[0].append(edge)
                if desc["fate"] == "sent" or desc.get("lost_links"):
                    held = sum(1 for index in self.buffer[slice_] if trace.descs[index]["released"] is None)
                    if held >= BUFFER_DEPTH:
                        self.differ(f"edge {edge}: slice {slice_} accepted with {held} decisions outstanding")
                    desc["left"] = self.links_of(desc)
                    self.buffer[slice_].append(desc["index"])
                for number, (start, end, _) in enumerate(trace.windows):
                    if start <= edge < end:
                        self.accepted[number][slice_] += 1

            # Feedback
            self.restart(edge)
            for _, slice_, data in by_edge.get(("fb", edge), []):
                flow = bits(data, 7, 0)
                self.pending[slice_ * 256 + flow].append((edge, bits(data, 9, 8), bits(data, 41, 26)))
                if flow in self.window[slice_]:
                    hit = True
                else:
                    hit = False
                    self.window[slice_].append(flow)
                    if len(self.window[slice_]) > trace.fwd_depth:
                        self.window[slice_].pop(0)
                for number, (start, end, _) in enumerate(trace.windows):
                    if not hit and start <= edge < end:
                        self.misses[number][slice_] += 1
                self.track(edge, slice_, data)

            for record in by_edge.get(("count", edge), []):
                self.check_count(record)

        self.finish()

    def finish(self):
        trace = self.trace
        for desc in trace.descs:
            lost = any(fall + 3 > desc["edge"] and (not desc["words"] or desc["words"][0]["edge"] >= fall + 3)
                       for fall, _ in trace.resets)
            if not desc["words"] and not desc["drop_allowed"] and not lost:
                self.differ(f"descriptor accepted at {desc['edge']} on slice {desc['slice']} never sent")
            if (len(desc["words"]) == 1 and bits(desc["words"][0]["word"], 1, 0) == DUP
                    and desc["withdrawn"] is None and not desc["partner_lost"]):
                self.differ(f"duplicate accepted at {desc['edge']} on slice {desc['slice']} sent one copy, none withdrawn")
        for slice_ in range(4):
            for link in range(4):
                if self.expected[slice_][link]:
                    self.differ(f"{len(self.expected[slice_][link])} cancels of slice {slice_} never reached link {link}")
        for fall, rise in trace.resets:
            first, last = fall + 3, rise + 255
            for name, items in (("descriptor", [item["edge"] for item in trace.descs]),
                                ("feedback", [item[0] for item in trace.feedback]),
                                ("status", [item[0] for item in trace.status])):
                for edge in items:
                    if first <= edge <= last:
                        self.differ(f"edge {edge}: {name} accepted while the core was in reset")
            for edge in range(first + 1, min(last + 1, len(self.edge_table))):
                if self.edge_table[edge][2]:
                    self.differ(f"edge {edge}: output valid while the core was in reset")
        for number, (start, end, _) in enumerate(trace.windows):
            for write in trace.writes:
                if start <= write["done"] < end:
                    self.slots[number][write["slice"]] += 1
            slots = sum((end - start) - 2 * self.misses[number][k] - self.slots[number][k] for k in range(4))
            self.throughput[number] = (1000 * sum(self.accepted[number])) // slots if slots > 0 else 0


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("log", help="testbench output with TRACE lines")
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        trace = Trace(handle)
    if not trace.descs and not trace.loads:
        print(f"model-check: {arguments.log} holds no trace")
        return 1
    model = Model(trace)
    model.run()

    # The bench's own figures must agree with the model's
    figure_windows = [number for number, window in enumerate(trace.windows) if window[2] == 0]
    throughput = model.throughput[figure_windows[-1]] if figure_windows else None
    if "throughput_permille" in trace.figures and trace.figures["throughput_permille"] != throughput:
        model.differ(f"throughput figure {trace.figures['throughput_permille']}, model {throughput}")
    if "latency_cycles" in trace.figures and trace.figures["latency_cycles"] != model.latency:
        model.differ(f"latency figure {trace.figures['latency_cycles']}, model {model.latency}")

    for text in model.differences[:40]:
        print(f"difference: {text}")
    print(f"model-check: {arguments.log}: {len(trace.descs)} descriptors, {len(trace.loads)} output words, "
          f"{model.checks} checks, {len(model.differences)} differences, window throughput {model.throughput}, "
          f"latency {model.latency}")
    return 1 if model.differences else 0


if __name__ == "__main__":
    sys.exit(main())
