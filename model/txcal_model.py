# ---------------------------------------------------------------------------
# txcal_model.py : bit-true reference model of txcal
# ---------------------------------------------------------------------------

import math

import numpy as np

# ---------------------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------------------

FFT_POINTS = 512
SETTLE_INT = 40
LIVE_LATENCY = 13
CHIRP_LATENCY = 18
LOOP_DELAY = 6
PA_DELAY = 0.30


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def bitrev9(index):
    result = 0
    for bit in range(9):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ---------------------------------------------------------------------------
# Live path
# ---------------------------------------------------------------------------

def fir_coefficients(coef_a, coef_b, beta):
    return [saturate(a + ((beta * b) >> 8), 12) for a, b in zip(coef_a, coef_b)]


def sixth(value):
    return (value * 10923) >> 16


def farrow_subfilters(p0, p1, p2, p3):
    c0 = p1
    c1 = p2 - (p1 >> 1) - sixth(2 * p0 + p3)
    c2 = ((p0 + p2) >> 1) - p1
    c3 = sixth(p3 - p0) + ((p1 - p2) >> 1)
    return c0, c1, c2, c3


def split_tau(tau):
    tau = to_signed(tau, 12)
    return tau >> 10, tau & 0x3FF


class LivePath:
    """Register-level model of live_input, bw_fir, farrow and phase_delay."""

    def __init__(self, taps=7, coef_a=None, coef_b=None, beta=0, tau=0):
        if taps not in (5, 7, 9):
            raise ValueError("TAPS must be 5, 7 or 9")
        self.taps = taps
        self.centre = (taps - 1) // 2
        self.pad = (9 - taps) // 2
        if coef_a is None:
            coef_a = [0] * self.centre + [1024]
        if coef_b is None:
            coef_b = [0] * (self.centre + 1)
        self.configure(coef_a, coef_b, beta, tau)

        # input register and FIR delay line, x[0] is the input register
        self.x = [0] * taps
        self.y = 0
        self.input_valid = 0
        self.coef = fir_coefficients(self.coef_a, self.coef_b, self.beta)

        # FIR products, sum and padding
        self.products = [0] * (self.centre + 1)
        self.sum = 0
        self.pad_line = [0] * self.pad

        # Farrow taps, sub-filters and Horner stages
        self.u1 = 0
        self.u2 = 0
        self.u3 = 0
        self.sub = (0, 0, 0, 0)
        self.horner1 = (0, 0, 0)
        self.horner2 = (0, 0)
        self.horner3 = 0

        # valid line of the envelope, entry j = input register valid j edges ago
        self.valid_line = [0] * 12

        # phase line, entry j = input register j edges ago
        self.phase_line = [(0, 0)] * 14

        self.env_out = 0
        self.env_valid = 0
        self.phase_out = 0
        self.phase_valid = 0

        # clip status
        self.env_clamp = 0
        self.clipped = 0

    def configure(self, coef_a, coef_b, beta, tau):
        if len(coef_a) != self.centre + 1 or len(coef_b) != self.centre + 1:
            raise ValueError("need M + 1 coefficients")
        self.coef_a = [to_signed(value, 12) for value in coef_a]
        self.coef_b = [to_signed(value, 12) for value in coef_b]
        self.beta = beta & 0xFF
        self.tau = to_signed(tau, 12)

    @property
    def u0(self):
        return self.pad_line[-1] if self.pad else self.sum

    def outputs(self):
        valid = self.env_valid & self.phase_valid
        return valid, self.phase_out, self.env_out

    def word(self):
        valid, phase, env = self.outputs()
        return (valid << 28) | (phase << 12) | env

    def step(self, amp, phase, valid, flush=0, clear_clip=0):
        """One core edge. Returns (tx_valid, tx_phase, tx_env) after it.

        clear_clip stands for a CMD with CLEAR_CLIP answered OKAY whose clear
        reaches the core at this edge.
        """
        integer, mu = split_tau(self.tau)
        delay = LIVE_LATENCY - integer

        # clip status, from the word on tx_env before this edge
        clip_set = self.env_clamp and self.env_valid and self.phase_valid
        clipped = int(clip_set or (self.clipped and not clear_clip))

        # output registers
        r3 = self.horner3
        rounded = (r3 + 2) >> 2
        env_clamp = int(rounded < 0 or rounded > 4095)
        env_valid = self.valid_line[11] and not flush
        env_out = max(0, min(4095, rounded)) if env_valid else 0
        phase_sample, phase_valid = self.phase_line[delay - 2]
        phase_valid = phase_valid and not flush
        phase_out = phase_sample if phase_valid else 0

        # Horner stages
        c0, c1, c2, c3 = self.sub
        r1 = c2 + ((c3 * mu) >> 10)
        h1_c1, h1_c0 = c1, c0
        prev_r1, prev_c1, prev_c0 = self.horner1
        r2 = prev_c1 + ((prev_r1 * mu) >> 10)
        prev_r2, prev_c0b = self.horner2
        r3_next = prev_c0b + ((prev_r2 * mu) >> 10)
        for value in (r1, r2, r3_next):
            assert fits(value, 20), "Horner overflow"

        # Farrow sub-filters and taps
        sub = farrow_subfilters(self.u0, self.u1, self.u2, self.u3)
        for value in sub:
            assert fits(value, 20), "sub-filter overflow"
        u3, u2, u1 = self.u2, self.u1, self.u0

        # padding
        pad_line = ([self.sum] + self.pad_line[:-1]) if self.pad else []

        # FIR sum
        total = sum(self.products)
        fir_sum = saturate((total + 128) >> 8, 16)

        # FIR products
        products = []
        for k in range(self.centre):
            products.append((self.x[k] + self.x[self.taps - 1 - k]) * self.coef[k])
        products.append(self.x[self.centre] * self.coef[self.centre])

        # coefficient registers
        coef = fir_coefficients(self.coef_a, self.coef_b, self.beta)

        # input register and delay lines
        if valid and not flush:
            x0, y0, v0 = amp & 0xFFF, phase & 0xFFFF, 1
        else:
            x0, y0, v0 = 0, 0, 0
        x = [x0] + self.x[:-1]
        valid_line = [v0] + self.valid_line[:-1]
        phase_line = [(y0, v0)] + self.phase_line[:-1]
        if flush:
            valid_line = [0] * len(valid_line)
            phase_line = [(sample, 0) for sample, _ in phase_line]

        # commit
        self.clipped, self.env_clamp = clipped, env_clamp
        self.env_out, self.env_valid = env_out, int(env_valid)
        self.phase_out, self.phase_valid = phase_out, int(phase_valid)
        self.horner3 = r3_next
        self.horner2 = (r2, prev_c0)
        self.horner1 = (r1, h1_c1, h1_c0)
        self.sub = sub
        self.u1, self.u2, self.u3 = u1, u2, u3
        self.pad_line = pad_line
        self.sum = fir_sum
        self.products = products
        self.coef = coef
        self.x = x
        self.y, self.input_valid = y0, v0
        self.valid_line = valid_line
        self.phase_line = phase_line
        return self.outputs()


