import zlib

L = 32
FLUSH_GAP = 32
KERNEL_SHAPES = (13, 21, 25)


def reset_table():
    return [max(0, 63 - 8 * (entry >> 4) - 4 * (entry & 15)) for entry in range(64)]


def reset_config():
    config = dict(
        width=1280, height=800, fpr_threshold=32, fpr_count=3, guide_shift=2,
        center_weight=32, edge_threshold=24, fill_step=2, bypass_fpr=0,
        bypass_filter=0, bypass_fill=0,
    )
    config["table"] = reset_table()
    return config


def copy_config(config):
    copy = dict(config)
    copy["table"] = list(config["table"])
    return copy


def write_register(config, address, data):
    if address == 0x00:
        config["width"] = 8 * min(max((data >> 3) & 0xFF, 4), 160)
    elif address == 0x01:
        config["height"] = (data & 0x3FF) or 1
    elif address == 0x02:
        config["fpr_threshold"] = data & 0xFFF
        config["fpr_count"] = (data >> 16) & 0xF
    elif address == 0x03:
        config["guide_shift"] = data & 0x7
        config["center_weight"] = (data >> 8) & 0x3F
    elif address == 0x04:
        config["edge_threshold"] = data & 0xFF
        config["fill_step"] = (data >> 8) & 0xF
    elif address == 0x05:
        config["bypass_fpr"] = data & 1
        config["bypass_filter"] = (data >> 1) & 1
        config["bypass_fill"] = (data >> 2) & 1
    elif 0x10 <= address <= 0x1F:
        base = 4 * (address - 0x10)
        for i in range(4):
            config["table"][base + i] = (data >> (6 * i)) & 0x3F


def kernel_taps(taps):
    # (dy, dx, ring) of every neighbor tap of the kernel shape
    if taps not in KERNEL_SHAPES:
        raise ValueError("KERNEL_TAPS must be 13, 21 or 25")
    ring_of = {1: 0, 2: 1, 4: 2, 5: 3, 8: 3}
    result = []
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dy == 0 and dx == 0:
                continue
            if taps == 13 and abs(dx) + abs(dy) > 2:
                continue
            if taps == 21 and abs(dx) == 2 and abs(dy) == 2:
                continue
            result.append((dy, dx, ring_of[dx * dx + dy * dy]))
    return result


# flying-pixel removal

def remove_flying(config, frame):
    width = config["width"]
    height = config["height"]
    if config["bypass_fpr"]:
        return [list(row) for row in frame]
    threshold = config["fpr_threshold"]
    allowed = config["fpr_count"]
    result = []
    for y in range(height):
        row = frame[y]
        above = result[y - 1] if y > 0 else None
        below = frame[y + 1] if y + 1 < height else None
        out = list(row)
        for x in range(width):
            d = row[x] & 0xFFF
            if d == 0:
                continue
            count = 0
            for line, columns in ((above, (x - 1, x, x + 1)), (row, (x - 1, x + 1)),
                                  (below, (x - 1, x, x + 1))):
                if line is None:
                    continue
                for nx in columns:
                    if 0 <= nx < width:
                        nd = line[nx] & 0xFFF
                        if nd and abs(nd - d) > threshold:
                            count += 1
            if count > allowed:
                out[x] = row[x] & 0xFF0000
        result.append(out)
    return result


# joint bilateral filter

def weight_lookup(config):
    # lookup[ring][class][guide difference] for a valid tap
    table = config["table"]
    shift = config["guide_shift"]
    lookup = []
    for ring in range(4):
        classes = []
        for cls in range(4):
            classes.append([table[16 * ring + min(diff >> shift, 15)] >> (3 - cls)
                            for diff in range(256)])
        lookup.append(classes)
    return lookup


def window_sums(config, plane, taps, y, x):
    # S and W of the window around plane[y][x], for a valid centre
    width = config["width"]
    height = config["height"]
    lookup = weight_lookup(config)
    centre = plane[y][x]
    gc = centre >> 16
    weight = config["center_weight"] >> (3 - ((centre >> 14) & 3))
    total = weight * (centre & 0xFFF)
    weights = weight
    for dy, dx, ring in kernel_taps(taps):
        ty = y + dy
        tx = x + dx
        if ty < 0 or ty >= height or tx < 0 or tx >= width:
            continue
        tap = plane[ty][tx]
        d = tap & 0xFFF
        if d == 0:
            continue
        w = lookup[ring][(tap >> 14) & 3][abs((tap >> 16) - gc)]
        total += w * d
        weights += w
    return total, weights


