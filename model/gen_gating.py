#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_gating.py : writes the root clock gate cases into tests/cases
# ---------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases
import txcal_model as model

GENERATOR = "model/gen_gating.py"
DRAIN = 18

# A sample word is laid out as in the live cases. The flags mark an idle run
# in the stimulus or a run of zero words in the expected stream, and a hold.
RUN_FLAG = 0x80000000
HOLD_FLAG = 0xC0000000
RUN_MAX = 0x00FFFFFF

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

TAPS = 9
CENTRE = (TAPS - 1) // 2
SET_C = cases.COEF_SETS[9]
SET_D = ([36, -80, 150, -440, 1692], [24, -60, 110, -180, 260])
UNITY = ([0] * CENTRE + [1024], [0] * (CENTRE + 1))

CAL_TAU = -333
CAL_BETA = 77

MEMORY_WORDS = [
    (0x0400 + 4 * 5, 0x1357_2468),    # u_twiddle, fft_ctrl
    (0x1000 + 4 * 7, 0x0BAD_F00D),    # u_acc, spectrum_acc
    (0x1800 + 4 * 9, 0x0123_4567),    # u_cap0, capture
    (0x2800 + 4 * 3, 0x7654_3210),    # u_bank0, fft_ctrl
]


def latency_of(tau):
    """tx_valid after a burst from idle: the envelope's 13 or the phase's D."""
    return max(model.LIVE_LATENCY, model.LIVE_LATENCY - (model.to_signed(tau, 12) >> 10))


# ---------------------------------------------------------------------------
# Gated live path
# ---------------------------------------------------------------------------

class GatedPath(model.LivePath):
    """Live path whose registers past the input register hold while stopped."""

    def __init__(self, drain, *settings):
        super().__init__(*settings)
        self.drain = drain
        self.drain_left = 0

    def gated_step(self, amp, phase, valid):
        enable = self.input_valid or self.drain_left != 0
        self.drain_left = self.drain - 1 if self.input_valid else max(0, self.drain_left - 1)
        if enable:
            return self.step(amp, phase, valid)
        sample = (amp & 0xFFF, phase & 0xFFFF, 1) if valid else (0, 0, 0)
        self.x = [sample[0]] + self.x[1:]
        self.valid_line = [sample[2]] + self.valid_line[1:]
        self.phase_line = [(sample[1], sample[2])] + self.phase_line[1:]
        self.y, self.input_valid = sample[1], sample[2]
        return self.outputs()


def drained(path):
    registers = [path.x, path.products, path.pad_line, path.valid_line]
    values = [value for line in registers for value in line]
    values += [path.sum, path.u1, path.u2, path.u3, path.horner3]
    values += list(path.sub) + list(path.horner1) + list(path.horner2)
    values += [value for entry in path.phase_line for value in entry]
    values += [path.env_out, path.env_valid, path.phase_out, path.phase_valid]
    return not any(values)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

