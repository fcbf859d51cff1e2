"""Bit-exact reference model of the stereo hole-fill disparity engine."""

from dataclasses import dataclass, field

import numpy as np

DISPARITIES = 32
TILE_WIDTH = 64
BEAT_BYTES = 16
BURST_BEATS = 16
COLOUR_BURST_BEATS = 8
RESULT_BURST_BYTES = 64
PAGE_BYTES = 4096
ADDRESS_MASK = (1 << 40) - 1

# plane numbers of PLANE_BASE[n]
LUMA_LEFT, LUMA_RIGHT, COLOUR_LEFT, COLOUR_RIGHT, EYE_LEFT, EYE_RIGHT, MASK_LEFT, MASK_RIGHT = range(8)

# path order in every returned array
PATHS = ("left", "up_left", "up", "up_right")

# census neighbours in bit order
CENSUS_OFFSETS = [(dy, dx) for dy in range(-2, 3) for dx in range(-2, 3) if (dy, dx) != (0, 0)]

_POPCOUNT8 = np.array([bin(v).count("1") for v in range(256)], dtype=np.int16)

# register offsets
CTRL = 0x000
STATUS = 0x004
IRQ_ENABLE = 0x008
ERROR_ADDR_LO = 0x00C
ERROR_ADDR_HI = 0x010
TILES_DONE = 0x014
TILES_SKIPPED = 0x018
DESC_BASE_LO = 0x020
DESC_BASE_HI = 0x024
DESC_COUNT = 0x028
IMAGE_SIZE = 0x02C
PLANE_BASE_LO = 0x030
LUMA_STRIDE = 0x070
COLOUR_STRIDE = 0x074
EYE_STRIDE = 0x078
MASK_STRIDE = 0x07C

# STATUS bits
STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_REFUSED = 1 << 2
STATUS_AXI_ERROR = 1 << 3
STATUS_DESC_ERROR = 1 << 4
STATUS_CORE_RESET = 1 << 5
STATUS_JOB_LOST = 1 << 6
STATUS_START_PENDING = 1 << 7


def _plane_mask(n):
    return 0xFF_FFFF_FF00 if n in (EYE_LEFT, EYE_RIGHT) else 0xFF_FFFF_FFF0


@dataclass
class Job:
    """Register values of one job, held as the hardware holds them (hardwired bits cleared)."""

    desc_base: int = 0
    desc_count: int = 0
    width: int = 0
    height: int = 0
    plane_base: list = field(default_factory=lambda: [0] * 8)
    luma_stride: int = 0
    colour_stride: int = 0
    eye_stride: int = 0
    mask_stride: int = 0

    def __post_init__(self):
        self.desc_base &= 0xFF_FFFF_FFE0
        self.desc_count &= 0xFFFF
        self.width &= 0x7FF
        self.height &= 0x7FF
        self.plane_base = [base & _plane_mask(n) for n, base in enumerate(self.plane_base)]
        self.luma_stride &= 0xFFF0
        self.colour_stride &= 0xFFF0
        self.eye_stride &= 0xFF00
        self.mask_stride &= 0xFFF0

    @classmethod
    def from_registers(cls, registers):
        """Build a job from {offset: 32-bit value} as written over AHB-Lite."""
        value = lambda offset: registers.get(offset, 0) & 0xFFFF_FFFF
        bases = [value(PLANE_BASE_LO + 8 * n) | (value(PLANE_BASE_LO + 8 * n + 4) & 0xFF) << 32
                 for n in range(8)]
        return cls(desc_base=value(DESC_BASE_LO) | (value(DESC_BASE_HI) & 0xFF) << 32,
                   desc_count=value(DESC_COUNT),
                   width=value(IMAGE_SIZE),
                   height=value(IMAGE_SIZE) >> 16,
                   plane_base=bases,
                   luma_stride=value(LUMA_STRIDE),
                   colour_stride=value(COLOUR_STRIDE),
                   eye_stride=value(EYE_STRIDE),
                   mask_stride=value(MASK_STRIDE))

    def register_writes(self):
        """List of (offset, value) that sets up this job, CTRL excluded."""
        writes = [(DESC_BASE_LO, self.desc_base & 0xFFFF_FFFF), (DESC_BASE_HI, self.desc_base >> 32),
                  (DESC_COUNT, self.desc_count), (IMAGE_SIZE, self.width | self.height << 16)]
        for n, base in enumerate(self.plane_base):
            writes += [(PLANE_BASE_LO + 8 * n, base & 0xFFFF_FFFF), (PLANE_BASE_LO + 8 * n + 4, base >> 32)]
        writes += [(LUMA_STRIDE, self.luma_stride), (COLOUR_STRIDE, self.colour_stride),
                   (EYE_STRIDE, self.eye_stride), (MASK_STRIDE, self.mask_stride)]
        return writes


