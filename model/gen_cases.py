# ==============================================================================
# gen_cases.py : writes the testbench vectors into tests/cases
# ==============================================================================

import hashlib
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import matadi_model as model  # noqa: E402

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
COMMAND   = "python3 model/gen_cases.py"

PAR_MAGIC       = 0x4D534331
SEGMENT_WORDS   = 16
SEGMENT_BASE    = 16
CHECKPOINT_WORDS = 8
OUT_FULL        = 0
OUT_SIGNATURE   = 1
TILES_WRITE     = 1 << 48
MARK_ONCE       = 1 << 49
TILES_AIMED     = 1 << 50
RESP_SLVERR     = 2
JUDGED_WORDS    = 5


# ------------------------------------------------------------------------------
# Sample data
# ------------------------------------------------------------------------------

def tile_words(rng, exponents, mark, low=-32768, high=32767):
    """One tile in input order with pulse exponents on range bin 0."""
    exponents = np.broadcast_to(np.asarray(exponents), (model.TILE_PULSES,))
    words = []
    for pulse in range(model.TILE_PULSES):
        for bin_index in range(model.TILE_BINS):
            i = int(rng.integers(low, high + 1))
            q = int(rng.integers(low, high + 1))
            exponent = int(exponents[pulse]) if bin_index == 0 else int(rng.integers(0, 128))
            words.append(model.sample_word(0, exponent, i, q))
    if mark:
        words[0] |= 1 << 39
    return words


def random_exponents(rng, low, high):
    return rng.integers(low, high + 1, model.TILE_PULSES)


def junk_words(rng, count):
    return [model.sample_word(0, int(rng.integers(0, 128)), int(rng.integers(-32768, 32768)),
                              int(rng.integers(-32768, 32768))) for _ in range(count)]


def centroid_for_bin(rng, cb):
    return (cb * 256 - 128 + int(rng.integers(0, 256))) % 65536


# ------------------------------------------------------------------------------
# Scenario building
# ------------------------------------------------------------------------------

class Segment:
    def __init__(self, ctrl=model.CTRL_ENABLE, kind=OUT_FULL, repeat=1, abort_in=0, abort_out=0,
                 mark_once=False):
        self.items       = []
        self.entries     = []
        self.checkpoints = []
        self.ctrl        = ctrl
        self.kind        = kind
        self.repeat      = repeat
        self.abort_in    = abort_in
        self.abort_out   = abort_out
        self.mark_once   = mark_once
        self.tiles_next  = None
        self.aimed       = set()
        self.judged      = []

    def tiles(self, value):
        self.tiles_next = value

    def tiles_after_marker(self, value):
        """A TILES write that the bench aims at the edge after the marker just sent."""
        self.aimed.add(len(self.items))
        self.tiles_next = value

    def send(self, words):
        for word in words:
            self.items.append((word, self.tiles_next))
            self.tiles_next = None

    def push(self, centroid, azimuth):
        self.entries.append((centroid, azimuth))

    def judged_push(self, count, releases, later=0):
        """A QUEUE write that the bench places at an edge with count entries
        queued and releases entries released there, as the model judges it:
        its response, and QUEUE_COUNT and STATUS.OVERFLOW at the STATUS read
        that follows, after later further releases."""
        taken, after = model.queue_push(count, releases)
        self.judged.append([count, releases, 0 if taken else RESP_SLVERR, after - later,
                            0 if taken else model.STATUS_OVERFLOW])
        assert len(self.judged[-1]) == JUDGED_WORDS

    def checkpoint(self):
        self.checkpoints.append(len(self.items))

    def aborted(self):
        return bool(self.abort_in or self.abort_out)


