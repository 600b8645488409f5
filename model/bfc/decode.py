# ================================================================
# decode.py - stream decoder and exact output check
# ================================================================

from dataclasses import dataclass, field

from .floats import bf16_is_special, scale_is_valid
from .ingress import BEATS_PER_ROW, BEATS_PER_TILE, LANES, PARTITIONS, split
from .quant import Q_LIMIT, reconstruct, within_bound

WORD_BITS = 256
HEADER_WORDS = 5
MAX_CODE_LENGTH = 12
OUTLIER = 255


class DecodeError(Exception):
    pass


@dataclass
class DecodedTile:
    first_word: int
    scale: int
    first_position: int
    count: int
    outliers: list
    sequence: int
    lengths: list
    chunk_bits: list = field(default_factory=list)
    values: list = field(default_factory=list)
    raw: list = field(default_factory=list)
    words: int = 0


def require(condition, message):
    if not condition:
        raise DecodeError(message)


def field_bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def canonical_table(lengths):
    """(length, code) -> symbol by the canonical rule, codes read first bit first."""
    order = sorted((lengths[s], s) for s in range(256) if lengths[s])
    require(sum(1 << (MAX_CODE_LENGTH - length) for length, _ in order) <= 1 << MAX_CODE_LENGTH,
            "code lengths break the Kraft inequality")
    table = {}
    code = 0
    previous = 0
    for i, (length, symbol) in enumerate(order):
        if i:
            code = (code + 1) << (length - previous)
        table[(length, code)] = symbol
        previous = length
    return table


def decode_chunk(data, bits, table, symbol_count):
    text = format(data, "b").zfill(bits)[::-1] if bits else ""
    require(len(text) == bits, "chunk data beyond its length")
    symbols = []
    offset = 0
    while len(symbols) < symbol_count:
        code = 0
        length = 0
        while True:
            require(offset < bits, "chunk ends inside a code")
            code = (code << 1) | (text[offset] == "1")
            offset += 1
            length += 1
            symbol = table.get((length, code))
            if symbol is not None:
                break
            require(length < MAX_CODE_LENGTH, "no code matches")
        symbols.append(symbol)
    require(offset == bits, "chunk length does not match its codes")
    return symbols


def unzigzag(symbol):
    return symbol >> 1 if symbol % 2 == 0 else -((symbol + 1) >> 1)


