# ===========================================================================
# gfr_model.py
# Bit-exact reference model of the GFR chip
# ===========================================================================

TAPS = 8
TABLE_ENTRIES = 16
MAX_LINE = 2048

ECHO_HEADER = 4
PACKET_LENGTH = {0x2: 2, 0x3: 2, 0x4: 9}

TYPE_ECHO = 0x1
TYPE_REGISTER = 0x2
TYPE_TABLE = 0x3
TYPE_WEIGHT = 0x4
TYPE_OUTPUT = 0xA

REG_CLEAR = 0x00
REG_MONITOR_CONTROL = 0x01
REG_MONITOR_INTERVAL = 0x02
REG_TEMPERATURE_HIGH = 0x03
REG_TEMPERATURE_LOW = 0x04
REG_SUPPLY_HIGH = 0x05
REG_SUPPLY_LOW = 0x06

REGISTER_RESET = {
    REG_MONITOR_CONTROL:  0x0000,
    REG_MONITOR_INTERVAL: 0x0000,
    REG_TEMPERATURE_HIGH: 0x0FFF,
    REG_TEMPERATURE_LOW:  0x0000,
    REG_SUPPLY_HIGH:      0x0FFF,
    REG_SUPPLY_LOW:       0x0000,
}

CONVERSION_CYCLES = 40

# Words the receive path can hold ahead of a packet that the parser is
# holding (32-word FIFO plus input and synchronizer stages, rounded up).
FIFO_SLACK_WORDS = 40

# Sequencing cycles per conversion beyond the 40 of the monitor and the
# programmed interval. Not specified, so a generous bound is taken.
SEQUENCE_MARGIN = 64

# Conversions after a change that surely give two readings of each channel
# with the new settings when the channels alternate. The first of them may
# be the one that was running at the change.
ALARM_CONVERSIONS = 5


class ModelError(Exception):
    """The stream makes an output depend on undefined or unspecified state."""


# ---------------------------------------------------------------------------
# Word helpers
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat8(value):
    return max(-128, min(127, value))


def split_sample(data):
    return signed(data >> 8, 8), signed(data, 8)


def join_sample(i_value, q_value):
    return ((i_value & 0xFF) << 8) | (q_value & 0xFF)


def encode(sol, data):
    return (sol << 16) | (data & 0xFFFF)


# ---------------------------------------------------------------------------
# Packet builders
# ---------------------------------------------------------------------------

def echo_packet(phase, samples, first=0, count=0, block_start=False):
    length = len(samples)
    if not 1 <= length <= MAX_LINE:
        raise ValueError("echo line length %d" % length)
    words = [
        (1, (TYPE_ECHO << 12) | (int(block_start) << 11) | (phase & 0x1F)),
        (0, length - 1),
        (0, first & 0x7FF),
        (0, count & 0xFFF),
    ]
    words += [(0, sample & 0xFFFF) for sample in samples]
    return words


def register_packet(address, value):
    return [(1, (TYPE_REGISTER << 12) | (address & 0xFF)), (0, value & 0xFFFF)]


def table_packet(index, valid, mask):
    return [(1, (TYPE_TABLE << 12) | (index & 0xF)),
            (0, (int(valid) << 8) | (mask & 0xFF))]


def weight_packet(phase, pattern, weights):
    if len(weights) != TAPS:
        raise ValueError("weight set needs %d weights" % TAPS)
    address = set_address(phase, pattern)
    return [(1, (TYPE_WEIGHT << 12) | address)] + [(0, w & 0xFFFF) for w in weights]


def set_address(phase, pattern):
    return ((phase & 0x1F) << 4) | (pattern & 0xF)


# ---------------------------------------------------------------------------
# Line record
# ---------------------------------------------------------------------------

class Line:
    __slots__ = ("number", "length", "phase", "block_start", "block_index",
                 "first", "count", "cut", "samples")

    def __init__(self, number, header, samples, cut, previous):
        self.number = number
        self.block_start = bool(header[0] & 0x800)
        self.phase = header[0] & 0x1F
        self.length = (header[1] & 0x7FF) + 1
        self.first = header[2] & 0x7FF
        self.count = header[3] & 0xFFF
        self.cut = cut
        self.samples = [split_sample(data) for data in samples]
        if self.block_start or previous is None:
            self.block_index = 0
        else:
            self.block_index = previous.block_index + 1

    def blind(self, bin_index):
        if self.cut:
            return True
        if bin_index >= self.length:
            return True
        return self.first <= bin_index < self.first + self.count


