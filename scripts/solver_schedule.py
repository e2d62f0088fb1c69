#!/usr/bin/env python3
"""Static modulo-64 schedule of the two-context split solver; writes rtl/skr_solver_schedule.sv."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import skr_arith  # noqa: E402

# MACHINE
# Context 1 (the constant solve) samples the moments at local slot 0 and
# context 0 (the slope solve) at local slot OFFSET. Latencies count from the
# fetch cycle, in which an operand is selected into its operand register, to
# the first cycle in which the result register holds the result; a converter
# counts from the cycle its moment reaches it.
PERIOD = 64
OFFSET = 24
START = {1: 0, 0: OFFSET}
MAX_LATENCY = 48
MANTISSA = 17
WORD = MANTISSA + 9
UNITS = {"TP": ["T0", "T1", "T2"], "RECIP": ["R0"], "CONV": ["C0", "C1", "C2"]}
LATENCY = {"TP": 5, "RECIP": 5, "CONV": 2}
CHAINS = len(UNITS["CONV"])
SOURCES = UNITS["TP"] + UNITS["RECIP"] + UNITS["CONV"]
RUNS_ON = {"conv": ["CONV"], "tp": ["TP"], "recip": ["RECIP"]}
OUTPUT_CONTEXT = {"beta0": 1, "beta_x": 0, "beta_y": 0}
SLOPE_CONTEXT = 0

# MOMENT HOLD
# Converters read the accumulators of the moments unit in place. The next
# slot's first tap clears a stage-k accumulator at slot cycle 8 + k, and
# context 1 samples at slot cycle 4, so a stage-k moment can be converted at
# chain positions up to k + HOLD. Context 0 samples at slot cycle 28 and holds
# to position 20, so the shared positions follow context 1.
HOLD = 3
MOMENTS_RTL = ROOT / "rtl" / "skr_lane_moments.sv"


def unit_kind(unit):
    return next(kind for kind, names in UNITS.items() if unit in names)


def fail(message):
    print(f"solver-schedule: FAIL {message}")
    sys.exit(1)


# A stage-k accumulator is cleared by the first-tap flag of its stage, first
# for stage 1 and first<k-1>[...] after it.
def moment_stages(path=MOMENTS_RTL):
    """("M" or "N", index) -> stage of its accumulator in the moments unit."""
    if not path.is_file():
        fail(f"no moments unit {path}")
    clears = re.compile(r"^\s*(\w+)\s*<=\s*\d+'\(base\(40'\((\w+)\),\s*first(\d?)(?:\[\d+\])?\)", re.MULTILINE)
    found = {}
    for name, again, flag in clears.findall(path.read_text()):
        if name != again:
            fail(f"{path.name}: {name} is cleared from {again}")
        found[name] = int(flag) + 1 if flag else 1
    stages = {}
    for origin, names in (("M", skr_arith.MOMENTS), ("N", skr_arith.RHS_MOMENTS)):
        for index, (p, q) in enumerate(names):
            name = f"{origin.lower()}{p}{q}"
            if name not in found:
                fail(f"{path.name} has no accumulator {name}")
            stages[(origin, index)] = found[name]
    return stages


def hold_limits(ops, hold):
    stages = moment_stages()
    return {name: stages[o.flags["source"]] + hold for name, o in ops.items() if o.kind == "conv"}


# DATAFLOW OF THE SPLIT SOLVES
# The same operations and names as the split candidate of the reference model
# records them (skr_solver_candidates.build_graph("split:16:constant:fused")).
def build_graph():
    ops = {}

    def op(name, kind, inputs, **extra):
        assert name not in ops, name
        ops[name] = dict(kind=kind, inputs=list(inputs), acc=None, **extra)
        return name

    a = [[None] * 6 for _ in range(6)]
    rhs = [None] * 6
    for i, (pi, qi) in enumerate(skr_arith.BASIS):
        for j in range(i + 1):
            pj, qj = skr_arith.BASIS[j]
            moment = (pi + pj, qi + qj)
            diagonal = i == j and i < 5
            name = f"m{moment[0]}{moment[1]}{'d' if diagonal else ''}"
            if name not in ops:
                op(name, "conv", [], source=("M", skr_arith.MOMENTS.index(moment)), diagonal=diagonal)
            a[i][j] = name
        rhs[i] = op(f"n{pi}{qi}", "conv", [], source=("N", skr_arith.RHS_MOMENTS.index((pi, qi))),
                    diagonal=False)
    floor = op(f"k{skr_arith.PIVOT_FLOOR}", "const", [], value=skr_arith.PIVOT_FLOOR)

    def eliminate(a, rhs, k, prefix):
        pivot = op(f"{prefix}p{k}", "floor", [a[k][k], floor])
        unit = op(f"{prefix}u{k}", "mantissa", [pivot])
        column = {i: op(f"{prefix}c{i}{k}", "unscale", [a[i][k], pivot]) for i in range(k + 1, 6)}
        for i in range(k + 1, 6):
            for j in range(k + 1, i + 1):
                a[i][j] = op(f"{prefix}a{i}{j}_{k + 1}", "dpd", [unit, a[i][j], column[i], a[j][k]])
            rhs[i] = op(f"{prefix}r{i}_{k + 1}", "dpd", [unit, rhs[i], column[i], rhs[k]])

    constant = [row[:] for row in a]
    constant_rhs = rhs[:]
    for k in range(5):
        eliminate(constant, constant_rhs, k, "k")
    last = op("kp5", "floor", [constant[5][5], floor])
    reciprocal = op("krec5", "recip", [last])
    op("x5", "mul", [constant_rhs[5], reciprocal], output="beta0")

    order = [0, 1, 2, 5, 3, 4]
    slope = [[a[max(order[i], order[j])][min(order[i], order[j])] for j in range(6)] for i in range(6)]
    slope_rhs = [rhs[o] for o in order]
    for k in range(4):
        eliminate(slope, slope_rhs, k, "s")
    txx = op("sp4", "floor", [slope[4][4], floor])
    txy, tyy = slope[5][4], slope[5][5]
    dx, dy = slope_rhs[4], slope_rhs[5]
    det = op("det", "dpd", [txx, tyy, txy, txy])
    limit = op("det_limit", "pow2", [txx], shift=8)
    det = op("det_floored", "floor", [det, limit])
    reciprocal = op("rdet", "recip", [det])
    op("x3", "mul", [op("nx", "dpd", [tyy, dx, txy, dy]), reciprocal], output="beta_x")
    op("x4", "mul", [op("ny", "dpd", [txx, dy, txy, dx]), reciprocal], output="beta_y")

    needed = set()
    stack = [n for n, o in ops.items() if "output" in o]
    while stack:
        name = stack.pop()
        if name not in needed:
            needed.add(name)
            stack.extend(ops[name]["inputs"])
    return {name: o for name, o in ops.items() if name in needed}


# MACHINE OPERATIONS
# Floors, pivot mantissas, unscaling and the determinant limit cost no
# operation of their own. A pivot is floored in the output stage of the unit
# that forms it (converter or two-product unit), and its mantissa and exponent
# are taken apart inside the two-product unit in its scaled mode. The floor of
# the last constant pivot and the determinant's floor at 256 t_xx are applied in
# the reciprocal's first stage.
class MachineOp:
    def __init__(self, name, kind, operands, **flags):
        self.name = name
        self.kind = kind                  # conv, tp, recip
        self.operands = operands          # role -> value
        self.flags = flags

    @property
    def inputs(self):
        return list(dict.fromkeys(self.operands.values()))


def machine_ops(graph):
    consumers = defaultdict(list)
    for name, o in graph.items():
        for i in o["inputs"]:
            consumers[i].append(name)

    # A floored value must have no unfloored use, since it is floored where it is formed.
    def only_floored(name):
        for consumer in consumers[name]:
            o = graph[consumer]
            assert o["kind"] == "floor" and o["inputs"][1] == graph_floor, f"{name} feeds {consumer} unfloored"

    graph_floor = f"k{skr_arith.PIVOT_FLOOR}"

    floored_out = set()
    ops = {}

    def value(name):
        o = graph[name]
        if o["kind"] == "floor":
            source = o["inputs"][0]
            only_floored(source)
            floored_out.add(source)
            return source
        assert o["kind"] in ("conv", "dpd", "mul", "recip"), name
        return name

    for name, o in graph.items():
        kind = o["kind"]
        if kind == "conv":
            ops[name] = MachineOp(name, "conv", {}, source=o["source"], diagonal=o["diagonal"])
        elif kind == "dpd":
            a, b, c, d = o["inputs"]
            if graph[a]["kind"] == "mantissa":
                pivot = graph[a]["inputs"][0]
                assert graph[c]["kind"] == "unscale" and graph[c]["inputs"][1] == pivot, name
                operands = dict(a=value(pivot), b=value(b), c=value(graph[c]["inputs"][0]), d=value(d))
                ops[name] = MachineOp(name, "tp", operands, scaled=True)
            else:
                operands = dict(a=value(a), b=value(b), c=value(c), d=value(d))
                ops[name] = MachineOp(name, "tp", operands, scaled=False)
        elif kind == "mul":
            x, y = o["inputs"]
            ops[name] = MachineOp(name, "tp", dict(a=value(x), b=value(y)), scaled=False)
        elif kind == "recip":
            (x,) = o["inputs"]
            floor = graph[x]
            assert floor["kind"] == "floor", name
            source, limit = floor["inputs"]
            assert graph[x]["kind"] == "floor" and consumers[source] == [x], name
            if graph[limit]["kind"] == "const":
                assert graph[limit]["value"] == skr_arith.PIVOT_FLOOR
                ops[name] = MachineOp(name, "recip", dict(x=source), det=False)
            else:
                assert graph[limit]["kind"] == "pow2" and graph[limit]["shift"] == 8, name
                ops[name] = MachineOp(name, "recip", dict(x=source, l=value(graph[limit]["inputs"][0])), det=True)
        else:
            assert kind in ("floor", "mantissa", "unscale", "pow2", "const"), name
        if "output" in o:
            ops[name].flags["output"] = o["output"]
    for name in ops:
        ops[name].flags["floor"] = name in floored_out
    for name, o in ops.items():
        if o.kind == "recip":
            assert not o.flags["floor"]
    return ops


def context_ops(ops):
    wanted = {}
    for c in (0, 1):
        finals = [n for n, o in ops.items() if OUTPUT_CONTEXT.get(o.flags.get("output")) == c]
        seen = set()
        stack = list(finals)
        while stack:
            name = stack.pop()
            if name not in seen:
                seen.add(name)
                stack.extend(ops[name].inputs)
        wanted[c] = seen
    return wanted


def consumer_map(ops):
    consumers = defaultdict(list)
    for name, o in ops.items():
        for i in o.inputs:
            consumers[i].append(name)
    return consumers


# LATEST STARTS
# Also used by scripts/solver_chains.py on its own graphs, whose operations are
# dicts with kind, inputs and acc.
def latest_starts(ops, target):
    consumers = defaultdict(list)
    for name, o in ops.items():
        inputs = o["inputs"] if isinstance(o, dict) else o.inputs
        acc = o.get("acc") if isinstance(o, dict) else None
        for i in inputs:
            consumers[i].append((name, 0))
        if acc:
            consumers[acc].append((name, 1))
    late = {}

    def kind_of(name):
        o = ops[name]
        return o["kind"] if isinstance(o, dict) else o.kind

    def visit(name):
        if name in late:
            return late[name]
        lat = LATENCY[RUNS_ON[kind_of(name)][0]]
        if not consumers[name]:
            value = target - lat
        else:
            value = min(visit(c) + slack - lat for c, slack in consumers[name])
        late[name] = value
        return value

    for name in ops:
        visit(name)
    return late


# LIST SCHEDULE
# Both contexts share one modulo-64 table of unit slots. Conversions take the
# same chain positions in both contexts, one a converter at each position. The other operations
# are placed cycle by cycle in the order of a priority, and the priorities and
# the conversion order are improved by annealing.
class Scheduler:
    def __init__(self, ops, seed, limits):
        self.ops = ops
        self.limits = limits
        self.wanted = context_ops(ops)
        self.consumers = consumer_map(ops)
        self.rng = random.Random(seed)
        self.finals = {c: [n for n, o in ops.items() if OUTPUT_CONTEXT.get(o.flags.get("output")) == c]
                       for c in (0, 1)}
        late = latest_starts(ops, 60)
        self.conversions = sorted((n for n, o in ops.items() if o.kind == "conv"),
                                  key=lambda n: (late[n] + self.rng.random(), n))
        if not self.held(self.conversions):
            self.conversions.sort(key=limits.__getitem__)
        assert self.held(self.conversions), "no conversion order keeps every moment within its hold"
        self.priority = {(c, n): late[n] + START[c] + self.rng.random()
                         for c in (0, 1) for n in sorted(self.wanted[c]) if ops[n].kind != "conv"}

    def held(self, conversions):
        return all(index // CHAINS <= self.limits[name] for index, name in enumerate(conversions))

    def decode(self, conversions=None, priority=None):
        conversions = conversions or self.conversions
        priority = priority or self.priority
        ops = self.ops
        issue = {}
        ready = {}
        for index, name in enumerate(conversions):
            for c in (0, 1):
                if name in self.wanted[c]:
                    issue[(c, name)] = START[c] + index // CHAINS
                    ready[(c, name)] = issue[(c, name)] + LATENCY["CONV"]
        busy = {kind: [0] * PERIOD for kind in ("TP", "RECIP")}
        waiting = {}
        events = defaultdict(list)
        for c in (0, 1):
            for name in sorted(self.wanted[c]):
                if ops[name].kind == "conv":
                    continue
                missing = 0
                earliest = START[c]
                for i in ops[name].inputs:
                    if (c, i) in ready:
                        earliest = max(earliest, ready[(c, i)])
                    else:
                        missing += 1
                waiting[(c, name)] = [missing, earliest]
                if not missing:
                    events[earliest].append((c, name))
        left = len(waiting)
        available = []
        t = 0
        while left:
            if t > 3 * PERIOD:
                return None
            available.extend(events.pop(t, []))
            if available:
                available.sort(key=priority.__getitem__)
                kept = []
                for key in available:
                    kind = RUNS_ON[ops[key[1]].kind][0]
                    if busy[kind][t % PERIOD] < len(UNITS[kind]):
                        busy[kind][t % PERIOD] += 1
                        issue[key] = t
                        ready[key] = t + LATENCY[kind]
                        left -= 1
                        for consumer in self.consumers[key[1]]:
                            w = waiting.get((key[0], consumer))
                            if w is None:
                                continue
                            w[0] -= 1
                            w[1] = max(w[1], ready[key])
                            if not w[0]:
                                events[max(w[1], t + 1)].append((key[0], consumer))
                    else:
                        kept.append(key)
                available = kept
            t += 1
        latency = max(ready[(c, f)] - START[c] for c in (0, 1) for f in self.finals[c]) + 1
        spread = sum(ready[(c, f)] - START[c] for c in (0, 1) for f in self.finals[c])
        return latency, spread, issue, ready

    def anneal(self, steps):
        current = self.decode()
        score = current[0] * 16 + current[1]
        best = (score, list(self.conversions), dict(self.priority))
        keys = list(self.priority)
        for step in range(steps):
            temperature = 2.0 * (1.0 - step / steps) + 0.05
            conversions = self.conversions
            priority = self.priority
            if self.rng.random() < 0.15:
                i = self.rng.randrange(len(conversions))
                j = self.rng.randrange(len(conversions))
                conversions = list(conversions)
                conversions[i], conversions[j] = conversions[j], conversions[i]
                if not self.held(conversions):
                    continue
            else:
                key = self.rng.choice(keys)
                priority = dict(priority)
                priority[key] += self.rng.gauss(0.0, 3.0)
            trial = self.decode(conversions, priority)
            if trial is None:
                continue
            new = trial[0] * 16 + trial[1]
            if new <= score or self.rng.random() < math.exp((score - new) / temperature):
                self.conversions = conversions
                self.priority = priority
                score = new
                if score < best[0]:
                    best = (score, list(conversions), dict(priority))
        self.conversions, self.priority = best[1], best[2]
        return self.decode()


# STORAGE AND UNIT ASSIGNMENT
# Every unit result is registered in the unit. A value is read from its
# result register in the cycle it appears, and it is written into a store
# register in that cycle if any read comes later. The store register then
# holds it from the next cycle to its last fetch. Each operand port of a unit
# has a one-hot fetch multiplexer over the result and store registers it ever
# reads, so the annealing below keeps these read legs few.
class Allocation:
    def __init__(self, ops, wanted, conversions, issue, ready, seed):
        self.ops = ops
        self.rng = random.Random(seed)
        self.issue = issue
        self.ready = ready
        self.unit = {}
        self.swap_ab = defaultdict(bool)
        self.swap_cd = defaultdict(bool)
        for index, name in enumerate(conversions):
            for c in (0, 1):
                if name in wanted[c]:
                    self.unit[(c, name)] = UNITS["CONV"][index % CHAINS]
        by_slot = defaultdict(list)
        for key, t in sorted(issue.items(), key=lambda x: (x[1], x[0])):
            kind = RUNS_ON[ops[key[1]].kind][0]
            if kind == "CONV":
                continue
            by_slot[(kind, t % PERIOD)].append(key)
        for (kind, slot), keys in by_slot.items():
            for key, unit in zip(keys, UNITS[kind]):
                self.unit[key] = unit
        self.by_slot = by_slot

        # reads as (value, op, role, fetch cycle)
        self.reads = []
        for key, t in issue.items():
            o = ops[key[1]]
            for role, v in o.operands.items():
                self.reads.append(((key[0], v), key, role, t))
        self.reads_of = defaultdict(list)
        self.reads_by_op = defaultdict(list)
        for index, (value, key, role, t) in enumerate(self.reads):
            self.reads_of[value].append(index)
            self.reads_by_op[key].append(index)
        self.stored = {}
        for value, indices in self.reads_of.items():
            last = max(self.reads[i][3] for i in indices)
            assert min(self.reads[i][3] for i in indices) >= ready[value], value
            if last > ready[value]:
                assert last - ready[value] < PERIOD, value
                self.stored[value] = (ready[value] + 1, last)
        self.register = {}
        self.occupied = []
        order = sorted(self.stored, key=lambda v: (self.stored[v][0] % PERIOD, -self.span(v), v))
        for value in order:
            for reg in range(len(self.occupied) + 1):
                if reg == len(self.occupied):
                    self.occupied.append({})
                if self.fits(value, reg):
                    self.put(value, reg)
                    break
        self.registers = len(self.occupied)
        self.rebuild()

    def span(self, value):
        first, last = self.stored[value]
        return last - first + 1

    def slots(self, value):
        first, last = self.stored[value]
        return [s % PERIOD for s in range(first, last + 1)]

    def fits(self, value, reg):
        occupied = self.occupied[reg]
        return all(occupied.get(s, value) == value for s in self.slots(value))

    def put(self, value, reg):
        self.register[value] = reg
        for s in self.slots(value):
            self.occupied[reg][s] = value

    def take(self, value):
        reg = self.register.pop(value)
        for s in self.slots(value):
            del self.occupied[reg][s]
        return reg

    def producer(self, value):
        return self.unit[value]

    def port(self, index):
        value, key, role, t = self.reads[index]
        if role in "ab" and self.swap_ab[key]:
            role = "b" if role == "a" else "a"
        elif role in "cd" and self.swap_cd[key]:
            role = "d" if role == "c" else "c"
        return self.unit[key] + role

    def source(self, index):
        value, key, role, t = self.reads[index]
        if t == self.ready[value]:
            return "result", self.producer(value)
        return "store", self.register[value]

    def leg(self, index):
        return self.port(index), self.source(index)

    def rebuild(self):
        self.leg_count = defaultdict(int)
        self.write_count = defaultdict(int)
        for index in range(len(self.reads)):
            self.leg_count[self.leg(index)] += 1
        for value, reg in self.register.items():
            self.write_count[(reg, self.producer(value))] += 1

    def cost(self):
        return len(self.leg_count) + len(self.write_count)

    def _remove(self, indices, values):
        for index in indices:
            leg = self.leg(index)
            self.leg_count[leg] -= 1
            if not self.leg_count[leg]:
                del self.leg_count[leg]
        for value in values:
            if value in self.register:
                write = (self.register[value], self.producer(value))
                self.write_count[write] -= 1
                if not self.write_count[write]:
                    del self.write_count[write]

    def _add(self, indices, values):
        for index in indices:
            self.leg_count[self.leg(index)] += 1
        for value in values:
            if value in self.register:
                self.write_count[(self.register[value], self.producer(value))] += 1

    def affected(self, keys):
        indices = set()
        values = set()
        for key in keys:
            indices.update(self.reads_by_op[key])
            indices.update(self.reads_of.get(key, []))
            values.add(key)
        return indices, values

    def improve(self, steps):
        current = self.cost()
        stored = sorted(self.stored)
        slots = sorted(k for k in self.by_slot if k[0] == "TP")
        swappable = sorted(k for k, t in self.issue.items()
                           if self.ops[k[1]].kind == "tp" and not self.ops[k[1]].flags["scaled"])
        conversion_slots = defaultdict(list)
        for key in self.issue:
            if self.ops[key[1]].kind == "conv":
                conversion_slots[self.issue[key] - START[key[0]]].append(key)
        for step in range(steps):
            temperature = 2.0 * (1.0 - step / steps) + 0.02
            move = self.rng.random()
            if move < 0.5:
                value = self.rng.choice(stored)
                reg = self.rng.randrange(self.registers)
                old = self.register[value]
                if reg == old:
                    continue
                indices, values = set(self.reads_of[value]), {value}
                self._remove(indices, values)
                self.take(value)
                if not self.fits(value, reg):
                    self.put(value, old)
                    self._add(indices, values)
                    continue
                self.put(value, reg)
                self._add(indices, values)

                def undo(value=value, old=old, indices=indices, values=values):
                    self._remove(indices, values)
                    self.take(value)
                    self.put(value, old)
                    self._add(indices, values)
            elif move < 0.8:
                kind, slot = self.rng.choice(slots)
                keys = self.by_slot[(kind, slot)]
                units = UNITS[kind]
                first, second = self.rng.sample(units, 2)
                moved = [k for k in keys if self.unit[k] in (first, second)]
                if not moved:
                    continue
                indices, values = self.affected(moved)
                self._remove(indices, values)
                for k in moved:
                    self.unit[k] = second if self.unit[k] == first else first
                self._add(indices, values)

                def undo(moved=moved, first=first, second=second, indices=indices, values=values):
                    self._remove(indices, values)
                    for k in moved:
                        self.unit[k] = second if self.unit[k] == first else first
                    self._add(indices, values)
            elif move < 0.9:
                key = self.rng.choice(swappable)
                table = self.swap_ab if self.rng.random() < 0.5 or "c" not in self.ops[key[1]].operands \
                    else self.swap_cd
                indices = set(self.reads_by_op[key])
                self._remove(indices, ())
                table[key] = not table[key]
                self._add(indices, ())

                def undo(key=key, table=table, indices=indices):
                    self._remove(indices, ())
                    table[key] = not table[key]
                    self._add(indices, ())
            else:
                position = self.rng.choice(sorted(conversion_slots))
                first, second = self.rng.sample(UNITS["CONV"], 2)
                names = {k[1] for k in conversion_slots[position]}
                moved = [k for k in self.issue if self.ops[k[1]].kind == "conv" and k[1] in names
                         and self.unit[k] in (first, second)]
                if not moved:
                    continue
                indices, values = self.affected(moved)
                self._remove(indices, values)
                for k in moved:
                    self.unit[k] = second if self.unit[k] == first else first
                self._add(indices, values)

                def undo(moved=moved, first=first, second=second, indices=indices, values=values):
                    self._remove(indices, values)
                    for k in moved:
                        self.unit[k] = second if self.unit[k] == first else first
                    self._add(indices, values)
            new = self.cost()
            if new <= current or self.rng.random() < math.exp((current - new) / temperature):
                current = new
            else:
                undo()
        self.rebuild()
        return self.cost()

    def conversion_place(self):
        """Conversion name -> (chain, position), the same in both contexts."""
        place = {}
        for key, t in self.issue.items():
            if self.ops[key[1]].kind == "conv":
                entry = (int(self.unit[key][1:]), t - START[key[0]])
                assert place.setdefault(key[1], entry) == entry, key
        return place


# CHECKS
def check_schedule(ops, wanted, issue, ready, allocation, latency):
    use = {}
    for key, t in issue.items():
        c, name = key
        o = ops[name]
        unit = allocation.unit[key]
        assert unit_kind(unit) == RUNS_ON[o.kind][0], ("unit kind", key, unit)
        slot = (unit, t % PERIOD)
        assert slot not in use, ("unit clash", slot, use[slot], key)
        use[slot] = key
        assert ready[key] == t + LATENCY[unit_kind(unit)], ("latency", key)
        assert t >= START[c], ("before sampling", key)
        for v in o.inputs:
            assert ready[(c, v)] <= t, ("operand not ready", key, v)
        assert ready[key] - START[c] + 1 <= latency, ("late", key)
    for c in (0, 1):
        for name in wanted[c]:
            assert (c, name) in issue, ("unscheduled", c, name)
    assert latency + 1 <= MAX_LATENCY, f"latency {latency} leaves no cycle for done within {MAX_LATENCY}"
    # the positions of one context must end before the other context's start restarts them
    positions = max(t - START[c] for (c, n), t in issue.items() if ops[n].kind == "conv") + 1
    assert positions <= OFFSET and positions <= PERIOD - OFFSET, ("position overlap", positions)


def check_hold(ops, issue):
    """Every conversion reads its accumulator before the next pass changes it."""
    limits = hold_limits(ops, HOLD)
    late = []
    for (c, name), t in sorted(issue.items()):
        if ops[name].kind == "conv" and t - START[c] > limits[name]:
            late.append(f"{name} of context {c} at position {t - START[c]}, held to {limits[name]}")
    if late:
        fail("conversions after their accumulator changes: " + "; ".join(late))


def check_lifetimes(ops, issue, ready, allocation):
    """Replays three periods of both contexts register by register."""
    holder = {}
    result = {}
    for repeat in range(3):
        base = repeat * PERIOD
        events = defaultdict(list)
        for value, reg in allocation.register.items():
            events[base + ready[value]].append(("write", reg, value))
        for key, t in issue.items():
            unit = allocation.unit[key]
            events[base + ready[key]].append(("result", unit, key))
        for index, (value, key, role, t) in enumerate(allocation.reads):
            events[base + t].append(("read", index, value))
        for cycle in sorted(events):
            for kind, where, what in events[cycle]:
                if kind == "result":
                    assert result.get((where, cycle)) in (None, what), ("result clash", where, cycle)
                    result[(where, cycle)] = what
            for kind, where, what in events[cycle]:
                if kind == "read":
                    origin, place = allocation.source(where)
                    if origin == "result":
                        assert result.get((place, cycle)) == what, ("result register", what, cycle)
                    else:
                        assert holder.get(place) == what, ("store register", place, what, cycle, holder.get(place))
            for kind, where, what in events[cycle]:
                if kind == "write":
                    assert result.get((allocation.producer(what), cycle)) == what
                    holder[where] = what
    # a store register keeps its value from the write to its last read
    for value, (first, last) in allocation.stored.items():
        reg = allocation.register[value]
        for other, other_reg in allocation.register.items():
            if other != value and other_reg == reg:
                span = {s % PERIOD for s in range(first, last + 1)}
                other_first, other_last = allocation.stored[other]
                assert not span & {s % PERIOD for s in range(other_first, other_last + 1)}, (value, other)


def slope_floors(ops, issue, ready, allocation):
    """(unit, slot) of every floor of the slope solve, with a check that the guard holds them."""
    guards = []
    for (c, name), t in issue.items():
        o = ops[name]
        if c == SLOPE_CONTEXT and (o.flags.get("floor") or (o.kind == "recip" and o.flags["det"])):
            guards.append((allocation.unit[(c, name)], ready[(c, name)]))
    written = min(ready[(c, n)] for (c, n) in issue if c == SLOPE_CONTEXT and ops[n].flags.get("output"))
    start = START[SLOPE_CONTEXT]
    assert guards and all(start < slot < written for _, slot in guards), ("slope guard", guards, written)
    assert max(ready[(c, n)] for (c, n) in issue if c == SLOPE_CONTEXT) - PERIOD < start, "slope guard cleared late"
    return sorted(guards)


def check_solver_constants(constants):
    text = (ROOT / "rtl" / "skr_solver.sv").read_text()
    for name, value in constants.items():
        found = re.search(rf"localparam int {name} = (\d+);", text)
        assert found, f"skr_solver.sv has no localparam {name}"
        assert int(found.group(1)) == value, f"skr_solver.sv must set {name} = {value}, not {found.group(1)}"


# SYSTEMVERILOG
class Rom:
    """Registered schedule outputs, one column each, looked up a cycle ahead."""

    def __init__(self):
        self.columns = {}

    def set(self, name, slot):
        self.columns.setdefault(name, set()).add(slot % PERIOD)


def emit(ops, issue, ready, allocation, latency, path, command):
    rom = Rom()
    place = allocation.conversion_place()
    positions = max(p for _, p in place.values()) + 1
    registers = allocation.registers

    def source_name(source):
        origin, where = source
        if origin == "result":
            return f"result[{SOURCES.index(where)}]"
        return f"store[{where}]"

    def leg_signal(port, source):
        origin, where = source
        tag = where.lower() if origin == "result" else f"s{where}"
        return f"{port.lower()}_{tag}_select"

    # fetch legs
    legs = defaultdict(list)
    for (port, source) in sorted(allocation.leg_count, key=lambda x: (x[0], x[1][0], str(x[1][1]))):
        legs[port].append(source)
    for index, (value, key, role, t) in enumerate(allocation.reads):
        port, source = allocation.leg(index)
        rom.set(leg_signal(port, source), t)

    # unit controls, registered with the operands
    controls = defaultdict(set)
    for key, t in issue.items():
        o = ops[key[1]]
        unit = allocation.unit[key]
        if o.kind == "tp":
            if o.flags["scaled"]:
                controls[f"{unit.lower()}_scaled"].add(t % PERIOD)
            if o.flags["floor"]:
                controls[f"{unit.lower()}_floor"].add(t % PERIOD)
        elif o.kind == "recip" and o.flags["det"]:
            controls["r0_det"].add(t % PERIOD)
    for unit in UNITS["TP"]:
        for control in ("scaled", "floor"):
            controls.setdefault(f"{unit.lower()}_{control}", set())
    controls.setdefault("r0_det", set())

    # store writes
    writers = defaultdict(set)
    for value, reg in allocation.register.items():
        writers[reg].add(allocation.producer(value))
    for value, reg in allocation.register.items():
        rom.set(f"write_s{reg}_select", ready[value])
        if len(writers[reg]) > 1:
            rom.set(f"write_s{reg}_{allocation.producer(value).lower()}_select", ready[value])

    # results
    beta_units = {}
    for key, t in issue.items():
        output = ops[key[1]].flags.get("output")
        if output:
            rom.set(f"{output}_select", ready[key])
            beta_units[output] = allocation.unit[key]
    for c in (0, 1):
        rom.set(f"finish{c}_select", START[c] + latency - 1)

    # slope guard: every floor of the slope solve is caught from its unit's flag
    guards = slope_floors(ops, issue, ready, allocation)
    for unit, slot in guards:
        rom.set(f"guard_{unit.lower()}_select", slot)
    rom.set("guard_clear_select", START[SLOPE_CONTEXT])

    # identical columns share one register
    columns = {name: frozenset(slots) for name, slots in rom.columns.items()}
    for name, slots in controls.items():
        columns[name] = frozenset(slots)
    constant = {name for name, slots in columns.items() if not slots or len(slots) == PERIOD}
    assert not constant - {n for n in controls}, sorted(constant - set(controls))
    shared = {}
    owner = {}
    for name in sorted(columns):
        if name in constant:
            continue
        slots = columns[name]
        if slots in owner:
            shared[name] = owner[slots]
        else:
            owner[slots] = name

    def reg_name(name):
        return shared.get(name, name)

    lines = [f"// Generated by {command} (static solver schedule, store and operand fetch); "
             "edit the script, not this file."]
    lines.append("module skr_solver_schedule (")
    ports = [
        "    input  logic                    clk",
        "    input  logic [5:0]              slot_next",
        "    input  logic [14:0][33:0]       moments",
        "    input  logic [5:0][27:0]        rhs",
        f"    input  logic [{len(SOURCES) - 1}:0][{WORD - 1}:0]        result",
        f"    input  logic [{len(SOURCES) - 1}:0]              floored",
        f"    output logic [{CHAINS - 1}:0][{positions - 1}:0][33:0]  chain_value",
        f"    output logic [{CHAINS - 1}:0][{positions - 1}:0]        chain_diagonal",
        f"    output logic [{CHAINS - 1}:0][{positions - 1}:0]        chain_floor",
        f"    output logic [{len(UNITS['TP']) - 1}:0][3:0][{WORD - 1}:0]   product_operand",
        f"    output logic [{len(UNITS['TP']) - 1}:0]              product_scaled",
        f"    output logic [{len(UNITS['TP']) - 1}:0]              product_floor",
        f"    output logic [{WORD - 1}:0]             recip_operand",
        f"    output logic [{WORD - 1}:0]             recip_limit",
        "    output logic                    recip_det",
        "    output logic [24:0]             beta0",
        "    output logic [24:0]             beta_x",
        "    output logic [24:0]             beta_y",
        "    output logic [1:0]              finish",
    ]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    lines.append("    // CONVERSION ORDER")
    for name, (chain, position) in sorted(place.items(), key=lambda x: x[1]):
        o = ops[name]
        kind, index = o.flags["source"]
        value = f"moments[{index}]" if kind == "M" else f"{{{{6{{rhs[{index}][27]}}}}, rhs[{index}]}}"
        lines.append(f"    assign chain_value[{chain}][{position}] = {value};")
        lines.append(f"    assign chain_diagonal[{chain}][{position}] = 1'b{int(o.flags['diagonal'])};")
        lines.append(f"    assign chain_floor[{chain}][{position}] = 1'b{int(o.flags['floor'])};")
    used = set(place.values())
    for chain in range(CHAINS):
        for position in range(positions):
            if (chain, position) not in used:
                lines.append(f"    assign chain_value[{chain}][{position}] = 34'd0;")
                lines.append(f"    assign chain_diagonal[{chain}][{position}] = 1'b0;")
                lines.append(f"    assign chain_floor[{chain}][{position}] = 1'b0;")
    lines.append("")

    kept = sorted(n for n in columns if n not in constant and n not in shared)
    lines.append("    // SCHEDULE ROM")
    lines.append("    // Looked up from the slot of the next cycle and registered, so that every")
    lines.append("    // select and enable of a cycle comes straight from a flop.")
    for name in kept:
        lines.append(f"    logic {name}_next;")
        lines.append(f"    logic {name};")
    lines.append("")
    lines.append("    always_comb begin")
    for name in kept:
        lines.append(f"        {name}_next = 1'b0;")
    lines.append("        case (slot_next)")
    rows = defaultdict(list)
    for name in kept:
        for slot in columns[name]:
            rows[slot].append(name)
    for slot in range(PERIOD):
        if rows[slot]:
            lines.append(f"            6'd{slot}: begin")
            for name in sorted(rows[slot]):
                lines.append(f"                {name}_next = 1'b1;")
            lines.append("            end")
    lines.append("            default: begin")
    lines.append("            end")
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    lines.append("    always_ff @(posedge clk) begin")
    for name in kept:
        lines.append(f"        {name} <= {name}_next;")
    lines.append("    end")
    lines.append("")

    lines.append("    // STORE")
    lines.append(f"    logic [{WORD - 1}:0] store [{registers}];")
    lines.append("")
    lines.append("    always_ff @(posedge clk) begin")
    for reg in range(registers):
        sources = sorted(writers[reg], key=SOURCES.index)
        if len(sources) == 1:
            value = f"result[{SOURCES.index(sources[0])}]"
        else:
            value = " | ".join(f"(result[{SOURCES.index(s)}] & {{{WORD}{{{reg_name(f'write_s{reg}_{s.lower()}_select')}}}}})"
                               for s in sources)
        lines.append(f"        if ({reg_name(f'write_s{reg}_select')}) begin")
        lines.append(f"            store[{reg}] <= {value};")
        lines.append("        end")
    lines.append("    end")
    lines.append("")

    lines.append("    // OPERAND FETCH")
    lines.append("    // One-hot selects over the legs each port reads, into the operand registers.")
    port_targets = {}
    for u, unit in enumerate(UNITS["TP"]):
        for r, role in enumerate("abcd"):
            port_targets[f"{unit}{role}"] = f"product_operand[{u}][{r}]"
    port_targets["R0x"] = "recip_operand"
    port_targets["R0l"] = "recip_limit"
    lines.append("    always_ff @(posedge clk) begin")
    for port, target in port_targets.items():
        sources = legs.get(port, [])
        if not sources:
            lines.append(f"        {target} <= '0;")
            continue
        terms = [f"({source_name(s)} & {{{WORD}{{{reg_name(leg_signal(port, s))}}}}})" for s in sources]
        lines.append(f"        {target} <= {terms[0]}")
        for term in terms[1:]:
            lines.append(f"            | {term}")
        lines[-1] += ";"
    lines.append("    end")
    lines.append("")

    lines.append("    // UNIT CONTROLS")
    lines.append("    // Registered once more, so that they reach each unit with its operands.")
    control_targets = [(f"{unit.lower()}_{control}", f"product_{control}[{u}]")
                       for control in ("scaled", "floor") for u, unit in enumerate(UNITS["TP"])]
    control_targets.append(("r0_det", "recip_det"))
    for name, target in control_targets:
        if name not in constant:
            lines.append(f"    logic {name}_operand;")
    lines.append("")
    lines.append("    always_ff @(posedge clk) begin")
    for name, target in control_targets:
        if name not in constant:
            lines.append(f"        {name}_operand <= {reg_name(name)};")
    lines.append("    end")
    lines.append("")
    for name, target in control_targets:
        if name in constant:
            lines.append(f"    assign {target} = 1'b{int(bool(columns[name]))};")
        else:
            lines.append(f"    assign {target} = {name}_operand;")
    lines.append("")

    lines.append("    // SLOPE GUARD")
    lines.append("    // A floor anywhere in the slope solve zeroes both slopes. The flag is cleared")
    lines.append("    // when the slope solve samples and is complete before its results appear.")
    lines.append("    logic slope_floored;")
    lines.append("    logic slope_floor_seen;")
    lines.append("")
    guard_units = sorted({unit for unit, _ in guards}, key=SOURCES.index)
    terms = " | ".join(f"({reg_name(f'guard_{u.lower()}_select')} && floored[{SOURCES.index(u)}])" for u in guard_units)
    lines.append(f"    assign slope_floor_seen = slope_floored | {terms};")
    lines.append("")
    lines.append("    always_ff @(posedge clk) begin")
    lines.append(f"        slope_floored <= {reg_name('guard_clear_select')} ? 1'b0 : slope_floor_seen;")
    lines.append("    end")
    lines.append("")

    lines.append("    // RESULTS")
    lines.append(f"    // Results leave with the top 16 of their {MANTISSA} mantissa bits.")
    lines.append("    always_ff @(posedge clk) begin")
    for output in ("beta0", "beta_x", "beta_y"):
        source = f"result[{SOURCES.index(beta_units[output])}]"
        value = f"{{{source}[{WORD - 1}:{MANTISSA}], {source}[{MANTISSA - 1}:{MANTISSA - 16}]}}"
        if OUTPUT_CONTEXT[output] == SLOPE_CONTEXT:
            value = f"slope_floored ? 25'd0 : {value}"
        lines.append(f"        if ({reg_name(output + '_select')}) begin")
        lines.append(f"            {output} <= {value};")
        lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append(f"    assign finish = {{{reg_name('finish1_select')}, {reg_name('finish0_select')}}};")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    read_legs = sum(len(v) for v in legs.values())
    write_legs = len(allocation.write_count)
    return positions, registers, read_legs, write_legs, len(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(ROOT / "rtl" / "skr_solver_schedule.sv"))
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--tries", type=int, default=4, help="annealing runs of the schedule")
    parser.add_argument("--steps", type=int, default=40000, help="annealing steps of each schedule run")
    parser.add_argument("--allocation-steps", type=int, default=300000)
    parser.add_argument("--map", help="also write the schedule and register map here")
    parser.add_argument("--hold", type=int, default=HOLD,
                        help=f"chain positions after its stage k that the annealer lets a stage-k moment wait "
                             f"(default {HOLD}, what the lane holds). The check always takes {HOLD}, so a "
                             f"larger value is a bad input that must fail.")
    args = parser.parse_args()

    graph = build_graph()
    ops = machine_ops(graph)
    wanted = context_ops(ops)
    limits = hold_limits(ops, args.hold)
    best = None
    for seed in range(args.seed, args.seed + args.tries):
        scheduler = Scheduler(ops, seed, limits)
        found = scheduler.anneal(args.steps)
        if found and (best is None or found[:2] < best[0][:2]):
            best = (found, scheduler.conversions)
    (latency, _, issue, ready), conversions = best
    allocation = Allocation(ops, wanted, conversions, issue, ready, args.seed)
    before = allocation.cost()
    after = allocation.improve(args.allocation_steps)
    check_schedule(ops, wanted, issue, ready, allocation, latency)
    check_hold(ops, issue)
    check_lifetimes(ops, issue, ready, allocation)
    command = "scripts/solver_schedule.py"
    positions, registers, read_legs, write_legs, columns = emit(ops, issue, ready, allocation, latency,
                                                               Path(args.output), command)
    if args.map:
        with open(args.map, "w") as channel:
            for key in sorted(issue, key=lambda k: (issue[k], k)):
                o = ops[key[1]]
                operands = " ".join(f"{role}={v}" for role, v in o.operands.items())
                reg = allocation.register.get((key[0], key[1]), "-")
                channel.write(f"ctx{key[0]} {key[1]:8s} fetch {issue[key]:3d} ready {ready[key]:3d} "
                              f"unit {allocation.unit[key]} store {reg} {operands}\n")
    tp_ops = sum(1 for k in issue if ops[k[1]].kind == "tp")
    print(f"latency {latency}, offset {OFFSET}, two-product operations {tp_ops}, chain positions {positions}, "
          f"store registers {registers}, read legs {read_legs}, write legs {write_legs}, "
          f"schedule columns {columns}, cost {before} -> {after}")
    check_solver_constants(dict(LATENCY=latency, OFFSET=OFFSET, POSITIONS=positions, MANTISSA=MANTISSA, CHAINS=CHAINS))


if __name__ == "__main__":
    main()