def bilateral(config, plane, taps):
    width = config["width"]
    height = config["height"]
    if config["bypass_filter"]:
        return [list(row) for row in plane]
    lookup = weight_lookup(config)
    centre_weights = [config["center_weight"] >> (3 - cls) for cls in range(4)]
    offsets = kernel_taps(taps)
    result = []
    for y in range(height):
        row = plane[y]
        out = list(row)
        lanes = []
        for dy, dx, ring in offsets:
            ty = y + dy
            if 0 <= ty < height:
                lanes.append((plane[ty], dx, lookup[ring]))
        for x in range(width):
            centre = row[x]
            dc = centre & 0xFFF
            if dc == 0:
                continue
            gc = centre >> 16
            weights = centre_weights[(centre >> 14) & 3]
            total = weights * dc
            for line, dx, ring_lookup in lanes:
                tx = x + dx
                if tx < 0 or tx >= width:
                    continue
                tap = line[tx]
                d = tap & 0xFFF
                if d:
                    g = tap >> 16
                    w = ring_lookup[(tap >> 14) & 3][g - gc if g >= gc else gc - g]
                    total += w * d
                    weights += w
            if weights:
                out[x] = (centre & 0xFFF000) | ((total + (weights >> 1)) // weights)
        result.append(out)
    return result


def edge_flags(config, plane):
    width = config["width"]
    height = config["height"]
    threshold = config["edge_threshold"]
    horizontal = []
    vertical = []
    for y in range(height):
        guides = [pixel >> 16 for pixel in plane[y]]
        horizontal.append([0] + [1 if abs(guides[x] - guides[x - 1]) > threshold else 0
                                 for x in range(1, width)])
        if y == 0:
            vertical.append([0] * width)
        else:
            above = [pixel >> 16 for pixel in plane[y - 1]]
            vertical.append([1 if abs(guides[x] - above[x]) > threshold else 0
                             for x in range(width)])
    return horizontal, vertical


# hole fill

def step(candidate, edge, fill_step):
    if candidate is None or edge:
        return None
    confidence = candidate[1] - fill_step
    if confidence <= 0:
        return None
    return (candidate[0], confidence)


def hole_fill(config, plane, horizontal, vertical):
    # plane holds (d, c) pairs, and the result the output words
    width = config["width"]
    height = config["height"]
    fill_step = config["fill_step"]
    if config["bypass_fill"]:
        return [[(c << 12) | d for d, c in row] for row in plane]
    result = []
    above = None
    for y in range(height):
        row = plane[y]
        eh = horizontal[y]
        ev = vertical[y]

        left = [None] * width
        carry = None
        for x in range(width):
            if x > 0:
                left[x] = step(carry, eh[x], fill_step)
            carry = row[x] if row[x][0] else left[x]

        right = [None] * width
        carry = None
        for x in range(width - 1, -1, -1):
            if x < width - 1:
                right[x] = step(carry, eh[x + 1], fill_step)
            carry = row[x] if row[x][0] else right[x]

        out = []
        for x in range(width):
            if row[x][0]:
                out.append(row[x])
                continue
            best = None
            top = None
            if above is not None and above[x][0]:
                top = step(above[x], ev[x], fill_step)
            for candidate in (left[x], right[x], top):
                if candidate is None:
                    continue
                if best is None or candidate[0] < best[0] or (
                        candidate[0] == best[0] and candidate[1] > best[1]):
                    best = candidate
            out.append(best if best is not None else (0, 0))
        result.append([(c << 12) | d for d, c in out])
        above = out
    return result


def filter_frame(config, frame, taps):
    # frame holds height rows of width input pixels, and the result the output words
    removed = remove_flying(config, frame)
    filtered = bilateral(config, removed, taps)
    horizontal, vertical = edge_flags(config, filtered)
    pairs = [[(pixel & 0xFFF, (pixel >> 12) & 0xF) for pixel in row] for row in filtered]
    return hole_fill(config, pairs, horizontal, vertical)


# stream model

class Frame:
    def __init__(self, config):
        self.config = config
        self.width = config["width"]
        self.height = config["height"]
        self.pixels = []
        self.beats = []
        self.last_beat = None

    def complete(self):
        return self.last_beat is not None

    def flush_end(self):
        return self.last_beat + 5 * self.width + 6 * FLUSH_GAP + L

    def flush_beats(self):
        beats = []
        start = self.last_beat + FLUSH_GAP + 1
        for run in range(6):
            length = self.width if run < 5 else L
            beats.extend(range(start, start + length))
            start += length + FLUSH_GAP
        return beats

    def outputs(self, cutoff, taps):
        # output beats whose beat comes before cycle cutoff
        beats = list(self.beats)
        if self.complete():
            beats.extend(self.flush_beats())
        beats = [cycle for cycle in beats if cycle < cutoff]
        width = self.width
        count = min(self.width * self.height, len(beats) - 5 * width - L)
        if count <= 0:
            return []
        pixels = self.pixels + [0] * (width * self.height - len(self.pixels))
        rows = [pixels[y * width:(y + 1) * width] for y in range(self.height)]
        words = filter_frame(self.config, rows, taps)
        events = []
        for item in range(count):
            y, x = divmod(item, width)
            user = 1 if item == 0 else 0
            last = 1 if x == width - 1 else 0
            events.append((beats[item + 5 * width + L] + 1, 0, user, last, words[y][x]))
        return events


class Stream:
    def __init__(self, taps):
        self.taps = taps
        self.expect = []
        self.start_segment()

    def start_segment(self):
        self.cycle = 0
        self.shadow = reset_config()
        self.frame = None
        self.stray_reported = False
        self.events = []

    def close_frame(self, cutoff):
        if self.frame is not None:
            self.events.extend(self.frame.outputs(cutoff, self.taps))
        self.frame = None

    def end_segment(self, cutoff, shown=None):
        # beats before cutoff still count, and events before shown are still seen
        self.close_frame(cutoff)
        if shown is None:
            shown = cutoff
        events = sorted(event for event in self.events if event[0] < shown)
        for event in events:
            if event[1] == 0:
                self.expect.append(("O", event[0], event[2], event[3], event[4]))
            else:
                self.expect.append(("F", event[0]))

    def error(self, taken):
        self.events.append((taken + 3, 1))

    def take(self, taken, user, last, data):
        beat = taken + 1
        if user & 2:
            write_register(self.shadow, data >> 24, data & 0xFFFFFF)
            return
        frame = self.frame
        if user & 1:
            malformed = frame is not None and (not frame.complete() or beat <= frame.flush_end())
            self.close_frame(beat)
            frame = self.frame = Frame(copy_config(self.shadow))
            self.stray_reported = False
        elif frame is None or frame.complete():
            if not self.stray_reported:
                self.stray_reported = True
                self.error(taken)
            return
        else:
            malformed = False
        column = len(frame.pixels) % frame.width
        if (column == frame.width - 1) != (last == 1):
            malformed = True
        if malformed:
            self.error(taken)
        frame.pixels.append(data & 0xFFFFFF)
        frame.beats.append(beat)
        if len(frame.pixels) == frame.width * frame.height:
            frame.last_beat = beat

    def run(self, records):
        for record in records:
            kind = record[0]
            if kind == "B":
                self.cycle += record[1]
                self.take(self.cycle, record[2], record[3], record[4])
                self.cycle += 1
            elif kind == "V":
                # offered inside a reset window, never taken, and off the segment's count
                pass
            elif kind == "I":
                self.cycle += record[1]
            elif kind == "R":
                # a reset with the clock stopped falls after the cycle's sample, so that
                # cycle's outputs are seen but its beat never loads
                stopped = len(record) > 3 and record[3]
                self.end_segment(self.cycle, self.cycle + 1 if stopped else None)
                self.expect.append(("S",))
                self.start_segment()
            elif kind == "E":
                break
            else:
                raise ValueError("unknown record %r" % (record,))
        self.end_segment(float("inf"))
        return self.expect


def run_stream(records, taps):
    # expected records (O, F and S tuples) for a list of stimulus records
    return Stream(taps).run(records)


# case files

def format_stim(record):
    kind = record[0]
    if kind in ("B", "V"):
        return "%s %d %x %d %08x" % record
    if kind in ("R", "I"):
        return " ".join([kind] + ["%d" % field for field in record[1:]])
    return kind


def format_expect(record):
    kind = record[0]
    if kind == "O":
        return "O %d %d %d %04x" % record[1:]
    if kind == "F":
        return "F %d" % record[1]
    return "S"


# workload

WORKLOAD_WIDTH = 1280
WORKLOAD_HEIGHT = 800
WORKLOAD_LINE = 1440
WORKLOAD_FRAME = 1188000


def mix32(value):
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def workload_pixel(frame, y, x):
    h = mix32((frame << 22) ^ (y << 11) ^ x)
    disparity = (400 + 300 * (x >> 7) + 50 * (y >> 6) + (h & 0x3F)) & 0xFFF
    if ((h >> 8) & 0x1F) == 0:
        disparity = 0
    elif ((h >> 13) & 0x7F) == 1:
        disparity = (h >> 16) & 0xFFF
    confidence = (h >> 20) & 0xF
    guide = (40 * (x >> 7) + 7 * (y >> 5) + ((h >> 24) & 0xF)) & 0xFF
    return (guide << 16) | (confidence << 12) | disparity


def workload_records():
    cycle = 0
    for frame in range(2):
        for y in range(WORKLOAD_HEIGHT):
            for x in range(WORKLOAD_WIDTH):
                target = frame * WORKLOAD_FRAME + y * WORKLOAD_LINE + x
                user = 1 if y == 0 and x == 0 else 0
                last = 1 if x == WORKLOAD_WIDTH - 1 else 0
                yield ("B", target - cycle, user, last, workload_pixel(frame, y, x))
                cycle = target + 1
    yield ("E",)


def crc32_words(words):
    data = bytearray()
    for word in words:
        data.append(word & 0xFF)
        data.append(word >> 8)
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF
