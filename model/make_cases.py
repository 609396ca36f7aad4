#!/usr/bin/env python3
"""Write the testbench cases (pixels.hex, control.txt, records.hex) from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tmu_model import (ADDR_COMMAND, ADDR_CONTRAST, ADDR_CTRL, ADDR_FLAGGED, ADDR_ID, ADDR_IRQ_ENABLE,
                       ADDR_IRQ_STATUS, ADDR_LEARN_ARM, ADDR_LEARN_DONE, ADDR_LEARN_POS, ADDR_STATUS,
                       ADDR_TEMPLATE, ADDR_THRESHOLD, BAND, CAPTURE_CLOCKS, COUNTER_ADDR, COUNTERS, INSPECT, LEARN,
                       MASK32, TAKE_CLOCKS, Model, energy_location, full_positions, half_record_column, learned_template,
                       recipe_words, slot_template, template_byte_location, template_constants, window_sums)

MARGIN = 2000
UNNOTED = ("workload", "learn_save_restore", "backpressure", "edges", "settings", "flat", "ahb", "gaps", "resets")
LIMIT = 60000
FLUSH_COLUMN = 400

COPPER = 186
SUBSTRATE = 48


def ctrl(mode, recipe=0, overlap=1):
    return mode | recipe << 4 | overlap << 8


def position(row, column):
    return row | column << 16


class Case:
    def __init__(self, name, revision, lanes=32):
        self.name = name
        self.model = Model(revision, lanes)
        self.revision = revision
        self.beats = []
        self.control = []
        self.started = False
        self.hold_next = False

    # control file

    def note(self, text):
        self.control.append("# " + text)

    def command(self, text):
        self.control.append(text)

    def write(self, address, value):
        self.model.ahb_write(address, value)
        self.control.append("write %04X %08X" % (address, value & MASK32))

    def read(self, address, mask=MASK32):
        value = self.model.ahb_read(address, mask) & mask
        span = self.model.counter_range(address)
        if span is not None and span[0] != span[1]:
            self.control.append("read_range %04X %08X %08X" % (address, span[0], span[1]))
        else:
            self.control.append("read %04X %08X %08X" % (address, value, mask))
        return value

    def error_write(self, address, value):
        assert self.model.ahb_error(address, True), "%04X" % address
        self.control.append("error_write %04X %08X" % (address, value))

    def error_read(self, address):
        assert self.model.ahb_error(address, False), "%04X" % address
        self.control.append("error_read %04X" % address)

    def race_write(self, address, value):
        # a template write that may be served before or after idle is taken; the model keeps the old word
        self.control.append("race_write %04X %08X" % (address, value & MASK32))

    def race_write_closing(self, address, value):
        # the same while the active mode leaves idle
        self.control.append("race_write_closing %04X %08X" % (address, value & MASK32))

    def race_read(self, address, mask=MASK32):
        # a template read that may be served before or after idle is taken
        self.control.append("race_read %04X %08X %08X" % (address, self.model.ahb_read(address, mask) & mask, mask))

    def read_first(self, address, mask=MASK32, cycles=5000):
        value = self.model.ahb_read(address, mask) & mask
        self.control.append("read_first %04X %08X %08X %d" % (address, value, mask, cycles))

    def race_flags(self, address, value, count):
        # bit n is set exactly when the n-th of the last `count` race writes got OKAY
        self.control.append("race_flags %04X %08X %d" % (address, value, count))

    def race_check(self, address):
        old = self.model.ahb_read(address)
        self.control.append("race_check %04X %08X" % (address, old))
        self.write(address, old)

    def poll(self, address, value, mask, cycles=20000):
        self.control.append("poll %04X %08X %08X %d" % (address, value, mask, cycles))

    def settle(self):
        # settings taken by the pixel side
        self.poll(ADDR_STATUS, 0, 1 << 3, 2000)

    def wait_idle(self):
        self.poll(ADDR_STATUS, 0, 3, 20000)

    def start(self):
        self.control.append("start_pixels")
        self.started = True

    def here(self):
        self.control.append("wait_pixels %d" % (len(self.beats) - 1))

    def hold(self):
        # the driver stops before the next line until the control script releases it
        self.hold_next = True

    def release(self):
        self.control.append("release_pixels")

    def fab_reset(self, cycles):
        self.control.append("fab_reset %d" % cycles)
        self.model.fabric_reset()

    # pixel stream

    def emit(self, tvalid, tuser=0, tlast=0, data=0):
        held = self.hold_next << 11
        self.hold_next = False
        self.beats.append(held | tvalid << 10 | tuser << 9 | tlast << 8 | data)
        self.model.beat(tvalid, tuser, tlast, data)

    def idle(self, clocks):
        for _ in range(clocks):
            self.emit(0)

    def line(self, pixels, sof=False, stalls=None, actions=None):
        last = len(pixels) - 1
        for column, value in enumerate(pixels):
            if stalls is not None:
                self.idle(stalls.get(column, 0))
            if actions and column in actions:
                self.here()
                actions[column]()
            self.emit(1, int(sof and column == 0), int(column == last), int(value))

    def frame(self, image, line_gaps=None, hooks=None, stall_rate=0.0, rng=None):
        for row in range(image.shape[0]):
            if hooks and row in hooks:
                self.here()
                hooks[row]()
            stalls = None
            if stall_rate:
                stalls = {}
                for column in np.nonzero(rng.random(image.shape[1]) < stall_rate)[0]:
                    if column:
                        stalls[int(column)] = int(rng.integers(1, 6))
            self.line(image[row], sof=row == 0, stalls=stalls)
            if line_gaps is not None and row < image.shape[0] - 1:
                self.idle(line_gaps[row % len(line_gaps)])

    def gap(self, before, after, action=None):
        self.idle(before)
        if action is not None:
            self.here()
            action()
        self.idle(after)

    # memory

    def load_recipe(self, recipe, words):
        self.note("recipe %d templates and energies" % recipe)
        for bank, word, value in words:
            self.write(ADDR_TEMPLATE + bank * 0x800 + word * 4, value)

    def read_counters(self, names=COUNTERS):
        for name in names:
            self.read(COUNTER_ADDR[name])

    # output

    def save(self, root):
        if len(self.beats) > LIMIT:
            raise ValueError("%s has %d pixel clocks" % (self.name, len(self.beats)))
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "pixels.hex"), "w") as f:
            f.write("".join("%03X\n" % beat for beat in self.beats))
        # the first base revision cases predate the note and stay as they are
        if self.revision in ("eco", "metal"):
            note = ["# generated by model/make_cases.py --revision %s" % self.revision]
        elif self.name in UNNOTED:
            note = []
        else:
            note = ["# generated by model/make_cases.py"]
        with open(os.path.join(folder, "control.txt"), "w") as f:
            f.write("\n".join(note + self.control + ["end"]) + "\n")
        with open(os.path.join(folder, "records.hex"), "w") as f:
            f.write("".join("%d %016X %d\n" % record for record in self.model.records))
        return len(self.beats), sum(1 for r in self.model.records if not r[2])


# images

def world(rng, rows, tracks=True):
    """Band columns -8..1031 of a clean inner-layer image (column c at index c + 8)."""
    columns = np.arange(-8, BAND + 8)
    image = np.full((rows, BAND + 16), SUBSTRATE, dtype=np.float64)
    if tracks:
        copper = (columns % 16) < 8
        image[:, copper] = COPPER
        # one soft column on each track edge
        image[:, (columns % 16) == 8] = (COPPER + SUBSTRATE) / 2
    return image


def rectangle(image, row, column, height, width, value):
    image[max(row, 0):max(row + height, 0), column + 8:column + 8 + width] = value


def add_pads(image, rng, count, first=1):
    rows = image.shape[0]
    for _ in range(count):
        row = int(rng.integers(-4, rows - 4))
        column = 16 * int(rng.integers(first, 62)) - 2
        rectangle(image, row, column, 12, 12, COPPER)


def add_defects(image, rng, count):
    rows = image.shape[0]
    kinds = []
    for n in range(count):
        kind = n % 7
        row = int(rng.integers(2, rows - 3))
        column = 16 * int(rng.integers(2, 62))
        if kind == 0:
            rectangle(image, row, column + 8, 2, 8, COPPER)
        elif kind == 1:
            rectangle(image, row, column, 3, 8, SUBSTRATE)
        elif kind == 2:
            rectangle(image, row, column + 3, 2, 2, SUBSTRATE)
        elif kind == 3:
            rectangle(image, row, column + 8, 3, 3, COPPER)
        elif kind == 4:
            rectangle(image, row, column + 6, 4, 4, (COPPER + SUBSTRATE) / 2)
        elif kind == 5:
            rectangle(image, row - 2, column + 4, 6, 16, COPPER)
        else:
            rectangle(image, row - 2, column - 2, 6, 12, SUBSTRATE)
        kinds.append((kind, row, column))
    return kinds


def finish(image, rng, overlap, noise=4.0):
    noisy = image + rng.normal(0.0, noise, image.shape)
    pixels = np.clip(np.rint(noisy), 0, 255).astype(np.int64)
    lo = 8 - (4 if overlap else 0)
    return pixels[:, lo:lo + BAND + (8 if overlap else 0)]


def random_image(rng, rows, overlap):
    width = BAND + (8 if overlap else 0)
    return rng.integers(0, 256, (rows, width)).astype(np.int64)


def pcb_frame(rng, rows, overlap=1, pads=6, defects=6, noise=4.0):
    image = world(rng, rows)
    add_pads(image, rng, pads)
    add_defects(image, rng, defects)
    return finish(image, rng, overlap, noise)


# templates

def learned_recipe(image, positions, recipe, overlap=1):
    """Recipe words learned by the model from `image` at the 14 (row, column) positions."""
    model = Model()
    for slot, (row, column) in enumerate(positions):
        model.ahb_write(ADDR_LEARN_POS + 4 * slot, position(row, column))
    model.ahb_write(ADDR_LEARN_ARM, 0x3FFF)
    model.ahb_write(ADDR_CTRL, ctrl(LEARN, recipe, overlap))
    for _ in range(2):
        for row in range(image.shape[0]):
            for column, value in enumerate(image[row]):
                model.beat(1, int(row == 0 and column == 0), int(column == image.shape[1] - 1), int(value))
    assert model.learn.done == 0x3FFF
    words = []
    for bank in range(4):
        for word in range(56 * recipe, 56 * recipe + 56):
            words.append((bank, word, model.memory.read(bank, word)))
    for slot in range(14):
        bank, word = energy_location(recipe, slot)
        words.append((bank, word, model.memory.read(bank, word)))
        words.append((bank, word + 1, model.memory.read(bank, word + 1)))
    return words


def pcb_positions(rng):
    """Learn positions: one full window per row phase, two more, and eight half windows."""
    full = []
    for phase in range(4):
        row = 7 + (phase + 1) % 4
        full.append((row, full_positions(row)[20 + 3 * phase]))
    for row, index in zip((8, 10), rng.choice(np.arange(4, 60), 2, replace=False)):
        full.append((row, full_positions(row)[int(index)]))
    half = [(7, half_record_column(2 * int(n), 7)) for n in rng.choice(16, 8, replace=False)]
    return full + half


def golden_recipe(rng, recipe, pads=10, overlap=1):
    # pads stay clear of the row-phase windows, so T0..T3 are clean tracks
    image = world(rng, 18)
    add_pads(image, rng, pads, first=32)
    pixels = finish(image, rng, overlap)
    return learned_recipe(pixels, pcb_positions(rng), recipe, overlap)


def explicit_recipe(recipe, templates):
    """Recipe words for 14 explicit templates with consistent energies."""
    energies = []
    for t in templates:
        t = np.asarray(t, dtype=np.int64)
        energies.append((int((t * t).sum()), int(t.sum())))
    return recipe_words(recipe, templates, energies)


def replace_energy(words, recipe, slot, et, st):
    bank, word = energy_location(recipe, slot)
    table = {(b, w): v for b, w, v in words}
    table[(bank, word)] = et & MASK32
    table[(bank, word + 1)] = st & MASK32
    return sorted((b, w, v) for (b, w), v in table.items())


def template_from_words(words, recipe, scale, index):
    table = {(b, w): v for b, w, v in words}
    out = np.zeros(64, dtype=np.int64)
    for byte in range(64):
        bank, word, lane = template_byte_location(recipe, scale, index, byte)
        value = table[(bank, word)] >> 8 * lane & 0xFF
        out[byte] = value - 256 if value > 127 else value
    return out


def set_template(words, recipe, scale, index, values, slot):
    table = {(b, w): v for b, w, v in words}
    for byte in range(64):
        bank, word, lane = template_byte_location(recipe, scale, index, byte)
        old = table[(bank, word)]
        table[(bank, word)] = (old & ~(0xFF << 8 * lane)) | ((int(values[byte]) & 0xFF) << 8 * lane)
    values = np.asarray(values, dtype=np.int64)
    bank, word = energy_location(recipe, slot)
    table[(bank, word)] = int((values * values).sum()) & MASK32
    table[(bank, word + 1)] = int(values.sum()) & MASK32
    return sorted((b, w, v) for (b, w), v in table.items())


# common sequences

def setup(case, records="exact"):
    case.command("records %s" % records)
    case.command("tready high")


def configure(case, mode, recipe, threshold, contrast, overlap=1):
    case.write(ADDR_THRESHOLD, threshold)
    case.write(ADDR_CONTRAST, contrast)
    case.write(ADDR_CTRL, ctrl(mode, recipe, overlap))


def idle_race(case, recipe, words):
    """Idle right after the last line, then template writes until the memory opens."""
    case.write(ADDR_CTRL, ctrl(0, recipe, case.model.shadow.overlap))
    for n, word in enumerate(words):
        case.race_write(word, 0x5A00C300 + 0x10001 * n)
    case.wait_idle()
    for word in words:
        case.race_check(word)


def close_and_check(case, idle_first=False, counters=COUNTERS, before=None):
    def action():
        if before is not None:
            before()
        if idle_first:
            case.write(ADDR_CTRL, ctrl(0, case.model.shadow.recipe, case.model.shadow.overlap))
        else:
            case.write(ADDR_COMMAND, 1)
    case.gap(300, 700, action)
    case.command("wait_drain")
    case.read_counters(counters)


# cases

def case_workload(revision):
    rng = np.random.default_rng(101)
    case = Case("workload", revision)
    setup(case)
    case.load_recipe(0, golden_recipe(rng, 0))
    configure(case, INSPECT, 0, 180, 200000)
    case.write(ADDR_IRQ_ENABLE, 4)
    case.settle()
    case.start()
    case.idle(64)
    case.frame(pcb_frame(rng, 18, pads=8, defects=8))
    case.note("steady lines between the two marks")
    image = pcb_frame(rng, 20, pads=8, defects=10)
    case.frame(image[:15])
    case.gap(400, 600, lambda: case.command("mark_counters"))
    for row in range(15, 20):
        case.line(image[row])
    case.gap(400, 600, lambda: case.command("figure_throughput"))
    close_and_check(case)
    case.read(ADDR_IRQ_STATUS, 4)
    return case


def case_resets(revision):
    rng = np.random.default_rng(202)
    case = Case("resets", revision)
    setup(case)
    case.load_recipe(0, golden_recipe(rng, 0))
    configure(case, INSPECT, 0, 180, 200000)
    case.settle()
    case.start()
    case.idle(64)
    case.frame(pcb_frame(rng, 18, pads=6, defects=8))
    case.idle(100)
    case.frame(pcb_frame(rng, 18, pads=6, defects=8))
    close_and_check(case)
    return case


def case_learn_save_restore(revision):
    rng = np.random.default_rng(303)
    case = Case("learn_save_restore", revision)
    setup(case)
    learned, restored = 2, 5
    golden = world(rng, 16)
    add_pads(golden, rng, 12)
    golden = finish(golden, rng, 1)
    positions = pcb_positions(rng)
    positions = [(r, c) for r, c in positions]
    case.note("learn positions, all slots armed")
    for slot, (row, column) in enumerate(positions):
        case.write(ADDR_LEARN_POS + 4 * slot, position(row, column))
    case.write(ADDR_LEARN_ARM, 0x3FFF)
    case.write(ADDR_IRQ_ENABLE, 1)
    configure(case, LEARN, learned, 0, 1)
    case.settle()
    case.start()
    case.idle(64)
    case.frame(golden[:11])
    case.idle(200)
    case.frame(golden)
    assert case.model.learn.done == 0x3FFF

    def save_and_restore():
        case.poll(ADDR_LEARN_DONE, 0x3FFF, 0x3FFF, 50000)
        case.read(ADDR_IRQ_STATUS, 1)
        case.write(ADDR_IRQ_STATUS, 1)
        case.write(ADDR_CTRL, ctrl(0, learned))
        case.wait_idle()
        case.note("read back the learned recipe")
        saved = []
        for bank in range(4):
            for word in range(56 * learned, 56 * learned + 56):
                saved.append((bank, word, case.read(ADDR_TEMPLATE + bank * 0x800 + word * 4)))
        for slot in range(14):
            bank, word = energy_location(learned, slot)
            for w in (word, word + 1):
                saved.append((bank, w, case.read(ADDR_TEMPLATE + bank * 0x800 + w * 4)))
        case.note("restore it as another recipe")
        for bank, word, value in saved:
            if word < 448:
                word = word - 56 * learned + 56 * restored
            else:
                slot2 = (word - 448 - 28 * (learned // 4))
                bank, base = energy_location(restored, 0)
                word = base + slot2
            case.write(ADDR_TEMPLATE + bank * 0x800 + word * 4, value)
        configure(case, INSPECT, restored, 176, 200000)
        case.settle()
        case.release()
    # the inspect frame waits until the save and restore are done
    case.gap(300, 2000, save_and_restore)
    case.hold()
    image = world(rng, 16)
    add_pads(image, rng, 12)
    add_defects(image, rng, 8)
    case.frame(finish(image, rng, 1))
    close_and_check(case)
    case.read(ADDR_LEARN_DONE)
    return case


def case_backpressure(revision):
    rng = np.random.default_rng(404)
    case = Case("backpressure", revision)
    setup(case, "subset")
    case.load_recipe(0, golden_recipe(rng, 0))
    configure(case, INSPECT, 0, 200, 1)
    case.settle()
    case.start()
    case.idle(64)
    case.note("many records, then the output stops mid-frame")
    case.frame(random_image(rng, 18, 1), hooks={9: lambda: case.command("tready low")})
    case.frame(random_image(rng, 9, 1))
    case.frame(random_image(rng, 9, 1))
    case.note("flush with a full FIFO, then drain")

    def flush_and_release():
        case.write(ADDR_COMMAND, 1)
        case.command("wait_fab 200")
        case.command("tready high")
    case.gap(300, 1700, flush_and_release)
    case.command("tready random 950 7")
    case.note("flush in the middle of row 8, then a frame inspected normally")
    image = random_image(rng, 9, 1)
    # the windows of row 8 that may be judged before the flush is taken are flat, so they give no record
    image[1:9, :FLUSH_COLUMN + TAKE_CLOCKS + 16] = 128
    case.frame(image[:8])
    last = image.shape[1] - 1
    for column, value in enumerate(image[8]):
        case.emit(1, 0, int(column == last), int(value))
        if column == FLUSH_COLUMN:
            case.here()
            case.write(ADDR_COMMAND, 1)
    case.idle(600)
    case.command("tready high")
    case.frame(random_image(rng, 9, 1))
    case.gap(300, 700, lambda: case.write(ADDR_COMMAND, 1))
    case.command("wait_drain")
    case.read_counters(("PAIRS", "BAND_PIXELS", "WINDOWS", "LOW_CONTRAST", "FRAMES"))
    case.note("records were dropped, so OVERFLOW and its interrupt are set")
    case.command("read %04X %08X %08X" % (ADDR_STATUS, 1 << 6, 1 << 6))
    case.command("read %04X %08X %08X" % (ADDR_IRQ_STATUS, 2, 2))
    return case


def edge_noise(image, rng, columns=24):
    rows = image.shape[0]
    image[:, :columns] = rng.integers(0, 256, (rows, columns))
    image[:, -columns:] = rng.integers(0, 256, (rows, columns))
    return image


def case_edges(revision):
    rng = np.random.default_rng(505)
    case = Case("edges", revision)
    setup(case)
    case.load_recipe(0, golden_recipe(rng, 0))
    configure(case, INSPECT, 0, 180, 200000)
    case.settle()
    case.start()
    case.idle(64)
    case.note("back-to-back lines and frames, band edges")
    case.frame(edge_noise(pcb_frame(rng, 20, pads=4, defects=4), rng))
    case.frame(edge_noise(pcb_frame(rng, 10, pads=2, defects=2), rng, 40))
    close_and_check(case)
    return case


def case_edges_overlap0(revision):
    rng = np.random.default_rng(515)
    case = Case("edges_overlap0", revision)
    setup(case)
    case.load_recipe(0, golden_recipe(rng, 0, overlap=0))
    configure(case, INSPECT, 0, 180, 200000, overlap=0)
    case.settle()
    case.start()
    case.idle(64)
    case.note("edge replication without overlap, back-to-back lines")
    case.frame(edge_noise(pcb_frame(rng, 20, overlap=0, pads=4, defects=4), rng))
    close_and_check(case)
    return case


def case_settings(revision):
    rng = np.random.default_rng(606)
    case = Case("settings", revision)
    setup(case)
    case.load_recipe(0, golden_recipe(rng, 0))
    case.load_recipe(1, golden_recipe(rng, 1, pads=4))
    configure(case, INSPECT, 0, 180, 200000)
    case.write(ADDR_IRQ_ENABLE, 7)
    case.settle()
    case.start()
    case.idle(64)

    def to_learn():
        case.write(ADDR_LEARN_POS, position(8, full_positions(8)[33]))
        case.write(ADDR_LEARN_ARM, 1)
        case.write(ADDR_CTRL, ctrl(LEARN, 3))

    def to_inspect():
        case.write(ADDR_THRESHOLD, 210)
        case.write(ADDR_CONTRAST, 400000)
        case.write(ADDR_CTRL, ctrl(INSPECT, 1))
        case.note("a fabric reset while the taken set waits for the next frame")
        case.settle()
        case.poll(ADDR_LEARN_DONE, 1, 1, 20000)
        case.fab_reset(8)
        case.read(ADDR_CTRL)
        case.read(ADDR_THRESHOLD)
        case.read(ADDR_CONTRAST)
        case.write(ADDR_IRQ_ENABLE, 7)

    case.note("inspect, learn and inspect in back-to-back frames")
    case.frame(pcb_frame(rng, 20, pads=6, defects=8), hooks={10: to_learn})
    case.frame(pcb_frame(rng, 12, pads=2, defects=0), hooks={10: to_inspect})
    case.frame(pcb_frame(rng, 20, pads=6, defects=8))
    case.note("idle right after the last line closes the frame")
    case.gap(0, 2000, lambda: idle_race(case, 1, [ADDR_TEMPLATE + bank * 0x800 + word * 4
                                                 for word in (1, 2) for bank in range(4)]))
    case.command("wait_drain")
    case.read_counters()
    case.read(ADDR_LEARN_DONE)
    case.read(ADDR_IRQ_STATUS, 5)
    case.read(ADDR_STATUS, 0xFFF & ~(1 << 4))
    case.note("learned template of recipe 3")
    for bank in range(4):
        for k in range(16):
            case.read(ADDR_TEMPLATE + bank * 0x800 + (56 * 3 + k) * 4, 0xFF)
    bank, word = energy_location(3, 0)
    case.read(ADDR_TEMPLATE + bank * 0x800 + word * 4)
    case.read(ADDR_TEMPLATE + bank * 0x800 + word * 4 + 4)
    return case


def flat_templates(rng):
    base = world(rng, 18)
    add_pads(base, rng, 6)
    pixels = finish(base, rng, 1)
    window = pixels[9:17, 100:108].reshape(64)
    odd, _, st = learned_template(window)
    if st % 2 == 0:
        odd = odd.copy()
        odd[5] += 1 if odd[5] < 127 else -1
    odd = np.clip(odd, -127, 127)
    inverse = -odd
    other, _, _ = learned_template(pixels[3:11, 202:210].reshape(64))
    shifted, _, _ = learned_template(pixels[5:13, 306:314].reshape(64))
    full = [np.full(64, 5), np.zeros(64, dtype=np.int64), odd, inverse, other, shifted]
    half = [np.full(64, -3), odd, inverse, other, shifted, np.clip(odd + 3, -128, 127),
            np.clip(other - 9, -128, 127), np.roll(shifted, 8)]
    return full + half


def flat_frame(rng, rows):
    image = world(rng, rows)
    add_pads(image, rng, 4)
    add_defects(image, rng, 4)
    pixels = finish(image, rng, 1)
    pixels[:, 100:260] = 0
    pixels[:, 400:560] = 255
    pixels[:, 700:720] = 255 - pixels[:, 700:720]
    pixels[:, 820:900] = rng.integers(0, 256, (rows, 80))
    return pixels


def sparse_template():
    """Eleven bytes of -1, so that a window's correlation with it is often small and positive."""
    t = np.zeros(64, dtype=np.int64)
    t[::6] = -1
    return t


