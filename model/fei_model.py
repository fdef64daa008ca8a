import argparse
import bisect
import sys
from collections import deque, namedtuple

RULES = 2
LATENCY = 11
LOOKAHEAD_CYCLES = 5
GAP_CYCLES = 5
MIN_FRAME = 64
MAX_COUNT = 16383
RESIDUE = 0xDEBB20E3

BLOCK_BITS = 66
WORD_BLOCKS = 8
WORD_BITS = BLOCK_BITS * WORD_BLOCKS
BLOCK_MASK = (1 << BLOCK_BITS) - 1

DATA_HEADER = 0b10
CONTROL_HEADER = 0b01
TYPE_CONTROL = 0x1E
TYPE_START = 0x78
TYPE_ORDERED = 0x4B
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
IDLE_BLOCK = TYPE_CONTROL << 2 | CONTROL_HEADER

ACTION_FLIP = 0
ACTION_BAD_TYPE = 1
ACTION_BAD_CODE = 2
ACTION_CUT_GOOD = 3
ACTION_CUT_BAD = 4

COUNTER_ADDRESSES = (0x40, 0x42, 0x43, 0x44, 0x45, 0x46, 0x47) + tuple(
    0x48 + rule for rule in range(RULES))
COUNTER_NAMES = ("frames", "fcs_err", "block_err", "runt", "gap", "underrun", "skipped") + tuple(
    "inj%d" % rule for rule in range(RULES))

# counter lines of a case file, whatever RULES is; unmapped addresses read 0
FILE_COUNTER_ADDRESSES = (0x40,) + tuple(range(0x42, 0x4C))
FILE_COUNTER_NAMES = tuple(
    COUNTER_NAMES[COUNTER_ADDRESSES.index(address)] if address in COUNTER_ADDRESSES
    else "0x%04x" % address for address in FILE_COUNTER_ADDRESSES)

# Fetches take no time here, so an active slot always holds both entries and
# never underruns. A list with no usable entry would skip forever, so a slot
# makes at most this many fetches a cycle.
FETCH_LIMIT = 8


# crc-32

def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
        table.append(value)
    return tuple(table)


CRC_TABLE = _crc_table()


def crc_update(state, data):
    for byte in data:
        state = (state >> 8) ^ CRC_TABLE[(state ^ byte) & 0xFF]
    return state


def crc_state(data):
    return crc_update(0xFFFFFFFF, data)


def fcs(data, mask=0):
    value = ~crc_state(data) & 0xFFFFFFFF ^ mask
    return bytes((value >> (8 * i)) & 0xFF for i in range(4))


def with_fcs(payload):
    return bytes(payload) + fcs(payload)


def is_good_frame(frame):
    return crc_state(frame) == RESIDUE


# blocks and words

def block_byte(block, index):
    return (block >> (2 + 8 * index)) & 0xFF


def set_block_byte(block, index, value):
    shift = 2 + 8 * index
    return block & ~(0xFF << shift) | (value & 0xFF) << shift


def set_control_code(block, shift, code):
    return block & ~(0x7F << shift) | (code & 0x7F) << shift


def data_block(payload):
    block = DATA_HEADER
    for index, byte in enumerate(payload):
        block = set_block_byte(block, index, byte)
    return block


def control_block(codes):
    block = IDLE_BLOCK
    for index, code in enumerate(codes):
        block = set_control_code(block, 10 + 7 * index, code)
    return block


def start_block():
    block = set_block_byte(CONTROL_HEADER, 0, TYPE_START)
    for index in range(1, 7):
        block = set_block_byte(block, index, 0x55)
    return set_block_byte(block, 7, 0xD5)


def terminate_block(tail):
    block = set_block_byte(CONTROL_HEADER, 0, TERMINATE_TYPES[len(tail)])
    for index, byte in enumerate(tail):
        block = set_block_byte(block, index + 1, byte)
    return block


def ordered_set_block(payload=(0x9C, 0, 0, 1, 0, 0, 0)):
    block = set_block_byte(CONTROL_HEADER, 0, TYPE_ORDERED)
    for index, byte in enumerate(payload):
        block = set_block_byte(block, index + 1, byte)
    return block


