"""Bit-exact functional model of the Pilcomayo-TMU pixel path."""

import copy

import numpy as np

BAND = 1024
FULL_SLOTS = 7
HALF_SLOTS = 8
HALF_COLUMNS = BAND // 2

IDLE, INSPECT, LEARN = 0, 1, 2

LOG16 = (0, 1, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 15, 16)
EXP16 = (65535, 62757, 60097, 57549, 55109, 52773, 50535, 48393,
         46341, 44376, 42495, 40693, 38968, 37316, 35734, 34219)

ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_THRESHOLD = 0x0008
ADDR_CONTRAST = 0x000C
ADDR_COMMAND = 0x0010
ADDR_STATUS = 0x0014
ADDR_IRQ_STATUS = 0x0018
ADDR_IRQ_ENABLE = 0x001C
ADDR_LEARN_ARM = 0x0020
ADDR_LEARN_DONE = 0x0024
ADDR_FLAGGED = 0x0028
ADDR_LEARN_POS = 0x0040
ADDR_TEMPLATE = 0x4000
ID_VALUE = 0x544D0100

COUNTERS = ("PAIRS", "BAND_PIXELS", "WINDOWS", "RECORDS", "LOW_CONTRAST", "DROPS", "FRAMES")
COUNTER_ADDR = {name: 0x0080 + 4 * n for n, name in enumerate(COUNTERS)}

MASK32 = 0xFFFFFFFF

# pixel clocks after a command's place in the stream within which the pixel side takes it
TAKE_CLOCKS = 200

# learn post-processing: from the last pixel of the last captured window to the start of the finishing step at
# most, and the finishing step's own length for a slot of one byte lane (T0 to T3) and of two (the others)
CAPTURE_CLOCKS = 73
POST_CLOCKS_ONE_LANE = 140
POST_CLOCKS_TWO_LANES = 76


# arithmetic

def lam(x):
    n = x.bit_length() - 1
    f = ((x << 4) >> n) - 16
    return 16 * n + LOG16[f]


def pair_score(c, e64, ep, flagged):
    if flagged or c <= 0 or e64 == 0:
        return 0
    d = 2 * lam(c) - lam(e64) - lam(ep)
    if d >= 0:
        return 65535
    m = -d
    q = m >> 4
    if q >= 16:
        return 0
    return EXP16[m & 15] >> q


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def template_constants(et_word, st_word, threshold):
    et = et_word & 0x1FFFFF
    st = sign_extend(st_word, 14)
    ep = 64 * et - st * st
    if ep < 0:
        ep = 0
    return {"St": st, "Ep": ep, "K": threshold * threshold * ep, "flagged": ep == 0}


def window_sums(pixels):
    s1 = int(pixels.sum())
    s2 = int((pixels * pixels).sum())
    return s1, s2, 64 * s2 - s1 * s1


def learned_template(raw):
    """Template bytes, Et and St learned from 64 raw pixels."""
    raw = np.asarray(raw, dtype=np.int64)
    mean = (int(raw.sum()) + 32) >> 6
    t = (raw - mean) >> 1
    return t, int((t * t).sum()), int(t.sum())


# template memory layout

def template_byte_location(recipe, scale, index, byte):
    """(bank, word, lane) of one template byte."""
    base = 56 * recipe
    if scale == 0:
        bank, k = divmod(byte, 16)
        if index < 4:
            return bank, base + k, index
        return bank, base + 16 + k // 2, 2 * (index - 4) + (k & 1)
    pair, member = divmod(index, 2)
    row_pair, k = divmod(byte, 16)
    bank = (row_pair + pair) % 4
    return bank, base + 24 + 8 * pair + k // 2, 2 * member + (k & 1)


