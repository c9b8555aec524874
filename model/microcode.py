#!/usr/bin/env python3
# Evaluation microprogram

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.evaluate import NORMAL_POINT, TRIANGLE_POINT, evaluate  # noqa: E402
from model.fp32 import MINUS_ONE, fma32, neg32  # noqa: E402

# Micro-operation word
#
# Every lane executes the word at the program counter in the same cycle, each on
# its own vertex. A word is read from the ROM and registered, registered again
# beside each lane, and then drives the operand reads and selects. The operands
# are registered at the FMA input, and the FMA result is written five cycles
# later. An operation can therefore read a result from the register file or the
# accumulator when it is issued ISSUE_DISTANCE cycles or more after the operation
# that produced it. The cross product's inner product goes through the
# accumulator, so its consumer is issued exactly ISSUE_DISTANCE cycles later and
# another inner product may follow in the next cycle.
#
# Field      Bits  Meaning
# valid         1  1 for an operation, 0 for an empty slot
# x_sel         2  X operand: 0 register read 0, 1 parameter A, 2 parameter B, 3 parameter C
# y_sel         3  Y operand: 0 buffer port A, 1 register read 0, 2 register read 1, 3 -1.0,
#                  4 parameter A, 5 parameter B, 6 parameter C
# z_sel         3  Z operand: 0 +0, 1 register read 1, 2 register read 1 at ra1_high in a
#                  high lane, 3 buffer port B, or port C in a high lane, 4 accumulator
# z_negate      1  flip the sign of Z
# high_v        1  a high lane is one with hi_v set (else hi_u)
# ra0           6  register read 0 address
# ra1           6  register read 1 address
# ra1_high      6  register read 1 address in a high lane (z_sel 2)
# cb_a          7  buffer port A address (any word)
# cb_b          6  buffer port B address (point words)
# cb_c          6  buffer port C address (point words)
# rf_write      1  write the result to the register file
# rf_address    6  register written
# acc_write     1  write the result to the accumulator
# out_sel       3  write the result to a staging field: 0 none, 1..3 position x..z,
#                  4..6 normal x..z
#
# The ROM also decodes two flags from the program counter alone, so that the
# sequencer does not wait for the word: last (the last word of the program) and
# cb_last (the last word that reads the constant buffer, the release point).
#
# Parameters per lane: a bicubic patch has A = s_u, B = s_v; a triangle has A = u,
# B = v, C = w. The constant buffer holds point p coordinate c at 3p + c and the
# bicubic first differences at 48 + 9i + 3j + c.

FIELDS = [
    ("valid", 1),
    ("x_sel", 2), ("y_sel", 3), ("z_sel", 3), ("z_negate", 1), ("high_v", 1),
    ("ra0", 6), ("ra1", 6), ("ra1_high", 6),
    ("cb_a", 7), ("cb_b", 6), ("cb_c", 6),
    ("rf_write", 1), ("rf_address", 6), ("acc_write", 1), ("out_sel", 3),
]
WORD_BITS = sum(width for _, width in FIELDS)

X_RF0, X_A, X_B, X_C = 0, 1, 2, 3
Y_CB, Y_RF0, Y_RF1, Y_MINUS_ONE, Y_A, Y_B, Y_C = 0, 1, 2, 3, 4, 5, 6
Z_ZERO, Z_RF1, Z_RF1_PAIR, Z_CB_PAIR, Z_ACC = 0, 1, 2, 3, 4

# Issue distance: the read stage, the five FMA stages, and the write at the end of the FMA
# output cycle, after which the next read stage sees the result
READ_STAGES = 1
FMA_LATENCY = 5
WRITE_STAGES = 1
ISSUE_DISTANCE = READ_STAGES + FMA_LATENCY + WRITE_STAGES
REGISTERS = 48
MAX_LANES = 5
PC_BITS = 8

DIFFERENCE_BASE = 48
CB_WORDS = 84
OUTPUTS = ["pos_x", "pos_y", "pos_z", "normal_x", "normal_y", "normal_z"]


