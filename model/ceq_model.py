#!/usr/bin/env python3
# ============================================================================
# ceq_model.py
# Bit-exact reference model of Bareilly-CEQ
# ============================================================================

from dataclasses import dataclass, replace
from functools import lru_cache

import numpy as np

from coefficients import coefficient_table

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CARRIERS = {1: 1405, 2: 2809, 3: 5617}
SEGMENT_WIDTH = {1: 108, 2: 216, 3: 432}
GRID = {1: 469, 2: 937, 3: 1873}
SNAPSHOT_INTERVAL = {1: 4, 2: 2, 3: 1}

SEGMENT_AT_POSITION = np.array([11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12])
# TMCC and AC offsets of each 108-carrier column, in frequency order
AC_FIRST = np.array([10, 53, 61, 11, 20, 74, 35, 76, 4, 40, 8, 7, 98])
AC_SECOND = np.array([28, 83, 100, 101, 40, 100, 79, 97, 89, 89, 64, 89, 101])
TMCC_POSITION = np.array([70, 25, 17, 86, 44, 47, 49, 31, 83, 61, 85, 101, 23])

CLASS_DATA = 0
CLASS_SP = 1
CLASS_CP = 2
CLASS_TMCC = 3
CLASS_AC = 4

MOD_QPSK = 0
MOD_16QAM = 1
MOD_64QAM = 2

RECIPROCAL = np.array([256, 228, 205, 186, 171, 158, 146, 137], dtype=np.int64)
FILTER_WIDTHS = (128, 256, 512, 1024)
WIDEST_FILTER = 3
TRANSFORM_SIZE = 1024
MODE3_GRID_OFFSET = 424
CLASS_SUM_MARGIN = 24
EMIT_DELAY = 8
SNAPSHOT_DELAY = 4

_COEFFICIENTS = {}


def coefficients(taps):
    if not _COEFFICIENTS:
        _COEFFICIENTS.update(coefficient_table())
    return _COEFFICIENTS[taps]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def as_int(x):
    return np.asarray(x, dtype=np.int64)


def saturate(x, width):
    limit = 1 << (width - 1)
    return np.clip(as_int(x), -limit, limit - 1)


def round_shift(x, n):
    n = as_int(n)
    return (as_int(x) + np.left_shift(np.int64(1), n - 1)) >> n


def bit_length(x):
    x = as_int(x)
    exponent = np.frexp(x.astype(np.float64))[1].astype(np.int64)
    return np.where(x > 0, exponent, 0)


def power_code(x):
    x = as_int(x)
    exponent = bit_length(x)
    below = np.where(exponent >= 4,
                     x >> np.maximum(exponent - 4, 0),
                     x << np.maximum(4 - exponent, 0)) & 7
    return np.where(x > 0, 8 * exponent + below, 0)


def decode_power(code):
    code = as_int(code)
    return (8 + (code & 7)) * np.exp2((code >> 3) - 1) / 8


# ----------------------------------------------------------------------------
# Carrier structure
# ----------------------------------------------------------------------------

@lru_cache(maxsize=None)
def _prbs_sequence(nc):
    register = 0x7FF
    polarity = np.zeros(nc, dtype=np.int64)
    for k in range(nc):
        last = (register >> 10) & 1
        polarity[k] = last
        feedback = last ^ ((register >> 8) & 1)
        register = ((register << 1) | feedback) & 0x7FF
    polarity.flags.writeable = False
    return polarity


def prbs_polarity(nc):
    return _prbs_sequence(nc).copy()


