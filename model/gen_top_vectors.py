#!/usr/bin/env python3
# =============================================================================
# gen_top_vectors.py : top-level testbench vectors from the reference model
# =============================================================================
"""Usage: gen_top_vectors.py [--rule edge|level] [--out DIR] [RUN ...]; every run when none is named.

The edge rule, the default (release 1.2 on), writes the vectors of
tests/cases: every run, with the rising-edge cases in runs triggers, resets
and stream, and beside each run a list of its phases that says whether the
level rule would give other windows there.

The level rule (releases 1.0 and 1.1) writes the same runs without the
rising-edge cases and without phase lists, only into a folder given by
--out. Its files equal release 1.1's tests/cases byte for byte.

Each file names its generator on its first line: "model/gen_top_vectors.py
--rule edge" under the edge rule, as release 1.2's vectors did, and
"model/gen_top_vectors.py" under the level rule, release 1.1's line, which
is kept so that the files stay release 1.1's byte for byte (since release
1.3 they are made with --rule level).
"""

import argparse
import copy
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import csu_model as model  # noqa: E402

OUT_DIR = ROOT / "tests" / "cases"
GENERATOR = "model/gen_top_vectors.py"

# -----------------------------------------------------------------------------
# Bench operations (the op field of a script entry, see tb/csu_top_tb.sv)
# -----------------------------------------------------------------------------
OP_BLOCK = 0x02
OP_DRAIN = 0x03
OP_WAIT_CLK = 0x04
OP_WAIT_PS = 0x05
OP_WAIT_FCLK = 0x06
OP_TRIG = 0x07
OP_RESET = 0x08
OP_CLOCKS = 0x09
OP_STALL = 0x0A
OP_BP_START = 0x0B
OP_BP_CHECK = 0x0C
OP_SETTLE = 0x0E
OP_PHASE = 0x0F
OP_FIRST_TAKE = 0x10
OP_WAIT_AFTER = 0x11
OP_POWER_MARK = 0x12
OP_WAIT_LEAST = 0x13
OP_ALIGN = 0x14
OP_PRESENT = 0x15
OP_WAIT_WORDS_REL = 0x16
OP_TRIG_PIN = 0x17
OP_SAMPLES = 0x18
OP_TRIG_LEVEL = 0x19
OP_HEADER = 0xA5
OP_END = 0xEE

NONE = 0xFFFFFFFF
WORD_TRAILER = 0x5EED_CAFE_0000_0000
BIN_TRAILER = 0xE0F0_0000

MASK64 = (1 << 64) - 1
FAR = 1_000_000          # stands for "some unknown time later" on the model's edge count
APPLY_MARGIN = 120       # clk cycles from the last word taken to the packet applied
RESET_NS = 40.0          # a reset longer than 16 cycles of each clock
RESET_MIN_CYCLES = 16    # the minimum reset: 16 cycles of each clock
FCLK_NS = 2.0


