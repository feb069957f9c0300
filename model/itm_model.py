"""Cell-level reference model of one Vervain-ITM subsystem."""

from collections import deque
from dataclasses import dataclass, replace

QUEUES = 128
CELL_DEPTH = 512
FRAME_CELLS = 8
FRAME_CYCLES = 16
FRAME_LATENCY = 20
SLICES = 4
PLANES = 8
SLICE_SPACING = 4
FIFO_CELLS = 32
CREDIT_MAX = 127
REQUEST_INTERVAL = 1024
LINK_LATENCY = 5
LINK_CELL_CYCLES = 4
CREDIT_DELAY = 2
BACKLOG_DELAY = 3
FRAME_NUMBER_MASK = 0xFFFF
BEAT_MASK = (1 << 256) - 1
LINK_MASK = (1 << 128) - 1
HEAD_PAYLOAD_BITS = 192


def bit_reverse(value, width=7):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# line-side cell

@dataclass(frozen=True)
class LineCell:
    destination: int
    descriptor: int = 0
    payload: int = 0

    def beats(self):
        header = self.destination | (self.descriptor << 8)
        beat0 = header | ((self.payload & ((1 << HEAD_PAYLOAD_BITS) - 1)) << 64)
        beat1 = self.payload >> HEAD_PAYLOAD_BITS
        return beat0, beat1

    @classmethod
    def from_beats(cls, beat0, beat1):
        payload = (beat0 >> 64) | (beat1 << HEAD_PAYLOAD_BITS)
        return cls(field(beat0, 0, 7), field(beat0, 8, 24), payload)


# plane-side cell

@dataclass(frozen=True)
class PlaneCell:
    destination: int
    pad: bool
    slot: int
    count: int
    descriptor: int
    source: int
    frame: int
    payload: int

    def header(self):
        return (self.destination
                | (int(self.pad) << 7)
                | (self.slot << 8)
                | (self.count << 11)
                | (self.descriptor << 16)
                | (self.source << 40)
                | (self.frame << 48))

    def beats(self):
        beat0 = self.header() | ((self.payload & ((1 << HEAD_PAYLOAD_BITS) - 1)) << 64)
        beat1 = self.payload >> HEAD_PAYLOAD_BITS
        return beat0, beat1

    def link_beats(self):
        beat0, beat1 = self.beats()
        return [beat0 & LINK_MASK, beat0 >> 128, beat1 & LINK_MASK, beat1 >> 128]

    @classmethod
    def from_beats(cls, beat0, beat1):
        payload = (beat0 >> 64) | (beat1 << HEAD_PAYLOAD_BITS)
        return cls(destination=field(beat0, 0, 7),
                   pad=bool(field(beat0, 7, 1)),
                   slot=field(beat0, 8, 3),
                   count=field(beat0, 11, 4),
                   descriptor=field(beat0, 16, 24),
                   source=field(beat0, 40, 2),
                   frame=field(beat0, 48, 16),
                   payload=payload)

    @classmethod
    def from_link_beats(cls, beats):
        beat0 = beats[0] | (beats[1] << 128)
        beat1 = beats[2] | (beats[3] << 128)
        return cls.from_beats(beat0, beat1)


# status word

@dataclass(frozen=True)
class Status:
    valid: bool = True
    segment: int = 0
    returned: int = 0
    absolute_flag: bool = False
    absolute: int = 0
    backlog: int = 0

    def word(self):
        return ((int(self.valid) << 31)
                | (self.segment << 28)
                | (self.returned << 24)
                | (int(self.absolute_flag) << 23)
                | (self.absolute << 16)
                | self.backlog)

    @classmethod
    def from_word(cls, word):
        return cls(valid=bool(field(word, 31, 1)),
                   segment=field(word, 28, 3),
                   returned=field(word, 24, 4),
                   absolute_flag=bool(field(word, 23, 1)),
                   absolute=field(word, 16, 7),
                   backlog=field(word, 0, 16))


# port slice

