#!/usr/bin/env python3
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpf_model as model


def pixel(d, c, g):
    return (g << 16) | (c << 12) | d


def config(**fields):
    result = model.reset_config()
    result.update(fields)
    return result


def flying_pixel():
    # two stacked flying pixels at 900 on a background of 100; with fpr_count 6 the
    # lower one goes only because its upper neighbor is taken after removal
    rows = [[pixel(100, 9, 30) for _ in range(5)] for _ in range(4)]
    rows[1][2] = pixel(900, 9, 30)
    rows[2][2] = pixel(900, 9, 30)
    settings = config(width=5, height=4, fpr_count=6, bypass_filter=1, bypass_fill=1)
    out = model.filter_frame(settings, rows, 21)
    assert out[1][2] == 0x0000, hex(out[1][2])
    assert out[2][2] == 0x0000, hex(out[2][2])
    assert out[0][2] == 0x9064, hex(out[0][2])

    # exactly fpr_count neighbors differ: the centre stays
    rows = [[pixel(100, 9, 30) for _ in range(3)] for _ in range(3)]
    rows[1][1] = pixel(500, 9, 30)
    for y, x in ((0, 0), (0, 1), (0, 2), (1, 0), (2, 0)):
        rows[y][x] = pixel(480, 9, 30)
    out = model.filter_frame(config(width=3, height=3, bypass_filter=1, bypass_fill=1), rows, 21)
    assert out[1][1] == 0x91F4, hex(out[1][1])


def window_3x3():
    # centre 160 at weight 32; taps 63, 59 >> 2 = 14, 55 (bin 2), 63 >> 3 = 7, 55,
    # 55 >> 1 = 27, one invalid and one at bin 15 (weight 0):
    # S = 45640, W = 253, (45640 + 126) // 253 = 180
    rows = [
        [pixel(300, 15, 50), pixel(200, 15, 50), pixel(80, 11, 50)],
        [pixel(100, 7, 54), pixel(160, 15, 50), pixel(120, 15, 41)],
        [pixel(0, 15, 50), pixel(180, 3, 50), pixel(240, 15, 120)],
    ]
    settings = config(width=3, height=3, bypass_fpr=1, bypass_fill=1)
    assert model.window_sums(settings, rows, 21, 1, 1) == (45640, 253)
    for taps in model.KERNEL_SHAPES:
        out = model.filter_frame(settings, rows, taps)
        assert out[1][1] == 0xF0B4, (taps, hex(out[1][1]))


def rounding():
    table = [0] * 64
    table[0] = 2
    settings = config(width=3, height=1, center_weight=1, table=table,
                      bypass_fpr=1, bypass_fill=1)

    def middle(left, centre, right):
        rows = [[pixel(left, 11, 7), pixel(centre, 15, 7), pixel(right, 15, 7)]]
        return model.filter_frame(settings, rows, 13)[0][1] & 0xFFF

    # W = 1 + 1 + 2 = 4: 42 / 4 is exactly half-way and rounds up, 41 / 4 rounds down
    assert middle(12, 10, 10) == 11
    assert middle(11, 10, 10) == 10

    # W = 1 + 2 = 3 with the left tap invalid: 32 / 3 goes up, 31 / 3 down
    assert middle(0, 10, 11) == 11
    assert middle(0, 9, 11) == 10


def hole_fill():
    # the hole at (1, 2) sees L = (500, 6), Q = (300, 5) and T = (400, 12)
    def frame(above, right_guide):
        rows = [
            [pixel(450, 15, 60), pixel(450, 15, 60), above, pixel(450, 15, 60),
             pixel(450, 15, 60)],
            [pixel(500, 10, 60), pixel(0, 0, 60), pixel(0, 0, 60), pixel(0, 0, right_guide),
             pixel(300, 9, right_guide)],
        ]
        settings = config(width=5, height=2, bypass_fpr=1, bypass_filter=1, fill_step=2)
        return model.filter_frame(settings, rows, 21)[1]

    out = frame(pixel(400, 14, 60), 60)
    assert out[2] == 0x512C, hex(out[2])
    assert out[1] == 0x312C, hex(out[1])
    assert out[3] == 0x712C, hex(out[3])

    # a guide step between columns 2 and 3 stops Q, so T wins
    out = frame(pixel(400, 14, 60), 100)
    assert out[2] == 0xC190, hex(out[2])

    # equal disparities: the higher confidence wins
    out = frame(pixel(300, 14, 60), 60)
    assert out[2] == 0xC12C, hex(out[2])


