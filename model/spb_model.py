# Shared packet buffer reference model

import math
import sys
from fractions import Fraction
from pathlib import Path

PORTS = 16
CLASSES = 8
CELLS = 2048
CELL_BYTES = 64
MIN_FRAME = 64
MAX_FRAME = 2048
ID_VALUE = 0x53504231
CLASS_MAP_RESET = 0xFAC688

OK, ADDRESS_ERROR, FORMAT_ERROR, REFUSED = 0, 1, 2, 3
WRITE, READ = 1, 2


def cells_of(length):
    return (length + CELL_BYTES - 1) // CELL_BYTES


def length_ok(stated):
    return MIN_FRAME <= stated <= MAX_FRAME


def queued_frame(stated, beats):
    """Length and error flag on the uplink for a frame of `beats` beats, or None when dropped at its head."""
    if not length_ok(stated):
        return None
    stated_beats = (stated + 3) // 4
    if beats < stated_beats:
        return 4 * beats, True
    return stated, beats > stated_beats


def frame_class(frame, class_map, default_class):
    if len(frame) >= 16 and frame[12] == 0x81 and frame[13] == 0x00:
        pcp = frame[14] >> 5
        return (class_map >> (3 * pcp)) & 7
    return default_class


def uplink_keep(length):
    tail = length % CELL_BYTES
    return (1 << 64) - 1 if tail == 0 else (1 << tail) - 1


def uplink_user(length, port, cls, error):
    return (int(error) << 21) | (cls << 18) | (port << 14) | length


def line_rate(length):
    """Share of line rate for a port of L-byte frames with both ports of its partition loaded."""
    return Fraction(math.ceil(length / 4), 16 * cells_of(length))


def scaled(value, exponent):
    """Value times 2 to the exponent, floored; exact for the integer comparisons it serves."""
    return value << exponent if exponent >= 0 else value >> -exponent


class Admission:
    def __init__(self):
        self.reserve = [0] * PORTS
        self.port_exp = [0] * PORTS
        self.class_exp = [0] * CLASSES
        self.q = [0] * PORTS
        self.Q = [0] * CLASSES

    @property
    def uncommitted(self):
        return CELLS - sum(self.q)

    def unused_reserve(self, reserve=None):
        reserve = reserve or self.reserve
        return sum(max(0, r - q) for r, q in zip(reserve, self.q))

    @property
    def shared_pool(self):
        return self.uncommitted - self.unused_reserve()

    def fits(self, port, cls, n):
        """Lone check of one head against the counters as they stand."""
        if self.q[port] + n <= self.reserve[port]:
            return True
        pool = self.shared_pool
        return (n <= pool
                and self.q[port] + n <= scaled(pool, self.port_exp[port])
                and self.Q[cls] + n <= scaled(pool, self.class_exp[cls]))

    def judge(self, heads, start=0):
        """Judge heads of one cycle, a list of (port, class, cells) or None per port; returns {port: admitted}."""
        candidates = []
        result = {}
        for port in range(PORTS):
            head = heads[port] if port < len(heads) else None
            if head is None:
                continue
            _, cls, n = head
            if n == 0 or not self.fits(port, cls, n):
                result[port] = False
            else:
                candidates.append(port)
        order = sorted(candidates, key=lambda p: (p - start) % PORTS)
        ahead_pool = 0
        ahead_class = [0] * CLASSES
        ahead_cells = 0
        decisions = []
        for port in order:
            _, cls, n = heads[port]
            q_port = self.q[port]
            reserve_ok = q_port + n <= self.reserve[port]
            pool = self.shared_pool - ahead_pool
            shared_ok = (n <= pool
                         and q_port + n <= scaled(pool, self.port_exp[port])
                         and self.Q[cls] + ahead_class[cls] + n <= scaled(pool, self.class_exp[cls]))
            admitted = reserve_ok or shared_ok
            decisions.append((port, cls, n, admitted))
            ahead_cells += n
            ahead_class[cls] += n
            ahead_pool += n
        for port, cls, n, admitted in decisions:
            result[port] = admitted
            if admitted:
                self.q[port] += n
                self.Q[cls] += n
        return result

    def release(self, port, cls, n=1):
        self.q[port] -= n
        self.Q[cls] -= n

    def reserve_write_ok(self, port, value):
        trial = list(self.reserve)
        trial[port] = value
        return self.unused_reserve(trial) <= self.uncommitted


