import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prml_model as model

CORRUPT = "--selftest-fail" in sys.argv[1:]


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# STIMULUS

def sample_from(taps, bits, n, rng=None, noise=0):
    """Sample n for quarter-step taps, with bits[n] the NRZ bit of sample n."""
    total = sum(taps[i] * (2 * bits[n - i] - 1) for i in range(4))
    if rng and noise:
        total += rng.randint(-noise, noise)
    return max(-32, min(31, (total + 2) >> 2))


def make_table(rng, channels=4):
    table = [0] * 256
    for address in range(256):
        if (address & 3) < channels:
            gain = rng.randint(22, 26)
            taps = [gain + rng.randint(-2, 2), 2 * gain + rng.randint(-2, 2), gain + rng.randint(-2, 2), rng.randint(-3, 3)]
            table[address] = model.pack_taps(taps)
    return table


def schedule(lines, reports):
    switches, _ = model.accepted_reports(reports)
    changes = dict(switches)
    current = reports[0][1]
    bins = []
    for n in range(lines):
        current = changes.get(n, current)
        bins.append(current)
    return bins


def partition_run(rng, table, lines, reports, channels=4, lms_enable=False, lms_step=0, noise=0, dropouts=None, offsets=None):
    """Run a partition on samples drawn from the table taps of the bin in use."""
    bins = schedule(lines, reports)
    bits = [[rng.getrandbits(1) for _ in range(lines)] for _ in range(channels)]
    flags = dropouts or [[0] * lines for _ in range(channels)]
    at_cycle = dict(reports)
    partition = model.Partition(table, channels, lms_enable, lms_step)
    trace = []
    for n in range(lines):
        samples = []
        for c in range(channels):
            taps = model.unpack_taps(table[4 * bins[n] + c])
            if offsets:
                taps = [t + o for t, o in zip(taps, offsets)]
            samples.append(sample_from(taps, bits[c], n, rng, noise) if n >= 3 else 0)
        partition.step(samples, [flags[c][n] for c in range(channels)], at_cycle.get(n))
        trace.append([list(channel.accumulators) for channel in partition.channels])
    for _ in range(400):
        partition.step([0] * channels, [1] * channels)
    return partition, bits, flags, trace


# CHECKS

def check_arithmetic():
    expect(model.branch_metric(0) == 0, "metric of zero error")
    expect(model.branch_metric(-128) == 252, "metric of -128")
    expect(model.branch_metric(127) == 252, "metric of 127")
    expect(model.branch_metric(8) == 1, "metric of 8")
    expect(model.branch_metric(7) == 0, "metric of 7")
    expect(model.expected_values([1, 2, 3, 4])[15] == 10, "all levels positive")
    expect(model.expected_values([1, 2, 3, 4])[0] == -10, "all levels negative")
    expect(model.expected_values([1, 2, 3, 4])[8] == -8, "branch 8 is b(n) alone")
    expect(model.expected_values([-128] * 4)[0] == 512, "expected value kept exact at +512")
    expect(model.METRIC[1024 + 4 * -32 - 512] == 252, "error below -128 clips")
    word = 0x80FF7F01
    expect(model.unpack_taps(word) == [1, 127, -1, -128], "tap unpacking")
    expect(model.pack_taps([1, 127, -1, -128]) == word, "tap packing")
    expect(model.best_state([5] * 8) == 0, "tie keeps the first state")
    expect(model.best_state([9, 9, 9, 9, 9, 9, 9, 8]) == 7, "smaller metric wins")
    expect(model.best_state([4095, 2, 3, 3, 3, 3, 3, 3]) == 0, "modulo compare across the wrap")

    # LMS update from a forced branch
    channel = model.Channel(True, 10)
    channel.load([24, 48, 24, 0])
    channel.begin(0)
    channel.detect(0, 31, 0)
    source, increments = channel.updates[-1]
    best = channel.best[0]
    branch = 2 * best + ((channel.columns[0] >> best) & 1)
    error = max(-128, min(127, 124 - channel.expected[branch]))
    wanted = [(256 * (2 * ((branch >> (3 - i)) & 1) - 1) * error) >> 10 for i in range(4)]
    expect(source == 0 and increments == wanted, "LMS increments from the tentative branch")

    # increment of 32768 at step 0 must clamp, not wrap
    channel = model.Channel(True, 0)
    channel.load([10, 0, 0, 0])
    channel.updates.append((0, [32768, -32768, 0, 0]))
    channel.land_update(model.P, lambda source: False)
    expect(channel.accumulators[:2] == [32767, -32768], "accumulators clamp")


