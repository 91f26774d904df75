from blake2s import blake2s

COLUMNS = 16
TILE_ROWS = 128
BEATS_PER_COLUMN = TILE_ROWS // 2
HEIGHT_MIN = 7
HEIGHT_MAX = 20
LEVEL_BITS = 5
INDEX_BITS = 20
ERROR_COUNT_MAX = 0xFFFF
REDUNDANT_ZERO = 0x7FFFFFFF
ELEMENT_MASK = 0xFFFFFFFF


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def check_height(k):
    if not HEIGHT_MIN <= k <= HEIGHT_MAX:
        raise ValueError(f"log2 of the batch height must be {HEIGHT_MIN} to {HEIGHT_MAX}, not {k}")


def beats_in_batch(k):
    return (1 << k) // TILE_ROWS * COLUMNS * BEATS_PER_COLUMN


def beats_for_batch(columns):
    """Return the LDE beats (tlast, tdata) for columns[c][row] of one batch."""
    if len(columns) != COLUMNS:
        raise ValueError("a batch has 16 columns")
    height = len(columns[0])
    if height & (height - 1) or any(len(column) != height for column in columns):
        raise ValueError("every column holds the same power-of-two number of rows")
    check_height(height.bit_length() - 1)

    beats = []
    for tile in range(height // TILE_ROWS):
        base = TILE_ROWS * tile
        for column in columns:
            for beat in range(BEATS_PER_COLUMN):
                row = base + bitrev(beat, 6)
                low = column[row] & ELEMENT_MASK
                high = column[row + 64] & ELEMENT_MASK
                beats.append((int(beat == BEATS_PER_COLUMN - 1), low | high << 32))
    return beats


def leaf_stage(element):
    """Return (value, error) for one 32-bit lane."""
    error = (element >> 31) & 1
    value = element & REDUNDANT_ZERO
    if value == REDUNDANT_ZERO:
        value = 0
    return value, error


def add_errors(count, errors):
    return min(count + errors, ERROR_COUNT_MAX)


def tlast_error(beats):
    """Return 1 if any beat breaks the column rule for tlast."""
    return int(any(tlast != int(position % BEATS_PER_COLUMN == BEATS_PER_COLUMN - 1)
                   for position, (tlast, _) in enumerate(beats)))


def leaves_from_beats(beats, k):
    """Return the 64-byte leaves in row order and the saturated error count."""
    check_height(k)
    if len(beats) != beats_in_batch(k):
        raise ValueError(f"a batch of 2^{k} rows takes {beats_in_batch(k)} beats, not {len(beats)}")

    height = 1 << k
    elements = [[0] * COLUMNS for _ in range(height)]
    count = 0
    # tlast is ignored because the block places every beat by its own count
    for position, (_, tdata) in enumerate(beats):
        beat = position % BEATS_PER_COLUMN
        column = position // BEATS_PER_COLUMN % COLUMNS
        tile = position // (BEATS_PER_COLUMN * COLUMNS)

        low, low_error = leaf_stage(tdata & ELEMENT_MASK)
        high, high_error = leaf_stage((tdata >> 32) & ELEMENT_MASK)
        count = add_errors(count, low_error + high_error)

        row = TILE_ROWS * tile + bitrev(beat, 6)
        elements[row][column] = low
        elements[row + 64][column] = high

    leaves = [b"".join(value.to_bytes(4, "little") for value in row) for row in elements]
    return leaves, count


def tree(leaves):
    """Return every digest of the tree as {(level, index): digest}."""
    height = len(leaves)
    if height == 0 or height & (height - 1):
        raise ValueError("the leaf count is a power of two")

    digests = {}
    level = [blake2s(leaf) for leaf in leaves]
    for index, digest in enumerate(level):
        digests[(0, index)] = digest

    depth = 0
    while len(level) > 1:
        depth += 1
        level = [blake2s(level[2 * n] + level[2 * n + 1]) for n in range(len(level) // 2)]
        for index, digest in enumerate(level):
            digests[(depth, index)] = digest
    return digests


def tuser(level, index):
    return level | index << LEVEL_BITS


def digest_word(digest):
    return int.from_bytes(digest, "little")


def batch_output(beats, k):
    """Return the digest transfers (tuser, tdata, tlast) in level and index order, and the error count."""
    leaves, count = leaves_from_beats(beats, k)
    digests = tree(leaves)
    output = []
    for level in range(k + 1):
        for index in range((1 << k) >> level):
            tlast = int(level == k)
            output.append((tuser(level, index), digest_word(digests[(level, index)]), tlast))
    return output, count