def contrast_at_window(image, words, recipe, threshold, floor):
    """The smallest E64 of at least `floor` among the full windows of `image` that give a record.

    With CONTRAST at that value one window has E64 equal to the limit, the case where every
    bit of the comparison has to propagate.
    """
    templates = [template_from_words(words, recipe, 0, i) for i in range(6)]
    table = {(b, w): v for b, w, v in words}
    constants = []
    for slot in range(6):
        bank, word = energy_location(recipe, slot)
        constants.append(template_constants(table[(bank, word)], table[(bank, word + 1)], threshold))
    best = None
    for y in range(7, image.shape[0]):
        for p in full_positions(y):
            pixels = image[y - 7:y + 1, p:p + 8].reshape(64)
            s1, _, e64 = window_sums(pixels)
            if e64 < floor or (best is not None and e64 >= best):
                continue
            matched = False
            for t, const in zip(templates, constants):
                c = 64 * int((t * pixels).sum()) - s1 * const["St"]
                if not const["flagged"] and c > 0 and (c * c << 16) >= const["K"] * e64:
                    matched = True
            if not matched:
                best = e64
    return best


def case_flat(revision):
    rng = np.random.default_rng(707)
    case = Case("flat", revision)
    setup(case)
    templates = flat_templates(rng)
    words = explicit_recipe(0, templates)
    case.load_recipe(0, words)
    all_flat = [np.full(64, 7 - n) for n in range(6)] + templates[6:]
    words = explicit_recipe(1, all_flat)
    words = replace_energy(words, 1, 8, 0, 5)
    # Et = 2 with St = -11 gives Ep = 7, an energy below 16 that only inconsistent words reach
    words = set_template(words, 1, 0, 5, sparse_template(), 5)
    words = replace_energy(words, 1, 5, 2, -11)
    case.load_recipe(1, words)
    configure(case, INSPECT, 0, 0, 1)
    case.settle()
    case.start()
    case.idle(64)
    case.note("threshold 0, then 255")
    case.frame(flat_frame(rng, 18), hooks={10: lambda: case.write(ADDR_THRESHOLD, 255)})
    case.idle(40)
    second = flat_frame(rng, 18)
    third = flat_frame(rng, 16)
    contrast = contrast_at_window(third, words, 1, 128, 0x100000)
    case.frame(second, hooks={10: lambda: configure(case, INSPECT, 1, 128, contrast)})
    case.idle(40)
    case.note("five full-scale templates flagged, one with Ep = 7, a negative template energy, and a high")
    case.note("contrast limit that one window meets exactly")
    case.frame(third)
    close_and_check(case, before=lambda: case.read(ADDR_FLAGGED))
    return case


