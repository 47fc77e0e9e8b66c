# =============================================================================
# csu_model.py : bit-exact reference model of the clutter synthesizer
# =============================================================================
import re
from dataclasses import dataclass
from pathlib import Path

# -----------------------------------------------------------------------------
# Package constants
# -----------------------------------------------------------------------------
PKG_PATH = Path(__file__).resolve().parent.parent / "rtl" / "csu_pkg.sv"


def read_package(path=PKG_PATH):
    """Return the literal localparams of csu_pkg as a dict of ints."""
    text = Path(path).read_text()
    values = {}
    pattern = re.compile(
        r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*"
        r"(?:\d+'[hH]([0-9a-fA-F_]+)|(\d+))\s*;")
    for match in pattern.finditer(text):
        name, hex_value, dec_value = match.groups()
        if hex_value is not None:
            values[name] = int(hex_value.replace("_", ""), 16)
        else:
            values[name] = int(dec_value)
    return values


PKG = read_package()
LANES = PKG["LANES"]
ANGLES = PKG["ANGLES"]
BINS = PKG["BINS"]
CHANNELS = PKG["CHANNELS"]
SLOTS = (ANGLES + LANES - 1) // LANES
WINDOW = BINS * SLOTS
TRIGGER_LATENCY = PKG["TRIGGER_LATENCY"]
TILE_LATENCY = PKG["TILE_LATENCY"]
SYNC = PKG["SYNC"]
OP_STEER = PKG["OP_STEER"]
OP_POLE = PKG["OP_POLE"]
OP_SEED = PKG["OP_SEED"]
OP_GAIN = PKG["OP_GAIN"]
OP_ARM = PKG["OP_ARM"]
SEED_BASE = PKG["SEED_BASE"]
NOISE_MEAN = PKG["NOISE_MEAN"]

MASK64 = (1 << 64) - 1
GAIN_ISSUES = 4                # cycles of the time-shared gain multiply per sample
STEER_WORDS = 1024
RANGE_GROUP = 16
FLAG_CLEAR = 1 << 0            # flags bit 16 of the header is bit 0 of the field
CONFIG_OPCODES = (OP_STEER, OP_POLE, OP_SEED, OP_GAIN, OP_ARM)

# Trigger rules (datasheet section 4.1): every high sample of trig in
# releases 1.0 and 1.1, rising edges only from release 1.2 on. The edge rule
# is the default; the level rule stays for the older releases.
RULE_LEVEL = "level"
RULE_EDGE = "edge"
RULES = (RULE_LEVEL, RULE_EDGE)
RULE_DEFAULT = RULE_EDGE


# -----------------------------------------------------------------------------
# Bit helpers
# -----------------------------------------------------------------------------
def signed(value, width):
    """Two's complement value of the low `width` bits."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    """Low `width` bits of a Python int."""
    return value & ((1 << width) - 1)


def pack_iq(i_value, q_value):
    """32-bit word with I at 31:16 and Q at 15:0."""
    return (unsigned(i_value, 16) << 16) | unsigned(q_value, 16)


def unpack_iq(word):
    """(I, Q) of a 32-bit word, I in the upper half."""
    return signed(word >> 16, 16), signed(word, 16)


def sat16(value):
    """Limit to -32768 to 32767."""
    return max(-32768, min(32767, value))


# -----------------------------------------------------------------------------
# Packets (datasheet section 3)
# -----------------------------------------------------------------------------
def header(opcode, param, flags, length):
    """Header word: sync, opcode, param, flags, length."""
    return ((SYNC << 48) | (unsigned(opcode, 8) << 40) | (unsigned(param, 16) << 24)
            | (unsigned(flags, 8) << 16) | unsigned(length, 16))


def steer_packet(start, words, odd_word=None):
    """STEER packet of 128-bit steering words from index `start`.

    `odd_word`, if given, is a trailing 64-bit word that the block discards.
    """
    payload = []
    for word in words:
        payload.append((word >> 64) & MASK64)
        payload.append(word & MASK64)
    if odd_word is not None:
        payload.append(odd_word & MASK64)
    return [header(OP_STEER, start, 0, len(payload))] + payload


def steer_word(coefficients):
    """128-bit steering word of four (I, Q) coefficients, channel 4g+j at 32j."""
    word = 0
    for j, (i_value, q_value) in enumerate(coefficients):
        word |= pack_iq(i_value, q_value) << (32 * j)
    return word


def steer_index(group, range_group, angle):
    """Steering index g*256 + r*32 + a."""
    return group * 256 + range_group * 32 + angle


def pole_word(c_i, c_q):
    """POLE payload word, c_I at 23:12, c_Q at 11:0."""
    return (unsigned(c_i, 12) << 12) | unsigned(c_q, 12)


def pole_packet(start, poles):
    """POLE packet of (c_I, c_Q) pairs from angle `start`."""
    payload = [pole_word(c_i, c_q) for c_i, c_q in poles]
    return [header(OP_POLE, start, 0, len(payload))] + payload


def seed_packet(start, seeds):
    """SEED packet of 64-bit seeds from lane `start`."""
    payload = [seed & MASK64 for seed in seeds]
    return [header(OP_SEED, start, 0, len(payload))] + payload


def gain_word(shift, g_i, g_q):
    """GAIN payload word: shift at 37:32, gain I at 31:16, gain Q at 15:0."""
    return (unsigned(shift, 6) << 32) | pack_iq(g_i, g_q)


def gain_packet(start, gains):
    """GAIN packet of (shift, g_I, g_Q) from channel `start`."""
    payload = [gain_word(*gain) for gain in gains]
    return [header(OP_GAIN, start, 0, len(payload))] + payload


def arm_packet(count, clear, payload=()):
    """ARM packet: pulse count (0 for no limit), clear-state flag."""
    payload = [word & MASK64 for word in payload]
    flags = FLAG_CLEAR if clear else 0
    return [header(OP_ARM, count, flags, len(payload))] + payload


# -----------------------------------------------------------------------------
# Slots (datasheet section 4.4)
# -----------------------------------------------------------------------------
def slot_angle(lane, slot):
    """Angle of a lane's slot, lanes interleaved; ANGLES or more is an empty slot."""
    return LANES * slot + lane