class Op:
    """One FMA of the dependency graph.

    Operand forms: ("rf", value), ("param", "A"|"B"|"C"), ("cb", address),
    ("minus_one",), ("zero",), ("rf_pair", low value, high value, t),
    ("cb_pair", low address, high address, t), ("acc", value).
    """

    def __init__(self, name, x, y, z, negate=False, result=None, output=None, to_acc=False):
        self.name = name
        self.x = x
        self.y = y
        self.z = z
        self.negate = negate
        self.result = result
        self.output = output
        self.to_acc = to_acc
        self.preds = []
        self.succs = []
        self.acc_consumer = None
        self.acc_producer = None
        self.height = 0

    def operands(self):
        return (self.x, self.y, self.z)

    def rf_values(self):
        values = []
        for operand in self.operands():
            if operand[0] == "rf":
                values.append(operand[1])
            elif operand[0] == "rf_pair":
                values.extend(operand[1:3])
        return values

    def reads_cb(self):
        return any(operand[0] in ("cb", "cb_pair") for operand in self.operands())


def point_word(point, coordinate):
    return 3 * point + coordinate


# Build the bicubic graph
def build_bicubic():
    ops = []

    def lerp(name, a, b, t):
        difference = name + ".d"
        ops.append(Op(difference, ("rf", a), ("minus_one",), ("rf", b), result=difference))
        ops.append(Op(name, ("param", t), ("rf", difference), ("rf_pair", a, b, t), result=name))
        return name, difference

    du = []
    dv = []
    for c in range(3):
        level_n = []
        for i in range(4):
            level_1 = []
            for j in range(3):
                name = f"L1[{i}][{j}].{c}"
                ops.append(Op(name, ("param", "A"), ("cb", DIFFERENCE_BASE + 9 * i + 3 * j + c),
                              ("cb_pair", point_word(4 * i + j, c), point_word(4 * i + j + 1, c), "A"),
                              result=name))
                level_1.append(name)
            level_n.append([lerp(f"N[{i}][{j}].{c}", level_1[j], level_1[j + 1], "A")[0] for j in range(2)])
        m1 = [[lerp(f"M1[{i}][{j}].{c}", level_n[i][j], level_n[i + 1][j], "B")[0] for j in range(2)]
              for i in range(3)]
        q = [[lerp(f"Q[{i}][{j}].{c}", m1[i][j], m1[i + 1][j], "B")[0] for j in range(2)] for i in range(2)]
        a, d0 = lerp(f"A.{c}", q[0][0], q[1][0], "B")
        b, d1 = lerp(f"B.{c}", q[0][1], q[1][1], "B")
        position, tangent_u = lerp(f"P.{c}", a, b, "A")
        tangent_v, _ = lerp(f"DV.{c}", d0, d1, "A")
        du.append(tangent_u)
        dv.append(tangent_v)

        # Position leaves for staging
        final = [op for op in ops if op.name == position][0]
        final.result = None
        final.output = OUTPUTS[c]

    # Cross product, inner product through the accumulator
    for c, (p, q) in enumerate([(1, 2), (2, 0), (0, 1)]):
        inner = Op(f"cross_inner.{c}", ("rf", du[q]), ("rf", dv[p]), ("zero",), to_acc=True)
        outer = Op(f"cross.{c}", ("rf", du[p]), ("rf", dv[q]), ("acc", inner.name), negate=True,
                   output=OUTPUTS[3 + c])
        ops.append(inner)
        ops.append(outer)
    return ops


