#!/usr/bin/env python3
"""Concarneau-DOF reference model"""

import argparse
import sys
import time
from dataclasses import dataclass

import numpy as np

LUMA_TILE_BYTES = 512
CHROMA_TILE_BYTES = 256
TILE_WIDTH = 64
TILE_HEIGHT = 4
WORD_BYTES = 32
BURST_BYTES = 64
SEGMENT_PIXELS = 32

DEFAULT_COEF = ((0, 64, 0, 0), (-4, 36, 36, -4))

REGISTER_BASE = 0x020
DITHER = 0x050
COEF_P0 = 0x060
COEF_P1 = 0x064

REVISION_ID = {1: 0x444F4601, 2: 0x444F4602}
MONO_CHROMA = 0x80


@dataclass
class Config:
    src_width: int
    src_height: int
    crop_x: int
    crop_y: int
    crop_width: int
    crop_height: int
    y_base: int = 0
    y_stride: int = 0
    c_base: int = 0
    c_stride: int = 0
    dst_base: int = 0
    dst_stride: int = 0
    coef: tuple = DEFAULT_COEF
    dither: bool = True
    mono: bool = False

    @property
    def tile_rows(self):
        return self.src_height // TILE_HEIGHT

    @property
    def first_tile_row(self):
        return self.crop_y // TILE_HEIGHT

    @property
    def last_tile_row(self):
        return self.first_tile_row + self.crop_height // TILE_HEIGHT - 1

    @property
    def first_tile_column(self):
        return self.crop_x // TILE_WIDTH

    @property
    def last_tile_column(self):
        return (self.crop_x + self.crop_width - 1) // TILE_WIDTH


def limit_violations(cfg):
    """Return the frame limits that cfg breaks, empty when the frame is accepted."""
    problems = []
    if not (64 <= cfg.src_width <= 8192 and cfg.src_width % 64 == 0):
        problems.append("source width")
    if not (4 <= cfg.src_height <= 4320 and cfg.src_height % 4 == 0):
        problems.append("source height")
    if cfg.crop_x % 2 or cfg.crop_y % 4:
        problems.append("crop origin")
    if not (32 <= cfg.crop_width <= 7680 and cfg.crop_width % 32 == 0
            and cfg.crop_x + cfg.crop_width <= cfg.src_width):
        problems.append("crop width")
    if not (cfg.crop_height >= 4 and cfg.crop_height % 4 == 0
            and cfg.crop_y + cfg.crop_height <= cfg.src_height):
        problems.append("crop height")
    return problems


# Register view

def _signed_byte(value):
    return value - 256 if value & 0x80 else value


def coef_word(taps):
    return sum((tap & 0xFF) << (8 * k) for k, tap in enumerate(taps))


def coef_taps(word):
    return tuple(_signed_byte((word >> (8 * k)) & 0xFF) for k in range(4))


def to_registers(cfg):
    """Return {offset: value} for the configuration registers 0x020 to 0x064."""
    alignment = {"y_base": 512, "y_stride": 512, "c_base": 256, "c_stride": 256,
                 "dst_base": 64, "dst_stride": 64}
    for name, unit in alignment.items():
        if getattr(cfg, name) % unit:
            raise ValueError(f"{name} is not a multiple of {unit}")
    low = 0xFFFFFFFF
    return {
        0x020: cfg.y_base & low & ~0x1FF,
        0x024: (cfg.y_base >> 32) & 0xFF,
        0x028: cfg.c_base & low & ~0xFF,
        0x02C: (cfg.c_base >> 32) & 0xFF,
        0x030: cfg.y_stride & low & ~0x1FF,
        0x034: cfg.c_stride & low & ~0xFF,
        0x038: (cfg.src_width & 0x3FC0) | ((cfg.src_height & 0x1FFC) << 16),
        0x03C: (cfg.crop_x & 0x1FFE) | ((cfg.crop_y & 0x1FFC) << 16),
        0x040: (cfg.crop_width & 0x1FE0) | ((cfg.crop_height & 0x1FFC) << 16),
        0x044: cfg.dst_base & low & ~0x3F,
        0x048: (cfg.dst_base >> 32) & 0xFF,
        0x04C: cfg.dst_stride & low & ~0x3F,
        DITHER: int(bool(cfg.dither)) | int(bool(cfg.mono)) << 1,
        COEF_P0: coef_word(cfg.coef[0]),
        COEF_P1: coef_word(cfg.coef[1]),
    }


