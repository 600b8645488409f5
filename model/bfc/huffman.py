# ================================================================
# huffman.py - tile code lengths, canonical codes, codebook
# ================================================================

# The builder ranks symbols on a rounded count and builds the Huffman tree on
# the rounded weights, so that the hardware never sorts exact counts.  Every
# function here is the bit-exact reference of bfc_huff.

SYMBOLS = 256
MAX_LENGTH = 12
MANTISSA_BITS = 3
KEY_LIMIT = 1 << (MANTISSA_BITS + 1)


# Rounded count

def count_key(count):
    """Bucket key of a count (0 for an unused symbol), 1..92 for 1..12288."""
    if count < KEY_LIMIT:
        return count
    shift = count.bit_length() - 1 - MANTISSA_BITS
    return (shift << MANTISSA_BITS) + (count >> shift)


def key_weight(key):
    """Weight of a bucket: its smallest count."""
    if key < KEY_LIMIT:
        return key
    shift = (key >> MANTISSA_BITS) - 1
    return (key - (shift << MANTISSA_BITS)) << shift


def rank_order(counts):
    """Used symbols in ascending (key, symbol) order."""
    used = [s for s in range(SYMBOLS) if counts[s] > 0]
    return sorted(used, key=lambda s: (count_key(counts[s]), s))


# Tree

def merge_steps(counts):
    """Leaf children (0, 1 or 2) of each two-queue merge, in merge order."""
    leaves = [key_weight(count_key(counts[s])) for s in rank_order(counts)]
    inner = []
    steps = []
    leaf_next = 0
    inner_next = 0
    never = 1 << 30
    for _ in range(len(leaves) - 1):
        l0 = leaves[leaf_next] if leaf_next < len(leaves) else never
        l1 = leaves[leaf_next + 1] if leaf_next + 1 < len(leaves) else never
        i0 = inner[inner_next] if inner_next < len(inner) else never
        i1 = inner[inner_next + 1] if inner_next + 1 < len(inner) else never

        # A leaf wins a tie with an internal node
        if l1 <= i0:
            inner.append(l0 + l1)
            leaf_next += 2
            steps.append(2)
        elif i1 < l0:
            inner.append(i0 + i1)
            inner_next += 2
            steps.append(0)
        else:
            inner.append(l0 + i0)
            leaf_next += 1
            inner_next += 1
            steps.append(1)
    return steps


def tree_length_counts(steps):
    """Leaves per depth 1..12 (index 0 unused), deeper leaves counted at 12."""
    counts = [0] * (MAX_LENGTH + 1)
    depth = 0
    remaining = 1
    below = 0
    for leaves in reversed(steps):
        counts[min(depth + 1, MAX_LENGTH)] += leaves
        below += 2 - leaves
        remaining -= 1
        if remaining == 0:
            depth += 1
            remaining = below
            below = 0
    return counts


def limit_length_counts(counts):
    """Restore the Kraft sum after clamping, one leaf move at a time."""
    counts = list(counts)
    excess = sum(counts[d] << (MAX_LENGTH - d) for d in range(1, MAX_LENGTH + 1))
    excess -= 1 << MAX_LENGTH
    for _ in range(excess):
        bits = MAX_LENGTH - 1
        while counts[bits] == 0:
            bits -= 1
        counts[bits] -= 1
        counts[bits + 1] += 2
        counts[MAX_LENGTH] -= 1
    return counts


def length_counts(counts):
    """Final number of symbols of each length 1..12 (index 0 unused)."""
    used = sum(1 for c in counts if c > 0)
    if used == 1:
        return [0, 1] + [0] * (MAX_LENGTH - 1)
    return limit_length_counts(tree_length_counts(merge_steps(counts)))


# Public interface

def code_lengths(counts):
    """Code length of every symbol, 0 for an unused symbol."""
    counts = [int(c) for c in counts]
    assert len(counts) == SYMBOLS
    lengths = [0] * SYMBOLS
    order = rank_order(counts)
    if not order:
        return lengths
    per_length = length_counts(counts)
    rank = 0
    for length in range(MAX_LENGTH, 0, -1):
        for _ in range(per_length[length]):
            lengths[order[rank]] = length
            rank += 1
    return lengths


def canonical_codes(lengths):
    """Canonical code of every symbol as an MSB-first integer (0 if unused)."""
    codes = [0] * len(lengths)
    code = 0
    previous = 0
    first = True
    for symbol in sorted((s for s in range(len(lengths)) if lengths[s]),
                         key=lambda s: (lengths[s], s)):
        if first:
            first = False
        else:
            code = (code + 1) << (lengths[symbol] - previous)
        codes[symbol] = code
        previous = lengths[symbol]
    return codes


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def codebook_entries(lengths):
    """16-bit codebook entries {len[3:0], code reversed within len}."""
    codes = canonical_codes(lengths)
    return [(lengths[s] << 12) | reverse_bits(codes[s], lengths[s])
            for s in range(len(lengths))]