# Build the triangle graph
def build_triangle():
    ops = []

    def tri3(name, terms):
        # terms: (parameter, Y operand) for w, u, v in that order
        previous = ("zero",)
        for step, (parameter, operand) in enumerate(terms):
            partial = f"{name}.{step}"
            ops.append(Op(partial, ("param", parameter), operand, previous, result=partial))
            previous = ("rf", partial)
        return ops[-1]

    level_1_keys = [(2, 0, 0), (0, 2, 0), (0, 0, 2), (1, 1, 0), (0, 1, 1), (1, 0, 1)]
    level_2_keys = [(1, 0, 0), (0, 1, 0), (0, 0, 1)]
    for c in range(3):
        level_1 = {}
        for (i, j, k) in level_1_keys:
            terms = [("C", ("cb", point_word(TRIANGLE_POINT[(i + 1, j, k)], c))),
                     ("A", ("cb", point_word(TRIANGLE_POINT[(i, j + 1, k)], c))),
                     ("B", ("cb", point_word(TRIANGLE_POINT[(i, j, k + 1)], c)))]
            level_1[(i, j, k)] = tri3(f"L1{i}{j}{k}.{c}", terms).name
        level_2 = {}
        for (i, j, k) in level_2_keys:
            terms = [("C", ("rf", level_1[(i + 1, j, k)])),
                     ("A", ("rf", level_1[(i, j + 1, k)])),
                     ("B", ("rf", level_1[(i, j, k + 1)]))]
            level_2[(i, j, k)] = tri3(f"L2{i}{j}{k}.{c}", terms).name
        terms = [("C", ("rf", level_2[(1, 0, 0)])),
                 ("A", ("rf", level_2[(0, 1, 0)])),
                 ("B", ("rf", level_2[(0, 0, 1)]))]
        final = tri3(f"P.{c}", terms)
        final.result = None
        final.output = OUTPUTS[c]

    # Quadratic weights
    weights = {}
    for name, x, y in [("ww", "C", "C"), ("uu", "A", "A"), ("vv", "B", "B"),
                       ("wu", "C", "A"), ("uv", "A", "B"), ("wv", "C", "B")]:
        weights[name] = f"m_{name}"
        ops.append(Op(f"m_{name}", ("param", x), ("param", y), ("zero",), result=f"m_{name}"))

    # Normal sums
    order = [("ww", (2, 0, 0)), ("uu", (0, 2, 0)), ("vv", (0, 0, 2)),
             ("wu", (1, 1, 0)), ("uv", (0, 1, 1)), ("wv", (1, 0, 1))]
    for c in range(3):
        previous = ("zero",)
        for step, (weight, key) in enumerate(order):
            partial = f"n{step}.{c}"
            ops.append(Op(partial, ("rf", weights[weight]), ("cb", point_word(NORMAL_POINT[key], c)), previous,
                          result=partial))
            previous = ("rf", partial)
        ops[-1].result = None
        ops[-1].output = OUTPUTS[3 + c]
    return ops


def link(ops):
    producers = {op.result: op for op in ops if op.result}
    by_name = {op.name: op for op in ops}
    for op in ops:
        for value in op.rf_values():
            producer = producers[value]
            if producer not in op.preds:
                op.preds.append(producer)
                producer.succs.append(op)
        if op.z[0] == "acc":
            producer = by_name[op.z[1]]
            op.acc_producer = producer
            producer.acc_consumer = op
            op.preds.append(producer)
            producer.succs.append(op)

    # Height in cycles to the end of the program
    for op in reversed(topological(ops)):
        op.height = max([ISSUE_DISTANCE + succ.height for succ in op.succs], default=1)


def topological(ops):
    order = []
    seen = set()

    def visit(op):
        if id(op) in seen:
            return
        seen.add(id(op))
        for pred in op.preds:
            visit(pred)
        order.append(op)

    for op in ops:
        visit(op)
    return order


