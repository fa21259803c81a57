"""Frame-level reference model of the duplicate-discard queue manager.

Events are applied in time order. A ring HSR frame is checked when its
sequence word arrives and committed at its last word. PRP, plain and
interlink frames are decided at their last word. Events at the same time
are taken in lane order (A, B, I), standing in for the engine's round robin.
"""

from dataclasses import dataclass, field

RING_A, RING_B, INTERLINK = 0, 1, 2
PORT_NAMES = "ABI"
DESTINATIONS = {RING_A: (RING_B, INTERLINK), RING_B: (RING_A, INTERLINK), INTERLINK: (RING_A, RING_B)}

WORD_NS = 16.0
CORE_NS = 12.8
BYTE_NS = 8.0
WINDOW = 18
ENTRIES = 512
CELL_BYTES = 32
DESCRIPTORS = 64
MAX_FRAME = 1536
MIN_FRAME = 18
HSR_TYPE = (0x89, 0x2F)
PRP_SUFFIX = (0x88, 0xFB)

PLAIN, HSR, PRP = 0, 1, 2
FORWARD, STRIP, INSERT = 0, 1, 2

COUNTERS = (
    "RX_FRAMES_A", "RX_FRAMES_B", "RX_FRAMES_I",
    "RX_BAD_A", "RX_BAD_B", "RX_BAD_I",
    "RX_DROP_A", "RX_DROP_B", "RX_DROP_I",
    "DISCARD_A", "DISCARD_B", "DISCARD_I",
    "TX_FRAMES_A", "TX_FRAMES_B", "TX_FRAMES_I",
    "DROP_LIMIT_A", "DROP_LIMIT_B", "DROP_LIMIT_I",
    "COLLISION", "NO_BUFFER", "RX_TIMEOUT", "TX_ABORT",
)


@dataclass
class Frame:
    data: bytes
    bad: bool = False
    time: float = 0.0


@dataclass
class Settings:
    accept: tuple = (True, True, True)
    sweep_interval: int = 0x400
    max_age: int = 4
    desc_limit: tuple = (32, 32, 32)
    cell_limit: tuple = (128, 128, 128)
    il_seq: int = 0


@dataclass
class Entry:
    source: int
    newest: int
    seen: list
    age: int = 0
    alternative: bool = False


@dataclass
class Copy:
    record: "Record"
    port: int
    kind: int
    state: str
    link_time: float
    ready_time: float = None
    finish_time: float = None


@dataclass
class Record:
    lane: int
    frame: Frame
    stored: bytes
    bad: bool
    frame_class: int
    source: int
    index: int
    number: int
    end_time: float
    copies: dict = field(default_factory=dict)
    collided: bool = False


def source_address(data):
    return int.from_bytes(data[6:12], "big")


def table_index(source):
    index = 0
    for shift in (0, 9, 18, 27, 36, 45):
        index ^= (source >> shift) & 0x1FF
    return index


def alternative_index(source):
    fold = 0
    for shift in (9, 17, 25, 33, 41):
        fold ^= (source >> shift) & 0xFF
    return table_index(source) ^ 0x100 ^ fold


def hsr_number(data):
    if len(data) >= MIN_FRAME and (data[12], data[13]) == HSR_TYPE:
        return (data[16] << 8) | data[17]
    return None


def prp_number(data):
    if len(data) < MIN_FRAME or tuple(data[-2:]) != PRP_SUFFIX:
        return None
    size = ((data[-4] & 0x0F) << 8) | data[-3]
    if size != len(data) - 14:
        return None
    return (data[-6] << 8) | data[-5]


def strip_tag(data):
    return data[:12] + data[18:]


def insert_tag(data, number):
    lsdu = len(data) + 6 - 14
    tag = bytes((0x89, 0x2F, (lsdu >> 8) & 0x0F, lsdu & 0xFF, number >> 8, number & 0xFF))
    return data[:12] + tag + data[12:]