def classify(block):
    """Return the block class and, for a terminate, its byte count."""
    header = block & 0b11
    if header == DATA_HEADER:
        return "data", 8
    if header != CONTROL_HEADER:
        return "error", 0
    kind = block_byte(block, 0)
    if kind == TYPE_CONTROL:
        return ("idle" if block >> 10 == 0 else "control"), 0
    if kind == TYPE_START:
        return "start", 0
    if kind in TERMINATE_TYPES:
        return "terminate", TERMINATE_TYPES.index(kind)
    if kind == TYPE_ORDERED:
        return "ordered", 0
    return "error", 0


def frame_bytes(block, kind, count):
    first = 0 if kind == "data" else 1
    return bytes(block_byte(block, first + index) for index in range(count))


def split_word(word):
    return [(word >> (BLOCK_BITS * lane)) & BLOCK_MASK for lane in range(WORD_BLOCKS)]


def join_word(blocks):
    word = 0
    for lane, block in enumerate(blocks):
        word |= (block & BLOCK_MASK) << (BLOCK_BITS * lane)
    return word


# schedule entries

Entry = namedtuple("Entry", "interval rule offset repeat last")
Selection = namedtuple("Selection", "slot rule action mask code offset")
Piece = namedtuple("Piece", "word lane first count base")


def make_entry(interval=1, rule=0, offset=0, repeat=1, last=False):
    return ((interval & 0xFFFF) | (rule & 0x7) << 16 | (offset & 0x3FFF) << 19
            | (repeat & 0xFFFF) << 33 | int(bool(last)) << 49)


def decode_entry(value):
    return Entry(interval=(value & 0xFFFF) or 1,
                 rule=(value >> 16) & 0x7,
                 offset=(value >> 19) & 0x3FFF,
                 repeat=((value >> 33) & 0xFFFF) or 1,
                 last=bool((value >> 49) & 1))


class Slot:
    def __init__(self, number):
        self.number = number
        self.clear()

    def clear(self):
        self.active = False
        self.start = 0
        self.length = 256
        self.next_index = 0
        self.walked = 0
        self.current = None
        self.prefetched = None
        self.frame_count = 0
        self.repeat_count = 0


class Plan:
    """Changes that the selections of one frame ask for, combined."""

    def __init__(self, selections):
        cuts = [s for s in selections if s.action in (ACTION_CUT_GOOD, ACTION_CUT_BAD)]
        winner = min(cuts, key=lambda s: (s.offset, s.slot)) if cuts else None
        self.cut_offset = winner.offset if winner else None
        self.cut_mask = winner.mask if winner and winner.action == ACTION_CUT_BAD else 0
        self.flip_mask = 0
        for selection in selections:
            if selection.action == ACTION_FLIP:
                self.flip_mask ^= selection.mask
        self.bad_types = [(s.offset, s.code & 0xFF) for s in selections
                          if s.action == ACTION_BAD_TYPE]
        codes = [s.code & 0x7F for s in selections if s.action == ACTION_BAD_CODE]
        self.bad_code = codes[0] if codes else None

    def empty(self):
        return (self.cut_offset is None and not self.flip_mask and not self.bad_types
                and self.bad_code is None)


class Frame:
    def __init__(self, word, lane):
        self.start_word = word
        self.start_lane = lane
        self.data = bytearray()
        self.crc = 0xFFFFFFFF
        self.count = 0
        self.pieces = []
        self.firsts = []
        self.blocks = []
        self.bad_word = None
        self.end = None
        self.over = False
        self.last_word = word
        self.well_formed = False
        self.plan = None
        self.cut = None

    def add(self, word, lane, kind, payload):
        self.pieces.append(Piece(word, lane, len(self.data), len(payload),
                                 0 if kind == "data" else 1))
        self.firsts.append(len(self.data))
        self.data += payload
        self.crc = crc_update(self.crc, payload)
        self.count = min(self.count + len(payload), MAX_COUNT)

    def locate(self, index):
        if index < 0 or index >= len(self.data):
            return None
        piece = self.pieces[bisect.bisect_right(self.firsts, index) - 1]
        if index >= piece.first + piece.count:
            return None
        return piece

    def mark(self, word):
        if self.bad_word is None:
            self.bad_word = word

    def marked_by(self, word):
        return self.bad_word is not None and self.bad_word <= word


class Word:
    def __init__(self, seq, cycle, value):
        self.seq = seq
        self.cycle = cycle
        self.blocks = split_word(value)
        self.out = list(self.blocks)
        self.replaced = set()
        self.final = False