class Case:
    """Stream of samples, idle runs and holds, with the live setting after each hold."""

    def __init__(self, name, title, seed, coef, wb_set, nb_set, extra_writes=()):
        self.name = name
        self.title = title
        self.rng = cases.Xorshift(seed)
        self.coef = coef
        self.sets = {"wb": wb_set, "nb": nb_set}
        self.rate = "wb"
        self.first_setting = self.live_setting()
        self.items = []
        self.samples = 0
        writes = [(cases.CTRL, 0)] + list(extra_writes)
        writes += cases.coefficient_writes(*coef)
        writes += [(cases.CORR_WB_SET, cases.corr_word(*wb_set)),
                   (cases.CORR_NB_SET, cases.corr_word(*nb_set)),
                   (cases.CMD, cases.CMD_COMMIT | cases.CMD_LOAD_CORR)]
        self.lists = [writes]

    def live_setting(self):
        tau, beta = self.sets[self.rate]
        return self.coef[0], self.coef[1], beta, tau

    def idle(self, cycles):
        self.items.append(("idle", cycles))

    def burst(self, length=48, gap=(20, 3)):
        for k in range(length):
            valid = 0 if gap[0] <= k < gap[0] + gap[1] else 1
            if k == 0:
                amp = 4095
            elif k == length - 1:
                amp = 3900
            elif not valid:
                amp = 0xA5A ^ k
            else:
                amp = self.rng.below(4096)
            phase = (self.samples * 0x9E37 + 0x1234) & 0xFFFF
            self.samples += 1
            self.items.append(("sample", amp, phase, valid))

    def hold(self, writes=(), coef=None, wb_set=None, nb_set=None, rate=None, core_reset=False):
        """Hold k, with list k of AHB writes and the live setting that follows it."""
        if coef is not None:
            self.coef = coef
        if wb_set is not None:
            self.sets["wb"] = wb_set
        if nb_set is not None:
            self.sets["nb"] = nb_set
        if rate is not None:
            self.rate = rate
        if core_reset:
            self.sets = {"wb": (0, 0), "nb": (0, 0)}
            self.rate = "wb"
        self.items.append(("hold", len(self.lists), core_reset, self.live_setting()))
        self.lists.append(list(writes))

    def play(self, drain=0):
        """Words into and out of the live path, and the latency of each burst."""
        def new_path(setting):
            return GatedPath(drain, TAPS, *setting) if drain else model.LivePath(TAPS, *setting)

        path = new_path(self.first_setting)
        stream_in, stream_out, latencies = [], [], []
        quiet = 1 << 30
        for item in self.items:
            if item[0] == "hold":
                _, number, core_reset, setting = item
                if not drain and not drained(path):
                    raise ValueError("%s: hold %d finds the live path still holding data" % (self.name, number))
                stream_in.append(HOLD_FLAG | number)
                stream_out.append(HOLD_FLAG | number)
                if core_reset:
                    path = new_path(setting)
                else:
                    path.configure(*setting)
                quiet = 1 << 30
                continue
            cycles = [(0, 0, 0)] * item[1] if item[0] == "idle" else [item[1:]]
            for amp, phase, valid in cycles:
                if valid and quiet > 0:
                    latencies.append((len(stream_in), latency_of(path.tau) if quiet >= 16 else 0))
                quiet = 0 if valid else quiet + 1
                outputs = path.gated_step(amp, phase, valid) if drain else path.step(amp, phase, valid)
                stream_in.append(((valid << 28) | (phase << 12) | amp) if item[0] == "sample" else None)
                stream_out.append((outputs[0] << 28) | (outputs[1] << 12) | outputs[2])
        return stream_in, stream_out, latencies


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_hex(name, comment, words):
    with open(os.path.join(cases.OUTPUT, name), "w") as handle:
        handle.write("// %s: %s\n" % (GENERATOR, comment))
        for word in words:
            handle.write("%08X\n" % (word & 0xFFFFFFFF))
    return len(words) + 1


def compress_in(stream):
    words, idle = [], 0
    for word in stream + [0]:
        if word is None:
            idle += 1
            continue
        while idle:
            count = min(idle, RUN_MAX)
            words.append(RUN_FLAG | count)
            idle -= count
        words.append(word)
    return words[:-1]


def compress_out(stream):
    words, zeros = [], 0
    for word in stream + [HOLD_FLAG]:
        if word == 0:
            zeros += 1
            continue
        if zeros >= 4:
            words.append(RUN_FLAG | zeros)
        else:
            words += [0] * zeros
        zeros = 0
        words.append(word)
    return words[:-1]


def check_latencies(case, stream_out, latencies):
    for first, latency in latencies:
        if not latency:
            continue
        valid = [(stream_out[first + k] >> 28) & 1 for k in range(latency)]
        if valid != [0] * (latency - 1) + [1]:
            raise ValueError("%s: burst at cycle %d is not valid after exactly %d cycles"
                             % (case.name, first, latency))


def write_case(case):
    stream_in, stream_out, latencies = case.play()
    check_latencies(case, stream_out, latencies)
    if case.play(DRAIN)[1] != stream_out:
        raise ValueError("%s: a path stopped %d edges after its last sample differs" % (case.name, DRAIN))
    shown = max(drain for drain in range(1, DRAIN + 1) if case.play(drain)[1] != stream_out)

    config = []
    for writes in case.lists:
        config += cases.writes_to_words(writes)
    lines = write_hex("gating_%s_cfg.hex" % case.name, "%s, AHB writes, list 0 at the start and "
                      "list k at hold k" % case.title, config)
    lines += write_hex("gating_%s_in.hex" % case.name, "%s, {valid, phase, amp} a cycle, "
                       "8xxxxxxx idle cycles, Cxxxxxxx hold" % case.title, compress_in(stream_in))
    lines += write_hex("gating_%s_exp.hex" % case.name, "%s, {tx_valid, tx_phase, tx_env} a cycle, "
                       "8xxxxxxx zero words, Cxxxxxxx hold" % case.title, compress_out(stream_out))
    lines += write_hex("gating_%s_lat.hex" % case.name, "%s, cycles to tx_valid of each burst, "
                       "0 where not measured" % case.title, [latency for _, latency in latencies])
    holds = len(case.lists) - 1
    timed = sum(1 for _, latency in latencies if latency)
    print("tests/cases: gating_%s, %d cycles, %d holds, %d bursts timed, a drain of %d edges or fewer shows"
          % (case.name, len(stream_in) - holds, holds, timed, shown))
    return lines


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

