#!/usr/bin/env python3
import argparse
import hashlib
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import construct_code
import sv_package

BUILD = sv_package.REPOSITORY / "build" / "model"
CHANNEL_SCALE = 8.0            # LLR steps per unit of received amplitude


def saturate(value, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    return np.clip(value, low, high)


def pack_bits(bits):
    """Bit vector to little-endian 64-bit words (bit j in word j // 64, place j % 64)."""
    return np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").view(np.uint64)


def unpack_bits(words, count):
    return np.unpackbits(words.view(np.uint8), bitorder="little")[:count]


@dataclass
class Result:
    hard: np.ndarray             # hard decisions of the information bits
    posterior: np.ndarray        # final posterior of every codeword bit
    layers: int
    converged: bool
    limit_reached: bool
    failed: list                 # rows whose test failed, one mask per layer decoded
    odd: list                    # rows read with odd parity, one mask per layer decoded
    unsatisfied: int             # U, failed rows of the last eight layers


class Code:
    def __init__(self, code_package=sv_package.CODE_PACKAGE, constants_package=sv_package.CONSTANTS_PACKAGE):
        self.const = sv_package.constants(constants_package)
        self.code_package = Path(code_package)
        self.column, self.shift, self.bank, self.index = construct_code.read_table(self.code_package)
        c = self.const
        self.shape = construct_code.Shape(c)
        self.size = c["CIRCULANT"]
        self.layers = c["LAYERS"]
        self.slots = c["ROW_WEIGHT"]
        self.bits = c["COLUMNS"] * self.size
        self.info_bits = c["INFO_COLUMNS"] * self.size
        self.parity_bits = self.bits - self.info_bits

        # codeword bit of row r, slot k of each layer
        rows = np.arange(c["LANES"])[:, None]
        self.edge_bits = np.array([self.size * self.column[m][None, :] + (rows + self.shift[m][None, :]) % self.size
                                   for m in range(self.layers)])
        self._generator = None

    # PARITY-CHECK MATRIX

    def check_rows(self):
        rows = np.zeros((self.layers * self.size, self.bits // 64), dtype=np.uint64)
        for m in range(self.layers):
            bit = self.edge_bits[m]
            row = m * self.size + np.arange(self.size)[:, None] + np.zeros_like(bit)
            np.bitwise_or.at(rows, (row.ravel(), (bit // 64).ravel()),
                             np.left_shift(np.uint64(1), (bit % 64).astype(np.uint64)).ravel())
        return rows

    def syndrome(self, codeword):
        words = pack_bits(codeword)
        return (np.bitwise_count(self.check_rows() & words).sum(axis=1) & 1).astype(np.uint8)

    # ENCODER

    def generator(self):
        """Rows A of p = A u over GF(2), cached under build/ by the table's content."""
        if self._generator is not None:
            return self._generator
        digest = hashlib.sha256(self.code_package.read_bytes()).hexdigest()[:16]
        cache = BUILD / f"encoder_{digest}.npy"
        if cache.is_file():
            self._generator = np.load(cache)
            return self._generator
        rows = self.check_rows()
        info_words = self.info_bits // 64
        augmented = np.concatenate([rows[:, info_words:], rows[:, :info_words]], axis=1)
        count = self.parity_bits
        for bit in range(count):
            word, mask = bit // 64, np.uint64(1) << np.uint64(bit % 64)
            candidates = np.flatnonzero(augmented[bit:, word] & mask) + bit
            if candidates.size == 0:
                raise ValueError("parity part of the code table is singular")
            pivot = candidates[0]
            if pivot != bit:
                augmented[[bit, pivot]] = augmented[[pivot, bit]]
            others = np.flatnonzero(augmented[:, word] & mask)
            others = others[others != bit]
            augmented[others] ^= augmented[bit]
        self._generator = np.ascontiguousarray(augmented[:, count // 64:])
        BUILD.mkdir(parents=True, exist_ok=True)
        np.save(cache, self._generator)
        return self._generator

    def encode(self, info):
        info = np.asarray(info, dtype=np.uint8)
        words = pack_bits(info)
        parity = (np.bitwise_count(self.generator() & words).sum(axis=1) & 1).astype(np.uint8)
        return np.concatenate([info, parity])

    # CHANNEL

    def channel(self, codeword, sigma, rng):
        """BPSK over AWGN, quantised to 4-bit LLRs (positive means bit 0)."""
        width = self.const["LLR_WIDTH"]
        received = 1.0 - 2.0 * np.asarray(codeword, dtype=float) + sigma * rng.standard_normal(len(codeword))
        return saturate(np.rint(received * CHANNEL_SCALE).astype(int), width)

    @staticmethod
    def sigma_for(ebn0_db, rate):
        return float(np.sqrt(1.0 / (2.0 * rate * 10 ** (ebn0_db / 10.0))))

    # DECODER

    def decode(self, llr, limit, stop_enable):
        c = self.const
        width = c["POSTERIOR_WIDTH"]
        top = c["MAGNITUDE_MAX"]
        offset = c["MESSAGE_OFFSET"]
        lanes = c["LANES"]
        if not 1 <= limit <= 15:
            raise ValueError("iteration limit must be 1..15")

        posterior = saturate(np.asarray(llr, dtype=int), c["LLR_WIDTH"]).copy()
        minimum1 = np.zeros((self.layers, lanes), dtype=int)
        minimum2 = np.zeros((self.layers, lanes), dtype=int)
        index = np.zeros((self.layers, lanes), dtype=int)
        message_sign = np.zeros((self.layers, lanes, self.slots), dtype=bool)
        slot = np.arange(self.slots)[None, :]
        failed = []
        odd = []

        layer = 0
        while True:
            m = layer % self.layers
            bits = self.edge_bits[m]
            old = posterior[bits]

            if layer < self.layers:
                message_old = np.zeros_like(old)
            else:
                magnitude = np.where(slot == index[m][:, None], minimum2[m][:, None], minimum1[m][:, None])
                message_old = np.where(message_sign[m], -magnitude, magnitude)

            # phase 1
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

            # phase 2
            magnitude = np.where(slot == first[:, None], minimum2[m][:, None], minimum1[m][:, None])
            message_new = np.where(message_sign[m], -magnitude, magnitude)
            new = saturate(q + message_new, width)
            flips = (new < 0) != (old < 0)
            parity = np.logical_xor.reduce(old < 0, axis=1)
            posterior[bits] = new
            odd.append(parity)
            failed.append(parity | flips.any(axis=1))

            # stop rule
            if layer >= self.layers - 1 and stop_enable and not any(mask.any() for mask in failed[-self.layers:]):
                return self.result(posterior, layer + 1, True, False, failed, odd)
            if layer + 1 == self.layers * limit:
                return self.result(posterior, layer + 1, False, True, failed, odd)
            layer += 1

    def result(self, posterior, layers, converged, limit_reached, failed, odd):
        hard = (posterior[:self.info_bits] < 0).astype(np.uint8)
        unsatisfied = int(sum(np.count_nonzero(mask) for mask in failed[-self.layers:]))
        return Result(hard, posterior, layers, converged, limit_reached, failed, odd, unsatisfied)

    # TIMING

    def codeword_cycles(self, layers):
        """First LLR beat to the status beat, no stalls on either stream."""
        c = self.const
        last_beat = c["LLR_BEATS"] - 1
        last_write = c["WRITE_DELAY"] + c["READ_SLOTS"] * c["SLOT_CYCLES"] - 1
        return last_beat + c["LOAD_GAP"] + (layers - 1) * c["LAYER_INTERVAL"] + last_write + c["UNLOAD_CYCLES"] + 1

    def status_word(self, result=None, limit=4, stop_enable=1, length_error=False):
        c = self.const
        word = (limit & 0xF) << c["STATUS_LIMIT_LSB"] | (stop_enable & 1) << c["STATUS_STOP_ENABLE"]
        if length_error:
            return word | 1 << c["STATUS_LENGTH_ERROR"]
        word |= int(result.converged) << c["STATUS_CONVERGED"]
        word |= int(result.limit_reached) << c["STATUS_LIMIT_REACHED"]
        word |= result.layers << c["STATUS_LAYERS_LSB"]
        if result.unsatisfied >> c["FAILURES_WIDTH"]:
            raise ValueError(f"U of {result.unsatisfied} does not fit the status field")
        word |= result.unsatisfied << c["STATUS_FAILURES_LSB"]
        word |= int(clean(result)) << c["STATUS_CLEAN"]
        return word


def clean(result):
    return result.converged or (result.limit_reached and result.unsatisfied == 0)


# SELF-TEST

def selftest(code_package):
    failures = 0

    def check(name, ok, detail=""):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        failures += not ok

    try:
        code = Code(code_package)
    except (sv_package.PackageError, OSError) as error:
        check("read code table", False, str(error))
        return 1
    shape = code.shape

    faults = construct_code.four_cycle_faults(shape, code.column, code.shift)
    check("no 4-cycles", not faults, f"{len(faults)} found" if faults else "")
    rank = construct_code.gf2_rank(construct_code.parity_matrix(shape, code.column, code.shift))
    check("parity part has full rank", rank == code.parity_bits, f"rank {rank} of {code.parity_bits}")
    if faults or rank != code.parity_bits:
        return 1

    rng = np.random.default_rng(1)
    info = rng.integers(0, 2, code.info_bits, dtype=np.uint8)
    word = code.encode(info)
    check("encoder output is systematic", np.array_equal(word[:code.info_bits], info))
    check("encoder output meets every parity check", not code.syndrome(word).any())
    llr_max = (1 << (code.const["LLR_WIDTH"] - 1)) - 1
    noiseless = np.where(word == 0, llr_max, -llr_max - 1)
    result = code.decode(noiseless, limit=4, stop_enable=1)
    check("noiseless codeword stops after layer 7", result.converged and result.layers == code.layers,
          f"L = {result.layers}, converged {result.converged}")
    check("noiseless codeword has U = 0", result.unsatisfied == 0, f"U = {result.unsatisfied}")
    check("noiseless codeword decodes to the sent bits", np.array_equal(result.hard, info))

    broken = word.copy()
    broken[code.info_bits + 5] ^= 1
    check("a flipped parity bit breaks the parity checks", code.syndrome(broken).sum() == 3,
          f"{code.syndrome(broken).sum()} checks fail")
    strong = np.where(broken == 0, llr_max, -llr_max - 1)
    result = code.decode(strong, limit=1, stop_enable=1)
    check("decoder does not report convergence for it in 8 layers",
          not result.converged and result.limit_reached and result.layers == code.layers,
          f"L = {result.layers}, converged {result.converged}")
    counted = [int(np.count_nonzero(mask)) for mask in result.failed]
    check("U counts the two rows that read the broken bit before it flipped", result.unsatisfied == 2 == sum(counted),
          f"U = {result.unsatisfied}, failed rows by layer {counted}")
    word = code.status_word(result, limit=1, stop_enable=1)
    check("status word carries U in bits 31:21 and no clean bit at the limit with U > 0",
          word == 2 << 21 | 1 << 20 | 1 << 16 | 8 << 8 | 1 << 1, f"{word:08x}")
    result = code.decode(strong, limit=4, stop_enable=1)
    check("decoder corrects it within the limit", result.converged and np.array_equal(result.hard, info),
          f"L = {result.layers}")
    check("U = 0 once corrected", result.unsatisfied == 0, f"U = {result.unsatisfied}")
    result = code.decode(strong, limit=2, stop_enable=0)
    check("U leaves out rows failed before the last eight layers",
          result.limit_reached and result.unsatisfied == 0 and any(mask.any() for mask in result.failed),
          f"L = {result.layers}, U = {result.unsatisfied}")

    result = code.decode(noiseless, limit=2, stop_enable=0)
    check("stop enable 0 runs to the limit", result.layers == 16 and result.limit_reached and not result.converged)
    check("stop enable 0 with clean last layers gives U = 0", result.unsatisfied == 0, f"U = {result.unsatisfied}")
    word = code.status_word(result, limit=2, stop_enable=0)
    check("limit reached with U = 0 sets the clean bit", word == 16 << 8 | 2 << 16 | 1 << 1 | 1 << 3, f"{word:08x}")

    # CLEAN BIT
    result = code.decode(noiseless, limit=4, stop_enable=1)
    word = code.status_word(result, limit=4, stop_enable=1)
    check("a converged codeword sets the clean bit", word == 8 << 8 | 4 << 16 | 1 << 20 | 1 | 1 << 3, f"{word:08x}")
    word = code.status_word(limit=4, stop_enable=1, length_error=True)
    check("a length error leaves the clean bit at 0", word == 4 << 16 | 1 << 20 | 1 << 2, f"{word:08x}")

    cycles = (code.codeword_cycles(32), code.codeword_cycles(8))
    check("codeword cycles at L = 32 and 8", cycles == (6271, 2239), f"{cycles}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--code", default=str(sv_package.CODE_PACKAGE), help="code table package")
    parser.add_argument("--ebn0", type=float, help="decode one random codeword at this Eb/N0 (dB)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=4)
    parser.add_argument("--stop-enable", type=int, default=1)
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.code)
    if args.ebn0 is None:
        parser.error("give --selftest or --ebn0")
    code = Code(args.code)
    rng = np.random.default_rng(args.seed)
    info = rng.integers(0, 2, code.info_bits, dtype=np.uint8)
    word = code.encode(info)
    rate = code.info_bits / code.bits
    llr = code.channel(word, code.sigma_for(args.ebn0, rate), rng)
    result = code.decode(llr, args.limit, args.stop_enable)
    errors = int(np.count_nonzero(result.hard != info))
    print(f"L {result.layers} converged {int(result.converged)} limit {int(result.limit_reached)} "
          f"bit errors {errors} cycles {code.codeword_cycles(result.layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