def segment_position(k, mode):
    return np.minimum(as_int(k) // SEGMENT_WIDTH[mode], 12)


def segment_number(k, mode):
    return SEGMENT_AT_POSITION[segment_position(k, mode)]


def layer_of_segment(segment, segments_a, segments_b):
    segment = as_int(segment)
    return np.where(segment < segments_a, 0,
                    np.where(segment < segments_a + segments_b, 1, 2))


def carrier_class(k, mode, phase):
    k = as_int(k)
    nc = CARRIERS[mode]
    column = (k // 108) % 13
    offset = k % 108
    is_ac = (offset == AC_FIRST[column]) | (offset == AC_SECOND[column])
    is_tmcc = offset == TMCC_POSITION[column]

    result = np.full(k.shape, CLASS_DATA, dtype=np.int64)
    result = np.where(is_ac, CLASS_AC, result)
    result = np.where(is_tmcc, CLASS_TMCC, result)
    result = np.where(k == nc - 1, CLASS_CP, result)
    result = np.where(k % 12 == 3 * phase, CLASS_SP, result)
    return result


def grid_window(k, taps, gmax):
    k = as_int(k)
    centre = -(-k // 3)
    offsets = np.arange(taps) - taps // 2
    return np.clip(centre[..., None] + offsets, 0, gmax)


# ----------------------------------------------------------------------------
# Pilots and interpolation
# ----------------------------------------------------------------------------

def strip_pilot(y, polarity):
    y = as_int(y)
    sign = np.where(as_int(polarity) == 0, 1, -1)
    return saturate(y * sign[..., None], 12)


def change_code(pilot, previous):
    change = as_int(pilot) - as_int(previous)
    return power_code(change[..., 0] ** 2 + change[..., 1] ** 2)


def interpolate(grid_pilots, k, taps, filt, gmax):
    """Estimate (HR, HI) at carriers k from the grid pilots (G x 2: PI, PQ)."""
    k = as_int(k)
    grid_pilots = as_int(grid_pilots)
    window = grid_window(k, taps, gmax)
    table = coefficients(taps)[as_int(filt) * np.ones_like(k), k % 3]
    cr = table[..., 0]
    ci = table[..., 1]
    er = grid_pilots[window, 0]
    ei = grid_pilots[window, 1]
    real = np.sum(cr * er - ci * ei, axis=-1)
    imag = np.sum(cr * ei + ci * er, axis=-1)
    return saturate(round_shift(real, 10), 12), saturate(round_shift(imag, 10), 12)


def noise_code(grid_codes, k):
    return as_int(grid_codes)[(as_int(k) + 1) // 3]


# ----------------------------------------------------------------------------
# Combining and normalization
# ----------------------------------------------------------------------------

def reciprocal_seed(t):
    divisor = 257 + 2 * as_int(t)
    return ((1 << 25) + divisor) // (2 * divisor)


def combine(h_a, y_a, code_a, h_b, y_b, code_b, ici_shift):
    """Return (xR, xI, csi, lz, E); h and y are (..., 2) arrays of (R, I)."""
    branches = []
    for h, y, code in ((h_a, y_a, code_a), (h_b, y_b, code_b)):
        h = as_int(h)
        y = as_int(y)
        hr, hi = h[..., 0], h[..., 1]
        yi, yq = y[..., 0], y[..., 1]
        power = hr * hr + hi * hi
        floor_code = np.maximum(np.maximum(as_int(code), power_code(power >> as_int(ici_shift))), 8)
        branches.append((hr * yi + hi * yq, hr * yq - hi * yi, power, floor_code))

    # A branch whose rounded power is 0 carries no signal, takes no weight
    # and has no say in the common exponent. Each branch's products are
    # formed with its whole weight and then brought to the common exponent,
    # rounded, so a branch's share of the sum is its CSI in units of 2^-E.
    exponent_a = branches[0][3] >> 3
    exponent_b = branches[1][3] >> 3
    signal_a = round_shift(branches[0][2], 8) != 0
    signal_b = round_shift(branches[1][2], 8) != 0
    exponent = np.minimum(np.where(signal_a, exponent_a, 31), np.where(signal_b, exponent_b, 31))
    exponent = np.where(signal_a | signal_b, exponent, np.minimum(exponent_a, exponent_b))

    def aligned(value, shift):
        return np.where(shift > 0, round_shift(value, np.maximum(shift, 1)), value)

    z_real = 0
    z_imag = 0
    gain = 0
    for (p_real, p_imag, power, floor_code), branch_exponent, signal in zip(
            branches, (exponent_a, exponent_b), (signal_a, signal_b)):
        shift = np.where(signal, branch_exponent - exponent, 0)
        weight = np.where(signal, RECIPROCAL[floor_code & 7], 0)
        z_real = z_real + aligned(weight * round_shift(p_real, 8), shift)
        z_imag = z_imag + aligned(weight * round_shift(p_imag, 8), shift)
        gain = gain + aligned(weight * round_shift(power, 8), shift)
    gain = as_int(gain)

    # normalization
    zero = gain == 0
    lz = np.where(zero, 0, 26 - bit_length(gain))
    normal = gain << lz
    seed = reciprocal_seed((normal >> 18) & 127)
    q = (1 << 32) - (normal >> 10) * seed
    refined = (seed * (q >> 15)) >> 16
    fraction = np.where(zero, 1, 32 - lz)
    x_real = np.where(zero, 0, saturate(round_shift(z_real * refined, fraction), 12))
    x_imag = np.where(zero, 0, saturate(round_shift(z_imag * refined, fraction), 12))
    csi = np.where(zero, 0, normal >> 18)
    return x_real, x_imag, csi, lz, exponent


# ----------------------------------------------------------------------------
# Demapping and output
# ----------------------------------------------------------------------------

def bit_metrics(x_real, x_imag, modulation):
    x_real = as_int(x_real)
    x_imag = as_int(x_imag)
    modulation = np.minimum(as_int(modulation), MOD_64QAM) * np.ones_like(x_real)
    zero = np.zeros_like(x_real)
    u16 = 121
    u64 = 59
    metrics = np.stack([
        x_real,
        x_imag,
        np.where(modulation == MOD_16QAM, np.abs(x_real) - 2 * u16, np.abs(x_real) - 4 * u64),
        np.where(modulation == MOD_16QAM, np.abs(x_imag) - 2 * u16, np.abs(x_imag) - 4 * u64),
        np.abs(np.abs(x_real) - 4 * u64) - 2 * u64,
        np.abs(np.abs(x_imag) - 4 * u64) - 2 * u64,
    ], axis=-1)
    used = np.stack([modulation >= 0, modulation >= 0,
                     modulation >= MOD_16QAM, modulation >= MOD_16QAM,
                     modulation >= MOD_64QAM, modulation >= MOD_64QAM], axis=-1)
    return np.where(used, metrics, zero[..., None])


def demap(x_real, x_imag, csi, lz, exponent, modulation, llr_shift):
    """Return LLRs (..., 6) for bits 0 to 5, 0 for bits the modulation lacks."""
    metrics = bit_metrics(x_real, x_imag, modulation)
    csi = as_int(csi)[..., None]
    shift = (as_int(lz) + as_int(exponent) + as_int(llr_shift) - 12)[..., None] * np.ones_like(metrics)
    scaled = saturate(round_shift(metrics * csi, np.maximum(shift, 1)), 5)
    saturated = np.where(metrics > 0, 15, -16)
    llrs = np.where(shift <= 0, saturated, scaled)
    return np.where((metrics == 0) | (csi == 0), 0, llrs)


def beat_word(llrs, layer, modulation, segment, phase):
    llrs = as_int(llrs)
    word = np.zeros(llrs.shape[:-1], dtype=np.int64)
    for bit in range(6):
        word |= (llrs[..., bit] & 31) << (5 * bit)
    word |= (as_int(layer) & 3) << 30
    word |= (np.minimum(as_int(modulation), MOD_64QAM) & 3) << 32
    word |= (as_int(segment) & 15) << 34
    word |= (as_int(phase) & 3) << 38
    return word


# ----------------------------------------------------------------------------
# Transform and tap search
# ----------------------------------------------------------------------------

def twiddle(exponent):
    angle = 2 * np.pi * as_int(exponent) / TRANSFORM_SIZE
    return (np.floor(16384 * np.cos(angle) + 0.5).astype(np.int64),
            np.floor(16384 * np.sin(angle) + 0.5).astype(np.int64))


def digit_reverse(index):
    index = as_int(index)
    result = np.zeros_like(index)
    for _ in range(5):
        result = (result << 2) | (index & 3)
        index = index >> 2
    return result


def ifft_passes(samples):
    """Run the five radix-4 passes on 1,024 complex samples (1024 x 2).

    Returns the list of in-place arrays after each pass and the taps indexed by d.
    """
    work = as_int(samples).copy()
    outputs = []
    for stage in range(5):
        length = 4 ** (5 - stage)
        quarter = length // 4
        blocks = work.reshape(-1, 4, quarter, 2)
        a, b, c, d = (blocks[:, i] for i in range(4))
        jb = np.stack([-b[..., 1], b[..., 0]], axis=-1)
        jd = np.stack([-d[..., 1], d[..., 0]], axis=-1)
        sums = [a + b + c + d, a + jb - c - jd, a - b + c - d, a - jb - c + jd]
        j = np.arange(quarter)
        result = np.empty_like(blocks)
        for place, t in enumerate(sums):
            wr, wi = twiddle(place * j * 4 ** stage)
            real = t[..., 0] * wr - t[..., 1] * wi
            imag = t[..., 0] * wi + t[..., 1] * wr
            result[:, place, :, 0] = saturate(round_shift(real, 16), 16)
            result[:, place, :, 1] = saturate(round_shift(imag, 16), 16)
        work = result.reshape(-1, 2)
        outputs.append(work.copy())
    taps = np.empty_like(work)
    taps[digit_reverse(np.arange(TRANSFORM_SIZE))] = work
    return outputs, taps


def guard_limit(guard):
    return 96 << guard


def tap_search(taps, threshold, guard):
    """Return (main, count, beyond, filter) for one branch's 1,024 taps."""
    taps = as_int(taps)
    power = taps[:, 0] ** 2 + taps[:, 1] ** 2
    main = int(np.argmax(power))
    above = (power >> 12) >= threshold
    picked = above.copy()
    picked[main] = True
    delays = np.nonzero(picked)[0]
    beyond = bool(np.any((delays >= guard_limit(guard)) & (delays < 992)))
    wrapped = (delays + 32) % TRANSFORM_SIZE
    chosen = next(f for f, width in enumerate(FILTER_WIDTHS) if np.all(wrapped < width))
    return main, int(above.sum()), beyond, chosen


def taps_register(main, count, beyond, filt):
    return (main & 0x3FF) | ((count & 0x7FF) << 10) | (int(beyond) << 21) | ((filt & 3) << 22)


def snapshot_samples(grid_pilots, mode):
    grid_pilots = as_int(grid_pilots)
    samples = np.zeros((TRANSFORM_SIZE, 2), dtype=np.int64)
    if mode == 3:
        samples[:] = grid_pilots[MODE3_GRID_OFFSET:MODE3_GRID_OFFSET + TRANSFORM_SIZE]
    else:
        samples[:GRID[mode]] = grid_pilots[:GRID[mode]]
    return samples


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Settings:
    mode: int = 3
    guard: int = 0
    phase_force: int = 0
    phase_value: int = 0
    segments_a: int = 13
    modulation_a: int = 2
    llr_shift_a: int = 3
    segments_b: int = 0
    modulation_b: int = 2
    llr_shift_b: int = 3
    modulation_c: int = 2
    llr_shift_c: int = 3
    ici_shift: int = 8
    tap_threshold: int = 0x40

    def registers(self):
        ctrl = self.mode | (self.guard << 2) | (self.phase_force << 4) | (self.phase_value << 5)
        layer_a = self.segments_a | (self.modulation_a << 4) | (self.llr_shift_a << 8)
        layer_b = self.segments_b | (self.modulation_b << 4) | (self.llr_shift_b << 8)
        layer_c = (self.modulation_c << 4) | (self.llr_shift_c << 8)
        estimation = self.ici_shift | (self.tap_threshold << 16)
        return ctrl, layer_a, layer_b, layer_c, estimation

    @classmethod
    def from_registers(cls, ctrl, layer_a, layer_b, layer_c, estimation):
        return cls(mode=ctrl & 3, guard=(ctrl >> 2) & 3, phase_force=(ctrl >> 4) & 1,
                   phase_value=(ctrl >> 5) & 3,
                   segments_a=layer_a & 15, modulation_a=(layer_a >> 4) & 3,
                   llr_shift_a=(layer_a >> 8) & 7,
                   segments_b=layer_b & 15, modulation_b=(layer_b >> 4) & 3,
                   llr_shift_b=(layer_b >> 8) & 7,
                   modulation_c=(layer_c >> 4) & 3, llr_shift_c=(layer_c >> 8) & 7,
                   ici_shift=estimation & 31, tap_threshold=(estimation >> 16) & 0xFFFF)

    def with_changes(self, **changes):
        return replace(self, **changes)

    def layer_fields(self, layer):
        modulation = np.choose(layer, [self.modulation_a, self.modulation_b, self.modulation_c])
        llr_shift = np.choose(layer, [self.llr_shift_a, self.llr_shift_b, self.llr_shift_c])
        return modulation, llr_shift


# ----------------------------------------------------------------------------
# Stream model
# ----------------------------------------------------------------------------

@dataclass
class SymbolResult:
    number: int
    phase: int
    class_sums: np.ndarray
    locked: bool
    emitting: bool
    filters: tuple
    carriers: np.ndarray
    words: np.ndarray
    first: np.ndarray


class CeqModel:
    """Symbol-level model of the core, from one core reset on."""

    def __init__(self, taps=6):
        if taps not in range(4, 9):
            raise ValueError("INTERP_TAPS must be 4 to 8")
        self.taps = taps
        self.pilots = [np.zeros((GRID[3], 2), dtype=np.int64) for _ in range(2)]
        self.codes = [np.zeros(GRID[3], dtype=np.int64) for _ in range(2)]
        self.reset()

    # Bank contents survive the reset, as the SRAM contents do
    def reset(self):
        self.symbols = 0
        self.applied_mode = None
        self.phase_lost = False
        self.contract_error = False
        self.taps_status = None
        self.snapshots = []
        self._enter_acquire()

    # A forced phase is applied again after any re-entry
    def _enter_acquire(self):
        self.forced = None
        self.locked = False
        self.history = np.zeros((4, 4), dtype=np.int64)
        self.closed = 0
        self.hypothesis = 0
        self.acquisition = None
        self.write_counts = [0, 0, 0, 0]

    def _acquire(self, number, hypothesis):
        self.locked = True
        self.hypothesis = hypothesis
        self.acquisition = number
        self.write_counts = [0, 0, 0, 0]

    # Filter in use from the snapshot schedule
    def _filters(self, number, interval):
        if not self.locked:
            return (WIDEST_FILTER, WIDEST_FILTER)
        usable = [s for s in self.snapshots
                  if s[0] >= self.acquisition + SNAPSHOT_DELAY and s[0] + 2 * interval <= number]
        if not usable:
            return (WIDEST_FILTER, WIDEST_FILTER)
        return usable[-1][1]

    def _best_hypothesis(self, counter):
        scores = [sum(self.history[j][(h + counter - j) % 4] for j in range(4)) for h in range(4)]
        return int(np.argmax(scores))

    def process_symbol(self, settings, carriers_a, carriers_b, first=True):
        """Process one burst of carriers ((N, 2) arrays of I, Q) and return a SymbolResult.

        A burst without tuser (first=False) continues the previous symbol, which is a
        long-symbol contract error; its carriers are dropped.
        """
        carriers_a = as_int(carriers_a)
        carriers_b = as_int(carriers_b)
        nothing = np.zeros(0, dtype=np.int64)
        empty = SymbolResult(self.symbols, 0, np.zeros(4, dtype=np.int64), self.locked, False,
                             (WIDEST_FILTER, WIDEST_FILTER), nothing, nothing, nothing.astype(bool))
        if not first:
            self._contract_error()
            return empty

        self.symbols += 1
        number = self.symbols
        counter = number % 4
        mode = settings.mode
        if mode not in CARRIERS:
            raise ValueError("MODE 0 is not modelled")
        nc = CARRIERS[mode]
        gmax = GRID[mode] - 1
        interval = SNAPSHOT_INTERVAL[mode]

        # Symbol start
        if self.applied_mode is not None and mode != self.applied_mode:
            self._enter_acquire()
        self.applied_mode = mode

        force = (settings.phase_force, settings.phase_value) if settings.phase_force else None
        if force is not None and (force != self.forced or not self.locked):
            self._acquire(number - 1, settings.phase_value)
        self.forced = force

        phase = (self.hypothesis + counter) % 4
        bank_write = self.locked and number >= self.acquisition + 1
        first_write = bank_write and self.write_counts[phase] == 0
        if bank_write:
            self.write_counts[phase] = min(self.write_counts[phase] + 1, 2)
        emitting = self.locked and number >= self.acquisition + EMIT_DELAY
        filters = self._filters(number, interval)

        if len(carriers_a) != nc or len(carriers_b) != nc:
            self._contract_error()
            return replace(empty, number=number, phase=phase)

        k = np.arange(nc)
        classes = carrier_class(k, mode, phase)
        polarity = prbs_polarity(nc)

        # Class sums
        power = sum((y[:, 0] ** 2 + y[:, 1] ** 2) >> 8 for y in (carriers_a, carriers_b))
        counted = k <= nc - 1 - CLASS_SUM_MARGIN
        sums = np.array([power[counted & (k % 12 == 3 * c)].sum() for c in range(4)])

        # Pilot banks
        pilots_k = k[classes == CLASS_SP]
        grid = pilots_k // 3
        if bank_write:
            for branch, y in enumerate((carriers_a, carriers_b)):
                stripped = strip_pilot(y[pilots_k], polarity[pilots_k])
                code = change_code(stripped, self.pilots[branch][grid])
                self.codes[branch][grid] = 0 if first_write else code
                self.pilots[branch][grid] = stripped

        # LLR beats
        data_k = k[classes == CLASS_DATA]
        words = np.zeros(0, dtype=np.int64)
        if emitting:
            words = self._beats(settings, data_k, phase, filters, gmax,
                                carriers_a[data_k], carriers_b[data_k])
        first_beat = np.zeros(len(words), dtype=bool)
        if len(words):
            first_beat[0] = True

        # Symbol close
        self.history = np.roll(self.history, 1, axis=0)
        self.history[0] = sums
        self.closed += 1
        best = self._best_hypothesis(counter)
        if self.forced is None:
            if not self.locked and self.closed >= 4:
                self._acquire(number, best)
            elif self.locked and best != self.hypothesis:
                self.phase_lost = True
                self._acquire(number, best)

        # Snapshot
        if self.locked and number >= self.acquisition + SNAPSHOT_DELAY \
                and (number - self.acquisition - SNAPSHOT_DELAY) % interval == 0:
            self._snapshot(number, settings)

        return SymbolResult(number, phase, sums, self.locked, emitting, filters,
                            data_k if emitting else nothing, words, first_beat)

    def _contract_error(self):
        self.contract_error = True
        self._enter_acquire()

    def _beats(self, settings, data_k, phase, filters, gmax, y_a, y_b):
        estimates = []
        codes = []
        for branch in range(2):
            hr, hi = interpolate(self.pilots[branch], data_k, self.taps, filters[branch], gmax)
            estimates.append(np.stack([hr, hi], axis=-1))
            codes.append(noise_code(self.codes[branch], data_k))
        x_real, x_imag, csi, lz, exponent = combine(estimates[0], y_a, codes[0],
                                                    estimates[1], y_b, codes[1],
                                                    settings.ici_shift)
        segment = segment_number(data_k, settings.mode)
        layer = layer_of_segment(segment, settings.segments_a, settings.segments_b)
        modulation, llr_shift = settings.layer_fields(layer)
        llrs = demap(x_real, x_imag, csi, lz, exponent, modulation, llr_shift)
        return beat_word(llrs, layer, modulation, segment, phase)

    def _snapshot(self, number, settings):
        results = []
        registers = []
        for branch in range(2):
            _, taps = ifft_passes(snapshot_samples(self.pilots[branch], settings.mode))
            main, count, beyond, filt = tap_search(taps, settings.tap_threshold, settings.guard)
            results.append(filt)
            registers.append(taps_register(main, count, beyond, filt))
        self.snapshots.append((number, tuple(results)))
        self.taps_status = tuple(registers)

    def run(self, symbols):
        """Process (settings, carriers_a, carriers_b, flags) tuples; flags bit 1 resets first."""
        results = []
        for settings, carriers_a, carriers_b, flags in symbols:
            if flags & 2:
                self.reset()
            results.append(self.process_symbol(settings, carriers_a, carriers_b, bool(flags & 1)))
        return results
