"""Bit-exact cycle model of kamet-ddc as seen at its sample ports."""

NUM_BINS = 8
LATENCY = 14
QUIET_LIMIT = 1040
COEF_WORDS = 256

CONTROL = 0x0000
BIN_BASE = 0x0100
COEF_EVEN = 0x8000
COEF_ODD = 0x8100


def signed(value, bits):
    """Two's-complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    """Clip to the signed range of `bits` bits."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


class BinConfig:
    """Registers of one delay bin, as stored."""

    def __init__(self):
        self.enable = 0
        self.delay = 0
        self.increment = 0
        self.start = 0
        self.base = 0
        self.length = 0


class Config:
    """Register file and coefficient banks, written as the ring writes them."""

    def __init__(self, num_bins=NUM_BINS):
        self.num_bins = num_bins
        self.enable = 0
        self.scale = 0
        self.bins = [BinConfig() for _ in range(num_bins)]
        # None marks a word never written since power-up
        self.coef = [[None] * COEF_WORDS, [None] * COEF_WORDS]
        self.words_read = set()

    def write(self, address, data):
        """Apply one register or coefficient write; unmapped addresses are ignored."""
        if address == CONTROL:
            self.enable = data & 1
            self.scale = (data >> 4) & 0xF
        elif COEF_EVEN <= address < COEF_EVEN + COEF_WORDS:
            self.coef[0][address - COEF_EVEN] = data & ((1 << 128) - 1)
        elif COEF_ODD <= address < COEF_ODD + COEF_WORDS:
            self.coef[1][address - COEF_ODD] = data & ((1 << 128) - 1)
        elif BIN_BASE <= address < BIN_BASE + 16 * self.num_bins:
            settings = self.bins[(address - BIN_BASE) >> 4]
            field = address & 0xF
            if field == 0:
                settings.enable = data & 1
            elif field == 1:
                settings.delay = data & 0x3FF
            elif field == 2:
                settings.increment = data & 0xFFFFFFFF
            elif field == 3:
                settings.start = data & 0xFFFFFFFF
            elif field == 4:
                settings.base = data & 0xFF
                settings.length = (data >> 8) & 0xF

    def region_point(self, settings, point):
        """Point `point` of a bin's region as (I, Q)."""
        bank = point & 1
        index = point >> 1
        word = (settings.base + (index >> 2)) % COEF_WORDS
        lane = index & 3
        self.words_read.add((bank, word))
        data = self.coef[bank][word]
        if data is None:
            raise ValueError(f"coefficient word {word} of bank {bank} read before it was written")
        lane_bits = data >> (32 * lane)
        return signed(lane_bits, 16), signed(lane_bits >> 16, 16)

    def gain(self, b, phase):
        """Interpolated 14-bit gain of bin b at a phase, as (I, Q)."""
        settings = self.bins[b]
        mask = (1 << min(settings.length, 11)) - 1
        point = (phase >> 21) & mask
        neighbour = (point + 1) & mask
        fraction = (phase >> 13) & 0xFF
        first = self.region_point(settings, point)
        second = self.region_point(settings, neighbour)
        result = []
        for p0, p1 in zip(first, second):
            blend = p0 * 256 + (p1 - p0) * fraction
            result.append(saturate((blend + 512) >> 10, 14))
        return tuple(result)


class Output:
    """One output sample period: y[n] as the output register presents it."""

    def __init__(self, index, valid, user, value_i, value_q, known, sum_i, sum_q):
        self.index = index
        self.valid = valid
        self.user = user
        self.i = value_i
        self.q = value_q
        self.known = known
        self.sum_i = sum_i
        self.sum_q = sum_q