def run_live(stimulus, taps=7, coef_a=None, coef_b=None, beta=0, tau=0, tail=20):
    """Stimulus words as in the live case files. Returns output words."""
    path = LivePath(taps, coef_a, coef_b, beta, tau)
    words = []
    for word in list(stimulus) + [0] * tail:
        path.step(word & 0xFFF, (word >> 12) & 0xFFFF, (word >> 28) & 1)
        words.append(path.word())
    return words


# ---------------------------------------------------------------------------
# Chirp generator and CORDIC
# ---------------------------------------------------------------------------

CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * (1 << 20) / (2 * math.pi)) for i in range(16)]


def cordic_cosine(theta, amp):
    """x after the 16 rotation stages (amp * K * cos(theta))."""
    turn = to_signed(theta, 16)
    if turn > 16384 or turn < -16384:
        x = -amp
        z = to_signed(turn - 32768, 16)
    else:
        x = amp
        z = turn
    z <<= 4
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        assert fits(x, 18) and fits(y, 18) and fits(z, 20), "CORDIC overflow"
    return x


def polar(theta, amp, centre_phase):
    x = cordic_cosine(theta, amp)
    env = min(abs(x), 4095)
    phase = (centre_phase + (0x8000 if x < 0 else 0)) & 0xFFFF
    return env, phase