def case_ahb(revision):
    rng = np.random.default_rng(808)
    case = Case("ahb", revision)
    setup(case)
    case.note("reset values")
    for address in (ADDR_ID, ADDR_CTRL, ADDR_THRESHOLD, ADDR_CONTRAST, ADDR_COMMAND, ADDR_IRQ_STATUS,
                    ADDR_IRQ_ENABLE, ADDR_LEARN_ARM, ADDR_LEARN_DONE):
        case.read(address)
    case.read(ADDR_STATUS, 0xFE7)
    for slot in range(14):
        case.read(ADDR_LEARN_POS + 4 * slot)
    for name in COUNTERS:
        case.read(COUNTER_ADDR[name])
    case.note("unmapped and unaligned addresses")
    for address in (0x002C, 0x0030, 0x003C, 0x0078, 0x007C, 0x009C, 0x00A0, 0x0100, 0x1000, 0x3FFC,
                    0x6000, 0x8000, 0xFFFC):
        case.error_read(address)
        case.error_write(address, 0x12345678)
    for address in (0x0002, 0x0005, 0x4003):
        case.error_read(address)
    case.error_write(0x0006, 1)
    case.note("writes to read-only registers")
    for address in [ADDR_ID, ADDR_STATUS, ADDR_LEARN_DONE, ADDR_FLAGGED] + list(COUNTER_ADDR.values()):
        case.error_write(address, 0)
    case.note("register write and read back")
    for address, value in ((ADDR_THRESHOLD, 0xFFFFFFFF), (ADDR_CONTRAST, 0xFFFFFFFF),
                           (ADDR_IRQ_ENABLE, 0xFFFFFFFF), (ADDR_LEARN_ARM, 0xFFFFFFFF)):
        case.write(address, value)
        case.read(address)
    for slot in range(14):
        case.write(ADDR_LEARN_POS + 4 * slot, 0xFFFFFFFF if slot % 2 else 0x0155AAAA + slot)
        case.read(ADDR_LEARN_POS + 4 * slot)
    case.write(ADDR_CTRL, 0xFFFFFFFF & ~3)
    case.read(ADDR_CTRL)
    case.write(ADDR_COMMAND, 2)
    case.read(ADDR_COMMAND)
    case.note("template memory in idle")
    for bank in range(4):
        for word in (0, 1, 255, 447, 448, 503, 504, 511):
            value = int(rng.integers(0, 1 << 32))
            case.write(ADDR_TEMPLATE + bank * 0x800 + word * 4, value)
            case.read(ADDR_TEMPLATE + bank * 0x800 + word * 4)
    case.load_recipe(0, golden_recipe(rng, 0))
    case.write(ADDR_LEARN_ARM, 0)
    case.write(ADDR_IRQ_ENABLE, 0)
    configure(case, INSPECT, 0, 180, 200000)
    case.settle()
    case.start()
    case.idle(64)

    def inspect_checks():
        case.read(ADDR_STATUS, 0xF03)
        case.error_read(ADDR_TEMPLATE)
        case.error_write(ADDR_TEMPLATE + 0x800 + 4 * 17, 0)
        case.error_read(ADDR_TEMPLATE + 0x1800 + 4 * 511)
        case.read(ADDR_CTRL)
        case.read(ADDR_ID)
        case.read(ADDR_FLAGGED)
        case.write(ADDR_LEARN_POS, position(8, full_positions(8)[7]))
        case.write(ADDR_LEARN_ARM, 1)
        case.write(ADDR_CTRL, ctrl(LEARN, 7))
        case.read(ADDR_CTRL)

    case.frame(pcb_frame(rng, 18, pads=6, defects=6), hooks={9: inspect_checks})
    case.idle(100)

    def learn_checks():
        case.read(ADDR_STATUS, 0xF03)
        case.error_read(ADDR_TEMPLATE + 4 * 3)
        case.error_write(ADDR_TEMPLATE + 0x1000, 0x55)
        case.read(ADDR_LEARN_ARM)
    case.frame(pcb_frame(rng, 10, pads=2, defects=0), hooks={5: learn_checks})

    def idle_checks():
        case.note("idle while the last windows of the learn frame drain")
        idle_race(case, 7, [ADDR_TEMPLATE + bank * 0x800 + word * 4 for word in (0, 504) for bank in range(4)])
        case.read(ADDR_STATUS, 0xF03)
        case.read(ADDR_LEARN_DONE)
        bank, word = energy_location(7, 0)
        case.read(ADDR_TEMPLATE + bank * 0x800 + word * 4)
        case.read(ADDR_TEMPLATE + bank * 0x800 + word * 4 + 4)
        for k in range(0, 16, 5):
            case.read(ADDR_TEMPLATE + 0x800 * 2 + (56 * 7 + k) * 4, 0xFF)
        case.write(ADDR_TEMPLATE + 4 * 100, 0xA5A5A5A5)
        case.read(ADDR_TEMPLATE + 4 * 100)
    case.gap(0, 2000, idle_checks)
    case.command("wait_drain")
    case.read_counters()
    case.write(ADDR_COMMAND, 2)
    # the clear travels with the settings, and the reads take the other handshake
    case.command("wait_fab 100")
    case.read_counters()
    return case