def check_noiseless():
    for channels in (4, 3):
        rng = random.Random(100 + channels)
        table = make_table(rng, channels)
        reports = [(2, 7), (300, 9), (520, 9), (800, 30), (1100, 7), (1400, 63), (1407, 1)]
        lines = 1900
        partition, bits, _, _ = partition_run(rng, table, lines, reports, channels)
        start = partition.start
        expect(start == 12, "S0 is the first report plus K")
        decoded = 64 * partition.blocks(lines)
        expect(decoded >= 1800, "blocks decoded")
        for c, channel in enumerate(partition.channels):
            written = bits[c][start:start + decoded]
            if CORRUPT and c == 0:
                written = list(written)
                written[100] ^= 1
            mismatch = [i for i in range(decoded) if channel.decisions[i] != written[i]]
            expect(not mismatch, "channels={} channel {}: {} decisions differ from written bits, first at S0+{}".format(
                channels, c, len(mismatch), mismatch[:1]))


def check_spread():
    rng = random.Random(200)
    tap_sets = [[24, 48, 24, 0], [127, -128, 127, -128], [-128, -128, -128, -128], [3, -2, 1, 0]]
    worst = 0
    for taps in tap_sets:
        channel = model.Channel()
        channel.load(taps)
        channel.begin(0)
        exact = [0] * 8
        for n in range(4000):
            value = rng.randint(-32, 31) if rng.random() < 0.3 else rng.choice((-32, 31, 0))
            channel.detect(n, value, 0)
            metrics = channel.last_metrics
            column = 0
            updated = [0] * 8
            for state in range(8):
                base = 2 * (state & 3)
                cost0 = exact[base] + metrics[2 * state]
                cost1 = exact[base + 1] + metrics[2 * state + 1]
                expect(abs(cost0 - cost1) <= 756 + 252, "candidate difference {}".format(cost0 - cost1))
                if cost0 > cost1:
                    column |= 1 << state
                updated[state] = min(cost0, cost1)
            exact = updated
            spread = max(exact) - min(exact)
            worst = max(worst, spread)
            expect(spread <= 756, "spread {} over 756 at sample {}".format(spread, n))
            expect(column == channel.columns[n], "modulo decisions differ from exact ones at sample {}".format(n))
            expect(channel.metrics == [m % 4096 for m in exact], "modulo metrics drifted at sample {}".format(n))
            best = min(range(8), key=lambda s: (exact[s], s))
            expect(best == channel.best[n], "best state differs at sample {}".format(n))
    expect(worst > 252, "stimulus never stressed the spread")


def check_smin():
    rng = random.Random(300)
    table = make_table(rng)
    reports = [(2, 5), (17, 6), (18, 7), (30, 8), (34, 9), (100, 10), (115, 11), (116, 12)]
    partition, _, _, _ = partition_run(rng, table, 400, reports)
    expect(partition.drops == 3, "drops {} instead of 3".format(partition.drops))
    expect(sorted(partition.switch_samples) == [12, 28, 44, 110, 126], "switch samples {}".format(sorted(partition.switch_samples)))
    switches, drops = model.accepted_reports(reports)
    expect(drops == 3 and [s for s, _ in switches] == [12, 28, 44, 110, 126], "report filter disagrees with the partition")
    expect(partition.live_bin == 12, "live bin after the last report")