class ChirpGen:
    """theta register, 17 CORDIC registers and the polar register."""

    def __init__(self, start_bin=8, step_bin=1, amp=2000, centre_phase=0):
        self.start_bin = start_bin & 0x1FF
        self.step_bin = step_bin & 0x1FF
        self.amp = amp & 0xFFF
        self.centre_phase = centre_phase & 0xFFFF
        self.bin = 0
        self.theta = 0
        self.theta_valid = 0
        self.line = [(0, 0)] * CHIRP_LATENCY
        self.restart()

    def restart(self):
        self.bin = self.start_bin
        self.theta = 0
        self.theta_valid = 1
        self.line = [(0, 0)] * CHIRP_LATENCY

    def outputs(self):
        theta, valid = self.line[-1]
        if not valid:
            return 0, 0, 0
        env, phase = polar(theta, self.amp, self.centre_phase)
        return env, phase, 1

    def step(self, restart=0, step=0):
        """One enabled edge. Returns (env, phase, valid) after it.

        restart stands for a trial start, or for SRC_CHIRP rising in the core's
        shadows outside a run. A step comes on the edge after a frame's last
        sample.
        """
        if restart:
            self.restart()
            return self.outputs()
        self.line = [(self.theta, self.theta_valid)] + self.line[:-1]
        self.theta = (self.theta + (self.bin << 7)) & 0xFFFF
        self.theta_valid = 1
        if step:
            self.bin = (self.bin + self.step_bin) & 0x1FF
        return self.outputs()


def chirp_period(start_bin, amp, centre_phase):
    """Chirp outputs for theta = k * start_bin * 128, k = 0..511."""
    result = []
    for k in range(FFT_POINTS):
        result.append(polar((k * start_bin * 128) & 0xFFFF, amp, centre_phase))
    return result


# ---------------------------------------------------------------------------
# FFT, accumulator and metrics
# ---------------------------------------------------------------------------

def twiddle_table():
    words = []
    for k in range(256):
        real = round(32767 * math.cos(2 * math.pi * k / 512))
        imag = round(-32767 * math.sin(2 * math.pi * k / 512))
        words.append(((imag & 0xFFFF) << 16) | (real & 0xFFFF))
    return words


def unpack_twiddles(words):
    real = np.array([to_signed(word, 16) for word in words], dtype=np.int64)
    imag = np.array([to_signed(word >> 16, 16) for word in words], dtype=np.int64)
    return real, imag


def fft_fixed(frame_i, frame_q, twiddles=None):
    """512-point radix-2 decimation in time, one butterfly a pair."""
    if twiddles is None:
        twiddles = twiddle_table()
    w_real_table, w_imag_table = unpack_twiddles(twiddles)
    order = np.array([bitrev9(k) for k in range(FFT_POINTS)])
    real = np.asarray(frame_i, dtype=np.int64)[order].copy()
    imag = np.asarray(frame_q, dtype=np.int64)[order].copy()

    for stage in range(9):
        half = 1 << stage
        index = np.arange(FFT_POINTS)
        top = index[(index & half) == 0]
        bottom = top + half
        twiddle = (top % half) * (256 >> stage)
        wr = w_real_table[twiddle]
        wi = w_imag_table[twiddle]
        br, bi = real[bottom], imag[bottom]
        tr = (br * wr - bi * wi) >> 15
        ti = (br * wi + bi * wr) >> 15
        ar, ai = real[top], imag[top]
        top_r, top_i = ar + tr, ai + ti
        bot_r, bot_i = ar - tr, ai - ti
        if stage >= 4:
            top_r, top_i, bot_r, bot_i = top_r >> 1, top_i >> 1, bot_r >> 1, bot_i >> 1
        real[top] = np.clip(top_r, -32768, 32767)
        imag[top] = np.clip(top_i, -32768, 32767)
        real[bottom] = np.clip(bot_r, -32768, 32767)
        imag[bottom] = np.clip(bot_i, -32768, 32767)
    return real, imag