def edge_safe_frame(rng, rows):
    """OVERLAP 0 frame whose outermost windows match the edge template whatever the hidden columns hold."""
    image = world(rng, rows)
    add_pads(image, rng, 4)
    add_defects(image, rng, 6)
    for first in (0, 1020):
        rectangle(image, 0, first, rows, 2, 200)
        rectangle(image, 0, first + 2, rows, 2, 40)
    return finish(image, rng, 0, noise=2.0)


def edge_template():
    t = np.zeros(64, dtype=np.int64)
    for j in range(8):
        t[8 * j + 2:8 * j + 4] = 40
        t[8 * j + 4:8 * j + 6] = -40
    return t


def case_gaps(revision):
    rng = np.random.default_rng(909)
    case = Case("gaps", revision)
    setup(case)
    words = golden_recipe(rng, 0)
    case.load_recipe(0, words)
    words = set_template(golden_recipe(rng, 1), 1, 0, 5, edge_template(), 5)
    case.load_recipe(1, words)
    configure(case, INSPECT, 0, 180, 200000)
    case.settle()
    case.start()
    case.idle(64)
    case.note("odd and even line gaps, stalls inside lines")
    case.frame(pcb_frame(rng, 18, pads=6, defects=8), line_gaps=[1, 2, 3, 0, 5, 8, 13, 16, 17, 31, 64, 1, 4, 7],
               hooks={12: lambda: configure(case, INSPECT, 1, 150, 200000, overlap=0)},
               stall_rate=0.01, rng=rng)
    case.idle(MARGIN)
    case.note("OVERLAP 0, gaps and stalls")
    image = edge_safe_frame(rng, 18)
    # The last half window of the last row waits for the array until after the row ends, so it is
    # still streaming at the next SOF. The row comes without gap or stall to keep it so.
    image[2:18, 960:976] = rng.integers(0, 256, (16, 16))
    case.frame(image[:17], line_gaps=[2, 1, 0, 9, 6, 33, 0, 12], stall_rate=0.02, rng=rng)
    case.line(image[17])
    case.note("a short frame right after the last line")
    case.frame(finish(world(rng, 2), rng, 0))
    close_and_check(case)
    return case


