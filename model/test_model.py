#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-checks of the reference model
# ============================================================================

import numpy as np
import pytest

import ceq_model as model
import coefficients
import gen_cases

MODE3_TU_US = 1008.0


def grid_from_paths(paths, grid, amplitude=640.0):
    x = np.arange(grid)
    response = sum(gain * np.exp(-2j * np.pi * delay * x / 1024) for delay, gain in paths)
    values = amplitude * response
    return np.stack([np.round(values.real), np.round(values.imag)], axis=-1).astype(np.int64)


def scenario(name, mode, count, paths, snr_db=21.0, offset=1, **changes):
    settings = model.Settings(mode=mode, guard=3, segments_a=13, modulation_a=2, llr_shift_a=6,
                              ici_shift=9, tap_threshold=4).with_changes(**changes)
    channels = (gen_cases.Channel(paths, snr_db), gen_cases.Channel(paths, snr_db))
    return gen_cases.Scenario(name, 7, offset, channels, [settings] * count, [0] * count)


def run_stream(case, taps=6, lengths=None):
    rng = np.random.default_rng(case.seed)
    ceq = model.CeqModel(taps)
    results = []
    for index, settings in enumerate(case.settings):
        phase = (case.phase_offset + index + 1) % 4
        symbol, bits = gen_cases.transmit(rng, settings, phase)
        received = [channel.apply(rng, symbol) for channel in case.channels]
        if lengths and index in lengths:
            received = [samples[:lengths[index]] for samples in received]
        results.append((ceq.process_symbol(settings, received[0], received[1]), phase, bits))
    return ceq, results


# ----------------------------------------------------------------------------
# Carrier structure and codes
# ----------------------------------------------------------------------------

def test_power_code_brackets_value():
    x = np.concatenate([np.arange(1, 300), np.random.default_rng(1).integers(1, 1 << 25, 5000)])
    code = model.power_code(x)
    exponent = code >> 3
    mantissa = code & 7
    assert np.all(exponent == np.floor(np.log2(x)).astype(int) + 1)
    low = model.decode_power(code)
    assert np.all(low <= x)
    assert np.all(x < low * (9 + mantissa) / (8 + mantissa))
    assert model.power_code(0) == 0


def test_prbs_recurrence():
    w = model.prbs_polarity(5000)
    assert np.all(w[:11] == 1)
    assert np.all(w[11:] == w[:-11] ^ w[2:-9])
    assert np.array_equal(w[2047:4094], w[:2047])
    assert not np.array_equal(w[1000:1100], w[1001:1101])


@pytest.mark.parametrize("mode", [1, 2, 3])
def test_carrier_counts(mode):
    nc = model.CARRIERS[mode]
    k = np.arange(nc)
    for phase in range(4):
        classes = model.carrier_class(k, mode, phase)
        assert np.sum(classes == model.CLASS_DATA) == {1: 1248, 2: 2496, 3: 4992}[mode]
        per_segment = model.SEGMENT_WIDTH[mode] // 108
        assert np.sum(classes == model.CLASS_TMCC) == 13 * per_segment
        assert np.sum(classes == model.CLASS_AC) == 26 * per_segment
        assert np.all(classes[k % 12 == 3 * phase] == model.CLASS_SP)
        assert classes[nc - 1] == (model.CLASS_SP if phase == 0 else model.CLASS_CP)
        control = (classes == model.CLASS_TMCC) | (classes == model.CLASS_AC)
        assert not np.any(control & (k % 3 == 0))


def test_carrier_map_follows_frequency_columns():
    # Segment 0 (position 6) and the lowest segment, from the standard's
    # arrangement tables for synchronous segments
    expected = {
        1: ([49], [35, 79]),
        2: ([23, 178], [98, 101, 118, 136]),
        3: ([101, 131, 286, 349], [7, 89, 206, 209, 226, 244, 377, 407]),
    }
    for mode, (tmcc, ac) in expected.items():
        width = model.SEGMENT_WIDTH[mode]
        k = np.arange(6 * width, 7 * width)
        classes = model.carrier_class(k, mode, 1)
        assert list(k[classes == model.CLASS_TMCC] - 6 * width) == tmcc
        assert list(k[classes == model.CLASS_AC] - 6 * width) == ac
    lowest = model.carrier_class(np.array([7, 10, 28, 70, 89, 101]), 1, 1)
    assert list(lowest) == [model.CLASS_DATA, model.CLASS_AC, model.CLASS_AC, model.CLASS_TMCC,
                            model.CLASS_DATA, model.CLASS_DATA]


