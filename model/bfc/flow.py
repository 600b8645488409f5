# ================================================================
# flow.py - cycle estimate of the record path and emission
# ================================================================

import math
import sys
from dataclasses import dataclass

from . import huffman
from .ingress import PARTITIONS
from .store import (BUFFER_WORDS, QUEUE_PUSH, STORE_WORDS, admits, beat_records, queue_admits, queue_doubles,
                    queue_words, record_pushes, record_slots, record_words, sends_symbol_word, symbol_words)

HEADER_WORDS = 5
OUTPUT_STAGE_WORDS = 480


@dataclass
class Timing:
    """Latencies in cycles, measured on the RTL where noted."""
    front: int = 11            # admission to the write of the beat's words, RTL
    reports: int = 13          # a beat's send to its report counted in the space check, RTL
    queue_push: int = QUEUE_PUSH   # admission to the push of the beat's words, RTL
    readout_start: int = 16    # last beat to the first histogram word read
    merge: int = 3
    bank_return: int = 8
    encode_pipe: int = 10
    record_pipe: int = 6       # encode start to the first slot in the top's store
    store_slack: int = 4       # rule F slack on olr_ready
    record_read: int = 3       # read of a word's last slots to the word's emission, RTL
    record_entries: int = 3    # record words read ahead of emission, RTL
    buffers: int = 5
    banks: int = 2
    tile_records: int = 8
    store_words: int = STORE_WORDS


# ----------------------------------------------------------------
# builder stage times
# ----------------------------------------------------------------

def limit_excess(histogram):
    used = sum(1 for c in histogram if c)
    if used < 2:
        return 0
    counts = huffman.tree_length_counts(huffman.merge_steps(histogram))
    excess = sum(counts[d] << (huffman.MAX_LENGTH - d) for d in range(1, huffman.MAX_LENGTH + 1))
    return max(0, excess - (1 << huffman.MAX_LENGTH))


def builder_stages(histogram):
    """Count, tree, depth and code stage cycles of one tile.

    Count and depth follow the schedule of a full tile scaled to the used words and
    symbols. The tree stage is the measured worst case scaled by the merge steps, and
    the code stage is taken at its bound.
    """
    used = [s for s in range(256) if histogram[s]]
    steps = max(len(used) - 1, 0)
    words = len({s >> 2 for s in used})
    count = words + 4 * words + (64 - words) + 2 + 31
    tree = math.ceil(365 * steps / 255)
    depth = 10 * math.ceil(steps / 16) + limit_excess(histogram) + 51
    code = 229
    return count, tree, depth, code


# ----------------------------------------------------------------
# flow through the block
# ----------------------------------------------------------------

