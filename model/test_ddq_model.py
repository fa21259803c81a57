from ddq_model import (INTERLINK, RING_A, RING_B, Frame, Settings, alternative_index, insert_tag, run, strip_tag,
                       table_index)

DESTINATION = bytes.fromhex("011b19000000")
SOURCE = bytes.fromhex("00a0c5123456")


def hsr_frame(number, payload=46, source=SOURCE):
    body = bytes((0x08, 0x00)) + bytes(k & 0xFF for k in range(payload))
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


def test_limit_counts_earlier_copy():
    settings = Settings(desc_limit=(32, 32, 1))
    first = hsr_frame(20)
    second = hsr_frame(21, source=bytes.fromhex("00a0c5654321"))
    sent, counters = run({RING_A: [Frame(first, time=0)], RING_B: [Frame(second, time=12.8)]},
                         settings, blocked=(INTERLINK,))
    assert counters["DROP_LIMIT_I"] == 1
    assert counters["NO_BUFFER"] == 0


def test_no_buffer_counts_each_copy():
    settings = Settings(desc_limit=(63, 63, 63))
    frames = [Frame(hsr_frame(number), time=number * 1000.0) for number in range(32)]
    plain = DESTINATION + SOURCE + bytes((0x08, 0x00)) + bytes(range(46))
    sent, counters = run({RING_A: frames, INTERLINK: [Frame(plain, time=40000.0)]},
                         settings, blocked=(RING_A, RING_B, INTERLINK))
    assert counters["NO_BUFFER"] == 2
    assert counters["DROP_LIMIT_A"] == 0
    assert counters["DROP_LIMIT_B"] == 0


def address(value):
    return value.to_bytes(6, "big")


def plain_frame(source):
    return DESTINATION + source + bytes((0x08, 0x00)) + bytes(range(46))


def shared_sources():
    first = int.from_bytes(SOURCE, "big")
    second = first ^ 0x201
    third = second ^ (1 << 17) ^ (1 << 9) ^ (1 << 8) ^ 1
    return first, second, third


def test_candidate_indices():
    first, second, third = shared_sources()
    assert table_index(first) == table_index(second) == table_index(third)
    assert alternative_index(first) != alternative_index(second)
    assert alternative_index(second) == alternative_index(third)
    for source in shared_sources():
        assert alternative_index(source) ^ table_index(source) >= 0x100


def test_second_source_at_alternative_index():
    first, second, third = shared_sources()
    frames = [Frame(plain_frame(address(first)), time=0)]
    frames += [Frame(plain_frame(address(second)), time=1000.0 * (1 + k)) for k in range(3)]
    frames.append(Frame(plain_frame(address(third)), time=5000))
    sent, counters = run({INTERLINK: frames})
    for port in (RING_A, RING_B):
        assert len(sent[port]) == 4
        assert [data[6:12] for data, _ in sent[port]] == [address(first)] + [address(second)] * 3
    assert counters["COLLISION"] == 1
    returned = sent[RING_A][1][0]
    sent, counters = run({INTERLINK: frames, RING_B: [Frame(returned, time=20000)]})
    assert counters["DISCARD_B"] == 1


def test_late_copy_at_stated_skew():
    slot = 672.0
    numbers = range(100, 119)
    ring_a = [Frame(hsr_frame(n), bad=n == 100, time=(n - 100) * slot) for n in numbers]
    for behind, delivered in ((17, 1), (18, 0)):
        ring_b = [Frame(hsr_frame(100), time=behind * slot)]
        sent, counters = run({RING_A: ring_a, RING_B: ring_b})
        # the stripped copies look alike, so the eighteen good numbers of ring A plus the late copy are counted
        assert len(sent[INTERLINK]) == 18 + delivered, behind
        assert counters["DISCARD_I"] == 1 - delivered


def test_collision_commit_after_holders_age_out():
    first, second, third = shared_sources()
    settings = Settings(sweep_interval=1, max_age=1)
    holders = [Frame(plain_frame(address(first)), time=0), Frame(plain_frame(address(second)), time=700)]
    frame = hsr_frame(5, payload=1480, source=address(third))
    ring_a = [Frame(frame, time=2000)]
    ring_b = [Frame(frame, time=14500)]
    sent, counters = run({INTERLINK: holders, RING_A: ring_a, RING_B: ring_b}, settings)
    assert counters["COLLISION"] == 1
    assert sent[INTERLINK] == [(strip_tag(frame), False)]
    assert sent[RING_A] == [(insert_tag(plain_frame(address(first)), 0), False),
                            (insert_tag(plain_frame(address(second)), 1), False), (frame, False)]


def test_commit_collision_after_passing_check():
    first, second, third = shared_sources()
    frame = hsr_frame(8, payload=1480, source=address(third))
    holders = [Frame(plain_frame(address(first)), time=300), Frame(plain_frame(address(second)), time=1300)]
    sent, counters = run({RING_A: [Frame(frame, time=0)], RING_B: [Frame(frame, time=40)], INTERLINK: holders})
    assert sent[RING_B][0] == (frame, False)
    assert sent[RING_A][0] == (frame, False)
    assert sent[INTERLINK] == []
    assert counters["COLLISION"] == 2
