from ddq_model import INTERLINK, RING_A, RING_B, Frame, insert_tag, run, strip_tag

DESTINATION = bytes.fromhex("011b19000000")
SOURCE = bytes.fromhex("00a0c5123456")


def hsr_frame(number, payload=46, source=SOURCE):
    body = bytes((0x08, 0x00)) + bytes(range(payload))
    length = 18 + len(body) - 2
    lsdu = length - 14
    tag = bytes((0x89, 0x2F, (lsdu >> 8) & 0x0F, lsdu & 0xFF, number >> 8, number & 0xFF))
    return DESTINATION + source + tag + body


def prp_frame(number, payload, lan=0xA):
    body = DESTINATION + SOURCE + bytes((0x08, 0x00)) + bytes(range(payload))
    size = len(body) + 6 - 14
    trailer = bytes((number >> 8, number & 0xFF, (lan << 4) | (size >> 8), size & 0xFF, 0x88, 0xFB))
    return body + trailer


def test_duplicate_pair():
    frame = hsr_frame(7)
    sent, counters = run({RING_A: [Frame(frame, time=0)], RING_B: [Frame(frame, time=40)]})
    assert sent[RING_B] == [(frame, False)]
    assert sent[RING_A] == [(frame, False)]
    assert sent[INTERLINK] == [(strip_tag(frame), False)]
    assert counters["DISCARD_I"] == 1


def test_returning_frame():
    frame = hsr_frame(3)
    later = 2000
    sent, counters = run({RING_A: [Frame(frame, time=0), Frame(frame, time=later)]})
    assert sent[RING_B] == [(frame, False)]
    assert sent[INTERLINK] == [(strip_tag(frame), False)]
    assert counters["DISCARD_A"] == 1


def test_bad_first_copy():
    frame = hsr_frame(9)
    sent, counters = run({RING_A: [Frame(frame, bad=True, time=0)], RING_B: [Frame(frame, time=64)]})
    assert sent[RING_B] == [(frame, True)]
    assert sent[INTERLINK] == [(strip_tag(frame), False)]
    assert counters["RX_BAD_A"] == 1
    assert counters["DISCARD_I"] == 0


def test_prp_odd_length():
    frame = prp_frame(0x1234, 47)
    assert len(frame) % 2 == 1
    sent, counters = run({RING_A: [Frame(frame, time=0)], RING_B: [Frame(frame, time=100)]})
    assert sent[RING_B] == [(frame, False)]
    assert sent[INTERLINK] == [(frame, False)]
    assert counters["DISCARD_I"] == 0
    assert counters["TX_FRAMES_I"] == 1


def test_interlink_tag_insertion():
    frame = DESTINATION + SOURCE + bytes((0x08, 0x00)) + bytes(range(47))
    sent, counters = run({INTERLINK: [Frame(frame, time=0)]})
    tagged = insert_tag(frame, 0)
    assert tagged[12:18] == bytes((0x89, 0x2F, 0x00, len(frame) + 6 - 14, 0x00, 0x00))
    assert sent[RING_A] == [(tagged, False)]
    assert sent[RING_B] == [(tagged, False)]
    assert sent[INTERLINK] == []
    returned = sent[RING_A][0][0]
    sent, counters = run({INTERLINK: [Frame(frame, time=0)], RING_B: [Frame(returned, time=5000)]})
    assert sent[INTERLINK] == []
    assert counters["DISCARD_B"] == 1