def window_taps(lines, j):
    newest = lines[j]
    taps = []
    for k in range(TAPS):
        in_block = newest.block_index >= TAPS - 1 - k
        taps.append(lines[j - TAPS + 1 + k] if in_block else None)
    return taps


def tap_mask(taps, bin_index):
    mask = 0
    for k, line in enumerate(taps):
        if line is None or line.blind(bin_index):
            mask |= 1 << k
    return mask


# ---------------------------------------------------------------------------
# Monitor bounds
# ---------------------------------------------------------------------------

class MonitorBounds:
    """Readings and alarm that every legal timing of a stream allows.

    The stream fixes only a lower bound on the core cycles between two of
    its points, so the model keeps the set of values that each header word,
    the alarm and each channel's outside bit can take, and refuses a stream
    that leaves a header word open. The alarm is set by a reading outside
    its channel's limits when the channel's previous reading was outside too.
    """

    def __init__(self, temperature_code, supply_code):
        self.temperature_code = temperature_code & 0xFFF
        self.supply_code = supply_code & 0xFFF
        self.registers = dict(REGISTER_RESET)
        self.old_interval = 0
        self.mark = 0
        self.latest = {0}
        self.alarm = {False}
        self.outside = [{False}, {False}]
        self.running = set()
        self.clear_log = []

    def enabled(self):
        return bool(self.registers[REG_MONITOR_CONTROL] & 1)

    def alternate(self):
        return bool(self.registers[REG_MONITOR_CONTROL] & 2)

    def reading(self, channel):
        if channel:
            code = self.supply_code
            high = self.registers[REG_SUPPLY_HIGH] & 0xFFF
            low = self.registers[REG_SUPPLY_LOW] & 0xFFF
        else:
            code = self.temperature_code
            high = self.registers[REG_TEMPERATURE_HIGH] & 0xFFF
            low = self.registers[REG_TEMPERATURE_LOW] & 0xFFF
        word = (channel << 15) | 0x4000 | code
        return word, code > high or code < low

    def producible(self):
        if not self.enabled():
            return set()
        channels = (0, 1) if self.alternate() else (0,)
        return {self.reading(channel) for channel in channels}

    def settle_cycles(self, conversions=3):
        interval = max(self.old_interval, self.registers[REG_MONITOR_INTERVAL])
        return conversions * (CONVERSION_CYCLES + interval + SEQUENCE_MARGIN)

    def state_at(self, position):
        # position None stands for the end of a run, with unbounded time
        if position is None:
            settled = repeated = True
        else:
            elapsed = max(0, position - self.mark - FIFO_SLACK_WORDS)
            settled = elapsed >= self.settle_cycles()
            repeated = elapsed >= self.settle_cycles(ALARM_CONVERSIONS)
        new = self.producible()

        if settled and self.enabled():
            latest = {word for word, _ in new}
        elif settled:
            latest = self.latest | {word for word, _ in self.running}
        else:
            latest = self.latest | {word for word, _ in self.running | new}

        # Each channel's bit from the readings of the settings in force, the
        # reading of the conversion that was running at the mark, and the bit
        # before them
        outside = []
        may = must = False
        ending = set()
        ending_pulse = False
        for channel in (0, 1):
            fresh = {out for word, out in new if word >> 15 == channel}
            late = {out for word, out in self.running if word >> 15 == channel}
            before = self.outside[channel]

            if settled and fresh:
                outside.append(set(fresh))
            else:
                outside.append(before | late | fresh)

            second = True in late and True in before
            if True in fresh or second:
                may = True
            if fresh == {True} and (repeated or (settled and not self.alternate())
                                    or (settled and before == {True} and late <= {True})):
                must = True

            # A reading may also complete in the cycle of the change itself
            if True in fresh or (not settled and True in late):
                ending.add(channel)
            if True in fresh or (not settled and second):
                ending_pulse = True

        if self.alarm == {True} or must:
            alarm = {True}
        elif may:
            alarm = self.alarm | {True}
        else:
            alarm = set(self.alarm)
        return latest, alarm, outside, settled, ending, ending_pulse

    def change(self, position, address=None, value=0, clear=False):
        latest, alarm, outside, settled, ending, ending_pulse = self.state_at(position)
        running = self.producible()
        if not settled:
            running |= self.running
        if clear:
            self.clear_log.append((position, alarm))

            # A reading that completes in the cycle of the CLEAR keeps its own
            # bit, and the alarm if it is the second outside reading.
            alarm = {False, True} if ending_pulse else {False}
            outside = [{False, True} if channel in ending else {False} for channel in (0, 1)]
        self.latest = latest
        self.alarm = alarm
        self.outside = outside
        self.running = running
        self.mark = position
        self.old_interval = self.registers[REG_MONITOR_INTERVAL]
        if address is not None:
            self.registers[address] = value

    def header_word(self, position, line_number):
        latest = self.state_at(position)[0]
        readings = latest - {0}
        if len(readings) > 1:
            raise ModelError(
                "monitor word of output line %d depends on timing: %s"
                % (line_number, ", ".join("0x%04x" % w for w in sorted(latest))))
        return readings.pop() if readings else 0

    def final_alarm(self):
        alarm = self.state_at(None)[1]
        return alarm.pop() if len(alarm) == 1 else None


