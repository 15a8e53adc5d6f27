#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : writes the test cases into tests/cases
# ---------------------------------------------------------------------------

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txcal_model as model

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

CTRL = 0x04
IRQ_ENABLE = 0x0C
SETTLE = 0x10
SWEEP = 0x14
CHIRP = 0x18
BAND_INB = 0x1C
BAND_ADJL = 0x20
BAND_ADJU = 0x24
TAU_RANGE = 0x28
BETA_RANGE = 0x2C
CORR_WB_SET = 0x30
CORR_NB_SET = 0x34
COEF_A = 0x40
COEF_B = 0x60
CMD = 0x100

CMD_START_CAL = 0x01
CMD_START_MEASURE = 0x02
CMD_COMMIT = 0x08
CMD_LOAD_CORR = 0x10

NB_SET_LIVE = (0x155, 7)

# ---------------------------------------------------------------------------
# Case settings
# ---------------------------------------------------------------------------

TAPS = 9
CENTRE = (TAPS - 1) // 2

COEF_SETS = {
    5: ([280, -560, 1600], [40, -80, 48]),
    7: ([-60, 100, -400, 1800], [-56, 100, -200, 200]),
    9: ([-20, -100, 120, -400, 1900], [-40, 24, 60, -200, 160]),
}

LIVE_CASES = [
    ("m2048", TAPS, -2048),
    ("m512", TAPS, -512),
    ("zero", TAPS, 0),
    ("p2047", TAPS, 2047),
    ("taps5", 5, 1536),
    ("taps7", 7, -724),
]

LIVE_BETA = 128
LIVE_TAIL = 20

FFT_BANDS = ((15, 40), (500, 14), (41, 60))
TONE_BANDS = ((95, 105), (80, 94), (106, 120))
TONE_BIN = 100

# Channel at DC with a wrapping in-band range, then a channel at the top whose
# upper adjacent range wraps through bin 0. Tones are (amplitude, bin, phase).
BAND_CASES = [
    ("band_dc", ((500, 12), (440, 499), (13, 72)),
     [(700, 4, 0.3), (650, 506, 1.1), (300, 470, 2.0), (330, 40, 0.7), (180, 200, 0.4)]),
    ("band_top", ((440, 470), (400, 439), (471, 30)),
     [(700, 455, 0.5), (250, 420, 1.3), (300, 500, 2.2), (250, 12, 0.9), (180, 200, 0.4)]),
]

CHIRP_START_BIN = 37
CHIRP_AMP = 2486
CHIRP_CENTRE = 0x2A00

SEARCH = model.RunConfig(
    taps=TAPS,
    coef_a=[0, 0, 0, 100, 824],
    coef_b=[0, 0, 0, -400, 800],
    avg_log2=1,
    settle=64,
    start_bin=24,
    step_bin=3,
    amp=2000,
    centre_phase=0,
    band_inb=(480, 32),
    band_adjl=(400, 479),
    band_adju=(33, 112),
    tau_range=(-2048, 2047),
    beta_range=(0, 255),
)
SEARCH_WB_SET = (0, 64)
SEARCH_NB_SET = (0x100, 50)
SEARCH_TAU_TOLERANCE = 40
SEARCH_BETA_TOLERANCE = 16

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------


