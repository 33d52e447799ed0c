from collections import deque

K = 10                    # report to switch sample
SMIN = 16                 # closest accepted reports
P = 12                    # LMS update to taps in use
DECODE = 64
TRACEBACK = 60
DMAX = 1951
WRITEBACK_CYCLES = 4
PARTITIONS = 4


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unpack_taps(word):
    return [signed(word >> (8 * i), 8) for i in range(4)]


def pack_taps(taps):
    word = 0
    for i, tap in enumerate(taps):
        word |= (tap & 0xFF) << (8 * i)
    return word


def level(branch, i):
    return 2 * ((branch >> (3 - i)) & 1) - 1


LEVELS = [[level(j, i) for i in range(4)] for j in range(16)]


def expected_values(taps):
    # Kept exact: all taps at -128 with every level at -1 give +512, one
    # past the 10-bit range, and the error must then clip to -128.
    h0, h1, h2, h3 = taps
    return [h0 * a0 + h1 * a1 + h2 * a2 + h3 * a3 for a0, a1, a2, a3 in LEVELS]


def clip_error(value):
    return max(-128, min(127, value))


def branch_metric(error):
    magnitude = min(abs(error), 127)
    return (magnitude * magnitude) >> 6


METRIC = [branch_metric(clip_error(value)) for value in range(-1024, 1024)]


def modulo_greater(first, second):
    return signed(first - second, 12) > 0


def best_state(metrics):
    def pick(a, b):
        return b if modulo_greater(metrics[a], metrics[b]) else a

    low = pick(pick(0, 1), pick(2, 3))
    high = pick(pick(4, 5), pick(6, 7))
    return pick(low, high)


def accepted_reports(reports):
    """Split (cycle, bin) reports into accepted switches and a drop count."""
    switches = []
    drops = 0
    last = None
    for cycle, bin_number in sorted(reports):
        if last is None or cycle - last >= SMIN:
            switches.append((cycle + K, bin_number))
            last = cycle
        else:
            drops += 1
    return switches, drops


# CHANNEL