def template_address(bank, word):
    return ADDR_TEMPLATE + bank * 0x800 + word * 4


def slot_words(recipe, slot):
    """Addresses of every word that holds a byte of the slot's template, and of its energy words."""
    scale, index = slot_template(slot)
    words = sorted({template_byte_location(recipe, scale, index, byte)[:2] for byte in range(64)})
    bank, word = energy_location(recipe, slot)
    return [template_address(b, w) for b, w in words], [template_address(bank, word), template_address(bank, word + 1)]


def case_template_access(revision):
    rng = np.random.default_rng(1111)
    extra = np.random.default_rng(1112)
    case = Case("template_access", revision)
    setup(case)
    recipe = 5
    next_recipe = 6
    spare = [template_address(bank, word) for word in (505, 510) for bank in range(4)]
    opening = [template_address(bank, 506) for bank in range(4)]

    def value():
        return int(rng.integers(0, 1 << 32))

    case.note("write then read of one word, each bank")
    for bank in range(4):
        address = template_address(bank, 100 + 61 * bank)
        for data in (value(), 0, MASK32):
            case.write(address, data)
            case.read(address)
        case.write(address, value())
        case.write(address, value())
        case.read(address)
    case.note("the same word in all four banks, then one bank again")
    for word in (0, 333, 511):
        for bank in range(4):
            case.write(template_address(bank, word), value())
        for bank in range(4):
            case.read(template_address(bank, word))
        for bank in (2, 0):
            case.write(template_address(bank, word), value())
            for other in range(4):
                case.read(template_address(other, word))

    case.load_recipe(recipe, golden_recipe(rng, recipe))
    case.load_recipe(next_recipe, replace_energy(golden_recipe(extra, next_recipe), next_recipe, 3, 0, 0))
    for address in spare + opening:
        case.write(address, value())
    t0_words, t0_energy = slot_words(recipe, 0)
    t5_words, t5_energy = slot_words(recipe, 5)
    t1_energy = slot_words(recipe, 1)[1]
    learned = [0, 1, 2, 5]
    arm = sum(1 << slot for slot in learned)
    case.note("learn of T0, T1, T2 and T5 from the last four windows of a row, which are captured in the four")
    case.note("banks at once, while T3 and T4 keep their bytes in the same words")
    for n, slot in enumerate(learned):
        case.write(ADDR_LEARN_POS + 4 * slot, position(7, full_positions(7)[60 + n]))
    case.write(ADDR_LEARN_ARM, arm)
    case.write(ADDR_CTRL, ctrl(LEARN, recipe))
    case.settle()
    case.start()
    case.hold()
    case.idle(60)

    def closing(first):
        case.release()
        for n, address in enumerate(spare):
            case.race_write_closing(address, first + 0x01010101 * n)

    def errors(addresses):
        for address in addresses:
            case.error_write(address, value())
            case.error_read(address)

    def idle_then_check(race_writes, first, checks):
        case.write(ADDR_CTRL, ctrl(0, recipe))
        for address in race_writes:
            case.race_write(address, value())
        case.read_first(first)
        case.wait_idle()
        for address in spare + race_writes:
            case.race_check(address)
        for address in checks:
            case.read(address)

    closing(0x3C000000)
    image = pcb_frame(rng, 8, pads=4, defects=0)
    case.frame(image[:7], hooks={3: lambda: errors([t0_words[5], t5_words[9], t0_energy[0], t1_energy[1],
                                                    spare[3]])})
    case.note("accesses while the four windows are captured")
    case.line(image[7], actions={984: lambda: errors([t0_words[12], t0_words[50], t0_energy[1], t5_words[30],
                                                      t5_energy[1]])})

    case.note("a learn-arm write while the learn finishes its slots: the learn is abandoned without a learn-done")
    case.note("event, and the same slots are captured again in the next frame")

    def arm_again():
        case.write(ADDR_LEARN_ARM, arm)
        case.read(ADDR_LEARN_DONE)
        case.read(ADDR_IRQ_STATUS, 1)
    case.gap(150, 2100, arm_again)
    case.frame(pcb_frame(extra, 8, pads=4, defects=0))
    case.note("accesses during post-processing, then idle while it runs")

    def after_learn():
        errors([t0_words[63], t5_energy[0]])
        energies = [address for slot in range(6) for address in slot_words(recipe, slot)[1]]
        idle_then_check([t0_words[3], t0_energy[0]], t5_energy[1], t0_words + t5_words + energies)
        case.read(ADDR_LEARN_DONE)
        case.read(ADDR_IRQ_STATUS, 1)
        case.write(ADDR_IRQ_STATUS, 1)
        case.note("write then read in idle between frames")
        for bank in range(4):
            address = template_address(bank, 504 - bank)
            case.write(address, value())
            case.read(address)
        configure(case, INSPECT, recipe, 180, 200000)
        case.settle()
        closing(0x5A000000)
    case.gap(100, 100, after_learn)
    case.hold()
    case.idle(60)

    case.note("inspect with the learned templates")
    inspected = t0_words[20:24] + t5_words[8:12] + t0_energy + t5_energy
    image = pcb_frame(rng, 8, pads=4, defects=6)
    case.frame(image[:7], hooks={2: lambda: errors(inspected[:6])})
    case.line(image[7], actions={600: lambda: errors(inspected[6:])})
    case.gap(0, 100, lambda: idle_then_check(opening[:2], inspected[7], inspected + spare + opening))

    case.note("zero Et words race the change into inspect: the energy load reads those written before the change,")
    case.note("so FLAGGED shows which writes got OKAY (H7 is flagged already)")
    et_words = [template_address(*energy_location(recipe, slot)) for slot in range(13)]

    def to_inspect_racing():
        configure(case, INSPECT, recipe, 180, 200000)
        case.settle()
        case.release()
        for address in et_words:
            case.race_write_closing(address, 0)

    def flags_then_idle():
        assert case.model.flagged == 1 << 13
        case.race_flags(ADDR_FLAGGED, case.model.flagged, len(et_words))
        case.write(ADDR_CTRL, ctrl(0, recipe))
        case.wait_idle()
        for address in et_words:
            case.race_check(address)
    case.gap(0, 100, to_inspect_racing)
    case.hold()
    case.idle(60)
    case.line(pcb_frame(extra, 1, defects=0)[0], sof=True)
    case.gap(0, 100, flags_then_idle)

    case.note("idle during the energy load of an inspect frame")

    def load_then_idle():
        # the accesses run through the whole load, so that some meet the loader's reads in the same clock
        case.write(ADDR_CTRL, ctrl(0, recipe))
        energy = [template_address(recipe % 4, word) for word in range(476, 504)]
        written = energy[3::4]
        for address in energy:
            if address in written:
                case.race_write(address, value())
            else:
                case.race_read(address)
        for address in energy:
            if address not in written:
                case.race_read(address)
        case.read_first(energy[0])
        case.wait_idle()
        for address in written:
            case.race_check(address)
        for address in energy:
            case.read(address)

    def to_inspect():
        configure(case, INSPECT, recipe, 180, 200000)
        case.settle()
        case.release()
    case.gap(0, 100, to_inspect)
    case.hold()
    case.idle(100)
    case.line(pcb_frame(rng, 1, defects=0)[0], sof=True, actions={12: load_then_idle})

    case.note("an inspect frame after it, which needs a loader that has finished")
    case.gap(0, 100, to_inspect)
    case.hold()
    case.idle(100)
    image = pcb_frame(rng, 8, pads=4, defects=6)

    def to_next_recipe():
        case.read(ADDR_FLAGGED)
        configure(case, INSPECT, next_recipe, 200, 150000)
        case.settle()
    case.frame(image, hooks={3: to_next_recipe})
    case.note("the next frame right after the last line, on another recipe with T3 flagged, so that its energy load")
    case.note("follows the last windows of the frame before")
    case.frame(pcb_frame(extra, 8, pads=4, defects=6), hooks={3: lambda: case.read(ADDR_FLAGGED)})
    close_and_check(case, idle_first=True)
    case.read(ADDR_STATUS, 0xFFF)
    return case