def accumulate(spectra, avg_log2):
    """Power of each spectrum scaled by 2^-m, saturating sum."""
    shift = min(avg_log2, 6)
    acc = None
    for real, imag in spectra:
        power = [int(r) * int(r) + int(i) * int(i) for r, i in zip(real, imag)]
        scaled = [value >> shift for value in power]
        if acc is None:
            acc = scaled
        else:
            acc = [min(total + value, 0xFFFFFFFF) for total, value in zip(acc, scaled)]
    return acc


def in_band(band, bin_index):
    low, high = band
    if low <= high:
        return low <= bin_index <= high
    return bin_index >= low or bin_index <= high


def metrics(acc, band_inb, band_adjl, band_adju):
    inband = 0
    adj = 0
    spur_pwr = 0
    spur_bin = 0
    for j, value in enumerate(acc):
        inside = in_band(band_inb, j)
        adjacent = in_band(band_adjl, j) or in_band(band_adju, j)
        if inside:
            inband += value
        if adjacent:
            adj += value
        if not inside and not adjacent and value > spur_pwr:
            spur_pwr = value
            spur_bin = j
    return {"inband": inband, "adj": adj, "spur_pwr": spur_pwr, "spur_bin": spur_bin}


def result_registers(result):
    mask = 0xFFFFFFFF
    return [(result["inband"] >> 9) & mask, (result["adj"] >> 9) & mask,
            result["spur_pwr"] & mask, result["spur_bin"]]


def capture_word(fb_i, fb_q):
    return ((fb_q & 0xFFFF) << 16) | (fb_i & 0xFFFF)


def measure(frames, avg_log2, bands, twiddles=None):
    """Frames are (i, q) lists; returns acc and metrics."""
    count = 1 << min(avg_log2, 6)
    if len(frames) != count:
        raise ValueError("need 2^m frames")
    spectra = [fft_fixed(fi, fq, twiddles) for fi, fq in frames]
    acc = accumulate(spectra, avg_log2)
    return acc, metrics(acc, *bands)


# ---------------------------------------------------------------------------
# Golden-section search
# ---------------------------------------------------------------------------

def golden_step(width):
    return (width * 633) >> 10


def golden_search(cost, low, high):
    """Integer golden-section search. Returns (result, evaluated points)."""
    trail = []

    def evaluate(point):
        value = cost(point)
        trail.append((point, value))
        return value

    a, b = low, high
    c = b - golden_step(b - a)
    d = a + golden_step(b - a)
    fc = evaluate(c)
    fd = evaluate(d)
    while b - a >= 4:
        if fc <= fd:
            b, d, fd = d, c, fc
            c = b - golden_step(b - a)
            fc = evaluate(c)
        else:
            a, c, fc = c, d, fd
            d = a + golden_step(b - a)
            fd = evaluate(d)
    return (c if fc <= fd else d), trail


def search_trials(low, high):
    count = [0]

    def cost(point):
        count[0] += 1
        return 0

    golden_search(cost, low, high)
    return count[0]


# ---------------------------------------------------------------------------
# Loopback PA model
# ---------------------------------------------------------------------------

class Loopback:
    """Feedback I/Q from the transmit outputs, L cycles later."""

    def __init__(self, loop_delay=LOOP_DELAY, pa_delay=PA_DELAY):
        self.pa_delay = pa_delay
        self.previous_env = 0
        self.line = [(0, 0, 0)] * loop_delay

    def step(self, tx_valid, tx_phase, tx_env):
        """Takes the outputs after edge n. Returns the feedback for edge n + 1."""
        env = (1.0 - self.pa_delay) * tx_env + self.pa_delay * self.previous_env
        self.previous_env = tx_env
        angle = 2 * math.pi * tx_phase / 65536
        fb_i = saturate(round_away(0.5 * env * math.cos(angle)), 12)
        fb_q = saturate(round_away(0.5 * env * math.sin(angle)), 12)
        self.line = [(fb_i, fb_q, tx_valid)] + self.line[:-1]
        return self.line[-1]


