import numpy as np

SCREEN = 2048
ROW_WORDS = 1024
ADDR_MASK = (1 << 24) - 1
MASK64 = (1 << 64) - 1

TYPE_LINE = 1
TYPE_ARC = 2
TYPE_TRIANGLE = 3
TYPE_QUAD = 4

# the specification lets the coverage of a pixel differ from the exact one by 2 LSB
COVERAGE_ERROR = 2

# a pixel counts as exact only with one more LSB of margin, so that ties in rounding
# never turn an exact pixel into a partial one
EXACT_MARGIN = 3

CHANNEL_TOLERANCE = 3


def init_word(seed, addr):
    value = (addr * 0x9E3779B97F4A7C15 + seed * 0xD1B54A32D192ED03 + 0x632BE59BD9B4E019) & MASK64
    value ^= value >> 31
    value = (value * 0xBF58476D1CE4E5B9) & MASK64
    value ^= value >> 29
    value = (value * 0x94D049BB133111EB) & MASK64
    value ^= value >> 32
    return value


def init_words(seed, addrs):
    addrs = np.asarray(addrs, dtype=np.uint64)
    with np.errstate(over="ignore"):
        value = addrs * np.uint64(0x9E3779B97F4A7C15)
        value = value + np.uint64((seed * 0xD1B54A32D192ED03 + 0x632BE59BD9B4E019) & MASK64)
        value ^= value >> np.uint64(31)
        value = value * np.uint64(0xBF58476D1CE4E5B9)
        value ^= value >> np.uint64(29)
        value = value * np.uint64(0x94D049BB133111EB)
        value ^= value >> np.uint64(32)
    return value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def fixed(value):
    return signed16(value) / 16.0


def unsigned_fixed(value):
    return (value & 0xFFFF) / 16.0


def round_half_up(values):
    return np.floor(values + 0.5)


def blend_alpha(cov, opacity):
    a = (cov * (opacity + 1)) >> 8
    return a + (a >> 7)


def blend_colour(src, dst, w):
    return (src * w + dst * (256 - w) + 128) >> 8


def blend_coverage(dst, w):
    return dst + (((255 - dst) * w + 128) >> 8)


def blend_pixel(dst, colour, w):
    result = dst.copy()
    for c in range(3):
        result[:, c] = blend_colour(colour[c], dst[:, c], w)
    result[:, 3] = blend_coverage(dst[:, 3], w)
    return result


def blend_bounds(low, high, colour, w_low, w_high):
    # each result is bilinear in old value and weight, so its extremes lie at the corners
    corners = [blend_pixel(dst, colour, w) for dst in (low, high) for w in (w_low, w_high)]
    return np.minimum.reduce(corners), np.maximum.reduce(corners)