class Xoff:
    def __init__(self, pause=2048, resume=2048):
        self.pause, self.resume, self.on = pause, resume, False

    def update(self, committed):
        if committed > self.pause:
            self.on = True
        elif committed < self.resume:
            self.on = False
        return self.on


class Scheduler:
    def __init__(self, strict, weight, turn=0):
        self.strict = list(strict)
        self.weight = [w or 1 for w in weight]
        self.turn = turn
        self.sent = 0

    def pick(self, queues):
        """Class of the next frame; queues holds the frames of each class as lists of cell counts."""
        for cls in reversed(range(CLASSES)):
            if self.strict[cls] and queues[cls]:
                return cls
        wrr = [c for c in range(CLASSES) if not self.strict[c]]
        if not any(queues[c] for c in wrr):
            return None
        if not (queues[self.turn] and not self.strict[self.turn] and self.sent < self.weight[self.turn]):
            for step in range(1, CLASSES + 1):
                cls = (self.turn + step) % CLASSES
                if cls in wrr and queues[cls]:
                    self.turn, self.sent = cls, 0
                    break
        return self.turn

    def drain(self, queues):
        queues = [list(q) for q in queues]
        order = []
        while True:
            cls = self.pick(queues)
            if cls is None:
                return order
            cells = queues[cls].pop(0)
            if not self.strict[cls]:
                self.sent += cells
            order.append(cls)