class SequenceTable:
    def __init__(self):
        self.entries = {}

    def slot(self, source):
        """Index that a source uses, or None when both candidates hold other sources."""
        primary = table_index(source)
        alternative = alternative_index(source)
        for index, at_alternative in ((primary, False), (alternative, True)):
            entry = self.entries.get(index)
            if entry is not None and entry.source == source and entry.alternative == at_alternative:
                return index
        for index in (primary, alternative):
            if index not in self.entries:
                return index
        return None

    def status(self, index, source, number, ring):
        index = self.slot(source)
        if index is None:
            return True, False, False
        entry = self.entries.get(index)
        if entry is None:
            return False, False, False
        distance = (entry.newest - number) & 0xFFFF
        if distance >= 0x8000:
            return False, False, False
        if distance >= WINDOW:
            return False, True, True
        return False, entry.seen[ring][distance], entry.seen[1 - ring][distance]

    def mark(self, index, source, number, ring):
        index = self.slot(source)
        if index is None:
            return
        entry = self.entries.get(index)
        if entry is None:
            seen = [[False] * WINDOW, [False] * WINDOW]
            seen[ring][0] = True
            self.entries[index] = Entry(source, number, seen, alternative=index != table_index(source))
            return
        distance = (entry.newest - number) & 0xFFFF
        if distance >= 0x8000:
            shift = 0x10000 - distance
            for side in (0, 1):
                entry.seen[side] = ([False] * shift + entry.seen[side])[:WINDOW]
            entry.newest = number
            entry.seen[ring][0] = True
            entry.age = 0
        elif distance < WINDOW and not entry.seen[ring][distance]:
            entry.seen[ring][distance] = True
            entry.age = 0

    def sweep(self, index, max_age):
        entry = self.entries.get(index)
        if entry is None:
            return
        if max_age and entry.age >= max_age:
            del self.entries[index]
        else:
            entry.age = min(entry.age + 1, 7)


