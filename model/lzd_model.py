# ----------------------------------------------------------------------------
# lzd_model.py: reference model of the Bitshuffle-LZ4 block decoder
# ----------------------------------------------------------------------------

import numpy as np

BLOCK_BYTES = 8192
BLOCK_WORDS = 1024
BEAT_BYTES = 32
BEATS = BLOCK_BYTES // BEAT_BYTES
LANES = 4
SIZE_OF_CODE = {0: 1, 1: 2, 2: 4, 3: 1}
CODE_OF_SIZE = {1: 0, 2: 1, 4: 2}


# ============================================================================
# Bit planes
# ============================================================================

def _check_size(size):
    if size not in (1, 2, 4):
        raise ValueError(f"element size {size} is not 1, 2 or 4")


def bitshuffle_block(raw, size):
    _check_size(size)
    if len(raw) != BLOCK_BYTES:
        raise ValueError("a block is 8192 bytes")
    elements = np.frombuffer(bytes(raw), dtype=np.uint8).reshape(-1, size)
    bits = np.unpackbits(elements, axis=1, bitorder="little")
    return np.packbits(bits.T, axis=1, bitorder="little").tobytes()


def unshuffle_block(planes, size):
    _check_size(size)
    if len(planes) != BLOCK_BYTES:
        raise ValueError("a block is 8192 bytes")
    rows = np.frombuffer(bytes(planes), dtype=np.uint8).reshape(8 * size, -1)
    bits = np.unpackbits(rows, axis=1, bitorder="little")
    return np.packbits(bits.T, axis=1, bitorder="little").tobytes()


# ============================================================================
# LZ4 block decode with the malformed-block rules
# ============================================================================

class Malformed(Exception):
    pass


def _take_length(data, position, length):
    while True:
        if position == len(data):
            raise Malformed("end inside a length extension")
        extra = data[position]
        position += 1
        length += extra
        if extra != 255:
            return position, length


def _walk(data, out):
    # Lengths are unbounded integers here, which behaves exactly like an
    # accumulator that saturates anywhere above the block size.
    position = 0
    while True:
        if position == len(data):
            raise Malformed("end after a match")
        token = data[position]
        position += 1

        # Literals
        literal_length = token >> 4
        if literal_length == 15:
            position, literal_length = _take_length(data, position, literal_length)
        if len(out) + literal_length > BLOCK_BYTES:
            raise Malformed("literal length past the block")
        available = min(literal_length, len(data) - position)
        out += data[position:position + available]
        position += available
        if available < literal_length:
            raise Malformed("end inside the literals")

        # Allowed end
        if position == len(data):
            if len(out) < BLOCK_BYTES:
                raise Malformed("short block")
            return
        if len(out) == BLOCK_BYTES:
            raise Malformed("bytes after a full block")

        # Match
        if position + 2 > len(data):
            raise Malformed("end inside the offset")
        offset = data[position] | (data[position + 1] << 8)
        position += 2
        if offset == 0:
            raise Malformed("offset 0")
        if offset > len(out):
            raise Malformed("offset before the block")
        match_length = (token & 15) + 4
        if token & 15 == 15:
            position, match_length = _take_length(data, position, match_length)
        if len(out) + match_length > BLOCK_BYTES:
            raise Malformed("match length past the block")
        start = len(out) - offset
        for i in range(match_length):
            out.append(out[start + i])


def decode_block(compressed, size_code):
    """Return the 8192 output bytes and the error flag of one packet."""
    if size_code == 3:
        return bytes(BLOCK_BYTES), True
    out = bytearray()
    try:
        _walk(bytes(compressed), out)
    except Malformed:
        return bytes(out) + bytes(BLOCK_BYTES - len(out)), True
    return bytes(out), False


def malformed_reason(compressed, size_code):
    """Name of the first rule that the packet breaks, or None."""
    if size_code == 3:
        return "size code 3"
    try:
        _walk(bytes(compressed), bytearray())
    except Malformed as error:
        return str(error)
    return None


def length_extension(value):
    """Extension bytes of a length field whose nibble is 15."""
    count, rest = divmod(value, 255)
    return bytes([255] * count + [rest])


def encode_sequence(literals, offset=None, match_length=None):
    """One LZ4 sequence, the last of a block when offset is None."""
    literals = bytes(literals)
    literal_field = min(len(literals), 15)
    match_field = 0
    if offset is not None:
        if match_length < 4:
            raise ValueError("a match is at least 4 bytes")
        match_field = min(match_length - 4, 15)
    sequence = bytearray([(literal_field << 4) | match_field])
    if literal_field == 15:
        sequence += length_extension(len(literals) - 15)
    sequence += literals
    if offset is not None:
        sequence += bytes([offset & 0xFF, offset >> 8])
        if match_field == 15:
            sequence += length_extension(match_length - 19)
    return bytes(sequence)


# ============================================================================
# Tile output
# ============================================================================

def block_tuser(lane, error, size_code):
    size_field = 0 if size_code == 3 else size_code
    return (lane << 3) | (int(error) << 2) | size_field


def block_beats(pixels):
    return [int.from_bytes(pixels[BEAT_BYTES * k:BEAT_BYTES * (k + 1)], "little")
            for k in range(BEATS)]


