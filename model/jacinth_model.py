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
FIFO_DEPTH = 12
LATENCY_LOAD = 10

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


def predict(policy, length, costs, backlog, up, delays):
    """Outcome as (kind, {link: airtime}) for one policy and one cost vector."""
    air = [airtime(length, costs[link]) for link in range(4)]
    predicted = [min(TIME_MAX, delays[link] * 32 + backlog[link] + air[link]) for link in range(4)]
    eligible = [link for link in range(4) if policy >> link & 1 and up[link]]
    if not eligible:
        return (DROP, {})
    best = min(eligible, key=lambda link: (predicted[link], link))
    if not policy >> 4 & 1 or len(eligible) < 2:
        return (SINGLE, {best: air[best]})
    second = min((link for link in eligible if link != best), key=lambda link: (predicted[link], link))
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
        self.backlog = [0] * 4
        self.backlog_known = True
        self.epoch = edge
        self.up = [False] * 4
        self.delay = [[0] * 4 for _ in range(4)]
        self.init_cost = COST_RESET
        self.sweep(COST_RESET)
        self.expected = [[[] for _ in range(4)] for _ in range(4)]
        self.fifo = [[] for _ in range(4)]
        self.turns = {0, 1, 2, 3}
        self.link_turn = [None] * 4
        self.events = [[] for _ in COUNTERS]
        self.cleared = [(edge, edge) for _ in COUNTERS]

    def sweep(self, cost):
        self.costs = [[cost] * 4 for _ in range(FLOWS)]
        self.pending = [[] for _ in range(FLOWS)]
        self.policy = [POLICY_RESET] * FLOWS
        self.base = [0] * FLOWS
        self.resolved = [0] * FLOWS
        self.window = [[] for _ in range(4)]

    # ------------------------------------------------------------ observed outcomes
    def attach_loads(self):
        by_handle = {}
        for index, desc in enumerate(self.trace.descs):
            desc.update(index=index, words=[], fate=None, drop_allowed=False)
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
                if first["edge"] != second["edge"]:
                    self.differ(f"duplicate of descriptor accepted at {desc['edge']} loaded at {first['edge']} and {second['edge']}")
                if bits(first["word"], 3, 2) != second["link"] or bits(second["word"], 3, 2) != first["link"]:
                    self.differ(f"duplicate of descriptor accepted at {desc['edge']} names wrong partners")
            if len(words) == 1 and bits(words[0]["word"], 1, 0) == DUP:
                self.differ(f"duplicate of descriptor accepted at {desc['edge']} has one copy")

    def outcome_of(self, desc):
        words = desc["words"]
        if not words:
            return (DROP, {})
        kind = bits(words[0]["word"], 1, 0)
        return (kind, {load["link"]: bits(load["word"], 91, 72) for load in words})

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
        policies = [self.policy[flow]]
        if inflight and inflight[0] == flow and inflight[1] != self.policy[flow]:
            policies.append(inflight[1])
        allowed = []
        for policy in policies:
            category = access_category(bits(policy, 11, 8))
            delays = [self.delay[link][category] for link in range(4)]
            costs = list(self.costs[flow])
            for count in range(usable + 1):
                if count:
                    _, link, sample = pending[count - 1]
                    costs[link] = cost_update(costs[link], sample)
                allowed.append(predict(policy, length, costs, self.backlog, self.up, delays))
        seen = self.outcome_of(desc)
        desc["drop_allowed"] = any(kind == DROP for kind, _ in allowed)
        if seen[0] == DROP:
            desc["fate"] = "drop" if desc["drop_allowed"] else "lost"
            return
        desc["fate"] = "sent"
        if not self.backlog_known:
            return
        self.checks += 1
        if seen not in allowed:
            self.differ(f"edge {edge}: slice {slice_} flow {bits(data, 7, 0)} seq {bits(data, 19, 8)} "
                        f"decided {seen}, allowed {sorted(set(map(str, allowed)))[:6]}")

    # ------------------------------------------------------------ duplicate tracking
    def track(self, edge, slice_, data):
        if not (bits(data, 24, 24) and bits(data, 25, 25)):
            return
        flow = slice_ * 256 + bits(data, 7, 0)
        seq = bits(data, 23, 12)
        offset = (seq - self.base[flow]) % 4096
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
    def crossbar(self, edge, loads):
        descs = self.trace.descs
        ready, stop, valid, xfer = self.edge_table[edge]
        stop_before = self.edge_table[edge - 1][1] if edge > 0 else 0
        free = [not (valid >> link & 1) or bool(xfer >> link & 1) for link in range(4)]
        heads = [None] * 4
        need = [set() for _ in range(4)]
        for slice_ in range(4):
            if self.fifo[slice_] and descs[self.fifo[slice_][0]]["edge"] + LATENCY_LOAD <= edge:
                heads[slice_] = self.fifo[slice_][0]
                need[slice_] = {load["link"] for load in descs[heads[slice_]]["words"]}
        asked = set().union(*need)
        cancels = set()
        copies = {}
        for load in loads:
            link, word = load["link"], load["word"]
            if not free[link]:
                self.differ(f"edge {edge}: link {link} loaded while its word was held")
            if bits(word, 1, 0) == CANCEL:
                cancels.add(link)
                self.check_cancel(edge, link, word, stop_before, asked)
            elif bits(word, 1, 0) in (SINGLE, DUP):
                key = (bits(word, 13, 12), bits(word, 71, 40))
                if key in self.by_handle:
                    copies[link] = self.by_handle[key]
        open_links = {link for link in range(4) if free[link] and link not in cancels and not stop_before >> link & 1}
        granted = set()
        for link, index in copies.items():
            slice_ = descs[index]["slice"]
            if heads[slice_] != index:
                self.differ(f"edge {edge}: copy of slice {slice_} accepted at {descs[index]['edge']} "
                             f"loaded on link {link} out of crossbar order")
                if index in self.fifo[slice_]:
                    self.fifo[slice_].remove(index)
                continue
            if stop_before >> link & 1:
                self.differ(f"edge {edge}: copy loaded on link {link} with out{link}_stop high at the edge before")
            granted.add(slice_)
        turns = set()
        always = {0, 1, 2, 3}
        for turn in self.turns:
            claimed, reserved, predicted = set(), set(), set()
            for step in range(4):
                slice_ = (turn + step) % 4
                if heads[slice_] is None:
                    continue
                links = need[slice_]
                if links <= open_links and not links & claimed and (step == 0 or not links & reserved):
                    predicted.add(slice_)
                    claimed |= links
                elif step == 0:
                    reserved = set(links)
            always &= predicted
            if predicted == granted:
                turns.add((turn + 1) % 4 if heads[turn] is None or turn in predicted else turn)
        if not turns:
            waiting = [(slice_, descs[heads[slice_]]["edge"]) for slice_ in range(4) if heads[slice_] is not None]
            self.differ(f"edge {edge}: crossbar loaded slices {sorted(granted)}, heads {waiting}, open {sorted(open_links)}")
            turns = {0, 1, 2, 3}
        self.turns = turns
        for slice_ in always:
            desc = descs[heads[slice_]]
            if edge == desc["edge"] + LATENCY_LOAD and edge + 1 < len(self.edge_table):
                if all(self.edge_table[edge + 1][0] >> load["link"] & 1 for load in desc["words"]):
                    done = max(load["xfer"] for load in desc["words"])
                    if min(load["xfer"] for load in desc["words"]) >= 0:
                        self.uncontended += 1
                        self.latency = max(self.latency, done - desc["edge"])
        for slice_ in granted:
            index = self.fifo[slice_].pop(0)
            for load in descs[index]["words"]:
                self.link_turn[load["link"]] = "cancel"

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
                for fifo in self.fifo:
                    for index in fifo:
                        trace.descs[index]["fate"] = "lost"
                self.reset_state(edge)
            if edge in sweeps:
                if any(self.fifo) or any(queue for row in self.expected for queue in row):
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

            # Backlog
            added = [0] * 4
            drained = [0] * 4
            for desc in by_edge.get(("desc", edge - 6), []):
                if desc["edge"] < self.epoch:
                    continue
                if desc["fate"] == "sent":
                    for link, time in self.outcome_of(desc)[1].items():
                        added[link] += time
                elif desc["fate"] == "lost":
                    self.backlog_known = False
            for _, link, data in by_edge.get(("st", edge), []):
                drained[link] = bits(data, 18, 0)
            self.backlog = [min(TIME_MAX, max(0, self.backlog[link] + added[link] - drained[link])) for link in range(4)]

            # Link state
            for _, link, data in by_edge.get(("st", edge), []):
                self.up[link] = bool(bits(data, 47, 47))
                self.delay[link] = [bits(data, 25, 19), bits(data, 32, 26), bits(data, 39, 33), bits(data, 46, 40)]

            # Descriptors
            for desc in by_edge.get(("desc", edge), []):
                self.check_decision(desc, inflight)
                slice_ = desc["slice"]
                if desc["fate"] == "drop":
                    self.events[0].append(edge)
                if desc["fate"] == "sent":
                    ahead = sum(1 for index in self.fifo[slice_] if trace.descs[index]["words"][0]["edge"] > edge)
                    if ahead >= FIFO_DEPTH:
                        self.differ(f"edge {edge}: slice {slice_} accepted with {ahead} decisions ahead of the FIFO's exit")
                    self.fifo[slice_].append(desc["index"])
                for number, (start, end, _) in enumerate(trace.windows):
                    if start <= edge < end:
                        self.accepted[number][slice_] += 1

            # Feedback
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

            self.crossbar(edge, by_edge.get(("load", edge), []))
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