class Primitive:

    def __init__(self, beats):
        header, first, second = beats
        self.kind = header & 0xF
        self.full_ring = (header >> 4) & 1
        self.opacity = (header >> 8) & 0xFF
        self.colour = [(header >> 16) & 0xFF, (header >> 24) & 0xFF, (header >> 32) & 0xFF]
        self.first = first
        self.second = second
        self.linear = []
        self.rims = []
        self.rows = None
        self.setup()

    def field(self, word, index):
        return (word >> (16 * index)) & 0xFFFF

    def add_edge(self, qx, qy, ux, uy, offset):
        length = np.hypot(ux, uy)
        a = -uy / length
        b = ux / length
        self.linear.append((a, b, offset - a * qx - b * qy))

    def set_rows(self, ymin, ymax):
        low = max(int(np.floor(ymin)), 0)
        high = min(int(np.floor(ymax)), SCREEN - 1)
        if low <= high:
            self.rows = (low, high)

    def setup(self):
        if self.kind == TYPE_LINE:
            self.setup_line()
        elif self.kind == TYPE_ARC:
            self.setup_arc()
        elif self.kind in (TYPE_TRIANGLE, TYPE_QUAD):
            self.setup_polygon()

    def setup_line(self):
        x0 = fixed(self.field(self.first, 0))
        y0 = fixed(self.field(self.first, 1))
        x1 = fixed(self.field(self.first, 2))
        y1 = fixed(self.field(self.first, 3))
        half = unsigned_fixed(self.field(self.second, 0))
        ux = x1 - x0
        uy = y1 - y0
        if (ux == 0 and uy == 0) or half == 0:
            return
        self.add_edge(x0, y0, ux, uy, half)
        self.add_edge(x0, y0, -ux, -uy, half)
        self.add_edge(x0, y0, uy, -ux, 0.0)
        self.add_edge(x1, y1, -uy, ux, 0.0)
        self.set_rows(min(y0, y1) - half, max(y0, y1) + half)

    def setup_polygon(self):
        count = 3 if self.kind == TYPE_TRIANGLE else 4
        words = [self.first, self.second]
        vertices = []
        for i in range(count):
            word = words[i // 2]
            vertices.append((fixed(self.field(word, 2 * (i % 2))), fixed(self.field(word, 2 * (i % 2) + 1))))
        (x0, y0), (x1, y1), (x2, y2) = vertices[:3]
        if (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0) <= 0:
            return
        for i in range(count):
            qx, qy = vertices[i]
            nx, ny = vertices[(i + 1) % count]
            if qx == nx and qy == ny:
                return
            self.add_edge(qx, qy, nx - qx, ny - qy, 0.0)
        ys = [v[1] for v in vertices]
        self.set_rows(min(ys), max(ys))

    def setup_arc(self):
        cx = fixed(self.field(self.first, 0))
        cy = fixed(self.field(self.first, 1))
        outer = unsigned_fixed(self.field(self.first, 2))
        inner = unsigned_fixed(self.field(self.first, 3))
        ux = signed16(self.field(self.second, 0))
        uy = signed16(self.field(self.second, 1))
        vx = signed16(self.field(self.second, 2))
        vy = signed16(self.field(self.second, 3))
        if outer == 0:
            return
        if not self.full_ring:
            if (ux == 0 and uy == 0) or (vx == 0 and vy == 0):
                return
            self.add_edge(cx, cy, ux, uy, 0.0)
            self.add_edge(cx, cy, -vx, -vy, 0.0)
        self.rims.append((cx, cy, outer, 1.0))
        if inner > 0:
            self.rims.append((cx, cy, inner, -1.0))
        self.set_rows(cy - outer, cy + outer)

    def distances(self, y):
        px = np.arange(SCREEN, dtype=np.float64) + 0.5
        py = y + 0.5
        result = []
        for a, b, c in self.linear:
            result.append(a * px + b * py + c)
        for cx, cy, radius, sign in self.rims:
            square = (px - cx) ** 2 + (py - cy) ** 2
            result.append(sign * (radius * radius - square) / (2.0 * radius))
        return result

    def raw_coverage(self, y):
        # unclamped 128 + dq of the nearest edge, so that margins can be taken before the clamp
        raw = np.full(SCREEN, 1024, dtype=np.int64)
        for d in self.distances(y):
            raw = np.minimum(raw, 128 + round_half_up(np.clip(d, -4.0, 4.0) * 256.0).astype(np.int64))
        return raw


class Page:

    def __init__(self, seed, number):
        words = init_words(seed, np.arange(number * ROW_WORDS, (number + 1) * ROW_WORDS))
        pixels = np.stack([words & np.uint64(0xFFFFFFFF), words >> np.uint64(32)], axis=1)
        channels = np.stack([(pixels >> np.uint64(8 * c)) & np.uint64(0xFF) for c in range(4)], axis=2)
        self.initial = channels.astype(np.int64)
        self.value = self.initial.copy()
        self.bounds = {margin: (self.initial.copy(), self.initial.copy()) for margin in (COVERAGE_ERROR, EXACT_MARGIN)}

    def inexact(self, offset, half):
        low, high = self.bounds[EXACT_MARGIN]
        return bool(np.any(low[offset, half] != high[offset, half]))


class Cache:

    def __init__(self):
        self.tags = {}

    def invalidate(self):
        self.tags = {}

    def access(self, touched):
        misses = 0
        for key, tag in touched:
            if self.tags.get(key) != tag:
                self.tags[key] = tag
                misses += 1
        return misses


class RasterModel:

    def __init__(self, seed):
        self.seed = seed
        self.pages = {}
        self.slack = 0
        self.written_lines = set()
        self.stored_words = set()
        self.reset()

    def reset(self):
        self.frame_base = 0
        self.enable = 0
        self.prim_count = [0, 0]
        self.pixel_count = [0, 0]
        self.miss_count = [0, 0]
        self.sure_cache = Cache()
        self.possible_cache = Cache()

    def page(self, number):
        if number not in self.pages:
            self.pages[number] = Page(self.seed, number)
        return self.pages[number]

    def flush(self):
        self.sure_cache.invalidate()
        self.possible_cache.invalidate()

    # a word written into display memory by another agent while no line is cached
    def store(self, addr, word):
        addr &= ADDR_MASK
        page = self.page(addr >> 10)
        offset = addr & (ROW_WORDS - 1)
        for half in range(2):
            pixel = [(word >> (32 * half + 8 * c)) & 0xFF for c in range(4)]
            page.value[offset, half] = pixel
            for low, high in page.bounds.values():
                low[offset, half] = pixel
                high[offset, half] = pixel
        self.stored_words.add(addr)

    def write_register(self, addr, data):
        if addr == 0x00:
            self.enable = data & 1
            if data & 2:
                self.flush()
        elif addr == 0x04:
            self.flush()
            self.frame_base = data & ADDR_MASK

    def draw(self, beats, slack=0):
        self.slack = slack
        prim = Primitive(beats)
        if prim.kind not in (TYPE_LINE, TYPE_ARC, TYPE_TRIANGLE, TYPE_QUAD):
            return
        self.prim_count[1] += 1
        if prim.rows is None:
            return
        drew = False
        sure_lines = []
        possible_lines = []
        for y in range(prim.rows[0], prim.rows[1] + 1):
            raw = prim.raw_coverage(y)
            if self.blend_row(prim, y, raw, sure_lines, possible_lines):
                drew = True
        if drew:
            self.prim_count[0] += 1
        self.miss_count[0] += self.sure_cache.access(sure_lines)
        self.miss_count[1] += self.possible_cache.access(possible_lines)

    def blend_row(self, prim, y, raw, sure_lines, possible_lines):
        exact_margin = EXACT_MARGIN + self.slack
        candidates = np.nonzero(raw + exact_margin > 0)[0]
        if candidates.size == 0:
            return False
        raw = raw[candidates]
        cov = np.clip(raw, 0, 255)
        opacity = prim.opacity
        weights = {}
        for margin in (COVERAGE_ERROR, EXACT_MARGIN):
            spread = margin + self.slack
            weights[margin] = (blend_alpha(np.clip(raw - spread, 0, 255), opacity), blend_alpha(np.clip(raw + spread, 0, 255), opacity))

        # a lane with coverage above 0 is counted, and only a lane with weight above 0 looks up its line
        self.pixel_count[0] += int(np.count_nonzero(raw - exact_margin > 0))
        self.pixel_count[1] += candidates.size
        sure = weights[EXACT_MARGIN][0] > 0
        possible = weights[EXACT_MARGIN][1] > 0
        self.record_lines(y, candidates[sure], sure_lines)
        self.record_lines(y, candidates[possible], possible_lines)
        for n in np.unique(candidates[possible] >> 1):
            row = self.frame_base + ROW_WORDS * y + (int(n) & ~0xC)
            for j in range(4):
                self.written_lines.add((row + 4 * j) & ADDR_MASK)

        addrs = (self.frame_base + ROW_WORDS * y + (candidates >> 1)) & ADDR_MASK
        halves = candidates & 1
        for number in np.unique(addrs >> 10):
            select = (addrs >> 10) == number
            page = self.page(int(number))
            offsets = addrs[select] & (ROW_WORDS - 1)
            half = halves[select]
            page.value[offsets, half] = blend_pixel(page.value[offsets, half], prim.colour, blend_alpha(cov[select], opacity))
            for margin, (low, high) in page.bounds.items():
                w_low, w_high = weights[margin]
                low[offsets, half], high[offsets, half] = blend_bounds(low[offsets, half], high[offsets, half], prim.colour, w_low[select], w_high[select])
        return bool(np.any(sure))

    def record_lines(self, y, xs, lines):
        slices = (xs >> 1) & 3
        k = 2 * (xs >> 3) + (xs & 1)
        keys = sorted(set(zip(slices.tolist(), ((y & 1) * 64 + (k >> 3)).tolist())))
        for key in keys:
            lines.append((key, y >> 1))

    def counters(self):
        return self.prim_count + self.pixel_count + self.miss_count

    # every word of a line that may hold a written pixel, since only those may be written back
    def touched_words(self):
        result = set(self.written_lines) | self.stored_words
        for number in sorted(self.pages):
            page = self.pages[number]
            low, high = page.bounds[EXACT_MARGIN]
            changed = np.any((page.value != page.initial) | (low != high), axis=2)
            for offset in np.nonzero(np.any(changed, axis=1))[0]:
                result.add(number * ROW_WORDS + int(offset))
        return sorted(result)

    def expected(self, addr):
        page = self.page(addr >> 10)
        offset = addr & (ROW_WORDS - 1)
        word = 0
        tolerances = []
        for half in range(2):
            pixel = page.value[offset, half]
            for c in range(4):
                word |= int(pixel[c]) << (32 * half + 8 * c)
            if page.inexact(offset, half):
                low, high = page.bounds[COVERAGE_ERROR]
                spread = max(int(np.max(pixel - low[offset, half])), int(np.max(high[offset, half] - pixel)))
                tolerances.append(max(CHANNEL_TOLERANCE, spread))
            else:
                tolerances.append(0)
        return word, tolerances[0], tolerances[1]

    def expected_words(self):
        return [(addr,) + self.expected(addr) for addr in self.touched_words()]