def tile_output(packets_per_lane):
    """Expected output blocks in lane round robin, as (beats, tuser)."""
    blocks = []
    turn = 0
    while True:
        lane = turn % LANES
        index = turn // LANES
        if lane >= len(packets_per_lane) or index >= len(packets_per_lane[lane]):
            return blocks
        compressed, size_code = packets_per_lane[lane][index]
        decoded, error = decode_block(compressed, size_code)
        pixels = unshuffle_block(decoded, SIZE_OF_CODE[size_code])
        blocks.append((block_beats(pixels), block_tuser(lane, error, size_code)))
        turn += 1


# ============================================================================
# Block buffer mapping and ownership
# ============================================================================

def place(size, a):
    """Bank and row within the slot of word a."""
    _check_size(size)
    planes = 128 // size
    p, w = divmod(a, planes)
    if size == 1:
        group = w // 2
        half = group % 2
        index = 4 * (p // 2) + (p % 2) + 2 * (w % 2)
    elif size == 2:
        group = w
        half = group % 2
        index = p
    else:
        half = (p // 16) ^ ((w // 4) % 2)
        group = 2 * w + half
        index = p % 16
    row = group // 2
    return 16 * half + (index + row) % 16, row


def owner(bank, e):
    """Lane that owns the bank at edge e, or None while it is reserved."""
    if e % 4 == 0 and bank // 16 == (e % 8) // 4:
        return None
    return (bank + e) % 4


# ============================================================================
# Compression and workload
# ============================================================================

def compress_block(raw8192, size):
    import lz4.block
    return lz4.block.compress(bitshuffle_block(raw8192, size), store_size=False)


# Photon rates that put the LZ4 ratio of the bitshuffled blocks near 3
WORKLOAD_RATE = {1: 1.2, 2: 20.0, 4: 25000.0}

DETECTOR_ROWS = 512
DETECTOR_COLUMNS = 1024


def detector_frame(rng, size, rate=None, rows=DETECTOR_ROWS, columns=DETECTOR_COLUMNS):
    """One frame of Poisson photon counts, clipped to the pixel width."""
    _check_size(size)
    if rate is None:
        rate = WORKLOAD_RATE[size]
    dtype = np.dtype({1: "u1", 2: "<u2", 4: "<u4"}[size])
    counts = rng.poisson(rate, size=(rows, columns))
    return np.minimum(counts, np.iinfo(dtype).max).astype(dtype)


def workload_blocks(seed, size, count, rate=None):
    """Raw 8192-byte blocks of detector frames, in frame order."""
    rng = np.random.default_rng(seed)
    blocks = []
    while len(blocks) < count:
        frame = detector_frame(rng, size, rate).tobytes()
        for start in range(0, len(frame), BLOCK_BYTES):
            blocks.append(frame[start:start + BLOCK_BYTES])
            if len(blocks) == count:
                break
    return blocks


def compression_ratio(blocks, size):
    raw = sum(len(block) for block in blocks)
    packed = sum(len(compress_block(block, size)) for block in blocks)
    return raw / packed


# ============================================================================
# Register ring: identification and error status
# ============================================================================

ID_VALUE = 0x4C5A4432
ID_REVISION_1 = 0x4C5A4431
ADDR_ERR_STATUS = 0x03
ERR_STATUS_MASK = (1 << LANES) - 1
STATUS_SERVED = 0
STATUS_REFUSED = 1


class ErrorStatus:
    """ERR_STATUS, one core edge at a time."""

    def __init__(self):
        self.value = 0

    def edge(self, events=0, access=None, core_reset=False):
        """Apply one core edge and return the response of an access served
        at it, as (status, data), or None.

        events has bit N set for a malformed block of lane N at this edge.
        access is ("read", 0) or ("write", data) for an access served here.
        """
        response = None
        clear = 0
        if access is not None:
            kind, data = access
            if core_reset:
                response = (STATUS_REFUSED, data if kind == "write" else 0)
            elif kind == "read":
                response = (STATUS_SERVED, self.value)
            else:
                response = (STATUS_SERVED, data)
                clear = data
        if core_reset:
            self.value = 0
        else:
            self.value = (events | (self.value & ~clear)) & ERR_STATUS_MASK
        return response


def race_outcome(event_edge, serve_edge):
    """Bit 0 after a write of 1 to it served at serve_edge, and whether
    ERRORS_0 counts the event when the write is one of 0x0 to CONTROL
    instead, for a malformed block of lane 0 at event_edge."""
    status = ErrorStatus()
    enable = True
    counted = False
    for edge in range(max(event_edge, serve_edge) + 2):
        event = edge == event_edge
        access = ("write", 1) if edge == serve_edge else None
        status.edge(events=int(event), access=access)

        # The count enable in force at an edge is the one from before it
        if event and enable:
            counted = True
        if edge == serve_edge:
            enable = False
    return bool(status.value & 1), counted


def sweep_violations(outcomes):
    """Rules that a sweep of clear writes breaks.

    outcomes lists (bit set after the clear, event counted after a
    CONTROL write of 0x0) for serve edges that rise along the list.
    """
    found = []
    for index, (bit, counted) in enumerate(outcomes):
        if not bit and not counted:
            found.append(f"write {index}: a clear lost an event that came after it")
        if index > 0:
            last_bit, last_counted = outcomes[index - 1]
            if bit and not last_bit:
                found.append(f"write {index}: set again after a cleared outcome")
            if last_counted and not counted:
                found.append(f"write {index}: not counted after a counted outcome")
    same_edge = sum(1 for bit, counted in outcomes if bit and counted)
    if same_edge > 1:
        found.append(f"{same_edge} writes met the event at its own edge")
    return found
