"""Flow counter and meter engine model

FcmModel takes requests in order of acceptance and returns each result word.
Engine times are counted as in the specification, and meter time, ages,
forwarding and configuration marks follow from them. ApbModel adds the APB
register block on top of it.
"""

from bisect import bisect_left
from dataclasses import dataclass

MASK64 = (1 << 64) - 1

GREEN = 0
YELLOW = 1
RED = 2
UNCOLORED = 3

FLOWS = 4096
METERS = 2048
SLICES = 8

RESULT_LATENCY = 16
SAMPLE_OFFSET = 8
WRITE_OFFSET = 12
FORWARD_DISTANCE = 5
SNAPSHOT_OFFSET = 7
MISROUTED_LIMIT = (1 << 32) - 1

TIME_SHIFT = 10
LAST_WIDTH = 22


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Request and result words

@dataclass
class Request:
    flow: int
    meter: int
    meter_en: int
    bytes: int
    color: int
    tag: int

    def pack(self):
        return (self.flow & 0xFFF
                | (self.meter & 0x7FF) << 12
                | (self.meter_en & 1) << 23
                | (self.bytes & 0xFFFF) << 24
                | (self.color & 3) << 40
                | (self.tag & 0x3FFFFF) << 42)

    @classmethod
    def unpack(cls, word):
        return cls(flow=field(word, 0, 12),
                   meter=field(word, 12, 11),
                   meter_en=field(word, 23, 1),
                   bytes=field(word, 24, 16),
                   color=field(word, 40, 2),
                   tag=field(word, 42, 22))


def pack_result(color, tag):
    return (color & 3) | (tag & 0x3FFFFF) << 2


def unpack_result(word):
    return field(word, 0, 2), field(word, 2, 22)


# Meter words

@dataclass
class MeterConfig:
    cir: int = 0
    pir: int = 0
    cbs: int = 0
    pbs: int = 0
    color_aware: int = 0
    reserved: int = 0

    def pack(self):
        return (self.cir & 0xFFFF
                | (self.pir & 0xFFFF) << 16
                | (self.cbs & 0x7FFF) << 32
                | (self.pbs & 0x7FFF) << 47
                | (self.color_aware & 1) << 62
                | (self.reserved & 1) << 63)

    @classmethod
    def unpack(cls, word):
        return cls(cir=field(word, 0, 16),
                   pir=field(word, 16, 16),
                   cbs=field(word, 32, 15),
                   pbs=field(word, 47, 15),
                   color_aware=field(word, 62, 1),
                   reserved=field(word, 63, 1))


@dataclass
class MeterState:
    tc: int = 0
    tp: int = 0
    last: int = 0

    def pack(self):
        return (self.tc & 0x1FFFFF
                | (self.tp & 0x1FFFFF) << 21
                | (self.last & 0x3FFFFF) << 42)

    @classmethod
    def unpack(cls, word):
        return cls(tc=field(word, 0, 21),
                   tp=field(word, 21, 21),
                   last=field(word, 42, 22))


# Snapshot record

@dataclass
class Record:
    bytes: int
    packets: int
    time: int
    flow: int
    pass_number: int

    def pack(self):
        return (self.bytes & MASK64
                | (self.packets & MASK64) << 64
                | (self.time & MASK64) << 128
                | (self.flow & 0xFFF) << 192
                | (self.pass_number & 0xFFFFFFFF) << 204)

    @classmethod
    def unpack(cls, word):
        if word >> 236:
            raise ValueError("record reserved bits [255:236] are not zero")
        return cls(bytes=field(word, 0, 64),
                   packets=field(word, 64, 64),
                   time=field(word, 128, 64),
                   flow=field(word, 192, 12),
                   pass_number=field(word, 204, 32))


# Meter decision

def decide(config, tc, tp, byte_count, color):
    """Return (color, tc, tp) after the two-rate three-color decision on refilled buckets."""
    if config.color_aware:
        effective = GREEN if color == UNCOLORED else color
    else:
        effective = GREEN

    if effective == RED or tp < byte_count:
        return RED, tc, tp
    if effective == YELLOW or tc < byte_count:
        return YELLOW, tc, tp - byte_count
    return GREEN, tc - byte_count, tp - byte_count


@dataclass
class MeterUpdate:
    base: str
    elapsed: int = 0
    committed_sum: int = 0
    peak_sum: int = 0


@dataclass
class Meter:
    config: MeterConfig
    state: MeterState
    age: int = 2
    age_reference: int = -1
    epoch: int = 0
    last_accept: int = None
    last_epoch: int = -1


