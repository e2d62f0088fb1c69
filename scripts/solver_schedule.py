#!/usr/bin/env python3
"""Static modulo-64 schedule of the two-context LDL' solver; writes rtl/skr_solver_schedule.sv."""

import argparse
import random
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import skr_arith  # noqa: E402

# MACHINE
PERIOD = 64
START = {1: 0, 0: 24}
MAX_LATENCY = 48
REGISTERS = 48
CHAINS = 2
UNITS = {"MUL": ["M0"], "FMS": ["F0", "F1", "F2"], "RECIP": ["R0"], "CONV": ["C0", "C1"]}
LATENCY = {"MUL": 2, "FMS": 3, "RECIP": 2, "CONV": 2}
SOURCES = ["M0", "F0", "F1", "F2", "R0", "C0", "C1"]
# Every unit result is registered, and the store is written from that register.
# Operands are fetched into operand registers one cycle before their read, from
# the store or from a result register. A value read in the very cycle it
# appears bypasses the operand register from its result register.
READS = REGISTERS + len(SOURCES)
RUNS_ON = {"conv": ["CONV"], "recip": ["RECIP"], "mul": ["MUL", "FMS"], "fms": ["FMS"]}


def unit_kind(unit):
    return {"M": "MUL", "F": "FMS", "R": "RECIP", "C": "CONV"}[unit[0]]


# DATAFLOW OF skr_arith.solve()
def build_graph():
    ops = {}

    def op(name, kind, inputs, acc=None, **extra):
        ops[name] = dict(kind=kind, inputs=inputs, acc=acc, **extra)
        return name

    a = {}
    rhs = {}
    for i, (pi, qi) in enumerate(skr_arith.BASIS):
        for j in range(i + 1):
            pj, qj = skr_arith.BASIS[j]
            moment = (pi + pj, qi + qj)
            diagonal = i == j and i < 5
            name = f"m{moment[0]}{moment[1]}{'d' if diagonal else ''}"
            if name not in ops:
                op(name, "conv", [], source=("M", skr_arith.MOMENTS.index(moment)), diagonal=diagonal)
            a[i, j] = name
        rhs[i] = op(f"n{pi}{qi}", "conv", [], source=("N", skr_arith.RHS_MOMENTS.index((pi, qi))),
                    diagonal=False)
    lower = {}
    y = {}
    for k in range(6):
        recip = op(f"rec{k}", "recip", [a[k, k]])
        for j in range(k + 1, 6):
            if j < 5 or k >= 3:
                lower[j, k] = op(f"l{j}{k}", "mul", [a[j, k], recip])
        y[k] = op(f"y{k}", "mul", [rhs[k], recip])
        for i in range(k + 1, 6):
            square = op(f"sq{i}{k}", "mul", [a[i, k], a[i, k]])
            a[i, i] = op(f"a{i}{i}_{k + 1}", "fms", [square, recip], a[i, i])
            for j in range(k + 1, i):
                a[i, j] = op(f"a{i}{j}_{k + 1}", "fms", [a[i, k], lower[j, k]], a[i, j])
            rhs[i] = op(f"r{i}_{k + 1}", "fms", [a[i, k], y[k]], rhs[i])
    x4 = op("x4", "fms", [lower[5, 4], y[5]], y[4])
    t3 = op("t3", "fms", [lower[4, 3], x4], y[3])
    op("x3", "fms", [lower[5, 3], y[5]], t3)
    return ops


def latest_starts(ops, target):
    consumers = defaultdict(list)
    for name, o in ops.items():
        for i in o["inputs"]:
            consumers[i].append((name, 0))
        if o["acc"]:
            consumers[o["acc"]].append((name, 1))
    late = {}

    def visit(name):
        if name in late:
            return late[name]
        o = ops[name]
        lat = LATENCY[RUNS_ON[o["kind"]][0]]
        if not consumers[name]:
            value = target - lat
        else:
            value = min(visit(c) + slack - lat for c, slack in consumers[name])
        late[name] = value
        return value

    for name in ops:
        visit(name)
    return late