def learn_image(rng):
    image = world(rng, 16)
    add_pads(image, rng, 12)
    return finish(image, rng, 1)


def case_learn_rearm_post(revision):
    rng = np.random.default_rng(1313)
    case = Case("learn_rearm_post", revision)
    setup(case)
    recipe = 4
    positions = {0: (7, full_positions(7)[10]), 1: (8, full_positions(8)[41]), 4: (7, full_positions(7)[55]),
                 5: (8, full_positions(8)[3]), 6: (7, half_record_column(4, 7)), 9: (7, half_record_column(18, 7)),
                 12: (7, half_record_column(30, 7))}
    arm = sum(1 << slot for slot in positions)
    words = sorted({address for slot in positions for group in slot_words(recipe, slot) for address in group})

    def learn_frames(image):
        case.frame(image[:9])
        case.idle(200)
        case.frame(image)
        assert case.model.learn.done == arm

    def read_back():
        case.write(ADDR_CTRL, ctrl(0, recipe))
        case.wait_idle()
        for address in words:
            case.read(address)

    case.load_recipe(recipe, golden_recipe(rng, recipe))
    case.note("learn of T0, T1, T4, T5, H0, H3 and H6 in a full-scale and a half-scale frame")
    for slot, (row, column) in positions.items():
        case.write(ADDR_LEARN_POS + 4 * slot, position(row, column))
    case.write(ADDR_LEARN_ARM, arm)
    case.write(ADDR_IRQ_ENABLE, 1)
    configure(case, LEARN, recipe, 0, 1)
    case.settle()
    case.start()
    case.idle(64)
    learn_frames(learn_image(rng))

    # the write is taken after the finishing step has surely started and before it can have ended
    last, length = case.model.learn.post
    when = last + 300
    assert last + CAPTURE_CLOCKS <= when and when + TAKE_CLOCKS <= last + length

    def arm_again():
        case.write(ADDR_LEARN_ARM, arm)
        assert case.model.irq_status & 1
        case.poll(ADDR_IRQ_STATUS, 1, 1, 5000)
        case.read(ADDR_LEARN_DONE)
        case.write(ADDR_IRQ_STATUS, 1)
        case.note("every slot of the first learn finished whole")
        read_back()
        configure(case, LEARN, recipe, 0, 1)
        case.settle()
        case.release()
    case.note("learn-arm write 300 clocks after the last captured pixel, while post-processing runs: the learn")
    case.note("finishes with its learn-done event, then LEARN_DONE clears")
    case.gap(when - case.model.clock, 2000, arm_again)
    case.hold()
    case.idle(60)
    case.note("the new learn captures the same slots from other frames")
    learn_frames(learn_image(rng))

    def after_learn():
        case.poll(ADDR_LEARN_DONE, arm, 0x3FFF, 20000)
        case.read(ADDR_IRQ_STATUS, 1)
        read_back()
    case.gap(300, 2000, after_learn)
    return case


