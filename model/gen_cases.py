import random
import sys
from pathlib import Path

from dmod_model import (
    DoseModulator, Header, pack_record, setup_edge, sort_row, transform,
)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
UNIT = 64  # 1/64 pixel per pixel
CTRL = 0x000
CTRL_RUN = 1


def px(value):
    return round(value * UNIT)


# SHAPES (die frame, 1/64 pixel, winding +1)

def oriented(points):
    area = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        area += xa * yb - xb * ya
    return list(reversed(points)) if area > 0 else list(points)


def rectangle(x0, y0, x1, y1):
    return oriented([(px(x0), px(y0)), (px(x0), px(y1)), (px(x1), px(y1)), (px(x1), px(y0))])


def polygon(*corners):
    return oriented([(px(x), px(y)) for x, y in corners])


def diagonal_trace(x, y, width, length, lean=1):
    """A 45 degree trace starting at its top left corner (x, y)."""
    return polygon((x, y), (x + width, y), (x + width + lean * length, y + length),
                   (x + lean * length, y + length))


def octagon(cx, cy, size):
    half = size / 2
    cut = size * 0.29
    return polygon(
        (cx - half + cut, cy - half), (cx + half - cut, cy - half),
        (cx + half, cy - half + cut), (cx + half, cy + half - cut),
        (cx + half - cut, cy + half), (cx - half + cut, cy + half),
        (cx - half, cy + half - cut), (cx - half, cy - half + cut))


def shifted(shape, dx, dy):
    return [(x + px(dx), y + px(dy)) for x, y in shape]


def shape_edges(shapes):
    edges = []
    for shape in shapes:
        for start, end in zip(shape, shape[1:] + shape[:1]):
            edges.append((start, end))
    return edges


# CASE FILES

class Case:
    def __init__(self, name):
        self.name = name
        self.model = DoseModulator()
        self.apb = []
        self.beats = []
        self.jobs = []

    def write(self, address, data):
        assert not self.beats, "APB writes go before the stream"
        data &= 0xFFFFFFFF
        self.apb.append((address, data))
        self.model.apb_write(address, data)

    def set_die(self, index, tx, ty, rot):
        self.write(0x100 + 16 * index, tx & (2**26 - 1))
        self.write(0x104 + 16 * index, ty & (2**26 - 1))
        self.write(0x108 + 16 * index, rot & 0xFFFF)

    def set_cal(self, beam, gain, offset):
        self.write(0x400 + 4 * beam, gain | ((offset & 0x3FF) << 16))

    def beat(self, tdata, tlast=False, tuser=False):
        self.beats.append((int(tuser), int(tlast), tdata))
        self.model.stream_beat(tdata, tlast, tuser)

    # JOBS

    def records(self, shapes, die, origin, first_row, row_count):
        """The job's edge list: edges that touch its rows, sorted by top row."""
        entry = self.model.die_table[die]
        last_row = first_row + row_count - 1
        keyed = []
        for (x0, y0), (x1, y1) in shape_edges(shapes):
            points = transform(entry, 0, 0, x0, y0) + transform(entry, 0, 0, x1, y1)
            edge = setup_edge(*points)
            if edge is None:
                top = bottom = sort_row(*points)
            else:
                top, bottom = edge.top_row, edge.bottom_row
                assert max(abs(points[2] - points[0]), abs(points[3] - points[1])) < 2**17, "edge wraps"
            if top > last_row or bottom < first_row:
                continue
            offsets = (x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1])
            assert all(-2**15 <= value < 2**15 for value in offsets), "edge leaves the window"
            keyed.append((top, offsets))
        keyed.sort(key=lambda item: item[0])
        return [offsets for _, offsets in keyed]

    def header(self, die, origin, swath_x, first_row, row_count, edge_count, last_job):
        return Header(origin[0], origin[1], swath_x, first_row, row_count,
                      edge_count, die, last_job)

    def send(self, header, records, record_beats=None, tlast=True, header_tlast=False):
        """Header beat and record beats; record_beats cuts the job short."""
        self.beat(header.pack(), header_tlast, True)
        pairs = [records[index:index + 2] for index in range(0, len(records), 2)]
        if record_beats is not None:
            pairs = pairs[:record_beats]
        for index, pair in enumerate(pairs):
            word = pack_record(*pair[0])
            if len(pair) == 2:
                word |= pack_record(*pair[1]) << 64
            self.beat(word, tlast and index == len(pairs) - 1)

    def job(self, shapes, die, origin, swath_x, first_row, row_count, last_job=False):
        records = self.records(shapes, die, origin, first_row, row_count)
        header = self.header(die, origin, swath_x, first_row, row_count, len(records), last_job)
        self.send(header, records)
        return records

    def placed_job(self, shapes, die, origin, last_job=False, left=8, top=1, bottom=1):
        """A job whose swath and rows are placed around the transformed shapes."""
        entry = self.model.die_table[die]
        points = [transform(entry, 0, 0, x, y) for shape in shapes for x, y in shape]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        assert max(xs) - min(xs) < px(240) and max(ys) - min(ys) < 2**20, "shapes wrap"
        swath_x = (min(xs) >> 6) - left
        first_row = (min(ys) >> 6) - top
        row_count = (max(ys) >> 6) + bottom - first_row + 1
        assert -2**19 <= swath_x and swath_x + 256 < 2**19
        assert -2**19 <= first_row and first_row + row_count < 2**19
        return self.job(shapes, die, origin, swath_x, first_row, row_count, last_job)

    # OUTPUT

    def write_files(self, folder):
        # The run bit only lets the feeder start, so it is written last.
        self.apb.append((CTRL, CTRL_RUN))
        self.model.apb_write(CTRL, CTRL_RUN)
        folder.mkdir(parents=True, exist_ok=True)
        rows = self.model.rows()
        words = self.model.beam_words()
        segments = self.model.segment_beats()
        status = self.model.status()
        counts = [len(self.apb), len(self.beats), len(words), len(segments), status]

        write_hex(folder / "counts.hex", counts, 8)
        write_hex(folder / "apb.hex", [(address << 32) | data for address, data in self.apb], 11)
        write_hex(folder / "stream.hex",
                  [(tuser << 129) | (tlast << 128) | data for tuser, tlast, data in self.beats], 33)
        write_hex(folder / "expect.hex", [(last << 64) | data for last, data in words], 17)
        write_hex(folder / "segments.hex", segments, 60)

        job_rows_only = [row for row in rows if row.emit]
        return (f"{self.name:12s} rows {len(job_rows_only):3d}  beats {len(self.beats):4d}  "
                f"words {len(words):5d}  segment beats {len(segments):5d}  "
                f"max segments {max(len(row.segments) for row in rows):2d}  "
                f"max new edges {max(row.new_edges for row in rows):2d}  "
                f"status {status:02b}")