def stream_timing():
    row = [pixel(100 + x, 15, 50) for x in range(32)]
    records = [("B", 0, 2, 0, 0x00000020), ("B", 0, 2, 0, 0x01000001)]
    records += [("B", 0, 1 if x == 0 else 0, 1 if x == 31 else 0, row[x]) for x in range(32)]
    records += [("E",)]
    expect = model.run_stream(records, 21)
    # pixels taken in cycles 2 to 33, last beat b = 34, run 5 starts at b + 33 + 5 * 64
    cycles = [record[1] for record in expect]
    assert cycles == list(range(388, 420)), cycles[:3]
    assert expect[0][2] == 1 and expect[-1][3] == 1

    # a frame start in the cycle of the flush's last beat (418) abandons the last pixel
    start = [("B", 383, 1, 0, row[0]), ("E",)]
    expect = model.run_stream(records[:-1] + start, 21)
    assert [record[1] for record in expect] == list(range(388, 419)) + [420], expect[-2:]
    start = [("B", 384, 1, 0, row[0]), ("E",)]
    expect = model.run_stream(records[:-1] + start, 21)
    assert [record[1] for record in expect] == list(range(388, 420)), expect[-2:]

    # a stray pixel taken in cycle 4 pulses in cycle 7, and the next one not at all
    records = [("I", 4), ("B", 0, 0, 0, 1), ("B", 5, 0, 1, 1), ("E",)]
    assert model.run_stream(records, 21) == [("F", 7)]


def reset_cutoff():
    # the 32-pixel frame of stream_timing leaves in cycles 388 to 419; a reset in cycle 400
    # hides that cycle's beat, unless the clock stopped after the cycle's sample
    row = [pixel(100 + x, 15, 50) for x in range(32)]
    records = [("B", 0, 2, 0, 0x00000020), ("B", 0, 2, 0, 0x01000001)]
    records += [("B", 0, 1 if x == 0 else 0, 1 if x == 31 else 0, row[x]) for x in range(32)]
    records += [("I", 366)]
    for reset, last in ((("R", 2), 400), (("R", 2, 1, 0), 400), (("R", 2, 0, 1), 401),
                        (("R", 2, 1, 1), 401)):
        expect = model.run_stream(records + [reset, ("E",)], 21)
        assert expect[-1] == ("S",), expect[-1]
        cycles = [record[1] for record in expect[:-1]]
        assert cycles == list(range(388, last)), (reset, cycles[-2:])
    assert model.format_stim(("R", 4)) == "R 4"
    assert model.format_stim(("R", 4, 1, 1)) == "R 4 1 1"


def bilateral_matches_window():
    settings = config(width=32, height=6, guide_shift=1, center_weight=45, bypass_fpr=1,
                      bypass_fill=1)
    settings["table"] = [(7 * entry + 3) % 64 for entry in range(64)]
    state = 12345
    rows = []
    for y in range(6):
        row = []
        for x in range(32):
            state = (state * 1103515245 + 12345) % (1 << 31)
            d = 0 if state % 7 == 0 else 3000 + (state >> 8) % 1096
            row.append(pixel(d, (state >> 4) % 16, 100 + (state >> 12) % 40))
        rows.append(row)
    for taps in model.KERNEL_SHAPES:
        out = model.filter_frame(settings, rows, taps)
        for y in range(6):
            for x in range(32):
                if rows[y][x] & 0xFFF == 0:
                    assert out[y][x] == rows[y][x] & 0xF000
                    continue
                total, weights = model.window_sums(settings, rows, taps, y, x)
                expected = (total + weights // 2) // weights if weights else rows[y][x] & 0xFFF
                assert out[y][x] & 0xFFF == expected, (taps, y, x)


def crc():
    words = [0x3231, 0x3433, 0x3635, 0x0a37, 0xffff, 0x0000]
    value = 0xFFFFFFFF
    for word in words:
        for byte in (word & 0xFF, word >> 8):
            value ^= byte
            for _ in range(8):
                value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
    assert model.crc32_words(words) == value ^ 0xFFFFFFFF


CHECKS = (flying_pixel, window_3x3, rounding, hole_fill, bilateral_matches_window,
          stream_timing, reset_cutoff, crc)


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print("pass", check.__name__)
        except AssertionError as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print("FAIL %s, line %d %s" % (check.__name__, line, error))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
