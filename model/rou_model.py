"""Cuyo-ROU reference model"""

from dataclasses import dataclass, field

QUADS = 4
INDEX_BITS = 11
INDICES = 1 << INDEX_BITS
SLOTS = 512
WAITERS = 128
RETIRE_CREDITS = 8

TICKET_LATENCY = 9
RELEASE_LATENCY = 11
CREDIT_LATENCY = 4
FIRST_READY_EDGE = 136
FIRST_CREDIT_EDGES = (140, 141)

# A rejected retire reaches ERROR_LAST this many edges after its transfer,
# and raster_ready follows the error stop of stepping A1 two edges later.
ERROR_RECORD_EDGES = 4
STOP_EDGES = 2

OKAY = 0
SLVERR = 2

KIND_NONE = 0
KIND_FREE = 1
KIND_NOT_TICKETED = 2
KIND_NOT_RELEASED = 3


def stamp_index(x, y, key=0):
    """Index of every quad of the stamp at (x, y), each in its own bank."""
    x &= 0xFFF
    y &= 0xFFF
    rotated = ((y & 0x1F) << 6) | ((y >> 5) & 0x3F)
    top = (((x >> 11) & 1) << 10) | (((y >> 11) & 1) << 9)
    return ((x & 0x7FF) ^ rotated ^ top ^ key) & (INDICES - 1)


class ProtocolError(Exception):
    pass


@dataclass
class Stamp:
    number: int
    edge: int
    x: int
    y: int
    mask: int
    index: int
    tickets: list = field(default_factory=lambda: [0] * QUADS)
    ready: int = 0
    held: int = 0
    wake_edges: list = field(default_factory=lambda: [None] * QUADS)
    freed_by: int = None
    slot: int = None
    ticket_edge: int = None
    release_edge: int = None
    retired: bool = False

    @property
    def waiting(self):
        return ~self.ready & 0xF

    @property
    def all_ready(self):
        return self.ready == 0xF

    def woken(self):
        return all(self.wake_edges[q] is not None
                   for q in range(QUADS) if self.waiting >> q & 1)

    def last_wake(self):
        edges = [self.wake_edges[q] for q in range(QUADS) if self.waiting >> q & 1]
        return max(edges) if edges else None


STEPPING_IDS = {"A0": 0x524F5501, "A1": 0x524F5502}
CTRL_FIELDS = {"A0": 0x3, "A1": 0x7}
ERROR_STOP = 0x4


class Registers:
    """Register map as seen on the register bus."""

    ID = STEPPING_IDS["A0"]
    NAMES = {
        0x000: "ID", 0x004: "CTRL", 0x008: "HASH_KEY", 0x00C: "HOLD_LIMIT",
        0x010: "STATUS", 0x014: "STALL_CYCLES", 0x018: "HOLD_CYCLES",
        0x01C: "ERROR_COUNT", 0x020: "ERROR_LAST", 0x024: "WAITERS",
    }
    WRITE_CLEARS = ("STALL_CYCLES", "HOLD_CYCLES", "ERROR_COUNT", "ERROR_LAST")

    def __init__(self, stepping="A0"):
        if stepping not in STEPPING_IDS:
            raise ValueError(f"no stepping {stepping}")
        self.stepping = stepping
        self.id = STEPPING_IDS[stepping]
        self.ctrl_fields = CTRL_FIELDS[stepping]
        self.reset()

    def reset(self):
        self.ctrl = 0x3
        self.hash_key = 0
        self.hold_limit = 0xFF
        self.stall_cycles = 0
        self.hold_cycles = 0
        self.error_count = 0
        self.error_last = 0

    @staticmethod
    def merge(old, data, strobe):
        mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                mask |= 0xFF << (8 * lane)
        return (old & ~mask) | (data & mask)

    def write(self, address, data, strobe=0xF):
        name = self.NAMES.get(address & 0xFFC)
        if name is None:
            return SLVERR
        if name == "CTRL":
            self.ctrl = self.merge(self.ctrl, data, strobe) & self.ctrl_fields
        elif name == "HASH_KEY":
            self.hash_key = self.merge(self.hash_key, data, strobe) & 0x7FF
        elif name == "HOLD_LIMIT":
            value = self.merge(self.hold_limit, data, strobe) & 0xFF
            self.hold_limit = value if value else 1
        elif name in self.WRITE_CLEARS:
            setattr(self, name.lower(), 0)
        return OKAY

    def read(self, address, status=0, waiters=0):
        name = self.NAMES.get(address & 0xFFC)
        if name is None:
            return SLVERR, 0
        values = {
            "ID": self.id, "CTRL": self.ctrl, "HASH_KEY": self.hash_key,
            "HOLD_LIMIT": self.hold_limit, "STATUS": status,
            "STALL_CYCLES": self.stall_cycles, "HOLD_CYCLES": self.hold_cycles,
            "ERROR_COUNT": self.error_count, "ERROR_LAST": self.error_last,
            "WAITERS": waiters,
        }
        return OKAY, values[name]

    def count_stall(self):
        if self.ctrl & 2:
            self.stall_cycles = min(self.stall_cycles + 1, 0xFFFFFFFF)

    def count_hold(self):
        if self.ctrl & 2:
            self.hold_cycles = min(self.hold_cycles + 1, 0xFFFFFFFF)

    @property
    def error_stop(self):
        return bool(self.ctrl & ERROR_STOP)

    def count_error(self, kind, slot):
        self.error_count = min(self.error_count + 1, 0xFFFF)
        self.error_last = (1 << 31) | (kind << 16) | (slot & 0x1FF)


