# =============================================================================
# torne_sas_model.py  -  Reference model of the block selector
# =============================================================================

BLOCKS_MAX = 2048
TOP_K = 64
HEADS = 8
BANKS = 8
SUBSPACES = 8
CENTROIDS = 16
DIMENSIONS = 128
CONFIG_BITS = 176

# Rounding of a table entry: half up. Releases 1.2 and 1.3 were built
# rounding half to even, which the case generator keeps to show where the two
# rules part.
HALF_UP = "half_up"
HALF_EVEN = "half_even"


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

class Configuration:
    def __init__(self, biases, shifts, length):
        if len(biases) != HEADS or len(shifts) != HEADS:
            raise ValueError("one bias and one shift per query head")
        if not 1 <= length <= BLOCKS_MAX:
            raise ValueError("context length out of range")
        self.biases = list(biases)
        self.shifts = list(shifts)
        self.length = length

    def pack(self, reserved=0):
        word = 0
        for head in range(HEADS):
            word |= (self.biases[head] & 0xFFFF) << (16 * head)
            word |= (self.shifts[head] & 0xF) << (128 + 4 * head)
        word |= ((self.length - 1) & 0x7FF) << 160
        word |= (reserved & 0x1F) << 171
        return word

    @classmethod
    def unpack(cls, word):
        biases = []
        shifts = []
        for head in range(HEADS):
            bias = (word >> (16 * head)) & 0xFFFF
            biases.append(bias - 0x10000 if bias & 0x8000 else bias)
            shifts.append((word >> (128 + 4 * head)) & 0xF)
        length = ((word >> 160) & 0x7FF) + 1
        return cls(biases, shifts, length)

    def ring_bytes(self, reserved=0):
        word = self.pack(reserved)
        return [(word >> (CONFIG_BITS - 8 - 8 * index)) & 0xFF for index in range(CONFIG_BITS // 8)]


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def rounded_shift(value, shift, rounding=HALF_UP):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half:
        return quotient + 1
    if remainder == half and (rounding == HALF_UP or quotient % 2 == 1):
        return quotient + 1
    return quotient


def table_entry(dot, bias, shift, rounding=HALF_UP):
    return min(255, max(0, rounded_shift(dot + bias, shift, rounding)))


def subspace_dot(query, centroid, subspace):
    return sum(query[16 * subspace + d] * centroid[d] for d in range(16))


def lookup_table(query, codebook, bias, shift, rounding=HALF_UP):
    table = []
    for index in range(SUBSPACES * CENTROIDS):
        dot = subspace_dot(query, codebook[index], index // CENTROIDS)
        table.append(table_entry(dot, bias, shift, rounding))
    return table


def block_score(table, code):
    return sum(table[16 * s + ((code >> (4 * s)) & 0xF)] for s in range(SUBSPACES))


def ranked_blocks(scores, length):
    order = sorted(range(length), key=lambda block: (-scores[block], block))
    return order[:min(TOP_K, length)]


def head_list(query, codebook, codes, configuration, head, rounding=HALF_UP):
    table = lookup_table(query, codebook, configuration.biases[head], configuration.shifts[head], rounding)
    scores = [block_score(table, codes[block]) for block in range(configuration.length)]
    return ranked_blocks(scores, configuration.length)


# -----------------------------------------------------------------------------
# Fetch requests
# -----------------------------------------------------------------------------

def request_word(block, head, rank, sequence, last=False):
    word = block & 0x7FF
    word |= (head & 0x7) << 11
    word |= (rank & 0x3F) << 14
    word |= (sequence & 0xFF) << 20
    word |= (1 << 31) if last else 0
    return word


def bank_of(block):
    return block % BANKS


# -----------------------------------------------------------------------------
# Stream and query beats
# -----------------------------------------------------------------------------

def codebook_beats(codebook):
    beats = []
    for centroid in codebook:
        beat = 0
        for d, value in enumerate(centroid):
            beat |= (value & 0xFF) << (8 * d)
        beats.append(beat)
    return beats


def code_beats(codes, length):
    beats = []
    for word in range((length + 3) // 4):
        beat = 0
        for lane in range(4):
            beat |= (codes[4 * word + lane] & 0xFFFFFFFF) << (32 * lane)
        beats.append(beat)
    return beats


def query_beats(query):
    beats = []
    for beat_index in range(4):
        beat = 0
        for d in range(32):
            beat |= (query[32 * beat_index + d] & 0xFF) << (8 * d)
        beats.append(beat)
    return beats


# -----------------------------------------------------------------------------
# KV group
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, configuration, codebook, codes, queries, reserved=0):
        self.configuration = configuration
        self.codebook = codebook
        self.codes = codes
        self.queries = queries
        self.reserved = reserved

    def lists(self, rounding=HALF_UP):
        return [head_list(self.queries[h], self.codebook, self.codes, self.configuration, h, rounding)
                for h in range(HEADS)]

    def requests(self, sequence, rounding=HALF_UP):
        words = []
        for head, blocks in enumerate(self.lists(rounding)):
            words.append([request_word(block, head, rank, sequence) for rank, block in enumerate(blocks)])
        return words