# learn-arm writes and reset releases that meet a SOF

def held_gap(case):
    # the driver stops after the last line until the control script releases it
    case.here()
    case.hold()
    case.emit(0)


# Idle clocks from the held line to the SOF, with the learn-arm write started one fabric cycle after the release.
# The take falls after the SOF and before the frame's drain with 4 to 6 idle clocks at 13.333 ns and with 6 to 8
# at 11.111 ns, so the metal cases, which also run at the 90 MHz grade's period, take 6.
LEARN_ARM_OFFSET = {"base": 5, "eco": 5, "metal": 6}


def case_learn_arm_at_sof(revision):
    rng = np.random.default_rng(1515)
    case = Case("learn_arm_at_sof", revision)
    setup(case)
    recipe = 3
    full = {0: 10, 2: 27, 4: 41, 5: 58}
    half = {7: 2, 9: 12, 10: 20}
    positions = {slot: (7, full_positions(7)[i]) for slot, i in full.items()}
    positions.update({slot: (7, half_record_column(block, 7)) for slot, block in half.items()})
    first_arm = sum(1 << slot for slot in (0, 2, 4, 7, 10))
    second_arm = sum(1 << slot for slot in (2, 5, 7, 9))
    image = learn_image(rng)

    case.load_recipe(recipe, golden_recipe(rng, recipe))
    case.note("learn of T0, T2, T4, H1 and H4 from a full-scale and a half-scale frame")
    for slot, (row, column) in positions.items():
        case.write(ADDR_LEARN_POS + 4 * slot, position(row, column))
    case.write(ADDR_LEARN_ARM, first_arm)
    case.write(ADDR_IRQ_ENABLE, 1)
    configure(case, LEARN, recipe, 0, 1)
    case.settle()
    case.start()
    case.idle(64)
    case.frame(image[:8])
    case.idle(100)
    case.frame(image)
    assert case.model.learn.done == first_arm

    # the model counts time in beats alone, so the finishing step must end in the stream before the held line
    last, length = case.model.learn.post
    case.idle(last + CAPTURE_CLOCKS + length - case.model.clock)
    held_gap(case)
    case.poll(ADDR_LEARN_DONE, first_arm, 0x3FFF, 20000)
    case.read(ADDR_IRQ_STATUS, 1)
    case.write(ADDR_IRQ_STATUS, 1)

    case.note("LEARN_ARM of T2, T5, H1 and H3 written after the release of the held line, so that it is taken")
    case.note("just after the next SOF; the same image in every frame gives the same templates whichever frame")
    case.note("captures them")
    case.release()
    case.idle(LEARN_ARM_OFFSET[revision])
    case.emit(1, 1, 0, int(image[0, 0]))
    case.write(ADDR_LEARN_ARM, second_arm)
    for column in range(1, image.shape[1]):
        case.emit(1, 0, int(column == image.shape[1] - 1), int(image[0, column]))
    for row in range(1, 8):
        case.line(image[row])
    case.idle(100)
    case.frame(image[:8])
    case.idle(100)
    case.frame(image)
    assert case.model.learn.done == second_arm
    case.idle(100)

    def read_back():
        case.poll(ADDR_LEARN_DONE, second_arm, 0x3FFF, 20000)
        case.read(ADDR_IRQ_STATUS, 1)
        case.write(ADDR_CTRL, ctrl(0, recipe))
        case.wait_idle()
        case.note("every slot of both arms, those outside the second one as the first learn left them")
        for slot in sorted(positions):
            words, energy = slot_words(recipe, slot)
            for address in words + energy:
                case.read(address)
    held_gap(case)
    read_back()
    return case


