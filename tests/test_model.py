#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import rast_model  # noqa: E402
from gen_cases import arc, line, pack, quad, rect, triangle  # noqa: E402


def pixel(model, x, y):
    addr = (model.frame_base + 1024 * y + (x >> 1)) & rast_model.ADDR_MASK
    page = model.page(addr >> 10)
    return [int(v) for v in page.value[addr & 1023, x & 1]]


def initial_pixel(model, x, y):
    word = rast_model.init_word(model.seed, (model.frame_base + 1024 * y + (x >> 1)) & rast_model.ADDR_MASK)
    value = (word >> (32 * (x & 1))) & 0xFFFFFFFF
    return [(value >> (8 * c)) & 0xFF for c in range(4)]


def blend(dst, colour, cov, opacity):
    a = (cov * (opacity + 1)) >> 8
    w = a + (a >> 7)
    result = [(colour[c] * w + dst[c] * (256 - w) + 128) >> 8 for c in range(3)]
    result.append(dst[3] + (((255 - dst[3]) * w + 128) >> 8))
    return result


def test_weight_steps_at_128():
    assert int(rast_model.blend_alpha(np.array([127]), 255)[0]) == 127
    assert int(rast_model.blend_alpha(np.array([128]), 255)[0]) == 129
    assert int(rast_model.blend_alpha(np.array([255]), 255)[0]) == 256
    assert int(rast_model.blend_alpha(np.array([255]), 127)[0]) == 127
    assert int(rast_model.blend_alpha(np.array([1]), 254)[0]) == 0


def test_blend_of_full_coverage_replaces_colour():
    dst = np.array([[10, 20, 30, 40]])
    result = rast_model.blend_pixel(dst, (200, 100, 50), np.array([256]))
    assert result.tolist() == [[200, 100, 50, 255]]
    result = rast_model.blend_pixel(dst, (200, 100, 50), np.array([129]))
    assert result.tolist() == [[106, 60, 40, 148]]


def test_rectangle_interior_and_edges():
    model = rast_model.RasterModel(3)
    colour = (200, 100, 50)
    model.draw(rect(10.25, 5.25, 20.75, 9.75, 255, colour))
    assert pixel(model, 15, 7) == [200, 100, 50, 255]
    assert pixel(model, 10, 7) == blend(initial_pixel(model, 10, 7), colour, 192, 255)
    assert pixel(model, 20, 9) == blend(initial_pixel(model, 20, 9), colour, 192, 255)
    assert pixel(model, 9, 7) == initial_pixel(model, 9, 7)
    assert pixel(model, 15, 10) == initial_pixel(model, 15, 10)
    assert model.counters() == [1, 1, 55, 55, 20, 20]


def test_line_caps_and_width():
    model = rast_model.RasterModel(4)
    colour = (1, 2, 3)
    model.draw(line(100.0, 50.5, 110.0, 50.5, 2.25, 255, colour))
    assert pixel(model, 105, 50) == [1, 2, 3, 255]
    assert pixel(model, 100, 51) == [1, 2, 3, 255]
    assert pixel(model, 109, 52) == blend(initial_pixel(model, 109, 52), colour, 128 + 64, 255)
    assert pixel(model, 110, 50) == initial_pixel(model, 110, 50)
    assert pixel(model, 105, 53) == initial_pixel(model, 105, 53)


def test_arc_rim_is_quadratic():
    model = rast_model.RasterModel(5)
    colour = (9, 8, 7)
    model.draw(arc(500.5, 300.5, 10.0, 4.0, (0, 0), (0, 0), 255, colour, full_ring=1))
    outer = (100.0 - 100.0) / 20.0
    assert pixel(model, 510, 300) == blend(initial_pixel(model, 510, 300), colour, 128 + round(256 * outer), 255)
    inner = (16.0 - 16.0) / 8.0
    assert pixel(model, 504, 300) == blend(initial_pixel(model, 504, 300), colour, 128 + round(256 * inner), 255)
    assert pixel(model, 507, 300) == [9, 8, 7, 255]
    assert pixel(model, 500, 300) == initial_pixel(model, 500, 300)
    rim = (100.0 - 10.5 ** 2) / 20.0
    assert pixel(model, 511, 300) == blend(initial_pixel(model, 511, 300), colour, max(0, 128 + int(np.floor(256 * rim + 0.5))), 255)