def simulate(stream, timing=Timing()):
    """Admission, code, encode, record stream and emission times with the output always ready.

    Beats are admitted one a cycle unless a tile buffer, a histogram bank, a tile
    record, the write queue's room or a report not yet counted holds them. The
    partition ingress's queue check is taken at the admission time, which
    differs from the RTL by a fixed offset.
    """
    tiles = stream.tiles
    count = len(tiles)
    admitted = []
    symbol_admits = []
    end_admits = []
    tile_last = [0] * count
    code_ready = [0] * count
    encode_start = [0] * count
    symbols_done = [0] * count
    release = [0] * count
    bank_free = [0] * count
    header = [0] * count
    done = [0] * count
    periods = []
    work = []
    stage_end = [[0] * count for _ in range(4)]
    stage_start = [[0] * count for _ in range(4)]
    record_done = [[0] * count for _ in range(PARTITIONS)]

    queue_spans = [[] for _ in range(PARTITIONS)]
    port_free = [0] * PARTITIONS
    store_events = [[] for _ in range(PARTITIONS)]
    store_reads = [[] for _ in range(PARTITIONS)]
    last_time = -1
    out_free = 0
    stalls = {}

    def queue_level(p, t):
        """Words in the queue in cycle t: pushed before t and written at t or later."""
        spans = queue_spans[p]
        while spans and spans[0][1] < t:
            spans.pop(0)
        return sum(1 for pushed, written in spans if pushed < t <= written)

    for n, tile in enumerate(tiles):
        per_beat = [beat_records(tile.symbols[p], tile.count) for p in range(PARTITIONS)]
        pushes = [record_pushes(per_beat[p]) for p in range(PARTITIONS)]
        sent = [0] * PARTITIONS
        beat_times = []
        last_write = 0
        for offset in range(tile.count):
            holds = {"none": last_time + 1}
            if offset == 0:
                if n >= timing.buffers:
                    holds["tile buffer"] = release[n - timing.buffers] + 2
                if n >= timing.banks:
                    holds["histogram bank"] = bank_free[n - timing.banks] + 2
                if n >= timing.tile_records:
                    holds["tile record"] = done[n - timing.tile_records]
                if n and tiles[n - 1].close == "forced":
                    holds["close decision"] = tile_last[n - 1] + timing.reports
            cause = max(holds, key=lambda key: holds[key])
            t = holds[cause]
            if t > last_time + 1:
                stalls[cause] = stalls.get(cause, 0) + t - last_time - 1

            # write queue, then the space check, which waits only for reports
            # of sent beats; beat i is sent when beat i + 1 is admitted
            tile_end = offset == tile.count - 1
            while True:
                doubles = queue_doubles(symbol_admits, end_admits, t, timing.queue_push)
                if not all(queue_admits(queue_level(p, t), doubles, offset, tile_end) for p in range(PARTITIONS)):
                    t += 1
                    stalls["write queue"] = stalls.get("write queue", 0) + 1
                    continue
                if offset:
                    reported = [0] * PARTITIONS
                    pending = 0
                    for index in range(offset - 1):
                        if beat_times[index + 1] + timing.reports <= t:
                            for p in range(PARTITIONS):
                                reported[p] += per_beat[p][index]
                        else:
                            pending += 1
                    if pending and not all(admits(offset, reported[p], pending + 1) for p in range(PARTITIONS)):
                        t += 1
                        stalls["reports"] = stalls.get("reports", 0) + 1
                        continue
                    assert all(admits(offset, sent[p]) for p in range(PARTITIONS))
                break

            # words pushed in order, one written a cycle
            for p in range(PARTITIONS):
                complete, flushed = pushes[p][offset]
                now, later = queue_words(offset, complete, tile_end, flushed)
                words = [t + timing.queue_push] * now + [t + timing.queue_push + 1] * later
                for pushed in words:
                    written = max(pushed + 1, port_free[p])
                    port_free[p] = written + 1
                    queue_spans[p].append((pushed, written))
                    last_write = max(last_write, written + 1)
                if offset:
                    sent[p] += per_beat[p][offset - 1]
            beat_times.append(t)
            admitted.append(t)
            if sends_symbol_word(offset):
                symbol_admits.append(t)
            if tile_end:
                end_admits.append(t)
            last_time = t

        tile_last[n] = beat_times[-1]
        written = max(last_write, tile_last[n] + timing.front)

        # histogram readout and builder stages
        words = len({s >> 2 for s in range(256) if tile.histogram[s]})
        readout = tile_last[n] + timing.front + timing.readout_start
        bank_free[n] = readout + words + timing.merge + timing.bank_return
        durations = builder_stages(tile.histogram)
        periods.append(max(durations))
        for stage in range(4):
            start = readout + timing.merge if stage == 0 else stage_end[stage - 1][n]
            if n:
                start = max(start, stage_end[stage][n - 1])
                if stage < 3:
                    start = max(start, stage_start[stage + 1][n - 1])
            if stage == 3:
                if n:
                    start = max(start, encode_start[n - 1])
                if n >= timing.tile_records:
                    start = max(start, done[n - timing.tile_records])
            stage_start[stage][n] = start
            stage_end[stage][n] = start + durations[stage]
        code_ready[n] = stage_end[3][n]

        # encoders, one for each partition, and their record streams
        encode_start[n] = max(code_ready[n] + 2, written, symbols_done[n - 1] if n else 0)
        symbols_done[n] = encode_start[n] + tile.count + timing.encode_pipe
        header[n] = max(code_ready[n] + 1, done[n - 1] if n else 0)
        out_free = max(out_free, header[n]) + HEADER_WORDS

        # record slots enter their partition's queue one a cycle while the
        # store has room, and wait for the write turn of their store
        first = [max(encode_start[n] + timing.record_pipe, record_done[p][n - 1] + 1 if n else 0)
                 for p in range(PARTITIONS)]
        arrival = [start - 1 for start in first]

        def stored(p):
            arrival[p] += 1
            limit = len(store_events[p]) - (timing.store_words - timing.store_slack)
            if limit >= 0:
                arrival[p] = max(arrival[p], store_reads[p][limit] + timing.store_slack)
            index = len(store_events[p])
            store_events[p].append(arrival[p])
            write = arrival[p] + (index - p - arrival[p]) % 4
            return write + 1

        # one read a cycle of up to four slots of one partition within a word,
        # and a word emitted when its last read has landed
        read_time = header[n]
        lane = 0
        emitted = []
        for p in range(PARTITIONS):
            slots = record_slots(tile.outliers[p])
            taken = 0
            while taken < slots:
                size = min(4 - lane, slots - taken)
                issue = max([read_time + 1] + [stored(p) for _ in range(size)])
                if lane == 0 and len(emitted) >= timing.record_entries:
                    issue = max(issue, emitted[-timing.record_entries])
                store_reads[p].extend([issue] * size)
                read_time = issue
                taken += size
                lane = (lane + size) % 4
                if lane == 0 or (taken == slots and not any(tile.outliers[q] for q in range(p + 1, PARTITIONS))):
                    out_free = max(out_free, issue + timing.record_read) + 1
                    emitted.append(out_free - 1)
                    lane = 0
            record_done[p][n] = max(arrival[p], first[p])
        release[n] = max([symbols_done[n]] + [record_done[p][n] for p in range(PARTITIONS)])

        # chunks in partition order
        chunk_words = [1 + (bits + 255) // 256 for bits in tile.chunk_bits]
        work.append(out_free - header[n] + sum(chunk_words))
        for p in range(PARTITIONS):
            out_free = max(out_free, symbols_done[n] + 2) + chunk_words[p]
        done[n] = out_free

    # store occupancy from arrivals and reads
    store_peak = []
    for p in range(PARTITIONS):
        events = sorted([(t, 1) for t in store_events[p]] + [(t, -1) for t in store_reads[p]],
                        key=lambda item: (item[0], item[1]))
        level = 0
        peak = 0
        for _, step in events:
            level += step
            peak = max(peak, level)
        store_peak.append(peak)

    # chunk words held in the output stages when a tile's chunks are complete
    stage_peak = 0
    for n in range(count):
        held = sum(sum(1 + (b + 255) // 256 for b in tiles[m].chunk_bits)
                   for m in range(n + 1) if done[m] > symbols_done[n])
        stage_peak = max(stage_peak, held)

    cycles = admitted[-1] - admitted[0] + 1
    return {
        "beats": len(admitted),
        "cycles": cycles,
        "values_per_cycle": 24.0 * len(admitted) / cycles,
        "tiles": count,
        "forced": sum(1 for t in tiles if t.close == "forced"),
        "store_peak": store_peak,
        "records_peak": max(n for t in tiles for n in t.outliers),
        "record_words_peak": max(record_words(n) for t in tiles for n in t.outliers),
        "free_words_min": min(BUFFER_WORDS - symbol_words(t.count) - record_words(n)
                              for t in tiles for n in t.outliers),
        "latency_peak": max(code_ready[n] - tile_last[n] for n in range(count)),
        "period_peak": max(periods),
        "work_peak": max(work),
        "work_mean": sum(work) / count,
        "stage_peak": stage_peak,
        "stalls": stalls,
    }


# ----------------------------------------------------------------
# report
# ----------------------------------------------------------------

def outlier_share(stream):
    values = 24 * sum(t.count for t in stream.tiles)
    return 100.0 * sum(n for t in stream.tiles for n in t.outliers) / values


def report_line(name, stream, figures):
    stalls = ", ".join("%s %d" % item for item in sorted(figures["stalls"].items())) or "none"
    return ("%-13s outliers %5.2f%%  values/cycle %6.3f  tiles %3d (forced %d)  store peak %3d words  "
            "records peak %3d (%2d words, %2d free)  egress work mean %3.0f peak %3d  "
            "code latency %4d  output stages %3d of %d words  stalls: %s"
            % (name, outlier_share(stream), figures["values_per_cycle"], figures["tiles"], figures["forced"],
               max(figures["store_peak"]), figures["records_peak"], figures["record_words_peak"],
               figures["free_words_min"], figures["work_mean"], figures["work_peak"],
               figures["latency_peak"], figures["stage_peak"], OUTPUT_STAGE_WORDS, stalls))


SCENARIOS = (
    ("workload 1%", "workload", {}),
    ("spread 5%", "spread", {}),
    ("runs 5%", "outlier_runs", {}),
    ("clustered 5%", "outlier_runs", {"period": 456, "density": 0.15}),
    ("dense 5%", "dense_runs", {}),
)


def main(argv):
    from . import workload
    from .compress import compress

    tiles = int(argv[1]) if len(argv) > 1 else 16
    print("%d source tiles a case, output always ready, peaks per partition" % tiles)
    for name, generator, options in SCENARIOS:
        beats, scales = getattr(workload, generator)(tiles, **options)
        stream = compress(beats, scales)
        print(report_line(name, stream, simulate(stream)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
