#!/usr/bin/env python3
import argparse
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import sv_package
from citadelle_model import CHANNEL_SCALE, Code, saturate

DEFAULT_SEED = 11
CASES = sv_package.REPOSITORY / "tests" / "cases"
COMMAND = "model/gen_vectors.py"
GROUP_LANES = 8
FAILURE_KINDS = ("limit", "short frame", "early", "late flip", "upper rows")


@dataclass
class Codeword:
    name: str
    llr_beats: list                 # (tlast, tdata)
    limit: int
    stop_enable: int
    ebn0: float = None
    result: object = None
    length_error: bool = False
    bit_errors: int = None


@dataclass
class Target:
    name: str
    ebn0: float
    limit: int
    stop_enable: int
    accept: object                  # predicate on the model result
    notes: str = ""


class Generator:
    def __init__(self, seed):
        self.code = Code()
        self.seed = seed
        self.rate = self.code.info_bits / self.code.bits
        self.const = self.code.const
        self.rows_of_bit = [[] for _ in range(self.code.bits)]
        for m in range(self.code.layers):
            for r in range(self.code.size):
                for bit in self.code.edge_bits[m, r]:
                    self.rows_of_bit[bit].append((m, r))

    # STREAMS

    def llr_beats(self, llr, beats=None, tlast_beat=None):
        width = self.const["LLR_WIDTH"]
        per_beat = 64 // width
        total = self.const["LLR_BEATS"] if beats is None else beats
        last = total - 1 if tlast_beat is None else tlast_beat
        values = np.asarray(llr, dtype=np.int64) & ((1 << width) - 1)
        out = []
        for b in range(total):
            data = 0
            for j, v in enumerate(values[per_beat * b:per_beat * (b + 1)]):
                data |= int(v) << (width * j)
            out.append((int(b == last), data))
        return out

    def output_beats(self, word):
        beats = []
        if not word.length_error:
            hard = word.result.hard
            for b in range(self.const["OUTPUT_BEATS"]):
                bits = hard[64 * b:64 * (b + 1)]
                beats.append((0, int(sum(int(bit) << i for i, bit in enumerate(bits)))))
        status = self.code.status_word(word.result, word.limit, word.stop_enable, word.length_error)
        beats.append((1, status))
        return beats

    def meta(self, word):
        cycles = 0 if word.length_error else self.code.codeword_cycles(word.result.layers)
        data_beats = 0 if word.length_error else self.const["OUTPUT_BEATS"]
        return cycles | word.limit << 16 | word.stop_enable << 20 | data_beats << 24

    # CODEWORDS

    def random_codeword(self, target, set_index, position):
        for attempt in range(400):
            rng = np.random.default_rng([self.seed, set_index, position, attempt])
            info = rng.integers(0, 2, self.code.info_bits, dtype=np.uint8)
            word = self.code.encode(info)
            llr = self.code.channel(word, self.code.sigma_for(target.ebn0, self.rate), rng)
            result = self.code.decode(llr, target.limit, target.stop_enable)
            if target.accept(result):
                errors = int(np.count_nonzero(result.hard != info))
                return Codeword(target.name, self.llr_beats(llr), target.limit, target.stop_enable,
                                target.ebn0, result, bit_errors=errors)
        raise RuntimeError(f"no codeword found for {target.name} at {target.ebn0} dB")

    def garbage_codeword(self, name, set_index, position, beats, tlast_beat, limit, stop_enable):
        rng = np.random.default_rng([self.seed, set_index, position])
        width = self.const["LLR_WIDTH"]
        llr = rng.integers(-(1 << (width - 1)), 1 << (width - 1), beats * (64 // width))
        return Codeword(name, self.llr_beats(llr, beats, tlast_beat), limit, stop_enable, length_error=True)

    def random_llr_codeword(self, name, set_index, position, limit, stop_enable):
        rng = np.random.default_rng([self.seed, set_index, position])
        width = self.const["LLR_WIDTH"]
        llr = rng.integers(-(1 << (width - 1)), 1 << (width - 1), self.code.bits)
        result = self.code.decode(llr, limit, stop_enable)
        return Codeword(name, self.llr_beats(llr), limit, stop_enable, result=result)

    def strong_row_codeword(self, name, set_index, position, row, stuck_bit, limit, stop_enable):
        """Noisy all-zero codeword around a strong row, kept only if a stuck subtract bit in that row shows."""
        code = self.code
        for attempt in range(4000):
            rng = np.random.default_rng([self.seed, set_index, position, attempt])
            sigma = rng.uniform(0.8, 1.4)
            llr = np.clip(np.rint((1.0 + sigma * rng.standard_normal(code.bits)) * CHANNEL_SCALE), -8, 7).astype(int)
            layer = rng.integers(0, code.layers)
            weak_slot = rng.integers(0, code.slots)

            # The other edges of the row and every bit of their other rows are strong, so the
            # row's second minimum reaches 8 while the weak edge and the rest stay noisy.
            edges = code.edge_bits[layer, row]
            weak = edges[weak_slot]
            strong = set(edges.tolist()) - {weak}
            for bit in list(strong):
                for m, r in self.rows_of_bit[bit]:
                    if (m, r) != (layer, row) and weak not in code.edge_bits[m, r]:
                        strong |= set(code.edge_bits[m, r].tolist())
            strong.discard(weak)
            llr[sorted(strong)] = 7
            llr[weak] = rng.integers(-8, 4)

            result = code.decode(llr, limit, stop_enable)
            faulty = decode_with_stuck_bit(code, llr, limit, stop_enable, row, stuck_bit)
            if faulty.layers != result.layers or not np.array_equal(faulty.hard, result.hard):
                return Codeword(name, self.llr_beats(llr), limit, stop_enable, result=result)
        raise RuntimeError(f"no strong-row codeword found for row {row}")

    def late_flip_codeword(self, name, set_index, position, limit, stop_enable):
        """All-zero codeword at +7 with random LLRs around one row of the last layer, kept when its last
        layers read every row even and the last one still flips a sign."""
        code = self.code
        for attempt in range(4000):
            rng = np.random.default_rng([self.seed, set_index, position, attempt])
            llr = np.full(code.bits, 7)
            near = set(code.edge_bits[code.layers - 1, rng.integers(0, code.size)].tolist())
            picked = np.array(sorted(near))
            picked = picked[rng.random(len(picked)) < rng.uniform(0.05, 0.5)]
            llr[picked] = rng.integers(-8, 8, len(picked))
            result = code.decode(llr, limit, stop_enable)
            if not late_flip_problems(result, code.layers):
                return Codeword(name, self.llr_beats(llr), limit, stop_enable, result=result)
        raise RuntimeError(f"no late-flip codeword found at limit {limit}")

    def upper_rows_codeword(self, name, set_index, position, limit, stop_enable):
        """All-zero codeword at +7 with wrong bits whose every row lies in lanes 64 to 127."""
        code = self.code
        upper = code.size // 2
        candidates = [bit for bit in range(code.bits) if all(r >= upper for _, r in self.rows_of_bit[bit])]
        for attempt in range(400):
            rng = np.random.default_rng([self.seed, set_index, position, attempt])
            llr = np.full(code.bits, 7)

            taken = set()
            for bit in rng.permutation(candidates)[:rng.integers(12, 32)]:
                rows = set(self.rows_of_bit[bit])
                if rows & taken:
                    continue
                taken |= rows
                llr[bit] = rng.integers(-8, 0)

            result = code.decode(llr, limit, stop_enable)
            if not upper_rows_problems(result, code.layers, upper):
                return Codeword(name, self.llr_beats(llr), limit, stop_enable, result=result)
        raise RuntimeError("no codeword found that fails rows of the upper lanes only")

    def pattern_codeword(self):
        i = np.arange(self.code.bits)
        llr = (i * 7 + i // 16) % 15 - 7
        result = self.code.decode(llr, 1, 1)
        return Codeword("pattern", self.llr_beats(llr), 1, 1, result=result)


def decode_with_stuck_bit(code, llr, limit, stop_enable, row, stuck_bit):
    """The model's decoder with one bit of the subtracted magnitude of one row held at 0."""
    c = code.const
    width, top, offset, lanes = c["POSTERIOR_WIDTH"], c["MAGNITUDE_MAX"], c["MESSAGE_OFFSET"], c["LANES"]
    posterior = saturate(np.asarray(llr, dtype=int), c["LLR_WIDTH"]).copy()
    minimum1 = np.zeros((code.layers, lanes), dtype=int)
    minimum2 = np.zeros((code.layers, lanes), dtype=int)
    index = np.zeros((code.layers, lanes), dtype=int)
    message_sign = np.zeros((code.layers, lanes, code.slots), dtype=bool)
    slot = np.arange(code.slots)[None, :]
    failed = []
    odd = []
    layer = 0
    while True:
        m = layer % code.layers
        bits = code.edge_bits[m]
        old = posterior[bits]
        if layer < code.layers:
            message_old = np.zeros_like(old)
        else:
            magnitude = np.where(slot == index[m][:, None], minimum2[m][:, None], minimum1[m][:, None])
            magnitude[row] &= ~(1 << stuck_bit)
            message_old = np.where(message_sign[m], -magnitude, magnitude)

        q = saturate(old - message_old, width)
        edge_sign = q < 0
        magnitude = np.minimum(np.abs(q), top)
        first = np.argmin(magnitude, axis=1)
        low = magnitude[np.arange(lanes), first]
        rest = magnitude.copy()
        rest[np.arange(lanes), first] = top
        second = rest.min(axis=1)
        product = np.logical_xor.reduce(edge_sign, axis=1)
        minimum1[m] = np.maximum(low - offset, 0)
        minimum2[m] = np.maximum(second - offset, 0)
        index[m] = first
        message_sign[m] = product[:, None] ^ edge_sign

        magnitude = np.where(slot == first[:, None], minimum2[m][:, None], minimum1[m][:, None])
        new = saturate(q + np.where(message_sign[m], -magnitude, magnitude), width)
        flips = (new < 0) != (old < 0)
        parity = np.logical_xor.reduce(old < 0, axis=1)
        posterior[bits] = new
        odd.append(parity)
        failed.append(parity | flips.any(axis=1))

        if layer >= code.layers - 1 and stop_enable and not any(mask.any() for mask in failed[-code.layers:]):
            return code.result(posterior, layer + 1, True, False, failed, odd)
        if layer + 1 == code.layers * limit:
            return code.result(posterior, layer + 1, False, True, failed, odd)
        layer += 1


# FAILED-ROW CASES

def late_flip_problems(result, window):
    problems = []
    if any(mask.any() for mask in result.odd[-window:]):
        problems.append("a row of the last eight layers read odd")
    if not result.failed[-1].any():
        problems.append("the last layer flipped no sign")
    if result.unsatisfied < 1:
        problems.append("U is 0")
    return problems


def upper_rows_problems(result, window, upper):
    failed = np.array(result.failed[-window:])
    problems = []
    if failed[:, :upper].any():
        problems.append("a row below lane 64 failed")
    groups = {int(lane) // GROUP_LANES for lane in np.flatnonzero(failed.any(axis=0))}
    if len(groups) != upper // GROUP_LANES:
        problems.append(f"failed rows in lane groups {sorted(groups)} only")
    if result.unsatisfied < 1:
        problems.append("U is 0")
    return problems


def converged(low, high):
    return lambda r: r.converged and low <= r.layers <= high


def limit_reached(r):
    return r.limit_reached and not r.converged


def sets(generator):
    """Codewords of every set, in stream order."""
    out = {}
    workload = [
        Target("clean", 11.0, 4, 1, converged(8, 8)),
        Target("early", 8.0, 4, 1, converged(9, 16)),
        Target("limit", 4.0, 4, 1, limit_reached),
        Target("middle", 6.0, 4, 1, converged(17, 24)),
        Target("late", 4.8, 4, 1, converged(25, 31)),
        Target("limit", 4.2, 4, 1, limit_reached),
        Target("early", 7.0, 4, 1, converged(9, 16)),
        Target("middle", 5.5, 4, 1, converged(17, 24)),
    ]
    out["workload"] = [generator.random_codeword(t, 0, n) for n, t in enumerate(workload)]

    short = [
        Target("clean", 11.0, 4, 1, converged(8, 8)),
        Target("early", 8.0, 4, 1, converged(9, 16)),
        Target("clean", 11.0, 4, 1, converged(8, 8)),
    ]
    out["short"] = [generator.random_codeword(t, 1, n) for n, t in enumerate(short)]

    limits = [
        Target("limit 1", 8.0, 1, 1, lambda r: r.limit_reached and r.layers == 8),
        Target("no stop", 8.0, 15, 0, lambda r: r.limit_reached and r.layers == 120),
        Target("limit 15", 4.2, 15, 1, converged(33, 119)),
    ]
    out["limits"] = [generator.random_codeword(t, 2, n) for n, t in enumerate(limits)]

    beats = generator.const["LLR_BEATS"]
    out["malformed"] = [
        generator.garbage_codeword("short frame", 3, 0, 100, 99, 4, 1),
        generator.garbage_codeword("long frame", 3, 1, beats + 24, beats + 23, 4, 1),
        generator.random_codeword(Target("early", 8.0, 4, 1, converged(9, 16)), 3, 2),
    ]

    out["pattern"] = [generator.pattern_codeword()]

    # Far below the code's threshold the posteriors stay small for many iterations, so the
    # message arithmetic of later iterations is seen without saturation. The clean codeword follows
    # the random LLRs back to back at the same settings. Its seed position is 4 so that the codewords
    # around it keep their streams.
    out["noise"] = [
        generator.random_codeword(Target("noise", 2.0, 4, 0, limit_reached), 5, 0),
        generator.random_codeword(Target("noise", 3.0, 4, 0, limit_reached), 5, 1),
        generator.random_llr_codeword("random LLR", 5, 2, 4, 0),
        generator.random_codeword(Target("clean", 11.0, 4, 0, lambda r: limit_reached(r) and r.unsatisfied == 0), 5, 4),
        generator.random_codeword(Target("noise", 3.5, 4, 1, limit_reached), 5, 3),
    ]

    # Rows 44 and 81 hold the lanes whose message bits 3 and 2 no other set reaches.
    out["rows"] = [
        generator.strong_row_codeword("strong row 44", 6, 0, 44, 3, 4, 1),
        generator.strong_row_codeword("strong row 44", 6, 1, 44, 3, 4, 0),
        generator.strong_row_codeword("strong row 81", 6, 2, 81, 2, 4, 1),
        generator.strong_row_codeword("strong row 81", 6, 3, 81, 2, 4, 0),
    ]

    # A limit-reached codeword leaves failed rows in the window, so the length error after it shows
    # that U is forced to 0. A row that reads even cannot flip a sign in the first iteration, because
    # every message it sends agrees with the signs it read, so the late flip needs later iterations.
    out["failures"] = [
        generator.random_codeword(Target("limit", 4.0, 2, 1, limit_reached), 7, 0),
        generator.garbage_codeword("short frame", 7, 1, 100, 99, 2, 1),
        generator.random_codeword(Target("early", 8.0, 4, 1, converged(9, 16)), 7, 2),
        generator.late_flip_codeword("late flip", 7, 3, 3, 0),
        generator.upper_rows_codeword("upper rows", 7, 4, 1, 1),
    ]
    return out


def failure_case_problems(kinds, words, window, upper):
    """What the failures set must show, codeword by codeword."""
    problems = []
    if [word.name for word in words] != list(kinds):
        return [f"codewords {[word.name for word in words]}, expected {list(kinds)}"]
    for position, word in enumerate(words):
        r = word.result
        if word.name == "limit" and not (r.limit_reached and word.stop_enable and r.unsatisfied > 0):
            problems.append(f"codeword {position} does not reach the limit with U > 0")
        if word.name == "short frame" and not word.length_error:
            problems.append(f"codeword {position} has no length error")
        if word.name == "early" and not r.converged:
            problems.append(f"codeword {position} does not converge")
        if word.name == "late flip":
            problems += [f"codeword {position}: {text}" for text in late_flip_problems(r, window)]
        if word.name == "upper rows":
            problems += [f"codeword {position}: {text}" for text in upper_rows_problems(r, window, upper)]
    return problems


def clean_pair_problems(words):
    """The noise set must hold two limit-reached codewords in a row at one setting, U > 0 then U = 0."""
    for before, after in zip(words, words[1:]):
        if before.length_error or after.length_error:
            continue
        if (before.limit, before.stop_enable) != (after.limit, after.stop_enable):
            continue
        if (limit_reached(before.result) and limit_reached(after.result)
                and before.result.unsatisfied > 0 and after.result.unsatisfied == 0):
            return []
    return ["no two limit-reached codewords in a row at one setting with U > 0 and then U = 0"]


def failure_case_text(words, window):
    lines = []
    for word in words:
        if word.name == "late flip":
            r = word.result
            lines.append(f"late flip: every row of layers {r.layers - window} to {r.layers - 1} read even, "
                         f"{np.count_nonzero(r.failed[-1])} rows of layer {r.layers - 1} flipped a sign, "
                         f"U = {r.unsatisfied}")
        if word.name == "upper rows":
            failed = np.array(word.result.failed[-window:])
            lanes = np.flatnonzero(failed.any(axis=0))
            lines.append(f"upper rows: failed rows in lanes {lanes.min()} to {lanes.max()} only, "
                         f"U = {word.result.unsatisfied}")
    return lines


def hex_lines(beats):
    return "".join(f"{tlast << 64 | data:017x}\n" for tlast, data in beats)


def readme_text(command, summary):
    rows = []
    for name, words in summary.items():
        for n, word in enumerate(words):
            if word.length_error:
                outcome = ("length error", "-", "0", "0")
            else:
                r = word.result
                state = "converged" if r.converged else "limit reached"
                outcome = (state, str(r.layers), str(word.code_cycles), str(r.unsatisfied))
            ebn0 = "-" if word.ebn0 is None else f"{word.ebn0:.1f}"
            rows.append((name, str(n), word.name, ebn0, str(word.limit), str(word.stop_enable)) + outcome)
    header = ("Set", "Codeword", "Kind", "Eb/N0 (dB)", "Limit", "Stop", "Outcome", "L", "Cycles", "U")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = "\n".join(lines)
    return f"""Test vectors
============

The files in this folder are generated by ``{command}`` from the code table and
constants in ``rtl/``, and must be regenerated whenever either changes. The testbench reads the
hex files with ``$readmemh`` from the folder that ``+cases`` names, by default ``tests/cases/``
below the folder it runs in. ``bad_code_pkg.sv`` is generated by
``model/construct_code.py --bad tests/cases/bad_code_pkg.sv`` and must fail
``model/construct_code.py --check``. ``bad_code_two_back_pkg.sv`` is generated by
``model/construct_code.py --bad-two-back tests/cases/bad_code_two_back_pkg.sv`` and must fail the
same check with a hazard in which a layer reads a column before the layer two back writes it.

Every set ``SET`` has four files:

- ``SET.llr.hex`` holds one LLR stream beat per line in 17 hex digits. Bit 64 is ``llr_tlast`` and
  bits 63 to 0 are ``llr_tdata``. The codewords of the set follow each other.
- ``SET.out.hex`` holds the expected decoded stream in the same form, with bit 64 as ``dec_tlast``.
  A decoded codeword gives 128 data beats and its status beat, and a codeword with a length error
  gives its status beat only. The status beat carries U, the failed row tests of the last eight
  layers, in bits 31 to 21, and the table below gives it for every codeword. Bit 3 of the status
  beat is the clean flag. It is set for a converged codeword and for one that reached the limit
  with U = 0, and it is 0 for a length error.
- ``SET.meta.hex`` holds one line per codeword in 8 hex digits. Bits 15 to 0 are the expected
  codeword cycles without stalls (0 for a length error), bits 19 to 16 the iteration limit and
  bit 20 the stop enable to program before the codeword, and bits 31 to 24 the number of data beats.
- ``SET.count.hex`` holds the number of codewords in the set.

Channel LLRs come from BPSK over AWGN at the Eb/N0 given below, quantised with 8 LLR steps per unit
of amplitude and clipped to -8 to 7. The ``malformed`` set ends its first codeword on beat 100 and
its second on beat 600. The ``pattern`` codeword is not encoded: the LLR of bit i is
((7 i + i / 16) mod 15) - 7, so a wrong nibble or plane order in the loader changes its output.
A ``rows`` codeword is an all-zero codeword with Gaussian noise of random strength in which one
row of one layer is strong but for one edge. The other edges of that row and all bits of their
other rows carry +7, so the stored second minimum of the row reaches 8. The codeword is kept only
if a copy of the model's decoder, with one bit of that row's subtracted magnitude held at 0 (bit 3
for row 44, bit 2 for row 81), gives a different decoded word or layer count.

The ``failures`` set holds the cases for U. A codeword that reaches the limit with U above 0 is
followed by a short frame, whose U must read 0, and by a codeword that converges. The ``late flip``
codeword is an all-zero codeword at +7 with random LLRs on the bits of one row of layer 7. It is
kept only if every row of its last eight layers reads even parity and the last layer still flips a
sign, so its U counts flipped rows alone. A row that reads even cannot flip a sign in the first
iteration, because every message it sends agrees with the signs it read, so the codeword runs at
limit 3. The ``upper rows`` codeword is an all-zero codeword at +7
with wrong bits whose rows all lie in lanes 64 to 127, no two in one row. It is kept only if its
failed rows lie in those lanes alone and in all eight of their lane groups.

The ``noise`` set runs back to back at limit 4 with the stop enable at 0 from its first codeword
to its fourth. Its ``clean`` codeword comes right after the random LLRs (U above 0) and reaches the
limit with U = 0, so its clean bit is 1 while the codeword before it has 0. A design that reads the
previous codeword's U for the clean bit fails on this pair.

``model/gen_vectors.py --check`` decodes every stream again and prints these properties.

{table}

Fault inputs
------------

The folder ``faults`` holds the bad inputs with which sign-off shows that each of the project's own
checks can fail. Three scripts read the final layout and write a damaged copy under
``build/faults/``, and the patch takes a control register of the RTL off the reset. Each script
stops with an error if its input is missing or the edit cannot be made. Given their input and output
paths as arguments (the scan fault also the chain report), the scripts plant the same faults in the
layout of ECO 1.

======================  =========================================================  ========================  =========================
Fault                   Change                                                     Check                     Printed on a catch
======================  =========================================================  ========================  =========================
``scan_input_tied``     SI of the middle flop of chain 0 tied to 0 in the netlist  ``make scan-shift``       ``SCAN FAIL``
``loader_ready_reset``  the loader's ``ready`` flag no longer reset                ``make reset-x``          ``RESET X FAIL``
``withdrawn_sram``      one SRAM of the DEF made a ``fakeram_256x128``             ``make check-withdrawn``  ``withdrawn shape``
``slvt_share``          RVT and LVT cells of the DEF swapped to SLVT up to 40%     ``make check-slvt``       ``over the limit of 32%``
======================  =========================================================  ========================  =========================

Without a planted copy the same commands check the built files and must pass, which is how sign-off
runs them in its clean copy of the project. Delete ``build/faults/`` after planting a fault outside
sign-off, because a planted copy that is carried into that clean copy makes the clean run fail.

``record_gate_stuck.patch`` is not a sign-off fault. ``make gate-check`` applies it to a copy of the
RTL under ``build/gate_check/`` and must see the clock-gate activity check fail on it
(``GATE CHECK FAIL``, record clock without a boundary): it holds every lane group's record gate on,
which changes only power, as sign-off's surviving mutant 8 does in one group.
"""


def read_hex(path, digits):
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    for line in lines:
        if len(line) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in line):
            raise ValueError(f"{path}: bad line '{line}'")
    return [int(line, 16) for line in lines]


def check_vectors(folder):
    """Re-frame every LLR stream, decode it with the model and compare with the stored files."""
    generator = Generator(DEFAULT_SEED)
    const = generator.const
    width = const["LLR_WIDTH"]
    per_beat = 64 // width
    faults = 0
    upper = generator.code.size // 2
    window = generator.code.layers
    for name in ("workload", "short", "limits", "malformed", "pattern", "noise", "rows", "failures"):
        try:
            stream = read_hex(Path(folder) / f"{name}.llr.hex", 17)
            decoded = read_hex(Path(folder) / f"{name}.out.hex", 17)
            meta = read_hex(Path(folder) / f"{name}.meta.hex", 8)
            count = read_hex(Path(folder) / f"{name}.count.hex", 8)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            faults += 1
            continue

        frames, current = [], []
        for beat in stream:
            current.append(beat)
            if beat >> 64:
                frames.append(current)
                current = []
        problems = []
        if current:
            problems.append("stream ends without tlast")
        if count != [len(frames)] or len(meta) != len(frames):
            problems.append(f"{len(frames)} frames, count file {count}, {len(meta)} meta lines")

        expected = []
        words = []
        for position, (frame, word_meta) in enumerate(zip(frames, meta)):
            limit, stop_enable = word_meta >> 16 & 0xF, word_meta >> 20 & 1
            kind = FAILURE_KINDS[position] if name == "failures" and position < len(FAILURE_KINDS) else name
            word = Codeword(kind, frame, limit, stop_enable)
            words.append(word)
            if len(frame) == const["LLR_BEATS"]:
                values = [(beat >> (width * j)) & ((1 << width) - 1) for beat in frame for j in range(per_beat)]
                llr = np.array([v - (1 << width) if v >> (width - 1) else v for v in values])
                word.result = generator.code.decode(llr, limit, stop_enable)
            else:
                word.length_error = True
            if generator.meta(word) != word_meta:
                problems.append(f"codeword {position}: meta {word_meta:08x}, model gives {generator.meta(word):08x}")
            expected += [tlast << 64 | data for tlast, data in generator.output_beats(word)]
        if expected != decoded:
            first = next((i for i, (a, b) in enumerate(zip(expected, decoded)) if a != b),
                         min(len(expected), len(decoded)))
            problems.append(f"decoded stream differs from the model from beat {first} "
                            f"({len(decoded)} beats stored, {len(expected)} expected)")
        if name == "failures":
            problems += failure_case_problems(FAILURE_KINDS, words, window, upper)
        if name == "noise" and not problems:
            problems += clean_pair_problems(words)
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        if not problems:
            print(f"PASS {name}: {len(frames)} codewords, {len(decoded)} decoded beats match the model")
            if name == "failures":
                for line in failure_case_text(words, window):
                    print(f"PASS {name}: {line}")
            if name == "noise":
                print(f"PASS {name}: limit reached with U > 0 and then U = 0 in a row at one setting")
        faults += len(problems)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--output", default=str(CASES))
    parser.add_argument("--check", metavar="FOLDER", help="check stored vectors against the model")
    args = parser.parse_args()
    if args.check:
        return check_vectors(args.check)
    started = time.time()

    generator = Generator(args.seed)
    out = Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    summary = sets(generator)
    problems = failure_case_problems(FAILURE_KINDS, summary["failures"], generator.code.layers,
                                     generator.code.size // 2)
    problems += clean_pair_problems(summary["noise"])
    if problems:
        raise RuntimeError("; ".join(problems))
    total = 0
    for name, words in summary.items():
        llr, decoded, meta = [], [], []
        for word in words:
            llr += word.llr_beats
            decoded += generator.output_beats(word)
            meta.append(generator.meta(word))
            word.code_cycles = meta[-1] & 0xFFFF
        files = {
            f"{name}.llr.hex": hex_lines(llr),
            f"{name}.out.hex": hex_lines(decoded),
            f"{name}.meta.hex": "".join(f"{m:08x}\n" for m in meta),
            f"{name}.count.hex": f"{len(words):08x}\n",
        }
        for file_name, text in files.items():
            (out / file_name).write_text(text)
            total += len(text)

        for n, word in enumerate(words):
            if word.length_error:
                print(f"{name:9s} {n}  {word.name:12s} length error, {len(word.llr_beats)} beats")
            else:
                r = word.result
                print(f"{name:9s} {n}  {word.name:12s} L {r.layers:3d}  converged {int(r.converged)}  "
                      f"limit reached {int(r.limit_reached)}  U {r.unsatisfied:4d}  cycles {word.code_cycles}  "
                      f"bit errors {'-' if word.bit_errors is None else word.bit_errors}")

    for line in failure_case_text(summary["failures"], generator.code.layers):
        print(line)
    command = COMMAND + ("" if args.seed == DEFAULT_SEED else f" --seed {args.seed}")
    (out / "README.rst").write_text(readme_text(command, summary))
    print(f"wrote {total / 1e6:.2f} MB of vectors to {out} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