def check_live_bin():
    rng = random.Random(400)
    table = make_table(rng)
    reports = [(2, 20), (700, 20), (1400, 21)]
    partition, _, _, trace = partition_run(rng, table, 1500, reports, lms_enable=True, lms_step=4, noise=6, offsets=[-3, 3, -2, 2])
    switch = 710
    for c in range(4):
        before = trace[switch - 1][c]
        after = trace[switch][c]
        expect(after == [256 * (a >> 8) for a in before], "channel {}: live-bin switch did not keep the adapted taps".format(c))
        adapted = [a >> 8 for a in before]
        expect(adapted != model.unpack_taps(table[4 * 20 + c]), "channel {}: taps never adapted".format(c))

    # no update lands between S and S + 15, and updates resume after
    for c in range(4):
        held = [trace[n][c] for n in range(switch, switch + 16)]
        expect(all(row == held[0] for row in held), "channel {}: update landed in the hold window".format(c))
        moving = any(trace[n][c] != trace[n - 1][c] for n in range(switch + 16, switch + 60))
        expect(moving, "channel {}: updates did not resume".format(c))

    # the last switch wrote the live bin back as used before it
    for c in range(4):
        used = model.pack_taps([a >> 8 for a in trace[1409][c]])
        expect(partition.table[4 * 20 + c] == used, "channel {}: live-bin write-back".format(c))


def check_writeback():
    rng = random.Random(500)
    table = make_table(rng)
    reports = [(2, 40), (800, 41), (1200, 40)]
    lines = 1300
    bins = schedule(lines, reports)
    bits = [[rng.getrandbits(1) for _ in range(lines)] for _ in range(4)]
    partition = model.Partition(table, 4, True, 5)
    switch = 810
    used = None
    for n in range(lines):
        samples = []
        for c in range(4):
            taps = [t + 2 for t in model.unpack_taps(table[4 * bins[n] + c])]
            samples.append(sample_from(taps, bits[c], n, rng, 5) if n >= 3 else 0)
        partition.step(samples, [0] * 4, dict(reports).get(n))
        if n == switch - 1:
            used = [pack_now(channel) for channel in partition.channels]
            expect(used != [table[4 * 40 + c] for c in range(4)], "taps never adapted")
        if n == switch:
            expect(all(partition.read_table(4 * 40 + c) == used[c] for c in range(4)), "write-back copy not served")
        if n == switch + model.WRITEBACK_CYCLES + 1:
            for c in range(4):
                expect(partition.table[4 * 40 + c] == used[c], "channel {}: write-back differs from the taps of S-1".format(c))
                expect(partition.table[4 * 41 + c] == table[4 * 41 + c], "channel {}: new bin word changed".format(c))
        if n == switch + 400:
            loaded = [[a >> 8 for a in channel.accumulators] for channel in partition.channels]
            expect(loaded == [model.unpack_taps(word) for word in used], "return to the old bin loads its write-back")

    # no write-back before the first switch, AHB write to the live bin
    fresh = model.Partition(table, 4)
    fresh.step([0] * 4, [0] * 4, 3)
    for _ in range(30):
        fresh.step([0] * 4, [0] * 4)
    expect(fresh.table == table, "first switch wrote back invalid taps")
    fresh.write_table(4 * 3 + 1, 0x01020304)
    expect(fresh.channels[1].accumulators == [1024, 768, 512, 256], "AHB write to the live bin")
    expect(fresh.read_table(4 * 3 + 1) == 0x01020304, "AHB read of the live bin")


def pack_now(channel):
    return model.pack_taps(channel.taps())


def check_dropout_hold():
    rng = random.Random(600)
    table = make_table(rng)
    lines = 900
    flags = [[0] * lines for _ in range(4)]
    flags[2][500] = 1
    partition, _, _, trace = partition_run(rng, table, lines, [(2, 12)], lms_enable=True, lms_step=3, noise=8, dropouts=flags, offsets=[2, -2, 2, -2])
    for n in range(512, 516):
        expect(trace[n][2] == trace[n - 1][2], "update from a window with a dropout landed at {}".format(n))
    moving = sum(trace[n][2] != trace[n - 1][2] for n in (509, 510, 511, 516, 517, 518))
    expect(moving > 0, "channel 2 was held outside the dropout window")
    changes = sum(trace[n][0] != trace[n - 1][0] for n in range(512, 516))
    expect(changes > 0, "neighbour channel was held by another channel's dropout")


