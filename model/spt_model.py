#!/usr/bin/env python3
"""Transaction-level reference model of bolero_spt, written from the interface page."""

import sys

MASK32 = 0xFFFFFFFF
WINDOW = 32704
FLOW_RECORD_LIMIT = 8
BLOCK_RECORD_LIMIT = 256
COUNTER_MAX = 0xFFFF
LOST_EPOCH = 0xFFFF
FLOWS = 1024

CONTROL_CORE_RESET = 1
CONTROL_EVENT_RESET = 2
CONTROL_BOTH_RESETS = 3
CONTROL_WAIT = 4
CONTROL_RESCAN_HOLD = 5
CONTROL_RESCAN_RELEASE = 6

REASON_NO_CANDIDATE = 1
REASON_OVERLAP = 2
REASON_STALE = 3
REASON_RECORD_LIMIT = 4
REASON_FAR = 5
REASON_UNARMED = 6

OP_CLASS_WRITE = 1
OP_CLASS_READ = 2
OP_ROW_WRITE = 3
OP_ROW_READ = 4
OP_CANDIDATES_WRITE = 5
OP_ACCEPTING_WRITE = 6
OP_PARAMETER_READ = 7
OP_FLOW_WRITE = 8
OP_FLOW_READ = 9
OP_COUNTER_READ = 10
OP_COUNTER_CLEAR = 11

COMMAND_LENGTH = {
    OP_CLASS_WRITE: 48,
    OP_CLASS_READ: 8,
    OP_ROW_WRITE: 40,
    OP_ROW_READ: 8,
    OP_CANDIDATES_WRITE: 8,
    OP_ACCEPTING_WRITE: 8,
    OP_PARAMETER_READ: 8,
    OP_FLOW_WRITE: 16,
    OP_FLOW_READ: 8,
    OP_COUNTER_READ: 8,
    OP_COUNTER_CLEAR: 8,
}


class CaseError(Exception):
    """The stream asks for an outcome that the interface does not fix."""


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def match_record(flow, seq, state):
    return (flow << 60) | ((seq & MASK32) << 28) | (state << 20)


def response_record(tag, word, data):
    return (1 << 70) | (tag << 62) | (word << 56) | data


def rescan_word(flow, seq, state, reason):
    return (flow << 54) | ((seq & MASK32) << 22) | (state << 14) | (reason << 11)


def decode_stim_word(word):
    return {
        "idle": (word >> 120) & 0xFF,
        "sop": (word >> 119) & 1,
        "eop": (word >> 118) & 1,
        "cfg": (word >> 117) & 1,
        "flow": (word >> 107) & 0x3FF,
        "seq": (word >> 75) & MASK32,
        "length": (word >> 68) & 0x7F,
        "data": word & ((1 << 64) - 1),
    }


class Record:
    __slots__ = ("start", "length", "passes", "stale", "serial")

    def __init__(self, start, length, passes, serial):
        self.start = start
        self.length = length
        self.passes = passes
        self.stale = False
        self.serial = serial


class Flow:
    __slots__ = ("expected", "state", "armed", "waiting", "records")

    def __init__(self):
        self.expected = 0
        self.state = 0
        self.armed = False
        self.waiting = False
        self.records = []


class Cell:
    __slots__ = ("cfg", "flow", "seq", "length", "beats", "data", "line")

    def __init__(self, cfg, flow, seq, length, line):
        self.cfg = cfg
        self.flow = flow
        self.seq = seq
        self.length = length
        self.beats = (length + 7) // 8
        self.data = bytearray()
        self.line = line


