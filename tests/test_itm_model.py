import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import itm_model as m  # noqa: E402


def cell(destination, descriptor=0, payload=None):
    if payload is None:
        payload = (destination << 32) | descriptor
    return m.LineCell(destination, descriptor, payload)


def fill(slice_model, destination, count, first_descriptor=0):
    for i in range(count):
        assert slice_model.accept(cell(destination, first_descriptor + i))


class Planes:
    """Plane models that answer requests and drain a given number of cells per cycle."""

    def __init__(self, subsystem, buffer_cells=64, drain_period=1):
        self.subsystem = subsystem
        self.planes = [m.Plane(buffer_cells) for _ in range(m.PLANES)]
        self.drain_period = drain_period
        self.seen_sent = 0
        self.seen_requests = 0

    def step(self, cycles=1):
        for _ in range(cycles):
            self.subsystem.step()
            for _, plane, link_cell in self.subsystem.sent[self.seen_sent:]:
                self.planes[plane].receive(link_cell)
            self.seen_sent = len(self.subsystem.sent)
            for _, plane in self.subsystem.requests[self.seen_requests:]:
                self.planes[plane].request()
            self.seen_requests = len(self.subsystem.requests)
            for number, plane in enumerate(self.planes):
                if self.drain_period and self.subsystem.cycle % self.drain_period == 0:
                    plane.drain()
                self.subsystem.status(number, plane.word())


def frames_of(sent):
    frames = {}
    for _, plane, link_cell in sent:
        frames.setdefault((link_cell.source, link_cell.frame), []).append((plane, link_cell))
    return frames


# formats

def test_line_cell_beats_round_trip():
    original = m.LineCell(93, 0xABCDEF, random.Random(1).getrandbits(448))
    beat0, beat1 = original.beats()
    assert beat0 & 0x7F == 93
    assert (beat0 >> 8) & 0xFFFFFF == 0xABCDEF
    assert m.LineCell.from_beats(beat0, beat1) == original


def test_plane_cell_header_fields():
    link_cell = m.PlaneCell(destination=5, pad=True, slot=6, count=3, descriptor=0,
                            source=2, frame=0x1234, payload=0)
    header = link_cell.header()
    assert header == 5 | (1 << 7) | (6 << 8) | (3 << 11) | (2 << 40) | (0x1234 << 48)
    beats = link_cell.link_beats()
    assert len(beats) == 4
    assert m.PlaneCell.from_link_beats(beats) == link_cell


def test_status_word_fields():
    status = m.Status(segment=5, returned=9, absolute_flag=True, absolute=100, backlog=0x8001)
    word = status.word()
    assert word == (1 << 31) | (5 << 28) | (9 << 24) | (1 << 23) | (100 << 16) | 0x8001
    assert m.Status.from_word(word) == status


def test_bit_reverse_order():
    order = [m.bit_reverse(i) for i in range(8)]
    assert order == [0, 64, 32, 96, 16, 80, 48, 112]


# select rule

def test_select_round_robin_among_full_queues_in_bit_reversed_order():
    slice_model = m.Slice()
    for queue in (3, 64, 96, 1):
        fill(slice_model, queue, 8)
    fill(slice_model, 20, 5)

    granted = []
    for _ in range(4):
        queue, full = slice_model.select()
        assert full
        slice_model.grant(queue, full)
        granted.append(queue)
        fill(slice_model, queue, 8)
    assert granted == [64, 96, 1, 3]
    assert slice_model.select() == (64, True)


def test_select_longest_with_backlog_clear_and_ties_to_lowest():
    slice_model = m.Slice()
    fill(slice_model, 9, 5)
    fill(slice_model, 40, 7)
    fill(slice_model, 12, 7)
    assert slice_model.select() == (12, False)
    assert slice_model.select(backlog=1 << 12) == (40, False)
    assert slice_model.select(backlog=(1 << 12) | (1 << 40)) == (9, False)
    assert slice_model.select(backlog=(1 << 12) | (1 << 40) | (1 << 9)) is None