def write_hex(path, values, digits):
    if not values:
        values = [0]
    with open(path, "w") as stream:
        for value in values:
            assert 0 <= value < 16**digits
            stream.write(f"{value:0{digits}x}\n")


def panel(x, y, swath_x, first_row, shape):
    """Shape given in swath pixels and job rows, moved to the panel."""
    return shifted(shape, swath_x + x, first_row + y)


# CASES

def case_basic():
    case = Case("basic")
    swath_x, first_row, rows = 1000, 2000, 14
    shapes = [
        rectangle(10, 2, 40, 9),
        rectangle(100.5, 1.25, 130.75, 12.5),
        rectangle(60, 4, 70, 11),
        diagonal_trace(150, 1, 4, 11),
        diagonal_trace(230, 2, 3, 10, lean=-1),
        polygon((180, 3), (200, 3), (196, 12)),
    ]
    shapes = [shifted(shape, swath_x, first_row) for shape in shapes]
    origin = (px(swath_x + 128), px(first_row + 7))
    case.job(shapes, 0, origin, swath_x, first_row, rows, last_job=True)
    return case


def case_strip_edges():
    case = Case("strip_edges")
    swath_x, first_row, rows = -3000, 500, 12
    shapes = [
        rectangle(28, 1, 32, 4),            # right edge on the beam 31/32 boundary
        rectangle(32, 5, 36.5, 8),          # left edge on the same boundary
        rectangle(31.9375, 9, 40, 11),      # crossing at p = 31, f = 15 in tile 0
        rectangle(31.5, 1.5, 32.0625, 3.5),
        rectangle(220.25, 1, 224, 4),       # beam 223/224
        rectangle(224, 5, 227.0625, 8),
        rectangle(223.984375, 9, 226, 11),  # 1/64 pixel left of the boundary
        rectangle(-6, 2, 3, 6),             # runs off the swath at beam 0
        rectangle(0, 8, 2, 10.25),          # starts exactly at beam 0
        rectangle(250, 1, 262, 5),          # runs off the swath at beam 255
        rectangle(253.5, 7, 256, 10),       # ends exactly at beam 256
        rectangle(63.0625, 2.5, 64.9375, 9.75),
        diagonal_trace(90, 1, 3, 10),       # crosses the beam 95/96 boundary
        diagonal_trace(162, 1, 2.5, 9, lean=-1),
        polygon((126, 2), (130, 2), (129.5, 10), (127.25, 10)),
    ]
    shapes = [shifted(shape, swath_x, first_row) for shape in shapes]
    origin = (px(swath_x + 128), px(first_row + 6))
    case.job(shapes, 0, origin, swath_x, first_row, rows, last_job=True)
    return case