@pytest.mark.parametrize("mode", [2, 3])
def test_carrier_map_period(mode):
    k = np.arange(model.CARRIERS[mode] - 1)
    control = model.carrier_class(k, mode, 1)
    control = (control == model.CLASS_TMCC) | (control == model.CLASS_AC)
    reference = model.carrier_class(k % 1404, 1, 1)
    reference = (reference == model.CLASS_TMCC) | (reference == model.CLASS_AC)
    assert np.array_equal(control, reference)


def test_segment_and_layer():
    k = np.array([0, 107, 108, 6 * 108, 12 * 108, 1404])
    assert list(model.segment_number(k, 1)) == [11, 11, 9, 0, 12, 12]
    layer = model.layer_of_segment(np.arange(13), 1, 6)
    assert list(layer) == [0] + [1] * 6 + [2] * 6


def test_settings_round_trip():
    settings = model.Settings(mode=2, guard=1, phase_force=1, phase_value=3, segments_a=5,
                              modulation_a=1, llr_shift_a=6, segments_b=8, modulation_b=0,
                              llr_shift_b=2, modulation_c=3, llr_shift_c=7, ici_shift=17,
                              tap_threshold=0x1234)
    assert model.Settings.from_registers(*settings.registers()) == settings
    assert model.Settings().registers() == (3, 0x32D, 0x320, 0x320, 0x400008)


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def test_coefficients_fit_and_range():
    table = coefficients.coefficient_table()
    for taps, entry in table.items():
        assert np.abs(entry).max() < 2048
        for filt in range(4):
            limit = 0.04 if filt < 3 else 0.09
            for phase in range(3):
                error = coefficients.fit_error(taps, filt, phase, entry[filt, phase])
                assert np.sqrt(np.mean(error ** 2)) < limit


def test_coefficient_package_is_current():
    text = coefficients.package_text(coefficients.coefficient_table())
    assert coefficients.PACKAGE_PATH.read_text() == text


@pytest.mark.parametrize("taps", [4, 6, 8])
@pytest.mark.parametrize("filt, delay", [(0, 60.3), (1, 190.7), (2, 430.2), (3, 12.0), (3, 610.5)])
def test_interpolation_follows_channel(taps, filt, delay):
    mode = 3
    paths = [(delay, 1.0), (0.0, 0.3)]
    grid = grid_from_paths(paths, model.GRID[mode])
    k = np.arange(60, model.CARRIERS[mode] - 60)
    hr, hi = model.interpolate(grid, k, taps, filt, model.GRID[mode] - 1)
    x = k / 3
    exact = 640 * sum(gain * np.exp(-2j * np.pi * d * x / 1024) for d, gain in paths)
    error = np.abs(hr + 1j * hi - exact)
    assert np.sqrt(np.mean(error ** 2)) < 0.05 * 640 * (1 if filt < 3 else 2)

    if filt < 3:
        wrong = grid_from_paths([(delay + 300, 1.0)], model.GRID[mode])
        hr, hi = model.interpolate(wrong, k[k % 3 != 0], taps, filt, model.GRID[mode] - 1)
        x = k[k % 3 != 0] / 3
        exact = 640 * np.exp(-2j * np.pi * (delay + 300) * x / 1024)
        assert np.sqrt(np.mean(np.abs(hr + 1j * hi - exact) ** 2)) > 0.1 * 640


def test_noise_code_position():
    codes = np.arange(100, 110)
    assert list(model.noise_code(codes, np.arange(8))) == [100, 100, 101, 101, 101, 102, 102, 102]


def test_interpolation_edges_clamp():
    grid = np.zeros((469, 2), dtype=np.int64)
    grid[0] = (700, -100)
    grid[468] = (-300, 500)
    window = model.grid_window(np.array([0, 1404]), 8, 468)
    assert list(window[0]) == [0, 0, 0, 0, 0, 1, 2, 3]
    assert list(window[1]) == [464, 465, 466, 467, 468, 468, 468, 468]
    hr, hi = model.interpolate(grid, np.array([0, 1404]), 6, 3, 468)
    assert abs(hr[0] - 700) <= 3 and abs(hi[0] + 100) <= 3
    assert abs(hr[1] + 300) <= 3 and abs(hi[1] - 500) <= 3


# ----------------------------------------------------------------------------
# Transform and tap search
# ----------------------------------------------------------------------------