class Xorshift:
    """Small generator, so that the files never depend on numpy's streams."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit


def write_hex(name, comment, words):
    path = os.path.join(OUTPUT, name)
    with open(path, "w") as handle:
        handle.write("// model/gen_cases.py: %s\n" % comment)
        for word in words:
            handle.write("%08X\n" % (word & 0xFFFFFFFF))
    return len(words) + 1


def writes_to_words(writes):
    words = []
    for address, data in writes + [(0xFFFFFFFF, 0)]:
        words += [address, data]
    return words


def range_word(low, high, width):
    mask = (1 << width) - 1
    return (low & mask) | ((high & mask) << 16)


def corr_word(tau, beta):
    return (tau & 0xFFF) | ((beta & 0xFF) << 16)


def coefficient_writes(coef_a, coef_b):
    writes = [(COEF_A + 4 * k, value & 0xFFF) for k, value in enumerate(coef_a)]
    writes += [(COEF_B + 4 * k, value & 0xFFF) for k, value in enumerate(coef_b)]
    return writes


def band_writes(bands):
    return [(address, range_word(low, high, 9))
            for address, (low, high) in zip((BAND_INB, BAND_ADJL, BAND_ADJU), bands)]


def feedback_word(fb_i, fb_q):
    return ((fb_q & 0xFFF) << 12) | (fb_i & 0xFFF)


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def live_stimulus(seed):
    rng = Xorshift(seed)
    amps = []
    valid = []

    # full-scale steps
    for block in range(6):
        amps += [4095 if block % 2 == 0 else 0] * 9
    for length in (1, 2, 3, 1, 4, 1, 2):
        amps += [4095] * length + [0] * length

    # Nyquist burst, saturates the FIR sum
    amps += [4095 if k % 2 == 0 else 0 for k in range(40)]

    # ramp and sine
    amps += [min(4095, 41 * k) for k in range(101)]
    amps += [round(2048 + 2000 * math.sin(2 * math.pi * k / 37.0)) for k in range(150)]

    # random, with full-scale spikes
    for k in range(160):
        value = rng.below(4096)
        if k % 23 == 0:
            value = 4095
        if k % 29 == 0:
            value = 0
        amps.append(value)

    # steps onto mid-scale
    for level in (4095, 1000, 0, 3000, 4095, 0):
        amps += [level] * 7

    amps += [rng.below(4096) for _ in range(700 - len(amps))]
    amps = amps[:700]

    # gaps in the middle of the stream
    valid = [1] * len(amps)
    for start, length in ((90, 8), (350, 6), (420, 1), (520, 3)):
        for k in range(start, start + length):
            valid[k] = 0
            amps[k] = 0x5A5 + k

    words = []
    for k, (amp, flag) in enumerate(zip(amps, valid)):
        phase = (k * 0x9E37 + 0x1234) & 0xFFFF
        words.append((flag << 28) | (phase << 12) | amp)
    return words


def tone_frame(components):
    frame_i, frame_q = [], []
    for n in range(model.FFT_POINTS):
        real = sum(a * math.cos(2 * math.pi * b * n / 512 + p) for a, b, p in components)
        imag = sum(a * math.sin(2 * math.pi * b * n / 512 + p) for a, b, p in components)
        frame_i.append(model.saturate(model.round_away(real), 12))
        frame_q.append(model.saturate(model.round_away(imag), 12))
    return frame_i, frame_q


def random_frame(seed):
    rng = Xorshift(seed)
    frame_i = [rng.below(4096) - 2048 for _ in range(model.FFT_POINTS)]
    frame_q = [rng.below(4096) - 2048 for _ in range(model.FFT_POINTS)]
    return frame_i, frame_q


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def write_twiddles():
    return write_hex("twiddle.hex", "twiddle words {wi, wr}, Q1.15, k = 0..255",
                     model.twiddle_table())


def write_live_case(tag, taps, tau, seed):
    coef_a, coef_b = COEF_SETS[taps]
    writes = [(CTRL, 0)]
    writes += coefficient_writes(coef_a, coef_b)
    writes += [(CORR_WB_SET, corr_word(tau, LIVE_BETA)),
               (CORR_NB_SET, corr_word(*NB_SET_LIVE)),
               (CMD, CMD_COMMIT | CMD_LOAD_CORR)]
    stimulus = live_stimulus(seed)
    expected = model.run_live(stimulus, taps, coef_a, coef_b, LIVE_BETA, tau, LIVE_TAIL)

    title = "live path, TAPS %d, tau %d, beta %d" % (taps, tau, LIVE_BETA)
    lines = write_hex("live_%s_cfg.hex" % tag, title + ", AHB writes", writes_to_words(writes))
    lines += write_hex("live_%s_in.hex" % tag, title + ", {valid, phase, amp} a cycle", stimulus)
    lines += write_hex("live_%s_exp.hex" % tag, title + ", {tx_valid, tx_phase, tx_env}", expected)
    return lines


def spectrum_writes(avg_log2, bands):
    writes = [(CTRL, avg_log2 << 1), (SETTLE, 64)]
    writes += band_writes(bands)
    writes += [(IRQ_ENABLE, 7), (CMD, CMD_COMMIT), (CMD, CMD_START_MEASURE)]
    return writes


def write_fft_case():
    frames = [tone_frame([(900, 20, 0.0), (800, 33, 1.0), (120, 200, 2.0)]),
              random_frame(0x1F2E3D4C)]
    acc, result = model.measure(frames, 1, FFT_BANDS)
    stimulus = [feedback_word(i, q) for frame in frames for i, q in zip(*frame)]

    lines = write_hex("fft_cfg.hex", "FFT case, AVG_LOG2 1, AHB writes",
                      writes_to_words(spectrum_writes(1, FFT_BANDS)))
    lines += write_hex("fft_in.hex", "FFT case, two-tone frame then random frame, {q, i}",
                       stimulus)
    lines += write_hex("fft_exp.hex", "FFT case, acc[0..511] then RES_INBAND, RES_ADJ, "
                       "RES_SPUR, RES_SPUR_BIN", acc + model.result_registers(result))
    return lines


def write_tone_case():
    frame = tone_frame([(2047, TONE_BIN, 0.0)])
    acc, result = model.measure([frame] * 64, 6, TONE_BANDS)
    stimulus = [feedback_word(i, q) for i, q in zip(*frame)]

    lines = write_hex("tone_cfg.hex", "tone case, AVG_LOG2 6, AHB writes",
                      writes_to_words(spectrum_writes(6, TONE_BANDS)))
    lines += write_hex("tone_in.hex", "tone case, full-scale tone at bin %d, {q, i}" % TONE_BIN,
                       stimulus)
    lines += write_hex("tone_exp.hex", "tone case, 64 spectra, acc[0..511] then RES_INBAND, "
                       "RES_ADJ, RES_SPUR, RES_SPUR_BIN", acc + model.result_registers(result))
    return lines


def write_band_case(tag, bands, components):
    frame = tone_frame(components)
    acc, result = model.measure([frame], 0, bands)
    stimulus = [feedback_word(i, q) for i, q in zip(*frame)]

    # Keep the adjacent sum above 2^25 with bit 25 set, so RES_ADJ[16] is 1.
    if not (result["adj"] >> 25) & 1:
        raise ValueError("%s: bit 25 of the adjacent sum is 0" % tag)

    ranges = ", ".join("%d..%d" % band for band in bands)
    lines = write_hex("%s_cfg.hex" % tag, "band case %s, AVG_LOG2 0, bands %s, AHB writes"
                      % (tag, ranges), writes_to_words(spectrum_writes(0, bands)))
    lines += write_hex("%s_in.hex" % tag, "band case %s, tones at bins %s, {q, i}"
                       % (tag, ", ".join(str(b) for _, b, _ in components)), stimulus)
    lines += write_hex("%s_exp.hex" % tag, "band case %s, acc[0..511] then RES_INBAND, "
                       "RES_ADJ, RES_SPUR, RES_SPUR_BIN" % tag,
                       acc + model.result_registers(result))
    return lines


def write_chirp_case():
    coef_a = [0] * CENTRE + [1024]
    coef_b = [0] * (CENTRE + 1)
    writes = coefficient_writes(coef_a, coef_b)
    writes += [(CORR_WB_SET, 0), (CORR_NB_SET, 0), (CMD, CMD_COMMIT | CMD_LOAD_CORR),
               (SWEEP, range_word(CHIRP_START_BIN, 1, 9)),
               (CHIRP, CHIRP_AMP | (CHIRP_CENTRE << 16)),
               (CTRL, 1),
               (CMD, CMD_COMMIT)]
    period = model.chirp_period(CHIRP_START_BIN, CHIRP_AMP, CHIRP_CENTRE)
    expected = [(phase << 12) | env for env, phase in period]

    lines = write_hex("chirp_cfg.hex", "chirp case, bin %d, AMP %d, AHB writes"
                      % (CHIRP_START_BIN, CHIRP_AMP), writes_to_words(writes))
    lines += write_hex("chirp_exp.hex", "chirp case, one period from theta 0, "
                       "{tx_phase, tx_env}", expected)
    return lines


def search_result():
    tau, beta, log = model.calibrate(SEARCH, SEARCH_WB_SET[1])
    return tau, beta, len(log)


def trial_count_range(config):
    """Fewest and most trials of a run over every position of the minimum."""
    counts = []
    for low, high in (config.tau_range, config.beta_range):
        lengths = set()
        for target in range(low, high + 1):
            _, trail = model.golden_search(lambda x: (x - target) ** 2, low, high)
            lengths.add(len(trail))
        counts.append((min(lengths), max(lengths)))
    return counts[0][0] + counts[1][0], counts[0][1] + counts[1][1]


def write_search_case():
    writes = [(CTRL, SEARCH.avg_log2 << 1),
              (SETTLE, SEARCH.settle),
              (SWEEP, range_word(SEARCH.start_bin, SEARCH.step_bin, 9)),
              (CHIRP, SEARCH.amp | (SEARCH.centre_phase << 16))]
    writes += band_writes(SEARCH.bands)
    writes += [(TAU_RANGE, range_word(*SEARCH.tau_range, 12)),
               (BETA_RANGE, range_word(*SEARCH.beta_range, 8))]
    writes += coefficient_writes(SEARCH.coef_a, SEARCH.coef_b)
    writes += [(CORR_WB_SET, corr_word(*SEARCH_WB_SET)),
               (CORR_NB_SET, corr_word(*SEARCH_NB_SET)),
               (IRQ_ENABLE, 7),
               (CMD, CMD_COMMIT | CMD_LOAD_CORR),
               (CMD, CMD_START_CAL)]

    tau, beta, trials = search_result()
    spectra = trials << SEARCH.avg_log2
    fewest, most = trial_count_range(SEARCH)
    expected = [corr_word(tau, beta), SEARCH_TAU_TOLERANCE, SEARCH_BETA_TOLERANCE,
                (trials << 16) | spectra, corr_word(*SEARCH_NB_SET), fewest, most]

    lines = write_hex("search_cfg.hex", "search case, loopback PA model, AHB writes",
                      writes_to_words(writes))
    lines += write_hex("search_exp.hex", "search case, CORR_WB (tau %d, beta %d), tau and "
                       "beta tolerance, RUN_COUNT, CORR_NB, trial range" % (tau, beta), expected)
    return lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    os.makedirs(OUTPUT, exist_ok=True)
    lines = write_twiddles()
    for seed, (tag, taps, tau) in enumerate(LIVE_CASES, start=0x2468):
        lines += write_live_case(tag, taps, tau, seed)
    lines += write_fft_case()
    lines += write_tone_case()
    for tag, bands, components in BAND_CASES:
        lines += write_band_case(tag, bands, components)
    lines += write_chirp_case()
    lines += write_search_case()
    print("tests/cases: %d lines" % lines)


if __name__ == "__main__":
    main()