class Slice:
    def __init__(self, depth=CELL_DEPTH):
        self.depth = depth
        self.queues = [deque() for _ in range(QUEUES)]
        self.held = 0
        self.last_full = QUEUES - 1
        self.frame_number = 0
        self.cells_in = 0
        self.cells_out = 0
        self.pads_out = 0
        self.frames = 0

    def free_cells(self):
        return self.depth - self.held

    def accept(self, cell):
        if self.held == self.depth:
            return False
        self.queues[cell.destination].append(cell)
        self.held += 1
        self.cells_in += 1
        return True

    def select(self, backlog=0):
        start = bit_reverse(self.last_full)
        for step in range(1, QUEUES + 1):
            queue = bit_reverse((start + step) % QUEUES)
            if len(self.queues[queue]) >= FRAME_CELLS:
                return queue, True

        best = None
        for queue in range(QUEUES):
            length = len(self.queues[queue])
            if length == 0 or (backlog >> queue) & 1:
                continue
            if best is None or length > len(self.queues[best]):
                best = queue
        if best is None:
            return None
        return best, False

    def grant(self, queue, full):
        cells = self.queues[queue]
        count = min(FRAME_CELLS, len(cells))
        frame = []
        for slot in range(FRAME_CELLS):
            if slot < count:
                cell = cells.popleft()
                frame.append(PlaneCell(queue, False, slot, count, cell.descriptor, 0,
                                       self.frame_number, cell.payload))
            else:
                frame.append(PlaneCell(queue, True, slot, count, 0, 0, self.frame_number, 0))

        self.held -= count
        self.cells_out += count
        self.pads_out += FRAME_CELLS - count
        self.frames += 1
        if full:
            self.last_full = queue
        self.frame_number = (self.frame_number + 1) & FRAME_NUMBER_MASK
        return frame


# distributor

class Link:
    def __init__(self):
        self.fifo = deque()
        self.credit = 0
        self.running = False
        self.enabled = True
        self.credit_error = False
        self.bitmap = 0
        self.promised = 0
        self.waiting_since = 0
        self.first_request = None
        self.cells_sent = 0

    def status(self, status):
        if not status.valid:
            return
        mask = 0xFFFF << (16 * status.segment)
        self.bitmap = (self.bitmap & ~mask) | (status.backlog << (16 * status.segment))

    def credit_update(self, status, arrival):
        if not status.valid:
            return
        if not self.running:
            # only an answer to a request sent since the reset loads the counter
            answer = self.first_request is not None and arrival > self.first_request
            if status.absolute_flag and answer:
                self.credit = status.absolute
                self.running = True
            return
        total = self.credit + status.returned
        if total > CREDIT_MAX:
            total = CREDIT_MAX
            self.credit_error = True
        self.credit = total