def from_registers(regs, revision=2):
    """Build a Config from {offset: value}, keeping only the bits that the revision implements."""
    return Config(
        y_base=(regs[0x020] & 0xFFFFFE00) | ((regs[0x024] & 0xFF) << 32),
        c_base=(regs[0x028] & 0xFFFFFF00) | ((regs[0x02C] & 0xFF) << 32),
        y_stride=regs[0x030] & 0xFFFFFE00,
        c_stride=regs[0x034] & 0xFFFFFF00,
        src_width=regs[0x038] & 0x3FC0,
        src_height=(regs[0x038] >> 16) & 0x1FFC,
        crop_x=regs[0x03C] & 0x1FFE,
        crop_y=(regs[0x03C] >> 16) & 0x1FFC,
        crop_width=regs[0x040] & 0x1FE0,
        crop_height=(regs[0x040] >> 16) & 0x1FFC,
        dst_base=(regs[0x044] & 0xFFFFFFC0) | ((regs[0x048] & 0xFF) << 32),
        dst_stride=regs[0x04C] & 0xFFFFFFC0,
        dither=bool(regs[DITHER] & 1),
        mono=revision >= 2 and bool(regs[DITHER] & 2),
        coef=(coef_taps(regs[COEF_P0]), coef_taps(regs[COEF_P1])),
    )


def register_words(cfg):
    """Return the 16 words of a case register file."""
    regs = to_registers(cfg)
    words = [regs[REGISTER_BASE + 4 * i] for i in range(13)]
    return words + [regs[COEF_P0], regs[COEF_P1], 0]


def config_from_words(words, revision=2):
    regs = {REGISTER_BASE + 4 * i: words[i] for i in range(13)}
    regs[COEF_P0] = words[13]
    regs[COEF_P1] = words[14]
    return from_registers(regs, revision)


# Memory

class Memory:
    """Byte-addressed memory, zero where nothing was written."""

    def __init__(self):
        self.data = bytearray()

    def write(self, address, payload):
        end = address + len(payload)
        if end > len(self.data):
            self.data.extend(bytes(end - len(self.data)))
        self.data[address:end] = payload

    def read(self, address, length):
        chunk = bytes(self.data[address:address + length])
        return chunk + bytes(length - len(chunk))

    def load(self, regions):
        for address, payload in regions:
            self.write(address, payload)


# Tile layout

def _containers(samples, low_bits):
    words = samples.astype(np.uint16) << 6
    if low_bits is not None:
        words |= low_bits.astype(np.uint16) & 0x3F
    return words.astype("<u2")