@dataclass
class Descriptor:
    x0: int
    y0: int
    height: int
    eye: int
    d_bg: int
    p1: int
    p2: int
    threshold: int

    @classmethod
    def from_bytes(cls, raw):
        raw = bytes(raw)
        return cls(x0=int.from_bytes(raw[0:2], "little") & 0x7FF,
                   y0=int.from_bytes(raw[2:4], "little") & 0x7FF,
                   height=raw[4],
                   eye=raw[5] & 1,
                   d_bg=raw[6],
                   p1=raw[8],
                   p2=raw[9],
                   threshold=int.from_bytes(raw[10:12], "little") & 0x3FF)

    def to_bytes(self):
        raw = bytearray(32)
        raw[0:2] = self.x0.to_bytes(2, "little")
        raw[2:4] = self.y0.to_bytes(2, "little")
        raw[4] = self.height
        raw[5] = self.eye
        raw[6] = self.d_bg
        raw[8] = self.p1
        raw[9] = self.p2
        raw[10:12] = self.threshold.to_bytes(2, "little")
        return bytes(raw)

    def command(self, job):
        """sgm_pkg::tile_command_t as an integer (in_data[85:0] of a COMMAND beat)."""
        fields = [(job.width, 11), (job.height, 11), (self.x0, 11), (self.y0, 11), (self.height, 7),
                  (self.eye, 1), (self.d_bg, 8), (self.p1, 8), (self.p2, 8), (self.threshold, 10)]
        value = 0
        for field_value, bits in fields:
            value = value << bits | (field_value & ((1 << bits) - 1))
        return value

    def is_legal(self, job):
        """The descriptor check; a descriptor that fails it is skipped with DESC_ERROR."""
        return (self.x0 % TILE_WIDTH == 0 and 8 <= self.height <= 64 and self.height % 2 == 0
                and self.x0 < job.width and self.y0 < job.height)


@dataclass
class Result:
    tiles_done: int = 0
    tiles_skipped: int = 0
    axi_error: bool = False
    desc_error: bool = False
    error_addr: int = None              # ERROR_ADDR when only one transfer can have failed first
    error_candidates: set = field(default_factory=set)  # every address that can be reported
    tiles: list = field(default_factory=list)           # (Descriptor, outcome) in list order
    pixels_filled: int = 0
    overlap: bool = False               # two tiles filled one pixel: which value lands is free
    read_after_write: bool = False      # a fetched beat holds filled bytes: outcome is free

    def status(self):
        """STATUS after completion (DONE plus the error bits; BUSY and START_PENDING clear)."""
        return (STATUS_DONE | (STATUS_AXI_ERROR if self.axi_error else 0)
                | (STATUS_DESC_ERROR if self.desc_error else 0))


# arithmetic

