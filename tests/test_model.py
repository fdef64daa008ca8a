import pathlib
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import fei_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def frame_blocks(length, seed=1, good=True):
    payload = bytes((seed * 37 + 11 * i) & 0xFF for i in range(length - 4))
    frame = payload + model.fcs(payload, 0 if good else 1)
    full = length - length % 8
    blocks = [model.start_block()]
    blocks += [model.data_block(frame[i:i + 8]) for i in range(0, full, 8)]
    blocks.append(model.terminate_block(frame[full:]))
    return frame, blocks


def words_of(blocks):
    blocks = list(blocks)
    while len(blocks) % 8:
        blocks.append(model.IDLE_BLOCK)
    return [model.join_word(blocks[i:i + 8]) for i in range(0, len(blocks), 8)]


def run(tile, words, gaps=None):
    """Drive words with gaps[i] invalid cycles before word i; return output words."""
    gaps = gaps or {}
    outputs = []
    for index, word in enumerate(words):
        for _ in range(gaps.get(index, 0)):
            outputs.append(tile.step(0))
        outputs.append(tile.step(1, word))
    for _ in range(model.LATENCY + 8):
        outputs.append(tile.step(0))
    return [word for valid, word in outputs if valid]


def out_blocks(words):
    return [block for word in words for block in model.split_word(word)]


def scheduled_tile(action, code=0, mask=0, offset=0):
    tile = model.Tile()
    tile.write_sched(0, model.make_entry(interval=1, rule=0, offset=offset, repeat=100))
    tile.write_sched(1, model.make_entry(interval=0xFFFF, rule=0, last=True))
    for slot in range(model.RULES):
        tile.write_reg(0x20 + 2 * slot, 1 if slot else 0)
    tile.write_reg(0x11, mask)
    tile.write_reg(0x10, 1 | action << 1 | code << 8)
    tile.write_reg(0x00, 0x3)
    return tile


def test_crc_known_vectors():
    assert ~model.crc_state(b"123456789") & 0xFFFFFFFF == 0xCBF43926
    payload = bytes(range(60))
    frame = model.with_fcs(payload)
    assert frame[-4:] == zlib.crc32(payload).to_bytes(4, "little")
    assert model.crc_state(frame) == model.RESIDUE
    assert not model.is_good_frame(frame[:-1] + bytes([frame[-1] ^ 1]))


def test_pass_through_latency_and_counts():
    tile = model.Tile()
    _, blocks = frame_blocks(64)
    words = words_of(blocks + [model.IDLE_BLOCK])
    results = [tile.step(1, word) for word in words]
    results += [tile.step(0) for _ in range(model.LATENCY + 2)]
    sent = [index for index, (valid, _) in enumerate(results) if valid]
    assert sent == [index + model.LATENCY for index in range(len(words))]
    assert [word for valid, word in results if valid] == words
    assert results[-1] == (0, words[-1])
    assert tile.counters() == [1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]


def test_fcs_flip():
    tile = scheduled_tile(model.ACTION_FLIP, mask=0x80402010)
    frame, blocks = frame_blocks(70)
    out = out_blocks(run(tile, words_of(blocks)))
    terminate = out[9]
    assert [model.block_byte(terminate, 3 + i) for i in range(4)] == [
        frame[66] ^ 0x10, frame[67] ^ 0x20, frame[68] ^ 0x40, frame[69] ^ 0x80]
    assert tile.counters()[model.COUNTER_NAMES.index("inj0")] == 1


def test_bad_block_type():
    tile = scheduled_tile(model.ACTION_BAD_TYPE, code=0x2D, offset=12)
    _, blocks = frame_blocks(64)
    out = out_blocks(run(tile, words_of(blocks)))
    assert out[2] & 0b11 == model.CONTROL_HEADER
    assert model.block_byte(out[2], 0) == 0x2D
    assert out[1] == blocks[1] and out[3] == blocks[3]


def test_bad_control_code():
    tile = scheduled_tile(model.ACTION_BAD_CODE, code=0x1E)
    _, blocks = frame_blocks(67)
    out = out_blocks(run(tile, words_of(blocks)))
    assert (out[9] >> (17 + 7 * 3)) & 0x7F == 0x1E

    tile = scheduled_tile(model.ACTION_BAD_CODE, code=0x1E)
    _, blocks = frame_blocks(71)
    out = out_blocks(run(tile, words_of(blocks)))
    assert model.classify(out[10]) == ("control", 0)
    assert (out[10] >> 10) & 0x7F == 0x1E


def test_truncate_good_and_bad():
    for action, mask in ((model.ACTION_CUT_GOOD, 0), (model.ACTION_CUT_BAD, 0x3C3C3C3C)):
        tile = scheduled_tile(action, mask=mask, offset=21)
        frame, blocks = frame_blocks(90)
        out = out_blocks(run(tile, words_of(blocks)))
        kept = frame[:21] + model.fcs(frame[:21], mask)
        assert out[3] == model.data_block(kept[16:24])
        assert out[4] == model.terminate_block(kept[24:25])
        assert set(out[5:13]) == {model.IDLE_BLOCK}
        assert model.is_good_frame(kept) == (mask == 0)


def test_lookahead_window():
    for pause, flipped in ((5, True), (6, False)):
        tile = scheduled_tile(model.ACTION_FLIP, mask=0xFFFFFFFF)
        frame, blocks = frame_blocks(65)
        words = words_of([model.IDLE_BLOCK] * 7 + blocks)
        out = out_blocks(run(tile, words, gaps={2: pause}))
        assert (model.block_byte(out[15], 7) == frame[63] ^ 0xFF) == flipped
        assert model.block_byte(out[16], 1) == frame[64] ^ 0xFF
        assert tile.counters()[model.COUNTER_NAMES.index("gap")] == 1