class Channel:

    def __init__(self, lms_enable=False, lms_step=0):
        self.lms_enable = lms_enable
        self.lms_step = lms_step
        self.accumulators = [0, 0, 0, 0]
        self.expected = expected_values(self.taps())
        self.start = None
        self.metrics = [0] * 8
        self.columns = []
        self.best = []
        self.decisions = []
        self.erased = []
        self.updates = deque()
        self.recent_dropouts = deque([False] * 4, maxlen=4)
        self.last_metrics = None

    def taps(self):
        return [value >> 8 for value in self.accumulators]

    def load(self, taps):
        self.accumulators = [256 * signed(value, 8) for value in taps]
        self.expected = expected_values(self.taps())

    def begin(self, sample):
        self.start = sample
        self.metrics = [0] * 8

    def land_update(self, sample, held):
        if not self.updates or self.updates[0][0] != sample - P:
            return
        source, increments = self.updates.popleft()
        if held(source):
            return
        before = self.taps()
        for i in range(4):
            total = self.accumulators[i] + increments[i]
            self.accumulators[i] = max(-32768, min(32767, total))
        if self.taps() != before:
            self.expected = expected_values(self.taps())

    def detect(self, sample, value, dropout):
        scaled = 4 * value + 1024
        metrics = [METRIC[scaled - e] for e in self.expected]
        self.last_metrics = metrics

        # add-compare-select
        column = 0
        updated = [0] * 8
        for state in range(8):
            base = 2 * (state & 3)
            cost0 = (self.metrics[base] + metrics[2 * state]) & 0xFFF
            cost1 = (self.metrics[base + 1] + metrics[2 * state + 1]) & 0xFFF
            if modulo_greater(cost0, cost1):
                column |= 1 << state
                updated[state] = cost1
            else:
                updated[state] = cost0
        self.metrics = updated
        self.columns.append(column)
        self.erased.append(bool(dropout))
        best = best_state(updated)
        self.best.append(best)

        # tentative branch for LMS
        self.recent_dropouts.append(bool(dropout))
        if self.lms_enable and not any(self.recent_dropouts):
            branch = 2 * best + ((column >> best) & 1)
            error = clip_error(4 * value - self.expected[branch])
            increments = [(256 * a * error) >> self.lms_step for a in LEVELS[branch]]
            self.updates.append((sample, increments))

        # traceback at the end of each pass
        age = sample - self.start - (DECODE + TRACEBACK - 1)
        if age >= 0 and age % DECODE == 0:
            self.trace(sample)

    def trace(self, sample):
        first = sample - (DECODE + TRACEBACK - 1)
        state = self.best[sample - self.start]
        bits = [0] * DECODE
        for n in range(sample, first - 1, -1):
            if n < first + DECODE:
                bits[n - first] = state >> 2
            column = self.columns[n - self.start]
            state = 2 * (state & 3) + ((column >> state) & 1)
        self.decisions.extend(bits)

    def word(self, index):
        data = 0
        flags = 0
        for i in range(32):
            position = 32 * index + i
            data |= self.decisions[position] << i
            if self.erased[position]:
                flags |= 1 << (i // 8)
        return data, flags


# PARTITION

class Partition:

    def __init__(self, table, channels=4, lms_enable=False, lms_step=0):
        self.table = list(table) + [0] * (256 - len(table))
        self.channels = [Channel(lms_enable, lms_step) for _ in range(channels)]
        self.last_report = None
        self.pending = {}
        self.switch_samples = set()
        self.drops = 0
        self.start = None
        self.live_bin = None
        self.writeback = None
        self.sample = 0

    def held(self, source):
        return any(s in self.switch_samples for s in range(source - 3, source + P + 1))

    def report(self, cycle, bin_number):
        if self.last_report is not None and cycle - self.last_report < SMIN:
            self.drops += 1
            return False
        self.last_report = cycle
        self.pending[cycle + K] = bin_number
        self.switch_samples.add(cycle + K)
        if self.start is None:
            self.start = cycle + K
        return True

    def flush_writeback(self, sample):
        if self.writeback and sample > self.writeback[2]:
            bin_number, words, _ = self.writeback
            for channel, word in enumerate(words):
                self.table[4 * bin_number + channel] = word
            self.writeback = None

    def newest_taps(self, bin_number, channel):
        if self.live_bin == bin_number:
            return self.channels[channel].taps()
        if self.writeback and self.writeback[0] == bin_number:
            return unpack_taps(self.writeback[1][channel])
        return unpack_taps(self.table[4 * bin_number + channel])

    def switch(self, sample, bin_number):
        loaded = [self.newest_taps(bin_number, c) for c in range(len(self.channels))]
        if self.live_bin is not None:
            words = [pack_taps(channel.taps()) for channel in self.channels]
            self.writeback = (self.live_bin, words, sample + WRITEBACK_CYCLES)
        for channel, taps in zip(self.channels, loaded):
            channel.load(taps)
        self.live_bin = bin_number

    def step(self, samples, dropouts, report=None):
        sample = self.sample
        self.sample += 1
        if report is not None:
            self.report(sample, report)
        self.flush_writeback(sample)
        if sample in self.pending:
            self.switch(sample, self.pending.pop(sample))
            if sample == self.start:
                for channel in self.channels:
                    channel.begin(sample)
        if self.start is None or sample < self.start:
            return
        for c, channel in enumerate(self.channels):
            channel.land_update(sample, self.held)
            channel.detect(sample, samples[c], dropouts[c])

    def read_table(self, address):
        bin_number = address >> 2
        channel = address & 3
        if channel < len(self.channels):
            if self.live_bin == bin_number:
                return pack_taps(self.channels[channel].taps())
            if self.writeback and self.writeback[0] == bin_number:
                return self.writeback[1][channel]
        return self.table[address]

    def write_table(self, address, word):
        bin_number = address >> 2
        channel = address & 3
        self.table[address] = word
        if channel >= len(self.channels):
            return
        if self.live_bin == bin_number:
            self.channels[channel].load(unpack_taps(word))
        elif self.writeback and self.writeback[0] == bin_number:
            words = list(self.writeback[1])
            words[channel] = word
            self.writeback = (bin_number, words, self.writeback[2])

    def blocks(self, lines):
        if self.start is None:
            return 0
        return max(0, (lines - self.start - DECODE) // DECODE + 1)

    def link_words(self, lines):
        words = []
        for block in range(self.blocks(lines)):
            for index in (2 * block, 2 * block + 1):
                for c, channel in enumerate(self.channels):
                    data, flags = channel.word(index)
                    words.append((data, flags, c))
        return words


def run_partition(partition, stimulus, tail):
    """Run (samples, dropouts, report) lines, then tail cycles of dropout."""
    count = len(partition.channels)
    for samples, dropouts, report in stimulus:
        partition.step(samples, dropouts, report)
    for _ in range(tail):
        partition.step([0] * count, [1] * count)
    partition.flush_writeback(partition.sample + WRITEBACK_CYCLES + 1)
    return partition


# TOP

class Top:

    def __init__(self, tables, channels=4, lms_enable=False, lms_step=0, delays=None):
        self.channels = channels
        self.tracks = PARTITIONS * channels
        self.partitions = [
            Partition(tables[256 * p:256 * p + 256], channels, lms_enable, lms_step)
            for p in range(PARTITIONS)
        ]
        delays = delays or [0] * self.tracks
        self.delays = [min(value & 0x7FF, DMAX) for value in delays]

    def track(self, number):
        return self.partitions[number % PARTITIONS].channels[number // PARTITIONS]

    @property
    def start(self):
        return self.partitions[0].start

    @property
    def drops(self):
        return self.partitions[0].drops

    def step(self, samples, dropouts, report=None):
        for p, partition in enumerate(self.partitions):
            tracks = range(p, self.tracks, PARTITIONS)
            partition.step([samples[t] for t in tracks], [dropouts[t] for t in tracks], report)

    def run(self, stimulus, tail):
        for samples, dropouts, report in stimulus:
            self.step(samples, dropouts, report)
        for _ in range(tail):
            self.step([0] * self.tracks, [1] * self.tracks)
        for partition in self.partitions:
            partition.flush_writeback(partition.sample + WRITEBACK_CYCLES + 1)
        return self

    def slots(self, lines):
        return 2 * self.partitions[0].blocks(lines)

    def slot_word(self, track, slot):
        channel = self.track(track)
        first = 32 * slot - self.delays[track]
        data = 0
        flags = 0
        for i in range(32):
            position = first + i
            if position < 0:
                flags |= 1 << (i // 8)
                continue
            data |= channel.decisions[position] << i
            byte = position - position % 8
            if any(channel.erased[byte:byte + 8]):
                flags |= 1 << (i // 8)
        return data, flags

    def output_words(self, lines):
        words = []
        for slot in range(self.slots(lines)):
            for track in range(self.tracks):
                data, flags = self.slot_word(track, slot)
                words.append((data, flags, track))
        return words

    def read_table(self, address):
        return self.partitions[address >> 8].read_table(address & 0xFF)
