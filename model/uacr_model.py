LANES = 4
PATHS = 8 * LANES
TAPS = 32
CHANNELS = 4
LINE = 2048
PERIOD = 264
FRAME_WORDS = LANES * 256

MASK32 = 0xFFFF_FFFF
ONE_SAMPLE = 0x0020_0000
RATE_ONE = 0x4000_0000
RATE_MIN = 0x3EB8_51EC
RATE_MAX = 0x4147_AE14
DELAY_MIN = 0x0020_0001
DELAY_MAX = 0xFFC0_0000
POINTER_RESET = 0xFFC0_0000

# phases of the period
STROBE = 7
WRITE_SLOT = 10

# register addresses
ID = 0x00
SCALE = 0x01
FRAME_LEN = 0x02
CHANNEL_MAP_LO = 0x03
CHANNEL_MAP_HI = 0x04
PATH_SEL = 0x08
PATH_DELAY = 0x09
PATH_RATE = 0x0A
PATH_STEP = 0x0B
PATH_COMMIT = 0x0C
STATUS = 0x10
UNDERRUN_COUNT = 0x11
DELAY_LIMIT = 0x12
RATE_LIMIT = 0x13
SET_COUNT = 0x14
FRAME_COUNT = 0x15

ID_VALUE = 0x5541_4352

# status bits
TX_UNDERRUN = 1 << 0
FRAME_SHORT = 1 << 1
FRAME_LONG = 1 << 2
FRAME_LATE = 1 << 3
COMMIT_PENDING = 1 << 8

# writable registers and their fields
FIELDS = {
    SCALE: 0x1F,
    FRAME_LEN: 0xFFFF,
    CHANNEL_MAP_LO: MASK32,
    CHANNEL_MAP_HI: MASK32,
    PATH_SEL: 0x1F,
    PATH_DELAY: MASK32,
    PATH_RATE: MASK32,
    PATH_STEP: MASK32,
}

RESET_VALUES = {
    SCALE: 15,
    FRAME_LEN: 480,
    CHANNEL_MAP_LO: 0xE4E4_E4E4,
    CHANNEL_MAP_HI: 0xE4E4_E4E4,
    PATH_SEL: 0,
    PATH_DELAY: 0x0040_0000,
    PATH_RATE: RATE_ONE,
    PATH_STEP: 0,
}


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    i, q = sample
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def pack_outputs(outputs):
    data = 0
    for channel, sample in enumerate(outputs):
        data |= pack_sample(sample) << (32 * channel)
    return data


def pack_frame_word(gain_i, gain_q, slope_i, slope_q):
    return ((gain_i & 0xFFFF) | ((gain_q & 0xFFFF) << 16)
            | ((slope_i & 0xFFFF) << 32) | ((slope_q & 0xFFFF) << 48))


def unpack_frame_word(word):
    return tuple(signed(word >> shift, 16) for shift in (0, 16, 32, 48))


def word_place(word_index):
    lane = word_index % LANES
    address = word_index // LANES
    return 8 * lane + address // TAPS, address % TAPS


def farrow(xm1, x0, x1, x2, mu):
    a3 = -xm1 + 3 * x0 - 3 * x1 + x2
    a2 = 3 * xm1 - 6 * x0 + 3 * x1
    a1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    a0 = 6 * x0
    b2 = a2 + ((mu * a3) >> 16)
    b1 = a1 + ((mu * b2) >> 16)
    b0 = a0 + ((mu * b1) >> 16)
    return sat16((b0 * 43691 + (1 << 17)) >> 18)


def farrow_weight_nonzero(offset, mu):
    # at mu = 0 only x(0) has weight; otherwise all four samples do
    return offset == 0 if mu == 0 else True


def interpolate_gain(gain, slope, index):
    return sat16(gain + ((slope * index) >> 8))


def combine(total, scale):
    rounding = 1 << (scale - 1) if scale else 0
    return sat16((total + rounding) >> scale)


class Load:
    def __init__(self, fields, path, delay, rate, step):
        self.fields = fields
        self.path = path
        self.delay = delay
        self.rate = rate
        self.step = step