class Model:
    def __init__(self, settings=None, blocked=()):
        self.settings = settings or Settings()
        self.blocked = set(blocked)
        self.table = SequenceTable()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.lists = {port: [] for port in (RING_A, RING_B, INTERLINK)}
        self.port_free = {port: 0.0 for port in (RING_A, RING_B, INTERLINK)}
        self.il_seq = self.settings.il_seq
        self.sweep_visits = 0

    def count(self, name, lane=None):
        if lane is not None:
            name = f"{name}_{PORT_NAMES[lane]}"
        self.counters[name] += 1

    # ageing

    def sweep_until(self, time):
        interval = self.settings.sweep_interval
        if interval == 0:
            return
        while (self.sweep_visits + 1) * interval * CORE_NS <= time:
            self.table.sweep(self.sweep_visits % ENTRIES, self.settings.max_age)
            self.sweep_visits += 1

    # transmit order and port occupancy

    def settle(self, port):
        for copy in self.lists[port]:
            if copy.finish_time is not None or copy.state == "dead":
                continue
            if copy.state == "pending" or port in self.blocked:
                return
            start = max(self.port_free[port], copy.ready_time)
            finish = max(start, copy.record.end_time) + len(self.output(copy)) * BYTE_NS
            copy.finish_time = finish
            self.port_free[port] = finish

    def occupancy(self, port, time):
        self.settle(port)
        descriptors = 0
        cells = 0
        for copy in self.lists[port]:
            if copy.state == "dead":
                continue
            if copy.finish_time is not None and copy.finish_time <= time:
                continue
            descriptors += 1
            cells += self.cells_at(copy.record, time)
        return descriptors, cells

    def cells_at(self, record, time):
        length = len(record.stored)
        if time >= record.end_time:
            return -(-length // CELL_BYTES)
        arrived = int((time - record.frame.time) / WORD_NS) * 2
        return min(length, arrived) // CELL_BYTES

    def link(self, record, port, state, time):
        kind = FORWARD
        if record.lane == INTERLINK:
            kind = INSERT
        elif port == INTERLINK and record.frame_class == HSR:
            kind = STRIP
        descriptors, cells = self.occupancy(port, time)
        if (descriptors + 1 > self.settings.desc_limit[port]
                or cells + self.cells_at(record, time) >= self.settings.cell_limit[port]):
            self.count("DROP_LIMIT", port)
            return
        if sum(self.occupancy(other, time)[0] for other in self.lists) >= DESCRIPTORS:
            self.count("NO_BUFFER")
            return
        copy = Copy(record, port, kind, state, time)
        if state == "ready":
            copy.ready_time = time
        record.copies[port] = copy
        self.lists[port].append(copy)

    def unlink(self, record, port):
        copy = record.copies.pop(port, None)
        if copy is not None:
            copy.state = "dead"

    def output(self, copy):
        data = copy.record.stored
        if copy.kind == STRIP:
            return strip_tag(data)
        if copy.kind == INSERT:
            return insert_tag(data, copy.record.number)
        return data

    # decisions

    def collision(self, record):
        if not record.collided:
            record.collided = True
            self.count("COLLISION")

    def check(self, record, time):
        other_ring, interlink = DESTINATIONS[record.lane]
        collision, same, other = self.table.status(record.index, record.source, record.number, record.lane)
        if collision:
            self.collision(record)
            return
        if same:
            self.count("DISCARD", record.lane)
            return
        self.link(record, other_ring, "ready", time)
        if not other:
            self.link(record, interlink, "pending", time)

    def commit(self, record, time):
        collision, same, other = self.table.status(record.index, record.source, record.number, record.lane)
        copy = record.copies.get(INTERLINK)
        # a frame dropped for a collision at its check marks nothing, even when its candidate has freed since
        good = not record.bad and not collision and not record.collided
        if collision and not record.bad and not record.collided:
            self.collision(record)
        if good:
            self.table.mark(record.index, record.source, record.number, record.lane)
        if copy is None:
            return
        if good and not same and not other:
            copy.state = "ready"
            copy.ready_time = time
        else:
            if good:
                self.count("DISCARD", INTERLINK)
            self.unlink(record, INTERLINK)

    def check_commit(self, record, time):
        other_ring, interlink = DESTINATIONS[record.lane]
        collision, same, other = self.table.status(record.index, record.source, record.number, record.lane)
        if record.bad:
            return
        if collision:
            self.collision(record)
            return
        if same:
            self.count("DISCARD", record.lane)
        self.table.mark(record.index, record.source, record.number, record.lane)
        if not same:
            self.link(record, other_ring, "ready", time)
        if not same and not other:
            self.link(record, interlink, "ready", time)

    def commit_interlink(self, record, time):
        collision, _, _ = self.table.status(record.index, record.source, record.number, RING_A)
        if record.bad:
            return
        if collision:
            self.collision(record)
            return
        self.table.mark(record.index, record.source, record.number, RING_A)
        self.table.mark(record.index, record.source, record.number, RING_B)
        for port in (RING_A, RING_B):
            self.link(record, port, "ready", time)

    def close_plain(self, record, time):
        if not record.bad:
            self.link(record, INTERLINK, "ready", time)

    # receive side

    def receive(self, lane, frame):
        data = bytes(frame.data)
        bad = frame.bad or len(data) < MIN_FRAME or len(data) > MAX_FRAME
        stored = data[:MAX_FRAME]
        words = -(-len(stored) // 2)
        end_time = frame.time + (words - 1) * WORD_NS
        source = source_address(data) if len(data) >= 12 else 0
        frame_class = PLAIN
        number = None
        if lane != INTERLINK and hsr_number(data) is not None:
            frame_class = HSR
            number = hsr_number(data)
        elif prp_number(data) is not None:
            frame_class = PRP
            number = prp_number(data)
        record = Record(lane, frame, stored, bad, frame_class, source, table_index(source),
                        number, end_time)
        events = []
        if frame_class == HSR:
            events.append((frame.time + 8 * WORD_NS, lane, 0, record, self.check))
            events.append((end_time, lane, 1, record, self.commit))
        elif lane == INTERLINK:
            events.append((end_time, lane, 1, record, self.commit_interlink))
        elif frame_class == PRP:
            events.append((end_time, lane, 1, record, self.check_commit))
        else:
            events.append((end_time, lane, 1, record, self.close_plain))
        events.append((end_time, lane, 2, record, self.close))
        return events

    def close(self, record, time):
        self.count("RX_FRAMES", record.lane)
        if record.bad:
            self.count("RX_BAD", record.lane)

    def number_interlink(self, record):
        # plain interlink frames take the counter value in arrival order
        if record.number is None:
            record.number = self.il_seq
            if not record.bad:
                self.il_seq = (self.il_seq + 1) & 0xFFFF

    def run(self, frames):
        """frames: {lane: [Frame, ...]}. Returns {port: [(bytes, tuser), ...]}."""
        events = []
        for lane, lane_frames in frames.items():
            for frame in lane_frames:
                if not self.settings.accept[lane]:
                    self.count("RX_DROP", lane)
                    continue
                events.extend(self.receive(lane, frame))
        events.sort(key=lambda event: (event[0], event[2], event[1]))
        for time, lane, order, record, action in events:
            self.sweep_until(time)
            if lane == INTERLINK and order == 1:
                self.number_interlink(record)
            action(record, time)
        return self.transmit()

    def transmit(self):
        sent = {}
        for port in (RING_A, RING_B, INTERLINK):
            sent[port] = []
            if port in self.blocked:
                continue
            for copy in self.lists[port]:
                if copy.state != "ready":
                    continue
                sent[port].append((self.output(copy), copy.record.bad))
                self.count("TX_FRAMES", port)
        return sent


def run(frames, settings=None, blocked=()):
    model = Model(settings, blocked)
    sent = model.run(frames)
    return sent, model.counters