def workload_candidate(rng, rows):
    """A trace or pad of the mixed band, inside rows 0 to rows - 1."""
    kind = rng.random()
    if kind < 0.5:
        x = rng.uniform(1, 250)
        height = rng.uniform(3, rows - 1)
        y = rng.uniform(0.2, rows - 0.4 - height)
        return rectangle(x, y, x + rng.choice((2, 2.5, 3, 4)), y + height)
    if kind < 0.65:
        x = rng.uniform(-4, 200)
        y = rng.uniform(0.2, rows - 3.4)
        return rectangle(x, y, x + rng.uniform(16, 90), y + rng.choice((2, 2.5, 3)))
    if kind < 0.85:
        length = rng.uniform(4, rows - 2)
        x = rng.uniform(10, 220)
        y = rng.uniform(0.2, rows - 0.4 - length)
        return diagonal_trace(x, y, rng.choice((3, 4)), length, rng.choice((1, -1)))
    size = rng.uniform(4, min(10, rows - 1))
    return octagon(rng.uniform(8, 248), rng.uniform(0.2 + size / 2, rows - 0.4 - size / 2), size)


def bounds(shape):
    xs = [x for x, _ in shape]
    ys = [y for _, y in shape]
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(box, boxes, spacing):
    for other in boxes:
        if (box[0] < other[2] + spacing and other[0] < box[2] + spacing
                and box[1] < other[3] + spacing and other[1] < box[3] + spacing):
            return True
    return False


def row_segments(case, shapes, die):
    """Segments in each panel row that the shapes cross."""
    entry = case.model.die_table[die]
    segments = {}
    for (x0, y0), (x1, y1) in shape_edges(shapes):
        edge = setup_edge(*transform(entry, 0, 0, x0, y0), *transform(entry, 0, 0, x1, y1))
        if edge is None:
            continue
        for row in range(edge.top_row, edge.bottom_row + 1):
            segments[row] = segments.get(row, 0) + 1
    return segments


def workload_mix(case, rng, swath_x, first_row, rows):
    """Traces at 0, 45 and 90 degrees and pads, packed up to 32 segments a row."""
    shapes = []
    boxes = []
    load = {}
    for _ in range(100 * rows):
        candidate = panel(0, 0, swath_x, first_row, workload_candidate(rng, rows))
        box = bounds(candidate)
        if box[1] < px(first_row) or box[3] > px(first_row + rows - 0.25) or overlaps(box, boxes, px(1.5)):
            continue
        segments = row_segments(case, [candidate], 0)
        if any(load.get(row, 0) + count > 32 for row, count in segments.items()):
            continue
        for row, count in segments.items():
            load[row] = load.get(row, 0) + count
        shapes.append(candidate)
        boxes.append(box)
    return shapes


def short_rectangles(case, rng, swath_x, first_row, row, count, pitch, first=1):
    """Rectangles inside one row, each with two segments that start and end there."""
    shapes = []
    for index in range(count):
        # The die rotation tilts the long sides by up to a unit of y, which can put a crossing on
        # one of them, so such a rectangle is drawn again.
        while True:
            x = first + pitch * index + rng.uniform(0, pitch - 11)
            shape = panel(0, 0, swath_x, first_row, rectangle(
                x, row + rng.uniform(0.2, 0.3), x + rng.uniform(2, 8), row + rng.uniform(0.5, 0.7)))
            segments = row_segments(case, [shape], 0)
            if segments == {first_row + row: 2}:
                break
        shapes.append(shape)
    return shapes