def test_ifft_against_numpy():
    rng = np.random.default_rng(3)
    samples = rng.integers(-1800, 1800, size=(1024, 2))
    outputs, taps = model.ifft_passes(samples)
    assert len(outputs) == 5
    reference = np.fft.ifft(samples[:, 0] + 1j * samples[:, 1])
    error = taps[:, 0] + 1j * taps[:, 1] - reference
    assert np.abs(error).max() < 2.0
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 0.7
    assert abs(error.real.mean()) < 0.3 and abs(error.imag.mean()) < 0.3
    assert np.array_equal(outputs[-1][model.digit_reverse(np.arange(1024))], taps)


def test_ifft_saturates_at_16_bits():
    samples = np.zeros((1024, 2), dtype=np.int64)
    samples[:, 0] = 32767
    _, taps = model.ifft_passes(samples)
    assert abs(taps[0, 0] - 32767) <= 2
    assert np.abs(taps[1:]).max() <= 2

    samples[:] = 0
    samples[128] = (32767, 32767)
    samples[384] = (32767, -32767)
    samples[640] = (-32767, -32767)
    samples[896] = (-32767, 32767)
    outputs, _ = model.ifft_passes(samples)
    assert list(outputs[0][384]) == [0, 32767]

    samples[128] = (32767, -32767)
    samples[384] = (-32767, -32767)
    samples[640] = (-32767, 32767)
    samples[896] = (32767, 32767)
    outputs, _ = model.ifft_passes(samples)
    assert list(outputs[0][384]) == [32767, 0]


@pytest.mark.parametrize("delay", [0, 1, 255, 611, 1023])
def test_ifft_places_tap_at_delay(delay):
    _, taps = model.ifft_passes(grid_from_paths([(delay, 1.0)], 1024))
    power = taps[:, 0] ** 2 + taps[:, 1] ** 2
    assert int(np.argmax(power)) == delay
    assert abs(np.sqrt(power[delay]) - 640) < 3


def test_snapshot_samples():
    grid = np.arange(1873 * 2).reshape(1873, 2)
    samples = model.snapshot_samples(grid, 3)
    assert list(samples[0]) == list(grid[424]) and list(samples[1023]) == list(grid[1447])
    samples = model.snapshot_samples(grid, 1)
    assert list(samples[468]) == list(grid[468]) and not samples[469:].any()
    samples = model.snapshot_samples(grid, 2)
    assert list(samples[936]) == list(grid[936]) and not samples[937:].any()


def test_tap_search_rules():
    taps = np.zeros((1024, 2), dtype=np.int64)
    taps[5] = (300, 0)
    taps[700] = (0, 300)
    taps[1000] = (100, 0)
    main, count, beyond, filt = model.tap_search(taps, 16, 2)
    assert (main, count, beyond, filt) == (5, 2, True, 3)
    main, count, beyond, filt = model.tap_search(taps, 16, 3)
    assert (main, count, beyond, filt) == (5, 2, False, 3)
    taps[700] = 0
    assert model.tap_search(taps, 2, 0) == (5, 2, False, 0)
    taps[96] = (100, 0)
    assert model.tap_search(taps, 2, 0) == (5, 3, True, 1)
    assert model.tap_search(taps, 2, 1) == (5, 3, False, 1)
    assert model.tap_search(taps, 1000, 0) == (5, 0, False, 0)
    assert model.taps_register(5, 3, True, 1) == 5 | (3 << 10) | (1 << 21) | (1 << 22)


@pytest.mark.parametrize("delay_us, expected", [(3.0, 0), (MODE3_TU_US / 12, 2), (200.0, 3)])
def test_filter_choice_mode3(delay_us, expected):
    delay = 3072 * delay_us / MODE3_TU_US
    grid = grid_from_paths([(delay, 1.0)], model.GRID[3])
    _, taps = model.ifft_passes(model.snapshot_samples(grid, 3))
    main, count, beyond, filt = model.tap_search(taps, 16, 2)
    assert abs(main - delay) <= 1
    assert filt == expected
    assert beyond == (delay >= 384)


def test_threshold_vectors_lie_one_lsb_from_threshold():
    case = gen_cases.threshold()
    ceq, _ = run_stream(case)
    limit = 4096 * case.settings[-1].tap_threshold
    delays = [round(3072 * delay) for delay, _ in case.channels[0].paths]
    direct, twin, echoes = delays[0], delays[1], delays[2:]
    assert all((echo >> (2 * digit)) & 3 for echo in echoes for digit in range(4))
    for branch, picked in ((0, True), (1, False)):
        _, taps = model.ifft_passes(model.snapshot_samples(ceq.pilots[branch], 3))
        power = taps[:, 0] ** 2 + taps[:, 1] ** 2
        assert power[direct] == power[twin] > limit
        assert np.delete(power, delays).max() < limit // 2
        for echo in echoes:
            x, y = np.abs(taps[echo])
            step = -1 if picked else 1
            assert (power[echo] >= limit) == picked
            assert ((x + step) ** 2 + y ** 2 >= limit) != picked
            assert (x ** 2 + (y + step) ** 2 >= limit) != picked
    status = [model.taps_register(0, 5, True, 2), model.taps_register(0, 2, False, 0)]
    assert list(ceq.taps_status) == status


