from collections import deque

TAPS = 5
MATCH_LATENCY = 10
MIN_LEAD = 10
LOOKAHEAD = 16
SEQ_INTERVAL = 4
PENDING_DEPTH = 4

ENGINES = 2
PHASES = 16
DESCRIPTORS = 128
SHAPE_SAMPLES = 8192
SHAPE_WORDS = 2048
MAX_LENGTH = 8192
COUNT_MAX = 0xFFFF
ID_VALUE = 0x53415700

OKAY = 0
SLVERR = 2

ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
LATE_COUNT = 0x000C
COLLISION_COUNT = 0x0010
BAD_COUNT = 0x0014
TIMEBASE_LOAD = 0x0018
TIMEBASE = 0x001C
PARAMS = 0x0020
DESC_BASE = 0x1000
COEF_BASE = 0x2000
SHAPE_BASE = 0x8000

STATUS_LATE = 1 << 0
STATUS_COLLISION = 1 << 1
STATUS_BAD = 1 << 2
STATUS_UNDERRUN = 1 << 3
STATUS_ENGINE0 = 1 << 8
STATUS_ENGINE1 = 1 << 9
STATUS_QUEUE = 1 << 10


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-0x8000, min(0x7FFF, value))


def lead(start, timebase):
    return to_signed(start - timebase, 32)


def command_word(start, lane, index, gain, phase, use_default_gain=False):
    return ((start & 0xFFFFFFFF) << 32) | ((lane & 1) << 31) | ((index & 0x7F) << 24) \
        | ((gain & 0xFFFF) << 8) | ((phase & 0xF) << 4) | (int(bool(use_default_gain)) << 3)


def descriptor_word(address, length, default_gain):
    return ((default_gain & 0xFFFF) << 32) | ((length & 0x3FFF) << 13) | (address & 0x1FFF)


def desc_address(index, high=False):
    return DESC_BASE + 8 * index + (4 if high else 0)


def coef_address(phase, tap):
    return COEF_BASE + 4 * (8 * phase + tap)


def shape_address(word, high=False):
    return SHAPE_BASE + 8 * word + (4 if high else 0)


class Command:
    def __init__(self, word):
        self.word = word
        self.start = (word >> 32) & 0xFFFFFFFF
        self.lane = (word >> 31) & 1
        self.index = (word >> 24) & 0x7F
        self.gain = to_signed(word >> 8, 16)
        self.phase = (word >> 4) & 0xF
        self.use_default_gain = bool((word >> 3) & 1)


class Descriptor:
    def __init__(self, word):
        self.address = word & 0x1FFF
        self.length = (word >> 13) & 0x3FFF
        self.default_gain = to_signed(word >> 32, 16)

    @property
    def bad(self):
        return self.length == 0 or self.length > MAX_LENGTH


class Segment:
    def __init__(self, command, descriptor, start_cycle, engine, taps):
        self.command = command
        self.engine = engine
        self.dropped = False
        self.start_cycle = start_cycle
        self.first_slot = 2 * start_cycle + command.lane
        self.length = descriptor.length
        self.address = descriptor.address
        self.phase = command.phase
        if command.use_default_gain:
            self.gain = descriptor.default_gain
        else:
            self.gain = command.gain
        # n samples and TAPS-1 zero tail slots
        self.last_slot = self.first_slot + self.length + taps - 2


class QueuedCommand:
    def __init__(self, command, ready_cycle):
        self.command = command
        self.ready_cycle = ready_cycle