# CONVERSIONS (same local slots in both contexts)
def place_conversions(ops, late):
    convs = sorted((n for n, o in ops.items() if o["kind"] == "conv"), key=lambda n: (late[n], n))
    placed = {}
    for index, name in enumerate(convs):
        position = index // CHAINS
        chain = index % CHAINS
        placed[name] = (position, f"C{chain}")
    return placed


# LIST SCHEDULING OVER BOTH CONTEXTS
def schedule(ops, target, seed):
    rng = random.Random(seed)
    late = latest_starts(ops, target)
    jitter = {n: rng.random() for n in ops}
    conversions = place_conversions(ops, late)
    pinned = {}
    best = None
    for _ in range(8):
        busy = {u: set() for kind in UNITS for u in UNITS[kind]}
        for (c, n), (t, u) in pinned.items():
            busy[u].add(t % PERIOD)
        result = {}
        left = {(c, n) for c in (0, 1) for n in ops}
        t = 0
        failed = False
        while left:
            ready = []
            for (c, n) in left:
                o = ops[n]
                s = START[c]
                if t < s:
                    continue

                def avail(v):
                    return result[(c, v)][2] if (c, v) in result else 10 ** 9

                ok = all(avail(i) <= t for i in o["inputs"])
                if o["acc"]:
                    ok = ok and avail(o["acc"]) <= t + 1
                if o["kind"] == "conv":
                    ok = t == s + conversions[n][0]
                if ok:
                    ready.append((late[n] + s + 0.01 * jitter[n], c, n))
            ready.sort()
            for _, c, n in ready:
                o = ops[n]
                if o["kind"] == "conv":
                    unit = conversions[n][1]
                    result[(c, n)] = (t, unit, t + LATENCY["CONV"])
                    left.discard((c, n))
                    continue
                if (c, n) in pinned:
                    pt, pu = pinned[(c, n)]
                    if pt == t:
                        result[(c, n)] = (t, pu, t + LATENCY[unit_kind(pu)])
                        left.discard((c, n))
                    continue
                for kind in RUNS_ON[o["kind"]]:
                    unit = next((u for u in UNITS[kind] if t % PERIOD not in busy[u]), None)
                    if unit:
                        busy[unit].add(t % PERIOD)
                        result[(c, n)] = (t, unit, t + LATENCY[kind])
                        left.discard((c, n))
                        break
            t += 1
            if t > 200:
                failed = True
                break
        if failed:
            break
        latency = max(result[(c, "x3")][2] - START[c] for c in (0, 1))
        if best is None or latency < best[1]:
            best = (result, latency)
        wrapped = {(c, n): (v[0], v[1]) for (c, n), v in result.items() if v[0] >= PERIOD}
        if wrapped == pinned:
            break
        pinned = wrapped
    return best, conversions


def check_schedule(ops, result, latency):
    use = {}
    for (c, n), (t, u, r) in result.items():
        key = (u, t % PERIOD)
        assert key not in use, ("unit clash", key)
        use[key] = (c, n)
        o = ops[n]
        for i in o["inputs"]:
            assert result[(c, i)][2] <= t
        if o["acc"]:
            assert result[(c, o["acc"])][2] <= t + 1
        assert r - START[c] <= latency
    assert latency + 1 <= MAX_LATENCY
    # a beta register must hold its value from its write to the done of its context
    for name in ("y5", "x3", "x4"):
        for c in (0, 1):
            written = result[(c, name)][2]
            other = result[(1 - c, name)][2]
            done = START[c] + latency + 1
            assert not any((written + k) % PERIOD == other % PERIOD for k in range(0, done - written)), name


def check_solver_constants(latency, positions):
    text = (ROOT / "rtl" / "skr_solver.sv").read_text()
    for name, value in (("LATENCY", latency), ("POSITIONS", positions)):
        assert f"localparam int {name} = {value};" in text, f"skr_solver.sv must set {name} = {value}"