# List scheduler
def schedule(ops, priority):
    """Return (slots, registers): slots[t] is the op issued at cycle t or None."""
    issued = {}
    registers = {}
    free = list(range(REGISTERS))
    readers_left = {}
    for op in ops:
        for value in set(op.rf_values()):
            readers_left[value] = readers_left.get(value, 0) + 1
    reserved = {}
    slots = []

    def frees(op):
        return sum(1 for value in set(op.rf_values()) if readers_left[value] == 1)

    remaining = set(id(op) for op in ops)
    t = 0
    while remaining:
        if t > 4 * len(ops):
            raise RuntimeError("schedule does not converge")
        chosen = reserved.pop(t, None)
        if chosen is None:
            candidates = []
            for op in ops:
                if id(op) not in remaining or op.acc_producer is not None:
                    continue
                if any(id(pred) in remaining or issued[id(pred)] + ISSUE_DISTANCE > t for pred in op.preds):
                    continue
                if op.result and not free and not frees(op):
                    continue
                if op.acc_consumer is not None:
                    # The consumer issues exactly ISSUE_DISTANCE later, so the slot must be open
                    # and its other operands must be ready by then
                    consumer = op.acc_consumer
                    if t + ISSUE_DISTANCE in reserved:
                        continue
                    others = [pred for pred in consumer.preds if pred is not op]
                    if any(id(pred) in remaining or issued[id(pred)] + ISSUE_DISTANCE > t + ISSUE_DISTANCE
                           for pred in others):
                        continue
                candidates.append(op)
            if candidates:
                chosen = max(candidates, key=lambda op: priority(op, len(free), frees(op)))
        if chosen is not None:
            issued[id(chosen)] = t
            remaining.discard(id(chosen))
            for value in set(chosen.rf_values()):
                readers_left[value] -= 1
                if readers_left[value] == 0:
                    free.append(registers[value])
                    free.sort()
            if chosen.result:
                registers[chosen.result] = free.pop(0)
            if chosen.acc_consumer is not None:
                reserved[t + ISSUE_DISTANCE] = chosen.acc_consumer
        slots.append(chosen)
        t += 1
    return slots, registers


# Encode a schedule into words
def encode(slots, registers):
    words = []
    for op in slots:
        fields = {name: 0 for name, _ in FIELDS}
        if op is not None:
            fields["valid"] = 1
            encode_op(op, registers, fields)
        words.append(fields)
    return words


def encode_op(op, registers, fields):
    ports = []

    def read(value):
        # Read port 0 first, then port 1
        port = len(ports)
        if port > 1:
            raise RuntimeError(f"{op.name}: more than two register reads")
        ports.append(value)
        fields[f"ra{port}"] = registers[value]
        return port

    parameter_code = {"A": 0, "B": 1, "C": 2}

    kind = op.x[0]
    if kind == "rf":
        if read(op.x[1]) != 0:
            raise RuntimeError(f"{op.name}: X must use read port 0")
        fields["x_sel"] = X_RF0
    else:
        fields["x_sel"] = X_A + parameter_code[op.x[1]]

    kind = op.y[0]
    if kind == "cb":
        fields["y_sel"] = Y_CB
        fields["cb_a"] = op.y[1]
    elif kind == "rf":
        fields["y_sel"] = Y_RF0 + read(op.y[1])
    elif kind == "minus_one":
        fields["y_sel"] = Y_MINUS_ONE
    else:
        fields["y_sel"] = Y_A + parameter_code[op.y[1]]

    kind = op.z[0]
    if kind in ("rf", "rf_pair"):
        while len(ports) < 1:
            ports.append(None)
        if read(op.z[1]) != 1:
            raise RuntimeError(f"{op.name}: Z must use read port 1")
        fields["z_sel"] = Z_RF1
        if kind == "rf_pair":
            fields["z_sel"] = Z_RF1_PAIR
            fields["ra1_high"] = registers[op.z[2]]
            fields["high_v"] = int(op.z[3] == "B")
    elif kind == "cb_pair":
        fields["z_sel"] = Z_CB_PAIR
        fields["cb_b"] = op.z[1]
        fields["cb_c"] = op.z[2]
        fields["high_v"] = int(op.z[3] == "B")
    elif kind == "acc":
        fields["z_sel"] = Z_ACC
    else:
        fields["z_sel"] = Z_ZERO
    fields["z_negate"] = int(op.negate)

    if op.result:
        fields["rf_write"] = 1
        fields["rf_address"] = registers[op.result]
    fields["acc_write"] = int(op.to_acc)
    if op.output:
        fields["out_sel"] = 1 + OUTPUTS.index(op.output)


def pack(fields):
    word = 0
    shift = 0
    for name, width in FIELDS:
        value = fields[name]
        if value >> width:
            raise RuntimeError(f"field {name} overflows")
        word |= value << shift
        shift += width
    return word