# ---------------------------------------------------------------------------
# Calibration run
# ---------------------------------------------------------------------------

class RunConfig:
    def __init__(self, **settings):
        self.taps = 7
        self.coef_a = [0, 0, 0, 1024]
        self.coef_b = [0, 0, 0, 0]
        self.avg_log2 = 0
        self.settle = 64
        self.start_bin = 8
        self.step_bin = 1
        self.amp = 2000
        self.centre_phase = 0
        self.band_inb = (0, 0)
        self.band_adjl = (0, 0)
        self.band_adju = (0, 0)
        self.tau_range = (-2048, 2047)
        self.beta_range = (0, 255)
        self.pa_delay = PA_DELAY
        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    @property
    def bands(self):
        return self.band_inb, self.band_adjl, self.band_adju


def run_trial(config, tau, beta, twiddles=None, frame_edges=None):
    """One trial on the loopback: chirp restart, 2^m frames, metrics.

    Edge 0 is the edge at which the chirp generator restarts. A frame's first
    sample is taken S edges after the restart, or after the step that ended the
    previous frame. Where frame_edges is a list, the edge of each frame's first
    sample is appended to it.
    """
    chirp = ChirpGen(config.start_bin, config.step_bin, config.amp, config.centre_phase)
    live = LivePath(config.taps, config.coef_a, config.coef_b, beta, tau)
    loop = Loopback(pa_delay=config.pa_delay)
    frame_count = 1 << min(config.avg_log2, 6)
    settle_cycles = SETTLE_INT + config.settle

    frames = []
    current_i, current_q = [], []
    step = 0
    limit = frame_count * (settle_cycles + FFT_POINTS + 64) + 200

    source = chirp.step(restart=1)
    live.step(0, 0, 0)
    fb = loop.step(*live.outputs())
    anchor = 0
    for edge in range(1, limit + 1):
        tx = live.step(*source)
        source = chirp.step(step=step)
        if step:
            anchor = edge
        step = 0
        fb_i, fb_q, fb_valid = fb
        if edge - anchor >= settle_cycles and fb_valid:
            if not current_i and frame_edges is not None:
                frame_edges.append(edge)
            current_i.append(fb_i)
            current_q.append(fb_q)
            if len(current_i) == FFT_POINTS:
                frames.append((current_i, current_q))
                current_i, current_q = [], []
                step = 1
                if len(frames) == frame_count:
                    break
        fb = loop.step(*tx)
    if len(frames) != frame_count:
        raise RuntimeError("loopback gave too few valid samples")
    return measure(frames, config.avg_log2, config.bands, twiddles)


def calibrate(config, initial_beta, twiddles=None):
    """START_CAL on the loopback. Returns tau, beta and the trial log."""
    log = []
    trial = [0]

    def cost_tau(tau):
        _, result = run_trial(config, tau, initial_beta, twiddles)
        log.append(log_entry(trial[0], 0, tau, initial_beta, result["adj"]))
        trial[0] += 1
        return result["adj"]

    tau, _ = golden_search(cost_tau, *config.tau_range)

    def cost_beta(beta):
        _, result = run_trial(config, tau, beta, twiddles)
        log.append(log_entry(trial[0], 1, tau, beta, result["adj"]))
        trial[0] += 1
        return result["adj"]

    beta, _ = golden_search(cost_beta, *config.beta_range)
    return tau, beta, log


def log_entry(trial, phase, tau, beta, adj):
    return ((((adj >> 9) & 0xFFFFFFFF) << 32) | (phase << 31) | ((tau & 0xFFF) << 16)
            | ((beta & 0xFF) << 8) | (trial & 0xFF))