class SptModel:

    def __init__(self):
        # tables without reset
        self.class_map = [None] * 256
        self.transitions = [None] * 256

        # outputs
        self.matches = []
        self.rescans = []
        self.cells = []
        self.settled_matches = 0
        self.settled_rescans = 0

        self.epoch = 0
        self.serial = 0
        self.line = 0
        self.core_reset()

    def core_reset(self):
        self.flows = [Flow() for _ in range(FLOWS)]
        self.records_held = 0
        self.candidates = [0, 0, 0, 0]
        self.candidate_count = 1
        self.first_accepting = 255
        self.header_errors = 0
        self.old_cells = 0
        self.rescan_drops = 0
        self.open_cell = None

    # stream entry

    def step(self, word):
        if (word >> 124) == 0xE:
            self.control((word >> 120) & 0xF, (word >> 112) & 0xFF, word & MASK32)
        else:
            fields = decode_stim_word(word)
            self.beat(fields["sop"], fields["eop"], fields["cfg"], fields["flow"],
                      fields["seq"], fields["length"], fields["data"])
        self.line += 1

    def run(self, words):
        for word in words:
            if word == (1 << 128) - 1:
                break
            self.step(word)
        return self.matches, self.rescans

    def control(self, kind, offset, length):
        if kind == CONTROL_WAIT:
            self.settled_matches = len(self.matches)
            self.settled_rescans = len(self.rescans)
            return
        if kind in (CONTROL_RESCAN_HOLD, CONTROL_RESCAN_RELEASE):
            return
        if kind not in (CONTROL_CORE_RESET, CONTROL_EVENT_RESET, CONTROL_BOTH_RESETS):
            raise CaseError("unknown control kind %d" % kind)

        # Records made since the last wait may still be inside the block, so
        # the bench is told that each of them may be lost.
        for entry in self.matches[self.settled_matches:]:
            entry[0] = LOST_EPOCH
        self.settled_matches = len(self.matches)

        if kind != CONTROL_EVENT_RESET:
            if len(self.rescans) != self.settled_rescans:
                raise CaseError("rescan request may be lost in a core reset")
            if self.open_cell is not None:
                raise CaseError("core reset inside an open cell")
            self.core_reset()

    # ingress framing

    def beat(self, sop, eop, cfg, flow, seq, length, data):
        if sop:
            if self.open_cell is not None:
                self.count_header_error()
                self.open_cell = None
            if length == 0 or length > 64:
                self.count_header_error()
                return
            self.open_cell = Cell(cfg, flow, seq, length, self.line)
        elif self.open_cell is None:
            self.count_header_error()
            return

        cell = self.open_cell
        cell.data.extend(data.to_bytes(8, "little"))
        last = len(cell.data) == 8 * cell.beats
        if bool(eop) != last:
            self.count_header_error()
            self.open_cell = None
            return
        if last:
            self.open_cell = None
            del cell.data[cell.length:]
            if cell.cfg:
                self.configure(cell)
            else:
                self.payload(cell)

    def count_header_error(self):
        self.header_errors = min(self.header_errors + 1, COUNTER_MAX)

    # automaton

    def scan(self, state, data):
        first_match = None
        for offset, value in enumerate(data):
            byte_class = self.class_map[value]
            row = self.transitions[state]
            if byte_class is None or row is None:
                raise CaseError("scan reads a table entry that was never written "
                                "(state %d, byte %d)" % (state, value))
            state = row[byte_class]
            if first_match is None and state >= self.first_accepting:
                first_match = (offset, state)
        return state, first_match

    # payload cells

    def emit_match(self, flow, seq, state):
        self.matches.append([self.epoch, match_record(flow, seq, state)])

    def emit_response(self, tag, word, data):
        self.matches.append([self.epoch, response_record(tag, word, data)])

    def request_rescan(self, index, reason, seq=None, state=None):
        flow = self.flows[index]
        if seq is None:
            seq = flow.expected
        if state is None:
            state = flow.state
        self.rescans.append(rescan_word(index, seq, state, reason))
        flow.waiting = True
        self.free_records(flow)

    def free_records(self, flow):
        self.records_held -= len(flow.records)
        flow.records = []

    def payload(self, cell):
        flow = self.flows[cell.flow]
        entry = {"line": cell.line, "end": self.line, "flow": cell.flow, "seq": cell.seq,
                 "length": cell.length, "class": None, "resolved": False}
        self.cells.append(entry)

        if flow.waiting:
            entry["class"] = "drop"
            self.rescan_drops = min(self.rescan_drops + 1, COUNTER_MAX)
            return
        if not flow.armed:
            entry["class"] = "unarmed"
            self.request_rescan(cell.flow, REASON_UNARMED, cell.seq, 0)
            return

        distance = signed32(cell.seq - flow.expected)
        if distance == 0:
            entry["class"] = "in order"
            first = 0
        elif distance < 0:
            if distance + cell.length <= 0:
                entry["class"] = "old"
                self.old_cells = min(self.old_cells + 1, COUNTER_MAX)
                return
            entry["class"] = "overlapping"
            first = -distance
        elif distance + cell.length <= WINDOW:
            entry["class"] = "early"
            self.early(cell, flow)
            return
        else:
            entry["class"] = "far"
            self.request_rescan(cell.flow, REASON_FAR)
            return

        state, first_match = self.scan(flow.state, cell.data[first:])
        if first_match is not None:
            offset, accepting = first_match
            self.emit_match(cell.flow, cell.seq + first + offset, accepting)
        flow.state = state
        flow.expected = (cell.seq + cell.length) & MASK32
        entry["resolved"] = self.resolve(cell.flow)

    def early(self, cell, flow):
        self.cells[-1]["passes"] = self.candidate_count
        if len(flow.records) >= FLOW_RECORD_LIMIT or self.records_held >= BLOCK_RECORD_LIMIT:
            self.request_rescan(cell.flow, REASON_RECORD_LIMIT)
            return
        passes = []
        for candidate in self.candidates[:self.candidate_count]:
            end_state, first_match = self.scan(candidate, cell.data)
            passes.append((candidate, end_state, first_match))
        flow.records.append(Record(cell.seq, cell.length, passes, self.serial))
        self.serial += 1
        self.records_held += 1

    def resolve(self, index):
        flow = self.flows[index]
        examined = False
        while flow.records:
            record = min(flow.records,
                         key=lambda item: (signed32(item.start - flow.expected), item.serial))
            distance = signed32(record.start - flow.expected)
            if distance > 0:
                break
            examined = True

            # position before staleness and candidates
            if distance + record.length <= 0:
                flow.records.remove(record)
                self.records_held -= 1
                continue
            if distance < 0:
                self.request_rescan(index, REASON_OVERLAP)
                break
            if record.stale:
                self.request_rescan(index, REASON_STALE)
                break
            chosen = None
            for candidate, end_state, first_match in record.passes:
                if candidate == flow.state:
                    chosen = (end_state, first_match)
                    break
            if chosen is None:
                self.request_rescan(index, REASON_NO_CANDIDATE)
                break

            end_state, first_match = chosen
            if first_match is not None:
                offset, accepting = first_match
                self.emit_match(index, record.start + offset, accepting)
            flow.records.remove(record)
            self.records_held -= 1
            flow.state = end_state
            flow.expected = (record.start + record.length) & MASK32
        return examined

    # configuration cells

    def configure(self, cell):
        data = bytes(cell.data)
        command = int.from_bytes(data[0:8], "little")
        opcode = command & 0xF
        tag = (command >> 8) & 0xFF
        index = (command >> 16) & 0xFFFF
        immediate = (command >> 32) & MASK32
        self.cells.append({"line": cell.line, "end": self.line, "flow": None,
                           "class": "config", "opcode": opcode, "epoch": self.epoch})

        if COMMAND_LENGTH.get(opcode) != cell.length:
            self.count_header_error()
        else:
            self.execute(opcode, tag, index, immediate, data)
        self.epoch += 1

    def mark_stale(self):
        for flow in self.flows:
            for record in flow.records:
                record.stale = True

    def execute(self, opcode, tag, index, immediate, data):
        if opcode == OP_CLASS_WRITE:
            block = index & 3
            word = int.from_bytes(data[8:48], "little")
            for entry in range(64):
                self.class_map[64 * block + entry] = (word >> (5 * entry)) & 31
            self.mark_stale()

        elif opcode == OP_CLASS_READ:
            block = index & 3
            for word in range(8):
                value = 0
                for entry in range(8):
                    byte_class = self.class_map[64 * block + 8 * word + entry]
                    if byte_class is None:
                        raise CaseError("class read of an entry that was never written")
                    value |= byte_class << (5 * entry)
                self.emit_response(tag, word, value)

        elif opcode == OP_ROW_WRITE:
            self.transitions[index & 0xFF] = list(data[8:40])
            self.mark_stale()

        elif opcode == OP_ROW_READ:
            row = self.transitions[index & 0xFF]
            if row is None:
                raise CaseError("row read of a state that was never written")
            for word in range(8):
                value = 0
                for entry in range(4):
                    value |= row[4 * word + entry] << (8 * entry)
                self.emit_response(tag, word, value)

        elif opcode == OP_CANDIDATES_WRITE:
            self.candidate_count = min(max(index & 7, 1), 4)
            self.candidates = [(immediate >> (8 * k)) & 0xFF for k in range(4)]
            self.mark_stale()

        elif opcode == OP_ACCEPTING_WRITE:
            self.first_accepting = immediate & 0xFF
            self.mark_stale()

        elif opcode == OP_PARAMETER_READ:
            value = 0
            for k, candidate in enumerate(self.candidates):
                value |= candidate << (8 * k)
            value |= self.candidate_count << 32
            value |= self.first_accepting << 40
            self.emit_response(tag, 0, value)

        elif opcode == OP_FLOW_WRITE:
            flow = self.flows[index & 0x3FF]
            self.free_records(flow)
            flow.waiting = False
            flow.expected = immediate
            flow.state = data[8]
            flow.armed = bool(data[9] & 1)

        elif opcode == OP_FLOW_READ:
            flow = self.flows[index & 0x3FF]
            value = flow.expected
            value |= flow.state << 32
            value |= int(flow.armed) << 40
            value |= int(flow.waiting) << 41
            value |= len(flow.records) << 42
            self.emit_response(tag, 0, value)

        elif opcode == OP_COUNTER_READ:
            value = self.header_errors | (self.old_cells << 16) | (self.rescan_drops << 32)
            self.emit_response(tag, 0, value)

        elif opcode == OP_COUNTER_CLEAR:
            self.header_errors = 0
            self.old_cells = 0
            self.rescan_drops = 0


def read_hex_file(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def main(arguments):
    if len(arguments) != 1:
        sys.stderr.write("usage: spt_model.py CASE.stim\n")
        return 2
    model = SptModel()
    matches, rescans = model.run(read_hex_file(arguments[0]))
    for epoch, record in matches:
        print("match  %04x %018x" % (epoch, record))
    for word in rescans:
        print("rescan %016x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