class FcmModel:
    """Transaction-level model of fcm_engine after a core reset."""

    def __init__(self, time_shift=TIME_SHIFT, last_width=LAST_WIDTH):
        self.time_shift = time_shift
        self.last_width = last_width
        self.last_mask = (1 << last_width) - 1
        self.tick_period = 1 << (time_shift + last_width - 1)

        self.meters = [Meter(MeterConfig(), MeterState()) for _ in range(METERS)]
        self.config_history = [[(-1, 0)] for _ in range(METERS)]
        self.state_history = [[(-1, 0)] for _ in range(METERS)]

        self.counts = [[0, 0] for _ in range(FLOWS)]
        self.count_times = [[] for _ in range(FLOWS)]
        self.count_history = [[] for _ in range(FLOWS)]
        self.count_base = [(0, 0) for _ in range(FLOWS)]

        self.misrouted_times = []
        self.last_update = None
        self.last_time = None
        self.last_config_time = None

    # Time

    def meter_time(self, time):
        return (time >> self.time_shift) & self.last_mask

    def ticks(self, after, upto):
        """Count the age ticks in cycles t with after < t <= upto."""
        if upto <= after:
            return 0
        return upto // self.tick_period - after // self.tick_period

    def age(self, meter, time):
        record = self.meters[meter]
        return min(3, record.age + self.ticks(record.age_reference, time))

    # Configuration

    def write_config(self, meter, word, time=None):
        """Apply a configuration write in slice cycle time (None: before any request)."""
        if time is None:
            if self.last_time is not None:
                raise ValueError("untimed configuration write after traffic")
            time = -1
        elif self.last_time is not None and self.last_time + SAMPLE_OFFSET > time:
            raise ValueError("configuration write at %d must be given before requests "
                             "accepted after %d" % (time, time - SAMPLE_OFFSET))
        if self.last_config_time is not None and time < self.last_config_time:
            raise ValueError("configuration writes out of order")
        self.last_config_time = time

        record = self.meters[meter]
        record.config = MeterConfig.unpack(word)
        record.age = 2
        record.age_reference = time
        record.epoch += 1
        self.config_history[meter].append((time, word & MASK64))

    def read_config(self, meter, time=None):
        return self._committed(self.config_history[meter], time)

    def read_state(self, meter, time=None):
        return self._committed(self.state_history[meter], time)

    @staticmethod
    def _committed(history, time):
        if time is None:
            return history[-1][1]
        times = [entry[0] for entry in history]
        return history[bisect_left(times, time + 1) - 1][1]

    def misrouted_count(self, time=None):
        if time is None:
            count = len(self.misrouted_times)
        else:
            count = bisect_left(self.misrouted_times, time)
        return min(count, MISROUTED_LIMIT)

    # Counters

    def preload_counts(self, flow, byte_count, packet_count):
        if self.count_times[flow]:
            raise ValueError("counts can be preloaded only before traffic to the flow")
        self.counts[flow] = [byte_count & MASK64, packet_count & MASK64]
        self.count_base[flow] = (byte_count & MASK64, packet_count & MASK64)

    def snapshot(self, flow, time, pass_number=0):
        """Return the record of a lookup of flow in engine cycle time."""
        index = bisect_left(self.count_times[flow], time - SNAPSHOT_OFFSET)
        if index == 0:
            byte_count, packet_count = self.count_base[flow]
        else:
            byte_count, packet_count = self.count_history[flow][index - 1]
        return Record(byte_count, packet_count, time & MASK64, flow, pass_number)

    # Requests

    def request(self, time, word):
        """Accept request word in engine cycle time and return its result word."""
        if self.last_time is not None and time <= self.last_time:
            raise ValueError("request at %d is not after %d" % (time, self.last_time))
        if self.last_config_time is not None and time + SAMPLE_OFFSET <= self.last_config_time:
            raise ValueError("request at %d precedes a configuration write already applied" % time)
        self.last_time = time
        self.last_update = None
        request = Request.unpack(word)

        counts = self.counts[request.flow]
        counts[0] = (counts[0] + request.bytes) & MASK64
        counts[1] = (counts[1] + 1) & MASK64
        self.count_times[request.flow].append(time)
        self.count_history[request.flow].append((counts[0], counts[1]))

        if not request.meter_en:
            color = GREEN if request.color == UNCOLORED else request.color
        elif (request.meter & 7) != (request.flow & 7):
            color = RED
            self.misrouted_times.append(time)
        else:
            color = self._meter_update(request.meter, time, request.bytes, request.color)

        return pack_result(color, request.tag)

    def _meter_update(self, meter, time, byte_count, color):
        record = self.meters[meter]
        config = record.config
        sample_time = time + SAMPLE_OFFSET
        now = self.meter_time(sample_time)

        forwarded = (record.last_accept is not None
                     and time - record.last_accept <= FORWARD_DISTANCE
                     and record.last_epoch == record.epoch)
        if not forwarded and self.age(meter, sample_time) >= 2:
            tc = 64 * config.cbs
            tp = 64 * config.pbs
            self.last_update = MeterUpdate("full")
        else:
            elapsed = (now - record.state.last) & self.last_mask
            committed_sum = record.state.tc + config.cir * elapsed
            peak_sum = record.state.tp + config.pir * elapsed
            tc = min(64 * config.cbs, committed_sum)
            tp = min(64 * config.pbs, peak_sum)
            base = "forwarded" if forwarded else "stored"
            self.last_update = MeterUpdate(base, elapsed, committed_sum, peak_sum)

        result, tc, tp = decide(config, tc, tp, byte_count, color)

        record.state = MeterState(tc, tp, now)
        record.age = 0
        record.age_reference = sample_time
        record.last_accept = time
        record.last_epoch = record.epoch
        self.state_history[meter].append((time + WRITE_OFFSET, record.state.pack()))
        return result

    @staticmethod
    def result_time(time):
        return time + RESULT_LATENCY