def census(luma, columns, rows):
    """24-bit census of a 2-D luma image (Hi x W, uint8) at image columns and rows.

    columns and rows broadcast together; any integer is allowed, the image is extended by
    clamping. Returns int64 codes, bit i for CENSUS_OFFSETS[i].
    """
    luma = np.asarray(luma)
    height, width = luma.shape
    columns, rows = np.broadcast_arrays(np.asarray(columns), np.asarray(rows))
    sample = lambda c, r: luma[np.clip(r, 0, height - 1), np.clip(c, 0, width - 1)].astype(np.int16)
    centre = sample(columns, rows)
    code = np.zeros(columns.shape, dtype=np.int64)
    for bit, (dy, dx) in enumerate(CENSUS_OFFSETS):
        code |= (sample(columns + dx, rows + dy) < centre).astype(np.int64) << bit
    return code


def _census_patch(patch):
    """Census of every pixel of patch[2:-2, 2:-2] from a patch already extended by clamping."""
    patch = patch.astype(np.int16)
    rows, columns = patch.shape[0] - 4, patch.shape[1] - 4
    centre = patch[2:2 + rows, 2:2 + columns]
    code = np.zeros((rows, columns), dtype=np.int64)
    for bit, (dy, dx) in enumerate(CENSUS_OFFSETS):
        neighbour = patch[2 + dy:2 + dy + rows, 2 + dx:2 + dx + columns]
        code |= (neighbour < centre).astype(np.int64) << bit
    return code


def hamming(a, b):
    """Popcount of a xor b for 24-bit codes, 0..24."""
    x = np.bitwise_xor(a, b)
    return (_POPCOUNT8[x & 0xFF] + _POPCOUNT8[(x >> 8) & 0xFF] + _POPCOUNT8[(x >> 16) & 0xFF]).astype(np.int16)


def path_step(previous, cost, p1, p2):
    """One SGM step: L(p, k) from L(q, .) along the last axis (32 indices).

    previous and cost have shape (..., 32); p1 and p2 broadcast against (..., 1).
    """
    previous = previous.astype(np.int32)
    minimum = previous.min(axis=-1, keepdims=True)
    big = np.full(previous.shape[:-1] + (1,), 1 << 20, dtype=np.int32)
    lower = np.concatenate([big, previous[..., :-1] + p1], axis=-1)
    upper = np.concatenate([previous[..., 1:] + p1, big], axis=-1)
    best = np.minimum(np.minimum(previous, lower), np.minimum(upper, minimum + p2))
    return np.minimum(255, cost.astype(np.int32) + best - minimum).astype(np.int16)


def aggregate(cost, p1, p2):
    """The four path costs of whole tiles.

    cost has shape (..., H, 64, 32); p1 and p2 are scalars or arrays of shape (...) for a batch
    of tiles. Returns int16 of shape (4, ..., H, 64, 32) in PATHS order.
    """
    cost = np.asarray(cost, dtype=np.int16)
    batch = cost.shape[:-3]
    p1 = np.asarray(p1, dtype=np.int32).reshape(batch + (1, 1))
    p2 = np.asarray(p2, dtype=np.int32).reshape(batch + (1, 1))
    rows = cost.shape[-3]
    paths = np.empty((4,) + cost.shape, dtype=np.int16)
    left, up_left, up, up_right = paths

    # left path
    left[..., 0, :] = cost[..., 0, :]
    for x in range(1, TILE_WIDTH):
        left[..., x, :] = path_step(left[..., x - 1, :], cost[..., x, :], p1, p2)

    # paths from the row above
    up[..., 0, :, :] = cost[..., 0, :, :]
    up_left[..., 0, :, :] = cost[..., 0, :, :]
    up_right[..., 0, :, :] = cost[..., 0, :, :]
    for y in range(1, rows):
        row = cost[..., y, :, :]
        up[..., y, :, :] = path_step(up[..., y - 1, :, :], row, p1, p2)
        up_left[..., y, 0, :] = row[..., 0, :]
        up_left[..., y, 1:, :] = path_step(up_left[..., y - 1, :-1, :], row[..., 1:, :], p1, p2)
        up_right[..., y, -1, :] = row[..., -1, :]
        up_right[..., y, :-1, :] = path_step(up_right[..., y - 1, 1:, :], row[..., :-1, :], p1, p2)
    return paths