# -----------------------------------------------------------------------------
# Noise (datasheet section 4.3)
# -----------------------------------------------------------------------------
def default_seed(lane):
    """Default seed of a lane: SEED_BASE + lane."""
    return (SEED_BASE + lane) & MASK64


def xorshift64(state):
    """One xorshift64 step, shifts 13, 7, 17."""
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def noise(draw):
    """Noise w of one draw: four 12-bit fields summed, minus 8190."""
    total = 0
    for field in range(4):
        total += (draw >> (12 * field)) & 0xFFF
    return total - NOISE_MEAN


def noise_pair(state):
    """Two steps: returns (w_I, w_Q, new state)."""
    draw_i = xorshift64(state)
    draw_q = xorshift64(draw_i)
    return noise(draw_i), noise(draw_q), draw_q


# -----------------------------------------------------------------------------
# Patch update (datasheet section 4.4)
# -----------------------------------------------------------------------------
def round_q11(value):
    """floor((value + 1024) / 2048): round half up from Q1.11 products."""
    return (value + 1024) >> 11


def ar1_update(c_i, c_q, x_i, x_q, w_i, w_q):
    """x' = sat16(round(c*x / 2^11) + w) for I and Q."""
    re_part = c_i * x_i - c_q * x_q
    im_part = c_i * x_q + c_q * x_i
    return sat16(round_q11(re_part) + w_i), sat16(round_q11(im_part) + w_q)


# -----------------------------------------------------------------------------
# Channel sample (datasheet section 4.5)
# -----------------------------------------------------------------------------
def complex_product(a_i, a_q, x_i, x_q):
    """Exact complex product a*x."""
    return a_i * x_i - a_q * x_q, a_i * x_q + a_q * x_i


def accumulate(pairs):
    """Exact complex sum of (A, x) pairs, each a pair of (I, Q)."""
    sum_i = 0
    sum_q = 0
    for (a_i, a_q), (x_i, x_q) in pairs:
        p_i, p_q = complex_product(a_i, a_q, x_i, x_q)
        sum_i += p_i
        sum_q += p_q
    return sum_i, sum_q


def round_shift(value, shift):
    """sat16(floor((v + 2^(n-1)) / 2^n)), or sat16(v) for n = 0."""
    if shift == 0:
        return sat16(value)
    return sat16((value + (1 << (shift - 1))) >> shift)


def apply_gain(y_i, y_q, g_i, g_q, shift):
    """Gain, round half up at `shift` and saturate: returns (z_I, z_Q)."""
    v_i = y_i * g_i - y_q * g_q
    v_q = y_i * g_q + y_q * g_i
    return round_shift(v_i, shift), round_shift(v_q, shift)