class Model:
    """Cycle model, stepped once per S edge; every second S edge is a Q edge.

    The model starts as the testbench starts a stream: idle after a long quiet period,
    history all zero, configuration complete, and the gain engine's phases unknown
    (None) until each bin's first restart. Sample n is captured at S edge n, and S edge 0
    is a Q edge.
    """

    def __init__(self, config):
        self.config = config
        nb = config.num_bins
        self.round = nb + 2
        self.edge = 0

        # port registers and quiet counter
        self.valid = False
        self.count = QUIET_LIMIT
        self.samples = []
        self.marks = []
        self.ran = []

        # gain engine
        self.slot = 0
        self.phase = [None] * nb
        self.restart = [False] * nb
        self.load_delay = 1
        self.pending_restart = None
        self.results = []
        self.gain = [None] * nb
        self.gain_log = [[] for _ in range(nb)]

        # MAC operands and outputs
        self.partial = {}
        self.computed = {}
        self.outputs = []

    def history(self, index):
        """Sample x[index]; samples before the stream are zero."""
        if index < 0:
            return (0, 0)
        return self.samples[index]

    def issue_slot(self):
        """One clk_q cycle of the gain engine: start the next slot of the round."""
        if self.pending_restart is not None and self.pending_restart[0] == self.edge:
            self.slot = 0
            self.load_delay = self.pending_restart[1]
            self.restart = [True] * self.config.num_bins
            self.pending_restart = None
        else:
            self.slot = (self.slot + 1) % self.round
        if self.slot < 2:
            return

        # bin slot
        b = self.slot - 2
        settings = self.config.bins[b]
        if self.restart[b]:
            self.phase[b] = settings.start
            self.restart[b] = False
        elif self.phase[b] is not None:
            self.phase[b] = (self.phase[b] + settings.increment) & 0xFFFFFFFF
        gain = None if self.phase[b] is None else self.config.gain(b, self.phase[b])

        # rounded gain is registered four Q edges after the slot starts
        self.results.append((self.edge + 8 + self.load_delay, b, gain))

    def load_gains(self):
        """Gain registers on clk_s take finished gains one or two S edges late.

        The delay belongs to the round that issued the slot, so slots still in flight
        when a mark restarts the round keep their bin's step of one phase per 2R outputs.
        """
        waiting = []
        for load_edge, b, gain in self.results:
            if load_edge == self.edge:
                self.gain[b] = gain
                self.gain_log[b].append((self.edge, gain))
            else:
                waiting.append((load_edge, b, gain))
        self.results = waiting

    def bin_products(self, n, parity):
        """Products of the even or odd bins for output n with the current gain registers."""
        total_i = 0
        total_q = 0
        known = True
        for b in range(parity, self.config.num_bins, 2):
            settings = self.config.bins[b]
            if not settings.enable:
                continue
            sample_i, sample_q = self.history(n - settings.delay)
            gain = self.gain[b]
            if gain is None:
                known = False
                continue
            gain_i, gain_q = gain
            total_i += sample_i * gain_i - sample_q * gain_q
            total_q += sample_i * gain_q + sample_q * gain_i
        return total_i, total_q, known

    def step(self, valid, user, value_i, value_q):
        """Advance one S edge with the port values captured at it."""
        t = self.edge

        # datapath gate for this edge, from the registers of the last one
        ran = not (self.count == QUIET_LIMIT and not self.valid)
        self.ran.append(ran)

        # gain engine
        if t % 2 == 0:
            self.issue_slot()

        # MAC: even operands at S edge n + 9, odd ones a core cycle later
        n = t - 9
        if n >= 0:
            self.partial[n] = self.bin_products(n, 0)
        self.load_gains()
        if n >= 0:
            even_i, even_q, even_known = self.partial.pop(n)
            odd_i, odd_q, odd_known = self.bin_products(n, 1)
            self.computed[n] = (even_i + odd_i, even_q + odd_q, even_known and odd_known)

        # port registers and quiet counter
        self.count = 0 if self.valid else min(self.count + 1, QUIET_LIMIT)
        self.valid = bool(valid) and bool(self.config.enable)
        mark = self.valid and bool(user)
        if self.valid:
            self.samples.append((signed(value_i, 12), signed(value_q, 12)))
        else:
            self.samples.append((0, 0))
        self.marks.append(mark)

        # frame mark restarts the round at the next Q edge
        if mark:
            restart_edge = t + 2 if t % 2 == 0 else t + 1
            delay = 2 if restart_edge == t + 1 else 1
            self.pending_restart = (restart_edge, delay)

        # adder tree: scale, round, saturate, output register at n + 14
        n = t - LATENCY
        if n >= 0:
            sum_i, sum_q, known = self.computed.pop(n)
            scale = self.config.scale
            rounding = (1 << (scale - 1)) if scale else 0
            value_i = saturate((sum_i + rounding) >> scale, 16)
            value_q = saturate((sum_q + rounding) >> scale, 16)
            self.outputs.append(Output(n, ran, self.marks[n], value_i, value_q, known, sum_i, sum_q))

        self.edge += 1


def run(config, stream):
    """Run a stream of (valid, user, I, Q) per S edge and return the model.

    The ports are driven invalid after the stream until every sample of it has reached
    the output register.
    """
    model = Model(config)
    for valid, user, value_i, value_q in stream:
        model.step(valid, user, value_i, value_q)
    for _ in range(LATENCY):
        model.step(0, 0, 0, 0)
    return model