class Channel:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.shape = [None] * SHAPE_SAMPLES
        self.descriptors = [None] * DESCRIPTORS
        self.coefficients = [[None] * taps for _ in range(PHASES)]
        self.desc_staging = None
        self.shape_staging = None
        self.cycle = 0
        self.log = []
        self.trace = None
        self.reset_core()

    # resets

    def reset_core(self):
        self.enable = 0
        self.status = 0
        self.late_count = 0
        self.collision_count = 0
        self.bad_count = 0
        self.timebase_load = 0
        self.timebase = 0
        self.queue = deque()
        self.last_take = None
        self.engines = [[] for _ in range(ENGINES)]
        self.windows = [[0] * self.taps for _ in range(ENGINES)]
        self.slot_results = {}
        self.desc_staging = None
        self.shape_staging = None

    def reset_cmd(self):
        self.queue.clear()

    # error counting

    def count_late(self, number=1):
        if number:
            self.status |= STATUS_LATE
            self.late_count = min(COUNT_MAX, self.late_count + number)

    def count_collision(self):
        self.status |= STATUS_COLLISION
        self.collision_count = min(COUNT_MAX, self.collision_count + 1)

    def count_bad(self):
        self.status |= STATUS_BAD
        self.bad_count = min(COUNT_MAX, self.bad_count + 1)

    # register access

    def write(self, address, data, strobe=0xF):
        data &= 0xFFFFFFFF
        if strobe != 0xF:
            return SLVERR
        if address == CTRL:
            self.enable = data & 1
        elif address == STATUS:
            self.status &= ~(data & 0xF)
        elif address == LATE_COUNT:
            self.late_count = 0
        elif address == COLLISION_COUNT:
            self.collision_count = 0
        elif address == BAD_COUNT:
            self.bad_count = 0
        elif address == TIMEBASE_LOAD:
            self.timebase_load = data
        elif address in (ID, TIMEBASE, PARAMS):
            pass
        elif self.desc_index(address) is not None:
            index, high = self.desc_index(address)
            if high:
                if self.desc_staging is None:
                    raise ModelError('descriptor high half written with unknown staging')
                self.descriptors[index] = (data << 32) | self.desc_staging
            else:
                self.desc_staging = data
        elif self.coef_index(address) is not None:
            phase, tap = self.coef_index(address)
            self.coefficients[phase][tap] = to_signed(data, 16)
        elif self.shape_index(address) is not None:
            word, high = self.shape_index(address)
            if high:
                if self.shape_staging is None:
                    raise ModelError('shape high half written with unknown staging')
                value = (data << 32) | self.shape_staging
                for lane in range(4):
                    self.shape[4 * word + lane] = to_signed(value >> (16 * lane), 16)
            else:
                self.shape_staging = data
        else:
            return SLVERR
        return OKAY

    def read(self, address):
        if address == ID:
            return OKAY, ID_VALUE | self.taps
        if address == CTRL:
            return OKAY, self.enable
        if address == STATUS:
            return OKAY, self.status | self.activity_bits()
        if address == LATE_COUNT:
            return OKAY, self.late_count
        if address == COLLISION_COUNT:
            return OKAY, self.collision_count
        if address == BAD_COUNT:
            return OKAY, self.bad_count
        if address == TIMEBASE_LOAD:
            return OKAY, self.timebase_load
        if address == TIMEBASE:
            return OKAY, self.timebase
        if address == PARAMS:
            return OKAY, self.taps | (MATCH_LATENCY << 8) | (MIN_LEAD << 16) | (LOOKAHEAD << 24)
        if self.desc_index(address) is not None:
            index, high = self.desc_index(address)
            word = self.descriptors[index]
            if word is None:
                return OKAY, None
            return OKAY, (word >> (32 if high else 0)) & 0xFFFFFFFF
        if self.coef_index(address) is not None:
            phase, tap = self.coef_index(address)
            value = self.coefficients[phase][tap]
            if value is None:
                return OKAY, None
            return OKAY, value & 0xFFFF
        if self.shape_index(address) is not None:
            word, high = self.shape_index(address)
            lanes = self.shape[4 * word + (2 if high else 0):4 * word + (4 if high else 2)]
            if None in lanes:
                return OKAY, None
            return OKAY, (lanes[0] & 0xFFFF) | ((lanes[1] & 0xFFFF) << 16)
        return SLVERR, 0

    def desc_index(self, address):
        if DESC_BASE <= address < DESC_BASE + 8 * DESCRIPTORS and address % 4 == 0:
            return (address - DESC_BASE) >> 3, bool(address & 4)
        return None

    def coef_index(self, address):
        if COEF_BASE <= address < COEF_BASE + 32 * PHASES and address % 4 == 0:
            phase = (address - COEF_BASE) >> 5
            tap = ((address - COEF_BASE) >> 2) & 7
            if tap < self.taps:
                return phase, tap
        return None

    def shape_index(self, address):
        if SHAPE_BASE <= address < SHAPE_BASE + 8 * SHAPE_WORDS and address % 4 == 0:
            return (address - SHAPE_BASE) >> 3, bool(address & 4)
        return None

    def activity_bits(self):
        bits = 0
        for engine in range(ENGINES):
            if self.engine_active(engine):
                bits |= STATUS_ENGINE0 << engine
        if self.queue:
            bits |= STATUS_QUEUE
        return bits

    def engine_active(self, engine):
        drained_slot = 2 * (self.cycle - MATCH_LATENCY)
        return any(segment.last_slot >= drained_slot for segment in self.engines[engine])

    # port events

    def push_command(self, word, ready_cycle=None):
        if ready_cycle is None:
            ready_cycle = self.cycle
        self.queue.append(QueuedCommand(Command(word), ready_cycle))

    def load_timebase(self):
        # the timebase reads TIMEBASE_LOAD in the current cycle
        self.timebase = self.timebase_load
        dropped = 0
        for engine in range(ENGINES):
            # a segment whose start falls in the load cycle has not started
            for segment in self.engines[engine]:
                if segment.start_cycle >= self.cycle:
                    segment.dropped = True
                    dropped += 1
            self.engines[engine] = [s for s in self.engines[engine] if not s.dropped]
        self.count_late(dropped)
        self.log.append((self.cycle, 'load', self.timebase, dropped))

    # sequencer

    def examine_queue(self):
        if not self.queue:
            return
        if self.last_take is not None and self.cycle < self.last_take + SEQ_INTERVAL:
            return
        head = self.queue[0]
        if self.cycle < head.ready_cycle:
            return
        command = head.command
        lead_now = lead(command.start, self.timebase)
        if lead_now > LOOKAHEAD:
            return

        self.queue.popleft()
        self.last_take = self.cycle
        if lead_now < MIN_LEAD:
            self.count_late()
            self.log.append((self.cycle, 'late', command.start, lead_now))
            return

        word = self.descriptors[command.index]
        if word is None:
            raise ModelError('descriptor %d read before it was written' % command.index)
        descriptor = Descriptor(word)
        if descriptor.bad:
            self.count_bad()
            self.log.append((self.cycle, 'bad', command.start, lead_now))
            return

        start_cycle = self.cycle + lead_now
        first_slot = 2 * start_cycle + command.lane
        engine = self.choose_engine(first_slot)
        if engine is None:
            self.count_collision()
            self.log.append((self.cycle, 'collision', command.start, lead_now))
            return
        segment = Segment(command, descriptor, start_cycle, engine, self.taps)
        self.engines[engine].append(segment)
        self.log.append((self.cycle, 'take', command.start, lead_now, engine, segment))

    def last_booked_slot(self, engine):
        # a relative down-counter cannot tell two expired bookings apart
        expired = 2 * self.cycle - 1
        last = max([s.last_slot for s in self.engines[engine]], default=expired)
        return max(last, expired)

    def pending_count(self, engine):
        # the engine is chosen in the cycle after the pop
        return sum(1 for s in self.engines[engine] if s.start_cycle > self.cycle)

    def choose_engine(self, first_slot):
        free = []
        for engine in range(ENGINES):
            last = self.last_booked_slot(engine)
            if last < first_slot and self.pending_count(engine) < PENDING_DEPTH:
                free.append((last, engine))
        if not free:
            return None
        return min(free)[1]

    # datapath

    def sample(self, address):
        value = self.shape[address % SHAPE_SAMPLES]
        if value is None:
            raise ModelError('shape sample %d read before it was written' % (address % SHAPE_SAMPLES))
        return value

    def coefficient(self, phase, tap):
        value = self.coefficients[phase][tap]
        if value is None:
            raise ModelError('coefficient %d/%d used before it was written' % (phase, tap))
        return value

    def owner(self, engine, slot):
        for segment in self.engines[engine]:
            if segment.first_slot <= slot <= segment.last_slot:
                return segment
        return None

    def retire(self):
        drained_slot = 2 * (self.cycle - MATCH_LATENCY)
        for engine in range(ENGINES):
            self.engines[engine] = [s for s in self.engines[engine] if s.last_slot >= drained_slot]

    def engine_slot(self, engine, slot):
        segment = self.owner(engine, slot)
        x = 0
        if segment is not None:
            index = slot - segment.first_slot
            if index < segment.length:
                x = self.sample(segment.address + index)
        window = self.windows[engine]
        window.insert(0, x)
        window.pop()
        if segment is None:
            return 0, None

        acc = 0
        for tap in range(self.taps):
            acc += self.coefficient(segment.phase, tap) * window[tap]
        y = sat16((acc + (1 << 13)) >> 14)
        z = sat16((y * segment.gain + (1 << 14)) >> 15)
        return z, segment

    def step(self):
        self.retire()
        self.examine_queue()

        lanes = []
        owners = []
        for lane in range(2):
            slot = 2 * self.cycle + lane
            total = 0
            count = 0
            outputs = []
            for engine in range(ENGINES):
                z, segment = self.engine_slot(engine, slot)
                total += z
                count += segment is not None
                outputs.append((z, segment))
            lanes.append(sat16(total))
            owners.append(count)
            if self.trace is not None:
                self.trace[slot] = outputs
        self.slot_results[self.cycle] = (lanes, owners)

        lanes, owners = self.slot_results.pop(self.cycle - MATCH_LATENCY, ([0, 0], [0, 0]))
        if self.enable:
            port = (1, ((lanes[1] & 0xFFFF) << 16) | (lanes[0] & 0xFFFF), owners)
        else:
            port = (0, 0, owners)

        self.timebase = (self.timebase + 1) & 0xFFFFFFFF
        self.cycle += 1
        return port
