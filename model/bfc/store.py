# ================================================================
# store.py - tile buffer record space and close rule
# ================================================================

from .ingress import LANES, PARTITIONS, split

BUFFER_WORDS = 256
BUFFER_WORD_BITS = 128
SYMBOL_BITS = 8 * LANES
RECORDS_PER_WORD = 6
RECORDS_PER_SLOT = 3
STORE_WORDS = 128
STORE_RECORDS = STORE_WORDS * RECORDS_PER_SLOT
QUEUE_WORDS = 8
QUEUE_PUSH = 6


def symbol_words(beats):
    """Tile buffer words taken by the symbols of a tile, from word 0 up."""
    return (SYMBOL_BITS * beats + BUFFER_WORD_BITS - 1) // BUFFER_WORD_BITS


def record_words(records):
    """Tile buffer words taken by a partition-tile's records, from word 255 down."""
    return (records + RECORDS_PER_WORD - 1) // RECORDS_PER_WORD


def record_slots(records):
    """64-bit slots of three records, as sent on olr_ and kept in the top's store."""
    return (records + RECORDS_PER_SLOT - 1) // RECORDS_PER_SLOT


def fits(beats, records):
    return symbol_words(beats) + record_words(records) <= BUFFER_WORDS


def admits(beats, records, pending=1):
    """The ingress check for one more beat on an open tile of beats beats.

    records counts the records of the tile's reported beats. pending counts the
    reservations still open, which are the sent beats not yet reported and the
    held beat. Each of them, and the next beat, makes at most six records and so
    opens at most one record word.
    """
    return symbol_words(beats + 1) + record_words(records) + pending + 1 <= BUFFER_WORDS


def sends_symbol_word(offset):
    """A beat pushes a symbol word at offsets 2 and 5 of its group of eight, and
    the word that offset 7 fills goes with the next beat or the tile end."""
    phase = offset % 8
    return phase in (2, 5) or (phase == 0 and offset > 0)


def queue_words(offset, complete, tile_end, flushed):
    """Words a beat pushes into the write queue: (in its own cycle, in the next cycle)."""
    return int(sends_symbol_word(offset)) + complete, (1 + flushed if tile_end else 0)


def queue_admits(level, doubles, offset, tile_end):
    """The partition ingress's write queue check for the beat at offset of its tile.

    level is the queue's words at the start of the cycle and doubles the cycles
    from this one on that can push two words. A cycle that pushes one word never
    raises the count above max(level, 1) and one that pushes two raises that
    bound by one, so the queue never overflows, whatever the records.
    """
    return max(level, 1) + doubles + int(sends_symbol_word(offset)) + int(tile_end) <= QUEUE_WORDS


def queue_doubles(symbol_admits, end_admits, t, push=QUEUE_PUSH):
    """Two-push cycles still to come in cycle t, from the admission cycles of the
    beats with a symbol word and of the tile ends before t. A symbol word is
    pushed push cycles after its admission and a flush one cycle later."""
    return (sum(1 for a in symbol_admits[-push:] if a >= t - push)
            + sum(1 for a in end_admits[-push - 1:] if a >= t - push - 1))


def queue_run(beats, admit_gaps=()):
    """Peak write queue words and admission cycles for beats of (complete, tile_end, flushed).

    A beat is offered every cycle but those in admit_gaps, and the port writes
    one word a cycle.
    """
    level = 0
    arrivals = {}
    index = 0
    offset = 0
    peak = 0
    t = 0
    symbol_admits = []
    end_admits = []
    admitted = []
    while index < len(beats) or any(c >= t for c in arrivals):
        if index < len(beats) and t not in admit_gaps:
            complete, tile_end, flushed = beats[index]
            doubles = queue_doubles(symbol_admits, end_admits, t)
            if queue_admits(level, doubles, offset, tile_end):
                now, later = queue_words(offset, complete, tile_end, flushed)
                arrivals[t + QUEUE_PUSH] = arrivals.get(t + QUEUE_PUSH, 0) + now
                arrivals[t + QUEUE_PUSH + 1] = arrivals.get(t + QUEUE_PUSH + 1, 0) + later
                if sends_symbol_word(offset):
                    symbol_admits.append(t)
                if tile_end:
                    end_admits.append(t)
                offset = 0 if tile_end else offset + 1
                index += 1
                admitted.append(t)
        level += arrivals.pop(t, 0) - (1 if level else 0)
        peak = max(peak, level)
        t += 1
    return peak, admitted


def record_pushes(counts):
    """Record words each beat completes, and the flushed last word, for one partition-tile.

    The open word keeps up to six records, and a full word stays open until the
    next record or the tile end. Returns a list of (completed, flushed) per beat.
    """
    result = []
    open_count = 0
    for index, n in enumerate(counts):
        total = open_count + n
        complete = total > RECORDS_PER_WORD
        open_count = total - RECORDS_PER_WORD if complete else total
        flushed = index == len(counts) - 1 and open_count > 0
        result.append((int(complete), int(flushed)))
    return result


def beat_records(symbols, count):
    return [sum(1 for s in symbols[LANES * offset:LANES * offset + LANES] if s == 255)
            for offset in range(count)]


def space_closes(beats, scales, forced_closes=()):
    """Input beat indices on which the ingress closes a tile for tile buffer space.

    Tiles are formed in order. For the open tile the records of each beat are found
    in that tile's own prediction context, and the tile closes on the beat before
    the first beat that the check refuses with every sent beat reported. The held
    beat, the last one admitted, keeps its reservation, so the check never uses
    its records.
    """
    from .compress import partition_symbols

    closes = []
    start = 0
    while True:
        ingress = split(beats, scales, sorted(set(forced_closes) | set(closes)))
        tile = next((t for t in ingress.tiles if t.first_index >= start), None)
        if tile is None:
            return closes
        counts = []
        for partition in range(PARTITIONS):
            symbols = partition_symbols(beats, tile, partition)[2]
            counts.append(beat_records(symbols, tile.count))
        sent = [0] * PARTITIONS
        refused = None
        for offset in range(tile.count):
            if offset and not all(admits(offset, sent[p]) for p in range(PARTITIONS)):
                refused = offset
                break
            if offset:
                for partition in range(PARTITIONS):
                    sent[partition] += counts[partition][offset - 1]
        if refused is None:
            start = tile.first_index + tile.count
        else:
            closes.append(tile.first_index + refused - 1)
            start = tile.first_index + refused


def tile_space(tile):
    """Symbol words, record words per partition and free words of a compressed tile."""
    used = [symbol_words(tile.count) + record_words(n) for n in tile.outliers]
    return {"symbol_words": symbol_words(tile.count),
            "record_words": [record_words(n) for n in tile.outliers],
            "free_words": [BUFFER_WORDS - u for u in used]}