def winner(total, threshold):
    """Lowest k with S(p, k) <= min S + T. total has shape (..., 32)."""
    total = np.asarray(total, dtype=np.int32)
    threshold = np.asarray(threshold, dtype=np.int32)
    limit = total.min(axis=-1, keepdims=True) + threshold.reshape(threshold.shape + (1,) * (total.ndim - threshold.ndim))
    return np.argmax(total <= limit, axis=-1).astype(np.int16)


# memory access

class _ReadView:
    """Memory as the block sees it on R: erroring beats carry error_data when it is given."""

    def __init__(self, memory, read_errors, error_data):
        self.memory = memory
        self.ranges = [(int(a), int(b)) for a, b in read_errors if b > a]
        self.data = memory
        if self.ranges and error_data is not None:
            self.data = memory.copy()
            for start, end in self.ranges:
                first = start & ~(BEAT_BYTES - 1)
                last = (end + BEAT_BYTES - 1) & ~(BEAT_BYTES - 1)
                self.data[first:min(last, len(memory))] = error_data

    def beat_error(self, addresses):
        """True where the 16-byte beat that holds each address gets an error response."""
        addresses = np.asarray(addresses, dtype=np.int64)
        beat = addresses & ~np.int64(BEAT_BYTES - 1)
        error = np.zeros(addresses.shape, dtype=bool)
        for start, end in self.ranges:
            error |= (beat < end) & (beat + BEAT_BYTES > start)
        return error

    def read(self, addresses):
        addresses = np.asarray(addresses, dtype=np.int64)
        if addresses.size and (addresses.min() < 0 or addresses.max() >= len(self.data)):
            raise IndexError("read outside the memory image")
        return self.data[addresses]


def _clamp(value, low, high):
    return np.clip(value, low, high)


def _other_camera(eye):
    return 1 - eye


def _reference_columns(descriptor):
    return descriptor.x0 - 2, descriptor.x0 + TILE_WIDTH + 1


def _other_columns(descriptor):
    x0, d_bg = descriptor.x0, descriptor.d_bg
    if descriptor.eye == 0:
        return x0 - d_bg - DISPARITIES - 1, x0 - d_bg + TILE_WIDTH + 1
    return x0 + d_bg - 2, x0 + d_bg + DISPARITIES + TILE_WIDTH


def _colour_columns(descriptor):
    x0, d_bg = descriptor.x0, descriptor.d_bg
    if descriptor.eye == 0:
        return x0 - d_bg - DISPARITIES + 1, x0 - d_bg + TILE_WIDTH - 1
    return x0 + d_bg, x0 + d_bg + DISPARITIES + TILE_WIDTH - 2


def _luma_patch(view, job, camera, first_column, last_column, first_row, last_row):
    columns = _clamp(np.arange(first_column, last_column + 1), 0, job.width - 1)
    rows = _clamp(np.arange(first_row, last_row + 1), 0, job.height - 1)
    addresses = (job.plane_base[LUMA_LEFT + camera] + rows[:, None] * job.luma_stride) + columns[None, :]
    return view.read(addresses & ADDRESS_MASK)


def bursts(address, beats, cap=BURST_BEATS):
    """Split a row fetch of whole beats into INCR bursts: at most cap beats, no 4 KB crossing."""
    result = []
    while beats > 0:
        room = (PAGE_BYTES - (address % PAGE_BYTES)) // BEAT_BYTES
        length = min(beats, cap, room)
        result.append((address, length))
        address += length * BEAT_BYTES
        beats -= length
    return result


def single_beats(bursts_of_row):
    """Luma is read one beat a burst."""
    return [(address + BEAT_BYTES * b, 1) for address, beats in bursts_of_row for b in range(beats)]