def test_broken_input_counts():
    tile = model.Tile()
    _, good = frame_blocks(64)
    _, runt = frame_blocks(20)
    _, bad = frame_blocks(72, good=False)
    stray = model.data_block(bytes(8))
    words = words_of([stray] + good + [stray] + runt + bad)
    run(tile, words, gaps={3: 7})
    counts = dict(zip(model.COUNTER_NAMES, tile.counters()))
    assert (counts["frames"], counts["runt"], counts["fcs_err"]) == (3, 1, 1)
    assert (counts["block_err"], counts["gap"]) == (1, 1)


def test_port_disable_and_enable():
    tile = model.Tile()
    _, first = frame_blocks(80)
    _, second = frame_blocks(64)
    words = words_of(first + second)
    tile.step(1, words[0])
    tile.write_reg(0x0000, 0)
    assert tile.ready and tile.read_reg(0x0001) & 0b10
    tile.step(1, words[1])
    assert not tile.ready
    assert tile.step(1, words[2]) == (0, 0)
    out = [word for valid, word in (tile.step(0) for _ in range(12)) if valid]
    drained = out_blocks(out[:2])
    assert drained[:12] == first and set(drained[12:]) == {model.IDLE_BLOCK}
    assert tile.read_reg(0x0001) == 0b100
    tile.write_reg(0x0000, 1)
    tile.step(0)
    assert tile.ready
    words = words_of(second[2:] + second)
    out = out_blocks(run(tile, words))
    assert set(out[:8]) == {model.IDLE_BLOCK} and out[8:18] == second


def test_counter_capture_and_write():
    tile = model.Tile()
    tile.write_reg(0x0041, 0x1234)
    tile.write_reg(0x0040, 0xFFFFFFFF)
    tile.write_reg(0x0044, 7)
    assert tile.read_reg(0x0040) == 0xFFFFFFFF
    assert tile.read_reg(0x0041) == 0x1234
    assert tile.read_reg(0x0044) == 7
    assert tile.read_reg(0x0001) == 1 and tile.read_reg(0x0100) == 0


def test_absent_rules_and_slots_are_unmapped():
    assert model.RULES == 2
    tile = model.Tile()
    for address in (0x14, 0x15, 0x16, 0x17, 0x24, 0x25, 0x26, 0x27, 0x4A, 0x4B):
        tile.write_reg(address, 0xFFFFFFFF)
        assert tile.read_reg(address) == 0, hex(address)
    assert tile.read_reg(0x12) == 0 and tile.read_reg(0x22) == 0
    tile.write_reg(0x12, 0xFFFFFFFF)
    tile.write_reg(0x49, 5)
    assert tile.read_reg(0x12) == 0xFF0F
    assert tile.counters()[7:] == [0, 5, 0, 0]


def test_absent_rule_entries_are_skipped():
    tile = model.Tile()
    tile.write_sched(0, model.make_entry(rule=model.RULES))
    tile.write_sched(1, model.make_entry(rule=7))
    tile.write_sched(2, model.make_entry(interval=1, rule=0, repeat=100))
    tile.write_sched(3, model.make_entry(interval=0xFFFF, rule=0, last=True))
    tile.write_reg(0x20, 0)
    for slot in range(1, model.RULES):
        tile.write_reg(0x20 + 2 * slot, 3)
    tile.write_reg(0x10 + 2 * model.RULES, 1)
    tile.write_reg(0x11, 0xFFFFFFFF)
    tile.write_reg(0x10, 1)
    tile.write_reg(0x00, 0x3)
    counts = dict(zip(model.FILE_COUNTER_NAMES, tile.counters()))
    assert counts["skipped"] == 2
    assert tile.read_reg(0x21) & 0x3FF == 0x300
    frame, blocks = frame_blocks(64)
    out = out_blocks(run(tile, words_of(blocks)))
    assert model.block_byte(out[8], 7) == frame[63] ^ 0xFF
    assert tile.counters()[7:] == [1, 0, 0, 0]


def test_committed_cases_match_model():
    names = (CASES / "index.txt").read_text().split()
    assert names
    for name in names:
        base = str(CASES / name)
        _, words, counters = model.run_case(model.read_mem(base + "_cfg.mem"),
                                            model.read_mem(base + "_in.mem"))
        assert words == model.read_mem(base + "_out.mem"), name
        assert counters == model.read_mem(base + "_cnt.mem"), name


def case_words(name):
    base = str(CASES / name)
    lines = model.read_mem(base + "_in.mem")
    words = [line & ((1 << model.WORD_BITS) - 1) for line in lines if line >> model.WORD_BITS & 1]
    return words, model.read_mem(base + "_out.mem")


def test_quiet_cases_keep_their_idle_words():
    # words of idles that are the first block error of an open frame
    words, _ = case_words("quiet_open")
    first_errors = 0
    state = None
    for word in words:
        kinds = [model.classify(block)[0] for block in model.split_word(word)]
        if state == "clean" and kinds == ["idle"] * model.WORD_BLOCKS:
            first_errors += 1
        for kind in kinds:
            if kind == "start":
                state = "clean"
            elif state and kind == "terminate":
                state = None
            elif state and kind != "data":
                state = "bad"
    assert first_errors >= 5

    # bad control codes that land in block 0 of a word of idles
    words, out = case_words("quiet_code")
    landed = [sent for word, sent in zip(words, out)
              if set(model.split_word(word)) == {model.IDLE_BLOCK} and sent != word]
    assert len(landed) >= 3
    for sent in landed:
        blocks = model.split_word(sent)
        assert blocks[0] == model.control_block((0x1E, 0, 0, 0, 0, 0, 0, 0))
        assert set(blocks[1:]) == {model.IDLE_BLOCK}