# APB register block

APB_ID = 0x46434D31

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_INDEX = 0x00C
ADDRESS_DATA_LO = 0x010
ADDRESS_DATA_HI = 0x014
ADDRESS_COMMAND = 0x018

COMMAND_WRITE_CONFIG = 1
COMMAND_READ_CONFIG = 2
COMMAND_READ_STATE = 3
COMMAND_READ_MISROUTED = 4
COMMAND_READ_TIME = 5


class ApbModel:
    """APB registers and commands, with each command finished explicitly."""

    def __init__(self, engine):
        self.engine = engine
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.busy = 0
        self.retry = 0
        self.index = 0
        self.data_lo = 0
        self.data_hi = 0
        self.command = 0

    def write(self, address, data):
        """Return pslverr of a write transfer."""
        data &= 0xFFFFFFFF
        if address & 3 or address > ADDRESS_COMMAND:
            return 1
        if address in (ADDRESS_ID, ADDRESS_STATUS):
            return 1
        if address == ADDRESS_CTRL:
            self.ctrl = data & 1
            return 0
        if self.busy:
            return 1
        if address == ADDRESS_INDEX:
            self.index = data & 0x7FF
        elif address == ADDRESS_DATA_LO:
            self.data_lo = data
        elif address == ADDRESS_DATA_HI:
            self.data_hi = data
        else:
            code = data & 7
            if code < COMMAND_WRITE_CONFIG or code > COMMAND_READ_TIME:
                return 1
            self.command = code
            self.busy = 1
            self.retry = 0
        return 0

    def read(self, address):
        """Return (prdata, pslverr) of a read transfer."""
        if address & 3 or address > ADDRESS_COMMAND:
            return 0, 1
        values = {
            ADDRESS_ID: APB_ID,
            ADDRESS_CTRL: self.ctrl,
            ADDRESS_STATUS: self.busy | self.retry << 1,
            ADDRESS_INDEX: self.index,
            ADDRESS_DATA_LO: self.data_lo,
            ADDRESS_DATA_HI: self.data_hi,
            ADDRESS_COMMAND: 0,
        }
        return values[address], 0

    def finish(self, time, retry=False):
        """Carry out the pending command in core cycle time (its write or read slot)."""
        if not self.busy:
            raise ValueError("no command in progress")
        code = self.command
        word = None
        if code == COMMAND_WRITE_CONFIG:
            self.engine.write_config(self.index, self.data_hi << 32 | self.data_lo, time)
        elif retry and code in (COMMAND_READ_CONFIG, COMMAND_READ_STATE):
            self.retry = 1
        elif code == COMMAND_READ_CONFIG:
            word = self.engine.read_config(self.index, time)
        elif code == COMMAND_READ_STATE:
            word = self.engine.read_state(self.index, time)
        elif code == COMMAND_READ_MISROUTED:
            word = self.engine.misrouted_count(time)
        else:
            word = time & MASK64

        if word is not None:
            self.data_lo = word & 0xFFFFFFFF
            self.data_hi = word >> 32
        self.busy = 0