def both_resets(case):
    # the model's state after both resets: template memory and line buffer kept, records as written
    model = case.model
    kept = (model.memory, model.line_buffer, model.records, model.group, model.clock)
    model.__init__(case.revision)
    model.memory, model.line_buffer, model.records, model.group, model.clock = kept


def idle_frames_then_inspect(case, rng, before_inspect=None):
    # the settings that the fabric side sends again after the resets are taken before the first SOF
    case.command("wait_fab 40")
    case.settle()
    case.note("no register written: two idle frames of 2 and 1 lines, counted from frame 0")
    case.release()
    case.frame(random_image(rng, 2, 1))
    case.idle(50)
    case.frame(random_image(rng, 1, 1))
    held_gap(case)
    case.read(COUNTER_ADDR["FRAMES"])
    case.read(COUNTER_ADDR["BAND_PIXELS"])
    case.read(ADDR_STATUS, 0xFFF)
    if before_inspect is not None:
        before_inspect()
    case.note("then an inspect frame, numbered 2, closed by a flush")
    case.write(ADDR_CTRL, ctrl(INSPECT))
    case.settle()
    case.release()
    case.frame(random_image(rng, 1, 1))
    held_gap(case)
    case.write(ADDR_COMMAND, 1)
    case.settle()
    case.poll(ADDR_IRQ_STATUS, 4, 4, 2000)
    case.command("wait_fab 20")


# Both resets of the minimum length, released together or one after the other. A reset command that follows
# another asserts its reset again in the instant in which the first command releases it, so that reset is
# held on and released the given number of fabric cycles later.
RESET_RELEASES = [
    ("both resets released in the same instant", ["both_reset 8"]),
    ("the fabric reset released one fabric cycle before the pixel reset", ["both_reset 8", "pix_reset 1"]),
    ("the pixel reset released three fabric cycles before the fabric reset", ["both_reset 8", "fab_reset 3"]),
]


def case_resets_no_write(revision):
    rng = np.random.default_rng(1616)
    case = Case("resets_no_write", revision)
    setup(case)
    words = explicit_recipe(0, [rng.integers(-40, 41, 64) for _ in range(14)])
    case.note("after the power-on reset, which releases the pixel reset 1.7 ns before the fabric reset")
    case.start()
    case.hold()
    case.idle(64)
    idle_frames_then_inspect(case, rng, lambda: case.load_recipe(0, words))
    for text, commands in RESET_RELEASES:
        case.note(text + ", then nothing written")
        for command in commands:
            case.command(command)
        both_resets(case)
        case.read(ADDR_CTRL)
        idle_frames_then_inspect(case, rng)
    case.release()
    case.idle(100)
    return case


CASES = [case_workload, case_learn_save_restore, case_backpressure, case_edges, case_settings,
         case_flat, case_ahb, case_gaps, case_resets]

# the ECO bench has no room for another run, and the ECO leaves the template memory as it is
BASE_CASES = [case_template_access]

# the base revision leaves the outermost windows unspecified without overlap
ECO_CASES = [case_edges_overlap0]

# the metal revision finishes post-processing before a learn-arm write acts
METAL_CASES = [case_learn_rearm_post]


def random_recipe(rng, recipe):
    """Random templates, T5 the edge template, with their energies."""
    templates = [rng.integers(-40, 41, 64) for _ in range(14)]
    templates[5] = edge_template()
    return explicit_recipe(recipe, templates)


def random_frame(rng, rows, overlap):
    image = random_image(rng, rows, overlap)
    if not overlap:
        # the outermost windows match the edge template whatever the hidden columns hold
        image[:, 0:6] = (200, 200, 40, 40, 120, 120)
        image[:, BAND - 6:BAND] = (120, 120, 200, 200, 40, 40)
    return image


def every_window_settings(case, overlap):
    # Threshold 255 and contrast 0 give a record for every window. The base revision leaves the
    # outermost windows of an OVERLAP 0 frame undefined, so there they must match the edge template,
    # which needs a threshold of 160.
    case.write(ADDR_THRESHOLD, 160 if case.revision == "base" and not overlap else 255)
    case.write(ADDR_CTRL, ctrl(INSPECT, 0, overlap))
    case.settle()


def case_overlap_switch(revision):
    rng = np.random.default_rng(1616)
    case = Case("overlap_switch", revision)
    setup(case)
    case.load_recipe(0, random_recipe(rng, 0))
    case.write(ADDR_CONTRAST, 0)
    every_window_settings(case, 1)
    case.start()
    case.idle(64)
    overlap = 1
    for gap in (0, 8, 4):
        case.note("17 rows with OVERLAP %d, the other overlap taken in row 8, then %d idle clocks before the next SOF"
                  % (overlap, gap))
        case.frame(random_frame(rng, 17, overlap),
                   hooks={8: lambda following=1 - overlap: every_window_settings(case, following)})
        case.idle(gap)
        overlap = 1 - overlap
    case.note("a short frame closes the last")
    case.frame(random_frame(rng, 2, overlap))
    close_and_check(case)
    return case


def case_row6_pause(revision):
    rng = np.random.default_rng(1717)
    case = Case("row6_pause", revision)
    setup(case)
    case.load_recipe(0, random_recipe(rng, 0))
    case.write(ADDR_CONTRAST, 0)
    every_window_settings(case, 1)
    case.start()
    case.idle(64)
    plan = [(1, 1, 40), (1, 8, 100), (1, 16, 40), (0, 1, 100), (0, 8, 40), (0, 16, 100)]
    for n, (overlap, column, clocks) in enumerate(plan):
        following = plan[min(n + 1, len(plan) - 1)][0]
        hooks = {}
        if following != overlap:
            hooks[3] = lambda following=following: every_window_settings(case, following)
        case.note("8 rows with OVERLAP %d, tvalid low for %d clocks before band column %d of row 6"
                  % (overlap, clocks, column))
        image = random_frame(rng, 8, overlap)
        case.frame(image[:6], hooks=hooks)
        case.line(image[6], stalls={column + 4 * overlap: clocks})
        case.line(image[7])
        # frames stay apart, so that no overlap change meets an SOF right after the last pixel
        case.idle(100)
    close_and_check(case)
    return case


# pixel-side timing, in every revision
CASES += [case_overlap_switch, case_row6_pause]
# a learn-arm write or a reset release next to a SOF, in every revision
CASES += [case_learn_arm_at_sof, case_resets_no_write]

OUT = {"base": "cases", "eco": "cases_eco", "metal": "cases_metal"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out")
    parser.add_argument("--revision", choices=("base", "eco", "metal"), default="base")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if args.out is None:
        args.out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", OUT[args.revision])
    makers = CASES + {"base": BASE_CASES, "eco": ECO_CASES, "metal": ECO_CASES + METAL_CASES}[args.revision]
    total = 0
    for make in makers:
        name = make.__name__[len("case_"):]
        if args.cases and name not in args.cases:
            continue
        case = make(args.revision)
        clocks, records = case.save(args.out)
        total += clocks
        print("%-20s %6d pixel clocks %5d window records" % (name, clocks, records))
    print("%-20s %6d pixel clocks" % ("total", total))


if __name__ == "__main__":
    main()