class Registers:
    def __init__(self, admission=None):
        self.adm = admission or Admission()
        self.core_in_reset = False
        self.pause = [2048] * PORTS
        self.resume = [2048] * PORTS
        self.default_class = [0] * PORTS
        self.class_map = [CLASS_MAP_RESET] * PORTS
        self.sched = [1] * CLASSES
        self.admitted = [0] * PORTS
        self.dropped = [0] * PORTS
        self.errored = [0] * PORTS
        self.free_cells = CELLS

    def lookup(self, address):
        """(kind, index, field) of a mapped address, kind 'ro' or 'rw', else None."""
        top = {0: 'id', 1: 'free', 2: 'uncommitted', 3: 'shared'}
        if address in top:
            return 'ro', 0, top[address]
        block, offset = address >> 4, address & 15
        if 0x10 <= block < 0x20:
            port = block - 0x10
            fields = {0: ('rw', 'reserve'), 1: ('rw', 'port_exp'), 2: ('rw', 'pause'), 3: ('rw', 'resume'),
                      4: ('rw', 'default_class'), 5: ('rw', 'class_map'), 6: ('ro', 'committed'),
                      8: ('ro', 'admitted'), 9: ('ro', 'dropped'), 10: ('ro', 'errored')}
            if offset in fields:
                kind, field = fields[offset]
                return kind, port, field
        if 0x20 <= block < 0x28:
            cls = block - 0x20
            fields = {0: ('rw', 'class_exp'), 1: ('rw', 'sched'), 2: ('ro', 'queued')}
            if offset in fields:
                kind, field = fields[offset]
                return kind, cls, field
        return None

    def read(self, address):
        _, index, field = self.lookup(address)
        adm = self.adm
        values = {
            'id': lambda: ID_VALUE, 'free': lambda: self.free_cells,
            'uncommitted': lambda: adm.uncommitted, 'shared': lambda: adm.shared_pool,
            'reserve': lambda: adm.reserve[index], 'port_exp': lambda: adm.port_exp[index] & 7,
            'pause': lambda: self.pause[index], 'resume': lambda: self.resume[index],
            'default_class': lambda: self.default_class[index], 'class_map': lambda: self.class_map[index],
            'committed': lambda: adm.q[index], 'admitted': lambda: self.admitted[index],
            'dropped': lambda: self.dropped[index], 'errored': lambda: self.errored[index],
            'class_exp': lambda: adm.class_exp[index] & 7, 'sched': lambda: self.sched[index],
            'queued': lambda: adm.Q[index],
        }
        return values[field]()

    def write(self, address, value):
        """Write one register; returns False when the write is refused."""
        _, index, field = self.lookup(address)
        adm = self.adm
        signed3 = lambda v: (v & 7) - 8 if v & 4 else v & 7
        if field == 'reserve':
            if not adm.reserve_write_ok(index, value & 0xFFF):
                return False
            adm.reserve[index] = value & 0xFFF
        elif field == 'port_exp':
            adm.port_exp[index] = signed3(value)
        elif field == 'class_exp':
            adm.class_exp[index] = signed3(value)
        elif field == 'pause':
            self.pause[index] = value & 0xFFF
        elif field == 'resume':
            self.resume[index] = value & 0xFFF
        elif field == 'default_class':
            self.default_class[index] = value & 7
        elif field == 'class_map':
            self.class_map[index] = value & 0xFFFFFF
        elif field == 'sched':
            self.sched[index] = value & 0x1FF
        return True

    def packet(self, words):
        """Response words to one configuration packet, given as a list of 32-bit words ending at tlast."""
        header = words[0]
        opcode = header >> 30
        count = (header >> 16) & 0xFF
        address = header & 0xFFFF

        def response(status, data=()):
            return [(opcode << 30) | (status << 28) | (count << 16) | address] + list(data)

        expected_words = {WRITE: 1 + count, READ: 1}.get(opcode)
        if expected_words is None or not 1 <= count <= 16 or len(words) != expected_words:
            return response(FORMAT_ERROR)
        run = [address + i for i in range(count)]
        for i, reg in enumerate(run):
            entry = self.lookup(reg)
            if entry is None or (opcode == WRITE and entry[0] == 'ro'):
                return response(ADDRESS_ERROR)
            if opcode == WRITE and entry[2] == 'reserve' and (words[1 + i] & 0xFFF) > CELLS:
                return response(ADDRESS_ERROR)
        if self.core_in_reset:
            return response(REFUSED)
        if opcode == READ:
            return response(OK, [self.read(reg) for reg in run])
        for i, reg in enumerate(run):
            if not self.write(reg, words[1 + i]):
                return response(REFUSED)
        return response(OK)


def header(opcode, count, address):
    return (opcode << 30) | (count << 16) | address


def config_case():
    """Configuration packets of the malformed-packet run, from an idle buffer after reset."""
    packets = [
        [header(READ, 1, 0x0000)],
        [header(READ, 4, 0x0000)],
        [header(WRITE, 1, 0x0102), 0x123],
        [header(READ, 2, 0x0102)],
        [header(WRITE, 1, 0x0231), 0xFFFFFFFF],
        [header(READ, 3, 0x0230)],
        [header(WRITE, 1, 0x01F5), 0xFFABCDEF],
        [header(WRITE, 6, 0x0100), 100, 5, 300, 200, 6, 0x123456],
        [header(READ, 7, 0x0100)],
        [header(READ, 1, 0x0003)],
        [0x00010000],
        [0xC0010000],
        [header(READ, 0, 0x0000)],
        [header(READ, 17, 0x0100)],
        [header(WRITE, 3, 0x0112), 1, 2],
        [header(WRITE, 2, 0x0112), 1, 2, 3],
        [header(READ, 1, 0x0000), 0],
        [header(WRITE, 0, 0x0112)],
        [header(READ, 3, 0x0110)],
        [header(READ, 1, 0x0004)],
        [header(READ, 1, 0x0107)],
        [header(READ, 3, 0x0105)],
        [header(READ, 1, 0x0280)],
        [header(READ, 1, 0x0203)],
        [header(READ, 1, 0x1000)],
        [header(WRITE, 1, 0x0000), 7],
        [header(WRITE, 1, 0x0136), 7],
        [header(WRITE, 3, 0x0144), 1, 2, 3],
        [header(READ, 2, 0x0144)],
        [header(WRITE, 1, 0x0140), 2049],
        [header(WRITE, 1, 0x0140), 2048 - 100],
        [header(READ, 1, 0x0003)],
        [header(WRITE, 1, 0x0150), 1],
        [header(WRITE, 3, 0x0150), 1, 3, 77],
        [header(READ, 2, 0x0150)],
        [header(WRITE, 1, 0x0100), 0],
        [header(WRITE, 1, 0x0150), 100],
        [header(READ, 4, 0x0000)],
        [header(WRITE, 16, 0x0100)] + list(range(16)),
        [header(READ, 16, 0x0200)],
        [header(READ, 3, 0x0200)],
        [header(WRITE, 1, 0x0100)] + [9] * 40,
        [header(READ, 3, 0x0108)],
        [header(WRITE, 1, 0x0140), 0],
        [header(WRITE, 1, 0x0150), 0],
        [header(WRITE, 1, 0x0100), 0],
        [header(READ, 4, 0x0000)],
    ]
    registers = Registers()
    first = [(words, registers.packet(words)) for words in packets]
    second = [(words, registers.packet(words)) for words in packets]
    return first, second