def decode_tile(words, start):
    require(start + HEADER_WORDS <= len(words), "stream ends inside a header")
    header = words[start]
    require(header >> 115 == 0, "header word 0 reserved bits set")
    scale = field_bits(header, 0, 32)
    require(scale_is_valid(scale), "header R is not a positive normal FP32")
    first = field_bits(header, 32, 9)
    count = field_bits(header, 41, 10)
    require(1 <= count and first + count <= BEATS_PER_TILE, "tile place out of range")
    outliers = [field_bits(header, 51 + 12 * p, 12) for p in range(PARTITIONS)]
    for p in range(PARTITIONS):
        require(outliers[p] <= LANES * count, "outlier count above the value count")
    sequence = field_bits(header, 99, 16)
    lengths = []
    for index in range(4):
        word = words[start + 1 + index]
        for slot in range(64):
            lengths.append(field_bits(word, 4 * slot, 4))
    require(max(lengths) <= MAX_CODE_LENGTH, "code length above 12")
    table = canonical_table(lengths)
    tile = DecodedTile(start, scale, first, count, outliers, sequence, lengths)
    cursor = start + HEADER_WORDS

    # outlier words
    slot_counts = [(n + 2) // 3 for n in outliers]
    slot_total = sum(slot_counts)
    word_total = (slot_total + 3) // 4
    require(cursor + word_total <= len(words), "stream ends inside outlier words")
    slots = []
    for i in range(slot_total):
        slots.append(field_bits(words[cursor + i // 4], 64 * (i % 4), 64))
    if slot_total % 4:
        require(words[cursor + word_total - 1] >> (64 * (slot_total % 4)) == 0,
                "outlier word padding not zero")
    cursor += word_total
    records = []
    slot_index = 0
    for p in range(PARTITIONS):
        partition_records = []
        for j in range(slot_counts[p]):
            slot = slots[slot_index + j]
            require(slot >> 63 == 0, "outlier slot bit 63 set")
            for k in range(3):
                record = field_bits(slot, 21 * k, 21)
                if 3 * j + k < outliers[p]:
                    partition_records.append(record)
                else:
                    require(record == 0, "unused outlier record not zero")
        slot_index += slot_counts[p]
        records.append(partition_records)

    # chunks
    symbols = []
    for p in range(PARTITIONS):
        require(cursor < len(words), "stream ends before a chunk")
        length_word = words[cursor]
        require(length_word >> 16 == 0, "chunk length word reserved bits set")
        bits = length_word
        data_words = (bits + WORD_BITS - 1) // WORD_BITS
        require(cursor + 1 + data_words <= len(words), "stream ends inside a chunk")
        data = 0
        for i in range(data_words):
            data |= words[cursor + 1 + i] << (WORD_BITS * i)
        require(data >> bits == 0, "chunk padding not zero")
        symbols.append(decode_chunk(data, bits, table, LANES * count))
        tile.chunk_bits.append(bits)
        cursor += 1 + data_words
    used = {s for partition in symbols for s in partition}
    require(used == {s for s in range(256) if lengths[s]}, "code given to an unused symbol")

    # residuals back to values
    tile.values = [[0] * (LANES * PARTITIONS) for _ in range(count)]
    tile.raw = [[False] * (LANES * PARTITIONS) for _ in range(count)]
    first_row = first // BEATS_PER_ROW
    for p in range(PARTITIONS):
        require(symbols[p].count(OUTLIER) == outliers[p], "outlier count does not match the chunk")
        grid = {}
        record_index = 0
        for offset in range(count):
            position = first + offset
            row = position // BEATS_PER_ROW - first_row
            column_base = LANES * (position % BEATS_PER_ROW)
            for lane in range(LANES):
                column = column_base + lane
                symbol = symbols[p][LANES * offset + lane]
                raw = False
                if symbol == OUTLIER:
                    record = records[p][record_index]
                    record_index += 1
                    if record >> 20:
                        require(record >> 16 == 0x10, "raw record bits 19:16 set")
                        raw = True
                    else:
                        require(record >> 18 == 0, "residual record bits 20:18 set")
                        residual = record - (1 << 18) if record >> 17 else record
                        require(abs(residual) > 127, "outlier record holds a small residual")
                else:
                    residual = unzigzag(symbol)
                if raw:
                    q = 0
                    value = (record & 0xFFFF) << 16
                else:
                    q = (residual + grid.get((column - 1, row), 0) + grid.get((column, row - 1), 0)
                         - grid.get((column - 1, row - 1), 0))
                    require(abs(q) <= Q_LIMIT, "decoded q out of range")
                    value = reconstruct(q, scale)
                grid[(column, row)] = q
                tile.values[offset][LANES * p + lane] = value
                tile.raw[offset][LANES * p + lane] = raw
    tile.words = cursor - start
    return tile, cursor


def decode_stream(words, tile_ends=None, first_sequence=0):
    """Decode every tile of the stream from the words alone."""
    tiles = []
    cursor = 0
    while cursor < len(words):
        tile, end = decode_tile(words, cursor)
        require(tile.sequence == (first_sequence + len(tiles)) & 0xFFFF, "tile sequence number")
        if tile_ends is not None:
            for i in range(cursor, end):
                require(bool(tile_ends[i]) == (i == end - 1), "out_tile_end not on the last word")
        tiles.append(tile)
        cursor = end
    return tiles


def check_stream(words, tile_ends, beats, scales, first_sequence=0):
    """Decode the stream and check it against the input beats; raises DecodeError."""
    tiles = decode_stream(words, tile_ends, first_sequence)
    ingress = split(beats, scales)
    index = 0
    for tile in tiles:
        require(index + tile.count <= len(beats), "tiles hold more beats than the input")
        source_tile = ingress.source_tiles[index]
        require(tile.scale == scales[source_tile], "header R differs from the source tile's R")
        for offset in range(tile.count):
            require(ingress.positions[index + offset] == tile.first_position + offset,
                    "tile place differs from the source position")
            require(ingress.source_tiles[index + offset] == source_tile, "tile spans two source tiles")
            original = beats[index + offset].values
            for value_index in range(LANES * PARTITIONS):
                bits = original[value_index]
                decoded = tile.values[offset][value_index]
                if tile.raw[offset][value_index]:
                    require(decoded == bits << 16, "raw value differs at beat %d" % (index + offset))
                else:
                    require(not bf16_is_special(bits), "NaN or infinity not kept raw")
                    require(within_bound(bits, decoded, tile.scale),
                            "value outside the bound at beat %d value %d" % (index + offset, value_index))
        index += tile.count
    require(index == len(beats), "tiles hold fewer beats than the input")
    return tiles
