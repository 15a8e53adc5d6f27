#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : checks of the txcal reference model
# ---------------------------------------------------------------------------

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import txcal_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def impulse_response(taps, tau, amp=1000, phase=0x1357, coef_a=None, coef_b=None):
    """Edges from sampling to the output, for the envelope and the phase."""
    stimulus = [0] * 4 + [(1 << 28) | (phase << 12) | amp] + [0] * 24
    path = model.LivePath(taps, coef_a, coef_b, 0, tau)
    env_edges, phase_edges = [], []
    for edge, word in enumerate(stimulus):
        path.step(word & 0xFFF, (word >> 12) & 0xFFFF, word >> 28)
        if path.env_valid:
            env_edges.append((edge - 4, path.env_out))
        if path.phase_valid:
            phase_edges.append((edge - 4, path.phase_out))
    return env_edges, phase_edges


def sine_delay(words, period, first, count):
    """Delay of a sampled sine in samples, from its DFT phase."""
    samples = np.array([word & 0xFFF for word in words[first:first + count]], dtype=float)
    n = np.arange(first, first + count)
    angle = np.angle(np.sum(samples * np.exp(-2j * np.pi * n / period)))
    return (-(angle + np.pi / 2) / (2 * np.pi) * period) % period


# ---------------------------------------------------------------------------
# Live path
# ---------------------------------------------------------------------------

@check
def envelope_latency():
    for taps in (5, 7, 9):
        env_edges, _ = impulse_response(taps, 0)
        if env_edges != [(12, 1000)]:
            return False, "TAPS %d gave %s" % (taps, env_edges)
    return True, "13 cycles at mu = 0 for TAPS 5, 7, 9"


@check
def phase_delay_range():
    found = []
    for integer in (1, 0, -1, -2):
        _, phase_edges = impulse_response(7, integer * 1024)
        expected = [(13 - integer - 1, 0x1357)]
        found.append(13 - integer)
        if phase_edges != expected:
            return False, "i = %d gave %s" % (integer, phase_edges)
    return True, "phase delay %s for i = 1, 0, -1, -2" % found


@check
def aligned_at_zero_tau():
    rng = np.random.default_rng(7)
    stimulus = [(int(v) << 28) | (int(p) << 12) | int(a) for v, p, a in
                zip(rng.integers(0, 2, 300) | (np.arange(300) % 5 != 0),
                    rng.integers(0, 65536, 300), rng.integers(0, 4096, 300))]
    output = model.run_live(stimulus, 7, tail=20)
    expected = [0] * 12 + [w if w >> 28 else 0 for w in stimulus] + [0] * 8
    if output != expected:
        first = next(k for k, (a, b) in enumerate(zip(output, expected)) if a != b)
        return False, "first mismatch at word %d" % first
    return True, "envelope and phase both 13 cycles at tau = 0"


@check
def offset_monotonic():
    period = 64
    stimulus = [(1 << 28) | (k << 12) | round(2048 + 1800 * math.sin(2 * math.pi * k / period))
                for k in range(400)]
    taus = list(range(-2048, 2048, 64)) + [2047]
    offsets = []
    for tau in taus:
        output = model.run_live(stimulus, 7, tau=tau, tail=0)
        env_delay = sine_delay(output, period, 64, 320)
        integer, _ = model.split_tau(tau)
        phase_delay = model.LIVE_LATENCY - integer - 1
        offsets.append(env_delay - phase_delay)
    errors = [abs(offset - tau / 1024) for offset, tau in zip(offsets, taus)]
    rising = all(b > a for a, b in zip(offsets, offsets[1:]))
    if not rising or max(errors) > 0.01:
        return False, "offsets %s" % ["%.3f" % x for x in offsets]
    return True, "offset rises over %d tau values, error at most %.4f sample" % (
        len(taus), max(errors))


@check
def farrow_reference_tap():
    rng = np.random.default_rng(11)
    coef_a, coef_b = [-60, 100, -400, 1800], [-56, 100, -200, 200]
    path = model.LivePath(7, coef_a, coef_b, 128, 0)
    history = []
    for amp in rng.integers(0, 4096, 400):
        path.step(int(amp), 0, 1)
        history.append(path.u1)
        if len(history) > 4 and path.horner3 != history[-5]:
            return False, "r3 %d, u1 %d" % (path.horner3, history[-5])
    return True, "r3 equals u1 on 396 random samples"