def scheduler_case():
    """Frames (port, class, cells) queued behind a strict blocker, and the uplink class order per first WRR class.

    Each class comes from one port, so the order within a class is the order of the list.
    """
    strict = [0, 0, 0, 0, 0, 0, 1, 1]
    weight = [4, 1, 8, 2, 0, 3, 1, 1]
    frames = []
    layout = {0: [1, 2, 1, 3, 1, 1], 1: [1, 1, 2, 1], 2: [4, 2, 2, 1, 3, 1], 3: [1, 2, 1, 1, 2],
              4: [1, 1, 1], 5: [2, 1, 1, 2], 6: [1, 2], 7: [2, 1, 3]}
    for cls, sizes in layout.items():
        for cells in sizes:
            frames.append((cls, cls, cells))
    queues = [[] for _ in range(CLASSES)]
    for port, cls, cells in frames:
        queues[cls].append(cells)
    orders = []
    for first in range(CLASSES):
        if strict[first]:
            orders.append([])
            continue
        orders.append(Scheduler(strict, weight, turn=first).drain(queues))
    return strict, weight, frames, orders


def write_cases(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    title = f"// generated by python3 model/spb_model.py {folder}\n"

    # configuration packets, then the responses of two passes over them; bit 32 tlast, bit 33 end of list
    requests, responses = [title], [title]
    first, second = config_case()
    for words, _ in first:
        for i, word in enumerate(words):
            requests.append(f"{(int(i == len(words) - 1) << 32) | word:09x}\n")
    requests.append(f"{1 << 33:09x}\n")
    for case in (first, second):
        for _, reply in case:
            for i, word in enumerate(reply):
                responses.append(f"{(int(i == len(reply) - 1) << 32) | word:09x}\n")
        responses.append(f"{1 << 33:09x}\n")
    (folder / "cfg_requests.hex").write_text("".join(requests))
    (folder / "cfg_responses.hex").write_text("".join(responses))

    # scheduler case: SCHED words, frames {port, class, cells}, then one order of classes per first class
    strict, weight, frames, orders = scheduler_case()
    lines = [title]
    lines += [f"{(strict[c] << 8) | weight[c]:04x}\n" for c in range(CLASSES)]
    lines.append(f"{len(frames):04x}\n")
    lines += [f"{(port << 12) | (cls << 8) | cells:04x}\n" for port, cls, cells in frames]
    for order in orders:
        lines.append(" ".join(f"{cls:x}" for cls in order + [0xF] * (len(frames) - len(order))) + "\n")
    (folder / "sched_case.hex").write_text("".join(lines))


if __name__ == "__main__":
    target = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    write_cases(target)
    print(f"wrote cases to {target}")