# -----------------------------------------------------------------------------
# xorshift64 inverse, to choose seeds whose first draw is given
# -----------------------------------------------------------------------------
def undo_left(value, shift):
    result = value
    for _ in range(64 // shift + 1):
        result = value ^ ((result << shift) & MASK64)
    return result


def undo_right(value, shift):
    result = value
    for _ in range(64 // shift + 1):
        result = value ^ (result >> shift)
    return result


def xorshift64_inverse(state):
    state = undo_left(state, 17)
    state = undo_right(state, 7)
    state = undo_left(state, 13)
    return state


# -----------------------------------------------------------------------------
# Configuration contents
# -----------------------------------------------------------------------------
def clamp(value, low, high):
    return max(low, min(high, value))


def sine_of_angle(angle):
    """Direction sine of clutter angle a, uniform over -1 to 1."""
    return -1.0 + (2 * angle + 1) / model.ANGLES


def manifold(rng, scale=30000.0):
    """1024 steering words: array manifold, element pattern, range weighting and channel errors."""
    gain_error = [1.0 + rng.uniform(-0.06, 0.06) for _ in range(model.CHANNELS)]
    phase_error = [rng.uniform(-0.15, 0.15) for _ in range(model.CHANNELS)]
    angle_error = [rng.uniform(-0.01, 0.01) for _ in range(model.CHANNELS)]
    words = [0] * 1024
    for group in range(4):
        for range_group in range(8):
            weight = 0.55 + 0.45 * math.cos(math.pi * (range_group - 3.5) / 9.0)
            for angle in range(model.ANGLES):
                sine = sine_of_angle(angle)
                pattern = math.sqrt(max(0.05, 1.0 - sine * sine))
                coefficients = []
                for j in range(4):
                    channel = 4 * group + j
                    phase = math.pi * channel * (sine + angle_error[channel]) + phase_error[channel]
                    amplitude = scale * weight * pattern * gain_error[channel]
                    coefficients.append((clamp(round(amplitude * math.cos(phase)), -32768, 32767),
                                         clamp(round(amplitude * math.sin(phase)), -32768, 32767)))
                words[model.steer_index(group, range_group, angle)] = model.steer_word(coefficients)
    return words


def poles(rng):
    """Per-angle poles: Doppler rotation and internal-motion decorrelation."""
    result = []
    for angle in range(model.ANGLES):
        radius = rng.uniform(0.90, 0.985)
        rotation = 2 * math.pi * 0.21 * sine_of_angle(angle)
        result.append((clamp(round(2048 * radius * math.cos(rotation)), -2048, 2047),
                       clamp(round(2048 * radius * math.sin(rotation)), -2048, 2047)))
    return result


def gains(rng, shift=32):
    """Channel gains with per-channel magnitude and phase."""
    result = []
    for _ in range(model.CHANNELS):
        magnitude = rng.uniform(12000, 30000)
        phase = rng.uniform(-math.pi, math.pi)
        result.append((shift + rng.choice((-1, 0, 0, 1)), round(magnitude * math.cos(phase)),
                       round(magnitude * math.sin(phase))))
    return result


def seeds(rng):
    return [rng.getrandbits(64) | 1 for _ in range(model.LANES)]


def steer_packets(words, groups=range(4), ranges=range(8)):
    """One STEER packet per group and run of range groups."""
    packets = []
    for group in groups:
        start = model.steer_index(group, ranges[0], 0)
        length = len(ranges) * model.ANGLES
        packets += model.steer_packet(start, words[start:start + length])
    return packets


def has_sync(word):
    return (word >> 48) == model.SYNC


def no_sync(words):
    """Assert that none of these words would be parsed as a header."""
    for word in words:
        if has_sync(word):
            raise ValueError(f"payload word {word:016x} carries the sync field")
    return words


def junk(rng, count):
    """Words without the sync field."""
    words = []
    while len(words) < count:
        word = rng.getrandbits(64)
        if not has_sync(word):
            words.append(word)
    return words


# -----------------------------------------------------------------------------
# A run: bench script, command words, expected windows and model branches
# -----------------------------------------------------------------------------
class Run:
    def __init__(self, name, seed, watchdog_us, rule=model.RULE_DEFAULT):
        self.name = name
        self.rule = rule
        self.rng = random.Random(seed)
        self.watchdog_us = watchdog_us
        self.ops = []
        self.words = []
        self.word_index = {}
        self.windows = []
        self.branches = [model.CsuModel(rule)]
        self.pending = []
        # Under the edge rule a model of the level rule follows the first
        # branch, so that each phase can say whether release 1.1 differs there.
        self.shadow = model.CsuModel(model.RULE_LEVEL) if rule == model.RULE_EDGE else None
        self.phase_number = 0
        self.case_names = {}
        self.case_windows = {}
        self.high_from = None
        self.virtual = 0
        self.edge = 0
        self.last_trigger = None
        self.since_trigger = None
        self.held = False
        self.latency = None
        self.taken = 0
        self.ignored = 0
        self.waited = None
        self.window_mark = None

    # ---- script entries -----------------------------------------------------
    def op(self, code, a=0, b=0, c=0):
        self.ops.append((code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def unknown_time(self):
        self.since_trigger = None

    def elapse(self, cycles):
        if self.since_trigger is not None:
            self.since_trigger += cycles

    def phase(self, number, case=None):
        self.op(OP_PHASE, c=number)
        self.phase_number = number
        self.case_names[number] = case
        self.case_windows.setdefault(number, ([], []))

    def log_window(self, side, window):
        """A window taken in this phase by the run's rule (side 0) or the level rule (side 1)."""
        if window:
            self.case_windows.setdefault(self.phase_number, ([], []))[side].append(
                tuple(sample.as_tuple() for sample in window))

    def send(self, words):
        """Queue command words at the sender (no wait)."""
        words = [w & MASK64 for w in words]
        if not words:
            return
        key = tuple(words)
        if key not in self.word_index:
            self.word_index[key] = len(self.words)
            self.words.extend(words)
        self.op(OP_BLOCK, b=self.word_index[key], c=len(words))

    def present(self):
        """Raise cmd_valid with the next queued word at once, clocks stopped or not."""
        self.op(OP_PRESENT)

    def drain(self):
        self.op(OP_DRAIN)
        self.unknown_time()

    def wait_clk(self, cycles):
        self.op(OP_WAIT_CLK, c=cycles)
        self.elapse(cycles)

    def wait_ps(self, picoseconds):
        self.op(OP_WAIT_PS, c=picoseconds)
        self.unknown_time()

    def wait_fclk(self, cycles):
        self.op(OP_WAIT_FCLK, c=cycles)
        self.unknown_time()

    def mark_words(self):
        """Count words from here: those queued so far are taken first."""
        self.op(OP_WAIT_WORDS_REL, a=1)

    def wait_words_after_mark(self, count):
        """Wait until `count` words queued after the mark have been taken."""
        self.op(OP_WAIT_WORDS_REL, c=count)
        self.unknown_time()

    def settle(self):
        self.op(OP_SETTLE)
        self.unknown_time()

    def stall(self, percent):
        self.op(OP_STALL, c=percent)

    def clocks(self, clk_on, fclk_on):
        self.op(OP_CLOCKS, c=(1 if clk_on else 0) | (2 if fclk_on else 0))
        self.unknown_time()

    def reset_pin(self, level):
        self.op(OP_RESET, c=level)
        self.unknown_time()

    def align(self, residue):
        """Junk words until the words taken since the last reset are residue modulo 32."""
        self.op(OP_ALIGN, c=residue)

    # ---- model ----------------------------------------------------------------
    def apply(self, words):
        """The block applies these words now (every branch)."""
        if self.high_from is not None:
            self.flush_high()
        for branch in self.branches:
            branch.push_words(words)
        if self.shadow is not None:
            self.shadow.push_words(words)

    def model_reset(self):
        if self.high_from is not None:
            self.flush_high()
        for branch in self.branches:
            branch.reset()
        if self.shadow is not None:
            self.shadow.reset()
        self.pending = []

    def flush_command(self):
        """A reset that only fclk saw: every parser returns to header position."""
        if self.high_from is not None:
            self.flush_high()
        for branch in self.branches:
            branch.flush_command()
        if self.shadow is not None:
            self.shadow.flush_command()

    def configure(self, words, margin=APPLY_MARGIN):
        """Send, wait until taken and applied, and apply in the model."""
        self.send(words)
        self.drain()
        self.wait_clk(margin)
        self.unknown_time()
        self.apply(words)

    def send_pending(self, words):
        """Send words that the block holds until a later point (apply_pending)."""
        self.send(words)
        self.pending.append(list(words))

    def apply_pending(self):
        for words in self.pending:
            self.apply(words)
        self.pending = []

    # ---- triggers -------------------------------------------------------------
    def wait_edge_before(self, after):
        """Stand at the edge before the one `after` edges from the last trigger.

        Clocks may then be stopped and restarted: the next trigger(after, waited=True)
        comes at the first clk edge after this one, with the pin raised beforehand.
        """
        if self.since_trigger is None or self.since_trigger >= after - 1:
            raise ValueError(f"{self.name}: exact spacing {after} after an unknown or longer wait")
        self.op(OP_WAIT_AFTER, c=after)
        self.waited = after

    def raise_trigger_pin(self):
        """Raise trig at once: the next clk edge, the first after a reset or a restart, samples it."""
        self.op(OP_TRIG_PIN, c=1)

    # ---- trig held at a level over unknown time -------------------------------
    def later(self):
        """An edge after every one named so far, and before the next trigger at an unknown time."""
        self.virtual = max(self.virtual + 1000, (self.last_trigger or 0) + FAR // 4)
        return self.virtual

    def set_trig(self, level):
        """Set trig at the next falling clk edge and leave it there (clk running).

        While it is high, packets and resets come at edges that the model can't
        know, so a window taken then could not be written: the run's rule must
        refuse every sample of the span. The level rule's windows in the span
        are only counted, to tell whether the phase differs.
        """
        self.op(OP_TRIG_LEVEL, c=level)
        self.unknown_time()
        if level and self.high_from is None:
            self.high_from = self.later()
        elif not level and self.high_from is not None:
            self.flush_high()
            self.high_from = None

    def flush_high(self):
        """Give the models the high samples from high_from up to now."""
        end = self.later()
        waiting = bool(self.pending)
        for branch in self.branches:
            if branch.hold(self.high_from, end, config_waiting=waiting):
                raise ValueError(f"{self.name}: trig held high starts a window at an unknown edge")
        if self.shadow is not None:
            for window in self.shadow.hold(self.high_from, end, config_waiting=waiting):
                self.log_window(1, window)
        self.high_from = end + 1

    def mark_samples(self):
        self.op(OP_SAMPLES, a=1)
        self.window_mark = len(self.windows)

    def check_samples(self):
        """After settle: bins shown since the mark, from the windows that the model took."""
        self.op(OP_SAMPLES, c=(len(self.windows) - self.window_mark) * model.BINS)

    def trigger(self, after=None, exact=True, length=1, race=False, expect=None, defined_bins=None, hold=False,
                waited=False):
        """One trigger (held `length` edges). `after` counts edges from the last trigger.

        race: a configuration packet reaches the parser about now; the block may take
        the trigger (old tables) or ignore it, and the branches follow both.
        waited: wait_edge_before(after) has already brought the bench to the edge before.
        """
        if waited:
            if self.waited != after:
                raise ValueError(f"{self.name}: trigger {after} after the last, without wait_edge_before")
            edge = self.last_trigger + after
            lower = None
            self.waited = None
        elif after is None:
            self.unknown_time()
            edge = (self.last_trigger or 0) + FAR
            lower = None
        elif exact and self.held:
            if after != 1:
                raise ValueError(f"{self.name}: a held trigger goes on at the next edge only")
            edge = self.last_trigger + 1
            lower = None
        elif exact:
            if self.since_trigger is None or self.since_trigger >= after - 1:
                raise ValueError(f"{self.name}: exact spacing {after} after an unknown or longer wait")
            self.op(OP_WAIT_AFTER, c=after)
            edge = self.last_trigger + after
            lower = None
        else:
            self.op(OP_WAIT_LEAST, c=after)
            lower = self.last_trigger + after
            edge = self.last_trigger + after + FAR
        if self.high_from is not None:
            raise ValueError(f"{self.name}: a trigger while set_trig holds trig high")
        if edge <= self.virtual:
            raise ValueError(f"{self.name}: a trigger before the end of a span of trig held high")
        self.edge = edge

        outcomes = []
        new_branches = []
        for branch in self.branches:
            waiting = bool(self.pending)
            if lower is not None and branch.accepts(lower, waiting) != branch.accepts(edge, waiting):
                raise ValueError(f"{self.name}: trigger outcome depends on an unknown wait")
            if race:
                ignored = copy.deepcopy(branch)
                ignored.trigger(edge, config_waiting=True)
                new_branches.append(ignored)
            window = branch.trigger(edge, config_waiting=waiting and not race)
            outcomes.append(window)
            for extra in range(1, length):
                if branch.trigger(edge + extra, config_waiting=waiting and not race):
                    raise ValueError(f"{self.name}: held trigger taken twice")
        taken = [self.window_data(w, defined_bins) for w in outcomes if w]
        if any(not w for w in outcomes) and taken:
            raise ValueError(f"{self.name}: branches disagree on whether trigger {len(self.ops)} is taken")
        if taken and any(t != taken[0] for t in taken):
            raise ValueError(f"{self.name}: branches give different windows at trigger {len(self.ops)}")
        self.branches += new_branches
        if len(self.branches) > 4:
            raise ValueError(f"{self.name}: too many branches")
        if self.shadow is not None:
            self.log_window(0, outcomes[0])
            for window in self.shadow.hold(edge, edge + length - 1, config_waiting=waiting and not race):
                self.log_window(1, window)

        flags = 0
        if taken:
            index = len(self.windows)
            self.windows.append(taken[0])
            self.taken += 1
            if race:
                flags |= 1
        else:
            index = NONE
            self.ignored += 1
        if expect is not None and (index != NONE) != expect:
            raise ValueError(f"{self.name}: trigger expected {'taken' if expect else 'ignored'}")
        if hold:
            flags |= 4
        self.op(OP_TRIG, a=(flags << 16) | length, b=index)
        self.held = hold
        self.last_trigger = edge
        self.since_trigger = length - 1
        return index

    def window_data(self, samples, defined_bins=None):
        """128 bins of 512 bits from the model's samples of one window."""
        start = None
        bins = [0] * model.BINS
        branch = self.branches[0]
        for sample in samples:
            offset = sample.edge - (self.edge if start is None else start)
            if start is None:
                latency = sample.edge - self.edge
                if self.latency is None:
                    self.latency = latency
                if latency != self.latency:
                    raise ValueError(f"{self.name}: model latency {latency} differs from {self.latency}")
                start = self.edge + latency
                offset = 0
            if offset % model.SLOTS:
                raise ValueError(f"{self.name}: sample off the bin grid")
            b = offset // model.SLOTS
            if sample.i is None:
                shift, g_i, g_q = branch.gains[sample.channel]
                if (g_i or g_q) and (defined_bins is None or b < defined_bins):
                    raise ValueError(f"{self.name}: undefined sample, bin {b} channel {sample.channel}")
                value = 0
            else:
                value = model.pack_iq(sample.i, sample.q)
            bins[b] |= value << (32 * sample.channel)
        return bins

    def converge(self):
        """Drop branches once they have been brought to one state."""
        self.branches = self.branches[:1]

    # ---- common sequences -----------------------------------------------------
    def power_up(self):
        """Reset with both clocks running, longer than 16 cycles of each."""
        self.reset_pin(0)
        self.wait_ps(int(RESET_NS * 1000))
        self.reset_pin(1)
        self.wait_clk(8)
        self.model_reset()

    def first_take(self):
        self.op(OP_FIRST_TAKE)

    def power_mark(self, start):
        self.op(OP_POWER_MARK, c=1 if start else 0)

    # ---- files ----------------------------------------------------------------
    def generator(self):
        """The command named on each file's first line (see the module's docstring)."""
        if self.rule == model.RULE_LEVEL:
            return GENERATOR
        return f"{GENERATOR} --rule {self.rule}"

    def case_lines(self):
        """Each phase: alike or differs (release 1.1's level rule gives other windows), and its case."""
        lines = [f"// Generated by {self.generator()} from the reference model; do not edit.",
                 f"// Phases of run {self.name}: phase, against the level rule, case"]
        for number in sorted(self.case_windows):
            own, level = self.case_windows[number]
            verdict = "alike" if own == level else "differs"
            lines.append(f"{number} {verdict} {self.case_names.get(number) or '-'}")
        return lines

    def write(self):
        if self.high_from is not None:
            raise ValueError(f"{self.name}: trig left high at the end of the run")
        self.op(OP_END)
        if self.latency is None:
            self.latency = model.TRIGGER_LATENCY
        header = (OP_HEADER, len(self.ops) + 2, (self.latency << 16) | len(self.windows),
                  int(self.watchdog_us))
        counts = (OP_HEADER, 0, len(self.words), 0)
        lines = [f"// Generated by {self.generator()} from the reference model; do not edit.",
                 f"// Script of run {self.name}: op[95:88] a[87:64] b[63:32] c[31:0]"]
        for code, a, b, c in [header, counts] + self.ops:
            lines.append(f"{code:02x}{a:06x}{b:08x}{c:08x}")
        (OUT_DIR / f"top_{self.name}_script.hex").write_text("\n".join(lines) + "\n")

        lines = [f"// Generated by {self.generator()} from the reference model; do not edit.",
                 f"// Command words of run {self.name}"]
        lines += [f"{w:016x}" for w in self.words]
        lines.append(f"{WORD_TRAILER | len(self.words):016x}")
        (OUT_DIR / f"top_{self.name}_words.hex").write_text("\n".join(lines) + "\n")

        lines = [f"// Generated by {self.generator()} from the reference model; do not edit.",
                 f"// Expected ch_data of run {self.name}: one line per bin, channel 15 first"]
        for number, window in enumerate(self.windows):
            lines.append(f"// window {number}")
            lines += [f"{value:0128x}" for value in window]
        trailer = 0
        for channel in range(model.CHANNELS):
            trailer |= (BIN_TRAILER | len(self.windows)) << (32 * channel)
        lines.append(f"{trailer:0128x}")
        (OUT_DIR / f"top_{self.name}_expect.hex").write_text("\n".join(lines) + "\n")
        if self.shadow is not None:
            (OUT_DIR / f"top_{self.name}_cases.txt").write_text("\n".join(self.case_lines()) + "\n")
        print(f"{self.name}: {len(self.ops)} ops, {len(self.words)} words, {len(self.windows)} windows, "
              f"{self.taken} triggers taken, {self.ignored} ignored")


def full_config(rng, seed_words=None, gain_list=None):
    """Steering, poles, seeds and gains: words and the contents."""
    steering = manifold(rng)
    pole_list = poles(rng)
    seed_list = seed_words if seed_words is not None else seeds(rng)
    gain_list = gain_list if gain_list is not None else gains(rng)
    words = (steer_packets(steering) + model.pole_packet(0, pole_list) + model.seed_packet(0, seed_list)
             + model.gain_packet(0, gain_list))
    return words, steering, pole_list, gain_list


def saturation_share(windows):
    total = 0
    saturated = 0
    for window in windows:
        for value in window:
            for field in range(2 * model.CHANNELS):
                half = (value >> (16 * field)) & 0xFFFF
                total += 1
                saturated += half in (0x7FFF, 0x8000)
    return saturated / max(1, total)


# -----------------------------------------------------------------------------
# Empty-slot leaks: variants of the model that the stream run must tell apart
# -----------------------------------------------------------------------------
EMPTY_SLOTS = [(lane, slot) for lane in range(model.LANES) for slot in range(model.SLOTS)
               if model.slot_angle(lane, slot) >= model.ANGLES]


class StepLeak(model.CsuModel):
    """An empty slot that steps its lane's generator."""

    def _update_patches(self, clear):
        for b in range(model.BINS):
            for s in range(model.SLOTS):
                for lane in range(model.LANES):
                    w_i, w_q, self.seeds[lane] = model.noise_pair(self.seeds[lane])
                    angle = model.slot_angle(lane, s)
                    if angle >= model.ANGLES:
                        continue
                    previous = (0, 0) if clear else self.state[b][angle]
                    if previous is None:
                        continue
                    c_i, c_q = self.poles[angle]
                    self.state[b][angle] = model.ar1_update(c_i, c_q, previous[0], previous[1], w_i, w_q)


class ValueLeak(model.CsuModel):
    """An empty slot that sends a non-zero x: its lane's last state run through the
    update once more with the pole of the wrapped angle and the noise last drawn,
    as a state read or a missing x = 0 would give."""

    def _update_patches(self, clear):
        self.leak = [[] for _ in range(model.BINS)]
        for b in range(model.BINS):
            last = [None] * model.LANES
            for s in range(model.SLOTS):
                for lane in range(model.LANES):
                    angle = model.slot_angle(lane, s)
                    if angle >= model.ANGLES:
                        x_i, x_q, w_i, w_q = last[lane]
                        c_i, c_q = self.poles[angle % model.ANGLES]
                        self.leak[b].append((angle % model.ANGLES, model.ar1_update(c_i, c_q, x_i, x_q, w_i, w_q)))
                        continue
                    w_i, w_q, self.seeds[lane] = model.noise_pair(self.seeds[lane])
                    previous = (0, 0) if clear else self.state[b][angle]
                    if previous is None:
                        raise ValueError("ValueLeak: undefined state")
                    c_i, c_q = self.poles[angle]
                    self.state[b][angle] = model.ar1_update(c_i, c_q, previous[0], previous[1], w_i, w_q)
                    last[lane] = self.state[b][angle] + (w_i, w_q)

    def channel_sum(self, channel, b):
        total = super().channel_sum(channel, b)
        pairs = [(self.coefficient(channel, b // model.RANGE_GROUP, angle), x) for angle, x in self.leak[b]]
        extra = model.accumulate(pairs)
        return total[0] + extra[0], total[1] + extra[1]


def leak_sensitivity(words, windows):
    """None if each leak changes some channel's sample in every bin of `windows`
    back-to-back windows (a generator step shows from bin 1 of the first window),
    else the first leak and bin that change nothing."""
    variants = [model.CsuModel(), StepLeak(), ValueLeak()]
    results = []
    for variant in variants:
        variant.push_words(words)
        results.append([variant.trigger(model.WINDOW * number) for number in range(windows)])
    for name, leaked in zip(("generator step", "non-zero x"), results[1:]):
        for number in range(windows):
            for b in range(model.BINS):
                if number == 0 and b == 0 and name == "generator step":
                    continue
                rows = slice(b * model.CHANNELS, (b + 1) * model.CHANNELS)
                right = [sample.as_tuple() for sample in results[0][number][rows]]
                wrong = [sample.as_tuple() for sample in leaked[number][rows]]
                if right == wrong:
                    return f"{name} unseen in window {number} bin {b}"
    return None


# =============================================================================
# Runs
# =============================================================================
def run_workload(rule=model.RULE_DEFAULT):
    """Full configuration, unlimited arm, eight triggers exactly one window apart."""
    run = Run("workload", 101, 80, rule)
    run.phase(1)
    run.power_up()
    words, _, _, _ = full_config(run.rng)
    run.configure(words + model.arm_packet(0, True))
    run.phase(2)
    run.power_mark(True)
    run.trigger(expect=True)
    for _ in range(7):
        run.trigger(after=model.WINDOW, expect=True)
    run.settle()
    run.power_mark(False)
    share = saturation_share(run.windows)
    if share > 0.02:
        raise ValueError(f"workload: {share:.3f} of the samples saturate")
    run.write()


def run_dr1(rule=model.RULE_DEFAULT):
    """Gains as the first packet after reset, then the first window."""
    run = Run("dr1", 102, 60, rule)
    run.phase(1)
    rng = run.rng
    steering = manifold(rng)
    gain_list = gains(rng)
    run.reset_pin(0)
    run.wait_ps(int(RESET_NS * 1000))
    gain_words = model.gain_packet(0, gain_list)
    run.send(gain_words)
    run.reset_pin(1)
    run.model_reset()
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(gain_words)
    # the poles stay at their reset value (zero) in both windows
    run.configure(steer_packets(steering) + model.arm_packet(0, True))
    run.phase(2)
    run.trigger(expect=True)
    run.settle()

    # gains alone, long after the window, while nothing else runs
    run.phase(3)
    run.wait_clk(600)
    new_gains = gains(rng)
    run.configure(model.gain_packet(4, new_gains[4:12]))
    run.wait_clk(400)
    run.configure(model.arm_packet(1, False))
    run.trigger(expect=True)
    run.trigger(after=model.WINDOW, expect=False)
    run.write()


def run_dr2(rule=model.RULE_DEFAULT):
    """Reset mid-packet with cmd_valid held high, then a full configuration."""
    run = Run("dr2", 103, 80, rule)
    run.phase(1)
    run.power_up()
    words, steering, _, _ = full_config(run.rng)
    run.configure(words + model.arm_packet(0, True))
    run.trigger(expect=True)
    run.settle()
    run.phase(2)
    cut = model.steer_packet(0, manifold(run.rng, 20000.0)[:400])
    no_sync(cut[1:])
    run.mark_words()
    run.send(cut)
    run.wait_words_after_mark(300)
    run.reset_pin(0)
    next_words, _, _, _ = full_config(run.rng)
    run.send(next_words + model.arm_packet(0, True))
    run.wait_ps(int(RESET_NS * 1000))
    run.reset_pin(1)
    run.model_reset()
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(cut[1:] + next_words + model.arm_packet(0, True))
    run.phase(3)
    run.trigger(expect=True)
    run.trigger(after=model.WINDOW, expect=True)
    run.write()


def run_dr3(rule=model.RULE_DEFAULT):
    """Configuration streamed while armed and pulsing."""
    run = Run("dr3", 104, 120, rule)
    rng = run.rng
    run.phase(1)
    run.power_up()
    run.stall(15)
    words, steering, pole_list, gain_list = full_config(rng)
    run.configure(words + model.arm_packet(0, True))
    run.trigger(expect=True)
    run.trigger(after=model.WINDOW, expect=True)

    # gains and steering words sent mid-window: the next trigger finds the packet waiting
    run.phase(2)
    run.wait_clk(500)
    new_steering = manifold(rng, 26000.0)
    update = (model.gain_packet(0, gains(rng)) + steer_packets(new_steering, groups=(1, 2), ranges=range(2, 4)))
    run.send_pending(update)
    run.trigger(after=model.WINDOW, expect=False)
    run.apply_pending()
    run.trigger(after=model.WINDOW, expect=False)
    run.drain()
    run.wait_clk(APPLY_MARGIN)
    run.trigger(after=model.WINDOW, exact=False, expect=False)

    # re-arm without clear: the states run on
    run.phase(3)
    run.configure(model.arm_packet(0, False))
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.trigger(after=model.WINDOW, expect=True)

    # a packet that reaches the parser as the next trigger is sampled
    run.phase(4)
    run.wait_clk(model.WINDOW - 12)
    race_words = model.gain_packet(8, gains(rng)[:8]) + model.pole_packet(0, poles(rng))
    run.send_pending(race_words)
    run.trigger(after=model.WINDOW, race=True)
    run.apply_pending()
    run.settle()
    run.trigger(after=2 * model.WINDOW + 200, exact=False, expect=False)
    run.configure(model.seed_packet(0, seeds(rng)) + model.arm_packet(0, True))
    run.phase(5)
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.trigger(after=model.WINDOW, expect=True)
    run.converge()
    run.write()


def run_dr10(rule=model.RULE_DEFAULT):
    """Zero seeds are replaced by the lane's default."""
    run = Run("dr10", 110, 80, rule)
    rng = run.rng
    run.phase(1)
    run.power_up()
    words, _, _, _ = full_config(rng, seed_words=[0] * model.LANES)
    run.configure(words + model.arm_packet(0, True))
    for lane in range(model.LANES):
        if run.branches[0].seeds[lane] != model.default_seed(lane):
            raise ValueError("dr10: the model did not replace a zero seed")
    run.trigger(expect=True)
    run.trigger(after=model.WINDOW, expect=True)
    run.settle()
    run.phase(2)
    run.configure(model.seed_packet(0, [rng.getrandbits(64) | 1, 0, rng.getrandbits(64) | 1]) + model.arm_packet(0, True))
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.settle()
    run.phase(3)
    run.configure(model.seed_packet(1, [0] * (model.LANES - 1)) + model.arm_packet(0, False))
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.write()


def run_saturation(rule=model.RULE_DEFAULT):
    """Extreme poles, noise, steering, gains and shifts."""
    run = Run("saturation", 106, 80, rule)
    rng = run.rng
    run.phase(1)
    run.power_up()
    pole_list = []
    for angle in range(model.ANGLES):
        pole_list.append(((-2048, -2048), (2047, 2047), (-2048, 0), (2047, -2048))[angle // 8])
    extremes = (32767, -32768)
    steering = []
    for _ in range(1024):
        coefficients = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(4)]
        steering.append(model.steer_word(coefficients))
    # first draw of lanes 0 and 2 all ones in bits 47:0 (w = +8190), of lane 1 all zeros (w = -8190)
    seed_list = [xorshift64_inverse((rng.getrandbits(16) << 48) | 0xFFFF_FFFF_FFFF),
                 xorshift64_inverse((rng.getrandbits(16) << 48) | 1 << 63),
                 xorshift64_inverse((rng.getrandbits(16) << 48) | 0xFFFF_FFFF_FFFF)]
    gain_list = [(0, 32767, 0), (0, -32768, 0), (1, 32767, 32767), (1, -32768, -32768),
                 (63, 32767, 0), (63, -32768, -32768), (63, 1, 0), (0, 1, 0),
                 (36, 32767, 0), (37, -32768, 12345), (38, 20000, -20000), (40, 1, 1),
                 (2, -1, 0), (20, 32767, -32768), (35, -32768, -32768), (34, 123, 32767)]
    words = (model.steer_packet(0, steering) + model.pole_packet(0, pole_list)
             + model.seed_packet(0, seed_list) + model.gain_packet(0, gain_list))
    run.configure(words + model.arm_packet(0, True))
    first = run.branches[0]
    draw = model.xorshift64(first.seeds[0])
    if model.noise(draw) != 8190:
        raise ValueError("saturation: lane 0 seed does not give w = +8190")
    if model.noise(model.xorshift64(first.seeds[1])) != -8190:
        raise ValueError("saturation: lane 1 seed does not give w = -8190")
    if model.noise(model.xorshift64(first.seeds[2])) != 8190:
        raise ValueError("saturation: lane 2 seed does not give w = +8190")
    run.trigger(expect=True)
    for _ in range(4):
        run.trigger(after=model.WINDOW, expect=True)

    # every tile takes other gains, then each of the shifts 18 to 33 in turn with
    # gains that put the samples about the saturation limit (the sums lie near
    # 2^32.5 here)
    straddle = []
    for channel in range(model.CHANNELS):
        magnitude = 2 ** (channel + 0.5) * rng.uniform(0.5, 2.0)
        g_i = clamp(round(magnitude * rng.choice((1, -1))), -32768, 32767)
        g_q = clamp(round(magnitude * rng.uniform(-1, 1)), -32768, 32767)
        straddle.append((channel + 18, g_i, g_q))
    tables = [(gain_list, 5)] + [(straddle, rotation) for rotation in range(model.CHANNELS)]
    for number, (table, rotation) in enumerate(tables):
        run.phase(2 + number)
        run.settle()
        rotated = table[rotation:] + table[:rotation]
        run.configure(model.gain_packet(0, rotated) + model.arm_packet(0, False))
        run.trigger(after=model.WINDOW, exact=False, expect=True)
    print(f"saturation: share of saturated halves in the last 16 windows {saturation_share(run.windows[-16:]):.2f}")
    states = set()
    for row in first.state:
        for value in row:
            states.update(value)
    if 32767 not in states or -32768 not in states:
        raise ValueError("saturation: the patch states never reach both limits")
    outputs = set()
    for window in run.windows:
        for value in window:
            for field in range(2 * model.CHANNELS):
                outputs.add((value >> (16 * field)) & 0xFFFF)
    if 0x7FFF not in outputs or 0x8000 not in outputs:
        raise ValueError("saturation: the channel samples never reach both limits")
    run.write()


def run_backpressure(rule=model.RULE_DEFAULT):
    """A long STEER packet waits for its grant while the FIFO fills; random valid gaps."""
    run = Run("backpressure", 107, 80, rule)
    rng = run.rng
    run.phase(1)
    run.power_up()
    words, steering, _, _ = full_config(rng)
    run.configure(words + model.arm_packet(0, True))
    run.trigger(expect=True)
    run.phase(2)
    run.wait_clk(300)
    run.stall(30)
    run.op(OP_BP_START)
    update = (steer_packets(manifold(rng, 24000.0), groups=(0, 3), ranges=range(0, 4))
              + model.gain_packet(0, gains(rng)))
    run.send_pending(update)
    run.trigger(after=model.WINDOW, expect=False)
    run.drain()
    run.op(OP_BP_CHECK, b=16, c=18)
    run.apply_pending()
    run.stall(20)
    run.phase(3)
    run.configure(model.arm_packet(0, False))
    run.stall(0)
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.trigger(after=model.WINDOW, expect=True)
    run.write()


def run_triggers(rule=model.RULE_DEFAULT):
    """Disarmed triggers, spacing one short of a window and exactly one, pulse count, held trigger, racing packet.

    Under the edge rule the trigger held from 1,407 to 1,408 cycles is not taken,
    and three phases follow: a 2 us pulse, and trig high as the ARM packet is granted.
    """
    run = Run("triggers", 108, 120, rule)
    rng = run.rng
    edge = rule == model.RULE_EDGE
    run.phase(1)
    run.power_up()
    run.trigger(expect=False)
    words, _, _, _ = full_config(rng)
    run.configure(words)
    run.trigger(after=3000, exact=False, expect=False)
    run.trigger(after=100, expect=False)

    # Raised at 1,407 cycles after a trigger taken and held to 1,408: the level
    # rule takes the sample at 1,408. The edge rule takes neither, as the
    # rising edge falls inside the hold-off, so the count of three runs out one
    # window later.
    run.phase(2, "held past the hold-off")
    run.configure(model.arm_packet(3, True))
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.trigger(after=1000, expect=False)
    run.trigger(after=model.WINDOW - 1 - 1000, expect=False, hold=True)
    run.trigger(after=1, expect=not edge)
    run.trigger(after=model.WINDOW, expect=True)
    run.trigger(after=model.WINDOW, expect=edge)
    run.trigger(after=model.WINDOW + 5, expect=False)
    run.settle()

    run.phase(3, "held for three cycles")
    run.configure(model.arm_packet(2, False))
    run.trigger(after=model.WINDOW, exact=False, length=3, expect=True)
    run.trigger(after=model.WINDOW, expect=True)
    run.trigger(after=model.WINDOW, expect=False)
    run.settle()

    run.phase(4)
    run.configure(model.arm_packet(0, False))
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.wait_clk(model.WINDOW - 3)
    race_words = model.gain_packet(0, gains(rng))
    run.send_pending(race_words)
    run.trigger(after=model.WINDOW, race=True)
    run.apply_pending()
    run.settle()
    run.configure(model.seed_packet(0, seeds(rng)) + model.arm_packet(0, True))
    run.phase(5)
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.trigger(after=model.WINDOW, expect=True)
    run.converge()

    if edge:
        # A 2 us pulse starts one window. The level rule starts a second one
        # 1,408 cycles after the first. Each phase from here starts from new
        # seeds and cleared states, and ends once any window that the level
        # rule would add has drained, so that a difference stays in its phase.
        run.phase(6, "pulse held for 2,125 cycles")
        run.settle()
        run.configure(model.seed_packet(0, seeds(rng)) + model.arm_packet(0, True))
        run.trigger(after=model.WINDOW, exact=False, length=2125, expect=True)
        run.settle()
        run.wait_clk(2 * model.WINDOW)

        # trig rises while the block is disarmed and stays high as the ARM
        # packet is granted and for three windows after: no window until it
        # falls and rises again
        run.phase(7, "trig high when the ARM packet is granted")
        run.configure(model.seed_packet(0, seeds(rng)))
        run.set_trig(1)
        run.configure(model.arm_packet(0, True))
        run.wait_clk(3 * model.WINDOW)
        run.set_trig(0)
        run.trigger(expect=True)
        run.settle()
    run.write()


def run_framing(rule=model.RULE_DEFAULT):
    """Words without sync, unknown opcodes, odd STEER length, index wrapping."""
    run = Run("framing", 109, 80, rule)
    rng = run.rng
    run.phase(1)
    run.power_up()
    steering = manifold(rng)
    pole_list = poles(rng)
    gain_list = gains(rng)
    seed_list = seeds(rng)
    hidden = model.gain_packet(0, [(0, 32767, 32767)] * 2) + model.arm_packet(0, True)
    words = junk(rng, 5)
    words += steer_packets(steering)
    words += [model.header(0x00, 0, 0, 3)] + hidden[:3]
    words += junk(rng, 2)
    words += [model.header(0x06, 0, 0, 0)]
    words += [model.header(0xFF, 0x1234, 0xFF, len(hidden))] + hidden
    wrapped = poles(rng)
    words += model.pole_packet(0, pole_list[:30])
    words += model.pole_packet(30, pole_list[30:] + wrapped[:2])
    words += model.pole_packet(0x0FE0 | 2, wrapped[2:3])
    words += model.seed_packet(0, seed_list[:1])
    # the last word of the first packet, and all of the second, fall past the last lane
    words += model.seed_packet(1, seed_list[1:] + [rng.getrandbits(64)])
    words += model.seed_packet(model.LANES, [rng.getrandbits(64)])
    words += model.gain_packet(14, gain_list[14:] + gain_list[:14])
    new_steer = manifold(rng, 22000.0)
    words += model.steer_packet(5, [new_steer[5]], odd_word=model.header(model.OP_GAIN, 0, 0, 1))
    words += model.steer_packet(0xFC00 | 1023, [new_steer[1023], new_steer[0]])
    words += [model.header(model.OP_GAIN, 0, 0, 0)]
    words += junk(rng, 3)
    words += model.arm_packet(0, True)[:1]
    words[-1] |= 0xFE << 16
    run.stall(25)
    run.configure(words)
    run.stall(0)
    run.phase(2)
    run.trigger(expect=True)

    # skipped packets and dropped words while armed: no grant, the pulses go on
    run.wait_clk(600)
    skipped = junk(rng, 4) + [model.header(0x7E, 0, 0, 4)] + hidden[:4] + junk(rng, 1)
    run.send(skipped)
    run.trigger(after=model.WINDOW, expect=True)
    run.apply(skipped)

    # a length-0 GAIN disarms and changes nothing else
    run.phase(3)
    run.settle()
    run.configure([model.header(model.OP_GAIN, 3, 0, 0)])
    run.trigger(after=model.WINDOW, exact=False, expect=False)
    run.configure(model.arm_packet(0, False))
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.write()


def run_resets(rule=model.RULE_DEFAULT):
    """Reset mid-window and mid-traffic, each domain alone, minimum lengths, first access.

    Under the edge rule a last phase holds trig high through a reset.
    """
    run = Run("resets", 110, 240 if rule == model.RULE_EDGE else 160, rule)
    rng = run.rng
    if rule == model.RULE_EDGE:
        # Power-up with fclk starting only after the release: the fclk side
        # has seen no edge of the reset, and the first word, offered before
        # fclk starts, must wait for the flush and not be lost.
        run.phase(1, "power-up, fclk started after the release")
        run.clocks(True, False)
        run.reset_pin(0)
        run.wait_clk(RESET_MIN_CYCLES)
        run.reset_pin(1)
        run.model_reset()
        words, steering, pole_list, gain_list = full_config(rng)
        run.send(words + model.arm_packet(0, True))
        run.present()
        run.wait_clk(40)
        run.clocks(True, True)
        run.drain()
        run.first_take()
        run.wait_clk(APPLY_MARGIN)
        run.apply(words + model.arm_packet(0, True))
    else:
        run.phase(1)
        run.power_up()
        words, steering, pole_list, gain_list = full_config(rng)
        run.configure(words + model.arm_packet(0, True))
    run.trigger(expect=True)

    # both clocks, mid-window and mid-packet; the next configuration waits at the pin
    run.phase(2)
    run.stall(10)
    run.wait_clk(700)
    cut = steer_packets(manifold(rng, 20000.0), groups=(2,))
    no_sync(cut[1:])
    run.send(cut)
    run.wait_clk(100)
    run.reset_pin(0)
    again = steer_packets(steering) + model.pole_packet(0, pole_list) + model.gain_packet(0, gain_list)
    run.send(again + model.arm_packet(0, True))
    run.wait_ps(int(RESET_NS * 1000))
    run.reset_pin(1)
    run.model_reset()
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(cut[1:] + again + model.arm_packet(0, True))
    run.stall(0)
    run.trigger(expect=True)
    run.settle()

    # clk domain alone, minimum length, fclk stopped; a stale GAIN packet lies in the FIFO
    run.phase(3)
    stale = model.gain_packet(8, gains(rng)[:15])
    run.align((21 - len(stale)) % 32)
    run.configure(stale)
    run.clocks(True, False)
    run.wait_ps(3000)
    run.reset_pin(0)
    run.wait_clk(16)
    run.reset_pin(1)
    run.model_reset()
    half = model.gain_packet(0, gain_list[:8])
    run.send(steer_packets(steering) + model.pole_packet(0, pole_list) + half + model.arm_packet(0, True))
    run.present()
    run.wait_ps(5000)
    run.clocks(True, True)
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(steer_packets(steering) + model.pole_packet(0, pole_list) + half + model.arm_packet(0, True))
    run.trigger(expect=True)
    run.settle()

    # fclk domain alone, minimum length, clk stopped: the clk domain keeps its state
    run.phase(4)
    run.align(21)
    run.drain()
    run.wait_clk(APPLY_MARGIN)
    run.clocks(False, True)
    run.wait_ps(3000)
    run.reset_pin(0)
    run.wait_fclk(16)
    update = model.gain_packet(4, gains(rng)[:12]) + model.arm_packet(0, False)
    run.send(update)
    run.reset_pin(1)
    run.wait_ps(60000)
    run.clocks(True, True)
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(update)
    run.trigger(after=model.WINDOW, exact=False, expect=True)

    # fclk domain alone while a window runs with clk stopped: the window goes on
    run.phase(5)
    run.wait_clk(900)
    run.clocks(False, True)
    run.wait_ps(2000)
    run.reset_pin(0)
    run.wait_fclk(20)
    run.reset_pin(1)
    run.wait_ps(10000)
    run.clocks(True, True)
    run.settle()

    # both domains at the minimum length, the next configuration held at the pin
    run.phase(6)
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.wait_clk(1200)
    run.reset_pin(0)
    run.send(words + model.arm_packet(0, True))
    run.wait_ps(int(16 * FCLK_NS * 1000) + 100)
    run.reset_pin(1)
    run.model_reset()
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(words + model.arm_packet(0, True))
    run.trigger(expect=True)
    run.trigger(after=model.WINDOW, expect=True)

    # fclk domain alone, clk stopped two edges after a word was stored at FIFO
    # index 0, so that the read side shows it when clk restarts. Neither the
    # shown word nor the word held at the pin during the flush may reach the
    # parser before the flush ends. The shown word has no sync, as release 1.3
    # passed it on.
    run.phase(7)
    run.settle()
    run.align(0)
    run.drain()
    run.wait_clk(APPLY_MARGIN)
    shown = junk(rng, 1)
    run.mark_words()
    run.send(shown)
    run.wait_words_after_mark(1)
    run.wait_clk(2)
    run.clocks(False, True)
    run.wait_ps(3000)
    run.reset_pin(0)
    held = model.gain_packet(0, gains(rng)) + model.arm_packet(0, False)
    run.send(held)
    run.wait_fclk(20)
    run.reset_pin(1)
    run.wait_ps(20000)
    run.clocks(True, True)
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(shown + held)
    run.trigger(after=model.WINDOW, exact=False, expect=True)

    # trig rises while the block is disarmed and stays high through a reset,
    # the new configuration and two windows after its ARM packet. The first
    # edge after the reset samples a rising edge, as the capture register
    # was cleared, and the disarmed block ignores it; no window starts until
    # trig falls and rises again.
    if rule == model.RULE_EDGE:
        run.phase(8, "trig high through reset")
        run.settle()
        run.configure(model.gain_packet(0, gain_list))
        run.set_trig(1)
        run.reset_pin(0)
        run.wait_ps(int(RESET_NS * 1000))
        run.reset_pin(1)
        run.model_reset()
        run.configure(words + model.arm_packet(0, True))
        run.wait_clk(2 * model.WINDOW)
        run.set_trig(0)
        run.trigger(expect=True)
        run.settle()

    # clk domain alone, fclk stopped, with the header of a GAIN packet offered
    # before fclk restarts, so that the first fclk edge could take it. It
    # must wait for the flush; taken and lost, the gains keep their reset
    # value and every sample is zero.
    if rule == model.RULE_EDGE:
        run.phase(9, "clk alone: a word offered at the first fclk edge after the restart")
        run.wait_clk(50)
        run.clocks(True, False)
        run.wait_clk(10)
        run.reset_pin(0)
        run.wait_clk(20)
        run.reset_pin(1)
        run.model_reset()
        fixed = model.gain_packet(0, [(30, 3000, 3000)] * model.CHANNELS)
        resend = fixed + steer_packets(steering) + model.arm_packet(0, True)
        run.send(resend)
        run.present()
        run.wait_clk(100)
        run.clocks(True, True)
        run.drain()
        run.first_take()
        run.wait_clk(APPLY_MARGIN)
        run.apply(resend)
        run.trigger(expect=True)
        run.settle()

    # fclk domain alone, clk stopped while a GAIN packet waits for the running
    # window to drain. The flush drops the packet before it is granted, so the
    # block stays armed with its old gains and takes the next trigger.
    if rule == model.RULE_EDGE:
        run.phase(10, "fclk alone: a packet waiting for its grant is dropped, the block stays armed")
        run.trigger(after=model.WINDOW, exact=False, expect=True)
        run.wait_clk(300)
        run.send(model.gain_packet(0, gains(rng)))
        run.wait_clk(200)
        run.clocks(False, True)
        run.wait_fclk(4)
        run.reset_pin(0)
        run.wait_fclk(RESET_MIN_CYCLES)
        run.reset_pin(1)
        run.wait_fclk(20)
        run.clocks(True, True)
        run.flush_command()
        run.settle()
        run.trigger(after=model.WINDOW, exact=False, expect=True)
        run.settle()
    run.write()


def run_reset_phases(rule=model.RULE_DEFAULT):
    """Reset asserted at each phase of one word's transfer from fclk to clk."""
    run = Run("reset_phases", 111, 200 if rule == model.RULE_EDGE else 120, rule)
    rng = run.rng
    run.phase(1)
    run.power_up()
    words, steering, pole_list, gain_list = full_config(rng)
    run.configure(words + model.arm_packet(0, True))
    run.trigger(expect=True)
    run.settle()
    for step in range(10):
        run.phase(10 + step)
        run.stall(0)
        cut = model.gain_packet(0, gains(rng))
        no_sync(cut[1:])
        run.mark_words()
        run.send(cut)
        run.wait_words_after_mark(1)
        run.wait_ps(700 * step + 1)
        run.reset_pin(0)
        restart = (steer_packets(steering, groups=(0,), ranges=range(0, 3)) + model.pole_packet(0, pole_list)
                   + model.seed_packet(0, seeds(rng)) + model.gain_packet(0, gain_list[:4])
                   + model.arm_packet(0, True))
        run.send(restart)
        run.wait_ps(int(RESET_NS * 1000))
        run.reset_pin(1)
        run.model_reset()
        run.drain()
        run.first_take()
        run.wait_clk(APPLY_MARGIN)
        run.apply(cut[1:] + restart)
        run.trigger(expect=True, defined_bins=48)
        # the next reset cuts this window before bin 48, whose steering was not reloaded
        run.wait_clk(model.TRIGGER_LATENCY + model.SLOTS * 40)
    run.reset_pin(0)
    run.wait_ps(int(RESET_NS * 1000))
    run.reset_pin(1)
    if rule == model.RULE_EDGE:
        fclk_alone_phases(run, words, steering)
    run.write()


def fclk_alone_reset(run, resend, before=4, after=20):
    """clk stopped: a minimum reset on fclk alone, `resend` held at the pin, clk restarted."""
    run.clocks(False, True)
    run.wait_fclk(before)
    run.reset_pin(0)
    run.wait_fclk(RESET_MIN_CYCLES)
    run.send(resend)
    run.reset_pin(1)
    run.wait_fclk(after)
    run.clocks(True, True)
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)


def fclk_alone_phases(run, words, steering):
    """Resets that only fclk sees, with words of a packet at each point of the crossing.

    After each, no word taken before the reset is applied: the parser is at
    header position and the host's whole packets are applied whole.
    """
    rng = run.rng
    run.wait_clk(8)
    run.model_reset()
    run.configure(words + model.arm_packet(0, True))
    run.trigger(expect=True)
    run.settle()

    # a STEER packet cut after its header and 25 of 80 payload words, all parsed
    run.phase(30, "fclk alone: a STEER packet cut after 25 of 80 payload words")
    cut = model.steer_packet(100, manifold(rng, 21000.0)[100:140])
    run.mark_words()
    run.send(cut[:26])
    run.wait_words_after_mark(26)
    run.wait_clk(300)
    pole_list = poles(rng)
    gain_list = gains(rng)
    resend = (steer_packets(steering) + model.pole_packet(0, pole_list) + model.gain_packet(0, gain_list)
              + model.arm_packet(0, True))
    fclk_alone_reset(run, resend, before=5, after=50)
    run.apply(cut[:26])
    run.flush_command()
    run.apply(resend)
    run.trigger(expect=True)
    run.settle()

    # A POLE header of length 40 alone, and clk stopped k edges after the fclk
    # edge that took it: not seen by the read side (0), in the first stage of
    # the synchronizer (1), shown by the read side (2), in the parser's input
    # register (3). The header must not be applied: applied, its packet takes
    # the resent GAIN packet and part of the STEER packets.
    for edges in range(4):
        run.phase(31 + edges, f"fclk alone: clk stopped {edges} edges after a POLE header was taken")
        run.mark_words()
        run.send([model.header(model.OP_POLE, 0, 0, 40)])
        run.wait_words_after_mark(1)
        if edges:
            run.wait_clk(edges)
        resend = (model.gain_packet(0, gains(rng)) + steer_packets(steering) + model.pole_packet(0, poles(rng))
                  + model.arm_packet(0, True))
        fclk_alone_reset(run, resend)
        run.flush_command()
        run.apply(resend)
        run.trigger(expect=True)
        run.settle()

    # A GAIN packet whose tenth payload word (channel 9) is in the parser's
    # input register when clk stops, the nine before it written. Channel 9
    # and the rest keep their gains; the host then sends only an ARM packet.
    run.phase(35, "fclk alone: a GAIN payload word in the parser's input register is not written")
    cut = model.gain_packet(0, gains(rng))
    run.configure(cut[:10])
    run.mark_words()
    run.send(cut[10:11])
    run.wait_words_after_mark(1)
    run.wait_clk(3)
    rearm = model.arm_packet(0, True)
    fclk_alone_reset(run, rearm)
    run.flush_command()
    run.apply(rearm)
    run.trigger(expect=True)
    run.settle()


def stream_config(rng, windows):
    """Full configuration whose lane 2 shows any leak into its empty slot.

    An empty slot that ran the update would take the pole of its wrapped angle
    (angle 0), so that pole is set near one; lane 2's seed is drawn until each
    leak of the model's variants changes a sample in every bin of `windows`
    back-to-back windows. A stray access of lane 2's word 5, which holds no
    patch, has no effect at the ports; it is seen only where it reaches a word
    that holds one, or where its value reaches x.
    """
    steering = manifold(rng)
    pole_list = poles(rng)
    pole_list[0] = (2000, -300)
    gain_list = gains(rng)
    reason = None
    for _ in range(20):
        seed_list = seeds(rng)
        words = (steer_packets(steering) + model.pole_packet(0, pole_list) + model.seed_packet(0, seed_list)
                 + model.gain_packet(0, gain_list))
        reason = leak_sensitivity(words + model.arm_packet(0, True), windows)
        if reason is None:
            return words, steering, pole_list, gain_list
    raise ValueError(f"stream: no seed shows every empty-slot leak ({reason})")


def run_stream(rule=model.RULE_DEFAULT):
    """Minimum-length resets from the start state and in mid-traffic, back-to-back windows
    that show any empty-slot leak, triggers one short of a window apart.

    Under the edge rule a last phase sends runs of two high samples and one low.
    """
    run = Run("stream", 112, 200, rule)
    rng = run.rng
    if EMPTY_SLOTS != [(2, 10)]:
        raise ValueError(f"stream: empty slots {EMPTY_SLOTS}, the run is written for lane 2 slot 10")
    back_to_back = 6
    words, steering, pole_list, gain_list = stream_config(rng, back_to_back)

    # Both clocks, minimum length, from the simulator's start state. The
    # configuration waits at the pin and a trigger comes at the first clk edge
    # after the release: the block is disarmed, so it is ignored.
    run.phase(1)
    run.reset_pin(0)
    run.wait_fclk(RESET_MIN_CYCLES)
    run.send(words + model.arm_packet(0, True))
    run.reset_pin(1)
    run.model_reset()
    run.raise_trigger_pin()
    run.trigger(expect=False)
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(words + model.arm_packet(0, True))

    # Back-to-back windows from a cleared state, all 128 bins each. The state
    # banks are not visible at the ports: each window's write-backs are checked
    # through the samples of the next window, which reads them, so every word
    # of every bank (bank = bin mod 4) is checked by the window after it.
    run.phase(2, "single-cycle pulses 1,408 apart, back to back")
    run.mark_samples()
    run.trigger(expect=True)
    for _ in range(back_to_back - 1):
        run.trigger(after=model.WINDOW, expect=True)

    # Triggers one cycle short of a window apart: every second one is dropped
    run.phase(3, "single-cycle pulses 1,407 apart")
    for number in range(7):
        run.trigger(after=model.WINDOW - 1, expect=bool(number % 2))
    run.settle()
    run.check_samples()

    # Triggers one and twelve cycles after a window is due, while the last
    # one's samples drain: each is taken
    run.phase(4)
    run.mark_samples()
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.trigger(after=model.WINDOW + 1, expect=True)
    run.trigger(after=model.WINDOW + 12, expect=True)
    run.settle()
    run.check_samples()

    # fclk domain alone, minimum length, with clk stopped one edge before the
    # next window is due; a packet waits at the pin. The trigger at the first
    # clk edge after the restart comes exactly a window after the last one
    # and is taken; the packet follows once the flush is over. Its new poles
    # and seeds then run on the states that the window left, without clear.
    run.phase(5)
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.wait_edge_before(model.WINDOW)
    run.clocks(False, True)
    run.wait_ps(2000 + rng.randrange(2000))
    run.reset_pin(0)
    run.wait_fclk(RESET_MIN_CYCLES)
    update = (model.gain_packet(0, gains(rng)) + model.pole_packet(0, poles(rng)) + model.seed_packet(0, seeds(rng))
              + model.arm_packet(0, False))
    run.send(update)
    run.reset_pin(1)
    run.wait_ps(5000 + rng.randrange(2000))
    run.raise_trigger_pin()
    run.clocks(True, True)
    run.trigger(after=model.WINDOW, expect=True, waited=True)
    run.drain()
    run.first_take()
    run.settle()
    run.wait_clk(APPLY_MARGIN)
    run.apply(update)
    run.trigger(after=model.WINDOW, exact=False, expect=True)

    # clk domain alone, minimum length, fclk stopped, at a random cycle of a
    # window. A word is offered before fclk restarts, and a trigger comes at
    # the first clk edge after the release (ignored: the reset disarms).
    run.phase(6)
    run.wait_clk(100 + rng.randrange(model.WINDOW - 200))
    run.clocks(True, False)
    run.wait_ps(3000)
    run.reset_pin(0)
    run.wait_clk(RESET_MIN_CYCLES)
    reload = steer_packets(steering) + model.pole_packet(0, pole_list) + model.gain_packet(0, gain_list)
    reload += model.arm_packet(0, True)
    run.send(reload)
    run.present()
    run.reset_pin(1)
    run.model_reset()
    run.raise_trigger_pin()
    run.trigger(expect=False)
    run.wait_ps(5000)
    run.clocks(True, True)
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(reload)
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.trigger(after=model.WINDOW, expect=True)

    # Both domains, minimum length, at a random cycle of a window while a long
    # packet waits for its grant and fills the FIFO; the next configuration
    # waits at the pin, and a trigger comes at the first clk edge after the
    # release (ignored).
    run.phase(7)
    run.wait_clk(100 + rng.randrange(600))
    cut = steer_packets(manifold(rng, 21000.0), groups=(1,))
    no_sync(cut[1:])
    run.send(cut)
    run.wait_clk(100 + rng.randrange(500))
    run.reset_pin(0)
    fresh, _, _, _ = full_config(rng)
    run.send(fresh + model.arm_packet(0, True))
    run.wait_fclk(RESET_MIN_CYCLES)
    run.reset_pin(1)
    run.model_reset()
    run.raise_trigger_pin()
    run.trigger(expect=False)
    run.drain()
    run.first_take()
    run.wait_clk(APPLY_MARGIN)
    run.apply(cut[1:] + fresh + model.arm_packet(0, True))
    run.trigger(after=model.WINDOW, exact=False, expect=True)
    run.trigger(after=model.WINDOW, expect=True)

    # Runs of two high samples and one low, for four windows. The edge rule
    # takes the first sample of a run, each 1,410 cycles after the last one
    # taken (the first run to start at 1,408 or later). The level rule takes
    # the second sample of the run that straddles the end of each hold-off.
    if rule == model.RULE_EDGE:
        run.phase(8, "runs of two high samples and one low")
        run.settle()
        run.mark_samples()
        run.trigger(after=model.WINDOW, exact=False, length=2, expect=True)
        first = len(run.windows)
        spacing = 3 * ((model.WINDOW + 2) // 3)
        for _ in range(4 * spacing // 3):
            run.trigger(after=3, length=2)
        run.settle()
        run.check_samples()
        if len(run.windows) - first != 4:
            raise ValueError(f"stream: {len(run.windows) - first} windows from the runs, 4 expected")
    run.write()


RUNS = {
    "workload": run_workload,
    "dr1": run_dr1,
    "dr2": run_dr2,
    "dr3": run_dr3,
    "dr10": run_dr10,
    "saturation": run_saturation,
    "backpressure": run_backpressure,
    "triggers": run_triggers,
    "framing": run_framing,
    "resets": run_resets,
    "reset_phases": run_reset_phases,
    "stream": run_stream,
}


def main(argv):
    global OUT_DIR
    parser = argparse.ArgumentParser(description="Top-level testbench vectors from the reference model.")
    parser.add_argument("--rule", choices=model.RULES, default=model.RULE_DEFAULT,
                        help="trigger rule: edge (the default, release 1.2 on, tests/cases) "
                             "or level (releases 1.0 and 1.1)")
    parser.add_argument("--out", type=Path, default=None,
                        help="output folder; tests/cases when none is given (edge rule only)")
    parser.add_argument("runs", nargs="*", help="runs to write; all when none is named")
    args = parser.parse_args(argv)
    if args.out is None:
        if args.rule != model.RULE_DEFAULT:
            parser.error(f"tests/cases holds the {model.RULE_DEFAULT} rule's vectors: "
                         f"give --out for the {args.rule} rule")
        args.out = OUT_DIR
    unknown = sorted(set(args.runs) - set(RUNS))
    if unknown:
        parser.error(f"unknown runs {', '.join(unknown)}; the runs are {', '.join(RUNS)}")
    OUT_DIR = args.out
    OUT_DIR.mkdir(parents=True, exist_ok=True)
    for name in args.runs or RUNS:
        RUNS[name](args.rule)


if __name__ == "__main__":
    main(sys.argv[1:])