def unpack(word):
    fields = {}
    for name, width in FIELDS:
        fields[name] = word & ((1 << width) - 1)
        word >>= width
    return fields


# Lane parameters as the sequencer forms them
def fixed_to_float(value, negative):
    if value == 0:
        return int(negative) << 31
    position = value.bit_length() - 1
    mantissa = (value << (15 - position)) & 0x7FFF
    return (int(negative) << 31) | ((112 + position) << 23) | (mantissa << 8)


def lane_parameters(triangle, u, v):
    high_u = u > 0x4000
    high_v = v > 0x4000
    if triangle:
        a = fixed_to_float(u, False)
        b = fixed_to_float(v, False)
    else:
        a = fixed_to_float(0x8000 - u if high_u else u, high_u)
        b = fixed_to_float(0x8000 - v if high_v else v, high_v)
    c = fixed_to_float((0x8000 - u - v) & 0xFFFF, False)
    return {"A": a, "B": b, "C": c, "high_u": high_u, "high_v": high_v}


# Run decoded words with the lane pipeline timing
def execute(words, constants, parameters):
    registers = [None] * REGISTERS
    accumulator = [None]
    staging = [None] * len(OUTPUTS)
    pending = []
    parameter_list = [parameters["A"], parameters["B"], parameters["C"]]

    for t, word in enumerate(words):
        fields = unpack(word)

        # Retire results written at the end of cycle t or earlier
        landed = [entry for entry in pending if entry[0] <= t]
        pending = [entry for entry in pending if entry[0] > t]
        for _, target, index, value in landed:
            if target == "rf":
                registers[index] = value
            elif target == "acc":
                accumulator[0] = value
            else:
                staging[index] = value
        if not fields["valid"]:
            continue

        high = parameters["high_v"] if fields["high_v"] else parameters["high_u"]
        read_0 = registers[fields["ra0"]]
        read_1 = registers[fields["ra1_high"] if fields["z_sel"] == Z_RF1_PAIR and high else fields["ra1"]]

        x = read_0 if fields["x_sel"] == X_RF0 else parameter_list[fields["x_sel"] - X_A]
        y_choices = {Y_CB: constants[fields["cb_a"]], Y_RF0: read_0, Y_RF1: read_1, Y_MINUS_ONE: MINUS_ONE}
        y = y_choices[fields["y_sel"]] if fields["y_sel"] < Y_A else parameter_list[fields["y_sel"] - Y_A]
        z_choices = {Z_ZERO: 0, Z_RF1: read_1, Z_RF1_PAIR: read_1, Z_ACC: accumulator[0],
                     Z_CB_PAIR: constants[fields["cb_c"] if high else fields["cb_b"]]}
        z = z_choices[fields["z_sel"]]
        if None in (x, y, z):
            raise RuntimeError(f"word {t} reads a value that is not written yet")
        if fields["z_negate"]:
            z = neg32(z)
        result = fma32(x, y, z)

        done = t + ISSUE_DISTANCE
        if fields["rf_write"]:
            pending.append((done, "rf", fields["rf_address"], result))
        if fields["acc_write"]:
            pending.append((done, "acc", 0, result))
        if fields["out_sel"]:
            pending.append((done, "out", fields["out_sel"] - 1, result))

    for _, target, index, value in pending:
        if target == "out":
            staging[index] = value
    return staging[:3], staging[3:]


def constant_buffer(triangle, points):
    words = [0] * CB_WORDS
    for p in range(16):
        for c in range(3):
            words[point_word(p, c)] = points[p][c]
    if not triangle:
        for i in range(4):
            for j in range(3):
                for c in range(3):
                    words[DIFFERENCE_BASE + 9 * i + 3 * j + c] = fma32(points[4 * i + j][c], MINUS_ONE,
                                                                       points[4 * i + j + 1][c])
    return words