class Subsystem:
    """Four slices and the distributor, stepped one clock cycle at a time.

    Slice s's frame_start is at its port in the cycles t with t mod 16 = 4s. The model
    selects from the queue state at t, where the RTL uses a fixed snapshot cycle of the
    frame before, so a comparison holds queue contents and backlog steady around t.
    """

    def __init__(self, depth=CELL_DEPTH):
        self.depth = depth
        self.cycle = 0
        self.sent = []
        self.requests = []
        self.slice_cells = []
        self.clear()

    def clear(self):
        self.slices = [Slice(self.depth) for _ in range(SLICES)]
        self.links = [Link() for _ in range(PLANES)]
        for link in self.links:
            link.waiting_since = self.cycle
        self.arrivals = deque()
        self.releases = deque()
        self.credit_events = deque()
        self.backlog_events = deque()
        self.slice_backlog = 0
        self.owed = None

    def backlog(self):
        merged = 0
        for link in self.links:
            merged |= link.bitmap
        return merged

    def room(self):
        return all(len(link.fifo) + link.promised < FIFO_CELLS for link in self.links)

    def frame_go(self, slice_number):
        return self.room() and self.owed in (None, slice_number)

    def offer(self, slice_number, cell):
        return self.slices[slice_number].accept(cell)

    def status(self, plane, word):
        status = Status.from_word(word)
        self.links[plane].status(status)
        self.credit_events.append((self.cycle + CREDIT_DELAY, plane, status, self.cycle))
        self.backlog_events.append((self.cycle + BACKLOG_DELAY, self.backlog()))

    def core_reset(self):
        self.clear()

    def enable(self, plane, on):
        link = self.links[plane]
        if on and not link.enabled:
            link.waiting_since = self.cycle
            link.first_request = None
        link.enabled = on

    def step(self):
        cycle = self.cycle

        # delayed status effects
        while self.credit_events and self.credit_events[0][0] <= cycle:
            _, plane, status, arrival = self.credit_events.popleft()
            self.links[plane].credit_update(status, arrival)
        while self.backlog_events and self.backlog_events[0][0] <= cycle:
            _, self.slice_backlog = self.backlog_events.popleft()

        # frame starts
        if cycle % SLICE_SPACING == 0:
            slice_number = (cycle % FRAME_CYCLES) // SLICE_SPACING
            self.start_frame(slice_number, cycle)

        # cells reaching the distributor
        while self.arrivals and self.arrivals[0][0] == cycle:
            _, slice_number, cell = self.arrivals.popleft()
            cell = replace(cell, source=slice_number)
            self.slice_cells.append((cycle, slice_number, cell))
            self.links[cell.slot].fifo.append((cycle + LINK_LATENCY, cell))
        while self.releases and self.releases[0][0] <= cycle:
            _, plane = self.releases.popleft()
            self.links[plane].promised -= 1

        # link senders
        for plane, link in enumerate(self.links):
            self.link_cycle(plane, link, cycle)

        self.cycle += 1

    def start_frame(self, slice_number, cycle):
        # The first slice refused for room is owed a frame, and the others wait for it
        if not self.frame_go(slice_number):
            if self.owed is None and not self.room():
                self.owed = slice_number
            return
        self.owed = None
        for plane in range(PLANES):
            self.links[plane].promised += 1
            self.releases.append((cycle + FRAME_LATENCY + 2 * plane, plane))
        self.releases = deque(sorted(self.releases, key=lambda entry: entry[0]))
        choice = self.slices[slice_number].select(self.slice_backlog)
        if choice is None:
            return
        frame = self.slices[slice_number].grant(*choice)
        for cell in frame:
            arrival = cycle + FRAME_LATENCY + 2 * cell.slot
            self.arrivals.append((arrival, slice_number, cell))
        self.arrivals = deque(sorted(self.arrivals, key=lambda entry: entry[0]))

    def link_cycle(self, plane, link, cycle):
        if not link.enabled:
            return
        if not link.running:
            # silent for the first interval after a reset, then a request each interval
            waited = cycle - link.waiting_since
            if waited > 0 and waited % REQUEST_INTERVAL == 0:
                self.requests.append((cycle, plane))
                if link.first_request is None:
                    link.first_request = cycle
            return
        if not link.fifo or link.fifo[0][0] > cycle or link.credit == 0:
            return

        # Every cell for one plane arrives on the same phase of the 4-cycle link period.
        if (cycle - link.fifo[0][0]) % LINK_CELL_CYCLES != 0:
            return
        _, cell = link.fifo.popleft()
        link.credit -= 1
        link.cells_sent += 1
        self.sent.append((cycle, plane, cell))

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


# plane side

class Plane:
    """A plane that keeps the integration rules for credit and answers.

    The absolute credit is the free space less the credits still owed, and an answer
    cancels no owed credit, so the link's count stays exact across a core reset.
    """

    def __init__(self, buffer_cells=64):
        self.free = buffer_cells
        self.owed = 0
        self.answer_due = False
        self.buffer = deque()
        self.received = []
        self.overflow = False

    def receive(self, cell):
        self.received.append(cell)
        if self.free == 0:
            self.overflow = True
            return
        self.free -= 1
        self.buffer.append(cell)

    def request(self):
        self.answer_due = True

    def drain(self, count=1):
        count = min(count, len(self.buffer))
        for _ in range(count):
            self.buffer.popleft()
        self.free += count
        self.owed += count

    def word(self, segment=0, backlog=0):
        if self.answer_due:
            self.answer_due = False
            return Status(segment=segment, absolute_flag=True,
                          absolute=min(CREDIT_MAX, self.free - self.owed),
                          backlog=backlog).word()
        returned = min(15, self.owed)
        self.owed -= returned
        return Status(segment=segment, returned=returned, backlog=backlog).word()
