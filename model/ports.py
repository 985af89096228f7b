# ===========================================================================
# ports.py -- port framing, record parsing and word packing
# ===========================================================================

from dataclasses import dataclass

from .attitude import PAYLOAD_WORDS, AttitudeRecord
from .geometry import TILE_POSTS, Tile
from .numeric import to_signed, to_unsigned

LINE_WORDS = 512
TILE_WORDS = 1024
COUNT8_MAX = 0xFF


def _check_stream(words, width):
    for start, data in words:
        if start not in (0, 1):
            raise ValueError(f"start marker {start!r} is not 0 or 1")
        if type(data) is not int or not 0 <= data < (1 << width):
            raise ValueError(f"word {data!r} does not fit {width} bits")


# ---------------------------------------------------------------------------
# Pixel words
# ---------------------------------------------------------------------------

def pack_pixels(pixels):
    if len(pixels) % 4:
        raise ValueError("pixels are packed four to a word")
    words = []
    for w in range(len(pixels) // 4):
        word = 0
        for i in range(4):
            pixel = pixels[4 * w + i]
            if type(pixel) is not int or not 0 <= pixel <= 0xFFFF:
                raise ValueError(f"pixel {pixel!r} is not 16 bits")
            word |= pixel << (16 * i)
        words.append(word)
    return words


def unpack_words(words):
    return [(word >> (16 * i)) & 0xFFFF for word in words for i in range(4)]


@dataclass(frozen=True)
class PixelFraming:
    lines: list
    framing_errors: int
    partial_words: int


def frame_pixels(words):
    """Lines as the line store keeps them, from (sol, data) words after rst_n."""
    _check_stream(words, 64)
    lines = []
    current = []
    errors = 0
    started = False
    for sol, data in words:
        if not started:
            if not sol:
                continue
            started = True
        if sol != (len(current) == 0):
            errors += 1
        current.append(data)
        if len(current) == LINE_WORDS:
            lines.append(current)
            current = []
    return PixelFraming(lines, min(errors, COUNT8_MAX), len(current))


# ---------------------------------------------------------------------------
# Attitude records
# ---------------------------------------------------------------------------

def attitude_words(record):
    header = (record.kind << 28) | record.tag
    return [(1, header)] + [(0, to_unsigned(value, 32)) for value in record.payload]


@dataclass(frozen=True)
class AttitudeParse:
    records: list
    framing_errors: int
    partial: bool


def parse_attitude(words):
    """Complete records in arrival order, from (att_start, data) words after rst_n."""
    _check_stream(words, 32)
    records = []
    errors = 0
    started = False
    kind = None
    discarding = False
    header = 0
    payload = []
    for start, data in words:
        if not started:
            if not start:
                continue
            started = True

        # An unknown record counts once at its header, a cut record once at the cut.
        if start:
            if kind is not None:
                errors += 1
            kind = None
            payload = []
            record_type = data >> 28
            discarding = record_type not in PAYLOAD_WORDS
            if discarding:
                errors += 1
            else:
                kind = record_type
                header = data
            continue

        if discarding:
            continue
        if kind is None:
            errors += 1
            continue
        payload.append(to_signed(data, 32))
        if len(payload) == PAYLOAD_WORDS[kind]:
            records.append(AttitudeRecord(kind, header & 0xFFFF, tuple(payload)))
            kind = None

    return AttitudeParse(records, min(errors, COUNT8_MAX), kind is not None)


# ---------------------------------------------------------------------------
# DEM tiles
# ---------------------------------------------------------------------------

def tile_words(tile):
    header = (to_unsigned(tile.origin_x, 24) << 40) | (to_unsigned(tile.origin_y, 24) << 16) | tile.first_line
    words = [(1, header)]
    for r in range(TILE_POSTS):
        for c in range(0, TILE_POSTS, 4):
            word = 0
            for i in range(4):
                word |= to_unsigned(tile.posts[r][c + i], 16) << (16 * i)
            words.append((0, word))
    return words


def decode_tile(header, posts_words):
    if len(posts_words) != TILE_WORDS:
        raise ValueError("a tile has 1,024 post words")
    posts = [[0] * TILE_POSTS for _ in range(TILE_POSTS)]
    for index, word in enumerate(posts_words):
        r, w = divmod(index, 16)
        for i in range(4):
            posts[r][4 * w + i] = to_signed((word >> (16 * i)) & 0xFFFF, 16)
    return Tile(to_signed(header >> 40, 24), to_signed((header >> 16) & 0xFFFFFF, 24),
                header & 0xFFFF, tuple(tuple(row) for row in posts))


@dataclass(frozen=True)
class DemParse:
    tiles: list
    framing_errors: int
    partial: bool


def parse_dem(words):
    """Complete tiles in arrival order, from (dem_start, data) words after rst_n."""
    _check_stream(words, 64)
    tiles = []
    errors = 0
    started = False
    header = None
    posts = []
    for start, data in words:
        if not started:
            if not start:
                continue
            started = True
        if start:
            if header is not None:
                errors += 1
            header = data
            posts = []
            continue
        if header is None:
            errors += 1
            continue
        posts.append(data)
        if len(posts) == TILE_WORDS:
            tiles.append(decode_tile(header, posts))
            header = None
    return DemParse(tiles, min(errors, COUNT8_MAX), header is not None)