def case_workload():
    case = Case("workload")
    rng = random.Random(7301)
    case.set_die(0, 37, -21, 120)
    swath_x, first_row = 4096, 8192
    shapes = []

    # BANDS
    # rows 0 to 9: the mixed layout, segments that start anywhere
    shapes += workload_mix(case, rng, swath_x, first_row, 10)

    # rows 10 to 13: 16 short rectangles a row, all 32 segments start in the row
    for row in range(10, 14):
        shapes += short_rectangles(case, rng, swath_x, first_row, row, 16, 16)
    band = []

    # rows 14 to 17: 8 diamonds a row, 32 one-row edges that start in the row
    for row in range(14, 18):
        for index in range(8):
            x = 32 * index + rng.uniform(6, 20)
            y = row + 0.45
            band.append(polygon((x, y - 0.3), (x + 6, y), (x, y + 0.3), (x - 5, y)))

    # rows 18 to 29: 16 bars, 32 edges that span 12 rows
    for index in range(16):
        x = 16 * index + 5
        band.append(rectangle(x, 18.25, x + 3, 29.75))

    # rows 30 to 39: 16 diagonal traces, 32 edges that span 10 rows, the last past beam 255
    for index in range(16):
        band.append(diagonal_trace(16 * index + 1, 30.25, 4, 9.5))

    # rows 40 to 45: 8 bars and 8 short rectangles a row, half the segments start in the row
    for index in range(8):
        x = 32 * index + 3
        band.append(rectangle(x, 40.25, x + 3, 45.75))
    shapes += [panel(0, 0, swath_x, first_row, shape) for shape in band]
    for row in range(40, 46):
        shapes += short_rectangles(case, rng, swath_x, first_row, row, 8, 32, first=10)

    # rows 46 to 51: the mixed layout again
    shapes += workload_mix(case, rng, swath_x, first_row + 46, 6)

    rows = 52
    segments = row_segments(case, shapes, 0)
    assert max(segments.values()) <= 32, "a workload row holds more than 32 segments"
    assert all(segments.get(first_row + row) == 32 for row in range(10, 46)), "a band row is not full"
    assert min(segments) >= first_row and max(segments) < first_row + rows, "a shape leaves the rows"

    # JOBS
    row = first_row
    for length in (13, 13, 13, 13):
        origin = (px(swath_x + 128), px(row + length // 2))
        records = case.job(shapes, 0, origin, swath_x, row, length, last_job=row + length == first_row + rows)
        assert len(records) <= 512, "a workload job holds more records than a job can"
        row += length
    assert row == first_row + rows
    return case


def case_calib():
    case = Case("calib")
    gains = (0, 1, 512, 1023)
    offsets = (-512, -64, 64, 511)
    for beam in range(0, 256, 3):
        gain = gains[(beam // 3) % 4]
        offset = offsets[(beam // 12) % 4]
        case.set_cal(beam, gain, offset)

    # the other beams get mid-range gains and small offsets, so every entry of
    # every tile shows in the doses
    for beam in range(256):
        if beam % 3:
            case.set_cal(beam, 200 + (37 * beam) % 480, beam % 29 - 14)

    # stray bits outside both fields must be ignored
    case.write(0x400 + 4 * 254, 0xFC00FC00 | 1023 | (0x1FF << 16))
    case.write(0x400 + 4 * 31, 0x5555AAAA)

    swath_x, first_row, rows = 77, -4000, 12
    shapes = [
        rectangle(-2, 2, 258, 4),
        rectangle(3, 5.5, 250.25, 6.75),
        polygon((0, 8), (256, 8), (256, 10), (0, 11)),
        diagonal_trace(20, 7, 6, 4),
        rectangle(100.5, 7.125, 140.8125, 7.5),
    ]
    shapes = [shifted(shape, swath_x, first_row) for shape in shapes]
    origin = (px(swath_x + 128), px(first_row + 6))
    case.job(shapes, 0, origin, swath_x, first_row, rows, last_job=True)
    return case


def small_layout(x, y):
    """A few shapes in a 200 x 8 pixel window, top left corner at (x, y) pixels."""
    return [
        rectangle(x + 2, y + 1, x + 30.5, y + 4.25),
        rectangle(x + 40.0625, y + 0.5, x + 43, y + 8),
        diagonal_trace(x + 60, y + 1, 3, 6),
        polygon((x + 120, y + 1), (x + 150, y + 2), (x + 135, y + 7.5)),
        rectangle(x + 170.25, y + 3, x + 198, y + 6),
    ]


def case_origin():
    case = Case("origin")
    case.set_die(0, 20000000, 25000000, 32767)
    case.set_die(1, -2**25, -2**25 + 5, -32767)
    case.set_die(2, 2**25 - 2000001, -2**25 + 3000000, -3)

    # offsets near the record limits put the points past 26 bits before the wrap
    origin = (2**25 - 300, -2**25 + 200)
    shapes = small_layout(origin[0] / UNIT + 300, origin[1] / UNIT - 510)
    case.placed_job(shapes, 0, origin)

    origin = (-2**25 + 150, 2**25 - 400)
    shapes = small_layout(origin[0] / UNIT - 510, origin[1] / UNIT + 500)
    case.placed_job(shapes, 1, origin)

    origin = (1234567, -7654321)
    shapes = small_layout(origin[0] / UNIT - 100, origin[1] / UNIT - 4)
    case.placed_job(shapes, 2, origin, last_job=True)
    return case


def case_overflow():
    case = Case("overflow")
    swath_x, first_row, rows = 640, 64, 15
    shapes = []

    # 15 traces and a triangle whose middle corner makes 33 edges in row 2
    for index in range(15):
        x = 16 * index + 5.25
        shapes.append(rectangle(x, 1, x + 1.5, 4.5))
    shapes.append(polygon((246, 1.25), (252, 2.5), (247, 4.25)))

    # 17 traces, 34 edges
    for index in range(17):
        x = 15 * index + 2.5
        shapes.append(rectangle(x, 5, x + 1.25, 7.75))

    # 32 traces, 64 edges
    for index in range(32):
        x = 8 * index + 6.5
        shapes.append(rectangle(x, 9, x + 2, 13))

    shapes = [shifted(shape, swath_x, first_row) for shape in shapes]
    origin = (px(swath_x + 128), px(first_row + 7))
    case.job(shapes, 0, origin, swath_x, first_row, rows, last_job=True)
    return case


def case_jobs():
    case = Case("jobs")
    swath_x = 200
    shapes = [
        rectangle(10, 104, 13, 115),          # crosses the first job boundary
        rectangle(40, 109.5, 90, 110.5),
        diagonal_trace(120, 105, 4, 10),
        rectangle(180, 100, 200, 102),
        rectangle(60, 113, 70, 119.75),
        rectangle(230, 117, 240, 120.5),      # runs past the second job
        rectangle(20, 130, 50, 133),          # starts on the third job's first row
        polygon((150, 131), (170, 131), (160, 137.5)),
        rectangle(250, 134, 256, 138),
    ]
    shapes = [shifted(shape, swath_x, 0) for shape in shapes]
    case.job(shapes, 0, (px(swath_x + 128), px(105)), swath_x, 100, 10)
    case.job(shapes, 0, (px(swath_x + 128), px(115)), swath_x, 110, 10)
    case.job(shapes, 0, (px(swath_x + 128), px(134)), swath_x, 130, 8, last_job=True)
    return case


def random_polygon(rng, x, y):
    corners = rng.randint(3, 6)
    width = rng.uniform(4, 24)
    height = rng.uniform(2, 10)
    points = [(px(x) + rng.randint(0, px(width)), px(y) + rng.randint(0, px(height)))
              for _ in range(corners)]
    return oriented(points)


def case_random():
    case = Case("random")
    rng = random.Random(4417)
    for entry in range(16):
        case.set_die(entry, rng.randint(-2**25, 2**25 - 1), rng.randint(-2**25, 2**25 - 1),
                     rng.randint(-32768, 32767))
    dies = rng.sample(range(16), 2)
    for die in dies:
        origin = (rng.randint(-2**25, 2**25 - 1), rng.randint(-2**25, 2**25 - 1))
        shapes = []
        for _ in range(rng.randint(16, 22)):
            x = origin[0] / UNIT + rng.uniform(-100, 90)
            y = origin[1] / UNIT + rng.uniform(-5, 5)
            shapes.append(random_polygon(rng, x, y))
        case.placed_job(shapes, die, origin, last_job=True, left=rng.randint(-6, 40))
    return case


def case_framing():
    case = Case("framing")
    swath_x = -77

    def job_parts(first_row, rows, last_job=False, variant=0):
        shapes = [shifted(shape, swath_x, first_row) for shape in (
            diagonal_trace(120 + 7 * variant, 0, 3, rows - 1),
            rectangle(10 + 20 * variant, 0.5, 40 + 20 * variant, rows - 0.25),
            rectangle(200, 1, 215.5 - variant, 2.5),
        )]
        origin = (px(swath_x + 128), px(first_row + 2))
        records = case.records(shapes, 0, origin, first_row, rows)
        header = case.header(0, origin, swath_x, first_row, rows, len(records), last_job)
        return header, records

    def good(first_row, rows, variant):
        header, records = job_parts(first_row, rows, variant=variant)
        case.send(header, records)

    # row_count 0, its records dropped
    header, records = job_parts(10, 3)
    header.row_count = 0
    case.send(header, records)
    good(20, 3, 0)

    # edge_count 0, then edge_count 513
    header, records = job_parts(23, 3)
    header.edge_count = 0
    case.send(header, records[:2])
    good(23, 3, 1)
    header, records = job_parts(40, 3)
    header.edge_count = 513
    case.send(header, records)
    good(50, 4, 2)

    # record beat where a header is due
    case.beat(pack_record(0, 0, 640, 640), tlast=True)
    good(60, 3, 3)

    # header with tlast set
    header, records = job_parts(70, 3)
    case.send(header, [], header_tlast=True)
    good(80, 3, 4)

    # tlast one beat before the count, rendered with six records
    header, records = job_parts(90, 4, variant=5)
    case.send(header, records, record_beats=3)
    good(100, 3, 6)

    # a new header two beats into the records, rendered with four records
    header, records = job_parts(110, 4, variant=7)
    case.send(header, records, record_beats=2, tlast=False)
    header, records = job_parts(120, 3, last_job=True, variant=8)
    case.send(header, records)
    return case


def case_late():
    case = Case("late")
    swath_x, first_row, rows = 300, 900, 10
    shapes = [
        rectangle(20, 1, 60, 8),
        rectangle(100, 3, 140, 7),
        rectangle(180, 5.5, 220, 9),
    ]
    shapes = [shifted(shape, swath_x, first_row) for shape in shapes]
    origin = (px(swath_x + 128), px(first_row + 5))
    records = case.records(shapes, 0, origin, first_row, rows)

    # the left edge of the second rectangle goes to the end of the list
    left_edge = [record for record in records if record[0] == px(100 - 128)][0]
    records.remove(left_edge)
    records.append(left_edge)
    header = case.header(0, origin, swath_x, first_row, rows, len(records), True)
    case.send(header, records)
    return case


def case_die_entry():
    case = Case("die_entry")
    case.set_die(0, 1000, -1000, 40)

    # TX and TY of any entry share one staging pair, committed by a ROT write
    case.write(0x100 + 16 * 3, 0x155AAAA)
    case.write(0x104 + 16 * 3, 0x2AA5555)
    case.write(0x108 + 16 * 2, 500)
    case.write(0x100 + 16 * 9, 0xFC000000 | (-640123 & (2**26 - 1)))
    case.write(0x104 + 16 * 3, 2345678)
    case.write(0x108 + 16 * 3, -29000 & 0xFFFF)
    case.write(0x100 + 16 * 3, 0x3000000)
    case.write(0x104 + 16 * 5, 777)
    case.write(0x108 + 16 * 5, 77)

    origin = (px(5000), px(-3000))
    shapes = small_layout(5000 - 100, -3000 - 4)
    shapes.append(rectangle(5000 - 80, -3000 - 4, 5000 + 100, -3000 - 3))
    case.placed_job(shapes, 3, origin, last_job=True, left=2)
    return case


def case_dense():
    case = Case("dense")
    swath_x, first_row, rows = 512, 300, 8
    shapes = []

    # eight diamonds a row, so every row starts 32 new edges that end in it
    for row in range(rows):
        for index in range(8):
            x = 16 + 32 * index + 2 * row
            y = row + 0.5
            shapes.append(polygon((x, y - 0.4), (x + 6, y), (x, y + 0.4), (x - 5, y)))

    shapes = [shifted(shape, swath_x, first_row) for shape in shapes]
    origin = (px(swath_x + 128), px(first_row + 4))
    case.job(shapes, 0, origin, swath_x, first_row, rows, last_job=True)
    return case


# ROW RATE MISSES
# Rows of 32 segments that the feeder does not finish in 32 cycles (design review, R19). They are
# kept apart from the bench's run list and run by make row-rate-misses.

def one_row_rectangles(rows, per_row):
    shapes = []
    for row in range(rows):
        for index in range(per_row):
            x = 4 + 16 * index + (row % 3)
            shapes.append(rectangle(x, row + 0.25, x + 6, row + 0.75))
    return shapes


def ordered_job(case, shapes, origin, swath_x, first_row, rows, arrange, last_job=False):
    """A job whose records of each row are put in the order that arrange(row, edges, empty) returns."""
    records = case.records(shapes, 0, origin, first_row, rows)
    entry = case.model.die_table[0]
    by_row = {}
    for offsets in records:
        x0, y0, x1, y1 = offsets
        points = transform(entry, origin[0], origin[1], x0, y0) + transform(entry, origin[0], origin[1], x1, y1)
        top = ((min(points[1], points[3]) + 1) >> 2) >> 4
        edges, empty = by_row.setdefault(top, ([], []))
        (edges if setup_edge(*points) is not None else empty).append(offsets)
    ordered = []
    for row in sorted(by_row):
        ordered += arrange(row - first_row, *by_row[row])
    assert sorted(ordered) == sorted(records)
    header = case.header(0, origin, swath_x, first_row, rows, len(ordered), last_job)
    case.send(header, ordered)
    return ordered


def empty_last(row, edges, empty):
    return edges + empty


def empty_first(row, edges, empty):
    return empty + edges


def empty_alternate(row, edges, empty):
    """Runs of 64 records without crossings where an even row meets the next."""
    return edges + empty if row % 2 == 0 else empty + edges


def empty_interleaved(row, edges, empty):
    ordered = []
    for pair in zip(edges, empty):
        ordered += pair
    return ordered + edges[len(empty):] + empty[len(edges):]


def rate_case(name, arrange, jobs=1, rows=8, fill=None):
    """Jobs of one-row rectangles, 16 a row (32 segments and 64 records) unless fill(row) says fewer."""
    case = Case(name)
    swath_x, first_row = 512, 300
    shapes = []
    for row in range(jobs * rows):
        count = fill(row) if fill else 16
        shapes += one_row_rectangles(row + 1, 16)[16 * row:16 * row + count]
    shapes = [shifted(shape, swath_x, first_row) for shape in shapes]
    for job in range(jobs):
        job_row = first_row + job * rows
        origin = (px(swath_x + 128), px(job_row + rows // 2))
        ordered_job(case, shapes, origin, swath_x, job_row, rows, arrange, last_job=job == jobs - 1)
    return case


def random_order(seed):
    rng = random.Random(seed)

    def arrange(row, edges, empty):
        ordered = edges + empty
        rng.shuffle(ordered)
        return ordered
    return arrange


def random_fill(seed):
    rng = random.Random(seed)
    return lambda row: rng.randint(8, 16)


def boundary_fill(rows):
    """Full rows at the job boundaries and half-full rows between them."""
    return lambda row: 16 if row % rows in (0, rows - 1) else 8


def boundary_order(rows):
    def arrange(row, edges, empty):
        return empty_first(row, edges, empty) if row % rows == 0 else empty_last(row, edges, empty)
    return arrange


def case_late_horizontals():
    """16 one-row rectangles a row, and in each row the edges without crossings listed last."""
    return rate_case("late_horizontals", empty_last)


def case_rate_first():
    return rate_case("rate_first", empty_first)


def case_rate_alternate():
    return rate_case("rate_alternate", empty_alternate)


def case_rate_interleaved():
    return rate_case("rate_interleaved", empty_interleaved)


def case_rate_jobs():
    """Three jobs of eight rows, 64 records without crossings in a run at every job boundary."""
    return rate_case("rate_jobs", boundary_order(8), jobs=3, rows=8, fill=boundary_fill(8))


def case_rate_random():
    return rate_case("rate_random", random_order(11))


def case_rate_random_2():
    return rate_case("rate_random_2", random_order(12), jobs=2, rows=8, fill=random_fill(12))


def case_rate_random_3():
    return rate_case("rate_random_3", random_order(13), jobs=3, rows=8, fill=random_fill(13))


def case_full_jobs():
    """Four jobs of four full rows, each job's records written while the job two ahead still holds its bank."""
    return rate_case("full_jobs", boundary_order(4), jobs=4, rows=4)


def case_one_row_jobs():
    """Eight jobs of one full row each, back to back, so that every row starts a job."""
    return rate_case("one_row_jobs", empty_last, jobs=8, rows=1)


def row_rectangles(row, count):
    """count one-row rectangles in row, at a pitch that fits them into the swath."""
    pitch = 256 // count
    return [rectangle(4 + pitch * index, row + 0.25, 4 + pitch * index + pitch / 2, row + 0.75)
            for index in range(count)]


def case_overflow_jobs():
    """Jobs back to back whose first job has 40 tall rectangles over all its rows, so that every row
    ends with an overflow pass that reads the job's list again from record 80 or so, while the third
    job, written into the same bank's ring after it, wraps round onto the first job's words."""
    case = Case("overflow_jobs")
    swath_x, first_row = 512, 300
    job_row = first_row
    plans = [
        (4, [rectangle(4 + 6 * index, 0.25, 6 + 6 * index, 3.75) for index in range(40)]),
        (1, row_rectangles(0, 4)),
        (7, [shape for row in range(7) for shape in row_rectangles(row, 16)]),
        (2, row_rectangles(0, 8) + row_rectangles(1, 8)),
    ]
    for index, (rows, shapes) in enumerate(plans):
        shapes = [shifted(shape, swath_x, job_row) for shape in shapes]
        origin = (px(swath_x + 128), px(job_row + rows // 2))
        ordered_job(case, shapes, origin, swath_x, job_row, rows, empty_last, last_job=index == len(plans) - 1)
        job_row += rows
    return case


def sliver_rows(rows):
    shapes = one_row_rectangles(rows, 16)
    for row in range(rows):
        shapes.append(rectangle(250, row + 3 / 64, 252, row + 5 / 64))
    return shapes


def case_slivers():
    """16 one-row rectangles a row and a sliver between two sub-scanlines, 68 records a row."""
    case = Case("slivers")
    swath_x, first_row, rows = 512, 300, 7
    shapes = [shifted(shape, swath_x, first_row) for shape in sliver_rows(rows)]
    origin = (px(swath_x + 128), px(first_row + rows // 2))
    case.job(shapes, 0, origin, swath_x, first_row, rows, last_job=True)
    return case


def case_slivers_jobs():
    """Four jobs of the slivers' rows back to back, 28 rows, more than a job's first-row lead covers."""
    case = Case("slivers_jobs")
    swath_x, first_row, rows, jobs = 512, 300, 7, 4
    for job in range(jobs):
        job_row = first_row + job * rows
        shapes = [shifted(shape, swath_x, job_row) for shape in sliver_rows(rows)]
        origin = (px(swath_x + 128), px(job_row + rows // 2))
        case.job(shapes, 0, origin, swath_x, job_row, rows, last_job=job == jobs - 1)
    return case


def case_overlap():
    case = Case("overlap")
    swath_x, first_row, rows = -1500, 700, 14
    shapes = []

    # in every tile, two filled shapes that overlap (winding 2) and a shape of
    # reversed orientation (winding -1), partly inside one of them
    for tile in range(8):
        x = 32 * tile
        y = 1 + 6 * (tile % 2)
        shapes.append(rectangle(x + 3, y, x + 19.5, y + 4))
        shapes.append(rectangle(x + 11.25, y + 1.5, x + 29, y + 5.75))
        shapes.append(diagonal_trace(x + 1, y + 0.5, 4.5, 3))
        shapes.append(list(reversed(rectangle(x + 22.5, y + 0.25, x + 27.0625, y + 3))))

    # full width, twice over, across every strip boundary
    shapes.append(rectangle(-3, 12.25, 259, 13))
    shapes.append(rectangle(-1, 12.5, 257.5, 12.75))

    shapes = [shifted(shape, swath_x, first_row) for shape in shapes]
    origin = (px(swath_x + 128), px(first_row + 7))
    case.job(shapes, 0, origin, swath_x, first_row, rows, last_job=True)
    return case


CASES = {
    "basic": case_basic,
    "strip_edges": case_strip_edges,
    "calib": case_calib,
    "origin": case_origin,
    "overflow": case_overflow,
    "jobs": case_jobs,
    "workload": case_workload,
    "random": case_random,
    "framing": case_framing,
    "late": case_late,
    "die_entry": case_die_entry,
    "dense": case_dense,
    "overlap": case_overlap,
    "late_horizontals": case_late_horizontals,
    "slivers": case_slivers,
    "slivers_jobs": case_slivers_jobs,
    "rate_first": case_rate_first,
    "rate_alternate": case_rate_alternate,
    "rate_interleaved": case_rate_interleaved,
    "rate_jobs": case_rate_jobs,
    "rate_random": case_rate_random,
    "rate_random_2": case_rate_random_2,
    "rate_random_3": case_rate_random_3,
    "full_jobs": case_full_jobs,
    "overflow_jobs": case_overflow_jobs,
    "one_row_jobs": case_one_row_jobs,
}


def generate(root, names=None):
    lines = []
    for name, build in CASES.items():
        if names and name not in names:
            continue
        lines.append(build().write_files(root / name))
    return lines


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES_DIR
    for line in generate(root):
        print(line)


if __name__ == "__main__":
    main()