# ---------------------------------------------------------------------------
# Chip model
# ---------------------------------------------------------------------------

class Result:
    def __init__(self, model):
        self.tx = list(model.tx)
        self.link_error = model.link_error
        self.gap_miss = model.gap_miss
        self.monitor_alarm = model.monitor.final_alarm()
        self.alarm_at_clears = list(model.monitor.clear_log)
        self.lines = len(model.lines)
        self.errors = list(model.error_log)
        self.misses = model.miss_count
        self.pending = model.pending_description()
        self.patterns = dict(model.pattern_use)
        self.masks = dict(model.mask_use)
        self.saturated = model.saturation_count

    def tx_words(self):
        return [encode(sol, data) for sol, data in self.tx]


class GfrModel:
    """Receive words in, transmit words out, from one reset on."""

    def __init__(self, temperature_code=0, supply_code=0):
        self.lines = []
        self.tx = []
        self.table = [(False, 0)] * TABLE_ENTRIES
        self.weights = {}
        self.link_error = False
        self.gap_miss = False
        self.monitor = MonitorBounds(temperature_code, supply_code)
        self.state = "seek"
        self.packet = []
        self.position = 0
        self.error_log = []
        self.miss_count = 0
        self.saturation_count = 0
        self.pattern_use = {}
        self.mask_use = {}

    # Stream
    # -----------------------------------------------------------------------

    def run(self, words):
        for word in words:
            if isinstance(word, tuple):
                sol, data = word
            else:
                sol, data = (word >> 16) & 1, word & 0xFFFF
            self.receive(sol, data)
        return Result(self)

    def receive(self, sol, data):
        self.position += 1
        if sol:
            if self.state == "packet":
                self.end_early()
            self.start_packet(data)
            return

        if self.state == "seek" or self.state == "discard":
            return
        if self.state == "expect":
            self.error("surplus word 0x%04x" % data)
            return

        self.packet.append(data)
        if self.packet_complete():
            self.finish_packet()
            self.state = "expect"

    def start_packet(self, data):
        kind = data >> 12
        if kind in (TYPE_ECHO, TYPE_REGISTER, TYPE_TABLE, TYPE_WEIGHT):
            self.packet = [data]
            self.state = "packet"
        else:
            self.error("malformed type 0x%x" % kind)
            self.packet = []
            self.state = "discard"

    def packet_complete(self):
        kind = self.packet[0] >> 12
        if kind == TYPE_ECHO:
            if len(self.packet) < ECHO_HEADER:
                return False
            return len(self.packet) == ECHO_HEADER + (self.packet[1] & 0x7FF) + 1
        return len(self.packet) == PACKET_LENGTH[kind]

    def end_early(self):
        kind = self.packet[0] >> 12
        if kind == TYPE_ECHO and len(self.packet) >= ECHO_HEADER:
            self.error("echo line cut after its header")
            self.accept_line(cut=True)
        elif kind == TYPE_ECHO:
            self.error("echo header cut after %d words" % len(self.packet))
        else:
            self.error("packet type 0x%x cut after %d words" % (kind, len(self.packet)))
        self.packet = []

    def finish_packet(self):
        kind = self.packet[0] >> 12
        if kind == TYPE_ECHO:
            self.accept_line(cut=False)
        elif kind == TYPE_REGISTER:
            self.write_register(self.packet[0] & 0xFF, self.packet[1])
        elif kind == TYPE_TABLE:
            index = self.packet[0] & 0xF
            self.table[index] = (bool(self.packet[1] & 0x100), self.packet[1] & 0xFF)
        else:
            address = self.packet[0] & 0x1FF
            self.weights[address] = [signed(w, 16) for w in self.packet[1:]]

    def error(self, text):
        self.link_error = True
        self.error_log.append((self.position, text))

    def pending_description(self):
        if self.state != "packet":
            return None
        return "packet type 0x%x open after %d words" % (self.packet[0] >> 12, len(self.packet))

    # Registers
    # -----------------------------------------------------------------------

    def write_register(self, address, value):
        if address == REG_CLEAR:
            if value & 1:
                self.monitor.change(self.position, clear=True)
            if value & 2:
                self.link_error = False
            if value & 4:
                self.gap_miss = False
        elif address in REGISTER_RESET:
            self.monitor.change(self.position, address, value)

    # Lines and windows
    # -----------------------------------------------------------------------

    def accept_line(self, cut):
        header = self.packet[:ECHO_HEADER]
        if header[2] & 0xF800 or header[3] & 0xF000:
            raise ModelError("echo header bits outside the specified fields are set")
        previous = self.lines[-1] if self.lines else None
        line = Line(len(self.lines), header, self.packet[ECHO_HEADER:], cut, previous)
        self.lines.append(line)

        # A cut line ends with the word before the sol that cut it
        last_word = self.position - 1 if cut else self.position
        self.issue_window(line.number, last_word)

    def window_mask(self, j, bin_index):
        return tap_mask(window_taps(self.lines, j), bin_index)

    def match(self, mask):
        for index, (valid, entry_mask) in enumerate(self.table):
            if valid and entry_mask == mask:
                return index
        return None

    def issue_window(self, j, last_word):
        newest = self.lines[j]
        taps = window_taps(self.lines, j)

        # header
        word0 = (TYPE_OUTPUT << 12) | (int(newest.block_index == 0) << 11) | (newest.length - 1)
        word1 = (int(self.gap_miss) << 15) | (newest.phase << 10) | (newest.block_index & 0x3FF)
        word2 = self.monitor.header_word(last_word, j)
        self.tx.append((1, word0))
        self.tx.append((0, word1))
        self.tx.append((0, word2))

        # samples
        for b in range(newest.length):
            mask = 0
            values = []
            for k, line in enumerate(taps):
                if line is None or line.blind(b):
                    mask |= 1 << k
                    values.append((0, 0))
                else:
                    values.append(line.samples[b])

            pattern = self.match(mask)
            if pattern is None:
                self.gap_miss = True
                self.miss_count += 1
                self.tx.append((0, 0))
                continue

            address = set_address(newest.phase, pattern)
            if address not in self.weights:
                raise ModelError("window %d bin %d reads weight set 0x%03x, never written"
                                 % (j, b, address))
            self.pattern_use[pattern] = self.pattern_use.get(pattern, 0) + 1
            self.mask_use[mask] = self.mask_use.get(mask, 0) + 1
            weights = self.weights[address]
            sum_i = sum(v[0] * w for v, w in zip(values, weights))
            sum_q = sum(v[1] * w for v, w in zip(values, weights))
            out_i = (sum_i + 8192) >> 14
            out_q = (sum_q + 8192) >> 14
            if sat8(out_i) != out_i or sat8(out_q) != out_q:
                self.saturation_count += 1
            self.tx.append((0, join_sample(sat8(out_i), sat8(out_q))))


def run_stream(words, temperature_code=0, supply_code=0):
    return GfrModel(temperature_code, supply_code).run(words)