# STORAGE ALLOCATION
def operand_ports(ops, result, swapped):
    """Reads as (context, value) -> list of (slot, port)."""
    reads = defaultdict(list)
    for (c, n), (t, u, r) in result.items():
        o = ops[n]
        if o["kind"] == "conv":
            continue
        if o["kind"] == "recip":
            reads[(c, o["inputs"][0])].append((t, "R0"))
            continue
        first, second = o["inputs"]
        if swapped.get((c, n)):
            first, second = second, first
        reads[(c, first)].append((t, u + "x"))
        reads[(c, second)].append((t, u + "y"))
        if o["acc"]:
            reads[(c, o["acc"])].append((t + 1, u + "a"))
    return reads


class Allocation:
    def __init__(self, ops, result, seed):
        self.ops = ops
        self.result = result
        self.rng = random.Random(seed)
        self.swapped = {}
        self.values = {}
        reads = operand_ports(ops, result, self.swapped)
        for key, rl in reads.items():
            t, u, r = result[key]
            last = max(s for s, _ in rl)
            assert last >= r
            # the store holds a value from the cycle after it appears to the fetch of its last read
            self.values[key] = dict(ready=r, first=r + 1, last=last - 1, source=u, reads=list(rl))
        self.register = {}
        self.occupied = [dict() for _ in range(REGISTERS)]
        self.bypassed = {k for k, v in self.values.items() if v["last"] < v["first"]}
        order = sorted((k for k in self.values if k not in self.bypassed),
                       key=lambda k: (self.values[k]["first"], -self.span(k)))
        for key in order:
            for reg in range(REGISTERS):
                if self.fits(key, reg):
                    self.put(key, reg)
                    break
            else:
                raise RuntimeError("out of storage registers")

    def span(self, key):
        v = self.values[key]
        return v["last"] - v["first"] + 1

    def slots(self, key):
        v = self.values[key]
        return [s % PERIOD for s in range(v["first"], v["last"] + 1)]

    def fits(self, key, reg):
        occ = self.occupied[reg]
        return all(occ.get(s, key) == key for s in self.slots(key))

    def put(self, key, reg):
        self.register[key] = reg
        for s in self.slots(key):
            self.occupied[reg][s] = key

    def take(self, key):
        reg = self.register.pop(key)
        for s in self.slots(key):
            del self.occupied[reg][s]
        return reg

    def counts(self):
        reads = defaultdict(int)
        writes = defaultdict(int)
        used = defaultdict(int)
        for key, v in self.values.items():
            reg = self.register.get(key)
            if reg is not None:
                used[reg] += 1
                writes[(reg, v["source"])] += 1
            for slot, port in v["reads"]:
                if slot == v["ready"]:
                    reads[(port + "d", v["source"])] += 1
                elif slot == v["ready"] + 1:
                    reads[(port, REGISTERS + SOURCES.index(v["source"]))] += 1
                else:
                    reads[(port, reg)] += 1
        return reads, writes, used

    def cost(self):
        reads, writes, used = self.counts()
        sources = defaultdict(int)
        for reg, _ in writes:
            sources[reg] += 1
        extra = sum(n - 1 for n in sources.values())
        return len(reads) + extra + 2 * len(used)

    def refresh_reads(self):
        reads = operand_ports(self.ops, self.result, self.swapped)
        for key, v in self.values.items():
            v["reads"] = list(reads[key])

    def improve(self, steps, log=None):
        current = self.cost()
        commutative = [k for k in self.result if self.ops[k[1]]["kind"] in ("mul", "fms")
                       and self.ops[k[1]]["inputs"][0] != self.ops[k[1]]["inputs"][1]]
        temperature = 2.0
        keys = [k for k in self.values if k not in self.bypassed]
        for step in range(steps):
            temperature = 3.0 * (1.0 - step / steps) + 0.05
            if self.rng.random() < 0.8:
                key = self.rng.choice(keys)
                reg = self.rng.randrange(REGISTERS)
                old = self.register[key]
                if reg == old:
                    continue
                self.take(key)
                if not self.fits(key, reg):
                    self.put(key, old)
                    continue
                self.put(key, reg)
                new = self.cost()
                if new <= current or self.rng.random() < pow(2.718, (current - new) / temperature):
                    current = new
                else:
                    self.take(key)
                    self.put(key, old)
            else:
                op = self.rng.choice(commutative)
                self.swapped[op] = not self.swapped.get(op, False)
                self.refresh_reads()
                new = self.cost()
                if new <= current or self.rng.random() < pow(2.718, (current - new) / temperature):
                    current = new
                else:
                    self.swapped[op] = not self.swapped[op]
                    self.refresh_reads()
        return current