def row_fetches(job, descriptor):
    """The tile's read streams as the request generator issues them.

    Returns a dict with keys 'luma', 'colour', 'mask'; each is a list of row fetches in issue
    order, a row fetch being a list of (address, beats) bursts.
    """
    own, other = descriptor.eye, _other_camera(descriptor.eye)
    y0, rows = descriptor.y0, descriptor.height

    def fetch(base, stride, row, first_column, last_column, pixel_bytes, cap=BURST_BEATS):
        first_column = int(_clamp(first_column, 0, job.width - 1))
        last_column = int(_clamp(last_column, 0, job.width - 1))
        row_address = base + int(_clamp(row, 0, job.height - 1)) * stride
        first_beat = first_column * pixel_bytes // BEAT_BYTES
        last_beat = (last_column * pixel_bytes + pixel_bytes - 1) // BEAT_BYTES
        return bursts((row_address + first_beat * BEAT_BYTES) & ADDRESS_MASK, last_beat - first_beat + 1, cap)

    def mask_fetch(row):
        row_address = job.plane_base[MASK_LEFT + own] + int(_clamp(row, 0, job.height - 1)) * job.mask_stride
        return bursts((row_address + (descriptor.x0 // 8 & ~(BEAT_BYTES - 1))) & ADDRESS_MASK, 1)

    luma, colour, mask = [], [], []
    reference = _reference_columns(descriptor)
    other_span = _other_columns(descriptor)
    colour_span = _colour_columns(descriptor)
    for r in range(y0 - 2, y0 + rows + 2):
        luma.append(single_beats(fetch(job.plane_base[LUMA_LEFT + own], job.luma_stride, r, *reference, 1)))
        luma.append(single_beats(fetch(job.plane_base[LUMA_LEFT + other], job.luma_stride, r, *other_span, 1)))
    for r in range(y0, y0 + rows):
        colour.append(fetch(job.plane_base[COLOUR_LEFT + other], job.colour_stride, r, *colour_span, 3,
                            COLOUR_BURST_BEATS))
        mask.append(mask_fetch(r))
    return {"luma": luma, "colour": colour, "mask": mask}


def result_rows(job, descriptor):
    """Image rows and addresses of the tile's result rows (rows with Y < Hi), each the first burst's."""
    base = job.plane_base[EYE_LEFT + descriptor.eye]
    last = min(descriptor.y0 + descriptor.height, job.height)
    return [(y, (base + y * job.eye_stride + descriptor.x0 * 4) & ADDRESS_MASK)
            for y in range(descriptor.y0, last)]


# one tile

def _tile_cost(view, job, descriptor):
    own, other = descriptor.eye, _other_camera(descriptor.eye)
    y0, rows = descriptor.y0, descriptor.height
    first_row, last_row = y0 - 2, y0 + rows + 1

    reference = _census_patch(_luma_patch(view, job, own, *_reference_columns(descriptor), first_row, last_row))
    first_other = _other_columns(descriptor)[0] + 2
    other_census = _census_patch(_luma_patch(view, job, other, *_other_columns(descriptor), first_row, last_row))

    # other column of each window index
    x = np.arange(TILE_WIDTH)[:, None]
    k = np.arange(DISPARITIES)[None, :]
    if descriptor.eye == 0:
        index = (descriptor.x0 + x - descriptor.d_bg - k) - first_other
    else:
        index = (descriptor.x0 + x + descriptor.d_bg + k) - first_other
    census_other = other_census[:, index]
    cost = hamming(reference[:, :, None], census_other)
    return reference, census_other, cost


def _tile_fill(view, job, descriptor, k_win):
    """Filled pixels and their RGBA values from the winners of one tile."""
    own, other = descriptor.eye, _other_camera(descriptor.eye)
    rows = descriptor.height
    image_rows = descriptor.y0 + np.arange(rows)
    image_columns = descriptor.x0 + np.arange(TILE_WIDTH)
    inside = (image_rows[:, None] < job.height) & (image_columns[None, :] < job.width)

    # hole mask
    mask_rows = _clamp(image_rows, 0, job.height - 1)
    mask_address = (job.plane_base[MASK_LEFT + own] + mask_rows[:, None] * job.mask_stride
                    + (image_columns[None, :] >> 3)) & ADDRESS_MASK
    mask_bytes = view.read(mask_address)
    holes = ((mask_bytes >> (image_columns[None, :] & 7)) & 1).astype(bool)
    holes &= ~view.beat_error(mask_address)
    filled = holes & inside

    # colour at the winning disparity
    disparity = descriptor.d_bg + k_win.astype(np.int64)
    source = image_columns[None, :] - disparity if descriptor.eye == 0 else image_columns[None, :] + disparity
    source = _clamp(source, 0, job.width - 1)
    colour_address = (job.plane_base[COLOUR_LEFT + other] + mask_rows[:, None] * job.colour_stride
                      + 3 * source) & ADDRESS_MASK
    rgba = np.zeros((rows, TILE_WIDTH, 4), dtype=np.uint8)
    for byte in range(3):
        rgba[:, :, byte] = np.where(filled, view.read(colour_address + byte), 0)
    rgba[:, :, 3] = np.where(filled, 255, 0)
    return filled, rgba


def tile_detail(memory, job, descriptor, read_errors=(), error_data=None):
    """Every intermediate value of one legal tile, for unit tests.

    Arrays are indexed [y, x] or [y, x, k] with tile-relative y in 0..H-1, x in 0..63 and window
    index k in 0..31: census_ref (H, 64), census_other (H, 64, 32), cost (H, 64, 32),
    paths (4, H, 64, 32) in PATHS order, total S (H, 64, 32), k_win (H, 64), d_win (H, 64),
    filled (H, 64) bool and rgba (H, 64, 4) with zeros where not filled.
    """
    memory = np.frombuffer(bytes(memory), dtype=np.uint8) if not isinstance(memory, np.ndarray) else memory
    view = _ReadView(memory, read_errors, error_data)
    census_ref, census_other, cost = _tile_cost(view, job, descriptor)
    paths = aggregate(cost, descriptor.p1, descriptor.p2)
    total = paths.astype(np.int32).sum(axis=0)
    k_win = winner(total, descriptor.threshold)
    filled, rgba = _tile_fill(view, job, descriptor, k_win)
    return {"census_ref": census_ref, "census_other": census_other, "cost": cost, "paths": paths,
            "total": total, "k_win": k_win, "d_win": descriptor.d_bg + k_win.astype(np.int32),
            "filled": filled, "rgba": rgba}


# whole job

def run_job(memory, job, read_errors=(), write_errors=(), error_data=None, error_address="beat"):
    """Run one job on a memory image and return (memory after the job, Result).

    read_errors and write_errors are half-open byte ranges [start, end). A read beat gets an error
    response when its 16-byte beat overlaps a read range; it then carries error_data in every byte
    (an int), or the memory contents when error_data is None. Each result row is written as four
    bursts of 64 bytes. A burst gets an error response when it overlaps a write range, and bytes
    inside a write range are not written.

    error_address selects what ERROR_ADDR holds for a read error: 'beat' (address of the failing
    beat) or 'burst' (ARADDR of its burst). A write error reports the AWADDR of the first failing
    64-byte burst of the tile, because a tile's bursts return in order. The result's
    error_candidates holds every address that can arrive first, because engines run in parallel
    and return order is free across IDs; error_addr is set when there is exactly one.
    """
    memory = (np.frombuffer(bytes(memory), dtype=np.uint8).copy() if not isinstance(memory, np.ndarray)
              else memory.copy())
    view = _ReadView(memory, read_errors, error_data)
    if view.data is memory:
        view.data = memory.copy()
    result = Result(tiles_done=job.desc_count)
    write_ranges = [(int(a), int(b)) for a, b in write_errors if b > a]
    fetched = np.zeros((len(memory) + BEAT_BYTES - 1) // BEAT_BYTES, dtype=bool)

    # Each descriptor is one two-beat burst. Descriptors return in list order on one ID, so only the
    # first failing one can be reported.
    descriptors = []
    descriptor_failure = None
    for n in range(job.desc_count):
        address = (job.desc_base + 32 * n) & ADDRESS_MASK
        beats = np.array([address, address + BEAT_BYTES])
        errors = view.beat_error(beats)
        fetched[beats // BEAT_BYTES] = True
        descriptor = Descriptor.from_bytes(view.read(np.arange(address, address + 32)))
        if errors.any():
            if descriptor_failure is None:
                failing = int(beats[np.argmax(errors)])
                descriptor_failure = failing if error_address == "beat" else address
            result.tiles.append((descriptor, "skipped_axi_error"))
            result.tiles_skipped += 1
            result.axi_error = True
        elif not descriptor.is_legal(job):
            result.tiles.append((descriptor, "skipped_illegal"))
            result.tiles_skipped += 1
            result.desc_error = True
        else:
            result.tiles.append((descriptor, "done"))
            descriptors.append(descriptor)
    if descriptor_failure is not None:
        result.error_candidates.add(descriptor_failure)

    # Each stream of a tile returns in order, so its first failing beat is the only candidate.
    for descriptor in descriptors:
        for stream, fetches in row_fetches(job, descriptor).items():
            first_failure = None
            for row in fetches:
                for burst_address, beats in row:
                    addresses = burst_address + BEAT_BYTES * np.arange(beats)
                    if addresses.max() >= len(memory):
                        raise IndexError("read outside the memory image")
                    fetched[addresses // BEAT_BYTES] = True
                    errors = view.beat_error(addresses)
                    if errors.any() and first_failure is None:
                        first_failure = (int(addresses[np.argmax(errors)]) if error_address == "beat"
                                         else burst_address)
            if first_failure is not None:
                result.error_candidates.add(first_failure)
                result.axi_error = True

    # batches of equal height
    written = np.zeros(len(memory), dtype=bool)
    by_height = {}
    for descriptor in descriptors:
        by_height.setdefault(descriptor.height, []).append(descriptor)
    outputs = {}
    for height, group in by_height.items():
        costs = [_tile_cost(view, job, descriptor)[2] for descriptor in group]
        paths = aggregate(np.stack(costs), [d.p1 for d in group], [d.p2 for d in group])
        total = paths.astype(np.int32).sum(axis=0)
        k_win = winner(total, np.array([d.threshold for d in group]))
        for descriptor, k in zip(group, k_win):
            outputs[id(descriptor)] = _tile_fill(view, job, descriptor, k)

    # Tiles that fill one pixel twice are flagged, because the order of their writes is free.
    for descriptor in descriptors:
        filled, rgba = outputs[id(descriptor)]
        first_failure = None
        for y, row_address in result_rows(job, descriptor):
            for burst_address in range(row_address, row_address + 4 * TILE_WIDTH, RESULT_BURST_BYTES):
                burst_error = any(start < burst_address + RESULT_BURST_BYTES and burst_address < end
                                  for start, end in write_ranges)
                if burst_error and first_failure is None:
                    first_failure = burst_address
            row = y - descriptor.y0
            columns = np.nonzero(filled[row])[0]
            if columns.size == 0:
                continue
            addresses = row_address + 4 * columns[:, None] + np.arange(4)[None, :]
            keep = np.ones(addresses.shape, dtype=bool)
            for start, end in write_ranges:
                keep &= ~((addresses >= start) & (addresses < end))
            if addresses.max() >= len(memory):
                raise IndexError("write outside the memory image")
            result.overlap |= bool(written[addresses].any())
            written[addresses] = True
            memory[addresses[keep]] = rgba[row, columns][keep]
            result.pixels_filled += int(columns.size)
        if first_failure is not None:
            result.error_candidates.add(first_failure)
            result.axi_error = True

    written_beats = np.zeros(len(fetched), dtype=bool)
    written_beats[np.nonzero(written)[0] // BEAT_BYTES] = True
    result.read_after_write = bool((fetched & written_beats).any())
    if len(result.error_candidates) == 1:
        result.error_addr = next(iter(result.error_candidates))
    return memory, result