def test_arc_half_planes():
    model = rast_model.RasterModel(6)
    model.draw(arc(500.5, 300.5, 20.0, 0.0, (1, 0), (0, 1), 255, (5, 5, 5)))
    assert pixel(model, 510, 310) == [5, 5, 5, 255]
    assert pixel(model, 490, 310) == initial_pixel(model, 490, 310)
    assert pixel(model, 510, 290) == initial_pixel(model, 510, 290)


def test_nothing_drawn():
    model = rast_model.RasterModel(7)
    model.draw(triangle([(100.0, 100.0), (150.0, 150.0), (200.0, 100.0)], 255, (1, 1, 1)))
    model.draw(quad([(300.0, 100.0), (300.0, 150.0), (350.0, 150.0), (350.0, 100.0)], 255, (1, 1, 1)))
    model.draw(line(10.0, 10.0, 10.0, 10.0, 3.0, 255, (1, 1, 1)))
    model.draw(arc(50.0, 50.0, 0.0, 0.0, (1, 0), (0, 1), 255, (1, 1, 1), full_ring=1))
    model.draw((9 | (255 << 8), pack(0, 0, 0x1000, 0x1000), pack(0x1000, 0, 0, 0x1000)))
    assert model.touched_words() == []
    assert model.prim_count == [0, 4]


def test_clipping_and_wrap():
    model = rast_model.RasterModel(8)
    model.write_register(0x04, 0xFFFC00)
    model.draw(rect(-10.0, 0.25, 3.75, 1.75, 255, (3, 3, 3)))
    words = model.touched_words()
    assert 0xFFFC00 in words and 0x000000 in words
    assert all((addr - 0xFFFC00) & rast_model.ADDR_MASK < 16 or addr < 16 for addr in words)
    assert pixel(model, 0, 1) != initial_pixel(model, 0, 1)


def test_rows_sharing_an_index_miss():
    model = rast_model.RasterModel(9)
    for y in (100, 102, 100):
        model.draw(rect(0.25, y + 0.25, 7.75, y + 0.75, 255, (1, 1, 1)))
    assert model.miss_count == [12, 12]
    model.flush()
    model.draw(rect(0.25, 100.25, 7.75, 100.75, 255, (1, 1, 1)))
    assert model.miss_count == [16, 16]


def test_bounds_hold_every_coverage_within_the_error():
    shades = [((250, 0, 90), 200), ((0, 240, 10), 90), ((120, 30, 255), 255)]
    model = rast_model.RasterModel(10)
    for shade, opacity in shades:
        model.draw(rect(0.5, 0.25, 1.75, 1.75, opacity, shade))
    low, high = (bounds[0, 0].tolist() for bounds in model.page(0).bounds[rast_model.COVERAGE_ERROR])
    start = initial_pixel(rast_model.RasterModel(10), 0, 0)
    results = []
    for first in range(126, 131):
        for second in range(126, 131):
            for third in range(126, 131):
                value = start
                for cov, (shade, opacity) in zip((first, second, third), shades):
                    value = blend(value, shade, cov, opacity)
                results.append(value)
    assert [min(r[c] for r in results) for c in range(4)] == low
    assert [max(r[c] for r in results) for c in range(4)] == high
    assert model.expected(0)[1] == rast_model.CHANNEL_TOLERANCE


# coverage of an arc from the Euclidean distance to each circle, written apart from the model
def exact_arc_coverage(cx, cy, outer, inner, start, end, full_ring, y):
    px = np.arange(rast_model.SCREEN) + 0.5
    py = y + 0.5
    radius = np.hypot(px - cx, py - cy)
    distances = [outer - radius]
    rims = [(outer, outer - radius)]
    if inner > 0:
        distances.append(radius - inner)
        rims.append((inner, radius - inner))
    if not full_ring:
        distances.append((start[0] * (py - cy) - start[1] * (px - cx)) / np.hypot(*start))
        distances.append((end[1] * (px - cx) - end[0] * (py - cy)) / np.hypot(*end))
    coverage = np.full(rast_model.SCREEN, 255)
    for d in distances:
        coverage = np.minimum(coverage, np.clip(128 + np.floor(256 * d + 0.5), 0, 255))

    # The quadratic rim form (r^2 - s^2) / (2 r) is d - d^2 / (2 r) for the outer rim and
    # d + d^2 / (2 r) for the inner one, where d is the distance to the circle. Both forms give
    # the same clamped coverage once |d| >= 1, so a pixel may differ by the gap 256 d^2 / (2 r)
    # of a rim within one pixel, rounded up, and 1 LSB of rounding.
    gap = np.zeros(rast_model.SCREEN)
    for r, d in rims:
        gap = np.maximum(gap, np.where(np.abs(d) < 1, 256 * d * d / (2 * r), 0))
    partial = np.zeros(rast_model.SCREEN, dtype=bool)
    for r, d in rims:
        partial |= np.abs(d) < 0.5
    return coverage.astype(np.int64), 1 + np.ceil(gap).astype(np.int64), partial


