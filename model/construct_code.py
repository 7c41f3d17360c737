#!/usr/bin/env python3
import argparse
import itertools
import math
import sys
import textwrap
import time
from pathlib import Path

import numpy as np

import sv_package

DEFAULT_SEED = 7
LOADER_LAST_WRITE = 7          # last loader write, cycles after the last LLR beat
MOVES = 150000
BYPASS_TARGET = 2              # one-back bypasses wanted per layer transition
TWO_BACK_BYPASS_TARGET = 2     # bypasses from the layer two back, whole iteration


# CODE SHAPE

def layer_sets(rng, layers):
    """Layers of each column: every 3-subset, one cyclic orbit, and the parity orbit."""
    info = [frozenset(subset) for subset in itertools.combinations(range(layers), 3)]
    info += [frozenset({j, (j + 2) % layers, (j + 5) % layers}) for j in range(layers)]
    order = rng.permutation(len(info))
    info = [info[i] for i in order]
    parity = [frozenset({j, (j + 1) % layers, (j + 3) % layers}) for j in range(layers)]
    return info + parity


class Shape:
    def __init__(self, const):
        self.layers = const["LAYERS"]
        self.slots = const["ROW_WEIGHT"]
        self.columns = const["COLUMNS"]
        self.info_columns = const["INFO_COLUMNS"]
        self.circulant = const["CIRCULANT"]
        self.bank_columns = const["BANK_COLUMNS"]
        # slot distance between a read and the write it meets, one and two layers back
        self.lag = (const["WRITE_DELAY"] - const["LAYER_INTERVAL"]) // const["SLOT_CYCLES"]
        self.lead = (2 * const["LAYER_INTERVAL"] - const["WRITE_DELAY"]) // const["SLOT_CYCLES"]


# SLOT ORDER AND BANKS

class Placement:
    """Annealed search for a slot order and bank split that meets the posterior schedule."""

    def __init__(self, shape, sets, rng):
        self.shape = shape
        self.sets = sets
        self.rng = rng
        layers, slots, lag, lead = shape.layers, shape.slots, shape.lag, shape.lead

        one_back = [(m, c) for m in range(layers) for c, s in enumerate(sets)
                    if m in s and (m - 1) % layers in s]
        two_back = [(m, c) for m in range(layers) for c, s in enumerate(sets)
                    if m in s and (m - 2) % layers in s and (m - 1) % layers not in s]
        self.one_m, self.one_c = np.array(one_back).T
        self.two_m, self.two_c = np.array(two_back).T

        # read of (m, k) meets the write of (m - 1, k - lag) and of (m - 2, k + lead)
        edges = [((m, k), ((m - 1) % layers, k - lag)) for m in range(layers) for k in range(lag, slots)]
        edges += [((m, k), ((m - 2) % layers, k + lead)) for m in range(layers) for k in range(slots - lead)]
        self.read_m, self.read_k = np.array([e[0] for e in edges]).T
        self.write_m, self.write_k = np.array([e[1] for e in edges]).T
        self.layer_index = np.repeat(np.arange(layers), slots)
        self.slot_index = np.tile(np.arange(slots), layers)

    def slots_of(self, column):
        slot = np.full((self.shape.layers, self.shape.columns), -1)
        slot[self.layer_index, column.ravel()] = self.slot_index
        return slot

    def cost(self, column, bank):
        slot = self.slots_of(column)
        now = slot[self.one_m, self.one_c]
        before = slot[(self.one_m - 1) % self.shape.layers, self.one_c]
        order_faults = np.count_nonzero(now < before + self.shape.lag)
        bypass = np.bincount(self.one_m[now == before + self.shape.lag], minlength=self.shape.layers)

        now2 = slot[self.two_m, self.two_c]
        before2 = slot[(self.two_m - 2) % self.shape.layers, self.two_c]
        order_faults += np.count_nonzero(now2 < before2 - self.shape.lead)
        bypass2 = np.count_nonzero(now2 == before2 - self.shape.lead)

        read = column[self.read_m, self.read_k]
        write = column[self.write_m, self.write_k]
        bank_faults = np.count_nonzero((read != write) & (bank[read] == bank[write]))

        shortfall = np.maximum(BYPASS_TARGET - bypass, 0).sum() + max(TWO_BACK_BYPASS_TARGET - bypass2, 0)
        return order_faults + bank_faults + shortfall

    def initial(self):
        column = np.zeros((self.shape.layers, self.shape.slots), dtype=int)
        for m in range(self.shape.layers):
            members = [c for c, s in enumerate(self.sets) if m in s]
            column[m] = self.rng.permutation(members)
        bank = np.zeros(self.shape.columns, dtype=int)
        bank[self.rng.permutation(self.shape.columns)[:self.shape.bank_columns]] = 1
        return column, bank

    def anneal(self, moves, start=1.5, end=0.03):
        column, bank = self.initial()
        cost = self.cost(column, bank)
        rng = self.rng
        for step in range(moves):
            if cost == 0:
                break
            temperature = start * (end / start) ** (step / moves)
            if rng.random() < 0.75:
                m = rng.integers(self.shape.layers)
                i, j = rng.choice(self.shape.slots, 2, replace=False)
                column[m, i], column[m, j] = column[m, j], column[m, i]
                trial = self.cost(column, bank)
                if trial <= cost or rng.random() < math.exp((cost - trial) / temperature):
                    cost = trial
                else:
                    column[m, i], column[m, j] = column[m, j], column[m, i]
            else:
                a = rng.choice(np.flatnonzero(bank == 0))
                b = rng.choice(np.flatnonzero(bank == 1))
                bank[a], bank[b] = 1, 0
                trial = self.cost(column, bank)
                if trial <= cost or rng.random() < math.exp((cost - trial) / temperature):
                    cost = trial
                else:
                    bank[a], bank[b] = 0, 1
        return column, bank, cost


