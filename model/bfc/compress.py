# ================================================================
# compress.py - tile compressor and output word stream
# ================================================================

from dataclasses import dataclass, field

from . import huffman
from .ingress import BEATS_PER_ROW, LANES, PARTITIONS, split
from .quant import quantize

OUTLIER = 255
MAX_CODE_LENGTH = 12
WORD_BITS = 256
WORD_MASK = (1 << WORD_BITS) - 1


@dataclass
class CompressedTile:
    first_index: int
    count: int
    first_position: int
    source_tile: int
    scale: int
    sequence: int
    close: str
    quantized: list = field(default_factory=list)
    residuals: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    records: list = field(default_factory=list)
    lane_words: list = field(default_factory=list)
    histogram: list = field(default_factory=list)
    lengths: list = field(default_factory=list)
    codes: list = field(default_factory=list)
    chunk_bits: list = field(default_factory=list)
    words: list = field(default_factory=list)

    @property
    def outliers(self):
        return [len(records) for records in self.records]

    @property
    def bits(self):
        return WORD_BITS * len(self.words)


@dataclass
class Stream:
    tiles: list
    words: list
    tile_ends: list
    row_mark_error: bool
    tile_mark_error: bool
    ingress: object


def zigzag(residual):
    return 2 * residual if residual >= 0 else -2 * residual - 1


def bit_reverse(code, length):
    result = 0
    for _ in range(length):
        result = (result << 1) | (code & 1)
        code >>= 1
    return result


def outlier_record(bf16_bits, raw, residual):
    if raw:
        return (1 << 20) | bf16_bits
    return residual & 0x3FFFF


def build_code(histogram):
    """Code lengths and canonical codes of one tile through the builder's algorithm."""
    lengths = [int(length) for length in huffman.code_lengths(list(histogram))]
    codes = huffman.canonical_codes(lengths)
    if isinstance(codes, dict):
        codes = [codes.get(symbol, 0) for symbol in range(256)]
    codes = [int(code) for code in codes]
    assert len(lengths) == 256 and len(codes) == 256
    for symbol in range(256):
        if histogram[symbol]:
            assert 1 <= lengths[symbol] <= MAX_CODE_LENGTH, (symbol, lengths[symbol])
    return lengths, codes


# ----------------------------------------------------------------
# one compressed tile
# ----------------------------------------------------------------

def partition_symbols(beats, tile, partition):
    """Quantized values, residuals, symbols, records and touched histogram words of one strip."""
    first_row = tile.first_position // BEATS_PER_ROW
    grid = {}
    quantized = []
    residuals = []
    symbols = []
    records = []
    lane_words = [set() for _ in range(LANES)]
    for offset in range(tile.count):
        beat = beats[tile.first_index + offset]
        position = tile.first_position + offset
        row = position // BEATS_PER_ROW - first_row
        beat_in_row = position % BEATS_PER_ROW
        for lane in range(LANES):
            bits = beat.values[LANES * partition + lane]
            column = LANES * beat_in_row + lane
            q, raw = quantize(bits, tile.scale)
            grid[(column, row)] = q

            # Lorenzo residual, outside the tile reads 0
            residual = (q - grid.get((column - 1, row), 0) - grid.get((column, row - 1), 0)
                        + grid.get((column - 1, row - 1), 0))
            if raw or abs(residual) > 127:
                symbol = OUTLIER
                records.append(outlier_record(bits, raw, residual))
            else:
                symbol = zigzag(residual)
            quantized.append((q, raw))
            residuals.append(residual)
            symbols.append(symbol)
            lane_words[lane].add(symbol >> 2)
    return quantized, residuals, symbols, records, lane_words


def compress_tile(beats, tile, sequence):
    result = CompressedTile(tile.first_index, tile.count, tile.first_position,
                            tile.source_tile, tile.scale, sequence & 0xFFFF, tile.close)
    histogram = [0] * 256

    for partition in range(PARTITIONS):
        quantized, residuals, symbols, records, lane_words = partition_symbols(beats, tile, partition)
        for symbol in symbols:
            histogram[symbol] += 1
        result.quantized.append(quantized)
        result.residuals.append(residuals)
        result.symbols.append(symbols)
        result.records.append(records)
        result.lane_words.append(lane_words)

    result.histogram = histogram
    result.lengths, result.codes = build_code(histogram)
    result.words = tile_words(result)
    return result


# ----------------------------------------------------------------
# stream words of one tile
# ----------------------------------------------------------------

def header_words(tile):
    counts = tile.outliers
    for count in counts:
        assert count < 1 << 12
    word = tile.scale & 0xFFFFFFFF
    word |= tile.first_position << 32
    word |= tile.count << 41
    for partition in range(PARTITIONS):
        word |= counts[partition] << (51 + 12 * partition)
    word |= tile.sequence << 99
    words = [word]
    for index in range(4):
        word = 0
        for slot in range(64):
            word |= tile.lengths[64 * index + slot] << (4 * slot)
        words.append(word)
    return words


def outlier_words(records_per_partition):
    slots = []
    for records in records_per_partition:
        for start in range(0, len(records), 3):
            slot = 0
            for j, record in enumerate(records[start:start + 3]):
                slot |= record << (21 * j)
            slots.append(slot)
    words = []
    for start in range(0, len(slots), 4):
        word = 0
        for i, slot in enumerate(slots[start:start + 4]):
            word |= slot << (64 * i)
        words.append(word)
    return words


def chunk_words(symbols, lengths, codes):
    """Length word and data words of one partition's chunk, and its bit count."""
    reversed_codes = [bit_reverse(codes[s], lengths[s]) for s in range(256)]
    data = 0
    offset = 0
    for symbol in symbols:
        data |= reversed_codes[symbol] << offset
        offset += lengths[symbol]
    assert offset < 1 << 16
    words = [offset]
    for start in range(0, offset, WORD_BITS):
        words.append((data >> start) & WORD_MASK)
    return words, offset


def tile_words(tile):
    words = header_words(tile)
    words += outlier_words(tile.records)
    tile.chunk_bits = []
    for partition in range(PARTITIONS):
        chunk, bits = chunk_words(tile.symbols[partition], tile.lengths, tile.codes)
        tile.chunk_bits.append(bits)
        words += chunk
    return words


# ----------------------------------------------------------------
# whole input
# ----------------------------------------------------------------

def compress(beats, scales, forced_closes=(), first_sequence=0, record_space=True):
    """Compress a list of Beat at R per source tile into the output stream.

    forced_closes are closes the test adds (a cleared enable). With record_space the
    closes for tile buffer space are added as the ingress decides them.
    """
    closes = set(forced_closes)
    if record_space:
        from .store import space_closes
        closes |= set(space_closes(beats, scales, forced_closes))
    ingress = split(beats, scales, sorted(closes))
    tiles = []
    words = []
    tile_ends = []
    for number, tile in enumerate(ingress.tiles):
        compressed = compress_tile(beats, tile, first_sequence + number)
        tiles.append(compressed)
        words += compressed.words
        tile_ends += [False] * (len(compressed.words) - 1) + [True]
    return Stream(tiles, words, tile_ends, ingress.row_mark_error, ingress.tile_mark_error, ingress)


def input_bits(stream):
    return sum(tile.count for tile in stream.tiles) * 16 * LANES * PARTITIONS


def output_bits(stream):
    return WORD_BITS * len(stream.words)