class Core:
    def __init__(self):
        self.reset()

    def reset(self):
        self.regs = dict(RESET_VALUES)
        self.status = 0
        self.underrun_count = 0
        self.delay_limit = 0
        self.rate_limit = 0
        self.frame_count = 0
        self.period = 0

        self.pointer = [POINTER_RESET] * PATHS
        self.rate = [RATE_ONE] * PATHS
        self.step = [0] * PATHS
        self.armed = None
        self.waiting = None

        self.line = [(0, 0)] * LINE
        self.history = [[(0, 0)] * TAPS for _ in range(PATHS)]
        self.farrow_reads = [[None] * TAPS for _ in range(PATHS)]

        self.gains = [[[(0, 0, 0, 0)] * TAPS for _ in range(PATHS)] for _ in range(2)]
        self.active = 0
        self.index = 0
        self.idle_complete = False

        self.ambiguities = []
        self.sums = None

    # register access from the ring

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address in FIELDS:
            return self.regs[address]
        if address == STATUS:
            pending = COMMIT_PENDING if self.armed or self.waiting else 0
            return self.status | pending
        if address == UNDERRUN_COUNT:
            return self.underrun_count
        if address == DELAY_LIMIT:
            return self.delay_limit
        if address == RATE_LIMIT:
            return self.rate_limit
        if address == SET_COUNT:
            return self.period & MASK32
        if address == FRAME_COUNT:
            return self.frame_count
        return 0

    def write(self, address, value):
        value &= MASK32
        if address in FIELDS:
            self.regs[address] = value & FIELDS[address]
        elif address == PATH_COMMIT:
            if value & 7:
                load = Load(value & 7, self.regs[PATH_SEL], self.regs[PATH_DELAY],
                            self.regs[PATH_RATE], self.regs[PATH_STEP])
                # a commit met while one is pending is acknowledged only once
                # that one is applied, which is after phase 128
                if self.armed is None:
                    self.armed = load
                else:
                    assert self.waiting is None
                    self.waiting = load
        elif address == STATUS:
            self.status &= ~(value & 0xF)
        elif address == UNDERRUN_COUNT:
            self.underrun_count = 0
        elif address == DELAY_LIMIT:
            self.delay_limit &= ~value
        elif address == RATE_LIMIT:
            self.rate_limit &= ~value

    def access(self, write, address, value=0):
        if write:
            self.write(address, value)
            return 0
        return self.read(address)

    # one output set

    def write_slot(self, sample):
        if sample is None:
            sample = (0, 0)
            self.status |= TX_UNDERRUN
            self.underrun_count = min(self.underrun_count + 1, 0xFFFF)
        self.line[self.period % LINE] = sample

    def farrow_pass(self):
        for path in range(PATHS):
            pointer = self.pointer[path]
            base = pointer >> 21
            mu = (pointer >> 5) & 0xFFFF
            taps = [self.line[(base + offset) % LINE] for offset in (-1, 0, 1, 2)]
            result = tuple(farrow(*[tap[part] for tap in taps], mu) for part in (0, 1))
            self.history[path][self.period % TAPS] = result
            self.farrow_reads[path][self.period % TAPS] = (self.period, base, mu)

    def output_set(self, scale, channel_map):
        half = self.gains[self.active]
        sums = [[0, 0] for _ in range(CHANNELS)]
        for path in range(PATHS):
            channel = (channel_map >> (2 * path)) & 3
            for tap in range(TAPS):
                gain_i, gain_q, slope_i, slope_q = half[path][tap]
                g_i = interpolate_gain(gain_i, slope_i, self.index)
                g_q = interpolate_gain(gain_q, slope_q, self.index)
                h_i, h_q = self.history[path][(self.period - tap) % TAPS]
                sums[channel][0] += g_i * h_i - g_q * h_q
                sums[channel][1] += g_i * h_q + g_q * h_i
        for total in sums:
            assert all(-(1 << 42) <= part < (1 << 42) for part in total)
        self.sums = sums
        return [(combine(total[0], scale), combine(total[1], scale)) for total in sums]

    def contained_samples(self):
        """Sample numbers that have a non-zero weight in the set of this period."""
        half = self.gains[self.active]
        samples = set()
        for path in range(PATHS):
            for tap in range(TAPS):
                gain_i, gain_q, slope_i, slope_q = half[path][tap]
                g_i = interpolate_gain(gain_i, slope_i, self.index)
                g_q = interpolate_gain(gain_q, slope_q, self.index)
                reads = self.farrow_reads[path][(self.period - tap) % TAPS]
                if (g_i == 0 and g_q == 0) or reads is None or reads[0] != self.period - tap:
                    continue
                period, base, mu = reads
                for offset in (-1, 0, 1, 2):
                    number = period - (period - base - offset) % LINE
                    if number >= 0 and farrow_weight_nonzero(offset, mu):
                        samples.add(number)
        return samples

    def update_pass(self):
        newest = (self.period + 1) % LINE
        load = self.armed
        for path in range(PATHS):
            bit = 1 << path
            pointer, rate, step = self.pointer[path], self.rate[path], self.step[path]

            next_pointer = (pointer + (rate >> 9)) & MASK32
            distance = (newest - (next_pointer >> 21)) % LINE
            delay_held = distance in (0, 1, LINE - 1)
            if delay_held:
                next_pointer = (pointer + ONE_SAMPLE) & MASK32
                self.delay_limit |= bit

            next_rate = rate + signed(step, 32)
            rate_held = not RATE_MIN <= next_rate <= RATE_MAX
            next_rate = max(RATE_MIN, min(RATE_MAX, next_rate))
            if rate_held:
                self.rate_limit |= bit
            next_step = step

            if load is not None and load.path == path:
                if load.fields & 1:
                    if delay_held:
                        self.ambiguities.append((self.period, path, 'delay'))
                    delay = max(DELAY_MIN, min(DELAY_MAX, load.delay))
                    if delay != load.delay:
                        self.delay_limit |= bit
                    next_pointer = ((newest << 21) - delay) & MASK32
                if load.fields & 2:
                    if rate_held:
                        self.ambiguities.append((self.period, path, 'rate'))
                    next_rate = max(RATE_MIN, min(RATE_MAX, load.rate))
                    if next_rate != load.rate:
                        self.rate_limit |= bit
                if load.fields & 4:
                    next_step = load.step

            self.pointer[path], self.rate[path], self.step[path] = next_pointer, next_rate, next_step
        self.armed, self.waiting = self.waiting, None

    def load_frame(self, words):
        half = self.gains[1 - self.active]
        for word_index, word in enumerate(words):
            path, tap = word_place(word_index)
            half[path][tap] = unpack_frame_word(word)
        self.idle_complete = True

    def boundary(self):
        length = max(self.regs[FRAME_LEN], 1)
        if self.index < length - 1:
            self.index += 1
        elif self.idle_complete:
            self.active = 1 - self.active
            self.index = 0
            self.idle_complete = False
            self.frame_count = (self.frame_count + 1) & 0xFFFF
        else:
            self.status |= FRAME_LATE

    def run_period(self, sample, accesses=(), frame=None, loader_status=0, trace=False):
        """Advance through one period; accesses land between phases 20 and 120."""
        scale = self.regs[SCALE] & 0x1F
        channel_map = self.regs[CHANNEL_MAP_LO] | (self.regs[CHANNEL_MAP_HI] << 32)

        self.write_slot(sample)
        self.farrow_pass()
        outputs = self.output_set(scale, channel_map)
        contained = self.contained_samples() if trace else None

        results = [self.access(*access) for access in accesses]

        self.update_pass()
        if frame is not None:
            self.load_frame(frame)
        self.status |= loader_status
        self.boundary()
        self.period += 1
        return outputs, results, contained


