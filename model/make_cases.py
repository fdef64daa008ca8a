import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fei_model as model  # noqa: E402

SEED = 66
CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SETTLE = 200
MAX_CYCLES = 2000
MAX_BYTES = 300 * 1024

# an entry must stay current this long before its last selection
FETCH_CYCLES = 64

VALID = 1 << model.WORD_BITS
IDLE = model.IDLE_BLOCK
IDLE_WORD = [IDLE] * model.WORD_BLOCKS
FLIP_MASK = 0x80402010
CUT_MASK = 0x3C3C3C3C
TYPE_CODE = 0x2D
CONTROL_CODE = 0x1E

TILE = 0x01
SCHED = 0x02


def error_block(header=0b00, kind=0x00):
    return model.set_block_byte(header, 0, kind) | 0x5A5A << 18


def control_block():
    return model.control_block((0, 0x2D, 0, 0, 0x1E, 0, 0, 0))


def park(rule):
    return model.make_entry(interval=0xFFFF, rule=rule, repeat=1, last=True)


class FrameHandle:
    def __init__(self, seq, select):
        self.start_seq = seq
        self.select = select
        self.index = None
        self.line = None


class Stream:
    """Blocks laid out into the cycles of one port, with frames and pauses."""

    def __init__(self, name):
        self.rng = random.Random("%d-%s" % (SEED, name))
        self.lines = []
        self.blocks = []
        self.valid_words = 0
        self.shadow = model.Tile()
        self.seen = 0
        self.offers = 0
        self.handles = []
        self.entries = {}
        self.last_line = {}

    @property
    def lane(self):
        return len(self.blocks)

    def put(self, block):
        self.blocks.append(block)
        if len(self.blocks) == model.WORD_BLOCKS:
            self._flush()

    def _flush(self):
        word = model.join_word(self.blocks)
        self.blocks = []
        self.lines.append(VALID | word)
        self.shadow.step(1, word)
        self._watch()
        self.valid_words += 1

    def _watch(self):
        for event in self.shadow.log[self.seen:]:
            if event[2] != "offer":
                continue
            for handle in self.handles:
                if handle.start_seq == event[3].start_word and handle.index is None:
                    handle.index = self.offers
                    handle.line = len(self.lines) - 1
            self.offers += 1
        self.seen = len(self.shadow.log)

    def pad(self):
        while self.lane:
            self.put(IDLE)

    def align(self, lane):
        while self.lane != lane:
            self.put(IDLE)

    def idle_words(self, count):
        self.pad()
        for _ in range(count * model.WORD_BLOCKS):
            self.put(IDLE)

    def pause(self, cycles):
        assert self.lane == 0, "pause inside a word"
        for _ in range(cycles):
            self.lines.append(0)
            self.shadow.step(0)
        self._watch()

    def wait_until(self, line):
        if len(self.lines) >= line:
            return
        self.pad()
        if len(self.lines) < line:
            self.pause(line - len(self.lines))

    def payload(self, length):
        return bytes(self.rng.randrange(256) for _ in range(length))

    def frame(self, length, start=None, end=None, good=True, select=(), gaps=None,
              inner=None, blocks=None):
        """Lay out one frame of length bytes.

        start or end fix the lane of the start or terminate block, select lists
        (slot, rule, offset) picks, gaps maps a data block index to invalid
        cycles before it, inner maps a data block index to extra blocks put
        before it, and blocks keeps only that many data blocks and no terminate.
        """
        gaps = gaps or {}
        inner = inner or {}
        if end is not None:
            start = (end - 1 - length // 8) % 8
        self._schedule(select)
        if start is not None:
            self.align(start)
        handle = FrameHandle(self.valid_words, list(select))
        self.handles.append(handle)
        self._select(handle)

        content = self.payload(length - 4)
        content += model.fcs(content, 0 if good else 0x00000100)
        data = [content[i:i + 8] for i in range(0, length - length % 8, 8)]
        self.put(model.start_block())
        for index, chunk in enumerate(data):
            if blocks is not None and index == blocks:
                return handle
            self._inside(index, gaps, inner)
            self.put(model.data_block(chunk))
        self._inside(len(data), gaps, inner)
        self.put(model.terminate_block(content[len(data) * 8:]))
        return handle

    def _inside(self, index, gaps, inner):
        for block in inner.get(index, ()):
            self.put(block)
        if index in gaps:
            self.pause(gaps[index])

    # automatic schedule lists

    def _schedule(self, select):
        """Delay a frame whose pick needs a new entry until the slot can fetch it."""
        need = 0
        for slot, rule, offset in select:
            entries = self.entries.get(slot)
            if entries and not self._continues(entries[-1], rule, offset):
                need = max(need, self.last_line[slot] + FETCH_CYCLES)
        if need:
            self.wait_until(need)

    def _continues(self, entry, rule, offset):
        return (entry["rule"], entry["offset"]) == (rule, offset) and \
            self.offers - entry["last_index"] == entry["interval"]

    def _select(self, handle):
        index = self.offers
        line = len(self.lines)
        for slot, rule, offset in handle.select:
            assert slot < model.RULES and rule < model.RULES
            entries = self.entries.setdefault(slot, [])
            if entries and self._continues(entries[-1], rule, offset):
                entries[-1]["repeat"] += 1
            else:
                previous = entries[-1]["last_index"] if entries else -1
                entries.append({"rule": rule, "offset": offset, "repeat": 1,
                                "interval": index - previous})
            entries[-1]["last_index"] = index
            self.last_line[slot] = line

    def lists(self, park_rule):
        result = {}
        for slot in range(model.RULES):
            values = [model.make_entry(interval=e["interval"], rule=e["rule"],
                                       offset=e["offset"], repeat=e["repeat"])
                      for e in self.entries.get(slot, [])]
            result[slot] = values + [park(park_rule)]
        return result


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.stream = Stream(name)
        self.rules = {}
        self.lists = {}
        self.list_regs = {}
        self.writes = []
        self.sched_en = True

    def rule(self, number, action, code=0, mask=0, armed=True):
        self.rules[number] = (int(armed) | action << 1 | code << 8, mask)

    def write(self, address, data):
        self.writes.append((TILE, address, data))

    def slot(self, number, start, entries, length=0, at=None):
        assert number < model.RULES
        self.lists[number] = (start if at is None else at, entries)
        self.list_regs[number] = start | length << 8

    def auto_lists(self, park_rule=0):
        for slot, entries in self.stream.lists(park_rule).items():
            self.slot(slot, 32 * slot, entries)

    def cfg(self):
        writes = []
        for slot in sorted(self.lists):
            first, entries = self.lists[slot]
            for index, value in enumerate(entries):
                address = 2 * ((first + index) & 0xFF)
                writes.append((SCHED, address, value & 0xFFFFFFFF))
                writes.append((SCHED, address + 1, value >> 32))
        for slot in sorted(self.list_regs):
            writes.append((TILE, 0x20 + 2 * slot, self.list_regs[slot]))
        for number in sorted(self.rules):
            config, mask = self.rules[number]
            writes.append((TILE, 0x11 + 2 * number, mask))
            writes.append((TILE, 0x10 + 2 * number, config))
        writes += self.writes
        writes.append((TILE, 0x0000, 0x3 if self.sched_en else 0x1))
        return [target << 56 | address << 32 | data for target, address, data in writes]


# checks on a finished case

def check_schedule(case, tile):
    """Keep every pick clear of the hardware's fetch latency."""
    first = SETTLE + 1
    events = [e for e in tile.log if e[0] >= first]
    offers = [e[0] for e in events if e[2] == "offer"]
    for slot in range(model.RULES):
        mine = [e for e in events if e[1] == slot]
        for position, event in enumerate(mine):
            cycle, _, kind, _ = event
            if kind == "skip":
                late = [c for c in offers if cycle < c <= cycle + FETCH_CYCLES]
                assert not late, "%s: slot %d offered a frame right after a skip" % (
                    case.name, slot)
            if kind != "current":
                continue
            done = [e[0] for e in mine[position + 1:] if e[2] == "done"]
            if done:
                assert done[0] - cycle >= FETCH_CYCLES, \
                    "%s: slot %d entry done %d cycles after it became current" % (
                        case.name, slot, done[0] - cycle)
    for handle in case.stream.handles:
        picked = sorted(e[1] for e in events if e[2] == "select"
                        and e[0] == first + handle.line) if handle.line is not None else []
        wanted = sorted(slot for slot, _, _ in handle.select)
        if wanted:
            assert picked == wanted, "%s: frame at line %s picked by %s, wanted %s" % (
                case.name, handle.line, picked, wanted)


def finish(case):
    stream = case.stream
    stream.pad()
    stream.pause(4)
    cfg = case.cfg()
    tile, words, counters = model.run_case(cfg, stream.lines, settle=SETTLE)
    assert not tile.unwritten_fetches, "%s: fetch of unwritten entries %s" % (
        case.name, tile.unwritten_fetches)
    assert counters[model.FILE_COUNTER_NAMES.index("underrun")] == 0
    assert len(words) == sum(1 for line in stream.lines if line & VALID)
    assert len(stream.lines) <= MAX_CYCLES, "%s: too long" % case.name
    check_schedule(case, tile)

    base = CASE_DIR / case.name
    files = {
        "_cfg.mem": "".join("%016x\n" % value for value in cfg),
        "_in.mem": "".join("%0136x\n" % value for value in stream.lines),
        "_out.mem": "".join("%0132x\n" % value for value in words),
        "_cnt.mem": "".join("%016x\n" % value for value in counters),
    }
    size = 0
    for suffix, text in files.items():
        path = pathlib.Path(str(base) + suffix)
        path.write_text(text)
        size += len(text)
    named = dict(zip(model.FILE_COUNTER_NAMES, counters))
    shown = " ".join("%s=%d" % (k, v) for k, v in named.items() if v)
    print("%-16s %5d cycles %4d words %7d bytes  %s" % (
        case.name, len(stream.lines), len(words), size, shown))
    return size, named


# cases

def case_actions():
    case = Case("actions", "fcs flips and bad block types alone on frames of several shapes")
    case.rule(0, model.ACTION_FLIP, mask=FLIP_MASK)
    case.rule(1, model.ACTION_BAD_TYPE, code=TYPE_CODE)
    case.slot(0, 0, [
        model.make_entry(interval=1, rule=0),
        model.make_entry(interval=2, rule=0, repeat=4),
        park(0),
    ])
    case.slot(1, 16, [
        model.make_entry(interval=2, rule=1, offset=5),
        model.make_entry(interval=2, rule=1, offset=64, repeat=4),
        park(1),
    ])

    s = case.stream
    rest = 14

    def gap():
        s.pad()
        s.pause(rest)

    s.frame(70)                    # fcs in a T6
    s.frame(80)                    # bad type at byte 5
    gap()
    s.frame(66, end=3)             # fcs over a data block and a T2
    s.frame(68)                    # bad type on a T4
    gap()
    s.frame(72, end=5)             # fcs in the data block before a T0
    s.frame(100)                   # bad type on a data block
    gap()
    s.frame(67, end=0)             # fcs split over two words
    s.frame(65)                    # bad type on a T1
    gap()
    s.frame(81, good=False)        # flip on a frame with a bad fcs
    s.frame(64)                    # byte 64 absent, no bad type
    gap()
    return case


def case_actions_code():
    case = Case("actions_code", "bad control codes and action 5 alone")
    case.rule(0, model.ACTION_BAD_CODE, code=CONTROL_CODE)
    case.rule(1, 5, code=0x99, mask=0xFFFFFFFF)
    for slot in range(2):
        case.slot(slot, 16 * slot, [
            model.make_entry(interval=slot + 1, rule=slot),
            model.make_entry(interval=2, rule=slot, repeat=4),
            park(slot),
        ])

    s = case.stream
    rest = 14

    def gap():
        s.pad()
        s.pause(rest)

    s.frame(64)                    # bad code in a T0
    s.frame(75)                    # action 5
    gap()
    s.frame(70)                    # bad code in a T6
    s.frame(64)
    gap()
    s.frame(71, end=7)             # bad code in the next word's idle
    s.put(IDLE)
    s.frame(90)
    gap()
    s.frame(79, end=2)             # bad code in the control block after a T7
    s.put(control_block())
    s.frame(64)
    gap()
    s.frame(87, end=4)             # T7 followed by a start, no bad code
    s.frame(64)
    gap()
    return case


def case_truncate():
    case = Case("truncate", "truncation at every offset mod 8")
    case.rule(0, model.ACTION_CUT_GOOD)
    case.rule(1, model.ACTION_CUT_BAD, mask=CUT_MASK)
    s = case.stream
    cuts = [
        # slot and rule, offset, length, start lane
        (1, 8, 90, 6),       # byte 7 last in its word, fcs and T4 in the next one
        (0, 0, 70, 7),       # whole fcs and T4 in the next word
        (1, 17, 158, 4),     # cut in its start word, fill over the next two words
        (0, 0, 64, 3),       # cut in the start word
        (1, 17, 80, 4),
        (0, 18, 64, 0),
        (1, 35, 85, 0),
        (0, 18, 92, 5),
        (1, 35, 64, 6),
        (0, 44, 128, 1),     # fcs fills the word, T0 in the next one
        (1, 53, 91, 0),      # fcs split 3 and 1, T1 in the next word
        (0, 44, 96, 2),
        (1, 53, 88, 0),      # fcs split 3 and 1, T1 in the next word
        (0, 62, 72, 7),      # fcs split 2 and 2, T2 in the next word
        (1, 71, 76, 4),      # new T3 takes the place of the received T4
        (0, 62, 70, 3),      # new T2 takes the place of the received T6
        (1, 71, 110, 6),     # fcs split 1 and 3, T3 in the next word
    ]
    for slot, offset, length, start in cuts:
        s.frame(length, start=start, select=[(slot, slot, offset)])
    case.auto_lists()
    return case


def case_combine_cut():
    case = Case("combine_cut", "two truncations on one frame")
    case.rule(0, model.ACTION_CUT_GOOD)
    case.rule(1, model.ACTION_CUT_BAD, mask=CUT_MASK)
    s = case.stream
    s.frame(90, select=[(0, 0, 40), (1, 1, 30)])
    s.frame(90, start=3, select=[(0, 0, 40), (1, 1, 30)], gaps={4: 6})
    s.frame(80, select=[(0, 1, 24), (1, 0, 24)])
    s.frame(80, select=[(0, 0, 24), (1, 1, 24)])
    case.auto_lists()
    return case


def case_combine_cut_flip():
    case = Case("combine_cut_flip", "fcs flips with truncations")
    case.rule(0, model.ACTION_CUT_BAD, mask=CUT_MASK)
    case.rule(1, model.ACTION_FLIP, mask=FLIP_MASK)
    s = case.stream
    s.frame(90, select=[(0, 0, 30), (1, 1, 0)])
    s.frame(90, start=3, select=[(0, 0, 30), (1, 1, 0)], gaps={4: 6})
    s.frame(90, start=3, select=[(0, 0, 30), (1, 1, 0)], gaps={4: 5})
    case.auto_lists()
    return case


def case_combine_cut_type():
    case = Case("combine_cut_type", "bad block types with truncations")
    case.rule(0, model.ACTION_CUT_BAD, mask=CUT_MASK)
    case.rule(1, model.ACTION_BAD_TYPE, code=TYPE_CODE)
    s = case.stream
    s.frame(80, select=[(0, 0, 26), (1, 1, 25)])
    s.frame(80, select=[(0, 0, 26), (1, 1, 26)])
    s.frame(90, start=6, select=[(0, 0, 70), (1, 1, 71)], inner={9: [error_block(0b11)]})
    s.frame(72, select=[(0, 0, 70), (1, 1, 71)])
    case.auto_lists()
    return case


def case_combine_mark():
    case = Case("combine_mark", "two bad block types on one frame")
    case.rule(0, model.ACTION_BAD_TYPE, code=TYPE_CODE)
    case.rule(1, model.ACTION_BAD_TYPE, code=0x33)
    s = case.stream
    s.frame(68, select=[(0, 1, 66), (1, 0, 64)])
    s.frame(80, select=[(0, 1, 66), (1, 0, 64)])
    s.frame(68, select=[(0, 1, 66), (1, 0, 40)])
    s.frame(72, select=[(0, 0, 2), (1, 1, 7)])
    case.auto_lists()
    return case


def case_combine_flip():
    case = Case("combine_flip", "fcs flips and bad block types on one frame")
    case.rule(0, model.ACTION_FLIP, mask=FLIP_MASK)
    case.rule(1, model.ACTION_BAD_TYPE, code=TYPE_CODE)
    s = case.stream
    pick = [(0, 0, 0), (1, 1, 64)]
    s.frame(68, select=pick)
    s.frame(72, select=pick)
    s.frame(67, end=0, select=pick)
    s.frame(80, select=pick)
    case.auto_lists()
    return case


def case_two_cuts():
    case = Case("two_cuts", "two truncations in one word")
    case.rule(0, model.ACTION_CUT_GOOD)
    case.rule(1, model.ACTION_CUT_BAD, mask=CUT_MASK)
    s = case.stream
    s.frame(64, end=3, select=[(0, 0, 50)])
    s.put(IDLE)
    s.frame(90, select=[(1, 1, 12)])
    s.pad()
    s.frame(72, end=2, select=[(0, 0, 60)])
    s.frame(72, select=[(1, 1, 0)])
    s.pad()
    s.frame(72, end=6, select=[(0, 1, 61)])
    s.frame(64, select=[(1, 0, 3)])
    case.auto_lists()
    return case


def case_terminate():
    case = Case("terminate", "terminates at all 64 word positions")
    case.rule(0, model.ACTION_FLIP, mask=FLIP_MASK)
    case.rule(1, 6, code=0x5A, mask=0xFFFFFFFF)
    case.slot(0, 0, [model.make_entry(interval=2, rule=0, repeat=32), park(0)])
    case.slot(1, 8, [model.make_entry(interval=3, rule=1, offset=60, repeat=21), park(1)])
    s = case.stream
    bad = {5, 22, 41, 63}
    count = 0
    for parity in range(2):
        for k in range(32):
            lane = parity + 2 * (k % 4)
            s.frame(64 + k // 4, end=lane, good=count not in bad)
            count += 1
    return case


def case_fcs_split():
    case = Case("fcs_split", "fcs bytes in the word before the terminate")
    case.rule(0, model.ACTION_FLIP, mask=FLIP_MASK)
    case.rule(1, model.ACTION_FLIP, mask=0x0000FF01)
    case.slot(0, 0, [model.make_entry(interval=1, rule=0, repeat=13), park(0)])
    case.slot(1, 8, [model.make_entry(interval=2, rule=1, repeat=6), park(1)])
    s = case.stream
    for pause in (0, 5, 6):
        for tail in range(4):
            s.frame(64 + tail, start=7, gaps={8: pause} if pause else None)
    s.frame(68, start=7, gaps={8: 6})
    return case


def case_broken():
    case = Case("broken", "input that breaks the block and frame rules")
    case.rule(0, model.ACTION_BAD_TYPE, code=TYPE_CODE)
    case.rule(1, model.ACTION_FLIP, mask=FLIP_MASK)
    case.slot(0, 0, [model.make_entry(interval=0, rule=0, offset=2, repeat=0xFFFF), park(0)])
    case.slot(1, 4, [model.make_entry(interval=1, rule=1, repeat=1000), park(1)])
    s = case.stream
    garbage = s.payload(8)

    # blocks before the first start
    s.put(model.data_block(garbage))
    s.put(model.terminate_block(garbage[:3]))
    s.put(error_block(0b00))
    s.put(model.ordered_set_block())
    s.put(control_block())
    s.put(error_block(0b11))
    s.put(IDLE)
    s.frame(64)

    # outside a frame
    s.put(model.data_block(garbage))
    s.put(model.terminate_block(garbage[:5]))
    s.frame(12, start=4)
    s.pad()
    s.put(model.ordered_set_block())
    s.put(control_block())
    s.put(error_block(0b01, 0x2D))
    s.put(error_block(0b11))
    s.frame(40, start=6)
    s.pad()
    for _ in range(4):
        s.put(model.start_block())
        s.put(model.terminate_block(b""))
    s.frame(63, start=1)

    # block errors inside frames
    s.frame(80, inner={5: [error_block(0b00)]})
    s.frame(72, start=2, inner={0: [error_block(0b01, 0x2D)]})
    s.frame(100, start=0, inner={3: [IDLE], 4: [model.ordered_set_block()]})
    s.frame(70, blocks=4)
    s.frame(64)
    s.frame(66, good=False)
    s.pad()

    # pauses inside and between frames
    s.frame(90, start=3, gaps={4: 5})
    s.pad()
    s.pause(8)
    s.frame(90, start=3, gaps={4: 6})
    s.frame(70, start=5, gaps={2: 12})
    s.pad()
    return case


def case_late_error():
    case = Case("late_error", "truncated frames that go bad later, and cuts not made")
    case.rule(0, model.ACTION_CUT_GOOD)
    case.rule(1, model.ACTION_BAD_CODE, code=CONTROL_CODE)
    s = case.stream
    s.frame(90, start=7, select=[(0, 0, 61), (1, 1, 0)], gaps={8: 5})
    s.frame(90, start=7, select=[(0, 0, 61), (1, 1, 0)], gaps={8: 6})
    s.frame(64, select=[(0, 0, 61), (1, 1, 0)])
    s.frame(200, start=0, select=[(0, 0, 35), (1, 1, 0)], inner={20: [error_block(0b00)]})
    s.frame(90, start=4, select=[(0, 0, 35), (1, 1, 0)], inner={4: [error_block(0b11)]})
    s.frame(120, start=2, select=[(0, 0, 35), (1, 1, 0)], blocks=14)
    s.frame(64)
    case.auto_lists()
    return case


def case_schedule():
    case = Case("schedule", "list walks, wraps and skipped entries")
    case.rule(0, model.ACTION_BAD_TYPE, code=TYPE_CODE)
    case.rule(1, model.ACTION_FLIP, mask=FLIP_MASK, armed=False)

    # rule 2 and its counter are absent, so these writes change nothing
    case.rule(2, model.ACTION_FLIP, mask=0xFFFFFFFF)
    case.write(0x004A, 0x1234)
    case.write(0x004B, 0x5678)

    def pick(offset, **fields):
        return model.make_entry(rule=0, offset=offset, **fields)

    def skip(rule):
        return model.make_entry(interval=1, rule=rule)

    case.slot(0, 0xFF, [pick(43, interval=2), pick(51, interval=2, repeat=0), pick(59)], length=2)
    case.slot(1, 0x10, [skip(1), pick(3, interval=2), skip(2), pick(11, interval=4, last=True),
                        pick(19)])

    # the skip after the first pick of slot 1 needs a whole fetch before the next frame
    s = case.stream
    for line in (0, 33, 98, 131, 164, 197):
        s.wait_until(line)
        s.frame(76)
    return case


def case_quiet_open():
    case = Case("quiet_open", "words of idles inside frames, with flips and bad codes armed")
    case.rule(0, model.ACTION_FLIP, mask=FLIP_MASK)
    case.rule(1, model.ACTION_BAD_CODE, code=CONTROL_CODE)
    s = case.stream
    pick = [(0, 0, 0), (1, 1, 0)]

    # each frame starts in lane 7, so the word of idles lies wholly inside it
    # and is its first block error
    s.frame(200, start=7, select=pick, inner={0: IDLE_WORD})
    s.idle_words(2)
    s.frame(150, start=7, good=False, select=pick, inner={8: IDLE_WORD})
    s.idle_words(1)
    s.frame(130, start=7, select=pick, inner={8: IDLE_WORD}, gaps={8: 3})
    s.idle_words(2)
    s.frame(120, start=7, select=pick, inner={0: IDLE_WORD + IDLE_WORD})
    s.idle_words(1)
    s.frame(71, end=7, select=pick, inner={1: IDLE_WORD})
    s.idle_words(2)

    # well formed frames between idle words still take both changes
    s.frame(79, end=7, select=pick)
    s.idle_words(2)
    s.frame(96, start=3, select=pick)
    s.idle_words(1)
    case.auto_lists()
    return case


def case_quiet_code():
    case = Case("quiet_code", "bad control codes due in lane 0 of a word of idles")
    case.rule(0, model.ACTION_BAD_CODE, code=CONTROL_CODE)
    case.rule(1, model.ACTION_CUT_GOOD)
    s = case.stream
    code = [(0, 0, 0)]

    # terminates T7 in lane 7, each followed by a word of idles
    s.frame(71, end=7, select=code)
    s.idle_words(3)
    s.frame(79, end=7, select=code)
    s.pause(6)
    s.idle_words(2)
    s.frame(87, end=7, good=False, select=code)
    s.idle_words(1)
    s.frame(95, end=7, select=code, inner={4: IDLE_WORD})
    s.idle_words(2)
    s.frame(103, end=7)
    s.idle_words(1)
    s.frame(64, start=3, select=code)
    s.idle_words(1)

    # truncations before and after a word of idles inside the frame
    s.frame(200, start=7, select=[(1, 1, 20)], inner={0: IDLE_WORD})
    s.idle_words(1)
    s.frame(200, start=7, select=[(1, 1, 20)], inner={8: IDLE_WORD})
    s.idle_words(1)
    case.auto_lists()
    return case


CASES = (case_actions, case_actions_code, case_truncate, case_combine_cut,
         case_combine_cut_flip, case_combine_cut_type, case_combine_mark, case_combine_flip,
         case_two_cuts, case_terminate, case_fcs_split, case_broken, case_late_error,
         case_schedule, case_quiet_open, case_quiet_code)


def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for old in CASE_DIR.glob("*.mem"):
        old.unlink()
    total = 0
    names = []
    for build in CASES:
        case = build()
        size, _ = finish(case)
        total += size
        names.append(case.name)
    (CASE_DIR / "index.txt").write_text("".join(name + "\n" for name in names))
    print("%d cases, %d bytes" % (len(names), total))
    assert total <= MAX_BYTES, "cases too large"
    return 0


if __name__ == "__main__":
    sys.exit(main())