def decode_gain(gain_data):
    """(shift, g_I, g_Q) of a 38-bit gain word."""
    return (gain_data >> 32) & 0x3F, signed(gain_data >> 16, 16), signed(gain_data, 16)


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------
@dataclass
class Sample:
    """One channel sample, shown in the cycle after edge `edge`."""
    edge: int
    channel: int
    i: int | None
    q: int | None

    def as_tuple(self):
        return (self.edge, self.channel, self.i, self.q)


class CsuModel:
    """Command parser, sequencer and datapath of csu_top at packet level.

    Cycle convention.  Edges of ``clk`` are numbered.  A trigger "at cycle t" is the
    one sampled by edge t.  A sample tuple ``(e, k, I, Q)`` means that channel k
    shows ``ch_valid`` high, with I and Q, in the cycle after edge e, where
    ``e = t + TRIGGER_LATENCY + SLOTS*b`` for bin b.

    Configuration timing.  The command FIFO and the clock crossing make the cycle
    at which a packet is granted unknowable here, so the caller states it: words
    given to ``CsuModel.push_words`` are parsed and applied at once, in order, at
    the point of the call.  Call it between triggers, at the point where the block
    applies the packet (after the last sample of any running window, see
    ``CsuModel.drain_edge``, and before the next trigger that is meant to see it).
    While a configuration packet is only partly pushed, triggers are ignored; a
    packet that has been sent to the block but not yet pushed to the model is
    declared with ``trigger(t, config_waiting=True)``.

    Undefined values.  State and steering memories are undefined after reset until
    written or cleared.  A sample that depends on an undefined word has I and Q set
    to None.

    Trigger rule.  ``rule`` is RULE_EDGE (the default, release 1.2 on: only a
    high sample after a low one is a trigger) or RULE_LEVEL (releases 1.0 and
    1.1: each high sample of ``trig`` is a trigger).  Edges at which the caller
    gives no sample, through ``trigger`` or ``hold``, sampled ``trig`` low, and
    so did every edge before a reset.
    """

    def __init__(self, rule=RULE_DEFAULT):
        if rule not in RULES:
            raise ValueError(f"unknown trigger rule {rule!r}")
        self.rule = rule
        self.reset()

    # -------------------------------------------------------------------------
    # Reset (datasheet section 2)
    # -------------------------------------------------------------------------
    def reset(self):
        """State after rst_n: tables zero, seeds default, memories undefined."""
        self.poles = [(0, 0)] * ANGLES
        self.gains = [(0, 0, 0)] * CHANNELS
        self.seeds = [default_seed(lane) for lane in range(LANES)]
        self.steer = [None] * STEER_WORDS
        self.state = [[None] * ANGLES for _ in range(BINS)]
        self.armed = False
        self.count = 0
        self.remaining = 0
        self.clear = False
        self.last_taken = None
        self.last_high = None
        self.samples = []
        self.windows = []
        self._parse_state = "header"
        self._opcode = 0
        self._left = 0
        self._index = 0
        self._high_word = None

    def flush_command(self):
        """A reset that only fclk saw: the parser returns to header position.

        The rest of the clk domain keeps its state, with whatever entries a cut
        packet had already written; the words of the cut packet that were not
        yet applied are lost.
        """
        self._parse_state = "header"
        self._left = 0
        self._high_word = None

    # -------------------------------------------------------------------------
    # Command parser (datasheet section 3)
    # -------------------------------------------------------------------------
    @property
    def config_busy(self):
        """True while a configuration packet is partly pushed."""
        return self._parse_state == "payload" and self._opcode in CONFIG_OPCODES

    def push_words(self, words):
        """Parse and apply command words in order, as if granted at once."""
        for word in words:
            self._push_word(word & MASK64)

    def _push_word(self, word):
        if self._parse_state == "header":
            self._parse_header(word)
        else:
            self._parse_payload(word)

    def _parse_header(self, word):
        if (word >> 48) != SYNC:
            return
        opcode = (word >> 40) & 0xFF
        param = (word >> 24) & 0xFFFF
        flags = (word >> 16) & 0xFF
        length = word & 0xFFFF
        self._opcode = opcode
        self._left = length
        self._index = param
        self._high_word = None
        if opcode in CONFIG_OPCODES:
            self.armed = False
        if opcode == OP_ARM:
            self.armed = True
            self.count = param
            self.remaining = param
            self.clear = bool(flags & FLAG_CLEAR)
        if length > 0:
            self._parse_state = "payload"

    def _parse_payload(self, word):
        opcode = self._opcode
        if opcode == OP_STEER:
            if self._high_word is None:
                self._high_word = word
            else:
                index = self._index % STEER_WORDS
                self.steer[index] = (self._high_word << 64) | word
                self._index += 1
                self._high_word = None
        elif opcode == OP_POLE:
            data = word & 0xFFFFFF
            self.poles[self._index % ANGLES] = (signed(data >> 12, 12), signed(data, 12))
            self._index += 1
        elif opcode == OP_SEED:
            lane = self._index & 0xFFFF
            if lane < LANES:
                self.seeds[lane] = word if word != 0 else default_seed(lane)
            self._index += 1
        elif opcode == OP_GAIN:
            self.gains[self._index % CHANNELS] = decode_gain(word & ((1 << 38) - 1))
            self._index += 1
        self._left -= 1
        if self._left == 0:
            self._parse_state = "header"
            self._high_word = None

    # -------------------------------------------------------------------------
    # Trigger acceptance (datasheet section 4.1)
    # -------------------------------------------------------------------------
    def drain_edge(self):
        """Edge of the last sample of the last window taken, or None."""
        if self.last_taken is None:
            return None
        return self.last_taken + TRIGGER_LATENCY + SLOTS * (BINS - 1)

    def rising(self, cycle):
        """Whether a high sample at edge `cycle` follows a low one."""
        return self.last_high is None or self.last_high != cycle - 1

    def accepts(self, cycle, config_waiting=False):
        """Whether a trigger sampled at edge `cycle` would be taken."""
        if self.rule == RULE_EDGE and not self.rising(cycle):
            return False
        if not self.armed or config_waiting or self.config_busy:
            return False
        if self.last_taken is not None and cycle - self.last_taken < WINDOW:
            return False
        return True

    def trigger(self, cycle, config_waiting=False):
        """trig sampled high at edge `cycle`: returns the window's samples, or []."""
        if self.last_taken is not None and cycle < self.last_taken:
            raise ValueError("triggers must be given in time order")
        if self.last_high is not None and cycle <= self.last_high:
            raise ValueError("samples of trig must be given in time order")
        taken = self.accepts(cycle, config_waiting)
        self.last_high = cycle
        if not taken:
            return []
        self.last_taken = cycle
        if self.count != 0:
            self.remaining -= 1
            if self.remaining == 0:
                self.armed = False
        clear = self.clear
        self.clear = False
        window = self._run_window(cycle, clear)
        self.windows.append((cycle, window))
        self.samples.extend(window)
        return window

    def hold(self, first, last, config_waiting=False):
        """trig sampled high at every edge from `first` to `last`: returns the windows taken.

        No packet is applied within the span, so once a sample is refused for
        the arm state or a waiting packet, every later one is too.  Under the
        edge rule only the first sample can be a rising edge.
        """
        windows = []
        cycle = first
        while cycle <= last:
            window = self.trigger(cycle, config_waiting)
            if window:
                windows.append(window)
            if self.rule == RULE_EDGE or not self.armed or config_waiting or self.config_busy:
                break
            cycle += 1
            if self.last_taken is not None:
                cycle = max(cycle, self.last_taken + WINDOW)
        if last >= first:
            self.last_high = last
        return windows

    # -------------------------------------------------------------------------
    # Window datapath (datasheet sections 4.3 to 4.5)
    # -------------------------------------------------------------------------
    def _update_patches(self, clear):
        for b in range(BINS):
            for s in range(SLOTS):
                for lane in range(LANES):
                    angle = slot_angle(lane, s)
                    # empty slot: no generator step, no state access
                    if angle >= ANGLES:
                        continue
                    w_i, w_q, self.seeds[lane] = noise_pair(self.seeds[lane])
                    previous = (0, 0) if clear else self.state[b][angle]
                    if previous is None:
                        continue
                    c_i, c_q = self.poles[angle]
                    self.state[b][angle] = ar1_update(c_i, c_q, previous[0], previous[1], w_i, w_q)

    def coefficient(self, channel, range_group, angle):
        """Steering coefficient (I, Q) of A[k, r, a], or None if unwritten."""
        word = self.steer[steer_index(channel // 4, range_group, angle)]
        if word is None:
            return None
        return unpack_iq(word >> (32 * (channel % 4)))

    def channel_sum(self, channel, b):
        """Exact 40-bit sum y of bin b for a channel, or None."""
        pairs = []
        for angle in range(ANGLES):
            coefficient = self.coefficient(channel, b // RANGE_GROUP, angle)
            patch = self.state[b][angle]
            if coefficient is None or patch is None:
                return None
            pairs.append((coefficient, patch))
        return accumulate(pairs)

    def _run_window(self, cycle, clear):
        self._update_patches(clear)
        window = []
        for b in range(BINS):
            edge = cycle + TRIGGER_LATENCY + SLOTS * b
            for channel in range(CHANNELS):
                total = self.channel_sum(channel, b)
                if total is None:
                    window.append(Sample(edge, channel, None, None))
                    continue
                shift, g_i, g_q = self.gains[channel]
                z_i, z_q = apply_gain(total[0], total[1], g_i, g_q, shift)
                window.append(Sample(edge, channel, z_i, z_q))
        return window


# -----------------------------------------------------------------------------
# Tile model (datasheet section 1.2)
# -----------------------------------------------------------------------------
@dataclass
class TileIn:
    """Inputs of csu_tile presented in one cycle."""
    rst_n: int = 1
    x_data: int = 0
    a_data: int = 0
    mac_valid: int = 0
    mac_first: int = 0
    mac_last: int = 0
    gain_we: int = 0
    gain_data: int = 0


@dataclass
class TileOut:
    """Outputs of csu_tile in one cycle; None before the first reset."""
    ch_valid: int | None
    ch_data: int | None


def lane_sum(x_data, a_data):
    """Exact sum over the lanes of a_L * x_L."""
    sum_i = 0
    sum_q = 0
    for lane in range(LANES):
        x_i, x_q = unpack_iq(x_data >> (32 * lane))
        a_i, a_q = unpack_iq(a_data >> (32 * lane))
        p_i, p_q = complex_product(a_i, a_q, x_i, x_q)
        sum_i += p_i
        sum_q += p_q
    return sum_i, sum_q


def tile_run(inputs):
    """Per-cycle outputs of csu_tile for a per-cycle list of TileIn.

    Cycle i's inputs are sampled by the edge that ends cycle i.  ch_valid is
    high in cycle c + TILE_LATENCY for mac_last in cycle c, and ch_data holds
    the last sample (zero after reset).  With rst_n low in cycle r, outputs are
    zero from cycle r + 1 and samples not yet shown are lost.  A gain write in
    cycle g applies to every bin whose mac_last is in cycle g or later.

    mac_first and mac_last count only with mac_valid high; a slot with
    mac_valid low adds nothing, whatever its strobes.

    Raises ValueError where the datasheet leaves the outcome open: a gain write
    after a bin's mac_last and before its ch_valid, or a bin that does not
    start with mac_first.
    """
    outputs = []
    out_valid = None
    out_data = None
    accumulator = None
    gain = None
    pending = {}
    last_strobe = None
    for cycle, slot in enumerate(inputs):
        outputs.append(TileOut(out_valid, out_data))

        if not slot.rst_n:
            out_valid = 0
            out_data = 0
            accumulator = None
            gain = (0, 0, 0)
            pending = {}
            last_strobe = None
            continue

        if slot.gain_we:
            for emit in pending:
                if emit - TILE_LATENCY < cycle <= emit:
                    raise ValueError(f"gain write in cycle {cycle} while the sample of cycle {emit} is in flight")
            gain = decode_gain(slot.gain_data & ((1 << 38) - 1))

        if slot.mac_valid:
            product = lane_sum(slot.x_data, slot.a_data)
            if slot.mac_first:
                accumulator = product
            elif accumulator is None:
                raise ValueError(f"bin without mac_first before cycle {cycle}")
            else:
                accumulator = (signed(accumulator[0] + product[0], 40), signed(accumulator[1] + product[1], 40))
        if slot.mac_valid and slot.mac_last:
            if last_strobe is not None and cycle - last_strobe < GAIN_ISSUES:
                raise ValueError(f"mac_last in cycles {last_strobe} and {cycle}, less than {GAIN_ISSUES} apart")
            last_strobe = cycle
            if gain is None:
                raise ValueError(f"sample in cycle {cycle} before the first reset")
            shift, g_i, g_q = gain
            z_i, z_q = apply_gain(accumulator[0], accumulator[1], g_i, g_q, shift)
            pending[cycle + TILE_LATENCY] = pack_iq(z_i, z_q)
            accumulator = None

        if out_valid is None:
            continue
        emit = cycle + 1
        if emit in pending:
            out_valid = 1
            out_data = pending.pop(emit)
        else:
            out_valid = 0
    return outputs