# Random inputs
def random_float(rng):
    if rng.random() < 0.05:
        return rng.choice([0, 0x80000000, 0x3F800000, 0xBF800000, 0x00000001, 0x7F7FFFFF])
    sign = rng.getrandbits(1)
    exponent = rng.randint(100, 150)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def random_coordinates(rng, triangle):
    special = [0, 1, 0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8000]
    while True:
        u = rng.choice(special) if rng.random() < 0.3 else rng.randint(0, 0x8000)
        v = rng.choice(special) if rng.random() < 0.3 else rng.randint(0, 0x8000)
        if not triangle or u + v <= 0x8000:
            return u, v


def check(programs, cases, seed):
    rng = random.Random(seed)
    for triangle, words, _ in programs:
        for _ in range(cases):
            points = [[random_float(rng) for _ in range(3)] for _ in range(16)]
            u, v = random_coordinates(rng, triangle)
            constants = constant_buffer(triangle, points)
            got = execute(words, constants, lane_parameters(triangle, u, v))
            want = evaluate("triangle" if triangle else "quad", points, u, v)
            if (list(got[0]), list(got[1])) != (list(want[0]), list(want[1])):
                raise RuntimeError(f"{'triangle' if triangle else 'bicubic'} mismatch at u={u:#x} v={v:#x}")


# Pick the best of a seeded set of priority orders
def buffer_heights(ops):
    # Cycles from an op to the last buffer read that depends on it
    for op in reversed(topological(ops)):
        heights = [ISSUE_DISTANCE + succ.buffer_height for succ in op.succs if succ.buffer_height is not None]
        if op.reads_cb():
            heights.append(1)
        op.buffer_height = max(heights) if heights else None


def best_schedule(ops, trials, release_weight):
    buffer_heights(ops)
    rng = random.Random(7)
    results = []
    for trial in range(trials):
        # Trial 0 is the plain critical-path order
        weight = 0 if trial == 0 else rng.choice([0, 3, 6, 10, 15, 20, 30, 50])
        spread = 0 if trial == 0 else rng.choice([0, 2, 5, 10, 20])
        threshold = 0 if trial == 0 else rng.choice([0, 2, 4, 8])
        noise = {id(op): rng.uniform(0, spread) for op in ops}

        def priority(op, free, frees, weight=weight, noise=noise, threshold=threshold):
            # Favour ops that free registers when the file runs low
            net = frees - (1 if op.result else 0)
            urgency = op.height
            if op.buffer_height is not None:
                urgency = max(urgency, op.buffer_height + weight)
            return (net if free < threshold else 0, urgency + noise[id(op)])

        try:
            slots, registers = schedule(ops, priority)
        except RuntimeError:
            continue
        release = max(t for t, op in enumerate(slots) if op is not None and op.reads_cb()) + 1
        results.append((len(slots) + release_weight * release, len(slots), release, trial, slots, registers))
    results.sort(key=lambda entry: entry[:4])
    return results[0][1:]


def verify_schedule(ops, slots, registers):
    # Every value keeps its register from its write until its last read
    issue = {id(op): t for t, op in enumerate(slots) if op is not None}
    producers = {op.result: op for op in ops if op.result}
    for value, producer in producers.items():
        readers = [op for op in ops if value in op.rf_values()]
        first = issue[id(producer)]
        last = max(issue[id(op)] for op in readers)
        for op in ops:
            if op is producer or not op.result or registers[op.result] != registers[value]:
                continue
            if first <= issue[id(op)] < last:
                raise RuntimeError(f"register {registers[value]} reused while {value} is live")
    sinks = [t for t, op in enumerate(slots) if op is not None and op.output]
    if min(sinks) < MAX_LANES:
        raise RuntimeError("a staging write comes before the previous group has drained")


# The ROM has one address input per field group, so that each group can have its own address
# register near the logic it feeds
FIELD_GROUPS = [
    ("select", ["valid", "x_sel", "y_sel", "z_sel", "z_negate", "high_v"]),
    ("register", ["ra0", "ra1", "ra1_high"]),
    ("buffer", ["cb_a", "cb_b", "cb_c"]),
    ("write", ["rf_write", "rf_address", "acc_write", "out_sel"]),
]


