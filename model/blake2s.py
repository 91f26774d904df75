"""BLAKE2s as specified in RFC 7693, unkeyed."""

MASK = 0xFFFFFFFF
BLOCK_BYTES = 64
DIGEST_BYTES = 32

IV = (
    0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A,
    0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19,
)

SIGMA = (
    (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15),
    (14, 10, 4, 8, 9, 15, 13, 6, 1, 12, 0, 2, 11, 7, 5, 3),
    (11, 8, 12, 0, 5, 2, 15, 13, 10, 14, 3, 6, 7, 1, 9, 4),
    (7, 9, 3, 1, 13, 12, 11, 14, 2, 6, 5, 10, 4, 0, 15, 8),
    (9, 0, 5, 7, 2, 4, 10, 15, 14, 1, 11, 12, 6, 8, 3, 13),
    (2, 12, 6, 10, 0, 11, 8, 3, 4, 13, 7, 5, 15, 14, 1, 9),
    (12, 5, 1, 15, 14, 13, 4, 10, 0, 7, 6, 3, 9, 2, 8, 11),
    (13, 11, 7, 14, 12, 1, 3, 9, 5, 0, 15, 4, 8, 6, 2, 10),
    (6, 15, 14, 9, 11, 3, 0, 8, 12, 2, 13, 7, 1, 4, 10, 5),
    (10, 2, 8, 4, 7, 6, 1, 5, 15, 11, 9, 14, 3, 12, 13, 0),
)


def rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK


def g(v, a, b, c, d, x, y):
    v[a] = (v[a] + v[b] + x) & MASK
    v[d] = rotr(v[d] ^ v[a], 16)
    v[c] = (v[c] + v[d]) & MASK
    v[b] = rotr(v[b] ^ v[c], 12)
    v[a] = (v[a] + v[b] + y) & MASK
    v[d] = rotr(v[d] ^ v[a], 8)
    v[c] = (v[c] + v[d]) & MASK
    v[b] = rotr(v[b] ^ v[c], 7)


def message_words(block):
    return [int.from_bytes(block[4 * i:4 * i + 4], "little") for i in range(16)]


def compress(h, block, counter, final):
    """Return the new chaining value for one 64-byte block."""
    if len(block) != BLOCK_BYTES:
        raise ValueError("a block is 64 bytes")
    m = message_words(block)
    v = list(h) + list(IV)
    v[12] ^= counter & MASK
    v[13] ^= (counter >> 32) & MASK
    if final:
        v[14] ^= MASK

    for round_index in range(10):
        s = SIGMA[round_index]

        # column step
        g(v, 0, 4, 8, 12, m[s[0]], m[s[1]])
        g(v, 1, 5, 9, 13, m[s[2]], m[s[3]])
        g(v, 2, 6, 10, 14, m[s[4]], m[s[5]])
        g(v, 3, 7, 11, 15, m[s[6]], m[s[7]])

        # diagonal step
        g(v, 0, 5, 10, 15, m[s[8]], m[s[9]])
        g(v, 1, 6, 11, 12, m[s[10]], m[s[11]])
        g(v, 2, 7, 8, 13, m[s[12]], m[s[13]])
        g(v, 3, 4, 9, 14, m[s[14]], m[s[15]])

    return [h[i] ^ v[i] ^ v[i + 8] for i in range(8)]


def initial_state(digest_bytes=DIGEST_BYTES):
    h = list(IV)
    h[0] ^= 0x01010000 ^ digest_bytes
    return h


def state_bytes(h, digest_bytes=DIGEST_BYTES):
    return b"".join(word.to_bytes(4, "little") for word in h)[:digest_bytes]


def blake2s(data, digest_bytes=DIGEST_BYTES):
    if not 1 <= digest_bytes <= DIGEST_BYTES:
        raise ValueError("digest length is 1 to 32 bytes")
    data = bytes(data)
    h = initial_state(digest_bytes)

    # an empty message still takes one zero block
    blocks = max(1, -(-len(data) // BLOCK_BYTES))
    for i in range(blocks - 1):
        block = data[BLOCK_BYTES * i:BLOCK_BYTES * (i + 1)]
        h = compress(h, block, BLOCK_BYTES * (i + 1), False)

    last = data[BLOCK_BYTES * (blocks - 1):]
    last = last + bytes(BLOCK_BYTES - len(last))
    h = compress(h, last, len(data), True)
    return state_bytes(h, digest_bytes)