# SHIFTS

def four_cycle_faults(shape, column, shift):
    """Pairs of layers and columns whose shifts close a 4-cycle."""
    faults = []
    where = [{c: k for k, c in enumerate(column[m])} for m in range(shape.layers)]
    for a, b in itertools.combinations(range(shape.layers), 2):
        common = sorted(set(where[a]) & set(where[b]))
        for x, y in itertools.combinations(common, 2):
            total = (shift[a, where[a][x]] - shift[a, where[a][y]]
                     + shift[b, where[b][y]] - shift[b, where[b][x]]) % shape.circulant
            if total == 0:
                faults.append((a, b, x, y))
    return faults


def six_cycle_classes(shape, column, shift):
    """Closed 6-cycles of the base graph, each standing for CIRCULANT cycles of the Tanner graph."""
    value = {(m, int(c)): int(shift[m, k]) for m in range(shape.layers) for k, c in enumerate(column[m])}
    members = [set(int(c) for c in column[m]) for m in range(shape.layers)]
    closed = 0
    for a, b, c in itertools.combinations(range(shape.layers), 3):
        for x in members[a] & members[c]:
            for y in members[a] & members[b]:
                for z in members[b] & members[c]:
                    if len({x, y, z}) < 3:
                        continue
                    total = value[a, x] - value[a, y] + value[b, y] - value[b, z] + value[c, z] - value[c, x]
                    closed += total % shape.circulant == 0
    return closed


def choose_shifts(shape, column, rng):
    """Greedy shifts column by column, each avoiding every 4-cycle with the ones already set."""
    shift = np.full(column.shape, -1)
    where = [{c: k for k, c in enumerate(column[m])} for m in range(shape.layers)]
    for c in rng.permutation(shape.columns):
        layers = [m for m in range(shape.layers) if c in where[m]]
        for _ in range(1000):
            trial = {m: int(rng.integers(shape.circulant)) for m in layers}
            ok = True
            for a, b in itertools.combinations(layers, 2):
                delta = (trial[a] - trial[b]) % shape.circulant
                for y in set(where[a]) & set(where[b]):
                    if y == c or shift[a, where[a][y]] < 0:
                        continue
                    if (shift[a, where[a][y]] - shift[b, where[b][y]]) % shape.circulant == delta:
                        ok = False
                        break
                if not ok:
                    break
            if ok:
                for m in layers:
                    shift[m, where[m][c]] = trial[m]
                break
        else:
            raise RuntimeError(f"no shifts found for column {c}")
    return shift