# ----------------------------------------------------------------------------
# Combining and demapping
# ----------------------------------------------------------------------------

def random_channel(rng, count):
    magnitude = rng.uniform(200, 1400, count)
    angle = rng.uniform(0, 2 * np.pi, count)
    return magnitude * np.exp(1j * angle)


def pairs(values):
    return np.stack([np.round(values.real), np.round(values.imag)], axis=-1).astype(np.int64)


def test_combiner_matches_division():
    rng = np.random.default_rng(4)
    count = 4000
    h_a = random_channel(rng, count)
    h_b = random_channel(rng, count)
    points = (rng.uniform(-1, 1, count) + 1j * rng.uniform(-1, 1, count))
    y_a = pairs(h_a * points * 0.75)
    y_b = pairs(h_b * points * 0.75)
    ha = pairs(h_a)
    hb = pairs(h_b)
    code = np.full(count, 8 * 12 + 3)
    x_real, x_imag, csi, lz, exponent = model.combine(ha, y_a, code, hb, y_b, code, 31)

    hc_a = ha[:, 0] + 1j * ha[:, 1]
    hc_b = hb[:, 0] + 1j * hb[:, 1]
    yc_a = y_a[:, 0] + 1j * y_a[:, 1]
    yc_b = y_b[:, 0] + 1j * y_b[:, 1]
    ideal = 512 * (np.conj(hc_a) * yc_a + np.conj(hc_b) * yc_b) / (abs(hc_a) ** 2 + abs(hc_b) ** 2)
    error = np.abs(x_real + 1j * x_imag - ideal)
    assert np.all(error <= 0.01 * np.abs(ideal) + 2)

    combined = (abs(hc_a) ** 2 + abs(hc_b) ** 2) / model.decode_power(code)
    measured = csi * np.exp2(19.0 - lz - exponent)
    assert np.all(np.abs(measured / combined - 1) < 0.02)


def combine_by_rule(h_a, y_a, code_a, h_b, y_b, code_b, ici_shift):
    def encode(x):
        if x == 0:
            return 0
        e = x.bit_length()
        m = (x >> (e - 4)) & 7 if e >= 4 else (x << (4 - e)) & 7
        return 8 * e + m

    def round_to(x, n):
        return (x + (1 << (n - 1))) >> n

    terms = []
    for (hr, hi), (yi, yq), code in ((h_a, y_a, code_a), (h_b, y_b, code_b)):
        power = hr * hr + hi * hi
        floor_code = max(code, encode(power >> ici_shift), 8)
        terms.append((floor_code >> 3, floor_code & 7, round_to(hr * yi + hi * yq, 8),
                      round_to(hr * yq - hi * yi, 8), round_to(power, 8)))
    live = [t for t in terms if t[4] != 0]
    e_min = min(t[0] for t in live) if live else 0
    weights = [[256, 228, 205, 186, 171, 158, 146, 137][m] if a != 0 else 0 for e, m, _, _, a in terms]
    shifts = [e - e_min if a != 0 else 0 for e, _, _, _, a in terms]

    def share(value, shift):
        return round_to(value, shift) if shift > 0 else value

    z_real = sum(share(w * t[2], s) for w, s, t in zip(weights, shifts, terms))
    z_imag = sum(share(w * t[3], s) for w, s, t in zip(weights, shifts, terms))
    g = sum(share(w * t[4], s) for w, s, t in zip(weights, shifts, terms))
    if g == 0:
        return 0, 0, 0
    lz = 26 - g.bit_length()
    gn = g << lz
    y0 = round(2 ** 24 / (257 + 2 * ((gn >> 18) & 127)))
    q = 2 ** 32 - (gn >> 10) * y0
    y1 = (y0 * (q >> 15)) >> 16
    clip = lambda v: max(-2048, min(2047, v))
    return clip(round_to(z_real * y1, 32 - lz)), clip(round_to(z_imag * y1, 32 - lz)), gn >> 18