def emit_rom(path, programs):
    widths = dict(FIELDS)
    lines = ["// Generated by model/microcode.py; do not edit", ""]
    lines.append("module pe_microcode (")
    ports = ["  input  logic        triangle", f"  input  logic [{PC_BITS - 1}:0]  pc",
             "  output logic        last", "  output logic        cb_last"]
    for group, names in FIELD_GROUPS:
        ports.append(f"  input  logic        {group}_triangle")
        ports.append(f"  input  logic [{PC_BITS - 1}:0]  {group}_pc")
        for name in names:
            kind = "logic" if widths[name] == 1 else f"logic [{widths[name] - 1}:0]"
            ports.append(f"  output {kind:<12} {name}")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    # Flags from the program counter
    ends = {triangle: (len(words) - 1, release - 1) for triangle, words, release in programs}
    lines.append(f"  assign last = triangle ? pc == {PC_BITS}'d{ends[True][0]} : pc == {PC_BITS}'d{ends[False][0]};")
    lines.append(f"  assign cb_last = triangle ? pc == {PC_BITS}'d{ends[True][1]} : pc == {PC_BITS}'d{ends[False][1]};")
    lines.append("")

    # One case statement per program and field group
    for group, names in FIELD_GROUPS:
        bits = sum(widths[name] for name in names)
        for triangle, words, _ in programs:
            label = f"{group}_{'triangle' if triangle else 'bicubic'}_word"
            lines.append(f"  logic [{bits - 1}:0] {label};")
            lines.append("")
            lines.append("  always_comb begin")
            lines.append(f"    case ({group}_pc)")
            for t, word in enumerate(words):
                fields = unpack(word)
                value = 0
                for name in names:
                    value = (value << widths[name]) | fields[name]
                lines.append(f"      {PC_BITS}'d{t}: {label} = {bits}'h{value:0{(bits + 3) // 4}x};")
            lines.append(f"      default: {label} = '0;")
            lines.append("    endcase")
            lines.append("  end")
            lines.append("")
        joined = ", ".join(names)
        lines.append(f"  assign {{{joined}}} = {group}_triangle ? {group}_triangle_word : {group}_bicubic_word;")
        lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build_programs(trials, release_weights):
    programs = []
    summary = []
    for label, builder, triangle in [("bicubic", build_bicubic, False), ("triangle", build_triangle, True)]:
        ops = builder()
        link(ops)
        length, release, trial, slots, registers = best_schedule(ops, trials, release_weights[triangle])
        verify_schedule(ops, slots, registers)
        words = [pack(fields) for fields in encode(slots, registers)]
        if len(words) > 1 << PC_BITS:
            raise RuntimeError("program too long for the counter")
        programs.append((triangle, words, release))
        summary.append((label, len(ops), length, release, len(set(registers.values())), trial))
    return programs, summary


def main():
    parser = argparse.ArgumentParser(description="Schedule, check and emit the evaluation microprogram")
    parser.add_argument("--cases", type=int, default=300, help="random vertices per program")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=200, help="priority orders tried per program")
    parser.add_argument("--release-weight", type=float, nargs=2, default=[0.0, 0.0], metavar=("BICUBIC", "TRIANGLE"),
                        help="cycles of program length traded for one cycle of earlier release")
    parser.add_argument("--rom", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl",
                                                      "pe_microcode.sv"))
    parser.add_argument("--no-write", action="store_true", help="check only")
    args = parser.parse_args()

    print(f"scheduling with an issue distance of {ISSUE_DISTANCE} cycles")
    programs, summary = build_programs(args.trials, args.release_weight)
    for label, count, length, release, used, trial in summary:
        print(f"{label}: {count} operations in {length} cycles, buffer released after cycle {release}, "
              f"{used} registers (order {trial})")

    print(f"checking {args.cases} random vertices per program against the chains")
    check(programs, args.cases, args.seed)
    print("check passed")

    if not args.no_write:
        emit_rom(args.rom, programs)
        print(f"wrote {os.path.normpath(args.rom)}")


if __name__ == "__main__":
    main()