class RouModel:
    """Transaction model of the top, driven by transfer edges.

    Events must arrive in edge order, and within one edge every retire
    before every stamp, because a stamp sees the retires of its own edge.
    Registers show the state after every event given so far. Only the error
    stop of stepping A1 is timed to the edge, and it needs register writes
    given through write_register with the edge at which the clk domain
    carries them out.
    """

    def __init__(self, waiters=WAITERS, stepping="A0"):
        self.waiters = waiters
        self.stepping = stepping
        self.registers = Registers(stepping)
        self.reset()

    # core reset
    def reset(self):
        self.issue = [[0] * INDICES for _ in range(QUADS)]
        self.retire_count = [[0] * INDICES for _ in range(QUADS)]
        self.waiting = {}
        self.stamps = []
        self.unticketed = []
        self.live = {}
        self.releasable = []
        self.edge = 0
        self.registers.reset()
        self.key = 0
        self.error_records = []
        self.error_clears = []
        self.stop_writes = [(-1, False)]

    def _advance(self, edge):
        if edge < self.edge:
            raise ProtocolError(f"edge {edge} after edge {self.edge}")
        self.edge = edge

    def outstanding(self, bank, index):
        return (self.issue[bank][index] - self.retire_count[bank][index]) & 0xFF

    def occupancy(self, bank):
        return sum(1 for (b, _, _) in self.waiting if b == bank)

    def live_slots(self):
        return sum(1 for stamp in self.stamps if not stamp.retired)

    # hash key, applied only while no slot is live
    def write_key(self, value):
        self.registers.write(0x008, value)
        self.apply_key()

    def key_pending(self):
        return self.registers.hash_key != self.key

    def apply_key(self):
        if self.live_slots() == 0:
            self.key = self.registers.hash_key

    # register write carried out in the clk domain at the edge
    def write_register(self, edge, address, data, strobe=0xF):
        self._advance(edge)
        response = self.registers.write(address, data, strobe)
        name = Registers.NAMES.get(address & 0xFFC)
        if name == "CTRL":
            self.stop_writes.append((edge, self.registers.error_stop))
        elif name == "HASH_KEY":
            self.apply_key()
        elif name == "ERROR_LAST":
            self.error_clears.append(edge)
            self._replay_errors(edge, "error_last")
        elif name == "ERROR_COUNT":
            self._replay_errors(edge, "error_count")
        return response

    # A clear wins over a record at its own edge, but the registers already
    # hold records that land after it, so those are written again.
    def _replay_errors(self, edge, name):
        setattr(self.registers, name, 0)
        for record, kind, slot in self.error_records:
            if record <= edge:
                continue
            if name == "error_count":
                self.registers.error_count = min(self.registers.error_count + 1, 0xFFFF)
            else:
                self.registers.error_last = (1 << 31) | (kind << 16) | (slot & 0x1FF)

    def _error_seen_after(self, edge):
        cleared = max((clear for clear in self.error_clears if clear <= edge), default=None)
        return any(record <= edge and (cleared is None or record > cleared)
                   for record, _, _ in self.error_records)

    def _error_stop_after(self, edge):
        value = False
        for write_edge, written in self.stop_writes:
            if write_edge <= edge:
                value = written
        return value

    # raster_ready held low by the error stop at this edge
    def ingress_stopped(self, edge):
        if self.stepping == "A0":
            return False
        state_edge = edge - STOP_EDGES
        return self._error_stop_after(state_edge) and self._error_seen_after(state_edge)

    # stamp transfer
    def stamp(self, edge, x, y, mask):
        self._advance(edge)
        if self.ingress_stopped(edge):
            raise ProtocolError(f"stamp at edge {edge} while the error stop holds raster_ready low")
        index = stamp_index(x, y, self.key)
        stamp = Stamp(len(self.stamps), edge, x, y, mask & 0xF, index)
        for q in range(QUADS):
            if not mask >> q & 1:
                stamp.ready |= 1 << q
                continue
            if self.outstanding(q, index) >= self.registers.hold_limit:
                stamp.held |= 1 << q
            ticket = self.issue[q][index]
            stamp.tickets[q] = ticket
            self.issue[q][index] = (ticket + 1) & 0xFF
            if self.retire_count[q][index] == ticket:
                stamp.ready |= 1 << q
            else:
                self.waiting[(q, index, ticket)] = (stamp, q)
        self.stamps.append(stamp)
        self.unticketed.append(stamp)
        return stamp

    # retire of a stamp by its number, as the case generator names it
    def retire_stamp(self, edge, number):
        self._advance(edge)
        stamp = self.stamps[number]
        if stamp.retired:
            return self._reject(KIND_FREE, stamp)
        if not stamp.all_ready and not stamp.woken():
            return self._reject(KIND_NOT_RELEASED, stamp)
        return self._retire(edge, stamp)

    # retire of a slot, as seen at the ports
    def retire_slot(self, edge, slot):
        self._advance(edge)
        stamp = self.live.get(slot)
        if stamp is None:
            if self.unticketed:
                raise ProtocolError(f"slot {slot} may be free or not yet ticketed")
            self._count_error(edge, KIND_FREE, slot)
            return KIND_FREE, []
        if not stamp.all_ready and stamp.release_edge is None:
            self._count_error(edge, KIND_NOT_RELEASED, slot)
            return KIND_NOT_RELEASED, []
        return self._retire(edge, stamp)

    def _reject(self, kind, stamp):
        self._count_error(self.edge, kind, stamp.slot if stamp.slot is not None else 0)
        return kind, []

    def _count_error(self, edge, kind, slot):
        self.registers.count_error(kind, slot)
        self.error_records.append((edge + ERROR_RECORD_EDGES, kind, slot))

    def _retire(self, edge, stamp):
        woken = []
        for q in range(QUADS):
            if not stamp.mask >> q & 1:
                continue
            value = (stamp.tickets[q] + 1) & 0xFF
            self.retire_count[q][stamp.index] = value
            waiter = self.waiting.pop((q, stamp.index, value), None)
            if waiter is not None:
                other, quad = waiter
                other.wake_edges[quad] = edge
                woken.append((other, quad))
        for other, _ in woken:
            if other.woken():
                other.freed_by = stamp.number
                if other.ticket_edge is not None:
                    self.releasable.append(other)
        stamp.retired = True
        if stamp.slot is not None:
            self.live.pop(stamp.slot, None)
        self.apply_key()
        return KIND_NONE, woken

    # ticket observed at the ports
    def ticket(self, edge, slot, ready):
        self._advance(edge)
        if not self.unticketed:
            raise ProtocolError(f"ticket for slot {slot} with no stamp waiting for one")
        stamp = self.unticketed.pop(0)
        if slot in self.live:
            raise ProtocolError(f"slot {slot} handed out while live")
        if edge - stamp.edge > TICKET_LATENCY and not stamp.held:
            raise ProtocolError(f"stamp {stamp.number} ticket after {edge - stamp.edge} cycles")
        if ready != stamp.ready:
            raise ProtocolError(
                f"stamp {stamp.number} ready {ready:04b}, expected {stamp.ready:04b}")
        stamp.slot = slot
        stamp.ticket_edge = edge
        self.live[slot] = stamp
        if not stamp.all_ready and stamp.woken():
            self.releasable.append(stamp)
        return stamp

    # release observed at the ports
    def release(self, edge, slot):
        self._advance(edge)
        stamp = self.live.get(slot)
        if stamp is None or stamp not in self.releasable:
            raise ProtocolError(f"release of slot {slot}, which has nothing to release")
        self.releasable.remove(stamp)
        stamp.release_edge = edge
        return stamp

    # latest edge for a release, given the releases ahead of it
    def release_deadline(self, stamp, ahead=0):
        base = stamp.last_wake() + RELEASE_LATENCY
        return max(base, stamp.ticket_edge + 4) + ahead

    # STATUS and WAITERS as a quiet design would show them
    def status(self, tables_ready=True, hold=False):
        live = self.live_slots()
        return (int(tables_ready) | int(live == 0) << 1 | int(self.key_pending()) << 2
                | int(hold) << 3 | (live & 0x3FF) << 16)

    def waiters_word(self):
        return sum(min(self.occupancy(b), 0xFF) << (8 * b) for b in range(QUADS))