def clip_trace(amp, centre, tau=0, clears=()):
    """One valid sample through a path with only the centre tap set.

    Returns the edges, counted from the sample's, after which tx_valid is 1,
    the words then on tx_env, and the edges after which CLIPPED is 1.
    """
    path = model.LivePath(7, [0, 0, 0, centre], [0, 0, 0, 0], 0, tau)
    valid_edges, words, clipped_edges = [], [], []
    for edge in range(30):
        path.step(amp if edge == 0 else 0, 0x1357, int(edge == 0), clear_clip=int(edge in clears))
        valid, _, env = path.outputs()
        if valid:
            valid_edges.append(edge)
            words.append(env)
        if path.clipped:
            clipped_edges.append(edge)
    return valid_edges, words, clipped_edges


@check
def clip_flag():
    # A centre tap of -1024 inverts the word, one of 2047 doubles it
    cases = [("clamped low", 1000, -1024, 0, (12, 0, 13)),
             ("clamped high", 3000, 2047, 0, (12, 4095, 13)),
             ("4095 unclamped", 4095, 1024, 0, (12, 4095, None)),
             ("0 unclamped", 0, 1024, 0, (12, 0, None))]
    for name, amp, centre, tau, (edge, word, first_clipped) in cases:
        valid_edges, words, clipped_edges = clip_trace(amp, centre, tau)
        if valid_edges != [edge] or words != [word]:
            return False, "%s: words %s after edges %s" % (name, words, valid_edges)
        if first_clipped is None and clipped_edges:
            return False, "%s: CLIPPED set after edge %d" % (name, clipped_edges[0])
        if first_clipped is not None and clipped_edges[:1] != [first_clipped]:
            return False, "%s: CLIPPED from edge %s" % (name, clipped_edges[:1])
        if first_clipped is not None and clipped_edges != list(range(first_clipped, 30)):
            return False, "%s: CLIPPED did not hold" % name

    # At tau = -2048 the phase of the clamped word comes two edges after it,
    # so tx_valid never rises
    path = model.LivePath(7, [0, 0, 0, 2047], [0, 0, 0, 0], 0, -2048)
    clamped_invalid = 0
    for edge in range(30):
        path.step(3000 if edge == 0 else 0, 0, int(edge == 0))
        clamped_invalid += path.env_valid and path.env_clamp and not path.phase_valid
        if path.outputs()[0] or path.clipped:
            return False, "tx_valid = 0: tx_valid or CLIPPED after edge %d" % edge
    if clamped_invalid != 1:
        return False, "tx_valid = 0: %d clamped envelope words" % clamped_invalid

    # A clear after the set clears, a clear in the set's own cycle does not
    _, _, cleared = clip_trace(1000, -1024, clears=(20,))
    if cleared != list(range(13, 20)):
        return False, "clear at edge 20 left CLIPPED after edges %s" % cleared
    _, _, same_cycle = clip_trace(1000, -1024, clears=(13,))
    if same_cycle != list(range(13, 30)):
        return False, "clear in the set's cycle left CLIPPED after edges %s" % same_cycle
    return True, "set one edge after a clamped valid word low or high, not by 0, 4095 or tx_valid = 0"


# ---------------------------------------------------------------------------
# Chirp generator
# ---------------------------------------------------------------------------

@check
def chirp_through_live_path():
    chirp = model.ChirpGen(37, 1, 2486, 0x2A00)
    path = model.LivePath(7)
    source = chirp.step(restart=1)
    words = []
    for edge in range(700):
        path.step(*source)
        source = chirp.step()
        valid, phase, env = path.outputs()
        if valid:
            words.append((edge, (phase << 12) | env))
    period = model.chirp_period(37, 2486, 0x2A00)
    expected = [(phase << 12) | env for env, phase in period]
    if words[0][0] != 18 + 12:
        return False, "first valid output at edge %d" % words[0][0]
    if [word for _, word in words[:512]] != expected:
        return False, "sequence differs from theta = k * 37 * 128"
    gain = np.prod([math.sqrt(1 + 4.0 ** -i) for i in range(16)])
    worst = max(abs(model.cordic_cosine(t, 2486) - 2486 * gain * math.cos(2 * math.pi * t / 65536))
                for t in range(0, 65536, 97))
    if worst > 8:
        return False, "CORDIC error %.2f" % worst
    return True, "first valid output 31 edges after restart, CORDIC error at most %.2f" % worst


@check
def trial_settle_timing():
    found = {}
    for settle in (0, 23):
        config = model.RunConfig(taps=9, coef_a=[0, 0, 0, 0, 1024], coef_b=[0] * 5, avg_log2=1, settle=settle)
        edges = []
        model.run_trial(config, 0, 0, frame_edges=edges)
        needed = 40 + settle
        if edges != [needed, needed + 511 + 1 + needed]:
            return False, "SETTLE %d: frames begin at edges %s after the restart" % (settle, edges)
        found[settle] = edges
    return True, "frame 0 S edges after the restart, frame 1 S + 1 edges after frame 0 ends: %s" % found