def test_full_queue_ignores_backlog_and_idle_when_empty():
    slice_model = m.Slice()
    assert slice_model.select() is None
    fill(slice_model, 77, 8)
    assert slice_model.select(backlog=1 << 77) == (77, True)


def test_round_robin_moves_only_on_full_grant():
    slice_model = m.Slice()
    fill(slice_model, 64, 3)
    queue, full = slice_model.select()
    slice_model.grant(queue, full)
    assert slice_model.last_full == m.QUEUES - 1
    fill(slice_model, 0, 8)
    fill(slice_model, 64, 8)
    assert slice_model.select() == (0, True)


# frames, pads and order

def test_frame_pads_count_and_frame_number():
    slice_model = m.Slice()
    fill(slice_model, 37, 3, first_descriptor=100)
    frame = slice_model.grant(*slice_model.select())
    assert [c.slot for c in frame] == list(range(8))
    assert all(c.count == 3 and c.frame == 0 and c.destination == 37 for c in frame)
    assert [c.descriptor for c in frame[:3]] == [100, 101, 102]
    assert all(not c.pad for c in frame[:3])
    assert all(c.pad and c.payload == 0 and c.descriptor == 0 for c in frame[3:])

    fill(slice_model, 37, 1)
    frame = slice_model.grant(*slice_model.select())
    assert frame[0].frame == 1 and frame[0].count == 1
    assert slice_model.cells_out == 4 and slice_model.pads_out == 12 and slice_model.frames == 2


def test_frame_number_wraps():
    slice_model = m.Slice()
    slice_model.frame_number = 0xFFFF
    fill(slice_model, 1, 2)
    assert slice_model.grant(*slice_model.select())[0].frame == 0xFFFF
    assert slice_model.grant(1, False)[0].frame == 0


def test_per_queue_order_and_frames_through_subsystem():
    rng = random.Random(7)
    subsystem = m.Subsystem()
    planes = Planes(subsystem)
    offered = {(s, q): [] for s in range(m.SLICES) for q in range(m.QUEUES)}
    serial = 0
    for cycle in range(6000):
        if cycle < 4000 and cycle % 2 == 0:
            for s in range(m.SLICES):
                destination = rng.randrange(12)
                line_cell = cell(destination, serial & 0xFFFFFF, serial)
                if subsystem.offer(s, line_cell):
                    offered[(s, destination)].append(serial)
                serial += 1
        planes.step()

    received = {key: [] for key in offered}
    for (source, _), members in sorted(frames_of(subsystem.sent).items()):
        assert sorted(plane for plane, _ in members) == list(range(8))
        members.sort(key=lambda member: member[1].slot)
        count = members[0][1].count
        for plane, link_cell in members:
            assert link_cell.slot == plane
            assert link_cell.count == count and link_cell.source == source
            assert link_cell.pad == (link_cell.slot >= count)
            if not link_cell.pad:
                received[(source, link_cell.destination)].append(link_cell.payload)

    assert received == offered
    assert not any(plane.overflow for plane in planes.planes)


# distributor

def test_rotation_slot_k_goes_to_plane_k_in_slice_turn():
    subsystem = m.Subsystem()
    for s in range(m.SLICES):
        for i in range(8):
            assert subsystem.offer(s, cell(s + 10, i))
    for plane in range(m.PLANES):
        subsystem.status(plane, m.Status(absolute_flag=True, absolute=100).word())
    subsystem.run(80)

    first_frames = [entry for entry in subsystem.slice_cells if entry[0] < 20 + 16]
    for arrival, s, link_cell in first_frames:
        assert arrival == s * m.SLICE_SPACING + m.FRAME_LATENCY + 2 * link_cell.slot
        assert link_cell.source == s

    by_plane = {}
    for cycle, plane, link_cell in subsystem.sent:
        assert link_cell.slot == plane
        by_plane.setdefault(plane, []).append((cycle, link_cell.source))
    for plane, entries in by_plane.items():
        assert [source for _, source in entries] == [0, 1, 2, 3]
        cycles = [cycle for cycle, _ in entries]
        assert all(b - a == 4 for a, b in zip(cycles, cycles[1:]))
        assert cycles[0] == m.FRAME_LATENCY + 2 * plane + m.LINK_LATENCY