# GF(2) RANK

def parity_matrix(shape, column, shift):
    """Rows of the parity part as packed 64-bit words (bit j of row = parity bit j)."""
    size = shape.circulant
    parity_bits = (shape.columns - shape.info_columns) * size
    words = parity_bits // 64
    rows = np.zeros((shape.layers * size, words), dtype=np.uint64)
    for m in range(shape.layers):
        for k in range(shape.slots):
            c = column[m, k]
            if c < shape.info_columns:
                continue
            r = np.arange(size)
            bit = (c - shape.info_columns) * size + (r + shift[m, k]) % size
            np.bitwise_xor.at(rows, (m * size + r, bit // 64),
                              np.left_shift(np.uint64(1), (bit % 64).astype(np.uint64)))
    return rows


def gf2_rank(rows):
    rows = rows.copy()
    rank = 0
    for bit in range(rows.shape[1] * 64):
        word, mask = bit // 64, np.uint64(1) << np.uint64(bit % 64)
        candidates = np.flatnonzero(rows[rank:, word] & mask) + rank
        if candidates.size == 0:
            continue
        pivot = candidates[0]
        rows[[rank, pivot]] = rows[[pivot, rank]]
        others = candidates[1:]
        rows[others] ^= rows[rank]
        rank += 1
        if rank == rows.shape[0]:
            break
    return rank


# SCHEDULE

def read_hazard(layer, slot, column, source):
    return f"hazard: layer {layer} slot {slot} reads column {column} before layer {source} writes it"


def schedule_check(shape, const, column, bank, iterations=3):
    """Replay the cyclic schedule cycle by cycle and return (faults, statistics)."""
    faults = []
    slot_cycles = const["SLOT_CYCLES"]
    interval = const["LAYER_INTERVAL"]
    write_delay = const["WRITE_DELAY"]
    planes = const["POSTERIOR_WIDTH"]
    layers, slots = shape.layers, shape.slots
    total = layers * iterations
    steady = range(layers, 2 * layers)

    if slots * slot_cycles > interval:
        faults.append(f"schedule: {slots} slots of {slot_cycles} cycles do not fit in {interval}")

    reads = {}
    writes = {}
    write_history = {}
    for j in range(total):
        start = j * interval
        for k in range(slots):
            c = int(column[j % layers, k])
            for p in range(planes):
                t = start + slot_cycles * k + p
                reads.setdefault(t, []).append((j, k, c, p))
                w = start + write_delay + slot_cycles * k + p
                writes.setdefault(w, []).append((j, k, c, p))
                write_history.setdefault((c, p), []).append((w, j))

    for t, items in sorted(reads.items()):
        if len(items) > 1:
            faults.append(f"posterior: {len(items)} reads in cycle {t}")
    for t, items in sorted(writes.items()):
        if len(items) > 1:
            faults.append(f"posterior: {len(items)} writes in cycle {t}")

    # read after write
    holders = [set(column[m].tolist()) for m in range(layers)]
    for t, items in sorted(reads.items()):
        for j, k, c, p in items:
            source = next((i for i in range(j - 1, -1, -1) if c in holders[i % layers]), None)
            seen = [(w, i) for w, i in write_history[(c, p)] if w <= t]
            found = max(seen)[1] if seen else None
            if found != source:
                fault = (read_hazard(j % layers, k, c, source % layers) if source is not None else
                         f"hazard: layer {j % layers} slot {k} reads column {c} after a later write")
                if fault not in faults:
                    faults.append(fault)

    # bank conflicts and bypasses
    bypass = {}
    for t, items in reads.items():
        for j, k, c, p in items:
            for i, kw, cw, pw in writes.get(t, []):
                if cw == c and pw == p:
                    if j in steady and p == 0:
                        bypass.setdefault((j - i, j % layers), []).append((k, kw, c))
                elif bank[c] == bank[cw]:
                    fault = (f"bank: layer {j % layers} slot {k} reads column {c} while layer "
                             f"{i % layers} slot {kw} writes column {cw}, both in bank {bank[c]}")
                    if fault not in faults:
                        faults.append(fault)
    statistics = {"bypass": bypass}

    faults += memory_check(shape, const, total)
    faults += load_check(const)
    return faults, statistics


def memory_check(shape, const, total):
    """Layer FIFO and check-record accesses: one per macro pair and cycle, data in order."""
    faults = []
    slot_cycles = const["SLOT_CYCLES"]
    interval = const["LAYER_INTERVAL"]
    layers, slots = shape.layers, shape.slots
    planes = const["POSTERIOR_WIDTH"]
    record_planes = const["RECORD_PLANES"]
    head_planes = const["RECORD_HEAD_PLANES"]
    sign_plane = const["RECORD_SIGN_PLANE"]
    head_reads = const["RECORD_HEAD_READ_OFFSET"]
    if len(head_reads) != head_planes:
        faults.append("records: RECORD_HEAD_READ_OFFSET does not list every head plane")
    if sign_plane + slots > record_planes:
        faults.append("records: edge signs do not fit in RECORD_PLANES")

    for memory in ("fifo", "record"):
        access = {}
        for j in range(total):
            start = j * interval
            pair = j % 2
            if memory == "fifo":
                for k in range(slots):
                    for q in range(planes):
                        address = slot_cycles * k + q
                        access.setdefault((pair, start + const["FIFO_WRITE_OFFSET"] + slot_cycles * k + q),
                                          []).append(("write", j, address))
                        access.setdefault((pair, start + const["FIFO_READ_OFFSET"] + slot_cycles * k + q),
                                          []).append(("read", j, address))
            else:
                base = (j % layers) // 2 * record_planes
                for i in range(head_planes):
                    access.setdefault((pair, start + const["RECORD_HEAD_WRITE_OFFSET"] + slot_cycles * i),
                                      []).append(("write", j, base + i))
                    if j >= layers:
                        access.setdefault((pair, start + head_reads[i]), []).append(("read", j, base + i))
                for k in range(slots):
                    access.setdefault((pair, start + const["RECORD_SIGN_WRITE_OFFSET"] + slot_cycles * k),
                                      []).append(("write", j, base + sign_plane + k))
                    if j >= layers:
                        access.setdefault((pair, start + const["RECORD_SIGN_READ_OFFSET"] + slot_cycles * k),
                                          []).append(("read", j, base + sign_plane + k))

        content = {}
        for (pair, t), items in sorted(access.items(), key=lambda item: (item[0][1], item[0][0])):
            if len(items) > 1:
                faults.append(f"{memory}: pair {pair} has {len(items)} accesses in cycle {t}: "
                              + ", ".join(f"{kind} layer {j % layers} address {a}" for kind, j, a in items))
                continue
            kind, j, address = items[0]
            if kind == "write":
                content[(pair, address)] = j
            else:
                expected = j if memory == "fifo" else j - layers
                found = content.get((pair, address))
                if found != expected:
                    faults.append(f"{memory}: layer {j % layers} reads address {address} of pair {pair} in "
                                  f"cycle {t} and finds the data of layer "
                                  f"{found % layers if found is not None else 'none'}")
    return faults


def load_check(const):
    faults = []
    if LOADER_LAST_WRITE >= const["LOAD_GAP"]:
        faults.append(f"load: last loader write at +{LOADER_LAST_WRITE} is not before the first "
                      f"decode read at +{const['LOAD_GAP']}")
    return faults


# PACKAGE FILE

def format_rows(rows, indent):
    lines = []
    for i, row in enumerate(rows):
        comma = "," if i < len(rows) - 1 else ""
        lines.append(indent + "'{" + ", ".join(f"{int(v):3d}" for v in row) + "}" + comma)
    return "\n".join(lines)


def format_list(values, indent, per_line=18):
    chunks = [values[i:i + per_line] for i in range(0, len(values), per_line)]
    lines = []
    for i, chunk in enumerate(chunks):
        comma = "," if i < len(chunks) - 1 else ""
        lines.append(indent + ", ".join(f"{int(v):2d}" for v in chunk) + comma)
    return "\n".join(lines)


def package_text(shape, column, shift, bank, index, command):
    return f"""// Base matrix of the quasi-cyclic code and the posterior bank of each column.
// Generated by {command}, do not edit by hand.
package citadelle_code_pkg;

  // LAYER ORDER
  // Slot k of layer m reads column LAYER_COLUMN[m][k], rotated by LAYER_SHIFT[m][k].
  localparam int LAYER_COLUMN [{shape.layers}][{shape.slots}] = '{{
{format_rows(column, "    ")}
  }};

  localparam int LAYER_SHIFT [{shape.layers}][{shape.slots}] = '{{
{format_rows(shift, "    ")}
  }};

  // POSTERIOR BANKS
  localparam int COLUMN_BANK [{shape.columns}] = '{{
{format_list(bank, "    ")}
  }};

  localparam int COLUMN_INDEX [{shape.columns}] = '{{
{format_list(index, "    ")}
  }};

endpackage
"""


def read_table(path):
    name, values = sv_package.read_package(path)
    if name != "citadelle_code_pkg":
        raise sv_package.PackageError(f"{path}: package {name}, expected citadelle_code_pkg")
    missing = [n for n in ("LAYER_COLUMN", "LAYER_SHIFT", "COLUMN_BANK", "COLUMN_INDEX") if n not in values]
    if missing:
        raise sv_package.PackageError(f"{path}: missing {', '.join(missing)}")
    return (np.array(values["LAYER_COLUMN"]), np.array(values["LAYER_SHIFT"]),
            np.array(values["COLUMN_BANK"]), np.array(values["COLUMN_INDEX"]))


def bank_indices(shape, bank):
    index = np.zeros(shape.columns, dtype=int)
    for b in (0, 1):
        members = np.flatnonzero(bank == b)
        index[members] = np.arange(members.size)
    return index


# CHECKS

def code_check(shape, column, shift, bank, index):
    faults = []
    if column.shape != (shape.layers, shape.slots) or shift.shape != column.shape:
        return [f"table: LAYER_COLUMN or LAYER_SHIFT is not {shape.layers} x {shape.slots}"]
    if bank.shape != (shape.columns,) or index.shape != (shape.columns,):
        return [f"table: COLUMN_BANK or COLUMN_INDEX does not have {shape.columns} entries"]
    if column.min() < 0 or column.max() >= shape.columns:
        faults.append("table: column number out of range")
        return faults
    for m in range(shape.layers):
        if len(set(column[m].tolist())) != shape.slots:
            faults.append(f"weight: layer {m} repeats a column")
    weight = np.bincount(column.ravel(), minlength=shape.columns)
    for c in np.flatnonzero(weight != 3):
        faults.append(f"weight: column {c} is in {weight[c]} layers, not 3")
    if shift.min() < 0 or shift.max() >= shape.circulant:
        faults.append("table: shift out of range")
    if set(bank.tolist()) - {0, 1}:
        faults.append("banks: COLUMN_BANK holds a value other than 0 and 1")
    for b in (0, 1):
        members = np.flatnonzero(bank == b)
        if members.size != shape.bank_columns:
            faults.append(f"banks: bank {b} holds {members.size} columns, not {shape.bank_columns}")
        if sorted(index[members].tolist()) != list(range(members.size)):
            faults.append(f"banks: COLUMN_INDEX of bank {b} is not 0..{members.size - 1} once each")
    if faults:
        return faults
    for a, b, x, y in four_cycle_faults(shape, column, shift):
        faults.append(f"girth: layers {a} and {b} with columns {x} and {y} close a 4-cycle")
    size = (shape.columns - shape.info_columns) * shape.circulant
    rank = gf2_rank(parity_matrix(shape, column, shift))
    if rank != size:
        faults.append(f"rank: parity part has rank {rank} of {size}")
    return faults


def layer_bank_counts(shape, column, bank):
    return [int(np.count_nonzero(bank[column[m]] == 0)) for m in range(shape.layers)]


def report(shape, column, shift, bank, statistics, out=sys.stdout):
    closed = six_cycle_classes(shape, column, shift)
    girth = "6" if closed else "8 or more"
    print(f"girth {girth}: {closed} closed 6-cycles in the base graph ({closed * shape.circulant} in the "
          f"Tanner graph), no 4-cycles", file=out)
    bypass = statistics["bypass"]
    one_back = sum(len(v) for (distance, _), v in bypass.items() if distance == 1)
    two_back = sum(len(v) for (distance, _), v in bypass.items() if distance == 2)
    per_layer = [len(bypass.get((1, m), [])) for m in range(shape.layers)]
    print(f"bypass reads per iteration: {one_back} from the previous layer {per_layer}, "
          f"{two_back} from the layer two back", file=out)
    counts = layer_bank_counts(shape, column, bank)
    print("bank 0 / bank 1 columns per layer: "
          + " ".join(f"{n}/{shape.slots - n}" for n in counts), file=out)


def check_file(path, constants_path=sv_package.CONSTANTS_PACKAGE):
    try:
        const = sv_package.constants(constants_path)
    except sv_package.PackageError as error:
        print(f"FAIL {error}")
        return 1
    shape = Shape(const)
    try:
        column, shift, bank, index = read_table(path)
    except sv_package.PackageError as error:
        print(f"FAIL {error}")
        return 1
    faults = code_check(shape, column, shift, bank, index)
    statistics = None
    if not faults:
        faults, statistics = schedule_check(shape, const, column, bank)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{path}: {len(faults)} faults")
        return 1
    report(shape, column, shift, bank, statistics)
    print(f"{path}: weights, 4-cycles, rank, posterior, FIFO, record and load schedule hold")
    return 0


# BAD TABLE

def break_table(shape, column):
    """Swap two slots so that a shared column is read before the previous layer writes it."""
    broken = column.copy()
    for m in range(shape.layers):
        previous = broken[(m - 1) % shape.layers].tolist()
        for k in range(shape.slots):
            c = broken[m, k]
            if c in previous:
                target = previous.index(c)
                if target + shape.lag - 1 < k:
                    j = target + shape.lag - 1
                    broken[m, k], broken[m, j] = broken[m, j], broken[m, k]
                    return broken, m, k, j
    raise RuntimeError("no swap breaks the read order")


def break_two_back(shape, const, column, shift, bank):
    """Swap whole slots so that a column is read before the layer two back, its last holder, writes it."""
    layers, slots = shape.layers, shape.slots
    interval, write_delay, slot_cycles = const["LAYER_INTERVAL"], const["WRITE_DELAY"], const["SLOT_CYCLES"]
    early = [(k, j) for k in range(slots) for j in range(slots)
             if 2 * interval + slot_cycles * j < write_delay + slot_cycles * k]

    candidates = []
    for m in range(layers):
        later = (m + 2) % layers
        for c in column[m]:
            if c in column[(m + 1) % layers] or c not in column[later]:
                continue
            k_now = column[m].tolist().index(c)
            j_now = column[later].tolist().index(c)
            for k, j in early:
                broken, moved = column.copy(), shift.copy()
                swaps = [(layer, a, b) for layer, a, b in ((m, k_now, k), (later, j_now, j)) if a != b]
                for layer, a, b in swaps:
                    broken[layer, [a, b]] = broken[layer, [b, a]]
                    moved[layer, [a, b]] = moved[layer, [b, a]]
                faults, _ = schedule_check(shape, const, broken, bank)
                target = read_hazard(later, j, int(c), m)
                others = [f for f in faults if f.startswith("hazard:") and f != target]
                if target not in faults or any(f" column {c} " in f for f in others):
                    continue
                key = (later > m, len(others), len(swaps), len(faults), m, int(c))
                candidates.append((key, broken, moved, m, int(c), k, swaps, target))
    if not candidates:
        raise RuntimeError("no slot swap reads a column before the layer two back writes it")
    _, broken, moved, m, c, k, swaps, target = min(candidates, key=lambda item: item[0])
    return broken, moved, m, c, k, swaps, target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--output", default=str(sv_package.CODE_PACKAGE))
    parser.add_argument("--bad", help="also write a copy with one slot swap that breaks the read order")
    parser.add_argument("--bad-two-back", metavar="FILE",
                        help="also write a copy whose slot swaps read a column before the layer two back writes it")
    parser.add_argument("--check", metavar="FILE", help="check a table package instead of building one")
    parser.add_argument("--constants", default=str(sv_package.CONSTANTS_PACKAGE), help="constants package")
    args = parser.parse_args()
    if args.check:
        return check_file(args.check, args.constants)

    started = time.time()
    const = sv_package.constants(args.constants)
    shape = Shape(const)
    rng = np.random.default_rng(args.seed)
    sets = layer_sets(rng, shape.layers)
    placement = Placement(shape, sets, rng)
    for attempt in range(20):
        column, bank, cost = placement.anneal(MOVES)
        print(f"placement attempt {attempt}: cost {cost}")
        if cost == 0:
            break
    else:
        print("FAIL no placement found")
        return 1

    shift = choose_shifts(shape, column, rng)
    index = bank_indices(shape, bank)
    faults = code_check(shape, column, shift, bank, index)
    if not faults:
        faults, statistics = schedule_check(shape, const, column, bank)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    report(shape, column, shift, bank, statistics)

    command = f"model/construct_code.py --seed {args.seed}"
    output = Path(args.output)
    output.write_text(package_text(shape, column, shift, bank, index, command))
    print(f"wrote {output} in {time.time() - started:.1f} s")
    if args.bad:
        broken, m, k, j = break_table(shape, column)
        bad = Path(args.bad)
        text = package_text(shape, broken, shift, bank, index, command + f" --bad {args.bad}")
        text = text.replace("do not edit by hand.",
                            f"do not edit by hand.\n// Slots {j} and {k} of layer {m} are swapped so that "
                            "a shared column is read before the previous layer writes it.", 1)
        bad.write_text(text)
        print(f"wrote {bad} (layer {m}, slots {j} and {k} swapped)")
    if args.bad_two_back:
        broken, moved, m, c, k, swaps, target = break_two_back(shape, const, column, shift, bank)
        later = (m + 2) % shape.layers
        reader = f"layer {later} of the next iteration" if later < m else f"layer {later}"
        swapped = " and ".join(f"slots {min(a, b)} and {max(a, b)} of layer {layer}" for layer, a, b in swaps)
        bad = Path(args.bad_two_back)
        text = package_text(shape, broken, moved, bank, index, command + f" --bad-two-back {args.bad_two_back}")
        reason = (f"{swapped[0].upper() + swapped[1:]} are swapped with their shifts so that {reader} reads "
                  f"column {c} before layer {m} writes it back from slot {k}. Layer {(m + 1) % shape.layers} "
                  "does not hold that column, and the code itself is unchanged.")
        comment = "\n".join(textwrap.wrap(reason, 100, initial_indent="// ", subsequent_indent="// "))
        text = text.replace("do not edit by hand.", f"do not edit by hand.\n{comment}", 1)
        bad.write_text(text)
        print(f"wrote {bad} ({swapped} swapped, expected fault: {target})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