def model_coverage(beats, y):
    return np.clip(rast_model.Primitive(beats).raw_coverage(y), 0, 255)


# measured along the row from the rim's crossing, as a plan without the quadratic form would
def row_coverage(beats, y):
    prim = rast_model.Primitive(beats)
    px = np.arange(rast_model.SCREEN) + 0.5
    py = y + 0.5
    coverage = np.full(rast_model.SCREEN, 255)
    for a, b, c in prim.linear:
        coverage = np.minimum(coverage, np.clip(128 + np.floor(256 * (a * px + b * py + c) + 0.5), 0, 255))
    for cx, cy, r, sign in prim.rims:
        half = np.sqrt(max(r * r - (py - cy) ** 2, 0.0))
        d = (half - np.abs(px - cx)) if abs(py - cy) < r else np.full(rast_model.SCREEN, -8.0 * sign)
        coverage = np.minimum(coverage, np.clip(128 + np.floor(256 * sign * d + 0.5), 0, 255))
    return coverage


def rim_sweep():
    arcs = []
    for n, outer in enumerate([2.0, 2.5, 3.0625, 4.0, 5.5, 7.25, 10.0, 16.0, 25.5, 40.0, 64.0, 99.75, 100.0, 150.75, 200.0, 256.0, 333.3125, 400.0]):
        cx = 1024.0 + (n % 16) / 16
        cy = 1024.0 + (7 * n % 16) / 16
        inner = max(1.0, round(outer * 12) / 16)
        arcs.append((cx, cy, outer, 0.0, (0, 0), (0, 0), 1))
        arcs.append((cx, cy, outer, inner, (0, 0), (0, 0), 1))
        arcs.append((cx, cy, outer, inner, (3, -7), (-5, 2), 0))
        arcs.append((cx, cy, outer, max(0.0, outer - 1.5), (0, -1), (0, 1), 0))
    for cx, cy, outer, inner, start, end, full_ring in arcs:
        first = int(np.floor(cy - outer))
        last = int(np.floor(cy + outer))
        rows = set(range(first, first + 3)) | set(range(last - 2, last + 1)) | set(np.linspace(first, last, 41).astype(int).tolist())
        beats = arc(cx, cy, outer, inner, start, end, 255, (0, 0, 0), full_ring)
        for y in sorted(rows):
            yield (cx, cy, outer, inner, start, end, full_ring), beats, y


def rim_misses(coverage_of):
    misses = []
    partial_pixels = 0
    for shape, beats, y in rim_sweep():
        exact, tolerance, partial = exact_arc_coverage(*shape, y)
        got = coverage_of(beats, y)
        partial_pixels += int(np.count_nonzero(partial & (exact > 0) & (exact < 255)))
        for x in np.nonzero(np.abs(got - exact) > tolerance)[0]:
            misses.append((shape, y, int(x), int(got[x]), int(exact[x]), int(tolerance[x])))
    return misses, partial_pixels


def test_rim_coverage_at_a_shallow_crossing():
    # 99.5 above the centre of a circle of radius 100 the rim crosses the row 9.99 from the centre
    beats = arc(600.5, 300.0, 100.0, 0.0, (0, 0), (0, 0), 255, (0, 0, 0), full_ring=1)
    coverage = model_coverage(beats, 200)
    assert [int(coverage[x]) for x in (588, 592, 608, 612)] == [71, 174, 174, 71]
    coverage = model_coverage(beats, 399)
    assert [int(coverage[x]) for x in (588, 592, 608, 612)] == [71, 174, 174, 71]
    along_row = row_coverage(beats, 200)
    assert [int(along_row[x]) for x in (588, 592, 608, 612)] == [0, 255, 255, 0]


def test_rim_coverage_follows_the_distance_to_the_circle():
    misses, partial_pixels = rim_misses(model_coverage)
    assert not misses, f"{len(misses)} pixels off the distance to the circle, first {misses[0]}"
    assert partial_pixels > 5000, partial_pixels


def test_rim_check_fails_coverage_along_the_row():
    misses, _ = rim_misses(row_coverage)
    assert len(misses) > 100, len(misses)
    assert any(shape[3] > 0 and abs(y + 0.5 - shape[1]) < shape[3] and got == 255 for shape, y, x, got, exact, tolerance in misses)


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