def test_credit_stall_and_resume():
    subsystem = m.Subsystem()
    subsystem.run(m.REQUEST_INTERVAL + 1)
    fill(subsystem.slices[0], 3, 32)
    for plane in range(m.PLANES):
        subsystem.status(plane, m.Status(absolute_flag=True, absolute=2).word())
    subsystem.run(200)
    per_plane = [sum(1 for _, p, _ in subsystem.sent if p == plane) for plane in range(8)]
    assert per_plane == [2] * 8
    assert all(link.credit == 0 and len(link.fifo) == 2 for link in subsystem.links)

    subsystem.status(4, m.Status(returned=1).word())
    subsystem.run(20)
    per_plane = [sum(1 for _, p, _ in subsystem.sent if p == plane) for plane in range(8)]
    assert per_plane == [2, 2, 2, 2, 3, 2, 2, 2]


def test_frame_go_stops_slices_when_fifos_fill():
    subsystem = m.Subsystem()
    fill(subsystem.slices[0], 3, 400)
    for _ in range(2000):
        subsystem.step()
        assert all(len(link.fifo) + link.promised <= m.FIFO_CELLS for link in subsystem.links)
    held = subsystem.slices[0].held
    subsystem.run(1000)
    assert subsystem.sent == []
    assert subsystem.slices[0].held == held
    assert held + sum(len(link.fifo) for link in subsystem.links) == 400


def shares_behind_limiting_plane(busy, plane_credit, free_after, cycles=3000, settle=1500):
    """Cells sent from each busy slice while plane 0 holds plane_credit cells and frees each
    free_after cycles after its last link beat, the other planes never limiting."""
    subsystem = m.Subsystem()
    subsystem.run(m.REQUEST_INTERVAL + 1)
    for plane in range(m.PLANES):
        credit = plane_credit if plane == 0 else 64
        subsystem.status(plane, m.Status(absolute_flag=True, absolute=credit).word())
    returns = []
    seen = 0
    descriptor = 0
    counts = dict.fromkeys(busy, 0)
    for step in range(settle + cycles):
        for slice_number in busy:
            while subsystem.slices[slice_number].held < 64:
                fill(subsystem.slices[slice_number], 17 + slice_number, 1, descriptor)
                descriptor += 1
        subsystem.step()
        for cycle, plane, link_cell in subsystem.sent[seen:]:
            returns.append((cycle + 3 + (free_after if plane == 0 else 4), plane))
            if step >= settle:
                counts[link_cell.source] += 1
        seen = len(subsystem.sent)
        due = [entry for entry in returns if entry[0] <= subsystem.cycle]
        returns = [entry for entry in returns if entry[0] > subsystem.cycle]
        for plane in sorted({plane for _, plane in due}):
            freed = sum(1 for _, other in due if other == plane)
            subsystem.status(plane, m.Status(returned=freed).word())
    return counts


@pytest.mark.parametrize("busy", [(0, 2), (0, 1, 2), (0, 1, 2, 3)])
@pytest.mark.parametrize("plane_credit, free_after", [(1, 5), (1, 8), (1, 9), (1, 21), (2, 5), (2, 8), (2, 12)])
def test_limiting_plane_shares_frames_among_busy_slices(busy, plane_credit, free_after):
    counts = shares_behind_limiting_plane(busy, plane_credit, free_after)
    most = max(counts.values())
    assert most > 0
    assert all(2 * count >= most for count in counts.values()), counts


def test_credit_requests_while_waiting_and_stale_answer_ignored():
    subsystem = m.Subsystem()
    subsystem.run(500)
    subsystem.status(0, m.Status(absolute_flag=True, absolute=127).word())
    subsystem.run(1600)
    assert [cycle for cycle, plane in subsystem.requests if plane == 0] == [1024, 2048]
    assert not subsystem.links[0].running

    subsystem.status(0, m.Status(absolute_flag=True, absolute=10, returned=5).word())
    subsystem.run(3)
    assert subsystem.links[0].running and subsystem.links[0].credit == 10
    subsystem.status(0, m.Status(absolute_flag=True, absolute=99, returned=2).word())
    subsystem.run(3)
    assert subsystem.links[0].credit == 12