# ---------------------------------------------------------------------------
# FFT and accumulator
# ---------------------------------------------------------------------------

@check
def fft_against_numpy():
    rng = np.random.default_rng(3)
    worst = 0.0
    squares = []
    n = np.arange(512)
    frames = [(rng.integers(-2048, 2048, 512), rng.integers(-2048, 2048, 512)),
              (np.round(2047 * np.cos(2 * np.pi * 77 * n / 512)).astype(int),
               np.round(2047 * np.sin(2 * np.pi * 77 * n / 512)).astype(int)),
              (rng.integers(-300, 300, 512), np.zeros(512, dtype=int))]
    for frame_i, frame_q in frames:
        real, imag = model.fft_fixed(frame_i, frame_q)
        reference = np.fft.fft(np.asarray(frame_i) + 1j * np.asarray(frame_q)) / 32
        error = np.abs(real + 1j * imag - reference)
        worst = max(worst, np.max(error))
        squares.append(np.mean(error ** 2))
    rms = math.sqrt(np.mean(squares))

    # Floor rounding biases bin 0 and the Q1.15 twiddle scale of 32767 shrinks a
    # full-scale bin, so single bins reach about 14 LSB while the rms stays low.
    if rms > 2 or worst > 16:
        return False, "rms %.2f LSB, worst %.2f LSB" % (rms, worst)
    return True, "rms %.2f LSB, worst %.2f LSB against numpy / 32" % (rms, worst)


@check
def power_scaling():
    n = np.arange(512)
    tone = (np.round(2047 * np.cos(2 * np.pi * 100 * n / 512)).astype(int),
            np.round(2047 * np.sin(2 * np.pi * 100 * n / 512)).astype(int))
    half = (np.round(1023 * np.cos(2 * np.pi * 9 * n / 512)).astype(int),
            np.round(1023 * np.sin(2 * np.pi * 9 * n / 512)).astype(int))
    detail = []
    for name, frame, bin_index in (("full scale", tone, 100), ("-6 dBFS", half, 9)):
        real, imag = model.fft_fixed(*frame)
        power = int(real[bin_index]) ** 2 + int(imag[bin_index]) ** 2
        acc = model.accumulate([(real, imag)] * 64, 6)
        if acc[bin_index] != 64 * (power >> 6) or 64 * power < (1 << 32):
            return False, "%s bin %d gave %d" % (name, bin_index, acc[bin_index])
        detail.append("%s %08X" % (name, acc[bin_index]))
    corner = [np.full(512, -32768), np.full(512, -32768)]
    if model.accumulate([corner, corner], 0)[0] != 0xFFFFFFFF:
        return False, "sum of 2^31 + 2^31 did not saturate"
    return True, ", ".join(detail) + ", saturation at 2^32 - 1"


@check
def metrics_bands():
    acc = [j + 1 for j in range(512)]
    acc[300] = 10000
    result = model.metrics(acc, (10, 20), (500, 5), (21, 22))
    inband = sum(range(11, 22))
    adj = sum(range(501, 513)) + sum(range(1, 7)) + 22 + 23
    if (result["inband"], result["adj"], result["spur_pwr"], result["spur_bin"]) != (
            inband, adj, 10000, 300):
        return False, str(result)
    return True, "circular bands and spur search"


# ---------------------------------------------------------------------------
# Search
# ---------------------------------------------------------------------------

@check
def golden_section_convex():
    details = []
    for target, low, high in ((1234, -2048, 2047), (-2048, -2048, 2047), (200, 0, 255),
                              (-307, -2048, 2047), (0, 0, 255)):
        result, trail = model.golden_search(lambda x: (x - target) ** 2, low, high)
        if abs(result - target) > 2 or len(trail) > 24:
            return False, "target %d gave %d after %d trials" % (target, result, len(trail))
        details.append(len(trail))
    return True, "minimum within 2, trials %s" % details


@check
def loopback_calibration():
    import gen_cases
    tau, beta, trials = gen_cases.search_result()
    if abs(tau - (-307)) > 100 or trials != 28:
        return False, "tau %d, beta %d, %d trials" % (tau, beta, trials)
    return True, "tau %d (%d from -307), beta %d, %d trials" % (tau, tau + 307, beta, trials)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, "%s: %s" % (type(error).__name__, error)
        print("%s %s: %s" % ("PASS" if ok else "FAIL", function.__name__, detail))
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
