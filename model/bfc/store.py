# ================================================================
# store.py - outlier store occupancy estimate
# ================================================================

from .ingress import LANES, PARTITIONS

HEADER_WORDS = 5
STORE_WORDS = 128
STORE_RECORDS = 384


def occupancy(stream, latency=1536, in_flight=16):
    """Peak outlier store use per partition with one beat a cycle and the output always ready.

    Beat i enters at cycle i. A tile's code is ready latency cycles after its
    last beat, and its emission starts then or when the previous tile's ends.
    Its store words leave once the header and outlier words are out.
    in_flight beats are held in reserve at 2 words each, as the ingress credits do.
    """
    events = [[] for _ in range(PARTITIONS)]
    emission_end = 0
    for tile in stream.tiles:
        last_beat = tile.first_index + tile.count - 1
        start = max(last_beat + latency, emission_end)
        slots = sum((n + 2) // 3 for n in tile.outliers)
        release = start + HEADER_WORDS + (slots + 3) // 4
        emission_end = start + len(tile.words)
        for partition in range(PARTITIONS):
            symbols = tile.symbols[partition]
            seen = 0
            for offset in range(tile.count):
                beat_records = sum(1 for s in symbols[LANES * offset:LANES * offset + LANES] if s == 255)
                if beat_records:
                    opened = (seen + beat_records + 2) // 3 - (seen + 2) // 3
                    events[partition].append((tile.first_index + offset, 0, beat_records, opened))
                    seen += beat_records
            if seen:
                events[partition].append((release, -1, -seen, -((seen + 2) // 3)))

    result = []
    for partition in range(PARTITIONS):
        records = 0
        words = 0
        peak_records = 0
        peak_words = 0
        for _, _, record_step, word_step in sorted(events[partition]):
            records += record_step
            words += word_step
            peak_records = max(peak_records, records)
            peak_words = max(peak_words, words)
        result.append({"records": peak_records, "words": peak_words,
                       "words_with_reserve": peak_words + 2 * in_flight})
    return result