# SYSTEMVERILOG
def emit(ops, result, latency, conversions, alloc, path):
    rows = defaultdict(list)

    def put(slot, text):
        rows[slot % PERIOD].append(text)

    # A register with a single source gets its source select as a constant.
    register_sources = defaultdict(set)
    for key, v in alloc.values.items():
        if key in alloc.register:
            register_sources[alloc.register[key]].add(v["source"])
    constant_sources = []
    for reg, sources in sorted(register_sources.items()):
        if len(sources) == 1:
            constant_sources.append(f"write_source[{reg}][{SOURCES.index(next(iter(sources)))}] = 1'b1;")
    for key, v in alloc.values.items():
        reg = alloc.register.get(key)
        if reg is not None:
            write_slot = v["ready"]
            put(write_slot, f"write_enable[{reg}] = 1'b1;")
            if len(register_sources[reg]) > 1:
                put(write_slot, f"write_source[{reg}][{SOURCES.index(v['source'])}] = 1'b1;")
        for slot, port in v["reads"]:
            unit, leg = port[:2], port[2:]
            if unit == "R0":
                name = "recip"
            elif unit == "M0":
                name = f"multiply_{leg}"
            else:
                name = f"fms_{'acc' if leg == 'a' else leg}"
            index = "" if unit in ("R0", "M0") else f"[{unit[1]}]"
            if slot == v["ready"]:
                put(slot, f"{name}_direct{index}[{SOURCES.index(v['source'])}] = 1'b1;")
                continue
            reg = alloc.register.get(key)
            if slot == v["ready"] + 1:
                reg = REGISTERS + SOURCES.index(v["source"])
            put(slot - 1, f"{name}_select{index}[{reg}] = 1'b1;")
    for (c, n), (t, u, r) in result.items():
        o = ops[n]
        if o["kind"] == "fms":
            put(t + 1, f"fms_negate[{u[1]}] = 1'b1;")
        beta = {"y5": 0, "x3": 1, "x4": 2}.get(n)
        if beta is not None:
            put(r, f"beta_source[{beta}][{SOURCES.index(u)}] = 1'b1;")
    for c in (0, 1):
        put(START[c] + latency, f"finish[{c}] = 1'b1;")

    positions = max(p for p, _ in conversions.values()) + 1
    lines = []
    lines.append("// Generated by scripts/solver_schedule.py (static solver schedule); edit the script, not this file.")
    lines.append("module skr_solver_schedule (")
    lines.append("    input  logic [5:0]                  slot,")
    lines.append("    input  logic [14:0][33:0]           moments,")
    lines.append("    input  logic [5:0][27:0]            rhs,")
    lines.append(f"    output logic [{CHAINS - 1}:0][{positions - 1}:0][33:0]  chain_value,")
    lines.append(f"    output logic [{CHAINS - 1}:0][{positions - 1}:0]        chain_diagonal,")
    lines.append(f"    output logic [{READS - 1}:0]                 multiply_x_select,")
    lines.append(f"    output logic [{READS - 1}:0]                 multiply_y_select,")
    lines.append(f"    output logic [2:0][{READS - 1}:0]            fms_x_select,")
    lines.append(f"    output logic [2:0][{READS - 1}:0]            fms_y_select,")
    lines.append(f"    output logic [2:0][{READS - 1}:0]            fms_acc_select,")
    lines.append("    output logic [2:0]                  fms_negate,")
    lines.append(f"    output logic [{READS - 1}:0]                 recip_select,")
    lines.append(f"    output logic [{len(SOURCES) - 1}:0]                  multiply_x_direct,")
    lines.append(f"    output logic [{len(SOURCES) - 1}:0]                  multiply_y_direct,")
    lines.append(f"    output logic [2:0][{len(SOURCES) - 1}:0]             fms_x_direct,")
    lines.append(f"    output logic [2:0][{len(SOURCES) - 1}:0]             fms_y_direct,")
    lines.append(f"    output logic [2:0][{len(SOURCES) - 1}:0]             fms_acc_direct,")
    lines.append(f"    output logic [{len(SOURCES) - 1}:0]                  recip_direct,")
    lines.append(f"    output logic [{REGISTERS - 1}:0]                 write_enable,")
    lines.append(f"    output logic [{REGISTERS - 1}:0][{len(SOURCES) - 1}:0]            write_source,")
    lines.append(f"    output logic [2:0][{len(SOURCES) - 1}:0]             beta_source,")
    lines.append("    output logic [1:0]                  finish")
    lines.append(");")
    lines.append("")
    lines.append("    // CONVERSION ORDER")
    for name, (position, unit) in sorted(conversions.items(), key=lambda x: (x[1][1], x[1][0])):
        o = ops[name]
        chain = int(unit[1])
        kind, index = o["source"]
        if kind == "M":
            value = f"moments[{index}]"
        else:
            value = f"{{{{6{{rhs[{index}][27]}}}}, rhs[{index}]}}"
        lines.append(f"    assign chain_value[{chain}][{position}] = {value};")
        lines.append(f"    assign chain_diagonal[{chain}][{position}] = 1'b{1 if o['diagonal'] else 0};")
    used_positions = {(int(u[1]), p) for p, u in conversions.values()}
    for chain in range(CHAINS):
        for position in range(positions):
            if (chain, position) not in used_positions:
                lines.append(f"    assign chain_value[{chain}][{position}] = 34'd0;")
                lines.append(f"    assign chain_diagonal[{chain}][{position}] = 1'b0;")
    lines.append("")
    lines.append("    // SCHEDULE ROM")
    lines.append("    always_comb begin")
    for name in ["multiply_x_select", "multiply_y_select", "fms_x_select", "fms_y_select", "fms_acc_select",
                 "fms_negate", "recip_select", "multiply_x_direct", "multiply_y_direct", "fms_x_direct",
                 "fms_y_direct", "fms_acc_direct", "recip_direct", "write_enable", "write_source", "beta_source",
                 "finish"]:
        lines.append(f"        {name} = '0;")
    for text in constant_sources:
        lines.append(f"        {text}")
    lines.append("        case (slot)")
    for slot in range(PERIOD):
        if not rows[slot]:
            continue
        lines.append(f"            6'd{slot}: begin")
        for text in sorted(rows[slot]):
            lines.append(f"                {text}")
        lines.append("            end")
    lines.append("            default: begin")
    lines.append("            end")
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=str(ROOT / "rtl" / "skr_solver_schedule.sv"))
    parser.add_argument("--steps", type=int, default=600000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--map", help="also write the value-to-register map here")
    args = parser.parse_args()

    ops = build_graph()
    best = None
    for seed in range(args.seed, args.seed + 20):
        for target in (40, 42, 44, 46):
            found, conversions = schedule(ops, target, seed)
            if found and (best is None or found[1] < best[0][1]):
                best = (found, conversions)
    (result, latency), conversions = best
    check_schedule(ops, result, latency)
    alloc = Allocation(ops, result, args.seed)
    before = alloc.cost()
    after = alloc.improve(args.steps)
    reads, writes, used = alloc.counts()
    positions = emit(ops, result, latency, conversions, alloc, Path(args.output))
    check_solver_constants(latency + 1, positions)
    if args.map:
        with open(args.map, "w") as f:
            for (c, n), v in sorted(alloc.values.items()):
                f.write(f"{c} {n} {v['ready'] % PERIOD} {alloc.register.get((c, n), '-')} {v['source']}\n")
    print(f"latency {latency + 1}, chain positions {positions}, registers {len(used)}, "
          f"read legs {len(reads)}, write legs {len(writes)}, cost {before} -> {after}")


if __name__ == "__main__":
    main()