COMMIT_CORR = [(cases.CMD, cases.CMD_COMMIT | cases.CMD_LOAD_CORR)]
COMMIT = [(cases.CMD, cases.CMD_COMMIT)]


def wb_writes(tau, beta):
    return [(cases.CORR_WB_SET, cases.corr_word(tau, beta))]


def idle_case():
    """Bursts after 5, 17, 18, 19 and 10,000 idle edges, at tau 700 and then -1500."""
    case = Case("idle", "idle lengths", 0x5150, SET_C, (700, 128), cases.NB_SET_LIVE)
    case.idle(30)
    for part, wb_set in enumerate(((700, 128), (-1500, 100))):
        if part:
            case.hold(wb_writes(*wb_set) + COMMIT_CORR, wb_set=wb_set)
        case.burst()
        for idle in (5, 17, 18, 19, 10000):
            case.idle(idle)
            case.burst()
        case.idle(40)
    return case


def commit_case():
    """COMMIT of new taps and sets, of a, b, beta and tau alone, each while stopped."""
    case = Case("commit", "COMMIT while stopped", 0x6260, SET_C, (400, 128), cases.NB_SET_LIVE)
    case.idle(30)
    case.burst()
    case.idle(19)
    case.hold(cases.coefficient_writes(*SET_D) + wb_writes(-700, 60) + COMMIT_CORR,
              coef=SET_D, wb_set=(-700, 60))
    case.burst()
    case.idle(30)
    coef_a = list(SET_D[0])
    coef_a[2] = 260
    case.hold([(cases.COEF_A + 8, 260)] + COMMIT, coef=(coef_a, SET_D[1]))
    case.burst()
    case.idle(19)
    coef_b = list(SET_D[1])
    coef_b[4] = -300
    case.hold([(cases.COEF_B + 16, -300 & 0xFFF)] + COMMIT, coef=(coef_a, coef_b))
    case.burst()
    case.idle(19)
    case.hold(wb_writes(-700, 200) + COMMIT_CORR, wb_set=(-700, 200))
    case.burst()
    case.idle(2000)
    case.hold(wb_writes(1800, 200) + COMMIT_CORR, wb_set=(1800, 200))
    case.burst()
    case.idle(40)
    return case


def rate_case():
    """Rate changes in each direction, just after the stop and long after it."""
    case = Case("rate", "rate change while stopped", 0x7370, SET_C, (700, 128), (-1500, 40))
    case.idle(30)
    case.burst()
    for idle, rate in ((19, "nb"), (300, "wb"), (1000, "nb"), (19, "wb")):
        case.idle(idle)
        case.hold(rate=rate)
        case.burst()
    case.idle(40)
    return case


def chirp_case():
    """SRC_CHIRP, START_MEASURE and START_CAL, each started while stopped."""
    chirp = [(cases.SETTLE, 0),
             (cases.SWEEP, cases.range_word(cases.CHIRP_START_BIN, 1, 9)),
             (cases.CHIRP, cases.CHIRP_AMP | (cases.CHIRP_CENTRE << 16))]
    case = Case("chirp", "chirp and calibration while stopped", 0x8480, UNITY, (0, 0), (0, 0), chirp)
    case.idle(30)
    case.burst()
    case.idle(19)
    case.hold()
    case.burst()
    case.idle(19)
    case.hold()
    case.burst()
    case.idle(19)
    ranges = [(cases.TAU_RANGE, cases.range_word(CAL_TAU, CAL_TAU, 12)),
              (cases.BETA_RANGE, cases.range_word(CAL_BETA, CAL_BETA, 8))]
    case.hold(cases.coefficient_writes(*SET_C) + ranges + COMMIT,
              coef=SET_C, wb_set=(CAL_TAU, CAL_BETA))
    case.burst()
    case.idle(40)
    return case


def reset_case():
    """A core reset alone, then an hclk reset alone, each while stopped."""
    case = Case("reset", "resets while stopped", 0x9590, SET_C, (700, 128), cases.NB_SET_LIVE)
    case.idle(30)
    case.burst()
    case.idle(19)
    case.hold(MEMORY_WORDS, core_reset=True)
    case.burst()
    case.idle(19)
    case.hold(cases.coefficient_writes(*SET_D) + wb_writes(-900, 90) + COMMIT_CORR,
              coef=SET_D, wb_set=(-900, 90))
    case.burst()
    case.idle(40)
    return case


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    os.makedirs(cases.OUTPUT, exist_ok=True)
    lines = 0
    for case in (idle_case(), commit_case(), rate_case(), chirp_case(), reset_case()):
        lines += write_case(case)
    print("tests/cases: %d lines of gating cases" % lines)


if __name__ == "__main__":
    main()