def test_combiner_bit_exact_by_rule():
    rng = np.random.default_rng(9)
    count = 3000
    h = rng.integers(-2048, 2048, size=(2, count, 2))
    h[:, : count // 4] //= 16
    y = rng.integers(-2048, 2048, size=(2, count, 2))
    codes = rng.integers(0, 208, size=(2, count))
    ici = rng.integers(0, 32, size=count)
    x_real, x_imag, csi, _, _ = model.combine(h[0], y[0], codes[0], h[1], y[1], codes[1], ici)
    for i in range(count):
        expected = combine_by_rule(tuple(int(v) for v in h[0, i]), tuple(int(v) for v in y[0, i]),
                                   int(codes[0, i]), tuple(int(v) for v in h[1, i]),
                                   tuple(int(v) for v in y[1, i]), int(codes[1, i]), int(ici[i]))
        assert (int(x_real[i]), int(x_imag[i]), int(csi[i])) == expected


def test_combiner_drops_weak_branch_and_zero_gain():
    h = np.array([[900, -200]])
    y = np.array([[300, 700]])
    strong = np.array([8 * 10])
    weak = np.array([8 * 19])
    x_real, x_imag, _, _, exponent = model.combine(h, y, strong, np.array([[50, 50]]),
                                                   np.array([[-900, 900]]), weak, 31)
    ideal = 512 * (900 + 200j) * (300 + 700j) / abs(900 - 200j) ** 2
    assert abs(x_real[0] + 1j * x_imag[0] - ideal) < 3
    assert exponent[0] == 10

    zero = np.zeros((1, 2), dtype=np.int64)
    result = model.combine(zero, y, strong, zero, y, strong, 8)
    assert [int(value[0]) for value in result[:3]] == [0, 0, 0]


def test_combiner_silent_branch_keeps_live_branch():
    # Worked case of section 7 with branch B silent, then random carriers
    h = np.array([[1333, 200]])
    y = np.array([[1000, 300]])
    zero = np.zeros((1, 2), dtype=np.int64)
    x_real, x_imag, csi, _, exponent = model.combine(h, y, np.array([68]), zero, zero, np.array([0]), 8)
    assert (int(x_real[0]), int(x_imag[0]), int(csi[0]), int(exponent[0])) == (393, 56, 136, 13)

    rng = np.random.default_rng(29)
    count = 4000
    h_live = rng.integers(-2048, 2048, size=(count, 2))
    h_live[: count // 4] //= 16
    y_live = rng.integers(-2048, 2048, size=(count, 2))
    code_live = rng.integers(0, 208, size=count)
    h_dead = rng.integers(-7, 8, size=(count, 2))
    h_dead[: count // 2] = 0
    y_dead = rng.integers(-2048, 2048, size=(count, 2))
    code_dead = rng.integers(0, 208, size=count)
    ici = rng.integers(0, 32, size=count)
    alone = model.combine(h_live, y_live, code_live, h_live * 0, y_live * 0, code_live * 0 + 255, ici)
    for dead_first in (True, False):
        if dead_first:
            result = model.combine(h_dead, y_dead, code_dead, h_live, y_live, code_live, ici)
        else:
            result = model.combine(h_live, y_live, code_live, h_dead, y_dead, code_dead, ici)
        for index in range(3):
            assert np.array_equal(result[index], alone[index])


def test_combiner_noise_branch_keeps_live_share():
    # Worked case of section 7: branch B carries only noise, with a rounded
    # power of 1 and a noise code far below branch A's ICI floor
    h_live = np.array([[1333, 200]])
    y_live = np.array([[1000, 300]])
    h_noise = np.array([[10, 8]])
    y_noise = np.array([[12, -9]])
    for code, expected in ((40, (371, 25, 144, 5)), (48, (381, 40, 140, 6))):
        for live_first in (True, False):
            if live_first:
                result = model.combine(h_live, y_live, np.array([68]), h_noise, y_noise, np.array([code]), 8)
            else:
                result = model.combine(h_noise, y_noise, np.array([code]), h_live, y_live, np.array([68]), 8)
            x_real, x_imag, csi, _, exponent = result
            assert (int(x_real[0]), int(x_imag[0]), int(csi[0]), int(exponent[0])) == expected


def test_combiner_follows_both_csi():
    # Maximal ratio with the block's own weights c_b = RCP[m_b] / 2^e_b, for
    # branch powers over the whole range and every noise code: the result is
    # 512 (sum c_b pR_b) / (sum c_b a_b) within rounding, and the combined CSI
    # is 2 sum c_b a_b (sum A_b / decode_power(code_b), as above), whichever
    # branch sets the common exponent
    rng = np.random.default_rng(31)
    count = 100000
    magnitude = np.exp(rng.uniform(np.log(8), np.log(2800), (2, count)))
    angle = rng.uniform(0, 2 * np.pi, (2, count))
    h = np.clip(np.stack([np.round(magnitude * np.cos(angle)), np.round(magnitude * np.sin(angle))], axis=-1),
                -2048, 2047).astype(np.int64)
    y = rng.integers(-2048, 2048, size=(2, count, 2))
    codes = rng.integers(0, 256, size=(2, count))
    ici = rng.integers(0, 32, size=count)
    x_real, x_imag, csi, lz, exponent = model.combine(h[0], y[0], codes[0], h[1], y[1], codes[1], ici)

    numerator = 0
    gain = 0
    for b in (0, 1):
        power = (h[b] ** 2).sum(axis=-1)
        rounded = model.round_shift(power, 8)
        floor_code = np.maximum(np.maximum(codes[b], model.power_code(power >> ici)), 8)
        weight = np.where(rounded > 0, model.RECIPROCAL[floor_code & 7] / np.exp2(floor_code >> 3), 0)
        hc = h[b][:, 0] - 1j * h[b][:, 1]
        yc = y[b][:, 0] + 1j * y[b][:, 1]
        product = hc * yc
        numerator = numerator + weight * (model.round_shift(np.round(product.real).astype(np.int64), 8)
                                          + 1j * model.round_shift(np.round(product.imag).astype(np.int64), 8))
        gain = gain + weight * rounded
    some = gain > 0
    ideal = 512 * numerator[some] / gain[some]
    ideal = np.clip(ideal.real, -2048, 2047) + 1j * np.clip(ideal.imag, -2048, 2047)
    error = np.maximum(np.abs(x_real[some] - ideal.real), np.abs(x_imag[some] - ideal.imag))
    assert np.all(error <= 2 + np.abs(ideal) / 256)
    measured = csi[some] * np.exp2(19.0 - lz[some] - exponent[some])
    assert np.all(np.abs(measured / (2 * gain[some]) - 1) < 0.02)
    assert np.all(csi[~some] == 0)


def test_ici_floor_raises_code():
    h = np.array([[1000, 0]])
    y = np.array([[400, 0]])
    low = np.array([8])
    e_low = model.combine(h, y, low, h, y, low, 31)[4]
    e_ici = model.combine(h, y, low, h, y, low, 4)[4]
    assert e_low[0] == 1
    assert e_ici[0] == model.power_code(1000 ** 2 >> 4) >> 3


@pytest.mark.parametrize("modulation", [0, 1, 2, 3])
def test_demapper_signs(modulation):
    rng = np.random.default_rng(5 + modulation)
    bits = rng.integers(0, 2, size=(3000, 6))
    points = gen_cases.map_bits(bits, min(modulation, 2)) * 384
    x_real = np.round(points.real).astype(np.int64)
    x_imag = np.round(points.imag).astype(np.int64)
    count = len(bits)
    llrs = model.demap(x_real, x_imag, np.full(count, 200), np.full(count, 6),
                       np.full(count, 11), modulation, 6)
    used = {0: 2, 1: 4, 2: 6, 3: 6}[modulation]
    assert np.all(llrs[:, used:] == 0)
    assert np.all(llrs[:, :used] != 0)
    assert np.array_equal((llrs[:, :used] < 0).astype(int), bits[:, :used])
    assert llrs.min() >= -16 and llrs.max() <= 15


def test_demapper_scaling_rules():
    llrs = model.demap(np.array([100, 0, 100, -1, 0]), np.array([-100, 5, 0, 1, 7]),
                       np.array([200, 200, 0, 144, 200]), np.array([1, 6, 6, 6, 1]),
                       np.array([1, 11, 11, 11, 1]), 0, np.array([3, 6, 6, 0, 3]))
    assert list(llrs[0, :2]) == [15, -16]
    assert list(llrs[1, :2]) == [0, round(5 * 200 / 2 ** 11)]
    assert list(llrs[2, :2]) == [0, 0]
    assert list(llrs[3, :2]) == [-4, 5]
    assert list(llrs[4, :2]) == [0, 15]


def test_metric_thresholds():
    x = np.array([236, 118, 354, 242, 0])
    llrs = model.demap(x, -x, np.full(5, 200), np.full(5, 6), np.full(5, 11), 2, 3)
    assert list(llrs[:, 2]) == [0, -16, 15, 5, -16]
    assert list(llrs[:, 4]) == [-16, 0, 0, -16, 15]
    llrs = model.demap(x, -x, np.full(5, 200), np.full(5, 6), np.full(5, 11), 1, 3)
    assert list(llrs[:, 2]) == [-5, -16, 15, 0, -16]
    assert list(llrs[0]) == [15, -16, -5, -5, 0, 0]


def test_beat_packing():
    llrs = np.array([[-16, 15, -1, 1, 0, 7]])
    word = model.beat_word(llrs, 2, 3, 12, 3)[0]
    assert word & 31 == 16 and (word >> 5) & 31 == 15 and (word >> 10) & 31 == 31
    assert (word >> 30) & 3 == 2 and (word >> 32) & 3 == 2
    assert (word >> 34) & 15 == 12 and (word >> 38) & 3 == 3
    assert word < 1 << 40


# ----------------------------------------------------------------------------
# Stream and phase logic
# ----------------------------------------------------------------------------

def test_chain_bits_at_high_snr():
    case = scenario("clean", 1, 13, [(0.0, 1.0), (0.02, 0.4)], snr_db=45.0)
    vectors = gen_cases.simulate(case)
    assert vectors.bits == 2 * 1248 * 6
    assert vectors.errors == 0
    assert np.all(vectors.llrs != 0)


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
@pytest.mark.parametrize("paths", [[(0.0, 1.0)], [(0.0, 1.0), (1 / 12, 0.3)], [(0.0, 1.0), (1 / 12, 0.5)]])
def test_phase_acquisition(offset, paths):
    case = scenario("phase", 1, 12, paths, offset=offset)
    ceq, results = run_stream(case)
    assert ceq.acquisition == 4
    assert ceq.hypothesis == (offset % 4)
    emitting = [result.number for result, _, _ in results if result.emitting]
    assert emitting == [12]
    for result, phase, _ in results[4:]:
        assert result.phase == phase


def test_echo_tu12_defeats_single_symbol_choice():
    case = scenario("echo", 1, 4, [(0.0, 1.0), (1 / 12, 0.5)], offset=2)
    rng = np.random.default_rng(case.seed)
    wrong = 0
    for index, settings in enumerate(case.settings):
        phase = (case.phase_offset + index + 1) % 4
        symbol, _ = gen_cases.transmit(rng, settings, phase)
        samples = case.channels[0].apply(rng, symbol)
        power = (samples[:, 0] ** 2 + samples[:, 1] ** 2) >> 8
        k = np.arange(len(power))
        sums = [power[k % 12 == 3 * c].sum() for c in range(4)]
        wrong += int(np.argmax(sums) != phase)
    assert wrong > 0


@pytest.mark.parametrize("mode", [1, 2, 3])
def test_schedule(mode):
    interval = model.SNAPSHOT_INTERVAL[mode]
    count = 4 + 4 + 2 * interval + 1
    case = scenario("schedule", mode, count, [(0.0, 1.0), (0.005, 0.3)])
    ceq, results = run_stream(case)
    a = 4
    assert [number for number, _ in ceq.snapshots] == list(range(a + 4, count + 1, interval))
    for result, phase, _ in results:
        assert result.emitting == (result.number >= a + 8)
        chosen = result.number >= a + 4 + 2 * interval
        assert result.filters == ((0, 0) if chosen else (3, 3))
        data = {1: 1248, 2: 2496, 3: 4992}[mode]
        assert len(result.words) == (data if result.emitting else 0)


def test_far_path_mode3_stream():
    delay = 200.0 / MODE3_TU_US
    case = scenario("far", 3, 10, [(delay, 1.0)], guard=2, tap_threshold=16)
    ceq, results = run_stream(case)
    assert results[-1][0].filters == (3, 3)
    main = ceq.taps_status[0] & 0x3FF
    assert abs(main - 3072 * delay) <= 1
    assert (ceq.taps_status[0] >> 21) & 1 == 1


def test_contract_error_reacquires():
    case = scenario("error", 1, 28, [(0.0, 1.0)])
    ceq, results = run_stream(case, lengths={13: 1400})
    bad = results[13][0]
    assert bad.number == 14 and len(bad.words) == 0
    assert ceq.contract_error
    emitting = [result.number for result, _, _ in results if result.emitting]
    assert emitting == [12, 13, 26, 27, 28]
    for result, phase, _ in results[18:]:
        assert result.phase == phase


def test_class_sums_and_first_codes():
    case = scenario("sums", 1, 9, [(0.0, 1.0)], snr_db=15.0)
    rng = np.random.default_rng(case.seed)
    ceq = model.CeqModel()
    for index, settings in enumerate(case.settings):
        phase = (case.phase_offset + index + 1) % 4
        symbol, _ = gen_cases.transmit(rng, settings, phase)
        a, b = (channel.apply(rng, symbol) for channel in case.channels)
        result = ceq.process_symbol(settings, a, b)
        k = np.arange(1405)
        power = ((a[:, 0] ** 2 + a[:, 1] ** 2) >> 8) + ((b[:, 0] ** 2 + b[:, 1] ** 2) >> 8)
        expected = [power[(k % 12 == 3 * c) & (k <= 1380)].sum() for c in range(4)]
        assert list(result.class_sums) == expected

        grid = np.arange(result.phase, 469, 4)
        if result.number == 5:
            assert np.all(ceq.codes[0][grid] == 0) and np.all(ceq.codes[1][grid] == 0)
            assert np.any(ceq.pilots[0][grid] != 0)
        if result.number == 9:
            assert np.all(ceq.codes[0][grid] > 0)


def test_reset_clears_state():
    case = scenario("reset", 1, 13, [(0.0, 1.0), (0.03, 0.5)])
    rng = np.random.default_rng(11)
    symbols = []
    for index, settings in enumerate(case.settings):
        phase = (case.phase_offset + index + 1) % 4
        symbol, _ = gen_cases.transmit(rng, settings, phase)
        received = [channel.apply(rng, symbol) for channel in case.channels]
        symbols.append((settings, received[0], received[1], 1))
    fresh = model.CeqModel().run(symbols)

    other = gen_cases.transmit(np.random.default_rng(12), case.settings[0], 2)[0]
    noise = case.channels[0].apply(np.random.default_rng(13), other)
    prefix = [(case.settings[0], noise, noise, 1)] * 7
    reset = list(symbols)
    reset[0] = symbols[0][:3] + (3,)
    again = model.CeqModel().run(prefix + reset)[7:]
    for first, second in zip(fresh, again):
        assert first.number == second.number
        assert np.array_equal(first.words, second.words)
    assert any(len(result.words) for result in again)


def test_forced_phase():
    offset = 2
    case = scenario("forced", 1, 9, [(0.0, 1.0)], offset=offset, phase_force=1, phase_value=offset)
    ceq, results = run_stream(case)
    assert ceq.acquisition == 0
    assert [result.number for result, _, _ in results if result.emitting] == [8, 9]
    assert all(result.phase == phase for result, phase, _ in results)

    wrong = scenario("forced", 1, 10, [(0.0, 1.0)], offset=offset, phase_force=1, phase_value=3)
    wrong.settings[6:] = [wrong.settings[0].with_changes(phase_force=0)] * 4
    ceq, results = run_stream(wrong)
    assert [result.phase for result, _, _ in results[:6]] == [(3 + n) % 4 for n in range(1, 7)]
    assert not any(result.emitting for result, _, _ in results)
    assert ceq.phase_lost and ceq.acquisition == 7 and ceq.hypothesis == offset


# ----------------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------------

class EstimateBitProbe(model.CeqModel):
    """Counts LLR beats that change when one low bit of a branch-B estimate flips."""

    def __init__(self, taps, grids):
        super().__init__(taps)
        self.grids = grids
        self.changed = {}

    def _beats(self, settings, data_k, phase, filters, gmax, y_a, y_b):
        words = super()._beats(settings, data_k, phase, filters, gmax, y_a, y_b)
        for grid in self.grids:
            source = "pilot" if phase == grid % 4 else "bank"
            for part in range(2):
                for bit in range(2):
                    self.pilots[1][grid, part] ^= 1 << bit
                    other = super()._beats(settings, data_k, phase, filters, gmax, y_a, y_b)
                    self.pilots[1][grid, part] ^= 1 << bit
                    key = (grid, part, bit, source)
                    self.changed[key] = self.changed.get(key, 0) + int(np.sum(other != words))
        return words


def estimate_bit_reach(case, grids):
    rng = np.random.default_rng(case.seed)
    ceq = EstimateBitProbe(gen_cases.top_taps(), grids)
    for index, settings in enumerate(case.settings):
        phase = (case.phase_offset + index + 1) % 4
        symbol, _ = gen_cases.transmit(rng, settings, phase)
        received = [channel.apply(rng, symbol) for channel in case.channels]
        ceq.process_symbol(settings, received[0], received[1])
    return ceq.changed


# Bits 0 and 1 of PI and PQ of the lowest six grid estimates of branch B,
# taken from the symbol's own pilots and from the banks, each change at least
# one LLR beat of the faded set
def test_faded_set_reaches_low_estimate_bits():
    grids = range(6)
    changed = estimate_bit_reach(gen_cases.faded(), grids)
    expected = {(grid, part, bit, source) for grid in grids for part in range(2) for bit in range(2)
                for source in ("pilot", "bank")}
    assert set(changed) == expected
    unseen = sorted(key for key, count in changed.items() if count == 0)
    assert not unseen