def test_credit_saturates_and_flags_error():
    subsystem = m.Subsystem()
    subsystem.run(m.REQUEST_INTERVAL + 1)
    subsystem.status(0, m.Status(absolute_flag=True, absolute=120).word())
    subsystem.status(0, m.Status(returned=15).word())
    subsystem.run(4)
    assert subsystem.links[0].credit == m.CREDIT_MAX
    assert subsystem.links[0].credit_error


def test_backlog_bits_or_over_planes_and_overwrite_segment():
    subsystem = m.Subsystem()
    subsystem.status(2, m.Status(segment=1, backlog=0x0003).word())
    subsystem.status(5, m.Status(segment=1, backlog=0x0100).word())
    assert subsystem.backlog() == 0x0103 << 16
    subsystem.status(2, m.Status(segment=1, backlog=0).word())
    subsystem.status(2, m.Status(valid=False, segment=1, backlog=0xFFFF).word())
    assert subsystem.backlog() == 0x0100 << 16
    subsystem.run(m.BACKLOG_DELAY + 1)
    assert subsystem.slice_backlog == 0x0100 << 16


def test_absolute_credit_exact_across_core_reset():
    rng = random.Random(3)
    subsystem = m.Subsystem()
    planes = Planes(subsystem, buffer_cells=24, drain_period=3)
    for cycle in range(5000):
        if cycle % 2 == 0:
            for s in range(m.SLICES):
                subsystem.offer(s, cell(rng.randrange(32)))
        if cycle in (1500, 3200):
            subsystem.core_reset()
        planes.step()
    assert not any(plane.overflow for plane in planes.planes)
    assert all(link.running for link in subsystem.links)


# full load (R2)

def test_more_than_224_cells_over_32_queues_always_hold_a_full_queue():
    rng = random.Random(11)
    slice_model = m.Slice()
    for queue in range(32):
        fill(slice_model, queue, 7)
    assert slice_model.held == 7 * 32
    assert slice_model.select()[1] is False

    for _ in range(200):
        slice_model = m.Slice()
        total = rng.randrange(225, m.CELL_DEPTH + 1)
        for _ in range(total):
            slice_model.accept(cell(rng.randrange(32)))
        assert slice_model.select()[1] is True


def run_trains(port_count, cycles, window, train_length=None, seed=5, sequential=False, depth=m.CELL_DEPTH):
    rng = random.Random(seed)
    subsystem = m.Subsystem(depth)
    planes = Planes(subsystem, buffer_cells=64, drain_period=1)
    trains = [[0, 0] for _ in range(m.SLICES)]
    accepted = [0] * m.SLICES
    pending = [None] * m.SLICES
    for cycle in range(cycles):
        if cycle % 2 == 0:
            for s in range(m.SLICES):
                if pending[s] is None:
                    if trains[s][1] == 0:
                        if sequential:
                            trains[s][0] = (trains[s][0] + 1) % port_count
                        else:
                            trains[s][0] = rng.randrange(port_count)
                        trains[s][1] = train_length or rng.randint(1, 24)
                    trains[s][1] -= 1
                    pending[s] = cell(trains[s][0])
                if subsystem.offer(s, pending[s]):
                    pending[s] = None
                    if cycle >= cycles - window:
                        accepted[s] += 1
        planes.step()
    return [1000 * count / window for count in accepted]


@pytest.mark.parametrize("depth", [256, m.CELL_DEPTH])
def test_line_rate_with_32_ports_per_slice(depth):
    rates = run_trains(32, 24000, 12000, depth=depth)
    assert min(rates) == pytest.approx(500, abs=2)


def test_spread_over_128_ports_can_fall_below_line_rate():
    rates = run_trains(128, 30000, 10000, train_length=9, sequential=True, depth=256)
    assert max(rates) < 450