def energy_location(recipe, slot):
    """(bank, Et word); St is the next word."""
    return recipe % 4, 448 + 28 * (recipe // 4) + 2 * slot


def slot_template(slot):
    return (0, slot) if slot < 6 else (1, slot - 6)


class TemplateMemory:
    def __init__(self):
        self.words = [[0] * 512 for _ in range(4)]
        self.defined = [[0] * 512 for _ in range(4)]

    def read(self, bank, word, lanes=0xF):
        if self.defined[bank][word] & lanes != lanes:
            raise ValueError("template bank %d word %d read before it was written" % (bank, word))
        return self.words[bank][word]

    def write(self, bank, word, value, lanes=0xF):
        old = self.words[bank][word]
        for lane in range(4):
            if lanes >> lane & 1:
                old = (old & ~(0xFF << 8 * lane)) | ((value >> 8 * lane & 0xFF) << 8 * lane)
        self.words[bank][word] = old & MASK32
        self.defined[bank][word] |= lanes

    def template(self, recipe, scale, index):
        out = np.zeros(64, dtype=np.int64)
        for byte in range(64):
            bank, word, lane = template_byte_location(recipe, scale, index, byte)
            out[byte] = sign_extend(self.read(bank, word, 1 << lane) >> 8 * lane, 8)
        return out

    def write_template_bytes(self, recipe, scale, index, values):
        for byte in range(64):
            bank, word, lane = template_byte_location(recipe, scale, index, byte)
            self.write(bank, word, (int(values[byte]) & 0xFF) << 8 * lane, 1 << lane)

    def raw_template_bytes(self, recipe, scale, index):
        out = np.zeros(64, dtype=np.int64)
        for byte in range(64):
            bank, word, lane = template_byte_location(recipe, scale, index, byte)
            out[byte] = self.read(bank, word, 1 << lane) >> 8 * lane & 0xFF
        return out

    def energy(self, recipe, slot):
        bank, word = energy_location(recipe, slot)
        return self.read(bank, word), self.read(bank, word + 1)

    def write_energy(self, recipe, slot, et, st):
        bank, word = energy_location(recipe, slot)
        self.write(bank, word, et & MASK32)
        self.write(bank, word + 1, st & MASK32)

    def forget_slot(self, recipe, slot):
        """A slot whose finishing step was cut: its template bytes and energy words are unknown."""
        scale, index = slot_template(slot)
        for byte in range(64):
            bank, word, lane = template_byte_location(recipe, scale, index, byte)
            self.defined[bank][word] &= ~(1 << lane)
        bank, word = energy_location(recipe, slot)
        self.defined[bank][word] = 0
        self.defined[bank][word + 1] = 0


def recipe_words(recipe, template_set, energies):
    """Every (bank, word, value) of one recipe from 14 templates and their (Et, St)."""
    words = {}
    for slot in range(14):
        scale, index = slot_template(slot)
        for byte in range(64):
            bank, word, lane = template_byte_location(recipe, scale, index, byte)
            value = words.get((bank, word), 0)
            words[(bank, word)] = value | ((int(template_set[slot][byte]) & 0xFF) << 8 * lane)
        bank, word = energy_location(recipe, slot)
        et, st = energies[slot]
        words[(bank, word)] = et & MASK32
        words[(bank, word + 1)] = st & MASK32
    return sorted((bank, word, value) for (bank, word), value in words.items())


# line buffer

class LineBuffer:
    """Full-scale rows in 7 slots (row mod 7), binned rows in 8 slots (binned row mod 8)."""

    def __init__(self):
        self.full = np.zeros((FULL_SLOTS, BAND + 8), dtype=np.int64)
        self.full_row = [None] * FULL_SLOTS
        self.half = np.zeros((HALF_SLOTS, HALF_COLUMNS), dtype=np.int64)
        self.half_row = [[None] * 32 for _ in range(HALF_SLOTS)]

    def write_pixel(self, row, column, value):
        slot = row % FULL_SLOTS
        if column == 0:
            self.full_row[slot] = row
        self.full[slot, column] = value

    def raw_row(self, row):
        slot = row % FULL_SLOTS
        if self.full_row[slot] != row:
            raise RuntimeError("full-scale row %d is no longer held" % row)
        return self.full[slot]

    def bin_blocks(self, row, overlap_columns):
        """Bin the blocks completed by raw row `row`; returns their (block, binned row)."""
        parity = (row + 1) % 2
        k = (row - 1 - parity) // 2
        if k < 0:
            return []
        upper = self.raw_row(row - 1)
        lower = self.raw_row(row)
        slot = k % HALF_SLOTS
        done = []
        for block in range(parity, 32, 2):
            for j in range(16 * block, 16 * block + 16):
                c = overlap_columns + 2 * j
                total = upper[c] + upper[c + 1] + lower[c] + lower[c + 1]
                self.half[slot, j] = (total + 2) >> 2
            self.half_row[slot][block] = k
            done.append((block, k))
        return done

    def binned_row(self, block, k):
        slot = k % HALF_SLOTS
        if self.half_row[slot][block] != k:
            raise RuntimeError("binned row %d of block %d is no longer held" % (k, block))
        return self.half[slot]

    def full_words(self):
        """Held words as {(slot, word): value}; word w keeps received columns 4w..4w+3 in lanes 0..3."""
        out = {}
        for slot in range(FULL_SLOTS):
            if self.full_row[slot] is None:
                continue
            for word in range((BAND + 8) // 4):
                value = 0
                for lane in range(4):
                    value |= int(self.full[slot, 4 * word + lane]) << 8 * lane
                out[(slot, word)] = value
        return out

    def half_words(self):
        out = {}
        for slot in range(HALF_SLOTS):
            for word in range(HALF_COLUMNS // 4):
                value = 0
                for lane in range(4):
                    value |= int(self.half[slot, 4 * word + lane]) << 8 * lane
                out[(slot, word)] = value
        return out


# windows

def full_positions(row):
    return [16 * i + 4 * (row % 4) + 2 for i in range(64)]


def half_windows_of_row(row):
    """(block, binned row) of the half windows completed by raw row `row`."""
    out = []
    for n in range(16):
        block = 2 * n + (row + 1) % 2
        k = (row - 1 - block % 2) // 2
        if k >= 7:
            out.append((block, k))
    return out


def half_record_column(block, k):
    return 32 * block + 16 * (k % 2) + 8


def full_window_source(p, m, overlap_columns, line_length, eco):
    """Received column of window column m, or None where the base revision leaves it unspecified."""
    c = p - 4 + m
    if eco:
        c = min(max(c, 0), BAND - 1)
    rc = c + overlap_columns
    if rc < 0 or rc >= line_length:
        return None
    return rc


def undetermined_outcome_fixed(pixels, known, templates, constants, contrast):
    """True when a window with unspecified pixels matches whatever they hold.

    Holds if the window is never low contrast and some template with no weight on the
    unspecified pixels and St = 0 matches even at the largest E64 they can give.
    """
    known_pixels = pixels[known]
    n_known = len(known_pixels)
    n_unknown = 64 - n_known
    s1 = int(known_pixels.sum())
    s2 = int((known_pixels * known_pixels).sum())
    if 64 * (n_known * s2 - s1 * s1) < contrast * n_known or n_known * s2 == s1 * s1:
        return False
    e64_max = max(64 * (s2 + n * 65025) - (s1 + 255 * n) ** 2 for n in range(n_unknown + 1))
    for t, const in zip(templates, constants):
        if const["flagged"] or const["St"] != 0 or np.any(t[~known] != 0):
            continue
        c = 64 * int((t[known] * known_pixels).sum())
        if c > 0 and (c * c << 16) >= const["K"] * e64_max:
            return True
    return False


# records

def window_record(row, column, scale, index, score, recipe, frame, flagged):
    return ((row & 0xFFFF) << 48 | (column & 0x3FF) << 38 | scale << 37 | index << 34
            | score << 18 | recipe << 15 | (frame & 0xFF) << 7 | (2 if flagged else 0))


def end_record(first, last, written, dropped, merged, closed):
    return ((first & 0xFF) << 56 | min(written, 65535) << 40 | min(dropped, 65535) << 24
            | (last & 0xFF) << 7 | 1 | (2 if merged else 0) | (4 if closed else 0))


def decode_record(data, tlast):
    if tlast:
        return {"first": data >> 56 & 0xFF, "written": data >> 40 & 0xFFFF,
                "dropped": data >> 24 & 0xFFFF, "last": data >> 7 & 0xFF,
                "merged": data >> 1 & 1, "closed": data >> 2 & 1}
    return {"row": data >> 48 & 0xFFFF, "column": data >> 38 & 0x3FF, "scale": data >> 37 & 1,
            "index": data >> 34 & 7, "score": data >> 18 & 0xFFFF, "recipe": data >> 15 & 7,
            "frame": data >> 7 & 0xFF, "flagged": data >> 1 & 1}


# settings, frames, learn

class Settings:
    def __init__(self):
        self.mode = IDLE
        self.recipe = 0
        self.overlap = 1
        self.threshold = 0
        self.contrast = 1
        self.arm = 0

    def copy(self):
        other = Settings()
        other.__dict__.update(self.__dict__)
        return other


class Frame:
    def __init__(self, number, settings):
        self.number = number
        self.settings = settings
        self.mode = settings.mode if settings.mode in (INSPECT, LEARN) else IDLE
        self.overlap_columns = 4 if settings.overlap else 0
        self.line_length = BAND + 2 * self.overlap_columns
        self.row = 0
        self.column = 0
        self.upper_rows = None
        self.records_written = 0
        self.closed = False
        self.learn_scale = None
        self.row_records = []


class Learn:
    def __init__(self):
        self.arm = 0
        self.captured = {}
        self.done = 0
        self.finished = False
        self.last_pixel_clock = None
        self.post = None
        self.raised = False

    def restart(self, arm):
        self.arm = arm
        self.captured = {}
        self.done = 0
        self.finished = False
        self.last_pixel_clock = None
        self.post = None
        self.raised = False

    def pending(self, scale):
        slots = range(0, 6) if scale == 0 else range(6, 14)
        return [s for s in slots if self.arm >> s & 1 and s not in self.captured]


class LateClose:
    """A frame closed in the middle of a row, while the command may still be on its way."""

    def __init__(self, frame, line_buffer):
        self.frame = frame
        self.line_buffer = copy.deepcopy(line_buffer)
        self.upper_rows = frame.upper_rows
        self.row = frame.row
        self.column = frame.column
        self.clocks = 0
        self.band_pixels = 0


# the model

class Model:
    def __init__(self, revision="base", lanes=32):
        if revision not in ("base", "eco", "metal"):
            raise ValueError(revision)
        if lanes not in (24, 28, 32):
            raise ValueError(lanes)
        self.eco = revision in ("eco", "metal")
        self.metal = revision == "metal"
        self.full_templates = (lanes - 8) // 4
        self.memory = TemplateMemory()
        self.shadow = Settings()
        self.shadow_pos = [0] * 14
        self.irq_enable = 0
        self.irq_status = 0
        self.active = Settings()
        self.frame_number = 0xFF
        self.frame = None
        self.ignore = True
        self.line_buffer = LineBuffer()
        self.learn = Learn()
        self.constants = [template_constants(0, 0, 0)] * 14
        self.flagged = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.counter_span = dict.fromkeys(COUNTERS, 0)
        self.late_close = None
        self.overflow = False
        self.records = []
        self.group = 0
        self.clock = 0
        self.undetermined_windows = 0

    # fabric side

    def ahb_error(self, address, write):
        if address & 3:
            return True
        if write and (address in (ADDR_ID, ADDR_STATUS, ADDR_LEARN_DONE, ADDR_FLAGGED)
                      or address in COUNTER_ADDR.values()):
            return True
        if ADDR_TEMPLATE <= address < ADDR_TEMPLATE + 0x2000:
            return self.active.mode != IDLE
        if address in (ADDR_ID, ADDR_CTRL, ADDR_THRESHOLD, ADDR_CONTRAST, ADDR_COMMAND, ADDR_STATUS,
                       ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_LEARN_ARM, ADDR_LEARN_DONE, ADDR_FLAGGED):
            return False
        if ADDR_LEARN_POS <= address < ADDR_LEARN_POS + 4 * 14:
            return False
        return address not in COUNTER_ADDR.values()

    def fabric_reset(self):
        # a fabric reset alone clears the interrupt registers; the settings are read
        # back from the taken set, which equals what was written once it was taken
        self.irq_enable = 0
        self.irq_status = 0

    def ahb_write(self, address, value):
        if self.ahb_error(address, True):
            raise ValueError("write to %04X gets ERROR" % address)
        value &= MASK32
        if address >= ADDR_TEMPLATE:
            bank, word = address >> 11 & 3, address >> 2 & 0x1FF
            self.memory.write(bank, word, value)
        elif address == ADDR_CTRL:
            self.shadow.mode = value & 3
            self.shadow.recipe = value >> 4 & 7
            self.shadow.overlap = value >> 8 & 1
            if self.shadow.mode not in (INSPECT, LEARN):
                self.enter_idle()
        elif address == ADDR_THRESHOLD:
            self.shadow.threshold = value & 0xFF
        elif address == ADDR_CONTRAST:
            self.shadow.contrast = value & 0xFFFFFFF
        elif address == ADDR_COMMAND:
            if value & 1:
                self.flush()
            if value & 2:
                self.clear()
        elif address == ADDR_IRQ_STATUS:
            self.irq_status &= ~value & 7
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = value & 7
        elif address == ADDR_LEARN_ARM:
            self.shadow.arm = value & 0x3FFF
            if self.metal:
                self.hold_learn_arm()
            else:
                self.cut_post_processing()
            self.learn.restart(self.shadow.arm)
        elif ADDR_LEARN_POS <= address < ADDR_LEARN_POS + 56:
            self.shadow_pos[(address - ADDR_LEARN_POS) // 4] = value & 0x3FFFFFF

    def ahb_read(self, address, mask=MASK32):
        if self.ahb_error(address, False):
            raise ValueError("read of %04X gets ERROR" % address)
        if address >= ADDR_TEMPLATE:
            lanes = sum(1 << lane for lane in range(4) if mask >> 8 * lane & 0xFF)
            return self.memory.read(address >> 11 & 3, address >> 2 & 0x1FF, lanes)
        for name, counter_address in COUNTER_ADDR.items():
            if address == counter_address:
                if self.late_close is not None:
                    raise ValueError("counter read before a mid-line close is settled")
                return self.counters[name] & MASK32
        s = self.shadow
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return s.mode | s.recipe << 4 | s.overlap << 8
        if address == ADDR_THRESHOLD:
            return s.threshold
        if address == ADDR_CONTRAST:
            return s.contrast
        if address == ADDR_COMMAND:
            return 0
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_IRQ_STATUS:
            return self.irq_status
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_LEARN_ARM:
            return s.arm
        if address == ADDR_LEARN_DONE:
            return self.learn.done
        if address == ADDR_FLAGGED:
            return self.flagged
        return self.shadow_pos[(address - ADDR_LEARN_POS) // 4]

    def counter_range(self, address):
        """(lowest, highest) value of a counter whose count depends on when a mid-line close was taken."""
        for name, counter_address in COUNTER_ADDR.items():
            if address == counter_address:
                low = self.counters[name]
                return low & MASK32, (low + self.counter_span[name]) & MASK32
        return None

    def status(self):
        """STATUS as it reads once settings are taken and the array has drained."""
        a = self.active
        return (a.mode | 1 << 5 | int(self.overflow) << 6 | a.recipe << 8 | a.overlap << 11)

    # commands and modes

    def cut_post_processing(self):
        """A learn-arm write while the finishing step may run: the step stops where it is.

        The slots of the learn then hold a mix of raw and finished bytes and old or new energy words, and
        no learn-done event is raised. The write must be taken either surely before the finishing step
        ends or surely after it.
        """
        learn = self.learn
        if not learn.finished or learn.post is None:
            return
        first, length = learn.post
        if self.clock >= first + CAPTURE_CLOCKS + length:
            return
        if self.clock + TAKE_CLOCKS > first + length:
            raise ValueError("learn-arm write at pixel clock %d may meet the end of the finishing step (%d to %d)"
                             % (self.clock, first + length, first + CAPTURE_CLOCKS + length))
        for slot, (recipe, _) in learn.captured.items():
            self.memory.forget_slot(recipe, slot)
        if learn.raised:
            self.irq_status &= ~1

    def hold_learn_arm(self):
        """Metal revision: a learn-arm write taken while the finishing step runs waits for its end.

        Every slot is then finished, the learn-done event is raised and LEARN_DONE shows the armed slots
        before the new learn clears it, which is the learn as the model has already finished it. A write
        that may be taken after the last capture but before the finishing step starts still stops the
        learn there, so it stops the generator.
        """
        learn = self.learn
        if not learn.finished or learn.post is None:
            return
        first, _ = learn.post
        if self.clock < first + CAPTURE_CLOCKS:
            raise ValueError("learn-arm write at pixel clock %d may be taken before the finishing step starts (%d)"
                             % (self.clock, first + CAPTURE_CLOCKS))

    def clear(self):
        if self.late_close is not None:
            raise ValueError("clear before a mid-line close is settled")
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.counter_span = dict.fromkeys(COUNTERS, 0)
        self.overflow = False

    def flush(self):
        self.close_frame(closed=True)
        self.ignore = True

    def enter_idle(self):
        self.close_frame(closed=True)
        self.ignore = True
        if self.active.mode == LEARN and not self.learn.finished:
            self.learn.restart(self.learn.arm)
        self.active.mode = IDLE

    def close_frame(self, closed):
        frame = self.frame
        if frame is None or frame.closed:
            return
        frame.closed = True
        if closed and frame.column and frame.mode != IDLE:
            if self.late_close is not None:
                raise ValueError("a second mid-line close before the first is settled")
            self.late_close = LateClose(frame, self.line_buffer)
        if frame.mode == INSPECT:
            self.group += 1
            data = end_record(frame.number, frame.number, frame.records_written, 0, False, closed)
            self.records.append((self.group, data, 1))
            self.irq_status |= 4

    def start_of_frame(self):
        self.close_frame(closed=False)
        self.frame_number = (self.frame_number + 1) & 0xFF
        self.counters["FRAMES"] += 1
        if self.active.mode == LEARN and self.shadow.mode != LEARN and not self.learn.finished:
            self.learn.restart(self.learn.arm)
        self.active = self.shadow.copy()
        if self.active.mode not in (INSPECT, LEARN):
            self.active.mode = IDLE
        frame = Frame(self.frame_number, self.active.copy())
        self.frame = frame
        self.ignore = False
        if frame.mode == INSPECT:
            self.load_energies(frame)
        elif frame.mode == LEARN:
            if self.learn.finished or self.learn.arm == 0:
                frame.learn_scale = None
            elif self.learn.pending(0):
                frame.learn_scale = 0
            else:
                frame.learn_scale = 1

    def load_energies(self, frame):
        recipe = frame.settings.recipe
        self.constants = []
        self.flagged = 0
        for slot in range(14):
            et, st = self.memory.energy(recipe, slot)
            const = template_constants(et, st, frame.settings.threshold)
            self.constants.append(const)
            if const["flagged"]:
                self.flagged |= 1 << slot
        frame.templates = {}
        for scale, count in ((0, self.full_templates), (1, 8)):
            frame.templates[scale] = np.array([self.memory.template(recipe, scale, i) for i in range(count)])

    # pixel side

    def beat(self, tvalid, tuser, tlast, data):
        self.clock += 1
        if self.late_close is not None:
            self.late_beat(tvalid, tuser, tlast, data)
        if not tvalid:
            return
        if tuser:
            self.start_of_frame()
        if self.ignore:
            return
        frame = self.frame
        if frame.column == 0:
            self.start_of_row(frame)
        if frame.column >= frame.line_length:
            raise ValueError("line %d of frame %d is too long (pixel clock %d)"
                             % (frame.row, frame.number, self.clock))
        self.line_buffer.write_pixel(frame.row, frame.column, data)
        frame.column_clocks.append(self.clock)
        if 0 <= frame.column - frame.overlap_columns < BAND:
            self.counters["BAND_PIXELS"] += 1
        frame.column += 1
        if tlast:
            if frame.column != frame.line_length:
                raise ValueError("line %d of frame %d is too short (pixel clock %d)"
                                 % (frame.row, frame.number, self.clock))
            self.end_of_row(frame)
            frame.row += 1
            frame.column = 0

    def start_of_row(self, frame):
        # rows y-7..y-1 are read before row y overwrites the oldest slot
        frame.column_clocks = []
        y = frame.row
        if y >= 7:
            frame.upper_rows = [self.line_buffer.raw_row(y - 7 + j).copy() for j in range(7)]

    def row_windows(self, frame, y, line_buffer, upper_rows):
        """(scale, row, column, pixels, known, last received column) of every window that row y completes."""
        if y >= 7:
            rows = upper_rows + [line_buffer.raw_row(y)]
            for p in full_positions(y):
                pixels = np.zeros(64, dtype=np.int64)
                known = np.ones(64, dtype=bool)
                for m in range(8):
                    rc = full_window_source(p, m, frame.overlap_columns, frame.line_length, self.eco)
                    for j in range(8):
                        if rc is None:
                            known[8 * j + m] = False
                            edge = 0 if p < BAND // 2 else BAND - 1
                            pixels[8 * j + m] = rows[j][edge + frame.overlap_columns]
                        else:
                            pixels[8 * j + m] = rows[j][rc]
                last = min(p + 3 + frame.overlap_columns, frame.line_length - 1)
                yield 0, y, p, pixels, known, last
        if y >= 1:
            for block, k in line_buffer.bin_blocks(y, frame.overlap_columns):
                if k < 7:
                    continue
                first = 16 * block + 8 * (k % 2)
                pixels = np.zeros(64, dtype=np.int64)
                for j in range(8):
                    pixels[8 * j:8 * j + 8] = line_buffer.binned_row(block, k - 7 + j)[first:first + 8]
                last = 2 * first + 15 + frame.overlap_columns
                yield 1, k, half_record_column(block, k), pixels, None, last

    def end_of_row(self, frame):
        if frame.mode == IDLE:
            return
        for scale, row, column, pixels, known, last in self.row_windows(frame, frame.row, self.line_buffer,
                                                                        frame.upper_rows):
            record = self.judge(frame, scale, row, column, pixels, known, self.counters, frame.column_clocks[last])
            if record is not None:
                frame.row_records.append(record)
        if frame.mode == INSPECT:
            self.flush_row_records(frame)

    def late_beat(self, tvalid, tuser, tlast, data):
        # beats that may still reach the closed row before the command is taken
        late = self.late_close
        late.clocks += 1
        if tvalid:
            if tuser or tlast:
                raise ValueError("mid-line close of row %d is too near the end of the line (pixel clock %d)"
                                 % (late.row, self.clock))
            late.line_buffer.write_pixel(late.row, late.column, data)
            if 0 <= late.column - late.frame.overlap_columns < BAND:
                late.band_pixels += 1
            late.column += 1
        if late.clocks == TAKE_CLOCKS:
            self.settle_late_close()

    def settle_late_close(self):
        """Windows of the closed row whose pixels came before the command may be judged or cancelled.

        Their count is carried as the span of the counters, and none of them may give a record or
        be captured, since that would depend on the clock in which the command is taken.
        """
        late = self.late_close
        self.late_close = None
        frame = late.frame
        self.counter_span["BAND_PIXELS"] += late.band_pixels
        for scale, row, column, pixels, known, last in self.row_windows(frame, late.row, late.line_buffer,
                                                                        late.upper_rows):
            if last >= late.column:
                continue
            if frame.mode == LEARN:
                if frame.learn_scale == scale and not self.learn.finished and any(
                        (self.shadow_pos[s] & 0xFFFF, self.shadow_pos[s] >> 16 & 0x3FF) == (row, column)
                        for s in self.learn.pending(scale)):
                    raise ValueError("learn window row %d column %d is cut by a mid-line close" % (row, column))
                continue
            if self.judge(frame, scale, row, column, pixels, known, self.counter_span) is not None:
                raise ValueError("window row %d column %d of a row cut by a close gives a record" % (row, column))

    def flush_row_records(self, frame):
        pending = frame.row_records
        if pending:
            self.group += 1
            for data in pending:
                self.records.append((self.group, data, 0))
            frame.records_written += len(pending)
            self.counters["RECORDS"] += len(pending)
        frame.row_records = []

    def judge(self, frame, scale, row, column, pixels, known, counters, last_clock=None):
        """Count one window into `counters` and return its record, or None."""
        if frame.mode == LEARN:
            self.offer_learn(frame, scale, row, column, pixels, last_clock)
            return None
        settings = frame.settings
        templates = frame.templates[scale]
        first_slot = 0 if scale == 0 else 6
        constants = self.constants[first_slot:first_slot + len(templates)]
        counters["WINDOWS"] += 1
        counters["PAIRS"] += len(templates)
        if known is not None and not known.all():
            self.undetermined_windows += 1
            if not undetermined_outcome_fixed(pixels, known, templates, constants, settings.contrast):
                raise ValueError("window row %d column %d depends on unspecified overlap pixels" % (row, column))
            return None
        s1, s2, e64 = window_sums(pixels)
        if e64 == 0 or e64 < settings.contrast:
            counters["LOW_CONTRAST"] += 1
            return None
        q_values = templates @ pixels
        best_index, best_score = 0, -1
        for index, const in enumerate(constants):
            c = 64 * int(q_values[index]) - s1 * const["St"]
            if not const["flagged"] and c > 0 and (c * c << 16) >= const["K"] * e64:
                return None
            score = pair_score(c, e64, const["Ep"], const["flagged"])
            if score > best_score:
                best_index, best_score = index, score
        flagged = any(const["flagged"] for const in constants)
        return window_record(row, column, scale, best_index, best_score, settings.recipe, frame.number, flagged)

    def offer_learn(self, frame, scale, row, column, pixels, last_clock=None):
        learn = self.learn
        if frame.learn_scale != scale or learn.finished:
            return
        for slot in learn.pending(scale):
            position = self.shadow_pos[slot]
            if (position & 0xFFFF, position >> 16 & 0x3FF) == (row, column):
                template_scale, index = slot_template(slot)
                self.memory.write_template_bytes(frame.settings.recipe, template_scale, index, pixels)
                learn.captured[slot] = (frame.settings.recipe, int(pixels.sum()))
                learn.last_pixel_clock = last_clock
                break
        if not learn.pending(0) and not learn.pending(1):
            self.finish_learn()

    def finish_learn(self):
        learn = self.learn
        for slot, (recipe, total) in sorted(learn.captured.items()):
            scale, index = slot_template(slot)
            raw = self.memory.raw_template_bytes(recipe, scale, index)
            assert int(raw.sum()) == total
            t, et, st = learned_template(raw)
            self.memory.write_template_bytes(recipe, scale, index, t)
            self.memory.write_energy(recipe, slot, et, st)
        learn.done = learn.arm
        learn.finished = True
        if learn.last_pixel_clock is not None:
            length = sum(POST_CLOCKS_ONE_LANE if slot < 4 else POST_CLOCKS_TWO_LANES for slot in learn.captured)
            learn.post = (learn.last_pixel_clock, length)
        learn.raised = not (self.irq_status & 1)
        self.irq_status |= 1