def evaluate(segment):
    """Runs the model over a segment; returns expected words and checkpoint rows."""
    block = model.Matadi()
    for centroid, azimuth in segment.entries:
        block.push(centroid, azimuth)
    stream = segment.items * segment.repeat
    if segment.mark_once:
        unmarked = [(word & ~(1 << 39), tiles) for word, tiles in segment.items]
        stream = segment.items + unmarked * (segment.repeat - 1)
    marks = sorted(set(segment.checkpoints))
    if not segment.aborted():
        marks = sorted(set(marks + [len(stream)]))
    rows = []
    faults_seen = 0
    tiles_seen = 0
    for index in range(len(stream) + 1):
        if index in marks:
            new_tiles = block.done_tiles[tiles_seen:]
            exponent = any(block.tile_exponent_over(burst, tile) for burst, tile in new_tiles)
            framing = len(block.fault_samples) > faults_seen
            flags = (model.STATUS_FRAMING if framing else 0) | (model.STATUS_EXPONENT if exponent else 0) | \
                (model.STATUS_BUSY if block.busy() else 0)
            rows.append([index, block.output_count(), flags,
                         block.released(), block.bursts_reg(), block.tiles_reg, 0, 0])
            faults_seen = len(block.fault_samples)
            tiles_seen = len(block.done_tiles)
        if index < len(stream):
            word, tiles_write = stream[index]
            if tiles_write is not None:
                block.write_tiles(tiles_write)
            block.accept(word)
    words = block.outputs()
    if segment.kind == OUT_SIGNATURE:
        words = model.look_signatures(words)
    return words, rows, block


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def write_case(name, segments, note, directory=None):
    par = [0] * SEGMENT_BASE
    par[0] = PAR_MAGIC
    par[1] = len(segments)
    par += [0] * (SEGMENT_WORDS * len(segments))
    in_words, out_words = [], []
    in_blocks, out_blocks = {}, {}
    summary = []
    for number, segment in enumerate(segments):
        words, rows, block = evaluate(segment)

        inputs = [(word | ((tiles & 0xFF) << 40) | TILES_WRITE) if tiles is not None else word
                  for word, tiles in segment.items]
        inputs = [word | TILES_AIMED if index in segment.aimed else word for index, word in enumerate(inputs)]
        if segment.mark_once:
            inputs = [word | MARK_ONCE for word in inputs]
        in_key = hashlib.sha1(repr(inputs).encode()).hexdigest()
        if in_key not in in_blocks:
            in_blocks[in_key] = len(in_words)
            in_words += inputs
        outputs = [(tag << 40) | data for tag, data in words]
        out_key = hashlib.sha1(repr(outputs).encode()).hexdigest()
        if out_key not in out_blocks:
            out_blocks[out_key] = len(out_words)
            out_words += outputs

        queue_offset = len(par)
        par += [(centroid << 16) | azimuth for centroid, azimuth in segment.entries]
        checkpoint_offset = len(par)
        for row in rows:
            par += row
        judged_offset = len(par)
        for record in segment.judged:
            par += record
        base = SEGMENT_BASE + SEGMENT_WORDS * number
        par[base:base + SEGMENT_WORDS] = [
            in_blocks[in_key], len(inputs), segment.repeat,
            out_blocks[out_key], len(outputs), segment.kind,
            queue_offset, len(segment.entries), checkpoint_offset, len(rows),
            segment.abort_in, segment.abort_out, segment.ctrl,
            judged_offset if segment.judged else 0, len(segment.judged), 0]
        summary.append("segment %d: %d inputs x %d, %d bursts, %d tiles, %d %s, %d checkpoints, faults at %s"
                       % (number, len(inputs), segment.repeat, block.markers, len(block.done_tiles),
                          len(outputs), "looks" if segment.kind == OUT_SIGNATURE else "samples",
                          len(rows), block.fault_samples[:8]))
        for count, releases, response, after, overflow in segment.judged:
            summary.append("    push with %d queued and %d released at its edge: %s, QUEUE_COUNT %d%s"
                           % (count, releases, "SLVERR" if response else "OKAY", after,
                              ", OVERFLOW set" if overflow else ""))

    directory = directory or CASES_DIR
    header = "// generated by %s : %s\n" % (COMMAND, name)
    with open(os.path.join(directory, name + ".par.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%08x\n" % word for word in par)
    with open(os.path.join(directory, name + ".in.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%013x\n" % word for word in in_words)
    with open(os.path.join(directory, name + ".out.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%018x\n" % word for word in out_words)
    print("%-16s %s" % (name, note))
    for line in summary:
        print("    " + line)


# ------------------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------------------

def case_smoke():
    rng = np.random.default_rng(101)
    segment = Segment()
    segment.push(0x1234, 100)
    segment.send(tile_words(rng, random_exponents(rng, 28, 31), True))
    write_case("smoke", [segment], "one burst of one tile")


def case_workload(ctrl=model.CTRL_ENABLE | model.CTRL_STRESS, directory=None):
    rng = np.random.default_rng(202)
    segment = Segment(ctrl=ctrl)
    segment.tiles(2)
    for burst, exponent in enumerate((40, 12, 90)):
        segment.push(centroid_for_bin(rng, int(rng.integers(0, 256))), 1000 + 256 * burst)
        for tile in range(2):
            segment.send(tile_words(rng, exponent, tile == 0))
    write_case("workload", [segment], "three bursts of two tiles, full-scale random", directory)


# The same stream with operand isolation on, as the block runs in mission,
# written outside tests/cases for the power measurement.
def case_mission(directory):
    os.makedirs(directory, exist_ok=True)
    case_workload(model.CTRL_ENABLE, directory)


def case_ready_toggle():
    rng = np.random.default_rng(303)
    segment = Segment()
    for burst, tiles in enumerate((1, 1, 2)):
        segment.push(centroid_for_bin(rng, int(rng.integers(0, 256))), 40 * burst + 7)
        segment.tiles(tiles)
        low = int(rng.integers(0, 120))
        for tile in range(tiles):
            segment.send(tile_words(rng, random_exponents(rng, low, low + 5), tile == 0))
    write_case("ready_toggle", [segment], "three bursts, four tiles")


def case_backpressure():
    rng = np.random.default_rng(404)
    segment = Segment()
    for burst, tiles in enumerate((1, 1, 2, 2)):
        segment.push(centroid_for_bin(rng, 37 * burst + 11), 3000 + 517 * burst)
        segment.tiles(tiles)
        low = int(rng.integers(0, 120))
        for tile in range(tiles):
            segment.send(tile_words(rng, random_exponents(rng, low, low + 3), tile == 0))
    write_case("backpressure", [segment], "four bursts, six tiles")


def sweep_bins(count):
    return [(n * 69) % 256 for n in range(count)]


def case_centroid_sweep(count=64):
    rng = np.random.default_rng(505)
    segment = Segment(kind=OUT_SIGNATURE, repeat=count)
    for burst, cb in enumerate(sweep_bins(count)):
        segment.push(centroid_for_bin(rng, cb), (burst * 1021) & 0xFFFF)
    segment.send(tile_words(rng, random_exponents(rng, 60, 66), True))
    covered = sorted(cb % 64 for cb in sweep_bins(count))
    write_case("centroid_sweep", [segment],
               "%d one-tile bursts, centroid bin mod 64 covers %d values" % (count, len(set(covered))))


def case_long_burst(tiles=17):
    rng = np.random.default_rng(1111)
    segment = Segment(kind=OUT_SIGNATURE, repeat=tiles, mark_once=True)
    segment.push(centroid_for_bin(rng, 171), 0xA5A5)
    segment.tiles(tiles)
    segment.send(tile_words(rng, random_exponents(rng, 100, 104), True))
    write_case("long_burst", [segment], "one burst of %d tiles, marker on the first only" % tiles)


def case_core_reset():
    rng = np.random.default_rng(606)
    partial = tile_words(rng, random_exponents(rng, 20, 24), True) + \
        tile_words(rng, random_exponents(rng, 20, 24), False)[:1000]
    entries = [(centroid_for_bin(rng, 200), 55), (centroid_for_bin(rng, 9), 66)]
    triggers = [(1000, 0), (0, 10), (2500, 0), (0, 700), (3000, 0), (0, 1800)]
    segments = []
    for abort_in, abort_out in triggers:
        segment = Segment(abort_in=abort_in, abort_out=abort_out)
        segment.tiles(2)
        for centroid, azimuth in entries:
            segment.push(centroid, azimuth)
        segment.send(partial)
        segments.append(segment)
    final = Segment()
    for burst in range(2):
        final.push(centroid_for_bin(rng, 64 * burst + 31), 777 + burst)
        final.send(tile_words(rng, random_exponents(rng, 70, 72), True))

    # Segments 6 and 7: one burst of one tile with four entries queued. The
    # bench aims a fifth push at the release of burst 0 and asserts the core
    # reset after the s_axi_aclk edge before the push edge (6) or after the
    # one that follows it (7), before the first output of range bin 7.
    tile = tile_words(rng, random_exponents(rng, 40, 43), True)
    entries = [(centroid_for_bin(rng, 19 * n + 7), 0x3300 + n) for n in range(5)]
    for late in (False, True):
        segment = Segment(abort_out=7 * 256)
        for centroid, azimuth in entries:
            segment.push(centroid, azimuth)
        segment.send(tile)
        if late:
            segment.judged_push(4, 1)
        segments.append(segment)
    segments.append(final)
    write_case("core_reset", segments, "six aborted segments, two pushes at a release cut by a reset, then two bursts")


def case_axi_reset():
    rng = np.random.default_rng(707)
    segment = Segment()
    for burst in range(4):
        segment.push(centroid_for_bin(rng, 51 * burst + 3), 0x100 * (burst + 1) + burst)
        segment.send(tile_words(rng, random_exponents(rng, 33, 36), True))
    # Entry 4 is aimed at the release of burst 0 on the full queue, with an
    # AXI reset after the response has been presented, and entry 5 fills the
    # queue again after the release of burst 1. No burst uses them.
    for extra in (4, 5):
        segment.push(centroid_for_bin(rng, 51 * extra + 3), 0x100 * (extra + 1) + extra)
    segment.judged_push(4, 1)
    write_case("axi_reset", [segment], "four bursts of one tile, two more entries, one pushed at a release")


def case_framing():
    rng = np.random.default_rng(808)
    first = Segment(abort_out=300)
    first.tiles(2)
    first.push(centroid_for_bin(rng, 77), 11)
    first.push(centroid_for_bin(rng, 78), 12)
    first.send(junk_words(rng, 100))
    first.send(tile_words(rng, random_exponents(rng, 10, 14), True))
    first.send(tile_words(rng, random_exponents(rng, 10, 14), False)[:1000])

    second = Segment()
    for burst in range(6):
        second.push(centroid_for_bin(rng, 43 * burst + 5), 2000 + 10 * burst)

    # burst 0: TILES written mid-burst applies only to burst 1
    second.tiles(1)
    first_tile = tile_words(rng, random_exponents(rng, 50, 52), True)
    second.send(first_tile[:1000])
    second.tiles(2)
    second.send(first_tile[1000:])
    second.checkpoint()

    # burst 1: early marker in the second tile
    second.send(tile_words(rng, random_exponents(rng, 50, 52), True))
    second.tiles(1)
    second.send(tile_words(rng, random_exponents(rng, 50, 52), False)[:700])
    second.checkpoint()

    # burst 2: long burst, unmarked samples after the count
    second.send(tile_words(rng, random_exponents(rng, 50, 52), True))
    second.checkpoint()
    second.send(junk_words(rng, 300))
    second.checkpoint()

    # burst 3: closed before its first tile is complete
    second.send(tile_words(rng, random_exponents(rng, 50, 52), True)[:1000])
    second.checkpoint()

    # burst 4: TILES of 0 means 256, early marker on a tile boundary
    second.tiles(0)
    second.send(tile_words(rng, random_exponents(rng, 50, 52), True))
    second.checkpoint()

    # burst 5: normal, TILES written during burst 4
    tail = tile_words(rng, random_exponents(rng, 50, 52), True)
    second.tiles(1)
    second.send(tail[:1])
    second.send(tail[1:])
    write_case("framing", [first, second], "reset mid-burst, then early, long and empty bursts")


def case_bist():
    rng = np.random.default_rng(909)
    first = Segment(abort_out=300)
    first.tiles(2)
    first.push(centroid_for_bin(rng, 140), 4321)
    first.send(tile_words(rng, random_exponents(rng, 90, 93), True))
    first.send(tile_words(rng, random_exponents(rng, 90, 93), False))
    second = Segment()
    second.push(centroid_for_bin(rng, 250), 1234)
    second.send(tile_words(rng, random_exponents(rng, 5, 9), True))

    # Segments 2 and 3: one burst of one tile with four entries queued. The
    # bench aims a fifth push at the release of burst 0 and raises mbist_en
    # after the clk edge four (2) or five (3) edges before the push edge.
    tile = tile_words(rng, random_exponents(rng, 60, 63), True)
    entries = [(centroid_for_bin(rng, 37 * n + 90), 0x7700 + n) for n in range(5)]
    segments = [first, second]
    for lead in (4, 5):
        segment = Segment(abort_out=7 * 256)
        for centroid, azimuth in entries:
            segment.push(centroid, azimuth)
        segment.send(tile)
        if lead == 4:
            segment.judged_push(4, 1)
        segments.append(segment)
    write_case("bist", segments, "BIST entry in mid-traffic, then one burst, then BIST entries at a push")


def case_last_sample():
    rng = np.random.default_rng(1313)

    # Segment 0: two bursts of one tile with their entries queued. The bench
    # offers the last sample of burst 1 only at every other edge while the
    # engine still holds the tile of burst 0.
    first = Segment()
    for burst in range(2):
        first.push(centroid_for_bin(rng, 83 * burst + 40), 0x4400 + burst)
        first.send(tile_words(rng, random_exponents(rng, 36, 39), True))

    # Segment 1: the marker of burst 2 comes where the last sample of burst
    # 1's tile was expected. It closes burst 1 without a tile, and burst 2 has
    # one tile.
    second = Segment()
    for burst in range(3):
        second.push(centroid_for_bin(rng, 61 * burst + 20), 0x4500 + burst)
    second.send(tile_words(rng, random_exponents(rng, 44, 47), True))
    second.send(tile_words(rng, random_exponents(rng, 44, 47), True)[:-1])
    second.send(tile_words(rng, random_exponents(rng, 44, 47), True))
    write_case("last_sample", [first, second],
               "last sample of a tile with the other buffer full, then a marker in its place")


def case_exponent_queue():
    rng = np.random.default_rng(1010)
    segment = Segment()
    for burst in range(5):
        segment.push(centroid_for_bin(rng, 29 * burst + 100), 0xF000 + burst)
    segment.send(tile_words(rng, 0, True))
    segment.checkpoint()
    segment.send(tile_words(rng, 127, True))
    segment.checkpoint()
    segment.send(tile_words(rng, 0, True, low=-200, high=200))
    segment.checkpoint()
    segment.send(tile_words(rng, random_exponents(rng, 0, 127), True))
    segment.checkpoint()
    segment.send(tile_words(rng, random_exponents(rng, 50, 53), True))
    segment.checkpoint()

    # Burst 5 waits for its entry, which is pushed only after 3,000 cycles.
    segment.send(tile_words(rng, random_exponents(rng, 50, 53), True))
    segment.push(centroid_for_bin(rng, 29 * 5 + 100), 0xF005)

    # The pushes that meet the queue's edges: a fifth push on the full queue,
    # entry 4 at the release of burst 0 on the full queue, a further push
    # before the release of burst 1, and one at the release of burst 5 with
    # one entry queued.
    segment.judged_push(4, 0)
    segment.judged_push(4, 1)
    segment.judged_push(4, 0)
    segment.judged_push(1, 1)
    write_case("exponent_queue", [segment],
               "exponents 0 and 127, full queue, a push at a release on it, a burst waiting for its entry")


def case_directed():
    rng = np.random.default_rng(1212)

    # Segments 0 to 3: burst 0 is a lone marker, closed by the marker of
    # burst 1 before any tile, so its entry is released unused at the edge X
    # where burst 1 first looks for its own. The bench aims one push at X - 1,
    # X or X + 1: a fifth push on a full queue at X - 1, which has no release
    # (0, refused), a fifth push at X, where the release frees a slot (1,
    # taken), or the entry of burst 1 at X (2) or X + 1 (3). The inputs and
    # outputs are the same.
    entries = [(centroid_for_bin(rng, 23 * n + 60), 0x5100 + n) for n in range(5)]
    lone = tile_words(rng, 30, True)[:1]
    tile = tile_words(rng, random_exponents(rng, 30, 33), True)
    segments = []
    judged = [(4, 0, 1), (4, 1, 0), (1, 1, 0), (0, 0, 0)]
    for count, (queued, releases, later) in zip((4, 5, 2, 2), judged):
        segment = Segment()
        for centroid, azimuth in entries[:count]:
            segment.push(centroid, azimuth)
        segment.send(lone + tile)
        segment.judged_push(queued, releases, later)
        segments.append(segment)

    # Segment 4: a TILES write of 2 aimed at the edge after the marker of
    # burst 0 applies to burst 1. Burst 0 ends with its one tile, so the
    # marker of burst 1 is no fault, and the marker of burst 2 closes burst 1
    # after its first tile.
    segment = Segment()
    for burst in range(2):
        segment.push(centroid_for_bin(rng, 97 * burst + 15), 0x6200 + burst)
    first = tile_words(rng, random_exponents(rng, 44, 47), True)
    segment.send(first[:1])
    segment.tiles_after_marker(2)
    segment.send(first[1:])
    second = tile_words(rng, random_exponents(rng, 44, 47), True)
    segment.send(second[:1])
    segment.checkpoint()
    segment.send(second[1:])
    segment.send(tile_words(rng, 44, True)[:1])
    segments.append(segment)

    # Segments 5 to 7: burst 0 has one tile, and four entries are queued. A
    # fifth push is aimed one edge before, at and one edge after the edge X
    # where burst 0 first looks for its entry, one aim per segment. A take
    # frees no slot, so each is refused.
    for _ in range(3):
        segment = Segment()
        for centroid, azimuth in entries[:4]:
            segment.push(centroid, azimuth)
        segment.send(tile)
        segment.judged_push(4, 0)
        segments.append(segment)
    write_case("directed", segments,
               "pushes at a release and at a take on a full queue, entry pushed at the edge of its take, "
               "TILES written after a marker")


CASES = {
    "smoke":          case_smoke,
    "workload":       case_workload,
    "ready_toggle":   case_ready_toggle,
    "backpressure":   case_backpressure,
    "centroid_sweep": case_centroid_sweep,
    "long_burst":     case_long_burst,
    "core_reset":     case_core_reset,
    "axi_reset":      case_axi_reset,
    "framing":        case_framing,
    "bist":           case_bist,
    "last_sample":    case_last_sample,
    "exponent_queue": case_exponent_queue,
    "directed":       case_directed,
}


def main(arguments):
    if arguments[:1] == ["--mission"]:
        if len(arguments) != 2:
            sys.exit("usage: gen_cases.py --mission FOLDER")
        case_mission(arguments[1])
        return
    os.makedirs(CASES_DIR, exist_ok=True)
    for name in arguments or CASES:
        CASES[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