def check_erasure():
    rng = random.Random(700)
    table = make_table(rng)
    lines = 2000
    flags = [[0] * lines for _ in range(4)]
    start = 12
    for position in range(8):
        flags[position % 4][start + 300 + 72 * position + position] = 1
    for n in range(start + 1000, start + 1045):
        flags[1][n] = 1
    for n in range(start + 1278, start + 1282):
        flags[3][n] = 1
    partition, bits, _, _ = partition_run(rng, table, lines, [(2, 1), (900, 2)], dropouts=flags)
    words = partition.link_words(lines)
    expect(len(words) == 8 * partition.blocks(lines), "link word count")
    for index, (data, erasure, c) in enumerate(words):
        block, rest = divmod(index, 8)
        word = 2 * block + rest // 4
        expect(c == rest % 4, "link order")
        first = start + 32 * word
        wanted = 0
        for byte in range(4):
            if any(flags[c][first + 8 * byte:first + 8 * byte + 8]):
                wanted |= 1 << byte
        expect(erasure == wanted, "word {} channel {}: flags {:x} instead of {:x}".format(word, c, erasure, wanted))
        written = sum(bits[c][first + i] << i for i in range(32))
        expect(data == written, "word {} channel {}: an erasure changed the decisions".format(word, c))


def check_deskew():
    for channels in (4, 3):
        rng = random.Random(800 + channels)
        tracks = 4 * channels
        tables = []
        for _ in range(4):
            tables += make_table(rng, channels)
        delays = [0, 1951, 2047, 1, 7, 8, 31, 32, 33, 100, 517, 1030, 5, 64, 1500, 3][:tracks]
        lines = 3000
        bits = [[rng.getrandbits(1) for _ in range(lines)] for _ in range(tracks)]
        flags = [[0] * lines for _ in range(tracks)]
        for t in range(tracks):
            for run in range(3):
                flags[t][12 + 700 * run + 8 * t + (run + t) % 8] = 1
        reports = {2: 4, 1500: 5}
        top = model.Top(tables, channels, True, 9, delays)
        for n in range(lines):
            bin_number = 4 if n < 1510 else 5
            samples = []
            for t in range(tracks):
                word = tables[256 * (t % 4) + 4 * bin_number + t // 4]
                samples.append(sample_from(model.unpack_taps(word), bits[t], n, rng, 4) if n >= 3 else 0)
            top.step(samples, [flags[t][n] for t in range(tracks)], reports.get(n))
        for _ in range(400):
            top.step([0] * tracks, [1] * tracks)
        expect(top.delays[2] == model.DMAX, "delay over DMAX not capped")

        # streams as the partitions wrote them
        slots = top.slots(lines)
        streams = []
        marks = []
        for t in range(tracks):
            stream = []
            bytes_flagged = []
            for w in range(slots + 1):
                data, erasure = top.track(t).word(w)
                stream += [(data >> i) & 1 for i in range(32)]
                bytes_flagged += [(erasure >> b) & 1 for b in range(4)]
            streams.append(stream)
            marks.append(bytes_flagged)

        words = top.output_words(lines)
        expect(len(words) == tracks * slots, "output word count")
        for index, (data, erasure, t) in enumerate(words):
            slot, track = divmod(index, tracks)
            expect(t == track, "track order")
            delay = min(delays[t], model.DMAX)
            wanted = 0
            wanted_flags = 0
            for i in range(32):
                position = 32 * slot - delay + i
                if position < 0:
                    wanted_flags |= 1 << (i // 8)
                    continue
                wanted |= streams[t][position] << i
                if marks[t][position // 8]:
                    wanted_flags |= 1 << (i // 8)
            expect(data == wanted, "slot {} track {}: data {:08x} instead of {:08x}".format(slot, t, data, wanted))
            expect(erasure == wanted_flags, "slot {} track {}: flags {:x} instead of {:x}".format(slot, t, erasure, wanted_flags))


CHECKS = [
    check_arithmetic,
    check_noiseless,
    check_spread,
    check_smin,
    check_live_bin,
    check_writeback,
    check_dropout_hold,
    check_erasure,
    check_deskew,
]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print("PASS", check.__name__)
        except CheckFailed as error:
            failed += 1
            print("FAIL", check.__name__ + ":", error)
        except Exception:
            failed += 1
            print("FAIL", check.__name__ + ": crashed")
            traceback.print_exc()
    if failed:
        print("MODEL CHECKS FAILED ({} of {})".format(failed, len(CHECKS)))
        return 1
    print("MODEL CHECKS PASSED ({})".format(len(CHECKS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