def pack_frame(cfg, luma, chroma, low_bits_luma=None, low_bits_chroma=None):
    """Return the (address, bytes) regions that hold the frame as tiles.

    One region is produced per tile row. Bits 5:0 of every container are zero unless
    low_bits_* arrays of the plane shapes are given.
    """
    height, width = luma.shape
    columns = width // TILE_WIDTH
    regions = []

    # Lay luma out as tile rows of 64 x 4 tiles, row-major inside a tile
    words = _containers(luma, low_bits_luma)
    tiles = words.reshape(height // 4, 4, columns, TILE_WIDTH).transpose(0, 2, 1, 3)
    for t in range(height // 4):
        regions.append((cfg.y_base + t * cfg.y_stride, tiles[t].tobytes()))

    # Lay chroma out as tile rows of two chroma rows
    words = _containers(chroma, low_bits_chroma)
    tiles = words.reshape(height // 4, 2, columns, TILE_WIDTH).transpose(0, 2, 1, 3)
    for u in range(height // 4):
        regions.append((cfg.c_base + u * cfg.c_stride, tiles[u].tobytes()))
    return regions


@dataclass
class TileRead:
    step: int
    kind: str
    row: int
    column: int
    address: int
    arid: int
    arlen: int


def tile_reads(cfg):
    """Return the tile reads of a frame in issue order."""
    t0, t1 = cfg.first_tile_row, cfg.last_tile_row
    last_row = cfg.tile_rows - 1
    reads = []
    for t in range(max(t0 - 2, -1), t1 + 1):
        for k in range(cfg.first_tile_column, cfg.last_tile_column + 1):
            if t >= t0:
                address = cfg.y_base + t * cfg.y_stride + k * LUMA_TILE_BYTES
                reads.append(TileRead(t, "luma", t, k, address, 0, 15))
            if t + 1 <= last_row:
                address = cfg.c_base + (t + 1) * cfg.c_stride + k * CHROMA_TILE_BYTES
                reads.append(TileRead(t, "chroma", t + 1, k, address, 1, 7))
    return reads


def fetch_planes(cfg, memory):
    """Read the tiles of tile_reads() from memory into planes.

    Samples that no read covers are -1, so a sample used without being fetched shows.
    """
    luma = np.full((cfg.src_height, cfg.src_width), -1, dtype=np.int32)
    chroma = np.full((cfg.src_height // 2, cfg.src_width), -1, dtype=np.int32)
    for read in tile_reads(cfg):
        columns = slice(read.column * TILE_WIDTH, (read.column + 1) * TILE_WIDTH)
        if read.kind == "luma":
            raw = memory.read(read.address, LUMA_TILE_BYTES)
            rows = slice(4 * read.row, 4 * read.row + 4)
            shape = (4, TILE_WIDTH)
            plane = luma
        else:
            raw = memory.read(read.address, CHROMA_TILE_BYTES)
            rows = slice(2 * read.row, 2 * read.row + 2)
            shape = (2, TILE_WIDTH)
            plane = chroma
        plane[rows, columns] = np.frombuffer(raw, dtype="<u2").reshape(shape) >> 6
    return luma, chroma


# Crop and vertical chroma filter

def crop_luma(cfg, luma):
    rows = slice(cfg.crop_y, cfg.crop_y + cfg.crop_height)
    columns = slice(cfg.crop_x, cfg.crop_x + cfg.crop_width)
    return np.asarray(luma[rows, columns], dtype=np.int64)


def kept_taps(coef, taps=4):
    """Zero the taps that a filter with fewer than four taps drops."""
    keep = {4: (0, 1, 2, 3), 3: (0, 1, 2), 2: (1, 2)}[taps]
    return tuple(tuple(c if k in keep else 0 for k, c in enumerate(phase)) for phase in coef)


def filter_rows(cfg, y):
    """Return the source chroma rows and phase used by crop row y."""
    t = (cfg.crop_y + y) // 4
    r = y % 4
    b = 2 * t - 1 + (1 if r >= 2 else 0)
    last = cfg.src_height // 2 - 1
    rows = [min(max(b + k, 0), last) for k in range(4)]
    return rows, r % 2


def upsample_chroma(cfg, chroma, taps=4):
    """Return C10 for every crop pixel, shape (crop_height, crop_width)."""
    coef = kept_taps(cfg.coef, taps)
    columns = slice(cfg.crop_x, cfg.crop_x + cfg.crop_width)
    out = np.empty((cfg.crop_height, cfg.crop_width), dtype=np.int64)
    for y in range(cfg.crop_height):
        rows, phase = filter_rows(cfg, y)
        acc = np.zeros(cfg.crop_width, dtype=np.int64)
        for k in range(4):
            acc += coef[phase][k] * np.asarray(chroma[rows[k], columns], dtype=np.int64)
        out[y] = np.clip((acc + 32) >> 6, 0, 1023)
    return out


# Floyd-Steinberg dither

def quantize(v, pull):
    """Return the 8-bit sample and the error for sample v and error sum E = pull."""
    s = 16 * v + pull
    q = min(max((s + 32) >> 6, 0), 255)
    e = min(max((s - 64 * q + 8) >> 4, -32), 31)
    return q, e


def dither_plane(values, distance, enable=True):
    """Dither 10-bit samples to 8 bits, row by row, left to right.

    This is the reference form. dither_fast() gives the same result and is used for
    large frames.
    """
    height, width = values.shape
    out = np.zeros((height, width), dtype=np.uint8)
    above = [0] * width
    for y in range(height):
        row = [int(v) for v in values[y]]
        error = [0] * width
        for x in range(width):
            left = error[x - distance] if x >= distance else 0
            above_left = above[x - distance] if x >= distance else 0
            above_right = above[x + distance] if x + distance < width else 0
            pull = 7 * left + 3 * above_right + 5 * above[x] + above_left
            q, e = quantize(row[x], pull)
            if enable:
                error[x] = e
            out[y, x] = q
        above = error
    return out


def _dither_wavefront(values):
    # Pixel (x, y) depends on pixels with a smaller x + 2y, so every anti-diagonal
    # x + 2y = tau is computed as one vector.
    height, width = values.shape
    error = np.zeros((height + 1, width + 2), dtype=np.int32)
    out = np.zeros((height, width), dtype=np.uint8)
    for tau in range(width + 2 * (height - 1)):
        low = max(0, (tau - width + 2) // 2)
        high = min(height - 1, tau // 2)
        ys = np.arange(low, high + 1)
        xs = tau - 2 * ys
        pull = (7 * error[ys + 1, xs] + 3 * error[ys, xs + 2]
                + 5 * error[ys, xs + 1] + error[ys, xs])
        s = 16 * values[ys, xs] + pull
        q = np.clip((s + 32) >> 6, 0, 255)
        error[ys + 1, xs + 1] = np.clip((s - 64 * q + 8) >> 4, -32, 31)
        out[ys, xs] = q
    return out


def dither_fast(values, distance, enable=True):
    """Vector form of dither_plane().

    With distance 2 the even and odd columns never meet, so each is dithered with
    distance 1 on its own.
    """
    values = np.asarray(values, dtype=np.int32)
    if not enable:
        return np.minimum((values + 2) >> 2, 255).astype(np.uint8)
    out = np.empty(values.shape, dtype=np.uint8)
    for phase in range(distance):
        out[:, phase::distance] = _dither_wavefront(values[:, phase::distance])
    return out


def dither(values, distance, enable=True):
    height, width = values.shape
    if height >= 64 and width >= 64:
        return dither_fast(values, distance, enable)
    return dither_plane(values, distance, enable)


# Output

def output_rows(cfg, luma_q, chroma_q):
    """Return one (address, bytes) per crop row, YUYV."""
    rows = []
    for y in range(cfg.crop_height):
        line = np.empty(2 * cfg.crop_width, dtype=np.uint8)
        line[0::2] = luma_q[y]
        line[1::2] = chroma_q[y]
        rows.append((cfg.dst_base + y * cfg.dst_stride, line.tobytes()))
    return rows


def write_bursts(cfg, rows):
    """Return the 64-byte bursts of a frame in write order."""
    bursts = []
    for group in range(cfg.crop_height // 4):
        for segment in range(cfg.crop_width // SEGMENT_PIXELS):
            for lane in range(4):
                address, line = rows[4 * group + lane]
                offset = segment * BURST_BYTES
                bursts.append((address + offset, line[offset:offset + BURST_BYTES]))
    return bursts


# Whole frame

def process_planes(cfg, luma, chroma, taps=4):
    """Run crop, filter and dither on source planes, return the output rows."""
    y10 = crop_luma(cfg, luma)
    c10 = upsample_chroma(cfg, chroma, taps)
    luma_q = dither(y10, 1, cfg.dither)
    chroma_q = dither(c10, 2, cfg.dither)

    # Replace every chroma byte under MONO
    if cfg.mono:
        chroma_q = np.full_like(chroma_q, MONO_CHROMA)
    return output_rows(cfg, luma_q, chroma_q)


def run_frame(cfg, memory, taps=4):
    """Fetch the frame's tiles from memory and return its output rows."""
    problems = limit_violations(cfg)
    if problems:
        raise ValueError("configuration rejected: " + ", ".join(problems))
    luma, chroma = fetch_planes(cfg, memory)
    if (crop_luma(cfg, luma) < 0).any():
        raise AssertionError("tile fetch misses luma samples of the crop")
    needed = sorted({row for y in range(cfg.crop_height) for row in filter_rows(cfg, y)[0]})
    columns = slice(cfg.crop_x, cfg.crop_x + cfg.crop_width)
    if (chroma[needed, columns] < 0).any():
        raise AssertionError("tile fetch misses chroma samples of the filter")
    return process_planes(cfg, luma, chroma, taps)


# Case files

def words_of(regions):
    """Split (address, bytes) regions into {word address: 32 bytes}."""
    words = {}
    for address, payload in regions:
        if address % WORD_BYTES or len(payload) % WORD_BYTES:
            raise ValueError("region is not word aligned")
        for offset in range(0, len(payload), WORD_BYTES):
            words[(address + offset) // WORD_BYTES] = payload[offset:offset + WORD_BYTES]
    return words


def format_memh(words, title):
    lines = [f"// {title}"]
    previous = None
    for index in sorted(words):
        if previous is None or index != previous + 1:
            lines.append(f"@{index:x}")
        lines.append(words[index][::-1].hex())
        previous = index
    return "\n".join(lines) + "\n"


def parse_memh(text, width_digits=64):
    """Return {address: int} from $readmemh text."""
    values = {}
    address = 0
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        for token in line.split():
            if token.startswith("@"):
                address = int(token[1:], 16)
            else:
                if len(token) > width_digits:
                    raise ValueError(f"word {token} is too wide")
                values[address] = int(token, 16)
                address += 1
    return values


def read_memory_file(path):
    memory = Memory()
    for index, value in parse_memh(open(path).read()).items():
        memory.write(index * WORD_BYTES, value.to_bytes(WORD_BYTES, "little"))
    return memory


def read_config_file(path, revision=2):
    words = parse_memh(open(path).read(), width_digits=8)
    return config_from_words([words.get(i, 0) for i in range(16)], revision)


# Command line

def _case_paths(prefix):
    return prefix + "_regs.memh", prefix + "_src.memh", prefix + "_dst.memh"


def command_run(args):
    regs_path, src_path, dst_path = _case_paths(args.case)
    cfg = read_config_file(regs_path, args.revision)
    memory = read_memory_file(src_path)
    rows = run_frame(cfg, memory, args.taps)
    text = format_memh(words_of(rows), "Output of model/dof_model.py")
    if args.check:
        expected = parse_memh(open(dst_path).read())
        actual = parse_memh(text)
        bad = sorted(i for i in set(expected) | set(actual) if expected.get(i) != actual.get(i))
        for index in bad[:10]:
            print(f"word {index:#07x} expected {expected.get(index, 0):064x}")
            print(f"{'model':>21} {actual.get(index, 0):064x}")
        print(f"{args.case}: {len(actual)} words, {len(bad)} differ")
        return 1 if bad else 0
    if args.output:
        open(args.output, "w").write(text)
    else:
        sys.stdout.write(text)
    return 0


def command_fetch(args):
    cfg = read_config_file(_case_paths(args.case)[0], args.revision)
    for read in tile_reads(cfg):
        print(f"step {read.step:5d} {read.kind:6s} row {read.row:5d} column {read.column:4d} "
              f"addr {read.address:#012x} id {read.arid} len {read.arlen}")
    return 0


def command_full(args):
    width, height = 7680, 4320
    rng = np.random.default_rng(1)
    cfg = Config(src_width=width, src_height=height, crop_x=0, crop_y=0,
                 crop_width=width, crop_height=height,
                 y_stride=width * 8, c_base=width * height * 2, c_stride=width * 4,
                 dst_base=width * height * 3, dst_stride=width * 2)
    luma = rng.integers(0, 1024, (height, width), dtype=np.int32)
    chroma = rng.integers(0, 1024, (height // 2, width), dtype=np.int32)

    start = time.time()
    memory = Memory()
    memory.load(pack_frame(cfg, luma, chroma))
    print(f"pack: {time.time() - start:.1f} s")

    start = time.time()
    rows = run_frame(cfg, memory, args.taps)
    elapsed = time.time() - start
    print(f"frame {width} x {height}: {elapsed:.1f} s, {len(rows)} rows")

    # Time the reference dither on one row group and scale it to the frame
    start = time.time()
    group = Config(**{**cfg.__dict__, "crop_height": 4})
    process_planes(group, luma, chroma, args.taps)
    group_time = time.time() - start
    print(f"one row group with the reference dither: {group_time:.3f} s, "
          f"{group_time * height / 4:.0f} s scaled to the frame")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Concarneau-DOF reference model")
    parser.add_argument("--taps", type=int, default=4, choices=(2, 3, 4))
    parser.add_argument("--revision", type=int, default=2, choices=sorted(REVISION_ID),
                        help="1 ignores DITHER.MONO, as revision A does")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("run", help="compute the output of a case")
    run.add_argument("case", help="case path prefix, such as tests/cases/crop96")
    run.add_argument("-o", "--output", help="write the output memh here")
    run.add_argument("--check", action="store_true", help="compare with the case's _dst.memh")
    fetch = sub.add_parser("fetch", help="list the tile reads of a case")
    fetch.add_argument("case")
    sub.add_parser("full", help="time a 7680 x 4320 frame")
    args = parser.parse_args(argv)
    return {"run": command_run, "fetch": command_fetch, "full": command_full}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