class Writer:
    """Transmit handshake, one cycle at a time, counted from phase 0 of period 0."""

    def __init__(self, offers):
        self.offers = offers

    def run(self, periods):
        """Return the accepting edge of every offer and the sample of every write slot."""
        accepted = [None] * len(self.offers)
        written = [None] * periods
        sample_of = [None] * len(self.offers)
        held = None
        current = 0
        valid_from = None
        for cycle in range(periods * PERIOD):
            if current < len(self.offers) and valid_from is None:
                offer = self.offers[current][0]
                valid_from = max(offer, 0)
            valid = current < len(self.offers) and cycle >= valid_from
            ready = held is None

            slot = cycle % PERIOD == WRITE_SLOT
            if slot and held is not None:
                written[cycle // PERIOD] = self.offers[held][1]
                sample_of[held] = cycle // PERIOD
                held = None

            if valid and ready:
                accepted[current] = cycle + 1
                held = current
                current += 1
                valid_from = None
                if current < len(self.offers):
                    valid_from = max(self.offers[current][0], cycle + 1)
        return accepted, written, sample_of


# ring packets
PACKET_BYTES = 6
RESYNC_IDLES = 5


class RingNode:
    """Bytes that a ring node sends for the bytes that it takes from ring_in, in order and without
    the forwarding delay, and the headers that it decodes. Responses are not modelled.

    After its own ring reset the node starts unsynchronized: it decodes nothing and sends an idle
    byte for every byte until it has taken RESYNC_IDLES zero bytes in a row, and it forwards and
    decodes from the next byte on.
    """

    # five zero bytes in a row always end between packets. If none of them is an idle byte, they
    # are bytes 1 to 5 of one packet. Otherwise every byte after the first idle one is idle too,
    # because only a header (bit 7 set) starts a packet. Either way the next byte is an idle byte
    # or a header.

    def __init__(self, node, synced=False):
        self.node = node
        self.synced = synced
        self.idle_run = 0
        self.left = 0
        self.taking = False
        self.taken = 0
        self.headers = []

    def step(self, byte):
        self.taken += 1
        if not self.synced:
            self.idle_run = self.idle_run + 1 if byte == 0 else 0
            self.synced = self.idle_run == RESYNC_IDLES
            return 0
        if self.left:
            self.left -= 1
            return 0 if self.taking else byte
        if byte & 0x80:
            self.headers.append((self.taken - 1, byte))
            self.taking = not byte & 0x40 and (byte & 0x1F) == self.node
            self.left = PACKET_BYTES - 1
            return 0 if self.taking else byte
        return byte

    def run(self, stream):
        return [self.step(byte) for byte in stream]