class Tile:
    """One port's tile: registers, schedule slots and the data path."""

    def __init__(self):
        self.sched = [0] * 256
        self.sched_written = [False] * 256
        self.staged_low = 0
        self.unwritten_fetches = []
        self.log = []
        self.reset()

    def reset(self):
        self.cycle = 0
        self.port_en = True
        self.sched_en = False
        self.rule_cfg = [0] * RULES
        self.rule_mask = [0] * RULES
        self.slot_list = [0] * RULES
        self.counts = dict.fromkeys(COUNTER_NAMES, 0)
        self.capture = dict(self.counts)
        self.slots = [Slot(number) for number in range(RULES)]
        self.state = "run"
        self._clear_path()
        self.line = deque()
        self.last_out = 0

    def _clear_path(self):
        self.frame = None
        self.live = []
        self.replacing = True
        self.waiting_start = True
        self.seq = 0
        self.last_word = None
        self.idle_run = 0
        self.words = {}

    # registers

    def armed(self, rule):
        return rule < RULES and bool(self.rule_cfg[rule] & 1)

    def write_reg(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == 0x0000:
            self.port_en = bool(data & 1)
            self.sched_en = bool(data & 2)
            if not self.port_en and self.state == "run":
                self.state = "drain" if self.frame is not None else "stop"
                if self.state == "stop":
                    self.replacing = True
        elif 0x0010 <= addr < 0x0010 + 2 * RULES:
            rule = (addr - 0x0010) // 2
            if addr & 1:
                self.rule_mask[rule] = data
            else:
                self.rule_cfg[rule] = data & 0xFF0F
        elif 0x0020 <= addr < 0x0020 + 2 * RULES and not addr & 1:
            self.slot_list[(addr - 0x0020) // 2] = data & 0xFFFF
        elif addr in COUNTER_ADDRESSES:
            name = COUNTER_NAMES[COUNTER_ADDRESSES.index(addr)]
            if name == "frames":
                self.counts[name] = self.counts[name] & ~0xFFFFFFFF | data
            else:
                self.counts[name] = data
        elif addr == 0x0041:
            self.counts["frames"] = self.counts["frames"] & 0xFFFFFFFF | (data & 0xFFFF) << 32
        self._update_slots()

    def read_reg(self, addr):
        if addr == 0x0000:
            return int(self.port_en) | int(self.sched_en) << 1
        if addr == 0x0001:
            stopped = self.state == "stop" and not self.line
            return int(self.ready) | int(self.state == "drain") << 1 | int(stopped) << 2
        if 0x0010 <= addr < 0x0010 + 2 * RULES:
            rule = (addr - 0x0010) // 2
            return self.rule_mask[rule] if addr & 1 else self.rule_cfg[rule]
        if 0x0020 <= addr < 0x0020 + 2 * RULES:
            slot = self.slots[(addr - 0x0020) // 2]
            if not addr & 1:
                return self.slot_list[slot.number]
            return (slot.next_index | int(slot.current is not None) << 8
                    | int(slot.prefetched is not None) << 9)
        if addr in COUNTER_ADDRESSES:
            self.capture = dict(self.counts)
            name = COUNTER_NAMES[COUNTER_ADDRESSES.index(addr)]
            return self.capture[name] & 0xFFFFFFFF
        if addr == 0x0041:
            return self.capture["frames"] >> 32
        return 0

    def write_sched(self, index, value):
        self.sched[index & 0xFF] = value & 0xFFFFFFFFFFFFFFFF
        self.sched_written[index & 0xFF] = True

    def write_sched_half(self, addr, data):
        """Ring write to SCHED[p][i] half h, with addr = 2*i + h."""
        if addr & 1:
            self.write_sched(addr >> 1, (data & 0xFFFFFFFF) << 32 | self.staged_low)
        else:
            self.staged_low = data & 0xFFFFFFFF

    def apply_cfg(self, value):
        """One line of a case's _cfg.mem: {target, 8'h00, addr, data}."""
        target = (value >> 56) & 0xFF
        addr = (value >> 32) & 0xFFFF
        data = value & 0xFFFFFFFF
        if target == 0x01:
            self.write_reg(addr, data)
        elif target == 0x02:
            self.write_sched_half(addr, data)
        else:
            raise ValueError("unknown cfg target 0x%02x" % target)

    def counters(self):
        """Counter values in the order of FILE_COUNTER_ADDRESSES."""
        return [self.counts.get(name, 0) for name in FILE_COUNTER_NAMES]

    def _count(self, name, amount=1):
        width = 48 if name == "frames" else 32
        self.counts[name] = (self.counts[name] + amount) & ((1 << width) - 1)

    # schedule slots

    def _update_slots(self):
        active = self.port_en and self.sched_en and any(self.armed(r) for r in range(RULES))
        for slot in self.slots:
            if not active:
                if slot.active:
                    slot.clear()
                continue
            if not slot.active:
                slot.active = True
                self._restart_list(slot)
            self._fill(slot)

    def _restart_list(self, slot):
        slot.start = self.slot_list[slot.number] & 0xFF
        slot.length = (self.slot_list[slot.number] >> 8 & 0xFF) or 256
        slot.next_index = slot.start
        slot.walked = 0

    def _fetch(self, slot):
        index = slot.next_index
        if not self.sched_written[index]:
            self.unwritten_fetches.append((slot.number, index))
        entry = decode_entry(self.sched[index])
        slot.walked += 1
        if entry.last or slot.walked == slot.length:
            self._restart_list(slot)
        else:
            slot.next_index = (index + 1) & 0xFF
        return entry

    def _make_current(self, slot, entry):
        if not self.armed(entry.rule):
            self._count("skipped")
            self.log.append((self.cycle, slot.number, "skip", entry))
            return
        slot.current = entry
        slot.frame_count = entry.interval
        slot.repeat_count = entry.repeat
        self.log.append((self.cycle, slot.number, "current", entry))

    def _fill(self, slot):
        for _ in range(FETCH_LIMIT):
            if slot.current is None and slot.prefetched is not None:
                entry = slot.prefetched
                slot.prefetched = None
                self._make_current(slot, entry)
            elif slot.current is None:
                self._make_current(slot, self._fetch(slot))
            elif slot.prefetched is None:
                slot.prefetched = self._fetch(slot)
            else:
                return

    def _offer(self, frame):
        self.log.append((self.cycle, None, "offer", frame))
        selections = []
        for slot in self.slots:
            if not slot.active:
                continue
            if slot.current is None:
                self._count("underrun")
                continue
            slot.frame_count -= 1
            if slot.frame_count:
                continue
            entry = slot.current
            slot.frame_count = entry.interval
            slot.repeat_count -= 1
            if self.armed(entry.rule):
                config = self.rule_cfg[entry.rule]
                selections.append(Selection(slot.number, entry.rule, (config >> 1) & 0x7,
                                            self.rule_mask[entry.rule], (config >> 8) & 0xFF,
                                            entry.offset))
            self.log.append((self.cycle, slot.number, "select", entry))
            if not slot.repeat_count:
                slot.current = None
                self.log.append((self.cycle, slot.number, "done", entry))
        for rule in sorted({s.rule for s in selections}):
            self._count("inj%d" % rule)
        for slot in self.slots:
            if slot.active:
                self._fill(slot)
        plan = Plan(selections)
        if not plan.empty():
            frame.plan = plan
            self.live.append(frame)

    # port control

    @property
    def ready(self):
        return self.state in ("run", "drain")

    def _restart_port(self):
        if self.last_word is not None and not self.last_word.final:
            self._finalize(self.last_word)
        self._clear_path()
        for slot in self.slots:
            slot.clear()
        self.state = "run"
        self._update_slots()

    # data path

    def step(self, valid, word=0):
        """Advance one core cycle; return (pcs_valid, pcs_data)."""
        self.cycle += 1
        if self.state == "stop" and self.port_en and not self.line:
            self._restart_port()
        accepted = bool(valid) and self.ready
        if accepted:
            record = Word(self.seq, self.cycle, word)
            self.seq += 1
            self.words[record.seq] = record
            self._decode(record)
            if self.last_word is not None and not self.last_word.final:
                self._finalize(self.last_word)
            self.last_word = record
            self.line.append(record)
            self.idle_run = 0
            if self.state == "drain" and self.replacing:
                self.state = "stop"
        else:
            self.idle_run += 1
            if self.frame is not None and self.idle_run == GAP_CYCLES:
                self._count("gap")
            if self.idle_run == LOOKAHEAD_CYCLES + 1 and self.last_word is not None \
                    and not self.last_word.final:
                self._finalize(self.last_word)
        if self.line and self.line[0].cycle + LATENCY == self.cycle:
            record = self.line.popleft()
            assert record.final
            self.words.pop(record.seq - 1, None)
            self.last_out = join_word(record.out)
            return 1, self.last_out
        return 0, self.last_out

    def _decode(self, word):
        block_error = False
        for lane, block in enumerate(word.blocks):
            kind, count = classify(block)
            if self.replacing:
                if not (self.waiting_start and kind == "start"):
                    word.replaced.add(lane)
                    word.out[lane] = IDLE_BLOCK
                    continue
                self.replacing = False
                self.waiting_start = False
            frame = self.frame
            if frame is None:
                if kind == "start":
                    self._open(word, lane)
                elif kind in ("data", "terminate", "error"):
                    block_error = True
                continue
            frame.last_word = word.seq
            if kind == "start":
                block_error = True
                frame.mark(word.seq)
                frame.over = True
                self._open(word, lane)
                continue
            frame.blocks.append((word.seq, lane))
            if kind in ("data", "terminate"):
                frame.add(word.seq, lane, kind, frame_bytes(block, kind, count))
                if kind == "terminate":
                    self._close(frame, word.seq, lane, count)
            else:
                block_error = True
                frame.mark(word.seq)
        if block_error:
            self._count("block_err")
        if self.frame is not None and self.frame.start_word == word.seq:
            self._offer(self.frame)

    def _open(self, word, lane):
        self.frame = Frame(word.seq, lane)
        self._count("frames")

    def _close(self, frame, seq, lane, count):
        frame.end = (seq, lane, count)
        frame.over = True
        self.frame = None
        if frame.count < MIN_FRAME:
            self._count("runt")
            frame.mark(seq)
        elif frame.bad_word is None:
            frame.well_formed = True
            if frame.crc != RESIDUE:
                self._count("fcs_err")
        if self.state == "drain":
            self.replacing = True

    def _gap_after(self, seq):
        following = self.words.get(seq + 1)
        if following is None:
            return None
        return following.cycle - self.words[seq].cycle - 1

    def _within_window(self, first, second):
        if first == second:
            return True
        gap = self._gap_after(first)
        return second == first + 1 and gap is not None and gap <= LOOKAHEAD_CYCLES

    def _finalize(self, word):
        for frame in self.live:
            self._merge(frame, word)
        self.live = [f for f in self.live if not (f.over and f.last_word < word.seq)]
        word.final = True

    def _decide_cut(self, frame, seq):
        offset = frame.plan.cut_offset
        if offset is None or frame.cut is not None:
            return
        if offset == 0:
            cut_word = frame.start_word
        else:
            piece = frame.locate(offset - 1)
            if piece is None:
                if frame.over:
                    frame.cut = False
                return
            cut_word = piece.word
        if cut_word > seq:
            return
        piece = frame.locate(offset + 4)
        frame.cut = (piece is not None and self._within_window(cut_word, piece.word)
                     and not frame.marked_by(piece.word))

    def _merge(self, frame, word):
        seq = word.seq
        out = word.out
        plan = frame.plan
        self._decide_cut(frame, seq)
        offset = plan.cut_offset

        # truncation, new fcs and idle fill
        if frame.cut:
            kept = bytes(frame.data[:offset]) + fcs(frame.data[:offset], plan.cut_mask)
            last = (offset + 4) // 8
            for index in range(offset // 8, last + 1):
                piece = frame.pieces[index]
                if piece.word != seq:
                    continue
                chunk = kept[8 * index:min(8 * index + 8, offset + 4)]
                out[piece.lane] = data_block(chunk) if index < last else terminate_block(chunk)
            end = (frame.pieces[last].word, frame.pieces[last].lane)
            for position in frame.blocks:
                if position > end and position[0] == seq:
                    out[position[1]] = IDLE_BLOCK

        # fcs flips
        elif frame.well_formed and plan.flip_mask:
            length = len(frame.data)
            for index in range(4):
                piece = frame.locate(length - 4 + index)
                if piece.word != seq or not self._within_window(seq, frame.end[0]):
                    continue
                position = piece.base + length - 4 + index - piece.first
                mask = (plan.flip_mask >> (8 * index)) & 0xFF
                flipped = block_byte(out[piece.lane], position) ^ mask
                out[piece.lane] = set_block_byte(out[piece.lane], position, flipped)

        # bad block types
        typed = set()
        for type_offset, code in plan.bad_types:
            if frame.cut and type_offset >= offset:
                continue
            piece = frame.locate(type_offset)
            if piece is None or piece.word != seq or frame.marked_by(seq):
                continue
            if piece.lane in typed:
                continue
            typed.add(piece.lane)
            block = out[piece.lane] & ~0b11 | CONTROL_HEADER
            out[piece.lane] = set_block_byte(block, 0, code)

        # bad control code
        if plan.bad_code is None:
            return
        if frame.cut:
            piece = frame.pieces[(offset + 4) // 8]
            target = (piece.word, piece.lane, (offset + 4) % 8)
        elif frame.well_formed:
            target = frame.end
        else:
            return
        end_word, end_lane, count = target
        if count < 7:
            position = (end_word, end_lane)
            shift = 17 + 7 * count
        elif end_lane < 7:
            position = (end_word, end_lane + 1)
            shift = 10
        else:
            position = (end_word + 1, 0)
            shift = 10
        if position[0] != seq or frame.marked_by(seq) or position[1] in word.replaced:
            return
        block = out[position[1]]
        if count == 7 and classify(block)[0] not in ("idle", "control"):
            return
        out[position[1]] = set_control_code(block, shift, plan.bad_code)


# case files

def read_mem(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def run_case(cfg, stimulus, settle=200, drain=64, tile=None):
    """Apply cfg lines, wait, drive stimulus lines; return (tile, words, counters)."""
    tile = tile or Tile()
    for value in cfg:
        tile.apply_cfg(value)
    for _ in range(settle):
        tile.step(0)
    outputs = []
    pending = deque(stimulus)
    cycles = 0
    while pending or tile.line:
        value = pending[0] if pending else 0
        valid = (value >> WORD_BITS) & 1
        if pending and (tile.ready or not valid):
            pending.popleft()
        out_valid, out_word = tile.step(valid, value & ((1 << WORD_BITS) - 1))
        if out_valid:
            outputs.append(out_word)
        cycles += 1
        if cycles > 10 * (len(stimulus) + 1000):
            raise RuntimeError("stimulus not accepted")
    for _ in range(drain):
        tile.step(0)
    return tile, outputs, tile.counters()


def _check(directory, names):
    failures = 0
    for name in names:
        base = "%s/%s_" % (directory, name)
        _, words, counters = run_case(read_mem(base + "cfg.mem"), read_mem(base + "in.mem"))
        expected_words = read_mem(base + "out.mem")
        expected_counters = read_mem(base + "cnt.mem")
        problems = []
        if len(words) != len(expected_words):
            problems.append("%d words, expected %d" % (len(words), len(expected_words)))
        for index, (got, want) in enumerate(zip(words, expected_words)):
            if got != want:
                problems.append("word %d differs" % index)
                break
        for name_index, (got, want) in enumerate(zip(counters, expected_counters)):
            if got != want:
                problems.append("%s %d, expected %d" % (FILE_COUNTER_NAMES[name_index], got,
                                                         want))
        if len(counters) != len(expected_counters):
            problems.append("counter file has %d lines" % len(expected_counters))
        print("%-17s %s" % (name, "; ".join(problems) if problems else "ok"))
        failures += bool(problems)
    print("%d passed, %d failed" % (len(names) - failures, failures))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Monreale-FEI tile reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run one case and write its expected results")
    run.add_argument("cfg")
    run.add_argument("stimulus")
    run.add_argument("--out", help="expected output words (default: standard output)")
    run.add_argument("--cnt", help="expected counters")
    check = commands.add_parser("check", help="compare committed cases with the model")
    check.add_argument("directory")
    check.add_argument("names", nargs="*")
    args = parser.parse_args(argv)

    if args.command == "run":
        _, words, counters = run_case(read_mem(args.cfg), read_mem(args.stimulus))
        text = "".join("%0132x\n" % word for word in words)
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        if args.cnt:
            with open(args.cnt, "w") as handle:
                handle.write("".join("%016x\n" % value for value in counters))
        return 0

    names = args.names
    if not names:
        with open(args.directory + "/index.txt") as handle:
            names = [line.strip() for line in handle if line.strip()]
    if not names:
        print("no cases")
        return 1
    return 1 if _check(args.directory, names) else 0


if __name__ == "__main__":
    sys.exit(main())
